Cheaha-NMS interface
====================

``nms_top`` takes the NPU's anchor stream on ``s_axis``, sends detections on
``m_axis`` and is configured through a request and acknowledge port on its own
clock. Everything below can be seen at those ports and registers, and a
testbench can be built from it and the reference model alone. Number formats and
every rounding step are in :doc:`plan` (section "Numerics"), under the same
names.

Ports
-----

.. list-table::
   :header-rows: 1

   * - port
     - dir
     - width
     - clock
     - description
   * - ``clk``
     - in
     - 1
     - 
     - core clock, 889 ps
   * - ``rst_n``
     - in
     - 1
     - async
     - core reset, active low
   * - ``cfg_clk``
     - in
     - 1
     - 
     - register-port clock, 5 ns, asynchronous to ``clk``
   * - ``cfg_rst_n``
     - in
     - 1
     - async
     - register-domain reset, active low
   * - ``s_axis_tdata``
     - in
     - 256
     - clk
     - NPU stream beat
   * - ``s_axis_tvalid``, ``s_axis_tready``
     - in, out
     - 1, 1
     - clk
     - AXI4-Stream handshake
   * - ``s_axis_tuser``
     - in
     - 1
     - clk
     - first beat of a frame
   * - ``s_axis_tlast``
     - in
     - 1
     - clk
     - last beat of a frame
   * - ``m_axis_tdata``
     - out
     - 128
     - clk
     - detection beat
   * - ``m_axis_tvalid``, ``m_axis_tready``
     - out, in
     - 1, 1
     - clk
     - AXI4-Stream handshake
   * - ``m_axis_tuser``
     - out
     - 1
     - clk
     - first beat of an output frame
   * - ``m_axis_tlast``
     - out
     - 1
     - clk
     - last beat of an output frame
   * - ``reg_req``, ``reg_ack``
     - in, out
     - 1, 1
     - cfg_clk
     - register-port handshake
   * - ``reg_we``
     - in
     - 1
     - cfg_clk
     - 1 for a write
   * - ``reg_addr``
     - in
     - 8
     - cfg_clk
     - byte address, bits 1:0 ignored
   * - ``reg_wdata``, ``reg_rdata``
     - in, out
     - 32, 32
     - cfg_clk
     - write and read data
   * - ``scan_en``
     - in
     - 1
     - 
     - scan shift enable, 0 in functional mode
   * - ``scan_mode``
     - in
     - 1
     - 
     - scan test mode, 0 in functional mode
   * - ``scan_in``, ``scan_out``
     - in, out
     - 8, 8
     - 
     - scan chains

Both streams follow AXI4-Stream: a beat is transferred in a cycle where
``tvalid`` and ``tready`` are both high, and a source holds ``tdata``, ``tuser``
and ``tlast`` stable while ``tvalid`` is high and ``tready`` is low.

Input stream
------------

Each anchor is three beats. Logits and bins are signed 8-bit integers (INT8).

.. list-table::
   :header-rows: 1

   * - beat
     - bits
     - field
   * - 0
     - ``8c+7 : 8c``
     - class logit ``c``, c = 0 to 15
   * - 0
     - ``128+8i+7 : 128+8i``
     - left-distance bin ``i``, i = 0 to 15
   * - 1
     - ``8i+7 : 8i``
     - top-distance bin ``i``
   * - 1
     - ``128+8i+7 : 128+8i``
     - right-distance bin ``i``
   * - 2
     - ``8i+7 : 8i``
     - bottom-distance bin ``i``
   * - 2
     - ``139:128``
     - grid column (unsigned)
   * - 2
     - ``155:144``
     - grid row (unsigned)
   * - 2
     - ``161:160``
     - pyramid level, selects the stride
   * - 2
     - ``170:168``
     - camera
   * - 2
     - others above 127
     - reserved, ignored

``s_axis_tuser`` is high on beat 0 of a frame's first anchor and
``s_axis_tlast`` on beat 2 of its last anchor. The input counts beats from the
``tuser`` beat, so beat positions are 0, 1, 2, 0, 1, 2 and so on.

