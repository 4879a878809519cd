# Synthesis: flat, flops named after their registers, LVT and RVT at the slow corner
yosys -import

set top $::env(TOP)
set build $::env(BUILD_DIR)
set lib_dir $::env(LIB_DIR)
set period $::env(CLOCK_PERIOD)

# libraries
set libs {}
foreach vt $::env(SYNTH_VT) {
    foreach group {AO INVBUF OA SIMPLE SEQ} {
        lappend libs {*}[glob $lib_dir/asap7sc7p5t_${group}_${vt}_SS_nldm_*.lib]
    }
}
set lib_args {}
foreach lib $libs {
    lappend lib_args -liberty $lib
}
set dont_use {}
foreach cell $::env(SYNTH_DONT_USE_CELLS) {
    lappend dont_use -dont_use $cell
}
set flop_vt [lindex $::env(SYNTH_VT) 0]
set flop_lib [glob $lib_dir/asap7sc7p5t_SEQ_${flop_vt}_SS_nldm_*.lib]
set vt_tag [string map {LVT L RVT R SLVT SL} $flop_vt]

foreach lib $libs {
    read_liberty -lib $lib
}

# elaboration
read_slang --top $top --no-implicit-memories {*}$::env(RTL_FILES)
hierarchy -check -top $top

# The clock gates are instantiated kit cells, kept as they are.
setattr -set keep 1 t:ICGx1_ASAP7_75t_R

# generic synthesis
synth -flatten -top $top -booth -noabc
opt -purge

# Flops take the name of the register that they drive (reg$_DFF_P_ and alike),
# which the bit-slice placement looks up.
yosys rename -wire {t:$_*DFF*}
opt_clean -purge

# flops, then logic
dfflibmap -liberty $flop_lib {*}$dont_use
opt
setundef -zero

set constr [open $build/abc.constr w]
puts $constr "set_driving_cell BUFx2_ASAP7_75t_$vt_tag"
puts $constr "set_load 3.9"
close $constr
abc -script $::env(FLOW)/common/abc.script {*}$lib_args {*}$dont_use -D $period -constr $build/abc.constr

splitnets
opt_clean -purge
hilomap -singleton -hicell TIEHIx1_ASAP7_75t_$vt_tag H -locell TIELOx1_ASAP7_75t_$vt_tag L
insbuf -buf BUFx2_ASAP7_75t_$vt_tag A Y

# checks and reports
check -assert -mapped
tee -q -o $build/reports/1_synth.txt stat {*}$lib_args

write_verilog -noattr -noexpr -nohex -nodec $build/1_synth.v.tmp
file rename -force $build/1_synth.v.tmp $build/1_synth.v
