Anguilla-HJP specification
==========================

``hjp`` is the hash-join probe engine for one 400 Gb/s port of the DPU. It takes probe tuples from the scan
engine, hashes each key to a bucket of a hash table in remote memory, reads the bucket's 64-byte lines
through the NIC's RDMA engine, compares the key with the four slots of every line, follows the chain and
streams (probe row ID, build row ID) pairs to the DMA writer. It is one flat ASAP7 block with a 1.06 GHz
core clock (943 ps), about 50,000 placed instances and ten SRAM macros.

The interface specification defines what is seen at the ports and registers. This document describes how
the block is built, and derives its sizes and margins.

Units
-----

.. list-table::
   :header-rows: 1

   * - Unit
     - Function
     - Macros
   * - ``hjp_ingest``
     - Checks the keep pattern, tags each tuple with its batch and hands a beat's tuples to the lane one per
       cycle
     -
   * - ``hjp_hash_lane``
     - Hash and head line address, one tuple per cycle
     -
   * - ``hjp_alloc``
     - Per-context state in flops, one prefetched free tag per bank, long-chain reservations
     -
   * - ``hjp_ctx_store``
     - Context banks and their port arbiter
     - 2 x fakeram_256x128
   * - ``hjp_req_queue``
     - Lane request FIFO over both macros, interleaved by entry parity, with a flop bypass
     - 2 x fakeram7_128x64
   * - ``hjp_req_arb``
     - Hop queue, refetch and lane arbitration, output skid
     -
   * - ``hjp_rsp_pipe``
     - Response port registers, context read, four key compares, the park, drop, hop and retire decision
     -
   * - ``hjp_park``
     - Parking FIFO of whole lines with a flop bypass
     - 2 x fakeram7_64x256
   * - ``hjp_packer``
     - Packs the pairs of each line into 4-pair beats
     -
   * - ``hjp_stage``
     - Staging FIFO of beats with a flop bypass and read-ahead
     - 4 x fakeram_256x64
   * - ``hjp_regs``, ``hjp_reg_bridge``
     - Registers and counters in the core domain, four-phase bridge from ``reg_clk``. A counter is three
       16-bit segments, and each carry reaches the next segment a cycle later. The low-word read and the
       high-word shadow add the pending carries back, so every read returns the exact count
     -
   * - ``hjp_tap``, ``hjp_mbist``
     - IEEE 1149.1 TAP, March C- sequencer
     -
   * - ``hjp_sram_128x64``, ``hjp_sram_256x128``, ``hjp_sram_64x256``, ``hjp_sram_256x64``
     - Macro wrappers with the MBIST mux, a local compare and a sticky fail bit
     -
   * - ``hjp_sync``, ``hjp_reset_sync``
     - Two-stage synchronizer, reset synchronizer. The clock gates are not an RTL module: synthesis
       inserts ICGs with a test enable for register groups that share an enable, and the scan step ties
       that enable to ``scan_en``
     -

A tuple takes this path. Ingest hands it to a hash lane, which computes the head line address, takes a free
tag, writes the context word and pushes a request word into its queue. The arbiter sends the request to the
NIC. When the line returns, its slots are compared with the probe key, the matches go to the packer, and
the probe either requests the next line of the chain (a hop) or retires. Pairs leave on ``m_axis``, through
staging when the output stalls.

Normal operation
----------------

Ingest and hash
^^^^^^^^^^^^^^^

The lane takes one tuple per cycle. The multiplier forms only the low 64 bits of key x MULT, with a radix-4
Booth array (the recoding of MULT is registered when MULT is written), a carry-save tree over two stages and
a 64-bit carry-propagate add. The top k bits of the product are the bucket, and TABLE_BASE is added to give
the head line (interface specification, Hash and chain walk). The lane has about five stages, each planned
at less than 70% of the period at the slow corner after synthesis.

Two lanes were planned, and ``LANES`` in ``rtl/hjp_pkg.sv`` was set after trial synthesis to the setting
nearest the planned 50,000 placed instances. That is one lane: 52,994 synthesized cells against 62,004
with two (the run record "Lane count"). One lane still meets the target, because with one-line chains a
new probe is needed in at most 0.8 of the cycles, but it halves the refill rate after a reset. The lane
takes tuple 0 of a beat and then tuple 1, the two 128x64 macros form a single request queue interleaved by
entry parity, and the lane writes whichever context bank no response reads.

``LANES`` = 2 is kept only so that the trial synthesis count can be repeated. It is not a supported build,
because each of its lane queues would be one macro that alternates reads and writes when backed up, and
tuple t would always go to lane t and so to bank t, which leaves beats with one tuple only bank 0's 256
contexts.

Contexts
^^^^^^^^

A context holds one probe. Its 128-bit word (key, probe row ID, bucket) is written once, at allocation,
into one of two 256x128 banks. Tag bit 8 selects the bank.
Everything that changes during the walk is kept in flops in ``hjp_alloc``: a free bit, a waiting bit, the
refetch mark, the epoch bit and a 4-bit skip count, 8 bits per context and 4,096 flops in all. A dropped
line must update its context in the cycle it arrives, and in that cycle the bank's single port is busy
with the line's own read.

The state of an arriving line's context is read through an AND-OR tree over the 512 contexts. The port
registers also hold the tag decoded, its high and low octal digits together one-hot over 64 and its middle
digit one-hot over 8, so that no select bit drives more than 48 gate inputs. ``STATUS.idle`` needs to know
that every context is free. A flag per group of eight contexts is registered from the next state, so that
the check is an AND of 64 flags and still follows the state exactly. The arriving line's bank is also
registered as one flop per bank, and both the bank port and the lane's allocation start from it.

Each bank serves, in order of priority, the read for an arriving line, the allocation write and the
refetch read. At most one line arrives per cycle. The lane writes whichever bank is not being read and
has a free context. At the target rate with one-line chains
each bank is read in about 0.4 of the cycles and written in about 0.4, which leaves a fifth of its cycles
for refetch reads.

