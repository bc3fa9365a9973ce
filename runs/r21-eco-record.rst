r21: sign-off of the change, with the record
============================================

``signoff run signoff/atrium_eco.toml --record --out build/signoff-eco -j 8``
ran at commit aa1e5a5 on the layout that r20 built at commit 1e8ad75,
followed by ``make eco-checks``
(44 minutes together)::

   PASS  frozen       6 of 6 items passed, 384 s
   PASS  goals        8 of 8 items passed, 0 s
   PASS  faults       4 of 4 items passed, 58 s
   N/A   record       18 figures were written to runs/signoff.csv, not compared
   SIGNOFF PASS atrium-eco: 31 passed; not applicable: rebuilt, levels, record

Every own check passed on the change's layout: the reset X check on the
patched RTL and its synthesis, scan shift through the 8 chains of 1,754 and
1,755 flops, the clock trees and trunks, port timing (worst hold +0.173 ns,
``adc3_data``, func and mbist, slow), the current density (0.446 of half the
limit), TopMetal2 spacing, the equivalence of the routed netlist with the
patched RTL (EQUIVALENT), MBIST and the SRAM fault run on the routed netlist
with the patched bench, the reset runs from three random starts and the
record count proof (12 s). The record run renews the figures of
``atrium-eco`` in ``runs/signoff.csv``, so its own record check reads N/A
here. The next run of the configuration compares against them.

The frozen table held every cell, fill and decap cell in place, the clock
trees, ports, pins, pin order and outline: no cell was added, removed, moved
or resized, and 86 nets were rerouted against a goal of 91 (the 82 nets whose
pins the change touches and four neighbours, r20). The planted faults each
turned a passing check into a failing one: the record count at a wait of 56
cycles, and the bench with each of the three fixes taken back out.

Before and after
----------------

.. list-table::
   :header-rows: 1

   * - Figure
     - r18 (1.1)
     - r21 (change)
   * - Verdict
     - SIGNOFF PASS, 31 checks
     - SIGNOFF PASS, 31 checks
   * - Cells added, removed, moved, resized
     -
     - 0, 0, 0, 0
   * - Nets rerouted (goal at most 91)
     -
     - 86
   * - Wire length
     - 5,449,438 um
     - 5,458,809 um (+9,371 um)
   * - Vias
     - 742,394
     - 742,720
   * - Setup at slow, func and mbist / shift and capture
     - +1.011 / +2.684 ns
     - +1.011 / +2.684 ns
   * - Hold at fast, func / mbist / shift and capture
     - +0.088 / +0.092 / +0.081 ns
     - +0.088 / +0.092 / +0.081 ns
   * - Worst port hold (``adc3_data``, slow)
     - +0.173 ns
     - +0.173 ns
   * - Port skew, test modes
     - 0.434 ns
     - 0.434 ns
   * - Power at flash burst
     - 110.54 mW
     - 110.55 mW
   * - Static IR drop
     - 0.344%
     - 0.344%
   * - Current density, of half the limit
     - 0.446
     - 0.446
   * - Mutants, all / control
     - 100% / 95%
     - 100% / 95%
   * - Coverage, lines / branches
     - 99.7% / 98.8%
     - 99.7% / 98.8%
   * - Bench, simulator time of the twelve runs
     - 8.0 s
     - 9.8 s

The worst setup and hold slacks are those of 1.1 to the picosecond, so no
path through the change's nets, which run up to 1 mm, is among the worst.

Spares left
-----------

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

Not run
-------

The kit's extra DRC rules were not run on the change's GDS. The release run
from a clean checkout, which also rebuilds the 1.1 base and compares its DEF
with that of r18, is still to come.
