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
