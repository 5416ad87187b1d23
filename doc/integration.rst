.. ----------------------------------------------------------------------------
.. integration.rst
.. Integration notes for the chip team
.. ----------------------------------------------------------------------------

============================
Lairg-RAST Integration Notes
============================

1. Block
========

``rast_top`` is delivered as one hardened block of 5,737.92 x 2,884.14 um,
with samples on the west edge, the strobe and pixel output on the east edge,
and the control and scan ports on the south edge. It contains four copies of
the hardened partition ``rast_part`` (1,973.76 x 1,326.78 um) and 17 SRAMs.
Its ports and behaviour are given in the Interface Specification, and its
floorplan in the Design Plan, section 13.

These notes describe release 1.0, commit ``26a0d82``. The views committed
in ``views/`` were written by build I of ``top-route-8`` (commit
``d827680``), and the release build, build K of ``release-1`` at
``26a0d82``, wrote views equal to them (its sign-off runs' ``rebuilt``
check) from databases equal to build I's. The partition's timing model,
the top's pin positions and the clock insertion delays of sections 4, 6
and 7 were read from these views. The merge check, the placement of the
partitions, the scan chain lengths and the power and IR tables of sections
2, 5, 9 and 10 are build K's. Every other figure is fixed by the scripts or
the constraints, or names the run it comes from.

2. Hand-off Views
=================

``make handoff`` writes the views of both levels into ``build/handoff/LEVEL``,
from the final views of each level's signed-off ECO variant. The views are
listed in the table below.

=========================== ============================= ====================================
View                        File                          Source
=========================== ============================= ====================================
GDS                         ``LEVEL.gds``                 flow's GDS of the ECO variant, the
                                                          top with the four partitions merged
LEF abstract                ``LEVEL.lef``                 ``write_abstract_lef``, slow session
Liberty, one per corner     ``LEVEL_slow.lib``,           ``write_timing_model``, one session
                            ``LEVEL_typ.lib``,            a corner, on the routed database
                            ``LEVEL_fast.lib``            extracted in that session
Netlist                     ``LEVEL.v``                   routed netlist with scan and antenna
                                                          diodes, fill left out
SPEF, one per corner        ``LEVEL_slow.spef``,          flow's extraction of the routed
                            ``LEVEL_typ.spef``,           database at nominal RC, with the
                            ``LEVEL_fast.spef``           capacitance scale of sign-off
SDC, one per mode           ``LEVEL_func.sdc``,           ``constraints/``, port delays
                            ``LEVEL_shift.sdc``           resolved by
                                                          ``flow/common/handoff_sdc.tcl``
=========================== ============================= ====================================

