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

![Routed top after its ECO (build H of top-route-7) with fill: the west region with the FIFO SRAM, the spine between the four partitions (outlines), and the east frame output](runs/rast_top_final.png)

Both levels give SIGNOFF PASS in one `make signoff` run at commit
`220f531` (build H of `runs/top-route-7.rst`), DRC and LVS included, and
every project check passes with it, flat timing across both levels
included. Build H's stages from synthesis to the top's routed GDS were made
by `make signoff` from an empty build folder in a clean clone at commit
`18ff3b1` (build G). Its ECO, views, sign-off and checks were then made by
`make signoff` at `220f531` in a copy of that folder, where make reused
the earlier stages, whose inputs are the same at both commits. The two
commits differ in the top's ECO script and in `signoff/pending` only.
No build has yet run the whole command from an empty folder at one commit
and passed. `signoff/pending` is empty, since no check of either level
is open.

Build G's own run ended with the top's SIGNOFF FAIL on two checks: one
delay cell driving 0.03 fF over its 300 fF limit, which the ECO could not
size up, and a pending row for the VDD drop of the build before, which its
grid no longer had. The spine's west stretch, which had no TopMetal1
straps, now has one strap pair at its middle, and the top's worst VDD drop
fell from 1.345% in build D of `runs/top-route-6.rst` to 0.65%.

## Targets and results

The targets of the requirements are compared in the table below with what
has been measured. A figure names the run or check that made it, and the
commit it comes from.

