#!/bin/bash
# Four-state reset test of nms_top in Icarus. Usage: run.sh [--strict] [--bad]
#   --strict  simulate rtl/ exactly as written, without the Icarus adaptations
#   --bad     remove the reset of the output queue count in the copy (must FAIL)
set -u
root=$(cd "$(dirname "$0")/../.." && pwd)
cd "$root" || exit 1
out=build/reset_x
strict=0
bad=0
for arg in "$@"; do
  case $arg in
    --strict) strict=1 ;;
    --bad) bad=1 ;;
    *) echo "FAIL: unknown option $arg"; exit 2 ;;
  esac
done
[ $bad = 1 ] && out=build/reset_x/bad
mkdir -p "$out"

for tool in iverilog vvp python3; do
  command -v $tool > /dev/null || { echo "FAIL: $tool not found"; exit 1; }
done

mapfile -t files < <(python3 -c 'import json; print("\n".join(json.load(open("designs/nms_top.json"))["files"]))')
[ ${#files[@]} -gt 0 ] || { echo "FAIL: no RTL files in designs/nms_top.json"; exit 1; }
models=(tests/models/ICGx1_ASAP7_75t_R.v tests/models/fakeram_256x64.v tests/models/fakeram7_256x32.v)
for file in "${files[@]}" "${models[@]}"; do
  [ -f "$file" ] || { echo "FAIL: missing $file"; exit 1; }
done

python3 tests/reset_x/gen_frame.py "$out" || { echo "FAIL: vectors"; exit 1; }

# RTL as written
compile() {
  iverilog -g2012 -o "$out/reset_x.vvp" -s reset_x_tb "$@" "${models[@]}" tests/reset_x/reset_x_tb.sv \
    > "$out/compile.log" 2>&1
}

if compile "${files[@]}"; then
  echo "Icarus reads rtl/ as written"
  sources=("${files[@]}")
  adapted=0
else
  echo "Icarus does not read rtl/ as written:"
  grep -v "constant selects in always_" "$out/compile.log" | head -8
  if [ $strict = 1 ]; then
    echo "FAIL: rtl/ cannot be simulated in Icarus"
    exit 1
  fi
  adapted=1
fi

# Icarus copy: the constructs Icarus 13 rejects, written out in equivalent form
#   exp2_neg      packed 2-D localparam table -> one flat vector, part-select read
#   fe_exp_lane   unpacked array of packed structs -> one array per field
#   fe_box_decoder  likewise for recip_tag
copy=$out/rtl
rm -rf "$copy"
mkdir -p "$copy"
sources=()
for file in "${files[@]}"; do
  cp "$file" "$copy/"
  sources+=("$copy/$(basename "$file")")
done

edit() {
  local file=$1 script=$2
  local before
  before=$(md5sum < "$copy/$file")
  perl -0pi -e "$script" "$copy/$file"
  [ "$(md5sum < "$copy/$file")" != "$before" ] || { echo "FAIL: edit no longer applies to $file: $script"; exit 1; }
}

if [ $adapted = 1 ]; then
  edit exp2_neg.sv 's/typedef logic \[255:0\]\[13:0\] fraction_table_t;/typedef logic [256*14-1:0] fraction_table_t;/'
  edit exp2_neg.sv 's/values\[r\] = 14/values[r*14+:14] = 14/'
  edit exp2_neg.sv 's/FRACTION\[stage1_rest\]/FRACTION[stage1_rest*14+:14]/'
  edit fe_exp_lane.sv 's/tag_t tags \[DEPTH\];/logic tags_valid [DEPTH];\nlogic tags_first [DEPTH];\nlogic tags_last [DEPTH];\nlogic tags_slot [DEPTH];\nlogic tags_side [DEPTH];/'
  edit fe_exp_lane.sv 's/tags\[([^\]]+)\]\.(\w+)/tags_$2\[$1\]/g'
  edit fe_exp_lane.sv 's/= tags\[DEPTH-1\];/= {tags_valid[DEPTH-1], tags_first[DEPTH-1], tags_last[DEPTH-1], tags_slot[DEPTH-1], tags_side[DEPTH-1]};/'
  edit fe_box_decoder.sv 's/tag_t recip_tag \[RECIP_LATENCY\];/logic recip_tag_valid [RECIP_LATENCY];\nlogic [1:0] recip_tag_source [RECIP_LATENCY];\nlogic recip_tag_side [RECIP_LATENCY];\nlogic recip_tag_slot [RECIP_LATENCY];/'
  edit fe_box_decoder.sv 's/recip_tag\[([^\]]+)\]\.(\w+)/recip_tag_$2\[$1\]/g'
  edit fe_box_decoder.sv 's/<= recip_tag\[RECIP_LATENCY-1\];/<= {recip_tag_valid[RECIP_LATENCY-1], recip_tag_source[RECIP_LATENCY-1], recip_tag_side[RECIP_LATENCY-1], recip_tag_slot[RECIP_LATENCY-1]};/'
  # no struct-array member select may remain
  if grep -nE '(tags|recip_tag)\[[^]]+\](\.|;)' "$copy/fe_exp_lane.sv" "$copy/fe_box_decoder.sv"; then
    echo "FAIL: struct-array references left in the Icarus copy"
    exit 1
  fi
fi

if [ $bad = 1 ]; then
  edit output_unit.sv 's/queue_count <= .0;/queue_count <= queue_count;/'
  echo "bad input: output_unit queue_count keeps its value in reset"
fi

compile "${sources[@]}" || { grep -v "constant selects in always_" "$out/compile.log" | head -20; echo "FAIL: compile"; exit 1; }
[ $adapted = 1 ] && echo "simulating the Icarus copy in $copy (three constructs rewritten, see run.sh)"

timeout 300 vvp -n "$out/reset_x.vvp" +vectors="$out" > "$out/sim.log" 2>&1
status=$?
grep -E "^(ERROR|note|both|core|register|ready|FAIL)" "$out/sim.log" | head -40
if [ $status -ne 0 ] || ! grep -q '^PASS$' "$out/sim.log" || grep -q '^FAIL' "$out/sim.log"; then
  echo "FAIL: see $out/sim.log"
  exit 1
fi
echo "PASS"
