# Marsabit-SHB

Marsabit-SHB is the spherical-harmonic beamformer of the acoustic-camera SoC.
It takes the 32 microphone spectra of each frame from the FFT, projects up to
16 selected bins onto the 16 real spherical-harmonic coefficients of orders 0
to 3, equalizes them, steers them to 512 directions and integrates beam power
into a map that the host reads over AHB-Lite as binary32. It is one flat hard
block on IHP SG13G2 with seven single-port SRAMs, about 30,000 standard cells,
a 118 MHz core clock and a 50 MHz AHB clock.

![Placed layout](doc/layout.png)

The picture is the placed design of run R3 (commit 219071a): the L-shaped core
with the FFT's notch at the top right, the two spectra SRAMs at the top left,
the lanes over the coefficient banks along the bottom, the matrix in the hub
and the map to its right.

**Status: not signed off.** The design has been placed, not yet routed. No
whole `signoff` run has been made, so no check beyond the ones listed below
has a verdict.

## Targets and results

| target | specification | result | from |
|---|---|---|---|
| core clock, setup at the slow corner | 8.474 ns, slack >= 0 | +1.134 ns after placement, ideal clocks | R3, commit 219071a |
| hold at the slow and fast corners | slack >= 0 | not measured before the clock tree | |
| fabric clock | 20 ns | met in the same placed run | R3 |
| frame time, four lanes, host polling the map | under 42,000 cycles | 36,802 cycles (`FIGURE frame_cycles`), 3,746 stall cycles | bench `+test=workload`, commit 0d3b6cf |
| standard cells | about 32,000 | 30,102 at four lanes, 20,880 at two | R1 |
| starting utilization of the L-shaped core | 52% | 52.00% at the floorplan, 53.05% placed | R3 |
| notch | 40% x 45% of the outline, top right | 780.00 x 608.58 um of 1949.76 x 1353.24 um | R3 |
| pin edges | spectra on the notch's inner edge, the rest at the bottom | held by the floorplan check | R3 |
| scan | full scan, eight chains | chain 0: 116 `fabric_clk` flops, chains 1 to 7: 585 `core_clk` flops each | R3 |
| signal layers | Metal1 to Metal5 | set in the flow; not routed yet | |
| static IR drop | 3% per rail | not analysed yet | |
| equivalence of the placed netlist with the RTL | proved | proved | `make equivalence-place` |
| bench on the RTL | every run passes | 12 of 12 | `signoff --only lock,design,bench` |
| mutants, coverage | within the bars, 90% | within the bars (four survivors), 99.7% of lines and 99.5% of branches | `signoff --only mutants,coverage` |
| sign-off | SIGNOFF PASS | not run | |

Runs are recorded in [runs/](runs/README.rst).

## Build and test

The test command is `make ci`, which CI runs through `.ci/run`. It runs the
model's self-tests, the lock, design, bench, mutant and coverage checks of
`signoff`, the flow through placement with its floorplan, grid and
constraint checks, the equivalence of the placed netlist with the RTL, and the
early sign-off run on the placed DEF.

```
make synth             # synthesis at the slow corner
make place             # floorplan, power grid, scan, placement
make check-floorplan   # outline, utilization, keep-outs, pins, chains
make synth-lanes2      # cell counts at four and two lanes
tests/run_bench.sh     # every bench run on the RTL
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
