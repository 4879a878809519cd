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

The design is **not signed off**. The RTL is frozen at commit 688313e, with
one change since, made for a sign-off check (see below). Both levels are
routed, have their GDS and hand-off views, and have had a whole
`signoff run`: the tile in run tile-12 (SIGNOFF OPEN: setup -6.8 ps at one
port register, the port registers' clock skew and the clock slew at four
pins) and the top in run top-07 (SIGNOFF FAIL: 22 of 31 checks pass; setup
-497 ps at SS, static IR drop 4.36%, V6 via spacing, clock and signal slew,
35 router violations, size and the RTL check, listed below). Flat timing
across the levels, the scan shift through all eight chains and the scan
port check have run on the top's final netlist.

Closed:
- Bit-exact Python model of the whole block, with its table generator and 49
  tests.
- Full RTL of both levels at full size (IOU_LANES = 1, chosen after trial
  synthesis, see doc/plan.rst "Lane count"), frozen at commit 688313e. From
  there an RTL change needs a reason from a report, a review or a failing
  test. One change since: the output unit's two-entry beat queue is a packed
  array, because signoff's RTL check could not map the memory that Yosys
  inferred from the unpacked one, whose entries load on different clocks
  (run top-07).
- Top-level testbench of 12 runs written from the specification; signoff's
  lock, design, bench, coverage and mutants checks pass at both levels in CI.
- Unit tests of every unit against the model, the cmax latency bench, and a
  four-state reset simulation in Icarus.
- Constraints for both levels and modes; our own flow from synthesis to GDS
  and views, with content-hash stages, bit-slice placement, scan stitching by
  clock, clock tree, routing, a timing ECO by threshold-voltage swaps, a
  routing ECO, fill and GDS.
- Tile: routed with no router violation, clean under signoff's DRC deck,
  static IR drop 0.30%, hold +4.0 ps in both modes, no slew miss, GDS, LEF,
  Liberty for SS, TT and FF (each written in a session of its own), netlist
  and SPEF (run tile-12).
- Top: routed with no open net, GDS with the tile's GDS merged, views; in
  its whole sign-off run gatesim, equiv, placement, macros, grid, antenna,
  power, lvs, corners, parasitics, sdc, constrained, exceptions and goals
  pass, and structure and crossings pass with the allowances and crossings
  now in signoff/nms_top.toml, run on the same database (run top-07).
- Top clock tree: delay chains on early leaf groups and tile pins, scan
  chains reordered by clock leaf after the tree, and HB delay cells for hold
  repair (doc/plan.rst "Top clock tree"); M4 tracks and ports on the SRAM
  pins' grid (run top-07).
