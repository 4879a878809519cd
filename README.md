# Cheaha-NMS

Cheaha-NMS is the detection post-processor of a front-camera SoC, hardened on
ASAP7 at 1.125 GHz (889 ps). It takes the NPU's per-anchor class and
distance-bin logits over a 256-bit AXI4-Stream, keeps the anchors whose best
class clears a threshold, gives each a sigmoid score and a softmax-decoded box,
sorts up to 512 survivors by score and rescores the best 256 with class-aware
Gaussian matrix NMS. Detections leave in sorted order on a 128-bit
AXI4-Stream; a request/acknowledge register port on a 200 MHz clock holds the
configuration and counters. One block serves the SoC's eight cameras.

The design has two levels: the top `nms_top` (front end, stores on six SRAMs,
radix sorter, feeder, spine, decay and output units, register block) and eight
copies of the hardened IoU tile `iou_tile` in one row. The specification is
[doc/plan.rst](doc/plan.rst), the ports and registers are in
[doc/interface.rst](doc/interface.rst), and the chip team's notes are in
[doc/integration.rst](doc/integration.rst).

<img src="doc/images/nms_top_routed.png" width="800" alt="routed nms_top: west region with the SRAM tiers, spine along the north edge, eight tiles">

*The routed `nms_top` of run top-23, 724.9 x 145.0 um. Its clock nets are in
[doc/images/nms_top_clock.png](doc/images/nms_top_clock.png), and the routed
tile of run tile-16 in [doc/images/iou_tile_routed.png](doc/images/iou_tile_routed.png).*

## Status

The design is **not signed off**. The tile signs off: run tile-16 ends its
whole `signoff run` in SIGNOFF PASS, and runs tile-17 to tile-19 rebuilt
it from synthesis in clean checkouts and repeated its stage and sign-off
figures; run tile-19's build was signed off again at commit 151124a
(SIGNOFF PASS, 28 checks, the same figures). The top of record is now run
top-23: run top-22's rebuild from synthesis on run tile-19's views, routed
with no violation, with the swap ECO and the new skew ECO, which balances
the west region's clock tree by threshold-voltage swaps of its buffers
([its record](runs/top-23-skew-eco-routed.rst)). Its whole sign-off run
at commit 151124a ends in SIGNOFF FAIL: 28 checks pass, among them drc,
lvs, routing, clocks, ir and power; slack fails only on the two hold rows
of signoff/pending that had nothing left to cover (since removed), and two
items stay open under their rows:
- setup at SS: -1.48 ps at one endpoint (`s_axis_tdata[144]` to
  `u_front_end.beat1[144]`), read as 0.0 ps by the flow's own extraction;
- signal slew: 3 pins at up to 0.3284 ns against 0.32 ns at SS, on one
  net (`u_back_end.u_spine.row_centre[94]`) that an INVx1 drives 78 um
  along the spine.

