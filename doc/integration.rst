Integration notes
=================

Marsabit-SHB is delivered as one flat hard macro. These notes cover what the
SoC floorplan, the chip's power grid and chip-level timing need from it. Port
behaviour and registers are in the interface document.

Outline and notch
-----------------

The block is L-shaped. The FFT block sits in the notch at the top right,
which takes 40% of the width and 45% of the height of the bounding box. The
outline was derived from 52% utilization of the netlist at the RTL freeze
(run R6). The floorplan settings now carry it as fixed numbers, and the
floorplan check holds every build to it:

.. list-table::
   :header-rows: 1

   * - item
     - value (um)
   * - bounding box
     - 1948.80 x 1353.24
   * - outline polygon, from the origin clockwise
     - (0, 0), (0, 1353.24), (1169.28, 1353.24), (1169.28, 744.66),
       (1948.80, 744.66), (1948.80, 0)
   * - notch, from its inner corner clockwise
     - (1169.28, 744.66), (1169.28, 1353.24), (1948.80, 1353.24),
       (1948.80, 744.66), 779.52 x 608.58
   * - core inside the die
     - 10.08 in x and 11.34 in y from every edge, the notch's too

Every corner lies on the 0.48 x 3.78 um site grid and on the tracks of Metal2
(0.48 um) and Metal3 (0.42 um) from the origin, so a neighbour placed at the
notch's inner corner keeps both grids.

Abstract
--------

The LEF gives the bounding box as the macro size and the L as a polygon on
the technology's OVERLAP layer. The placer's overlap check takes that polygon
as the block's shape, so another macro can abut the two inner edges of the
notch.

The obstructions cover the L alone, on every layer that the block draws on:
the base layers, Metal1 to TopMetal1 and the vias between them. The notch is
free on every layer, and TopVia2 and TopMetal2 are free over the whole block.
Each pin is left open in its own layer:

* A signal pin is open over its shape and the strip between it and the edge
  that it faces, grown by the layer's minimum spacing (0.21 um on Metal2 and
  Metal3). A chip wire of the pin's net reaches it in that layer from outside
  the edge, and no wire of another net fits into the opening.
* A supply strap is open over its shape grown by the TopMetal1 spacing
  (1.64 um). The chip reaches it from TopMetal2 through TopVia2.

The block's own wires near a pin stay hidden under the obstruction. The
hand-off flow stops if a wire, via or cell of another net of the block lies
inside an opening, because a chip wire there would break the spacing rules.

``make handoff-check`` reads the LEF back and fails if the OVERLAP outline is
not the die polygon, if an obstruction enters the notch, leaves the outline or
lies above TopMetal1, if a pin lies under an obstruction or has no free strip
to its edge, or if a layer is open away from its pins.

Pins
----

* The spectra stream (``spec_data``, ``spec_valid``, ``spec_last``,
  ``spec_ready``, 35 pins) sits on Metal3 on the notch's inner vertical edge,
  facing the FFT block, in the upper part of that edge. The pins end 0.21 um
  inside the edge (x = 1169.07 um).
* Everything else (AHB-Lite, interrupts, both clocks, both resets and the test
  ports, 112 pins) sits on Metal2 on the bottom edge, below the hub between
  the left and right halves of the block.
* The block routes signals on Metal1 to Metal5 only, and TopMetal2 is left to
  the chip.

The table below is generated from the hand-off LEF by ``make pin-table``, and
``make handoff-check`` fails while it differs from the LEF. Positions are the
pin centres in block coordinates, x along the bottom edge and y along the
notch edge.

.. include:: pin_table.rst

Abutment with the FFT block
---------------------------

The FFT block's outline is the notch, 779.52 x 608.58 um. Its lower-left
corner is placed on the notch's inner corner, at (1169.28, 744.66) from our
origin, so that it abuts both inner edges. Its 35 stream pins sit on Metal3
on its left edge, in the order and at the y positions of ours, and each stream
net is a straight Metal3 wire across the 0.21 um between the facing pins.

``make handoff-check`` proves this on a trial chip. It reads the technology
and cell LEFs, our LEF and a stand-in FFT abstract kept with the test cases,
and builds a die of 2044.80 x 1504.44 um with the block at (48.00, 113.40).
The FFT is placed in the notch, the 35 stream nets join the facing pins, and
the 112 bottom-edge pins go to chip pins on the die edge straight below. The
chip is routed globally and in detail, and the trial passes only with:

* no fault from the placement check on the two macros,
* no violation in the router's DRC report,
* every net's wire joining all of its pins.

``make handoff-check-negative`` runs the same trial twice more, and both runs
must fail: once with the rectangular abstract that we delivered before, whose
notch and pins are closed, and once with our LEF and the FFT moved one site
(0.48 um) into the L. Both fail the placement check, and the rectangular
abstract also leaves router violations at its closed pins.

Power
-----

The block's supply pins are its TopMetal1 vertical straps, VDD and VSS each
every 75 um, 5 um wide. The chip's TopMetal2 straps cross them and connect by
vias. The static IR-drop analysis assumes horizontal TopMetal2 straps every
75.6 um for each supply, VSS 37.8 um from VDD, and feeds the block's grid at
every crossing with a TopMetal1 strap of the same net (370 points on VDD and
388 on VSS). The requirement of 3% per rail is shared between the levels: we
take 1% for the block and leave 2% to the chip's grid. The block's own drop at
the sustained workload's 27.9 mW is 0.12% on VDD and 0.10% on VSS (run R8).
The feed points are generated from the routed grid into the sign-off
configuration by ``make power-sources``.

Release 2.1 lowers the block's power at the same function, frame time,
outline and pins. Sign-off's power analysis at the sustained workload
(typical corner, the same workload and window as before) gives:

.. list-table::
   :header-rows: 1

   * - figure
     - release 2.0 (run R25)
     - release 2.1 (runs R26 and R27)
   * - sustained workload, 118 MHz
     - 29.3 mW
     - 22.8 mW
   * - sustained workload, 130 MHz
     - 31.8 mW
     - 24.9 mW
   * - memory test, 118 MHz
     - 45.7 mW
     - 45.5 mW
   * - memory test, 130 MHz
     - 50.3 mW
     - 50.1 mW
   * - static IR drop at the workload, 118 / 130 MHz
     - 0.20% / 0.21%
     - 0.12% / 0.13%

For the chip team the power budget is what changes. Steering no longer
reads the two coefficient SRAMs in every cycle: each lane keeps a group's
16 coefficients in a register file, and the spare flops are clocked only in
reset and in shift. The block has about 2,050 more flops, so the scan chains
are longer and the test takes longer (see Manufacturing test). Ports,
registers, timing budgets, the LEF's outline, pins and obstructions, the
supply pins and the feed points are release 2.0's. Release 2.2 gives 22.8
and 24.8 mW at the workload and 45.4 and 50.0 mW during the memory test
(run R29).

Release 2.1 keeps ``ID`` at 0x53484220, because its function and registers
are release 2.0's, so software cannot tell the two bases apart. The chip
team tells them apart by the hand-off: the GDS and netlist hashes of the
release record, and the netlist's coefficient-file cells
(``g_lane[0].u_lane.u_file``), which release 2.0 does not have. A chip
carries one of the bases, and a metal-only revision of any reads
0x53484221. Release 2.2 is a new layout of release 2.1's design with the
error-event fix (see Interrupts), told apart from 2.1 by its hand-off hashes
and by the netlist's register ``u_cdc.error_pending``.

Clocks and resets
-----------------

.. list-table::
   :header-rows: 1

   * - port
     - requirement
   * - ``core_clk``
     - 118 MHz or 130 MHz by speed grade. Asynchronous to ``fabric_clk``
   * - ``fabric_clk``
     - 50 MHz, the AHB clock
   * - ``core_rst_n``
     - asynchronous, at least 80 ns with both clocks running
   * - ``fabric_rst_n``
     - the AHB reset, released synchronously to ``fabric_clk``, at least 80 ns
   * - ``scan_en``, ``test_mode``
     - tied low in functional operation. Scan shift runs both clocks at 25 MHz

Interrupts
----------

``irq_frame`` and ``irq_error`` are their ``IRQ_STATUS`` bits masked by
``IRQ_ENABLE`` and registered on ``fabric_clk``. A framing error or the
end of a period sets its bit within 6 ``fabric_clk`` cycles, and the output
rises one cycle later (interface, Registers). Framing errors within four
``core_clk`` cycles of an event share the next one, so software counts
errors from ``FRAME_COUNT.ERRORS`` and not from interrupts.

