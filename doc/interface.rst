====================
Atrium-PUD Interface
====================

Atrium-PUD is the pile-up deconvolution chip of a four-channel detector
digitizer. It receives 14-bit samples from a quad ADC on seven double data
rate pins per channel, finds the pulses in each channel and sends one 64-bit
record per pulse to the backplane FPGA on a 16-bit valid/ready bus. The same
FPGA configures it with byte packets on an 8-bit input. This document gives
what is seen at the pins and in the registers. The processing behind the
records is defined in the Atrium-PUD Specification.


Pins
====

The chip has 85 pads: 65 signal pads, six core VDD, six core VSS, four IOVDD
and four IOVSS. Inputs use ``sg13g2_IOPadIn`` and outputs
``sg13g2_IOPadOut16mA``.

.. list-table:: Signal pins
   :header-rows: 1
   :widths: 22 6 16 56

   * - Pin
     - Dir
     - Timing
     - Function
   * - ``core_clk``
     - in
     - clock
     - Core clock, 115 MHz. Scan shift clock (20 MHz) in test mode.
   * - ``adc_clk``
     - in
     - clock
     - Forwarded ADC clock, 50 MHz.
   * - ``link_clk``
     - in
     - clock
     - Link clock, 25 MHz, system-synchronous with the FPGA.
   * - ``rst_n``
     - in
     - asynchronous
     - Chip reset, active low.
   * - ``flash_gate``
     - in
     - ``adc_clk``, rising edge
     - High during a beam flash.
   * - ``adc0_data[6:0]`` to ``adc3_data[6:0]``
     - in
     - ``adc_clk``, both edges
     - ADC data of channels 0 to 3, high and low half of each sample.
   * - ``link_in_valid``
     - in
     - ``link_clk``
     - Marks a configuration byte.
   * - ``link_in_data[7:0]``
     - in
     - ``link_clk``
     - Configuration byte. Scan inputs of chains 0 to 7 in test mode.
   * - ``link_out_data[15:0]``
     - out
     - ``link_clk``
     - Record beat. Bits 7:0 are the scan outputs of chains 0 to 7 in test
       mode.
   * - ``link_out_valid``
     - out
     - ``link_clk``
     - A beat is offered.
   * - ``link_out_ready``
     - in
     - ``link_clk``
     - The FPGA takes the beat.
   * - ``test_mode``
     - in
     - static
     - 1 selects test mode (scan).
   * - ``scan_en``
     - in
     - static
     - Scan shift enable.
   * - ``mbist_start``
     - in
     - asynchronous
     - A rising edge starts the memory BIST.
   * - ``mbist_done``
     - out
     - ``core_clk``
     - The memory BIST has finished.
   * - ``mbist_fail``
     - out
     - ``core_clk``
     - With ``mbist_done``, at least one SRAM failed.

Each side holds at most 22 pads. The table gives them in order along the
side. A bus written as ``[6:0]`` is placed with bit 6 first.

.. list-table:: Pad order
   :header-rows: 1
   :widths: 10 14 68 8

   * - Side
     - Order
     - Pads
     - Count
   * - West
     - south to north
     - ``adc_clk``, vdd_w0, vss_w0, ``adc1_data[6:0]``, iovdd_w, iovss_w,
       ``adc0_data[6:0]``, vdd_w1, vss_w1
     - 21
   * - South
     - west to east
     - vdd_s0, vss_s0, ``adc2_data[6:0]``, iovdd_s, iovss_s,
       ``adc3_data[6:0]``, vdd_s1, vss_s1
     - 20
   * - East
     - south to north
     - ``link_out_data[15:8]``, iovdd_e, iovss_e, vdd_e0, vss_e0,
       ``link_out_data[7:0]``, ``link_out_valid``, ``link_out_ready``
     - 22
   * - North
     - west to east
     - ``test_mode``, ``scan_en``, ``mbist_start``, ``mbist_done``,
       ``mbist_fail``, iovdd_n, iovss_n, ``rst_n``, ``flash_gate``, vdd_n0,
       vss_n0, ``core_clk``, ``link_in_valid``, ``link_in_data[7:0]``,
       ``link_clk``
     - 22

