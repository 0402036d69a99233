Anguilla-HJP interface
======================

The hash-join probe engine ``hjp`` takes probe tuples from the scan engine, hashes each key to a bucket
of a hash table held in remote memory, reads the bucket's 64-byte lines through the NIC's RDMA engine,
compares the probe key with every slot of each line, follows the chain pointer and streams
(probe row ID, build row ID) pairs to the DMA writer. This document gives everything that is visible at
the ports and registers. A testbench written from it alone must be able to check the block.

Clocks and resets
-----------------

.. list-table::
   :header-rows: 1

   * - Port
     - Clock
     - Description
   * - ``clk``, ``rst_n``
     - core, 943 ps
     - Every port except the register port, TAP and scan ports
   * - ``reg_clk``, ``reg_rst_n``
     - 4 ns
     - Register port
   * - ``tck``, ``trst_n``
     - 40 ns
     - TAP

The three clocks are asynchronous to each other. Every reset is active low. ``rst_n`` and ``reg_rst_n``
are sampled by a two-stage synchronizer in their own domain, so both assertion and release take effect
on a clock edge. A reset only acts while its clock runs. ``trst_n`` resets the TAP asynchronously, as
IEEE 1149.1 requires. Its release is not synchronized: ``tms`` must be high while ``trst_n`` rises, so
that a release near a ``tck`` edge leaves the TAP in Test-Logic-Reset, where the first edge reloads the
reset values.

When the synchronized reset asserts, the domain first closes its ports and resets its logic one cycle
later. On release the logic leaves reset first and the ports open one cycle later. With ``rst_n``
falling before core edge N (that is, sampled low at N), the sequence is:

.. list-table::
   :header-rows: 1

   * - Core edge
     - Effect
   * - N, N+1
     - synchronizer stages sample the low level
   * - N+2
     - ``s_axis_tready``, ``req_valid`` and ``m_axis_tvalid`` fall (driven from registers)
   * - N+3
     - every core register is reset
   * - from N+3
     - responses are ignored

Release is the mirror image. With ``rst_n`` sampled high at edge R, the logic leaves reset at edge R+2,
the handshake outputs may rise after edge R+3, and the first transfer can complete at edge R+4. So the
ports are closed for every edge from N+3 to R+3. A transfer that completes at an edge where a port is open is
always taken, and a port never transfers while the logic behind it is in reset. The response port has no
handshake and samples lines again from edge R+3. Lines sampled in the stale window are counted as stale.

The core performs no register access while its ports are closed. An access that the core performed just
before a core reset may still see its ``reg_ack`` within three ``reg_clk`` cycles of the core ports
closing, and the reset then clears what it wrote.

Minimum reset lengths:

.. list-table::
   :header-rows: 1

   * - Reset
     - Minimum low time
     - Reason
   * - ``rst_n``
     - 24 ``clk`` cycles (22.6 ns)
     - two synchronizer stages, the port close and logic reset cycles, and the time in which the register
       bridge acknowledges an access answered just before the reset and the core sees its request fall,
       so that the core does not perform that access again
   * - ``reg_rst_n``
     - 4 ``reg_clk`` cycles (16 ns)
     - two synchronizer stages, port close and logic reset
   * - ``trst_n``
     - 1 ``tck`` cycle (40 ns)
     - the MBIST start bit falls at once; the core sees it after two ``clk`` edges

What a reset of one domain does alone:

``rst_n``
   Discards every probe, queued request, parked line, staged pair and partial beat, clears the
   registers to their reset values (CTRL.enable clear, TABLE_BASE, TABLE_MASK and MULT as in the
   register table), clears every counter and STATUS.needs_reset. The NIC may still return lines for
   requests issued before the reset. For ``STALE_WINDOW`` = 4096 core cycles after release, the engine
   issues no read request and counts every arriving line as stale. The window counts from edge R+2, so
   the first read request can be sampled at edge R+4100. The engine accepts ingest beats during the
   window and queues their requests. The NIC must return every line within 4096 core cycles (3.86 us)
   of its request. A register access that arrives during a core reset is held (no ``reg_ack``) and is
   performed once the core reset ends. If the core performed an access but the reset cleared its answer
   before the register side saw it, the access is performed again after the reset and acknowledged
   once, so the initiator sees the same result as for an access held over the reset. The TAP and its
   MBIST result are unaffected.

