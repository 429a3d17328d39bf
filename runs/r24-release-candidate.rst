R24: release run at 62fb482, hand-off check failed
===================================================

Fresh clone at commit 62fb482 with an empty build folder and ``make signoff
SIGNOFF_FLAGS=--release``, 23:42 to 01:14 UTC, 92 minutes. The final DEF
hashes as R23's, and the sign-off command passed at both grades with the
release bars, the record check among them::

   SIGNOFF PASS marsabit_shb: 32 passed; not applicable: rebuilt, levels
   SIGNOFF PASS marsabit_shb_130mhz: 32 passed; not applicable: rebuilt, levels
   21 passed, 1 failed

Power and static IR drop during the memory test, from the memory-test run's
window between the START write and DONE, on the routed layout at the
typical corner (``--only power,ir``):

.. list-table::
   :header-rows: 1

   * - grade
     - window
     - block
     - macros
     - static IR drop
   * - 118 MHz
     - 329.92 us
     - 45.7 mW
     - 26.9 mW
     - 0.18% (2.15 mV)
   * - 130 MHz
     - 299.52 us
     - 50.3 mW
     - 29.7 mW
     - 0.20% (2.37 mV)

The drop is below the workload's (0.20% and 0.21%) although the power is
higher. We have not looked into why.

The pattern generator gave test coverage of 98.40% (collapsed) and 98.52%
(uncollapsed), fault coverage of 92.78% and 93.49%, the chain test and
1,526 capture patterns (239 memory captures) in 51.430 ms at 25 MHz, in
1,283 s at four threads with its self-tests. The pattern checks compared
8,273,669 bits of 1,527 patterns loaded directly and 151,540 bits of 27
patterns through the chains with 0 mismatches, and confirmed 56 of 56
sampled DS faults and 8 of 8 DC faults. Scan shift, ``scan_en`` timing
(+9.698 ns), spare cells, clock figures, the equivalence after placement,
the four-state checks and the benches at both lane counts and both grades
passed.

The hand-off step failed. ``make handoff`` wrote every view, and the STIL
read back equal to the patterns, but the reader still expected release
1.4's 644 shift vectors per load::

   FAIL the loads take [838] shift vectors, not 644

and the negative run with a longer ``spec_valid`` arc (1.4 ns) no longer
failed at 130 MHz, since ``spec_valid`` has about 1.58 ns of slack there in
the new views. Commit aa63e06 takes the load length from the netlist's
longest chain and lengthens the arc by 2.0 ns, between the slacks of the
two grades (2.36 ns and 1.58 ns). With those two files, ``make
handoff-check handoff-check-negative`` passed on this run's outputs.
Release run R25 repeats the whole run at aa63e06.

Not run: the kit's extra DRC rules (left out by the release bars, clean in
R23), transition faults and at-speed patterns, a timed gate-level
simulation.
