Top: swap ECO with targets, skew ECO for the registers facing each tile
======================================================================

Run top-24 finishes run top-23's routed database again with two changed
ECO stages, at commit 63b7040's flow. Run top-23's detailed route
(``6_3_route.odb``) came from the build cache and was not repeated; the swap
ECO, the skew ECO, fill, GDS, views and the bump list were run again
(``make -f flow/Makefile top_skew_eco``, then ``top_gds top_power_sources``
and ``top_views``), and ``make signoff`` (with ``KEEP_BUILD=1``) then ran
the sign-off command at both levels and every own check on this build, at
commit 53f1507.

The tile's ECO stage reads the same script, so the tile's ECO and every
stage after it were run again on run tile-19's build (``make -f
flow/Makefile LEVEL=iou_tile gds views``). They made the same 28 setup
swaps, and the netlist, DEF, LEF and the three Liberty views came out
byte for byte as run tile-19's (the SPEF and GDS differ only in their date
stamps), so the top's stages before the ECO stay valid and the tile keeps
the name of run tile-19.

What changed
------------

Swap ECO (``flow/common/eco.tcl``):

- Its floors were written in seconds (``HOLD_MARGIN * 1e-12``, ``5e-12``)
  against slacks that OpenROAD reads in picoseconds, so they stood at
  0 ps. They are now settings in ps: ``ECO_HOLD_FLOOR`` (default
  ``HOLD_MARGIN``) and ``ECO_SETUP_FLOOR`` (default 5).
- Setup swaps aim at ``ECO_SETUP_TARGET`` (default 0). The top sets +4 ps,
  since run top-23's sign-off read -1.48 ps where the ECO's extraction read
  0.0 ps.
- A first phase swaps the driver of every pin over ``ECO_SLEW_TARGET`` to a
  faster flavour. It keeps a swap only where the net's worst slew falls and
  hold through the cell keeps the floor. The top sets 290 ps against
  sign-off's 320 ps limit.
- The tile sets none of these and takes the defaults.

Skew ECO (``flow/nms_top/skew_eco.tcl``): after the west region, a second
phase takes the top registers that face each tile, on every branch.

- ``flow/common/views.tcl`` now writes the clock insertion of a block's port
  registers for each corner (``iou_tile_SS.port_clock.txt``: 150
  registers, 286.78 to 301.41 ps from the tile's clock pin, no derates).
- The ECO adds that insertion to each tile's clock pin arrival, so it can
  place the tile's port registers that it cannot see.
- It keeps every facing register within the facing budget less the margin
  (44.45 - 4 ps, times the 5% derate) of that tile's port registers.
- A swap stands only under the first phase's guards, and only if no
  register leaves the spread that its branch had when the phase began.
- The first phase's facing ranges used to narrow from one register to the
  next of the same tile. Each register now takes its own.

Stage figures
-------------

The swap ECO on the flow's extraction of the routes:

.. code-block:: text

    eco settings: setup target 4 ps, setup floor 5 ps, hold floor 5 ps, slew target 290 ps
    wns -104.7 ps
    hold -12.2 ps
    eco slew: 1 drivers of pins over 290 ps
    eco slew: _082956_/Y INVx1_ASAP7_75t_R to INVx1_ASAP7_75t_L, slew 328.4 to 269.1 ps
    eco setup swaps 86
    eco hold swaps 10
    eco capture swaps 0
    wns 0.0 ps
    hold -0.1 ps
    slvt 0.3 % (175 cells)

The ECO's extraction read the slew on ``u_spine.row_centre[94]`` at 328.4 ps, the same as
sign-off's figure in run top-23. Run top-23's ECO read it as well but made no
swap for slew. The swap ECO made 86 setup swaps here, against 73 in run top-23.

The skew ECO's first phase made the same 13 swaps as in run top-23 (west
region 64.8 to 44.9 ps without derates). Its second phase, on estimates
without derates:

.. code-block:: text

    tile port registers: clock insertion 286.78 to 301.41 ps from the tile's clock pin
    before without derates: facing skew estimate worst 43.8 ps (u_tile0 29.2, ..., u_tile6 43.8, u_tile7 38.8)
    facing pass 0: 2 registers outside their windows
    swap clkbuf_2_0__f_clock_spine_6_split4 BUFx12_ASAP7_75t_L to BUFx12_ASAP7_75t_R (1 registers)
    swap clkbuf_2_1__f_clock_spine_6_split4 BUFx12_ASAP7_75t_L to BUFx12_ASAP7_75t_R (1 registers)
    skew eco: 2 facing swaps, 0 facing registers left outside their windows
    after without derates: facing skew estimate worst 36.3 ps (..., u_tile4 36.3, ..., u_tile6 36.2, u_tile7 31.9)
    hold 1.0 ps

The two swaps are the leaf buffers of ``u_spine.return_east_half[11]`` and
``[5]``, spine stage 6's two earliest registers in run top-23. The estimate
read tile 6 at 43.8 ps before the ECO, where the flat check had read 44.8 ps
on run top-23's database. The ECO's port registers therefore stand about
1 ps early, and the 4 ps margin covers that. The finish stage read setup
0.0 ps and hold +1.0 ps after fill.

Skew budgets on the routed top
------------------------------

Flat at SS, late arrivals without derates (``make -f flow/Makefile
top_targets``, ``flow/nms_top/check_skew.tcl``):

