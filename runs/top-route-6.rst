.. ----------------------------------------------------------------------------
.. top-route-6.rst
.. make signoff from empty build folders, and the ECO fixes it called for
.. ----------------------------------------------------------------------------

==================================================================
top-route-6: make signoff from Empty Build Folders
==================================================================

``make signoff`` was run from empty build folders, each in a clean clone of
the repository with its own ``build/`` link, to test the whole command
after the reroute room of commit ``e8e708e``:

- Build C ran at commit ``9244bb2``.
- Build D ran at commit ``8aadcf0``, which writes the hand-off netlists with
  their antenna diodes (section 4). Its ECO ended with a slew miss, and
  ``make signoff`` ran again in the same folder at commit ``e92399e``,
  whose ECO ended with a fanout miss, and then at commit ``626ce09``, each
  time redoing the top's ECO and what follows it. The stages before the
  ECO do not read the files that those commits change. Two fixes tried in
  between crashed and were not kept (section 3).

Neither build was run from an empty folder at the last commit, so no run
from a clean checkout of that commit has passed.

1. Builds
=========

The partition repeated itself in both builds: its flow, ECO, views and
sign-off (SIGNOFF PASS, setup +0.355 ns, hold +0.046 ns) took 15 minutes
from synthesis to its final views in build C. The top's stages are given in
the table below. Global placement gave another placement in each build, as
in ``top-route-5``.

============================ ======================= =======================
Stage                        Build C                 Build D
============================ ======================= =======================
Top synthesis                22,608 cells            22,608 cells
Synthesis to routed GDS      47 min                  n/r (run beside C)
Clock tree hold buffers      1,939                   2,989
Global and detailed route    0 overflow, 0 DRC       0 overflow, 0 DRC
Routed base, ECO extraction  setup -1.012 ns, hold   setup -0.299 ns, hold
                             -0.224 ns, 49 slew, 122 -0.196 ns, 17 slew, 65
                             capacitance pins over   capacitance pins over
============================ ======================= =======================

2. Slew on a Partition's Output Nets
====================================

Build D's ECO ran its five passes to the end and build C's into its last
one, and both left loads of ``u_part_sw``'s frame data over their slew
limit in every pass (the ECO script's own figures, slow corner, on the
extraction before the last pass):

::

    Build C   wire3303/A          2.51    2.59   -0.09 (VIOLATED)
              edge_diode_788/A    2.51    2.59   -0.09 (VIOLATED)
    Build D   wire3300/A          2.51    2.66   -0.15 (VIOLATED)
              wire3326/A          2.51    2.61   -0.10 (VIOLATED)

====== ========================= =========================
Pass   Build C: setup, hold       Build D: setup, hold
       before (ns), slew pins     before (ns), slew pins
====== ========================= =========================
eco_1  -1.012  -0.224  49         -0.299  -0.196  17
eco_2  -2.482  +0.032  2          -0.786  -0.053  5
eco_3  -0.395  +0.051  2          +0.007  +0.051  4
eco_4  -0.543  +0.053  2          +0.119  +0.051  4
eco    +0.081  +0.055  2          +0.119  +0.051  4
====== ========================= =========================

``frm_data[7]`` leaves ``u_part_sw`` at (2353.9, 1341.4) um, on the spine's
south edge, and the flow's first buffer on it stood at (3408.6, 1355.3) um,
so the partition's output flip-flop drove 1,054 um of wire. The top cannot
size that flop, and ``repair_design`` left the nets over the limit in every
pass. The ECO now puts a sg13g2_buf_8 at the partition pin of each net that
a partition drives and that has a load over its slew limit; the legalizer
moves it just outside the halo (commit ``e92399e``). A session on build D's
fourth pass picked exactly the two nets. In build D's second ECO the first
pass buffered them and the passes from ``eco_3`` on counted no slew pin
over.

In build C the hold repair of the first pass left setup at -2.309 ns on
its own figures, and the next pass's extraction read -2.482 ns; the second
pass's setup repair closed it. Build C was stopped in the detailed route of its
last pass, which only resizes, since its sign-off would fail on the slew
above.

3. Fanout of Antenna Diodes
===========================

Build D's second ECO (commit ``e92399e``) ended with no slew or capacitance
pin over, and sign-off's timing reports met setup and hold in every mode
and corner. They listed one fanout miss, in every mode and corner:

::

    clkbuf_5_31_0_u_xbar.gated_clk/X          8     12     -4 (VIOLATED)

