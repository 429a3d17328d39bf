Marsabit-SHB interface
======================

This document gives what is seen at the ports and in the registers of
``marsabit_shb``, fully enough to verify the block from it. Number formats and
the arithmetic are in the specification.

Ports
-----

.. list-table::
   :header-rows: 1

   * - port
     - dir
     - width
     - clock
     - edge
     - use
   * - ``core_clk``
     - in
     - 1
     -
     - bottom
     - core clock, 118 MHz
   * - ``fabric_clk``
     - in
     - 1
     -
     - bottom
     - AHB clock, 50 MHz, asynchronous to ``core_clk``
   * - ``core_rst_n``
     - in
     - 1
     - asynchronous
     - bottom
     - core reset, active low
   * - ``fabric_rst_n``
     - in
     - 1
     - ``fabric_clk``
     - bottom
     - AHB reset, active low, released synchronously by the SoC
   * - ``spec_data``
     - in
     - 32
     - ``core_clk``
     - notch
     - spectrum sample, real part in bits 15:0, imaginary in 31:16
   * - ``spec_valid``, ``spec_last``
     - in
     - 1 each
     - ``core_clk``
     - notch
     - word valid, last word of a frame
   * - ``spec_ready``
     - out
     - 1
     - ``core_clk``
     - notch
     - word accepted at the edge where valid and ready are high
   * - ``ahb_sel``, ``ahb_write``, ``ahb_ready``
     - in
     - 1 each
     - ``fabric_clk``
     - bottom
     - HSEL, HWRITE, HREADY
   * - ``ahb_addr``, ``ahb_trans``, ``ahb_size``
     - in
     - 14, 2, 3
     - ``fabric_clk``
     - bottom
     - HADDR, HTRANS, HSIZE
   * - ``ahb_wdata``
     - in
     - 32
     - ``fabric_clk``
     - bottom
     - HWDATA
   * - ``ahb_readyout``, ``ahb_resp``
     - out
     - 1 each
     - ``fabric_clk``
     - bottom
     - HREADYOUT, HRESP
   * - ``ahb_rdata``
     - out
     - 32
     - ``fabric_clk``
     - bottom
     - HRDATA
   * - ``irq_frame``, ``irq_error``
     - out
     - 1 each
     - ``fabric_clk``
     - bottom
     - interrupts, active high, level
   * - ``scan_en``, ``test_mode``
     - in
     - 1 each
     -
     - bottom
     - held low in functional operation
   * - ``scan_in``, ``scan_out``
     - in, out
     - 8 each
     -
     - bottom
     - scan chains. ``scan_out`` is low in the RTL

The block has 35 pins on the notch edge and 112 on the bottom edge.

Spectra stream
--------------

A frame is 1,024 words in channel-major order: word ``ch * 32 + bin`` carries
channel ``ch`` (0..31) and bin ``bin`` (0..31), and ``spec_last`` is high on
word 1023. A word is transferred at a ``core_clk`` edge where ``spec_valid``
and ``spec_ready`` are both high.

* ``spec_ready`` is high while a spectra half can take the word. It is low
  during a stall cycle, during a core reset and while both halves hold frames
  that have not been projected.
* A frame is kept when ``CTRL.ENABLE`` is high at the transfer of its last
  word. While ``ENABLE`` is low, complete frames are dropped and the stream
  keeps flowing.
* A word with ``spec_last`` that is not word 1023 is a framing error: the
  partial frame is dropped and the next word starts a frame.
* Word 1023 without ``spec_last`` is a framing error: the frame is dropped
  and words are discarded up to and including the next ``spec_last``.
* After a core reset the stream input discards words up to and including the
  next ``spec_last``, because the FFT is not reset with the block.

A framing error raises the error event (``irq_error``) and counts in
``FRAME_COUNT.ERRORS``, whether ``ENABLE`` is high or low. Words discarded
after a reset are not errors. The error event crosses to the fabric side at
most once in four ``core_clk`` cycles. A framing error raises its event at
once unless the previous event was raised less than four cycles before, and
the errors of that time share one event four cycles after the previous one.
A burst of framing errors therefore sets ``IRQ_STATUS.ERROR`` at least once,
and ``FRAME_COUNT.ERRORS`` counts every error in it.

Address map
-----------

