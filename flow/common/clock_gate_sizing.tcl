# Clock gates that drive registers themselves, sized for them
#
# The tree stage's setup repair may clone a clock gate (run top-18: the
# decay unit's, RSZ-0049) and hand the clone registers with no leaf buffer
# between: that ICGx1 drove 14 registers at 99.6 ps of slew at TT, against
# 60 ps. Every gate whose output reaches registers directly is sized for
# them, one drive step for every five registers (ICGx1 to ICGx5), in the
# gate's own flavour. Marking the gates dont_touch instead stopped the tree
# stage's repair at the first enable net it had to buffer (RSZ-3006, a trial
# on run top-18's placement). The caller legalises afterwards.
#
# Sourced by flow/nms_top/global_route.tcl and flow/common/eco_route.tcl.
proc size_clock_gates {block} {
    set gates_sized {}
    foreach inst [$block getInsts] {
        set master [[$inst getMaster] getName]
        if {![regexp {^ICGx([0-9]+)_ASAP7_75t_(L|R|SL)$} $master -> size flavour]} continue
        set net [[$inst findITerm GCLK] getNet]
        if {$net eq "NULL"} continue
        set registers 0
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal]} continue
            set sink [[[$iterm getInst] getMaster] getName]
            if {![regexp {^(BUF|INV|ICG)} $sink] && ![[[$iterm getInst] getMaster] isBlock]} {
                incr registers
            }
        }
        set want [expr {min(5, max(1, ($registers + 4) / 5))}]
        if {$want > $size} {
            set new [[ord::get_db] findMaster ICGx${want}_ASAP7_75t_$flavour]
            if {$new eq "NULL"} {
                error "no master ICGx${want}_ASAP7_75t_$flavour for [$inst getName]"
            }
            $inst swapMaster $new
            lappend gates_sized "[$inst getName] ICGx$size to ICGx$want for $registers registers"
        }
    }
    puts "clock gates sized for the registers they drive [llength $gates_sized]"
    foreach line $gates_sized {
        puts "  $line"
    }
    return $gates_sized
}
