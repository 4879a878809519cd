Tile: shift-mode hold repair, slew margin and a fresh global route
==================================================================

Run tile-10's sign-off left 34 open nets, hold misses on scan_en in the
shift mode (-15.6 ps, 32 endpoints) and 22 slew pins. This run restarted
from the stitched database of run tile-10 with three flow changes: hold is
also repaired under the shift SDC after the tree and at global route, global
route repairs slew with a margin of 20%, and detailed routing starts from a
fresh global route, on the idea that the incremental routes after repair had
left some nets with partial guides.

Detailed routing converged again (9,547, 1,735, 1,443, 111, 19, 0 violations
in six passes, 1 h). The ECO's setup swaps sized one cell up, which
legalisation then found overlapping a scan flop, so the ECO now gives any
resized cell its old master back.

.. list-table::
   :header-rows: 1

   * - signoff figure
     - tile-10
     - tile-11
   * - open nets
     - 34
     - 45
   * - setup, func SS
     - -5.7 ps (6 endpoints)
     - -5.0 ps (9 endpoints)
   * - hold, func FF
     - -4.8 ps (15 endpoints)
     - -27.0 ps (32 endpoints), row_op[1] to port_op[1]
   * - hold, shift FF
     - -15.6 ps (32 endpoints), scan_en to SE
     - -27.0 ps, the same port path; no scan_en miss
   * - slew pins over 0.32 ns at SS
     - 22
     - 3

The shift-mode repair cleared the scan_en misses and the slew margin left 3
pins over the limit, but a fresh global route did not close the opens, which
rose to 45, so their cause lies elsewhere (each is a pin on M1 that its route
does not reach). The fresh global route was taken out of the flow again. The
new hold miss on ``row_op[1]`` was not analysed further in this session. Run
tile-10 stays the tile's database of record; this run's database
was kept aside and not used by the top.