Request issue
^^^^^^^^^^^^^

Hop requests go first, then refetches, then the lane's new probes. The arbiter's output register is
followed by a 2-entry skid. ``req_ready`` has a 515 ps external delay, which leaves 400 ps inside the
block, too little to stop the arbiter's choice for the same edge.

Response, compare and hop
^^^^^^^^^^^^^^^^^^^^^^^^^

Every line is compared as soon as it arrives, because the context read port belongs to arriving lines in
every cycle. The hop loop has these register stages:

.. list-table::
   :header-rows: 1

   * - Edge
     - Register stage
   * - 1
     - Response port registers (``rsp_valid``, ``rsp_tag``, ``rsp_data``)
   * - 2
     - Context bank read, addressed straight from the registered tag, and context state read from flops
   * - 3
     - Four 64-bit compares, match mask and decision registered
   * - 4
     - Hop request in the arbiter's output register
   * - 5
     - The NIC samples ``req_valid`` and ``req_data``

``hop_cycles`` counts from the edge at which the engine samples the response to the edge at which the NIC
samples the hop request, here 5 - 1 = 4, against the specification's limit of 6. Two registers can still be
added where placement needs them, on the 512-bit response bus or on the way to the north request pins.
The context read cannot leave the loop, so the context banks must stay next to the response channel.

The tightest stage is edge 2 to edge 3. SRAM clock-to-output (240 ps), a 64-bit compare (150 ps) and the
decision (about 80 ps) take 470 ps of the 915 ps left after the 3% setup uncertainty. The remaining 445 ps
cover flop setup, derates and the wire across the 27 um response channel.

A hop is decided at edge 3 only against a free entry of the hop queue, counted together with the hops
already decided. A decided hop therefore always has a place. Lines whose hop index is below the context's
skip count have their pairs suppressed (see Drop and refetch). A line completes when its pairs enter the packer
and its hop or retirement is taken. When either cannot happen in that cycle, the line parks, with its match
mask, probe row ID and tag (49 bits) written into its ignored bits [511:440]. It completes when it leaves
parking and needs no second context read. A parked context issues no hop, which slows a stalled engine by
itself.

Match output
^^^^^^^^^^^^

The packer packs 0 to 4 pairs from each line into 4-pair beats. Staging is bypassed while it is empty. When
the output stalls, beats are staged and lines park. New lines and beats that can go straight on do so, and
parked lines and staged beats drain in the cycles that new traffic leaves free. The last beat of a batch
waits until staging holds no other beat of that batch.

Throughput
----------

The target is four lines every five cycles, that is 0.8 x 64 B x 1.06 GHz = 54.3 GB/s against the port's
400 Gb/s = 50 GB/s.

By Little's law, 512 contexts at 0.8 lines per cycle cover a loop of 512 / 0.8 = 640 cycles (604 ns) from a
context's request to its next request. The loop is the NIC's round trip plus the engine's own part:

* 4 cycles from response to hop request (``hop_cycles``),
* about 6 more when the line retires its probe and the tag goes to a new probe (free tag, context write,
  queue, arbiter),
* 1 to 2 cycles of waiting at the arbiter at 80% channel load. A single server with fixed service time at a
  load of 0.8 waits 0.8 / (2 x 0.2) = 2 cycles on average.

With one-line chains every loop ends in a new probe, and the round trip can be at most
640 - 4 - 6 - 2 = 628 cycles. We state the envelope as a mean round trip of 625 cycles (590 ns). With a
mean round trip R in cycles, the rate is 512 / (R + 12) lines per cycle, and never more than one line per
cycle, which is the response channel's limit:

.. list-table::
   :header-rows: 1

   * - Mean round trip
     - Cycles
     - Lines per cycle
     - GB/s
   * - 500 ns
     - 530
     - 0.94
     - 64.1
   * - 557 ns
     - 590
     - 0.85
     - 57.7
   * - 590 ns (envelope)
     - 625
     - 0.80
     - 54.5
   * - 600 ns
     - 636
     - 0.79
     - 53.6
   * - 700 ns
     - 742
     - 0.68
     - 46.1

At 600 ns the rate is 0.79 to 0.80 (0.797 with hops only), and the target's round trip of about 600 ns has
no margin. The NIC's mean round trip must stay at or below 590 ns, which the integration notes state. At
the envelope only a free batch end keeps the rate; a batch end that holds ingest needs a shorter round trip
and a long batch (Batch ends).

The workload run has three parts, and its NIC model returns lines out of order, at most one per cycle.
The first part returns each line 540 to 640 cycles after its request (a mean of about 593 cycles with the
one-line-per-cycle limit, 559 ns), on a table with chains of up to four lines, and its window contains a
batch end. It prints ``FIGURE lines_per_cycle_557ns`` and gives the activity for power, which ends at
``FIGURE power_end_ns``. Around a batch end, next-batch lines that find staging full of held pairs are
dropped and read again (interface specification, Batches), and those second reads are counted too, so the
run also reports its drops. The second and third parts start from all contexts free on a table of one-line
chains with batches of 4,096 tuples, and measure 12,000 cycles that begin 25,000 cycles after their first
request, once the returning waves have spread out. The second part's round trip averages 625 cycles, the
envelope, and it prints ``FIGURE lines_per_cycle``, which the target judges. The third part's averages 636
cycles (600 ns) and prints ``FIGURE lines_per_cycle_600ns``. Each part prints the mean round trip that the
model gave over its window. ``FIGURE hop_cycles`` comes from the latency run, which has no contention.

Batch ends
^^^^^^^^^^

The engine keeps two batches open (interface specification, Batches). After a ``tlast`` beat it takes the
next batch's tuples at once, and the contexts that the earlier batch frees are reused without a pause. A
batch end therefore no longer costs a drain of the longest chain.

