Top: row-bus registers a side, a buffer for each tile pin, split leaves
=======================================================================

Run top-14 starts again from synthesis (commits 9f79470 and 03c50ea) with
four changes drawn from run top-13's sign-off:

- The spine's two side registers of the row bus stay apart. Their inputs are
  equal, and synthesis had merged ``row_west`` and ``row_east`` (bits 2 and
  up) into 96 registers at the centre (named ``tile_row[*]``) that drove all
  eight tiles. Run top-13's worst setup paths started there (-66.4 ps at SS,
  ``tile_row[24]`` to ``u_tile7/row_box[14]``). The RTL now keeps both, as it
  keeps the reset halves (doc/plan.rst "RTL freeze"). Synthesis has 9,353
  scan flops against 9,257.
- Each tap drives a buffer of its own for the tile's clock pin
  (``clock_tile_N``) and the spine branch's root. The tile's views take off
  the delay of one BUFx12 that drives the pin alone, and in run top-13 the
  tap drove the branch root as well.
- Leaf buffers whose registers span more than 35 um are split by bisection
  at the tree stage (79 leaves, 122 new buffers).
- Functional hold is repaired to 20 ps at the tree and global-route stages
  (5 ps before), because run top-13's spine paths between taps lost 27 ps
  from global route to sign-off. The shift session keeps 5 ps.

The scan chains are stitched afresh on this run's placement (chains 4 to 7:
3,030, 3,030, 3,029 and 264 flops), so the reorder reads the stitch stage's
own chain file.

Tree
----

The first tree left tap 3's branch 76 ps after its target: the chain at the
branch root gave 222 ps for an offset of 164 ps, since its first cell drives
the wire from the tap. The trunk script now takes cells off such a chain
(two here), and the branch ended 11 ps after its target. Every branch ends
within the 17 ps tolerance:

.. code-block:: text

    trunk round 8 taps: 597.7 590.2 584.5 595.9 583.3 590.5 590.2 582.0 ps
    trunk round 8 0: target 891.0 ps, latest sink 897.9 ps
    trunk round 8 1: target 883.5 ps, latest sink 897.6 ps
    trunk round 8 2: target 877.8 ps, latest sink 873.0 ps
    trunk round 8 3: target 889.2 ps, latest sink 900.4 ps
    trunk round 8 4: target 876.6 ps, latest sink 868.1 ps
    trunk round 8 5: target 883.8 ps, latest sink 872.4 ps
    trunk round 8 6: target 883.5 ps, latest sink 872.9 ps
    trunk round 8 west: target 891.0 ps, latest sink 892.1 ps

.. list-table::
   :header-rows: 1

   * - stage
     - run top-13
     - run top-14
   * - tree: delay buffers, repeaters, split leaves
     - 357, 43, none
     - 438, 66, 122
   * - tree, after repair: setup (ps), TNS (ns)
     - -41.3, -0.26
     - -6.0, -0.03
   * - cells after the tree and its shift session
     - 61,148
     - 63,424
   * - global route: setup (ps), TNS (ns)
     - -67.4, -5.61
     - -55.8, -6.10
   * - global route: hold after the shift session (ps)
     - +5.0
     - +5.4
   * - cells after global route
     - 61,888
     - 63,773

The row bus has left the worst paths at global route. They now lie inside
the front end's west region, where run top-13's swap ECO cleared them:

.. code-block:: text

    slack_ps   ends  cells  start -> end
       -55.8     23     18  u_front_end.beat0[*]/QN -> u_front_end.u_score_filter.u_class_max.stage1_max[*]/D
       -51.2      1     18  u_front_end.u_box_decoder.u_lane0.stage0_box_k[*]/QN -> ...u_lane1.stage1_low[*]/D
       -49.2     12      6  u_back_end.u_spine.reset_west_n/QN -> u_back_end.u_spine.return_west_half[*]/D
       -47.9     23     16  u_front_end.beat1[*]/QN -> u_front_end.u_score_filter.u_top_max.stage1_max[*]/D
       -42.8      1      9  s_axis_tvalid -> u_front_end.u_stream_input.wait_end/D

Global route has no overflow; the busiest spine cut carries 502 nets on
1,369 tracks.

Route, ECO and finish
---------------------

Detailed routing (eight threads) ended with no violations after seven
passes, in 1 h 52 min at a peak of 25.8 GB:

.. code-block:: text

    [INFO DRT-0199]   Number of violations = 19699.
    [INFO DRT-0199]   Number of violations = 2613.
    [INFO DRT-0199]   Number of violations = 1782.
    [INFO DRT-0199]   Number of violations = 31.
    [INFO DRT-0199]   Number of violations = 5.
    [INFO DRT-0199]   Number of violations = 5.
    [INFO DRT-0199]   Number of violations = 0.

The swap ECO read -94.0 ps of setup (TNS -9.58 ns) on the routed
parasitics and left setup and hold met after 247 setup and 18 hold swaps,
with SLVT at 0.3% of the cells. Its timing now sees the trunk's wires: the
trunk nets carry names of their own, and ``report_parasitic_annotation``
on the ECO's database lists only the unread SRAM outputs and the
``scan_en`` tree's nets, which took their buffers' names as well and are
now named apart too (shift timing alone reads them, and the finish stage
renames such nets before it extracts). The finish stage's own extraction
agrees: setup +0.17 ps at SS (``u_front_end.u_score_filter.u_left_max``),
hold +0.00 ps at FF.

The routing ECO stage (``top_eco_route``) was not needed and did not run.
