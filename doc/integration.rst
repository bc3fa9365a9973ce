======================
Atrium-PUD Integration
======================

Atrium-PUD is delivered as a bare die of 2,998 um square in IHP SG13G2, with
85 bond pads in a single ring. It runs from a 1.2 V core supply and a 3.3 V
pad supply, takes three mutually asynchronous clocks and talks to the
backplane FPGA over an 8-bit link input and a 16-bit link output. Every pad
with its bond-pad centre, side and use in each mode is listed in the
Atrium-PUD Pin Map. The pins, packets and registers are specified in the
Atrium-PUD Interface, and the processing in the Atrium-PUD Specification.


Supplies
========

The core and the pad ring have separate supplies. The chip is timed at the
slow, typical and fast corners of the kit, whose supplies the table gives.

.. list-table:: Supplies
   :header-rows: 1
   :widths: 12 40 12 18 18

   * - Net
     - Pads
     - Nominal
     - Slow corner
     - Fast corner
   * - VDD
     - ``u_pad_vdd_w0``, ``_w1``, ``_s0``, ``_s1``, ``_e0``, ``_n0``
     - 1.20 V
     - 1.08 V
     - 1.32 V
   * - VSS
     - ``u_pad_vss_w0``, ``_w1``, ``_s0``, ``_s1``, ``_e0``, ``_n0``
     - 0 V
     -
     -
   * - IOVDD
     - ``u_pad_iovdd_w``, ``_s``, ``_e``, ``_n``
     - 3.3 V
     - 3.0 V
     - 3.6 V
   * - IOVSS
     - ``u_pad_iovss_w``, ``_s``, ``_e``, ``_n``
     - 0 V
     -
     -

The slow, typical and fast corners lie at 125 °C, 25 °C and -40 °C. Every
supply pad must be bonded, because the drop analysis feeds the core grid at
all twelve core supply pads. The supply current at flash burst is given
under Figures.

The core rows carry 88,765 decap cells of 2.89 nF between VDD and VSS on
revision B (89,750 cells of 2.92 nF on revision A; Atrium-PUD
Specification, section Decoupling; run records r33 and r18). They add about
0.07 mW of leakage at the typical corner and no load to any signal.

The chip does not hold its own supply within a cycle. At flash burst the
core draws 0.73 nC in a mean ``core_clk`` cycle and about 0.75 nC in the
busiest one, against 3.68 nF of decap and non-switching nodes on the chip:
drawn from that capacitance alone, one cycle would take about 17% of VDD,
and even rows filled with decap alone would leave 6.7%. To keep the droop
within the specification's 5% budget (Atrium-PUD Specification, section
Supply droop), the package and the board must deliver about 71% of a busy
cycle's charge, some 0.53 nC, through the core supply pads within the same
8.7 ns cycle. This is an estimate of the chip's side only (run records
r34 and r39); no package or board was analysed, and the core supply's path
from the board's decoupling to the pads must be designed for it.


Power-up and reset
==================

``rst_n`` asserts at once in all three clock domains and is released in
each by a two-flop synchronizer, so the clocks must run while it is low.

.. list-table:: Power-up and reset sequence
   :header-rows: 1
   :widths: 8 62 30

   * - Step
     - Action
     - Minimum
   * - 1
     - Raise VDD and IOVDD into their ranges with ``rst_n`` low,
       ``test_mode``, ``scan_en`` and ``mbist_start`` low.
     -
   * - 2
     - Start ``core_clk``, ``adc_clk`` and ``link_clk``, and hold ``rst_n``
       low while they run.
     - 200 ns (five ``link_clk`` cycles)
   * - 3
     - Release ``rst_n``. Each domain leaves reset within three cycles of
       its clock.
     -
   * - 4
     - Keep ``link_in_valid`` low up to the eighth rising edge of
       ``link_clk`` after ``rst_n`` rises. Configuration bytes are taken
       from that edge on.
     - 8 ``link_clk`` cycles
   * - 5
     - ``mbist_start`` edges are seen from the eighth core cycle after
       ``rst_n`` rises.
     - 8 core cycles
   * - 6
     - The channels start their streams at the next rise of ``flash_gate``,
       or at once if it is already high.
     -

