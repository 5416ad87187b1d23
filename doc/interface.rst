.. ----------------------------------------------------------------------------
.. interface.rst
.. Ports, registers and behaviour of Lairg-RAST
.. ----------------------------------------------------------------------------

=========================================
Lairg-RAST Interface Specification
=========================================

1. Function
===========

Lairg-RAST takes X/Y sample pairs on its west edge, draws an antialiased
segment between every two successive samples into a 256 x 256 raster of 8-bit
intensities, and on a strobe from its east edge reads the whole raster out,
16 pixels a cycle, while it scales every intensity by a persistence factor and
writes it back. A register port on its own clock sets gain, persistence and
enables and reads status counters.

All behaviour visible at the ports is given here. Internal structure is
described in the design plan. The reference model (``model/rast_model.py``)
follows this document exactly, and the testbench checks the design against it.

2. Ports
========

The top module is ``rast_top``. Its ports are listed in the table below. All
inputs and outputs of the ``clk`` group are sampled or launched on the rising
edge of ``clk``, and the ``ctrl_`` group on the rising edge of ``ctrl_clk``.

=================== ===== ===== ====== ============ ====================================
Port                Dir   Width Edge   Clock        Description
=================== ===== ===== ====== ============ ====================================
``clk``             in    1     west                core clock, 100 MHz
``rst_n``           in    1     west                core reset, active low, asynchronous
``smp_valid``       in    1     west   ``clk``      sample valid
``smp_x``           in    12    west   ``clk``      sample X, unsigned 8.4
``smp_y``           in    12    west   ``clk``      sample Y, unsigned 8.4
``smp_ready``       out   1     west   ``clk``      sample accepted when high with valid
``disp_strobe``     in    1     east   ``clk``      frame request, one cycle a strobe
``disp_valid``      out   1     east   ``clk``      pixel word valid
``disp_last``       out   1     east   ``clk``      last word of the frame
``disp_data``       out   128   east   ``clk``      16 pixels of one row, 8 bits each
``ctrl_clk``        in    1     south               control clock, 25 MHz
``ctrl_rst_n``      in    1     south               control reset, active low, asynchronous
``ctrl_req``        in    1     south  ``ctrl_clk`` request, four-phase handshake
``ctrl_write``      in    1     south  ``ctrl_clk`` 1 for a write, 0 for a read
``ctrl_addr``       in    6     south  ``ctrl_clk`` register index
``ctrl_wdata``      in    32    south  ``ctrl_clk`` write data
``ctrl_ack``        out   1     south  ``ctrl_clk`` acknowledge
``ctrl_rdata``      out   32    south  ``ctrl_clk`` read data, valid while ``ctrl_ack`` is high
``dft_scan_en``     in    1     south               scan shift enable, 0 in function
``dft_test_mode``   in    1     south               test mode, 0 in function
``dft_scan_in``     in    20    south               scan chain inputs
``dft_scan_out``    out   20    south               scan chain outputs
=================== ===== ===== ====== ============ ====================================

In functional mode ``dft_scan_en`` and ``dft_test_mode`` must be 0, and
``dft_scan_in`` is ignored. ``dft_scan_out`` carries no function and its value
is undefined in functional mode.

3. Clocks and Resets
====================

``clk`` and ``ctrl_clk`` are asynchronous to each other. Each reset is asserted
asynchronously and released through a two-stage synchronizer in its own domain,
so a domain leaves reset on the second rising edge of its clock after the reset
input rises.

3.1 Core reset
--------------

While ``rst_n`` is low, and after it rises until the raster clear ends, the core
accepts nothing: ``smp_ready`` is low, ``disp_strobe`` is ignored,
``disp_valid`` is low, and no control access is performed. ``rst_n`` alone does
the following:

* Every register returns to its reset value and every counter to 0.
* Samples in the FIFO, segments and updates in flight are discarded.
* A frame in progress is ended. ``disp_valid`` and ``disp_last`` fall with the
  reset, and the rest of the frame is never sent.
* The raster is cleared to 0. The clear starts when the core leaves reset,
  writes every word of all 16 banks in parallel, and takes 1,024 cycles.
  ``smp_ready`` rises on the 1,025th rising edge of ``clk`` after the edge on
  which the core leaves reset. A strobe sampled on the edge on which
  ``smp_ready`` rises starts a frame, and one sampled on an earlier edge of
  the clear is ignored and counted in ``STROBE_DROPS``. A strobe while
  ``rst_n`` holds the core in reset is not counted, and whether one sampled on
  the edge on which the core leaves reset is counted is free.
