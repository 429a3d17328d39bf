Runs
====

Each row is a run that decided something. `R7 <r07-verification-status.rst>`_
records the state of verification at the freeze, with its known weak points. Timing is at the slow corner
(1.08 V, 125 C) with 5% derates and the locked uncertainties. Before the clock
tree the clocks are ideal, so hold figures there are not judged. Area is the
standard-cell area over the L-shaped core.

.. list-table::
   :header-rows: 1

   * - run
     - commit
     - stage reached
     - WNS (ns)
     - TNS (ns)
     - hold WNS (ns)
     - overflow
     - DRC
     - cells / area
   * - `R1 <r01-trial-synthesis.rst>`_
     - 6d21153
     - synthesis, LANES 4 and 2
     - (estimate) -1.05
     - (estimate) -82.3
     -
     -
     -
     - 30,102 / 20,880 cells
   * - `R2 <r02-first-placement.rst>`_
     - 87fc58a
     - placement
     - +0.938
     - 0
     - -0.672
     -
     -
     - 53.08% of the L core
   * - `R3 <r03-notch-rows.rst>`_
     - 219071a
     - placement
     - +1.134
     - 0
     - -0.672
     -
     -
     - 533,593 um2, 53.05%
   * - `R4 <r04-first-route.rst>`_
     - a2c162a
     - GDS
     - +0.725 (flow)
     - 0
     - +0.077 (fast, flow)
     - 2 tracks on 2 edges
     - 0
     - 553,303 um2, 54.02%
   * - `R5 <r05-first-signoff.rst>`_
     - a2c162a
     - sign-off, 27 of 30 checks
     - +0.657
     - 0
     - +0.107
     - 2 tracks on 2 edges
     - 0
     - 553,303 um2, 54.02%
   * - `R6 <r06-signoff-pass-and-freeze.rst>`_
     - b4dd8ac
     - SIGNOFF PASS, RTL freeze
     - +0.657
     - 0
     - +0.107
     - 2 tracks on 2 edges
     - 0
     - 553,303 um2, 54.02%
   * - `R8 <r08-closure-at-frozen-outline.rst>`_, outline as numbers
     - e84f581
     - GDS, final DEF byte-identical to R6's
     - +0.725 (flow)
     - 0
     - +0.077 (fast, flow)
     - 1 track on 1 edge
     - 0
     - 553,303 um2, 54.02%
   * - `R8 <r08-closure-at-frozen-outline.rst>`_, extra DRC rules
     - e84f581
     - drc alone on R6's GDS, 862 rules
     -
     -
     -
     -
     - 0
     -
   * - `R8 <r08-closure-at-frozen-outline.rst>`_, four-state run with data
     - f368a1e
     - xcheck_data fails, ahb_rdata unknown in 35,824 samples
     -
     -
     -
     -
     -
     -
   * - `R8 <r08-closure-at-frozen-outline.rst>`_, first rebuild after the fix
     - dad7207
     - GDS, hold missed at one SRAM input
     - +0.220 (flow)
     - 0
     - -0.083 (slow, flow)
     - 1 track on 1 edge
     - 0
     -
   * - `R8 <r08-closure-at-frozen-outline.rst>`_, clock-gating rules
     - cb28cff
     - both survivors fail the rules, sign-off 29 of 30 and 19 of 20
     -
     -
     -
     -
     -
     -
   * - `R8 <r08-closure-at-frozen-outline.rst>`_, sign-off
     - 5260d9a
     - SIGNOFF PASS at the outline goal, 10 own checks
     - +0.143
     - 0
     - +0.130
     - 1 track on 1 edge
     - 0
     - 555,794 um2, 54.14%
   * - `R9 <r09-release-1.0.rst>`_
     - 925477a
     - SIGNOFF PASS with the release bars, hand-off views checked
     - +0.143
     - 0
     - +0.130
     - 1 track on 1 edge
     - 0 (extra rules left out by the release)
     - 555,794 um2, 54.14%
   * - `R10 <r10-baseline-130mhz.rst>`_
     - 925477a
     - release 1.0 timed at 130 MHz, endpoints by class
     - -0.639 (130 MHz)
     - -4.326
     - +0.130
     - 1 track on 1 edge
     - 0
     - 555,794 um2, 54.14%
   * - `R11 <r11-signoff-both-grades.rst>`_, sign-off
     - 9a2fb02
     - SIGNOFF PASS at 118 and 130 MHz on one layout, 14 own checks
     - +0.342 (130 MHz), +1.124 (118 MHz)
     - 0
     - +0.142
     - 0
     - 0
     - 570,928 um2, 54.86%
   * - `R12 <r12-release-1.1.rst>`_
     - 56784eb
     - release 1.1: SIGNOFF PASS at both grades with the release bars, hand-off views checked
     - +0.342 (130 MHz), +1.124 (118 MHz)
     - 0
     - +0.142
     - 0
     - 0 (extra rules left out by the release)
     - 570,928 um2, 54.86%
   * - `R13 <r13-framing-seeds.rst>`_
     - 4ffe614
     - bench at two lanes at 130 MHz (framing fails its landing goal), framing across seeds
     -
     -
     -
     -
     -
     - 73,082 cycles a frame at two lanes, 130 MHz
   * - `R14 <r14-framing-aim.rst>`_
     - 6ee9730 and the bench change
     - the framing run aimed by clock phase passes 48 of 48 seed runs, and the whole bench passes at both lane counts and grades
     -
     -
     -
     -
     -
     -
   * - `R15 <r15-spare-cells.rst>`_
     - d83950f
     - sign-off with ``--record`` at both grades, fresh clone: 53 spare groups, revision field
     - +1.233 (118 MHz), +0.451 (130 MHz)
     - 0
     - +0.141
     - 0
     - 0
     - 37,441 cells, 56.02% of the L core (55.13% without spares)
   * - `R16 <r16-release-1.2.rst>`_
     - 373f67b
     - release 1.2: sign-off with ``--release`` at both grades, fresh clone, hand-off views checked
     - +1.233 (118 MHz), +0.451 (130 MHz)
     - 0
     - +0.141
     - 0
     - 0
     - as R15
   * - `R17 <r17-missed-map-change.rst>`_ (first attempt)
     - a6939d6
     - release 1.3 record run: stopped, gatesim, size and equiv failed for want of the new RTL's netlist
     - +1.233 (118 MHz)
     - 0
     - +0.141
     - 0
     - 0
     - as R15
   * - `R17 <r17-missed-map-change.rst>`_
     - 53ad105
     - release 1.3 metal-only change: sign-off with ``--record`` at both grades, fresh clone, 17 of 17 own checks
     - +1.233 (118 MHz), +0.451 (130 MHz)
     - 0
     - +0.141
     - 0
     - 0
     - release 1.2's cells, 30 nets rerouted
   * - `R18 <r18-release-1.3.rst>`_
     - 59343da
     - release 1.3: sign-off with ``--release`` at both grades, fresh clone, hand-off views checked
     - +1.233 (118 MHz), +0.451 (130 MHz)
     - 0
     - +0.141
     - 0
     - 0
     - as R17
   * - `R19 <r18-release-1.3.rst>`_
     - d982762
     - sign-off at both grades with the bench cases added after release 1.3, fresh clone, 17 of 17 own checks
     - +1.233 (118 MHz), +0.451 (130 MHz)
     - 0
     - +0.141
     - 0
     - 0
     - as R17; final DEF equal to R18's
   * - `R20 <r20-test-patterns.rst>`_
     - 9e2aeb1
     - test patterns of release 1.3's final netlist, pattern checks and test hand-off in the working tree; capture mode timed at both grades
     - capture +13.421 (slow)
     - 0
     - capture +0.141 (fast)
     - 0
     - 0
     - as R17; test coverage 98.04% / 98.29%, 1,136 capture patterns
   * - `R21 <r21-release-1.4.rst>`_
     - 23e5354
     - release 1.4, fresh clone, --release at both grades with the capture mode, 21 of 21 own checks, hand-off
     - +1.233 (118 MHz), +0.451 (130 MHz)
     - 0
     - +0.141
     - 0
     - 0
     - as R17; final DEF equal to R18's; test figures equal to R20's
   * - `R22 <r22-new-base-trial.rst>`_
     - 221f7a4 (RTL before its last fix)
     - trial of the new base with the memory test: routed, sign-off's layout and timing checks at both grades
     - +1.078 (118 MHz), +0.296 (130 MHz)
     - 0
     - +0.133
     - 0
     - 0
     - 43,425 cells and macros, 62.2%
   * - `R23 <r23-new-base-record.rst>`_
     - d6e6263
     - record run of the new base with the memory test: sign-off at both grades with --record, own checks up to the benches
     - +1.042 (118 MHz), +0.260 (130 MHz)
     - 0
     - +0.139
     - 0
     - 0
     - 34,914 synthesized, 62.38%
   * - `R24 <r24-release-candidate.rst>`_
     - 62fb482
     - release run of 2.0, fresh clone, --release at both grades, memory-test power; hand-off check failed on the chain length
     - +1.042 (118 MHz), +0.260 (130 MHz)
     - 0
     - +0.139
     - 0
     - 0
     - as R23; test coverage 98.40% / 98.52%, 1,526 capture patterns
   * - `R25 <r25-release-2.0.rst>`_
     - aa63e06
     - release 2.0, fresh clone, --release at both grades, memory-test power, 22 of 22 own checks with the hand-off
     - +1.042 (118 MHz), +0.260 (130 MHz)
     - 0
     - +0.139
     - 0
     - 0
     - as R23; final DEF, patterns and STIL equal to R24's
   * - `R26 <r26-power-base-record.rst>`_
     - da05a1f
     - release 2.1 base, fresh clone, --record at both grades with the kit's extra DRC rules
     - +1.113 (118 MHz), +0.331 (130 MHz)
     - 0
     - +0.127
     - 0 (2 tracks over the adjusted capacity, within the flow's limit)
     - 0 (862 rules)
     - 39,180 synthesized, 50,009 placed; 22.8 / 24.9 mW
   * - `R27 <r27-release-candidate-2.1.rst>`_
     - 44318f2
     - release 2.1 candidate, fresh clone, --release at both grades, memory-test power, 23 of 24 own checks (a hand-off negative run's arc amount no longer fitted)
     - as R26
     - 0
     - +0.127
     - 0
     - 0
     - as R26; 98.42% test coverage, 1,511 patterns, 69.020 ms
   * - `R28 <r28-release-2.1.rst>`_
     - 3950aec
     - release 2.1, fresh clone, --release at both grades, memory-test power, 24 of 24 own checks with the hand-off
     - as R26
     - 0
     - +0.127
     - 0
     - 0
     - as R26; final DEF, patterns and STIL equal to R27's
   * - `R29 <r29-release-2.2-record.rst>`_
     - ed13735
     - release 2.2 layout (error-event fix), --record at both grades with the kit's extra DRC rules, own checks with the hand-off; a first attempt at b7a3054 failed the crossing check
     - +1.083 (118 MHz), +0.301 (130 MHz)
     - 0
     - +0.132
     - 0 (1 track over the adjusted capacity, within the flow's limit)
     - 0 (862 rules)
     - 39,142 synthesized; 22.8 / 24.8 mW; 98.40% test coverage, 1,572 patterns
   * - `R30 <r30-release-2.2.rst>`_
     - f76dfab
     - release 2.2, fresh clone, --release at both grades, memory-test power, 26 of 26 own steps with the hand-off
     - as R29
     - 0
     - +0.132
     - 0
     - 0
     - as R29; final DEF, patterns, LEF and STIL equal to R29's
