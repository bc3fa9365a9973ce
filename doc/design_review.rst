========================
Atrium-PUD Design Review
========================

The plan was reviewed against the requirements before design work by readers
who had no part in it. They worked concrete cases through it, recomputed its
budgets and reported only faults they could show with a failing case. The
plan was then fixed, and a second reading of the fixed plan added the cases
R2-1 to R2-5. Faults found later in the implementation are added as rows
IR-1 onward. Bench runs are named by their ``+test`` argument and layout runs
by their run record. A row is open while the test or run that covers it does
not exist yet or has not passed.

.. list-table::
   :header-rows: 1
   :widths: 6 28 8 30 20 8

   * - Row
     - Failing case
     - Severity
     - Fix, or reason for none
     - Covered by
     - State
   * - DR-1
     - Back-to-back reads ask for 8.3 M answers/s against 6.25 M records/s
       while ``link_out_ready`` may stall, and the input has no ready. A
       waiting decoder loses bytes and can take data as a header.
     - serious
     - The decoder never waits. One readback holding register is sent
       between records, bypassing the record FIFO. A read that finds it full
       is dropped and counted.
     - ``+test=readback`` (reads and writes back to back with
       ``link_out_ready`` low, all writes land, drop count exact)
     - covered
   * - DR-2
     - A 50 us decay gives a pole or a zero of 0.9996. Rounded in 16 bits,
       any \|y\| below about 1,260 LSB is a fixed point of the pole, and the
       stream keeps an offset. Below the same \|xp\| the zero acts as 1, and
       the pole sums the loss.
     - serious
     - Error feedback of the rounding remainder of both products. Zero and
       pole both coded as 1 - C * 2^-K with K up to 24, for the fine steps
       that pole-zero cancellation needs.
     - slow-pole cases: model self-test (K = 24, C = 6711, impulses and
       steps of +-2,000 LSB in one section and through both, state reaches
       0, and the same zero against that pole passes them within 1 LSB),
       ``+test=edges`` (channel 3 at that pole after steps and an impulse,
       bit-exact), ``+test=section_zero`` (that zero against poles of 0,
       4 us, 1 us and its own, bit-exact)
     - covered
   * - DR-3
     - A pulse halfway between samples, subtracted at the integer peak,
       leaves +1,670 (A = 10,000), recorded as a second pulse.
     - serious
     - Template applied at a quarter-sample phase found without division,
       by interpolation between template samples, and scaled by a gain per
       phase (GAIN_M2 to GAIN_P2) that restores its weight at the peak.
       Interpolation alone still gave a second record at half-sample
       offsets.
     - model off-grid self-test (offsets in steps of 1/16 sample give one
       record, and two at a half sample without the gains),
       ``+test=edges`` (off-grid pulses on channel 1, no record the model
       lacks)
     - covered
   * - DR-4
     - A pile-up pair across a window boundary loses the smaller pulse, and
       sample 127 is judged against a raw next sample.
     - serious
     - Look-ahead of the next window's first word less the carry, look-ahead
       peaks recorded in the current window and carried whole, previous
       window's last residual as left neighbour.
     - ``+test=edges`` (pairs 3 and 4 samples apart give the same records
       inside a window and across a boundary), ``+test=overload`` (passes
       of 70 cycles)
     - covered
   * - DR-5
     - With ``link_out_ready`` low across two flashes an engine stalls in
       pass 1, the writer overwrites its window, and the carry lands in a
       non-adjacent window.
     - serious
     - A window starts only with record credit for its pass limit. Windows
       are dropped between windows at a lag of 14, and a drop clears the
       carry.
     - ``+test=stall``
     - covered
   * - DR-6
     - A link transmitter reset mid-record jumps the Gray pointer by more
       than one code and breaks the four-beat framing.
     - serious
     - The reset takes effect at a record boundary, resets the reading side
       before the writing side and counts discarded records.
     - ``+test=linkreset`` (reset in each beat, next record whole, no stale
       record)
     - covered
   * - DR-7
     - The last peak of a window stopped at the pass limit is never carried,
       so its tail reappears as a false record in the next window.
     - serious
     - Carry accumulated as soon as a peak is found.
     - ``+test=edges`` (limit stop with the last peak near the window end)
     - covered
   * - DR-8
     - A channel band between two SRAMs packs to 72% to 86% after scan, tree
       and repair, while the shared strips stay near 9%.
     - serious
     - Bands sized for at most 60% after scan, tree, repair and halos, with
       a 280 um logic column between the SRAM columns.
     - band density after placement, 51.5% to 53.3% against 60% (r06).
       The global-route overflow is still open.
     - covered
   * - DR-9
     - With the engine eight windows behind the writer, new poles and a new
       template apply at different windows.
     - serious
     - A commit tags the staged set with a window number at which both
       sets switch. Writes are refused and counted while pending.
     - ``+test=config`` (commit during a burst with the engine lagging),
       ``+test=stall``
     - covered
   * - DR-10
     - The input pad's fall is 0.57 ns slower than its rise at slow, so the
       falling-edge capture flops miss the 0.6 ns port-skew bound.
     - serious
     - The falling-edge branch is tapped earlier. A corner that still misses
       is listed as registers clocked apart for pin timing, with the
       measured reason.
     - sign-off clocks check, all corners (r11: port skew 0.069 ns at
       worst; the branch lies within 0.05 ns of the ``adc_clk`` mean, r09)
     - covered
   * - DR-11
     - Four records a window were stated as sustained, but n pulses take
       n + 1 passes.
     - minor
     - Both rates stated: three cleared pulses a window, four records a
       window in overload.
     - ``+test=overload`` (4.00 passes per window)
     - covered
   * - DR-12
     - A template written one sample per packet takes 5.1 us and runs
       windows on a half-new template.
     - minor
     - Staging registers and a commit.
     - ``+test=config`` (commit mid-window)
     - covered
   * - DR-13
     - Fail bits read through the record FIFO under test, and a reset after
       MBIST clears them.
     - minor
     - Readback bypasses the record FIFO. The controller restarts the
       datapath itself and keeps its results.
     - ``+test=mbist`` (test, readback of fail bits, traffic without a pin
       reset)
     - covered
   * - DR-14
     - A lockup latch in front of a falling-edge chain head opens on the
       edge at which the head samples.
     - minor
     - No lockup latch in front of a falling-edge flop.
     - scan shift simulation on the routed netlist (``make scan-shift``,
       r11: eight chains pass)
     - covered
   * - DR-15
     - MBIST entered in mid-traffic can access an SRAM in the cycle next to
       a change of ``A_BIST_EN``.
     - minor
     - The collar holds both enables low for a cycle on each side of the
       change, and ``A_BIST_CLK`` shares ``A_CLK``.
     - ``+test=mbist`` (start in mid-traffic, fault-free SRAMs pass)
     - covered
   * - DR-16
     - Two tails of 18,000 add to 36,000 and wrap to -29,536.
     - minor
     - Saturating accumulation and subtraction.
     - ``+test=edges`` (two large overlapping tails across a boundary)
     - covered
   * - DR-17
     - A lightly loaded workload reads below flash-burst power, and the 1.6%
       limit is then checked at too low a current.
     - minor
     - The power window covers only back-to-back passes at the pass limit
       on all engines with the link streaming.
     - sign-off power over the workload's burst window, 39.6 us to 98.5 us,
       in which the link carries a record every 4.000 link cycles and every
       engine runs at the pass limit (r11: 109.3 mW, static drop 0.34%)
     - covered
   * - DR-18
     - The record SRAM in the east half of the north strip covered the link
       input pads and the ``link_clk`` trunk.
     - minor
     - Record SRAM at the west end, under the test pins.
     - floorplan macro check, placed floorplan picture
       (``doc/images/atrium_placed.png``, r06)
     - covered
   * - DR-19
     - SRAM input hold of 0.85 ns to 1.0 ns at slow against 0.35 ns clock to
       output needs hold buffers on about 150 pins per SRAM.
     - minor
     - SRAM clocks advanced by about 0.9 ns at slow.
     - sign-off hold at slow and fast (r11: passes), hold buffers per SRAM
       advance (r09: none on SRAM inputs at a 1.24 ns advance)
     - covered
   * - DR-20
     - The output pads' Liberty limit of 2.1 pF fails all link outputs at
       10 pF.
     - minor
     - The pads' outside pins are held to the range of their delay tables
       (15 pF).
     - sign-off electrical (r11: 28 of 28 items pass, 19 pad pins held to
       their tables' range)
     - covered
   * - DR-21
     - The SRAMs are 784.48 um wide, so a 784 um tile overlaps.
     - minor
     - SRAM columns at least 785 um.
     - CI floorplan and macro checks (r05, r06)
     - covered
   * - R2-1
     - A commit whose tagged window is dropped never completes and locks
       the channel's configuration.
     - serious
     - The engine set switches at the first window started with the tag
       reached, and the pending bit clears there.
     - ``+test=stall`` (commit whose tagged window is dropped)
     - covered
   * - R2-2
     - A drop during a window puts its carry into the wrong window, and a
       claimed look-ahead peak is recorded twice.
     - serious
     - Drops happen only between windows, and clear the carry, the claimed
       start and the left neighbour. The lag stays below 15.9 windows.
     - ``+test=stall``
     - covered
   * - R2-3
     - Scan capture between clock domains (``test_mode`` = 1, ``scan_en`` =
       0, all trees on ``core_clk``) is not timed in any signed-off mode.
     - serious
     - Mode ``capture`` (``constraints/capture.sdc``): one 50 ns clock on
       ``core_clk``, no crossing exception, tester port timing as in shift.
       The test-mode trees are balanced at their roots, and the clock-tree,
       routing and ECO repairs include the mode.
     - sign-off slack in capture (r14: setup 2.620 ns, hold 0.075 ns, worst
       path between trees 0.092 ns)
     - covered
   * - R2-4
     - One carry multiplier is too slow to finish before the next window's
       pass 1 consumes the carry.
     - serious
     - Carry words computed two per cycle in sample order as soon as the
       peak is found. Any wait counts in the window budget at
       TEMPLATE_LENGTH 48.
     - ``+test=overload`` (passes per window)
     - covered
   * - R2-5
     - The timestamp has no defined link to the sample, so channels
       disagree on a simultaneous pulse.
     - serious
     - ``flash_gate`` synchronized once into ``adc_clk`` and carried with
       each sample. The timestamp counts samples from that mark.
     - ``+test=workload`` (equal timestamps on all four channels)
     - covered
   * - IR-1
     - The MBIST hold asserts the channel soft resets, which also reset the
       collars of the eight channel SRAMs. These SRAMs saw no BIST operation
       and could never fail. Found by the mutant analysis of the bench (a
       stuck ``A_BIST_CLK`` on a channel SRAM survived, r03).
     - serious
     - The channel SRAM collars take the chip reset and not the channel soft
       reset (commit "Keep the channel SRAM collars out of the channel soft
       reset").
     - ``+test=mbist``, mutant run r08
     - covered
   * - IR-2
     - With fault-free SRAM models no collar's compare and fail bit is ever
       exercised, so an inverted operation valid in the collar of channel 0
       SRAM A passes every run: that SRAM is never tested and MBIST still
       reports a pass.
     - serious
     - A fault run forces one read data bit of chosen SRAM models from a
       module bound into them. MBIST must name channel 0 SRAM A alone
       (0xC001) and all nine SRAMs (0xC1FF), then pass. The inverted operation
       valid, patched into a copy of the RTL, fails it with 0xC1FE.
     - ``+test=mbist_fault`` on the RTL (``make mbist-fault``) and on the
       routed netlist (``make gate-mbist``)
     - covered
   * - IR-3
     - The assertion ``record_not_lost`` of ``record_builder`` has no reset
       qualifier. From a random two-state start it fires at the first
       ``core_clk`` edge, before the reset has acted (``+test=resets`` with
       random starts 2, 3 and 6).
     - minor
     - The bench turns the design's assertions on once the first reset has
       held for 200 ns. The RTL is frozen, so the assertion keeps its form.
     - ``make bench-random-start``
     - covered
   * - IR-4
     - The bench forgot the outstanding reads at each chip reset, so a
       readback lost well before the reset went unseen. A LINK_DISCARDS read
       dropped by a full holding register was never checked in a draft of
       the reset sweep. Records found before a chip reset were also accepted
       after it.
     - minor
     - A read still unanswered 2 us after it was sent fails at a chip reset
       while the link runs, and a record of an earlier reset's stream fails
       after a chip reset.
     - every run with a chip reset, ``+test=resetsweep``
     - covered
   * - IR-5
     - The router narrows a trunk wire with the double-width rule to the
       minimum width for 1.3 um to 1.4 um before each pin, so the
       ``core_clk`` and ``link_clk`` trunks were under twice the minimum
       width where they enter the pad, the clock mux and the first buffer
       (own clock-tree check, r11).
     - minor
     - After detailed routing every tapered trunk wire gets the trunk rule
       again, checked by the router's DRC. Where a neighbouring pin leaves no
       room, it stays narrow only within 0.8 um of the pin.
     - own check ``clock-tree`` (r14), sign-off drc
     - covered
   * - IR-6
     - The kit's extra DRC rules, which the sign-off leaves out at this size,
       marked the GDS of r11: supply pad straps of 37 um on TopMetal1 and
       65 um on TopMetal2 wider than 30 um without slits (Slt.c, 12
       markers), and fill parts under 1.0 um wide across a corner on Metal1
       to Metal3 (MnFil.a1, 2,456 markers).
     - minor
     - Each pad strap is drawn as fingers of at most 25 um with 6 um gaps,
       one bar where it crosses a ring on the other layer. The fill drops a
       part that fails the width check.
     - sign-off drc with the extra rules on the release GDS (r15: 863 rules
       clean)
     - covered
   * - IR-7
     - Release 1.0 has no spare cells. A logic fix found after tapeout would
       need new base layers and so every mask, and a fix that needs a flop
       would also add a sink to a built clock tree.
     - serious
     - 64 spare groups on a 300 um grid, each with inverters, buffers, NAND,
       NOR, AOI, OAI, XOR, XNOR, a mux, two antenna diodes and two scan
       flops. The flops hang on their band's clock root before the trees are
       built and sit in the scan chains. Inputs are tied, outputs open, and
       every spare is dont_touch once its tree is built.
     - floorplan check (mix, share, reach, clocks, ties), ``make
       scan-shift``, ``make equiv-final``, the sign-off of r18
     - covered
   * - IR-8
     - The core has no decap. Decap placed after routing breaks M1.b beside
       routed Metal1, and the ECO stage began with ``remove_fillers``, which
       deletes every spacer cell, the kit's decap cells among them.
     - minor
     - Decap is inserted once, after global routing and ahead of the first
       detailed route, leaving a quarter of each free gap for hold repair.
       The ECO stage removes fill cells by name.
     - sign-off routing, drc, lvs and ir, the own current-density check,
       and the kit's extra DRC rules on the release GDS (r17, r18)
     - covered
   * - IR-9
     - The worst hold slack of release 1.0 is +0.033 ns, ``adc3_data[2]``
       into ``u_ch3.u_capture.low_rise[2]`` at slow, and the link inputs keep
       0.068 ns to 0.081 ns at fast. The rising-edge ADC capture clock
       arrives 2.8 ns after the pin behind the delay that matches the falling
       edge, and the common hold repair stops at 0.08 ns in the flow's
       extraction, which reads the tree earlier than the sign-off.
     - minor
     - The ECO stage puts buffers in front of each input-port endpoint until
       it keeps 0.25 ns in the flow's extraction. No input delay or
       uncertainty changes.
     - own check ``port-timing`` (at least 0.1 ns for every port group in
       every mode at both corners; it failed on the r15 layout), r16, r18
     - covered
   * - IR-10
     - The specification argued that the surviving control mutant cannot be
       seen at the pins from a bounded model check that was run once and not
       kept, and it counted the 54-cycle wait from the take of a record
       rather than from its offer.
     - minor
     - ``make record-count`` proves the count of found records at 0 or 1 for
       every depth (abc pdr) with a record taken within 54 cycles of its
       offer, and finds a count of 2 at 55 and 56 cycles. The arbiter's side
       of the 54 cycles is proved too, no longer only argued: ``make
       record-wait`` proves every offered record taken or cleared within 54
       cycles (the least limit is 5, and 4 fails with a legal trace), and
       ``make record-credit`` proves the engine's credit rule that it needs.
       The mutant stays a survivor.
     - own checks ``record-count``, ``record-wait`` and ``record-credit``,
       the sign-off faults ``record_count_wait_56`` and ``record_wait_4``,
       r29
     - covered
   * - IR-11
     - Two reset cases were untested: ``flash_gate`` already high when a
       reset ends, and a soft reset that outlasts the MBIST hold.
     - minor
     - Cases of ``+test=resets`` and ``+test=mbist`` accept exactly the first
       samples that the synchronizers allow. Both pass on the frozen RTL, so
       no RTL change was made. A link transmitter reset around the hold
       remains untested.
     - ``+test=resets``, ``+test=mbist``, ``make bench-random-start``
     - covered
   * - IR-12
     - The ADC capture flops of channels 1 and 3 are placed in the middle
       and east columns, far from their pads, and not in the port bands of
       the plan. The ``adc_clk`` tree therefore spans the core, which sets
       the 2.8 ns capture clock of IR-9 and keeps the ``adc_clk`` test tree
       0.39 ns behind ``core_clk`` in scan shift and capture.
     - minor
     - None in releases 1.1 and 1.2, where every bound passes: port skew
       0.45 ns against 1.5 ns in test mode, and hold between trees in
       capture. Revision B places the capture in bands beside the pads and
       takes one clock step with a trim of the test roots (rows PR-3 and
       PR-4); every ``adc_clk`` register is in the bands, and the test
       trees lie +0.124 and -0.106 ns from the core registers at slow (run
       r33), as in the release run of revision B (run r39).
     - sign-off clocks and slack in capture, own checks ``port-timing``,
       ``clock-tree`` and the floorplan check
     - closed (r39)
   * - IR-13
     - With the reset of the MBIST controller's per-SRAM fail bits removed
       (``fail_latched <= '0`` in its reset branch), every run of the
       continuous integration passes. Only the start of a test clears those
       bits, so after a failed test a chip reset leaves its fail bits in
       MBIST_STATUS. No run read MBIST_STATUS after a chip reset that
       follows a failed test, and the bench's readback compare passes a bit
       that the four-state simulator leaves unknown, so the same bits
       unknown from power-up pass too.
     - minor
     - No RTL change. ``+test=mbist_fault`` ends with a fourth test that
       fails the four SRAMs B (0xC0AA) and a chip reset, after which
       MBIST_STATUS must read 0x0000. With the reset removed in a copy of
       the RTL the run fails, reading 0x00AA; it passes on the RTL. The
       own check ``bench-random-start`` also fails on that copy, in 9 of
       its 12 runs, which read MBIST_STATUS after a reset from a random
       two-state start; ``resetsweep`` passes there, since its tests clear
       the bits before it reads them. The compare that passes unknown bits is in
       the locked testbench and stays; the weakness is listed in the README.
       The removed reset stands as a planted fault of the sign-off.
     - ``+test=mbist_fault`` on the RTL (``make mbist-fault``) and as an
       extra bench of the sign-off, ``make bench-random-start``, the
       planted fault ``without_mbist_fail_reset``
     - covered

The surviving mutants and the weaknesses that no kept test reaches are listed
in the README.


Functional review after release 1.1
===================================

Release 1.1 was reviewed again for functional faults once it had been
signed off as the mask base. Rows FR-1 to FR-3 are faults of the RTL, fixed
in release 1.2 by a metal-only change (Atrium-PUD Specification, section
Metal-only changes). Row FR-4 corrects the Atrium-PUD
Interface and the reference model, and the RTL is unchanged. Severity is
graded high, medium or low. Each row stays
open until its bench run and the sign-off of the changed layout have
passed. Run r19 shows each case failing on the 1.1 RTL, run r21 the
sign-off of the changed layout, and run r23, the release run of 1.2, the
same sign-off and bench from a clean checkout. Run r25 places the FR-1
trials to reach every offset and bounds the FR-2 restart at the RTL's
figure.

.. list-table::
   :header-rows: 1
   :widths: 6 28 8 30 20 8

   * - Row
     - Failing case
     - Severity
     - Fix, or reason for none
     - Covered by
     - State
   * - FR-1
     - A commit with tag t switches PEAK_THRESHOLD and PASS_LIMIT at the
       start of window t, and the template, TEMPLATE_OFFSET and gains about
       14 core cycles later, once pass 1 has carried the previous window's
       last peak. The flag ``template_switch`` that carries the load was
       cleared by the channel reset, while the threshold and the limit are
       on the chip reset. A channel SOFT_RESET or an MBIST start in those
       14 cycles left the new threshold and limit with the old template,
       offset and gains until the next commit, and every pulse then gave
       repeated records.
     - high
     - ``template_switch`` is on the chip reset, and a channel reset
       completes a pending load in its first cycle. A reset after the
       switch leaves the whole new set, and a reset before it clears the
       pending commit and keeps the whole old set. No flop is added.
     - ``+test=resetsweep`` (24 SOFT_RESET trials and 20 MBIST starts
       across the switch, each channel one core cycle later per round, each
       kind reaching every offset from 1 to 14 cycles, ``make
       sweep-offsets``; each trial leaving one whole set), runs r19, r21
       and r25
     - closed
   * - FR-2
     - The MBIST controller ignored ``mbist_start`` for 17 cycles after
       ``mbist_done`` rose, the 16 cycles of the held soft resets and one
       more, but consumed the edge. A rise 20 ns to 120 ns after
       ``mbist_done`` started no test, and ``mbist_done`` and
       ``mbist_fail`` kept the previous result, a stale pass on a retest.
     - medium
     - One flop (``start_held``) keeps a rise seen after ``mbist_done`` in
       LEAVE or RESTART, and the next test starts when the controller is
       idle. A rise during a running test, before ``mbist_done``, is still
       ignored. ``mbist_done`` falls at the 18th core edge after it rose,
       136.5 ns after a rise 20 ns after it.
     - ``+test=mbist`` (15 tests back to back, ``mbist_start`` rising
       20 ns to 300 ns after ``mbist_done`` in steps of 20 ns, ``mbist_done``
       low by its 18th core edge, or by the fourth after a later rise),
       runs r19, r21 and r25
     - closed
   * - FR-3
     - The link FIFO's write side took a record in the first core cycle of
       the transmitter's soft reset. A readback handed over from the
       holding register in that cycle was cleared with the FIFO and counted
       in LINK_DISCARDS, against the Atrium-PUD Interface, section Resets,
       which keeps the holding register's record for after the reset. The
       review's rate of about one in eighteen for the SOFT_RESET 0x10 form
       was not confirmed. The read and the reset packet pass the same link
       receiver, and the readback entered the FIFO 1, 6, 10 or 14 core
       cycles ahead of the reset, never in its first cycle. The case fails
       through the MBIST hold.
     - medium
     - The FIFO write and ``in_ready`` toward the holding register are
       qualified by ``write_open``, which is low in the cycle the reset
       request arrives.
     - ``+test=linkreset`` (an MBIST start one core cycle before, in and
       one after the cycle in which the readback enters the FIFO, the
       readback after the reset, LINK_DISCARDS equal to the pulse records
       discarded), ``+test=mbist`` (SOFT_RESET 0x10 ending 6, 7 and 15
       cycles after the hold), runs r19 and r21
     - closed
   * - FR-4
     - When the writer has already started window t, the engine switches
       at its next window start, but STATUS bit 0 stays set until the
       writer's next window start, up to 294 core cycles later. The
       Atrium-PUD Interface said that the bit clears at the engine switch,
       and the model never switched the shaper set in this case.
     - low
     - None in the RTL, which is right. The Atrium-PUD Interface and the
       model clear the pending bit when both the shaper set and the engine
       set have switched.
     - ``+test=config`` (a commit against a lagging engine, STATUS polled
       18 times against the model), model self-test (tells the old model
       from the new), runs r19 and r21
     - closed


Functional read before the revision B freeze
============================================

Before the RTL of revision B was frozen, the units that the review after
release 1.1 had not reached were read against the Atrium-PUD Interface, in
four parts: the link receiver and configuration registers, the record path,
the capture side, and the timebase with the fine time, MBIST collars and
clock and reset cells. The reads were made on release 1.2. They covered in
full ``link_rx``, ``config_regs``, ``channel_config``, ``channel``,
``atrium_core``, ``atrium``, ``adc_capture``, ``sample_fifo``,
``baseline_restorer``, ``async_fifo``, ``timebase``, ``fine_time_divider``,
``peak_finder``, ``subtraction_engine``, ``record_builder``,
``record_arbiter``, ``record_fifo``, ``link_tx``, ``mbist_controller``,
``mbist_collar``, ``sram_512x64`` and the clock and reset cells. They
covered in part ``channel_buffers`` (collars and SRAMs), and
``template_store``, ``inverse_shaper`` and ``recursive_section`` where they
take the configuration. ``engine_lane`` and ``carry_buffer`` were not read,
nor ``metal_option``, added after release 1.2, nor ``formal/``. After the
freeze, those three units were read by the engineers who integrated revision
B, with no finding, and the proof harnesses of ``formal/`` by a fresh
reader, who found them sound as documented and the planted fault of the
record count check too loose (fixed); run r36 lists both reads. Rows FR-5
and FR-6 are faults of the RTL, fixed for revision B; the other rows are
behaviours that were safe but unstated, and the Atrium-PUD Interface now
states them. Run r28 shows the two cases failing before their fixes and
passing after.

.. list-table::
   :header-rows: 1
   :widths: 6 28 8 30 20 8

   * - Row
     - Failing case
     - Severity
     - Fix, or reason for none
     - Covered by
     - State
   * - FR-5
     - A channel soft reset, or an MBIST test, while ``adc_clk`` is stopped
       reached the channel's ``adc_clk`` side only through a synchronizer
       that saw no edge. The capture and the write side of the sample FIFO
       kept their state while the core side was reset, and the core side
       then read up to 15 samples from before the reset as a new stream,
       with records of old pulses and STATUS bit 2 kept. Found by two reads.
     - medium
     - The soft reset also asserts the ``adc_clk`` reset synchronizer at
       once, and the synchronized copy still times the release. One OR term
       a channel, no flop; the crossing is listed under the reset scheme.
       The fix with a core-side request flop and a drain (three flops a
       channel) fails the crossings check.
     - ``+test=halt`` (soft reset of two channels, then an MBIST test, with
       ``adc_clk`` stopped: no record and WINDOW 0 after the restart),
       fault ``without_adc_halt_reset_fix``, run r28
     - closed: the case passes and the fault is caught in the release run
       of revision B, SIGNOFF PASS with ``--release`` (r39)
   * - FR-6
     - A channel soft reset or MBIST hold after the engine switch of a
       commit whose tagged window the writer had already started, and
       before the writer's next window, cleared the pending shaper switch.
       The channel then ran the new engine set with the old shaper set until
       the next commit, against the rule of row FR-1 that a reset after the
       switch leaves the whole new set.
     - medium
     - The two pending flops are on the chip reset, and a channel reset
       clears them in its first cycle, where a shaper half left behind by a
       switched engine completes. A reset before the switch still clears
       the whole commit. No flop is added.
     - ``+test=config`` (channel 3, the reset timed at the pins by the last
       record of the window before the tagged one), fault
       ``without_shaper_reset_fix``, run r28
     - closed: the case passes and the fault is caught in the release run
       of revision B, SIGNOFF PASS with ``--release`` (r39)
   * - FR-7
     - A read of LINK_DISCARDS right behind SOFT_RESET 0x10 returns the
       count from before that reset, while its answer leaves after it.
     - low
     - The interface states it (Resets).
     - port-level case of the read, outside the bench
     - closed
   * - FR-8
     - A commit made before a channel's stream has started stays pending,
       and writes stay refused, until the first flash.
     - low
     - The interface states it (Registers), and the integration notes'
       STATUS poll mentions it.
     - port-level case of the read, outside the bench
     - closed
   * - FR-9
     - Reads sent faster than one per 160 ns, STATUS polls included, hold
       off all pulse records, and the channels then drop windows.
     - low
     - The interface states it (Contention and ordering), and the
       integration notes space the STATUS polls.
     - unit-level case of the read
     - closed
   * - FR-10
     - A readback goes out after the records already in the link
       transmitter, up to eight, not ahead of the next pulse record.
     - low
     - The interface states it (Contention and ordering, Link output).
     - reading only
     - closed
   * - FR-11
     - A peak 2^23 samples or more after the latest counted flash counts
       from the counted flash before it, and the counts wrap at 2^24; the
       flash spacing is counted modulo 2^24 as well. Found by two reads.
     - low
     - The interface states it (Contention and ordering, Timestamps
       against newer flashes).
     - builder-level case and port-level case of the reads, outside the
       bench
     - closed
   * - FR-12
     - A record still in a channel's record builder, and a DROPPED flag not
       yet carried by a record, are cleared by the channel's soft reset and
       the MBIST hold without being counted.
     - low
     - The interface states it (Resets).
     - reading only
     - closed
   * - FR-13
     - A sample lost to a full sample FIFO moves the later samples of the
       stream up, so windows and timestamps fall short by the samples lost.
     - low
     - The interface states it (ADC input).
     - port-level case of the read, outside the bench
     - closed


Review of release 1.2
=====================

``make signoff`` was run once from a clean checkout of the release commit
on a slower machine than the release run's. It gave SIGNOFF PASS with the
release figures, and every own check passed but the equivalence proof of
the change.

.. list-table::
   :header-rows: 1
   :widths: 6 28 8 30 20 8

   * - Row
     - Failing case
     - Severity
     - Fix, or reason for none
     - Covered by
     - State
   * - RR-1
     - ``make eco-equiv`` ended with no answer at its 3,600 s budget. The
       hints came from the synthesis of the patched copy, while the routed
       netlist descends from the base's synthesis, so 1,079 compare points
       stayed open after them and the proof went on unguided (114 s on the
       release machine).
     - medium
     - The proof runs in two steps: the patched RTL against its own
       synthesis, guided by that synthesis's stages, then that netlist
       against the routed netlist. Every proof prints its wall time, and
       the budgets are over 100 times the longest step.
     - ``make eco-equiv`` on the 1.2 change, 19 s and 7 s, run r24
     - closed


Review of the release 1.3 plan
==============================

The plan of revision B, the next full-layer base, was read against the
requirements, the plan of record, the 1.2 records and the flow before work
began, by reading only and commonest cases first. Each row changed the plan.

.. list-table::
   :header-rows: 1
   :widths: 6 28 8 30 20 8

   * - Row
     - Failing case
     - Severity
     - Fix, or reason for none
     - Covered by
     - State
   * - PR-1
     - With the fixes of FR-1 to FR-3 in the RTL, the change stage's
       patches no longer apply, so CI's change step and ``make signoff``
       would stop, and the change's configuration, whose frozen table and
       91-net goal describe release 1.2, would still be signed off.
     - high
     - The 1.2 change leaves the main line with the commit that folds its
       fixes in, and is built from its release commit. ``make signoff``
       signs off this layout with ``signoff/atrium.toml``. The change
       tooling takes its patch list (``ECO_PATCHES``) and base
       (``ECO_BASE_LAYOUT``, ``ECO_BASE_SYNTH``) as settings, and each fix
       taken back out is a fault of the main configuration.
     - CI on later commits of the same line (6 of 6 steps, commits
       d15305c and 7169567); faults check, each fix taken out failing the
       bench (8 of 8 faults, run r30)
     - closed
   * - PR-2
     - A revision parameter leaves nothing to flip on metal: synthesis folds
       it into the read logic, a tie swapped for the other kind changes the
       front end, a net strapped to a rail fails LVS, and a route and fill
       redone would change most metal masks.
     - medium
     - Each bit of the REVISION register's metal part is a kept group of a
       tie-high, a tie-low and a buffer, its strap of Via1 and Metal2
       drawn by the flow's final stage (not the router) as an ordinary
       wire, with a Metal2 blockage over both strap paths until then and a
       fill keep-out around the group; ``ECO_STRAPS`` moves a strap with the
       same drawing and no router or new fill.
     - trial of the metal revision from 0 to 1 on the final database (run
       r35): only Via1 and Metal2 change (2 of 55 layers), routed compare
       passes, the patched RTL is proved equal to the routed netlist in
       14 s and 8 s, and the unmoved layout is NOT EQUIVALENT; the
       sign-off's LVS, scan and equivalence pass with the groups as
       ordinary cells (run r34)
     - closed
   * - PR-3
     - A placement region is a fence to the detailed placer, so tree,
       delay, hold and spare cells that later stages put in the ADC bands
       would be pushed out, and the ``adc_clk`` synchronizer of
       ``flash_gate`` in the north strip would keep the tree outside.
     - medium
     - One region of two boxes along the west and south edges holds every
       ``adc_clk`` register, the sample FIFOs and the gates that feed only
       them, the ``flash_gate`` synchronizer included. Before each
       legalization the cells placed inside join it, and the ``adc_clk``
       tree is split at its mux into a branch per band and pulled inside.
       The floorplan check fails on an ``adc_clk`` register or tree cell
       outside the bands or a band over 60%.
     - floorplan check, which fails on the 1.2 layout (no region, 704
       registers and 182 tree cells outside) and passes on revision B's
       layout (715 registers and 296 tree cells inside, bands at 47.6% and
       46.0%, run r33)
     - closed
   * - PR-4
     - Matching the test-mode trees was stated loosely, and no placement
       shortens the test clock's way from the north-centre pad to the clock
       muxes at the south-west corner.
     - medium
     - One clock step: delay at the root of the ``core_clk`` register tree
       until the ``adc_clk`` registers in shift meet the core registers,
       which also raises the SRAM advance, and the ``link_clk`` test root
       delayed to follow. The bound is on the mean arrival of rising-edge
       registers, SRAM pins and the falling-edge branch left out, within
       0.15 ns at slow and fast, measured on the sign-off's extraction by
       the clock-tree check, which fails over it.
     - clock-tree check in shift and capture, sign-off hold in capture;
       missed at slow on the first layout (run r30), met with the ECO
       stage's trim (+0.124 and -0.106 ns at slow, capture hold +0.069 ns,
       runs r32 and r33)
     - closed
   * - PR-5
     - Centring the ADC window in ``func`` with added data delay takes the
       same delay off the ADC setup in scan capture, where the tester
       drives up to 20 ns into a 25 ns falling edge, so a 0.5 ns bound in
       every mode would fail there.
     - medium
     - The 0.5 ns setup and hold bound on the ADC groups applies in
       ``func`` and ``mbist`` only. The ADC setup in ``capture`` is
       reported and kept positive at slow.
     - port-timing check, which fails on the 1.2 layout (ADC hold 0.173 to
       0.216 ns at slow) and passes on revision B's (hold 0.622 ns and
       setup 3.401 ns at slow, ADC setup in capture 3.017 ns, run r33);
       sign-off slack in capture
     - closed


Review of release 1.3
=====================

``make signoff SIGNOFF_FLAGS=--release`` was run once from a clean checkout
of the README's commit on a machine other than the release run's. It gave
SIGNOFF PASS with ``--release`` and the release figures in 96 minutes, and
every own check passed but the listed droop estimate. The sign-off's
per-instance power table and the synthesized netlist of that build were
read as well. Revision C (release 1.4) takes up every row.

.. list-table::
   :header-rows: 1
   :widths: 6 28 8 30 20 8

   * - Row
     - Failing case
     - Severity
     - Fix, or reason for none
     - Covered by
     - State
   * - R13-1
     - The requirements ask for clock gating throughout, but 4,624 of
       13,906 flops (33%) sit behind a clock gate and 8,222 hang on the
       ``core_clk`` root directly: the shapers, most of the engines, the
       MBIST collars, the link and sample FIFO words, the restorers, the
       record builders and the stream registers. Registers draw 46.7 mW of
       the 111.48 mW.
     - medium
     - Revision C gates every bank by its use, with the reset, flush and
       clear terms in each enable, and lists the rest with a reason.
     - ``make clock-gating`` on the synthesized netlist, in CI (13,247 of
       14,182 flops behind a gate, the rest listed); power report of r42,
       65.44 mW against 111.48 mW
     - closed
   * - R13-2
     - The sign-off's power takes the SRAM pins' duties as independent, so
       the access condition of a state-dependent clock-pin power is
       credited at about 0.05 where it holds in about 0.23 of the cycles.
       Counted jointly the SRAMs draw about 35 mW, not 20.2 mW, and drop
       and current density are judged at about 13% too little current.
     - medium
     - A project script computes the SRAM energy from joint access counts
       of the workload and gives the corrected flash-burst power beside
       the sign-off's, with drop and current density at both powers.
     - power report of revision B (r40, 127.48 mW with the SRAMs counted
       jointly) and of revision C (r42, 81.90 mW), with drop and density
       at both powers
     - closed
   * - R13-3
     - The test-tree trim moves in ``buf_4`` steps of 0.195 ns and
       0.132 ns, measured on one layout, against a bound of 0.15 ns; the
       ``adc_clk`` offset keeps 0.026 ns at slow, and any change of the tree
       can move it past the bound.
     - medium
     - A finer trim element, or a step derived on each build, so that each
       offset keeps at least 0.05 ns to the bound at slow and fast.
     - clock-tree check: within the bound on r42 (``adc_clk`` -0.017 /
       +0.104 ns), but 0.046 ns to the bound at fast, short of 0.05 ns
     - open
   * - R13-4
     - The specification puts the falling-edge capture branch within
       0.05 ns of the ``adc_clk`` mean, but r39 gives a port skew of
       0.267 ns (0.055 ns in r23), with a falling-edge capture flop of
       channel 3 latest at 2.831 ns against a mean of 2.564 ns. The cause
       was not traced.
     - low
     - Trace it, then fix the branch or correct the document.
     - traced on the release layout: the south band's falling branch read
       0.17 ns later on the extraction than on the placement's estimate;
       the ECO stage now sizes the branch on the extracted layout, and
       the specification says what it reaches; port skew of the release
       1.4 record
     - open
   * - R13-5
     - The droop estimate's worst tiles (50% to 69%) lie before the SRAM
       pin edges, where the SRAMs draw their charge and little decap
       stands, against 17% over the whole core.
     - low
     - Decap in the strips before the SRAM pin edges and beside the
       busiest banks, within the share kept for hold repair. The budget is
       not re-derived, and the miss stays listed.
     - droop report: the strips fell to 22.5% and 25.7% (r42), but the
       worst tile moved to the south edge at 66.3% (56.0% on r41)
     - open


Review of the release 1.4 plan
==============================

The plan of revision C was read against the requirements, the plan of
record, the release 1.3 record, the RTL and the sign-off's power table and
activity, by reading only and commonest cases first. Each row changed the
plan before work began.

.. list-table::
   :header-rows: 1
   :widths: 6 28 8 30 20 8

   * - Row
     - Failing case
     - Severity
     - Fix, or reason for none
     - Covered by
     - State
   * - P14-1
     - A bank gated on its load enable alone is not cleared by a reset or
       a flush. From a random start in which a reset synchronizer starts
       low, ``rst_n`` is low from time zero and never falls, so the
       asynchronous reset acts only at a clock edge; the record FIFO's
       pointer flush at the end of MBIST, the FR-1 load in the first cycle
       of a channel reset and every synchronous clear also need one. Gated
       on its writes and reads alone, the record FIFO keeps unequal
       pointers after an MBIST started in mid-traffic, and MBIST data
       leaves as records.
     - serious
     - Every gate opens while its reset is active and on every flush,
       clear, load and completion term of its bank.
     - random-start runs, MBIST and the fault run on the routed netlist
       (r41, r42), extra benches ``engine_start`` and ``clock_activity``,
       which fail on a gate without its reset term
     - closed
   * - P14-2
     - Gating only the banks that have a load enable today saves about 14
       to 17 mW against the 16.8 mW needed: the 1,717 ungated flops without
       an enable draw 8.35 mW, and 840 of the buffers' ungated flops are
       MBIST collar registers that are idle outside MBIST.
     - medium
     - Gate by use rather than by today's enable (the collars on BIST
       activity, the read check's registers on its reads), and size the
       saving bank by bank in the specification before the RTL work.
     - the specification's gating plan (section Clock gating, Plan);
       power report of r42, 46 mW saved against 16.8 mW needed
     - closed
   * - P14-3
     - The sign-off's SRAM power does not measure access energy (R13-2),
       so SRAM work judged on it would credit fewer accesses at a fraction
       of their energy.
     - medium
     - SRAM work is judged on accesses per window and on the energy from
       joint counts; the power goal stays on the sign-off's figure, with
       the corrected figure beside it before and after.
     - power reports of r40 to r42: SRAM B writes a channel 2,944 to
       2,208 in the window, SRAMs counted jointly 36.15 to 31.95 mW
     - closed
   * - P14-4
     - Cases that the gating needs cannot join the locked bench, which has
       the twelve runs of ``design.json``; an extra bench counts for
       mutants and coverage in CI but not under ``--release``, where r39
       already lost one mutant this way.
     - low
     - Only the locked runs count at the release. Gating cases go into an
       extra bench that counts in CI, and a mutant that survives at the
       release is listed with its reason.
     - mutants at the release 1.4 run
     - open

The link FIFO's storage is 512 flops (2.21 mW); 550 is the whole FIFO.