Nine of the twelve loads are antenna diodes (``ANTENNA_104`` to
``ANTENNA_112``), which the flow's antenna rounds put on that crossbar
clock net in the routed base, where it also drove six registers. The ECO's
clock pin slew buffers took the registers off, and the diodes stayed. The
run was stopped before its verdict.

Two first fixes were run in build D's folder and not kept. The first took
the diodes off every net that a pass reroutes, just before the reroute; it
took 559 diodes off in the first pass. The second took them only off the
nets that the timer listed over their fanout limit, before the global
router started (four nets: 9, 32, 10 and 16 diodes). The antenna repair
after the reroute crashed in both:

::

    [INFO GRT-0012] Found 34 antenna violations.
    Signal 11 received
     2# odb::dbInst::getBBox()
     3# grt::RepairAntennas::setDiodeLoc(...)

The repair names a new diode ``ANTENNA_n``: it counts ``n`` up from 1 past
the names in use, stops at the first free one, and then counts on for each
later diode without checking. A removed diode leaves a gap, so a later
diode took a name in use, its creation failed, and the repair placed a
null instance. A session of its own now starts each pass (commit
``626ce09``): it takes the diodes and wires off every net with more than 8
loads that holds diodes, numbers the remaining ``ANTENNA_n`` diodes again
from 1 without gaps, and writes the pass's source. On build D's routed base
it took the diodes off five nets and left ``ANTENNA_1`` to ``ANTENNA_52``:

::

    ECO 32 antenna diodes and the wires taken off u_xbar.g_destination\[2\].valid_q, 37 loads
    ECO 10 antenna diodes and the wires taken off net2965, 14 loads
    ECO 16 antenna diodes and the wires taken off net3298, 20 loads
    ECO 2 antenna diodes and the wires taken off net4394, 10 loads
    ECO 9 antenna diodes and the wires taken off clknet_5_31_0_u_xbar.gated_clk, 14 loads

Build D's third ECO ran at that commit from the same routed base. Its
figures are the ECO script's own, at the slow corner, on a fresh
extraction of each pass's source:

====== ========= ======== ======== ====== ====== ========= ============
Pass   Nets      Setup    Hold     Slew   Cap    Setup     Cells added
       stripped  before   before   over   over   after     / changed
====== ========= ======== ======== ====== ====== ========= ============
eco_1  5         -0.299   -0.197   17     65     +0.078    334 / 242
eco_2  1         -0.157   -0.041   9      9      +0.058    25 / 46
eco_3  1         +0.051   +0.051   0      0      +0.051    0 / 0
eco_4  0         +0.050   +0.052   0      0      +0.050    0 / 2
eco    0         +0.056   +0.052   0      0      +0.215    0 / 8
====== ========= ======== ======== ====== ====== ========= ============

The antenna rounds of ``eco_1`` and ``eco_2`` put diodes back where the new
wires needed them (49 and 7), and twice on a net that then held more than
8 loads (``u_spine.upd_weight_in[37]`` with 8 diodes, and ``valid_q`` above
with 5); the next pass took them off again. ``eco_3`` changed no cell and
routed only the net it had stripped. The last two passes added no diode,
so no net is left over its fanout limit by them; a diode that the last
pass's antenna rounds added would not be checked again by the ECO.


4. Hand-off Netlists and Antenna Diodes
=======================================

The flat script on the hand-off views (``FLAT_INPUTS=flow``) failed in
``top-route-5`` on 65 to 69 drivers partly without parasitics. The cause is
the hand-off netlist: the flow's ``6_final.v`` leaves out the antenna
diodes with the fill, while the extracted SPEF runs each repaired net
through its diode's pin. A reader of the two drops the resistors at the
missing pin, and with them the wire beyond it. One such net of the
partition:

::

    *D_NET *10275 0.0339545
    *I *25519:A I *D sg13g2_buf_1          (wire3554, in the netlist)
    *I *37023:A I *D sg13g2_antennanp      (a diode, not in the netlist)
    ...
    7 *10275:28 *37023:A 20
    8 *37023:A *25519:A 41.3816            (dropped: wire3554/A left without RC)

The views session of a routed block now writes the netlist itself and
leaves out only masters without a signal pin (commit ``8aadcf0``). Written
that way from build A's ECO databases, the netlists gave, with the same
SPEF files:

====================================== ================= =================
Check on build A                       6_final.v          with diodes
====================================== ================= =================
Flat, FLAT_INPUTS=flow, partly without 65 to 69 drivers   0 (FLAT PASS)
Power, partly without RC / SPEF warns  69 / 6,610         0 / 0
Full load                              95.91 mW           95.93 mW
Partial load, idle std / SRAM          39.16%, 8.46% /    39.16%, 8.46% /
                                       0.05%              0.05%
