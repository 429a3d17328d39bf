R15: spare cells and revision field, signed off at both grades
==============================================================

Release 1.2 adds 53 groups of spare cells and a metal-programmable revision
field to the layout of release 1.1, in release 1.0's outline and with its
pins. This record covers the trial runs that shaped the insertion and the
record run, ``make signoff SIGNOFF_FLAGS=--record`` in a fresh clone at
commit d83950f with an empty build folder. The record run gave
``SIGNOFF PASS marsabit_shb: 31 passed`` and ``SIGNOFF PASS
marsabit_shb_130mhz: 31 passed`` and renewed ``runs/signoff.csv``.

Trial runs
----------

The first insertion placed groups after the first global placement and
stitched the chains before the timing-driven placement, as release 1.1 did.
The timing-driven placement then moved registers away from the groups: 244
registers ended beyond 150 um of a group, the farthest 383 um. Groups were
moved after the timing-driven placement and a legalization, and the stitch
with them. That run exposed three faults, each fixed before the record run:

* 53 scan flops that the timing-driven placement had resized were left off
  the chains, since the stitch took the exact master (design review S-1).
  The placed equivalence check stopped on their open scan inputs. The
  stitch now takes any drive and counts what it stitches.
* The same placement removed the revision drivers, which buffer a constant,
  until the floorplan stage held them.
