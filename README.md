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
[doc/images/iou_tile_placed.png](doc/images/iou_tile_placed.png).*

## Status

The design is **not signed off**. The RTL is frozen at commit 688313e, with
one change since, made for a sign-off check (see below). Both levels were
built again from an empty build folder on that RTL: they are
routed, have their GDS and hand-off views, and have had a whole
`signoff run`: the tile in run tile-13 (SIGNOFF OPEN: 24 checks pass;
setup -17.3 ps and hold -4.6 ps, the port registers' clock skew and the
clock slew at two pins) and the top in run top-08 (SIGNOFF FAIL: setup
-145.4 ps at SS, hold, clock and signal slew, static IR drop 4.37%, 29
router violations with two shorts, the tile LEF that the top
was routed with, the RTL check's register comparison and size, listed below; the
DRC deck finds nothing on the top). Run
top-08 took the top's setup from -497 ps (run top-07) to -145.4 ps, with the
clock trunks on M4 to M7 and a stronger last buffer on the clock tree's
delay chains. Flat timing across the levels, the scan shift through all
chains, the scan port check and the floorplan and target scripts ran on
both final databases.

Closed:
- Bit-exact Python model of the whole block, with its table generator and 49
  tests.
- Full RTL of both levels at full size (IOU_LANES = 1, chosen after trial
  synthesis, see doc/plan.rst "Lane count"), frozen at commit 688313e. From
  there an RTL change needs a reason from a report, a review or a failing
  test. One change since: the output unit's two-entry beat queue is a packed
  array, because signoff's RTL check could not map the memory that Yosys
  inferred from the unpacked one, whose entries load on different clocks
  (run top-07); with it the check runs to the end (run top-08).
- Top-level testbench of 12 runs written from the specification; signoff's
  lock, design, bench, coverage and mutants checks pass at both levels in CI.
- Unit tests of every unit against the model, the cmax latency bench, and a
  four-state reset simulation in Icarus.
- Constraints for both levels and modes; our own flow from synthesis to GDS
  and views, with content-hash stages, bit-slice placement, scan stitching by
  clock, clock tree, routing, a timing ECO by threshold-voltage swaps, a
  routing ECO, fill and GDS.
- Tile (run tile-13): routed with no router violation, clean under
  signoff's DRC deck, static IR drop 0.30%, no signal slew miss, GDS, LEF,
  Liberty for SS, TT and FF, netlist and SPEF; 24 sign-off checks pass.
- Top (run top-08): routed with no open net, GDS with the tile's GDS merged,
  views; in its whole sign-off run lock, design, bench, coverage, mutants,
  gatesim, equiv, placement, grid, structure, crossings, power, corners,
  parasitics, sdc, constrained and exceptions pass. The power grid's V6
  stacks now have a cut pitch, and the shift SDC's bound on scan_en to the
  cfg_clk flops holds (both were open after run top-07).
- Top clock tree: delay chains on early leaf groups and tile pins, scan
  chains reordered by clock leaf after the tree, HB delay cells for hold
  repair (doc/plan.rst "Top clock tree"), and clock trunks on M4 to M7 from
  the global route on (run top-08).
