# Mean clock arrival of the level's own registers for the port budgets
#
# Sign-off times the top on the tiles' views, so its port budgets count from
# the mean over the top's own registers. In a flat session the mean would
# take in the tiles' registers too (886.7 ps against 741.1 ps at SS in run
# top-08), and every port path of the top would lose the difference. The
# flat SDC sources this after sdc.tcl, so the mean leaves out every register
# inside a tile instance (FLAT_TILES).
catch {rename ::clock_arrival::all_latencies {}}
rename ::clock_arrival::latencies ::clock_arrival::all_latencies
proc ::clock_arrival::latencies {{skip {}}} {
    set found {}
    dict for {clock pins} [::clock_arrival::all_latencies $skip] {
        dict for {pin corners} $pins {
            set name [sta::get_full_name $pin]
            set inside 0
            foreach tile $::flat_tiles {
                if {[string first $tile/ $name] == 0} {
                    set inside 1
                    break
                }
            }
            if {!$inside} {
                dict set found $clock $pin $corners
            }
        }
    }
    return $found
}
