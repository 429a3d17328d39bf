# ATPG for marsabit_shb

The tool reads the routed netlist and the kit's Liberty at run time and writes stuck-at patterns for the test
procedure of the block (scan shift through eight chains at 25 MHz, one capture clock per pattern). It is a
Python package with one C file, the fault simulator, which make builds into the build folder and Python loads
with ctypes.

## Model

Every standard cell becomes one node per output, whose function is the Liberty function of that pin. A scan
register becomes a capture node over its own pins, its loaded value and a pulse term. The pulse term is the
capture clock of the pattern ANDed with the enable (GATE or SCE) of every clock gate on the register's clock
path, so a gated register keeps its loaded value when its gate is closed. An unknown pulse term makes the
register unknown, even where its data equals its loaded value, as the kit's flop does in the gate-level
simulation. The register of the other domain keeps its value too. The asynchronous clear takes precedence in every case. SRAM outputs are X, and SRAM inputs
are only observed in the relaxed proofs below.

Values are three-valued in two rails, 64 patterns to a machine word. The solver sees the same rails for every
node that an SRAM output can reach, so a satisfying assignment is a test under the black boxes.

### Memory patterns

A memory pattern pulses core_clk two to four times with the inputs held, and its outputs are strobed before the
first pulse only. Each pulse is one frame of the capture model above, with the registers and clock gates taken
from the frame before. Between the frames the SRAMs are modelled after the kit's behavioral model:

- at the start every word and A_DOUT are X
- A_BIST_EN = 1 selects the BIST port (A_BIST_ADDR, A_BIST_DIN, A_BIST_BM, A_BIST_MEN, A_BIST_WEN, A_BIST_REN and
  A_BIST_CLK) and A_BIST_EN = 0 the functional port, and the rules below apply to the selected pins
- a pulse with MEN = 1 and WEN = 1 writes DIN into the word at ADDR where BM = 1
- a pulse with MEN = 1 and REN = 1 loads A_DOUT with the word, or with the word as written when WEN = 1
- in every other case A_DOUT holds

An SRAM clock is traced like a register clock, so a gate on its way adds its enable to the pulse. The kit's model
switches the clock with the other pins, which is exact only while both clock pins hang on one net, as they do in
the collars. A_BIST_CLK on that net takes the traced pulse of A_CLK, and on any other net its pulse is unknown.
We make every doubt pessimistic. An unknown A_BIST_EN makes the whole memory and A_DOUT X from then on unless
neither clock can pulse, even where both ports carry the same values. An unknown pulse, an unknown MEN while the
clock pulses or an unknown WEN while MEN = 1 on the selected port does the same. An unknown address makes the
memory X on a write and A_DOUT X on a possible read. An unknown BM bit leaves a known result only where the old
bit and the data are both 0, since the kit's model computes the word as (old AND NOT BM) OR (DIN AND BM). A word
that was not written in the pattern reads as X, whatever the shift left in it.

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

A site that carries a tie value is UT. A site with no path to a register pin, a clock gate or an output port
is UU. The path may pass through an SRAM from any of its inputs to any of its outputs, so logic that feeds only
SRAM inputs is UU only when no output of those SRAMs leads anywhere. Otherwise it is at best AU.

A fault takes the first class that applies in the order UT, UU, DC, DS, UR, AU, PD, ND.

## Phases

| phase | work |
| --- | --- |
| chain test | pattern 0, sequential and fault-parallel from an all-X start, two load_unloads |
| random | 64 patterns a word with a fixed seed, a quarter of them on fabric_clk |
| deterministic | SAT per fault on its fanout cone and the support of that cone |
| compaction | merging of compatible cubes, then reverse-order fault simulation |
| memory | SAT over two to four frames with the SRAMs modelled, for the faults that only the black boxes hide |
| chain test again | pattern 0 for the faults it left possibly detected, with the first capture pattern's load shifted in |

