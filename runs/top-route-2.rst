.. ----------------------------------------------------------------------------
.. top-route-2.rst
.. Top rebuilt on the partition's ECO views, with its own ECO
.. ----------------------------------------------------------------------------

===================================================
top-route-2: Top Rebuilt on the Partition's ECO
===================================================

The top was built again from synthesis against the partition's views after
its ECO (``part-eco-1``), with the fixes that the sign-off run of
``top-route-1`` called for, and then taken through a scripted ECO on its
routed database (``make top-eco``). Detailed routing ran on 10 threads.

1. Causes and Fixes
===================

The misses of ``top-route-1`` and what was changed for each are listed in
the table below.

=================================== ============================================ ==============================================
Miss in ``top-route-1``             Cause                                        Change
=================================== ============================================ ==============================================
LVS at every macro edge, four       ``cut_rows`` left the rows from 1,266 to      ``rows.tcl`` cuts every row at macros and hard
rail shorts                         1,542 um whole across the FIFO SRAM and the   blockages, so rails stop at the halos, and
                                    south partitions                              fails if a row still crosses a macro
Setup -0.727 ns on ``u_regs``       the register file followed its outputs into   its 255 flops are fixed below the FIFO SRAM
counters                            the spine, and the carry chains ran from the
                                    west region to x = 2,400 um and back
Fanout 16 on two clock roots        the tree builder gave the west partitions'    ``post_cts.tcl`` splits every clock net over
                                    spine data trees 16 branches at the root      8 loads into groups of 8 by position
Capacitance on the crossbar's       extraction reads the coupling of the packed   50% slew and capacitance margins after the
output flops (446 fF against 300)   spine buses, which the global-route           tree, and the ECO splits the nets that stay
                                    estimate leaves out                           over
Hold and shift-mode removal         a few endpoints at the register file and the  ECO: hold repair on extracted parasitics, and
                                    reset synchronizer                            a delay cell ahead of each scan or reset pin
                                                                                  that misses in shift mode
Port skew 0.577 ns                  the tree builder balances on estimated clock  ECO: clock buffers ahead of every port
                                    wires, which read the branch to the east      register's leaf net that arrives more than
                                    edge about 1 ns slower than extraction        0.3 ns before the mean
=================================== ============================================ ==============================================

The IR drop over the spine's west stretch, partial-load power and the
partition's utilization were not addressed in this run.

2. Build
========

Synthesis gave the same 20,402 logic cells as ``top-route-1``. The stage
times with 6 threads to placement and 10 from the tree on are given in the
table below.

==================== ============ ==========================================
Stage                Time         Result
==================== ============ ==========================================
Synthesis            0 min 36 s   20,402 logic cells
Floorplan            under 1 min  712 rows replaced by 1,544 segments
Placement            14 min       24,941 cells, 4,218 of them buffers
Clock tree           2 min 47 s   212 delay buffers; two clock nets split
Global route         43 min       0 overflow; 430 buffers, hold repair
Detailed route       1 h 8 min    0 violations, antenna rounds 30, 1, 0
Final report, GDS    9 min        WNS -0.77 ns (nominal extraction)
ECO                  45 min       see section 3
==================== ============ ==========================================

Detailed routing took 1 h 8 min against 3 h 14 min in ``top-route-1``, on
10 threads in place of 6 and with the antenna rounds stopped at three.

3. ECO
======

``make top-eco`` extracts the routed top at 1.12 and 0.88 times nominal
capacitance, as sign-off does, and edits it in one session. Its own figures
before and after the edits are given in the table below (slow and fast
corners, on the parasitics of the routed database, so a new or changed net
keeps its old parasitics until the reroute).

=================== =============== ==============
Figure              Before          After edits
=================== =============== ==============
Setup               -1.187 ns       +0.052 ns
Hold                -0.028 ns       +0.052 ns
Shift-mode removal  -0.412 ns       not timed
Slew violations     39              0
Capacitance         81              51, then split
=================== =============== ==============

The shift-mode list held the two reset synchronizer flops, 0.41 ns short of
removal, and one scan input. Clock buffer chains went in front of 44 leaf
nets: 30 of the frame output's gated tree (the ``disp_`` registers, 0.50 to
0.52 ns early) and 14 of the FIFO's register tree (0.45 to 0.48 ns early),
against a mean of 4.811 ns over 5,779 registers. The ECO added 319 cells,
changed 36 and rerouted 611 nets. Detailed routing was clean after its first
pass and the antenna rounds went 18, 3 and 0.

4. Sign-off
===========

The ECO variant's whole sign-off run (``make top-signoff-eco``) gave the
results in the table below against those of ``top-route-1``. A second run
with ``--record`` over the timing, power, placement and routing checks
wrote the top's figures to ``runs/signoff.csv``.

