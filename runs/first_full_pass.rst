First full passes
=================

The RTL of commit 13a03ef (frozen), synthesized, placed and stitched once (``make stitch``, 8 threads):
53,105 cells after synthesis, 16 chains of 615 or 616 flops (imbalance 0.16%) with one lockup latch.
Placed with ideal clocks, func at the slow corner: WNS -40.2 ps, TNS -732 ps, all on the 48-bit
counters' increment and the issue stage's ready; the repair after the tree clears them.

Pass 1
------

The tree stage of commit 936ae1b (trial D in the clock tree trials: gate outputs detached during the tree,
SRAMs hung on leaves), then global route, detailed route, fill and GDS, in ``build/pass1`` from the global
route on.

.. list-table::
   :header-rows: 1

   * - Stage
     - Figures
   * - Tree and repair (``5_1_cts``)
     - Tree, placement parasitics: skew 98.5 ps slow, 80.5 ps fast; insertion 307.8 ps. After repair: WNS
       +4.4 ps, worst hold +7.8 ps; 436 buffers on 22 high-fanout nets (``scan_en`` among them), 2,694 hold
       buffers at a 10 ps margin
   * - Global route (``5_2_grt``)
     - No overflow (27.8% of the resources used), 745,977 um. After repair with the routed parasitics: WNS
       -25.0 ps, TNS -66.9 ps (context store write address, refetch epoch), worst hold -29.1 ps on scan
       inputs; the hold repair stopped after 231 buffers (RSZ-0064). 73,510 instances
   * - Detailed route, first attempt
     - 20,839 markers after the first iteration, 33 from the seventh on: 30 Rect Only on the trunk net's
       double-width M5 wires at vias, 3 metal spacing. Each later iteration took about 8 minutes, and the
       run was stopped at the eleventh after 2 h 6 min, with no database written
   * - Detailed route, second attempt
     - The trunk rule narrowed to the default width below M6, at most 20 iterations, 14 threads
       (commit e25139f): 29,104 markers after the first iteration (22 minutes), about 5,000 a third of
       the way into the third. Stopped there once the finding below made the layout worthless for sign-off
   * - Own checks on the global-route database (its netlist is the final one less fill)
     - SLVT share 2.24% (1,540 of 68,766 cells): passes. Chains: 16, longest 616, shortest 615 (0.16%),
       but chain 15 and others pass through registers whose clock traces to no port. Scan shift: 73,798 of
       315,921 checks fail with unknown values. Clock (placement parasitics): skew 184.4 ps slow and 162.0 ps
       fast, insertion 396.0 ps slow
   * - Finding
     - Trial D's tree is wrong, not only slow. With the gates' outputs detached during tree synthesis, the
       tree builder still buffered the gated nets, which then had no driver; reconnecting each gate to its
       old net left some gated registers (``packer.held`` among them) on nets that nothing drives. The
       chain check and the scan shift simulation both catch it. Pass 1's layout is therefore not a candidate
       for sign-off, and its route, fill and GDS were not finished. Trial J's database (pass 2) passes
       the chain check: every register's clock traces to ``clk``.

Pass 2
------

The tree stage of commit 51664e4 (trial J: stand-in flops for the gates, compact gate groups, own SRAM
buffers, a buffer at the clk pin) with a hold margin of 15 ps.

.. list-table::
   :header-rows: 1

   * - Stage
     - Figures
   * - Tree and repair (``5_1_cts``)
     - Tree, placement parasitics: skew 59.5 ps slow, 47.8 ps fast; insertion 275.6 ps. After repair: WNS
       +5.4 ps, worst hold +13.8 ps, with 7,799 hold buffers
   * - Global route (``5_2_grt``)
     - No overflow (27.7%). After repair and the incremental route: WNS -675.6 ps, TNS -31,334 ps, worst
       hold -276.8 ps, 1,504 more hold buffers; the clk arrivals with routed parasitics spread from 215 to
       540 ps (skew 325 ps), against 226 to 299 ps in trial J before any repair. With placement parasitics
       the same database's arrivals are normal (198 ps at the worst hold endpoint). Stopped there.

