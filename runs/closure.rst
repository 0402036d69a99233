Closure passes
==============

Pass 5 left setup, hold, slew, capacitance and clock skew open. Before pass 6 we measured each class on
pass 5's own databases (``build/hjp``, flow of commit 1d164a7), so that every change in pass 6 rests on a
figure from those layouts. Pass 6 is then one flow run from synthesis, with the RTL changed after freeze,
in ``build/p6``.

Global-route estimate against extraction
----------------------------------------

Pass 5's repair at global route reached +5.2 ps, the global route made from scratch after it gave
-111.0 ps, and extraction -125.7 ps. To separate the two effects we compared the estimate with extraction
on the same routes: ``scripts/gr_vs_extract.tcl`` global-routes ``5_2_grt.odb`` again with the flow's
settings and reads ``5_3_route.odb``, which detailed routing laid on those guides, with its extracted SPEF.
Each session lists the 3,000 worst setup and hold endpoints of each path group and the wire capacitance of
every 25th signal net, and ``scripts/gr_vs_extract.py`` compares them::

  setup, slow corner: the 200 worst extracted endpoints (0 more had no global-route figure),
    worst extracted -125.7 ps; global-route slack less extracted slack (ps):
    mean 26.9  sd 13.4  p10 3.3  median 31.5  p75 34.6  p90 37.5  max 67.0  min -16.1
  hold, fast corner: the 200 worst extracted endpoints (4 more had no global-route figure),
    worst extracted -13.1 ps; global-route slack less extracted slack (ps):
    mean 0.6  sd 4.8  p10 -5.8  median 1.1  p75 3.0  p90 5.4  max 14.6  min -16.4
  wire capacitance, extracted over global-route estimate: 2288 nets
    total 0.955  median 0.714  p10 0.301  p90 1.106

The critical setup paths lose about 30 ps from the estimate to extraction, while the estimate's total wire
capacitance is 4.5% high. The loss is therefore in the wires' resistance and coupling, not their
capacitance, and scaling the layer capacitance to the measured ratio would widen it. The platform's layer
values stay. The global-route repair keeps 35 ps of setup margin (the p75 of the loss) and 10 ps of hold
margin (between the p90 and the largest), written beside the settings in ``flow/backend.tcl``. The first
script version looked endpoints up by name, which the timer reads as patterns where a name has brackets,
and compared the wrong pins (a mean loss of -2.5 ps); each session now lists its own endpoints.

The repaired routes are kept: ``flow/grt.tcl`` repairs on its own routes, reroutes the nets that
legalization moved with ``global_route -start_incremental`` and ``-end_incremental``, and writes the guides
that detailed routing follows. ``flow/grt_route.tcl``, which routed the repaired placement from scratch,
is gone.

HB delay cells as repeaters
---------------------------

``repair_cells`` in ``flow/backend.tcl`` freed the HB cells for every repair, and ``repair_design`` took
``HB1xp67`` as its smallest buffer: 40 ``wire*`` and 11 ``load_slew*`` repeaters in pass 5's final
database, one of them on the worst setup path (183 ps, 416 ps slew) and one the capacitance miss. The HB
cells are now freed only inside ``hold_repair``, around ``repair_timing -hold``.

ECO
---

Pass 4's incremental ECO failed with 11,812 nets whose guides missed a pin. Its log
(``5_4_eco_incremental.log``) shows why: the router read 705,281 guides, one set for every net, because
``global_route -start_incremental`` in a fresh session on a routed database routes every net again and
``-end_incremental`` writes all their guides. Untouched nets thus reached the router with their old wires
and new guides, and legalization, with no cell locked, had moved cells under old wires
(``checkConnectivity break, net _00000_`` with old segments "not visited").

The ECO stage (``flow/eco.tcl``) now holds the clock networks (nets and tree cells don't-touch, no
register, latch or clock gate may change master) and locks every unchanged cell around legalization, so
only new and resized cells move. We then tried three ways to route its result, each on pass 5's routed
database (repair: 88 buffers by ``repair_design``, 74 resized cells, 4 pin swaps, 41 hold buffers; 494
nets touched):

.. list-table::
   :header-rows: 1

   * - Trial
     - Router
   * - Touched nets' wires destroyed, guides from the incremental global route for every net
     - 1,071,110 markers at 30% of the first iteration, 30 GB; stopped
   * - The same, with the guides of the 64,195 untouched nets cleared
     - 11,982 guides read, then 1,071,375 markers at 40% and 1,733,823 at 60% of the first iteration,
       on untouched nets (``net21900``, ``_02935_``); stopped
   * - Every signal wire destroyed, guides merged: the 494 touched nets' from the incremental global
       route, the 64,059 others' from the guides that their detailed route had followed
     - 692,306 guides read; 27,081 markers after the first iteration and 4,742 after the second, as in
       a full route (pass 4's first iteration left 26,751); stopped in the third iteration to give its
       cores to pass 6

The router of this OpenROAD build does not take an incremental job on a routed database here, so the ECO
routes the design again, each untouched net on its own earlier guides.

Clock skew
----------

Pass 5's own clock check read 81.1 ps of skew at the slow corner. Read from its final database with the
ECO's SPEF (midway between early and late arrival, derates off), the 3,661 registers behind clock gates
arrived 25 ps later on average than the 6,115 others (257.3 against 232.0 ps): the tree builder balances
each gate's stand-in with the registers, and the gate then adds its own delay (15.8 to 27.9 ps from its
clock pin to its registers, median 23.3). The latest sinks, ``refetch.group_epoch`` behind
``_91675__leaf5``, sit on gates fed by ``clkbuf_leaf_66_clk`` and ``clkbuf_leaf_329_clk``, two leaf
buffers 26 um east of their parent ``clkbuf_5_13__f_clk`` while its other leaves stand beside it. Their
input wire makes their stage 63 to 66 ps against 35 ps for a near leaf, and the gate adds 21 ps on top.