A write to SOFT_RESET holds the selected channels or the link transmitter
in reset for 16 core cycles (139 ns). A channel's stream then restarts with
a ``flash_gate`` rise driven 1 us or more after the last byte of the
SOFT_RESET packet.


Clocks
======

All clocks are constrained with a 50% duty cycle and propagated through
their trees. The setup uncertainty, 3% of each period, is the whole
allowance for the source's period jitter. No duty-cycle error is budgeted
apart from it, so on ``adc_clk``, whose half-cycle paths carry the double
data rate ADC capture, a duty-cycle error must fit in the same 0.6 ns
together with the jitter. The hold uncertainty is a margin of the chip and
asks nothing of the source.

.. list-table:: Clocks as constrained
   :header-rows: 1
   :widths: 14 12 16 10 18 16 14

   * - Clock
     - Modes
     - Frequency
     - Period
     - Setup uncertainty
     - Hold uncertainty
     - Duty cycle
   * - ``core_clk``
     - func, mbist
     - 115 MHz
     - 8.696 ns
     - 0.26 ns
     - 0.05 ns
     - 50%
   * - ``adc_clk``
     - func, mbist
     - 50 MHz
     - 20 ns
     - 0.6 ns
     - 0.05 ns
     - 50%
   * - ``link_clk``
     - func, mbist
     - 25 MHz
     - 40 ns
     - 1.2 ns
     - 0.05 ns
     - 50%
   * - ``core_clk``
     - shift, capture
     - 20 MHz
     - 50 ns
     - 1.5 ns
     - 0.05 ns
     - 50%

The sample FIFOs take an ``adc_clk`` up to 13% above its nominal rate.
``link_clk`` is system-synchronous with the FPGA, and ``core_clk`` needs no
relation to either.


Board timing at the pins
========================

Times count from the clock's edge at the chip's own clock pin. Every output
is rated for a 10 pF load.

.. list-table:: Pin timing
   :header-rows: 1
   :widths: 30 20 50

   * - Pins
     - Against
     - Requirement
   * - ``adc0_data`` to ``adc3_data``
     - both edges of ``adc_clk``
     - change 1.0 ns to 4.5 ns after each edge: the high half of a sample
       (D[13:7]) after the rising edge, the low half (D[6:0]) after the
       falling edge
   * - ``flash_gate``
     - rising edge of ``adc_clk``
     - change 1.0 ns to 4.5 ns after the edge for a known sample alignment,
       otherwise taken as asynchronous
   * - ``link_in_valid``, ``link_in_data``, ``link_out_ready``
     - rising edge of ``link_clk``
     - change 0 ns to 26 ns after the edge
   * - ``link_out_valid``, ``link_out_data``
     - rising edge of ``link_clk``
     - driven at most 14 ns after the edge, so that the FPGA has them 26 ns
       before the next, and held at least 0 ns
   * - ``rst_n``, ``mbist_start``
     - none
     - asynchronous
   * - ``mbist_done``, ``mbist_fail``
     - none
     - static until the next test or reset
   * - ``test_mode``, ``scan_en``
     - none
     - static, see Scan test
   * - inputs in shift and capture
     - rising edge of ``core_clk``
     - change 10 ns to 20 ns after the edge
   * - outputs in shift and capture
     - rising edge of ``core_clk``
     - strobed in the last 20 ns before the next edge


Configuration
=============

The FPGA configures the chip through byte packets on ``link_in_data``
(Atrium-PUD Interface, sections Link input and Registers). A header byte
holds the operation in bits 7:6 and the target in bits 5:3, so that the
header is 64 x op + 8 x target. Readback records come back on the link
output ahead of the pulse records still in the record FIFO, behind at most
eight that have already reached the link transmitter.

