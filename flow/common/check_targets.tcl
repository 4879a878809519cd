# Targets held on a level's routed database: SLVT share, clock skew and insertion delay at SS,
# and the transition at the input pins of hardened blocks
#
#   make -f flow/Makefile LEVEL=iou_tile check_targets CHECK_ODB=... CHECK_SPEF=...
source $::env(FLOW)/common/libraries.tcl

set odb [expr {[info exists ::env(CHECK_ODB)] ? $::env(CHECK_ODB) : "$build/6_final.odb"}]
set spef [expr {[info exists ::env(CHECK_SPEF)] ? $::env(CHECK_SPEF) : "$build/6_final.spef"}]
set reports [expr {[info exists ::env(REPORT_DIR)] ? $::env(REPORT_DIR) : "build/check_targets/$top"}]
set failures 0

proc fail {message} {
    incr ::failures
    puts "FAIL $message"
}

foreach file [list $odb $spef $::env(SDC_FUNC)] {
    if {![file isfile $file] || [file size $file] == 0} {
        fail "missing $file"
    }
}
if {$failures} {
    puts "FAIL targets of $top: $failures findings"
    exit 1
}
file mkdir $reports

read_db $odb
set block [ord::get_db_block]

# CHECK_BAD=slvt: half of the cells take their SLVT twins in memory, which
# must fail.
if {[info exists ::env(CHECK_BAD)] && $::env(CHECK_BAD) eq "slvt"} {
    set swapped 0
    foreach inst [$block getInsts] {
        set name [[$inst getMaster] getName]
        if {![regexp {^(.*_ASAP7_75t_)(L|R)$} $name -> stem]} continue
        if {[regexp {^(TAPCELL|FILLER|DECAP)} $name]} continue
        if {[incr seen] % 2} continue
        set twin [[ord::get_db] findMaster ${stem}SL]
        if {$twin ne "NULL" && [$inst swapMaster $twin]} {
            incr swapped
        }
    }
    puts "bad input: $swapped cells swapped to SLVT in memory"
}

# SLVT share
# Macros, and fill, tap and decap cells, which carry no logic, are left out
# of the count.
set cells 0
set slvt 0
set excluded {}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set name [$master getName]
    if {[$master isBlock]} {
        dict incr excluded macros
        continue
    }
    if {[regexp {^(TAPCELL|FILLER|DECAP)} $name -> kind]} {
        dict incr excluded [string tolower $kind]
        continue
    }
    incr cells
    if {[string match *_ASAP7_75t_SL $name]} {
        incr slvt
    }
}
set share [expr {$cells ? 100.0 * $slvt / $cells : 0.0}]
set left_out [join [lmap {kind count} $excluded {string cat "$count $kind"}] ", "]
puts [format "slvt %.1f %% (%d of %d cells; left out: %s), limit 32 %%" $share $slvt $cells \
    [expr {$left_out eq "" ? "none" : $left_out}]]
if {!$cells} {
    fail "no standard cells in $odb"
} elseif {$share > 32.0} {
    fail [format "SLVT share %.1f %% is over the specification's 32 %%" $share]
}

# clocks at SS on the extracted parasitics
set ::corners SS
read_kit_liberty
read_spef $spef
set ::clock_tree_built 1
read_sdc $::env(SDC_FUNC)
set_propagated_clock [all_clocks]

report_clock_latency -include_internal_latency > $reports/clock_latency.txt
report_clock_skew -setup > $reports/clock_skew_setup.txt
report_clock_skew -hold > $reports/clock_skew_hold.txt

# latency to the registers, rising edge
set clocks {}
set clock ""
set edge ""
set file [open $reports/clock_latency.txt]
foreach line [split [read $file] \n] {
    if {[regexp {^Clock (\S+)} $line -> clock]} continue
    if {[regexp {^(rise|fall) -> } $line -> edge]} continue
    if {$edge eq "rise" && [regexp {^\s*([-0-9.]+)\s+([-0-9.]+) latency$} $line -> low high]} {
        dict set clocks $clock latency [list $low $high]
    }
    if {$edge eq "rise" && [regexp {^\s*([-0-9.]+) skew$} $line -> skew]} {
        dict set clocks $clock skew $skew
    }
}
close $file
foreach check {setup hold} {
    set clock ""
    set file [open $reports/clock_skew_$check.txt]
    foreach line [split [read $file] \n] {
        regexp {^Clock (\S+)} $line -> clock
        if {[regexp "^\\s*(\[-0-9.\]+) $check skew" $line -> skew]} {
            dict set clocks $clock $check $skew
        }
    }
    close $file
}

