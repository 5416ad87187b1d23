.. ----------------------------------------------------------------------------
.. specification.rst
.. Design plan, floorplan and clocking of Lairg-RAST
.. ----------------------------------------------------------------------------

======================
Lairg-RAST Design Plan
======================

1. Design
=========

Lairg-RAST is the XY-mode digital-phosphor rasterizer of the acquisition ASIC,
built in IHP SG13G2 for a 100 MHz core clock. It draws Wu antialiased segments
between successive X/Y samples into a 256 x 256 raster of 8-bit intensities
held in 16 SRAM banks. On a strobe it reads the raster out to the east and
writes each word back scaled by the persistence factor. What is seen at the
ports and registers is given in the Interface Specification.

The design is hardened on two levels, listed in the table below. The
partition is built and signed off first, and the top uses its abstract and
timing views.

========= ============= ================================ =============
Level     Module        Instances                        Planned cells
========= ============= ================================ =============
Partition ``rast_part`` ``u_part_sw``, ``u_part_se``,    12,884 each
                        ``u_part_nw``, ``u_part_ne``
Top       ``rast_top``  one                              22,544 own
========= ============= ================================ =============

The requirements estimate about 15,000 cells for each level, about 75,000 in
all. The planned sizes above are the standard cells that the frozen RTL
synthesizes to with 6 lanes (``make part-synth`` and ``make top-synth``,
``synth_cells.txt`` of build O in ``runs/release-1.1.rst``), SRAMs and
partitions not counted. The partition is smaller than the estimate and the top larger.
Since its first synthesis (16,529 cells) the top has gained the crossbar's
two-word ingress buffers (section 3) and the changes of the RTL freeze
(section 14).
Together they give 4 x 12,884 + 22,544 = 74,080 cells, 920 under the
requirements' total. Placement adds repair buffers to both counts.

The top has one parameter, ``LANES`` (planned 8, accepted 6 to 10). It is set
to 6, the count that brings the total nearest the requirements' 75,000. The
first synthesis gave the top 20,011 cells of its own with 8 lanes and 16,529
with 6, about 1,740 a lane, so 7 lanes would give about 75,880 cells in all
(880 over) and 8 about 77,620. The
model's throughput run gives 95.0% of a step per lane per cycle with 6 lanes,
well above the 75% required. ``QUEUE_DEPTH`` is the depth of each partition
input queue. It is 8, set by the same run (section 8), and the top repeats it
for its credit counters because the hardened partition takes no override.

2. Units
========

The top contains the sample path, the update crossbar, frame control and the
control port. Its instances are listed in the table below.

======================== ======================== ===============================================
Instance                 Module                   Function
======================== ======================== ===============================================
``u_core_reset_sync``    ``rast_reset_sync``      ``rst_n`` synchronizer for ``clk``
``u_fifo``               ``rast_sample_fifo``     1,024-entry sample FIFO on one SRAM
``u_setup``              ``rast_segment_setup``   setup and slope (``rast_slope_divider``)
``u_dispatch``           ``rast_lane_dispatch``   hands each segment to a free lane
``g_lane[i].u_lane``     ``rast_lane``            Wu steps, two pixels a step, word merge
``u_xbar``               ``rast_update_xbar``     crossbar, spine register (``rast_spine_stage``)
``u_frame``              ``rast_frame_ctrl``      strobe, frame start, return, ``disp_`` registers
``u_ctrl``               ``rast_ctrl_port``       ``ctrl_clk`` handshake side, reset synchronizer
``u_regs``               ``rast_regs``            register file and counters in ``clk``
``u_part_sw`` to ``_ne`` ``rast_part``            ``part_id`` 0, 1, 2, 3 for sw, se, nw, ne
======================== ======================== ===============================================

The partition contains ``rast_part_sort`` (four input queues of
``QUEUE_DEPTH`` entries and one grant for each bank a cycle), four
``rast_bank`` read-modify-write pipelines, each around one ``rast_sram_2p``, and
``rast_part_frame`` (frame address sequence, persistence capture, shared
scaler and ``frm_data`` register). Its ports are given in the Interface
Specification, section 10. SRAMs, clock gates and synchronizers are used only
through the wrappers ``rast_sram_2p``, ``rast_clock_gate``, ``rast_sync`` and
``rast_reset_sync``.

