Design review
=============

The plan was reviewed before design work by reviewers who had only the
requirements and the plan, and who worked concrete cases through it. A second
reading of the plan against the requirements added R2-1 to R2-5. Every fault
below was fixed in the specification before the RTL was written. The last
column names the bench run (``+test=NAME``) or flow run that covers it.

.. list-table::
   :header-rows: 1
   :widths: 6 38 8 30 18

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - DR-1
     - Projection with four different bins. Spectra reads arrive in turn, so
       with one operand register lane ``k`` still holds channel ``c - 1``
       during the first ``k`` cycles of channel ``c``. Lanes 1 to 3 form 6
       wrong products in every 16.
     - major
     - A staging register per lane, loaded in its read slot, and all operand
       registers loaded together at the channel boundary.
     - ``bins``: four distinct bins, spectra that differ per channel and
       distinct matrix rows, bit-exact against the model
   * - DR-2
     - Two lanes with 16 bins. Eight groups at word ``g * 16 + n`` reach word
       64 of a 64-word bank, wrap to word 0 and overwrite group 0.
     - major
     - With two lanes, bank ``b`` holds lane ``b`` at word
       ``(g / 2) * 16 + n``, half ``g mod 2``. The wrappers assert the
       address range on a port one bit wider than the macro.
     - the bench at ``LANES`` = 2 (``LANES=2 tests/run_bench.sh``), and the wrapper
       assertion
   * - DR-3
     - The schedule summed to 35,244 cycles, not 35,200, and the host polling
       bound of 9 cycles rested on the wrong items. Polls every 6 cycles give
       42,293.
     - minor
     - Corrected table. The acknowledge rises only after the response
       register loads, which makes 9 core cycles between host SRAM accesses a
       design rule.
     - ``workload`` prints ``frame_cycles`` and ``stall_cycles`` and checks
       the spacing
   * - DR-4
     - Core reset between the acknowledge's two synchronizer stages clears the
       response register, and the host gets OKAY with 0. A fabric reset while
       the core samples the payload writes a mixed address into the matrix.
     - major
     - Payload and response registers have no reset. A transfer acknowledged
       before the reset completes with its data.
     - ``reset_sweep``: each reset alone and both, swept across every cycle of
       a transfer, with the matrix read back
   * - DR-5
     - A core reset after an odd number of frames clears the frame-done
       toggle, which the fabric side takes as an event. A fabric reset alone
       does the same after release.
     - major
     - The receiver realigns its previous-value register without an event
       after either reset (see R2-5 for the toggles' own reset).
     - ``irq``: each reset alone after odd and even counts of both events
   * - DR-6
     - ``fabric_rst_n`` through a two-flop release synchronizer. A transfer in
       the first cycle after release is sampled while the slave is still in
       reset and completes OKAY with nothing done.
     - major
     - The fabric domain takes ``fabric_rst_n`` directly, with recovery and
       removal timed.
     - ``reset_fabric`` and ``reset_core``: accesses in the first cycles
       after each reset
   * - DR-7
     - An asynchronous core reset inside a host-write stall cycle changes SRAM
       address and enable pins inside the macro's setup and hold window.
     - minor
     - Registers that drive SRAM pins take the synchronized reset as data.
       R2-1 extends this to every core register.
     - ``reset_sweep`` with the matrix read back, and the netlist structure
       (no asynchronous clear in the core domain)
   * - DR-8
     - ``spec_ready`` is ``ready & ~stall_q``, a port path with 4.8 ns inside
       the block, but was budgeted as one load of the one-cycle stall tree.
     - major
     - Its own budget line and branch, ``stall_q`` at the top of the hub.
     - placed timing of ``spec_ready`` and the early sign-off run
   * - DR-9
     - The ``VDDARRAY!`` stripes of the 64x64 macros span 19 um. A uniform
       Metal5 pitch from y = 0 misses them on all three.
     - minor
     - Metal5 straps per macro, placed from its own supply pins by query.
     - the flow's unconnected-supply check, and grid and lvs in sign-off
   * - DR-10
     - The ``u_map`` halo reached into the notch, and ``u_spec_a`` and
       ``u_coef_1`` sat inside their halos at the core edge.
     - minor
     - Macros placed by query from the LEF sizes, snapped to the site grid.
     - the floorplan check in CI (keep-outs and the notch)
   * - R2-1
     - The core reset asserts asynchronously. It reaches the D pins of SRAM
       address and write-enable registers inside their setup window, and a
       host write to matrix word 0x1FF lands on another word. ``spec_ready``
       falls asynchronously into the FFT, whose registers can disagree on
       whether a word was sent.
     - major
     - The core reset is synchronized in assertion and release, and every
       core register, ``spec_ready`` included, is reset synchronously with
       the clock gates open.
     - ``reset_sweep`` and ``reset_core``, and sign-off's crossings check
       (the pin reaches only its synchronizer)
   * - R2-2
     - A period ends and the next frame overwrites direction 0 about 19 us
       later. A host that starts reading 25 us after the interrupt gets a map
       that mixes two periods and can't tell.
     - major
     - ``CTRL.HOLD_EN``: the next period's first map write waits for
       ``MAP_RELEASE``, with back-pressure through ``spec_ready``.
     - ``hold``
   * - R2-3
     - The hold-register bypass came one cycle early and lasted one cycle.
       The pipeline got the SRAM's next word in place of the frozen one, and
       an equalizer value used for four products gave the host's word after
       the first.
     - major
     - The hold register is selected from the edge at which the host word
       enters the read-data register until the pipeline's next read loads
       that register.
     - ``collide``: host reads stall every cycle of every equalization pass
       and of projection, with every frame bit-exact
   * - R2-4
     - A bin-list write between quads mixes two bins in one frame's
       coefficients, with the wrong equalizer entry, and no error.
     - major
     - ``BIN_COUNT``, ``BIN[k]``, ``SHIFTS``, ``PERIOD`` and ``HOLD_EN`` are
       copied into working registers at the start of each frame.
     - ``bins``: every setting written during the projection and during the
       steering of running frames takes effect from the next frame
   * - R2-5
     - Event toggles without a reset never become known in a four-state
       simulation, so ``irq_frame`` and ``irq_error`` are X after reset in the
       netlist.
     - major
     - The toggles are reset with the core. The fabric side delays them one
       stage more than the core-reset flag and realigns without an event
       while the flag is set.
     - ``xcheck`` under the four-state simulator, and ``irq``

Noted without counting as faults:

* A mux in front of the read-data register cost about 0.25 ns of a 1.0 ns
  budget. Read-data and hold registers both load straight from the SRAM
  output, with the select after them.
* Clock gates forced on by ``test_mode`` hid the enable logic in scan capture.
  They are forced on by ``scan_en``.
* After a core reset alone the FFT keeps sending its frame. The stream input
  discards words up to the next ``spec_last``.
* Slow-corner hold at the SRAM inputs reaches 1.05 ns. The SRAM clocks are
  scheduled about 0.5 ns early, and up to 16,000 um2 of hold buffers are
  budgeted.
* The azimuth table holds 1.0 and the recursion constants reach 2.65, beyond
  Q1.15. The specification gives them Q2.14 and Q3.13.
* Rounding four accumulator results a cycle belongs in each lane, not in the
  post unit.
* The map has no snapshot. Back-to-back reads reach the core at best once
  every 18 core cycles at 118 MHz (20 to 24 at 130 MHz), slower than the 16
  at which the next period overwrites the map, so only a host that starts
  soon after the event reads a whole period.
  ``HOLD_EN`` (R2-2) covers every other host.
* Chain 0 (fabric flops) is much shorter than chains 1 to 7. Only chains 1 to
  7 are balanced.
* The broadcast reaches the far lanes over 850 to 950 um, not 700.

Spare cells and revision field
------------------------------

The spare-cell plan and the revision field of release 1.2 were reviewed the
same way before the flow change landed, by a reviewer with no part in them,
who had the requirements, the specification with the plan, the flow scripts
and a first full run of the flow. The findings below were fixed as the last
column says. The runs named there are in the release 1.2 run records.

.. list-table::
   :header-rows: 1
   :widths: 6 38 8 30 18

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - S-1
     - Stitching moved after the timing-driven placement, which had resized
       53 scan flops to ``sg13g2_sdfrbpq_2``. The stitch took the exact
       master only, so 4,577 of 4,630 scan flops were on a chain, and the
       run went on to GDS.
     - major
     - The stitch takes any drive of the scan flop and stops when the flops
       it stitches differ in number from the cells with a scan input.
     - the stitch's own count, ``check-floorplan`` (122 + 7 x 644 flops),
       equivalence after placement, ``scan-shift``
   * - S-2
     - The plan said a revision bit flips in Metal1, Metal2 and Via1. Bit 0's
       ``A`` net is routed on Metal2 and Metal3, and other nets cross the
       block on Metal2 and Metal3, so a flip also changes Metal3 and Via2.
     - minor
     - The specification gives the layers that a flip touches as the trial
       change found them. A scripted trial flips bit 1 on a copy of the final
       database.
     - ``make revision-eco-check`` in release 1.2: routes clean, changes
       Metal1 to Metal3 and Via1 to Via2 only, every lower layer unchanged,
       revision 0x03; its negative run moves a spare cell and must fail.
       Release 1.3 flips bits 0 and 1 in its signed-off change instead
   * - S-3
     - The spare check passed with a whole group removed (``spare_core_33``
       of the first run), since 14 groups had no register that relied on
       them alone.
     - minor
     - Placement writes the list of groups it inserted. The check fails on a
       listed group that is missing or has another cell count.
     - ``make spare-check-negative`` removes the group that most registers
       rely on and one that none relies on alone, and both must fail
   * - S-4
     - A revision driver whose output was cut from the read mux still gave
       ``revision 0x01`` and no failure.
     - minor
     - The check requires a load on each driver's output.
     - the spare check on every final DEF
   * - S-5
     - Tie nets had their tie cell's name, so the SPEF name map held 318
       names twice and an open timer took net nodes as instance pins
       (STA-1652), dropping their coupling.
     - minor
     - Tie nets end in ``_net``.
     - the hand-off SPEF, read by sign-off and the view check
   * - S-6
     - Groups were planned within 145 um of the block's centre, but the check
       measures to the nearest cell origin, and registers moved by up to
       17.8 um after placement. Straight above a block the margin was 5.9 um.
     - minor
     - Groups are planned with the check's own measure at 130 um, and each
       round of insertion ends with a legalization, after which registers
       beyond reach get new groups.
     - ``spare-check-placed`` in CI and ``spare-check`` on the final DEF,
       with the worst distance in the run record
   * - S-7
     - Two spare flops arrived 35 ps before every functional register, which
       widened the reported ``core_clk`` skew from 0.179 to 0.215 ns.
     - minor
     - The clock report gives the spare flops' arrivals apart from the
       registers' and the skew with them included.
     - ``make clock-report``
   * - S-8
     - The plan gave 18,770 um2 for 53 groups (the LEF gives 18,752), and
       called a greedy cover a lower bound on the group count.
     - minor
     - Figures corrected. The count is stated as that of the greedy cover.
     - the spare check's figures
   * - S-9
     - The revision look-up by name found no cell when the scripts ran in
       OpenROAD, whose DEF reader keeps the escaped brackets.
     - minor
     - Look-ups try the escaped name too. Other helpers of the floorplan
       measure still need the flow's own tool (listed as open).
     - not run in OpenROAD in CI

Checked without a fault: the spare cells keep their masters and places from
placement to the final DEF, the spare flops lie on chains of their own clock
and none ends a chain, the tie nets carry at most eight inputs, no spare lies
in the notch or a macro halo, and the revision drivers each stand between
their own two tie cells.

Missed-map change
-----------------

The plan of release 1.3's metal-only change (``IRQ_STATUS.MISSED`` from
spare cells, revision 0x02) was reviewed by a reviewer with no part in it,
who had the requirements, the specification with the plan, the RTL, the
change script and a first run of it on release 1.2's database. The reviewer
traced the rewired gates back to registers and ports and compared them with
the RTL over all 2^19 values of their 19 inputs (no difference), simulated
the RTL's collisions, and timed the new and rewired nets with the flow's own
timing. The findings below were fixed as the last column says.

