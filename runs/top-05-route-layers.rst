Top: route layers by resistance and repair at global route
==========================================================

Run top-04 placed the top at +0.2 ps and routed it globally without
overflow, but lost 73 ps to the routes. Its long spine nets, the reset to
the spine's east half among them, ran on M2 and M3 while M5 to M7 stayed
nearly empty, and placement repair had left no margin. This run took top-04's
placed database unchanged and made two changes, both in the global-route
stage only.

The layer adjustments now fall with the layers' resistance: 0.5 on M2, 0.4
on M3, 0.3 on M4 and 0.15 on M5 to M7, in place of 0.3 on every layer. The
router needed five extra iterations, then ended without overflow, with
demand moved from M2 and M3 to M4 to M6::

    M2    702090   193062   27.50%   0 /  0 /  0
    M3    878920   169854   19.33%   0 /  0 /  0
    M4    914938   196848   21.51%   0 /  0 /  0
    M5    997260    45850    4.60%   0 /  0 /  0
    M6    843447    74589    8.84%   0 /  0 /  0
    M7    669368      547    0.08%   0 /  0 /  0
    Total         680750    13.60%   0 /  0 /  0

That alone took the slack from -73.1 to -44.8 ps, and the reset path from
-62.8 to -44.8 ps::

    -44.8  16  14  u_core_reset.hold2_q/QN -> u_back_end.u_spine.return_east_half[*]/D
    -38.7   1  14  u_front_end.u_box_decoder.counter[*]/QN -> u_front_end.u_box_decoder.busy/D
    -37.8   2  18  u_front_end.u_box_decoder.counter[*]/QN -> u_front_end.u_box_decoder.u_lane1.stage0_difference[*]/D
    -33.7   5  21  u_front_end.u_box_decoder.u_recip.stage3_seed[*]/QN -> u_front_end.u_box_decoder.u_recip.stage4_product1[*]/D
    -33.2   7  20  u_front_end.u_box_decoder.quotient0_reciprocal[*]/QN -> u_front_end.u_box_decoder.quotient1_low[*]/D

Then repair_design and repair_timing ran on parasitics from the routes,
each followed by legalisation and an incremental route of the nets that
moved. Repair closed every endpoint, mostly by Vt swaps::

    [INFO RSZ-0038] Inserted 8 buffers in 20 nets.
    [INFO RSZ-0094] Found 187 endpoints with setup violations.
       Iter   | Removed | Resized | Inserted | Cloned |  Pin  |   Area   |    WNS   |   StTNS    |   EnTNS    |  Viol  |  Worst | Worst
           0* |       0 |       0 |        0 |      0 |     0 |    +0.0% |  -44.768 |    -7217.7 |    -1917.0 |    187 | u_back_end.u_spine.return_east_half\[25\]
        final |       3 |     225 |        6 |      0 |     1 |    +0.0% |    0.006 |    -5922.4 |        0.0 |      0
    [INFO RSZ-0051] Resized 225 instances: 17 up, 0 up match, 0 down, 208 VT

====================================  ========  ================
figure (SS, ideal clocks)             top-04    top-05
====================================  ========  ================
layer adjustment M2 / M3 / M4 / M5+   0.3 flat  0.5/0.4/0.3/0.15
global route overflow                 0         0
wirelength (um)                       495,674   498,218
WNS at global route, unrepaired (ps)  -73.1     -44.8
TNS at global route, unrepaired (ns)  -3.44     -1.92
WNS after repair (ps)                 \-        +0.01
TNS after repair (ns)                 \-        0
hold (ps)                             +30.5     +30.5
cells                                 58,232    58,243
cell area (um2)                       8,378     8,381
SLVT share                            0.1%      0.4%
stage runtime                         38 s      3 min 15 s
====================================  ========  ================

With placement parasitics on the repaired database, the tile inputs have
+158 ps of setup (``u_tile7/row_op[1]``). The SRAM inputs have +234 ps
(``u_box_store0``) and +269 ps (``u_sort_b0``), with +40 and +62 ps of ideal
hold, and the sorter's read path has +123 ps. These are estimates from
typical-only views.

Every path that repair closed sits at zero slack again, now on parasitics
from the routes, so the RTL paths above still want relief before the clock
tree: the reset to ``u_spine`` (one cycle across the die, 14 stages), and in
``u_box_decoder`` the ``counter`` decode to ``busy``, ``context_*`` and
``slot_*`` (14 stages, a 50-load enable), ``u_recip`` stage 3 to stage 4
(21 stages) and ``quotient0_reciprocal`` to ``quotient1_*`` (20 stages).

A full run from synthesis with the new settings reproduced top-04's
placement and every figure above, and the placed picture in
doc/images/nms_top_placed.png comes from it. The floorplan check passes on
both the placed and the repaired database. The incremental routes after
repair print no congestion table of their own. No clock tree was built,
hold is ideal and not repaired, and detailed routing was not started.