3. Data Flow
============

Samples enter the FIFO on the west edge. Setup reads one pair of successive
samples a cycle, and the dispatcher gives the segment to the lowest idle
lane, or with none idle to the lowest lane whose next-segment register is
free. Each lane retires one step a cycle and merges the pixels of successive
steps that fall in one word. It offers at most two word updates a cycle, one from each of
its two slots, and computes their partition, bank and address by the hash of
section 5.

Each slot is a queue of two words, and the lane stalls on its registered
full flag. The crossbar takes each source into a two-word buffer of its own
and drives ``src_ready`` from a flip-flop that says whether the buffer has
room next edge. Every path between a lane and the crossbar therefore starts
and ends at a flip-flop, because the lanes sit in the west region and the
crossbar can be placed up to a few millimetres away. Without the buffers the
ready path ran from a lane through arbitration and back into about 100 lane
register enables, and missed 10 ns by 6.45 ns after the top's first placement.

Source ``s = 2 * lane + slot`` always goes to port ``s % 4`` of its target
partition. A step whose two pixels lie in two words puts the lower word in
slot 0 and the upper word in slot 1. Each destination (partition, port)
takes at most one update a cycle, chosen round-robin among the buffer heads
that offer one, and only while it holds a credit. An update passes the
crossbar output register and the spine register before it reaches the
partition's input flops.

Each destination serves ``ceil(2 x LANES / 4)`` sources, 3 with 6 lanes, and
its mask holds the sources above the one granted last. A buffer head that
requests a destination is therefore passed over at most twice, so it is
granted no later than the third cycle in which its destination holds a
credit. Cycles without a credit add to the wait, for example the 4,096
cycles of a frame. The bound is not visible at the top's ports. The raster
does not depend on the order of hits (Interface Specification, section
5.4), and no port event that the Interface Specification bounds depends on
how long one head waits. The top's testbench does not reach inside the
design, as sign-off requires, so the crossbar has a bench of its own
(``tb/rast_xbar_tb.sv``, ``make xbar-bound``). It drives every source in
every cycle, returns credits at rates from 10% to 95% a cycle, first with
every word sent to partition 0, and fails when a buffer head that requests
its destination is passed over in a third cycle with a credit.

The frame path runs the other way. The strobe is sampled in the east region,
the frame start is registered in the spine and reaches all four partitions on
the same edge, and each partition returns one word a cycle to the east region.
There the four words of a frame cycle are put in raster order and sent on
``disp_data``.

4. Memories
===========

All 17 SRAMs are ``RM_IHPSG13_2P_1024x32_c2_bm_bist``, one in the FIFO and one
in each bank. Each is 685.49 x 385.37 um (264,167 um2), with its signal pins on
the bottom edge and its supply pins upright on Metal4. Port A reads and port B
writes. ``A_DLY`` and ``B_DLY`` are tied to 1 and the BIST inputs to 0.
``MEN``, ``REN`` and ``WEN`` are low in idle cycles, because the array then
draws no clock energy.

Clock to ``DOUT`` is 7.4 to 7.6 ns at the slow corner. With 0.3 ns of setup
uncertainty, a 10 ns cycle leaves 2.1 ns for the wire and the setup of the
capturing flop. ``DOUT`` therefore goes straight into a flop placed within
about 50 um of the pin, with no logic between.

5. Hash
=======

