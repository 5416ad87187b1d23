.. ----------------------------------------------------------------------------
.. model-1.rst
.. Partition timing model against flat timing
.. ----------------------------------------------------------------------------

=================================================
model-1: Partition Timing Model against Flat Time
=================================================

The partition's Liberty views of release 1.0 read up to 0.49 ns more slack
than flat timing on boundary paths. The run compared them port group by port
group, traced each difference to its cause, and wrote new final views from
build K's partition ECO database (``release-1``) with the causes removed.
The top was not rebuilt: every figure below is build K's top netlist and
sign-off SPEF, timed once with the views of release 1.0 and once with the
new ones.

1. Method
=========

``make flat-timing`` now times each port group of each partition copy in
three sessions a mode and corner (slow, typical and fast, ``func`` and
``shift``): the flat netlist of both levels, the top with the partition's
Liberty, and the partition alone. A group's row is the copy where the model
reads most optimistic. Paths that start or end at a top port count their
budget from the register that the model session picked, as the top's
sign-off does, where the flat session picks it among the registers of both
levels (``u_part_nw/g_bank[2].u_bank.array_word[10]`` against
``u_xbar.g_destination[7].valid_q`` at slow, 0.24 ns apart). A row fails
above 20 ps of optimism, and a pin that the top drives outside the model's
limits fails too.

The views were written by ``make part-views-final`` on a copy of build K's
partition ECO database (``flow/rast_part/timing_model.tcl``, one corner a
session), and the comparison ran as ``make flat-timing FLAT_JOBS=3`` on the
copies of build K's sign-off netlists and SPEF. The same comparison with the
release 1.0 views (``FLAT_PART_VIEWS`` set to their copy) gives the
"before" column. It failed on those views as it should: they state no slew
limits, and 75 of the 102 rows of ``func`` read more than 20 ps optimistic.

2. Causes
=========

The four differences that release 1.0 listed were read path by path with
``report_checks -format full_clock_expanded`` in both views. Four causes
add up.

* No OCV inside the check arcs. ``write_timing_model`` sets the SDC's
  derates aside while it measures, so every setup, hold, recovery and
  removal arc is nominal, while flat timing derates the partition's own
  capture clock and data by 5%. On ``rst_n`` at slow the arc read 0.784 ns
  without derates and 0.883 ns with them, in the same session.
* Nominal capacitance. The views were extracted at nominal RC at every
  corner, where sign-off and flat timing scale capacitance by 1.12 at slow
  and 0.88 at fast. The reset tree of ``u_part_se`` (five ``sg13g2_buf_1``
  stages, up to 0.16 pF each) took 3.52 ns from the pin in flat timing.
* No slew at the pins. The model was written with ideal slew at every
  input and at ``clk``. The top drives ``clk`` at 0.04 ns (``u_part_ne``)
  to 0.22 ns (``u_part_se``) at slow, and the root gate's delay grows by
  about 0.08 ns over that range. Data inputs arrive at up to 0.72 ns
  (``upd_weight`` of ``u_part_nw``).
* The flat script's port reference (above), which moved only the rows at
  the top's scan ports. The 0.424 ns of release 1.0 on "the setup of the
  outputs" was ``dft_scan_out[15]`` of ``u_part_ne`` to its top port, and
  0.24 ns of it was this reference.

The lines below give ``rst_n`` recovery into ``u_part_se`` at slow in the
two views of release 1.0 (the pin, the capture clock pin and the check):

::

    flat   11.524 ^ u_part_se/input3377/A    16.058 clk   -0.373 recovery   slack 0.345
    model  11.521 ^ u_part_se/rst_n          13.347 clk   -0.784 setup      slack 0.742

3. Fix
======

``flow/rast_part/timing_model.tcl`` writes the final views of the partition.
It extracts at the corner's capacitance (``adjust_rc``), sets the slew of
each data input to a stated limit for setup arcs and to none for hold arcs,
gives ``clk`` a range (its lower end for setup, its upper end for hold and
clock-to-output), and then measures every check arc again with the
derates, as ``write_timing_model`` measures it (data delay from the pin,
less the capture clock's delay, plus the register's check). Each input pin
carries its limit as ``max_transition``, which the top's repair and its
sign-off hold it to, and the library comment gives the clock range. The
clock-to-output arcs stay nominal, because the top derates them. The LEF
and netlist came out byte-equal to release 1.0's. The placed views and
``flow/common/views.tcl`` are unchanged, so the top's synthesis keeps its
stamp.

