R17: the missed-map change on release 1.2's base, signed off at both grades
=========================================================================

Release 1.3 adds ``IRQ_STATUS.MISSED`` and revision 0x02 to release 1.2's
routed layout in metal and via layers alone. This record covers the trials
that shaped the change and the record run, ``make signoff
SIGNOFF_FLAGS=--record`` in a fresh clone at commit 53ad105 with an empty
build folder. The record run gave ``SIGNOFF PASS marsabit_shb: 31 passed``
and ``SIGNOFF PASS marsabit_shb_130mhz: 31 passed`` and renewed
``runs/signoff.csv``.

Trials
------

* The start. ``make base`` rebuilt release 1.2 from commit 373f67b in a work
  tree in 67 seconds, and its final DEF hashed as release run R16's
  (``6ff9191b...``). The change script writes the DEF of the database as it
  read it before any edit, and make holds that DEF to the same hash.
* The first change removed the output nets of the three tie cells that it
  left without loads. Sign-off's frozen check then gave ``cells_removed 3``,
  although the base-layer item passed. The change now keeps those nets, and
  the figure is 0.
* Layers. The first change moved Metal1 to Metal5 and Via1 to Via4. Keeping
  the wires of the nets that only gain loads and limiting the change's global
  routes to Metal1 to Metal3 still left Metal4 on five nets. Limiting the
  detailed router to Metal3 routed 6,790 other nets anew. The change is
  therefore routed on Metal1 to Metal5, which is listed as open.
* The first record run at commit a6939d6 failed ``gatesim``, ``size`` and
  ``equiv`` at 118 MHz::

     files.synth: there is no file build/synth/marsabit_shb.v

  Since the final layout comes from release 1.2's database, nothing in
  ``make signoff`` built the new RTL's netlist any more. ``make signoff``
  builds it itself from commit 53ad105. That run was stopped during its
  130 MHz sign-off. Its 118 MHz run had passed every other check, DRC with
  the kit's extra rules among them, with the figures below.

The change
----------

The change script takes the ``fabric_clk`` group nearest ``FRAME``,
``ERROR`` and ``ahb_rdata[2]`` (``spare_fabric_01``, 52.3 um in all,
against 964.3 and 1,045.1 um for the other two):

.. list-table::
   :header-rows: 1

   * - instance
     - cell
     - output net
   * - ``spare_fabric_01_nand2_0``
     - ``sg13g2_nand2_1``
     - ``status_select_n``
   * - ``spare_fabric_01_nand2_1``
     - ``sg13g2_nand2_1``
     - ``write_bit_2_n``
   * - ``spare_fabric_01_and2_0``
     - ``sg13g2_and2_1``
     - ``frame_event``
   * - ``spare_fabric_01_nand2_2``
     - ``sg13g2_nand2_1``
     - ``missed_set_n``
   * - ``spare_fabric_01_oai21_0``
     - ``sg13g2_o21ai_1``
     - ``missed_keep_n``
   * - ``spare_fabric_01_nand2_3``
     - ``sg13g2_nand2_1``
     - ``missed_next``
   * - ``spare_fabric_01_nor2_0``
     - ``sg13g2_nor2_1``
     - ``status_read``
   * - ``spare_fabric_01_mux2_0``
     - ``sg13g2_mux2_1``
     - ``read_data_2_next``
   * - ``spare_fabric_01_flop_0``
     - ``sg13g2_sdfrbpq_1``
     - ``MISSED`` (``spare_fabric_01_flop_0_scan_q``)

Rewired base nets: the frame toggle and its qualifier, ``FRAME``, the status
decode, ``state[1]``, the buffered ``access_write`` and ``ahb_wdata[2]``,
read-data bit 2's old next state, ``FRAME``'s reset net, the six tie nets of
the group and the four tie nets of revision bits 0 and 1. The router moved
two neighbours, ``_00581_`` and ``_24587_``. Sign-off's frozen check:

.. code-block:: none

   base_layers 0 changes, pins 0 changes, pin_order 0 changes, outline 0 changes
   cells_added 0, cells_removed 0, cells_resized 0, cells_moved 0, nets_rerouted 30
   spare_moved_one_site caught by frozen:base_layers: 2 changes: spare_core_00_nand2_0 ...

The project's GDS comparison (``make base-layers-check``) of 35 layers found
Metal1 to Metal5 and Via1 to Via4 changed and every other layer equal. Its
negative run moved ``spare_core_00_nand2_0`` by a site and failed::

   FAIL layers below the metal stack differ: 1/0 (4 shapes), 5/0 (8 shapes), 6/0 (30 shapes), 14/0 (1 shapes)

``make eco-patch-check`` applied ``eco/missed_map.patch`` to release 1.2's
RTL and got this tree's RTL. A copy of the patch with the hold term of
``MISSED`` dropped failed it on that line.

New paths
---------

The change's own timing after routing, on the flow's scaled extraction.
Every new path is a ``fabric_clk`` path or the crossing into
``ahb_rdata[2]`` under its 20 ns maximum delay, so the figures hold at both
grades.

