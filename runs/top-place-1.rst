.. ----------------------------------------------------------------------------
.. top-place-1.rst
.. First placement of the top at 10 ns
.. ----------------------------------------------------------------------------

===========================================
top-place-1: Lane to Crossbar Ready Path
===========================================

The top was synthesized with ``LANES`` at 8 and placed on the planned 2:1
floorplan (5,761 x 2,899 um, spine 200 um, plain channel 39.8 um), with the
partition read as a view written from its placed database before the clock
tree. That view put the partition's whole clock tree (15.98 ns) into every
boundary arc, so every path into a partition failed by about 15 ns. Only the
top's own paths are judged here.

The worst own path ran from a lane's update slot through the crossbar's
round-robin arbitration, which decided ``src_ready`` combinationally, and
back into about 100 register enables of the lane. It took 15.8 ns against the
9.7 ns available, about 5 ns of it in chains of small buffers, because the
placer pulled the crossbar (median x 3,946 um) far from the lanes in the west
region.

The fix was made in the RTL. Each lane slot became a two-word queue that
stalls the stepper on a registered full flag, and the crossbar now takes
each source into a two-word buffer with a registered ``src_ready``. Every path
between a lane and the crossbar starts and ends at a flip-flop. Before
placement, the worst crossing path has 7.4 ns of slack, against 1.1 ns before.
The lane step rate of the testbench's random trace rose from 96.3% to 99.3%,
and the top grew by 1,271 cells.

=================================== ========== ==========
Figure                              Before     After
=================================== ========== ==========
Top-own WNS after placement (ns)    -6.45      see top-place-2
Top-own TNS after placement (ns)    -1,697     see top-place-2
Worst lane-crossbar slack, unplaced 1.12 ns    7.42 ns
``lane_step_pct`` (random_trace)    96.3       99.3
=================================== ========== ==========

Placement regions for the crossbar, spine stage and frame output made the
global placer diverge, so they were taken out, and the spine stage (median x
3,985 um) and frame output (4,567 um) also landed away from their planned
places. The placer estimated congestion in 34% of its routing tiles, and no
global route was run to check it.
