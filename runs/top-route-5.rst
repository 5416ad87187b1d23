.. ----------------------------------------------------------------------------
.. top-route-5.rst
.. Top rebuilt on the corrected partition views, ECO and sign-off
.. ----------------------------------------------------------------------------

===================================================================
top-route-5: Top Rebuilt on the Corrected Partition Views
===================================================================

The partition views with wire parasitics (commit ``c44aa26``) called for a
new top from its clock tree on. The top was built twice from its synthesis
on those views, with the same scripts:

- Build A was made in a second build folder at commit ``9dacab4``
  (``top-route-4``, section 7) up to its routed GDS. The only input of those
  stages that differs at ``0efdd0e`` is one comment line of the view script,
  so its stage stamps were renamed by hand to the hashes of ``0efdd0e`` and
  the folder was moved under ``build/``. Its ECO, sign-off and checks then
  ran under ``make signoff``.
- Build B ran ``make signoff`` from an empty build folder at ``0efdd0e`` and
  then ``2aaf8a6``, to test the whole command.

1. Build from an Empty Folder
=============================

Build B's stages and their wall times are given in the table below, beside
the stages of build A where they were recorded. The partition's flow, ECO,
views and sign-off (SIGNOFF PASS, 29 checks) repeated those of
``part-route-4`` with a byte-identical ECO database.

============================ ============================= ===================
Stage                        Build B                       Build A
============================ ============================= ===================
Partition to final views     28 min                        (``part-route-4``)
Top synthesis                22,608 cells                  22,608 cells
Floorplan and placement      9 min                         n/r
Clock tree                   2 min, 2,570 hold buffers     2,873 hold buffers
Global route                 19 min, 0 overflow, 439       0 overflow, 91 hold
                             buffers, 9 hold buffers       buffers
Detailed route               27 min, 0 violations          0 violations
Routed base, ECO extraction  setup -0.340 ns, hold         setup +0.001 ns,
                             -0.221 ns, 84 pins over cap   hold -0.208 ns, 67
============================ ============================= ===================

The synthesized netlist and the floorplan database of the two builds are
identical, and every database from global placement on differs. The first
global placement (``3_1_place_gp_skip_io``) ended with another placement
from identical inputs, so the builds are two placements of one design and
not copies. A build's figures therefore hold for that build, and a rebuild
from the same commit can close differently.

2. The ECO Stopped on Congestion in Build B
===========================================

Build B's first ECO pass stopped in the incremental global route after its
edits:

::

    ECO cells added 289, changed 272, nets rerouted 1406
    [ERROR GRT-0232] Routing congestion too high. Check the congestion
        heatmap in the GUI.

The same pass was run by hand on the same database with
``global_route -end_incremental -allow_congestion`` in an uncommitted
edit of the shared reroute script. Its global route ended with a warning (GRT-0115)
and its detailed route with 0 violations after five iterations (3,635, 36,
7, 7, 0), but the antenna check then found 30 violations, and the detailed
route after their repair stopped on the congested guides:

::

    [INFO GRT-0012] Found 30 antenna violations.
    [ERROR DRT-0352] Input route guides are congested.

The option alone is therefore no fix, and it is not in the scripts. The
incremental global route writes no congestion report, so the pass was run
once more to its legalized database, and a full global route of the 1,406
nets that the pass had stripped, with the flow's layer adjustments, wrote
its congestion report:

::

    violation type: Vertical congestion
        comment: capacity:3 usage:4 overflow:1
        bbox = (273.6000, 936.0000) - (280.8000, 943.2000)
    34 gcells, each one vertical track short (29 of them with 3 tracks),
        x 79 to 749 um, y 900 to 1,706 um

The full route cleared them in its later iterations and ended without
overflow; the incremental route, which counts the detailed wires of every
other net, did not. Every short gcell lies in the west region, among the
lanes, the segment setup's divider and their clock nets. Build A's first
pass added 303 cells and split 49 nets and routed without overflow; build
B's added 289 and split 65. Build B has no ECO database, sign-off run or
checks.