Words are spread over the 16 banks by the XOR hash of the Interface
Specification, section 6.1. It is a matrix of the H3 class (Design and
Implementation of Signatures in Transactional Memory Systems, section "Types of
hash functions"). The hash must have the properties in the table below, and
``python3 model/rast_model.py check-hash`` checks them by exhaustive search.

=============================================================== ==============
Property                                                        Result
=============================================================== ==============
Word to bank and address is a bijection                         holds
Any 16 consecutive words of a row lie in 16 banks               holds
Any 16 consecutive words of a column lie in 16 banks            holds
The two words of a Wu step lie in different banks               holds
Any two adjacent words lie in different banks                   holds
At most two of 16 words ``(xw + i, y + i)`` or
``(xw + i, y - i)`` share a bank                                holds
The 4 words of a frame cycle lie in 4 partitions                holds
Most words in one bank, unaligned and pixel diagonals           not computed
=============================================================== ==============

The row property leaves no place for ``xw[5:4]`` in the hash, and the column
property none for ``y[7:4]``, because 16 consecutive words can straddle either
boundary. No invertible matrix on ``y[3:0]`` then puts every 16-word diagonal
in 16 banks, so the diagonal property allows two words a bank. Columns 1, 3, 6
and 12 meet all the properties above. The last row is reported for throughput
and has no limit.

6. Bank Pipeline
================

Each bank accepts one op a cycle, an update or a frame op. The table below
gives its stages, counted from the edge on which an op is issued.

======= ==================================================
Edge    Stage
======= ==================================================
e       issue register, address and ``rd_en`` to port A
e + 1   SRAM read edge
e + 2   ``rd_data`` registered
e + 3   merge result in the write register
e + 4   SRAM write edge through port B
======= ==================================================

The read at ``e + 1`` misses the writes of the three ops issued before it, and
the write of the op issued at ``e - 3`` lands on that same edge. The merge
stage therefore takes the newest matching word from the write register and
two history registers, and the read data when none matches. Address compares
are made one stage early. The select, the four saturating adders (each lane
adds ``w x cfg_gain``) and the write register form a one-cycle loop. It is
placed at the pin edge of its SRAM, so updates to one word can follow each
other on consecutive cycles.

A frame op reads through the same forwarding. The selected word goes to the
``frm_data`` register as read, and the partition's shared scaler works from
that register into a write-back register of its own, so a frame op writes at
``e + 5``, one edge after an update would. Frame ops touch every word once, so
no frame op needs another's result. No update may need it either, so grants
resume only 4 cycles after the last frame op, which is the least that the
partition's own test and the bank model both accept. A frame op with
``CONTROL.DECAY`` at 0 neither writes nor forwards. The partition captures
``cfg_persist`` and ``cfg_enable`` on the edge that registers ``frm_start`` and
holds them for the 4,096 cycles of the frame (Interface Specification,
sections 6.2 and 8).

A read on the edge that writes the same word returns undefined data in the
SRAM, which is why the oldest history register is needed at all.

After reset each bank writes 0 to all 1,024 addresses through port B, all
banks in parallel, and then the partition raises ``part_clear_done``.

7. Sort and Credits
===================

Each of the four partition ports has a queue of ``QUEUE_DEPTH`` entries. In
each cycle a bank grants at most one queued update addressed to it and a port
gives at most one, chosen by a 4 x 4 wavefront allocator with rotating
priority. A credit is returned when its entry leaves the queue, as one
``upd_credit`` pulse.

The allocator takes the four diagonals (port ``p``, bank ``p + d``) in turn,
starting at the diagonal that the rotating priority names. A port or bank
that one diagonal leaves free stays free for the next, so every bank with a
request is granted in every cycle unless each port that requests it has
already been granted another bank. A bank whose updates all arrive on one
port is therefore granted every cycle, not only in the cycles whose first
diagonals pair that port with it. Section 8.1 gives the rate that the
testbench requires of this.

The grant and the slot it names are registered, and the entry is read out of
its slot on the way to the bank's issue register in the next cycle. Both the
allocation and the long wires to the corner banks then have a cycle each. The
hold that stops grants for a frame is itself a flip-flop, loaded from the next
state of its terms, because formed from the clear flag and the frame state in
the same cycle it cost 5 ns before the allocator began. A grant registered on
the edge that registers ``frm_start`` cannot issue at ``E + 1``, where the first
frame op goes, so its entry is held in the sort (one register a bank) and
issues when the hold ends. Updates still queued wait until the frame ends.
Together these took the placed partition from WNS -2.10 ns to 0.00 ns
(``part-place-2``).

A credit is spent in the crossbar output register and passes the spine
register and the partition input flops. The ``upd_credit`` pulse of its entry
then passes the spine register and the crossbar credit register before the
counter is incremented. The credit loop is therefore about six cycles.

A port with ``D`` credits carries at most ``D / 6`` updates a cycle. A depth of
4 would cap it at 0.67, while 8 gives 1.33 and leaves two entries for bank
waits. ``QUEUE_DEPTH`` is set to at least the loop plus the bank wait measured
by the model's throughput run.

8. Throughput and Latency
=========================

8.1 Throughput
--------------

A lane retires at most one step a cycle, and the lanes together must reach
75% of that on the testbench's random-trace workload (``lane_step_pct``). No
frame may fall inside the measurement window, because a frame stops updates.
The model's throughput run (``python3 model/rast_model.py throughput``,
20,000 cycles of a random full-screen trace after 2,000 of warm-up, seed 1)
gives about 1.01 word updates a step after merging. Its figures for a credit
loop of 6 cycles are given in the table below. Queues of 4 entries lose up to
a fifth of the step rate because the credit loop starves them, and 8 entries
recover all but a few tenths of a percent of what 12 give.

