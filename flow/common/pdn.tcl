# Power grid
source $::env(FLOW)/common/libraries.tcl
source $::env(FLOW)/common/reports.tcl

load_stage 2_floorplan

source $::env(FLOW)/$::env(LEVEL)/pdn.tcl
pdngen

foreach net {VDD VSS} {
    check_power_grid -net $net
}

stage_report 3_pdn
checkpoint 3_pdn