From release 2.2 every burst of framing errors raises ``irq_error``. In
releases 2.1 and earlier two errors one or two ``core_clk`` cycles apart
could cancel in the crossing and raise none, although ``FRAME_COUNT.ERRORS``
counted both. Release 2.2 reads the same ``ID`` as 2.1 (0x53484220), because
its registers are unchanged and the revision field counts metal-only
revisions of one base, so software cannot tell the two apart. On a chip that
may carry release 2.1, software that must see every framing error polls
``FRAME_COUNT.ERRORS`` as well.

Speed grades
------------

The block is signed off at two speed grades, which differ only in the period
of ``core_clk`` in functional mode. Both are the same layout, so the outline,
the pins and the power feed points are those of release 1.0.

.. list-table::
   :header-rows: 1

   * - grade
     - ``core_clk`` in ``func``
     - SDC of ``func``
     - SDC of ``shift``
     - timing views and SPEFs
   * - 118 MHz
     - 8.474 ns, 118 MHz
     - ``marsabit_shb_func_118mhz.sdc``,
       ``marsabit_shb_func_118mhz_resolved.sdc``
     - ``marsabit_shb_shift.sdc``,
       ``marsabit_shb_shift_resolved.sdc``
     - ``marsabit_shb_slow_1p08V_125C.lib`` and ``.spef``,
       ``marsabit_shb_fast_1p32V_m40C.lib`` and ``.spef``
   * - 130 MHz
     - 7.692 ns, 130 MHz
     - ``marsabit_shb_func_130mhz.sdc``,
       ``marsabit_shb_func_130mhz_resolved.sdc``
     - as at 118 MHz
     - as at 118 MHz

Scan shift runs both clocks at 40 ns in either grade, so one shift SDC serves
both. The functional SDC of the design takes the period from the environment
variable ``CORE_PERIOD_NS`` and stops without it. The delivered SDC of each
grade sets the period itself instead, so it reads the same in any session.
The arcs of the timing views do not depend on the ``core_clk`` period, so
one set of views serves both grades. ``make handoff-check`` writes the views
again at 130 MHz and fails if any number differs from the delivered one by
more than a unit in its last printed digit.

Constraints by mode
-------------------

Each mode has its own SDC, and every mode is timed at the slow and fast
corners with 5% early and late derates on cells and nets.

.. list-table::
   :header-rows: 1

   * - mode
     - clocks
     - case analysis
     - port budgets outside the block
   * - ``func``
     - ``core_clk`` of the grade, ``fabric_clk`` 20 ns
     - ``scan_en`` = 0, ``test_mode`` = 0
     - ``spec_`` 3.4 ns, ``ahb_``, ``irq_`` and ``fabric_rst_n`` 10 ns,
       scan ports with their chain's clock
   * - ``shift``
     - both 40 ns, high from 20 to 30 ns
     - ``scan_en`` = 1, ``test_mode`` = 1
     - scan inputs 20 ns, scan outputs 5 ns, functional ports as in
       ``func``
   * - ``capture``
     - both 40 ns, high from 20 to 30 ns
     - ``scan_en`` = 0, ``test_mode`` = 1
     - every input 20 ns and every output 5 ns, ``core_rst_n`` against
       both clocks

The budgets count from the mean clock arrival at the block's port registers.
Setup uncertainty is 250 ps on ``core_clk`` and 500 ps on ``fabric_clk``, and
hold uncertainty 50 ps on both. In ``func`` and ``shift`` the only
exceptions are between the two asynchronous clocks, each direction bounded
to one period of the capturing clock with no hold check, and on
``core_rst_n``, bounded to one period into its synchronizer. In ``capture``
the tester drives both clocks on one time base, so paths between them are
timed over one 40 ns period. They have no hold check, because only one clock
pulses in a capture vector. The test modes' budgets follow the tester timing
of the test procedure (inputs change 20 ns after an edge, outputs are strobed
5 ns before the next).

Frame time
----------

