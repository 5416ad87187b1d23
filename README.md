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

![Routed top with fill: the west region with the FIFO SRAM, the spine between the four partitions (outlines), and the east frame output](runs/rast_top_final.png)

The design is **not signed off**. The partition, after a timing ECO on its
routed database, passed a whole sign-off run (SIGNOFF PASS,
`runs/part-eco-1.rst`, commit `f39abe9`). The top was rebuilt on the
partition's ECO views and taken through its own scripted ECO
(`runs/top-route-2.rst`, commit `e77a292`; the ECO scripts were then
reorganized into a shared loader, and their shift list and every edit up to
the net split came out the same on the routed base). Its whole sign-off run clears
hold, removal, slew, fanout, port skew, clock slew, antenna, routing and LVS, and
still misses setup on the status counters (-0.394 ns), capacitance on 12
crossbar output nets and IR drop in the spine's west stretch, each listed in
`signoff/pending`, with one DRC rule (supply tap pins off the drawing
grid).

## Targets and results

The targets of the requirements are compared in the table below with what
has been measured. A figure names the run or check that made it, and the
commit it comes from.

| Target | Requirement | Measured | Source | Commit |
|---|---|---|---|---|
| Core clock, setup at the slow corner | 10.0 ns | partition +0.273 ns; top -0.394 ns on 4 status counter endpoints (miss) | `part-eco-1`, `top-route-2` | f39abe9, e77a292 |
| Hold, slow and fast corners | no violation | partition +0.070 ns; top +0.021 ns | `part-eco-1`, `top-route-2` | f39abe9, e77a292 |
| Control clock | 40.0 ns, asynchronous | met at the top's sign-off, crossings pass | `top-route-2` | e77a292 |
| Uncertainty, OCV, port budgets and drivers | 0.3 / 0.05 ns, 5%, 4.0 / 5.0 / 16 ns | sdc, constrained and exceptions pass at both levels' sign-off; port registers within 0.5 ns of the mean arrival | `part-eco-1`, `top-route-2` | f39abe9, e77a292 |
| First pixel word after the strobe | at most 9 cycles | 7 cycles on RTL and on the routed netlists (gate-level bench) | bench, `make gate-latency` | 29e99c5, e77a292 |
| Lane step rate, random trace | at least 75% | 99.3% (RTL) | bench `random_trace` | d9508c5 |
| Lane count | 6 to 10, top own cells near 15,000 | 6 lanes, 20,402 logic cells | `top-route-2` | e77a292 |
| Partition size | about 15,000 cells | 13,690 logic cells, 14,913 synthesized | `part-eco-1` | f39abe9 |
| Partition utilization | 52% | 52.6% placed, 55.3% routed (miss, in `signoff/pending`) | `make floorplan-figures` | e77a292 |
| Plain channel between partitions | at most 40 um | 39.84 um, both rows | `make floorplan-figures` | e77a292 |
| Flops behind clock gates | at least 92% | 99.73% of 15,763 (routed netlists) | `make gated-share` | e77a292 |
| Mutants caught | 26 of 30, 14 of 20 in control | top 27 and 20, partition 29 and 20 | `signoff --only mutants` | d9508c5 |
| RTL coverage | 90% of lines and branches | top 99.8% and 99.7%, partition 100% and 100% | `signoff --only coverage` | 013b0e3 |
| Static IR drop | 2% at 1.25 x full load (top 1.2%, partition 0.4%, at full load) | partition 0.045%; top 1.46% (VDD) and 1.49% (VSS) at full load by sign-off, 1.64% and 1.72% with the partitions' TopMetal1 as wire; whole chip 2.11% (VDD) and 2.20% (VSS) at 1.25 x (miss) | `part-eco-1`, `top-route-2`, `make ir-drop` | f39abe9, e77a292 |
| Full-load power | reference for the ratios below | 173.8 mW at typical (152.4 standard cells, 21.4 SRAM), routed netlists | `make power-workloads` | e77a292 |
| Idle power | standard cells 15%, SRAM 5% of full load | 3.88% and 0.05% | `make power-workloads` | e77a292 |
| Partial-load power | 45% of full load | 63.2% (miss) | `make power-workloads` | e77a292 |
| Top routing | no overflow, no violation | 0 overflow; detailed route clean, no antenna net, no short, LVS clean; capacitance over on 12 crossbar output nets and 32 supply tap pin shapes off the 5 nm grid at DRC (misses) | `top-route-2` | e77a292 |

## Status

Closed:

- The specification, the plan with its floorplan and clocking, integration
  notes and the design review table with its second review.
- The reference model with its hash and throughput figures, and two Murphi
  models (`make model`), each seen to fail on a seeded fault.
- The full RTL at size (17 SRAMs, 6 lanes, four partitions), frozen.
- The self-checking testbench (11 runs, all passing), with coverage and
  mutants in CI at both levels.
- The partition from RTL to GDS, with its ECO, hand-off views and a whole
  sign-off run that passes.
- The top from RTL to GDS on the partition's ECO views, with rows cut at
  every macro halo, the register file fixed in one block, clock nets split
  to a fanout of 8, and a scripted ECO on the routed database (shift-mode
  delay cells, clock buffers ahead of early port registers, slew,
  capacitance, setup and hold repair, antenna rounds). Its whole sign-off
  run passes hold, removal, slew, fanout, port skew, clock slew, antenna,
  routing and LVS (`runs/top-route-2.rst`).
- The top's hand-off views (LEF, Liberty one corner a session, netlist,
  SPEF, SDC, GDS) from its ECO variant.
