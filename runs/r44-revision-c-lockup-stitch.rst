r44: revision C with the lockup latches off the crossing paths
================================================================

This run takes commit 984712b: r43's design, constraints and flow, with one
change to the scan stitching (``flow/scan_stitch.tcl``). A rising-edge chain
segment that a lockup latch follows now ends on a flop whose reset pin is
tied, the one nearest the segment's end. On this placement that moved one
flop two places in chain 6: ``spare_03_flop_adc_0`` now stands ahead of
``scan_lockup_6_1``, in place of bit 3 of channel 3's FIFO write pointer,
which channel 3's soft reset clears. The other six lockup latches already
followed flops with tied resets (sample FIFO words, spare flops, a flash
edge register, operation FIFO words).

``make signoff SIGNOFF_FLAGS=--record`` ran the layout from the scan stage
on (20 minutes, 13 of them the fill), the sign-off command (91 minutes, with
the kit's extra DRC rules running beside it on the same GDS) and the own
checks (30 minutes). The pin map was written again from this layout
(commit a5cef28).

Why r43 failed
--------------

In r43 the traced clear arcs carried channel 3's soft reset through the
adc_clk reset synchronizer and the clear pin of ``wr_bin[3]`` to the data
pin of ``scan_lockup_6_1``. That path is a core_clk to adc_clk crossing,
bounded by ``set_max_delay -ignore_clock_latency``, and the clock check
counted the latch among the registers whose clocks such bounds assume near
the mean. The latch opens on the falling edge of ``adc_clk``, whose
arrival at its pin (3.123 ns at slow) trails the rising-edge mean of the
registers (2.502 ns) by more than the 0.6 ns allowed. A constraint that
dropped the latch's data check instead (r43's trial) removed the bound that
the constrained check asks for. With the stitch change no reset reaches a
lockup latch, so no latch lies on a crossing path and no bound is needed.

Results
-------

The sign-off command gave SIGNOFF PASS with 30 checks passed (frozen,
rebuilt, levels and record not applicable; the record was written to
``runs/signoff.csv``)::

    SIGNOFF PASS atrium: 30 passed; not applicable: frozen, rebuilt, levels, record
    pass port_skew/func/slow_1p08V_125C/adc_clk: 0.16442 ns (at most 0.6), u_core.u_ch3.u_capture.low_rise[1]$_DFF_P_/CLK at 2.33, mean 2.495; 0 of 57 port registers over
    pass setup/func/slow_1p08V_125C: 0.64865 ns (at least 0), u_core.u_ch3.u_shaper.u_section1.pole_product[8]$_DFFE_PN0P_/Q to u_core.u_ch3.u_shaper.u_section1.out_y[0]$_DFFE_PN0P_/D
    pass hold/shift/fast_1p32V_m40C: 0.084864 ns (at least 0), u_core.u_ch1.u_fifo.slots[36]$_DFF_P_/Q to u_core.u_ch1.u_fifo.slots[66]$_DFF_P_/SCD

The ``adc_clk`` port registers are 57, one fewer than in r43: the latch
left their count. Own checks: the four-state check, scan shift through all
eight chains, clock gating (13,531 of 14,466 flops behind 379 gates), the
clock trees and test trees, port timing in every mode at slow and fast,
current density, Metal2 at the top, equivalence of the routed netlist (26
s), MBIST on the routed netlist, the random-start runs and the three record
proofs passed. The droop estimate failed as listed (``signoff/pending``,
row ``supply_droop``)::

    droop: FAIL, 55 tiles over 5% of VDD, worst 29.23% in tile 1,0
    whole core as one tile: busiest cycle 0.432 nC against 3.507 nF, droop 10.25% of VDD

