Tile: a routing ECO on the routed database
==========================================

This run took the routed tile of run tile-10 (its 6_4_eco database, same RTL,
placement, tree and route) through a new ECO stage that inserts and resizes
cells and routes again only the nets it touched, then fill, GDS, views and a
whole sign-off run.

Cause of the open nets
----------------------

We checked every net's wire against its pins in each stage. The route
(6_3_route) has no open net. After the swap ECO (6_4_eco) 34 nets have no
wire at all, and every one of them sits on one of the 24 cells that the ECO
swapped: the global router in that session drops the wires of the nets it
marks dirty. The cause in the pending list of run tile-10 (guides that reach
only part of the pins) was therefore wrong.

A second fault was found in the same stages. The SDC's port budgets count
from the mean clock arrival at the moment the SDC is read, and the stages
read it before the parasitics. The flow therefore reported 0.0 ps where
sign-off reads -5.7 ps. The new stage and the finish stage read the SDC again
after the SPEF, and then agree with sign-off.

Fix
---

``flow/common/eco_route.tcl`` runs after the swap ECO:

1. Extract in a session of its own, read the SPEF per corner and the SDC again.
2. Start an incremental global route, repair slew (20% margin) and setup.
3. Re-estimate the nets that the repairs changed, then repair hold under the
   functional SDC with scan_en free and under the shift SDC.
4. Legalise with the unchanged cells locked, destroy the wires of every net on
   a new, resized or moved cell and of every open net, end the incremental
   global route and route in detail.

Slew and setup come before hold because the shift SDC leaves its 4 ns input
delay on scan_en, and setup repair after it chased -4.9 ns on the clock
gates' SE pins.

.. list-table::
   :header-rows: 1

   * - sign-off figure
     - run tile-10
     - this run
   * - open nets
     - 34
     - 0 of 28,311
   * - setup, func SS
     - -5.7 ps (6 endpoints)
     - -6.8 ps (3 endpoints)
   * - hold, func FF
     - -4.8 ps
     - +4.0 ps
   * - hold, shift FF
     - -15.6 ps
     - +4.0 ps
   * - pins over the 0.32 ns slew limit
     - 22
     - 0 (worst 0.305 ns)
   * - router and deck violations
     - 0 and 0
     - 0 and 0
   * - port-register skew at SS
     - 57.9 ps
     - 58.8 ps
   * - clock slew at TT
     - 66.7 ps
     - 69.1 ps (4 pins over 60 ps)
   * - cells, cell area, power
     - 28,081, 4,609.6 um2, 5.42 mW
     - 28,185, 4,617.8 um2, 5.43 mW

The detailed route of the ECO took about 90 minutes on 4 threads, most of it in
the first pass, which visits the whole die however small the change
(violations by pass: 1,431, 548, 537, 14, 3, 1, 1, 0).

What stays open
---------------

The setup miss is one input path, ``row_area[11]`` to ``port_area[11]``,
that carries six hold buffers and ends on the port register with the latest
clock (``clkbuf_leaf_8_clk_regs``). A data-path ECO can only trade setup
against hold there. The clock leaf is the fix, as it is for the port skew and
the clock slew, and it was not tried. The top of run top-07 was placed and
routed on the views of run tile-10. Flat timing, the scan shift and the
targets script have not run on this database.