We tried to pull the early leaves up to the latest with a delay buffer in front of each early leaf driver
(``balance_clock_leaves``, 45 ps window). On pass 5's tree with placement parasitics it took the slow
corner's skew from 97.9 to 76.8 and 56.0 ps in two rounds (365 and 359 buffers), the fast corner's from
90.9 to 77.3 and 64.2 ps. In pass 6's global-route stage the first report gave 145.5 ps and 375.1 ps of
insertion, and three rounds (378, 373 and 381 buffers) pushed the latest sink to 391.6 ps while the skew
came down only to 104.7 ps, past the insertion limit; ``repair_design`` then stopped on
``EST-0104 inconsistent parasitics state``. The step is out of the flow.

Pass 6's tree itself reads 60.2 ps (slow) and 48.8 ps (fast) with placement parasitics, and 145.4 ps with
375.0 ps of insertion once globally routed (flow report, derates on). A fresh global route of the repaired
placement read with derates off puts the sinks between 228.9 ps (1st percentile) and 299.6 ps (99th), and
the latest, 321.2 ps, are again the refetch group behind a split gate (``refetch.group_marks`` on
``_92531__leaf6``), with the leaves of its sister gates at 304 to 309 ps. Balancing that branch at its
cause, the leaf buffers that stand far from their parent, needs a change to the tree's clustering that we
did not make.

Lockup latches
--------------

Pass 5's stitcher put a lockup latch only where a chain changed domain (one, ``scan_lockup_0``): its
distance rule never fired, since no link was longer than 68 um. We read both clock arrivals of every link
at the fast corner on pass 5's tree database (placement parasitics) and on its routed database (extracted):

.. list-table::
   :header-rows: 1

   * - 9,838 links between flops, fast corner
     - Tree, placement estimates
     - Routed, extracted
   * - Hold-check skew (capture late less launch early less common pessimism): min, median, 99%, max
     - -29.0, 0.3, 23.8, 46.2 ps
     - -36.5, 0.6, 28.0, 59.9 ps
   * - Links over 6.4 / 10 / 20 / 30 ps
     - 1,350 / 766 / 178 / 25
     - 1,381 / 811 / 189 / 81
   * - SI hold slack with the flow's constraints
     - -19.1 ps, 141 negative
     - +1.3 ps, none negative (after hold buffers)

The change of a link's skew from the estimate to extraction had a 99th percentile of 6.8 ps. The smallest
clock-to-QN plus SI wire less SI hold of any link is 21.2 ps, so a link takes a latch when its skew is over
21.2 - 8 (hold uncertainty) - 6.8 = 6.4 ps. ``flow/scan_lockup.tcl`` applies the rule in the tree stage,
right after the tree is built: on pass 5's tree it picked 1,350 links, and the chain check and the scan
shift simulation (359,121 checks) passed on the result. With the rule the largest flop-to-flop hold skew
left is 8.6 ps. A synchronizer's first stage never feeds a latch: its link is left to hold repair.

Shape beyond the die edge
-------------------------

The committed GDS picture showed bars past the north and east edges. A pass over every layer and cell of
pass 5's GDS, labels included, found no shape outside the die: the bars were the pins' text labels, which
KLayout draws as text running past the edge. ``scripts/gds_png.py`` now hides text. The same pass found
the real fault at those windows: the layer map streams each DEF pin onto the pin datatype (251) only, and
the routes end at the pins' access points, 16 to 64 nm short of the die edge, so no pin had metal out to
the edge. ``scripts/stream_gds.sh`` now draws each pin shape on its metal as well (1,396 shapes), and the
LEF check passes on pass 5's GDS so patched.

Pass 6
------

The flow of commit 06cee9b with the RTL of commit 6c71bd2, from synthesis in ``build/p6``: placement at 4
threads, every later stage at 10. The ECO stage ran with ``ECO_ROUNDS=0``, which only extracts the routed
layout and writes it on: one ECO round routes the whole design again (about 80 minutes here), which did
not fit the session. The ECO round on pass 6's routed database ran beside the sign-off run in
``build/p6eco1`` (below).