``reg_rst_n``
   Resets the register side of the bridge. An access in progress is abandoned and gets no
   ``reg_ack``. Whether a write that had already crossed to the core is performed is free. The core
   is unaffected.

``trst_n``
   Puts the TAP in Test-Logic-Reset with IDCODE selected, clears MBIST_CTRL.start and the TAP's copy of
   the MBIST result. A running MBIST aborts, which sets STATUS.needs_reset. Reaching Test-Logic-Reset
   through ``tms`` has the same effect on MBIST_CTRL.start.

In ``test_mode`` the synchronizers and the port registers are bypassed. The logic is held in reset at
every core edge at which the pin is low and runs from the first edge at which it is high. The ports stay
open, so the handshake outputs, which come from registers that reset, are low from the edge after the
first edge that samples the pin low until the logic runs.

Ports
-----

.. list-table::
   :header-rows: 1

   * - Group
     - Ports
     - Direction
     - Edge
     - Budget
   * - Response from NIC
     - ``rsp_valid``, ``rsp_tag[12:0]``, ``rsp_data[511:0]``
     - in
     - north
     - 470 ps input
   * - Read request
     - ``req_valid``, ``req_data[63:0]``; ``req_ready``
     - out; in
     - north
     - 515 ps
   * - Key ingest
     - ``s_axis_tvalid``, ``s_axis_tdata[255:0]``, ``s_axis_tkeep[31:0]``, ``s_axis_tlast``; ``s_axis_tready``
     - in; out
     - west
     - 380 ps
   * - Match out
     - ``m_axis_tvalid``, ``m_axis_tdata[255:0]``, ``m_axis_tkeep[31:0]``, ``m_axis_tlast``; ``m_axis_tready``
     - out; in
     - east
     - 425 ps
   * - Register port
     - ``reg_req``, ``reg_we``, ``reg_addr[15:0]``, ``reg_wdata[31:0]``; ``reg_ack``, ``reg_rdata[31:0]``
     - in; out
     - south
     - 1.6 ns on ``reg_clk``
   * - TAP
     - ``tms``, ``tdi``; ``tdo``
     - in; out
     - south
     - 10 ns on ``tck``
   * - Scan
     - ``scan_en``, ``test_mode``, ``scan_in[15:0]``; ``scan_out[15:0]``
     - in; out
     - south
     - 4 ns on the 10 ns shift clock

``scan_en`` and ``test_mode`` must be low in functional use. ``scan_out`` is low in RTL; the chains are
stitched in the layout.

Formats
-------

.. list-table::
   :header-rows: 1

   * - Item
     - Layout
   * - Ingest beat
     - Tuple t (0, 1) in bits [128t+127:128t]: key [128t+63:128t], probe row ID [128t+95:128t+64],
       bits [128t+127:128t+96] ignored. Tuple t is present when ``s_axis_tkeep[16t]`` is set.
   * - Request word
     - ``req_data[50:0]`` line address in 64-byte units, ``req_data[63:51]`` tag
   * - Tag
     - [8:0] context number, of which [8] is the context bank; [12:9] hop index
   * - Bucket line
     - Slot s (0 to 3): key [96s+63:96s], build row ID [96s+95:96s+64]; [434:384] next line address;
       [435] next valid; [439:436] slot valid, bit 436+s for slot s; [511:440] ignored
   * - Match beat
     - Pair p (0 to 3) at ``m_axis_tdata[64p+63:64p]``: probe row ID [64p+31:64p], build row ID
       [64p+63:64p+32]; ``m_axis_tkeep[8p+7:8p]`` all set when pair p is present. Present pairs are
       packed from pair 0 upwards, so the legal keep values are 0x00000000 (only with ``m_axis_tlast``),
       0x000000FF, 0x0000FFFF, 0x00FFFFFF and 0xFFFFFFFF.

