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
session on the level's final netlist, with the slow, typical and fast
libraries and the hand-off SPEF of each corner loaded together. It reads
the mode's SDC as sign-off does and writes it back command by command as it
stands, with these changes:

* the ``source`` of the helper is left out
* each ``at_mean_arrival`` is replaced by ``-clock CLOCK -reference_pin``
  on one pin of the clock network (section 3.2), with its offsets at each
  corner in a comment
* the sign-off branch of each ``SIGNOFF_MODE`` switch is kept, the flow's
  branch dropped
* ``set_propagated_clock`` follows each ``create_clock``

The generator stops if the result still holds ``source``, a helper
procedure, ``::env`` or a path of the build machine. ``flow/handoff.mk``
runs it for both modes of each level and gives each file the usual header,
naming the generator. The LEF and Liberty views of build K come out equal
to ``views/``.

The hand-off SPEF is now written per corner (``LEVEL_slow.spef``,
``LEVEL_typ.spef``, ``LEVEL_fast.spef``) in place of one ``LEVEL.spef``.
Each is the flow's nominal extraction with ``*C_UNIT`` set to 1.12, 1 or
0.88 pF, as sign-off sets it for the max, nominal and min RC corner of the
kit's nominal rules, and with a blank ``*DATE``. ``flow/handoff.mk`` stops if
the nominal file's header holds no ``*C_UNIT 1 PF`` or the scaled line was
not written. Power, IR drop and flat timing still read the flow's own
``views_final`` SPEF, as before.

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
and the level's hand-off SPEF of that corner (for the top, its own SPEF,
with the partitions timed by their Liberty as in sign-off). It compares the
worst setup and hold slack at the slow, typical and fast corner of each mode
with the figures in the level's ``signoff_eco/report.json``. The check fails
beyond 5 ps, on a missing file, a message while the SDC is read, a cell
without Liberty, an ideal clock, an unclocked register, a driver partly
without parasitics, or a session that ends without its results.
``HANDOFF_SDC_PARASITICS=signoff`` reads the sign-off runs' own SPEF of
each corner in place of the hand-off SPEF. ``make signoff`` runs the check
last, beside ``make flat-timing``, because it reads the sign-off runs'
reports.

3. Results on Build K
=====================

Build K's final views, stamps, sign-off reports and sign-off SPEF were
copied into an empty build folder, where ``make part-handoff top-handoff``
ran only the hand-off step.

3.1 First Pass
--------------

The first pass handed off the nominal SPEF alone and took the register that
the helper chooses with all three corners loaded. ``make handoff-sdc``
compared the slow and fast corners only. With the hand-off SPEF it failed
on 14 of 16 rows, and with ``HANDOFF_SDC_PARASITICS=signoff`` on 3 rows. Both
are given in the table below (slack in ns, difference in ps).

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

Sign-off's SPEF of each corner is the flow's extraction with ``*C_UNIT``
set to 1.12 pF (slow) or 0.88 pF (fast) in place of 1 pF, and is otherwise
equal to it but for its date. With the nominal SPEF the slacks were 0.234
ns too high at the partition's slow setup and 0.449 ns at the top's shift
setup. The three rows left with sign-off's SPEF are port paths (``rst_n``
recovery into the partition, ``disp_strobe`` into the top), whose budgets
counted from one register for all corners.

3.2 Reference Pin
-----------------

Sign-off times each corner in a session of its own, where the helper takes
the register nearest that corner's mean arrival. The first pass also
differed from sign-off in which registers make the mean. Sign-off runs in
OpenROAD, where the helper finds the SRAMs and the partitions as blocks in
the LEF and leaves their clock pins out. In ``sta`` it finds no LEF, so the
first pass counted the 8 SRAM clock pins of the partition and the 2 SRAM and
4 partition clock pins of the top. The generator now gives the helper the
cells of the Liberty files outside the platform as its macros. With that,
its register of each corner alone is the one in sign-off's
``effective.sdc`` of build K at every level, mode and corner.

The generator then searches every pin of the clock network (register clock
pins, clock buffer and clock gate inputs and outputs, 4,256 pins in the
partition and 12,479 in the top), takes the rising, not inverted, arrival
at each corner as the helper does (midway between early and late), and
names the pin whose larger offset from sign-off's register at slow and at
fast is least. The result is given in the table below (offsets in ps, pin
less register, and pin less mean).

=========== ============ ================================================== ===== ===== ===== ===== ===== =====
Level       Clock        Reference pin                                      Slow  Typ   Fast  Slow  Typ   Fast
                                                                            reg.  reg.  reg.  mean  mean  mean
