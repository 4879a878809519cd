# Global placement of the top, timing-driven: the row bus and the returns
# cross the die, so their nets get weight before the cells settle
source $::env(FLOW)/common/libraries.tcl
source $::env(FLOW)/common/reports.tcl

load_stage 4_scan
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# reset synchronizers beside their reset pins
# Each reset port drives its synchronizer's asynchronous stages and the scan
# bypass mux alone, so the synchronizer is fenced into a 6 x 6 um box at the
# core's west edge, level with the pin. Left to the placer, the core reset's
# stages sat far from rst_n, and the unbuffered port net reached 0.676 ns of
# slew (run top-08).
set core [$block getCoreArea]
set fence [expr {6 * $dbu}]
foreach {prefix port} {u_core_reset rst_n u_cfg_reset cfg_rst_n} {
    set pin [lindex [[$block findBTerm $port] getBPins] 0]
    set box [lindex [$pin getBoxes] 0]
    set y [expr {([$box yMin] + [$box yMax]) / 2}]
    set x0 [$core xMin]
    set y0 [expr {max([$core yMin], $y - $fence / 2)}]
    set region [odb::dbRegion_create $block ${prefix}_fence]
    odb::dbBox_create $region $x0 $y0 [expr {$x0 + $fence}] [expr {$y0 + $fence}]
    set members 0
    foreach inst [$block getInsts] {
        if {[string match $prefix.* [$inst getName]]} {
            $region addInst $inst
            incr members
        }
    }
    # the scan bypass mux has no name of its own: it drives the port's
    # synchronized reset net
    foreach iterm [[[$block findBTerm $port] getNet] getITerms] {
        set inst [$iterm getInst]
        if {[$inst getRegion] eq "NULL"} {
            $region addInst $inst
            incr members
        }
    }
    puts "reset fence $prefix: $members cells at y [format %.2f [expr {double($y) / $dbu}]] um"
}

# The front end fills the west region's north half and spilled into the
# spine above tiles 0 and 1 (51% and 39% of its rows in run top-10), where
# the row bus to every tile passes, and that run's global route overflowed
# there. A partial blockage holds it back during global placement only,
# since the detailed placer takes any blockage as a full one.
set west_tiles_x1 [[[$block findInst u_tile1] getBBox] xMax]
set west_tiles_x0 [[[$block findInst u_tile0] getBBox] xMin]
set spine_y0 [[[$block findInst u_tile0] getBBox] yMax]
set spine_cap [odb::dbBlockage_create $block $west_tiles_x0 $spine_y0 $west_tiles_x1 [$core yMax]]
$spine_cap setMaxDensity $::env(SPINE_WEST_DENSITY)

global_placement -density $::env(PLACE_DENSITY) -timing_driven
odb::dbBlockage_destroy $spine_cap

estimate_parasitics -placement
stage_report 5_1_global_place
checkpoint 5_1_global_place
