r04: first synthesis and placement, TEMPLATE_LENGTH 32
======================================================

Synthesis of the full RTL at the slow corner (commit 2365460, 4 threads,
25 s) and the floorplan, grid and placement stages on its netlist
(commit d0c5c3d).

Cells by unit, without pads' supply cells::

   unit          cells  registers
   u_ch0         19751       3587
   u_ch1         19628       3587
   u_ch2         19516       3587
   u_ch3         19788       3587
   u_link_tx      2761        616
   u_link_rx      1166        332
   u_config        943        191
   u_records       902        336
   u_arbiter       446         68
   u_mbist         252         54
   top             103          0
   total         85266      15953

   u_ch0 by block: engine 8387, shaper 6587, config 1457, buffers 1137,
   restorer 634, records 551, fifo 531, capture 26

The chip is 2.7 times the planned 32,000 cells and above the 64,000 that the
limits file names as the ceiling (the sign-off size check counts logic cells
against 1.5 times that, 96,000, and passes). The excess is in the channels.
The shaper alone is 6,587 cells against about 1,500 expected: each recursive
section needs a 17 x 16 multiply every sample cycle, a 33-bit shift by up to
24 places and two 34-bit sums with saturation inside two core cycles, which
the finer coefficient coding (K up to 24) made wider. The engine's 8,387
cells are its two lanes with 16 x 10 multipliers, the peak search over two
samples a cycle, the carry ring of two words a cycle and two template
copies. TEMPLATE_LENGTH moves about 40 cells per sample per channel, so it
cannot bring the chip near the plan; it is set to 16, the value nearest
32,000, in r06.

Floorplan and placement (ideal clocks, 5% OCV, slow corner)::

   floorplan: standard cells 85172, 1435727 um2
   floorplan: SRAMs 9 x 784.48 x 191.34 = 1350922 um2
   floorplan: core side sqrt((1435727 + 1350922) / 0.53) = 2293.0 um, on a 30.24 um step 2298.24 um, utilization 52.8 %
   floorplan: die side 2298.24 + 2 x (60.0 + 180.0 + 140.0) = 3059 um
   worst slack max 0.719
   tns max 0.000

The die is 3,059 um rather than the planned 2,550 um because the core is
larger and 140 um are kept outside the pads for the bond pads and the seal
ring. Utilization after placement is 58.5%; the four channel bands sit at
51.3% to 52.0% (limit 60%, design review DR-8). The worst setup path is the
recovery check of a channel's reset through a 29-buffer chain that
placement built; the reset and scan-enable nets are rebuilt as trees at the
clock-tree stage.
