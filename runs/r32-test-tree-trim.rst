r32: trim of the scan test trees on the routed layout
=====================================================

Run r30 left the ``adc_clk`` registers in shift -0.335 ns and the
``link_clk`` registers +0.158 ns from the ``core_clk`` registers at slow,
over the bound of 0.15 ns, while the clock-tree stage had read -0.139 and
+0.046 ns from the placement's wire estimate. The ECO stage, which works on
the routed layout with its extraction, now trims the test roots
(``flow/clock_trim.tcl``): it measures each test tree's rising-edge
register mean in shift at slow and adds delay buffers at the root, or takes
some of its delay chain out, to bring it nearest the core registers.

The trim ran on a copy of r30's build from the ECO stage on, with the flow
of commit 5766cde, which committed the trim after this run, then the
sign-off's ``parasitics`` and ``slack`` checks and the own ``clock-tree``
and ``port-timing`` checks. The GDS was not drawn and the other checks were
not run.

A first try assumed 0.1155 ns a buffer, the delay of a buffer into a like
load, and added three buffers at the ``adc_clk`` test root: the registers
went from -0.335 to +0.250 ns at slow, 0.195 ns a buffer, because the
buffer next to the root drives the test tree's long first net. Two
buffers taken from the ``link_clk`` chain moved it from +0.158 to -0.106 ns,
0.132 ns a buffer. The trim now uses these steps::

   clock trim: adc_clk registers in shift -0.378 ns from the core_clk registers at slow; +2 delay buffers at its test root, about +0.012 after
   clock trim: link_clk registers in shift +0.242 ns from the core_clk registers at slow; -2 delay buffers at its test root, about -0.022 after

The ECO stage's extraction reads the offsets 0.04 and 0.08 ns away from the
sign-off's, which is why its own estimate after the trim differs from the
result below.

.. list-table:: Figures on the sign-off's extraction
   :header-rows: 1
   :widths: 46 27 27

   * - Figure
     - r30
     - r32
   * - ``adc_clk`` registers in shift, slow / fast
     - -0.335 / -0.070 ns
     - +0.124 / +0.090 ns
   * - ``link_clk`` registers in shift, slow / fast
     - +0.158 / +0.042 ns
     - -0.106 / -0.068 ns
   * - Hold in capture at fast, worst
     - +0.082 ns
     - +0.069 ns
   * - Setup in shift and capture at slow
     - +2.731 ns
     - +3.074 ns
   * - ADC setup in capture at slow, worst group
     - 2.674 ns
     - 3.017 ns
   * - Setup in func at slow, hold in func at fast
     - +1.111, +0.097 ns
     - +1.111, +0.097 ns
   * - SRAM advance at slow / fast, SRAM input hold at fast
     - 1.386 / 0.629, 0.164 ns
     - 1.388 / 0.630, 0.164 ns

Both test trees are within 0.15 ns at both corners, and the sign-off's
hold in capture, where the trees launch and capture across each other,
passes at +0.069 ns. The ``adc_clk`` figure keeps 0.026 ns to its bound at
slow. The steps are those of this layout; a layout whose test trees differ
much may need them measured again.
