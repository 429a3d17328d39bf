Marsabit-SHB specification
==========================

Marsabit-SHB is the spherical-harmonic beamformer of the acoustic-camera SoC.
It takes the 32 microphone spectra of each frame from the FFT, projects up to
16 selected frequency bins onto the 16 real spherical-harmonic coefficients of
orders 0 to 3, equalizes them per order and bin, steers them to 512 directions
and integrates beam power into a map. The host loads the projection matrix and
the equalizer and reads the map, as IEEE 754 binary32, over AHB-Lite.

The block is one flat hard macro on IHP SG13G2 with seven single-port SRAMs and
about 32,000 standard cells. It is closed at 118 MHz at the slow corner
(1.08 V, 125 C). Ports, registers and reset behaviour are in the interface
document. This document is the plan: data flow, number formats, schedule,
units, clocking, floorplan and budgets.

Data flow
---------

A frame is 32 channels of 32 complex bins (1,024 stream words). The stream
input packs two bins per 64-bit word into the free half of a ping-pong
spectra buffer. Once a half is complete, the sequencer runs the frame in three
phases on the same four lanes:

1. Projection. For each selected bin ``k`` and harmonic ``n``, the lanes form
   ``acc = sum(M[n][ch] * X[ch][bin_k], ch = 0..31)``. The matrix value is
   broadcast to all lanes and each lane holds one bin.
2. Equalization. The post unit multiplies each rounded coefficient by the
   complex equalizer entry of its bin and order, in place in the coefficient
   banks.
3. Steering. For each direction ``d`` the harmonic generator broadcasts the 16
   real harmonics ``Y[n][d]`` and each lane forms the beam
   ``sum(Y[n][d] * C[k][n], n = 0..15)`` of its bin. The post unit forms the
   power of the group of lanes, and the map port adds it to map word ``d``.

The spectra half is released when projection ends, so the FFT fills it during
steering and input never limits the frame rate.

Number formats
--------------

All arithmetic is two's complement fixed point. Every narrowing rounds half
to even and saturates. ``Qm.f`` has ``m`` integer bits including the sign and
``f`` fraction bits.

Two operators are used throughout, for an integer ``x`` and a shift ``s``:

* ``rhe(x, s)``: ``x / 2**s`` rounded to the nearest integer, ties to the even
  integer. ``rhe(x, 0) = x``.
* ``sat16(x)`` clamps to -32768..32767, ``satu32(x)`` to 0..4294967295.

.. list-table:: Formats
   :header-rows: 1

   * - quantity
     - format
     - notes
   * - spectrum sample ``X``
     - Q1.15 complex
     - stream bits 15:0 real, 31:16 imaginary
   * - matrix ``M``
     - Q1.15 real
     - word ``n * 32 + ch``
   * - projection accumulator
     - 37-bit signed, each of real and imaginary
     - 32 products of Q2.30
   * - coefficient ``C``
     - Q1.15 complex
     - ``sat16(rhe(acc, PROJ_SHIFT))``
   * - equalizer ``E``
     - Q4.12 complex
     - bits 15:0 real, 31:16 imaginary
   * - equalized coefficient ``C'``
     - Q1.15 complex
     - see below
   * - harmonic ``Y``
     - Q1.15 real
     - from the harmonic generator
   * - steering accumulator
     - 37-bit signed, each of real and imaginary
     - 16 products of Q2.30
   * - beam ``B``
     - Q1.15 complex
     - ``sat16(rhe(acc, STEER_SHIFT))``
   * - lane power
     - 32-bit unsigned
     - ``Bre * Bre + Bim * Bim``, exact
   * - group power ``P``
     - 34-bit unsigned
     - sum over the active lanes of the group
   * - map increment ``v``
     - 32-bit unsigned
     - ``satu32(rhe(P, POWER_SHIFT))``
   * - map word
     - 32-bit unsigned
     - saturating sum over the frames of a period

Equalization uses one multiplier in four steps. With ``C = a + jb`` and
``E = c + jd``::

   C're = sat16(rhe(a*c - b*d, EQ_SHIFT))
   C'im = sat16(rhe(a*d + b*c, EQ_SHIFT))

The order of harmonic ``n`` is ``l = floor(sqrt(n))``: ``n = 0`` is order 0,
1 to 3 order 1, 4 to 8 order 2 and 9 to 15 order 3.

The shifts are host registers. Their ranges and reset values are in the
interface document. With the reset values (15, 12, 15, 8), a unit-gain matrix
and a unit equalizer, a plane wave of amplitude 0.5 stays clear of saturation.
The increment rounds the group's power, so with a nonzero ``POWER_SHIFT`` the
map depends on how bins are grouped, and a two-lane build differs from a
four-lane one by up to one unit per group and direction.

Map integration
~~~~~~~~~~~~~~~

A period is ``PERIOD`` frames, counted with the working copy of ``PERIOD``
taken at each frame start, and it ends after the frame that brings the count
to that value or beyond. In the first frame of a period the first group
writes ``v`` to each map word instead of adding it. Every other group and
frame adds with ``satu32``. Because every increment is non-negative, the map
word does not depend on the order of the additions. The frame-done event is
raised when the last map write of a period's last frame has been made.

Binary32 readout
~~~~~~~~~~~~~~~~

The host reads map word ``u`` as binary32. Zero reads as 0x00000000. Otherwise
``e`` is the position of the leading one, the biased exponent is ``127 + e``,
and the 23 bits after the leading one form the fraction. For ``e`` above 23 the
bits below are rounded to nearest, ties to even, and a carry out of the
fraction increments the exponent (0xFFFFFFFF reads as 0x4F800000). The result
is always normal and never rounds to infinity. This follows Figueiró,
*Arquitetura de uma unidade aritmética em ponto flutuante padrão IEEE754 32
bits*, sections 2.5.1 (normalization), 3.4.2.6 and 3.4.2.7 (rounding).

Harmonic generator
------------------

The harmonics are orthonormal real spherical harmonics in ACN order
(``n = l*l + l + m``), without the Condon-Shortley phase. Direction ``d`` is
``e * 32 + a``: elevation row ``e`` = 0..15 at colatitude
``(e + 1/2) * 11.25`` degrees and azimuth column ``a`` = 0..31 at
``a * 11.25`` degrees.

Tables
~~~~~~

All table entries are ``round(value * 2**f)`` with ties away from zero.

.. list-table::
   :header-rows: 1

   * - table
     - entries
     - format
   * - ``COS_T[e]``, ``SIN_T[e]``
     - cosine and sine of the colatitude of row ``e``
     - Q1.15
   * - ``AZ[i]``
     - ``cos(2 * pi * i / 32)``, i = 0..31
     - Q2.14 (1.0 is 16384)
   * - ``Q00``
     - ``1 / sqrt(4 * pi)``
     - Q1.15 (9244)
   * - recursion constants
     - see below
     - Q3.13

.. list-table:: Recursion constants (Q3.13)
   :header-rows: 1

   * - name
     - value
     - code
   * - ``S1``
     - sqrt(3)
     - 14189
   * - ``S2``
     - sqrt(5/4)
     - 9159
   * - ``S3``
     - sqrt(7/6)
     - 8848
   * - ``D0``
     - sqrt(3)
     - 14189
   * - ``D1``
     - sqrt(5)
     - 18318
   * - ``D2``
     - sqrt(7)
     - 21674
   * - ``A20``, ``B20``
     - sqrt(15/4), sqrt(5/4)
     - 15864, 9159
   * - ``A30``, ``B30``
     - sqrt(35/9), sqrt(28/27)
     - 16155, 8342
   * - ``A31``, ``B31``
     - sqrt(35/8), sqrt(21/24)
     - 17135, 7663

Recursion
~~~~~~~~~

Two operators carry the recursion::

   MUL15(p, q)          = sat16(rhe(p * q, 15))
   MAC13(k1, u, k2, w)  = sat16(rhe(k1 * u - k2 * w, 13))

For row ``e``, with ``x = COS_T[e]`` and ``s = SIN_T[e]``, the normalized
Legendre values ``Qlm`` (the factor sqrt(2) of ``m > 0`` included) are formed
in this order::

   Q00 = 9244
   Q10 = MAC13(D0,  MUL15(x, Q00), 0,   0)
   Q11 = MAC13(S1,  MUL15(s, Q00), 0,   0)
   Q20 = MAC13(A20, MUL15(x, Q10), B20, Q00)
   Q21 = MAC13(D1,  MUL15(x, Q11), 0,   0)
   Q22 = MAC13(S2,  MUL15(s, Q11), 0,   0)
   Q30 = MAC13(A30, MUL15(x, Q20), B30, Q10)
   Q31 = MAC13(A31, MUL15(x, Q21), B31, Q11)
   Q32 = MAC13(D2,  MUL15(x, Q22), 0,   0)
   Q33 = MAC13(S3,  MUL15(s, Q22), 0,   0)

The harmonic of column ``a`` is ``Y = sat16(rhe(Ql|m| * T, 14))`` with the
azimuth factor ``T``:

* ``m = 0``: ``T = 16384``.
* ``m > 0``: ``T = AZ[(m * a) mod 32]``, the cosine.
* ``m < 0``: ``T = AZ[(|m| * a - 8) mod 32]``, the sine.

Within a direction the harmonics leave in order ``n = 0..15``, and the
directions in order ``d = 0..511``.

Frame schedule
--------------

Bins are taken in groups of ``LANES`` (four). Selected bin ``k`` of the
working list goes to group ``k / 4`` and lane ``k mod 4``. A lane whose ``k``
is not below ``BIN_COUNT`` is inactive: its coefficients are computed but its
power is not added. A frame has ``ceil(BIN_COUNT / 4)`` groups.

