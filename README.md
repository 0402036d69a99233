# Anguilla-HJP

`hjp` is the hash-join probe engine of the DPU, one per 400 Gb/s port. It takes probe tuples from the
scan engine on a 256-bit AXI4-Stream, hashes each 64-bit key to a bucket of a hash table in remote
memory, reads the bucket's 64-byte lines through the NIC's RDMA engine with up to 512 probes in flight,
compares the key with the four slots of every line, follows the chain and streams (probe row ID, build
row ID) pairs to the DMA writer. It is one flat ASAP7 block on a 943 ps core clock with ten SRAM macros.

![Routed layout of the release 1.2 build, GDS](runs/layout_gds.png)

## Release 1.2

**Release 1.2 is signed off:** its sign-off run ends in SIGNOFF PASS and every own check passes. It mends
three faults of release 1.1. The register bridge now keeps `reg_ack` high until `reg_req` falls once an
access is acknowledged, and a core reset no longer withdraws it or has the access performed again. The TAP
takes the MBIST result on the synchronized rise of done alone, so a done seen one `tck` edge before busy
falls no longer loses it, and a status scan never shows busy with done or refused with busy. The shift
constraints leave `scan_en` free, so its paths into the SE pins are timed with the port's 4 ns budget. The
workload run now measures the rate at the envelope's round trip.

