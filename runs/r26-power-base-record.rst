R26: record run of the release 2.1 base
=======================================

Fresh clone at commit da05a1f with an empty build folder: ``make backend
power-sources`` (04:26 to 04:30 UTC), then ``signoff run ... --record`` for
both grades side by side, seven threads each (04:34 to 04:58 UTC)::

   SIGNOFF PASS marsabit_shb: 31 passed; not applicable: rebuilt, levels, record
   SIGNOFF PASS marsabit_shb_130mhz: 31 passed; not applicable: rebuilt, levels, record

The DRC deck ran the kit's 862 rules, with the extra rules, and found
nothing. LVS is clean. ``signoff/power_sources.toml`` came out unchanged.
The final DEF equals that of the layout trial before it with the same
sources (SHA-256 ``0a38d3c8...``), and this run renewed ``runs/signoff.csv``.
The commits after da05a1f up to the release change only the power rules'
negative runs, the run records and the documents.

The change against release 2.0 is the lane coefficient file and the spare
flops behind a clock gate (specification, Power plan). Sign-off's power
analysis at the sustained workload, typical corner, same workload and
window:

.. list-table::
   :header-rows: 1

   * - group
     - release 2.0, 118 MHz (R25)
     - release 2.1, 118 MHz (R26)
     - release 2.0, 130 MHz (R25)
     - release 2.1, 130 MHz (R26)
   * - clock network
     - 5.02 mW
     - 5.03 mW
     - 5.50 mW
     - 5.52 mW
   * - registers
     - 11.69 mW
     - 10.20 mW
     - 12.74 mW
     - 11.12 mW
   * - combinational logic
     - 7.13 mW
     - 7.31 mW
     - 7.75 mW
     - 7.94 mW
   * - macros
     - 5.44 mW
     - 0.27 mW
     - 5.83 mW
     - 0.28 mW
   * - leakage
     - 0.01 mW
     - 0.01 mW
     - 0.01 mW
     - 0.01 mW
   * - total
     - 29.30 mW
     - 22.82 mW
     - 31.84 mW
     - 24.86 mW

The coefficient banks fell from 2.63 and 2.61 mW to under 0.05 mW each, as
their reads fell from 33,024 to 320 a frame. The spare cells fell from 0.57
to 0.15 mW. The 64 file gates, their buffers and their idle registers take
0.24 mW, and the four lanes' combinational logic rose by 0.20 mW in all with
the multiplexers. The lanes' registers fell by 0.7 mW, because the bank
read-data registers are clocked 64 times a frame instead of 33,024. The
clock network stayed at 5.03 mW: the tree's ungated part fell from 2.57 to
2.52 mW while the gated branches grew. The breakdown tables of both runs
are ``r25-power-*.csv`` and ``r26-power-*.csv`` (``scripts/power_breakdown.py``).

.. list-table:: Layout figures
   :header-rows: 1

   * - figure
     - release 2.0 (R23)
     - release 2.1 (R26)
   * - cells synthesized, registers
     - 34,914, 5,867
     - 39,180, 7,946
   * - placed cells and macros
     - 43,481
     - 50,009
   * - cell area, utilization of the L-shaped core (project's script)
     - 728,153 um2, 62.38%
     - 900,935 um2, 68.6%
   * - setup slack (slow), 118 / 130 MHz
     - +1.042 / +0.260 ns
     - +1.113 / +0.331 ns
   * - hold slack (fast)
     - +0.139 ns
     - +0.127 ns
   * - static IR drop at the workload, 118 / 130 MHz
     - 0.20% / 0.21%
     - 0.12% / 0.13%
   * - global routing
     - 1 track over the adjusted capacity
     - 2 tracks over it, on 2 gcell edges beside the hub's macros
   * - lines, branches, mutants (control)
     - 98.9%, 98.4%, 27 of 30 (18 of 20)
     - 99.0%, 98.4%, 27 of 30 (17 of 20)

The mutant survivors are lane 3's ``product_valid`` reset value, a
repeater result bit, ``u_spec_b``'s read enable without the write term, the
map sum gate's enable stuck at 1, a repeater's enable reset, and, new, the
direction comparison behind ``steer_file`` stuck at 0, which makes every
direction read the banks and changes no port. The project's power rules
stop the workload run on that last one (``make power-rules-negative``, its
seventh copy).

Not run here: the project's own checks (scan shift, test patterns, pattern
checks, four-state runs, bench at both lane counts, hand-off, memory-test
power), which the release run repeats on this layout. A trial of the same
layout at da05a1f gave 45.5 mW during the memory test at 118 MHz.
