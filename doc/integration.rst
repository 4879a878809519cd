Cheaha-NMS integration notes
============================

``nms_top`` is one hard block of about 652 um by 130 um (5:1), placed with its
long north edge against the NPU cluster and its south edge against the ISP. It
contains eight instances of the hardened tile ``iou_tile`` and six SRAMs. All
signal pins are on the north and west edges. The block needs two clocks, two
resets and the supplies, and its behaviour at the ports is in :doc:`interface`.
The sizes below are derived in :doc:`plan` for one IoU lane (``IOU_LANES = 1``).

Pins
----

.. list-table::
   :header-rows: 1

   * - edge
     - pins
     - layer
     - signals
   * - north, west third (0 to 217 um)
     - 260
     - M5
     - ``s_axis_``
   * - west, north of the SRAMs (87 to 128 um)
     - 229
     - M4
     - from the north-west corner down: ``reg_``, ``cfg_clk``, ``cfg_rst_n``;
       ``m_axis_``; ``clk``, ``rst_n``; ``scan_``
   * - east, south
     - none
     -
     -

The supplies (``VDD``, ``VSS``) are pins on M9 at the bump sites. The block
uses M1 to M7 for signals and M8 and M9 for power, so chip wiring goes around
it.

Clocks
------

.. list-table::
   :header-rows: 1

   * - clock
     - functional
     - shift
     - notes
   * - ``clk``
     - 0.889 ns (1.125 GHz), the NPU clock
     - 10 ns
     - every core flop, all eight tiles, gated inside by ICGx1 cells
   * - ``cfg_clk``
     - 5.0 ns (200 MHz)
     - 10 ns
     - register port and register domain, asynchronous to ``clk``

The block generates and divides no clock. The two clocks are asynchronous, and
every path between them is a synchronized qualifier or a bus held stable behind
one, bounded at 889 ps inside the block. The chip should constrain them as
asynchronous groups. The clock tree of the block is not built yet, so its
insertion delay is still open.

Resets
------

``rst_n`` resets the core and ``cfg_rst_n`` the register domain, both active
low. Each may be asserted at any time, without regard to either clock, and may
be released at any time. The block synchronizes the release to the domain's own
clock (two synchronizer stages, then two plain stages). The two resets are
independent, and neither order nor overlap is required.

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
     - after the configuration reload, 23.6 to 24.9 ns
     -
   * - timing of the assertion path
     - within one ``clk`` period of the port
     - within one ``cfg_clk`` period of the port

Both minimums come to four ``cfg_clk`` periods. For ``cfg_rst_n`` that is the
two plain stages, the first reset edge and the clearing of the staging set one
cycle after its request falls. For ``rst_n`` it is the plain stages, the reset
edge and the core-reset status, which must be seen clean at one ``cfg_clk``
edge and pass the register domain's two synchronizer stages. The core's own
deepest stage, the tile logic behind three reset registers, is reached well
within that. :doc:`plan` gives the sums.

The stream input needs a running register domain to leave a core reset, since
it waits for the reload from it. If ``cfg_rst_n`` is held, ``s_axis_tready``
stays low until it is released.

In scan mode (``scan_mode`` at 1) both synchronizers pass their port straight
through, so the tester drives the resets directly.

Register port
-------------

The port is a request and acknowledge handshake on ``cfg_clk``. The requester
drives ``reg_req``, ``reg_we``, ``reg_addr`` and ``reg_wdata`` from ``cfg_clk``
flops and holds them until it samples ``reg_ack`` high. ``reg_ack`` is high for
one cycle, and ``reg_rdata`` is valid in that cycle and zero at every other
time. Both come from flops, with ``reg_rdata`` gated by ``reg_ack``.

A configuration access takes two cycles. The edge at the end of cycle 1 samples
the request, and the edge at the end of cycle 2 gives the requester the
acknowledge:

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

A counter read takes 7 or 8 cycles to ``reg_ack``, up to 11 just after a core
reset and never more than 16. A read refused because of a core reset answers in
one to ten cycles with zero. :doc:`interface` gives every case.

Port budgets
------------

Each budget is the share of the period that the chip takes outside the block,
counted from the mean arrival of the clock at the block's own registers. The
chip's clock tree must therefore reach the neighbour's flops and the block's
registers in balance for the budget to hold as stated. Minimum delays are 0, so
the block asks no hold margin from its neighbours.

.. list-table::
   :header-rows: 1

   * - ports
     - clock
     - input (max)
     - output (max)
     - driver and load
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
   * - ``scan_in``, ``scan_out``, ``scan_en``
     - shift clocks
     - 4 ns (40%)
     - 4 ns (40%)
     - BUFx4_ASAP7_75t_R, 10 fF
   * - ``scan_en``, ``scan_mode``
     - functional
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

Scan is full muxed-D scan with eight chains. Chains 0 to 3 run through the eight
tiles in order, and chains 4 to 7 hold the top's own flops. Every chain is in
one clock domain, and both clocks shift at 10 ns with ``scan_en`` high, which
also opens every clock gate. Each stage inverts from SI to QN. The four
asynchronous synchronizer stages are outside the chains.

Power
-----

Power enters at bump sites on M9, 40 um apart for each rail, with 16 um pads.
The static IR-drop budget of 2% is shared as 0.5% inside each tile and 1.5% at
the top. For IR each 256x64 SRAM counts 2.0 mW and each 256x32 1.2 mW, active
every cycle. SLVT cells are at most 32% of each level.

Hand-off views
--------------

Each level is handed over as the views below, all from one clean rebuild. The
flow runs through placement today, so only some of them exist.

.. list-table::
   :header-rows: 1

   * - view
     - ``iou_tile``
     - ``nms_top``
   * - GDS
     - after routing, not yet built
     - after routing, not yet built
   * - LEF
     - abstract from placement, so far of the two-lane tile
     - not yet built
   * - Liberty, SS, TT and FF
     - timing model from placement, one corner a session, so far of the
       two-lane tile
     - not yet built
   * - netlist (Verilog)
     - synthesized
     - synthesized
   * - SPEF
     - after routing, not yet built
     - after routing, not yet built
   * - SDC
     - ``func`` and ``shift``
     - ``func`` and ``shift``

The lane count (``IOU_LANES = 1``) and the measured figures go with them.

Estimates
---------

These figures are estimates and will change as the flow moves on:

* every figure on an SRAM path, because the macros have one typical Liberty
  view (their arcs are derated by 10% both ways);
* the tile's LEF and Liberty, which come from placement with estimated
  parasitics;
* static IR drop, which rests on the stated SRAM powers;
* the one-lane outline, which rests on the tile's synthesis and on each top
  unit's own cell count, since neither level has been placed at one lane;
* the spine's wire delays behind the tile port budgets, until the top is placed
  with its real RTL.