A signal pad is named ``u_pad_<port>``, or ``u_pad_<port>_<bit>`` for a bus
bit (``u_pad_adc0_data_3``). Supply pads are named after the entries above
(``u_pad_vdd_w0``, ``u_pad_iovss_n``) and use ``sg13g2_IOPadVdd``,
``sg13g2_IOPadVss``, ``sg13g2_IOPadIOVdd`` and ``sg13g2_IOPadIOVss``. Corner
cells (``sg13g2_Corner``) and I/O fillers are added by the floorplan.


Clocks and pin timing
=====================

The three clocks are mutually asynchronous.

.. list-table:: Clocks
   :header-rows: 1

   * - Clock
     - Frequency
     - Period
     - Clocks
   * - ``core_clk``
     - 115 MHz
     - 8.696 ns
     - processing, buffers, engines, records, configuration, MBIST
   * - ``adc_clk``
     - 50 MHz
     - 20 ns
     - ADC capture and the write side of the sample FIFOs
   * - ``link_clk``
     - 25 MHz
     - 40 ns
     - link receiver and link transmitter

Pin timing is given against the clock at its pin.

.. list-table:: Pin timing
   :header-rows: 1
   :widths: 30 70

   * - Pins
     - Requirement
   * - ``adc<n>_data``
     - Change between 1.0 ns and 4.5 ns after each edge of ``adc_clk``
       (duty cycle 50%).
   * - ``link_in_valid``, ``link_in_data``, ``link_out_ready``
     - Change between 0 ns and 26 ns after the rising edge of ``link_clk``.
   * - ``link_out_valid``, ``link_out_data``
     - Driven by the chip at most 14 ns after the rising edge of
       ``link_clk``, because the FPGA needs them 26 ns before the next edge
       (hold 0 ns). Rated for a 10 pF load.


ADC input
=========

After each rising edge of ``adc_clk`` the ADC drives the high half of a
sample, D[13:7], on ``adc<n>_data[6:0]``, and after each falling edge the low
half, D[6:0]. The chip captures the high half on the falling edge and the low
half on the rising edge that follows, and joins them into one sample per
``adc_clk`` cycle. A sample is 14-bit unsigned (offset binary, 0 to 16383).

``flash_gate`` is synchronized once into ``adc_clk`` and travels with each
sample of all four channels as a flash bit. It should change like a high
half, 1.0 ns to 4.5 ns after a rising edge of ``adc_clk``. The flash bit of
sample k is then the ``flash_gate`` level that was driven with the high half
of sample k-2 (Atrium-PUD Specification, section Capture and flash
alignment). A channel discards samples until its stream starts at the first
sample whose flash bit is 1 while the flash bit of the sample before it is 0.
That sample is stream sample 0 and has timestamp 0. After a reset the sample
before the first one a channel takes counts as having a flash bit of 0, so a
flash already in progress when a channel leaves reset starts its stream at
once.

The core takes at most one sample every two core cycles from each channel's
sample FIFO, which leaves room for an ``adc_clk`` up to 13% above its nominal
rate. A sample that finds the FIFO full is lost and sets the overflow bit of
the channel's STATUS register. A lost sample is not replaced: each loss moves
the later samples of the stream up by one place, so the windows and
timestamps after it fall short of the time since the flash by the samples
lost in between. Each sample reaches the channel two to three
core cycles after it is written into the FIFO and needs no later write to get
there, so the samples already in the FIFO are processed when ``adc_clk``
stops.


Link input
==========

A byte is taken at each rising edge of ``link_clk`` at which
``link_in_valid`` is high. The input has no ready and is not
back-pressured. Cycles with ``link_in_valid`` low may fall anywhere, inside
a packet or between packets.

A packet starts with a header byte. Bits 7:6 give the operation, bits 5:3
the target, and bits 2:0 are ignored.

.. list-table:: Packets
   :header-rows: 1

   * - Op
     - Operation
     - Bytes after the header
     - Length
   * - 0
     - write
     - address, data[15:8], data[7:0]
     - 4
   * - 1
     - read
     - address
     - 2
   * - 2
     - commit
     - tag[15:8], tag[7:0]
     - 3
   * - 3
     - nop
     - none
     - 1

.. list-table:: Targets
   :header-rows: 1

   * - Target
     - Write
     - Read
     - Commit
   * - 0 to 3
     - channel n
     - channel n
     - channel n
   * - 4
     - all four channels
     - channel 0
     - all four channels
   * - 5, 6
     - ignored
     - ignored
     - ignored
   * - 7
     - global registers
     - global registers
     - ignored

