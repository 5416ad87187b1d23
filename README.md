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

**Release 1.0 is commit `26a0d82`.** Its release build (build K of
`runs/release-1.rst`) ran `make signoff SIGNOFF_RECORD=--record` from an
empty build folder in a clean clone of that commit: SIGNOFF PASS at both
levels, DRC and LVS included, every project check passing, flat timing
across both levels included, "14 passed, 0 failed" in 138 minutes. `signoff
run --release` then gave SIGNOFF PASS at both levels on the same build.
`signoff/pending` is empty. Build K repeated build I of
`runs/top-route-8.rst` (commit `d827680`), whose views are committed in
`views/`: every stage database of both levels is equal except the top's
global route database, whose difference reaches no later stage, and the
`rebuilt` check passed at both levels. The release notes are in
`doc/release.rst` and the integration notes in `doc/integration.rst`.

**Release 1.1 is not made yet.** Main holds the changes for it since
`26a0d82`, each with its run record, but no build of them has passed
both sign-off runs, so no release build was started and `views/` still
holds release 1.0's views. The table below and the power and IR tables
give release 1.0's figures. Release 1.0 rebuilds from its commit with
`git worktree add ../rast-1.0 26a0d82` and `make signoff` there.

The changes on main toward release 1.1 are listed in the table below.

| Change | Where | Shown on | Record |
|---|---|---|---|
| A diode at each of the 80 SRAM address pins, placed in the partition's ECO on the routed database, with one diode procedure for both levels | `flow/rast_part/eco.tcl`, `flow/common/diodes.tcl` | build L: no item by the stricter deck (six in release 1.0) | `runs/top-route-9.rst` |
| A diode beside each gate within 10% under the cumulative antenna limit, in the top's ECO | `flow/rast_top/eco.tcl`, `flow/common/eco_finish.tcl` | a session on build K's top database only | `runs/top-route-9.rst` |
| The stricter antenna deck, made at run time from the kit's, on both hand-off GDS (`make antenna-strict`) | `scripts/antenna/` | fails on release 1.0's GDS (six partition and two top gate shapes) | `runs/top-route-9.rst` |
| The partition's routed model written by its own script: OCV inside its check arcs, sign-off's capacitance per corner, input slew limits, clock-to-output tables of clk slew and load | `flow/rast_part/timing_model.tcl` | flat comparison on build K's top | `runs/model-1.rst` |
| Flat timing compares the model with flat paths for every port group, mode and corner, and fails above 20 ps | `scripts/flat_timing/` | fails on release 1.0's views (155 rows) | `runs/model-1.rst` |
| SDC per level and mode resolved to numbers and a reference pin, read alone by OpenSTA with per-corner SPEF (`make handoff-sdc`) | `flow/common/handoff_sdc.tcl`, `scripts/handoff_sdc/` | build K: all 24 rows within 3.1 ps of sign-off | `runs/handoff-sdc-1.rst` |
| The top's LEF cut clear of every pin, GDS and SPEF without dates, the merged GDS with each library cell once | `flow/common/lef_obstruction.tcl`, `gds_fixed_date.py`, `gds_block_cells.py` | build K's databases; the checks fail on release 1.0's views | `runs/handoff-1.rst` |
| `dft_scan_en` timed as a data input in `shift` at both levels | `constraints/*_shift.sdc` | build K: timing checks pass at both levels | `runs/scan-enable-1.rst` |
| The crossbar's wait bound asserted at the crossbar's ports (`make xbar-bound`) | `tb/rast_xbar_tb.sv` | fails on the mask mutation | `runs/xbar-bound-1.rst` |
| Hand-off netlists proved equal to release 1.0's (`make equivalence`) | `scripts/equivalence/` | passes on build I, fails on one gate changed | `runs/equivalence-1.rst` |

What stops the release is recorded in `runs/top-route-9.rst`. Build M
took build K's folder forward: its partition passed every sign-off check
but `rebuilt` and `record` (build L, the same partition), and its top
passed 26 checks with setup +0.210 ns and hold +0.051 ns, against +0.229
and +0.051 ns in release 1.0. Run again after the partition's report
existed, the top's power, IR, LVS and DRC checks passed. Every check of
both levels on build M passes but `rebuilt`, `record` and, through them,
`levels`, which wait for views and figures committed from a build. No
build was made from an empty folder.

