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

![Routed top after its ECO (top-route-5) with fill: the west region with the FIFO SRAM, the spine between the four partitions (outlines), and the east frame output](runs/rast_top_final.png)

The design is **not signed off**. The top was built again on the partition
views with wire parasitics (`runs/top-route-5.rst`). In that build (build A
of the record) the partition's and the top's ECO variants both give SIGNOFF
PASS in one `make signoff` run (commit `77ef06d`), DRC and LVS included,
and every project script passes. Flat timing across both levels passes too,
with setup at +0.213 ns and hold at +0.139 ns (slow corner) and +0.004 ns
(fast corner), and the boundary paths at +0.645 ns and +0.126 ns. Build A's
stages up to the routed GDS were made in a second build folder and taken
over with their stamps renamed, so it is not a build from a clean checkout.

`make signoff` from empty build folders (builds C and D of
`runs/top-route-6.rst`) built both levels to GDS, gave the partition
SIGNOFF PASS and ran the top's ECO into its last pass, which the
reroute room of commit `e8e708e` let route clean. Each build's ECO left
loads of a partition's frame data over their slew limit, and the ECO now
buffers such a net at the partition pin (`e92399e`). Build D's ECO then
ran again in its folder and left a clock net over its fanout limit with
nine antenna diodes; each ECO pass now first takes the diodes off such
nets (`626ce09`). With that, build D's third ECO ended clean, and its
whole sign-off gave SIGNOFF FAIL on one check: the top's VDD drop, 1.345%
against 1.2%, in the spine's stretch without TopMetal1 straps, with setup
+0.208 ns, hold +0.051 ns, DRC and LVS passing. Global placement does not repeat between
runs, so every build is another placement of the same design, and no run
from an empty build folder at one commit has passed yet.

## Targets and results

The targets of the requirements are compared in the table below with what
has been measured. A figure names the run or check that made it, and the
commit it comes from.

