Own checks: failing on a bad input
==================================

Each check that the project writes was run once on an input made bad on purpose, and failed. The bad
databases were made from copies of the stitched placement (RTL of commit 21900db) by short OpenROAD
scripts outside the repository; the commands are those of the make targets.

.. list-table::
   :header-rows: 1

   * - Check
     - Bad input
     - Failing line
   * - ``make check-clock``
     - the early tree of the trial netlist, whose gates run ahead of the registers
     - ``FAIL skew 190.9 ps over 80 (_92269_/CLK to parking.free_search.tree[2].pick[4].inner.high_position_reg/CLK)``
   * - ``make check-slvt``
     - a third of the cells swapped to SLVT
     - ``FAIL SLVT share 33.33 % over 25 %``
   * - ``make check-util``
     - a truncated placement database
     - ``FAIL .../4_place.odb cannot be read: odb file ... is invalid``
   * - ``make check-chains``
     - the lockup latch removed from chain 0
     - ``FAIL chain 0 crosses from reg_clk to clk without a lockup latch (bridge.core_open_seen_reg to responses.window_count[4]_reg)``
   * - ``make check-chains``
     - two entries of the chain file swapped
     - ``FAIL chain 3 differs from the file at position 100: ...``
   * - ``make scan-shift-final``
     - chain 5 cut at position 600 (a scan input on an undriven net)
     - ``MISMATCH scan_out[5] after edge 609: x, expected 0`` then ``SCAN SHIFT FAIL: 353 of 312756 checks``
   * - ``make mbist-tap-final``
     - a stuck bit in the 128x64 macro model (``+mbist_fault=fakeram7_128x64``)
     - ``MBIST TAP ERROR macro 0 failed``, ``macro 1 failed``, ``MBIST TAP FAIL: 3 errors``
   * - ``make reset-x-final``
     - the D pin of ``arbiter.used[0]_reg`` fed from its own output, so that no reset clears it
     - ``UNKNOWN req_valid = x at 27.000 ns`` then ``RESET X FAIL: 20494 of 124414 samples``
   * - ``flow/ci_checks.tcl`` (CI, each mode's SDC on the placed database), after it let ``-quiet``
       lookups pass
     - ``req_ready`` misspelt in the budgets of a copy of the constraints
     - ``FAIL func: Error: hjp_func.sdc, 22 get_ports req_readyy matches nothing``
   * - ``make check-bumps``
     - one feed point of the grid's bump file moved by 10 nm
     - ``check-bumps FAIL: signoff/hjp.bumps.toml differs from the grid's bumps``
   * - ``scripts/chain_table.py`` (the test description's chain table)
     - a chain file with a seven-field element line
     - ``ERROR: /tmp/bad_chain.txt:4: unparsed line: 0 zero bogus_reg clk flop 0 extra``
   * - ``scripts/eco_vs_extract.py`` (an ECO round's estimate against its extraction)
     - an endpoint file whose second slack is not a number
     - ``/tmp/bad_eco.txt:2: slack is not a number: min {b/D} oops``
   * - ``scripts/clock_wires.py`` (every clock net's wires and held shapes before and after each ECO and
       hold route)
     - one point of ``clknet_0_clk`` moved by 36 nm in a DEF; one M2 shape edge moved by 9 nm in the held
       shapes; pass 10's ECO database against its route stage
     - ``nets compared: 1135; with other wires: 1``; ``with other shapes: 1``; "69 clock nets have other
       wires than at the route stage" (each exit status 1)
   * - ``make check-view-sdc`` (a mode's hand-off SDC read alone)
     - pass 10's shift view, with ``scan_en`` held at the port
     - 4,839 unconstrained endpoints and "608 clock gate enables held at 1 on 608 gates"
   * - ``constraints/hjp_shift.sdc`` (its scan-flop guards)
     - copies matching ``SDFX*`` and filtering ``SEX``
     - "shift: scan_en has loads but no cell matches ref_name SDF*"; "shift: 9987 scan flops but 0 SE pins"

The real design also failed two of them: on pass 1's global-route database the chain check found registers
whose clock traces to no port and the scan shift simulation found 73,798 of 315,921 checks unknown
(``runs/first_full_pass.rst``).
