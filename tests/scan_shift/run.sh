#!/bin/bash
# Scan shift through every chain of a gate-level netlist, in Verilator.
# Usage: run.sh iou_tile|nms_top [--bad[=swap|cut]]
#   NETLIST, CHAIN_FILE            the level's netlist and chains (build/LEVEL/6_final.v, scan_chains.tsv)
#   TILE_NETLIST, TILE_CHAIN_FILE  the tile's, for nms_top (build/iou_tile/6_final.v, scan_chains.tsv)
#   --bad, --bad=swap              a copy of the netlist with two stages of one chain swapped (must FAIL)
#   --bad=cut                      the same with one link of the chain cut (must FAIL)
set -u
root=$(cd "$(dirname "$0")/../.." && pwd)
cd "$root" || exit 1
here=tests/scan_shift

level=${1:-}
case $level in
  iou_tile|nms_top) shift ;;
  *) echo "FAIL: usage: run.sh iou_tile|nms_top [--bad[=swap|cut]]"; exit 2 ;;
esac
bad=
for arg in "$@"; do
  case $arg in
    --bad|--bad=swap) bad=swap ;;
    --bad=cut) bad=cut ;;
    *) echo "FAIL: unknown option $arg"; exit 2 ;;
  esac
done

out=build/scan_shift/$level${bad:+/bad_$bad}
rm -rf "$out"
mkdir -p "$out"

netlist=${NETLIST:-build/$level/6_final.v}
chain_file=${CHAIN_FILE:-build/$level/scan_chains.tsv}
tile_netlist=${TILE_NETLIST:-build/iou_tile/6_final.v}
tile_chain_file=${TILE_CHAIN_FILE:-build/iou_tile/scan_chains.tsv}
platform=${PLATFORM_DIR:-${FLOW_HOME:-}/platforms/asap7}

for tool in yosys verilator python3 make g++; do
  command -v $tool > /dev/null || { echo "FAIL: $tool not found"; exit 1; }
done
inputs=("$netlist" "$chain_file" tests/models/ICGx1_ASAP7_75t_R.v)
[ $level = nms_top ] && inputs+=("$tile_netlist" "$tile_chain_file" tests/models/fakeram_256x64.v tests/models/fakeram7_256x32.v)
for file in "${inputs[@]}"; do
  [ -s "$file" ] || { echo "FAIL: missing $file"; exit 1; }
done

# cell models from the kit's Liberty
# Function does not depend on the corner, so TT serves every threshold voltage.
libs=()
for vt in LVT RVT SLVT; do
  for group in AO INVBUF OA SIMPLE SEQ; do
    found=("$platform"/lib/NLDM/asap7sc7p5t_${group}_${vt}_TT_nldm_2*.lib*)
    [ ${#found[@]} = 1 ] && [ -f "${found[0]}" ] || { echo "FAIL: no single $group $vt TT Liberty in $platform/lib/NLDM"; exit 1; }
    libs+=("${found[0]}")
  done
done
script=""
for lib in "${libs[@]}"; do
  script+="read_liberty -ignore_miss_func -ignore_miss_dir $lib; "
done
yosys -q -l "$out/cells.log" -p "$script write_verilog -noattr $out/cells.v" > /dev/null \
  || { echo "FAIL: cell models, see $out/cells.log"; exit 1; }

# The clock gates are state tables, which read_liberty skips: every size and
# threshold voltage gets the hand-written ICGx1 model.
gates=$(grep -ho 'cell (ICG[^)]*)' "${libs[@]}" | sed 's/cell (\(.*\))/\1/' | sort -u)
[ -n "$gates" ] || { echo "FAIL: no clock gate cells in the Liberty"; exit 1; }
for gate in $gates; do
  sed "s/\bICGx1_ASAP7_75t_R\b/$gate/" tests/models/ICGx1_ASAP7_75t_R.v
done > "$out/clock_gates.v"

# netlists, broken on request
if [ -n "$bad" ]; then
  first_chain=$([ $level = nms_top ] && echo 4 || echo 0)
  PYTHONPATH=$here python3 $here/bad_netlist.py --mode "$bad" --netlist "$netlist" --chains "$chain_file" \
    --chain $first_chain --out "$out/netlist_bad.v" || exit 1
  netlist=$out/netlist_bad.v
fi
sources=("$out/cells.v" "$out/clock_gates.v" "$netlist")
[ $level = nms_top ] && sources+=("$tile_netlist" tests/models/fakeram_256x64.v tests/models/fakeram7_256x32.v)

# Fill and tap cells have no function and no Liberty view; they may appear
# only without connections.
physical=$(grep -hoE '^\s*[A-Za-z0-9_]+\s+\S+\s*\(\s*\)\s*;' "${sources[@]:2}" | awk '{print $1}' | sort -u)
: > "$out/physical.v"
for cell in $physical; do
  case $cell in
    TAPCELL*|FILLER*|DECAP*) echo "module $cell; endmodule" >> "$out/physical.v" ;;
    *) echo "FAIL: $cell is instantiated without connections"; exit 1 ;;
  esac
done
sources+=("$out/physical.v")

# chain lengths and the per-stage check
chain_args=(--level $level --chains "$chain_file" --netlist "$netlist" --out "$out")
[ $level = nms_top ] && chain_args+=(--tile-chains "$tile_chain_file" --tile-netlist "$tile_netlist")
python3 $here/chains.py "${chain_args[@]}" || exit 1

# build and run
defines=()
[ $level = nms_top ] && defines+=(+define+TOP_LEVEL)
start=$SECONDS
# Only the netlists' missing timescale is waived: any other warning, such as
# a pin that a model lacks, stops the build. The C++ is compiled without
# optimization, which saves more build time than it costs in simulation.
verilator --binary -j 4 --timing -Wno-lint -Wno-style -Wno-TIMESCALEMOD --top-module scan_shift_tb \
  --output-split 20000 --output-split-cfuncs 2000 -I"$out" "${defines[@]}" -CFLAGS -O0 --Mdir "$out/obj" \
  "${sources[@]}" $here/scan_shift_tb.sv > "$out/build.log" 2>&1 \
  || { grep -m 20 -E "^%(Error|Warning)" "$out/build.log"; echo "FAIL: build, see $out/build.log"; exit 1; }
echo "built in $((SECONDS - start)) s"

timeout 1200 "$out/obj/Vscan_shift_tb" > "$out/sim.log" 2>&1
status=$?
# stage errors with the instance names from the chain files
grep -E "^(ERROR|chain|stages|FAIL)" "$out/sim.log" | head -40 |
  awk -F'\t' 'NR == FNR { name[$1 " " $2] = $3; next }
               /^ERROR chain [0-9]+ position/ { split($0, word, " "); $0 = $0 " (" name[word[3] " " word[5]] ")" }
               { print }' "$out/stages.tsv" -
if [ $status -ne 0 ] || ! grep -q '^PASS$' "$out/sim.log" || grep -q -E '^(FAIL|ERROR)' "$out/sim.log"; then
  echo "FAIL: see $out/sim.log"
  exit 1
fi
echo "PASS"
