r06: synthesis and placement at TEMPLATE_LENGTH 16
==================================================

Synthesis and the floorplan, grid and placement stages on commit dec6d38
(``make place THREADS=4`` in a clean checkout), after TEMPLATE_LENGTH was set
to 16 (r04).

Cells by unit::

   unit          cells  registers
   u_ch0         18601       3075
   u_ch1         18579       3075
   u_ch2         18598       3075
   u_ch3         18668       3075
   u_link_tx      2761        616
   u_link_rx      1166        332
   u_config        941        191
   u_records       910        336
   u_arbiter       469         68
   u_mbist         256         54
   top             103          0
   total         81062      13905

   u_ch0 by block: engine 7626, shaper 6600, config 1154, buffers 1109,
   restorer 615, records 514, fifo 530, capture 26

Halving the template saved 4,204 cells (512 registers a channel fewer in
the template copies and staging). The chip stays at 2.5 times the plan.

Floorplan and placement (ideal clocks, 5% OCV, slow corner)::

   floorplan: standard cells 80968, 1312356 um2
   floorplan: core side sqrt((1312356 + 1350922) / 0.53) = 2241.7 um, on a 30.24 um step 2237.76 um, utilization 53.2 %
   floorplan: die side 2237.76 + 2 x (60.0 + 180.0 + 140.0) = 2998 um
   floorplan: channel bands 541.2 um tall, SRAM rows at y = 60.0 792.5 1023.9 1756.4, record SRAM at y = 2046.4
   pass  u_ch0 band density 51.8 % at most 60 %
   pass  u_ch1 band density 52.5 % at most 60 %
   pass  u_ch2 band density 51.5 % at most 60 %
   pass  u_ch3 band density 53.3 % at most 60 %
   info  placed utilization 58.5 % (cells 1578748 um2, SRAMs 1350922 um2)
   worst slack max -0.231
   tns max -0.231

The one failing endpoint is in channel 1's engine, from the peak value
register through the phase decision to the high lane's weight register
(7.990 ns against 7.759 ns required; a NAND4 driving a long net takes 1.274
ns of it). It lies within the 0.43 ns (5% of the period) allowed at
placement. Timing repair, which this stage does not yet run on setup paths,
is left to the clock-tree stage. The floorplan check
passed all 87 items. The pictures doc/images/atrium_placed.png and
doc/images/atrium_density.png come from this run.

========================  ===========  ===========
figure                    r04 (T 32)   r06 (T 16)
========================  ===========  ===========
cells                     85,266       81,062
registers                 15,953       13,905
core side                 2,298 um     2,238 um
die side                  3,059 um     2,998 um
placed setup WNS, slow    +0.719 ns    -0.231 ns
highest band density      52.0%        53.3%
========================  ===========  ===========

Outline figures from the same netlist, counted from its cell list and the
kit's LEF sizes (pads and SRAMs apart):

==========================================  =================
standard cells, all                         80,968, 1,312,356 um2
buffers and delay cells                     3,153, 29,208 um2
standard cells without buffers              77,815, 1,283,147 um2
SRAMs, 9 x 784.48 x 191.34 um               1,350,922 um2
core side at 53%, cells without buffers     2,229.3 um
core side at 53%, all cells (used)          2,241.7 um, 2,237.76 on the 30.24 um step
die side (core + 2 x 380 um)                2,998 um
==========================================  =================

The flow sizes the core from all cells, buffers included, so the core is
8.5 um wider than the figure without buffers.