* The first sample after the clear starts a new trace (section 5.1).

3.2 Control reset
-----------------

``ctrl_rst_n`` alone returns the control port's handshake to idle and drives
``ctrl_ack`` low. The core's registers, counters, raster and traffic are not
affected. The outcome for a transfer in progress is given in section 7.3.

3.3 Test mode
-------------

With ``dft_test_mode`` high, each reset synchronizer is bypassed and its
domain's reset follows the reset port directly, so scan can control resets.
Every clock gate is forced open while ``dft_scan_en`` is high.

4. Sample Interface
===================

A sample is transferred on every rising edge of ``clk`` at which ``smp_valid``
and ``smp_ready`` are both high. ``smp_x`` and ``smp_y`` are unsigned fixed point
with 8 integer and 4 fraction bits (0 to 255.9375). Pixel column ``i`` covers
``i <= x < i + 1``, so the integer part of a coordinate is its pixel and
``i + 0.5`` is the pixel's centre.

``smp_ready`` is high whenever the 1,024-entry sample FIFO has room and the core
is out of reset and clear. It does not depend on ``smp_valid`` in the same
cycle. Samples are drawn in the order in which they are accepted.

5. Drawing
==========

5.1 Traces and segments
-----------------------

Samples are drawn as a trace: every accepted sample after the first of a trace
ends a segment that starts at the previous sample. A new trace starts with the
first sample after the clear, and with the first sample taken from the FIFO
while ``CONTROL.DRAW`` is 1 after one taken while it was 0. A sample taken from
the FIFO while ``CONTROL.DRAW`` is 0 is discarded. ``CONTROL.DRAW`` is sampled
when the sample leaves the FIFO, so a change applies to samples still queued.

A segment draws its start and excludes its end. Its pixels are found by the
integer steps of section 5.2, which are exact, so the model and the design give
the same pixels and weights.

5.2 Steps
---------

Coordinates are handled in units of 1/16 pixel. For a segment from
``(x0, y0)`` to ``(x1, y1)``:

1. ``dx = x1 - x0`` and ``dy = y1 - y0``. The major axis is X if
   ``|dx| >= |dy|``, else Y. ``M0``, ``M1`` are the major coordinates and
   ``m0`` the minor start, ``dM`` and ``dm`` the major and minor differences.
2. The start column is ``c0 = M0 >> 4`` and the end column ``c1 = M1 >> 4``.
   The step count is ``n = |c1 - c0|``, and ``s`` is the sign of ``c1 - c0``.
3. If ``n = 0`` (both ends in one major column, including a zero-length
   segment), the segment draws one step at column ``c0`` with slope 0.
4. Otherwise the slope magnitude is
   ``q = floor(|dm| * 65536 / |dM|)``, from 0 to 65,536, and its sign
   ``t`` is the sign of ``dm``. Step ``k`` (``k = 0 .. n - 1``) is at major
   column ``c = c0 + s * k``.
5. The minor position at step ``k`` is held with 20 fraction bits (4 of the
   coordinate and 16 of the slope):
   ``A(0) = m0 * 65536 + t * q * d0`` with ``d0 = s * (16 * c0 + 8 - M0)``, a value
   from -7 to 8 when ``s`` is 1 and from -8 to 7 when ``s`` is -1, and ``A(k + 1) = A(k) + t * q * 16``. ``A`` is the minor
   coordinate at the centre of column ``c``.
6. With ``P = A(k) - 8 * 65536``, the lower minor pixel is ``r = floor(P / 2**20)``
   and the upper one ``r + 1``. The fraction ``f = (P >> 16) & 15`` gives the
   upper pixel weight ``f`` and the lower pixel weight ``15 - f``.
7. For an X-major segment the two pixels are ``(c, r)`` and ``(c, r + 1)``, for a
   Y-major segment ``(r, c)`` and ``(r + 1, c)``.

5.3 Clipping and weights
------------------------

