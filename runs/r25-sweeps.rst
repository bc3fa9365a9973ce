r25: switch sweep offsets and the MBIST restart bound
=====================================================

Run r19 left two weaknesses in the cases of FR-1 and FR-2: the sweeps of
``resetsweep`` left single core cycles between an engine switch and the
template load unreached by one kind of reset, and ``mbist`` allowed 40 core
cycles for ``mbist_done`` to fall after a restart. This run places the sweep
trials from the clock periods, bounds the restart at the RTL's figure, and
measures the sweep with a probe of the engine that stays outside the bench
(``tb/switch_probe.sv``, ``make sweep-offsets``). All runs were made on the
RTL, the probe in the simulator with seed 1, the bench in the sign-off's
Verilator runs.

Probe
-----

The probe is bound into ``atrium_core``. For each channel it takes the
switch cycle, in which ``start_window && switch_now`` sets the new threshold
and limit, and counts the core cycles to the first cycle in which
``channel_reset`` is high at the engine, with the chip reset high. A reset
during the MBIST hold counts as an MBIST trial, any other as a soft reset.
Without a reset, ``template_load`` came 14 cycles after the switch in every
case (60 loads after the change), so the window of FR-1 is offsets 1 to 14,
14 being the cycle of the load itself. ``make sweep-offsets`` runs
``resetsweep`` with the probe, needs BENCH PASS, prints the offsets of each
kind and fails unless each kind reaches 1 to 14. ``SWEEP_CASE`` names another
case directory.

Offsets reached
---------------

Trials per offset, as the probe printed them. "Later" counts resets that came
after the load.

.. list-table:: Offsets reached before and after the change
   :header-rows: 1
   :widths: 16 42 42

   * - Sweep
     - Before (12 soft and 5 MBIST rounds)
     - After (6 soft and 5 MBIST rounds)
   * - soft reset
     - 1(5) 2(1) 3(2) 4(2) 5(5) 6(2) 7(1) 8(3) 9(3) 10(4) 11(1) 12(2) 13(3)
       14(3), 4 later
     - 1(2) 2(2) 3(1) 4(1) 5(1) 6(2) 7(1) 8(1) 9(1) 10(1) 11(2) 12(1) 13(1)
       14(1), 2 later
   * - MBIST
     - 1(2) 2(1) 3(1) 4(1) 5(2) 7(2) 9(1) 10(2) 11(1) 12(1) 13(1) 14(1),
       2 later; 6 and 8 missing
     - 1 to 14 once each, 7 twice, 2 later

Before the change the soft reset sweep reached offset 7 once (channel 1,
eighth round), with seeds 1, 2 and 3 alike, where r19 reported it missing;
its probe and its count are not kept, so the difference is not explained.
The MBIST sweep missed 6 and 8 as r19 found. The target fails on the old
case of a42e756, unpacked to a directory ``OLD``::

   $ make sweep-offsets SWEEP_CASE=OLD
   switch probe: 86 loads without a reset 14 cycles after the switch
   switch probe: soft reset offsets reached (trials): 1(5) 2(1) 3(2) 4(2) 5(5) 6(2) 7(1) 8(3) 9(3) 10(4) 11(1) 12(2) 13(3) 14(3), 4 later
   switch probe: mbist offsets reached (trials): 1(2) 2(1) 3(1) 4(1) 5(2) 7(2) 9(1) 10(2) 11(1) 12(1) 13(1) 14(1), 2 later
   switch probe: FAIL mbist offsets missing: 6 8
   sweep-offsets: OLD leaves offsets out
   make: *** [signoff/own.mk:126: sweep-offsets] Error 1

Placement of the trials
-----------------------

A channel reset reaches the engine as many core cycles after the switch as
there are ``core_clk`` edges between the ``adc_clk`` edge that brings the
switch and the edge that brings the reset. The four channels switch 40 ns
apart, which is 4 or 5 cycles, so every channel must reach five offsets in a
row for the four to join. In the old sweep the core phase of the switch
moved by an unrelated amount from round to round, so a step of 5 ns or 8 ns
could skip an offset, and near a link edge the bench's random op and byte
times could choose the link edge of a soft reset.

Three clock facts place the new trials. 1,087 samples are 21,740 ns, exactly
2,500 core cycles. 200 ns are 23 core cycles less 8 ps, so 630 link cycles
are 2,898 core cycles less 1.008 ns. And the bench now aligns ``adc_clk`` to
``link_clk`` once before the sweep (op 0x44: the rising edge of a given
sample 5 ns after a ``link_clk`` edge), so that the generator knows the link
phase of every later sample.

