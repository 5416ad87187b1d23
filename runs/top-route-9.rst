.. ----------------------------------------------------------------------------
.. top-route-9.rst
.. First builds toward release 1.1
.. ----------------------------------------------------------------------------

=====================================
top-route-9: First Builds Toward 1.1
=====================================

Builds L, M and N took release 1.0's build K forward with the changes of
release 1.1 on main: the SRAM address diodes in the partition's ECO, the
rewritten partition timing model, the near-limit diodes and the new shift
constraints in the top's ECO, and the repeatable GDS and SPEF. Each started
from a copy of build K's folder, so only the stages whose inputs changed ran
again. Neither is a release build, and no view in ``views/`` comes from
them.

1. Stages Run Again
===================

The stage digests of build M are compared with build K's in the table
below. Each stage named as equal wrote the same databases byte for byte.

=================== ================================= ======================================
Level               Equal to build K                  Run again, and why
=================== ================================= ======================================
``rast_part``       synthesis to final (stages 1-8)   ECO (9): 80 ``sg13g2_antennanp`` at the
                                                      SRAM address pins, in ``eco.tcl``
``rast_top``        synthesis to placement (1-4)      clock tree to ECO (5-9): the
                                                      partition's final views changed
                                                      (timing model), and the ECO's diodes
                                                      and shift constraints
=================== ================================= ======================================

2. Partition
============

Build L ran the partition's ECO alone (5 minutes on 8 threads) and its
whole sign-off run on the result
(``signoff run signoff/rast_part.toml -D variant=eco``). Every check
passed but two that were expected to fail: ``rebuilt``, since ``views/``
holds release 1.0's views, and ``record``, since the new shift
constraints time 13,464 endpoints (10,916 in release 1.0) with one
exception in place of two. DRC took 15 minutes and passed, LVS passed.

====================== ================ =================
Figure                 Build K          Build L
====================== ================ =================
Setup, slow            +0.355 ns        +0.348 ns
Hold, fast             +0.046 ns        +0.046 ns
Shift setup, slow      +18.079 ns       +16.352 ns
Utilization            53.27%           53.28%
IR drop                0.043%           0.043%
DRC                    0                0
====================== ================ =================

The stricter antenna deck found no item in build L's partition GDS, where
it found six gate shapes in build K's (``make antenna-strict-part``).

3. Top
======

Build L's top ECO stopped in its first pass:

::

    ECO reset path to the partitions held to 4.477 ns
    u_part_nw/rst_n (rast_part)             3.16    4.38   -1.22 (VIOLATED)
    [ERROR GRT-0703] No segment was found in the routing that connects to the pin position.
    Error: eco.tcl, 374 GRT-0703

The ECO holds the path from the reset synchronizer to each partition's
``rst_n`` to the partition's 5.0 ns budget, and the timer takes the
model's recovery arc off that budget. The new model gives that arc with
the partition's OCV and the slow corner's capacitance (1.343 ns at slow,
against 0.784 ns), so the same path now reads 1.22 ns short, although it
reaches the pin at 4.70 ns after the mean arrival, inside the budget. The
setup repair then rebuffered the reset net, and the incremental global
route stopped on a pin it could not find. The constraint now counts the
recovery twice and should be dropped, since the model carries it.

Build M ran with the final clock-to-output tables of the model, which
changed the partition's views again, and so its top ran from the clock
tree once more. Its ECO passed without the error, with the figures below
from the ECO's own session (extracted parasitics, slow and fast corners).

====== ============ =========== ============ ===================
Pass   Setup (ns)   Hold (ns)   Recovery     Within 10% of slew
====== ============ =========== ============ ===================
eco_1  -0.008       +0.050      +1.524       125
eco_2  +0.052       +0.051      +1.588       125
eco    +0.061       +0.055      +1.670       125
====== ============ =========== ============ ===================

The last pass reached +0.061 ns of setup, where build K's reached
+0.230 ns with the same 0.2 ns target. Its setup figure includes the
reset budget above, which counts the recovery twice. In every pass
``repair_design`` found 125 nets within its 10% slew margin and mended
none, where build K's found none. No pin was over its limit:
``report_check_types -max_slew -violators`` on the last pass's database
with its source extraction gave nothing at the slow or the fast corner.
The new ``max_transition`` of the partition's inputs (0.30 ns at slow,
0.12 ns at fast) is the likely source; the nets were not listed. 

The top's sign-off run on build M (``make top-signoff-eco``) passed 26
checks, among them slack, electrical, constrained, exceptions, sdc,
clocks, antenna, routing, frozen, equiv and gatesim. It failed
``rebuilt`` and ``record`` as expected, and power, ir, drc, lvs and
levels stopped at once, because the partition's sign-off report of build
M did not exist yet:

::

    error run: macro.report: there is no file build/rast_part/signoff_eco/report.json
    figures: ... setup_slack_ns=0.21033 hold_slack_ns=0.051218 timed_endpoints=42671 exceptions=13

Setup is +0.210 ns against +0.229 ns in release 1.0, and hold +0.051 ns
as before. Once the partition's own run had written its report (30 checks
passed, ``rebuilt`` and ``record`` failed as in build L), the five checks
ran again (``--only power,ir,drc,lvs,levels``): power, ir, lvs and drc
passed (DRC in 38 minutes), and levels failed only because the
partition's run fails ``rebuilt`` and ``record``:

::

    PASS  drc          3 of 3 items passed, 2263 s
    FAIL  levels       0 of 1 items passed, 0 s
            fail rast_part: build/rast_part/signoff_eco/report.json says FAIL

Every check of both levels on build M therefore passes but ``rebuilt``,
``record`` and, through them, ``levels``. The hand-off SDC of build M, read alone with the per-corner
SPEF (``make handoff-sdc``), gave every row of the top within 3.8 ps of
that run; the partition's rows wait for its report too. The merged GDS
held each of its 227 library cells once and the partition four times, and
the top's LEF had no pin under an obstruction (``make top-handoff``). The
stricter antenna deck found no item in build M's partition GDS nor in its
top GDS (``make antenna-strict``), where it found two top gate shapes at
200.4 in build K's: the near-limit diodes of the top's ECO cover them.

Build N repeated build M's top ECO from the same routed database with the
ECO's reset budget taken out, as the reasoning above suggests. Its passes
ended at +0.058, +0.068 and +0.057 ns in the ECO's session, and sign-off
timing (``--only slack,electrical,constrained``) gave setup +0.193 ns and
hold +0.053 ns, against +0.210 and +0.051 ns for build M. The budget
costs nothing that sign-off sees, so it was left in the flow. Build O of
``release-1.1`` took it out, since there it stopped the ECO.

No layout picture was made of builds L to N.

4. What Follows
================

The next session lists the 125 nets near the slew limit, to see whether
the model's input limit binds the top's repairs and costs the top's setup
(+0.210 ns against +0.229 ns), and then makes the release build. Only after a build that passes
both sign-off runs are the views committed, and the release build made
from an empty folder at that commit.
