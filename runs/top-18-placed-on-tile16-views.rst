Top: placed again on run tile-16's views, with the scan hold and clock slew fixes
===================================================================================

Run top-18 builds the top from synthesis on run tile-16's views (the tile of
record) with the flow of commit 15e0746 to the tree stage and of commit
7dd1c11 from the tree stage's shift session on (the shift session was run
again on the same tree once commit 7dd1c11 had fixed how it tells ports
from registers; see the end of :doc:`top-17-tile16-views-and-margins`). It
carries the fixes for run top-17's open figures: the trunk hangs a tap
net's registers on the nearest leaf of their branch, and the shift session
counts the tiles' scan_in pins as scan pins, reads its SDC again over the
parasitics and repairs scan pins behind a port to 100 ps.

Placement to global route
-------------------------

.. list-table::
   :header-rows: 1

   * - stage
     - run top-17
     - run top-18
   * - placement, after repair: setup (ps); cells
     - run top-14's
     - 0.0; 58,568
   * - tree, after repair: setup (ps), TNS (ns)
     - -5.8, -0.03
     - -21.2, -0.20
   * - tree, shift session: delay cells (5 ps; 20 ps between clock nets; 100 ps behind a port)
     - 488; 315; none
     - 514; 293; 18
   * - global route: setup (ps), TNS (ns)
     - -75.7, -7.09
     - -55.7, -4.33
   * - global route slew repair: violations, resized, buffers
     - 351, 242, 550
     - 243, 58, 441
   * - global route: shift hold after its session (ps)
     - +6.0
     - +9.1
   * - cells after global route
     - 64,629
     - 64,537

.. code-block:: text

    trunk tile insertion 290.7 ps (ret_ clock to output 427.7 ps over 33 ports, tree 257.9 to 303.7 ps, SS)
    trunk sinks moved from tap nets 33 (0 onto a branch root with no leaf)
    trunk wide leaves 80, split buffers 118, leaf buffers moved to their registers 8
    trunk round 8 taps: 584.9 589.5 584.5 590.6 582.3 590.2 590.5 581.0 ps
    trunk delay buffers 379
    shift hold: 9385 SI and block scan_in pins, 773 with a hop from another clock net, 8 from a port, margin 20 ps

Global route has no overflow; the busiest spine cut carries 513 nets on
1,369 tracks.

Route and swap ECO
------------------

Detailed routing (eight threads) ended with no violations after seven
passes, in 2 h 17 min at a peak of 26.4 GB, beside the tile's rebuild in
another checkout (eight threads as well):

.. code-block:: text

    [INFO DRT-0199]   Number of violations = 19623.
    [INFO DRT-0199]   Number of violations = 2508.
    [INFO DRT-0199]   Number of violations = 1716.
    [INFO DRT-0199]   Number of violations = 33.
    [INFO DRT-0199]   Number of violations = 8.
    [INFO DRT-0199]   Number of violations = 8.
    [INFO DRT-0199]   Number of violations = 0.

The swap ECO read -57.9 ps of setup (TNS -0.59 ns) and -19.5 ps of hold on
the routed parasitics (run top-17: -90.2 ps and -35.3 ps), and left setup
at 0.0 ps and hold at -8.4 ps in the functional mode after 59 setup, 12 hold
and 5 capture swaps (SLVT cells 135 to 147). The finish stage read the same.

Routing ECO
-----------

