.. ----------------------------------------------------------------------------
.. handoff-sdc-1.rst
.. Hand-off SDC read alone, on build K
.. ----------------------------------------------------------------------------

=================================================
handoff-sdc-1: Hand-off SDC Read Alone on Build K
=================================================

The SDC of release 1.0's hand-off folders are copies of ``constraints/``.
Each sources the sign-off tool's ``sdc.tcl`` by the path of the build
machine, and counts every port budget from ``at_mean_arrival``, the
register nearest the mean clock arrival. The functional SDC of both levels
also hold case analysis on ``dft_scan_en`` only where ``SIGNOFF_MODE`` is
set. A reader without the tool therefore could not read them, and a reader
without the variable would time the flow's multicycle paths.

1. Change
=========

``flow/common/handoff_sdc.tcl`` now writes each hand-off SDC in an OpenSTA
session on the level's final netlist and flow SPEF, with the slow, typical
and fast libraries loaded together. It reads the mode's SDC as sign-off does
and writes it back command by command as it stands, with these changes:

* the ``source`` of the helper is left out
* each ``at_mean_arrival`` is replaced by ``-clock CLOCK -reference_pin``
  on the register that the helper chooses with all three corners loaded,
  with the mean arrivals at each corner in a comment
* the sign-off branch of each ``SIGNOFF_MODE`` switch is kept, the flow's
  branch dropped
* ``set_propagated_clock`` follows each ``create_clock``

The generator stops if the result still holds ``source``, a helper
procedure, ``::env`` or a path of the build machine. ``flow/handoff.mk``
runs it for both modes of each level and gives each file the usual header,
naming the generator. The LEF and Liberty views of build K come out equal
to ``views/``.

Plain numbers were not used, because the mean arrival moves with the
corner, as shown in the table below (flow SPEF). One number per port holds
at one corner only.

========= ========== ========= ========= =========
Level     Clock      Slow (ns) Typ (ns)  Fast (ns)
========= ========== ========= ========= =========
rast_part clk        2.877     1.811     1.205
rast_top  clk        7.272     4.643     3.217
rast_top  ctrl_clk   0.910     0.580     0.391
========= ========== ========= ========= =========

2. Check
========

``make handoff-sdc`` reads each hand-off SDC alone in ``sta``, with the
hand-off netlist, the standard-cell and SRAM Liberty of the corner that the
final views' settings list, for the top the partition's hand-off Liberty,
and the level's hand-off SPEF (for the top, its own SPEF, with the
partitions timed by their Liberty as in sign-off). It compares the worst
setup and hold slack at the slow and fast corner of each mode with the
figures in the level's ``signoff_eco/report.json``. The check fails beyond
5 ps, on a missing file, a message while the SDC is read, a cell without
Liberty, an ideal clock, an unclocked register, a driver partly without
parasitics, or a session that ends without its results.
``HANDOFF_SDC_PARASITICS=signoff`` reads the sign-off runs' own SPEF of
each corner in place of the hand-off SPEF.

3. Results on Build K
=====================

Build K's final views, stamps, sign-off reports and sign-off SPEF were
copied into an empty build folder, where ``make part-handoff top-handoff``
ran only the hand-off step. The two runs below read the same hand-off SDC.

The first run, ``make handoff-sdc``, read the hand-off SPEF and failed on 14
of 16 rows. The second, with ``HANDOFF_SDC_PARASITICS=signoff``, failed on
3 rows. Both are given in the table below (slack in ns, difference in ps).

========= ===== ====== ===== ======== ========== ========= ==========
Level     Mode  Corner Check Sign-off Hand-off   Sign-off  Sign-off
                             slack    SPEF slack SPEF      SPEF diff.
                                                 slack
========= ===== ====== ===== ======== ========== ========= ==========
rast_part func  slow   setup +0.3546  +0.5887    +0.3603   +5.6
rast_part func  slow   hold  +0.1393  +0.1738    +0.1393   0.0
rast_part func  fast   setup +3.1429  +3.0519    +3.1413   -1.6
rast_part func  fast   hold  +0.0463  +0.0403    +0.0463   0.0
rast_part shift slow   setup +18.0792 +18.2639   +18.0848  +5.6
rast_part shift slow   hold  +0.1394  +0.1739    +0.1394   0.0
rast_part shift fast   setup +21.5204 +21.4467   +21.5188  -1.6
rast_part shift fast   hold  +0.0463  +0.0403    +0.0463   0.0
rast_top  func  slow   setup +0.2287  +0.4318    +0.2287   0.0
rast_top  func  slow   hold  +0.2236  +0.2234    +0.2236   0.0
rast_top  func  fast   setup +3.3957  +3.2877    +3.3842   -11.4
rast_top  func  fast   hold  +0.0514  +0.0584    +0.0514   0.0
rast_top  shift slow   setup +1.6023  +2.0508    +1.6023   0.0
rast_top  shift slow   hold  +0.2236  +0.2234    +0.2236   0.0
rast_top  shift fast   setup +6.8899  +6.8899    +6.8899   0.0
rast_top  shift fast   hold  +0.0514  +0.0584    +0.0514   0.0
========= ===== ====== ===== ======== ========== ========= ==========

With the hand-off SPEF the slacks are 0.234 ns too high at the
partition's slow setup and 0.449 ns at the top's shift setup. The hand-off
SPEF is the flow's extraction at nominal RC. Sign-off's SPEF of each corner
is the same extraction with ``*C_UNIT`` set to 1.12 pF (slow) or 0.88 pF
(fast) in place of 1 pF, and is otherwise equal to it but for its date.
An integrator who times the hand-off SPEF at the slow corner without that
scaling will read setup slack that is too optimistic.

With sign-off's SPEF the three remaining rows are port paths (``rst_n``
recovery into the partition, ``disp_strobe`` into the top). Their budgets
count from one register for all corners, where sign-off takes the register
nearest the mean in each corner's own session. With sign-off's SPEF, no
register of the top lies within 11.0 ps of the mean ``clk`` arrival at both
slow and fast, and none of the partition within 2.6 ps. A single SDC per
mode therefore cannot reach 5 ps on the top's fast setup with a reference
register, nor with a plain number.

4. Failing Inputs
=================

The check was seen to fail on two bad inputs:

* ``rst_n`` at ``-max 5.010`` in place of 5.0 in a copy of the partition's
  functional SDC (sign-off SPEF). The fast setup row moved from -1.6 to
  -11.6 ps and failed.
* The partition's netlist removed from a copy of its hand-off folder. The
  session stopped on the missing file and every row failed.

5. Open
=======

* The hand-off SPEF is at nominal RC, so ``make handoff-sdc`` fails on
  build K. Handing off sign-off's SPEF of each corner, or stating the
  capacitance scale of each corner in the integration notes, would remove
  this.
* The partition's slow setup (+5.6 ps) and the top's fast setup (-11.4 ps)
  exceed 5 ps even on sign-off's SPEF, for the reason given in section 3.
* ``make handoff-sdc`` is not part of ``make signoff``.
* The typical corner is not compared.
* ``views/`` still holds release 1.0's SDC. They change when
  ``make handoff-views`` is run on the release build.
