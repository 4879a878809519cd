Top: the release build on run tile-18's views, with the median rule
===================================================================

Run top-21 builds the top from synthesis in the release clone (an empty
build folder, eight threads), on the views of run tile-18, the tile's
rebuild in the same clone. Synthesis ran with commit 33215f9 and
everything from the floorplan on with commit bc09833, whose tree balances
subtrees and branches on their median sink (run top-20, review item C-R5);
the synthesis stamp is the same under both commits. Run tile-18's whole
``signoff run`` (``-j 4``) ends in **SIGNOFF PASS**, 28 checks passed, with
run tile-16's figures: setup +0.407 ps, hold +2.38 ps, 11.601 mW,
8,266.9 um2.

.. image:: ../doc/images/nms_top_routed.png
   :alt: routed nms_top of run top-21

The routed top of run top-21 (``make -f flow/Makefile top_routed_image``);
its clock nets are in ``doc/images/nms_top_clock.png``.

Placement and tree
------------------

.. list-table::
   :header-rows: 1

   * - figure
     - run top-19
     - run top-21
   * - scan stitch: setup (ps); cells
     - -47.0; 59,006
     - -47.0; 59,006
   * - trunk delay cells
     - 368
     - 381 (one in the last of eight rounds)
   * - tree stage after its repairs: setup (ps), TNS (ns)
     - -36.2, -0.08
     - -8.8, -0.04
   * - shift session at the tree: scan pins given a net of their own;
       shift hold (ps)
     - 378, 201, 0; +12.7
     - 384, 201, 0; +6.9

