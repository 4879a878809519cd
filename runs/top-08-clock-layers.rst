Top: the changed RTL, a new grid and tree, and clock trunks on M4 to M7
=======================================================================

The machine that held run top-07's databases was replaced, so this run
built the top again from an empty build folder: the RTL of the freeze with
its one change since (the output unit's beat queue as a packed array), the
power grid with a cut pitch on its via stacks to M7, a BUFx12 as the last
buffer of every delay chain, slew and capacitance margins at the global
route's repair, and, after a first attempt, the clock trunks on M4 to M7.

The tile was being routed in run tile-13 at the same time, so the top was
floorplanned, placed and routed on an abstract of that run's tile after its
clock tree (``make -f flow/Makefile LEVEL=iou_tile abstract
ABSTRACT_SOURCE=6_1_cts``, then the top's stages with
``TILE_VIEWS=build/iou_tile/abstract ABSTRACT_SOURCE=6_1_cts``). The tile's
pins do not move after placement; its timing in the top's own reports is
that of the abstract, and sign-off read the routed tile's views.

Flow figures
------------

WNS, TNS and hold as the flow reports them (SS; from the tree on, propagated
clocks and hold the worst of SS and FF). Placement, clock tree and global
route ran on 6 threads, the second global route and the detailed route on
10, the finish on 6.

.. list-table::
   :header-rows: 1

   * - stage
     - WNS (ps)
     - TNS (ns)
     - hold (ps)
     - cells
   * - synthesis, floorplan
     - \-
     - \-
     - \-
     - 58,596
   * - placement, after repair
     - 0.0
     - 0.0
     - 5.5
     - 58,248
   * - scan stitch
     - -18.7
     - -0.212
     - 5.5
     - 58,303
   * - clock tree, after repair
     - see below
     - see below
     - 4.5
     - 61,296
   * - global route (second), before repair
     - -134.1
     - -8.28
     - -32.1
     - \-
   * - global route (second), after repair
     - see below
     - see below
     - 5.1
     - 61,507
   * - finish (routed parasitics)
     - -106.4
     - -2.31
     - -12.5
     - 61,507 and fill

The clock-tree and global-route stages report -3.9 to -4.0 ns after their
repair. These are paths from rst_n: the stages read the shift SDC for hold
repair and then the functional SDC again, and the shift SDC's 4 ns input
delay on rst_n stays, where the functional SDC bounds rst_n by a max_delay
of one period. The finish stage reads the functional SDC alone. Its setup
repair therefore saw a false worst path; this is a fault of the flow and is
listed.

The clock balance added 249 delay buffers on 211 early leaf groups (worst
offset 154.5 ps) in its first round and 5 in its second.

First detailed route: stopped by the kernel
-------------------------------------------

The first attempt's detailed route (6 threads, beside the tile's) passed
through 24,651, 4,852, 4,332, 268, 39, 31 and 31 violations in its first
seven passes (index 0 to 6), about 3 h 10 min, and then grew from 23 GB to
past 46.8 GB in its stubborn-tile pass (index 7) and was stopped by the
kernel before it wrote its database. Run top-07 had lost index 8 the same
way. The passes now end after index 6 (flow/nms_top/top.mk).

Cause of the late clock
-----------------------

In run top-07 the routed registers were clocked 784 to 1,229 ps after the
root at SS (check_targets), while the tree had been balanced on M5 estimates (732 to 904
ps with M5 estimates in the first attempt's global-route database). We
read the first attempt's route guides: with the signal range M2 to M7 and
no clock range, 68% of the clock nets' guide boxes (by perimeter, pin-access
boxes included) lay on M2 and M3, 12% on M4 and under 2% on M5 and M6. M2
and M3 have about twice the resistance per micron of M4 and M5 in the kit's
RC table. The global route now takes
``CLOCK_ROUTING_LAYERS=M4-M7`` (flow/nms_top/global_route.tcl), which the
router applies to the clock nets that do not drive registers. The global and
detailed routes were run again from the same clock-tree database.

Measured on the routed database with its SPEF at SS, by check_targets and by
a script outside the repository that reads ``report_arrival`` on every flop
clock pin and walks the clock nets' wires:

.. list-table::
   :header-rows: 1

   * - figure
     - run top-07 (sign-off)
     - this run
   * - clk insertion at the registers, SS (check_targets, all clk
       register clock pins, macros included)
     - 783.8 to 1,228.7 ps (skew 444.9 ps)
     - 613.0 to 987.9 ps (skew 374.9 ps)
   * - late arrival at the 8,995 flop clock pins, SS (report_arrival)
     - \-
     - 694 to 890 ps
   * - clock trunks (412 nets, 6,479 um)
     - \-
     - 96% on M4 to M6
   * - clock leaf nets (477 nets, 15,495 um)
     - \-
     - 79% on M2 and M3
   * - setup at SS, finish stage
     - -497.1 ps
     - -106.4 ps

