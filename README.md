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

![Placed partition: four SRAMs around the central channel and the stem to the north pins](runs/rast_part_place.png)

The design is **not signed off**. Both levels are synthesized and placed at
full size at 10 ns. The partition is routed to GDS, and its whole sign-off run
gave SIGNOFF OPEN with one net's slew open (`signoff/pending`). The top has been
placed and routed globally, but not yet taken through its clock tree,
detailed routing or sign-off.

## Targets and results

The targets of the requirements are compared in the table below with what
has been measured so far. A figure names the run or check that made it, and
the commit it comes from.

| Target | Requirement | Measured | Source | Commit |
|---|---|---|---|---|
| Core clock, setup at the slow corner | 10.0 ns | partition +0.035 ns at sign-off; top -0.23 ns on one endpoint after placement (ideal clocks, estimate) | `part-route-1`, `top-place-3` run 7 | 90163ae, f1f934f |
| Hold, slow and fast corners | no violation | partition +0.066 ns (fast); top not built | `part-route-1` | 90163ae |
| Control clock | 40.0 ns, asynchronous | constrained, met after placement | `top-place-3` run 7 | f1f934f |
| Uncertainty, OCV, port budgets and drivers | 0.3 / 0.05 ns, 5%, 4.0 / 5.0 / 16 ns | in the SDC of both modes, early sign-off passes its sdc items | `make part-early`, `top-early` | 713e8f9 |
| First pixel word after the strobe | at most 9 cycles | 7 cycles (RTL) | bench, every run with a frame | d9508c5 |
| Lane step rate, random trace | at least 75% | 99.3% (RTL) | bench `random_trace` | d9508c5 |
| Lane count | 6 to 10, top own cells near 15,000 | 6 lanes, 19,157 logic cells | `synthesis-1` | e6d6020 |
| Partition size | about 15,000 cells | 13,690 logic cells, 14,917 in all | `part-place-2` | 9e9103c |
| Partition utilization | 52% | 53% after placement, 55.3% routed with hold buffers | `part-place-2`, `part-route-1` | 9e9103c, 90163ae |
| Plain channel between partitions | at most 40 um | 39.8 um | `top-place-3` | f1f934f |
| Flops behind clock gates | at least 92% | top 99.3%, partition 100% (synthesized netlists) | synthesis counts | 8bc5316, 85c273b |
| Mutants caught | 26 of 30, 14 of 20 in control | top 27 and 20, partition 29 and 20 | `signoff --only mutants` | d9508c5 |
| Static IR drop | 0.4% for the partition at the sign-off workload | partition 0.044% (0.53 mV); top not measured; the 1.25 x full-load case is not run | `part-route-1` | 90163ae |
| Top global route | no overflow | 0 after 30 iterations | `top-place-3` run 7 | f1f934f |
| RTL coverage | 90% of lines and branches | 100% and 100% (partition) | `part-route-1` | 90163ae |
| Full-load power | reference for the ratios below | partition 32.4 mW at typical on the bench's full-load run; top not measured | `part-route-1` | 90163ae |
| Idle power | standard cells 15%, SRAM 5% of full load | not measured | | |
| Partial-load power | 45% of full load | not measured | | |

## Status

Closed:

- The specification (`doc/interface.rst`), the plan with its floorplan and
  clocking (`doc/specification.rst`), integration notes and the design review
  table, which includes a second review of four cases (clipping at the raster
  edges, shared endpoints, resets across the control handshake, and a
  persistence write during a frame).
- The reference model with its hash and throughput figures, and two Murphi
  models (`make model`, 43 s together), each seen to fail on a seeded fault.
- The full RTL at size: 17 SRAMs, 6 lanes, four partitions.
- The self-checking testbench: 11 runs, 12.6 s together, all passing, with
  both levels' mutant bars met.
- Constraints of both levels in both modes, and both levels placed at 10 ns
  within 5% of the period at the slow corner, the top's global route with no
  overflow.
- The partition through clock tree, routing (no DRC or antenna fault), fill,
  GDS and hand-off views, with a whole sign-off run.
- CI (`make test`).

Open:

- The top's clock tree, detailed routing, GDS and whole sign-off run. Its
  placed setup misses by 0.23 ns on one endpoint (estimate, ideal clocks).
- The partition's open item: one net's slew (2.91 ns against 2.507 ns, an
  unbuffered 800 um wire into a `frm_data` register), in both modes. Its
  2,179 hold buffers come from a 0.2 ns margin on every endpoint, which a
  margin on the SRAM pins alone would cut. Its figures are recorded in
  `runs/signoff.csv` from the timing, layout and record groups.
- Power for the three workloads, static IR drop, flat timing across the
  hierarchy, frame latency on the routed netlist, and the scan shift
  simulation of the top.
- The top's views of the partition are written with the partition's clock
  network ideal, so its placement figures are estimates until the partition
  has a built tree.
- The top is about 28% above its planned 15,000 cells at the smallest lane
  count (`runs/synthesis-1.rst`).
- Coverage is not yet in CI, and the RTL is not frozen.
- Mutants that survive: the crossbar's round-robin mask (fairness only, since
  update order is free), bit 15 of the frame counter (32,768 frames), a
  setup register whose missing reset is believed harmless but unproven, and
  a wavefront allocator term that changes only throughput.

The figures above come from the commits named in the table, and the run
records in `runs/` give the reports behind them.

## Building and testing

The test command is `make test`, which CI runs through `.ci/run`. It runs the
sign-off tool's lock, design, bench and mutant checks at both levels, the hash
check of the model, the four-state reset simulation, the partition flow through
placement with its CI rules, the early sign-off of both levels, the floorplan
and scan check, and the scan shift simulation of the placed partition. It took
10 to 15 minutes from a clean clone on this 15-core machine.

Other targets:

| Target | What it does |
|---|---|
| `make part-place`, `make top-place` | Synthesis through detailed placement of each level |
| `make part-views` | The partition's LEF abstract and one Liberty view a corner |
| `make model` | The two Murphi models (needs the Debian package `rumur`) |
| `make xstate`, `make scan-shift-part` | The four-state and scan shift simulations |
| `make check-floorplan` | The floorplan and scan targets on the placed partition |

The project needs these installed tools: `signoff` (the project's sign-off
tool), OpenROAD with OpenROAD-flow-scripts in `$FLOW_HOME`, the IHP SG13G2 kit
in `$PDK_ROOT`, Yosys with `read_slang`, Verilator, Icarus Verilog 13, KLayout,
and Python 3. `.ci/run` installs the Debian packages it uses. `build/` holds
every generated file and is never committed.

## Contents

| Folder | Contents |
|---|---|
| `rtl/` | SystemVerilog RTL, one module a file |
| `tb/` | Self-checking testbench and its reference model |
| `model/` | Reference model, hash and throughput figures, Murphi models |
| `tests/cases/` | Golden trace and images written by the model |
| `constraints/` | SDC of each level, one file a mode |
| `flow/` | OpenROAD-flow-scripts settings and Tcl hooks of each level |
| `scripts/` | The project's own checks |
| `signoff/` | Sign-off configurations, locked limits and the open items |
| `doc/` | Specification, interface, integration notes and design review |
| `runs/` | Run table, run records and layout pictures |
