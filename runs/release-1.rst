.. ----------------------------------------------------------------------------
.. release-1.rst
.. Release build of release 1.0, its sign-off and release runs
.. ----------------------------------------------------------------------------

=====================================================
release-1: The Release Build of Lairg-RAST 1.0
=====================================================

Build I of ``top-route-8`` was signed off at commit ``d827680``, and its
views were committed after it, so its sign-off runs had nothing to compare
them with. This record gives the release build: ``make signoff
SIGNOFF_RECORD=--record`` from an empty build folder in a clean clone at
commit ``26a0d82`` (build K), which holds build I's views, then ``signoff
run --release`` at both levels on the same build folder, and a probe of
the antennas with the stricter deck that the sign-off tool's notes give.

1. Build K
==========

Build K ran from 01:09 to 03:28 UTC, 138 minutes on this 15-core
machine, with the antenna probes of section 4 and the release runs of
section 3 beside it for part of the time. No other build ran. The summary
read:

::

    PASS  part-views-final
    PASS  part-signoff-eco
    SIGNOFF PASS rast_part-eco: 31 passed; not applicable: levels, faults, record
    PASS  top-views-final
    PASS  top-signoff-eco
    SIGNOFF PASS rast_top: 32 passed; not applicable: faults, record
    PASS  xstate, scan-shift-part, scan-shift-top, floorplan-figures, gate-latency,
          power-workloads, gated-share, power-table, ir-drop, flat-timing
    14 passed, 0 failed

Against build I's run, ``rebuilt`` now had the committed views to compare
and passed at both levels, so the partition's run passed 31 checks and the
top's 32, one more each. ``record`` is not applicable in a run that writes
``runs/signoff.csv``; build K wrote the same figures as build I, and the
file did not change. Every figure of the sign-off runs and of the project's
checks equals build I's: setup +0.355 and +0.229 ns, hold +0.046 and
+0.051 ns (partition, top), the top's drop 0.78% on VDD and 0.56% on VSS,
power 97.31 mW with 39.20% partial and 8.77% and 0.05% idle, 99.73% gated
flops, latency 7 cycles, and flat timing +0.229 ns setup and +0.001 ns hold
(``build/checks/flat_timing/summary.txt``). The power and IR tables differ
from build I's only in the SPEF digests they name, since the SPEF carries
its date.

Between ``d827680`` and ``26a0d82`` no stage input changed: the commits
added the hand-off targets, the views and documents, and changed the power
and IR scripts, which are checks (one shared digest function, the power
table written once). The stage stamps of build K
name the same stage hashes as build I's at every stage of both levels.

2. Repeat of Build I
====================

Each stage stamp holds the SHA-256 digest of the databases that its stage
wrote. Build K's stamps are compared with build I's in the table below
(``cmp`` of the stamp files).

============================== ====================== ======================
Stage                          Partition              Top
============================== ====================== ======================
Synthesis                      equal                  equal
Floorplan                      equal                  equal
Global placement               equal                  equal
Placement                      equal                  equal
Clock tree                     equal                  equal
Global route                   equal                  differs
Detailed route                 equal                  equal
Final (GDS stage)              equal                  equal
ECO                            equal                  equal
============================== ====================== ======================

The top's ``5_1_grt.odb`` has a different digest in each of builds I, J
and K, and the detailed route that reads it writes the same database in
all three, as in ``top-route-8``. The difference was not traced further.

The netlists of both levels' hand-off folders equal build I's byte for
byte. GDS and SPEF carry their date and differ only in it (section 5). The
``rebuilt`` check compared build K's LEF, Liberty and SDC views with the
committed views of build I and passed at both levels, in the sign-off runs
of section 1 and in the release runs of section 3.

3. Release Runs
===============

Both release runs were made in the clean clone of build K at ``26a0d82``,
each into a folder of its own:

::

    signoff run signoff/rast_part.toml -D variant=eco --release --out .../release/part
    signoff run signoff/rast_top.toml -D variant=eco --release --out .../release/top

The partition's release run gave ``SIGNOFF PASS rast_part-eco: 32 passed;
not applicable: levels, faults`` in 4 min 39 s. The top's release run
gave ``SIGNOFF PASS rast_top: 33 passed; not applicable: faults`` in
27 min 56 s, DRC 1,667 s of it. Against build K's own sign-off runs each
release run passed one check more, ``record``.

With ``--release`` the ``record`` check compares the run's figures with
``runs/signoff.csv``, which build K's own sign-off runs had written (20
figures of the partition, 21 of the top, all passed). No ``[[fault]]`` is
listed in either configuration, so ``faults`` had nothing to judge.

The sign-off runs note what they did not check. At both levels DRC ran
without the kit's extra rules ("the kit's extra rules were not run: this
is a release of over 10,000 cells") and without the density rules
("density was not checked"). The top's SRAM and the partitions are black
boxes in the top's DRC and LVS: the partition passed its own run, and the
SRAM is the kit's. Power activity comes from a run
without cell delays, so glitch power is left out. These stand as the
sign-off tool reports them; the project ran no own density or extra-rule
deck.

4. Antennas by the Stricter Deck
================================