The AHB window is 16 KiB. Only word transfers (``ahb_size`` = 2, address bits
1:0 zero) are accepted. Any other size or alignment, an address outside the
regions below, a write to the map and any access to the core regions during a
core reset get ERROR.

.. list-table::
   :header-rows: 1

   * - range
     - region
     - access
   * - 0x0000 to 0x00FF
     - registers
     - see below
   * - 0x0800 to 0x0FFF
     - map, word ``d`` at ``0x0800 + 4 * d``
     - read only, binary32
   * - 0x1000 to 0x17FF
     - matrix, word ``n * 32 + ch`` at ``0x1000 + 4 * (n * 32 + ch)``
     - read and write, bits 15:0, Q1.15. Reads give zero in bits 31:16, and
       writes ignore them
   * - 0x1800 to 0x19FF
     - equalizer, entry ``bin * 4 + l`` at ``0x1800 + 4 * (bin * 4 + l)``
     - read and write, real part in bits 15:0, imaginary in 31:16, Q4.12

Offsets of the register region that the register table does not list get
ERROR.

Registers
---------

Reserved bits read as zero and ignore writes. Registers marked fabric are in
the ``fabric_clk`` domain and are answered during a core reset. All others are
in the core domain.

.. list-table::
   :header-rows: 1

   * - offset
     - name
     - access
     - reset
     - fields
   * - 0x000
     - ``ID``
     - RO
     - 0x53484220
     - ``BLOCK`` 31:8 (0x534842), ``REVISION`` 7:0 (0x20, set by metal
       wiring)
   * - 0x004
     - ``CTRL``
     - RW
     - 0
     - bit 0 ``ENABLE`` (process frames), bit 1 ``HOLD_EN`` (hold the map
       after each period)
   * - 0x008
     - ``STATUS``
     - RO
     - 0
     - bit 0 ``BUSY`` (a frame is being processed, from its start to its last
       map write, including while it waits for ``MAP_RELEASE``. It is low
       between two frames, also when the next is kept), bit 1 ``HELD`` (a map
       is held), bit 2 ``FULL`` (both spectra halves hold frames)
   * - 0x00C
     - ``BIN_COUNT``
     - RW
     - 16
     - bits 4:0, range 1 to 16
   * - 0x010
     - ``SHIFTS``
     - RW
     - 0x080F0C0F
     - ``PROJ`` 4:0 (8 to 23), ``EQ`` 12:8 (8 to 23), ``STEER`` 20:16 (8 to
       23), ``POWER`` 28:24 (0 to 15)
   * - 0x014
     - ``PERIOD``
     - RW
     - 1
     - bits 8:0, frames per period, range 1 to 256
   * - 0x018
     - ``MAP_RELEASE``
     - WO
     -
     - a write of any value releases a held map. Reads give zero
   * - 0x01C
     - ``FRAME_COUNT``
     - RO
     - 0
     - ``FRAMES`` 15:0 (frames whose last map write has been made. Dropped
       frames do not count), ``ERRORS`` 31:16 (framing errors), both wrapping
   * - 0x040 + 4k
     - ``BIN[k]``, k = 0..15
     - RW
     - k
     - bits 4:0, the bin of selected slot ``k``
   * - 0x0C0
     - ``MBIST_CTRL``
     - WO
     -
     - bit 0 ``START``, a write of 1 starts the memory test. Reads give zero
   * - 0x0C4
     - ``MBIST_STATUS``
     - RO
     - 0
     - bit 0 ``BUSY`` (the test runs), bit 1 ``DONE`` (the last test has
       ended), ``FAIL`` 14:8 (bit ``8 + k``: SRAM ``k`` failed), ``FIRST``
       18:16 (the SRAM that failed first)
   * - 0x0E0 + 4k
     - ``MBIST_RESULT[k]``, k = 0..6
     - RO
     - 0
     - first failing read of SRAM ``k``: ``WORD`` 8:0, ``BACKGROUND``
       14:12, ``BIT`` 21:16 (the lowest failing bit), ``ELEMENT`` 26:24
   * - 0x080
     - ``IRQ_STATUS`` (fabric)
     - RW1C
     - 0
     - bit 0 ``FRAME`` (a period is done), bit 1 ``ERROR`` (framing error),
       bit 2 ``MISSED`` (a period was done while ``FRAME`` was set)
   * - 0x084
     - ``IRQ_ENABLE`` (fabric)
     - RW
     - 0
     - bit 0 enables ``irq_frame``, bit 1 ``irq_error``