``make top-handoff`` runs ``flow/common/gds_merged.py`` before it writes the
top's folder. The check fails unless the top's GDS places ``rast_part``
four times and its partition cell holds the same shapes per layer and the
same instances as the partition's signed-off GDS. On build K it passed with
143,275 shapes and 249,593 instances, as on build I. Given the GDS of the
partition's
routed base variant in place of its ECO variant, it failed, because the ECO
changed the routing (86,149 Metal2 shapes in the base variant against 86,393
in the top's GDS).

The LEF, Liberty and SDC views are committed in ``views/rast_part`` and
``views/rast_top`` by ``make handoff-views``. Each starts with a comment line
that names ``flow/handoff.mk`` and the build, and the same line is written
into the built copy, so the two are equal. The sign-off run of each level
compares them (``[[rebuilt]]``). GDS, netlist and SPEF are not committed.
``make handoff-digests`` prints the size and SHA-256 digest of each, as in
the table below for the release build (build K of ``release-1``, commit
``26a0d82``). The SPEF rows were written by the per-corner SPEF step of
``flow/handoff.mk`` from build K's final views, which release 1.0 handed off
as one nominal ``LEVEL.spef``.

============= ======================= ============ ==================================================================
Level         File                    Size (bytes) SHA-256
============= ======================= ============ ==================================================================
``rast_part`` ``rast_part.gds``       25,368,098   ``3d23ad7fd15d29ff34b6f00362f811aa8b9e2157e21234ca90c9cd351f74d3b4``
``rast_part`` ``rast_part.v``         2,502,509    ``b574ec2fc219441c78f8bb5807837f84b1e03958129722aadc11f994b3f76d5c``
``rast_part`` ``rast_part_slow.spef`` 18,409,260   ``da7a0ee62cb2ef18a24ff469550df2c880a647b3cc8d5b43b07192dbc1c6c54c``
``rast_part`` ``rast_part_typ.spef``  18,409,257   ``6112cf0ed3b8b0fc966a0d425d248ad5837ddb2e0d958a9454c197e3c6ec0968``
``rast_part`` ``rast_part_fast.spef`` 18,409,260   ``229e4162e05ff295db010a8f6a12e2b245fef24b1ec708c0743f0f81fc62bde0``
``rast_top``  ``rast_top.gds``        97,167,160   ``ad2d186b83127b84141013fc491b46cf46d6f29312a7bf7a8ddc85c45bb69123``
``rast_top``  ``rast_top.v``          5,068,601    ``d915fc532101a873ad3cee1338d1ce325328e4ceca630ffb71f7b92b73d7b248``
``rast_top``  ``rast_top_slow.spef``  43,439,855   ``7ec5b1bd7a6f294691588c836c285a67fa42a853cb38e2419a8da534755e70a2``
``rast_top``  ``rast_top_typ.spef``   43,439,852   ``49d3ab8a72b79321c23453f3ee72a562d5359c2345f248d4cef5503d3366d76b``
``rast_top``  ``rast_top_fast.spef``  43,439,855   ``f26d6bfce6dc2c41994cd7a7e1112d297dd8c687ee2689503f16a0f017774237``
============= ======================= ============ ==================================================================

The SPEF are written with a blank ``*DATE``, so they repeat from the same
database, and so do the netlists. The GDS carry the date they were written,
so a rebuild of the same databases gives other digests for them.

Sign-off extracts each corner with the kit's nominal OpenRCX rules and
scales the capacitance (``*C_UNIT``) by 1.12 at the slow corner and by 0.88
at the fast corner, the spread that the sign-off tool takes for the kit's
maximum and minimum rule sets. The hand-off SPEF of each corner carries the
same scale, and the slow and fast files of build K are equal to sign-off's
own but for the date line. Timed without the scale, the partition read
0.234 ns more setup slack at the slow corner than sign-off did.

Each Liberty view is written in a session with one corner loaded, because
with several corners loaded every view takes the slow clock-to-output, which
hides hold misses at the next level.

Each SDC reads alone, without the sign-off tool's helper or a variable of
the flow, and holds the case analysis of sign-off and propagated clocks.
Sign-off counts the port budgets of each corner from the register nearest
the mean register arrival at that corner, and the register differs from
corner to corner. The hand-off SDC give the budgets against one pin of the
clock network (``-reference_pin``), a register, clock buffer or clock gate
pin, whose arrival is nearest to sign-off's register at the slow and the
fast corner together. The pins on build K are given in the table below,
each with its arrival less that of sign-off's register at each corner.

=========== ============ ================================================== ======== ======== ========
Level       Clock        Reference pin                                      Slow     Typical  Fast
                                                                            (ps)     (ps)     (ps)
=========== ============ ================================================== ======== ======== ========
rast_part   ``clk``      ``clkbuf_3_2__f_g_bank[0].u_bank.history_clk_1/X`` -1.2     +1.1     +1.3
rast_top    ``clk``      ``clkbuf_4_2_0_g_lane[1].u_lane.next_clk/A``       -2.1     -2.9     +0.5
rast_top    ``ctrl_clk`` ``u_ctrl.u_reset_sync.meta$_DFF_PN0_/CLK``         0.0      0.0      0.0
=========== ============ ================================================== ======== ======== ========

``make handoff-sdc`` reads each SDC alone in OpenSTA with the hand-off
netlist, Liberty and SPEF of each corner, compares its worst setup and hold
slack with sign-off's, and fails where they differ by more than 5 ps. It is
run by ``make signoff``. On build K all 24 figures (two levels, two modes,
three corners, setup and hold) were within 3.1 ps of sign-off, and hold
matched to 0.1 ps (``runs/handoff-sdc-1.rst``).

3. Partition Abstract
=====================

The partition's LEF is a ``CLASS BLOCK`` of 1,973.76 x 1,326.78 um. All 180
signal pins are on the north edge, in one row of about 304 um from x = 834.6
to 1,138.4 um, centred on the edge. Pins alternate between Metal2 and
Metal4, 1.44 um apart. The pin groups are listed in the table below from
west to east (builds H and I, whose abstracts are equal).

======================================= ========== ================== ===================
Pins                                    Direction  Layers             x (um)
======================================= ========== ================== ===================
``dft_scan_in``, ``dft_scan_out``,      in, out    Metal2, Metal4     834.6 to 846.1
``dft_scan_en``
``cfg_gain``, ``cfg_persist``,          in         Metal2, Metal4     853.3 to 870.6
``cfg_enable``
``upd_valid``, ``upd_bank``,            in         Metal2, Metal4     877.8 to 1,073.6
``upd_addr``, ``upd_weight``
``upd_credit``                          out        Metal4             919.5 to 1,075.0
``rst_n``, ``clk``                      in         Metal2, Metal4     975.7, 977.1
``part_busy``, ``part_clear_done``      out        Metal2, Metal4     1,082.2, 1,083.7
``frm_start``, ``frm_valid``,           in, out    Metal2, Metal4     1,090.9 to 1,138.4
``frm_data``
======================================= ========== ================== ===================

The four update ports are interleaved along the row, each with its valid,
bank, address, weight and credit bits together. ``part_id`` is no pin,
because the top ties it before synthesis.

Metal1 to TopMetal1 are obstructed over the whole partition except a 10.08 um
strip along the west and east edges, so the top routes no signal over a
partition. The supply pins are the partition's TopMetal1 straps. 19 ``VDD``
and 20 ``VSS`` straps of 8 um run north to south over the full height at a
pitch of 100 um for each net, ``VSS`` from x = 27.08 um and ``VDD`` from
x = 77.08 um. They are sized by the top's IR budget (Design Plan, section 13),
because they also carry the top's current from the north and south taps
toward the spine. Inside, Metal1 rails join them, and Metal5 straps of 4 um
at 40 um join them to the SRAMs' Metal4 supply pins.

4. Partition Timing Model
=========================

The Liberty views hold one ``clk`` pin and the arcs in the table below, at
every corner, from the functional SDC without its driving cell. The top
times its own drivers.

============================= ===== ====================================================
Arcs                          Count Note
============================= ===== ====================================================
Setup and hold against        136   every input but ``clk``, each bit a pin
``clk``
Clock to output               43    ``upd_credit``, ``frm_valid``, ``frm_data``,
                                    ``part_busy``, ``part_clear_done``, ``dft_scan_out``
Clock tree path on ``clk``    2     minimum and maximum insertion delay
============================= ===== ====================================================

The clock pin carries the partition's own insertion delay, from the pin
through the root gate and the tree to its registers, as given in the table
below (build I's views, rise and fall). The top's clock tree
balances the latest of these against its own registers.

======= ================= =================
Corner  Minimum (ns)      Maximum (ns)
======= ================= =================
slow    2.292, 1.874      3.248, 2.671
typ     1.448, 1.166      2.047, 1.686
fast    0.955, 0.776      1.363, 1.123
======= ================= =================

The model leaves out the paths that stay inside the partition. It is written
from ``func`` with ``dft_scan_en`` free, so its arcs cover ``shift`` too.
Its check arcs carry the partition's own 5% OCV, measured again after
``write_timing_model``, which leaves the derates out, and every corner is
extracted at sign-off's capacitance (1.12 times nominal at slow, 0.88 at
fast). The clock-to-output arcs are nominal, since the top derates them, and
each is a table of ``clk`` slew and load.

The model holds under the conditions of use in the table below, which
``flow/rast_part/timing_model.tcl`` writes into each view. Each data input
carries its limit as ``max_transition``. Outputs are characterized up to
0.3 pF.

======= ============================ =================================
Corner  Slew at data inputs (ns)     Slew at ``clk`` (ns)
======= ============================ =================================
slow    at most 0.30                 0.030 to 0.25
typ     at most 0.20                 0.020 to 0.20
fast    at most 0.12                 0.015 to 0.17
======= ============================ =================================

Against flat timing on build K's top netlist and SPEF (``model-1``,
sections 6 and 7, the top not yet rebuilt on these views), every output
row reads within 2 ps of flat timing, because each clock-to-output arc is
a table of ``clk`` slew and load measured on the extracted net. The rows
over the 20 ps limit are given in the table below, as the model's slack
less the flat slack (positive: the model is optimistic).

