#!/bin/bash
# Power of each level and its split, from signoff's output folders.
# Usage: report.sh [FOLDER ...] [--bad]
#   FOLDER  signoff's --out folder of a level (default build/signoff/iou_tile and build/signoff/nms_top)
#   --bad   a copy of the last folder in which the tiles count without their own run (must FAIL)
set -u
root=$(cd "$(dirname "$0")/../.." && pwd)
cd "$root" || exit 1
here=tests/power

folders=()
bad=0
for arg in "$@"; do
  case $arg in
    --bad) bad=1 ;;
    -*) echo "FAIL: unknown option $arg"; exit 2 ;;
    *) folders+=("$arg") ;;
  esac
done
[ ${#folders[@]} -gt 0 ] || folders=(build/signoff/iou_tile build/signoff/nms_top)

command -v python3 > /dev/null || { echo "FAIL: python3 not found"; exit 1; }
for folder in "${folders[@]}"; do
  [ -d "$folder" ] || { echo "FAIL: missing folder $folder"; exit 1; }
done

if [ $bad = 1 ]; then
  last=${folders[-1]}
  copy=$(mktemp -d "${TMPDIR:-/tmp}/power_bad.XXXXXX")
  trap 'rm -rf "$copy"' EXIT
  python3 $here/power_split.py "$last" --bad-copy "$copy" || exit 1
  folders[-1]=$copy
  echo "bad input: $copy, a copy of $last whose tiles count without their own run"
fi

python3 $here/power_split.py "${folders[@]}"
