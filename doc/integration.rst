Anguilla-HJP integration notes
==============================

``hjp`` is the hash-join probe engine of the DPU. The chip carries two of them, one for each 400 Gb/s port,
and both are the same hard block, one flat ASAP7 layout with ten SRAM macros and a 943 ps core clock. Probe
tuples come in from the scan engine on the west edge. Line reads leave for the NIC's RDMA engine and the
lines come back on the north edge, and match pairs leave for the DMA writer on the east edge. The register
port, the TAP and the scan ports are on the south edge, and the core clock enters at the southwest corner.
The interface specification defines what happens at the ports and registers.

The figures in these notes are from the release 1.2 build: ``make gds THREADS=14`` in a clean checkout
with ``build/`` empty, then ``make signoff THREADS=14`` and the full sign-off run with ``--record`` in it
(run record "Closure passes", section "Release 1.2: the clean-checkout build"). Each table says which check gave its figures. Outline, budgets and grid are settings of the flow,
not results. Sign-off passes at level ``hjp``, and so does every own check of the project, the clock
check's insertion delay and skew at both corners included.

Outline
-------

The outline was fixed at RTL freeze. Coordinates are in um from the die's lower left corner, with x growing
to the east.

==========  =======================================================
Item        Value
==========  =======================================================
Die         212.706 x 153.360 um (32,620.6 um2)
Core        208.386 x 149.040 um, lower left corner at (2.16, 2.16)
Long edges  north and south
==========  =======================================================

Pins
----

Each signal pin is a rectangle 0.024 um wide and 0.084 um deep on the die edge, on M5 along the north and
south edges and on M4 along the west and east edges. The floorplan gives each interface a window next to the
logic that serves it, and the pin placer spreads its pins within the window. The table gives pass 5's final
database, with ranges in x along the north and south edges and in y along the west and east edges. There are
1,300 signal pins in all.

=====  =============  =====================================================  ====  =====  ===================
Edge   Interface      Ports                                                  Pins  Layer  Range (um)
=====  =============  =====================================================  ====  =====  ===================
north  Response       ``rsp_valid``, ``rsp_tag``, ``rsp_data``               526   M5     x 79.536 to 137.064
north  Read request   ``req_valid``, ``req_data``, ``req_ready``             66    M5     x 68.016 to 74.280
west   Key ingest     ``s_axis_*``                                           291   M4     y 67.248 to 95.112
east   Match out      ``m_axis_*``                                           291   M4     y 32.112 to 59.976
south  Core clock     ``clk``                                                1     M5     x 2.832 to 2.856
south  Core reset     ``rst_n``                                              1     M5     x 2.928 to 2.952
south  Register port  ``reg_*`` with ``reg_clk`` and ``reg_rst_n``           85    M5     x 28.752 to 36.840
south  TAP            ``tck``, ``trst_n``, ``tms``, ``tdi``, ``tdo``         5     M5     x 40.272 to 40.680
south  Scan           ``scan_en``, ``test_mode``, ``scan_in``, ``scan_out``  34    M5     x 40.752 to 52.296
=====  =============  =====================================================  ====  =====  ===================

Clocks
------

``clk`` enters at the southwest corner pin, where the chip's clock spine drops. A BUFx24 at the pin drives
the trunk, which is routed at three times the minimum width, and a balanced tree fans out from it to every
register, clock gate and SRAM clock pin. ``reg_clk`` (4 ns) and ``tck`` (40 ns) enter on the south edge next
to the register port and the TAP, and each drives a tree of its own. The three clocks are asynchronous to
each other, except in scan shift, where ``clk`` and ``reg_clk`` come from one 10 ns source.

The port budgets below count from the mean clock arrival at the block's registers, not from the pin. The
chip's spine should therefore balance the block by its mean arrival, so that the block's registers see each
edge on average when the neighbours' registers do. The latest sink is the insertion delay, which the
specification limits to 350 ps, and the spread from the earliest to the latest sink is the skew, limited to
80 ps.

================================================  ========  ========  ========  =====================
Figure                                            SS        TT        FF        From
================================================  ========  ========  ========  =====================
``clk`` mean arrival                              279.2 ps  226.4 ps  199.4 ps  sign-off clocks check
``clk`` port registers off the mean, at most      26.8 ps   21.1 ps   23.1 ps   sign-off clocks check
``clk`` earliest sink                             249.4 ps  not run   176.9 ps  own clock check
``clk`` latest sink (insertion delay)             325.2 ps  not run   243.7 ps  own clock check
``clk`` skew                                      75.8 ps   not run   66.8 ps   own clock check
``reg_clk`` mean arrival                          141.2 ps  108.5 ps  91.7 ps   sign-off clocks check
``reg_clk`` port registers off the mean, at most  3.9 ps    2.3 ps    1.7 ps    sign-off clocks check
``tck`` mean arrival                              130.1 ps  100.1 ps  84.3 ps   sign-off clocks check
``tck`` port registers off the mean, at most      11.9 ps   5.9 ps    4.7 ps    sign-off clocks check
================================================  ========  ========  ========  =====================

