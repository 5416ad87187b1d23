.. ----------------------------------------------------------------------------
.. integration.rst
.. Integration notes for the chip team
.. ----------------------------------------------------------------------------

============================
Lairg-RAST Integration Notes
============================

1. Block
========

``rast_top`` is delivered as one hardened block of about 5,760 x 2,880 um,
with samples on the west edge, the strobe and pixel output on the east edge,
and the control and scan ports on the south edge. It contains four copies of
the hardened partition ``rast_part`` and 17 SRAMs. Its ports and behaviour
are given in the Interface Specification, and its floorplan in the Design
Plan, section 13. Each figure below names the run that measured it.

2. Hand-off Views
=================

``make signoff`` writes the views of both levels under ``build/``, as the table
below lists.

=========== ============= ============= ============================================
View        ``rast_part`` ``rast_top``  Note
=========== ============= ============= ============================================
GDS         yes           yes           partitions merged into the top
LEF         abstract      abstract      supply pins on TopMetal1 (partition),
                                        TopMetal2 taps (top)
Liberty     per corner    per corner    slow, fast and typical
Netlist     yes           yes           final, with scan
SPEF        yes           yes           nominal extraction of the routed database
SDC         per mode      per mode      ``func`` and ``shift``
=========== ============= ============= ============================================

Both levels' views are written from their ECO variants. Each Liberty view
is written in its own session with one corner loaded, on the routed
database extracted in that session and read back as SPEF. With several
corners loaded, each view would take the slow clock-to-output, which hides
hold misses at the next level. Views written before commit ``c44aa26``
carry no wire delay (``top-route-4``) and must not be used. The top is timed against the
partition's Liberty. The project's flat timing script reads both netlists and
their SPEF and covers the paths that cross the partition boundary.

The partition's Liberty view carries the recovery of its registers on
``rst_n`` as a setup arc against ``clk`` (0.78 ns at the slow corner). Flat
timing gives the worst recovery path into the partition 0.44 ns less slack than
the view gives (``top-route-5``). The partition budgets ``rst_n`` at 5.0 ns
from the mean register arrival, and the top's ECO holds the path from its
reset synchronizer to each partition pin to that budget, less the view's
arc, so the flat path keeps its margin.

3. Partitions in the Top
========================

The top places four instances of ``rast_part`` with no parameter override.
The table below gives their ties and placement.

============= =========== =========== ==================
Instance      ``part_id`` Orientation ``dft_scan_*`` bits
============= =========== =========== ==================
``u_part_sw`` 0           R0          3:0
``u_part_se`` 1           R0          7:4
``u_part_nw`` 2           MX          11:8
``u_part_ne`` 3           MX          15:12
============= =========== =========== ==================

The north pair is mirrored about the X axis, so each partition has its pins
on the spine. ``part_id`` is the partition's index, not a port. Every copy
runs the same frame address sequence, and the top's frame control places
each copy's word in the output by that index (Interface Specification,
section 10).

4. Clocks, Resets and Test Mode
===============================

The block expects the clocks and resets in the table below.

================= ======================================================
Input             Requirement
================= ======================================================
``clk``           100 MHz, from the west edge
``ctrl_clk``      25 MHz, from the south edge, asynchronous to ``clk``
``rst_n``         active low, any time, released in the ``clk`` domain
``ctrl_rst_n``    active low, any time, released in ``ctrl_clk``
================= ======================================================

The block treats ``ctrl_clk`` as asynchronous to ``clk`` even if the chip
derives one from the other. Each reset is asserted asynchronously and its
release is synchronized inside the block, so the chip needs no relation
between a reset edge and either clock. A reset must be free of glitches and
must stay low for at least the minimum pulse width of the reset pin of
``sg13g2_sdfrbp`` in the kit's slow-corner Liberty. Either reset may be used
alone. What it does to traffic and to a control transfer in flight is given in
the Interface Specification, sections 3 and 7.3.

5. Port Timing Budgets
======================

The port budgets of the block are given in the table below, as delays outside
the block against the clock of each group. Inputs are driven by
``sg13g2_buf_4`` and outputs loaded with 20 fF.

=================== ====== ============ ======== ========= =========
Ports               Edge   Clock        Mode     Input     Output
=================== ====== ============ ======== ========= =========
``smp_``            west   ``clk``      func     4.0 ns    4.0 ns
``disp_``           east   ``clk``      func     5.0 ns    5.0 ns
``ctrl_``           south  ``ctrl_clk`` func     16.0 ns   16.0 ns
all ports           any    40 ns clock  shift    16.0 ns   16.0 ns
=================== ====== ============ ======== ========= =========

6. Scan
=======

The block has 20 scan chains, each on one pair of ``dft_scan_in`` and
``dft_scan_out`` bits, as the table below gives. Shift runs at 25 MHz with
``dft_scan_en`` and ``dft_test_mode`` high, and in function both are held at
0.

=========== ================== ============ ==============
Bits        Chains             Clock        Length
=========== ================== ============ ==============
15:0        4 per partition    ``clk``      621, 621, 621, 619
18:16       top                ``clk``      1,927, 1,927, 1,925
19          top                ``ctrl_clk`` 56
=========== ================== ============ ==============

``dft_scan_en`` opens all clock gates, and ``dft_test_mode`` passes both reset
ports straight to the flops, so the tester controls the resets.

7. Power
========

The block is fed through ten taps on TopMetal2, evenly spread at a pitch of
1,152 um and centred at x = 576, 1,728, 2,880, 4,032 and 5,184 um. The north
edge carries VDD, VSS, VDD, VSS, VDD and the south edge VSS, VDD, VSS, VDD,
VSS, from west to east. The chip's grid must reach every tap.

Static IR drop within the block is held to 1.6% of the supply at full load,
which is 2% at 1.25 times full-load power. The top takes 1.2% and each
partition 0.4%. The drop of the chip's grid up to the taps is outside this
budget. The power targets of the three workloads are given in the table
below, each as a share of the same power at full load, measured at the
typical corner on the routed netlist.

=================== ============================ ======================
Workload            Target                       Power
=================== ============================ ======================
Full load           reference                    95.9 mW
Partial load        at most 45% of full load     37.6 mW (39.16%)
Idle                standard cells at most 15%,  8.46% and 0.05%
                    SRAMs at most 5%
=================== ============================ ======================

These figures come from ``make power-workloads`` on the routed netlists of
both levels after their ECOs (``top-route-5``). Every target is met. Idle
power is the top's ungated clock trunk, 6.3 mW, which now holds the delay
buffers that balance the partitions' 3.4 ns of insertion delay.

8. After Reset
==============

When ``rst_n`` is released, the block leaves reset on the second rising edge
of ``clk`` and then clears the raster, writing all 16 banks in parallel for
1,024 cycles. Until the clear ends, ``smp_ready`` is low, strobes are ignored
and control accesses wait (Interface Specification, sections 3.1 and 8).
After ``ctrl_rst_n`` alone the control port returns to idle and the core runs
on undisturbed.

9. Building
===========

``make signoff`` builds both levels from a clean checkout to GDS, writes the
views of section 2, runs the sign-off command on each level's ECO variant,
the partition's while the top is built, and runs the project's own checks. It takes hours and runs outside CI. The Makefile also has targets
for a single level and for the views alone, and ``make model`` runs the
protocol models. All build outputs go under ``build/``.
