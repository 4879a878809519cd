#!/bin/bash
# Front-end tests: exp2_neg and front_end against the reference model
set -u

root=$(cd "$(dirname "$0")/../.." && pwd)
build=$root/build/front_end
rtl=$root/rtl
bench=$root/tests/front_end
seeds=${SEEDS:-"1 2 3 4"}
mkdir -p "$build"
cd "$build" || exit 1

status=0
fail() {
    echo "FAIL $*"
    status=1
}

for tool in verilator python3; do
    command -v $tool > /dev/null || { echo "FAIL $tool not found"; exit 1; }
done

verilate() {
    local name=$1
    shift
    verilator --binary --timing -j 2 -Wno-fatal -Wno-lint -Wno-style -Mdir "obj_$name" "$@" > "verilate_$name.log" 2>&1
}

# exponential, at the widths in use
for width in 19 23 24; do
    python3 "$bench/exp2_vectors.py" $width 100000 exp2_$width.vec || fail "exp2 vectors $width"
    verilate exp2_$width --top-module exp2_neg_tb -GA_WIDTH=$width -GVECTORS="\"exp2_$width.vec\"" \
        "$rtl/common/exp2_table.sv" "$rtl/common/exp2_neg.sv" "$bench/exp2_neg_tb.sv" \
        || { fail "exp2_neg $width does not build, see $build/verilate_exp2_$width.log"; continue; }
    "./obj_exp2_$width/Vexp2_neg_tb" | grep -E "^(PASS|FAIL|mismatch)"
    [ "${PIPESTATUS[0]}" -eq 0 ] || fail "exp2_neg A_WIDTH=$width"
done

# whole front end, one stream a seed
sources=("$root/tests/models/ICGx1_ASAP7_75t_R.v" "$rtl/common/clock_gate.sv"
         "$rtl/common/exp2_table.sv" "$rtl/common/exp2_neg.sv"
         "$rtl/common/recip_seed.sv" "$rtl/common/recip.sv"
         "$rtl/top/fe_max16.sv" "$rtl/top/fe_stream_input.sv" "$rtl/top/fe_snapshot.sv"
         "$rtl/top/fe_score_filter.sv" "$rtl/top/fe_survivor_buffer.sv" "$rtl/top/fe_exp_lane.sv"
         "$rtl/top/fe_sigmoid.sv" "$rtl/top/fe_box_decoder.sv" "$rtl/top/front_end.sv"
         "$bench/front_end_tb.sv")
if verilate front_end --top-module front_end_tb "${sources[@]}"; then
    for seed in $seeds; do
        python3 "$bench/front_end_vectors.py" front_end_$seed.stim front_end_$seed.exp $seed \
            || { fail "front_end vectors seed $seed"; continue; }
        ./obj_front_end/Vfront_end_tb +verilator+seed+$seed \
            +STIMULUS=front_end_$seed.stim +EXPECTED=front_end_$seed.exp > front_end_$seed.log 2>&1
        result=$?
        grep -E "^(PASS|FAIL|throughput|records|[0-9]+:)" front_end_$seed.log | sed "s/^/seed $seed: /"
        [ $result -eq 0 ] && grep -q "^PASS" front_end_$seed.log || fail "front_end seed $seed"
    done
else
    fail "front_end does not build, see $build/verilate_front_end.log"
fi

if [ $status -eq 0 ]; then
    echo "PASS tests/front_end"
else
    echo "FAIL tests/front_end"
fi
exit $status
