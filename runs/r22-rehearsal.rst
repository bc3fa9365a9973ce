r22: make signoff from a clean checkout, ahead of the release run
=================================================================

``make signoff`` ran in a fresh clone of commit 94b3610 with an empty build
folder (63 minutes, exit 0). It rebuilt the 1.1 base from the frozen
scripts, then the patched copy, its synthesis, the netlist comparison, the
plan, the change's layout and GDS, the sign-off of ``signoff/atrium_eco.toml``
and the own checks on the change's layout. This is a rehearsal: it ran late
in a session, on a commit before the one to be released, and without the
kit's extra DRC rules. It is not the release run of 1.2.

The rebuilt base's routed DEF is byte for byte that of the release run r18
of commit ec56e59, and the change's DEF and edit list are those of r20 and
r21::

   cmp build/layout/atrium.def (r22) with the r18 build of ec56e59: equal
   cmp build/eco/layout/atrium.def (r22) with r21's: equal
   cmp build/eco/edits.txt (r22) with r21's: equal

The sign-off passed, its record check included against the figures that r21
wrote::

   PASS  frozen       6 of 6 items passed
   PASS  goals        8 of 8 items passed, 0 s
   PASS  faults       4 of 4 items passed, 48 s
   PASS  record       20 of 20 items passed, 0 s
   SIGNOFF PASS atrium-eco: 31 passed; not applicable: lock, rebuilt, levels

The lock check read N/A because the clone lay in a folder without the
locked limits beside it; in the working checkout it passes (LOCK PASS). Every
own check passed: the reset X checks, scan shift through the 8 chains, the
clock trees and trunks, port timing in every mode and corner, the current
density (0.446 of half the limit), TopMetal2 spacing, the equivalence of the
routed netlist with the patched RTL, MBIST and the SRAM fault run on the
routed netlist, the reset runs from random starts and the record count
proof. The commit that followed, 4c7bd57, adds the base's GDS and the mask
listing to ``make signoff``; neither ran here.
