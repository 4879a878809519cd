Top: clock tree trials on the median rule (review item C-R5)
============================================================

Run top-20 is a set of trials of the top's clock tree, from synthesis to
the global route, to find and fix the cause of run top-19's global-route
miss (-110.4 ps on the front end, with 77 ps between the beat gates'
registers and the score filter's). They ran in their own build folder on
eight threads, while run tile-18 (the tile's rebuild, below) routed beside
them.

Views. Run top-19's tile views were lost with the machine's build cache, so
the trials were placed on the abstract of run tile-18's tree stage: the
tile's ``6_1_cts`` database, one session a corner (``flow/common/abstract.tcl``
with ``ABSTRACT_SOURCE=6_1_cts``). Its outputs are timed on placement
parasitics, so their output stage is slower than the routed tile's; with
the flow's ``TRUNK_TILE_OUTPUT_STAGE=137`` the trunk script stopped (port
insertion 323.5 ps, outside the view's clock tree paths of 268.9 to
301.9 ps), and the trials set 170 ps, which gives about 290 ps as the
routed views do. The abstract carries no input transition limit on the
tile's pins, and the global route's slew repair found 256 violations in
every trial (run top-19, on the routed views: 39), so the trials' figures
after that repair do not carry over to a top on the routed views. The
comparison between the trials holds: they share everything up to the tree.

Placement (shared by all trials): global placement -128.3 ps (TNS
-0.67 ns); after the placement repair 0.0 ps with 58,622 cells; after the
scan stitch -41.4 ps (TNS -0.32 ns).

What the tree did
-----------------

The analysis script groups every register of the top by the nearest clock
gate above it, or by the branch root where no gate stands, and reads each
register's clock arrival at SS without derates, with placement parasitics
on the tree's M5 wire model (as the tree stage sees them). With the flow's
rule (trial a), which pads each subtree until its latest sink meets the
latest sink among its siblings:

.. list-table::
   :header-rows: 1

   * - group (registers)
     - median arrival, trial a (ps)
     - median arrival, trial d (ps)
   * - west region, no gate (3,463)
     - 853.7
     - 913.5
   * - box decoder lane gate (1,141)
     - 879.9
     - 912.0
   * - decay gate (627)
     - 864.7
     - 929.1
   * - survivor buffer gates (608 each)
     - 875.1, 883.6
     - 900.1, 908.6
   * - beat gates (256, 256, 154)
     - 890.3, 894.9, 874.6
     - 889.7, 894.2, 900.3
   * - snapshot gate (215)
     - 886.1
     - 911.3
   * - spine branches (1 to 176)
     - 883.3 to 901.4
     - 898.0 to 925.5

The west region's ungated registers hang on one tree of 3,463 sinks whose
arrivals spread 48 ps (829.6 to 878.0 ps), while a gated net's registers
spread 10 to 20 ps. Balanced on the latest sink, the large tree's latest
meets the gated trees' latest, so most of its registers arrive 25 to 40 ps
before the gated registers they exchange data with. At the global route
(derated, route parasitics) the beat gates' registers read 975 ps at their
median against 933 ps at the score filter's, and the front end's worst
paths ran from one to the other.

Trials
------

.. list-table::
   :header-rows: 1

   * - trial
     - rule
     - delay cells (last round)
     - global route before / after its repairs: setup (ps), TNS (ns)
     - hold endpoints under 20 ps
   * - a
     - latest sink, top down, a quarter cell short (the flow of commit
       564aa1e)
     - 465 (10)
     - -43.8, -4.46 / -51.9, -6.36
     - 454
   * - b
     - median, top down, nearest cell
     - 1,131 (101)
     - stopped at the tree: not settled
     - \-
   * - c
     - median, from the leaves up, nearest cell
     - 1,200 (116)
     - stopped at the tree: not settled
     - \-
   * - d
     - median, from the leaves up, a quarter cell short (commit bc09833)
     - 463 (7)
     - -43.7, -2.49 / -35.7, -2.67
     - 319

Trial b measured the medians once a round and padded from the root down:
the padding inside a subtree then raised the median that its siblings had
just been padded to, and every round found work again. Trial c measured
each subtree again after the padding inside it, but rounded each chain to
the nearest cell: a chain that overshot by up to half a cell became its
siblings' new reference, and about 100 cells still went in each round.
Trial d keeps the flow's quarter-cell rule and settles like trial a, with
the same number of cells; the branch roots then bring each branch's median
sink, not its latest, to the tap's arrival plus the tile's port insertion,
itself a median over the tile's ``ret_`` ports.

With trial d the groups' medians lie within 40 ps of each other at the
tree stage, and the global route's TNS after its repairs falls from -6.36
to -2.67 ns. Its worst paths are then spread over the front end and the
decay unit (``frame_decay_k`` to ``decay_k_triple`` -35.7 ps, ``beat1`` to
the score filter -34.6 ps, box decoder pipeline stages -24 to -34 ps), and
``s_axis_tdata`` to ``beat0`` went from -9.2 to -33.6 ps in the repairs,
where the slew repair of this abstract (above) buffered the input nets.
The rule is in the flow from commit bc09833 (doc/plan.rst "Top clock
tree").

Not done: no trial was routed, and none was placed on the routed tile's
views; the release build's top (run top-21) is the first to use the rule
on them.

Run tile-18
-----------

Run tile-18 rebuilt the tile from synthesis in the release clone (commit
33215f9, ``make -f flow/Makefile LEVEL=iou_tile gds views``, eight
threads), since the machine's build cache had been emptied. It repeated
run tile-17 stage by stage: global route -19.9 ps (TNS -39.2 ps), hold
+2.6 ps, 28,016 cells, 955 SLVT cells, and the same eight detailed-route
passes (9,978, 1,649, 1,305, 81, 8, 2, 2 and 0 violations). The whole
build took 84 minutes on this machine. Its views are those run top-21 is
placed on.
