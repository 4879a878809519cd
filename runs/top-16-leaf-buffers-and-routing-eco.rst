Top: leaf buffers at their registers, finish from the routing ECO
==================================================================

Run top-16 starts from run top-14's stitched placement (synthesis to scan
stitch are unchanged by content, so the flow reuses them) with the tree
stage of commit e7f3efe and two changes drawn from run top-14's sign-off:

- Clock slew. Run top-14's 15 clock pins over the 60 ps limit at TT
  (99.87 ps) all hang on one leaf, ``clkbuf_4_15__f_clock_spine_3``, which
  stood 75 um east of its 15 registers (they span 16 um). On a spine branch
  the builder's H-tree puts leaf buffers at its own branch points along the
  long, thin branch, and the leaf split, which looks at the registers' span
  only, left this leaf alone. The trunk script now moves every leaf buffer
  that stands more than 17.5 um from the centre of its registers' box to
  that centre; 16 leaves moved in this run (22 of 631 leaves stood more than
  15 um away in run top-14's tree). Found with our own script on run top-14's
  final database (clock pins over 55 ps at TT with their drivers up to the
  root).
- Signal slew. Run top-14's 7 pins over 0.32 ns at SS (INVx3 cells at the
  spine's centre driving row bits to tiles 0 to 3) had read under the global
  route stage's 20% margin on estimated parasitics. The top now finishes
  from the routing ECO (``top_eco_route``), whose ``repair_design`` reads the
  routed parasitics. Its functional hold margin is 5 ps (20 ps at the tree
  and global-route stages, which cover the step from estimates to routes).

The routing ECO was first tried on run top-14's swap-ECO database: it found
92 nets over the 20% slew margin, resized 26 cells and added 4 buffers, and
added 33 hold buffers. Its detailed route passed 27 GB and was stopped after
9 minutes, so that run top-16's route had the memory.

Tree and global route
---------------------

.. code-block:: text

    trunk sinks moved from tap nets 34
    trunk wide leaves 79, split buffers 123, leaf buffers moved to their registers 16
    trunk repeaters 67
    trunk round 8 0: target 885.7 ps, latest sink 896.2 ps
    trunk round 8 3: target 880.4 ps, latest sink 874.9 ps
    trunk round 8 west: target 885.7 ps, latest sink 892.1 ps
    trunk delay buffers 427

.. list-table::
   :header-rows: 1

   * - stage
     - run top-14
     - run top-16
   * - tree, after repair: setup (ps), TNS (ns)
     - -6.0, -0.03
     - -5.9, -0.03
   * - global route: setup (ps), TNS (ns)
     - -55.8, -6.10
     - -54.9, -6.06
   * - global route: hold after the shift session (ps)
     - +5.4
     - +5.2
   * - cells after global route
     - 63,773
     - 63,723

Global route has no overflow; the busiest spine cut carries 506 nets on
1,369 tracks. The worst paths at global route are run top-14's, inside the
front end's west region (``u_front_end.beat0[*]`` to the class maximum's
first stage, -54.9 ps, 24 endpoints).

Clock arrivals at the global-route stage (SS, placement parasitics with the
tree stage's M5 clock wires, no derates; our own script): all 9,097
registers of the top between 819.6 and 898.8 ps (1% to 99%: 824.9 to
888.4 ps); the 33 ``return_west_half`` registers of tap 0's branch at 874.0
to 896.2 ps. Run top-15's reading that put them 80 ps late had estimated the
clock wires with the platform's clock wire resistance instead of M5 (see
:doc:`top-15-tap-sinks-trial`).

Route and ECOs
--------------

Detailed routing (eight threads) ended with no violations after seven
passes, in 2 h 2 min at a peak of 26.1 GB, while a tile trial routed beside
it (run tile-16):

.. code-block:: text

    [INFO DRT-0199]   Number of violations = 19681.
    [INFO DRT-0199]   Number of violations = 2400.
    [INFO DRT-0199]   Number of violations = 1638.
    [INFO DRT-0199]   Number of violations = 50.
    [INFO DRT-0199]   Number of violations = 5.
    [INFO DRT-0199]   Number of violations = 5.
    [INFO DRT-0199]   Number of violations = 0.

The swap ECO read -91.9 ps of setup (TNS -9.27 ns) and -24.4 ps of hold on
the routed parasitics, and left setup met after 237 setup, 34 hold and one
capture swap, with the scan pins' hold at -9.4 ps.

The routing ECO then read no setup miss on the routed parasitics. Its
``repair_design`` found 97 nets over the 20% slew margin, resized 25 cells
and added 3 buffers; functional hold needed nothing (17 endpoints between
+0.1 and +5 ps, which it could not raise), and the shift session added 29
hold buffers on scan pins (-9.4 to +5.0 ps). Its own report after the
repairs reads -105.0 ps of setup (TNS -0.53 ns), with the changed nets
estimated from placement; the finish stage's extraction is the figure that
counts.

The routing ECO's detailed route runs over the whole top (its first pass
rechecks every region): 1,323 violations after the first pass (36 min) and
513 after the second. In its third pass the router stopped with DRT-1231 (a
pin without an access point) on one net, and the stage started again from
the swap-ECO database with that net's wires taken off as well, as the rule
provides. The second attempt read the same repairs (144 nets to route),
reached 1,331 and 513 violations after its first two passes, and stopped in
its third pass with DRT-1231 as well, on another pin
(``m_axis_tdata[55]$_DFF_P_/SI``; the first was
``u_back_end.histogram[451]$_SDFF_PP0_/SE``, on the ``scan_en`` tree). Both
are scan pins of flops, and both stops came in the third pass, not at pin
access at the start, so taking the named net's wires off does not reach the
cause. The third and last attempt was running when this record was
written; it was stopped with the session in its second pass (1,331
violations after its first), and left no
database. The cause is not known. Run top-17 finishes from the swap ECO
again and keeps the scan pins' hold and the slew by margins before the
route (:doc:`top-17-tile16-views-and-margins`).

Two ways round the routing ECO's whole-top route are open for the next
run: keep the scan pins' hold positive on the routed parasitics without it
(the shift session's margin at the tree and global-route stages is 5 ps,
and the scan pins lost about 15 ps from global route to the routed
database here, against at most 5.4 ps in run top-14), and keep the side
registers' long row nets under the slew limit before routing.