Framing rules, in order of precedence:

* A beat with ``tuser`` high always starts a new frame at beat 0. If a frame was
  still open (its ``tlast`` never came), that frame ends at the last complete
  anchor, and the beats of its incomplete anchor count as dropped beats.
* A beat with both ``tuser`` and ``tlast`` high is a frame of its own with no
  complete anchor. It takes a frame number, counts as one dropped beat and
  produces one empty output beat.
* A ``tlast`` on beat 0 or 1 ends the frame at the last complete anchor, and the
  beats of the incomplete anchor count as dropped beats.
* Outside a frame (after reset, or between ``tlast`` and the next ``tuser``),
  every accepted beat is discarded and counted as a dropped beat, whether or not
  it carries ``tlast``.

A frame still open when the stream stops produces no output, but its anchors and
survivors are counted. The camera of a frame is the camera field of its first
complete anchor, and 0 for a frame without a complete anchor.

``s_axis_tready`` is low:

* while the core is in reset, and after it until the core has reloaded its
  configuration from the register domain (see "Resets");
* from the cycle after a ``tlast`` beat inside a frame (a beat with both
  ``tuser`` and ``tlast`` included) is accepted until that frame's last
  survivor, its end marker and its back-end settings have entered the stores;
* when the two-entry survivor buffer in front of the decoder is full, counting a
  push under way and a pending end marker, so it can fall one cycle before the
  buffer is full.

A frame ended by a new ``tuser`` does not hold ``s_axis_tready`` low. It keeps
its settings in a copy of its own, so the next frame can start at once. A
``tlast`` outside a frame holds nothing either.

The stores take a frame only after the output unit has finished reading the
frame before, so while one frame is sorted and rescored the next can bring only
a few survivors into the front end before ``s_axis_tready`` falls.

Score filter and survivors
--------------------------

For each complete anchor, the largest class logit ``m`` and its class (the
lowest class index wins a tie) are found. The anchor survives if ``m`` is at
least ``SCORE_THRESH`` (signed compare). The first 512 survivors of a frame are
kept. Later survivors are dropped at the filter, are never decoded, and count as
dropped survivors.

A kept survivor gets a score ``s`` (unsigned Q0.16) from the sigmoid and a box
from the decoder, both computed with the frame's configuration snapshot.

The kept survivors are sorted by score, descending, with ties kept in arrival
order, and the first ``N = min(kept, 256)`` are the frame's candidates.
Candidate ``j`` (0 to N-1) is rescored by Gaussian matrix NMS to ``s'``.
Candidate 0 keeps its score. The exact arithmetic is in :doc:`plan`.

Output stream
-------------

A frame produces one output beat for each candidate with ``s' >= OUT_THRESH``,
in candidate order (sorted pre-decay score, ties in arrival order). A frame with
no such candidate, including a frame with no survivors, produces one beat with
the empty flag set and all other fields but camera and frame number zero.

.. list-table::
   :header-rows: 1

   * - bits
     - field
   * - ``15:0``
     - x1, Q12.2 pixels (bits 15:14 zero)
   * - ``31:16``
     - y1
   * - ``47:32``
     - x2
   * - ``63:48``
     - y2
   * - ``79:64``
     - rescored score ``s'``, Q0.16
   * - ``95:80``
     - sorted score ``s``, Q0.16
   * - ``99:96``
     - class
   * - ``102:100``
     - camera
   * - ``103``
     - empty flag
   * - ``111:104``
     - rank ``j`` (candidate index)
   * - ``127:112``
     - frame number (frames started since core reset, first frame 0, wraps)

``m_axis_tuser`` is high on the first beat of each output frame and
``m_axis_tlast`` on its last. A core reset cuts an output frame without
``m_axis_tlast``, and the next output frame's ``m_axis_tuser`` marks where the
cut frame ended. ``m_axis_tvalid`` is low while the core is in reset.

