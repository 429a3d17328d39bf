R8: closure at the frozen outline
=================================

The locked limits now carry the frozen outline as a goal of at most
2,637,195 um2 on ``die_area_um2``, the bounding box of R6's die. This run
closes the block at that outline. A fresh clone at commit 5260d9a with an
empty build folder ran ``make signoff SIGNOFF_FLAGS=--record``, which rebuilt
the block from the sources, ran the sign-off command and then the project's
own checks, and wrote ``runs/signoff.csv``::

   SIGNOFF PASS marsabit_shb: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
   10 passed, 0 failed

The whole run took 28 minutes on four cores. The same make target at commit
cb28cff, whose layout is the same (the commits between them touch only the
bench), gave the same verdict first, and its final DEF and recorded figures
equal this run's.

The checks' verdict lines:

.. code-block:: text

   PASS  lock         2 of 2 items passed, 0 s
   PASS  design       14 of 14 items passed, 2 s
   PASS  size         2 of 2 items passed, 8 s
   PASS  structure    7 of 7 items passed, 19 s
   PASS  crossings    8 of 8 items passed, 68 s
   PASS  equiv        6 of 6 items passed, 76 s
   PASS  placement    3 of 3 items passed, 103 s
   PASS  antenna      1 of 1 items passed, 130 s
   PASS  grid         7 of 7 items passed, 162 s
   PASS  rtl          7 of 7 items passed, 398 s
   PASS  power        4 of 4 items passed, 444 s
   PASS  bench        16 of 16 items passed, 698 s
   PASS  routing      6 of 6 items passed, 734 s
   PASS  parasitics   3 of 3 items passed, 873 s
   PASS  electrical   19 of 19 items passed, 873 s
   PASS  corners      12 of 12 items passed, 873 s
   PASS  slack        42 of 42 items passed, 873 s
   PASS  lvs          13 of 13 items passed, 988 s
   PASS  drc          3 of 3 items passed, 1003 s
   PASS  exceptions   3 of 3 items passed, 1025 s
   PASS  clocks       16 of 16 items passed, 1025 s
   PASS  constrained  19 of 19 items passed, 1025 s
   PASS  sdc          21 of 21 items passed, 1025 s
   PASS  coverage     3 of 3 items passed, 1037 s
   PASS  macros       19 of 19 items passed, 1037 s
   PASS  ir           2 of 2 items passed, 1053 s
   PASS  gatesim      24 of 24 items passed, 1072 s
   PASS  mutants      2 of 2 items passed, 1147 s
   PASS  goals        2 of 2 items passed, 0 s
   N/A   rebuilt, frozen, levels, faults, record

Outline as fixed numbers
------------------------

The floorplan script no longer sizes the die from the netlist's cell area. The
die and core polygons and the macro corners of R6 are numbers in the floorplan
settings, and the floorplan check holds the built die and core to them, the
notch to 40% x 45% of the die's box, and reports utilization as a figure. Its
negative run moves the notch corner by one site::

   FAIL die polygon (0.0 0.0 0.0 1353.24 1169.76 1353.24 1169.76 744.66 1948.8 744.66 1948.8 0.0) is not the frozen one (...)

Rebuilt from the floorplan at commit e84f581, on R6's netlist, the final DEF
was byte-identical to R6's (MD5 d7daa544...). Utilization at R6's floorplan
reads 51.99% in the check (R6's record gave 52.00%, the floorplan script's
own target), and 51.96% on the netlist of this run.

Four-state run with data
------------------------

The new ``xcheck_data`` run loads the matrix and equalizer from power-up,
streams three workload frames with 16 bins, reads the map during the frames
and every register after them, and samples each AHB, interrupt and stream
output at every edge of both clocks. On the frozen RTL it failed::

   300.827 ns: CHECK FAILED: ahb_rdata unknown (0000xxxx) with no read completing
   1242614.649 ns: unknown port samples since the reset release, ahb_rdata outside a read 35824

A completed write loaded ``ahb_rdata`` from the core's SRAM read register,
which has no reset, so the port stayed unknown from the first matrix write
until the first read. Commit dad7207 loads ``ahb_rdata`` only on a read
answered OKAY, and the interface states the rule. The run then passed on
seeds 1 to 5. Its negative runs force an unknown into the post unit's product
register and into map word 137, and both fail naming it.

