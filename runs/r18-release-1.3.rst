R18: release 1.3, signed off with the release bars
==================================================

``make signoff SIGNOFF_FLAGS=--release`` ran in a fresh clone at commit
59343da, the release 1.3 commit, with an empty build folder, followed by
``make handoff`` and ``make handoff-check``. The design, the scripts and the
layout are those of the record run R17 at 53ad105: 59343da adds only the
R17 record, the README and the release notes. The run was made on a
replacement machine (15 cores, 47 GB), with the thread count pinned at 4 as
in every run. It took 71.5 minutes.

Results
-------

.. list-table::
   :header-rows: 1

   * - step
     - result
   * - release 1.2's base
     - rebuilt from commit 373f67b in a work tree; its final DEF matched
       release run R16's SHA-256 (``6ff9191b...``), as did the DEF that the
       change script read
   * - sign-off at 118 MHz
     - ``SIGNOFF PASS marsabit_shb: 32 passed``, the record of R17 included
       (835 s)
   * - sign-off at 130 MHz
     - ``SIGNOFF PASS marsabit_shb_130mhz: 32 passed``, the record of R17
       included (797 s)
   * - the project's own checks
     - 17 of 17 (``19 passed, 0 failed`` with the two sign-off runs)
   * - ``make handoff``, ``make handoff-check``
     - passed: views of the changed layout, mask change list (nine layers
       changed, every layer below Metal1 kept), spare table with the used
       cells marked, port budgets at both grades, trial chip, pin table
       equal to release 1.0's. ``make signoff`` builds and checks the
       hand-off itself, so the two later commands found it up to date.

Sign-off's figures lines equal R17's: setup +1.2329 ns at 118 MHz and
+0.45091 ns at 130 MHz, hold +0.14056 ns, 28.352 and 30.781 mW, 36,802 and
36,620 cycles a frame, 29,787 cells synthesized, 2.0753e6 um of wire.

SHA-256 of the released files (``build/final`` and ``build/handoff``)::

   b860ff22171f465586bce3b9e27589e1ad5e32766fdce951def176dab4b28447  final/marsabit_shb.def
   00701931bdd4dbd55f9c416fbab4dca71d38c456956b81b123a4eb66aa819df2  handoff/marsabit_shb.gds
   1b8d54fb8c51a7d58c4b0947bb45b0f79907e06f2cfa98d97ff85b9e89a3e368  handoff/marsabit_shb.lef
   46cc4014fcdf059b92080db593ee8b1602c60b436391f925047501b4b90755ac  handoff/marsabit_shb.v

R17 recorded no hashes of its files, so this run's layout is compared with
R17's by sign-off's figures, not byte for byte.

Not run
-------

* The release bars leave out the kit's extra DRC rules, as the sign-off
  command does above 10,000 cells. They ran clean on the same layout in R17
  (862 rules).
* What R17 lists as not run applies here too, except the two bench cases
  that the commit after this one adds (below).

After the release
-----------------

Commit d11de7a adds two cases to the bench's ``irq`` run without touching the
design: writes of 0x4 with ``FRAME`` clear and ``MISSED`` set aimed at the
frame event (in the event cycle twice), and fabric resets released so that
the event comes at the first to fourth ``fabric_clk`` edge after the release
(dropped at the first three, ``FRAME`` set at the fourth; each edge hit
twice). All twelve runs pass at four and two lanes (irq 5.2 and 4.8 s). An
RTL copy whose ``MISSED`` is set by an event meeting a 0x4 write with
``FRAME`` clear, and one whose crossing settles in two cycles, each fail the
``irq`` run at the new checks only. CI on a fresh clone at d11de7a with an
empty HOME: ``12 passed, 0 failed`` in 16.6 minutes.

R19, ``make signoff`` without flags in a fresh clone at d982762 (the new
bench, the design of 59343da), gave ``SIGNOFF PASS marsabit_shb: 32
passed`` and ``SIGNOFF PASS marsabit_shb_130mhz: 32 passed`` with the same
figures lines, and ``19 passed, 0 failed``, in 84 minutes. Sign-off's bench
and the project's four bench builds ran the new ``irq`` run (4.9 to 7.5 s).
Its final DEF has the SHA-256 of R18's above.

Release 1.1 stays buildable on this machine: ``make
build/final/marsabit_shb.odb`` in a fresh clone at 56784eb wrote a final
DEF with SHA-256
``21c57391ce95a8e6aba6b0913c094203be8de32af01d1b1501c91b3b2731ca77``, the
hash of the rebuild that equalled release run R12's DEF byte for byte in
R17.
