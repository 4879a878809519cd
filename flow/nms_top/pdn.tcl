# Top power grid: M1 and M2 rails, M7 straps with narrow stacks down to the
# rails, and an M8 and M9 mesh with the supply pins on M9 where the bumps land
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
# Each pair shares its pitch evenly between the two nets, and the offset is
# the centre line of the first strap.
proc strap_pair {grid layer width pitch centre} {
    add_pdn_stripe -grid $grid -layer $layer -width $width -spacing [expr {$pitch / 2.0 - $width}] \
        -pitch $pitch -offset $centre
}
set m7_pitch $::env(M7_PITCH)
strap_pair top M7 0.544 $m7_pitch 1.078

# M8 and M9 carry no signals, so their straps take the deck's largest width
# (2 um) and M8 its smallest wide-metal spacing (1 um): the SRAMs' current
# crosses up to 25 um of M8 from the nearest bump column. The M9 centre lines
# stay where the bump sites are (9.2 um from the core edge, then every half
# pitch), since bumps.tcl takes the columns from them.
strap_pair top M8 2.0 $::env(M8_PITCH) [expr {$::env(M8_PITCH) / 4.0}]
strap_pair top M9 2.0 $::env(M9_PITCH) 9.2

# Rail stacks have two cuts a level, and their V2 and V3 cuts sit on M3
# tracks, so that a stack takes three M3 tracks. M5 is left off the track
# grid: two V4 cuts on neighbouring M5 tracks stand 24 nm apart, and the deck
# wants 33. Cut pitches keep the other arrays to the deck's cut spacing,
# 0.078 um between V6 cuts and 0.114 um between V8 cuts.
add_pdn_connect -grid top -layers {M1 M2}
add_pdn_connect -grid top -layers {M2 M7} -cut_pitch 0.078 -max_columns 2 -ongrid {M3}
add_pdn_connect -grid top -layers {M7 M8}
add_pdn_connect -grid top -layers {M8 M9} -cut_pitch 0.114

# SRAMs: M7 straps at half the core pitch over each macro, joined to every
# supply pin (M4) that they cross
# Signals cross the SRAMs on M5 and M6, so these stacks also keep to two cuts
# a level. Each stack has a single V5 cut whatever its width.
define_pdn_grid -name sram -macro -cells {fakeram_256x64 fakeram7_256x32} -voltage_domains CORE \
    -orient {MY R0}
strap_pair sram M7 0.544 [expr {$m7_pitch / 2.0}] [expr {$m7_pitch / 8.0}]
add_pdn_connect -grid sram -layers {M4 M7} -cut_pitch 0.078 -max_columns 2
add_pdn_connect -grid sram -layers {M7 M8}

# tiles: supply pins on M6, joined to the M7 straps above
define_pdn_grid -name tile -macro -cells iou_tile -voltage_domains CORE -orient R0
add_pdn_connect -grid tile -layers {M6 M7} -cut_pitch 0.078

pdngen

foreach net {VDD VSS} {
    check_power_grid -net $net
}

stage_report 3_pdn
checkpoint 3_pdn
