r27: supply rail by the core_clk pad and droop estimate
=======================================================

This record reads the release 1.2 sign-off run (r23, ``signoff-eco``: its
``ir/``, ``power/``, ``activity/`` and ``report.json``) and the final layout of
the change. The release 1.0 sign-off run (r15, no decap) serves for
comparison. No layout was built. The drop analysis of r23 was run once more
on its own database with the decap cells deleted, using the sign-off's
script unchanged otherwise (VDD only, 63 s).

Rail segment at (1521.75, 2615.76)
----------------------------------

The segment is the ``VDD`` rail at y = 2615.76 um, from the rail via at
x = 1520.46 to 1523.04. This rail is shared by rows 590 (N) and 591 (FS), the
two top rows, under the ``core_clk`` pad (x = 1513 to 1593). The rail vias
lie on the regular 50.4 um pitch of the TopMetal1 straps here (1470.06,
1520.46, 1570.34), so there is no strap gap by the pad. The cells between
the segment and the next via to the east draw these currents in the drop
analysis (total power over 1.2 V):

================================  ==============  =========  ========
Instance                          Cell            Row, x     Current
================================  ==============  =========  ========
``sram_clock_root``               sg13g2_buf_16   590, 1548  29.4 uA
``clkbuf_0__000700_``             sg13g2_buf_8    591, 1551  20.5 uA
``link_clk_test_clock_root``      sg13g2_buf_16   591, 1536  14.4 uA
``link_clk_test_clock_delay_5``   sg13g2_buf_4    590, 1533  4.2 uA
``link_clk_test_clock_delay_3``   sg13g2_buf_4    591, 1548  4.2 uA
``link_clk_test_clock_delay_7``   sg13g2_buf_4    590, 1536  4.1 uA
``link_clk_test_clock_delay_8``   sg13g2_buf_4    590, 1540  4.0 uA
``link_clk_test_clock_delay_9``   sg13g2_buf_4    590, 1544  4.0 uA
Total                                                        84.9 uA
================================  ==============  =========  ========

The segment carries 78.6 uA (0.0982 mA at 1.25 times), 93% of this load. The
via at 1570.34 carries 15.3 uA. West of the segment, rows 590 and 591 hold
nothing but decap and fill cells from x = 1244.6, and the six rail vias from
1268 to 1520 feed the rail with 10 to 16 uA each.

====================================  ======  =========================  =====
Run                                   Load    Segment                    Ratio
====================================  ======  =========================  =====
r15, no decap                         102 uA  58.9 uA (1518.72 on)       0.334
r23 database, decap deleted           85 uA   55.8 uA                    0.317
r23                                   85 uA   78.6 uA                    0.446
====================================  ======  =========================  =====

The decap explains the rise from 0.317 to 0.446 on the same placement. The
placement changes between r15 and r18 gave only 0.334 to 0.317.
It does not come from decap leakage: the 127 decap cells of the two rows
west of the segment leak 0.66 nA each, 0.08 uA together, against a rise of
22.8 uA. The load is the same with and without the decap. What changes is
the rail. Along the decap-lined stretch, the rail voltage falls by 0.47 mV
from x = 1240 to 1500 while it carries 11 to 67 uA. That is 2.3 ohm per via
pitch, against 15 ohm without the decap (1.28 mV, 2.6 to 35 uA), and 15.5 ohm
for a bare 0.44 um rail. In the solver's network the decap cells' VDD
pins, with their wide fingers from both rows over the shared rail, give the
rail parallel paths. The rail then draws the clock roots' current from vias
up to 250 um away, instead of mostly from the nearest two. All of that
current meets in the bare stretch that the hold share keeps free before the
roots (fill from 1513.44 in row 591), and the via at 1520.46 adds its own
share. The clock roots themselves see 0.3 mV less drop than without the
decap (1.19785 V against 1.19755 V).

