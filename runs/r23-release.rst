r23: release 1.2
================

``make signoff`` ran in a fresh clone of commit 20a7212 with ``build/``
linked to an empty cache folder, at the start of a session, and exited 0
after 69 minutes. It synthesized the frozen 1.1 RTL, built every layout stage
of the base to its sealed and filled GDS, then made the patched copy, its
synthesis, the netlist comparison, the spare cell plan, the change's layout
and GDS, ran the sign-off of ``signoff/atrium_eco.toml``, the own checks on
the change's layout (``make eco-checks``) and the mask listing
(``make eco-masks``). The sign-off output is in `r23-signoff.txt
<r23-signoff.txt>`_; its last lines::

   PASS  frozen       6 of 6 items passed, 416 s
   PASS  goals        8 of 8 items passed, 0 s
   PASS  faults       4 of 4 items passed, 50 s
   PASS  record       20 of 20 items passed, 0 s
   SIGNOFF PASS atrium-eco: 32 passed; not applicable: rebuilt, levels

The lock check passed here (the clone lay beside the locked limits), so 32
checks passed against r21's 31. ``slack`` judged setup and hold in the four
modes ``func``, ``mbist``, ``shift`` and ``capture`` at the three corners.
Every own check passed: the four-state reset check on the patched RTL and
its synthesis, scan shift through the 8 chains, the clock trees and trunks,
port timing in each mode at both corners, the current density, TopMetal2
spacing, the equivalence of the routed netlist with the patched RTL
(EQUIVALENT), MBIST and the SRAM fault run on the routed netlist, the reset
runs from three random starts and the record count proof (14 s).

A first attempt of this run, in another clone of the same commit, was lost:
the kit's extra DRC rules had been started beside it on its change GDS, and
the machine ran out of memory during the sign-off's drop analysis, which the
kernel ended (``Killed``). The run above was then made from scratch in a new
clone, alone on the machine, and the extra rules ran after it on its own GDS.

Rebuilt base and change
-----------------------

The base's synthesized netlist, routed DEF and routed netlist are byte for
byte those of the release run r18 of commit ec56e59, and the base GDS is the
same layout in every cell, shape and instance (``flow/gds_compare.py``; only
the time stamps in the files differ). The change's synthesized netlist,
netlist comparison, edit list, DEF and routed netlist are byte for byte those
of r21, and its GDS is the same layout as r21's::

   cmp build/synth/atrium.v, build/layout/atrium.def, build/layout/atrium.v with r18's: equal
   gds compare: same layout, build/layout/atrium.gds and r18's
   cmp build/eco/synth/atrium.v, diff.json, edits.txt, layout/atrium.def, layout/atrium.v with r21's: equal
   gds compare: same layout, build/eco/layout/atrium.gds and r21's

``make eco-masks`` lists the same 13 changed layers of 55 as r20: Metal1 to
Metal5 (8/0, 10/0, 30/0, 50/0, 67/0), Via1 to Via4 (19/0, 29/0, 49/0, 66/0)
and the metal fill of Metal2 to Metal5 (10/22, 30/22, 50/22, 67/22). Every
other layer, the front end and TopMetal1 and TopMetal2 with it, is equal.

The kit's extra DRC rules
-------------------------

``make eco-extra-drc`` ran once, after the run above, on the same GDS
(SHA-256 4d8b3fa6...d7d2fe in both reports), with its own ``--out``
(``signoff run signoff/extra/atrium_eco.toml --only drc --out
build/signoff-eco-extra -j 8``, 97 minutes)::

   PASS  drc          3 of 3 items passed, 5838 s
   ran 863 KLayout rules, density
   not counted: 987 markers inside black boxes, where a bond pad meets its I/O cell (Pad.fR_M2, ..., Pad.fR_TM2)

The change's wires, vias and redone fill added no marker. The 987 Pad.fR
markers lie where the kit's bond pad cell meets its I/O cell, as in releases
1.0 and 1.1; the sign-off notes them and does not count them.

Views
-----

``make eco-views`` then wrote the hand-over views of the change in 1.6
minutes: GDS, LEF abstract, Liberty at the three corners, the netlists with
and without supplies, the sign-off's extraction per corner, the SDCs of the
four modes, the pin map and the drop and current density reports
(`r23-views-manifest.txt <r23-views-manifest.txt>`_,
`r23-ir-drop.txt <r23-ir-drop.txt>`_,
`r23-current-density.txt <r23-current-density.txt>`_). It checked that the
sign-off judged exactly this DEF and GDS, and read each SDC back equal. The
pin map and the four SDCs are byte for byte those of 1.1's views; the LEF
differs from 1.1's only in rectangles of its obstruction section, and its
pins are unchanged.

CI
--

