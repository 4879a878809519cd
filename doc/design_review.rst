Design review
=============

The plan was reviewed before design work by readers who had only the
requirements and the plan. Each finding below has a failing case worked through
the plan, and the fix now in the specification. The last column names the bench
run, unit test or flow run that covers it. Bench runs are the ``+test=`` names
of ``tb/nms_top_tb.sv``.

First review
------------

.. list-table::
   :header-rows: 1
   :widths: 5 35 8 30 22

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - R1
     - Slot r finishes column r+1, so column 0 was never decayed and the output
       waited on it. Row 0 used the ``cmax^2`` left by the previous frame, so a
       duplicate at IoU 0.8 after a frame whose candidate 254 had cmax 0.9 was
       not suppressed.
     - high
     - At load every tile clears both ``cmax^2`` registers; the decay unit
       writes candidate 0 unchanged before slot 0; slots run 0 to N-2.
     - bench ``review``; tile unit test
   * - R2
     - One active configuration served the frame being rescored and the frame
       being decoded, so one of them got a mix of settings.
     - high
     - Snapshot at a frame's first beat; sigma, output threshold and camera
       travel with the end marker into the back end.
     - bench ``config``
   * - R3
     - A write soon after an apply changed the source before the core loaded
       it; a register-domain reset could flip the apply toggle; an apply during
       a core reset was lost.
     - high
     - Staging set frozen until the four-phase acknowledgment; reload after
       every core reset; apply during a core reset refused with
       ``APPLY_REFUSED``.
     - bench ``config``, ``cfg_reset``; reg_block unit test
   * - R4
     - After a core reset during beat 1, that beat was taken as beat 0 for the
       rest of the frame; an output frame cut by reset had no ``tlast``.
     - high
     - Beats are discarded after a core reset until ``s_axis_tuser``;
       ``m_axis_tuser`` marks each output frame's first beat.
     - bench ``core_reset``
   * - R5
     - From a random start a closed clock gate kept its flops out of the
       synchronous reset.
     - medium
     - The synchronized reset is ORed into every clock-gate enable; minimum
       reset length derived in :doc:`plan`.
     - bench ``core_reset`` at minimum length; gate-level simulation from
       random starts; four-state reset simulation
   * - R6
     - Q0.16 fields could not hold 1.0: equal boxes or a saturated sigmoid
       truncated to 0.
     - medium
     - Every Q0.16 result saturates at 0xFFFF; the decay factor is Q1.16.
     - model tests; bench ``review``
   * - R7
     - "Detections leave in score order" was false after decay.
     - medium
     - The order is the sorted pre-decay order; each beat carries ``s'``.
     - model tests; bench ``review``
   * - R8
     - The tile area left out the scan flops (half of the area), so the core
       was 64% full, not 58%.
     - high
     - Flops counted separately; die about 650 um by 130 um.
     - tile synthesis and placement runs (``runs/``)
   * - R9
     - The west region was the leftover width and ran 80% full beside 578
       SRAM pins.
     - medium
     - Region sized from its contents, about 101 um wide.
     - top placement density and global route (``runs/``)
   * - R10
     - An 8 um spine carried about 250 wires at its centre on about 290
       tracks.
     - medium
     - 14 um spine; returns ORed at each tile's tap, one bus per side.
     - top global route at the spine's centre (``runs/``)

Second review
-------------

