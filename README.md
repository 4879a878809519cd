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

*`nms_top` after placement (run top-05), 724.9 x 145.0 um: the top's logic and
the two SRAM tiers in the west region, the spine along the north edge, and the
eight tiles in one row. The tile's own placement, with its bit slices, is in
[doc/images/iou_tile_placed.png](doc/images/iou_tile_placed.png).*

## Status

The design is **not signed off**. RTL, model, testbench, constraints and the
flow through placement exist for both levels. The tile is placed within the
timing target at placement, and the top at placement and global route. The
tile also has its scan chains stitched, a clock tree and a global route (runs
tile-07 to tile-09), but its detailed routing has not converged yet, so no
level has a routed database or GDS and no whole `signoff run` has been made.

Closed:
- Bit-exact Python model of the whole block, with its table generator and 49
  tests.
- Full RTL of both levels at full size (IOU_LANES = 1, chosen after trial
  synthesis, see doc/plan.rst "Lane count").
- Top-level testbench of 12 runs written from the specification; it passes on
  the RTL under `signoff run --only lock,design,bench,mutants` at both levels.
- Unit tests of every unit against the model, the cmax latency bench, and a
  four-state reset simulation in Icarus.
- Constraints for both levels and modes; our own flow through placement with
  content-hash stages, bit-slice placement, scan swap and the tile's abstract.

Open:
- The top's cell count (about 58,000) is over three times the architecture's
  first estimate, which made the spine 21.33 um tall instead of 14 um. Three
  RTL paths close at about zero slack and need margin before the clock tree:
  the spine registers' reset (one cycle across the die), the box decoder's
  counter decode, and two reciprocal product stages in the decoder (run
  top-05).
- The tile's detailed routing (16,465 violations after the first pass, run
  tile-09) and its setup at global route (-53.5 ps, the lane's quotient
  product); the top's scan stitching and clock tree; routing, GDS, hand-off
  views, IR drop, DRC and LVS, and the whole `signoff run` at each level.
- Flat timing across the hierarchy and the scan shift simulation.
- RTL freeze and coverage in CI.
- Surviving mutants listed under "Verification".

signoff/pending lists every check that is known to miss, with its figure.

## Targets and measured results

| target | specification | measured | from |
|---|---|---|---|
| core clock, tile placed at SS (5% OCV, 27 ps uncertainty, scan flops) | WNS within 45 ps of 889 ps | WNS -17.7 ps, TNS -0.046 ns | run tile-06 |
| core clock, top placed at SS | WNS within 45 ps of 889 ps | WNS +0.2 ps placed; +0.01 ps after repair at global route, 0 overflow | runs top-04, top-05 (estimates: SRAM views are typical-only) |
| rescore cycles x IoU lanes | at most 8,192 | 8,160 x 1 | bench `+test=workload`, `FIGURE rescore_cycles 8160`, `FIGURE iou_lanes 1` |
| cmax latency | at most 10 cycles | 8 | tests/cmax_latency |
| tile utilization | 58% | 57.4% | run tile-06 |
| SLVT share | at most 32% of cells | tile 13.9%, top 0.4% | runs tile-06, top-05 |
| outline | 5:1 | 5.00:1 (724.9 x 145.0 um) | run top-03 |
| channels between tiles | at most 10 um | 5.4 um | run top-03 |
| tile cells | about 26,000 | 24,639 after synthesis, 27,948 placed | tile synthesis, run tile-06 |
| top cells | about 18,000 | 57,986 after synthesis | run top-04 |
| bit slices | every scripted register within one row and 2 um of its slot after routing | 5,156 registers on their slots after placement; not routed | run tile-06 |
| tile after clock tree and global route | WNS within 45 ps, hold met at FF | WNS -53.5 ps, hold -3.9 ps on some scan inputs, skew 96 ps | runs tile-08, tile-09 |
| static IR drop | 0.5% tile, 1.5% top | not run | |
| SIGNOFF PASS, both levels | | not run | |

The figures come from the commit that carries this README and from the runs
named; each run has a record in [runs/](runs/README.rst).

## Building and testing

Tools: the `signoff` command installed on this machine (the project's
sign-off; only SIGNOFF PASS counts), Yosys with read_slang, OpenROAD,
Verilator, Icarus Verilog, KLayout, Python 3 with pytest, and the ASAP7
platform under `$FLOW_HOME/platforms/asap7`.

| command | what it does |
|---|---|
| `make ci` | the test command: model and unit tests, signoff lock, design, bench and mutants at both levels, the tile flow through placement with its checks, early signoff on the placed tile and on the top's netlist (about 20 minutes) |
| `make test` | model and unit tests only |
| `make bench` | signoff's design and bench checks on both levels |
| `make place` | both levels through placement (`NUM_THREADS`, default 4) |
| `make tables` | regenerate the ROM tables and the bench vectors from the model |

`build/` holds every output; link it to a cache folder if you like, since
stages rebuild from the content of their inputs.

## Verification

The bench (tb/) checks every output beat against the model under sustained
traffic, backpressure, frame shapes, configuration changes and every reset
alone and together at the minimum length, swept across the clock-crossing
handshakes. Mutants: nms_top 29 of 30 and 20 of 20 in control logic, iou_tile
28 of 30 and 18 of 20. The five survivors that remain cannot be reached from
nms_top's ports; tb/README.rst gives the reason for each. Coverage of the RTL
by the bench is 100% of lines and 99.7% of branches before the two stated
exclusions (signoff --only coverage, not yet in CI).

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
