.. ----------------------------------------------------------------------------
.. release-1.1.rst
.. Builds of release 1.1, its sign-off and release runs
.. ----------------------------------------------------------------------------

=====================================================
release-1.1: The Builds of Lairg-RAST 1.1
=====================================================

Release 1.1 carries the fix of the control port's read holding register
(commit ``86d900b``), its bench run ``core_reset_read``, and the changes
made on main since release 1.0 (the README lists them). The top's RTL
changed, so both levels were built again from an empty build folder on a
machine that held no earlier build. Build O took main from the fix to
views that pass every check but ``rebuilt`` and ``record``, its views and
figures were committed, and build P, the release build, repeated it from
an empty build folder in a clean clone at the release commit.

1. Build O
==========

Build O ran in one build folder from 23:42 UTC on 2026-12-23, each level's
flow in a session of its own (``make part-views-final``, ``make
top-place``, ``make top-views-final``). The partition was built from
commit ``86d900b``; its inputs did not change after it.

1.1 Partition
-------------

The partition reached its ECO in 20 minutes. A worktree of ``26a0d82``
built the partition of release 1.0 on the same machine to its ECO and
hand-off netlist. The stage digests of the two builds are equal at every
stage from synthesis to the routed GDS stage, and differ at the ECO, whose
script now places the 80 diodes at the SRAM address pins. The release 1.0
netlist rebuilt there has the digest that ``scripts/equivalence`` holds for
release 1.0, and ``scripts/equivalence/run.py --level rast_part`` proved
build O's hand-off netlist equal to it with the diodes set aside:

::

    miter: i/o = 2941/    1  lat =    0  and =      0  lev =  0
    UNSATISFIABLE  Time =     0.01 sec
    proved in 17 s
    EQUIVALENCE PASS rast_part

The partition's sign-off run (``make part-signoff-eco
SIGNOFF_RECORD=--record``) passed 30 checks with setup +0.348 ns and hold
+0.046 ns, as build L of ``top-route-9``. It failed ``record``, whose
pending row no longer had a miss under it, and ``rebuilt`` was open on the
views of release 1.0. DRC took 770 s.

1.2 Top
-------

The top was synthesized from the fixed RTL and placed beside the
partition's routing, and routed once the partition's final views existed.
Its routed database read setup -0.23 ns (TNS -0.31 ns) in the flow's final
report, with no global-route overflow. The ECO then took four attempts,
each started again from the routed database.

======= ==================================================== =====================================
Attempt ECO script                                           Result
======= ==================================================== =====================================
1       reset budget into the partitions (as in build M)     budget read -1.20 ns at ``u_part_nw/rst_n``,
                                                             first pass stopped on GRT-0703
2       budget dropped                                       reset path read -0.34 ns at
                                                             ``u_part_se/rst_n``, first pass stopped
                                                             on GRT-0703
3       15 reset buffers sized to ``sg13g2_buf_8``, their    reset path +0.41 ns, first pass
        27 nets kept from the repairs                        stopped on GRT-0703 at
                                                             ``u_frame.lead[1]``
4       buffer removal left out of the first pass            three passes completed
======= ==================================================== =====================================

The ECO's budget on the reset path was written when the partition's view
had no recovery arc on ``rst_n``. The model of release 1.1 carries that
arc (1.343 ns at the slow corner), so the budget counted the recovery twice
and read -1.20 ns on a path inside it, as in build L. Without it the reset
path was a true miss, since the top's reset synchronizer is clocked 8.05 ns
after the clock port and its net crosses the die to the four partitions
through two ``sg13g2_buf_2`` at 0.40 ns of slew:

::

    u_core_reset_sync.held$_DFF_PN0_/CLK (sg13g2_sdfrbpq_1)        8.05
    fanout3530/X (sg13g2_buf_2)                       0.23  0.30  10.51
    fanout3505/X (sg13g2_buf_2)                       0.40  0.47  10.98
    u_part_se/rst_n (rast_part)                                   11.76

In each of the first three attempts the first move of the setup repair
stopped the incremental global route:

::

    0* | 0 | 0 | 0 | 0 | 0 | +0.0% | -0.140 | -391.7 | -0.3 | 6 | u_frame.lead\[1\]$_DFFE_PN0P_/D
    [ERROR GRT-0703] No segment was found in the routing that connects to the pin position.

