Top: run tile-16's views, slew held at the tile pins, scan hold between clock nets
==================================================================================

Run top-17 builds the top on run tile-16's views (the tile of record, whose
LEF is the same as run tile-15's) from run top-14's stitched placement, as
run top-16 did, with the flow of commit 0d4cc30 from the tree stage on. The
placement stages were not rerun: their inputs differ from run top-14's only
in the tile's Liberty, which the timing-driven placement reads; a rebuild
from an empty build folder places the top again on run tile-16's views.

Changes, each drawn from run top-16 or from a probe of its database:

- Tile output stage. The trunk takes the tile's insertion to its port
  registers as the median ``ret_*`` clock to output of the tile's SS
  Liberty less the output stage. With run tile-16's views the 119 ps that
  ``top.mk`` carried from run tile-14 put the insertion at 308.7 ps, outside
  the view's clock tree paths (257.9 to 303.7 ps), and the trunk script
  stopped. ``flow/iou_tile/output_stage.tcl`` now times the stage as the
  views are written (routed parasitics at SS, no derates, no output load,
  the top's tap cell at the clock port): 137.0 ps median over the 33
  ``ret_*`` ports (128.5 to 147.9 ps). The trunk then reads 290.7 ps.
- Signal slew. Our probe of run top-16's swap-ECO database on its routed
  parasitics at SS found the same 7 pins over 0.32 ns as run top-14's
  sign-off (up to 0.349 ns, the INVx3 cells at the spine's centre), and
  about 500 tile input pins over 0.32 ns, up to 0.650 ns
  (``u_tile7/row_index[2]``). The tile's Liberty gives its input pins no
  transition limit, so neither the flow nor sign-off held them to one, while
  each feeds its port's input buffer inside the tile. The global-route
  stage now sets the kit's 0.32 ns on the design and repairs slew with a
  35% margin (20% before). ``check_targets`` holds block input pins to
  0.32 ns at SS; on run top-14's final database it reads 487 of 1,000 pins
  over, worst 0.655 ns at ``u_tile0/cmax_sq[0]``.
- Scan hold. Probed on run top-16's swap-ECO database in the shift mode at
  FF, only two scan hops missed hold after routing, both between clock nets
  (-9.4 ps from ``u_back_end.u_feeder.box4[51]`` on a west-region leaf to
  ``u_back_end.u_spine.row_centre[2]`` on a spine leaf; -1.8 ps from a
  gated branch of the front end to a west-region register). The shift
  session now repairs the scan pins whose worst hop starts on another clock
  net to 20 ps (``SHIFT_HOLD_CROSS_MARGIN``), the others to 5 ps.
- The top finishes from the swap ECO (``TOP_FINISH_SOURCE = 6_4_eco``); the
  routing ECO, whose detailed route covered the whole top and stopped twice
  with DRT-1231 in run top-16, stays a stage of its own.

First try: 20 ps on every scan pin
----------------------------------

The first tree stage of this run repaired every scan pin to 20 ps in the
shift session. That took 5,946 delay cells (cells 62,857 to 68,803, against
489 cells at 5 ps in run top-16), and their legalisation lengthened the
front end's wires: the worst path at global route (``u_front_end.beat0`` to
the class maximum's first stage) read -110.8 ps against run top-16's
-54.9 ps, with the same clock arrivals and every net of the path carrying
more capacitance (the launching register's output 3.33 to 4.17 fF). With
placement parasitics the same path read -16.2 ps in run top-16's and
-64.0 ps in this try's global-route database. The try was stopped after its
global route; the tree stage's functional part was kept and its shift
session run again with the margin on hops between clock nets only.

Tree and global route
---------------------

.. code-block:: text

    trunk tile insertion 290.7 ps (ret_ clock to output 427.7 ps over 33 ports, tree 257.9 to 303.7 ps, SS)
    trunk balanced, 22 stations at y 133.11 um, 332 facing registers, 545 spine sinks, 3532 west sinks
    trunk wide leaves 79, split buffers 123, leaf buffers moved to their registers 16
    trunk round 8 taps: 591.2 589.0 583.2 585.8 582.1 589.3 589.0 580.8 ps
    trunk round 8 west: target 881.9 ps, latest sink 892.1 ps
    trunk delay buffers 426
    shift hold: 9353 SI pins, 759 with a hop from another clock net or a port, margin 20 ps

.. list-table::
   :header-rows: 1

   * - stage
     - run top-16
     - run top-17
   * - tree, after repair: setup (ps), TNS (ns)
     - -5.9, -0.03
     - -5.8, -0.03
   * - tree, shift session: delay cells (5 ps; 20 ps between clock nets)
     - 489
     - 488; 315
   * - global route before repair: setup (ps)
     - -53.2
     - -65.8
   * - global route slew repair: violations, resized, buffers
     - 132, 63, 19
     - 351, 242, 550 (in 273 nets)
   * - global route: setup (ps), TNS (ns)
     - -54.9, -6.06
     - -75.7, -7.09
   * - global route: hold after the shift session (ps)
     - +5.2
     - +6.0
   * - cells after global route
     - 63,723
     - 64,629

Global route has no overflow; the busiest spine cut carries 511 nets on
1,369 tracks. The worst path at global route is again the front end's
``beat0`` to the class maximum's first stage (-75.7 ps, 23 endpoints): its
launching register hangs behind the beat gate's branch and is clocked at
955.5 ps (late, derated), the capturing one on the west region's register
branch at 798.8 ps (early, derated), with 44.3 ps of common path credit.
About 70 ps of that is skew without derates and the rest is the 5% OCV on
the divergent part of the west region's tree below its root (finding C-R5,
still open). Before the repairs the same path read -36.2 ps; the slew and
hold repairs at this stage cost it 40 ps.

A trial of the global-route stage alone on the same tree, with the tile
pins' limit but the old 20% margin (functional mode only, in a folder of its
own, while the route ran), found 249 slew violations, resized 60 cells,
inserted 446 buffers in 238 nets and read -63.1 ps (TNS -6.47 ns) after its
repairs. The 35% margin therefore cost 12.6 ps here; whether 20% with the
tile pins' limit keeps run top-14's 7 spine pins under 0.32 ns once routed
is not known (doc/design_review.rst, L4).

Clock arrivals at this global route (SS, placement parasitics with the tree
stage's M5 clock wires, no derates; our own script), by the clock net that
the registers hang on: the west region's register branch 819.5 to 870.7 ps
(3,444 registers, median 843.7 ps), the beat gates' branches 847.1 to
877.0 ps, the box decoder's lanes 838.2 to 898.3 ps, the spine's leaves
831.2 to 893.4 ps. The west region's register branch thus runs about 20 ps
ahead of its gated branches at the median, and its early leaves are not
padded: the trunk pads subtrees to the branch's latest sink, not leaves.

Route and ECO
-------------

Detailed routing (eight threads) ended with no violations after seven
passes, in 1 h 48 min at a peak of 26.2 GB:

.. code-block:: text

    [INFO DRT-0199]   Number of violations = 19649.
    [INFO DRT-0199]   Number of violations = 2591.
    [INFO DRT-0199]   Number of violations = 1781.
    [INFO DRT-0199]   Number of violations = 36.
    [INFO DRT-0199]   Number of violations = 7.
    [INFO DRT-0199]   Number of violations = 7.
    [INFO DRT-0199]   Number of violations = 0.

The swap ECO read -90.2 ps of setup (TNS -9.82 ns) and -35.3 ps of hold on
the routed parasitics (run top-16: -91.9 ps and -24.4 ps), and left setup
at 0.0 ps and hold at +0.1 ps in the functional mode after 276 setup, 9 hold
and one capture swap (SLVT cells 178 to 221).

The finish stage's own extraction read setup 0.0 ps and hold +0.1 ps in the
functional mode; 64,615 placed cells, 221 of them SLVT.

Sign-off
--------

The whole ``signoff run`` on the finished top (``-j 11``, 68 min, of which
drc took 65 min beside the other checks) ends in **SIGNOFF FAIL**: 27 checks
pass; slack and electrical fail; clocks is open.

- electrical: nothing is over a limit; the check failed because the pending
  row ``nms_top:electrical`` (run top-14's 7 pins) no longer held anything.
  The row is removed in this commit.
- slack: every functional check passes at every corner (setup +0.29 ps at
  SS, hold +0.06 ps at FF) and so does shift setup (+371.9 ps at SS); shift
  hold at FF misses by 15.4 ps from ``scan_in[0]`` to
  ``u_tile0/scan_in[0]``, at 3 of 29,217 endpoints (26.4 ps in all; the
  others from ``scan_in[2]`` and ``scan_in[1]``, -9.9 and -1.1 ps). The
  port's net runs through ``wire750``, a BUFx16f that the global-route slew
  repair put there, and run tile-16's FF Liberty asks 122.4 ps of hold at
  that pin, 14 ps more than run tile-15's (its balancing delayed the
  chain's first registers). The shift repair had held the tiles' scan_in
  pins out as data pins, and its SDC's port budgets were computed before the
  parasitics: read over them, the same path reads +64.2 ps on placement
  parasitics at global route (+89.5 ps as the stage read it).
- clocks: one clock pin over 60 ps at TT, 261.87 ps at
  ``u_back_end.u_spine.return_merge[18]``. The trunk script had moved this
  register from the tap net onto ``clock_spine_3``, the branch root's own
  net, after the builder ran, 213 um from the root buffer (run top-14 had it
  on a delay chain). Skew and port skew pass.

With this commit's pending rows, electrical, slack and clocks were run again
on the same database (``--only lock,electrical,slack,clocks``, its own
folder): electrical passes, slack and clocks are open under their rows.

.. list-table::
   :header-rows: 1

   * - figure (signoff)
     - run top-14
     - run top-17
   * - setup slack, func SS
     - +0.17 ps
     - +0.29 ps
   * - hold slack, func FF
     - +0.00 ps
     - +0.06 ps
   * - hold slack, shift FF
     - +0.00 ps
     - -15.4 ps (3 endpoints)
   * - clock slew at TT
     - 99.87 ps (15 pins)
     - 261.87 ps (1 pin)
   * - signal slew
     - 7 pins up to 0.342 ns
     - none over
   * - placed cells, cell area
     - 63,759, 9,121.0 um2
     - 64,615, 9,292.8 um2
   * - power at the workload, TT
     - 140.4 mW
     - 139.4 mW (every tile at 11.60 mW)
   * - static IR drop (larger rail)
     - 1.11%
     - 1.11%, an estimate
   * - drc, lvs, routing, ir
     - pass
     - pass

Our own checks on the final database
-------------------------------------

- ``check_targets``: SLVT 0.3% (221 of 64,615 cells); block input slew at
  SS: 1,000 tile input pins, none over 320 ps, worst 232.1 ps at
  ``u_tile0/scan_in[3]`` (run top-14: 487 over, up to 655.1 ps); with 50 fF
  on every net into a tile (``CHECK_BAD=block_slew``) 29 pins are over and
  the check fails. Late clock arrivals without derates 812.1 to 945.9 ps
  over 9,097 registers (spread 133.7 ps; run top-14: 724.4 to 944.4 ps).
- Floorplan check (pins by side, layers, region densities) passes; bit
  slices of all eight tiles, 5,351 of 5,351 registers each, pass.
- Scan shift through all eight chains of the routed netlist with the
  tiles' netlists inside: 56,441 stages, 0 wrong; the scan port check
  passes.
- Flat timing across the hierarchy: func SS setup +0.3 ps, shift SS setup
  +371.8 ps, func FF hold +0.1 ps pass; shift FF hold -16.4 ps at the same
  3 endpoints fails, as sign-off does. The tile's Liberty agrees with flat
  timing within 2.69 ps (``u_tile4/ret_dmax[1]``, FF hold) on 2,512 paired
  pins, against a 5 ps limit.

Next
----

Commit 15e0746 and the commit after it carry the fixes for the three open
figures, not yet run through a route:
the trunk hangs a tap net's registers on the nearest leaf of their branch;
the shift session counts the tiles' scan_in pins as scan pins, reads its
SDC again over the parasitics and repairs scan pins behind a port to 100 ps;
the global-route slew margin is 20% again, with the tile pins' limit.

.. image:: ../doc/images/nms_top_routed.png
   :width: 600

.. image:: ../doc/images/nms_top_clock.png
   :width: 600

A tree stage of the next run (run top-18, placed again on run tile-16's
views) found that the shift session's port margin reached no pin: it told
ports from registers by ``get_cells``, which gives the top instance for a
port. With ports told apart by name, its trial on that tree found 8 scan pins
behind a port (the tile's four ``scan_in`` pins and the heads of chains 4 to
7); the second and third margins were then limited to their own pins, since
the 100 ps margin had also reached the scan enables (305 cells).

