========================
Atrium-PUD Specification
========================

Atrium-PUD is the pile-up deconvolution chip of a spallation-source detector
digitizer. It sits behind a quad 14-bit ADC running at 50 MS/s. Each of its
four channels removes the baseline, undoes the preamplifier decay and the
shaper tail with two recursive sections, and keeps the resulting sharp stream
in an SRAM. A subtraction engine then works through the stream in windows of
128 samples. Each pass finds the largest remaining peak, records it and
subtracts its scaled template, until the residual falls below a threshold or
the pass limit is reached. Each peak found gives one 64-bit record, which
leaves through a record FIFO and a 16-bit link to the backplane FPGA.

The chip is built in IHP SG13G2 with a core clock of 115 MHz. It holds nine
512x64 SRAMs (two per channel and the record FIFO), about 81,000 standard
cells and 85 pads. The pins, packets, registers and records are specified in
the Atrium-PUD Interface.


Level, clocks and modes
=======================

The chip is implemented flat as one level, ``atrium``. The top module
``atrium`` holds the pads and instantiates ``atrium_core`` as ``u_core``,
which holds the clock muxes and all logic. The sign-off configuration of the
level is ``signoff/atrium.toml`` with the locked limits in
``signoff/atrium.limits.toml``. With no hardened partition, no flat-timing
merge and no split of the IR-drop limit between levels is needed.

The three clocks ``core_clk`` (115 MHz), ``adc_clk`` (50 MHz) and
``link_clk`` (25 MHz) are mutually asynchronous. Each crossing is a
Gray-pointer FIFO, a two-flop synchronizer of a level (``sync_2ff``) or a
reset synchronizer (``reset_sync``).

.. list-table:: Modes
   :header-rows: 1
   :widths: 12 40 48

   * - Mode
     - Held by case analysis
     - Clocks
   * - func
     - ``test_mode`` = 0, ``scan_en`` = 0
     - all three
   * - mbist
     - ``test_mode`` = 0, ``scan_en`` = 0, BIST enable at the collars = 1
     - all three, ``core_clk`` at speed
   * - shift
     - ``test_mode`` = 1, ``scan_en`` = 1
     - one clock on ``core_clk`` at 50 ns, the ``adc_clk`` and ``link_clk``
       roots switched onto it by clock muxes
   * - capture
     - ``test_mode`` = 1, ``scan_en`` = 0, ``rst_n`` = 1
     - as shift

The clock mux at each root (``clock_mux``, an instantiated
``sg13g2_mux2_1``) selects ``core_clk`` when ``test_mode`` is 1. In shift
and capture every register runs on the one ``core_clk``, so no crossing
exception of the functional mode applies. Every path between the three
trees, the first stages of the synchronizers included, is timed at setup and
hold at the slow and fast corners, against the tester's port timing (inputs
10 ns to 20 ns after the clock edge, outputs strobed 20 ns before the next).
The trees are balanced against each other in test mode as far as their
insertion allows (Clock distribution). On the routed layout capture has
2.684 ns of setup slack at slow and 0.081 ns of hold slack at fast (run
record r18).


Units
=====

Each channel is one instance of ``channel`` (``u_ch0`` to ``u_ch3``) with
``TEMPLATE_LENGTH`` = 16, the default of ``atrium_core`` (Size).

.. list-table::
   :header-rows: 1
   :widths: 24 14 62

   * - Unit
     - Clock
     - Function
   * - ``adc_capture``
     - ``adc_clk``
     - seven falling-edge and seven rising-edge flops beside the pads, one
       sample per cycle with its flash bit
   * - ``sample_fifo``
     - both
     - 8 x 15 bits, Gray pointers, paced read side
   * - ``baseline_restorer``
     - ``core_clk``
     - tracks and subtracts the baseline
   * - ``inverse_shaper``
     - ``core_clk``
     - two ``recursive_section`` instances in cascade
   * - ``channel_buffers``
     - ``core_clk``
     - SRAM A (``u_deconv``, stream) and SRAM B (``u_residual``, residual),
       stream writer
   * - ``subtraction_engine``
     - ``core_clk``
     - pass scheduler, two lanes, template store, carry buffer, peak search,
       phase, fine time
   * - ``channel_config``
     - ``core_clk``
     - staging and active sets, commit, status counters
   * - ``record_builder``
     - ``core_clk``
     - 64-bit pulse records, timestamps, record credits
   * - ``record_arbiter``
     - ``core_clk``
     - round robin over the four channels
   * - ``record_fifo``
     - ``core_clk``
     - 512 x 64 SRAM FIFO (``u_records.u_fifo_ram``), credit returns
   * - ``link_tx``
     - both
     - readback merge, 8 x 64 asynchronous FIFO into ``link_clk``, beats
   * - ``link_rx``
     - both
     - byte receiver, packet decoder, 8-deep asynchronous FIFO into
       ``core_clk``
   * - ``config_regs``
     - ``core_clk``
     - executes operations, broadcast write bus, readback holding register,
       global registers, soft resets
   * - ``timebase``
     - ``adc_clk``
     - synchronizes ``flash_gate`` once for all channels
   * - ``mbist_controller``, ``mbist_collar``
     - ``core_clk``
     - March C- over all nine SRAMs, one collar per SRAM
   * - wrappers
     - any
     - ``sram_512x64``, ``clock_gate`` (``sg13g2_slgcp_1``), ``clock_mux``,
       ``sync_2ff``, ``reset_sync``


Channel datapath
================

The rules in this section are bit-exact. The reference model, the RTL and the
testbench follow them. All values are integers, ``>>>`` is an arithmetic
shift (floor), and ``sat16`` clips to -32768..32767.

Capture and flash alignment
---------------------------

The ADC drives the high half of a sample after each rising edge of
``adc_clk`` and the low half after each falling edge (Atrium-PUD Interface,
section ADC input). Seven falling-edge flops take the high half in the middle
of the cycle. At the next rising edge seven rising-edge flops take the low
half from the pins and seven more copy the high half from the falling-edge
flops. The whole sample x = {high, low} therefore changes on one rising edge,
and the half-cycle path out of the falling-edge flops is the only one of its
kind.

``timebase`` synchronizes ``flash_gate`` into ``adc_clk`` once for all four
channels, with two rising-edge flops and no further register.
``adc_capture`` registers the result once more beside the sample, and each
cycle one 15-bit word {flash, x} is written into the sample FIFO. In the
table the rising edges are counted from R0, the edge after which the ADC
drives the high half of sample 0 together with the ``flash_gate`` level F0.
Each row gives the register contents just after the edge.

.. list-table:: Capture and flash alignment
   :header-rows: 1
   :widths: 8 24 16 14 14 24

   * - Edge
     - Pins after the edge
     - Falling-edge flops
     - Timebase stage 1
     - Timebase stage 2
     - Sample register
   * - R0
     - high half of 0, F0
     - high half of -1
     - F(-1)
     - F(-2)
     - sample -1, flash bit F(-3)
   * - R1
     - high half of 1, F1
     - high half of 0
     - F0
     - F(-1)
     - sample 0, flash bit F(-2)
   * - R2
     - high half of 2, F2
     - high half of 1
     - F1
     - F0
     - sample 1, flash bit F(-1)
   * - R3
     - high half of 3, F3
     - high half of 2
     - F2
     - F1
     - sample 2, flash bit F0
   * - R4
     - high half of 4, F4
     - high half of 3
     - F3
     - F2
     - sample 3, flash bit F1

The low half of sample k is driven after the falling edge that follows R(k)
and is taken at R(k+1). Sample k is thus in the sample register from R(k+1),
and its flash bit is F(k-2), the level driven with the high half of sample
k-2. The three register stages of the flash path against the one of the
sample path give exactly these two samples. A testbench drives each
``flash_gate`` change 1.0 ns to 4.5 ns after a rising edge, like a high half,
and expects it on the flash bit of the sample two later.

``sample_valid`` rises on the third rising edge after the reset of
``adc_capture`` is released. With the release between R(a) and R(a+1),
sample a+2 is the first valid one and is written into the FIFO at R(a+4). Its
flash bit F(a) was taken by the timebase at R(a+1), after the release, so no
valid sample carries the synchronizer's reset value. After ``rst_n`` the
reset of ``adc_capture`` passes two reset synchronizers, the chip's and the
channel's own, and is released at the fourth rising edge after ``rst_n``
rises (the fifth if ``rst_n`` rises close to an edge). The pad flops have no
reset.

Sample FIFO
-----------

The FIFO holds eight 15-bit words in registers, written on ``adc_clk`` and
read through an 8-to-1 multiplexer on ``core_clk``. Its 4-bit pointers cross
in Gray code through ``sync_2ff``, and a word written at an ``adc_clk`` edge
is offered after the second or third ``core_clk`` edge. The read side offers
a word only when one is present and none was popped in the previous core
cycle, which gives the recursive sections their two-cycle loop. The pop rate
of 57.5 MS/s lies 15% above the nominal sample rate, and the FIFO does not
fill while ``adc_clk`` stays within 13% of its nominal rate. A word written
into a full FIFO is lost and sets the sticky overflow bit (STATUS bit 2),
which reaches ``core_clk`` as an event through a synchronizer.

Each side has one flop that its own reset clears and the first edge after the
release sets. The partner synchronizes this flop, not the reset net. While
its partner looks reset, a side parks its pointer at zero and neither writes
nor offers a word, so the pointers agree at zero once both sides run again.
Samples that arrive while the read side is in reset are dropped and do not
count as overflow. This needs each reset to last at least four cycles of the
partner's clock, about 35 ns on the write side and 80 ns on the read side,
which ``rst_n`` and the channel soft reset both exceed. A word read in the
two or three core cycles after the write side enters reset is still a sample
written before that reset.

Stream start
------------

After ``rst_n`` or its soft reset a channel discards samples until the first
sample whose flash bit is 1 while the flash bit of the previous sample is 0.
After any reset the previous flash bit counts as 0, so a ``flash_gate`` that
is already high when the reset ends starts the stream at the first sample
the channel takes. That sample is stream sample s = 0, in window 0. From then
on each sample popped from the FIFO is streamed, and the windows do not
realign. The stream index s counts samples at the input of the baseline
restorer. The restorer and the sections see only streamed samples.

After ``rst_n`` all four channels take the same first sample, and a flash
in progress starts their streams together. The case of a channel soft reset
that ends during a flash is given in the Atrium-PUD Interface, section
Resets.

Baseline restorer
-----------------

The restorer subtracts a baseline b from each sample x and tracks b with the
samples that lie less than BLR_THRESHOLD from it. b is 23 bits unsigned
(Q14.8 with one bit above full scale). Like the sections with the pole
product, the restorer keeps the remainder r of its step, 15 bits unsigned,
and feeds it into the next step. With n = BLR_SHIFT each sample gives::

    y = x - (b >> 8)                                   16-bit signed
    if |y| < BLR_THRESHOLD:
        d  = (x << 8) - b + r
        st = d >>> n
        r  = d - (st << n)
        b  = b + st

b and r change together, only on a tracked sample, and each step leaves
0 <= r < 2^n. The steps then average exactly ((x << 8) - b) / 2^n, with no
dead band at any BLR_SHIFT. Without r a floored step would leave a dead band
of 2^(n-8) LSB above b (16 LSB at BLR_SHIFT 12), which noise alone drives
downwards, and a rounded step one of half that width.

In every window a signal that comes to rest BLR_THRESHOLD or more from b
loads b (a settled run). With T = BLR_THRESHOLD, the restorer keeps w, the
count of the run, z, its first sample, a, its side (a = 1 above b, a = 0
below), and d, a sum over a run above b. A sample extends the run when it
lies T or more from b on side a, within T of z and below full scale
(16383). Each sample gives, ahead of the rules below, with i = w on its
arrival::

    if w > 0 and |y| >= T and (y > 0) == a and |x - z| < T and x != 16383:
        if a == 1:
            if i == 64:             d = (y >>> 2) - x
            elif 64 < i < 96:       d = d - x
            elif 192 <= i < 224:    d = d + x
            settled = (i == 255) and (d >= 0)
            w = 0 if i == 255 else w + 1
        else:
            settled = (i == 63)
            w = w + 1
    elif w > 0 and a == 0 and not (y <= -T and x < z):
        w = w - 1
    elif |y| >= T and x != 16383:
        w = 1,  z = x,  a = (y > 0)
    else:
        w = 0

A settled sample loads b with x << 8 and r with 0 and gives y = 0. From
window 1 on, a settled sample loads b, a sample within T tracks it by the
first rule of this section, and no other sample moves it.

Below b the run counts the samples within T of z less all other samples,
but a sample T or more below b and T or more below z begins a new run.
Pulses rise from the signal, so a
run below b completes 64 samples after the signal has come to rest when no
pulse comes, and later while pulses come, once the samples at rest outnumber
those of the pulses by 64. A dip below b loads b only when its samples
outnumber by 64 those at b since it began. A signal that still falls begins
new runs and loads b once it falls by less than T over the run, above its
final level, which b then follows at the full BLR_SHIFT. These are the ends
of a tail or of a clipped pulse that window 0 left b on, a step down of the
input's baseline, and a held top that loaded b (below).

Above b the run must be unbroken for 256 samples, and its last sample loads
b only when d >= 0: the sum of run samples 192 to 223 lies no lower than the
sum of run samples 64 to 95 by more than a quarter of the height y of run
sample 64. The mean of the late block then lies no more than y / 128 below
that of the early block, 128 samples before. A decay of time constant tau
falls by about 128 y / tau over that distance, so the tail of a pulse, a
preamplifier's and a pile-up of them included, loads nothing for any tau
below 16,384 samples (328 us), and neither does a rising edge, whose top
falls after it. A run that fails the test ends, and the next sample T or
more from b begins a new one. Noise of sigma LSB fails a flat signal with
the probability that a normal variable lies below -y / (32 sigma), 3e-5 at
y = 256 and sigma = 2. A top held below full scale for fewer than 256
samples loads nothing. A signal at rest above b, such as the end of a low
start or of a dip that outlasts window 0, or a step up of the input's
baseline, loads b once 256 samples in a row have lain within T of its
level, and pulses T or more above that level that come closer than that
hold the old b. A top held for 256 samples or more loads b, and once it has
fallen the run below b loads b back. w (8 bits), z (14 bits), a (one bit)
and d (20 bits signed) are clocked on every sample.

Window 0 of a stream (stream samples 0 to 127) acquires the baseline. Stream
sample 0 loads b with x << 8 and r with 0 and gives y = 0, whatever
BLR_THRESHOLD is. A load, settled or not, also sets w = 0 and the counts
of the acquisition: k = 1,
the support of b (samples within BLR_THRESHOLD of b less those beyond it,
the loading sample counted within); m = 0, the samples averaged into b; c =
1, the samples in a row within BLR_THRESHOLD of b; u = 0, the samples in a
row BLR_THRESHOLD or more above b that lie within BLR_THRESHOLD of the first
of them, v; and f = 0, which a sample BLR_THRESHOLD or more from b sets.
With T = BLR_THRESHOLD, each later sample of window 0 gives y as above, and
then::

    if |y| >= T:
        if y < 0 or x == 16383:          u = 0
        elif u > 0 and |x - v| < T:      u = min(u + 1, 12)
        else:                            u = 1,  v = x
        if y < 0 and k == 0 and |x - x[-1]| < T:
            load b with x (y = 0), as sample 0 does
        elif u == 12 and x >= x[-4] >= x[-8]:
            load b with x (y = 0), as sample 0 does
        elif settled:
            load b with x (y = 0), as sample 0 does
        else:
            k = max(k - 1, 0),  c = 0,  f = 1
    else:
        k = min(k + 1, 127),  c = min(c + 1, 9),  u = 0
        if c == 9:
            n  = BLR_SHIFT if f else min(BLR_SHIFT, bit length of m)
            d  = (x[-4] << 8) - b + r
            st = d >>> n
            r  = d - (st << n)
            b  = b + st
            m  = min(m + 1, 127)

x[-1], x[-4] and x[-8] are the samples one, four and eight before this
one. A sample thus steps b four samples late, and only once it and the four
samples on each side of it have lain within T of b, all after the last
load. Until a sample leaves the band, the steps average the samples taken
since the load with weights of about 1/(m + 1), the load's own sample not
counted, and no finer than 2^-BLR_SHIFT. From the first sample T or more
from b on, window 0 steps b with the full BLR_SHIFT, as later windows do,
until the next load: the tail of a pulse and the recovery from a dip that
come back into the band then move b no more than they would later. From
window 1 on only the first rule of this section and the settled run
apply.

In window 0 a sample T or more from b moves b only by a load. Below b it
loads b when such samples outnumber those within T since the last load (k
= 0) and it lies within T of the sample before it: a dip shorter than the
baseline before it loads nothing, and a stream that starts on a pulse
follows the pulse down by loads. These loads lag a falling tail by up to
2T, so a tail that still lies far above the baseline near the end of
window 0, such as a preamplifier's, can leave b T or more above the signal
at the end of window 0. The settled run then loads b once the tail has
come to rest, and the pulses before that load read low by the
difference.

Above b a sample loads b when it ends a level: twelve samples in a row T
or more above b, each within T of the first of them, with this sample no
lower than the one four before and that one no lower than the one eight
before. A level thus takes over from a low start, a long dip or an
undershoot, whatever the support of b, and the latest one in window 0
holds; a level that begins after stream sample 116 is left to the
settled run. A sample at full scale neither begins nor extends a level, so
a pulse that the ADC clips for twelve samples or more loads nothing. The
tail of a pulse, a preamplifier's included, falls and loads nothing. So
does a pulse that piles up on the tail of another: its rise leaves the
band of the level's first sample, or the tail has fallen between the
samples eight and four before. A signal that rises by less than T in
twelve samples, such as the end of an undershoot, is taken as a level, and
so is a tail that falls by less than the noise over four samples. With T =
0 no sample lies within T and none loads b: b is stream sample 0 and then
stays.

