Cheaha-NMS integration notes
============================

``nms_top`` is one hard block of 724.896 um by 144.99 um (5.00:1). Its long
north edge faces the NPU cluster and its south edge the ISP. It contains eight
instances of the hardened tile ``iou_tile`` in one row along the south edge,
and the top's own logic with six SRAMs in the west region. Every signal pin is
on the north or the west edge. Signals use M1 to M7, and M8 and M9 carry power,
with the supply pins on M9. The block takes two clocks, two resets and the
supplies. Its behaviour at the ports and registers is in :doc:`interface`, and
the sizes behind the floorplan are derived in :doc:`plan` for one IoU lane
(``IOU_LANES = 1``).

The block signs off: run top-24, the top of record, ends its whole
sign-off run in SIGNOFF PASS. It was rebuilt from synthesis on the views of
run tile-19 (a rebuild of run tile-16, SIGNOFF PASS), routed (run top-23)
and finished by the swap and skew ECOs. Sign-off at SS reads setup
+2.29 ps, and at FF hold +1.26 ps. The figures below come from the tops of
runs top-11, top-13, top-14, top-17, top-18, top-21, top-23 and top-24, as
each figure names. Run top-24's stages before the ECO are those of runs
top-22 and top-23, kept in the build cache, not rebuilt at its commit.
What is still open is listed at the end. Every figure that involves an
SRAM rests on the SRAMs' typical-only views and is an estimate.

Floorplan
---------

.. list-table::
   :header-rows: 1

   * - object
     - placement (um, lower-left corner)
     - orientation
   * - ``u_tile0`` to ``u_tile7``
     - x = 141.696 + 73.44 k, y = 1.08 (k = 0 to 7), 68.04 x 121.5 each
     - R0
   * - ``u_back_end.u_sort_a0.u_macro``, ``u_sort_a1`` (fakeram7_256x32)
     - (1.08, 1.08), (1.08, 43.08)
     - MY
   * - ``u_back_end.u_sort_b0.u_macro``, ``u_sort_b1`` (fakeram7_256x32)
     - (16.46, 1.08), (16.46, 43.08)
     - MY
   * - ``u_back_end.u_box_store0.u_macro``, ``u_box_store1`` (fakeram_256x64)
     - (31.84, 1.08), (31.84, 43.08)
     - MY

The tiles are 5.4 um apart. The spine runs along the north edge above the tile
row. The front end runs along the north edge of the west region under the
NPU pins, with the output and register logic in its north-west corner and the
rest of the top's logic around the SRAMs.

Pins
----

The pins are 0.084 um by 0.024 um on M4 at the west edge and 0.024 um by 0.084
um on M5 at the north edge. Their exact positions are in ``nms_top.lef``. The
spans below are those of run top-08, measured from the south-west corner.

.. list-table::
   :header-rows: 1

   * - edge
     - layer
     - span (um)
     - pins
     - ports
   * - north
     - M5
     - x = 111.372 to 136.236
     - 260
     - ``s_axis_`` (256 data, valid, ready, last, user)
   * - west
     - M4
     - y = 124.260 to 142.884
     - 77
     - ``reg_``, ``cfg_clk``, ``cfg_rst_n``
   * - west
     - M4
     - y = 92.004 to 104.580
     - 132
     - ``m_axis_``
   * - west
     - M4
     - y = 91.908 and 91.524
     - 2
     - ``clk``, ``rst_n``
   * - west
     - M4
     - y = 87.108 to 91.428
     - 18
     - ``scan_en``, ``scan_mode``, ``scan_in[7:0]``, ``scan_out[7:0]``
   * - east, south
     -
     -
     - 0
     -

The NPU stream sits in the west third of the north edge, over the front end.
The block's abstract obstructs every layer from M1 to M9, so chip wiring goes
around it, and only the M9 supply pins are open for a connection from above.

Clocks
------

.. list-table::
   :header-rows: 1

   * - clock
     - functional
     - shift
     - source
     - registers
   * - ``clk``
     - 0.889 ns (1.125 GHz)
     - 10 ns
     - the NPU clock of the SoC
     - every core flop and all eight tiles
   * - ``cfg_clk``
     - 5.0 ns (200 MHz)
     - 10 ns
     - the SoC's configuration clock
     - the register port and register domain

