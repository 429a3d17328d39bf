# Marsabit-SHB

**Release 2.1** (commit 3950aec, release run R28) is the current release:
a new base with release 2.0's function, registers, frame time, outline and
pins and 22% less power at the sustained workload (22.8 mW at 118 MHz and
24.9 mW at 130 MHz, against 29.3 and 31.8 mW), laid out again and signed
off at both grades with new scan patterns. Release 2.0 is commit aa63e06
(run R25), release 1.4 is commit 23e5354 (run R21), release 1.3
is commit 59343da (run R18), release 1.2 is commit 373f67b (run R16),
release 1.1 is commit 56784eb (run R12) and release 1.0 is commit 925477a
(run R9). The repository carries no tags: each release is named by its
commit.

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
hands off stuck-at patterns in STIL. The layout carries 65 groups of spare
cells and a revision field in `ID` bits 7:0, so that a later logic fix needs
new metal and via masks only. `ID` reads 0x53484220.

![Routed layout](doc/layout.png)

The picture is the routed block of release 2.1's base (record run R26; `make
picture` draws it): the L-shaped outline with the FFT's notch at the top
right, the two spectra SRAMs at the top left, the equalizer below them, the
matrix in the hub, the map to its right and the two coefficient banks along
the bottom under the lanes. The memory test's collars sit on the macros' pin
edges and its controller in the hub.

**Status: release 2.1** (commit 3950aec, release run R28). See
[runs/r28-release-2.1.rst](runs/r28-release-2.1.rst) for the release run's
verdicts and what it did not run. Release run R27 at 44318f2 passed every
step but one negative run of the hand-off check, whose longer timing arc
no longer fitted the new layout's slack on `spec_valid` (fixed in
3950aec, which changes nothing else). Record run R26 (a fresh clone at da05a1f
with `--record`) gave `SIGNOFF PASS marsabit_shb: 31 passed` and `SIGNOFF
PASS marsabit_shb_130mhz: 31 passed`, with the kit's extra DRC rules, and
renewed `runs/signoff.csv`. The commits between da05a1f and the release
change the power rules' negative runs, the hand-off check and the documents,
on none of which the layout depends, and the release runs' final DEF equals
R26's. Release
2.0 still builds from aa63e06: a fresh clone there rebuilt its final DEF
with R25's SHA-256 (2414cd0c...a1c7), and in a clone at 23e5354 `make
release-1.3-check` rebuilt release 1.2 from 373f67b and applied release
1.3's change, with the final DEF that release 1.4 uses (b860ff22...8447)
(both recorded in R27).

## Targets and results

The layout's figures are from record run R26 and the test and memory-test
power figures from release run R27; release run R28 repeats both. The two grades are one layout;
they differ only in the functional `core_clk` period. Timing is at the slow
corner (1.08 V, 125 C) with 5% OCV and the locked uncertainties.

| target | specification | 118 MHz (8.474 ns) | 130 MHz (7.692 ns) |
|---|---|---|---|
| core clock, setup, every mode at the slow corner | slack >= 0 | +1.113 ns | +0.331 ns |
| hold at the slow and fast corners | slack >= 0 | +0.347 ns (slow), +0.127 ns (fast) | the same |
| fabric clock, scan shift at 25 MHz | 20 ns, 40 ns | met (func, shift and capture modes) | met |
| frame time, four lanes, 16 bins, host polling the map | under 42,000 cycles | 36,802 cycles, 311.9 us | 36,620 cycles, 281.7 us |
| power at the sustained workload, memory test idle, typical corner (sign-off's power check) | at most 26.4 mW and 28.6 mW, 10% below release 2.0 | 22.8 mW (release 2.0: 29.3 mW, R25) | 24.9 mW (release 2.0: 31.8 mW, R25) |
| power by group at the workload (project's breakdown of the same analysis) | | clock network 5.03, registers 10.20, combinational 7.31, macros 0.27 mW (2.0: 5.02, 11.69, 7.13, 5.44) | 5.52, 11.12, 7.94, 0.28 mW (2.0: 5.50, 12.74, 7.75, 5.83) |
| static IR drop at the workload | 3% per rail, shared with the chip | 0.12% (2.0: 0.20%) | 0.13% (2.0: 0.21%) |
| memory test: SRAMs covered | every SRAM | all seven, at once, on the macros' BIST port | the same |
| memory test: algorithm | at least March C-, word backgrounds, bit-write mask | March C- over seven data backgrounds, then a bit-write mask element | the same |
| memory test: time | | 38,922 cycles, 329.8 us | 38,922 cycles, 299.4 us |
| memory test: injected faults (project's fault-model bench, fixed seed) | every claimed class in every SRAM, reported where predicted | 84 of 84 claimed faults (12 classes x 7 SRAMs) reported at the predicted SRAM, word and bit; unclaimed read-disturb faults: 3 of 7 found, as the model predicts | the same at 7.692 ns |
| power during the memory test, typical corner | no higher than release 2.0's | 45.5 mW, macros 26.9 mW (2.0: 45.7 mW, R25) | 50.1 mW, macros 29.7 mW (2.0: 50.3 mW, R25) |
| static IR drop during the memory test | 3% per rail | 0.18% | 0.20% |
| standard cells | about 32,000 | 39,180 synthesized, 7,946 registers (2.0: 34,914); 50,009 placed cells and macros in the layout with spares, ties and buffers | the same |
| outline (frozen), die area goal | L-shaped, notch 40% x 45% at the top right, at most 2,637,195 um2 | release 1.0's: 1948.80 x 1353.24 um (2,637,194 um2), notch 779.52 x 608.58 um | the same |
| pins | release 1.0's layer, edge and position | release 1.0's (frozen check and pin table) | the same |
| utilization of the L-shaped core (project's script) | 52% at the freeze | 70.64% routed without fill (69.45% without spares; 2.0: 62.38%) | the same |
| spare cells (project's spare check) | every register within 150 um of an unused cell of its clock | 65 groups, 1,820 cells (3.6%), none used, flops behind their group's clock gate; farthest register 133.9 um (`core_clk`), 130.1 um (`fabric_clk`) | the same |
| scan | full scan, eight chains, clock gating | chain 0: 123 `fabric_clk` flops, chains 1 to 7: 1,136 `core_clk` flops each and 1,137 in chain 7, every chain shifts | the same |
| capture mode (one clock per capture, 40 ns) | slack >= 0 at the slow and fast corners | setup +12.029 ns (slow), hold +0.127 ns (fast) | the same |
| `scan_en` tree (project's script, slow) | at every SCE pin before the next pulse | +9.920 ns, 8,350 endpoints | the same |
| stuck-at test coverage (project's pattern generator) | at least 98% | 98.42% of collapsed faults, 98.54% of uncollapsed; lanes 98.81% to 99.19%, `u_mbist` 98.48% | the same patterns |
| stuck-at fault coverage | | 92.47% collapsed, 93.15% uncollapsed | the same |
| patterns, test time at 25 MHz | | the chain test and 1,511 capture patterns (234 memory captures), 69.020 ms (2.0: 51.430 ms) | the same |
| patterns in gate-level simulation (project's check) | no mismatch | 11,394,954 bits of 1,512 patterns loaded directly and 212,403 bits of 27 patterns through the chains: 0 mismatches; 58 of 58 sampled detections and 8 of 8 chain-test detections confirmed | the same |
| clock skew and insertion (project's script, slow) | | `core_clk` 0.174 and 1.574 ns, `fabric_clk` 0.020 and 0.880 ns | the same |
| DRC with the kit's extra rules, LVS, antennas, router | clean | clean (R26: 862 rules) | clean |
| equivalence | layout equal to the RTL's netlist | sign-off's equivalence passes | the same |
| bench, gate simulation, mutants, coverage | every run, within the bars | 12 of 12 runs, 24 of 24 gate runs, 27 of 30 mutants (17 of 20 in control logic), 99.0% of lines, 98.4% of branches; release 2.0's bench unchanged, with the power rules in the project's own runs | the same at 7.692 ns |

Runs are recorded in [runs/](runs/README.rst), and the sign-off figures of
both grades in `runs/signoff.csv`.

## Open

* Six mutants survive sign-off's bench (R26, R27). The new one holds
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
* The clock network is as large as in release 2.0 (5.03 mW at 118 MHz). The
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
  does above 10,000 cells. They ran clean on the same layout in R26.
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
* The test coverage meets 98%, but not every part's: `fabric_clk` 94.55%,
  the SRAM wrappers with their collars 94.96% to 96.99%, `u_stream_in`
  95.40% (collapsed). The test takes 69.0 ms at 25 MHz, a third longer than
  release 2.0's, since the coefficient files lengthen every chain. The patterns are slow stuck-at patterns. No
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
rules and the early sign-off run on the placed DEF. The pattern generator's
run and the pattern checks need the final netlist, which CI does not build,
and take about 45 minutes more, so they run in `make signoff` only. CI took
15 minutes on a fresh clone at 44318f2 with an empty `HOME` (14 passed, 0
failed), while the release run shared the machine.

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