===== =========== ============== ============= ===============
Lanes Queue depth Lane steps (%) Bank load (%) Peak queue fill
===== =========== ============== ============= ===============
6     4           92.3           35.2          4
6     8           95.0           36.2          5
8     4           83.0           42.0          4
8     8           92.6           46.7          6
10    8           87.4           55.2          7
10    12          89.0           56.2          11
===== =========== ============== ============= ===============

``random_trace`` measures ``lane_step_pct`` on the RTL.

One port alone must also keep a bank busy every cycle. In a stationary
input every sample repeats the one before, so each sample draws a one-step
segment. At (252.5, 198.0) the step hits word (63, 197) on bank 2 of
``u_part_sw`` and word (63, 198) on bank 2 of ``u_part_nw``. In the
testbench's case, (2.5, 200.5), (252.5, 200.5), (252.5, 196.5), (2.5, 196.5),
(2.5, 192.5) and (252.5, 192.5) precede the stationary input, so segments of
250 steps on rows 200, 196 and 192 first hold lanes 0, 2 and 4. The input is
then drawn by lanes 1, 3 and 5, and the lower word reaches ``u_part_sw`` on
port 2 alone. A frame taken 20 cycles after the first sample fills the
sample FIFO. From then on the design must take one sample a cycle, because
setup gives one segment a cycle and each bank retires one update a cycle.
The testbench requires at least 90 samples accepted in the 100 cycles that
start 20 cycles after ``disp_last``, and the ``backpressure`` run prints the
count as ``FIGURE single_port_samples`` (95 on the RTL). The ten spare cycles
cover the restart after the frame, in which credits return through the
six-cycle loop of section 7. An allocator that left port 2 off the bank in
one of the four priority orders would take about 75.

8.2 Frame latency
-----------------

Frame latency is counted from the edge that samples ``disp_strobe`` high to
the edge that launches the first ``disp_valid``. Its budget is given in the
table below. It uses 7 of the 9 cycles allowed, so 2 cycles are spare.

==== ===================================================================
Edge Event
==== ===================================================================
0    ``disp_strobe`` sampled in the east input flop
1    frame start registered in the spine, equal delay to all partitions
2    ``frm_start`` registered in the partitions, grants stop
3    first frame op in the bank issue register
4    SRAM read edge
5    read data registered
6    partition ``frm_data`` register
7    ``disp_data`` register, ``disp_valid`` high
==== ===================================================================

The top knows the frame cycle of each returning word from a counter of its
own, and places each partition's word at the slot given in the Interface
Specification, section 10. The return from the farthest partition to the east
region, about 3.5 mm, is one register hop. If the first placed timing shows
that it cannot be, a spine register is added on the return and one cycle of
margin remains.

9. Clocks and Resets
====================

9.1 Clocks
----------

The two clocks are asynchronous to each other. They are listed in the table
below.

============ =========== ============ ==========================================
Clock        Func period Shift period Contents
============ =========== ============ ==========================================
``clk``      10.0 ns     40.0 ns      everything except the control side
``ctrl_clk`` 40.0 ns     40.0 ns      control handshake, read-data register
============ =========== ============ ==========================================

Setup uncertainty is 0.3 ns and hold uncertainty 0.05 ns in both modes, with
5% OCV derates early and late. The only crossings are the handshake levels,
the buses they qualify, and the resets. The SDC bounds each crossing with a
``set_max_delay`` of at most 10 ns and removes its hold check.