A third run of the pass gave the reroute more of the vertical layers
(layer adjustment Metal2 0.3 and Metal4 0.1, where the flow keeps 0.5 and
0.15). Its incremental global route ended without error, its detailed
route with 0 violations after seven iterations, and its two antenna rounds
(27 and 2 violations) with none left:

::

    ECO cells added 289, changed 272, nets rerouted 1406
    [INFO DRT-0199]   Number of violations = 0.
    [INFO GRT-0012] Found 27 antenna violations.
    [INFO GRT-0012] Found 2 antenna violations.
    [INFO ANT-0002] Found 0 net violations.

The ECO takes these values from commit ``e8e708e`` on. Build A's ECO,
signed off below, ran without them, and neither build has been through
the whole ECO and sign-off with them.

3. ECO of Build A
=================

Build A's ECO ran its five passes under ``make signoff`` at commit
``77ef06d``. The figures below are the ECO script's own, at the slow corner
on a fresh extraction of each pass's source. Setup and hold after a pass
are on the source's parasitics for the nets that the pass did not change.

====== ======== ======== ====== ======= ========== ========== ============ =========
Pass   Setup    Hold     Cap    Setup   Clock      Port       Cells added  Nets
       before   before   over   after   buffers    register   / changed    routed
                                        for slew   chains                  again
====== ======== ======== ====== ======= ========== ========== ============ =========
eco_1  +0.001   -0.209   67     +0.088  17         45 (161)   303 / 253    1,413
eco_2  -0.593   -0.055   9      +0.133  0          0          27 / 52      488
eco_3  -0.966   +0.049   3      +0.103  0          0          6 / 16       48
eco_4  -0.960   +0.050   1      +0.134  0          0          1 / 2        5
eco    +0.081   +0.050   0      +0.198  0          0          0 / 5        13
====== ======== ======== ====== ======= ========== ========== ============ =========

The register chains put 2 to 5 clock buffers in front of the leaf nets of
the frame output's and the FIFO's registers, which arrived about 0.5 ns
ahead of the mean of 7.06 ns (``top-route-4``: 0.60 ns ahead of 5.37 ns).
As in ``top-route-4``, the passes that rebuffer read the crossbar's grant
count met, and the extraction after each reroute read it about 1 ns
slower, on the clock gate of the crossbar and the status register
``u_regs.read_data[2]``:

::

    u_xbar.u_gate.u_gate/GATE          -0.96  (before eco_4)
    u_regs.read_data[2]$_SDFF_PP0_/D   -0.70
    6    0.329    1.694    1.246   10.733 v load_slew8756/X (sg13g2_buf_1)

A sg13g2_buf_1 that an earlier pass's ``repair_design`` inserted drives
0.33 pF there. New nets have no parasitics in the ECO's session, which
warns ``EST-0027 no estimated parasitics. Using wire load models``, so each
buffer is judged without its wire. The resizing passes close it: ``eco_4``
sized it up and the last pass started from +0.081 ns. No register needed a
capture clock delay in this build.

The first run of these passes, at ``0efdd0e``, gave the same figures up to
the headroom step, which it did not have.

4. Capacitance Headroom
=======================

The first sign-off run of build A after its ECO gave SIGNOFF FAIL on one
pin, with every other check passing, DRC and LVS included:

::

    fail capacitance/func/slow_1p08V_125C: 1 pins over;
        worst wire8633/X 300.7 fF (at most 300)
    SIGNOFF FAIL rast_top (not signed off): 30 passed; failed: electrical

The ECO's last pass had counted no pin over its limit. On that pass's own
extraction the net read 300.6 to 300.7 fF, and the timer listed it only
with more digits:

::

    report_check_types -max_capacitance -violators     (nothing listed)
    report_check_types -max_capacitance -digits 4
        wire8633/X    0.3000    0.3007   -0.0007 (VIOLATED)
    sta::max_capacitance_violation_count                0

