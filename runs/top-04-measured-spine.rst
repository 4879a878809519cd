Top at the measured spine: placed and globally routed
=====================================================

The spine height of 21.33 um that the floorplan derived in run top-03 is now
the default. This run took the current RTL (the tiles reset two registers
after the core) and the placed one-lane tile's abstract through synthesis,
floorplan, power grid, scan swap, placement with repair and global route.
Global placement is now timing-driven, in a global-placement stage of the
top's own. The tile views, in build/iou_tile/abstract, were those of 16:51
(LEF md5 55ce1fef).

Synthesis gave 57,986 cells and 7,529 um2, 49% of the west region's free
rows, so the floorplan's density check stayed silent::

    outline 724.896 x 144.990 um, tiles 68.040 x 121.500 um, channels 5.400 um
    west region 140.616 um wide, SRAM block 54.500 x 84.000 um, spine 21.330 um
    swapped 9235 flops to SDFHx1
    kept 4 reset synchronizer flops

Timing-driven global placement buffered 237 long nets on the way (773
buffers) and ended at -160.8 ps, against -1,866.5 ps for the same outline
without it in run top-03. Placement repair then closed it in two passes::

    repair pass 1: wns -1.2 ps, slvt 0.1 %
    repair pass 2: wns 0.2 ps, slvt 0.1 %

Global route finished in 38 s without overflow::

    M2    981111   232441   23.69%   0 /  0 /  0
    M4    914938   172942   18.90%   0 /  0 /  0
    M6    715485    60153    8.41%   0 /  0 /  0
    M7    566325      353    0.06%   0 /  0 /  0
    Total         678409    13.48%   0 /  0 /  0
    spine cut 1 at x 212.4 um: 375 nets on 1369 tracks (M2 163/592, M4 159/444, M6 53/333)

At global placement, the front end still spilled 1,230 um2 of cells into
the spine above tile 0 and the west half of tile 1 (40 to 49% in 40 um
bins, 983 of the front end's own flops and 468 of the box decoder's). Since
the route had no overflow there and the first cut carries less than half of
top-02's 830 nets, no blockage was added. The SRAM channels and the pins
showed nothing either: no SRAM, tile or port path is among the 200 worst
endpoints.

With parasitics from the routes, the placed slack fell to -73.1 ps::

    -73.1   1  14  u_front_end.u_box_decoder.counter[*]/QN -> u_front_end.u_box_decoder.busy/D
    -62.8  17  13  u_core_reset.hold2_q/QN -> u_back_end.u_spine.return_east_half[*]/D
    -62.6  12  14  u_front_end.u_box_decoder.counter[*]/QN -> u_front_end.u_box_decoder.context_row[*]/D
    -33.5   7  21  u_front_end.u_box_decoder.quotient0_reciprocal[*]/QN -> u_front_end.u_box_decoder.quotient1_low[*]/D
    -31.8   5  21  u_front_end.u_box_decoder.u_recip.stage3_seed[*]/QN -> u_front_end.u_box_decoder.u_recip.stage4_product1[*]/D

Three causes stand out. The synchronous reset still crosses the die in one
cycle to the spine's own registers, which take ``rst_n`` straight from
``u_core_reset``. Nine buffers, most of them 75 to 95 ps, carry it from the
west edge to ``return_east_half``. The long spine nets ran mostly on M2 and
M3, which have 2.5 to 4 times the resistance of M6 and M7, while M5 to M7
stayed almost empty. In the box decoder, ``counter`` fans out through a
37-load buffer and a 171 ps wire, is decoded in three levels and then
drives a 50-load enable. Placement repair stops at zero slack on estimates
from placement, so every path that it closed lost its margin to the routes.

=================================  =================  ==================
figure (SS, ideal clocks)          top-02b, 21.06 um  top-04, 21.33 um
=================================  =================  ==================
cells after placement              66,732             58,232
cell area after placement (um2)    9,096              8,378
WNS after global placement (ps)    -2,920.7           -160.8
WNS after placement (ps)           -115.9             +0.2
TNS after placement (ns)           -4.0               0
hold after placement (ps)          +22.4              +30.2
SLVT share                         12.5%              0.1%
global route overflow              12,854             0
global route runtime               41 min             38 s
WNS after global route (ps)        -1,113.5           -73.1
TNS after global route (ns)        \-                 -3.44
=================================  =================  ==================

The floorplan check passes on the placed database (west region 44.2%, spine
rows 12.5%). No clock tree was built and hold was not repaired. Tile paths
rest on the abstract, and SRAM paths on typical-only views, so their slack
is an estimate. The RTL changed between top-02 and this run, so that column
is indicative only.
