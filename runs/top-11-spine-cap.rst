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

Detailed routing started at 06:23 on eight threads. This record was written
while its first pass ran (7,593 violations at 50% of it); what follows the
route is in the next record.