``r`` ranges from -1 to 255, so a pixel's minor coordinate can be -1 or 256.
Such a pixel is dropped, whether it is the lower or the upper one of its step.
The major coordinate never leaves 0 to 255. A pixel of weight 0 is also
dropped, since it changes nothing.

5.4 Hits
--------

A pixel of weight ``w`` adds ``w * GAIN.GAIN`` (0 to 225) to its intensity, which
saturates at 255. Because the increments are never negative, hits on one pixel
commute: the raster after a set of segments does not depend on their order, on
how the design merges them into words, or on how they are queued.

6. Raster and Scan-Out
======================

6.1 Words, banks and the hash
-----------------------------

A raster word holds 4 horizontally adjacent pixels. Pixel ``(x, y)`` is in word
``(xw, y)`` with ``xw = x >> 2``, and its lane in the word is ``x & 3`` (bits
``8 * lane + 7`` to ``8 * lane``). The word's bank ``b`` (0 to 15) is

``b = (xw & 15) ^ H(y & 15)``

where ``H`` is the XOR of the columns 1, 3, 6 and 12 selected by bits 0 to 3 of
its argument (for example ``H(5) = 1 ^ 6 = 7``). This is a matrix of the H3
class (Design and Implementation of Signatures in Transactional Memory Systems,
section "Types of hash functions"). The partition is ``b & 3``, the bank in the
partition ``b >> 2``, and the word's address in its bank is
``(xw >> 4) * 256 + y``. The hash is internal. It shows at the ports only
through throughput.

6.2 Frames
----------

A strobe is a cycle in which ``disp_strobe`` is sampled high. A strobe starts a
frame if the core is out of reset and clear, no frame is in progress and
``CONTROL.DISPLAY`` is 1. Every other strobe is ignored and counted in
``STROBE_DROPS``. A frame is in progress, and ``STATUS.FRAME`` is 1, from the
edge after the one that samples its strobe through the cycle in which
``disp_last`` is high. A strobe sampled on the edge that ends that cycle
starts the next frame.

A frame sends the raster in 4,096 consecutive cycles. ``disp_valid`` is high in
each of them, and ``disp_last`` in the last one only. In frame cycle ``f``
(0 to 4,095), ``disp_data`` holds row ``y = f >> 4``, pixels
``x = 16 * (f & 15) + j`` for ``j = 0 .. 15``, pixel ``j`` in bits ``8 * j + 7``
to ``8 * j``. If the strobe is sampled at edge 0, the first word is launched at
edge 7, so ``FIGURE frame_latency_cycles`` is 7. The limit is 9.

The values sent are the intensities as read, before scaling. If
``CONTROL.DECAY`` is 1, each word is written back as
``floor(v * (p + 1) / 256)`` for every pixel ``v``, where ``p`` is
``PERSIST.PERSIST`` at the start of the frame. A write that the core performs
more than 4 cycles before the strobe is sampled applies to that frame, a write
performed after the strobe applies from the next frame, and a write within
those 4 cycles may apply to either. With ``p = 255`` the image is kept, with ``p = 0``
it is cleared. If ``CONTROL.DECAY`` is 0 the frame only reads. ``CONTROL.DECAY``
is taken at the start of the frame in the same way.

6.3 Frames and updates
----------------------

While a frame runs, no update reaches the raster. Updates wait in the design's
queues, and samples are still accepted until the FIFO is full. Every update
whose pixel hit was complete before the strobe is in the frame's image. Updates
of segments in progress at the strobe may land before or after the frame's
read of their word, so which of them a frame shows is free, and a frame taken
during traffic is bounded pixel by pixel (section 9). When ``STATUS.BUSY`` is 0,
every accepted sample has been drawn and a frame shows the exact image.

7. Control Port
===============

7.1 Handshake
-------------

The port uses a four-phase handshake on ``ctrl_clk``. The host raises
``ctrl_req`` with ``ctrl_write``, ``ctrl_addr`` and ``ctrl_wdata`` stable, and
holds all four until ``ctrl_ack`` is high. The port performs the access in the
core domain and raises ``ctrl_ack``, with ``ctrl_rdata`` valid for a read. The
host then lowers ``ctrl_req``, and the port lowers ``ctrl_ack``. A new request
is taken only when ``ctrl_ack`` is low. When the core is ready, ``ctrl_ack``
rises within 10 ``ctrl_clk`` cycles of ``ctrl_req``. A request raised before
the clear ends is acknowledged within 10 ``ctrl_clk`` cycles of the edge on
which ``smp_ready`` rises.
``ctrl_rdata`` is 0 after a write.

