.. ----------------------------------------------------------------------------
.. release.rst
.. Release notes of Lairg-RAST 1.2, 1.1 and 1.0
.. ----------------------------------------------------------------------------

========================
Lairg-RAST Release Notes
========================

Lairg-RAST is the hardened XY-mode rasterizer ``rast_top`` with its four
copies of the partition ``rast_part``, built in IHP SG13G2 for a 100 MHz
core clock. Release 1.2 is commit ``4438810``, release 1.1 commit
``08f3816`` and release 1.0 commit ``26a0d82``. Each was built by ``make
signoff`` from an empty build folder in a clean clone, release 1.1 at
``23cfc42``, whose stage inputs it holds, and each rebuilds from its
commit.

Release 1.2
===========

Release 1.2 is commit ``4438810``. Its release build, build R of
``runs/release-1.2.rst``, was made by ``make signoff
SIGNOFF_RECORD=--record`` from an empty build folder in a clean clone of
``4438810`` (10:43 to 13:34 UTC on 2026-12-24, 171 minutes). It gave
SIGNOFF PASS at both levels (31 and 32 checks) and "19 passed, 0 failed",
and ``signoff run --release`` gave SIGNOFF PASS at both levels (32 and 33
checks) on the same folder. Every project check passes, so the design is
signed off as the requirements define it. ``signoff/pending`` keeps one
row: ``make signoff`` does not run the proof against release 1.0. CI
(``make test`` through ``.ci/run``) passed from a clean clone of
``c0f345e`` with an empty HOME: 10 passed, 0 failed, in 5 min 48 s.

The RTL, the testbench, the constraints and the partition are those of
release 1.1. The changes are given in the table below.

============== ======================================================== ======================================================== ===============
Area           Change                                                   Reason                                                   Record
============== ======================================================== ======================================================== ===============
Flat timing    The partition SPEF's coupling capacitors are kept in     OpenSTA dropped every coupling capacitor at a partition  ``release-1.2``
               the flat sessions.                                       port node read under a copy's path, and the model read
                                                                        up to 0.100 ns optimistic against it.
Top ECO, hold  Every ``clk`` input is held against the mean clock       The port budgets count from the registers of both        ``release-1.2``
               arrival of both levels' registers, the partitions' mean  levels, whose mean lies 0.19 ns before the top's at the
               measured on their netlist (``part_clock.tcl``).          fast corner: flat hold at ``smp_valid`` was -0.064 ns.
Top ECO,       Every partition pin net without a diode gets one, 235    The repair after global routing left 230 such nets,      ``release-1.2``
diodes         in build R.                                              and the stricter deck read one partition gate at 205.7.
Hand-off SDC   The reference pin varies least from sign-off's           No pin lay within 5 ps of it at slow and fast, and the   ``release-1.2``
               register over the corners, and every delay is moved by   top's slow setup read 7.8 ps below sign-off.
               the middle of its offsets.
============== ======================================================== ======================================================== ===============

The figures that changed are given in the table below. Every other figure
of release 1.1 holds, as the README gives it.

=================================== ====================== ======================
Figure                              Release 1.1 (build P)  Release 1.2 (build R)
=================================== ====================== ======================
Top setup, sign-off                 +0.265 ns              +0.266 ns
Top hold, sign-off                  +0.062 ns              +0.061 ns
Flat hold, fast                     -0.064 ns              +0.046 ns (``func``),
                                                           +0.020 ns (``shift``)
Model rows over 20 ps               10                     0
Stricter deck, top                  2 gates at 205.7       no item
Hand-off SDC, worst row             -7.8 ps                -1.4 ps
Full-load power                     97.866 mW              97.900 mW
=================================== ====================== ======================

Release 1.1
===========

Release 1.1 is commit ``08f3816``. Its release build, build P of
``runs/release-1.1.rst``, was made by ``make signoff SIGNOFF_RECORD=--record``
from an empty build folder in a clean clone of ``23cfc42``. Its partition
passed sign-off, and the top's run failed ``rebuilt`` because the top's
Liberty gave the two timing groups of ``dft_scan_en`` in the other order
than ``views/``, so the run was stopped. ``08f3816`` orders each pin's
timing groups in the hand-off copy and commits the ordered views, and
changes no stage input. ``make signoff SIGNOFF_RECORD=--record`` at
``08f3816`` on build P's folder then gave SIGNOFF PASS at both levels and
"16 passed, 3 failed", the three being the project checks that
``signoff/pending`` lists, and ``signoff run --release`` gave SIGNOFF PASS at both levels on the
same folder. ``signoff/pending`` lists four open items of the project's own
checks (section 5), three of them failing, so the design is not signed off
as the requirements define it. Every figure in these notes comes from build P, unless
a row names another run.

