r34: record of revision B's final layout, and the droop estimate's bounds
========================================================================

The layout that run r33 built at commit 9ecf22b is revision B's final
layout: the commits after it up to a411bd9 change documents, the make files'
dates and flags and the droop script only, and every stage's stamp in the
build folder was unchanged. This record takes the sign-off's record on it and
reads the droop estimate again with three figures added.

Record
------

::

   signoff run signoff/atrium.toml --record --out build/signoff-record -j 8

ran at commit 8c000db on that build folder, 35 min 54 s wall, alone but for
the change trial of run r35 (10 minutes, four threads) in its first
minutes. The verdict::

   PASS  slack        72 of 72 items passed, 292 s
   PASS  power        5 of 5 items passed, 953 s
   PASS  ir           2 of 2 items passed, 1891 s
   PASS  lvs          23 of 23 items passed, 2031 s
   PASS  drc          3 of 3 items passed, 2045 s
   PASS  goals        3 of 3 items passed, 0 s
   PASS  faults       8 of 8 items passed, 99 s
   N/A   record       18 figures were written to runs/signoff.csv, not compared
   SIGNOFF PASS atrium: 30 passed; not applicable: frozen, rebuilt, levels, record

Every other check passed as in r33. The figures written equal r33's: setup
slack 1.111 ns, hold 0.069 ns, power 111.48 mW, cell area 1.699 mm2,
81,286 synthesized cells, wire 5.571 m, 26 exceptions over 58,588 endpoints.
The rows of release 1.2's change configuration (``atrium-eco``), which left
this checkout with its configuration, were taken out of
``runs/signoff.csv``; release 1.2's commit keeps them.

Two flow faults came to light while the record and trial were prepared:

- The fill keep-out list is written by the final stage before the database,
  so it was older than ``atrium.odb``, and every later make drew the GDS
  fill again (about 6 minutes) over the GDS the sign-off had judged. In
  r33 the own checks' make did so after the sign-off run. The final stage
  now dates the list after the database (commit 4706b1b), and the build
  folder's list was dated by hand to match; ``make -n`` then names no base
  stage.
- ``make signoff`` could not pass ``--release``. It takes
  ``SIGNOFF_FLAGS`` now (commit a411bd9). ``--release`` refuses ``--only``
  ("a release runs every check"), so it can be tried only by a whole run.

Droop estimate
--------------

``make droop`` on r33's sign-off run and layout, with the script of this
commit; the whole report is `r34-droop.txt <r34-droop.txt>`_::

   chip: mean 0.733 nC a cycle, busiest tiles together 0.858 nC, decap 2.888 nF, quiet nodes 0.795 nF
   whole core as one tile: busiest cycle 0.751 nC against 3.683 nF, droop 16.99% of VDD
   every fill site decap (0.554 mm2 at 2.83 fF/um2): 5.249 nF, droop 11.92% of VDD
   every row site decap and no logic (3.290 mm2): 9.300 nF, droop 6.73% of VDD
   the budget needs 12.515 nF on the chip, or the pads to deliver 71% of the busiest cycle's charge within the cycle
   droop: FAIL, 58 tiles over 5% of VDD, worst 69.30% in tile 5,6

The tile figures are r33's to the digit; the four lines above the verdict
are new. The first takes the whole core as one tile, as if the grid shared
every tile's charge within the cycle, which no spread of the same decap can
beat. The second turns every fill site of the final layout into
``sg13g2_decap_8`` as well, leaving no room for the ECO stage's hold
buffers. The third turns every row site of the core into decap and leaves
out the logic altogether. Even that stays above 5%, so under the estimate's
method, in which the pads deliver no more than the mean current within a
cycle, no layout of this design in the fixed outline meets the budget. The
budget needs the package and board to deliver about 71% of a busy cycle's
charge through the pads within the cycle; the integration notes now state
that need (Atrium-PUD Integration, section Supplies) and the specification
the reasoning (section Supply droop).

The pass path of the script was seen with the charges scaled down::

   make droop DROOP_OPTIONS="--charge-scale 0.05" DROOP_REPORT=/tmp/droop_scaled.rpt
   droop: pass, worst 3.46% of VDD in tile 5,6 against 5%

The check stays in ``make own-checks`` and fails there; it is listed as a
miss, not waived.

Not done
--------

- No dynamic analysis of the grid and no package model: the estimate is a
  charge balance of one cycle, with the stated method.
- The own checks were not run again on this record; r33 ran them on the
  same layout.