The chain test simulates every fault whose site feeds an SCD, SCE, CLK or RESET_B pin, a clock gate's SCE or
CLK pin or a scan_out port. Faults that keep their net at its shift value are left out, because they change
nothing in shift. An unknown value keeps the name of the one start value that it follows, so a register that is
never clocked, and the registers that shift its value on, are known to hold one value. Whatever a register or a
clock-gate latch stores is one value too, so an unknown that it takes without a name becomes a new start. Two
strobes that need opposite values of one start detect the fault for either value of it. Without this, every
stuck clock would end as PD.

A DC detail ends with by=simulation when the faulty chain test unloads a known value opposite to the fault-free
one. It ends with by=constant_unload when the detection comes from a named unknown start. Such a start is a
register whose clock or scan enable the fault stops, so the register never changes and holds one unknown value.
Every bit of its chain passes through it in the load and in the unload, so the cells behind it unload one
constant, whichever it is, and the flush 0011 needs both values at the strobes. Two strobes that need opposite
values of one start are therefore a detection.

Faults on the clock network are left to the chain test, since the capture model has no clock waveform. A fault
that the chain test only possibly detects stays a target of the capture phases.

The first run of the chain test shifts X in during its unload, because the capture patterns do not exist yet.
On the tester that unload shifts in the load of pattern 1 (with 0 in the padding of the shorter chain). Once
the patterns are fixed, the faults that the first run left possibly detected are simulated again with exactly
that stream. This matters for a stuck-at-0 on a scan enable. The register then takes its functional data in
shift, and that data follows the cells that the unload refills. With X shifted in those cells turn X, and so
does the faulty unload behind the register. With the real stream they are known, and a fault that now unloads a
known wrong value is DC by=simulation. The detection holds for this pattern set only, so a change of pattern 1
needs a new run.

The solver runs on the nearest eight observation points first and on all of them only when that fails. A test
keeps only the inputs and loaded values in the support of one observation point where it detects the fault,
since the rest cannot change the values there. The tests of a batch of faults are then merged where they agree,
the free bits are filled from the seed, and the merged patterns are fault-simulated against every open fault. An
unsatisfiable fault is tried again with the held inputs and the clocks free, the SRAM outputs free and the SRAM
inputs observed. It is UR when that fails too. Otherwise it is AU, and further runs name what blocks it: a
single held input, the held inputs together, or the SRAM black boxes. A conflict limit ends in ND.

The AU faults whose proof names the SRAM black boxes are then the targets of memory patterns. The solver unrolls
the good and the faulty machine over the frames, with the SRAM model of the section above in the same two rails.
Only the SRAMs that the fault reaches take the faulty values. Observation is at the outputs in the first frame
and at the registers after the last pulse, where the eight nearest registers of the last frame are tried first
as in the single-pulse search. A first round tries three pulses (write, read, capture of the read data), then
two, then four, and cuts the first frame down to the paths into the SRAMs. The fault changes no register or
output in that frame, since it is AU there, but it can turn an X into a known value, so an unsatisfiable answer
of this round proves nothing. A second round tries every count on the whole cones, starting with the sites on
tie cells, whose cones are small. Sites on tie cells come last in the first round, and each round stops after
a fixed number of targets (memory_round_targets) with its own conflict limit (memory_round_conflicts). The
first round stops at the eight nearest registers, and only the second goes on to the whole cone. Every test is
filled, fault-simulated frame by frame in C with the same SRAM model against every open fault, and counts only
where the simulation confirms it. A fault for which the second round proves every count unsatisfiable keeps AU
with no_memory_test_of_2_to_4_pulses added to its proof. A fault that the solver leaves undecided, or that no
round reaches, keeps its earlier AU proof. The memory patterns are compacted apart from the others and follow
them in the pattern list, sorted by their pulse count.

## Outputs

| file | content |
| --- | --- |
| patterns.json | chains, the chain test and every capture pattern with load, inputs, expected outputs and unload |
| faults.txt | one line per collapsed fault: class, site, stuck value, domain, unit, equivalents, detail |
| coverage.rpt | counts by class, test and fault coverage, both by domain and by unit, pattern count and test time |
| atpg.log | the chains, the phase times and the progress of each phase |

The outputs name the netlist by the SHA-256 of the bytes that were parsed. The tool stops when the file has
changed by the time they are written, since a back-end run can write a new netlist over it meanwhile.

