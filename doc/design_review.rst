.. ----------------------------------------------------------------------------
.. design_review.rst
.. Faults found in the plan and their fixes
.. ----------------------------------------------------------------------------

========================
Lairg-RAST Design Review
========================

1. Plan Review
==============

Before design work, the plan was reviewed against the requirements alone,
independently of its writing. Concrete cases were worked through it and its
budgets were recomputed. Each fault that could be shown is listed in the
table below with its severity, its fix and the test or run that covers it.

.. list-table::
   :header-rows: 1
   :widths: 5 40 8 30 17

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - R1
     - Frame cycle 0 reads bank 0, address 0 in every partition. An update to that bank granted on the edge that registers ``frm_start`` needs the same read, so a hit is lost or one partition's words slip by a cycle.
     - serious
     - Grants stop on that edge, and the first frame op is issued one edge later in every partition. The return spine register is dropped, so the latency stays at 7.
     - ``frame_latency`` with an update to bank 0, word 0 of each partition queued at the strobe, ``hazards``
   * - R2
     - An update in the crossbar register at the strobe may reach the frame or wait, so one trace gives two images and an exact check fails on any frame taken during traffic.
     - serious
     - The order is left free in the specification. Drained frames are checked exactly and frames during traffic against per-pixel lower and upper bounds.
     - mid-traffic strobes in ``full_load`` and ``frame_latency``, with per-pixel bounds
   * - R3
     - Rows and columns force the hash onto ``y[3:0]``, and none of the 20,160 invertible matrices there puts every 16-word diagonal in 16 banks.
     - serious
     - The properties are restated with at most two words a bank on a diagonal, and columns 1, 3, 6 and 12 are chosen.
     - ``model/rast_model.py check-hash`` in CI, ``random_trace``
   * - R4
     - ``ctrl_rst_n`` after a request reached ``clk`` zeroed the address and data, so register 0 was written with 0. ``rst_n`` with the acknowledge in flight raised ``ctrl_ack`` during core reset with a cleared bus.
     - serious
     - The holding registers have no reset, and the specification states which transfers complete. The synchronizer clears first chosen were replaced (S3).
     - ``ctrl_reset`` and ``core_reset`` with the reset edge swept across the synchronizer window, ``core_reset_read`` with ``rst_n`` swept across a read's acknowledge
   * - R5
     - Current from the north and south taps reaches the spine only on the partitions' TopMetal1. With default straps one south VDD tap (about 35 mA) was estimated at 27 mV, against a top share then of 13.2 mV.
     - serious
     - The partitions' TopMetal1 is sized by the top's budget, TopMetal2 is widened at the taps, and the split is 1.2% top and 0.4% partition.
     - partition TopMetal1 sized by the top's budget, the top IR figure at the first full pass
   * - R6
     - The throughput estimate undercounted updates (about 1.05 a step) and left out the credit loop, which caps a 4-entry queue at 0.67 a cycle.
     - minor
     - Queue depth is set in the model from the loop and the bank wait, and ``LANES`` also on ``lane_step_pct``.
     - model throughput run, ``random_trace``
   * - R7
     - 16 partition chains and 4 top chains need 20 scan ports, and the plan had 21.
     - minor
     - 20 ports.
     - floorplan check in CI, scan shift simulation
   * - R8
     - The taps could be read as five of each rail on each edge.
     - minor
     - The order of the taps on each edge is stated.
     - power sources in the top sign-off configuration
   * - R9
     - ``floor(v x 255 / 256)`` is ``v - 1``, so no persistence setting held a faint pixel.
     - minor
     - The scale is ``(p + 1) / 256``.
     - ``hazards`` with persistence 0, 128 and 255 on intensities 1 and 255
   * - R10
     - The partner pixel of a step on row or column 255 wrapped to 0.
     - minor
     - A partner pixel at 256 is dropped, later widened by S1.
     - ``hazards`` with segments along all four edges

A suspected fault in SRAM idle leakage came from reading the Liberty's unit
as milliwatts. The unit is nW, 0.64 uW a macro at typical, so no change was
made.

2. Second Review
================

A second review of the plan found the four cases below. Each was held for the
plan and fixed as the table gives.

