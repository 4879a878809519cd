# Tile grid: M1 and M2 rails, M5 and M6 straps, supply pins on M6 for the
# top's M7 straps

add_global_connection -net VDD -inst_pattern .* -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern .* -pin_pattern {^VSS$} -ground
global_connect

set_voltage_domain -name CORE -power VDD -ground VSS
define_pdn_grid -name tile -voltage_domains CORE -pins M6

# rails
add_pdn_stripe -grid tile -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid tile -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins

# straps
set pitch $::env(PDN_STRAP_PITCH)
add_pdn_stripe -grid tile -layer M5 -width 0.12 -spacing 0.072 -pitch $pitch -offset $::env(PDN_M5_OFFSET)
add_pdn_stripe -grid tile -layer M6 -width 0.288 -spacing 0.096 -pitch $pitch -offset 0.513
# The pitch leaves the last pair 4.5 um below the core's north edge, where
# the port registers sit: run tile-14's static drop peaked there (3.98 mV at
# port_y1[6], against 1 to 2 mV under the straps). One more pair closes the
# band; it lies 0.3 um inside the core's edge.
set core [[ord::get_db_block] getCoreArea]
set core_height [ord::dbu_to_microns [expr {[$core yMax] - [$core yMin]}]]
add_pdn_stripe -grid tile -layer M6 -width 0.288 -spacing 0.096 -pitch $pitch \
    -offset [expr {$core_height - 0.3 - 2 * 0.288 - 0.096}] -number_of_straps 1

add_pdn_connect -grid tile -layers {M1 M2}
add_pdn_connect -grid tile -layers {M2 M5}
add_pdn_connect -grid tile -layers {M5 M6}