===================== ============ ============================== ==========
Port group            Check        Mode, corner, copy             Difference
===================== ============ ============================== ==========
``upd_weight``        setup        ``func``, slow, ``u_part_sw``  +0.064 ns
``dft_scan_en``       setup        ``shift``, slow, ``u_part_nw`` +0.059 ns
``upd_valid``         setup        ``func``, slow, ``u_part_sw``  +0.034 ns
``dft_scan_en``       setup        ``shift``, typ, ``u_part_nw``  +0.031 ns
``rst_n``             recovery     ``func``, slow, ``u_part_nw``  -0.036 ns
===================== ============ ============================== ==========

The ``upd_valid`` and ``upd_weight`` rows come from pins that build K's top
drives above the 0.30 ns limit (up to 0.705 ns), so they are outside the
model's conditions of use. The ``dft_scan_en`` rows are not explained yet.

``upd_valid`` and ``frm_start`` reach the root gate, which sees the clock
about 3 ns before the registers. They keep 6.5 ns of the 10 ns boundary
path in the partition, and the top must launch them within 3.5 ns of its
mean register arrival. Every other input lands in a flop and every output
leaves one, so the partition and the top each take 5.0 ns.

5. How the Top Uses the Partition
=================================

The top reads the partition's views at the stages given in the table below.

