# Marsabit-SHB

**Release 2.2** (commit f76dfab, release run R30) is the current release:
release 2.1's design with a fix to the error event, whose crossing lost
bursts of framing errors one or two core cycles apart, laid out again and
signed off at both grades with new scan patterns. Release 2.1 is commit
3950aec (run R28), release 2.0 is commit aa63e06 (run R25), release 1.4 is
commit 23e5354 (run R21), release 1.3 is commit 59343da (run R18), release
1.2 is commit 373f67b (run R16), release 1.1 is commit 56784eb (run R12) and
release 1.0 is commit 925477a (run R9). The repository carries no tags:
each release is named by its commit.

Marsabit-SHB is the spherical-harmonic beamformer of the acoustic-camera SoC.
It takes the 32 microphone spectra of each frame from the FFT, projects up to
16 selected bins onto the 16 real spherical-harmonic coefficients of orders 0
to 3, equalizes them, steers them to 512 directions and integrates beam power
into a map that the host reads over AHB-Lite as binary32. It is one flat hard
block on IHP SG13G2 with seven single-port SRAMs, about 39,000 standard cells
of logic, a core clock of 118 MHz or, in the faster speed grade, 130 MHz, and
a 50 MHz AHB clock. The host starts the memory test over AHB-Lite and reads
a pass or fail and the first failing word and bit of each SRAM
(specification, Memory test). The block is full scan with eight chains and
hands off stuck-at patterns in STIL. The layout carries 67 groups of spare
cells and a revision field in `ID` bits 7:0, so that a later logic fix needs
new metal and via masks only. `ID` reads 0x53484220.

![Routed layout](doc/layout.png)

The picture is the routed block of release 2.2 (record run R29; `make
picture` draws it): the L-shaped outline with the FFT's notch at the top
right, the two spectra SRAMs at the top left, the equalizer below them, the
matrix in the hub, the map to its right and the two coefficient banks along
the bottom under the lanes. The memory test's collars sit on the macros' pin
edges and its controller in the hub.