.. list-table::
   :header-rows: 1
   :widths: 5 35 8 30 22

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - S1
     - Frame N's last survivor still waits in the decoder's buffer while frame
       N+1's first beat is accepted and replaces the front-end snapshot, so the
       survivor decodes with the next camera's scale and stride. A frame
       without survivors could let a third frame overwrite its settings.
     - high
     - After a ``tlast`` beat, ``s_axis_tready`` stays low until that frame's
       end marker has entered the stores.
     - bench ``config`` (apply between back-to-back frames); front-end unit
       test
   * - S2
     - A frame presented right after a core reset was snapshotted before the
       reload arrived, and ran with reset values.
     - high
     - ``s_axis_tready`` stays low after a core reset until the reload has
       completed.
     - bench ``core_reset``
   * - S3
     - The reset synchronizer's output fell at any point of the cycle into
       synchronous logic, so part of a staging load could be cleared while the
       request flop was not.
     - medium
     - Each synchronizer is followed by two plain flops, which drive every
       synchronous reset and gate enable; both edges are timed.
     - bench ``resets_apply``, ``resets_reload``, ``resets_read``; timing of
       the reset paths at sign-off
   * - S4
     - An apply that met a reload in progress had no defined outcome, nor did
       the source of the reload.
     - medium
     - A reload restores the last applied set; an apply that finds the
       staging set busy is refused with ``APPLY_REFUSED``.
     - bench ``config``, ``core_reset``; reg_block unit test
   * - S5
     - A core reset of minimum length could fall between two ``cfg_clk``
       edges and clear a counter snapshot while it was being read.
     - medium
     - Minimum reset length of four ``cfg_clk`` periods; the register domain
       checks the synchronized reset status again before acknowledging a
       counter read.
     - bench ``resets_read``; reg_block unit test

Findings from runs tile-13 and top-08
-------------------------------------

These came from reading the records of runs tile-13 and top-08 after both
levels were first routed. Each is closed by the run named, or stays open in
signoff/pending with its figure.

