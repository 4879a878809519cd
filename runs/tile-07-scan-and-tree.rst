Tile scan chains and clock tree
===============================

The scan flops keep the places that the bit-slice placement gave them, so
the chains are stitched after placement by ``flow/common/scan_stitch.tcl``
(target ``stitch``). The 5,689 flops are cut into four strips of equal count
from west to east, and each chain runs down the west half of its strip and
back up the east half, so both ends lie under the test pins. The chains hold
1,423, 1,422, 1,422 and 1,422 flops, and their order is written to
``build/iou_tile/scan_chains.tsv`` for the shift test. Each stage inverts
(SI to QN). The added load on the QN nets took WNS at SS from -17.7 ps to
-23.9 ps with ideal clocks.

The first tree, with ``set_wire_rc -clock -layer M5`` and BUFx12 only,
stopped in the builder:

.. code-block:: text

   [ERROR CTS-0118] No phyiscal master cell found for dummy cell CKINVDCx5p33_ASAP7_75t_L.

With ``-dont_use_dummy_load`` it was built, but the 100 clock gates went on a
tree of their own and the free flops on another, 212 ps apart at SS. Before
repair the worst hold was -297 ps. Three trees were then built on the
stitched placement and timed at SS with the SDC read again:

.. list-table::
   :header-rows: 1

   * - tree
     - latency (ps)
     - skew (ps)
     - WNS (ps)
     - hold (ps)
   * - stock clusters
     - 140 to 352
     - 212
     - \-
     - -297
   * - ``-balance_levels``
     - 239 to 351
     - 112
     - -75.0
     - -60.3
   * - clusters of 30 within 40 um, with or without ``-balance_levels``
     - 218 to 314
     - 96
     - -59.6
     - -55.6

The clusters of 30 within 40 um are kept (``CTS_CLUSTER_SIZE`` and
``CTS_CLUSTER_DIAMETER``), with ``-balance_levels``. The largest branch is
still the lane's, whose 1,423 flops sit behind one gate, so its leaves come
about 100 ps after the free flops. Repair after the tree (setup at SS, hold at
FF, scan_en released so that shift paths get hold buffers) is recorded in
:doc:`tile-08-hold-margin`.
