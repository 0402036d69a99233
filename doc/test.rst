Anguilla-HJP test description
=============================

``hjp`` has three test structures. Every flop of the ``clk`` and ``reg_clk`` domains is a scan flop in one
of 16 chains, which are stitched by placement after synthesis. An MBIST sequencer runs March C- on all ten
SRAM macros at core speed. An IEEE 1149.1 TAP on its own clock, ``tck``, starts the MBIST and reads its
result.

The figures are from pass 5, the flow of commit 1d164a7 on the RTL frozen at commit 13a03ef, built in
``build/hjp``, and the full sign-off run on its final layout (run record "First full passes", its sections
on pass 5). Each table says where its figures come from. The scan chains and their lockup latches are pass
6's (run record "Closure pass (pass 6)").

Modes
-----

Sign-off times each mode with its own constraints, which hold ``scan_en`` and ``test_mode`` by case
analysis:

=======  =======  ===================  =======  ===========  =============
Mode     ``clk``  ``reg_clk``          ``tck``  ``scan_en``  ``test_mode``
=======  =======  ===================  =======  ===========  =============
func     943 ps   4 ns                 40 ns    0            0
shift    10 ns    10 ns, with ``clk``  40 ns    1            1
capture  943 ps   4 ns                 40 ns    0            1
mbist    943 ps   4 ns                 40 ns    0            0
=======  =======  ===================  =======  ===========  =============

``scan_en`` selects the scan input of every scan flop and opens every clock gate, since each gate's test
enable is ``scan_en``. ``test_mode`` bypasses the two reset synchronizers, so that ``rst_n`` and
``reg_rst_n`` reset the logic straight from the pins, and it holds the ports open. In pass 5's sign-off run
shift meets setup. Hold misses at FF in all four modes, and setup at SS in func, capture and mbist, on
functional paths (integration notes, Open items).

Scan chains
-----------

The stitching step (``flow/scan_stitch.tcl``) orders the flops of each clock domain along serpentine bands
of eight placement rows. The bands run from the south edge, west to east in even bands and back in odd ones.
The smaller domain, ``reg_clk``, comes first, and the order is then cut into 16 chains of equal length, the
first chains taking one flop more where the count does not divide. Chain n runs from ``scan_in[n]`` to
``scan_out[n]``.

A lockup latch follows a flop whose successor is in the other clock domain. After the clock tree is built,
the tree stage (``flow/scan_lockup.tcl``) also puts one on every link whose hold-check skew at the fast
corner is over 6.4 ps, which is the specification's rule for a link between distant branches of the tree.
The latch is a DLLx1 on the clock of the flop before it and is open while that clock is low. It holds the
bit through the high half of the cycle and adds no shift cycle. Every scan flop passes its inverted output
(QN) to the next scan input, so a chain with an odd number of flops delivers the complement of what was
shifted in.

The TAP's flops, which run on ``tck`` and partly reset asynchronously, are not scanned. Neither is the first
stage of each reset synchronizer, which samples its pin.

=================  ===================================================================
Figure             Pass 6
=================  ===================================================================
Scan flops         9,987 (on ``clk`` and ``reg_clk``, all on the rising edge)
Chains             16, of 624 and 625 flops (0.16% apart, limit 2%)
Lockup latches     1,386: ``scan_lockup_0`` where chain 0 leaves the ``reg_clk`` flops, and 1,385
                   on links between distant branches
Flops not scanned  78 (76 in the TAP, 2 first stages of the reset synchronizers), pass 5
=================  ===================================================================

The chains of pass 6 are below, from the chain file that the tree stage writes
(``build/hjp/scan_chains_cts.txt``). The full order is in that file and in the STIL view of ``make views``.

