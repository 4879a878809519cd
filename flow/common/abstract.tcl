# Abstract for the level above: LEF and the Liberty timing model of one corner
#
# Each corner runs in a session of its own: with several corners loaded, every
# view would take the slow clock to output and hide hold at the top. The SDC
# gives the clock port no driving cell, which the model would otherwise add to
# every arc.
source $::env(FLOW)/common/libraries.tcl
set ::abstract_view 1

set corner $::env(CORNERS)
set source $::env(ABSTRACT_SOURCE)
# After the tree the arcs carry the propagated clock, as the routed views'
# do. With the ideal clock, the abstract of run tile-13's tree gave outputs
# 151 to 186 ps from the clock pin at SS, where its routed views gave 421 to
# 459 ps.
if {[string match 6_* $source]} {
    set ::clock_tree_built 1
}
load_stage $source
estimate_parasitics -placement

set out $build/abstract
write_timing_model -library_name ${top}_$corner -cell_name $top $out/${top}_$corner.lib.tmp
file rename -force $out/${top}_$corner.lib.tmp $out/${top}_$corner.lib
if {$corner eq [lindex $::env(ABSTRACT_CORNERS) 0]} {
    write_block_lef $out/$top.lef.tmp
    file rename -force $out/$top.lef.tmp $out/$top.lef
}