* A full sign-off trial at 130 MHz failed its netlist, parasitics, power and
  gate-simulation checks, because each tie net had its tie cell's name::

     ERROR: Cannot add cell `\spare_core_00_tie_high_0' because a signal with the same name was already created
     fail slow_1p08V_125C: 318 of 36935 loaded nets have no or partial parasitics

  Tie nets now end in ``_net`` (S-5).

The design review then moved the planning measure to the check's own, the
nearest cell origin of a group, at 130 um, and added a legalization after
each round of insertion (S-6). Sign-off trials of that layout at both grades
passed every check but the record, whose cell area, wire length and power
had grown with the spares.

Spare groups
------------

.. list-table::
   :header-rows: 1

   * - item
     - result
   * - groups
     - 53: 50 on ``core_clk`` (``spare_core_00`` to ``_49``), 3 on
       ``fabric_clk`` (``spare_fabric_00`` to ``_02``), one round of
       insertion, the second found nothing to add
   * - cells
     - 1,431: 106 ``sg13g2_sdfrbpq_1``, 212 ``sg13g2_nand2_1``, 212
       ``sg13g2_nor2_1``, 53 each of ``and2_1``, ``or2_1``, ``a21oi_1``,
       ``o21ai_1`` and ``buf_2``, 106 each of ``inv_2``, ``mux2_1`` and
       ``xor2_1``, 106 ``tiehi`` and 212 ``tielo``
   * - farthest register from a group of its clock (limit 150 um)
     - 132.00 um on ``core_clk`` (``u_map_port.matrix_read_data[1]``),
       123.84 um on ``fabric_clk`` (``u_ahb.ahb_rdata[26]``)
   * - cells, routed, fill left out
     - 37,441 with spares, 36,010 without, spares 3.82%
   * - area, utilization of the L-shaped core (project's script)
     - spares 18,752 um2, 56.02% routed with spares, 55.13% without
   * - revision read from the layout
     - 0x01

The spare check (``make spare-check``) wrote the table of every spare cell
and passed. Its negative runs removed ``spare_core_38``, on which most
registers rely alone, and ``spare_core_00``, on which none does. Both failed
as they must::

   FAIL spare_core_38, placed with 27 cells, is missing from the layout
   FAIL 146 of 4524 registers lie beyond 150 um of a spare group of their clock
   FAIL spare_core_00, placed with 27 cells, is missing from the layout

The trial metal-only change (``make revision-eco-check``) flipped revision
bit 1 on a copy of the final database. The router left no violation, the
layers that changed were Metal1, Via1, Metal2, Via2 and Metal3, every layer
below Metal1 compared equal, and the spare check read revision 0x03. Its
negative run moved one spare cell by a site, and the comparison failed on
five base layers.

Clock trees and chains
----------------------

From the project's clock report, slow corner. The spare flops are on the
ungated trees and arrive within the registers' range.

.. list-table::
   :header-rows: 1

   * - clock
     - sinks
     - insertion mean (min to max)
     - skew
   * - ``core_clk`` registers
     - 4,408
     - 1.625 ns (1.542 to 1.723)
     - 0.180 ns
   * - ``core_clk`` spare flops
     - 100
     - 1.621 ns (1.555 to 1.678)
     - 0.122 ns (0.180 with the registers)
   * - ``fabric_clk`` registers
     - 116
     - 0.863 ns (0.855 to 0.888)
     - 0.034 ns
   * - ``fabric_clk`` spare flops
     - 6
     - 0.869 ns (0.861 to 0.882)
     - 0.022 ns (0.034 with the registers)

Release 1.1 had a ``core_clk`` skew of 0.173 ns and a mean insertion of
1.599 ns. The chains hold 122 ``fabric_clk`` flops (chain 0) and 644
``core_clk`` flops each (chains 1 to 7), and every chain shifted in the scan
simulation. The cut chain of the negative run failed alone.

Timing at 130 MHz
-----------------

Five worst endpoints of each mode and corner in sign-off's reports
(``scripts/worst_endpoints.sh``), slack in ns:

.. list-table::
   :header-rows: 1

   * - mode, corner, check
     - worst endpoints
   * - func, slow, setup
     - +0.451 and +0.462 ``u_sequencer.command_step[1]`` to
       ``u_post.operand_y[4]`` and ``[3]``, +0.482
       ``u_harmonics.engine_a[1]`` to ``engine_product[31]``, +0.500 and
       +0.508 to ``u_post.operand_x[13]`` and ``[11]``
   * - func, slow, hold
     - +0.372 and +0.380 ``g_lane[0].u_lane.result`` to ``u_coef_0``,
       +0.388 ``u_map_port.write_data[20]`` to ``u_equalizer``, +0.389 and
       +0.391 ``u_stream_in.odd_word`` to ``u_spec_b``
   * - func, fast, setup
     - +2.889 to +3.062, ``spec_valid`` to the stream input's gates and
       registers
   * - func, fast, hold
     - +0.141 to +0.143, ``u_map_port.write_data`` to ``u_matrix`` and
       ``u_stream_in.even_word[4]`` to ``u_spec_a``
   * - func, typical, setup
     - +2.182 to +2.499, ``spec_valid`` to the stream input
   * - func, typical, hold
     - +0.238 and +0.240 ``g_lane[3].u_lane.result`` to ``u_coef_1``,
       +0.243 ``spare_core_25_flop_1`` to a lane accumulator's scan input,
       +0.246 and +0.247
   * - shift, slow, fast and typical, setup
     - +26.601, +28.463 and +27.777 at worst, ``ahb_size[2]`` and
       ``ahb_sel`` to the AHB slave
   * - shift, slow and fast, hold
     - the same endpoints as func, +0.372 and +0.141

At 118 MHz the setup slack is +1.233 ns (release 1.1: +1.124 ns) and hold is
the same as at 130 MHz.

Before and after
----------------

.. list-table::
   :header-rows: 1

   * - item
     - release 1.1 (R11)
     - release 1.2 base (R15)
   * - setup slack, 130 MHz and 118 MHz
     - +0.342 and +1.124 ns
     - +0.451 and +1.233 ns
   * - hold slack, fast and slow
     - +0.142 and +0.398 ns
     - +0.141 and +0.372 ns
   * - power at the workload, 130 MHz
     - 29.6 mW (clock 4.29 mW)
     - 30.8 mW (clock 4.77 mW), spares 0.58 mW
   * - leakage, typical corner
     - 8.33 uW
     - 8.67 uW, spares 0.234 uW (2.69%)
   * - static IR drop, 130 MHz
     - 0.14% (VDD)
     - 0.15% (1.81 mV)
   * - power and IR drop, 118 MHz
     - 27.3 mW, 0.13%
     - 28.4 mW, 0.14%
   * - cells synthesized, routed
     - 29,746, 35,555
     - 29,811, 37,441
   * - frame time, four lanes
     - 36,802 cycles (311.9 us), 36,620 cycles (281.7 us)
     - the same
   * - mutants, coverage
     - 29 of 30 (19 of 20), 99.7% lines, 99.5% branches
     - the same

The spares cost 1.2 mW at 130 MHz, almost all of it the clock pins of the
106 spare flops and their share of the tree. Their leakage is small. The
synthesized netlist grew by 65 cells, the 24 revision cells and the ``ID``
read select that now reads their outputs.

Own checks
----------

``make signoff`` ended with ``18 passed, 0 failed`` after 62.5 minutes: the
two sign-off runs and 16 of the project's own checks. They are the grade
files, the floorplan and scan targets with their negative runs, the clock
figures, the spare check and its two negative runs, the trial metal-only
change and its negative run, the spares' power share, the scan shift through
every chain and its cut chain, equivalence after placement, the four-state
checks with their negative runs, the bench at four and two lanes at both
periods (12 of 12 runs each, framing included), and the hand-off views with
their negative runs. The ``FAIL`` lines in the log all come from negative
runs that must fail.

Release 1.1 stays buildable: a clone at commit 56784eb, with an empty build
folder, ran ``make build/final/marsabit_shb.odb`` in 41 seconds, and its final
DEF equals byte for byte the DEF of release run R12.

Not run
-------

* Scan capture mode is not simulated, and gate simulation runs without
  delays, as before.
* DRC and LVS of the trial metal-only change: only the router's check, the
  layer comparison and the spare check ran on it.
* The spare scripts ran in the flow's own tool only. Under OpenROAD the
  utilization helper they share with the floorplan check stops (design review
  S-9).