===================== ===================================================================
Stage                 Views of ``rast_part``
===================== ===================================================================
Synthesis, placement  LEF and Liberty of the placed partition (``make part-views``), with
                      an ideal clock network inside
Clock tree to GDS     LEF and Liberty of the routed partition after its ECO, whose clock
                      pin carries the insertion delay of section 4
GDS                   the partition's GDS after its ECO, merged by the flow
Sign-off              LEF, GDS and Liberty per corner as a hardened block, and the
                      partition's own sign-off report, which must say PASS
Flat timing           netlists and SPEF of both levels, boundary paths included
===================== ===================================================================

The four copies are placed as the table below gives (build K's top ECO
database, read by an odb query; the same in build I). Each is tied
to its index through ``part_id`` and owns four bits of ``dft_scan_in`` and
``dft_scan_out``.

============= =========== =========== ====================== ==================
Instance      ``part_id`` Orientation Lower left (um)        ``dft_scan_*`` bits
============= =========== =========== ====================== ==================
``u_part_sw`` 0           R0          1,249.92, 15.12        3:0
``u_part_se`` 1           R0          3,263.52, 15.12        7:4
``u_part_nw`` 2           MX          1,249.92, 1,542.24     11:8
``u_part_ne`` 3           MX          3,263.52, 1,542.24     15:12
============= =========== =========== ====================== ==================

The north pair is mirrored about the X axis, so every partition has its pin
row on the spine, which is 200.34 um high (y = 1,341.90 to 1,542.24 um). The
plain channel between the two partitions of a row is 39.84 um. The west
region is 1,249.92 um wide and holds the FIFO SRAM (MX, at x = 464.16,
y = 933.66 um), the segment setup, the lanes and the update crossbar. The
east region is 500.64 um wide and holds the frame output.

6. Pins of the Top
==================

The top's signal pins are listed by edge in the table below (build I). West
and east pins are on Metal3, south pins on Metal2, and no pin is on the north
edge.

