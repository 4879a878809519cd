# Global placement, a first spread for the level's own placement
source $::env(FLOW)/common/libraries.tcl
source $::env(FLOW)/common/reports.tcl

load_stage 4_scan

global_placement -density $::env(PLACE_DENSITY)

estimate_parasitics -placement
stage_report 5_1_global_place
checkpoint 5_1_global_place