Every capture pattern in patterns.json carries "pulses", the number of capture vectors that pulse its clock
(1, or 2 to 4 for a memory pattern on core_clk), and its "unload" is the state after the last pulse. The test
time counts a settle vector and one shift vector per cell of the longest chain for each load_unload, and
1 + pulses vectors for each capture.

A DS detail names the first pattern that detects the fault and the first observation point in that pattern,
with the outputs ahead of the chains and the chains in index and position order. The domain is the clock of the
registers and SRAMs that the site reaches, through the SRAMs as for UU, with both when it reaches both clocks
and none when it reaches neither. The unit comes from the hierarchical instance name, and for a flattened name
from the units of the cells that the site drives. The rows by domain and by unit must add up to the totals of
the block in every class and on both lists, or the tool stops.

After the outputs are written, a sample of the DS faults (100 by default, a fifth of them from memory patterns)
is simulated again at its first pattern and observation point by a plain scalar evaluator of the same model,
with its own SRAM model for the memory patterns, together with the expected strobes of those patterns. A
difference stops the tool.

## Running

```
make -f atpg/atpg.mk atpg THREADS=4
make -f atpg/atpg.mk atpg-selftest
```

The self-test cases in tests/cases/atpg are small netlists of kit cells, each with a settings file and the
expected classes of named faults. The cases whose names start with negative_ hold a wrong expectation on
purpose, and atpg-selftest requires each of them to fail. Two cases require the tool to stop, one on a broken
chain and one on a register outside the chains. The case memory_readback holds a 64x64 SRAM of the kit with one
data bit in use, whose data logic only a write-then-read pattern detects, and a BIST data pin that stays AU
because A_BIST_EN is tied low. In memory_bist_port scan cells drive the BIST port as the collars do, with
A_BIST_EN = enable OR scan_en and A_BIST_MEN = select AND NOT scan_en. Its write data logic is detected only by a
BIST write at one pulse and a BIST read at a later one, a stuck A_BIST_EN hands the edge to the functional port,
and a stuck address bit that sends the write and the read to one word stays AU. The negative case
negative_bist_port expects that data logic to be AU. In every case the harness also hides one fault from the rows
by domain and requires the coverage report to stop, and it hands the outputs a netlist hash other than the parsed
one and requires them to stop as well.

The seed, the random word limit, the conflict limit and the budgets of the memory phase are in
marsabit_shb.toml. The hash seed of Python is
pinned in atpg.mk, and every parallel step returns its results in a fixed order, so the outputs repeat byte for
byte.

## Limits

- The capture model has no clock waveform, so a clock network fault that the chain test misses is ND or PD.
- The second run of the chain test takes the first capture pattern's load, and an X in that pattern's load
  (none is written today) would be shifted in as X.
- The SRAM model of the memory patterns is more pessimistic than the kit's: an unknown control makes the whole
  memory X, where the kit's model would often ignore the access, and an unknown A_BIST_EN does so even where
  both ports carry the same values. The solver is more pessimistic still with an unknown REN, so a proof of no
  memory test holds for this model and not for every possible sequence.
- The memory phase also has a time limit (memory_seconds) as a guard. The outputs repeat byte for byte only
  while the fixed target counts end the rounds first, and the log says when the time limit ends one.
- A stuck-at-0 on a scan enable acts only in shift. Where the chain test leaves it possibly detected, because
  the register's data input follows an SRAM output, the capture proof makes it AU by the order of the classes.
  It acts again in the unload of every capture pattern, but the tool simulates no unload shift apart from the
  chain test. The second run of the chain test finds such a fault where the real unload stream makes the
  faulty unload known, and the others stay AU or PD.
- Names follow one start at a time. A stuck scan enable on a register whose next value mixes two unknown starts
  (a counter bit fed by its unloaded neighbour, for example) gets a new start at every clock and ends PD, as does
  every register that captures an SRAM output.
- The flush 0011 holds a single value in a chain shorter than three cells, so such a chain cannot detect a stuck
  value of that sort.
- The solver's cone includes the support of every observation point in the cone, which is large for faults near
  the resets.
