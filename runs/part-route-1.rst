.. ----------------------------------------------------------------------------
.. part-route-1.rst
.. Partition clock tree, routing and GDS
.. ----------------------------------------------------------------------------

=========================================
part-route-1: Partition Clock Tree to GDS
=========================================

The placed partition of ``part-place-2`` was taken through the clock tree,
global and detailed routing, antenna repair and fill to GDS with 8 threads.
The later stages read ``flow/rast_part/backend_config.mk``, which includes the
partition's ``config.mk``, so the synthesis and placement stamps stayed valid
and were not rerun.

1. Clock Tree
=============

The root clock gate is the only load of the ``clk`` port. Placement had left
it about 70 um from the pin, on an unbuffered net, so ``root_gate.tcl`` fixes
it in the top row under the pin before the tree is built. The tree took 69 s.
Its register tree from the root gate has 1,462 flops, 384 buffers and a depth
of 8 to 9, and each bank gate has a tree of its own for 255 flops and two SRAM
clock pins.

After the tree the SDC is read again, so the port budgets count from the mean
register arrival, and the repair found the root gate's enable as the one
setup miss:

::

    [INFO RSZ-0094] Found 1 endpoints with setup violations.
           0* | ... |   -1.006 | ... | u_root_gate.u_gate/GATE
        final | ... |    0.146 | ... | u_root_gate.u_gate/GATE
    [INFO RSZ-0032] Inserted 186 hold buffers.

The enable is formed from ``upd_valid`` and ``frm_start``, whose 5 ns input
delay counts from the mean register arrival (about 2.9 ns at the slow corner),
while the gate itself is clocked at the root. The enable therefore stays
one of the partition's tightest paths at every later stage.

2. Global Route
===============

``global_route.tcl`` sets the capacity adjustment to 0.65 on Metal2, 0.5 on
Metal3 and 0.15 on Metal4 and Metal5, in place of the flat 0.3 of the
floorplan. Global routing took 12 s and the whole stage 3 min 20 s, most of it
pin access (97 s). The first passes left overflow in seven gcells, and five
extra iterations removed it:

::

    violation type: Vertical congestion
        srcs: net:clknet_leaf_15_g_bank\[0\].u_bank.clk_regs
        comment: capacity:0 usage:1 overflow:1
        bbox = (777.6000, 1072.8000) - (784.8000, 1080.0000) on Layer -

    Metal2          126026         36592           29.04%             0 /  0 /  0
    Metal3          244588         61007           24.94%             0 /  0 /  0
    Total          1117912        154560           13.83%             0 /  0 /  0

Every such gcell lies in the stem under a TopMetal1 strap (x = 731, 781 and
831 um). The stacked vias from the Metal1 rails to each 8 um strap take every
vertical track of the 7.2 um gcell, so the router detours around the straps.
With 29% of Metal2 and 25% of Metal3 used, nothing needed changing. The
repair after global routing inserted 2 slew buffers and 31 hold buffers and
resized the root gate's enable driver (setup +0.094 ns), and the antenna
repair placed 26 jumpers and 37 diodes (43 violations, then 0).

3. Detailed Route and Antennas
==============================

Detailed routing converged in 11 min 13 s (4,899 violations after the first
iteration, 1,778, 1,467, 48, 9, 3, 3, then 0). The antenna check then found
11 violations, fixed by 16 diodes and a second detailed route, and one more by
one diode and a third. The stage took 20 min 34 s and ended with no routing
violation and no antenna violation:

::

    [INFO DRT-0199]   Number of violations = 0.
    [INFO ANT-0002] Found 0 net violations.
    [INFO ANT-0001] Found 0 pin violations.
    Design area 1387022 um^2 54% utilization.

4. Fill, GDS and First Sign-off
===============================

Fill uses ``sg13g2_fill_8`` to ``sg13g2_fill_1`` alone, because the kit's
deck finds Metal1 spacing faults (M1.b) beside decap cells. Fill, the final
report with extraction and the GDS took 2 min 40 s, with 87,040 fill cells.

Sign-off's timing of this first database failed on hold alone, at the SRAM
pins, in both modes and at every corner:

::

    fail hold/func/slow_1p08V_125C: -0.075457 ns (at least 0),
        g_bank[3].u_bank.write_data[21]$_SDFF_PP1_/Q to g_bank[3].u_bank.u_sram.u_sram/B_DIN[21];
        3 of 5193 endpoints miss, by 0.09428 ns in all
    fail hold/func/fast_1p32V_m40C: -0.066985 ns (at least 0), ...;
        48 of 5193 endpoints miss, by 0.9062 ns in all
    figures: period_ns=10 setup_slack_ns=0.15124 hold_slack_ns=-0.075491

Every miss is an address or write data pin of an SRAM. The SRAM's hold time
is 0.91 ns at the slow corner, and the tree builder delays the SRAM clock
pins by up to five buffers to balance them against the bank's flops, so these
paths had the least hold to start with. The repairs had met them with the 0.05 ns
margin on placement estimates, and the extracted wires took up to 0.13 ns
from them. The margin of both repairs was therefore raised to 0.2 ns for the
stages from the clock tree on (``HOLD_SLACK_MARGIN`` in
``backend_config.mk``), and the stages from the clock tree on were run again.

5. Second Run
=============

With the larger margin the repair after the tree inserted 2,179 hold buffers
in place of 186, most of them on scan hops between neighbouring flops, for
2.6% more cell area. Global routing again ended without overflow (Metal2 29%,
Metal3 25% used), the root gate's enable closed at +0.011 ns, and 43 antenna
violations were cleared by 25 jumpers and 25 diodes. Detailed routing ended
with no violation after 954 s, and two antenna rounds (14 diodes, then 1)
left none. The stage times of this run were longer, because sign-off of the
first database ran beside it.

