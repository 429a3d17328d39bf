# Marsabit-SHB

**Release 1.4** (commit 23e5354, run R21) is the current release: release 1.3's layout, unchanged,
with its manufacturing test. It adds the capture mode to sign-off at both
grades and hands off stuck-at patterns in STIL with their coverage, the scan
chain description and the capture SDC. Release 1.3 is commit
59343da (run R18), release 1.2 is commit 373f67b (run R16), release 1.1 is
commit 56784eb (run R12) and release 1.0 is commit 925477a (run R9). The
repository carries no tags: each release is named by its commit.

Marsabit-SHB is the spherical-harmonic beamformer of the acoustic-camera SoC.
It takes the 32 microphone spectra of each frame from the FFT, projects up to
16 selected bins onto the 16 real spherical-harmonic coefficients of orders 0
to 3, equalizes them, steers them to 512 directions and integrates beam power
into a map that the host reads over AHB-Lite as binary32. It is one flat hard
block on IHP SG13G2 with seven single-port SRAMs, about 30,000 standard cells
of logic, a core clock of 118 MHz or, in the faster speed grade, 130 MHz, and
a 50 MHz AHB clock. From release 1.2 the layout carries 53 groups of spare
cells and a revision field in `ID` bits 7:0, so that a later logic fix needs
new metal and via masks only. Release 1.3 is the first such fix: it adds
`IRQ_STATUS.MISSED` and reads revision 0x02. Release 1.4 adds the block's
production test: the chain test and 1,136 stuck-at capture patterns through the eight scan chains
with a test coverage of 98.04% (collapsed faults) and 98.29% (uncollapsed).

![Routed layout](doc/layout.png)

The picture is the routed block of release 1.3 (commit 53ad105; `make picture` draws
it): the L-shaped outline with the FFT's notch at the top right, the two
spectra SRAMs at the top left, the equalizer below them, the matrix in the
hub, the map to its right and the two coefficient banks along the bottom
under the lanes. The spare groups are small blocks spread over the logic. It
looks as release 1.2 does, since only 30 nets changed, and release 1.4 has the
same layout.

**Status: release 1.4** (commit 23e5354, release run R21). `make signoff
SIGNOFF_FLAGS=--release` in a fresh clone gave `SIGNOFF PASS marsabit_shb:
32 passed` and `SIGNOFF PASS marsabit_shb_130mhz: 32 passed` with the
capture mode in, and `23 passed, 0 failed` with the project's 21 own checks
and the hand-off (86 minutes). The layout is release 1.3's: at that commit `make signoff` rebuilds release
1.2 from its commit, holds its final DEF to release run R16's SHA-256, runs
release 1.3's metal-only change on it (eco/) and holds the result to release
run R18's SHA-256. On that layout `make signoff` times the new capture mode
at both corners and grades, runs the project's pattern generator (atpg/) on
the final netlist, and checks its patterns in the gate-level simulation:
every pattern loaded and unloaded directly, 27 of them through the chains,
and a sample of the detections forced as faults (run R20 in the working tree,
repeated in R21). `make handoff` adds the STIL patterns, the chain
description, the coverage report and the fault list, and `make
handoff-check` reads them back. The test coverage meets the 98% target on
both lists; what it leaves, and what the release does not cover, is listed
under Open below and in the release notes (doc/release_notes.rst).

**Work towards release 2.0 on main.** From commit fd7a6b6 on, main holds the
next base: the memory built-in self-test of all seven SRAMs (specification,
Memory test), on a new layout inside release 1.0's outline and pins. Its RTL,
testbench runs and fault model are in, and `make signoff` on main builds the
new base from this tree's synthesis, no longer release 1.3's layout. Trial run
R22 (runs/r22-new-base-trial.rst) took it to a routed layout with DRC, LVS,
timing and electrical checks passing at 130 MHz; release 2.0 itself, its scan
patterns and its power during the test are not done yet. The tables below are
release 1.4's.

## Targets and results

The layout's figures are from run R17 at commit 53ad105, which the release
runs R18 (release 1.3) and R21 (release 1.4) repeated unchanged. The test
figures are from run R20, which R21 repeated. Another run is named where one
applies.
The two grades are one layout; they differ only in the functional `core_clk`
period. Timing is at the slow corner (1.08 V, 125 C) with 5% OCV and the
locked uncertainties.