.. list-table::
   :header-rows: 1

   * - Stage
     - Figures
   * - Synthesis
     - 53,613 cells, 16,621.6 um2 (pass 5: 53,115 and 16,546.2)
   * - Placement, ideal clocks (``4_place``)
     - WNS -13.5 ps, TNS -29.4 ps (pass 5: -54.6 ps, -1,374.4 ps): within the 5% bound of -47 ps, short
       of 0. Worst ``ingest.ready_reg``, ``one_queue.requests.stored[8]_reg``
   * - Stitching
     - 9,987 flops in 16 chains of 624 and 625 (0.16%), one lockup latch at the ``reg_clk`` crossing
   * - Tree and repair (``5_1_cts``)
     - 1,385 lockup latches added (1,386 in all). Tree, placement parasitics: skew 60.2 ps slow and 48.8 ps
       fast, insertion 269.5 ps. Repair: 565 buffers on 31 nets, 56 cells resized, 1,424 hold buffers;
       WNS +4.9 ps, worst hold +6.4 ps, 67,545 instances
   * - Global route (``5_2_grt``)
     - No overflow (28.51% of resources). Before repair: skew 145.4 ps slow and 148.5 ps fast, insertion
       375.0 ps; WNS -778.8 ps, worst hold -99.3 ps. ``repair_design`` 456 buffers on 241 nets;
       ``repair_timing`` setup to +14.4 ps at the 35 ps margin (40 endpoints short of it, 1,586 cells
       resized, 1,380 of them to SLVT); hold from -99.2 to -50.6 ps with 2 buffers (RSZ-0064). After the
       incremental reroutes: WNS -70.8 ps, worst hold -50.6 ps, 69,177 instances
   * - Detailed route (``5_3_route``)
     - 79 minutes at 10 threads (peak 27.5 GB): 29,673 markers after the first iteration, 5,123, 4,201,
       156, 6, 4, 4, then none. No antenna finding (the kit's LEF has no antenna rules)
   * - Extracted, the flow's constraints (``5_4_eco_before``)
     - WNS -48.0 ps (``contexts.state[871]_reg``), TNS -593.2 ps; worst hold -52.2 ps
       (``contexts.octet_free[37]_reg``), then -40.1 ps and about -11 ps at response inputs. Pass 5 at
       this point: -125.7 ps, -14.0 ns, -13.1 ps
   * - Final (``6_final``)
     - 101,013 fill and decap cells; HB delay cells by role: 2,547, every one ``hold`` (pass 5 also had
       40 ``wire`` and 11 ``load_slew``). 1,396 pin shapes drawn on their metal in the GDS

Own checks on the final layout:

.. list-table::
   :header-rows: 1

   * - Check
     - Pass 6
     - Pass 5
   * - Clock, slow corner
     - FAIL: insertion 372.7 ps (limit 350), skew 151.9 ps (limit 80), from ``contexts.state[649]_reg``
       (220.9 ps) to ``responses.arrive_data[63]_reg`` (372.7 ps)
     - FAIL: insertion 296.1 ps, skew 81.1 ps
   * - Clock, fast corner
     - FAIL: insertion 309.4 ps, skew 150.8 ps
     - PASS: 222.8 ps, 68.2 ps
   * - SLVT share
     - PASS: 3.95% (2,543 of 64,422 cells)
     - PASS: 2.25%
   * - Utilization
     - PASS: 62.30% at ``6_final`` (bound 70%)
     - PASS: 60.8%
   * - Chains
     - PASS: 624 and 625 flops, 0.16%
     - PASS
   * - Scan shift, MBIST through the TAP
     - PASS, PASS
     - PASS, PASS

The latest sinks are now the response registers along the north edge, 76 ps later than pass 5's latest.
The tree stage's estimate put every sink within 269.5 ps, so the branch to the north edge grew by about
100 ps in routing, where the response pins, their input buffers and the hold buffers on the response
inputs crowd the edge. That is the specification's first known risk. With 152 ps of skew, the worst hold
misses (``contexts.octet_free``, whose paths are also setup-critical) could not be repaired at global
route without breaking setup.

Sign-off run on pass 6
~~~~~~~~~~~~~~~~~~~~~~

``make signoff BUILD=build/p6 ECO_ROUNDS=0 SIGNOFF_OUT=build/signoff/p6`` ran the full sign-off with
``--record`` beside the own checks and the views (excerpts in ``excerpts/pass6_signoff.txt``):

.. list-table::
   :header-rows: 1

   * - Result
     - Checks
   * - Pass (22)
     - lock, design, size, structure, placement, grid, coverage, bench (0.824 lines per cycle, 4 hop
       cycles), parasitics, corners, crossings, power (87.0 mW), gatesim, ir (VDD 2.31%, VSS 1.77%), macros,
       rtl, equiv, mutants, exceptions, constrained, sdc, goals
   * - Open
     - slack: setup -48.0 ps at SS (40 endpoints, -0.59 ns); hold -52.2 ps at FF (44 endpoints), -19.0 ps at
       TT, -5.8 ps at SS (``scan_in[8]``). electrical: 128 slew pins at SS (worst 866 ps), 90 at TT, 82 at
       FF; 2 capacitance pins
   * - Fail
     - clocks: port registers up to 100.8 ps off the mean arrival at SS (limit 47.15 ps, 164 of 1,634),
       clock-pin slew 96.3 ps at TT (limit 60), both at ``responses.arrive_data[63]_reg`` on the north edge.
       lvs (``gds/wires``: 8 wires or vias of the database missing from the GDS on M2), drc (M2.S.6 415,
       M3.S.6 2,030, V1.M2.EN.2 17,786, V1.S.3 20), routing (corner spacing on M2 to M7)

The last three have one cause. The routed database (``5_3_route``) holds 122,005 patch shapes (``RECT`` in
its DEF), and the database that the ECO stage wrote holds none: the stage extracted the wires and then wrote
the database, and extraction reorders the wires and drops the patches. Pass 5's ECO stage wrote its
database before extracting, so its layout kept them. ``flow/eco.tcl`` now writes each database before
extraction, and with no round it hands the routed database on unchanged. Pass 6's routed layout passed
through the fixed stage, the final stage and the GDS stream in ``build/p6fix`` and then through
``signoff run --only lvs,drc,routing --out build/signoff/p6fix``: lvs (7 of 7 items), routing (5 of 5) and drc
(3 of 3 judged items on the sampled windows) all pass.

Own checks and views: check-bumps, SLVT share, utilization, chains, scan shift (364,477 checks, 1,386
lockups), MBIST through the TAP (19,894 cycles) and the four-state reset pass; the clock check fails (above).
``make views`` built every view, and ``make check-views`` passes the GDS, LEF, Liberty (SS, TT and FF, every
arc within 5 ps or 2%), scan and func, capture and mbist SDC checks; the shift SDC check fails on 4,839
endpoints that OpenSTA leaves untimed behind clock gates whose SE is held at 1.

The release run, ``signoff run signoff/hjp.toml --release --out build/signoff/release -j 6``, ran on the same
build beside the first (74 minutes; ``excerpts/release_1.0.txt``): SIGNOFF FAIL with 23 checks passed, the
22 above and ``record`` (17 of 17 items). The release bars allow no open row, so slack and electrical fail
there, and lvs, drc, routing and clocks fail on the same stale rows.

ECO round on pass 6's routed database
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Beside the sign-off run, one ECO round ran on pass 6's routed database at 4 threads (``build/p6eco1``).

.. list-table::
   :header-rows: 1

   * - Round 1
     - Before (extracted)
     - After repair (estimated for new nets)
   * - Setup, SS
     - -48.0 ps
     - +5.3 ps (21 cells resized, 1 buffer, 9 pin swaps)
   * - Hold, FF
     - -52.2 ps
     - -9.2 ps (108 hold buffers, RSZ-0064)
   * - Slew
     - 112 nets over
     - 56 buffers on 110 nets, 7 cells resized
   * - Nets touched, guides
     - 
     - 426 nets; 65,700 of 66,126 nets on their earlier guides

Its route of the whole design was still running at landing, so the extracted figures after the round are not
on record.

Clock tree after pass 6
-----------------------

Pass 6's latest sinks, the response registers on the north edge, were 100 ps later once routed than the
tree stage's estimate. The stage-by-stage arrivals of ``responses.arrive_data[63]_reg`` at the slow corner
(derates off) on the tree stage's database with placement parasitics, and on the routed database
(``5_3_route``) with extracted parasitics, differ in one place: the net of ``clkbuf_5_15__f_clk``, from its
output (180.4 ps estimated, 207.0 ps extracted) to the input of the leaf buffer ``clkbuf_leaf_111_clk``
(201.1 ps and 302.3 ps; slew 74.2 ps and 303.7 ps). That net drives 14 leaf buffers in the channel east of
the second macro of the north row (x 95 to 101 um), from a buffer at x 72.6 um on the macro's west side.
Its routed length is 171.2 um for a 65.8 um bounding box, 131.1 um of it on M5: it runs down the macro's
west side, round its south end and back up the channel. Its extraction gives 4.46 kOhm and 31.4 fF of wire.

``scripts/clock_branches.tcl`` lists every branch buffer with its distance to the middle of its sinks and
the wire delay from its output to them. On pass 6's routed database with extracted parasitics (slow corner,
derates off; the six largest wire delays of 121 branch buffers):

