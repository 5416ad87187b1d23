# Lairg-RAST

Lairg-RAST is the XY-mode digital-phosphor rasterizer of an oscilloscope
acquisition ASIC, built in IHP SG13G2 for a 100 MHz core clock. It takes X/Y
sample pairs on its west edge, draws a Wu-antialiased segment between every
two successive samples into a 256 x 256 raster of 8-bit intensities held in
16 SRAM banks, and on a strobe from the east reads the raster out 16 pixels a
cycle while it scales every pixel by a persistence factor. The design has two
levels: the partition `rast_part` (four banks with their read-modify-write
pipelines), placed four times, and the top `rast_top` (sample FIFO, segment
setup, 6 stepper lanes, update crossbar, frame output and control port). It
holds 17 two-port SRAMs.

![Routed top of the release build with the four partitions merged in: the west region with the FIFO SRAM and front end, the spine between the partitions, each partition's four SRAMs and logic, and the frame output at the east edge](runs/rast_top_block.png)

The routed partition of the same build is in `runs/rast_part_final.png`.

**Release 1.2 is commit `4438810`.** Its release build, build R of
`runs/release-1.2.rst`, ran `make signoff SIGNOFF_RECORD=--record` from an
empty build folder in a clean clone of `4438810` and gave SIGNOFF PASS at
both levels (31 and 32 checks) and "19 passed, 0 failed" for the steps of
`make signoff`, every project check among them, in 171 minutes.
`signoff run --release` then gave SIGNOFF PASS at both levels (32 and 33
checks) on the same folder. The design is signed off as the requirements
define it. `signoff/pending` keeps one row, for the proof against release
1.0, which `make signoff` does not run (see Open). The release notes are
in `doc/release.rst` and the integration notes in `doc/integration.rst`.

Release 1.1 is commit `08f3816` (`runs/release-1.1.rst`); it rebuilds
from its commit as release 1.0 does.

Release 1.0 is commit `26a0d82` (`runs/release-1.rst`). It rebuilds from
its commit with `git worktree add ../rast-1.0 26a0d82`, then `make signoff`
in `../rast-1.0`.

The changes from release 1.1 are given in the table below.

| Change | Where | Shown on | Record |
|---|---|---|---|
| Flat timing keeps the partition SPEF's coupling capacitors, which OpenSTA dropped at every partition port node read under a copy's path | `scripts/flat_timing/flat_timing.tcl` | build O: model rows over 20 ps from 10 to 0 | `runs/release-1.2.rst` |
| The top's ECO holds every `clk` input against the mean clock arrival of both levels' registers, the partitions' taken from their own netlist (`part_clock.tcl`) | `flow/rast_top/eco.tcl`, `flow/rast_top/part_clock.tcl`, `flow/rast_top/top.mk` | flat hold at `smp_valid` from -0.064 to +0.046 ns | `runs/release-1.2.rst` |
| The top's ECO gives a diode to every partition pin net that the repairs left without one (235) | `flow/rast_top/eco.tcl` | stricter deck at the top: no item (two at 205.7) | `runs/release-1.2.rst` |
| Hand-off SDC take the clock pin whose offset from sign-off's register varies least over the corners and move every delay by its middle | `flow/common/handoff_sdc.tcl` | every `make handoff-sdc` row within 1.4 ps (-7.8 ps) | `runs/release-1.2.rst` |

The changes from release 1.0 to 1.1 are given in the table below.

| Change | Where | Shown on | Record |
|---|---|---|---|
| The control port's read holding register is loaded only by a performed access, through a clock gate of its own, so a core reset no longer reloads it while `ctrl_clk` may capture it | `rtl/rast_regs.sv` | bench run `core_reset_read` fails on release 1.0's RTL (30 reads), passes on 1.1 | `runs/core-reset-read-1.rst` |
| A diode at each of the 80 SRAM address pins, placed in the partition's ECO on the routed database, with one diode procedure for both levels | `flow/rast_part/eco.tcl`, `flow/common/diodes.tcl` | no item by the stricter antenna deck (six in release 1.0) | `runs/top-route-9.rst` |
| A diode beside each gate within 10% under the cumulative antenna limit, in the top's ECO | `flow/rast_top/eco.tcl`, `flow/common/eco_finish.tcl` | no item by the stricter deck at the top (two in release 1.0) | `runs/top-route-9.rst` |
| The stricter antenna deck, made at run time from the kit's, on both hand-off GDS (`make antenna-strict`) | `scripts/antenna/` | fails on release 1.0's GDS | `runs/top-route-9.rst` |
| The partition's routed model written by its own script: OCV inside its check arcs, sign-off's capacitance per corner, input slew limits, clock-to-output tables of clk slew and load | `flow/rast_part/timing_model.tcl` | flat comparison | `runs/model-1.rst` |
| Flat timing compares the model with flat paths for every port group, mode and corner, and fails above 20 ps | `scripts/flat_timing/` | fails on release 1.0's views (155 rows) | `runs/model-1.rst` |
| The top's ECO holds no budget of its own on the reset into the partitions, sizes that reset tree's buffers up, and leaves buffer removal out of every pass | `flow/rast_top/eco.tcl` | build O | `runs/release-1.1.rst` |
| SDC per level and mode resolved to numbers and a reference pin, read alone by OpenSTA with per-corner SPEF (`make handoff-sdc`) | `flow/common/handoff_sdc.tcl`, `scripts/handoff_sdc/` | build O: 23 of 24 rows within 2.0 ps of sign-off, the top's slow setup 7.8 ps below it (see Open) | `runs/handoff-sdc-1.rst` |
| The top's LEF cut clear of every pin, GDS and SPEF without dates, the merged GDS with each library cell once | `flow/common/lef_obstruction.tcl`, `gds_fixed_date.py`, `gds_block_cells.py` | the checks fail on release 1.0's views | `runs/handoff-1.rst` |
| `dft_scan_en` timed as a data input in `shift` at both levels | `constraints/*_shift.sdc` | timing checks pass at both levels | `runs/scan-enable-1.rst` |
| The crossbar's wait bound asserted at the crossbar's ports (`make xbar-bound`) | `tb/rast_xbar_tb.sv` | fails on the mask mutation | `runs/xbar-bound-1.rst` |
| Hand-off netlists proved equal to release 1.0's (`make equivalence`, outside `make signoff`) | `scripts/equivalence/` | the partition's proof passes on build O; the top's netlist differs by the fix above | `runs/equivalence-1.rst`, `runs/release-1.1.rst` |
| Documents: the port behaviours that a verification engineer needs at frame edges, the clear, counters and the control resets, and the scan ports' timing in `func` | `doc/interface.rst`, `doc/integration.rst`, `doc/specification.rst` | | |

## Targets and results

The targets of the requirements are compared in the table below with what
has been measured on the release build. A figure names the run or check
that made it, and the commit it comes from.

| Target | Requirement | Measured | Source | Commit |
|---|---|---|---|---|
| Core clock, setup at the slow corner | 10.0 ns | partition +0.348 ns; top +0.266 ns (sign-off on the partition's views); flat +0.275 ns, boundary paths +0.595 ns | build R sign-off, `make flat-timing` | 4438810 |
| Hold, slow and fast corners | no violation | partition +0.046 ns; top +0.061 ns (sign-off); flat +0.139 ns slow and +0.046 ns fast in `func`, +0.020 ns fast in `shift`; boundary paths +0.553 and +0.144 ns | build R sign-off, `make flat-timing` | 4438810 |
| Control clock | 40.0 ns, asynchronous | crossings pass at the top's sign-off | build R | 4438810 |
| Uncertainty, OCV, port budgets and drivers | 0.3 / 0.05 ns, 5%, 4.0 / 5.0 / 16 ns | sdc, constrained and exceptions pass at both levels; port skew passes at both levels | build R | 4438810 |
| Clock-pin slew at typical | 150 ps | clocks check passes at the top (121.6 ps) | build R | 4438810 |
| First pixel word after the strobe | at most 9 cycles | 7 cycles on RTL and on the routed netlists (gate-level bench) | bench, `make gate-latency` | 4438810 |
| Lane step rate, random trace | at least 75% | 99.3% (RTL) | bench `random_trace` | 4438810 |
| Lane count | 6 to 10, top own cells near 15,000 | 6 lanes; 22,544 synthesized cells of the top's own, 74,080 in all with four partitions (Design Plan, section 2) | build R synthesis | 4438810 |
| Partition size | about 15,000 cells | 12,884 synthesized | build R synthesis | 4438810 |
| Partition utilization | 52% | 52.44% placed, 53.28% routed | `make floorplan-figures` | 4438810 |
| Outline | partition at most 2,640,000 um2, top at most 16,650,000 um2 | 2,618,745 um2 and 16,548,965 um2 | build R sign-off | 4438810 |
| Plain channel between partitions | at most 40 um | 39.84 um, both rows | `make floorplan-figures` | 4438810 |
| Flops behind clock gates | at least 92% | 99.73% of 15,769 (routed netlists) | `make gated-share` | 4438810 |
| Mutants caught | 26 of 30, 14 of 20 in control | top 28 and 20, partition 30 and 19 | build R sign-off, `make test` | 4438810 |
| RTL coverage | 90% of lines and branches | top 99.8% and 99.7%, partition 100% and 100% | build R sign-off, `make test` | 4438810 |
| Static IR drop | 2% at 1.25 x full load (top 1.2%, partition 0.4%, at full load) | with the partitions' TopMetal1 as wire: top 0.983% (VDD) and 0.695% (VSS), partition 0.043% and 0.021%, sum at 1.25 x 1.283% and 0.895%; sign-off IR check passes at both levels (top 0.89% on VDD) | `make ir-drop`, build R sign-off | 4438810 |
| Full-load power | reference for the ratios below | 97.90 mW at typical (76.64 standard cells, 21.27 SRAM, of which 29.91 clock tree), routed netlists | `make power-workloads` | 4438810 |
| Idle power | standard cells 15%, SRAM 5% of full load | 8.80% and 0.05% | `make power-workloads` | 4438810 |
| Partial-load power | 45% of full load | 39.20% | `make power-workloads` | 4438810 |
| Top routing | no overflow, no violation | 0 overflow, 0 detailed-route violations, antenna, DRC and LVS pass at sign-off; no item by the stricter antenna deck | build R | 4438810 |

Every figure above comes from build R of `runs/release-1.2.rst`, built
and signed off from an empty build folder at `4438810`, except the mutant
and coverage figures, which `make test` gives at every landing and build
R's sign-off runs gave too. Build Q gave the same figures. Power, latency, scan and IR figures come from the ECO
variants' hand-off netlists and SPEF, and flat timing from both levels'
sign-off netlists and SPEF. The tables of power for the three workloads
and of IR drop per workload follow, and are also in the Integration Notes,
section 10.

## Power and IR drop

Power of the three workloads at the typical corner, on the release build's
routed netlists and SPEF (build R, commit `4438810`, `make power-workloads`,
`make gated-share`, `make power-table`). The clock tree is the timer's clock
group, a part of the standard cells.

| Workload | Total (mW) | Standard cells (mW) | SRAMs (mW) | Clock tree (mW) | Ratio to full load | Target | Result |
|---|---|---|---|---|---|---|---|
| Full load | 97.900 | 76.635 | 21.265 | 29.914 | reference | | |
| Partial load | 38.380 | 37.395 | 0.986 | 20.207 | total 39.20% | at most 45% | met |
| Idle | 6.754 | 6.743 | 0.011 | 6.612 | standard cells 8.80%, SRAMs 0.05% | at most 15%, at most 5% | met, met |
| Netlists | | | | | gated flops 99.73% (15,726 of 15,769) | at least 92% | met |

Static IR drop per rail in % of the 1.2 V supply (mV in brackets), on the
same build (`make ir-drop`). The partitions' TopMetal1 straps are wire in
the top's run, the partition's share is that of its worst copy, and the
1.25 x row scales full load. The worst node is the worst cell pin, in the
top's die coordinates.

| Workload | Rail | Top | Partition | Sum | Limit top / partition / sum | Top worst node (um) | Partition worst node (um) |
|---|---|---|---|---|---|---|---|
| Full load | VDD | 0.983 (11.80) | 0.043 (0.51) | 1.026 (12.31) | 1.2 / 0.4 / 1.6 | (2041.4, 1527.1) spine | (2504.2, 1939.1) `u_part_nw` |
| Full load | VSS | 0.695 (8.34) | 0.021 (0.25) | 0.716 (8.59) | 1.2 / 0.4 / 1.6 | (1591.6, 1523.0) spine | (2449.0, 1935.4) `u_part_nw` |
| Partial load | VDD | 0.696 (8.35) | 0.040 (0.48) | 0.736 (8.83) | 1.2 / 0.4 / 1.6 | (2003.0, 1527.1) spine | (4517.8, 1939.1) `u_part_ne` |
| Partial load | VSS | 0.504 (6.05) | 0.019 (0.22) | 0.523 (6.27) | 1.2 / 0.4 / 1.6 | (1591.6, 1523.0) spine | (4465.3, 1935.7) `u_part_ne` |
| Idle | VDD | 0.609 (7.31) | 0.000 (0.00) | 0.610 (7.31) | 1.2 / 0.4 / 1.6 | (1585.4, 1526.7) spine | (4250.2, 1553.6) `u_part_ne` |
| Idle | VSS | 0.421 (5.05) | 0.001 (0.01) | 0.422 (5.06) | 1.2 / 0.4 / 1.6 | (1591.6, 1523.0) spine | (4245.4, 1557.4) `u_part_ne` |
| 1.25 x full load | VDD | 1.229 (14.75) | 0.054 (0.64) | 1.283 (15.39) | - / - / 2 | (2041.4, 1527.1) spine | (2504.2, 1939.1) `u_part_nw` |
| 1.25 x full load | VSS | 0.869 (10.43) | 0.026 (0.32) | 0.895 (10.74) | - / - / 2 | (1591.6, 1523.0) spine | (2449.0, 1935.4) `u_part_nw` |

Every row is within its limits. Both tables are copied by hand from the
tables that `make power-table` and `make ir-drop` wrote on build R
(`build/checks/power/power_table.rst`, `build/checks/ir/ir_table.rst`);
those files are the source, and a new build renews them, not these copies.

## Status

Closed:

- The specification, the plan with its floorplan and clocking, integration
  notes, release notes and the design review table with its second review
  and the review of the second-level clock gates.
- The reference model with its hash and throughput figures, and two Murphi
  models (`make model`), each seen to fail on a seeded fault.
- The full RTL at size (17 SRAMs, 6 lanes, four partitions), frozen at
  commit `23d3f1f` after the changes that the first full pass called for
  (Design Plan, section 14), with one change after release 1.0: the
  control port's read holding register is clocked only by a performed
  access. The synthesized counts are 12,884 a partition and 22,544 of the
  top's own, 74,080 in all (22,603 and 74,139 in release 1.0), and `LANES`
  stays at 6, the count nearest the required total.
- The self-checking testbench (12 runs, all passing), with coverage and
  mutants in CI at both levels. A single-port rate case in `backpressure`
  (at least 90 samples in 100 cycles behind a frame, 95 on the RTL) catches
  the wavefront allocator mutant that survived before. `core_reset_read`
  sweeps `rst_n` across a control read's acknowledge in 76 steps of 2.5 ns
  and fails 30 reads on release 1.0's RTL (`runs/core-reset-read-1.rst`).
- Release 1.2 at commit `4438810` (`runs/release-1.2.rst`, release notes in
  `doc/release.rst`), signed off with every project check passing; release
  1.1 at `08f3816` (`runs/release-1.1.rst`) and release 1.0 at `26a0d82`
  (`runs/release-1.rst`).
- Flat timing across both levels passes in both modes at the three
  corners, and the partition's model reads within 20 ps of it at every
  port group. The top's ECO holds its `clk` inputs against the mean clock
  arrival of both levels' registers, from which the port budgets count.
- Antennas of the top by the stricter deck: no item, with a diode on every
  partition pin net, those that the repairs made included.
- Hand-off SDC within 1.4 ps of sign-off at every level, mode, corner and
  check (`make handoff-sdc`).
- Repeatable builds. Each stage stamp holds the digest of the databases
  it wrote. Release 1.0's partition, built again on this machine from
  `26a0d82`, gave the same digests as build O's at every stage before the
  ECO and the same hand-off netlist as release 1.0. GDS and SPEF are
  written without dates.
- Partition outputs designed for their load. The top's floorplan fixes a
  `sg13g2_buf_8` beside each of the 168 partition output pins, and its
  placement repair caps every wire at 500 um, since extraction reads the
  spine buses' coupling as about twice the estimate.
- The ECO estimates every net that an edit makes in the same session, under
  the extraction, puts buffers at pins through one procedure, sizes every
  driver within 2% of its capacitance limit rather than only the worst, and
  runs three passes. Build Q's passes read setup -0.060, +0.079 and +0.260
  ns and hold +0.060, +0.062 and +0.060 ns in the ECO's session, hold
  counted from the whole block at the inputs.
- Timing exceptions: every exception is listed with its justification in
  `runs/top-route-8.rst`. `dft_scan_en` is a data input in `shift` at both
  levels (`runs/scan-enable-1.rst`).
- The partition's routed model carries OCV in its check arcs, sign-off's
  capacitance per corner, input slew limits and clock-to-output tables,
  and reads the recovery of `rst_n` pessimistic (`runs/model-1.rst`).
- Hand-off views of both levels (`make handoff`), with LEF, Liberty per
  corner and resolved SDC per mode committed in `views/` and compared by
  the sign-off runs (`[[rebuilt]]`), per-corner SPEF, the top's GDS checked
  to hold the signed-off partition four times and each library cell once,
  the top's LEF clear of every pin, and the sizes and digests of the rest
  in the integration notes.
- Antennas of the partition by the stricter deck: no item, with a diode at
  each SRAM address pin (six gates in release 1.0).
- Power for the three workloads and static IR drop per rail for each
  workload and 1.25 times full load, as tables (`make power-table`,
  `make ir-drop`), on the release build's routed netlists.
- The project's own scripts, each seen to fail on a bad input: scan shift,
  flat timing, power for the three workloads and its table, gated-flop
  share, static IR drop across both levels, frame latency on the gate-level
  bench, the floorplan figures, the stricter antenna deck, the hand-off
  SDC, the crossbar's wait bound and the proof against release 1.0.
- CI (`make test`).

Open (`signoff/pending` holds the first):

- `make signoff` does not run the proof against release 1.0 (`make
  equivalence`). The top's netlist differs from release 1.0's by the fix of
  the read holding register, and the partition's proof needs a release 1.0
  build beside the release build. It was run by hand on build O of
  release 1.1 and passed; release 1.2 leaves the partition unchanged, and
  the top's ECO adds diodes and hold buffers, so no proof covers the top.
- The sign-off runs' DRC ran without the kit's extra rules (the tool's
  note: "this is a release of over 10,000 cells") and without the density
  rules ("density was not checked"), at both levels; the project runs no
  own deck for either.
- The crossbar's round-robin mask mutant survives in sign-off's count at
  the top. The plan states the wait bound (a waiting head is granted no
  later than the third cycle in which its destination holds a credit), but
  no port event of the top depends on it, and sign-off's design check
  fails a bench that reaches inside the design (`bench/inside`). The
  crossbar's own bench (`make xbar-bound`, in `make test` and `make
  signoff`) asserts the bound at the crossbar's ports with every source
  offering, and fails on the same mutation (`runs/xbar-bound-1.rst`), but
  sign-off's mutant check runs only the top's bench. A lane's merge flag
  without reset (it can add only an update of zero weight) and `frm_data`
  loading outside frame cycles (only read with `frm_valid`) also survive.
- The bench's `check_register` accepts either the value from before a
  core reset or the reset value for any read that straddles the reset, and
  skips `STATUS` and the counters there, so only `core_reset_read` checks
  read data across a core reset. That run counts, but does not require, a
  read acknowledged during the reset or the clear, which the
  specification allows but does not demand.
- The placement repair's 500 um cap added about 3,200 buffers to the top,
  partly in the spine's west stretch, where the worst drop is. A cap nearer
  the 1,471 um that the resizer derives was not tried.
- The top's worst VDD drop, 0.89% at sign-off (0.983% in the project's IR
  script, against 0.78% and 0.867% in release 1.0), lies in the spine at
  the clock root's delay buffers (`delaybuf_76_clk`, (2044.3, 1527.6) um).
- The shift-mode margin puts delay cells in front of scan data and reset
  pins over the ECO passes, cells that serve only shift-mode hold.
- The partition's flow keeps its four-cycle multicycle path on
  `dft_scan_en`, which sign-off does not read and which `shift` bounds with
  11 ns less slack.
- The partition's root gate sees the clock about 3 ns before the registers,
  so `upd_valid` and `frm_start` keep 6.5 ns of the boundary in the
  partition and 3.5 ns at the top (Design Plan, section 10).
- Each supply tap of the top's LEF sits inside its own 30 um edge strap,
  so a chip router can land on it but not run TopMetal2 to it, and the
  partition's LEF has its pins under its obstruction (`runs/handoff-1.rst`).
  The resolved SDC name a clock buffer pin of one netlist, so they hold
  for that build only (`runs/handoff-sdc-1.rst`).
- The two-word queue is written twice, in each lane slot and each crossbar
  source (Design Plan, section 14).
- Left as signed off, since each change reruns the ECO of both levels:
  the placement estimate and second read of the extraction are written in
  both ECO scripts, and the top's session reads its extraction twice; the
  top ECO's partition-output buffering stays as a backstop; the headroom
  rounds and the violator list each parse the timer's check report; the
  floorplan fixes the partition output buffers with the procedure named
  for flops.
- The flow's antenna rounds can put many diodes on one net, which sign-off
  counts as fanout. The ECO takes them off nets over the limit; the diodes
  of its last pass's antenna rounds are not checked again.

After the freeze an RTL change needs a reason from a report, a review or a
failing test.

## Building and testing

The test command is `make test`, which CI runs through `.ci/run`. It runs the
sign-off tool's lock, design, bench, coverage and mutant checks at both
levels, the hash check of the model, the four-state reset simulation, the
crossbar's wait-bound bench, the partition flow through placement with its CI rules, the early sign-off of
both levels, the floorplan and scan check, and the scan shift simulation of
the placed partition. It took 5 min 48 s from a clean clone with an empty
HOME on this 15-core machine (commit `c0f345e`, 10 passed, 0 failed).

`make signoff` rebuilds both levels from a clean checkout to GDS, both
levels' ECOs included, runs the whole sign-off of each level's ECO variant
(the partition's while the top is built), writes the views and the
hand-off folders, and runs the project's own checks on the routed
netlists, flat timing and the hand-off SDC last. `SIGNOFF_RECORD=--record`
renews `runs/signoff.csv`. From an empty build folder, build R of
`runs/release-1.2.rst` took 171 minutes on this 15-core machine, with both
release runs and other work beside it. Each stage stamp in `build/*/stamps`
holds the digest of the databases that its stage wrote, so `diff -r` of
two build folders' stamps compares two builds. Other targets are listed in the table below.

| Target | What it does |
|---|---|
| `make part-final`, `make top-final` | Each level from synthesis to GDS |
| `make part-eco`, `make top-eco` | Each level's scripted ECO on its routed database |
| `make part-views-final`, `make top-views-final` | LEF, Liberty one corner a session, netlist, SPEF, SDC and GDS |
| `make handoff`, `make handoff-views`, `make handoff-digests` | Hand-off folders of both levels, their small views copied into `views/`, sizes and digests of the rest |
| `make top-block-image`, `make part-image-final` | Layout pictures of the whole top and of the routed partition |
| `make part-signoff-eco`, `make top-signoff-eco` | Whole sign-off runs of the ECO variants (`part-signoff`, `top-signoff` for the routed bases) |
| `make flat-timing` | Both levels timed flat in sta, every mode and corner |
| `make handoff-sdc` | Each hand-off SDC read alone in sta with the hand-off views, against sign-off's worst slack |
| `make equivalence` | Hand-off netlists of both levels proved equal to release 1.0's (`RELEASE_1_0_BUILD=FOLDER`, else release 1.0 is built from `26a0d82` first); not run by `make signoff` |
| `make antenna-strict` | Both hand-off GDS by the stricter antenna deck, made at run time from the kit's |
| `make power-workloads`, `make gated-share`, `make power-table` | Power of the three workloads, share of gated flops, and their table |
| `make gate-latency` | Frame latency from the bench on the routed netlists |
| `make ir-drop` | Static drop of both levels with the partitions' TopMetal1 as wire, per workload and at 1.25 times full load |
| `make scan-shift-top`, `make scan-shift-part` | Scan chains traced and flushed |
| `make floorplan-figures` | Partition utilization and channel widths |
| `make xstate` | Four-state reset simulation |
| `make xbar-bound` | Crossbar bench of the wait bound, every source offering |
| `make model` | The two Murphi models (needs the Debian package `rumur`) |

The project needs these installed tools: `signoff` (the project's sign-off
tool), OpenROAD with OpenROAD-flow-scripts in `$FLOW_HOME`, the IHP SG13G2 kit
in `$PDK_ROOT`, Yosys with `read_slang`, Verilator, Icarus Verilog 13, OpenSTA
(`sta`), KLayout, and Python 3. `.ci/run` installs the Debian packages it
uses. `build/` holds every generated file and is never committed.

## Contents

| Folder | Contents |
|---|---|
| `rtl/` | SystemVerilog RTL, one module a file |
| `tb/` | Self-checking testbench and its reference model, and the crossbar's own bench |
| `model/` | Reference model, hash and throughput figures, Murphi models |
| `tests/cases/` | Golden trace and images written by the model |
| `constraints/` | SDC of each level, one file a mode |
| `flow/` | OpenROAD-flow-scripts settings and Tcl hooks of each level, and each level's ECO |
| `scripts/` | The project's own checks |
| `signoff/` | Sign-off configurations, locked limits and the open items |
| `doc/` | Specification, interface, integration notes, release notes and design review |
| `views/` | LEF, Liberty per corner and resolved SDC per mode of both levels, from build Q, equal to the release build's |
| `runs/` | Run table, run records and layout pictures |
