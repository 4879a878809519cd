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

<img src="doc/images/iou_tile_placed.png" width="200" alt="iou_tile after placement: bit slices of the column store and lane registers">

*`iou_tile` after placement (run tile-06), 68.04 x 121.5 um; the coloured bands
are the bit slices of the column store and the lane pipeline.*

## Status

The design is **not signed off**. RTL, model, testbench, constraints and the
flow through placement exist for both levels. The tile is placed within the
timing target; the top is placed but not closed. No level has been routed, and
no full `signoff run` has been made yet.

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
- The top's placement misses the timing and routability targets (see runs/),
  and its cell count (about 58,000) is over three times the architecture's
  first estimate, which forced a taller spine.
- Scan stitching, clock trees, routing, GDS, hand-off views, IR drop, DRC and
  LVS, and the full `signoff run` at each level.
- Flat timing across the hierarchy and the scan shift simulation.
- RTL freeze and coverage in CI.
- Surviving mutants listed under "Verification".

signoff/pending lists every check that is known to miss, with its figure.

## Targets and measured results

| target | specification | measured | from |
|---|---|---|---|
| core clock, tile placed at SS (5% OCV, 27 ps uncertainty, scan flops) | WNS within 45 ps of 889 ps | WNS -17.7 ps, TNS -0.046 ns | run tile-06 |
| core clock, top placed at SS | WNS within 45 ps of 889 ps | not met, see runs/README.rst | runs top-02 to top-04 (estimates: SRAM views are typical-only) |
| rescore cycles x IoU lanes | at most 8,192 | 8,160 x 1 | bench `+test=workload`, `FIGURE rescore_cycles 8160`, `FIGURE iou_lanes 1` |
| cmax latency | at most 10 cycles | 8 | tests/cmax_latency |
| tile utilization | 58% | 57.4% | run tile-06 |
| SLVT share | at most 32% of cells | tile 13.9% | run tile-06 |
| outline | 5:1 | 5.00:1 (724.9 x 145.0 um) | run top-03 |
| channels between tiles | at most 10 um | 5.4 um | run top-03 |
| tile cells | about 26,000 | 24,639 after synthesis, 27,948 placed | tile synthesis, run tile-06 |
| top cells | about 18,000 | about 58,000 after synthesis | run top-03 |
| bit slices | every scripted register within one row and 2 um of its slot after routing | 5,156 registers on their slots after placement; not routed | run tile-06 |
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
handshakes. Mutants: both levels pass the bars. Survivors at the time of
writing are an inverted reset value of the framing flag `first_anchor`, the
enable of one histogram bin that no bench score reaches, bit 12 of the
dropped-survivor counter, and four in the tile (a clock-gate clock pin, the
lane drain enable, the finish-valid reset and the load decode); they are
being answered with better tests.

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
