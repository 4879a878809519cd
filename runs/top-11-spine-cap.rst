Top: the spine above tiles 0 and 1 held at 30% in global placement
==================================================================

Run top-10's global route overflowed in the spine above tile 0, where the
front end had spilled out of the west region. Run top-11 places the top
again with a partial placement blockage of 30% over the spine above tiles 0
and 1, during global placement only (commit 3a3492a in
``flow/nms_top/global_place.tcl``). A blockage in the floorplan did not
work: the detailed placer takes any blockage as a full one and left 1,520
cells unplaced (DPL-0036). Everything else is run top-10's flow, on the
same tile LEF and Liberty. It was built in a folder of its own
(``/var/cache/cheaha-build/top_exp``), beside the tile's sign-off run.

.. list-table::
   :header-rows: 1

   * - stage
     - run top-10
     - run top-11
   * - global placement, setup (ps)
     - -41.8
     - -213.7
   * - clock tree, functional repair: setup and hold (ps)
     - -16.8 and -75.4
     - -112.9 and -69.0
   * - global route overflow
     - 145 (M2, M4, M6 above tile 0)
     - 0
   * - global route, unrepaired setup (ps)
     - -160.5
     - -198.5
   * - global route, hold after repair (ps)
     - stopped (GRT-0232)
     - -24.1 (RSZ-0064)
   * - cells
     - 63,069
     - 63,214

The cap clears the congestion: no layer overflows. It costs the front end
about 40 ps. Its worst paths are now all its own, from its input ports and
between its pipeline stages, and the row bus to the far tiles no longer
appears among the worst groups:

.. code-block:: text

    slack_ps   ends  cells  start -> end
      -198.5     26     22  u_front_end.head[*]/QN -> u_front_end.u_box_decoder.u_right_max.stage1_max[*]/D
      -176.7      5     17  u_front_end.u_box_decoder.u_lane0.u_exp2_neg.stage2_table[*]/QN -> ...stage3_low[*]/D
      -172.7     27     17  u_front_end.beat1[*]/QN -> u_front_end.u_score_filter.u_top_max.stage1_max[*]/D
      -171.9      1      7  s_axis_tvalid -> u_front_end.u_snapshot.u_snapshot_gate.u_icg/ENA

Global route does not repair setup at the top (each move legalises the whole
die), so these misses go to the swap ECO on the routed database. SLVT is at
1.1% of the cells against a ceiling of 32%, which leaves the ECO room. Hold
repair left four endpoints below the margin (worst ``ev_detection``, -24.1
ps), again launch and capture registers on different delay chains of the
tree.

The shift session after the global route reported -511.5 ps of setup in the
shift mode, where the session after the tree had read 0.0; its report has no
path detail, and the path was not looked at.

Route, ECO and sign-off
-----------------------

Detailed routing (eight threads) ended with no violations after seven
passes, in 1 h 53 min at a peak of 25.9 GB:

.. code-block:: text

    [INFO DRT-0199]   Number of violations = 19715.
    [INFO DRT-0199]   Number of violations = 2363.
    [INFO DRT-0199]   Number of violations = 1699.
    [INFO DRT-0199]   Number of violations = 49.
    [INFO DRT-0199]   Number of violations = 6.
    [INFO DRT-0199]   Number of violations = 6.
    [INFO DRT-0199]   Number of violations = 0.

The swap ECO stopped on its first try with an assertion in OpenSTA's
``getProperty``, after 882 setup and 90 hold swaps: its capture-swap pass
read path ends that its own swaps had made stale. It now reads the
endpoints first (commit 9f65167), and the second try finished: 16 capture
swaps, setup from -180.2 to -117.3 ps on its own extraction, hold -23.1 ps,
SLVT from 1.1% to 1.6% of the cells. The GDS merges run tile-15's tile.

The whole ``signoff run`` on this database (flow of commit 9f65167 for the
ECO, tile views of run tile-15 as first written) ends in SIGNOFF FAIL. It is
the first sign-off of the top since run top-08:

.. list-table::
   :header-rows: 1

   * - check
     - run top-08
     - run top-11
   * - routing, lvs, drc
     - 29 router violations, 2 shorts; drc failed
     - pass (the deck on 219 of 1,095 windows)
   * - macros
     - the routed tile's LEF differed from the abstract
     - pass
   * - rtl
     - 123 registers differed
     - pass
   * - ir (VDD, VSS)
     - 4.37%
     - 1.14%, 0.69%
   * - setup, func SS
     - -145.4 ps, 96 endpoints
     - -117.1 ps, 24 endpoints (0.80 ns in all)
   * - hold, func FF
     - -26.9 ps
     - -22.4 ps, 25 endpoints
   * - setup, shift SS
     - met
     - -228.6 ps, 4 endpoints
   * - port skew, func SS
     - \-
     - 107.2 ps against 44.45 ps (172 of 822 port registers)
   * - clock slew, TT
     - 110.4 ps, 97 pins
     - 105.4 ps, 133 of 9,261 pins
   * - signal slew, SS
     - 0.676 ns, 62 pins
     - 2.142 ns, 52 pins
   * - power at the workload (estimate: the SRAMs have typical views only)
     - 87.8 mW
     - 139.2 mW, of which the eight tiles 93.8 mW

The routing, lvs, drc, macros, rtl, ir and levels checks pass for the first
time, so the new grid, the SRAM gap and the tile's fixed abstract did what
they were for. The run took 90 min on six cores, 58 of them in ``drc``.
The rest has four causes:

- Setup: the worst endpoint is ``s_axis_tvalid`` into the snapshot gate's
  ``ENA``, an input port straight into a clock gate, whose early clock
  takes the budget; the other misses are the front end's, as at global
  route.
- Shift setup: ``scan_en`` reaches ``u_tile7/scan_en`` through a chain of
  about 45 BUFx24 cells in series that placement's repair built for its
  9,000 loads, 4.4 ns from the port, and the tile's own ``scan_en`` check
  takes 1.44 ns of the rest.
- Signal slew: one TIELO cell from synthesis drove 37 port buffers of
  constant ``m_axis_tdata`` bits across the east edge. From run top-13 on,
  global route first gives every load a tie cell of its own.
- Clocks: the builder's tree and delay chains, which run top-12 replaces
  with the trunk.

Sign-off counts every tile with the 11.72 mW of run tile-15's own check.
Since run tile-14 that figure comes from the tile bench's workload, in which
one tile folds in almost every slot; run tile-13 read 5.43 mW from the top
bench's activity in ``u_tile0``. With all eight tiles at the busiest tile's
figure, the top's 139.2 mW is an upper estimate.
