.. ----------------------------------------------------------------------------
.. top-place-3.rst
.. Top spine congestion at the trial global route
.. ----------------------------------------------------------------------------

=====================================
top-place-3: Spine Congestion Cleared
=====================================

Run 5 of ``top-place-2`` met 10 ns after placement, but its trial global
route kept 10,304 overflow after 5 rip-up iterations. The congestion was
traced to the west stretch of the spine, and the floorplan, the spine
register placement, the power grid and the global routing capacity were
changed together in run 6. Run 7 rebuilt the floorplan and placement from
the final scripts, which differ from those of run 6 only in a comment. Both
placed tops route globally with no overflow. Setup at the slow corner has
0.12 ns to spare in run 6 and misses by 0.23 ns on one endpoint in run 7,
within 5% of the period. Timing is at the slow corner (1.08 V, 125 C) in
mode ``func`` on ideal clocks with placement parasitics, and rests on the
partition's abstract, so its figures are estimates. Detailed routing was not
run.

``make top-grt`` routes the placed top globally with the settings of the
later stages (``trial_route.tcl`` with ``global_route.tcl`` and the flow's
``GLOBAL_ROUTE_ARGS``, which give 30 rip-up iterations), and writes
``build/rast_top/grt/global_route.log`` and ``congestion.rpt``. The earlier
runs used 5 iterations, so runs 5 to 7 are compared at 5 below as well.

1. Congestion of Run 5
======================

The router's own report of run 5 is given below:

.. code-block:: text

   Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Overflow
   Metal2          717480         88113           12.28%             1 /  5 / 2109
   Metal3         1260947        246504           19.55%             5 /  1 / 6948
   Metal4          717871         26970            3.76%             1 /  3 / 90
   Metal5         1247304        114416            9.17%             3 /  0 / 1157
   TopMetal1       125071           295            0.24%             0 /  0 /  0
   Total          4068673        476298           11.71%            10 /  9 / 10304

Of the overflow, 2,111 lay in gcells of the spine between x = 1,250 and
2,000 um, and 8,053 in gcells over ``u_part_sw`` and ``u_part_nw`` in the
same x range, where the abstract leaves no capacity. Those are the detours
over the partitions. TopMetal1 was almost unused, because it runs north to
south and TopMetal2 carries only power, so Metal3 and Metal5 are the only
horizontal signal layers across the spine.

Nets were counted by the x extent of their pins at cuts across the spine.
At x = 1,260 um, just inside the west partitions, 805 nets crossed. Of these,
455 were update bits from the crossbar output register, 36 came from the
crossbar's source buffers, and about 300 were local nets of the 1,200 or so
cells that the global placer had spread into the empty spine rows between
x = 1,250 and 2,000 um, most of them crossbar logic around its fixed output
register.

The spine is 200.34 um high between the partitions, which gives 477 tracks
on each of Metal3 and Metal5 at 0.42 um. A flat adjustment of 0.3 leaves 668
for 805 nets. The power grid took more. Its TopMetal1 straps in the spine
stood every 25 um, and each joined every Metal1 rail through a via stack
with 9.72 um wide pads on Metal2 to Metal5 (0.62 um high on Metal5), so a
horizontal track was blocked at every strap on the rows next to each rail.
The global router charged these pads mostly to Metal2 and Metal4, whose
resources rose by 8% once the stacks were removed, but a detailed route has
to pass every one of them. The partition's abstract itself blocks nothing in the spine, since its
obstructions end at its outline.

2. Trial Routes on the Run 5 Database
=====================================

Each cause was weighed by routing the placed database of run 5 again with
one change, in a scratch session. The overflow after 5 rip-up iterations is
given below.

====================================================== ======= ======= ====== ======= =========
Change to run 5                                        Metal2  Metal3  Metal4 Metal5  Total
====================================================== ======= ======= ====== ======= =========
none (flat 0.3)                                        2,109   6,948   90     1,157   10,304
via stacks of the spine straps removed                 1,646   6,310   88     450     8,494
adjustment 0.5, 0.3, 0.15, 0.15, 0.15 (Metal2 to TM1)   549     2,041   103    997     3,690
both                                                   197     1,259   79     278     1,813
====================================================== ======= ======= ====== ======= =========

