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

*The routed `nms_top` of run top-18, 724.9 x 145.0 um. Its clock nets are in
[doc/images/nms_top_clock.png](doc/images/nms_top_clock.png), and the routed
tile of run tile-16 in [doc/images/iou_tile_routed.png](doc/images/iou_tile_routed.png).*

## Status

The design is **not signed off**. The tile signs off: run tile-16, whose
clock tree the tile's own script balances, ends its whole `signoff run` in
SIGNOFF PASS, and run tile-17, its rebuild from synthesis in a clean
checkout, repeated it exactly (the same netlist and parasitics, the same
sign-off figures, SIGNOFF PASS) with views that now carry the kit's input
transition limit ([its record](runs/tile-17-clean-rebuild.rst)). The top of record is now run top-18, placed
again from synthesis on run tile-16's views with the fixes for run top-17's
misses ([its record](runs/top-18-placed-on-tile16-views.rst)). Its whole
sign-off run ends in SIGNOFF OPEN: 28 checks pass, and two stay open, each
with its cause found and a fix in the flow that is not yet run through a
route:
- hold at FF: -8.45 ps at 6 endpoints in both modes, between two spine
  registers on tap 6's and tap 3's branches; the routed clock trunk towards
  tap 3 came 33 ps later than the estimates it was balanced on, and the
  trunk's own nets had none of the double spacing that the builder gives
  its nets (the flow now gives it to them);
- clock slew: 14 clock pins at 99.6 ps at TT, behind a clock gate that the
  tree stage's setup repair cloned into an ICGx1 with no leaf buffer (the
  global-route stage now sizes such gates for their registers).

Run top-17's two misses (the tiles' scan_in pins in the shift mode, one
clock pin at 261.87 ps) are gone. Setup passes at every corner in both modes
(+0.245 ps at SS), as do structure, routing, lvs, drc, ir, power, electrical
and port skew. Our own block input slew check finds 2 of the 1,000 tile
input pins over 0.32 ns after routing (358.2 ps); the tile's views now carry
the kit's limit on their input pins, so that sign-off and the top's repairs
see them, and the global-route stage sizes up the drivers of those nets.

Closed:
- Bit-exact Python model, full RTL of both levels (frozen at commit 688313e,
  two changes since, each for a sign-off finding), the top's testbench and
  the tile's own testbench, unit tests, and signoff's lock, design, bench,
  coverage and mutants at both levels in CI.
- Tile (run tile-16): SIGNOFF PASS, with GDS, LEF, Liberty per corner,
  netlist and SPEF; its registers' late clock arrivals spread 32.8 ps
  without derates, within the plan's 50 ps. The flow repeats it exactly
  from synthesis (threads pinned at eight).
- Top (run top-18): placed from synthesis on the tile of record, routed
  with no violation (7 passes), setup met by the swap ECO; 28 sign-off
  checks pass, among them drc, lvs, routing, electrical and ir.