The sign-off clocks check times func mode with extracted parasitics and allows port registers 47.15 ps off
the mean of ``clk``. The own clock check (``make check-clock``) takes every ``clk`` sink (registers, clock
gates and SRAM clock pins) with extracted parasitics, propagated clocks and no derates, at the slow and fast
corners only. Its skew is the latest late arrival less the earliest early arrival, the early ones taken
with the low ends of the kit's Liberty pin-capacitance ranges (run record "Closure passes", section "Clock
skew: the early-late gap and the wire round the context store"). The global route stage puts a buffer
ahead of the loads that arrive more than 60 ps before the latest sink, which raised the mean arrival of
``clk`` at SS from 251.9 ps in pass 10 to 270.9 ps; the chip's spine balances to the figure above (run
record "Closure passes", section "Clock skew: gated registers and the early sinks").

Port budgets
------------

The block is timed against these external delays. Each is the largest delay outside the block, counted from
the mean clock arrival at its registers, and the smallest is 0 at every port. Every input is taken to be
driven by a BUFx4 and every output to drive 10 fF. In scan shift every port gets the budget of the last row.
The reset pins have no budget, because the block synchronizes them.

====================  =========================  ===========  ===========  ============
Interface             Ports                      Clock        Input delay  Output delay
====================  =========================  ===========  ===========  ============
Response              ``rsp_*``                  ``clk``      470 ps       none
Read request          ``req_*``                  ``clk``      515 ps       515 ps
Key ingest            ``s_axis_*``               ``clk``      380 ps       380 ps
Match out             ``m_axis_*``               ``clk``      425 ps       425 ps
Register port         ``reg_*``                  ``reg_clk``  1.6 ns       1.6 ns
TAP                   ``tms``, ``tdi``, ``tdo``  ``tck``      10 ns        10 ns
Scan, outside shift   ``scan_*``, ``test_mode``  ``clk``      377 ps       377 ps
Every port, in shift  all                        its own      4 ns         4 ns
====================  =========================  ===========  ===========  ============

The design also assumes two things of the NIC. It must return every line within 4,096 core cycles (3.86 us)
of the request, because after a core reset the engine counts every arriving line as stale for that long. Its
mean round trip must stay at or below 590 ns for the engine to sustain four lines every five cycles
(specification, Throughput), and at 590 ns only where batch ends are free: the last chain c of a batch
and the next batch's pairs per line m keep m x (c - 1) <= 1, and each batch holds at least 512 + 560 x c
lines. A batch end that holds ingest needs a mean round trip at or below 557 ns and at least 13.6 lines of
batch for each cycle that the batch end costs in hold and second reads (19,800 lines for c = 4 and m = 1),
and for 1 < m x (c - 1) < 1.6 no rate is stated. These bounds take single round trips within 50 cycles of
their mean (specification, Batch ends). ``scan_en`` and ``test_mode`` must be low in functional use.

Resets
------

Every reset is active low. ``rst_n`` and ``reg_rst_n`` are sampled by a two-stage synchronizer in their own
clock, so either edge may come at any time, but a reset acts only while its clock runs. ``trst_n`` resets
the TAP asynchronously.

=============  ===========  ============================  ========================================
Reset          Clock        Minimum low time              Resets
=============  ===========  ============================  ========================================
``rst_n``      ``clk``      24 ``clk`` cycles (22.6 ns)   the core with its registers and counters
``reg_rst_n``  ``reg_clk``  4 ``reg_clk`` cycles (16 ns)  the register side of the bridge
``trst_n``     ``tck``      1 ``tck`` cycle (40 ns)       the TAP and the MBIST start bit
=============  ===========  ============================  ========================================

The interface specification sets no order between the three resets, and a reset of one domain leaves the
others alone. Two rules bind. ``tms`` must be high while ``trst_n`` rises. After an MBIST run, ``tck`` must
run for three cycles after the run is done before ``rst_n`` falls, and that core reset is needed before the
engine takes traffic again (test description, MBIST). In ``test_mode`` the synchronizers are bypassed and
the pins reset the logic directly.

Power
-----

The block has one supply net, VDD, and one ground net, VSS, with no switch. The grid carries them from the
M1 and M2 rails up to M8 (horizontal) and M9 (vertical) straps over the whole core. The M8 and M9 straps are
1.5 um wide and 1 um apart, and each net has one every 5 um. Below them each net has an M7 strap every 10.8
um and M5 and M6 straps every 5.4 um.

The bump array lies over the block and feeds the M9 straps directly. Its columns are 25 um apart and
alternate between the nets, so that each net's bumps are 50 um apart in x, and its rows are 50 um apart. The
power-grid stage places it from the outline:

===========  ============================================================
Item         Value
===========  ============================================================
Pad          20 um square, wholly on the die
VDD columns  x = 18.9, 68.9, 118.9 and 168.9 um
VSS columns  x = 43.9, 93.9, 143.9 and 193.9 um
Rows         y = 26.7, 76.7 and 126.7 um
Bumps        12 per net
Supply pins  48 per net, one on each of the four M9 straps under each pad
Feed points  240 per net, five along each of those straps
===========  ============================================================