An excursion of window 0 that stays within T before any sample has left
the band, such as a pulse smaller than BLR_THRESHOLD, is averaged into b
like any sample within T, with a weight of about 1/(m + 1) against
2^-BLR_SHIFT later. A baseline still settling at the end of window 0, such
as the end of an undershoot, is followed at the full BLR_SHIFT from then
on. The acquisition holds k and m in 7 bits, c and u in 4 bits, v in 14
bits, f in one bit and the last eight samples, clocked only on the samples
of window 0.

A switch of BLR_SHIFT at a window tag keeps r. An r that a switch to a
smaller BLR_SHIFT leaves at or above 2^n passes its excess into the next
step, which leaves r below 2^n again. Only this excess takes b above
16383 << 8, by less than 2^15, so b stays within 0..(16383 << 8) + 2^15 - 1.

The output y goes to the first section. The restorer is told of stream
sample 0 and of the first sample of each window by flags that come with the
sample. It gives y one core cycle after the sample and updates b in the next
cycle.

Recursive sections
------------------

Each section realizes (1 - b z^-1) / (1 - a z^-1). The zero and the pole are
both coded as 1 - C * 2^-K, with a 16-bit unsigned C and a 5-bit K from 0 to
24 (codes above 24 act as 24)::

    b = 1 - ZERO_C * 2^-ZERO_K
    a = 1 - POLE_C * 2^-POLE_K

Pole-zero cancellation needs fine steps near 1. A 50 us decay at 20 ns
samples has 1 - a = 4.0e-4, coded as POLE_K = 24 and POLE_C = 6711, which
steps the decay constant by 0.015%. A zero in Q1.15 and a pole with K up to
15 gave the same decay only about 13 codes, steps of 8%.

A coefficient near 1 with its product rounded in 16 bits would leave a dead
band of about 1,260 LSB at 0.9996. A rounded pole product holds any y of
smaller magnitude in place. A rounded zero product acts as b = 1 for any xp
of smaller magnitude, and the pole then sums that loss with a gain of up to
1 / (1 - a). To avoid both, the section keeps the remainder of each product,
e of the pole product and q of the zero product, and adds it to the same
product of the next sample. Its state then decays to 0 from any start, and a
section whose pole equals its zero passes its input within 1 LSB. The state
is xp (previous input) and y (previous output), both 16-bit signed, e, 24
bits unsigned with 0 <= e < 2^POLE_K, and q, 24 bits unsigned with
0 <= q < 2^ZERO_K, all reset to 0. Each input x gives::

    z  = ZERO_C * xp + q                               33-bit signed
    g  = z >>> ZERO_K
    q' = z - (g << ZERO_K)
    f  = x - xp + g
    d  = e - POLE_C * y                                33-bit signed
    st = d >>> POLE_K
    e' = d - (st << POLE_K)
    y' = sat16(y + st + f)
    xp = x,  y = y',  e = e',  q = q'

The output y' goes to the second section, whose output goes to the stream
writer. A clipped y' in either section marks the window of that sample as
saturated. Each section has one 17 x 16 multiplier for both products, with
ZERO_C * xp in the input cycle and POLE_C * y in the next, which also forms
g and keeps q'. The third cycle adds, shifts, saturates and keeps e'. A
section takes three core cycles and its pole loop closes in two, which the
two-cycle sample spacing allows. The restorer and both sections deliver a
sample to the stream writer 7 core cycles after it is popped.

The shaper set (BLR_THRESHOLD, BLR_SHIFT and both sections' ZERO_C, ZERO_K,
POLE_C and POLE_K) is sampled with each sample. It changes only at the first
sample of a window (Configuration switch). The states xp, y, e and q carry
across the change. An e that a switch to a smaller POLE_K leaves at or above
2^POLE_K passes its excess into the first output after the switch. Of a q that
a switch to a smaller ZERO_K leaves at or above 2^ZERO_K only the low ZERO_K
bits count, so the zero side adds less than 1 LSB at the switch.

Stream writer and buffers
-------------------------

Sample s lies in window w = s >> 7, taken as a 16-bit wrapping number. It is
stored at word address (s >> 2) mod 512, lane s & 3, bits
[16 * lane + 15 : 16 * lane]. Each buffer holds 2,048 samples (16 windows,
41 us). SRAM A holds the stream and SRAM B the residual of the window being
processed, with the same addressing. The writer collects four samples into a
word and writes it into SRAM A in a cycle without an engine read, holding at
most one word (Atrium-PUD Interface, section Contention and ordering).

Windows, drops and credits
--------------------------

The engine processes window e when both of these hold:

* the writer has written all of window e and the first word of window e+1
  (samples up to 128(e+1) + 3) into SRAM A,
* the channel has at most 128 - PASS_LIMIT records in flight, taking the
  pass limit that window e will run with. A record is in flight from its
  hand-over by the builder until the record FIFO pops it, which returns its
  credit to the channel.

While the engine is between windows the lag, (writer window) - e, is checked,
where the writer window is s >> 7 of the next sample to be written. While the
lag is 14 or more, window e is dropped: e steps by 1, DROP_COUNT steps
(saturating), the carry buffer and the claimed set are cleared, and the next
record of the channel carries DROPPED. The left neighbour takes sample 127 of
the dropped window as SRAM A holds it, with nothing subtracted, so that the
falling tail of a pulse at the end of that window is no local maximum on
sample 0 of the next one. After several drops in a row the last one counts.
Windows are not dropped inside a window. A window starts with a lag of 13 at
most and lasts at most eight passes (560 cycles, 1.9 windows), so the lag
stays below 15.9 windows and the writer cannot reach the window being
processed or its look-ahead.

Configuration switch
--------------------

A commit with tag t sets both halves of the channel's pending state, one for
the shaper set and one for the engine set. The shaper set switches to the
staged values at the first sample of the first window w that the writer
starts with (w - t) >= 0 as a signed 16-bit number, and clears its half. The
engine set (PEAK_THRESHOLD, PASS_LIMIT, TEMPLATE_OFFSET, the four phase gains
and TEMPLATE) switches at the start of the first window e with (e - t) >= 0.
A tagged window that is dropped thus switches at the next window started.
While pending, the staging set is frozen (Atrium-PUD Interface, section
Registers).

The engine set switches in two steps. PEAK_THRESHOLD and PASS_LIMIT change
at the window start, and the same edge sets the flag ``template_switch``.
TEMPLATE, TEMPLATE_OFFSET and the gains load about 14 core cycles later,
when pass 1 has carried the previous window's last peak, which still needs
the old template. The load clears the flag and the engine's half of the
pending state. STATUS bit 0 is the OR of the two halves, so it clears when
both sets have switched. When the writer has already started window t at
the commit, the shaper set switches at the writer's next window start,
which can come up to 294 core cycles after the engine switch, and STATUS
bit 0 stays set until then.

The active sets and ``template_switch`` are reset by ``rst_n`` alone. In the
first cycle of a channel reset a set flag completes the load, so a channel
reset after the switch leaves the whole new engine set. The two pending
halves are on the chip reset too, and a channel reset clears them in its
first cycle. A shaper half still set there while the engine half has
switched, or switches in that cycle, loads the shaper set instead of being
dropped, so the reset leaves the whole new set also when the writer had
started the tagged window at the commit. A channel reset before the switch
clears the pending state, and the engine keeps the whole old set. The MBIST hold acts through the channel resets and has the same
outcome. The load on a channel reset adds no flop to the engine, only a few
gates a channel.

PASS_LIMIT of 0 acts as 1 and values above 8 act as 8. A TEMPLATE_OFFSET
above T - 1 acts as T - 1, where T = ``TEMPLATE_LENGTH``.

Passes
------

The engine keeps between windows a carry buffer carry[0..T+2] (16-bit signed),
the claimed set and the left neighbour, all cleared by reset. A drop sets them
as given in Windows, drops and credits. Within window e, r[i] (i = 0..127) is
the residual and la[i] (i = 0..3) the look-ahead residual. carry[i] counts as
0 for i > T + 2.

Pass 1 reads SRAM A and writes r into SRAM B::

    r[i]  = sat16(A[128e + i] - carry[i])          i = 0..127
    la[i] = sat16(A[128(e+1) + i])                 i = 0..3

The whole carry buffer is consumed by pass 1 and cleared before any
accumulation of this window.

Pass k >= 2 reads and writes SRAM B, with c_(k-1) the template contribution
of peak k-1::

    r[i]  = sat16(r[i] - c_(k-1)(i))               i = 0..127
    la[i] = sat16(A[128(e+1) + i] - carry[i])      i = 0..3

Here carry holds the accumulation of peaks 1 to k-1 of this window.
The last pass of a window writes nothing into SRAM B, since no pass reads
that residual and the next window's pass 1 writes all 128 words again.

Peak search
-----------

After the subtraction of pass k the engine searches the sequence z, with
z[-1] = left neighbour, z[i] = r[i] for i = 0..127 and z[128 + j] = la[j]
for j = 0..3. The candidates are i = 0..130, less the samples of the claimed
set. A candidate is a local maximum if z[i] > z[i-1] and z[i] >= z[i+1]. The
peak p is the local maximum with the largest z[p], the lowest p on a tie. Let
P = z[p], L = z[p-1] and R = z[p+1].

If there is no local maximum, or P < PEAK_THRESHOLD (signed), the window
ends without a record. Otherwise peak k is recorded. The window goes on with
pass k + 1 if k < PASS_LIMIT and ends after the record if k = PASS_LIMIT.
A window of n pulses therefore takes n + 1 passes.

Phase and fine time
-------------------

The phase phi, in quarter samples and positive for a pulse later than p, is
found without division::

    D = 2P - L - R          (> 0 for a local maximum, 18 bits)
    N = R - L
    if 4|N| >= 3D:   phi = 2 * sign(N)
    elif 4|N| >= D:  phi = sign(N)
    else:            phi = 0

The fine time FT, in 1/256 sample and 8-bit signed, is 0 if D = 0, and
otherwise 128 * N / D truncated toward zero and clamped to -128..127. A
serial divider computes it during the next pass.

Template contribution and carry
-------------------------------

The contribution of peak (p, P, phi) at position i, counted from the start of
the window and possibly outside 0..127, is::

    j    = i - p + TEMPLATE_OFFSET
    t(j) = TEMPLATE[j] for 0 <= j < T, else 0
    W(i) = (4 - phi) * t(j) + phi * t(j-1)        for phi >= 0
    W(i) = (4 + phi) * t(j) - phi * t(j+1)        for phi < 0
    S    = P                                      for phi = 0
    S    = sat16((P * G + 16384) >>> 15)          otherwise
    c(i) = (S * W(i) + 512) >>> 10

W lies in 0..1020. G is the phase gain of phi (GAIN_M2, GAIN_M1, GAIN_P1 or
GAIN_P2, unsigned Q1.15), and the record keeps P.

Positions i < 0 are dropped, because that window is finished. Positions
0..127 are subtracted in the next pass of this window, if there is one.
Positions i >= 128 are accumulated at once, as carry[i-128] =
sat16(carry[i-128] + c(i)), as soon as the peak is found. This includes the
last peak of a window stopped at the pass limit and peaks in the look-ahead,
whose whole template beyond 127 goes to the carry. The carry is computed two
words per cycle in sample order and stays ahead of the next window's pass 1,
which consumes two samples per cycle.

Interpolation lowers the template's weight at the peak itself, below the
on-grid weight 4 * t(TEMPLATE_OFFSET). Scaled by P alone, an interpolated
template therefore leaves part of the peak behind. The reference model's
off-grid test found up to 5.9% of the amplitude left at half-sample offsets,
which gave a false second record at the reset threshold. Each gain restores
the weight at the peak to its on-grid value, and the host computes the gains
from its template (Atrium-PUD Interface, section Registers). With the gains,
a Gaussian pulse of sigma 2 samples and amplitude 10,000, against a template
sampled from the same shape, gives one record at every offset in steps of
1/16 sample, and leaves at most 4.7% of its amplitude.

Window end
----------

At the end of window e the left neighbour becomes r[127] with every peak
recorded in window e subtracted. A window that ends without a record has
subtracted them all in its last pass, and the left neighbour is r[127] of
that pass. A window that ends at its pass limit with a record has not
subtracted the window part of its last peak, so the left neighbour is
sat16(r[127] - c(127)) of that peak. This clip sets no flag.

A peak with p >= 128 is a look-ahead peak with m = p - 128. The claimed set of
window e+1 holds the m of every look-ahead peak recorded in window e and is
empty if there was none. The search of window e+1 skips exactly these
samples, which window e has recorded, and searches the samples before and
after them.

Saturation flag
---------------

The record of pass k of window e carries SATURATED if a section clipped any
sample of window e, or if a ``sat16`` clipped in the residual or look-ahead
subtraction of passes 1 to k of window e, or in the carry accumulation of
peaks 1 to k of window e. The carry of peak k is accumulated before its
record is built.

Timestamps
----------

Each channel keeps a 24-bit stream counter a = s mod 2^24 and two flash
marks, G_last and G_prev, both 0 after reset. A sample at which the flash bit
rises is a counted rise if (a - G_last) mod 2^24 >= 2176, that is 17
windows, and then moves the marks: G_prev takes G_last and G_last takes a.
The rise that starts the stream is at a = 0 and leaves both marks at 0. For
a peak at a = 128e + p (mod 2^24)::

    ts = a - G_last    if (a - G_last) mod 2^24 < 2^23
    ts = a - G_prev    otherwise                      (mod 2^24)

The engine starts window e only while at most sample 128e + 1791 has been
streamed, and builds its last record at most 577 core cycles later (eight
passes and the carry sweep), in which at most 289 samples arrive. Two
counted rises after a peak of window e would both lie in samples 128e + 1 to
128e + 2079, less than 2,176 apart, so at most one is newer than the peak
and ts counts from the latest counted rise at or before it, whatever the
lag. Counting every rise would need up to 1,040 positions per channel
instead of two marks, since the interface sets no spacing between flashes
and the flash bit can rise at every second sample.

Because the flash bit travels with the samples, all four channels give the
same timestamp for a simultaneous pulse as long as they count the same
flashes. The other record fields are given in the Atrium-PUD Interface,
section Records.


Engine schedule
===============

A window of 128 samples lasts 2.56 us, or 294.4 core cycles. A pass streams
the window's 32 words through the two lanes at two samples per cycle,
alternating reads and writes, and holds the SRAM port for 64 cycles. Pipeline
fill, peak selection, phase and the gain product count against each pass,
because the next pass needs the peak of this one. The gain product uses a
fill cycle.

.. list-table:: Cycle budget
   :header-rows: 1

   * - Item
     - Core cycles
   * - window (128 samples at 50 MS/s)
     - 294.4
   * - SRAM port per pass (32 reads, 32 writes)
     - 64
   * - fill, peak selection, phase and gain
     - at most 6
   * - pass
     - at most 70
   * - four passes
     - at most 280
   * - window start and drop check
     - 14.4

Four passes a window are sustained. A window of n pulses takes n + 1 passes,
so the sustained rate is three cleared pulses a window per channel, or four
records a window when all windows stop at a pass limit of 4. Four channels
at four records a window give 6.25 million records per second, the rate of
the link (one record per four ``link_clk`` cycles). Deeper bursts draw on the
buffer lag of up to 13 windows and then drop windows.

The carry of a peak has at most T + 3 words (51 at T = 48) and takes at most
26 cycles at two words per cycle. It runs beside the next pass, and any wait
it causes at T = 48 counts in the 14.4 spare cycles. The engine reads SRAM A
in pass 1, for the look-ahead word of each pass and for the last word of a
dropped window, and not in two consecutive cycles, which leaves the stream
writer a free cycle in every two. No window starts and no other drop is made
in the cycle after a drop. The dropped window's word reaches the left
neighbour three cycles after its read, before the search of the next window.

On the RTL ``+test=overload`` measures four passes in every window of an
overloaded channel, each pass taking exactly 70 cycles (run record r02).


Record and configuration paths
==============================

Each channel's ``record_builder`` hands records to ``record_arbiter``, which
serves the four channels in round robin into ``record_fifo``. The record FIFO
is a single-port 512 x 64 SRAM. Writes have priority and reads use the free
cycles. Its read data reaches ``link_tx`` through one register stage. There
the readback holding register is merged in at record boundaries, ahead of the
FIFO head, and the records cross into ``link_clk`` through an 8 x 64
asynchronous FIFO and leave as four beats. Each pop of a channel's record
pulses that channel's credit return. At 128 credits a channel, the four
channels cannot overfill the 512 entries.

``link_rx`` decodes packets in ``link_clk`` and passes whole operations (op,
target, address and data or tag, 37 bits) through an 8-deep asynchronous FIFO
into ``core_clk``. ``config_regs`` executes one operation per core cycle. A
write goes onto the broadcast write bus, with a qualified write strobe per
channel. A read loads the readback holding register if it is empty, and is
otherwise dropped and counted. A commit goes to the channels it targets.
Between reads the channels' read address rests at 0x80, which every channel
reads as 0, so their read multiplexers stay still and their read registers
are clocked only for a read. A read from 0x80 up takes its 0 from the
global read register.


Memories and MBIST
==================

The nine SRAMs are ``RM_IHPSG13_1P_512x64_c2_bm_bist`` macros, 784.48 x
191.34 um with all pins on one long edge, each behind ``sram_512x64``:
``u_ch<n>.u_buffers.u_deconv`` (SRAM A), ``u_ch<n>.u_buffers.u_residual``
(SRAM B) and ``u_records.u_fifo_ram``. ``A_DLY`` is tied high and ``A_BM``
and ``A_BIST_BM`` to all ones. With a read access of about 6.5 ns at the slow
corner, ``A_DOUT`` goes straight into a register placed at the pins with no
logic between. The SRAM clock pins are clocked about 0.9 ns ahead of the
register sinks at the slow corner, which helps the read path and the hold at
the SRAM inputs (Timing budgets).

A rising edge of ``mbist_start``, synchronized into ``core_clk``, starts
``mbist_controller``. It holds the channel and link transmitter soft resets
asserted and freezes the record FIFO, then runs March C- over the 512
addresses of all nine SRAMs together, one operation per cycle::

    {⇕(w0); ⇑(r0,w1); ⇑(r1,w0); ⇓(r0,w1); ⇓(r1,w0); ⇕(r0)}