The changed netlist (29,893 cells against 30,039) placed differently, and the
first rebuild missed hold at one SRAM input::

   u_map_port.write_data[30] -> u_equalizer.u_macro/A_DIN[62]   -0.083 ns (slow)   -0.029 ns (fast)

The repair on extracted wires had resized that input's hold delay cell
(``dlygate4sd3_1``, 0.83 ns) into ``buf_1`` (0.17 ns) to mend its slew,
against the SRAM's hold time of 0.97 ns at the slow corner. Hold repair now
follows that repair on the same wires (commit 7389ed9). Hold then read
+0.317 ns (slow) and +0.123 ns (fast) in the flow.

The ``ahb_rdata`` change also made a new mutant survive (``access_write``
stuck at 0, so writes load the read data again). The bench now checks in
every run that ``ahb_rdata`` changes only where a read completes with OKAY,
and ``xcheck`` catches it.

Mutant survivors
----------------

The specification now states when each clock gate of the core pipeline
loads, and ``tb/marsabit_shb_rules.sv`` checks it at the kit's gate cells and
the map SRAM pins in every lane. Each survivor, made on a copy of the RTL,
fails every run under these rules (``make rules-negative``)::

   clock-gate rule: g_lane[3].u_lane.u_product_gate loads, but g_lane[3].u_lane.u_broadcast_gate did not load in the last non-stalled cycle since reset
   clock-gate rule: u_map_port.u_sum_gate loads, but u_map read did not load in the second last non-stalled cycle since reset

Sign-off's bench may not reach inside the design, and it flattens its mutant
builds and netlists, so the rules can't join its bench. With the rules file
in its bench list, the design check failed (``bench/inside: 3 places where
the bench reaches inside the design``) while the mutant check counted 30 of
30 and 20 of 20. They run in ``tests/run_bench.sh`` at four and two lanes and
in the four-state runs, in CI and in ``make signoff``. Sign-off counts 29 of
30 and 19 of 20 with the same two survivors. No port shows either mutant
(R7), so no test at the ports can catch them.

A proof that each mutant equals the design was tried again and ended without
an answer, so neither is proved. The equivalence checker on the whole block,
from reset, with the reset named and with unreset registers coupled, gave
``INCONCLUSIVE (exit 2): budget-exhausted ... no relation between the
registers was found`` after 684 to 753 s for both mutants, while the same
setup found a control mutant (an ``ID`` bit) in every form. For the map sum
mutant an argument by parts was started with the model checker. The part
that power results reach the map port at least 15 non-stalled cycles apart
was proved on the sequencer and post unit (PASS in 39 to 68 s, and a FAIL
with free commands). The map port's own miter under that assumption gave no
answer within 1,500 s, and it may also need an unproved bound on host
stalls. These scripts are not part of the repository.

DRC with the kit's extra rules
------------------------------

``signoff run --only drc`` on R6's GDS with the extra rules, in its own
output folder, ran 862 KLayout rules (590 without them) in 725 s and found no
marker. The setting that left them out is removed, so every sign-off run
checks them, this one included (862 rules, 0 markers). A ``--release`` run
still leaves them out, as the command does above 10,000 cells.

Results
-------

