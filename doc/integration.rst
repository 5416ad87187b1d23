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

These notes describe release 1.2, commit ``4438810``. The views in
``views/`` were written by build Q of ``release-1.2``, and the release
build, build R of ``release-1.2``, built from an empty build folder at
``4438810``, wrote views equal to them (the ``rebuilt`` check of its
sign-off runs). The partition's timing model, the top's pins and the clock
insertion delays of sections 4, 6 and 7 are read from these views. The
digests, the hand-off SDC figures, the flat timing comparison and the power
and IR tables of sections 2, 4 and 10 are build R's. The merge check, the
placement of the partitions, the scan chains and the ``dft_scan_en`` slack
of sections 2, 5 and 9 name build P, the release build of release 1.1,
whose partition and routed top equal build R's before the top's ECO; build
R passed the same checks. Every other figure is fixed by the scripts or the
constraints, or names the run it comes from.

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

``make top-handoff`` runs two checks before it writes the top's folder.
``flow/common/gds_merged.py`` fails unless the top's GDS places ``rast_part``
four times, its partition cell holds the same shapes per layer and the same
instances as the partition's signed-off GDS, and every library cell holds
the same shapes as the kit's GDS of that cell, so each is present once. On
build P it passed with 143,639 shapes and 249,818 instances in the
partition and all 227 library cells equal to the kit's.
``flow/common/lef_pins.py`` fails where an obstruction of the top's abstract
covers a pin shape on its layer, and none of the 286 pin shapes of build P
was covered.

The LEF, Liberty and SDC views are committed in ``views/rast_part`` and
``views/rast_top`` by ``make handoff-views``. Each starts with a comment line
that names the script that wrote it and the digest of the level's ECO
database, and the same line is written into the built copy, so the two are
equal. The sign-off run of each level compares them (``[[rebuilt]]``). GDS,
netlist and SPEF are not committed. ``make handoff-digests`` prints the size
and SHA-256 digest of each, as in the table below for the release build
(build R of ``release-1.2``, release commit ``4438810``).

============= ======================= ============ ==================================================================
Level         File                    Size (bytes) SHA-256
============= ======================= ============ ==================================================================
``rast_part`` ``rast_part.gds``       25,405,524   ``4ee30416f090ffe5f7844c2c780ea3a56f275137688d5649eb18ad15b54144c3``
``rast_part`` ``rast_part.v``         2,506,259    ``9b10c8fbeada02468ece9931e663a5a2038acc6695828bd89fe701d53c41839c``
``rast_part`` ``rast_part_slow.spef`` 18,443,702   ``957ea4a805e511c98e86282a83cbee1950abe3767f307f72d1602a591bacd9a5``
``rast_part`` ``rast_part_typ.spef``  18,443,699   ``b401deaab3ff2c8905233baf7b6c50fdd7b5aa70e71d0d3632afd6912255693a``
``rast_part`` ``rast_part_fast.spef`` 18,443,702   ``0ae044f5ef0c48f35cdcbaa42f2a42f0e6f0031872ca79534fa13ab6c0a86b72``
``rast_top``  ``rast_top.gds``        98,278,670   ``136755e8e9fbbd4c8fa7c15261a721b745778c97b36575a28be79a9f57a56d01``
``rast_top``  ``rast_top.v``          5,106,701    ``85fa6b4d11c084787735053b2142792b78136ac77aa65d54bfddeec5fdc0a8c4``
``rast_top``  ``rast_top_slow.spef``  43,765,767   ``43923efceec6249ec8476a9d09b97d8e08e1677dec483f7e786b068cfd0f877c``
``rast_top``  ``rast_top_typ.spef``   43,765,764   ``d5ac2454e3bed740135bf8f3936a79abfdb845213327e60e7ac0de067cae9adb``
``rast_top``  ``rast_top_fast.spef``  43,765,767   ``849df02f620c13fa01e8c9b883be52053e3089456a9a750eea98131d0a7d7393``
============= ======================= ============ ==================================================================

