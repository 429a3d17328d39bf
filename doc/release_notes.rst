Release 1.0
===========

Release 1.0 of Marsabit-SHB is the block signed off at the frozen outline,
with an L-shaped abstract that the SoC floorplan takes with the FFT block in
the notch. It is tagged ``v1.0``. The release run R9 rebuilt it from a fresh
clone at commit 925477a and ran ``make signoff`` with the sign-off command's
release bars (``SIGNOFF PASS marsabit_shb: 30 passed``, its figures equal to
the record of R8, and the project's own checks 10 passed, 0 failed), then
``make handoff`` and ``make handoff-check``, which passed.

Delivered views
---------------

``make handoff`` writes these into ``build/handoff`` from the signed-off
database:

.. list-table::
   :header-rows: 1

   * - view
     - file
   * - layout
     - ``marsabit_shb.gds``, merged with the kit's cells and SRAMs
   * - abstract
     - ``marsabit_shb.lef``, the L on the OVERLAP layer, obstructions over
       the L alone up to TopMetal1, pins open from their edge
   * - timing
     - ``marsabit_shb_slow_1p08V_125C.lib``, ``marsabit_shb_fast_1p32V_m40C.lib``
   * - netlist
     - ``marsabit_shb.v``
   * - parasitics
     - ``marsabit_shb_slow_1p08V_125C.spef``, ``marsabit_shb_fast_1p32V_m40C.spef``
   * - constraints
     - ``marsabit_shb_func.sdc``, ``marsabit_shb_shift.sdc`` and their
       resolved copies

The integration notes give the outline, the pin table, the abutment with the
FFT block, the power feed points, the clocks and resets, the constraints by
mode, the frame time and the limits of the timing views.

Figures
-------

.. list-table::
   :header-rows: 1

   * - item
     - result
   * - setup slack, every mode, slow corner with 5% OCV
     - +0.143 ns at 118 MHz
   * - hold slack, slow and fast corners
     - +0.370 ns and +0.130 ns
   * - frame time, sustained workload, four lanes
     - 36,802 core cycles (limit 42,000)
   * - outline
     - 1948.80 x 1353.24 um, notch 779.52 x 608.58 um, 2,637,194 um2
   * - cells, utilization of the L-shaped core
     - 29,893 synthesized, 35,590 placed, 54.14% routed without fill
   * - power at the workload, static IR drop
     - 27.9 mW, 0.12% (VDD) and 0.10% (VSS)
   * - DRC, LVS, antennas
     - clean, the kit's extra rules included in run R8
   * - mutants, coverage
     - 29 of 30 (19 of 20 in control logic), 99.7% of lines, 99.5% of
       branches

Open items
----------

* Two mutants survive sign-off's bench, lane 3's ``product_valid`` reset
  value and the map sum register clocked every cycle. No port shows them.
  The project's clock-gating rules catch both, but run only in the project's
  own benches.
* The Liberty views carry no OCV derate in their arcs and leave out the
  block's set_max_delay exceptions. Both SPEFs scale one nominal extraction
  (1.12 and 0.88 times its capacitance).
* The trial SoC floorplan uses a stand-in FFT abstract, routes with the same
  router that wrote our LEF, and has no chip power grid or timing.
* A release run leaves out the kit's extra DRC rules, as the sign-off command
  does above 10,000 cells. They ran clean in R8 on the same layout.
* Gate-level simulation runs without delays, and capture mode of scan is not
  simulated.