- An MBIST round lasts 6,522 samples, 15,000 core cycles, and the start
  moves 8,696 ps later against its sample each round. Every channel's
  offset grows by exactly one per round: channel 0 reached 12 to 16,
  channel 1 7 to 11, channel 2 3 to 7, channel 3 1 and 2.
- A soft reset round lasts 1,259 samples and a stretch of 12.312 ns, 2,897
  core cycles for ``adc_clk``. The SOFT_RESET packet goes out on the
  ``link_clk`` edge 630 link cycles after the previous round's, 1.008 ns
  short of one more core cycle, so an offset grows by one per round and may
  stay once in six rounds, but never skips one. The generator picks the
  sample of the op so that the bench runs it between two byte takes, at
  least 4 ns from either (op 11 to 14.5 ns after the rising edge of the
  sample before, takes 2 to 10 ns after a ``link_clk`` edge). Channel 0
  reached 11 to 16, channel 1 6 to 11, channel 2 1 to 6, channel 3 1 and 2.

With five offsets in a row per channel, the union runs from channel 0's first
offset less 13 or 14 to that offset plus 4. It covers 1 to 14 for a first
offset of 10 to 14. The core phase of the switch, which the sweep does not
fix, moves that first offset by one at most, and the sweep places it at 11
(soft reset) and 12 (MBIST). The sweep was also started 2, 5, 6 and 8
samples later, which puts the aligned edge 0.9, 6.1, 2.6 and 7.9 ns after a
core edge instead of 4.4 ns (the alignment takes the next ``link_clk`` edge,
so 1 and 3 samples give the cases of 0 and 2). The probe again found 1 to 14
for both kinds; channel 0's first offset was 10 or 11 for the soft resets,
12 or 13 for MBIST, and the soft reset offset stayed once in three of the
four.

With the template load fix taken out and the error limit lifted, the soft
reset rounds gave 33 errors and the MBIST rounds 23, so each sweep still
fails by itself.

MBIST restart bound
-------------------

``mbist_done`` rises at the edge that enters LEAVE. LEAVE lasts 16 cycles
and RESTART one; a rise of ``mbist_start`` that the controller sees from
LEAVE on is kept in ``start_held``, and IDLE takes it into ENTER at the 18th
edge after ``mbist_done`` rose, which clears ``mbist_done``. A rise seen in
IDLE passes the two flops of the synchronizer and the edge detector, and
``mbist_done`` falls at the third edge after it. The bench now requires the
fall by the later of the 18th edge after ``mbist_done`` rose and the fourth
after the rise of ``mbist_start``, one edge above the design's three for the
synchronizer, and times the fall from its own edge.

.. list-table:: Fall of ``mbist_done`` in ``+test=mbist``
   :header-rows: 1

   * - Rise after ``mbist_done``
     - Fall, core edges after ``mbist_done`` rose
     - Allowed
   * - 20 to 120 ns
     - 18
     - 18
   * - 140 to 300 ns
     - 19 to 37, the third edge after the rise
     - one edge more

The rise 20 ns after ``mbist_done`` clears it 136.5 ns later, 15.7 core
cycles; r19's 145 ns was this fall seen at the following edge. With LEAVE
made one cycle longer in a copy of the RTL, the old bench passes ``mbist``
(the 20 ns rise seen low 153.9 ns later), and the new one fails it at the
six held rises::

   ERROR 465784848 ns: mbist_done falls at core edge 19 or later after its rise, 18 allowed, start 20 ns after it

Bench time and faults
---------------------

The sign-off's bench check took 17 s before and after, on a machine shared
with other work (load average about 12). The twelve runs went from 619,049 to
602,440 core cycles and their simulator wall time from 12.5 s to 12.4 s;
``resetsweep`` went from 158,457 to 141,848 cycles. The faults check passed,
4 of 4 in 90 s: the template load fix taken out fails ``resetsweep``, the
MBIST restart fix ``mbist`` (``mbist_done`` still high at edge 19 after the
20 ns rise) and the link write fix ``linkreset``, and the record count proof fails at a
wait limit of 56.

The sweep's placement holds at the bench's clock periods only, since its
rounds are whole numbers of core cycles; a run at another core period keeps
the checks of each trial but not the coverage of offsets. ``make
sweep-offsets`` is not part of CI or of the own checks.