.. list-table:: Figures (sign-off's own unless marked)
   :header-rows: 1

   * - figure
     - R6
     - R8
   * - setup slack, worst of every mode and corner
     - +0.657 ns
     - +0.143 ns (func, slow)
   * - hold slack
     - +0.107 ns (fast)
     - +0.130 ns (func, fast)
   * - clock skew, latency, slew
     - 0.188 ns, 1.542 ns, 72 ps
     - 0.177 ns, 1.518 ns, 90 ps
   * - skew and insertion, project's script, slow
     - core_clk 0.167 and 1.489 ns
     - core_clk 0.157 and 1.463 ns, fabric_clk 0.014 and 0.872 ns
   * - frame time at the sustained workload
     - 36,802 cycles
     - 36,802 cycles (3,746 stall cycles)
   * - power at the workload, static IR drop
     - 28.3 mW, 0.15%
     - 27.9 mW, 0.12% (VDD, 1.43 mV) and 0.10% (VSS)
   * - die area (goal at most 2,637,195 um2)
     - 2,637,194 um2
     - 2,637,194 um2
   * - cells: synthesized, placed
     - 30,039, 34,825
     - 29,893, 35,590
   * - utilization of the L-shaped core, project's script
     - 51.99%, 54.02% routed
     - 51.96% at the floorplan, 54.14% routed without fill
   * - DRC (rules), LVS, router violations, antennas
     - 0 (590), clean, 0, 0
     - 0 (862), clean, 0, 0
   * - mutants caught, coverage
     - 29 of 30, 19 of 20
     - 29 of 30, 19 of 20, 99.7% of lines and 99.5% of branches

Worst endpoints
---------------

From sign-off's ``setup.rpt`` and ``hold.rpt`` of each mode and corner, five
endpoints each (slack in ns)::

   func slow setup
      0.143  u_sequencer.steer -> g_lane[2].u_lane.select_up_imaginary
      0.147  u_sequencer.steer -> g_lane[1].u_lane.select_up_imaginary
      0.176  u_sequencer.steer -> g_lane[2].u_lane.select_up_real
      0.181  u_sequencer.steer -> g_lane[0].u_lane.select_up_real
      0.196  u_sequencer.steer -> g_lane[0].u_lane.select_up_imaginary
   func slow hold
      0.370  u_map_port.map_data[16] -> u_map.u_macro
      0.385  u_map_port.map_data[28] -> u_map.u_macro
      0.395  u_map_port.write_data[7] -> u_matrix.u_macro
      0.403  u_map_port.map_data[25] -> u_map.u_macro
      0.405  g_lane[3].u_lane.result[3] -> u_coef_1.u_macro
   func fast setup
      3.284  u_core_reset.stage[2] -> spec_ready
      3.661  spec_valid -> u_stream_in.u_high_gate.u_cell
      3.695  spec_valid -> u_stream_in.u_low_gate.u_cell
      3.772  spec_valid -> u_stream_in.word[1]
      3.780  spec_valid -> u_stream_in.word[5]
   func fast hold
      0.131  u_map_port.write_data[7] -> u_matrix.u_macro
      0.134  u_map_port.map_data[16] -> u_map.u_macro
      0.136  u_stream_in.even_word[17] -> u_spec_b.u_macro
      0.141  u_map_port.map_data[28] -> u_map.u_macro
      0.142  fabric_rst_n -> u_ahb.irq_error (removal)
   shift slow setup
     26.456  ahb_addr[5] -> u_ahb.ahb_resp
     26.576  ahb_addr[5] -> u_ahb.state[0]
     26.603  fabric_rst_n -> u_cdc.frame_previous (recovery)
     26.604  fabric_rst_n -> u_cdc.error_previous (recovery)
     26.604  fabric_rst_n -> u_cdc.settle_count[1] (recovery)
   shift slow hold: the same five endpoints and slacks as func slow hold
   shift fast setup
     28.358  ahb_addr[5] -> u_ahb.ahb_resp
     28.384  fabric_rst_n -> u_cdc.error_previous (recovery)
     28.384  fabric_rst_n -> u_cdc.frame_previous (recovery)
     28.385  fabric_rst_n -> u_cdc.settle_count[1] (recovery)
     28.386  fabric_rst_n -> u_cdc.settle_count[0] (recovery)
   shift fast hold: the same five endpoints and slacks as func fast hold

* Setup at the slow corner is limited by the sequencer's ``steer`` flag,
  which fans out from the hub to the operand select registers of all four
  lanes across the lower half of the L. R6's placement had 0.5 ns more on
  these paths, so their margin follows placement more than logic depth.
* Hold at both corners is limited by SRAM data inputs, whose hold time
  (0.97 ns at the slow corner) meets an SRAM clock that arrives 0.4 to 0.6 ns
  before the flops' at the slow corner and only about 0.25 ns before at the
  fast corner.
* At the fast corner setup is limited by the stream ports' 3.4 ns budget, and
  in shift mode by the AHB inputs' 10 ns budget at 40 ns, both far from a
  miss.

Own checks
----------

All passed in the same run: the floorplan and scan targets with both
negative runs, the clock figures, a shift through every scan chain with a cut
chain failing, the equivalence of the placed netlist with the RTL, the
four-state ``xcheck`` and ``xcheck_data`` runs with their negative runs, the
clock-gating rules at four lanes and their negative runs, the bench at two
lanes (73,446 cycles a frame), and the hand-off views with the L-shaped
abstract and the trial chip, each with its negative runs. The layout picture
in ``doc/layout.png`` is drawn from this run's final DEF.

Not run here: gate simulation with delays, capture mode of scan, and a
timing check of the trial chip, which has no timing views of the FFT block.
