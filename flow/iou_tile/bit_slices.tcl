# Bit-slice placement of the column store and the lane pipeline registers
#
# Slice k is a band of rows that holds bit k of every column field and of every
# lane stage register, band 0 at the south edge. Each band is as tall as its
# share of the registers, so every band keeps the same density of flops and
# room for its logic. Inside a band the registers run west to east as the data
# flows: even columns, lane 0 from its first stage, the shared row fields,
# lane 1 from its last stage, odd columns. Each column's fields, and each
# lane's stages, fill one stack of rows before the next stack begins.

set block [ord::get_db_block]
set site_width [[[lindex [$block getRows] 0] getSite] getWidth]
set row_height [[[lindex [$block getRows] 0] getSite] getHeight]
set dbu [$block getDbUnitsPerMicron]

# Synthesis flattens an unpacked array into one vector, element first..last
# from the top bits down, and names each flop after its bit there. The
# shapes come from the RTL's declarations, by the instance that holds them.
set sources {
    ""      rtl/tile/iou_tile.sv
    u_lane  rtl/tile/iou_lane.sv
    u_recip rtl/common/recip.sv
}

proc rtl_value {text values} {
    regsub -all {\m\w+::} $text "" text
    dict for {name value} $values {
        regsub -all "\\m$name\\M" $text $value text
    }
    return [expr $text]
}

# {name {width first last}} for each unpacked array, and the order of the
# declarations
proc rtl_arrays {file} {
    set values [dict create IOU_LANES $::env(IOU_LANES)]
    set arrays {}
    set handle [open $file]
    set text [read $handle]
    close $handle
    foreach line [split $text \n] {
        if {[regexp {^\s*(?:localparam|parameter)\s+int\s+(\w+)\s*=\s*([^;,]+)} $line -> name value]} {
            catch {dict set values $name [rtl_value $value $values]}
        }
        if {[regexp {^\s*logic\s+(?:signed\s+)?(?:\[([^\]:]+):([^\]]+)\]\s*)?(\w+)\s*\[([^\]]+)\]\s*;} $line -> high low name dims]} {
            set width [expr {$high eq "" ? 1 : [rtl_value $high $values] - [rtl_value $low $values] + 1}]
            if {[regexp {^([^:]+):(.+)$} $dims -> first last]} {
                set first [rtl_value $first $values]
                set last [rtl_value $last $values]
            } else {
                set first 0
                set last [expr {[rtl_value $dims $values] - 1}]
            }
            dict set arrays $name [list $width $first $last]
        }
    }
    return $arrays
}

set arrays {}
dict for {scope file} $sources {
    dict set arrays $scope [rtl_arrays $file]
}
set column_fields [lsearch -all -inline [dict keys [dict get $arrays ""]] column_*]

