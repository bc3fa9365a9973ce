r16: spare groups, decap and input-port hold
============================================

The layout was rebuilt from the floorplan with the flow of commit d063ec8
(``make layout``, 9 minutes) and judged with ``signoff run
signoff/atrium.toml --only logic,layout,timing,decks`` (41 minutes). The bench,
coverage and mutant checks were left out of this run, since the testbench was
being extended at the time. Three changes went in: spare groups created after
global placement, decap inserted ahead of the first detailed route, and a
hold repair of the input-port paths in the ECO stage. All 22 checks that ran
passed, DRC and LVS of the sealed and filled GDS among them.

Spare groups
------------

The 64 groups hold 1,664 cells, 1.8% of the 100,174 placed cells, and every
placed cell lies within 215 um of one (floorplan check). The first placement
gave each group in the east column two ``link_clk`` flops. The ``link_tx`` and
``link_rx`` registers are placed in the north-east corner, not down the east
column, and the tree builder stretched the ``link_clk`` tree to reach the
spares::

   r15  cts: link_clk registers 377 pins, slow 1.307 to 1.357 (mean 1.316) ns
   trial cts: link_clk registers 396 pins, slow 1.699 to 1.791 (mean 1.746) ns

A group now takes its band's ``adc_clk`` or ``link_clk`` only within 200 um
of that clock's registers, and ``core_clk`` otherwise. The ``link_clk`` mean
went back to 1.313 ns, with 113 spare flops on ``core_clk``, 12 on
``adc_clk`` and 3 on ``link_clk``.

The CI flow through global placement then failed its supply check::

   global place: FAULT supplies: spare_00_inv_2_0/VDD (POWER) is on no supply net of its kind
   global place: 182551 supply pins, 3328 not on a supply net

The grid nets are dont_touch after the power grid stage, so the connection
in ``flow/spares.tcl`` had done nothing. In the main flow the global route
stage connected them later. The script now releases the grid nets around
the connection, and the check reports 0 open supply pins. The netlist of
that placement, spares included, was proved equal to the RTL in functional
mode (128 spare flops let off as loads of a net only).

Decap
-----

The route stage placed 89,749 decap cells, 1.049 mm\ :sup:`2` and 2.92 nF,
and kept 34.9% of 887,830 free sites for hold repair and fill. The ECO stage
removed 122,918 fill cells by name and left the decap in place. Router DRC
markers 0, and the sign-off's DRC and LVS passed on the filled GDS.

Input-port hold
---------------

The own port check (``make port-timing``) read the r15 layout with the
sign-off's extraction and failed, as it should::

   port timing: FAIL func    slow adc3_data      setup    4.195 (14 ends) hold    0.007 (14 ends)
   port timing: FAIL func    fast link_in        setup   12.117 (17 ends) hold    0.069 (9 ends)
   port timing: FAIL func    fast link_out_ready setup   11.636 (30 ends) hold    0.068 (30 ends)

The check uses the kit's Liberty, and reads 0.026 ns less at ``adc3_data``
than the sign-off's 0.033 ns. The rising-edge ADC capture flops sit behind
five to six delay buffers that match the slower falling edge of the pad, and
the ``adc_clk`` tree reaches capture flops and FIFO write sides over the whole
core, so the capture clock arrives 2.8 ns after the pin at slow against a
minimum input delay of 1.0 ns. The common hold repair stops at 0.08 ns in the
flow's extraction, which reads that tree about 0.05 ns earlier than the
sign-off does. Buffers ahead of each short input-port endpoint now hold every
one to 0.2 ns in the flow (47 buffers).

========================  ===============  ===============
Hold, func (ns)           r15 slow / fast  r16 slow / fast
========================  ===============  ===============
``adc0_data``             0.312 / 0.619    0.156 / 0.542
``adc1_data``             0.105 / 0.567    0.196 / 0.596
``adc2_data``             0.165 / 0.568    0.152 / 0.591
``adc3_data``             0.007 / 0.467    0.127 / 0.544
``link_in``               0.263 / 0.069    0.572 / 0.180
``link_out_ready``        0.328 / 0.068    0.578 / 0.177
========================  ===============  ===============

Setup at the ADC inputs kept 3.85 ns or more at slow. ``adc0_data`` lost
hold at slow because the ``adc_clk`` tree came out 0.3 ns later than in
r15 (below). At 0.127 ns the margin over the 0.1 ns floor was thin, so the
repair margin was raised to 0.25 ns for the next run.

Sign-off figures
----------------

========================  ==========  ==========
Figure                    r15         r16
========================  ==========  ==========
Placed cells              98,058      100,174
Cell area (um2)           1,654,423   1,682,163
Setup, func slow (ns)     +0.969      +1.037
Hold, worst (ns)          +0.033      +0.080
Hold, func slow (ns)      +0.033      +0.175
Port skew (ns)            0.059       0.449
Power (mW)                109.3       110.5
IR drop                   0.345%      0.344%
========================  ==========  ==========

The ``adc_clk`` tree came out 0.15 ns longer with its 12 spare flops, and the
falling-edge branch then took six delay buffers on the rising side instead of
five. The mean ``adc_clk`` arrival rose from 2.57 ns to 2.84 ns at slow. In
scan shift and capture the test tree of ``adc_clk`` cannot start earlier than
its own insertion, so its registers lie 0.39 ns after the ``core_clk``
registers (r15: 0.02 ns before), which is the port skew of 0.449 ns in shift
and capture against a bound of 1.5 ns. Hold in capture passed at 0.080 ns at
fast. The SRAM clock advance fell to 1.09 ns at slow in the tree stage's
estimate (r15: 1.24 ns), since the ``core_clk`` register mean came out
earlier and the SRAM tree has no delay left to give.

Not run here: the bench, coverage, mutants, gate-level simulation, faults and
record checks, and the own checks other than the port check.