The GDS carry no date (the date words of every library and structure header
are cleared) and the SPEF have a blank ``*DATE``, so a rebuild of the same
databases gives the same digests for every file of the table.

Sign-off extracts each corner with the kit's nominal OpenRCX rules and
scales the capacitance (``*C_UNIT``) by 1.12 at the slow corner and by 0.88
at the fast corner, the spread that the sign-off tool takes for the kit's
maximum and minimum rule sets. The hand-off SPEF of each corner carries the
same scale, and build P's three SPEF of each level are equal to sign-off's
own but for the date line.

Each Liberty view is written in a session with one corner loaded, because
with several corners loaded every view takes the slow clock-to-output, which
hides hold misses at the next level. The hand-off copy gives each pin's
timing groups in the order of their related pin and timing type, so that a
rebuild gives the same file.

Each SDC reads alone, without the sign-off tool's helper or a variable of
the flow, and holds the case analysis of sign-off and propagated clocks.
Sign-off counts the port budgets of each corner from the register nearest
the mean register arrival at that corner, and the register differs from
corner to corner. The hand-off SDC give the budgets against one pin of the
clock network (``-reference_pin``), a register, clock buffer or clock gate
pin, whose offset from sign-off's register varies least over the three
corners, and every delay of that clock is moved by the middle of the pin's
offsets (less for an input, more for an output). The pins of build R are
given in the table below, with the move and each corner's remaining offset
from sign-off's register.

=========== ============ ==================================================== ====== ======== ======== ========
Level       Clock        Reference pin                                        Move   Slow     Typical  Fast
                                                                              (ps)   (ps)     (ps)     (ps)
=========== ============ ==================================================== ====== ======== ======== ========
rast_part   ``clk``      ``g_bank[0].u_bank.history_data_0[10]$_DFF_P_/CLK``  +4.1   -0.9     +0.9     +0.3
rast_top    ``clk``      ``g_lane[2].u_lane.next_minor[5]$_DFF_PN0_/CLK``     +9.0   +1.0     -1.0     +1.0
rast_top    ``ctrl_clk`` ``u_ctrl.ctrl_rdata[8]$_DFF_PN0_/CLK``               0.0    0.0      0.0      0.0
=========== ============ ==================================================== ====== ======== ======== ========

``make handoff-sdc`` reads each SDC alone in OpenSTA with the hand-off
netlist, Liberty and SPEF of each corner, compares its worst setup and hold
slack with sign-off's, and fails where they differ by more than 5 ps. It is
run by ``make signoff``. On build R all 24 figures (two levels, two modes,
three corners, setup and hold) were within 1.4 ps of sign-off, and hold
matched to 0.1 ps.

3. Partition Abstract
=====================

The partition's LEF is a ``CLASS BLOCK`` of 1,973.76 x 1,326.78 um. All 180
signal pins are on the north edge, in one row of about 304 um from x = 834.6
to 1,138.4 um, centred on the edge. Pins alternate between Metal2 and
Metal4, 1.44 um apart. The pin groups are listed in the table below from
west to east.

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
below (rise, fall). The top's clock tree balances the latest of these
against its own registers.

======= ================= =================
Corner  Minimum (ns)      Maximum (ns)
======= ================= =================
slow    2.418, 1.984      3.462, 2.883
typ     1.453, 1.174      2.113, 1.764
fast    0.911, 0.742      1.360, 1.138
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

``make flat-timing`` compares the model with flat timing of both levels for
every port group of every copy, in both modes at the three corners, and
fails on a row more than 20 ps optimistic. The flat sessions keep the
partition SPEF's coupling capacitors as such, since OpenSTA drops a
coupling capacitor at a partition port node read under a copy's path
(``runs/release-1.2.rst``). On build R every row is within the bound: every
input row reads the model pessimistic, and the most optimistic rows, output
setup of ``dft_scan_out``, ``upd_credit`` and ``part_busy``, read within
3 ps of flat timing. ``shift`` gives the same rows.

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

