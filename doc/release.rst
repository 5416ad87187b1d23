.. ----------------------------------------------------------------------------
.. release.rst
.. Release 1.0 of Lairg-RAST
.. ----------------------------------------------------------------------------

======================
Lairg-RAST Release 1.0
======================

Release 1.0 is commit ``26a0d82``. Its release build, build K of
``runs/release-1.rst``, was made by ``make signoff SIGNOFF_RECORD=--record``
from an empty build folder in a clean clone of that commit and gave SIGNOFF
PASS at both levels with every project check passing. ``signoff run
--release`` then gave SIGNOFF PASS at both levels on the same build.
``signoff/pending`` is empty. Every figure in these notes comes from build
K, unless a row names another run.

1. Release
==========

Release 1.0 is the hardened XY-mode rasterizer ``rast_top`` with its four
copies of the partition ``rast_part``, built in IHP SG13G2 for a 100 MHz
core clock. It holds the frozen RTL (commit ``23d3f1f``), the testbench and
reference model, the constraints of both modes, the flow and ECO scripts of
both levels, the sign-off configurations, the hand-off views of section 3
and the documents. Commits after ``26a0d82`` change only the documents and
records that describe the release.

The release build is identified in the table below.

====================== ==============================================
Item                   Value
====================== ==============================================
Release commit         ``26a0d82``
Build                  build K of ``release-1``, a clean clone with an
                       empty build folder
Build started          2026-12-23 01:09 UTC
Build ended            03:28 UTC
Build time             138 minutes on 15 cores
Views in ``views/``    written by build I of ``top-route-8`` at
                       ``d827680``, equal to build K's (``rebuilt``)
====================== ==============================================

Build K wrote the same databases as build I at every stage of both levels
except the top's global route database, whose difference reaches no later
stage, and the same hand-off netlists (``runs/release-1.rst``, section 2).

2. Sign-off
===========

The verdicts of build K's ``make signoff SIGNOFF_RECORD=--record`` run and
of the release runs are given in the table below.

======================== ============================================ ====================================
Step                     Verdict                                      Command
======================== ============================================ ====================================
Partition sign-off       SIGNOFF PASS, 31 checks                      ``make part-signoff-eco``
Top sign-off             SIGNOFF PASS, 32 checks                      ``make top-signoff-eco``
Partition views          PASS                                         ``make part-views-final``
Top views                PASS                                         ``make top-views-final``
Four-state reset         XSTATE PASS                                  ``make xstate``
Scan shift, partition    SCAN PASS                                    ``make scan-shift-part``
Scan shift, top          SCAN PASS, 20 chains                         ``make scan-shift-top``
Floorplan figures        FLOORPLAN-FIGURES PASS                       ``make floorplan-figures``
Frame latency, netlists  LATENCY PASS, 7 cycles                       ``make gate-latency``
Power, three workloads   PASS                                         ``make power-workloads``
Gated flops              PASS, 99.73%                                 ``make gated-share``
Power table              PASS                                         ``make power-table``
IR drop, both levels     PASS                                         ``make ir-drop``
Flat timing              FLAT PASS                                    ``make flat-timing``
Summary                  14 passed, 0 failed                          ``make signoff``
Partition release run    SIGNOFF PASS, 32 checks                      ``signoff run signoff/rast_part.toml
                                                                      -D variant=eco --release``
Top release run          SIGNOFF PASS, 33 checks                      ``signoff run signoff/rast_top.toml
                                                                      -D variant=eco --release``
CI                       9 passed, 0 failed, at ``a28b7bb``           ``make test`` through ``.ci/run``
======================== ============================================ ====================================

The ``rebuilt`` check of both sign-off runs compared build K's LEF,
Liberty and SDC views with the committed views of build I and passed. The
release runs add the ``record`` check, which compared each run's figures
with ``runs/signoff.csv`` as build K wrote it, and passed. No ``[[fault]]``
is listed, so ``faults`` had nothing to judge, and the partition has no
hardened block below it, so ``levels`` had nothing to judge there.