The limits are given in the table below.

======= ===================== =============
Corner  Data inputs (ns)      ``clk`` (ns)
======= ===================== =============
slow    at most 0.30          0.030 to 0.25
typ     at most 0.20          0.020 to 0.20
fast    at most 0.12          0.015 to 0.17
======= ===================== =============

4. Results
==========

The worst rows of ``func`` are given in the table below, as model slack,
flat slack and their difference in ns (positive: the model is optimistic).
``shift`` gives the same differences on hold and on every input, with
30 ns more setup slack. ``dft_scan_en`` is held by case analysis in both
modes and ``frm_valid`` has no constrained path in either view, so neither
has a row.

================== ====== ========= =================== ===================
Group              Corner Check     Release 1.0 views   New views
================== ====== ========= =================== ===================
``rst_n``          slow   recovery  1.642 1.151 +0.490  1.116 1.151 -0.036
``rst_n``          slow   removal   5.522 5.291 +0.232  5.218 5.291 -0.072
``upd_valid``      slow   setup     3.253 2.878 +0.375  2.913 2.878 +0.034
``upd_weight``     slow   setup     6.871 6.527 +0.344  6.591 6.527 +0.064
``dft_scan_in``    slow   setup     0.780 0.492 +0.288  0.466 0.493 -0.027
``upd_valid``      slow   hold      2.628 2.346 +0.282  2.270 2.346 -0.076
``upd_weight``     slow   hold      1.317 1.073 +0.244  0.998 1.073 -0.075
``dft_scan_out``   slow   setup     2.266 1.982 +0.284  1.894 1.981 -0.087
``dft_scan_out``   slow   hold      1.989 2.020 -0.031  2.626 2.449 +0.177
``upd_credit``     slow   hold      0.506 0.572 -0.066  0.718 0.572 +0.146
``upd_credit``     fast   hold      0.149 0.078 +0.071  0.143 0.078 +0.065
``frm_data``       fast   hold      0.473 0.389 +0.084  0.461 0.389 +0.072
``upd_addr``       fast   setup     8.759 8.640 +0.119  8.619 8.640 -0.021
================== ====== ========= =================== ===================

Every input row and every output setup row now meets 20 ps, with the model
20 to 100 ps pessimistic, except ``upd_valid`` and ``upd_weight`` setup at
slow (+0.034 and +0.064 ns at ``u_part_sw``). Those two rest on the slew
limit: build K's top drives 7 pins of each group above 0.30 ns (up to
0.705 ns), as it also does on ``upd_addr``, ``rst_n``, ``dft_scan_in`` and
``dft_scan_en``, since it was built against views without limits. The
check lists each such pin as a broken condition.

The output hold rows still fail, by 65 to 177 ps at ``u_part_ne``, in every
mode and corner. One clock-to-output table serves both setup and hold. It is
built from the maximum path at the upper end of the ``clk`` range (0.25 ns
at slow), and ``u_part_ne`` is driven at 0.04 ns. Its output driver's delay
is also taken on a lumped load, which adds about 0.07 ns at slow against
the extracted net. Release 1.0's views, written at ideal clock slew and
nominal capacitance, read the same hold rows 31 to 120 ps pessimistic at
slow and 65 to 99 ps optimistic at fast.

5. Open
=======

``make flat-timing`` fails on build K with the new views: 34 optimistic
rows (the output hold rows of both modes and three corners, and the two
setup rows above) and the broken slew conditions. No figure of the top
rebuilt on these views exists. The next steps are:

* The top's clock tree should drive each partition's ``clk`` pin at nearly
  the same slew (``u_part_sw`` and ``u_part_se`` are fed at 0.19 to
  0.22 ns through a 0.235 pF wire, the north pair at 0.04 to 0.07 ns), so
  that the ``clk`` range can be narrowed. The output hold rows cannot meet
  20 ps while one table serves copies 0.18 ns apart in clock slew.
* The clock-to-output tables could be measured on the extracted net rather
  than on the lumped driver load.
