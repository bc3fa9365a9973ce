r41: first layout of revision C
================================

The RTL of revision C, with its clock gates, was taken through the flow of
revision B unchanged and ``make signoff`` was run on commit d59c83f (the
layout 9.6 minutes on four threads, the sign-off command 65 minutes). The
power report was then run on the same build (``make power-report``, 5.3
minutes). Excerpt of the power report: `r41-power.txt <r41-power.txt>`_.

Results
-------

The sign-off command gave SIGNOFF FAIL with 29 checks passed and two
failed. ``record`` fails because revision B's figures are recorded
(power 64.39 mW against 111.48 mW, setup 0.914 ns against 1.111 ns, cell
area, wire, endpoints). ``crossings`` fails in func and mbist::

    fail reset/rst_n: in mode mbist, rst_n to u_core.u_ch0.u_buffers.u_deconv_bist.func_block:
    stage 1 of 2 (...) must feed one flip-flop of its own clock and nothing else, and feeds nothing
    ... and 1829 more

The raw ``rst_n`` reached 4,555 registers in func, against the six
synchronizer stages of revision B. The clock gates' reset terms made the
synchronized resets logic inputs for the first time, and synthesis merged
the reset synchronizer's test-mode bypass (``test_mode ? rst_n :
stages[1]``) into that logic, where case analysis on ``test_mode`` cannot
close the pad's path. The bypass is now an instantiated ``sg13g2_mux2_1``
(commit 8d69129); with it a layout of the same RTL gave ``crossings`` 21 of
21 and ``rst_n`` at the six stages alone.

Among the own checks the clock-tree check failed on the scan test trees,
as the review of release 1.3 expected (row R13-3)::

    clock tree: FAIL shift slow adc_clk registers +0.253 ns from the core_clk registers, over 0.15 ns
    clock tree: FAIL shift fast adc_clk registers +0.172 ns from the core_clk registers, over 0.15 ns

The trim's buffer step, measured on revision B's layout, no longer fits the
new tree. The ECO stage now measures the step on each build and sizes the
trim cells (commit 13676c9). The droop estimate fails as listed (54 of 64
tiles, worst 56.0%, whole core 9.5%). Every other own check passed:
four-state reset check, scan shift through eight chains of 1,788 and 1,789
flops, port timing, current density (0.441 of the half), TopMetal2
spacing, routed-netlist equivalence (16 s), MBIST and the SRAM fault run on
the routed netlist, the twelve random-start runs and the three record
proofs.

.. list-table:: Revision C's first layout against release 1.3
   :header-rows: 1
   :widths: 46 27 27

   * - Figure
     - Release 1.3 (r39)
     - Revision C (r41)
   * - Flash-burst power, sign-off (typical)
     - 111.48 mW
     - 64.39 mW
   * - Flash-burst power, SRAMs counted jointly
     - 127.48 mW (r40)
     - 80.84 mW
   * - Registers ungated / gated / clock tree / gates
     - 42.83 / 3.32 / 21.48 / 0.31 mW
     - 4.81 / 10.28 / 11.54 / 0.93 mW
   * - SRAMs, sign-off / joint
     - 20.15 / 36.15 mW
     - 15.50 / 31.95 mW
   * - Flops behind a clock gate
     - 4,624 of 13,906 (33.3%)
     - 13,247 of 14,182 (93.4%)
   * - SRAM B writes per channel in the window
     - 2,944
     - 2,208
   * - Setup at slow, func / shift and capture
     - +1.111 / +3.074 ns
     - +0.914 / +3.220 ns
   * - Hold, worst (shift and capture, fast) / func fast
     - +0.069 / +0.097 ns
     - +0.070 / +0.087 ns
   * - ADC groups in func at slow, worst setup / hold
     - 3.401 / 0.622 ns
     - 3.599 / 0.522 ns
   * - SRAM input hold at fast (func)
     - 0.164 ns
     - 0.160 ns
   * - ``adc_clk`` port skew, func slow
     - 0.267 ns
     - 0.179 ns
   * - Static drop / current density, sign-off power
     - 0.353% / 0.590
     - 0.230% / 0.441
   * - Static drop / current density, joint SRAM power
     - 0.395% / 0.607
     - 0.273% / 0.460
   * - Droop estimate, worst tile / whole core
     - 69.3% / 17.0%
     - 56.0% / 9.5%
   * - Synthesized cells / placed cells / cell area
     - 81,286 / 101,858 / 1.699 mm2
     - 81,186 / 102,614 / 1.740 mm2
   * - Wire
     - 5.571 m
     - 5.886 m

Registers, clock gates and the clock tree drew 67.9 mW on release 1.3 and
draw 27.6 mW here. The engine's last pass of a window no longer writes SRAM B,
which no pass reads, and the SRAMs as signed off fall by 4.65 mW with it.

Not run: the kit's extra DRC rules, the views, CI on a clean clone.