.. list-table::
   :header-rows: 1
   :widths: 5 35 8 30 22

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - C1
     - Clock structure. The top's ``clk`` reached its registers 613 to
       988 ps after the root at SS through delay chains; the tile's skew
       was 114.3 ps, and one 75 um leaf put ten port registers 50 ps late.
     - high
     - Tile: leaves of at most 20 um, trunks on M4 to M6 (port window
       29.6 ps, clock slew 34.2 ps, skew still 100.7 ps). Both trees are
       redesigned in doc/plan.rst; the trees themselves are not yet built.
     - runs tile-14 and tile-15 (sign-off ``clocks`` passes, port window
       14.9 ps); run top-12, whose trunk holds the registers facing each tile
       to 42.3 to 49.5 ps and the west region to 91.0 ps at the tree stage
       (185.2 ps with run top-11's tree), and run top-13, where sign-off's
       port skew check passes; run top-14 (leaves over 35 um split at the
       tree stage): sign-off's port skew check passes again and clock slew
       falls to 99.87 ps on 15 pins; run tile-16 (the tile's own balancing
       script): late arrivals spread 32.8 ps without derates against the 50
       ps budget, sign-off's port skew 17.7 ps, SIGNOFF PASS. Open for the
       top's clock slew (run top-16 moves leaf buffers to their registers)
       and for 33 spine registers of tap 0 that ended ahead of their branch
       in run top-14 (moved into their branch since; at run top-16's global
       route they lie inside the other registers' range; run top-15's reading
       of 80 ps late came from an estimate with the wrong clock wire
       resistance). The target check judges the plan's skew budgets at both
       levels since run tile-19 (32.8 ps against 50 ps). On the routed run
       top-23 the skew ECO (``flow/nms_top/skew_eco.tcl``) takes the west
       region from 64.8 to 44.9 ps and the spine stages read at most
       49.6 ps; tile 6 against the registers facing it reads 44.8 ps
       against 44.45 ps. Run top-24: the skew ECO's second phase keeps the
       registers facing each tile within the budget less 4 ps of that
       tile's port registers (their insertion from the tile's views). Two
       swaps on spine stage 6 take tile 6 to 37.3 ps. On the routed top,
       every tile now reads 24.7 to 37.3 ps against 44.45 ps, the west
       region 44.9 ps and the spine stages 15.6 to 42.0 ps against 50 ps.
       Closed
   * - C2
     - The top read 107 ps less setup on the tile's Liberty than flat.
     - high
     - The two figures were different paths: flat timing's port budgets
       count from a mean over the tiles' registers too. The views now leave
       the output load out of the arcs, take the top's clock slew, and give
       the checks with derates as tables over input slew: within 4 ps of
       flat at FF and 4 to 8 ps at SS on run top-08's interface paths. Flat
       timing now takes the mean over the top's own registers. The last 4.5
       ps came from the tile's clock net, which the top sees as one lumped
       pin capacitance: the views now drive the routed net with the top's
       tap cell and take the tap's delay into the lumped pin off every clock
       arc.
     - views of commit b51acd3 compared on runs tile-13 and top-08; flat
       timing with the top's own reference (func SS, -135.7 ps at the
       return merge); ``tests/flat_timing/liberty_vs_flat.sh`` on run
       top-08 with run tile-15's tile: 6.69 ps at SS on the row bus against
       5 ps; with the views of commit 927a120 on run top-11, 3.72 ps at most,
       0 of 2,512 pins over 5 ps; on run top-13, whose taps also drive a
       spine branch, 12.00 ps; run top-14, which gives each tile pin a
       BUFx12 of its own at the tap: 2.94 ps at most, 0 of 2,512 pins over
       5 ps, and flat timing passes in both modes (setup +0.2 ps at SS, hold
       +0.0 ps at FF)
   * - C3
     - The top was routed on an abstract whose outline differed from the
       views that sign-off reads.
     - high
     - One obstruction box per layer, fixed by the floorplan, in both the
       abstract and the views; the tile's views now obstruct the whole die,
       since its clock wires reach into the side margins.
     - run tile-15, whose views' LEF is the one runs top-10 and top-11
       were placed on; run top-11's sign-off (``macros`` passes)
   * - C4
     - The top's grid dropped 4.37% and its rail stacks carried all 26 M3
       router faults.
     - high
     - Narrow rail stacks on M3 tracks, 2 um M8 straps every 6 um, M7 at
       half pitch over the SRAMs: 1.12% estimated on run top-08's database.
     - run top-11: routed with no violation in seven passes (25.9 GB),
       sign-off ``ir`` 1.14% (VDD) and 0.69% (VSS), ``routing``, ``lvs`` and
       ``drc`` pass. The tile's drop (0.568% in run tile-14) sat above its
       last M6 strap; one more pair gave 0.28% (run tile-15)
   * - C5
     - Neither level was repaired after routing, and the repairs saw the
       other mode's constraints.
     - high
     - The swap ECO keeps every wire and repairs setup and hold; each mode
       is repaired in a session of its own; the routing ECO starts again
       from its source after DRT-1231.
     - runs tile-14 and tile-15 (setup -23.4 to +0.62 ps, hold -0.24 to
       +0.42 ps, after the ECO found registers by their timing objects); runs
       top-11 (setup -180.2 to -117.3 ps) and top-13 (141 swaps, after which
       only the row bus misses, -66.4 ps at sign-off); run top-14 (247 setup
       and 18 hold swaps on a trunk whose wires the ECO now sees): sign-off's
       slack passes in both modes at every corner
   * - C6
     - Shift hold at ``scan_in``, removal at the core reset synchronizer
       and 0.676 ns of slew on its pins.
     - medium
     - Reset synchronizers fenced beside their pins; the reset ports
       false-pathed in shift, since patterns move them with the clocks
       stopped; scan inputs repaired in a shift session that no functional
       false path hides.
     - run top-11's sign-off: the scan input hold and the removal misses
       are gone; open for the synchronizers' D and SETN pins (1.37 ns of
       slew)
   * - C7
     - The ``rtl`` check found 123 registers differing.
     - medium
     - Flops of single-bit arrays were named by flattened bit in reverse
       order; the top's synthesis renames them to their elements.
     - the check passed 7 of 7 on such a netlist; run top-11's sign-off
       (``rtl`` passes)
   * - C8
     - The top's power read 44.4 mW in run top-08 and 88.3 in run top-07.
     - medium
     - Run top-08's top run started before the tile's run had written its
       report, so the tiles counted 0 mW; the top now names the tile's run,
       and a split script of our own (tests/power) reads both.
     - power check on run top-08's database: 87.8 mW
   * - C9
     - Stages ran at 6, 8 and 10 threads.
     - medium
     - Eight threads pinned in flow/Makefile.
     - run tile-14 (placement equal to run tile-13 cell for cell)
   * - C10
     - Three tile mutants survived the top's bench.
     - medium
     - A tile bench of its own ports; two survivors stay with their
       argument in tb/README.rst.
     - signoff ``mutants`` of ``iou_tile``: 28 of 30, 20 of 20 in control

