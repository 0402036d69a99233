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
