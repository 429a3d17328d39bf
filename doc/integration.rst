Integration notes
=================

Marsabit-SHB is delivered as one flat hard macro. These notes cover what the
SoC floorplan, the chip's power grid and chip-level timing need from it. Port
behaviour and registers are in the interface document.

Outline and notch
-----------------

The block is L-shaped. The FFT block sits in the notch at the top right,
which takes 40% of the width and 45% of the height of the bounding box. The
outline is computed from 52% utilization of the synthesized netlist and is
fixed at RTL freeze. Until then the figures in the README's table are those of
the latest placed run.

The LEF gives the bounding box as the macro size, with the notch covered by an
obstruction on every layer that the block uses, so that the SoC can place the
FFT block there only through its own abstract of the notch.

Pins
----

* The spectra stream (``spec_data``, ``spec_valid``, ``spec_last``,
  ``spec_ready``; 35 pins) sits on the notch's inner vertical edge, facing
  the FFT block, in the upper part of that edge.
* Everything else (AHB-Lite, interrupts, both clocks, both resets and the test
  ports; 112 pins) sits on the bottom edge, below the hub between the left
  and right halves of the block.
* Signal pins are on Metal2 to Metal4. The block routes signals on Metal1 to
  Metal5 only, and TopMetal2 is left to the chip.

Power
-----

The block's supply pins are its TopMetal1 vertical straps (VDD and VSS,
about 75 um apart). The chip's TopMetal2 straps cross them and connect by
vias. The static IR-drop analysis feeds the grid where TopMetal2 straps would
cross, at the pitch given in the README's results. The requirement of 3% per
rail is shared between the levels, so the block's own share is stated with
its result.

Clocks and resets
-----------------

.. list-table::
   :header-rows: 1

   * - port
     - requirement
   * - ``core_clk``
     - 118 MHz. Asynchronous to ``fabric_clk``
   * - ``fabric_clk``
     - 50 MHz, the AHB clock
   * - ``core_rst_n``
     - asynchronous, at least 80 ns with both clocks running
   * - ``fabric_rst_n``
     - the AHB reset, released synchronously to ``fabric_clk``, at least 80 ns
   * - ``scan_en``, ``test_mode``
     - tied low in functional operation. Scan shift runs both clocks at 25 MHz

Timing budgets at the ports count from the mean clock arrival at the block's
port registers. ``spec_`` ports have 3.4 ns outside the block, ``ahb_`` and
``irq_`` ports 10 ns. The constraints by mode are delivered with the views.

Hand-off views
--------------

``make handoff`` writes the GDS, LEF, Liberty timing views at the slow and
fast corners, the netlist, SPEF and the SDC of each mode into
``build/handoff``.
