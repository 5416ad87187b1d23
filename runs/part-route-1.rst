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
while the gate itself is clocked at the root. The gate's enable path is
therefore the partition's tightest path at every later stage.

2. Global Route
===============

``global_route.tcl`` sets the capacity adjustment to 0.65 on Metal2, 0.5 on
Metal3 and 0.15 on Metal4 and Metal5, in place of the flat 0.3 of the
floorplan. Global routing took 12 s and the whole stage 3 min 20 s, most of it
pin access (97 s). The first pass left overflow in seven gcells, and the extra
iterations removed it:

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
