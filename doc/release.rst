.. ----------------------------------------------------------------------------
.. release.rst
.. Release 1.0 of Lairg-RAST
.. ----------------------------------------------------------------------------

======================
Lairg-RAST Release 1.0
======================

Every cell marked *to be filled from the release build* is replaced by the
figure of the release build before the release is tagged. No figure of an
earlier build stands in for one of these.

1. Release
==========

Release 1.0 is the hardened XY-mode rasterizer ``rast_top`` with its four
copies of the partition ``rast_part``, built in IHP SG13G2 for a 100 MHz
core clock. It holds the frozen RTL (commit ``23d3f1f``), the testbench and
reference model, the constraints of both modes, the flow and ECO scripts of
both levels, the sign-off configurations, the hand-off views of section 3
and the documents.

The release is identified by the commit and the build in the table below.

====================== ==============================================
Item                   Value
====================== ==============================================
Release commit         *to be filled from the release build*
Build folder           *to be filled from the release build*
Build started          *to be filled from the release build*
Build ended            *to be filled from the release build*
Build time             *to be filled from the release build*
Built from             *to be filled from the release build* (an
                       empty build folder, or the stages reused)
====================== ==============================================

2. Sign-off
===========

The release is signed off when one ``make signoff`` run at the release
commit gives SIGNOFF PASS at both levels and every project check passes.
The verdicts of that run are given in the table below.

======================== ============================================ ====================================
Step                     Verdict                                      Command
======================== ============================================ ====================================
Partition sign-off       *to be filled from the release build*        ``make part-signoff-eco``
Top sign-off             *to be filled from the release build*        ``make top-signoff-eco``
Partition views          *to be filled from the release build*        ``make part-views-final``
Top views                *to be filled from the release build*        ``make top-views-final``
Four-state reset         *to be filled from the release build*        ``make xstate``
Scan shift, partition    *to be filled from the release build*        ``make scan-shift-part``
Scan shift, top          *to be filled from the release build*        ``make scan-shift-top``
Floorplan figures        *to be filled from the release build*        ``make floorplan-figures``
Frame latency, netlists  *to be filled from the release build*        ``make gate-latency``
Power, three workloads   *to be filled from the release build*        ``make power-workloads``
Gated flops              *to be filled from the release build*        ``make gated-share``
IR drop, both levels     *to be filled from the release build*        ``make ir-drop``
Flat timing              *to be filled from the release build*        ``make flat-timing``
CI                       *to be filled from the release build*        ``make test``
======================== ============================================ ====================================

3. Hand-off Views
=================

The views of both levels are written by ``make handoff`` into
``build/handoff``. LEF, Liberty per corner and SDC per mode are committed in
``views/``, each with a first line that names the release build. The views
that are not committed are listed in the table below with the size and
digest that ``make handoff-digests`` prints.

============= ================== =========================================== ============================================
Level         File               Size (bytes)                                SHA-256
============= ================== =========================================== ============================================
``rast_part`` ``rast_part.gds``  *to be filled from the release build*       *to be filled from the release build*
``rast_part`` ``rast_part.v``    *to be filled from the release build*       *to be filled from the release build*
``rast_part`` ``rast_part.spef`` *to be filled from the release build*       *to be filled from the release build*
``rast_top``  ``rast_top.gds``   *to be filled from the release build*       *to be filled from the release build*
``rast_top``  ``rast_top.v``     *to be filled from the release build*       *to be filled from the release build*
``rast_top``  ``rast_top.spef``  *to be filled from the release build*       *to be filled from the release build*
============= ================== =========================================== ============================================

The top's GDS holds the four partitions merged in, which ``make
top-handoff`` checks against the partition's own GDS before it writes the
top's folder. The views are described in the Integration Notes.

4. Targets and Results
======================

Every target of the specification is compared in the table below with the
figure measured on the release build. The last column names the command
whose run gives the figure.