``.ci/run`` on another clean clone of commit 20a7212, with an empty ``HOME``
and a bare environment (``env -i`` with only ``PATH``), while the extra
rules ran: 7 passed, 0 failed, in 7 min 28 s (the change's step ``ci-eco``
in 339 s, the base's ``ci-signoff`` in 285 s).

Before and after
----------------

Slack is from the sign-off command with its own libraries and extraction, at
the slow corner for setup and at slow and fast for hold; port hold from the
own check ``port-timing`` on the sign-off's extraction.

.. list-table::
   :header-rows: 1

   * - Figure
     - r18 (1.1)
     - r23 (1.2)
   * - Verdict
     - SIGNOFF PASS, 31 checks
     - SIGNOFF PASS, 32 checks (lock included)
   * - Cells added, removed, moved, resized (goal 0 each)
     -
     - 0, 0, 0, 0
   * - Nets rerouted (goal at most 91)
     -
     - 86
   * - Placed cells / cell area
     - 100,163 / 1,682,070 um2
     - 100,163 / 1,682,070 um2
   * - Wire length
     - 5,449,438 um
     - 5,458,809 um (+9,371 um)
   * - Vias
     - 742,394
     - 742,720 (+326)
   * - Synthesized cells
     - 81,033
     - 80,813 (the patched copy, synthesized alone)
   * - Setup at slow, func / mbist
     - +1.011 / +1.011 ns
     - +1.011 / +1.011 ns
   * - Setup at slow, shift / capture
     - +2.684 / +2.684 ns
     - +2.684 / +2.684 ns
   * - Hold, func at slow / fast
     - +0.218 / +0.088 ns
     - +0.218 / +0.088 ns
   * - Hold, mbist at slow / fast
     - +0.218 / +0.092 ns
     - +0.218 / +0.092 ns
   * - Hold, shift at slow / fast
     - +0.295 / +0.081 ns
     - +0.295 / +0.081 ns
   * - Hold, capture at slow / fast
     - +0.295 / +0.081 ns
     - +0.295 / +0.081 ns
   * - Port hold, worst group
     - +0.173 ns (``adc3_data``, func and mbist, slow)
     - +0.173 ns (``adc3_data``, func and mbist, slow)
   * - Port skew, func and mbist / shift and capture (reports)
     - 0.065 / 0.434 ns
     - 0.065 / 0.434 ns
   * - Power at flash burst (typical corner)
     - 110.54 mW
     - 110.55 mW
   * - Leakage
     - 0.088 mW
     - 0.088 mW
   * - Static IR drop, worse rail (VDD)
     - 0.344% (4.13 mV)
     - 0.344% (4.13 mV)
   * - Current density at 1.25 times that power, of half the DC limit
     - 0.446 (Metal1)
     - 0.446 (Metal1)
   * - Mutants, all / control
     - 100% / 95%
     - 100% / 95%
   * - Coverage, lines / branches
     - 99.7% / 98.8%
     - 99.7% / 98.8%
   * - Bench, simulator time of the twelve runs
     - 8.0 s
     - 11.1 s (limit 40 s)

The port skew at the port registers is 0.065 ns in ``func`` and ``mbist``
(``link_clk``, slow) and 0.434 ns in ``shift`` and ``capture`` in both r18's
and r23's reports. The record r18 gave 0.073 ns for ``func``, a figure that
its own report does not hold; the source of that figure was not found, and
the specification and the integration notes now give the reports' 0.065 ns.

The slacks differ from 1.1's by less than a picosecond (setup at slow
1.0111 against 1.0113 ns, hold at fast 0.0807 against 0.0808 ns in shift);
no path through the change's nets is among the worst. The bench time counts
the patched cases of FR-1 to FR-3; r21 measured it at 9.8 s and r22 at
12.0 s, as it varies with the checks that the sign-off runs beside the
bench.

Spares left
-----------

The edit list is r21's, so the spares used and left are those of r21:

.. list-table::
   :header-rows: 1

   * - Kind
     - In 1.1
     - Used
     - Left
   * - ``inv_2``
     - 128
     - 10
     - 118
   * - ``a21oi_1``
     - 64
     - 5
     - 59
   * - ``nor2_1``
     - 128
     - 5
     - 123
   * - ``nand2_1``
     - 128
     - 2
     - 126
   * - ``o21ai_1``
     - 64
     - 2
     - 62
   * - ``nor3_1``
     - 64
     - 1
     - 63
   * - ``sdfrbpq_1`` on ``core_clk``
     - 113
     - 1
     - 112
   * - ``buf_2``, ``buf_4``, ``nand3_1``, ``a22oi_1``, ``xor2_1``, ``xnor2_1``, ``mux2_1``
     - 64 each
     - 0
     - 64 each
   * - antenna diodes
     - 128
     - 0
     - 128
   * - ``sdfrbpq_1`` on ``adc_clk`` / ``link_clk``
     - 12 / 3
     - 0
     - 12 / 3

Of the 1,664 spare cells of 1.1 (gates, flops, diodes and the tie cells of
their inputs), 1,638 are left for a later metal-only change, 127 flops among
them.

Not run
-------

A dynamic analysis of the supply, as in 1.1.
