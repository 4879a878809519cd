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

*The routed `nms_top` of run top-24 (run top-23's route), 724.9 x 145.0 um. Its clock nets are in
[doc/images/nms_top_clock.png](doc/images/nms_top_clock.png), and the routed
tile of run tile-16 in [doc/images/iou_tile_routed.png](doc/images/iou_tile_routed.png).*

## Status

Both levels sign off. The tile's whole `signoff run` ends in SIGNOFF
PASS (run tile-16, rebuilt as runs tile-17 to tile-19). The top of record,
run top-24, ends its whole `signoff run` in **SIGNOFF PASS** with 30
checks (not applicable: frozen, antenna, rebuilt, faults). Both runs were
made by `make signoff` on one build at commit 53f1507
([its record](runs/top-24-eco-targets-facing.rst)).

Run top-24 takes run top-23's routed database (run top-22's rebuild from
synthesis on run tile-19's views, routed with no violation) and runs two
changed ECO stages on it:
- The swap ECO now works in ps, aims setup at +4 ps, and swaps drivers
  over 290 ps of slew to a faster flavour.
- The skew ECO now also keeps the top registers that face each tile
  within the facing budget of that tile's port registers.

Sign-off figures of run top-24:
- setup at SS: +2.29 ps (run top-23: -1.48 ps);
- hold at FF: +1.26 ps in both modes;
- signal slew: 0.2799 ns at worst against 0.32 ns (run top-23: 3 pins
  over);
- port skew: 23.3 ps against 44.45 ps;
- clock slew: 57.6 ps against 60 ps at TT;
- static IR drop: 1.11%, an estimate.

Every plan skew budget now passes on the routed top:
- each tile's port registers against the top registers facing them:
  24.7 to 37.3 ps against 44.45 ps (tile 6 read 44.8 ps in run top-23);
- the west region: 44.9 ps against 50 ps;
- neighbouring spine stages: 15.6 to 42.0 ps against 50 ps.

The same `make signoff` ran every own check on this build, and all 30
steps passed. They include the bad inputs, which each check must fail,
and `make handoff`, whose manifest (build/handoff/manifest.toml, 26 files)
refuses a failed own check. The Liberty check agrees with flat timing
within 2.67 ps. Flat timing of the whole top reads setup +0.4 ps (on a path
inside tile 3) and hold +1.3 ps. The power split
now counts each tile copy with the tile run's unrounded power and
passes.

signoff/pending has no rows.

Closed:
- Bit-exact Python model, full RTL of both levels (frozen at commit 688313e,
  two changes since, each for a sign-off finding), the top's testbench and
  the tile's own testbench, unit tests, and signoff's lock, design, bench,
  coverage and mutants at both levels in CI.
- Tile (run tile-16, rebuilt as runs tile-17 to tile-19): SIGNOFF PASS,
  with GDS, LEF, Liberty per corner, netlist and SPEF. Its registers' late
  clock arrivals spread 32.8 ps without derates, and the target check holds
  that to the plan's 50 ps (run tile-19).
- Top (run top-24): routed with no violation (run top-23's route, 6
  passes), then the swap ECO and the skew ECO. SIGNOFF PASS with
  GDS, LEF, Liberty per corner, netlist and SPEF. The checks that pass
  include drc (0 violations), lvs, routing, clocks, electrical, slack, ir
  and power.
- The swap ECO works in ps now: it aims setup at +4 ps at the top and
  swaps the drivers of nets over 290 ps of slew to a faster flavour. The
  tile's ECO made the same swaps with the defaults, and its views came
  out identical.
- The top's clock tree: a trunk along the spine with a tap per tile, and
  the west region's and the spine's subtrees balanced on their median sink.
  After the route, the skew ECO swaps clock buffers between threshold-voltage
  flavours, so no wire moves. It brings the west region within the plan's
  50 ps, and the registers facing each tile within the facing budget of
  that tile's port registers, whose insertion the tile's views give.
  Every plan skew budget passes on the routed top (run top-24).
- Scan shift through all eight chains of the routed top, tiles included,
  the scan port check, the bit slices of all eight tiles and the floorplan
  checks pass on run top-24. Scan shift checks 56,441 stages after 11,776
  shifts, and each tile has 5,351 of 5,351 registers on their slots. The
  tile's Liberty agrees with flat timing within 2.67 ps on every interface
  pin.
- The flow rebuilds every stage of both levels from the content of its
  inputs, on eight threads, and repairs each mode in a session of its own.
- Own checks, each seen to fail on a bad input:
  - scan shift and the scan port check;
  - SLVT share, the clock skew budgets of both levels (the top's flat
    across the tiles) and block input slew;
  - floorplan and bit slices;
  - flat timing and the Liberty check;
  - the power split, which now counts each tile copy with the tile run's
    unrounded power;
  - the hand-off manifest, which refuses any own check that failed.

  `make signoff` runs the Liberty check as a step of its own, so a failed
  comparison fails it.

Open:
- A clean rebuild at this commit. The stages up to the detailed route
  came from the build cache: run top-22's, from synthesis with commit
  4686cfd's flow, and run top-23's detailed route with commit 151124a's.
  Their content stamps did not change, and the ECO stages and everything
  after them were run at commit 63b7040. A rebuild of both levels from an
  empty build folder takes about eight hours here (the top's detailed
  route alone took 4 h 07 min) and was not made.
- Release 1.0 (`make signoff` and `make handoff` from an empty build
  folder, then `signoff run --release`) waits for that clean rebuild.
  On this build, `signoff run --release` (the release bars, with nothing
  allowed open) ends in SIGNOFF PASS at both levels (run top-24).
- Timing margins are thin. At the top, setup is +2.29 ps and hold +1.26 ps;
  in the tile, setup is +0.41 ps and hold +2.38 ps. The global route's hold
  repair stops early on some endpoints (doc/design_review.rst L12).
- The skew ECO's facing phase places a tile's port registers from the
  tile's clock pin and the views' insertion. That read tile 6 about 1 ps
  early against flat timing, which the 4 ps margin covers.
- The routing ECO stage (repairs on the routed database with new routes
  for the nets it changes) has not finished on a top (runs top-16 and
  top-18: DRT-1231). The top finishes from the swap and skew ECOs, which
  cannot add delay.

## Targets and measured results

| target | specification | measured | from |
|---|---|---|---|
| tile setup at SS (5% OCV, 27 ps uncertainty), routed | slack at least 0 | +0.41 ps | run tile-16, signoff |
| tile hold at FF, routed | slack at least 0 | +2.38 ps | run tile-16, signoff |
| top setup, routed | slack at least 0 | +2.29 ps at SS (func, `s_axis_tdata[154]` to `beat0[154]`), +332.4 ps (shift) | run top-24, signoff |
| top hold, routed | slack at least 0 | +1.26 ps at FF in both modes | run top-24, signoff |
| rescore cycles x IoU lanes | at most 8,192 | 8,160 x 1 | bench `+test=workload` |
| cmax latency | at most 10 cycles | 8 | tests/cmax_latency |
| tile utilization | 58% | 58.6% routed | run tile-16 (check_floorplan) |
| SLVT share | at most 32% of cells | tile 3.5%, top 0.3% (178 of 64,898) | runs tile-16 and top-24 (check_targets) |
| outline and channels | 5:1, channels at most 10 um | 5.00:1 (724.9 x 145.0 um), 5.4 um | run top-24 (top_check) |
| die area | tile at most 8,360 um2, top at most 106,200 um2 | tile 8,266.9 um2; top 105,103 um2 | runs tile-19 and top-24, signoff |
| cells | tile about 26,000; top at most 117,000 | tile 28,021 placed; top 64,912 placed (54,760 as sign-off counts them, buffers and ties aside); 289,080 placed at both levels, fill aside | runs tile-19 and top-24, flow logs and signoff |
| bit slices | scripted registers on their slots after routing | 5,351 of 5,351 in the routed tile | run tile-16 |
| tile clock | port window 44.45 ps, slew 60 ps at TT; plan: skew over all registers 50 ps at SS | port skew 17.7 ps, slew 47.2 ps; skew (late arrivals without derates) 303.8 to 336.6 ps, 32.8 ps, judged | runs tile-16 and tile-19 (signoff, check_targets) |
| top clock | port registers 44.45 ps, clock slew 60 ps at TT | port skew 23.3 ps at SS (functional); clock slew 57.6 ps at TT, no pin over; late arrivals 791.1 to 868.8 ps at SS without derates (spread 77.7 ps, no budget) | run top-24 (signoff, check_targets) |
| top clock skew, plan | tile port registers against the registers facing them 44.45 ps; west region and neighbouring spine stages 50 ps; at SS | facing 24.7 to 37.3 ps (tile 6 44.8 ps in run top-23); west region 44.9 ps after the skew ECO (64.8 ps before); spine stages 15.6 to 42.0 ps; routed | run top-24 (check_skew) |
| static IR drop | 0.5% tile, 1.5% top | tile 0.27%; top 1.11% (7.78 mV, VDD; VSS 0.665%), estimate | runs tile-16 and top-24, signoff |
| power at the workload, TT | | tile 11.60 mW; top 139.0 mW with every tile at the tile run's 11.60 mW (upper estimate) | runs tile-19 and top-24, signoff |
| SIGNOFF PASS at both levels | | tile: SIGNOFF PASS (28 checks); top: SIGNOFF PASS (30 checks) | run tile-19's build and run top-24, both signed off by `make signoff` at commit 53f1507 (runs/signoff.csv) |

Runs tile-18 and top-21 were the release build: a clean clone of this
repository with an empty build folder, the tile from synthesis with commit
33215f9 and the top with commits 33215f9 and bc09833, each followed by its
whole `signoff run`. Run tile-19 rebuilt the tile with commit 4686cfd and
repeated run tile-16's figures (SIGNOFF PASS). Run top-22 rebuilt the top
from synthesis on run tile-19's views with commit 4686cfd, and run top-23
routed it with commit 151124a's flow. Run top-24 ran the ECO stages and
everything after them again on run top-23's routed database with commit
63b7040's flow (`make -f flow/Makefile top_skew_eco`, then `top_gds
top_power_sources top_views`). Commit 63b7040 changes the swap ECO, which
the tile shares, so the tile's ECO stage and the stages after it ran again
too; its netlist, DEF and views came out identical to run tile-19's. Then
`KEEP_BUILD=1 make signoff` at commit 53f1507 ran the sign-off command at
both levels and every own check on that build. Both levels' sign-off
figures are in runs/signoff.csv. The tile's own-check figures (clock
arrivals, slot placement) are from runs tile-16 and tile-19.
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
| `KEEP_BUILD=1 make signoff` | the same on what build/ holds, rerunning only the stages whose inputs changed |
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