The routing ECO stage (``make -f flow/Makefile top_eco_route``) was run on
the swap ECO's database while sign-off ran, to see whether it mends hold on
the routed parasitics. Its first start was stopped by the kernel for want
of memory 10% into its first routing pass (24.4 GB, beside sign-off and the
tile's rebuild), and the stage was started again alone. Its repairs: 9
slew violations, 6 resized cells and 1 buffer; functional hold -8.45 ps at
the start, with no buffer the resizer would place; the shift session's 7
hold buffers then left hold at +5.2 ps, with the 67 changed nets estimated
from placement. Its detailed route over the whole top read 811 and 685
violations after its first two passes and stopped in the third with
DRT-1231 on two flop pins that the ECO had not touched
(``u_back_end.u_feeder.box7[7]/SE`` and
``u_back_end.u_spine.row_centre[59]/D``), as run top-16's did. The
stage's rule then started its second attempt with those nets' wires taken
off as well; it was stopped in its first pass to keep the machine for CI.
The top finishes from the swap ECO.

A later trial ran the stage again on this run's swap-ECO database in a
folder of its own, by hand (``make top_tcl`` with the stage's settings, six
threads asked for), with the flow of commit 18d2da0: the routing ECO now
also sizes the clock gates that drive registers themselves and holds the
design to the 0.32 ns slew limit, and its passes end where the route
stage's do. The two nets named by DRT-1231 above were taken off from the
start. Its repairs: the cloned gate to ICGx3, 11 slew violations (6 cells
resized, 7 buffers in 5 nets), functional hold -8.4 ps with no buffer the
resizer would place, and 7 shift hold buffers (hold +5.2 ps); 83 nets to
route. Its detailed route read 1,092 violations after its first pass
(40 min, 29.3 GB) and stopped 5 minutes into its second with DRT-1231 on
``u_back_end.histogram[504]$_SDFF_PP0_/SE``, a pin on the ``scan_en``
tree that the ECO had not touched. The second attempt was stopped by us
before its first pass ended, to keep the memory for run top-19's route.
Four starts on two tops have now stopped with DRT-1231, naming five pins,
four of them scan pins of flops; the cause is not known, and the routing ECO stays out
of the top's flow.

Sign-off
--------

The whole ``signoff run`` on the finished top (``-j 8``, 71 min, drc the
longest) ends in **SIGNOFF OPEN**: 28 checks pass, among them drc, lvs,
routing, electrical, ir, power, macros, levels, rtl and structure; slack and
clocks fail, each under the pending row of run top-17 for its check.

- slack: setup +0.245 ps at SS in the functional mode, shift setup
  +385.5 ps. Hold at FF misses by 8.45 ps in both modes, at 6 of 20,038
  functional endpoints (17.4 ps in all), from
  ``u_back_end.u_spine.return_east_half[17]`` to
  ``u_back_end.u_spine.return_merge[17]``. The scan_in pins of the tiles,
  run top-17's miss, now pass.
- clocks: 14 clock pins at 99.6 ps of slew at TT against 60 ps, the
  registers ``u_back_end.u_decay_unit.exponent_multiplier[*]``. Run top-17's
  miss at ``return_merge[18]`` is gone. Skew and port skew pass (port skew
  26.7 ps at SS against 44.45 ps).

.. list-table::
   :header-rows: 1

   * - figure (signoff)
     - run top-17
     - run top-18
   * - setup slack, func SS
     - +0.29 ps
     - +0.245 ps
   * - hold slack, func FF
     - +0.06 ps
     - -8.45 ps (6 endpoints)
   * - hold slack, shift FF
     - -15.4 ps (3 endpoints, tile scan_in)
     - -8.45 ps (the same 6 functional endpoints)
   * - clock slew at TT
     - 261.87 ps (1 pin)
     - 99.64 ps (14 pins)
   * - placed cells, cell area
     - 64,615, 9,292.8 um2
     - 64,523, 9,277.2 um2
   * - power at the workload, TT
     - 139.4 mW
     - 139.4 mW (every tile at 11.60 mW)
   * - static IR drop (larger rail)
     - 1.11%
     - 1.11% (7.78 mV), an estimate
   * - drc, lvs, routing, ir, electrical
     - pass (electrical on a stale row)
     - pass

Our own checks on the final database
-------------------------------------

- ``check_targets``: SLVT 0.2% (147 of 64,523 cells); block input slew at
  SS: 2 of 1,000 tile input pins over 320 ps, worst 358.2 ps at
  ``u_tile0/row_area[9]``: the check fails. Late clock arrivals without
  derates 820.9 to 967.8 ps over 9,097 registers (spread 146.8 ps; run
  top-17: 812.1 to 945.9 ps).
- Floorplan check passes; bit slices of all eight tiles, 5,351 of 5,351
  registers each, pass.
- Scan shift through all eight chains of the routed netlist with the
  tiles' netlists inside: 56,441 stages, 0 wrong; the scan port check
  passes.
- Flat timing across the hierarchy: func SS setup +0.2 ps and shift SS
  setup +385.5 ps pass; func and shift FF hold -8.4 ps at the same 6
  endpoints fail, as sign-off does. The tile's Liberty agrees with flat
  timing within 2.60 ps (``u_tile0/ret_dmax[3]``, FF hold) on 2,512 paired
  pins, against a 5 ps limit.

Causes
------

Clock slew. The tree stage's setup repair cloned the decay unit's clock
gate (RSZ-0049, one instance) to repair the path into its enable pin
(-333.7 ps when the repair started, -7.9 ps at its end): the clone, an
ICGx1 like every gate of the top, took 14 of the gate's registers on a net
that no leaf buffer drives, 99.6 ps at TT. Run top-14's 15 pins at
99.87 ps read alike. Commit 8b2e67b marked every clock gate dont_touch once
the tree was built; a trial of the tree stage with it on this run's
placement stopped in the stage's first repair (RSZ-3006: the resizer could
not buffer ``u_front_end.u_box_decoder.lane_enable``, whose loads are the
enable pins of gates), so that change is taken out again. The global-route
stage now sizes every clock gate whose output reaches registers directly,
one drive step for every five registers; on this run's tree it finds the
clone alone and makes it an ICGx3.