The march runs twice, with a solid background (0 is all zeros) and a
checkerboard (0 is 0x5555... at even addresses and 0xAAAA... at odd
addresses, 1 its inverse). Ten operations on 512 addresses for two
backgrounds take 10,240 cycles, about 10,300 with the enable guards and the
compare pipeline.

The controller broadcasts ``bist_en``, operation valid, write and read,
address, data pattern and background select, and each ``mbist_collar``
registers the bus once. The collar drives its SRAM's BIST pins, compares the
read data with the expected pattern in a pipeline and keeps a sticky fail bit.
``A_BIST_CLK`` shares the ``A_CLK`` net. The collars take the chip reset and
not the channel soft reset, because the hold asserts the latter for the whole
test. The collar holds ``A_MEN`` and ``A_BIST_MEN`` low for one cycle on each
side of a change of ``A_BIST_EN``, because the datasheet forbids an access in
those cycles. This BIST_EN guard also covers a functional write-back still in
flight when the test starts.

A second register stage in the collar drives the BIST pins, so that every
guard decision is made from flops. An operation taken by the bus register at
edge E0 is on the pins after E1 and performed by the SRAM at E2, and a failing
read sets the fail bit at E4. Only reads are compared. An operation issued in
the cycle in which ``bist_en`` rises, or in the last cycle before it falls, is
suppressed. The controller therefore raises ``bist_en`` at least 8 cycles
before its first operation and lowers it at least 11 cycles after its last.

At the end ``mbist_done`` rises and ``mbist_fail`` gives the OR of the fail
bits. The controller then stays in LEAVE for the 16 cycles in which the
held soft resets finish, and in RESTART for one more. It empties the record
FIFO and the arbiter, clears the channels' record credits and releases the
soft resets, so the datapath restarts with its configuration kept, and
returns to IDLE. The results stay until the next ``mbist_start`` or
``rst_n``. For the hand-over, ``+test=mbist`` must pass on the final
netlist.

The controller starts a test from IDLE on a rise of the synchronized
``mbist_start``. A rise seen after ``done`` has risen, while the controller
is in LEAVE or RESTART, is kept in one flop (``start_held``), and the next
test starts when the controller reaches IDLE. A rise during a running test,
before ``done`` rises, is ignored. For a rise kept in ``start_held``,
``mbist_done`` falls at the 18th core edge after it rose (16 in LEAVE, one
in RESTART, one in IDLE into ENTER). For a later rise it falls at the third
core edge after the rise, or the fourth if the rise falls close to an edge,
through the two synchronizer flops and the edge detector. A rise 20 ns after ``mbist_done`` clears it 136.5 ns later.


Resets
======

All resets are asynchronous and active low. ``rst_n`` asserts at once in all
domains and is released in each by a ``reset_sync`` of two flops. Each
domain leaves reset within three cycles of its clock. In test mode the
synchronizers are bypassed and the tester drives the resets directly. The
two soft resets are started by SOFT_RESET and last 16 core cycles. Each
reset can occur alone. The port behaviour is given in the Atrium-PUD
Interface, section Resets.

.. list-table::
   :header-rows: 1
   :widths: 18 42 22 18

   * - Reset
     - Clears
     - Keeps
     - Minimum length
   * - ``rst_n``
     - everything, with the configuration and the MBIST result
     - nothing
     - 200 ns
   * - channel soft reset
     - capture (asserted at once, released through a synchronizer into
       ``adc_clk``), sample FIFO,
       restorer, section states, stream and window counters, engine, carry,
       record builder, STATUS bits 1 and 2, DROP_COUNT, REFUSED_WRITES,
       pending commit, PENDING_TAG
     - staging and active configuration, records already handed over and
       their credits
     - 16 core cycles
   * - link transmitter soft reset
     - 8 x 64 link FIFO, reading side first, counting discarded records
     - record FIFO, readback holding register, a record already offered on
       the bus
     - 16 core cycles
   * - end of MBIST
     - all channel soft resets, link transmitter reset, record FIFO and
       arbiter, record credits
     - configuration, MBIST result
     - 16 core cycles

The lengths cover the synchronizers and handshakes that a reset must clear.
200 ns is five ``link_clk`` cycles, more than the two to three cycles of the
slowest clock that a reset synchronizer and a partner-reset synchronizer
need. 16 core cycles (139 ns) cover the channel reset's synchronizer into
``adc_clk`` (at most 60 ns) and the return of that side's state to the core
side (at most 26 ns). The channel soft reset also asserts the ``adc_clk``
side's reset synchronizer directly, so it takes hold while ``adc_clk`` is
stopped, and that side leaves reset two ``adc_clk`` edges after the clock
runs again. With the clock running the synchronized copy still holds the
reset until it falls, so the release is timed as before. Test mode masks
both paths. The link transmitter keeps its request until the link
side has finished its reset sequence, because that reset waits for a record
boundary.

A FIFO side whose partner domain is in reset neither accepts nor presents
data. Each side learns of its partner's reset through a ``sync_2ff``. The
link transmitter resets the reading side before the writing side to keep a
Gray pointer from jumping by more than one code inside a synchronizer.

The link FIFO's write and the ``in_ready`` toward the holding register are
both qualified by ``write_open``, which is high while the writing side runs
and the transmitter's soft reset input is low. No record is written in the
core cycle in which the reset request arrives, so a readback offered in that
cycle stays in the holding register and is sent after the reset. A record
already in the FIFO is discarded and counted.


Size
====

The planned size is about 81,000 cells, with a ceiling of 162,000 in the
limits of the level. It is derived from the unit table below: four channels
of about 18,600 cells each and about 6,600 cells of shared units (the link
transmitter 2,761, the link receiver 1,166, the record FIFO, arbiter, MBIST
controller, configuration registers and pads). The synthesis at
``TEMPLATE_LENGTH`` = 16 counted 81,062 cells, 13,905 of them registers (run
record r06), and the first synthesis at 32 counted 85,266 (run record r04).

The first estimate of about 32,000 cells (7,000 a channel and 4,000 shared)
was 2.5 times too small, and the difference lies in the channels. Each of the
shaper's two sections needs a 17 x 16 multiply, a 33-bit shift by up to 24
places, a 25-bit sum for the zero remainder and two 34-bit sums with
saturation inside two core cycles, which makes the shaper about 7,200 cells a
channel against about 1,500 expected. The engine takes 7,626 cells for its two lanes, the peak search
over two samples a cycle, the carry of two words a cycle and two template
copies.

.. list-table:: Cells of ``u_ch0`` at ``TEMPLATE_LENGTH`` = 16, run record r06
   :header-rows: 1
   :widths: 60 40

   * - Block
     - Cells
   * - ``subtraction_engine``
     - 7,626
   * - ``inverse_shaper``
     - 6,600
   * - ``channel_config``
     - 1,154
   * - ``channel_buffers``
     - 1,109
   * - ``baseline_restorer``
     - 615
   * - ``sample_fifo``
     - 530
   * - ``record_builder``
     - 514
   * - ``adc_capture``
     - 26
   * - stream counter, flash marks, reset synchronizers
     - 427
   * - channel
     - 18,601

The four channels take 18,579 to 18,668 cells each. Of the shared units the
link transmitter is the largest at 2,761 cells, followed by the link receiver
at 1,166. The standard cells cover 1.31 mm\ :sup:`2`.

``TEMPLATE_LENGTH`` is accepted from 16 to 48. It moves the size through the
template store, its staging registers and the carry buffer, and going from 32
to 16 saved 4,204 cells. The chip is built at 16, the lowest accepted value.

Revision B synthesizes to 81,286 cells and 1.31 mm\ :sup:`2` (run r30), 224
cells more than the first synthesis for the fixes, the REVISION register and
its metal options. The core side stays as first derived (Floorplan).
Revision C synthesizes to 90,669 cells, 15,234 of them registers, and
1.46 mm\ :sup:`2` (run r50). The clock gates of revision C left the count
near revision B's (81,091 cells in run r42). The datapath repairs add about
9,600 cells: the restorer's step remainder about 270 cells a channel, its
first-window acquisition about 790 cells and 149 registers a channel, and
its settled run with the step's sums side by side about 510 cells and 43
registers a channel, the sections' zero remainders about 600 cells a
channel and the engine's left neighbour and claimed set about 300 cells a
channel. The held core then starts at 56.2% utilization (Floorplan).


Floorplan
=========

The core is square at 53% starting utilization, counting cells and macros.
With 1.31 mm\ :sup:`2` of standard cells (Size) and 1.35 mm\ :sup:`2` of
SRAM (nine macros of 0.150 mm\ :sup:`2`), the core needs a side of
sqrt(2.66 mm\ :sup:`2` / 0.53) = 2,241.7 um. Rounded to a whole number of
30.24 um steps, which fit both the site width and the row height, the side is
2,237.76 um at 53.2%. The core ring takes 60 um and the pads 180 um, and 140
um are kept outside the pads for the bond pads and the seal ring. The die is
therefore 2,237.76 + 2 x 380 = 2,998 um square (run record r06), and a side
has 2,358 um between the corners for at most 22 pads, a pitch of 107.2 um. At
``TEMPLATE_LENGTH`` = 32 the same derivation gave a core of 2,298.24 um and a
die of 3,059 um (run record r04). Signals are routed on Metal1 to Metal5.
The core side is held at 2,237.76 um, since the next step would pass the
die-area goal. The floorplan stops when cells and SRAMs fill it past 3.5
points over 53%. Revision C with its datapath repairs starts it at 56.2%
(run r50), 1,462,760 um\ :sup:`2` of cells beside the SRAMs, about
15,600 um\ :sup:`2` short of that stop.

The channels lie in a 2 x 2 array of tiles. In each tile SRAM A lies at the
bottom with its pins facing up (MX) and SRAM B at the top with its pins
facing down (R0). The channel's logic fills the band between them, and the
64-bit buses run straight from the band to the pins. A channel band packed
only between its SRAMs would exceed 80% after scan, tree and repair.
The bands are therefore sized to hold their channel at no more than 60%.
The regions are given in core coordinates with the origin at the lower left.

.. list-table:: Regions
   :header-rows: 1
   :widths: 24 40 36

   * - Region
     - Place
     - Contents
   * - West and south bands
     - 70 um deep along the west and south core edges; the capture bands,
       the outer 50 um up to the SRAM halos
     - capture registers, sample FIFOs and the ``adc_clk`` tree beside their
       pads (Capture bands, below)
   * - Left SRAM column
     - x = 70 to 855 um
     - SRAM A and B of ``u_ch0`` (top) and ``u_ch1`` (bottom)
   * - Middle column
     - x = 855 to 1,292.76 um
     - channel logic, half to each side
   * - Right SRAM column
     - x = 1,292.76 to 2,077.76 um
     - SRAM A and B of ``u_ch3`` (top) and ``u_ch2`` (bottom)
   * - Bottom tiles
     - SRAM A at y = 70.0 um, SRAM B at y = 797.5 um
     - SRAM A, a 536.2 um band, SRAM B
   * - Top tiles
     - SRAM A at y = 1,028.9 um, SRAM B at y = 1,756.4 um
     - as the bottom tiles, with a 40 um routing channel below
   * - North strip
     - y = 1,947.76 to 2,237.76 um
     - record FIFO SRAM at the west end (y = 2,046.4 um, R0, pins down),
       ``record_arbiter``, ``config_regs``, ``timebase``,
       ``mbist_controller``, ``link_rx`` at the east end
   * - East column
     - x = 2,077.76 to 2,237.76 um
     - ``link_tx`` beside the output pads

Each band is (2,237.76 - 70 - 290 - 40 - 4 x 191.34) / 2 = 536.2 um tall,
which is what the core side leaves after the south band, the north strip, the
routing channel and four SRAM heights. With half of the middle column it is
785 + 219 = 1,004 um wide, or 0.54 mm\ :sup:`2`. Releases 1.0 to 1.2 had
60 um port bands and 541.2 um channel bands. After placement the four
channel bands hold 51.5% to 53.3% of their area against the limit of 60%, and
the whole core 58.5% (run record r06). With the spare groups they hold 52.0%
to 53.8%, and the core 58.9% (run record r18). The record SRAM lies under the slow
test and MBIST pins. The ``core_clk`` pad lies east of it, and the clock trunk
enters at the middle of the strip. ``u_ch3``'s samples travel up from the
south pads through one register stage. Rows between two back-to-back SRAMs
are left empty as routing channels, with soft placement blockages at their
mouths.

Global routing on Metal2 to Metal5 ends with no overflow. Usage is 16.1% and
the tightest cell of the routing grid reaches 105% of what detailed routing
can fill, in the middle column between the SRAM columns (run record r09).

Capture bands
-------------

From revision B the ADC capture lies beside its pads in one placement
region, ``capture_bands``, of two boxes: 50 um deep along the west edge up
to 40 um past the last ``adc0_data`` pad, and along the south edge up to
40 um past the last ``adc3_data`` pad. The region holds every register on
the ``adc_clk`` tree (the capture flops, the write sides of the four sample
FIFOs, the ``adc_clk`` reset synchronizers and the ``flash_gate``
synchronizer), the clock mux and inverters of that tree, the read-side
registers of the sample FIFOs, the gates whose outputs reach only these and
the gates fed only by them, such as the FIFOs' read multiplexers. The
channel's first register after its FIFO then carries each sample to the
channel's tile, one stage for the long way of ``u_ch0`` and ``u_ch3``.
No ``adc_clk`` register lies outside the bands, so none is listed apart.

The detailed placer treats a region as a fence, which no cell outside it
may enter. Every stage that inserts cells (scan stitching, the clock tree,
timing repair, the port delays of the ECO stage, spare groups and decap)
therefore adds the cells it placed inside the boxes to the region before
each legalization. The ``adc_clk`` tree is split at its clock mux, at the
corner of the two bands, into a west and a south branch, each built by the
tree builder, and the falling-edge inverter is copied for the south band.
The builder places its buffers at the middle of their loads and legalizes
them as cells of no region, so each tree cell and register left outside is
moved to the nearest place inside before it joins. Spare groups on the grid
lines inside the bands carry ``adc_clk`` flops where they lie within
200 um of the ADC registers (Spare cells).

The floorplan check (``flow/check_floorplan.py``) holds the placed layout,
and with ``--bands-only`` a layout after the clock tree, to this: the region
is a fence of two boxes, every ``adc_clk`` register and tree cell traced
from the pad lies inside, and each box holds its cells, spares, tree and
repair cells at no more than 60% (fill and decap left out). On the 1.2
layout it fails: no region, 704 registers and 182 tree cells outside.


Clock distribution
==================

Each clock pad drives a trunk at twice the minimum width and spacing up to
the first buffer level, then a balanced tree. ``core_clk`` enters at the
middle of the north strip and spreads as an H over the four tiles and the
strip. ``adc_clk`` runs along the west and south bands from its pad at the
south end of the west side. ``link_clk`` serves the north-east corner and
the east column. The falling-edge ADC capture branch is tapped at the clock
mux, ahead of the delay buffers of the rising-edge tree, because the input
pad falls later than it rises (Timing budgets). The ECO stage sets the
branch of each band against the mean of all ``adc_clk`` registers on the
routed layout (below). The branch's registers then lie within 0.05 ns of
that mean on average at both corners, and none lies more than 0.075 ns from
it. Registers that share an enable are gated by ``clock_gate``, whose test
enable is ``scan_en`` (Clock gating).

The router narrows a wire with a non-default rule to the minimum width for
about the last micron before each pin. After detailed routing, every such
taper on a trunk net is given the trunk rule again and the router's DRC
check is run around it. Where a neighbouring pin leaves no room (the
``A1`` pin beside ``A0`` of the clock mux, or a delay buffer placed beside
the trunk), the wire stays narrow only within 0.8 um of the pin's shape. The
own clock-tree check allows a narrow piece only within 1 um of a pin.

The SRAMs are clocked ahead of the registers. The advance A that their
paths need follows from the kit's data at each corner:

.. list-table:: SRAM clock advance
   :header-rows: 1
   :widths: 30 70

   * - Path
     - Bound on A
   * - Read, ``A_DOUT`` to its register
     - 8.696 - 0.26 - 6.9 (derated access) - 0.3 (setup and wire) + A >= 0,
       so any A >= 0 serves, and a larger A leaves more.
   * - Inputs, hold
     - The inputs need 0.85 ns to 1.0 ns of hold at slow against about
       0.35 ns of clock to output, and about 0.2 ns more than the clock to
       output at fast. With 0.1 ns kept, A >= 0.75 ns at slow and
       A >= 0.3 ns at fast.
   * - Inputs, setup
     - 8.696 - 0.26 - A - 0.4 (clock to output) - 1.5 (address and data
       logic and wire) - 0.3 (SRAM setup) >= 0, so A <= 6.2 ns.

The advance is therefore set between about 0.75 ns and 6 ns at slow, and
the clock-tree stage aims at 1.3 ns, which the tree's wire leaves at about
0.5 ns at fast. Every SRAM input keeps 0.1 ns of hold at both corners in
every mode (``make port-timing``, group ``sram_inputs``).

One clock step serves the SRAM advance and the scan test trees. In test
mode the root muxes put the ``adc_clk`` and ``link_clk`` trees behind
``core_clk``; their test inputs are fed from the ``core_clk`` pad by trees
of their own. The test clock reaches the muxes at the south-west and
north-east corners from the north-centre pad, and the ``adc_clk`` tree,
along the capture bands, is longer than the core tree less that way, so in
shift and capture the ``adc_clk`` registers lay behind the ``core_clk``
registers. The clock-tree stage therefore adds delay buffers at the root of
the ``core_clk`` register tree, ahead of every register and clock gate but
not of the SRAM and test roots, while the mean arrival of the ``adc_clk``
registers in shift comes nearer that of the ``core_clk`` registers at both
corners (10 stages in run r30). The same delay raises the SRAM advance,
which the SRAM root then takes back down to its aim, and the ``link_clk``
test root is delayed to follow. The bound is on the mean arrival of each
tree's rising-edge registers, SRAM pins and the falling-edge branch left
out: within 0.15 ns of the ``core_clk`` registers' at slow and fast, with
the sign-off's extraction, checked by ``make clock-tree``.

