#!/bin/bash
# The tile's Liberty against flat timing on the top's interface paths. Usage: liberty_vs_flat.sh [--bad]
#   NETLIST, SPEF              the top (build/nms_top/6_final.v and .spef)
#   TILE_NETLIST, TILE_SPEF    the tile (build/iou_tile/6_final.v and .spef)
#   TILE_SS_LIB, TILE_FF_LIB   the tile's views (build/iou_tile/views/iou_tile_SS.lib and _FF.lib)
#   SDC_DIR                    folder of nms_top.func.sdc (constraints)
#   OUT                        report folder (build/flat_timing/nms_top)
#   --bad  copies of the views with the tile's clock latency raised by 50 ps (must FAIL)
set -u
root=$(cd "$(dirname "$0")/../.." && pwd)
cd "$root" || exit 1
here=tests/flat_timing

bad=0
for arg in "$@"; do
  case $arg in
    --bad) bad=1 ;;
    *) echo "FAIL liberty_vs_flat: unknown option $arg"; exit 2 ;;
  esac
done

export NETLIST=${NETLIST:-build/nms_top/6_final.v}
export SPEF=${SPEF:-build/nms_top/6_final.spef}
export TILE_NETLIST=${TILE_NETLIST:-build/iou_tile/6_final.v}
export TILE_SPEF=${TILE_SPEF:-build/iou_tile/6_final.spef}
export SDC=${SDC_DIR:-constraints}/nms_top.func.sdc
ss_lib=${TILE_SS_LIB:-build/iou_tile/views/iou_tile_SS.lib}
ff_lib=${TILE_FF_LIB:-build/iou_tile/views/iou_tile_FF.lib}

# limit on every interface pin, ps, at SS and FF
tolerance=5

out=${OUT:-build/flat_timing/nms_top}
[ $bad = 1 ] && out=$out/liberty_bad
sessions=$out/liberty_vs_flat
report=$out/liberty_vs_flat.txt
rm -rf "$sessions"
rm -f "$report"
mkdir -p "$sessions"

fail() {
  echo "FAIL liberty_vs_flat: $*" | tee "$report"
  exit 1
}

sta=${STA:-sta}
command -v "$sta" > /dev/null || fail "$sta not found"
for file in "$NETLIST" "$SPEF" "$TILE_NETLIST" "$TILE_SPEF" "$SDC" "$ss_lib" "$ff_lib"; do
  [ -s "$file" ] || fail "missing $file"
done