| target | specification | 118 MHz (8.474 ns) | 130 MHz (7.692 ns) |
|---|---|---|---|
| core clock, setup, every mode at the slow corner | slack >= 0 | +1.233 ns | +0.451 ns |
| hold at the slow and fast corners | slack >= 0 | +0.372 ns (slow), +0.141 ns (fast) | the same |
| fabric clock, scan shift at 25 MHz | 20 ns, 40 ns | met (func, shift and capture modes) | met |
| frame time, four lanes, 16 bins, host polling the map | under 42,000 cycles | 36,802 cycles, 311.9 us | 36,620 cycles, 281.7 us |
| frame time, two lanes | under 84,000 cycles | 73,446 cycles (project's bench) | 73,082 cycles (project's bench) |
| power at the sustained workload, typical corner | | 28.4 mW | 30.8 mW (spares 1.2 mW against release 1.1) |
| static IR drop | 3% per rail, shared with the chip | 0.14% | 0.15% |
| standard cells | about 32,000 | 29,787 synthesized from the new RTL; the layout's 37,441 (fill left out, 36,010 without spares) are release 1.2's | the same |
| metal-only change | release 1.2's base layers, no cell added, removed, resized or moved | frozen check: base layers, pins, pin order and outline unchanged; 0 cells added, removed, resized or moved; 30 nets rerouted | the same layout |
| layers changed (project's GDS comparison) | metal and via layers only | Metal1 to Metal5 and Via1 to Via4 (nine masks); every layer below Metal1 and TopVia1 to TopMetal1 unchanged | the same |
| `IRQ_STATUS.MISSED`, revision | bit 2 set by a period that ends with `FRAME` set, RW1C; `ID` 0x53484202 | 9 spare cells of `spare_fabric_01` (four NAND2, AND2, OAI21, NOR2, MUX2, a flop), revision bits 0 and 1 rewired, reads 0x02 | the same |
| new paths (change's own timing after routing) | slack >= 0 | setup +7.820 ns (slow), hold +0.227 ns into `ahb_rdata[2]` and +0.249 ns into `MISSED` (fast) | the same (`fabric_clk` paths) |
| spare cells (project's spare check) | every register within 150 um of an unused cell of its clock | 53 groups, 1,431 cells (3.8%), 9 used; farthest register 132.0 um (`core_clk`), 129.5 um (`fabric_clk`) | the same |
| outline (frozen), die area goal | L-shaped, notch 40% x 45% at the top right, at most 2,637,195 um2 | release 1.0's: 1948.80 x 1353.24 um (2,637,194 um2), notch 779.52 x 608.58 um | the same |
| pins | release 1.0's layer, edge and position | release 1.2's, which equal release 1.0's (pin table) | the same |
| utilization of the L-shaped core (project's script) | 52% at the freeze | 56.02% routed without fill (55.13% without spares) | the same |
| scan | full scan, eight chains, clock gating | chain 0: 122 `fabric_clk` flops, the used spare flop among them, chains 1 to 7: 644 `core_clk` flops each, every chain shifts | the same |
| capture mode (one clock per capture, 40 ns) | slack >= 0 at the slow and fast corners | setup +13.421 ns (slow), hold +0.372 ns (slow), +0.141 ns (fast) | the same |
| `scan_en` tree (project's script, slow) | at every SCE pin before the next pulse | +11.837 ns, 4,739 pins | the same |
| stuck-at test coverage (project's pattern generator) | at least 98% | 98.04% of collapsed faults, 98.29% of uncollapsed; `core_clk` 98.06%, `fabric_clk` 95.78% | the same patterns |
| stuck-at fault coverage | | 92.10% collapsed, 92.97% uncollapsed | the same |
| patterns, test time at 25 MHz | | the chain test and 1,136 capture patterns (190 memory captures), 29.473 ms | the same |
| patterns in gate-level simulation (project's check) | no mismatch | 4,959,582 bits of every pattern loaded directly and 27 patterns through the chains: 0 mismatches; 52 of 52 sampled detections and 8 of 8 chain-test detections confirmed | the same |
| clock skew and insertion (project's script, slow) | | core_clk 0.181 and 1.625 ns, fabric_clk 0.034 and 0.863 ns | the same |
| signal layers, supply layers | Metal1 to Metal5, Metal5 and TopMetal1 | as required (sign-off routing check) | the same |
| DRC with the kit's extra rules, LVS, antennas, router | clean | clean | clean |
| equivalence | layout equal to the new RTL's netlist, placed netlist proved | sign-off's equivalence passes; the full flow's placed netlist proved | the same |
| bench, gate simulation, mutants, coverage | every run, within the bars | 12 of 12 runs, 24 of 24 gate runs, 29 of 30 mutants (19 of 20 in control logic), 99.7% of lines | the same at 7.692 ns |
| four-state runs | no unknown at a control output | `xcheck` and `xcheck_data` pass | `xcheck_data` passes |
| SoC floorplan | FFT block in the notch | trial chip with the L-shaped abstract: no placement fault, no router violation | the same abstract |

Runs are recorded in [runs/](runs/README.rst), and the sign-off figures of
both grades in `runs/signoff.csv`.

## Open

* The change needs nine new masks (Metal1 to Metal5, Via1 to Via4). Neither
  limiting the change's global routes to Metal1 to Metal3 nor limiting the
  detailed router held Metal4 and Metal5 (specification, missed-map change).
* `MISSED` is one sticky bit. It counts no periods, and a write of 1 to
  `FRAME` that meets the event exactly sets it although no map was lost.
  The bench cases that aim an event into the three `fabric_clk` cycles after
  a fabric reset and at a write of 0x4 with `FRAME` clear came after
  release 1.3 (commit d11de7a) and are part of release 1.4's bench.
* The spares cost 1.2 mW at 130 MHz against release 1.1 (29.6 to 30.8 mW) and
  1.1 mW at 118 MHz, almost all of it the clock pins of the 106 spare flops
  and their share of the tree; the spare cells themselves take 0.58 mW. A
  later base could put the spare flops behind a clock gate whose enable a
  metal change sets. The spares are 3.8% of the cells, not about 2%: the
  150 um rule sets the count.
* Two mutants survive sign-off's bench (lane 3's `product_valid` reset value,
  and the map sum register's clock-gate enable stuck at 1). No port shows
  them. The clock-gating rules catch both in the project's own runs, which
  sign-off's bench can't carry because it may not reach inside the design.
  Neither is proved equivalent (R8, again in R17).
* Sign-off's RTL check leaves 287 compare points in the lanes' product
  registers to random simulation.
* The spare and floorplan scripts run in the flow's own tool; under OpenROAD
  a shared utilization helper stops (design review S-9).
* A release run leaves out the kit's extra DRC rules, as the sign-off command
  does above 10,000 cells. They ran clean on the same layout in R17.
* The hand-off views have limits that the chip team should know, listed in
  the integration notes (doc/integration.rst): the Liberty views carry no OCV
  derate in their arcs, their parasitics scale one nominal extraction, they
  leave out the block's set_max_delay exceptions, and the resolved SDCs take
  their reference pins at the slow corner alone. One set of views serves both
  grades.
* The frozen check's pin, pin-order and outline items hold the die and core
  boxes and every pin, not the L polygon's corners nor the supply pins. Its
  base-layer item and the project's GDS comparison hold every cell and layer
  below Metal1.
* The trial SoC floorplan uses a stand-in FFT abstract and the same router
  that wrote our LEF, with no chip power grid and no timing.
* Gate-level simulation runs without cell delays. The test patterns are
  simulated on the final netlist without timing; the test modes' timing
  comes from sign-off's timing of the shift and capture modes.
* Hold margin at the fast corner is 0.141 ns, on the map port's write
  data into the matrix SRAM; setup margin at 130 MHz is +0.451 ns.

* The block's test coverage meets 98%, but not every part's: `fabric_clk`
  95.78%, sites that reach both clocks 96.57%, the logic in front of each
  SRAM 45% to 63%, the `scan_en` tree and the scan path's hold buffers 89.10%, `u_ahb`
  94.50% (collapsed). Of the 3,649 ATPG-untestable faults, 1,820 are
  stuck-at-0 on a flop's `SCE` that acts in shift only and that the chain
  test leaves unknown, 1,744 lie in front of the SRAMs (945 of them proved
  to have no memory capture of two to four pulses), 74 in the fabric reset
  tree and 11 on `test_mode`. A test-mode path around the SRAMs in a later
  base would recover most of the SRAM share.
* The SRAMs are not tested by the patterns, and the chip's memory test is
  open. The host reaches `u_map`, `u_matrix` and `u_equalizer` over AHB, but
  `u_spec_a`, `u_spec_b`, `u_coef_0` and `u_coef_1` have no path for a memory
  test in this layout (design review T-2). A later base could bring out a
  BIST port or gate the SRAM enables with `scan_en`.
* The patterns are slow stuck-at patterns. No transition-fault or at-speed
  patterns screen the 130 MHz grade (design review T-10).
* `fabric_rst_n` and `test_mode` are held high in test, so the fabric
  reset tree stuck high (74 faults) and the functional reset select (11) are
  ATPG-untestable; a reset pulse procedure and a capture with `test_mode`
  low could test them.
* The chain test classifies 11,785 faults (mostly on clock nets) by the
  constant-unload argument of the generator's own unknown tracking, which the
  gate-level check confirms on a sample from X and from all-0 and all-1
  register states only. The gate-level samples are 52 detected and 8
  chain-test faults of about 182,000.

## Build and test

The test command is `make ci`, which CI runs through `.ci/run`. It runs the
model's self-tests, the pattern generator's self-tests, the check of the 130 MHz grade's generated files, the
lock, design, bench, mutant and coverage checks of `signoff` at 118 MHz and
its design and bench checks at 130 MHz, the flow through placement with its floorplan, grid and
constraint checks, the equivalence of the placed netlist with the RTL, the
four-state checks with their negative runs, the bench with the clock-gating
rules and the early sign-off run on the placed DEF. The pattern generator's
run and the pattern checks need the final netlist, which CI does not build,
and take about 12 minutes more, so they run in `make signoff` only.

`make signoff` rebuilds everything from the sources: synthesis, floorplan,
power grid, placement with the spare cells and scan chains, clock tree,
routing, finishing and GDS of this tree's RTL. It runs the sign-off command
once for each grade on that layout (`signoff/marsabit_shb.toml` at 118 MHz
and `signoff/marsabit_shb_130mhz.toml` at 130 MHz, each with its own output
folder) and then the project's own checks. Release 1.4's layout (release
1.3's metal-only change of release 1.2) is rebuilt from its commit, 23e5354.
`signoff/marsabit_shb_memtest.toml` and `signoff/marsabit_shb_130mhz_memtest.toml`
take power and IR drop from the memory-test run (`--only power,ir`). `make release-boundary-check`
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
