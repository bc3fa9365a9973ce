r31: trial of the metal revision on the first layout of revision B
===================================================================

A trial change, not released and not signed off: the metal revision set
from 0 to 1 by moving the strap of REVISION bit 0 from the tie-low to the
tie-high, on the final layout of run r30 (commit 8569af4), with the change
stage of commit 3684188 and later::

   make eco-equiv eco-masks ECO_PATCHES=eco/metal_revision_1.patch ECO_STRAPS=0=high

The patch sets ``METAL_REVISION`` of ``atrium_core`` and of the reference
model to 1. The base's stages were held (``make -o``) so that the change
ran on r30's layout as signed off. The whole target took 10.6 minutes, most
of it the GDS merge and fill (6.3 minutes) and the mask comparison.

Results
-------

::

   strap: bit 0 from _012369_ to _013895_, drawn to the tie-high
   routed compare: PASS, 44648 pins compared, 0 differ, 0 cells missing from the routed netlist
   equivalence: EQUIVALENT in 18 s wall on 4 threads      (patched RTL against its synthesis)
   equivalence: EQUIVALENT in 7 s wall on 4 threads       (that netlist against the routed one)
   mask compare: layer 10/0 changed, 1.140 um2 differ     (Metal2)
   mask compare: layer 19/0 changed, 0.072 um2 differ     (Via1)
   mask compare: 2 of 55 layers changed

Only Metal2 and Via1 change, the layers named for the straps: 0.072 um2 of
Via1 is two cuts moved, and 1.14 um2 of Metal2 is the old path taken out
and the new one drawn. The fill is the same, since it leaves the metal
options' boxes empty, and no cell moved.

The proof of the routed netlist against the patched synthesis ends NOT
EQUIVALENT in 61 s when it is given r30's routed netlist with the strap
left in place, so the proof tells the two straps apart.

Weaknesses
----------

- The routed comparison passed also on the unmoved layout. Its random
  signatures reach a REVISION bit only through the read of address 0x05,
  about one pattern in 2^14, so none of its 8,192 patterns did here. The
  comparison is a quick check ahead of the proof and does not replace it.
- The trial ran on r30's layout, not on the final database of revision B,
  and the GDS of the change was not run through DRC or LVS.
- An earlier rehearsal on another prototype drew the straps as special
  wires, which failed the sign-off's placement check, extraction, routing
  check and DRC (off the 5 nm grid); the straps are now ordinary wires on
  the grid (commit d130c6f), which r30's sign-off passed.