The partition's flops sit behind its root clock gate, so their clock latency
is longer than that of the top's flops. The top's tree is balanced to the
latency in the partition's timing view, to avoid hold buffers on each
boundary bit.

9.2 Resets
----------

Both resets are active low, asserted asynchronously and released through a
``rast_reset_sync`` in their own domain. ``rst_n`` passes ``u_core_reset_sync``
and resets the top's ``clk`` domain and the partitions, which receive it
already synchronized. ``ctrl_rst_n`` passes the synchronizer inside ``u_ctrl``
and resets the control side. In ``dft_test_mode`` each synchronizer passes its
reset port straight through. After reset the partitions clear the raster
(section 6), and ``core_ready`` rises when all four report
``part_clear_done``.

9.3 Control handshake
---------------------

The control port uses a four-phase handshake. The ``ctrl_clk`` side holds a
request level, which reaches ``clk`` through a ``rast_sync``. The ``clk`` side
performs the access in one cycle and raises an acknowledge level, which
returns through another ``rast_sync``. The address, write-data and read-data
holding registers have no reset and are loaded only by a transfer, never while
their own domain is in reset, so a reset never moves a bus that the other
domain may be sampling.

Each handshake synchronizer is reset only by its own domain's reset. A clear
from the other domain is unsafe either way. An asynchronous clear can land in
the setup window of the register write enable, and a synchronized one can
arrive too late. The four-phase protocol returns each side to idle instead.
The control side takes a new request only when its request level and the
synchronized acknowledge are both low and the core is ready. What each reset
does to a transfer in progress is given in the Interface Specification,
section 7.3.

10. Modes and Port Budgets
==========================

The design has two timing modes. In ``func`` both ``dft_scan_en`` and
``dft_test_mode`` are 0, ``clk`` runs at 100 MHz and ``ctrl_clk`` at 25 MHz. In
``shift`` both clocks run at 25 MHz from their ports and ``dft_test_mode`` is
1. ``dft_scan_en`` is held by case analysis in ``func`` only. In ``shift`` it
is a data input with the shift budget, so that its switch between shift and
capture, the scan-enable tree and the capture paths are timed at the 40 ns
test clock. At the top it reaches registers of both clocks and is timed
against each. A change counted from one clock and caught by the other
clock's registers is timed as a 40 ns path without a hold check, because
the 10 ns bound between the clocks starts at their registers.

The port budgets are given in the table below. The time left inside is the
period less the outside delay and the 0.3 ns setup uncertainty. Each top port
is driven by ``sg13g2_buf_4`` and loaded with 20 fF.

================== ====== ====== ============= ============
Ports              Edge   Mode   Outside delay Left inside
================== ====== ====== ============= ============
``smp_``           west   func   4.0 ns        5.7 ns
``disp_``          east   func   5.0 ns        4.7 ns
``ctrl_``          south  func   16.0 ns       23.7 ns
all top ports      any    shift  16.0 ns       23.7 ns
``upd_valid``,      north  func   3.5 ns        6.2 ns
``frm_start``
other partition    north  func   5.0 ns        4.7 ns
ports
partition ports    north  shift  16.0 ns       23.7 ns
================== ====== ====== ============= ============

All partition inputs go straight into flops and all outputs come straight
from flops, so a boundary path is split half and half between the partition
and the top. The only logic behind an input is the OR of ``upd_valid`` and
``frm_start`` into the root gate's enable (section 11). The root gate sits at
the clock pin, so it sees the clock about 3 ns before the registers, whose
mean arrival the budgets count from, and its enable has only the partition's
time less that insertion delay. Those two ports therefore keep 6.5 ns of the
period in the partition, and the top launches them within 3.5 ns: each comes
straight from a spine register, at most about 2.5 mm away. The longest top
half is the frame return of section 8.2, about 3.5 mm in 4.7 ns.