Placement repeats run top-19 exactly (the same inputs). The tree's last
round brings each spine branch's median sink to within 15 ps of its
target and the west region's to 872.0 ps against 881.9 ps
(``trunk round 8`` lines of the stage's log).

Global route
------------

.. list-table::
   :header-rows: 1

   * - figure
     - run top-19
     - run top-21
   * - before the stage's repairs: setup (ps), TNS (ns)
     - -46.9, -5.03
     - -50.8, -5.00
   * - slew repair: violations; buffers
     - 39; 44
     - 31; 39
   * - tile input pins over 192 ps: before, after (driver steps)
     - 15, 1 (17)
     - 21, 2 (20): ``u_tile6/row_box[4]`` 205.6 ps, ``u_tile7/row_box[4]``
       231.0 ps on a BUFx16f
   * - functional hold repair: endpoints under 20 ps; cells
     - 863; about 600
     - 348; 3
   * - after the repairs: setup (ps), TNS (ns)
     - -110.4, -7.31
     - -64.1, -5.14
   * - shift hold after its session (ps); delay cells
     - +8.0; 49
     - +8.0; 74
   * - overflow
     - 0
     - 0

The beat gates' registers no longer arrive late: at the global route
(derated) ``beat1`` reads 951.7 ps (mean) against 935.6 ps at the score
filter's ``u_top_max.stage1_max``, where run top-19 had 946 against 869 ps,
and the functional hold repair has 348 endpoints to mend instead of 863.
The worst paths are now the stages' own logic: ``u_back_end.u_feeder.box4``
to ``height5`` (-64.1 ps, 17 cells, launch 953.2 and capture 944.7 ps
mean), the box decoder's ``counter`` to the lanes' ``stage0_difference``
(-49.5 ps, with the capture 45 ps later than the launch), ``head`` to
``u_bottom_max`` (-47.5 ps) and ``beat1`` to ``u_top_max`` (-45.6 ps).

Detailed route and swap ECO
---------------------------

The detailed route (M2 to M7, ``DETAILED_ROUTE_END_ITER=6``, eight
threads) ended with no violations after six passes, in 2 h 19 min at a
peak of 25.5 GB:

.. code-block:: text

    [INFO DRT-0199]   Number of violations = 22453.
    [INFO DRT-0199]   Number of violations = 2686.
    [INFO DRT-0199]   Number of violations = 1883.
    [INFO DRT-0199]   Number of violations = 45.
    [INFO DRT-0199]   Number of violations = 5.
    [INFO DRT-0199]   Number of violations = 0.

On the routed parasitics (the ECO stage's extraction) setup read -104.7 ps
(TNS -0.99 ns) and hold -12.2 ps, against -91.9 ps in run top-16 and
-55.7 ps at run top-18's global route. The swap ECO made 73 setup swaps and
10 hold swaps and left setup at 0.0 ps and hold at -0.1 ps, with 170 SLVT
cells (0.3%, run top-18: 147):

.. code-block:: text

    u_back_end.u_output_unit.entry_last[1]$_DFF_P_/D (SDFHx1_ASAP7_75t_L)  522.59  522.51   -0.08 (VIOLATED)
    u_front_end.u_box_decoder.divisor[6]$_DFF_P_/D (SDFHx1_ASAP7_75t_L)  860.64  861.15    0.51 (MET)

The one endpoint under zero is a path from the input port
``m_axis_tready`` (minimum input delay 0 at the mean clock arrival) through
four RVT cells to ``entry_last[1]``, whose clock arrives after that mean.
It read -2.51 ps at the global route, whose functional hold repair
inserted 3 cells for 348 endpoints and stopped ("Unable to repair all hold
checks within margin"). A swap cannot slow its cells further (all four are
RVT, the slowest of the three flavours the flow uses), so only a delay cell fixes it, and that needs the
routing ECO that the flow does not run (runs top-16 and top-18: DRT-1231).

Sign-off
--------

The whole ``signoff run signoff/nms_top.toml -j 10`` (33 min, beside our
own checks) ends in **SIGNOFF FAIL**: 27 checks pass, among them drc, lvs,
routing, clocks, ir, power, macros, grid, rtl, equiv, structure, gatesim
and levels; electrical fails, slack is open under run top-18's row, and
clocks fails only on that run's pending row, under which nothing fails any
more. With the pending rows of the commit that lands this record (the
clocks row gone, the slack row and a new electrical row with run top-21's
figures) the same figures would read SIGNOFF OPEN (not run again).

.. list-table::
   :header-rows: 1

   * - figure
     - run top-18
     - run top-21
   * - setup, func SS (ps)
     - +0.245
     - -1.02 (``s_axis_tdata[144]`` to ``u_front_end.beat1[144]``, 1 of
       20,046 endpoints)
   * - setup, shift SS (ps)
     - +385.5
     - +332.4
   * - hold, FF, both modes (ps)
     - -8.45 (6 endpoints)
     - -1.03 (``m_axis_tready`` to ``entry_last[1]``, 1 endpoint)
   * - clock slew at TT (ps)
     - 99.64 (14 pins over 60)
     - 57.60, none over
   * - port skew at SS, clk (ps)
     - 26.7
     - 25.5 (822 port registers)
   * - signal slew at SS
     - none over 0.32 ns
     - 3 pins over, worst 0.3284 ns
   * - static IR drop, VDD / VSS
     - 1.11% / 0.57%
     - 1.11% / 0.67% (7.78 mV at ``u_back_end.u_sort_a0``), estimate
   * - power at the workload, TT (mW)
     - 139.4
     - 139.0 (every tile at the tile's 11.60 mW), estimate
   * - cell area (um2); cells as sign-off counts them
     - 9,277.2
     - 9,193.6; 54,760 (buffers and ties aside)

The three pins over the slew limit lie on one net,
``u_back_end.u_spine.row_centre[94]``: an INVx1 (RVT) at x = 371.6 um
drives a register beside it and a second one 78 um east along the spine
(328.4, 325.4 and 325.4 ps at SS on the two D pins and the inverter's
output, read by our probe on the final database). A faster flavour of the
inverter (same footprint) or a buffer at the far register would mend it;
the swap ECO swaps for timing only.

The two timing misses are input-port paths, timed from the mean clock
arrival (``at_mean_arrival``). Both were read as met or within 0.1 ps by
the ECO stage's own extraction, against about 1 ps at sign-off.

Our own checks
--------------

Run by hand on the release build with the commands of ``make signoff``
(``build/own``): reset four-state simulation, cmax latency, both
floorplan checks, scan shift through every chain of both levels (and its
bad input), the scan port check on both levels (and its bad input) pass.
Flat timing across the hierarchy fails on the same two endpoints (func SS
setup -1.2 ps at ``beat1[144]``, FF hold -1.0 ps at ``entry_last[1]`` in
both modes; shift setup +332.4 ps), and the tile's Liberty agrees with it
within 2.67 ps on all 2,512 interface pins (limit 5 ps). The targets
check passes at both levels (the top's excerpt):

.. code-block:: text

    slvt 0.3 % (170 of 64898 cells; left out: 14 macros, 4248 tapcell, 626115 filler), limit 32 %
    block input slew at SS: 1000 pins, 0 over 320 ps, worst 231.5 ps at u_tile7/row_op[1]
    clock clk: late arrival without derates 783.5 to 868.8 ps over 9097 registers, spread 85.3 ps
    clock cfg_clk: late arrival without derates 98.2 to 105.4 ps over 266 registers, spread 7.2 ps

Run top-18 read 820.9 to 967.8 ps (spread 146.8 ps) and two tile input
pins over 0.32 ns (358.2 ps).

The power split (``tests/power/report.sh`` on both sign-off folders)
fails: the top's macro power as the sum of the SRAMs' Liberty power and
the eight tiles' own-run power comes to 120.5673 mW against sign-off's
120.5778 mW, 0.0105 mW apart where the check allows 0.01 mW. The sum
takes each tile's power to 1 uW and sign-off prints the macro figure to
0.01 mW, so rounding alone can part them by up to 0.009 mW before the
instance report's own rounding; the tolerance is to be derived from the
number of rounded terms, and until then the check stays failed and
listed. Its bad input is seen to fail.

``make handoff`` on this build (``OWN_LOGS=build/own``) wrote both levels'
hand-off folders and the manifest (``PASS manifest: 26 files``), with the
bit slices of all eight tiles in the routed top on their slots
(8 x 5,351 registers). Release 1.0 is not made from it: the top does not
sign off.
