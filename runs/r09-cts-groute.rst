r09: scan stitching, clock trees and global route
=================================================

Stages scan, cts and groute (``make groute THREADS=4``, about 3.5 minutes)
on the placement of r06, before the scan-data exception of commit 590f55a
entered the functional constraints (the flow set the same exception
itself).

Timing, WNS in ns (TNS 0 unless given), 5% derates, estimated wires:

=====================================  ================  ===============  ===============  ==================
stage                                  func slow setup   func slow hold   func fast hold   shift fast hold
=====================================  ================  ===============  ===============  ==================
placement, ideal clocks (r06)          -0.231
tree built, before repair              -0.345 (-0.41)    -1.321 (-59.6)   -0.361           -0.032
after repair (5_cts)                   +0.675            +0.190           +0.051           +0.051
global route, repaired (6_groute)      +0.749            +0.105           +0.056           +0.052
=====================================  ================  ===============  ===============  ==================

Clock insertion at the registers, slow / fast: core_clk 2.85 to 2.97 /
1.13 to 1.25 ns, adc_clk 2.77 to 2.93 / 1.11 to 1.23 ns, link_clk 1.31 to
1.36 / 0.47 to 0.51 ns.

SRAM clock advance (DR-19). The SRAM clocks hang on a small tree of their
own straight from the core_clk pad. An advance of 0.85 ns at slow left only
about 0.14 ns at fast, because the SRAM tree is mostly wire and the register
tree mostly cells, and cost about 1,900 hold buffers on SRAM inputs:

===================  =============  ==================  =====================  ===================
advance at slow      at fast        hold buffers, all   on SRAM inputs         SRAM input setup
===================  =============  ==================  =====================  ===================
0.85 ns              about 0.14 ns  2,699               about 1,900            not measured
1.10 ns              0.39-0.49 ns   1,123               279                    not measured
1.24 ns (kept)       0.47-0.53 ns   851                 0                      5.42 ns slack
===================  =============  ==================  =====================  ===================

The advance is therefore 1.24 ns at slow rather than the planned 0.9 ns,
with SRAM input setup keeping over 5.4 ns and the read path 1.68 ns.

Falling-edge ADC capture (DR-10). Built in one tree, the 28 falling-edge
flops came 0.69 ns after the adc_clk mean at slow (bound 0.6 ns). Five
buffers ahead of the rising part of the tree leave +0.048 ns at slow and
+0.004 ns at fast, for about 0.6 ns more adc_clk insertion, which the ADC
inputs pay in about 330 hold buffers. Sign-off's port-skew figure is still
to come.

Scan chains: 8 chains of 1,738 to 1,739 flops, 9 lockup latches, chains 2
to 7 headed by falling-edge capture flops, every synchronizer's first stage
stitched directly ahead of its second. Reset, scan-enable and test-mode
nets were rebuilt as fanout-8 trees (scan_en: 13,905 pins, 4 levels); the
placer had left repeater chains up to 29 deep.

Global route, Metal2 to Metal5 with adjustments 0.65, 0.5, 0.15, 0.15: one
Metal4 edge over on the first route, no overflow on the final one; usage
16.1%, 7.34 m of wire; tightest gcell 105% in the middle column between the
SRAM columns. 3,531 antenna diodes at the SRAM pins (their abstract has no
antenna values), 4 more from antenna repair, then no violation.
