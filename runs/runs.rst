Runs
====

Every run that decided something, newest last. WNS and TNS are setup slack in func mode at the slow corner
(SS, 0.63 V, 100 C) with 5% derates, uncertainty, scan flops and clock gates; ideal clocks before the tree.
Hold is the worst hold slack at the fast corner (FF, 0.77 V, 0 C) after the tree. Figures after the tree
use estimated parasitics (placement or global route, as the row says), with the flow's constraints, until
pass 4, whose figures are from extracted parasitics of the routed layout.

.. list-table::
   :header-rows: 1

   * - Run
     - Commit
     - Stage reached
     - WNS (ps)
     - TNS (ns)
     - Hold (ps)
     - Overflow
     - DRC
     - Instances
     - Cell area (um2)
     - Record
   * - First full placement, two lanes, core units unfinished
     - before fe376f0
     - placement
     - -681.7
     - -1798.8
     - not run
     - not run
     - not run
     - 89,564
     - 9,094
     - `first_placements.rst`
   * - Third placement, two lanes, core units nearly final
     - before fe376f0
     - early clock tree
     - -279.1
     - -58.6
     - -180.1 after the tree
     - not run
     - not run
     - 85,101
     - 8,667
     - `first_placements.rst`
   * - Lane count
     - fe376f0
     - synthesis
     - 
     - 
     - 
     - 
     - 
     - 52,994 / 62,004 cells
     - 7,041 / 8,448
     - `lanes_count.rst`
   * - First placement, one lane
     - fe376f0 with LANES = 1
     - early clock tree
     - -44.0
     - -1.6
     - not run (tree: 335.5 ps insertion, 52.5 ps skew)
     - not run
     - not run
     - 72,176
     - 7,267
     - `trial_netlist.rst`
   * - Trial netlist, one lane
     - 21900db
     - early clock tree, scan stitched
     - -11.0
     - -0.05
     - -61.7 after the tree, no repair
     - not run
     - not run
     - 72,417
     - 7,304
     - `trial_netlist.rst`
   * - Clock tree trials A to J
     - 21900db, 13a03ef
     - tree, some to global route
     - 
     - 
     - 
     - 0 (global route)
     - 
     - 
     - 
     - `clock_tree.rst`
   * - Pass 1: trial D tree, repair, global route, detailed route
     - 13a03ef RTL, flow of 936ae1b
     - detailed route, stopped twice (33 markers stuck; then a clock fault found)
     - -25.0 at global route
     - -0.07
     - -29.1 at global route
     - 0
     - 33 (first attempt, iteration 11)
     - 73,510
     - 
     - `first_full_pass.rst`
   * - Pass 2: trial J tree, 15 ps hold margin
     - 13a03ef RTL, flow of 51664e4
     - global route
     - -675.6
     - -31.3
     - -276.8
     - 0
     - not run
     - 74,571
     - 
     - `first_full_pass.rst`
   * - Pass 3: the committed flow, 10 ps hold margin
     - 13a03ef RTL, flow of e4140c8
     - global route repair (stopped at landing in the incremental route)
     - +5.1 (before hold repair)
     - 0
     - -13.0
     - 0
     - 
     - 69,745
     - 
     - `first_full_pass.rst`
   * - Pass 4: HB delay cells for hold, reroute from scratch after the global-route repair; routed layout
       without the ECO
     - 13a03ef RTL, flow of a25e2cf
     - GDS; full sign-off run (``build/signoff/pass4raw``): 22 checks pass, slack, electrical, clocks, ir,
       routing, drc and record fail
     - -170.2 (sign-off, func SS, functional); -665.9 on a scan crossing
     - -29.4 (714 endpoints at SS, 2 of them scan crossings)
     - -23.4 (sign-off, FF)
     - 0
     - 2 router markers, 6 deck findings
     - 67,890
     - 9,297
     - `first_full_pass.rst`
   * - Pass 4 with the ECO (repair against extraction, whole design rerouted)
     - 13a03ef RTL, flow of e19dd76
     - GDS
     - -86.5 (own extraction)
     - -4.7
     - -7.1 (own extraction)
     - 0
     - 2 router markers
     - 67,961
     - 
     - `first_full_pass.rst`
   * - Full sign-off run with ``--record`` on pass 4's ECO layout
     - 13a03ef RTL, commit 0f515f9
     - full sign-off run (``build/signoff/pass4eco``): 23 checks pass, slack, electrical, clocks, ir and
       routing open, record failed on its stale pending row
     - -669.3 (scan crossing); -86.5 functional
     - -5.7 (211 endpoints)
     - -7.5
     - 0
     - 2 router markers; the deck passes
     - 67,961
     - 9,305
     - `first_full_pass.rst`
   * - Pass 5: staging gap, trunk at triple width, scan crossings bounded, denser M7 to M9 straps, slew
       margin; final layout after the ECO
     - 13a03ef RTL, flow of 1d164a7
     - GDS; full sign-off run with ``--record`` (``build/signoff/hjp``): 23 checks pass, clocks, ir and
       routing pass every item (their stale pending rows then removed), slack and electrical open
     - -147.8 (sign-off, func SS; -125.7 before the ECO)
     - -1.9 (50 endpoints; -14.0 before the ECO)
     - -13.6 (sign-off, FF)
     - 0
     - none: no router marker, the deck passes
     - 67,747
     - 9,280
     - `first_full_pass.rst`
   * - Pass 6: RTL after freeze, HB cells for hold only, repaired global routes kept with measured margins,
       lockup latches by skew, ECO stage on the earlier guides; no ECO round (``ECO_ROUNDS=0``)
     - RTL of 6c71bd2, flow of 06cee9b
     - GDS; full sign-off run with ``--record`` (``build/signoff/p6``): 22 checks pass, slack and electrical
       open, clocks fails at the north-edge response registers, lvs, drc and routing fail on the patch
       shapes that the ECO stage's database lost
     - -48.0 (sign-off, func SS); -13.5 placed, ideal clocks
     - -0.59 (40 endpoints)
     - -52.2 (sign-off, FF)
     - 0
     - none from the router; 20,251 deck markers from the lost patches
     - 69,177
     - 19,351 (flow's count)
     - `closure.rst`
   * - Pass 6's routed layout with its database written before extraction (``build/p6fix``)
     - flow of the commit after 06cee9b
     - ``signoff run --only lvs,drc,routing`` (``build/signoff/p6fix``)
     - 
     - 
     - 
     - 
     - lvs, routing and drc pass
     - 69,177
     - 
     - `closure.rst`
   * - Pass 6's flow with one ECO round, from an empty build; stopped in detailed routing for the clock
       change below
     - dc83a2b
     - global route; its placement, tree and global route repeat pass 6's figures exactly (skew 145.4 ps,
       WNS -70.8 ps, worst hold -50.6 ps after repair)
     - -70.8 (global route)
     - -0.44
     - -50.6 (global route)
     - 0
     - not run
     - 69,177
     - 
     - `closure.rst`
   * - Clock trials on pass 6's placement: branch buffers moved to the middle of their sinks, every one
       over 10 um / only those of four sinks or more
     - 551a89f (the second)
     - tree and global route without repair (``build`` folders outside the checkout)
     - 
     - 
     - 
     - 
     - not run
     - 
     - 
     - `closure.rst`: skew 123.7 / 68.9 ps slow at global route against 145.5
   * - Pass 7, release 1.0 build: branch buffers moved to their sinks, one ECO round; ``make signoff``
       from a clean checkout with ``build/`` empty
     - 666eb65
     - GDS; full sign-off run with ``--record`` (``build/signoff/hjp``): 22 checks pass, slack and
       electrical open, lvs, drc, routing and clocks fail only on their stale pending rows; the release
       run beside it (``--release``)
     - -24.6 (sign-off, func SS; -44.1 before the ECO)
     - -0.05 (4 endpoints)
     - -0.8 (sign-off, FF)
     - 0
     - none: no router marker, the deck passes
     - 68,414
     - 9,677.6 (sign-off's count)
     - `closure.rst`
   * - ECO trial on pass 7's routed database: incremental round, repair on the extraction with placement
       estimates for the changed nets, detailed route of the 277 touched nets alone
     - 3791a0b (before its slew and port steps)
     - ECO round 1 (a folder outside the checkout)
     - -26.3 (extracted; estimate +10.0)
     - -0.06
     - +5.4
     - 
     - no router marker
     - 68,416
     - 
     - `closure.rst`
   * - Tree trials on pass 7's tree database: gates fed from their leaf's input, a buffer for each leaf's
       gates, larger gates, gates moved to earlier leaves
     - 3791a0b (scripts outside the checkout)
     - tree, placement parasitics
     - 
     - 
     - 
     - 
     - not run
     - 
     - 
     - `closure.rst`: skew 104.6 / 73.0 / 62.7 and 68.8 / 76.0 ps slow against 62.0
   * - Pass 8: pass 7's route, two incremental ECO rounds (slew splits, port buffers), threshold-voltage
       swap; ``make signoff THREADS=14``
     - be6eef0
     - GDS; full sign-off run with ``--record``: 25 checks pass, routing fails (5 M6 spacing markers beside
       the clock trunk), electrical only on its stale row, slack open (hold)
     - +3.5 (sign-off, SS; -44.1 before the ECO, -27.9 and -36.9 after its rounds)
     - 0
     - -1.7 (sign-off, FF)
     - 0
     - 5 sign-off routing markers; the deck passes
     - 68,428
     - 9,685.9 (sign-off's count)
     - `closure.rst`
   * - Hold stage, first form, on pass 8's swapped database: every clock net held as special wires
       during the route
     - 9e2e067
     - route stopped in its second iteration (1,757 markers after the first, 1,650 at 40% of the
       second)
     - 
     - 
     - +5.3 (repair session, FF)
     - 
     - not finished
     - 
     - 
     - `closure.rst`
   * - Pass 9: pass 8's stages to the swap stage, hold stage (margin 5 ps, route stage's clock wires
       put back, trunks held), final; ``make gds`` and ``make signoff THREADS=14``
     - 3b5c14b (repair, route), af44860 (release step by hand, final, GDS), b7c0aa8 (sign-off)
     - GDS; full sign-off run with ``--record``: SIGNOFF PASS, 28 checks (a first run, stopped, failed
       slack and routing only on their stale rows); own clock check 81.4 ps slow
     - +3.6 (sign-off, SS)
     - 0
     - +5.3 (sign-off, FF; -7.6 before the hold stage)
     - 0
     - none (router: none after 6 iterations)
     - 68,472
     - 9,690.4 (sign-off's count)
     - `closure.rst`
   * - Pass 9 again: pass 8's stages to the swap stage, hold stage and final in a fresh checkout;
       ``make gds THREADS=14``
     - 586ca98
     - GDS; final DEF and netlist equal to pass 9's, GDS equal but for its date records (no sign-off run)
     - 
     - 
     - +5.3 (repair session, FF)
     - 
     - none (router)
     - 68,472
     - 
     - `closure.rst`
   * - Skew trials on pass 9's stages, judged at global route: branch buffers moved to a driver on their
       side of a macro; the trunk rule on the level-3 nets; the clock's layer range to M8
     - 187eed6 with the patches of ``runs/trials/`` (``build`` folders outside the checkout)
     - global route after repair
     - -59.0 / -74.4 / +34.0 (global route)
     - -0.27 / -0.26 / 0
     - +9.5 / +7.8 / +9.4 (global route)
     - 
     - not run
     - 
     - 
     - `closure.rst`: own check's skew 89.4 / 83.1 / 80.1 ps slow against 83.2 at pass 9's global route
   * - Signal nets allowed on M8 (M8 given M7's capacitance in the estimates), global route stage on pass
       9's tree
     - 669ead3 with ``runs/trials/signal_m8.patch`` (a ``build`` folder outside the checkout)
     - global route after repair
     - +33.5 (global route)
     - 0
     - +7.9 (global route)
     - 0
     - not run
     - 67,702
     - 
     - `closure.rst`: own check's skew 84.5 ps slow; setup lead, not routed
   * - Pass 10: ``make signoff THREADS=14`` in a clean checkout with ``build/`` empty
     - 187eed6
     - GDS; full sign-off run with ``--record``: SIGNOFF PASS, 28 checks; final DEF and netlist byte for
       byte pass 9's; own clock check 81.4 ps slow
     - +3.6 (sign-off, SS)
     - 0
     - +5.3 (sign-off, FF)
     - 0
     - none (router: none after the hold stage's second try)
     - 68,472
     - 9,690.4 (sign-off's count)
     - `closure.rst`
   * - Skew trials on pass 10's stages: clock gates one level up (tree stage); twice the spacing on the
       nets below the trunk; branch buffers moved clear of the macros (tree stage)
     - 9329060 with the patches of ``runs/trials/`` (``build`` folders outside the checkout)
     - tree stage / global route after repair / global route after repair
     - not run / -0.9 / -269.0 (global route)
     - not run / -0.001 / -5.2
     - not run / +8.2 / -10.2 (global route)
     - not run / 0 / 0
     - not run
     - not run / 68,154 / 68,755
     -
     - `closure.rst`, "Clock skew: gated registers and the early sinks": own check's skew 100.0 midway at
       the tree stage / 83.2 / 121.3 ps slow against 83.2 at pass 10's global route
   * - Early sinks moved behind a buffer at global route, one pass without the SRAMs, then two passes with
       them (kept)
     - 9329060 with the change, then 260b45c's (``build`` folders outside the checkout)
     - global route after repair
     - +20.0 / +28.1 (global route)
     - 0 / 0
     - +7.6 / +10.0 (global route)
     - 0
     - not run
     - 68,768 / 68,901
     -
     - `closure.rst`: own check's skew 73.5 / 69.6 ps slow, insertion 308.2 / 309.3 ps
   * - ECO, swap and hold stages of e1ba41b on pass 10's route stage, 10 threads
     - e1ba41b (``build`` folder outside the checkout)
     - hold stage
     - +1.1 (own extraction, SS, after the hold stage)
     -
     - +5.1 (own extraction, FF)
     - 
     - none (router, each of three routes)
     - 
     -
     - `closure.rst`, "The ECO and hold stages hold every clock wire": 0 of 1,135 clock nets changed per route
   * - Early sinks moved (two passes), detailed route of the trial build, own clock check on its extraction
     - 9329060 with 260b45c's procedures (a ``build`` folder outside the checkout)
     - detailed route
     - not run
     - not run
     - not run
     - 0
     - none (router)
     - 
     -
     - `closure.rst`: own check's skew 67.0 ps slow, 55.9 ps fast; insertion 303.6 / 225.1 ps; passes
   * - Release 1.1: ``make signoff THREADS=14`` in a clean checkout with ``build/`` empty (resumed from the
       ECO stage after its first try stopped with GRT-0703), then ``signoff run --release``
     - a30a249 (to detailed route), 0f45606 (ECO to GDS, sign-off), 9f7163a (release run)
     - GDS; full sign-off run with ``--record``: SIGNOFF PASS, 28 checks; every own check passes (own
       clock check 67.0 ps slow, 55.9 ps fast); release run: SIGNOFF PASS, 29 checks
     - +10.4 (sign-off, SS)
     - 0
     - +5.1 (sign-off, FF)
     - 0 (28.53% of resources)
     - none (router, sign-off's drc)
     - 69,085
     - 9,855.5 (sign-off's count)
     - `closure.rst`, "Release 1.1: the clean-checkout build"
   * - Release 1.2 candidate: ``make signoff THREADS=14`` in a clean checkout with ``build/`` empty
     - 2d194bf
     - GDS; full sign-off run with ``--record``: SIGNOFF PASS, 28 checks; own clock check fails at SS
       (skew 80.6 ps, limit 80); clock network 10.92 mW
     - +6.7 (sign-off, SS)
     - 0
     - +5.8 (sign-off, FF)
     - 0
     - none (router, sign-off's drc)
     - 69,126
     - 
     - `closure.rst`, "Release 1.2 candidate build"
   * - Release 1.2: ``make gds THREADS=14`` in a clean checkout with ``build/`` empty, then ``make signoff
       THREADS=14`` in the same checkout advanced to the sign-off configuration's fix
     - 4bad8a9 (to GDS), 1de6041 (sign-off)
     - GDS; full sign-off run with ``--record``: SIGNOFF PASS, 28 checks; every own check passes (own clock
       check 75.8 ps slow, 66.8 ps fast); a first sign-off run at 25ceba6 failed crossings in shift
     - +13.3 (sign-off, SS)
     - 0
     - +5.3 (sign-off, FF)
     - 0
     - none (router, sign-off's drc)
     - 69,346
     - 9,923.3 (sign-off's count)
     - `closure.rst`, "Release 1.2: the clean-checkout build"