====== =============================================================== ============================
Edge   Pins                                                            Position (um)
====== =============================================================== ============================
west   ``clk``                                                         y = 1,591.4
west   ``rst_n``, ``smp_valid``, ``smp_ready``, ``smp_x``, ``smp_y``   y = 1,292.3 to 1,367.1
east   ``disp_strobe``, ``disp_valid``, ``disp_last``, ``disp_data``   y = 1,242.8 to 1,503.2
south  ``ctrl_``, ``dft_``                                             x = 100.3 to 1,149.6
====== =============================================================== ============================

The abstract obstructs Metal1 to TopMetal2 over the die, so nothing is
routed over the block.

7. Clocks and Resets
====================

The block expects the clocks and resets in the table below. The insertion
delays are the clock tree paths of the top's Liberty at the slow corner
(build I, rising edge).

============== ================================= ==================================
Input          Requirement                       Insertion delay (ns)
============== ================================= ==================================
``clk``        100 MHz, from the west edge       3.117 minimum, 7.491 maximum
``ctrl_clk``   25 MHz, from the south edge,      0.652 minimum, 0.764 maximum
               asynchronous to ``clk``
``rst_n``      active low, any time
``ctrl_rst_n`` active low, any time
============== ================================= ==================================

The block treats ``ctrl_clk`` as asynchronous to ``clk`` even if the chip
derives one from the other. Each reset is asserted asynchronously and
released through a two-stage synchronizer in its own domain, so the chip
needs no relation between a reset edge and either clock. A reset must be
free of glitches and must stay low for at least the minimum pulse width of
the reset pin of ``sg13g2_sdfrbp`` in the kit's slow-corner Liberty. The
partition has no synchronizer. Its ``rst_n`` comes from the top's core
reset synchronizer and is timed as an input.

Either reset may be used alone, with the effects below (Interface
Specification, sections 3 and 7.3):

* ``rst_n`` alone returns every register and counter to its reset value,
  discards samples, segments and updates in flight, ends a frame in
  progress and clears the raster in 1,024 cycles. Until the clear ends,
  ``smp_ready`` is low, strobes are ignored and control accesses wait.
* ``ctrl_rst_n`` alone returns the control handshake to idle with
  ``ctrl_ack`` low. The core, its registers and the raster are not affected.
* With ``dft_test_mode`` high, both synchronizers are bypassed and each
  domain follows its reset port, so the tester controls the resets.

8. Port Budgets
===============

The port budgets are given in the table below as delays outside the block,
counted from the mean clock arrival of the block's registers. Inputs are
driven by ``sg13g2_buf_4`` and outputs loaded with 20 fF.

=================== ====== ============ ======== ========= =========
Ports               Edge   Clock        Mode     Input     Output
=================== ====== ============ ======== ========= =========
``smp_``            west   ``clk``      func     4.0 ns    4.0 ns
``disp_``           east   ``clk``      func     5.0 ns    5.0 ns
``ctrl_``           south  ``ctrl_clk`` func     16.0 ns   16.0 ns
``dft_scan_``       south  own clock    func     4.0 ns    4.0 ns
all ports           any    40 ns clock  shift    16.0 ns   16.0 ns
=================== ====== ============ ======== ========= =========

In ``func`` the scan data ports carry no function and are timed in one
cycle with the budgets above. ``dft_test_mode`` is held at 0 in ``func`` and
at 1 in ``shift`` by case analysis, and ``dft_scan_en`` at 0 in ``func``. In
``shift`` ``dft_scan_en`` is an input with the shift budget against each
clock (section 9). The resets have no hold
check in ``func``, and the two clocks have no hold check between them.

9. Scan
=======

The block has 20 scan chains, each on one pair of ``dft_scan_in`` and
``dft_scan_out`` bits, as the table below gives. Shift runs at 25 MHz with
``dft_scan_en`` and ``dft_test_mode`` high. The lengths are those of
``make scan-shift-top`` on build K's routed netlists, which shifted a
pattern through every chain (SCAN PASS, 9,653 cycles), as on build I's.

=========== ================== ============ =========================
Bits        Chains             Clock        Length (flops)
=========== ================== ============ =========================
15:0        4 per partition    ``clk``      621, 621, 621, 619 each
18:16       top                ``clk``      1,929, 1,929, 1,927
19          top                ``ctrl_clk`` 56
=========== ================== ============ =========================