Review of the clock trees
-------------------------

The plan's sections "Tile clock tree" and "Top clock tree" were reviewed by a
reader who had only the requirements and the plan. Each is covered by the
run named, or by the next tree run of its level.

.. list-table::
   :header-rows: 1
   :widths: 5 35 8 30 22

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - C-R1
     - A column's ``cmax`` and ``dmax`` bits lie in bands 0 to 15 of the bit
       slices, about 100 um apart, so a 16-register gate cannot drive its
       registers directly inside 20 um; its branch would also be two buffer
       stages (about 50 ps at SS) shallower than the data gates'.
     - high
     - Every gate gets a BUFx12 root and leaves of at most 20 um, with equal
       depth below every gate; the bit slices set the leaf geometry
       (changed in the plan).
     - next tile tree run (check_targets skew and slew)
   * - C-R2
     - The row, ``cmax`` and merge registers face two to four tiles, whose
       taps on a linear trunk lie up to 78.7 ps apart at SS (0.36 ps/um), so
       no single tap meets both the 44.45 ps and the 50 ps budgets.
     - medium
     - A balanced trunk from the centre of the tile row, or per-path
       allowances that include the trunk gradient.
     - run top-12 (balanced trunk, 42.3 to 49.5 ps at the tree stage)
   * - C-R3
     - The 50 ps skew budget follows from a hold reason that allows only
       35 - 8 - 8 = 19 ps at FF, less OCV on the divergent tree.
     - medium
     - An FF skew budget for leaves that share short paths, and tile chains
       reordered by leaf net after the tree.
     - next tile tree run
   * - C-R4
     - Sign-off holds port-path registers within 5% of the period or 30 ps
       of the mean for ASAP7; the plan quotes only 44.45 ps, with no margin.
     - medium
     - Budget 30 ps, which passes under either reading (changed in the
       plan).
     - run tile-14: 29.6 ps
   * - C-R5
     - The tile-to-spine budget is taken against the tile's port registers,
       which may themselves sit 44.45 ps from the mean, and leaves out about
       30 ps of OCV on 600 ps of divergent delay after the tap.
     - medium
     - Measure the spine registers against the tile's mean arrival, charge
       the OCV, and derive the skew from the FF hold case.
     - run top-12: the OCV on the divergent part shows inside the west
       region too (about 550 ps, mostly padding); runs top-19 and top-20:
       balanced on their latest sinks, the west region's ungated registers
       arrive 25 to 40 ps before the gated ones at their median (77 ps at
       run top-19's global route, its -110.4 ps); the tree now balances
       subtrees and branches on their median sink (commit bc09833), which
       in run top-20's trial brings the groups within 40 ps and halves the
       global route's TNS; run top-21 is the first routed top with it; open
   * - C-R6
     - The trunk was planned on M6 and M7, but M7 runs north to south.
     - low
     - Trunk on M6 (changed in the plan).
     - plan
   * - C-R7
     - Insertion within 10% of about 600 ps allows 120 ps between a tile and
       the spine registers that face it, against a 44.45 ps budget.
     - low
     - Insertion as a nominal target, with skew as the check; matching
       delays from the routed tile's views, one corner a session.
     - next top tree run
   * - C-R8
     - The top's section leaves out its 73 clock gates, the SRAMs' clock
       pins, ``cfg_clk`` and the NPU stream registers.
     - low
     - Add them, with figures.
     - next top tree run
   * - C-R9
     - The port-path register count leaves out ``tile_id`` and the chains'
       heads and tails, and the top's figures name no measuring script.
     - low
     - Count the chain ends with the port registers, start and end chains
       on register-tree leaves near the pins, and measure the top's figures
       by flat timing.
     - next tree runs

Findings from runs top-16 to top-18
-----------------------------------

These came from our own probes of run top-16's routed database and from runs
top-17's and top-18's stages and sign-off runs. Each is closed by the run named, or stays open with its
figure.

.. list-table::
   :header-rows: 1
   :widths: 5 35 8 30 22

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - L1
     - The tile's Liberty gives its input pins no transition limit, so
       neither the top's repair nor sign-off holds them to one, while each
       feeds its port's input buffer inside the tile. Run top-14's final
       database: 487 of 1,000 tile input pins over 0.32 ns at SS, worst
       0.655 ns at ``u_tile0/cmax_sq[0]``.
     - high
     - The top's global-route stage sets the kit's 0.32 ns on the design
       before its slew repair; ``check_targets`` holds block input pins to
       0.32 ns. From commit 14d529f the views give every input pin the
       kit's 320 ps (a trial on run top-17 with them: 136 pins carry it,
       and 400 fF on one tile input net makes the top's timing flag
       ``u_tile0/cmax_valid`` at 608 ps).
     - run top-17: ``check_targets`` reads none of 1,000 over, worst
       232.1 ps; run top-18: 2 over (L9); the views' limit in the next
       top run
   * - L2
     - After routing, run top-16's shift hold missed on two scan hops, both
       between clock nets (-9.4 and -1.8 ps), though every stage before had
       left 5 ps. A 20 ps margin on every scan pin took 5,946 delay cells
       and cost the front end 49 ps of setup at global route.
     - medium
     - The shift session repairs the 759 scan pins whose hop comes from
       another clock net to 20 ps, the others to 5 ps.
     - run top-17: no scan hop between registers misses (sign-off and flat
       timing); the misses left are L6
   * - L3
     - The trunk's tile output stage (119 ps) was run tile-14's; with run
       tile-16's views it put the tile's insertion outside the view's clock
       tree paths.
     - medium
     - ``flow/iou_tile/output_stage.tcl`` times it as the views are
       written: 137.0 ps on run tile-16.
     - run top-17 (tree stage: 290.7 ps, inside 257.9 to 303.7 ps)
   * - L4
     - The slew repair at global route moves cells in the west region: with
       a 35% margin and the tile pins' limit it inserted 550 buffers in 273
       nets and resized 242 cells, and the front end's worst path went from
       -36.2 to -75.7 ps in that stage; with 20% and the tile pins' limit,
       446 buffers and 60 resized cells, -63.1 ps (a trial on the same tree).
     - medium
     - The 20% margin with the tile pins' limit for the next run; whether
       it keeps the 7 spine pins of run top-14 under 0.32 ns once routed is
       not yet known.
     - run top-17's global route and its trial (runs/top-17 record)
   * - L5
     - The trunk script moved the registers that the builder leaves on a
       tap net onto the branch root's own net, after the builder ran: in
       run top-17 one of them, 213 um from the root buffer, read 261.87 ps
       of clock slew at TT.
     - medium
     - Such registers go to the nearest leaf of their branch (commit
       15e0746).
     - run top-18: closed (33 sinks moved from tap nets, none onto a branch
       root; sign-off's clock slew reads only L7's pins)
   * - L6
     - Shift hold at FF misses by up to 15.4 ps at three of the tiles'
       ``scan_in`` pins (run top-17). The shift repair held those pins out
       as data pins and read the shift SDC's port budgets before the
       parasitics (+89.5 ps there, +64.2 ps read after them), and run
       tile-16's Liberty asks 14 ps more hold at them than run tile-15's.
     - medium
     - Block ``scan_in`` pins count as scan pins, the SDC is read again
       over the parasitics, and scan pins behind a port take 100 ps (in the
       flow since run top-17; run top-18's first tree found the 8 such pins
       only once ports were told apart by name).
     - run top-18: closed (no scan_in pin misses; sign-off and flat timing
       read only L8's functional endpoints in the shift mode)
   * - L7
     - The tree stage's setup repair cloned the decay unit's clock gate
       (RSZ-0049) and gave the clone, an ICGx1, 14 registers with no leaf
       buffer: 99.6 ps of clock slew at TT on those pins (run top-18; run
       top-14's 15 pins at 99.87 ps read alike).
     - medium
     - The global-route stage sizes every clock gate that drives registers
       itself, one drive step for every five registers (the clone: ICGx1 to
       ICGx3). Marking the gates dont_touch once the tree is built
       (commit 8b2e67b) stopped the tree stage's repair at the first enable
       net it had to buffer (RSZ-3006) in a trial on run top-18's
       placement, and is taken out again.
     - next top run (sign-off ``clocks``)
   * - L8
     - Hold at FF misses by 8.45 ps at 6 endpoints after routing (run
       top-18), from a spine register on tap 6's branch to one on tap 3's:
       +26.1 ps on the estimates at global route. The trunk's routed stages
       towards tap 3 read 6 to 10 ps more each than the estimates it was
       balanced on (tap 3 33 ps later), those of the east half 3 to 7 ps
       less. The builder gives its own nets above the leaves double
       spacing; the trunk's 517 nets had none.
     - high
     - The trunk's nets get the builder's double spacing
       (``flow/nms_top/clock_ndr.tcl``, commit 8b2e67b). The swap ECO can
       mend no more here: the path's cells are of the slowest flavour
       already.
     - next top run (sign-off ``slack``, flat timing)
   * - L9
     - After routing, 2 of the 1,000 tile input pins read over 0.32 ns at
       SS (358.2 ps at ``u_tile0/row_area[9]``, at the far end of a BUFx2
       that drives three tiles' pins): the routed slew came out 40% over
       the global route's estimate, and a faster flavour of that buffer
       gives 325.4 ps (our probe).
     - medium
     - The global-route stage sizes up the buffers and inverters that drive
       a block input pin whose estimated slew is more than 40% under the
       limit, and the views' limit (L1) puts the pins into sign-off's
       electrical check.
     - next top run (``check_targets``, sign-off ``electrical``)
   * - L10
     - The shift session's hold repair bought a scan hop's hold ahead of a
       buffer that the tree stage's setup repair had made to drive the hop
       and functional logic together: three HB4 cells (340 ps at SS) after
       ``u_back_end.dmax_valid``, and 23 paths into the decay unit read
       -270.5 ps at global route (run top-19's first tree). In the shift
       mode (10 ns) every functional path has setup to spare, so nothing
       held the resizer back. Run top-12 met the same with four HB4 cells
       at the front end.
     - high
     - At the top each shift-mode hold repair places delay cells on the
       scan pins' own nets only (``flow/nms_top/shift_hold.tcl``): scan
       pins below the margin on a shared net get a net of their own, every
       other net is held for the repair. On run top-19's first tree: the
       worst of the 23 paths +47.1 ps, shift hold +12.7 ps as before, 302
       cells more. The tile keeps the unfenced session (its stages hash
       ``flow/common/shift_hold.tcl``, and its record signs off).
     - run top-19 (tree and global-route stages)
   * - L11
     - The swap ECO aims at 0 ps on the flow's own extraction, which read
       run top-21's two worst endpoints 1.0 ps kinder than sign-off
       (setup 0.0 against -1.02 ps, hold -0.08 against -1.03 ps), and it
       swaps for timing only, so a net that the routes took 2.6% over the
       slew limit stays so.
     - medium
     - Part of the cause was in ``flow/common/eco.tcl``. Its floors were
       written in seconds (``HOLD_MARGIN * 1e-12``, ``5e-12``), while
       OpenROAD's pin slacks read in picoseconds (ASAP7's Liberty unit), so
       both floors were 0 ps in effect. Fixed at commit 63b7040: the floors
       are settings in ps. The ECO aims setup at a target (+4 ps at the
       top), and a first phase swaps the drivers of pins over a slew target
       (290 ps at the top) to a faster flavour. The tile's ECO, rerun with
       the defaults, made the same swaps, and its netlist and views came out
       identical. At the top (run top-24), the INVx1 on
       ``u_spine.row_centre[94]`` went to LVT, 328.4 to 269.1 ps on the
       ECO's extraction. Sign-off then read setup +2.29 ps and slew at
       most 0.2799 ns.
     - run top-21; closed in run top-24
   * - L12
     - The global route's functional hold repair stopped after 3 cells
       for 348 endpoints ("Unable to repair all hold checks within
       margin") and left ``m_axis_tready`` to ``entry_last[1]`` at
       -2.51 ps; its four RVT cells leave the swap ECO nothing to slow.
     - medium
     - Not yet fixed: find why the repair stops (setup of the drivers
       shared with other paths, or the input port's path), or mend such a
       path with a delay cell by the routing ECO.
     - run top-21; open
