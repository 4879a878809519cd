# Holds a placed database and the flow's settings to the floorplan and scan
# targets: utilisation, keep-outs, pin sides, macro orientation, routing
# layers, scan flops and bit-slice slots.
#
#   CHECK_ODB=build/iou_tile/5_place.odb make -f flow/Makefile check_floorplan

read_db $::env(CHECK_ODB)
set block [ord::get_db_block]
set tech [ord::get_db_tech]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set core [$block getCoreArea]
set failures {}

proc fail {message} {
    lappend ::failures $message
    puts "FAIL $message"
}

proc um {value} {
    return [format %.3f [expr {double($value) / $::dbu}]]
}

# die as the flow sets it
set die_um [list [um [$die xMin]] [um [$die yMin]] [um [$die xMax]] [um [$die yMax]]]
foreach have $die_um want $::env(DIE_AREA) {
    if {abs($have - $want) > 0.001} {
        fail "die is {$die_um}, the flow sets {$::env(DIE_AREA)}"
        break
    }
}

# utilisation of the core by cells, taps and macros; fill is left out, so
# that the check reads the same before and after routing
set area 0.0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[string match FILLER* [$master getName]]} continue
    set area [expr {$area + double([$master getWidth]) * [$master getHeight]}]
}
set utilisation [expr {100.0 * $area / ([$core dx] * double([$core dy]))}]
lassign $::env(UTILISATION_RANGE) low high
puts [format "check utilisation %.1f %% (target %s to %s)" $utilisation $low $high]
if {$utilisation < $low || $utilisation > $high} {
    fail [format "utilisation %.1f %% lies outside %s to %s" $utilisation $low $high]
}

# keep-outs: nothing outside the core, nothing inside a macro's halo
set halo [expr {[info exists ::env(MACRO_HALO)] ? int(round($::env(MACRO_HALO) * $dbu)) : 0}]
set macros {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
        lappend macros $inst
        continue
    }
    if {![$inst isPlaced]} {
        fail "[$inst getName] is not placed"
        continue
    }
    set box [$inst getBBox]
    if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
        fail "[$inst getName] lies outside the core"
    }
}
foreach macro $macros {
    set keep [$macro getBBox]
    set x0 [expr {[$keep xMin] - $halo}]
    set y0 [expr {[$keep yMin] - $halo}]
    set x1 [expr {[$keep xMax] + $halo}]
    set y1 [expr {[$keep yMax] + $halo}]
    foreach inst [$block getInsts] {
        if {[[$inst getMaster] isBlock] || [[$inst getMaster] getType] eq "CORE_WELLTAP"} continue
        set box [$inst getBBox]
        if {[$box xMin] < $x1 && [$box xMax] > $x0 && [$box yMin] < $y1 && [$box yMax] > $y0} {
            fail "[$inst getName] lies in the keep-out of [$macro getName]"
        }
    }
}

# macro orientation
foreach macro $macros {
    if {[$macro getOrient] ni $::env(MACRO_ORIENTS)} {
        fail "[$macro getName] is oriented [$macro getOrient], allowed: $::env(MACRO_ORIENTS)"
    }
}
puts "check macros [llength $macros]"

# pins: on the allowed edges, on the pin layer, none left unplaced
set sides {}
foreach bterm [$block getBTerms] {
    set name [$bterm getName]
    if {[$bterm getSigType] in {POWER GROUND}} continue
    set pins [$bterm getBPins]
    if {![llength $pins]} {
        fail "pin $name is not placed"
        continue
    }
    foreach pin $pins {
        foreach box [$pin getBoxes] {
            set side ""
            if {[$box yMax] == [$die yMax]} { set side north }
            if {[$box yMin] == [$die yMin]} { set side south }
            if {[$box xMin] == [$die xMin]} { set side west }
            if {[$box xMax] == [$die xMax]} { set side east }
            if {$side ni $::env(PIN_SIDES)} {
                fail "pin $name is on the [expr {$side eq "" ? "inside" : $side}] side, allowed: $::env(PIN_SIDES)"
            }
            if {[[$box getTechLayer] getName] ne $::env(PIN_LAYER)} {
                fail "pin $name is on [[$box getTechLayer] getName], not $::env(PIN_LAYER)"
            }
            dict incr sides $side
        }
    }
}
puts "check pins by side: $sides"

