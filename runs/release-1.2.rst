.. ----------------------------------------------------------------------------
.. release-1.2.rst
.. Mends of three project checks, and the builds of release 1.2
.. ----------------------------------------------------------------------------

=====================================================
release-1.2: The Builds of Lairg-RAST 1.2
=====================================================

Release 1.1 passed both sign-off runs, but ``make signoff`` failed three of
the project's own checks: ``flat-timing``, ``antenna-strict-top`` and
``handoff-sdc``. Each was traced on build O of ``release-1.1``, whose
folder survived, and mended. The top was then taken through its ECO again
on build O's routed database (build Q), and build R made release 1.2 by
``make signoff`` from an empty build folder at ``4438810``.

1. Causes and Mends
===================

1.1 Model Rows of Flat Timing
-----------------------------

Flat timing read the hold of ``upd_credit`` of ``u_part_ne`` 0.100 ns
optimistic in the model at the slow corner, on the path from
``u_sort.upd_credit[0]`` to the top's ``u_spine.credit_out[12]``. The two
sessions agree up to the partition's pin, where the model's arc gives
3.621 ns and a slew of 0.376 ns, and the flat path 3.548 ns and 0.287 ns.
The net's load differs:

::

    alone:  Net upd_credit[0]            Wire capacitance: 0.0655
    flat:   Net u_part_ne/upd_credit[0]  Wire capacitance: 0.0522  (0.0043 of it the top's)

The partition's SPEF gives the coupling capacitors of a port's wire at the
port node (``31 upd_credit[0] *9865:18 0.0150856``). OpenSTA's SPEF reader
adds a coupling capacitor to its node only where the node's net is the
D_NET's own, and a port read under a copy's path is a hierarchical pin
whose net is the top's, so every coupling capacitor at a port node was
lost in the flat sessions. The model, which has the partition alone, holds
them. The flat sessions now read the partition SPEF with
``-keep_capacitive_coupling``, and the flat net reads 0.0723 pF against the
model's 0.072 pF (commit ``670a506``). The model was right, and no view
changed.

1.2 Hold at ``smp_valid``
-------------------------

Flat timing counts the port budgets from the mean clock arrival of the
registers of both levels, as the Integration Notes, section 8, define them.
Sign-off, which reads the partitions as their model, counts them from the
top's registers alone. The top's tree balances the partitions' latest
insertion delay (3.46 ns at the slow corner) against its own registers,
and the partitions' mean is 2.98 ns, so their 9,960 registers arrive
earlier and take the whole block's mean 0.19 ns before the top's at the
fast corner (flat reference 2.789 ns, the top's 2.977 ns). Sign-off's
+0.062 ns at ``smp_valid`` was therefore -0.064 ns against the block.

The top's ECO now computes the whole block's mean (``flow/rast_top/eco.tcl``)
from the top's registers and, for each partition, the clock arrival at its
pin plus the partition's own mean from its clock port, which
``flow/rast_top/part_clock.tcl`` measures on the partition's final netlist
and SPEF (2,490 registers, 2.976 ns at slow and 1.164 ns at fast, equal to
sign-off's figures within 1 ps). The minimum delay of every ``clk`` input
is moved by the difference before the hold repair:

::

    ECO clk mean arrival at fast: top 3.126 ns, whole block 2.923 ns over 15745 registers,
        reference 3.123 ns; minimum input delay -0.201 ns on 45 inputs

1.3 Antenna at ``u_part_sw``
----------------------------

The two gate shapes were the input of ``hold5639``, a
``sg13g2_dlygate4sd3_1`` on ``upd_weight[8]`` inside ``u_part_sw``. At the
top that pin's net ran from ``load_slew11094``, a buffer of the repair
after global routing, over about 60 um of Metal4, and held no diode: the
flow puts a diode at every partition pin before global routing, and the
repair's buffer made a new net to the pin. An odb query found 230 partition
pin nets of build O's top without a diode within 100 um. The ECO now gives
every partition input net without a diode one beside the net's driver, and
every top gate driven by a partition output one beside it unless its net
has one within 100 um. A first run placed the input diodes across the
edge, as the flow does; the legalizer moved one 76 um from the pin of
``u_part_sw/upd_addr[12]``, and its branch took that pin's slew to
0.31 ns against the model's 0.30 ns, which the sizing passes did not
mend. An earlier run had stopped in the second pass on a diode name that
the first pass had taken.

1.4 Hand-off SDC
----------------

No pin of the top's clock network lay within 5 ps of sign-off's register at
both slow and fast. The offsets of one pin from that register change
little from corner to corner, so the hand-off SDC now takes the pin whose
offsets vary least over the three corners and moves every delay by their
middle (commit ``2997363``). On build O's views every row was then within
1.6 ps, and the top's slow setup read +0.2630 ns against +0.2647 ns.

2. Build Q
==========

Build Q is ``make top-eco`` and ``make handoff-views`` on build O's folder
at ``7555970``, whose stage inputs before the ECO are build O's. The
passes read:

====== ======== ======== ======== ===================================
Pass   Setup    Hold     Diodes   Cells added, changed, nets rerouted
       (ns)     (ns)
====== ======== ======== ======== ===================================
eco_1  -0.060   +0.060   230      729, 269, 1,966
eco_2  +0.079   +0.062   5        85, 79, 739
eco    +0.260   +0.060   0        1, 3, 12
====== ======== ======== ======== ===================================

The hold figures count the inputs from the whole block. The views were
committed at ``4438810``. Build Q's top sign-off passed every check but
``levels`` (the partition's run in that folder was older than its new
SDC view); ``antenna-strict-top`` gave no item, ``flat-timing`` passed and
``handoff-sdc`` passed with every row within 1.4 ps.

3. Build R
==========

Build R is ``make signoff SIGNOFF_RECORD=--record`` from an empty build
folder in a clean clone at ``4438810``, from 10:43 to 13:34 UTC on
2026-12-24 (171 minutes):

::

    SIGNOFF PASS rast_part-eco: 31 passed; not applicable: levels, faults, record
    SIGNOFF PASS rast_top: 32 passed; not applicable: faults, record
    PASS  antenna-strict-top
    PASS  flat-timing
    PASS  handoff-sdc
    19 passed, 0 failed

Its top ECO, final and routed stage digests equal build Q's, and its
hand-off folders equal build Q's file by file. The release runs on the same
folder gave ``SIGNOFF PASS rast_part-eco: 32 passed`` and ``SIGNOFF PASS
rast_top: 33 passed``. The figures before and after are given in the table
below.

=================================== ====================== ======================
Figure                              Release 1.1 (build P)  Release 1.2 (build R)
=================================== ====================== ======================
Top setup, sign-off                 +0.265 ns              +0.266 ns
Top hold, sign-off                  +0.062 ns              +0.061 ns
Flat hold, fast, ``func``           -0.064 ns              +0.046 ns
Flat hold, fast, ``shift``          -0.064 ns              +0.020 ns
Flat setup, slow                    +0.273 ns              +0.275 ns
Model rows over 20 ps               10                     0
Stricter deck, top                  2 gates at 205.7       no item
Hand-off SDC, worst row             -7.8 ps                -1.4 ps
Full-load power                     97.866 mW              97.900 mW
Top cell area                       761,609 um2            763,017 um2
=================================== ====================== ======================

The least flat margin is now the removal of ``rst_n`` at
``u_core_reset_sync.meta`` in ``shift`` at the fast corner (+0.020 ns),
a path that the ECO, which times ``func``, does not repair. ``make
equivalence`` was not run; the partition is unchanged and the top's netlist
differs from release 1.0's by design.

4. Weaknesses
=============

A reading of the change after the release found the points below. None
changes a figure, and each was left as released, since a change to these
scripts would change the stage inputs of release 1.2.

* The ECO moves the minimum delay of every ``clk`` input to the offset
  alone, which holds because every such input's budget in ``func`` is
  0.0 ns; a non-zero minimum budget would have to be added to it.
* The offset is taken at the fast corner only. At the slow corner the
  whole block's mean lies further from the top's (0.30 ns), and flat hold
  there passes with +0.139 ns over all paths (+0.553 ns at the boundary).
* The ECO's search for a free diode name and its list of a net's diodes
  repeat what ``flow/common/diodes.tcl`` and ``flow/rast_top/eco_diodes.tcl``
  do for their own diodes; one shared procedure would serve all three.
