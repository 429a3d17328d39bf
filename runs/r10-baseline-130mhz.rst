R10: release 1.0 timed at 130 MHz
=================================

The 130 MHz grade's configuration was run on release 1.0's layout (commit
925477a, the R9 database) with only its timing checks, to find what the
grade needs::

   signoff run signoff/marsabit_shb_130mhz.toml --only timing --out build/signoff/base130
   figures: period_ns=7.692 setup_slack_ns=-0.63893 hold_slack_ns=0.13048
   SIGNOFF FAIL marsabit_shb_130mhz (not signed off): 7 passed; failed: slack

The same layout under the 118 MHz configuration, with the period now taken
from ``CORE_PERIOD_NS``, gave R8's figures again (setup +0.143 ns, hold
+0.130 ns), so the parameterized SDC times the release exactly as before.

Endpoints by class
------------------

``scripts/endpoint_classes.py`` grouped the slow-corner functional setup
endpoints of that run by start and end register, bits and lanes folded. Every
class below 0.5 ns at 130 MHz, worst first (slack in ns, endpoints)::

   9440 setup endpoints, 151 below +0.500 ns, worst -0.639 ns
     -0.639     4  u_sequencer.steer -> g_lane[*].u_lane.select_up_imaginary
     -0.606     4  u_sequencer.steer -> g_lane[*].u_lane.select_up_real
     +0.028    16  g_lane[*].u_lane.round_accumulator[*] -> g_lane[*].u_lane.select_imaginary[*]
     +0.059     1  u_core_reset.stage[*] -> spec_ready
     +0.139    14  u_sequencer.steer -> g_lane[*].u_lane.select_real[*]
     +0.156    32  g_lane[*].u_lane.round_accumulator[*] -> g_lane[*].u_lane.select_real[*]
     +0.177     6  u_harmonics.engine_b[*] -> u_harmonics.engine_product[*]
     +0.187    15  u_sequencer.proj_shift[*] -> g_lane[*].u_lane.select_real[*]
     +0.252     4  g_lane[*].u_lane.weight[*] -> g_lane[*].u_lane.product_real[*]
     +0.267    11  g_lane[*].u_lane.operand_real[*] -> g_lane[*].u_lane.product_real[*]
     +0.282    14  u_sequencer.proj_shift[*] -> g_lane[*].u_lane.select_imaginary[*]
     +0.288     9  g_lane[*].u_lane.weight[*] -> g_lane[*].u_lane.product_imaginary[*]
     +0.402     4  u_map_port.index[*] -> u_cdc.response_data[*]
     +0.405     2  u_post.operand_y[*] -> u_post.product[*]
     +0.405     3  u_harmonics.legendre_operand[*] -> u_harmonics.product[*]
     +0.427     8  u_sequencer.steer -> g_lane[*].u_lane.select_imaginary[*]
     +0.458     1  u_map_port.target[*] -> u_cdc.response_data[*]
     +0.483     3  g_lane[*].u_lane.sum_accumulator[*] -> g_lane[*].u_lane.g_accumulator[*].sum_real[*]

A class lists each endpoint under its worst path only, so an endpoint whose
worst start is ``round_accumulator`` also has a ``steer`` path a little
better. Hold met at both corners (+0.130 ns at the fast corner, SRAM data
inputs), and so did the shift mode.

Reading
-------

Three classes start in the lanes' rounding stage and share one cause. The
steering flag and the two rounding shifts sit in the sequencer, in the hub,
and the shift is selected there, so the shifter's control crosses 600 to
900 um of wire to four lanes in the cycle in which it is used. The rounding
input comes through a four-way select of the accumulators, whose select
register drives 74 mux inputs. ``spec_ready`` waits for the reset tree of
the whole core. These are fixed in the RTL (R11). The multiplier classes
(lane products, harmonic engine, post unit) and the map read into the
crossing's response register are deep logic with their ends close together,
left to the flow's repair, and watched in R11.
