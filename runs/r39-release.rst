r39: release 1.3 (revision B)
=============================

``make signoff SIGNOFF_FLAGS=--release`` ran in a fresh clone of commit
29a83dd beside the locked limits, with ``build/`` linked to an empty cache
folder, at the start of a session and alone on the machine. It synthesized
the RTL frozen at 8a49cef, built every layout stage to the sealed and filled
GDS, ran the sign-off command with ``--release`` and then every own check.
It exited 2 after 54 min 57 s wall (largest process 12.9 GB), because one
own check, the droop estimate, fails as listed (``signoff/pending``, row
``supply_droop``). Everything else passed.

After it, one at a time and alone on the machine, in the same clone: the
comparison of the build with r33 and r38, the kit's extra DRC rules on the
release GDS (PASS, 91 minutes), ``make views`` (1.6 minutes), ``make
pin-map`` (the committed pin map unchanged), the floorplan check, the
layout pictures, and then CI on another clean clone of the same commit (6
passed in 5 min 7 s).

Sign-off
--------

The sign-off command's output is in `r39-signoff.txt <r39-signoff.txt>`_;
its last lines::

   PASS  drc          3 of 3 items passed, 1917 s
   PASS  gatesim      24 of 24 items passed, 2004 s
   PASS  mutants      2 of 2 items passed, 2021 s
   PASS  lvs          23 of 23 items passed, 2177 s
   N/A   levels       no macro is a hardened block with a gds and no netlist
   PASS  goals        3 of 3 items passed, 0 s
   PASS  faults       8 of 8 items passed, 80 s
   PASS  record       20 of 20 items passed, 0 s
   SIGNOFF PASS atrium: 31 passed; not applicable: frozen, rebuilt, levels

``--release`` runs every check and leaves nothing of the command's own
open: the lock check passed, ``slack`` judged setup, hold, recovery,
removal and pulse width in ``func``, ``mbist``, ``shift`` and ``capture``
at the slow, typical and fast corners (72 items), and the record check
compared all 20 figures with the record of r34. The pending list held one
row, ``supply_droop``, under a key of the project's own for its own check;
the verdict above was given with that row present. The ECO stage trimmed the test roots as in r33 and r38::

   clock trim: adc_clk registers in shift -0.378 ns from the core_clk registers at slow; +2 delay buffers at its test root, about +0.012 after
   clock trim: link_clk registers in shift +0.242 ns from the core_clk registers at slow; -2 delay buffers at its test root, about -0.022 after

At a release the mutants check counts no extra bench, so the SRAM fault run
does not count and the mutant only it catches survives, as in r38::

   all: 96.667 % (at least 85), 29 of 30 caught
   survivor 10 (all): rtl/mbist_collar.sv:34: u_core.u_ch0.u_buffers.u_deconv_bist.valid_bus inverted
   control: 95 % (at least 70), 19 of 20 caught
   survivor 110 (control): rtl/subtraction_engine.sv:299: bit 0 of 'in_engine - 2'd1' stuck at 0

The reasons why no run at the pins catches the first and why the second's
count is bounded by proofs are in the specification (section Mutants) and
the README.

Same layout as r33
------------------

::

   cmp build/synth/atrium.v, build/layout/atrium.def, build/layout/atrium.v with r33's and r38's: equal
   gds compare: same layout, build/layout/atrium.gds and r33's
   cmp signoff/sources.toml with the committed file: equal

The release GDS (SHA-256 6eaa8ced...5175c681) differs from r33's only in
its time stamps, so the record of r34, the metal revision trial of r35 and
the extra rules of r37 were made on the released layout.

