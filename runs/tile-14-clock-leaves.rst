Tile: compact clock leaves, one mode a session, wires kept by the swap ECO
=========================================================================

Run tile-13 left four items open: setup -17.3 ps, hold -4.6 ps, the port
registers' clock window and the clock slew at two pins. Reading its routed
clock showed one cause behind the last three. The tree builder's leaf
``clkbuf_leaf_8_clk_regs`` had 28 sinks spread over 75 um (the cluster limit
was 40 um), its input net ran 54 um on M2 and M3, and its ten port registers
arrived 360 to 373 ps after the clock pin where the other 140 arrived at 305
to 320 ps. Every failing hold path ended on that leaf.

Changes in this run (commits 6c22b23 to d4720d7):

- Clock leaves of at most 20 um (``CTS_CLUSTER_DIAMETER``), and the clock
  nets above the leaves routed on M4 to M6 (``CLOCK_ROUTING_LAYERS``).
- The shift mode's hold repair in a session of its own after the tree and
  the global route (``flow/common/shift_hold.tcl``).
- The swap ECO swaps threshold voltages on the database itself, for setup
  and for hold, with no global route in the session. In run tile-12 that
  route had taken the wires off 34 nets. The tile now finishes from it.
- Every stage on eight threads, pinned in ``flow/Makefile``.
- The abstract after the tree is written with propagated clocks, and both
  the abstract and the views carry one obstruction box per layer.

The build started again from the floorplan, since ``libraries.tcl`` changed.
Its placement matched run tile-13 cell for cell (24,918 cells), so the
thread count of that run was the same. The global-route database of this run
was made before ``shift_hold.tcl`` gained the top's congestion option, which
the tile does not use; it was not rebuilt for that.

Flow figures
------------

.. list-table::
   :header-rows: 1

   * - stage
     - WNS (ps)
     - hold (ps)
     - cells
   * - clock tree, functional repair
     - -3.4
     - 5.0
     - 27,415
   * - clock tree, shift hold (483 buffers on ``scan_en`` to SE pins)
     - 0.0
     - 5.0
     - 27,898
   * - global route, after repair (unrepaired -64.0 and -12.1)
     - -5.6
     - 5.0
     - 28,182
   * - route, extracted
     - -14.3
     - -3.2
     - 28,182
   * - swap ECO (57 setup swaps, 2 hold swaps)
     - 0.0
     - 0.9
     - 28,182

Global routing had no overflow. Detailed routing ended with no violation
after seven passes (10,127, 1,571, 1,401, 45, 4, 4, 0), 2 h 34 min on eight
threads beside the top's stages.

Sign-off
--------

``signoff run signoff/iou_tile.toml -j 5 --record --out build/signoff/iou_tile``
(16 minutes) ended in SIGNOFF FAIL with 24 checks passing. Slack and clocks
now pass; they failed only because their pending rows had nothing left
under them, and the rows were removed. ``ir`` fails:

.. code-block:: text

   FAIL  ir           1 of 2 items passed, 552 s
           fail drop/VDD: 0.56843 % (at most 0.5), 3.98 mV at port_y1[6]$_DFF_P_ (22.707, 118.53)

The power check now takes its activity from the tile's own bench (the
``workload`` run: three 256-candidate frames back to back in tile 7, which
folds in almost every slot). It reads 11.76 mW, where run tile-13 read
5.43 mW from the top bench's workload on ``u_tile0``, and the drop follows
the current. The grid was not changed, so the item is listed.

.. list-table::
   :header-rows: 1

   * - figure
     - run tile-13
     - this run
   * - setup, worst of modes and corners
     - -17.3 ps (func SS)
     - +0.16 ps (func SS)
   * - hold, worst
     - -4.6 ps (FF)
     - +0.86 ps (func FF)
   * - port registers against the mean (sign-off's port_skew)
     - 56.0 ps at SS
     - 29.6 ps
   * - clock slew at TT
     - 68.3 ps on 2 pins
     - 34.2 ps worst
   * - clock skew (sign-off's figure)
     - not recorded
     - 55.4 ps
   * - static IR drop, power
     - 0.30%, 5.43 mW
     - 0.568%, 11.76 mW
   * - cell area, utilization
     - 4,611.8 um2, 59.2%
     - 4,623.3 um2, 59.3%
   * - router and deck violations
     - 0 and 0
     - 0 and 0

Our own checks on the final database: ``check_targets`` passes (SLVT 3.4%;
insertion 262.3 to 362.9 ps at SS and skew 100.7 ps, against 258.6 to 372.9
and 114.3 ps in run tile-13), the floorplan check (5,351 of 5,351 scripted
registers on their slots), the scan shift through all four chains and the
scan port check pass.

The plan's budget of 50 ps skew over all registers is not met: the gated
branches and the free register tree still sit 100 ps apart. That needs the
tree described in doc/plan.rst, "Tile clock tree", and its review findings
C-R1 and C-R3.

.. image:: ../doc/images/iou_tile_routed.png
   :width: 300

.. image:: ../doc/images/iou_tile_clock.png
   :width: 300

*The routed tile (M2 to M6) and its clock nets alone. The clock's M4 and M5
wires reach into the west margin at mid height.*

Views
-----

The first attempt at the views stopped in ``write_block_lef``: clock wires
reach 0.037 um from the tile's west edge, inside the 1.08 um margin that the
obstruction box left to the top's channels. The floorplan does not keep the
router out of the margins, so the views now obstruct the whole die
(``BLOCK_LEF_MARGIN = 0``). Run top-09 was placed on the abstract with the
margins left free, so its ``macros`` check will read a different outline.
The views were written with the model changes of commit b51acd3 (checks as
tables over input slew, with the derates, no output load in the arcs).

What is open
------------

- Static IR drop 0.568% at the tile bench's workload.
- Skew over all registers 100.7 ps against the plan's 50 ps.
- The side margins were not kept free of routing in this run; the
  floorplan now keeps them free (flow/common/floorplan.tcl), not yet run.
- ``levels`` at the top needs a passing tile run.
