# Views of the routed level for the level above, one corner a session
#
# With several corners loaded, every timing model would take the slow clock
# to output and hide hold at the top. The SDC is read with the abstract view
# set, which gives the clock port no driving cell (write_timing_model would
# count it into every arc) and leaves scan_en free for the shift mode.
source $::env(FLOW)/common/libraries.tcl
set ::abstract_view 1
set ::clock_tree_built 1

set corner $::env(CORNERS)
read_db $build/6_final.odb
read_kit_liberty
apply_settings
read_spef $build/6_final.spef
read_sdc $::env(SDC_FUNC)

set out $build/views
write_timing_model -library_name ${top}_$corner -cell_name $top $out/${top}_$corner.lib.tmp
file rename -force $out/${top}_$corner.lib.tmp $out/${top}_$corner.lib
if {$corner eq [lindex $::env(VIEW_CORNERS) 0]} {
    write_block_lef $out/$top.lef.tmp
    file rename -force $out/$top.lef.tmp $out/$top.lef
}