1. Release
----------

Release 1.1 holds the RTL of release 1.0 with one fix in the control port
(commit ``86d900b``), the testbench with the run that covers it, the
reference model, the constraints of both modes, the flow and ECO scripts of
both levels, the sign-off configurations, the hand-off views and the
documents. The hand-off views are described in the Integration Notes, which
give the sizes and digests of the views that are not committed.

The release build is identified in the table below.

====================== ==============================================
Item                   Value
====================== ==============================================
Release commit         ``08f3816``
Build                  build P of ``release-1.1``, a clean clone of
                       ``23cfc42`` with an empty build folder
Build started          2026-12-24 03:07 UTC
Build ended            05:17 UTC (the top's final views); ``make
                       signoff`` at ``08f3816`` from 05:32 to 06:49 UTC
Build time             130 minutes to the final views, 77 minutes for
                       ``make signoff`` at ``08f3816``, on 15 cores
Views in ``views/``    written by build O of ``release-1.1`` and
                       committed at ``08f3816``, equal to build P's
                       (``rebuilt``)
====================== ==============================================

Build O ran the flow and the checks of both levels at main before the
views were committed. It is compared with build P stage by stage in
``runs/release-1.1.rst``, section 4.

2. Changes from Release 1.0
---------------------------

The changes are listed in the table below, each with its reason and the run
record that shows it.

============== ======================================================== ======================================================== =====================
Area           Change                                                   Reason                                                   Record
============== ======================================================== ======================================================== =====================
Control port   The read holding register of ``rast_regs`` is loaded     A core reset reloaded it while ``ctrl_clk`` could        ``core-reset-read-1``
               only by a performed access, through a clock gate of its  capture it, so a read acknowledged across the reset
               own. The bench run ``core_reset_read`` sweeps ``rst_n``  returned the reset value. The run fails on release 1.0's
               across a control read.                                   RTL (30 errors) and passes on 1.1.
SRAM diodes    A diode at each of the 80 SRAM address pins, placed on   The stricter antenna deck found three SRAM gates of      ``top-route-9``
               the routed database by the diode procedure that both     banks 0 and 1 over the ratio of 200 in release 1.0.
               levels share.
Top diodes     A diode beside every gate within 10% under the           One top flop input read 200.4 by the stricter deck in    ``top-route-9``
               cumulative antenna limit.                                release 1.0.
Antenna check  The stricter deck, made at run time from the kit's, on   Sign-off's antenna check does not apply it. It fails on  ``top-route-9``
               both hand-off GDS (``make antenna-strict``).             release 1.0's GDS.
Timing model   The partition's routed Liberty written by its own        Release 1.0's views read up to 0.49 ns more slack than   ``model-1``
               script, with the OCV inside its check arcs, sign-off's   flat timing at the boundary.
               capacitance per corner, input slew limits and
               clock-to-output tables of ``clk`` slew and load.
Flat timing    The model compared with flat paths for every port        Release 1.0's views fail it on 155 rows.                 ``model-1``
               group, mode and corner, failing above 20 ps.
Top reset      No budget of its own on the reset into the partitions,   The model's recovery arc made the budget count the       ``release-1.1``
               the buffers of that reset tree sized to                  recovery twice (-1.20 ns), and the repair of the reset
               ``sg13g2_buf_8`` and kept from the repairs, and buffer   net stopped the incremental global route (GRT-0703).
               removal left out of every pass.
Hand-off SDC   SDC per level and mode resolved to numbers and a         Release 1.0's SDC sourced the sign-off tool's helper by  ``handoff-sdc-1``
               reference pin, read alone in OpenSTA with per-corner     a path of the build machine, and the nominal SPEF read
               SPEF (``make handoff-sdc``).                             up to 0.449 ns more slack than sign-off.
Hand-off views The top's LEF cut clear of every pin, GDS and SPEF       Release 1.0's taps and pins lay under the obstruction,   ``handoff-1``
               without dates, and the merged GDS with each library      every rebuild gave new GDS and SPEF digests, and the
               cell once.                                               merged GDS held library cells twice.
Scan enable    ``dft_scan_en`` timed as a data input in ``shift`` at    Its switch between shift and capture was timed in no     ``scan-enable-1``
               both levels.                                             mode.
Crossbar       The wait bound asserted at the crossbar's ports by a     Sign-off's mask mutant survives at the top, and          ``xbar-bound-1``
               bench of its own (``make xbar-bound``).                  sign-off fails a bench that reaches inside the design.
Equivalence    A proof of the hand-off netlists against release 1.0's   To show that a change to the netlists keeps their        ``equivalence-1``
               (``make equivalence``), outside ``make signoff``.        function. The partition's proof passes on build O.
Documents      Port behaviours at frame edges, the clear, the counters  The Interface Specification must be complete enough to
               and the control resets, and the timing of the scan
               ports in ``func``.                                       verify from.
============== ======================================================== ======================================================== =====================

3. Sign-off
-----------

The verdicts of build P's ``make signoff SIGNOFF_RECORD=--record`` run and
of the release runs are given in the table below.

================================ ============================================ ====================================
Step                             Verdict                                      Command
================================ ============================================ ====================================
Partition sign-off               SIGNOFF PASS, 31 checks                      ``make part-signoff-eco``
Top sign-off                     SIGNOFF PASS, 32 checks                      ``make top-signoff-eco``
Partition views                  PASS                                         ``make part-views-final``
Top views                        PASS                                         ``make top-views-final``
Top hand-off                     PASS, GDS MERGE PASS, LEF PINS PASS          ``make top-handoff``
Stricter antenna deck, top       FAIL (pending)                               ``make antenna-strict-top``
Four-state reset                 XSTATE PASS                                  ``make xstate``
Crossbar wait bound              XBAR BOUND PASS                              ``make xbar-bound``
Scan shift, partition            SCAN PASS                                    ``make scan-shift-part``
Scan shift, top                  SCAN PASS, 20 chains                         ``make scan-shift-top``
Floorplan figures                FLOORPLAN-FIGURES PASS                       ``make floorplan-figures``
Frame latency, netlists          LATENCY PASS, 7 cycles                       ``make gate-latency``
Power, three workloads           PASS                                         ``make power-workloads``
Gated flops                      PASS, 99.73%                                 ``make gated-share``
Power table                      PASS                                         ``make power-table``
IR drop, both levels             PASS                                         ``make ir-drop``
Stricter antenna deck, partition PASS, no item                                ``make antenna-strict-part``
Flat timing                      FLAT FAIL (pending)                          ``make flat-timing``
Hand-off SDC                     HANDOFF SDC FAIL, 23 of 24 rows within 5 ps  ``make handoff-sdc``
Summary                          16 passed, 3 failed (pending)                ``make signoff``
Partition release run            SIGNOFF PASS, 32 checks                      ``signoff run signoff/rast_part.toml
                                                                              -D variant=eco --release``
Top release run                  SIGNOFF PASS, 33 checks                      ``signoff run signoff/rast_top.toml
                                                                              -D variant=eco --release``
CI                               10 passed, 0 failed, at ``1fc3692``          ``make test`` through ``.ci/run``
================================ ============================================ ====================================

The ``rebuilt`` check of both sign-off runs compares build P's LEF,
Liberty and SDC views with those of build O in ``views/``, and the top's
``levels`` check reads the partition's report. The proof against release
1.0 is not part of ``make signoff``, because the top's netlist differs from
release 1.0's by design.

Three steps fail, each with a row in ``signoff/pending`` (section 5): the
stricter antenna deck at the top, flat timing, and the hand-off SDC check,
which reads the top's functional setup at the slow corner at +0.2569 ns
against sign-off's +0.2647 ns, 7.8 ps apart where its tolerance is 5 ps.

The sign-off runs note what they left out, as listed below, and these
notes stand as given.

* DRC ran without the kit's extra rules and without the density rules, at
  both levels.
* The top's DRC and LVS treat the partition and the SRAM as black boxes.
  The partition passed its own run, and the SRAM is the kit's.
* The top's antenna check leaves out the partition's inputs, for want of
  ``ANTENNAGATEAREA`` in the partition's LEF.
* Power activity comes from a run without cell delays, so glitch power is
  left out.

4. Targets and Results
----------------------

Every target of the specification is compared in the table below with the
figure measured on build P.

======================================= ============================= ======================================= ================================
Target                                  Limit                         Measured                                Run
======================================= ============================= ======================================= ================================
Setup, ``func``, slow corner            no negative slack at 10.0 ns  partition +0.348 ns, top +0.265 ns      ``make part-signoff-eco``,
                                                                                                              ``make top-signoff-eco``
Hold, slow and fast corners             no negative slack             partition +0.046 ns, top +0.062 ns      the same
Flat timing across both levels          no negative slack             +0.273 ns setup, -0.064 ns hold at      ``make flat-timing``
                                                                      the fast corner, not met
Control clock crossings                 every crossing passes         pass                                    ``make top-signoff-eco``
Port budgets and skew                   4.0, 5.0 and 16 ns            pass at both levels                     both sign-off runs
Slew, capacitance and fanout            no violation                  pass at both levels                     both sign-off runs
First pixel word after the strobe       at most 9 cycles              7 cycles                                ``make gate-latency``
Lane step rate, random trace            at least 75%                  99.3% (RTL)                             both sign-off runs (bench)
Lane count                              6 to 10                       6 (fixed in the RTL)                    ``rtl/``
Partition size                          about 15,000 cells            12,884 synthesized                      ``make part-signoff-eco``
Top size, own cells                     about 15,000 cells            22,544 synthesized                      ``make top-signoff-eco``
Partition utilization                   52%                           52.44% placed, 53.28% routed            ``make floorplan-figures``
Plain channel between partitions        at most 40 um                 39.84 um                                ``make floorplan-figures``
Die area, partition                     at most 2,640,000 um2         2,618,745 um2                           ``make part-signoff-eco``
Die area, top                           at most 16,650,000 um2        16,548,965 um2                          ``make top-signoff-eco``
Static IR drop                          2% at 1.25 x full load        top 0.983% / 0.694% (VDD / VSS),        ``make ir-drop``, both sign-off
                                        (top 1.2%, partition 0.4%)    partition 0.043% / 0.021%, sum at       runs
                                                                      1.25 x 1.283% / 0.894%
Full-load power                         reference                     97.87 mW                                ``make power-workloads``
Idle power, standard cells              at most 15% of full load      8.80%                                   ``make power-workloads``
Idle power, SRAMs                       at most 5% of full-load SRAM  0.05%                                   ``make power-workloads``
Partial-load power                      at most 45% of full load      39.20%                                  ``make power-workloads``
Flops behind clock gates                at least 92%                  99.73% of 15,769                        ``make gated-share``
Scan chains                             20, every flop on a chain     20 chains, SCAN PASS                    ``make scan-shift-top``
DRC and LVS                             no error, no waiver           pass at both levels                     both sign-off runs
RTL coverage, mutants                   limits of the sign-off        top 99.8% / 99.7%, 28 and 20 caught;    both sign-off runs
                                        configurations                partition 100% / 100%, 30 and 19
======================================= ============================= ======================================= ================================

Power is measured at the typical corner on the routed netlists with
extracted parasitics, as the specification requires. The SRAM power rests
on the kit's SRAM Liberty, so its figures are estimates. The power and IR
tables of the three workloads are in the Integration Notes, section 10.

5. Open Items
-------------

The items below are open in release 1.1. The first four are the rows of
``signoff/pending``.

* Flat timing misses hold at the fast corner from ``smp_valid`` to
  ``u_fifo.event_sample``, in ``func`` and ``shift`` (section 4).
  Sign-off's hold passes on this path, because it counts the top's port
  budgets from the top's registers alone, where flat timing counts them
  from the registers of both levels. The same check finds the partition's
  Liberty up to 0.100 ns optimistic on output hold at ``upd_credit`` and
  ``frm_data`` (Integration Notes, section 4).
* The stricter antenna deck reads two gate shapes in the top's GDS, inside
  ``u_part_sw`` below its pin edge and reached from the top's Metal4, at a
  cumulative ratio of 205.7 against 200. The sign-off tool's notes let up
  to 220 stand, sign-off's antenna check passes at both levels, and the
  partition's own GDS has no item.
* The proof of the hand-off netlists against release 1.0 is left out of
  ``make signoff``. The top's netlist differs from release 1.0's by the
  clock gate of the read holding register, and the partition's proof
  needs a release 1.0 build, which doubles the time of ``make signoff``.
  ``scripts/equivalence/run.py`` proved build O's partition netlist equal
  to release 1.0's with the diodes set aside (``runs/release-1.1.rst``).
* ``make handoff-sdc`` fails on the top's functional setup at the slow
  corner (section 3), 7.8 ps below sign-off, because the top's reference
  pin lies 7.4 ps from sign-off's register at that corner.
* DRC without the kit's extra rules and the density rules (section 3).
* ``upd_valid`` and ``frm_start`` keep 6.5 ns of the boundary in the
  partition and 3.5 ns at the top, because the partition's root gate sees
  the clock about 3 ns before the registers. A wake signal one cycle ahead
  would remove the exception at the cost of a partition port and an RTL
  change.
* Each supply tap of the top can be reached only from above, and the
  partition's abstract gives its pins inside its own obstruction
  (Integration Notes, section 11).
* Mutants that survive are each judged not observable under the
  specification, as the README lists. The crossbar's own bench catches the
  mask mutant that survives at the top.
* The README lists the rest.

6. Rebuilding and Sign-off
--------------------------

Release 1.1 was made in these steps:

1. Build O of ``release-1.1``, the flow and checks of both levels at main,
   then ``make handoff-views`` and a commit of ``views/`` and
   ``runs/signoff.csv`` (``23cfc42``).
2. ``make signoff SIGNOFF_RECORD=--record`` from an empty build folder in a
   clean clone at ``23cfc42`` (build P). It builds both levels to GDS with
   their ECOs, writes the views and the hand-off folders, runs both
   sign-off runs and the project's checks, and prints a summary. The
   ``rebuilt`` check passes only if the build repeats build O's views. The
   top's failed on the order of two Liberty timing groups, and the run was
   stopped.
3. The ordered hand-off Liberty and views committed (``08f3816``), and
   ``make signoff SIGNOFF_RECORD=--record`` run again at ``08f3816`` on
   build P's folder, whose stage stamps it keeps.
4. ``signoff run signoff/rast_part.toml -D variant=eco --release --out DIR``
   and the same for ``rast_top``, each into a folder of its own, on build
   P's folder.
5. ``make handoff-digests`` for the digests in the Integration Notes,
   and ``make test`` for CI.

To rebuild release 1.1, ``make signoff`` in a clean clone at ``08f3816``
suffices, since the views are committed; no build was made from an empty
folder at that commit itself.

Release 1.0 rebuilds from its own commit in a worktree beside the clone:

::

    git worktree add ../rast-1.0 26a0d82
    cd ../rast-1.0
    make signoff

Its hand-off netlists are then in ``../rast-1.0/build/handoff``, and
``make equivalence RELEASE_1_0_BUILD=../rast-1.0/build``, run in the
release 1.1 clone after ``make signoff``, proves the partition's netlist
against them. The top's proof fails there by design. Without
``RELEASE_1_0_BUILD``, ``make equivalence`` builds release 1.0 itself
under ``build/release-1.0``.

Release 1.0
===========

The text of this part is that of the release 1.0 notes. Where it cites the
Integration Notes, it means their version at commit ``fcf5c37``, which
describes release 1.0 with build K's digests and its power and IR tables.

Release 1.0 is commit ``26a0d82``. Its release build, build K of
``runs/release-1.rst``, was made by ``make signoff SIGNOFF_RECORD=--record``
from an empty build folder in a clean clone of that commit and gave SIGNOFF
PASS at both levels with every project check passing. ``signoff run
--release`` then gave SIGNOFF PASS at both levels on the same build.
``signoff/pending`` is empty. Every figure in these notes comes from build
K, unless a row names another run.

1. Release
----------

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
-----------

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
-----------------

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
----------------------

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
-------------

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
--------------------------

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
