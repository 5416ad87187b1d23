.. ----------------------------------------------------------------------------
.. top-route-8.rst
.. Repeatable builds, partition output buffers, three-pass ECO
.. ----------------------------------------------------------------------------

=====================================================================
top-route-8: Repeatable Builds and a Signed-Off Build from One Commit
=====================================================================

Build H of ``top-route-7`` gave SIGNOFF PASS at both levels, but its stages
up to the routed GDS came from build G at an earlier commit, two builds of
one commit placed the top differently, and the top's routed base needed a
five-pass ECO. This record follows the causes of each, the fixes, and the
build made from them: ``make signoff SIGNOFF_RECORD=--record`` from an empty
build folder in a clean clone at commit ``d827680`` (build I), with a second
clean clone of the same commit built beside it through the top's ECO (build J).

1. Repeatable Builds
====================

The partition repeated already: builds F and G of ``top-route-7``, made in
two folders from the same partition inputs, wrote byte-equal databases at
every partition stage from synthesis to the ECO. The top did not. A copy of
build G's partition and a new top build at the same inputs in another
folder gave equal synthesis and floorplan databases, and a different
``3_1_place_gp_skip_io.odb``. The global placer's log was the same line for
line, and a DEF of the two databases showed equal component locations and
2,970 changed lines, all in the scan nets:

::

    <   - _01129_ ( u_regs.cfg_gain\[0\]$_DFFE_PN1P_ SCD ) ( u_regs.cfg_persist\[6\]$_DFFE_PN1P_ Q ) ...
    >   - _01129_ ( u_regs.count_high\[0\]$_DFF_PN0_ SCD ) ( u_regs.cfg_persist\[6\]$_DFFE_PN1P_ Q ) ...

The top's scan script collected the flops of each clock by tracing the
clock tree and returned them through ``lsort -unique`` of the database
handles. A handle's text holds the object's address, which differs from run
to run, and the chain order follows the list order wherever two flops stand
at the same x or in the same row band at the same key. The partition's
script takes the flops in database order and so repeated. The top's script
now returns its flops sorted by name (commit ``54d7f92``).

Each stage stamp now holds the SHA-256 digest of the databases that the
stage wrote, so ``diff -r`` of two builds' stamp folders compares them stage
by stage. GDS and SPEF carry their date and are left out. Builds I and J
ran at the same commit in two clean clones, with the thread counts of the
flow settings (8 for the partition, 6 for the top's placement and 10 from
its clock tree on). Their digests are given in the table below.

============================== ====================== ======================
Stage                          Partition              Top
============================== ====================== ======================
Synthesis (netlist, database)  equal                  equal
Floorplan                      equal                  equal
Global placement (both steps)  equal                  equal
Detailed placement             equal                  equal
Clock tree                     equal                  equal
Global route                   equal                  differs, see below
Detailed route                 equal                  equal
GDS stage database             equal                  equal
ECO                            equal                  equal
============================== ====================== ======================

The top's ``5_1_grt.odb`` of the two builds differs by 172 bytes in a
50.9 MB file. Their DEF files are byte-equal, and so are the 328,320 route
guides and the 37 congestion markers that the databases store. The detailed
route's database, written from them, is equal again. The difference is
therefore in data that neither DEF nor the guides carry, most likely the
pin access points that the stage computes on 10 threads, and it does not
reach any later stage. It was not traced further.

2. Partition Output Buffers
===========================

The partition's outputs come straight from its flip-flops, which are
budgeted for 20 fF. In build H's routed base the longest wire from a
partition output to its first load was 1,288 um (``u_part_se/frm_data[11]``),
and builds C and D of ``top-route-6`` had loads 1,054 um out on the spine
over their slew limit. The top's floorplan now places one ``sg13g2_buf_8``
beside every partition output pin, in the first free site of the spine rows
next to the pin, and fixes it there (commit ``aa98675``). 168 buffers were
placed, 42 for each partition. The first trial marked them dont-touch, and
the global route stage then stopped on the spine junction buffers after
them:

::

    [ERROR RSZ-3003] insertBufferAfterDriver: Failed to insert buffer after driver for net dft_scan_out[0]

So the buffers are only fixed (commit ``6b8e1b6``).

On build I's routed base, with the extraction of its first ECO pass, no
pin missed its slew or capacitance limit, at the partitions' pins or
anywhere else, and the longest wire from a partition output to a load was
81 um (``u_part_sw/frm_data[16]`` to its edge diode), against 1,288 um in
build H. The partition-output block of the ECO buffered no net in any of
build I's passes.

3. Long Spine Wires
===================