## Targets and results

The targets of the requirements are compared in the table below with what
has been measured on the release build. A figure names the run or check
that made it, and the commit it comes from.

| Target | Requirement | Measured | Source | Commit |
|---|---|---|---|---|
| Core clock, setup at the slow corner | 10.0 ns | partition +0.355 ns; top +0.229 ns (sign-off on the partition's views); flat +0.229 ns, boundary paths +0.336 ns | build K sign-off, `make flat-timing` | 26a0d82 |
| Hold, slow and fast corners | no violation | partition +0.046 ns; top +0.051 ns (sign-off); flat +0.139 ns slow; fast +0.043 ns in func and +0.001 ns in shift (at `rst_n`, see Open); boundary paths +0.572 and +0.078 ns | build K sign-off, `make flat-timing` | 26a0d82 |
| Control clock | 40.0 ns, asynchronous | crossings pass at the top's sign-off | build K | 26a0d82 |
| Uncertainty, OCV, port budgets and drivers | 0.3 / 0.05 ns, 5%, 4.0 / 5.0 / 16 ns | sdc, constrained and exceptions pass at both levels; port skew passes at both levels | build K | 26a0d82 |
| Clock-pin slew at typical | 150 ps | clocks check passes at the top | build K | 26a0d82 |
| First pixel word after the strobe | at most 9 cycles | 7 cycles on RTL and on the routed netlists (gate-level bench) | bench, `make gate-latency` | 26a0d82 |
| Lane step rate, random trace | at least 75% | 99.3% (RTL) | bench `random_trace` | 26a0d82 |
| Lane count | 6 to 10, top own cells near 15,000 | 6 lanes; 22,603 synthesized cells of the top's own, 74,139 in all with four partitions (Design Plan, section 2) | build K synthesis | 26a0d82 |
| Partition size | about 15,000 cells | 12,884 synthesized | build K synthesis | 26a0d82 |
| Partition utilization | 52% | 52.44% placed, 53.27% routed | `make floorplan-figures` | 26a0d82 |
| Outline | partition at most 2,640,000 um2, top at most 16,650,000 um2 | 2,618,750 um2 and 16,548,392 um2 | build K sign-off | 26a0d82 |
| Plain channel between partitions | at most 40 um | 39.84 um, both rows | `make floorplan-figures` | 26a0d82 |
| Flops behind clock gates | at least 92% | 99.73% of 15,769 (routed netlists) | `make gated-share` | 26a0d82 |
| Mutants caught | 26 of 30, 14 of 20 in control | top 28 and 20, partition 30 and 19 | build K sign-off, `make test` | 26a0d82 |
| RTL coverage | 90% of lines and branches | top 99.8% and 99.7%, partition 100% and 100% | build K sign-off, `make test` | 26a0d82 |
| Static IR drop | 2% at 1.25 x full load (top 1.2%, partition 0.4%, at full load) | with the partitions' TopMetal1 as wire: top 0.867% (VDD) and 0.717% (VSS), partition 0.044% and 0.021%, sum at 1.25 x 1.138% and 0.922%; sign-off IR check passes at both levels (top 0.78% and 0.56%) | `make ir-drop`, build K sign-off | 26a0d82 |
| Full-load power | reference for the ratios below | 97.31 mW at typical (76.04 standard cells, 21.27 SRAM, of which 29.75 clock tree), routed netlists | `make power-workloads` | 26a0d82 |
| Idle power | standard cells 15%, SRAM 5% of full load | 8.77% and 0.05% | `make power-workloads` | 26a0d82 |
| Partial-load power | 45% of full load | 39.20% | `make power-workloads` | 26a0d82 |
| Top routing | no overflow, no violation | 0 overflow, 0 detailed-route violations, no slew or capacitance miss before the ECO, antenna, DRC and LVS pass | build K | 26a0d82 |

Every figure above comes from build K of `runs/release-1.rst`, made by one
`make signoff SIGNOFF_RECORD=--record` from an empty build folder at commit
`26a0d82`, except the mutant and coverage figures, which `make test` gives
at every landing and build K's sign-off runs gave too. Build I at
`d827680` gave the same figures. Power, latency, scan and IR figures come from the
ECO variants' hand-off netlists and flow SPEF, and flat timing from both
levels' sign-off netlists and SPEF. The tables of power for the three
workloads and of IR drop per workload follow, and are also in the
Integration Notes, section 10.

## Power and IR drop

Power of the three workloads at the typical corner, on the release build's
routed netlists and SPEF (build K, commit `26a0d82`, `make power-workloads`,
`make gated-share`, `make power-table`). The clock tree is the timer's clock
group, a part of the standard cells.

| Workload | Total (mW) | Standard cells (mW) | SRAMs (mW) | Clock tree (mW) | Ratio to full load | Target | Result |
|---|---|---|---|---|---|---|---|
| Full load | 97.305 | 76.040 | 21.265 | 29.746 | reference | | |
| Partial load | 38.142 | 37.156 | 0.986 | 20.080 | total 39.20% | at most 45% | met |
| Idle | 6.683 | 6.672 | 0.011 | 6.541 | standard cells 8.77%, SRAMs 0.05% | at most 15%, at most 5% | met, met |
| Netlists | | | | | gated flops 99.73% (15,726 of 15,769) | at least 92% | met |

Static IR drop per rail in % of the 1.2 V supply (mV in brackets), on the
same build (`make ir-drop`). The partitions' TopMetal1 straps are wire in
the top's run, the partition's share is that of its worst copy, and the
1.25 x row scales full load. The worst node is the worst cell pin, in the
top's die coordinates.

| Workload | Rail | Top | Partition | Sum | Limit top / partition / sum | Top worst node (um) | Partition worst node (um) |
|---|---|---|---|---|---|---|---|
| Full load | VDD | 0.867 (10.40) | 0.044 (0.52) | 0.910 (10.92) | 1.2 / 0.4 / 1.6 | (1520.1, 1526.7) spine | (2504.2, 1939.1) `u_part_nw` |
| Full load | VSS | 0.717 (8.60) | 0.021 (0.25) | 0.738 (8.85) | 1.2 / 0.4 / 1.6 | (1518.2, 1523.0) spine | (2449.0, 1935.4) `u_part_nw` |
| Partial load | VDD | 0.724 (8.69) | 0.041 (0.49) | 0.765 (9.18) | 1.2 / 0.4 / 1.6 | (1520.1, 1526.7) spine | (4517.8, 1939.1) `u_part_ne` |
| Partial load | VSS | 0.547 (6.56) | 0.019 (0.23) | 0.565 (6.79) | 1.2 / 0.4 / 1.6 | (1518.2, 1523.0) spine | (4465.3, 1935.7) `u_part_ne` |
| Idle | VDD | 0.652 (7.82) | 0.000 (0.00) | 0.652 (7.82) | 1.2 / 0.4 / 1.6 | (1520.1, 1526.7) spine | (4245.4, 1553.6) `u_part_ne` |
| Idle | VSS | 0.469 (5.63) | 0.001 (0.01) | 0.470 (5.64) | 1.2 / 0.4 / 1.6 | (1518.2, 1523.0) spine | (4247.8, 1557.4) `u_part_ne` |
| 1.25 x full load | VDD | 1.083 (13.00) | 0.055 (0.65) | 1.138 (13.65) | - / - / 2 | (1520.1, 1526.7) spine | (2504.2, 1939.1) `u_part_nw` |
| 1.25 x full load | VSS | 0.896 (10.75) | 0.027 (0.32) | 0.922 (11.07) | - / - / 2 | (1518.2, 1523.0) spine | (2449.0, 1935.4) `u_part_nw` |

Every row is within its limits. Both tables are copied by hand from the
tables that `make power-table` and `make ir-drop` wrote on build K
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
  (Design Plan, section 14). The plan's table of planned cells gives the
  frozen RTL's synthesized counts (12,884 a partition, 22,603 of the top's
  own, 74,139 in all), and `LANES` stays at 6, the count nearest the
  required total.
