R7: verification status at the freeze
=====================================

Sign-off's function checks at commit b4dd8ac (run R6): 12 of 12 bench runs on
the RTL, the same runs on the synthesized and the final netlist from three
random starts and from all ones (24 of 24), 99.7% of lines and 99.5% of
branches, and 47 of 50 mutants caught (28 of 30 over all modules, one set
aside by the tool's rule, 19 of 20 in control logic).

Mutant survivors
----------------

Each survivor got a directed test where one could be found. One did (the
power phase that lost its reset, now caught by resets across steering in
``reset_core``). Three remain. For each, the mutant was applied by hand and
every output port was recorded in all 12 runs from all-zero and all-one
starts, and the records were identical to the design's. This is evidence, not a
proof.

.. list-table::
   :header-rows: 1

   * - mutant
     - why no port shows it
   * - ``shb_lane.sv:117``, lane 3's ``product_valid`` resets to 1
     - For one cycle after reset lane 3's first accumulator loads a stale
       product. Every projection and steering sequence starts that
       accumulator afresh, so the value never reaches a rounding.
   * - ``shb_map_port.sv:369``, the map SRAM selected when idle
     - The extra accesses repeat the pending address and are never used. A
       map write repeated in another SRAM's stall cycle rewrites the same
       data. A core reset in that cycle would keep a map write that the design
       drops, and the specification does not say which map words a dropped
       frame leaves written.
   * - ``shb_map_port.sv:326``, the map sum register clocked every cycle
     - The register reloads while unused. Power results arrive 16 cycles
       apart, so the value written is the same.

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
