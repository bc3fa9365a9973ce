r38: rehearsal of the release run of revision B
===============================================

A rehearsal, not the release run: ``make signoff SIGNOFF_FLAGS=--release``
in a fresh clone of commit 6decfd7, beside the locked limits, with
``build/`` linked to an empty cache folder, alone on the machine, late in a
session. It exited 2 after 50 min 32 s, because the droop estimate among
the own checks fails; everything else passed.

Sign-off
--------

The clean build synthesized, laid out and sealed the chip in about 30
minutes, with the ECO stage's trim as in r33::

   clock trim: adc_clk registers in shift -0.378 ns from the core_clk registers at slow; +2 delay buffers at its test root, about +0.012 after
   clock trim: link_clk registers in shift +0.242 ns from the core_clk registers at slow; -2 delay buffers at its test root, about -0.022 after

The sign-off command with ``--release``, which runs every check and leaves
nothing open::

   PASS  slack        72 of 72 items passed, 304 s
   PASS  drc          3 of 3 items passed, 1909 s
   PASS  lvs          23 of 23 items passed, 1922 s
   PASS  mutants      2 of 2 items passed, 1937 s
   PASS  faults       8 of 8 items passed, 74 s
   PASS  record       20 of 20 items passed, 0 s
   SIGNOFF PASS atrium: 31 passed; not applicable: frozen, rebuilt, levels

The lock check passed, and the record check compared all 20 figures with
the record of r34. One figure moved with ``--release``: the mutants check
counts no extra bench at a release, so the SRAM fault run no longer counts,
and the mutant that only it catches survives::

   PASS  mutants      2 of 2 items passed
           all: 96.667 % (at least 85), 29 of 30 caught
           survivor 10 (all): rtl/mbist_collar.sv:34: u_core.u_ch0.u_buffers.u_deconv_bist.valid_bus inverted

r33 and r34 caught it with ``test=mbist_fault``. The specification
(section Mutants) gives the reason no run at the pins can catch it.

Same layout as r33
------------------

The clean build's synthesized netlist, routed DEF and routed netlist are
byte for byte those of r33's build folder, and its GDS is the same layout
in every cell, shape and instance (``flow/gds_compare.py``; the files differ
only in their time stamps). ``signoff/sources.toml`` came out as
committed. So the record of r34, the change trial of r35 and the extra DRC
rules of r37 were made on the layout that a clean checkout builds.

Own checks
----------

Every own check passed but the droop estimate, with r33's figures: the
reset X check on RTL and netlist, scan shift through the eight chains,
the clock trees (``adc_clk`` +0.124 / +0.090 ns and ``link_clk`` -0.106 /
-0.068 ns from the core registers in shift and capture at slow and fast),
port timing (ADC setup in capture 3.017 ns at slow, SRAM input hold
0.164 ns at fast), current density (0.590 of half the limit), TopMetal2
spacing, the routed netlist's equivalence (EQUIVALENT in 15 s), MBIST and
the SRAM fault run on the routed netlist, the reset runs from three random
starts, and the three record proofs (12 s, 45 s, 26 s). The droop
estimate failed as in r34 (58 of 64 tiles, worst 69.3%).

Views and pin map
-----------------

``make views`` then wrote the hand-over views in 1 min 56 s, among them::

   views: lef 69 pins on 85 bond pads, die 2998 x 2998 um
   views: model slow_1p08V_125C, worst setup slack 1.111 ns, hold 0.273 ns
   views: model typ_1p20V_25C, worst setup slack 3.865 ns, hold 0.163 ns
   views: model fast_1p32V_m40C, worst setup slack 4.291 ns, hold 0.096 ns

``make pin-map`` showed the committed pin map to be release 1.2's: on
revision B the chains hold six lockup latches, not nine, and chains 3 to 7
(not 2 to 7) begin with falling-edge capture flops. The pin map was
regenerated and the specification and the integration notes corrected
(commit a66dd8f).

Not done
--------

- This was not the release run. It ran late in a session and on a commit
  that precedes the pin map's correction.
- The kit's extra DRC rules were not run on this GDS; the GDS is the same
  layout as r37's.
- CI was not run here.
