.. ----------------------------------------------------------------------------
.. release.rst
.. Release 1.0 of Lairg-RAST
.. ----------------------------------------------------------------------------

======================
Lairg-RAST Release 1.0
======================

Release 1.0 has not been made. Its candidate build is build I of
``top-route-8``, and every figure in these notes comes from that build. The
two steps that make the release, a second sign-off run at the commit that
holds build I's views and the release bars of the sign-off tool, are given
in section 6 and are still open.

1. Release
==========

Release 1.0 is the hardened XY-mode rasterizer ``rast_top`` with its four
copies of the partition ``rast_part``, built in IHP SG13G2 for a 100 MHz
core clock. It holds the frozen RTL (commit ``23d3f1f``), the testbench and
reference model, the constraints of both modes, the flow and ECO scripts of
both levels, the sign-off configurations, the hand-off views of section 3
and the documents.

The candidate build is identified in the table below.

====================== ==============================================
Item                   Value
====================== ==============================================
Build commit           ``d827680``
Views commit           ``1964ba5`` (build I's views in ``views/``)
Build                  build I of ``top-route-8``, a clean clone with
                       an empty build folder
Build started          2026-12-22 21:36 UTC
Build ended            2026-12-23 00:35 UTC
Build time             179 minutes on 15 cores
====================== ==============================================

2. Sign-off
===========

The verdicts of build I's ``make signoff SIGNOFF_RECORD=--record`` run are
given in the table below.

======================== ============================================ ====================================
Step                     Verdict                                      Command
======================== ============================================ ====================================
Partition sign-off       SIGNOFF PASS, 30 checks                      ``make part-signoff-eco``
Top sign-off             SIGNOFF PASS, 31 checks                      ``make top-signoff-eco``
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
Rebuilt views            PASS at both levels on build I, at           ``signoff run ... --only rebuilt``
                         commit ``1964ba5``
CI                       9 passed, 0 failed                           ``make test``
======================== ============================================ ====================================

The whole sign-off runs of build I were made at ``d827680``, before the
views were committed, so their ``rebuilt`` check had no entry. The check
was run alone at ``1964ba5`` on build I's folder.

3. Hand-off Views
=================

The views of both levels are written by ``make handoff`` into
``build/handoff``. LEF, Liberty per corner and SDC per mode are committed in
``views/``, each with a first line that names the digest of its level's ECO
database. The views that are not committed are listed in the table below
with the size and digest that ``make handoff-digests`` printed on build I.

============= ================== ============ ==================================================================
Level         File               Size (bytes) SHA-256
============= ================== ============ ==================================================================
``rast_part`` ``rast_part.gds``  25,368,098   ``3334a33eb165da55c572e555b007e22c22841221f42b89210a97dbf1f7bb9f5f``
``rast_part`` ``rast_part.v``    2,502,509    ``b574ec2fc219441c78f8bb5807837f84b1e03958129722aadc11f994b3f76d5c``
``rast_part`` ``rast_part.spef`` 18,409,291   ``a22db79129a6ad35dfcfcdae53e6e88421c319e525f9c462b57f710c249a68c1``
``rast_top``  ``rast_top.gds``   97,167,160   ``c5a8c794b63614321ba775f050819b4b89aba37e9f97d5a3b22b669b489d9ad6``
``rast_top``  ``rast_top.v``     5,068,601    ``d915fc532101a873ad3cee1338d1ce325328e4ceca630ffb71f7b92b73d7b248``
``rast_top``  ``rast_top.spef``  43,439,886   ``c1bbe64051c5b6f17e9ee026bb8c8369a4e5d22bd1f9a29a3a9306b9e0c5f55c``
============= ================== ============ ==================================================================

GDS and SPEF carry their date, so a rebuild of the same databases gives
other digests for them. The netlists and the databases repeat (build J of
``top-route-8``). The top's GDS holds the four partitions merged in, which
``make top-handoff`` checks against the partition's own GDS before it
writes the top's folder. The views are described in the Integration Notes.

4. Targets and Results
======================

Every target of the specification is compared in the table below with the
figure measured on build I.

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

The items below are open on build I. ``signoff/pending`` is empty, since no
check of either level fails.

* The release run itself (section 6, step 3) and ``signoff run
  --release`` at both levels.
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

6. Rebuilding and Sign-off
==========================

The release build is made in a clean clone of the release candidate with an
empty build folder, and its views are then committed, which gives the
release commit. The steps are:

1. ``make signoff``, which builds both levels to GDS with their ECOs, writes the views and the
   hand-off folders, runs both sign-off runs and the project's checks, and
   prints a summary. Build G of ``top-route-7`` took 167 minutes this way on
   15 cores. In this first run the ``rebuilt`` check of both levels fails,
   because ``views/`` still holds the views of the build before.
2. ``make handoff-views``, then commit ``views/`` with the release build
   named in the message. This commit is the release commit.
3. ``make signoff`` again at the release commit in the same build folder.
   ``views/`` enters no stage hash, so every stage and view is reused, and
   only the sign-off runs and the checks are made again. This run must give
   SIGNOFF PASS at both levels with every step passing, and its figures
   fill sections 2 and 4.
4. ``make handoff-digests`` for section 3, ``make top-block-image`` and
   ``make part-image-final`` for the layout pictures, and ``make test`` for
   CI.

The ``rebuilt`` check compares the LEF and SDC views as text, their first
line included. That line names the digest of the level's ECO database, so a
view written by another build fails, while a later commit that leaves the
design as it was writes the same line. It compares the Liberty views entry by entry, with
the sign-off tool's tolerance of 1% or 0.5 ps, and ignores comments, so the
first line of a Liberty view is not compared. A Liberty value 2% off failed
the check, and one 0.4% off passed. With the committed views of build H,
the partition's whole sign-off run on build H's folder (``signoff run
signoff/rast_part.toml -D variant=eco``) gave SIGNOFF PASS with the
``rebuilt`` check among its 32 passing checks, and the top's run
(``signoff run signoff/rast_top.toml -D variant=eco``) gave SIGNOFF PASS
with 33.

To re-run sign-off on an existing build, ``make part-signoff-eco`` and
``make top-signoff-eco`` run the two sign-off runs alone, and each project
check has its own target (section 2). The hand-off folders are written again
only when the final views change.