.. list-table::
   :header-rows: 1
   :widths: 6 38 8 30 18

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - M-1
     - The interface told the host to write back the bits it read, 0x5 with
       ``MISSED``. With 0x5 read, a period that ends before the write-back
       changes nothing, the write clears both bits, and the next read gives
       0x0, so the missed map leaves no trace.
     - major
     - The host clears ``FRAME`` alone, and ``MISSED`` only after a read that
       shows ``FRAME`` clear.
     - the ``irq`` run shows the loss: a write of 0x5 one cycle after the
       event leaves 0x0
   * - M-2
     - The only logic sign-off run was made on an earlier database of the
       change (three tie cells counted as removed), not the final one.
     - major
     - The logic checks ran again on the final DEF, and the record run signs
       off the final layout in full.
     - run R17
   * - M-3
     - The change list named 28 nets, but 30 nets differ from release 1.2's
       DEF. The router also moved ``_00581_`` and ``_24587_``.
     - minor
     - The mask change list compares the two DEFs and names the moved
       neighbours apart. The specification names them.
     - ``make handoff``; sign-off's ``nets_rerouted`` of 30
   * - M-4
     - The collision table lacked the event in the cycle of a write of 0x4
       or 0x5 with ``FRAME`` clear (``FRAME`` set, ``MISSED`` cleared), and
       said that ``MISSED`` stays set where it is set from clear.
     - minor
     - Row added and wording corrected.
     - the model's collision table holds the new row; after release 1.3,
       the ``irq`` run aims writes of 0x4 with ``FRAME`` clear at the event
       (in the event cycle at least twice), and fails on an RTL copy whose
       ``MISSED`` is set by an event that meets a write of 0x4 with ``FRAME``
       clear
   * - M-5
     - The fabric-reset text said the first read returns 0 unless an event
       has come since release. The crossing drops every event for three
       ``fabric_clk`` cycles after release, so the clause can never apply,
       and a period whose event lands there sets no ``FRAME``. The
       specification omitted that term of the qualifier.
     - minor
     - Both texts state the three-cycle drop.
     - the ``irq`` run reads 0 in the first cycle after a fabric reset;
       after release 1.3, it aims the event at the first to fourth edge after
       a fabric reset's release (each at least twice), and fails on an RTL
       copy whose crossing settles in two cycles
   * - M-6
     - The plan called every new path a ``fabric_clk`` path. The crossing
       from the core's response registers through the mux into
       ``ahb_rdata[2]`` is timed by its 20 ns maximum delay, and the plan
       cited a run record that did not exist yet.
     - minor
     - The plan names the crossing. Run R17 gives sign-off's figures.
     - run R17

