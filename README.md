# Anguilla-HJP

`hjp` is the hash-join probe engine of the DPU, one per 400 Gb/s port. It takes probe tuples from the
scan engine on a 256-bit AXI4-Stream, hashes each 64-bit key to a bucket of a hash table in remote
memory, reads the bucket's 64-byte lines through the NIC's RDMA engine with up to 512 probes in flight,
compares the key with the four slots of every line, follows the chain and streams (probe row ID, build
row ID) pairs to the DMA writer. It is one flat ASAP7 block on a 943 ps core clock with ten SRAM macros.

![Routed layout of pass 4, GDS](runs/layout_gds.png)

The RTL is frozen (below), passes its self-checking testbench, mutants and coverage, and the flow carries it
from RTL to GDS. It is **not signed off**. Pass 4 (`runs/first_full_pass.rst`) is the first routed layout
of the frozen RTL, and the first that the full `signoff run signoff/hjp.toml` has judged, on its routed
database before the ECO: lock, design, size, structure, placement, equiv, lvs, crossings, grid, bench,
power, coverage, parasitics, corners, macros, gatesim, rtl, mutants, constrained, exceptions, sdc and
goals pass; slack, electrical, clocks, ir, routing, drc and record fail, with their figures in the table
below and in `signoff/pending`. The scripted ECO then halved the setup miss (-170.2 ps to -86.5 ps) and
took hold from -23.4 ps to -7.5 ps, by a partial run on its layout (slack, electrical, clocks and routing
still fail there; drc, parasitics and corners pass). Of the own checks, SLVT share, chains,
scan shift, MBIST through the TAP and the four-state reset pass on the routed netlist; clock skew fails
(108.1 ps against 80). The picture is the GDS of the ECO's layout, every layer in KLayout's default
colours (`make gds-picture`).

## RTL freeze

The RTL is frozen at commit 13a03ef (the deadlock fix and the shared SRAM port module); later commits change
only the bench, documents, constraints and flow. The flow uses a fixed outline from then on: core
208.386 x 149.040 um, die 212.706 x 153.360 um (2.16 um margin), set in `flow/design.tcl`. A later RTL
change needs a reason from a report, a review or a failing test.

## Targets and results

Each row names the run that gave its figure; the RTL is that of commit 13a03ef in every row.

| Target | Limit | Result | From |
|---|---|---|---|
| Sustained probe rate (`bench_lines_per_cycle`) | at least 0.8 lines per cycle | 0.824 | sign-off bench, `test=workload` (`signoff run --only lock,design,bench,coverage,mutants`, commit faedf06; the same in the full run on pass 4) |
| Response pin to hop request pin (`bench_hop_cycles`) | at most 6 cycles | 4 | sign-off bench, `test=latency` (same run) |
| Mutants caught | 26 of 30 over all modules, 14 of 20 in control | 27 of 30 (one more proved equivalent), 19 of 20 | sign-off mutants (same run) |
| Line and branch coverage | 90% each | 99.78% of lines (909 of 911), 99.56% of branches (449 of 451) | sign-off coverage (same run) |
| Placed setup slack, func, slow corner, ideal clocks | within 5% of 943 ps (-47 ps) | -40.2 ps, TNS -732 ps | placement, `runs/first_full_pass.rst` |
| Setup and hold in every mode, SS, TT and FF, with OCV | no negative slack | after the ECO: setup -86.5 ps (functional, SS, 209 endpoints, -4.73 ns in all) and -669.3 ps on a scan input crossing from `clk` to `reg_clk`; hold -7.5 ps at FF (32 endpoints). Before the ECO: -170.2 ps and -23.4 ps | ECO's layout: `signoff run --only slack,electrical,clocks,routing,drc,parasitics,corners` (`build/signoff/hjp`, flow of e19dd76); before: the full run (`build/signoff/pass4raw`, flow of a25e2cf); `runs/first_full_pass.rst` |
| Insertion delay from the corner pin, every `clk` sink, each corner | at most 350 ps | 324.4 ps slow, 252.7 ps fast after the ECO (312.7 and 244.9 before) | own clock check on each layout |
| Clock skew over every `clk` sink, each corner | at most 80 ps | 108.1 ps slow, 97.1 ps fast after the ECO; 97.6 and 89.0 before (missed) | same |
| Clock-pin slew, port registers near the mean arrival | sign-off's clocks check | after the ECO: slew passes; 113 of 1,581 port registers beyond 47.15 ps at FF (worst 56.5 ps), 97 at TT, 16 at SS. Before: 4 pins at 94.5 ps against 60 (TT), 84 port registers at FF | pass 4, full sign-off run on its routed layout without the ECO (`build/signoff/pass4raw`, flow of commit a25e2cf), `runs/first_full_pass.rst` |
| Longest scan chain over the shortest | at most 2% | 0.16% (616 and 615 flops, 16 chains, one lockup latch) | `make check-chains` on each layout |
| Scan shift through every chain | passes | passes, 315,921 checks, on the routed netlist before and after the ECO | `make scan-shift-final` on each layout |
| Four-state reset simulation | no control output unknown | passes on the RTL and on the routed netlist before and after the ECO (124,414 samples) | `make reset-x`, `make reset-x-final` on each layout |
| MBIST through the TAP on every macro | within 50,000 core cycles on the routed netlist | passes in 19,894 cycles, before and after the ECO | `make mbist-tap-final` on each layout |
| Gate-level bench on the final netlist | passes | passes (24 runs) | pass 4, full sign-off run on its routed layout without the ECO (`build/signoff/pass4raw`, flow of commit a25e2cf), `runs/first_full_pass.rst` |
| SLVT share of cells | at most 25% | 2.34% (1,479 of 63,217 logic cells) after the ECO; 2.24% before | `make check-slvt` on each layout |
| Starting utilization | 54% | 54.0% | floorplan |
| Outline | about 1.4:1, long edges north and south | core 208.386 x 149.040 um, die 212.706 x 153.360 um, fixed at RTL freeze | floorplan |
| Placed instances | about 50,000 (estimate) | 67,890 after the tree, repair and global route (pass 4), of which 2,741 hold buffers; 9,297 um2 of cells by sign-off's count | `runs/first_full_pass.rst` |
| Global-route overflow | none | none (27.2% of resources) | pass 4 |
| Routing and DRC | no marker | 2 router markers (M4 spacing at the stacked staging SRAMs) before and after the ECO; the deck: 6 findings before the ECO (M6.W.3, M7.W.3 on the clock trunk), none after | the full run before the ECO (`build/signoff/pass4raw`) and the partial run after it (`build/signoff/hjp`) |
| Workload power | | 85.92 mW | same run |
| Static IR drop at workload power | at most 2.4% | VDD 2.27%; VSS 3.66% (missed, at the west-edge queue SRAMs) | same run |