# routing layers: the flow's range within the specification's, and no wire
# or supply pin above it
set limits [open $::env(LIMITS)]
set limits_text [read $limits]
close $limits
regexp {top_layer = "(M\d+)"} $limits_text -> top_layer
regexp {top_supply_layer = "(M\d+)"} $limits_text -> top_supply_layer
set flow_top [lindex $::env(ROUTING_LAYERS) end]
set top_level [[$tech findLayer $top_layer] getRoutingLevel]
if {[[$tech findLayer $flow_top] getRoutingLevel] > $top_level} {
    fail "the flow routes up to $flow_top, the specification stops at $top_layer"
}
if {[[$tech findLayer $::env(PIN_LAYER)] getRoutingLevel] > $top_level} {
    fail "pins on $::env(PIN_LAYER) lie above $top_layer"
}
set supply_level [[$tech findLayer $top_supply_layer] getRoutingLevel]
foreach net [$block getNets] {
    set special [expr {[$net getSigType] in {POWER GROUND}}]
    set limit [expr {$special ? $supply_level : $top_level}]
    foreach swire [$net getSWires] {
        foreach wire [$swire getWires] {
            set layer [$wire getTechLayer]
            if {[$wire isVia]} continue
            if {[$layer getRoutingLevel] > $limit} {
                fail "net [$net getName] has a wire on [$layer getName]"
                break
            }
        }
    }
}
foreach bterm [$block getBTerms] {
    if {[$bterm getSigType] ni {POWER GROUND}} continue
    set layers {}
    foreach pin [$bterm getBPins] {
        foreach box [$pin getBoxes] {
            lappend layers [[$box getTechLayer] getName]
        }
    }
    if {[lsort -unique $layers] ne [list $top_supply_layer]} {
        fail "supply pin [$bterm getName] is on [lsort -unique $layers], not $top_supply_layer"
    }
}
puts "check layers: signals to $top_layer, supplies to $top_supply_layer"

# scan: every flop a scan flop
set flops 0
foreach inst [$block getInsts] {
    set name [[$inst getMaster] getName]
    if {[regexp {^(SDF|DFF|DHL|DLL|ASYNC_DFF)} $name]} {
        incr flops
        if {![string match SDFH* $name]} {
            fail "[$inst getName] is a $name, not a scan flop"
        }
    }
}
puts "check scan flops $flops"
if {!$flops} {
    fail "no flops found"
}

# bit-slice slots: within one row and 2 um of the slot
set slot_file [expr {[info exists ::env(SLOT_TABLE)] ? $::env(SLOT_TABLE) : ""}]
if {$slot_file ne ""} {
    set row_height [[[lindex [$block getRows] 0] getSite] getHeight]
    set handle [open $slot_file]
    set slots 0
    set missed 0
    foreach line [split [read $handle] \n] {
        if {$line eq "" || [string match #* $line] || [string match instance* $line]} continue
        lassign [split $line \t] name slice x y
        set inst [$block findInst $name]
        incr slots
        if {$inst eq "NULL"} {
            fail "slot register $name is missing"
            incr missed
            continue
        }
        lassign [$inst getLocation] ix iy
        if {abs($ix - $x * $dbu) > 2 * $dbu || abs($iy - $y * $dbu) > $row_height} {
            fail "$name lies at ([um $ix], [um $iy]), its slot is ($x, $y)"
            incr missed
        }
    }
    close $handle
    puts "check slots $slots, $missed off their slot"
    if {!$slots} {
        fail "the slot table is empty"
    }
}

if {[llength $failures]} {
    puts "FAIL [llength $failures] floorplan findings on [file tail $::env(CHECK_ODB)]"
    exit 1
}
puts "PASS floorplan checks on [file tail $::env(CHECK_ODB)]"
