# Floorplan: die, rows, tracks, taps and pins
source $::env(FLOW)/common/libraries.tcl
source $::env(FLOW)/common/reports.tcl

read_kit_lefs
read_kit_liberty
read_verilog $build/1_synth.v
link_design $top
apply_settings
read_sdc $::env(SDC_FUNC)

# die and rows
lassign $::env(DIE_AREA) x0 y0 x1 y1
set margin $::env(CORE_MARGIN)
initialize_floorplan -site asap7sc7p5t \
    -die_area [list $x0 $y0 $x1 $y1] \
    -core_area [list [expr {$x0 + $margin}] [expr {$y0 + $margin}] [expr {$x1 - $margin}] [expr {$y1 - $margin}]]
source $::env(PLATFORM_DIR)/openRoad/make_tracks.tcl

# well taps, at row ends and every 25 um
tapcell -distance 25 \
    -tapcell_master TAPCELL_ASAP7_75t_R \
    -endcap_master TAPCELL_ASAP7_75t_R

# pins
source $::env(FLOW)/$::env(LEVEL)/pins.tcl

# Routing stays out of the east and west margins, so that the block's LEF
# can leave them to the level above (run tile-14's clock wires reached 0.037
# um from the west edge).
if {[info exists ::env(BLOCK_LEF_MARGIN)] && $::env(BLOCK_LEF_MARGIN) > 0} {
    set block [ord::get_db_block]
    set dbu [$block getDbUnitsPerMicron]
    set die [$block getDieArea]
    set keepout [expr {round($::env(BLOCK_LEF_MARGIN) * $dbu)}]
    foreach layer [[[ord::get_db] getTech] getLayers] {
        if {[$layer getType] ne "ROUTING"} continue
        odb::dbObstruction_create $block $layer [$die xMin] [$die yMin] [expr {[$die xMin] + $keepout}] [$die yMax]
        odb::dbObstruction_create $block $layer [expr {[$die xMax] - $keepout}] [$die yMin] [$die xMax] [$die yMax]
    }
}

stage_report 2_floorplan
checkpoint 2_floorplan
