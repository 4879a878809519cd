Top with the one-lane tile: spine height from the west region
=============================================================

The tile moved to one lane (68.04 x 121.5 um), and the top's RTL to 58,109
cells and 7,543 um2 after synthesis. The floorplan now measures the west
region against a density target of 60%, counting 15% for scan and repair,
and says how much taller the spine must be to meet it. Each micrometre of
spine height widens a 5:1 die by five. It also widens the channels between
tiles to the next step of the 0.432 um grid (5.4 um here), because a
68.04 um tile is not a multiple of that grid and every second tile's M5 pins
would otherwise fall between tracks. With the planned spine::

    outline 688.608 x 137.700 um, tiles 68.040 x 121.500 um, channels 5.400 um
    west region 104.328 um wide, SRAM block 54.500 x 84.000 um, spine 14.040 um
    west region over its density target: 8674 um2 placed in 9563 um2 is 91 %,
    against 60 %; a spine 7.29 um taller would hold it

At the suggested 21.33 um, the die is 724.9 x 145.0 um and the west region
140.6 um wide. The NPU stream pins were also kept over the west region (out
to x 135 um, inside the north edge's west third), because run top-02 showed
them pulling the stream input into the spine. On the 21.06 um outline of
top-02, that change alone took the cell area in the spine after global
placement from 2,283 to 1,171 um2.

=================================  ===============  ==================
after global placement             top-02, 21.06    one lane, 21.33
=================================  ===============  ==================
die (um)                           799.2 x 159.8    724.9 x 145.0
cells                              64,115           58,109
cell area west / spine (um2)       6,373 / 2,283    6,886 / 1,453
west region density                36.9%            42.8%
WNS before repair (ps)             -2,920.7         -1,866.5
hold before repair (ps)            +22.7            -186.6
=================================  ===============  ==================

This run stopped at global placement for lack of time. Legalization, repair,
global route and the floorplan check on a legal database are still to come,
and the floorplan check's keep-out findings at global placement (11) are
cells that legalization moves. The -186.6 ps of hold comes with the one-lane
tile's abstract and was not looked into.
