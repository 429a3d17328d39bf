R20: test patterns of release 1.3's layout
==========================================

Run in the working tree at commit 9e2aeb1 with the generator's input stamp of
commit 74fde52 (which changes no output), on release 1.3's final netlist
(``build/final/marsabit_shb.v``, SHA-256 ``46cc4014...55ac``, the netlist
that release run R18 handed off): ``make atpg`` (the pattern generator at
four threads), ``make pattern-check``, ``make handoff handoff-check
handoff-check-negative``. The capture mode's timing comes from sign-off's
timing and crossing checks at both grades on the same layout (commits
310c4d8 to 44f25be, ``--only timing,crossings`` and ``--only timing
--record``), and ``make scan-en-timing`` ran at 64b1d27. The full ``make
signoff`` of these steps is the release run R21.

Coverage by attempt
-------------------

The generator was run on the same netlist after each change. The 98% target
is on test coverage, on the collapsed and the uncollapsed list.

.. list-table::
   :header-rows: 1

   * - generator
     - test coverage, collapsed / uncollapsed
     - patterns
     - what limited it
   * - first complete run (not committed)
     - 90.04% / 90.71%
     - 1,588
     - 15,057 faults possibly detected, 9,456 of them on clock pins, since a
       stuck clock leaves its flop unknown from an unknown start
   * - commit 9cb3b47: unknowns named in the chain test
     - 96.37% / 96.39%
     - 946
     - 3,950 faults behind the SRAM black boxes, 2,417 ``SCE`` pins
       possibly detected
   * - commit 330d6c6: memory captures of two to four pulses
     - 97.87% / 98.14%
     - 1,136
     - 1,712 ``SCE`` stuck-at-0 faults left unknown by the chain test
   * - commit 40676ef: the chain test's unload shifts in pattern 1's load
     - 98.04% / 98.29%
     - 1,136
     - the classes below

The fourth change came from the gate-level check: from an unknown start it
showed definite wrong bits for 10 of 24 ``SCE`` faults that the generator
called ATPG-untestable. The generator had shifted unknowns in during the
chain test's unload and the check zeros, while the tester shifts in pattern
1's load. With that stream 308 faults are detected, and the check, fed the
same stream, confirms six of them among its samples.

Results
-------

::

   class   collapsed  uncollapsed
   DS         143610       196599
   DC          38614        47647
   UT           9684        10684
   UU           2089         3310
   UR            215          227
   AU           3649         4257
   PD              0            0
   ND              2            2
   all        197863       262726
   collapsed            98.04%          92.10%
   uncollapsed          98.29%          92.97%

::

   pattern_check direct: 1137 patterns, 4,959,582 bits compared, 0 mismatches, 28 s
   pattern_check serial: 27 patterns, 121,195 bits compared (120,025 at scan_out), 0 mismatches, 6 s
   pattern_check faults: 52 of 52 DS faults and 8 of 8 DC faults confirmed (7 of them DC by the constant-unload argument), 12 untestable faults listed, 22 s

The ATPG-untestable faults by proof: 1,820 ``blocked_by:scan_en`` (flop
``SCE`` stuck-at-0, shift only), 945 with no memory capture of two to four
pulses, 527 blocked by the held inputs and the SRAMs, 272 by the SRAMs, 74 by
``fabric_rst_n`` and 11 by ``test_mode``. Test coverage by domain (collapsed):
``core_clk`` 98.06%, ``fabric_clk`` 95.78%, both 96.57%. The patterns take
29.473 ms at 25 MHz (1,138 load_unload operations of 645 vectors and 2,809
capture vectors). The generator took 487 s, and two runs at four threads gave
the same files byte for byte.

Not run: transition faults and at-speed patterns, a simulation with delays,
a memory test of the SRAMs.