- Shift hold at the tiles' scan_in pins and the clock pin on a branch root
  (run top-17's misses) pass in run top-18.
- Flat timing across the hierarchy passes the functional and shift setup
  at SS on run top-18; the tile's Liberty agrees with it within 2.60 ps on
  every interface pin.
- Scan shift through all eight chains of the routed top, tiles included
  (56,441 stages, 0 wrong), the scan port check, the bit slices of all
  eight tiles and the floorplan checks pass on run top-18.
- The flow rebuilds every stage of both levels from the content of its
  inputs, on eight threads, and repairs each mode in a session of its own.
- Own checks, each seen to fail on a bad input: scan shift, the scan port
  check, SLVT share, clock arrivals and block input slew, floorplan and bit
  slices, flat timing, the Liberty check, the power split and the hand-off
  manifest.

Open (each with its figure in signoff/pending and doc/integration.rst
"Open items"):
- Top hold at FF (6 endpoints, -8.45 ps) and clock slew (14 pins,
  99.6 ps), above; the next top run carries the fixes.
- Top block input slew: 2 tile input pins over 0.32 ns after routing
  (our own check; sign-off reads the tile's views of run tile-16, which
  carry no input limit).
- The west region's clock tree: its register branch runs about 20 ps ahead
  of its gated branches at the median, and 5% OCV on its divergent part
  costs the front end's worst paths about 40 ps (review item C-R5). The swap
  ECO closes setup, with 147 SLVT cells in run top-18.
- The routing ECO stage (hold and slew repair on the routed database with
  new routes for the nets it changes) reroutes over the whole top; it has
  not yet finished on a top (run top-16: stopped by DRT-1231; run top-18:
  see its record).
- Release 1.0 (make signoff and make handoff from an empty build folder,
  `signoff run --release`) waits for a top that signs off.

## Targets and measured results

| target | specification | measured | from |
|---|---|---|---|
| tile setup at SS (5% OCV, 27 ps uncertainty), routed | slack at least 0 | +0.41 ps | run tile-16, signoff |
| tile hold at FF, routed | slack at least 0 | +2.38 ps | run tile-16, signoff |
| top setup, routed | slack at least 0 | +0.245 ps at SS (func), +385.5 ps (shift) | run top-18, signoff |
| top hold, routed | slack at least 0 | -8.45 ps at FF in both modes (6 endpoints, open) | run top-18, signoff |
| rescore cycles x IoU lanes | at most 8,192 | 8,160 x 1 | bench `+test=workload` |
| cmax latency | at most 10 cycles | 8 | tests/cmax_latency |
| tile utilization | 58% | 58.6% routed | run tile-16 (check_floorplan) |
| SLVT share | at most 32% of cells | tile 3.5%, top 0.2% (147 of 64,523) | runs tile-16 and top-18 (check_targets) |
| outline and channels | 5:1, channels at most 10 um | 5.00:1 (724.9 x 145.0 um), 5.4 um | run top-18 (top_check) |
| die area | tile at most 8,360 um2, top at most 106,200 um2 | tile 8,266.9 um2; top 105,103 um2 | runs tile-16 and top-18, signoff |
| cells | tile about 26,000; top at most 117,000 | tile 28,021 placed; top 64,523 placed; 288,691 at both levels (each level's placed cells as sign-off counts them, fill aside) | runs tile-16 and top-18, signoff |
| bit slices | scripted registers on their slots after routing | 5,351 of 5,351 in the routed tile | run tile-16 |
| tile clock | port window 44.45 ps, slew 60 ps at TT; plan: skew 50 ps at SS | port skew 17.7 ps, slew 47.2 ps; late arrivals 303.8 to 336.6 ps (spread 32.8 ps) at SS | run tile-16 |
| top clock | port registers 44.45 ps, clock slew 60 ps at TT | port skew 26.7 ps at SS; clock slew 99.6 ps on 14 pins (open); late arrivals 820.9 to 967.8 ps at SS without derates | run top-18 (signoff, check_targets) |
| static IR drop | 0.5% tile, 1.5% top | tile 0.27%; top 1.11% (7.8 mV, the larger rail), estimate | runs tile-16 and top-18, signoff |
| power at the workload, TT | | tile 11.60 mW; top 139.4 mW with every tile at run tile-16's 11.60 mW (upper estimate) | runs tile-16 and top-18, signoff |
| SIGNOFF PASS at both levels | | tile: SIGNOFF PASS; top: SIGNOFF OPEN (slack, clocks) | runs tile-16 and top-18 (runs/signoff.csv) |

Run tile-16 was built from run tile-15's placement (flow of commit e6a5ef9
to placement) with the flow of commit e7f3efe and the tile's balancing
script, which commit c80b744 adds to the main flow; its sign-off run was
repeated in this checkout on the same database (SIGNOFF PASS, the same
figures). Run top-18 was built from synthesis on run tile-16's views with
the flow of commit 15e0746 to the tree stage and of commit 7dd1c11 from the
tree stage's shift session on; its whole sign-off run is in its record, and
both levels' figures in runs/signoff.csv. The tile's rebuild from synthesis
ran in a clean checkout of commit 7f7b54f (views from commit 14d529f).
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
