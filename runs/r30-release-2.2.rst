R30: release 2.2
================

Fresh clone at commit f76dfab with an empty build folder, ``make signoff
SIGNOFF_FLAGS=--release`` (its last step runs ``make handoff``,
``make handoff-check`` and ``handoff-check-negative``), 20:22 to 22:41 UTC,
139 minutes, while the record run's own steps and CI shared the machine::

   SIGNOFF PASS marsabit_shb: 32 passed; not applicable: rebuilt, levels
   SIGNOFF PASS marsabit_shb_130mhz: 32 passed; not applicable: rebuilt, levels
   26 passed, 0 failed

The record check passed at both grades (17 of 17 figures within 2% of
R29's). The final DEF hashes as R29's
(``8667ae09...``), and the pattern generator's ``patterns.json``, the LEF
and the STIL are byte for byte R29's: test coverage 98.40% and 98.52%, the
chain test and 1,572 capture patterns, 71.801 ms at 25 MHz. The pattern
checks found 0 mismatches. The hand-off GDS has R29's length and differs
from it in 3,744 bytes at the start of its records, which we take to be the
write dates and did not decode.

The event bench ran in the project's own steps at both grades and lane
counts with no pair or burst missed, and its run on release 2.1's crossing
failed as it must. The same bench on release 2.1's whole tree (3950aec,
with the bench and its script copied in) fails at every seed: 59, 50 and 56
of 100 pairs one cycle apart and 10, 18 and 11 two cycles apart missed at
118 MHz (seeds 1 to 3), 52, 57 and 55 and 19, 28 and 16 at 130 MHz.

In a release run sign-off counts the design's own bench alone for mutants
and coverage: 27 of 30 mutants (17 of 20 in control logic), 98.8% of lines
and 98.2% of branches.

SHA-256 of the main hand-off files::

   a0e6096c...  handoff/marsabit_shb.gds
   6e866800...  handoff/marsabit_shb.lef
   63db266d...  handoff/marsabit_shb_patterns.stil

Not run: the kit's extra DRC rules (left out by the release bars, clean in
R29 on the same final DEF), transition faults and at-speed patterns, a timed
gate-level simulation, a memory test with the macros' timing.
