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

*`nms_top` after placement (run top-05, before the RTL freeze), 724.9 x 145.0 um: the top's logic and
the two SRAM tiers in the west region, the spine along the north edge, and the
eight tiles in one row. The tile's own placement, with its bit slices, is in
[doc/images/iou_tile_placed.png](doc/images/iou_tile_placed.png).*

## Status

The design is **not signed off**. The RTL is frozen at commit 688313e. The
tile is routed, has its GDS and hand-off views, and has had a whole
`signoff run` (run tile-12), which misses only on setup (-6.8 ps at one
port register), the port registers' clock skew and the clock slew at four
pins. The top has a balanced
clock tree (1,157 hold buffers in all, against 12,555 on the builder's tree
alone) and a global route without overflow (run top-07). Its detailed route
has not finished: two attempts reached 35 router violations after eight
passes and were stopped by the kernel in the ninth, which grew past 47 GB.
The route now ends before that pass. The top has no GDS or
whole sign-off run yet.

Closed:
- Bit-exact Python model of the whole block, with its table generator and 49
  tests.
- Full RTL of both levels at full size (IOU_LANES = 1, chosen after trial
  synthesis, see doc/plan.rst "Lane count"), frozen at commit 688313e. From
  there an RTL change needs a reason from a report, a review or a failing
  test.
- Top-level testbench of 12 runs written from the specification; signoff's
  lock, design, bench, coverage and mutants checks pass at both levels in CI.
- Unit tests of every unit against the model, the cmax latency bench, and a
  four-state reset simulation in Icarus.
- Constraints for both levels and modes; our own flow from synthesis to GDS
  and views, with content-hash stages, bit-slice placement, scan stitching by
  clock, clock tree, routing, a timing ECO by threshold-voltage swaps, fill
  and GDS.
- Tile: routed with no router violation, clean under signoff's DRC deck,
  static IR drop 0.30% (run tile-12), GDS, LEF, Liberty for SS, TT and FF
  (each written in a session of its own), netlist and SPEF. A routing ECO
  stage (inserted and resized cells, only their nets routed again) closed the
  34 open nets, which the swap ECO's global router had left without wires,
  hold in both modes (+4.0 ps) and the 22 slew pins (run tile-12).
- Top clock tree: delay chains on early leaf groups and tile pins, scan
  chains reordered by clock leaf after the tree, and HB delay cells for hold
  repair (doc/plan.rst "Top clock tree"); M4 tracks and ports on the SRAM
  pins' grid, without which the router found no path to the SRAMs (run
  top-07).
