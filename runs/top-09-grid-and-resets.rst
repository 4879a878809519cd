Top: new grid, fenced reset synchronizers, one mode a session
=============================================================

Run top-09 builds the top again from synthesis with the changes made after
run top-08: the top's own array names in synthesis (``rtl`` check), the
reset synchronizers fenced beside their pins, the shift mode's hold repair
in a session of its own, the new power grid (narrow rail stacks, 2 um M8
straps every 6 um, M7 at half pitch over the SRAMs), clock leaves of at
most 20 um, and the tile's abstract of run tile-14's tree written with
propagated clocks. It was placed on that abstract, whose obstructions leave
the tile's side margins free. Every stage runs on eight threads, beside the
tile's route.

First attempt: 1 ns of delay cells on rst_n
--------------------------------------------

The first attempt (without the new grid) reached global route with -1,579
ps of setup. The worst path ran from ``rst_n`` through nine HB4xp67 delay
cells (about 115 ps each at SS) to the scan bypass mux of the core reset:

.. code-block:: text

   rst_n (in)                      2.48
   hold12748/Y (HB4xp67_ASAP7_75t_R)  111.77
   ...
   hold12733/Y (HB4xp67_ASAP7_75t_R) 1128.10
   _088170_/B (NOR2x1_ASAP7_75t_R)   1128.81   max_delay 889   slack -239.81

The shift SDC timed ``rst_n`` from the mean clock arrival, so the shift
session's hold repair delayed it by a nanosecond, and the functional mode's
bound on ``rst_n`` then failed. Test patterns move the reset ports only with
the clocks stopped, so the shift SDC now false-paths them
(constraints/nms_top.shift.sdc, doc/interface.rst "Scan"), and the run
started again.

Second attempt
--------------

.. list-table::
   :header-rows: 1

   * - stage
     - WNS (ps)
     - hold (ps)
     - cells
   * - synthesis (185 array flops and nets renamed)
     - \-
     - \-
     - 58,596
   * - placement, after repair
     - 0.0
     - 37.2
     - 57,866
   * - clock tree, functional repair (before it: -923.3 and -961.0)
     - -34.2
     - -77.6
     - 62,702
   * - clock tree, shift hold (2,570 delay cells on 2,465 endpoints)
     - 0.0 (shift)
     - 5.0
     - 65,272
   * - global route, unrepaired setup
     - -2,194.7
     - 5.1
     - 65,363

The functional session's hold repair left -77.6 ps (RSZ-0064: it could not
repair within the margin without breaking setup), on front-end paths whose
launch and capture registers sit on different delay chains of the tree. The
shift session then repaired the same data paths at a 10 ns period, where
setup has room, with 2,570 delay cells. At 889 ps those paths read -2.2 ns
at global route:

.. code-block:: text

    slack_ps   ends  cells  start -> end
     -2194.7     32     35  u_front_end.beat0[*]/QN -> u_front_end.u_score_filter.u_class_max.stage1_max[*]/D
     -1849.6      8     33  u_front_end.beat0[*]/QN -> u_front_end.u_score_filter.u_class_max.stage1_position[*]/D
     -1250.4     31     26  u_front_end.beat0[*]/QN -> u_front_end.u_score_filter.u_left_max.stage1_max[*]/D

The shift session now repairs only the scan pins (SI and SE), and leaves
data paths to the functional session (commit 0380045). This attempt was
built before that change, so its timing does not stand; it was routed for
the grid and the route.

Global route had no overflow. The new grid leaves the upper layers almost
free, and the signal demand sits low:

.. code-block:: text

   M2   31.00%   M3   19.79%   M4   24.32%   M5    4.52%   M6   10.57%   M7    0.15%

The detailed route's first pass left 20,843 violations (run top-08: 24,651).
Seven passes took 2 h 04 min on eight threads and ended with four
violations, at a peak of 26.1 GB (run top-08's eighth pass outgrew 46.8 GB):

.. code-block:: text

   [INFO DRT-0199]   Number of violations = 20843.
   [INFO DRT-0199]   Number of violations = 2854.
   [INFO DRT-0199]   Number of violations = 2073.
   [INFO DRT-0199]   Number of violations = 48.
   [INFO DRT-0199]   Number of violations = 5.
   [INFO DRT-0199]   Number of violations = 4.
   [INFO DRT-0199]   Number of violations = 4.
   [INFO DRT-0267] cpu time = 14:40:12, elapsed time = 02:04:03, memory = 21482.68 (MB), peak = 26095.68 (MB)

One was an M3 spacing fault between a signal (``_000991_``) and a VSS shape
of the grid at (131.7, 132.8); run top-08 had left 23 such faults on M3 and
two shorts. The other three were M4 spacing
faults at the upper SRAM tier's ``rd_out[0]`` pins (``a1_rdata[0]``,
``b1_rdata[0]``, ``box1_rdata[0]``), the same three as in run top-08. That
pin lies 48 nm above the macro's south edge, and the lower tier abutted it,
so no wire reaches it clear of the lower macro's M4 obstruction. The tiers
now stand 0.48 um apart (commit e8448a7).

The swap ECO stopped at its first report with ``get_property object is
null``: an output port (``s_axis_tready``) was taken for a cell's output pin.
It now skips ports (commit e6a5ef9). The run went no further. Its extracted
setup read -2,165.6 ps and hold -11.9 ps, both from the shift session's delay
cells above, so no GDS, views or sign-off were made of it.

What is open
------------

- Sign-off's ``ir``, ``routing``, ``lvs``, ``rtl`` and ``power`` on a routed
  top with the new grid (run top-10).
- Timing: a build with the scan-pins-only shift repair (run top-10), and the
  clock tree of doc/plan.rst "Top clock tree", whose delay chains are the
  cause of the hold that setup blocks.
