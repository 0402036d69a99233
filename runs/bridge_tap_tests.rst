Register bridge and TAP status tests
====================================

Commit 4bad8a9 mended two faults in the RTL of commit 18a90ca. In the register bridge, a core reset
withdrew an acknowledge while ``reg_req`` was still high and had the access performed again after the
reset. In the TAP, the MBIST result copy was lost when the done crossing showed its rise one ``tck`` edge
before the busy crossing showed its fall. The tests below were run on both versions of
``rtl/hjp_reg_bridge.sv`` and ``rtl/hjp_tap.sv``. Each fails on 18a90ca and passes on 4bad8a9.

Bridge cases in the sign-off bench
----------------------------------

The cases were added to the ``test=resets`` run, after the existing sweep of a core reset over each cycle of a
bridge transfer. CTRL.enable is clear, no traffic runs and all resets are released. Each ``rst_n`` pulse lasts
24 core cycles, the minimum length from the interface specification (Clocks and resets). Each case starts at a
``reg_clk`` edge in one of four quarters of the core period after a ``clk`` edge. The two periods differ by
0.228 ns modulo the core period, so a quarter is reached within five ``reg_clk`` cycles. The register
master's ``hold`` task keeps ``reg_req`` high for a given number of cycles and counts the rises and falls of
``reg_ack``. ``raise`` starts a request at the current edge, which case c uses to start the next write at the
edge where ``reg_ack`` is first seen low.

a. A write of 0xFF to TABLE_MASK holds ``reg_req`` for 30 ``reg_clk`` cycles, and ``rst_n`` falls 26 down to
   0 core cycles after ``reg_req`` rose. ``reg_ack`` must rise exactly once and never fall under ``reg_req``.
   TABLE_MASK must read 0 when ``reg_ack`` rose before the release of ``rst_n`` and 0xFF when it rose after it.
   With the new RTL, offsets of 14 and more always gave the acknowledge before the reset. The sweep therefore
   goes down to 0, where the reset clears the answer before the register side sees it, so the write is
   performed after the reset. That outcome was reached in 35 of the 108 cases.
b. The same write, with ``reg_req`` lowered 3 or 4 cycles after ``reg_ack`` and ``rst_n`` falling 0 to 6 core
   cycles after ``reg_ack`` rose. ``reg_req`` then stays low for 12 cycles, during which ``reg_ack`` must not
   rise, and TABLE_MASK must read 0.
c. As b with 4 cycles, followed at once by a write of 0x5A00000D to TABLE_BASE_LO. That write meets the
   reset and must get exactly one ``reg_ack``, after the release of ``rst_n``. TABLE_BASE_LO must then read
   0x5A00000D and TABLE_MASK 0.

The bench monitor used to excuse a falling ``reg_ack`` under ``reg_req`` for 8 ``reg_clk`` cycles around
every core reset, which hid the first fault from every run. That excuse now applies only to a
register-port reset. The monitor also fails a second ``reg_ack`` within one request. With these checks the
other eleven runs still pass on the old RTL, so only the new cases reach the fault.

TAP status unit test
--------------------

``tests/tap_status/hjp_tap_status_tb.sv`` drives ``hjp_tap`` alone (with ``hjp_pkg`` and ``hjp_sync``)
through its pins and reads MBIST_STATUS with real IR and DR scans. Two levels that the sequencer changes at
one ``clk`` edge are skewed by 100 ps around a ``tck`` edge E, so one crossing shows its change one edge
before the other. For each case the status capture is swept from E-1 to E+5, with a fresh run each time, and
one more status scan follows the sweep. Every capture must obey the status rules: never busy with done, never
busy with refused, any fail equal to the OR of the fail bits, and no fail bit without done. A capture at E or
earlier must show the old state, and one at least three edges after done is first sampled must show the
result. ``make tap-status`` builds the test with Verilator in ``build/hjp/tap_status`` and runs it. The test
prints a PASS or FAIL line for each case and ends with ``TAP STATUS PASS`` or ``TAP STATUS FAIL`` and a
nonzero exit.

Commands
--------

The new RTL was run first, with the bench and unit test as committed::

   signoff run signoff/hjp.toml --only design,bench --out build/signoff/bench -j 4
   make tap-status

The old RTL was then checked out, run and restored::

   git checkout 18a90ca -- rtl/hjp_reg_bridge.sv rtl/hjp_tap.sv
   signoff run signoff/hjp.toml --only design,bench --out build/signoff/bench_old -j 4
   make tap-status
   git checkout 4bad8a9 -- rtl/

The bench stops at 20 errors, which the first cases of phase 0 reach. The counts of failing cases on the old
RTL come from one more run of ``test=resets`` with a copy of the bench outside the repository, in which that
stop was raised.

