r43: revision C with the datapath repairs, flash_gate timed and the clear arcs traced
=====================================================================================

This run takes commit 236ce9a: the RTL frozen at 55a3b56 with five repairs
of the channel datapath and the engine (the restorer's step remainder and
first-window acquisition, the sections' zero remainder, the left neighbour
after a window that ends at its pass limit with the claimed look-ahead
samples, and the left neighbour after a drop), ``flash_gate`` timed on the
rising edge of ``adc_clk`` with its hold check and in the port hold repair,
and the preset and clear arcs traced from the clock tree stage on and at
sign-off (``constraints/resets.tcl``). ``make signoff
SIGNOFF_FLAGS=--record`` ran the layout (28 minutes, 13 of them the fill),
the sign-off command (78 minutes, with a clean-clone CI run beside it for
the first 26) and the own checks.

The repairs grew synthesis from 81,091 to 85,554 cells (the sign-off's
count, 85,714 by the synthesis log), and the held core started at 54.6%,
past the floorplan's old guard of 54.5%. The first attempt stopped there;
the guard moved to 2.5 points over 53% (commit 22be3fc), since the die-area
goal allows no larger core.

Results
-------

The sign-off command gave SIGNOFF FAIL with 29 checks passed and one
failed, and took the record (``--record``)::

    fail port_skew/func/slow_1p08V_125C/adc_clk: 0.62118 ns (at most 0.6), scan_lockup_6_1/GATE_N at 3.123, mean 2.502; 1 of 58 port registers over

With the clear arcs traced, a channel soft reset reaches the scan lockup
latch ``scan_lockup_6_1``, clocked on the low phase of ``adc_clk``, through
the clear arcs of channel 3's sample FIFO pointer, on a path bounded like a
crossing, and the check took the latch for a port register. The latch
holds chain data alone: its output reaches one SCD pin through a hold
buffer, as for all seven latches of the routed netlist (read from
``build/layout/atrium.v``). A trial constraint dropped the check of the
lockup latches' data pins in ``func`` and ``mbist`` (commit 1c3848b). On
this layout ``--only clocks`` then passed 26 of 26 (``adc_clk`` port skew
0.172 ns at slow, 0.122 typical, 0.095 fast), but the ``constrained`` check
failed, as it wants a bound on every crossing path::

    fail crossings/func: core_clk to adc_clk: no bound on the paths to scan_lockup_6_1/D

The trial was reverted (commit a505d2a), so the committed constraints are
those of this run, and the clock check's failure stays open.

The clear-arc paths meet: the pending rows that the first trial of the
constraints needed (-0.205 ns at slow on the layout of the RTL before the
repairs) were removed, and setup at slow in ``func`` is +0.582 ns, on a
path of channel 0's second section (``second_set_held`` to ``level_q``).
Bench, coverage, mutants, faults (8 of 8), gatesim, equivalence, LVS, DRC,
IR and power passed. Own checks: the four-state check, scan shift, clock
gating (13,531 of 14,466 flops behind 379 gates), the clock trees and test
trees, port timing in every mode with ``flash_gate`` in its own group,
current density (0.469 of half the limit) and the rest below passed; the
droop estimate failed as listed, with its worst tile at 29.18% (tile 1,0)
against 66.3% in r42 and 10.22% for the whole core.

.. list-table:: r42 against r43
   :header-rows: 1
   :widths: 40 30 30

   * - Figure
     - r42 (c54037d)
     - r43 (236ce9a)
   * - Sign-off verdict
     - FAIL: faults, record
     - FAIL: clocks (a scan lockup latch counted as a port register)
   * - Flash-burst power, sign-off
     - 65.44 mW
     - 67.15 mW
   * - Setup at slow, func and mbist / shift and capture
     - +0.790 / +3.119 ns
     - +0.582 / +2.938 ns
   * - Hold, worst (shift, fast) / func fast / func slow
     - +0.054 / +0.089 / +0.301 ns
     - +0.066 / +0.101 / +0.326 ns
   * - ADC groups in func, worst setup / hold at slow
     - 3.576 / 0.547 ns
     - 3.536 / 0.577 ns
   * - ADC groups in func, worst setup / hold at fast
     - 4.374 / 0.696 ns
     - 4.360 / 0.730 ns
   * - ``flash_gate`` in func, setup / hold at slow and fast
     - hold untimed
     - 13.773 / 0.697 ns, 14.574 / 0.697 ns
   * - SRAM input hold at fast (func)
     - 0.159 ns
     - 0.144 ns
   * - SRAM clock advance at slow / fast
     - 1.443 / 0.626 ns
     - 1.346 / 0.628 ns
   * - Test trees, ``adc_clk`` / ``link_clk`` at slow and fast
     - -0.017, +0.104 / -0.062, -0.026 ns
     - +0.080, +0.105 / -0.070, -0.054 ns
   * - ``adc_clk`` port skew at slow
     - 0.189 ns
     - 0.621 ns (the lockup latch), 0.172 ns without it
   * - IR drop / current density at 1.25 times power
     - 0.240% / 0.432 of the half
     - 0.241% / 0.469 of the half
   * - Droop estimate, worst tile / whole core
     - 66.3% (1,0) / 9.7%
     - 29.18% (1,0) / 10.22%
   * - Cells synthesized / placed
     - 81,091 / 103,194
     - 85,554 / 110,929
   * - Wire
     - 6.04 m
     - 6.38 m

Not run in this record: ``make power-report`` (the SRAMs counted jointly),
the kit's extra DRC rules, the views and the pin map.
