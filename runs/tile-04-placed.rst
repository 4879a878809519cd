Tile placed on its outline, checks and RTL misses
=================================================

The tile placed on the 82.944 um by 145.26 um outline at 58.2% with a WNS of
-72.8 ps at SS. The failing endpoints, grouped by start and end register
(``reports/5_place_path_groups.txt``), were all RTL depth or an unregistered
port:

.. code-block:: text

    slack_ps   ends  cells  start -> end
       -72.8     32      9  rst_n -> gen_column[*].u_cmax_gate.u_icg/ENA
       -68.5     32      9  rst_n -> gen_column[*].u_dmax_gate.u_icg/ENA
       -67.1     31     28  gen_lane[*].u_lane.stage15_product2[*]/QN -> gen_lane[*].u_lane.stage16_iou[*]/D
       -66.8     32      8  rst_n -> row_square[*]/D
       -64.8     21     28  gen_lane[*].u_lane.u_recip.stage7_value[*]/QN -> gen_lane[*].u_lane.stage14_product0[*]/D
       -59.7    512      8  rst_n -> column_dmax[*]/D
       -57.0      3     26  gen_lane[*].u_lane.stage17_square1[*]/QN -> gen_lane[*].u_lane.stage18_square[*]/D

``rst_n`` went from the port into clock-gate enables and 1,100 flops, although
every tile port is to be registered at the edge, and the IoU, quotient and
square stages held 25 to 31 cells. The RTL then registered the reset at the
edge and split those stages (tile-05).

The landing checks were each run once on a bad input, then on the real one:

.. list-table::
   :header-rows: 1

   * - check
     - bad input
     - result
   * - constraint matching nothing
     - SDC with ``get_ports ret_dmx``
     - ``FAIL 2 warnings while reading`` (``STA-0366 port 'ret_dmx' not found``)
   * - unconstrained endpoint
     - SDC without the ``cmax_*`` delays
     - ``Warning: There are 17 unconstrained endpoints.``
   * - unconnected supply
     - one cell's VDD disconnected
     - ``FAIL supply pin _41856_/VDD is unconnected``
   * - illegal macro
     - an SRAM added, placed, off the core
     - ``FAIL macro u_stray_macro is not fixed``, ``... lies outside the core``
   * - floorplan: utilisation
     - tile-03 database
     - ``FAIL utilisation 65.4 % lies outside 54 to 62``
   * - floorplan: pin sides
     - ``ret_valid`` moved to the south edge
     - ``FAIL pin ret_valid is on the south side, allowed: north``

On the good inputs both scripts pass (``PASS landing checks on
5_1_global_place.odb`` for both modes, ``PASS floorplan checks on
5_place.odb`` with 6,361 slots and none off its slot).

The early sign-off run first failed ``sdc``: the tile's limits name no ports,
so every port needs a ``[[timing.port]]`` entry in the tile's configuration,
the clock needs a driving cell, and a zero input delay on ``tile_id`` is
refused. The SDC now drives the clock except while the abstract is written,
and ``tile_id``, which the RTL registers, takes the spine budget. With the
entries in place the early run passes lock, placement (taps), exceptions,
constrained and sdc (SIGNOFF PARTIAL).

Not checked: chains (not stitched yet; each SI takes its own flop's QN), hold
at FF, shift-mode hold.
