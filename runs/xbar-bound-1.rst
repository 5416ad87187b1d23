.. ----------------------------------------------------------------------------
.. xbar-bound-1.rst
.. Crossbar wait bound and the round-robin mask mutant
.. ----------------------------------------------------------------------------

=====================================================
xbar-bound-1: Crossbar Wait Bound and the Mask Mutant
=====================================================

Each destination of the update crossbar serves three buffer heads
round-robin, and the plan bounds the wait (Design Plan, section 3): a head
that requests its destination is granted no later than the third cycle in
which the destination holds a credit. Sign-off's mutant check at the top
leaves one mutant of this arbiter alive in build K, as its report gives
it:

::

    4,all,survived,,"rtl/rast_update_xbar.sv:218: u_xbar.g_destination[2].mask_next[1]
        stuck at 0 in 'mask_next[k-1] | grant[destination][k-1]', ..."

With ``mask_next[1]`` held low, a grant to candidate 0 of destination 2
(partition 0, port 2) clears the whole mask, so candidate 0 wins whenever
it requests and candidates 1 and 2 wait. The raster does not depend on the
order of hits, so the top's ports show only a later update.

1. Assertion in the Top's Bench
===============================

An assertion that watches ``request``, ``credit_available`` and ``grant``
of each destination by hierarchical reference was added to a scratch copy
of ``tb/rast_tb.sv`` and was not committed. It counts, for each candidate,
the cycles with a credit in which its head requests and is not granted,
and fails past two. The results are given in the table below (``signoff run
signoff/rast_top.toml --only design,bench -j 4`` on the scratch copy).

================================== ===============================================================
Run                                Result
================================== ===============================================================
Bench on the RTL                   15 of 15 items passed, the bound held in every run
Bench with the mutation applied    6 of 11 runs failed (full_load, random_trace, core_reset,
                                   ctrl_reset, backpressure, golden), up to 14 passes in backpressure
Design check                       ``fail bench/inside: 3 places where the bench reaches inside the
                                   design: tb/rast_tb.sv:234 dut.u_xbar, ...``
================================== ===============================================================

The assertion catches the mutant, but sign-off's design check fails any
bench that reaches inside the design, so it cannot stand in the top's
bench. A bench of the same top listed as an extra bench would not count at
a release and would still reach inside, so none was tried.

2. Crossbar Bench
=================

``tb/rast_xbar_tb.sv`` instantiates ``rast_update_xbar`` alone with the
top's parameters (6 lanes, 12 sources, queue depth 8) and checks the bound
at the crossbar's own ports. Every source offers a word in every cycle
after reset, each word tagged with its source and sequence number. The
bench follows each source's buffer from ``src_valid`` and ``src_ready``,
takes the grant of cycle c - 1 from ``upd_valid`` in cycle c, and counts
the credits of each destination from the updates it has seen and the
credits it has returned two cycles earlier, because the crossbar registers
``upd_credit``. It also fails on a word that leaves in the wrong order, to
the wrong destination or without a credit, and on a destination that never
saw two heads at once. The four phases of 5,000 cycles are listed in the
table below.

===== ====================================== ===============================
Phase Words                                  Credits returned a cycle
===== ====================================== ===============================
0     every word to partition 0              30%
1     70% to partition 1, the rest random    20%, 40% or 60% by destination
2     random                                 95%
3     random                                 10% to 90%, drawn every cycle
===== ====================================== ===============================

``make xbar-bound`` runs it in Icarus Verilog with the kit's clock-gate
model, in 15 s. It is part of ``make test`` and ``make signoff``. The
results are given in the table below.

================================== ======================================================
Run                                Result
================================== ======================================================
RTL                                ``XBAR BOUND PASS: 20000 cycles, every head granted
                                   within 2 passes``, the longest wait 2 at each of the
                                   16 destinations, 1,314 to 4,521 contended cycles each
Mutation applied (``--swap``)      ``XBAR BOUND FAIL: 1859 errors, first at cycle 4:
                                   head 0 of source 6 passed over in 3 cycles with a
                                   credit at destination 2``, longest wait 1,515
================================== ======================================================

The mutation was applied to a copy in ``build/checks/xbar_bound_trial``
(``if (destination == 2) mask_next[1] = 1'b0;`` after the mask loop) and
given with ``python3 scripts/xbar_bound/run.py --swap
rtl/rast_update_xbar.sv=COPY``.

3. What Remains
===============

Sign-off draws its mutants in the top's RTL and runs only the top's bench
against them, so its report still lists the mask mutant as a survivor, and
the README keeps it in the open list. The crossbar bench is not among
sign-off's benches and adds nothing to its coverage or mutant figures. The
top's bench, the RTL and the draw are unchanged, and ``signoff run
signoff/rast_top.toml --only bench,mutants -j 4`` at this commit gave what
build K gave, in 261 s:

::

    PASS  mutants      2 of 2 items passed, 261 s
        note: survivor 4 (all): rtl/rast_update_xbar.sv:218: u_xbar.g_destination[2].mask_next[1] stuck at 0 ...
        note: survivor 31 (all): rtl/rast_lane.sv:322: g_lane[5].u_lane.merge_high_any is never reset

That is 28 of 30 caught over all modules (two more proved equivalent, one
set aside by rule) and 20 of 20 in control logic.