The two clocks are asynchronous, and the chip should constrain them as
asynchronous groups. The block generates and divides no clock. Gated branches
use ICGx1 cells behind the ``clock_gate`` wrapper, and ``scan_en`` opens every
gate.

Both clocks enter on the west edge. ``clk`` drives a trunk along the spine,
fed at the middle of the tile row, with one tap per tile that clocks the
spine registers facing the tile and, through a BUFx12 of its own, the tile's
pin, and a separate branch for the west region (doc/plan.rst "Top clock
tree"). ``cfg_clk`` has a small tree of its own in the west region.

Every port budget counts from the mean arrival of the clock at the block's
own registers, so the chip must clock the neighbour's flops in balance with
that arrival. A skew between them moves time between the two directions. If
a neighbour's edge comes 100 ps before the block's mean arrival, the
neighbour gains 100 ps on its paths into the block and loses 100 ps on the
block's outputs. Sign-off and our target check measured these arrivals on
run top-11, which still had the tree builder's tree; the trunk of run top-12
on brings ``clk`` to about 860 ps at every register at SS:

.. list-table::
   :header-rows: 1

   * - clock
     - mean arrival at the port registers, SS
     - TT
     - FF
     - insertion delay at SS, earliest to latest register
   * - ``clk``
     - 869.8 ps
     - 670.1 ps
     - 558.8 ps
     - 740.4 to 1,060.6 ps (skew 320.2 ps)
   * - ``cfg_clk``
     - not reported
     - not reported
     - not reported
     - 90.9 to 111.8 ps (skew 20.9 ps)

The insertion figures come from our own target check on the routed top
(``flow/common/check_targets.tcl``) with the extracted parasitics, the means
from sign-off's port skew check.

The block's timing models take the clock pin as driven by a
BUFx12_ASAP7_75t_L with an input slew of 16 ps at SS (11 ps at TT, 8 ps at
FF). A clock pin's net inside a hardened block is mostly wire behind the
pin, which a Liberty model can give only as one lumped capacitance, so the
views take off what a driver adds by timing it that way. Another driver
moves every clock arc by a few picoseconds (on the tile, 1.3 ps for the RVT
BUFx12 and 7 ps for a BUFx4 at SS).

Resets
------

``rst_n`` resets the core and ``cfg_rst_n`` the register domain, both active
low. Each may be asserted at any time, without regard to either clock, and
released at any time. The block synchronizes the release to the domain's own
clock, with two synchronizer stages followed by two plain stages. The two
resets are independent, and neither order nor overlap is required.

.. list-table::
   :header-rows: 1

   * - figure
     - ``rst_n``
     - ``cfg_rst_n``
   * - minimum low time at the port
     - 20 ns
     - 20 ns
   * - last transfer still possible after the fall
     - 3rd ``clk`` edge
     - 3rd ``cfg_clk`` edge
   * - logic leaves reset after the rise
     - 4th ``clk`` edge (spine one or two cycles later, tiles three)
     - 4th ``cfg_clk`` edge
   * - stream input ready after the rise
     - after the configuration reload (:doc:`interface`, "Resets")
     -
   * - assertion path, as constrained
     - within one ``clk`` period of the port
     - within one ``cfg_clk`` period of the port

Both resets need the 20 ns because each must also be seen by the other domain
through its synchronizers (:doc:`plan`, "Minimum reset length"). A core reset
needs a running register domain to finish, because the stream input waits for
the configuration reload. If a core reset ends while ``cfg_rst_n`` is still
low, ``s_axis_tready`` stays low until the register domain runs and the reload
has completed.

With ``scan_mode`` at 1 both synchronizers pass their port straight through, so
the tester drives the resets directly.

Register port and its crossing
------------------------------

The register port is a request and acknowledge handshake on ``cfg_clk``. The
requester drives ``reg_req``, ``reg_we``, ``reg_addr`` and ``reg_wdata`` from
``cfg_clk`` flops and holds them until it samples ``reg_ack`` high. ``reg_ack``
is high for one cycle, and ``reg_rdata`` is valid in that cycle and zero at
every other time. Both come from flops, with ``reg_rdata`` gated by
``reg_ack``. A configuration access takes two cycles:

.. list-table::
   :header-rows: 1

   * - cycle
     - ``reg_req``
     - ``reg_ack``
     - ``reg_rdata``
   * - 1
     - 1
     - 0
     - 0
   * - 2
     - ignored
     - 1
     - read data
   * - 3
     - 0, or the next request
     - 0
     - 0

The configuration lives in the register domain, and the core takes a copy of it
when software writes ``CTRL.APPLY``. That copy and every counter read cross
between ``cfg_clk`` and ``clk`` inside the block, through four-phase
handshakes whose request and acknowledge each pass a two-stage synchronizer.
The data buses are held stable while they cross, and their paths are bounded
at 889 ps in both directions. An apply reaches the core's active copy about
25 ``clk`` cycles after the write, and ``APPLY_BUSY`` clears 10 to 11
``cfg_clk`` cycles after it. A counter read takes 7 or 8 ``cfg_clk`` cycles to
``reg_ack`` and never more than 16. The chip sees none of this at the ports,
since every register port signal is on ``cfg_clk`` alone. :doc:`interface`
gives every case, refusals included.

Port budgets
------------

Each budget is the share of the period that the chip takes outside the block,
from the mean clock arrival at the block's registers. Minimum delays are 0,
so the block asks no hold margin from its neighbours.

.. list-table::
   :header-rows: 1

   * - ports
     - clock
     - input (max)
     - output (max)
     - driver and load assumed
   * - ``s_axis_``
     - ``clk``
     - 310 ps
     - 310 ps
     - BUFx4_ASAP7_75t_R, 4 fF
   * - ``m_axis_``
     - ``clk``
     - 440 ps
     - 440 ps
     - BUFx4_ASAP7_75t_R, 10 fF
   * - ``reg_``
     - ``cfg_clk``
     - 2.25 ns
     - 2.25 ns
     - BUFx4_ASAP7_75t_R, 10 fF
   * - ``scan_in``, ``scan_out``, ``scan_en`` (shift)
     - ``clk``, chain 7 ``cfg_clk``
     - 4 ns
     - 4 ns
     - BUFx4_ASAP7_75t_R, 10 fF
   * - ``scan_en``, ``scan_mode`` (functional)
     -
     - held at 0
     -
     -
   * - ``rst_n``, ``cfg_rst_n``
     - own clock
     - one period (assertion only)
     -
     -

``s_axis_tready`` and ``m_axis_tvalid`` come from flops through a few gates.
``s_axis_tvalid`` and ``m_axis_tready`` pass a few gates of framing and queue
logic before they reach flops, inside the block's share of the period.

Test
----

Scan is full muxed-D scan in eight chains. Both clocks shift at 10 ns
(100 MHz) with ``scan_en`` high, which also opens every clock gate, and
``scan_mode`` high, which takes the resets from their pins. In functional mode
both are held at 0. Each chain stays in one clock domain.

.. list-table::
   :header-rows: 1

   * - chain (``scan_in[k]`` to ``scan_out[k]``)
     - clock
     - stages
     - contents
   * - 0, 1
     - ``clk``
     - 11,776 each
     - tile chains 0 and 1, ``u_tile0`` to ``u_tile7`` in order, 1,472 stages a tile
   * - 2, 3
     - ``clk``
     - 11,768 each
     - tile chains 2 and 3, ``u_tile0`` to ``u_tile7`` in order, 1,471 stages a tile
   * - 4, 5
     - ``clk``
     - 2,998 each
     - the top's own flops
   * - 6
     - ``clk``
     - 2,997
     - the top's own flops
   * - 7
     - ``cfg_clk``
     - 264
     - the register domain's flops

The chain lengths are those of run top-08, where our scan shift simulation
(``tests/scan_shift``) passed every bit through all eight chains. Each stage is
an SDFHx1 whose only output is QN, so every stage inverts the shifted bit.
The order of the stages is in ``iou_tile_scan_chains.tsv`` (tile chains, the
same in every instance) and ``nms_top_scan_chains.tsv`` (chains 4 to 7), and
the hand-off step traces each table through the routed database before it is
handed over. The four asynchronous synchronizer stages, two in each reset
synchronizer, have no scan twin in the kit and are outside the chains.

Power
-----

``VDD`` and ``VSS`` are pins on the M9 straps. The chip connects to the M9
grid at the bump sites below. The grid inside the block is:

.. list-table::
   :header-rows: 1

   * - layer
     - straps
   * - M9
     - 2.0 um wide, a pair every 40 um, the full height of the die
       (y = 1.071 to 143.919 um). ``VSS`` at x = 10.28 + 40 k um and ``VDD``
       at x = 30.28 + 40 k um (strap centres, k = 0 to 17)
   * - M8
     - 2.0 um wide, a pair every 6 um
   * - M7
     - 0.544 um wide, a pair every 5.4 um, joined to the tiles' M6 straps and
       the SRAMs' M4 supply stripes
   * - M1, M2
     - rails on every row, 0.54 um pitch

The bump sites are 40 um apart for each rail, with a 16 um pad: one column on
every M9 strap and four rows, centred at y = 12.495, 52.495, 92.495 and
132.495 um. That gives 72 sites for each rail. Signoff feeds each site at four
points on its strap (2 and 6 um either side of the centre), and the chip's
bumps or redistribution layer must land on the same sites for the IR-drop
figures to hold.

The static IR-drop limit of 2% of the supply is split between the levels,
since their drops add: 0.5% inside a tile and 1.5% at the top. For IR each
256x64 SRAM counts 2.0 mW and each 256x32 SRAM 1.2 mW, active every cycle.

.. list-table::
   :header-rows: 1

   * - level
     - budget
     - measured (percent of 0.7 V)
     - run
   * - ``iou_tile``
     - 0.5%
     - 0.27%
     - tile-16
   * - ``nms_top``
     - 1.5%
     - 1.11% (7.8 mV, VDD), 0.67% (4.7 mV, VSS), an estimate; runs top-17
       and top-18 read the same 1.11% on the larger rail (top-18: 0.57% on
       VSS)
     - top-14, top-17, top-18

Power at 889 ps and TT is 11.60 mW for one tile under the tile bench's
workload, in which that tile folds in almost every slot (run tile-16;
11.72 mW in run tile-15), and 139.4 mW for the whole block (runs top-17
and top-18; 140.4 mW in run top-14). The block's figure counts every tile at that
busiest tile's 11.60 mW (92.8 mW for the eight) and the SRAMs
only as far as their views state power, so it is an upper estimate for the
tiles and a lower one for the SRAMs. Under the top bench's own activity one
tile read 5.43 mW (run tile-13).

SRAMs
-----

The six SRAMs are the kit's fakeram_256x64 (box store) and fakeram7_256x32
(sort pairs A and B). The kit gives them a LEF abstract and one Liberty view,
typical at 0.7 V and 25 C, and no layout. We time them at every corner from
that view, with their cell delays derated by 10% both ways in both modes'
SDC, so every path and figure that touches an SRAM is an estimate. In the
block's GDS the two SRAM cells are empty, and the chip team must merge the
SRAM layout under the same cell names.

The block relies on an SRAM write replacing the word. Our simulation models in
``tests/models/`` do this, give read data one cycle after the request and
give unknown data in a cycle without a request. The kit's own models differ
in two ways: a write ORs the written data into the stored word, and an unknown
write enable or address with ``ce_in`` high corrupts the whole array. Simulate
the block with our models, not the kit's, and make sure that the SRAM the chip
uses replaces the word on a write. ``tests/models/`` also holds a model of the
kit's ICGx1 clock gate for RTL simulation.

Hand-off views
--------------

``make handoff`` packs the views of both levels from what ``make signoff``
leaves in the build folder, into ``build/handoff/iou_tile/`` and
``build/handoff/nms_top/``:

.. list-table::
   :header-rows: 1

   * - file
     - contents
   * - ``LEVEL.gds``
     - the routed layout with fill. The top's contains the tile's own GDS in
       all eight instances.
   * - ``LEVEL.lef``
     - abstract of the routed level
   * - ``LEVEL_SS.lib``, ``_TT.lib``, ``_FF.lib``
     - timing model of the routed level, one corner a session
   * - ``LEVEL.v``
     - netlist of the logic, without fill and tap cells
   * - ``LEVEL.pg.v``
     - netlist with every cell and the supply pins
   * - ``LEVEL_SS.spef``, ``_TT.spef``, ``_FF.spef``
     - parasitics of the routed level
   * - ``LEVEL.func.sdc``, ``LEVEL.shift.sdc``
     - the constraints of both modes, as signed off
   * - ``LEVEL_scan_chains.tsv``
     - scan chain order, position 0 next to ``scan_in``

``manifest.toml`` beside them records each file's sha256, the commit and
whether the tree was clean, ``IOU_LANES`` and the figures measured in that
build, each with the report it came from. Before it is written, the hand-off
step checks the GDS and the bit slices of all eight tiles in top coordinates,
and compares the GDS, the tile views and the SDC against the files that
signoff judged. A missing report or a file that differs stops it.

The kit has a single set of RC extraction rules, so one extraction serves all
three corners, and the three SPEF files of a level are the same file.

.. list-table::
   :header-rows: 1

   * - corner
     - conditions (kit Liberty)
     - use
   * - SS
     - 0.63 V, 100 C
     - setup, with 5% OCV and 27 ps of setup uncertainty
   * - TT
     - 0.7 V, 25 C
     - power and clock slew
   * - FF
     - 0.77 V, 0 C
     - hold, with 5% OCV and 8 ps of hold uncertainty

The chip team needs only ``nms_top``'s views to place and time the block. The
Liberty models are written in the functional mode, with ``scan_en`` and
``scan_mode`` at 0. For the shift mode, or to see inside the block, time it
flat instead. Read ``iou_tile.v`` and ``nms_top.v``, link ``nms_top``, read
``nms_top_CORNER.spef``, and read ``iou_tile_CORNER.spef`` once for each tile
with ``-path u_tile0`` to ``-path u_tile7``. Our own flat timing
(``tests/flat_timing``) works this way.

Both SDC files source the sign-off command's SDC procedures (``/opt/signoff/sdc.tcl``)
for ``at_mean_arrival``, which states each port delay against the mean clock
arrival at the block's registers. A chip flow without that file must replace
those delays with its own reference, for example with the arrivals given under
"Clocks".

Open items
----------

``signoff/pending`` has no rows since run top-24. Run top-23's misses
(setup -1.48 ps at SS on one input-port path, 3 pins over the signal slew
limit, tile 6 against its facing registers at 44.8 ps) pass in run top-24:
setup +2.29 ps, signal slew at most 0.2799 ns against 0.32 ns, and tile 6
at 37.3 ps against 44.45 ps. These remain:

.. list-table::
   :header-rows: 1

   * - item
     - figure
     - run
   * - tile input transition
     - the tile's views carry the kit's 320 ps on each input pin (since run
       tile-17); a top that instantiates the tile must hold them to it. Our
       own block input slew check reads 231.5 ps at worst over the tiles'
       1,000 input pins, none over.
     - top-24
   * - timing margins
     - thin at both levels: setup +2.29 ps and hold +1.26 ps at the top,
       setup +0.41 ps and hold +2.38 ps in the tile (flat timing of the
       whole top: setup +0.4 ps, inside tile 3, and hold +1.3 ps). The
       top's SDC already carries 27 ps of setup and 8 ps of hold
       uncertainty and a 5% derate.
     - tile-16, top-24
   * - top power
     - 139.0 mW, with every tile counted at the 11.60 mW of run tile-19's
       busiest tile, so an upper estimate
     - top-24
   * - SRAM views
     - typical-only Liberty with a 10% derate, and no layout in the kit
     -

The block's power figure and the SDC files' dependency on the sign-off command,
both described above, are open as well.