.. list-table:: Cycles of a frame with four lanes and 16 bins
   :header-rows: 1

   * - phase
     - cycles
   * - projection, 4 groups x 4 quads x 32 channels x 4 harmonics
     - 2,048
   * - equalization of the last quad
     - 128 at most
   * - steering, 4 groups x 512 directions x 16 harmonics
     - 32,768
   * - pipeline fill and group changes
     - 300 at most
   * - total before host stalls
     - 35,244

Projection of a group runs over four quads of harmonics (``n = 4j..4j+3``).
Within a quad it loops over the 32 channels and, within a channel, over the
four harmonics. The spectra buffer is read once a cycle, for lane ``i`` in the
``i``-th cycle of the channel ahead, so that any choice of bins is served.
Each lane loads the sample into its staging register in its own read slot, and
all lanes move staging to operand together at the channel boundary. Every lane
therefore multiplies the same channel in the same cycle. A lane keeps four
accumulators, one per harmonic of the quad. They finish one a cycle, are
rounded in the lane, and are written to both coefficient banks in four
cycles. The post unit equalizes them in place during the next quad.

A finished sum is written to its accumulator and, in the same edge, to the
lane's round operand register, from which it is rounded in the next cycle.
Each lane also keeps its own copies of the steering flag and the rounding
shift, which the sequencer's next-state values load. Both keep the rounding
path inside the lane and away from the hub (release 1.1, for the 130 MHz
grade).

In direction 0 of a group, steering reads both coefficient banks every cycle
(word ``g * 16 + n``, 128 bits, the coefficients of the four lanes) and
multiplies them by the broadcast harmonic. Each lane also writes its
coefficient of harmonic ``n`` into slot ``n`` of its coefficient file, in the
edge at which the operand register loads it. Directions 1 to 511 take the
operand from the slot and leave the banks idle (release 2.1, for power). After 16 cycles each lane rounds its beam and passes it to
the post unit, which forms the four lane powers with its multiplier in the
next 16 cycles. The map port reads, adds and writes the direction's word.

Each host access to a shared SRAM costs exactly one stall cycle. The
acknowledge is raised only after the response register has loaded, and the
next request is taken only after the four-phase handshake has returned to
idle, so host accesses reach the core at most once every 9 core cycles. The
sustained workload is budgeted at 35,244 x 9 / 8, about 39,650 cycles, against
the specification's limit of 41,999.

Settings
~~~~~~~~

At the start of each frame the sequencer copies ``BIN_COUNT``, the bin list,
the four shifts, ``PERIOD`` and ``CTRL.HOLD_EN`` into working registers. A
host write to these registers during a frame takes effect from the next frame.
Matrix and equalizer words are read from the SRAM when used, so a host write
to them during a frame takes effect at the next read of that word.

Map hold
~~~~~~~~

A period whose last frame started with ``CTRL.HOLD_EN`` set holds the map:
the first map write of the next period waits until the host writes
``MAP_RELEASE``.
Projection of the waiting frame proceeds, and the stream is held off through
``spec_ready`` once both spectra halves are full. This lets the host read one
complete integrated map. The sustained workload runs with the hold off.

Units
-----

.. list-table::
   :header-rows: 1

   * - unit
     - module
     - job
   * - stream input
     - ``shb_stream_in``
     - accepts the stream, packs two bins per word, writes the free spectra
       half, checks framing
   * - sequencer
     - ``shb_sequencer``
     - runs the frame, holds the working settings, generates the SRAM
       addresses
   * - lane (x4)
     - ``shb_lane``
     - staging and operand registers, the coefficient file of 16 words,
       two 16x16 multipliers, four complex accumulators, output rounding
   * - harmonic generator
     - ``shb_harmonics``
     - Legendre recursion for the next row, azimuth factor, one harmonic a
       cycle
   * - post unit
     - ``shb_post``
     - equalization and group power on one 16x16 multiplier
   * - map port
     - ``shb_map_port``
     - map read-modify-write, host arbitration, the stall register, read-data
       and hold registers of the shared SRAMs
   * - float conversion
     - ``shb_to_float``
     - map word to binary32
   * - host interface
     - ``shb_ahb_slave``, ``shb_cdc``, ``shb_regs``
     - AHB-Lite slave and interrupt registers (fabric clock), the request and
       event crossings, core-side registers
   * - wrappers
     - ``shb_sram_*``, ``shb_clock_gate``, ``shb_sync``, ``shb_reset_sync``
     - SRAMs, clock gates and synchronizers

The lane count is the parameter ``LANES`` (2 or 4) of the top. With two lanes
a group holds two bins, bin ``k`` goes to group ``k / 2`` and lane
``k mod 2``, and every phase takes twice as many groups.

Harmonic generator interface
~~~~~~~~~~~~~~~~~~~~~~~~~~~~

``shb_harmonics`` delivers the sequence ``Y[n][d]`` in the order above. A
``start`` pulse resets it to direction 0 and computes row 0, after which
``ready`` is high. Each cycle with ``advance`` high moves it one value on, and
the value appears in ``harmonic`` (a register) a fixed two cycles later. After
direction 511 it wraps to direction 0. The next row's Legendre values are
computed in the background during the current row, which leaves 512 cycles
for about 20 products. ``hold`` (the stall) freezes every register of the
unit.

Float conversion interface
~~~~~~~~~~~~~~~~~~~~~~~~~~

``shb_to_float`` is combinational: ``value`` (32-bit unsigned) to ``result``
(binary32). It sits between the host read-data register and the response
register, which leaves it a full cycle.

Host requests on the core side
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The core half of the crossing presents a request as a one-cycle pulse with a
word address, a write flag and write data. ``shb_regs`` answers register
accesses itself and passes SRAM accesses to ``shb_map_port`` (map, matrix or
equalizer, with a word index and a byte-lane mask for the equalizer halves).
The map port sets ``stall_q`` for the access, and returns the read word one
cycle after the host word has loaded into the read-data register. The
response register of the crossing then loads the data (converted to binary32
for the map) and the error flag, and the acknowledge follows.

The stall
---------

The map, matrix and equalizer are single-port SRAMs shared between the host
and the pipeline. A host access is decided in one register, ``stall_q``, in
``shb_map_port``. In the cycle in which ``stall_q`` is high the SRAM pins carry
the host's request, and at the next edge (the stall edge) every pipeline
register, clock-gate enable and SRAM enable of the core domain holds. This
includes ``spec_ready``, which is low during the stall cycle. The
synchronizers, the reset synchronizer, the crossing's request and response
registers and the hold registers keep running. Pipeline registers sit behind
clock gates, so ``stall_q`` drives clock-gate and SRAM enables (about 200
loads), not every flop. It is not duplicated.

Each shared SRAM has a read-data register and a hold register, both loaded
straight from the SRAM output through clock gates:

* At an edge where a pipeline read completes outside a stall, both load the
  SRAM output.
* At a stall edge the read-data register holds. The hold register of the SRAM
  that the host accesses loads the SRAM output if a pipeline read completes
  there or the select flag is clear, so it catches either the word in flight
  or the word that the pipeline is using.
* At the next edge the read-data register takes the host's word and the
  select flag is set. While it is set the pipeline sees the hold register. It
  is cleared at the edge at which the pipeline's next read loads the
  read-data register.

The word that the pipeline consumed at the stall edge is thus consumed one
cycle later from the frozen read-data register, and a word that is used for
several cycles (an equalizer value serves four products) stays valid until the
pipeline reads again. Host accesses are at least 9 cycles apart, so two stall
edges never come within two cycles.

Clock gating
------------

A clock gate is enabled only in a cycle at whose end its registers load new
data, and in reset, which forces every gate open. The control gate of a unit,
which clocks its valid flags, is therefore closed in exactly the stall cycles,
and a pipeline stage loads exactly in the first non-stalled cycle after the
stage that feeds it. This is counted from reset: a stage whose feeding stage
has not loaded since the last reset does not load, not even in the first cycle
after it. A load beyond these changes no port when the register is rewritten
before it is used, so we check the rules at the gate cells and the map SRAM
pins, for every lane. The rules of the coefficient file and the coefficient
reads stand in a bench file of their own.

.. list-table:: Loads outside reset
   :header-rows: 1

   * - gate or pins
     - loads exactly in
   * - ``u_control_gate`` of the sequencer, the harmonic generator, the post
       unit, the map port and every lane, ``u_state_gate`` of the stream input
     - every cycle but the stall cycle, which follows a load of the map
       port's ``u_request_gate``
   * - lane ``u_product_gate``
     - the first non-stalled cycle after the sequencer issued a step to the
       lanes (``u_broadcast_gate``)
   * - lane ``g_accumulator[0..3].u_slot_gate``, one of the four
     - the first non-stalled cycle after the lane's ``u_product_gate``
   * - ``u_harmonics.u_harmonic_gate``
     - the first non-stalled cycle after ``u_harmonics.u_product_gate``
   * - ``u_post.u_product_gate``
     - the first non-stalled cycle after ``u_post.u_operand_gate``
   * - ``u_post.u_sum_gate``
     - the first non-stalled cycle after ``u_post.u_product_gate``
   * - ``u_map_port.u_entry_gate``
     - the first non-stalled cycle after ``u_post.u_power_gate``
   * - ``u_map`` read outside a stall
     - the first non-stalled cycle after ``u_map_port.u_entry_gate``
   * - lane ``u_bank_gate``
     - the first non-stalled cycle after a read of the lane's coefficient
       bank
   * - lane ``u_file.g_slot[n].u_file_gate``
     - the cycles in which the lane's ``u_operand_gate`` loads harmonic
       ``n`` of direction 0 from the bank register, once in each steered
       group
   * - ``u_coef_0`` and ``u_coef_1`` read in steering
     - the pin stage of each harmonic of direction 0, 16 times a group
   * - ``u_map_port.u_sum_gate``
     - the second non-stalled cycle after a ``u_map`` read outside a stall
   * - ``u_map`` write
     - the first non-stalled cycle after ``u_map_port.u_sum_gate``

