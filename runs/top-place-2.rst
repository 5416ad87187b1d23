.. ----------------------------------------------------------------------------
.. top-place-2.rst
.. Top placement runs at 10 ns with six lanes
.. ----------------------------------------------------------------------------

==========================
rast_top Placement Runs
==========================

The top was placed with ``LANES`` = 6 and the registered ready path between
the lanes and the crossbar, reading the partition as the views of its placed
database. Setup was judged at the slow corner (1.08 V, 125 C) in mode
``func`` on ideal clocks, with parasitics estimated from placement. These
figures rest on the partition's abstract and are estimates.

1. Partition Views
==================

``make part-views`` writes the partition's LEF abstract and one Liberty view
for each of the slow, typical and fast corners to ``build/rast_part/views``,
each corner in an openroad session of its own. It reads
``3_place.odb``, the latest stage of the partition at the time, and is
rebuilt whenever the partition is placed again.

The first views came from the stock abstract script. Before the partition's
clock tree exists, its clock runs unbuffered from the root gate to about
1,300 flops, and the model put that net's delay into the clock pin:

.. code-block:: text

   timing_type : min_clock_tree_path;
   cell_rise(scalar) { values("15.97731"); }

Every path into a partition then failed at the top. The views are now written
with the partition's clock network ideal, that is, with no delay from the
``clk`` pin through the five clock gates to the flops. They therefore assume
that the top's clock tree will balance the partition's insertion delay
against its own flops, so the top and partition registers are clocked at the
same time. The ports' driving cell is left out of the model, because it
added about 30 ps to every arc, and the top times its own drivers. The clock
tree and sign-off must use views of the partition's built tree instead.

2. Results
==========

The runs are listed in the table below. WNS, TNS and failing endpoints are
setup at the slow corner in ``func``. Cells are the top's own instances
after placement, including its 5 macros. The congestion columns give the
global placer's routing congestion (the mean of its worst gcells) and the
global router's total overflow after 5 rip-up iterations, with the flow's
layer adjustment of 0.3.

=== ================================== ======== ========= ======= ====== ========== =========
Run Change                             WNS (ns) TNS (ns)  Failing Cells  Placer     Router
                                                                         congestion overflow
=== ================================== ======== ========= ======= ====== ========== =========
1   stock placement                    -6.72    -673.52   295     24,982 1.113      1,289
2   boundary registers fixed           -3.85    -45.05    76      25,178 1.213      not run
3   setup repair before legalization   -2.79    -15.54    9       25,136 1.216      39,233
3   same, scan ports multicycle        -0.24    -0.24     1       25,136 1.216      39,233
5   spine register by partition        +0.34    0.00      0       24,973 1.137      10,304
=== ================================== ======== ========= ======= ====== ========== =========

Run 4 repeated run 3 with the new constraints and was stopped once run 3's
congestion map was read. Hold at the slow corner reads -0.63 ns on ideal
clocks in run 5 and is left to the repair after the clock tree.

3. Runs
=======

3.1 Stock Placement
-------------------

With nothing fixed, the global placer pulled the crossbar, the spine stage and
the frame logic toward the middle of the spine, and strung the lanes along it
(the cells of one lane path lay between x = 380 and 3,022 um). It also
diverged once (``GPL-0323``) and went back to a snapshot with an overflow of
0.193. The worst path stayed inside lane 3, whose ``step_valid`` flop drove
0.253 pF across the spine:

.. code-block:: text

   1.572  1.303  1.303 ^ g_lane[3].u_lane.step_valid$_DFFE_PN0P_/Q (sg13g2_sdfrbpq_1)
                 16.062   data arrival time
                 -6.720   slack (VIOLATED)

3.2 Boundary Registers Fixed
----------------------------

