Unit interfaces
===============

These are the module boundaries of the RTL below the top. Every signal is
active high unless its name ends in ``_n``. ``rst`` in the core domain is the
synchronous reset from ``shb_reset_sync``. ``stall`` is ``stall_q`` of the map
port. Every module with clock gates also takes ``scan_en``, as its last port
where the lists below leave it out.

Host crossing (``shb_cdc``)
---------------------------

.. list-table::
   :header-rows: 1

   * - signal
     - dir
     - domain
     - meaning
   * - ``fabric_start``
     - in
     - fabric
     - one-cycle pulse: start a core transfer with the payload below
   * - ``fabric_write``, ``fabric_address[13:2]``, ``fabric_write_data[31:0]``
     - in
     - fabric
     - payload, held in the crossing's payload register (no reset)
   * - ``fabric_done``
     - out
     - fabric
     - one-cycle pulse: transfer complete, ``fabric_read_data`` and
       ``fabric_error`` valid in that cycle
   * - ``fabric_idle``
     - out
     - fabric
     - the handshake is idle (request and synchronized acknowledge low), a
       transfer may start
   * - ``fabric_core_reset``
     - out
     - fabric
     - the core's reset state, synchronized (two flops)
   * - ``fabric_frame_event``, ``fabric_error_event``
     - out
     - fabric
     - one-cycle pulses from the event toggles
   * - ``core_request``
     - out
     - core
     - one-cycle pulse: a new request (seen only after the request was seen
       low since reset)
   * - ``core_write``, ``core_address[13:2]``, ``core_write_data[31:0]``
     - out
     - core
     - payload, valid with ``core_request``
   * - ``core_done``, ``core_read_data[31:0]``, ``core_error``
     - in
     - core
     - one-cycle pulse with the response. The response register loads and the
       acknowledge rises at the next edge
   * - ``core_frame_done``, ``core_frame_error``
     - in
     - core
     - one-cycle event pulses, turned into toggles. Frame-done here is the
       end of a period, which drives ``irq_frame``

A pending transfer is abandoned with ERROR when ``fabric_core_reset`` is seen
before the acknowledge. When both arrive in one cycle the acknowledge wins.

Core registers (``shb_regs``)
-----------------------------

Takes ``core_request`` and answers with ``core_done``. SRAM regions go to the
map port:

.. list-table::
   :header-rows: 1

   * - signal
     - dir
     - meaning
   * - ``host_request``
     - out
     - one-cycle pulse: access a shared SRAM
   * - ``host_target[1:0]``
     - out
     - 0 map, 1 matrix, 2 equalizer
   * - ``host_index[8:0]``
     - out
     - map or matrix word, or equalizer entry (``bin * 4 + l``, 0..127)
   * - ``host_write``, ``host_write_data[31:0]``
     - out
     - write flag and data (matrix bits 15:0)
   * - ``host_done``, ``host_read_data[31:0]``
     - in
     - one-cycle pulse from the map port with the word (map unsigned, matrix
       zero-extended, equalizer entry)

``shb_regs`` converts a map word with ``shb_to_float`` on its way to the
response. Settings leave as ``cfg_enable``, ``cfg_hold_en``,
``cfg_bin_count[4:0]``, ``cfg_bins[79:0]`` (slot ``k`` in bits ``5k+4:5k``),
``cfg_proj_shift[4:0]``, ``cfg_eq_shift[4:0]``, ``cfg_steer_shift[4:0]``,
``cfg_power_shift[3:0]``, ``cfg_period[8:0]`` and the pulse ``map_release``.
Status comes in as ``status_busy``, ``status_held``, ``status_full`` and the
pulses ``frame_done`` (the end of every frame, counted in ``FRAME_COUNT``) and
``frame_error``. Event pulses come from ungated registers qualified with the
stall, because a gated register would stretch a pulse across a stall cycle.

Harmonic generator (``shb_harmonics``)
--------------------------------------

.. list-table::
   :header-rows: 1

   * - signal
     - dir
     - meaning
   * - ``start``
     - in
     - one-cycle pulse: go to direction 0 and compute row 0
   * - ``ready``
     - out
     - row 0 is computed and values can be taken
   * - ``advance``
     - in
     - take the next value of the sequence
   * - ``harmonic[15:0]``
     - out
     - register: the value taken by ``advance`` two cycles earlier, Q1.15
   * - ``hold``
     - in
     - the stall: every register holds

Float conversion (``shb_to_float``)
-----------------------------------

Combinational: ``value[31:0]`` (unsigned) to ``result[31:0]`` (binary32).

Lane (``shb_lane``)
-------------------

.. list-table::
   :header-rows: 1

   * - signal
     - dir
     - meaning
   * - ``steer_next``
     - in
     - the sequencer's next value of the steering flag, loaded into the
       lane's own copy at every unstalled edge
   * - ``round_shift_next[4:0]``
     - in
     - the next rounding shift (``PROJ_SHIFT`` from the frame start,
       ``STEER_SHIFT`` from the start of steering), loaded the same way
   * - ``step_valid``, ``step_accumulator[1:0]``, ``step_first``,
       ``step_last``
     - in
     - a multiply-accumulate step, one cycle ahead of the product stage
   * - ``broadcast[15:0]``, ``sample[31:0]``, ``staging_load``,
       ``operand_load``
     - in
     - operands, as described in the specification's pipeline section
   * - ``result[31:0]``
     - out
     - register: the rounded complex result, or the equalized word
   * - ``file_read_next``, ``file_slot_next[3:0]``
     - in
     - the sequencer's next values of the steering step's source (the
       coefficient file in directions 1 to 511) and harmonic, loaded into
       the lane's own copies like ``steer_next``