Clocks and resets
-----------------

.. list-table::
   :header-rows: 1

   * - clock
     - period
     - domain
   * - ``core_clk``
     - 8.474 ns (118 MHz)
     - everything but the fabric side
   * - ``fabric_clk``
     - 20 ns (50 MHz)
     - AHB slave, the fabric half of the crossing, interrupt registers

The clocks are asynchronous. One host transfer at a time crosses by a
four-phase handshake. The fabric side holds the payload stable and raises a
level request. The core side synchronizes it, performs the access, loads the
response register and raises the acknowledge, which the fabric side
synchronizes before it samples the response. Payload and response registers
have no reset, so that a reset on one side cannot change a word that the
other side is sampling. Frame-done and error events cross as toggles.

The fabric side samples a toggle once per ``fabric_clk`` period, so two flips
within one period can both fall between its edges and cancel. Framing errors
can come in every core cycle (one-word frames), so the error toggle flips at
most once in four core cycles. An error flips it at once unless it flipped in
the last three core cycles, and the errors of that time share one flip four
cycles after the previous one. Four core cycles (33.9 ns at 118 MHz, 30.8 ns at 130 MHz) exceed
the 20 ns ``fabric_clk`` period by more than 10 ns, which leaves every value of
the toggle under at least one ``fabric_clk`` edge clear of the first
synchronizer stage's aperture, so every flip gives one event. The frame-done
toggle flips two core cycles after the last map write of a period, or three
when a host stall follows the write, and two such writes are at least one
steered group (8,192 core cycles) apart, so it needs no spacing.

A framing error's flip comes one to four core cycles after the edge that
transfers its word (at most 33.9 ns). The first synchronizer stage takes it
within one ``fabric_clk`` period plus its clock-to-output, setup and clock
uncertainty (about 1 ns), and ``IRQ_STATUS`` three edges later, so the bit is
set at most about 115 ns after the word at 118 MHz and 112 ns at 130 MHz. A
frame-done flip comes earlier after its write. Each event therefore sets its
``IRQ_STATUS`` bit within 6 ``fabric_clk`` cycles at either grade, and the
interrupt output follows one ``fabric_clk`` edge later.

A core access raises the request one ``fabric_clk`` edge after its address
phase. The core raises the acknowledge three core cycles after its first
synchronizer stage takes the request, or six for the map, matrix or
equalizer (host request, stall and phase register). The transfer completes
three fabric edges after the first stage there takes the acknowledge, or
four with ERROR. At zero delay the acknowledge of a register access comes at
least 6.1 ns before the edge that takes it. For the SRAMs the margin is
6.15 ns at 130 MHz but only 0.68 ns at 118 MHz. The two crossings' delays
(clock-to-output, wire and setup, less the receiving flop's clock arrival)
add 2.2 to 3.0 ns at the slow corner and 0.8 to 1.1 ns at the fast corner,
so at 118 MHz an SRAM access takes one edge more at some clock phases.
Behind another core access the request has fallen one edge before the
previous completion (two for ERROR), and the new request waits until the
acknowledge is seen low, up to two edges longer than after an idle bus.
``make access-edges`` works these steps over every clock phase with the
crossings' delays from the final layout of run R29. It gives the figures of
the interface (Host transfers), and the fourth ``fabric_clk`` edge after a
change of ``core_rst_n`` as the latest at which the fabric side sees it. Its
zero-delay figures equal the event bench's for register accesses.

``core_rst_n`` is synchronized in assertion and release by three flops
without a clear, and every core-domain register, ``spec_ready`` and the SRAM
pin registers among them, is reset synchronously from it with the clock gates
forced open. An asynchronous assertion can therefore never change an SRAM pin
or ``spec_ready`` inside a setup window. The third stage is doubled: one
register resets the core and the other only gates ``spec_ready``, which
keeps that output off the core's reset tree. ``test_mode`` bypasses the
synchronizer for the core's reset, not for the copy. ``fabric_rst_n`` is the AHB reset, released synchronously by the
SoC, and clears the fabric domain directly. Its release is timed as recovery
and removal against ``fabric_clk``, so a transfer in the first cycle after it
is taken.

The event toggles are reset with the core. The fabric side synchronizes the
core's reset state through two flops and each toggle through three, and while
the synchronized reset state is high, or for three cycles after its own reset,
it copies the synchronized toggle into the previous-value register without
raising an event. Neither reset alone raises a false interrupt, and every
register is known after both resets in a four-state simulation.

The minimum length of each reset is four ``fabric_clk`` cycles (80 ns), which
covers both synchronizers and the return of the handshake.

Memories
--------

.. list-table::
   :header-rows: 1

   * - instance
     - macro
     - organization
   * - ``u_spec_a``, ``u_spec_b``
     - RM_IHPSG13_1P_512x64_c2_bm_bist
     - word ``ch * 16 + bin / 2``, even bin in bits 31:0
   * - ``u_matrix``
     - RM_IHPSG13_1P_512x16_c2_bm_bist
     - word ``n * 32 + ch``, Q1.15
   * - ``u_equalizer``
     - RM_IHPSG13_1P_64x64_c2_bm_bist
     - word ``bin * 2 + l / 2``, even order in bits 31:0
   * - ``u_coef_0``, ``u_coef_1``
     - RM_IHPSG13_1P_64x64_c2_bm_bist
     - four lanes: word ``g * 16 + n``, bank ``b`` holds lanes ``2b`` (bits
       31:0) and ``2b + 1``. Two lanes: bank ``b`` holds lane ``b`` at word
       ``(g / 2) * 16 + n``, half ``g mod 2``
   * - ``u_map``
     - RM_IHPSG13_1P_512x32_c2_bm_bist
     - word ``d = e * 32 + a``, unsigned power

Each macro sits in a wrapper (``shb_sram_512x64``, ``shb_sram_512x16``,
``shb_sram_64x64``, ``shb_sram_512x32``) that ties ``A_DLY`` high, passes
the memory test's collar to the BIST port (see Memory test), and asserts that
an enabled access has its address in range.
The read access time at the slow corner is 6.4 ns for the 512-word macros and
5.2 ns for the 64x64 of the 8.474 ns period, so every read-data register sits
at the macro's pin edge with no logic before it. The SRAM clocks are
scheduled about 0.5 ns early, which helps both the read path and the input
hold time of up to 1.05 ns.

Power
-----

Power is judged at the sustained workload (the bench's workload run, four
lanes, 16 bins, the host polling the map), at the typical corner, by
sign-off's power analysis of the final layout with its parasitics. The
breakdown below is release 2.0's (run R25, the same analysis and window as
the sign-off figure). ``scripts/power_breakdown.py`` takes it from that
analysis's per-instance table and from the activity that the analysis was
annotated with, which is the bench's workload run on the final netlist. The
clock network is the tree's buffers and the clock gates, registers are the
flops, and leakage stands apart from the other groups.

.. list-table:: Release 2.0 at the sustained workload (run R25)
   :header-rows: 1

   * - group
     - 118 MHz
     - 130 MHz
   * - clock network
     - 5.02 mW
     - 5.50 mW
   * - registers
     - 11.69 mW
     - 12.74 mW
   * - combinational logic
     - 7.13 mW
     - 7.75 mW
   * - macros
     - 5.44 mW
     - 5.83 mW
   * - leakage
     - 0.01 mW
     - 0.01 mW
   * - total
     - 29.30 mW
     - 31.84 mW

By unit at 118 MHz, each lane takes 3.6 to 4.0 mW (1.9 to 2.0 mW of it in
registers), the coefficient banks ``u_coef_0`` and ``u_coef_1`` 2.78 and
2.75 mW, the ungated part of the tree 2.57 mW, the sequencer 1.63 mW, the
harmonic generator 1.46 mW, the post unit 1.22 mW and the spare cells 0.57
mW. Every other unit is below 0.6 mW. A combinational cell counts to the
unit whose registers it feeds.

The tree has nine levels from ``core_clk`` to the leaves. Levels 0 to 4
(109 buffers) take 1.68 mW, the 111 clock gates at level 5 and the 1,175
buffers below level 4 the rest. Buffers behind a clock gate take 2.08 mW
and the gates themselves 0.37 mW. 33 of the 138 gates are open in more
than half of the cycles. They clock 1,324 registers, which with their
gates and buffers take 9.7 mW. The other 105 gates clock 4,442 registers
for 3.6 mW, and 215 registers run on the free clock for 0.87 mW (114 of
them spare flops).

.. list-table:: The largest clock gates (run R25, 118 MHz)
   :header-rows: 1

   * - gate
     - enabled
     - registers
     - gate, buffers and registers
   * - ``u_sequencer.u_control_gate``
     - 94.9%
     - 213
     - 1.50 mW
   * - lane ``u_product_gate`` (each of four)
     - 77.6%
     - 64
     - 0.51 mW
   * - lane ``g_accumulator[0].u_slot_gate`` (each)
     - 74.2%
     - 74
     - 0.46 mW
   * - lane ``u_operand_gate`` (each)
     - 74.2%
     - 32
     - 0.24 mW
   * - lane ``u_bank_gate`` (each)
     - 73.6%
     - 32
     - 0.23 mW
   * - ``u_post.u_control_gate``
     - 94.9%
     - 36
     - 0.26 mW

Every gate's enable ratio, its registers and power, the levels and the
units are in the breakdown table that the script writes for each run. That
of release 2.0 is in the record of run R25.

Three findings set the plan. The coefficient banks are read in 74% of all
cycles. Steering reads both banks each cycle, 128 bits for the four lanes,
and reads the same 16 words of a group again for every one of its 512
directions. At about 39 pJ a read that is 5.24 mW, and each lane's bank
read-data register (32 flops) is clocked with it for another 0.19 mW. The
spare flops run on the free clock and cost 0.57 mW unused. The
sequencer's control gate is open in every cycle but the stall, and most
of its 213 registers change in fewer than one cycle in ten.