The violator list and count leave out a pin less than about 1 fF over its
limit. The passes that only resize now take the worst pin from the report
at five digits and size its driver up one drive strength until every pin
keeps 2% of its limit (commits ``2aaf8a6`` and ``77ef06d``). A delay cell
has no stronger size, and the loop stops there with a message.

5. Flat Timing against Sign-off
===============================

With the corrected views the boundary paths pass flat in every mode and
corner. On build A's first ECO database the flat script read:

::

    mode   corner check    overall  boundary    inside
    func   slow   setup     -0.090    +0.507    +1.377
    func   slow   hold      +0.076    +0.271    +0.113
    func   fast   hold      -0.006    +0.095    +0.031
    shift  slow   setup     -0.028   +15.131   +31.377
    shift  fast   hold      -0.049    +0.095    +0.031

    func   slow   setup  u_part_se  in   flat +0.507  view +0.979
        (u_part_se/g_bank[1].u_bank.issue_valid$_DFF_PN0_/RESET_B)

The boundary misses of ``top-route-4`` (setup -1.060 ns, hold -0.496 ns)
are gone. The worst setup path, from the crossbar's ``valid_q`` to
``u_regs.updates_q[3]``, is the top's own and read +0.213 ns in sign-off
on the same netlist and SPEF. Cell by cell the flat session was up to
0.03 ns slower on each gate. Sign-off reads the flow platform's
standard-cell Liberty, and the flat script read the kit's newer files,
whose pin capacitances differ. With the platform's files the same session
gave +0.213 ns and hold +0.139 ns at the slow corner, the figures of
sign-off. The flat script now reads the platform's files (commit
``78d0f1f``), and from commit ``f5ee04e`` it takes them from the partition's
flow settings, the lists that sign-off reads, with the same figures.

The view is still optimistic by 0.47 ns on the recovery of ``rst_n`` into
the partition. It now carries that recovery as a setup arc of 0.78 ns at the
slow corner, where the view without wire delay gave -0.197 ns. The ECO's
session budget for the reset path is kept, and its comment is corrected.

The flat run of the final database, with the platform's files, passed in
every mode and corner:

::

    mode   corner check    overall  boundary    inside       TNS violating
    func   slow   setup     +0.213    +0.645    +1.395     0.000         0
    func   slow   hold      +0.139    +0.366    +0.139     0.000         0
    func   fast   hold      +0.046    +0.126    +0.046     0.000         0
    shift  slow   setup     +0.268   +15.273   +31.395     0.000         0
    shift  fast   hold      +0.004    +0.126    +0.046     0.000         0
    FLAT PASS

The view is optimistic by at most 0.44 ns on a boundary path (the recovery
of ``rst_n`` above, now +0.645 ns flat) and by 0.27 ns on hold into a
partition (+0.366 ns flat). The same script on the hand-off views'
netlists and their single nominal SPEF (``FLAT_INPUTS=flow``) found no
negative slack but failed in every session on 65 to 69 drivers partly
without parasitics, as section 8 describes.

6. Sign-off
===========

The ECO variant of build A was signed off whole under ``make signoff``
with ``SIGNOFF_RECORD=--record``, beside the project's checks:

::

    PASS  electrical   19 of 19 items passed, 72 s
    PASS  slack        42 of 42 items passed, 78 s
    PASS  clocks       16 of 16 items passed, 138 s
    PASS  ir           2 of 2 items passed, 479 s
    PASS  lvs          11 of 11 items passed, 901 s
    PASS  drc          3 of 3 items passed, 2664 s
    setup_slack_ns=0.21345 hold_slack_ns=0.050295 power_mw=94.376
    SIGNOFF PASS rast_top: 31 passed; not applicable: rebuilt, faults, record