.. list-table:: Configuration sequence
   :header-rows: 1
   :widths: 8 52 40

   * - Step
     - Action
     - Bytes
   * - 1
     - After the reset sequence, read the chip identifier. The readback
       record carries 0xA7D1.
     - 0x78, 0x00 (read, global registers, ID)
   * - 2
     - Write the shaper set (0x00 to 0x09), the engine set (0x0A to 0x10)
       and the template (0x20 to 0x2F) to all channels with target 4, or
       to one channel with targets 0 to 3. The phase gains are computed by
       the host from the template it writes.
     - 0x20, address, data[15:8], data[7:0] per register
   * - 3
     - Commit with the tag of the first window that is to use the set. Both
       sets switch there when the commit's last byte is sent at least 1 us
       before the first sample of that window is driven at the ADC pins.
       After reset, window 0 starts with the first flash.
     - 0xA0, tag[15:8], tag[7:0]
   * - 4
     - Poll STATUS of each channel until bit 0 (commit pending) is clear.
       While pulse records are expected, leave at least 240 ns (six
       ``link_clk`` cycles) between reads, so that none is dropped while
       ``link_out_ready`` is high. A commit made before the channel's
       stream has started clears only once the first flash has started it.
     - 0x40 + 8 x channel, 0x60

While a commit is pending, writes to the channel's staged registers are
refused and counted in REFUSED_WRITES. The input has no ready and is never
back-pressured. The FPGA must send whole packets, because once the framing
is lost only ``rst_n`` restores it.


Scan test
=========

Scan replaces every flop, in eight chains stitched by location. Chain k
enters on ``link_in_data[k]`` and leaves on ``link_out_data[k]``. The
Atrium-PUD Pin Map gives each chain's length as traced in the final layout,
and the longest sets the number of shift cycles. In test mode the clock
muxes put the ``adc_clk`` and ``link_clk`` domains onto ``core_clk``, the
clock gates are open while ``scan_en`` is high and follow their functional
enables in capture, and ``rst_n`` reaches every flop directly, past the
synchronizers.

.. list-table:: Scan procedure
   :header-rows: 1
   :widths: 14 22 64

   * - Phase
     - Pins
     - Action
   * - entry
     - ``test_mode`` = 1, ``rst_n`` = 1
     - ``adc_clk`` and ``link_clk`` are not used and may stop
   * - shift
     - ``scan_en`` = 1
     - ``core_clk`` at 20 MHz, one shift cycle per flop of the longest
       chain, scan data in and out at the test pin timing
   * - capture
     - ``scan_en`` = 0
     - one or more ``core_clk`` pulses at the same 50 ns timing
   * - unload
     - ``scan_en`` = 1
     - shift out while the next pattern shifts in

The chains hold the 128 spare flops of the chip (Atrium-PUD
Specification, section Spare cells). They shift like every other flop and
capture 0, since their data inputs are tied low.

Where a chain passes from one clock tree to another it holds a lockup latch
(``sg13g2_dllrq_1``, named ``scan_lockup_*``), seven in all on revision
C, six on revision B and nine on revision A. They are transparent while ``core_clk`` is low and
add no shift cycle. Chains 3 to 7 on revision B, and 2 to 7 on revision A,
begin with falling-edge capture flops, which take their scan input at the
falling edge of the shift clock.

``test_mode`` and ``scan_en`` are held constant in every constrained mode,
so their own paths are not timed. The tester changes them only while
``core_clk`` is stopped, or at least one shift period (50 ns) away from its
edges. The outputs other than
``link_out_data[7:0]`` carry the state of the logic in test mode and have
no meaning there.


Memory BIST
===========

The memory BIST tests all nine SRAMs together with March C-, once with a
solid and once with a checkerboard background, and runs with ``test_mode``
low at the functional core clock.

1. Hold ``mbist_start`` low for at least 100 ns, then raise it and keep it
   high for at least 100 ns. The rising edge drives ``mbist_done`` low.
