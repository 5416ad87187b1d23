.. ----------------------------------------------------------------------------
.. top-route-7.rst
.. Strap pair in the spine stretch, shift reset margin, clean build
.. ----------------------------------------------------------------------------

=====================================================================
top-route-7: Spine Strap Pair and a Build from an Empty Folder
=====================================================================

Build D of ``top-route-6`` failed sign-off on one check, the top's VDD
drop (1.345% against 1.2%) at a clock buffer in the spine's stretch without
TopMetal1 straps, and the project's flat timing found one shift-mode hold
miss at the reset port. Both were fixed in the scripts, and ``make signoff
SIGNOFF_RECORD=--record`` then ran from an empty build folder in a clean
clone at commit ``18ff3b1`` (build G). Build F, at the commit before, was
stopped after its global route once the second fix was made.

1. Strap Pair in the Spine Stretch
==================================

The spine's west stretch, x = 1,249.9 to 2,428.6 um between ``u_part_sw``
and ``u_part_nw``, had no TopMetal1 straps (``top-place-3``, section 3),
since each strap joins every Metal1 rail below it through a via stack that
blocks two to three of a row's nine Metal3 and Metal5 tracks, and the
update buses cross the stretch on those two layers. Its rails were fed
from its two ends over up to about 600 um of Metal1.

``pdn.tcl`` now leaves a 50 um gap in the TopMetal1 obstruction at the
stretch's middle, where only the buses pass, and pdngen builds one VSS and
VDD strap pair there (commit ``5bcf778``). The floorplan log of build F:

::

    No TopMetal1 straps over the spine from x 1249.9 to 1817.6 um and from 1867.6 to 2428.6 um
    One TopMetal1 strap pair over the spine from x 1817.6 to 1867.6 um

The pair lies at x = 1,825.1 to 1,835.1 um (VSS) and 1,850.1 to 1,860.1 um
(VDD), with a via stack to each of the 24 rails of its net and 5 vias to
the TopMetal2 straps above.

The effect was judged on build F's clock tree database in a scratch
session (OpenROAD's analyze_power_grid, VDD, the edge taps as sources, the
kit's sheet resistances, a flat switching activity of 0.2 and 12 mW drawn
at each partition's pins), once as built and once with the pair's shapes
removed. These figures compare the two grids only and are not the sign-off
figures:

================================= ==================== =========================
VDD, build F clock tree database  Without pair         With pair
================================= ==================== =========================
Worst drop                        8.01 mV              5.48 mV
Worst node                        ``delaybuf_336_clk`` ``clkbuf_4_6_0`` of part
                                  (1939.6, 1353.7)     2's data clock (2222.8,
                                                       1504.9)
Average drop                      1.34 mV              1.32 mV
================================= ==================== =========================

Without the pair the worst node was the clock root's delay buffers in the
stretch. With it the worst node moves to the spine register of ``u_part_nw``
east of the pair. Both builds' global routes ended with no overflow, and
build G's detailed route with no violation, so the via stacks of the pair
cost the buses no routing.

2. Shift-Mode Margin at the Reset Pins
======================================

Flat timing in build D read the shift-mode path from ``rst_n`` to
``u_core_reset_sync.meta`` 0.083 ns worse than sign-off (-0.032 against
+0.051 ns), since its port budgets count from the mean clock arrival over
both levels' registers. The ECO put a delay cell in front of each shift-mode
reset or scan data pin only below 0.05 ns, and this path had 0.051 ns. The
shift-mode margin of the ECO is now 0.15 ns, over the 0.05 ns that its
functional hold repair keeps (commit ``18ff3b1``). The listed endpoints and
delay cells of build G's passes are given below:

======== ============================== ===========
Pass     Shift endpoints under 0.15 ns  Delay cells
======== ============================== ===========
eco_1    95                             93
eco_2    56                             55
eco_3    8                              7
eco_4    2                              2
eco      0                              0
======== ============================== ===========

``u_core_reset_sync.meta`` read -0.727 ns before the first pass, -0.149 ns
before the second and +0.099 ns before the third.

3. Build G
==========

Build G ran ``make signoff SIGNOFF_RECORD=--record`` from an empty build
folder in a clean clone at commit ``18ff3b1``. It took 167 minutes to its
summary on this 15-core machine, beside build F for its first 23 minutes.
The partition gave SIGNOFF PASS (setup +0.355 ns, hold +0.046 ns) as in
``top-route-6``. The top's stages are given in the table below:

============================ ============================================
Stage                        Build G
============================ ============================================
Top synthesis                22,608 cells
Clock tree hold buffers      2,898, and 93 at global route
Global route                 0 overflow
Detailed route               0 violations, in 22 min 40 s
Routed base, ECO extraction  setup -0.035 ns, hold -0.264 ns, 10 slew
                             and 86 capacitance pins over
ECO, last pass               setup +0.248 ns, hold +0.051 ns, no slew or
                             capacitance pin over
============================ ============================================

The summary of ``make signoff`` read:

::

    PASS  part-signoff-eco
    SIGNOFF PASS rast_part-eco: 29 passed; not applicable: rebuilt, levels, goals, faults, record
    FAIL  top-signoff-eco
    SIGNOFF FAIL rast_top (not signed off): 29 passed; failed: ir, electrical; ...
    PASS  xstate, scan-shift-part, scan-shift-top, floorplan-figures, gate-latency,
          power-workloads, gated-share, ir-drop, flat-timing
    12 passed, 1 failed

