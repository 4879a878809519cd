#!/usr/bin/env bash
# Every level from an empty build to GDS and views, then signoff and our own
# checks. Takes hours; runs outside CI.
#
#   make signoff                  clean build of both levels
#   KEEP_BUILD=1 make signoff     reuse what build/ holds (stages rerun by content)
set -u
cd "$(dirname "$0")/.."
export TMPDIR=/tmp
threads=${NUM_THREADS:-8}
out=build/signoff-run
flow="make -f flow/Makefile NUM_THREADS=$threads"

if [ "${KEEP_BUILD:-0}" != 1 ]; then
    rm -rf build/iou_tile build/nms_top build/signoff build/scan_shift build/flat_timing
fi
rm -rf "$out"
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

# tile: GDS, views, signoff
step tile-build $flow LEVEL=iou_tile gds views
step tile-signoff signoff run signoff/iou_tile.toml --out build/signoff/iou_tile

# top on the tile's routed views
step top-build $flow top_gds top_views top_power_sources
step top-signoff signoff run signoff/nms_top.toml --out build/signoff/nms_top

# own checks, each also seen to fail on a bad input
must_fail() {
    ! "$@"
}

# fails, and for the reason given
fails_with() {
    local reason=$1
    shift
    local output
    output=$("$@" 2>&1)
    local status=$?
    echo "$output"
    [ $status != 0 ] && grep -q -- "$reason" <<< "$output"
}
step reset-x bash tests/reset_x/run.sh --strict
step cmax-latency bash tests/cmax_latency/run.sh
step tile-floorplan $flow LEVEL=iou_tile check_floorplan CHECK_ODB=build/iou_tile/6_final.odb
step top-floorplan $flow top_check CHECK_ODB=build/nms_top/6_final.odb
step scan-shift-tile bash tests/scan_shift/run.sh iou_tile
step scan-shift-top bash tests/scan_shift/run.sh nms_top
step scan-shift-bad must_fail bash tests/scan_shift/run.sh iou_tile --bad
step scan-paths-tile bash tests/scan_paths/run.sh build/iou_tile/6_final.v
step scan-paths-top bash tests/scan_paths/run.sh build/nms_top/6_final.v
step scan-paths-bad must_fail bash tests/scan_paths/run.sh build/iou_tile/6_final.v --bad
step flat-timing bash tests/flat_timing/run.sh nms_top
step flat-timing-bad must_fail bash tests/flat_timing/run.sh nms_top --bad
step liberty-vs-flat bash tests/flat_timing/liberty_vs_flat.sh
step liberty-vs-flat-bad must_fail bash tests/flat_timing/liberty_vs_flat.sh --bad
step targets-tile $flow LEVEL=iou_tile check_targets
step targets-top $flow top_targets
step targets-bad must_fail $flow LEVEL=iou_tile check_targets CHECK_BAD=slvt
step targets-skew-bad fails_with "FAIL clock clk: skew over all registers" $flow LEVEL=iou_tile check_targets CHECK_BAD=skew
step targets-top-bad must_fail $flow top_targets CHECK_BAD=block_slew
step targets-top-skew-bad fails_with "^FAIL clock skew nms_top SS" $flow top_targets CHECK_BAD=skew
step power-split bash tests/power/report.sh build/signoff/iou_tile build/signoff/nms_top
step power-split-bad must_fail bash tests/power/report.sh build/signoff/iou_tile build/signoff/nms_top --bad
step slices-top make check_slices
step slices-bad must_fail make check_slices TILE_ORIENT=MX

# hand-off package and manifest from this build
step handoff make handoff OWN_LOGS="$out" CMAX_LOG="$out/cmax-latency.log"

# The manifest of a copy of the package, given a failed Liberty
# comparison, must refuse it.
manifest_refuses() {
    rm -rf build/handoff-bad
    cp -al build/handoff build/handoff-bad
    rm -f build/handoff-bad/manifest*.toml
    python3 scripts/manifest.py --handoff build/handoff-bad --own-logs "$out" --cmax-log "$out/cmax-latency.log" \
        --liberty-check tests/cases/liberty_vs_flat_fail.txt > "$out/manifest-bad.txt" 2>&1
    local status=$?
    cat "$out/manifest-bad.txt"
    [ $status != 0 ] && grep -q "own check failed, liberty_vs_flat: FAIL" "$out/manifest-bad.txt"
}
step manifest-bad manifest_refuses

echo "signoff run: $passed passed, $failed failed${failures[*]:+ (${failures[*]})}"
test "$failed" = 0
