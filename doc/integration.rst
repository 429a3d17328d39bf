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
fixed at RTL freeze. The outline of run R5 is:

.. list-table::
   :header-rows: 1

   * - item
     - value (um)
   * - bounding box
     - 1948.80 x 1353.24
   * - notch, from its inner corner to the top right
     - (1169.28, 744.66) to (1948.80, 1353.24), 779.52 x 608.58
   * - core inside the die
     - 10.08 in x and 11.34 in y from every edge, the notch's too

The LEF gives the bounding box as the macro size, with the notch covered by an
obstruction on every layer from Metal1 to TopMetal1, so that the SoC places
the FFT block there only by its own abstract. TopMetal2 is left free over the
whole block.

Pins
----

* The spectra stream (``spec_data``, ``spec_valid``, ``spec_last``,
  ``spec_ready``, 35 pins) sits on the notch's inner vertical edge, facing
  the FFT block, in the upper part of that edge.
* Everything else (AHB-Lite, interrupts, both clocks, both resets and the test
  ports, 112 pins) sits on the bottom edge, below the hub between the left
  and right halves of the block.
* Signal pins are on Metal2 to Metal4. The block routes signals on Metal1 to
  Metal5 only, and TopMetal2 is left to the chip.

Power
-----

The block's supply pins are its TopMetal1 vertical straps, VDD and VSS each
every 75 um, 5 um wide. The chip's TopMetal2 straps cross them and connect by
vias. The static IR-drop analysis assumes horizontal TopMetal2 straps every
75.6 um for each supply, VSS 37.8 um from VDD, and feeds the block's grid at
every crossing with a TopMetal1 strap of the same net (370 points on VDD and
388 on VSS). The requirement of 3% per rail is shared between the levels: we
take 1% for the block and leave 2% to the chip's grid. The block's own drop at
the sustained workload's 28.3 mW is 0.15% (run R5).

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

``make handoff`` writes into ``build/handoff`` the GDS, the LEF, Liberty
timing views at the slow (1.08 V, 125 C) and fast (1.32 V, -40 C) corners, the
netlist, a SPEF for each corner and the SDC of each mode. ``make handoff-check`` reads them
back and holds them to the RTL's ports. Points for the chip's timing:

* The Liberty views carry no on-chip-variation derate in their delay arcs.
  The chip derates the block's arcs as it does its own cells.
* The flow extracts once, with the kit's nominal rules. As sign-off does,
  the slow view and its SPEF take that capacitance times 1.12 (maximum RC)
  and the fast view times 0.88 (minimum RC), with resistance unchanged.
* The views leave out the block's set_max_delay exceptions: the crossings
  and ``core_rst_n`` appear as ordinary paths.
* The SDCs of the modes count port budgets from the mean clock arrival
  through a helper of the sign-off tool. Resolved copies
  (``marsabit_shb_func_resolved.sdc`` and ``_shift_resolved.sdc``) name the
  reference pin of every budget, taken at the slow corner, and need no
  helper.
