#!/bin/bash
# Tile unit tests: reciprocal and iou_tile against the reference model
set -u

root=$(cd "$(dirname "$0")/../.." && pwd)
build=$root/build/tile
rtl=$root/rtl
bench=$root/tests/tile
mkdir -p "$build"
cd "$build" || exit 1

status=0
fail() {
    echo "FAIL $*"
    status=1
}

for tool in verilator python3 make; do
    command -v $tool > /dev/null || { echo "FAIL $tool not found"; exit 1; }
done

verilate() {
    local name=$1
    shift
    verilator --binary --timing -j 2 -Wno-fatal -Wno-lint -Wno-style -Mdir "obj_$name" "$@" > "verilate_$name.log" 2>&1
}

# reciprocal, both widths in use
for width in 29 21; do
    python3 "$bench/recip_vectors.py" $width 50000 recip$width.vec || fail "recip vectors $width"
    verilate recip$width --top-module recip_tb -GD_WIDTH=$width -GVECTORS="\"recip$width.vec\"" \
        "$rtl/common/recip_seed.sv" "$rtl/common/recip.sv" "$bench/recip_tb.sv" \
        || { fail "recip $width does not build, see $build/verilate_recip$width.log"; continue; }
    "./obj_recip$width/Vrecip_tb" > recip$width.log 2>&1
    result=$?
    grep -E "PASS|FAIL|mismatch" recip$width.log
    [ $result -eq 0 ] && grep -q "^PASS" recip$width.log || fail "recip D_WIDTH=$width"
done

# eight tiles with a behavioural feeder and spine
python3 "$bench/tile_vectors.py" tile.vec 1 || fail "tile vectors"
tile_sources=("$rtl/common/nms_pkg.sv" "$root/tests/models/ICGx1_ASAP7_75t_R.v" "$rtl/common/clock_gate.sv"
              "$rtl/common/recip_seed.sv" "$rtl/common/recip.sv" "$rtl/tile/iou_lane.sv" "$rtl/tile/iou_tile.sv"
              "$bench/tile_tb.sv")
for lanes in 2 1; do
    verilate tile$lanes --top-module tile_tb -GIOU_LANES=$lanes "${tile_sources[@]}" \
        || { fail "tile IOU_LANES=$lanes does not build, see $build/verilate_tile$lanes.log"; continue; }
    "./obj_tile$lanes/Vtile_tb" +vectors=tile.vec +spine_delay=4 > tile$lanes.log 2>&1
    result=$?
    grep -E "PASS|FAIL|^frame|^[0-9]+:" tile$lanes.log | head -40
    [ $result -eq 0 ] && grep -q "^PASS" tile$lanes.log || fail "tile IOU_LANES=$lanes"
done

if [ $status -eq 0 ]; then
    echo "PASS tests/tile"
else
    echo "FAIL tests/tile"
fi
exit $status
