Tile return on the registered reset
===================================

Run tile-05 left every failing endpoint on ``rst_n`` to ``ret_csq``,
``ret_dmax`` and ``ret_valid``, down to -45.0 ps. The return's valid bit was
``rst_n && port_reset_n && square_valid``, so the reset port, which has only
the tile's 30% of the period, passed through eight or nine cells to the return
registers. We dropped the port term and kept the edge-registered reset. A
return that leaves in the first cycle of a reset now meets the spine's own
reset one cycle later and is dropped there. ``tests/tile/run.sh`` passes on
the change (1,479 returns, both lane counts).

=========================  =========  =========
figure (SS, placement)     tile-05    tile-06
=========================  =========  =========
WNS (ps)                   -45.0      -17.7
TNS (ns)                   -1.27      -0.046
hold, ideal clocks (ps)    18.5       18.6
utilization                58.6%      57.4%
cells                      28,744     27,948
SLVT share                 12.1%      13.9%
=========================  =========  =========

The worst path is now the lane's quotient partial product, from the
reciprocal's last stage into ``stage14_product0``::

    Startpoint: gen_lane[0].u_lane.u_recip.stage7_value[2]$_DFF_P_
    Endpoint: gen_lane[0].u_lane.stage14_product0[33]$_DFF_P_
    ... 27 cells, 815 ps of data arrival

Splitting that product over two stages is prepared and passes the tile tests,
but moves the fold one stage later, which the cmax latency bench reads by
stage number; it is not in this run. Hold is not repaired before the clock
tree, and the FF corner was not run.
