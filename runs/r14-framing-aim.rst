R14: the framing run aims by the clock phase of the read
=========================================================

R13 found that the bench's framing run falls short of its landing goal at
some seeds. At commit 3221ace the run was repeated at seeds 1 to 12, at four
and two lanes and at 8.474 and 7.692 ns, and it fell short at the same seeds
as in R13. This run changes how the framing run aims its errors, and nothing
else in the bench. With the change all 48 seed runs pass, and the whole bench
passes at seed 1 at both lane counts and both periods.

The runs after the change used the RTL of commit 6ee9730 with the bench change
in the working tree. Its RTL and bench script are the same as those of
3221ace, since 6ee9730 changes only the integration notes. Every run was made
with ``tests/run_bench.sh`` in Verilator, each lane count and period in its
own build folder.

Why the aim missed
------------------

The host matrix read crosses from ``fabric_clk`` into ``core_clk`` through the
two-stage synchronizer, so the stall comes 7 or 8 core cycles after the
address phase, depending on the core-clock phase of the fabric edge that
drives it. The old aim took the lead of each aimed trial from the latency of
the last read. The lead of one trial also sets the phase of the next trial's
read, because it moves the rest of the trial by a cycle. At two lanes and
7.692 ns with seed 1 the two locked together. After a lead of 8 the next read
came at a phase of about 0.87 with a latency of 8, and after a lead of 7 at
about 0.07 with a latency of 7. Each aimed trial thus used the latency that
did not apply to it, and every early ``spec_last`` aimed at the stall cycle
landed one cycle before or after it.

A copy of the bench at 3221ace with a note line for each trial showed the
pattern (phase in core cycles from a rising ``core_clk`` edge):

.. list-table::
   :header-rows: 1

   * - aimed trial
     - phase of the address phase
     - latency (cycles)
     - lead (cycles)
     - landing
   * - 1
     - 0.059
     - 7
     - 8
     - -1
   * - 2
     - 0.862
     - 8
     - 7
     - 1
   * - 3
     - 0.065
     - 7
     - 8
     - -1
   * - 4
     - 0.869
     - 8
     - 7
     - 1
   * - 5 to 12
     - 0.072 to 0.896, in turn
     - 7 and 8, in turn
     - 8 and 7, in turn
     - -1 and 1, in turn

Across the four combinations at seeds 1 to 12, the same copy counted 159 of
370 aimed trials on the landing they aimed at.

What changed in the aim
-----------------------

Each trial now keeps the core-clock phase of its address phase, taken with
the bench's ``clock_phase`` function, together with the latency it measured.
An aimed trial is given the landing it aims at. After its address phase it
takes the latency of the earlier read nearest in phase, and its lead is that
latency less the landing. The sweep of six leads, ``LANDING_HITS = 2``,
``AIMED_TRIALS = 12``, the two landings that count, the failure messages and
every other check of the run are as before.
Two note lines are new. One gives the aimed trials of each error kind and how
many landed on target, and the other the spread of the measured latencies.

The latency takes one value on each side of a single phase within the core
cycle. In the copy with note lines, every one of the 48 runs showed one such
step, near 0.46 at 8.474 ns and near 0.10 at 7.692 ns, where a latency of 7
covers only a tenth of the cycle. A read at a given phase therefore has the
latency of the nearest earlier read unless the step lies between the two. An
aimed trial can miss only in that case, and its own read then closes the gap.
The sweeps leave six reads spread over the core cycle before the first aimed
trial, and at least twelve before those of the second kind. A kind needs at
most four hits after its sweep, so a miss or two leaves most of the twelve
trials unused.

Results
-------

Seeds 1 to 12 of the framing run, before (commit 3221ace) and after
(6ee9730 with the change). The copy with note lines failed at the same seeds
as the bench at 3221ace.