An extraction of build H's routed base found 86 drivers over their
capacitance limit and 10 pins over their slew limit, none of them at a
partition pin. 59 of the 86 were crossbar output flops
(``u_xbar.g_destination[].weight_q``, ``addr_q``, ``bank_q``), each driving
about 1.1 mm of the spine bus to its first repeater, and 21 were hold delay
cells on the same buses. The flow's repairs estimate wire capacitance
without coupling, and the extraction reads the parallel bus wires at about
twice that, so a 50% margin still left them at 295 to 300 fF. The top's
placement repair now caps every wire at 500 um (about 90 fF estimated),
with the margins of the later stages (commit ``6b8e1b6``).

The repair at placement reported:

::

    [WARNING RSZ-0065] max wire length less than 1471u increases wire delays.
    [INFO RSZ-0037] Found 1522 long wires.
    [INFO RSZ-0038] Inserted 3214 buffers in 1569 nets.

Build I's placed top holds 7,503 buffers against build H's 4,208, and its
routed base came to the ECO with no pin over its capacitance or slew limit,
against 86 and 10 in build H. The cost is in area and power: the top's cell
area at sign-off is 753,180 um2 against 692,097 um2, and full-load power
97.31 mW against 96.21 mW (section 6). A cap nearer the 1,471 um that the
resizer derives would add fewer buffers; it was not tried.

4. ECO Stage
============

4.1 Estimates for new nets
--------------------------

The ECO read the extraction into its session and nothing else, so a net
that an edit made had no parasitics. A scratch session on build H's last
ECO source put a ``sg13g2_buf_4`` at the pin of its worst capacitance
driver (``u_xbar.g_destination[15].weight_q[14]``, 294.7 fF) in two ways:

=================================== ====================== ======================
Net after the edit                  Extraction only        Estimate, then extraction
=================================== ====================== ======================
Existing net, before the edit       0.2839 pF wire         0.2839 pF wire
Flop to new buffer (short stub)     0.2911 pF wire         0.0024 pF wire
New buffer to the old loads         0.0000 pF wire         0.1908 pF wire
=================================== ====================== ======================

With the extraction alone, the old wire stayed with the driver and the
buffer's net had none, so each buffer was judged as no help to its driver
and as free for itself. The ECO now estimates every net from placement and
then reads the extraction over it, so a net that an edit makes or changes
is estimated again in the same session (commit ``a1ed7c8``). The estimate
must follow the start of the incremental global route:

::

    [ERROR EST-0104] inconsistent parasitics state

The partition's ECO does the same.

4.2 Buffer at a pin and capacitance headroom
--------------------------------------------

The two blocks that put a buffer at a driver's pin (partition outputs over
their slew limit, and drivers without a stronger size) now call one
procedure. The headroom rounds take every pin that keeps less than 2% of
its capacitance limit, from ``report_check_types -max_capacitance
-max_count``, not only the worst one, and the log counts sized drivers and
buffered drivers apart:

::

    ECO capacitance headroom: 1 drivers sized, 1 buffered at the pin, 0 pins left under 2%

4.3 Congested reroute
---------------------

On build H's routed base the first pass of the new ECO stopped in its
incremental global route:

::

    [ERROR GRT-0232] Routing congestion too high. Check the congestion heatmap in the GUI.

With the congestion allowed, the stored marker named one gcell:

::

    AT 1101.6 1468.8 1108.8 1476.0 capacity:0 usage:1 overflow:1

It lies in the crossbar output register block, and every cell in it was
there before the ECO. The reroute runs between wires that stay, so a
rerouted net through a gcell that they fill ends one track over. Metal4 at
0.05 in place of 0.1 gave the same overflow. The detailed router resolved it
(0 violations), but the antenna round after it then stopped on its guides:

::

    [ERROR DRT-0352] Input route guides are congested.

The reroute and the antenna repair now run with ``-allow_congestion``
(commit ``f2d1e4c``). The detailed route after them is the judge, and the
script stops on any violation that it leaves.

4.4 Passes
----------

The ECO now runs three passes where it ran five: ``eco_1`` with every
repair, ``eco_2`` resizing only at the repair's margin, and ``eco``
resizing only at a 0.2 ns setup margin. The new ECO was first run on build
H's routed base, so that the passes compare on one base. The figures on the
extraction at the start of each pass are given in the table below
(setup and hold in ns, then the slew and capacitance pins over their limit).