The output unit checks a rejected candidate in about 4 cycles and sends a
detection in about 6, faster than the array rescores candidates (one a slot, 32
cycles). A beat is offered (``m_axis_tvalid`` high) once the next beat is
formed or the beat is known to be the frame's last, so each beat trails the
rescore by one detection, and the last one waits for the frame's last candidate
to be checked.

``m_axis_tready`` low holds the output unit only. The array and the decay unit
finish the frame regardless, but the stores are handed to the next frame only
once the output unit has checked every candidate and issued every box read, so a
long stall on ``m_axis`` in the end also holds ``s_axis_tready`` low.

The frame number counts frames started at the input (accepted beats with
``tuser``, empty frames included), from 0 after each core reset, in 16 bits.

Register port
-------------

The register port runs on ``cfg_clk``. A transfer starts when ``reg_req`` is
high; ``reg_we``, ``reg_addr`` and ``reg_wdata`` are held stable until the block
answers with ``reg_ack`` high for exactly one ``cfg_clk`` cycle. The transfer
completes in that cycle, and for a read ``reg_rdata`` is valid in it. At every
other time, and for a write, ``reg_rdata`` is zero. ``reg_req`` is not looked
at in the ``reg_ack`` cycle. If it is still high in the cycle after, that is a
new transfer with the values then present.

.. list-table::
   :header-rows: 1

   * - access
     - ``reg_ack``
   * - a write to any address, a read of any register but a core counter, an
       unused address
     - in the cycle after the first cycle with ``reg_req`` high, so a transfer
       takes two cycles
   * - core counter read, core running
     - 7 to 8 cycles after the request, up to 11 when it waits for the crossing
       of a read refused by a core reset, never more than 16
   * - core counter read, ``STATUS.CORE_RESET`` set
     - in the cycle after the request, with zero and ``READ_REFUSED``
   * - core counter read, core reset during the read
     - up to 10 cycles after the request, with zero and ``READ_REFUSED``

A counter read returns the counter's value at one core cycle between the
request and the answer. It is refused, with zero and ``READ_REFUSED``, if the
register domain sees the core in reset at any cycle from the request until
three cycles after it has taken the value over, so a refused read never carries
a value that a reset could have touched. A refused read finishes its crossing in
the background, and a counter read that follows at once waits for it.

While the register domain is in reset, ``reg_ack`` stays low and requests wait.
The reset reaches the port logic at the second ``cfg_clk`` edge after
``cfg_rst_n`` falls and clears it at the third, so a transfer can still complete
at any of those first three edges. A requester reset with the block may drop
``reg_req`` when ``cfg_rst_n`` falls, and an acknowledge at one of the first
three edges then answers the dropped request. A request waiting through the
reset counts as a request whose first cycle ends at the fifth ``cfg_clk`` edge
after ``cfg_rst_n`` rises, and is acknowledged from there as the table above
gives (a write or a register read in the cycle after that edge).

Registers
---------

Unused bits read 0 and ignore writes. ``SCORE_THRESH`` keeps bits 7:0 and the
16-bit registers bits 15:0 of a write.