2. Wait 10,275 core cycles (89.4 us) from the first ``core_clk`` edge that
   samples ``mbist_start`` high: 3 cycles to synchronize and detect the
   edge, 16 to enter, 10,240 operations (ten on each of 512 addresses, two
   backgrounds) and 16 to drain the compare pipelines.
3. ``mbist_done`` rises. ``mbist_fail`` is high with it if any SRAM failed.
   Both hold until the next rising edge of ``mbist_start`` or ``rst_n``.
4. Read MBIST_STATUS (bytes 0x78, 0x04) for the SRAM that failed: bits 8:0
   give one fail bit per SRAM, bit 14 done and bit 15 fail.

.. list-table:: MBIST_STATUS fail bits
   :header-rows: 1

   * - Bit
     - SRAM
   * - 0, 1
     - channel 0, SRAM A and SRAM B
   * - 2, 3
     - channel 1, SRAM A and SRAM B
   * - 4, 5
     - channel 2, SRAM A and SRAM B
   * - 6, 7
     - channel 3, SRAM A and SRAM B
   * - 8
     - record FIFO

While the test runs the channels and the link transmitter are held in
reset. Records in the record FIFO are lost, and those in the link
transmitter are discarded and counted in LINK_DISCARDS. The datapath
restarts by itself 16 core cycles after ``mbist_done`` rises, with its
configuration kept. A rising edge of ``mbist_start`` during a test is
ignored, and ``rst_n`` ends a test and clears its result. A rising edge after
``mbist_done`` has risen starts the next test once the controller is idle,
also while the datapath still restarts (Atrium-PUD Interface, section Test
and MBIST pins). On release 1.1 parts an edge in that restart is lost
(Errata of release 1.1 parts).


Spare cells
===========

The die carries 64 groups of spare cells for a logic fix on the metal
layers alone, 1,664 cells in all, named ``spare_<group>_<cell>_<n>``
(Atrium-PUD Specification, section Spare cells). Their inputs are tied and
their outputs open, so they have no function in the delivered chip. They
appear in the netlists, the LVS netlist and the views like any other cell.


Die and bond pads
=================

The die is 2,998 um square (run record r06), sealed and filled, and has
8.988 mm\ :sup:`2` against the 9.01 mm\ :sup:`2` of the outline goal. Each pad
has a 70 um square bond pad on TopMetal2 outside its bond edge, centred on
the pad. The side, order and centre of every bond pad, with the origin at
the lower left corner of the die, are listed in the Atrium-PUD Pin Map.


Figures
=======

Figures of the layout, each from the run that made it. The table is brought
up to date after each release run.

.. list-table:: Figures of the layout
   :header-rows: 1
   :widths: 52 30 18

   * - Figure
     - Value
     - Run
   * - Power at flash burst, typical corner (workload window 39.6 us to
       98.5 us)
     - 111.5 mW
     - r39
   * - Of it in the core and in the pads
     - 101.3 mW and 10.2 mW
     - r39
   * - Core supply current at flash burst (101.3 mW at 1.20 V)
     - 84.4 mA
     - r39
   * - Static IR drop on the worse rail at flash burst, and at 1.25 times it
     - 0.353% (limit 1.6%), 0.44% (limit 2%)
     - r39
   * - Supply current density at 1.25 times flash-burst power
     - 0.590 of half the LEF DC limit (Metal1, VSS in the south capture
       band)
     - r39
   * - Supply droop within a cycle (estimate of the chip's side, see
       Supplies)
     - 17.0% of VDD over the whole core, worst tile 69.3%, against a budget
       of 5%: missed
     - r39
   * - Setup slack at slow, func and mbist, shift and capture
     - +1.111 and +3.074 ns
     - r39
   * - Hold slack, worst over modes and corners
     - +0.069 ns (shift and capture, fast)
     - r39
   * - ADC inputs in func and mbist, worst group, at slow and fast
     - setup 3.401 ns, hold 0.622 ns (``adc3_data`` and ``adc0_data``,
       slow)
     - r39
   * - ADC setup in capture at slow, worst group
     - 3.017 ns (``adc3_data``)
     - r39
   * - Hold slack of the other port paths, worst
     - +0.220 ns (func and mbist, fast, ``link_out_ready``)
     - r39
   * - Port skew at the port registers, functional and test modes
     - 0.267 ns (``adc_clk``) and 0.317 ns
     - r39
   * - ``adc_clk`` insertion at the port registers in func, slow and fast
     - 2.564 ns and 1.079 ns
     - r39
   * - Scan chains
     - 8, of 1,754 or 1,755 flops, six lockup latches
     - r39
   * - Spare cells and decap
     - 64 groups of 1,664 cells, all free, with 100 ``core_clk``, 26
       ``adc_clk`` and 2 ``link_clk`` flops; 88,765 decap cells of 2.89 nF
     - r39
   * - Sign-off verdict of release 1.3
     - SIGNOFF PASS with ``--release`` in func, mbist, shift and capture;
       every own check passing but the droop estimate
     - r39
   * - DRC with the kit's extra rules, run on their own
     - clean on the GDS of release 1.3, 863 rules
     - r39