.. list-table::
   :header-rows: 1

   * - lanes, period
     - seeds that fell short, before
     - seeds that fell short, after
   * - four, 8.474 ns
     - 6
     - none
   * - four, 7.692 ns
     - 2, 5, 9
     - none
   * - two, 8.474 ns
     - none
     - none
   * - two, 7.692 ns
     - 1, 9
     - none

The before figures are those of R13 again, seed for seed. The aimed trials of
the same seed runs, from the copy with note lines before and from the new
note lines after:

.. list-table::
   :header-rows: 1

   * - lanes, period
     - aimed trials in a run, before
     - aimed trials in a run, after
     - most in one kind, before and after
     - on target, before
     - on target, after
     - stall latency seen, after
   * - four, 8.474 ns
     - 5 to 14
     - 3 to 7
     - 12 and 4
     - 39 of 111
     - 57 of 59
     - 7 to 8 in every run
   * - four, 7.692 ns
     - 4 to 14
     - 3 to 5
     - 12 and 3
     - 40 of 89
     - 44 of 45
     - 7 to 8, one run only 8
   * - two, 8.474 ns
     - 6 to 12
     - 3 to 8
     - 7 and 4
     - 38 of 101
     - 60 of 66
     - 7 to 8 in every run
   * - two, 7.692 ns
     - 4 to 14
     - 3 to 4
     - 12 and 2
     - 42 of 69
     - 45 of 45
     - 7 to 8 in every run

Each run measured 15 to 20 stall latencies. Seeds 13 to 100 were run as well
at all four combinations after the change. All 352 runs passed, no kind needed
more than 4 aimed trials, and no kind missed its target more than twice. The
framing run of seed 1 at two lanes and 7.692 ns, after the change::

   early spec_last, 1 aimed trials, 1 on target
   word 1023 without spec_last, 2 aimed trials, 2 on target
   stall latency 7 to 8 cycles over 15 matrix reads
   early spec_last, errors per stall landing -4 to 5: 0 0 0 1 2 2 0 1 1 0
   word 1023 without spec_last, errors per stall landing -4 to 5: 0 0 0 0 2 2 1 1 1 1
   BENCH PASS

The whole bench at seed 1, all twelve runs, after the change:

.. list-table::
   :header-rows: 1

   * - lanes, period
     - runs passed
     - frame cycles at the workload
     - host stall cycles
   * - four, 8.474 ns
     - 12 of 12
     - 36,802
     - 3,746
   * - four, 7.692 ns
     - 12 of 12
     - 36,620
     - 3,383
   * - two, 8.474 ns
     - 12 of 12
     - 73,446
     - 7,474
   * - two, 7.692 ns
     - 12 of 12
     - 73,082
     - 6,749

The frame cycles are the same as in R11 and R13.

The check still fails
---------------------

Two scratch copies of the changed bench, outside the repository and not
committed, ran the framing run at two lanes and 7.692 ns at seeds 1 to 12:

.. list-table::
   :header-rows: 1

   * - copy
     - result
     - failures reported
   * - aim moved one cycle late (lead one more than the aim asks)
     - 12 of 12 runs fail
     - ``taken in the cycle before a stall only 1 times`` (or 0 times), or
       ``offered in a stall cycle only 1 times``, for one or both kinds
   * - ``LANDING_HITS = 10``, more than twelve aimed trials can reach
     - 12 of 12 runs fail
     - ``offered in a stall cycle only 3 times`` to ``5 times``, for both
       kinds

In the first copy at seed 1, all 12 aimed trials of each kind landed one
cycle away from their target, as the offset asks. In the second, landing 1
reached 10 for both kinds in every run, and the stall cycle only 3 to 5.

Not run
-------

* ``make signoff`` itself. ``make framing-seeds`` was run afterwards on the
  same working tree and passed all 48 runs (6.5 minutes), and the two-lane
  bench at 7.692 ns was run through ``tests/run_bench.sh`` directly.
* The other eleven runs at seeds other than 1.
* Seeds beyond 100.
* The simulator. Only Verilator ran the bench.
