Top: scan pins left to the shift session, one tie cell a load
==============================================================

Run top-13 is run top-12 with two changes (commit 9c7a8a1), again on run
top-11's stitched placement:

- The functional hold repairs after the tree and at global route leave the
  SI and SE pins alone (``FUNC_HOLD_SCAN_PINS=0``). The resizer times the
  SI pins in the functional mode too, and there it had mended scan hops at
  drivers that data paths share, which put four HB4 cells ahead of run
  top-12's worst path. The shift session repairs the scan pins by
  themselves, with delay cells that drive only the SI pins.
- Global route first gives every load of a tie cell a tie cell of its own
  (``repair_tie_fanout``), since one TIELO drove 37 port buffers at 2.14 ns
  of slew in run top-11.

A first try of the first change held ``scan_en`` at 0 during the functional
repair instead. It changed nothing (61,424 cells after the tree against
61,426), which is how we found that case analysis on ``scan_en`` does not
take the SI pins out of the functional timing, and it was stopped at global
route.

.. list-table::
   :header-rows: 1

   * - stage
     - run top-12
     - run top-13
   * - tree, functional repair: endpoints under the margin, hold buffers
     - 2,135 and 300
     - 1,837 and 258
   * - shift session after the tree: delay cells
     - 150
     - 443
   * - global route: setup (ps)
     - -156.8
     - -67.4
   * - global route: TNS (ns)
     - -8.26
     - -5.61
   * - global route: hold after the shift session (ps)
     - +5.1
     - +5.0
   * - cells after global route
     - 61,739
     - 61,934

The worst paths at global route are now spread over the row bus to tile 7,
the front end's pipeline and its input ports:

.. code-block:: text

    slack_ps   ends  cells  start -> end
       -67.4      8      7  tile_row[*]/QN -> u_tile7/row_box[*]
       -61.7      7     19  u_front_end.u_box_decoder.u_right_max.stage1_max[*]/QN -> ...right_max[*]/D
       -56.9     20      5  s_axis_tdata[*] -> u_front_end.beat0[*]/D
       -53.8      3      6  s_axis_tuser -> ...g_beat_gate[*].u_beat_gate.u_icg/ENA
       -39.3      7     17  u_front_end.u_score_filter.u_top_max.stage1_max[*]/QN -> u_front_end.head[*]/D

The clock tree is the same as run top-12's. At TT with placement parasitics,
128 of 11,699 clock pins read over 60 ps of slew, worst 129.9 ps on the
spine's row registers. Their leaf nets are wide: the leaf that clocks
``row_west_half[87]`` spans 116 um of the spine (x 256 to 372 um) with seven
registers, and a leaf of the beat gate spans 151 um with 30. The builder's
20 um cluster diameter does not hold on these nets, whose registers stand
along the spine wherever they face several tiles.

Route
-----

Detailed routing (eight threads) ended with no violations after seven
passes, in 1 h 50 min at a peak of 26.4 GB, beside other runs:

.. code-block:: text

    [INFO DRT-0199]   Number of violations = 19929.
    [INFO DRT-0199]   Number of violations = 2407.
    [INFO DRT-0199]   Number of violations = 1614.
    [INFO DRT-0199]   Number of violations = 44.
    [INFO DRT-0199]   Number of violations = 8.
    [INFO DRT-0199]   Number of violations = 8.
    [INFO DRT-0199]   Number of violations = 0.

ECO and finish
--------------

The swap ECO (flow of commit 9c7a8a1, the tile views of commit 927a120)
read -97.7 ps of setup (TNS -1.93 ns) and -189.6 ps of hold on the routed
database, and left setup met after 141 setup, 70 hold and 16 capture swaps,
with hold at -165.2 ps and SLVT at 0.8% of the cells. Run top-11's ECO had
needed 882 setup swaps to get from -180.2 to -117.3 ps.

Sign-off's Yosys could not read the first finished netlist: the trunk
script had named each station's and tap's net after its buffer
(``clock_tap_0`` both a cell and a wire). The finish stage now renames any
such net (30 here) and the trunk script no longer makes them (commit
d1d023d); the finish and GDS stages were run again on the same ECO
database.

Sign-off
--------

