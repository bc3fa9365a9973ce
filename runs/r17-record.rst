r17: the 1.1 layout recorded, with its own checks
================================================

The layout was rebuilt with the flow of commit 18c7997 (``make layout``, 9
minutes, the stage thread counts of ``make signoff``), which joins the spare
cells' supplies at creation and repairs the input-port hold to 0.25 ns. The
sign-off ran whole with ``--record`` (39 minutes) and gave::

   SIGNOFF PASS atrium: 30 passed; not applicable: frozen, rebuilt, levels, record

``runs/signoff.csv`` was committed from it (commit dbd82ab). The bench runs
took 6.72 s of the 8 s budget. Mutants 30 of 30 and 19 of 20, coverage 99.7%
and 98.8%, the fault ``record_count_wait_56`` caught. Every own check then
passed on the same build (``make -k own-checks``): four-state reset check,
scan shift through eight chains of 1,754 and 1,755 flops, clock trees and
trunks, port timing, current density, TopMetal2 spacing, equivalence of the
routed netlist, MBIST and the fault run on the routed netlist, the reset
runs from random starts and the record count proof.

The routed netlist was proved equal to the RTL with 90,091 candidate cells
dropped (decap, spare gates, ties and buffers) and 3,482 let off as loads of
a net only (the spare flops among them).

Port timing
-----------

Worst slack of each input group in ``func`` with the sign-off's extraction
(``make port-timing``). ``mbist`` reads the same. In ``shift`` and
``capture`` every input keeps over 8 ns of hold.

========================  =====================  =====================
Group                     r15 setup / hold (ns)  r17 setup / hold (ns)
========================  =====================  =====================
``adc0_data``, slow       3.965 / 0.312          4.078 / 0.190
``adc1_data``, slow       4.086 / 0.105          4.029 / 0.217
``adc2_data``, slow       3.945 / 0.165          3.859 / 0.193
``adc3_data``, slow       4.195 / 0.007          4.066 / 0.173
``link_in``, slow         11.076 / 0.263         10.649 / 0.713
``link_out_ready``, slow  9.811 / 0.328          9.545 / 0.693
``adc0_data``, fast       4.585 / 0.619          4.610 / 0.561
``adc1_data``, fast       4.592 / 0.567          4.588 / 0.591
``adc2_data``, fast       4.567 / 0.568          4.557 / 0.570
``adc3_data``, fast       4.657 / 0.467          4.578 / 0.559
``link_in``, fast         12.117 / 0.069         11.953 / 0.247
``link_out_ready``, fast  11.636 / 0.068         11.529 / 0.216
========================  =====================  =====================

The ECO stage placed 94 buffers ahead of input-port endpoints beside 289
buffers of the common hold repair. The sign-off's own worst hold moved from
+0.033 ns (func, slow, ``adc3_data[2]``) to +0.081 ns (shift, fast, an
internal scan path), and the worst hold in ``func`` at slow is now
+0.218 ns.

Current density
---------------

The worst supply wire is still the Metal1 rail of the top row beside the
``core_clk`` pad, now at 0.446 of half the DC limit (r15: 0.334). The decap
cells' supply pins cut the rails into twice as many pieces (1,686,895
Metal1 items against 896,301) and that rail carries 0.098 mA against
0.074 mA, which is 22.3% of the limit against the bound of 50%. The cause
of the higher current on that one segment was not traced further.

The kit's extra DRC rules
-------------------------

``signoff run signoff/extra/atrium.toml --only drc --out
build/signoff-extra-r17 -j 2`` was started on the GDS of this build. With
two jobs the command ran the kit's whole extra deck as one process on one
core, and after 2 h 40 min it was still in that deck. It was stopped, and
the extra rules ran instead with ``-j 8`` on the GDS of the release run r18,
which splits the deck into six parts (run record r18). No result of the
stopped run is used.