Both failed checks of the top were new:

::

    fail capacitance/func/slow_1p08V_125C: 1 pins over; worst hold8060/X 300 fF (at most 300)
    fail pending/drop/VDD: nothing fails under the pending row rast_top:ir:drop/VDD: remove the row

The IR check failed only on its pending row, which recorded build D's miss
and which this build no longer has. Its static drop was 0.65% on VDD (7.77
mV at ``delaybuf_116_clk``, (1477.4, 1526.7) um, west of the pair) and
0.63% on VSS, against 1.345% and 1.043% in build D. Setup was +0.272 ns,
hold +0.049 ns and the routed power 94.6 mW. DRC and LVS passed.

``hold8060`` is a ``sg13g2_dlygate4sd3_1`` on the spine address bit
``u_spine.upd_addr_in[39]``, which drove a long wire to a second delay
cell and a flop. The ECO's own extraction read it at 300.03 fF, 0.03 fF
over, and its last two passes, which only resize, found no stronger cell:

::

    ECO no stronger cell than sg13g2_dlygate4sd3_1 for hold8060/X, -0.00003 pF short

Every delay cell of the kit has the same 300 fF limit. From commit
``220f531`` such a driver gets a ``sg13g2_buf_4`` at its pin, so that the
delay cell drives only the stub to the buffer, and the pending row of the
VDD drop is gone. On build G's last ECO source in a scratch session the
loop placed one buffer, on ``hold8060``, and stopped, since that session
keeps the net's old parasitics on the driver.

The project's checks all passed in build G:

================================== ===================================
Check                              Build G (``18ff3b1``)
================================== ===================================
Full load                          96.21 mW (74.94 standard cells,
                                   21.27 SRAM)
Partial load, idle std / SRAM      39.13%, 8.55% / 0.05%
Flops behind clock gates           99.73% of 15,769
Frame latency, scan shift          7 cycles, SCAN PASS top and partition
Floorplan figures, reset xstate    PASS
IR, with the partitions' straps    VDD top 0.734%, VSS 0.759% (within
                                   1.2%); sum at 1.25 times 0.972% and
                                   0.976% (within 2%)
Flat timing                        FLAT PASS: setup +0.272 ns (func,
                                   slow), hold +0.139 ns slow and
                                   +0.046 ns fast in both modes;
                                   boundary paths +0.584 and +0.120 ns
================================== ===================================

The flat shift-mode hold at the reset port, -0.032 ns in build D, no longer
limits: the worst shift-mode hold at the fast corner was +0.046 ns, the
same figure as in mode ``func``.

4. Build H
==========

Build G's folder was copied, and ``make signoff SIGNOFF_RECORD=--record``
ran on the copy in a clean clone at commit ``220f531``. Commit ``220f531``
changes only ``flow/rast_top/eco.tcl`` and ``signoff/pending`` from
``18ff3b1``, so the stage stamps from synthesis to the top's routed GDS
matched, and make redid the top's ECO, both levels' views, both sign-off
runs and the project's checks. It took 117 minutes.

The fourth ECO pass put the buffer at ``hold8060``'s pin, and the last pass
then sized a crossbar flop whose output had 5.3 fF of its 300 fF left,
which build G's loop had not reached:

::

    ECO no stronger cell than sg13g2_dlygate4sd3_1 for hold8060/X, -0.00002 pF short: buffered at the pin
    ECO u_xbar.g_destination[15].weight_q[14]$_DFF_PN0_ sized from sg13g2_sdfrbpq_1 to sg13g2_sdfrbpq_2, capacitance slack 0.00526 of 0.300 pF

The summary of ``make signoff`` read:

::

    PASS  part-views-final
    PASS  part-signoff-eco
    SIGNOFF PASS rast_part-eco: 29 passed; not applicable: rebuilt, levels, goals, faults, record
    PASS  top-views-final
    PASS  top-signoff-eco
    SIGNOFF PASS rast_top: 31 passed; not applicable: rebuilt, faults, record
    PASS  xstate, scan-shift-part, scan-shift-top, floorplan-figures, gate-latency,
          power-workloads, gated-share, ir-drop, flat-timing
    13 passed, 0 failed

The top's sign-off figures and those of build G are compared in the table
below:

=============================== ================ ================
Figure                          Build G          Build H
=============================== ================ ================
Setup, slow corner              +0.272 ns        +0.262 ns
Hold                            +0.049 ns        +0.049 ns
Worst capacitance pin           300.03 of 300 fF within its limit
VDD / VSS drop                  0.65% / 0.63%    0.65% / 0.63%
Power (sign-off)                94.64 mW         94.64 mW
Cell area                       692,081 um2      692,097 um2
DRC, LVS                        pass             pass
=============================== ================ ================

The project's checks gave build G's figures again (section 3), with flat
setup at +0.262 ns. ``runs/signoff.csv`` holds build H's recorded figures.

5. Open
=======

No build has passed ``make signoff`` from an empty folder at one commit:
build H's stages up to the routed GDS come from build G at ``18ff3b1``.
The top's worst VDD drop still lies in the spine's west stretch, west of
the strap pair. The ECO's headroom loop stops when a buffered driver still
reads worst in its session, so a second near-limit pin waits for the next
pass, and the last pass has none after it.
