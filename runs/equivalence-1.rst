.. ----------------------------------------------------------------------------
.. equivalence-1.rst
.. Proof of the hand-off netlists against release 1.0
.. ----------------------------------------------------------------------------

=======================================================
equivalence-1: Hand-off Netlists Against Release 1.0
=======================================================

Release 1.1 may change the netlists of both levels only by cells that carry
no function or keep it (antenna diodes, buffers, delay cells, sizes).
``make equivalence`` proves each level's hand-off netlist
(``build/handoff/LEVEL/LEVEL.v``) equal to release 1.0's, and ``make
signoff`` runs it last, beside flat timing. This record gives the method,
its trials on release 1.0's netlists, and its run times.

1. Method
=========

``scripts/equivalence/run.py`` reads both netlists in Yosys with the kit's
standard-cell Liberty (typical corner) as cell models and proves the
combinational logic between matched cut points equal with
``yosys-abc`` (``iprove`` on one miter output). Every master is sorted by
its Liberty cell, never by instance name, as the table below gives.

================ ============================================ ==================================
Class            Rule                                         Treatment
================ ============================================ ==================================
Set aside        Liberty cell without an output pin           deleted (antenna diode, fill, decap)
Logic            every output pin has a ``function``          modelled by its Liberty function
State            ``ff``, ``latch`` or ``statetable`` group,   cut point, matched by instance name
                 or an integrated clock gate
Macro            cell of the SRAM's Liberty                   cut point, matched by instance name
Hardened block   module of the partition's netlist            cut point, matched by instance name
================ ============================================ ==================================

A cut point's outputs become free inputs of the miter and its inputs
become compared outputs, named ``INSTANCE/PIN``. The flops of the ECO keep
their names, so a register that is missing, renamed or added on one side
fails the check before the proof, with the names. A cut point may change
its size but not its behaviour: the pins and the ``ff``, ``latch`` or
``statetable`` groups of its Liberty cell must be the same on both sides. Tie cells are logic
(constant outputs) and are compared like any gate. Clock, reset and scan
pins of every flop and clock gate are compared outputs, so the clock tree,
the reset tree and the scan chains are covered in both modes. The top
takes its four partitions as cut points, so its proof relies on the
partition's proof, which runs first. Undriven nets are tied to 0 on both
sides. When the proof fails, a second Yosys run names the compared outputs
that differ under a counterexample.

The script first checks the SHA-256 of each release 1.0 netlist that it
reads against ``scripts/equivalence/release-1.0.sha256`` (build K of
``release-1``), and fails on a missing file or another digest. The release
1.0 build is named by ``RELEASE_1_0_BUILD``. Without it, make checks out
commit ``26a0d82`` in a worktree under ``build/release-1.0`` and runs its
``make handoff``, which takes about as long as ``make signoff``.

2. Trials
=========

Every trial used the kit's Liberty from ``$PDK_ROOT`` and build K's
netlists as release 1.0. The edited netlists were written by
``scripts/equivalence/variant.py`` into ``build/checks/equivalence_trial``.
The buffered copy puts a ``sg13g2_buf_1`` between the net and the D pin of
the netlist's first scan flop and an ``sg13g2_antennanp`` on the net. The
changed copy turns the first ``sg13g2_nand2_1`` into a ``sg13g2_nor2_1``.
The results are given in the table below (wall time, with up to four
trials at once on this machine).

============================================ ========= ============================ ========
Revised netlist                              Level     Result                       Time (s)
============================================ ========= ============================ ========
Build I (``make equivalence``)               partition EQUIVALENCE PASS             16
Build I (``make equivalence``)               top       EQUIVALENCE PASS             33
Buffered copy                                partition EQUIVALENCE PASS             19
Buffered copy                                top       EQUIVALENCE PASS             38
One flop resized to ``sg13g2_sdfrbpq_2``     partition EQUIVALENCE PASS             14
One gate changed (``_09858_``)               partition EQUIVALENCE FAIL             34
One gate changed (``_15389_``)               top       EQUIVALENCE FAIL             110
============================================ ========= ============================ ========

Build I's netlists are byte for byte equal to build K's, so its rows are
the proof of release 1.0 against itself. A partition rebuilt at commit
``a28f878`` in this build folder also wrote a netlist equal to build K's.
The failing runs named the compared outputs behind the changed gate:

::

    SATISFIABLE (output = 0) Time =     0.01 sec
    outputs or cut points that differ: u_xbar.g_destination[1].credit_count[3]$_DFFE_PN1P_/D
    EQUIVALENCE FAIL: rast_top differs from release 1.0

A release 1.0 netlist with another digest failed before the proof
(``EQUIVALENCE FAIL: ... has SHA-256 9f5c62bc..., release 1.0's is
b574ec2f...``), as did a missing one, and ``RELEASE_1_0_BUILD`` naming a
folder without netlists stopped make (``No rule to make target``).

3. Not Checked
==============

The proof is combinational between cut points matched by name, so it does
not cover a change that moves logic across a register (retiming) or
renames a register, both of which it reports as a failure. The SRAMs, the
clock gates and, at the top, the partitions are not looked into. The
default path that builds release 1.0 in a worktree was tried only as far
as the checkout of ``26a0d82``. The release 1.1 netlists did not exist
when this record was written.