Draining at each batch end would cost about c loops for a batch whose last probe walks a chain of c lines,
less about 128 cycles won back because the channel refills at one request per cycle. For 16,384 one-line
tuples at the workload's round trip (loop 602 cycles, peak 0.85 lines per cycle) and a four-line chain at
the end, that is 16,384 / (16,384 / 0.85 + 4 x 602 - 128) = 0.76 lines per cycle.

With two batches open, the remaining cost comes from the pairs of the next batch, which wait in staging
until the earlier batch's last beat has left. Let c be the length in lines of the earlier batch's last chain,
m the number of next-batch pairs per line, R the mean round trip in cycles and P = 512 / (R + 12) the peak
rate, never more than one line per cycle. Single round trips spread around R: the workload run's NIC model
draws each within 50 cycles of its mean, and the bounds below take a spread of s = 50 cycles. The next
batch's lines arrive from about one loop after the batch end, and the earlier batch finishes about c loops
after it. In the c - 1 loops between, the next batch adds 0.8 x m x 640 x (c - 1) = 512 x m x (c - 1) pairs
to staging at the mean. Ingest holds at 192 beats (768 pairs). The batch end is free when

* m x (c - 1) <= 1, which keeps those pairs at 512 or fewer at the mean. With the spread, the next batch's
  first lines come back s cycles early, each line of the earlier batch's chain s cycles late, and about 10
  cycles pass from the chain's last line to the batch's last beat, so the pairs reach
  P x m x ((c - 1) x (R + 6) + (c + 1) x s + 16). For m x (c - 1) <= 1 that stays under 680 pairs at any
  mean round trip, below the hold; and
* the next batch holds at least 512 + 560 x c lines, so that its own ``tlast`` does not arrive before the
  earlier batch's last beat leaves (ingest stops after a second ``tlast``). The next batch's tuples take
  contexts as fast as contexts free, at P, so a batch of L lines has its ``tlast`` taken about L / P cycles
  after the batch end. The earlier batch's last chain takes up to c x (R + s + 6) cycles, 6 of each loop
  being the hop's own (``hop_cycles`` and the arbiter). P x (R + 56) is at most 556 lines at any mean round
  trip, the most at R = 500 cycles, so 560 x c lines outlast the chain. The 512 lines more, one loop at the
  peak, cover the cycles from the chain's last line to the batch's last beat and the unevenness in how fast
  contexts free.

At m x (c - 1) = 1.5 the pairs would reach the hold at the mean. When the first condition fails, ingest is
held for about (c - 1) x 602 - 768 / (0.8 x m) cycles at the workload's mean round trip, which is positive
once m x (c - 1) exceeds 960 / 602 = 1.6. With the spread the hold lasts up to
(c - 1) x (R + 6) + (c + 1) x s + 16 - 768 / (P x m) cycles, by the same three terms as above. This grows
with R when m x (c - 1) > 1.5, so its value at 557 ns (R = 590, P = 0.85) covers every shorter round trip.
The lines still in flight fill the last 64 beats of staging, and a next-batch line that then finds no room
is dropped for refetch. It is not parked, because parking is one FIFO, and a next-batch line at its head
would block the earlier batch's lines behind it until the boundary passed, which never happens. At most
512 - 256 / m lines are dropped, all the contexts less those whose pairs fit in the last 64 beats. A dropped
line at hop index h costs its probe h + 1 more line reads, and each read takes 1 / P cycles of the engine's
capacity.

A batch end's cost in cycles, the hold and the second reads, has to be paid for by the margin of the peak
rate over 0.8, and that margin depends on the round trip:

* At the workload's round trip (557 ns, loop 602 cycles, peak 0.85 lines per cycle) each cycle of cost must
  be paid for by about 0.8 x 0.85 / (0.85 - 0.8) = 13.6 lines of batch.
* At the envelope (590 ns, loop 637 cycles) the peak with free batch ends is 512 / 637 = 0.804, the
  target itself to within 0.005. Each cycle of cost would need about 0.8 x 0.804 / 0.004 = 160 lines of
  batch or more, and the last row of the table below over 200,000 lines. At the envelope only a free batch
  end keeps 0.8; a batch end that holds ingest lowers the rate there. The first part's table of the
  workload run (m x (c - 1) about 2.5) gives 0.769 at the envelope with batches of 20,480 tuples (run
  record "Throughput at the round-trip envelope", Traffic).

.. list-table::
   :header-rows: 1

   * - Last chain c
     - Next-batch pairs per line m
     - Ingest held at 557 ns
     - Batch for which 0.8 is stated at 557 ns
     - Batch for which 0.8 is stated at the envelope (590 ns)
   * - 1
     - any
     - 0
     - at least 1,072 lines
     - at least 1,072 lines
   * - 3
     - 0.5
     - 0
     - at least 2,192 lines
     - at least 2,192 lines
   * - 4
     - 1
     - about 850 cycles at the mean round trip and up to about 1,150 with the spread; about 230 lines
       dropped for refetch at the mean and up to 256
     - at least 19,800 lines, 13.6 x (1,150 + 301)
     - none: the target is not stated

In the last row the second reads of up to 256 dropped one-line probes take about 301 cycles of the engine's
capacity on top of the hold. The table's figures follow from the formulas above.

The rate target is therefore stated as follows, for round trips within 50 cycles of their mean:

* m x (c - 1) <= 1: for batches of at least 512 + 560 x c lines, at any mean round trip up to the envelope
  (590 ns).
* 1 < m x (c - 1) < 1.6: not stated at any round trip. The hold formula gives no held cycle at the mean
  round trip, yet the next batch's pairs come within a third of the hold or reach it, and no bound is
  derived.
* m x (c - 1) >= 1.6: only at mean round trips up to the workload's 557 ns, for batches of at least 13.6
  lines for each cycle of the batch end's cost, that is the hold with the spread at 557 ns and 1 / 0.85
  cycles for each second read (19,800 lines for c = 4 and m = 1). Between 557 ns and the envelope the
  target is not stated for such batch ends.

Buffers and thresholds
----------------------

Each FIFO bypasses its macros while empty. When backed up, every FIFO but the lane request queue drains by
alternating reads and writes on the single port.

