R9: release 1.0
===============

A fresh clone at commit 925477a with an empty build folder ran ``make
signoff SIGNOFF_FLAGS=--release``, which rebuilt the block from the sources,
ran the sign-off command with its release bars and the project's own checks,
and compared the figures with ``runs/signoff.csv`` of R8. It then ran ``make
handoff`` and ``make handoff-check``. The whole run took 22 minutes on four
cores::

   SIGNOFF PASS marsabit_shb: 30 passed; not applicable: frozen, rebuilt, levels, faults
   10 passed, 0 failed

The record check passed 17 of 17 items, so every recorded figure equals R8's,
and the design and layout are R8's. No item is open, and the project keeps no
``signoff/pending`` list. As the sign-off command does for a release of over 10,000 cells, this run
left out the kit's extra DRC rules::

   PASS  drc          3 of 3 items passed, 446 s
           note: the kit's extra rules were not run: this is a release of over 10,000 cells

They ran clean on the same layout in R8 (862 rules, no marker).

Hand-off
--------

``make handoff`` wrote the GDS, the L-shaped LEF, Liberty views at the slow
and fast corners, the netlist, a SPEF for each corner and the SDC of each
mode, with resolved copies. ``make handoff-check`` read them back::

   handoff_check: 147 RTL ports, 147 LEF signal pins, 11 layers closed over the L, 2 views, 0 failures
   handoff_check timing: 147 ports, unconnected in the netlist: ahb_trans[0]; 2 corners, 0 failures
   handoff_soc: die 2044.80 x 1504.44 um, block at (48.00, 113.40), FFT at (1217.28, 858.06)
   handoff_soc: 147 nets, 0 violations, 0 unrouted, 0 failures

The port figures of the views, as the check printed them:

.. list-table::
   :header-rows: 1

   * - figure
     - slow (1.08 V, 125 C)
     - fast (1.32 V, -40 C)
   * - clock to ``ahb_rdata``, late and early
     - 2.300 and 1.718 ns
     - 0.879 and 0.666 ns
   * - clock to ``spec_ready``, late and early
     - 5.626 and 2.236 ns
     - 2.271 and 0.894 ns
   * - ``spec_data`` setup and hold
     - 0.456 and 0.731 ns
     - 0.091 and 0.332 ns
   * - mean clock arrival, ``core_clk`` and ``fabric_clk``
     - 1.408 and 0.790 ns
     - 0.624 and 0.331 ns

In the same ``make signoff`` run the hand-off step also ran the negative
checks: the rectangular abstract of earlier runs fails the trial chip
(placement fault DPL-0033 and router violations at its closed pins), as does
the FFT moved one site into the L.

Not covered
-----------

* The two mutant survivors of R8, which the clock-gating rules catch in the
  project's own runs only.
* Timing of the trial chip, its power grid and a second router.
* Gate-level simulation with delays, and scan capture mode.
* The limits of the timing views listed in the integration notes.
