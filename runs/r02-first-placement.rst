R2: first placement on the L-shaped floorplan
=============================================

The first run of the real RTL through floorplan, power grid, scan swap and
stitch, and placement (commit 87fc58a, ``make all ci-place``).

.. list-table::
   :header-rows: 1

   * - figure
     - value
   * - core
     - 1962.24 x 1353.24 um, notch 784.80 x 608.58 um
   * - utilization of the L core
     - 52.02% at the floorplan, 53.08% placed
   * - setup WNS / TNS
     - +0.938 / 0 ns (ideal clocks)
   * - hold WNS
     - -0.672 ns, lane results into ``u_coef_0`` ``A_DIN``
   * - scan chains
     - chain 0: 116 ``fabric_clk`` flops, chains 1 to 7: 585 or 586

The worst setup path ran from ``u_map_port.target[1]`` through the host
read-data mux and the combinational float conversion into
``u_cdc.response_data[16]``, about 30 levels and 6.9 ns. It is RTL depth and
met. The SRAM read paths (``u_map.u_macro`` to ``map_read_data``) followed at
+1.05 ns.

Hold misses are all at SRAM data inputs, against the macros' 0.92 ns library
hold, before the clock tree schedules the SRAM clocks early. They are left to
the clock-tree stage.

What failed
-----------

The CI grid check failed on the same flow a little later::

   FAIL check_power_grid VSS: PSM-0069
   [WARNING PSM-0039] Unconnected instance _30708_/VSS at location (1238.549um, 729.268um).

Fifteen cells in the last row under the notch had no VSS rail. The cause and
fix are in R3.
