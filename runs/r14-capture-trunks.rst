r14: scan capture timed, clock trunks at full width
===================================================

The layout was rebuilt from synthesis with the flow of commit 4e5a117 (about
10 minutes, ``make layout``) and signed off on the tree of commit 1ed0408
with ``signoff run signoff/atrium.toml -j 6`` (44 minutes, beside a DRC run
of the kit's extra rules). Two changes went in. A fourth mode, ``capture``
(``constraints/capture.sdc``), times scan capture, and the clock-tree,
routing and ECO repairs now work on its scenes as well as those of ``func``
and ``shift``. After each detailed route, the tapered pieces of the clock
trunks are drawn at the trunk rule's width (``flow/trunk_wires.tcl``).

Every check passed but ``record``, whose timed endpoints (138,080 against
108,760) and exceptions (24 against 21) grew with the new mode. Those two
figures were recorded again with ``--only constrained,exceptions --record``.

Scan capture
------------

Capture holds ``test_mode`` at 1 and ``scan_en`` at 0, and runs every tree
on one 50 ns clock at the ``core_clk`` pin. No crossing exception of the
functional mode applies, so the paths between the trees, the first stages of
the synchronizers included, are timed at setup and hold at every corner.

Before, the sign-off command timed capture on the layout of r11 once the
mode was added (``--only slack``). The mode passed there already, because
the clock-tree stage balances the test-mode trees at their roots and the
shift repair had put hold buffers on the same flop-to-flop paths::

   setup/capture/slow_1p08V_125C  2.5808 ns, adc2_data[1] to u_core.u_ch2.u_capture.high_fall[1]/D
   hold/capture/fast_1p32V_m40C   0.065535 ns, u_core.u_ch2.u_engine.u_peak.peak_left[3]/Q to peak_left[1]/SCD

The worst path between two trees is shown by a timing script of the team's
that sorts the capture paths by the functional clocks of their two flops:

==================  ============================  ==========  ==========
Launch to capture   Worst path                    r11, fast   r14, fast
==================  ============================  ==========  ==========
core_clk to adc     ch3 ``rd_gray[0]`` to its     0.056       0.058
                    synchronizer
adc to core_clk     ch1 ``wr_gray[2]`` / ch2      0.112       0.112
                    ``overflow_seen``
core_clk to link    ``u_link_tx`` ``wr_gray[0]``  0.131       0.127
link to core_clk    ``link_discards``             0.145       0.142
==================  ============================  ==========  ==========

These figures use the kit's Liberty, as the flow does. With the libraries
of the sign-off run the worst path between trees in r14 has 0.092 ns at
fast (core_clk to adc, ch3 ``rd_gray[0]``) and 0.327 ns at slow.

The mean arrival of each tree's registers in capture lies within 0.035 ns
of the others at both corners (early means 1.021, 1.052 and 1.025 ns for
core, adc and link at fast, 2.423, 2.418 and 2.446 ns at slow), so no race
between trees is left to rebalance. What remains is the spread of leaves
inside a tree, up to about 0.25 ns at fast. It is covered by 81 hold
buffers on 51 of the 88 synchronizer and discard-count inputs, out of 791
hold buffers in the chip.

Clock trunks
------------

The router draws a wire of the trunk's double-width rule at the minimum width
for the last 1.3 um to 1.4 um before each pin. In r11 the own clock-tree
check failed on three nets::

   clock tree: FAIL trunk core_clk net _000700_ (routed) under twice the minimum width: {Metal4 0.20 um wide at (1553.2, 2676.9)}
   clock tree: FAIL trunk link_clk net _000887_ (routed) under twice the minimum width: {Metal4 0.20 um wide at (2623.6, 2676.9)}
   clock tree: FAIL trunk link_clk net clknet_leaf_0__000887_ (routed) under twice the minimum width: {Metal3 0.20 um wide at (2338.1, 2462.4)} ...

After detailed routing the wire of each trunk net is decoded, each tapered
path is written again with the trunk rule, and the router's DRC check runs
around the net. Beside the six ``A0`` pins of the ``link_clk`` mux copies,
whose ``A1`` test clock wire runs close beside them, and beside a delay buffer of
``adc_clk``, the wide wire breaks the spacing rule. There the path is split,
so that it stays narrow only within 0.8 um of the pin, or keeps the router's
taper where even that fails. The route stage reported::

   trunk: tapered paths 20 widened, 2 widened beyond the pin's reach, 10 kept
   route: DRC markers 0

and the ECO stage found nothing new to widen. The check keeps its allowance
of 1 um around a pin and now passes on all eight trunk nets::

   clock tree: trunk core_clk net _000700_ (routed) at twice the minimum width or more
   clock tree: trunk link_clk net clknet_leaf_0__000887_ (routed) at twice the minimum width or more

The sign-off drc (591 rules and density) and lvs passed on the new GDS.

Figures
-------

==============================  ===============  ===============
Figure                          r11              r14
==============================  ===============  ===============
Setup at slow, func / shift     0.999 / 2.581    0.947 / 2.620
Setup at slow, capture          2.581            2.620
Hold, worst over modes          0.066 (shift)    0.072 (func, slow)
Hold at fast, capture           0.066            0.075
Port skew                       0.069            0.056
Power at flash burst            109.3 mW         109.3 mW
IR drop, worse rail             0.34%            0.34%
Placed cells                    98,136           98,026
Trunk check                     fails (3 nets)   passes
==============================  ===============  ===============

Slack is in ns. The SRAM clock advance measured by the own clock-tree check
is 0.75 ns at slow and 0.32 ns at fast, as in r11. The SRAM inputs keep
0.10 ns of hold at fast and 0.32 ns at slow, with the sign-off's extraction
and libraries.

Not run here: the kit's extra DRC rules (a separate run), and the mutants
with the SRAM fault run as an extra bench, which was added after this run.
