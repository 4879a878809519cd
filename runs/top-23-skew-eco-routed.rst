Top: routed, west region balanced by the skew ECO, skew budgets judged
======================================================================

Run top-23 completes run top-22's build on run tile-19's views: its
detailed route from run top-22's global-route database, then the swap ECO,
the new skew ECO (``flow/nms_top/skew_eco.tcl``, stage ``6_4_skew``), fill,
GDS and views, with commit 151124a's flow (``make -f flow/Makefile
top_route``, then ``top_gds top_views top_power_sources``). The build cache
had kept run top-22's stages, and every stage up to the global route is
run top-22's, which repeated run top-21's. The target check then judged the
plan's three skew budgets on the routed top for the first time (``make -f
flow/Makefile top_targets``), and the whole sign-off run followed. The tile
was signed off again at the same commit (run tile-19's build, SIGNOFF PASS
with 28 checks and run tile-19's figures).

Detailed route
--------------

Eight threads, 4 h 07 min of wall time, with the passes ending after index
6 as the flow sets them:

.. list-table::
   :header-rows: 1

   * - pass
     - 0
     - 1
     - 2
     - 3
     - 4
     - 5
     - 6
   * - violations after it
     - 22,453
     - 2,686
     - 1,883
     - 45
     - 5
     - 5
     - 0
   * - wall time (min)
     - 49
     - 77
     - 57
     - 25
     - 38
     - 0.3
     - 2.4

Swap ECO and skew ECO
---------------------

The swap ECO read -104.7 ps of setup and -12.2 ps of hold on the flow's
extraction of the routes and left 0.0 ps and -0.1 ps after 73 setup and 10
hold swaps (170 SLVT cells).

The skew ECO read the west region's late arrivals at 790.8 to 855.6 ps
without derates (64.8 ps over 8,547 registers; run top-22's estimate was
65.4 ps). It chose the window of 46 ps (the 50 ps budget less 4 ps, 48.3 ps
with the 5% derate) that held the most registers, 842.6 to 890.9 ps with
derates, which left 296 registers outside, and made 13 swaps, none of them
above a stream port register:

.. code-block:: text

    swap clkbuf_1_1_0_u_front_end.u_box_decoder.lane_clock BUFx12_ASAP7_75t_L to BUFx12_ASAP7_75t_R (412 registers)
    swap clkbuf_leaf_25_u_front_end.u_box_decoder.lane_clock BUFx12_ASAP7_75t_L to BUFx12_ASAP7_75t_R (15 registers)
    swap clkbuf_leaf_25_u_front_end.u_box_decoder.lane_clock_split0 BUFx12_ASAP7_75t_L to BUFx12_ASAP7_75t_R (15 registers)
    swap clkbuf_leaf_5_u_front_end.u_stream_input.g_beat_gate[0].u_beat_gate.gated_clk_split0 BUFx12_ASAP7_75t_L to BUFx12_ASAP7_75t_R (7 registers)
    swap clkbuf_0_u_front_end.u_survivor_buffer.head_clock BUFx12_ASAP7_75t_L to BUFx12_ASAP7_75t_R (608 registers)
    swap clkbuf_2_0_0_u_front_end.u_box_decoder.lane_clock BUFx12_ASAP7_75t_L to BUFx12_ASAP7_75t_R (408 registers)
    swap clkbuf_1_1__f_u_front_end.u_survivor_buffer.second_clock BUFx12_ASAP7_75t_L to BUFx12_ASAP7_75t_R (279 registers)
    swap clock_repeater_57859 BUFx12_ASAP7_75t_L to BUFx12_ASAP7_75t_R (14 registers)
    swap clkbuf_leaf_5_u_front_end.u_stream_input.g_beat_gate[0].u_beat_gate.gated_clk BUFx12_ASAP7_75t_L to BUFx12_ASAP7_75t_R (8 registers)
    swap clkbuf_1_0_0_clock_west_regs BUFx12_ASAP7_75t_L to BUFx12_ASAP7_75t_SL (2101 registers)
    swap clock_delay_3738298 BUFx4_ASAP7_75t_R to BUFx4_ASAP7_75t_L (316 registers)
    swap clkbuf_4_14_0_clock_west_regs BUFx12_ASAP7_75t_L to BUFx12_ASAP7_75t_SL (177 registers)
    swap clock_repeater_127866 BUFx12_ASAP7_75t_L to BUFx12_ASAP7_75t_SL (177 registers)
    skew eco: 13 swaps, spread 47.1 ps with derates against a window of 48.3
    skew eco: the port registers' mean moved +0.04 ps with derates
    after without derates: 8547 registers, 802.5 to 847.3 ps, spread 44.9 ps (budget 50.0)

40 other trials were undone: 14 had no slower flavour left (RVT delay
buffers), 4 were clock gates, 18 would have moved a register out of the
window or further from it, 3 would have moved the port registers' mean by
1.3 to 2.9 ps, and 1 would have taken setup below 5 ps
(``clkbuf_2_3_0_u_front_end.u_box_decoder.lane_clock``: -4.4 ps from
+7.5 ps). Setup stayed at 0.0 ps and hold went from -0.1 to +1.0 ps on the
flow's extraction; the finish stage read the same after fill.

Skew budgets on the routed top
------------------------------

Flat at SS with the tiles' routed netlist and parasitics, late arrivals
without derates (``flow/nms_top/check_skew.tcl``, build/check_targets):

.. code-block:: text

    pass u_tile5 port registers against facing registers: 28.7 ps, budget 44.45 ps (150 port registers 823.6 to 838.3 ps, 150 facing 823.6 to 852.4 ps)
    FAIL u_tile6 port registers against facing registers: 44.8 ps, budget 44.45 ps (150 port registers 813.7 to 828.3 ps, 150 facing 783.5 to 839.5 ps)
    pass u_tile7 port registers against facing registers: 39.6 ps, budget 44.45 ps (150 port registers 808.5 to 823.1 ps, 150 facing 783.5 to 839.5 ps)
    pass west region: 44.9 ps, budget 50.00 ps (8547 registers 802.5 to 847.3 ps, earliest u_front_end.beat1[246]$_DFF_P_, latest u_back_end.feed_row[65]$_DFF_P_)
    pass spine stages 5 and 6: 49.6 ps, budget 50.00 ps (116 registers 823.6 to 833.0 ps, 33 at 783.5 to 839.5 ps)
    FAIL clock skew nms_top SS: facing skew worst 44.8 ps (budget 44.45), west region 44.9 ps (budget 50.0), neighbouring spine stages worst 49.6 ps (budget 50.0); 9091 top registers on the west branch and 7 spine stages, 0 registers in other tiles left out

.. list-table::
   :header-rows: 1

   * - budget (SS, late arrivals, no derates)
     - limit
     - run top-22, global route, estimate
     - run top-23, routed
   * - a tile's port registers against the top registers facing them
     - 44.45 ps
     - 27.2 to 39.4 ps
     - 24.7 to 44.8 ps; tile 6 over by 0.35 ps
   * - west region
     - 50 ps
     - 65.4 ps
     - 44.9 ps after the skew ECO (64.8 ps before it)
   * - neighbouring spine stages
     - 50 ps
     - 15.5 to 47.5 ps
     - 15.6 to 49.6 ps
   * - all the top's registers, for comparison (no budget)
     - \-
     - 65.5 ps
     - 85.3 ps (783.5 to 868.8 ps, as run top-21)

The miss lies in spine stage 6, the branch that faces tiles 6 and 7: its
33 registers spread 56.0 ps, from ``u_back_end.u_spine.return_east_half[11]``
at 783.5 ps and ``return_east_half[5]`` at 784.1 ps to
``return_east_half[14]`` at 839.5 ps. The two earliest set tile 6's figure
(its latest port register, 828.3 ps, less 783.5 ps) and nearly set the
stage budget with stage 5 (833.0 ps less 783.5 ps). The whole top's earliest
register is the same 783.5 ps as in run top-21, so that run probably
missed the facing budget by the same margin (not measured: its database is
gone); the skew ECO does not touch the spine branches. Bringing those two registers 1 ps later meets both budgets:
the skew ECO would need the spine branches as groups of their own, with
windows set by the facing tiles' port registers, which are inside the tile
and known only flat; it is not built. On the global-route estimate the same
stage spread less (facing 39.4 ps for tile 6), so the miss came with the
routes.

The target check's bad input (150 ps assigned to the clock driver of each
group's latest register) fails all 16 group figures on this database:

.. code-block:: text

    bad input: the clock drivers of 16 registers assigned 150 ps
    FAIL clock skew nms_top SS: facing skew worst 163.4 ps (budget 44.45), west region 160.4 ps (budget 50.0), neighbouring spine stages worst 173.0 ps (budget 50.0); ...

The rest of the target check passes: SLVT 0.3% (173 of 64,898 cells), block
input slew 231.5 ps at worst over 1,000 pins (limit 320 ps).

Sign-off
--------

The whole ``signoff run signoff/nms_top.toml`` at commit 151124a (ten jobs,
43 min, drc the longest check) ended in SIGNOFF FAIL: 28 checks pass; slack
fails only because the pending rows for hold at FF in both modes covered
nothing any more, and the setup item and electrical's two slew items stay
open under their rows:

.. code-block:: text

    fail pending/hold/func/FF: nothing fails under the pending row nms_top:slack:hold/func/FF: remove the row
    fail pending/hold/shift/FF: nothing fails under the pending row nms_top:slack:hold/shift/FF: remove the row
    fail setup/func/SS: -0.001478 ns (at least 0), s_axis_tdata[144] to u_front_end.beat1[144]$_DFF_P_/D; 1 of 20046 endpoints miss, by 0.001478 ns in all [open: ...]
    fail slew/func/SS: 3 pins over; worst tile_row[486]$_DFF_P_/D 0.3284 ns (at most 0.32), tile_row[94]$_DFF_P_/D 0.3254 ns (at most 0.32) [open: ...]
    SIGNOFF FAIL nms_top (not signed off): 28 passed; failed: slack; open: electrical; not applicable: frozen, antenna, rebuilt, faults

.. list-table::
   :header-rows: 1

   * - figure
     - run top-21
     - run top-23
   * - setup, func SS (ps)
     - -1.02 (``s_axis_tdata[144]`` to ``beat1[144]``)
     - -1.48 (the same endpoint, 1 of 20,046)
   * - setup, shift SS (ps)
     - +332.4
     - +332.4
   * - hold, FF, both modes (ps)
     - -1.03 (``m_axis_tready`` to ``entry_last[1]``)
     - +1.26 (the same endpoint)
   * - port skew at SS, clk, functional (ps)
     - 25.5
     - 23.3 (822 port registers)
   * - clock slew at TT (ps)
     - 57.60
     - 57.60, none over
   * - signal slew at SS
     - 3 pins over, worst 0.3284 ns
     - the same 3 pins
   * - static IR drop, VDD / VSS
     - 1.11% / 0.67%
     - 1.11% / 0.665% (7.78 mV at ``u_back_end.u_sort_a0``), estimate
   * - power at the workload, TT (mW)
     - 139.0
     - 139.0 (every tile at the tile's 11.60 mW), estimate

The setup endpoint's input path runs through two HB4xp67 and two BUFx2
cells that the global route's hold repair put there, and its budget counts
from the clock pin of ``u_back_end.u_decay_unit.u_exp2_neg.stage4_third[23]``,
which sign-off picked as the register nearest the port registers' mean
(0.869 ns with derates). The skew ECO held that mean within 0.04 ps of its
start. Where the 0.46 ps against run top-21 came from was not traced.
The hold endpoint of run top-21 passes with +1.26 ps (the flow's extraction read -0.1 ps before the
skew ECO and +1.0 ps after it).

Own checks
----------

Run one by one on this build (logs in build/own-s28, not kept):

.. list-table::
   :header-rows: 1

   * - check
     - result
   * - target check (``make -f flow/Makefile top_targets``)
     - targets PASS; clock skew FAIL (tile 6, above); its bad input fails
   * - flat timing (``tests/flat_timing/run.sh nms_top``)
     - FAIL: func SS setup -1.6 ps at ``beat1[144]``; shift SS +332.4 ps;
       func and shift FF hold +1.3 ps at ``entry_last[1]``
   * - Liberty against flat timing
     - PASS, largest difference +2.67 ps at ``u_tile2/ret_dmax[13]`` (SS
       setup), 2,512 pins paired
   * - floorplan (``top_check`` on 6_final.odb)
     - PASS, 5.00:1, widest channel 5.400 um, west region 48.6% full
   * - scan port paths
     - PASS, 8 scan_out ports back to their scan_in
   * - scan shift through every chain
     - PASS, 56,441 stages checked after 11,776 shifts
   * - bit slices of the eight tiles
     - PASS, 5,351 of 5,351 registers on their slots in each
   * - power split (``tests/power/report.sh``)
     - FAIL by 0.0105 mW against a 0.01 mW tolerance (120.5673 against
       120.5778 mW), as in run top-21

Not run
-------

``make signoff`` as one command, and ``make handoff``, which would refuse
the failed own checks and write only ``manifest.incomplete.toml``. The
stages before the detailed route are run top-22's from the build cache,
not rebuilt at commit 151124a; the skew ECO and the stages after it are.

With the two hold rows removed and the other rows given this run's figures,
``signoff run signoff/nms_top.toml --only timing`` on the same build reads
slack OPEN (38 of 39 items) and electrical OPEN (11 of 13), the setup item
and the two slew items under their rows; the whole run was not repeated.
