# Clock gates keep their cell and their count once the tree is built
#
# The trunk script places, joins and balances every clock gate with its
# branch (flow/nms_top/clock_trunk.tcl), and the repairs after it do not
# know the tree. In run top-18 the tree stage's setup repair cloned the decay
# unit's gate to shorten its enable path (RSZ-0049, one instance): the clone,
# an ICGx1, took 14 of the gate's registers on a net that no leaf buffer
# drives, and sign-off read 99.6 ps of clock slew at TT on those 14 pins
# against 60 ps (run top-14 had 15 pins at 99.87 ps the same way). Every
# gate is therefore marked dont_touch here, which the resizer honours in
# every later repair (tree, global route and the ECOs), and which the
# database keeps.
set gates_block [ord::get_db_block]
set gates {}
foreach inst [$gates_block getInsts] {
    if {[string match ICG* [[$inst getMaster] getName]]} {
        lappend gates [$inst getName]
    }
}
if {![llength $gates]} {
    error "clock_gates: no clock gate in the design"
}
foreach name $gates {
    [$gates_block findInst $name] setDoNotTouch 1
}
puts "clock gates kept as built [llength $gates]"
