r07: planted faults in the project's own checks
===============================================

Each target of signoff/own.mk was run on a good input and on a bad one. The
bad inputs were made from build outputs and are not kept.

=============  =================================================  ======================================================================
check          bad input                                          failing line
=============  =================================================  ======================================================================
xcheck         mbist_done register's reset pin tied off            ``xcheck: FAIL, 2000 samples of a control output unknown within 2000 ns``
scan-shift     one SCD pin of chain 3 tied low                    ``scan: chain 3 FAIL, pattern never arrived (1994 cycles expected)``
scan-shift     one flop skipped in chain 3                         ``scan: chain 3 FAIL, pattern arrived after 1993 cycles (1994 expected)``
scan-shift     chain list with one line removed                    ``scan: FAIL, chain 0 lists 1993 flops under a header of 1994``
clock-tree     link_clk trunk without its wide-wire rule           ``clock tree: FAIL trunk link_clk net ... under twice the minimum width``
clock-tree     clock-path slew limit of 0.15 ns                    ``clock slew: FAIL func slow, 107 tree pins over the clock-path limit``
em             one Metal1 segment at 1.136 of the half limit       ``em: FAIL, 1 segments or vias over 0.5 of the limit``
top-metal2     8 um strap 3 um beside another                      ``FAIL  TopMetal2 lines wider than 5 um keep 5 um over runs of 50 um``
top-metal2     VDD port pin moved 4 um beside a strap              the same, which the floorplan check alone did not see
=============  =================================================  ======================================================================

A first xcheck fault (the link transmitter's valid register) passed,
because with link_out_ready high and the clocks running during reset that
register loads a known 0; the bench now holds ready low until after its
register read, and the second fault failed.

Good runs: xcheck passed on the RTL and on the synthesized netlist; the
scan shift passed on a netlist written from the scan stage's database (8
chains of 1,993 to 1,995 flops, 9 lockup latches); the clock-tree check ran on 5_cts.odb in all three modes at
slow and fast.

An early look at current density, with no sign-off run yet: the grid
solver was run on the placed design with every core instance at a made-up
1.8 uW (about 150 mW) and the em check applied at 1.25 times that. Metal1
rails reached 2.67 times the half limit (998 segments); vias, TopMetal1 and
TopMetal2 passed. This is not a sign-off figure, but the Metal1 rails need
more straps or a second rail layer before routing. Cut layers are judged per
cut; read per square micron of cut area, as the LEF standard defines the
unit, Via1 to Via4 would fail by up to 25 times. The sign-off command's own
documentation gives the limits in mA per um or per cut, which the check
follows.
