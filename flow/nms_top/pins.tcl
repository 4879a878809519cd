# Top pins: the NPU stream on the west third of the north edge, everything
# else on the west edge above the SRAMs, nothing east or south

proc port_names {patterns} {
    set names {}
    foreach pattern $patterns {
        set ports [get_ports -quiet $pattern]
        if {![llength $ports]} {
            error "pins: no port matches $pattern"
        }
        foreach port $ports {
            lappend names [get_full_name $port]
        }
    }
    return [lsort -dictionary $names]
}

set die [$block getDieArea]
set die_x1 [um [$die xMax]]
set die_y1 [um [$die yMax]]
set corner 2.0

# north edge
# The stream pins stay over the west region, inside the west third, so that
# the stream input registers are placed there and not in the spine.
set north_end [format %.3f [expr {min($die_x1 / 3.0, $tile_x0 - $channel)}]]
set stream [port_names s_axis_*]
set_io_pin_constraint -pin_names $stream -region top:$corner-$north_end

# west edge, from the north-west corner down: register port and its clock
# nearest the output and register logic, then the detection stream, the core
# clock and reset, and scan lowest, all above the SRAM tiers. Each group gets
# a span in proportion to its pins.
set west_groups {
    register {reg_* cfg_clk cfg_rst_n}
    output   {m_axis_*}
    clock    {clk rst_n}
    test     {scan_*}
}
set west_pins 0
foreach {group patterns} $west_groups {
    incr west_pins [llength [port_names $patterns]]
}
set west_top [expr {$die_y1 - $corner}]
set west_bottom [expr {$sram_north + 2.0}]
set pitch [expr {($west_top - $west_bottom) / $west_pins}]
set y $west_top
set placed [llength $stream]
foreach {group patterns} $west_groups {
    set names [port_names $patterns]
    set low [expr {$y - [llength $names] * $pitch}]
    set_io_pin_constraint -pin_names $names -region [format "left:%.3f-%.3f" $low $y]
    incr placed [llength $names]
    set y $low
}
set total [llength [get_ports *]]
if {$placed != $total} {
    error "pins: $placed of $total ports belong to a group"
}

place_pins -hor_layers M4 -ver_layers M5 -min_distance 0.096 -corner_avoidance $corner \
    -exclude right:* -exclude bottom:*
