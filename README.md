# Anguilla-HJP

`hjp` is the hash-join probe engine of the DPU, one per 400 Gb/s port. It takes probe tuples from the
scan engine on a 256-bit AXI4-Stream, hashes each 64-bit key to a bucket of a hash table in remote
memory, reads the bucket's 64-byte lines through the NIC's RDMA engine with up to 512 probes in flight,
compares the key with the four slots of every line, follows the chain and streams (probe row ID, build
row ID) pairs to the DMA writer. It is one flat ASAP7 block on a 943 ps core clock with ten SRAM macros.

![Routed layout of pass 5, GDS](runs/layout_gds.png)

The RTL is frozen (below), passes its self-checking testbench, mutants and coverage, and the flow carries it
from RTL to GDS. It is **not signed off**. Pass 5 (`runs/first_full_pass.rst`) is the current layout: the
full `signoff run signoff/hjp.toml --record` on it passes lock, design, size, structure, placement, grid,
bench, equiv, coverage, lvs, crossings, parasitics, corners, power, macros, gatesim, rtl, mutants,
constrained, exceptions, sdc, goals and drc, and every item of clocks, ir and routing. Two checks stay open:
slack (setup -147.8 ps at 50 endpoints, hold -13.6 ps at 6) and electrical (49 slew pins at the slow
corner, one capacitance pin). Of the own checks, SLVT share, utilization, chains, scan shift, MBIST through
the TAP and the four-state reset pass on the routed netlist; clock skew misses by 1.1 ps at the slow corner
(81.1 ps against 80). The picture is pass 5's GDS, every layer in KLayout's default colours
(`make gds-picture`).

## RTL freeze

The RTL was frozen at commit 13a03ef (the deadlock fix and the shared SRAM port module). The flow uses a
fixed outline from then on: core 208.386 x 149.040 um, die 212.706 x 153.360 um (2.16 um margin), set in
`flow/design.tcl`. A later RTL change needs a reason from a report, a review or a failing test.

The RTL was changed once after freeze, because the placement report of pass 5 missed its setup bound
(-54.6 ps against -47 ps with ideal clocks). The worst paths were the event counters' 48-bit adders, the
check that all 512 contexts are free inside `STATUS.idle` (which also feeds the MBIST start) and the request
queue's room check behind the response bank decode. After routing, the context state read also failed on
the fanout of its select. Each counter is now three 16-bit segments with registered carries, the free
check uses 64 flags registered from the next state, and the response tag and its bank are registered
already decoded. The queue's room is compared on its registered count. Every read and port value is
unchanged cycle by cycle, and the hop loop is still 4 cycles. The bench (17 of 17), mutants (27 of 30, 19
of 20 in control), coverage (99.79% of lines, 99.57% of branches), equivalence of the RTL with its
synthesized netlist and the four-state reset simulation pass on the new RTL, and a co-simulation of the old
and new register blocks matched on 50,154 random reads. The first timing-driven placement of the new RTL
(pass 6) gave -13.5 ps with ideal clocks.

## Targets and results

Each row names the run that gave its figure; the RTL is that of commit 13a03ef in every row. "Pass 5" is
the full `signoff run signoff/hjp.toml --record --out build/signoff/hjp -j 8` on the final layout of the
flow of commit 1d164a7 (`runs/first_full_pass.rst`, `runs/excerpts/pass5_signoff.txt`), and "own checks"
the project's scripts on the same layout.

