Top: the release build from synthesis in a clean checkout
==========================================================

Run top-19 builds the top from synthesis in the clean clone that run
tile-17 rebuilt the tile in (its own build folder, eight threads), on run
tile-17's views, which give every tile input pin the kit's 0.32 ns
transition limit. It carries the fixes for run top-18's misses: the trunk's
nets get double spacing (``flow/nms_top/clock_ndr.tcl``), the global-route
stage sizes the clock gates that drive registers themselves and the drivers
of the tile input pins (``flow/common/clock_gate_sizing.tcl``,
``flow/nms_top/global_route.tcl``). Synthesis to the scan stitch ran with
the flow of commit 7f1fae4, the tree stage with commit 51bbd31 and the
global route on with commit 47e2506, for the two faults below that the
first attempts met; the stages' content stamps show that no later commit
changed an input of an earlier stage.

Placement
---------

.. list-table::
   :header-rows: 1

   * - stage
     - run top-18
     - run top-19
   * - global placement: setup (ps), TNS (ns)
     - -72.7, -0.32
     - -87.5, -0.35
   * - placement, after repair: setup (ps); cells
     - 0.0; 58,568
     - 0.0; 58,964
   * - scan stitch: setup (ps); cells
     - -44.0; 58,598
     - -47.0; 59,006

The tile's input limit brings about 400 cells more at placement (the
input nets of the tiles repaired to 0.32 ns). Placement took 12 minutes.

Tree
----

.. code-block:: text

    trunk tile insertion 290.7 ps (ret_ clock to output 427.7 ps over 33 ports, tree 257.9 to 303.7 ps, SS)
    trunk balanced, 22 stations at y 133.11 um, 332 facing registers, 544 spine sinks, 3533 west sinks
    trunk sinks moved from tap nets 34 (33 onto a branch root with no leaf)
    trunk wide leaves 86, split buffers 125, leaf buffers moved to their registers 3
    trunk round 8 taps: 591.1 592.3 582.6 585.7 582.1 592.2 589.1 580.8 ps
    trunk delay buffers 368
    clock nets above the leaves: 538 given double spacing, 202 with the builder's rule; leaf nets 646, nets into a block 10

After the tree's repair, setup -36.2 ps (TNS -0.08 ns) on placement
estimates (run top-18: -21.2 ps).

First tree: the shift session's delay cells on a functional path. The
tree's shift session (5 ps; 20 ps between clock nets; 100 ps behind a port)
added 508, 276 and 16 delay cells, and shift hold read +12.7 ps. The global
route that followed read -270.5 ps at 23 endpoints
(``u_back_end.dmax_valid`` to ``u_back_end.u_decay_unit.exponent_addend[*]``):
three HB4 cells (340 ps at SS) stood between ``dmax_valid`` and a buffer
that the tree's setup repair had made to drive a scan hop and the decay
unit's logic together. They came from the shift session (absent from the
tree's functional database, present after the session). In the shift mode
every functional path has setup to spare at 10 ns, so nothing held the
resizer back from buying the scan hop's hold ahead of the shared buffer.
The run was stopped in its detailed route's setup, and the fix went in
(review item L10): at the top each shift-mode hold repair of the tree stage
gives every scan pin under the margin that shares its net a delay cell of
its own and holds every other net for the repair
(``flow/nms_top/shift_hold.tcl``). The tree stage ran again: the same
functional database, then 378, 201 and 0 scan pins given a net of their own
and 300, 214 and 9 delay cells, shift hold +12.7 ps as before, 302 cells
more; on its functional database the worst of the 23 paths read +47.1 ps
(our probe on placement estimates).

Second global route: the fenced shift session stopped. With the
global-route parasitics, ``insert_buffer`` legalises each new cell at once,
with a legaliser that only the resizer's own repairs set up, and the
session stopped with SIGFPE in ``dpl::Opendp::pointOffMacro``. Run by
hand on the stage's functional database with the cells made on placement
parasitics, the resizer inserted no delay cell at all once nets were held
(24 scan pins under the margin). The global-route stage's shift session
now puts the cells in front of each scan pin itself, the smallest that
covers its deficit, in rounds (``flow/nms_top/shift_hold_routed.tcl``):
49 cells, shift hold +8.0 ps, as the unfenced resizer had reached on the
first global route.

Global route
------------

.. list-table::
   :header-rows: 1

   * - figure
     - run top-18
     - run top-19
   * - before the stage's repairs: setup (ps), TNS (ns)
     - -55.7, -4.31
     - -46.9, -5.03
   * - clock gates sized
     - (not in the flow)
     - 1 (the decay gate's clone, ICGx1 to ICGx3, 14 registers)
   * - slew repair: violations, resized, buffers
     - 243, 58, 441
     - 39, 16, 44
   * - tile input pins over 192 ps; driver steps
     - (not in the flow)
     - 15 before, 1 after (194.2 ps, on a BUFx16f); 17 steps
   * - functional hold repair: endpoints under 20 ps; cells
     - 188; 3
     - 863; about 600
   * - after the repairs: setup (ps), TNS (ns)
     - -55.7, -4.33
     - -110.4, -7.31
   * - shift hold after its session (ps)
     - +9.1
     - +8.0
   * - overflow
     - 0
     - 0

The stage's own repairs cost the front end 63 ps here. Its functional hold
repair found 863 endpoints under the 20 ps margin, most of them the input
registers ``u_front_end.beat0[*]`` behind the ``s_axis_tdata`` ports
(-44.6 ps), and put about 600 delay cells there; their legalisation moved
cells over 3,205 um in all (1% more wire length), and the front end's
paths from ``beat0`` to the score filter lost 3 to 10 ps at every stage
(the first net of one such path went from 2.8 to 5.4 fF). The clock did not
move: the stage writes every register's clock arrival before and after its
repairs, and none moved by more than 13.4 ps. A fresh global route of the
repaired database gives -97.7 ps on the worst of these paths against
-110.4 ps on the stage's incremental routes (our probe).

The cause behind both the hold and the setup is the west region's clock
(review item C-R5): the ``beat0`` registers hang behind the beat gates,
whose branch the trunk script padded to its target on M5 estimates, and
with the global routes they arrive at 946 ps (mean) against 869 ps at the
score filter's registers and 902 ps over all registers. Late capture at
``beat0`` makes the input ports' hold, and late launch costs the score
filter's setup.

Detailed route: not finished
----------------------------

The detailed route started on the repaired global-route database
(``DETAILED_ROUTE_END_ITER=6``, eight threads). About an hour into it the
machine was restarted, which ended the run, and the machine that followed
came with an empty build cache: run top-19's databases, logs and reports
are gone, and so are run tile-17's, whose views it was placed on. Run
top-19 therefore ends at its global route, with nothing to sign off; the
figures above are those its logs showed while the run went on.

What it leaves:

- the two flow faults it met are fixed in the flow (commits 51bbd31 and
  47e2506), and every earlier stage repeated run top-18's within a few
  percent;
- its global route shows that the west region's clock (review item C-R5)
  now limits the top: the front end's worst paths (-110.4 ps) and about 600
  of its hold cells come from the 77 ps between the beat gates' registers
  and the score filter's, so the next top run needs that branch balanced
  before its route is worth the two hours;
- the tile and the top are rebuilt from synthesis in the next runs, from
  committed files only.
