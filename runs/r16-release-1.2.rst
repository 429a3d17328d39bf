R16: release 1.2, signed off with the release bars
==================================================

``make signoff SIGNOFF_FLAGS=--release`` ran in a fresh clone at commit
373f67b, the release 1.2 commit, with an empty build folder, followed by
``make handoff`` and ``make handoff-check``. The design, the scripts and the
layout are those of the record run R15 at d83950f: 373f67b adds only the
record, the README, the release notes and the layout picture.

Results
-------

.. list-table::
   :header-rows: 1

   * - step
     - result
   * - sign-off at 118 MHz
     - ``SIGNOFF PASS marsabit_shb: 32 passed``, the record of R15 included
   * - sign-off at 130 MHz
     - ``SIGNOFF PASS marsabit_shb_130mhz: 32 passed``, the record of R15
       included
   * - the project's own checks
     - 16 of 16 (``18 passed, 0 failed`` with the two sign-off runs)
   * - ``make handoff``, ``make handoff-check``
     - passed: views, port budgets at both grades, trial chip, pin table
       equal to release 1.0's, spare table written

The figures equal R15's: setup +1.233 ns at 118 MHz and +0.451 ns at
130 MHz, hold +0.141 ns, 28.35 and 30.78 mW, IR drop 0.138% and 0.151%, and
36,802 and 36,620 cycles a frame. The whole run, hand-off included, took 48 minutes.

Not run
-------

* The release bars leave out the kit's extra DRC rules, as the sign-off
  command does above 10,000 cells. They ran clean on the same layout in R15
  (862 rules).
* What R15 lists as not run applies here too.