| Target | Requirement | Measured | Source | Commit |
|---|---|---|---|---|
| Core clock, setup at the slow corner | 10.0 ns | partition +0.355 ns; top +0.262 ns (sign-off on the partition's views); flat +0.262 ns, boundary paths +0.584 ns | `part-route-4`, `top-route-7` H, `make flat-timing` | f8549b4, 220f531, 220f531 |
| Hold, slow and fast corners | no violation | partition +0.046 ns; top +0.049 ns (sign-off); flat +0.139 ns slow, +0.046 ns fast, boundary paths +0.473 and +0.120 ns | `part-route-4`, `top-route-7` H, `make flat-timing` | f8549b4, 220f531, 220f531 |
| Control clock | 40.0 ns, asynchronous | crossings pass at the top's sign-off | `top-route-7` H | 220f531 |
| Uncertainty, OCV, port budgets and drivers | 0.3 / 0.05 ns, 5%, 4.0 / 5.0 / 16 ns | sdc, constrained and exceptions pass at both levels; port skew passes at both levels | `top-route-7` H | 220f531 |
| Clock-pin slew at typical | 150 ps | clocks check passes at the top (16 of 16) | `top-route-7` H | 220f531 |
| First pixel word after the strobe | at most 9 cycles | 7 cycles on RTL and on the routed netlists (gate-level bench) | bench, `make gate-latency` | 220f531 |
| Lane step rate, random trace | at least 75% | 99.3% (RTL) | bench `random_trace` | 220f531 |
| Lane count | 6 to 10, top own cells near 15,000 | 6 lanes, 20,655 logic cells placed | `top-route-3` | 6f6da4f |
| Partition size | about 15,000 cells | 12,884 synthesized | `part-route-4` | f8549b4 |
| Partition utilization | 52% | 52.44% placed, 53.27% routed | `make floorplan-figures` | f8549b4 |
| Plain channel between partitions | at most 40 um | 39.84 um, both rows | `make floorplan-figures` | 220f531 |
| Flops behind clock gates | at least 92% | 99.73% of 15,769 (routed netlists) | `make gated-share` | 220f531 |
| Mutants caught | 26 of 30, 14 of 20 in control | top 28 and 20, partition 30 and 19 | `make test` | 70db096 |
| RTL coverage | 90% of lines and branches | top 99.8% and 99.7%, partition 100% and 100% | `make test` | 70db096 |
| Static IR drop | 2% at 1.25 x full load (top 1.2%, partition 0.4%, at full load) | with the partitions' TopMetal1 as wire: top 0.734% (VDD) and 0.759% (VSS), partition 0.044% and 0.021%, sum at 1.25 x 0.972% and 0.976%; sign-off IR check passes at both levels (top 0.65% and 0.63%) | `make ir-drop`, `top-route-7` H | 220f531 |
| Full-load power | reference for the ratios below | 96.21 mW at typical (74.94 standard cells, 21.27 SRAM), routed netlists | `make power-workloads` | 220f531 |
| Idle power | standard cells 15%, SRAM 5% of full load | 8.55% and 0.05% | `make power-workloads` | 220f531 |
| Partial-load power | 45% of full load | 39.13% | `make power-workloads` | 220f531 |
| Top routing | no overflow, no violation | 0 overflow, 0 detailed-route violations, antenna, DRC and LVS pass | `top-route-7` G and H | 18ff3b1, 220f531 |

Every figure of the top comes from its ECO variant of build H of
`top-route-7`, built on the partition of `part-route-4`, whose flow made
the same partition again in builds G and H. The sign-off runs, the views
and the project's scripts ran under one `make signoff` at commit `220f531`.
Power, latency, scan and IR figures come from the ECO variants' hand-off
netlists and flow SPEF, and flat timing from both levels' sign-off
netlists and SPEF.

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
- Both levels' ECO variants, with their hand-off views, give SIGNOFF PASS
  in one `make signoff` run with every project check passing (build H of
  `runs/top-route-7.rst`, commit `220f531`), recorded in
  `runs/signoff.csv`. The top's ECO sizes up drivers within 2% of their
  capacitance limit, which the timer's violator list leaves out under about
  1 fF, and puts a buffer at the pin of such a driver where no stronger
  cell exists (the kit's delay cells).
- One TopMetal1 strap pair at the middle of the spine's west stretch, which
  had none because each strap's via stacks block Metal3 and Metal5 tracks
  of the buses (commit `5bcf778`). The top's worst VDD drop at sign-off
  fell from 1.345% (build D of `runs/top-route-6.rst`) to 0.65%, and both
  later builds routed with no overflow and no violation.
- The top's ECO keeps 0.15 ns of shift-mode hold margin at reset and scan
  data pins (commit `18ff3b1`), which covers flat timing's port reference
  over both levels. The shift-mode hold miss at `rst_n` of build D is gone,
  and flat timing passes in builds G and H.
- Flat timing across both levels, every mode and corner, boundary paths
  included (FLAT PASS in builds A, G and H), with the flat sessions timing
  the standard cells on the same Liberty files as sign-off.
- Both levels built to GDS under make from an empty build folder (build B
  of `runs/top-route-5.rst`, builds C and D of `runs/top-route-6.rst`,
  build G of `runs/top-route-7.rst`), the partition's sign-off included,
  and the top's ECO through its five passes. Build G took 167 minutes
  from an empty folder to its summary.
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
- Power: partial load 39.13% of full load, idle 8.55% and 0.05%, 99.73% of
  flops behind clock gates, on build H's routed netlists. The power run
  found 1,202 drivers without parasitics there and none partly without.
  In build A the 1,206 such drivers were each found to drive no load
  (dummy clock loads, unused SRAM outputs and unused write-data bits);
  build H's were counted against the script's bound but not classified
  again.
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
  Build G ran it from an empty folder at `18ff3b1` and failed on the top
  alone (a delay cell 0.03 fF over its capacitance limit, and a stale
  pending row). Build H, which passed at `220f531`, reused build G's
  stages up to the routed GDS, whose inputs the later commit does not
  change. A run of the whole command from an empty folder at one commit
  takes about 170 minutes on this machine.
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
- The top's worst VDD drop, 0.65% at sign-off, still lies in the spine's
  west stretch (at `delaybuf_116_clk`, west of the strap pair), where the
  clock root's delay buffers stand on rails fed from the pair and the west
  region.
- The ECO's headroom loop buffers a driver once and stops when that driver
  still reads worst in its session, whose parasitics are those of the
  pass's start, so a second near-limit pin behind it waits for the next
  pass. Build H's last pass sized one flop after the buffer of its fourth.
- The ECO places a buffer at a driver's pin in two places, for partition
  outputs over their slew limit and for drivers without a stronger size,
  each with its own lines, and its log counts those buffers among the
  drivers sized for headroom. Folding both into one procedure changes the
  ECO script and so reruns the signed-off ECO, which was left for a later
  build.
- The shift-mode margin put 157 delay cells in front of scan data and
  reset pins over build G's ECO passes, about 2,600 um2 of cells that
  serve only shift-mode hold.
- The partition's view is 0.44 ns optimistic on the recovery of `rst_n`;
  the top's ECO holds the reset path to the partition's budget less the
  view's arc, and flat timing checks the whole path. The view gives that
  arc as one scalar value (0.78 ns at the slow corner), with no dependence
  on the slew that the top drives into `rst_n`.
- The flat sessions count the top's port budgets from a mean arrival over
  both levels' registers, where sign-off counts the top's registers alone.
  The ECO's shift-mode margin covers the 0.08 ns that this moved the path
  from `rst_n` in build D, but the two references still differ.
- The partition's root gate sees the clock about 3 ns before the registers,
  so `upd_valid` and `frm_start` keep 6.5 ns of the boundary in the
  partition and 3.5 ns at the top (Design Plan, section 10). A wake signal
  one cycle ahead of each update would remove the exception to the even
  split, at the cost of a partition port.
- The two-word queue is written twice, in each lane slot and each crossbar
  source (Design Plan, section 14).
- Mutants that survive, each judged not observable under the specification:
  the crossbar's round-robin mask (its wait bound, Design Plan, section 3,
  moves no port event that the interface bounds, and the bench does not
  reach inside the design), a lane's merge flag without reset (it can add
  only an update of zero weight), and `frm_data` loading outside frame
  cycles (only read with `frm_valid`). The wavefront allocator term that
  survived before is caught by the single-port rate of the `backpressure`
  run (Design Plan, section 8.1).

After the freeze an RTL change needs a reason from a report, a review or a
failing test.

## Building and testing

The test command is `make test`, which CI runs through `.ci/run`. It runs the
sign-off tool's lock, design, bench, coverage and mutant checks at both
levels, the hash check of the model, the four-state reset simulation, the
partition flow through placement with its CI rules, the early sign-off of
both levels, the floorplan and scan check, and the scan shift simulation of
the placed partition. It took 5 min 15 s from a clean clone with an empty
HOME on this 15-core machine (commit `18ff3b1`).

`make signoff` rebuilds both levels from a clean checkout to GDS, both
levels' ECOs included, runs the whole sign-off of each level's ECO variant
(the partition's while the top is built), writes the hand-off views, and
runs the project's own checks on the routed netlists, flat timing last.
`SIGNOFF_RECORD=--record` renews `runs/signoff.csv`. From an empty build
folder it took 167 minutes on this 15-core machine (build G of
`runs/top-route-7.rst`): the partition about 10 minutes to its final views,
the top 60 minutes from its synthesis to its routed GDS, its ECO about 60,
and its sign-off, in which DRC took 48 minutes, with the checks and flat
timing about 40 more. Other targets are listed in the table below.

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