.. list-table:: Clock figures, own clock-tree and port checks on the sign-off's extraction
   :header-rows: 1
   :widths: 46 27 27

   * - Figure
     - Release 1.2 (r23 layout)
     - Revision B prototype (r30)
   * - SRAM advance at slow, fast
     - 1.090, 0.430 ns
     - 1.386, 0.629 ns
   * - Hold at the SRAM inputs at fast, slow (func, 5% OCV)
     - 0.049, 0.237 ns
     - 0.164, 0.295 ns
   * - ``adc_clk`` registers in shift from the ``core_clk`` registers, slow and fast
     - +0.403, +0.214 ns
     - -0.335, -0.070 ns
   * - ``link_clk`` registers in shift, slow and fast
     - +0.046, +0.006 ns
     - +0.158, +0.042 ns

The clock-tree stage judges the step on the placement's wire estimate,
which read the ``adc_clk`` registers in shift 0.2 ns later against the core
registers than the sign-off's extraction of the routed layout did (run
r30). It balances the falling-edge branch on the same estimate. On the
release 1.3 layout the south band's branch, whose first buffer the tree
builder had placed in the west band, lay about 0.17 ns later at slow
against the rising-edge registers on the extraction than on the estimate.
Its last register set the ``adc_clk`` port skew of 0.267 ns, against 0.055
ns in release 1.2.

The ECO stage therefore trims both on the routed, extracted layout
(``flow/clock_trim.tcl``). It times the slow corner with 12% more
capacitance and the fast corner with 12% less than the kit's rules give, as
the sign-off's corners do, and judges every offset at both. Each test root
first gains delay buffers, or loses buffers of its delay chain, by a step
that is measured on the same layout as the delay of a chain buffer into a
like one (0.131 ns at slow and 0.055 ns at fast on revision B). Once the new
wires are routed and extracted, the buffer that drives the test tree's first
net (``sg13g2_buf_2`` to ``sg13g2_buf_16``, up to 0.2 ns at slow) and up to
three chain buffers ahead of it (a few hundredths each) are sized, and the
sizes that leave the smaller of the larger offsets at the two corners are
kept. The inverter that heads the falling-edge branch of each band and the
repeater that it drives are sized in the same way against the mean of all
``adc_clk`` registers in ``func``. A sized cell moves the fast corner by
about a third as much as the slow one, so where a tree lies apart at the
two corners by different amounts, the sizing splits the difference. The
flow's extraction and the sign-off's still read a test tree's offset up to
0.05 ns apart on revision B, which the trim leaves room for by aiming at
zero.

.. list-table:: Clock trim on revision B, own clock-tree and port checks and sign-off on the sign-off's extraction
   :header-rows: 1
   :widths: 46 27 27

   * - Figure
     - Release 1.3 (r39, fixed steps)
     - Measured step and sizing
   * - ``adc_clk`` registers in shift, slow / fast
     - +0.124 / +0.090 ns
     - +0.004 / +0.083 ns
   * - ``link_clk`` registers in shift, slow / fast
     - -0.106 / -0.068 ns
     - -0.048 / -0.050 ns
   * - Falling-edge registers from the ``adc_clk`` register mean, slow / fast (sign-off)
     - +0.137 / -0.004 ns
     - -0.010 / -0.048 ns
   * - ``adc_clk`` port skew, slow / typical / fast (sign-off)
     - 0.267 / 0.142 / 0.061 ns
     - 0.136 / 0.090 / 0.071 ns
   * - Least ADC group hold and setup in ``func`` and ``mbist``
     - 0.622 / 3.401 ns
     - 0.599 / 3.191 ns
   * - Hold in capture at fast (sign-off)
     - +0.069 ns
     - +0.082 ns

After the trim the ``adc_clk`` port skew is set by the spread of the
rising-edge tree along the south band (``u_ch3`` at 0.136 ns early at
slow), and at fast by a falling-edge register of ``u_ch2`` at 0.071 ns.

The release 1.2 figures
of the SRAM advance, 0.67 ns at slow and 0.29 ns at fast in its documents,
came from the check's own extraction with the platform's rules; the
sign-off's extraction reads 1.09 ns and 0.43 ns on the same layout, and the
check now reads the sign-off's.

Clock gating
============

Revision C clocks every register bank that does not load in every cycle
through a clock gate. The gates are instances of ``clock_gate``, a wrapper
of the kit's latch-based gate with a test enable (``sg13g2_slgcp_1``), in
the RTL, and synthesis infers none. A bank's gate opens in the cycles in
which the bank is used, not only where it loads today: a shaper stage on
its sample strobe, a FIFO word on its own write, an MBIST collar's
registers on BIST activity and a read check's registers on its reads.

Every gate also opens while the reset of its bank is active, and on every
flush, clear, load and completion term of the bank. Two cases make this
necessary (Atrium-PUD Design Review, row P14-1). When a reset synchronizer
starts low, its reset is low from time zero and never falls, so an
asynchronous reset takes effect in simulation only at a clock edge. A
synchronous clear, such as the record FIFO's pointer flush at the end of
MBIST or the FR-1 load in the first cycle of a channel reset, needs a clock
edge as well. Where a gate's enable is wider than its bank's load
condition, the bank keeps its own load condition, so every register takes
exactly the values it took without the gate.

The test enable of every gate is ``scan_en``. In shift every gate is open,
so the chains shift through every flop. In capture ``scan_en`` is low and
each gate follows its functional enable, so the enable logic is exercised
and a fault in it is seen by the capture. A gate held open by
``test_mode`` would leave that logic unexercised in capture.

A bank without a gate must load in every cycle or nearly so, be a
synchronizer stage, or be too narrow to pay for a gate. Each such bank
stands in the table below with its reason, and ``make clock-gating``
fails on a bank of the synthesized netlist that has no gate and no row,
or on a row whose flop count differs.

.. list-table:: Registers without a clock gate
   :header-rows: 1
   :widths: 44 8 12 36

   * - Bank
     - Flops
     - Class
     - Reason
   * - ``u_core.u_*_rst.stages``
     - 6
     - synchronizer
     - reset synchronizer of each clock root
   * - ``u_core.u_ch*.u_*_reset.stages``
     - 16
     - synchronizer
     - channel reset synchronizers of ``core_clk`` and ``adc_clk``
   * - ``u_core.u_ch*.u_soft_reset_sync.*``
     - 8
     - synchronizer
     - soft reset into ``adc_clk``
   * - ``u_core.u_ch*.u_overflow_sync.*``
     - 8
     - synchronizer
     - FIFO overflow flag into ``core_clk``
   * - ``u_core.u_ch*.u_fifo.u_*.*``
     - 80
     - synchronizer
     - sample FIFO pointer and running flag synchronizers
   * - ``u_core.u_link_rx.u_op_fifo.u_*_sync.*``
     - 20
     - synchronizer
     - operation FIFO pointer and running flag synchronizers
   * - ``u_core.u_link_tx.u_fifo.u_*_sync.*``
     - 20
     - synchronizer
     - record FIFO pointer and running flag synchronizers
   * - ``u_core.u_link_tx.u_ack_sync.*``
     - 2
     - synchronizer
     - soft reset acknowledge into ``core_clk``
   * - ``u_core.u_link_tx.u_request_sync.*``
     - 2
     - synchronizer
     - soft reset request into ``link_clk``
   * - ``u_core.u_mbist.u_start_sync.*``
     - 2
     - synchronizer
     - ``mbist_start`` pin
   * - ``u_core.u_timebase.u_flash_sync.*``
     - 2
     - synchronizer
     - ``flash_gate`` pin
   * - ``u_core.u_ch*.u_capture.*_rise``
     - 60
     - every cycle
     - capture of each ``adc_clk`` edge, and the flash bit
   * - ``u_core.u_ch*.u_capture.high_fall``
     - 28
     - every cycle
     - falling-edge capture of each sample
   * - ``u_core.u_ch*.u_capture.started``
     - 12
     - narrow
     - three flops a channel
   * - ``u_core.u_ch*.u_fifo.wr_*``
     - 36
     - every cycle
     - write pointer, one push each ``adc_clk`` cycle
   * - ``u_core.u_ch*.u_fifo.overflow``
     - 4
     - narrow
     - one flop a channel
   * - ``u_core.u_ch*.u_fifo.spacing``
     - 4
     - narrow
     - one flop a channel
   * - ``u_core.u_ch*.u_fifo.rd_running``
     - 4
     - narrow
     - one flop a channel
   * - ``u_core.u_ch*.stream_*``
     - 8
     - narrow
     - sample strobes, one flop each a channel
   * - ``u_core.u_ch*.overflow_seen``
     - 4
     - narrow
     - one flop a channel
   * - ``u_core.u_ch*.u_restorer.*``
     - 8
     - narrow
     - output strobe and tracking flag, one flop each
   * - ``u_core.u_ch*.u_shaper.window_flight``
     - 12
     - every cycle
     - window flag pipeline, three flops
   * - ``u_core.u_ch*.u_shaper.saturated_delay``
     - 12
     - every cycle
     - saturation flag pipeline, three flops
   * - ``u_core.u_ch*.u_shaper.u_section*``
     - 24
     - narrow
     - stage strobes of each section, one flop each
   * - ``u_core.u_ch*.u_buffers.b_pin_addr``
     - 36
     - most cycles
     - SRAM B address, loads in 0.76 of the cycles
   * - ``u_core.u_ch*.u_buffers.?_?en``
     - 24
     - narrow
     - SRAM enable strobes, one flop each
   * - ``u_core.u_ch*.u_buffers.?_capture``
     - 8
     - narrow
     - read capture strobes, the read gates' own enables
   * - ``u_core.u_ch*.u_buffers.write_pending``
     - 4
     - narrow
     - one flop a channel
   * - ``u_core.u_ch*.u_engine.step``
     - 28
     - every cycle
     - pass step counter, running in 0.99 of the cycles
   * - ``u_core.u_ch*.u_engine.residual_*``
     - 128
     - most cycles
     - residual words, loaded in 0.87 of the cycles
   * - ``u_core.u_ch*.u_engine.u_peak.previous_high``
     - 64
     - most cycles
     - search history, loaded in 0.87 of the cycles
   * - ``u_core.u_ch*.u_engine.u_peak.previous_low``
     - 64
     - most cycles
     - search history, loaded in 0.87 of the cycles
   * - ``u_core.u_ch*.u_engine.u_peak.previous_*e``
     - 8
     - narrow
     - search flags, one flop each
   * - ``u_core.u_ch*.u_engine.*position``
     - 80
     - most cycles
     - template positions, loaded in 0.73 of the cycles
   * - ``u_core.u_ch*.u_engine.region_delay``
     - 8
     - every cycle
     - two-flop delay of the pass region
   * - ``u_core.u_ch*.u_engine.*_saturated``
     - 8
     - narrow
     - saturation flags, one flop each
   * - ``u_core.u_ch*.u_engine.use_template``
     - 4
     - narrow
     - one flop a channel
   * - ``u_core.u_ch*.u_engine.record_valid``
     - 4
     - narrow
     - one flop a channel
   * - ``u_core.u_ch*.u_engine.lookahead_ready``
     - 4
     - narrow
     - one flop a channel
   * - ``u_core.u_ch*.u_engine.carry_cleared``
     - 4
     - narrow
     - one flop a channel
   * - ``u_core.u_ch*.u_engine.in_engine``
     - 8
     - narrow
     - two flops a channel on the channel reset, where no shared gate is
   * - ``u_core.u_ch*.u_engine.u_lane_*.product_live``
     - 8
     - narrow
     - the product gate's own history, one flop a lane
   * - ``u_core.u_ch*.u_config.*_pending``
     - 8
     - narrow
     - switch flags, one flop each
   * - ``u_core.u_ch*.u_records.rec_valid``
     - 4
     - narrow
     - one flop a channel
   * - ``u_core.u_config.readback_valid``
     - 1
     - narrow
     - one flop
   * - ``u_core.u_arbiter.*``
     - 4
     - narrow
     - grant and output flags, four flops in all
   * - ``u_core.u_records.credit_return``
     - 4
     - every cycle
     - credit pulses, loaded each cycle
   * - ``u_core.u_records.*_valid``
     - 2
     - narrow
     - valid flags of the record FIFO, one flop each
   * - ``u_core.u_records.sram_*``
     - 2
     - narrow
     - SRAM request flags of the record FIFO, one flop each
   * - ``u_core.u_records.request_read``
     - 1
     - narrow
     - one flop
   * - ``u_core.u_records.dout_pending``
     - 1
     - narrow
     - one flop
   * - ``u_core.u_link_rx.byte_data``
     - 8
     - every cycle
     - link input register, samples the pins each ``link_clk`` cycle
   * - ``u_core.u_link_rx.*_valid``
     - 2
     - narrow
     - byte and operation strobes, one flop each
   * - ``u_core.u_link_rx.u_op_fifo.*_alive``
     - 2
     - narrow
     - running flag, one flop each side
   * - ``u_core.u_link_tx.out_*``
     - 17
     - every cycle
     - link output register and valid, loaded each ``link_clk`` cycle while the link streams
   * - ``u_core.u_link_tx.next_beat``
     - 2
     - every cycle
     - beat counter of the streaming link
   * - ``u_core.u_link_tx.u_fifo.*_alive``
     - 2
     - narrow
     - running flag, one flop each side
   * - ``u_core.u_mbist.start_previous``
     - 1
     - every cycle
     - edge detector behind the start synchronizer

Plan
----

The plan sizes the saving bank by bank from the power report of revision
B (run record r40): the sign-off's per-instance power at flash burst,
111.48 mW, with each bank's load share from the workload, the share of
its clock's edges in the flash-burst window at which its value changes.
On revision B an ungated flop draws 4.61 uW on average, and a gated flop
0.2 uW plus 7.43 uW times its load share (fitted over its 181 gated
banks). A flop moved behind a gate is estimated at that figure, with the
gate opening exactly where the bank changes, and the leaf buffers that
clock it, about 0.95 uW a flop on revision B, are taken to run only in
those cycles. A new gate draws about 2.2 uW. The estimate is optimistic
where a bank's gate must open in more cycles than those in which it
changes.

.. list-table:: Saving planned by unit (channels together), from run r40
   :header-rows: 1
   :widths: 40 12 14 12 12

   * - Unit
     - Flops to gate
     - Power now (mW)
     - Load share
     - Saving (mW)
   * - engines (``u_engine``)
     - 2,448
     - 11.39
     - 0.050
     - 12.2
   * - shapers (``u_shaper``)
     - 1,444
     - 7.44
     - 0.222
     - 5.8
   * - buffers and MBIST collars (``u_buffers``)
     - 884
     - 4.23
     - 0.169
     - 3.6
   * - link transmitter (``u_link_tx``)
     - 569
     - 2.38
     - 0.011
     - 2.8
   * - channel configuration (``u_config`` of each channel)
     - 328
     - 1.62
     - 0.000
     - 1.9
   * - stream and flash registers of each channel
     - 344
     - 1.71
     - 0.191
     - 1.4
   * - record builders (``u_records`` of each channel)
     - 256
     - 1.10
     - 0.014
     - 1.3
   * - record FIFO (``u_records``)
     - 243
     - 1.07
     - 0.055
     - 1.1
   * - configuration registers (``u_config``)
     - 187
     - 0.92
     - 0.000
     - 1.1
   * - restorers (``u_restorer``)
     - 240
     - 1.26
     - 0.273
     - 0.9
   * - link receiver (``u_link_rx``)
     - 300
     - 0.36
     - 0.000
     - 0.6
   * - sample FIFO words (``u_fifo.slots``, ``adc_clk``)
     - 480
     - 0.93
     - 0.125
     - 0.9
   * - arbiter, MBIST controller, sample FIFO pointers, capture control
     - 152
     - 0.70
     - 0.115
     - 0.7
   * - all
     - 7,875
     - 35.1
     -
     - 34.2

The sample FIFO words appear in the report as one bank of eight words a
channel, which loads at every ``adc_clk`` edge; each word alone loads once
in eight and is gated on its own write, at 0.435 times the cost of a
``core_clk`` flop. The largest savings by bank:

.. list-table:: Largest planned savings by bank (channels together), from run r40
   :header-rows: 1
   :widths: 52 12 12 12

   * - Bank
     - Flops
     - Load share
     - Saving (mW)
   * - ``u_link_tx.u_fifo.storage``
     - 512
     - 0.007
     - 2.56
   * - ``u_ch*.u_engine.gains``
     - 256
     - 0.000
     - 1.46
   * - ``u_ch*.u_engine.lookahead``
     - 256
     - 0.007
     - 1.29
   * - ``u_ch*.u_records.rec_data``
     - 256
     - 0.014
     - 1.27
   * - ``u_ch*.u_engine.u_peak.lookahead_best``
     - 228
     - 0.004
     - 1.18
   * - ``u_ch*.u_buffers.u_deconv_bist.dout_q``
     - 256
     - 0.115
     - 1.13
   * - ``u_ch*.u_engine.u_peak.best``
     - 228
     - 0.041
     - 1.07
   * - ``u_ch*.u_shaper.second_set_used``, ``second_set_taken``
     - 336
     - 0.000
     - 1.92
   * - ``u_ch*.u_buffers.u_residual_bist.dout_q``
     - 256
     - 0.326
     - 0.78
   * - ``u_ch*.u_shaper.u_section1.remainder``
     - 96
     - 0.000
     - 0.56
   * - ``u_ch*.flash_last``, ``flash_previous``
     - 192
     - 0.000
     - 1.10
   * - ``u_ch*.u_restorer.baseline``
     - 88
     - 0.000
     - 0.51
   * - ``u_ch*.u_engine.u_lane_high.product``
     - 104
     - 0.131
     - 0.50
   * - ``u_link_rx.u_op_fifo.storage``
     - 232
     - 0.000
     - 0.43