7.2 Registers
-------------

Registers are 32 bits wide and addressed by index. Bits not listed read 0 and
ignore writes. A write to a read-only register or to an unused index does
nothing, and a read of an unused index returns 0. Counters are 32 bits, count
in the core domain and wrap. A counter read includes every event before the
first ``ctrl_clk`` edge that samples ``ctrl_req`` high and none after the edge
on which ``ctrl_ack`` rises.

===== ================= ====== ============ ==============================================
Index Name              Access Reset        Fields
===== ================= ====== ============ ==============================================
0     ``CONTROL``       RW     0x00000007   0 ``DRAW``, 1 ``DISPLAY``, 2 ``DECAY``,
                                            8 ``COUNTER_CLEAR`` (write 1 clears all
                                            counters, reads 0)
1     ``GAIN``          RW     0x00000001   3:0 ``GAIN``, hit weight multiplier
2     ``PERSIST``       RW     0x000000FF   7:0 ``PERSIST``, persistence factor ``p``
3     ``STATUS``        RO     see fields   1 ``FRAME``, 2 ``BUSY``, 3 ``FIFO_FULL``
                                            (bit 0 is reserved and reads 0)
4     ``SAMPLES``       RO     0            samples accepted
5     ``SEGMENTS``      RO     0            segments drawn (including one-step segments)
6     ``STEPS``         RO     0            lane steps retired, all lanes together
7     ``UPDATES``       RO     0            word updates sent to the raster
8     ``FRAMES``        RO     0            frames started
9     ``STROBE_DROPS``  RO     0            strobes that started no frame
10    ``ID``            RO     0x5241LL01   ``LL`` is the lane count in binary (0x06
                                            for the 6 lanes built, 0x0A for 10)
===== ================= ====== ============ ==============================================

``STATUS.FRAME`` is 1 while a frame is in progress (section 6.2).
``STATUS.BUSY`` is 1 while a frame runs or any sample, segment
or update is held anywhere in the core, and is read 0 only when all accepted
samples have been drawn into the raster and no frame runs. Every word update counted in ``UPDATES`` carries at least one pixel of
nonzero weight inside the raster. Hits of one segment on one word make one
update, and hits of different segments are never merged. A lane that steps
in a cycle counts one step, so
``STEPS`` divided by the lane count and the cycles of a window gives the lane
step rate.

7.3 Transfers and resets
------------------------

The access itself is performed in one ``clk`` cycle, so a write takes effect on
one edge and a read returns one consistent value.

* ``rst_n`` with a transfer pending: the access waits until the clear ends and
  is then performed, so the transfer completes late. A write performed before
  ``rst_n`` is undone by the reset. If the acknowledge of such a transfer was
  already on its way, ``ctrl_ack`` may still rise during the core reset, with
  the read data captured before it. A transfer whose ``ctrl_req`` is still high
  when the clear ends, and which has not yet been acknowledged to the host, is
  performed after the clear.
* ``ctrl_rst_n`` with a transfer pending: the port returns to idle at once and
  ``ctrl_ack`` is low. An access already taken by the core domain completes
  there (a write is applied), and no acknowledge is given for it. After the
  control reset ends, the port takes no new request until the core domain has
  seen the end of the old one, a few ``clk`` cycles. A request still high
  when the control reset ends is then taken as a new one.
* Neither reset moves the address, write-data or read-data holding registers,
  so a reset in one domain never changes a bus that the other may be sampling.
  The handshake synchronizers are cleared only by their own domain's reset, and
  the four-phase protocol returns each side to idle.

8. Where Requests Meet
======================

The table below gives the outcome wherever two requests can meet on one
resource.

=============================================== ==========================================
Case                                            Outcome
=============================================== ==========================================
Two updates to one word, in any cycles          both hits are applied, in either order
Two hits on one pixel                           sum saturates at 255, order is free
Update and frame read on one word               update before or after the read, free;
                                                exact once ``STATUS.BUSY`` was 0 at the strobe