- Own checks, each seen to fail on a bad input: scan shift through every
  chain (passes on the routed tile's four chains and on the routed top's
  eight), the scan port check (tests/scan_paths, passes on both final
  netlists), SLVT share and clock insertion, and the floorplan targets after
  routing (every one of the tile's 5,351 scripted registers on its slot;
  the top's outline, tile row, channels, SRAMs and pin sides), and flat
  timing across the levels (tests/flat_timing, runs on run top-07 with the
  tile of run tile-12 inside and fails, see below).

Open (each with its figure in signoff/pending, from runs tile-12 and top-07):
- Tile: setup -6.8 ps at SS on one input path into port_area[11], whose
  register has the latest clock of the port registers; port-register skew
  58.8 ps against 44.45 ps; clock slew 69.1 ps against 60 ps at four pins.
  The three share one clock leaf (clkbuf_leaf_8_clk_regs), which a routing
  ECO on the data paths cannot mend.
- Top setup: -497 ps at SS (290 endpoints) and -33.7 ps at TT in func; the
  top's registers are clocked 784 to 1,229 ps after the root, a skew of
  445 ps, and the top has no setup repair after the tree. Hold -7.5 ps at
  FF in func (12 endpoints); in shift, setup -4.8 ns from scan_en to the
  cfg_clk scan flops (the shift SDC's crossing bound; scan_en now has a
  bound of one tester period to those flops, not yet run on a routed top),
  hold -130 ps at SS on scan_in[5]
  and removal -0.10 ns on the core reset synchroniser.
- Top static IR drop 4.36% against 1.5%, worst at the SRAM u_sort_a0
  (an estimate, typical-only SRAM model).
- Top DRC: 80,945 V6.S.1-2-3 markers on the power grid's stacks from M2 and
  M4 to M7, which had no cut pitch (fixed in flow/nms_top/pdn.tcl, not yet
  run), and 24 M5.AUX.3 markers.
- Top clock slew 140.5 ps on 1,043 clock pins (the delay chains' last BUFx4
  drives a whole leaf group; a BUFx12 there now, not yet run), 153 signal
  pins over the slew limit at SS, and 35 router violations left after the
  eighth pass.
- Top size 54,085 cells against 54,000; about 58,600 after synthesis, over
  three times the architecture's first estimate, which made the spine 21.33
  um tall instead of 14 um.
- signoff's RTL check on a netlist synthesized from the changed output unit.
- Flat timing fails as the top does (func setup -497.1 ps at SS), and reads
  -28.2 ps of hold at FF on m_axis_tdata outputs, not analysed.
- Surviving mutants listed under "Verification".

## Targets and measured results

| target | specification | measured | from |
|---|---|---|---|
| tile setup at SS (5% OCV, 27 ps uncertainty), routed | slack at least 0 | -6.8 ps func (3 endpoints) | run tile-12, signoff |
| tile hold at FF, routed | slack at least 0 | +4.0 ps func and shift | run tile-12, signoff |
| top setup, routed | slack at least 0 | -497 ps at SS, -33.7 ps at TT (func) | run top-07, signoff |
| top hold, routed | slack at least 0 | -7.5 ps at FF (func), -130 ps at SS (shift) | run top-07, signoff |
| rescore cycles x IoU lanes | at most 8,192 | 8,160 x 1 | bench `+test=workload`, `FIGURE rescore_cycles 8160` |
| cmax latency | at most 10 cycles | 8 | tests/cmax_latency |
| tile utilization | 58% | 59.2% routed (54.7% placed) | run tile-12 |
| SLVT share | at most 32% of cells | tile 3.1%, top 0.8% (routed) | runs tile-12 and top-07 (check_targets) |
| outline | 5:1 | 5.00:1 (724.9 x 145.0 um) | run top-07 (top_check) |
| channels between tiles | at most 10 um | 5.4 um | run top-07 (top_check) |
| pin sides | NPU stream on the north edge's west third; detection stream and register port on the west edge; none east or south | 229 pins west, 260 north, none east or south | run top-07 (top_check) |
| tile cells | about 26,000 | 22,762 after synthesis, 28,185 routed | run tile-12 |
| top cells | about 18,000 | 58,582 after synthesis, 54,085 counted by signoff | run top-07 |
| bit slices | every scripted register within one row and 2 um of its slot after routing | 5,351 of 5,351 on their slots in the routed tile, which all eight copies share | run tile-12 (check_floorplan on 6_final.odb) |
| tile clock | skew and insertion (no budget in the plan) | insertion 258 to 376 ps, skew 118 ps at SS | run tile-12 (check_targets) |
| top clock | skew and insertion (no budget in the plan) | clk 783.8 to 1,228.7 ps (skew 444.9 ps), cfg_clk 90.1 to 110.8 ps, at SS | run top-07 (check_targets) |
| static IR drop | 0.5% tile, 1.5% top | tile 0.30%; top 4.36% (estimate) | runs tile-12 and top-07, signoff |
| power, workload at 889 ps, TT | | tile 5.43 mW; top with the eight tiles 88.3 mW (estimate) | runs tile-12 and top-07, signoff |
| SIGNOFF PASS at both levels | | tile: SIGNOFF OPEN (24 checks pass; slack and clocks open); top: SIGNOFF FAIL (22 of 31 checks pass on the design) | runs tile-12 and top-07 (recorded in runs/signoff.csv) |

The figures come from the runs named; each run has a record in
[runs/](runs/README.rst), and runs/signoff.csv holds both levels' whole
sign-off runs. Run tile-12 continued from the swap ECO database of run
tile-10 with the routing ECO stage of the commit that records it; run top-07
took its floorplan through global route from commit 19eece8 and its route,
finish, GDS and views from commit 9d7ee37, on the views of run tile-10, and
its sign-off read those of run tile-12. Both ran on the RTL of commit
688313e. The machine that held their databases was replaced; they rebuild
from those commits. Figures from the top's runs that involve the SRAMs rest
on their typical-only views and are estimates.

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