The partition's ECO variant gave SIGNOFF PASS with 29 checks in the same
run, and the summary of ``make signoff`` read ``13 passed, 0 failed``. Both
runs' figures are recorded in ``runs/signoff.csv``. The slack check times
the partitions through their Liberty views; section 5 gives the flat
figures. The first sign-off run of build A, before the headroom step, gave
setup +0.213 ns and hold +0.050 ns as well, with only the capacitance pin
failing.

7. Project Scripts
==================

The project's checks ran under the same ``make signoff`` on the final
netlists of both ECO variants, with the flow SPEF of each level for power
and IR. Their figures are compared with ``top-route-4`` in the table below.

================================== ============== ==============
Figure (typical corner for power)  top-route-4    top-route-5
================================== ============== ==============
Full load, total                   93.76 mW       95.91 mW
Full load, standard cells          72.50 mW       74.64 mW
Partial load share                 38.12%         39.16% (limit 45%)
Idle standard cells                6.75%          8.46% (limit 15%)
Idle SRAM                          0.05%          0.05% (limit 5%)
Flops behind clock gates           99.73%         99.73% (limit 92%)
Frame latency, gate-level bench    7 cycles       7 cycles (limit 9)
Scan shift, 20 chains              SCAN PASS      SCAN PASS
IR, top VDD / VSS (straps)         0.867 / 1.158% 1.117 / 1.058% (share 1.2%)
IR, sum at 1.25 times              1.138 / 1.475% 1.450 / 1.350% (limit 2%)
Partition utilization, routed      53.27%         53.27% (52% within 2)
Plain channels                     39.84 um       39.84 um (limit 40)
Flat, worst setup / hold           -1.060/-0.496  +0.213/+0.004 ns
================================== ============== ==============

The top's idle power rose from 4.9 to 6.3 mW. Its clock trunk now holds
436 delay buffers ahead of the clock gates, which balance the partitions'
3.4 ns of insertion delay, and they toggle in idle as the trunk does. The
top's worst VDD drop, 13.4 mV, lies in the spine's stretch without
TopMetal1 straps at (1703.0, 1527.1) um.

8. Drivers without Parasitics
=============================

The power run reported 1,206 drivers without parasitics on the flow's
SPEF. A session on the same netlists and SPEF of ``top-route-4`` found that
every one of them drives no load:

::

    TRACE floating 1206 loaded 0

    323  clkloadN               dummy loads of the top's clock tree builder
    308  u_part_*/clkloadN      the same in the four partitions
    512  u_part_*/.../B_DOUT[N] unused outputs of the bank SRAMs' port B
     40  u_fifo.u_sram.u_sram   unused outputs of the FIFO SRAM
     23  ctrl_wdata[N]          write data bits that no register takes

A driver without a load has no wire and no switching power, so the power
figures do not change. The 61 drivers partly without parasitics cross the
partition boundary (39 of their missing loads are inside a partition, whose
SPEF holds the rest of the net) or feed top cells that the flow's SPEF
leaves out of their net (54 loads); the second group was not traced. The
flat script counted the first listing on into the second, which stopped it
on the flow's SPEF (``FLAT_INPUTS=flow``, ``top-route-4``, section 7); the
count now ends with its own listing (commit ``817d157``), and the flow
inputs are the hand-off views' netlists and SPEF.

9. Open
=======

Build B, the run from an empty build folder, stopped in the ECO's first
pass (section 2), so no run from a clean checkout has given SIGNOFF PASS.
With more of the vertical layers for the reroute (commit ``e8e708e``) that
pass routed clean, and ``make signoff`` from an empty build folder is the
next run. Build A passed, but its
stages up to the routed GDS came from a second build folder. Global
placement does not repeat between runs, so a passing build cannot be
reproduced by commit alone.

The ECO still needs five passes, because new nets are judged without
wire. The view remains 0.44 ns optimistic on the recovery of ``rst_n``,
which the ECO's session budget covers. The flat sessions count the top's
port budgets from a mean arrival over both levels' registers, and their
run on the hand-off views fails on drivers partly without parasitics.