.. list-table::
   :header-rows: 1
   :widths: 5 40 8 30 17

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - S1
     - The first step can put the minor pixel at -1. (10.4375, 0) to (26.4375, 8) gives rows -1 and 0 at column 10, and an 8-bit address wraps -1 to 255. Only a partner at 256 was dropped.
     - serious
     - The lane carries a signed minor coordinate with a guard bit and drops every pixel outside 0 to 255. Major coordinates stay inside because columns are integer parts and the end column is excluded (Interface Specification, sections 5.2 and 5.3).
     - ``hazards`` with segments along all four edges and ends at 0.0 and 255.9375, golden case
   * - S2
     - Shared ends and zero-length segments had no rule, so a joint could be hit twice or never and a stationary input drawn black or too bright.
     - serious
     - A segment draws its start and excludes its end. A segment within one major column, zero length included, draws one step at its start with slope 0 (sections 5.1 and 5.2).
     - ``hazards``: (10.5, 10.5), (20.5, 10.5), (30.5, 10.5) at ``GAIN`` 8 gives 120 at (20, 10), stationary input at (128, 128), golden case
   * - S3
     - A clear of a handshake synchronizer from the other domain's reset is unsafe either way. An asynchronous clear can hit the setup window of the register write enable, and a synchronized one comes too late, so ``ctrl_ack`` rises in core reset.
     - serious
     - Each synchronizer is reset by its own domain only, and the four-phase protocol returns each side to idle. A new request is taken only when the request level and the synchronized acknowledge are low and the core is ready. Holding registers have no reset. The late acknowledge and the transfer performed after the clear are specified (section 7.3).
     - ``ctrl_reset`` and ``core_reset`` with the reset edge swept across the synchronizer window, ``core_reset_read``, crossing check of the sign-off
   * - S4
     - A ``PERSIST`` write during scan-out scaled one frame with two factors.
     - serious
     - Each partition captures ``cfg_persist`` and the decay enable at frame start for all 4,096 cycles, and a write applies from the next frame (sections 6.2 and 8).
     - ``hazards`` with a ``PERSIST`` write in mid-frame

3. Clock Gating Review
======================

The second level of clock gates (Design Plan, section 11.1) and the split
status counters were reviewed after their RTL was written, apart from their
design, with the routed partition timed on its own. The faults that could be
shown are listed in the table below.

.. list-table::
   :header-rows: 1
   :widths: 5 40 8 30 17

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - G1
     - The root gate's enable misses setup at the slow corner. 2,108 of 2,482 partition flops sit behind a second gate, so the mean clock arrival rose to 3.16 ns, while the root gate at the pin sees the clock at 0.01 ns. ``frm_start`` arrives at 3.31 + 5.0 ns and reaches the gate at 9.93 ns against 9.47 ns required (-0.45 ns). An update or frame start that reaches an idle partition can miss its edge.
     - serious
     - ``upd_valid`` and ``frm_start`` keep 6.5 ns of the boundary path in the partition and the top launches them within 3.5 ns (section 10). The partition's ECO moves the gates of the enable's cone beside the root gate.
     - partition sign-off setup in ``func``, flat timing across the boundary
   * - G2
     - The four-state simulation stops at elaboration: Icarus refuses the packed slot arrays of the sort indexed by loop variables, so ``make xstate`` and CI fail.
     - serious
     - Each slot's registers, each port's order bits and each history stage's registers sit in a block of their own and drive the unpacked arrays.
     - ``make xstate`` in CI
   * - G3
     - The setup's stage gates and the banks' stage gates take the free-running clock of their unit, not the unit gate's output as the plan said, so their clock pins toggle in idle.
     - minor
     - Kept, because gates in series would add insertion delay (G1). The plan now says that a second-level gate takes its unit gate's clock input. The idle cost is tens of uW.
     - idle power run of ``make power-workloads``
   * - G4
     - The held-grant gate stays open for a whole frame and its drain, about 4,100 of 20,000 cycles at partial load, while its 104 flops load only on the first cycle.
     - minor
     - Its enable is the copy condition, ``hold_grants`` with a pending grant not yet held.
     - ``frame_latency``, ``hazards``, partial-load power run

The review also found the stale-data rule held for every register behind a
second-level gate, the held-grant copy unchanged, every gate enable reset,
the counters exact across a clear, a wrap, a read in the cycle after a wrap
and a carry pending behind a closed gate, and every new gate's scan enable
tied to ``dft_scan_en``.
