r49: revision C with the restorer's settled run
===============================================

This run takes commit 704f3a7. Its design change is commit becf293, with
the bench's case of 8d252a6 and the layout's setup margin of 704f3a7:

- In every window, 64 samples in a row BLR_THRESHOLD or more from the
  baseline on one side, each within BLR_THRESHOLD of the first of them,
  none at full scale (16383) and, above the baseline, the last no lower
  than the first, reload the baseline with the last of them (a settled
  run). A sample at full scale neither begins nor extends the first
  window's level (Atrium-PUD Specification, section Baseline restorer;
  Atrium-PUD Interface, BLR_THRESHOLD).
- The restorer forms the sums of the average and of tracking side by side;
  the sample's distance from the baseline selects a sum and its shift, and
  the load's conditions select last.
- The layout repairs setup to a margin of 0.7 ns after the clock trees,
  after the global route and, on the routed extraction, in the ECO stage.

Before it, the restorer could end window 0 with its baseline
BLR_THRESHOLD or more from a signal that then came to rest, and from window
1 on no sample that far from the baseline moved it. On the RTL of 19d4b78
the three new runs of the extra bench fail (``blr_tailstart``: ch0 and ch1
records of window 4 on mismatch; ``blr_clip``: ch0 records mismatch and
records missing at the end; ``blr_settle``: its first errors are ch1, ch2
and ch3 records of window 4), and they pass on becf293, in the simulator's
four-state runs and in the sign-off's coverage check, which runs the extra
bench.

A study of the model's restorer alone, outside the repository, ran the
issue's input ranges without the later pulses, counting the samples on
which the baseline lies more than 3 LSB from the input's flat level after
the tail or the clipped pulse: streams that start 0 to 5 samples after a
preamplifier peak of 12,000 to 14,000 LSB (126 streams), 0 to 29 after
5,000 to 9,000 (510) and 20 to 29 after 2,000 to 4,000 (90), each with a
time constant of 40 samples, leave none from stream sample 600 on; pulses
of 20,000 to 40,000 LSB on stream samples 20 to 90, which the ADC holds at
full scale for up to 41 samples (756 streams), and of 15,000 to 16,500 and
8,000 to 12,000 (240), leave none from stream sample 800 on. A low start
or a dip of 400 LSB that lasts to stream samples 100 to 991, with noise of
2 LSB (200 streams), leaves the baseline within 1 LSB of the input 200 to
600 samples after it ends. A first harness with the rule written apart
from the model, on a coarser grid of these inputs, left none either at run
lengths of 32 and 64 samples; 64 keeps further from the length of a pulse.

``make synth THREADS=4`` gave 89,958 cells, 15,150 of them registers (88
more, 22 a channel). A first synthesis with the average's and tracking's
steps formed whole side by side, two shifters a channel, stopped the
floorplan: its cells filled the held core past 56.0% by 921 um2. With one
shifter after the sums' select the floorplan starts at 55.97%.

``make layout THREADS=8`` built every stage (19 minutes, 7.9 of them the
fill). The global route left 22 tracks of overflow on 20 gcell edges, and
the router no DRC marker. On the ECO stage's extraction the worst setup
slack was 0.585 ns, and the sign-off's slack check alone on that layout
(``signoff run --only slack``, 303 s) gave 0.525 ns, on channel 2's soft
reset into its engine's peak clock gate. The restorer's worst path, read
with OpenROAD's timer on that extraction, kept 0.970 ns. The ECO stage
then got a setup repair on the routed extraction where it misses the
margin (704f3a7), and ``make layout`` redid the ECO stage and the GDS (9
minutes): 10 endpoints, 14 buffers, 0.585 to 0.702 ns on the ECO stage's
extraction; the slack check alone then gave 0.669 ns. The ECO stage placed
271 delays ahead of input port endpoints and left 2 short of the flow's
0.25 ns.

``make signoff THREADS=8 SIGNOFF_FLAGS=--record`` on 704f3a7 ran the
sign-off command (66 minutes, with only the routed picture, 17 s, beside
it) and the own checks (11 minutes, with the kit's extra DRC rules started
beside them). A run of the mutants check alone on becf293 (``signoff run
--only mutants``, 22 minutes) had left control mutant 110 alive, the
level's comparison with the sample four before inverted in channel 3's
restorer: the settled run loaded the baseline that the broken level rule
missed before any pulse of ``blr_level``. Channel 3 of ``blr_level`` now
also carries a pulse on stream sample 40, between the level's load and the
settled run's (8d252a6), and the mutant fails the run.

Results
-------

The sign-off command gave SIGNOFF PASS with 30 checks passed (frozen,
rebuilt, levels and record not applicable; the record was written to
``runs/signoff.csv``)::

    SIGNOFF PASS atrium: 30 passed; not applicable: frozen, rebuilt, levels, record
    pass setup/func/slow_1p08V_125C: 0.66895 ns (at least 0), u_core.channel_soft_reset[3]$_DFF_PN0_/Q to u_core.u_ch3.u_engine.u_window_gate.u_cell/GATE
    PASS  faults       9 of 9 items passed, 92 s
    lines 99.722 % (1436 of 1440), branches 98.904 % (722 of 730)
    mutants all 90 % (27 of 30 caught), control 100 % (20 of 20 caught)
    note: not a full proof: 744 of 48025 compare points rest on 20000 random cycles

