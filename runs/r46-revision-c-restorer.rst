r46: revision C with the restorer's new first-window acquisition
================================================================

This run takes commit 3ae36ce: the design of r45 (the baseline restorer's
new acquisition in a stream's first window, commit 3fbfd79), the
gates-open runs holding the restorers' acquisition gates open (ae29e78),
and the layout's ECO stage holding the link inputs to 0.35 ns of hold on
the global route's estimate (the other port inputs stay at 0.25 ns), after
r45's ``link_out_ready`` path kept 0.099 ns at the sign-off's extraction.

``make layout THREADS=8`` built every stage again (21 minutes, 11 of them
the fill), and ``make signoff THREADS=8 SIGNOFF_FLAGS=--record`` ran the
sign-off command alone on the machine (83 minutes) and the own checks (20
minutes). The ECO stage placed 242 delays ahead of input port endpoints;
on the routed layout the link inputs keep 0.335 ns of hold at fast on the
flow's extraction and 0.197 ns on the sign-off's, both with the 5% OCV.

Results
-------

The sign-off command gave SIGNOFF PASS with 30 checks passed (frozen,
rebuilt, levels and record not applicable; the record was written to
``runs/signoff.csv``)::

    SIGNOFF PASS atrium: 30 passed; not applicable: frozen, rebuilt, levels, record
    pass setup/func/slow_1p08V_125C: 0.57557 ns (at least 0), u_core.u_ch1.u_shaper.u_section2.pole_product[1]$_DFFE_PN0P_/Q to u_core.u_ch1.u_shaper.u_section2.out_y[14]$_DFFE_PN0P_/D
    pass hold/shift/fast_1p32V_m40C: 0.084029 ns (at least 0), u_core.u_ch3.u_fifo.slots[39]$_DFF_P_/Q to u_core.u_ch3.u_fifo.slots[114]$_DFF_P_/SCD
    pass port_skew/func/slow_1p08V_125C/adc_clk: 0.23974 ns (at most 0.6), u_core.u_ch3.u_capture.low_rise[0]$_DFF_P_/CLK at 2.486, mean 2.726; 0 of 57 port registers over
    pass all: 90 % (at least 85), 27 of 30 caught (2 others proved equivalent)
    pass control: 100 % (at least 70), 20 of 20 caught (1 others proved equivalent)

Mutants: the design's own bench alone catches 83.3% of all and 95.0% of
control; the three survivors over all modules are those of r44 (the
arbiter's data register and ``saturated_windows`` hold arms, and the reset
bypass cell's test-mode input). Control mutant 96, which survived on
3fbfd79 before the gates-open runs held the acquisition gates open, is now
caught. Coverage 99.7% of lines and 98.9% of branches (99.6% and 98.7% by
the design's own bench alone). The sign-off's ``rtl`` check rests 739 of
46,861 compare points on 20,000 random cycles, as in r44.

Own checks: the four-state check, scan shift through all eight chains,
clock gating (13,827 of 14,762 flops behind 383 gates), the clock trees and
test trees, port timing in every mode at slow and fast, current density
(0.535 of half the limit), TopMetal2 spacing, equivalence of the routed
netlist (29 s), MBIST on the routed netlist, the random-start runs and the
three record proofs passed. The droop estimate failed as listed
(``signoff/pending``, row ``supply_droop``)::

    droop: FAIL, 55 tiles over 5% of VDD, worst 26.80% in tile 6,6
    whole core as one tile: busiest cycle 0.432 nC against 3.469 nF, droop 10.38% of VDD

.. list-table:: r44 against r46
   :header-rows: 1
   :widths: 40 30 30

   * - Figure
     - r44 (984712b)
     - r46 (3ae36ce)
   * - Sign-off verdict
     - PASS, 30 checks
     - PASS, 30 checks
   * - Setup at slow, func and mbist / shift and capture
     - +0.649 / +2.862 ns
     - +0.576 / +2.512 ns
   * - Hold, worst (shift, fast) / func fast / func slow
     - +0.085 / +0.106 / +0.358 ns
     - +0.084 / +0.088 / +0.286 ns
   * - ``adc_clk`` port skew at slow; in the test modes
     - 0.164; 0.214 ns
     - 0.240; 0.224 ns
   * - ADC groups in func, worst setup / hold at slow
     - 3.515 / 0.597 ns
     - 3.148 / 0.593 ns
   * - ADC groups in func, worst setup / hold at fast
     - 4.312 / 0.735 ns
     - 4.180 / 0.708 ns
   * - ``flash_gate`` in func, setup / hold at slow; at fast
     - 13.719 / 0.731 ns; 14.555 / 0.709 ns
     - 13.653 / 0.711 ns; 14.465 / 0.752 ns
   * - ADC setup in capture at slow (port check)
     - 2.824 ns
     - 2.468 ns
   * - Hold of the other port inputs, worst
     - not recorded
     - 0.197 ns (``link_out_ready``, fast)
   * - SRAM input hold at fast (func)
     - 0.150 ns
     - 0.142 ns
   * - SRAM clock advance at slow / fast (means)
     - 1.374 / 0.646 ns
     - 1.348 / 0.648 ns
   * - Test trees, ``adc_clk`` / ``link_clk`` at slow and fast
     - +0.008, +0.057 / -0.051, -0.064 ns
     - +0.085, +0.103 / -0.074, -0.080 ns
   * - Flash-burst power, sign-off / SRAMs counted jointly
     - 67.19 / 83.65 mW
     - 67.28 / 83.74 mW
   * - Restorers' power, four channels
     - 1.392 mW
     - 1.646 mW
   * - IR drop / current density at 1.25 times power
     - 0.244% / 0.581 of the half
     - 0.221% / 0.535 of the half
   * - Droop estimate, worst tile / whole core
     - 29.23% (1,0) / 10.25%
     - 26.80% (6,6) / 10.38%
   * - Cells synthesized / placed
     - 85,554 / 110,756
     - 87,795 / 111,885
   * - Wire
     - 6.39 m
     - 6.40 m
   * - Mutants, all / control (design's own bench alone)
     - 27 of 30, 20 of 20 (83.3%)
     - 27 of 30, 20 of 20 (83.3%, 95.0%)
   * - Coverage, lines / branches
     - 99.6% / 98.7%
     - 99.7% / 98.9%

Setup at slow lost 0.073 ns against r44; the worst path moved to channel
1's second section (pole product to output), a path the restorer does not
touch. The current density moved to a Metal1 VSS rail at (645.60, 669.06);
the move was not traced.

Four of the seven lockup latches follow spare flops, whose resets are
tied: ``spare_55_flop_link_1`` ahead of ``scan_lockup_0_1``,
``spare_48_flop_adc_1`` ahead of ``scan_lockup_3_1``,
``spare_03_flop_adc_1`` ahead of ``scan_lockup_6_1`` and
``spare_07_flop_adc_1`` ahead of ``scan_lockup_7_1``. A metal change that
takes one of them into use with a live reset would put its latch on a
crossing path again.

Follow-up steps on the same build
---------------------------------

- ``make pin-map`` on this layout writes ``doc/pin_map.rst`` as commit
  eb28ed2 wrote it from r45's: eight chains of 1,861 or 1,862 flops, seven
  lockup latches.
- ``make routed-picture``: ``doc/images/atrium_revision_c.png``.
- ``make views`` wrote the hand-over views; their manifest is
  ``runs/r46-views-manifest.txt``.
- ``make power-report``: 67.284 mW as signed off and 83.740 mW with the
  SRAMs counted jointly (+24.5%), drop 0.262% and current density 0.551 of
  the half at the joint power (``runs/r46-power.txt``).
- CI on a clean clone of 3ae36ce (``.ci/run`` under ``env -i`` with an
  empty HOME, beside the own checks and the power report): 7 passed in
  23 min 52 s, the sign-off step 1,432 s.
- The kit's extra DRC rules were not run on this GDS (see r45).
