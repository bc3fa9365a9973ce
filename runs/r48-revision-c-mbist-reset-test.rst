r48: revision C with the SRAM fault run's reset test
====================================================

This run takes commit 491fe48. Its RTL, constraints and layout scripts are
those of r47 (commit 8a271cf); the change lies in the bench's cases and the
sign-off's planted faults:

- the SRAM fault run ``mbist_fault`` ends with a fourth test that fails the
  four SRAMs B with a bit stuck at 0 (MBIST_STATUS 0xC0AA) and a chip
  reset, after which MBIST_STATUS must read 0x0000 and ``mbist_done`` and
  ``mbist_fail`` must be low during the reset (commit d378eaa; Atrium-PUD
  Specification, section Verification; Atrium-PUD Design Review, row
  IR-13);
- the reset of the MBIST controller's fail bits, taken out of a copy of
  the project, is a planted fault of the sign-off,
  ``without_mbist_fail_reset``, which ``make mbist-fault`` must catch
  (commit 491fe48).

With that reset removed in a copy of the RTL and the earlier case, ``make
mbist-fault`` passed on the copy, as every test of the continuous
integration did. With the new case, ``make mbist-fault`` fails on the copy
with MBIST_STATUS reading 0x00AA after the reset, and the sign-off's
coverage check alone (``signoff run --only coverage``, 106 s) fails on the
run ``mbist_fault``. ``make bench-random-start`` also fails on the copy, in 9 of its 12
runs, from their random two-state starts; ``resetsweep`` passes there.

``make synth THREADS=4`` (29 s) and ``make layout THREADS=8`` (12.5
minutes) ran on an empty build folder. ``make signoff THREADS=8
SIGNOFF_FLAGS=--record`` then ran the sign-off command alone on the
machine (57 minutes) and the own checks (12 minutes; 69 in all).

Results
-------

The sign-off command gave SIGNOFF PASS with 30 checks passed (frozen,
rebuilt, levels and record not applicable; the record was written to
``runs/signoff.csv``, and none of its 18 figures changed from r47)::

    SIGNOFF PASS atrium: 30 passed; not applicable: frozen, rebuilt, levels, record
    PASS  faults       9 of 9 items passed, 100 s
    without_mbist_fail_reset: the command exited with 2 and printed 'target 7 addr 04 data 00aa'
    PASS  coverage     3 of 3 items passed, 475 s
    lines 99.719 % (1420 of 1424), branches 98.875 % (703 of 711)
    mutants all 90 % (27 of 30 caught), control 100 % (20 of 20 caught)

The layout is that of r47 in every figure that the sign-off records or
prints: synthesized and placed cells (88,822 and 113,677 in the sign-off's
count), cell area, wire length (6.26 m), setup +0.287 ns and hold +0.078
ns, port skew, power 67.122 mW, IR drop, and every group of the own port
timing check. The ECO stage again placed 258 delays ahead of input port
endpoints with 4 short of the flow's 0.25 ns. The GDS differs from r47's in
its bytes; it carries the date it was written, and r47's GDS was no longer
at hand to compare the rest. The kit's extra DRC rules
were not run on r48's GDS; they passed on r47's.

Mutants and coverage are those of r47: the longer ``mbist_fault`` run
reaches no new line or branch, and the three survivors over all modules
are those of r47 (the arbiter's ``fifo_in_data``, ``saturated_windows``
and channel 1's reset bypass). The design's own bench alone catches 83.3%
of all and 85.0% of control, as before; at a release the SRAM fault run
does not count.

Own checks: the four-state check, scan shift, clock gating (14,127 of
15,062 flops behind 383 gates), the clock trees and test trees, port
timing, current density, TopMetal2 spacing, equivalence of the routed
netlist (20 s), MBIST on the routed netlist (``mbist_fault`` with the new
reset read included), the random-start runs and the three record proofs
passed. The droop estimate failed as listed (``signoff/pending``, row
``supply_droop``), with r47's figures::

    droop: FAIL, 56 tiles over 5% of VDD, worst 31.87% in tile 1,0
    whole core as one tile: busiest cycle 0.431 nC against 3.425 nF, droop 10.49% of VDD

``make signoff`` exits 2 on that miss.

Follow-up steps on the same build
---------------------------------

- ``make power-report THREADS=4`` (15 minutes, beside CI) repeats every
  line of ``runs/r47-power.txt``: 67.122 mW as signed off.
- ``make pin-map`` wrote ``doc/pin_map.rst`` unchanged; the three lockup
  latches that follow spare flops are r47's (``spare_48_flop_adc_1``
  ahead of ``scan_lockup_3_1``, ``spare_05_flop_adc_0`` ahead of
  ``scan_lockup_6_1``, ``spare_07_flop_adc_0`` ahead of
  ``scan_lockup_7_1``).
- ``make -j2 gate-mbist`` on the routed netlist: both runs pass, in 150 s
  (``mbist`` 117 s and ``mbist_fault`` 35 s alone, four threads each).
- CI on a clean clone of 491fe48 (``.ci/run`` under ``env -i`` with an
  empty HOME, ``make power-report`` beside it for 15 minutes): 7 passed in
  19 min 13 s, the sign-off step 1,153 s.
- Not run on this build: ``make views``, the routed picture and the kit's
  extra DRC rules; r47's stand for the same layout figures.