.. list-table::
   :header-rows: 1

   * - Branch buffer
     - Sinks
     - To their middle (um)
     - Span (um)
     - Wire delay, latest (ps)
     - Slew at sinks (ps)
   * - ``clkbuf_5_15__f_clk``
     - 14
     - 26.2
     - 43.0
     - 107.3
     - 339.4
   * - ``clkbuf_5_13__f_clk``
     - 9
     - 23.2
     - 60.0
     - 51.6
     - 164.8
   * - ``clkbuf_5_29__f_clk``
     - 16
     - 33.0
     - 73.0
     - 29.1
     - 98.7
   * - ``clkbuf_5_17__f_clk``
     - 15
     - 18.7
     - 34.0
     - 21.0
     - 74.5
   * - ``clkbuf_3_1_0_clk``
     - 4
     - 9.2
     - 54.0
     - 17.7
     - 61.5
   * - ``clkbuf_5_31__f_clk``
     - 12
     - 25.5
     - 77.0
     - 16.3
     - 62.7
   * - the other 115 (``clk``, ``reg_clk`` and ``tck`` trees)
     - 2 to 16
     - up to 21.4
     - 
     - up to 16.3
     - up to 62.8

The tree builder puts each branch buffer at its branch point. Where that point falls on a macro,
legalization puts the buffer beside the macro, and on the far side from its sinks the net has to cross the
macro column. Over a macro only M6 runs east-west among the clock layers (M4 is the macro's obstruction),
and the global route took the way round the macro's end instead. The tree stage now moves each branch
buffer of four sinks or more that stands over 10 um from the middle of its sinks to that middle, or beside
the sink nearest it where the middle lies on a macro (``recenter_branch_buffers`` in
``flow/clock_tree.tcl``), before the tree's repair.

Two trials on the same placement (pass 6's, rebuilt bit for bit by a first run of pass 6's flow from an
empty build), each through the tree stage and a global route without repair (``grt.tcl`` up to its first
report), at 3 threads:

.. list-table::
   :header-rows: 1

   * - Global-route estimate, derates on
     - Skew slow (ps)
     - Insertion slow (ps)
     - Skew fast (ps)
     - Insertion fast (ps)
   * - Pass 6's tree (flow report)
     - 145.5
     - 375.1
     - 148.5
     - 310.9
   * - Every branch buffer over 10 um moved, two-sink trunk buffers too (17 moved)
     - 123.7
     - 381.7
     - 108.4
     - 295.9
   * - Branch buffers of four sinks or more only (11 moved; the flow's step)
     - 68.9
     - 296.9
     - 55.3
     - 217.3

With the trunk buffers moved too, a level-2 buffer stood beside one of its two sinks, and the level-3 net of
``clkbuf_3_3_0_clk`` then ran round the macro instead (81.8 ps of wire delay): the trunk keeps its branch
points. In the kept trial the largest wire delays left are ``clkbuf_5_13__f_clk`` (41.4 ps, its nine sinks on
both sides of a macro), ``clkbuf_5_31__f_clk`` (34.4 ps; its middle lies on a macro, and the nearest sink
is 30.6 um from it) and ``clkbuf_3_3_0_clk`` (32.5 ps). The tree stage's own estimate is unchanged by the
step (62.0 ps skew and 271.9 ps insertion against 60.2 and 269.5), since placement parasitics take the
straight way across the macro: the global route is where the step is judged.

Pass 7: the release build
-------------------------

``make signoff THREADS=14`` from a clean checkout of commit 666eb65 with ``build/`` empty (``build/hjp``),
one ECO round (the default). Synthesis, floorplan, scan, power grid, placement and stitching repeat pass
6's databases bit for bit; the tree stage is the first to differ.

.. list-table::
   :header-rows: 1

   * - Stage
     - Pass 7
     - Pass 6
   * - Placement, ideal clocks (``4_place``)
     - WNS -13.5 ps, TNS -29.4 ps
     - the same
   * - Tree and repair (``5_1_cts``)
     - 11 branch buffers moved to their sinks; 1,283 lockup latches added (1,284 in all). Tree, placement
       parasitics: skew 62.0 ps slow and 48.5 ps fast, insertion 271.9 ps. Repair: 566 buffers on 31 nets,
       1,419 hold buffers; WNS +5.6 ps, worst hold +9.2 ps, 67,439 instances
     - 1,386 lockup latches; skew 60.2 and 48.8 ps, insertion 269.5 ps; WNS +4.9 ps, hold +6.4 ps
   * - Global route, before repair
     - skew 68.9 ps slow and 55.3 ps fast, insertion 296.9 ps slow; WNS -485.9 ps, worst hold -28.2 ps
     - skew 145.4 and 148.5 ps, insertion 375.0 ps; WNS -778.8 ps, hold -99.3 ps
   * - Global route, after repair and the incremental reroutes (``5_2_grt``)
     - no overflow (28.53%); ``repair_design`` 479 buffers on 250 nets; setup +27.5 ps at the 35 ps margin
       (1 endpoint short, ``ingest.ready_reg``), hold +10.0 ps with 391 buffers. After the reroutes: WNS
       -14.2 ps (one endpoint), worst hold +8.2 ps, 68,333 instances
     - WNS -70.8 ps, worst hold -50.6 ps, 69,177 instances
   * - Detailed route (``5_3_route``)
     - 57.5 minutes at 14 threads (peak 29.4 GB): 28,252 markers after the first iteration, 4,580, 3,819,
       114, then none; 622,539 um of wire
     - 79 minutes at 10 threads
   * - Extracted, the flow's constraints (``5_4_eco_before``)
     - WNS -44.1 ps (``contexts.read_epoch_reg``), TNS -162.4 ps; worst hold -0.8 ps
     - -48.0 ps, -593.2 ps; hold -52.2 ps
   * - ECO round 1, repair with the clock networks held (1,135 nets, 1,132 tree cells)
     - slew: 120 nets, 66 buffers on 117 nets, 3 cells resized; setup -44.1 to +5.3 ps (9 cells resized, 3
       pin swaps); hold -0.8 to +5.1 ps (15 buffers). 206 nets touched; 64,992 of 65,198 nets routed on
       their earlier guides
     - no round
   * - After the round's full route, extracted (``5_4_eco_1``)
     - detailed route again on the earlier guides: 28,696 markers after the first iteration, then 4,595,
       4,023, 134, 1, none. WNS -24.6 ps (``contexts.octet_free[46]_reg``), TNS -46.0 ps at 4 endpoints;
       worst hold +2.0 ps; 68,414 instances
     - 
   * - Final (``6_final``)
     - 101,413 fill and decap cells; HB delay cells by role: 1,823, every one ``hold``; 1,396 pin shapes drawn
       on their metal in the GDS
     - 2,547 HB cells

The round's repair reached +5.3 ps on the estimate for the 206 nets that it touched; the same nets, routed,
gave -24.6 ps. That 29.9 ps is the same loss from estimate to extraction that was measured on pass 5's
routes (median 31.5 ps on the worst 200 setup endpoints), and the round's setup margin (5 ps) did not allow
for it on the touched nets.

Own checks on the final layout (``make signoff``):

.. list-table::
   :header-rows: 1

   * - Check
     - Pass 7
     - Pass 6
   * - Clock, slow corner
     - FAIL: skew 81.9 ps (limit 80), from ``responses.arrive_data[161]_reg`` (221.2 ps) to
       ``refetch.group_marks[17]_reg`` (303.2 ps); insertion 303.2 ps (limit 350) passes
     - FAIL: skew 151.9 ps, insertion 372.7 ps
   * - Clock, fast corner
     - PASS: skew 64.9 ps, insertion 224.2 ps
     - FAIL: skew 150.8 ps, insertion 309.4 ps
   * - SLVT share
     - PASS: 2.66% (1,695 of 63,659 cells)
     - PASS: 3.95%
   * - Utilization
     - PASS: 62.04% at ``6_final`` (bound 70%)
     - PASS: 62.30%
   * - Chains
     - PASS: 624 and 625 flops, 0.16%; 1,284 lockup latches
     - PASS; 1,386 lockup latches

The latest sinks are again the refetch group behind a split gate (``refetch.group_marks`` on
``_92531__leaf6``, 303.2 ps), as in pass 5; the north-edge response registers are now among the earliest
(221.2 ps). The slow corner's skew misses the limit by 1.9 ps.

Sign-off run on pass 7
~~~~~~~~~~~~~~~~~~~~~~

``make signoff THREADS=14`` ran the full sign-off with ``--record`` (``build/signoff/hjp``, 65 minutes at
``-j 8``) beside the own checks and the views; ``runs/signoff.csv`` is its record and
``excerpts/pass7_signoff.txt`` its check lines. Verdict: SIGNOFF FAIL.

.. list-table::
   :header-rows: 1

   * - Result
     - Checks
   * - Pass (22)
     - lock, design, size, structure, placement, grid, coverage, bench (0.824 lines per cycle, 4 hop
       cycles), parasitics, corners, crossings, power (86.27 mW), gatesim (24 of 24), ir (VDD 1.62%, VSS
       1.77%), macros, rtl, equiv, mutants, exceptions, constrained, sdc, goals
   * - Fail on stale rows only
     - lvs (7 of 8 items), drc (3 of 4), routing (5 of 6) and clocks (44 of 45): each failed only its
       ``pending/*`` item, "nothing fails under the pending row: remove the row". Every other item passes:
       the layout keeps the router's patch shapes, and the clocks check's port registers sit at most
       37.5 ps from the mean arrival at SS (limit 47.15; pass 6: 100.8) with 43.3 ps of clock-pin slew at TT
       (limit 60; pass 6: 96.3). The four rows are removed from ``signoff/pending``
   * - Open
     - slack: setup -24.6 ps at SS in func, capture and mbist (4 endpoints, -46.0 ps in all; the worst
       ``contexts.free_valid[0]_reg`` to ``contexts.octet_free[46]_reg``); hold -0.8 ps at FF in every mode
       (3 endpoints, -1.7 ps in all, ``rsp_data[365]`` to ``responses.arrive_data[365]_reg``); TT and the
       other corners pass. electrical: 9 slew pins at SS (worst 565 ps at ``_76636_/A2``, on net ``_36236_``
       from an OR3x1), 4 at TT, 4 at FF (worst 442 ps at ``_51988_/A``, a repeater net); none of these nets
       was among the 206 that the ECO round's repair touched. ``port_buffers``: ``scan_in[0]``,
       ``scan_in[2]``, ``scan_in[9]`` and ``scan_in[14]`` meet logic with no buffer between (not traced yet)

Own checks and views (``make signoff``): check-bumps, SLVT share, utilization, chains, scan shift (361,213
checks, 1,284 lockups, 657 cycles), MBIST through the TAP (19,894 cycles), the four-state reset (124,414
samples) and ``make views`` pass; the clock check fails at the slow corner (above). ``make check-views``
passes the GDS, LEF, Liberty (SS, TT and FF, 1,909 arcs each, worst difference 4.54 ps at SS), scan, and
the func, capture and mbist SDC checks; the shift SDC check fails on the same 4,839 endpoints that OpenSTA
leaves untimed behind clock gates whose SE is held at 1.

The release run, ``signoff run signoff/hjp.toml --release --out build/signoff/release -j 6``, ran on the same
build beside the first (74 minutes; ``excerpts/release_1.0.txt``): SIGNOFF FAIL with 23 checks passed, the
22 above and ``record`` (17 of 17 items). The release bars allow no open row, so slack and electrical fail
there, and lvs, drc, routing and clocks fail on the same stale rows.

The ECO round on the routed database
------------------------------------

Pass 7's round repaired setup to +5.3 ps and its routed result extracted at -24.6 ps. Its log shows why the
estimate was blind: the round read the extraction alone, so the resizer had no estimate for any net that
it made or changed (``EST-0027 no estimated parasitics. Using wire load models``, once for each repair
command) and timed those nets with no wire. Two more faults made it route every net again:

- The round extracted the routed database in its own session. Extraction reorders the wires in the
  database that it reads and drops the router's patch shapes (pass 6), and the router was then given those
  wires. The three incremental trials on pass 5's database (above) did the same, so their million markers
  on untouched nets cannot be laid on the router alone; the trial below, with extraction in a session of its
  own, routed clean.
- ``global_route -start_incremental`` in a fresh session on a routed database routes every net again and
  gave estimates that read setup at +92.0 ps against -44.1 ps extracted; ``repair_design`` on those routes
  stopped at ``RSZ-0074`` (a route that reached 1 of a net's 25 pins). Only the guides of the touched nets
  are taken from it.

The round is now four sessions (``flow/eco.sh``): extraction (``flow/extract.tcl``), repair
(``flow/eco.tcl``), a detailed route of the touched nets alone (``flow/eco_route.tcl``, every other net
keeping its wires and guides) and a report on the new extraction (``flow/eco_report.tcl``), for two rounds
at most. The repair session reads placement estimates for every net and then the SPEF over them, so that
routed nets time on their extraction (the session then reads -44.1 ps, as extracted) and each net that the
repair makes or changes is estimated. A router stop on a pin without access (``DRT-1231``) puts that pin's
net among those routed again, up to three times; no trial stopped so.

Trial on pass 7's routed database (``5_3_route``), margins 10 ps setup and 5 ps hold, before the slew and
port steps below existed (a scratch folder, 14 threads):

.. list-table::
   :header-rows: 1

   * - Step
     - Result
   * - Repair
     - slew: 120 nets found, 67 buffers on 117 nets, 3 cells resized; setup -44.1 to +10.0 ps (21
       endpoints: 1 buffer, 31 cells resized, 5 pin swaps); hold -0.8 to +5.1 ps (15 buffers). 277 nets
       touched; 64,923 of 65,200 nets kept their guides
   * - Detailed route of the 277 nets
     - pin access on 4,547 pins; 47.5 minutes (peak 30.2 GB), 19.5 of them in the first iteration, which
       the router spends on the whole design as in a full route. Markers 3,303, 246, 182, 6, 4, 4, 2 ... 3,
       then none after the 18th iteration; 620,152 um of wire
   * - Extracted
     - setup -26.3 ps at ``contexts.octet_free[46]_reg`` (estimate +44.0 ps), then -11.9, -9.2, -7.5, -4.1
       ps (7 endpoints, -59.8 ps in all); hold +5.4 ps (estimate +5.1); 13 slew pins at SS and FF

Hold came out as estimated: over the 153 hold endpoints that moved by 0.1 ps or more, estimate less
extraction was at most 1.1 ps (``scripts/eco_vs_extract.py``; the trial listed the worst 200 endpoints of
each path group). Setup did not: the worst endpoint lost 70.3 ps and two more over 30 ps. No setup margin that
repair could still reach covers that, so the round's setup margin stays at 10 ps and a second round repairs
the first round's routed result on its own extraction (``ECO_ROUNDS`` is now 2).

The worst path of the trial and of pass 7 is the same, ``contexts.free_valid[0]_reg`` to
``contexts.octet_free[46]_reg``, and its clock runs against it: at SS it launches at 300.9 ps and captures
at 223.0 ps, of which 13.3 ps come back as reconvergence pessimism. The launch sits on the tree's latest
branch (below).

Slew on nets that go round a macro
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The round's ``repair_design`` found 120 slew violations and left 10 pins on 5 nets as they were. Each
net's driver and loads stand on either side of a context-store bank (16.7 x 84 um, from the die's north
edge to 67.2 um), and the router went round it: ``_36236_`` (an OR3x1 at 96.5, 88.5 um and loads at 62.2 um)
is 6.0 kohm and 39.2 fF of wire, running from 52 to 92 um in y and out to 131 um in x; ``net22881`` climbs
to the die's north edge and comes back below the banks. Repair sees their slews through the extraction but
rebuffers on a Steiner tree straight across the macro, which needs no buffer. The round now gives each net
still over the limit after ``repair_design`` a buffer (``BUFx4f``) for the loads beyond the macro, at the
middle of the shortest path round the macro's end, and holds those buffers through timing repair.

Port buffers
~~~~~~~~~~~~

Sign-off's ``port_buffers`` item found ``scan_in[0]``, ``[2]``, ``[9]`` and ``[14]`` on their chains' first
flops with nothing between. The scan inputs are unread in the RTL, so the placement stage's port buffering
passes them by, and the stitcher then joins each to its chain; 12 of the 16 got a hold buffer from repair
and the other four nothing. The round now buffers each input port, clocks aside, whose net reaches any
cell other than a buffer: in pass 7's database the four scan inputs and ``test_mode`` (8 gate inputs).

Clock skew: the latest branch
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Read on pass 7's final layout at SS (``6_final`` with its slow extraction, derates off), the earliest sink,
``responses.arrive_data[161]_reg`` (221.2 ps), and the latest, ``refetch.group_marks[17]_reg`` (303.2
ps), share the tree down to ``clkbuf_0_clk`` (90.8 ps). The early path then has 3.3 ps of wire from
``clkbuf_3_6_0_clk`` to ``clkbuf_5_26__f_clk`` and a leaf. The late path has 32.7 ps of wire from
``clkbuf_3_3_0_clk`` to ``clkbuf_5_13__f_clk``, whose input slew of 106 ps then makes that buffer 11.7 ps
slower, a leaf, and a clock gate (``_92531__leaf6``, 21.1 ps to its registers). ``clkbuf_5_13__f_clk`` is
one of the branch buffers that the tree stage moved to the middle of its sinks (20.1 um): its output net no
longer runs round a macro, but its input net from the unmoved two-sink parent now carries that length.

Behind that branch lies a second, general offset. Over every ``clk`` register and lockup latch at SS, the
4,214 behind a clock gate arrived at a median 270.8 ps and the 6,949 others at 242.6 ps. The tree builder
balances each gate's clock pin with the registers (``stand_in_gates``), so the gated registers run one gate
stage late (a median 24.4 ps from a gate's clock pin to its registers; a leaf buffer takes a median 27.3 ps
from its input to its registers). Four changes to the tree stage were tried on pass 7's tree database, each
read with placement parasitics against the same reading of the unchanged tree (skew 62.0 ps slow, insertion
271.9 ps):

.. list-table::
   :header-rows: 1

   * - Change
     - Skew, slow (ps)
     - Insertion, slow (ps)
     - Why it failed
   * - None (pass 7's tree)
     - 62.0
     - 271.9
     - 
   * - Every gate fed from its leaf buffer's input instead of its output (588 gates; the full tree stage,
       lockups chosen again)
     - 104.6
     - 293.8
     - the branch nets took the gates' loads and slowed every leaf under them; 3,049 lockup latches
       instead of 1,265
   * - A buffer of their own (``BUFx12``) for each leaf's gates, fed from the leaf's input
     - 73.0
     - 283.0
     - the gates arrived later, not earlier (latest 259.1 against 247.1 ps)
   * - Larger gates, ``ICGx5`` / ``ICGx8DC``
     - 62.7 / 68.8
     - 272.6 / 278.7
     - more clock-pin load on the leaves, no faster gate stage
   * - Each gate moved to the earliest leaf net with a register within 15 um (450 gates moved)
     - 76.0
     - 285.8
     - the earliest leaves took many gates each and became late

None was kept. The skew row stays open with its cause: the input wire of ``clkbuf_5_13__f_clk`` and the
gate stage behind it.

Pass 8: the incremental ECO and the threshold-voltage swap
----------------------------------------------------------

Pass 8 is ``make signoff THREADS=14`` in a checkout of commit be6eef0, with ``build/`` holding pass 7's
stages up to detailed route (their stamps unchanged by the commits since, so make ran from the ECO
onward). Its placement, tree, global and detailed route are pass 7's.

.. list-table::
   :header-rows: 1

   * - Stage
     - Pass 8
     - Pass 7
   * - Extracted, before the ECO (``5_4_eco_1_before``)
     - WNS -44.1 ps, worst hold -0.8 ps
     - the same
   * - ECO round 1, repair
     - 5 input ports buffered (``scan_in[0]``, ``[2]``, ``[9]``, ``[14]``, ``test_mode``); slew: 120 nets
       found, 67 buffers on 117 nets, 3 cells resized, then 5 nets split round a macro; setup -44.1 to
       +10.0 ps (21 endpoints: 1 buffer, 31 cells resized, 5 pin swaps); hold to +5.1 ps (15 buffers). 297
       nets touched, 64,913 of 65,210 kept their wires and guides
     - 206 nets touched, every net routed again
   * - ECO round 1, route and extraction (``5_4_eco_1``)
     - 43.8 minutes at 14 threads (peak 30.5 GB); markers 3,391, 229, 168, 6, then 2 to 4 until the 20th
       iteration, which left 2. Setup -27.9 ps (``contexts.octet_free[46]_reg``, estimate +44.0 ps), hold
       +5.2 ps, no pin over a slew or capacitance limit at SS or FF
     - 55 minutes; setup -24.6 ps, hold +2.0 ps, slew pins left
   * - ECO round 2, repair
     - slew: 42 nets found, 1 buffer; setup to +10.8 ps (14 endpoints: 1 buffer, 2 cells resized, 5 pin
       swaps); no hold violation. 18 nets touched
     - 
   * - ECO round 2, route and extraction (``5_4_eco_2``, the ECO's result)
     - 29.4 minutes; markers 381, 111, 108, 4, 4, then none. Setup -36.9 ps at the same endpoint, 12
       endpoints, -91.5 ps in all; hold +5.3 ps; no slew or capacitance pin; 68,428 instances
     - 
   * - Threshold-voltage swap (``5_5_vt``)
     - 80 cells to SLVT in four passes (73, 2, 2, 3): setup -36.9 to +3.5 ps on the ECO's extraction, hold
       +5.3 ps unchanged
     - no such stage

The second round made setup worse: its repair saw +10.8 ps and the routed result read -36.9 ps. Over the
200 worst setup endpoints, estimate less extraction was a median 0.4 ps but 78.5 ps at the 90th percentile
and 126.4 ps at most; at the worst endpoint, ``_70544_`` (an AND2x4 whose output net the round routed
again) went from 107.8 to 118.2 ps. Each round's resized and pin-swapped cells put their nets among those
routed again, and the new routes, in the crowded channels beside the context-store banks, are longer
than the placement estimate that the repair judged them by. Hold agreed within 1.7 ps in both rounds.

The threshold-voltage swap needs no route. In the kit's LEF each LVT cell and its SLVT twin differ only in
the implant layers (all 212 pairs compared), so a swap moves no pin and the ECO's extraction still holds.
The stage (``flow/vt_swap.tcl``) swaps every LVT cell on the paths under 3 ps of setup slack, in up to four
passes; registers, latches, clock gates and the clock network keep their masters. A trial of
``repair_timing -sequence vt_swap`` for the same purpose stopped with a segmentation fault in this OpenROAD
build (twice, on pass 8's round-1 database).

A sign-off run on the ECO's result before the swap stage existed (stopped after 16 of its checks, to give
the machine to the stage) read: electrical 25 of 26 items, every slew, capacitance and port-buffer item
passing and only the stale ``hjp:electrical`` row failing; slack setup -36.9 ps at SS (12 endpoints) and
hold -1.7 ps at FF (4 endpoints) in every mode; lock, design, placement, size, structure, grid, lvs,
bench, coverage, crossings, power, parasitics, corners and ir passing.

The hold miss is at the response inputs, and it is the clock again. Sign-off times ``rsp_data[365]``
against the tree's mean arrival, which its session takes at ``req_data[54]_reg`` (175.6 ps at FF), and
captures at ``responses.arrive_data[365]_reg`` (227.3 ps), on the branch below ``clkbuf_5_15__f_clk``,
whose own stage takes 64.9 ps at FF. The flow's session, with both corners loaded, takes the mean at
``arbiter.refetch_word[54]_reg`` (183.4 ps at FF) and reads that endpoint at +6.1 ps, so the ECO's hold
repair saw no miss there. That branch and ``clkbuf_5_13__f_clk`` (the setup
launch) share the parent ``clkbuf_3_3_0_clk``.

Sign-off run on pass 8
~~~~~~~~~~~~~~~~~~~~~~

``make signoff THREADS=14`` ran the full sign-off with ``--record`` (``build/signoff/hjp``, 67 minutes at
``-j 8``) beside the own checks and the views; ``runs/signoff.csv`` is its record and
``excerpts/pass8_signoff.txt`` its check lines. Verdict: SIGNOFF FAIL, 25 checks passed.

.. list-table::
   :header-rows: 1

   * - Result
     - Checks
   * - Pass (25)
     - lock, design, placement, size, structure, grid, lvs, bench (0.824 lines per cycle, 4 hop cycles),
       coverage, crossings, power (86.28 mW), parasitics, corners, ir (VDD 1.62%, VSS 1.77%), equiv,
       macros, gatesim (24 of 24), drc, rtl, mutants, clocks (port registers at most 36.3 ps from the mean
       at SS, limit 47.15; clock-pin slew 43.1 ps at TT, limit 60), constrained, exceptions, sdc, goals
   * - Fail
     - electrical, only on its stale row: every slew, capacitance and port-buffer item passes at every
       corner (the row is removed from ``signoff/pending``). routing: 5 M6 spacing markers between the clock
       trunk's triple-width wires (``clknet_0_clk``, ``clknet_2_3_0_clk``) and ``_32469_`` and ``net23712``,
       nets that the ECO routed again; the router reported none, the cause is not traced, and sign-off notes
       that it holds nets with a non-default rule to the LEF's spacing (pass 7's full route had none)
   * - Open
     - slack: setup passes in every mode at every corner (+3.5 ps at SS); hold -1.7 ps at FF in every mode,
       4 endpoints, -3.1 ps in all, ``rsp_data[365]`` to ``responses.arrive_data[365]_reg`` (above)

Own checks and views (``make signoff``): check-bumps, SLVT share (2.75%, 1,750 of 63,673 cells),
utilization (62.07% at ``6_final``), chains (625 and 624 flops), scan shift (361,213 checks), MBIST through
the TAP (19,894 cycles), the four-state reset (124,414 samples) and ``make views`` pass. The clock check
fails at the slow corner (skew 81.7 ps, from ``responses.arrive_data[398]_reg`` at 229.4 ps to
``refetch.group_marks[17]_reg`` at 311.1 ps; insertion 311.1 ps passes) and passes at the fast corner
(64.8 ps, 231.5 ps). ``make check-views`` fails on the shift SDC view as in pass 7. HB delay cells in the
final database: 1,823, every one ``hold``.

The hold stage
~~~~~~~~~~~~~~

Commit 5669bd7 adds a stage after the swap (``flow/hold_fix.tcl``, ``5_6_hold``) that repairs hold with the
fast corner's libraries alone, as sign-off loads them, so that the response inputs are timed against the
reference that sign-off takes. On pass 8's swapped database it read -7.6 ps there (8 endpoints under 0)
and inserted 34 hold buffers, 68 nets touched, to +2.5 ps. Its first route of those nets was stopped by
the kernel's out-of-memory kill while pass 8's sign-off run shared the machine. A second start, alone,
read 330 markers after the router's first iteration and 217 at 70% of its second, and was stopped there to
leave the machine free for the session's end. The flow at that commit has therefore not yet been run to
GDS, and the stage's effect on sign-off's hold is not measured.