The reviewer also found that the synthesis notes claimed no register is
stored as its complement, while the two settle-count registers of the
crossing, which reset to 1, are held inverted in flops that reset to 0. The
notes were corrected.

Checked without a fault: the netlist differs from release 1.2's in the nine
spares, ``D`` of ``ahb_rdata[2]`` and revision drivers 0 and 1 alone; the old
next state of ``ahb_rdata[2]`` is 0 whenever ``status_read`` is high, which
is only in an ``IRQ_STATUS`` read; the used flop resets from
``fabric_rst_n`` through buffers alone, stands on ``FRAME``'s clock leaf and
keeps its place on chain 0; every tapped net stays at seven loads or fewer,
with no slew or capacitance violator.

Manufacturing test
------------------

The test plan of release 1.4 (the specification's Test section with its test
procedure, fault model and coverage rules, and the capture SDC) was reviewed
by a reviewer with no part in it, who had the requirements, the
specification, the RTL, the constraints and the final netlist of release
1.3. The reviewer counted and collapsed the faults of the netlist with a
script of its own, traced tie constants and reach, simulated the kit's clock
gate through settle and capture vectors, and timed ``scan_en`` with a timer
run of its own. No pattern generator or fault simulator had run then. The
findings below were settled as the last column says.

.. list-table::
   :header-rows: 1
   :widths: 6 38 8 30 18

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - T-1
     - 627 cells feed only SRAM inputs (``_25778_``, the AND of select and
       write into ``u_coef_0``'s ``A_WEN``). The macros' Liberty has no arc
       from input to output, so a reach trace that stops at a macro calls
       their faults unused and drops them from the denominator, while the
       plan meant to count them. Which list the 98% target holds for was
       not said.
     - major
     - The unused trace passes through an SRAM from every input to every
       output. Classes take a fixed order. The target holds for both lists.
       Memory captures (write, read, capture) observe the logic in front of
       the SRAMs.
     - the generator's self-tests (a site that only feeds an SRAM input is
       not unused); the pattern check's unused trace through the SRAMs and
       its negative run
   * - T-2
     - All seven wrappers tie the BIST pins, and only the map, matrix and
       equalizer can be reached from the host, so ``u_spec_a``,
       ``u_spec_b``, ``u_coef_0`` and ``u_coef_1`` have no path for a memory
       test. Shift writes them at random, since ``A_MEN`` is not gated by
       ``scan_en``.
     - major
     - No change to the layout. Listed as open: the chip's memory test
       reaches three SRAMs over AHB only. A later base can bring out a BIST
       port or gate ``A_MEN`` with ``scan_en``.
     - listed in README and the release notes
   * - T-3
     - ``fabric_rst_n`` is held high, so a stuck-at-1 at ``rebuffer5584``
       (the reset of 34 fabric registers) is never detected.
     - minor
     - Kept: the faults are ATPG-untestable and counted. A reset pulse
       procedure is a possible addition for a later release.
     - the coverage report's AU rows (``blocked_by:fabric_rst_n``)
   * - T-4
     - ``test_mode`` is held high, so the select of the synchronized reset
       (``_25844_``, ``A0`` from ``u_core_reset.stage[2]``) is never tested.
     - minor
     - Kept, as for T-3 (``blocked_by:test_mode``).
     - the coverage report's AU rows
   * - T-5
     - 30,345 of the 37,441 cells have flat names, so a unit by module path
       needs a rule. Ten cells reach both clocks, 48 reach only outputs, and
       some sites fit two classes (``spare_core_00_nand2_0``'s output is both
       tied and unused).
     - minor
     - Units and domains follow the flops and SRAMs that a site reaches,
       with rows for both and none, and the class order settles overlaps.
       The rows must add up to the block's totals.
     - the generator's sum check and its negative self-test
   * - T-6
     - The Test section said the spare flops have D tied, but release 1.3
       uses ``spare_fabric_01_flop_0`` and eight spare gates. 88 flops are
       ``sg13g2_sdfrbpq_2``. The core's ``RESET_B`` pins come from one tie
       cell through about 800 repair buffers, whose stuck-at-0 clears flops
       in shift.
     - minor
     - Text corrected. ``RESET_B`` is an asynchronous clear in the chain
       test's simulation, which classifies the tie tree's faults.
     - the generator's chain-test simulation; the pattern check's DC sample
   * - T-7
     - ``scan_en`` is held by case analysis in every SDC, so nothing timed
       its tree of 872 cells to 4,739 ``SCE`` pins.
     - minor
     - A project check times the tree against the pulse of the vector in
       which ``scan_en`` changes, with no credit for the settle vector.
     - ``make scan-en-timing`` (+11.837 ns) and its negative run
   * - T-8
     - The sign-off configuration gave capture ports 3.4 ns while the SDC
       sets 20 ns and 5 ns, the integration notes had no capture mode, and
       the hand-off had no capture SDC.
     - minor
     - Capture's port entry follows the tester timing, the notes gained the
       mode, and the hand-off writes the capture SDC and its resolved copy.
     - sign-off's sdc check at both grades; ``make handoff-check``
   * - T-9
     - The plan did not say that bits captured from SRAM read data are
       masked in the patterns, nor how the chain test is compared.
     - minor
     - The plan says both: the chain test's unload follows a whole load, so
       every bit is compared, and read-data bits are X in the expected
       values.
     - ``make pattern-check``
   * - T-10
     - The 130 MHz grade is screened with slow stuck-at patterns only. A
       0.3 ns resistive defect on the broadcast wire would pass.
     - minor
     - Listed as open: no transition-fault or at-speed patterns.
     - listed in README and the release notes

