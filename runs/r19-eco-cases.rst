r19: cases of the functional change on the 1.1 RTL
===================================================

The bench of ``eco/bench.patch`` was run in the simulator on five versions of
the RTL: release 1.1, release 1.1 with all three fixes of ``eco/``, and the
fixed RTL with each fix taken out in turn. The bench keeps its twelve runs.
Four runs carry new cases: ``resetsweep`` (soft resets and MBIST starts
across an engine switch), ``mbist`` (restarts after ``mbist_done``, and a
link transmitter reset that outlasts the MBIST hold), ``linkreset`` (a read
ahead of a transmitter reset) and ``config`` (a commit against a lagging
engine, with STATUS polled).

.. list-table:: Runs by RTL
   :header-rows: 1

   * - RTL
     - Runs passing
     - Failing runs
   * - 1.1
     - 9
     - ``linkreset``, ``resetsweep``, ``mbist``
   * - 1.1 with the three fixes
     - 12
     - none
   * - without the template load fix
     - 11
     - ``resetsweep``
   * - without the MBIST restart fix
     - 11
     - ``mbist``
   * - without the link write fix
     - 11
     - ``linkreset``

The unchanged 1.1 bench and cases also pass all twelve runs on the fixed
RTL. The changed runs gave the same results with other seeds.

Soft reset after an engine switch
---------------------------------

Twelve rounds of a SOFT_RESET of all channels step the packet against the
switch in 5 ns, and the four channels switch 40 ns apart, which gives 48
trials. Five rounds of MBIST starts step 8 ns and give 20 more. A probe of
the design, outside the bench, put 37 and 16 of them inside the 14 core
cycles between the switch of threshold and limit and the load of template,
offset and gains. After each reset the records of a segment must match one
whole set, old or new. On 1.1 the run fails at the first check after the
first round::

   ERROR 449271471 ns: ch1 record 173 (segment 26 window 2) mismatch
     expected ch1 type 0 ts 39 P 589 ft -79 drop 0 la 0 lim 0 sat 0 pass 1 phase -1 low 0
     got      ch1 type 0 ts 157 P 2186 ft -65 drop 0 la 0 lim 0 sat 0 pass 3 phase -1 low 0
   ERROR 449431471 ns: ch2 record 259 (segment 29 window 1) mismatch

With the error limit lifted it gives 63 errors in the soft reset rounds and
24 in the MBIST rounds, so each sweep fails by itself.

MBIST restart after ``mbist_done``
----------------------------------

Fifteen tests follow each other with ``mbist_start`` rising 20 to 300 ns
after the previous ``mbist_done`` in 20 ns steps. Each rise must drive
``mbist_done`` low within 40 core cycles and run a whole, passing test. On
1.1 the rises at 20 to 120 ns are lost::

   ERROR 465993552 ns: mbist_done still high 353.9 ns after mbist_start rose 20 ns after it
   ERROR 555727576 ns: mbist_done still high 351.3 ns after mbist_start rose 40 ns after it
   ERROR 914863680 ns: mbist_done still high 349.6 ns after mbist_start rose 120 ns after it

On the fixed RTL ``mbist_done`` falls 145 ns after the 20 ns rise, since the
held request waits for the controller to return to idle.

Readback at a link transmitter reset
------------------------------------

The stated form of the case, a read sent right ahead of SOFT_RESET 0x10 while
the link streams from a backlog, was run in 12 trials and cannot fail on 1.1.
The readback and the reset both come from ``link_clk`` through two-flop
synchronizers, and the probe showed the readback entering the link FIFO 1, 6,
10 or 14 core cycles before the reset, never in its first cycle. A readback
already in the FIFO is discarded under the interface as well. These trials
keep the 1.1 check, which counts a missing readback as a link discard.

The MBIST hold resets the transmitter too, and ``mbist_start`` can be placed
to a fraction of a core cycle. With the link idle, a read is sent and the
hold is made to reach the transmitter one cycle before, in, and one cycle
after the cycle in which the readback enters the FIFO. The readback must
follow after the first two tests, and be counted in LINK_DISCARDS after the
third. On 1.1::

   ERROR 435196871 ns: read of readback ch0 target 7 addr 00 data a7d1 not answered
   ERROR 435671471 ns: LINK_DISCARDS reads 91, 90 records were missing (0 more allowed)

The placement of the start rests on two register stage counts of the design
(five core edges from the read's last byte to the push, three from the start
pin to the hold at the transmitter). A netlist run with a delay near a clock
edge could move it by a cycle, which the third test would then report.

Cases that pass on 1.1
----------------------

A SOFT_RESET 0x10 landing in the last cycles of three MBIST tests keeps the
transmitter in reset 6, 7 and 15 cycles after the hold. The records after it
are whole and the discard count is exact, on 1.1 and on the fixed RTL.

The model now clears STATUS bit 0 when both the shaper set and the engine set
have switched. In ``config`` a commit for window 46 is sent to a channel
whose engine lags (pass limit 6, nine pulses in window 45) while the writer
is in window 47, and STATUS is read 18 times against the model. The chip
read 0x1 three times after the engine switch, then 0x2 and 0x0. The case
passes on 1.1, as the RTL was right. It also passes with the old model,
whose engine never lags, so the model's own check (commit behind the writer)
is what tells the two models apart.

Cost and weaknesses
-------------------

The twelve runs went from 284,018 to 621,395 core cycles and from 7.3 s to
17.3 s of simulator time. Most of it is 24 MBIST tests of about 10,300
cycles each. Netlist runs grow in proportion.

- The FR-1 sweeps leave gaps at single cycle offsets (7 for the soft reset, 6
  and 8 for MBIST). Every offset from 1 to 14 is reached by one of the two.
- The FR-2 check bounds the fall of ``mbist_done`` at 40 core cycles only.
- The first FR-3 part accepts a lost readback as a discard, as 1.1 did.
- A record built after two newer flashes counts from the second newest
  flash, where the model counts from the one before the peak. The interface
  covers one newer flash only, and the new cases keep clear of it.
- The bench's segment limit went from 64 to 256. Before, a segment numbered
  64 or more skipped the choice of its record list without an error. No 1.1
  case reached it.
