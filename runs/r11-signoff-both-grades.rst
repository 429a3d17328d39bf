R11: one layout signed off at 118 MHz and 130 MHz
==================================================

A fresh clone at commit 9a2fb02 with an empty build folder ran ``make signoff
SIGNOFF_FLAGS=--record``. It rebuilt the block from the sources to GDS with
the 130 MHz functional SDC (``CORE_PERIOD_NS=7.692``), ran the sign-off
command on that one layout for each grade, each with its own output folder,
and then the project's own checks. The whole run took 52 minutes on four
threads::

   SIGNOFF PASS marsabit_shb: 31 passed; not applicable: rebuilt, levels, record
   SIGNOFF PASS marsabit_shb_130mhz: 31 passed; not applicable: rebuilt, levels, record
   14 passed, 0 failed

``marsabit_shb`` is the 118 MHz configuration with the locked limits and the
outline goal; ``marsabit_shb_130mhz`` has the limits that
``scripts/grade.py`` writes from the locked ones, which differ only in the
functional ``core_clk`` period. Both include the one implementation file, so
both judged the same files, macros, modes, crossings, scan and power. The
``--record`` run wrote both configurations' figures into
``runs/signoff.csv``. Its DRC ran the kit's 862 rules, extra rules included,
with no marker. The frozen check compared the layout with release 1.0's
boundary (die, rows and pins): 0 changes to pins, pin order and outline.

The design is commit 821210f's RTL: the lanes' own copies of the mode flags,
the round operand registers and ``spec_ready``'s own reset stage (see the
specification's pipeline and reset sections). The layout is the same
floorplan as release 1.0 with no macro moved.

Figures
-------

