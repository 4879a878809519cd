Tile port budgets
=================

Every tile port is registered at the tile edge, and on the other side of each
port sits a spine register in the top. One period of 889 ps is therefore
shared between the spine and the tile, counted from the mean clock arrival at
the registers (``at_mean_arrival``), so the two trees' insertion delays cancel.

.. list-table::
   :header-rows: 1

   * - path piece (SS, LVT)
     - spine side
     - tile side
   * - clock to output of the launching flop
     - 60 ps (row, cmax)
     - 60 ps (ret)
   * - wire and repeaters
     - up to four tiles, about 330 um, 200 to 250 ps
     - pin to edge register, under 70 um, 20 to 40 ps
   * - OR taps of the returns
     - two gates, 40 ps
     -
   * - setup of the capturing flop
     - 40 ps (ret)
     - 40 ps (row, cmax)
   * - uncertainty and 5% derate
     - shared
     - shared

The spine side is the long one, so it gets 70% of the period and the tile
keeps 30%:

.. list-table::
   :header-rows: 1

   * - ports
     - func (ps)
     - shift (ps)
     - minimum (ps)
   * - ``row_*``, ``cmax_*``, ``rst_n``, ``tile_id`` in, ``ret_*`` out
     - 622.3 (70%)
     - 7,000 (70%)
     - 0
   * - ``scan_in``, ``scan_out``
     - 355.6 (40%)
     - 4,000 (40%)
     - 0
   * - ``scan_en``
     - held at 0
     - 4,000 (40%)
     - 0

The tile's 267 ps leave about 200 ps of slack on a placed edge register, so
the edge registers may sit where their loads pull them. ``tile_id`` is tied at
the top and registered at the edge like the rest. Minimum delays
are 0, which gives the tile no credit for the spine's clock to output; the few
hold buffers this costs sit at the edge.

Drivers are BUFx4_ASAP7_75t_R on every input, and loads are 10 fF. The
session that writes the tile's Liberty view drops the clock's driving cell,
because ``write_timing_model`` would add it to every arc, and leaves
``scan_en`` free so that one view serves both modes. The tile's sign-off
configuration needs these budgets as ``[[timing.port]]`` entries (input and
output at 70% of the period, ``scan_*`` at 40%, a driver on ``clk``), since
the locked limits name no tile port.

The top's budgets are the specification's: 310 ps on ``s_axis_``, 440 ps on
``m_axis_``, 2.25 ns of ``cfg_clk`` on ``reg_``, scan ports at 40% in shift.
Crossings between ``clk`` and ``cfg_clk`` are bounded at one core period by
``set_max_delay -ignore_clock_latency`` with ``set_false_path -hold``, and the
two resets at one period of their own clock.

Not checked: the spine's real wire delays, which the top's placement will
give.
