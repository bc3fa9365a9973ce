r47: revision C with the restorer's level rule
==============================================

This run takes commit 8a271cf: the baseline restorer's new rule for a
stream's first window (commit 19d4b78) and the bench runs ``blr_level`` and
``blr_tail``, with channel 3 of ``blr_level`` starting on a low level
(2b49a0a), and the floorplan's stop raised to 3 points over 53% (3f871f2).
In window 0 a level of twelve samples BLR_THRESHOLD or more above the
baseline that does not fall reloads it, whatever the support of the
baseline, and from the first sample BLR_THRESHOLD or more from the baseline
after a load, window 0 steps it with the full BLR_SHIFT (Atrium-PUD
Specification, section Baseline restorer).

``make synth THREADS=4`` gave 88,851 cells, 15,062 of them registers, 75
registers a channel more than r46's design. The floorplan's stop at 2.5
points over 53% ended the first ``make layout THREADS=8``: cells and SRAMs
fill the held core to 55.8%. With the stop at 3 points, ``make layout
THREADS=8`` built every stage again (19.5 minutes, 10.4 of them the fill).
The ECO stage placed 258 delays ahead of input port endpoints, left 4 short
of the flow's 0.25 ns, and none under 0.1 ns after the route; the router
left no DRC marker and one wiring loop, on ``clknet_leaf_0__000717_`` at
(1708.32, 1963.5) on Metal1, which its checker does not count as a
violation.

A first ``make signoff`` on a78ddb0 was stopped after 7 minutes: a run of
the sign-off's mutants check alone on 3f871f2 (``signoff run --only
mutants``, 26.5 minutes) had left control mutant 110 alive, the comparison
of a level's sample with the one four before inverted in channel 3's
restorer, which ``blr_level`` then left on the baseline. ``make signoff
THREADS=8 SIGNOFF_FLAGS=--record`` on 8a271cf then ran the sign-off command
alone on the machine (91 minutes) and the own checks (18 minutes; 109 in
all), with ``make power-report THREADS=4`` started beside the own checks.

A study of the model's restorer alone, outside the repository, weighed the
rule before the RTL changed: over the issue's ranges (low starts to stream
samples 8 to 39, undershoots 740 to 840 LSB deep, dips of 10 to 30 samples
longer than the baseline before them) every later pulse reads within 12 LSB
of the channel without them, and without noise equal to it but after the
undershoot; a pulse
with a tail of 0.9 a sample on stream samples 20 to 60 leaves every later
pulse within 1 LSB at BLR_SHIFT 12 and 15, noise of 2 LSB included; of
1,200 streams with two preamplifier pulses of 3,000 to 9,000 LSB (time
constant 40 samples) in each of windows 0 to 2, none ends with the
baseline more than 3 LSB off, where the rule of 3fbfd79 left 4 of the first
300 streams over 500 LSB above it. A first level rule that loaded on one
sample no lower than the one four before loaded 167 of those 300 streams
on a tail or a piled-up pulse; the count of twelve samples within
BLR_THRESHOLD of the first and the two comparisons four and eight samples
back are the rule that left none.

Results
-------

The sign-off command gave SIGNOFF PASS with 30 checks passed (frozen,
rebuilt, levels and record not applicable; the record was written to
``runs/signoff.csv``)::

    SIGNOFF PASS atrium: 30 passed; not applicable: frozen, rebuilt, levels, record
    pass setup/func/slow_1p08V_125C: 0.28697 ns (at least 0), u_core.u_ch3.stream_x[1]$_DFFE_PN0P_/Q to u_core.u_ch3.u_restorer.step_q[15]$_DFFE_PN0P_/D
    pass hold/shift/fast_1p32V_m40C: 0.0784 ns (at least 0), u_core.u_link_rx.u_op_fifo.wr_gray[0]$_DFFE_PN0P_/Q to u_core.u_link_rx.u_op_fifo.u_wr_gray_sync.meta[0]$_DFF_PN0_/D
    pass port_skew/func/slow_1p08V_125C/adc_clk: 0.33468 ns (at most 0.6), u_core.u_ch1.u_capture.low_rise[0]$_DFF_P_/CLK at 2.401, mean 2.736; 0 of 57 port registers over
    pass all: 90 % (at least 85), 27 of 30 caught (2 others proved equivalent)
    pass control: 100 % (at least 70), 20 of 20 caught (1 others proved equivalent)

The worst setup path now runs through the restorer's level rule, from the
sample register to the step register: the level's distance from its first
sample, the level count, the reload, the step's shift and the shift itself
lie in one core cycle. Setup at slow fell from 0.576 ns (r46) to 0.287 ns.