============ ================================ ================================
Pass start   Build H, five passes             Build H's base, new ECO
============ ================================ ================================
eco_1        -0.035, -0.264, 10, 86           -0.035, -0.264, 10, 86
eco_2        -0.011, +0.003, 4, 13            +0.063, +0.030, 0, 5
eco_3        -0.379, +0.049, 0, 2             (none)
eco_4        -0.206, +0.051, 0, 0             (none)
eco          +0.080, +0.051, 0, 0             +0.064, +0.044, 0, 0
After        +0.262, +0.049 (sign-off)        +0.21, +0.02 (scratch, flow SDC)
============ ================================ ================================

The first pass's repair now left 23 nets for the long-net split, where it
left 70, because it saw the nets that it had buffered. After the first pass
nothing missed timing, and five pins were over their capacitance limit,
which the second pass split. The figures after the last pass come from a
scratch session with the flow's SDC, in which scan enable is not held by
case analysis, so they are not sign-off figures; that run was not signed
off. Build I's own passes are given in section 6.

5. Timing Exceptions
====================

Sign-off counted 18 exceptions and 1,212 excepted endpoints at the top in
build H. Its exceptions check named four of them as in need of the
project's proof or assertion:

::

    not proved here, and so in need of the project's proof or assertion: the multicycle
    paths, or false paths inside one clock, at constraints/rast_top_func.sdc:114,
    constraints/rast_top_func.sdc:115, constraints/rast_top_func.sdc:116,
    constraints/rast_top_func.sdc:117

They gave the top's scan data ports four core cycles in mode ``func``,
where those ports carry no function. No proof or bench assertion covered
them. A session on build H's routed database without them found every one
of their 76 endpoints met in one cycle, the worst with 1.236 ns, and hold
unchanged, so they were removed (commit ``64cc5f8``). Build I counted
14 exceptions and 1,136 excepted endpoints. The endpoints that each exception covers were taken from
sign-off's own audit at the slow corner of each mode (``audit.tsv``, rows
``covers``), and they add up to that figure. An endpoint under two
exceptions counts twice, and case analysis adds no endpoint.

The exceptions of both levels are listed in the table below, with the
section of the specification that states the behaviour behind each and the
check or bench assertion that covers it. Section numbers are those of the
Design Plan (doc/specification.rst) and the Interface Specification.

=============================== ============ ========== ================================ ==========================================
Exception                       Kind         Endpoints  Justification                    Covered by
=============================== ============ ========== ================================ ==========================================
top func:30, ``dft_test_mode``  case         0          Plan 10, Interface 3.3           mode setting
top func:36, ``dft_scan_en``    case         0          Plan 10, Interface 2             mode setting (sign-off only)
top func:75, ``set_max_delay``  max delay    6          Plan 9.2, Interface 3            sign-off crossings (reset); bench "did
5.0 from the reset ports                                                                 not fall with rst_n", "did not fall
                                                                                         with ctrl_rst_n"
top func:76, hold false path    false path   6          Plan 9.2, Interface 3            as line 75, and the bench's
from the reset ports                                                                     ``check_clear_length`` with the release
                                                                                         phase swept
top func:86 and 87,             max delay    247 and 34 Plan 9.1 and 9.3, Interface 7.1  sign-off crossings (synchronizers,
``set_max_delay`` 10.0 between                          and 7.3                          qualified buses); bench "not high
the clocks                                                                               within", "changed while ctrl_ack was
                                                                                         high"
top func:88 and 89, hold false  false path   247 and 34 as lines 86 and 87               as lines 86 and 87
paths between the clocks
top shift:30 and 32             case         0          Plan 10, Interface 3.3           mode setting
top shift:74 to 77, as func:86  max delay,   247, 34,   as func:86 to 89                 as func:86 to 89
to 89                           false path   247, 34
part func:27, ``dft_scan_en``   case         0          Plan 10                          mode setting (sign-off only)
part func:31 and 32, multicycle multicycle   not read   Plan 10: the test inputs are     none; read only by the flow, so that its
4 and 3 from ``dft_scan_en``                 at         static within a mode             repair leaves the scan enable tree alone
                                             sign-off                                    (open, section 7)
part shift:25, ``dft_scan_en``  case         0          Plan 10                          mode setting
=============================== ============ ========== ================================ ==========================================

Between the clocks the crossings check of sign-off finds the two
synchronizers of the handshake and the buses that they qualify, and the
partition's sign-off counted 2 exceptions and no excepted endpoint.

6. Build I
==========

Build I ran ``make signoff SIGNOFF_RECORD=--record`` from an empty build
folder in a clean clone at commit ``d827680``, from 21:36 to 00:35 UTC,
179 minutes on this 15-core machine, beside build J and two scratch runs
for most of it. The partition took 29 minutes to its ECO, the top 28
minutes from synthesis to its global route, 28 minutes of detailed route,
and 34 minutes for the three ECO passes. DRC took 51 minutes of the top's
sign-off run. The summary read:

::

    PASS  part-views-final
    PASS  part-signoff-eco
    SIGNOFF PASS rast_part-eco: 30 passed; not applicable: rebuilt, levels, faults, record
    PASS  top-views-final
    PASS  top-signoff-eco
    SIGNOFF PASS rast_top: 31 passed; not applicable: rebuilt, faults, record
    PASS  xstate, scan-shift-part, scan-shift-top, floorplan-figures, gate-latency,
          power-workloads, gated-share, power-table, ir-drop, flat-timing
    14 passed, 0 failed

The top's ECO passes are given in the table below, on the extraction at
the start of each pass (setup, hold and recovery in ns, then the slew and
capacitance pins over their limit).

========= ============================== =========== ========================
Pass      At its start                   Cells added Shift-mode delay cells
========= ============================== =========== ========================
eco_1     -0.022, -0.277, -0.022, 0, 0   435         131
eco_2     +0.085, +0.041, +1.322, 0, 0   87          72
eco       +0.089, +0.055, +1.357, 0, 0   2           2
========= ============================== =========== ========================

Every figure met its limit from the second pass on. The last pass resized
for its 0.2 ns setup margin and added two delay cells.

The figures of build I against build H are given in the table below.

================================= ==================== ====================
Figure                            Build H              Build I
================================= ==================== ====================
Partition setup, hold             +0.355, +0.046 ns    +0.355, +0.046 ns
Top setup, hold (sign-off)        +0.262, +0.049 ns    +0.229, +0.051 ns
Top VDD / VSS drop (sign-off)     0.65% / 0.63%        0.78% / 0.56%
Top IR, script, VDD / VSS         0.734% / 0.759%      0.867% / 0.717%
IR sum at 1.25 x, VDD / VSS       0.972% / 0.976%      1.138% / 0.922%
Top cell area                     692,097 um2          753,180 um2
Full load, partial, idle          96.21 mW, 39.13%,    97.31 mW, 39.20%,
                                  8.55% / 0.05%        8.77% / 0.05%
Gated flops, latency              99.73%, 7 cycles     99.73%, 7 cycles
Flat setup, slow                  +0.262 ns            +0.229 ns
Flat hold, slow and fast          +0.139, +0.046 ns    +0.139, +0.001 ns
Flat boundary setup, hold         +0.584, +0.120 ns    +0.336, +0.078 ns
Excepted endpoints at the top     1,212                1,136
================================= ==================== ====================

Three figures are lower than build H's, each for a cause found in the
reports:

* Top setup, +0.229 ns. The last pass resizes only down to its 0.2 ns
  margin, and the worst path carries two hold delay cells of the register
  file's status counters (below). Build H's worst path was 0.03 ns further
  above the same margin. A last pass whose hold repair keeps the setup
  margin, without ``-allow_setup_violations``, would be tried next.
* Flat hold at the fast corner in mode ``shift``, +0.001 ns, from ``rst_n``
  to the reset synchronizer. Sign-off times the same path at +0.147 ns.
  Flat timing counts the port from the mean clock arrival over both levels'
  registers, which here lies 0.146 ns from sign-off's reference against
  0.083 ns in build D, so the ECO's 0.15 ns shift margin at that pin was
  almost all used. The mode ``func`` figure, +0.043 ns at ``smp_y[4]``, has
  the same cause. Counting the ECO's shift margin from the flat reference
  would be tried next.
* The top's drop rose with its current. The worst node is still the clock
  root's delay buffers in the spine's west stretch (``delaybuf_157_clk``,
  (1520.1, 1526.7) um), which now also holds repeaters of the 500 um cap.
  Both rails stay within the top's 1.2% share and the sum within 2%.

6.1 Worst paths
---------------

The worst three paths of each level, for each mode at its binding corner,
are given below as start, end, slack and the largest stage delays, from
the sign-off runs' reports (``timing/MODE/CORNER/setup.rpt`` and
``hold.rpt``).

Partition, ``func``, slow corner, setup. The recovery of ``rst_n`` limits,
through the reset buffer tree from the pin. The first ``clk`` path is the
root gate's enable, the exception of Design Plan section 10:

::

    +0.355 rst_n -> g_bank[1].u_bank.issue_valid (recovery, 8 stages, 3.50 ns; sg13g2_buf_1 0.883, 0.849, 0.555)
    +0.497 rst_n -> u_sort.slot_valid[0] (recovery, same tree)
    +0.516 rst_n -> u_sort.slot_valid[1] (recovery, same tree)
    +0.579 upd_valid[2] -> u_root_gate.u_gate (8 stages, 2.28 ns; sg13g2_dlygate4sd3_1 0.759, sg13g2_or4_1 0.598)

Partition, fast corner, hold (``func`` and ``shift`` alike). Flop to flop
in the sort and bank pipelines, held by the repair's 0.05 ns margin:

::

    +0.046 u_sort.g_port[2].g_slot[5].weight_q[0] -> u_sort.g_port[2].g_slot[2].weight_q[0]
    +0.047 g_bank[1].u_bank.array_word[7] -> g_bank[1].u_bank.history_data_1[25]
    +0.048 g_bank[1].u_bank.merge_addr[6] -> g_bank[1].u_bank.write_addr[6]

Partition, ``shift``, slow corner, setup: +18.079 ns at the root gate's
enable and +19.355 ns at the recovery of ``rst_n``; the 40 ns clock leaves
every path free.

Top, ``func``, slow corner, setup. The status counters of ``u_regs`` and
the stepper and divider stages, each near the last pass's 0.2 ns margin:

::

    +0.229 u_regs.frame_q -> u_regs.count_carry[4] (28 stages, 7.41 ns; sg13g2_dlygate4sd3_1 0.880, sg13g2_nand2_1 0.632, sg13g2_dlygate4sd3_1 0.588)
    +0.272 u_setup.u_divider.g_stage[1].g_remainder.remainder_q[1] -> u_setup.u_divider.g_stage[2].g_remainder.remainder_q[4] (30 stages, 8.89 ns; three sg13g2_dlygate4sd3_1, 0.724, 0.658, 0.648)
    +0.275 g_lane[5].u_lane.step_valid -> g_lane[5].u_lane.current_minor[14] (30 stages, 9.01 ns; sg13g2_sdfrbpq_1 0.703, sg13g2_nand2_1 0.599)

The two worst carry hold delay cells on their data path, which the hold
repair inserted for the short branches of the same logic cones.

Top, fast corner, hold (``func`` and ``shift`` alike). Setup's scale stage
behind the divider, held at the repair's margin:

::

    +0.051 u_setup.u_divider.out_side[33] -> u_setup.scale_column[7] (sg13g2_dlygate4sd3_1 0.247)
    +0.053 u_setup.u_divider.out_side[1] -> u_setup.scale_product[0]
    +0.054 u_setup.u_divider.quotient[14] -> u_setup.scale_slope[14]

Top, ``shift``, slow corner, setup: +1.602 ns on the control read path
(``u_ctrl.hold_addr[5]`` to ``u_regs.read_data[27]``, under its 10 ns
``set_max_delay``), and +15.1 ns or more on every other path. Top,
``shift``, fast corner, removal: +0.147 ns from ``rst_n`` to the reset
synchronizer, behind two ``sg13g2_dlygate4sd3_1`` of the shift margin.

Flat timing, boundary paths (``build/checks/flat_timing/summary.txt``),
each at the partition copy with the worst flat slack:

::

    func slow setup  u_part_se in   +0.336  (view +0.317)  g_bank[1].u_bank.history_data_0[3]/SCD
    func slow setup  u_part_ne out  +1.379  (view +1.804)  g_bank[1].u_bank.array_word[31]/Q
    func fast hold   u_part_nw in   +0.333  (view +0.416)  g_bank[0].u_bank.history_data_0[30]/SCD
    func fast hold   u_part_ne out  +0.078  (view +0.149)  u_sort.upd_credit[2]/Q

The boundary setup into ``u_part_se`` ends at a scan data pin; the
partition's view reads it 0.019 ns pessimistic. The worst boundary hold is
the credit return out of ``u_part_ne``, which the view reads 0.071 ns
optimistic.

7. Not Done and Open
====================

* Release 1.0: build I's views were committed afterwards (``1964ba5``)
  and the ``rebuilt`` check passed on them at both levels alone, but the
  second sign-off run at that commit and ``signoff run --release`` were not
  run.
* The top's ``5_1_grt.odb`` differs between builds I and J by 172 bytes,
  not traced (section 1).
* The partition's flow keeps its multicycle path on ``dft_scan_en``, which
  no proof covers; the switch between shift and capture is timed in no
  mode at either level.
* The crossbar's round-robin mask mutant still survives (README).
* The scratch runs of sections 1, 3 and 4 (builds on copies of build G's
  and H's folders) are not reproduced by make and are given only for the
  comparisons they made.
