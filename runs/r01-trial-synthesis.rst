R1: trial synthesis at four and two lanes
=========================================

The lane count is a sizing parameter, set to whichever setting lands nearer
the planned 32,000 cells. Both were synthesized from commit 6d21153 with the
project's synthesis script at the slow corner (``make synth synth-lanes2``).

.. list-table::
   :header-rows: 1

   * - LANES
     - cells
     - registers
     - area with macros (um2)
   * - 4
     - 30,102
     - 4,211
     - 1,026,952
   * - 2
     - 20,880
     - 3,175 (an earlier RTL)
     -

Four lanes give 30,102 cells, 6% under the plan, and two lanes 35% under it,
so ``LANES`` stays at 4. An earlier build of the same units (commit 87fc58a's
flow on the RTL of the time) gave 34,576 and 23,074.

The synthesis estimate of the layout met the clock with 0.24 ns to spare
(FLOW-040 in the log), while its own path report with the 5% derates gave a
worst slack of -1.05 ns. The path report assumes fan-out wires with no repair.
Placement decides, so the next runs are judged there.