=====  =====  =======  ========  ==============================================================  ==============================================================
Chain  Flops  Lockups  Inverted  First flop                                                      Last flop
=====  =====  =======  ========  ==============================================================  ==============================================================
0      625    83       yes       ``bridge.held_wdata[8]_reg``                                    ``registers.shadow[75]_reg``
1      625    72       yes       ``registers.shadow[76]_reg``                                    ``packer.line_probe[13]_reg``
2      625    60       yes       ``packer.line_probe[1]_reg``                                    ``responses.fresh_data[253]_reg``
3      624    93       no        ``responses.fresh_data[46]_reg``                                ``staging.place_data[540]_reg``
4      624    74       no        ``packer.held[96]_reg``                                         ``contexts.entry_value[879]_reg``
5      624    57       no        ``contexts.entry_value[876]_reg``                               ``context_epoch[147]_reg``
6      624    67       no        ``context_epoch[149]_reg``                                      ``staging.place_data[528]_reg``
7      624    100      no        ``staging.place_data[580]_reg``                                 ``context_epoch[3]_reg``
8      624    115      no        ``refetch.group_long[27]_reg``                                  ``contexts.entry_value[787]_reg``
9      624    95       no        ``contexts.entry_value[999]_reg``                               ``ingest.buffer[299]_reg``
10     624    97       no        ``ingest.buffer[104]_reg``                                      ``lane[0].hash.token[36]_reg``
11     624    112      no        ``lane[0].hash.token[46]_reg``                                  ``lane[0].hash.token[171]_reg``
12     624    106      no        ``lane[0].hash.token[103]_reg``                                 ``one_queue.requests.spare_data[0]_reg``
13     624    103      no        ``arbiter.lane_word[3]_reg``                                    ``contexts.entry_value[2397]_reg``
14     624    97       no        ``contexts.entry_value[2395]_reg``                              ``responses.arrive_data[98]_reg``
15     624    55       no        ``responses.arrive_data[74]_reg``                               ``contexts.entry_value[1575]_reg``
=====  =====  =======  ========  ==============================================================  ==============================================================

Shift and capture
-----------------

For shift, ``test_mode`` and ``scan_en`` are held high and ``clk`` and ``reg_clk`` run together at 100 MHz.
The shift simulation also holds ``rst_n``, ``reg_rst_n`` and ``trst_n`` high and every other input low. A
load takes as many cycles as the longest chain has flops, and the chains unload the previous response in the
same cycles.

For capture, ``scan_en`` falls and ``test_mode`` stays high. The flops then take their functional inputs,
and the capture constraints time them at the functional periods. The reset pins act on the logic directly in
this mode. No simulation exercises capture yet, and the project has no ATPG patterns or fault coverage
figure.

TAP
---

The TAP has the IEEE 1149.1 controller, a 4-bit instruction register that captures 0b0001, and the data
registers below. It has no boundary-scan register, so EXTEST and SAMPLE/PRELOAD are not implemented. ``tms``
and ``tdi`` are sampled on the rising edge of ``tck``. ``tdo`` changes on the falling edge and is low
outside Shift-IR and Shift-DR. Bits shift least significant first. ``trst_n`` low, or five ``tck`` cycles
with ``tms`` high, puts the TAP in Test-Logic-Reset with IDCODE selected and clears the MBIST start bit.
From Run-Test/Idle back to it, an IR scan takes 10 ``tck`` cycles and a DR scan of n bits n + 5.

============  ===================  =======  =====================================================================
Instruction   Code                 DR bits  Data register
============  ===================  =======  =====================================================================
IDCODE        0b0001, after reset  32       0x04A50001 (version 0, part 0x4A50, manufacturer field 0)
MBIST_CTRL    0b0010               1        [0] start, loaded at Update-DR
MBIST_STATUS  0b0011               14       [0] busy, [1] done, [2] refused, [3] any fail, [13:4] macro fail bits
BYPASS        0b1111, all others   1        captures 0
============  ===================  =======  =====================================================================

MBIST
-----

The sequencer tests the macros one after another in the order of their numbers, with one access per core
cycle. March C- makes ten accesses to every word, with all-zero and all-one words::

   up(w0); up(r0, w1); up(r1, w0); down(r0, w1); down(r1, w0); up(r0)

Each macro's wrapper compares its own reads and keeps a sticky fail bit, and the sequencer takes the ten
bits once the last read has been checked.

=====  ==========  ============================================  ===============  =====  ======
Macro  Status bit  Instance                                      Type             Words  Cycles
=====  ==========  ============================================  ===============  =====  ======
0      4           ``one_queue.requests.bank[0].memory.memory``  fakeram7_128x64  128    1,280
1      5           ``one_queue.requests.bank[1].memory.memory``  fakeram7_128x64  128    1,280
2      6           ``context_store.bank[0].memory.memory``       fakeram_256x128  256    2,560
3      7           ``context_store.bank[1].memory.memory``       fakeram_256x128  256    2,560
4      8           ``parking.half[0].memory.memory``             fakeram7_64x256  64     640
5      9           ``parking.half[1].memory.memory``             fakeram7_64x256  64     640
6      10          ``staging.column[0].memory.memory``           fakeram_256x64   256    2,560
7      11          ``staging.column[1].memory.memory``           fakeram_256x64   256    2,560
8      12          ``staging.column[2].memory.memory``           fakeram_256x64   256    2,560
9      13          ``staging.column[3].memory.memory``           fakeram_256x64   256    2,560
=====  ==========  ============================================  ===============  =====  ======

