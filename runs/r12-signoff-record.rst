r12: sign-off run with --record
===============================

``signoff run signoff/atrium.toml --record -j 8`` on the layout of r11
(same tree, commit 2f7cf92, nothing rebuilt), 31 minutes. The command
passed every check and wrote its main figures to runs/signoff.csv::

   PASS  slack        57 of 57 items passed
   PASS  drc          3 of 3 items passed
   PASS  lvs          23 of 23 items passed
   PASS  gatesim      22 of 22 items passed
   PASS  mutants      2 of 2 items passed
   N/A   record       18 figures were written to runs/signoff.csv, not compared
   SIGNOFF PASS atrium: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

The figures equal those of r11 (setup 0.999 ns, hold 0.066 ns, 109.3 mW).
The chip is still not signed off as a whole: the project's own clock-tree
check fails on the trunk widths of r11, and the rows cells_planned,
clock_trunk_width and capture_mode_timing stand in signoff/pending.