These banks give 15.8 mW of the 34.2 mW, and the other banks the rest. The
goal of revision C is a flash-burst power at least 15% below release 1.3's
111.48 mW, at most 94.7 mW at the typical corner on the same window, a
saving of 16.8 mW. The plan leaves room for gates that must open more
often than their banks change and for the clock tree that the gates
reshape.


Power
=====

TopMetal1 and TopMetal2 carry the core grid and ring, with Metal5 straps
added over the SRAMs to reach their Metal4 supply pins. Six VDD and six VSS
pads feed the ring from all four sides.

Flash-burst power is the power with all engines running passes back to back
at the pass limit and the link streaming without a gap. The requirement is a
static IR drop under 2% per rail at 1.25 times that power. Static drop scales
with current, and the limit becomes 2% / 1.25 = 1.6% at the workload's
flash-burst power. This holds only if the workload's power window is a
flash burst. The window therefore covers a stretch in which all engines are
at the pass limit and the link has no idle cycle. Supply current density
must stay under half the technology LEF's DC limit at 1.25 times flash-burst
power, that is under 40% of the limit at the workload's power. A project script
reads it from the sign-off current files.

TopMetal2 lines wider than 5 um keep 5 um from any TopMetal2 line running
beside them for over 50 um (the kit's TM2.bR). This applies to the straps and
the ring as well and is measured on the final layout.

The workload run of the testbench (``+test=workload``) overloads all four
channels, so every engine runs passes back to back at the pass limit, and
holds ``link_out_ready`` high while the link streams one record every 4.000
link cycles. It prints the start and end of that stretch, 39.6 us and
98.5 us, and the sign-off power analysis takes its activity over exactly
this window. On revision C the power there is 65.4 mW at the typical corner
as signed off, 81.9 mW with the SRAMs' accesses counted jointly (Power by
unit and kind), against 111.5 mW and 127.5 mW on revision B. The static drop
is 0.240% on the worse rail against the 1.6% limit, and the worst supply
wire carries 0.432 of half its DC limit at 1.25 times that power, a
``Metal1`` ``VDD`` rail of the top rows beside the ``core_clk`` pad (run
record r42). At the jointly counted power they are 0.280% and 0.449.


Decoupling
----------

The core rows carry decap cells (``sg13g2_decap_8`` and ``sg13g2_decap_4``)
in the space that placement leaves. At flash-burst power the logic switches
about P / (V\ :sup:`2` f) = 109.3 mW / (1.2 V\ :sup:`2` x 115 MHz) = 0.66 nF
a cycle. Holding the droop of one cycle's charge to 10% of the supply from
on-chip capacitance alone would take ten times that, 6.6 nF. The
non-switching nodes of the logic supply part of it, and the free rows set
the rest, so the decap fills the rows as far as the share kept for hold
repair allows.

The cells are inserted once, after global routing and ahead of the first
detailed route, so that every later route wires around them. Decap placed
beside routed Metal1 breaks the kit's rule M1.b. Each free gap of a row keeps
a quarter of its sites, split between its two ends, so that every band
keeps at least a quarter of its free sites for the hold buffers of the ECO
stage, and decap fills the rest of the gap. Fill cells close what is left.
The kit's decap cells are spacer cells like the fill cells, so the ECO stage
removes the fill cells by name and the decap stays in place. Their
capacitance comes from an AC simulation of the kit's cell netlists at 1.2 V
and the typical corner (``flow/decap_capacitance.py``): 35.9 fF for
``sg13g2_decap_8`` and 17.9 fF for ``sg13g2_decap_4``.

The final layout holds 89,750 decap cells on 1.049 mm\ :sup:`2` with
2.92 nF, 4.4 times the switched capacitance of a cycle, and 34.9% of the free
sites stay for hold repair and fill (run record r18). The ECO stage placed
383 hold buffers in the sites kept free. The sign-off analyses
only static drop, which decap does not change, so the droop of a cycle is
estimated (Supply droop) and not simulated.

Decap goes first where the charge is drawn. An SRAM draws its access charge
at the column periphery along its pin edge, so each free gap in the 60 um
strip before an SRAM's pin edge, past its halo, and in the rows within
60 um of an SRAM B on every side (``busy_srams`` in ``flow/settings.tcl``)
keeps a tenth of its sites for the hold buffers of the SRAM inputs. The
capture bands keep a quarter for the ECO stage's port delays, and the other
gaps keep 0.289, so that a quarter of all free sites stays for hold repair.
Global placement holds the strips before the SRAM B pin edges to 40% cells
with partial placement blockages, which are removed before legalization,
since the detailed placer treats a partial blockage as a full one. On
revision C the strips hold 680 pF of the chip's 2.78 nF (run record r42).


Supply droop
------------

The droop of a cycle may take at most 5% of VDD in any core tile. A supply
droop slows the cells by about twice its share of the supply: between the
kit's slow libraries at 1.08 V and 1.35 V the delay changes by 1.4 to 1.9
times the relative change of the supply. A droop of 5% held for a whole
8.696 ns cycle then costs at most 1.9 x 0.05 x 8.696 ns = 0.83 ns. With the
0.43% of static drop at 1.25 times the flash-burst power (0.07 ns) this stays
within the 1.011 ns of setup slack that the slow corner left in func mode on
revision A (run record r18), and within the 1.111 ns of revision B (r33).

``make droop`` (``signoff/droop.py``) estimates the droop from the sign-off
run's power and activity and the layout. The core is cut into 8 x 8 tiles of
279.7 um, the pitch of the spare groups. The estimate takes these steps:

* The mean charge of a cycle in a tile is the instances' internal and
  switching power over the flash-burst window times the ``core_clk`` period,
  divided by VDD.
* The busiest cycle adds 3.6 standard deviations to that mean, which is one
  cycle in the window's 6,773. An instance is taken to draw its charge in a
  cycle with the chance that its output toggles, and an SRAM with the share
  of time its ``A_MEN`` is high. A register's internal charge counts in every
  cycle. Instances are taken to switch in groups of 16, the width of a
  sample.
* An SRAM draws its charge in a 20 um strip before its pin edge, where its
  column periphery lies.
* The capacitance of a tile is its decap (``decap_cells`` in
  ``flow/settings.tcl``) and its quiet nodes: the load of each output that
  does not toggle in the cycle, counted for the share of time it is high.
  The load of a toggling output comes from its switching power, P = C V\
  :sup:`2` D / 2, and that of a quiet output from the median of its cell
  type. An SRAM is given the same capacitance per area as the cells
  (0.217 fF/um\ :sup:`2`) where its charge is drawn.
* The droop is the busiest cycle's charge over that capacitance.

The estimate leaves out the package and grid inductance, and so every charge
that the pads could deliver within the cycle. It also leaves out the timing of
the charge within the cycle, the charge shared between neighbouring tiles,
the cells' junction and well capacitance and the SRAMs' real capacitance.
It is an upper bound for a tile with enough cells to average, and a coarse
one.

At release 1.2 (run record r27) the chip draws 0.726 nC in a mean cycle
against 2.92 nF of decap and 0.78 nF of quiet nodes, 16% of VDD over the
whole core. The 60 tiles with a load range from 0.7% to 69%, and 56 exceed
the budget. The worst lie before the ``u_residual`` SRAMs of ``u_ch0`` and
``u_ch3`` (50% to 69%), where each SRAM draws 43 pC an access and the tiles
hold little decap. The tiles before those of ``u_ch1`` and ``u_ch2`` reach
29% to 35%.

Revision B (run record r34, on the layout and sign-off run of r33) draws
0.733 nC in a mean cycle against 2.89 nF of decap and 0.80 nF of quiet
nodes; 58 of 64 tiles exceed the budget, worst 69.3%. The report adds
three figures that no placement of decap changes:

* the whole core taken as one tile, as if the grid shared every tile's
  charge at once: 0.751 nC in the busiest cycle against 3.68 nF, 17.0%;
* every fill site of the final layout (0.554 mm\ :sup:`2`) taken by
  ``sg13g2_decap_8`` as well, and the hold reserve with it: 5.25 nF, 11.9%;
* every row site decap and no logic at all (3.29 mm\ :sup:`2`): 9.30 nF,
  6.7%.

The budget would need 12.5 nF on the chip, more than the core's rows can
hold in the fixed outline of 2,998 um (section Floorplan). Under this
estimate, which lets the pads deliver no more than the mean current within
a cycle, no layout of this design within the outline meets 5%: the budget
is met only where the package and board deliver about 71% of a busy cycle's
charge through the pads within the same cycle, and the integration notes
state that as the chip's need (Atrium-PUD Integration, section Supplies).
The check fails and stays in ``make own-checks`` as a listed miss. With the
charges scaled by 0.05 (``DROOP_OPTIONS=--charge-scale 0.05``) it passes,
worst 3.46%, so the pass path of the script is seen too.

Revision C draws 0.40 nC in a mean cycle, about half of revision B's. On
its first layout (run record r41) 54 tiles exceed the budget, worst 56.0%
before the SRAM B of channel 0, and the whole core as one tile reaches
9.5%. With the decap strips and their blockages (r42) the tiles before the
SRAM B pin edges fall to 22% to 26%, but the south edge rises: tile 1,0,
between channel 1's SRAM A and the south capture band, reaches 66.3% with
one decap cell left among 279 buffers of the clock trees, hold repair and
port delays, and tile 5,0 57.7%. The whole core stays at 9.7%. Every fill
site taken by decap would give 6.8% and every row site 3.8%, so under this
estimate no layout with the logic in place meets 5% either.

Power by unit and kind
----------------------

At flash burst the registers and their clock tree draw 68 mW, two thirds of
the core's power as signed off, and the SRAMs draw 36 mW once their accesses
are counted together. The figures of this section are those of the release
layout of revision B (run record r40), split from the sign-off run's
per-instance power at the typical corner over the workload's power window.

``make power-report`` produces them in three steps, with ``SIGNOFF_DIR``,
``LAYOUT_DIR`` and ``SYNTH_DIR`` naming the build:

* The workload run of the testbench is repeated with a probe bound into
  ``atrium`` (``tests/bench/power_probe.sv``, written from the synthesized
  netlist by ``tests/bench/power_probe.py``). Over the testbench's own
  window, from ``burst_start`` to ``burst_end``, it counts the clock edges at
  which each register bank changes its value, the edges at which each
  ``clock_gate`` has ``en`` high, and the state of ``A_MEN``, ``A_WEN`` and
  ``A_REN`` at every clock edge of each SRAM. A bank is a register of the
  RTL, named as synthesis names its flops, and its load share is its count
  over the edges of its clock root in the window.
* ``signoff/power_report.py`` places every instance of the sign-off's table
  in one unit and one kind. A hierarchical name gives the unit. A cell added
  by synthesis or the layout goes to the unit whose cells it feeds, nearest
  first, and otherwise to the unit that feeds it. A register counts as gated
  when its clock pin leads back through buffers and inverters to a clock
  gate. The script fails on an input that it cannot read whole and on an
  instance, bank or SRAM that one input leaves out.
* ``signoff/power_grid.tcl`` solves each rail at the sign-off's instance
  powers and again with the SRAMs corrected, fed at the points of
  ``signoff/sources.toml``, and ``signoff/current_density.py`` judges each
  solution with the command line of ``make em``. OpenROAD solves the grid
  from the DEF, because the router's own solver joins the cells to the grid
  at the rail vias and leaves the Metal1 rails without current. At the
  sign-off's power the script reproduces the sign-off's solution within
  0.01 mV and the same worst wire.

The SRAM's typical Liberty charges ``A_CLK`` by state, with one
``internal_power`` group for each combination of ``A_MEN``, ``A_WEN`` and
``A_REN``. A write costs 80.0 pJ, a read 68.9 pJ, both together 91.4 pJ, and
a state with ``A_MEN`` low at most 2.13 pJ. The sign-off's power analysis
takes the duty of each pin alone. For SRAM A (``A_MEN`` 0.231, ``A_REN``
0.122, ``A_WEN`` 0.109) it finds an access on 5% of the edges, where the
testbench makes one on 23.1%. The report prices each clock pin from the
counted states and replaces the clock-pin part of the sign-off's row with
that figure. The clock-pin part is recomputed from the sign-off's own
duties (19.13 of the nine SRAMs' 20.15 mW), and the other pins, the
switching power and the leakage stay as signed off.

.. list-table:: Flash-burst power by kind, revision B
   :header-rows: 1
   :widths: 46 18 18 18

   * - Kind
     - Instances
     - mW
     - Share
   * - Registers without a clock gate
     - 9,282
     - 42.83
     - 38.4%
   * - Registers behind a clock gate
     - 4,624
     - 3.32
     - 3.0%
   * - Clock tree (buffers, inverters, clock muxes)
     - 2,632
     - 21.48
     - 19.3%
   * - Clock gates
     - 145
     - 0.31
     - 0.3%
   * - Other logic, lockup latches and ties
     - 80,504
     - 12.57
     - 11.3%
   * - SRAMs, as signed off
     - 9
     - 20.15
     - 18.1%
   * - Pads
     - 85
     - 10.19
     - 9.1%
   * - Spare cells
     - 1,152
     - 0.56
     - 0.5%
   * - Decap, fill, antenna diodes, pad ring
     - 214,614
     - 0.06
     - 0.1%
   * - Chip, as signed off
     - 313,047
     - 111.48
     - 100%
   * - Chip, SRAMs counted jointly
     -
     - 127.48
     -

.. list-table:: Flash-burst power by unit in mW, the four channels added up
   :header-rows: 1
   :widths: 34 13 13 13 13 14

   * - Unit
     - Total
     - Registers
     - Clock tree
     - Logic and gates
     - SRAMs
   * - ``u_ch*.u_buffers``
     - 32.59 (47.78)
     - 7.84
     - 3.91
     - 0.82
     - 20.02 (35.21)
   * - ``u_ch*.u_engine``
     - 23.67
     - 15.21
     - 6.12
     - 2.34
     - 0
   * - ``u_ch*.u_shaper``
     - 20.14
     - 9.40
     - 3.21
     - 7.53
     - 0
   * - ``u_ch*.u_fifo``
     - 3.92
     - 1.56
     - 1.96
     - 0.40
     - 0
   * - ``u_link_tx``
     - 3.62
     - 2.48
     - 1.07
     - 0.07
     - 0
   * - ``u_ch*.u_config``
     - 3.37
     - 1.69
     - 1.48
     - 0.20
     - 0
   * - ``u_ch*`` outside its units
     - 2.88
     - 1.82
     - 0.68
     - 0.38
     - 0
   * - ``u_ch*.u_restorer``
     - 2.12
     - 1.32
     - 0.43
     - 0.36
     - 0
   * - ``u_records``
     - 1.91 (2.73)
     - 1.24
     - 0.51
     - 0.04
     - 0.12 (0.95)
   * - ``u_ch*.u_capture``
     - 1.57
     - 0.34
     - 0.55
     - 0.67
     - 0
   * - ``u_ch*.u_records``
     - 1.53
     - 1.12
     - 0.39
     - 0.02
     - 0
   * - ``u_config``
     - 1.25
     - 0.94
     - 0.31
     - 0.00
     - 0
   * - ``u_link_rx``
     - 0.74
     - 0.44
     - 0.28
     - 0.02
     - 0
   * - ``u_arbiter``
     - 0.48
     - 0.30
     - 0.16
     - 0.02
     - 0
   * - ``u_mbist``
     - 0.35
     - 0.27
     - 0.08
     - 0.00
     - 0
   * - Clock muxes, reset synchronizers, ``u_timebase``, ``u_core`` itself
     - 0.50
     - 0.16
     - 0.33
     - 0.01
     - 0

Units are those under ``u_core``, and the figures in parentheses count the
SRAMs jointly. The pads (10.19 mW), the spare cells (0.56 mW) and the decap
(0.06 mW) belong to no unit. Of the 13,906 register flops 33.3% sit behind a
clock gate. An ungated flop draws 4.61 uW on average and a gated one 0.72
uW, which a fit over the 181 gated banks gives as 0.20 uW plus 7.43 uW times
the bank's load share. Ungated banks that load on fewer than 1% of their
edges hold 4,322 flops and draw 19.3 mW, and their clock pins draw most of
it. A bank that is written one word at a time, such as the sample FIFO's
``slots``, changes at nearly every edge, so its load share overstates that
of each flop.

.. list-table:: SRAM power at flash burst, over 6,772 core edges
   :header-rows: 1
   :widths: 34 13 13 20 20

   * - SRAM
     - Writes
     - Reads
     - Signed off (mW)
     - Counted jointly (mW)
   * - ``u_deconv``, each channel
     - 736
     - 828
     - 0.49
     - 2.02
   * - ``u_residual``, each channel
     - 2,944
     - 2,209
     - 4.51
     - 6.79
   * - ``u_records.u_fifo_ram``
     - 368
     - 367
     - 0.12
     - 0.95
   * - All nine
     -
     -
     - 20.15
     - 36.15

.. list-table:: Static drop and supply current density at both powers
   :header-rows: 1
   :widths: 28 12 12 12 12 12 12

   * - Power
     - Core (mW)
     - VDD (mV)
     - VSS (mV)
     - Worst
     - At 1.25 x
     - Density
   * - As signed off
     - 101.28
     - 4.229
     - 4.202
     - 0.352%
     - 0.441%
     - 0.590
   * - SRAMs counted jointly
     - 117.29
     - 4.740
     - 4.615
     - 0.395%
     - 0.494%
     - 0.607

The density is that of the worst supply wire at 1.25 times the power as a
share of half the technology LEF's DC limit. Both powers meet the limits of
this section (2% of drop and 1.0 of density at 1.25 times the power). The
worst wire is the ``VSS`` Metal1 rail at (2236, 427), below SRAM A of
``u_ch2``, at both powers. The SRAMs draw their current through their
Metal4 pins and the Metal5 straps and not through the rails, so the density
rises by 3% where the drop rises by 12%. The droop estimate of section
Supply droop still takes the SRAMs' signed-off power.


Test
====

Scan replaces every flop, in eight chains balanced by length and stitched by
location. Chain k enters on ``link_in_data[k]`` and leaves on
``link_out_data[k]`` (Atrium-PUD Interface, section Test and MBIST pins).
The shift clock is ``core_clk`` at 20 MHz, and the clock muxes put the
``adc_clk`` and ``link_clk`` domains onto it. Clock gates have their test
enable on ``scan_en``, so every gate is open in shift and follows its
functional enable in capture, and the reset synchronizers are bypassed.

* Where a chain passes from one clock tree to another it gets a lockup latch,
  except in front of a falling-edge flop, where the half cycle covers the
  skew.
* A segment that ends on a lockup latch ends on a flop whose reset is tied
  inactive, so that no reset reaches a lockup latch through a clear arc and
  no latch lies on a path that crosses between the clocks.
* Falling-edge flops head their chain segment.
* No chain ends on the first stage of a synchronizer.
* ``scan_en`` is distributed by a buffer tree.

On revision C the chains hold 1,920 or 1,921 flops each, the 128 spare
flops among them, with seven lockup latches, one on every chain but chain 2
(``sg13g2_dllrq_1``, reset tied inactive), named ``scan_lockup_*`` (run
record r50). Revision B's chains
held 1,754 or 1,755 flops with six lockup latches, and its chains 3 to 7
began with falling-edge capture flops (run record r38). Revision A had nine
lockup latches, and falling-edge flops at the head of chains 2 to 7 (run
record r18). The first stage of every synchronizer is stitched directly
ahead of its second stage. The chain order is written to
``build/pnr/scan_chains.txt``. A scan shift
simulation through all eight chains on the routed netlist (``make
scan-shift``) passes a 96-bit pattern through each.


Spare cells
===========

The chip carries spare cells so that a logic fix found after tapeout can be
made on the metal layers alone. They lie in 64 groups, one at each point of
an 8 x 8 grid over the core, about 300 um apart. The outer grid lines run
through the west and south port bands, the east column and the north strip.
A point that falls on an SRAM, its halo or a routing channel moves to the
nearest free row, and a point within 150 um of another group is dropped.
Every placed cell then lies within 155 um of a group along each axis and
within 215 um in a straight line, and the floorplan check holds the straight
reach to 225 um. A sixth of the cells (15,529) lie more than 150 um from a
group in a straight line, near the diagonals of the grid.

.. list-table:: Cells of one spare group
   :header-rows: 1
   :widths: 34 10 56

   * - Cell
     - Count
     - Use
   * - ``sg13g2_inv_2``
     - 2
     - inversion, a repair of polarity
   * - ``sg13g2_buf_2``, ``sg13g2_buf_4``
     - 1 each
     - drive and delay, a hold fix
   * - ``sg13g2_nand2_1``, ``sg13g2_nor2_1``
     - 2 each
     - qualifying or combining an enable, a reset or a valid
   * - ``sg13g2_nand3_1``, ``sg13g2_nor3_1``
     - 1 each
     - a third term in a decode
   * - ``sg13g2_a21oi_1``, ``sg13g2_a22oi_1``, ``sg13g2_o21ai_1``
     - 1 each
     - a term added to a next-state or select equation in one cell
   * - ``sg13g2_xor2_1``, ``sg13g2_xnor2_1``
     - 1 each
     - a compare or a parity bit, and a controlled inversion
   * - ``sg13g2_mux2_1``
     - 1
     - a select or a hold path around a register
   * - ``sg13g2_antennanp``
     - 2
     - antenna repair of a rerouted net
   * - ``sg13g2_sdfrbpq_1``
     - 2
     - a state bit or a pipeline stage, of the core's scan flop type

The mix follows the fixes that control logic most often needs: a gate in a
path, a changed decode, a qualified enable and one or two new state bits. A
group holds 20 such cells and six tie cells, 26 cells in all, and the 64
groups hold 1,664 cells, 1.8% of the placed cells.

Every gate input and every spare flop's data input is tied low, and every
flop's reset is tied high, through ``sg13g2_tielo`` and ``sg13g2_tiehi``
cells of the group with at most eight pins each. Every output is open. A fix
cuts a tie connection and wires the spare in its place. The cells are named
``spare_<group>_<cell>_<n>``, the flops ``spare_<group>_flop_<clock>_<n>``.

A spare flop must serve a fix without adding a sink to a clock tree, so the
flops are sinks from the start. They are created after global placement
with their clock pin on the root net of their band's clock, before the
clock trees are built, their scan enable on the ``scan_en`` net and their
scan input left open for the chain stitcher. Their clock follows the band:
``adc_clk`` in the west and south port bands, ``link_clk`` in the
north-east corner, and ``core_clk`` elsewhere, with one ``core_clk`` and
one ``link_clk`` flop in each group beside ``link_rx`` at the east end of
the north strip. A group gets its band's ``adc_clk`` or ``link_clk`` only
within 200 um of that clock's registers. The ``link_tx`` and ``link_rx``
registers are placed in the north-east corner rather than down the east
column, and spare ``link_clk`` flops along the whole east column stretched
that tree by 0.43 ns at slow in a trial layout (run record r16), which
worsens the hold of every link input. Revision B has the capture registers
of all four channels in the capture bands, so each of the 13 groups on the
bands' grid lines (groups 0 to 6 in the south band, 8, 16, 24, 32, 40 and
48 in the west band) holds two ``adc_clk`` flops, and groups 55 and 63 by
``link_rx`` hold one ``link_clk`` flop each: 100 spare ``core_clk`` flops,
26 ``adc_clk`` flops and 2 ``link_clk`` flops (run record r39). Revision A
had 113, 12 and 3, because the capture flops of channel 1 lay in the
middle column (Atrium-PUD Design Review, row IR-12) and the groups in the
lower half of the west band had ``core_clk`` flops.

