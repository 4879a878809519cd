#!/bin/bash
# Scan ports against the chains on a flat netlist. Usage: run.sh [NETLIST] [--bad]
#   NETLIST   iou_tile or nms_top netlist (build/iou_tile/6_final.v); a top netlist also needs TILE_LEF
#   --bad     a copy in which one SI net also feeds a NAND gate (must FAIL)
set -u
root=$(cd "$(dirname "$0")/../.." && pwd)
cd "$root" || exit 1
here=tests/scan_paths

netlist=
bad=0
for arg in "$@"; do
  case $arg in
    --bad) bad=1 ;;
    -*) echo "FAIL: unknown option $arg"; exit 2 ;;
    *) [ -z "$netlist" ] || { echo "FAIL: a second netlist $arg"; exit 2; }; netlist=$arg ;;
  esac
done
netlist=${netlist:-build/iou_tile/6_final.v}
tile_lef=${TILE_LEF:-build/iou_tile/views/iou_tile.lef}
platform=${PLATFORM_DIR:-${FLOW_HOME:-}/platforms/asap7}

command -v python3 > /dev/null || { echo "FAIL: python3 not found"; exit 1; }
[ -s "$netlist" ] || { echo "FAIL: missing $netlist"; exit 1; }

# pin directions
lefs=()
for vt in L R SL; do
  lefs+=("$platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef")
done
lefs+=("$platform/lef/fakeram_256x64.lef" "$platform/lef/fakeram7_256x32.lef")
grep -q '^ *iou_tile ' "$netlist" && lefs+=("$tile_lef")
for file in "${lefs[@]}"; do
  [ -s "$file" ] || { echo "FAIL: missing $file"; exit 1; }
done

if [ $bad = 1 ]; then
  out=build/scan_paths/bad
  mkdir -p "$out"
  python3 $here/scan_paths.py --netlist "$netlist" --lef "${lefs[@]}" --bad-copy "$out/netlist.v" || exit 1
  netlist=$out/netlist.v
fi

python3 $here/scan_paths.py --netlist "$netlist" --lef "${lefs[@]}"
