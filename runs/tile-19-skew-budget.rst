Tile: rebuilt from synthesis, skew budget judged
================================================

Run tile-19 rebuilds the tile from an empty build folder with commit
4686cfd (``make -f flow/Makefile LEVEL=iou_tile gds views``, eight threads),
since the machine came back without its build cache. It is the first run on
which the target check holds the plan's skew budget (doc/plan.rst "Tile
clock tree": skew over all registers at most 50 ps at SS, read as the
spread of the registers' late clock arrivals without derates).

Every stage repeated runs tile-16 to tile-18: 22,762 cells from synthesis,
28,021 cells and 955 SLVT cells after the global route, the same eight
detailed-route passes (9,978, 1,649, 1,305, 81, 8, 2, 2 and 0 violations)
and 28 setup swaps in the ECO. The detailed route took 1 h 42 min of wall time on this
machine (DRT-0267), against about 55 min for run tile-18.

The whole ``signoff run signoff/iou_tile.toml -j 4`` ends in **SIGNOFF
PASS** (28 checks), with run tile-16's figures: setup +0.41 ps at SS, hold
+2.38 ps, port skew 17.7 ps, clock slew 47.2 ps at TT, 11.60 mW.

The target check on the routed database (``make -f flow/Makefile
LEVEL=iou_tile check_targets``):

.. code-block:: text

    slvt 3.5 % (968 of 28021 cells; left out: 1328 tapcell, 115974 filler), limit 32 %
    clock clk: late arrival without derates 303.8 to 336.6 ps over 5886 registers, spread 32.8 ps, budget 50.0 ps
    clock clk: insertion delay 275.4 to 353.4 ps at the registers, skew 78.0 ps, report_clock_skew setup 242.6 ps, report_clock_skew hold 149.6 ps
    PASS targets of iou_tile

Its bad input (``CHECK_BAD=skew``) turns the clock buffer ahead of the
latest register into a delay cell in memory, and the check fails for that
reason:

.. code-block:: text

    bad input: clkbuf_3_2__f_gen_column\[22\].data_clock (BUFx4_ASAP7_75t_L) before column_x1[126]$_DFF_P_/CLK swapped to HB4xp67_ASAP7_75t_L
    clock clk: late arrival without derates 303.8 to 444.2 ps over 5886 registers, spread 140.4 ps, budget 50.0 ps
    FAIL clock clk: skew over all registers 140.4 ps is over the budget of 50.0 ps at SS

The tile meets its budget with 17.2 ps to spare. The rest of
``make signoff``'s own checks were not run on this build, since they need
the routed top.