The delay chains' last buffer also changed between the two runs (BUFx4 to
BUFx12), so the gain is not the clock layers' alone.

The second detailed route (10 threads, beside the tile's routing ECO on 8)
passed through 24,444, 4,576, 4,236, 223, 47, 29 and 29 violations in 1 h
48 min and left 29: 23 M3 spacing faults and one short between VSS and
signal wires, one VDD short, one end-of-line keep-out on M3, and 3 M4
spacing faults at the SRAMs' rdata[0] pins.

Finish and sign-off
-------------------

The finish stage (fill, SPEF per corner, final reports; 6 threads) read
-106.4 ps of setup at SS and -12.5 ps of hold; the database holds 699,224
instances with fill. GDS (with the tile's GDS of run tile-13 merged), LEF,
Liberty for SS, TT and FF, netlist and SPEF were written; the top's views
were written with the routed tile's views.

Our own checks on the final database and netlist:

.. list-table::
   :header-rows: 1

   * - check
     - result
   * - scan shift, all eight chains (tests/scan_shift)
     - pass
   * - scan ports (tests/scan_paths)
     - pass
   * - floorplan targets (top_check)
     - pass: outline 5.00:1, eight tiles, channels 5.4 um, six SRAMs,
       229 pins on the west edge and 260 on the north
   * - SLVT share and clocks (check_targets)
     - pass: SLVT 0.7%; clk at the registers 613.0 to 987.9 ps (skew
       374.9 ps at SS), cfg_clk 89.9 to 109.9 ps
   * - flat timing with the tile of run tile-13 inside (tests/flat_timing)
     - fail: func setup -252.7 ps at SS (564 endpoints), hold -33.4 ps at
       FF in both modes; shift setup passes

``signoff run signoff/nms_top.toml -j 8 --record`` (about 90 minutes,
65 of them in the DRC deck) ended in SIGNOFF FAIL. lock, design, bench,
coverage, mutants, gatesim, equiv, placement, grid, structure, crossings,
power, corners, parasitics, sdc, constrained, exceptions and goals passed.
The drc check found nothing on the 219 of 1,095 windows that it drew, and
failed only on its pending row from run top-07, which is now removed: the
cut pitch on the grid's V6 stacks cleared the 80,945 markers of run
top-07. The misses, each with its row in
signoff/pending:

.. list-table::
   :header-rows: 1

   * - check
     - figure (run top-07 before it)
     - cause
   * - slack
     - setup -145.4 ps at SS func, 96 endpoints (-497 ps); TT met
       (-33.7 ps); hold -26.9 ps at FF func (-7.5 ps); shift hold -51.3 ps
       at SS (-130 ps), removal -75.4 ps (-100 ps); shift setup met
       (-4.8 ns)
     - no timing repair on the routed top; a false rst_n path in the
       repairs before it
   * - clocks
     - slew 110.4 ps at TT on 97 of 9,261 pins (140.5 ps on 1,043)
     - leaf nets on M2 and M3
   * - electrical
     - 62 pins over the slew limit at SS, worst 0.676 ns (153, 0.63 ns)
     - no repair on the routed top
   * - ir
     - 4.37% (4.36%)
     - worst at the SRAM u_sort_a0 (estimate); not analysed
   * - routing, lvs
     - 29 violations, 2 of them M3 shorts to the supplies (35, no short)
     - the route ends before the pass that outgrows memory
   * - drc
     - none on the design; the stale pending row failed (80,945 V6 and
       24 M5 markers)
     - fixed by the V6 cut pitch
   * - macros
     - the tile's LEF obstructions (passed)
     - the top was routed on the tile's abstract from before its route
   * - rtl
     - 123 of 9,573 registers differ, 333 without partner (errored)
     - not analysed
   * - size
     - 54,085 cells, limit 54,000 (the same)
     - the top's own logic
   * - levels
     - the tile is not signed off
     - run tile-13

Power read 44.4 mW (88.3 mW in run top-07; the difference was not
analysed) at TT for the workload (an estimate, from the SRAMs'
typical-only model). The figures of this run are in runs/signoff.csv.

What next
---------

A timing repair on the routed top (the tile's routing ECO stage, once it
converges there), the rst_n input delay left by the shift SDC in the
repair stages, the supply shorts at the route's end, and the top's route
on the routed tile's LEF.
