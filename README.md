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

<img src="doc/images/nms_top_placed.png" width="800" alt="nms_top after placement: west region with the SRAM tiers, spine along the north edge, eight tiles">

*`nms_top` after placement (run top-08), 724.9 x 145.0 um: the top's logic and
the two SRAM tiers in the west region, the spine along the north edge, and the
eight tiles in one row. The tile's own placement, with its bit slices, is in
[doc/images/iou_tile_placed.png](doc/images/iou_tile_placed.png), and the
routed tile of run tile-15 and its clock nets are in
[doc/images/iou_tile_routed.png](doc/images/iou_tile_routed.png) and
[doc/images/iou_tile_clock.png](doc/images/iou_tile_clock.png). The routed top
of run top-13 and its clock nets, the trunk along the spine among them, are
in [doc/images/nms_top_routed.png](doc/images/nms_top_routed.png) and
[doc/images/nms_top_clock.png](doc/images/nms_top_clock.png).*

## Status

The design is **not signed off**. The RTL is frozen at commit 688313e, with
one change since, made for a sign-off check. The tile signs off: run tile-15
ends its whole `signoff run` in SIGNOFF PASS (setup +0.62 ps, hold +0.42 ps,
static drop 0.28% and 0.30%). The top's last whole sign-off run is run
top-13 (SIGNOFF FAIL), the first on the planned clock trunk: 25 checks
pass, among them routing, lvs, drc, macros, rtl, ir, levels and the port
skew check, and setup (-66.4 ps on the
row bus to the far tiles), hold (-21.8 ps inside the spine), shift setup on
`scan_en` (-39.0 ps), clock slew on 95 pins and one signal pin remain. Its
scan chains 4 to 6 were cut by a flow fault (a stale chain file), which the
flow now catches, so run top-13 is no hand-off candidate and its
`structure` check fails.

Closed:
- Bit-exact Python model of the whole block, with its table generator and 49
  tests.
- Full RTL of both levels at full size (IOU_LANES = 1, chosen after trial
  synthesis, see doc/plan.rst "Lane count"), frozen at commit 688313e. One
  change since: the output unit's beat queue is a packed array (run top-07).
- Top-level testbench of 12 runs written from the specification, and a
  testbench of the tile's own ports (tb/iou_tile_tb.sv) that signoff uses for
  the tile: mutants 28 of 30 and 20 of 20 in control logic. Lock, design,
  bench, coverage and mutants pass at both levels in CI.
- Unit tests of every unit against the model, the cmax latency bench, and a
  four-state reset simulation in Icarus.
- Constraints for both levels and modes. The flow repairs each mode in a
  session of its own (shift-mode hold on the scan pins only), pins every
  stage to eight threads, rebuilds each stage of both levels from the
  content of its inputs, and finishes from a threshold-voltage swap ECO that
  keeps every wire.
- Tile (run tile-15): SIGNOFF PASS, routed with no router or deck violation,
  its routing inside the side margins that the top's channels use, GDS, LEF,
  Liberty for SS, TT and FF, netlist and SPEF. Port window 14.9 ps, clock
  slew 35.5 ps, power 11.72 mW at the tile bench's workload.
- The views take off what a tap adds by timing the tile's clock pin as one
  lumped capacitance; the tile's Liberty then agrees with flat timing
  within 3.72 ps on every interface pin of run top-11 at SS and FF.
- Top (runs top-11 and top-13): routed with no violation in under 2 h at
  26.4 GB at most, IR drop 1.11% (VDD) and 0.67% (VSS) against 1.5%, and
  the routing, lvs, drc, macros, rtl and levels checks pass.
- Top clock tree: the planned trunk along the spine, fed at the middle of the
  tile row, with a tap per tile (doc/plan.rst "Top clock tree"). Sign-off's
  port skew check passes on it (run top-13; 107.2 ps in run top-11), and
  after the swap ECO the worst setup paths are the row bus's, no longer the
  front end's.
- Own checks, each seen to fail on a bad input: scan shift through every
  chain, the scan port check, SLVT share and clock insertion, floorplan and
  bit-slice targets (tile and all eight tiles in the top), flat timing, the
  tile's Liberty against flat timing, the power split, the hand-off
  manifest, and the scan_en tree's own stops.

Open (each with its figure in signoff/pending):
- Top timing (run top-13): setup -66.4 ps at SS on 53 endpoints, on the row
  bus from the west region to tiles 6 and 7; hold -21.8 ps at FF on 24
  endpoints inside the spine; shift setup -39.0 ps where `scan_en` reaches
  the far tiles through the chain that placement's repair builds. Placement
  now builds a tree for `scan_en` (766 ps to the far tile instead of
  3,315 ps, at placement), not yet in a routed run.
- Top scan chains 4 to 6 cut in run top-13 (the reorder read a chain file
  of an earlier run; fixed and checked in the flow, not yet in a routed run).
