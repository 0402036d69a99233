# Anguilla-HJP

`hjp` is the hash-join probe engine of the DPU, one per 400 Gb/s port. It takes probe tuples from the
scan engine on a 256-bit AXI4-Stream, hashes each 64-bit key to a bucket of a hash table in remote
memory, reads the bucket's 64-byte lines through the NIC's RDMA engine with up to 512 probes in flight,
compares the key with the four slots of every line, follows the chain and streams (probe row ID, build
row ID) pairs to the DMA writer. It is one flat ASAP7 block on a 943 ps core clock with ten SRAM macros.

![Routed layout of the release 1.1 build, GDS](runs/layout_gds.png)

## Release 1.2: not made

Release 1.2 is to bring the clock network's workload power from release 1.1's 17.88 mW back to at most
12.2 mW without giving back skew or margin. Its candidate, one uninterrupted `make signoff THREADS=14` of
commit 2d194bf in a clean checkout, sized the clock tree's last buffers and early-sink buffers at global
route: sign-off ends in **SIGNOFF PASS** (28 checks), the clock network draws 10.92 mW and the workload
85.09 mW, setup is +6.7 ps at SS and hold +5.8 ps at FF, but the own clock check reads **80.6 ps of skew
at SS, over the 80 ps limit**, and `make signoff` fails on it (`runs/closure.rst`, "Clock power" and
"Release 1.2 candidate build"). The sizing now runs only with `CLOCK_SIZING=1`; the default flow keeps
release 1.1's tree and was not rebuilt after the change. **Release 1.1 remains the released design**, and
`signoff/pending` lists the clock power item.

## Release 1.1