The overflow left with both changes lay between x = 1,250 and 1,500 um, where
the crossbar cells in the spine added their nets to the buses. The placement
had to change as well.

3. Changes in Run 6
===================

Every change below went into run 6 and stays in the scripts.

* ``registers.tcl`` puts soft placement blockages over the spine between the
  register windows, from the west partitions' outer edge to 40 um short of
  their pin row, from 40 um past the pin row to the channel window, and from
  the channel window to the east partitions' outer edge. The global placer
  keeps out of them, while the legalizer may still put repair and clock
  buffers there. Cells in the spine between x = 1,250 and 2,050 um fell
  from about 1,300 in run 5 to 195 in run 6, of which 186 are buffers.
* The west partitions' spine register flops are fixed each straight above
  (``u_part_sw``) or below (``u_part_nw``) the pin it serves, in 12 staggered
  rows, so the bus from the crossbar ends on them from the west and no wire
  runs along the pin row. The east partitions' register stays by the channel.
* ``pdn.tcl`` puts a TopMetal1 obstruction over the spine from the west
  partitions' outer edge to 40 um past their pin row (x = 1,249.9 to 2,433.4
  um). pdngen builds no strap there and so no via stack. The rails of that
  stretch are fed from the straps of the west region and from those east of
  the pin row, at most about 1 mm away.
* ``global_route.tcl``, the top's ``PRE_GLOBAL_ROUTE_TCL``, sets the
  adjustment to 0.5 on Metal2, 0.3 on Metal3 and 0.15 on Metal4, Metal5 and
  TopMetal1. Metal3 keeps 0.3 because it is one of the two horizontal layers
  across the spine. The layers above it hold no cell pins, and 0.15 is what
  the partition's own global route uses on Metal4 and Metal5.

The flow printed these lines while building the floorplan:

.. code-block:: text

   u_spine part 0: 120 flops under their pins in 12 rows, x 2132.6 to 2329.9 um
   u_spine part 2: 120 flops under their pins in 12 rows, x 2132.6 to 2329.9 um
   Spine keep-out x 1249.9 to 2049.3 um
   Spine keep-out x 2433.4 to 3062.7 um
   Spine keep-out x 3442.7 to 5255.5 um
   No TopMetal1 straps over the spine from x 1249.9 to 2433.4 um

4. Spine Width
==============

The spine was kept at 200 um, and the die at 5,756 x 2,892 um. The track
budget of its west end is derived in the table below, with the nets counted
at x = 1,260 um in run 6.

============================================== ======= =========================================
Quantity                                       Tracks  Derivation
============================================== ======= =========================================
Metal3, all tracks                             477     200.34 um / 0.42 um
Metal5, all tracks                             477     200.34 um / 0.42 um, no strap over it
Both layers at the top's adjustment            739     477 x 0.7 + 477 x 0.85
Nets crossing                                  611     445 straight from the crossbar output
                                                       register, the rest credits, configuration,
                                                       scan, status and buffered update bits
Share of all tracks in use                     64%     611 / 954
============================================== ======= =========================================

The west end therefore routes at 83% of the capacity that global routing
allows. With the flat 0.3 of the floorplan it would need 611 of 668 tracks,
and run 6 then kept 240 overflow (section 5). Each 10 um of spine would add
24 tracks a layer, and 20 um to the die's width to keep it 2:1. The margin
above does not call for that.

5. Results
==========

The figures of runs 5 to 7 are compared in the table below. Overflow is per
layer after 5 rip-up iterations, then in total after the flow's 30. The
last column routes run 6 again with the flat 0.3 of the floorplan, to show
what the placement and grid changes achieved alone. Run 5 got worse with
more iterations, and took 28 minutes to route.

=========================================== ========== ========== ========== ===============
Figure                                      Run 5      Run 6      Run 7      Run 6, flat 0.3
=========================================== ========== ========== ========== ===============
Overflow Metal2, 5 iterations               2,109      0          2          4
Overflow Metal3, 5 iterations               6,948      0          0          176
Overflow Metal4, 5 iterations               90         0          1          0
Overflow Metal5, 5 iterations               1,157      0          0          60
Overflow TopMetal1, 5 iterations            0          0          0          0
Overflow total, 5 iterations                10,304     0          3          240
Overflow total, 30 iterations               22,863     0          0          n/a
Nets crossing x = 1,260 um                  805        611        615        611
Placer congestion                           1.137      1.085      1.079      n/a
WNS (ns), worst slack                       +0.34      +0.12      -0.23      n/a
TNS (ns)                                    0.00       0.00       -0.23      n/a
Hold on ideal clocks, slow corner (ns)      -0.63      -0.64      -0.64      n/a
Cells (buffers)                             24,973     24,937     24,972     n/a
                                            (4,250)    (4,214)    (4,249)