The sign-off tool's notes for this kit ('signoff help closing',
ihp-sg13g2) say that sign-off does not see antennas on nets across a
hardened block's edge, and that the kit's own antenna deck passes most of
them, since it counts a driver that only a higher metal joins. They give a
copy of the deck that credits only diodes over 0.16 um2, and say that a
ratio up to 220 against the limit of 200 may stand. The copy was made with
the ``sed`` line given there and run with KLayout on the hand-off GDS of
both levels, of build I and again of build K (partition 4 minutes, top 16
minutes). Both builds gave the same items, listed in the table below as
cumulative metal to gate area from Metal1 to TopMetal2.

============ ==================================================== ====== ======
Level        Gate                                                 Shapes Ratio
============ ==================================================== ====== ======
partition    inside the SRAM of bank 1, at (1,648.6, 981.4) um,    2      246.8
             about 50 um from its address pins
partition    inside the SRAM of bank 1, at (1,622.1, 977.2) um     2      210.8
partition    inside the SRAM of bank 0, at (354.4, 973.0) um       2      206.7
top          ``g_lane[4].u_lane.g_slot[1].tail[26]``, an input     2      200.4
             of the scan flop, at (734.7, 1,599.5) um
============ ==================================================== ====== ======

The top's GDS gives the partition's items once, in the partition cell, so
each stands four times on the die. The first partition item is 26.8 over
the 220 that the notes allow. Three of its values in the report, 102.6,
135.1 and 9.1, sum to its ratio and follow the deck's layer order as
Metal1, Metal2 and Metal3, so most of the ratio lies in the two lowest
metals; how much of that is the SRAM's own metal was not measured.

OpenROAD's ``check_antennas`` on build K's partition ECO database, which
reads the SRAM's antenna data from its LEF, found no violation on the six
address nets whose pins lie nearest these gates (``A_ADDR[4]``, ``[5]``,
``[6]`` and ``[9]`` of bank 1, ``A_ADDR[4]`` and ``[5]`` of bank 0).
Sign-off's ``antenna`` check passed at both levels, and the kit's own
deck, run unmodified on build K's hand-off GDS, reported no item at either
level (partition 4 minutes, top 24 minutes). Which pin each partition gate
belongs to was not traced. A diode at the SRAMs' address pins, placed
before global routing as the top does at the partition's edge, removed
all six in a trial (section 4.1). It changes the partition and so
everything after it, and is not in release 1.0.

4.1 Trial: diodes at the SRAMs' address pins
--------------------------------------------

A copy of build K's partition folder was taken on from its global route
with one change, in a clone that was not committed: the partition's
``PRE_GLOBAL_ROUTE_TCL`` (``flow/rast_part/global_route.tcl``) placed one
``sg13g2_antennanp`` beside each ``A_ADDR`` and ``B_ADDR`` pin of each SRAM,
three rows below the SRAM, connected it to the pin's net and legalised:

::

    foreach inst [$block getInsts] {
        if {![[$inst getMaster] isBlock]} { continue }
        set box [$inst getBBox]
        foreach iterm [$inst getITerms] {
            if {![string match {[AB]_ADDR*} [[$iterm getMTerm] getName]] || [$iterm getNet] eq "NULL"} { continue }
            set pin  [$iterm getBBox]
            set x    [expr {([$pin xMin] + [$pin xMax]) / 2}]
            set y    [expr {[$box yMin] - 3 * $row_height}]
            set cell [odb::dbInst_create $block $diode "sram_diode_$sram_diodes"]
            $cell setLocation $x $y
            $cell setPlacementStatus PLACED
            [$cell findITerm A] connect [$iterm getNet]
            incr sram_diodes
        }
    }
    global_connect
    detailed_placement

``make part-final NUM_CORES=6`` then rebuilt global route, detailed route
and the GDS in 11 minutes (80 diodes; 105 antenna cells in all against
24). The stricter deck on the routed base GDS of the trial found no item,
where the same deck on build K's routed base GDS found the six of the
table above. The flow's own figures on nominal parasitics moved little:
setup +0.422 against +0.457 ns, hold before the ECO -0.030 against
-0.017 ns, utilization 53.22% against 53.20%, and the router's antenna
check found no violation in either. The ECO, the sign-off run and the top
were not run on the trial. The gates above therefore lie on address nets,
and the change is the one to make for the next release, with a full
rebuild of both levels. The snippet above writes the diode placement a
second time: the top's ``flow/rast_top/pre_global_route.tcl`` already has
an ``add_diode`` procedure for the partition-edge diodes. In the flow, that
procedure would move to ``flow/common`` and serve both levels, rather than
be copied into the partition's hook.

5. Hand-off Digests
===================

``make handoff-digests`` on build K printed the sizes and digests that the
Release Notes give in section 3. The netlists equal build I's. With the
date fields of their library and structure headers set to zero, the GDS of
each level equals build I's, and without their ``*DATE`` line so does each
SPEF (a scratch digest, not part of make). The top's GDS passed the merge
check with the partition cell's 143,275 shapes and
249,593 instances equal to the partition's GDS. ``make top-block-image``
and ``make part-image-final`` on build K wrote pictures equal byte for byte
to the committed ones of build I.

6. Not Done and Open
====================

* Three gates inside the partition's SRAMs over the stricter antenna
  deck's ratio (section 4), one of them beyond the 220 that the tool's
  notes allow. The trial of section 4.1 removed them on the routed base;
  it is not in the flow.
* DRC without the kit's extra rules and without density (section 3).
* The top's ``5_1_grt.odb`` differs between builds, not traced (section 2).
