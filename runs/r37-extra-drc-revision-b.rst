r37: the kit's extra DRC rules on revision B
============================================

The kit's extra DRC rules ran once on revision B's final GDS, the one that
run r33 built and runs r34 and r35 used (SHA-256 5923bcdb...ef13226), at
commit a411bd9, alone on the machine after the record run r34::

   signoff run signoff/extra/atrium.toml --only drc --out build/signoff-extra -j 8

It took 98 min 11 s wall. The result::

   PASS  drc          3 of 3 items passed, 5886 s
           note: not counted: 987 markers inside black boxes, where a bond pad meets its I/O cell (Pad.fR_M2, Pad.fR_M3, Pad.fR_M4, Pad.fR_M5, Pad.fR_TM1, Pad.fR_TM2)
   SIGNOFF PARTIAL atrium (not signed off): 1 passed; not run: lock, design, ...

The items: no shape of the database is missing from the GDS, no cell
differs between the GDS and the database, and 863 KLayout rules with the
density rules ran with no violation. The 987 Pad.fR markers at the kit's
bond pad and I/O cell are the same count as in releases 1.0 to 1.2 and are
noted by the sign-off command, not counted. The SRAMs, pads, corner and
filler cells of the kit are black boxes to the check.

This is not the release run's check. The release run builds the GDS again
from a clean checkout; if its GDS is the same layout, this result holds
for it, and otherwise the rules run again on the release GDS.
