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

Sign-off
--------

The whole ``signoff run`` on the finished database (``-j 11``) ends in
SIGNOFF OPEN: 27 checks pass, and ``clocks`` and ``electrical`` stay open
under their pending rows (56 min). A first run was stopped after 21 minutes, once its slack and
structure checks had passed under the pending rows of run top-13, which
sign-off then asks to remove; the rows were updated and the run started
again. Against run top-13:

.. list-table::
   :header-rows: 1

   * - check
     - run top-13
     - run top-14
   * - setup, func SS
     - -66.4 ps, 53 endpoints
     - +0.2 ps
   * - hold, func FF
     - -21.8 ps, 24 endpoints
     - +0.0 ps
   * - setup, shift SS
     - -39.0 ps, 2 endpoints
     - +374.3 ps
   * - port-register skew, SS
     - passes
     - passes
   * - clock slew, TT
     - 114.7 ps, 95 pins
     - 99.87 ps, 15 of 9,357 pins (worst ``row_centre[97]``)
   * - signal slew, SS
     - 0.325 ns, 1 pin
     - 0.342 ns, 7 pins
   * - structure
     - fails: ``scan_in[4]`` to ``scan_in[6]`` unread
     - passes
   * - ir (VDD, VSS)
     - 1.11%, 0.67%
     - 1.11%, 0.67%
   * - routing, lvs, macros, rtl
     - pass
     - pass
   * - drc, levels
     - pass
     - pass
   * - power at the workload (estimate: typical-only SRAMs, every tile at
       the tile bench's 11.72 mW)
     - 138.7 mW
     - 140.4 mW

The slew misses at SS are INVx3 cells at the spine's centre (x 378 to
391 um) that drive the west side register's row bits to the pins of tiles 0
to 3 alone (``_082947_`` on ``tile_row[106]``, 0.342 ns). The side registers
stand near the centre, pulled by their input from ``row_centre``, and the
swap ECO resizes no cell. The routing ECO stage or a placement of the side
registers among their tiles would mend them.

Our own checks
--------------

``check_targets`` on the finished database: SLVT 0.3% (196 of 63,759
cells); ``clk`` late arrivals without derates 724.4 to 944.4 ps at SS over
9,097 registers (1% to 99% of them within 828.1 to 921.9 ps), and 675.7 to
991.6 ps on the latency report's derated figures; ``cfg_clk`` 99.4 to
104.5 ps.

The earliest registers are 33 of tap 0's spine registers
(``return_west_half``), at 724 to 781 ps. The tree builder reported 2 of that
branch's 35 sinks, the other 33 ended on the tap's net, and the leaf split
then took the tap buffer for a leaf and hung them on split buffers fed from
the trunk, ahead of the branch's delay chain. Sign-off's port skew and hold
checks still pass, since the registers they feed lie on the same short
paths as before. The trunk script now puts sinks found on a tap net back
below their branch root and keeps trunk buffers out of the split (commit
after this run); on this run's placement the tree stage then moved 34 sinks
and split the branch root instead. That is not yet in a routed run.

Flat timing with run tile-15's tile inside (``tests/flat_timing/run.sh``)
reads setup +0.2 ps at SS in the functional mode and +374.3 ps in shift,
hold +0.0 ps at FF, with no violating endpoint. It first failed on 8 and 2
unconstrained endpoints, which are the chain heads behind ``scan_in`` in the
functional mode and the reset synchronizers' inputs in shift, both set
false from their ports in the SDCs. The check now counts such endpoints
apart.
Run again with that change, all four sessions pass: functional setup
+0.2 ps at SS, shift setup +374.3 ps, hold +0.0 ps at FF in both modes, with
0 unconstrained endpoints besides the 8 and 2 behind false ports. The
check's bad-input mode (clock uncertainty raised over the period) still
fails with the change: -861.8 ps of setup in its first session, 0
unconstrained endpoints besides the same 8.

The tile's Liberty against flat timing (``liberty_vs_flat.sh``) passes:
+2.94 ps at most (``u_tile7/row_area[14]``, FF hold), none of 2,512 pins
over 5 ps, against 12.00 ps on run top-13. The tile pin now has the clock
driver that the views assume.

Scan shift through this run's chains was not simulated. A later ``make``
target in the same build folder rebuilt the placement and stitch stages
after the flow had changed, and rewrote the chain file; the routed
database and its netlist are as signed off, but the chain order the
simulation needs was lost with it.