- Top clocks: clock slew 114.7 ps at TT on 95 pins, on leaf nets that span
  up to 151 um along the spine; the west region reads 91.0 ps of skew at the
  tree stage against the plan's 50 ps.
- Top signal slew: one pin at 0.325 ns (the row bus's INVx3).
- The tile's Liberty against flat timing: within 3.72 ps on run top-11, but
  12.00 ps on run top-13, whose taps drive a spine branch besides the tile
  pin that the views assume alone (6.74 ps with the views as first written).
- Tile skew over all registers 102.2 ps against the plan's 50 ps.
- Surviving mutants listed under "Verification".

## Targets and measured results

| target | specification | measured | from |
|---|---|---|---|
| tile setup at SS (5% OCV, 27 ps uncertainty), routed | slack at least 0 | +0.62 ps (func SS) | run tile-15, signoff |
| tile hold at FF, routed | slack at least 0 | +0.42 ps (func and shift FF) | run tile-15, signoff |
| top setup, routed | slack at least 0 | -66.4 ps at SS (func, 53 endpoints); shift -39.0 ps (2 endpoints) | run top-13, signoff |
| top hold, routed | slack at least 0 | -21.8 ps at FF (func and shift), -4.1 ps at TT | run top-13, signoff |
| rescore cycles x IoU lanes | at most 8,192 | 8,160 x 1 | bench `+test=workload`, `FIGURE rescore_cycles 8160` |
| cmax latency | at most 10 cycles | 8 | tests/cmax_latency |
| tile utilization | 58% | 59.2% routed | run tile-15 (finish) |
| SLVT share | at most 32% of cells | tile 3.2%, top 0.8% (routed) | runs tile-15 and top-13 (check_targets) |
| outline | 5:1 | 5.00:1 (724.9 x 145.0 um) | run top-08 (top_check) |
| die area | tile at most 8,360 um2, top at most 106,200 um2 | tile 8,266.9 um2; top 105,103 um2 | runs tile-15 and top-13, signoff |
| channels between tiles | at most 10 um | 5.4 um | run top-08 (top_check) |
| pin sides | NPU stream on the north edge's west third; detection stream and register port on the west edge; none east or south | 229 pins west, 260 north, none east or south | run top-08 (top_check) |
| tile cells | about 26,000 | 22,762 after synthesis, 28,119 routed | run tile-15 |
| top cells | at most 117,000 (sign-off ceiling) | 58,582 after synthesis, 61,920 routed (without fill and taps) | run top-13 (check_targets) |
| bit slices | every scripted register within one row and 2 um of its slot after routing | 5,351 of 5,351 in the routed tile | run tile-15 (check_floorplan on 6_final.odb) |
| tile clock | port window 44.45 ps, slew 60 ps at TT; plan: skew 50 ps at SS | port window 14.9 ps, slew 35.5 ps; insertion 262.0 to 364.2 ps, skew 102.2 ps at SS | run tile-15 (signoff, check_targets) |
| top clock | plan: see doc/plan.rst "Top clock tree"; port registers 44.45 ps, clock slew 60 ps at TT | clk 740.3 to 957.0 ps (skew 216.7 ps), cfg_clk 90.2 to 111.5 ps, at SS; port skew passes; clock slew 114.7 ps on 95 pins | run top-13 (check_targets, signoff) |
| static IR drop | 0.5% tile, 1.5% top | tile 0.28% VDD, 0.30% VSS (11.72 mW, tile bench workload); top 1.11% VDD, 0.67% VSS (estimate) | runs tile-15 and top-13, signoff |
| power, workload at 889 ps, TT | | tile 11.72 mW (tile bench); top 138.7 mW with every tile at the tile bench's 11.72 mW (upper estimate) | runs tile-15 and top-13, signoff |
| SIGNOFF PASS at both levels | | tile: SIGNOFF PASS; top: SIGNOFF FAIL | runs tile-15 and top-13 (runs/signoff.csv) |

The figures come from the runs named; each run has a record in
[runs/](runs/README.rst), and runs/signoff.csv holds both levels' latest
whole sign-off runs. Run tile-15 was built on the frozen RTL from the
floorplan on, with the flow of commit e6a5ef9 up to its route and of commit
43ac0ca from its ECO on (the record lists what changed during the run);
its sign-off run was recorded in commit 43ac0ca. Run top-13 reuses run
top-11's stitched placement (flow of commit 3a3492a, run tile-15's LEF and
run tile-14's Liberty); its tree and routes come from the flow of commit
9c7a8a1, its ECO from that commit with the tile views of commit 927a120,
and its finish and GDS from commit d1d023d. Its sign-off run was recorded
in runs/signoff.csv in commit 5a3dfd3. Run top-11's figures are in its
record.
Figures from the top's runs that involve the SRAMs rest on their
typical-only views and are estimates.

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