The four copies are placed as the table below gives (build P's top ECO
database, read by an odb query). Each is tied to its index through
``part_id`` and owns four bits of ``dft_scan_in`` and ``dft_scan_out``.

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

The top's signal pins are listed by edge in the table below. West and east
pins are on Metal3, south pins on Metal2, and no pin is on the north edge.

====== =============================================================== ============================
Edge   Pins                                                            Position (um)
====== =============================================================== ============================
west   ``clk``                                                         y = 1,591.4
west   ``rst_n``, ``smp_valid``, ``smp_ready``, ``smp_x``, ``smp_y``   y = 1,292.3 to 1,357.0
east   ``disp_strobe``, ``disp_valid``, ``disp_last``, ``disp_data``   y = 1,242.8 to 1,504.0
south  ``ctrl_``, ``dft_``                                             x = 100.3 to 1,149.6
====== =============================================================== ============================

The abstract obstructs Metal1 to TopMetal1 over the die and TopMetal2 where
the block's own straps run (section 10), and every pin shape is cut out of
the obstruction of its layer. Nothing can be routed over the block below
TopMetal2.

7. Clocks and Resets
====================

The block expects the clocks and resets in the table below. The insertion
delays are the clock tree paths of the top's Liberty at the slow corner
(rising edge).

============== ================================= ==================================
Input          Requirement                       Insertion delay (ns)
============== ================================= ==================================
``clk``        100 MHz, from the west edge       3.134 minimum, 7.784 maximum
``ctrl_clk``   25 MHz, from the south edge,      0.655 minimum, 0.760 maximum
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
``make scan-shift-top`` on build P's routed netlists, which shifted a
pattern through every chain (SCAN PASS, 9,653 cycles).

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
shift port from the mean clock arrival. It reaches 5,957 timing endpoints at
the top, 57 of them on ``ctrl_clk``. Each endpoint is timed against both
clocks, without a hold check from the other clock. The worst slack of the
paths from ``dft_scan_en`` in ``shift`` is given in the table below, from
build P's sign-off runs. At the top the worst setup ends at the
partitions' ``dft_scan_en`` pins, whose Liberty setup time (4.33 ns at the
slow corner) covers the partition's own scan-enable tree up to its root
clock gate.

========== ================ ================ ==================== ====================
Corner     Top setup (ns)   Top hold (ns)    Partition setup (ns) Partition hold (ns)
========== ================ ================ ==================== ====================
slow       +11.394          +1.045           +16.352              +1.626
typical    +16.284          +0.611           +19.360              +0.875
fast       +18.979          +0.362           +21.061              +0.507
========== ================ ================ ==================== ====================

Flat timing of the same build reads the path into ``u_part_se`` at
+11.818 ns at the slow corner, and the partition's view of this input is
pessimistic at every copy (section 4).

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
netlists and SPEF of build R of ``release-1.2`` (commit ``4438810``), is
given in the table below (``make power-workloads``, ``make gated-share``,
``make power-table``). The clock tree is the timer's clock group, a part of
the standard cells.