# Transition at the input pins of hardened blocks, at SS
# The tile's Liberty gives its input pins no transition limit, so sign-off
# does not judge them at the top, while each feeds its port's input buffer
# inside the tile, which the kit limits to 0.32 ns. They are held here to
# that limit. The SRAMs' views carry limits of their own, which sign-off
# judges. CHECK_BAD=block_slew loads every net into a block with 50 fF,
# which must fail.
set block_pins 0
set block_worst 0.0
set block_worst_pin ""
set block_over 0
set block_nets {}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {![$master isBlock] || [string match fakeram* [$master getName]]} continue
    foreach iterm [$inst getITerms] {
        if {![$iterm isInputSignal] || [$iterm getNet] eq "NULL"} continue
        if {[[$iterm getNet] getSigType] in {POWER GROUND CLOCK}} continue
        lappend block_nets [[$iterm getNet] getName]
        incr block_pins
    }
}
if {[info exists ::env(CHECK_BAD)] && $::env(CHECK_BAD) eq "block_slew"} {
    foreach name [lsort -unique $block_nets] {
        set_load 50 [get_nets $name]
    }
    read_spef $spef
    puts "bad input: [llength [lsort -unique $block_nets]] nets into blocks loaded with 50 fF"
}
if {$block_pins} {
    set file [open $reports/block_input_slew.txt w]
    foreach inst [$block getInsts] {
        set master [$inst getMaster]
        if {![$master isBlock] || [string match fakeram* [$master getName]]} continue
        foreach iterm [$inst getITerms] {
            if {![$iterm isInputSignal] || [$iterm getNet] eq "NULL"} continue
            if {[[$iterm getNet] getSigType] in {POWER GROUND CLOCK}} continue
            set name [$inst getName]/[[$iterm getMTerm] getName]
            set slew [get_property [get_pins $name] slew_max]
            if {$slew eq "" || ![string is double $slew]} {
                fail "no slew at $name"
                continue
            }
            if {$slew > $block_worst} {
                set block_worst $slew
                set block_worst_pin $name
            }
            if {$slew > 320.0} {
                incr block_over
                puts $file [format "%s %.1f" $name $slew]
            }
        }
    }
    close $file
    puts [format "block input slew at SS: %d pins, %d over 320 ps, worst %.1f ps at %s (list: %s)" \
        $block_pins $block_over $block_worst $block_worst_pin $reports/block_input_slew.txt]
    if {$block_over} {
        fail "$block_over block input pins over 320 ps of slew at SS"
    }
}

# Skew over all registers
# The latency report's skew sets the derated early arrival against the
# derated late one, so about 10% of the insertion is OCV and not skew. The
# tile's budget holds the spread of the late arrivals without derates. The
# top's budgets are on groups of registers across the tiles' pins and are
# judged flat (flow/nms_top/check_skew.tcl), so its spread is printed only.
# CHECK_BAD=skew turns the clock buffer of the latest register into a delay
# cell in memory, which must fail.
set skew_budget [expr {$top eq "iou_tile" ? 50.0 : ""}]
unset_timing_derate
if {[info exists ::env(CHECK_BAD)] && $::env(CHECK_BAD) eq "skew"} {
    set latest ""
    foreach pin [all_registers -clock_pins] {
        set arrival [get_property $pin arrival_max_rise]
        if {[string is double -strict $arrival] && ($latest eq "" || $arrival > [lindex $latest 1])} {
            set latest [list $pin $arrival]
        }
    }
    set driver [[[sta::sta_to_db_pin [lindex $latest 0]] getNet] getFirstOutput]
    set cell [$driver getInst]
    set master [[$cell getMaster] getName]
    if {![regexp {^BUF\w*(_ASAP7_75t_\w+)$} $master -> flavour] || ![$cell swapMaster [[ord::get_db] findMaster HB4xp67$flavour]]} {
        fail "bad input: the clock driver [$cell getName] of the latest register is a $master, which has no delay twin"
    } else {
        puts "bad input: [$cell getName] ($master) before [get_full_name [lindex $latest 0]] swapped to HB4xp67$flavour"
    }
}
set spread {}
foreach clock [all_clocks] {
    set name [get_full_name $clock]
    foreach pin [all_registers -clock $name -clock_pins] {
        # a tile's clock pin is no register; its registers sit behind it
        set master [[[sta::sta_to_db_pin $pin] getInst] getMaster]
        if {[$master isBlock] && ![string match fakeram* [$master getName]]} continue
        set arrival [get_property $pin arrival_max_rise]
        if {$arrival eq "" || [string match *INF* $arrival]} continue
        dict lappend spread $name $arrival
    }
}
read_sdc $::env(SDC_FUNC)
set_propagated_clock [all_clocks]

foreach clock [lsort [lmap clock [all_clocks] {get_full_name $clock}]] {
    if {![dict exists $spread $clock]} {
        fail "no register clock arrival for clock $clock"
        continue
    }
    set arrivals [lsort -real [dict get $spread $clock]]
    set skew [expr {[lindex $arrivals end] - [lindex $arrivals 0]}]
    set line [format "clock %s: late arrival without derates %.1f to %.1f ps over %d registers, spread %.1f ps" \
        $clock [lindex $arrivals 0] [lindex $arrivals end] [llength $arrivals] $skew]
    if {$skew_budget ne ""} {
        append line [format ", budget %.1f ps" $skew_budget]
    }
    puts $line
    if {$skew_budget ne "" && $skew > $skew_budget} {
        fail [format "clock %s: skew over all registers %.1f ps is over the budget of %.1f ps at SS" $clock $skew $skew_budget]
    }
    if {![dict exists $clocks $clock latency] || ![dict exists $clocks $clock skew]} {
        fail "no register latency for clock $clock in $reports/clock_latency.txt"
        continue
    }
    lassign [dict get $clocks $clock latency] low high
    set line [format "clock %s: insertion delay %.1f to %.1f ps at the registers, skew %.1f ps" \
        $clock $low $high [dict get $clocks $clock skew]]
    # report_clock_skew also takes the clock gates' pins and the uncertainty
    foreach check {setup hold} {
        if {[dict exists $clocks $clock $check]} {
            append line [format ", report_clock_skew %s %.1f ps" $check [dict get $clocks $clock $check]]
        }
    }
    puts $line
}
if {$failures} {
    puts "FAIL targets of $top: $failures findings"
    exit 1
}
puts "PASS targets of $top"
