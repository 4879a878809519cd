#!/usr/bin/env bash
# CI steps. Every step runs; each passes or fails on its own, and the last
# line counts them.
set -u
cd "$(dirname "$0")/.."
export TMPDIR=/tmp
threads=${NUM_THREADS:-4}
out=build/ci
mkdir -p "$out"

passed=0
failed=0
failures=()

step() {
    local name=$1
    shift
    local start=$SECONDS
    echo "=== $name"
    if "$@" > "$out/$name.log" 2>&1; then
        passed=$((passed + 1))
        echo "--- pass $name ($((SECONDS - start)) s)"
    else
        failed=$((failed + 1))
        failures+=("$name")
        echo "--- FAIL $name ($((SECONDS - start)) s)"
    fi
    tail -n 4 "$out/$name.log"
}

# a check that must fail on the bad input it is given
must_fail() {
    ! "$@"
}

# generated files are current
step tables bash -c 'python3 model/gen_tables.py && git diff --exit-code rtl/common/exp2_table.sv rtl/common/recip_seed.sv'
step tile-vectors bash -c 'python3 tb/gen_tile_vectors.py && git diff --exit-code tb/tile_vectors'

# model and unit tests
step model python3 -m pytest -q tests/model
step tile-unit bash tests/tile/run.sh
step front-end-unit bash tests/front_end/run.sh
step back-end-unit bash tests/back_end/run.sh
step reg-block-unit bash tests/reg_block/run.sh
step cmax-latency bash tests/cmax_latency/run.sh
step reset-x bash tests/reset_x/run.sh --strict
step reset-x-bad must_fail bash tests/reset_x/run.sh --strict --bad

# signoff: lock, design, bench and mutants
step signoff-tile signoff run signoff/iou_tile.toml --only lock,design,bench,coverage,mutants --out "$out/signoff-tile"
step signoff-top signoff run signoff/nms_top.toml -D tile_views=build/iou_tile/abstract --only lock,design,bench,coverage,mutants --out "$out/signoff-top"

# tile flow through global placement, with its own checks
step tile-flow make -f flow/Makefile LEVEL=iou_tile NUM_THREADS="$threads" ci
step tile-place make -f flow/Makefile LEVEL=iou_tile NUM_THREADS="$threads" place abstract
step tile-floorplan make -f flow/Makefile LEVEL=iou_tile check_floorplan
step tile-floorplan-bad must_fail make -f flow/Makefile LEVEL=iou_tile check_floorplan DIE_AREA="0 0 64.152 114.21" PIN_SIDES=south
step tile-early signoff run signoff/iou_tile.toml --early build/iou_tile/5_place.odb --out "$out/early-tile"

# top: floorplan with scan flops against its constraints
# The scan enable's bound in the shift SDC needs the scan flops' SE pins,
# which the synthesized netlist does not have yet.
step top-scan make -f flow/Makefile NUM_THREADS="$threads" TILE_VIEWS=build/iou_tile/abstract top_scan
step top-early signoff run signoff/nms_top.toml -D tile_views=build/iou_tile/abstract --early build/nms_top/4_scan.odb --out "$out/early-top"

for name in "${failures[@]}"; do
    echo "failed: $name"
done
echo "ci: $passed passed, $failed failed"
[ "$failed" -eq 0 ]
