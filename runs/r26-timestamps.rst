r26: timestamps after newer flashes
===================================

Runs on commit dc38e2e, four threads. r19 left one case open: a record
built after two newer flashes counted from the second newest flash in the
RTL and from the flash before its peak in the model.

Cause
-----

Each channel moved its two flash marks, G_last and G_prev, at every rise of
the flash bit at its input, and ``record_builder`` took the marks as they
stood when the record was built. The engine builds a record of window e
after the writer has passed sample 128e + 131, later when it lags. The
model builds each window as soon as its look-ahead is in.

.. list-table:: Timestamp by newer flashes before this change
   :header-rows: 1

   * - Rises after the peak when the record is built
     - RTL
     - Model
   * - 0
     - from G_last, right
     - from G_last, right
   * - 1
     - from G_prev, right
     - from G_prev, right
   * - 2 or more
     - a - G_prev, negative, from the second newest rise, which depends on
       the lag
     - right, as it sees rises up to 128e + 131 only; wrong like the RTL
       when two rises fall between the peak and 128e + 131 (flashes shorter
       than a window) or when its engine is held

Rule and cost
-------------

The RTL starts window e only while at most sample 128e + 1791 has been
streamed (lag of 13 windows), and builds its last record at most 577 core
cycles later (eight passes and the carry sweep), while at most 289 samples
arrive. Rises that can lie after a peak when its record is built thus span
samples 128e + 1 to 128e + 2079. The interface sets no spacing between
flashes, and the flash bit can rise at every second sample, so the latest
rise before every peak needs up to 1,040 positions per channel, about
12,500 flops at 12 bits each against the 48 of the two marks, far more
than a counter.

The rule is therefore: a rise counts if it comes at least 2,176 samples
(17 windows, 43.52 us) after the last counted rise, taken mod 2^24, and the
timestamp counts from the latest counted rise at or before the peak. Two
counted rises cannot both lie after a peak when its record is built, so the
two marks give this timestamp for any number of flashes and any lag. The
host applies the same rule to the flashes it drives. The cost is one 24-bit
subtractor and a comparator per channel and no flop. A third mark (24
flops) would halve the spacing to 9 windows.

In the twelve runs a probe outside the bench found the latest sample
streamed when a record of window e was built at most at 128e + 2015
(``stall``, channel 2, pass limit 8 at a lag of 13).

Changes
-------

- ``rtl/channel.sv``: the marks move on ``flash_counted``, a rise with
  ``stream_index - flash_last`` at least 2,176. The stream still starts at
  any rise.
- ``model/atrium_model.py``: the same test in ``push_sample``
  (``FLASH_SPACING``). Its timestamp check now runs once freely and once
  with the engine held 7 windows across three flashes. The old model gives
  ``[300, 2400, 50, 100, 100]`` and ``[300, 16777016, 16777166, 100, 100]``
  where both must be ``[300, 2400, 50, 300, 100]``.
- ``tests/gen_cases.py``: in ``stall`` three 8-sample flashes, 30 samples
  apart, from window 57 on. The engines lag 13 windows and ``link_out_ready``
  rises at window 60. The probe counted 41 records built after at least two
  of them (10 or 11 per channel). The run's simulated time is unchanged
  (293 us). The ``mbist``, ``random``, ``resets`` and ``resetsweep`` cases
  change their expected timestamps, since their flashes come closer than
  2,176 samples.

Results
-------

With the previous RTL and model, the ``stall`` case alone fails (16 of 17
items). The first record after channel 0's restart at window 47 counts from
the second flash (-1,288) where the model counts 2,986 from the flash of
window 24. No restart candidate matches it, so the bench compares it with
the next listed record::

   ERROR 250151471 ns: ch0 record 128 (segment 0 window 36) mismatch
     expected ch0 type 0 ts 1601 P 1677 ft -62 drop 0 la 0 lim 0 sat 0 pass 1 phase -1 low 0
     got      ch0 type 0 ts 16775928 P 1582 ft -54 drop 1 la 0 lim 0 sat 0 pass 1 phase -1 low 0

With the new cases on the previous RTL, ``stall``, ``resets``,
``resetsweep``, ``mbist`` and ``random`` fail (12 of 17). With the change
all twelve runs pass::

   250151471 ns: ch0 restarts after a drop at window 47 (candidates 47..47, last window 35)
   records matched: 188 188 180 188, readbacks 20, read drops 0, link discards 0, drop restarts 5
   BENCH PASS

.. list-table:: Checks of the change
   :header-rows: 1

   * - Check
     - Result
   * - ``--only design,bench``
     - PASS, 17 of 17, 14 s (the unchanged design: 18 s)
   * - ``--only lock,design,bench,coverage,mutants`` (CI's set)
     - the rest PASS, 5.7 min, with the lock not compared
   * - ``--only faults``
     - PASS, 5 of 5, 73 s; ``without_timestamp_fix`` fails the bench in
       the same five runs
   * - ``--only lock,design,bench,faults`` on commit dc38e2e, with the
       sweep and the REVISION register beside it
     - PASS, lock 2 of 2, bench 17 of 17 in 16 s, faults 5 of 5 in 64 s
   * - ``atrium_model.py --selftest``
     - 11 passed, 0 failed

Not run: synthesis, equivalence, layout and the netlist bench. Release 1.2's
layout does not carry the change.

Weaknesses
----------

- The bound of sample 128e + 2079 comes from the schedule. The bench
  reaches 128e + 2015 and places no counted rise near the bound.
- Flashes less than 2,176 samples apart no longer all restart the
  timestamps. A channel that a soft reset restarted counts from its own
  stream start, and can count other flashes than the rest while flashes
  come that close.
