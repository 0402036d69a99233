Throughput at the round-trip envelope
=====================================

The workload run used to measure lines per cycle only at the NIC model's round trip of 540 to 640 cycles
(mean 590 cycles, 557 ns), inside the envelope, over a window that opens 2,000 cycles after the first
request. That window starts before the rate has settled. With all 512 contexts free the requests leave
together, and the random round trips spread the returning waves out only over many loops. So the run showed
that the engine carries the rate at 557 ns, but not at the envelope's 590 ns (specification, Throughput).

The run now has three parts. The first part is unchanged, because the sign-off's power analysis takes its
activity from it, and it ends with ``FIGURE power_end_ns``. Its rate is now printed as
``lines_per_cycle_557ns``. The second and third parts start from all contexts free and measure 12,000 cycles
that open 25,000 cycles after their first request, at round trips drawn from 573 to 673 cycles and from 584
to 684 cycles. The NIC model returns at most one line per cycle, so lines that fall due together wait, and
the mean round trip that it actually gives is about two cycles above the drawn mean. The model now records
the round trip of every line it returns, and each part prints the mean over its window. The second part
prints ``lines_per_cycle``, which the sign-off goal of 0.8 judges, and the third prints
``lines_per_cycle_600ns``. A rate below 0.8 does not fail the run. The scoreboard and the end checks run
after each part, and the watchdog is raised to 200,000 cycles.

Traffic
-------

The envelope parts run a second table with one-line chains (one to four rows per bucket, 14 bits of
bucket), batches of 4,096 tuples, full beats with 3% gaps and ``req_ready`` always high. The round trip of
625 cycles is derived for one-line chains (specification, Throughput), and their batch ends cost nothing
(specification, Batch ends). The first part's table has chains of up to four lines and about 0.82 pairs per
line, so m x (c - 1) is about 2.5 and every batch end holds ingest and drops lines. The trials below were
run on an uncommitted build whose envelope parts took the table's long-chain share, the batch size and an
offset on the round trip from plusargs, with the draws at 575 to 675 and 586 to 686 cycles.

.. list-table::
   :header-rows: 1

   * - Envelope traffic
     - Mean round trip (cycles)
     - Batch ends in window
     - Lines per cycle
     - At 600 ns
   * - one-line chains, batches of 4,096
     - 627.6, 637.6
     - 2, 2
     - 0.7996 (printed 0.800)
     - 0.788
   * - one-line chains, no batch end
     - 627.6, 637.6
     - 0, 0
     - 0.7996
     - 0.788
   * - first part's table, no batch end
     - 626.8, 637.8
     - 0, 0
     - 0.802
     - 0.791
   * - first part's table, batches of 20,480
     - 627.3, 637.3
     - 1, 1
     - 0.769 (halves 0.800, 0.738)
     - 0.755 (halves 0.791, 0.718)
   * - first part's table, batches of 4,096
     - 626.9, 638.0
     - 1, 1
     - 0.758 (halves 0.791, 0.726)
     - 0.744 (halves 0.768, 0.720)
   * - one-line chains, round trip 100 cycles longer
     - 726.0, 736.9
     - 2, 1
     - 0.694
     - 0.685

With one-line chains the runs with and without batch ends gave the same line count, so those batch ends
cost nothing. The long chains of the first part's table add about 0.002. A batch end of that table costs
0.03 to 0.05 over a 12,000-cycle window at the envelope, where the rate has almost no margin over 0.8. The
last row shows that the figure falls when the round trip grows. These trials also showed that three decimals
can round 0.7996 up to 0.800, so the envelope figures are printed with four.

Results
-------

``signoff run signoff/hjp.toml --only design,bench --out build/signoff/bench -j 4`` on the committed bench
(seed 1):

.. code-block:: text

   PASS  design       14 of 14 items passed, 5 s
   PASS  bench        17 of 17 items passed, 157 s
   figures: bench_lines_per_cycle_557ns=0.824 bench_power_end_ns=34473 bench_lines_per_cycle=0.8006 bench_lines_per_cycle_600ns=0.789 bench_hop_cycles=4

The workload run's own lines:

.. code-block:: text

   workload: round trips 540 to 640 cycles, mean 592.7 cycles over the window
   FIGURE lines_per_cycle_557ns 0.824
   FIGURE power_end_ns 34473.1
   lines_per_cycle: round trips 573 to 673 cycles, mean 625.5 cycles (589.9 ns) over the window
   lines_per_cycle: 9607 lines over core edges 61799 to 73799 after the first request at 36799, with 2 batch ends
   lines_per_cycle: halves 0.800 and 0.801 lines per cycle
   FIGURE lines_per_cycle 0.8006
   lines_per_cycle_600ns: round trips 584 to 684 cycles, mean 635.6 cycles (599.4 ns) over the window
   lines_per_cycle_600ns: 9468 lines over core edges 100204 to 112204 after the first request at 75204, with 2 batch ends
   lines_per_cycle_600ns: halves 0.788 and 0.790 lines per cycle
   FIGURE lines_per_cycle_600ns 0.7890
   BENCH PASS

.. list-table::
   :header-rows: 1

   * - Part
     - Mean round trip
     - Window
     - Lines per cycle
   * - 1 (workload, power)
     - 592.7 cycles, 559 ns
     - 27,286 cycles from 2,000 after the first request
     - 0.824
   * - 2 (envelope)
     - 625.5 cycles, 589.9 ns
     - 12,000 cycles from 25,000 after the first request
     - 0.8006
   * - 3
     - 635.6 cycles, 599.4 ns
     - 12,000 cycles from 25,000 after the first request
     - 0.7890

Both halves of each window agree to 0.002, so the rate had settled. The same binary run by hand with
``+seed=2`` to ``+seed=5`` gave 0.8018, 0.8020, 0.8045 and 0.8043 at the envelope (mean round trips 624.4 to
625.0 cycles) and 0.7884 to 0.7907 at 600 ns. The envelope's margin is therefore under 0.005, as the
specification's 512 / (625 + 12) = 0.804 predicts.

With every slot-valid bit of the lines returned between core edges 50,000 and 50,100 cleared (second part,
not committed), the workload run failed with ``ERROR at core edge 53623: batch 4 ended with 85 pairs
missing`` and ``85 expected pairs never appeared``.

The workload run's wall time was 2.3 s before the change, and 5.6 s (trial build) and 6.7 s after it, on a
machine that was running a layout and other compilations. The twelve runs took 26.2 s together before and
28.8 s and 34.6 s after, against the bench's limit of 40 s.

Open points
-----------

The sign-off configuration ends the power activity at ``power_end_ns`` (``[power]`` in
``signoff/hjp.toml``), so power is read from the first part alone, as before the change. The
specification's Throughput section describes the three parts. Gate-level simulation and mutants were not
run for this record. The envelope figure has under 0.005 of margin over 0.8.