Results
-------

.. list-table::
   :header-rows: 1

   * - Case
     - Cases
     - Failing on 18a90ca
     - Failing on 4bad8a9
   * - a, write held 30 cycles
     - 108
     - 51 (offsets 15 to 26 at every phase, 12 to 14 at one phase each)
     - 0
   * - b, ``reg_req`` held 3 cycles after ``reg_ack``
     - 28
     - 26 (all but offset 6 at phases 2 and 3)
     - 0
   * - b, ``reg_req`` held 4 cycles after ``reg_ack``
     - 28
     - 28
     - 0
   * - c, next write held across the reset
     - 28
     - 28 (TABLE_BASE_LO 0 in 26)
     - 0
   * - TAP status cases
     - 16
     - 6
     - 0

On the old RTL the sign-off run gave::

   PASS  design       14 of 14 items passed, 6 s
   FAIL  bench        16 of 17 items passed, 131 s
           fail run/test=resets: BENCH FAIL: reg_ack fell while reg_req was still high, after: ERROR at core edge 29240: reg_ack fell while reg_req was still high; ...

with these lines among the first 20 errors of ``test=resets``::

   ERROR at core edge 29274: a second reg_ack for one request
   ERROR at core edge 29333: write held 30 cycles, core reset 26 core cycles after reg_req, phase 0: reg_ack rose 2 times and fell 1 times under reg_req
   ERROR at core edge 29410: reg_ack rose without reg_req
   ERROR at core edge 29435: reg_req held 3 cycles after reg_ack, core reset 0 core cycles after reg_ack, phase 0: 1 reg_ack rises after reg_req fell, 0 expected
   ERROR at core edge 29469: reg_req held 3 cycles after reg_ack, core reset 0 core cycles after reg_ack, phase 0: TABLE_MASK 000000ff after the core reset, expected 0
   ERROR at core edge 29813: reg_req held 4 cycles after reg_ack, core reset 0 core cycles after reg_ack, phase 0, next write: TABLE_BASE_LO 00000000, expected 5a00000d from the write held across the reset

In case b the old RTL acknowledged the repeated write after the reset with ``reg_req`` low, and TABLE_MASK
kept the written 0xFF. The unit test on the old TAP gave::

   FAIL run end, done seen one tck edge before busy's fall, fail 0000000100: 10 errors, first: status scan after the capture at E-1: read busy 0 done 0 refused 0 any fail 0 fail 0000000000, expected busy 0 done 1 refused 0 any fail 1 fail 0000000100
   FAIL run end, done seen one tck edge before busy's fall, fail 0000000000: 10 errors, ...
   FAIL copy cleared by the next run's busy, busy seen one tck edge before done's fall: 1 errors, first: capture at E+2: busy with done (busy 1 done 1 refused 0 any fail 1 fail 0000000100)
   FAIL copy cleared by the next run's busy, done's fall seen one tck edge before busy: 1 errors, first: capture at E+3: busy with done (...)
   FAIL copy cleared by the next run's busy, done already low: 1 errors, first: capture at E+2: busy with done (...)
   FAIL refused falls as busy rises, busy seen one tck edge before refused's fall: 1 errors, first: capture at E+2: busy with refused (busy 1 done 0 refused 1 any fail 0 fail 0000000000)
   TAP STATUS FAIL, 6 of 16 cases failed

The other ten cases passed on the old TAP: busy's fall seen first or at the same edge as done's rise, the copy
kept after done falls, the copy cleared by ``trst_n`` with done high or low, and refused falling first or at
the same edge as busy's rise. On the new RTL every bench run passed (``PASS bench 17 of 17 items``, the
resets run printing "held write acknowledged before the core reset's release in 73 cases, after it in 35"),
and the unit test printed ``TAP STATUS PASS, 16 cases``. The ``test=resets`` run now simulates 68 us instead
of 37 us. All twelve runs together took 26.4 s of simulation wall time in the last run.

Not covered
-----------

The phase between ``reg_clk`` and ``clk`` is taken in four quarters of the core period, not finer. The new
bridge cases are writes only. Reads across a held core reset are covered only by the older sweep, which lowers
``reg_req`` at once. No case combines a register-port reset with these core resets, and no traffic runs
during them. The unit test models a crossing's skew as 100 ps on either side of a ``tck`` edge. Its
synchronizers do not model metastability, and the sequencer is not in it. Only seed 1 and the RTL were run,
so gate-level simulation, coverage and mutants were not run with the new checks. ``make ci`` runs a script
that lists its steps outside the Makefile, and ``make tap-status`` is not yet one of them.