Legal ingest keep patterns are all ones, the low 16 bits only, and all zero on a beat with
``s_axis_tlast`` (a batch end with no tuple). Any other pattern is a protocol error:
the beat is still taken, tuple t being present when ``s_axis_tkeep[16t]`` is set, and the error is
counted and sets STATUS.protocol_error. The other keep bits are not read.

Hash and chain walk
-------------------

For each tuple, with k the number of ones in TABLE_MASK::

   product = key * MULT mod 2^64
   bucket  = (product[63:32] >> (32 - k)) & TABLE_MASK
   head    = (TABLE_BASE + bucket) mod 2^51

TABLE_MASK must be 2^k - 1 with k from 0 to 32, so the bucket is the top k bits of the product. MULT is
always odd: bit 0 reads as 1 and is used as 1.

The engine requests the head line with hop index 0. For every line that returns, each slot whose valid
bit is set and whose key equals the probe key gives one pair (probe row ID, slot's build row ID). If the
line's next-valid bit is set, the engine requests the next line; otherwise the probe retires. Chains
have no length limit. The hop index in the tag is the line's position in the chain (head = 0),
saturated at 15.

Each probe has exactly one line in flight at a time. Every pair of every line of the chain is emitted
exactly once. Order is free between probes and between the lines of one probe, and the pairs of one line
may be split over two beats.

Drop and refetch
^^^^^^^^^^^^^^^^

The response channel has no ready. A line completes in the cycle after its context read when its hop,
if it has a next pointer, finds room in the four-entry hop queue and its pairs, if they could fill a
beat, find a place for that beat. Line 15 with a next pointer also needs a long-chain reservation
(below). Whether the pairs could fill a beat is decided from the slots whose valid bit is set and whose
hop index is not below the skip count, not from the key compare, counted with the pairs of the same
batch already held for a partial beat. A line whose valid slots could fill a beat therefore needs a
place even when none of its keys match. A beat of the batch at the output has a place when it can go
straight to the output, or when staging, which holds 256 beats, has room and holds no pair of the next
batch. A beat of the next batch has a place when staging has room.

A line that cannot complete parks or is dropped. Parking holds 64 lines. It is a pool, not a FIFO: a line
takes any free entry, and parked lines complete in any order. In each cycle in which no line arrives and none parks,
one parked line is read back and decided, in round robin over the occupied entries, so a parked line that
can complete does so within 64 such cycles. A parked line is decided on its stored key matches rather than on
its valid slots, and one that still cannot complete stays where it is. A line may park when its probe
holds a long-chain reservation (below), or when it belongs to the batch at the output and the lines
parked without a reservation plus the reservations held are fewer than 64. Any other line is dropped
before any of its pairs is emitted, the probe's skip count becomes the larger of its value and the line's
hop index, and the probe is marked for refetch. A refetch requests the head line again with hop index 0
and walks the chain with the pairs of lines whose hop index is below the skip count suppressed. Refetches
are issued only while fewer than 16 lines are parked. New tuples are not taken while more than 48 lines
are parked or staging holds 192 beats or more. The hold is decided one cycle ahead, so one more beat can
be taken in the cycle in which a threshold is crossed.

Past hop index 15 the skip count can no longer tell the lines apart, so a line past line 15 must never
be dropped (line 15 itself may be). A probe past line 15 therefore holds one of 8 long-chain
reservations until it retires. The reservation keeps one parking entry for the probe, so every line of
that probe that cannot complete parks. Each reservation taken counts once in LONG_CHAINS. A probe gets
one in two ways:

- Its line 15 arrives with a next pointer while the probe holds none. The line takes a reservation if
  the lines parked without a reservation plus the reservations held are fewer than 64, and if at least
  one reservation is free for a probe of the batch at the output, or at least four for a probe of the
  next batch. Otherwise line 15 is dropped for refetch as above, with skip count 15.
- A probe marked for refetch with skip count 15 books a reservation before its refetch request is
  issued, and is refetched only then. The booking needs, in the core cycle before it, at least three
  free reservations for a probe of the batch at the output, or at least six for a probe of the next
  batch, and at most 60 lines parked without a reservation plus reservations held. Otherwise the probe
  is passed over and tried again at a later visit of the refetch scan. The walk then reaches line 15
  with the reservation already held.

The next batch can thus hold at most five reservations, and the batch at the output always has three
that the next batch cannot take. This matters because lines of the next batch may wait in parking until
the batch at the output closes.

Room in parking and staging is decided for each line against the lines and pairs already decided and
still on their way in, as for the hop queue, so two lines decided in consecutive cycles never take the
same entry.

Stale lines
^^^^^^^^^^^

A line is stale, dropped and counted in STALE when its context is not waiting for a line: the context is
free or already has its line, an MBIST run is active, or the 4096-cycle window after a core reset has
not ended. STATUS.stale_seen is set.

Batches
^^^^^^^

A beat with ``s_axis_tlast`` ends a batch. Every pair of a batch is output before that batch's last
beat, which carries ``m_axis_tlast``. The last beat carries the batch's remaining 0 to 3 pairs, or none
with ``m_axis_tkeep`` all zero when no pair is pending. Every pair of the next batch follows it.

The engine keeps two batches open: after a ``tlast`` beat it takes the next batch's tuples at once,
while the earlier batch drains. The next batch becomes the batch at the output once the earlier batch has
no probe, parked line or pending pair left, even while its last beat still waits for ``m_axis_tready``.
Pairs of the next batch are held in staging until the earlier batch's last beat has left. Lines of the
next batch that cannot be staged are dropped for refetch, unless their probe holds a long-chain
reservation, in which case they park. While staging holds pairs of the next
batch, the earlier batch's pairs and its last beat bypass staging: they go straight to the output when
it is ready, or the line parks.

Ingest stops after a second ``tlast`` beat until the first batch's last beat has left. When that beat
leaves at core edge E, ``s_axis_tready`` rises after edge E+1 at the earliest, so the next ingest beat is
taken at edge E+2 at the earliest. A ``tlast`` beat with no tuple present is legal and ends the batch.

Response timing
^^^^^^^^^^^^^^^

Without contention, a hop request appears at ``req_valid`` so that the NIC samples it 4 core edges after
the edge at which the engine sampled the response (``hop_cycles`` = 4). The specification's limit is 6.

Request arbitration
^^^^^^^^^^^^^^^^^^^

Requests leave in this priority: chain hops, refetches, then the lane's new probes.
``req_valid`` and ``req_data`` hold until ``req_ready`` is sampled high.

Registers
---------

The register port uses a four-phase handshake on ``reg_clk``. The initiator raises ``reg_req`` with
``reg_we``, ``reg_addr`` and ``reg_wdata`` stable, and holds them until ``reg_ack`` rises. ``reg_rdata``
is valid while ``reg_ack`` is high. Once ``reg_ack`` has risen, it stays high until ``reg_req`` falls,
whatever happens in the core meanwhile. The initiator then lowers ``reg_req``, and ``reg_ack`` falls
before a new request may start. Addresses are byte addresses of 32-bit registers. Only the listed
addresses are mapped. Every other address, unaligned ones included, reads zero and ignores writes. Bits
outside a register's listed fields read zero and ignore writes.

.. list-table::
   :header-rows: 1

   * - Address
     - Name
     - Access
     - Reset
     - Description
   * - 0x0000
     - CTRL
     - RW
     - 0
     - [0] enable: ingest takes beats only while set
   * - 0x0004
     - STATUS
     - RO, W1C
     - 1
     - [0] idle (RO), [1] needs_reset (RO), [2] protocol_error (W1C), [3] stale_seen (W1C)
   * - 0x0008
     - TABLE_BASE_LO
     - RW
     - 0
     - line address [31:0]
   * - 0x000C
     - TABLE_BASE_HI
     - RW
     - 0
     - [18:0] line address [50:32]
   * - 0x0010
     - TABLE_MASK
     - RW
     - 0
     - 2^k - 1
   * - 0x0014
     - MULT_LO
     - RW
     - 1
     - multiplier [31:0], bit 0 reads 1
   * - 0x0018
     - MULT_HI
     - RW
     - 0
     - multiplier [63:32]
   * - 0x001C
     - PARAMS
     - RO
     - 1
     - [3:0] number of hash lanes
   * - 0x0040 + 8i
     - counter i, low word
     - RW
     - 0
     - counter bits [31:0]; a read also captures bits [47:32], a write sets bits [31:0]
   * - 0x0044 + 8i
     - counter i, high word
     - RW
     - 0
     - [15:0] bits [47:32] as captured by the last low-word read of counter i; a write sets bits [47:32]

Counters, 48 bits each, wrapping. The high-word shadow is per counter. Events pass through two
registers on their way to the counters, so an event is in the count from a fixed edge after the edge at
which it is seen at a port:

.. list-table::
   :header-rows: 1

   * - Counters
     - Event at edge N
     - Counted from edge
   * - TUPLES, PROTOCOL_ERRORS
     - ingest beat taken
     - N+2
   * - PAIRS
     - match beat taken
     - N+2
   * - HOPS, REFETCHES
     - read request taken
     - N+2
   * - LINES
     - response sampled
     - N+3
   * - STALE, DROPS, LONG_CHAINS
     - response sampled
     - N+4

A refetch's booking counts in LONG_CHAINS two edges after the booking. When a line takes a reservation
in the cycle of a booking, one of the two is counted an edge later. Software may preset or clear a
counter, and a write loses the events that would have reached that counter at the same edge.

The sticky STATUS bits follow the same scheme. STATUS.protocol_error is set from edge N+1 after an ingest
beat with an illegal keep pattern is taken at edge N, and STATUS.stale_seen from edge N+3 after a stale
line is sampled at edge N. An event wins over a W1C clear performed at the same edge.

.. list-table::
   :header-rows: 1

   * - i
     - Name
     - Counts
   * - 0
     - TUPLES
     - tuples taken at ingest
   * - 1
     - LINES
     - lines received on the response port, stale ones included
   * - 2
     - PAIRS
     - pairs output on ``m_axis``
   * - 3
     - HOPS
     - chain-hop requests issued
   * - 4
     - REFETCHES
     - refetch requests issued
   * - 5
     - LONG_CHAINS
     - long-chain reservations taken by a line 15 or booked by a refetch
   * - 6
     - STALE
     - stale lines dropped
   * - 7
     - PROTOCOL_ERRORS
     - ingest beats with an illegal keep pattern
   * - 8
     - DROPS
     - lines dropped for refetch

STATUS.idle is set when no tuple is in the engine, no probe is outstanding, every queue and buffer is
empty, and no partial beat or batch's last beat is pending. A tuple or a batch end counts as in the
engine from the core edge at which its ingest beat is taken, so a STATUS read performed after that edge
shows idle clear. A line, stale or not, clears STATUS.idle for the two cycles after it is sampled, so an
MBIST start made while old lines still arrive after a core reset may be refused. Apart from that,
STATUS.idle says nothing of the NIC's lines in flight after a reset.

Register accesses during traffic
^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^

A register access is performed in the core domain at one core cycle. A counter read returns the count at
that cycle, which holds each event from the edge given with the counters. Clearing CTRL.enable stops
ingest after the beat in progress, and the probes already taken complete. TABLE_BASE, TABLE_MASK and MULT
may be written only while CTRL.enable is clear and STATUS.idle is set. A tuple hashed while one of them
changes gets a head line from any mix of old and new values.

TAP and MBIST
-------------

The TAP uses the IEEE 1149.1 state machine and instruction protocol with a 4-bit instruction register
(capture value 0b0001). It has no boundary-scan register, because the block's pins are not chip pins, so
EXTEST and SAMPLE/PRELOAD are not implemented and every code other than those below selects BYPASS.

.. list-table::
   :header-rows: 1

   * - Instruction
     - Code
     - Data register
   * - IDCODE
     - 0b0001 (after reset)
     - 32 bits, 0x04A50001: version 0, part number 0x4A50, manufacturer field 0. The value is a constant in ``hjp_tap``, so a chip that needs its own JEDEC code changes it there
   * - MBIST_CTRL
     - 0b0010
     - 1 bit: [0] start, captured at Capture-DR and loaded at Update-DR
   * - MBIST_STATUS
     - 0b0011
     - 14 bits, captured at Capture-DR: [0] busy, [1] done, [2] refused, [3] any fail,
       [13:4] fail of macro 0 to 9. Busy reads 0 while done is set, and refused reads 0 while busy
       is set
   * - BYPASS
     - 0b1111 and every other code
     - 1 bit

``tdo`` changes on the falling edge of ``tck`` and is driven low outside Shift-IR and Shift-DR. It has no output enable. The shift
registers shift least significant bit first.

A rising edge of the synchronized MBIST_CTRL.start starts a run only if CTRL.enable is clear and
STATUS.idle is set; otherwise MBIST_STATUS.refused is set and nothing runs. After a core reset the start
bit must first be seen low, so a start bit that is still set from an earlier run or refused start does
nothing until it is written 0 and then 1. Writing 0 during a run, or ``trst_n``, aborts it.

A run executes March C- on the ten macros in turn: up(w0); up(r0, w1); up(r1, w0); down(r0, w1);
down(r1, w0); up(r0), with all-zero and all-one words. That is 10 accesses per word over
2 x 128 + 2 x 256 + 2 x 64 + 4 x 256 = 1920 words, 19,200 accesses, and done is set within 20,000 core
cycles of the start. Each macro's fail bit is sticky for the run. Macro numbers: 0, 1 request queues;
2, 3 context banks; 4, 5 parking; 6 to 9 staging.

Every run sets STATUS.needs_reset when it ends or aborts, not before, and the bit then holds ingest and
requests until a core reset. During a run, ingest and requests are held whatever CTRL.enable holds, and
STATUS.idle stays set apart from the two cycles after each arriving line. Lines that arrive
during a run are stale. A core reset after the run returns the engine to service. A core reset during a
run ends the run, and the engine is in service after it. An aborted run sets neither done nor a fail
bit.

The TAP copies done and the fail bits on the synchronized rise of done, at the third ``tck`` edge after
done rises, so ``tck`` must run for three cycles after done before the core reset. The copy stays
readable through MBIST_STATUS until ``trst_n``, or until the TAP sees busy rise at the start of the next
run. A busy rise and the done rise of the same run are a whole run apart, so the delays of the two
crossings cannot reorder them and lose a result. Busy,
done and refused cross apart, so MBIST_STATUS reads busy as 0 while the copy shows done, and refused as
0 while busy is set. A capture therefore never shows busy with done, or refused with busy. Apart from
that, MBIST_STATUS.refused shows the core's bit as it is. It is cleared by a core reset or the next
accepted start, not by ``trst_n``.

Where requests meet
-------------------

.. list-table::
   :header-rows: 1

   * - Case
     - Outcome
   * - A hop, a refetch and a new probe's request in one cycle
     - the hop leaves first, then the refetch, then the new probe
   * - A response and an allocation on one context bank
     - the response's context read wins, and the lane writes the other bank, or waits a cycle when that
       bank has no free context
   * - A response and a refetch's context read on one bank
     - the response wins; the refetch waits
   * - Two lines at line 15 for the last free long-chain reservation
     - one line is decided per cycle, so the line decided first takes it
   * - A line taking a long-chain reservation in the cycle of a refetch's booking
     - both get one, because a booking needs three free in the cycle before
   * - A line arrives for a context whose refetch is pending
     - stale (the context is not waiting)
   * - Register write during traffic
     - see above; counters read their value at the core cycle of the access
   * - MBIST start during traffic
     - refused
   * - A reset in mid-transfer
     - a transfer completes only at an edge where its port is open; see Clocks and resets