A packet with an ignored target is read to its full length and has no effect.
Operations take effect in the order of their packets. The receiver keeps no
state but its position in the current packet. The FPGA must send whole
packets, and only ``rst_n`` restores the framing once it is lost. A nop ends
at its header and is not passed on. The other operations arrive at most one
per two bytes (80 ns) and the core executes one per core cycle, so none is
lost while the chip is out of reset.


Registers
=========

Registers are 16 bits wide. Bits above a register's width are ignored on a
write and read as 0. Addresses that are not listed read 0 and ignore writes.
All eight address bits are decoded, so 0x80 to 0xFF do not alias the
registers below. Writes to read-only registers are ignored.

Configuration is double-buffered in each channel. Writes go to a staging set,
and a commit tags the staged set with a window number. The channel's shaper
set and engine set then switch to the staged values at that window, as
defined in the Atrium-PUD Specification, section Configuration switch. The
commit is pending until both sets have switched, and while it is pending
writes to the channel's staged registers and further commits to the channel
are refused and counted in REFUSED_WRITES. The shaper set switches only at
a window start of the channel's stream, so a commit made while the channel
has no stream, after ``rst_n`` or its soft reset and before the next flash,
stays pending, and writes and commits stay refused, until the stream
starts. A read of a staged register returns the staged value. The
staging and active sets are reset by ``rst_n`` only, to the values in the
table.

.. list-table:: Channel registers (targets 0 to 4)
   :header-rows: 1
   :widths: 12 18 9 9 10 42

   * - Address
     - Name
     - Access
     - Bits
     - Reset
     - Meaning
   * - 0x00
     - BLR_THRESHOLD
     - staged
     - 13:0
     - 0x0100
     - baseline update only for \|y\| below it; in a stream's first window
       only by a sample with four samples on each side also below it,
       samples this far below the baseline reload it once they outnumber
       those within it, and twelve this far above it that hold a level
       reload it; in any window samples this far below it and within it of
       the first of them reload it once they outnumber the other samples
       since then by 64, and 256 in a row this far above it, each within it
       of the first of them and none at full scale, whose samples 192 to 223
       sum no lower than samples 64 to 95 by more than a quarter of sample
       64's height, reload it; 0 keeps stream sample 0
   * - 0x01
     - BLR_SHIFT
     - staged
     - 3:0
     - 0x0006
     - baseline time constant, 2^BLR_SHIFT samples
   * - 0x02
     - S1_ZERO_C
     - staged
     - 15:0
     - 0x0001
     - section 1 zero, b = 1 - C * 2^-K
   * - 0x03
     - S1_ZERO_K
     - staged
     - 4:0
     - 0x0000
     - section 1 zero shift K, values above 24 act as 24
   * - 0x04
     - S1_POLE_C
     - staged
     - 15:0
     - 0x0001
     - section 1 pole, a = 1 - C * 2^-K
   * - 0x05
     - S1_POLE_K
     - staged
     - 4:0
     - 0x0000
     - section 1 pole shift K, values above 24 act as 24
   * - 0x06
     - S2_ZERO_C
     - staged
     - 15:0
     - 0x0001
     - section 2 zero coefficient
   * - 0x07
     - S2_ZERO_K
     - staged
     - 4:0
     - 0x0000
     - section 2 zero shift
   * - 0x08
     - S2_POLE_C
     - staged
     - 15:0
     - 0x0001
     - section 2 pole coefficient
   * - 0x09
     - S2_POLE_K
     - staged
     - 4:0
     - 0x0000
     - section 2 pole shift
   * - 0x0A
     - PEAK_THRESHOLD
     - staged
     - 15:0
     - 0x0200
     - smallest recorded peak, signed
   * - 0x0B
     - PASS_LIMIT
     - staged
     - 3:0
     - 0x0004
     - passes per window, 0 acts as 1 and values above 8 as 8
   * - 0x0C
     - TEMPLATE_OFFSET
     - staged
     - 5:0
     - 0x0004
     - template sample at the peak, values above T-1 act as T-1
   * - 0x0D
     - GAIN_M2
     - staged
     - 15:0
     - 0x8000
     - template gain for phase -2, unsigned Q1.15
   * - 0x0E
     - GAIN_M1
     - staged
     - 15:0
     - 0x8000
     - template gain for phase -1
   * - 0x0F
     - GAIN_P1
     - staged
     - 15:0
     - 0x8000
     - template gain for phase +1
   * - 0x10
     - GAIN_P2
     - staged
     - 15:0
     - 0x8000
     - template gain for phase +2
   * - 0x20 + j
     - TEMPLATE[j]
     - staged
     - 7:0
     - 0x0000
     - template sample j (j < T), unsigned Q0.8
   * - 0x60
     - STATUS
     - read
     - 2:0
     - 0x0000
     - bit 0 commit pending, bit 1 engine busy, bit 2 sample FIFO overflow
   * - 0x61
     - DROP_COUNT
     - read
     - 15:0
     - 0x0000
     - windows dropped, saturating
   * - 0x62
     - REFUSED_WRITES
     - read
     - 15:0
     - 0x0000
     - writes and commits refused while pending, saturating
   * - 0x63
     - WINDOW
     - read
     - 15:0
     - 0x0000
     - window the engine is processing; from the end of a window's last
       pass or a drop, the next one
   * - 0x64
     - PENDING_TAG
     - read
     - 15:0
     - 0x0000
     - tag of the last accepted commit, kept after the switch