Views
=====

``make views`` writes the views below into ``build/views``, from the final
layout and its sign-off's extraction (``SIGNOFF_DIR``, by default
``build/signoff``). It fails unless the sign-off judged exactly this DEF and
GDS, and when a view is empty or its tool reports an error. The views of
release 1.3 were written this way after its release run at commit 29a83dd
(run record r39); those of release 1.2 are written by ``make eco-views`` at
its commit, 20a7212, into ``build/eco/views``.
``manifest.txt`` beside them gives each file's size and checksum and tells
which mode SDCs the sign-off read. ``make pin-map`` regenerates the
Atrium-PUD Pin Map from the same layout.

.. list-table:: Views
   :header-rows: 1
   :widths: 28 40 32

   * - File
     - Contents
     - Use
   * - ``atrium.gds``
     - the chip as signed off, with seal ring and fill, top cell ``atrium``
     - mask data
   * - ``atrium.lef``
     - abstract of the die: outline, one pin per bond pad on TopMetal2
       under the port's name, obstructions on every layer with the bond
       pads left open
     - package and bond diagram
   * - ``lib/atrium_<corner>.lib``
     - timing model of the chip in mode func at the slow, typical and fast
       corner, one cell ``atrium``: setup and hold at the pins against the
       pin clocks, clock-to-output tables of input slew and load, minimum
       period and pulse width of each clock
     - board and system timing
   * - ``verilog/atrium.v``, ``verilog/atrium_pg.v``
     - final netlist, without and with the supply connections (VDD, VSS,
       IOVDD, IOVSS); bond pads and fill cells left out
     - simulation, re-timing, equivalence
   * - ``spef/atrium_<corner>.spef``
     - the sign-off's extraction of each corner
     - re-timing with the netlist
   * - ``sdc/atrium_<mode>.sdc``
     - the constraints of func, mbist, shift and capture, with the files
       they source written in place
     - re-timing, test program
   * - ``pin_map.csv``
     - the pin map as comma-separated values
     - package and board tools

The timing models are written one corner to a session from the functional
SDC with its own 5% on-chip variation derates and without its board
drivers, so each input arc starts at the pin with the transition the user
applies. ``test_mode`` and ``scan_en`` are held at 0. To time the chip
itself, read the kit's Liberty of one corner, ``atrium.v``, the SPEF of the
same corner and a mode's SDC, and propagate the clocks.


Errata of release 1.1 parts
===========================

Release 1.1 parts have three functional faults that release 1.2 corrects.
Each can be avoided by the host. The workarounds also run unchanged on
release 1.2 parts.