Run top-21's hold miss (-1.03 ps at `entry_last[1]`) is gone: hold reads
+1.26 ps at FF in both modes at that endpoint (the flow's extraction read
-0.1 ps before the skew ECO and +1.0 ps after it). With the pending file as
it now stands, sign-off's timing group on the same build (`signoff run
--only timing`) reads slack OPEN (38 of 39 items) and electrical OPEN (11
of 13), every failing item under its row; the whole run was not repeated. Every own check that ran on run top-23 passes but three:
flat timing at SS (setup -1.6 ps, the same endpoint), the power split,
whose sum of the tiles' and SRAMs' power misses sign-off's macro figure by
0.0105 mW against its 0.01 mW tolerance (rounding), and one of the plan's
clock skew budgets, below.

The target check holds the plan's clock skew budgets at both levels
(doc/plan.rst "Tile clock tree" and "Top clock tree"), on the routed
databases. The tile meets its 50 ps with a spread of 32.8 ps (run tile-19).
On the top, the skew ECO took the west region from 64.8 to 44.9 ps (budget
50 ps) with 13 swaps, and the neighbouring spine stages read at most
49.6 ps (50 ps). Seven tiles meet the 44.45 ps between their port
registers and the top registers facing them (24.7 to 39.6 ps), and tile 6
misses it at 44.8 ps: two spine registers of the branch that faces tiles 6
and 7 arrive 56 ps before that branch's latest, and the skew ECO balances
only the west branch.

Closed:
- Bit-exact Python model, full RTL of both levels (frozen at commit 688313e,
  two changes since, each for a sign-off finding), the top's testbench and
  the tile's own testbench, unit tests, and signoff's lock, design, bench,
  coverage and mutants at both levels in CI.
- Tile (run tile-16, rebuilt as runs tile-17 to tile-19): SIGNOFF PASS,
  with GDS, LEF, Liberty per corner, netlist and SPEF; its registers' late
  clock arrivals spread 32.8 ps without derates, and the target check holds
  that to the plan's 50 ps (run tile-19).
- Top (run top-23): routed with no violation (6 passes), setup met by the
  swap ECO on the flow's extraction, hold met at sign-off (+1.26 ps);
  among the checks that pass are drc, lvs, routing, clocks (slew and port
  skew), ir, power, macros, rtl and structure.
- The top's clock tree: a trunk along the spine with a tap per tile, the
  west region's and the spine's subtrees balanced on their median sink,
  and after the route the skew ECO, which brings the west region within
  the plan's 50 ps (44.9 ps in run top-23) without moving a wire.
- Scan shift through all eight chains of the routed top, tiles included,
  the scan port check, the bit slices of all eight tiles and the floorplan
  checks pass on run top-23 (56,441 stages checked after 11,776 shifts,
  5,351 of 5,351 registers on their slots in each tile); the tile's Liberty agrees
  with flat timing within 2.67 ps on every interface pin.
- The flow rebuilds every stage of both levels from the content of its
  inputs, on eight threads, and repairs each mode in a session of its own.
- Own checks, each seen to fail on a bad input: scan shift, the scan port
  check, SLVT share, the clock skew budgets of both levels (the top's flat
  across the tiles) and block input slew, floorplan and bit slices, flat
  timing, the Liberty check, the power split and the hand-off manifest,
  which refuses any own check that failed. `make signoff` runs the Liberty
  check as a step of its own, so a failed comparison fails it.

Open (the sign-off misses with their figures in signoff/pending and
doc/integration.rst "Open items", the rest in the runs' records):
- Top setup (-1.48 ps) and signal slew (3 pins), above, each under a
  pending row for its own item.
- Top clock skew between tile 6's port registers and the registers facing
  them: 44.8 ps against the plan's 44.45 ps (run top-23, routed). Spine
  stage 6's branch spreads 56.0 ps over its 33 registers; the skew ECO
  would need the spine branches as groups of their own, with windows from
  the facing tiles' port registers, and that is not built.
- Flat timing fails on the same setup endpoint as sign-off, and the
  hand-off manifest refuses a failed own check, so `make handoff` on run
  top-23's build would write only `manifest.incomplete.toml`.
- The power split check's tolerance (0.01 mW) is tighter than the
  rounding of the figures it adds up; it fails on run top-23 by 0.0105 mW.
- The swap ECO (flow/common/eco.tcl) compares OpenROAD's slacks, which
  read in picoseconds, with floors written in seconds, so its setup and
  hold floors are 0 ps in effect (doc/design_review.rst L11); a fix
  reruns the tile's ECO stage too.
- The routing ECO stage (repairs on the routed database with new routes
  for the nets it changes) has not finished on a top (runs top-16 and
  top-18: DRT-1231); the top finishes from the swap and skew ECOs, which
  cannot add delay.
- `make signoff` has not been run whole. Run top-23's stages came from
  the build cache (run top-22's, from synthesis, to the global route);
  the sign-off command and the own checks were run one by one on that
  build. A rebuild of both levels takes about eight hours on this
  machine (the top's detailed route alone took 4 h 07 min).
- Release 1.0 (`make signoff` and `make handoff` from an empty build
  folder, `signoff run --release`) waits for a top that signs off.

## Targets and measured results

| target | specification | measured | from |
|---|---|---|---|
| tile setup at SS (5% OCV, 27 ps uncertainty), routed | slack at least 0 | +0.41 ps | run tile-16, signoff |
| tile hold at FF, routed | slack at least 0 | +2.38 ps | run tile-16, signoff |
| top setup, routed | slack at least 0 | -1.48 ps at SS (func, 1 endpoint, open), +332.4 ps (shift) | run top-23, signoff |
| top hold, routed | slack at least 0 | +1.26 ps at FF in both modes | run top-23, signoff |
| rescore cycles x IoU lanes | at most 8,192 | 8,160 x 1 | bench `+test=workload` |
| cmax latency | at most 10 cycles | 8 | tests/cmax_latency |
| tile utilization | 58% | 58.6% routed | run tile-16 (check_floorplan) |
| SLVT share | at most 32% of cells | tile 3.5%, top 0.3% (173 of 64,898) | runs tile-16 and top-23 (check_targets) |
| outline and channels | 5:1, channels at most 10 um | 5.00:1 (724.9 x 145.0 um), 5.4 um | run top-23 (top_check) |
| die area | tile at most 8,360 um2, top at most 106,200 um2 | tile 8,266.9 um2; top 105,103 um2 | runs tile-18 and top-23, signoff |
| cells | tile about 26,000; top at most 117,000 | tile 28,021 placed; top 64,912 placed (54,760 as sign-off counts them, buffers and ties aside); 289,080 placed at both levels, fill aside | runs tile-18 and top-23, flow logs and signoff |
| bit slices | scripted registers on their slots after routing | 5,351 of 5,351 in the routed tile | run tile-16 |
| tile clock | port window 44.45 ps, slew 60 ps at TT; plan: skew over all registers 50 ps at SS | port skew 17.7 ps, slew 47.2 ps; skew (late arrivals without derates) 303.8 to 336.6 ps, 32.8 ps, judged | runs tile-16 and tile-19 (signoff, check_targets) |
| top clock | port registers 44.45 ps, clock slew 60 ps at TT | port skew 23.3 ps at SS (functional); clock slew 57.6 ps at TT, no pin over; late arrivals 783.5 to 868.8 ps at SS without derates (spread 85.3 ps, no budget) | run top-23 (signoff, check_targets) |
| top clock skew, plan | tile port registers against the registers facing them 44.45 ps; west region and neighbouring spine stages 50 ps; at SS | facing 24.7 to 44.8 ps (tile 6 over by 0.35 ps); west region 44.9 ps after the skew ECO (64.8 ps before); spine stages 15.6 to 49.6 ps; routed | run top-23 (check_skew) |
| static IR drop | 0.5% tile, 1.5% top | tile 0.27%; top 1.11% (7.78 mV, VDD; VSS 0.67%), estimate | runs tile-16 and top-23, signoff |
| power at the workload, TT | | tile 11.60 mW; top 139.0 mW with every tile at the tile run's 11.60 mW (upper estimate) | runs tile-18 and top-23, signoff |
| SIGNOFF PASS at both levels | | tile: SIGNOFF PASS; top: SIGNOFF FAIL (slack on the two stale hold rows since removed; setup and signal slew open under their rows) | tile-19's build and run top-23, both signed off at commit 151124a (runs/signoff.csv) |

Runs tile-18 and top-21 were the release build: a clean clone of this
repository with an empty build folder, the tile from synthesis with commit
33215f9 and the top with commits 33215f9 and bc09833, each followed by its
whole `signoff run`. Run tile-19 rebuilt the tile with commit 4686cfd and
repeated run tile-16's figures (SIGNOFF PASS); its build was signed off
again at commit 151124a with the same figures. Run top-22 rebuilt the top
from synthesis on run tile-19's views with commit 4686cfd, and run top-23
took it from the detailed route with commit 151124a's flow (`make -f
flow/Makefile top_route`, then `top_gds top_views top_power_sources`),
followed by its whole `signoff run` and the own checks one by one; both
levels' sign-off figures are in runs/signoff.csv. The tile's own-check
figures (clock arrivals, slot placement) are runs tile-16's and tile-19's.
Each run has a record in [runs/](runs/README.rst).
Figures of the top that involve the SRAMs rest on their typical-only views
and are estimates.

## Building and testing

Tools: the `signoff` command installed on this machine (the project's
sign-off; only SIGNOFF PASS counts), Yosys with read_slang, OpenROAD,
Verilator, Icarus Verilog, KLayout, Python 3 with pytest, and the ASAP7
platform under `$FLOW_HOME/platforms/asap7`.

| command | what it does |
|---|---|
| `make ci` | the test command: model and unit tests, signoff lock, design, bench, coverage and mutants at both levels, the tile flow through placement with its checks, early signoff on the placed tile and on the top after scan insertion (about 20 minutes) |
| `make test` | model and unit tests only |
| `make bench` | signoff's design and bench checks on both levels |
| `make place` | both levels through placement (every flow stage runs on eight threads) |
| `make signoff` | both levels from an empty build to GDS and views, then signoff and our own checks (hours, outside CI) |
| `make -f flow/Makefile LEVEL=iou_tile gds views` | the tile's GDS, LEF, Liberty per corner, netlist and SPEF in build/iou_tile/ |
| `make -f flow/Makefile top_gds top_views` | the same for the top, on the tile's views |
| `make handoff` | after `make signoff`: both levels' hand-off folders in build/handoff/ with a manifest of checksums and measured figures |
| `make -f flow/Makefile LEVEL=iou_tile routed_image` | pictures of the routed tile and its clock nets |
| `make -f flow/Makefile top_routed_image` | pictures of the routed top and its clock nets |
| `make tables` | regenerate the ROM tables and the bench vectors from the model |

`build/` holds every output; link it to a cache folder if you like, since
stages rebuild from the content of their inputs.

## Verification

The bench (tb/) checks every output beat against the model under sustained
traffic, backpressure, frame shapes, configuration changes and every reset
alone and together at the minimum length, swept across the clock-crossing
handshakes. Mutants: nms_top 29 of 30 and 20 of 20 in control logic with the
top's bench, iou_tile 28 of 30 and 20 of 20 with its own bench. The survivors
that remain cannot be reached from either level's ports; tb/README.rst gives
the reason for each. Coverage of the RTL
by the bench is 100% of lines and 99.7% of branches before the two stated
exclusions; signoff's coverage check runs in CI at both levels.

## Repository

| folder | contents |
|---|---|
| rtl/ | SystemVerilog: common wrappers and arithmetic, tile, top |
| model/ | bit-exact Python model and table generator |
| tb/ | top-level testbench and its vector generator |
| tests/ | model tests, unit benches, cmax latency, four-state reset test, CI script, simulation models of the macros |
| constraints/ | SDC per level and mode |
| flow/ | Yosys and OpenROAD stages, per-level settings and checks |
| designs/, signoff/ | signoff's design descriptions and configurations; locked limits; pending rows |
| doc/ | specification, interface, integration notes, design review, pictures |
| runs/ | run table and records |
