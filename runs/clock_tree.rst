Clock tree trials
=================

Trials of the tree stage (``flow/cts.tcl`` up to the tree, no repair) on the stitched placement, to
meet the two clock targets over every ``clk`` sink: registers, lockup latches, clock-gate clock pins and
SRAM clock pins, at most 350 ps of insertion and 80 ps of skew at each corner. Arrivals are from the
``clk`` pin, each sink midway between its early and late arrival, with the flow's constraints and
estimated parasitics: placement (the M5 clock wire values) unless the row says global route. Slow is SS,
fast is FF. Trials A to D ran on the stitched placement of commit 21900db's RTL, E to I on that of
commit 13a03ef (the RTL of the first full pass).

.. list-table::
   :header-rows: 1

   * - Trial
     - Change
     - Skew slow (ps)
     - Insertion slow (ps)
     - Skew fast (ps)
     - What it showed
   * - Early tree (trial netlist)
     - clock gates as synthesized (37, up to 1,091 sinks), SRAMs hung on leaves
     - 136.9
     - 355.4
     - 103.4
     - The tree builder treats the gates as a tree of their own, balanced with their subtrees' delay:
       gate pins 218 to 291 ps, registers 285 to 355 ps
   * - A
     - gates split to at most 16 sinks (319 gates), ``-no_insertion_delay``
     - 122.9
     - 355.4
     - 88.7
     - Gates level with the earliest registers, but the gated registers 100 ps behind them
   * - B
     - gates and SRAMs detached before the tree and hung on leaf buffers, at most two a leaf
     - 109.8
     - 320.5
     - 87.2
     - Ungated registers 211 to 270 ps; the gate delay to its registers 22 to 80 ps (median 33)
   * - C
     - as B, each hung pin with a buffer of its own fed from its leaf's input
     - 275.2
     - 484.3
     - 268.1
     - 551 extra loads on the leaves' input nets slowed the whole tree: rejected
   * - D
     - gates split to at most 8 sinks with ICGx3 (SLVT); gate outputs detached during the tree so that
       the gates are leaves; SRAMs hung on leaves
     - 78.9
     - 294.6
     - 70.9
     - Used for the first full pass. The tree builder still builds the gates a tree of their own
   * - D, commit 13a03ef
     - the same on the new placement
     - 98.5
     - 307.8
     - 80.5
     - SRAMs 20 to 50 ps behind the registers on their shared leaves
   * - E
     - each SRAM from a buffer of its own at its pin, fed from the nearest leaf's input
     - 83.2
     - 292.5
     - 64.9
     - SRAMs 269 to 293 ps, against registers 230 to 285 ps
   * - F
     - as E with BUFx24 at the leaf
     - 102.6
     - 311.9
     - 85.3
     - The long wire after the buffer is worse: rejected
   * - G
     - as E, fed one level above the leaf
     - 74.1
     - 283.4
     - 57.6
     - SRAMs centred (238 to 258 ps)
   * - G, global route
     - G with global-route parasitics
     - 195.3
     - 412.1
     - 175.4
     - The gates' own tree has clusters as wide as a macro's; once routed its wires run up to 130 ps late
       (one leaf: 36 fF for three gates, 113 ps)
   * - H, global route
     - G with the gates' clusters held to 8 pins and 25 um
     - 152.1
     - 357.8
     - 122.0
     - Better, but the gates still have a tree apart from the registers
   * - I
     - a flop stands in for each gate during the tree, so that the gates are register sinks; SRAMs fed one
       level above the leaf
     - 78.1
     - 287.8
     - 62.6
     - Gates 237 to 264 ps among the registers (231 to 288 ps); the SRAMs now early (210 to 227 ps)
   * - I, global route
     - I with global-route parasitics
     - 134.2
     - 351.5
     - 123.3
     - Registers 240 to 352 ps. The latest were gated: a gate's eight registers spread over 60 um
       (15 fF, 60 ps of slew), and the clk port's own driver took the wire to the root with 120 ps of slew
   * - J
     - I with the SRAMs fed at the leaf's level, gates' groups held to 20 um as well as eight sinks
       (607 gates), and a BUFx24 at the clk pin
     - 59.5
     - 275.6
     - 47.8
     - 
   * - J, global route
     - J with global-route parasitics
     - 73.4
     - 299.1
     - 66.5
     - Within both targets at global route: used for the second full pass