All 15,769 scan flops are on chains. ``dft_scan_en`` opens every clock gate.

The switch of ``dft_scan_en`` between shift and capture is timed in
``shift``, with the capture paths, at the 40 ns test clock. The tester must
let it settle within 16 ns of the edge of each clock, counted like every
shift port from the mean clock arrival. It reaches 5,956 timing endpoints at
the top, 57 of them on ``ctrl_clk``. Each endpoint is timed against both
clocks, without a hold check from the other clock. Its worst slack in ``shift`` is given in the
table below, from sign-off timing of build K's ECO databases with the
constraints of ``scan-enable-1``. At the top the worst setup ends at the
partitions' ``dft_scan_en`` pins, whose Liberty setup time (3.74 ns at the
slow corner) covers the partition's own scan-enable tree up to its root
clock gate.

========== ================ ================ ==================== ====================
Corner     Top setup (ns)   Top hold (ns)    Partition setup (ns) Partition hold (ns)
========== ================ ================ ==================== ====================
slow       +11.972          +1.048           +16.355              +1.615
typical    +16.487          +0.614           +19.362              +0.869
fast       +19.008          +0.320           +21.062              +0.504
========== ================ ================ ==================== ====================

Flat timing of the same build reads the path into ``u_part_se`` at
+11.632 ns at the slow corner, 0.34 ns below the partition's view.

10. Power
=========

The block is fed through ten taps on TopMetal2, each a 20 um square pin in
the abstract. Their centres are listed in the table below. The chip's grid
must reach every tap.

====== ==== ==================================================== =========
Edge   Net  x (um)                                               y (um)
====== ==== ==================================================== =========
north  VDD  573.790, 2,868.960, 5,164.130                        2,808.800
north  VSS  1,721.375, 4,016.545                                 2,842.800
south  VDD  1,721.375, 4,016.545                                 75.340
south  VSS  573.790, 2,868.960, 5,164.130                        41.340
====== ==== ==================================================== =========

Along each edge a 30 um TopMetal2 strap of each net runs under the taps, and
between them 10 um TopMetal2 straps of both nets run west to east, 20 um
apart. TopMetal1 straps of 10 um at 50 um pitch cover the west and east
regions, the spine and the plain channels, and the partitions' own TopMetal1
straps carry the current across the partitions.

Static IR drop within the block is held to 1.6% of the supply at full load,
which is 2% at 1.25 times full-load power. The top takes 1.2% and each
partition 0.4%. The drop of the chip's grid up to the taps is outside this
budget.

The power of the three workloads at the typical corner, on the routed
netlists and SPEF of build K of ``release-1`` (commit ``26a0d82``), is
given in the table below (``make power-workloads``, ``make gated-share``,
``make power-table``). The clock tree is the timer's clock group, a part of
the standard cells.

============ ========== =================== ========== =============== ===================================== ============ ======
Workload     Total (mW) Standard cells (mW) SRAMs (mW) Clock tree (mW) Ratio to full load                    Target       Result
============ ========== =================== ========== =============== ===================================== ============ ======
Full load    97.305     76.040              21.265     29.746          reference
Partial load 38.142     37.156              0.986      20.080          total 39.20%                          at most 45%  met
Idle         6.683      6.672               0.011      6.541           standard cells 8.77%,                 at most 15%, met,
                                                                       SRAMs 0.05%                           at most 5%   met
Netlists                                                               gated flops 99.73% (15,726 of 15,769) at least 92% met
============ ========== =================== ========== =============== ===================================== ============ ======

The static IR drop per rail of the same build is given in the table below
(``make ir-drop``), in % of the 1.2 V supply with mV in brackets. The
partitions' TopMetal1 straps are modelled as wire in the top's run, and the
partition's share is that of its worst copy. The worst node is the worst
cell pin, in the top's die coordinates.

