r33: revision B with the test-tree trim, sign-off and own checks
================================================================

``make signoff`` on commit 9ecf22b, in the build folder of r30: the ECO
stage ran again with the trim of the test roots (``flow/clock_trim.tcl``),
then the final stage, the GDS, the sign-off run (37 minutes on eight
threads) and every own check. Later commits up to this record change
documents only.

The trim did the same as on r30's copy (run r32)::

   clock trim: adc_clk registers in shift -0.378 ns from the core_clk registers at slow; +2 delay buffers at its test root, about +0.012 after
   clock trim: link_clk registers in shift +0.242 ns from the core_clk registers at slow; -2 delay buffers at its test root, about -0.022 after

Sign-off
--------

::

   SIGNOFF FAIL atrium (not signed off): 30 passed; failed: record; not applicable: frozen, rebuilt, levels
   FAIL  record       17 of 20 items passed
           fail excepted_endpoints: 58588, recorded as 58548 (within 0.02)
           fail exceptions: 26, recorded as 24 (within 0.02)
           fail wire_length_um: 5.5707e+06, recorded as 5.4494e+06 (within 1.09e+05)

As in r30 only the record of release 1.1 fails; DRC, LVS, timing, power,
IR drop, crossings, equivalence, bench, coverage, mutants and the eight
planted faults pass.

.. list-table:: Figures against r30 and release 1.2 (r23)
   :header-rows: 1
   :widths: 40 20 20 20

   * - Figure
     - r23
     - r30
     - r33
   * - Setup at slow, func and mbist / shift and capture
     - +1.011 / +2.684 ns
     - +1.111 / +2.731 ns
     - +1.111 / +3.074 ns
   * - Hold, worst (mode, corner)
     - +0.081 ns (shift, fast)
     - +0.082 ns (shift and capture, fast)
     - +0.069 ns (capture, fast)
   * - Port skew, worst
     - 0.434 ns
     - 0.439 ns
     - 0.317 ns
   * - Test trees in shift, ``adc_clk`` and ``link_clk``, slow / fast
     - +0.403 / +0.214, +0.046 / +0.006 ns
     - -0.335 / -0.070, +0.158 / +0.042 ns
     - +0.124 / +0.090, -0.106 / -0.068 ns
   * - SRAM advance at slow / fast; SRAM input hold at fast
     - 1.090 / 0.430 ns; 0.049 ns
     - 1.386 / 0.629 ns; 0.164 ns
     - 1.388 / 0.630 ns; 0.164 ns
   * - ADC groups in func: hold at slow, setup at slow (worst)
     - 0.173, 3.859 ns
     - 0.622, 3.401 ns
     - 0.622, 3.401 ns
   * - ADC setup in capture at slow (worst group)
     - 2.684 ns
     - 2.674 ns
     - 3.017 ns
   * - Power; IR drop; current density
     - 110.55 mW; 0.344%; 0.446
     - 111.47 mW; 0.353%; 0.590
     - 111.48 mW; 0.353%; 0.590
   * - Placed cells; cell area; wire
     - 100,163; 1,682,070 um2; 5.46 m
     - 101,852; 1,699,033 um2; 5.57 m
     - 101,858; 1,699,077 um2; 5.57 m

Own checks
----------

Every own check passes but ``droop``: the reset X check, scan shift (eight
chains), the clock trees with both test trees within 0.15 ns, port timing
with the ADC window and the SRAM inputs, current density (0.590 of half the
limit), TopMetal2 spacing, the routed netlist's equivalence (17 s), MBIST
and the SRAM fault run on the routed netlist, the reset runs from random
starts and the three record proofs. ``droop`` fails as in r30: 58 of 64
tiles over 5% of VDD, worst 69.3%. The floorplan check with
``--bands-only`` passes on the final layout: all 715 ``adc_clk`` registers
and 296 tree cells in the capture bands, which hold 47.6% and 46.0% of
their rows.

Open: the record check, until the record is taken on the final layout of
revision B; the droop estimate's method and budget; the ``adc_clk`` test
tree keeps 0.026 ns to its bound at slow.
