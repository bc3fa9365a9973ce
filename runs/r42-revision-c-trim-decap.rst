r42: revision C with the measured trim and decap before the SRAM edges
=======================================================================

The first layout of revision C (r41) failed the crossings check and the
test-tree bound. This run takes commit c54037d: the reset synchronizer's
bypass as a cell of its own, the ECO stage's trim by a step measured on
each build with the trim cells sized on the extracted layout, the falling
ADC branch sized against the ``adc_clk`` register mean, and decap first in
the strips before the SRAM pin edges, with a placement blockage of 40% over
the strips of the four SRAM Bs. ``make signoff`` took 86 minutes (the
layout 10 minutes, the sign-off command 60). Excerpt of the power report:
`r42-power.txt <r42-power.txt>`_.

Results
-------

The sign-off command gave SIGNOFF FAIL with 29 checks passed: crossings
now passes (21 of 21, the raw ``rst_n`` reaches the six synchronizer
stages alone). ``record`` fails on revision B's recorded figures, as in
r41. ``faults`` failed on ``record_wait_4``::

    error record_wait_4: the command fails without the fault: make[1]: *** [formal/formal.mk:14: record-wait] Error 1

The record wait proof reads the kit's Liberty as boxes, and the new bypass
cell left its harness with a free reset (bounded run failed at step 0). The
proof now reads the cell's function (commit d5ecdd9) and passes at 54 in
55 s, and at 4 it still gives its trace. Every other own check passed but
the droop estimate: the clock-tree check, port timing, current density,
TopMetal2 spacing, scan shift, the four-state check, routed-netlist
equivalence (16 s), MBIST and the fault run on the routed netlist, the
random-start runs, record count and record credit.

The test trees now lie within the 0.15 ns bound at both corners
(``adc_clk`` -0.017 ns at slow and +0.104 ns at fast, ``link_clk`` -0.062
and -0.026 ns). The ``adc_clk`` tree keeps 0.046 ns to the bound at fast,
short of the 0.05 ns aimed at: the trim sizes against the flow's
extraction, which reads the trees up to 0.05 ns apart from the sign-off's.

The droop estimate's strips before the SRAM B pin edges improved (tile 2,6
from 56.0% to 22.5%, tile 1,6 from 48.2% to 25.7%), but the worst tile
moved to the south edge: tile 1,0 rose from 15.4% to 66.3% and tile 5,0
from 18.5% to 57.7%. Those tiles took more cells (378 to 554, 450 to 543)
and lost almost all their decap (529 to 10 cells, 499 to 42). Tile 1,0 is
mostly channel 1's SRAM A; the rows between it and the south band edge
now hold 279 buffers (core and ``adc_clk`` tree buffers, 77 hold buffers,
19 port delays) and one decap cell. Why they gathered there was not traced
in this run. Setup at slow in func fell from 0.914 ns (r41) to
0.790 ns, and the worst hold (shift, fast) from 0.070 ns to 0.054 ns.

.. list-table:: Revision C, r41 against r42, release 1.3 for reference
   :header-rows: 1
   :widths: 40 20 20 20

   * - Figure
     - Release 1.3 (r39)
     - r41
     - r42
   * - Flash-burst power, sign-off / SRAMs counted jointly
     - 111.48 / 127.48 mW
     - 64.39 / 80.84 mW
     - 65.44 / 81.90 mW
   * - Setup at slow, func and mbist / shift and capture
     - +1.111 / +3.074 ns
     - +0.914 / +3.220 ns
     - +0.790 / +3.119 ns
   * - Hold, worst (shift, fast) / func fast / func slow
     - +0.069 / +0.097 / +0.273 ns
     - +0.070 / +0.087 / +0.307 ns
     - +0.054 / +0.089 / +0.301 ns
   * - ADC groups in func, worst setup / hold at slow
     - 3.401 / 0.622 ns
     - 3.599 / 0.522 ns
     - 3.576 / 0.547 ns
   * - ADC groups in func, worst setup / hold at fast
     - 4.228 / 0.778 ns
     - 4.336 / 0.692 ns
     - 4.374 / 0.696 ns
   * - SRAM input hold at fast (func)
     - 0.164 ns
     - 0.160 ns
     - 0.159 ns
   * - Test trees in shift, ``adc_clk`` slow / fast
     - +0.124 / +0.090 ns
     - +0.253 / +0.172 ns (fail)
     - -0.017 / +0.104 ns
   * - Test trees in shift, ``link_clk`` slow / fast
     - -0.106 / -0.068 ns
     - -0.146 / -0.049 ns
     - -0.062 / -0.026 ns
   * - ``adc_clk`` port skew, func slow / typical / fast
     - 0.267 / 0.142 / 0.061 ns
     - 0.179 / 0.089 / 0.081 ns
     - 0.189 / 0.125 / 0.129 ns
   * - Static drop / current density (sign-off power)
     - 0.353% / 0.590
     - 0.230% / 0.441
     - 0.240% / 0.432
   * - Droop, worst tile / tiles over 5% / whole core
     - 69.3% / 58 / 17.0%
     - 56.0% / 54 / 9.5%
     - 66.3% / 54 / 9.7%
   * - Decap on the chip
     - 2.89 nF
     - 2.80 nF
     - 2.78 nF
   * - Synthesized / placed cells, cell area
     - 81,286 / 101,858, 1.699 mm2
     - 81,186 / 102,614, 1.740 mm2
     - 81,091 / 103,194, 1.749 mm2
   * - Wire
     - 5.571 m
     - 5.886 m
     - 6.044 m

Not run: the kit's extra DRC rules, the views. The placement blockage's
effect on the south tiles and on setup is the next layout work.