| Target | Requirement | Measured | Source | Commit |
|---|---|---|---|---|
| Core clock, setup at the slow corner | 10.0 ns | partition +0.355 ns; top +0.213 ns (sign-off on the partition's views); flat +0.213 ns, boundary paths +0.645 ns | `part-route-4`, `top-route-5`, `make flat-timing` | f8549b4, 77ef06d, 78d0f1f |
| Hold, slow and fast corners | no violation | partition +0.046 ns; top +0.050 ns (sign-off); flat +0.139 ns slow, +0.004 ns fast (shift mode), boundary paths +0.366 and +0.126 ns | `part-route-4`, `top-route-5`, `make flat-timing` | f8549b4, 77ef06d, 78d0f1f |
| Control clock | 40.0 ns, asynchronous | crossings pass at the top's sign-off | `top-route-5` | 77ef06d |
| Uncertainty, OCV, port budgets and drivers | 0.3 / 0.05 ns, 5%, 4.0 / 5.0 / 16 ns | sdc, constrained and exceptions pass at both levels; port skew passes at both levels | `part-route-4`, `top-route-5` | f8549b4, 77ef06d |
| Clock-pin slew at typical | 150 ps | clocks check passes at the top (16 of 16) | `top-route-5` | 77ef06d |
| First pixel word after the strobe | at most 9 cycles | 7 cycles on RTL and on the routed netlists (gate-level bench) | bench, `make gate-latency` | 77ef06d |
| Lane step rate, random trace | at least 75% | 99.3% (RTL) | bench `random_trace` | 77ef06d |
| Lane count | 6 to 10, top own cells near 15,000 | 6 lanes, 20,655 logic cells placed | `top-route-3` | 6f6da4f |
| Partition size | about 15,000 cells | 12,884 synthesized | `part-route-4` | f8549b4 |
| Partition utilization | 52% | 52.44% placed, 53.27% routed | `make floorplan-figures` | f8549b4 |
| Plain channel between partitions | at most 40 um | 39.84 um, both rows | `make floorplan-figures` | 77ef06d |
| Flops behind clock gates | at least 92% | 99.73% of 15,769 (routed netlists) | `make gated-share` | 77ef06d |
| Mutants caught | 26 of 30, 14 of 20 in control | top 28 and 20, partition 29 and 19 | `make test` | 74daa8c |
| RTL coverage | 90% of lines and branches | top 99.8% and 99.7%, partition 100% and 100% | `make test` | 74daa8c |
| Static IR drop | 2% at 1.25 x full load (top 1.2%, partition 0.4%, at full load) | with the partitions' TopMetal1 as wire: top 1.117% (VDD) and 1.058% (VSS), partition 0.044% and 0.021%, sum at 1.25 x 1.450% and 1.350%; sign-off IR check passes at both levels | `make ir-drop`, `top-route-5` | 77ef06d |
| Full-load power | reference for the ratios below | 95.91 mW at typical (74.64 standard cells, 21.27 SRAM), routed netlists | `make power-workloads` | 77ef06d |
| Idle power | standard cells 15%, SRAM 5% of full load | 8.46% and 0.05% | `make power-workloads` | 77ef06d |
| Partial-load power | 45% of full load | 39.16% | `make power-workloads` | 77ef06d |
| Top routing | no overflow, no violation | 0 overflow, 0 detailed-route violations, antenna, DRC and LVS pass | `top-route-5` | 77ef06d |

Every figure of the top comes from its ECO variant of `top-route-5`
(build A), built on the partition of `part-route-4`. Its sign-off run and
the project's scripts ran under one `make signoff` at commit `77ef06d`,
flat timing at `78d0f1f`, whose only change reads the flow platform's
standard-cell Liberty as sign-off does. Power, latency, scan and IR figures
come from that variant's final netlist and flow SPEF with the partition's
ECO netlist, and flat timing from both levels' sign-off netlists and SPEF.

## Status

Closed:

- The specification, the plan with its floorplan and clocking, integration
  notes and the design review table with its second review and the review
  of the second-level clock gates.
- The reference model with its hash and throughput figures, and two Murphi
  models (`make model`), each seen to fail on a seeded fault.
- The full RTL at size (17 SRAMs, 6 lanes, four partitions), frozen at
  commit `23d3f1f` after the changes that the first full pass called for
  (Design Plan, section 14).
- The self-checking testbench (11 runs, all passing), with coverage and
  mutants in CI at both levels.
- The top built again on the partition views with wire parasitics, with
  its ECO, hand-off views and a whole sign-off run of each level's ECO
  variant recorded in `runs/signoff.csv`: both give SIGNOFF PASS in one
  `make signoff` run (build A of `runs/top-route-5.rst`). The ECO now
  sizes up drivers within 2% of their capacitance limit, which the timer's
  violator list leaves out under about 1 fF.
- Flat timing across both levels, every mode and corner, boundary paths
  included, on build A (FLAT PASS), with the flat sessions now timing the
  standard cells on the same Liberty files as sign-off.
- Both levels built to GDS under make from an empty build folder (build B
  of `runs/top-route-5.rst`, builds C and D of `runs/top-route-6.rst`), the
  partition's sign-off included, and the top's ECO through its five passes.
- Hand-off netlists that keep the antenna diodes (commit `8aadcf0`). The
  flow's `6_final.v` leaves them out, while the SPEF runs each repaired net
  through its diode's pin, so a reader lost the wire beyond it: the flat
  script on the hand-off views failed on 65 to 69 drivers partly without
  parasitics. With netlists written the new way from build A's ECO
  databases, that run passed with none, and power, latency, gated share and
  scan shift gave the recorded figures again (`runs/top-route-6.rst`,
  section 4).
- Partition utilization, 53.27% routed, with the 0.2 ns hold margin held
  at the SRAM clock pins only (`runs/part-route-4.rst`).
- Power: partial load 39.16% of full load, idle 8.46% and 0.05%, 99.73% of
  flops behind clock gates, on the routed netlists. The 1,206 drivers
  without parasitics in the power run drive no load (dummy clock loads,
  unused SRAM outputs and unused write-data bits), so they add no power.
- Static IR drop of both levels with the partitions' TopMetal1 as wire,
  within each level's share and within 2% at 1.25 times full load, with
  the solver's currents within 0.15% of the power run's.
- Scan shift through all 20 chains and frame latency (7 cycles) on the
  routed netlists, and the four-state reset simulation.
- The project's own scripts, each seen to fail on a bad input: scan shift,
  flat timing, power for the three workloads, gated-flop share, static IR
  drop across both levels, frame latency on the gate-level bench and the
  floorplan figures.
- CI (`make test`).

Open:

- `make signoff` has not passed from an empty build folder at one commit.
  Builds C and D of `runs/top-route-6.rst` ran it from empty folders at
  commits `9244bb2` and `8aadcf0`: both levels reached GDS, the partition
  gave SIGNOFF PASS, and both top ECOs ran through their passes (the reroute
  room of `e8e708e` held) but ended with two or four loads of `u_part_sw`'s
  frame data over their slew limit. Build D's ECO then ran again in the same
  folder at `e92399e`, which buffers such a net at the partition pin, and
  ended clean of slew and capacitance, but sign-off's timing reports found
  a crossbar clock net at a fanout of 12 against 8, nine of them antenna
  diodes. At `626ce09` each ECO pass first takes the diodes off nets over
  the fanout limit. Build D's third ECO, at that commit, ended with
  no slew, capacitance or fanout pin over. Its whole sign-off gave SIGNOFF
  FAIL on static IR drop alone (VDD 1.345% against 1.2% at
  clkbuf_3_5_0_clk, in the spine's stretch without TopMetal1 straps), and
  the project's IR check (1.442%) and flat timing (shift-mode hold -0.032
  ns from the port `rst_n` to the reset synchronizer, where sign-off reads
  +0.051 ns) failed with it; its stages before the ECO were made at
  `8aadcf0`.
- The partition's outputs come straight from flip-flops, and its port
  budget gives each a load of 20 fF, where the top's wire from a pin on the
  spine to the first buffer was 1,054 um in builds C and D. The top's ECO
  now buffers such a net at the pin when a load is over its slew limit. A
  budget that counts the spine wire would let the partition size its output
  drivers, but it changes the partition and rebuilds both levels.
- The flow's antenna rounds can put many diodes on one net (32 on
  `u_xbar.g_destination[2].valid_q` in build D), and sign-off counts each
  as fanout. The top's ECO takes them off nets over the limit and lets its
  own antenna rounds add what the new wires need; the routed base before
  the ECO is not checked for it.