.. list-table::
   :header-rows: 1

   * - through
     - setup, slow
     - hold, slow
     - setup, fast
     - hold, fast
   * - ``write_bit_2_n``, ``missed_keep_n``, ``missed_next``
     - +7.820
     - +0.688
     - +8.883
     - +0.249
   * - ``status_select_n``, ``status_read``
     - +17.130
     - +0.928
     - +18.592
     - +0.342
   * - ``frame_event``, ``missed_set_n``
     - +17.953
     - +0.746
     - +18.890
     - +0.269
   * - ``read_data_2_next``
     - +15.756
     - +0.634
     - +18.014
     - +0.227
   * - ``MISSED``
     - +18.469
     - +0.536
     - +19.078
     - +0.187 (its old scan path)

Sign-off's worst slack at each grade stayed where release 1.2 had it, on
core paths that the change does not touch.

Timing at 130 MHz
-----------------

Five worst endpoints of each mode and corner in sign-off's reports
(``scripts/worst_endpoints.sh``), slack in ns:

.. list-table::
   :header-rows: 1

   * - mode, corner, check
     - worst endpoints
   * - func, slow, setup
     - +0.451 and +0.462 ``u_sequencer.command_step[1]`` to
       ``u_post.operand_y[4]`` and ``[3]``, +0.482
       ``u_harmonics.engine_a[1]`` to ``engine_product[31]``, +0.501 and
       +0.508 to ``u_post.operand_x[13]`` and ``[11]``
   * - func, slow, hold
     - +0.372 and +0.380 ``g_lane[0].u_lane.result`` to ``u_coef_0``,
       +0.388 ``u_map_port.write_data[20]`` to ``u_equalizer``, +0.389 and
       +0.391 ``u_stream_in.odd_word`` to ``u_spec_b``
   * - func, fast, setup
     - +2.889 to +3.062, ``spec_valid`` to the stream input's gates and
       registers
   * - func, fast, hold
     - +0.141 to +0.143, ``u_map_port.write_data`` to ``u_matrix`` and
       ``u_stream_in.even_word[4]`` to ``u_spec_a``
   * - func, typical, setup
     - +2.182 to +2.499, ``spec_valid`` to the stream input
   * - func, typical, hold
     - +0.238 and +0.240 ``g_lane[3].u_lane.result`` to ``u_coef_1``,
       +0.243 ``spare_core_25_flop_1`` to a lane accumulator's scan input,
       +0.246 and +0.247 to ``u_matrix`` and a lane's ``steer``
   * - shift, slow, fast and typical, setup
     - +26.600, +28.462 and +27.777 at the worst, ``ahb_size[2]`` and
       ``ahb_sel`` to the slave's state
   * - shift, every corner, hold
     - the same endpoints and slack as func

No endpoint of the change is among them, and each figure is R15's within
0.1 ps.

At 118 MHz the worst setup slack is +1.233 ns (func, slow), and hold
+0.141 ns (fast) and +0.372 ns (slow).

Figures
-------

.. list-table::
   :header-rows: 1

   * - item
     - release 1.2 (R15)
     - release 1.3 (R17)
   * - setup slack, 130 MHz and 118 MHz
     - +0.451 and +1.233 ns
     - +0.451 ns and +1.233 ns
   * - hold slack, fast and slow
     - +0.141 and +0.372 ns
     - +0.141 and +0.372 ns
   * - power at the workload, 130 MHz and 118 MHz
     - 30.8 and 28.4 mW
     - 30.78 mW and 28.35 mW
   * - static IR drop, 130 MHz and 118 MHz
     - 0.15% and 0.14%
     - 0.151% (VDD) and 0.138% (VDD)
   * - frame time, four lanes
     - 36,802 cycles (311.9 us), 36,620 cycles (281.7 us)
     - the same
   * - cells synthesized, routed
     - 29,811, 37,441
     - 29,787 from the new RTL, 37,441 (the base's)
   * - wire length
     - 2,075,010 um
     - 2,075,263 um
   * - mutants, coverage
     - 29 of 30 (19 of 20), 99.7% lines, 99.5% branches
     - the same
   * - gate simulation
     - 24 of 24
     - 24 of 24
   * - DRC (862 rules, the kit's extra rules included), LVS, antennas
     - clean
     - clean

Own checks
----------

``make signoff`` ended with ``19 passed, 0 failed`` after 85 minutes: the
two sign-off runs and 17 of the project's own checks. They are the grade
files, the floorplan and scan targets of the full flow with their negative
runs, the clock figures, the spare check on the changed layout (9 cells
used, revision 0x02, farthest register 132.0 um on ``core_clk`` and 129.5 um
on ``fabric_clk`` from an unused cell) and its two negative runs, the
base-layer comparison and its negative run, the RTL patch check, the
spares' power share, the scan shift through every chain (chain 0 holds the
used flop) and its cut chain, equivalence after placement of the full flow,
the four-state checks with their negative runs, the bench at four and two
lanes at both periods (12 of 12 runs each), and the hand-off views with
their negative runs, the mask change list among them. The ``FAIL`` lines in
the log all come from negative runs that must fail.

Release 1.1 stays buildable: a clone at commit 56784eb, with an empty build
folder, ran ``make build/final/marsabit_shb.odb``, and its final DEF equals
byte for byte the DEF of release run R12. Release 1.2 is rebuilt by every
``make signoff`` and checked by hash.

Not run
-------

* No run routes the change with Metal4 and Metal5 held.
* No bench run aims a frame-done event into the three ``fabric_clk`` cycles
  after a fabric reset, nor at a write of 0x4 while ``FRAME`` is clear.
* Scan capture mode is not simulated, and gate simulation runs without
  delays, as before.
* The spare scripts ran in the flow's own tool only (design review S-9).
