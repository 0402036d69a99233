Design review
=============

The plan was reviewed before design work against the requirements alone (R1 to R14). A second review of
the revised design found S1 to S5. Each row gives the case that failed, the fix now in the design and the
testbench run or flow step that covers it. Testbench runs are selected with ``+test=NAME``.

.. list-table::
   :header-rows: 1
   :widths: 5 16 34 7 26 12

   * - No.
     - Finding
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - R1
     - A second drop lowers the skip count
     - A 12-line chain drops line 10 (skip count 10). On the refetch walk line 3 cannot take its hop while
       parking is full, is dropped and sets the skip count to 3. The next walk emits the pairs of lines 3
       to 9 a second time.
     - serious
     - Every drop sets the skip count to the larger of its value and the line's hop index.
     - ``+test=stall``
   * - R2
     - Skip count writes lost on a busy bank
     - Parking is full and bank-0 lines arrive back to back. Each drop needs a skip write to bank 0, but
       the arriving lines' reads hold its only port and the macro has no write mask. The writes are lost,
       and the refetch reads an old skip count or the tag leaks.
     - serious
     - Skip counts and refetch marks are flops in ``hjp_alloc``, read with the tag at edge 2.
     - ``+test=stall``, every context in one bank (low-half keep only)
   * - R3
     - Hop lost at the request skid
     - ``req_ready`` is low with one skid entry free. A line counts on that entry at edge 3 while the
       arbiter loads a lane request into it. At edge 4 the hop has no place and the probe never retires.
     - serious
     - A 4-entry hop queue with first priority. A hop is decided only against a free entry, counted with
       the hops already decided.
     - ``+test=reqready``
   * - R4
     - Old lines taken by new probes after a core reset
     - ``rst_n`` is pulsed with 512 probes in flight. Context 0 is reallocated, an old line for context 0
       finds it waiting and is followed, and then the real head line arrives too.
     - serious
     - No request for 4,096 cycles after release, and every line in that window is stale. The NIC's
       response bound is stated in the integration notes.
     - ``+test=resets``
   * - R5
     - MBIST during traffic corrupts the queues
     - MBIST is started during traffic. March C- overwrites every macro while the FIFO pointers still
       count entries, and zeroed requests, lines and pairs go out after the run.
     - serious
     - A start is refused unless CTRL.enable is clear and the engine is idle. Any run sets
       STATUS.needs_reset, which holds ingest and requests until a core reset. Lines during a run are
       stale.
     - ``+test=mbist``
   * - R6
     - Transfers accepted during a reset
     - A synchronous reset acts two edges after the pin falls. ``s_axis_tready`` and ``req_valid`` stay
       high meanwhile, and ``reg_ack`` can rise about 12 ns into a core reset.
     - serious
     - Ports close before the logic resets, and the core performs no register access while they are
       closed. An access that the core answered just before the reset keeps its ``reg_ack``, which can
       rise up to three ``reg_clk`` cycles after the ports close. The first fix gated the outputs
       combinationally and was replaced under S2.
     - ``+test=resets``
   * - R7
     - Floorplan does not fit
     - A 12 um port strip, a context bank (84 um) and a parking macro (46.8 um) stacked in a 143 um core
       leave 0.2 um for rows and halos.
     - serious
     - A north band of 84 um macro columns and a south band for parking, with fixed coordinates. The core
       is at least 140 um tall.
     - Floorplan script on the first synthesis, floorplan check in CI
   * - R8
     - Unequal bump feeds
     - VSS bumps offset by (25, 25) um from VDD fall on the die edges. 6 whole VSS pads face 12 VDD pads,
       and the north strip is 43 um from any whole VSS pad.
     - serious
     - A centred array with columns 25 um apart alternating VDD and VSS, rows 50 um apart, and only whole
       pads counted. Both rails get the same number.
     - IR run with those sources
   * - R9
     - Insertion delay budget missed
     - 300 ps was planned from a tree without the corner trunk. The 171 um trunk adds 57 to 75 ps, 357 ps
       in all. A home-built trunk with many gated branches showed 84 ps of skew.
     - serious
     - 320 ps planned with SLVT clock buffers (trunk 70 ps, tree 250 ps), every gated branch balanced, and
       an early tree on the first placement.
     - Early clock tree trial, insertion and skew script
   * - R10
     - Rate envelope overstated
     - With the NIC model at 560 to 623 cycles the workload needed only 477 contexts. At 600 ns the loop is
       636 + 4 + 2 = 642 cycles, and 512 contexts give 0.797 lines per cycle.
     - serious
     - The specification states the envelope (0.8 up to a mean round trip of 625 cycles). The workload
       run measures the rate at a mean round trip of 625 cycles, and at 636 cycles.
     - ``+test=workload``
   * - R11
     - A batch end drains the engine
     - After ``tlast`` ingest waits for the drain. A 4,096-tuple batch runs at 0.73 lines per cycle at best.
     - serious
     - The rate was stated for batches of at least 16,384 tuples, with a batch end in the workload's
       measured window. Replaced by two open batches under S3.
     - ``+test=workload``
   * - R12
     - Slow recovery after an output stall
     - The output stalls 20 cycles with three matches per line. Staging alternates reads and writes at 0.5
       beats per cycle each, backs up into parking, and the rate settles at 0.67 lines per cycle with the
       output ready.
     - serious
     - New lines and beats that can go straight on do so. Parked lines and staged beats drain in the
       cycles left free. A batch's last beat waits for its staged beats.
     - ``+test=stall``
   * - R13
     - ``hop_cycles`` measured from the wrong point
     - Counted from the sampling register, two spare registers could hide a seven-cycle loop.
     - minor
     - Defined edge to edge, from the engine's sampling of the response to the NIC's sampling of the hop
       request.
     - ``+test=latency``
   * - R14
     - Counter read tears
     - A 48-bit counter read as two words tears when the low word wraps between the reads.
     - minor
     - A low-word read captures the high word.
     - ``+test=regs``
   * - S1
     - Matches lost on long chains
     - A chain longer than 16 lines. A line with hop index 15 and a next pointer retired the probe, and the
       rest of the chain was never read.
     - serious
     - The hop index saturates at 15. A long-chain reservation keeps a parking entry for the probe, and
       line 15 is dropped for refetch when no reservation is free.
     - ``+test=stall`` (65-row chain)
   * - S2
     - Handshake outputs change at any time during a reset
     - The asynchronous reset output gated the handshake outputs combinationally, and they changed inside
       the neighbours' setup windows. ``reg_ack`` did the same when the core reset released.
     - serious
     - Assertion and release are both synchronized. The ports close from a register one cycle before the
       logic resets, and each reset has a specified minimum length.
     - ``+test=resets``
   * - S3
     - A batch end costs the longest chain
     - The drain at each batch end waits for the longest chain's round trips. A 16,384-tuple batch with a
       four-line chain at its end runs at 0.76 lines per cycle.
     - serious
     - Two batches open, with an epoch bit per context. The next batch's pairs wait in staging behind a
       boundary, and next-batch lines are dropped for refetch when staging is full.
     - ``+test=batches``, ``+test=workload``
   * - S4
     - Hash ignores the key's upper bits
     - The bucket product[63:32] & mask takes low bits of the product, and product bit j depends only on
       key bits 0 to j. With a table of 2^k lines (k < 32), keys that differ only above bit 31 + k share a
       bucket.
     - serious
     - The bucket is the top k bits of the product.
     - ``+test=hash``, reference model self-test (``model/test_ref.py``)
   * - S5
     - MBIST restarts after the required reset
     - A start bit left set in MBIST_CTRL is seen as a new rising edge after the core reset that every
       MBIST run requires, and MBIST runs again.
     - serious
     - After a core reset the synchronized start must be seen low before a rising edge counts.
     - ``+test=mbist``

