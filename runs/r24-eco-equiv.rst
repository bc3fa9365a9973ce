r24: the change's equivalence proof in two steps
================================================

A clean checkout of commit 20a7212 on a slower machine gave SIGNOFF PASS with
the figures of r23, but ``make eco-equiv`` ended with no answer at its
3,600 s budget (Atrium-PUD Design Review, row RR-1). The proof compared the
patched RTL with the routed netlist of the change in one job, with the
stages of the patched copy's synthesis as hints. The routed netlist descends
from the base's synthesis with the change's cones added by spare cells, so
the stages did not lead to it. The checker's report of r23 says so too::

   hints: data only. With them: ladder: budget-exhausted: 1079 compare
   points are not decided

The proof then went on unguided, and its time depended on the machine.

Trials
------

All trials ran on r23's inputs (the routed netlist and both syntheses of
the change are byte-identical to r23's), with four threads on this machine.

.. list-table::
   :header-rows: 1

   * - Proof
     - Hints
     - Result
     - Wall time
   * - patched RTL against the routed netlist (r23's job)
     - the patched copy's synthesis (1,079 points left open)
     - EQUIVALENT
     - 114 s
   * - the same
     - the base's synthesis (15,971 points left open)
     - EQUIVALENT
     - 254 s
   * - patched RTL against the patched copy's synthesis
     - its own stages ("it served")
     - EQUIVALENT, 3,075 compare points
     - 19 s
   * - the patched copy's synthesis against the routed netlist
     - none
     - EQUIVALENT, 44,793 compare points
     - 7 s
   * - the patched copy's synthesis against the 1.1 base's routed netlist
       (a bad input: the change left out)
     - none
     - INCONCLUSIVE, exit 2, so the target fails
     - 191 s

Neither synthesis's stages guide a single proof. The two steps each follow
a path that the checker decides at once: the RTL against its own synthesis,
as in every other proof of the project, and two gate netlists whose
registers and cones match one to one outside the spare cells.

Fix
---

``make eco-equiv`` now runs two jobs, ``eco-equiv-synth`` (the patched RTL
against ``build/eco/synth/atrium.v``, hints from that synthesis, ``scan_en``
held low) and ``eco-equiv-routed`` (that netlist against the routed netlist
with its scan pins tied, ``scan_en`` and ``test_mode`` held low, no hints).
Together they prove the routed netlist equal to the patched RTL in
functional mode. The whole target took 28 s on the release 1.2 change,
reference included::

   equivalence: EQUIVALENT in 19 s wall on 4 threads
   equivalence: EQUIVALENT in 7 s wall on 4 threads

Every proof now prints its verdict and wall time. The budget of each job
stays at 3,600 s, over 100 times the longest step measured. The proof of
the 1.1 base's routed netlist took 18 s (r16) and that of the placed netlist
in CI 17 s (commit 20a7212).

Not done: the two-step proof was not run on a slower machine, and the
bad-input trial ended with no answer rather than a difference.