- Own checks, each seen to fail on a bad input: scan shift through every
  chain (passes on the routed tile's four chains of 1,471 to 1,472 flops, and
  on all eight chains of the stitched top, before its tree, with the routed
  tile inside), SLVT share
  and clock insertion, and the floorplan targets after routing (every one of
  the 5,351 scripted registers on its slot). A structural check of the scan
  ports (tests/scan_paths) proves on a netlist the functional mode's false
  paths on them: the scan inputs reach only SI pins, every SE pin follows
  scan_en, and every scan flop lies on exactly one chain (passes on the routed
  tile and on the top's clock-tree netlist). Flat timing across the levels
  (tests/flat_timing) is written but has run only on the tile, since the top
  has no final netlist.

Open (each with its figure in signoff/pending):
- Tile: setup -6.8 ps at SS on one input path into port_area[11], whose
  register has the latest clock of the port registers; port-register skew
  58.8 ps against 44.45 ps; clock slew 69.1 ps against 60 ps at four pins
  (run tile-12). The three share one clock leaf, which a routing ECO on the
  data paths cannot mend.
- The top was placed and routed on the views of run tile-10; its sign-off
  will read those of run tile-12.
- Top: a finished detailed route (now ending before the ninth pass), then
  GDS, views, flat timing across the levels, the top's scan shift and scan
  port checks on its final netlist, and its whole sign-off run. After global
  route, setup reads -258.6 ps at SS before any repair there, mostly on
  clock-gate enables whose gates are clocked about 400 ps ahead of the
  registers that drive them (run top-07).
- The top's cell count (about 58,600 after synthesis) is over three times
  the architecture's first estimate, which made the spine 21.33 um tall
  instead of 14 um.
- Surviving mutants listed under "Verification".

## Targets and measured results

| target | specification | measured | from |
|---|---|---|---|
| tile setup at SS (5% OCV, 27 ps uncertainty), routed | slack at least 0 | -6.8 ps func (3 endpoints) | run tile-12, signoff |
| tile hold at FF, routed | slack at least 0 | +4.0 ps func and shift | run tile-12, signoff |
| top setup and hold | slack at least 0 | not detail-routed; after global route -258.6 ps setup at SS before repair, hold +1.7 ps after 1,157 hold buffers | run top-07 |
| rescore cycles x IoU lanes | at most 8,192 | 8,160 x 1 | bench `+test=workload`, `FIGURE rescore_cycles 8160` |
| cmax latency | at most 10 cycles | 8 | tests/cmax_latency |
| tile utilization | 58% | 59.2% routed (54.7% placed) | run tile-12 |
| SLVT share | at most 32% of cells | tile 3.1% routed, top 0.8% after global route | runs tile-12 (check_targets), top-07 |
| outline | 5:1 | 5.00:1 (724.9 x 145.0 um) | run top-06 |
| channels between tiles | at most 10 um | 5.4 um | run top-06 |
| tile cells | about 26,000 | 22,762 after synthesis, 28,185 routed | run tile-12 |
| top cells | about 18,000 | 58,596 after synthesis | run top-06 |
| bit slices | every scripted register within one row and 2 um of its slot after routing | 5,351 of 5,351 on their slots in the routed tile, which all eight copies share | run tile-12 (check_floorplan on 6_final.odb) |
| tile clock | skew and insertion (no budget in the plan) | insertion 258 to 376 ps, skew 118 ps at SS | run tile-12 (check_targets) |
| static IR drop | 0.5% tile, 1.5% top | tile 0.30%; top not run | run tile-12, signoff |
| tile power, workload at 889 ps, TT | | 5.43 mW | run tile-12, signoff |
| SIGNOFF PASS at both levels | | tile: SIGNOFF OPEN (24 checks pass; slack and clocks open); top: no whole run | run tile-12 (recorded in runs/signoff.csv) |

The figures come from the runs named, on the RTL of commit 688313e; each
run has a record in [runs/](runs/README.rst), and runs/signoff.csv holds the
tile's whole sign-off run (run tile-12). Run tile-12 continued from the swap
ECO database of run tile-10 with the routing ECO stage of the commit that
records it. Run top-07 took its floorplan through global route from commit
19eece8 and its route from commit 2b2a730, on the views of run tile-10.
Figures from the top's runs that involve the SRAMs rest on their
typical-only views and are estimates.

## Building and testing

Tools: the `signoff` command installed on this machine (the project's
sign-off; only SIGNOFF PASS counts), Yosys with read_slang, OpenROAD,
Verilator, Icarus Verilog, KLayout, Python 3 with pytest, and the ASAP7
platform under `$FLOW_HOME/platforms/asap7`.

| command | what it does |
|---|---|
| `make ci` | the test command: model and unit tests, signoff lock, design, bench, coverage and mutants at both levels, the tile flow through placement with its checks, early signoff on the placed tile and on the top's netlist (about 20 minutes) |
| `make test` | model and unit tests only |
| `make bench` | signoff's design and bench checks on both levels |
| `make place` | both levels through placement (`NUM_THREADS`, default 4) |
| `make signoff` | both levels from an empty build to GDS and views, then signoff and our own checks (hours, outside CI) |
| `make -f flow/Makefile LEVEL=iou_tile gds views` | the tile's GDS, LEF, Liberty per corner, netlist and SPEF in build/iou_tile/ |
| `make -f flow/Makefile top_gds top_views` | the same for the top, on the tile's views |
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