``layout_cts.png`` shows this placement after the tree and repair (macros red, flops green, other cells
blue): the blue wedge at the north edge between the SRAMs is the hold buffers on the response inputs.

The cause is not proved. The likeliest reading: at the 15 ps margin the hold repair put chains of six
BUFx2 on each of the 440 ``rsp_data`` inputs and on the scan inputs (7,799 buffers against 2,694 at 10 ps),
crowding the north edge, so that the global router detoured the clock nets there. The margin is back to 10 ps.
The platform's hold cells (HB*, barred with the other ``*xp*`` cells) would need a third to a quarter of the
buffers; freeing them is the next change to try, with the global-route clock report as the judge.

Pass 3
------

The flow of commit e4140c8, with the hold margin back at 10 ps and the outline fixed at RTL freeze, from
the floorplan on (the fixed outline changes the floorplan stage's inputs, though not its result). It was
started late in the session. Its placement repeats pass 2's exactly (WNS -40.2 ps, TNS -732 ps), and so
does its tree (skew 59.5 ps slow, 47.8 ps fast, insertion 275.6 ps, placement parasitics). The repair after
the tree put in 5,157 hold buffers at the 10 ps margin, against 7,799 at 15 ps, and left WNS +3.9 ps and
worst hold +7.3 ps with 69,745 instances. Global route: no overflow (27.4% of resources, 735,443 um).
With the routed parasitics, setup repair took 1,144 failing endpoints to WNS +5.1 ps, and hold repair
1,028 failing endpoints (worst -55.8 ps) to -13.0 ps (TNS -60.8 ps) with 113 buffers (RSZ-0064), far from
pass 2's -276.8 ps, though pass 2's figure was read after the incremental route, which pass 3 had not
finished when it was stopped at landing. The arrivals after that route are the next thing to read.

Pass 3's repair, read again
---------------------------

At the start of the next session, pass 3's tree database was carried through the global-route stage once
more, with the repair unchanged but the nets then routed from scratch in a second session in place of the
incremental route (commit a25e2cf's ``flow/grt_route.tcl``). The repair repeated pass 3's figures exactly
(setup to +5.1 ps; hold from -55.8 ps to -13.0 ps, 113 hold buffers by RSZ-0032). A count of the
instances, though, shows 2,017 more buffers than the tree database, 1,934 of them named ``hold*``: the
resizer's message counts only a part of what it inserts. Of those 1,934, 1,535 drive another buffer
(chains), 319 drive scan inputs, and 550 stand in one 20 um tile at the north edge (x 100 to 120 um,
y 140 um up), with 154 more in the tile below: the response inputs. The global route of that placement
needed 31 extra iterations in 30 minutes and had not ended when it was stopped, against 10 iterations
and 3.4 minutes before the repair. This is the crowding that pass 2's figures pointed to.

Pass 4
------

Commit a25e2cf: the platform's HB delay cells freed for hold repair, the nets routed from scratch after
the global-route repair, and the ECO stage in the flow, from the tree on (placement and stitching are
pass 3's, unchanged), 12 threads.

.. list-table::
   :header-rows: 1

   * - Stage
     - Figures
   * - Tree and repair (``5_1_cts``)
     - 2,741 hold buffers (RSZ-0032) in place of pass 3's 5,157; WNS +4.6 ps, worst hold +9.6 ps, 67,312
       instances (pass 3: 69,745). 6 minutes
   * - Global route before repair
     - No overflow. Clock arrivals with the routed parasitics: skew 87.4 ps slow and 88.4 ps fast,
       insertion 302.8 ps slow
   * - Repair at global route
     - Setup to WNS +5.1 ps; hold to +8.4 ps (2 cells resized, no buffers). 67,890 instances
   * - Global route from scratch (``5_2_grt``)
     - No overflow (27.2% of resources), 12 extra iterations, 4.9 minutes. Skew 81.9 ps slow and 80.3 ps
       fast, insertion 308.6 ps slow; the latest sinks are ``refetch.group_long`` and
       ``refetch.group_marks`` behind one gate. Timing with these routes: WNS -105.7 ps, TNS -9,541 ps
       (context store write address, context state), worst hold -21.8 ps (scan inputs): the new routes are
       not the ones that the repair saw
   * - Detailed route (``5_3_route``)
     - 58 minutes at 12 threads (peak 26.7 GB), 20 iterations: 26,751 markers after the first, 4,930,
       4,192, 206, then 2 from the fifth to the last. Both are M4 spacing between the wire to
       ``memory_rdata[0]`` of one staging SRAM and the obstruction of the SRAM above it: the floorplan
       stacks each column's two staging macros (16.72 x 42 um) with no gap (one's top edge and the other's
       bottom edge at y = 109.2 um), and that pin lies at the common edge. Cell area 18,888 um2, 61%
       utilization. No antenna rule in the kit, so no antenna finding
   * - Timing of the routed layout, extracted (``5_4_eco_before``)
     - WNS -170.2 ps, TNS -28,470 ps (context state, context store write address), worst hold -23.4 ps
       (scan inputs)
   * - ECO, first form (incremental)
     - Repair against the extracted parasitics: setup to +0.6 ps with 148 resized cells and 16 pin swaps,
       hold to +5.1 ps with 47 buffers, 854 nets touched. The incremental global route and detailed route
       of those nets failed: 11,812 nets whose guides missed a pin, and the router's connectivity check
       stopped the run (``checkConnectivity break``, ``scan_en`` among the nets). The ECO now clears every
       signal wire after the repair and routes the design afresh (commit e19dd76)

Pass 4's routed layout, without the ECO: the full sign-off run
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

While the ECO ran, the routed database (``5_3_route``) went through the flow's fill and GDS stages unchanged
(``build/pass4raw``: 104,464 fill and decap cells; GDS streamed by KLayout, the SRAMs black boxes) and the
full ``signoff run signoff/hjp.toml -D odb=build/pass4raw/6_final.odb -D gds=build/pass4raw/6_final.gds
--out build/signoff/pass4raw -j 3`` judged it: the first full run on a routed layout of the frozen RTL.
Excerpts are in ``excerpts/pass4_signoff.txt``.

- Pass: lock, design, size, structure, placement, equiv, lvs (no LVS deck in the kit: metal and vias traced
  to the cells' pins, SRAMs as black boxes), crossings, grid, bench, power, coverage, parasitics, corners,
  macros, gatesim (24 runs of the bench on the final netlist), rtl, mutants.
- slack: func and capture at SS miss setup at 714 endpoints: 712 are functional (worst -170.2 ps, context
  state from the refetch word, as the flow's own extraction gave) and 2 are scan inputs where a chain
  crosses between ``clk`` and ``reg_clk`` (``scan_in[0]`` to ``bridge.held_wdata[3]_reg/SI``, -665.9 ps;
  the lockup latch to ``sequencer.start_sync.meta_reg/SI``, -221.6 ps). Those two pairs of asynchronous
  clocks are timed at their closest edges in func and capture, where ``scan_en`` is 0 and the scan input
  is not selected; the flow's SDC leaves every ``*/SI`` out of setup, so the repair never saw them. Hold
  misses at FF and TT in func, shift and capture: 18 endpoints at FF, worst -23.4 ps, on scan inputs and
  context state.
- electrical: 264 pins over the 320 ps slew limit at SS (worst 664 ps), 100 at TT, 91 at FF, in every
  mode: the flow repaired slew only against estimated parasitics.
- ir: VDD 2.27% (15.9 mV) passes the 2.4% limit; VSS 3.66% (25.6 mV) fails, worst at the two queue SRAMs on
  the west edge (x 10.5 um), which lie 44 um from the nearest column of VSS bumps (VSS bumps at x = 44, 94,
  144 and 194 um; VDD at 19, 69, 119 and 169 um).
- routing: the 2 M4 spacing markers of the detailed route, at the stacked staging SRAMs.
- drc: M6.W.3 (2) and M7.W.3 (4) near the core's centre (x 100 to 103 um, y 79 um): the clock trunk's
  non-default rule draws M6 and M7 at exactly twice their minimum width, which ASAP7 forbids ("width may not
  be an even integer multiple of its minimum width").

The own checks on the same database: SLVT 2.24% (1,414 of 63,146 logic cells) passes; chains pass (16,
616 and 615 flops, 0.16%); scan shift passes (315,921 checks); MBIST through the TAP passes in 19,894 core
cycles; the four-state reset passes (124,414 samples); the clock check fails on skew: 97.6 ps slow and
89.0 ps fast against 80, with insertion 312.7 ps slow (limit 350). The latest sinks at the slow corner are
``refetch.group_marks`` and ``group_long`` behind one split gate, the earliest ``contexts.entry_value``.

Pass 4's ECO, second form
~~~~~~~~~~~~~~~~~~~~~~~~~

Commit e19dd76: the same repair against the extracted parasitics (``repair_design`` inserted 24 buffers on
61 nets; setup to +0.6 ps with 148 resized cells; hold to +5.1 ps with 47 buffers; 67,961 instances),
then every signal wire (64,695 nets) cleared and the design routed again from a fresh global route (no
overflow, 27.3% of resources, 3.7 minutes) and detailed route (59 minutes at 12 threads, 27,443 markers
after the first iteration, 2 from the fifth on: the same two at the stacked staging SRAMs). With the new
routes extracted: WNS -86.5 ps (``contexts.read_epoch``, context state), TNS -4,729 ps, worst hold -7.1 ps
(response data inputs, scan inputs), against -170.2 ps, -28,470 ps and -23.4 ps before the ECO. The repair
met timing against the old routes; the new routes differ enough to leave misses. Fill: 104,451 cells.
``layout_gds.png`` is this layout's GDS (``make gds-picture``).

Sign-off on the ECO's layout (``signoff run signoff/hjp.toml --only slack,electrical,clocks,routing,drc,parasitics,corners
-j 8``, ``build/signoff/hjp``; the rest of the full run was left out for time, and judged the layout
before the ECO above):

- slack: functional setup at SS -86.5 ps (``contexts.read_epoch`` from ``context_digits``), 209 endpoints,
  -4.73 ns in all, equal to the flow's own extraction; the two scan crossings as before (-669.3 ps);
  hold at FF -7.5 ps at 32 endpoints, 23 of them ``responses.arrive_data`` from the ``rsp_data`` inputs.
- electrical: 203 pins over the slew limit at SS (worst 628 ps), 42 at TT, 23 at FF; one pin 0.5 fF over
  its capacitance limit (``wire25203``, 23.55 fF against 23.04).
- parasitics and corners pass.

Own checks on the ECO's layout (``make own-checks``, ``make scan-shift-final mbist-tap-final
reset-x-final``): SLVT 2.34% (1,479 of 63,217), utilization by stage, chains, scan shift, MBIST through
the TAP and reset X pass; the clock check fails: skew 108.1 ps slow and 97.1 ps fast, insertion 324.4 ps
slow and 252.7 ps fast. The reroute moved the clock's wires too, and the skew grew by 10 ps.

The rest of that partial run: drc passes (the deck finds nothing in the ECO's GDS); routing has the same
2 markers; clocks: clock-pin slew now passes, but 113 of 1,581 port registers at FF (worst 56.5 ps,
``responses.arrive_data[329]_reg``), 97 at TT and 16 at SS lie beyond 47.15 ps of the mean arrival, in
func, capture and mbist. Excerpts are in ``excerpts/pass4_eco_signoff.txt``.

The full run on the ECO's layout (``signoff run signoff/hjp.toml --record --out build/signoff/pass4eco -j 3``
at commit 0f515f9, 110 minutes; excerpts in ``excerpts/pass4_eco_full_signoff.txt``) gave the same open
items with the same figures: 23 checks pass (drc among them), and slack, electrical, clocks, ir and routing
stay open. ``record`` failed only because ``signoff/pending`` still held its row; the run wrote
``runs/signoff.csv`` (15 figures: setup -0.669 ns on the scan crossing, hold -0.0075 ns, 85.95 mW,
602,003 um of wire), which is committed as the tool wrote it.

Pass 5: the fixes from pass 4's sign-off run
--------------------------------------------

Commit 1d164a7 changed five things at once, each for a cause that pass 4's reports showed, and the flow ran
again from the floorplan (synthesis unchanged) at 12 threads, ``make gds`` in ``build/hjp``:

- the lower staging macro of each column moved 2.16 um down, with a placement blockage in the gap, for the
  two M4 spacing markers at the abutted macros;
- the clock trunk rule draws M6 and M7 at three times the minimum width, since the deck forbids even
  multiples;
- the SDC bounds the two scan crossings (``scan_in[0]`` into ``reg_clk``, ``scan_lockup_0`` out of it) to
  943 ps with no hold check in func, capture and mbist, where ``scan_en`` holds every SI pin unselected;
- the power grid has M7 straps every 10.8 um per net (was 21.6), and M8 and M9 straps 1.5 um wide every 5 um
  (were 1.6 um every 10), placed so that four straps of each net lie under every 20 um pad, each fed at five
  points (240 feed points per net, 36 before);
- ``repair_design`` keeps a 20% slew and 10% capacitance margin at the tree, at global route and in the ECO.

.. list-table::
   :header-rows: 1

   * - Stage
     - Pass 5 (commit 1d164a7)
     - Pass 4
   * - Placement (ideal clocks)
     - WNS -54.6 ps
     - -40.2 ps
   * - Tree and repair (``5_1_cts``)
     - WNS +5.3 ps, hold +9.9 ps, 67,001 instances, 5 minutes
     - +4.6 ps, +9.6 ps, 67,312
   * - Repair at global route
     - WNS +5.2 ps, hold +10.0 ps, 67,632 instances; no overflow (27.3% of resources, M7 9.5%)
     - +5.1 ps, +8.4 ps, 67,890
   * - Global route from scratch (``5_2_grt``)
     - WNS -111.0 ps, hold -25.3 ps; skew 91.7 ps slow, 82.8 ps fast, insertion 315.9 ps
     - -105.7 ps, -21.8 ps; 81.9, 80.3, 308.6 ps
   * - Detailed route (``5_3_route``)
     - no marker after 20 iterations; 598,374 um, 781,151 vias, 61% utilization; 65 minutes at 12 threads
       beside a sign-off run at -j 3
     - 2 markers; 58 minutes
   * - Routed layout, extracted (``5_4_eco_before``)
     - WNS -125.7 ps, TNS -14.0 ns, hold -13.1 ps
     - -170.2 ps, -28.5 ns, -23.4 ps
   * - ECO repair
     - 74 buffers on 96 slew nets, setup repair at 77 endpoints, 41 hold buffers; 67,747 instances
     - 24 buffers on 61 nets, 148 resized, 47 hold buffers
   * - ECO reroute, extracted (``5_4_eco``)
     - no marker; WNS -147.8 ps, TNS -1.89 ns, hold -13.6 ps; 66 minutes of detailed route
     - 2 markers; -86.5 ps, -4.73 ns, -7.1 ps

Routing is clean in both detailed routes, so the gap cured the staging markers. The ECO cut the setup TNS
from -14.0 ns to -1.9 ns but its worst path got worse: ``contexts.read_epoch`` from ``context_digits``
now runs through ``wire24883``, an ``HB1xp67`` delay cell that ``repair_design`` placed as a repeater on a
29.9 fF wire (416 ps slew, 183 ps of delay, and 239 ps in the gate after it). The flow frees the HB delay
cells for hold repair, and ``repair_design`` then takes them as its smallest buffers too: the final
database holds 40 ``wire*`` repeaters and 11 ``load_slew*`` buffers that are ``HB1xp67`` cells, beside
the 2,660 ``HB4xp67`` hold buffers. The next pass frees the HB cells only around ``repair_timing -hold``.
The second miss, ``context_store.write_address[9]`` (-116.2 ps), is a chain of 14 small gates with
one ``AND3x1`` on a 25 fF load.

Pass 5's final layout: the full sign-off run
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

``signoff run signoff/hjp.toml --record --out build/signoff/hjp -j 8`` on the GDS of ``make gds`` (flow of
commit 1d164a7; 104,097 fill and decap cells), 51 minutes. Excerpts are in ``excerpts/pass5_signoff.txt``.

.. list-table::
   :header-rows: 1

   * - Check
     - Pass 5
     - Pass 4 after the ECO
   * - slack
     - setup -147.8 ps at SS (50 endpoints, -1.89 ns); hold -13.6 ps at FF (6 endpoints); the scan
       crossings meet their bound (274 ps of slack from ``scan_in[0]``)
     - -669.3 ps on the scan crossing, -86.5 ps functional (209 endpoints, -4.73 ns); hold -7.5 ps (32)
   * - electrical
     - 49 slew pins at SS (worst 579 ps), 9 at TT, 7 at FF; 1 capacitance pin
     - 203, 42, 23; 1
   * - clocks
     - passes: port registers within 35.9 ps of the mean at SS (limit 47.15), 31.5 ps at FF; clock-pin
       slew 53.8 ps at TT (limit 60)
     - 113 port registers beyond the window at FF
   * - ir
     - passes: VDD 1.38% (9.66 mV), VSS 1.76% (12.3 mV, at the west-edge queue SRAM), limit 2.4%
     - VDD 2.27%, VSS 3.66%
   * - routing
     - passes: no marker, open or short
     - 2 markers
   * - drc
     - passes (the deck's 258 rules on the windows that sign-off draws)
     - passes
   * - power
     - 84.97 mW
     - 85.95 mW
   * - record
     - 15 figures written to ``runs/signoff.csv``
     - written by the run on that layout

Every other check passes as before: lock, design, size, structure, placement, grid, bench, equiv, coverage,
lvs, crossings, parasitics, corners, power, macros, gatesim, rtl, mutants, constrained, exceptions, sdc
and goals, 23 in all. The run's verdict was SIGNOFF FAIL only because ``signoff/pending`` still held the
rows of ir, routing and clocks, which the tool reports as rows with nothing under them; those rows are
gone. ``signoff run --only clocks,ir,routing,record --out build/signoff/confirm -j 3`` then judged the same
layout with the new list: routing (5 of 5 items) and ir (2 of 2) pass; clocks was still in its timing runs
when these records were written, so its verdict with the new list is not recorded here (every clocks item
passed in the full run). The trunk's rule now draws 0.096 um on M6 and M7 (the DEF's ``clock_trunk``
rule), three times the minimum width.

Own checks on the final layout (``make own-checks``, ``make scan-shift-final mbist-tap-final
reset-x-final``): SLVT 2.25% (1,417 of 62,992), utilization 60.8% at the last stage, chains (16, 616 and
615 flops, one lockup latch), scan shift (315,921 checks), MBIST through the TAP (19,894 core cycles) and
reset X (124,414 samples) pass. The clock check passes at the fast corner (skew 68.2 ps) and misses at the
slow one by 1.1 ps: skew 81.1 ps, from ``contexts.entry_value[1988]_reg`` (214.9 ps) to
``refetch.group_epoch[9]_reg`` (296.1 ps); insertion 296.1 ps. The clock-gate sinks spread 57.8 ps (81.0 in
pass 4).

What is left: the HB delay cells as repeaters (above), which cost the worst path and the capacitance miss,
and the ECO's whole-design reroute, which moves paths that its repair did not touch.
