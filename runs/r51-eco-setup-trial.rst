r51: the ECO stage's setup repair at 0.82 ns, a trial
=====================================================

r50 left the worst setup slack at slow in func and mbist at 0.614 ns,
below r49's 0.669 ns. The path runs from channel 0's soft reset register
through clear arcs into the enable of its shaper's clock gate, and its last
gate, a ``sg13g2_a21oi_1``, drives 41 fF at a slew of 0.55 ns. The ECO
stage read the worst path at 0.736 ns on its own extraction, above its
0.7 ns margin, and repaired nothing; the sign-off's extraction, with its
capacitance at 1.12 times the rules' at slow, reads this path 0.12 ns
slower.

The ECO stage now repairs setup to the earlier stages' margin plus
0.12 ns, 0.82 ns on its extraction, still with no cell moves and the clock
trees kept (``flow/eco.tcl``). In a copy of the checkout with r50's
build, ``make layout THREADS=6`` ran the ECO stage and the GDS again (13
minutes). The router found 31 endpoints under the margin and resized 31
cells (28 up, 3 down), and its hold repair added one buffer more; after
the route the stage's extraction gave::

    timing eco func_slow: setup WNS 0.820 TNS 0.000, hold WNS 0.268 TNS 0.000 ns

The sign-off's slack check alone on that layout (``signoff run
signoff/atrium.toml --only slack``, 647 s) passed 72 of 72 items::

    setup/func/slow_1p08V_125C 0.67184 ns (at least 0), u_core.channel_soft_reset[0]$_DFF_PN0_/Q to u_core.u_ch0.u_config.u_shaper_gate.u_cell/GATE
    hold/shift/fast_1p32V_m40C 0.037097 ns (at least 0), spare_02_flop_adc_0/Q to u_core.u_ch3.u_fifo.slots[59]$_DFF_P_/SCD

.. list-table:: r50 against the r51 trial, sign-off's slack check
   :header-rows: 1
   :widths: 40 30 30

   * - Figure
     - r50
     - r51
   * - Setup at slow, func and mbist
     - +0.614 ns
     - +0.672 ns
   * - Setup at slow, shift and capture
     - +2.759 ns
     - +2.756 ns
   * - Hold, worst (shift, fast) / func fast
     - +0.037 / +0.075 ns
     - +0.037 / +0.075 ns

The same path stays the worst and gains only 0.058 ns: sizing alone
reaches 0.67 ns here, 3 ps above r49's figure. The trial was not signed
off: the full sign-off command, the own checks and the kit's extra DRC
rules were not run on it, and it is not the layout of record.