The repair's first move is buffer removal, which merges two routed nets
into one, and the passes that only resize had never stopped. With buffer
removal left out of the first pass as well, all three passes completed.
The ECO's own session (extracted parasitics) read:

====== ============ =========== ============ ===========
Pass   Setup (ns)   Hold (ns)   Recovery     Removal
====== ============ =========== ============ ===========
before -0.337       -0.146      +1.321       +0.343
eco_1  -0.060       +0.060      +1.952       +0.343
eco_2  +0.076       +0.062      +1.946       +0.344
eco    +0.274       +0.062      +1.967       +0.343
====== ============ =========== ============ ===========

The first ``make top-handoff`` then stopped in the hand-off SDC's own
check, which took the clock buffer ``clkbuf_0_u_xbar.g_source[3].head_clk``
that it had chosen as the reference pin for a ``source`` command. The check
now matches the word only as a command (commit ``476135b``), and the next run
wrote both levels' folders. A line with a ``source`` command, at the start
or after ``[``, ``;`` or ``{``, still fails it (checked in ``tclsh`` on
four lines). The merge check passed with 143,639 shapes and 249,818
instances of the partition and each of the 227 library cells once, and no
pin of the top's LEF lies under an obstruction (286 pins).

1.3 Sign-off and Checks
-----------------------

The top's sign-off run (``make top-signoff-eco SIGNOFF_RECORD=--record``)
passed 30 checks, DRC and LVS among them, and wrote the top's figures to
``runs/signoff.csv``:

::

    figures: ... synth_cells=22544 die_area_um2=1.6549e+07 ... power_mw=96.278 period_ns=10
             setup_slack_ns=0.2647 hold_slack_ns=0.062051 timed_endpoints=42673 exceptions=13 ...
    SIGNOFF FAIL rast_top (not signed off): 30 passed; failed: record; open: rebuilt, levels; not applicable: faults

``record`` failed on its obsolete pending row, ``rebuilt`` was open on the
views of release 1.0, and ``levels`` on the partition's run, which failed
only ``record`` and ``rebuilt``. Setup is +0.265 ns against +0.229 ns in
release 1.0, and hold +0.062 ns against +0.051 ns. The worst drop at
sign-off is 0.89% on VDD at ``delaybuf_76_clk`` (0.78% in release 1.0).

The project's checks on build O are given in the table below.

======================= ======== ==================================================
Check                   Verdict  Figures
======================= ======== ==================================================
``scan-shift-part``     PASS     4 chains
``scan-shift-top``      PASS     20 chains, 621/619 a partition chain
``floorplan-figures``   PASS     52.44% placed, 53.28% routed, channels 39.84 um
``gate-latency``        PASS     7 cycles
``power-workloads``     PASS     97.866 mW full load, 39.20% partial, 8.80% and
                                 0.05% idle
``gated-share``         PASS     99.73% of 15,769 flops
``power-table``         PASS
``ir-drop``             PASS     top 0.983% on VDD, sum at 1.25 x 1.283%, after
                                 the SPEF comparison was mended (below)
``antenna-strict-part`` PASS     no item
``antenna-strict-top``  FAIL     two gate shapes at 205.7
``flat-timing``         FAIL     hold -0.064 ns at ``smp_valid``, two model rows
                                 over 20 ps
``handoff-sdc``         FAIL     23 of 24 rows within 2.0 ps; the top's slow setup
                                 7.8 ps below sign-off
======================= ======== ==================================================

``ir-drop`` compared the digest of the SPEF that the power runs read, the
final views' copy, with the database's own SPEF, and the views' copy has
its date line blank since release 1.1. The check now blanks the date line
of the database's SPEF before it takes the digest (commit ``af66e0f``); a
SPEF with one changed line still differs. Run again, it passed with the
same figures.

``antenna-strict-top`` found two gate shapes of the same net at
(2131.405, 1324.015) and (2131.405, 1325.980) um, within ``u_part_sw``
below its pin edge, reached from the top's Metal4:

::

    Ant.b  cell rast_top   gate at (2131.405, 1324.015) um  ratio  205.7 at Metal4,  205.7 at Metal4 (4 layers)
    ANTENNA rast_top FAIL: 2 gates in 8 items over a ratio of 200 or of another rule

The sign-off tool's notes let a ratio up to 220 stand, and sign-off's
antenna check passed at both levels. The net was not traced, so no diode
was added, and the item stands in ``signoff/pending``.

``flat-timing`` failed on one path and two model rows:

::

    FLAT FAIL: negative slack func fast hold overall -0.064 ns, smp_valid to u_fifo.event_sample$_DFF_PN0_/D
    FLAT FAIL: model optimistic by more than 20 ps: func slow hold frm_data at u_part_nw: model +2.788 ns, flat +2.707 ns
    FLAT FAIL: model optimistic by more than 20 ps: func slow hold upd_credit at u_part_ne: model +0.869 ns, flat +0.769 ns

The path from ``smp_valid`` is a port path of the top, which sign-off
times from the top's registers' mean arrival and the flat session from
that of both levels, so sign-off's hold of +0.062 ns covers it and flat
timing does not. The two model rows are the hold of partition outputs,
where the model's clock-to-output reads later than the flat path; the
cause was not traced. The setup rows of ``upd_valid``, ``upd_weight`` and
``dft_scan_en`` that were over the bound on build K's top now read the
model pessimistic. Flat setup is +0.273 ns, boundary paths +0.587 ns.

``handoff-sdc`` ran before the top's sign-off report existed. Run again
after it, every row was within 2.0 ps of sign-off but one:

::

    rast_top   func   slow   setup        +0.2569       +0.2647            -7.8  miss
    FAIL rast_top_func_slow: setup +0.2569 ns against sign-off +0.2647 ns

The hand-off SDC give the port budgets against one pin of the clock
network, the pin whose arrival lies nearest sign-off's register at the slow
and the fast corner at once. For the top's ``clk`` of build O that pin is
``clkbuf_0_u_xbar.g_source[3].head_clk/X``, 7.4 ps after sign-off's
register at slow and 0.7 ps at fast, and no pin came nearer at both. The
worst setup path at slow is a port path, so the SDC reads it 7.8 ps
pessimistic. Separate reference pins for the ``-max`` and ``-min`` delays
would follow sign-off at slow and fast alike; they were not tried, since
the views were already committed for build P.

2. Build P
==========

Build P is ``make signoff SIGNOFF_RECORD=--record`` from an empty build
folder in a clean clone at ``23cfc42``, started at 03:07 UTC on
2026-12-24. The partition reached its final views at 03:43 and passed its
sign-off run:

::

    SIGNOFF PASS rast_part-eco: 30 passed; not applicable: lock, levels, faults, record

``lock`` had nothing to judge, because the clean clone had no lock folder
beside it; one was linked in before the release runs, where it passed. The
run wrote the same figures as build O to ``runs/signoff.csv``, so the file
did not change. The top reached its final views at 05:17, with every stage
database equal to build O's but the global route (section 4), and the
hand-off folders of both levels were equal to build O's file by file but
the top's three Liberty views. The top's sign-off run failed ``rebuilt``
on them:

::

    FAIL  rebuilt      3 of 6 items passed, 0 s
        fail views/rast_top/rast_top_slow.lib: 12 entries differ from build/handoff/rast_top/rast_top_slow.lib:
        rast_top/dft_scan_en/timing/related_pin (clk against ctrl_clk), ...

The top's ``dft_scan_en`` is timed against ``clk`` and ``ctrl_clk``, and
``write_timing_model`` wrote its two timing groups of each kind in the
order ``clk``, ``ctrl_clk`` in build O and the other way in build P. The
groups are equal once put in one order. The run was stopped at 05:31 with
27 checks passed, ``rebuilt`` failed and DRC, LVS and the project's
checks after the hand-off not finished. Before it, ``xstate``,
``xbar-bound`` and ``scan-shift-part`` had passed.

``flow/common/liberty_order.py`` now writes each pin's timing groups in
the hand-off Liberty in the order of related pin and timing type, in the
places they held, and leaves every other line as it was (commit
``08f3816``). It gives build O's and build P's Liberty views of both levels
byte for byte equal, OpenSTA reads its output, and it fails on a group
that is not closed. ``make part-handoff top-handoff`` on build O wrote the
ordered views that ``08f3816`` commits. No stage input changed, so the
stage stamps of build P stand for ``08f3816`` too.

``make signoff SIGNOFF_RECORD=--record`` then ran again at ``08f3816`` in
build P's folder from 05:32. Every flow stage was taken from its stamp,
and the hand-off folders, both sign-off runs and every project check ran
again:

::

    PASS  part-views-final
    PASS  part-signoff-eco
    SIGNOFF PASS rast_part-eco: 31 passed; not applicable: levels, faults, record
    PASS  top-views-final
    PASS  top-handoff
    PASS  top-signoff-eco
    SIGNOFF PASS rast_top: 32 passed; not applicable: faults, record
    FAIL  antenna-strict-top
    PASS  xstate
    PASS  xbar-bound
    PASS  scan-shift-part
    PASS  scan-shift-top
    PASS  floorplan-figures
    PASS  gate-latency
    PASS  power-workloads
    PASS  gated-share
    PASS  power-table
    PASS  ir-drop
    PASS  antenna-strict-part
    FAIL  flat-timing
    FAIL  handoff-sdc
    16 passed, 3 failed

It ran from 05:32 to 06:49 UTC, 77 minutes, with the top's release run
beside its top sign-off run. Both sign-off runs passed, and every project
check but the three that ``signoff/pending`` lists, whose figures equal
build O's (section 1.3). ``runs/signoff.csv`` did not change. Build P's
hand-off folders equal build O's file by file once the Liberty is ordered,
and ``make handoff-digests`` gives the digests of the Integration Notes,
section 2.


3. Release Runs
===============

Both release runs were made in build P's folder at ``08f3816``, each into
a folder of its own:

::

    signoff run signoff/rast_part.toml -D variant=eco --release --out .../release/part
    signoff run signoff/rast_top.toml -D variant=eco --release --out .../release/top

The partition's release run gave ``SIGNOFF PASS rast_part-eco: 32 passed;
not applicable: levels, faults`` in 6 min 34 s, and the top's gave
``SIGNOFF PASS rast_top: 33 passed; not applicable: faults`` in 30 min
38 s (DRC 1,827 s, run beside the top's sign-off run of ``make signoff``).
Each passed ``record`` against ``runs/signoff.csv`` (20 figures of the
partition, 21 of the top), ``rebuilt`` against the ordered views, and
``lock``, for which the lock folder was linked beside the clean clone. No
``[[fault]]`` is listed, so ``faults`` had nothing to judge. A release run
of the partition at ``23cfc42``, before the Liberty order was fixed, had
also passed 32 checks.

The sign-off runs note what they did not check, as in release 1.0: DRC
ran without the kit's extra rules and without the density rules at both
levels, the top's DRC and LVS read the partitions and the SRAM as black
boxes, and power activity comes from a run without cell delays.

4. Stage Digests
================

Each stage stamp holds the SHA-256 digest of the databases that its stage
wrote. Build P's stamps are compared in the table below with build O's and
with release 1.0's (``cmp`` of the stamp files). Release 1.0's build
folders did not survive on this machine, so its partition was built again
from ``26a0d82`` in a worktree to its hand-off netlist, which has release
1.0's committed digest. No stage of release 1.0's top was built again.

============================== ================ ================ ================
Stage                          Partition, O     Partition,       Top, O
                                                release 1.0
============================== ================ ================ ================
Synthesis                      equal            equal            equal
Floorplan                      equal            equal            equal
Global placement               equal            equal            equal
Placement                      equal            equal            equal
Clock tree                     equal            equal            equal
Global route                   differs          differs          differs
Detailed route                 equal            equal            equal
Final (GDS stage)              equal            equal            equal
ECO                            equal            differs          equal
============================== ================ ================ ================

Against release 1.0 the partition changes at its ECO, whose script places
the 80 diodes at the SRAM address pins; its earlier stage inputs are those
of release 1.0, and build O's databases equal the worktree's at every
earlier stage. Every stage of the top has other inputs than
release 1.0's: synthesis reads the fixed ``rast_regs``, and the clock tree
and later stages read the partition's rewritten model, so no stage of the
top can equal release 1.0's.

The global route databases of build P differ from build O's at both
levels, and the partition's also from the worktree's, which equals build
O's. The detailed route that reads each wrote the same database in every
build, as for the top's global route of builds I, J and K of release 1.0.
The difference was not traced further.