.. list-table::
   :header-rows: 1

   * - budget
     - limit
     - run top-23
     - run top-24
   * - a tile's port registers against the top registers facing them
     - 44.45 ps
     - 24.7 to 44.8 ps; tile 6 over
     - 24.7 to 37.3 ps (tile 6 37.3 ps, facing registers 791.1 to
       839.5 ps)
   * - west region
     - 50 ps
     - 44.9 ps
     - 44.9 ps
   * - neighbouring spine stages
     - 50 ps
     - 15.6 to 49.6 ps
     - 15.6 to 42.0 ps (stages 5 and 6, 49.6 ps before)

``return_east_half[11]`` and ``[5]`` moved from 783.5 and 784.1 ps to 791.1
and 791.7 ps.

Sign-off
--------

``KEEP_BUILD=1 make signoff`` (``tests/signoff.sh``) at commit 53f1507 found
every stage of both levels up to date and ran the sign-off command at each
level, then the own checks, on this build. The tile took 222 s and the top
1,229 s. Both levels end in SIGNOFF PASS:

.. code-block:: text

    SIGNOFF PASS iou_tile: 28 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults
    SIGNOFF PASS nms_top: 30 passed; not applicable: frozen, antenna, rebuilt, faults
    figures: ... setup_slack_ns=0.002292 hold_slack_ns=0.001262 timed_endpoints=49859 exceptions=18 excepted_endpoints=3035 ...

.. list-table::
   :header-rows: 1

   * - figure
     - run top-23
     - run top-24
   * - setup, func SS (ps)
     - -1.48 (``s_axis_tdata[144]`` to ``beat1[144]``)
     - +2.29 (``s_axis_tdata[154]`` to ``beat0[154]``)
   * - setup, shift SS (ps)
     - +332.4
     - +332.4
   * - hold, FF, both modes (ps)
     - +1.26 (``m_axis_tready`` to ``entry_last[1]``)
     - +1.26 (the same endpoint)
   * - signal slew at SS
     - 3 pins over 0.32 ns, worst 0.3284 ns
     - none over, worst 0.2799 ns (``u_front_end.beat0[175]`` D)
   * - port skew at SS, clk, functional (ps)
     - 23.3
     - 23.3 (822 port registers, limit 44.45)
   * - clock slew at TT (ps)
     - 57.60
     - 57.60, none over 60
   * - static IR drop, VDD / VSS
     - 1.11% / 0.665%
     - 1.11% / 0.665% (7.78 mV at ``u_back_end.u_sort_a0``), estimate
   * - drc
     - 0 violations
     - 0 violations
   * - power at the workload, TT (mW)
     - 139.0
     - 139.0 (every tile at the tile's 11.60 mW), estimate

The tile's figures are run tile-19's: setup +0.41 ps, hold +2.38 ps,
11.60 mW. ``runs/signoff.csv`` holds both levels' figures from these two
runs.

Own checks
----------

The same ``make signoff`` run: 30 steps, 30 passed (logs in
build/signoff-run, not kept). Each ``-bad`` step feeds a check a bad input
and passes when the check fails:

.. list-table::
   :header-rows: 1

   * - step
     - result
   * - reset-x, cmax-latency
     - PASS; cmax latency 8 cycles
   * - tile-floorplan, top-floorplan
     - PASS; top 5.00:1, widest channel 5.400 um
   * - scan-shift-tile, scan-shift-top, scan-shift-bad
     - PASS: top 56,441 stages checked after 11,776 shifts, 0 wrong; the
       bad tile netlist gives 2 wrong stages and fails
   * - scan-paths-tile, scan-paths-top, scan-paths-bad
     - PASS; 9,353 scan flops and 32 tile chains behind the 8 scan_out ports
   * - flat-timing, flat-timing-bad
     - PASS: func SS setup +0.4 ps (inside tile 3), shift SS +332.4 ps,
       FF hold +1.3 ps in both modes; fails with the clock uncertainty raised
   * - liberty-vs-flat, liberty-vs-flat-bad
     - PASS: largest difference +2.67 ps at ``u_tile2/ret_dmax[13]``, 2,512
       pins paired; fails with the tile's clock latency raised by 50 ps
       (-51.94 ps)
   * - targets-tile, targets-top, and their four bad inputs
     - PASS: every plan skew budget (above), SLVT 0.3% (178 of 64,898),
       block input slew 231.5 ps at worst (320 ps); the skew bad input
       fails every group figure (facing 163.4 ps, west 160.4 ps, stages
       165.4 ps)
   * - power-split, power-split-bad
     - PASS: 8 x 11.601 mW tiles and 27.77 mW of SRAMs (estimate) close
       against sign-off's macro figure; fails with the tiles' own runs
       taken out
   * - slices-top, slices-bad
     - PASS, 5,351 of 5,351 registers on their slots in each tile
   * - handoff, manifest-bad
     - PASS: build/handoff/manifest.toml, 26 files; the manifest refuses a
       copy given a failed Liberty comparison

The manifest names commit 53f1507 with ``tree_clean = false``. The
uncommitted changes were this record and the documents that cite it
(README.md, doc/, runs/), which no step reads.

Release bars
------------

``signoff run --release`` on the same build, each level in its own
``--out`` (build/signoff-release): SIGNOFF PASS at both levels (tile 28
checks, top 30), with the same figures. This is no release: the stages
before the ECO were not rebuilt at this commit, and ``make handoff`` did
not run from an empty build folder.

Not run
-------

The stages up to the detailed route were not rebuilt at this commit:
they are run top-22's from synthesis (commit 4686cfd's flow, on run
tile-19's views) and run top-23's detailed route (commit 151124a's flow),
from the build cache. The stamps of those stages did not change. A clean
rebuild of both levels (about eight hours here) was not made.