============ ========== =================== ========== =============== ===================================== ============ ======
Workload     Total (mW) Standard cells (mW) SRAMs (mW) Clock tree (mW) Ratio to full load                    Target       Result
============ ========== =================== ========== =============== ===================================== ============ ======
Full load    97.900     76.635              21.265     29.914          reference
Partial load 38.380     37.395              0.986      20.207          total 39.20%                          at most 45%  met
Idle         6.754      6.743               0.011      6.612           standard cells 8.80%,                 at most 15%, met,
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
Full load        VDD  0.983 (11.80) 0.043 (0.51)     1.026 (12.31) 1.2 / 0.4 / 1.6               within (2041.4, 1527.1) spine (2504.2, 1939.1) u_part_nw
Full load        VSS  0.695 (8.34)  0.021 (0.25)     0.716 (8.59)  1.2 / 0.4 / 1.6               within (1591.6, 1523.0) spine (2449.0, 1935.4) u_part_nw
Partial load     VDD  0.696 (8.35)  0.040 (0.48)     0.736 (8.83)  1.2 / 0.4 / 1.6               within (2003.0, 1527.1) spine (4517.8, 1939.1) u_part_ne
Partial load     VSS  0.504 (6.05)  0.019 (0.22)     0.523 (6.27)  1.2 / 0.4 / 1.6               within (1591.6, 1523.0) spine (4465.3, 1935.7) u_part_ne
Idle             VDD  0.609 (7.31)  0.000 (0.00)     0.610 (7.31)  1.2 / 0.4 / 1.6               within (1585.4, 1526.7) spine (4250.2, 1553.6) u_part_ne
Idle             VSS  0.421 (5.05)  0.001 (0.01)     0.422 (5.06)  1.2 / 0.4 / 1.6               within (1591.6, 1523.0) spine (4245.4, 1557.4) u_part_ne
1.25 x full load VDD  1.229 (14.75) 0.054 (0.64)     1.283 (15.39) - / - / 2                     within (2041.4, 1527.1) spine (2504.2, 1939.1) u_part_nw
1.25 x full load VSS  0.869 (10.43) 0.026 (0.32)     0.895 (10.74) - / - / 2                     within (1591.6, 1523.0) spine (2449.0, 1935.4) u_part_nw
================ ==== ============= ================ ============= ============================= ====== ====================== ==========================

11. Known Limitations
=====================

The limitations below were found on the views or the runs named with each.

* The model holds only within its conditions of use, and flat timing
  across both levels must be run again at chip level when the top's reset
  or boundary paths change.
* The port budgets count from the mean clock arrival of the registers of
  both levels, which at the fast corner lies about 0.2 ns before that of
  the top's registers alone, from which sign-off counts them. The top's
  ECO holds its ``clk`` inputs against the whole block's mean, and flat
  timing of build R passes every port path at both (``shift`` at the fast
  corner: +0.020 ns on the removal of ``rst_n`` at the core reset
  synchronizer, the least margin of the flat run).
* Each resolved SDC names a pin of one build's clock network, so the SDC
  of ``views/`` hold for build R's netlists only.
* The SPEF of the slow and fast corners are the nominal extraction with its
  capacitance scaled as sign-off scales it, not extractions with the kit's
  maximum and minimum rule sets, and resistance is not scaled. The Liberty
  views were each written on an extraction of their own session with the
  nominal rules.
* Each supply tap of the top lies inside its own 30 um TopMetal2 edge
  strap, whose obstruction surrounds the pin on all four sides, and the
  ``VDD`` taps lie on the inner strap, behind the outer ``VSS`` strap. A
  chip router can land on a tap from above but cannot bring a TopMetal2
  wire to it without crossing that obstruction.
* The partition's abstract gives all 297 of its pin shapes (Metal2, Metal4
  and TopMetal1) inside its own obstruction of the same layer, as
  ``make lef-pins`` reports. The top's clock tree stage reads this
  abstract, so it is left as it is. A chip router that places the partition
  itself must be allowed to reach the pins.
* The partition's hand-off netlist was proven equal to release 1.0's on
  build O (``scripts/equivalence/run.py``, ``release-1.1``), outside
  ``make signoff``. The top's netlist differs from release 1.0's by the
  clock gate of the control port's read holding register, so no proof
  covers it.
* The sign-off runs' DRC did not run the kit's extra rules or its density
  rules, so density must be checked on the chip with the block in place.
* The partition's TopMetal1 straps belong to the top's grid. A partition
  used outside this top needs a grid that feeds them from above.
