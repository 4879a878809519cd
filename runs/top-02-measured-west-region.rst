Top on the measured RTL: the west region overflows into the spine
==================================================================

The first run on the real front end, back end and register block gave about
64,000 cells and 7,950 um2 after synthesis, against the plan's 18,000 cells
and 2,500 um2. The flops alone are 8,200, mostly in the box decoder (2,100),
the survivor buffer (1,220) and the back end (2,600). The tile was the
two-lane abstract of the placed tile (78.192 x 136.62 um). With the planned
14.04 um spine, the floorplan put those cells beside a west region of only
10,490 um2 of free rows, and placement spilled 3,800 um2 of them into the
spine above tiles 0 to 3.

We ran the same netlist with a spine of 21.06 um, which widens the die to
799.2 x 159.84 um and the west region from 100.0 to 135.0 um. The RTL moved
between the two syntheses (64,342 and 64,115 cells), so the slack is only
indicative.

===================================  ===============  ===============
figure (SS, ideal clocks)            spine 14.04 um   spine 21.06 um
===================================  ===============  ===============
die (um)                             764.2 x 152.8    799.2 x 159.8
west region free rows (um2)          10,489           16,709
cells placed                         66,747           66,732
WNS after placement (ps)             -466.7           -115.9
TNS after placement (ns)             -305.2           -4.0
hold after placement (ps)            +21.3            +22.4
SLVT share                           10.2%            12.5%
cell area west / spine (um2)         5,325 / 3,789    6,373 / 2,283
global route overflow                not finished     12,854
WNS after global route (ps)          \-               -1,113.5
===================================  ===============  ===============

The taller spine took the worst path from the front end's survivor buffer
(-467 ps, 700 ps of buffers behind ``read_pointer`` as the buffer's 1,200
flops spread into the spine) to the synchronous reset. From ``u_core_reset``
to the spine's ``return_west_half`` registers and to ``u_tile6/rst_n`` and
``u_tile7/rst_n``, the reset missed by 80 to 116 ps in one cycle across the
die, and the tile asks 287 ps of setup on ``rst_n``.

Global route of the 21.06 um spine still overflowed. It ran 50 extra
iterations in 41 minutes and ended at::

    M2   1087363   314761   28.95%   6 / 1 / 7866
    M4   1000108   247505   24.75%   9 / 1 / 2848
    M6    780817    76209    9.76%   6 / 1 / 1029
    Total                   18.91%  27 / 13 / 12854

Of that overflow, 10,355 lies over tiles 0 and 1 (x 136 to 300 um), where
M2 to M6 are the tile's own, and 2,350 in the spine's west end. The spine's
load falls from 830 nets on 1,352 tracks at the first cut (x 216.9 um) to 236
at the centre (x 467.0 um). The row bus and the returns are therefore not the
problem that R10 feared. The west region's logic and its wiring to the NPU
pins are. The stream pins then spanned the north edge's whole west third, out
to x 266 um over the spine, which pulled the stream input there.

The 14.04 um run's global route was stopped at its 42nd extra iteration,
without a result. No clock tree was built and hold was not repaired, so the
hold figures are ideal-clock estimates. Tile timing rests on an abstract of
the placed tile, and SRAM paths on typical-only views, so every slack here is
an estimate.