.. list-table::
   :header-rows: 1

   * - figure
     - 118 MHz (8.474 ns)
     - 130 MHz (7.692 ns)
   * - setup slack, every mode, slow corner, 5% OCV, 250 ps uncertainty
     - +1.124 ns
     - +0.342 ns
   * - hold slack, fast and slow corners
     - +0.142 and +0.398 ns
     - +0.142 and +0.398 ns
   * - frame time at the sustained workload (sign-off's bench)
     - 36,802 cycles, 311.9 us (3,746 host stall cycles)
     - 36,620 cycles, 281.7 us (3,383 host stall cycles)
   * - power at the workload, typical corner
     - 27.3 mW
     - 29.6 mW
   * - static IR drop at the workload
     - 0.13% (VDD, 1.58 mV) and 0.10% (VSS, 1.20 mV)
     - 0.14% (VDD, 1.74 mV) and 0.11% (VSS, 1.32 mV)
   * - wire length
     - 2,012,755 um
     - the same layout

Frame times in microseconds are the cycle counts times the period. At
130 MHz the host's AHB clock stays at 50 MHz, so fewer core cycles stall on
its map reads. The two-lane bench (project's run at 118 MHz) took 73,446
cycles, under its bar of 84,000.

Layout figures, the same for both grades:

.. list-table::
   :header-rows: 1

   * - figure
     - value
   * - cells, synthesized (sign-off's count)
     - 29,746, with 4,524 registers
   * - cells in the routed layout, fill and SRAMs left out
     - 35,555
   * - utilization of the L-shaped core, project's script
     - 52.66% at the floorplan, 53.68% placed, 54.86% routed without fill
   * - die, outline
     - 2,637,194 um2, release 1.0's L (frozen check: 0 changes)
   * - clock skew and insertion, project's script, slow corner
     - core_clk 0.173 and 1.599 ns (mean; 1.668 ns at most), fabric_clk
       0.026 and 0.719 ns
   * - scan chains
     - 116 ``fabric_clk`` flops in chain 0, 629 to 630 ``core_clk`` flops
       in chains 1 to 7, each shifted 64 bits without error
   * - global-route overflow, router violations, antennas
     - 0, 0, 0
   * - DRC (rules run), LVS
     - 0 markers (862), clean
   * - mutants caught, coverage
     - 29 of 30, 19 of 20 in control logic; 99.7% of lines, 99.5% of
       branches
   * - gate simulation
     - 24 of 24 runs, synthesized and routed netlists, at each grade

Worst endpoints at 130 MHz
--------------------------

``scripts/worst_endpoints.sh build/signoff/marsabit_shb_130mhz`` read
sign-off's ``setup.rpt`` and ``hold.rpt`` of each mode and corner, five
endpoints each (slack in ns, flop names as synthesis gave them)::

   func slow_1p08V_125C setup
       +0.342  u_sequencer.command_step[2] -> u_post.operand_y[14]
       +0.361  u_cdc.payload_address[2] -> u_regs.cfg_power_shift[3]
       +0.398  u_cdc.payload_address[2] -> u_regs.cfg_steer_shift[0]
       +0.416  u_sequencer.command_step[2] -> u_post.operand_y[10]
       +0.421  u_cdc.payload_address[2] -> u_regs.cfg_eq_shift[4]
   func slow_1p08V_125C hold
       +0.398  g_lane[1].u_lane.result[17] -> u_coef_0.u_macro
       +0.403  g_lane[1].u_lane.result[19] -> u_coef_0.u_macro
       +0.414  ahb_addr[9] -> u_ahb.access_address[9]
       +0.418  g_lane[1].u_lane.result[21] -> u_coef_0.u_macro
       +0.421  ahb_addr[7] -> u_ahb.access_address[7]
   func typ_1p20V_25C setup
       +2.304  u_map_port.stall_q -> spec_ready
       +2.372  spec_valid -> u_stream_in.filled[1]
       +2.375  spec_valid -> u_stream_in.ready
       +2.461  spec_valid -> u_stream_in.word[3]
       +2.470  spec_valid -> u_stream_in.word[8]
   func typ_1p20V_25C hold
       +0.239  ahb_addr[7] -> u_ahb.access_address[7]
       +0.240  ahb_addr[3] -> u_ahb.access_address[3]
       +0.240  ahb_addr[4] -> u_ahb.access_address[4]
       +0.243  ahb_addr[9] -> u_ahb.access_address[9]
       +0.252  ahb_addr[8] -> u_ahb.access_address[8]
   func fast_1p32V_m40C setup
       +3.004  spec_valid -> u_stream_in.filled[1]
       +3.016  u_map_port.stall_q -> spec_ready
       +3.018  spec_valid -> u_stream_in.ready
       +3.037  spec_valid -> u_stream_in.word[3]
       +3.043  spec_valid -> u_stream_in.word[8]
   func fast_1p32V_m40C hold
       +0.142  ahb_addr[9] -> u_ahb.access_address[9]
       +0.144  ahb_addr[3] -> u_ahb.access_address[3]
       +0.144  ahb_addr[4] -> u_ahb.access_address[4]
       +0.144  ahb_addr[7] -> u_ahb.access_address[7]
       +0.146  ahb_addr[8] -> u_ahb.access_address[8]
   shift slow_1p08V_125C setup
      +27.303  ahb_addr[11] -> u_ahb.ahb_resp
      +27.369  ahb_addr[11] -> u_ahb.state[0]
      +27.622  ahb_addr[11] -> u_ahb.state[1]
      +27.739  ahb_sel -> u_ahb.state[2]
      +27.904  ahb_sel -> u_ahb.access_address[10]
   shift slow_1p08V_125C hold
       +0.398  g_lane[1].u_lane.result[17] -> u_coef_0.u_macro
       +0.403  g_lane[1].u_lane.result[19] -> u_coef_0.u_macro
       +0.414  ahb_addr[9] -> u_ahb.access_address[9]
       +0.418  g_lane[1].u_lane.result[21] -> u_coef_0.u_macro
       +0.421  ahb_addr[7] -> u_ahb.access_address[7]
   shift typ_1p20V_25C setup
      +28.122  ahb_addr[11] -> u_ahb.ahb_resp
      +28.165  ahb_addr[11] -> u_ahb.state[0]
      +28.339  ahb_addr[11] -> u_ahb.state[1]
      +28.402  ahb_sel -> u_ahb.state[2]
      +28.514  ahb_sel -> u_ahb.access_address[10]
   shift typ_1p20V_25C hold
       +0.239  ahb_addr[7] -> u_ahb.access_address[7]
       +0.240  ahb_addr[3] -> u_ahb.access_address[3]
       +0.240  ahb_addr[4] -> u_ahb.access_address[4]
       +0.243  ahb_addr[9] -> u_ahb.access_address[9]
       +0.252  ahb_addr[8] -> u_ahb.access_address[8]
   shift fast_1p32V_m40C setup
      +28.614  ahb_addr[11] -> u_ahb.ahb_resp
      +28.640  ahb_addr[11] -> u_ahb.state[0]
      +28.741  ahb_addr[11] -> u_ahb.state[1]
      +28.794  ahb_sel -> u_ahb.state[2]
      +28.866  ahb_sel -> u_ahb.access_address[10]
   shift fast_1p32V_m40C hold
       +0.142  ahb_addr[9] -> u_ahb.access_address[9]
       +0.144  ahb_addr[3] -> u_ahb.access_address[3]
       +0.144  ahb_addr[4] -> u_ahb.access_address[4]
       +0.144  ahb_addr[7] -> u_ahb.access_address[7]
       +0.146  ahb_addr[8] -> u_ahb.access_address[8]

At 118 MHz the same slow-corner functional setup report starts with the same
endpoints, 0.782 ns better: +1.124 ns on ``u_sequencer.command_step[2] ->
u_post.operand_y[14]``, then +1.143, +1.180, +1.198 and +1.203 ns.

``scripts/endpoint_classes.py --below 0.8`` on the 130 MHz slow-corner
functional endpoints (10,070 setup endpoints, 217 below +0.8 ns) shows that
the classes of the baseline R10 are gone or moved well clear: the
sequencer's ``steer`` to the lanes' selects no longer appears below
+0.8 ns, the rounding path now ends at the lanes' round operand registers
(+0.522 ns at worst) and ``spec_ready`` meets with +2.3 ns at the typical
corner and is not among the slow corner's 217. The worst classes now are
the sequencer's command step to the post-processor's operands (+0.342 ns)
and the AHB crossing's payload address to the registers' shift fields
(+0.361 ns).

Not run or not read
-------------------

* Gate-level simulation ran without cell delays, and scan capture mode was
  not simulated; chains were only shifted.
* The two mutant survivors of release 1.0 survive unchanged (lane 3's
  ``product_valid`` reset value, the map sum register's clock-gate enable).
* The RTL check proved 4,237 of 4,524 registers' next states; 287 compare
  points in the lanes' product registers rest on 64 random runs of 20,000
  cycles, as sign-off notes.
* The hand-off views were written and checked in this run (``hand-off
  views`` passed) but their figures are given in the release run's record.
