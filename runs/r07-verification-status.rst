R7: verification status at the freeze
=====================================

Sign-off's function checks at commit b4dd8ac (run R6): 12 of 12 bench runs on
the RTL, the same runs on the synthesized and the final netlist from three
random starts and from all ones (24 of 24), 99.7% of lines and 99.5% of
branches, and 47 of 50 mutants caught (28 of 30 over all modules, one set
aside by the tool's rule, 19 of 20 in control logic). The test added after
the freeze raised this to 29 of 30.

Mutant survivors
----------------

Each survivor got a directed test where one could be found, and two did. The
power phase that lost its reset is caught by resets across steering in
``reset_core``. The map SRAM selected whenever it is idle changes a port in one
case only: a map write held by a host stall in the very cycle where a core
reset takes effect is made by the mutant and dropped by the design. The
interface now states that such a write is not made, and ``reset_core`` aims a
stall and a reset at that cycle (29 of 30 and 19 of 20 caught after it).

An attempt to prove the other two with the equivalence checker, from reset,
ended without an answer: the first lane step comes at least 1,467 cycles
after a reset, beyond what the checker reached in 600 s. As a control, the
same setup found a mutated ID bit at ``ahb_rdata`` and never called a real
difference equal. The two stay as survivors, on the evidence below.

.. list-table::
   :header-rows: 1

   * - mutant
     - why no port shows it
   * - ``shb_lane.sv:117``, lane 3's ``product_valid`` resets to 1
     - For one cycle after reset lane 3's first accumulator loads a stale
       product. Every projection and steering sequence starts that
       accumulator afresh, and a monitor over all 12 runs saw no accumulate
       before the first step after a reset.
   * - ``shb_map_port.sv:326``, the map sum register clocked every cycle
     - The register reloads while unused. A unit simulation changed a written
       word only when power results came 3 cycles apart or less, and steering
       delivers one every 16 cycles.

Known weak points of the tests
------------------------------

* ``collide`` aims host reads at equalization passes whose cycle positions
  were read off the RTL (pass ``q`` from cycle 139 + 128q). A schedule change
  would leave the coverage report complete while the reads miss, though the
  map checks would still run.
* ``bins`` judges "during projection" and "during steering" by fixed margins
  from the frame start, not from anything seen at the ports.
* Stalls are located from ``spec_ready``, which only works while a spectra
  half is free. The tests keep one free, and nothing checks it.
* The equivalence check runs with registers free rather than paired, in
  functional mode only. Scan shift is covered by the project's shift
  simulation through every chain, not by a proof, and capture mode is not
  simulated.
* Gate simulation runs without delays. The SRAM clock advance, which the
  hold of the SRAM inputs rests on, is about 0.5 ns at the slow corner but
  only 0.19 to 0.33 ns at the fast corner, where sign-off's hold slack is
  +0.107 ns.
* Every run uses the 8.474 ns core period. Seeds 1, 2, 3 and 7 were run by
  hand, and sign-off runs its own starts.
* The four-state check runs the ``xcheck`` run, which processes no frame, so
  it says nothing about datapath registers without a reset.
