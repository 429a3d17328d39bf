R25: release 2.0
================

Fresh clone at commit aa63e06 with an empty build folder, ``make signoff
SIGNOFF_FLAGS=--release`` (its last step runs ``make handoff``,
``make handoff-check`` and ``handoff-check-negative``), 01:21 to 02:50 UTC,
89 minutes::

   SIGNOFF PASS marsabit_shb: 32 passed; not applicable: rebuilt, levels
   SIGNOFF PASS marsabit_shb_130mhz: 32 passed; not applicable: rebuilt, levels
   22 passed, 0 failed

The final DEF hashes as R23's and R24's (``2414cd0c...``), and the sign-off
figures equal R23's: setup +1.042 ns at 118 MHz and +0.260 ns at 130 MHz,
hold +0.139 ns, workload power 29.3 and 31.8 mW. Power during the memory
test is 45.66 and 50.26 mW, as in R24. The pattern generator's
``patterns.json`` and ``coverage.rpt`` are byte for byte R24's, and so is
the STIL (``3ccb4641...``): test coverage 98.40% and 98.52%, the chain test
and 1,526 capture patterns, 51.430 ms at 25 MHz. The pattern checks found 0
mismatches in 8,273,669 bits loaded directly and 151,540 bits through the
chains, and confirmed 56 of 56 sampled DS faults and 8 of 8 DC faults. The
STIL read back equal to the patterns and the netlist's chains, and every
negative run of the hand-off check failed as it must.

The own checks that passed: the memory-test power and IR drop at both
grades, grade files, floorplan and scan targets, clock figures, spare cells
and their power, scan shift, ``scan_en`` timing (+9.698 ns), the pattern
generator with its self-tests, the pattern checks, the equivalence after
placement, the four-state checks at both grades, the bench at both lane
counts and both grades (with the memory-test runs and the fault-model
run), and the hand-off.

SHA-256 of the main hand-off files::

   8893901446ebe587610be039249df27c095989ac538b6f65731d8c50ae008e95  handoff/marsabit_shb.gds
   6be98f1fc3bd0b2dba7af528f3a3a5ee35ac9b7b5df68855204c19d1caf96ad6  handoff/marsabit_shb.lef

CI on fresh clones with an empty HOME: 13 passed, 0 failed, 12 minutes at
62fb482 and at db0e876.

Not run: the kit's extra DRC rules (left out by the release bars, clean in
R23), transition faults and at-speed patterns, a timed gate-level
simulation, a memory test with the macros' timing (the bench runs without
delays).