A run needs ``clk`` running, the core out of reset with CTRL.enable clear and STATUS.idle set, and
``scan_en`` and ``test_mode`` low. CTRL.enable is clear after a core reset. The run then takes these TAP
operations:

====  ==========================================  ==================================================
Step  Operation                                   Effect
====  ==========================================  ==================================================
1     ``trst_n`` low, released with ``tms`` high  Test-Logic-Reset, IDCODE selected, start bit 0
2     ``tms`` low, then a DR scan of 32 bits      reads the IDCODE
3     IR scan of 0b0010                           selects MBIST_CTRL
4     DR scan of 1 bit, value 0                   start bit low, as a start after a core reset needs
5     DR scan of 1 bit, value 1                   start bit high at Update-DR, and the run starts
6     IR scan of 0b0011                           selects MBIST_STATUS
7     DR scans of 14 bits until bit 1 is set      polls for done
8     ``rst_n`` low for its minimum length        clears STATUS.needs_reset
====  ==========================================  ==================================================

The core sees the start bit after two ``clk`` edges. It refuses the start if CTRL.enable is set or the
engine is not idle, and then nothing runs. The TAP copies done and the fail bits on the third ``tck`` edge
after done rises, so a status scan that shows done also shows the final fail bits. The copy stays readable
through the core reset of step 8, until ``trst_n`` or the next run.

A run passes when a status scan shows done with busy, refused, any fail and all ten fail bits clear. A set
fail bit names its macro by the table above. A run also fails if done is not seen within the limit below.
Every run, finished or aborted, sets STATUS.needs_reset, which holds ingest and requests until the core
reset of step 8 (integration notes, Resets). A new run writes 0 and then 1 to MBIST_CTRL again. Writing 0
during a run, ``trst_n``, or Test-Logic-Reset through ``tms`` aborts the run, and a core reset ends it.

=======================================  ==============================================  ==============================================================
Figure                                   Value                                           From
=======================================  ==============================================  ==============================================================
Accesses                                 19,200 core cycles, 10 for each of 1,920 words  the RTL
Start seen high to done                  19,208 core cycles                              the RTL, adding 2 synchronizer, 1 accepting and 5 drain cycles
Limit, start to done                     20,000 core cycles                              interface specification
Limit, whole test on the routed netlist  50,000 core cycles                              specification
Start to done, polled through the TAP    19,894 core cycles                              ``make mbist-tap-final``, pass 5, with the polling interval
=======================================  ==============================================  ==============================================================

Gate-level simulations
----------------------

The three own simulations write the routed netlist from the final database (``GLS_DB``, default
``build/hjp/6_final.odb``) without its physical cells. None of the simulations annotates the layout's
delays, so they check the logic and the stitching, and sign-off's timing checks cover the timing.

=====================  ===========================================  =======================
Simulation             Command                                      Pass 5
=====================  ===========================================  =======================
Scan shift             ``make scan-shift-final``                    passes, 315,921 checks
MBIST through the TAP  ``make mbist-tap-final``                     passes (cycles above)
Four-state reset       ``make reset-x-final``                       passes, 124,414 samples
Sign-off bench         sign-off check gatesim, in ``make signoff``  passes, 24 of 24 runs
=====================  ===========================================  =======================

The scan shift simulation (Icarus) shifts for 648 cycles at 10 ns with ``scan_en`` and ``test_mode`` high.
It compares every ``scan_out`` bit in every cycle once its chain is full, and every chain element in the
last 32 cycles. The MBIST simulation (Verilator) starts from random flop values and runs steps 1 to 7
without a fault, so it applies no core reset. With ``MBIST_PLUSARGS=--plusarg=+mbist_fault=TYPE``, bit 0 of
one word sticks at 1 in every macro of that type and the simulation must fail. The four-state simulation
(Icarus) applies all three resets together at their minimum lengths from an unknown start, reads a register
and the IDCODE, then applies each reset alone. It samples ``req_valid``, ``m_axis_tvalid``,
``m_axis_tlast``, ``s_axis_tready``, ``reg_ack`` and ``tdo`` every 100 ps.

The sign-off bench runs on the synthesized and the final netlist, from three random starts and from all
ones. Its ``test=mbist`` run checks the IDCODE, BYPASS and an unused code, a start refused during traffic,
a full run with step 8, a core reset with the start bit still set, and the aborts. A second run plants a
stuck bit in both 64x256 macros and expects the fail bits of macros 4 and 5. ``test=resets`` applies each
reset alone and all together in mid-traffic, and scans through the Pause states. The bench ties
``test_mode`` low, so scan is covered only by the scan shift simulation, and capture by none.