A write with a field value outside the stated range gets ERROR and changes
nothing. The range is checked after the reserved bits are dropped. Writes to
read-only registers get OKAY and change nothing.
SRAM ``k`` is numbered as in the specification's memory test: 0
``u_spec_a``, 1 ``u_spec_b``, 2 ``u_matrix``, 3 ``u_equalizer``, 4
``u_coef_0``, 5 ``u_coef_1`` and 6 ``u_map``. ``FAIL``, ``FIRST`` and the
results clear when a test starts and hold their values after it ends.
``irq_frame`` is ``IRQ_STATUS.FRAME & IRQ_ENABLE[0]``, registered, and
``irq_error`` likewise. ``MISSED`` raises no interrupt, and ``IRQ_ENABLE``
bit 2 stays reserved.

A framing error sets ``IRQ_STATUS.ERROR`` within 6 ``fabric_clk`` cycles of
the ``core_clk`` edge that transfers its word, and a period's frame-done event
sets ``FRAME`` within 6 cycles of its last map write, at either grade. The
interrupt output follows one ``fabric_clk`` edge later.

Missed maps
-----------

``IRQ_STATUS.MISSED`` tells the host that it let a map go. The frame-done
event of a period sets it when ``FRAME`` is still set from the period
before, that is, when the host has not yet cleared the earlier event. With
``CTRL.HOLD_EN`` low the earlier map has then been overwritten. With
``HOLD_EN`` high the event still comes at the end of each period, so a set
``MISSED`` means that the host did not clear ``FRAME`` between two periods.
The bit stays set until the host writes 1 to it. A period that ends while
``FRAME`` is clear does not set it.

The event and ``FRAME`` are sampled in the same ``fabric_clk`` cycle, and
``FRAME`` counts as it stood at the start of that cycle. The host clears
``FRAME`` alone (0x1) after it has read the map, and learns from its next read
whether a period ended in between. It clears ``MISSED`` (0x4) only after a
read that shows ``FRAME`` clear, since a period that ends between a read that
shows both bits set and the write that clears them leaves no trace. A write
of 1 to ``FRAME`` whose wait state meets the event exactly sets ``MISSED``,
although the new event stays in ``FRAME`` and no map is lost.

Host transfers
--------------

The slave takes the address phase when ``ahb_sel``, ``ahb_ready`` and
``ahb_trans[1]`` are high. IDLE and BUSY transfers get a zero-wait OKAY, and
``ahb_readyout`` is high outside the slave's own wait states. Errors that the
address alone decides, and the fabric registers, are answered without
crossing: ERROR in two cycles, or OKAY with one wait state. Unlisted offsets
0x0C8 to 0x0DC and 0x0FC cross to the core first. A core access holds
``ahb_readyout`` low while it crosses and completes with OKAY and its data,
or with ERROR. Counted from the edge that takes its address phase, a
register access answered OKAY completes 6 ``fabric_clk`` edges later, and
one that the core answers with ERROR 7. An access to the map, matrix or equalizer completes 7
edges later at 130 MHz, and 7 or 8 at 118 MHz, where its acknowledge can
come within a nanosecond of an edge. Directly behind another core access
each takes up to 2 edges more, since the handshake must first return to
zero. A synchronizer that resolves late adds at most one edge to each
crossing. An access crosses twice, and four times directly behind another,
so the bounds are 10 edges, and 14 directly behind another. Only one core
access is in flight, so the slave does not take another address phase
until the previous one has completed.

``ahb_rdata`` changes only when a read completes with OKAY. A write or an ERROR
response leaves it at the last read data, which is zero after a fabric reset,
so it is never unknown once that reset has acted, although the core's SRAM
read registers have no reset.

A host access to the map, matrix or equalizer takes one stall cycle of the
core. The four-phase handshake keeps host accesses at least 9 core cycles
apart, and back-to-back transfers reach the core once every 18 core cycles at
best at 118 MHz and every 20 to 24 at 130 MHz.

Memory test
-----------

The memory test writes and reads every word of the seven SRAMs with a March
C- test over seven data backgrounds and a test of the bit-write mask (see
the specification). The host runs it as follows:

