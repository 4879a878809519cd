#!/bin/bash
# Flat timing of a level in OpenSTA: setup at SS and hold at FF, in both modes.
# Usage: run.sh [nms_top|iou_tile] [--bad]
#   NETLIST, SPEF, TILE_NETLIST, TILE_SPEF  other files than build/LEVEL/6_final.v and .spef
#   --bad  SDC copies whose clock uncertainty exceeds the period (setup) and 1 ns (hold) (must FAIL)
set -u
root=$(cd "$(dirname "$0")/../.." && pwd)
cd "$root" || exit 1

top=nms_top
bad=0
for arg in "$@"; do
  case $arg in
    nms_top|iou_tile) top=$arg ;;
    --bad) bad=1 ;;
    *) echo "FAIL: unknown option $arg"; exit 2 ;;
  esac
done
sta=${STA:-sta}
command -v "$sta" > /dev/null || { echo "FAIL: $sta not found"; exit 1; }

out=build/flat_timing/$top
[ $bad = 1 ] && out=build/flat_timing/$top/bad
rm -rf "$out"
mkdir -p "$out"

failed=0
for session in "SS func" "SS shift" "FF func" "FF shift"; do
  set -- $session
  corner=$1
  mode=$2
  sdc=${SDC_DIR:-constraints}/$top.$mode.sdc
  if [ $bad = 1 ] && [ -f "$sdc" ]; then
    cp "$sdc" "$out/$top.$mode.sdc"
    sdc=$out/$top.$mode.sdc
    printf 'set_clock_uncertainty -setup $period [all_clocks]\nset_clock_uncertainty -hold 1000 [all_clocks]\n' >> "$sdc"
  fi
  log=$out/${mode}_$corner.log
  TOP=$top CORNER=$corner MODE=$mode SDC=$sdc REPORT_DIR=$out \
    "$sta" -no_init -no_splash -threads 4 -exit flow/common/flat_timing.tcl > "$log" 2>&1
  status=$?
  line=$(grep -E "^(PASS|FAIL) flat " "$log" | tail -1)
  if [ $status -ne 0 ] || [[ $line != PASS* ]]; then
    failed=1
    [ -n "$line" ] || line="FAIL flat $top $mode $corner: no summary, see $log"
  fi
  echo "$line"
done

[ $bad = 1 ] && echo "bad input: SDC copies in $out with the clock uncertainty raised"
if [ $failed = 1 ]; then
  echo "FAIL: flat timing of $top, reports in $out"
  exit 1
fi
echo "PASS: flat timing of $top"