.. list-table:: r48 against r49
   :header-rows: 1
   :widths: 40 30 30

   * - Figure
     - r48 (491fe48)
     - r49 (704f3a7)
   * - Setup at slow, func and mbist / shift and capture
     - +0.287 / +2.751 ns
     - +0.669 / +2.572 ns
   * - Worst setup path at slow in func
     - a channel's sample register through the restorer's level rule to
       its step register
     - channel 3's soft reset register to its engine's window clock gate;
       the restorer's worst 0.970 ns
   * - Hold, worst (shift, fast) / func fast
     - +0.078 / +0.095 ns
     - +0.095 / +0.097 ns
   * - ``adc_clk`` port skew at slow; ``core_clk`` in the test modes
     - 0.335; 0.338 ns
     - 0.262; 0.252 ns
   * - ADC groups in func and mbist, worst setup / hold
     - 3.467 / 0.597 ns
     - 3.120 / 0.541 ns (``adc1_data``, slow)
   * - Other port paths, worst hold; SRAM inputs
     - 0.253 ns (``link_in``); 0.161 ns
     - 0.226 ns (``link_out_ready``, fast); 0.162 ns
   * - Test trees against ``core_clk``, slow / fast
     - ``adc_clk`` +0.004 / +0.034, ``link_clk`` -0.046 / -0.093 ns
     - ``adc_clk`` +0.028 / +0.118, ``link_clk`` -0.070 / -0.070 ns
   * - Power as signed off (typical, workload)
     - 67.12 mW
     - 68.62 mW
   * - IR drop / current density at 1.25 times power
     - 0.219% / 0.518 of the half
     - 0.262% / 0.483 of the half
   * - Droop estimate, worst tile / whole core
     - 31.87% (1,0) / 10.49%
     - 47.16% (2,0) / 11.09%
   * - Cells synthesized / placed (sign-off's count)
     - 88,822 / 113,677
     - 89,929 / 118,460
   * - Cell area / wire
     - 1.879 mm2 / 6.26 m
     - 1.921 mm2 / 6.48 m
   * - Mutants by the design's own bench alone, all / control
     - 83.3% / 85.0%
     - 83.3% / 90.0%
   * - Coverage by the design's own bench alone, lines / branches
     - 99.6% / 98.7%
     - 99.6% / 98.8%

Own checks: the four-state check, scan shift through all eight chains,
clock gating (14,215 of 15,150 flops behind 383 gates), the clock trees
and test trees, port timing in every mode at slow and fast, current density
(0.483 of half the limit), TopMetal2 spacing, equivalence of the routed
netlist (19 s), MBIST on the routed netlist, the random-start runs and the
three record proofs passed. The droop estimate failed as listed
(``signoff/pending``, row ``supply_droop``)::

    droop: FAIL, 55 tiles over 5% of VDD, worst 47.16% in tile 2,0
    whole core as one tile: busiest cycle 0.442 nC against 3.322 nF, droop 11.09% of VDD

Tile 2,0 holds 647 cells and 117 decap cells (3.9 pF) and draws 9.57 pC
at its peak; in r48 the worst tile was 1,0 at 31.87%. ``make signoff``
exits 2 on that miss.

Two lockup latches follow spare flops (``spare_05_flop_adc_1`` ahead of
``scan_lockup_6_1``, ``spare_07_flop_adc_0`` ahead of
``scan_lockup_7_1``); r48 had three.

Follow-up steps on the same build
---------------------------------

- ``make power-report THREADS=4`` first stopped on the restorers' new
  ``settle_above`` banks, which the bench probe did not count; ``make
  power-probe`` wrote the probe again from the synthesized netlist (1,349
  banks of 15,150 flops), and the report then passed (about 20 minutes,
  beside the kit's extra DRC rules): 68.616 mW as signed off, 85.072 mW
  with the SRAMs counted jointly, static drop 0.262% and current density
  0.483 of the half at the sign-off's power, 0.300% and 0.498 with the
  SRAMs counted jointly (``runs/r49-power.txt``). The restorers take 2.403
  mW, 0.720 mW more than on r47 and r48, of which 0.245 in their gated
  registers and 0.376 in their logic.
- ``make pin-map`` wrote ``doc/pin_map.rst``: chains of 1,909 and 1,910
  flops, each with one lockup latch.
- ``make views THREADS=4`` wrote the hand-over views
  (``runs/r49-views-manifest.txt``), and ``make routed-picture`` the
  picture ``doc/images/atrium_revision_c.png``.
- ``blr_tailstart``, ``blr_clip`` and ``blr_settle`` pass on the routed
  netlist in the simulator's four-state runs (the bench with
  ``build/layout/atrium.v`` and the kit's cell models, 4 s for the three);
  the design's twelve runs pass on the synthesized and the final netlist
  in the sign-off's gatesim check.
- ``make mbist-fault`` passes on the RTL (11 s); ``mbist_fault`` also
  passed in the sign-off's coverage check and on the routed netlist in
  the own checks (``make gate-mbist``).
- CI on a clean clone of dde1516 (``.ci/run`` under ``env -i`` with an
  empty HOME): 7 passed in 24 min 38 s, the sign-off step 1,478 s (bench
  304 s, coverage 476 s, mutants 1,477 s from its start), with the kit's
  extra DRC rules beside it throughout and ``make power-report`` and
  ``make views`` for 22 of its minutes. CI on a clean clone of 8190613,
  alone on the machine: 7 passed in 17 min 48 s, the sign-off step 1,068
  s.
- The kit's extra DRC rules on r49's GDS (``signoff run
  signoff/extra/atrium.toml --only drc -j 8``, started beside the own
  checks, then with CI, the power report and the views beside it): PASS,
  863 KLayout rules and density, 7,454 s; the 987 Pad.fR markers where
  the kit's bond pad meets its I/O cell are noted by the command and not
  counted::

      PASS  drc          3 of 3 items passed, 7454 s