The whole ``signoff run`` on the finished database (78 min on six cores)
ends in SIGNOFF FAIL: 25 checks pass, ``structure`` fails, and ``slack``,
``clocks`` and ``electrical`` stay open under their pending rows. Against
run top-11:

.. list-table::
   :header-rows: 1

   * - check
     - run top-11
     - run top-13
   * - setup, func SS
     - -117.1 ps, 24 endpoints (0.80 ns)
     - -66.4 ps, 53 endpoints (1.32 ns)
   * - hold, func FF
     - -22.4 ps, 25 endpoints
     - -21.8 ps, 24 endpoints
   * - setup, shift SS
     - -228.6 ps, 4 endpoints
     - -39.0 ps, 2 endpoints
   * - port-register skew, SS
     - 107.2 ps against 44.45 ps
     - passes
   * - clock slew, TT
     - 105.4 ps, 133 pins
     - 114.7 ps, 95 pins
   * - signal slew, SS
     - 2.142 ns, 52 pins
     - 0.325 ns, 1 pin
   * - ir (VDD, VSS)
     - 1.14%, 0.69%
     - 1.11%, 0.67%
   * - structure
     - passes
     - fails: ``scan_in[4]`` to ``scan_in[6]`` unread
   * - routing, lvs, drc, macros, rtl, levels
     - pass
     - pass (the deck on 219 of 1,095 windows)
   * - power at the workload (estimate: typical-only SRAMs, every tile at
       the tile bench's 11.72 mW)
     - 139.2 mW
     - 138.7 mW

The trunk closes the port skew check, and the tie cells and the hold repair
left to the shift session take most of the signal slew and shift misses.
The worst setup paths now run on the row bus from the west region's
``tile_row`` registers to the far tiles (``tile_row[24]`` to
``u_tile7/row_box[14]``), and the hold misses sit inside the spine
(``return_east_half[13]`` to ``return_merge[13]``). The one slew pin left
is ``tile_row[392]``, an INVx3 driving the row bus to all eight tiles.

The structure check found three of the top's four scan chains cut from
their ports. Runs top-12 and top-13 took their stitched placement from run
top-11's folder together with its chain file, which run top-11's tree stage
had already rewritten in its reordered order; the reorder then restitched
chains 4 to 6 from flops that were not their first. The reorder now reads
the stitch stage's own file and stops when a chain does not start on its
port (commit 6e1fd83). This run's chains 4 to 6 stay cut, so it is no
candidate for hand-off.

The ECO stage's own report read 0.0 ps of setup after the swaps, while the
finish stage's endpoint report, sign-off and flat timing read -66.4, -66.4
and -61.8 ps. The ECO's timing was wrong, not the report. Loaded again with
the ECO's parasitics (``6_4_eco_before.spef``), the ECO's database reads
+0.01 ps, and ``report_parasitic_annotation`` lists the 30 trunk and tap
nets as partly unannotated: each carried the name of its own buffer, and
read_spef did not put their wires on them. The ECO therefore judged every
path through the trunk without the trunk's wire delay. The finish stage
renames such nets before it extracts, and the trunk script has named them
apart since commit d1d023d, so run top-14's ECO sees the trunk's wires.

Flat timing and the tile's Liberty
----------------------------------

Flat timing (``tests/flat_timing/run.sh nms_top``) reads func setup
-61.8 ps at SS on the same row-bus paths, hold -22.2 ps at FF in both
modes, and shift setup -37.7 ps. The Liberty check fails on this run:

.. list-table::
   :header-rows: 1

   * - tile views
     - run top-11
     - run top-13
   * - as first written (clock pin slew 30 ps at SS, no tap)
     - \-
     - 6.74 ps at most, 32 of 2,512 pins over 5 ps
   * - commit 927a120 (a BUFx12_ASAP7_75t_L tap into the pin alone)
     - 3.72 ps at most, none over
     - 12.00 ps at most, 1,654 pins over

On run top-13 every tile-to-top pin reads 10 to 12 ps better on the Liberty
at SS and every top-to-tile pin 10 to 11 ps worse, as if the tile's clock
came 10 ps early. The views take off what their tap cell adds into a lumped
pin, and that holds for run top-11, where one buffer drives each tile pin,
but not for the trunk, whose tap also drives the spine branch's root. The
next run gives each tile pin a buffer of its own at the tap; this run's
sign-off figures rest on the views of commit 927a120.