.. list-table::
   :header-rows: 1

   * - addr
     - name
     - access
     - reset
     - description
   * - 0x00
     - ``CTRL``
     - W
     - 0
     - bit 0 ``APPLY``: write 1 to apply the programmed configuration. Reads 0.
   * - 0x04
     - ``STATUS``
     - R, W1C
     - 0
     - bit 0 ``APPLY_BUSY`` (R): the staging set is frozen for an apply or a
       reload. In a core reset it rises one ``cfg_clk`` cycle after
       ``CORE_RESET`` and stays until the reload has completed. Bit 1
       ``CORE_RESET`` (R): the register domain sees the core in reset. It
       follows the core's reset two to three ``cfg_clk`` cycles late. Bit 2
       ``APPLY_REFUSED`` (W1C): an apply was refused. Bit 3 ``READ_REFUSED``
       (W1C): a core counter read was answered with zero because of a core
       reset. Bits 0 and 1 show the core's state, so they can read 1 right
       after a register-domain reset.
   * - 0x08
     - ``SCORE_THRESH``
     - RW
     - 0x00
     - bits 7:0, signed logit threshold
   * - 0x0C
     - ``OUT_THRESH``
     - RW
     - 0x0000
     - bits 15:0, output threshold on ``s'``, Q0.16
   * - 0x10
     - ``CLS_SCALE``
     - RW
     - 0x1800
     - bits 15:0, class logit dequantization scale, Q0.16
   * - 0x14
     - ``BOX_SCALE``
     - RW
     - 0x1000
     - bits 15:0, distance bin dequantization scale, Q0.16
   * - 0x18
     - ``SIGMA``
     - RW
     - 0x0800
     - bits 15:0, Gaussian sigma, Q4.12. It reads back as written, and values
       below 0x0100 act as 0x0100.
   * - 0x1C
     - ``STRIDES``
     - RW
     - 0x40201008
     - stride in pixels of level 0 (bits 7:0) to level 3 (bits 31:24)
   * - 0x20
     - ``LANES``
     - R
     - 1
     - IoU lanes per tile (``IOU_LANES``)
   * - 0x40
     - ``FRAMES``
     - R, core
     - 0
     - output frames completed
   * - 0x44
     - ``ANCHORS``
     - R, core
     - 0
     - complete anchors accepted
   * - 0x48
     - ``SURVIVORS``
     - R, core
     - 0
     - survivors kept
   * - 0x4C
     - ``DROPPED_SURVIVORS``
     - R, core
     - 0
     - survivors dropped beyond 512 in a frame
   * - 0x50
     - ``DROPPED_BEATS``
     - R, core
     - 0
     - beats discarded by the framing rules
   * - 0x54
     - ``ARRAY_CYCLES``
     - R, core
     - 0
     - rescore cycles of the last frame with two or more candidates
   * - 0x58
     - ``ARRAY_CYCLES_MAX``
     - R, core
     - 0
     - largest ``ARRAY_CYCLES`` since core reset
   * - 0x5C
     - ``STALL_CYCLES``
     - R, core
     - 0
     - cycles in which a started slot was held, always 0
   * - 0x60
     - ``DETECTIONS``
     - R, core
     - 0
     - output beats that carry a detection

Other addresses read as zero at once and ignore writes, as do writes to
``LANES`` and the counters.

Counters
~~~~~~~~

The core counters are 32 bits, wrap, and are cleared by a core reset only. Each
counter has counted its event by the second ``clk`` edge after the transfer that
causes it, and ``DROPPED_BEATS`` then counts the beats of one transfer one a
cycle.

.. list-table::
   :header-rows: 1

   * - counter
     - counts
   * - ``FRAMES``
     - the transfer of a beat with ``m_axis_tlast``, empty frames included
   * - ``ANCHORS``
     - the acceptance of beat 2 of an anchor inside a frame
   * - ``SURVIVORS``
     - an anchor that passes the filter among the first 512 of its frame, at
       the filter, before it is decoded
   * - ``DROPPED_SURVIVORS``
     - an anchor that passes the filter after 512 others of its frame
   * - ``DROPPED_BEATS``
     - each beat discarded by the framing rules
   * - ``ARRAY_CYCLES``
     - set when a frame's rescore ends, to its length from the first cycle of
       slot 0 to the last cycle of the last slot, ``(N - 1) * 32`` for ``N``
       candidates. A frame with fewer than two candidates has no slots and
       leaves it unchanged.
   * - ``ARRAY_CYCLES_MAX``
     - follows ``ARRAY_CYCLES`` one core cycle later when it grows
   * - ``STALL_CYCLES``
     - nothing. The feeder has priority on every memory port it uses and the
       ``cmax`` loop fits in a slot, so a started slot is never held.
   * - ``DETECTIONS``
     - the transfer of a beat without the empty flag