- Global placement does not repeat between runs from identical inputs, so
  two builds of one commit are two placements that close differently.
  Build A's stages up to the routed GDS were taken over from a second
  build folder with their stamps renamed by hand.
- The top's ECO needs five passes, because a net that a pass creates has no
  parasitics in its session (EST-0027), so each new buffer is judged
  without its wire and the extraction after the reroute reads the
  crossbar's grant count about 1 ns slower. The passes that only resize
  close it.
- The spine's stretch without TopMetal1 straps holds the top's worst
  drop: VDD 1.117% in build A, within its 1.2% share, and 1.345% in build
  D, over it. The grid there needs straps or another fix, which rebuilds
  the top.
- The partition's view is 0.44 ns optimistic on the recovery of `rst_n`;
  the top's ECO holds the reset path to the partition's budget less the
  view's arc, and flat timing checks the whole path. The view gives that
  arc as one scalar value (0.78 ns at the slow corner), with no dependence
  on the slew that the top drives into `rst_n`.
- The flat sessions count the top's port budgets from a mean arrival over
  both levels' registers, where sign-off counts the top's registers alone.
- The partition's root gate sees the clock about 3 ns before the registers,
  so `upd_valid` and `frm_start` keep 6.5 ns of the boundary in the
  partition and 3.5 ns at the top (Design Plan, section 10). A wake signal
  one cycle ahead of each update would remove the exception to the even
  split, at the cost of a partition port.
- The two-word queue is written twice, in each lane slot and each crossbar
  source (Design Plan, section 14).
- Mutants that survive, each judged not observable under the specification:
  the crossbar's round-robin mask (update order is free), a lane's merge
  flag without reset (it can add only an update of zero weight), a
  wavefront allocator term (throughput only, not visible from the top),
  and `frm_data` loading outside frame cycles (only read with `frm_valid`).

After the freeze an RTL change needs a reason from a report, a review or a
failing test.

## Building and testing

The test command is `make test`, which CI runs through `.ci/run`. It runs the
sign-off tool's lock, design, bench, coverage and mutant checks at both
levels, the hash check of the model, the four-state reset simulation, the
partition flow through placement with its CI rules, the early sign-off of
both levels, the floorplan and scan check, and the scan shift simulation of
the placed partition. It took 4 min 4 s from a clean clone with an empty
HOME on this 15-core machine (commit `01d1522`).

`make signoff` rebuilds both levels from a clean checkout to GDS, both
levels' ECOs included, runs the whole sign-off of each level's ECO variant
(the partition's while the top is built), writes the hand-off views, and
runs the project's own checks on the routed netlists, flat timing last.
`SIGNOFF_RECORD=--record` renews `runs/signoff.csv`. From an empty build
folder the partition took 15 minutes to its final views and the top 47
minutes from its synthesis to its routed GDS on this 15-core machine
(build C of `runs/top-route-6.rst`, with build D beside it); the top's ECO
took 45 minutes alone (build D's third) and about 60 beside another run,
and its sign-off, views and checks about 80 more. Other targets are listed in the table below.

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