T is the template length, 16 in this design, so the template lies at 0x20 to
0x2F. Writes beyond the template are ignored and not counted, and reads there
return 0. The shaper set is 0x00 to 0x09, and the engine set is 0x0A to
0x10 and the template. A freshly reset chip has templates of zero. It
records peaks but subtracts nothing. At their reset values (b = 0, a = 0)
the sections pass their input unchanged, and a gain of 0x8000 is 1.0. The
engine is busy from the start of a window to its end, and STATUS bit 1 also
stays high through the carry sweep between two windows. The overflow bit is
sticky. STATUS bits 1 and 2, DROP_COUNT, REFUSED_WRITES, WINDOW, PENDING_TAG
and the pending commit are cleared by ``rst_n`` and by the channel's soft
reset, which leaves the configuration as it is. Only a write to a staged
address is refused and counted while a commit is pending.

The host codes each section's 1 - b and 1 - a as C * 2^-K, with K as large
as C allows for the finest step (Atrium-PUD Specification, section Recursive
sections).

The phase gains belong to the template and are written with it, before the
same commit. The host computes them from the template it writes, with o the
effective TEMPLATE_OFFSET and W_phi the template weight W of phase phi at
j = o (Atrium-PUD Specification, section Template contribution and carry)::

    W_0      = 4 * TEMPLATE[o]
    GAIN_phi = min(0xFFFF, (W_0 << 15) // W_phi)      phi = -2, -1, +1, +2
    GAIN_phi = 0x8000                                 where W_phi = 0

PEAK_THRESHOLD must be set above about 5% of the largest expected pulse.
Even with the gains an off-grid pulse leaves up to that much of its
amplitude after its subtraction (Atrium-PUD Specification, section Template
contribution and carry), and a lower threshold records it as a second pulse.

.. list-table:: Global registers (target 7)
   :header-rows: 1
   :widths: 12 18 9 9 10 42

   * - Address
     - Name
     - Access
     - Bits
     - Reset
     - Meaning
   * - 0x00
     - ID
     - read
     - 15:0
     - 0xA7D1
     - chip identifier
   * - 0x01
     - SOFT_RESET
     - write
     - 4:0
     - 0x0000
     - bit n resets channel n, bit 4 the link transmitter, reads 0
   * - 0x02
     - READ_DROPS
     - read
     - 15:0
     - 0x0000
     - reads dropped on a full holding register, saturating
   * - 0x03
     - LINK_DISCARDS
     - read
     - 15:0
     - 0x0000
     - records discarded by link transmitter resets, saturating
   * - 0x04
     - MBIST_STATUS
     - read
     - 15:14, 8:0
     - 0x0000
     - bits 8:0 fail per SRAM, bit 14 done, bit 15 fail
   * - 0x05
     - REVISION
     - read
     - 15:8, 3:0
     - 0x0300
     - bits 15:8 base revision, bits 3:0 metal revision

The MBIST_STATUS fail bits are numbered 0 for channel 0 SRAM A, 1 for channel
0 SRAM B, 2 and 3 for channel 1, 4 and 5 for channel 2, 6 and 7 for channel 3,
and 8 for the record FIFO. READ_DROPS and LINK_DISCARDS are cleared by
``rst_n`` only. A SOFT_RESET write holds each selected unit in reset for 16
core cycles (Resets, below). Counters saturate at 0xFFFF.

REVISION tells the revision of a part. Bits 15:8 give the base layers,
0x03 for revision C of release 1.4 and 0x02 for revision B of release 1.3,
and bits 3:0 the metal layers, 0 as each revision was taped out. A later
metal-only change sets bits 3:0 and leaves bits 15:8. Bits 7:4 read 0. Parts of releases 1.1 and 1.2 have no REVISION
register and read 0x0000 at address 0x05, as at any unlisted address, so a
base revision of 0 marks a part of either release.


Records
=======

Records are 64 bits. Bits 61:60 give the type.

.. list-table:: Pulse record (type 0)
   :header-rows: 1
   :widths: 12 88

   * - Bits
     - Field
   * - 63:62
     - channel
   * - 61:60
     - type, 0
   * - 59:36
     - timestamp, in samples from the latest counted flash (Atrium-PUD
       Specification, section Timestamps)
   * - 35:20
     - amplitude P, 16-bit signed, the residual at the peak
   * - 19:12
     - fine time, 8-bit signed, in 1/256 sample
   * - 11
     - DROPPED, one or more windows of this channel were dropped since its
       previous record
   * - 10
     - LOOKAHEAD, the peak lies in the first samples of the next window
   * - 9
     - LIMIT, the record of the pass that reached PASS_LIMIT
   * - 8
     - SATURATED, saturation in this window (Atrium-PUD Specification,
       section Saturation flag)
   * - 7:5
     - pass number less 1
   * - 4:2
     - phase plus 2, 0 to 4 for a phase of -2 to +2 quarter samples
   * - 1:0
     - 0

.. list-table:: Readback record (type 1)
   :header-rows: 1
   :widths: 12 88

   * - Bits
     - Field
   * - 63:62
     - channel read, 0 for a global register
   * - 61:60
     - type, 1
   * - 59:57
     - target, 0 to 3 for a channel (0 for target 4), 7 for global
   * - 56
     - 0
   * - 55:48
     - register address
   * - 47:16
     - 0
   * - 15:0
     - register value when the read was executed


Link output
===========

Each record leaves as four beats on ``link_out_data[15:0]``: bits 63:48
first, then 47:32, 31:16 and 15:0. A beat transfers at a rising edge of
``link_clk`` at which ``link_out_valid`` and ``link_out_ready`` are both high.
Once ``link_out_valid`` is high it stays high, with the data unchanged, until
the beat transfers. ``link_out_ready`` may fall at any cycle.
``link_out_valid`` and ``link_out_data`` come from registers and do not
depend on ``link_out_ready`` within a cycle. Records follow each other with
no idle cycle, and the bus carries one record per four ``link_clk`` cycles
(6.25 million records per second) while ``link_out_ready`` is high. The
four-beat framing holds through resets of the link transmitter.

The records of one channel leave in the order they were found, window after
window and pass after pass. Records of different channels are interleaved by
a round robin and have no defined order between them. A readback record goes
out ahead of the pulse records still in the record FIFO and after those
already in the link transmitter (Contention and ordering).


Test and MBIST pins
===================

.. list-table:: Pin use by mode
   :header-rows: 1
   :widths: 22 26 26 26

   * - Pin
     - Functional and MBIST (``test_mode`` = 0)
     - Shift (``test_mode`` = 1, ``scan_en`` = 1)
     - Capture (``test_mode`` = 1, ``scan_en`` = 0)
   * - ``core_clk``
     - core clock
     - shift clock of all domains, 20 MHz
     - capture clock of all domains
   * - ``adc_clk``, ``link_clk``
     - domain clocks
     - unused
     - unused
   * - ``rst_n``
     - reset through the synchronizers
     - reset of all flops, synchronizers bypassed
     - as in shift
   * - ``link_in_data[k]``
     - configuration byte
     - scan input of chain k
     - functional input
   * - ``link_out_data[k]``, k < 8
     - record beat
     - scan output of chain k
     - scan output of chain k
   * - ``scan_en``
     - 0
     - 1
     - 0
   * - ``mbist_start``
     - starts MBIST
     - functional input
     - functional input

In test mode the clock muxes at the roots of the ``adc_clk`` and ``link_clk``
domains select ``core_clk``. While ``scan_en`` is high every clock gate is
open. In capture, with ``scan_en`` low, each gate follows its functional
enable, so a register captures only where its gate opens. The eight chains
are balanced in length. The other outputs carry the
state of the logic and have no meaning in test mode.

The memory BIST runs with ``test_mode`` low. ``mbist_start`` must stay low
and then high for at least 100 ns each. Its rising edge clears the previous
result, drives ``mbist_done`` low and tests all nine SRAMs together in about
10,300 core cycles (90 us). ``mbist_done`` then rises, with ``mbist_fail``
high if any SRAM failed, and both hold until the next rising edge of
``mbist_start`` or ``rst_n``. ``rst_n`` ends a test and clears its result.
The result per SRAM can be read back in MBIST_STATUS. While the test runs
the datapath is held in reset, and at its end the chip restarts the datapath
by itself, with the configuration kept.

A rising edge of ``mbist_start`` during a test, before ``mbist_done`` rises,
is ignored. A rising edge after ``mbist_done`` has risen starts the next
test, also while the chip still restarts the datapath after the previous
one. Such an edge is held until the MBIST controller is idle, and
``mbist_done`` falls within 40 core cycles of it.


Resets
======

No port accepts a transfer while the logic behind it is in reset. ``rst_n``
asserts asynchronously and is released into each clock domain by a
synchronizer of that domain. It must be held low for at least 200 ns. The
two soft resets are started by a write to SOFT_RESET and last 16 core
cycles.

.. list-table:: Port behaviour around resets
   :header-rows: 1
   :widths: 20 40 40

   * - Port
     - During the reset
     - After the reset
   * - ``link_in_*``
     - ``rst_n``: bytes ignored
     - Bytes are accepted from the eighth rising edge of ``link_clk`` after
       ``rst_n`` rises. ``link_in_valid`` must be low before that edge.
   * - ``adc<n>_data``, ``flash_gate``
     - ``rst_n`` or the channel's soft reset: samples ignored, no stream
     - After ``rst_n`` the streams start at the first sample the channels
       take if ``flash_gate`` is high, and otherwise at its next rise. After
       a channel soft reset, a rise driven 1 us or more after the last byte
       of the SOFT_RESET packet starts that channel's stream. A flash in
       progress when the soft reset ends starts it at once.
   * - ``link_out_*``
     - ``rst_n``: ``link_out_valid`` low at once. Link transmitter reset:
       a record already offered is finished (Contention and ordering), then
       ``link_out_valid`` stays low while the reset lasts.
     - The next record is sent whole from its first beat.
   * - ``mbist_done``, ``mbist_fail``
     - ``rst_n``: low
     - Low until a test ends. ``mbist_start`` edges are seen from 8 core
       cycles after ``rst_n`` rises.

A channel soft reset clears the channel's capture, sample FIFO, baseline,
section states, stream and window counters, engine, carry, record builder and
status (STATUS bits 1 and 2, DROP_COUNT, REFUSED_WRITES, WINDOW, the pending
commit, PENDING_TAG). The channel then starts a new stream at sample 0 with
the next flash, or at once if a flash is in progress. In that case its
timestamps count from its first sample rather than from the flash rise. The
channel counts flashes from its own stream start (Contention and ordering,
Timestamps against newer flashes), so its timestamps can differ from those
of the other channels until a flash that all of them count. Records it
handed to the record path before the reset are still sent. A record is
handed over when the arbiter takes it from the channel's record builder, a
few core cycles after it is found. A record still in the builder, and a
DROPPED flag that no record has carried yet, are cleared by the soft reset
and are not counted. The reset takes hold also while ``adc_clk`` is
stopped. The capture and the sample FIFO then leave reset when ``adc_clk``
runs again, and the channel takes no sample from before the reset. The
MBIST hold acts on the channels in the same way.

A link transmitter
reset discards the records waiting in the link transmitter, at most eight,
and counts them in LINK_DISCARDS (Contention and ordering). LINK_DISCARDS
takes the new count when the reset has ended, so a read of it that executes
while the reset lasts, as one sent right behind the SOFT_RESET write does,
returns the count from before the reset although its answer leaves after
it. A later read shows the records that the reset discarded. Records in the
record FIFO and the readback holding register are kept and follow after the
reset. This includes a readback that the holding register offers to the link
transmitter in the core cycle in which the reset arrives.


Contention and ordering
=======================

Configuration write against a running pass
    A write changes only the staging set. The active sets change at window
    boundaries, the shaper set at the first sample of a window and the
    engine set at the start of a window, so each window is shaped and
    processed with one set.

Commit against a lagging engine
    A commit with tag t sets the channel's pending bit. The shaper set
    switches at the first window w that the writer starts with (w - t),
    taken as a signed 16-bit number, at least 0. The engine set switches at
    the first window e that the engine starts with (e - t) at least 0.
    PEAK_THRESHOLD and PASS_LIMIT change at the start of window e, and the
    template, TEMPLATE_OFFSET and the phase gains about 14 core cycles
    later, once pass 1 has carried the last peak of the previous window.
    The pending bit (STATUS bit 0) clears when both the shaper set and the
    engine set have switched. Until then writes to staged registers and
    commits to the channel are refused and counted in REFUSED_WRITES, and
    the FPGA can poll STATUS bit 0. Both sets switch at window t when the
    commit's last byte is sent at least 1 us before the first sample of
    window t is driven at the ADC pins. If the writer has already started
    window t, the shaper set switches at the writer's next window while the
    engine set still switches as above, so the windows between them are
    processed with a set they were not shaped with. The pending bit then
    stays set until the writer's next window starts, up to 294 core cycles
    after the engine has switched.

A commit whose tagged window is dropped
    The engine set switches at the first window started after the drop, and
    the pending bit clears once the shaper set has switched as well. A drop
    does not leave a commit pending.

Commits and soft resets
    A channel soft reset, or the hold of an MBIST test, that begins before
    the engine switch clears the pending commit, and the engine keeps its
    whole old set. One that begins after the switch leaves the whole new
    engine set, with its template, TEMPLATE_OFFSET and phase gains, even
    when it begins in the 14 core cycles between the switch and their load.
    A shaper set that has not switched by then, as when the writer had
    already started the tagged window at the commit, switches in the
    reset's first cycle, so the channel leaves the reset with the whole new
    set. A shaper set that has already switched stays switched. A commit that reaches a
    channel while it is in soft reset is ignored and not counted. The
    channel leaves a soft reset 20 core cycles after the cycle in which the
    SOFT_RESET write is executed (16 cycles of reset, one into the channel
    and two through its reset synchronizer). A commit executed 1 to 18 core
    cycles after the write is ignored, and one executed 19 or more cycles
    after it is taken. At the pins, a commit sent right behind the SOFT_RESET
    packet is ignored, one whose last byte comes five ``link_clk`` cycles or
    more after that packet's last byte is taken, and one in between may go
    either way. Writes to staged registers during a soft reset are accepted.

Readback against a full record path
    A read loads the single readback holding register if it is empty. If it
    is full the read is dropped and counted in READ_DROPS. The holding
    register is sent at the next record boundary ahead of the record FIFO.
    While ``link_out_ready`` is high, reads sent at least 240 ns (six
    ``link_clk`` cycles) apart are never dropped, because the holding
    register waits at most one record time and the FIFO pointer
    synchronizer for its place in the link transmitter's FIFO. While
    ``link_out_ready`` is low, reads enter the link transmitter's FIFO while
    it has room. Then one waits in the holding register and later reads are
    dropped. No input byte or write is lost.

Readback and pulse records
    At each record boundary the holding register goes first and the head of
    the record FIFO second, into the link transmitter's FIFO. A readback
    therefore leaves after the records already in that FIFO, at most eight,
    and the record on the bus, and ahead of every record still in the
    record FIFO. Each readback takes the place of one pulse record on the
    link, so reads sent faster than one per 160 ns (four ``link_clk``
    cycles), STATUS polls included, hold off the pulse records entirely.
    Meanwhile each channel stops at 128 records in flight and then drops
    windows, which are flagged DROPPED and counted in DROP_COUNT. The value
    in a readback record is the register's
    value in the core cycle the read was executed, after any earlier
    operation from the link. A counter that steps in the same cycle shows the
    step in the next read.

Stream write against engine read
    SRAM A of a channel is written by the stream writer and read by the
    engine, in pass 1 and for the look-ahead word of each pass. Engine reads
    have priority. The writer keeps one assembled word in a buffer and
    writes it in the first cycle without an engine read. The buffer cannot
    overflow. The engine does not read SRAM A in two consecutive cycles, and
    a buffered word is therefore written within two cycles. The writer fills
    a word from four samples that are at least two core cycles apart at the
    FIFO and pass the restorer and sections with a fixed latency. A new word
    comes at most once in eight cycles (once in 9.2 cycles on average). SRAM
    B is used by the engine alone.

Record FIFO
    The record FIFO is a single-port SRAM. The arbiter's writes have
    priority and the reads toward the link use free cycles. At most four
    records enter in 64 cycles and one leaves per 18.4 cycles, so both are
    served.

Record FIFO credits against four channels
    A channel may have at most 128 records between its builder and the
    output of the record FIFO, and starts a window only while this count
    plus the window's pass limit is at most 128. The four channels together
    cannot exceed the 512 entries of the FIFO. A channel that waits for
    credit waits between windows and drops windows when its lag reaches 14
    (DROPPED flag, DROP_COUNT). The arbiter serves the four channels in
    round robin. Records of a channel that is reset keep their place and
    return their credit when they leave the FIFO.

MBIST against traffic
    From the rising edge of ``mbist_start`` the channels and the link
    transmitter are held in soft reset and the record FIFO is frozen. Each
    SRAM collar keeps the functional and BIST enables low for one cycle on
    each side of a change of the BIST enable. Records in the record FIFO are
    lost and not counted. The link transmitter is reset as by SOFT_RESET, so
    the records in its FIFO are discarded and counted in LINK_DISCARDS, and a
    record already offered on the bus is finished first and not counted. A
    read during the test waits in the holding register. A read of
    LINK_DISCARDS while the hold lasts returns the count from before the
    test, and the records that the test discarded show in a read after the
    hold. At the end the record
    FIFO and the arbiter are emptied, the credit counts are cleared, and the
    soft resets are released 16 core cycles later. The configuration and the
    MBIST result are kept.

Link transmitter reset against a record in flight
    A record whose first beat is offered on the bus is not withdrawn, even if
    that beat has not transferred. It is finished first, however long
    ``link_out_ready`` stays low, and is not counted. A record on the bus
    keeps its entry in that FIFO until its last beat is offered. The reset
    then discards the records in the link transmitter's FIFO of eight,
    counts them in
    LINK_DISCARDS and clears the reading side of that FIFO before its writing
    side. The FIFO takes no record in the core cycle in which the reset
    arrives, so a readback handed over in that cycle stays in the holding
    register and is sent after the reset. Apart from an MBIST run, every record that a channel has handed to
    the record path either leaves on the bus or is counted in LINK_DISCARDS.

Simultaneous soft resets
    Bits set together in one SOFT_RESET write reset their units together,
    each with the outcome it has alone. A write that selects a unit already
    in reset extends its reset to 16 core cycles after the later write. A
    soft reset and the hold of a running MBIST combine, and the unit leaves
    reset when both have ended.

Timestamps against newer flashes
    A record's timestamp counts from the latest counted flash whose rise
    lies at or before the peak, however far the engine lags and however many
    flashes have reached the channel's input since. The flash that starts a
    stream counts. A later flash counts if it rises at least 2,176 samples
    (17 windows, 43.52 us at 50 MHz) after the last flash that counted, and
    a flash that rises sooner does not restart the timestamps. Flashes that
    rise at least 2,176 samples apart therefore all count (Atrium-PUD
    Specification, section Timestamps). The stream counter and the
    timestamp are 24 bits wide and wrap every 2^24 samples (335.5 ms). A
    peak 2^23 samples (167.8 ms) or more after the latest counted flash is
    taken for one before it and counts from the counted flash before that,
    modulo 2^24. The spacing is counted modulo 2^24 too, so a flash that
    rises less than 2,176 samples after a multiple of 2^24 samples from the
    last counted flash does not count. Where flashes can lie 167.8 ms or
    more apart, as across a beam trip, the FPGA extends the timestamps from
    its own record of the flashes.

Order between channels
    Free. Only the order within a channel is defined (Link output).
