# Element names for the top's single-bit arrays, on the synthesized netlist
#
# read_slang --no-implicit-memories flattens an unpacked array with its first
# element in the top bit, so the flop of tags_slot[0] comes out as
# tags_slot[11]. signoff's rtl check reads such an array as a memory and pairs
# registers by name, so in run top-08 it compared 123 registers with the
# wrong stages. Here the flops and nets of every single-bit array take their
# elements' names. The renaming runs on the written netlist, since a second
# read of the RTL ahead of ABC changes the netlist that ABC returns. Every
# such array at the top counts up from its offset; one that counts down would
# get the wrong names, and the rtl check would show it.
yosys -import

set top $::env(TOP)
set netlist $::env(BUILD_DIR)/1_synth.v

proc read_cells {} {
    foreach vt $::env(SYNTH_VT) {
        foreach group {AO INVBUF OA SIMPLE SEQ} {
            foreach lib [glob $::env(LIB_DIR)/asap7sc7p5t_${group}_${vt}_SS_nldm_*.lib] {
                read_liberty -lib $lib
            }
        }
    }
}

read_cells

# the arrays, as the rtl check reads them
read_slang --top $top {*}$::env(RTL_FILES)
hierarchy -top $top
yosys proc -norom
flatten
memory_collect
set elements {}
foreach memory [tee -q -s result.string select -list t:\$mem_v2] {
    set array [lindex [split $memory /] 1]
    if {[rtlil::get_param -int $top $array WIDTH] != 1} {
        continue
    }
    set offset [rtlil::get_param -int $top $array OFFSET]
    set size [rtlil::get_param -int $top $array SIZE]
    for {set bit 0} {$bit < $size} {incr bit} {
        dict set elements $array\[$bit\] $array\[[expr {$offset + $size - 1 - $bit}]\]
    }
}
design -reset

read_cells
read_verilog -lib $::env(BUILD_DIR)/blackboxes.v
read_verilog $netlist
hierarchy -top $top
set renames {}
foreach object [tee -q -s result.string select -list w:* t:*] {
    set name [lindex [split $object /] 1]
    if {[regexp {^(.*\[[0-9]+\])(\$.*)?$} $name -> bit suffix] && [dict exists $elements $bit]} {
        lappend renames $name [dict get $elements $bit]$suffix
    }
}
if {![llength $renames]} {
    error "array_names: no flop or net of a single-bit array found in $netlist"
}

# through temporary names, since the new names swap within each array
yosys cd $top
foreach {name element} $renames {
    yosys rename $name ${name}_flat
}
foreach {name element} $renames {
    yosys rename ${name}_flat $element
}
yosys cd
log "array names: [expr {[llength $renames] / 2}] flops and nets renamed"

check -assert -mapped
write_verilog -noattr -noexpr -nohex -nodec $netlist.tmp
file rename -force $netlist.tmp $netlist