**Release 1.1 is signed off:** both sign-off runs below end in SIGNOFF PASS, and every own check passes.
Release 1.1 is tag `release-1.1`, the commit that records it; from 0f45606 it differs only in records,
documents and `signoff/pending`. Its build is `make signoff THREADS=14` in a fresh clone with `build/`
empty (`runs/closure.rst`, "Release 1.1: the clean-checkout build"): commit a30a249 from synthesis to
detailed route, then, after that build's ECO stage stopped on an OpenROAD error (GRT-0703), commit 0f45606
(which changes only the ECO's repair call) from the ECO stage to GDS in the same checkout and `build/`.
Make reruns a stage when the contents of its inputs change, so the stages that were kept are those that a
clean build of 0f45606 makes; one uninterrupted build of the tag has not been run.

- The full `signoff run signoff/hjp.toml --record --out build/signoff/hjp -j 8` of that `make signoff`:
  **SIGNOFF PASS** at level `hjp`, 28 checks passed (`runs/excerpts/release_1.1_signoff.txt`). Every own
  check of the same make passes: the clock check at both corners (insertion 304.3 ps and skew 67.0 ps at
  SS, 225.7 and 55.9 ps at FF), SLVT share, utilization, chains, scan shift, MBIST through the TAP, the
  four-state reset, the bumps, and each hand-off view's consumer check. `make signoff` exited with 0.
- `signoff run signoff/hjp.toml --release --out build/signoff/release -j 6` on the same build, in the
  checkout advanced to 9f7163a (the clock-skew row removed): **SIGNOFF PASS**, 29 checks passed, the 28
  above and `record`, whose 17 figures equal those that the `--record` run wrote to `runs/signoff.csv`
  (`runs/excerpts/release_1.1.txt`).
- Closed since release 1.0: clock skew (81.4 ps in pass 10, now 67.0 ps, by moving the tree's early sinks
  behind buffers at global route), the shift-mode SDC view (every register timed), the ECO's and hold
  stage's clock wires (held, 0 of 1,620 clock nets changed by any route), mutant survivors 1 and 93.
- Open: no row in `signoff/pending` (the bench has no open-item file). The skew is 7.0 ps over the 60 ps
  that the specification plans (limit 80). The known weaknesses are listed below.

The picture is the release 1.1 GDS (`scripts/gds_png.py`), every layer in KLayout's default colours, text
hidden. Release 1.0 is described further down.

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

Each row names the run that gave its figure. "Release 1.1" is the build above: its full `signoff run
signoff/hjp.toml --record --out build/signoff/hjp -j 8` wrote `runs/signoff.csv`, and "own checks" are the
project's scripts on the same layout, run by the same `make signoff`. "Pass 10" is the previous
clean-checkout build (commit 187eed6), given for comparison.

| Target | Limit | Result | From |
|---|---|---|---|
| Sustained probe rate (`bench_lines_per_cycle`) | at least 0.8 lines per cycle | 0.824 | release 1.1, sign-off bench `test=workload` |
| Response pin to hop request pin (`bench_hop_cycles`) | at most 6 cycles | 4 | release 1.1, `test=latency` |
| Mutants caught | 26 of 30 over all modules, 14 of 20 in control | 28 of 30, 20 of 20 (pass 10: 27 of 30, 19 of 20) | release 1.1, mutants check |
| Line and branch coverage | 90% each | 99.79% of lines, 99.79% of branches (pass 10: 99.57% of branches) | release 1.1, coverage check |
| Gate-level bench on the final netlist | passes | passes (24 runs) | release 1.1, gatesim check |
| Placed setup slack, func, slow corner, ideal clocks | within 5% of 943 ps (-47 ps) | -13.5 ps, +5.6 ps after the tree's repair (as pass 10) | release 1.1, `place` and `5_1_cts` reports |
| Setup and hold in every mode, SS, TT and FF, with OCV | no negative slack | met everywhere: setup +10.4 ps at SS (pass 10: +3.6), hold +5.1 ps at FF (+27.1 ps at SS, +13.1 ps at TT); shift setup +194.7 ps at SS | release 1.1 |
| Slew, capacitance | Liberty's limits | no pin over at SS, TT or FF; every input port buffered | release 1.1 |
| Insertion delay from the corner pin, every `clk` sink, each corner | at most 350 ps | 304.3 ps slow, 225.7 ps fast (pass 10: 303.0, 224.0) | own clock check, release 1.1 |
| Clock skew over every `clk` sink, each corner | at most 80 ps (60 planned) | 67.0 ps slow, 55.9 ps fast (pass 10: 81.4, 64.6); 7.0 ps over the planned 60 ps at SS. The check takes the latest late arrival less the earliest early one | same |
| Clock-pin slew, port registers near the mean arrival | sign-off's clocks check | every item passes: port registers at most 23.3 ps off the mean at SS (limit 47.15; pass 10: 36.6), clock-pin slew 34.9 ps at TT (limit 60) | release 1.1 |
| Longest scan chain over the shortest | at most 2% | 0.16% (625 and 624 flops, 16 chains, 1,284 lockup latches) | own checks, release 1.1 |
| Scan shift through every chain | passes | passes, 361,213 checks | `make scan-shift-final`, release 1.1 |
| Four-state reset simulation | no control output unknown | passes on the RTL and on the routed netlist (124,414 samples) | `make reset-x` (CI), `make reset-x-final` (release 1.1) |
| MBIST through the TAP on every macro | within 50,000 core cycles on the routed netlist | passes in 19,894 cycles | `make mbist-tap-final`, release 1.1 |
| SLVT share of cells | at most 25% | 3.67% (2,358 of 64,330 cells; pass 10: 2.75%) | own checks, release 1.1 |
| Starting utilization | 54% | 54.0% | floorplan |
| Outline | about 1.4:1, long edges north and south; die at most 32,621 um2 | core 208.386 x 149.040 um, die 212.706 x 153.360 um (32,620.6 um2), fixed at RTL freeze | floorplan; goals check passes |
| Placed instances | about 50,000 (estimate) | 69,085 before fill (1,980 HB hold buffers, 1,284 lockup latches); 62.61% utilization (pass 10: 68,472) | release 1.1 |
| Global-route overflow | none | none | release 1.1 |
| Routing and DRC | no marker | no router marker; routing, lvs and drc pass | release 1.1 |
| Workload power | | 91.93 mW (pass 10: 86.29 mW); the clock network's part is 17.88 mW, against 12.21 mW in release 1.0's run, and the SRAMs' 53.88 mW rests on typical-only models | release 1.1 |
| Static IR drop at workload power | at most 2.4% | VDD 1.65% (11.6 mV), VSS 1.78% (12.5 mV) (pass 10: 1.62%, 1.77%) | release 1.1 |

## Open items and known weaknesses

No row is open in `signoff/pending`: sign-off's checks pass in release 1.1, and so does every own target.
The weaknesses below stand; the figures are release 1.1's unless a bullet says otherwise.

- **Clock skew against the plan.** The own clock check reads 67.0 ps at SS and 55.9 ps at FF (limit 80
  ps), 7.0 ps over the 60 ps that the specification plans at SS. The global route stage moves every load
  whose earliest sink arrives more than 60 ps before the tree's latest behind a buffer, in two passes
  (6,762 and then 2,213 loads, behind 485 buffers, in this build). The latest sinks are the refetch group
  marks, as in pass 10. What is left was not broken down on this layout; on pass 10's extraction the
  spread inside single level-5 subtrees was 50 to 61 ps, and each sink's early and late arrivals differ by
  about 4.5% (the kit's Liberty pin-capacitance ranges) (`runs/closure.rst`, "Clock skew: gated registers
  and the early sinks").
- **Clock power.** The clock network draws 17.88 mW of the workload's 91.93 mW, against 12.21 mW in
  release 1.0's run, whose tree stage is the same; the sequential, combinational and SRAM parts are within
  0.1 mW of that run's. The early-sink buffers and their wires are the clock network's change since then.
  No power limit is set for the block.
- **Setup margin.** Setup is met by 10.4 ps at SS after two ECO rounds (the swap stage found no path under
  3.0 ps). Much of what the repair fights is the nets that cross the two context-store banks on M6, the
  only horizontal layer over them below M8. The specification keeps signal routing on M1 to M7.
- **ECO repair moves.** The ECO rounds repair setup without buffer removal (commit 0f45606). In the
  release 1.1 build's first try, `repair_timing` stopped with GRT-0703 ("No segment was found in the
  routing that connects to the pin position") after its first row. Removing a buffer joins the global
  routes of its two nets at its pins, where the router looks for a segment ending at each pin, and the
  routes of a routed database come from its guides, which need not end there. The message names no net,
  so which move failed was not confirmed; with the option both rounds ran through.
- **Spacing beside held clock wires.** The ECO and hold stages hold every clock net through their routes
  (0 of 1,620 changed by each of the three routes of release 1.1). The router keeps a net's wide-spacing
  rule only against shapes it may move, so new signal wires beside the clock nets with a non-default rule
  keep the kit's minimum spacing from them: 17 such pairs in a run on pass 10's route stage, 10 in pass
  10's final layout. They were not counted on the release 1.1 layout, which passed sign-off's routing and
  DRC checks. Their coupling is in the extraction.
- **ECO estimates.** An ECO round's repair judges the nets that it routes again by placement estimates.
  In release 1.1 round 1 repaired to +10.6 ps and routed to -2.0 ps; round 2 routed to +10.4 ps. In pass 8
  the second round saw +10.8 ps and routed to -36.9 ps, and the swap stage closed setup after it.
- **Lockup latches.** The rule picks 1,283 links (of 9,971) in pass 7, about 280 um2 of latches. It rests on the
  smallest link budget and a 99th-percentile margin, so a few links that it skips can still miss hold after
  routing; hold repair covers them.
- **Mutant survivors** (sign-off's draw in release 1.1): 28 of 30 caught, 20 of 20 in control. The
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
- **Coverage gap**: the refetch phase's default arm (unreachable: six of eight codes used). The reset
  synchronizer's `test_mode` bypass is covered by the bench's `resets` run (branch coverage 99.79%, lines
  99.79%, release 1.1).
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