| Target | Limit | Result | From |
|---|---|---|---|
| Sustained probe rate (`bench_lines_per_cycle`) | at least 0.8 lines per cycle | 0.824 | pass 5, sign-off bench `test=workload` |
| Response pin to hop request pin (`bench_hop_cycles`) | at most 6 cycles | 4 | pass 5, `test=latency` |
| Mutants caught | 26 of 30 over all modules, 14 of 20 in control | 27 of 30 (one more proved equivalent), 19 of 20 | pass 5 |
| Line and branch coverage | 90% each | 99.78% of lines (909 of 911), 99.56% of branches (449 of 451) | pass 5 |
| Gate-level bench on the final netlist | passes | passes (24 runs) | pass 5 |
| Placed setup slack, func, slow corner, ideal clocks | within 5% of 943 ps (-47 ps) | -54.6 ps (missed; pass 4: -40.2 ps), met after the tree's repair (+5.3 ps) | pass 5, `4_place` and `5_1_cts` reports |
| Setup and hold in every mode, SS, TT and FF, with OCV | no negative slack | setup -147.8 ps at SS in func, capture and mbist (50 endpoints, -1.89 ns in all; TT and FF pass); hold -13.6 ps at FF (6 endpoints); shift passes setup | pass 5 |
| Slew, capacitance | Liberty's limits | 49 pins over 320 ps at SS (worst 579 ps), 9 at TT, 7 at FF; 1 pin at 29.86 fF against 23.04 | pass 5 |
| Clock-pin slew, port registers near the mean arrival | sign-off's clocks check | passes: clock-pin slew 53.8 ps at TT (limit 60); port registers within 35.9 ps of the mean at SS, 31.5 ps at FF (limit 47.15) | pass 5 |
| Insertion delay from the corner pin, every `clk` sink, each corner | at most 350 ps | 296.1 ps slow, 222.8 ps fast | own clock check, pass 5 |
| Clock skew over every `clk` sink, each corner | at most 80 ps | 81.1 ps slow (missed by 1.1 ps), 68.2 ps fast | same |
| Longest scan chain over the shortest | at most 2% | 0.16% (616 and 615 flops, 16 chains, one lockup latch) | `make check-chains`, pass 5 |
| Scan shift through every chain | passes | passes, 315,921 checks | `make scan-shift-final`, pass 5 |
| Four-state reset simulation | no control output unknown | passes on the RTL and on the routed netlist (124,414 samples) | `make reset-x`, `make reset-x-final`, pass 5 |
| MBIST through the TAP on every macro | within 50,000 core cycles on the routed netlist | passes in 19,894 cycles | `make mbist-tap-final`, pass 5 |
| SLVT share of cells | at most 25% | 2.25% (1,417 of 62,992 logic cells) | `make check-slvt`, pass 5 |
| Starting utilization | 54% | 54.0% | floorplan |
| Outline | about 1.4:1, long edges north and south | core 208.386 x 149.040 um, die 212.706 x 153.360 um, fixed at RTL freeze | floorplan |
| Placed instances | about 50,000 (estimate) | 67,747 in the final database before fill, of which 2,660 hold buffers; 62,992 placed cells and 9,280 um2 by sign-off's count, 60.8% utilization | pass 5 |
| Global-route overflow | none | none (27.3% of resources) | pass 5 |
| Routing and DRC | no marker | no router marker, open or short; the deck passes | pass 5 |
| Workload power | | 84.97 mW (53.88 mW of it in the SRAMs, by sign-off's count) | pass 5 |
| Static IR drop at workload power | at most 2.4% | VDD 1.38% (9.66 mV), VSS 1.76% (12.3 mV) | pass 5 |

## Open items and known weaknesses

Each has a row in `signoff/pending`; the figures are pass 5's.

- **Setup and hold.** The final layout misses setup by up to 147.8 ps at SS (50 functional endpoints,
  -1.89 ns in all) and hold by up to 13.6 ps at FF (6 endpoints, the worst an SRAM write-data input). The worst path,
  `context_digits` to `contexts.read_epoch`, runs through `wire24883`, an `HB1xp67` delay cell that
  `repair_design` placed as a repeater on a 29.9 fF wire (183 ps, and 239 ps in the gate after it).
- **HB delay cells as repeaters.** The flow frees the HB delay cells for hold repair, and `repair_design`
  then takes `HB1xp67` as its smallest buffer: 40 `wire*` repeaters and 11 `load_slew*` buffers in the final
  database. They give the worst setup path and the one capacitance miss. The fix is to free them only
  around `repair_timing -hold`; it needs a flow run from the tree, not yet made.
- **Slew after routing.** 49 pins over 320 ps at SS (203 in pass 4), with the 20% slew margin now in
  `repair_design`; part of them lie behind the HB repeaters.
- **ECO reroute.** The ECO's incremental reroute failed in pass 4 on the router's connectivity check
  (11,812 nets whose guides missed a pin), so the ECO clears every signal wire and routes the design again
  (66 minutes of detailed route at 12 threads). In pass 5 that cut the setup TNS from -14.0 ns to -1.9 ns,
  but the new routes made the worst path 22 ps worse than before the ECO (-125.7 ps).
- **Clock skew.** 81.1 ps at the slow corner against the 80 ps target, from `contexts.entry_value` (214.9 ps)
  to `refetch.group_epoch` (296.1 ps); 68.2 ps at the fast corner passes.
- **Mutant survivors** (sign-off's draw on the final bench): a per-context skip bit of one context, the
  SRAM pattern check's reset value (cleared when a run starts, so unseen at the ports), a chip enable stuck
  at 1 (extra reads never used) and one arm of the parking room count (a parked line waits longer).
- **Coverage gaps**: the refetch phase's default arm (unreachable: six of eight codes used) and the reset
  synchronizer's `test_mode` bypass (reachable, not exercised by the bench, which ties `test_mode` low).
- **Duplicated code**: the four SRAM wrappers share their 14-line hook-up to `hjp_sram_port`, since each
  keeps its module name and ports; the four macro models are near copies, one per macro type.
- **Unscanned flops**: the TAP (asynchronous reset) and the reset synchronizers' first stages, 78 flops,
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
