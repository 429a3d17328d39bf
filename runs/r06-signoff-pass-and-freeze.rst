R6: SIGNOFF PASS, and the RTL freeze
====================================

``make signoff SIGNOFF_FLAGS=--record`` at commit b4dd8ac ran the sign-off
command and the project's own checks on the layout of R4, whose sources it
shares, in 14.5 minutes on four cores, and wrote ``runs/signoff.csv``::

   SIGNOFF PASS marsabit_shb: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

A fresh clone at commit 29581ca with an empty build folder then ran
``make signoff``, which rebuilt the block from synthesis to GDS (14.2
minutes). Its final DEF was byte for byte the one above, and the command
compared the figures with ``runs/signoff.csv`` too::

   SIGNOFF PASS marsabit_shb: 30 passed; not applicable: frozen, rebuilt, levels, faults
   8 passed, 0 failed

After the freeze the bench gained one directed test (R7). ``make signoff
SIGNOFF_FLAGS=--record`` at commit e4ae8f9 gave SIGNOFF PASS again, 29 checks
with the same recorded figures, and 29 of 30 mutants caught.

The checks' verdict lines of the first run:

.. code-block:: text

   PASS  lock         2 of 2 items passed, 0 s
   N/A   frozen       the configuration freezes nothing
   N/A   rebuilt      no [[rebuilt]] view is listed
   PASS  design       14 of 14 items passed, 1 s
   PASS  size         2 of 2 items passed, 6 s
   PASS  structure    7 of 7 items passed, 17 s
   PASS  crossings    8 of 8 items passed, 49 s
   PASS  equiv        6 of 6 items passed, 59 s
   PASS  placement    3 of 3 items passed, 63 s
   PASS  antenna      1 of 1 items passed, 83 s
   PASS  grid         7 of 7 items passed, 93 s
   PASS  parasitics   3 of 3 items passed, 223 s
   PASS  electrical   19 of 19 items passed, 223 s
   PASS  corners      12 of 12 items passed, 223 s
   PASS  slack        42 of 42 items passed, 223 s
   PASS  clocks       16 of 16 items passed, 444 s
   PASS  constrained  19 of 19 items passed, 444 s
   PASS  exceptions   3 of 3 items passed, 444 s
   PASS  sdc          21 of 21 items passed, 444 s
   PASS  coverage     3 of 3 items passed, 506 s
   PASS  drc          3 of 3 items passed, 514 s
   PASS  lvs          13 of 13 items passed, 521 s
   PASS  bench        16 of 16 items passed, 552 s
   PASS  rtl          7 of 7 items passed, 591 s
   PASS  routing      6 of 6 items passed, 596 s
   PASS  power        4 of 4 items passed, 618 s
   PASS  macros       19 of 19 items passed, 666 s
   PASS  gatesim      24 of 24 items passed, 666 s
   PASS  ir           2 of 2 items passed, 692 s
   PASS  mutants      2 of 2 items passed, 778 s
   N/A   levels       no macro is a hardened block with a gds and no netlist
   PASS  goals        1 of 1 items passed, 0 s
   N/A   faults       no [[fault]] is listed for this run
   N/A   record       15 figures were written to runs/signoff.csv, not compared

The project's own checks in the same run all passed: the floorplan and scan
targets with their negative test, the clock figures, a shift through every
scan chain with a cut chain failing, the equivalence of the placed netlist
with the RTL, the four-state check, the bench at two lanes, and the hand-off
views with their negative test.

.. list-table:: Figures (sign-off's own unless marked)
   :header-rows: 1

   * - figure
     - value
   * - setup slack, worst of every mode and corner
     - +0.657 ns (func, slow)
   * - hold slack
     - +0.107 ns (func, fast)
   * - clock skew, latency, slew
     - 0.188 ns, 1.542 ns, 72 ps
   * - skew and insertion, project's script, slow / fast
     - core_clk 0.167 / 0.080 ns and 1.489 / 0.684 ns, fabric_clk 0.058 /
       0.035 ns and 0.751 / 0.323 ns
   * - frame time at the sustained workload
     - 36,802 cycles (3,746 stall cycles)
   * - power at the workload, static IR drop
     - 28.3 mW, 0.15% (1.8 mV)
   * - cells: synthesized, placed
     - 30,039, 34,825
   * - utilization of the L-shaped core, project's script
     - 52.00% at the floorplan, 54.02% routed without fill
   * - DRC, LVS, router violations, antennas
     - 0, clean, 0, 0
   * - mutants caught, coverage
     - 93% (95% in control logic), 99.7% of lines and 99.5% of branches

RTL freeze
----------

The RTL is frozen at commit 6797829, the last change to ``rtl/``. Later RTL
changes cite a sign-off report, a review finding or a failing test. The
outline below was computed by the floorplan script from 52% utilization of
that netlist (cells, with flops at the scan flop's size, and macros over the
L-shaped core), and is fixed from here on.

.. list-table::
   :header-rows: 1

   * - item
     - value (um)
   * - die polygon
     - (0, 0) (0, 1353.24) (1169.28, 1353.24) (1169.28, 744.66)
       (1948.80, 744.66) (1948.80, 0)
   * - core polygon
     - (10.08, 11.34) (10.08, 1341.90) (1159.20, 1341.90) (1159.20, 733.32)
       (1938.72, 733.32) (1938.72, 11.34)
   * - bounding box of the die
     - 1948.80 x 1353.24, 2,637,194 um2
   * - area of the L-shaped die
     - 2,162,794 um2
   * - area of the L-shaped core
     - 2,091,771 um2
   * - notch (die)
     - 779.52 x 608.58, 40.0% x 45.0% of the bounding box

Pins: the 35 ``spec_`` pins on Metal3 along the notch's inner edge
(x = 1169.28), from y = 772.80 to 1325.10, each kept 0.21 um (Metal3's
spacing) inside the edge. The other 112 pins on Metal2 along the bottom edge,
from x = 806.88 to 1141.92, below the hub. Supply pins are the TopMetal1
straps.