Mutants: the design's own bench alone catches 83.3% of all and 85.0% of
control, since its twelve runs do not reach the level rule; with the extra
benches 27 of 30 and 20 of 20. The three survivors over all modules are
those of r46. Coverage 99.7% of lines and 98.9% of branches (99.6% and
98.7% by the design's own bench alone). The sign-off's ``rtl`` check rests
745 of 47,761 compare points on 20,000 random cycles.

Own checks: the four-state check, scan shift through all eight chains,
clock gating (14,127 of 15,062 flops behind 383 gates), the clock trees and
test trees, port timing in every mode at slow and fast, current density
(0.518 of half the limit), TopMetal2 spacing, equivalence of the routed
netlist (25 s), MBIST on the routed netlist, the random-start runs and the
three record proofs passed. The droop estimate failed as listed
(``signoff/pending``, row ``supply_droop``)::

    droop: FAIL, 56 tiles over 5% of VDD, worst 31.87% in tile 1,0
    whole core as one tile: busiest cycle 0.431 nC against 3.425 nF, droop 10.49% of VDD

.. list-table:: r46 against r47
   :header-rows: 1
   :widths: 40 30 30

   * - Figure
     - r46 (3ae36ce)
     - r47 (8a271cf)
   * - Sign-off verdict
     - PASS, 30 checks
     - PASS, 30 checks
   * - Setup at slow, func and mbist / shift and capture
     - +0.576 / +2.512 ns
     - +0.287 / +2.751 ns
   * - Hold, worst (shift, fast) / func fast / func slow
     - +0.084 / +0.088 / +0.286 ns
     - +0.078 / +0.095 / +0.328 ns
   * - ``adc_clk`` port skew at slow; in the test modes
     - 0.240; 0.224 ns
     - 0.335; 0.338 ns
   * - ADC groups in func, worst setup / hold at slow
     - 3.148 / 0.593 ns
     - 3.467 / 0.597 ns
   * - ADC groups in func, worst setup / hold at fast
     - 4.180 / 0.708 ns
     - 4.289 / 0.749 ns
   * - ``flash_gate`` in func, setup / hold at slow; at fast
     - 13.653 / 0.711 ns; 14.465 / 0.752 ns
     - 13.671 / 0.701 ns; 14.402 / 0.826 ns
   * - ADC setup in capture at slow (port check)
     - 2.468 ns
     - 2.774 ns
   * - Hold of the other port inputs, worst
     - 0.197 ns (``link_out_ready``, fast)
     - 0.253 ns (``link_in``, fast)
   * - SRAM input hold at fast (func)
     - 0.142 ns
     - 0.161 ns
   * - SRAM clock advance at slow / fast (means)
     - 1.348 / 0.648 ns
     - 1.398 / 0.681 ns
   * - Test trees, ``adc_clk`` / ``link_clk`` at slow and fast
     - +0.085, +0.103 / -0.074, -0.080 ns
     - +0.004, +0.034 / -0.046, -0.093 ns
   * - Flash-burst power, sign-off / SRAMs counted jointly
     - 67.28 / 83.74 mW
     - 67.12 / 83.58 mW
   * - Restorers' power, four channels
     - 1.646 mW
     - 1.683 mW
   * - IR drop / current density at 1.25 times power
     - 0.221% / 0.535 of the half
     - 0.219% / 0.518 of the half
   * - Droop estimate, worst tile / whole core
     - 26.80% (6,6) / 10.38%
     - 31.87% (1,0) / 10.49%
   * - Cells synthesized / placed
     - 87,795 / 111,885
     - 88,822 / 113,677
   * - Wire
     - 6.40 m
     - 6.26 m
   * - Mutants, all / control (design's own bench alone)
     - 27 of 30, 20 of 20 (83.3%, 95.0%)
     - 27 of 30, 20 of 20 (83.3%, 85.0%)
   * - Coverage, lines / branches
     - 99.7% / 98.9%
     - 99.7% / 98.9%

The droop estimate's worst tile moved back to tile 1,0, where r43 and r44
had it; the move was not traced.

Three of the seven lockup latches follow spare flops, whose resets are
tied (``build/pnr/scan_chains.txt``): ``spare_48_flop_adc_1`` ahead of
``scan_lockup_3_1``, ``spare_05_flop_adc_0`` ahead of ``scan_lockup_6_1``
and ``spare_07_flop_adc_0`` ahead of ``scan_lockup_7_1``. A metal change
that takes one of them into use with a live reset would put its latch on a
crossing path again.

Follow-up steps on the same build
---------------------------------

- ``make pin-map`` on this layout wrote ``doc/pin_map.rst`` (commit
  a78ddb0): eight chains of 1,898 or 1,899 flops, seven lockup latches.
- ``make routed-picture``: ``doc/images/atrium_revision_c.png``.
- ``make views THREADS=4`` wrote the hand-over views, one corner to a
  session (5 minutes, beside the extra DRC rules); their manifest is
  ``runs/r47-views-manifest.txt``.
- ``make power-report THREADS=4`` (23 minutes): 67.122 mW as signed off
  and 83.578 mW with the SRAMs counted jointly (+24.5%), drop 0.257% and
  current density 0.528 of the half at the joint power
  (``runs/r47-power.txt``).
- CI on a clean clone of f062f40 (``.ci/run`` under ``env -i`` with an
  empty HOME, beside the kit's extra DRC rules): 7 passed in 28 min 5 s,
  the sign-off step 1,686 s.
- The kit's extra DRC rules on this GDS (``signoff run
  signoff/extra/atrium.toml --only drc --out build/so-extra-drc -j 8``,
  from the end of the own checks, with CI beside it for 28 of its 189
  minutes): PASS, 863 KLayout rules and density in 11,343 s::

      PASS  drc          3 of 3 items passed, 11343 s
          note: not counted: 987 markers inside black boxes, where a bond pad meets its I/O cell (Pad.fR_M2, Pad.fR_M3, Pad.fR_M4, Pad.fR_M5, Pad.fR_TM1, Pad.fR_TM2)
