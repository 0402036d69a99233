# Anguilla-HJP

`hjp` is the hash-join probe engine of the DPU, one per 400 Gb/s port. It takes probe tuples from the
scan engine on a 256-bit AXI4-Stream, hashes each 64-bit key to a bucket of a hash table in remote
memory, reads the bucket's 64-byte lines through the NIC's RDMA engine with up to 512 probes in flight,
compares the key with the four slots of every line, follows the chain and streams (probe row ID, build
row ID) pairs to the DMA writer. It is one flat ASAP7 block on a 943 ps core clock with ten SRAM macros.

![Routed layout of pass 6, GDS](runs/layout_gds.png)

**The block is not signed off.** Pass 6 (`runs/closure.rst`) is the current layout: the RTL changed once
after freeze (below), and the flow of commit 06cee9b carried it from synthesis to GDS in `build/p6`, with
no ECO round (`ECO_ROUNDS=0`). The full `signoff run signoff/hjp.toml --record` on it passes lock, design,
size, structure, placement, grid, coverage, bench, parasitics, corners, crossings, power, gatesim, ir,
macros, rtl, equiv, mutants, exceptions, constrained, sdc and goals (22 checks). It leaves slack open (setup -48.0 ps at 40 endpoints; hold -52.2
ps at FF at 44) and electrical (128 slew pins at the slow corner, worst 866 ps; 2 capacitance pins), and
fails clocks (port registers up to 100.8 ps off the mean arrival, clock-pin slew 96.3 ps at TT, both at the
north-edge response registers), lvs, drc and routing.
The last three failed because the ECO stage wrote its database after extraction, which drops the router's
patch shapes: with the database written before extraction (the flow now does so) the same layout passes
lvs, drc and routing, as a partial run shows (`runs/closure.rst`). Of the own checks, SLVT share,
utilization, chains, scan shift, MBIST through the TAP and the four-state reset pass; the clock check fails (skew 151.9 ps, insertion
372.7 ps at the slow corner). The picture is pass 6's GDS (`make gds-picture`), every layer in KLayout's
default colours, text hidden.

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

Each row names the run that gave its figure. "Pass 6" is the full `signoff run signoff/hjp.toml --record
--out build/signoff/p6 -j 8` (by `make signoff BUILD=build/p6 ECO_ROUNDS=0`) on the final layout of the flow
of commit 06cee9b with the RTL of commit 6c71bd2 (`runs/closure.rst`, `runs/excerpts/pass6_signoff.txt`),
and "own checks" the project's scripts on the same layout.

| Target | Limit | Result | From |
|---|---|---|---|
| Sustained probe rate (`bench_lines_per_cycle`) | at least 0.8 lines per cycle | 0.824 | sign-off bench `test=workload` on the RTL of 6c71bd2 (`build/signoff/rtl_d3`); pass 6's bench passes |
| Response pin to hop request pin (`bench_hop_cycles`) | at most 6 cycles | 4 | `test=latency`, same run |
| Mutants caught | 26 of 30 over all modules, 14 of 20 in control | 27 of 30, 19 of 20 | same run; pass 6's mutants check passes |
| Line and branch coverage | 90% each | 99.79% of lines, 99.57% of branches | RTL of 6c71bd2 (`build/signoff/rtl_d3`); pass 6 passes |
| Gate-level bench on the final netlist | passes | passes (24 runs) | pass 6 |
| Placed setup slack, func, slow corner, ideal clocks | within 5% of 943 ps (-47 ps) | -13.5 ps (pass 5: -54.6 ps), +4.9 ps after the tree's repair | pass 6, `4_place` and `5_1_cts` reports |
| Setup and hold in every mode, SS, TT and FF, with OCV | no negative slack | setup -48.0 ps at SS (40 endpoints, -0.59 ns in all); hold -52.2 ps at FF (44 endpoints, -0.30 ns), -19.0 ps at TT (2), -5.8 ps at SS (1, `scan_in[8]`); no ECO round ran | pass 6 |
| Slew, capacitance | Liberty's limits | 128 pins over 320 ps at SS (worst 866 ps), 90 at TT, 82 at FF; 2 capacitance pins (worst 54.31 fF against 46.08) | pass 6 |
| Insertion delay from the corner pin, every `clk` sink, each corner | at most 350 ps | 372.7 ps slow (missed), 309.4 ps fast | own clock check, pass 6 |
| Clock skew over every `clk` sink, each corner | at most 80 ps (60 planned) | 151.9 ps slow, 150.8 ps fast (missed; pass 5: 81.1 and 68.2 ps) | same |
| Longest scan chain over the shortest | at most 2% | 0.16% (625 and 624 flops, 16 chains, 1,386 lockup latches) | `make check-chains`, pass 6 |
| Scan shift through every chain | passes | passes, 364,477 checks | `make scan-shift-final`, pass 6 |
| Four-state reset simulation | no control output unknown | passes on the RTL and on the routed netlist | `make reset-x`, `make reset-x-final`, pass 6 |
| MBIST through the TAP on every macro | within 50,000 core cycles on the routed netlist | passes in 19,894 cycles | `make mbist-tap-final`, pass 6 |
| SLVT share of cells | at most 25% | 3.95% (2,543 of 64,422 cells) | `make check-slvt`, pass 6 |
| Starting utilization | 54% | 54.0% | floorplan |
| Outline | about 1.4:1, long edges north and south; die at most 32,621 um2 | core 208.386 x 149.040 um, die 212.706 x 153.360 um (32,620.6 um2), fixed at RTL freeze | floorplan |
| Placed instances | about 50,000 (estimate) | 69,177 before fill (2,547 HB hold buffers, 1,386 lockup latches); 62.3% utilization | pass 6 |
| Global-route overflow | none | none (28.51% of resources) | pass 6 |
| Routing and DRC | no marker | no router marker; the deck and the routing check fail on the patch shapes that the ECO stage's database lost (fixed in the flow, not rerun in full) | pass 6 |
| Clock-pin slew, port registers near the mean arrival | sign-off's clocks check | fails: port registers up to 100.8 ps off the mean at SS (limit 47.15, 164 of 1,634), clock-pin slew 96.3 ps at TT (limit 60), both at `responses.arrive_data` | pass 6 |
| Workload power | | 87.0 mW (sign-off's count; the SRAMs' share rests on typical-only models) | pass 6 |
| Static IR drop at workload power | at most 2.4% | VDD 2.31% (16.2 mV), VSS 1.77% (12.4 mV) | pass 6 |

