R23: record run of the new base
================================

Fresh clone at commit d6e6263 (release 2.0's RTL and flow) with an empty
build folder and ``make signoff SIGNOFF_FLAGS=--record``, 21:35 to 23:48 UTC.
The flow rebuilt the layout from synthesis inside release 1.0's boundary,
and the sign-off command passed at both grades and wrote the new figures
into ``runs/signoff.csv`` (commit 62fb482, whose message names 2b43643 by
mistake; the run was made at d6e6263)::

   SIGNOFF PASS marsabit_shb: 31 passed; not applicable: rebuilt, levels, record
   figures: period_ns=8.474 setup_slack_ns=1.0422 hold_slack_ns=0.13916 power_mw=29.3
   SIGNOFF PASS marsabit_shb_130mhz: 31 passed; not applicable: rebuilt, levels, record
   figures: period_ns=7.692 setup_slack_ns=0.26016 hold_slack_ns=0.13916 power_mw=31.828

The DRC check ran 862 rules, the kit's extra rules among them, with no
violation. The worst setup path at both grades runs from
``u_sequencer.command_step[2]`` to ``u_post.operand_y[14]``, as before the
memory test was added. The worst hold (+0.139 ns at the fast corner) is a
scan path, from the spare flop ``spare_core_18_flop_1`` into the ``SCD`` of
a lane accumulator flop.

.. list-table::
   :header-rows: 1

   * - figure
     - release 1.2 base (R15)
     - R23
   * - cells synthesized
     - 29,811
     - 34,914
   * - setup at 118 / 130 MHz (ns)
     - +1.233 / +0.451
     - +1.042 / +0.260
   * - hold, fast corner (ns)
     - +0.141
     - +0.139
   * - power at the workload, 118 / 130 MHz (mW)
     - 28.4 / 30.8
     - 29.3 / 31.8
   * - static IR drop, 118 / 130 MHz
     - 0.14% / 0.15%
     - 0.20% / 0.21%
   * - utilization (project's script)
     - 56.02%
     - 62.38% (61.42% without spares)
   * - spare groups, cells
     - 53, 1,431
     - 57, 1,539
   * - chains
     - 122 + 7 x 644
     - 121 + 6 x 837 + 838
   * - mutants caught, all / control
     - 29 of 30 / 19 of 20
     - 27 of 30 / 18 of 20
   * - lines, branches covered
     - 99.7%, 99.5%
     - 98.9%, 98.4%

Of the project's own checks, these passed: grade files, floorplan and scan
targets, clock figures (``core_clk`` skew 0.132 ns, insertion 1.603 to
1.735 ns at the slow corner), spare cells (57 groups, farthest register
130.8 um), spare power (0.63 mW of 31.8 mW), scan shift (every chain),
``scan_en`` timing (+9.698 ns at 6,126 endpoints), the pattern generator's
self-tests, the equivalence after placement and both four-state checks.

Two steps failed, and both were fixed before release run R24:

* The memory-test power configurations named the run ``test=mbist_power``,
  which sign-off takes only for one of the bench's twelve runs. They now give
  it as plusargs (commit 2b43643).
* The gate-level pattern check found 220 bits of memory patterns that the
  generator expected as 0 and the simulation read as X, all in the collars'
  command registers, whose clock gates follow ``result_fail``. The
  generator kept a register known where its pulse was unknown but its data
  equalled its state. It now makes such a register unknown (commit
  3fe4e4f). On this netlist that gives 0 mismatches in 1,527 patterns, with
  the same coverage (98.40% / 98.52%) and one fault moved from DS to AU.

The run was stopped during the bench steps, since R24 repeats every step
from the fixed commit. Not run here: the benches at two lanes and 130 MHz,
the four-state check at 130 MHz and the hand-off.