- The self-checking testbench (11 runs, all passing), with coverage and
  mutants in CI at both levels. A single-port rate case in `backpressure`
  (at least 90 samples in 100 cycles behind a frame, 95 on the RTL) catches
  the wavefront allocator mutant that survived before.
- Release 1.0 at commit `26a0d82`: `make signoff` from an empty build
  folder in a clean clone (build K) gave SIGNOFF PASS at both levels with
  every project check passing in 138 minutes, and `signoff run --release`
  gave SIGNOFF PASS at both levels (`runs/release-1.rst`, release notes in
  `doc/release.rst`). Build I at `d827680` had done the same before the
  views were committed (`runs/top-route-8.rst`); `runs/signoff.csv` holds
  the figures of both, which are equal.
- Repeatable builds. The top's scan chains took their flops in the order of
  the database handles' addresses, so the top's global placement differed
  between builds. They now take them by name, and each stage stamp holds the
  digest of the databases it wrote. Builds I, J and K of the same stage
  inputs agree at every stage of both levels, except the top's global
  route database (172 bytes between I and J), which neither its DEF nor
  its route guides show and no later stage carries.
- Partition outputs designed for their load. The top's floorplan fixes a
  `sg13g2_buf_8` beside each of the 168 partition output pins, and its
  placement repair caps every wire at 500 um, since extraction reads the
  spine buses' coupling as about twice the estimate. Build I's routed base
  had no pin over its slew or capacitance limit before the ECO, against 10
  and 86 in build H, and its longest wire from a partition output to a load
  was 81 um, against 1,288 um.
