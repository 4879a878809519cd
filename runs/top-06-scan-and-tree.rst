Top: scan chains and the first clock tree on the routed tile's views
====================================================================

This run took the frozen RTL (staged spine reset, registered decoder pop)
through floorplan and placement with the routed tile's views from run
tile-10, stitched the top's own scan chains, built the clock tree and
started global routing.

Placement with the tile's final Liberty reads -199.9 ps at SS with ideal
clocks, against 0.0 ps with the placed tile's abstract in run top-05. The
routed tile's clock-to-output arcs carry its own insertion delay (241 to
320 ps at SS), which ideal clocks at the top do not offset. The top's own
paths are unchanged.

The stitch stage put the top's 9,257 scan flops on chains 4 to 7 by clock:
2,998, 2,998 and 2,997 flops of ``clk`` and 264 of ``cfg_clk``. The four
tile chains run through the eight tiles in the RTL.

A first tree ran on the placed tile's abstract, whose Liberty gives the
clock pin a ``max_clock_tree_path`` of 4,789 ps (no tree yet, 329 fF on one
net). The tree builder inserted 1,236 delay buffers ahead of the register
tree to balance it, and the run was stopped. The SRAM clock pins were first
hung on the nearest leaf of any kind, which put three of them on gated
branches; the hang now follows each leaf back to the root through buffers
only.

With the routed tile's views the builder inserted 119 delay buffers, and
the arrivals at SS (placement parasitics) fall into these groups:

=====================================  ==============
clock pins                             arrival (ps)
=====================================  ==============
tile clock pins                        607 to 711
clock-gate inputs on the root          731 to 944
ungated register tree (3,906 flops)    1,016 to 1,283
gated branches                         947 to 1,132
=====================================  ==============

The 267 ps spread inside the ungated tree, which reaches from the west
region along the spine to the east end, and the offsets between gated and
ungated branches left hold misses of up to -937 ps before repair. Repair
after the tree inserted 12,555 hold buffers at 4,428 endpoints (58,781 to
71,542 cells) and reached +4.5 ps of hold. Setup read -432.7 ps, all on
``scan_in[7]``, which the functional SDC still timed against ``clk``; both
SDCs now give chain 7's ports ``cfg_clk``.

Global routing on the repaired database did not converge: 50 extra
iterations left overflow, the router then dropped the non-default rule of a
clock net and started another 50, and the run was stopped at the ninth.
The hold buffers fill the west region.

A second tree from the same stitched database, built with
``-no_insertion_delay`` and without ``-balance_levels`` (so that the builder
neither delays the register tree for the tiles nor adds levels for the gated
branches), inserted no delay buffer, yet still left 4,346 endpoints with hold
misses, and repair inserted 12,660 hold buffers. Its tile clock pins arrived
between 664 and 868 ps, and the ungated registers between 615 and 941 ps,
with the platform's clock wire estimate. The balancing is therefore not the
cause: the tree that the builder grows from the west edge over the whole
725 um spreads by about 300 ps on its own.

The tree needs a structure of its own before the top can be routed: a trunk
along the spine with balanced taps, and the gated branches matched to the
free ones, so that hold is met with far fewer buffers. No detailed route,
GDS or whole sign-off run exists for the top yet.