======================================= ============================= ======================================= ================================
Target                                  Limit                         Measured                                Run
======================================= ============================= ======================================= ================================
Setup, ``func``, slow corner            no negative slack at 10.0 ns  *to be filled from the release build*   ``make part-signoff-eco``,
                                                                                                              ``make top-signoff-eco``
Hold, slow and fast corners             no negative slack             *to be filled from the release build*   the same
Setup and hold, ``shift``               no negative slack at 40.0 ns  *to be filled from the release build*   the same
Flat timing across both levels          no negative slack             *to be filled from the release build*   ``make flat-timing``
Control clock crossings                 every crossing passes         *to be filled from the release build*   ``make top-signoff-eco``
Port budgets and skew                   4.0, 5.0 and 16 ns            *to be filled from the release build*   both sign-off runs
Slew, capacitance and fanout            no violation                  *to be filled from the release build*   both sign-off runs
First pixel word after the strobe       at most 9 cycles              *to be filled from the release build*   ``make gate-latency``
Lane step rate, random trace            at least 75%                  *to be filled from the release build*   ``make test`` (bench)
Lane count                              6 to 10                       6 (fixed in the RTL)                    ``rtl/``
Partition size                          about 15,000 cells            *to be filled from the release build*   ``make part-signoff-eco``
Top size, own cells                     about 15,000 cells            *to be filled from the release build*   ``make top-signoff-eco``
Partition utilization                   52%                           *to be filled from the release build*   ``make floorplan-figures``
Plain channel between partitions        at most 40 um                 *to be filled from the release build*   ``make floorplan-figures``
Die area, partition                     at most 2,640,000 um2         *to be filled from the release build*   ``make part-signoff-eco``
Die area, top                           at most 16,650,000 um2        *to be filled from the release build*   ``make top-signoff-eco``
Static IR drop                          2% at 1.25 x full load        *to be filled from the release build*   ``make ir-drop``, both sign-off
                                        (top 1.2%, partition 0.4%)                                            runs
Full-load power                         reference                     *to be filled from the release build*   ``make power-workloads``
Idle power, standard cells              at most 15% of full load      *to be filled from the release build*   ``make power-workloads``
Idle power, SRAMs                       at most 5% of full-load SRAM  *to be filled from the release build*   ``make power-workloads``
Partial-load power                      at most 45% of full load      *to be filled from the release build*   ``make power-workloads``
Flops behind clock gates                at least 92%                  *to be filled from the release build*   ``make gated-share``
Scan chains                             20, every flop on a chain     *to be filled from the release build*   ``make scan-shift-top``
DRC and LVS                             no error, no waiver           *to be filled from the release build*   both sign-off runs
RTL coverage, mutants                   limits of the sign-off        *to be filled from the release build*   ``make test``
                                        configurations
======================================= ============================= ======================================= ================================

Power is measured at the typical corner on the routed netlists with
extracted parasitics, as the specification requires. The SRAM power rests
on the kit's SRAM Liberty, so its figures are estimates.

5. Open Items
=============

The items below were open in the last build before the release (build H of
``top-route-7``). Each must be confirmed or closed from the release build,
and ``signoff/pending`` lists every check that the release build leaves
open.

* ``make signoff`` has not passed from an empty build folder at one commit.
  Global placement does not repeat between runs from identical inputs, so
  two builds of one commit close differently, and a passing build is not
  reproduced by its commit alone.
* The partition's Liberty is 0.44 ns optimistic on the recovery of
  ``rst_n`` and gives it as one scalar value. The top's ECO covers the
  margin, and flat timing checks the whole path (``top-route-5``).
* ``upd_valid`` and ``frm_start`` keep 6.5 ns of the boundary in the
  partition and 3.5 ns at the top, because the partition's root gate sees
  the clock about 3 ns before the registers. A wake signal one cycle ahead
  would remove the exception at the cost of a partition port and a change
  to the frozen RTL.
* The top's ECO needs five passes, because a net that a pass creates has no
  parasitics in its session.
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
