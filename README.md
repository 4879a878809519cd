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

*The routed `nms_top` of run top-21, 724.9 x 145.0 um. Its clock nets are in
[doc/images/nms_top_clock.png](doc/images/nms_top_clock.png), and the routed
tile of run tile-16 in [doc/images/iou_tile_routed.png](doc/images/iou_tile_routed.png).*

## Status

The design is **not signed off**. The tile signs off: run tile-16 ends its
whole `signoff run` in SIGNOFF PASS, and runs tile-17 to tile-19 rebuilt
it from synthesis in clean checkouts and repeated its stage and sign-off
figures (run tile-17 also its netlist and parasitics), SIGNOFF PASS. The top of record
is now run top-21, the release build's top: placed from synthesis in a
clean clone with an empty build folder on run tile-18's views, with the
clock tree balanced on its registers' median arrival
([its record](runs/top-21-release-build.rst)). Its whole sign-off run ends
in SIGNOFF FAIL: 27 checks pass, among them drc, lvs, routing, clocks, ir
and power, and three misses of a few picoseconds stay, each with its cause
(under this commit's pending rows the same figures would read SIGNOFF OPEN; not run again):
- setup at SS: -1.02 ps at one endpoint (`s_axis_tdata[144]` to
  `u_front_end.beat1[144]`), read as 0.0 ps by the flow's own extraction;
- hold at FF: -1.03 ps at one endpoint in both modes (`m_axis_tready` to
  `u_back_end.u_output_unit.entry_last[1]`), four RVT cells that no swap
  can slow; a delay cell needs the routing ECO, which the flow does not
  run;
- signal slew: 3 pins at up to 0.3284 ns against 0.32 ns at SS, on one
  net (`u_back_end.u_spine.row_centre[94]`) that an INVx1 drives 78 um
  along the spine; the run had no pending row for it (it has one now).

Run top-18's two misses are gone: hold between the trunk's branches
(-8.45 ps) and clock slew behind a cloned clock gate (99.6 ps), and so is
the clock tree's skew between the west region's gated and ungated
registers (review item C-R5), which had cost run top-19 its global route
(-110.4 ps). Every own check that ran on run top-21 passes but flat timing, which
reads the same two endpoints (-1.2 ps setup, -1.0 ps hold), and the power
split, whose sum of the tiles' and SRAMs' power misses sign-off's macro
figure by 0.0105 mW against its 0.01 mW tolerance (rounding; see the
run's record). The tile input pins, which run top-18 drove over 0.32 ns
at two pins by our own check, now read 231.5 ps at worst.

The target check now holds the plan's clock skew budgets at both levels
(doc/plan.rst "Tile clock tree" and "Top clock tree"). The tile meets its
50 ps with a spread of 32.8 ps (run tile-19, routed). Run top-21's database
was lost with the machine's build cache before its skew could be judged,
and its rebuild, run top-22, repeated it stage by stage to the global route
but had not finished its detailed route when this stop ended. On that
global-route database, with placement-parasitic estimates, the facing
budget (44.45 ps) and the spine stage budget (50 ps) pass and the west
region reads 65.4 ps against 50 ps (estimate; [its record](runs/top-22-skew-budgets-estimate.rst)).

Closed:
- Bit-exact Python model, full RTL of both levels (frozen at commit 688313e,
  two changes since, each for a sign-off finding), the top's testbench and
  the tile's own testbench, unit tests, and signoff's lock, design, bench,
  coverage and mutants at both levels in CI.
- Tile (run tile-16, rebuilt as runs tile-17 to tile-19): SIGNOFF PASS,
  with GDS, LEF, Liberty per corner, netlist and SPEF; its registers' late
  clock arrivals spread 32.8 ps without derates, and the target check holds
  that to the plan's 50 ps (run tile-19).
- Top (run top-21): routed with no violation (6 passes), setup met by the
  swap ECO on the flow's extraction; among the checks that pass are drc,
  lvs, routing, clocks (slew, skew and port skew), ir, power, macros, rtl
  and structure.
- The top's clock tree: a trunk along the spine with a tap per tile, the
  west region's and the spine's subtrees balanced on their median sink.
- Scan shift through all eight chains of the routed top, tiles included,
  the scan port check, the bit slices of all eight tiles and the floorplan
  checks pass on run top-21; the tile's Liberty agrees with flat timing
  within 2.67 ps on every interface pin.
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
- Top setup (-1.02 ps), hold (-1.03 ps) and signal slew (3 pins), above,
  each under a pending row for its own item.
- Top clock skew in the west region: 65.4 ps against the plan's 50 ps on
  run top-22's global-route estimates; no routed figure yet (the next run
  is run top-22's detailed route, about four hours on this machine, and its
  target check). The spread is there from the tree stage: the trunk script
  balances whole subtrees on their median, and the builder's tree inside
  the box decoder lane gate's subtree alone spreads 59.7 ps. Balancing the
  leaves inside the large subtrees, as the tile's tree script does, is the
  repair; it is not built yet.
- Flat timing fails on the same two endpoints as sign-off, and the hand-off
  manifest refuses a failed own check, so `make handoff` on run top-21's
  build would now write only `manifest.incomplete.toml`.
- The power split check's tolerance (0.01 mW) is tighter than the
  rounding of the figures it adds up; it fails on run top-21 by 0.0105 mW.
- The routing ECO stage (repairs on the routed database with new routes
  for the nets it changes) has not finished on a top (runs top-16 and
  top-18: DRT-1231); the top finishes from the swap ECO, which cannot add
  delay.
- Release 1.0 (`make signoff` and `make handoff` from an empty build
  folder, `signoff run --release`) waits for a top that signs off. Run
  top-21 is the release build's top; its tile and top were built from an
  empty build folder with the commands of `make signoff`, run stage by
  stage.

## Targets and measured results

| target | specification | measured | from |
|---|---|---|---|
| tile setup at SS (5% OCV, 27 ps uncertainty), routed | slack at least 0 | +0.41 ps | run tile-16, signoff |
| tile hold at FF, routed | slack at least 0 | +2.38 ps | run tile-16, signoff |
| top setup, routed | slack at least 0 | -1.02 ps at SS (func, 1 endpoint, open), +332.4 ps (shift) | run top-21, signoff |
| top hold, routed | slack at least 0 | -1.03 ps at FF in both modes (1 endpoint, open) | run top-21, signoff |
| rescore cycles x IoU lanes | at most 8,192 | 8,160 x 1 | bench `+test=workload` |
| cmax latency | at most 10 cycles | 8 | tests/cmax_latency |
| tile utilization | 58% | 58.6% routed | run tile-16 (check_floorplan) |
| SLVT share | at most 32% of cells | tile 3.5%, top 0.3% (170 of 64,898) | runs tile-16 and top-21 (check_targets) |
| outline and channels | 5:1, channels at most 10 um | 5.00:1 (724.9 x 145.0 um), 5.4 um | run top-21 (top_check) |
| die area | tile at most 8,360 um2, top at most 106,200 um2 | tile 8,266.9 um2; top 105,103 um2 | runs tile-18 and top-21, signoff |
| cells | tile about 26,000; top at most 117,000 | tile 28,021 placed; top 64,912 placed (54,760 as sign-off counts them, buffers and ties aside); 289,080 placed at both levels, fill aside | runs tile-18 and top-21, flow logs and signoff |
| bit slices | scripted registers on their slots after routing | 5,351 of 5,351 in the routed tile | run tile-16 |
| tile clock | port window 44.45 ps, slew 60 ps at TT; plan: skew over all registers 50 ps at SS | port skew 17.7 ps, slew 47.2 ps; skew (late arrivals without derates) 303.8 to 336.6 ps, 32.8 ps, judged | runs tile-16 and tile-19 (signoff, check_targets) |
| top clock | port registers 44.45 ps, clock slew 60 ps at TT | port skew 25.5 ps at SS; clock slew 57.6 ps at TT, no pin over; late arrivals 783.5 to 868.8 ps at SS without derates (spread 85.3 ps; run top-18: 146.8 ps) | run top-21 (signoff, check_targets) |
| top clock skew, plan | tile port registers against the registers facing them 44.45 ps; west region and neighbouring spine stages 50 ps; at SS | facing 27.2 to 39.4 ps; west region 65.4 ps (over); spine stages 15.5 to 47.5 ps; on placement-parasitic estimates of the global-route database, not routed (estimate) | run top-22 (check_skew) |
| static IR drop | 0.5% tile, 1.5% top | tile 0.27%; top 1.11% (7.78 mV, VDD; VSS 0.67%), estimate | runs tile-16 and top-21, signoff |
| power at the workload, TT | | tile 11.60 mW; top 139.0 mW with every tile at the tile run's 11.60 mW (upper estimate) | runs tile-18 and top-21, signoff |
| SIGNOFF PASS at both levels | | tile: SIGNOFF PASS; top: SIGNOFF FAIL (slack, electrical; clocks on its stale pending row only) | runs tile-18, tile-19 and top-21 (runs/signoff.csv for tile-18 and top-21) |

Runs tile-18 and top-21 are the release build: a clean clone of this
repository with an empty build folder, the tile from synthesis with commit
33215f9 (`make -f flow/Makefile LEVEL=iou_tile gds views`, then its whole
`signoff run`, SIGNOFF PASS with run tile-16's figures), the top's
synthesis with commit 33215f9 and every later top stage with commit
bc09833 (`make -f flow/Makefile top_gds top_views top_power_sources`,
then its whole `signoff run`); both levels' figures are in
runs/signoff.csv. The tile's own-check figures (clock arrivals, slot placement) are run
tile-16's; runs tile-17 and tile-18 repeated its stage and sign-off
figures. Run tile-19 rebuilt the tile with commit 4686cfd and repeated them
again (SIGNOFF PASS); its target check gave the tile's skew figure above.
Run top-22, on run tile-19's views, repeated run top-21 to the global route;
the top's skew budget figures are its estimates. Each run has a record in
[runs/](runs/README.rst).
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
