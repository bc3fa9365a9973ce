r50: revision C with the settled run mended
===========================================

This run takes commit 3116f8a. Its design change is commit 4c1d4ec, with
the floorplan's stop moved in 3116f8a:

- Below the baseline the settled run counts the samples within
  BLR_THRESHOLD of its first sample less all other samples, and only a
  sample BLR_THRESHOLD or more below its first begins a new run, so a
  train's pulses take samples back but do not restart it. It loads on its
  64th net sample.
- Above the baseline the run must be unbroken for 256 samples. It is
  tested once, on its last sample: the sum of run samples 192 to 223 must
  lie no lower than that of run samples 64 to 95 by more than a quarter
  of sample 64's height. A failed run ends (Atrium-PUD Specification,
  section Baseline restorer; Atrium-PUD Interface, BLR_THRESHOLD).
- The floorplan stops past 3.5 points over 53% in the held core.

Before it, the run of becf293 loaded the baseline on a 50 us
preamplifier tail, on the next pulse's rising edge or on a top held
below full scale. Its first sample could lie on a rising edge, its count
saturated at 64 and repeated the test x >= z on every later sample, and a
held top was a run. Below the baseline every pulse of a train restarted
the run, so pulses 34 to 60 samples apart kept a baseline that a stream
starting on a tail had left above the signal.

Cases and runs
--------------

Three extra-bench runs check every record against the pulses of their
own stimulus (one record a pulse, within 0.1 sample of its time and
3% + 4 LSB of its height), not only against the model:

