R12: release 1.1
================

A fresh clone at commit 56784eb with an empty build folder ran ``make
signoff SIGNOFF_FLAGS=--release``, which rebuilt the block from the sources
to GDS, ran the sign-off command with its release bars once for each grade on
the one layout, each with its own output folder, compared the figures of both
with ``runs/signoff.csv`` of R11, and ran the project's own checks. It then
ran ``make handoff`` and ``make handoff-check``. The whole run took 37
minutes on four threads::

   SIGNOFF PASS marsabit_shb: 32 passed; not applicable: rebuilt, levels
   SIGNOFF PASS marsabit_shb_130mhz: 32 passed; not applicable: rebuilt, levels
   14 passed, 0 failed

The record check passed 17 of 17 items for each configuration, so every
recorded figure equals R11's (118 MHz: setup +1.124 ns, hold +0.142 ns,
27.3 mW, 36,802 cycles a frame; 130 MHz: setup +0.342 ns, hold +0.142 ns,
29.6 mW, 36,620 cycles a frame), and the design and layout are R11's. No item
is open, and the project keeps no ``tb/pending`` or ``signoff/pending``
list. The regenerated power feed points equalled the committed ones. As the
sign-off command does for a release of over 10,000 cells, this run left out
the kit's extra DRC rules::

   PASS  drc          3 of 3 items passed, 524 s
           note: the kit's extra rules were not run: this is a release of over 10,000 cells

They ran clean on the same layout in R11 (862 rules, no marker).

Hand-off
--------

``make handoff`` wrote the GDS, the L-shaped LEF, Liberty views at the slow
and fast corners, the netlist, a SPEF for each corner, the functional SDC of
each grade and the shift SDC, each with a resolved copy. ``make
handoff-check`` read them back::

   handoff_check: 147 RTL ports, 147 LEF signal pins, 11 layers closed over the L, 2 views, 0 failures
   handoff_check timing: core_clk at 8.474 ns, 147 ports, unconnected in the netlist: ahb_trans[0]; 2 corners, 0 failures
   handoff_check timing: core_clk at 7.692 ns, 147 ports, unconnected in the netlist: ahb_trans[0]; 2 corners, 0 failures
   handoff_soc: 147 nets, 0 violations, 0 unrouted, 0 failures
   handoff_check sdc: marsabit_shb_func_118mhz_resolved.sdc has core_clk at 8.4740 ns
   handoff_check sdc: marsabit_shb_func_130mhz_resolved.sdc has core_clk at 7.6920 ns
   handoff_check views: marsabit_shb_slow_1p08V_125C.lib is the same at 130mhz, 41995 numbers, largest difference 0.00000
   handoff_check views: marsabit_shb_fast_1p32V_m40C.lib is the same at 130mhz, 42093 numbers, largest difference 0.00000
   handoff_check pin table: marsabit_shb.lef gives doc/pin_table.rst

The pin table that the new LEF gives is the committed one, which is release
1.0's. The trial chip placed the block and the stand-in FFT block in the
notch and routed their 147 nets with no violation.

The port figures of the views, as the check printed them:

.. list-table::
   :header-rows: 1

   * - figure
     - slow (1.08 V, 125 C)
     - fast (1.32 V, -40 C)
   * - clock to ``ahb_rdata``, late and early
     - 1.703 and 1.279 ns
     - 0.662 and 0.505 ns
   * - clock to ``spec_ready``, late and early
     - 4.732 and 2.400 ns
     - 1.769 and 0.963 ns
   * - ``spec_data`` setup and hold arcs
     - 0.180 and 0.733 ns
     - -0.029 and 0.356 ns
   * - mean clock arrival, ``core_clk`` and ``fabric_clk``
     - 1.599 and 0.706 ns
     - 0.681 and 0.286 ns
   * - worst ``core_clk`` port slack against the budgets, setup and hold, 118 MHz
     - +1.691 and +0.624 ns
     - +3.736 and +0.201 ns
   * - the same at 130 MHz
     - +0.909 and +0.624 ns
     - +2.954 and +0.201 ns
   * - worst ``fabric_clk`` port slack, setup and hold
     - +7.241 and +0.456 ns
     - +8.561 and +0.161 ns

In the same ``make signoff`` run the hand-off step also ran its negative
checks (the rectangular abstract, the FFT moved one site into the L, a
longer arc, a pin moved, a wrong period in a grade's SDC), and each failed
as it should.

Release 1.0 stays buildable
---------------------------

In the R11 clone (commit 9a2fb02), ``make release-boundary-check`` rebuilt
release 1.0 from commit 925477a in a work tree of its own, to its final DEF,
and the committed boundary view matched it::

   boundary_def: signoff/release_1.0_boundary.def matches build/release_1.0/build/final/marsabit_shb.def (149 pins)

Not covered
-----------

* The two mutant survivors of release 1.0, which the clock-gating rules
  catch in the project's own runs only.
* The kit's extra DRC rules in this run (run clean in R11).
* Timing of the trial chip, its power grid and a second router.
* Gate-level simulation with delays, and scan capture mode.
* The limits of the timing views listed in the integration notes.