============================== ================================ ================================
Check                          ``top-route-1``                  ``top-route-2`` ECO
============================== ================================ ================================
Setup (slow)                   -0.727 ns, 23 endpoints          -0.394 ns, 4 endpoints
Hold (all corners)             -0.160 ns                        +0.021 ns
Removal (shift)                -0.131 ns                        met
Slew                           36 pins over                     none over
Capacitance (slow)             198 pins, worst 805.8 fF         12 pins, worst 358.4 fF
Fanout                         16 on two clock roots            none over
Port skew                      0.577 ns                         within 0.5 ns
Clock slew (typical)           198.7 ps                         within 150 ps
Antenna                        1 net                            none
Routing                        4 rail shorts                    clean
LVS                            68,860 faults at macro edges     clean
IR drop (VDD / VSS)            1.44% / 1.31%                    1.46% / 1.49%
DRC                            not reported                     32 tap pin shapes off grid
============================== ================================ ================================

The setup miss is the 32-bit status counters again. With the register file
in one block the wire is gone, but the increment is a ripple chain of about
30 NAND and NOR stages, 6.5 ns at the slow corner, launched from an event
register 1.1 ns after its clock. ::

    fail setup/func/slow_1p08V_125C: -0.39351 ns (at least 0),
    u_regs.steps_q[1]$_DFF_PN0_/Q to u_regs.steps[30]$_DFF_PN0_/D;
    4 of 12346 endpoints miss, by 1.088 ns in all

The fix is in the RTL: a registered carry between the counters' halves,
which the next RTL change can take with this line as its reason.

The 12 capacitance misses are crossbar output flops whose spine nets were
rerouted by the ECO; its split covered the 51 nets that its own extraction
flagged before the reroute. A second ECO pass on fresh parasitics would
reach them.

DRC took 1 h 57 min and passed every rule but one. The ten supply taps are
centred at a fifth of the die width, which lies off the 5 nm drawing grid::

    fail rule/topmetal2_pin_Offgrid: 32 of '3.1 topmetal2_pin_Offgrid:
    topmetal2_pin layer is Offgrid' at (565.62, 31.34) in rast_top, ...

``pdn.tcl`` must snap each tap to the grid. The run's verdict was SIGNOFF
FAIL, also because ``signoff/pending`` still held the rows of the misses
that this run cleared, which are removed now.

The IR hot spot moved with the clock tree's delay buffers, which the tree
builder again put in the spine's west stretch (``delaybuf_65_clk`` at
1,684 um, ``delaybuf_71_clk`` at 1,696 um), where no TopMetal1 strap runs.

5. Project Checks
=================

The project's own scripts ran on the ECO variant's netlists and views, with
the results in the table below.

========================== ========================================================
Check                      Result
========================== ========================================================
``make scan-shift-top``    all 20 chains traced and flushed (PASS)
``make gated-share``       15,720 of 15,763 flops behind clock gates, 99.73% (PASS)
``make gate-latency``      frame latency 7 cycles, limit 9 (PASS)
``make power-workloads``   full load 173.8 mW; idle 3.88% and 0.05% (PASS);
                           partial load 109.7 mW, 63.2% against 45% (FAIL)
``make flat-timing``       top setup -0.677 ns on the counters, hold -0.011 ns
                           (slow) and -0.017 ns (fast); boundary +0.784 ns setup
                           and +0.149 ns hold; inside the partitions as alone
                           (FAIL)
``make floorplan-figures`` channels 39.84 um; partition utilization 55.33% (FAIL)
``make ir-drop``           top 1.642% (VDD) and 1.717% (VSS) with the partitions'
                           straps as wire; sum at 1.25 times 2.108% and 2.202%;
                           idle solver total 1.0% off the power run (FAIL)
========================== ========================================================

Not done in this run: the base variant's own sign-off run, a second ECO
pass, and any change to the IR stretch, the partition or the RTL.

6. Second ECO Pass
==================

To see whether the ECO converges, the same two scripts ran once more by
hand on the ECO variant's final database, with a fresh extraction, as the
variant ``eco2`` (not a make target). Before its edits it read setup
-0.3935 ns and 12 capacitance misses, the sign-off figures exactly. It found
no early port register and no shift-mode miss, split 11 nets, added 28
cells and rerouted 61 nets, and its antenna rounds went 4 and 0. A sign-off
run of the timing, electrical, clock and antenna checks on it gave the
figures in the table below.

======================= ============================ ============================
Check                   ECO (one pass)               second pass (by hand)
======================= ============================ ============================
Setup (slow)            -0.394 ns, 4 endpoints       -0.040 ns, 1 endpoint
Capacitance (slow)      12 pins, worst 358.4 fF      4 pins, worst 324 fF
Clocks                  pass                         pass
Antenna                 pass                         pass
======================= ============================ ============================

Each pass judges its edits on the previous extraction, so a second pass
closes most of what the first left. The next step is an ECO stage that
repeats the pass on its own result until nothing is left to split or
repair, with the whole sign-off run on the last one.