Between release 1.0 and release 1.1 two things moved between stages, both to
shorten the rounding path for the 130 MHz grade. The steering flag and the
rounding shift used to be single registers in the sequencer, selected there
and sent to all four lanes in the cycle in which they chose the operand and
the shift. Each lane now holds its own copy of both, loaded from the
sequencer's next-state values, so the copies equal the sequencer's flag and
shift in every cycle. The rounding stage used to read the finished
accumulator through a four-way select. The finished sum is now also written to
the lane's round operand register in the same edge as its accumulator, and
rounding starts from that register. Latency and results are unchanged.

Coefficient file (``shb_coefficient_file``)
-------------------------------------------

One per lane, from release 2.1: 16 slots of 32 bits, one per harmonic, with
no reset.

.. list-table::
   :header-rows: 1

   * - signal
     - dir
     - meaning
   * - ``write``, ``slot[3:0]``, ``write_data[31:0]``
     - in
     - write the slot at the next unstalled edge, through the slot's own
       clock gate (``g_slot[n].u_file_gate``)
   * - ``read_data[31:0]``
     - out
     - combinational: the slot that ``slot`` selects

Core reset synchronizer (``shb_reset_sync``)
--------------------------------------------

.. list-table::
   :header-rows: 1

   * - signal
     - dir
     - meaning
   * - ``rst_n_in``
     - in
     - ``core_rst_n``, asynchronous
   * - ``test_mode``
     - in
     - takes ``rst`` straight from the pin in scan capture
   * - ``rst``
     - out
     - the core's synchronous reset, from the third stage
   * - ``rst_ready``
     - out
     - the same reset from a second third-stage register, for
       ``spec_ready`` alone

``rst_ready`` is new in release 1.1. It keeps ``spec_ready`` off the reset
tree of the whole core, whose delay left 0.06 ns of the port budget at
130 MHz. Both third stages load the synchronized second stage, so they never
differ. ``test_mode`` does not bypass ``rst_ready``, because the bypass would
give ``core_rst_n`` a path through ``spec_ready`` into the stream input's
registers.

The bypass is one kit multiplexer (``u_test_bypass``, ``sg13g2_mux2_1``)
that synthesis keeps as instantiated, so that ``test_mode``'s case
analysis blocks the pin at the select in the functional mode. Mapped into
general gates, the pin can reconverge with the third stage where no
constant blocks it.

Revision field (``shb_revision``)
---------------------------------

.. list-table::
   :header-rows: 1

   * - signal
     - dir
     - meaning
   * - ``VALUE``
     - parameter
     - the revision that the base layout reads, ``ID`` bits 7:0
   * - ``revision``
     - out
     - ``ID`` bits 7:0, from the eight driver cells

New in release 1.2. Each bit instantiates a ``sg13g2_buf_1`` driver, a
``sg13g2_tiehi`` and a ``sg13g2_tielo``, and ``VALUE`` chooses which tie
cell the driver's input is wired to. ``shb_regs`` returns
``{ID_VALUE[31:8], revision}`` for ``ID``, with ``VALUE`` taken from
``ID_VALUE``, so the read value is unchanged. Synthesis and layout hold all
24 cells, so that a metal change can move a driver's input to the other tie.

Memory test controller (``shb_mbist_controller``)
-------------------------------------------------

.. list-table::
   :header-rows: 1

   * - signal
     - dir
     - meaning
   * - ``start``
     - in
     - one-cycle pulse from ``shb_regs`` for an accepted ``MBIST_CTRL.START``
   * - ``busy``, ``done``
     - out
     - ``MBIST_STATUS.BUSY`` and ``DONE``
   * - ``fail[6:0]``, ``first[2:0]``
     - out
     - ``MBIST_STATUS.FAIL`` and ``FIRST``
   * - ``record_word``, ``record_background``, ``record_bit``, ``record_element``
     - out
     - the seven failure records of ``MBIST_RESULT[k]``, packed by SRAM
   * - ``command_*``
     - out
     - the operation of this cycle: enable, read, write, word, background,
       inverse, mask element and mask select
   * - ``result_fail[6:0]``, ``result_bit``
     - in
     - the compare results, seven cycles after the command register

The controller steps through the backgrounds, elements and words of the
specification's Memory test and sends one command to every SRAM in each
cycle. Its registers sit behind one clock gate, open from the start pulse
to the end of ``BUSY`` and in reset.

Memory test repeater (``shb_mbist_repeater``)
---------------------------------------------

One register stage each way between the controller and the collar of one
SRAM: ``command_*`` in, ``collar_*`` out, and ``collar_fail`` and
``collar_bit`` back as ``result_fail`` and ``result_bit``. It is placed
between the hub and its macro and shares one clock gate for both directions,
which stays open until the last result has passed.

Memory test collar (``shb_mbist_collar``)
-----------------------------------------

Inside each SRAM wrapper (``u_<sram>.u_collar``), with parameters ``WORDS``
and ``WIDTH``. It registers the command at the macro's pin edge, drives the
macro's ``A_BIST_*`` pins (``bist_enable`` to ``A_BIST_EN``, ``bist_select``
to ``A_BIST_MEN``, and address, data and mask), captures ``read_data`` from
``A_DOUT`` after a read, compares it with the expected word and returns the
result and the lowest failing bit. ``bist_enable`` is ``enable | scan_en``
and ``bist_select`` is low while ``scan_en`` is high. With ``test_mode``
high the enable register holds its value. The wrappers take the collar's
command as ``test_*`` ports and ``test_mode`` from the top.
