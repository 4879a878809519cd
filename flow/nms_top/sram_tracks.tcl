# M4 tracks on the SRAM pins, and the ports on M4 moved onto them
#
# The SRAMs stand on the core's south edge, 1.08 um above the die's, which is
# half an M4 pitch off the kit's track grid. Their 24 nm pins then lie between
# two tracks, and the detailed router finds no path to them (DRT-0255). The
# M4 grid takes the pins' offset instead, which is also where the tiles' own
# M4 tracks lie.

set tracks_block [ord::get_db_block]
set tracks_layer [[ord::get_db_tech] findLayer M4]
set tracks_pitch [ord::microns_to_dbu 0.048]
set tracks_offset ""
foreach inst [$tracks_block getInsts] {
    if {![string match fakeram* [[$inst getMaster] getName]]} continue
    foreach iterm [$inst getITerms] {
        if {[[$iterm getMTerm] getSigType] ne "SIGNAL"} continue
        set box [$iterm getBBox]
        set offset [expr {(([$box yMin] + [$box yMax]) / 2) % $tracks_pitch}]
        if {$tracks_offset eq ""} {
            set tracks_offset $offset
        } elseif {$offset != $tracks_offset} {
            error "sram tracks: [$inst getName]/[[$iterm getMTerm] getName] lies [expr {$offset - $tracks_offset}] dbu off the other SRAM pins' M4 grid"
        }
    }
}
if {$tracks_offset eq ""} {
    error "sram tracks: no SRAM pins found"
}
set grid [$tracks_block findTrackGrid $tracks_layer]
if {$grid ne "NULL"} {
    odb::dbTrackGrid_destroy $grid
}
make_tracks M4 -x_offset 0.009 -x_pitch 0.036 -y_offset [ord::dbu_to_microns $tracks_offset] -y_pitch 0.048
puts [format "sram tracks: M4 at %.3f um offset, %.3f um pitch" [ord::dbu_to_microns $tracks_offset] 0.048]

# Ports on M4 follow the grid. A port placed on the kit's grid would lie
# between two tracks, and the router then broke end-of-line rules between
# the west edge's pins (1,467 of 1,467 violations left at x = 0).
set moved 0
foreach bterm [$tracks_block getBTerms] {
    foreach bpin [$bterm getBPins] {
        set shapes {}
        set shift 0
        foreach box [$bpin getBoxes] {
            set layer [$box getTechLayer]
            set dy 0
            if {$layer eq $tracks_layer} {
                set center [expr {([$box yMin] + [$box yMax]) / 2}]
                set dy [expr {$tracks_offset - $center % $tracks_pitch}]
                if {$dy > $tracks_pitch / 2} {
                    incr dy -$tracks_pitch
                }
                if {$dy < -$tracks_pitch / 2} {
                    incr dy $tracks_pitch
                }
            }
            lappend shapes [list $layer [$box xMin] [expr {[$box yMin] + $dy}] [$box xMax] [expr {[$box yMax] + $dy}]]
            set shift [expr {$shift || $dy != 0}]
        }
        if {!$shift} continue
        set status [$bpin getPlacementStatus]
        odb::dbBPin_destroy $bpin
        set bpin [odb::dbBPin_create $bterm]
        foreach shape $shapes {
            odb::dbBox_create $bpin {*}$shape
        }
        $bpin setPlacementStatus $status
        incr moved
    }
}
puts "sram tracks: $moved M4 pins moved onto the grid"