Strobe during a frame                           ignored, counted
Strobe during the clear                         ignored, counted
Strobe during ``rst_n``                         ignored, not counted
Strobe with ``CONTROL.DISPLAY`` = 0             ignored, counted
``PERSIST`` or ``CONTROL`` written in a frame   applies from the next frame
``GAIN`` written while drawing                  applies to updates merged after the write
                                                reaches the banks, so free for those in flight
Control access during ``rst_n`` or clear        waits, then performed (section 7.3)
Control access during ``ctrl_rst_n``            aborted, no acknowledge (section 7.3)
Sample offered during reset, clear or full FIFO not accepted, ``smp_ready`` is low
=============================================== ==========================================

9. Verification Rules
=====================

A frame taken when ``STATUS.BUSY`` was read 0 after the last sample and before
the strobe shows exactly the image of the model. A frame taken during traffic
shows each pixel between a lower bound, which applies only the hits of samples
drawn before the last time ``STATUS.BUSY`` was 0, and an upper bound, which
applies every hit of every accepted sample before the frame and every hit
still pending after it. Saturating addition and the persistence scale are both
monotone, so the bounds hold for any order.

10. Partition Interface
=======================

The partition ``rast_part`` holds 4 banks and is placed 4 times. Its inputs go
straight into flip-flops and its outputs come straight from flip-flops.

===================== ===== ========== =================================================
Port                  Dir   Width      Description
===================== ===== ========== =================================================
``clk``, ``rst_n``    in    1          clock, reset already synchronized by the top
``upd_valid``         in    4          one update on each of 4 ports
``upd_bank``          in    4 x 2      bank in the partition
``upd_addr``          in    4 x 10     word address in the bank
``upd_weight``        in    4 x 16     4-bit weight of each lane, lane ``k`` in bits
                                       ``4k + 3`` to ``4k``
``upd_credit``        out   4          one pulse for each freed queue entry, per port
``cfg_gain``          in    4          hit weight multiplier
``cfg_persist``       in    8          persistence factor, captured at frame start
``cfg_enable``        in    1          ``CONTROL.DECAY``, captured at frame start
``frm_start``         in    1          frame start pulse
``frm_valid``         out   1          frame word valid
``frm_data``          out   32         4 pixels, lane ``k`` in bits ``8k + 7`` to ``8k``
``part_busy``         out   1          any update queued or in flight, clear or frame
``part_clear_done``   out   1          clear finished since reset
``dft_scan_en``       in    1          scan shift enable
``dft_scan_in``       in    4          scan chain inputs
``dft_scan_out``      out   4          scan chain outputs
===================== ===== ========== =================================================

Bus port ``i`` of ``upd_bank``, ``upd_addr`` and ``upd_weight`` is the slice of
its width at ``i`` (for example ``upd_addr[10*i+9:10*i]``).

Updates. Each port has a queue of ``QUEUE_DEPTH`` entries (8). After reset the
sender holds that many credits for each port, spends one for each update it
sends, and gets one back for each ``upd_credit`` pulse. An update adds
``w * cfg_gain`` to each lane with weight ``w``, saturating at 255. Updates to one
bank are applied one per cycle, in any order.

Frames. If ``frm_start`` is sampled high at edge ``E``, an update may still
issue to a bank on edge ``E`` but none after it until the frame ends, the first
frame operation is issued at edge ``E + 1``, and ``frm_valid`` is launched high at edge ``E + 4`` for
4,096 cycles. In frame cycle ``f`` the partition reads the word of row
``y = f >> 4`` and word group ``g = f & 15`` that lies in it: with
``h = H(y & 15)``, that word has ``xw = 4 * g + (i ^ (h & 3))`` for the
partition with index ``i``, bank ``(g & 3) ^ (h >> 2)`` and address
``(g >> 2) * 256 + y``. Bank and address do not depend on the index, so the
partition has no index input. ``frm_data`` carries the word as read, and the
top places it at slot ``i ^ (h & 3)`` of ``disp_data``. The index of
``u_part_sw``, ``u_part_se``, ``u_part_nw`` and ``u_part_ne`` is 0, 1, 2 and 3.
``frm_start`` is never sent during a frame or the clear.

Clear. After ``rst_n`` the partition writes 0 to every address of its 4 banks
in 1,024 cycles and then raises ``part_clear_done``. It accepts no update and
no frame before then.