- The project's own scripts, each seen to fail on a bad input: scan shift
  through all 20 chains, flat timing, power for the three workloads,
  gated-flop share, static IR drop across both levels, frame latency on the
  gate-level bench and the floorplan figures. All ran on the top's ECO
  variant and the partition's.
- CI (`make test`).

Open:

- The top's misses at sign-off, each in `signoff/pending` with its figure:
  setup -0.394 ns on 4 status counter endpoints, whose 32-bit increment is
  a ripple chain of about 30 gates (6.5 ns) that the repair cannot shorten,
  so the counters need a split carry in the RTL; capacitance over on 12
  crossbar output nets (worst 358 fF against 300 fF) that came over only
  after the ECO's reroute. A second ECO pass, run by hand on fresh
  parasitics, took setup to -0.040 ns on 1 endpoint and capacitance to 4
  pins (`runs/top-route-2.rst`, section 6), so the ECO stage should repeat
  its pass; and IR drop of 1.46% (VDD) and 1.49% (VSS) against 1.2% at
  the clock tree's delay buffers in the spine's west stretch, which has no
  TopMetal1 straps. Its DRC passes every rule but one: 32 TopMetal2 pin shapes
  of the supply taps lie off the 5 nm grid, because `pdn.tcl` places each
  tap at a fifth of the die width without snapping it. The run's verdict was
  SIGNOFF FAIL, because `signoff/pending` still held the rows that it
  cleared; they are removed now.
- Partial-load power is 63.2% of full load against 45%. Each partition's
  SRAMs draw 4% of their full-load power at partial load, but its standard
  cells draw 71%, because its root gate stays open while updates trickle
  in. A fix needs finer gating in the RTL, for which this figure is the
  reason.
- Partition utilization is 55.3% routed against 52% within 2 points. The
  0.2 ns hold margin on every endpoint gives 2,179 hold buffers, where a
  margin on the SRAM pins alone would do.
- The partition's Liberty view carries no recovery arc for `rst_n`, so the
  top reads reset recovery into a partition 1.9 ns more optimistic than
  flat timing does. sta also reads hold about 30 to 40 ps more pessimistic
  than sign-off on the top's own paths, for a reason not yet found.
- The ECO judges its edits on the parasitics of the routed database, so a
  net that it changes keeps its old parasitics until the reroute. The
  power run's flow SPEF leaves 1,740 drivers without parasitics, which it
  counts with pin loads only.
- The top's clock latency is about 5 ns at the slow corner, because the
  tree builder balances its 19 ungated flops against the partitions'
  insertion delay with 212 delay buffers, which also draw the IR hot spot.
- The two-word queue is written twice, in each lane slot and each crossbar
  source.
- The reroute, antenna, fill and write steps at the end of the two ECO
  scripts are the same lines, and the corner extraction that both ECOs use
  lies under `flow/rast_part/`. Moving them into `flow/common/` changes the
  partition's ECO stage and every stage after it, so it waits for the
  partition's next rebuild.
- Mutants that survive: the crossbar's round-robin mask (fairness only, since
  update order is free), bit 15 of the frame counter (32,768 frames), a
  setup register whose missing reset is believed harmless but unproven, and
  a wavefront allocator term that changes only throughput.

The RTL is frozen at commit `9e9103c` (Design Plan, section 14). After the
freeze an RTL change needs a reason from a report, a review or a failing
test.

## Building and testing

The test command is `make test`, which CI runs through `.ci/run`. It runs the
sign-off tool's lock, design, bench, coverage and mutant checks at both
levels, the hash check of the model, the four-state reset simulation, the
partition flow through placement with its CI rules, the early sign-off of
both levels, the floorplan and scan check, and the scan shift simulation of
the placed partition. It took 15 min 16 s from a clean clone with an empty
HOME on this 15-core machine (commit `d828de7`).

`make signoff` rebuilds both levels from a clean checkout to GDS, both
levels' ECOs included, runs the whole sign-off of each, writes the
hand-off views, and runs the project's own checks on the routed netlists. It
takes several hours and runs outside CI. Other targets are listed in the
table below.

| Target | What it does |
|---|---|
| `make part-final`, `make top-final` | Each level from synthesis to GDS |
| `make part-eco`, `make top-eco` | Each level's scripted ECO on its routed database |
| `make part-views-final`, `make top-views-final` | LEF, Liberty one corner a session, netlist, SPEF, SDC and GDS |
| `make part-signoff-eco`, `make top-signoff-eco` | Whole sign-off runs of the ECO variants (`part-signoff`, `top-signoff` for the routed bases) |
| `make flat-timing` | Both levels timed flat in sta, every mode and corner |
| `make power-workloads`, `make gated-share` | Power of the three workloads, share of gated flops |
| `make gate-latency` | Frame latency from the bench on the routed netlists |
| `make ir-drop` | Static drop of both levels with the partitions' TopMetal1 as wire |
| `make scan-shift-top`, `make scan-shift-part` | Scan chains traced and flushed |
| `make floorplan-figures` | Partition utilization and channel widths |
| `make xstate` | Four-state reset simulation |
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
| `tb/` | Self-checking testbench and its reference model |
| `model/` | Reference model, hash and throughput figures, Murphi models |
| `tests/cases/` | Golden trace and images written by the model |
| `constraints/` | SDC of each level, one file a mode |
| `flow/` | OpenROAD-flow-scripts settings and Tcl hooks of each level, and each level's ECO |
| `scripts/` | The project's own checks |
| `signoff/` | Sign-off configurations, locked limits and the open items |
| `doc/` | Specification, interface, integration notes and design review |
| `runs/` | Run table, run records and layout pictures |
