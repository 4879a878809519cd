Top: a balanced clock tree, global and detailed route
=====================================================

This run took the stitched top of run top-06 (same RTL, placement and tile
views from run tile-10) through a new clock-tree stage, global routing and
detailed routing.

Cause
-----

We read the arrivals of every clock pin of the builder's tree at SS and FF
with placement parasitics and the M5 clock wire. The free register tree was
tight in the west region (917 to 948 ps at SS for most of its 3,982 flops),
but the gated branches arrived 40 to 90 ps earlier (the lane gate's 1,141
flops at 846 to 875 ps), the spine registers east of the west region 50 to
150 ps later (970 to 1,085 ps), and the tiles' clock pins at 533 to 571 ps.
The SDC puts 5% OCV on the clock network too, so on about 900 ps of
insertion every divergent ps costs a tenth of a ps of hold. Before repair the
tree had 2,791 hold misses at SS (548 of them worse than 100 ps) and 3,302 at
FF. About half were shift paths between flops of different leaves, since the
chains had been stitched by location before the tree.

Fix
---

Two scripts now run between the tree and repair (doc/plan.rst, "Top clock
tree"). ``clock_balance.tcl`` delays every leaf group that arrives early at
SS to the median of the free registers in its 40 um column, and places each
tile's pin 220 ps ahead of the spine registers above it. ``scan_reorder.tcl``
keeps each chain's flops and ends but lets flops of one leaf follow each
other. Hold repair may use the HB delay cells. The functional SDC
false-paths the scan ports (tests/scan_paths proves on the netlist that they
reach only SI pins and chain ends).

.. list-table::
   :header-rows: 1

   * - after the tree
     - run top-06
     - this run
   * - delay chains (buffers)
     - 0
     - 326 on 213 groups, worst offset 272.9 ps
   * - hold endpoints repaired
     - 4,428
     - 2,448 (functional SDC), 171 (shift SDC)
   * - hold buffers
     - 12,555
     - 1,051
   * - cells after repair
     - 71,542
     - 61,826
   * - global route
     - no convergence after 50 extra iterations
     - no overflow after 6 extra iterations
   * - hold buffers at global route
     - \-
     - 106 (hold +1.7 ps)

An earlier attempt in the same session ordered the leaves by a nearest-leaf
tour, which ended chains far from their ports, and still timed the scan ports
in the functional mode. It needed 2,595 hold buffers. Its setup repair at
global route made no step past the first in 25 minutes, since each move
legalises the whole die, and then stopped with GRT-0228 (an edge usage of
65535). Setup is therefore not repaired at global route for the top, and the
ECO stage repairs it on the routed database by threshold-voltage swaps.

Detailed route
--------------

The first detailed route stopped at once with DRT-0255 on the box store's
write-data pins. The SRAMs stand 1.08 um above the die's edge, which is half
an M4 pitch (0.048 um) off the kit's track grid, and their 24 nm pins then lie
between two tracks. The M4 grid now takes the pins' offset (0.036 um), in the
floorplan and, for this run's database, at the start of the route stage.

The second route then left 1,467 violations at x = 0 after five passes, all
between the west edge's ports, which had been placed on the old grid and now
lay between two tracks. The route stage moves every M4 port onto the grid
(229 ports, 24 nm each); on a new floorplan the ports are placed on it from
the start.

The third route fell from 23,194 violations after the first pass to 2,777,
1,780, 159, 64, 47 and then 35 after the seventh and the eighth, scattered M3
spacing. Its ninth pass grew to 36 GB beside another job of 11 GB and was
stopped by the kernel, so no database was written. Run again alone, it
repeated the same counts and grew to 47 GB in the ninth pass, and the kernel
stopped it again. The route now ends before that pass and keeps the
violations left, which are listed.

What stays open
---------------

Setup after global route reads -258.6 ps at SS before any repair there. The
worst paths are clock-gate enables (the decay gate's -209 ps): the gate sits at
the root of its branch and is clocked about 400 ps before the registers that
drive its enable. Moving the delay chains from the leaves to the gates' clock
pins would give that back in part, and was not tried.

Route, finish and sign-off
--------------------------

The route of commit 9d7ee37 (passes end before the ninth) ran alone on 8
threads and left the same 35 violations: 31 M3 spacing faults between VSS
and signal wires near y = 130 to 139 um, 3 on M4 at the SRAMs' rdata[0] pins
and 1 end-of-line. No net is open. The finish stage (fill, SPEF per corner,
final reports) read -497.1 ps of setup at SS and -5.5 ps of hold; the
database holds 697,204 instances with fill. GDS (with the tile's GDS of run
tile-12 merged), LEF, Liberty for SS, TT and FF, netlist and SPEF were
written.

Our own checks on the final database and netlist:

.. list-table::
   :header-rows: 1

   * - check
     - result
   * - scan shift, all eight chains (tests/scan_shift)
     - pass, no wrong bit
   * - scan ports (tests/scan_paths)
     - pass
   * - floorplan targets (top_check)
     - pass: outline 5.00:1, eight tiles in R0, channels 5.4 um, six SRAMs,
       229 pins on the west edge and 260 on the north
   * - SLVT share and clocks (check_targets)
     - pass: SLVT 0.8%; clk at the registers 783.8 to 1,228.7 ps (skew
       444.9 ps at SS), cfg_clk 90.1 to 110.8 ps
   * - flat timing with the tile of run tile-12 inside (tests/flat_timing)
     - fail: func setup -497.1 ps at SS (890 endpoints), shift setup -4.95 ns
       at SS (scan_en), hold -28.2 ps at FF in both modes on m_axis_tdata
       outputs (cause not analysed; signoff read -7.5 ps at FF)

``signoff run signoff/nms_top.toml --record`` (32 minutes at -j 12) ended in
SIGNOFF FAIL. Its checks lock, design, bench, coverage, mutants, goals,
gatesim, equiv, placement, macros, grid, antenna, power, lvs, corners,
parasitics, sdc, constrained, exceptions and record passed on the design;
those of them that still had a pending row failed as stale, and the rows
are gone. structure and crossings failed on unlisted constant outputs,
unread inputs and crossings; with the entries now in signoff/nms_top.toml
(each citing doc/interface.rst) both pass on the same database, run alone
with ``--only``. The misses, each with its row in signoff/pending:

.. list-table::
   :header-rows: 1

   * - check
     - figure
     - cause
   * - size
     - 54,085 cells, limit 54,000
     - the top's own logic (58,582 cells after synthesis)
   * - rtl
     - error
     - the output unit's beat queue was inferred as a memory whose entries
       load on different clocks; now a packed array
   * - routing
     - 35 violations
     - the route ends after eight passes (memory)
   * - ir
     - 4.36% against 1.5%
     - worst at the SRAM u_back_end.u_sort_a0 (estimate: typical-only SRAM
       model); not analysed further
   * - drc
     - 80,945 V6.S.1-2-3, 24 M5.AUX.3
     - the grid's M2 and M4 stacks to M7 had no cut pitch
   * - slack
     - setup -497 ps at SS and -33.7 ps at TT, hold -7.5 ps at FF (func);
       shift: setup -4.8 ns, hold -130 ps at SS, removal -0.10 ns
     - clock skew of 445 ps among the top's registers and no setup repair
       after the tree; shift setup from the crossing bound on scan_en
   * - clocks
     - 140.5 ps of slew at TT on 1,043 of 9,261 clock pins
     - the delay chains' last BUFx4 drives a whole leaf group
   * - electrical
     - 153 pins over the slew limit at SS, worst 0.63 ns
     - no repair on the routed top
   * - levels
     - the tile is not signed off
     - run tile-12

Power read 88.3 mW at TT for the workload (an estimate, from the SRAMs'
typical-only model). The figures of this run are in runs/signoff.csv.

The build machine was replaced after this run, and its databases are gone;
they rebuild from commit 9d7ee37 and the tile's of run tile-12.