=========================================== ========== ========== ========== ===============

The router's own report of run 7 from ``make top-grt`` is given below:

.. code-block:: text

   Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Overflow
   Metal2          522607         69999           13.39%             0 /  0 /  0
   Metal3         1261228        228258           18.10%             0 /  0 /  0
   Metal4          888417         44566            5.02%             0 /  0 /  0
   Metal5         1554898        127466            8.20%             0 /  0 /  0
   TopMetal1       127385          2437            1.91%             0 /  0 /  0
   Total          4354535        472726           10.86%             0 /  0 /  0
   [INFO GRT-0303] Global routing runtime = 00:00:21

The 3 overflow of run 7 after 5 iterations lay in three single gcells of
the west region, none in the spine, each with no vertical capacity. Two were
lane clock nets (``g_lane[2].u_lane.lane_clk``, ``g_lane[5].u_lane.lane_clk``)
and one a net over the FIFO SRAM. The gcells without vertical capacity are
the columns under the west region's TopMetal1 straps, whose via stacks cover
Metal2 and Metal4 at every rail. Those straps, 10 um wide at a 25 um spacing,
take 40% of the vertical tracks of the west region, and the router needed
more than 5 iterations to route round them.

Global placement did not repeat exactly between runs 6 and 7, and its
result moved the worst path. In run 6 it is a status counter in ``u_regs``,
whose increment chain ends at ``u_regs.samples[31]`` with 0.12 ns to spare.
The placer drew about 150 ``u_regs`` flops with their logic into the window
at the west partitions' pin row, next to the configuration pins, so that
chain spans the window and the west region. In run 7 it is the crossbar's
credit count of destination 12, the same loop as in run 5, which misses by
0.23 ns on weak cells that repair on ideal clocks left in place:

.. code-block:: text

   1.083  1.083 v u_xbar.g_destination[12].credit_count[1]$_DFFE_PN0P_/Q (sg13g2_sdfrbpq_1)
   1.269  3.759 ^ _15521_/Y (sg13g2_nor2_1)
   1.137  8.972 v _31690_/Y (sg13g2_nand2_1)
   0.541  9.513 v _31691_/Y (sg13g2_xnor2_1)
                -0.225   slack (VIOLATED)

The hops of the update path kept their slack. In run 7 the crossbar output
has 5.34 ns to the spine register, the spine register 5.10 ns to the
partition pins, and the partition credit 6.10 ns to the spine register.
``signoff run --early`` on runs 6 and 7 gave SIGNOFF PARTIAL, with lock,
constrained, exceptions and sdc passing, as in run 5.

6. Not Checked
==============

Detailed routing was not run, so the spine's west end at 64% of its tracks is
judged only by the global router. The clock nets were routed as signals,
before any clock tree, and the router's later repair steps did not run. The
static IR drop of the spine's west stretch, whose Metal1 rails now run up to
about 1 mm between straps, was not computed, and neither was the top's IR
drop as a whole.

The 10 um strips that the abstract leaves free along each partition's west
and east edges share gcells with the top's halos and the channel, so global
routing counts them as capacity. In run 6, 44 nets have guides in those
gcells, nearly all wires of the west region along the west partitions' west
edge, and no bus relies on them. Whether the partition's layout keeps the
strips clear was not checked against its GDS.

Hold, the shift mode and the fast corner were not timed after placement.
Keeping ``u_regs`` in the west region was not tried, and neither were
narrower TopMetal1 straps in the west region, which would free vertical
tracks there but change the top's IR drop.

The layout picture ``runs/rast_top_place.png`` shows run 7: the lanes, setup
and crossbar around the FIFO SRAM in the west region, the spine register in
its groups by partition, and the frame output at the east edge.