- Own checks, each seen to fail on a bad input: scan shift through every
  chain (passes on the routed tile's four chains and on the routed top's
  eight), the scan port check (tests/scan_paths, passes on both final
  netlists), SLVT share and clock insertion, and the floorplan targets after
  routing (every one of the tile's 5,351 scripted registers on its slot;
  the top's outline, tile row, channels, SRAMs and pin sides), and flat
  timing across the levels (tests/flat_timing, runs on run top-08 with the
  tile of run tile-13 inside and fails, see below).

Open (each with its figure in signoff/pending, from runs tile-13 and top-08):
- Tile: setup -17.3 ps at SS (22 endpoints) and hold -4.6 ps at FF (8
  endpoints). The tile finished from its route without either ECO stage:
  the routing ECO's detailed route stayed at 994 violations, and the swap
  ECO alone leaves open nets (runs/tile-13-fresh-route.rst). Run
  tile-12, with both ECOs, had -6.8 ps and +4.0 ps.
- Tile: port-register skew 56.0 ps at SS against 44.45 ps and clock slew
  68.3 ps at two pins, on one clock leaf; the clock split stage written for
  it has not yet run to the end.
- Top setup -145.4 ps at SS (96 endpoints, tile returns into the spine among
  the worst), hold -26.9 ps at FF (64 endpoints, spine to tile inputs), in
  shift hold -51.3 ps on scan_in[5] and removal -75.4 ps on the core reset
  synchroniser; the top has no timing repair on its routed database, and the
  stages before it repaired setup against a false rst_n path (the shift
  SDC's input delay on rst_n stays after the functional SDC is read again).
- Top clock slew 110.4 ps on 97 clock pins; 62 signal pins over the slew
  limit at SS, worst 0.676 ns on the core reset synchroniser.
- Top static IR drop 4.37% against 1.5%, worst at the SRAM u_sort_a0 (an
  estimate, typical-only SRAM model).
- Top routing: 29 router violations after the last pass that fits in the
  machine's memory, two of them M3 shorts to the supplies (lvs fails on
  them). signoff's DRC deck finds nothing on the 219 of 1,095 windows it
  drew (run top-08).
- signoff's RTL check: 123 of 9,573 registers' next states differ from the
  RTL and 333 RTL registers have no partner, on the first netlist it could
  read (gatesim and equiv pass on it); not analysed.
- macros: the top was routed on the tile's abstract from after its clock
  tree, whose obstructions start 0.876 um higher than those of the routed
  tile's LEF (the tile routes below its lowest row).
- Top size 54,085 cells against 54,000; about 58,600 after synthesis, over
  three times the architecture's first estimate, which made the spine 21.33
  um tall instead of 14 um.
- Flat timing fails as the top does (func setup -252.7 ps at SS, hold -33.4
  ps at FF); its difference from signoff's figure was not analysed.
- Surviving mutants listed under "Verification".

## Targets and measured results

| target | specification | measured | from |
|---|---|---|---|
| tile setup at SS (5% OCV, 27 ps uncertainty), routed | slack at least 0 | -17.3 ps func (22 endpoints) | run tile-13, signoff |
| tile hold at FF, routed | slack at least 0 | -4.6 ps func and shift (8 endpoints) | run tile-13, signoff |
| top setup, routed | slack at least 0 | -145.4 ps at SS (func, 96 endpoints); TT met | run top-08, signoff |
| top hold, routed | slack at least 0 | -26.9 ps at FF (func), -51.3 ps at SS (shift) | run top-08, signoff |
| rescore cycles x IoU lanes | at most 8,192 | 8,160 x 1 | bench `+test=workload`, `FIGURE rescore_cycles 8160` |
| cmax latency | at most 10 cycles | 8 | tests/cmax_latency |
| tile utilization | 58% | 59.2% routed (54.7% placed) | run tile-13 |
| SLVT share | at most 32% of cells | tile 3.0%, top 0.7% (routed) | runs tile-13 and top-08 (check_targets) |
| outline | 5:1 | 5.00:1 (724.9 x 145.0 um) | run top-08 (top_check) |
| channels between tiles | at most 10 um | 5.4 um | run top-08 (top_check) |
| pin sides | NPU stream on the north edge's west third; detection stream and register port on the west edge; none east or south | 229 pins west, 260 north, none east or south | run top-08 (top_check) |
| tile cells | about 26,000 | 22,762 after synthesis, 28,097 routed | run tile-13 |
| top cells | about 18,000 | 58,582 after synthesis, 54,085 counted by signoff | run top-08 |
| bit slices | every scripted register within one row and 2 um of its slot after routing | 5,351 of 5,351 on their slots in the routed tile, which all eight copies share | run tile-13 (check_floorplan on 6_final.odb) |
| tile clock | skew and insertion (no budget in the plan) | insertion 258.6 to 372.9 ps, skew 114.3 ps at SS | run tile-13 (check_targets) |
| top clock | skew and insertion (no budget in the plan) | clk 613.0 to 987.9 ps (skew 374.9 ps), cfg_clk 89.9 to 109.9 ps, at SS | run top-08 (check_targets) |
| static IR drop | 0.5% tile, 1.5% top | tile 0.30%; top 4.37% (estimate) | runs tile-13 and top-08, signoff |
| power, workload at 889 ps, TT | | tile 5.43 mW; top with the eight tiles 44.4 mW (estimate; 88.3 mW in run top-07, the difference not analysed) | runs tile-13 and top-08, signoff |
| SIGNOFF PASS at both levels | | tile: SIGNOFF OPEN (24 checks pass; slack and clocks open); top: SIGNOFF FAIL (18 checks pass, drc passes on the design but failed on its stale pending row, now removed; failed macros and lvs; open size, rtl, routing, ir, slack, clocks, electrical, levels) | runs tile-13 and top-08 (recorded in runs/signoff.csv) |

The figures come from the runs named; each run has a record in
[runs/](runs/README.rst), and runs/signoff.csv holds both levels' latest
whole sign-off runs. Runs tile-13 and top-08 were built from an empty build
folder on the RTL of commit 688313e with its one change since, and on the
flow of commit c8cabaa, except that the tile finished from its route
(flow/iou_tile/config.mk as in the commit that records the runs). The top
was placed and routed on an abstract of run tile-13's tile after its clock
tree (its pins are fixed from placement on), and its GDS, views and
sign-off read the routed tile of run tile-13. Figures from the top's runs
that involve the SRAMs rest on their typical-only views and are estimates.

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