.. list-table:: r43 against r44
   :header-rows: 1
   :widths: 40 30 30

   * - Figure
     - r43 (236ce9a)
     - r44 (984712b)
   * - Sign-off verdict
     - FAIL: clocks (a scan lockup latch counted as a port register)
     - PASS, 30 checks
   * - ``adc_clk`` port skew at slow / typical / fast
     - 0.621 (the latch) / 0.420 / 0.283 ns
     - 0.164 / 0.112 / 0.084 ns
   * - Flash-burst power, sign-off
     - 67.15 mW
     - 67.19 mW
   * - Setup at slow, func and mbist / shift and capture
     - +0.582 / +2.938 ns
     - +0.649 / +2.862 ns
   * - Hold, worst (shift, fast) / func fast / func slow
     - +0.066 / +0.101 / +0.326 ns
     - +0.085 / +0.106 / +0.358 ns
   * - ADC groups in func, worst setup / hold at slow
     - 3.536 / 0.577 ns
     - 3.515 / 0.597 ns
   * - ADC groups in func, worst setup / hold at fast
     - 4.360 / 0.730 ns
     - 4.312 / 0.735 ns
   * - ``flash_gate`` in func, setup / hold at slow and fast
     - 13.773 / 0.697 ns, 14.574 / 0.697 ns
     - 13.719 / 0.731 ns, 14.555 / 0.709 ns
   * - ADC setup in capture at slow (port check)
     - 2.876 ns
     - 2.824 ns
   * - SRAM input hold at fast (func)
     - 0.144 ns
     - 0.150 ns
   * - SRAM clock advance at slow / fast
     - 1.346 / 0.628 ns
     - 1.374 / 0.646 ns
   * - Test trees, ``adc_clk`` / ``link_clk`` at slow and fast
     - +0.080, +0.105 / -0.070, -0.054 ns
     - +0.008, +0.057 / -0.051, -0.064 ns
   * - IR drop / current density at 1.25 times power
     - 0.241% / 0.469 of the half
     - 0.244% / 0.581 of the half
   * - Droop estimate, worst tile / whole core
     - 29.18% (1,0) / 10.22%
     - 29.23% (1,0) / 10.25%
   * - Cells synthesized / placed
     - 85,554 / 110,929
     - 85,554 / 110,756
   * - Wire
     - 6.38 m
     - 6.39 m
   * - Mutants, all / control (design's own bench alone)
     - 27 of 30, 20 of 20 (83.3%)
     - 27 of 30, 20 of 20 (83.3%)
   * - Coverage, lines / branches
     - 99.6% / 98.7%
     - 99.6% / 98.7%

The worst supply current density at 1.25 times the power is 0.581 of half
the LEF's limit, on a Metal1 VDD rail at (896.07, 672.84), against 0.469 in
r43; the check passes below 1.0 of the half. The stages from the clock
tree on were built again, and the rise was not traced to a cause.

Two of the seven latches now follow spare flops (``spare_03_flop_adc_0``
ahead of ``scan_lockup_6_1`` and ``spare_06_flop_adc_0`` ahead of
``scan_lockup_7_1``), whose resets are tied. A metal change that takes
either spare into use with a live reset would put its latch on a crossing
path again.

Follow-up steps on the same build
---------------------------------

- ``make pin-map`` wrote ``doc/pin_map.rst`` again (commit a5cef28): 85
  pads, eight chains of 1,824 or 1,825 flops, seven lockup latches.
- ``make views`` wrote the hand-over views; their manifest is
  ``runs/r44-views-manifest.txt``.
- ``make power-report``: 67.194 mW as signed off and 83.650 mW with the
  SRAMs counted jointly (+24.5%), drop 0.287% and current density 0.576 of
  the half at the joint power (``runs/r44-power.txt``).
- The kit's extra DRC rules (``signoff run signoff/extra/atrium.toml --only
  drc -j 4``, beside the sign-off run and the steps above) on the same GDS:
  863 rules, no violation, 187 minutes::

      pass deck ran 863 KLayout rules, density
      SIGNOFF PARTIAL atrium (not signed off): 1 passed; not run: lock, design, ...

- CI on a clean clone of a5cef28 (``.ci/run`` under ``env -i`` with an
  empty HOME, beside the extra DRC rules and the power report): 7 passed in
  23 min 32 s.