# bad input
# Raising the tile's clock latency moves every clock-to-output arc later and
# every check earlier, as a view written from a stale clock tree would.
if [ $bad = 1 ]; then
  for corner in SS FF; do
    [ $corner = SS ] && source=$ss_lib || source=$ff_lib
    copy=$sessions/iou_tile_$corner.lib
    awk -v shift=50 '
      /timing\(\)/ { type = "" }
      /timing_type :/ { type = $3; sub(/;.*/, "", type) }
      /^[ \t]*[a-z_]+\([a-z_0-9]+\)[ \t]*\{/ { group = $1; sub(/\(.*/, "", group) }
      /^[ \t]*values\("/ {
        sign = 0
        if (type ~ /clock_tree_path|rising_edge/ && group ~ /^cell_/) sign = 1
        if (type == "setup_rising") sign = -1
        if (type == "hold_rising") sign = 1
        if (sign) {
          match($0, /"[^"]*"/)
          count = split(substr($0, RSTART + 1, RLENGTH - 2), values, ",")
          text = ""
          for (i = 1; i <= count; i++) text = text (i > 1 ? ", " : "") sprintf("%.5f", values[i] + sign * shift)
          $0 = substr($0, 1, RSTART) text substr($0, RSTART + RLENGTH - 1)
          shifted++
        }
      }
      { print }
      END { print "shifted", shifted + 0, "tables" > "/dev/stderr" }
    ' "$source" > "$copy" 2> "$sessions/iou_tile_$corner.shift.txt"
    grep -q "^shifted [1-9]" "$sessions/iou_tile_$corner.shift.txt" || fail "no table shifted in $copy"
    [ $corner = SS ] && ss_lib=$copy || ff_lib=$copy
  done
fi

# sessions
for corner in SS FF; do
  [ $corner = SS ] && lib=$ss_lib || lib=$ff_lib
  for view in liberty flat; do
    name=${view}_$corner
    VIEW=$view CORNER=$corner TILE_LIBERTY=$lib TABLE=$sessions/$name.slacks \
      "$sta" -no_init -no_splash -threads 4 -exit $here/liberty_vs_flat.tcl > "$sessions/$name.log" 2>&1
    status=$?
    grep -q "^session $view $corner " "$sessions/$name.slacks" 2> /dev/null \
      || fail "session $view $corner left no complete table (status $status, see $sessions/$name.log)"
    [ $status = 0 ] || fail "session $view $corner exited with status $status (see $sessions/$name.log)"
  done
done

# pairs
# Each tile pin is paired across the two sessions of a corner, in the order
# of the Liberty session's table. A pin that is timed in one session only, or
# a line that does not parse, fails the check.
awk -v tolerance=$tolerance -v pairs="$sessions/pairs.txt" '
  BEGIN {
    split("tile_to_top top_to_tile tile_to_tile", classes)
    for (class = 1; class <= 3; class++) {
      number[classes[class]] = class
      name[class] = classes[class]
      gsub(/_/, " ", name[class])
    }
  }
  FNR == 1 {
    view = FILENAME
    sub(/.*\//, "", view)
    sub(/\.slacks$/, "", view)
    corner = substr(view, length(view) - 1)
    view = substr(view, 1, length(view) - 3)
  }
  $1 == "session" && NF == 8 && $2 == view && $3 == corner {
    done[view, corner] = 1
    kind[corner] = $4
    next
  }
  $1 != "pin" || NF != 6 || !($4 in number) || $5 !~ /^(-?[0-9]+\.[0-9]+|none|clock)$/ {
    printf "FAIL liberty_vs_flat: unparsed line %d of %s: %s\n", FNR, FILENAME, $0
    unparsed = 1
    next
  }
  {
    pin = $2 "/" $3
    if (!((corner, pin) in seen)) {
      seen[corner, pin] = 1
      order[corner, ++pins[corner]] = pin
    }
    slack[view, corner, pin] = $5
    endpoint[view, corner, pin] = $6
    if (pin in class_of && class_of[pin] != number[$4]) {
      printf "FAIL liberty_vs_flat: %s is %s in %s and %s before\n", pin, $4, FILENAME, classes[class_of[pin]]
      unparsed = 1
    }
    class_of[pin] = number[$4]
  }
  END {
    if (unparsed) exit 1
    worst = -1
    for (c = 1; c <= 2; c++) {
      corner = c == 1 ? "SS" : "FF"
      if (!(("liberty", corner) in done) || !(("flat", corner) in done)) {
        printf "FAIL liberty_vs_flat: a %s session left no session line\n", corner
        exit 1
      }
      for (i = 1; i <= pins[corner]; i++) {
        pin = order[corner, i]
        liberty = (("liberty", corner, pin) in slack) ? slack["liberty", corner, pin] : "missing"
        flat = (("flat", corner, pin) in slack) ? slack["flat", corner, pin] : "missing"
        if (liberty == flat && liberty !~ /^-?[0-9]/) {
          untimed[corner, liberty]++
          continue
        }
        class = class_of[pin]
        bus = pin
        sub(/^[^\/]*\//, "", bus)
        sub(/\[.*/, "", bus)
        row = corner SUBSEP class SUBSEP bus
        if (!(row in count)) buses[corner, class, ++rows[corner, class]] = bus
        count[row]++
        if (liberty !~ /^-?[0-9]/ || flat !~ /^-?[0-9]/) {
          unpaired[row]++
          unpaired_all++
          printf "%s %s %s liberty %s flat %s unpaired\n", corner, kind[corner], pin, liberty, flat > pairs
          continue
        }
        difference = liberty - flat
        size = difference < 0 ? -difference : difference
        printf "%s %s %s liberty %.2f flat %.2f difference %+.2f to %s and %s\n", corner, kind[corner], pin, liberty, flat, difference, endpoint["liberty", corner, pin], endpoint["flat", corner, pin] > pairs
        paired++
        group = corner SUBSEP class
        paired_class[group]++
        if (size > tolerance) { over[row]++; over_all++ }
        if (!(row in largest) || size > largest[row]) { largest[row] = size; signed[row] = difference; at[row] = pin }
        if (!(row in liberty_worst) || liberty + 0 < liberty_worst[row]) liberty_worst[row] = liberty
        if (!(row in flat_worst) || flat + 0 < flat_worst[row]) flat_worst[row] = flat
        if (!(group in class_liberty) || liberty + 0 < class_liberty[group]) {
          class_liberty[group] = liberty
          class_liberty_at[group] = pin " to " endpoint["liberty", corner, pin]
        }
        if (!(group in class_flat) || flat + 0 < class_flat[group]) {
          class_flat[group] = flat
          class_flat_at[group] = pin " to " endpoint["flat", corner, pin]
        }
        if (size > worst) { worst = size; worst_signed = difference; worst_at = pin " " corner " " kind[corner] }
      }
    }

    print "Tile Liberty against flat timing on the interface paths, func mode"
    print "worst slack through each tile pin of the 8 instances, paired across the sessions;"
    printf "difference is Liberty less flat, limit %d ps either way\n\n", tolerance
    printf "%-6s %-6s %-12s %-12s %5s %11s %11s %11s  %s\n", "corner", "check", "class", "port", "pins", "Liberty ps", "flat ps", "largest ps", "at"
    for (c = 1; c <= 2; c++) {
      corner = c == 1 ? "SS" : "FF"
      for (class = 1; class <= 3; class++) {
        for (i = 1; i <= rows[corner, class]; i++) {
          bus = buses[corner, class, i]
          row = corner SUBSEP class SUBSEP bus
          line = sprintf("%-6s %-6s %-12s %-12s %5d", corner, kind[corner], name[class], bus, count[row])
          if (row in largest) line = line sprintf(" %11.2f %11.2f %+11.2f  %s", liberty_worst[row], flat_worst[row], signed[row], at[row])
          if (row in unpaired) line = line sprintf("  (%d unpaired)", unpaired[row])
          if (row in over) line = line sprintf("  (%d over)", over[row])
          print line
        }
      }
    }

    printf "\nworst slack of each endpoint class\n"
    for (c = 1; c <= 2; c++) {
      corner = c == 1 ? "SS" : "FF"
      for (class = 1; class <= 3; class++) {
        group = corner SUBSEP class
        if (!(group in paired_class)) {
          printf "%s %s %s: no paired pins\n", corner, kind[corner], name[class]
          empty++
          continue
        }
        printf "%s %s %s: Liberty %.2f ps, flat %.2f ps, difference %+.2f ps\n", corner, kind[corner], name[class], class_liberty[group], class_flat[group], class_liberty[group] - class_flat[group]
        printf "  Liberty %s\n  flat    %s\n", class_liberty_at[group], class_flat_at[group]
      }
    }

    printf "\nnot timed in either session: at SS %d clock pins and %d others (constants, false paths), at FF %d and %d\n", untimed["SS", "clock"], untimed["SS", "none"], untimed["FF", "clock"], untimed["FF", "none"]
    verdict = (unpaired_all || over_all || empty || !paired) ? "FAIL" : "PASS"
    printf "%s liberty_vs_flat: largest difference %+.2f ps at %s, limit %d ps; %d pins paired, %d over the limit, %d unpaired, %d endpoint classes without pairs\n", verdict, worst_signed, worst_at, tolerance, paired, over_all, unpaired_all, empty
    exit verdict == "PASS" ? 0 : 1
  }
' "$sessions"/liberty_SS.slacks "$sessions"/flat_SS.slacks "$sessions"/liberty_FF.slacks "$sessions"/flat_FF.slacks > "$report.tmp"
status=$?
mv "$report.tmp" "$report"
cat "$report"
grep -qE "^(PASS|FAIL) liberty_vs_flat" "$report" || { echo "FAIL liberty_vs_flat: no verdict" | tee -a "$report"; exit 1; }
[ $bad = 1 ] && echo "bad input: views in $sessions with the tile's clock latency raised by 50 ps"
exit $status
