Top: the clock trunk in the flow
================================

Run top-12 takes run top-11's stitched placement and builds the clock tree
of doc/plan.rst "Top clock tree" in the flow (commit 9c7a8a1): a trunk fed
at the middle of the tile row, a tap per tile for the tile's pin and the
spine registers facing it, and the west region on a branch of its own. It
replaces the builder's whole tree and the delay chains of the old balancing
script. The tile views are run tile-15's.

The first attempt went wrong in the trunk itself. The builder's wire repair
had put a BUFx16f (``wire8745``) on the root net, and that buffer then drove
both the trunk and the west branch. The script took it for a subtree of the
west branch and padded the trunk's halves against each other, so the taps
drifted from 552 to 886 ps over the rounds:

.. code-block:: text

    trunk round 1 taps: 559.5 557.8 553.3 558.9 553.5 556.9 558.0 552.2 ps
    trunk round 2 taps: 594.3 626.5 552.3 558.0 819.0 724.1 656.8 651.0 ps
    trunk round 7 taps: 893.7 891.6 919.0 924.6 920.1 923.0 890.1 884.6 ps

The script now takes any buffer that is not its own off the trunk's nets and
puts its named repeaters in their place. The second attempt held the taps at
561 to 570 ps through all eight rounds and added 357 delay buffers.

.. list-table::
   :header-rows: 1

   * - figure (SS)
     - run top-11
     - run top-12
   * - register arrival at the tree stage, no derate (ps)
     - 813 to 1,010
     - 804 to 913
   * - skew between a tile and the registers facing it (ps)
     - 85.0 to 206.1
     - 42.3 to 49.5
   * - west region skew (ps)
     - 185.2
     - 91.0
   * - clock tree, functional repair: setup and hold (ps)
     - -112.9 and -69.0
     - -41.3 and +4.6
   * - global route, setup and hold (ps)
     - -198.5 (unrepaired) and -24.1
     - -156.8 and +5.1
   * - cells after global route
     - 63,214
     - 61,739

The tree itself did what the plan asked of it. The worst path at global
route then showed the next cause. It ran from the score filter's
``u_top_max.stage1_max[4]`` to ``u_front_end.head[600]`` with four HB4 delay
cells right behind the launching register:

.. code-block:: text

    2.07  37.77   73.53  980.78 v u_front_end.u_score_filter.u_top_max.stage1_max[4]$_DFF_P_/QN
    1.13  40.90  118.52 1099.30 v hold11537/Y (HB4xp67_ASAP7_75t_R)
    1.11  40.61  119.39 1218.69 v hold11486/Y (HB4xp67_ASAP7_75t_R)
    0.97  38.24  117.36 1336.05 v hold11538/Y (HB4xp67_ASAP7_75t_R)
    2.24  59.09  131.72 1467.77 v hold9928/Y (HB4xp67_ASAP7_75t_R)
    ...
                                -156.79   slack (VIOLATED)

``hold9928`` drives the data path's AND3 and ``beat1[48]/SI``, the next
register of the scan chain. The functional hold repair after the tree had
mended that scan hop at the shared driver: the resizer times SI pins in the
functional mode too, whatever ``scan_en`` is held at. Run top-13 leaves the
scan pins to the shift session.

The shift session at global route read -299.3 ps of setup; its report names
no path. Run top-11's sign-off found a shift miss of -228.6 ps on
``scan_en``, which is taken up in that run's record.

Detailed routing was started and stopped in its first pass, once run top-13
had shown the better global route.
