Top: sinks on the tap nets (tree stage only)
============================================

Run top-15 tries the trunk script's fix for the 33 registers of tap 0 that
run top-14 clocked ahead of their branch. It starts from run top-14's
stitched placement as the current flow rebuilds it (the ``scan_en`` tree's
nets now carry names of their own) and was stopped during global route, at
the end of the session.

The tree stage now moves 34 sinks from the tap nets back below their branch
root, and the leaf split, which no longer takes trunk buffers, splits tap
0's branch root into seven roots at the same depth. Its first attempt
stopped in the delay rounds (``ODB-1200``: a padding chain had been put
ahead of a branch entry in the same round), so the root step now reads each
branch's entries again. Every branch then ends within the 17 ps tolerance:

.. code-block:: text

    trunk sinks moved from tap nets 34
    trunk wide leaves 79, split buffers 123
    trunk round 8 0: target 885.7 ps, latest sink 896.2 ps
    trunk round 8 3: target 880.4 ps, latest sink 871.9 ps
    trunk round 8 west: target 885.7 ps, latest sink 892.1 ps

After the tree stage's repair, setup reads -5.9 ps (run top-14: -6.0 ps).
The registers' late clock arrivals at SS with placement parasitics and no
derates (our own script on ``6_1_cts_func.odb``) run from 878.6 to
1,072.1 ps, 98% of them between 882.0 and 1,019.1 ps. The 33
``return_west_half`` registers are no longer early but now the latest
(1,020.9 to 1,039.5 ps), so the fix moves them into their branch without
yet balancing them; why the trunk's own rounds read that branch within
tolerance is not yet known. This run was neither routed nor signed off, and
run top-14 stays the top of record.

Later reading (run top-16): the script that gave the figures above
estimated clock wires with the platform's clock wire resistance, while the
tree stage and the trunk's rounds set the clock wires to M5
(``set_wire_rc -clock -layer M5`` in ``flow/common/cts.tcl``). Branch 0
carries its ``return_west_half`` registers over about 250 um from tap 0 to
the spine's centre, so it gained most from the higher resistance. Read with
the M5 setting on run top-16's global-route database (same tree code plus
the leaf moves), the 33 registers sit at 874.0 to 896.2 ps, inside the
registers' range of 819.6 to 898.8 ps, as the trunk's rounds said.