Review of the clock section for release 1.2
-------------------------------------------

Release 1.2 changes the clock structure: at global route, the tree builder's last buffers and the
early-sink buffers are sized to their loads (specification, clocks). The changed section was reviewed
against the requirements alone, without the flow or its runs, and the review found C1 to C12. Each row
gives the failing case as the review put it, what the design does about it, and the run that covers it.
Figures are in the run records (clock power).

.. list-table::
   :header-rows: 1
   :widths: 5 16 34 7 26 12

   * - No.
     - Finding
     - Failing case
     - Severity
     - Answer or fix
     - Covered by
   * - C1
     - The conditions compare nominal arrivals with a derated reference
     - If the skew target were read with the 5% on-chip variation derates, sinks sized up to a nominal
       bound of 323 ps would land at 330 to 338 ps, and skew could reach 73 to 81 ps.
     - serious
     - No change. The own clock check reads the same basis as the sizing: nominal delays at the corner
       (derates removed), each sink's early arrival against the latest late one.
     - Own clock check, SS and FF, on the final layout
   * - C2
     - No margin to the bounds, which come from global-route estimates
     - Hundreds of sinks end within a few picoseconds of the latest arrival, so a few picoseconds more
       at detailed routing on any of them set a new latest.
     - moderate
     - Open: the rule keeps no guard band. The route stage's extraction and the ECO's clock nets are
       read by the own clock check.
     - Own clock check against the global route stage's arrival report
   * - C3
     - The slew bound is the tree's worst sink, not a clock slew limit
     - With a clock-path limit of 60 ps in the constraints, sizing every leaf up to the tree's worst
       58 ps would break it after routing; slower edges also slow the flops and raise their internal
       power.
     - serious
     - The constraints set no clock-path transition limit, so the requirement's own slew measurement
       does not apply; sign-off's slew check holds every pin to the Liberty limits. Slower edges are a
       cost: the clock-pin slew and the registers' power are read on the release build.
     - Sign-off slew check; sign-off clocks check (clock-pin slew); sign-off power (sequential part)
   * - C4
     - Sizing a buffer moves its siblings
     - A weaker buffer has a smaller input load, so its driver speeds up and the sinks that were judged
       before it arrive earlier, possibly outside the window; the order of sizing and the reference of
       "before" are open.
     - moderate
     - Seen. At global route the build of commit 2d194bf reads 62.6 ps of skew at SS after the sizing,
       each sink midway, against 55.3 ps in release 1.1 at the same point. A trial that sizes bottom-up
       (the second pass's buffers first, the tree builder's last buffers last) and judges every sink
       under the buffer's driver read 58.2 ps, and the window read after its sizing still had the
       earliest sink outside it (run records, clock power). Open.
     - Global route stage's arrival report; trial in the run records
   * - C5
     - Setup and clock-gating checks are not in the conditions
     - A weaker leaf delays every register behind it, and a path from it to a latest sink loses the added
       delay.
     - moderate
     - The stage repairs setup after the sizing, and the ECO repairs it after routing. The global route
       stage ended with one endpoint at -24.2 ps, against +28.1 ps in release 1.1.
     - Global route stage's report; sign-off setup in every mode
   * - C6
     - SRAM clock buffers are never sized
     - Registers beside an SRAM move later while the SRAM's clock does not, and register-to-SRAM paths
       lose setup.
     - moderate
     - True: the ten SRAM clock buffers keep their BUFx16f and are not sized. Their clock pins are read
       as a class of their own in the arrival report.
     - Arrival report (SRAM class); sign-off setup
   * - C7
     - The port-skew window is not checked after sizing
     - The mean arrival moves later while a port register's leaf does not, and the register falls out of
       sign-off's window around the mean.
     - moderate
     - Not in the rule; sign-off's clocks check reads the port registers against the mean.
     - Sign-off clocks check
   * - C8
     - Lockup latches are chosen before the passes and the sizing
     - A scan link between an unchanged leaf and a weakened one loses hold at FF with no latch on it.
     - moderate
     - Hold repair at global route and in the hold stage covers every mode's hold, shift included; the
       latch count is not bounded by the rule.
     - Hold repair reports; sign-off hold in shift mode at FF; scan shift simulation
   * - C9
     - The rule is judged at SS only
     - Cell delay scales more than wire delay from SS to FF, so a sink balanced at SS can sit earlier at
       FF.
     - minor
     - No change: the window is read at SS; FF is read by the own check.
     - Own clock check at FF
   * - C10
     - "Weakest" and the set of buffers are not fully defined
     - The list mixes buffer families and leaves out BUFx12f; no capacitance condition; "last buffer" and
       "sink behind it" are open.
     - minor
     - The order is the list's. BUFx12f is not in it, for no measured reason. "Last buffer" is defined in
       the section (drives none of the tree builder's other buffers), and sinks are followed through clock
       gates to their registers (``clock_sinks_below``). Capacitance is sign-off's check.
     - Sign-off capacitance and fanout checks
   * - C11
     - The early tree cannot confirm insertion and skew as claimed
     - The skew before the early-sink passes was 83.2 ps at global route, so the early tree passed a tree
       that failed where it could be measured.
     - minor
     - Fixed in the text: the early tree gives a first reading, the global route stage's report the first
       with routed clock nets, and the own clock check binds.
     - Own clock check
   * - C12
     - Scan capture and MBIST clocking are not described
     - The section's table gives functional and shift periods only.
     - minor
     - Described elsewhere: the test description's modes table gives each mode's clocks and held pins;
       the section was reviewed alone.
     - Sign-off timing in capture and MBIST modes
