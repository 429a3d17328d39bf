R21: release 1.4
================

Fresh clone at commit 23e5354 with an empty build folder, ``make signoff
SIGNOFF_FLAGS=--release`` (its last step runs ``make handoff``,
``make handoff-check`` and ``handoff-check-negative``), 07:48 to 09:14 UTC,
86 minutes::

   SIGNOFF PASS marsabit_shb: 32 passed; not applicable: rebuilt, levels
   SIGNOFF PASS marsabit_shb_130mhz: 32 passed; not applicable: rebuilt, levels
   23 passed, 0 failed

The 21 own checks include the new ones: scan enable timing, the final DEF
held to release 1.3's hash (``b860ff22...8447``, equal), the pattern
generator with its self-tests (500 s) and the pattern checks in gate-level
simulation (213 s). The generator's ``patterns.json``, ``faults.txt`` and
``coverage.rpt`` are byte for byte those of R20, so R20's figures stand:
test coverage 98.04% collapsed and 98.29% uncollapsed, 1,136 capture
patterns, 29.473 ms at 25 MHz. Capture mode at both grades: setup +13.421 ns
(slow), hold +0.372 ns (slow) and +0.141 ns (fast). The layout's figures are
R17's: setup +1.233 / +0.451 ns, hold +0.141 ns, 28.35 / 30.78 mW.

SHA-256 of the new hand-off files::

   de8aaf7f175f4f2138f0996ab6b171e90dfcca34f01377d3845adaa3fff05e6b  handoff/marsabit_shb_patterns.stil

CI on a fresh clone at 23e5354 with an empty HOME: 13 passed, 0 failed, 15
minutes.

Not run: the kit's extra DRC rules (left out by the release bars, clean in
R17), transition faults and at-speed patterns, a timed gate-level
simulation, a memory test of the SRAMs.