A frame of 256 candidates gives ``ARRAY_CYCLES`` = 8,160.

Configuration apply
-------------------

Software writes the configuration registers and then writes ``CTRL.APPLY``.
The apply copies the programmed registers into a staging set, sets
``APPLY_BUSY`` and requests the core to load it. The core derives ``cls_k``,
``box_k`` and ``decay_k``, changes its active copy in one cycle (about 25 core
cycles after the write) and acknowledges. ``APPLY_BUSY`` falls when the
four-phase handshake has completed, 10 to 11 ``cfg_clk`` cycles after the write.
Writes to the registers while ``APPLY_BUSY`` is set change the programmed
registers only.

An apply is refused, and ``APPLY_REFUSED`` is set, when ``APPLY_BUSY`` or
``CORE_RESET`` reads 1 at its write. An apply written in the cycle in which a
reload falls due is accepted instead, unless ``CORE_RESET`` reads 1, and serves
as the reload.

A frame uses the active copy that is in force when its first beat is accepted.
Changing the active copy never affects a frame already started.

Resets
------

``rst_n`` resets the core and ``cfg_rst_n`` the register domain. Each is
asserted asynchronously and released synchronously to its own clock. The logic
behind each sees the reset at the second edge of its clock after the port falls,
clears at the third and leaves reset on the fourth edge after the port rises.
Each port can still complete a transfer at any of the first three edges.

* Core reset alone: the stream input discards beats until the next ``tuser``,
  an open output frame is cut, counters clear, the frame number restarts at 0,
  and every frame in flight is lost. The programmed registers and the staging
  set are kept. The register domain requests a reload as soon as it sees that
  the core has lost its configuration, while the core is still in reset, so
  ``APPLY_BUSY`` reads 1. The reload restores the last applied set (or the
  reset values if nothing was applied since the register-domain reset).
  ``s_axis_tready`` stays low until the reload has completed. When the
  register domain is running, that is 23.1 to 24.9 ns (the 27th or 28th
  ``clk`` edge) after ``rst_n`` rises.
* Register-domain reset alone: the registers, the staging set and the status
  bits return to their reset values, and a waiting request is dropped. The core
  keeps its active copy and all traffic runs on. If the reset meets an apply or
  a reload in progress, the core ends up with either its old set or the one
  being loaded, never a mixture. An interrupted reload is followed by a reload
  of the reset values.
* Both together: everything returns to reset values, and once both are
  released the core reloads the reset values. The register domain requests
  that reload in its first cycle out of reset, so a ``STATUS`` read answered at
  once can still show ``APPLY_BUSY`` at 0.

A core reset that meets an accepted apply still ends with the applied set,
because the staging set holds it and the load is taken again after the reset.
A core reset during a counter read gives either the counter or zero with
``READ_REFUSED``, never a mixture.

Minimum reset length: each reset must be held low for at least 20 ns, which is
four ``cfg_clk`` periods or 22.5 ``clk`` periods at the nominal clocks. This
covers the reset synchronizers of both domains, the reset registers along the
tile row, the clock-gate enables, the port registers and the handshakes between
the domains (see :doc:`plan`).

No port accepts a transfer while the logic behind it is in reset.
``s_axis_tready``, ``m_axis_tvalid`` and ``reg_ack`` are low from the third
edge of their clock after their reset falls at the port until the logic has
left reset, and ``s_axis_tready`` stays low after a core reset until the
reload has completed.

Scan
----

In functional mode ``scan_en`` and ``scan_mode`` are 0. With ``scan_mode`` high
the reset synchronizers are bypassed from the reset ports. The tester must
change ``rst_n`` and ``cfg_rst_n`` only while both clocks are stopped, since the
reset ports are not timed in the shift mode. With ``scan_en`` high
every clock gate is open and the scan flops shift from ``scan_in`` to
``scan_out``, inverting at every stage. ``scan_out`` is 0 in the RTL, and the
chains are stitched after placement.