The figure stays. It is 0.22 of the DC limit, and the bound is 1.0 of half
the limit. By the pins' geometry, which widens the rail over about 1.4 um of
every 3.36 um decap cell, the real gain in rail conductance is nearer 1.7
times than the solver's 6.6, so the real current in the bare stretch lies
between the two analyses. Each fix at the cause costs more than the figure
is worth. Leaving decap out of the rows beside the clock roots gives up
decap where the clock roots switch. More cut columns in the rail vias
(``-max_columns 2`` in ``flow/pdn.tcl``) would close the Metal2 to Metal5
tracks that the two columns keep open beside every strap. No flow script
was changed.

Droop estimate
--------------

``make droop`` (``signoff/droop.py``, specification section Supply droop)
was run on r23 with ``SIGNOFF_DIR`` and ``LAYOUT_DEF`` set to the release
run and the change's DEF (5 s)::

   chip: mean 0.726 nC a cycle, busiest tiles together 0.841 nC, decap 2.921 nF, quiet nodes 0.780 nF
   droop: FAIL, 56 tiles over 5% of VDD, worst 69.02% in tile 2,6

=======  ==============  =======  =======  ========  ========  =======
Tile     Lower left um   Mean pC  Peak pC  Decap pF  Quiet pF  Droop %
=======  ==============  =======  =======  ========  ========  =======
2,6      939.6, 2060.1   16.83    19.03    8.8       14.2      69.0
5,6      1778.8, 2060.1  17.37    18.74    9.5       14.0      66.5
6,6      2058.5, 2060.1  16.48    17.83    9.4       13.6      64.6
1,6      659.9, 2060.1   16.62    17.89    10.4      13.3      62.9
0,6      380.2, 2060.1   15.35    17.68    17.0      12.7      49.6
1,2      659.9, 941.2    25.72    27.81    43.1      23.9      34.6
6,2      2058.5, 941.2   24.86    27.25    43.3      24.0      33.7
2,2      939.6, 941.2    23.34    25.76    47.7      23.2      30.3
7,4      2338.2, 1500.7  17.88    21.55    46.5      15.3      29.1
5,2      1778.8, 941.2   24.21    25.76    53.0      21.4      28.9
=======  ==============  =======  =======  ========  ========  =======

The whole report is ``runs/r27-droop.txt``. Tiles 1,3, 2,3, 5,3 and 6,3 lie
under SRAMs and have no load. The lowest loaded tiles are 0,3 (0.7%) and
7,7 (2.4%). The worst five hold the pin-edge strips of the ``u_residual``
SRAMs of ``u_ch0`` and ``u_ch3``, which draw 4.5 mW each (43 pC an access,
with ``A_MEN`` high 76% of the time) in tiles that the SRAMs mostly cover.
The next are the band tiles before the ``u_residual`` SRAMs of ``u_ch1`` and
``u_ch2``. Over the whole core the mean cycle alone gives 16% of VDD. The
decap and quiet nodes hold 6.1 times the mean charge of a cycle over VDD
(0.605 nF), where the budget would ask for 20 times. Release 1.2 fails the
budget by this estimate. The estimate leaves out the package and grid, the timing of the charge within
the cycle, and the real capacitance of the SRAMs and the cells' wells. The
next step is therefore a dynamic analysis of the grid, not more decap alone.

The same run with the decap left out of its input fails as well. It stays as
``runs/r27-droop-nodecap.txt``::

   make droop SIGNOFF_DIR=... LAYOUT_DEF=... DROOP_OPTIONS=--no-decap
   chip: mean 0.726 nC a cycle, busiest tiles together 0.841 nC, decap 0.000 nF, quiet nodes 0.780 nF
   droop: FAIL, 60 tiles over 5% of VDD, worst 237.81% in tile 0,3

``make droop`` is in the own-checks list. It therefore fails ``make
own-checks`` and ``make signoff`` on the release 1.2 layout until the
estimate or the layout changes.

Not run: a layout build, a dynamic supply analysis, the VSS rail of the
decap experiment, and ``make droop`` on a build of this checkout.