- The ECO estimates every net that an edit makes in the same session, under
  the extraction, puts buffers at pins through one procedure, sizes every
  driver within 2% of its capacitance limit rather than only the worst, and
  runs three passes where it ran five. In build I every figure met its limit
  from the second pass on.
- Timing exceptions: the multicycle paths on the top's scan data ports,
  which no proof covered, were removed, and every remaining exception is
  listed with its justification in `runs/top-route-8.rst`.
- Hand-off views of both levels (`make handoff`), with LEF, Liberty per
  corner and SDC per mode committed in `views/` and compared by the
  sign-off runs (`[[rebuilt]]`), the top's GDS checked to hold the
  signed-off partition four times, and the sizes and digests of the rest in
  the integration notes.
- Power for the three workloads and static IR drop per rail for each
  workload and 1.25 times full load, as tables (`make power-table`,
  `make ir-drop`), on the release build's routed netlists.
- The project's own scripts, each seen to fail on a bad input: scan shift,
  flat timing, power for the three workloads and its table, gated-flop
  share, static IR drop across both levels, frame latency on the gate-level
  bench and the floorplan figures.
- CI (`make test`).

Open:

- Antennas by the stricter deck that the sign-off tool's notes give for
  this kit (diodes under 0.16 um2 not counted): three gates inside the
  partition's SRAMs of banks 0 and 1 reach cumulative ratios of 246.8,
  210.8 and 206.7 against the rule's 200, where the notes let up to 220
  stand, and one input of a top scan flop reaches 200.4. Sign-off's
  antenna check, OpenROAD's (0 violations in each ECO's last round) and
  the kit's own deck pass them. A diode at each SRAM address pin removed
  every partition item in a trial rebuilt from a copy of the partition's
  global route, but it changes the partition and every stage after it, so
  it is not in release 1.0 (`runs/release-1.rst`, section 4.1).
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
- The placement repair's 500 um cap added about 3,200 buffers to the top
  (7,503 buffers placed against 4,208 in build H). They raised the top's
  cell area from 692,097 to 753,180 um2 and full-load power from 96.21 to
  97.31 mW, and they lie partly in the spine's west stretch, where the
  worst drop is. A cap nearer the 1,471 um that the resizer derives was not
  tried.
- Three figures are below build H's. The top's setup slack is +0.229 ns
  against +0.262 ns, since the last ECO pass resizes only to its 0.2 ns
  margin and the worst path carries two hold delay cells. Flat hold at the
  fast corner is +0.001 ns in mode `shift` at `rst_n` and +0.043 ns in
  mode `func` at `smp_y[4]`, against +0.046 ns, since flat timing counts
  these ports from a reference 0.146 ns away from sign-off's. The top's
  drop rose with its current (below). Section 6 of `runs/top-route-8.rst`
  gives what would be tried next for each.
- The top's worst VDD drop, 0.78% (0.867% in the project's IR script) at sign-off, still lies in the
  spine's west stretch at the clock root's delay buffers
  (`delaybuf_157_clk`, (1520.1, 1526.7) um), west of the strap pair.