Power plan
~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - change
     - estimated saving at 118 MHz
     - resting on
   * - Coefficient file in each lane: 16 slots of 32 bits, each behind its
       own clock gate. Steering reads the banks only in direction 0 of a
       group and writes each slot in the cycle in which the operand
       register loads from the bank. Directions 1 to 511 load the operand
       from the slot of that harmonic, and neither the banks nor the bank
       read-data register are clocked.
     - 4 to 5 mW: up to 5.24 mW of bank accesses and 0.77 mW of bank
       registers, less 1 to 2 mW for the four 32-bit 16-to-1 multiplexers,
       whose select changes every cycle, 64 idle gates and the tree's new
       branches
     - the banks' 2.63 and 2.61 mW and the bank registers' gates at 73.6%
       (R25). The analysis charges a bank read only when ``A_MEN`` and
       ``A_REN`` are both high, and a clock edge with ``A_MEN`` low costs
       nothing in the macro's view, so the banks' figure falls with their
       reads
   * - Spare flops behind a clock gate of their group. In a core group
       the synchronized core reset is the gate's enable, as it opens every
       gate of the core, so the flops load their tied inputs in reset, stay
       known and are timed in every mode. ``SCE`` is on ``scan_en``, so the
       flops stay on the chains and shift. The two fabric groups' gates are
       tied open, since that domain has no synchronous reset net and their
       four flops take 0.01 mW. A change that uses a flop ties the gate's
       enable high in metal and builds any load enable from the group's
       multiplexer.
     - 0.2 to 0.45 mW: 0.57 mW of spare flops less 55 idle gates
     - the spare cells' 0.57 mW (R25), 5.0 uW a flop against 3.0 uW for
       the other free-running registers
   * - Not in this release: the sequencer's and lanes' control registers
       behind gates of their own; clock gates placed by their sinks with
       fewer levels; operand isolation of the multipliers and adders; new
       cell sizes after routing.
     - about 1 mW for the control registers; the others a few tenths of a
       milliwatt or less
     - the control gates at 94.9% with most registers changing in under
       10% of cycles; every multiplier operand already sits in a gated
       register that loads only with a valid product; leakage is 0.01 mW

The coefficient file adds 2,048 flops (about 145,000 um2 with the
multiplexers), which takes the core's utilization from 62% to about 69%.
The flops are scan flops on the chains, so the chains grow by about 290
flops each and the test time with them. Projection, equalization, the
stall, the frame schedule and the memory test are unchanged, and so are
the function and the frame time. The two changes together aim at 4 to 5
mW below release 2.0 at 118 MHz, against the 2.9 mW that the target of
26.4 mW asks.

Result
~~~~~~

On the new base (run R26) the same analysis gives 22.82 mW at 118 MHz and
24.86 mW at 130 MHz, 22% below release 2.0 and under the targets of 26.4
and 28.6 mW. The savings fell where the plan put them:

.. list-table:: Release 2.0 (R25) and 2.1 (R26) at 118 MHz
   :header-rows: 1

   * - item
     - 2.0
     - 2.1
   * - coefficient bank macros ``u_coef_0`` and ``u_coef_1``
     - 5.24 mW
     - 0.06 mW
   * - lanes (four)
     - 14.83 mW
     - 14.31 mW
   * - spare cells
     - 0.57 mW
     - 0.15 mW
   * - clock network
     - 5.02 mW
     - 5.03 mW
   * - total
     - 29.30 mW
     - 22.82 mW

The file saved 5.18 mW in the bank macros. In the lanes the registers
fell by 0.72 mW, since the bank read-data registers are now clocked 64
times a frame and the file's own registers idle, the combinational logic
rose by 0.20 mW with the multiplexers, and the lanes' share of the clock
network fell by 0.05 mW. The file thus saved about 5.7 mW net, more than
the plan's 4 to 5 mW, because the multiplexers cost far less than the
review's 1 to 2 mW. The spares saved 0.43 mW. The clock network did not change: the
tree's ungated part fell by 0.05 mW and the gated branches grew by as much.
The memory test's power is 45.5 mW at 118 MHz, below release 2.0's 45.7
mW.

Test
----

Every flop is a scan flop (``sg13g2_sdfrbpq_1`` or ``_2``, its reset tied
off in the core domain) and every clock gate is ``sg13g2_slgcp_1`` behind
``shb_clock_gate``, forced on by ``scan_en`` so that the enable logic is
observed in capture. There are eight chains. Chain 0 holds the 125
``fabric_clk`` flops and chains 1 to 7 the 7,958 ``core_clk`` flops, 1,136
in chain 1 and 1,137 in each other, so no chain changes clock (release 2.2,
with the coefficient files and the spare flops). No chain ends on a synchronizer's first stage. In
``func`` both ``scan_en`` and ``test_mode`` are low. The scan ports stand in
the RTL, with the outputs tied low, so that the RTL, the LEF and the netlist
agree.

Test procedure
~~~~~~~~~~~~~~

The tester holds ``test_mode`` and ``fabric_rst_n`` high through the whole
test. ``scan_en`` is high in shift and low in capture. Every test vector is
40 ns long (25 MHz). Inputs change at 0 ns, outputs are strobed at 15 ns, and
a clock that pulses in a vector is high from 20 to 30 ns and low otherwise.

.. list-table::
   :header-rows: 1

   * - procedure
     - vectors
     - ``scan_en``
     - clock pulses
     - ports
   * - load_unload
     - one settle vector, then 1,137 shift vectors
     - 1
     - both clocks in each shift vector, none in the settle vector
     - ``scan_in`` forced and ``scan_out`` strobed in each shift vector,
       functional inputs at 0 and ``core_rst_n`` at 1
   * - capture
     - one settle vector, then one capture vector
     - 0
     - exactly one clock in the capture vector
     - every non-clock input at the pattern's value from the settle vector
       on, every output strobed in the capture vector
   * - memory capture
     - one settle vector, then two to four capture vectors
     - 0
     - ``core_clk`` once in each capture vector
     - inputs as in capture, every output strobed in the first capture
       vector only

A chain shorter than chain 7 takes a padding 0 at its ``scan_in`` in the
first shift vectors of a load (1,014 for chain 0, one for chains 1 to 6), and
its ``scan_out`` is compared only in the first shift vectors of an unload, as
many as it has flops. The settle vectors give ``scan_en``
a whole vector to reach every ``SCE`` pin before a clock pulses. The test
starts with the chain test, a flush of the repeating sequence 0011 through
every chain with no capture. Each capture pattern then takes one
load_unload, which unloads the previous pattern while it loads this one,
and one capture. A last load_unload unloads the last pattern.

A memory capture lets a pattern write an SRAM word at one pulse, read it at
a later one and capture the read data at the last, so that the logic in
front of the SRAMs can be observed (see below). In capture only one clock
pulses: ``core_clk`` in a ``core_clk`` pattern and a memory capture, and
``fabric_clk`` in a ``fabric_clk`` pattern. The flops of the other domain
keep their loaded values and are unloaded as loaded. A path between the two
clocks is therefore launched at the last shift edge and captured at the
pulse two vectors later, and no flop ever takes D at an edge of the other
clock. Where both clocks pulse, in shift, every flop takes ``SCD``. This is
how the crossing stages are kept from racing without a mask.

In capture the rest of the block behaves functionally:

- With ``test_mode`` high the core's reset comes from ``core_rst_n``
  directly, so the pattern drives it like any other input, and it reaches
  the fabric side's synchronizer of the core's reset state too. The copy
  that resets ``spec_ready`` comes from its own synchronizer flop, which is a
  scan flop. ``test_mode`` is never low in test, so the select of the
  synchronized reset in functional mode is not tested.
- ``fabric_rst_n`` stays high, so no flop is cleared asynchronously in test
  and a fabric reset pin stuck high is not tested.
- The ``RESET_B`` pins of the core flops and of most spares come from one
  tie cell through a tree of repair buffers and inverters. A stuck-at-0 in
  that tree clears flops in shift, which the chain test shows.
- The clock gates follow their enables. A gated flop takes D at the pulse
  only where its gate's enable (``GATE`` or ``SCE``) was high before the
  pulse, and keeps its loaded value otherwise.