The figures of both runs are given in the table below. Stage timing comes
from the flow's own reports. The final figures come from the database with
the flow's extracted SPEF at both corners, and the sign-off figures from
``signoff run`` with its own extraction (maximum and minimum RC).

================================== ================== ==================
Figure                             First run          Second run
================================== ================== ==================
Hold margin of the repairs (ns)    0.05               0.20
Clock tree, run time               1 min 10 s         1 min 24 s
Hold buffers after the tree        186                2,179
Global route, run time             3 min 20 s         8 min 4 s
Overflow                           0                  0
Detailed route, run time           20 min 34 s        37 min 42 s
Routing violations                 0                  0
Antenna violations                 0                  0
Diodes                             54                 40
Fill, report and GDS, run time     2 min 40 s         2 min 33 s
Cells without fill (SRAMs in)      20,094             22,098
Utilization                        54%                55%
Setup WNS, slow (ns)               +0.418             +0.320
Hold WNS, slow (ns)                -0.127             +0.272
Setup WNS, fast (ns)               +2.896             +2.883
Hold WNS, fast (ns)                -0.046             +0.078
TNS, setup at both corners (ns)    0.00               0.00
Sign-off setup slack (ns)          +0.151             +0.035
Sign-off hold slack (ns)           -0.075             +0.066
Sign-off, failed checks            slack, record      electrical, record
================================== ================== ==================

6. Sign-off
===========

``make part-signoff`` ran ``signoff run signoff/rast_part.toml`` on the second
database, with ``patience = 3`` for the decks on the 2.6 mm2 die. Timing now
passes in every mode and at every corner. The one new miss is the slew of a
single net at the slow corner:

::

    FAIL  electrical   17 of 19 items passed, 107 s
        fail slew/func/slow_1p08V_125C: 2 pins over; worst _22983_/B 2.912 ns (at most 2.507),
            _22980_/Y 2.909 ns (at most 2.507)
    PASS  slack        42 of 42 items passed, 121 s

The net is driven by an ``o21ai_1`` in bank 0's part of the frame data path
and runs 800 um east to the gate in front of ``u_frame.frm_data[16]``. Its
load is 0.18 pF. The repair after global routing estimated its slew under the
limit, and no later stage repairs design rules, so it stayed unbuffered. It
did not fail in the first run. A trial ``repair_design`` on a scratch copy of
the routed database changed nothing, because it falls back to wire load
models there (EST-0027) rather than the extracted parasitics. The fix is a
buffer on this net, either by a margin on the slew repair after global
routing (``SLEW_MARGIN``) or by ``insert_buffer`` on the routed database
followed by an incremental route, and neither has been run.

The ``record`` check also fails, because ``runs/signoff.csv`` has no row for
the partition yet. Both misses stand in ``signoff/pending``.

The figures of the second sign-off run are given in the table below.

============================== ===================================================
Figure                         Value
============================== ===================================================
Checks                         27 passed, electrical and record failed, 5 N/A
Setup slack (ns)               +0.035 (slow, ``rst_n`` recovery into the sort)
Hold slack (ns)                +0.066 (fast), +0.165 (typical), +0.307 (slow)
Clock latency, skew (ns)       2.55, 0.39
Port skew (ns)                 0.17
Placed cells, utilization      22,094, 55.3%
Wire length, vias              1,160,116 um, 140,480
Router violations, DRC markers 0, 0
Power (mW)                     32.4 (clock 14.1, SRAMs 5.4)
IR drop                        0.53 mV (0.04%)
============================== ===================================================

The sign-off run of the second database started before ``signoff/pending``
was written, so it printed FAIL. A run of ``electrical`` and ``record`` with
the file in place marks both as open, and ``make part-signoff`` was then run
again. It took 31 min (DRC 1,845 s) and ended as follows:

::

    SIGNOFF OPEN rast_part (not signed off): 27 passed; open: electrical, record;
        not applicable: frozen, rebuilt, levels, goals, faults

7. Views
========

``make part-views-final`` writes the routed partition's LEF abstract, its
Liberty models for the slow, typical and fast corners (each from a session
with one corner and its own extraction, and without the ports' driving cell),
the GDS, netlist, SPEF and SDC to ``build/rast_part/views_final``. The model's
clock tree path is 1.51 to 1.92 ns at the slow corner and 0.66 to 0.85 ns at
the fast corner.

8. Not Done or Not Checked
==========================

The slew miss above has not been repaired. The flow's own timing figures at
the fast corner use the single nominal SPEF of the final report, so only
sign-off's figures cover minimum and maximum RC. The 2,179 hold buffers of
the second run are more than the misses needed, because the 0.2 ns margin
applies to every endpoint, scan hops included. A margin kept to the SRAM
pins would save most of them. Setup is thin on two paths: the reset's
recovery through the flow's reset buffers into the sort (+0.035 ns at
sign-off) and the root gate's enable (+0.011 ns at global routing). The
stacked supply vias under the TopMetal1 straps take every vertical track of
their gcells, which the router has to detour around.

9. Record
=========

A run of the timing, layout and record groups with ``--record`` on the same
database then wrote the partition's figures to ``runs/signoff.csv`` (setup
+0.0345 ns, hold +0.0663 ns, power 32.36 mW, cell area 363,228 um2), and its
pending row was removed. Every other check of that run passed except the
slew that stays open.