.. list-table::
   :header-rows: 1

   * - Buffer
     - Size
     - Reason
   * - Lane request queue
     - 256 words of 64 bits, over both 128x64 macros
     - The lane pushes at most one request per cycle, and the channel takes one in every cycle that no hop
       or refetch wants. The queue therefore fills only while hops, refetches or a low ``req_ready`` hold
       the channel, or in the stale window after a core reset, where it takes the requests of half the
       contexts before the lane waits. Entries alternate between the two macros by parity, so a backed-up
       queue writes and reads in the same cycle and the lane keeps its rate.
   * - Hop queue
     - 4 entries, flops
     - Keeps the hops of about 5 cycles of low ``req_ready`` at 0.8 lines per cycle before a line parks for
       want of a hop entry.
   * - Output skid
     - 2 entries, flops
     - ``req_ready`` arrives too late to stop the word already chosen.
   * - Parking
     - 64 lines of 512 bits
     - A line spans both 64x256 macros. 64 lines are 80 cycles of arrivals at 0.8 lines per cycle.
   * - Staging
     - 256 beats, 1,024 pairs
     - A beat spans all four 256x64 macros. 1,024 pairs cover an output stall of 1,280 cycles at one pair
       per line, or 320 cycles when every slot matches.
   * - Long-chain reservations
     - 8, flops
     - Each keeps one parking entry. At least 56 entries stay free for other lines.

Refetches are issued only while fewer than 16 lines are parked. A refetch walk takes a hop for every line
below its skip count, and when parking is nearly full those lines would park or drop again. New tuples are
held while more than 48 lines are parked or staging holds 192 beats or more, that is, at three quarters of
either buffer. The lines already in flight keep arriving for up to one loop after the hold. The last
quarter takes the first of them, and drop and refetch handle the rest. Of parking's last 16 entries, 8 can
be held by long-chain reservations.

Special cases
-------------

Drop and refetch
^^^^^^^^^^^^^^^^

The response channel has no ready, up to 512 lines can be in flight, and the buffers hold 64 lines and
1,024 pairs, so a long output stall can overrun them. A line that finds no room is dropped before any of
its pairs is emitted. The probe's skip count becomes the larger of its value and the line's hop index, so
a second drop during a refetch walk never lowers it, and the probe is marked for refetch. The refetch reads
the bucket from the context word (the lowest-priority bank access), requests the head line again with hop
index 0 and walks the chain with the pairs of lines below the skip count suppressed. Every pair is emitted
exactly once and no line is lost.

Long chains
^^^^^^^^^^^

Because the hop index in the tag saturates at 15 and the skip count has 4 bits, lines from 15 on cannot
be told apart and must never be dropped. A probe that reaches line 15 with a next pointer takes one of the 8
long-chain reservations, which keeps one parking entry for it until it retires. Its later lines can always
park. If no reservation is free, line 15 is dropped for refetch as above (skip count 15), and the probe
tries again when its refetch walk reaches line 15. A chain of 65 rows has 17 lines and takes a reservation.

Batches
^^^^^^^

Ingest gives every tuple the current epoch bit, and the bit is stored with its context. A ``tlast`` beat
flips the epoch. A batch has ended on the output when no context of its epoch is allocated, no line of it
is parked and none of its pairs is pending. Its last beat then carries ``m_axis_tlast``, with the remaining
0 to 3 pairs, or none with ``m_axis_tkeep`` all zero. Pairs of the next epoch enter staging behind a
boundary and leave after that beat. A second ``tlast`` stops ingest until the earlier batch's last beat has
left, which is why one bit is enough. A ``tlast`` beat with no tuple present ends its batch.

Stale lines
^^^^^^^^^^^

A line is stale when its context is not waiting for a line: the context is free, it already has its line,
its refetch is pending, an MBIST run is active, or the stale window is open. A stale line is dropped and
counted. A core reset discards every probe, but the NIC still returns lines for requests issued before it.
For ``STALE_WINDOW`` = 4,096 core cycles (3.86 us) after ``rst_n`` is released the engine therefore issues no
request and treats every line as stale. It still accepts tuples and queues their requests. The NIC must
return every line within 4,096 cycles of its request, which is 6.4 times the workload's longest round trip.
Without the window, an old line for context 0 at hop h would be taken by the new probe on context 0, and
the real head line would follow, two lines on one credit.

Clocks
------

.. list-table::
   :header-rows: 1

   * - Clock
     - Period
     - Setup uncertainty
     - Drives
   * - ``clk``
     - 943 ps (10 ns in scan shift)
     - 28 ps (300 ps in shift)
     - Everything except the register side of the bridge and the TAP
   * - ``reg_clk``
     - 4 ns (10 ns in scan shift)
     - 120 ps (300 ps in shift)
     - Register side of the bridge
   * - ``tck``
     - 40 ns
     - 1.2 ns
     - TAP

Hold uncertainty is 8 ps on every clock. The three clocks are asynchronous to each other in functional use.
In scan shift, ``clk`` and ``reg_clk`` come from one tester source.

``clk`` enters at the southwest corner, where the chip's clock spine drops. A trunk on M6 and M7, with
triple width (the deck forbids even multiples of the minimum width on M6 and M7) and double spacing, runs about 100 + 71.5 = 171.5 um to the middle of the core, and a
balanced tree with SLVT clock buffers fans out from there. At the slow corner the trunk costs about 70 ps
and the tree about 250 ps. Insertion delay is planned at 320 ps against the specification's limit of
350 ps, and skew at 60 ps against 80 ps, with every gated branch balanced. An early tree on the first
placement gave the first reading of both; it cannot confirm them, since the branches that set the latest
arrivals are only seen once the clock nets are globally routed (below). The global route stage's arrival
report is the first reading with routed clock nets, and the own clock check on the final layout is the one
that binds. The north-edge port registers are the farthest sinks, and
they must also arrive within sign-off's port-skew window around the mean arrival, since the port budgets
count from that mean.