.. list-table:: New runs on the RTL of becf293 and of 4c1d4ec
   :header-rows: 1
   :widths: 16 54 30

   * - Run
     - Model of becf293 (the case's own check)
     - Simulator, becf293 / 4c1d4ec
   * - ``blr_pileup``
     - ch0 misreads 3 of 31 pulses, ch1 4 of 16 (one of 120 LSB recorded
       twice, once at 31), ch2 2 of 25 (up to 0.64 sample late); ch3, at
       BLR_THRESHOLD 0, reads all
     - BENCH FAIL / BENCH PASS
   * - ``blr_hold``
     - ch0 to ch2 lose 33 to 37 pulses after the held top falls; ch3
       reads all
     - BENCH FAIL / BENCH PASS
   * - ``blr_train``
     - ch0 and ch1 read all 56 pulses from stream sample 590 on 723 to 811
       LSB low; ch2 and ch3 read all
     - BENCH FAIL / BENCH PASS

The simulator's four-state runs of ``blr_start``, ``blr_dip``,
``blr_window``, ``blr_level``, ``blr_tail``, ``blr_tailstart``,
``blr_clip``, ``blr_settle``, ``blr_shift``, ``section_zero``,
``edge_limit``, ``drop_tail``, ``halt``, ``resets``, ``stall``,
``edges``, ``random``, ``config``, ``readback``, ``workload`` and
``overload`` pass on 4c1d4ec, and the three new runs pass on the routed
netlist of this run. Regenerating every case changed one record of
``blr_settle`` by 1 LSB.

A study of the model's restorer alone, outside the repository, fed the
faulty inputs with random pulse times and heights: 160 streams of
piled-up 50 us tails (100 to 500 and 200 to 800 samples apart, with and
without noise of 2 LSB), 80 with decays of 0.993 to 0.996 and a second
pole of 0.50 to 0.65 at BLR_THRESHOLD 100 and BLR_SHIFT 4, and 100 held
tops of 70 to 200 samples at 15,000 to 16,300 LSB; none loaded the
baseline after window 0. 60 streams that start on tails of 6,000 to
14,000 LSB under trains 34 to 60 samples apart left the baseline within
30 LSB of the input from stream sample 590 on (the channel without a
tail: 9 LSB, from the pulses' flanks that it tracks).

Layout
------

``make synth THREADS=4`` gave 90,669 cells, 15,234 of them registers (84
more, 21 a channel). The first synthesis, with the run's height above the
baseline added to the block sum at the test, gave 91,776 cells; starting
the sum from a quarter of sample 64's height leaves the test a sign bit
and saved 1,100 cells. The floorplan then starts at 56.2%, past the old
stop of 56.0%, which 3116f8a moved to 56.5%.

``make layout THREADS=8`` built every stage (19 minutes, 11 of them the
fill). The global route left 9 tracks of overflow on 9 gcell edges, and
the router no DRC marker. On the ECO stage's extraction the worst setup
slack was 0.736 ns, so the stage repaired none; it placed 346 delays
ahead of input port endpoints and left 10 short of its 0.25 ns.

``make signoff THREADS=8 SIGNOFF_FLAGS=--record`` ran the sign-off
command (100 minutes; the three new runs and the longer cases made the
mutants check 6,008 s) and the own checks (11 minutes). The kit's extra
DRC rules started beside the own checks.

Results
-------

The sign-off command gave SIGNOFF PASS with 30 checks passed (frozen,
rebuilt, levels and record not applicable; the record was written to
``runs/signoff.csv``)::

    SIGNOFF PASS atrium: 30 passed; not applicable: frozen, rebuilt, levels, record
    setup/func/slow_1p08V_125C 0.61371 ns (at least 0), u_core.channel_soft_reset[0]$_DFF_PN0_/Q to u_core.u_ch0.u_config.u_shaper_gate.u_cell/GATE
    hold/shift/fast_1p32V_m40C 0.037107 ns (at least 0), spare_02_flop_adc_0/Q to u_core.u_ch3.u_fifo.slots[59]$_DFF_P_/SCD
    mutants all 90 % (at least 85), 27 of 30 caught; control 100 % (at least 70), 20 of 20 caught
    note: not a full proof: 747 of 48277 compare points rest on 20000 random cycles

.. list-table:: r49 against r50
   :header-rows: 1
   :widths: 40 30 30

   * - Figure
     - r49 (704f3a7)
     - r50 (3116f8a)
   * - Setup at slow, func and mbist / shift and capture
     - +0.669 / +2.572 ns
     - +0.614 / +2.759 ns
   * - Worst setup path at slow in func
     - channel 3's soft reset register to its engine's window clock gate
     - channel 0's soft reset register through clear arcs to its
       shaper's clock gate; the restorer's worst 1.14 ns
   * - Hold, worst (shift, fast) / func fast
     - +0.095 / +0.097 ns
     - +0.037 / +0.075 ns
   * - ``adc_clk`` port skew at slow; ``core_clk`` in the test modes
     - 0.262; 0.252 ns
     - 0.300; 0.222 ns
   * - ADC groups in func and mbist, worst setup / hold
     - 3.120 / 0.541 ns
     - 3.360 / 0.566 ns (``adc1_data`` / ``adc3_data``, slow)
   * - Other port paths, worst hold; SRAM inputs
     - 0.226 ns (``link_out_ready``, fast); 0.162 ns
     - 0.272 ns (``link_out_ready``, fast); 0.173 ns
   * - Power as signed off (typical, workload)
     - 68.62 mW
     - 68.74 mW
   * - IR drop / current density at 1.25 times power
     - 0.262% / 0.483 of the half
     - 0.236% / 0.500 of the half
   * - Droop estimate, worst tile / whole core
     - 47.16% (2,0) / 11.09%
     - 30.81% (1,0) / 11.36%
   * - Cells synthesized / placed (sign-off's count)
     - 89,929 / 118,460
     - 90,640 / 122,191
   * - Cell area / wire
     - 1.921 mm2 / 6.48 m
     - 1.971 mm2 / 6.50 m
   * - Coverage, lines / branches (own bench alone)
     - 99.7% / 98.9% (99.6% / 98.8%)
     - 99.7% / 98.9% (99.4% / 98.6%)
   * - Mutants by the design's own bench alone, all / control
     - 83.3% / 90.0%
     - 83.3% / 90.0%

The worst setup path misses the 0.669 ns of r49 by 0.055 ns. It runs from
channel 0's soft reset register through the clear arcs of the channel's
reset synchronizer and of its sample FIFO read pointer into the enable of
the shaper's clock gate, and its last gate, a ``sg13g2_a21oi_1``, drives
41 fF at a slew of 0.55 ns. The ECO stage read the design's worst at
0.736 ns, so its repair to 0.7 ns did nothing; the sign-off's extraction
reads 0.12 ns slower on this path. The restorer's worst path, read with
OpenROAD's timer on the sign-off's slow extraction, keeps 1.14 ns.

Own checks: the four-state check, scan shift through all eight chains,
clock gating (14,299 of 15,234 flops behind 383 gates), the clock trees
and test trees, port timing in every mode at slow and fast, current
density (0.500 of half the limit, a Metal1 VDD rail at (672.82,
687.96)), TopMetal2 spacing, equivalence of the routed netlist, MBIST on
the routed netlist, the random-start runs and the three record proofs
passed. The droop estimate failed as listed (``signoff/pending``, row
``supply_droop``)::

    droop: FAIL, 58 tiles over 5% of VDD, worst 30.81% in tile 1,0
    whole core as one tile: busiest cycle 0.444 nC against 3.255 nF, droop 11.36% of VDD

Four lockup latches follow spare flops: ``spare_55_flop_link_1`` ahead
of ``scan_lockup_0_1``, ``spare_48_flop_adc_1`` ahead of
``scan_lockup_3_1``, ``spare_03_flop_adc_1`` ahead of ``scan_lockup_6_1``
and ``spare_06_flop_adc_1`` ahead of ``scan_lockup_7_1``; r49 had two.

An ECO stage rerun during the own checks
----------------------------------------

A trial change of ``flow/eco.tcl`` was written in the checkout while the
own checks ran. ``make`` then ran the ECO stage again for
``equiv-final``, and the equivalence check and MBIST on the routed
netlist ran on that trial's routed netlist; the checks before them had
read this run's. The GDS was not
rebuilt. With ``flow/eco.tcl`` restored, ``make layout THREADS=8`` ran
the ECO stage and the finish again: the routed netlist is byte for byte
the one copied after the first build, and the rebuild was stopped before
the fill, so the GDS (MD5 c6215c8420fb6a0db2fd0637e192c0a8) is the first
build's. ``make equiv-final`` (equivalent, 32 s) and ``make gate-mbist``
then passed again on this run's netlist; the random-start runs and the
record proofs read the RTL alone.

Follow-up steps on the same build
---------------------------------

- ``make power-probe`` wrote the bench probe again from the synthesized
  netlist for the restorers' new banks.
- ``make pin-map`` wrote ``doc/pin_map.rst``: chains of 1,920 and 1,921
  flops, seven lockup latches, none on chain 2.
- ``make routed-picture`` gave ``doc/images/atrium_revision_c.png``.
- ``make power-report THREADS=4`` first stopped on a cell that the trial
  ECO stage above had resized in the routed netlist; after the restore it
  passed (about 20 minutes, beside the kit's extra DRC rules): 68.744 mW as
  signed off, 85.200 mW with the SRAMs counted jointly, static drop
  0.235% and current density 0.499 of the half at the sign-off's power,
  0.277% and 0.509 with the SRAMs counted jointly (``runs/r50-power.txt``).
  The restorers take 2.788 mW, 0.385 mW more than on r49.
- ``make views THREADS=4`` wrote the hand-over views
  (``runs/r50-views-manifest.txt``).
- CI on a clean clone of 564e267 (``.ci/run`` under ``env -i`` with an
  empty HOME), beside the kit's extra DRC rules, the power report and the
  views: 7 passed in 31 min 38 s, the sign-off step 1,897 s, of which the
  mutants 1,896 s from its start, over the 20 minutes aimed at.
- The kit's extra DRC rules on r50's GDS (``signoff run
  signoff/extra/atrium.toml --only drc --out build/so-extra-drc -j 8``),
  started beside the own checks, then with the trial, CI, the power report
  and the views beside it: PASS in 10,289 s; the 987 Pad.fR markers where
  the kit's bond pad meets its I/O cell are noted by the command and not
  counted::

      PASS  drc          3 of 3 items passed, 10289 s
