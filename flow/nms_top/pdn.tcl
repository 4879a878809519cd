# Top power grid: M1 and M2 rails, M7 straps over everything, an M8 and M9
# mesh with the supply pins on M9 where the bumps land
source $::env(FLOW)/common/libraries.tcl
source $::env(FLOW)/common/reports.tcl

load_stage 2_floorplan

add_global_connection -net VDD -inst_pattern .* -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern .* -pin_pattern {^VSS$} -ground
global_connect

set_voltage_domain -name CORE -power VDD -ground VSS
define_pdn_grid -name top -voltage_domains CORE -pins M9

# rails
add_pdn_stripe -grid top -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid top -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins

# straps
# Each layer's pair of straps shares its pitch evenly between the two nets.
proc strap_pair {layer width pitch} {
    set spacing [expr {$pitch / 2.0 - $width}]
    add_pdn_stripe -grid top -layer $layer -width $width -spacing $spacing -pitch $pitch \
        -offset [expr {$pitch / 4.0 - $width / 2.0}]
}
strap_pair M7 0.544 $::env(M7_PITCH)
strap_pair M8 1.6 $::env(M8_PITCH)
strap_pair M9 1.6 $::env(M9_PITCH)

# Cut pitches keep pdngen's via arrays to the deck's cut spacing: 0.078 um
# between V6 cuts and 0.114 um between V8 cuts. Every connect that reaches M7
# from below has a V6 array (run top-07 had 80,945 V6.S.1-2-3 markers on the
# M2 and M4 stacks, which had none).
add_pdn_connect -grid top -layers {M1 M2}
add_pdn_connect -grid top -layers {M2 M7} -cut_pitch 0.078
add_pdn_connect -grid top -layers {M7 M8}
add_pdn_connect -grid top -layers {M8 M9} -cut_pitch 0.114

# SRAMs: supply stripes on M4, joined to the M7 straps above
define_pdn_grid -name sram -macro -cells {fakeram_256x64 fakeram7_256x32} -voltage_domains CORE \
    -orient {MY R0}
add_pdn_connect -grid sram -layers {M4 M7} -cut_pitch 0.078

# tiles: supply pins on M6, joined to the M7 straps above
define_pdn_grid -name tile -macro -cells iou_tile -voltage_domains CORE -orient R0
add_pdn_connect -grid tile -layers {M6 M7} -cut_pitch 0.078

pdngen

foreach net {VDD VSS} {
    check_power_grid -net $net
}

stage_report 3_pdn
checkpoint 3_pdn