Own checks
----------

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Check
     - Result
   * - ``xcheck``
     - pass on the RTL and the synthesized netlist: control outputs known
       for 2,000 ns after reset release
   * - ``scan-shift``
     - pass, 8 chains
   * - ``clock-tree``
     - pass: trunks, slews, the test trees within 0.15 ns, SRAM advance
   * - ``port-timing``
     - pass: every ADC group at least 0.5 ns of setup and hold in ``func``
       and ``mbist`` at slow and fast, every other port and SRAM input at
       least 0.1 ns of hold
   * - ``em``
     - pass, worst 0.590 of half the DC limit
   * - ``droop``
     - **FAIL**: 58 of 64 tiles over 5% of VDD, worst 69.30% in tile 5,6;
       the report equals r34's line for line
       (`r34-droop.txt <r34-droop.txt>`_)
   * - ``top-metal2``
     - pass
   * - ``equiv-final``
     - EQUIVALENT in 15 s wall on 4 threads (budget 3,600 s)
   * - ``gate-mbist``
     - pass: on the routed netlist MBIST passes on good SRAMs, fails on
       each injected fault and passes again once it is cleared
   * - ``bench-random-start``
     - pass: resets, resetsweep, linkreset and random from three random
       starts each
   * - ``record-count``, ``record-wait``, ``record-credit``
     - proved at wait limit 54 (12 s; 52 s; 18 s, 1 s and 29 s)

Before and after
----------------

Figures of release 1.2's release run r23 (commit 20a7212, the change on the
1.1 base) against this run. Slack, power, drop, cells and wire are from the
sign-off command's report; port, SRAM-input and clock-tree figures from the
own checks on the sign-off's extraction. r23's own clock check used the
check's own extraction; the figures marked "sign-off extraction" for r23
come from the present check on r23's layout (Atrium-PUD Specification,
section Clocks).

.. list-table:: Timing, slack in ns (setup with 5% OCV)
   :header-rows: 1
   :widths: 28 18 18 18 18

   * - Mode, corner
     - Setup r23
     - Setup r39
     - Hold r23
     - Hold r39
   * - func, slow
     - +1.011
     - +1.111
     - +0.218
     - +0.273
   * - func, typical
     - +3.836
     - +3.866
     - +0.175
     - +0.164
   * - func, fast
     - +4.579
     - +4.250
     - +0.088
     - +0.097
   * - mbist, slow
     - +1.011
     - +1.111
     - +0.218
     - +0.273
   * - mbist, typical
     - +3.836
     - +3.866
     - +0.175
     - +0.164
   * - mbist, fast
     - +4.579
     - +4.250
     - +0.092
     - +0.097
   * - shift, slow
     - +2.684
     - +3.074
     - +0.295
     - +0.272
   * - shift, typical
     - +3.010
     - +3.239
     - +0.175
     - +0.137
   * - shift, fast
     - +3.206
     - +3.334
     - +0.081
     - +0.069
   * - capture, slow
     - +2.684
     - +3.074
     - +0.295
     - +0.272
   * - capture, typical
     - +3.010
     - +3.239
     - +0.175
     - +0.137
   * - capture, fast
     - +3.206
     - +3.334
     - +0.081
     - +0.069

.. list-table:: ADC inputs in ``func`` and ``mbist`` (equal in both), setup / hold in ns
   :header-rows: 1
   :widths: 16 21 21 21 21

   * - Group
     - r23 slow
     - r39 slow
     - r23 fast
     - r39 fast
   * - ``adc0_data``
     - 4.078 / 0.190
     - 3.672 / 0.622
     - 4.610 / 0.561
     - 4.356 / 0.778
   * - ``adc1_data``
     - 4.029 / 0.216
     - 3.640 / 0.633
     - 4.588 / 0.591
     - 4.347 / 0.804
   * - ``adc2_data``
     - 3.859 / 0.193
     - 3.577 / 0.633
     - 4.557 / 0.570
     - 4.314 / 0.800
   * - ``adc3_data``
     - 4.066 / 0.173
     - 3.401 / 0.632
     - 4.578 / 0.559
     - 4.228 / 0.799

