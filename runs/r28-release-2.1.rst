R28: release 2.1
================

Fresh clone at commit 3950aec with an empty build folder, ``make signoff
SIGNOFF_FLAGS=--release`` (its last step runs ``make handoff``,
``make handoff-check`` and ``handoff-check-negative``), 06:58 to 08:31 UTC,
93 minutes::

   SIGNOFF PASS marsabit_shb: 32 passed; not applicable: rebuilt, levels
   SIGNOFF PASS marsabit_shb_130mhz: 32 passed; not applicable: rebuilt, levels
   24 passed, 0 failed

The final DEF hashes as R26's and R27's (``0a38d3c8...``), and the sign-off
figures equal R26's: setup +1.113 ns at 118 MHz and +0.331 ns at 130 MHz,
hold +0.127 ns, workload power 22.82 and 24.86 mW (release 2.0: 29.30 and
31.84 mW), IR drop 0.12% and 0.13%. Power during the memory test is 45.53
and 50.12 mW (release 2.0: 45.66 and 50.26 mW), IR drop 0.18% and 0.20%.
The pattern generator's ``patterns.json`` and ``coverage.rpt`` are byte for
byte R27's, and so is the STIL: test coverage 98.42% and 98.54%, the chain
test and 1,511 capture patterns, 69.020 ms at 25 MHz. The pattern checks
found 0 mismatches. The hand-off check's longer-arc negative run, which
failed R27, passed at 118 MHz and failed at 130 MHz as it must.

The own checks that passed: the memory-test power and IR drop at both
grades, grade files, floorplan and scan targets, clock figures, spare cells
and their power, the power breakdown with its negative runs, scan shift,
``scan_en`` timing, the pattern generator with its self-tests, the pattern
checks, the equivalence after placement, the four-state checks at both
grades, the bench at both lane counts and both grades (with the memory-test
runs and the fault-model run), the power rules on seven broken copies of the
RTL, and the hand-off.

SHA-256 of the main hand-off files::

   110c2b91...  handoff/marsabit_shb.gds
   10754dca...  handoff/marsabit_shb.lef
   ef244de9...  handoff/marsabit_shb_patterns.stil

The LEF and the STIL equal R27's. The hand-off GDS has R27's length and
differs from it in 3,744 bytes, at the start of its records; we took these
to be the write dates that a GDS carries and did not decode them.

Not run: the kit's extra DRC rules (left out by the release bars, clean in
R26 on the same final DEF), transition faults and at-speed patterns, a timed
gate-level simulation, a memory test with the macros' timing.
