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

*The routed `nms_top` of run top-14, 724.9 x 145.0 um. Its clock nets are in
[doc/images/nms_top_clock.png](doc/images/nms_top_clock.png), and the routed
tile of run tile-16 in [doc/images/iou_tile_routed.png](doc/images/iou_tile_routed.png).*

## Status

The design is **not signed off**. The tile signs off: run tile-16, whose
clock tree the tile's own script balances, ends its whole `signoff run` in
SIGNOFF PASS. The top's last whole sign-off run is run top-14 (built on run
tile-15's views), which ends in SIGNOFF OPEN. Its 27 checks that pass
include every timing check, in both modes at every corner (setup +0.2 ps at
SS, hold +0.0 ps at FF). Clock slew on 15 pins and signal slew on 7 pins
stay open under their pending rows. Run top-16, which aims at both, is
routed with no violation, but its routing ECO stopped twice with DRT-1231 on
scan pins, and its last attempt was running when this was written ([its record](runs/top-16-leaf-buffers-and-routing-eco.rst)).

Closed:
- Bit-exact Python model, full RTL of both levels (frozen at commit 688313e,
  two changes since, each for a sign-off finding), the top's testbench and
  the tile's own testbench, unit tests, and signoff's lock, design, bench,
  coverage and mutants at both levels in CI.
- Tile (run tile-16): SIGNOFF PASS, with GDS, LEF, Liberty per corner,
  netlist and SPEF; its registers' late clock arrivals spread 32.8 ps
  without derates, within the plan's 50 ps (57.5 ps in run tile-15).
- Top (run top-14): routed with no violation, and sign-off's slack,
  structure, routing, lvs, macros, rtl, ir, power and port skew checks
  pass, as do drc and levels.
- Flat timing across the hierarchy passes in both modes on run top-14, and
  the tile's Liberty agrees with it within 2.94 ps on every interface pin.
- The flow rebuilds every stage of both levels from the content of its
  inputs, on eight threads, and repairs each mode in a session of its own.
- Own checks, each seen to fail on a bad input: scan shift, the scan port
  check, SLVT share and clock arrivals, floorplan and bit slices, flat
  timing, the Liberty check, the power split and the hand-off manifest.

Open (each with its figure in signoff/pending and doc/integration.rst
"Open items"):
- Top clock slew: 99.87 ps at TT against 60 ps on 15 clock pins (run top-14).
- Top signal slew: 7 pins up to 0.342 ns against 0.32 ns, on the row bus's
  west side behind INVx3 cells at the spine's centre (run top-14).
- Top clock tree: 33 spine registers of tap 0 hung ahead of their branch in
  run top-14. The trunk script now moves them into their branch; at run
  top-16's global route they lie inside the other registers' range (run
  top-15's reading of 80 ps late came from an estimate with the wrong clock
  wire resistance). Not yet measured on a routed top.
- The top has not yet been built on run tile-16's views.
- Scan shift through run top-14's chains was not run (its chain file was
  overwritten by a later flow stage in the build folder).
- Release 1.0 (make signoff and make handoff from an empty build folder,
  `signoff run --release`) waits for a top that signs off.

## Targets and measured results

| target | specification | measured | from |
|---|---|---|---|
| tile setup at SS (5% OCV, 27 ps uncertainty), routed | slack at least 0 | +0.41 ps | run tile-16, signoff |
| tile hold at FF, routed | slack at least 0 | +2.38 ps | run tile-16, signoff |
| top setup, routed | slack at least 0 | +0.2 ps at SS (func), +374.3 ps (shift) | run top-14, signoff |
| top hold, routed | slack at least 0 | +0.0 ps at FF (func and shift) | run top-14, signoff |
| rescore cycles x IoU lanes | at most 8,192 | 8,160 x 1 | bench `+test=workload` |
| cmax latency | at most 10 cycles | 8 | tests/cmax_latency |
| tile utilization | 58% | 58.6% routed | run tile-16 (check_floorplan) |
| SLVT share | at most 32% of cells | tile 3.5%, top 0.3% | runs tile-16 and top-14 (check_targets) |
| outline and channels | 5:1, channels at most 10 um | 5.00:1 (724.9 x 145.0 um), 5.4 um | run top-08 (top_check) |
| die area | tile at most 8,360 um2, top at most 106,200 um2 | tile 8,266.9 um2; top 105,103 um2 | runs tile-16 and top-14, signoff |
| cells | tile about 26,000; top at most 117,000 | tile 28,021 routed; top 63,759 routed | runs tile-16 and top-14 |
| bit slices | scripted registers on their slots after routing | 5,351 of 5,351 in the routed tile | run tile-16 |
| tile clock | port window 44.45 ps, slew 60 ps at TT; plan: skew 50 ps at SS | port skew 17.7 ps, slew 47.2 ps; late arrivals 303.8 to 336.6 ps (spread 32.8 ps) at SS | run tile-16 |
| top clock | port registers 44.45 ps, clock slew 60 ps at TT | port skew passes; clock slew 99.87 ps on 15 pins; late arrivals 724.4 to 944.4 ps at SS | run top-14 |
| static IR drop | 0.5% tile, 1.5% top | tile 0.27%; top 1.11% (VDD) and 0.67% (VSS), estimate | runs tile-16 and top-14, signoff |
| power at the workload, TT | | tile 11.60 mW; top 140.4 mW with every tile at run tile-15's 11.72 mW (upper estimate) | runs tile-16 and top-14, signoff |
| SIGNOFF PASS at both levels | | tile: SIGNOFF PASS; top: SIGNOFF OPEN (clocks, electrical) | run tile-16 and run top-14 (runs/signoff.csv) |

Run tile-16 was built from run tile-15's placement (flow of commit e6a5ef9
to placement) with the flow of commit e7f3efe and the tile's balancing
script, which the commit that records it adds to the main flow; its
sign-off figures are in its record and not in runs/signoff.csv. Run top-14 was built from synthesis with the flow
of commit 9f79470, from its tree on with commit 03c50ea, and its sign-off
run was recorded in runs/signoff.csv in commit 7ca7c68. Each run has
a record in [runs/](runs/README.rst). Figures of the top that involve the
SRAMs rest on their typical-only views and are estimates.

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
