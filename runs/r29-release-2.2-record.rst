R29: record run of release 2.2
==============================

``make signoff SIGNOFF_FLAGS=--record`` in the working tree at commit
ed13735, with a build folder whose stages all ran again from synthesis,
19:06 to 21:40 UTC. Each grade's sign-off took about 35 minutes with four
threads::

   SIGNOFF PASS marsabit_shb: 31 passed; not applicable: rebuilt, levels, record
   SIGNOFF PASS marsabit_shb_130mhz: 31 passed; not applicable: rebuilt, levels, record
   26 passed, 0 failed

The DRC deck ran the kit's 862 rules, with the extra rules, and found
nothing. LVS is clean. ``signoff/power_sources.toml`` came out unchanged,
and the run renewed ``runs/signoff.csv``.

First attempt
-------------

The same command at b7a3054, with the error-event fix alone, passed every
check of the 118 MHz run up to DRC but one::

   FAIL  crossings    9 of 10 items passed, 304 s
           fail unlisted/func: 1737 crossings with no [[crossing]] entry:
           core_rst_n (asynchronous) to u_stream_in.write (core_clk), ...

Synthesis had mapped the core reset's bypass (``rst = test_mode ?
~core_rst_n : stage[2]``) into an ``a21oi``, a ``nor2`` and an ``o21ai`` in
which the pin reconverges with the third stage. With ``test_mode`` held at 0
no input of these gates is constant where the pin enters, so the crossing
search, which follows the mode's case analysis, saw a path from
``core_rst_n`` to 1,736 core registers and to the fabric side's reset
synchronizer. The logic is the same as before, since the pin's value cancels
out, but no structure shows it. Release 2.1's synthesis had mapped the
bypass differently. We stopped the run after the 118 MHz sign-off and made
the bypass one ``sg13g2_mux2_1`` in the RTL (33fe8c6), which synthesis keeps
(ed13735). The crossing check then passed with its ten items.

Figures
-------

.. list-table::
   :header-rows: 1

   * - figure
     - release 2.1 (R26, R27)
     - release 2.2 (R29)
   * - cells synthesized, registers
     - 39,180, 7,946
     - 39,142, 7,949
   * - setup slack (slow), 118 / 130 MHz
     - +1.113 / +0.331 ns
     - +1.083 / +0.301 ns
   * - hold slack (fast)
     - +0.127 ns
     - +0.132 ns
   * - power at the workload, 118 / 130 MHz
     - 22.82 / 24.86 mW
     - 22.81 / 24.84 mW
   * - clock network, registers, combinational, macros at 118 MHz
     - 5.03, 10.20, 7.31, 0.27 mW
     - 4.90, 10.32, 7.31, 0.27 mW
   * - power during the memory test, 118 / 130 MHz
     - 45.53 / 50.12 mW
     - 45.41 / 49.98 mW
   * - static IR drop, workload and memory test, 118 MHz
     - 0.12%, 0.18%
     - 0.13%, 0.22%
   * - utilization (project's script), without spares
     - 70.64%, 69.45%
     - 70.73%, 69.50%
   * - spare groups, cells, farthest register
     - 65, 1,820, 133.9 um
     - 67, 1,876, 132.1 um
   * - skew and largest insertion of ``core_clk`` (slow)
     - 0.174, 1.574 ns
     - 0.136, 1.614 ns (0.150, 1.617 ns with the spare flops)
   * - global routing
     - 2 tracks over the adjusted capacity
     - 1 track over it, within the flow's limit of 2
   * - lines, branches (with the event bench), mutants (control)
     - 99.0%, 98.4%, 27 of 30 (17 of 20)
     - 99.0%, 98.6%, 27 of 30 (17 of 20)
   * - test coverage, fault coverage (collapsed)
     - 98.42%, 92.47%
     - 98.40%, 92.39%
   * - capture patterns (memory), test time at 25 MHz
     - 1,511 (234), 69.020 ms
     - 1,572 (231), 71.801 ms
   * - pattern checks
     - 0 mismatches, 58 of 58 and 8 of 8 detections confirmed
     - 0 mismatches in 11,858,135 bits direct and 211,936 serial, 56 of 56
       and 8 of 8 confirmed

The mutant draw and its six survivors are release 2.1's: lane 3's
``product_valid`` reset value, a repeater result bit, ``u_spec_b``'s read
enable without the write term, the map sum gate's enable stuck at 1, a
repeater's enable reset and ``steer_file``'s comparison stuck at 0. None of
the three new registers was drawn. The design's own bench alone reaches
98.8% of lines and 98.2% of branches, the figures that bind at a release.
A fabric-side spare group more (4) and a core one more (63) come from the
new placement, and chain 0 grows by that group's two flops.

The own checks all passed, the event bench among them at both grades and
lane counts, with its negative run missing 59 and 10 of 100 pairs one and
two cycles apart at 118 MHz and 52 and 19 at 130 MHz on release 2.1's
crossing. The largest latency from an error word to ``irq_error`` was
108.4 ns at 118 MHz and 107.7 ns at 130 MHz, and core accesses took 6
``fabric_clk`` edges, 7 or 8 back to back. SHA-256 of the outputs::

   8667ae09...  build/final/marsabit_shb.def
   a31601a8...  handoff/marsabit_shb.gds
   6e866800...  handoff/marsabit_shb.lef
   63db266d...  handoff/marsabit_shb_patterns.stil

Not run here: a timed gate-level simulation, a memory test with the
macros' timing, transition faults and at-speed patterns.