- The SRAMs are idle in shift (the memory test's collar selects their BIST
  port with its enable low), but their contents and read data are treated
  as unknown when a capture starts. In a single-pulse capture they are
  black boxes: every flop that captures read data is expected as X (not
  compared), and the SRAM inputs reach no compared point. In a memory
  capture they act as the kit's behavioral model says. ``A_BIST_EN``
  selects the ``A_BIST_*`` pins where it is high, which in capture is where
  the collar's enable register holds 1, and the functional pins where it is
  low. The selected port writes where its ``MEN`` and ``WEN`` are high and
  reads where its ``MEN`` and ``REN`` are high, and the output holds
  otherwise. A word written in the capture is thus known when it is read
  back, and everything else stays unknown, as does every word of a macro
  whose ``A_BIST_EN`` is unknown. The logic in front of the SRAMs (address,
  write data, mask and enable terms of both ports, and the collar's select)
  is observed only through such a write and read. Its faults are counted
  in the coverage, not left out.
- The spare cells stay as placed. The unused spare flops sit on the chains
  with D tied, and the unused spare gates drive nothing. Release 2.0 uses
  no spare cell. The revision field's buffers take their inputs from tie
  cells.

``scan_en`` is held by case analysis in every mode's SDC, so the project's
own check times its tree to the ``SCE`` pins of the flops and clock gates at
the slow corner. It changes 20 ns after an edge and must arrive before the
pulse of the same vector, with no credit for the settle vector.

Fault model and coverage
~~~~~~~~~~~~~~~~~~~~~~~~

The fault list holds a stuck-at-0 and a stuck-at-1 fault on every pin of
every standard cell of the final netlist (spares, tie, clock-tree and
clock-gate cells included) and on every port. SRAM pins are not fault sites.
The list is collapsed by equivalence: a single-fanout net's driver fault
joins its load fault, a buffer's or an inverter's input faults join the
matching output faults, and an AND, NAND, OR or NOR input stuck at its
controlling value joins the output fault that it forces. Each collapsed fault
takes one of these classes:

.. list-table::
   :header-rows: 1

   * - class
     - meaning
   * - DS
     - detected by a capture pattern, a 0/1 difference at a strobed output or
       an unloaded flop
   * - DC
     - detected by the chain test, in a simulation of shift through the
       clock network, the clock gates and the scan path
   * - UT
     - untestable, tied: the site carries the stuck value as a constant from
       tie cells
   * - UU
     - untestable, unused: no path from the site reaches a flop or an output
   * - UR
     - untestable, redundant: the solver shows that no test exists even with
       every input, flop and SRAM output free and every SRAM input observed
   * - AU
     - ATPG-untestable: no test exists under the test-mode settings or the
       SRAM black boxes, though one exists without them
   * - PD
     - possibly detected: the faulty value is unknown where the good one is
       known
   * - ND
     - not detected, including every fault whose search ran out of time

A fault takes the first class that applies, in the order UT, UU, DC, DS,
UR, AU, PD, ND. The trace for UU passes through an SRAM from every input to
every output, because a write and a later read join them in function, so the
logic that only feeds SRAM inputs is AU, not UU.

Test coverage is DS plus DC over all faults less UT, UU and UR, as test tools
report it, so AU and PD faults stay in its denominator. Fault coverage is DS
plus DC over all faults. Both are given on the collapsed and the uncollapsed
list, for the block, for each clock domain and for each unit. A site takes
its domain from the flops that it reaches, through the SRAMs too. A site
that reaches flops of both clocks is counted under both, and one that
reaches only outputs or nothing under none. Its unit is the module path of
its instance name. Most cells of the flat netlist carry no path in their
names, and such a cell takes the unit that most of the cells it drives
belong to. The clock trees, the ``scan_en`` tree, the ports and the unused
spares have units of their own. The rows by domain and by unit add up to
the block's totals. The target is a stuck-at test
coverage of at least 98% for the block, on the collapsed and on the
uncollapsed list.

The chain test's simulation starts from unknown flops and shifts in the
flush and then, during its unload, pattern 1's load, as the tester does. It
names each unknown start value and follows it while it is only copied. A fault that stops every pulse at some flops is
therefore detected: such a flop never changes, every bit of its chain
passes through it in the load and the unload, and the whole unload is one
constant against a sequence that holds both values. A stuck-at-0 on a
flop's ``SCE`` acts in shift alone. Where the chain test leaves it unknown,
because the flop then takes a D that depends on an SRAM or on its own
unknown value, it is ATPG-untestable (blocked by ``scan_en`` low in
capture).

A fault counts as untestable only with a proof: a constant traced from tie
cells (UT), a structural trace (UU), or the solver's unsatisfiable result
(UR, AU). A time-out is never a proof. Patterns are generated with a fixed
seed and applied to the final netlist in the gate-level simulation as well
as in the fault simulator. Neither at-speed testing nor transition faults are
part of this test. The SRAMs are tested by the memory test below.

Memory test
-----------

A built-in self-test (MBIST) checks all seven SRAMs at the functional clock.
The host starts it over AHB-Lite and reads back a pass or fail for each SRAM
and the place of each SRAM's first failure. It runs one March test on every
SRAM at once, from one controller in the hub that drives a pipeline to a
collar beside each macro. Each collar drives the macro's own BIST port,
captures the read data at the pin edge and compares it there with the value
that it expects.

SRAM numbers
~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - number
     - instance
     - words x bits
     - backgrounds that differ
   * - 0
     - ``u_spec_a``
     - 512 x 64
     - 7
   * - 1
     - ``u_spec_b``
     - 512 x 64
     - 7
   * - 2
     - ``u_matrix``
     - 512 x 16
     - 5
   * - 3
     - ``u_equalizer``
     - 64 x 64
     - 7
   * - 4
     - ``u_coef_0``
     - 64 x 64
     - 7
   * - 5
     - ``u_coef_1``
     - 64 x 64
     - 7
   * - 6
     - ``u_map``
     - 512 x 32
     - 6

Algorithm
~~~~~~~~~

The test runs March C- once for each of seven data backgrounds and ends
with one element that tests the bit-write mask. Background ``b`` gives bit
``i`` of a word the value 0 for ``b = 0`` and bit ``b - 1`` of ``i`` for
``b = 1..6``, so background 1 is 0xAAAA..., background 2 is 0xCCCC... and
background 6 is 0xFFFFFFFF00000000 in a 64-bit word. Any two bits of a word
are equal in background 0 and differ in at least one other background, which
is what the coupling faults inside a word need. A 32-bit word sees background
6 as background 0 again, and a 16-bit word sees backgrounds 5 and 6 so.

With ``D`` the background and ``~D`` its inverse, the elements of one
background are:

.. list-table::
   :header-rows: 1

   * - element
     - order
     - operations at each word
   * - 0
     - up
     - write ``D``
   * - 1
     - up
     - read ``D``, write ``~D``
   * - 2
     - up
     - read ``~D``, write ``D``
   * - 3
     - down
     - read ``D``, write ``~D``
   * - 4
     - down
     - read ``~D``, write ``D``
   * - 5
     - up
     - read ``D``

After background 6 every word holds ``C``, background 6 cut to the word's
width. The mask element (element 6, up) then takes the mask ``K``
(background 1) and makes six operations at each word: write ``~C`` under
mask ``K``, read ``C ^ K``, write ``~C`` under mask ``~K``, read ``~C``,
write ``C`` under mask ``~K``, read ``C ^ K``. Each mask bit thus lets a
changed bit through once and holds back a changed bit once. Every other
write has the mask all ones. Reads and writes of one word follow each other
in consecutive cycles.

One address counter serves every SRAM. It steps through words 0 to 511, so
the 64-word SRAMs take their operations at words 0 to 63 and stay idle for
the rest of each element. The order of their operations is the same March
test, with idle cycles between them.

.. list-table:: Length
   :header-rows: 1

   * - item
     - cycles
     - 118 MHz
     - 130 MHz
   * - operations on a 512-word SRAM (7 x 10 + 6 per word)
     - 38,912
     -
     -
   * - operations on a 64-word SRAM
     - 4,864
     -
     -
   * - ``BUSY`` high (the whole test, every SRAM at once)
     - 38,922
     - 329.8 us
     - 299.4 us

With ``S`` the edge at which ``BUSY`` rises, one edge after the START write
is taken, the controller's command register holds the enable alone at ``S``
and ``S + 1``, operation ``i`` (0 to 38,911) at ``S + 2 + i`` and the enable
alone again at ``S + 38,914``. From ``S + 38,915`` the enable is low. The
last failure record loads at ``S + 38,921``, and ``BUSY`` falls and ``DONE``
rises at ``S + 38,922``.

Faults
~~~~~~

The test detects, in every SRAM:

- a cell stuck at 0 or at 1,
- a cell that fails a rising or a falling transition,
- address decoder faults (an address that reaches no word, another word, or
  more than one word, and a word reached by more than one address), because
  March C- has elements in both orders that read and then write the
  inverse,
- unlinked inversion, idempotent and state coupling faults between two cells
  of different words, which background 0 tests as in a memory of one bit
  per word,
- state coupling faults between two bits of one word, and idempotent
  coupling faults between two bits of one word where the forced value
  differs from the value that the same write gives the victim, through the
  backgrounds,
- a bit-write mask bit stuck at 1 (a masked bit is written) or at 0 (an
  enabled bit is not written), through the mask element,
- a read or write that fails at the functional clock on the BIST port.

It does not detect:

- data retention faults, since no element pauses,
- read disturb faults that only a second read shows (deceptive read
  destructive faults) are not claimed. Every read is followed by a write or
  by the next word, and only the mask element, whose masked write leaves the
  flipped cell alone, finds one whose disturbed value is the cell's bit of
  ``C ^ K`` (three of the seven in the bench's fault run),
- linked coupling faults whose effects cancel, neighbourhood pattern
  sensitive faults beyond two cells, and stuck-open faults in general,
- intra-word coupling faults where one write sets both aggressor and victim
  to the forced value, since such a write hides the fault,
- faults of the macros' functional port and its selection in the macro
  (``A_ADDR``, ``A_DIN``, ``A_BM``, ``A_MEN``, ``A_WEN``, ``A_REN``), which
  the scan test's memory captures reach for the SRAMs that it can write.

Reaching the macros
~~~~~~~~~~~~~~~~~~~

Each macro has a second set of inputs (``A_BIST_*``), which it takes in place
of ``A_ADDR``, ``A_DIN``, ``A_BM``, ``A_MEN``, ``A_WEN``, ``A_REN`` and
``A_CLK`` while ``A_BIST_EN`` is high. The collar drives that port, and the
wrapper ties ``A_BIST_CLK`` to the macro's clock net, so the macro has one
clock in both modes. We use this port rather than a select in the wrapper for
two reasons:

- The functional address, data, mask and enable paths keep their timing. A
  select in front of every one of about 800 macro pins would lie on the paths
  that ``stall_q`` takes to every SRAM enable and that the broadcast operand
  takes from the matrix, and both have little slack at 130 MHz.
- The stall net's reach is unchanged, since it drives no new load.

The price is that the macros' timing model has no read arc from
``A_BIST_CLK`` and none at all on ``A_BIST_EN``. Both clock pins are on one
net, so the read during the test is timed by the ``A_CLK`` arc, and
``A_BIST_EN`` changes only where neither port is enabled. The collar's
enable register rises two edges before the first operation reaches the
macro's pins and falls one edge after the macro has taken the last, five
edges before ``BUSY`` falls, so a host access after the test always meets
the functional port. ``A_BIST_EN`` is ``enable | scan_en``, and
``A_BIST_MEN`` is low while ``scan_en`` is high, so in shift every macro
takes its BIST port with the enable low and is never accessed, whatever the
functional enables do. With ``test_mode`` high the collar's enable register
keeps its value at every capture pulse, so in test ``A_BIST_EN`` changes
only with ``scan_en`` in a settle vector, where no clock pulses. Without
this a capture pulse could turn the select about 1 ns after a macro's
edge, inside the 0.85 to 1.38 ns hold time of the pins that it selects.

Pipeline
~~~~~~~~

.. list-table:: One operation (cycle 0: the controller's command register loads)
   :header-rows: 1

   * - cycle
     - register
     - where
   * - 0
     - command: enable, read, write, word, background, inverse, mask select,
       element
     - controller, hub
   * - 1
     - repeater stage of that SRAM
     - between the hub and the macro
   * - 2
     - collar command register, driving ``A_BIST_*``
     - at the macro's pin edge
   * - 3
     - the macro takes the operation
     -
   * - 4
     - collar capture register takes ``A_DOUT`` (reads only)
     - at the macro's pin edge
   * - 5
     - collar result: fail flag and the lowest failing bit
     - at the macro's pin edge
   * - 6
     - repeater stage of the result
     - between the macro and the hub
   * - 7
     - controller result register
     - hub
   * - 8
     - failure records and ``FAIL``. ``DONE`` follows one edge after the last
       operation's record
     - hub

Every SRAM has exactly one repeater stage each way, so every result comes back
at the same cycle and the controller keeps the word, element and background
of each operation in a seven-stage delay line to record them. The farthest
macro (``u_spec_a``, about 1,500 um from the hub, Manhattan) is thus split
into two segments of about 750 um, each with a whole 7.692 ns cycle. The
collar builds the write data, the mask and the expected value from the
background number, the inverse flag and the mask select, so only about 20
command wires and 7 result wires cross the die for each SRAM. The collar's
capture register sits on ``A_DOUT`` with no logic in front of it, like the
functional read-data registers, since the 512-word macros' access time is
6.4 ns of the 7.692 ns period at the slow corner.

Control
~~~~~~~

A host write of 1 to ``MBIST_CTRL.START`` starts the test if ``CTRL.ENABLE``
is 0, no frame is being processed (``STATUS.BUSY`` 0), no spectra half holds
a kept frame and no test is running. Otherwise it is answered with ERROR and
changes nothing. At the start the failure records clear, ``MBIST_STATUS.BUSY``
is set and ``DONE`` cleared, the map's hold (``STATUS.HELD``) is released
and the period count starts again, so the first frame after the test starts
a new period. While the test runs:

- host reads and writes of the map, matrix and equalizer are answered with
  ERROR and change nothing, so the test never meets a stall,
- a write that sets ``CTRL.ENABLE`` and a write of 1 to ``START`` are
  answered with ERROR and change nothing, and every other register access
  behaves as usual,
- the stream input accepts every word and discards it, and after the test it
  discards words up to and including the next ``spec_last``, as after a core
  reset, so that no frame that began during the test is kept.

At the end ``BUSY`` clears and ``DONE`` is set in the same cycle. ``DONE``
stays set until the next start or a core reset. The test logic sits behind
clock gates that open only from the start to the end of a test (through
``S + 38,922``, after every collar has loaded the low enable) and in reset.

A core reset in the middle of the test stops it at once: the test registers
clear, every macro takes its functional port again from the first reset
edge, and the SRAM contents are unknown. A fabric reset alone does not stop
the test. Every test register is cleared by the synchronized core reset
within its first cycle, so the reset lengths of the interface still apply.

Power
~~~~~

The test accesses each 512-word macro in every cycle and each 64x64 in one
cycle of eight. From the macros' slow-corner access energies (66.3 pJ write
and 55.9 pJ read for the 512x64, 19.4 and 15.8 for the 512x16, 35.0 and
29.2 for the 512x32, 41.6 and 33.0 for the 64x64) the macros alone take
about 24 mW at 130 MHz, against about 8 mW in the sustained workload. The
two spectra macros take about 16 mW of it, 32 times their workload share,
at about 53 mW/mm2 over ``u_spec_a``. The static IR drop is therefore
checked at the test's power too, from the activity of a test run on the
final netlist, by the same analysis as the workload's. On release 2.0's layout that
analysis gives 45.7 mW for the whole block at 118 MHz and 50.3 mW at 130
MHz over the test's window, 26.9 and 29.7 mW of it in the macros, at the
typical corner, with a static drop of 0.18% and 0.20% (run R24).

The drop during the test is below the workload's (0.20% and 0.21%) although
its power is higher, because the worst node lies in the standard cells in
every run and the macros' current does not reach it. The analysis does
include the macros. Both of their supply pins, ``VDD!`` and ``VDDARRAY!``,
are on the core's net, and each macro's current is split between them and
drawn on every Metal4 stripe of the pin, where the macro's Metal5 straps
cross it through vias of about 0.8 ohm. The macro pins see at most 0.34 mV.
Most of the worst node's drop is in the two-cut stack from a follow-pin
rail to TopMetal1 (about 42 ohm). In the workload the stack right of
``u_map``, whose rails start at the halo edge 57 um from the strap that
would feed them, carries 54 uA and the worst node sees 2.36 mV. The test
idles that logic (15 uA, 0.64 mV there) and loads a stack below
``u_equalizer``, beside its collar and a clock buffer, with 39 uA, for
2.15 mV. We read this from sign-off's drop maps and per-instance power of
release 2.0 (run R25) and solved the grid again with the macros' and the
logic's current apart, which gave the same voltages within 0.002 mV.

Contents after the test
~~~~~~~~~~~~~~~~~~~~~~~

A passing test leaves ``C ^ K`` in every word: 0x55555555AAAAAAAA in the
64-bit SRAMs, 0xAAAAAAAA in the map and 0xAAAA in the matrix. The host must
load the matrix and the equalizer again before it sets ``CTRL.ENABLE``. A
map word reads that value, converted to binary32, until the first frame
after the test writes it. The
spectra and coefficient SRAMs need nothing, since a frame writes every word
before reading it.

Failure records
~~~~~~~~~~~~~~~

A read fails where the read word differs from the expected word in any bit.
For each SRAM the first failing read is recorded: its word, the lowest
failing bit, and the element and background in which it was made. Later
failures of that SRAM only keep its ``FAIL`` bit set. ``MBIST_STATUS.FIRST``
names the SRAM whose first failure came earliest, and of SRAMs that failed
first in the same cycle the one with the lowest number.

Revision field
--------------

``ID`` bits 7:0 carry the revision and bits 31:8 are fixed in the logic. Each
revision bit comes from a driver cell of ``shb_revision``, whose input is
wired to one of two tie cells that stand beside it. A change of metal and via
layers alone can set the bit to either value, so a metal-only revision of the
chip reads back its own number. Release 1.2 reads 0x01 and its metal-only
change, release 1.3, reads 0x02. Release 2.0 is a new base with the memory
test and starts again from 0x20, so the RTL, testbench and equivalence see
0x53484220, and a metal-only change of it counts up from there.

.. list-table::
   :header-rows: 1

   * - cell
     - instance, for bit n
   * - driver, ``sg13g2_buf_1``
     - ``u_regs.u_revision.g_bit[n].u_driver``
   * - tie-high, ``sg13g2_tiehi``
     - ``u_regs.u_revision.g_bit[n].u_high``
   * - tie-low, ``sg13g2_tielo``
     - ``u_regs.u_revision.g_bit[n].u_low``

To flip bit n, the wire on the driver's ``A`` pin is cut from the tie cell
that drives it and joined to the output of the other tie cell (``L_HI`` or
``L_LO``). All three pins are on Metal1, but the driver's own output pin lies
between ``A`` and the tie-high cell, and other nets cross the block on Metal2
and Metal3, so the new wire runs on Metal1 to Metal3. The tie cell that is
left keeps its output net without a load, so that the netlist keeps every cell
of the base.

In release 2.0 bit 5 is wired to its ``u_high`` and every other bit to its
``u_low``.

Missed-map change
-----------------

Release 1.3 adds ``IRQ_STATUS.MISSED`` (see the interface) to release 1.2's
routed layout with spare cells, in metal and via layers alone. The RTL holds
the same function:

* ``missed_set = fabric_frame_event & IRQ_STATUS.FRAME``
* ``missed_clear`` is the write of 1 to bit 2 of ``IRQ_STATUS``, decoded
  like ``FRAME``'s clear from the fabric wait state, the write, address bit 2
  low and ``ahb_wdata[2]``
* ``MISSED <= missed_set | (MISSED & ~missed_clear)``, reset by
  ``fabric_rst_n``
* read-data bit 2 takes ``MISSED`` when a read of ``IRQ_STATUS`` completes

Nets of the base
~~~~~~~~~~~~~~~~

Synthesis names gates and nets by number, so the change finds them by their
place in release 1.2's netlist, and stops if any differs from this reading.
``FRAME``'s next state is ``inv(a22oi(FRAME, clear_n, toggle, qualifier))``.
The toggle net is the XOR of ``u_frame_sync.stage[2]`` and
``frame_previous``, and the qualifier holds it off during a core reset and
for three ``fabric_clk`` cycles after a fabric reset, so ``toggle &
qualifier`` is the frame event. ``clear_n`` is a NAND4
of ``state[1]``, the buffered ``access_write``, ``ahb_wdata[0]`` and a NOR3 of
``state[2]``, ``state[0]`` and ``access_address[2]``. That NOR3 and
``state[1]`` together decode an ``IRQ_STATUS`` access in the fabric wait
state. ``ahb_wdata[2]`` comes from its input buffer, and read-data bit 2's
old next state is the net on the ``D`` pin of ``u_ahb.ahb_rdata[2]``. While a
fabric read completes, that old next state is 0, because bit 2 of a fabric
register read was reserved.

Gates
~~~~~

.. list-table::
   :header-rows: 1

   * - spare cell
     - output net
     - inputs
   * - ``nand2_0``
     - ``status_select_n``
     - status decode (NOR3), ``state[1]``
   * - ``nand2_1``
     - ``write_bit_2_n``
     - ``access_write``, ``ahb_wdata[2]``
   * - ``and2_0``
     - ``frame_event``
     - toggle, qualifier
   * - ``nand2_2``
     - ``missed_set_n``
     - ``frame_event``, ``FRAME``
   * - ``oai21_0``
     - ``missed_keep_n``
     - A1 ``status_select_n``, A2 ``write_bit_2_n``, B1 ``MISSED``
   * - ``nand2_3``
     - ``missed_next``
     - ``missed_set_n``, ``missed_keep_n``
   * - ``nor2_0``
     - ``status_read``
     - ``status_select_n``, ``access_write``
   * - ``mux2_0``
     - ``read_data_2_next``
     - A0 old next state, A1 ``MISSED``, S ``status_read``
   * - ``flop_0``
     - ``MISSED`` (its scan net)
     - ``D`` ``missed_next``, ``RESET_B`` ``FRAME``'s reset net

``missed_next`` is ``missed_set | (MISSED & (status_select_n |
write_bit_2_n))``, and ``status_select_n | write_bit_2_n`` is exactly
``~missed_clear``. ``status_read`` is high in the wait state of a read of
``IRQ_STATUS``, when the old next state is 0, so the mux gives the RTL's
read data. ``D`` of ``u_ahb.ahb_rdata[2]`` moves to ``read_data_2_next``.

Spare group
~~~~~~~~~~~

The flop must be on ``fabric_clk``, so the change takes the ``fabric_clk``
group nearest to ``FRAME``, ``ERROR`` and ``ahb_rdata[2]`` by the sum of the
Manhattan distances from each register to the group's nearest cell, on
release 1.2's placement:

.. list-table::
   :header-rows: 1

   * - group
     - sum of distances
   * - ``spare_fabric_01``
     - 52.3 um
   * - ``spare_fabric_02``
     - 964.3 um
   * - ``spare_fabric_00``
     - 1,045.1 um

Of the group's two flops, ``flop_0`` is nearer ``FRAME``. It stands on the same
clock leaf as ``FRAME`` and ``ERROR``. Its ``D`` leaves ``tie_low_0`` and its
``RESET_B`` leaves ``tie_high_0`` for ``FRAME``'s reset net, which then has six
loads. ``CLK``, ``SCD`` and ``SCE`` keep their wiring, so the flop stays in its
place on chain 0 and shifts as before. Its ``Q`` net, which fed the next
spare flop's ``SCD``, gains the OAI21 and the mux as loads. In functional mode
the flop resets with every other fabric register and holds its value through
a core reset. The tie cell ``tie_high_1`` of the group loses its last loads
(``nand2_3`` and ``and2_0``) and keeps a net without a load. Every net that
the change taps stays at seven loads or fewer, below the library's fanout
limit of 8.

Layers and routing
~~~~~~~~~~~~~~~~~~

The change rewires 28 nets and routes them again on release 1.2's database,
with every cell, fill cell and place of the base kept. The router also moved
two neighbours (``_00581_`` on the response path into ``ahb_rdata[2]`` and
``_24587_`` in the slave's state logic), so 30 nets differ from the base. The router is free
on Metal1 to Metal5, so the nets that ran on Metal4 and Metal5 before
(``ahb_wdata[2]``'s and ``access_write``'s buffered nets) and some new
branches change those layers too. We tried to hold them. With the change's
global routes limited to Metal1 to Metal3, the detailed router still used
Metal4 on five of the nets, and with the detailed router limited to Metal3,
it routed 6,790 other nets anew. The
comparison of the two GDS files finds Metal1 to Metal5 and Via1 to Via4
changed and every layer below Metal1, and TopVia1 to TopMetal2, unchanged.
Nine masks are therefore new.

New paths
~~~~~~~~~

The new paths are ``fabric_clk`` paths at 20 ns, and the crossing from the
core's response registers through the old next state and the mux into
``ahb_rdata[2]`` keeps its 20 ns maximum delay. Neither depends on the
``core_clk`` period, so both grades time them alike. Worst slack through each new net in the change's own timing after
routing, with the scaled extraction of the flow (sign-off's figures are in
the run record):

.. list-table::
   :header-rows: 1

   * - net
     - setup, slow
     - hold, slow
     - setup, fast
     - hold, fast
   * - ``write_bit_2_n``, ``missed_keep_n``, ``missed_next``
     - 7.820 ns
     - 0.688 ns
     - 8.883 ns
     - 0.249 ns
   * - ``status_select_n``, ``status_read``
     - 17.130 ns
     - 0.928 ns
     - 18.592 ns
     - 0.342 ns
   * - ``frame_event``, ``missed_set_n``
     - 17.953 ns
     - 0.746 ns
     - 18.890 ns
     - 0.269 ns
   * - ``read_data_2_next``
     - 15.756 ns
     - 0.634 ns
     - 18.014 ns
     - 0.227 ns
   * - ``MISSED`` (flop output)
     - 18.469 ns
     - 0.536 ns
     - 19.078 ns
     - 0.187 ns

The setup path through ``write_bit_2_n`` starts at ``ahb_wdata[2]``, whose
budget leaves 10 ns of the period. No hold buffer could be added, so hold
rests on the wires and gates that the change makes. The 0.187 ns at the
fast corner on ``MISSED``'s net belong to its old scan path into the next
spare flop's ``SCD``. The new paths into ``ahb_rdata[2]`` and into ``MISSED``
itself have 0.227 ns and 0.249 ns there.

Floorplan
---------

The die is L-shaped: the FFT block takes a notch of 40% of the width by 45% of
the height at the top right. The outline was derived once, at the RTL freeze,
and is fixed from there on. The floorplan settings carry the die and core
polygons and the macro corners as numbers, and the floorplan check holds the
built layout to them.

The derivation sized the core so that cells (flops at the scan flop's size) and
macros of the frozen netlist fill 52% of the L-shaped core, at a first-cut
aspect ratio of 1,950 to 1,345 um, with a margin of 10.08 um in x and 11.34 um
in y between core and die, the notch included. The core was snapped to the
0.48 x 3.78 um site grid and the notch's shares were taken of the die. The
macros' first-cut corners were scaled with the core and snapped to the grid.

.. list-table:: Frozen outline (um)
   :header-rows: 1

   * - item
     - value
   * - die polygon
     - (0, 0) (1948.80, 0) (1948.80, 744.66) (1169.28, 744.66)
       (1169.28, 1353.24) (0, 1353.24)
   * - core polygon
     - (10.08, 11.34) (1938.72, 11.34) (1938.72, 733.32) (1159.20, 733.32)
       (1159.20, 1341.90) (10.08, 1341.90)
   * - notch of the die
     - 779.52 x 608.58 (40.00% x 44.97% of the 1948.80 x 1353.24 box)
   * - utilization at the freeze
     - 51.99% of the 2,091,771 um2 L-shaped core

Coordinates below are core coordinates in um.

::

    1331 +-----------------------------+.........................
         | u_spec_a  (pins down)       | stream :
    1119 |-----------------------------| input, :    notch
         |  spectra channel            | spec_  :    (FFT)
     946 |-----------------------------| pins   :
         | u_spec_b  (flipped, pins up)|        :
     722 | u_equalizer (pins down)     +--------+-----------------+
         |                             | hub    | u_map (pins down)|
         |   lane 0      lane 1        | u_matrix                  |
         |                             | (flipped, lane 2  lane 3  |
         |                             |  pins up)                 |
         | u_coef_0 (flipped, up)      |AHB pins| u_coef_1 (flipped)|
       0 +--------------------------------------------------------+
         0                          804     1149                1929

* The two spectra macros face each other across a channel that holds the
  packer's write port and the read-data registers. The channel opens to the
  right into the column along the notch edge, where the spectra pins and the
  stream input sit.
* The hub holds ``u_matrix`` in its lower half with its pins up, so that the
  column above it stays open between the spectra SRAMs and the lanes. The
  broadcast mux and driver, the harmonic generator, the post unit and the
  sequencer sit around it, and spread into the notch column and the inner
  edges of the lane regions. ``stall_q`` sits in the hub, below the notch
  edge that carries ``spec_ready``.
* Lanes 0 and 1 sit over ``u_coef_0``, lanes 2 and 3 over ``u_coef_1``.
  ``u_equalizer`` and ``u_map`` face the lanes and the hub.
* The AHB slave and the fabric half of the crossing sit at the bottom of the
  hub, beside the bottom-edge pins.
* The memory test's controller ``u_mbist`` sits in the hub below the notch
  edge, around (780, 700), between the spectra channel and the matrix. Each
  collar lies along its own macro's pin edge, and each repeater between the
  controller and its collar. No region holds them, so the placer puts them
  where their nets pull (run R23).
* Macros keep a 20 um halo and sit on the 0.48 x 3.78 um site grid.
  Orientations are N and FS only, and every pin edge faces the logic that
  uses it.

The 130 MHz grade of release 1.1 keeps release 1.0's die, core, notch, macro
places and pins, which the chip floorplan took. No macro moved. The paths that
failed at 130 MHz were fixed in the RTL (the lanes' mode copies and round
operand register, and ``spec_ready``'s own reset stage) and by a second setup
repair on the extracted wires, so the floorplan still follows the data flow.

Pins: the spectra stream on the notch's inner vertical edge, facing the FFT,
kept Metal3's spacing inside that edge, so that the FFT block's pins can abut
it. AHB-Lite, interrupts, clocks, resets and test ports on the bottom
edge below the hub. The integration notes give the frozen outline and pin
positions.

Spare cells
~~~~~~~~~~~

A logic fix found after the base layers are made must be possible in metal
and via layers alone. The base layout therefore carries groups of spare
cells, which serve only such a change. No spare drives a load in this
layout.

One group holds the gates that a small control fix needs:

.. list-table::
   :header-rows: 1

   * - cells
     - count
     - use in a fix
   * - ``sg13g2_sdfrbpq_1``
     - 2
     - a state bit or a pipeline stage, on the scan chains like every other
       register
   * - ``sg13g2_slgcp_1``
     - 1
     - the two flops' clock gate
   * - ``sg13g2_nand2_1``, ``sg13g2_nor2_1``
     - 4 each
     - any small function
   * - ``sg13g2_and2_1``, ``sg13g2_or2_1``
     - 1 each
     - an enable or a qualifier without an extra inverter
   * - ``sg13g2_inv_2``
     - 2
     - an inversion that drives a longer wire or several loads
   * - ``sg13g2_mux2_1``
     - 2
     - a select or a hold
   * - ``sg13g2_xor2_1``
     - 2
     - a compare, a parity or a toggle
   * - ``sg13g2_a21oi_1``, ``sg13g2_o21ai_1``
     - 1 each
     - an AND-OR or OR-AND term in one stage
   * - ``sg13g2_buf_2``
     - 1
     - a repeater or a new branch of a net

The inverters and the buffer have double drive, since a fix most often uses
them on a longer wire. The two-input gates keep the smallest drive, since
they replace or extend local control logic. Tie cells hold every input: the
flops' ``RESET_B`` and every input of the NAND2 and AND2 cells high, all
other inputs low, with at most eight inputs on one tie cell (the library's
fanout limit). That takes two ``sg13g2_tiehi`` and four ``sg13g2_tielo``, so
a group has 28 cells and 385 um2 and is placed as one block of three rows,
38.9 um wide. ``SCE`` of a spare flop joins ``scan_en`` and ``SCD`` its chain.

From release 2.1 the flops take their clock through the group's clock gate
(see Power plan). Its ``SCE`` joins ``scan_en``, so the flops shift on their
chain. In a ``core_clk`` group its enable is the synchronized core reset
(``u_core_reset.stage[2]``), as for every gate of the core, so the flops
load their tied inputs in reset and are clocked in no other functional
cycle. The tree builder balances the gate's output like any gated branch,
and every mode times the flops. In the two ``fabric_clk`` groups, whose
domain has no synchronous reset net, the enable is tied high. A change that
uses a spare flop moves the gate's enable to a tie-high cell, and builds
any load enable as a hold with the group's multiplexer, so that the flop
still takes its reset.

Every register must lie within 150 um, Manhattan between cell origins, of a
cell of a group of its own clock. The count and places of the groups follow
from the register density. In the routed layout of release 1.1 the 4,408
``core_clk`` registers spread over 76 of the 150 um tiles of the L (58 a
tile on average, 149 at most), and the 116 ``fabric_clk`` registers over
five tiles at the bottom of the hub (x 740 to 954 um, y 57 to 284 um). A
greedy cover of those register places at 150 um takes 50 ``core_clk``
groups and two ``fabric_clk`` groups. The groups are therefore spread over
the whole core, where registers stand, and the fabric groups sit beside the
AHB slave and the crossing.

The placement step inserts the groups after the timing-driven global
placement and a first legalization, when registers stand near their final
places. It takes the registers of each clock by query, grows candidate
blocks on a 20 um grid where registers stand, and chooses blocks greedily by
the registers that each adds within 130 um of its nearest cell origin, the
check's own measure. It then drops every block whose registers all lie
within reach of the others. Each block sits on legal sites, clear of the
macro halos and of every other block, and is fixed, so the later
legalizations move other cells around it. The cells under a new block move
aside, so each round of insertion ends with a legalization, and the next
round covers any register that then lies beyond 130 um. The 20 um of margin
covers the later moves, which reached 17.8 um from placement to the routed
layout in the first trial. On the release 1.2 netlist one round gave three
``fabric_clk`` groups and 50 ``core_clk`` groups. On release 2.0's netlist
the cover gave two ``fabric_clk`` groups and 55 ``core_clk`` groups, 1,539
cells (run R23). On release 2.1's netlist, with 2,048 more flops in the
lanes, it gives three ``fabric_clk`` groups and 62 ``core_clk`` groups,
1,820 cells (run R27), and on release 2.2's four and 63, 1,876 cells (run
R29).

The share of cells is near 4%, not 2%. At 2% the block would hold about 26
groups, and the greedy cover of release 1.1's registers takes 52 at 150 um,
so the reach rule sets the count.

Spares are found by name. Group ``spare_<clock>_<number>`` (for example
``spare_core_07``, numbered from the bottom left) holds cells named by kind
and index (``spare_core_07_nand2_3``) and ties named by level
(``spare_core_07_tie_low_2``), whose nets add ``_net``. Groups are numbered
from the bottom left within each round of insertion. The placement step
lists the groups it inserted, and the hand-off's spare table lists every
cell with its group, clock and coordinates.

The combinational spares and their ties are held against repair
(``dont_touch``), so no repair removes, resizes or buffers them. The spare
flops are not held, because a held flop stops the tree builder. Their
outputs drive the next flop of their chain, so no step sweeps them. The
spare check reads the final DEF and fails on a group that has lost or
changed a cell, an input that is not tied within its group, a spare that
drives a load, a flop off its clock, a listed group that is missing, and a
register beyond reach.

A spare flop's clock pin joins its clock's port net before the tree is
built, so the tree builder balances it as a sink of the ungated tree. The
clock report gives the spare flops' arrivals apart from the registers', and
the skew with them included. The
chains are stitched after the groups are placed, so each spare flop lies on
a chain of its own clock in the chains' location order (fabric groups on
chain 0). A flop that a metal change puts to use keeps its clock and scan
wiring, and only ``D`` (and ``RESET_B`` where the fix needs a reset) moves
from its tie to the new logic.

At 57 groups the spares took 20,167 um2, 1.0 point of the frozen core's
utilization by the project's script, and added 114 flops to the clock trees
and the chains. In release 2.2 the 67 groups take 25,772 um2, 1.2 points,
and add 134 flops and 67 clock gates. The
library gives a group 17.6 nW of leakage at the slow corner, 0.93 uW for
all groups.

Revision cells
~~~~~~~~~~~~~~

The 24 revision cells (see the revision field section) stand as one fixed
block of two rows beside the register read mux that the drivers feed, each
driver between its tie-low cell on its left and its tie-high cell on its
right. They are held from synthesis to the final layout.

Power grid
----------

Metal1 follow-pin rails, Metal5 horizontal straps and TopMetal1 vertical
straps 75 um apart for each supply, which are the block's supply pins. The
rails climb to TopMetal1 by via stacks of two columns of cuts, narrow enough
that vertical routes on Metal2 and Metal4 pass beside them. Each SRAM gets
its own Metal5 pattern, placed from that macro's supply pins by query, so that
every ``VDD!``, ``VDDARRAY!`` and ``VSS!`` stripe is crossed. The
``VDDARRAY!`` stripes of the 64x64 macros span only 19 um of their height, and
a uniform pitch can miss them. Nothing is drawn on TopMetal2. The static drop
stays within 3% per rail, fed where the chip's TopMetal2 straps cross the
TopMetal1 pins.

Timing budget
-------------

Slow corner, 250 ps setup uncertainty and 5% OCV. One layout is signed off at
two speed grades, which differ only in the functional ``core_clk`` period:
8.474 ns (118 MHz, the specification's target) and 7.692 ns (130 MHz). The
budgets below are given at 8.474 ns, and each register path has 0.782 ns less
at 130 MHz.

.. list-table::
   :header-rows: 1

   * - path
     - budget
   * - register to register
     - about 7.0 ns of logic and wire after clock-to-output, setup,
       uncertainty and OCV
   * - SRAM output to its read-data and hold registers
     - about 1.0 ns after a 6.5 ns derated access, plus the 0.5 ns clock
       advance
   * - register to SRAM input
     - setup up to 1 ns, hold up to 1.05 ns, eased by the advance
   * - broadcast, source register to every lane's operand register
     - one cycle over 850 to 950 um of buffered wire
   * - ``stall_q`` to every clock-gate and SRAM enable
     - one cycle over up to 1.3 mm, less the gates' earlier clock
   * - ``stall_q`` to ``spec_ready``
     - 8.474 - 3.4 - 0.25 = 4.8 ns less OCV, on its own branch (4.0 ns at
       130 MHz)
   * - lane multiply, operand to product register
     - about 5 ns of logic
   * - ``spec_`` ports
     - 3.4 ns outside, about 4.8 ns inside
   * - ``ahb_`` and ``irq_`` ports
     - 10 ns outside on a 20 ns clock

The multiplier and the accumulator are separate pipeline stages in the lanes,
so no long wire shares a cycle with deep logic.

Area budget
-----------

.. list-table::
   :header-rows: 1

   * - item
     - area
   * - macros (2 x 150,103 + 45,309 + 3 x 50,489 + 79,720)
     - 576,702 um2
   * - standard cells (about 3,500 scan flops and 28,500 other cells)
     - about 540,000 um2
   * - L-shaped core at 52%
     - about 2.15 mm2
   * - bounding box of the core (the L is 82% of it)
     - about 2.62 mm2
