Tile: a fresh route from synthesis, and a clock split stopped early
===================================================================

The machine that held run tile-12's databases was replaced, so this run
built the tile again from an empty build folder, from synthesis to GDS and
views, on the frozen RTL with the one change since the freeze (the output
unit is a top-level unit, so the tile's netlist is unchanged). It was also
the first try of the clock split stage (flow/common/clock_split.tcl), which
aims at run tile-12's three open items: they share one clock leaf.

Flow figures
------------

Every stage ran on 8 threads. WNS, TNS and hold as the flow reports them
(SS; from the tree on, propagated clocks and hold the worst of SS and FF).

.. list-table::
   :header-rows: 1

   * - stage
     - WNS (ps)
     - TNS (ns)
     - hold (ps)
     - cells
     - utilization
   * - synthesis, floorplan
     - \-
     - \-
     - \-
     - 22,762
     - 46.4%
   * - placement, after repair
     - 0.0
     - 0.0
     - 18.7
     - 24,918
     - 54.7%
   * - scan stitch
     - -13.4
     - -0.417
     - 18.5
     - 24,921
     - 54.7%
   * - clock tree, after repair
     - -2.5
     - -0.003
     - 5.0
     - 27,498
     - 58.6%
   * - global route, after repair
     - -21.0
     - -0.199
     - 4.8
     - 28,097
     - 59.2%
   * - swap ECO on the route
     - 0.0
     - 0.0
     - -3.2
     - 28,097
     - 59.2%

Detailed routing ended with no violation after eight passes (9,212, 1,821,
1,389, 77, 5, 4, 4, 0), about 2 h 15 min on 8 threads.

The clock split stage
---------------------

The stage found one leaf over 60 ps of slew at SS, the same one as in run
tile-12 (``clkbuf_leaf_8_clk_regs``, 28 sinks, worst slew 80.5 ps), and split
it into seven groups: six new leaf buffers, 25 sinks moved and 29 hold
buffers taken out. Its routed-parasitics timing before the edits read -7.1
ps of setup and -2.2 ps of hold. Its detailed route reported DRT-1231 (no
access point on the SE pin of ``port_x2[0]``) in its first pass, at 80%.
The stage was stopped there, 45 minutes in, with the message taken for a
failure; it is not one, since eco_route.tcl catches DRT-1231, takes the wires
off the nets named and routes again, as the routing ECO below then did on
the same pin. The split's database was therefore never written and its
effect is not known. The routing ECO ran from the swap ECO's database, as
in run tile-12 (flow/iou_tile/config.mk, ``ECO_ROUTE_SOURCE``), and the
clock split stage stays in the flow for a later run.

Routing ECO: did not converge
-----------------------------

The routing ECO (8 threads) read -7.1 ps of setup and -2.2 ps of hold on the
swap ECO's routed parasitics, inserted 14 buffers for slew and 66 for hold
and repaired setup to 0.0 ps with hold +5.0 ps on its estimates. It took the
wires off 91 nets and routed 204 again (193 of them were open after the
swap ECO and its own edits). Its
detailed route reported the same DRT-1231 on ``port_x2[0]``/SE at 80% of the
first pass; the stage took the wires off that net and routed again on the
database as the first attempt had left it. The second attempt went 2,246,
1,555, 1,502, 999 and then 994 violations in every pass up to the 65th and
last (1 h 20 min), most of them M1 to M3 spacing faults and shorts against
VDD and VSS. The database was written with no open net but 994 violations,
and was not used. Why the second attempt froze was not analysed; that the
first attempt's unfinished pass left wires behind is a guess, not a finding.

The tile therefore finished from its route (6_3_route, no violation), with
neither the swap ECO nor the routing ECO (flow/iou_tile/config.mk,
``FINISH_SOURCE``). The finish stage read -17.5 ps of setup (TNS -0.153 ns)
and -4.6 ps of hold; the database holds 142,550 instances with fill. GDS,
LEF, Liberty for SS, TT and FF, netlist and SPEF were written.

Sign-off
--------

``signoff run signoff/iou_tile.toml -j 5 --record`` (23 minutes, beside the
top's stages) ended in SIGNOFF OPEN: 24 checks pass, slack and clocks are
open. Against run tile-12, whose tile had both ECOs:

.. list-table::
   :header-rows: 1

   * - sign-off figure
     - run tile-12
     - this run
   * - setup, func SS
     - -6.8 ps (3 endpoints)
     - -17.3 ps (22 endpoints, 0.150 ns in all; row_box[48] to
       port_y2[6])
   * - hold, func and shift FF
     - +4.0 ps
     - -4.6 ps (8 endpoints; stage19_dmax[4] to finish_dmax[4])
   * - port-register skew
     - 58.8 ps at SS
     - 56.0 ps at SS (7 of 156 registers), 48.2 ps at TT; port_area[11]
       latest
   * - clock slew at TT
     - 69.1 ps (4 pins)
     - 68.3 ps (2 pins, port_area[11])
   * - router and deck violations
     - 0 and 0
     - 0 and 0 (the deck on 36 of 91 windows)
   * - static IR drop, power
     - 0.30%, 5.43 mW
     - 0.30%, 5.43 mW
   * - cell area
     - 4,617.8 um2
     - 4,611.8 um2

Our own checks on this database: the floorplan targets (every scripted
register on its slot), the scan shift through the four chains, the scan
port check and check_targets pass. The figures are in runs/signoff.csv.

What stays open
---------------

The timing misses are those that the two ECO stages repaired in run
tile-12; here neither could be used. The clock items sit on the leaf that
the clock split stage was written for. The next run should let the clock
split stage and the routing ECO run to the end, and find out why the
routing ECO's second attempt froze.