The sign-off runs note what they left out, and these notes stand as
given: DRC ran without the kit's extra rules ("this is a release of over
10,000 cells") and without the density rules, at both levels; the top's
DRC and LVS treat the partition and the SRAM as black boxes (the partition
passed its own run, the SRAM is the kit's); power activity comes from a run
without cell delays, so glitch power is left out.

3. Hand-off Views
=================

The views of both levels are written by ``make handoff`` into
``build/handoff``. LEF, Liberty per corner and SDC per mode are committed in
``views/``, each with a first line that names the digest of its level's ECO
database. The views that are not committed, GDS, netlist and SPEF of each
level, are listed in the Integration Notes, section 2, with the size and
digest that ``make handoff-digests`` printed on build K.

GDS and SPEF carry their date, so a rebuild of the same databases gives
other digests for them; the netlists repeat (build I gave the same two).
The top's GDS holds the four partitions merged in, which ``make
top-handoff`` checks against the partition's own GDS before it writes the
top's folder (on build K: 143,275 shapes and 249,593 instances equal). The
views are described in the Integration Notes.

4. Targets and Results
======================

Every target of the specification is compared in the table below with the
figure measured on build K.

======================================= ============================= ======================================= ================================
Target                                  Limit                         Measured                                Run
======================================= ============================= ======================================= ================================
Setup, ``func``, slow corner            no negative slack at 10.0 ns  partition +0.355 ns, top +0.229 ns      ``make part-signoff-eco``,
                                                                                                              ``make top-signoff-eco``
Hold, slow and fast corners             no negative slack             partition +0.046 ns, top +0.051 ns      the same
Flat timing across both levels          no negative slack             +0.229 ns setup, +0.001 ns hold         ``make flat-timing``
Control clock crossings                 every crossing passes         pass                                    ``make top-signoff-eco``
Port budgets and skew                   4.0, 5.0 and 16 ns            pass at both levels                     both sign-off runs
Slew, capacitance and fanout            no violation                  pass at both levels                     both sign-off runs
First pixel word after the strobe       at most 9 cycles              7 cycles                                ``make gate-latency``
Lane step rate, random trace            at least 75%                  99.3% (RTL)                             ``make test`` (bench)
Lane count                              6 to 10                       6 (fixed in the RTL)                    ``rtl/``
Partition size                          about 15,000 cells            12,884 synthesized                      ``make part-signoff-eco``
Top size, own cells                     about 15,000 cells            22,603 synthesized                      ``make top-signoff-eco``
Partition utilization                   52%                           52.44% placed, 53.27% routed            ``make floorplan-figures``
Plain channel between partitions        at most 40 um                 39.84 um                                ``make floorplan-figures``
Die area, partition                     at most 2,640,000 um2         2,618,750 um2                           ``make part-signoff-eco``
Die area, top                           at most 16,650,000 um2        16,548,392 um2                          ``make top-signoff-eco``
Static IR drop                          2% at 1.25 x full load        top 0.867% / 0.717% (VDD / VSS),        ``make ir-drop``, both sign-off
                                        (top 1.2%, partition 0.4%)    partition 0.044% / 0.021%, sum at       runs
                                                                      1.25 x 1.138% / 0.922%
Full-load power                         reference                     97.31 mW                                ``make power-workloads``
Idle power, standard cells              at most 15% of full load      8.77%                                   ``make power-workloads``
Idle power, SRAMs                       at most 5% of full-load SRAM  0.05%                                   ``make power-workloads``
Partial-load power                      at most 45% of full load      39.20%                                  ``make power-workloads``
Flops behind clock gates                at least 92%                  99.73% of 15,769                        ``make gated-share``
Scan chains                             20, every flop on a chain     20 chains, SCAN PASS                    ``make scan-shift-top``
DRC and LVS                             no error, no waiver           pass at both levels                     both sign-off runs
RTL coverage, mutants                   limits of the sign-off        top 99.8% / 99.7%, 28 and 20 caught;    ``make test``
                                        configurations                partition 100% / 100%, 30 and 19
======================================= ============================= ======================================= ================================

Power is measured at the typical corner on the routed netlists with
extracted parasitics, as the specification requires. The SRAM power rests
on the kit's SRAM Liberty, so its figures are estimates. The power and IR
tables of the three workloads are in the Integration Notes, section 10.

5. Open Items
=============

The items below are open in release 1.0. ``signoff/pending`` is empty,
since no check of either level fails.

* Three gates inside the partition's SRAMs, of banks 0 and 1, exceed the
  antenna ratio of 200 by the stricter deck that the sign-off tool's notes
  give for hardened blocks in this kit (246.8, 210.8 and 206.7; the notes
  allow up to 220), and one top flop input reaches 200.4. Sign-off's
  antenna check, OpenROAD's and the kit's deck pass them. A diode at each
  SRAM address pin removed the partition's items in a trial from a copy of
  the partition's global route, but it changes the partition and
  everything after it (``runs/release-1.rst``, section 4.1).
* DRC without the kit's extra rules and the density rules (section 2).
* The partition's Liberty is 0.44 ns optimistic on the recovery of
  ``rst_n`` and gives it as one scalar value. The top's ECO covers the
  margin, and flat timing checks the whole path (``top-route-5``).
* ``upd_valid`` and ``frm_start`` keep 6.5 ns of the boundary in the
  partition and 3.5 ns at the top, because the partition's root gate sees
  the clock about 3 ns before the registers. A wake signal one cycle ahead
  would remove the exception at the cost of a partition port and a change
  to the frozen RTL.
* The switch of ``dft_scan_en`` between shift and capture is timed in no
  mode.
* The hand-off SDC sources the sign-off tool's ``sdc.tcl`` (Integration
  Notes, section 11).
* Mutants that survive are each judged not observable under the
  specification, as the README lists.
* The README lists the rest, with the figures below build H's and the code
  left as signed off.

6. Rebuilding and Sign-off
==========================

Release 1.0 was made in these steps:

1. Build I of ``top-route-8`` (``make signoff`` at ``d827680``), then
   ``make handoff-views`` and a commit of ``views/``.
2. ``make signoff SIGNOFF_RECORD=--record`` from an empty build folder in a
   clean clone at the release commit (build K). It builds both levels to
   GDS with their ECOs, writes the views and the hand-off folders, runs
   both sign-off runs and the project's checks, and prints a summary. The
   ``rebuilt`` check passes only if the build repeats build I's views.
3. ``signoff run signoff/rast_part.toml -D variant=eco --release --out DIR``
   and the same for ``rast_top``, each into a folder of its own, on build
   K's folder.
4. ``make handoff-digests`` for the digests in the Integration Notes,
   and ``make test`` for CI.

To rebuild the release, steps 2 to 4 at ``26a0d82`` suffice: the views are
committed, and the builds repeat (``runs/release-1.rst``).

The ``rebuilt`` check compares the LEF and SDC views as text, their first
line included. That line names the digest of the level's ECO database, so a
view written by another build fails, while a later commit that leaves the
design as it was writes the same line. It compares the Liberty views entry
by entry, with the sign-off tool's tolerance of 1% or 0.5 ps, and ignores
comments, so the first line of a Liberty view is not compared. A Liberty
value 2% off failed the check, and one 0.4% off passed.

To re-run sign-off on an existing build, ``make part-signoff-eco`` and
``make top-signoff-eco`` run the two sign-off runs alone, and each project
check has its own target (section 2). The hand-off folders are written again
only when the final views change.
