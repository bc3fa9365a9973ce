r35: trial of the metal revision on the final database of revision B
====================================================================

A trial change, not released and not signed off: the metal revision set
from 0 to 1 by moving the strap of REVISION bit 0 from its tie-low to its
tie-high, on the final database of revision B, the layout that run r33
built at commit 9ecf22b and that run r34 records. The layers of the strap
edit were named before the first trial (run r31, Atrium-PUD Specification,
section Metal options): Via1 and Metal2. The change stage ran at commit
4706b1b, whose sources, change tooling and layout scripts equal those of
9ecf22b, in a folder of its own so that the base's build stayed as the
record run read it::

   make eco-equiv eco-masks ECO_DIR=build/eco-trial \
        ECO_PATCHES=eco/metal_revision_1.patch ECO_STRAPS=0=high

No stage of the base was built again: the base's stamps were unchanged and
``make -n`` named only the trial's own targets before the run. The whole
target took 10 min 33 s wall (13:13 to 13:24), most of it the patched
copy's synthesis, the GDS merge and the fill (348 s) and the mask
comparison.

Results
-------

Excerpts of the run's log (``build/eco-trial``)::

   strap: bit 0 from _012369_ to _013895_, drawn to the tie-high
   strap: 1 straps moved
   routed compare: PASS, 44648 pins compared, 0 differ, 0 cells missing from the routed netlist
   equivalence: EQUIVALENT in 14 s wall on 4 threads   (patched RTL against its synthesis)
   equivalence: EQUIVALENT in 8 s wall on 4 threads    (that netlist against the routed one)
   mask compare: layer 10/0 changed, 1.140 um2 differ  (Metal2)
   mask compare: layer 19/0 changed, 0.072 um2 differ  (Via1)
   mask compare: 2 of 55 layers changed

Only Metal2 and Via1 change, the two layers named for the straps: two Via1
cuts moved (0.072 um2) and the Metal2 path from the tie-low taken out and
the one from the tie-high drawn (1.14 um2). No cell moved and the router
did not run. The fill is drawn again over the whole die by the same script
and comes out the same on every fill layer, since the metal options' boxes
are kept out of it, so the change adds no fill.

The proof's two steps took 14 s and 8 s against budgets of 3,600 s each,
over 200 times the time measured (r24 sets the budgets).

The proof tells the two straps apart. Given the base's routed netlist, with
the strap left on the tie-low, the second step ends::

   make eco-equiv-routed ... EQUIV_DIR=build/eco-trial/equiv-unmoved NETLIST=build/eco-trial/unmoved.tied.v
   equivalence: NOT-EQUIVALENT in 55 s wall on 4 threads

Compared with the trial on the first layout (run r31): the same strap
instance names, the same two layers and areas, and proofs of 14 s and 8 s
against 18 s and 7 s.

Not done
--------

- The trial's GDS was not run through the sign-off's DRC or LVS, nor its
  timing: the trial is not signed off. A later change that is released
  gets its own sign-off configuration.
- In this run the routed netlist comparison passed the unmoved layout as
  well, since its random signatures reach a REVISION bit only through the
  read of address 0x05 (r31). From commit c3fa050 it also compares the inputs
  of the metal option buffers; run by hand on this trial's netlists it
  gives::

     routed compare: PASS, 44652 pins compared, 0 differ, 0 cells missing from the routed netlist      (the trial's layout)
     routed compare: differs u_core.u_config.u_metal_0.u_buffer/A
     routed compare: FAIL, 44652 pins compared, 1 differ, 0 cells missing from the routed netlist      (the unmoved layout)

  and it passes the base's own synthesis against its routed netlist.