``registers.tcl`` fixes the registers at the ends of the long hops after
the macro placer and before global placement: the crossbar output register
at the west end of the spine, the spine register near the channel, and the
``disp_`` register along the east edge beside its pins. Placement regions
were not used again, because they had made the global placer diverge.
The logic between the fixed registers followed them. The lanes, setup and
crossbar stayed in the west region and the frame control in the east region,
and the lane paths came within 0.6 ns of the period.

3.3 Setup Repair Before Legalization
------------------------------------

``repair_design`` buffers only for slew and capacitance, and left weak cells
on long wires, such as a ``nand2_1`` driving 0.268 pF in the crossbar's
credit count. ``place_repair.tcl`` runs setup repair after it, on ideal
clocks, and the flow's own report took the worst slack from -1.371 ns to
+0.008 ns with 19 resized cells and 3 buffers. What remained were the
partition scan chains between the south pins and ``u_part_se``, about 4.5 mm
apart:

.. code-block:: text

   0.423  2.486  2.861  2.861 ^ u_part_se/dft_scan_out[0] (rast_part)
   0.757  1.572  2.727  5.588 ^ output434/X (sg13g2_buf_2)
                 2.898  8.486 ^ dft_scan_out[4] (out)
                       -2.786   slack (VIOLATED)

Chain data moves only while shifting, at 25 MHz, and mode ``shift`` times
it against its own 16 ns budgets. Mode ``func`` now gives the ``clk`` chain
ports four core cycles by multicycle path, with hold kept on the launch
edge. With that, the only failing endpoint was ``u_fifo.fifo_full`` at
-0.24 ns. The global router then showed the cost of the fixed spine register:
39,233 overflow, most of it where the west partitions' update wires ran from
the channel back west to their pins, in the spine between x = 2,000 and
3,000 um, and in the detours over the partitions.

3.4 Spine Register by Partition
-------------------------------

Each partition's update register, with its valid and credit bits, now sits on
the side of the spine that faces its pins. The west partitions' register is
centred on their pin row (x = 2,241 um), the east partitions' beside the
channel (x = 3,253 um), and frame start alone stays at the channel, so it
reaches all four partitions on one edge. No update wire runs back west. The
placer's congestion fell from 1.216 to 1.137 and the router's overflow from
39,233 to 10,304, and every endpoint met setup. The hops are listed in the
table below with their worst slack.

========================================= ==========
Path                                      Slack (ns)
========================================= ==========
lane to crossbar buffer                   6.60
crossbar output to spine register         3.23
spine register to partition pins          5.48
partition credit to spine register        6.16
spine credit to crossbar                  7.35
spine frame start to partitions           5.13
partition ``frm_data`` to ``disp_data``   4.42
``disp_`` register to east pins           3.00
========================================= ==========

4. Remaining Paths
==================

The worst path in run 5 is the crossbar's arbitration into a credit counter,
with 0.34 ns to spare. A grant term crosses the crossbar on two weak cells:

.. code-block:: text

   0.238  2.220  1.635  4.412 v _16578_/Y (sg13g2_nand2_1)
   0.241  1.865  2.582  6.994 ^ _26169_/Y (sg13g2_inv_1)
                        8.977   data arrival time
                        0.345   slack (MET)

Repair stops at zero slack, so these stay weak until the repair after the
clock tree. The lanes' step loop follows at 0.44 ns. In run 3
``u_fifo.fifo_full`` missed by 0.24 ns through 27 levels from a lane's
``next_valid`` through the dispatcher and the FIFO count. It meets in run 5.

5. Not Checked
==============

The remaining router overflow lies where about 600 signals enter the spine,
between x = 1,000 and 2,000 um, and in routes that spill over the
partitions. Detailed routing was not run, so whether the spine's west end
routes is open. The fixed spine registers of the west partitions sit at
x = 2,241 um rather than at the channel. Hold, the clock tree, the shift mode
and the fast corner were not timed after placement. The multicycle paths on
the scan ports still need the project's proof that chain data is unused in
``func``. ``signoff run --early`` on run 5 gave SIGNOFF PARTIAL, with lock,
constrained, exceptions and sdc passing.
