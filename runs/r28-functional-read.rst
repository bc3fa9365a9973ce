r28: functional read before the revision B freeze
=================================================

Runs on commit 8a49cef, four threads. Four reads of release 1.2 against
the Atrium-PUD Interface covered the units that the review after release
1.1 had not reached: the link receiver and configuration registers, the
record path, the capture side, and the timebase with the fine time, MBIST
collars and clock and reset cells. The units read in full, in part and not
at all are listed in the Atrium-PUD Design Review, section Functional read
before the revision B freeze. ``engine_lane``, ``carry_buffer``,
``metal_option`` and ``formal/`` were not read.

Findings
--------

.. list-table::
   :header-rows: 1
   :widths: 8 40 52

   * - Row
     - Finding
     - Result
   * - FR-5
     - Soft reset or MBIST test with ``adc_clk`` stopped leaves the
       ``adc_clk`` side unreset, and old samples come back as a new stream
     - ``halt`` fails before the fix, passes after
   * - FR-6
     - Reset after the engine switch and before a late shaper switch leaves
       the new engine set with the old shaper set
     - ``config`` fails before the fix, passes after
   * - FR-7 to FR-13
     - Seven safe behaviours the interface did not state
     - stated in the interface; no RTL change

FR-5: soft reset into a stopped ``adc_clk``
-------------------------------------------

The ``halt`` run gains a tenth phase. The flash is high on the samples left
in the sample FIFOs when ``adc_clk`` stops, with a pulse among them.
Channels 0 and 1 take SOFT_RESET 0x03 8 us into the stop, and all four an
MBIST test 9 us into it, which ends within the 110 us stop. After the
restart no flash comes, so no channel may send a record, and WINDOW must
read 0. On the previous RTL, with ``+max_errors=60``, the run gives 20
errors: 16 records (four per channel) built from the samples before the
reset, and WINDOW reading 4 or 5 on every channel::

   ERROR 341271471 ns: ch1 unexpected record after the last expected one: ch1 type 0 ts 26 P 1468 ...
   ERROR 351031471 ns: readback mismatch
     expected readback ch0 target 0 addr 63 data 0000 (mask ffff)
     got      readback ch0 target 0 addr 63 data 0004
   BENCH FAIL

Channels 2 and 3, reset by the MBIST hold alone, fail the same way, so the
case covers both paths. With the fix::

   337782195 ns: MBIST done, pass
   records matched: 57 59 59 58, readbacks 24, read drops 0, link discards 0, drop restarts 0
   BENCH PASS

Two fixes were proposed. The one chosen lets the soft reset assert the
``adc_clk`` reset synchronizer at once, while the synchronized copy still
holds it until it falls, so the release is timed as before. It is one OR
term a channel and no flop. Test mode masks both terms, so the tester keeps
every reset. The other keeps a request flop on ``core_clk`` until the
``adc_clk`` side is seen in reset, with a synchronizer back and a drain of
the FIFO words meanwhile (three flops a channel). Both were synthesized and
run through the crossings check on a DEF written from the synthesized
netlist, since the check reads the layout's file.

.. list-table:: Crossings check
   :header-rows: 1

   * - RTL
     - Result
   * - previous
     - PASS, 22 of 22
   * - one OR term, no entry added
     - FAIL: 8 crossings in ``func`` and ``mbist`` from
       ``channel_soft_reset`` to the ``adc_clk`` reset synchronizers, with
       no entry
   * - one OR term, a ``reset`` entry with ``to`` on those synchronizers
     - PASS, 23 of 23
   * - three flops
     - FAIL, 19 of 22: logic ahead of the soft reset synchronizer joins
       ``channel_soft_reset`` and the request flop and can glitch, and 8
       crossings in ``func`` and ``mbist`` without an entry

The three-flop form would need one more flop a channel to pass. The new
path also has a ``set_max_delay`` of one core period and no removal check
in ``constraints/crossings.tcl``; before it, synthesis reported the
recovery check from ``core_clk`` into ``adc_clk`` missed by 1.41 ns. The
early run on the netlist passes: sdc 40 of 40, constrained 33 of 33,
exceptions 3 of 3, with 24 exceptions where the previous RTL had 22.

FR-6: shaper set after a reset behind the engine switch
-------------------------------------------------------

The ``config`` run commits a new S1 section to channel 3 for window 54
while the writer is in window 55 and the engine still runs window 53. A new
bench op holds the SOFT_RESET until the last record of window 53 has left
the chip, which shows at the pins that the engine has switched. The reset
lands before the writer starts window 56, and the stream from the next
flash must run with the whole new set. A probe outside the bench put the
engine switch at 156,116 ns, the reset at 156,846 ns and the writer's
window 56 about 550 ns later. On the previous RTL all eight records of the
new stream come out with the old shaper set::

   ERROR 166311471 ns: ch3 record 54 (segment 1 window 0) mismatch
     expected ch3 type 0 ts 48 P 2100 ft 102 drop 0 la 0 lim 0 sat 0 pass 1 phase 2 low 0
     got      ch3 type 0 ts 48 P 2069 ft 92 drop 0 la 0 lim 0 sat 0 pass 1 phase 1 low 0
   BENCH FAIL

With the fix the run passes (records matched 105 49 52 62). The two
pending flops move to the chip reset, the channel reset clears them in its
first cycle, and a shaper half left by a switched engine loads there. The
register count stays at 13,906.

Checks
------

.. list-table::
   :header-rows: 1

   * - Check
     - Result
   * - ``--only design,bench``
     - PASS, 17 of 17, twelve runs in 18 s
   * - ``--only faults``
     - PASS, 7 of 7, 134 s; ``without_adc_halt_reset_fix`` fails ``halt``
       and ``without_shaper_reset_fix`` fails ``config``
   * - Verilator lint of ``atrium_core``, all warnings on, with cell stubs
     - clean; a first form of the FR-6 fix that used ``channel_rst_n`` also
       as a synchronous clear gave SYNCASYNCNET, and the clear now comes
       through a port of its own
   * - ``make xcheck-rtl``
     - pass, control outputs known for 2,000 ns after reset release
   * - ``atrium_model.py --selftest``
     - 11 passed, 0 failed
   * - crossings, on a DEF of the synthesized netlist with both fixes
     - PASS, 23 of 23
   * - early run on that netlist (``--early build/synth/atrium.v``)
     - PASS: sdc 40 of 40, constrained 33 of 33, exceptions 3 of 3
   * - synthesis with both fixes
     - 81,315 cells, 13,906 registers, as many registers as before
   * - ``tests/gen_cases.py`` for all cases
     - only ``halt`` and ``config`` change

Not run: layout, equivalence, the netlist bench, coverage and mutants. No
layout of revision B exists yet, so rows FR-5 and FR-6 stay open until its
sign-off.

The behaviours FR-7 to FR-13 rest on the reads' own cases and reading, not
on this bench: the LINK_DISCARDS read during a link transmitter reset, a
commit before the stream starts, reads holding off pulse records,
readbacks behind the link transmitter's FIFO, timestamps past 2^23 samples
and the 2^24 wrap, records and DROPPED flags cleared in the builder, and a
lost sample shifting the stream.
