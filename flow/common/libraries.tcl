# Kit views for every OpenROAD stage

set top $::env(TOP)
set build $::env(BUILD_DIR)
set corners [expr {[info exists ::env(CORNERS)] ? $::env(CORNERS) : "SS"}]

proc read_kit_lefs {} {
    read_lef $::env(TECH_LEF)
    foreach lef [concat $::env(CELL_LEFS) [expr {[info exists ::env(EXTRA_LEFS)] ? $::env(EXTRA_LEFS) : ""}]] {
        read_lef $lef
    }
}

proc read_kit_liberty {} {
    suppress_message STA 1212
    set corners $::corners
    if {[llength $corners] > 1} {
        define_corners {*}$corners
    }
    foreach corner $corners {
        set corner_args [expr {[llength $corners] > 1 ? [list -corner $corner] : {}}]
        foreach vt {LVT RVT SLVT} {
            foreach group {AO INVBUF OA SIMPLE SEQ} {
                read_liberty {*}$corner_args [glob $::env(LIB_DIR)/asap7sc7p5t_${group}_${vt}_${corner}_nldm_*.lib]
            }
        }
        foreach lib [expr {[info exists ::env(EXTRA_LIBS_$corner)] ? $::env(EXTRA_LIBS_$corner) : ""}] {
            read_liberty {*}$corner_args $lib
        }
    }
}

# Wire parasitics for estimates, and the cells kept out of repair
proc apply_settings {} {
    source $::env(PLATFORM_DIR)/setRC.tcl

    foreach pattern $::env(DONT_USE_CELLS) {
        set cells [get_lib_cells -quiet */$pattern]
        if {[llength $cells]} {
            set_dont_use $cells
        }
    }
}

# Loads a checkpoint of an earlier stage with its Liberty and constraints.
proc load_stage {stage} {
    read_db $::build/$stage.odb
    read_kit_liberty
    apply_settings
    read_sdc $::env(SDC_FUNC)
}

# Block LEF with one obstruction box on every layer, the die less
# BLOCK_LEF_MARGIN on the east and west sides. The bloated abstract follows the block's shapes, which grow from
# stage to stage (the routed tile reached 0.9 um lower than its abstract
# after the tree), so the level above would be placed on one outline and
# signed off on another. Shapes outside the box stop the stage.
proc write_block_lef {file} {
    set block [ord::get_db_block]
    set dbu [$block getDbUnitsPerMicron]
    set die [$block getDieArea]
    set margin [expr {[info exists ::env(BLOCK_LEF_MARGIN)] ? $::env(BLOCK_LEF_MARGIN) : 0}]

    # The floorplan's keep-outs in the margins would count as shapes there,
    # so they are lifted while the abstract is written.
    set keepouts {}
    set inner_west [expr {[$die xMin] + round($margin * $dbu)}]
    set inner_east [expr {[$die xMax] - round($margin * $dbu)}]
    foreach obstruction [$block getObstructions] {
        set box [$obstruction getBBox]
        if {[$box xMax] <= $inner_west || [$box xMin] >= $inner_east} {
            lappend keepouts [list [$box getTechLayer] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
            odb::dbObstruction_destroy $obstruction
        }
    }
    write_abstract_lef -bloat_occupied_layers $file.bloat
    foreach keepout $keepouts {
        odb::dbObstruction_create $block {*}$keepout
    }

    set box [list [expr {[$die xMin] / double($dbu) + $margin}] [expr {[$die yMin] / double($dbu)}] \
                 [expr {[$die xMax] / double($dbu) - $margin}] [expr {[$die yMax] / double($dbu)}]]
    lassign $box x0 y0 x1 y1
    set in [open $file.bloat]
    set out [open $file w]
    set obstruction 0
    while {[gets $in line] >= 0} {
        if {[regexp {^\s*OBS\s*$} $line]} {
            set obstruction 1
        } elseif {$obstruction && [regexp {^\s*END\s*$} $line]} {
            set obstruction 0
        }
        if {$obstruction && [regexp {^(\s*)RECT\s+([-0-9.]+)\s+([-0-9.]+)\s+([-0-9.]+)\s+([-0-9.]+)\s*;} $line -> indent rx0 ry0 rx1 ry1]} {
            if {$rx0 < $x0 - 1e-6 || $ry0 < $y0 - 1e-6 || $rx1 > $x1 + 1e-6 || $ry1 > $y1 + 1e-6} {
                error "write_block_lef: shapes reach ($rx0 $ry0 $rx1 $ry1), outside the block box ($box)"
            }
            set line [format "%sRECT  %.3f %.3f %.3f %.3f ;" $indent $x0 $y0 $x1 $y1]
        }
        puts $out $line
    }
    close $in
    close $out
    file delete $file.bloat
}
