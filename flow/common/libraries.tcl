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
