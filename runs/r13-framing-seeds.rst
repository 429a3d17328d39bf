R13: the framing run at two lanes and 130 MHz, and across seeds
================================================================

After the release run R12, the project's bench was run at two lanes at
130 MHz, which no earlier run had done (``LANES=2 PERIOD_NS=7.692
tests/run_bench.sh``, seed 1, the RTL of release 1.1). Eleven of the twelve
runs passed, the sustained workload at 73,082 cycles a frame (6,749 host
stall cycles), under the two-lane bar of 84,000. The framing run failed one
check::

   early spec_last, errors per stall landing -4 to 5: 0 0 0 7 1 8 0 1 1 0
   CHECK FAILED: early spec_last offered in a stall cycle only 1 times
   word 1023 without spec_last, errors per stall landing -4 to 5: 0 0 0 1 2 2 0 1 1 0
   frame after the errors around stalls: map bit-exact
   BENCH FAIL (1 checks failed)

What the check asks
-------------------

The framing run offers a framing error (an early ``spec_last``, or word 1023
without it) a chosen number of core cycles after the address phase of a host
matrix read, which stalls the core once. It measures where the stall landed
against the cycle in which the error word was offered, and fails unless at
least two errors of each kind landed in the cycle before the stall and two in
the stall cycle itself. After a sweep of six leads it aims up to twelve more
trials, each from the stall latency that it measured last. Every error was
answered as the specification asks in every trial (the error interrupt, the
frame count's error field, and a bit-exact frame after the errors): only the
count of landings fell short.

The latency from the AHB address phase to the stall crosses from
``fabric_clk`` into ``core_clk`` through the two-stage synchronizer, so it
varies by one core cycle with the phase of the two clocks. At two lanes and
130 MHz with seed 1, eight early ``spec_last`` errors were taken in the
cycle before the stall, one was offered in the stall cycle, and seven aimed at
the stall cycle came one cycle after it.

Across seeds
------------

``make framing-seeds`` runs the framing run at seeds 1 to 12, at four and two
lanes and at 8.474 and 7.692 ns, and fails if any seed falls short. It was run
at commit 4ffe614, whose RTL is release 1.1's, with ``tests/run_bench.sh``
taking a list of seeds:

.. list-table::
   :header-rows: 1

   * - lanes, period
     - seeds that fell short
     - the check that failed
   * - four, 8.474 ns
     - 6
     - word 1023 without spec_last offered in a stall cycle only 1 times
   * - four, 7.692 ns
     - 2, 5, 9
     - early spec_last taken in the cycle before a stall (seed 2), or
       offered in a stall cycle (seeds 5 and 9), only 1 times
   * - two, 8.474 ns
     - none
     -
   * - two, 7.692 ns
     - 1, 9
     - early spec_last offered in a stall cycle only 1 times

Release 1.0's RTL (commit 925477a), built with its own bench script and run
at four lanes at seeds 1 to 12, fell short at exactly the same seeds (6 at
8.474 ns; 2, 5 and 9 at 7.692 ns). So the changes of release 1.1 do not
cause it: the shortfall comes from the bench's aim against a latency that
the clock crossing makes vary, and it shows more often at 130 MHz, where the
ratio of the two clocks differs.

The bench is locked, so its aim can't be changed in this project. Sign-off's
bench and the project's runs at four lanes (seed 1) pass at both grades.

The change that the bench needs was tried on a scratch copy outside the
repository, not committed: with ``localparam int AIMED_TRIALS = 40;`` in place
of 12 in the bench's framing-error section, ``make framing-seeds`` passed all
48 runs (seeds 1 to 12 at both lane counts and both periods).

What the project keeps
----------------------

* ``make signoff`` now runs the bench at two lanes at 130 MHz as a check of
  its own, which fails on the framing run as above: it is a listed miss
  (README, Open), and ``make signoff`` reports it as failed until the bench's
  aim is changed.
* ``make framing-seeds`` stands as a probe. It fails today, as the table
  shows.

Not run
-------

* Seeds beyond 12, and the other eleven runs across seeds.
* A release run of ``make signoff`` with the new check: R12 is the release
  run, and its own checks (14 of 14) did not include it.