#. Write ``CTRL`` with ``ENABLE`` 0. Then read ``STATUS`` until ``BUSY`` is
   0, and write ``MAP_RELEASE`` after every read that shows ``HELD`` 1, since
   a frame may wait for it.
#. Write 1 to ``MBIST_CTRL``. An ERROR response means that a frame was still
   in progress or waiting in a spectra half, and nothing was started. Go back
   to step 1.
#. Read ``MBIST_STATUS`` until ``DONE`` is 1. ``BUSY`` is high for exactly
   38,922 ``core_clk`` cycles (329.8 us at 118 MHz, 299.4 us at 130 MHz).
#. ``FAIL`` 0 passes every SRAM. Otherwise ``FIRST`` names the SRAM that
   failed first and ``MBIST_RESULT[k]`` gives each failing SRAM's first
   failing word and bit.
#. Load the matrix and the equalizer again, then set ``CTRL.ENABLE``.

The test leaves 0x55555555AAAAAAAA in every word of the 64-bit SRAMs,
0xAAAAAAAA in the map and 0xAAAA in the matrix, so a map word reads
0xAAAAAAAA converted to binary32 (0x4F2AAAAB) until the first frame after
the test writes it. The
test releases a held map and starts the period count again, so the first
frame after it starts a new period.

While the test runs, the stream input accepts every word and discards it
(``spec_ready`` as with ``ENABLE`` low), and after the test it discards
words up to and including the next ``spec_last``, as after a core reset.
Discarded words are not framing errors.

Collisions
----------