- The shift-mode margin put 205 delay cells in front of scan data
  and reset pins over build I's ECO passes, cells that serve only
  shift-mode hold.
- In release 1.0 the switch of `dft_scan_en` between shift and capture is
  timed in no mode. On main it is a data input in `shift` at both levels
  (`runs/scan-enable-1.rst`). The partition's flow keeps its four-cycle
  multicycle path on it, which sign-off does not read and which `shift`
  now bounds with 11 ns less slack.
- The top's global route database has a different digest in each of
  builds I, J and K of the same inputs (172 bytes between I and J), while
  the detailed route after it is equal in all three. It was not traced
  further.
- Release 1.0's partition view is 0.44 ns optimistic on the recovery of
  `rst_n`. On main the rewritten model reads it 0.036 ns pessimistic on
  build K's top, and no row is more than 20 ps optimistic but the setup of
  `upd_valid` and `upd_weight` (slow, 0.034 and 0.064 ns, pins above the
  new slew limit) and of `dft_scan_en` in `shift` (0.059 ns)
  (`runs/model-1.rst`, sections 6 and 7). The top's ECO still holds the
  reset path to the partition's budget less the model's arc, which the
  new arc makes 1.22 ns too strict (`runs/top-route-9.rst`).
- The flat sessions count the top's port budgets from a mean arrival over
  both levels' registers, where sign-off counts the top's registers alone.
- The partition's root gate sees the clock about 3 ns before the registers,
  so `upd_valid` and `frm_start` keep 6.5 ns of the boundary in the
  partition and 3.5 ns at the top (Design Plan, section 10).
- In release 1.0 the hand-off SDC sources the sign-off tool's `sdc.tcl`,
  the merged top GDS holds the shapes of library cells that both levels
  use twice, and the top's LEF gives its supply taps inside a TopMetal2
  obstruction over the whole die. Main fixes all three. Each tap still
  sits inside its own 30 um edge strap, so a chip router can land on it
  but not run TopMetal2 to it, and the partition's LEF has its pins
  under its obstruction too (`runs/handoff-1.rst`). The resolved SDC name
  a clock buffer pin of one netlist, so they hold for that build only
  (`runs/handoff-sdc-1.rst`).
- The two-word queue is written twice, in each lane slot and each crossbar
  source (Design Plan, section 14).
- Left as signed off, since each change reruns the ECO of both levels:
  the placement estimate and second read of the extraction are written in
  both ECO scripts, and the top's session reads its extraction twice; the
  top ECO's partition-output buffering, which the floorplan's buffers now
  leave idle (no net in any pass of build I), stays as a backstop; the
  headroom rounds and the violator list each parse the timer's check
  report; the floorplan fixes the partition output buffers with the
  procedure named for flops.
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
the placed partition. It took 4 min 39 s from a clean clone with an empty
HOME on this 15-core machine (commit `af4b09c`, 10 passed, 0 failed).

`make signoff` rebuilds both levels from a clean checkout to GDS, both
levels' ECOs included, runs the whole sign-off of each level's ECO variant
(the partition's while the top is built), writes the views and the
hand-off folders, and runs the project's own checks on the routed
netlists, flat timing last. `SIGNOFF_RECORD=--record` renews
`runs/signoff.csv`. From an empty build folder it took 138 minutes on this
15-core machine (build K of `runs/release-1.rst`, with only the antenna
probes and one release run beside it): the partition 17 minutes to its
ECO, the top 19 minutes from synthesis to its global route, 18 of detailed
route and 27 for its three ECO passes, then the sign-off runs beside the
checks (the top's took 47 minutes, as long as its DRC, which runs beside
its other checks), and flat timing 3 minutes. Build I of `runs/top-route-8.rst` took 179 minutes beside other
builds. Each stage stamp in `build/*/stamps` holds the digest of the
databases that its stage wrote, so `diff -r` of two build folders' stamps
compares two builds. Other targets are listed in the table below.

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
| `make equivalence` | Hand-off netlists of both levels proved equal to release 1.0's (`RELEASE_1_0_BUILD=FOLDER`, else release 1.0 is built from `26a0d82` first) |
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
| `views/` | LEF, Liberty per corner and SDC per mode of both levels, from build I, equal to the release build's |
| `runs/` | Run table, run records and layout pictures |
