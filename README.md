# Anguilla-HJP

`hjp` is the hash-join probe engine of the DPU, one per 400 Gb/s port. It takes probe tuples from the
scan engine on a 256-bit AXI4-Stream, hashes each 64-bit key to a bucket of a hash table in remote
memory, reads the bucket's 64-byte lines through the NIC's RDMA engine with up to 512 probes in flight,
compares the key with the four slots of every line, follows the chain and streams (probe row ID, build
row ID) pairs to the DMA writer. It is one flat ASAP7 block on a 943 ps core clock with ten SRAM macros.

![Routed layout of pass 10, GDS](runs/layout_gds.png)

**The block is not signed off.** The last full build, pass 10 (`runs/closure.rst`, "Pass 10: the
clean-checkout build"), is `make signoff THREADS=14` in a fresh clone of commit 187eed6 with `build/` empty.
It gave **SIGNOFF PASS** at level `hjp`, 28 checks passed: setup +3.6 ps at SS and hold +5.3 ps at FF in
every mode, no slew or capacitance pin over, no routing marker. Two of the own checks failed on it: the
clock check at the slow corner (skew 81.4 ps against 80; 60 planned) and the shift-mode SDC view's consumer
check. The other own checks pass (SLVT share, utilization, chains, scan shift, MBIST through the TAP, the
four-state reset, the bumps). The table below holds pass 10's figures.

Since pass 10 four changes have landed, each run on pass 10's stages but not yet in one full build
(`runs/closure.rst`, "Clock skew: gated registers and the early sinks" and the sections after it). The
global route stage now moves the clock tree's early sinks behind a buffer: on pass 10's tree the own
clock check then reads 67.0 ps at SS and 55.9 ps at FF on the routed layout, against 81.4 and 64.6 ps. The ECO and hold stages hold every clock wire through their
routes. The shift constraints hold `scan_en` at the scan flops, so the shift view times every register
and passes its check. The bench catches two more mutants. The open row is `clock-skew` in
`signoff/pending`, until a full build measures it. The picture is pass 10's GDS (`scripts/gds_png.py`), every
layer in KLayout's default colours, text hidden. Release 1.0 (pass 7) is described further down.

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

Each row names the run that gave its figure. "Pass 10" is `make signoff THREADS=14` in a clean checkout of
commit 187eed6 with `build/` empty, whose full `signoff run signoff/hjp.toml --record --out
build/signoff/hjp -j 8` wrote `runs/signoff.csv` (`runs/closure.rst`, `runs/excerpts/pass10_signoff.txt`);
its layout and every figure below equal pass 9's. "Pass 7" is the release 1.0 build from a clean checkout
of commit 666eb65 with `build/` empty; "own checks" are the project's scripts on the same layout, run by
the same `make signoff`.

| Target | Limit | Result | From |
|---|---|---|---|
| Sustained probe rate (`bench_lines_per_cycle`) | at least 0.8 lines per cycle | 0.824 | pass 10, sign-off bench `test=workload` |
| Response pin to hop request pin (`bench_hop_cycles`) | at most 6 cycles | 4 | pass 10, `test=latency` |
| Mutants caught | 26 of 30 over all modules, 14 of 20 in control | 27 of 30, 19 of 20 (28 of 30, 20 of 20 on the bench of commit d81047a) | pass 10, mutants check; `signoff run --only` on d81047a |
| Line and branch coverage | 90% each | 99.79% of lines, 99.57% of branches (99.79% of branches on d81047a) | pass 10, coverage check; `signoff run --only` on d81047a |
| Gate-level bench on the final netlist | passes | passes (24 runs) | pass 10, gatesim check |
| Placed setup slack, func, slow corner, ideal clocks | within 5% of 943 ps (-47 ps) | -13.5 ps, +5.6 ps after the tree's repair | pass 10 (as pass 7), `place` and `5_1_cts` reports |
| Setup and hold in every mode, SS, TT and FF, with OCV | no negative slack | met everywhere: setup +3.6 ps at SS, hold +5.3 ps at FF (+26.6 ps at SS, +14.8 ps at TT) | pass 10 |
| Slew, capacitance | Liberty's limits | no pin over at SS, TT or FF; every input port buffered | pass 10 |
| Insertion delay from the corner pin, every `clk` sink, each corner | at most 350 ps | 303.0 ps slow, 224.0 ps fast | own clock check, pass 10 |
| Clock skew over every `clk` sink, each corner | at most 80 ps (60 planned) | 81.4 ps slow (missed by 1.4 ps), 64.6 ps fast; the check takes the latest late arrival less the earliest early one (midway arrivals span 69.2 ps) | same |
| Clock-pin slew, port registers near the mean arrival | sign-off's clocks check | every item passes: port registers at most 36.6 ps off the mean at SS (limit 47.15), clock-pin slew 43.3 ps at TT (limit 60) | pass 10 |
| Longest scan chain over the shortest | at most 2% | 0.16% (625 and 624 flops, 16 chains, 1,284 lockup latches) | `make check-chains`, pass 10 |
| Scan shift through every chain | passes | passes, 361,213 checks | `make scan-shift-final`, pass 10 |
| Four-state reset simulation | no control output unknown | passes on the RTL and on the routed netlist | `make reset-x` (CI, commit 42e9a95), `make reset-x-final` (pass 10) |
| MBIST through the TAP on every macro | within 50,000 core cycles on the routed netlist | passes in 19,894 cycles | `make mbist-tap-final`, pass 10 |
| SLVT share of cells | at most 25% | 2.75% (1,750 of 63,717 cells) | `make check-slvt`, pass 10 |
| Starting utilization | 54% | 54.0% | floorplan |
| Outline | about 1.4:1, long edges north and south; die at most 32,621 um2 | core 208.386 x 149.040 um, die 212.706 x 153.360 um (32,620.6 um2), fixed at RTL freeze | floorplan; goals check passes |
| Placed instances | about 50,000 (estimate) | 68,472 before fill (1,867 HB hold buffers, 1,284 lockup latches); 62.08% utilization | pass 10 |
| Global-route overflow | none | none (28.53% of resources) | pass 10 (its global route guides equal pass 7's) |
| Routing and DRC | no marker | no router marker; routing, lvs and drc pass | pass 10 |
| Workload power | | 86.29 mW (sign-off's count; the SRAMs' share rests on typical-only models) | pass 10 |
| Static IR drop at workload power | at most 2.4% | VDD 1.62% (11.3 mV), VSS 1.77% (12.4 mV) | pass 10 |

## Open items and known weaknesses

No row of sign-off's checks is open in pass 10. The project's own targets that are missed have rows in
`signoff/pending`; the figures are pass 10's (equal to pass 9's) unless a bullet says otherwise.

- **Clock skew.** 81.4 ps at the slow corner by the own clock check in pass 10 (limit 80, 60 planned), the
  latest late arrival less the earliest early one. Read on pass 10's extraction, gated registers arrive
  23.3 ps after the ungated ones of their own leaf on average, since a clock gate stands in for a
  register while the tree is built, and the earliest sinks are many ungated registers on short branches
  (4,520 arrive early before 233 ps). The early-late gap of each sink (about 4.5%, the kit's Liberty
  pin-capacitance ranges) and a branch routed 125 um round context-store bank 0 add to it. Within the
  specification (signal routing on M1 to M7) eight changes to the tree and global route stages were tried
  and not kept, and one was kept: the global route stage moves every load whose earliest sink arrives more
  than 60 ps before the tree's latest behind a buffer of its driver's master, in two passes (commit
  260b45c). On pass 10's tree that reads 69.6 ps and 309.3 ps at SS at global route (83.2 and 305.9 ps
  before), 52.1 ps at FF, with setup +28.1 ps. Routed in detail from that global route, the check passes
  with its own extraction: 67.0 ps and 303.6 ps at SS, 55.9 ps and 225.1 ps at FF (7.0 ps over the 60 ps
  planned). The row stays open until a full build measures the final layout (`runs/closure.rst`, "Clock
  skew: gated registers and the early sinks").
- **Setup margin.** Setup is met by 3.6 ps at SS, after two ECO rounds and the threshold-voltage swap.
  Much of what the repair fights is the nets that cross the two context-store banks on M6, the only
  horizontal layer over them below M8. The specification keeps signal routing on M1 to M7, so M8 is not
  open to them.
- **Spacing beside held clock wires.** The ECO and hold stages hold every clock net through their routes
  (0 of 1,135 changed in a run on pass 10's route stage). The router keeps a net's wide-spacing rule only
  against shapes it may move, so new signal wires beside the 61 clock nets with a non-default rule keep
  the kit's minimum spacing from them: 17 such pairs in that run, 10 in pass 10's final layout, which
  passed sign-off. Their coupling is in the extraction.
- **ECO estimates.** An ECO round's repair judges the nets that it routes again by placement estimates,
  and in pass 8 those routes came out longer in the crowded channels beside the context-store banks: the
  second round saw +10.8 ps and routed to -36.9 ps. The threshold-voltage swap stage, which changes no
  wire, closed setup after it. A third trial that would keep the ECO to such moves
  (`repair_timing -sequence vt_swap`) stopped with a segmentation fault.
- **Lockup latches.** The rule picks 1,283 links (of 9,971) in pass 7, about 280 um2 of latches. It rests on the
  smallest link budget and a 99th-percentile margin, so a few links that it skips can still miss hold after
  routing; hold repair covers them.
- **Mutant survivors** (sign-off's draw on the bench of commit d81047a, run outside `make signoff`): 28 of 30
  caught, 20 of 20 in control. The bench's directed cases for the per-context skip bit and the parked
  partial beat catch survivors 1 and 93 of pass 10. Two survive, and no port, register or MBIST result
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
- **Coverage gap**: the refetch phase's default arm (unreachable: six of eight codes used). The reset
  synchronizer's `test_mode` bypass is now covered by the bench's `resets` run (branch coverage 99.79%,
  lines 99.79%, same run as the mutants).
- **Duplicated code**: the four SRAM wrappers share their 14-line hook-up to `hjp_sram_port`, since each
  keeps its module name and ports, and the four macro models are near copies, one per macro type. The
  ECO and hold stages share their steps in `flow/eco_procs.tcl` and `flow/eco_route.sh`.
- **Unscanned flops**: the TAP (asynchronous reset) and the reset synchronizers' first stages, 78 flops,
  stay out of the chains, as the specification's test section says.

## Release 1.0

Release 1.0 is the build of commit 666eb65, and it is not signed off.

- `make signoff THREADS=14` from a clean checkout with `build/` empty built pass 7 from synthesis to GDS
  (one ECO round) and ran the full sign-off with `--record` beside the own checks and the views:
  SIGNOFF FAIL, with the checks, figures and open rows above (`runs/closure.rst`, `runs/signoff.csv`,
  `runs/excerpts/pass7_signoff.txt`).
- `signoff run signoff/hjp.toml --release --out build/signoff/release -j 6` on the same build:
  SIGNOFF FAIL, 23 checks passed (the 22 above and `record`, 17 of 17 items); slack
  and electrical fail, since the release bars allow no open row, and lvs, drc, routing and clocks fail on
  the same stale rows (`runs/excerpts/release_1.0.txt`).
- Open rows at release: `hjp:slack`, `hjp:electrical`, `clock-skew`, `eco-route` and `views-sdc-shift`
  (`signoff/pending`). The rows `hjp:lvs`, `hjp:drc`, `hjp:routing` and `hjp:clocks` were removed after the
  run, since nothing failed under them.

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
| `make` | RTL to GDS in `build/hjp/`: synthesis, floorplan, scan flops, power grid, placement, scan stitching, clock tree and repair, global route with the clock tree's early sinks moved behind buffers, and repair, detailed route, ECO rounds against extracted parasitics (only the nets they touch routed again), threshold-voltage swap, hold repair at the fast corner (every clock net held through each of these routes), fill, netlists, DEF and GDS; a stage reruns only when the contents of what it reads change |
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