* The slew limits are taken off the boundary's setup at the top: the
  ``rst_n`` recovery arc at slow rose from 0.784 to 1.306 ns, and the
  top's sign-off slack into the partitions falls by as much. The top's
  repair must hold the input pins to 0.30 ns at slow, or its sign-off fails
  on the ``max_transition`` of the pins listed above.

The typical corner and the hand-off netlist with its single SPEF
(``FLAT_INPUTS=flow``) were not timed separately beyond the rows above.

6. Clock-to-output Tables
=========================

A second run measured each clock-to-output arc in the partition's own
session and wrote it as a table of the ``clk`` pin's transition and the
output load, so that the top's timer takes the delay at the slew that it
drives into each copy. Each arc was timed without derates on the extracted
net at five ``clk`` slews over the stated range and at seven loads beyond the
port. The load axis adds the pin's own capacitance, because the top's delay
calculation counts it in the net. The minimum and maximum paths to each
output agreed within 0.6 ps, so one table serves setup and hold.

Note that OpenSTA does not see a ``set_load`` on a port once the net's
parasitics have been reduced. The measurement read the SPEF again at every
load, since without it the delay stayed at its first value up to 0.065 pF.

The delays of ``upd_credit[0]`` (fall, no load beyond the pin) at each
``clk`` slew are given in the table below.

======= ================================ ==================================
Corner  ``clk`` slew (ns)                Delay (ns)
======= ================================ ==================================
slow    0.030 0.085 0.140 0.195 0.250    3.786 3.811 3.833 3.852 3.870
typ     0.020 0.065 0.110 0.155 0.200    2.282 2.299 2.316 2.329 2.340
fast    0.015 0.054 0.093 0.131 0.170    1.464 1.475 1.487 1.495 1.503
======= ================================ ==================================

The views were written from a copy of build K's partition ECO database and
compared on build K's top netlist and sign-off SPEF by
``scripts/flat_timing/run.py`` with the arguments of ``make flat-timing
FLAT_JOBS=3``, once with the views of section 3 and once with the new ones.
The output rows of ``func`` are given in the table below (model slack, flat
slack and their difference in ns). ``shift`` gives the same differences.

================== ====== ====== =================== ===================
Group              Corner Check  Section 3 views     Tables by clk slew
================== ====== ====== =================== ===================
``upd_credit``     slow   hold   0.718 0.572 +0.146  0.571 0.572 -0.001
``frm_data``       slow   hold   1.587 1.427 +0.160  2.815 2.816 -0.001
``part_busy``      slow   hold   4.168 4.006 +0.162  3.708 3.709 -0.001
``dft_scan_out``   slow   hold   2.626 2.449 +0.177  2.042 2.021 +0.022
``dft_scan_out``   slow   setup  1.894 1.981 -0.087  2.302 2.277 +0.025
``frm_data``       slow   setup  5.890 5.989 -0.099  4.266 4.265 +0.000
``upd_credit``     typ    hold   0.372 0.276 +0.095  0.276 0.276 -0.001
``dft_scan_out``   typ    hold   1.576 1.458 +0.118  1.192 1.176 +0.016
``dft_scan_out``   typ    setup  3.379 3.431 -0.052  3.449 3.431 +0.018
``upd_credit``     fast   hold   0.143 0.078 +0.065  0.186 0.186 -0.000
``frm_data``       fast   hold   0.461 0.389 +0.072  0.388 0.389 -0.001
``dft_scan_out``   fast   hold   0.942 0.857 +0.085  0.783 0.768 +0.015
``dft_scan_out``   fast   setup  4.310 4.341 -0.030  4.585 4.568 +0.016
================== ====== ====== =================== ===================

Every output row of ``upd_credit``, ``frm_data``, ``part_busy`` and
``part_clear_done`` now reads within 2 ps of flat timing at every corner,
and the input rows are unchanged. The optimistic rows fell from 36 to 10.
``dft_scan_out`` still fails at slow, by 22 ps on hold and 25 ps on setup,
where its setup row was 87 ps pessimistic before. Bit by bit the two views
agree at the top ports within 2.4 ps in arrival (11.180 against 11.183 ns on
``dft_scan_out[3]`` of ``u_part_sw``). The residue is the comparison's
correction for paths that end at a top port, which moves a setup row by the
difference of the reference registers' early clock arrivals (0.215 ns at
slow) where the required time at the port moves by the late one (0.238 ns),
and a hold row the other way round. The two differ by 23 ps, which is the
miss. The comparison script was left as it is.