The skew target covers every ``clk`` sink: registers, lockup latches, clock-gate clock pins and SRAM clock
pins. Synthesis gives one clock gate to each shared enable (ICGs whose test enable is ``scan_en``, so that
every flop shifts in scan mode), up to 1,091 registers on one gate. The tree stage therefore splits each gate
into copies of at most eight registers within 20 um, placed amid them, so that a gate sits at the leaves and
its clock pin arrives within a gate delay (about 30 ps) of its registers. During tree synthesis a flop
stands in for each gate, so that the tree builder balances the gates with the registers rather than
giving them a tree of their own. SRAM clock pins are left out of tree synthesis; each then takes its clock
from a buffer of its own at its pin, fed from the input of the nearest leaf buffer, so that it sits at the
registers' depth. Each branch buffer of four sinks or more that stands over 10 um from the middle of its
sinks then moves there (beside the nearest sink where the middle lies on a macro): the tree builder puts a
branch buffer at its branch point, and where that point falls on a macro, legalization can put it on the
macro's far side, whose net then runs round the macro's end. A BUFx24 at the ``clk`` pin drives the wire
to the root. The trials that chose these
steps are in the run records (clock tree trials).

The tree builder leaves two offsets that the skew target sees. A gated register arrives a gate delay
after the ungated registers of its leaf (23 ps on average at SS), and the skew is taken from the earliest
early arrival to the latest late one, which adds each sink's early-late gap of about 4.5%. The latest
arrivals are only known once the clock nets are globally routed, since some branches go round the
context-store banks, where M6 is the only horizontal layer. So the global route stage reads every sink's
arrival at SS, and each load of a buffer (a register's or SRAM's clock pin, or a gate's) whose earliest
sink arrives more than 60 ps before the tree's latest moves behind a buffer of that driver's master,
placed beside it. A second pass catches loads that the first left early. On pass 10's tree this moved
6,762 and then 2,213 loads behind 485 buffers and took the skew at global route from 83.2 to 69.6 ps, with
insertion 3.4 ps later, and to 67.0 ps at SS and 55.9 ps at FF once routed (run records, clock skew: gated
registers and the early sinks).

A sizing of the buffers at the end of the tree, for clock power, is under trial and is not part of the
released design: the global route stage runs it only when the flow is given ``CLOCK_SIZING=1``. In its
first full build (commit 2d194bf) the clock network drew 10.92 mW in the workload against release 1.1's
17.88 mW, but the own clock check read 80.6 ps of skew at SS on the final layout, over the 80 ps limit
(run records, release 1.2 candidate build). The rule is kept here as it stands. The tree builder gives
every leaf buffer a BUFx16f whatever it drives, and the early-sink passes add buffers of the same master,
so that in release 1.1 these 867 buffers drew 13.9 mW of the clock network's 17.9 mW in the workload,
mostly inside the cells (run records, clock power). The tree builder's last buffers (those that drive
none of its other buffers) and then the early-sink buffers, first pass first, each take the weakest of the
SLVT buffers BUFx4f, BUFx6f, BUFx8, BUFx10, BUFx12 and BUFx16f with which three conditions hold at SS with
nominal delays:

- the slowest slew at its loads stays within the slowest slew at any ``clk`` sink before the early-sink
  passes;
- no sink behind it arrives later than the tree's latest late arrival, read after the passes;
- its earliest sink arrives no earlier than that latest less the 60 ps target, or no earlier than it did
  before, whichever is earlier.

