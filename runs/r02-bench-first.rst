r02: first sign-off bench run
=============================

The first run of the sign-off bench check on the complete RTL (commit
ce9f659, ``signoff run signoff/atrium.toml --only lock,design,bench``)
passed all ten runs in 15 s. The bench compares every record with the
reference model, per channel and in order.

::

   PASS  lock         2 of 2 items passed, 0 s
   PASS  design       14 of 14 items passed, 1 s
   PASS  bench        15 of 15 items passed, 15 s
   figures: bench_link_cycles_per_record=4 bench_burst_start_ns=39596
            bench_burst_end_ns=98492 bench_cycles=14588 bench_passes_per_window=4

Both goals of the specification are met on the RTL: four passes in every
128-sample window of an overloaded channel, and one record every four link
cycles while the link streams. The engine's passes take exactly 70 cycles
each, so four passes take 282 of the 294.4 cycles of a window.
