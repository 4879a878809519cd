Tile placement: scan enable at core speed, placement skipped
============================================================

The first placement of record (die 78.192 um by 136.62 um) ended at a WNS of
-278 ps, with the worst endpoints on scan-enable pins:

.. code-block:: text

   0* | ... | -1005.293 | -238785.6 | -3051833.2 | 7651 | column_area\[163\]$_DFF_P_/SE
   gen_lane[1].u_lane.stage_aligned[170]$_DFF_P_/SE (SDFHx1_ASAP7_75t_L)  748.05 1026.45 -278.40 (VIOLATED)

Two faults of the flow caused it. The flow's copy of the functional SDC left
``scan_en`` free with a shift budget, so 6,800 SE pins were timed at 889 ps
from one port. Shift runs at 10 ns and is timed in its own mode, so the
functional SDC now always holds ``scan_en`` at 0 by case analysis. Second, the
placement of the logic around the fixed registers did nothing:

.. code-block:: text

   [INFO GPL-0156] Identified all instances as placed. Skipping incremental mode

``global_placement -incremental`` skips a design whose cells are all placed.
The script now runs a full timing-driven global placement with the slice
registers fixed, and the first global placement is a plain one.

.. list-table::
   :header-rows: 1

   * - figure
     - before
     - after (tile-03)
   * - WNS at SS (ps)
     - -278.4
     - -68.5
   * - HPWL after legalisation (um)
     - 811,188
     - 259,286

Left open: hold in shift mode (SI paths) is not repaired at placement; that
belongs to the clock-tree stage, with the shift SDC loaded.
