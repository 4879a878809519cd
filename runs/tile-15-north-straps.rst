Tile: north M6 pair, free side margins, sign-off passes
=======================================================

Run tile-14 passed every sign-off check but the static IR drop, 0.568%
against 0.5% at the tile bench's workload. Its drop map showed one cause: the
tile's VDD straps on M6 stand every 5.4 um from 1.8 um up, so the last one
lies at 115.2 um, 4.5 um below the core's north edge, and the port registers
along that edge were fed sideways through M5 and the rails. The band above
the last strap read 2 to 4 mV, the rest of the tile 1 to 2 mV:

.. code-block:: text

   y (um)  drop per 6 um column, x = 0 to 72 um (mV)
     120   0.8  2.3  3.5  3.8  3.7  3.1  1.7  1.7  0.8  0.5  0.6  0.5
     117   0.8  2.4  3.7  4.0  3.9  3.2  1.5  1.3  0.6  0.8  1.0  0.6
     114   0.5  1.1  2.1  2.4  2.3  2.0  1.3  1.0  0.5  0.4  0.4  0.4
     111   0.1  0.2  0.4  0.9  0.8  1.2  0.9  0.4  0.5  0.6  0.4  0.2

Changes in this run:

- One more M6 pair along the north edge (commit e6a5ef9). It adds a VDD and a
  VSS pin shape to the tile's LEF; the top of run top-10 was placed on that
  LEF, written from this run's grid stage.
- The floorplan's keep-outs in the 1.08 um side margins, first used here, so
  the views' obstructions leave the margins to the top's channels.
- The shift session repairs the scan pins only (commit 0380045).
- The swap ECO finds cells by their timing objects. It had looked them up by
  name, and the database's escaped bus names (``column_cmax\[272\]``) never
  matched, so no register had been swapped. It also tries the capturing
  register of a hold miss that is left (commit 43ac0ca).
- The GDS stage passes the KLayout warnings on the keep-outs, which have no
  GDS layer.

The build started from the floorplan on commit e6a5ef9. Placement and the
tree matched run tile-14 cell for cell (27,415 cells after the tree's
functional repair), since the grid and the keep-outs do not touch the
placer. The ECO, finish, GDS and views were made again on commit 43ac0ca.

Flow figures
------------

.. list-table::
   :header-rows: 1

   * - stage
     - WNS (ps)
     - hold (ps)
     - cells
   * - clock tree, functional repair
     - -3.4
     - 5.0
     - 27,415
   * - clock tree, shift hold (340 buffers)
     - 0.0
     - 5.0
     - 27,755
   * - global route, after repair (unrepaired -52.5 and -8.9)
     - -9.1
     - 1.0
     - 28,119
   * - route, extracted
     - -23.4
     - -0.2
     - 28,119
   * - swap ECO (25 setup swaps, 1 hold swap of a launching register)
     - 0.0
     - +0.4
     - 28,119

Detailed routing took eight passes and 2 h 36 min on eight threads (9,980
violations after the first pass, 3 left after the fifth to seventh, 0 after
the stubborn-tile pass), at a peak of 14.1 GB. The three that held for three
passes were M5 spacing faults between two clock nets with the root rule
(``clknet_0_gen_column[25].dmax_clock`` and ``.data_clock``).

The first ECO swapped no register. Its hold miss of -0.24 ps (a scan path,
``column_y2[322]`` to ``column_cmax[272]/SI`` through one hold buffer) was
what sign-off then failed on, in both modes at FF. Swapping the capturing
register made it worse (-2.5 ps); the launching register at RVT gave +8.9 ps.

Sign-off
--------

``signoff run signoff/iou_tile.toml -j 5 --record --out build/signoff/iou_tile``
(18 minutes) ended in SIGNOFF PASS with 27 checks passing:

.. code-block:: text

   PASS  slack        30 of 30 items passed, 289 s
   PASS  clocks       10 of 10 items passed, 663 s
   PASS  ir           2 of 2 items passed, 874 s
   PASS  drc          3 of 3 items passed, 1080 s
   SIGNOFF PASS iou_tile: 27 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults, record

.. list-table::
   :header-rows: 1

   * - figure
     - run tile-14
     - this run
   * - setup, worst of modes and corners
     - +0.16 ps (func SS)
     - +0.62 ps (func SS)
   * - hold, worst
     - +0.86 ps (func FF)
     - +0.42 ps (func and shift FF)
   * - port registers against the mean (port_skew)
     - 29.6 ps at SS
     - 14.9 ps at SS
   * - clock slew at TT
     - 34.2 ps
     - 35.5 ps
   * - static IR drop, VDD and VSS
     - 0.568% and below 0.5%
     - 0.275% (1.93 mV) and 0.298% (2.09 mV)
   * - power at the tile bench's workload, TT
     - 11.76 mW
     - 11.72 mW
   * - cell area, die area
     - 4,623.3 um2, 8,266.9 um2
     - 4,617.4 um2, 8,266.9 um2
   * - router and deck violations
     - 0 and 0
     - 0 and 0 (deck on 36 of 91 windows)

The worst VDD drop now lies at (22.9, 119.1), under the new strap, and the
worst VSS drop at a clock leaf buffer near the south edge.

Our own checks on the final database pass: ``check_targets`` (SLVT 3.2%;
insertion 262.0 to 364.2 ps at SS, skew 102.2 ps), the floorplan check
(5,351 of 5,351 scripted registers on their slots, 163 pins north), the scan
shift through all four chains and the scan port check. The views' LEF is the
same file, byte for byte, as the one the top of run top-10 was placed on.

The pictures below now show run tile-16's tile; run tile-15's are in the
history of ``doc/images`` before run tile-16's record.

.. image:: ../doc/images/iou_tile_routed.png
   :width: 300

.. image:: ../doc/images/iou_tile_clock.png
   :width: 300

*The routed tile (M2 to M6) and its clock nets alone. No clock wire enters
the side margins now.*

What is open
------------

- The plan's skew budget of 50 ps over all registers: 102.2 ps, since the
  gated branches and the free register tree still sit about 100 ps apart
  (doc/plan.rst "Tile clock tree", review findings C-R1 and C-R3).
- The tile's Liberty against flat timing (``tests/flat_timing/liberty_vs_flat.sh``
  on run top-08's top with this tile): up to 6.69 ps at SS on the row bus
  (``u_tile6/row_box[35]``, 201 of 2,512 pins over 5 ps) and 4.20 ps at FF.
  Every input pin reads 4.4 to 6.7 ps kinder on the Liberty at SS and every
  output pin 4.1 to 4.7 ps harsher, as a clock latency about 4.5 ps later in
  the views than in flat timing would give. The cause is not yet found.
- ``levels`` at the top, which reads this run's report once the top has a
  whole sign-off run.
