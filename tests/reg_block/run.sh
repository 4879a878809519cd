#!/bin/bash
# Build and run the reg_block testbench with plain and metastable synchronizers
set -u
ROOT=$(cd "$(dirname "$0")/../.." && pwd)
BUILD=$ROOT/build/reg_block
STEP=${STEP:-97}
ROUNDS=${ROUNDS:-400}
SEEDS=${SEEDS:-"1 2"}
mkdir -p "$BUILD"
cd "$ROOT" || exit 1

fail() {
    echo "FAIL: $1"
    exit 1
}

for tool in verilator python3; do
    command -v $tool > /dev/null || fail "$tool not found"
done

python3 tests/reg_block/gen_vectors.py "$BUILD/vectors.hex" 1 || fail "vector generation"

RTL="rtl/common/nms_pkg.sv rtl/common/reset_sync.sv rtl/top/reg_scale_multiplier.sv
     rtl/top/reg_decay_divider.sv rtl/top/reg_active.sv rtl/top/reg_event_counter.sv rtl/top/reg_counters.sv
     rtl/top/reg_staging.sv rtl/top/reg_port.sv rtl/top/reg_block.sv"

build() {
    local name=$1 sync=$2
    verilator --binary --timing -Wno-fatal -Wno-WIDTH -Wno-UNUSED -Irtl/common \
        -Mdir "$BUILD/$name" --top-module reg_block_tb -j 2 \
        $RTL "$sync" tests/reg_block/reg_block_tb.sv > "$BUILD/$name.build.log" 2>&1 \
        || fail "build $name, see $BUILD/$name.build.log"
}

build plain rtl/common/sync_2ff.sv
build jitter tests/reg_block/sync_2ff_jitter.sv
verilator --binary --timing -Wno-fatal -Mdir "$BUILD/counter" --top-module reg_event_counter_tb \
    rtl/top/reg_event_counter.sv tests/reg_block/reg_event_counter_tb.sv > "$BUILD/counter.build.log" 2>&1 \
    || fail "build counter, see $BUILD/counter.build.log"

status=0
"$BUILD/counter/Vreg_event_counter_tb" > "$BUILD/counter.log" 2>&1
if grep -q "^PASS" "$BUILD/counter.log" && ! grep -q "ERROR\|FAIL" "$BUILD/counter.log"; then
    echo "event counter: $(grep '^PASS' "$BUILD/counter.log")"
else
    echo "event counter failed, see $BUILD/counter.log"
    status=1
fi
for variant in plain jitter; do
    for seed in $SEEDS; do
        log=$BUILD/$variant.$seed.log
        "$BUILD/$variant/Vreg_block_tb" +vectors="$BUILD/vectors.hex" +seed=$seed +step=$STEP \
            +rounds=$ROUNDS > "$log" 2>&1
        if grep -q "^PASS$" "$log" && ! grep -q "ERROR\|FAIL" "$log"; then
            echo "$variant seed $seed: $(grep -E "cycles|outcomes" "$log" | tr "\n" " ")"
        else
            echo "$variant seed $seed failed, see $log"
            grep -m 10 "ERROR\|FAIL" "$log"
            status=1
        fi
    done
done

if [ $status -eq 0 ]; then
    echo "PASS"
else
    echo "FAIL"
fi
exit $status
