# Anguilla-HJP

`hjp` is the hash-join probe engine of the DPU, one per 400 Gb/s port. It takes probe tuples from the
scan engine on a 256-bit AXI4-Stream, hashes each 64-bit key to a bucket of a hash table in remote
memory, reads the bucket's 64-byte lines through the NIC's RDMA engine with up to 512 probes in flight,
compares the key with the four slots of every line, follows the chain and streams (probe row ID, build
row ID) pairs to the DMA writer. It is one flat ASAP7 block on a 943 ps core clock with ten SRAM macros.

![Placed layout after the clock tree](runs/layout_cts.png)

The RTL is frozen (below), passes its self-checking testbench, mutants and coverage, and the flow carries it
from RTL through the clock tree and global route. It is **not signed off**. No routed layout of the frozen
RTL has passed its own checks yet, so the full sign-off run, the IR and power runs and the gate-level
checks on a routed netlist have not run; the open items are in `signoff/pending` and the run records in
`runs/`. The first full pass reached detailed routing, but its clock tree left some gated registers on
undriven clock nets (the chain check and the scan shift simulation caught it), and the second, with a sound
tree, lost its clock skew in the global route's repair. A third, with the committed flow and a 10 ps hold
margin, repaired at global route to +5.1 ps setup and -13.0 ps hold with 5,270 hold buffers, and was
stopped at landing before its incremental route ended. The picture shows the placed design after the clock
tree and repair of the second pass (macros red, flops green, other cells blue): the blue wedge at the north
edge between the SRAMs is the hold buffers on the response inputs.

## RTL freeze

The RTL is frozen at commit 13a03ef (the deadlock fix and the shared SRAM port module); later commits change
only the bench, documents, constraints and flow. The flow uses a fixed outline from then on: core
208.386 x 149.040 um, die 212.706 x 153.360 um (2.16 um margin), set in `flow/design.tcl`. A later RTL
change needs a reason from a report, a review or a failing test.

## Targets and results

Each row names the run that gave its figure; the RTL is that of commit 13a03ef in every row.

| Target | Limit | Result | From |
|---|---|---|---|
| Sustained probe rate (`bench_lines_per_cycle`) | at least 0.8 lines per cycle | 0.824 | sign-off bench, `test=workload` (`signoff run --only lock,design,bench,coverage,mutants`, commit faedf06) |
| Response pin to hop request pin (`bench_hop_cycles`) | at most 6 cycles | 4 | sign-off bench, `test=latency` (same run) |
| Mutants caught | 26 of 30 over all modules, 14 of 20 in control | 27 of 30 (one more proved equivalent), 19 of 20 | sign-off mutants (same run) |
| Line and branch coverage | 90% each | 99.78% of lines (909 of 911), 99.56% of branches (449 of 451) | sign-off coverage (same run) |
| Placed setup slack, func, slow corner, ideal clocks | within 5% of 943 ps (-47 ps) | -40.2 ps, TNS -732 ps | placement, `runs/first_full_pass.rst` |
| Setup and hold in every mode, SS and FF, with OCV | no negative slack | not run on a routed layout; at global route (pass 2): setup -675.6 ps, hold -276.8 ps | `runs/first_full_pass.rst` |
| Insertion delay from the corner pin, every `clk` sink, each corner | at most 350 ps | 299.1 ps slow at global route before repair (trial J); 540 ps after repair (pass 2) | `runs/clock_tree.rst`, `runs/first_full_pass.rst` |
| Clock skew over every `clk` sink, each corner | at most 80 ps | 73.4 ps slow, 66.5 ps fast at global route before repair (trial J); 325 ps after repair (pass 2) | same |
| Longest scan chain over the shortest | at most 2% | 0.16% (616 and 615 flops, 16 chains, one lockup latch) | `make stitch`, `make check-chains` on pass 2's tree database |
| Scan shift through every chain | passes | passes, 315,921 checks, on pass 2's netlist after the tree and repair (the routed netlist adds only fill) | `make scan-shift-final` |
| Four-state reset simulation | no control output unknown | passes on the RTL and on pass 2's netlist after the tree and repair | `make reset-x`, `make reset-x-final` |
| MBIST through the TAP on every macro | within 50,000 core cycles on the routed netlist | passes in 19,894 cycles on pass 2's netlist after the tree and repair; not yet on a routed netlist | `make mbist-tap-final` |
| SLVT share of cells | at most 25% | 2.24% (pass 1 after global route) | `make check-slvt` |
| Starting utilization | 54% | 54.0% | floorplan |
| Outline | about 1.4:1, long edges north and south | core 208.386 x 149.040 um, die 212.706 x 153.360 um, fixed at RTL freeze | floorplan |
| Placed instances | about 50,000 (estimate) | 74,571 after the tree, repair and global route (pass 2), of which 9,303 hold buffers; about 62,700 after stitching | `runs/first_full_pass.rst`, `runs/lanes_count.rst` |
| Global-route overflow | none | none (27.7% of resources used) | pass 2 |
| Static IR drop at 1.25 x workload power | at most 3% (2.4% at workload power) | not run (needs a routed layout) | |

## Open items and known weaknesses

- **No routed layout, no full sign-off run.** `signoff run signoff/hjp.toml` in full has not run on a
  routed layout of the frozen RTL. The function checks (lock, design, bench, coverage, mutants) pass, and
  size, structure, equiv, rtl and crossings pass on the stitched placement (`build/signoff/pre-equiv`), but
  timing in every mode and corner, routing, antenna, drc, lvs, power, ir, gatesim and the rest wait for a
  routed layout.
