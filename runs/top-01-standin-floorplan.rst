Top floorplan on a stand-in netlist
===================================

The first pass through the top's floorplan, power grid, scan swap, placement
and global route ran before the front and back end RTL existed. Both were
replaced by stand-in modules of roughly the planned size (23,700 cells after
synthesis, 2,970 um2), and the tile by an abstract written from the tile's
globally placed database (78.192 x 136.62 um, two lanes). The run was made to
prove the scripts and the outline, not the timing of the top.

The outline came out of the scripts as planned from the tile size: a die of
764.208 x 152.82 um (5.00:1), a 14.04 um spine, 5.184 um channels and a west
region 100.0 um wide, with the SRAM block 54.5 x 84 um in its south-west
corner. The grid reached every supply pin (``PSM-0040 All shapes on net VDD
are connected``, likewise VSS), and the floorplan check passed on the placed
database.

Global route left no overflow anywhere. The spine's load at each cut between
two tiles, counting the nets whose guides cross the cut inside the spine:

======  =======  ==================================
cut     x (um)   nets on M2 / M4 / M6 (of tracks)
======  =======  ==================================
1       181.9    92/390, 124/292, 93/219
4       432.0    86/390, 38/292, 14/219
7       682.1    33/390, 74/292, 25/219
======  =======  ==================================

Two findings carry over to the real design. The synchronized core reset
reaches every tile in one cycle, and the tile's abstract asks 287 ps of setup
on ``rst_n`` (its internal reset tree), so tiles 5 to 7 missed by 72 to
167 ps after repair. The tile abstract also shows 7.56 pF on ``scan_en``,
which the top cannot drive eight times over. Both go back to the tile and the
reset plan.

======================  ===========  ===========
figure                  global place  placed
======================  ===========  ===========
WNS (ps, stand-in)      -2222         -466
TNS (ps)                -376,145      -5,974
hold (ps, SS)           -7.3          -7.4
cells                   23,725        25,468
======================  ===========  ===========

The negative slack was the stand-in's own class maximum and the tile reset,
so it says nothing about the real RTL. Hold was not repaired, and no clock
tree was built.