The gates and ties are dont_touch from their creation, so that no repair
resizes, removes or buffers them. The flops are made dont_touch only once
the trees are built, because the tree builder stops on a dont_touch sink.
Every spare is in the final netlist, in LVS and in the views.


RTL freeze
==========

The RTL of revision C is frozen at commit 4c1d4ec. The freeze of revision B
was lifted for two reasons only: clock gating throughout (Atrium-PUD Design
Review, row R13-1, and section Clock gating) and the activity of the SRAMs
and the data paths (row P14-3). A window's last pass no longer writes SRAM
B, whose residual no pass reads (2,944 to 2,208 writes a channel in the
flash-burst window), and the shaper's products, the lanes' template weights
and the channels' read multiplexers no longer change where their results
are not taken. The REVISION base part reads 0x03 (Revision field), and the
reset synchronizer's test-mode bypass became a cell of its own after the
crossings check of run r41 found it merged into the gates' reset terms.
Each change names its reason in its commit. The freeze was lifted once more
for five repairs of the channel datapath and the engine, each with its run
in the table of repair runs (Verification): the baseline restorer's step
remainder and its acquisition in a stream's first window, the sections' zero
remainder, the left neighbour after a window that ends at its pass limit and
the claimed look-ahead samples, and the left neighbour after a drop; and
twice more for the restorer's acquisition in a stream's first window, which
a dip, a low start or an undershoot could set too low and a pulse or its
tail lift (runs ``blr_dip``, ``blr_window``, ``blr_level`` and
``blr_tail``); and once more for a baseline that window 0 leaves
BLR_THRESHOLD or more from a signal that then comes to rest, on the tail
of a preamplifier pulse, on a clipped pulse, or on a low start or a dip
that outlasts window 0, which no later sample moved (runs
``blr_tailstart``, ``blr_clip`` and ``blr_settle``); and once more for the
settled run, which loaded b on a preamplifier's tail, on a rising edge or on
a top held below full scale, and which pulses less than about 64 samples
apart held off below b (runs ``blr_pileup``, ``blr_hold`` and
``blr_train``). The RTL of revision B stays at commit 8a49cef, from which
release 1.3 is built.

The RTL of revision B was frozen at commit 8a49cef. Release 1.1 froze it
once before; that freeze was lifted for revision B for four reasons only:
the fixes of FR-1 to FR-3, which release 1.2 had made on metal, the faults
FR-5 and FR-6 of the functional read before this freeze, the timestamp rule
after several newer flashes (Timestamps), and the REVISION register
(Revision field). Each change names its reason in its commit and in the
Atrium-PUD Design Review. From here on the RTL changes only by a patch of a
metal-only change, or with a new row of that review and a new freeze.


Metal-only changes
==================

A metal-only change is made on a final database by the change stage of
``eco/``. ``ECO_PATCHES`` names its patches of the RTL, bench, cases, model
and proofs, and ``ECO_BASE_LAYOUT`` and ``ECO_BASE_SYNTH`` its base (this
checkout's layout and synthesis unless set). The patched copy is
synthesized with the same script and compared with the base's netlist by
simulation signatures. The gates of the difference are mapped onto spare
cells of the base and routed alone, or, for the metal options, the straps
are moved (Revision field). The routed netlist is compared with the patched
synthesis (``eco/compare_routed.py``), the GDS is drawn with the base's
seal ring and fill keep-outs, ``make eco-masks`` lists the layers that
differ, and ``make eco-equiv`` proves the routed netlist equal to the
patched RTL in two steps: the patched RTL against its own synthesis, with
that synthesis's stages as hints, then that netlist against the routed one.
A single proof of the patched RTL against the routed netlist left 1,079
compare points open after the hints, since the routed netlist descends from
the base's synthesis, and its time depended on the machine (Atrium-PUD
Design Review, row RR-1; run r24).

Release 1.2 was such a change on the 1.1 base. It corrected three faults of
release 1.1 on its base layers (Atrium-PUD Design Review, rows FR-1 to
FR-3), whose fixes are in the RTL from revision B on (Configuration switch,
Memories and MBIST, Resets); release 1.2 is built from its release commit.
In release 1.1 ``template_switch`` was cleared by the channel reset, the
controller dropped a rise of ``mbist_start`` that came in LEAVE or RESTART,
and the link FIFO took a record in the first cycle of the transmitter's soft
reset.

The patched RTL is synthesized with the same script as release 1.1. The
two netlists are compared by simulation signatures, with registers matched
by name, and the nets whose signatures differ give the change. Seven nets
of the base take a new function, and four register reset pins are
reconnected, those of ``template_switch`` in the four channels, from the
channel reset to the chip reset. The new logic is built from spare cells of
the 1.1 base, 25 spare gates and one spare flop of ten groups (run r20).
The flop holds ``start_held``. Its clock pin has hung on the ``core_clk``
tree since release 1.1, so no clock tree changes. Each spare is wired in
place of its tie connections (Spare cells).

No cell is added, removed, moved or resized. Only the touched nets are
rerouted, and every other wire of the 1.1 layout stays as it is.

.. list-table:: Figures of the change (run r21)
   :header-rows: 1
   :widths: 60 40

   * - Figure
     - Value
   * - Nets rerouted
     - 86, of which 82 have other pins (goal at most 91)
   * - Wire added
     - 9,371 um, 15.7 mm on the rerouted nets
   * - Worst setup slack at slow, func and mbist
     - +1.011 ns, as in release 1.1
   * - Worst hold slack over modes and corners
     - +0.081 ns, as in release 1.1


Revision field
==============

The REVISION register (Atrium-PUD Interface, section Registers) has a base
part and a metal part. The base part, bits 15:8, is a constant of
``config_regs``, 0x03 on revision C (0x02 on revision B), and changes only
with the base layers.
Bit n of the metal part, bits 3:0, comes from the metal option ``u_metal_n``
of ``config_regs``.

A metal option (``metal_option``) is three ordinary cells of the kit: a
``sg13g2_tiehi`` (``u_high``), a ``sg13g2_tielo`` (``u_low``) and a
``sg13g2_buf_1`` (``u_buffer``), whose output feeds the read multiplexer. The
buffer's input, the strap, is joined to ``L_HI`` of ``u_high`` for a 1 and to
``L_LO`` of ``u_low`` for a 0. Both ties stay in every option, the unused one
with its output open, so the base layers are the same for either value. A
net strapped straight to a supply rail would fail LVS, and a tie cell
swapped for the other kind would change the front end.

The parameter ``METAL_REVISION`` of ``atrium_core``, 0 by default, reaches
``config_regs`` and sets each strap in the RTL. A metal-only change moves a
strap to the other tie on Via1 and Metal2 alone and sets the same bit of the
parameter in its patch of the RTL, and of the reference model's
``METAL_REVISION``. The cells themselves do not change, so synthesis, scan,
equivalence and LVS see the same ordinary cells in either state. Synthesis
keeps each option's three cells as instantiated, and the layout must keep
them unsized and unbuffered for the same reason.

The layout places the four options before global placement, fixed and
upright, in one row of the north strip from (1,000, 2,180) um in core
coordinates, 20 um apart (``metal_option_origin``, ``metal_option_pitch``),
each as ``u_high``, ``u_low``, ``u_buffer`` side by side. Both tie nets of
an option are special nets from then on, so the router leaves them, and a
Metal2 blockage 0.3 um round each of the two strap paths keeps other wires
off the path that is not drawn too; it leaves the buffer input's own span
open, since the placement check fails a cell whose pin a blockage covers
whole. A strap runs from a Via1 on the tie's output (``Via1_YY``) along
Metal2, 0.2 um wide, in the tie's via row to the buffer input's column and
then along it to a Via1 on the input (``Via1_XX``), west of the buffer's
output pin, with every point on the 5 nm drawing grid. The final stage
(``draw_straps`` in ``flow/metal_options.tcl``) removes the blockages, since
no router runs after it and the router's checker reads a wire on a blockage
as a short, and draws the straps as the netlist has them, as ordinary wires
of the tie nets, which become ordinary nets: the placement check fails a
cell under a special Metal2 wire, and the extraction reads ordinary wires
only. It writes each option's box, 2 um round both paths and widened to a
0.1 um grid, to ``build/layout/fill_keep_out.txt``, and the metal fill
leaves these boxes empty, so the fill is the same for either strap.

A metal-only change of the revision sets ``ECO_STRAPS`` (for example
``0=high``) with its patch of the RTL and model in ``ECO_PATCHES``. The
change stage then moves each named buffer input to the other tie's net and
draws its strap again with the same procedure, on Via1 and Metal2 alone,
without the router and with the base's fill keep-outs.


Timing budgets
==============

The budgets follow from the kit's slow-corner Liberty data and the limits of
the level: 3% setup uncertainty (0.26 ns on ``core_clk``), 50 ps hold
uncertainty and 5% OCV derates.

.. list-table::
   :header-rows: 1
   :widths: 22 78

   * - Path
     - Budget at the slow corner
   * - Core register to register
     - 8.696 - 0.26 = 8.44 ns, about 8.0 ns after the derates and the flop
       setup. The RTL plans 5 to 6 ns of logic a stage to leave the rest for
       wire and repair. A 16 x 16 multiply takes a whole stage.
   * - SRAM read to register
     - The access is 6.4 ns to 6.7 ns with load and slew, 6.9 ns derated,
       leaving about 1.3 ns, or 2.2 ns with the 0.9 ns SRAM clock advance.
       No logic lies between ``A_DOUT`` and its register.
   * - SRAM inputs
     - Hold is 0.85 ns to 1.0 ns against about 0.35 ns of clock to output.
       The 0.9 ns clock advance covers it, and setup keeps over 6 ns.
   * - ADC inputs
     - Data change 1.0 ns to 4.5 ns after each ``adc_clk`` edge and are
       captured on the opposite edge, 10 ns later. The data path less the
       clock insertion must lie between about -0.9 ns and +4.8 ns at all
       corners. The input pad falls 0.57 ns slower than it rises at slow
       (0.25 ns at fast), hence the earlier tap of the falling-edge branch.
   * - Flash gate
     - ``flash_gate`` changes 1.0 ns to 4.5 ns after a rising edge of
       ``adc_clk``, like a high half, and the first timebase flop takes it
       at the next rising edge, 20 ns later. Hold is as for the ADC inputs,
       and setup keeps about 10 ns more.
   * - Link inputs
     - Data at most 26 ns after the ``link_clk`` pin edge leave 14 ns less
       1.2 ns uncertainty for the input pad, the clock insertion and the
       flop setup. With a minimum of 0 ns each input needs about the clock
       insertion in hold delay.
   * - Link outputs
     - The FPGA's 26 ns leave 14 ns less 1.2 ns uncertainty for the clock
       pad and tree, clock to output and the output pad, which takes about
       4.3 ns into 10 pF. The pad's Liberty limit of 2.1 pF lies below any
       board load while its tables reach 15 pF. Its outside pins are
       therefore treated as macro pins held to the range of the tables.
   * - Port skew
     - With macros present, each register on a port path lies within 3% of
       the period or 0.5 ns, whichever is more, of the mean clock arrival of
       its clock's registers: 0.5 ns on ``core_clk``, 0.6 ns on ``adc_clk``,
       1.2 ns on ``link_clk``.

Every port path keeps at least 0.1 ns of hold in every mode at both corners,
and each ADC input group and ``flash_gate`` at least 0.5 ns of setup and of
hold in ``func`` and ``mbist``. For an ADC input let X be the data path's
delay from the pin less the capture clock's insertion from the ``adc_clk``
pin. Data launched by one edge is captured by the opposite edge 10 ns later
and changes 1.0 ns to 4.5 ns after its own edge, so with the 0.6 ns setup
and 0.05 ns hold uncertainty and the flop's setup and hold times t_s and t_h::

   setup slack = 10 - 0.6 - t_s - 4.5 - X = 4.9 - t_s - X
   hold slack  = 1.0 - 0.05 - t_h + X    = 0.95 - t_h + X

