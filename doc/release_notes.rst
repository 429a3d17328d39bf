=============
Release notes
=============

.. list-table::
   :header-rows: 1

   * - release
     - commit
     - run
     - grades signed off
   * - 2.2
     - f76dfab
     - R30 (record R29)
     - 118 MHz and 130 MHz, release 2.1's design with the error-event fix, laid out again
   * - 2.1
     - 3950aec
     - R28 (record R26, test figures R27)
     - 118 MHz and 130 MHz, a new base at 22% less power
   * - 2.0
     - aa63e06
     - R25 (record R23)
     - 118 MHz and 130 MHz, a new base with the memory test
   * - 1.4
     - 23e5354
     - R21 (test figures R20)
     - 118 MHz and 130 MHz, release 1.3's layout with its manufacturing test
   * - 1.3
     - 59343da
     - R18 (record R17)
     - 118 MHz and 130 MHz, release 1.2's base layers with new metal
   * - 1.2
     - 373f67b
     - R16 (record R15)
     - 118 MHz and 130 MHz, one layout with spare cells
   * - 1.1
     - 56784eb
     - R12 (record R11)
     - 118 MHz and 130 MHz, one layout
   * - 1.0
     - 925477a
     - R9 (record R8)
     - 118 MHz

Release 2.2
===========

Release 2.2 is release 2.1's design with one fix: a burst of framing errors
always raises the error event. Two errors one or two ``core_clk`` cycles
apart could cancel in the crossing to ``fabric_clk`` and raise none, in about
half of all pairs one cycle apart, although ``FRAME_COUNT.ERRORS`` counted
both. The block was laid out again from synthesis and signed off at both
grades with new scan patterns, so every mask is new. Function, registers,
frame time, outline and pins are release 2.1's, and ``ID`` still reads
0x53484220 (integration notes, Interrupts).

What changed since release 2.1, and why
---------------------------------------

* **Error event.** The error toggle flips at most once in four core cycles,
  longer than a ``fabric_clk`` period at either grade, and the errors that
  come meanwhile share one later flip (specification, Clocks and resets).
  Three registers more. The frame-done toggle flips at most once a steered
  group and needs no spacing.
* **Reset bypass.** The core reset's ``test_mode`` bypass is one kit
  multiplexer that synthesis keeps. The new netlist had folded it into
  gates in which ``core_rst_n`` reconverged with the synchronized reset,
  and sign-off's crossing check found 1,736 unlisted crossings from the pin
  (run R29, first attempt).
* **Event bench.** A second bench sends pairs of one-word frames one to six
  cycles apart and bursts of three to eight at random clock phase, checks
  that each sets ``IRQ_STATUS.ERROR`` and raises ``irq_error`` within
  140 ns, and times core accesses. Sign-off runs it in its mutant and
  coverage checks, and ``make signoff`` at both grades and lane counts. On
  release 2.1's crossing it misses 59 of 100 pairs one cycle apart and 10 of
  100 two cycles apart (seed 1, 118 MHz), and ``make
  event-bench-negative`` requires that failure.
* **Documents.** The interface states what a burst of errors gives, the
  event latency (6 ``fabric_clk`` cycles), the core access time, the
  windows in which a reset can lose an event, and corrections to the memory
  test procedure, unlisted register offsets, ``BUSY``, ``FRAMES`` and the
  read window at 130 MHz. An independent review of the change gave five
  minor findings (E-1 to E-5), all in the documents and fixed.

Figures
-------

The figures are from record run R29 at ed13735. Release run R30 at
f76dfab repeats them.