=========== ============ ================================================== ===== ===== ===== ===== ===== =====
rast_part   ``clk``      ``clkbuf_3_2__f_g_bank[0].u_bank.history_clk_1/X`` -1.2  +1.1  +1.3  -1.2  +1.2  +1.3
rast_top    ``clk``      ``clkbuf_4_2_0_g_lane[1].u_lane.next_clk/A``       -2.1  -2.9  +0.5  -1.8  -2.9  +0.3
rast_top    ``ctrl_clk`` ``u_ctrl.u_reset_sync.meta$_DFF_PN0_/CLK``         0.0   0.0   0.0   -10.9 -11.7 -10.3
=========== ============ ================================================== ===== ===== ===== ===== ===== =====

The search aims at sign-off's register, not at the mean itself, because
the two differ where a clock has few registers. ``ctrl_clk`` reaches no
register within 10 ps of its mean, and sign-off takes
``u_ctrl.u_reset_sync.meta`` at every corner, so the hand-off SDC names that
register. Aiming at the mean would have put a buffer pin about 11 ps from
sign-off's reference on the ``ctrl_clk`` ports. No pin of the top's ``clk``
network lies within 2.1 ps of sign-off's register at both slow and fast.

3.3 Second Pass
---------------

``make handoff-sdc`` on the per-corner hand-off SPEF passed on all 24 rows,
as given in the table below (34 s, two sessions at a time).

========= ===== ====== ===== ======== ======== ==========
Level     Mode  Corner Check Sign-off Hand-off Difference
                             (ns)     (ns)     (ps)
========= ===== ====== ===== ======== ======== ==========
rast_part func  slow   setup +0.3546  +0.3559  +1.3
rast_part func  slow   hold  +0.1393  +0.1393  0.0
rast_part func  typ    setup +2.1336  +2.1324  -1.2
rast_part func  typ    hold  +0.0899  +0.0899  0.0
rast_part func  fast   setup +3.1429  +3.1415  -1.4
rast_part func  fast   hold  +0.0463  +0.0463  0.0
rast_part shift slow   setup +18.0792 +18.0805 +1.3
rast_part shift slow   hold  +0.1394  +0.1394  0.0
rast_part shift typ    setup +20.2869 +20.2858 -1.2
rast_part shift typ    hold  +0.0899  +0.0899  0.0
rast_part shift fast   setup +21.5204 +21.5190 -1.4
rast_part shift fast   hold  +0.0463  +0.0463  0.0
rast_top  func  slow   setup +0.2287  +0.2287  0.0
rast_top  func  slow   hold  +0.2236  +0.2236  0.0
rast_top  func  typ    setup +2.4140  +2.4171  +3.1
rast_top  func  typ    hold  +0.1187  +0.1187  0.0
rast_top  func  fast   setup +3.3957  +3.3952  -0.5
rast_top  func  fast   hold  +0.0514  +0.0514  0.0
rast_top  shift slow   setup +1.6023  +1.6023  0.0
rast_top  shift slow   hold  +0.2236  +0.2236  0.0
rast_top  shift typ    setup +5.0337  +5.0337  0.0
rast_top  shift typ    hold  +0.1187  +0.1187  0.0
rast_top  shift fast   setup +6.8899  +6.8899  0.0
rast_top  shift fast   hold  +0.0514  +0.0514  0.0
========= ===== ====== ===== ======== ======== ==========

The largest difference, +3.1 ps on the top's typical functional setup, is
the reference pin's -2.9 ps at that corner, which the search does not aim
at. The hand-off SPEF of the slow and fast corners are equal to sign-off's
own but for the ``*DATE`` line.

4. Failing Inputs
=================

The check was seen to fail on these bad inputs:

* ``rst_n`` at ``-max 5.010`` in place of 5.0 in a copy of the partition's
  functional SDC (first pass, sign-off SPEF). The fast setup row moved from
  -1.6 to -11.6 ps and failed.
* The partition's netlist removed from a copy of its hand-off folder (first
  pass). The session stopped on the missing file and every row failed.
* The same ``rst_n`` edit on the second pass's partition SDC, timed with
  the per-corner hand-off SPEF (``func`` only). Setup moved to -8.7 ps
  (slow), -11.2 ps (typical) and -11.4 ps (fast), and the check failed.
* ``rast_part_fast.spef`` removed from a copy of the partition's hand-off
  folder (``func`` only). Both fast rows failed on the missing file, and
  slow and typical passed.

The SPEF step of ``flow/handoff.mk`` was run alone on a nominal header
whose ``*C_UNIT`` read ``1 FF``. It stopped with ``no *C_UNIT 1 PF in its
header`` and wrote no file.

5. Open
=======

* ``views/`` still holds release 1.0's SDC. They change when
  ``make handoff-views`` is run on the release build.
* The reference pin was searched against slow and fast only, as the
  figures of the integration notes are read there. The typical corner is
  compared by the check and stays within 3.1 ps on build K, but a later
  build may place the pin further off at typical.
* ``make signoff`` with the check in it was not run here. The check was run
  on copies of build K's views, reports and SPEF.