.. list-table:: Errata of release 1.1
   :header-rows: 1
   :widths: 8 46 46

   * - Item
     - Symptom at the pins
     - Workaround
   * - FR-1
     - A channel SOFT_RESET or an MBIST start that lands within about 14
       core cycles after the engine switch of a commit leaves the channel
       with the new PEAK_THRESHOLD and PASS_LIMIT but the old template,
       TEMPLATE_OFFSET and phase gains. Every pulse then gives repeated
       records until the next commit. STATUS bit 0 reads 0 after the reset,
       and reads of the staged registers show the new values.
     - Before a channel SOFT_RESET or an MBIST start, wait until STATUS bit
       0 (pending) reads 0 on every channel with a commit outstanding. The
       pending bit clears only after the template has loaded. Otherwise
       commit the set again after the reset.
   * - FR-2
     - A rising edge of ``mbist_start`` 20 ns to 120 ns after
       ``mbist_done`` rises starts no test. ``mbist_done`` stays high, and
       ``mbist_done``, ``mbist_fail`` and MBIST_STATUS keep the previous
       result, so a retest can report a stale pass.
     - Raise ``mbist_start`` no earlier than 200 ns after ``mbist_done``
       rises. Otherwise check that ``mbist_done`` falls within 40 core
       cycles of the rise, and raise ``mbist_start`` again if it does not.
   * - FR-3
     - A readback that enters the link transmitter in the first core cycle
       of its soft reset is discarded with the records there. Its answer
       never arrives, and LINK_DISCARDS counts it with the pulse records.
       The case was shown with an MBIST start. With SOFT_RESET 0x10 the read
       and the reset come through the same link receiver, and simulation of
       release 1.1 never placed the readback in that cycle.
     - Wait for the answer to every read before a SOFT_RESET 0x10 or an
       MBIST start. Otherwise treat a read that is unanswered after such a
       reset as lost and read again.

Releases 1.1 and 1.2 also have two faults that revision B (release 1.3)
corrects (Atrium-PUD Design Review, rows FR-5 and FR-6).

.. list-table:: Errata of releases 1.1 and 1.2
   :header-rows: 1
   :widths: 8 46 46

   * - Item
     - Symptom at the pins
     - Workaround
   * - FR-5
     - A channel SOFT_RESET, or an MBIST test, while ``adc_clk`` is stopped
       does not reach the channel's capture and sample FIFO. The channel
       then takes up to 15 samples from before the reset again, may start
       a stream on one of them and send records of old pulses, and keeps
       STATUS bit 2 until a reset with ``adc_clk`` running.
     - Keep ``adc_clk`` running through a channel SOFT_RESET and an MBIST
       test. Otherwise write SOFT_RESET for the channels again once
       ``adc_clk`` runs, before the next flash.
   * - FR-6
     - A channel SOFT_RESET or an MBIST start that lands after the engine
       switch of a commit whose tagged window the writer had already
       started, and before the writer's next window, leaves the new engine
       set with the old shaper set until the next commit. STATUS bit 0
       reads 0 after the reset.
     - As for FR-1: wait until STATUS bit 0 reads 0 before a channel
       SOFT_RESET or an MBIST start, or commit the set again after the
       reset.

Release 1.1 and release 1.2 parts differ only in the three faults of the
first table. Both
read 0xA7D1 in ID, so the host cannot tell them apart by a register. From
release 1.3 on, REVISION (global address 0x05) gives the revision; parts of
releases 1.1 and 1.2 read 0x0000 there.


What a host sees on revision B
==============================

Revision B (release 1.3) is a new full-layer base with the fixes in the
RTL. A host tells its parts from those of releases 1.1 and 1.2 by REVISION
(global address 0x05): 0x0200 plus the metal revision in bits 3:0 on
revision B, 0x0000 on the older parts. ID reads 0xA7D1 on all of them.