.. list-table:: Other figures
   :header-rows: 1
   :widths: 40 30 30

   * - Figure
     - r23 (release 1.2)
     - r39 (release 1.3)
   * - Verdict
     - SIGNOFF PASS, 32 checks (the change's configuration, frozen table
       included), every own check passing
     - SIGNOFF PASS with ``--release``, 31 checks; every own check passing
       but the droop estimate
   * - ADC setup in ``capture`` at slow, per group 0 / 1 / 2 / 3
     - 2.752 / 2.729 / 2.658 / 2.723 ns
     - 3.288 / 3.257 / 3.194 / 3.017 ns
   * - Port skew at the port registers: ``adc_clk`` and ``link_clk`` in
       func and mbist; ``core_clk`` in shift and capture (slow)
     - 0.055 and 0.065 ns; 0.434 ns
     - 0.267 and 0.026 ns; 0.317 ns
   * - ``adc_clk`` insertion in func, mean at the port registers, slow /
       fast
     - 2.842 / 1.234 ns
     - 2.564 / 1.079 ns
   * - Test trees in shift and capture: ``adc_clk`` and ``link_clk``
       rising-edge register means from the ``core_clk`` registers', slow /
       fast
     - +0.403 / +0.214 and +0.046 / +0.006 ns (sign-off extraction)
     - +0.124 / +0.090 and -0.106 / -0.068 ns
   * - SRAM clock advance, slow / fast
     - 1.090 / 0.430 ns (sign-off extraction); 0.67 / 0.29 ns in r23's
       documents
     - 1.388 / 0.630 ns
   * - Hold at the SRAM inputs at fast / slow, func
     - 0.049 / 0.237 ns (sign-off extraction)
     - 0.164 / 0.296 ns (mbist 0.220 / 0.468 ns)
   * - Power at flash burst, typical corner; of it in the pads; leakage
     - 110.55 mW; 10.24 mW; 0.088 mW
     - 111.48 mW; 10.19 mW; 0.088 mW
   * - Static IR drop, worse rail (VDD)
     - 0.344% (4.13 mV)
     - 0.353% (4.24 mV)
   * - Current density at 1.25 times that power, of half the DC limit
     - 0.446 (Metal1, VDD by the ``core_clk`` pad)
     - 0.590 (Metal1, VSS in the south capture band)
   * - Droop estimate: tiles over 5%, worst tile, whole core
     - 56 of 60, 69%, 16% (r27, same method)
     - 58 of 64, 69.3%, 17.0%
   * - Decap
     - 89,750 cells, 2.92 nF
     - 88,765 cells, 2.89 nF
   * - Synthesized cells
     - 80,813 (the patched copy)
     - 81,286
   * - Placed cells; cell area
     - 100,163; 1,682,070 um2
     - 101,858; 1,699,077 um2
   * - Die; core
     - 2,998 um square (8.988 mm2); 2,237.76 um
     - 2,998 um square (8.988 mm2); 2,237.76 um
   * - Wire length; vias
     - 5,458,809 um; 742,720
     - 5,570,704 um; 749,885
   * - Mutants, all / control
     - 100% / 95% (the SRAM fault run counted)
     - 96.7% / 95% (29 of 30, 19 of 20)
   * - Coverage, lines / branches
     - 99.7% / 98.8%
     - 99.5% / 98.7% (the SRAM fault run not counted)
   * - Bench, simulator time of the twelve runs
     - 11.1 s
     - 17.8 s
   * - CI on a clean clone
     - 7 passed in 7 min 28 s
     - 6 passed in 5 min 7 s

The ADC setup in ``capture`` for r23 is the own check's, per group, 2.658
ns at worst; earlier records gave 2.684 ns, the sign-off's worst setup in
``capture`` over all paths, a figure of another check.

The ADC hold rose from 0.173 ns to at least 0.622 ns by the capture
window, and the data delay that bought it took 0.28 to 0.67 ns off the ADC
setup in ``func`` at slow; in ``capture`` the setup at slow still rose by
0.29 to 0.54 ns, because the clock step brings the test clock later to the
capture registers. The ``adc_clk`` port skew in func rose from 0.055 to
0.267 ns (limit 0.6 ns); its latest port register is a falling-edge capture
flop of channel 3, at 2.831 ns against the mean of 2.564 ns at slow. Its
cause was not traced. The bench's
simulator time varies with what the sign-off runs beside it: 13.4 s in
r33, 14.2 s in r38, 17.8 s here.

Spares
------

The same 64 groups of 26 cells on the same 8 x 8 grid, counted by name in
the release DEF:

.. list-table::
   :header-rows: 1
   :widths: 50 25 25

   * - Kind
     - Release 1.1 base (1.2 used)
     - Revision B
   * - ``inv_2``, ``nor2_1``, ``nand2_1``, antenna diodes
     - 128 each (10, 5, 2, 0 used by 1.2)
     - 128 each
   * - ``a21oi_1``, ``o21ai_1``, ``nor3_1``
     - 64 each (5, 2, 1 used by 1.2)
     - 64 each
   * - ``buf_2``, ``buf_4``, ``nand3_1``, ``a22oi_1``, ``xor2_1``, ``xnor2_1``, ``mux2_1``
     - 64 each
     - 64 each
   * - ``sdfrbpq_1`` on ``core_clk`` / ``adc_clk`` / ``link_clk``
     - 113 / 12 / 3 (1 ``core_clk`` flop used by 1.2)
     - 100 / 26 / 2
   * - Tie cells
     - 384
     - 384 (320 ``tielo``, 64 ``tiehi``)
   * - All
     - 1,664 (1,638 left after 1.2)
     - 1,664, all free

