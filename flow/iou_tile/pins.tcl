# Tile pins, all on the north edge under the spine, grouped by function from
# west to east. The same positions serve all eight instances.

proc port_names {patterns} {
    set names {}
    foreach pattern $patterns {
        set bits {}
        foreach port [get_ports -quiet $pattern] {
            set name [get_full_name $port]
            set index [expr {[regexp {\[(\d+)\]$} $name -> bit] ? $bit : 0}]
            lappend bits [list $index $name]
        }
        if {![llength $bits]} {
            error "pins: no port matches $pattern"
        }
        foreach bit [lsort -integer -index 0 $bits] {
            lappend names [lindex $bit 1]
        }
    }
    return $names
}

# groups and their spans along the edge, as shares of the width from the west
set groups {
    row   {row_op row_index row_box row_area row_class} {0.02 0.48}
    clock {clk rst_n}                                   {0.51 0.55}
    cmax  {cmax_valid cmax_parity cmax_sq}              {0.58 0.67}
    ret   {ret_valid ret_csq ret_dmax}                  {0.70 0.87}
    test  {scan_en scan_in scan_out tile_id}            {0.90 0.98}
}
lassign $::env(DIE_AREA) x0 y0 x1 y1

set placed 0
foreach {group patterns span} $groups {
    set names [port_names $patterns]
    lassign $span west east
    set west [format %.2f [expr {$x0 + $west * ($x1 - $x0)}]]
    set east [format %.2f [expr {$x0 + $east * ($x1 - $x0)}]]
    set_io_pin_constraint -pin_names $names -region top:$west-$east -group -order
    incr placed [llength $names]
}
set total [llength [get_ports *]]
if {$placed != $total} {
    error "pins: $placed of $total ports belong to a group"
}

# The pins reach less than the core margin into the die, so the M5 straps,
# which end at the core, never meet them.
place_pins -hor_layers M4 -ver_layers $::env(PIN_LAYER) -min_distance 0.144 -corner_avoidance 1.0
