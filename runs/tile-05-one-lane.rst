Tile with one lane: placement of record
=======================================

The package moved to one IoU lane, and the RTL now registers ``rst_n`` and
splits the deep lane stages. The tile's flow chose the one-lane outline by
itself. On the planned 64.152 um by 114.21 um outline the placed tile was too
full, so the outline was set from its placed area:

.. code-block:: text

   util 65.4 % (4546 um2 of cells and taps in 6946 um2 of core)

The one-lane die is now 68.04 um by 121.5 um (core 7,862 um2), a whole number
of sites and rows.

Two more faults showed in the placed tile. ``repair_design`` skips a net under
case analysis, so with ``scan_en`` held at 0 its net was left unbuffered and
the tile's view showed 6,410 fF on the pin. No port had a buffer either, so
the spine's driver saw the tile's whole fan-out (27 fF on ``rst_n``, 83 ps
through the port). The placement now inserts port buffers and builds the
scan-enable tree with the held test ports released, and holds them again for
timing repair. The view then gives ``scan_en`` 31.5 fF and ``rst_n`` 27 fF to
the port buffer only.

.. list-table::
   :header-rows: 1

   * - figure
     - two lanes (82.9 x 145.3)
     - one lane (64.2 x 114.2)
     - one lane (68.0 x 121.5)
     - with port buffers
   * - WNS at SS (ps)
     - -54.9
     - -48.2
     - -65.3
     - -45.0
   * - TNS (ns)
     - -1.54
     - -1.36
     - -1.94
     - -1.27
   * - hold (ps)
     - -7.4
     - -7.4
     - -7.4
     - 18.5
   * - utilisation
     - 57.9%
     - 65.4%
     - 58.7%
     - 58.6%
   * - cells
     - 45,917
     - 28,398
     - 28,655
     - 28,744
   * - SLVT
     - 12.8%
     - 11.3%
     - 13.7%
     - 12.1%

All failing endpoints of the final run are one RTL path:

.. code-block:: text

    slack_ps   ends  cells  start -> end
       -45.0     16      9  rst_n -> ret_csq[*]/D
       -39.2     16      8  rst_n -> ret_dmax[*]/D
       -27.9      1      8  rst_n -> ret_valid/D

``return_valid = rst_n && port_reset_n && square_valid`` uses the port itself,
inside the 30% that the tile keeps of the period. Every other path is within
1 ps of closing. Using ``port_reset_n`` alone there (one cycle later) would
close the tile. No exception covers the path.

The 5,156 slice registers lie in 41 slices and none is off its slot. The
landing checks pass in both modes, the floorplan check passes, and the early
sign-off run on the placed database gives SIGNOFF PARTIAL with lock,
placement (taps), exceptions, constrained and sdc passed. A checkout laid anew
over the build (every source touched, none changed) rebuilds nothing.

Not checked: hold at FF, shift-mode timing after the tree, chains (not
stitched), and timing of the abstract against the placed tile.