Revision B's 26 ``adc_clk`` flops stand two in each of the 13 groups on
the capture bands' grid lines (groups 0 to 6 in the south band, 8, 16, 24,
32, 40 and 48 in the west band); the two ``link_clk`` flops stand one each
in groups 55 and 63 by ``link_rx``.

The kit's extra DRC rules
-------------------------

Run once, after the sign-off and alone on the machine, on the release GDS
(SHA-256 6eaa8ced...5175c681 in the report's inputs), with its own
``--out``::

   signoff run signoff/extra/atrium.toml --only drc --out build/signoff-extra -j 8

   PASS  drc          3 of 3 items passed, 5447 s
           note: not counted: 987 markers inside black boxes, where a bond pad meets its I/O cell (Pad.fR_M2, Pad.fR_M3, Pad.fR_M4, Pad.fR_M5, Pad.fR_TM1, Pad.fR_TM2)

It took 90 min 52 s wall (largest process 9.7 GB). The items: no shape of
the database is missing from the GDS, no cell differs, and 863 KLayout
rules with the density rules ran with no violation. The 987 Pad.fR markers
lie where the kit's bond pad cell meets its I/O cell, as in releases 1.0 to
1.2 and in r37; the sign-off command notes them and does not count them.

Views, pin map, floorplan and pictures
--------------------------------------

``make views`` wrote the hand-over views in 96 s
(`r39-views-manifest.txt <r39-views-manifest.txt>`_,
`r39-ir-drop.txt <r39-ir-drop.txt>`_,
`r39-current-density.txt <r39-current-density.txt>`_)::

   views: lef 69 pins on 85 bond pads, die 2998 x 2998 um
   views: sdc func read back equal, 31037 lines as the timer holds them
   views: model slow_1p08V_125C, worst setup slack 1.111 ns, hold 0.273 ns
   views: model typ_1p20V_25C, worst setup slack 3.865 ns, hold 0.163 ns
   views: model fast_1p32V_m40C, worst setup slack 4.291 ns, hold 0.096 ns

It checked that the sign-off judged exactly this DEF and GDS. Against
release 1.2's views (r23) the pin map's CSV and the SDCs of ``shift`` and
``capture`` are byte for byte the same; the SDCs of ``func`` and ``mbist``
differ by revision B's constraints (the FR-5 reset path). ``make pin-map``
rewrote ``doc/pin_map.rst`` equal to the committed file (85 pads, 8 scan
chains).

The floorplan check passed on the release's placement (102 checks) and,
with ``--bands-only``, on its final layout: all 715 ``adc_clk`` registers
and 296 tree cells in the capture bands, which hold 47.6% and 46.0% of
their rows. ``make routed-picture`` drew the routed chip byte for byte as
the committed ``doc/images/atrium_revision_b.png``, and the spare groups
and decap as ``doc/images/atrium_spares_revision_b.png`` (spare cells in
green over the decap in yellow).

CI
--

``.ci/run`` on another clean clone of commit 29a83dd, with an empty
``HOME`` and a bare environment (``env -i`` with ``PATH`` and
``PYTHON_EXE``), after the runs above: 6 passed, 0 failed, in 5 min 7 s
(``ci-signoff`` 306 s, ``ci-early`` 116 s, ``ci-synth`` 41 s).

Not done or not met
-------------------

- The droop estimate fails its budget, as listed (README; Atrium-PUD
  Specification, section Supply droop). By the project's rule a release is
  signed off when the command gives SIGNOFF PASS and every own check
  passes, so release 1.3 goes out with this miss listed and not fully
  signed off.
- No dynamic analysis of the supply and no package model, as in 1.1 and
  1.2.
- The trial GDS of the metal revision (r35) was not run through DRC, LVS
  or timing; a trial is not released.