The bench's sustained workload streams frames with 16 steered bins while the
host polls the map without pause. At four lanes a frame takes 36,802 core
cycles against the limit of 42,000, and the host stalls the core for 3,746
cycles over two frames, about 1,873 a frame (sign-off's bench in run R8).
The same run on a two-lane build takes 73,446 cycles, against 84,000 (the
project's bench at two lanes in the same run).

Hand-off views
--------------

``make handoff`` writes into ``build/handoff`` the GDS, the LEF, Liberty
timing views at the slow (1.08 V, 125 C) and fast (1.32 V, -40 C) corners, the
netlist, a SPEF for each corner, the SDC of each mode at each grade, the
spare table (``marsabit_shb_spares.csv``) and the test hand-off below.
``make handoff-check`` reads them back, holds them to the RTL's ports and
holds the port arcs to the budgets at both grades. Points for the chip's
timing:

* The Liberty views carry no on-chip-variation derate in their delay arcs.
  The chip derates the block's arcs as it does its own cells.
* The flow extracts once, with the kit's nominal rules. As sign-off does,
  the slow view and its SPEF take that capacitance times 1.12 (maximum RC)
  and the fast view times 0.88 (minimum RC), with resistance unchanged.
* The views leave out the block's set_max_delay exceptions: the crossings
  and ``core_rst_n`` appear as ordinary paths.
* The SDCs of the modes count port budgets from the mean clock arrival
  through a helper of the sign-off tool. Resolved copies
  (``marsabit_shb_func_118mhz_resolved.sdc``, ``_func_130mhz_resolved.sdc``,
  ``_shift_resolved.sdc`` and ``_capture_resolved.sdc``) name the reference pin of every budget, taken
  at the slow corner, and need no helper.

Metal-only changes
------------------

Every base layout from release 1.2 on carries spare cells and a revision field,
so that a logic fix found after the base layers are made needs new masks for
the metal and via layers only. The base fixes every layer below Metal1: wells,
active, poly, implants, contacts and every cell's place. A change may touch
Metal1 to Metal5 and Via1 to Via4. TopVia1 and TopMetal1 carry the block's
power grid and supply pins, and TopMetal2 belongs to the chip, so a change
keeps clear of them. The pins and the LEF stay as they are.

The spare table gives each spare cell with its group, its clock for the flops,
and its origin in um. Release 2.2 has 67 groups of 28 cells (63 on
``core_clk``, four on ``fabric_clk``), and every register lies within 150 um
of a group of its own clock. A group holds two scan flops, four NAND2, four NOR2, an AND2,
an OR2, two inverters, two MUX2, two XOR2, an AOI21, an OAI21 and a buffer,
with their inputs on six tie cells. The spare flops are clocked and on the
scan chains already, so a fix that uses one rewires only its ``D`` (and
``RESET_B`` where it needs a reset).

From release 2.1 each group also holds a clock gate for its two flops, so a
group has 28 cells. The gate opens in reset and in scan shift and is closed
otherwise, which saves the flops' clock power while they are unused. A fix
that uses a spare flop of a ``core_clk`` group therefore also moves the
gate's enable from the core reset to a tie-high cell, in metal, and builds a
load enable as a hold with the group's multiplexer. The ``fabric_clk``
groups' gates are tied open.

``ID`` bits 7:0 are the revision, and each bit is set by the wiring of one
driver to one of two tie cells beside it. A metal-only revision of the chip
sets the next number there, so software reads which metal revision it runs on.
The specification gives the cells of each bit and their wiring.

Release 2.0 is a new base, so every mask is new and its revision field
starts again: ``ID`` reads 0x53484220, base 0x20 with revision 0. Its RTL
holds release 1.3's ``IRQ_STATUS.MISSED`` (bit 2, set when a period ends
while ``FRAME`` is still set, cleared by writing 1 to it and by
``fabric_rst_n``), so no spare cell is used. A metal-only revision of
release 2.0 would read 0x53484221.

To ask for a change, the chip team sends the RTL change as a patch with the
failing case that it fixes and the revision it should read. The block team
writes it as a script on the released database that reconnects spares and
the revision bits, signs it off in its own configuration against the
release's limits with the base layers held, and returns the changed GDS,
LEF (unchanged), netlist, SPEF and timing views.

Manufacturing test
------------------

The block is full scan with eight chains, and ``make handoff`` delivers its
stuck-at patterns and what the tester needs to apply them:

.. list-table::
   :header-rows: 1

   * - file
     - contents
   * - ``marsabit_shb_patterns.stil``
     - the patterns in STIL (IEEE 1450), with the chains, the timing, the
       test_setup macro and the load_unload and capture procedures
   * - ``marsabit_shb_scan_chains.rst``
     - each chain's ports, clock, length and cells in order from
       ``scan_in``, with inversions
   * - ``marsabit_shb_coverage.rpt``
     - the faults by class, the test and fault coverage for the block, each
       clock domain and each unit, the pattern count and the test time
   * - ``marsabit_shb_faults.txt``
     - every collapsed fault with its class and, for a detected fault, the
       pattern and the bit that detects it
   * - ``marsabit_shb_capture.sdc``
     - the capture mode's constraints, beside the functional and shift SDCs

``make handoff-check`` reads the STIL back with the project's own reader and
holds its chains to the hand-off netlist, its pattern count and test time to
the coverage report, and every load, input, expected output and unload to
the generator's patterns.

The chip drives the block's test ports directly from its test controller:

- ``test_mode`` high and ``fabric_rst_n`` high through the whole test, from
  the test_setup vector on.
- ``scan_en`` high in load_unload and low in capture, changed at 0 ns of a
  vector, one settle vector before the first pulse of either.
- ``core_clk`` and ``fabric_clk`` from the tester on one time base, both
  pulsing in every shift vector and only the pattern's clock in a capture
  (``core_clk`` in each vector of a memory capture), high from 20 to 30 ns
  of the 40 ns vector. The chip's functional clock
  sources and any clock gating of the chip must be bypassed in test.
- ``scan_in[7:0]`` changed at 0 ns, ``scan_out[7:0]`` and every output
  strobed at 15 ns. ``core_rst_n`` and every functional input are driven
  from the patterns in capture.

The patterns write and read the SRAMs in their memory captures only to
observe the logic in front of them. The SRAMs themselves are tested by the
memory test below, which the chip runs over AHB-Lite at the functional clock.
The patterns are slow stuck-at patterns at 25 MHz, with
no transition-fault or at-speed test. The chip team can count on the test
coverage of the coverage report: 98.40% of the collapsed and 98.52% of the
uncollapsed stuck-at faults, with the chain test and 1,572 capture patterns
in 71.801 ms at 25 MHz (release 2.2, run R29; release 2.0 took 51.430 ms,
since its chains were 838 flops long against 1,137 now). The report gives the figure of each clock
domain and unit, and the fault list names the faults that are left.

Memory test
-----------

The block tests its seven SRAMs itself (specification, Memory test). The
chip starts the test and reads its result over AHB-Lite, from its boot code
or from a test access port that masters the bus, with ``test_mode`` and
``scan_en`` low, both resets released and ``core_clk`` at the grade's
frequency. No port is added for it. The sequence is:

#. Write ``CTRL`` with ``ENABLE`` 0. Then read ``STATUS`` until ``BUSY`` is
   0, and write ``MAP_RELEASE`` after every read that shows ``HELD`` 1, since
   a frame may wait for it.
#. Write 0x1 to ``MBIST_CTRL`` (0x0C0). An ERROR response means that a frame
   was still in progress or waiting in a spectra half, and nothing was
   started. Go back to step 1.
#. Read ``MBIST_STATUS`` (0x0C4) until ``DONE`` (bit 1) is 1.
#. ``FAIL`` (bits 14:8) 0 passes every SRAM. Otherwise bit ``8 + k`` marks
   SRAM ``k`` as failed, ``FIRST`` (bits 18:16) names the SRAM that failed
   first, and ``MBIST_RESULT[k]`` (0x0E0 + 4k) gives the failing SRAM's first
   failing read: word, background, element and the lowest failing bit.
#. Load the matrix and the equalizer again and set ``CTRL.ENABLE``.

.. list-table::
   :header-rows: 1

   * - number
     - instance
     - words x bits
   * - 0
     - ``u_spec_a``
     - 512 x 64
   * - 1
     - ``u_spec_b``
     - 512 x 64
   * - 2
     - ``u_matrix``
     - 512 x 16
   * - 3
     - ``u_equalizer``
     - 64 x 64
   * - 4
     - ``u_coef_0``
     - 64 x 64
   * - 5
     - ``u_coef_1``
     - 64 x 64
   * - 6
     - ``u_map``
     - 512 x 32

``BUSY`` is high for 38,922 ``core_clk`` cycles, 329.8 us at 118 MHz and
299.4 us at 130 MHz, for all seven SRAMs at once. The test is March C- over
seven data backgrounds followed by an element that tests the bit-write mask.
It detects stuck-at, transition and address decoder faults, coupling faults
between words and state coupling between the bits of a word, and mask bits
stuck either way, at the functional clock. It does not detect retention
faults, since it never pauses, nor deceptive read destructive faults,
linked faults and most neighbourhood pattern sensitive faults. A chip team
that screens for retention must add its own pause between a write and a
read through the host.

The test writes over every SRAM. The map then reads 0x4F2AAAAB until the
next frame writes it, and the matrix and equalizer must be loaded again.
The interface description (Memory test) gives every meeting of the test
with frames, host accesses and resets.