## Open items and known weaknesses

Each has a row in `signoff/pending`; the figures are pass 6's.

- **Setup and hold.** Setup misses by up to 48.0 ps at SS (`contexts.free_valid[0]_reg` to
  `contexts.state[871]_reg`, 40 endpoints) and hold by up to 52.2 ps at FF (`contexts.state[593]_reg` to
  `contexts.octet_free[37]_reg`, 44 endpoints). No ECO round ran in pass 6: one round routes the whole design
  again (about 80 minutes). On pass 6's routed database an ECO round's repair took setup to +5.3 ps and hold
  to -9.2 ps with 108 hold buffers before its route, which was still running at landing.
- **Clock skew and insertion.** 151.9 ps of skew and 372.7 ps of insertion at the slow corner. The tree
  stage estimates 60.2 ps and 269.5 ps; the branch to the north-edge response registers grows by about
  100 ps once routed, and the gated refetch registers behind split gates run latest, as in pass 5. The
  skew is also the cause of the worst hold misses. A leaf balance by delay buffers was tried and taken out
  (`runs/closure.rst`).
- **Slew and capacitance.** 128 pins over 320 ps at SS (worst 866 ps), 2 capacitance pins. The global-route
  repair runs with a 20% slew margin, and without an ECO round nothing repairs the routed wires.
- **Lost patch shapes (fixed, not rerun in full).** The ECO stage wrote its database after extraction,
  which drops the router's patch shapes (122,005 RECT patches in the routed DEF, none after). The deck then
  found 17,786 V1 enclosure and 2,465 corner spacing markers, and lvs and the routing check failed. The flow
  now writes the database before extraction; on the same layout so written, lvs, drc and routing pass
(`runs/closure.rst`).
- **ECO reroute.** The router does not take an incremental job on a routed database here (over a million
  markers on untouched nets in two trials), so an ECO round routes every net again, each untouched net on the
  guides of its earlier route, and the clock nets with them.
- **Shift-mode SDC view.** OpenSTA passes no clock edge through a clock gate whose SE is held at 1, so the
  view's check counts 4,839 unconstrained endpoints in shift mode; sign-off's own timing of shift has none.
- **Lockup latches.** The rule picks 1,385 links (of 9,971), about 300 um2 of latches. It rests on the
  smallest link budget and a 99th-percentile margin, so a few links that it skips can still miss hold after
  routing; hold repair covers them.