Hold. The failing path runs from a spine register on tap 6's branch to one
on tap 3's. On placement estimates at global route (our probe of the
stage's database at FF) it read +26.1 ps. Routed, the trunk's stages towards
tap 3, 70 to 150 um each on M4 and M6 through the spine's busiest cuts,
read 6 to 10 ps more per stage than the estimates the trunk balanced them
with, and those of the east half 3 to 7 ps less: the capture clock at tap
3's output came 33 ps later (421.4 against 388.4 ps, late derate) and the
launch clock at tap 6's 7 ps earlier (337.4 against 344.8 ps). The builder
gives its own nets above the leaves double spacing (its CTS_NDR rules, 261
nets), while the trunk's nets had none. Commit 8b2e67b gives every clock
net above the leaves without a rule the same spacing
(``flow/nms_top/clock_ndr.tcl``; 517 nets on this run's tree).

Block input slew. Two nets into tile 0 read 358.2 ps at the tile pin after
routing (our probe: a BUFx2, ``place5663``, drives three pins, among them
``row_area[9]`` of tiles 0 and 1); the global-route repair held them under 0.32 ns
less 20% on its estimates, so the routed slew came out about 40% over the
estimate. A faster flavour of the same buffer gives 325.4 ps, still over.
The swap ECO does not buffer, and the tile's views of this run carry no
input limit, so sign-off does not see the pins. From commit 14d529f the
tile's views give every input pin the kit's 320 ps, so that sign-off and
every repair at the top see them, and the global-route stage now sizes up
each buffer or inverter that drives a block input pin whose estimated slew
is more than 40% under the limit (a probe on this run's global-route
database with placement estimates: 19 pins over 192 ps, 11 after 35 size
steps; those left are driven by the largest buffer already or by a gate,
and are listed by the stage).

Trial of the fixes to global route
----------------------------------

The tree and global-route stages were run again on this run's stitched
placement in a folder of their own, with the trunk's spacing (commit
8b2e67b), the gate sizing and the block pin driver sizing (commits ec815ca
and 6b330f6). The tree stage read as run top-18's did (setup -21.2 ps after
its repair, 62,992 cells, the same clone of the decay gate). At global
route:

- the cloned decay gate became an ICGx3 for its 14 registers; no other
  gate drives registers itself;
- block input pins over 192 ps of estimated slew (40% under the limit): 38
  after the slew repair, 9 after 30 size steps; 7 of those 9 are driven by
  a BUFx16f or BUFx24 already (199.9 to 219.6 ps), where the wire, not the
  driver, sets the slew;
- setup -53.8 ps (TNS -4.84 ns) after the stage's repairs, against run
  top-18's -55.7 ps (TNS -4.33 ns); 64,651 cells; no overflow;
- the global router could not keep the double spacing on the nets into the
  tiles' clock pins and took it off them one per ten rounds of its overflow
  repair (GRT-0273, 8 nets, 80 extra rounds); commit 200cdf8 leaves those
  nets on the default rule (507 nets keep the spacing);
- the functional hold repair again left endpoints inside its 20 ps margin
  (-15.8 ps worst, 347 endpoints under the margin, 2 buffers inserted), as
  in run top-18 (-9.6 ps, 188 endpoints, 3 buffers); the shift session that
  follows it was still running when this record was written.

Whether the spacing keeps the routed trunk at its estimates is known only
once the next run is routed.

Pictures
--------

The routed top and its clock nets (``make -f flow/Makefile top_routed_image``
on run top-18's final database):

.. image:: ../doc/images/nms_top_routed.png
   :width: 600

.. image:: ../doc/images/nms_top_clock.png
   :width: 600