.. list-table::
   :header-rows: 1

   * - item
     - 118 MHz
     - 130 MHz
   * - setup slack of every mode (slow), hold slack (fast)
     - +1.083 ns, +0.132 ns (2.1: +1.113, +0.127)
     - +0.301 ns, +0.132 ns (2.1: +0.331, +0.127)
   * - power at the sustained workload, memory test idle
     - 22.81 mW (2.1: 22.82)
     - 24.84 mW (2.1: 24.86)
   * - power during the memory test
     - 45.41 mW (2.1: 45.53)
     - 49.98 mW (2.1: 50.12)
   * - static IR drop at the workload, during the memory test
     - 0.13%, 0.22%
     - 0.15%, 0.25%
   * - cells synthesized, registers
     - 39,142, 7,949 (2.1: 39,180, 7,946)
     - the same
   * - utilization of the L-shaped core (project's script)
     - 70.73% routed without fill, 69.50% without spares
     - the same
   * - spare cells
     - 67 groups (63 ``core_clk``, 4 ``fabric_clk``), 1,876 cells, none
       used; farthest register 132.1 um
     - the same
   * - chains
     - 125 ``fabric_clk`` flops, 1,136 ``core_clk`` flops in chain 1 and
       1,137 in chains 2 to 7
     - the same
   * - test coverage, collapsed and uncollapsed
     - 98.40%, 98.52% (lanes 98.86% to 99.17%, ``u_mbist`` 98.12%)
     - the same patterns
   * - fault coverage, collapsed and uncollapsed
     - 92.39%, 93.10%
     - the same
   * - patterns, test time at 25 MHz
     - the chain test and 1,572 capture patterns (231 memory captures),
       71.801 ms (2.1: 69.020 ms)
     - the same
   * - patterns in gate-level simulation
     - 11,858,135 bits of 1,573 patterns loaded directly and 211,936 bits
       of 27 patterns through the chains: 0 mismatches; 56 of 56 sampled
       detections and 8 of 8 chain-test detections confirmed
     - the same
   * - capture mode, ``scan_en`` tree
     - setup +12.066 ns (slow), hold +0.132 ns (fast); ``scan_en`` +9.798 ns
       at 8,359 endpoints
     - the same
   * - event bench: pairs and bursts without an event, latency to ``irq_error``
     - 0 of 840 pairs and 360 bursts (seeds 1 to 3, each lane count), at most 108.4 ns
     - 0, at most 107.7 ns
   * - register access answered OKAY, single and back to back (event
       bench, reads and writes of ``BIN_COUNT`` and ``FRAME_COUNT``, no cell
       delays)
     - 6 and 7 to 8 ``fabric_clk`` edges
     - the same

Open items
----------

* ``ID`` reads as in release 2.1, so software cannot tell the two apart.
  Sign-off's bench, which is locked, reads ``ID`` as 0x53484220.
* The event bench runs in sign-off's mutant and coverage checks but not in a
  release run, where sign-off counts the design's own bench alone. The
  project's own steps run it in every ``make signoff``.
* The latency bound of an error that waits for a pending flip, and the
  reset windows, rest on the derivation and the review's simulation. The
  event bench times the first error of each burst, without cell delays.
* Release 2.1's open items stand.

Release 2.1
===========

Release 2.1 is a new base with the function, registers, frame time,
outline and pins of release 2.0, and 22% less power at the sustained
workload: 22.8 mW at 118 MHz and 24.9 mW at 130 MHz, against 29.3 and 31.8
mW. It was laid out again from synthesis and signed off at both grades with
new scan patterns. Every mask is new. ``ID`` still reads 0x53484220, since
the function and registers are release 2.0's.

What changed since release 2.0, and why
---------------------------------------

* **Power breakdown.** ``scripts/power_breakdown.py`` splits sign-off's
  power analysis by group, unit, tree level and clock gate, with each
  gate's enable ratio in the workload. On release 2.0 it showed the two
  coefficient SRAMs at 5.24 mW, because steering read the same 16 words of
  a group again for each of its 512 directions. The specification's Power
  section gives the breakdown and the plan.
* **Coefficient file.** Each lane keeps the 16 coefficients of the group
  being steered in a file of 16 words, each word behind its own clock gate.
  Direction 0 of a group reads the banks and writes the file, and the other
  511 directions read the file. Bank reads fall from 33,024 to 320 a frame.
  Results and the cycle schedule are unchanged.
* **Spare flops.** Each spare group gains a clock gate for its two flops,
  opened by the synchronized core reset and by ``scan_en``, so unused spare
  flops no longer toggle with the clock. A change that uses a spare flop
  ties the gate open in metal.
* **Review.** An independent review of the plan gave eight findings (P-1 to
  P-8), two of them major (where the file's select comes from, and spare
  flops left unclocked by a gate tied closed), all fixed. The memory test's
  review findings are now B-1 to B-11, so that no id is used twice.
* **Verification.** Release 2.0's bench is kept unchanged and passes at both
  lane counts and grades with identical logs. A new bench file holds the
  file's and the coefficient reads' rules, and ``make power-rules-negative``
  shows each rule failing on a broken copy of the RTL, one of them the
  mutant that sign-off's bench lets survive.
* **Flow.** The placement density follows the larger netlist (0.70), and
  the slew margin on extracted wires is 35%.
* **IR drop.** The specification now says why the memory test's drop is
  below the workload's: the worst node is a rail's via stack in the
  standard cells in every run, and sign-off's analysis does include the
  macros' current.

Figures
-------

The layout's figures are from record run R26, the memory-test power and the
test figures from release run R27 at 44318f2. Release run R28 at 3950aec
repeats both.

.. list-table::
   :header-rows: 1

   * - item
     - 118 MHz
     - 130 MHz
   * - power at the sustained workload, memory test idle (2.0: 29.3 / 31.8)
     - 22.8 mW
     - 24.9 mW
   * - power by group: clock network, registers, combinational, macros
     - 5.03, 10.20, 7.31, 0.27 mW
     - 5.52, 11.12, 7.94, 0.28 mW
   * - static IR drop at the workload
     - 0.12%
     - 0.13%
   * - power during the memory test (2.0: 45.7 / 50.3)
     - 45.5 mW (macros 26.9 mW)
     - 50.1 mW (macros 29.7 mW)
   * - static IR drop during the memory test
     - 0.18%
     - 0.20%
   * - setup slack of every mode (slow), hold slack (fast)
     - +1.113 ns, +0.127 ns
     - +0.331 ns, +0.127 ns
   * - cells synthesized, registers
     - 39,180, 7,946 (2.0: 34,914, 5,867)
     - the same
   * - utilization of the L-shaped core (project's script)
     - 70.64% routed without fill, 69.45% without spares (2.0: 62.38%)
     - the same
   * - spare cells
     - 65 groups, 1,820 cells, none used; farthest register 133.9 um
     - the same
   * - chains
     - 123 ``fabric_clk`` flops, 1,136 ``core_clk`` flops in chains 1 to 6
       and 1,137 in chain 7
     - the same
   * - test coverage, collapsed and uncollapsed
     - 98.42%, 98.54% (lanes 98.81% to 99.19%, ``u_mbist`` 98.48%)
     - the same patterns
   * - fault coverage, collapsed and uncollapsed
     - 92.47%, 93.15%
     - the same
   * - patterns, test time at 25 MHz
     - the chain test and 1,511 capture patterns (234 memory captures),
       69.020 ms (2.0: 51.430 ms)
     - the same
   * - patterns in gate-level simulation
     - 11,394,954 bits of 1,512 patterns loaded directly and 212,403 bits
       of 27 patterns through the chains: 0 mismatches; 58 of 58 sampled
       detections and 8 of 8 chain-test detections confirmed
     - the same
   * - capture mode, ``scan_en`` tree
     - setup +12.029 ns (slow), hold +0.127 ns (fast); ``scan_en`` +9.920 ns
       at 8,350 endpoints
     - the same

Open items
----------

* Six mutants survive sign-off's bench. The new one (every direction reads
  the banks) and the map sum gate's enable are caught by the project's
  rules, and so is lane 3's ``product_valid`` reset value, as before. Two
  memory-test mutants are caught by the fault-model run and probes, and the
  read enable without the write term by the pin probe.
* The clock network did not get smaller (5.03 mW). The sequencer's control
  registers, most of which change in fewer than one cycle in ten, and a
  tree with fewer levels were weighed and left for a later base.
* The memory test detects no retention, deceptive read destructive, linked
  or neighbourhood pattern sensitive faults.
* No transition-fault or at-speed patterns. ``fabric_rst_n`` and
  ``test_mode`` are held high in test.
* The release run leaves out the kit's extra DRC rules. They ran clean on
  the same layout in R26.
* The hand-off views' limits stand as in release 1.4.

Release 2.0
===========

Release 2.0 is a new base. Every SRAM can now be tested by the block itself:
a memory built-in self-test runs March C- over seven data backgrounds and a
bit-write mask element on all seven SRAMs at once, at the functional clock,
started and read by the host over AHB-Lite. The block was laid out again
from synthesis inside release 1.0's outline, with release 1.0's pins, and
signed off at both grades with new scan patterns. Every mask is new. ``ID``
reads 0x53484220, the first revision of base 0x20.

What changed since release 1.4, and why
---------------------------------------

* **Memory test.** Release 1.4 could not test its SRAMs, and four of them
  had no path from the host (design review T-2). The specification's Memory
  test section gives the algorithm, the faults it detects and those it does
  not, its length (38,922 cycles, 329.8 us at 118 MHz and 299.4 us at 130
  MHz) and how the macros are reached. A controller in the hub drives one
  repeater stage each way to a collar beside each macro. The collar drives
  the macro's own BIST port, so the functional paths and the stall net keep
  their timing, and compares the read data at the macro's pin edge.
* **Registers.** ``MBIST_CTRL`` (0x0C0), ``MBIST_STATUS`` (0x0C4) and
  ``MBIST_RESULT[k]`` (0x0E0 + 4k) start the test and give a pass or fail
  for each SRAM, the SRAM that failed first and the first failing word,
  background, element and bit of each. The interface description gives the
  outcome of a start during a frame or a reset, of host accesses and
  spectra during the test, and of a reset of either domain in mid-test.
* **Shift.** ``A_BIST_EN`` is high and ``A_BIST_MEN`` low while ``scan_en``
  is high, so no SRAM is enabled in shift, whatever the functional enables
  do. In capture the collar's select holds its loaded value.
* **Review.** An independent review of the plan gave eleven findings (B-1 to
  B-11), three of them major, all fixed before the RTL. They are in the
  design review with their covering tests.
* **Verification.** The bench gains the memory-test runs: a fault-free test
  after the collision run among sign-off's twelve, and in the project's own
  bench the test's collisions, resets at the minimum length and in mid-test,
  its power window, and a second build with an SRAM fault model that injects
  every claimed fault class into every SRAM by a fixed seed. The model gains
  the registers and the algorithm.
* **New base.** Synthesis, placement, clock tree, routing and GDS run again
  inside release 1.0's frozen boundary. Spares are inserted again by the 150
  um rule, and their revision ties start from 0x20. The clock tree step puts
  each macro's ``A_BIST_CLK`` on the buffer of its ``A_CLK``.
* **Scan test.** The pattern generator models the macros' port select in
  memory captures. Patterns, pattern checks and the STIL hand-off are made
  again on the new final netlist.
* **Metal-only change of release 1.3.** ``IRQ_STATUS.MISSED`` is now part of
  the RTL and the base, and the change's scripts left the make files.
  Releases 1.2 to 1.4 stay buildable from their commits.

Figures
-------

The layout's figures are from record run R23, the memory-test power and the
test figures from release run R24 at 62fb482. Release run R25 at aa63e06
repeats both.

.. list-table::
   :header-rows: 1

   * - item
     - 118 MHz
     - 130 MHz
   * - setup slack of every mode (slow), hold slack (fast)
     - +1.042 ns, +0.139 ns
     - +0.260 ns, +0.139 ns
   * - cells synthesized, against the estimate of 32,000
     - 34,914 (29,811 in release 1.2)
     - the same
   * - utilization of the L-shaped core (project's script)
     - 62.38%, 61.42% without spares
     - the same
   * - power at the sustained workload, memory test idle
     - 29.3 mW
     - 31.8 mW
   * - static IR drop at the workload
     - 0.20%
     - 0.21%
   * - memory test time
     - 38,922 cycles, 329.8 us
     - 38,922 cycles, 299.4 us
   * - power during the memory test (typical corner)
     - 45.7 mW (macros 26.9 mW)
     - 50.3 mW (macros 29.7 mW)
   * - static IR drop during the memory test
     - 0.18%
     - 0.20%
   * - injected SRAM faults found (fault-model bench)
     - 84 of 84 claimed faults at the predicted SRAM, word and bit; 3 of 7
       unclaimed read-disturb faults
     - the same
   * - chains
     - 121 ``fabric_clk`` flops, 837 ``core_clk`` flops in chains 1 to 6
       and 838 in chain 7
     - the same
   * - test coverage, collapsed and uncollapsed
     - 98.40%, 98.52% (``u_mbist`` 99.31%, repeaters 96.72% to 99.67%)
     - the same patterns
   * - fault coverage, collapsed and uncollapsed
     - 92.78%, 93.49%
     - the same
   * - patterns, test time at 25 MHz
     - the chain test and 1,526 capture patterns (239 memory captures),
       51.430 ms
     - the same
   * - patterns in gate-level simulation
     - 8,273,669 bits of 1,527 patterns loaded directly and 151,540 bits of 27 patterns through the chains: 0 mismatches; 56 of 56 sampled detections and 8 of 8 chain-test detections confirmed
     - the same
   * - capture mode, ``scan_en`` tree
     - setup +11.973 ns (slow), hold +0.139 ns (fast); ``scan_en`` +9.698 ns
     - the same
   * - spare cells
     - 57 groups, 1,539 cells, none used
     - the same

Open items
----------

* The memory test detects no retention, deceptive read destructive, linked
  or neighbourhood pattern sensitive faults.
* Five mutants survive sign-off's bench, three of them in the memory test's
  logic. Two change nothing at the ports with fault-free SRAMs and are
  caught by the project's fault-model run and probes. The third (a read
  enable also high on a write) is caught by the project's pin probe.
* The collars sit inside the SRAM wrapper units of the coverage report, whose
  test coverage is 94.44% to 96.96%.
* No transition-fault or at-speed patterns. ``fabric_rst_n`` and
  ``test_mode`` are held high in test.
* The release run leaves out the kit's extra DRC rules. They ran clean on
  the same layout in R23.
* The hand-off views' limits stand as in release 1.4.

Release 1.4
===========

Release 1.4 is release 1.3's layout with its manufacturing test. No layer,
cell or wire changed: the final DEF hashes as release run R18's did, and
``ID`` still reads 0x53484202. What is new is the test that a chip team
needs to take a full-scan block into production, and the sign-off of the
mode in which it captures.

What changed since release 1.3, and why
---------------------------------------

* **Test procedure.** The specification's Test section now gives the whole
  procedure: ``test_mode`` and ``fabric_rst_n`` high throughout, 40 ns
  vectors with inputs at 0 ns, strobes at 15 ns and pulses from 20 to 30 ns,
  a settle vector before every shift and capture, one clock per capture so
  that no path between the clocks races, the clock gates by their enables,
  and the SRAMs as black boxes except in memory captures, where two to four
  ``core_clk`` pulses write a word, read it back and capture it.
* **Capture mode in sign-off.** ``constraints/capture.sdc`` joins both
  configurations beside ``func`` and ``shift``, with the tester timing of
  the procedure. Its only exception is the hold check between the clocks,
  since one clock pulses per capture. ``core_rst_n`` is timed against both
  clocks there, because with ``test_mode`` high it reaches the fabric side's
  synchronizer too. The shift SDC took the same tester timing (scan inputs
  20 ns after an edge, outputs 5 ns before the next).
* **Pattern generator.** ``atpg/`` reads the final netlist and the kit's
  Liberty functions, traces the chains, lists and collapses the stuck-at
  faults of every cell pin and port, simulates the chain test in shift
  through the clock network, and generates capture patterns by random
  simulation and a SAT solver, with fault dropping and compaction. An
  untestable class needs a proof: a tie constant, a structural trace or the
  solver's unsatisfiable result. Its self-tests on small netlists run in CI.
* **Checks outside the generator.** The gate-level simulation of the final
  netlist applies every pattern with the scan cells loaded and unloaded
  directly, 27 patterns through the chains at the test timing, and forces a
  sample of detected faults at the bit that the generator names. The STIL
  is read back by the project's own reader. ``scan_en``'s tree is timed by a
  project script, and the final DEF is held to release 1.3's hash.
* **Hand-off.** ``make handoff`` adds ``marsabit_shb_patterns.stil``,
  ``marsabit_shb_scan_chains.rst``, ``marsabit_shb_coverage.rpt``,
  ``marsabit_shb_faults.txt`` and ``marsabit_shb_capture.sdc`` with its
  resolved copy. The integration notes say how the chip drives the test
  ports.
* **Review.** The test plan was reviewed before the patterns were made. The
  ten findings (T-1 to T-10) and what followed are in the design review.

Coverage attempts
-----------------

Each row is a run of the pattern generator on release 1.3's final netlist,
recorded in run R20.

.. list-table::
   :header-rows: 1

   * - attempt
     - test coverage, collapsed and uncollapsed
     - what it added
   * - single-pulse captures, random and SAT patterns, chain test from an
       all-unknown start
     - 90.04%, 90.71%
     - the first complete run; stuck clocks stayed unknown in the chain test
   * - unknowns named by their start value in the chain test
     - 96.37%, 96.39%
     - every clock-network fault detected by the constant-unload argument
   * - memory captures of two to four pulses through the SRAM model
     - 97.87%, 98.14%
     - 2,789 faults in front of the SRAMs
   * - the chain test's unload with pattern 1's load shifted in, as the
       tester does, in place of unknowns
     - 98.04%, 98.29%
     - 308 faults of the scan enables and their tree

Figures
-------

The test figures are from run R20 (the pattern generator, the pattern checks
and the hand-off in the working tree on release 1.3's layout), which the
release run R21 repeats. The timing of the capture mode is from sign-off's
timing checks of both grades at commit 44f25be.

.. list-table::
   :header-rows: 1

   * - item
     - 118 MHz
     - 130 MHz
   * - capture mode, setup and hold
     - setup +13.421 ns (slow), hold +0.372 ns (slow), +0.141 ns (fast)
     - the same
   * - setup slack of every mode, hold slack (fast)
     - +1.233 ns, +0.141 ns
     - +0.451 ns, +0.141 ns
   * - ``scan_en`` tree to 4,739 ``SCE`` pins (project's script, slow)
     - +11.837 ns before the next pulse
     - the same
   * - test coverage, collapsed and uncollapsed
     - 98.04%, 98.29%
     - the same patterns
   * - fault coverage, collapsed and uncollapsed
     - 92.10%, 92.97%
     - the same
   * - test coverage by domain (collapsed)
     - ``core_clk`` 98.06%, ``fabric_clk`` 95.78%, both 96.57%
     - the same
   * - collapsed faults by class
     - DS 143,610, DC 38,614, UT 9,684, UU 2,089, UR 215, AU 3,649, PD 0,
       ND 2, of 197,863 (262,726 uncollapsed)
     - the same
   * - patterns
     - the chain test, 881 single-pulse ``core_clk`` and 65 ``fabric_clk``
       captures, 33 memory captures of three pulses and 157 of four
     - the same
   * - test time at 25 MHz
     - 1,138 load_unload operations and 2,809 capture vectors, 29.473 ms
     - the same
   * - patterns in gate-level simulation
     - 4,959,582 bits of 1,137 patterns loaded directly and 121,195 bits of
       27 patterns through the chains, 0 mismatches; 52 of 52 sampled
       detections and 8 of 8 chain-test detections confirmed
     - the same
   * - pattern generator's run time
     - 487 s at four threads, the same outputs byte for byte in each run
     - the same

Open items
----------

* The coverage of some parts stays below the block's: ``fabric_clk``
  95.78%, the logic in front of each SRAM 45% to 63%, the ``scan_en`` tree
  and the scan path's hold buffers 89.10%. Of the 3,649 ATPG-untestable
  faults, 1,820 are stuck-at-0 on a flop's ``SCE``, which acts in shift
  only and which the chain test leaves unknown, and 1,744 lie in front of
  the SRAMs (945 proved to have no memory capture of two to four pulses). A
  test-mode path around the SRAMs in a later base would recover most of
  those.
* The SRAMs are not tested by the patterns. The chip's memory test is open,
  and four of the seven SRAMs have no path for one in this layout (design
  review T-2).
* No transition-fault or at-speed patterns. The 130 MHz grade is screened
  with slow stuck-at patterns only.
* ``fabric_rst_n`` and ``test_mode`` are held high in test, which leaves 85
  faults ATPG-untestable.
* 11,785 chain-test detections rest on the generator's constant-unload
  argument, which the gate-level check confirms on a sample only. The
  gate-level samples are small (52 detected and 8 chain-test faults), and the
  patterns are simulated without delays.
* The open items of release 1.3 stand, except that the two bench cases that
  release 1.3's bench lacked are part of this release's.

Release 1.3
===========

Release 1.3 is the first metal-only revision of release 1.2. It adds a
sticky status bit, ``IRQ_STATUS.MISSED``, built from spare cells of release
1.2's routed layout, and sets the revision field to 0x02, so ``ID`` reads
0x53484202. Every layer below Metal1, every cell and its place, the fill,
the pins and the outline are release 1.2's. A chip team that has the 1.2
base layers orders new masks for Metal1 to Metal5 and Via1 to Via4 only.

What changed since release 1.2, and why
---------------------------------------

* **MISSED.** The host could not tell from ``IRQ_STATUS`` that it had let a
  map go. A frame-done event that arrives while ``FRAME`` is still set now
  sets bit 2, which stays set until the host writes 1 to it and clears with
  ``fabric_rst_n``. It raises no interrupt and no port changed. The
  interface gives the collisions and the host procedure: clear ``FRAME``
  alone, and ``MISSED`` only after a read that shows ``FRAME`` clear.
* **RTL.** ``shb_ahb_slave`` holds the new register and read bit, and
  ``shb_regs`` the revision 0x02. ``eco/missed_map.patch`` is the whole RTL
  change from release 1.2, and ``make eco-patch-check`` holds this tree to it.
* **Metal-only change as a stage.** ``eco/eco.mk`` rebuilds release 1.2 from
  commit 373f67b in a work tree and requires its final DEF to hash as release
  run R16's. ``eco/missed_map.tcl`` reads that database, finds the base nets
  and the spare group by query, rewires eight gates and a flop of
  ``spare_fabric_01`` and revision bits 0 and 1, routes the 28 touched nets
  again and writes the final database, DEF, netlist and parasitics. No cell
  is added, removed, moved or resized. The specification's missed-map
  section gives the plan.
* **Sign-off of the changed layout.** Both configurations compare the final
  layout with release 1.2's DEF and keep its base layers, pins, pin order
  and outline, with goals of zero added, removed, resized and moved cells, and
  a fault that moves a spare cell by a site. Equivalence compares the layout
  with the netlist synthesized from the new RTL.
* **Own checks.** The comparison of every GDS layer below Metal1 with
  release 1.2's GDS, with its negative run. The spare check marks the used
  cells, requires revision 0x02 and holds the unused cells to the 150 um
  reach. The hand-off adds a mask change list.
* **Review.** The plan was reviewed before sign-off. The six findings (M-1 to
  M-6) and their fixes are in the design review.
* **Spare power.** Release 1.2's notes gave the spares 0.58 mW at 130 MHz,
  the spare instances alone. Against release 1.1 they cost 1.2 mW at 130 MHz
  (29.6 to 30.8 mW) and 1.1 mW at 118 MHz, almost all of it the clock pins of
  the 106 spare flops and their share of the tree.

Figures
-------

From the record run R17 (``make signoff SIGNOFF_FLAGS=--record`` in a fresh
clone at commit 53ad105 with an empty build folder). The release run R18, a
fresh clone at 59343da with the release bars, gave ``SIGNOFF PASS`` with 32
checks at each grade, the project's 17 checks, and ``make handoff`` and
``make handoff-check`` passed, with the same figures.

.. list-table::
   :header-rows: 1

   * - item
     - 118 MHz
     - 130 MHz
   * - sign-off
     - ``SIGNOFF PASS marsabit_shb: 31 passed``
     - ``SIGNOFF PASS marsabit_shb_130mhz: 31 passed``
   * - frozen figures
     - 0 cells added, removed, resized or moved, 30 nets rerouted
     - the same
   * - layers changed
     - Metal1 to Metal5, Via1 to Via4; every layer below Metal1 and TopVia1
       to TopMetal1 unchanged
     - the same layout
   * - setup slack, every mode, slow corner with 5% OCV
     - +1.233 ns
     - +0.451 ns
   * - hold slack, fast corner
     - +0.141 ns
     - the same
   * - new paths, worst setup and hold (change's own timing)
     - setup +7.820 ns (slow), hold +0.227 ns into ``ahb_rdata[2]`` and
       +0.249 ns into ``MISSED`` (fast)
     - the same (``fabric_clk`` paths)
   * - frame time, sustained workload, four lanes
     - 36,802 cycles, 311.9 us
     - 36,620 cycles, 281.7 us
   * - power at the workload, static IR drop
     - 28.4 mW, 0.14%
     - 30.8 mW, 0.15%
   * - spare cells used, farthest register from an unused cell
     - 9 of 1,431, 132.0 um (``core_clk``), 129.5 um (``fabric_clk``)
     - the same layout
   * - DRC, LVS, antennas
     - clean, the kit's extra rules included
     - the same

Open items
----------

* The change needs nine new masks. The router takes Metal1 to Metal5, and
  neither limiting the change's global routes to Metal1 to Metal3 nor
  limiting the detailed router held Metal4 and Metal5. Holding them would
  need the other nets kept as fixed shapes while the change is routed, which
  was not done.
* ``MISSED`` is one sticky bit: it does not count missed periods, and a
  write of 1 to ``FRAME`` that meets the event exactly sets it although no map
  was lost.
* No bench run of this release aims a frame-done event into the three
  ``fabric_clk`` cycles after a fabric reset, where the crossing drops it,
  nor at a write of 0x4 with ``FRAME`` clear (the model's collision table
  holds that case). Commit d11de7a, after the release, adds both to the
  ``irq`` run without changing the design.
* The spares cost 1.2 mW at 130 MHz. A later base could put the spare flops
  behind a clock gate whose enable a metal change sets, which would take
  their clock pins and most of that cost off the tree.
* The open items of release 1.2 stand: the two mutant survivors, the 287
  compare points of the RTL check left to random simulation, the spare
  scripts needing the flow's own tool, the frozen check's reach (die and
  core boxes and pins, not the L corners or supply pins), the view limits,
  the release run without the extra DRC rules, and gate-level simulation
  without delays or scan capture.

Release 1.2
===========

Release 1.2 is the base layout on which a later logic fix can be made in
metal and via layers alone. It adds 53 groups of spare cells and a revision
field that metal wiring sets, and keeps release 1.0's outline, pins, macro
places and power grid. Both speed grades are signed off on the one layout.
What the ports show is unchanged: ``ID`` reads 0x53484201, and the frame
times are those of release 1.1.

What changed since release 1.1, and why
---------------------------------------

* **Spare cells.** A fix found after the base layers are made would
  otherwise need every mask again. Each group holds two scan flops, four
  NAND2, four NOR2, an AND2, an OR2, two inverters, two MUX2, two XOR2, an
  AOI21, an OAI21 and a buffer, with their inputs on six tie cells (27 cells,
  354 um2). The placement step inserts the groups by query after the
  timing-driven placement, so that every register lies within 150 um of a
  group of its own clock. The flops are on their clock's tree and on the scan
  chains from the start, and the combinational spares are held through
  repair and routing. The specification's floorplan section gives the plan.
* **Count.** The 150 um rule sets the count at 53 groups, 3.8% of the cells,
  not the 2% first estimated: at 2% the block would hold about 26 groups,
  and the greedy cover of release 1.1's registers took 52.
* **Revision field.** ``ID`` bits 7:0 come from eight driver cells behind
  ``shb_revision``, each beside a tie-high and a tie-low cell. A trial change
  on a copy of the final database flipped bit 1 in Metal1 to Metal3 with
  every lower layer unchanged, and read 0x03.
* **Checks.** The spare check reads the final DEF, lists every spare cell for
  the hand-off, and fails on a missing group or cell, an untied input, a
  spare that drives a load, a flop off its clock or a register beyond reach.
  The clock report gives the spare flops apart from the registers.
* **Framing run.** The bench's framing run aims each error from the stall
  latency of the earlier read nearest in clock phase, since the crossing
  varies the latency by a cycle with the phase. ``make framing-seeds`` now
  passes all 48 runs (R14), which closes R13's listed miss.
* **Review.** The plan was reviewed before the flow change landed. The nine
  findings (S-1 to S-9) and their fixes are in the design review.

Figures
-------

From the record run R15 (``make signoff SIGNOFF_FLAGS=--record`` in a fresh
clone at commit d83950f, whose design and layout the release commit 373f67b
keeps). The release run R16, a fresh clone at 373f67b with the release bars,
gave ``SIGNOFF PASS`` with 32 checks for each grade, every recorded figure
equal to these and 16 of 16 own checks, and ``make handoff`` and ``make
handoff-check`` passed after it.

.. list-table::
   :header-rows: 1

   * - item
     - 118 MHz
     - 130 MHz
   * - sign-off
     - ``SIGNOFF PASS marsabit_shb: 31 passed``
     - ``SIGNOFF PASS marsabit_shb_130mhz: 31 passed``
   * - setup slack, every mode, slow corner with 5% OCV
     - +1.233 ns
     - +0.451 ns
   * - hold slack, fast and slow corners
     - +0.141 ns and +0.372 ns
     - the same
   * - frame time, sustained workload, four lanes (limit 42,000 cycles)
     - 36,802 cycles, 311.9 us
     - 36,620 cycles, 281.7 us
   * - power at the workload, static IR drop
     - 28.4 mW, 0.14%
     - 30.8 mW (spares 1.2 mW against release 1.1, 0.58 mW of it in the
       spare cells), 0.15%
   * - spare groups, cells, farthest register
     - 53 (50 ``core_clk``, 3 ``fabric_clk``), 1,431 cells, 132.0 um
     - the same layout
   * - cells, utilization of the L-shaped core
     - 29,811 synthesized, 37,441 routed (36,010 without spares), 56.02%
       routed (55.13% without spares)
     - the same layout
   * - outline, pins
     - release 1.0's, frozen check 0 changes
     - the same
   * - DRC, LVS, antennas
     - clean, the kit's extra rules included
     - the same
   * - mutants, coverage
     - 29 of 30 (19 of 20 in control logic), 99.7% of lines, 99.5% of
       branches
     - the same

Open items
----------

* The two mutant survivors of release 1.0 remain (lane 3's
  ``product_valid`` reset value and the map sum register's clock-gate
  enable). The clock-gating rules catch both in the project's benches only.
* Sign-off's RTL check leaves 287 compare points in the lanes' product
  registers to random simulation.
* The trial metal-only change was checked by the router, the base-layer
  comparison and the spare check, not by DRC and LVS.
* The spare scripts ran only in the flow's own tool. Under OpenROAD a
  utilization helper that they share with the floorplan check stops.
* The spares cost 1.2 mW at 130 MHz against release 1.1 (0.58 mW in the
  spare cells, the rest their share of the clock tree).
* The frozen check holds the die and core boxes and the pins, not the L
  polygon's corners nor the supply pins.
* The view limits of release 1.0 stand (no OCV in the arcs, SPEFs scaled
  from one extraction, no set_max_delay exceptions in the views).
* The release run leaves out the kit's extra DRC rules, as the sign-off
  command does above 10,000 cells; they ran clean in R15.
* Gate-level simulation runs without delays, and capture mode of scan is
  not simulated.

Release 1.1
===========

Release 1.1 adds a 130 MHz speed grade to the block. The SoC's frame rate
follows the core clock, so at 130 MHz the block gives about 10% more frames a
second (281.7 us a frame against 311.9 us at 118 MHz) with no change to the
chip floorplan: the die, the core, the notch, the macro places, every pin and
the power feed points are those of release 1.0. One layout is signed off at
both grades, and the 118 MHz targets of the specification are unchanged and
stay signed off.

What changed since release 1.0, and why
---------------------------------------

Run R10 timed release 1.0 at 130 MHz and grouped the failing endpoints by
class: the sequencer's steering flag driving the operand selects of all four
lanes across the lower half of the L (-0.639 ns), the lanes' rounding path
from the accumulator to the selects, the core reset synchronizer's last
stage to ``spec_ready``, and the sequencer's rounding shift to the lanes'
selects. The same flag had set release 1.0's 118 MHz margin, which followed
placement (+0.657 ns in R6, +0.143 ns in R8). Each class was fixed where it
starts:

* **Mode flags.** Each lane holds its own registered copy of the steering
  flag and the rounding shift, loaded from the sequencer's next-state values,
  so that each copy sits with its lane and equals the sequencer's flag in
  every cycle. Synthesis keeps the copies (its register policy keeps equal
  registers). The stall is still decided in one register, and the broadcast
  operand keeps its one-cycle latency to all four lanes.
* **Rounding.** The finished sum is also written to the lane's round operand
  register in the same edge as its accumulator, and rounding starts from that
  register instead of a four-way select of the accumulators. Latency and
  results are unchanged.
* **spec_ready.** The core reset synchronizer's third stage is doubled, and
  ``spec_ready`` takes its own copy, with no test-mode bypass (a bypass put
  959 unlisted crossings from ``core_rst_n`` into the stream input).
* **Layout.** After extraction the flow repairs setup once more with a 0.1 ns
  margin on wires scaled per corner as sign-off scales them, before hold
  repair. Macro places did not change.
* **Constraints.** The functional SDC takes the ``core_clk`` period as a
  parameter, and the crossing and reset maximum delays follow it. Each grade
  has its own sign-off configuration; the implementation sections are one
  shared file, and the 130 MHz limits are written by a script from the locked
  118 MHz limits, differing only in the functional period.
* **Frozen boundary.** Sign-off compares the layout with release 1.0's die,
  rows and pins, a view generated from release 1.0's final DEF by a committed
  script. Moving one pin by one track fails that check.
* **Hand-off.** The functional SDC is delivered for each grade. One set of
  Liberty views and SPEFs serves both grades, since their arcs do not depend
  on the period; ``make handoff-check`` writes the views again at 130 MHz and
  holds the port budgets at both grades.

The specification's pipeline, reset, floorplan and timing budget sections and
the units document say what moved between stages and why.

Figures
-------

From run R11 (``make signoff SIGNOFF_FLAGS=--record`` in a fresh clone at
commit 9a2fb02). The release run R12, a fresh clone at commit 56784eb with
the release bars, gave ``SIGNOFF PASS`` with 32 checks for each grade, every
recorded figure equal to these, and ``make handoff`` and ``make
handoff-check`` passed after it.

.. list-table::
   :header-rows: 1

   * - item
     - 118 MHz
     - 130 MHz
   * - sign-off
     - ``SIGNOFF PASS marsabit_shb: 31 passed``
     - ``SIGNOFF PASS marsabit_shb_130mhz: 31 passed``
   * - setup slack, every mode, slow corner with 5% OCV
     - +1.124 ns
     - +0.342 ns
   * - hold slack, slow and fast corners
     - +0.398 ns and +0.142 ns
     - the same
   * - frame time, sustained workload, four lanes (limit 42,000 cycles)
     - 36,802 cycles, 311.9 us
     - 36,620 cycles, 281.7 us
   * - power at the workload, static IR drop
     - 27.3 mW, 0.13% (VDD) and 0.10% (VSS)
     - 29.6 mW, 0.14% (VDD) and 0.11% (VSS)
   * - cells, utilization of the L-shaped core
     - 29,746 synthesized, 35,555 routed, 54.86% routed without fill
     - the same layout
   * - outline, pins
     - release 1.0's, frozen check 0 changes
     - the same
   * - DRC, LVS, antennas
     - clean, the kit's extra rules included (862 rules)
     - the same
   * - mutants, coverage
     - 29 of 30 (19 of 20 in control logic), 99.7% of lines, 99.5% of
       branches
     - the same

Open items
----------

* The two mutant survivors of release 1.0 remain: lane 3's
  ``product_valid`` reset value and the map sum register's clock-gate
  enable. No port shows them; the clock-gating rules catch both in the
  project's own benches only.
* Sign-off's RTL check leaves 287 of 15,259 compare points, in the lanes'
  product registers, to random simulation rather than proof.
* The frozen check holds the die and core boxes and the pins, not the L
  polygon's corners nor the supply pins; the project's floorplan check holds
  the L.
* The view limits of release 1.0 stand (no OCV in the arcs, SPEFs scaled from
  one extraction, no set_max_delay exceptions in the views).
* Found after the release run (R13): the project's bench at two lanes at
  130 MHz fails its framing run at seed 1, whose aim put one error into a
  stall cycle where it asks for two; every error was answered correctly. The
  same shortfall shows at some seeds at both grades and lane counts, on
  release 1.0's RTL too, since the aim uses a stall latency that the clock
  crossing varies by a cycle. The bench is locked; ``make signoff`` lists this
  check as failed.
* The release run leaves out the kit's extra DRC rules, as the sign-off
  command does above 10,000 cells; they ran clean in R11.
* Gate-level simulation runs without delays, and capture mode of scan is not
  simulated.

Release 1.0
===========

Release 1.0 of Marsabit-SHB is the block signed off at the frozen outline,
with an L-shaped abstract that the SoC floorplan takes with the FFT block in
the notch. It is commit 925477a; the repository carries no tags, so each
release is named by its commit. The release run R9 rebuilt it from a fresh
clone at commit 925477a and ran ``make signoff`` with the sign-off command's
release bars (``SIGNOFF PASS marsabit_shb: 30 passed``, its figures equal to
the record of R8, and the project's own checks 10 passed, 0 failed), then
``make handoff`` and ``make handoff-check``, which passed.

Delivered views
---------------

``make handoff`` writes these into ``build/handoff`` from the signed-off
database:

.. list-table::
   :header-rows: 1

   * - view
     - file
   * - layout
     - ``marsabit_shb.gds``, merged with the kit's cells and SRAMs
   * - abstract
     - ``marsabit_shb.lef``, the L on the OVERLAP layer, obstructions over
       the L alone up to TopMetal1, pins open from their edge
   * - timing
     - ``marsabit_shb_slow_1p08V_125C.lib``, ``marsabit_shb_fast_1p32V_m40C.lib``
   * - netlist
     - ``marsabit_shb.v``
   * - parasitics
     - ``marsabit_shb_slow_1p08V_125C.spef``, ``marsabit_shb_fast_1p32V_m40C.spef``
   * - constraints
     - ``marsabit_shb_func.sdc``, ``marsabit_shb_shift.sdc`` and their
       resolved copies

The integration notes give the outline, the pin table, the abutment with the
FFT block, the power feed points, the clocks and resets, the constraints by
mode, the frame time and the limits of the timing views.

Figures
-------

.. list-table::
   :header-rows: 1

   * - item
     - result
   * - setup slack, every mode, slow corner with 5% OCV
     - +0.143 ns at 118 MHz
   * - hold slack, slow and fast corners
     - +0.370 ns and +0.130 ns
   * - frame time, sustained workload, four lanes
     - 36,802 core cycles (limit 42,000)
   * - outline
     - 1948.80 x 1353.24 um, notch 779.52 x 608.58 um, 2,637,194 um2
   * - cells, utilization of the L-shaped core
     - 29,893 synthesized, 35,590 placed, 54.14% routed without fill
   * - power at the workload, static IR drop
     - 27.9 mW, 0.12% (VDD) and 0.10% (VSS)
   * - DRC, LVS, antennas
     - clean, the kit's extra rules included in run R8
   * - mutants, coverage
     - 29 of 30 (19 of 20 in control logic), 99.7% of lines, 99.5% of
       branches

Open items
----------

* Two mutants survive sign-off's bench, lane 3's ``product_valid`` reset
  value and the map sum register clocked every cycle. No port shows them.
  The project's clock-gating rules catch both, but run only in the project's
  own benches.
* The Liberty views carry no OCV derate in their arcs and leave out the
  block's set_max_delay exceptions. Both SPEFs scale one nominal extraction
  (1.12 and 0.88 times its capacitance).
* The trial SoC floorplan uses a stand-in FFT abstract, routes with the same
  router that wrote our LEF, and has no chip power grid or timing.
* A release run leaves out the kit's extra DRC rules, as the sign-off command
  does above 10,000 cells. They ran clean in R8 on the same layout.
* Gate-level simulation runs without delays, and capture mode of scan is not
  simulated.