- **Mutant survivors** (sign-off's draw on the final bench): a per-context skip bit of one context, the
  SRAM pattern check's reset value (cleared when a run starts, so unseen at the ports), a chip enable stuck
  at 1 (extra reads never used) and one arm of the parking room count (a parked line waits longer).
- **Coverage gaps**: the refetch phase's default arm (unreachable: six of eight codes used) and the reset
  synchronizer's `test_mode` bypass (reachable, not exercised by the bench, which ties `test_mode` low).
- **Duplicated code**: the four SRAM wrappers share their 14-line hook-up to `hjp_sram_port`, since each
  keeps its module name and ports; the four macro models are near copies, one per macro type.
- **Unscanned flops**: the TAP (asynchronous reset) and the reset synchronizers' first stages, 78 flops,
  stay out of the chains, as the specification's test section says.

## Release 1.0

Not made yet. The release is a `make signoff` from a clean checkout with `build/` empty, then `signoff run
signoff/hjp.toml --release` on the same build, both recorded in `runs/`. Pass 6 was built from synthesis
in `build/p6` rather than from an empty `build/`, ran no ECO round, and its layout lost the router's patch
shapes in the ECO stage (now fixed), so it is not the release build.

## Hand-off views

`make views` writes the views of the final database into `build/hjp/views/`, and `make check-views` reads
each one back in a consumer. `make signoff` runs both. None is committed.

| View | Files | Made by |
|---|---|---|
| GDS | `hjp.gds` with `hjp.gds.sha256`, the file that sign-off judged, each pin shape drawn on its metal | `scripts/stream_gds.sh` |
| LEF abstract | `hjp.lef`: the die's size, pins on M4 and M5 at their places, M1 to M7 obstructed, the M8 and M9 straps as VDD and VSS pins | `flow/handoff_abstract.tcl` |
| Liberty timing model | `hjp_SS.lib`, `hjp_TT.lib`, `hjp_FF.lib`, func mode, each from a session with only that corner's libraries; the SRAM arcs rest on typical-only models | `flow/handoff_timing.tcl` |
| Netlist | `hjp.v` without fill, decap or tap cells, and `hjp_pg.v` with supply pins for LVS | `flow/handoff_parasitics.tcl`, `flow/final.tcl` |
| SPEF | `hjp.spef`: the kit has one set of extraction rules, so one SPEF serves every corner | `flow/handoff_parasitics.tcl` |
| SDC | `hjp_func.sdc`, `hjp_shift.sdc`, `hjp_capture.sdc`, `hjp_mbist.sdc`, each self-contained | `flow/handoff_sdc.tcl` |
| Scan description | `hjp.stil` (STIL ScanStructures) and `hjp_scan.def` (DEF SCANCHAINS): the 16 chains with their lockup latches | `scripts/handoff_stil.tcl` |

## Documents

| Document | Contents |
|---|---|
| `doc/specification.rst` | The design, its sizes and margins, floorplan, clocking, test |
| `doc/interface.rst` | Ports, formats, registers, TAP and MBIST, resets, and what happens where requests meet |
| `doc/design_review.rst` | The review findings, their fixes and the runs that cover them |
| `doc/integration.rst` | Integration notes: outline and pins, clock entry and insertion delay, port budgets, resets, power, keep-outs, test hook-up |
| `doc/test.rst` | Test description: chains, shift and capture, TAP instructions, the MBIST sequence and which simulation covers each |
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
| `make ci` | The test command: `signoff run signoff/hjp.toml --only lock,design,bench,mutants,coverage`, the reference model's self-test, the reset X simulation, the flow through global placement with its checks and the floorplan check, and `signoff run --early` on the placed database (about 15 minutes) |
| `make` | RTL to GDS in `build/hjp/`: synthesis, floorplan, scan flops, power grid, placement, scan stitching, clock tree and repair, global route and repair, detailed route, ECO against extracted parasitics, fill, netlists, DEF and GDS; a stage reruns only when the contents of what it reads change |
| `make signoff` | `make`, then the full `signoff run signoff/hjp.toml --record` on the build's netlist and layout (it writes `runs/signoff.csv`), with the own checks below and the hand-off views and their checks beside it; it fails if any of them fails |
| `make views` | The hand-off views of the final database in `build/hjp/views/` (next section) |
| `make check-views` | A consumer check of each view: LEF against GDS and DEF, Liberty arcs against flat timing at the ports, each SDC read alone, the chains traced in the netlist |
| `make own-checks` | Clock insertion and skew over every `clk` sink at each corner, SLVT share, utilization by stage, scan chains traced against the chain file (`CHECK_DB`, default the final database) |
| `make scan-shift-final mbist-tap-final reset-x-final` | Gate-level scan shift through every chain, MBIST through the TAP, and the four-state reset simulation, on a database (`GLS_DB`, default the final one) |
| `make check-bumps`, `make bumps` | Compare or copy the bump feed points that the power grid writes and the sign-off configuration reads |
| `make count LANES=1` | Trial synthesis with the other lane count, in `build/hjp/lanes1/` |
| `make picture PICTURE_DB=... PICTURE_PNG=...` | A layout picture of a database (cells by kind) |
| `make gds-picture GDS_PNG=...` | A picture of the final GDS, every layer |
| `make model` | The two Murphi models with rumur (about four minutes; outside CI) |

`build/` may be a link to a cache folder; every result is rebuilt from the committed files.