**Status: release 2.2** (commit f76dfab, release run R30). See
[runs/r30-release-2.2.rst](runs/r30-release-2.2.rst) for the release run's
verdicts and what it did not run: a fresh clone with `make signoff
SIGNOFF_FLAGS=--release` gave `SIGNOFF PASS marsabit_shb: 32 passed` and
`SIGNOFF PASS marsabit_shb_130mhz: 32 passed`, and 26 of 26 own steps with
the hand-off, with R29's final DEF, patterns, LEF and STIL. Record run R29 (`make signoff --record`
at ed13735) gave `SIGNOFF PASS marsabit_shb: 31 passed` and `SIGNOFF PASS
marsabit_shb_130mhz: 31 passed` and renewed `runs/signoff.csv`; its first
attempt, before the reset bypass became a kept multiplexer, failed
sign-off's crossing check ([runs/r29-release-2.2-record.rst](runs/r29-release-2.2-record.rst)).
The commits between ed13735 and the release change the documents and the
record only. Later commits correct the interface's core access times for
each kind of access and restore its two-cycle ERROR during a core reset,
with `make access-edges`, which derives them from R29's layout; the design
is release 2.2's. No metal-only change was made for this fix, and the scripts of
release 1.3's metal-only change still run at 23e5354 (`make
release-1.3-check`).

## Targets and results

The figures are from record run R29; release run R30 repeats them. The two
grades are one layout;
they differ only in the functional `core_clk` period. Timing is at the slow
corner (1.08 V, 125 C) with 5% OCV and the locked uncertainties.

| target | specification | 118 MHz (8.474 ns) | 130 MHz (7.692 ns) |
|---|---|---|---|
| core clock, setup, every mode at the slow corner | slack >= 0 | +1.083 ns | +0.301 ns |
| hold at the slow and fast corners | slack >= 0 | +0.264 ns (slow), +0.132 ns (fast) | the same |
| fabric clock, scan shift at 25 MHz | 20 ns, 40 ns | met (func, shift and capture modes) | met |
| framing-error events (project's event bench, pairs one to six cycles apart and bursts of three to eight, random phase) | every burst sets `IRQ_STATUS.ERROR` within 6 `fabric_clk` cycles (interface) | 0 of 840 pairs and 360 bursts without an event at each lane count, at most 108.4 ns from the word to `irq_error` (release 2.1: 59 of 100 pairs one cycle apart missed) | 0, at most 107.7 ns |
| frame time, four lanes, 16 bins, host polling the map | under 42,000 cycles | 36,802 cycles, 311.9 us | 36,620 cycles, 281.7 us |
| power at the sustained workload, memory test idle, typical corner (sign-off's power check) | at most 26.4 mW and 28.6 mW, 10% below release 2.0 | 22.8 mW (release 2.1: 22.8 mW, R26; release 2.0: 29.3 mW, R25) | 24.8 mW (release 2.1: 24.9 mW; release 2.0: 31.8 mW) |
| power by group at the workload (project's breakdown of the same analysis) | | clock network 4.90, registers 10.32, combinational 7.31, macros 0.27 mW (2.0: 5.02, 11.69, 7.13, 5.44) | 5.37, 11.24, 7.94, 0.28 mW (2.0: 5.50, 12.74, 7.75, 5.83) |
| static IR drop at the workload | 3% per rail, shared with the chip | 0.13% (2.0: 0.20%) | 0.15% (2.0: 0.21%) |
| memory test: SRAMs covered | every SRAM | all seven, at once, on the macros' BIST port | the same |
| memory test: algorithm | at least March C-, word backgrounds, bit-write mask | March C- over seven data backgrounds, then a bit-write mask element | the same |
| memory test: time | | 38,922 cycles, 329.8 us | 38,922 cycles, 299.4 us |
| memory test: injected faults (project's fault-model bench, fixed seed) | every claimed class in every SRAM, reported where predicted | 84 of 84 claimed faults (12 classes x 7 SRAMs) reported at the predicted SRAM, word and bit; unclaimed read-disturb faults: 3 of 7 found, as the model predicts | the same at 7.692 ns |
| power during the memory test, typical corner | no higher than release 2.0's | 45.4 mW, macros 26.9 mW (2.0: 45.7 mW, R25) | 50.0 mW, macros 29.7 mW (2.0: 50.3 mW, R25) |
| static IR drop during the memory test | 3% per rail | 0.22% | 0.25% |
| standard cells | about 32,000 | 39,142 synthesized, 7,949 registers (2.0: 34,914) | the same |
| outline (frozen), die area goal | L-shaped, notch 40% x 45% at the top right, at most 2,637,195 um2 | release 1.0's: 1948.80 x 1353.24 um (2,637,194 um2), notch 779.52 x 608.58 um | the same |
| pins | release 1.0's layer, edge and position | release 1.0's (frozen check and pin table) | the same |
| utilization of the L-shaped core (project's script) | 52% at the freeze | 70.73% routed without fill (69.50% without spares; 2.0: 62.38%) | the same |
| spare cells (project's spare check) | every register within 150 um of an unused cell of its clock | 67 groups, 1,876 cells (3.75%), none used, flops behind their group's clock gate; farthest register 132.1 um (`core_clk`), 129.2 um (`fabric_clk`) | the same |
| scan | full scan, eight chains, clock gating | chain 0: 125 `fabric_clk` flops, chains 1 to 7: 1,136 `core_clk` flops in chain 1 and 1,137 in each other, every chain shifts | the same |
| capture mode (one clock per capture, 40 ns) | slack >= 0 at the slow and fast corners | setup +12.066 ns (slow), hold +0.132 ns (fast) | the same |
| `scan_en` tree (project's script, slow) | at every SCE pin before the next pulse | +9.798 ns, 8,359 endpoints | the same |
| stuck-at test coverage (project's pattern generator) | at least 98% | 98.40% of collapsed faults, 98.52% of uncollapsed; lanes 98.86% to 99.17%, `u_mbist` 98.12% | the same patterns |
| stuck-at fault coverage | | 92.39% collapsed, 93.10% uncollapsed | the same |
| patterns, test time at 25 MHz | | the chain test and 1,572 capture patterns (231 memory captures), 71.801 ms (2.1: 69.020 ms) | the same |
| patterns in gate-level simulation (project's check) | no mismatch | 11,858,135 bits of 1,573 patterns loaded directly and 211,936 bits of 27 patterns through the chains: 0 mismatches; 56 of 56 sampled detections and 8 of 8 chain-test detections confirmed | the same |
| clock skew and insertion (project's script, slow) | | `core_clk` 0.136 and 1.614 ns (0.150 and 1.617 ns with the spare flops), `fabric_clk` 0.031 and 0.902 ns | the same |
| DRC with the kit's extra rules, LVS, antennas, router | clean | clean (R29: 862 rules) | clean |
| equivalence | layout equal to the RTL's netlist | sign-off's equivalence passes | the same |
| bench, gate simulation, mutants, coverage | every run, within the bars | 12 of 12 runs, 24 of 24 gate runs, 27 of 30 mutants (17 of 20 in control logic), 99.0% of lines, 98.6% of branches with the event bench (98.8% and 98.2% by the design's bench alone); release 2.0's bench unchanged, with the power rules in the project's own runs | the same at 7.692 ns |

Runs are recorded in [runs/](runs/README.rst), and the sign-off figures of
both grades in `runs/signoff.csv`.

## Open

* `ID` reads 0x53484220 as in release 2.1, so software cannot tell release
  2.2 from 2.1, whose error event can miss a burst of framing errors.
  Sign-off's locked bench reads `ID` as that value. The integration notes
  (Interrupts) tell software to count errors from `FRAME_COUNT.ERRORS`.
* Sign-off runs the event bench in its mutant and coverage checks but not in
  a release run, which counts the design's own bench alone; `make signoff`
  runs it at both grades and lane counts. It times the first error of each
  burst without cell delays, so the latency bound of an error that waits for
  a pending flip and the windows in which a reset loses an event rest on the
  specification's derivation and the review's simulation (design review
  E-2, E-3).
* The core access times of the interface for the map, matrix and
  equalizer, for accesses that the core answers with ERROR and for accesses
  with cell delays, and the edge by which the fabric side sees a core reset,
  rest on `make access-edges`, a model of the handshake at ideal clock edges
  with each crossing's delay from the layout. The event bench times register
  accesses answered OKAY at zero delay only, and no simulation with cell
  delays has been run.
* Six mutants survive sign-off's bench (R29, R30, as in release 2.1). One holds
  `steer_file` low, so every steering direction reads the coefficient banks
  and no port shows it; the project's power rules stop the workload run on
  it (`make power-rules-negative`). Three lie in the memory test's logic: a
  failing-bit index bit of a repeater and a repeater's enable reset change
  nothing at the ports while the SRAMs are free of faults, and the
  project's fault-model run (`mbist_faults`) and SRAM probes catch both;
  `u_spec_b`'s read enable also high on a write only changes the macro's
  output after a write, which no register samples, and the project's pin
  probe fails it in every run. It is not proved equivalent. Lane 3's
  `product_valid` reset value and the map sum register's clock-gate enable
  stuck at 1 are caught by the project's clock-gating rules, as before.
* The clock network is as large as in release 2.0 (4.90 mW at 118 MHz in R29, 5.02 mW in release 2.0). The
  sequencer's control registers, which the control gate clocks in 95% of
  cycles while most change in fewer than one cycle in ten, and a tree with
  fewer levels were weighed and left for a later base (specification,
  Power plan).
* The memory test detects no retention, deceptive read destructive, linked
  or neighbourhood pattern sensitive faults (specification, Memory test).
  A chip that screens for retention must add its own pause through the
  host.
* The spares are 3.6% of the cells, not about 2%. The 150 um rule sets the
  count. Their flops now stop behind their group's clock gate (0.15 mW for
  all spares at 118 MHz, against 0.57 mW in release 2.0).
* Sign-off's RTL check leaves 287 compare points in the lanes' product
  registers to random simulation.
* The spare and floorplan scripts run in the flow's own tool; under OpenROAD
  a shared utilization helper stops (design review S-9).
* A release run leaves out the kit's extra DRC rules, as the sign-off command
  does above 10,000 cells. They ran clean on the same layout in R29.
* The hand-off views have limits that the chip team should know, listed in
  the integration notes (doc/integration.rst): the Liberty views carry no OCV
  derate in their arcs, their parasitics scale one nominal extraction, they
  leave out the block's set_max_delay exceptions, and the resolved SDCs take
  their reference pins at the slow corner alone. One set of views serves both
  grades.
* The frozen check's pin, pin-order and outline items hold the die and core
  boxes and every pin, not the L polygon's corners nor the supply pins.
* The trial SoC floorplan uses a stand-in FFT abstract and the same router
  that wrote our LEF, with no chip power grid and no timing.
* Gate-level simulation runs without cell delays. The test patterns are
  simulated on the final netlist without timing; the test modes' timing
  comes from sign-off's timing of the shift and capture modes.
* The test coverage meets 98%, but not every part's: `fabric_clk` 95.29%,
  the SRAM wrappers with their collars 95.30% to 96.78%, `u_stream_in`
  95.37% (collapsed). The test takes 71.801 ms at 25 MHz, longer than
  release 2.0's 51.4 ms, since the coefficient files of release 2.1 lengthen
  every chain. The patterns are slow stuck-at patterns. No
  transition-fault or at-speed patterns screen the 130 MHz grade (design
  review T-10). `fabric_rst_n` and `test_mode` are held high in test.
* The pattern generator now takes a register with an unknown clock pulse as
  unknown, as the gate-level simulation does. The silicon would often give a
  known value there. On this netlist that leaves one more fault untested.

## Build and test

The test command is `make ci`, which CI runs through `.ci/run`. It runs the
model's self-tests, the pattern generator's self-tests, the check of the 130 MHz grade's generated files, the
lock, design, bench, mutant and coverage checks of `signoff` at 118 MHz and
its design and bench checks at 130 MHz, the flow through placement with its floorplan, grid and
constraint checks, the equivalence of the placed netlist with the RTL, the
four-state checks with their negative runs, the bench with the clock-gating
rules, the event bench with its run on release 2.1's crossing and the early
sign-off run on the placed DEF. The pattern generator's
run and the pattern checks need the final netlist, which CI does not build,
and take about 45 minutes more, so they run in `make signoff` only. CI took
17 minutes on a fresh clone at f76dfab with an empty `HOME` (15 passed, 0
failed), while two sign-off runs shared the machine.

`make signoff` rebuilds everything from the sources: synthesis, floorplan,
power grid, placement with the spare cells and scan chains, clock tree,
routing, finishing and GDS of this tree's RTL. It runs the sign-off command
once for each grade on that layout (`signoff/marsabit_shb.toml` at 118 MHz
and `signoff/marsabit_shb_130mhz.toml` at 130 MHz, each with its own output
folder), runs it for power and IR drop during the memory test
(`signoff/marsabit_shb_memtest.toml` and `signoff/marsabit_shb_130mhz_memtest.toml`,
`--only power,ir`), and then runs the project's own checks. Earlier releases
are rebuilt from their commits. `make release-boundary-check`
rebuilds release 1.0 from its commit and holds the committed boundary view to
it. `make handoff` writes the views for chip integration into
`build/handoff`, with the functional SDC of each grade, the shift and capture
SDCs, the spare table and the test hand-off (STIL
patterns, scan chain description, coverage report and fault list).

```
make synth             # synthesis at the slow corner
make place             # floorplan, power grid, scan, placement of this RTL
make check-floorplan   # outline, utilization, keep-outs, pins, chains
make finish            # clock tree, routing and finishing (build/final)
make backend           # GDS, clock figures, scan shift, final checks
make synth-lanes2      # cell counts at four and two lanes
tests/run_bench.sh     # every bench run on the RTL and the memory-test fault runs, LANES=2 for two lanes, PERIOD_NS=7.692 at 130 MHz
tests/run_event_bench.sh  # the event bench: error pairs and bursts, core access times (LANES, PERIOD_NS)
make event-bench-negative # the event bench on release 2.1's crossing, which must fail
make access-edges      # host access times and the core reset's arrival from the crossings' delays
make xcheck            # the short four-state check
make xcheck-data       # the four-state run with three frames
make framing-seeds     # the framing run at seeds 1 to 12, both lane counts and grades
make spare-check       # spare groups, used cells, reach and the spare table on the final DEF
make handoff-check     # hand-off views, L-shaped abstract, the trial chip, the STIL read back
make atpg              # test patterns, fault list and coverage of the final netlist (build/atpg)
make atpg-selftest     # the pattern generator's self-tests on small netlists, with negative cases
make pattern-check     # the patterns and a sample of detections in gate-level simulation
make scan-en-timing    # scan_en's tree to every SCE pin at the slow corner
```

`build/` holds every result. Make it a link to a folder with room, for example
`ln -s /var/cache/marsabit/build build`.

## Tools

The flow needs the `signoff` command (the project's sign-off), the team's
synthesis, place-and-route, simulation and equivalence tools, OpenROAD for the
layout picture, Verilator, Python 3 with numpy and python-sat, a C compiler, and the IHP SG13G2 kit in
`$PDK_ROOT`. [tools/README.rst](tools/README.rst) names the tools, their
versions and which one runs each step.

## Layout of the repository

| folder | contents |
|---|---|
| `rtl/` | SystemVerilog, one module per file |
| `tb/`, `tests/` | the top-level testbench, its case generator and cases |
| `model/` | the bit-exact reference model and the table generator |
| `constraints/` | the SDC of each mode |
| `flow/` | one script per stage of the layout flow |
| `scripts/` | the project's own checks, the STIL writer and reader and the pattern checks |
| `atpg/` | the project's pattern generator and fault simulator |
| `tools/` | the tool layer: command lines and the synthesis script |
| `signoff/` | sign-off configuration, locked limits and open items |
| `doc/` | specification, interface, integration notes, design review |
| `runs/` | the table of runs and a record of each |
