# ATPG for marsabit_shb

The tool reads the routed netlist and the kit's Liberty at run time and writes stuck-at patterns for the test
procedure of the block (scan shift through eight chains at 25 MHz, one capture clock per pattern). It is a
Python package with one C file, the fault simulator, which make builds into the build folder and Python loads
with ctypes.

## Model

Every standard cell becomes one node per output, whose function is the Liberty function of that pin. A scan
register becomes a capture node over its own pins, its loaded value and a pulse term. The pulse term is the
capture clock of the pattern ANDed with the enable (GATE or SCE) of every clock gate on the register's clock
path, so a gated register keeps its loaded value when its gate is closed. The register of the other domain
keeps its value too. The asynchronous clear takes precedence in every case. SRAM outputs are X, and SRAM inputs
are only observed in the relaxed proofs below.

Values are three-valued in two rails, 64 patterns to a machine word. The solver sees the same rails for every
node that an SRAM output can reach, so a satisfying assignment is a test under the black boxes.

The chains are traced from each scan_out port back through buffers and inverters to a register output, and from
each SCD pin back in the same way, until the scan_in port is reached. The tool stops when a chain is broken,
mixes clocks or misses a register. The clock of each register is traced back through buffers, inverter pairs and
clock gates to a clock port.

## Faults

There is a stuck-at-0 and a stuck-at-1 on every pin of every standard cell and on every port bit. They are
collapsed by the three rules of the fault model:

- the output of a driver with a single load and that load's input
- the input and the output of a buffer or an inverter
- an input at its controlling value and the output it forces, for AND, NAND, OR and NOR functions, including
  those with inverted inputs

A site that carries a tie value is UT. A site with no path to a register pin, a clock gate, an output port or
an SRAM input is UU.

## Phases

| phase | work |
| --- | --- |
| chain test | pattern 0, sequential and fault-parallel from an all-X start, 1290 vectors |
| random | 64 patterns a word with a fixed seed, a quarter of them on fabric_clk |
| deterministic | SAT per fault on its fanout cone and the support of that cone |
| compaction | merging of compatible cubes, then reverse-order fault simulation |

The chain test simulates every fault whose site feeds an SCD, SCE, CLK or RESET_B pin, a clock gate's SCE or
CLK pin or a scan_out port. Faults that keep their net at its shift value are left out, because they change
nothing in shift. An unknown value keeps the name of the one start value that it follows, so a register that is
never clocked, and the registers that shift its value on, are known to hold one value. Whatever a register or a
clock-gate latch stores is one value too, so an unknown that it takes without a name becomes a new start. Two
strobes that need opposite values of one start detect the fault for either value of it. Without this, every
stuck clock would end as PD.

Faults on the clock network are left to the chain test, since the capture model has no clock waveform. A fault
that the chain test only possibly detects stays a target of the capture phases.

The solver runs on the nearest eight observation points first and on all of them only when that fails. A test
keeps only the inputs and loaded values in the support of one observation point where it detects the fault,
since the rest cannot change the values there. The tests of a batch of faults are then merged where they agree,
the free bits are filled from the seed, and the merged patterns are fault-simulated against every open fault. An
unsatisfiable fault is tried again with the held inputs and the clocks free, the SRAM outputs free and the SRAM
inputs observed. It is UR when that fails too. Otherwise it is AU, and further runs name what blocks it: a
single held input, the held inputs together, or the SRAM black boxes. A conflict limit ends in ND.

## Outputs

| file | content |
| --- | --- |
| patterns.json | chains, the chain test and every capture pattern with load, inputs, expected outputs and unload |
| faults.txt | one line per collapsed fault: class, site, stuck value, domain, unit, equivalents, detail |
| coverage.rpt | counts by class, test and fault coverage, both by domain and by unit, pattern count and test time |
| atpg.log | the chains, the phase times and the progress of each phase |

A DS detail names the first pattern that detects the fault and the first observation point in that pattern,
with the outputs ahead of the chains and the chains in index and position order. The domain is the clock of the
registers that observe the site, or none when no register or both domains do. The unit comes from the
hierarchical instance name, and for a flattened name from the units of the cells that the site drives.

After the outputs are written, a sample of the DS faults (100 by default) is simulated again at its first
pattern and observation point by a plain scalar evaluator of the same model, together with the expected strobes
of those patterns. A difference stops the tool.

## Running

```
make -f atpg/atpg.mk atpg THREADS=4
make -f atpg/atpg.mk atpg-selftest
```

The self-test cases in tests/cases/atpg are small netlists of kit cells, each with a settings file and the
expected classes of named faults. The cases whose names start with negative_ hold a wrong expectation on
purpose, and atpg-selftest requires each of them to fail. Two cases require the tool to stop, one on a broken
chain and one on a register outside the chains.

The seed, the random word limit and the conflict limit are in marsabit_shb.toml. The hash seed of Python is
pinned in atpg.mk, and every parallel step returns its results in a fixed order, so the outputs repeat byte for
byte.

## Limits

- The capture model has no clock waveform, so a clock network fault that the chain test misses is ND or PD.
- The chain test shifts X in during its unload, which is sound for any load of the first capture pattern but
  may leave some faults PD.
- Names follow one start at a time. A stuck scan enable on a register whose next value mixes two unknown starts
  (a counter bit fed by its unloaded neighbour, for example) gets a new start at every clock and ends PD, as does
  every register that captures an SRAM output.
- The flush 0011 holds a single value in a chain shorter than three cells, so such a chain cannot detect a stuck
  value of that sort. The chains of the block are 122 and 644 cells long.
- The solver's cone includes the support of every observation point in the cone, which is large for faults near
  the resets.