A buffer with which none of the masters meets all three keeps its own. A weaker buffer adds delay at
sinks that were early, inside the window that the passes made. Each buffer is judged with the buffers
before it already changed, but a later change alters the input load that an earlier one's driver sees,
so the window is read again once all are sized (the stage's arrival report). Only masters change: the
placement stays, and the global route is updated where the pins moved. The lockup latches are chosen at
the tree stage, before these changes, and the scan links' hold checks are repaired against the sized tree
at global route and after, with the other hold checks.

``reg_clk`` and ``tck`` enter on the south edge and drive small local trees next to the register port and
the TAP.

Crossings
^^^^^^^^^

.. list-table::
   :header-rows: 1

   * - Crossing
     - Built as
   * - ``rst_n`` into ``clk``, ``reg_rst_n`` into ``reg_clk``
     - ``hjp_reset_sync`` has two plain flop stages, then a register that closes the ports, then the logic
       reset a cycle later. Assertion and release are both synchronized. ``test_mode`` bypasses it.
   * - Register access, ``reg_clk`` to ``clk`` and back
     - Four-phase request and answer, each level through a two-stage ``hjp_sync``. The synchronized answer
       completes the access. The register side then raises ``reg_ack`` and lowers the request at once, so
       the core never performs that access again. The core performs nothing while its ports are closed, and
       the bridge does not watch the core's port state. Address and write data are held in registers
       without reset from before the request rises until the answer is seen. Read data is held from
       before the answer rises until the request falls.
   * - MBIST start, ``tck`` to ``clk``
     - Two stages. A rising edge starts a run only after the synchronized start has been seen low since the
       last core reset.
   * - MBIST status, ``clk`` to ``tck``
     - Busy, done and refused pass two stages each. The fail bits are not synchronized. They settle before
       done rises and hold while it is set, and the TAP copies them with done on the synchronized rise of
       done, so a capture that sees done also sees the final fail bits. The copy is cleared on the
       synchronized rise of busy, at the start of the next run, or by ``trst_n``. The rise of busy and the
       rise of done of one run are a whole run apart, so the crossings' delays cannot reorder them and lose
       the result. MBIST_STATUS reads busy as 0
       while the copy shows done, and refused as 0 while busy is set, because each pair changes at one core
       edge but crosses apart.
   * - ``trst_n``
     - Asynchronous reset of the TAP flops, as IEEE 1149.1 requires.
   * - Scan chain 0 into and out of ``reg_clk``
     - The stitcher puts the smallest domain first, so chain 0 enters ``reg_clk`` from ``scan_in[0]`` and
       leaves it through ``scan_lockup_0``. Outside shift ``scan_en`` holds every SI pin unselected, so
       func, capture and mbist bound these two paths like the others. Shift times them at its single
       10 ns period, with hold.

Every crossing path is bounded to one core period (943 ps) by ``set_max_delay -ignore_clock_latency`` and has
no hold check. A held value arrives within that bound, while the level that qualifies it takes at least two
edges through its synchronizer.

Resets
------

Each of ``rst_n`` and ``reg_rst_n`` passes two synchronizer stages in its own clock. The domain closes its
ports from a register one cycle later and resets its logic one cycle after that. Release runs the other way
round, with the logic leaving reset first and the ports opening a cycle later. The interface
specification (Clocks and resets) gives the sequence edge by edge. A reset acts only while its clock runs.

.. list-table::
   :header-rows: 1

   * - Reset
     - Minimum low time
     - Derivation
   * - ``rst_n``
     - 24 ``clk`` cycles (22.6 ns)
     - With the edges of the interface specification (Clocks and resets), the ports close at edge N+2 and
       the logic resets at N+3. An access that the core answered before N+3 can still be acknowledged,
       and its request lowered, within three ``reg_clk`` cycles of N+2 (12 ns, 13 cycles). The core must
       see that request low, up to three edges later, before its ports open at R+3, or it would perform
       the access again. That is by edge N+17, so ``rst_n`` must be low for at least 14 cycles, and 24
       leaves 10 cycles of margin.
   * - ``reg_rst_n``
     - 4 ``reg_clk`` cycles (16 ns)
     - 2 synchronizer stages + port close + logic reset. The core side needs nothing, because the four-phase
       handshake waits for the acknowledge to fall before a new request.
   * - ``trst_n``
     - 1 ``tck`` cycle (40 ns)
     - The TAP resets at once and the MBIST start falls with it. The core sees the start low after two
       ``clk`` edges, 2 ns.

.. list-table::
   :header-rows: 1

   * - Reset alone
     - Effect
   * - ``rst_n``
     - Discards every probe, queued request, parked line, staged pair and partial beat, sets the registers
       and counters to their reset values and clears STATUS.needs_reset. Opens the stale window. A register
       access during the reset is held and performed after it. An access that the core performed but whose
       answer the reset cleared before the register side saw it is performed again after the reset and
       acknowledged once. The TAP and its MBIST result are unaffected.
   * - ``reg_rst_n``
     - Resets the register side of the bridge. An access in progress gets no ``reg_ack``. The core is
       unaffected.
   * - ``trst_n``
     - Puts the TAP in Test-Logic-Reset with IDCODE, clears the MBIST start and the TAP's copy of the result.
       A running MBIST aborts and sets STATUS.needs_reset.

Floorplan
---------

Outline
^^^^^^^

The core area is (synthesized cell area + 9,452 um2 of macros) / 0.54, which is also how sign-off counts
utilization. The outline is 1.4:1 with its long edges north and south, and its height is
sqrt(area / 1.4). It is recomputed from the first synthesis and fixed at RTL freeze.

.. list-table::
   :header-rows: 1

   * - Basis
     - Cell area
     - Core area
     - Width x height
   * - Plan estimate
     - 6,000 um2
     - 28,616 um2
     - 200 x 143 um
   * - First synthesis, one lane (run record "Trial netlist")
     - 7,304 um2
     - 31,034 um2
     - 208.2 x 149.0 um

The floorplan needs a core at least 84 + 46.8 + 9 = 140 um tall (below). At 1.4:1 that is 196 x 140 um,
which the formula reaches at 5,365 um2 of cells. If synthesis gives less, the parking macros move out from
under the 84 um columns.

Macros
^^^^^^

.. list-table::
   :header-rows: 1

   * - Macro
     - Size (um)
     - Count
     - Area (um2)
     - Use
   * - fakeram7_128x64
     - 16.72 x 21.6
     - 2
     - 722
     - Lane request queues Q0, Q1
   * - fakeram_256x128
     - 16.72 x 84
     - 2
     - 2,809
     - Context banks C0, C1
   * - fakeram7_64x256
     - 33.25 x 46.8
     - 2
     - 3,112
     - Parking P0, P1
   * - fakeram_256x64
     - 16.72 x 42
     - 4
     - 2,809
     - Staging S0 to S3
   * - Total
     -
     - 10
     - 9,452
     -

The macros are single-port, with their pins on the west long edge in R0 and obstructions on M1 to M4. The
kit ships no usable model for the 128x64 and 64x256 macros, and the project has its own behavioural models
of all four. Their Liberty is typical only, and sign-off derates them by 10%. Clock-to-output is taken as
240 ps and setup as 55 ps. Timing figures that rest on these models are estimates.

Arrangement
^^^^^^^^^^^

The core is split into a north band 84 um tall, which holds every macro column of that height, and a south
band below it, which holds the parking macros. A context bank with a parking macro below it needs 84 um,
46.8 um and at least 9 um between them for rows and routing, hence the 140 um minimum height. Placement
for 200 x 143 um (lower left corner, all macros upright):

.. list-table::
   :header-rows: 1

   * - Macro
     - Place (um)
     - Orientation, pin edge
   * - Q0, Q1
     - (0, 121.4), (0, 97)
     - MY, east
   * - C0
     - (70, 59)
     - MY, east
   * - C1
     - (114, 59)
     - R0, west
   * - S0, S1
     - (145, 101), (145, 59)
     - MY, east
   * - S2, S3
     - (183.28, 101), (183.28, 59)
     - R0, west
   * - P0
     - (50, 0)
     - MY, east
   * - P1
     - (117, 0)
     - R0, west

::

   north: rsp_* over C0, the response channel and C1, req_* over the request arbiter
   +--------------------------------------------------------------------------+
   | Q0 | request  | C0 | response    | C1 |   | S0 | packer,   | S2 |
   | Q1 | arbiter  |    | channel:    |    |   | S1 | staging   | S3 |
   |    | hash lane|    | port regs,  |    |   |    | logic     |    |
   | alloc,        |    | compare,    |    |   |    |           |    |
   | refetch       +----+ hop         +----+   +----+           +----+ m_axis_*
   | ingest (s_axis_* west) | P0 | parking  | P1 |  m_axis output regs  |
   | regs, bridge, TAP, MBIST |    | channel  |    |                      |
   +clk-----------------------------------------------------------------------+
   south: clk and rst_n at the southwest corner, then reg_*, TAP and scan ports

The context banks face each other across the response channel (114 - 86.72 = 27.3 um). The parking macros
face each other across the parking channel (117 - 83.25 = 33.8 um) directly below it, and the staging
columns face the packer channel (183.28 - 161.72 = 21.6 um). The 512-bit bus thus reaches the compares, both
banks' address pins and both parking macros within one channel width. The response pins reach the port
registers in the channel on M5 to M7 over the macros.

.. list-table::
   :header-rows: 1

   * - Edge
     - Ports
     - Pins
     - Place
   * - north
     - ``rsp_*``
     - 526
     - Over C0, the response channel and C1 (x = 70 to 131 um)
   * - north
     - ``req_*``
     - 66
     - Over the request arbiter, between Q0 and C0
   * - west
     - ``s_axis_*``
     - 291
     - Below the queues (y < 97 um)
   * - east
     - ``m_axis_*``
     - 291
     - Below the staging columns (y < 59 um)
   * - south
     - ``reg_*``, TAP, ``scan_*``, ``test_mode``
     - 124
     - West of P0 (x < 50 um)
   * - southwest corner
     - ``clk``, ``rst_n``
     - 2
     -

The 526 response pins need 0.115 um each over 60.7 um of edge, against an M5 pitch of 0.048 um. Every pin
edge over standard cells has a channel of at least 10 um with a soft blockage, for pin escape and about
five hold buffers per input. Macros sit flush with a core edge or at least 14 um from it. Where two macros
stand side by side less than 14 um apart, the gap gets a hard placement blockage, because rows that short
are left without tap cells, and sign-off wants a tap within 30 um of every cell. C1 and S0 stand 14.3 um
apart.

Power grid and IR drop
----------------------

The grid has M1 and M2 rails, M5 and M6 straps, sparse M7 straps, and M8 and M9 straps that carry power
from the bumps. Signal routing uses M1 to M7.

Static IR drop must stay within 3% per rail at 1.25 times the sustained-probe power (both lanes hashing,
matches streaming). Because the drop is linear in current, the limit at the workload run's power is
3 / 1.25 = 2.4%. SRAM power is taken at its budget:

.. list-table::
   :header-rows: 1

   * - Macro
     - Budget
     - Count
     - Total
   * - fakeram7_128x64
     - 2 mW
     - 2
     - 4 mW
   * - fakeram_256x64
     - 2 mW
     - 4
     - 8 mW
   * - fakeram_256x128
     - 3 mW
     - 2
     - 6 mW
   * - fakeram7_64x256
     - 3 mW
     - 2
     - 6 mW
   * - All
     -
     - 10
     - 24 mW

The SRAMs alone are then 24 mW / 0.0286 mm2 = 0.84 W/mm2 over a 200 x 143 um core, and the M8 and M9 straps
are sized from the drop map of the first routed layout.

.. list-table::
   :header-rows: 1

   * - Layer
     - Direction
     - Width
     - Pitch per net
   * - M1, M2
     - rails
     - 0.018 um
     - 0.54 um (one row)
   * - M5
     - vertical
     - 0.12 um
     - 5.4 um
   * - M6
     - horizontal
     - 0.288 um
     - 5.4 um
   * - M7
     - vertical
     - 0.544 um
     - 10.8 um
   * - M8, M9
     - horizontal, vertical
     - 1.5 um
     - 5 um

On the first routed layout (pass 4, with 1.6 um M8 and M9 straps every 10 um and M7 every 21.6 um) VSS
dropped 3.66%. The map pointed to two causes. Each bump fed a single M9 strap, which had to spread the whole
bump's current by itself, and over the SRAMs the M6 straps carried the macro's current up to 11 um to the
nearest M7 strap of their net. So M8 and M9 now run close to their 2 um width limit, with the 1 um spacing
that wide straps need, and their offset puts four straps of each net under every pad. M7 comes twice as
often, which costs 10% of its tracks.

The bump array is centred on the die. Columns are 25 um apart and alternate VDD and VSS, so each rail's
bumps are 50 um apart in x, and rows are 50 um apart. Only bumps whose 20 um square pad lies wholly on the
die count, and the array uses an even number of columns so that both rails get the same count. At 200 x
143 um, 8 columns (x = 12.5 to 187.5 um) and 3 rows (y = 21.5, 71.5 and 121.5 um) fit, 12 bumps per rail.
Each bump feeds the M9 straps under its pad.

Test
----

Scan
^^^^

The ``clk`` and ``reg_clk`` domains are fully scanned in 16 chains (``scan_in[15:0]``, ``scan_out[15:0]``),
ordered by placement and balanced by flop count so that the longest is no more than 2% over the shortest.
Chains of 50 flops or more meet this with a difference of one flop. A lockup latch (DLLx1) sits wherever a
chain crosses from one domain to the other or joins two distant branches of the corner-fed tree. It adds no
shift cycle. Shift runs at 100 MHz, and hold across distant branches at the fast corner is the hardest
test-mode closure.

A link joins distant branches when its hold-check skew at the fast corner is over 6.4 ps. That skew is the
capture flop's late clock arrival less the launch flop's early arrival, less the pessimism that both clock
paths share up to their last common buffer or clock gate, read with placement parasitics right after the
tree is built. The limit is the smallest clock-to-QN plus SI wire less SI hold of any link (21.2 ps), less
the 8 ps hold uncertainty and 6.8 ps for the change of the skew from placement estimates to extraction,
which is its 99th percentile on pass 5's routed layout. The distance between the flops is no guide: on
pass 5's tree every link was shorter than 68 um, and the worst, 1.1 um long, had 35.7 ps of skew. The tree
stage adds the latches (``flow/scan_lockup.tcl``) beside the launch flop on its clock net, so each holds its
bit through the capture edge and passes it on half a cycle later. On pass 5's tree the rule picked 1,350 of
9,838 links between flops. A synchronizer's first stage never feeds a latch, and its link is left to hold
repair.

ASAP7's scan flops have no asynchronous reset, and every scanned flop resets synchronously. These flops
are not scanned:

* the TAP, which resets asynchronously on ``trst_n`` and runs on ``tck``,
* the first stage of each reset synchronizer, which samples the raw pin. The later stages and the run and
  port-open registers are scanned like other flops: ``test_mode`` bypasses their output, so they drive no
  logic in test, and no chain ends on a first stage of any synchronizer.

The flow keeps this list in ``flow/design.tcl``. Pass 5's final netlist has 78 unscanned flops, 76 in the TAP
(34 of them with an asynchronous reset) and the two first stages.

In ``test_mode`` the reset pins reset the logic directly.

MBIST
^^^^^

MBIST runs March C- on all ten macros from one TAP start, at core speed. The sequencer broadcasts macro,
address, operation and data bit through a register stage, and each wrapper registers it again, compares its
own read data and keeps a sticky fail bit. The sequence, start rules and status bits are in the interface
specification (TAP and MBIST).

March C- makes 10 accesses per word. The macros hold 2 x 128 + 2 x 256 + 2 x 64 + 4 x 256 = 1,920 words,
and a run is 19,200 accesses, one per cycle. The interface specification sets done within 20,000 cycles of
the start. That leaves 800 cycles, about 13 for each of the 60 element changes (6 elements on 10 macros),
for the refill of the broadcast and read pipeline and for the start synchronizer. The TAP start and one
status read take 51 ``tck`` cycles (22 for the start and 29 for the read, 2,160 core cycles). A complete test is then under 22,000 core
cycles, within the specification's limit of 50,000.

Targets
-------

.. list-table::
   :header-rows: 1

   * - Target
     - Limit
     - Planned
     - Measured by
   * - Throughput
     - at least 0.8 lines per cycle
     - 0.80 at a mean round trip of 625 cycles (590 ns) with free batch ends, 0.79 at 636 cycles (600 ns)
     - workload run, ``FIGURE lines_per_cycle`` (590 ns) and ``FIGURE lines_per_cycle_600ns``
   * - Response to hop request
     - at most 6 cycles
     - 4
     - latency run, ``FIGURE hop_cycles``
   * - Core insertion delay
     - at most 350 ps
     - 320 ps
     - insertion and skew script
   * - Core skew
     - at most 80 ps
     - 60 ps
     - insertion and skew script
   * - SLVT share
     - at most 25% of cells
     - SLVT clock buffers
     - SLVT script
   * - Static IR drop
     - 2.4% at workload power
     - straps from the first routed layout's drop map
     - sign-off IR check
   * - Scan chains
     - longest at most 2% over shortest
     - balanced by count
     - chain script, scan shift simulation
   * - MBIST
     - pass within 50,000 cycles
     - about 22,000
     - MBIST simulation of the routed netlist
   * - Starting utilization
     - 54%
     - 54%
     - floorplan check

Findings of the protocol models
-------------------------------

Two Murphi models (``make model``, rumur) check the plan's protocol before and beside the RTL: one of the
messages between the engine and the NIC, one of the response pipeline cycle by cycle. Both run at the
smallest sizes at which requests collide (two or three contexts, chains of up to three lines with the hop
limit scaled to one, parking of one or two lines, one reservation); ``model/README.rst`` gives the sizes and
what the models leave out. They found five faults in the plan as first written. Each rule below is now in the
interface specification and the RTL, and ``make model`` checks that each model fails again with its rule
switched off.

.. list-table::
   :header-rows: 1

   * - Finding
     - Rule now
     - Bench case
   * - A long-chain reservation taken while parking was full, so the reserved entry did not exist and a
       line past the hop limit was dropped and its pairs repeated
     - A reservation is taken only while the lines parked without one plus the reservations held stay below
       the parking size
     - ``+test=stall``: a 17-line chain under long output stalls
   * - A reservation held by a probe of the next batch, whose line past the hop limit could then be
       neither staged nor parked
     - A reserved line of the next batch may park. The next batch holds at most five of the eight
       reservations (a line takes one only while four are free, a refetch books one only while six are
       free), so the batch at the output can always book one and close
     - ``+test=batches``: 17-line chains in the next batch while the output stalls and staging fills;
       ``+test=reservations``: the case below
   * - Next-batch long chains held every reservation, their lines parked waiting for staging, while the
       batch at the output needed one to close (deadlock; found by a stress seed of the core's own
       bench, not by the protocol models, which do not model reservations per batch)
     - As above: the next batch's share is bounded
     - ``+test=reservations``: an earlier batch of 22-line chains and a next batch of 30-line chains
       under an output stall, then a fill of staging; it hangs on the RTL before the rule
   * - The next batch's pairs staged ahead of the earlier batch's last beat, which then waited behind them
       (deadlock)
     - While staging holds next-batch pairs, the earlier batch's pairs and last beat bypass staging or park
     - ``+test=batches``: a 3,000-cycle output stall during the earlier batch's drain
   * - Parking overrun: a line decided to park at edge 3 was not counted by the next cycle's decision
     - Room is counted with the decisions still on their way in
     - ``+test=stall``
   * - Staging overrun, the same fault for pairs
     - As above
     - ``+test=stall``

What the models' writer had to decide, and the specification now states: a line past line 15 is never
dropped while line 15 itself may be; a core reset during MBIST ends the run; STATUS.idle is clear while a
batch's last beat is pending; a parked line is decided only in a cycle with no new line at edge 3; the lane
pushes its request in the cycle it writes the context word.
