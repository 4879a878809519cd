# Global placement of the top, timing-driven: the row bus and the returns
# cross the die, so their nets get weight before the cells settle
source $::env(FLOW)/common/libraries.tcl
source $::env(FLOW)/common/reports.tcl

load_stage 4_scan

global_placement -density $::env(PLACE_DENSITY) -timing_driven

estimate_parasitics -placement
stage_report 5_1_global_place
checkpoint 5_1_global_place