================ ==== ============= ================ ============= ============================= ====== ====================== ==========================
Workload         Rail Top % (mV)    Partition % (mV) Sum % (mV)    Limit top / partition / sum % Result Top worst node (um)    Partition worst node (um)
================ ==== ============= ================ ============= ============================= ====== ====================== ==========================
Full load        VDD  0.867 (10.40) 0.044 (0.52)     0.910 (10.92) 1.2 / 0.4 / 1.6               within (1520.1, 1526.7) spine (2504.2, 1939.1) u_part_nw
Full load        VSS  0.717 (8.60)  0.021 (0.25)     0.738 (8.85)  1.2 / 0.4 / 1.6               within (1518.2, 1523.0) spine (2449.0, 1935.4) u_part_nw
Partial load     VDD  0.724 (8.69)  0.041 (0.49)     0.765 (9.18)  1.2 / 0.4 / 1.6               within (1520.1, 1526.7) spine (4517.8, 1939.1) u_part_ne
Partial load     VSS  0.547 (6.56)  0.019 (0.23)     0.565 (6.79)  1.2 / 0.4 / 1.6               within (1518.2, 1523.0) spine (4465.3, 1935.7) u_part_ne
Idle             VDD  0.652 (7.82)  0.000 (0.00)     0.652 (7.82)  1.2 / 0.4 / 1.6               within (1520.1, 1526.7) spine (4245.4, 1553.6) u_part_ne
Idle             VSS  0.469 (5.63)  0.001 (0.01)     0.470 (5.64)  1.2 / 0.4 / 1.6               within (1518.2, 1523.0) spine (4247.8, 1557.4) u_part_ne
1.25 x full load VDD  1.083 (13.00) 0.055 (0.65)     1.138 (13.65) - / - / 2                     within (1520.1, 1526.7) spine (2504.2, 1939.1) u_part_nw
1.25 x full load VSS  0.896 (10.75) 0.027 (0.32)     0.922 (11.07) - / - / 2                     within (1518.2, 1523.0) spine (2449.0, 1935.4) u_part_nw
================ ==== ============= ================ ============= ============================= ====== ====================== ==========================

11. Known Limitations
=====================

The limitations below were found on the views or the runs named with each.

* The partition's Liberty holds its inputs only within the slew limits of
  section 4, and reads up to 0.064 ns optimistic on input setup where
  build K's top exceeds them (``model-1``). Flat timing across both levels must be run again at chip
  level when the top's reset or boundary paths change.
* The SDC committed in ``views/`` are still release 1.0's, which source the
  sign-off tool's ``sdc.tcl``. The hand-off folders' SDC read alone (section
  2), and ``views/`` takes them when ``make handoff-views`` is run on the
  release build.
* The SPEF of the slow and fast corners are the nominal extraction with its
  capacitance scaled as sign-off scales it, not extractions with the kit's
  maximum and minimum rule sets, and resistance is not scaled. The Liberty
  views were each written on an extraction of their own session with the
  nominal rules.
* The top's abstract gives each tap as a 20 um pin inside the TopMetal2
  obstruction of the whole die (``views/rast_top/rast_top.lef``). A chip
  router that honours the obstruction must be allowed to reach the pins.
* In the merged GDS every library cell that both levels use (the standard
  cells and the SRAM) holds its shapes twice, one copy from the top's
  libraries and one from the partition's GDS, laid exactly on each other
  (``sg13g2_nand2_1`` has 112 shapes against 56 in the partition's GDS,
  counted with KLayout on build K's hand-off GDS). DRC and LVS passed on
  that GDS at sign-off. A reader that counts shapes, or a tool that rejects
  duplicate shapes, will see it.
* The stricter antenna deck that the sign-off tool's notes give for this
  kit (diodes under 0.16 um2 not counted) finds, in build K's GDS, three
  gates inside the partition's SRAMs (banks 0 and 1) at cumulative ratios
  of 246.8, 210.8 and 206.7 against the rule's 200, each on all four
  copies, and one input of the top flop ``g_lane[4].u_lane.g_slot[1].tail[26]``
  at 200.4. The notes let up to 220 stand. Sign-off's antenna check,
  OpenROAD's and the kit's own deck pass them (``release-1``, section 4).
* The sign-off runs' DRC did not run the kit's extra rules or its density
  rules, so density must be checked on the chip with the block in place.
* The partition's TopMetal1 straps belong to the top's grid. A partition
  used outside this top needs a grid that feeds them from above.
