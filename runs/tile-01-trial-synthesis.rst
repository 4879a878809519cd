Tile trial synthesis and outline
================================

The first synthesis of ``iou_tile`` (flat, LVT and RVT at SS, flops named
after their registers, no DFFHQx4) stopped in ``check -assert`` with ten
unmapped memories:

.. code-block:: text

   Warning: Cell iou_tile.column_x1 is an unmapped internal cell of type $mem_v2.
   ERROR: Found 10 problems in 'check -assert'.

read_slang infers a memory for every unpacked array. The column store is
written from 32 gated clocks, one per column, and ``memory_map`` cannot take a
memory with several write clocks. With ``--no-implicit-memories`` the arrays
stay flops. Synthesis then flattens each array into one vector, element 0 in
the top bits, and names each flop after its bit there (``column_x1[100]`` is
column 24, bit 2). The bit-slice script reads the array shapes from the RTL to
undo that.

Trial synthesis of both lane counts, on the same RTL, before scan:

.. list-table::
   :header-rows: 1

   * - IOU_LANES
     - cells
     - flops
     - area (um2)
     - with scan flops (um2)
   * - 2
     - 38,709
     - 6,716
     - 5,418
     - 5,907
   * - 1
     - 23,990
     - 5,585
     - 3,641
     - 4,048

The plan counts 26,000 cells a tile, so one lane comes nearer to it, and the
package has since moved to one lane (tile-05). The outline is chosen by the
lane count in the tile's flow settings and set from the placed and repaired
area at 58%: 82.944 um by 145.26 um for two lanes (tile-04), 68.04 um by
121.5 um for one (tile-05).
