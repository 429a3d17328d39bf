# Marsabit-SHB

**Release 1.0**, tag `v1.0`, signed off in run R9 at commit 925477a.

Marsabit-SHB is the spherical-harmonic beamformer of the acoustic-camera SoC.
It takes the 32 microphone spectra of each frame from the FFT, projects up to
16 selected bins onto the 16 real spherical-harmonic coefficients of orders 0
to 3, equalizes them, steers them to 512 directions and integrates beam power
into a map that the host reads over AHB-Lite as binary32. It is one flat hard
block on IHP SG13G2 with seven single-port SRAMs, about 30,000 standard cells,
a 118 MHz core clock and a 50 MHz AHB clock.

![Routed layout](doc/layout.png)

The picture is the routed block of run R8: the L-shaped outline with the FFT's
notch at the top right, the two spectra SRAMs at the top left, the equalizer
below them, the matrix in the hub, the map to its right and the two
coefficient banks along the bottom under the lanes.

**Status: release 1.0** (tag `v1.0`). `make signoff SIGNOFF_FLAGS=--release`
in a fresh clone at commit 925477a rebuilt the block from the sources to GDS
and gave `SIGNOFF PASS marsabit_shb: 30 passed` with the release bars and the
figures of the record, every one of the project's own checks passed in the
same run, and `make handoff` and `make handoff-check` passed after it (run
R9). The closure run R8 at commit 5260d9a, with the same design and layout,
signed off with the kit's extra DRC rules and wrote the record. The outline is
frozen and fixed in the floorplan settings. What the release does not cover is
listed under Open below and in the release notes (doc/release_notes.rst).

## Targets and results

All figures are from run R8 at commit 5260d9a, which run R9 repeated for the release, unless another run is named.

| target | specification | result |
|---|---|---|
| core clock, setup, every mode at the slow corner (1.08 V, 125 C), 5% OCV | 8.474 ns, slack >= 0 | +0.143 ns |
| hold at the slow and fast corners | slack >= 0 | +0.130 ns (fast), +0.370 ns (slow) |
| fabric clock, scan shift at 25 MHz | 20 ns, 40 ns | met in the same checks (func and shift modes) |
| frame time, four lanes, 16 bins, host polling the map | under 42,000 cycles | 36,802 cycles, 3,746 of them host stalls |
| frame time, two lanes | under 84,000 cycles | 73,446 cycles (bench at two lanes) |
| standard cells | about 32,000 | 29,893 synthesized (20,880 at two lanes, R1), 35,590 placed |
| outline (frozen), die area goal | L-shaped, notch 40% x 45% at the top right, at most 2,637,195 um2 | 1948.80 x 1353.24 um (2,637,194 um2), notch 779.52 x 608.58 um |
| utilization of the L-shaped core | 52% at the freeze | 51.96% at the floorplan, 54.14% routed without fill |
| pin edges | spectra on the notch's inner edge, the rest at the bottom | as required, held by the floorplan check |
| scan | full scan, eight chains, clock gating | chain 0: 116 `fabric_clk` flops, chains 1 to 7: 585 `core_clk` flops, every chain shifts |
| clock skew and insertion (project's script, slow) | | core_clk 0.157 and 1.463 ns, fabric_clk 0.014 and 0.872 ns |
| signal layers, supply layers | Metal1 to Metal5, Metal5 and TopMetal1 | as required (sign-off routing check) |
| static IR drop | 3% per rail, shared with the chip | 0.12% (VDD) and 0.10% (VSS) at 27.9 mW |
| DRC with the kit's extra rules, LVS, antennas, router | clean | clean (862 rules) |
| equivalence, placed netlist to RTL | proved | proved |
| bench, gate simulation, mutants, coverage | every run, within the bars | 12 of 12 runs, 24 of 24 gate runs, 29 of 30 mutants (19 of 20 in control logic), 99.7% of lines |
| four-state runs | no unknown at a control output | `xcheck` and `xcheck_data` (three frames, every port from reset release) pass |
| SoC floorplan | FFT block in the notch | trial chip with the L-shaped abstract: no placement fault, no router violation |

Runs are recorded in [runs/](runs/README.rst), and the sign-off figures in
`runs/signoff.csv`.

## Open

* Two mutants survive sign-off's bench (lane 3's `product_valid` reset value,
  and the map sum register clocked every cycle). No port shows them. The
  clock-gating rules catch both in the project's own runs, which sign-off's
  bench can't carry because it may not reach inside the design. Proofs of
  their equivalence ended without an answer, so neither is proved (R8).
* The release run leaves out the kit's extra DRC rules, as the sign-off
  command does above 10,000 cells. They ran clean on the same layout in R8.
* The hand-off views have limits that the chip team should know, listed in
  the integration notes (doc/integration.rst): the Liberty views carry no OCV
  derate in their arcs, their parasitics scale one nominal extraction, they
  leave out the block's set_max_delay exceptions, and the resolved SDCs take
  their reference pins at the slow corner alone.
* The trial SoC floorplan uses a stand-in FFT abstract and the same router
  that wrote our LEF, with no chip power grid and no timing.
* One global-route gcell edge beside the matrix ends a track over the
  adjusted capacity, which detailed routing closes (R4, R8).
* Setup margin at the slow corner is 0.143 ns, on the sequencer's `steer`
  flag to the lanes' operand selects, and hold margin at the fast corner is
  0.130 ns, on SRAM data inputs (R8).

## Build and test

The test command is `make ci`, which CI runs through `.ci/run`. It runs the
model's self-tests, the lock, design, bench, mutant and coverage checks of
`signoff`, the flow through placement with its floorplan, grid and
constraint checks, the equivalence of the placed netlist with the RTL, the
four-state checks with their negative runs, the bench with the clock-gating
rules and the early sign-off run on the placed DEF.

`make signoff` rebuilds everything from the sources to GDS, runs the
sign-off command and then the project's own checks. `make handoff` writes the
views for chip integration into `build/handoff`.

```
make synth             # synthesis at the slow corner
make place             # floorplan, power grid, scan, placement
make check-floorplan   # outline, utilization, keep-outs, pins, chains
make backend           # clock trees, routing, fill, GDS and their checks
make synth-lanes2      # cell counts at four and two lanes
tests/run_bench.sh     # every bench run on the RTL, LANES=2 for two lanes
make xcheck            # the short four-state check
make xcheck-data       # the four-state run with three frames
make handoff-check     # hand-off views, L-shaped abstract and the trial chip
```

`build/` holds every result. Make it a link to a folder with room, for example
`ln -s /var/cache/marsabit/build build`.

## Tools

The flow needs the `signoff` command (the project's sign-off), the team's
synthesis, place-and-route, simulation and equivalence tools, OpenROAD for the
layout picture, Verilator, Python 3 with numpy, and the IHP SG13G2 kit in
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
| `scripts/` | the project's own checks |
| `tools/` | the tool layer: command lines and the synthesis script |
| `signoff/` | sign-off configuration, locked limits and open items |
| `doc/` | specification, interface, integration notes, design review |
| `runs/` | the table of runs and a record of each |
