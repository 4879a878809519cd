# Landing checks on a placed or globally placed database: constraints,
# macros and supplies. Any failure stops the landing.
source $::env(FLOW)/common/libraries.tcl

read_db $::env(CHECK_ODB)
read_kit_liberty
apply_settings

set failures {}

# constraints, as signoff reads them: every name must match
set sdc $::env(CHECK_SDC)
utl::teeStringBegin
read_sdc $sdc
set messages [utl::teeStringEnd]
set unmatched 0
foreach line [split $messages \n] {
    if {[regexp {WARNING|ERROR} $line]} {
        puts "check sdc: $line"
        incr unmatched
    }
}
if {$unmatched} {
    lappend failures "$unmatched warnings while reading $sdc"
}

# every endpoint constrained, no loops, no unclocked register
utl::teeStringBegin
check_setup -verbose -unconstrained_endpoints -loops -no_clock -generated_clocks
set findings [string trim [utl::teeStringEnd]]
if {$findings ne ""} {
    puts "check setup:\n[join [lrange [split $findings \n] 0 20] \n]"
    lappend failures "check_setup reports [llength [split $findings \n]] lines for $sdc"
}

# macros: placed, fixed, inside the core, on the grid, no overlaps
set block [ord::get_db_block]
set core [$block getCoreArea]
set grid [expr {int(round([[ord::get_db_tech] getManufacturingGrid]))}]
set macros {}
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    lappend macros $inst
    set name [$inst getName]
    set box [$inst getBBox]
    if {[$inst getPlacementStatus] ni {FIRM LOCKED FIXED}} {
        lappend failures "macro $name is not fixed"
    }
    if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
        lappend failures "macro $name lies outside the core"
    }
    if {[$box xMin] % $grid || [$box yMin] % $grid} {
        lappend failures "macro $name is off the manufacturing grid"
    }
}
foreach a $macros {
    foreach b $macros {
        if {[$a getId] >= [$b getId]} continue
        set box_a [$a getBBox]
        set box_b [$b getBBox]
        if {[$box_a xMin] < [$box_b xMax] && [$box_b xMin] < [$box_a xMax] && [$box_a yMin] < [$box_b yMax] && [$box_b yMin] < [$box_a yMax]} {
            lappend failures "macros [$a getName] and [$b getName] overlap"
        }
    }
}
puts "check macros: [llength $macros] checked"

# supplies: every supply pin on its net, every net whole
foreach inst [$block getInsts] {
    foreach iterm [$inst getITerms] {
        set type [[$iterm getMTerm] getSigType]
        if {$type in {POWER GROUND} && [$iterm getNet] eq "NULL"} {
            lappend failures "supply pin [$inst getName]/[[$iterm getMTerm] getName] is unconnected"
        }
    }
}
# Before legalisation no cell sits on a rail yet, so only the grid itself is
# traced there.
set grid_args [expr {[info exists ::env(CHECK_LEGAL)] && $::env(CHECK_LEGAL) ? {} : {-floorplanning}}]
foreach net {VDD VSS} {
    if {[catch {check_power_grid -net $net {*}$grid_args} message]} {
        lappend failures "power grid $net: $message"
    }
}

if {[llength $failures]} {
    foreach failure $failures {
        puts "FAIL $failure"
    }
    exit 1
}
puts "PASS landing checks on [file tail $::env(CHECK_ODB)] with [file tail $sdc]"