.. list-table::
   :header-rows: 1

   * - requests that meet
     - outcome
   * - host read of a map word that integration has read but not yet written
     - the old value. The order is free: the host gets either the old or the
       new sum
   * - host write to a matrix or equalizer word during a frame
     - takes effect at the next pipeline read of that word. Relative to a read
       in the same cycle the order is free
   * - host write to ``CTRL.HOLD_EN``, ``BIN_COUNT``, ``BIN[k]``, ``SHIFTS`` or
       ``PERIOD`` during a frame
     - takes effect from the next frame. A write in the cycle in which a frame
       starts may take effect in that frame or the next: the order is free
   * - host write to ``CTRL.ENABLE``
     - takes effect at the next last word of the stream
   * - ``MAP_RELEASE`` while no map is held
     - no effect
   * - ``MAP_RELEASE`` in the cycle in which a period ends with the map held
     - the order is free, and ``STATUS.HELD`` shows whether the map is held
   * - write of 1 to an ``IRQ_STATUS`` bit in the cycle in which its event
       arrives
     - the bit stays set
   * - frame-done event in the cycle of a write of 1 to ``FRAME`` (the
       write's wait state), ``FRAME`` set before
     - ``FRAME`` stays set, and ``MISSED`` is set
   * - frame-done event in the cycle of a write of 1 to ``FRAME``, ``FRAME``
       clear before
     - ``FRAME`` is set, and ``MISSED`` is unchanged
   * - frame-done event in the cycle of a write of 1 to ``MISSED`` alone,
       ``FRAME`` set
     - ``MISSED`` is set
   * - frame-done event in the cycle of a write of 1 to ``FRAME`` and
       ``MISSED`` (0x5), ``FRAME`` set before
     - ``FRAME`` stays set, and ``MISSED`` is set
   * - frame-done event in the cycle of a write of 1 to ``MISSED`` (0x4 or
       0x5), ``FRAME`` clear before
     - ``FRAME`` is set, and ``MISSED`` is cleared
   * - stream word while both halves are full
     - not accepted (``spec_ready`` low)
   * - host access and pipeline access to one SRAM in the same cycle
     - the host's is made first (the stall), the pipeline's one cycle later
   * - write of 1 to ``MBIST_CTRL`` while ``CTRL.ENABLE`` is 1, a frame is
       being processed or held in a spectra half, or a test runs
     - ERROR, nothing changes
   * - host read or write of the map, matrix or equalizer while the test
       runs
     - ERROR, nothing changes
   * - write to ``CTRL`` with ``ENABLE`` 1 while the test runs
     - ERROR, nothing changes. A write with ``ENABLE`` 0 is taken
   * - any other register access while the test runs
     - as at any other time. ``MAP_RELEASE`` has no effect, since the start
       released the map
   * - stream words while the test runs
     - accepted and discarded, and so are the words up to and including the
       next ``spec_last`` after it
   * - read of ``MBIST_STATUS`` in the cycle in which the test ends
     - the order is free: ``BUSY`` 1 and ``DONE`` 0, or ``BUSY`` 0 and
       ``DONE`` 1 with the final ``FAIL`` and ``FIRST``
   * - stream word with ``spec_last`` in the cycle in which the test ends
     - the order is free: the word ends the discard, or it is discarded and
       so are the words up to the next ``spec_last``. No frame that began
       during the test is kept either way
   * - write to ``CTRL`` with ``ENABLE`` 1 in the cycle in which the test ends
     - the order is free: ERROR with nothing changed, or taken
   * - host access to the map, matrix or equalizer in the first cycle after
       the test ends
     - made on the functional port as at any other time

The map is not double-buffered. After the frame-done event the next period
overwrites word ``d`` about ``2,200 + 16 * d`` core cycles later with four
lanes. At 118 MHz back-to-back host reads reach the core once every 18 core
cycles at best, so a host that reads in order reads a whole period only if it
starts within about 1,100 core cycles of the event. A host that can't start
that soon sets ``CTRL.HOLD_EN`` and writes ``MAP_RELEASE`` after reading. At
130 MHz reads come slower than the map is overwritten, so a host of that grade
that reads a whole period sets ``CTRL.HOLD_EN``.

Resets
------

.. list-table::
   :header-rows: 1

   * - reset
     - what it does
   * - ``core_rst_n`` alone
     - The core domain returns to idle, the frame in progress is dropped, both
       spectra halves are emptied and the core registers return to their
       reset values. SRAM contents are kept, and a map write still pending
       when the reset takes effect is not made. ``spec_ready`` is low. The fabric
       side sees the reset by the fourth ``fabric_clk`` edge after
       ``core_rst_n`` falls. It then answers every core access whose address
       phase comes after that edge with a two-cycle ERROR, and abandons a
       pending request with ERROR. A transfer whose acknowledge was raised
       before the reset completes normally with its data. A write answered
       ERROR may already have been made. The fabric side sees the release by the fourth
       ``fabric_clk`` edge after ``core_rst_n`` rises, and answers core
       accesses with ERROR until then. After release, the core acts on a request only once it
       has seen the request low, and the stream input discards words up to the
       next ``spec_last``. No interrupt is raised. The fabric registers,
       ``MISSED`` among them, keep their values, and no frame-done event
       reaches them from the dropped frame. An error whose word is
       transferred, or a period whose last map write is made, less than 60 ns
       before ``core_rst_n`` falls may raise no event. A fabric access in the
       first
       cycle after release is answered as before. A memory test in progress
       stops at the first reset edge, every SRAM takes its functional port
       again, the test registers read 0 and the SRAM contents are unknown.
       The first write of 1 to ``MBIST_CTRL`` that the fabric side passes
       to the core after it has seen the release starts a test.
   * - ``fabric_rst_n`` alone
     - The slave returns to idle and the fabric registers (``IRQ_STATUS``
       with ``MISSED``, ``IRQ_ENABLE``) and interrupt outputs clear. The core
       completes any request in flight and drops its acknowledge when it sees
       the request low. A write that the reset abandons may or may not have
       been made. Frames keep running. No interrupt is raised after release. A
       transfer in the first cycle after release is taken, and a read of
       ``IRQ_STATUS`` there returns 0. An error whose word, or a period whose
       last map write, comes after the release raises its event. One that
       comes during the reset, or less than four ``core_clk`` cycles before
       its release, may raise none, and such a period sets no ``FRAME``. A memory test in
       progress runs on, and its result can be read after the release.
   * - both
     - both of the above.

Each reset's minimum length is four ``fabric_clk`` cycles (80 ns) with both
clocks running. That covers the core reset synchronizer (three ``core_clk``
cycles), the crossing of the core's reset state to the fabric side (two
``fabric_clk`` cycles) and the return of the handshake. The memory test's
registers are cleared within the first ``core_clk`` cycle of the
synchronized reset.

Frame time
----------

The frame time is the number of ``core_clk`` cycles between the starts of two
successive frames while the stream always has the next frame ready. With 16
bins and the host polling the map continuously it stays under 42,000 cycles
with four lanes and under 84,000 with two.