Sign-off's power and ir checks give the release 1.2 build's figures on the activity of the workload run's
first part (``test=workload`` up to ``power_end_ns``, func mode, TT):

==========================  ==============================================================  =====
Figure                      Release 1.2                                                     Limit
==========================  ==============================================================  =====
Workload power              94.81 mW (SRAM part an estimate, typical-only models)           none
Clock network part of it    20.73 mW (``make clock-report``)                                none
Static drop, VDD            1.79% (12.6 mV)                                                 2.4%
Static drop, VSS            1.78% (12.5 mV)                                                 2.4%
==========================  ==============================================================  =====

The specification allows a static drop of 3% per rail at 1.25 times the sustained-probe power, which is 2.4%
at the workload's power because static drop is linear in current. The drop is computed from ideal supplies
at the feed points, so it is the block's part of the chip's drop budget. The drop from the package to the
bumps is the chip's and adds to it.

Keep-outs
---------

The block fills its die outline, and the chip places no cell inside it. The chip routes no signal over the
block on any layer. M1 to M7 carry the block's signals (the router uses M2 to M7, and M1 and M2 hold the
rails), and M8 and M9 carry its supply straps from x = 2.16 to 210.55 um and from y = 1.85 to 150.85 um. The
chip's supply connects to the block only through the bumps over it. Signal wires reach each pin from outside
the outline, on the pin's layer.

Test hook-up
------------

==============================================  ===========================  =====================================
Pins                                            Use                          In functional use
==============================================  ===========================  =====================================
``scan_in[15:0]``, ``scan_out[15:0]``           one scan chain per bit       ``scan_out`` is ignored
``scan_en``                                     high while the chains shift  low
``test_mode``                                   high in shift and capture    low
``tck``, ``trst_n``, ``tms``, ``tdi``, ``tdo``  the block's own TAP          may stay in reset with ``trst_n`` low
==============================================  ===========================  =====================================

The TAP's IDCODE is 0x04A50001 (version 0, part number 0x4A50, manufacturer field 0 in the RTL). ``tdo``
changes on the falling edge of ``tck`` and has no enable. It is driven low outside Shift-IR and Shift-DR, so
the chip either chains it or selects it with a multiplexer. The TAP starts the MBIST of the ten SRAMs and
reads its result. The test description gives the chains, the modes, the TAP instructions and the MBIST
sequence.

In the release 1.2 build the 16 chains hold 625 flops (chain 0) or 624 (the rest), 9,985 in all,
with 1,352 lockup latches; a load takes as many shift cycles as the longest chain has flops. The
gate-level shift simulation (``make scan-shift-final``) shifts them at 100 MHz for 657 cycles and passes. The MBIST of all ten SRAMs, started and polled through the TAP, takes 19,894
core cycles on the routed netlist (``make mbist-tap-final``; the specification allows 50,000).

Hand-off views
--------------

``make views`` writes these views of the final database into ``build/hjp/views/``:

=======  ====================================================================================
View     Contents
=======  ====================================================================================
GDS      the final layout, with the SRAMs as empty cells since the kit has no layout for them
LEF      the abstract with the outline, the pins and the obstructions
Liberty  func mode timing models at SS, TT and FF
Netlist  the final netlist for simulation, and a second one with power pins
SPEF     parasitics extracted from the final layout
SDC      one file for each mode (func, shift, capture and mbist)
STIL     the scan description, with the full order of every chain
=======  ====================================================================================

The SRAM macros have typical models only. Every Liberty figure, and every figure that involves the SRAMs
(their timing, power and drop), is therefore an estimate. The constraints derate the SRAMs by 10% at every
corner to cover the missing corners.

Open items
----------

In the full sign-off run of the release 1.2 build (run record "Closure passes", section "Release 1.2: the
clean-checkout build") every check passes: setup (+13.3 ps at SS), hold (+5.3 ps at FF), slew,
capacitance and the port buffers at every corner and in every mode, routing, DRC and LVS. The project's
own checks pass too. The open-item list (``signoff/pending``) has one row, the clock network's power. The
views are those of the release 1.2 layout, and each passed its consumer check in the same build.

===========================  ==========================================================================================
Item                         Release 1.2
===========================  ==========================================================================================
Clock skew                   75.8 ps at SS by the own clock check (limit 80, 60 planned), 66.8 ps at FF; sign-off's clocks check passes
Clock power                  20.73 mW of the workload's 94.81 mW, over the 12.2 mW that the clock power work aims at; no limit is set for the block
Throughput at 600 ns         0.789 lines per cycle at a mean round trip of 600 ns, below 0.8; 0.8006 at 590 ns, the envelope
Shift SDC view               every register timed in OpenSTA, ``scan_en`` into the SE pins included; the view's check reads no unconstrained endpoint
SRAM figures                 every timing, power and drop figure that involves the SRAMs rests on their typical-only models
===========================  ==========================================================================================