.. list-table:: Differences at the pins and registers
   :header-rows: 1
   :widths: 30 70

   * - Item
     - Revision B
   * - Errata FR-1 to FR-3, FR-5 and FR-6
     - Corrected. The workarounds above are not needed, and they still run
       unchanged.
   * - Timestamps after newer flashes
     - A record counts from the latest counted flash at or before its
       peak, whatever the number of newer flashes and the engine's lag. A
       flash rise counts only 2,176 samples (43.52 us) or more after the
       last counted one (Atrium-PUD Interface, section Timestamps). Older
       parts count every rise, and a record built after two or more newer
       flashes counts from the second newest.
   * - ``mbist_done`` after a restart
     - Falls within 18 core cycles of its own rise for a start held from
       LEAVE, or at the third core edge after a later rise of ``mbist_start``,
       or the fourth if the rise falls close to an edge.
   * - A channel reset with ``adc_clk`` stopped
     - Takes hold at once; the channel takes no sample from before it.
   * - REVISION
     - New register, read only (Atrium-PUD Interface, Global registers).
   * - Scan chains (tester)
     - Eight chains of 1,754 or 1,755 flops as before, but each chain's
       length, order and lockup latches are revision B's own: six lockup
       latches in place of nine (Atrium-PUD Pin Map). Test patterns must
       be generated for revision B.

The ADC capture registers lie beside their pads, and each ADC input group
keeps at least 0.5 ns of setup and of hold in ``func`` and ``mbist`` at both
corners (0.62 ns of hold at slow on the first layout, run r30); the board
timing at the pins is unchanged.


What a host sees on revision C
==============================

Revision C (release 1.4) is a new full-layer base with the function, pins,
modes and timing at the pins of revision B. Most of its registers are
clocked through clock gates, which lowers the flash-burst power (Atrium-PUD
Specification, section Clock gating). REVISION reads 0x0300 plus the metal
revision in bits 3:0.

.. list-table:: Differences at the pins and registers
   :header-rows: 1
   :widths: 30 70

   * - Item
     - Revision C
   * - REVISION
     - 0x0300 plus the metal revision, against 0x0200 on revision B.
   * - Registers and records
     - As on revision B.
   * - Scan chains (tester)
     - Eight chains as before, with revision C's own lengths, order and
       lockup latches (Atrium-PUD Pin Map). In capture a register takes
       a new value only where its clock gate opens, and the gates follow
       the captured state, so test patterns must be generated for
       revision C with its gates' enables modelled.


Masks of release 1.2
====================

Release 1.2 is a metal-only change of release 1.1 (Atrium-PUD
Specification, section Metal-only changes). It changes nine
masks: Metal1 to Metal5 and Via1 to Via4, with the metal fill of Metal2 to
Metal5. A layer-by-layer comparison of the two GDS files finds 13 of 55
layers changed and no other (``make eco-masks``, run r20). The front-end
layers (Activ, GatPoly, the implants and Cont), the Metal1 fill and the top
metals with their vias are those of release 1.1.


Known limits
============

* PEAK_THRESHOLD must lie above about 5% of the largest expected pulse.
  Even with the phase gains, a pulse off the sample grid leaves up to 4.7%
  of its amplitude after its subtraction (reference model, run record
  r01), and a lower threshold records that residue as a second pulse.
* A channel sustains three cleared pulses a window, or four records a
  window at a pass limit of 4. Deeper bursts draw on a lag of up to 13
  windows and then drop windows, which the next record flags as DROPPED
  and DROP_COUNT counts.
* One readback waits in the holding register. Reads while it is full are
  dropped and counted in READ_DROPS.
* The output pads' Liberty limit is 2.1 pF, below the 10 pF board load.
  Their outputs are timed within the range of the pads' delay tables, up to
  15 pF, and a larger load lies outside the characterized data.
* The router leaves path exceptions given with -to or -through out of the
  timing models, so the synchronizer inputs, the scan data pins and the
  MBIST status outputs are modeled without their bounds. The models can be
  tighter than the chip there.
* In scan shift and capture the ``adc_clk`` registers receive the shift
  clock 0.39 ns after the ``core_clk`` registers at slow. Setup and hold
  between the trees are met at the 50 ns test period with the tester timing
  under Scan test, and a faster test clock is not covered.
* The routed netlist is proved equal to the RTL in functional mode only
  (``scan_en`` and ``test_mode`` at 0). Scan shift is checked by
  simulation through all eight chains, and capture by timing.