Flops behind clock gates               99.73%             99.73%
Frame latency, scan shift              7 cycles, PASS     7 cycles, PASS
====================================== ================= =================

The flat run with diodes read setup +0.305 ns and hold +0.040 ns over
every mode and corner on the single nominal SPEF. The 1,210 drivers that
have no parasitics in both runs drive no load (``top-route-5``, section 8).

5. Sign-off of Build D's Third ECO
==================================

``make signoff`` went on to the views and the whole sign-off run of the ECO
variant. Its timing group gave, on sign-off's own extraction at each
corner:

::

    func   slow_1p08V_125C   setup +0.208 ns   hold +0.068 ns
    func   typ_1p20V_25C     setup +2.616 ns   hold +0.067 ns
    func   fast_1p32V_m40C   setup +3.540 ns   hold +0.051 ns
    shift  slow_1p08V_125C   setup +0.954 ns   hold +0.068 ns
    shift  fast_1p32V_m40C   setup +6.663 ns   hold +0.051 ns
    slew, capacitance and fanout: no pin over in any mode or corner
    max fanout: _20785_/Y 8 (at most 8)

The whole run then ended with SIGNOFF FAIL on one check, static IR drop on
VDD, with DRC, LVS and every other check passing:

::

    PASS  slack, electrical, clocks, drc, lvs, antenna, routing (30 passed)
    fail  ir  drop/VDD 1.3447 % (at most 1.2), 16.1 mV at clkbuf_3_5_0_clk
              (1598.36, 1527.57)
    pass      drop/VSS 1.0433 % (at most 1.2), 12.5 mV at wire2884
    setup_slack_ns=0.207542 hold_slack_ns=0.051386 power_mw=94.385
    SIGNOFF FAIL rast_top (not signed off): 30 passed; failed: ir

The worst node lies in the spine's stretch without TopMetal1 straps, about
100 um west of build A's worst node (1703.0, 1527.1), which read 1.117%
there. The partition's ECO variant gave SIGNOFF PASS (29 checks) in the
same ``make signoff``, whose summary read ``10 passed, 3 failed``. The
project's checks on build D:

================================== =====================================
Check                              Build D, third ECO (``626ce09``)
================================== =====================================
Full load                          95.94 mW (74.67 standard cells)
Partial load, idle std / SRAM      39.25%, 8.69% / 0.05% (PASS)
Flops behind clock gates           99.73% (PASS)
Frame latency, scan shift          7 cycles, SCAN PASS top and partition
Floorplan figures, reset xstate    PASS
IR, with the partitions' straps    FAIL: VDD top 1.442% over 1.2%; sum
                                   at 1.25 times 1.857% / 1.506% within 2%
Flat timing                        FAIL: shift fast hold -0.032 ns, TNS
                                   -0.063 ns on 2 endpoints; every other
                                   session passes (setup +0.208 ns)
================================== =====================================

The flat miss is the top's own path from the port ``rst_n`` to the first
stage of ``u_core_reset_sync`` in shift mode, where ``dft_test_mode`` passes
the reset straight through. Sign-off reads hold +0.051 ns at the fast corner
on the same netlist. The flat sessions count the top's port budgets from
the mean clock arrival over both levels' registers, and sign-off over the
top's alone; the difference on this path was not traced further. The flat
run read no driver partly without parasitics. ``runs/signoff.csv`` keeps
build A's recorded figures, since this run failed.

6. Open
=======

No build from an empty folder at one commit has passed ``make signoff``.
Build D's stages before its ECO were made at ``8aadcf0``, and its third ECO
and sign-off at ``626ce09``; the files between the two commits are read
only from the ECO on. Its sign-off failed only on the top's VDD drop in the
spine's stretch without TopMetal1 straps, which build A passed with 1.117%,
so that stretch needs straps or another fix of the grid, and flat timing
failed on one hold path at the top's reset port in shift mode. A new build
from an empty folder would be another placement (``top-route-5``,
section 1).

The partition's port budget gives each output a load of 20 fF, where the
spine wire to the top's first buffer can be 1 mm; the top's ECO buffers
such a net at the pin when a load is over its slew limit. The ECO strips
diodes only from nets over the fanout limit at the start of a pass, so a
diode that the last pass's antenna rounds add is not checked again before
sign-off. The ECO still needs five passes, because new nets are judged
without wire, and the view remains 0.44 ns optimistic on the recovery of
``rst_n``: it gives that arc as one scalar value at each corner.