The reviewer found sound: no capture race between the clocks, since one
clock pulses per capture and every flop takes ``SCD`` where both pulse; the
clock gate in the kit's model never pulses in a settle vector and follows
its enable in capture; SRAM outputs reach only register D pins, so their
unknowns stay in those bits; no latch besides the clock gates and no
combinational loop; capture hold met at every corner (worst +0.14 ns into
``u_matrix``'s ``A_DIN[13]``); and chain 0's padding of 522 vectors (release 1.4's chains).

Memory test
-----------

The memory test of release 2.0 (the specification's Memory test section and
the interface's registers, procedure, collisions and resets) was reviewed
before the RTL by a reviewer with no part in it, who had the requirements,
the specification, the interface and the kit's SRAM views. The reviewer
recounted the schedule, the access and hold times from the slow and fast
Liberty, the wire lengths from the floorplan, the chain lengths and the
macros' access energies, and worked the cases of the plan through. No RTL
or testbench had run then. Release 2.0's documents numbered these findings
M-1 to M-11, the ids of the metal-only change above, so they are B-1 to B-11
from release 2.1 on. Severity is major where the block fails or a
sign-off check fails, and minor where a stated behaviour or figure is wrong
or unclear.

.. list-table::
   :header-rows: 1
   :widths: 6 38 8 30 18

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - B-1
     - ``BUSY`` clears at stage 8 of the last operation, but the low enable
       then still has two stages to pass, and the test's clock gates were
       to close with ``BUSY``. ``A_BIST_EN`` stays high, so the reload of
       the matrix and equalizer after the test is answered OKAY and not
       written.
     - major
     - The enable leaves the command two cycles after the last operation,
       so each collar lowers ``A_BIST_EN`` one edge after the macro's last
       access and five edges before ``BUSY`` falls. The gates stay open
       through the end. The schedule is given edge by edge.
     - bench run ``mbist`` (matrix and equalizer reloaded and read back, a
       frame after the test)
   * - B-2
     - A host SRAM access in the first cycles after ``BUSY`` falls meets a
       macro that still takes its BIST port: a write is lost and a read
       returns the last test word.
     - major
     - The B-1 schedule. A collision row states the outcome.
     - bench run ``mbist`` (host access right after ``DONE``)
   * - B-3
     - ``A_BIST_EN`` comes from a scan flop, so in capture it can turn about
       1 ns after a macro's edge, inside the 0.85 to 1.38 ns hold time of
       the pins that it selects, and no timing run sees it. The stated
       memory-capture model also ignored the select.
     - major
     - With ``test_mode`` high the collar's enable register holds at every
       capture pulse, so ``A_BIST_EN`` changes only with ``scan_en`` in a
       settle vector. The memory-capture model takes the selected port.
     - the pattern generator's memory captures with the port select
       (self-tests ``memory_bist_port`` and ``negative_bist_port``) and
       ``make pattern-check`` on the new netlist
   * - B-4
     - The length was given as 2 + 38,912 + 8 without the edges that it
       counts, and read as 38,921 by the reviewer.
     - minor
     - The specification gives the edges of the entry, every operation, the
       enable's fall and ``DONE`` from the START edge: 38,922 cycles.
     - bench run ``mbist`` (length measured)
   * - B-5
     - The test procedure's 644 shift vectors, 522 padding vectors and
       122-vector compare window are release 1.1's chains, without the
       memory test's flops (about 1,100).
     - minor
     - The chain lengths are restated from release 2.0's netlist.
     - ``make handoff-check`` (STIL read back against the traced chains of
       121 and 837 or 838 flops)
   * - B-6
     - The test draws about 24 mW in the macros at 130 MHz against about
       8 mW in the workload, 53 mW/mm2 over ``u_spec_a``, and the static IR
       drop was checked at the workload only.
     - minor
     - The plan gives the estimate, and power and IR drop are run at the
       test's activity at both grades.
     - sign-off's power and ir checks on the memory-test run at both
       grades in ``make signoff``
   * - B-7
     - The map does not read the test's word until a period has ended, since
       the first frame writes word ``d`` about 2,200 + 16 d cycles in.
     - minor
     - Text corrected in both documents.
     - bench run ``mbist`` (map read after the test)
   * - B-8
     - With ``HOLD_EN`` set, a held map and a frame waiting for
       ``MAP_RELEASE``, the host procedure polls ``BUSY`` for ever.
     - minor
     - The procedure polls ``STATUS`` until ``BUSY`` is 0 and writes
       ``MAP_RELEASE`` after every read that shows ``HELD`` 1.
     - the integration notes' sequence
   * - B-9
     - The reset table said that a START in the first cycle after a core
       reset starts a test, while the fabric side answers ERROR for two to
       three ``fabric_clk`` cycles after the release.
     - minor
     - The first START that the fabric side passes to the core after it has
       seen the release starts a test.
     - bench run ``mbist_reset``
   * - B-10
     - The Test section still said that shift accesses the SRAMs at random.
     - minor
     - Text corrected: the SRAMs are idle in shift and unknown at the start
       of a capture.
     - ``make scan-shift`` on the new netlist (every chain shifts) and the
       pattern checks
   * - B-11
     - A ``spec_last`` word and a write that sets ``ENABLE`` in the cycle in
       which the test ends had no stated outcome.
     - minor
     - Both rows added, the order free.
     - bench run ``mbist_collide``

The reviewer found sound: one clock net on both macro clock pins, so the
read is timed by the ``A_CLK`` arc and the select cannot glitch the clock;
the entry; no access in shift; the wire lengths (about 1,334 um from the hub
to ``u_spec_a``'s control pins, two stages of at most 750 um); the read and
compare at 130 MHz (about 0.8 ns left after a 6.4 to 6.6 ns access); the
operation counts; the fault claims and exclusions of the algorithm; the
final contents and 0x4F2AAAAB; the refusal conditions and that no stall can
happen during the test; the resets in mid-test; and the register fields.

Power plan
----------

The power plan of release 2.1 (the specification's Power section: a
coefficient file in each lane and the spare flops behind a clock gate) was
reviewed before the RTL by a reviewer with no part in it, who had the
requirements and the specification with the plan. The reviewer worked the
steering path cycle by cycle in a model of the SRAM read, the bank register,
the operand register, the file and the stall, with single stalls in every
cycle and 400 random stall patterns (the model's check failed on a variant
that took the slot index two stages early), and recomputed the estimates.
Severity is as in the memory test's review.

.. list-table::
   :header-rows: 1
   :widths: 6 38 8 30 18

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - P-1
     - The file's saving did not add up (5.24 + 0.77 - 0.6 is 5.41 mW, not
       the 4.5 mW stated), and 5.24 mW is the two banks' whole power, which
       39 pJ a read over the reads does not give back.
     - minor
     - The plan gives a range, 4 to 5 mW, and says how the analysis charges
       a read (only with ``A_MEN`` and ``A_REN`` high) and an idle clock
       edge (nothing), so the banks' figure falls with their reads. The
       saving is judged on the new layout.
     - sign-off's power check and ``make power-breakdown`` on the new base
   * - P-2
     - The plan did not say which stage drives the file select, the slot
       index and the slot write. Taken from the sequencer's address stage,
       two edges ahead of the operand load, harmonics 14 and 15 read slots
       not yet written in the group, in all 512 directions.
     - major
     - The source flag and the harmonic travel with the step through the
       sequencer's step stages, and each lane loads its own copy from their
       next values, like the steering flag. The slot index is a register in
       the lane.
     - every bench run, both lane counts and grades (maps equal to the
       model, logs equal to release 2.0's); power rules 1 to 3
   * - P-3
     - The 64 slot gates take the stall like every gate of the core, so
       ``stall_q`` gains 64 loads in the lanes, and a clock gate latches its
       enable before the edge, with about 0.26 ns of setup slack at 130 MHz.
     - minor
     - The stall stays in the slot enables, so the gating rules hold
       without an exception. The path is judged at both grades by sign-off
       on the new layout.
     - sign-off's timing at 118 and 130 MHz on the new base
   * - P-4
     - With the spare gate's enable tied low the spare flops are never
       clocked in functional mode: they stay unknown after reset, and
       functional timing sees no clock at them. A layout trial confirmed it
       (98 chain endpoints after spare flops timed in no mode).
     - major
     - The synchronized core reset is the enable of a core group's gate,
       as for every gate of the core, so the flops load in reset and every
       mode times them. The fabric groups' gates are tied open.
     - sign-off's constrained check; the spare check and its negative runs
       (a gate held closed fails)
   * - P-5
     - The costs were understated: a 32-bit 16-to-1 multiplexer whose
       select changes every cycle takes 1.1 to 1.9 mW for four lanes, and
       the spare flops' excess over other free registers suggests 0.2 mW
       rather than 0.45 mW.
     - minor
     - Estimates revised to 1 to 2 mW of cost and 0.2 to 0.45 mW for the
       spares.
     - ``make power-breakdown`` on the new base
   * - P-6
     - The two spare flops of a group share one gate, and a fix that takes
       a logic enable for the gate also gates the other flop and can make a
       flop miss its reset.
     - minor
     - A fix ties the gate's enable high and builds a load enable as a
       hold with the group's multiplexer (specification and integration
       notes).
     - none: a procedure for a later change
   * - P-7
     - The clock-gating table had no rows for the file gates or the bank
       gate's new role, and in directions 1 to 511 the operand loads
       without its feeding stage having loaded.
     - minor
     - Rows added for the bank gate, the file gates and the coefficient
       reads. The rules stand in a bench file of their own, since release
       2.0's bench is kept as it was.
     - power rules 1 to 6 in every bench run; ``make power-rules-negative``
   * - P-8
     - The test numbers (chain lengths, padding, time per pattern) were
       not restated for 2,048 more flops.
     - minor
     - The Test section is restated from the new netlist's chains.
     - the scan figures of the new base's record run

The reviewer found sound: a stall at the operand load of a direction-0 slot
or one cycle before it (correct data, one cycle longer); a stall at the
first slot read of direction 1; a stall at a group change; the first group
after a frame start, a new frame and a core reset mid-group, since direction
0 writes all 16 slots 16 edges before direction 1 reads them; a group after
equalization; fewer than 16 bins; two lanes; the map hold; the frame time;
scan shift and capture through the new gates; the spare ties and the 150 um
reach; the ``scan_en`` tree; the utilization; and the memory test's power on
the plan's own figures.

Error-event crossing
--------------------

The change of release 2.2 (the error toggle flips at most once in four core
cycles, with the latency and access-time bounds that the interface states)
was reviewed after the RTL by a reviewer with no part in it, who had the
requirements, the specification's Clocks and resets section, the interface
and the RTL of the crossing. The reviewer worked bursts, resets and clears
cycle by cycle in zero-delay simulations of the crossing, the reset
synchronizer and the slave, and took cell delays from the kit's slow
Liberty. No fault was major.

.. list-table::
   :header-rows: 1
   :widths: 6 38 8 30 18

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - E-1
     - Two errors one to three cycles apart give two events 33.9 ns apart,
       not one as the interface said, so a clear of ``ERROR`` between them
       is undone by the second.
     - minor
     - The interface says that an error raises its event at once unless
       the previous one was raised less than four cycles before, and that
       the errors of that time share one event four cycles later.
     - event bench ``error_pairs``
   * - E-2
     - The frame-done toggle flips two core cycles after the last map write,
       or three with a host stall after it, not one. Two errors one cycle
       apart at 118 MHz give the second flip 33.9 ns after its word, and a
       fabric edge inside the setup window leaves ``IRQ_STATUS`` at about
       115 ns, not within the 114 ns stated.
     - minor
     - The specification derives the bound from these timings (about
       115 ns at 118 MHz, 112 ns at 130 MHz, within 6 ``fabric_clk``
       cycles) and gives the frame-done flip as two or three cycles.
     - derivation only. The event bench times the first error of a burst
       (108.5 ns to ``irq_error``), not a pending flip
   * - E-3
     - The windows in which a reset drops an event were given in
       ``fabric_clk`` cycles before the reset "takes effect". An error's
       flip carried on a pending flip is dropped when its word is 50.8 ns
       (118 MHz) or 53.8 ns (130 MHz) before ``core_rst_n`` falls. After a
       fabric reset only flips taken before the release are dropped.
     - minor
     - The interface states both windows at the ports: 60 ns before
       ``core_rst_n`` falls, and for a fabric reset the events that come
       during it or less than four core cycles before its release.
     - derivation and the reviewer's simulation. The bench's ``irq`` run
       covers resets after odd and even counts of events
   * - E-4
     - With cell delays an access to the map, matrix or equalizer at 118
       MHz takes one ``fabric_clk`` edge more in a window of phases, since
       its acknowledge can arrive 0.68 ns before an edge at zero delay.
       Back-to-back reads reach the core every 21 or 23 core cycles at
       130 MHz at zero delay, never 22, and 20 to 24 with cell delays.
     - minor
     - The interface gives each kind of core access at both grades: 6 edges
       for a register access answered OKAY, 7 for one that the core answers
       with ERROR, 7 for
       the map, matrix or equalizer at 130 MHz and 7 or 8 at 118 MHz, up to
       2 more directly behind another core access, bounds of 10 and 14 edges
       with late synchronizers, and reads every 20 to 24 cycles at 130 MHz.
     - ``make access-edges`` (every phase, zero delay and the final
       layout's crossing delays at both corners). The event bench's
       ``access_time`` times register accesses answered OKAY at zero delay
       (6 and 7 to 8 edges)
   * - E-5
     - The core reset's release reached the fabric side up to the fourth
       ``fabric_clk`` edge after ``core_rst_n`` rose, not within two to
       three cycles.
     - minor
     - The interface says by the fourth edge.
     - the reviewer's simulation

The reviewer found sound: the toggle flips at least four core cycles apart
and no pending error is left without a flip; errors in every cycle flip it
every four cycles and are each counted; four core cycles at 130 MHz leave
about 9.5 ns beyond a ``fabric_clk`` period with the uncertainty and the
first stage's aperture; one frame-done event a frame, at least 8,192 core
cycles apart at either lane count and any ``BIN_COUNT`` and ``PERIOD``; a
core reset's clearing flip always lands in the realign window; the event
wins over a write-1-to-clear in the same cycle; and the frame-done and
error bits are independent.
