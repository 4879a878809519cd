# M4 tracks on the SRAM pins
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
