r11: first whole sign-off run on the routed chip
================================================

``make signoff THREADS=8`` on the tree of commit 2f7cf92 rebuilt synthesis,
floorplan, grid, placement, scan, clock trees, global and detailed route,
the ECO stage and the GDS from scratch, then ran ``signoff run
signoff/atrium.toml`` (27 minutes) and the own checks.

Every check of the sign-off command passed but ``record``, which had no
runs/signoff.csv yet::

   lock design bench coverage mutants gatesim size equiv rtl structure
   crossings placement macros grid routing antenna power ir drc lvs corners
   parasitics slack clocks electrical sdc constrained exceptions goals: pass
   frozen rebuilt levels faults: n/a
   record: error, runs/signoff.csv has no row for atrium

The kit's extra DRC rules were left out (``[decks] extra_rules = false``), as
the command does at a release of a design over 10,000 cells; the main rules
and the density rules ran. The bond pad against its I/O cell gives Pad.fR
markers, which the command notes and does not count. A first run of the
same flow (before the fill was made denser and the ECO stage was added)
failed on 13 density windows (M2Fil.h, M3Fil.h and M5Fil.h, under 25% in an
800 um window), on one hold endpoint (-0.012 ns at slow, adc3_data[3]) and
on the crossing bound of scan data pins; r10's fill and ECO stage and commit
9d54188 removed all three.

Slack with extracted parasitics and 5% OCV, in ns:

======  ==============  ==============  ==============
mode    slow setup/hold typical         fast setup/hold
======  ==============  ==============  ==============
func    0.999 / 0.078   3.831 / 0.146   4.581 / 0.081
mbist   0.999 / 0.078   3.831 / 0.146   4.581 / 0.081
shift   2.581 / 0.264   2.966 / 0.163   3.180 / 0.066
======  ==============  ==============  ==============

Other figures: port skew 0.069 ns, clock slew 70 ps at typical, cell area
1,656,805 um2 with 98,136 placed cells (fill excluded), utilization 60.1%,
5.41 m of signal wire, power 109.3 mW in the workload's flash-burst window
(58.9 us, typical corner; 99.1 mW of it in the core, 10.2 mW in the pads),
static IR drop 0.34% (limit 1.6%). MBIST passed on the final netlist, in the
gate-level runs of the bench.

Own checks on the same layout:

==============  ======  =========================================================
check           result  figure
==============  ======  =========================================================
xcheck          pass    control outputs known 2 us after reset, RTL and netlist
scan-shift      pass    8 chains, a 96-bit pattern intact through each
em              pass    worst 0.333 of half the LEF limit at 1.25 times the power
top-metal2      pass    75 supply wires and 20 port pins
clock-tree      fail    minimum-width pieces on the core_clk and link_clk trunks
==============  ======  =========================================================

The clock-tree check found 0.20 um Metal3 and Metal4 pieces on three trunk
nets (core_clk at (1553.2, 2676.9) near its pad, link_clk at (2623.6,
2676.9) and two on its first leaf net), although the nets carry the
double-width rule; adc_clk's trunk passes. It stands in signoff/pending.
The same check measured the SRAM clock advance on the routed layout at
0.75 ns at slow (mean 1.19 ns at the SRAMs against 1.94 ns at the
registers) and 0.32 ns at fast, less than the 1.24 ns of the clock-tree
stage's estimate (r09); hold at the SRAM inputs still passes.

The rtl check of the second run on this layout (r12) compared the final
netlist with the RTL with scan_en and
test_mode held at 0; 540 of 44,290 compare points (the engine's phase and
gain registers among them) rest on 20,000 random cycles rather than a proof,
as the command notes. A clean clone of commit 0546670 then passed CI in
5 min 45 s (``6 passed, 0 failed``).