Both keep 0.5 ns when t_h - 0.45 <= X <= 4.4 - t_s, a window about 4 ns wide
at every corner. For ``flash_gate`` the capture edge lies 20 ns after its
own, so its setup slack is 14.9 - t_s - X and the same hold bound applies.
Hold decides the sample that the flash bit lands on: a negative hold slack
puts the level of sample k-1 on the flash bit of sample k. The capture clock
arrives about 2.6 ns after the pin at slow, far more than the pad and the
short wire in the capture bands, so X starts near its lower bound and the
hold side binds. The ECO stage puts delay cells ahead of each capture flop,
sized to the shortfall (``sg13g2_dlygate4sd3_1`` for over 0.6 ns,
``sg13g2_dlygate4sd1_1`` for over 0.3 ns, else ``sg13g2_buf_1``), until
every ADC and ``flash_gate`` endpoint keeps 0.65 ns of hold in ``func`` in
the flow's extraction, and every other input port endpoint 0.25 ns in every
mode; the 0.15 ns over the limits covers the sign-off's heavier extraction.
The same delay comes off the ADC setup in scan capture, where the tester
drives the inputs up to 20 ns into the 25 ns falling edge, so that setup is
only reported and kept positive at slow. ``make port-timing`` measures every
port group on the sign-off's extraction, with its 5% OCV, and fails under
these limits. No input delay or uncertainty was changed.

On the routed layout of revision C with the sign-off's extraction and its
5% OCV, the worst setup slack is 0.614 ns at slow in ``func`` and
``mbist``, on the path from channel 0's soft reset register through the
clear arcs of its reset synchronizer and sample FIFO to the enable of its
shaper's clock gate, and 2.759 ns in ``shift`` and ``capture``. The layout
repairs setup to 0.7 ns on its own estimates and extraction after the
clock trees, after the global route and in the ECO stage, where this path
read 0.736 ns; its last gate, a ``sg13g2_a21oi_1`` driving 41 fF, reads
slower at the sign-off's extraction. The restorer's worst path keeps
1.14 ns, to its step register. The worst hold slack is 0.037 ns, in
``shift`` and ``capture`` at the fast corner, and 0.075 ns in ``func``.
Apart from the ADC inputs, the worst port path keeps 0.272 ns of hold
(``link_out_ready`` at fast), and the SRAM inputs 0.173 ns. The ADC inputs
keep 3.360 ns of setup and 0.566 ns of hold in ``func`` (both at slow) and
2.681 ns of setup in ``capture``. Port skew is at most 0.300 ns in
``func`` and ``mbist`` (``adc_clk``) and 0.222 ns in ``shift`` and
``capture`` (run r50).

.. list-table:: Hold of the input groups in ``func``, sign-off extraction
   :header-rows: 1
   :widths: 28 18 18 18 18

   * - Group
     - 1.0 slow
     - 1.1 slow
     - 1.0 fast
     - 1.1 fast
   * - ``adc0_data``
     - 0.312
     - 0.190
     - 0.619
     - 0.561
   * - ``adc1_data``
     - 0.105
     - 0.217
     - 0.567
     - 0.591
   * - ``adc2_data``
     - 0.165
     - 0.193
     - 0.568
     - 0.570
   * - ``adc3_data``
     - 0.007
     - 0.173
     - 0.467
     - 0.559
   * - ``link_in_valid``, ``link_in_data``
     - 0.263
     - 0.713
     - 0.069
     - 0.247
   * - ``link_out_ready``
     - 0.328
     - 0.693
     - 0.068
     - 0.216

The figures are in ns, from the kit's Liberty as ``make port-timing`` reads
it, on the layouts of run records r15 and r18. The sign-off's own libraries
read ``adc3_data`` 0.026 ns better in release 1.0.

Timing exceptions
-----------------

Every path between two clocks, and every path from an asynchronous input
(``rst_n``, ``mbist_start``), carries a maximum delay measured without clock
latency, and its hold check is dropped. The synchronizer or Gray-pointer
FIFO at its end makes the exact arrival irrelevant, and the bound keeps the
crossing from growing unseen. There is no multicycle path. ``flash_gate``
also ends on a synchronizer, but the sample that its level lands on depends
on the arrival, so it is timed on the rising edge of ``adc_clk`` with the
hold check of the first timebase flop kept (Timing budgets).

From the clock tree stage on, and at sign-off, the timer traces preset and
clear arcs in every mode, so that a reset's assertion is timed onward
through the registers it clears. Synthesis and placement leave them out,
since the reset nets become trees only in the clock tree stage. A channel
soft reset clears the stages of the channel's ``core_clk`` reset
synchronizer, and ``channel_rst_n`` and its inverse ``channel_reset`` then
reach logic on the chip reset within the same core cycle:
``shaper_complete`` and the pending registers of the channel configuration,
the engine's set gate and template load, and the record builder's
``rec_valid``, which the arbiter and the engine's credit counter sample.
These are ``core_clk`` paths with setup and hold checks. Four exceptions on
reset paths apply in ``func`` and ``mbist``:

- The stages of every reset synchronizer load a constant 1 or the stage
  before and share one reset pin, so their outputs never fall at a clock
  edge. Paths launched by a falling stage output are false.
- Paths from ``rst_n`` through the chip's synchronizer stages into data
  pins and outputs are bounded to 40 ns and have no hold check. Each
  register they reach is cleared, or has no reset and may hold any value,
  as at power-up, and the release comes at least 200 ns later.
- Paths from a channel soft reset to the ``core_clk`` registers that it
  clears are false. These registers stay cleared until the release that the
  synchronizer times. The set is taken from the netlist as the reset pins
  in the fanout of the channel's synchronizer stages, so it holds exactly
  the registers that the assertion clears. Registers without a reset, clock
  gates and SRAM inputs stay timed.
- Paths from the soft resets, and from their synchronized copies on
  ``adc_clk``, through the stages of the ``adc_clk`` reset synchronizers
  cross between the clocks like those stages' reset pins, and are bounded
  to one core clock period without a hold check.

The first and third exceptions lie inside ``core_clk`` and are held by
checks bound into the testbench (``tests/bench/reset_paths.sv``, an extra
bench on the runs ``resets``, ``resetsweep`` and ``mbist``): no stage of a
reset synchronizer would fall at a clock edge, and every core edge after a
cycle with a channel's soft reset asserted outside test mode finds that
channel's ``channel_rst_n`` low. Both checks were seen to fail when their
conditions were inverted.

One more exception lies inside a clock: the hold check of every scan data
pin (SCD) is dropped in ``func`` and ``mbist``, and the setup check is
replaced by a 40 ns bound. The proof that no functional data pass through
SCD in these modes is structural. The kit's scan flop takes SCD only when
SCE is high, every SCE pin is driven from the ``scan_en`` pad through
buffers and inverter pairs alone, and both modes hold ``scan_en`` low. The
floorplan check (``flow/check_floorplan.py``) traces each SCE net back to
the ``u_pad_scan_en`` pad and fails where another driver appears. The shift
mode times every SCD pin at setup and hold.


Verification
============

The testbench ``atrium_tb`` drives the pins alone and compares every record
and readback with the reference model, which writes the expected streams of
each run into ``tests/cases`` (``tests/gen_cases.py``). A run is chosen with
``+test=NAME``. The twelve runs of release 1.2 simulate 5.4 ms together
and take 11.5 s of simulator time. Figures are from the RTL of release 1.2
(run r20).

.. list-table:: Bench runs
   :header-rows: 1
   :widths: 14 58 28

   * - Run
     - Checks
     - Main figures
   * - ``workload``
     - four channels overloaded at the pass limit, equal timestamps on all
       channels, the link streaming while ``link_out_ready`` is high
     - 512 records, 4.000 link cycles per record, flash burst 39.6 us to
       98.5 us
   * - ``overload``
     - one channel overloaded, passes back to back
     - 4.00 passes per window
   * - ``config``
     - staged sets, commits against a lagging engine, refused writes,
       readback of every staged register, STATUS polled 18 times after a
       commit against a lagging engine until both sets have switched
     - 254 records, 151 readbacks
   * - ``readback``
     - reads and writes back to back with the link stalled, every write
       lands, READ_DROPS exact
     - 470 readbacks, 29 reads dropped
   * - ``stall``
     - engines waiting for credit, dropped windows, a commit whose tagged
       window is dropped, records built 13 windows late after three short
       flashes of which one counts
     - 748 records, 5 restarts after drops
   * - ``linkreset``
     - link transmitter reset with ``link_out_ready`` held low at each beat
       and with random ready, LINK_DISCARDS exact. An MBIST start one core
       cycle before, in and one after the cycle in which a readback enters
       the link FIFO, with the readback sent after the reset
     - 91 records discarded and counted
   * - ``resets``
     - scan shift and capture followed by a chip reset, a chip reset in
       mid-traffic, each channel soft reset alone and all soft resets
       together, each followed by a write and a commit, and a channel soft
       reset and a chip reset that end while ``flash_gate`` is high
     - 320 records
   * - ``resetsweep``
     - resets in each cycle of the transfers between clocks (Resets, below).
       24 channel soft resets and 20 MBIST starts across an engine switch,
       each kind reaching every offset from 1 to 14 core cycles after the
       switch, each leaving one whole engine set
     - 16 chip resets, 8 channel and 4 link soft resets, 1,002
       records
   * - ``mbist``
     - three tests, with the link running, stalled with records queued and
       right after, with status, discards and configuration kept, and the
       third ending during a flash with channel soft resets ending just
       before and after its hold. Then 15 tests back to back, each started
       20 ns to 300 ns after ``mbist_done`` in steps of 20 ns, with
       ``mbist_done`` low by the 18th core edge after it rose, or by the
       fourth after a later rise
     - 18 passing tests, 68 records, 27
       readbacks
   * - ``edges``
     - pile-up across window boundaries, off-grid pulses, carry saturation,
       the slowest pole
     - 196 records
   * - ``random``
     - arbitrary pins before the first reset, random configurations, ready
       and input gaps
     - 165 records
   * - ``halt``
     - ``adc_clk`` stopping after a window at nine positions of the sample
       FIFO pointers
     - 213 records

The sign-off takes at most twelve runs of the design's bench, so the runs
below, one for each repair of the channel datapath and the engine in
revision C, stand beside it as an extra bench of the same testbench and
cases (``signoff/atrium_base.toml``). They count for coverage and mutants,
but not at a release. Each fails on the RTL before its repair.