## Open items and known weaknesses

Each has a row in `signoff/pending`; the figures are pass 4's (`runs/first_full_pass.rst`).

- **Setup and hold.** The routed layout misses setup by up to 170.2 ps at SS (712 functional endpoints)
  and hold by up to 23.4 ps at FF. The scripted ECO (`make eco`) repairs against the extracted
  parasitics (+0.6 ps setup, +5.1 ps hold against the old routes), then routes the design again; with the
  new routes the misses are -86.5 ps (209 endpoints) and -7.5 ps (32, mostly `rsp_data` inputs). A repair
  that keeps the untouched routes is what would hold its gains.
- **Scan crossings timed at speed.** Where a chain passes between `clk` and `reg_clk` (`scan_in[0]` into
  the register bridge, and the lockup latch out of it), func and capture time the scan input at the two
  clocks' closest edges, though `scan_en` is 0 there and the scan input unselected: -665.9 ps and
  -221.6 ps. The SDC needs a written exception for these two crossings (a bounded delay with hold
  removed, as for the other crossings); not yet made.
- **Clock tree.** Skew 97.6 ps slow and 89.0 ps fast against 80 before the ECO, 108.1 and 97.1 after its
  reroute; clock-pin slew at 4 pins 94.5 ps against 60 at TT before the ECO (none after); port registers
  beyond 47.15 ps of the mean arrival, 113 at FF after the ECO (84 before). Insertion (324.4 ps) passes.
- **Clock trunk width.** The trunk's non-default rule draws M6 and M7 at exactly twice the minimum width,
  which the deck forbids (M6.W.3, M7.W.3, 6 findings on the layout before the ECO; the ECO's rerouted
  layout happens to pass). A width of three times the minimum, or the default width with double spacing,
  is the fix; not yet made.
- **Stacked staging SRAMs.** Each column's two staging macros touch (y = 109.2 um), and the wire to the
  lower macro's `memory_rdata[0]` breaks M4 spacing to the upper one: 2 router markers that 20
  iterations did not clear. The floorplan needs a gap between them; not yet made.
- **IR drop on VSS.** 3.66% against 2.4% at the west-edge queue SRAMs, 44 um from the nearest column of
  VSS bumps; VDD 2.27% passes. The straps and the macro grid there are to be sized from this map.
- **Slew after routing.** 264 pins over 320 ps at SS before the ECO, and 203 after it (its
  `repair_design` saw the old routes), with one pin 0.5 fF over its capacitance limit.
- **ECO reroute.** The ECO's incremental reroute of the 854 nets that its repair touched failed on the
  router's connectivity check (11,812 nets whose guides missed a pin), so the ECO clears every signal
  wire and routes the design again: about an hour of detailed route at 12 threads.
- **Record.** `runs/signoff.csv` is not yet written: no full run on the final layout with `--record`.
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
| `make` | RTL to GDS in `build/hjp/`: synthesis, floorplan, scan flops, power grid, placement, scan stitching, clock tree and repair, global route and repair, detailed route, ECO against extracted parasitics, fill, netlists, DEF and GDS; a stage reruns only when the contents of what it reads change |
| `make signoff` | `make`, then the full `signoff run signoff/hjp.toml` and the own checks below; it fails if any of them fails |
| `make own-checks` | Clock insertion and skew over every `clk` sink at each corner, SLVT share, utilization by stage, scan chains traced against the chain file (`CHECK_DB`, default the final database) |
| `make scan-shift-final mbist-tap-final reset-x-final` | Gate-level scan shift through every chain, MBIST through the TAP, and the four-state reset simulation, on a database (`GLS_DB`, default the final one) |
| `make check-bumps`, `make bumps` | Compare or copy the bump feed points that the power grid writes and the sign-off configuration reads |
| `make count LANES=1` | Trial synthesis with the other lane count, in `build/hjp/lanes1/` |
| `make picture PICTURE_DB=... PICTURE_PNG=...` | A layout picture of a database (cells by kind) |
| `make gds-picture GDS_PNG=...` | A picture of the final GDS, every layer |
| `make model` | The two Murphi models with rumur (about four minutes; outside CI) |

`build/` may be a link to a cache folder; every result is rebuilt from the committed files.