The partition's flow, but not sign-off, gives the paths from ``dft_scan_en``
a multicycle path of 4 cycles for setup and 3 for hold, so that its repair
does not treat the scan-enable tree as a 10 ns path. ``dft_scan_en`` changes
only under the 40 ns test clock, so its paths have one test clock period.
Four cycles of ``clk`` put the setup check on the same 40 ns edge, and the
hold multiplier of 3 puts the hold check back on the launch edge, as in
``shift``, with the same 0 ns minimum input delay. The flow counts from the
functional 5.0 ns input delay where ``shift`` counts from 16.0 ns, so its
setup requirement is 11 ns looser. The multicycle path is therefore no bound
of its own, and the ``shift`` mode at sign-off holds these paths to the
specified budget.

11. Power
=========

11.1 Clock gating
-----------------

Each unit has a gate of its own. Inside the units that hold most of the
flops (the partition's queues and banks, and the segment setup) a second
level of gates clocks each stage's or entry's data registers only when an
item enters it. All gates are listed in the table below. Each is a
``rast_clock_gate`` whose ``test_enable`` is ``dft_scan_en``.

========================== =====================================================
Gate                       Open while
========================== =====================================================
partition root, at its pin ``part_busy``, or ``upd_valid`` or ``frm_start`` at
                           the ports
queue slot, 32 a partition an update is written into the slot
queue order, one a port    an update is written into the port's queue
held grants                grants are held for a frame start
bank, one each             an op or the clear is in its pipeline
bank stage data, 6 a bank  an op enters the stage (issue, read, merge, write,
                           two history stages)
lane, one each             the lane holds a segment or an update not yet sent
FIFO and setup valid bits  a sample or a segment is held
setup stage data, one each the stage takes a valid item
crossbar                   an update is held or a credit is outstanding
frame control              a strobe arrives or a frame runs
register counters          an event or a control access arrives
========================== =====================================================

A second-level gate takes the clock that its unit gate takes, not the unit
gate's output, so that no two gates are in series and the insertion delay
grows by one gate at most. In the partition that clock is the root gate's
output. A register behind a second-level gate keeps stale data while its
stage or slot holds no valid item, and every use of such a register is
qualified by the valid bit, which stays on the unit gate. The second level
exists for partial load, where updates arrive often enough to keep every
unit gate open but fill each stage only a few cycles in ten.

The root gate opens from the ports, so the input flops see their clock in the
cycle the data arrives. Only synchronizers, the flops that compute gate
enables, and the ``ctrl_clk`` handshake are left ungated. At least 92% of all
flops must sit behind a gate, counted on the synthesized netlist. When the
design is idle all gates are closed and all SRAMs have ``MEN``, ``REN`` and
``WEN`` low, so the SRAMs draw only leakage, about 11 uW for all 17 at
typical.

11.2 Workloads
--------------

Power is measured on the routed netlist with extracted parasitics, at the
typical corner, from the activity of the testbench runs in the table below.
Full load is the reference for the other two. ``make power-workloads`` gives
the figures of all three, which the README lists with the netlists they come
from.

================ ===================================== ===============================
Run              Definition                            Target
================ ===================================== ===============================
``full_load``    one sample pair a cycle on a dense    reference
                 full-screen trace, one frame in
                 20,000 cycles
``partial_load`` one sample pair in 8 cycles, one      total power at most 45% of full
                 frame in 20,000 cycles                load
``idle``         no samples and no frames, clocks      standard cells at most 15%,
                 running                               SRAMs at most 5% of their
                                                       full-load power
================ ===================================== ===============================

11.3 IR drop
------------

Static IR drop must stay within 2% of the supply at 1.25 times full-load
power. Static drop scales with current, so at the full load that sign-off
simulates the limit is 2% / 1.25 = 1.6%, or 19.2 mV of the 1.2 V typical
supply. The drops of the two levels add, so the budget is split as 1.2%
(14.4 mV) for the top and 0.4% (4.8 mV) for the partition below its TopMetal1
pins. The top takes the larger share because its current runs the longer way,
from the taps on the north and south edges to the spine.

12. Test
========

The design has full scan with ``sg13g2_sdfrbp`` flops, inserted by the flow.
Each chain stays within one clock domain. The chains and their ports are
given in the table below. Bits ``4p + 3`` to ``4p`` belong to the partition
with ``part_id`` ``p``. The lengths are those that ``make scan-shift-top``
traced on the top after global routing.

=================== =================== ============ ==============
``dft_scan_*`` bits Chains              Clock        Length
=================== =================== ============ ==============
15:0                each partition, 4   ``clk``      621, 621, 621, 619
18:16               top, 3              ``clk``      1,927, 1,927, 1,925
19                  top, 1              ``ctrl_clk`` 56
=================== =================== ============ ==============

The ``SCE`` pin of each clock gate is ``dft_scan_en``, so all gates are open in
shift.
``dft_test_mode`` bypasses both reset synchronizers, so scan controls the
resets. Shift runs at 25 MHz with the port budgets of section 10.

13. Floorplan
=============

13.1 Partition
--------------

Utilization is standard-cell and macro area over core area. The partition
core is sized from the SRAMs and the estimated standard-cell area at 52%:

* SRAMs: 4 x 264,167 um2 = 1.057 mm2.
* Standard cells: about 0.30 mm2, or about 20 um2 for each of the 15,000
  cells that the requirements estimate.
* Core: (1.057 + 0.30) / 0.52 = 2.61 mm2, about 2.6 mm2.
* At 1.5:1: sqrt(2.6 x 1.5) = 1.975 mm wide and 1,975 / 1.5 = 1,317 um high,
  taken as 1,975 x 1,315 um.

The core is set again from the first synthesis, and the frozen RTL's
12,884 cells (section 1) are within the estimate. The outline adds 5 um on
each side, about 1,985 x 1,325 um. The partition is drawn with its spine edge on
the north side. The north pair of SRAMs is placed R0 against the north core
edge, at y = 1,315 - 385.37 = 929.6 um, with pins facing south. The south pair
is placed MX against the south core edge, with pins facing north. Each pair
sits against the west and east core edges.

The two rows are 1,315 - 2 x 385.37 = 544 um apart, which leaves a central
channel of about 500 um inside the 20 um halos. The channel holds each bank's
pipeline along the pins of its SRAM, with the sort and the frame logic in
the middle. The north pair is 1,975 - 2 x 685.49 = 604 um apart, and inside
its halos that gap forms a stem of about 500 um from the channel to the pins.
The pins are on Metal2 and Metal4, centered on the north edge, about 170
signals along about 500 um.

The partition routes signals on Metal1 to Metal5. Its grid has Metal1 rails,
Metal5 straps over the SRAMs crossing their Metal4 supply pins, and TopMetal1
straps over the whole partition. The TopMetal1 straps are the partition's
supply pins and take at least 6% of the layer for each net.

The width and pitch of those TopMetal1 straps are set by the top's IR budget,
not the partition's own. TopMetal2 runs east to west, so the current from the
north and south taps reaches the spine on TopMetal1. Across 2 x 1,985 of the
5,760 um die width, about 70%, that TopMetal1 is the partitions' straps.

13.2 Top
--------

The die is a 2:1 rectangle, long axis west to east. Its height is set by the
partitions and the spine, and its width by the 2:1 ratio:

* Height: 2 x 1,325 + 200 = 2,850 um, so the width is at least 5,700 um.
* Partitions: 2 x 1,985 + 40 = 4,010 um, with a plain channel of 40 um.
* The remaining 1,750 um gives about 1,250 um west and 500 um east.
* Die: 1,250 + 4,010 + 500 = 5,760 um wide and 5,760 / 2 = 2,880 um high,
  which leaves 15 um at the north and south edges.

The plan view is drawn below, with x and y in um::

      2880 +-------+-----------------+-----------------+------+
           |       | u_part_nw (MX)  | u_part_ne (MX)  |      |
           | FIFO  | pins on south   | pins on south   |      |
      1540 |       +-----------------+-----------------+      |
           | setup | spine: update and return buses,   | east |
           | lanes | spine registers by the partitions | disp |
      1340 |       +-----------------+-----------------+      |
           | xbar  | u_part_sw (R0)  | u_part_se (R0)  |      |
           | ctrl  | pins on north   | pins on north   |      |
         0 +-------+-----------------+-----------------+------+
           0     1250              3255              5260   5760

The lower left corners of ``u_part_sw`` and ``u_part_se`` are at (1,250, 15)
and (3,275, 15) um, placed R0. ``u_part_nw`` and ``u_part_ne`` are at (1,250,
1,540) and (3,275, 1,540) um, mirrored about the X axis (MX), so the pins of
all four partitions face the spine.

The west region holds the FIFO SRAM with its pins toward the west end of the
spine, setup, the lanes and the crossbar. It is larger than its logic needs,
because the outline follows from the partitions. The east region holds frame
control and the ``disp_`` registers. ``smp_``, ``clk`` and ``rst_n`` are on the
west edge, ``disp_`` on the east edge, and ``ctrl_`` and ``dft_`` on the south
edge of the west region.

The spine holds the spine register and its buffers, so it is not a plain
channel. At its west end about 610 nets cross it (the update, configuration,
credit, status and scan wires of all four partitions), against 954 east-west
tracks on Metal3 and Metal5 at the 0.42 um pitch, of which the global router
is allowed 739. TopMetal1 runs north to south and carries no bus. The
crossbar's output register is fixed at the spine's west end. The spine
register is grouped by the partition it feeds: the west partitions' flops
sit directly above or below their pins, centred at about x = 2,241 um, and
the east partitions' flops and the frame start beside the plain channel at
about x = 3,253 um, so the frame start reaches all four partitions on the
same edge. No hop exceeds about 2.5 mm. Soft blockages keep other logic out
of the spine, because cells spread there took about 300 of its tracks
(``top-place-3``). The register file's 255 flops are fixed in a block of 30
rows, 350 um wide, centred 120 um below the FIFO SRAM, between the front end
that sends the events and the control port. Left free, they followed their
configuration outputs into the spine, and the 32-bit status counters missed
setup by 0.73 ns (``top-route-1``).

Rows end at every macro halo and at the plain channels, so the top's Metal1
rails stop 10 um short of a partition and 20 um short of the FIFO SRAM. A
rail that reaches a macro's outline touches the macro's own Metal1 there.

The top routes signals on Metal1 to TopMetal1, only outside the partitions,
and keeps TopMetal2 for power. TopMetal2 straps cross the whole die, join the
partition TopMetal1 straps they cross, and are widened near the taps. TopMetal1
straps cover the west and east regions, the plain channel and the spine east
of x = 2,433 um. The spine's west stretch from the partitions' west edge to
x = 2,433 um has none, because the via stacks from every Metal1 rail to each
strap blocked the horizontal tracks that the buses need there. The
ten taps are spread evenly along the north and south edges at a pitch of
5,760 / 5 = 1,152 um, centred at x = 576, 1,728, 2,880, 4,032 and 5,184 um. The
north edge carries VDD, VSS, VDD, VSS, VDD and the south edge VSS, VDD, VSS,
VDD, VSS, from west to east.

The top's IR run must model the partitions' TopMetal1 as wire. Where the
sign-off command cannot, the project's own IR script does, and the difference
between the two is recorded.

14. RTL Freeze
==============

The RTL was first frozen at commit ``9e9103c``, and the first full pass of
both levels was built from it. Its run records called for two changes, which
were made at commit ``23d3f1f``. That commit is the RTL freeze. The reasons
are listed in the table below with the report lines that called for them.

=============================== ================================================ ==========================================
Change                          Report                                           Run
=============================== ================================================ ==========================================
Second-level clock gates in     partial load 109.7 mW, 63.2% of full load;       ``top-route-2``, ``make power-workloads``
the partition's queues and      each partition's 1,320 queue flops at 5.0 mW
banks and in the segment setup  and the setup's 1,557 flops at 5.97 mW at
                                partial load
Registered carry between the    setup -0.394 ns on ``u_regs.steps_q[1]`` to      ``top-route-2``
status counters' 16-bit halves  ``u_regs.steps[30]``, a 32-bit ripple increment
=============================== ================================================ ==========================================

The testbench gained a check of an exact count after the counters' low half
wraps behind a closed gate, and an exact frame after the random trace. The
bench meets 99.8% of lines and 99.7% of branches at the top and 100% of both
in the partition, and coverage and mutants run in CI at both levels. After
the freeze an RTL change needs a reason from a report, a review or a failing
test, and the report lines that call for it go into the run record.

Two copies of one structure are left as they are: the two-word queue in each
lane slot and in each crossbar source. Their fill logic differs in its gate
enables, so a shared module would change verified RTL without a report that
calls for it.