# The reciprocal's stages follow the lane stage whose register feeds it.
set recip_offset 0
set handle [open [dict get $sources u_lane]]
regexp {\.d\s*\(\s*stage(\d+)_} [read $handle] -> recip_offset
close $handle

# element and bit of a flattened array's bit
proc element_bit {shape index} {
    lassign $shape width first last
    set offset [expr {abs($last - $first) - $index / $width}]
    set element [expr {$first <= $last ? $first + $offset : $first - $offset}]
    return [list $element [expr {$index % $width}]]
}

# Parse a flop name into {group index order bit}, or nothing for a register
# that is not placed by script. Group, index and order give the position in
# the band: for a column its number and field, for a lane its number and
# {stage name}.
proc slice_key {name} {
    set name [string map {\\ ""} $name]
    regsub {\$_.*$} $name "" name
    set parts [split $name .]
    if {![regexp {^(\w+)(?:\[(\d+)\])?$} [lindex $parts end] -> base index]} {
        return {}
    }
    if {$index eq ""} {
        set index 0
    }
    set scope ""
    foreach part [lrange $parts 0 end-1] {
        if {[string match u_* $part]} {
            set scope $part
        }
    }
    set shapes [dict get $::arrays $scope]
    set array [dict exists $shapes $base]
    if {$array} {
        lassign [element_bit [dict get $shapes $base] $index] element bit
    } else {
        set element ""
        set bit $index
    }

    # column store
    if {$scope eq "" && $base in $::column_fields} {
        return [list column $element [lsearch $::column_fields $base] $bit]
    }

    # lanes, and the row fields that lane 0 names for both
    if {![regexp {^gen_lane\[(\d+)\]$} [lindex $parts 0] -> lane] || $scope eq ""} {
        return {}
    }
    if {[regexp {^stage2_row_} $base]} {
        return [list row 0 $base $bit]
    }
    if {$array && [string match stage_* $base]} {
        set stage $element
    } elseif {[regexp {^stage(\d+)_} $base -> stage]} {
        if {$scope eq "u_recip"} {
            incr stage $::recip_offset
        }
    } else {
        set stage 1
    }
    return [list lane $lane [list $stage $base] $bit]
}

# collect the scripted registers
set registers {}
set widest 0
foreach inst [$block getInsts] {
    if {![string match SDFH* [[$inst getMaster] getName]]} continue
    set key [slice_key [$inst getName]]
    if {[llength $key]} {
        lappend registers [list $inst {*}$key]
        set widest [expr {max($widest, [lindex $key end])}]
    }
}
if {![llength $registers]} {
    error "bit slices: no column store or lane register found"
}

# No field is wider than a product of the lane, so a wider bit means an array
# whose shape is missing above.
if {$widest > 47} {
    error "bit slices: bit $widest found, an array without its shape"
}

# order in a band, west to east
proc band_order {a b} {
    lassign $a - group_a index_a order_a
    lassign $b - group_b index_b order_b
    set rank {}
    foreach {group index order} [list $group_a $index_a $order_a $group_b $index_b $order_b] {
        switch $group {
            column {
                if {$index % 2 == 0} {
                    lappend rank [list 0 $index $order]
                } else {
                    lappend rank [list 4 [expr {31 - $index}] $order]
                }
            }
            lane {
                set stage [lindex $order 0]
                lappend rank [list [expr {$index == 0 ? 1 : 3}] [expr {$index == 0 ? $stage : 100 - $stage}] [lindex $order 1]]
            }
            row {
                lappend rank [list 2 0 $order]
            }
        }
    }
    lassign $rank rank_a rank_b
    foreach x $rank_a y $rank_b {
        if {$x ne $y} {
            if {[string is integer $x] && [string is integer $y]} {
                return [expr {$x < $y ? -1 : 1}]
            }
            return [string compare $x $y]
        }
    }
    return 0
}

set bands {}
foreach register $registers {
    dict lappend bands [lindex $register 4] $register
}
set slices [lsort -integer [dict keys $bands]]

# band heights in rows, in proportion to each band's registers
set core [$block getCoreArea]
set rows_total [expr {[$core dy] / $row_height}]
set band_rows {}
set count_total [llength $registers]
set assigned 0
foreach slice $slices {
    set share [expr {double($rows_total) * [llength [dict get $bands $slice]] / $count_total}]
    dict set band_share $slice $share
    dict set band_rows $slice [expr {max(1, int($share))}]
    incr assigned [dict get $band_rows $slice]
}
while {$assigned < $rows_total} {
    set best [lindex [lsort -real -decreasing -stride 2 -index 1 [dict map {slice rows} $band_rows {
        expr {[dict get $band_share $slice] - $rows}
    }]] 0]
    dict incr band_rows $best
    incr assigned
}
if {$assigned > $rows_total} {
    error "bit slices: $count_total registers in [llength $slices] slices need more than $rows_total rows"
}

# rows by their lower edge, and what is already fixed in them (taps)
set row_orient {}
set occupied {}
foreach row [$block getRows] {
    set y [lindex [$row getOrigin] 1]
    dict set row_orient $y [$row getOrient]
    dict set occupied $y {}
}
foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] ni {FIRM LOCKED FIXED COVER}} continue
    set box [$inst getBBox]
    if {[dict exists $occupied [$box yMin]]} {
        dict lappend occupied [$box yMin] [list [$box xMin] [$box xMax]]
    }
}

# nearest free site to x in the row at y, for a cell of the given width
proc free_site {y x width} {
    global occupied site_width core
    set x0 [$core xMin]
    set x1 [$core xMax]
    set start [expr {$x0 + round(double($x - $x0) / $site_width) * $site_width}]
    for {set step 0} {$step < 400} {incr step} {
        foreach candidate [list [expr {$start + $step * $site_width}] [expr {$start - $step * $site_width}]] {
            if {$candidate < $x0 || $candidate + $width > $x1} continue
            set clear 1
            foreach span [dict get $occupied $y] {
                lassign $span left right
                if {$candidate < $right && $candidate + $width > $left} {
                    set clear 0
                    break
                }
            }
            if {$clear} {
                return $candidate
            }
        }
    }
    return ""
}

# slots, placed and fixed
set table [open $::env(BUILD_DIR)/bit_slices.tsv w]
puts $table "# generated by flow/iou_tile/bit_slices.tcl"
puts $table "instance\tslice\tx_um\ty_um\torient"
set band_y [$core yMin]
set placed 0
foreach slice $slices {
    set members [lsort -command band_order [dict get $bands $slice]]
    set rows [dict get $band_rows $slice]
    set stacks [expr {int(ceil(double([llength $members]) / $rows))}]
    set pitch [expr {double([$core dx]) / $stacks}]
    set index 0
    foreach member $members {
        set inst [lindex $member 0]
        set width [[$inst getMaster] getWidth]
        set stack [expr {$index / $rows}]
        set row [expr {$index % $rows}]
        set y [expr {$band_y + $row * $row_height}]
        set x [expr {[$core xMin] + round(($stack + 0.5) * $pitch) - $width / 2}]
        set x [free_site $y $x $width]
        if {$x eq ""} {
            error "bit slices: no site for [$inst getName] in slice $slice"
        }
        dict lappend occupied $y [list $x [expr {$x + $width}]]
        $inst setOrient [dict get $row_orient $y]
        $inst setLocation $x $y
        $inst setPlacementStatus FIRM
        puts $table [format "%s\t%d\t%.3f\t%.3f\t%s" [$inst getName] $slice \
            [expr {double($x) / $dbu}] [expr {double($y) / $dbu}] [dict get $row_orient $y]]
        incr index
        incr placed
    }
    set band_y [expr {$band_y + $rows * $row_height}]
}
close $table

puts [format "slots %d registers in %d slices" $placed [llength $slices]]

# the remaining logic, placed afresh around the fixed registers
global_placement -density $::env(PLACE_DENSITY) -timing_driven
