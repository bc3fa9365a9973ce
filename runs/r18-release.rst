r18: release 1.1
================

``make signoff`` ran from a clean checkout of commit ec56e59 with ``build/``
linked to an empty cache folder. It synthesized the frozen RTL, built every
layout stage to the sealed and filled GDS, ran the sign-off command and the
own checks, and exited 0 after 53 minutes::

   SIGNOFF PASS atrium: 31 passed; not applicable: frozen, rebuilt, levels

The record check held the main figures to those of r17, and every figure of
the report equals r17's but the bench's simulation time, 8.0 s against
6.7 s on a machine loaded by the extra DRC run, under the 40 s that the
sign-off allows. Every own check passed: four-state reset check, scan shift through the eight
chains, clock trees and trunks, port timing in four modes at both corners,
current density, TopMetal2 spacing, equivalence of the routed netlist with
the RTL, MBIST and the SRAM fault run on the routed netlist, the reset runs
from random starts and the record count proof. ``make views`` then wrote the
hand-over views and reports.

The synthesized netlist and the routed DEF are byte for byte those of run
r17, and ``flow/gds_compare.py`` finds the filled GDS equal to r17's in
every cell, shape and instance (only the time stamps in the files differ),
so the figures recorded from r17 belong to this layout. The kit's extra DRC
rules were run once on this GDS, in the same checkout, with their own
``--out`` (``signoff run signoff/extra/atrium.toml --only drc --out
build/signoff-extra-r18 -j 8``, 96 minutes)::

   PASS  drc          3 of 3 items passed, 5777 s
   ran 863 KLayout rules, density
   not counted: 987 markers inside black boxes, where a bond pad meets its I/O cell (Pad.fR_M2, ..., Pad.fR_TM2)

The decap cells, the spare groups and the port hold buffers added no marker.
The 987 Pad.fR markers lie where the kit's bond pad cell meets its I/O cell,
as in release 1.0; the sign-off notes them and does not count them.

CI on a clean clone of the same commit with an empty ``HOME``
(``.ci/run``): 6 passed, 0 failed, in 5 min 13 s.

Against release 1.0
-------------------

===============================================  ===================  ===================
Figure                                           r15 (1.0)            r18 (1.1)
===============================================  ===================  ===================
Placed cells, without decap and fill             98,058               100,163
Cell area, without decap and fill (um2)          1,654,423            1,682,070
Core utilization, cells and SRAMs                60.0%                60.6%
Channel bands after placement                    51.5% to 53.3%       52.0% to 53.8%
Setup, func and mbist at slow (ns)               +0.969               +1.011
Setup, shift and capture at slow (ns)            +2.604               +2.684
Hold, func at slow / fast (ns)                   +0.033 / +0.081      +0.218 / +0.088
Hold, mbist at slow / fast (ns)                  +0.033 / +0.081      +0.218 / +0.092
Hold, shift at slow / fast (ns)                  +0.288 / +0.067      +0.295 / +0.081
Hold, capture at slow / fast (ns)                +0.288 / +0.067      +0.295 / +0.081
Port hold, worst group (ns)                      +0.007 (adc3, slow)  +0.173 (adc3, slow)
Port skew, func / test modes (ns)                0.059 / 0.059        0.073 / 0.434
Power at flash burst (mW)                        109.3                110.5
Leakage (mW)                                     0.024                0.088
Static IR drop, worse rail                       0.345%               0.344%
Current density, of half the DC limit            0.334                0.446
Spare groups / cells / flops                     none                 64 / 1,664 / 128
Decap cells / area / capacitance                 none                 89,750 / 1.049 mm2 / 2.92 nF
Scan chain lengths                               1,738 and 1,739      1,754 and 1,755
Lockup latches                                   9                    9
Hold buffers of the ECO stage                    82                   289 and 94 at ports
Global-route overflow                            2 gcell edges        none
===============================================  ===================  ===================

Slack is from the sign-off command with its own libraries and extraction,
port hold from ``make port-timing`` with the kit's Liberty, which read the
1.0 figure 0.026 ns lower than the sign-off's 0.033 ns. The hold of every
port group in every mode is in the specification, section Timing budgets.

The ``adc_clk`` registers came out 0.27 ns later at slow (2.84 ns against
2.57 ns), with six delay buffers ahead of the rising-edge branch where 1.0
had five. In scan shift and capture they lie 0.39 ns behind the ``core_clk``
registers, which is the rise of the test-mode port skew. The SRAM clock
advance fell from 0.75 ns to 0.67 ns at slow and the hold at the SRAM inputs
from 0.11 ns to 0.088 ns at fast. Both pass. Design review row IR-12 keeps
the placement of the ADC capture flops open as their cause.

Not run: a dynamic analysis of the supply, which the decap is meant for.
