R22: trial of the new base with the memory test
================================================

The first layout of release 2.0's RTL, in the working tree between commits
8de1540 and 221f7a4, with ``make finish gds power-sources`` at four threads
and then sign-off's logic, layout and timing checks. Its RTL is 221f7a4's
without the last fix of the memory test (the collars' and repeaters' clock
gates kept open until the last result has returned), which adds a few gate
inputs and came after this layout.

Synthesis gave 34,953 cells with 5,867 registers (29,794 and 4,525 before),
and placement stitched chains of 121 fabric flops and 837 or 838 core flops.
The spare cover took 59 groups. The final layout holds 43,425 cells and
macros, at 62.2% utilization by the flow's report (56.0% in release 1.2).
The test logic placed itself by its wires: each collar's capture registers
sit on their macro's pin edge, the repeaters between the hub and the macros,
and the controller at the top of the notch column, between the spectra
channel and the hub.

Three flow faults came up and were fixed in the flow (commit e4afd53):

* The tree builder put ``A_BIST_CLK`` on another leaf than ``A_CLK``, and the
  SRAM clock step moved only ``A_CLK`` to the macro's own buffer. Both pins
  now ride on it.
* The arrival reader took ``r ---:---`` of an inverting tree stage for a
  number and stopped. It now skips such stages.
* The SRAM clock of ``u_coef_0`` swung between a tap 1,320 um away (advance
  0.664 ns) and one at 290 um (0.327 ns) from pass to pass. Each pin now
  goes back to the tap that came nearest, and the window is 0.3 to 0.7 ns.

The first routed layout met the flow's checks, but sign-off read 0.619 ns of
slew at ``u_map.u_macro/A_BIST_MEN`` against 0.595 ns, where the flow's
extraction read 0.443 ns on its 260 um wire. With a 30% slew margin on the
extracted wires the second routing passed::

   SIGNOFF PARTIAL marsabit_shb_130mhz (not signed off): 9 passed (rtl,
   electrical, slack, equiv, routing, antenna, drc, lvs, clocks)
   figures: period_ns=7.692 setup_slack_ns=0.29581 hold_slack_ns=0.13314

   SIGNOFF PARTIAL marsabit_shb (not signed off): 7 passed (slack,
   electrical, clocks, sdc, constrained, exceptions, corners)
   figures: period_ns=8.474 setup_slack_ns=1.0778 hold_slack_ns=0.13314

The other logic and layout checks (size, structure, crossings, frozen pins
and outline, placement, macros, grid, parasitics, sdc, constrained,
exceptions) passed at 130 MHz on the first routing, whose cells are the
second's but for the repaired nets.

.. list-table::
   :header-rows: 1

   * - figure
     - release 1.2 base (R15)
     - R22
   * - cells synthesized
     - 29,811
     - 34,953
   * - setup at 130 / 118 MHz (ns)
     - +0.451 / +1.233
     - +0.296 / +1.078
   * - hold, fast corner (ns)
     - +0.141
     - +0.133
   * - utilization
     - 56.0%
     - 62.2%
   * - DRC / LVS
     - clean / clean
     - clean / clean (decks without the extra rules)

Not run: the function checks of sign-off on this layout (gatesim, power, IR
drop), power during the memory test, the pattern generator and the pattern
checks on the new netlist, the kit's extra DRC rules, and the project's other
own checks (clock figures, spare report on the final DEF, scan shift, scan
enable timing, hand-off). The bench, mutant and coverage checks ran on the
RTL (CI).
