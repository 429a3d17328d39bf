R27: release candidate 2.1
==========================

Fresh clone at commit 44318f2 with an empty build folder, ``make signoff
SIGNOFF_FLAGS=--release``, 05:01 to 06:54 UTC, 113 minutes, beside a CI run
for its first 15 minutes::

   SIGNOFF PASS marsabit_shb: 32 passed; not applicable: rebuilt, levels
   SIGNOFF PASS marsabit_shb_130mhz: 32 passed; not applicable: rebuilt, levels
   23 passed, 1 failed

The failed step is the hand-off check. Every view and the STIL passed, and
so did every negative run but one. The copy of the slow view whose
``spec_valid`` setup arcs are 2.0 ns longer must fail at 130 MHz alone, but
the new base has 1.47 ns of slack there at 118 MHz (2.36 ns in release
2.0), so it failed at 118 MHz too (``FAIL slow_1p08V_125C spec_valid max
slack -0.529 ns``). Commit 3950aec sets the amount to 1.1 ns. Run on this
build with that commit, the negative run passes at 118 MHz and fails at 130
MHz by 0.411 ns, as it must.

The final DEF is R26's (``0a38d3c8...``). Figures of this run, which the
release notes and the README quote:

.. list-table::
   :header-rows: 1

   * - figure
     - release 2.0 (R25)
     - release 2.1 (R27)
   * - power during the memory test, 118 / 130 MHz
     - 45.66 / 50.26 mW
     - 45.53 / 50.12 mW
   * - static IR drop during the memory test
     - 0.18% / 0.20%
     - 0.18% / 0.20%
   * - chains
     - 121, 837 x 6, 838
     - 123, 1,136 x 6, 1,137
   * - test coverage, collapsed / uncollapsed
     - 98.40% / 98.52%
     - 98.42% / 98.54%
   * - fault coverage
     - 92.78% / 93.49%
     - 92.47% / 93.15%
   * - capture patterns (memory captures), test time
     - 1,526 (239), 51.430 ms
     - 1,511 (234), 69.020 ms
   * - pattern checks
     - 0 mismatches in 8,273,669 + 151,540 bits
     - 0 mismatches in 11,394,954 + 212,403 bits; 58 of 58 DS and 8 of 8
       DC samples confirmed
   * - capture setup (slow), ``scan_en`` tree
     - +11.973 ns, +9.698 ns
     - +12.029 ns, +9.920 ns at 8,350 endpoints
   * - spare groups and cells
     - 57, 1,539
     - 65, 1,820; farthest register 133.9 um
   * - utilization (spare script), without spares
     - 62.38%, 61.42%
     - 70.64%, 69.45%
   * - clock skew and insertion, ``core_clk`` (slow)
     - 0.132, 1.735 ns
     - 0.174, 1.574 ns

The pattern generator took 27.7 minutes (20 in release 2.0) and the
pattern checks 16.5. The power rules' seven broken copies each stopped the
workload run on a power rule. The bench passed at both lane counts and
grades with release 2.0's bench files unchanged.

SHA-256 of the main hand-off files::

   7771baab...  handoff/marsabit_shb.gds
   10754dca...  handoff/marsabit_shb.lef
   ef244de9...  handoff/marsabit_shb_patterns.stil

Rebuilds of earlier releases, the same morning, each in a fresh clone with
an empty build folder: at aa63e06, ``make finish`` (05:18 to 05:19 UTC)
gave release 2.0's final DEF with R25's SHA-256
``2414cd0c11216699498472b8852cf3558fe83ed57fa3b792b08e9db51af8a1c7``; at
23e5354, ``make release-1.3-check`` (05:22 to 05:23 UTC) rebuilt release
1.2 from 373f67b, applied release 1.3's change and printed ``final DEF
equals release 1.3's: b860ff22...8447``, the layout that release 1.4 uses.

CI on a fresh clone at 44318f2 with an empty ``HOME``: 14 passed, 0 failed,
15 minutes.

Not run: the kit's extra DRC rules (left out by the release bars, clean in
R26), transition faults and at-speed patterns, a timed gate-level
simulation.
