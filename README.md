# Anguilla-HJP

`hjp` is the hash-join probe engine of the DPU, one per 400 Gb/s port. It takes probe tuples from the
scan engine on a 256-bit AXI4-Stream, hashes each 64-bit key to a bucket of a hash table in remote
memory, reads the bucket's 64-byte lines through the NIC's RDMA engine with up to 512 probes in flight,
compares the key with the four slots of every line, follows the chain and streams (probe row ID, build
row ID) pairs to the DMA writer. It is one flat ASAP7 block on a 943 ps core clock with ten SRAM macros.

![Routed layout of pass 10, GDS](runs/layout_gds.png)

**Sign-off passes on a clean-checkout build; the own clock check does not, so the block is not yet a
finished hand-off.** Pass 10 (`runs/closure.rst`, "Pass 10: the clean-checkout build") is `make signoff
THREADS=14` in a fresh clone of commit 187eed6 with `build/` empty: synthesis to GDS, then the full
`signoff run signoff/hjp.toml --record` and the own checks. It gave **SIGNOFF PASS** at level `hjp`, 28
checks passed: setup +3.6 ps at SS and hold +5.3 ps at FF in every mode, no slew or capacitance pin over,
no routing marker. Its final DEF and netlist are byte for byte pass 9's, which was built from stages of
several commits, and every sign-off figure equals pass 9's. Of the own checks, the clock check misses its
skew limit at the slow corner by 1.4 ps (81.4 ps against 80; 60 planned), and the shift-mode SDC view
fails its consumer check as before; SLVT share, utilization, chains, scan shift, MBIST through the TAP,
the four-state reset, the bumps and the views pass. The open rows are in `signoff/pending` and below. The
commits after 187eed6 change records only (`runs/`, this file, `signoff/pending`). Release 1.0 (pass 7) is
described further down. The picture is pass 10's GDS (`scripts/gds_png.py`), every layer in KLayout's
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
| Mutants caught | 26 of 30 over all modules, 14 of 20 in control | 27 of 30, 19 of 20 | pass 10, mutants check |
| Line and branch coverage | 90% each | 99.79% of lines, 99.57% of branches | pass 10, coverage check |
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

- **Clock skew.** 81.4 ps at the slow corner by the own clock check (limit 80, 60 planned), from
  `responses.arrive_data[398]_reg` (early arrival 221.6 ps) to `refetch.group_marks[17]_reg` (late arrival
  303.0 ps). The check takes the latest late arrival less the earliest early one. The gap between a sink's
  early and late arrival (about 4.5%) is the kit's Liberty pin-capacitance ranges, whose low ends the timer
  takes for early arrivals: with the ranges taken out of a scratch copy of the Liberty the two are equal.
  The late sinks are the two branches behind `clknet_3_3_0_clk`, a net whose route runs 125 um round
  context-store bank 0 for 45 um of distance, which costs those 430 sinks 27 ps; with that net estimated
  straight the check would read 77.8 ps. Seven changes to the tree and global route stages were tried and
  none was kept (`runs/closure.rst`, "Clock skew: the latest branch" and "Clock skew: the early-late gap
  and the wire round the context store"). The three aimed at the detour each moved a detour onto another
  clock net that crosses a bank, or raised insertion; the least skew at global route, 80.1 ps against 83.2
  ps for pass 9's, came from widening the clock's layer range to M8, which put no clock wire on M8 but let
  261 signal nets onto it, and raised insertion to 335.6 ps. What limits the skew is the global route of
  the clock nets over the two context-store banks, where M6 is the only horizontal layer.
- **Setup margin.** Setup is met by 3.6 ps at SS, after two ECO rounds and the threshold-voltage swap.
  Much of what the repair fights is the nets that cross the two context-store banks on M6, the only
  horizontal layer over them: a global-route trial that let signal nets use M8 between the power straps
  met setup by +33.5 ps at global route, against -14.2 ps for pass 9's, with M8 given M7's capacitance in
  the estimates since the kit gives it none. It has not been routed in detail or extracted
  (`runs/closure.rst`, "Clock skew: the early-late gap and the wire round the context store").
- **The ECO stage still moves clock wires.** Its incremental routes changed the wires of 69 clock nets in
  pass 8, among them the trunk notch and the spacing markers of pass 8's routing check; the hold stage puts
  the route stage's wires back on them and holds the nine trunk nets during its own route
  (`flow/clock_wires.tcl`). The hold stage's route still moved 57 regular clock nets (leaves and gated
  branches), which the router keeps legal but which the ECO's extraction did not see; sign-off's timing is
  on the final wires. The same hold belongs in the ECO's route session when that stage is next run.
- **ECO estimates.** An ECO round's repair judges the nets that it routes again by placement estimates,
  and in pass 8 those routes came out longer in the crowded channels beside the context-store banks: the
  second round saw +10.8 ps and routed to -36.9 ps. The threshold-voltage swap stage, which changes no
  wire, closed setup after it. A third trial that would keep the ECO to such moves
  (`repair_timing -sequence vt_swap`) stopped with a segmentation fault.
- **Shift-mode SDC view.** OpenSTA passes no clock edge through a clock gate whose SE is held at 1, so the
  view's check counts 4,839 unconstrained endpoints in shift mode; sign-off's own timing of shift has none.
- **Lockup latches.** The rule picks 1,283 links (of 9,971) in pass 7, about 280 um2 of latches. It rests on the
  smallest link budget and a 99th-percentile margin, so a few links that it skips can still miss hold after
  routing; hold repair covers them.
- **Mutant survivors** (sign-off's draw on the final bench): a per-context skip bit of one context, the
  SRAM pattern check's reset value (cleared when a run starts, so unseen at the ports), a chip enable stuck
  at 1 (extra reads never used) and one arm of the parking room count (a parked line waits longer).
- **Coverage gaps**: the refetch phase's default arm (unreachable: six of eight codes used) and the reset
  synchronizer's `test_mode` bypass (reachable, not exercised by the bench, which ties `test_mode` low).
- **Duplicated code**: `flow/eco_procs.tcl` repeats five procedures of `flow/eco.tcl` for the stages after
  the ECO, `flow/hold_fix.tcl` repeats the ECO's locked legalization, and `flow/hold_fix.sh` its route
  retry loop, which the clock wires' hold and release steps (`flow/clock_wires.tcl`) wrap; `flow/eco.tcl` and `flow/eco.sh` are to share them once the ECO stage is run again, since any
  edit to them reruns the ECO. The four SRAM wrappers share their 14-line hook-up to `hjp_sram_port`, since each
  keeps its module name and ports; the four macro models are near copies, one per macro type.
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
| `make` | RTL to GDS in `build/hjp/`: synthesis, floorplan, scan flops, power grid, placement, scan stitching, clock tree and repair, global route and repair, detailed route, ECO rounds against extracted parasitics (only the nets they touch routed again), threshold-voltage swap, hold repair at the fast corner (its route with the clock trunks held and the route stage's clock wires put back), fill, netlists, DEF and GDS; a stage reruns only when the contents of what it reads change |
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
