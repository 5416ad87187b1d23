.. ----------------------------------------------------------------------------
.. scan-enable-1.rst
.. Scan enable timed in shift mode
.. ----------------------------------------------------------------------------

==============================================
scan-enable-1: Scan Enable Timed in Shift Mode
==============================================

In release 1.0 both levels held ``dft_scan_en`` by case analysis in every
sign-off mode, at 0 in ``func`` and at 1 in ``shift``. Its switch between
shift and capture, the scan-enable tree and the capture paths at the test
clock were therefore timed in no mode, and the partition's flow kept a
multicycle path on ``dft_scan_en`` that no proof covered. The shift
constraints of both levels now leave ``dft_scan_en`` free as a data input
with the 16 ns shift budget (commit ``4a57cef``). This record gives the
sign-off timing of build K's ECO databases (``release-1``) with the new
constraints, the proof of the partition's multicycle path, and the check of
the sign-off tool that the top's constraints now fail.

1. Constraints
==============

The changes are listed in the table below. The functional constraints are
unchanged.

============================= ==================================================
File                          Change
============================= ==================================================
``rast_part_shift.sdc``       case analysis on ``dft_scan_en`` removed. Its
                              16 ns input delay was already among the scan
                              ports.
``rast_top_shift.sdc``        case analysis on ``dft_scan_en`` removed,
                              ``dft_test_mode`` still at 1. ``dft_scan_en``
                              takes 16.0 ns against ``clk`` and, with
                              ``-add_delay``, against ``ctrl_clk``. Two false
                              paths through the port between the clocks.
============================= ==================================================

At the top ``dft_scan_en`` reaches the registers and clock gates of both
clocks. Timed against ``clk`` alone, the 57 endpoints on ``ctrl_clk`` fell
under the 10 ns bound on crossings, which counts the 16 ns input delay and
the 7.8 ns latency of the reference register, and missed by 18 ns:

::

    fail setup/shift/slow_1p08V_125C: -18.013 ns (at least 0), dft_scan_en to u_ctrl.ctrl_rdata[27]$_DFF_PN0_/SCE; 57 of 18335 endpoints miss, by 983.7 ns in all

A bound of that kind cannot be met by any port with the 16 ns budget, and
the limits allow no bound over 10 ns. The port is therefore given the
budget against each clock. A first form cut the paths counted from one
clock and caught by the other clock's registers with two false paths,
which failed the ``constrained`` check (section 5). In the form that was
kept, the two 10 ns bounds between the clocks start at the registers of
their launching clock (``-from [all_registers -clock ...]``), so the
scan-enable paths between the clocks are timed as 40 ns paths, and the
clock-wide ``set_false_path -hold`` between the clocks, which was there
before, cuts their hold. Every register-launched crossing keeps its 10 ns
bound.

2. Timing on Build K
====================

Both levels' ECO databases were copied from build K and timed with

::

    signoff run signoff/rast_part.toml -D variant=eco --only timing --out build/so_part
    signoff run signoff/rast_top.toml -D variant=eco --only timing --out build/so_top

The partition passed all eight timing checks. At the top the slack, clocks,
electrical, sdc and exceptions checks passed, and ``constrained`` failed
(section 5). The worst slack in ``shift`` over all paths is compared with
build K's own sign-off in the table below. ``func`` is unchanged at both
levels (partition +0.355 and +0.046 ns, top +0.229 and +0.051 ns).

========== ========== ================== ========== ================= ==========
Level      Corner     Setup, release 1.0 Setup, new Hold, release 1.0 Hold, new
========== ========== ================== ========== ================= ==========
partition  slow       +18.079            +16.355    +0.139            +0.139
partition  typical    +20.287            +19.362    +0.090            +0.090
partition  fast       +21.520            +21.062    +0.046            +0.046
top        slow       +1.602             +1.602     +0.224            +0.224
top        typical    +5.034             +5.034     +0.119            +0.119
top        fast       +6.890             +6.890     +0.051            +0.051
========== ========== ================== ========== ================= ==========

The partition's worst setup is now the scan enable at the root clock gate,
through six ``sg13g2_buf_1`` of its fan-out tree (3.94 ns from the port).
The root gate sees the clock 3.1 ns before the registers whose mean the
budget counts from:

::

    +16.355 dft_scan_en -> u_root_gate.u_gate/SCE (clock gating setup; input external delay 16.000, arrival 23.072, required 39.427)
    +17.014 dft_scan_en -> g_bank[2].u_bank.u_gate.u_gate/SCE

At the top the worst path from ``dft_scan_en`` ends at a partition's pin,
whose Liberty setup time is 3.735 ns at the slow corner:

::

    +11.972 dft_scan_en -> u_part_se/dft_scan_en (3.55 ns through the spine's buffers; library setup time 3.735)
    +12.332 dft_scan_en -> u_part_ne/dft_scan_en

The paths from ``dft_scan_en`` alone are given in the table below. They
come from OpenROAD sessions set up as sign-off's, with its libraries,
extraction and constraints, which read the same worst slack as sign-off. The top's endpoints are 5,899 on
``clk``, the four partition pins among them, and 57 on ``ctrl_clk``.

========== ======= ========== ========== ======================================
Level      Corner  Setup (ns) Hold (ns)  Worst hold endpoint
========== ======= ========== ========== ======================================
partition  slow    +16.355    +1.615     ``u_sort.g_port[2].order_q[6]`` SCE
partition  typical +19.362    +0.869     as slow
partition  fast    +21.062    +0.504     as slow
top        slow    +11.972    +1.048     ``u_ctrl.u_reset_sync.meta`` SCE
top        typical +16.487    +0.614     as slow
top        fast    +19.008    +0.320     ``u_regs.steps_q[1]`` SCE
========== ======= ========== ========== ======================================

On ``ctrl_clk`` alone the top's worst is +19.230 ns for setup (slow) and
+0.368 ns for hold (fast), both at ``u_ctrl``. Flat timing in ``shift``
(``scripts/flat_timing/run.py`` on the same netlists and extraction) gave
FLAT PASS, with the boundary setup into ``u_part_se`` at +11.632 ns (slow)
against +11.975 ns in the partition's view, which is 0.343 ns optimistic on
this new path. Hold in flat ``shift`` is as before (+0.001 ns at ``rst_n``,
fast corner).

3. The Partition's Multicycle Path
==================================

The partition's flow, but not sign-off, reads a multicycle path of 4 for
setup and 3 for hold from ``dft_scan_en``. Its justification is in the
Design Plan, section 10, and was checked against ``shift`` in sessions on
the partition's ECO database with the functional constraints read as the
flow reads them (no ``SIGNOFF_MODE``). The worst paths from
``dft_scan_en`` are compared in the table below.

======= ======================== ================== ======================== ==================
Corner  Setup, flow's multicycle Setup, ``shift``   Hold, flow's multicycle  Hold, ``shift``
======= ======================== ================== ======================== ==================
slow    +27.355                  +16.355            +1.615                   +1.615
fast    +32.062                  +21.062            +0.504                   +0.504
======= ======================== ================== ======================== ==================

The hold checks are equal, so the hold multiplier of 3 returns the check to
the launch edge exactly as ``shift`` times it. Setup is 11.000 ns apart at
both corners, which is the difference between the functional input delay
(5.0 ns) and the shift budget (16.0 ns), since both put the capture edge at
40 ns. The multicycle path is therefore sound for hold and looser than
``shift`` for setup. Because it is read only by the flow, and ``shift``
holds every path from ``dft_scan_en`` to the specified budget at sign-off,
it is kept.

4. Exceptions
=============

The exceptions on ``dft_scan_en`` are listed in the table below with the
endpoints that sign-off's audit counts at the slow corner, in the form of
the exceptions table of ``top-route-8``, section 5.

=============================== ============ ========== ================================ ==========================================
Exception                       Kind         Endpoints  Justification                    Covered by
=============================== ============ ========== ================================ ==========================================
top func:36, ``dft_scan_en``    case         0          Plan 10, Interface 2             mode setting (sign-off only), unchanged
top shift, 10 ns bounds       max delay    register   Plan 10: the handshake crossing  ``constrained`` and ``slack`` in
between the clocks, now                      launched   (unchanged reason); the bound    ``shift`` (section 5)
``-from [all_registers ...]``                only       starts at registers so that
                                                        ``dft_scan_en`` keeps 40 ns
part func:27, ``dft_scan_en``   case         0          Plan 10                          mode setting (sign-off only), unchanged
part func:31 and 32, multicycle multicycle   not read   Plan 10: ``dft_scan_en``         ``shift`` at sign-off, and the
4 and 3 from ``dft_scan_en``                 at         changes only under the test      comparison of section 3
                                             sign-off   clock
=============================== ============ ========== ================================ ==========================================

The case analysis on ``dft_scan_en`` in ``shift`` is removed at both levels.

5. Crossing Bounds
==================

With the two false paths the top's ``constrained`` check failed in
``shift``, because they left crossing paths without a bound:

::

    FAIL  constrained  18 of 19 items passed, 109 s
            fail crossings/shift: clk to ctrl_clk: no bound on the paths to u_ctrl.ctrl_ack$_DFFE_PN0P_/SCE, u_ctrl.ctrl_rdata[0]$_DFF_PN0_/SCE and 55 more; ctrl_clk to clk: no bound on the paths to g_lane[0].u_lane.active$_DFFE_PN0P_/SCE, g_lane[0].u_lane.current_backward$_DFFE_PN0P_/SCE and 5897 more

The false paths were removed and the two ``set_max_delay`` bounds between
the clocks were given ``-from [all_registers -clock ...]`` in place of
``-from [get_clocks ...]``. The scan-enable paths between the clocks are
then timed as 40 ns setup paths. On build K's top ECO database

::

    signoff run signoff/rast_top.toml -D variant=eco --only sdc,constrained,exceptions,timing --out build/so_top_y

passed every check it ran (constrained 19 of 19 items, exceptions 3 of 3,
sdc 23 of 23, slack 42 of 42), with setup +0.229 ns and hold +0.051 ns as
before.

The sign-off figures that the record check compares change with the new
constraints. Timed endpoints rise from 10,916 to 13,464 at the partition
and from 36,714 to 42,670 at the top. The partition's exceptions fall from
2 to 1, and the top's count 13 with 7,092 excepted endpoints in place of 14
and 1,136.

6. Flow and Stages
==================

The top's ECO stage hashes ``constraints/rast_top_shift.sdc``, because
``eco_shift.tcl`` lists the scan data and reset pins that miss hold in
``shift``. A rebuild therefore reruns the top's ECO and everything after it.
Its query was repeated on the source databases of build K's three ECO
passes with both constraint files. With release 1.0's constraints it wrote
build K's own lists. With the new ones it lists the same pins (133, 73 and
2), some slacks differ by 0.1 ps, and in the first pass two neighbouring
pins change places in the list, so their delay cells can take each other's
number. The partition's
shift constraints are in no stage's hash. They are read by ``make ci-flow``,
which gave CI PASS in ``shift`` on build K's placed partition, and copied
into the hand-off folder. The committed shift SDC views of both levels are
not renewed here.