- **Clock tree after repair.** Trial J meets both clock targets at global route before repair, but after
  the repair at the 15 ps hold margin and the incremental route the arrivals spread to 325 ps. The likeliest
  cause, not yet proved, is the crowd of hold buffers at the north edge (the response inputs). The margin is
  back at 10 ps; the platform's hold cells (HB*, barred with the other `*xp*` cells) are the next change to
  try. `runs/first_full_pass.rst` has the figures.
- **Trial D's tree was wrong.** Detaching the gates' outputs during tree synthesis left some gated
  registers on undriven clock nets. The flow no longer does this; the own chain check and the scan shift
  simulation catch it.
- **Detailed routing** stalled at 30 Rect Only markers on the trunk's double-width M5; the route stage now
  keeps the trunk's double width on M6 and M7 only and bounds the iterations at 20. Not yet seen to route
  clean.
- **Fill and GDS stages** (`flow/final.tcl`, `scripts/stream_gds.sh`) have not yet run on a routed
  database, so the GDS, drc and lvs are untried.
- **ECO stage.** A scripted ECO on the routed database (extracted parasitics, repair, incremental route) is
  drafted but not in the flow, since no routed database exists to run it on.
- **IR and straps.** The M8 and M9 straps are the planned 1.6 um at a 10 um pitch; they have not been
  sized from a drop map.
- **Mutant survivors** (sign-off's draw on the final bench): a per-context skip bit of one context, the
  SRAM pattern check's reset value (cleared when a run starts, so unseen at the ports), a chip enable stuck
  at 1 (extra reads never used) and one arm of the parking room count (a parked line waits longer).
- **Coverage gaps**: the refetch phase's default arm (unreachable: six of eight codes used) and the reset
  synchronizer's `test_mode` bypass (reachable, not exercised by the bench, which ties `test_mode` low).
- **Duplicated code**: the four SRAM wrappers share their 14-line hook-up to `hjp_sram_port`, since each
  keeps its module name and ports; the four macro models are near copies, one per macro type.
- **Unscanned flops**: the TAP (asynchronous reset) and the reset synchronizers' first stages, 44 flops,
  stay out of the chains, as the specification's test section says.

## Documents

| Document | Contents |
|---|---|
| `doc/specification.rst` | The design, its sizes and margins, floorplan, clocking, test |
| `doc/interface.rst` | Ports, formats, registers, TAP and MBIST, resets, and what happens where requests meet |
| `doc/design_review.rst` | The review findings, their fixes and the runs that cover them |
| `model/README.rst` | The reference model and the protocol models |
| `runs/` | The run table and a record of each run that decided something |

## Layout of the repository

| Folder | Contents |
|---|---|
| `rtl/` | SystemVerilog, one module per file; `rtl/hjp_pkg.sv` holds `LANES` and the sizes |
| `models/` | Behavioural models of the four SRAM macros |
| `tb/` | The self-checking top-level testbench (`hjp_tb`) and its open items (`tb/pending`) |
| `model/` | Python reference model, Murphi models of the protocol and the response pipeline |
| `tests/` | Case files written by the reference model, the reset X-propagation bench, the gate-level MBIST bench |
| `constraints/` | One SDC per mode (func, shift, capture, mbist), the shared budgets, and the flow's constraints for repair (func with the test inputs free) |
| `flow/` | Yosys and OpenROAD Tcl, one script per stage |
| `scripts/` | Own checks (floorplan, clock, SLVT, utilization, chains), gate-level simulations (scan shift, MBIST through the TAP, reset X), GDS streaming, layout picture |
| `signoff/` | Sign-off configuration, its crossing entries and bump feed points, the specification's limits and the open items (`signoff/pending`) |

## Building and testing

Tools: the `signoff` command, Yosys with `read_slang`, OpenROAD, Verilator, Icarus Verilog, KLayout (its
`klayout` binary streams the GDS, its Python module in `$PYTHON_EXE` draws the pictures), rumur (Debian package, for `make model` only) and the ASAP7 platform of
OpenROAD-flow-scripts in `$FLOW_HOME`. `signoff` is the project's sign-off: only its SIGNOFF PASS counts
as signed off.

| Command | What it does |
|---|---|
| `make ci` | The test command: `signoff run signoff/hjp.toml --only lock,design,bench,mutants`, the reference model's self-test, the reset X simulation, the flow through global placement with its checks and the floorplan check, and `signoff run --early` on the placed database (about 11 minutes) |
| `make` | RTL to GDS in `build/hjp/`: synthesis, floorplan, scan flops, power grid, placement, scan stitching, clock tree and repair, global route and repair, detailed route, fill, netlists, DEF and GDS; a stage reruns only when the contents of what it reads change |
| `make signoff` | `make`, then the full `signoff run signoff/hjp.toml` and the own checks below; it fails if any of them fails |
| `make own-checks` | Clock insertion and skew over every `clk` sink at each corner, SLVT share, utilization by stage, scan chains traced against the chain file (`CHECK_DB`, default the final database) |
| `make scan-shift-final mbist-tap-final reset-x-final` | Gate-level scan shift through every chain, MBIST through the TAP, and the four-state reset simulation, on a database (`GLS_DB`, default the final one) |
| `make check-bumps`, `make bumps` | Compare or copy the bump feed points that the power grid writes and the sign-off configuration reads |
| `make count LANES=1` | Trial synthesis with the other lane count, in `build/hjp/lanes1/` |
| `make picture PICTURE_DB=... PICTURE_PNG=...` | A layout picture of a database |
| `make model` | The two Murphi models with rumur (about four minutes; outside CI) |

`build/` may be a link to a cache folder; every result is rebuilt from the committed files.
