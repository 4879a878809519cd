Tile: split quotient stage, first converged route
=================================================

Run tile-09 left the tile at -53.5 ps after global route, with the lane's
29x6 quotient products and the stage-3 side select as the worst paths, and
its detailed routing did not converge. Two changes went into this run.

The RTL now forms the quotient from six 29x3 products in a stage of their
own and adds them in pairs in the next (the lane has 19 register stages), and
stage 3 clamps each side candidate at zero while the compares run. The cmax
latency stays at 8 cycles, since the fold and the return both move one
cycle later. The flow's global route now leaves more room on the lower
layers (adjustment 0.5 on M2, 0.4 on M3, 0.3 on M4, 0.15 on M5 and M6, in
place of 0.25 on every layer), and detailed routing runs on 9 threads.

.. list-table::
   :header-rows: 1

   * - figure (SS setup, FF hold)
     - tile-09
     - tile-10
   * - synthesized cells
     - 24,639
     - 22,762
   * - placed WNS / TNS
     - -17.7 ps / -0.046 ns
     - 0.0 ps / 0
   * - SLVT share after placement
     - 13.9%
     - 1.3%
   * - after the tree: WNS / hold
     - -20.9 ps / +4.9 ps
     - -2.4 ps / +5.0 ps
   * - global route, repaired: WNS / TNS / hold
     - -53.5 ps / -1.65 ns / -3.9 ps
     - -12.4 ps / -0.052 ns / +4.2 ps
   * - utilization after global route
     - 62.5%
     - 59.1%
   * - detailed route violations, passes 0 to 7
     - 16,465 after pass 0, stopped
     - 9,555, 1,809, 1,399, 120, 10, 1, 1, 0
   * - routed and extracted: WNS / TNS / hold
     - \-
     - -13.0 ps / -0.066 ns / -6.6 ps

Global routing ended without overflow, M3 the fullest layer::

    M2              126739         55987           44.18%             0 /  0 /  0
    M3              218651        129437           59.20%             0 /  0 /  0
    M4              194453        102548           52.74%             0 /  0 /  0
    M5              235662         89852           38.13%             0 /  0 /  0
    M6              151772         60424           39.81%             0 /  0 /  0

Detailed routing took 1 h 20 min on 9 threads, 10.8 GB at its peak. The
first four passes took 10 to 18 minutes each. The last violation, a short on
M2 at (20.08, 51.14), held through two passes of 8 minutes each on a single
thread, and went in the first stubborn-tiles pass.

The timing ECO stage works on the routed database with parasitics extracted
from it. A first version re-routed the nets of inserted hold buffers after a
full global route, and the router then took every net as new (over a million
violations in its first pass), so it was stopped. The stage now swaps only
threshold voltages, which keeps every footprint and wire: 11 cells went
faster for setup and 13 slower for hold. Extraction drops the router's
patches from the database in memory, so it now runs in a session of its own
and the routed database is never written after it. The first sign-off run
read a database written after extraction and found 4,792 M2 minimum-area
faults, 12,445 V1 enclosure faults and 34 opens, all where patches were
missing.

After the ECO the flow reads WNS 0.0 ps and TNS 0 at SS, and hold -4.8 ps
at FF (port registers and a few short register paths). The hold misses need
delay cells and so a routing ECO, which is not yet in the flow. The results
of the whole sign-off run are in the README and in signoff/pending.