.. list-table:: Repair runs
   :header-rows: 1
   :widths: 14 58 28

   * - Run
     - Checks
     - Records
   * - ``blr_start``
     - streams that start on a pulse, on a spike and on a flat baseline,
       and a stream restarted on the falling edge of a pulse (section
       Baseline restorer)
     - 115
   * - ``blr_dip``
     - a dip on one sample of window 0 of 400, 300 and 150 LSB (the first
       two BLR_THRESHOLD or more below the baseline) and none, then 36
       pulses on each channel, every one recorded within 3 LSB of its
       height (section Baseline restorer)
     - 144
   * - ``blr_window``
     - a pulse on stream sample 121 of window 0 at BLR_SHIFT 12 and 15,
       against a channel of the same shift without it; the 16 later pulses
       read within 1 LSB of that channel's
     - 66
   * - ``blr_level``
     - window 0 starts on levels 400 LSB low held to stream samples 39
       and 8, on an undershoot 839 LSB deep that recovers with a time
       constant of 40 samples, and on the baseline with a dip of 400 LSB
       over stream samples 30 to 89; the 36 later pulses on each channel
       read within 3 LSB of their height, and on the undershoot's channel the first two
       within 12 LSB, since the undershoot is still 35 LSB deep at the end
       of window 0 (section Baseline restorer). The channel whose low start
       ends on stream sample 8 also carries a pulse on stream sample 40,
       which reads within 3 LSB once the level has loaded the baseline on
       stream sample 20, long before a settled run could
     - 145
   * - ``blr_tail``
     - a pulse with a tail that decays by 0.9 a sample on stream sample 20
       at BLR_SHIFT 12 and on stream sample 40 at BLR_SHIFT 15, against a
       channel of the same shift without it; the 16 later pulses read
       within 1 LSB of that channel's
     - 70
   * - ``blr_tailstart``
     - streams that start 2, 5 and 25 samples after the peak of a
       preamplifier pulse of 12,942, 8,422 and 3,000 LSB with a time
       constant of 40 samples, and one on the flat baseline; the tail of
       the first still lies 554 LSB above the baseline on stream sample
       127. The 33 pulses from stream sample 600 on read within 3 LSB of
       their height on every channel (section Baseline restorer)
     - 132
   * - ``blr_clip``
     - a preamplifier pulse of 30,923, 16,000 and 10,000 LSB with a time
       constant of 40 samples on stream samples 89, 50 and 60, which the
       ADC holds at full scale for 31, 4 and no samples, and a channel
       without it; the 31 pulses from stream sample 800 on read within
       3 LSB of their height on every channel
     - 136
   * - ``blr_settle``
     - with noise, a stream that starts on a level 400 LSB low held to
       stream sample 199, a dip of 400 LSB over stream samples 30 to 299,
       and steps of the baseline by +400 and -400 LSB on stream samples
       260 and 330 that last; the 33 pulses from stream sample 600 on read
       within 10 LSB of their height (the noise spreads them by up to
       8 LSB)
     - 132
   * - ``blr_pileup``
     - a baseline of 1000 with Gaussian pulses of 100 to 250 LSB, sigma 2
       samples, at fractional times through a 50 us preamplifier decay that
       section 1's zero cancels, 100 to 500 samples apart (one channel 200
       to 800), so that the tails pile up to thousands of LSB, and a channel
       at BLR_THRESHOLD 0; every pulse gives one record within 0.1 sample
       of its time and 3% + 4 LSB of its height
     - 101
   * - ``blr_hold``
     - tops of 15,024, 15,600 and 16,300 LSB held below full scale for 92,
       70 and 190 samples after window 0, then falling with a time constant
       of 40 samples, and a channel without one, under trains of pulses 34
       to 60 samples apart; every pulse of the trains outside the top and
       its fall gives one record within 0.1 sample and 3% + 4 LSB
     - 254
   * - ``blr_train``
     - streams that start 5 and 3 samples after the peak of preamplifier
       pulses of 13,647 and 12,279 LSB with a time constant of 40 samples,
       under trains of pulses 34 to 60 samples apart, the first tail under
       pulses 100 samples apart, and a channel without a tail; every pulse
       from stream sample 590 on gives one record within 0.1 sample and
       3% + 4 LSB
     - 230
   * - ``blr_shift``
     - BLR_SHIFT 6, 9, 12 and 15 on a baseline a fraction of an LSB above
       an integer and a step below BLR_THRESHOLD (the step's remainder)
     - 76
   * - ``section_zero``
     - a zero at a 50 us decay against poles of 0, 4 us and 1 us on piled-up
       50 us tails, and against its own pole on a step of 1,000 LSB
     - 78
   * - ``edge_limit``
     - a peak on sample 127 recorded by a window's last pass at PASS_LIMIT 1
       and 8, and a look-ahead peak on sample 2, each with a pulse on
       sample 0 of the next window
     - 112
   * - ``drop_tail``
     - windows that need seven passes, so that windows drop, with a pulse
       whose tail runs into the window after each drop
     - 800

The run ``mbist_fault`` needs ``tb/sram_fault.sv`` beside the bench,
because the bench itself does not reach into the design. It is bound into
every SRAM model, finds its SRAM from its path, which the RTL and a flat
netlist share, and holds one read data bit stuck when the case selects that
SRAM. MBIST must report channel 0 SRAM A alone (MBIST_STATUS 0xC001), then
all nine SRAMs (0xC1FF), then pass again (0x4000), on ``mbist_fail`` and in
MBIST_STATUS. With fault-free models an inverted operation valid in a collar
goes unseen, and this run finds it. After the datapath has restarted, a
fourth test fails the four SRAMs B with a bit stuck at 0 (0xC0AA) and a chip
reset follows: ``mbist_done`` and ``mbist_fail`` must be low during the
reset and MBIST_STATUS must read 0x0000 after it, since ``rst_n`` clears the
result (Atrium-PUD Interface, Test and MBIST pins). No other run reads
MBIST_STATUS after a chip reset that follows a failed test, so only this one
tells fail bits that the reset clears from bits that keep the last result.
``make mbist-fault`` runs it on the RTL. ``make gate-mbist`` runs ``mbist``
and ``mbist_fault`` on the routed netlist, in 150 s with ``-j2`` and four
threads a run (117 s and 35 s alone, on the netlist of run r48). Both pass
on that netlist.

The runs with ``+gates_open`` need ``tests/bench/gates_open.sv`` beside the
bench. It is bound into every clock gate cell, finds its gate from its path,
which the RTL and a flat netlist share, and holds open the 32 gates of the
record and configuration paths and the four gates of the restorers'
first-window acquisition, whose banks keep their own load condition, so
that those banks are clocked in every cycle. ``random``, ``config``,
``readback``, ``linkreset``, ``resets`` and ``mbist`` must then pass as they
do with working gates, and a run fails if any listed gate is missing. With
the load condition of the link receiver's packet decoder removed, ``random``
still passes and its run with ``+gates_open`` fails; with the hold of bit
1 of a restorer's averaged count forced to 1, ``random``, ``config``,
``resets``, ``mbist`` and ``linkreset`` fail with ``+gates_open``. The runs are extra
benches of the sign-off, counted for coverage and mutants.

Resets
------

Every chip reset of the bench holds ``rst_n`` low for exactly 200 ns, and
every soft reset lasts its 16 core cycles. The records after each reset are
compared with the model's new stream, and no record found before a chip
reset may leave after it.

.. list-table:: Reset requirements
   :header-rows: 1
   :widths: 26 20 54

   * - Requirement
     - Run
     - How
   * - each reset alone
     - ``resets``, ``linkreset``, ``resetsweep``, ``mbist``
     - chip reset, each channel soft reset, link transmitter reset, end of
       MBIST
   * - at its minimum length
     - every run with a reset
     - ``rst_n`` 200 ns, soft resets and the end of MBIST 16 core cycles
   * - together
     - ``resets``, ``resetsweep``
     - SOFT_RESET 0x1F. ``rst_n`` cutting a SOFT_RESET 0x1F write short,
       meeting it at its start and in its middle, and cutting an MBIST test
       short
   * - from a random start state
     - ``random``, ``resetsweep``, ``make bench-random-start``
     - 1.5 us of arbitrary pins before the first reset, from an unknown
       state. The reset runs from random two-state starts of the design
       (seeds 1 to 3), and the sign-off's gate-level runs
   * - in mid-traffic
     - ``resets``, ``linkreset``, ``resetsweep``
     - records flowing on all channels, the link streaming
   * - in each cycle of the sample FIFO transfer (``adc_clk`` to
       ``core_clk``)
     - ``resetsweep``
     - ``rst_n`` at 13 delays over 40 ns falls 1.1 ns to 19.6 ns after a
       sample write and rises 200 ns later at the same phase. The channel
       soft resets fall 2.1 ns to 18.2 ns after one. No gap exceeds 4 ns,
       under a core cycle, and a transfer takes three
   * - in each cycle of the record transfer (``core_clk`` to ``link_clk``)
     - ``resetsweep``, ``linkreset``
     - ``rst_n`` 4 to 16 link cycles after a read: readback pointer in the
       synchronizer, visible, each of its four beats, sent. The link
       transmitter reset at each beat of a streaming record, and with the
       beat held
   * - in each cycle of the operation transfer (``link_clk`` to
       ``core_clk``)
     - ``resetsweep``
     - ``rst_n`` 0 to 12 link cycles after the last byte of a write: byte
       register, decoder, FIFO, executed. The register reads its reset value
       afterwards. No soft reset reaches this FIFO
   * - access in the first cycle after the reset
     - ``resetsweep``, ``resets``, ``linkreset``
     - a read from the eighth ``link_clk`` edge after ``rst_n`` rises, and
       ``mbist_start`` 8 core cycles after it. A write in the packet right
       after SOFT_RESET, which reaches the channel in the last cycle of its
       reset or the first after it, then a commit. After the link
       transmitter reset a read, and the records waiting in the record FIFO
   * - with ``flash_gate`` already high when it ends
     - ``resets``, ``mbist``
     - a soft reset of channel 1 in mid-traffic and a chip reset at the
       reset values of the configuration, each with the flash raised before
       the reset, and the end of the third MBIST test. Every stream is
       checked against its window of first samples (below)
   * - combined with the MBIST hold
     - ``mbist``
     - at the end of the third test, SOFT_RESET 0x01 ending 5 to 14 core
       cycles before the hold does and SOFT_RESET 0x0A 5 to 13 cycles after
       it, 9 and 9 on the RTL. Channels 0 and 2 restart from the end
       of the hold, channels 1 and 3 from the end of their soft reset. A
       read behind the packets waits in the holding register. SOFT_RESET
       0x10 ending 6, 7 and 15 cycles after the hold, with whole records
       after it and LINK_DISCARDS exact

A reset that ends with ``flash_gate`` high starts the stream at the first
sample the channel takes, and the synchronizers place that sample only
within a window. The end of the reset passes four flops in ``adc_clk``
before it releases ``adc_capture``: the chip's and the channel's
``reset_sync`` for ``rst_n``, or the channel's ``sync_2ff`` of its soft
reset and its ``reset_sync``. ``adc_capture`` starts three edges later. The
read side of the sample FIFO runs at most 6 core cycles after the end of the
reset, well before the first write, so no sample is dropped. With sample m
the first whose high half is driven after an ``adc_clk`` edge later than
the end of the reset, the first sample taken is m + 5, or m + 6 if the first
flop misses that edge. The bench finds the end of the reset from its pins.

.. list-table:: First sample after a reset that ends during a flash
   :header-rows: 1
   :widths: 22 54 24

   * - Reset
     - End of the reset
     - First sample
   * - ``rst_n``
     - the rise of ``rst_n``
     - m + 5 or m + 6
   * - channel soft reset
     - 19 or 20 core edges after the first core edge that follows the
       third ``link_clk`` edge after the last byte of the SOFT_RESET packet
       is driven. The byte is taken at the first, decoded at the second and
       written into the operation FIFO at the third
     - m + 5 of the earlier end to m + 6 of the later, two or three
       samples
   * - end of MBIST
     - 18 core edges after ``mbist_done`` rises
     - m + 5 or m + 6

When a soft reset and the MBIST hold combine, the later end counts. The
model gives one record list for each first sample from one sample before the
window to one after it, and their first records differ, because the
timestamps count from the first sample until the next counted flash. The first
record after the reset picks a list. Its first sample must lie in the
window, every sample of the window must have a list, and the later records
must follow the chosen list exactly. On the RTL every stream starts at the
first sample of its window.

The bench cannot see the hold, so it sends the two packets of the MBIST case
back to back from a prediction of ``mbist_done``, the start of the test plus
the length of the previous test at the pins. That length varies by less
than a core cycle from test to test. The last byte is taken by the first
``link_clk`` edge at or after 39 ns before the predicted rise.

A link transmitter soft reset that outlasts the hold is placed in the last
cycles of a test of ``+test=mbist`` in the same way, with SOFT_RESET 0x10
ending 6, 7 and 15 core cycles after the end of the hold. The records after
it must be whole, and LINK_DISCARDS must equal the records discarded.

The engine switch of ``+test=resetsweep`` places a channel soft reset in 24
trials (six rounds of four channels) and an MBIST start in 20 (five rounds)
across the switch and the template load 14 core cycles after it. A reset
reaches the engine as many core cycles after the switch as there are
``core_clk`` edges between the ``adc_clk`` edge that brings the switch and
the edge that brings the reset, and the channels switch 40 ns, 4 or 5
cycles, apart, so each channel must reach five offsets in a row. The bench
aligns ``adc_clk`` to ``link_clk`` before the sweep. Each round lasts a
whole number of core cycles for ``adc_clk`` (2,897 for a soft reset round,
15,000 for an MBIST round) and moves the trial one core cycle later against
the switch: an MBIST start by exactly one cycle, a soft reset, which goes
out on a ``link_clk`` edge 630 link cycles after the previous round's, by
1.008 ns less, so that its offset may stay once in six rounds but never
skips one. Together the channels reach every offset from 1 to 14 with
either kind, whatever the core phase, which ``make sweep-offsets`` checks
with a probe of the engine. After each trial, every segment of the stream
must run with one whole set, old or new, against the model.
``+test=mbist`` checks from the pins that ``mbist_done`` falls by the 18th
core edge after it rose for a rise of ``mbist_start`` that the controller
holds, and by the fourth edge after a later rise, one edge above the
design's three for the synchronizer. ``+test=linkreset`` checks
that the readback arrives after the reset in each of its three placements.
The SOFT_RESET 0x10 form of that case cannot be placed. The read and the
reset packet share the link receiver, and on the 1.1 RTL the readback
entered the link FIFO 1, 6, 10 or 14 core cycles ahead of the reset, never
in its first cycle. ``+test=config`` polls STATUS 18 times after a commit
against a lagging engine and compares each answer with the model, which
clears the pending bit only when both sets have switched. A self-test of
the model tells it from the model of release 1.1, which cleared the bit at
the engine switch and never switched the shaper set when the writer had
already started the tagged window.

Mutants
-------

The sign-off's mutants check counts the SRAM fault run as an extra bench,
except in a release run. With it 30 of 30 mutants over all modules and 19
of 20 in control logic are caught. The bench alone catches 29 of 30, as a
release run counts them (run records r38 and r39). Its survivor inverts
``valid_bus`` in the MBIST collar of channel 0's SRAM A, which moves that
SRAM's test accesses and read checks from the operation cycles to the idle
ones. On a fault-free SRAM model the test still passes, and the functional
path does not use the collar, so no run at the pins can see it. Only a
stuck read bit, which the SRAM fault run holds through a model bound into
the design, shows it, and ``design.json``'s bench may not reach into the
design. The survivor in control logic
forces bit 0 of ``in_engine - 1`` to 0 in the subtraction engine of channel
3. ``in_engine`` counts the records found but not yet taken by the arbiter,
and the mutant changes it only when a record is taken while the count holds
0 or 2. With ``test_mode`` low the count never leaves 0 and 1, so no test at
the pins can show the mutant and it remains a survivor. The count reaches 2
only with ``test_mode`` high during an MBIST test, which the Atrium-PUD
Interface rules out.

``make record-count`` proves the bound. It checks ``subtraction_engine`` and
``record_builder`` on one channel reset, connected as in ``channel`` except
for the engine's ``channel_reset``, which is left open because it feeds only
the template load, at the ``TEMPLATE_LENGTH`` of ``atrium_core``. The property is that ``in_engine``
holds 0 or 1 in every cycle. The abc pdr engine of sby proves it for every
depth in about 15 s, and the target prints one line that begins with
``record count:``. A counterexample is replayed with z3 and written to
``build/formal/record_count_wait<limit>/engine_0/trace.vcd``. An error, a
time-out after 300 s or any other result fails the target. The planted
fault ``record_count_wait_56`` counts as caught only on a trace with a count
of 2, not on any other failure of the target.

A find (``deciding`` with a valid peak) is made in step 0 of a pass, and a
pass takes 70 cycles, so two finds are at least 70 cycles apart. The record
of a find waits for its carry. The carry ring turns in steps 4 to 13 of the
same pass (ten steps of two words at T = 16), ``record_valid`` is set in
step 15 and the builder offers the record in step 16. The next find can
come in step 0 of the following pass, 54 cycles after the offer. When the
find ends its window, the next pass starts two cycles later with the ring a
step earlier, so the record is offered 17 cycles after the find and the
next find comes 72 cycles after it. The count therefore stays at 0 or 1
exactly when every record is taken at most 54 cycles after the cycle in
which it is first offered. The margin shrinks as the template grows, to 46
cycles at T = 32 and 38 at T = 48.

``make record-wait`` proves this bound on the arbiter's side, and ``make
record-credit`` proves the engine's credit rule that the bound rests on. Both
take the limit from ``WAIT_LIMIT`` (54 by default), print one line that
begins with ``record wait:`` or ``record credit:``, and fail on an error, a
time-out after 300 s of any one sby run, or any other result.

``record-wait`` checks ``record_arbiter``, ``record_fifo``,
``mbist_controller``, ``config_regs``, the core and four channel
``reset_sync`` instances and four ``record_builder`` instances, wired as in
``atrium_core`` and ``channel``. The ``channel_soft_reset`` flop and each
channel's ``core_reset_in`` are copied from those modules. The property is
that a record offered for ``WAIT_LIMIT`` cycles is taken in that cycle, where
the wait counts from the cycle in which the builder first offered a record
and goes on counting across a new find. A channel soft reset that clears the
record ends its wait. Each channel's ``in_record_path`` is modelled by a
counter ``credits``, updated as in ``subtraction_engine``. The proof is
k-induction at depth 6 with smtbmc and z3, helped by the lemmas in the table
below. At 54 it takes about 50 s. The least limit that holds is 5 (about
60 s). It is proved as a lemma, so that induction at 54 closes. At 4
the induction fails, and the target then runs a bounded check of 12 steps
with the builder's no-overwrite rule, which finds a legal trace. Channel 0
first offers its record in step 6. The grant, chosen a cycle ahead, serves
channels 1, 2 and 3 in steps 7 to 9, and a SOFT_RESET clears channel 2's
record as its grant arrives. In step 10 the grant reaches channel 0 in the
first cycle of an MBIST hold, which stops the arbiter a cycle before the
hold's soft reset clears the builder. The bound of 5 does not depend on the
template length or on the spacing of finds.

.. list-table:: Lemmas of the record wait check
   :header-rows: 1
   :widths: 30 70

   * - Lemma
     - Statement
   * - ``hold_state``, ``flush_state``, ``known_state``
     - the hold is high outside IDLE, the flush only in RESTART, and the
       controller's state is at most RESTART
   * - ``counted_state``, ``bist_state``
     - ``wait_count`` is at most 15 in ENTER, DRAIN and LEAVE, and
       ``bist_en`` is high only from ENTER count 8 to DRAIN count 11
   * - ``one_return``
     - at most one credit return at a time
   * - ``stored_bound``
     - ``write_ptr - read_ptr`` is at most 512
   * - ``records_credited``
     - outside the hold, the records in the arbiter's register, the SRAM and
       the read pipeline up to the stage, plus a credit return still in its
       register, are at most the sum of the four ``credits``
   * - ``credit_bound``
     - each ``credits`` is at most 128
   * - ``short_wait``
     - the bound at a limit of 5

All lemmas but ``credit_bound`` and ``short_wait`` are checked while the
core reset is high. With the credit rule a
waiting channel holds at most 127 credits and the others at most 128, so at
most 511 records are in the path and the FIFO is not full. Outside the hold
and the flush, ``ch_ready`` then depends only on the grant.

``record-credit`` checks the engine and builder of ``record-count`` with the
wait bound assumed, in two stages. abc pdr first proves five sequencing
facts: ``in_engine`` is at most 1, ``rec_valid`` implies a nonzero
``in_engine``, ``pass_number`` is below ``limit`` in PASS, ``deciding`` is
high only in PASS, and ``limit`` lies from 1 to 8 (about 25 s). k-induction
at depth 2 with smtbmc and z3 then assumes them and proves
``committed_bound`` (``in_record_path`` plus ``in_engine`` plus the passes
left in the window is at most 128) and with it ``credit_kept``: while the
builder offers a record, ``in_record_path`` is below 128 (about 1 s). A
cover with smtbmc and yices reaches a taken record in step 88 (about 30 s),
which shows that the assumptions leave the engine free to find and hand over
records.

The two proofs assume each other, and hold together by induction over the
cycles. ``record-wait`` gives the bound up to cycle t when the credit rule
holds up to cycle t. ``record-credit`` gives the rule in cycle t from the
bound before t, since the rule reads only registers: a trace that breaks it
in cycle t can be given ``rec_ready`` in that cycle, which meets the bound
and leaves the rule broken. ``record-wait`` counts the wait across a new
find and the other two checks restart it there, so its bound implies the
assumption of ``record-count`` and ``record-credit``.

abc pdr did not finish ``record-wait`` in 300 s, nor the credit rule without
the first stage, so both use k-induction with lemmas. The proofs use z3. The
cover uses yices, since z3 took over 300 s for it. No sum in either cone is
wider than 21 bits (11 bits in ``record-wait``). A change that brings a
64-bit sum into a cone must move that run to z3.

.. list-table:: Assumptions of the record count checks
   :header-rows: 1
   :widths: 22 38 40

   * - Check
     - Assumption
     - Reason
   * - ``record-count``, ``record-credit``
     - both resets are asserted in the first cycle
     - the chip reset. Afterwards both are free, since a channel soft reset
       can come at any time
   * - ``record-credit``
     - a low ``config_rst_n`` implies a low ``rst_n``
     - the wiring of ``channel``, where the chip reset asserts the channel's
       ``reset_sync`` at once through ``core_reset_in``
   * - ``record-count``, ``record-credit``
     - ``scan_en`` is low
     - functional mode. In the engine and the builder it only opens the
       clock gates
   * - ``record-count``, ``record-credit``
     - a record offered by the builder (``rec_valid``) is taken at most
       ``WAIT_LIMIT`` cycles after it is first offered, 54 by default
     - proved by ``record-wait``, with 49 cycles to spare
   * - ``record-count``, ``record-credit``
     - the outputs of ``peak_finder`` are free in every cycle, and so are
       all other inputs of the engine and the builder
     - an over-approximation of the data path, so the proof holds for any
       samples. The carry ring, template store and lanes then lie outside
       the property's cone and are dropped
   * - ``record-count``, ``record-credit``, ``record-wait``
     - a clock gate passes its clock on (``formal/clock_gate.sv``)
     - the solvers take no clock derived from logic. Every gated bank in
       the harnesses keeps its own load condition, so it takes the same
       values whether its gate opens or not
   * - ``record-credit``, second stage
     - the five sequencing facts
     - proved by abc pdr in the first stage
   * - ``record-wait``
     - ``rst_n`` is low in the first cycle and free afterwards
     - the chip reset at power-up. A later chip reset can come at any time
   * - ``record-wait``
     - ``test_mode`` is low
     - functional mode and MBIST (Atrium-PUD Interface, section Test and
       MBIST pins)
   * - ``record-wait``
     - a channel's builder offers a record only while its ``credits`` is
       below 128
     - the credit rule, proved by ``record-credit`` as ``credit_kept``, with
       ``credits`` read as ``in_record_path`` (below)
   * - ``record-wait``
     - finds and record fields, link operations, ``tx_ready``,
       ``mbist_start``, ``fail_bits``, ``cfg_rdata`` and ``link_discards``
       are free in every cycle, and so are the SRAM's read data and the
       channel of each credit return
     - over-approximations. Every pattern of SOFT_RESET writes, readbacks,
       link back-pressure and MBIST starts is covered
   * - ``record-wait``, trace search after a failed induction
     - a find comes only while the builder is empty or hands its record over
     - the builder's own rule ``record_not_lost``. It keeps the trace free of
       overwrites. The proofs do not use it, so they also cover overwritten
       records

That ``credits`` equals ``in_record_path`` is checked by reading only, and
is not proved. Its update is copied from ``subtraction_engine``, and its
inputs are wired as in ``channel`` and ``atrium_core``: the core reset, a
clear on ``bist_en``, a step up on a taken record and a step down on that
channel's ``credit_return``.

The checks leave these out:

* The builder's assertion that no record is overwritten uses a sequence
  implication that the formal front end does not read, so no check proves
  it.
* ``test_mode`` high, which the Interface excludes. The soft resets then
  leave the builder alone, so the MBIST hold would keep a record for the
  whole test.
* ``link_tx``, ``link_rx``, their asynchronous FIFOs and ``link_clk``.
  Asynchronous resets follow sby's model, in which a reset clears a flop in
  the cycle it asserts.
* The channel number of the builders. All four in ``record-wait`` have
  ``CHANNEL`` 0, which sets only data bits.
* An overfill of the FIFO without the credit rule. The induction of
  ``record-wait`` then fails on a lemma, which is no counterexample, and a
  real overfill needs more than 512 records, too deep for a bounded check.

``make record-count WAIT_LIMIT=56`` finds a count of 2 in about 15 s, and so
does a limit of 55. ``make record-wait WAIT_LIMIT=4`` finds the trace above
in about 4 s. The sign-off's faults check plants a default of 56 for
``record-count`` and of 4 for ``record-wait``, and expects these failures.