Release 1.2 is tag `release-1.2`, the commit that records it; from 1de6041 it differs only in records,
documents and `signoff/pending`. The build is `make gds THREADS=14` in a fresh clone of commit 4bad8a9 with `build/` empty, then `make
signoff THREADS=14` in the same checkout advanced to commit 1de6041, whose changes (bench, documents,
sign-off configuration, CI steps) touch no file that a stage reads (`runs/closure.rst`, "Release 1.2: the
clean-checkout build").

- The full `signoff run signoff/hjp.toml --record --out build/signoff/hjp -j 8` of that `make signoff`:
  **SIGNOFF PASS** at level `hjp`, 28 checks passed (`runs/excerpts/release_1.2_signoff.txt`), and
  `runs/signoff.csv` is its record. Every own check of the same make passes (clock check, SLVT share,
  utilization, chains, scan shift, MBIST through the TAP, the four-state reset, the bumps, and each
  hand-off view's consumer check), and `make signoff` exited with 0.
- An earlier sign-off run of the same build, in the checkout at 25ceba6, failed `crossings` on 2,264
  shift-mode reset crossings that free `scan_en` brings into the search; commit 1de6041 extends the reset
  bypass entries to shift.
- Not run: `signoff run --release` on this build.
- Open: the clock power row of `signoff/pending` (below).

Release 1.1 (tag `release-1.1`, commit 5d65c52) and release 1.0 (tag `release-1.0`, commit 666eb65) are
described in `runs/closure.rst`. Release 1.1's two sign-off runs ended in SIGNOFF PASS; release 1.0 is not
signed off.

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

Each row names the run that gave its figure. "Release 1.2" is the build above: its full `signoff run
signoff/hjp.toml --record --out build/signoff/hjp -j 8` wrote `runs/signoff.csv`, and "own checks" are the
project's scripts on the same layout, run by the same `make signoff`. Release 1.1's figures are given for
comparison.

| Target | Limit | Result | From |
|---|---|---|---|
| Sustained probe rate (`bench_lines_per_cycle`), at the envelope's mean round trip of 625 cycles (590 ns) | at least 0.8 lines per cycle | 0.8006 at a measured mean of 625.5 cycles (589.9 ns), window of 12,000 cycles from 25,000 after the first request, one-line chains in batches of 4,096 (free batch ends). At 600 ns (635.6 cycles) the rate is 0.789, **below the target at that round trip**. At 559 ns (592.7 cycles) it is 0.824 | release 1.2, sign-off bench `test=workload` |
| Response pin to hop request pin (`bench_hop_cycles`) | at most 6 cycles | 4 | release 1.2, `test=latency` |
| Mutants caught | 26 of 30 over all modules, 14 of 20 in control | 28 of 30, 20 of 20 (release 1.1: the same) | release 1.2, mutants check |
| Line and branch coverage | 90% each | 99.79% of lines, 99.79% of branches | release 1.2, coverage check |
| Gate-level bench on the final netlist | passes | passes (24 runs) | release 1.2, gatesim check |
| Placed setup slack, func, slow corner, ideal clocks | within 5% of 943 ps (-47 ps) | -33.4 ps, +5.3 ps after the tree's repair (release 1.1: -13.5, +5.6) | release 1.2, `place` and `5_1_cts` reports |
| Setup and hold in every mode, SS, TT and FF, with OCV | no negative slack | met everywhere: setup +13.3 ps at SS (release 1.1: +10.4), hold +5.3 ps at FF (+25.0 ps at SS, +13.2 ps at TT); shift setup +355.3 ps at SS, `scan_en` into the SE pins +3.68 ns | release 1.2 |
| Slew, capacitance | Liberty's limits | no pin over at SS, TT or FF; every input port buffered | release 1.2 |
| Insertion delay from the corner pin, every `clk` sink, each corner | at most 350 ps | 325.2 ps slow, 243.7 ps fast (release 1.1: 304.3, 225.7) | own clock check, release 1.2 |
| Clock skew over every `clk` sink, each corner | at most 80 ps (60 planned) | 75.8 ps slow, 66.8 ps fast (release 1.1: 67.0, 55.9); 15.8 ps over the planned 60 ps at SS. The check takes the latest late arrival less the earliest early one | same |
| Clock-pin slew, port registers near the mean arrival | sign-off's clocks check | every item passes: port registers at most 26.8 ps off the mean at SS in func (limit 47.15), clock-pin slew 50.2 ps at TT (limit 60) | release 1.2 |
| Longest scan chain over the shortest | at most 2% | 0.16% (625 and 624 flops, 16 chains, 1,352 lockup latches) | own checks, release 1.2 |
| Scan shift through every chain | passes | passes, 363,327 checks | `make scan-shift-final`, release 1.2 |
| Four-state reset simulation | no control output unknown | passes on the RTL and on the routed netlist (124,414 samples) | `make reset-x` (CI), `make reset-x-final` (release 1.2) |
| MBIST through the TAP on every macro | within 50,000 core cycles on the routed netlist | passes in 19,894 cycles | `make mbist-tap-final`, release 1.2 |
| SLVT share of cells | at most 25% | 3.84% (2,478 of 64,591 cells) | own checks, release 1.2 |
| Starting utilization | 54% | 54.0% | floorplan |
| Outline | about 1.4:1, long edges north and south; die at most 32,621 um2 | core 208.386 x 149.040 um, die 212.706 x 153.360 um (32,620.6 um2), fixed at RTL freeze | floorplan; goals check passes |
| Placed instances | about 50,000 (estimate) | 69,346 before fill (2,131 HB hold buffers, 1,352 lockup latches); 62.83% utilization (release 1.1: 69,085) | release 1.2 |
| Global-route overflow | none | none | release 1.2 |
| Routing and DRC | no marker | no router marker; routing, lvs and drc pass | release 1.2 |
| Workload power | | 94.81 mW (release 1.1: 91.93 mW); the clock network's part is 20.73 mW (17.88), and the SRAM figures rest on typical-only models | release 1.2; clock part from `make clock-report` |
| Static IR drop at workload power | at most 2.4% | VDD 1.79% (12.6 mV), VSS 1.78% (12.5 mV) (release 1.1: 1.65%, 1.78%) | release 1.2 |

## Open items and known weaknesses

One row is open in `signoff/pending`, the clock power. Sign-off's checks pass in release 1.2, and so does
every own target. The weaknesses below stand; the figures are release 1.2's unless a bullet says otherwise.

- **Clock power (open).** The clock network draws 20.73 mW of the workload's 94.81 mW (release 1.1: 17.88
  of 91.93 mW), against the 12.2 mW that the clock power work aims at. The 742 early-sink buffers draw
  11.07 mW of it: in this build both early-sink passes moved the same 7,120 loads, which stayed early behind
  one buffer, so they sit behind two. A rule that sizes the last buffers and early-sink buffers
  (`CLOCK_SIZING=1`, commit 2d194bf) drew 10.92 mW in its full build but read 80.6 ps of skew at SS, over
  the 80 ps limit, so the default flow does not run it (`runs/closure.rst`, "Clock power", "Release 1.2
  candidate build" and "Release 1.2: the clean-checkout build"). No power limit is set for the block.
- **Clock skew against the plan.** The own clock check reads 75.8 ps at SS and 66.8 ps at FF (limit 80
  ps), 15.8 ps over the 60 ps that the specification plans at SS. The global route stage moves every load
  whose earliest sink arrives more than 60 ps before the tree's latest behind a buffer, in two passes. The
  tree of this netlist spread 98.6 ps midway at SS before the passes and 65.8 ps after them. What is left
  was not broken down on this layout (`runs/closure.rst`, "Clock skew: gated registers and the early
  sinks").
- **Throughput margin.** The rate at the envelope's round trip is 0.8006 in the sign-off bench (seed 1)
  and 0.8018 to 0.8045 with seeds 2 to 5, under 0.005 over the target. At 600 ns it is 0.789, below 0.8
  (`runs/throughput_envelope.rst`). At the envelope only free batch ends keep 0.8: the specification
  (Batch ends) states the rate there for m x (c - 1) <= 1 and batches of at least 512 + 560 x c lines,
  where c is a batch's last chain and m the next batch's pairs per line. A batch end that holds ingest
  (m x (c - 1) >= 1.6) is covered only up to the workload's 557 ns, with at least 13.6 lines of batch
  for each cycle of hold and second reads (19,800 lines for c = 4 and m = 1), and 1 < m x (c - 1) < 1.6
  has no stated rate. The bounds take single round trips within 50 cycles of their mean. They are
  derived from the loop model; no project run measures them at their batch lengths.
- **Setup margin.** Setup is met by 13.3 ps at SS after two ECO rounds (the swap stage found no path under
  3.0 ps). Much of what the repair fights is the nets that cross the two context-store banks on M6, the
  only horizontal layer over them below M8. The specification keeps signal routing on M1 to M7.
- **ECO repair moves.** The ECO rounds repair setup without buffer removal (commit 0f45606). In the
  release 1.1 build's first try, `repair_timing` stopped with GRT-0703 ("No segment was found in the
  routing that connects to the pin position") after its first row. Removing a buffer joins the global
  routes of its two nets at its pins, where the router looks for a segment ending at each pin, and the
  routes of a routed database come from its guides, which need not end there. The message names no net,
  so which move failed was not confirmed; with the option both rounds ran through.
- **Spacing beside held clock wires.** The ECO and hold stages hold every clock net through their routes
  (every one of the 1,875 clock nets kept the route stage's wires in release 1.2). The router keeps a net's wide-spacing
  rule only against shapes it may move, so new signal wires beside the clock nets with a non-default rule
  keep the kit's minimum spacing from them: 17 such pairs in a run on pass 10's route stage, 10 in pass
  10's final layout. They were not counted on the release 1.1 and 1.2 layouts, which passed sign-off's routing and
  DRC checks. Their coupling is in the extraction.
- **ECO estimates.** An ECO round's repair judges the nets that it routes again by placement estimates.
  In release 1.2 round 1 repaired to +10.4 ps and routed to -24.5 ps; round 2 routed to +13.3 ps. In pass 8
  the second round saw +10.8 ps and routed to -36.9 ps, and the swap stage closed setup after it.
- **Lockup latches.** The rule picks 1,283 links (of 9,971) in pass 7, about 280 um2 of latches. It rests on the
  smallest link budget and a 99th-percentile margin, so a few links that it skips can still miss hold after
  routing; hold repair covers them.
- **Mutant survivors** (sign-off's draw in releases 1.1 and 1.2): 28 of 30 caught, 20 of 20 in control. The
  bench's directed cases for the per-context skip bit and the parked partial beat catch survivors 1 and 93
  of pass 10. Two survive, and no port, register or MBIST result
  can see either:
  - The SRAM pattern check's reset value (`rtl/hjp_sram_port.sv`, request queue macro 0). Inverted, it
    can set macro 0's sticky fail bit in the first cycle after a core reset. Only the MBIST sequencer
    reads that bit, when a run finishes, and every run begins with a start whose clear resets every fail
    bit two cycles later, while no start can be taken in the first cycle after a reset. With the mutant
    applied by hand the bit was set after 43 of the 45 core resets of the `resets` run, and a reset in
    the middle of a request-queue drain followed by a full March C- run still read all ten fail bits
    clear.
  - A chip enable stuck at 1 (context bank 0). The bank then also reads in every idle cycle. Both users
    of its read data take it in the cycle after their own read, writes still need the write enable, and
    the words that MBIST's broadcast writes then change are rewritten before they are next read. With
    the mutant applied by hand every bench run and MBIST runs with a fault injected in each macro type
    passed; one MBIST run made 77,865 extra reads.
- **Register bridge over a core reset.** If the core performs an access but the reset clears its answer
  before the register side sees it, the access is performed again after the reset and acknowledged once;
  the reset has cleared the first write, so the initiator sees the result of an access held over the
  reset. The bench's `resets` run covers writes at four phases of the core period and every core cycle of
  the handshake; finer phases, reads held high across a reset, and a register-port reset during these cases
  are not covered (`runs/bridge_tap_tests.rst`).
- **TAP status unit test.** `make tap-status` models the crossings' skew as 100 ps around a `tck` edge,
  with no metastability and without the sequencer.
- **Coverage gap**: the refetch phase's default arm (unreachable: six of eight codes used). The reset
  synchronizer's `test_mode` bypass is covered by the bench's `resets` run (branch coverage 99.79%, lines
  99.79%, release 1.2).
- **Duplicated code**: the four SRAM wrappers share their 14-line hook-up to `hjp_sram_port`, since each
  keeps its module name and ports, and the four macro models are near copies, one per macro type. The TAP
  status unit test and the gate-level MBIST bench each carry their own TAP scan tasks (IR and DR scans),
  the same 14 lines in two benches that are built apart. The
  ECO and hold stages share their steps in `flow/eco_procs.tcl` and `flow/eco_route.sh`.
- **Unscanned flops**: the TAP (asynchronous reset) and the reset synchronizers' first stages, 78 flops,
  stay out of the chains, as the specification's test section says.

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
| `tb/` | The self-checking top-level testbench (`hjp_tb`) |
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
| `make ci` | The test command: `signoff run signoff/hjp.toml --only lock,design,bench,mutants,coverage`, the reference model's self-test, the reset X simulation, the TAP status unit test (`make tap-status`), the flow through global placement with its checks and the floorplan check, and `signoff run --early` on the placed database (about 15 minutes) |
| `make` | RTL to GDS in `build/hjp/`: synthesis, floorplan, scan flops, power grid, placement, scan stitching, clock tree and repair, global route with the clock tree's early sinks moved behind buffers, and repair, detailed route, ECO rounds against extracted parasitics (only the nets they touch routed again), threshold-voltage swap, hold repair at the fast corner (every clock net held through each of these routes), fill, netlists, DEF and GDS; a stage reruns only when the contents of what it reads change |
| `make signoff` | `make`, then the full `signoff run signoff/hjp.toml --record` on the build's netlist and layout (it writes `runs/signoff.csv`), with the own checks below and the hand-off views and their checks beside it; it fails if any of them fails |
| `make views` | The hand-off views of the final database in `build/hjp/views/` (next section) |
| `make check-views` | A consumer check of each view: LEF against GDS and DEF, Liberty arcs against flat timing at the ports, each SDC read alone, the chains traced in the netlist |
| `make own-checks` | Clock insertion and skew over every `clk` sink at each corner, SLVT share, utilization by stage, scan chains traced against the chain file (`CHECK_DB`, default the final database) |
| `make tap-status` | Unit test of the TAP's MBIST status crossing: done, busy and refused changing one `tck` edge apart, read through status scans (Verilator) |
| `make scan-shift-final mbist-tap-final reset-x-final` | Gate-level scan shift through every chain, MBIST through the TAP, and the four-state reset simulation, on a database (`GLS_DB`, default the final one) |
| `make check-bumps`, `make bumps` | Compare or copy the bump feed points that the power grid writes and the sign-off configuration reads |
| `make count LANES=1` | Trial synthesis with the other lane count, in `build/hjp/lanes1/` |
| `make picture PICTURE_DB=... PICTURE_PNG=...` | A layout picture of a database (cells by kind) |
| `make gds-picture GDS_PNG=...` | A picture of the final GDS, every layer |
| `make model` | The two Murphi models with rumur (about four minutes; outside CI) |

`build/` may be a link to a cache folder; every result is rebuilt from the committed files.