The change was therefore not adopted, and the views of section 3 stand. The
``clk`` ranges were not narrowed as a condition of use, because the tables
follow the slew at each pin. The other misses of section 5 (the two setup
rows of ``u_part_sw`` and the broken slew conditions) are untouched, and the
``dft_scan_en`` setup rows of ``shift`` (+0.059 ns at slow, +0.031 ns at
typical), which the timed scan enable added, read the same with both views.

7. Port Reference of the Comparison
===================================

The comparison moves the flat slack of a path that starts or ends at a top
port from the flat session's reference register to the one that the model
session chose. It took the late arrival for a setup path's input port and
the early one for its output port, and the reverse for hold. The timer
counts both kinds of port delay from the reference register's arrival on the
check's own side, which the path ``u_part_sw/dft_scan_out[3]`` to its port
at slow in ``func`` shows in both sessions (``report_checks -format
full_clock_expanded``, the reference register's clock pin and the slack).

::

    setup flat   u_part_nw/g_bank[2].u_bank.array_word[10]/CLK   17.544   slack 2.062
    setup model  u_xbar.g_destination[13].priority_mask[2]/CLK   17.782   slack 2.302
    hold  flat   u_part_nw/g_bank[2].u_bank.array_word[10]/CLK    6.826   slack 3.029
    hold  model  u_xbar.g_destination[13].priority_mask[2]/CLK    7.041   slack 2.812

The late arrivals are 7.544 and 7.782 ns, the early ones 6.826 and
7.041 ns. The data arrival at the port is 11.182 ns flat and 11.180 ns with
the model. ``scripts/flat_timing/run.py`` now moves a setup row by the late
difference (0.238 ns) and a hold row by the early one (0.215 ns) at both
ends, and takes the difference of the path's own clock, which
``flat_timing.tcl`` now reports with each port group's worst path. A port
path on a clock without a reference register in both sessions fails the
check. Only the rows that end at a top port change, because the input side
was already counted this way.

The comparison ran on copies of build K's sign-off netlists and SPEF with
the arguments of ``make flat-timing FLAT_JOBS=3``, once with the views of
section 6 and once with those of release 1.0. The ``dft_scan_out`` rows of
the section 6 views are given in the table below (model slack, flat slack
and their difference in ns). ``shift`` gives the same differences.

====== ====== =================== ===================
Corner Check  Before              After
====== ====== =================== ===================
slow   hold   2.042 2.021 +0.022  2.042 2.044 -0.001
slow   setup  2.302 2.277 +0.025  2.302 2.299 +0.002
typ    hold   1.192 1.176 +0.016  1.192 1.193 -0.001
typ    setup  3.449 3.431 +0.018  3.449 3.447 +0.002
fast   hold   0.783 0.768 +0.015  0.783 0.783 -0.001
fast   setup  4.585 4.568 +0.016  4.585 4.584 +0.001
====== ====== =================== ===================

Every output row of the section 6 views now reads within 2 ps of flat
timing. The rows still over 20 ps are given in the table below, and none of
them ends at a top port.

====== ====== ============= ========= ======== ======== ==========
Mode   Corner Group         Copy      Model    Flat     Difference
====== ====== ============= ========= ======== ======== ==========
func   slow   upd_valid     u_part_sw  2.913    2.878   +0.034
func   slow   upd_weight    u_part_sw  6.591    6.527   +0.064
shift  slow   upd_valid     u_part_sw 32.913   32.878   +0.034
shift  slow   upd_weight    u_part_sw 36.591   36.527   +0.064
shift  slow   dft_scan_en   u_part_nw 12.655   12.595   +0.059
shift  typ    dft_scan_en   u_part_nw 17.022   16.991   +0.031
====== ====== ============= ========= ======== ======== ==========

All six are setup rows of inputs. ``make flat-timing`` still fails on build
K with the section 6 views, on these rows and on 32 slew conditions that
build K's top breaks (section 5).

With the release 1.0 views the check still fails, with 155 optimistic rows
(75 in ``func``) and no stated slew limits in any session. Their
``dft_scan_out`` setup row at slow reads +0.261 ns optimistic at
``u_part_se``, and ``rst_n`` recovery still reads +0.490 ns.
