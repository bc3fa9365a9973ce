r20: the change on the 1.1 database and its first sign-off runs
===============================================================

The three fixes (``eco/fr1_template_load.patch``, ``eco/fr2_mbist_restart.patch``,
``eco/fr3_link_write.patch``) were applied with the bench patch to a copy of
the 1.1 sources and synthesized with the frozen script (80,813 cells against
the base's 81,033). The base is the 1.1 final database, whose DEF is byte for
byte that of the release run r18 (commit ec56e59). ``make eco-layout`` (commit 1e8ad75) then
compared the netlists, planned the spare cells and rerouted the touched nets
in about 10 seconds of routing. Two sign-off runs of
``signoff/atrium_eco.toml`` followed (``make signoff-eco``).

Netlist comparison
------------------

Synthesis restructures logic far from the change, so a first comparison by
the structure of each cone found 10,800 changed register pins. Nets are now
matched by simulation signatures of 8,192 random patterns, with registers,
memories, pads and clock gates matched by name. The comparison finds 906
changed input pins of the matched cells and one new register
(``u_core.u_mbist.start_held``), and explains them by a greedy search over
substitutions of base nets::

   netlist diff: _001566_ takes a new function, 73 pins mended
   netlist diff: _027702_ takes a new function, 72 pins mended
   netlist diff: _061917_ takes a new function, 1 pins mended
   netlist diff: _001818_ takes a new function, 73 pins mended
   netlist diff: _027620_ takes a new function, 73 pins mended
   netlist diff: _012166_ takes a new function, 591 pins mended
   netlist diff: _023493_ takes a new function, 19 pins mended
   netlist diff: 1 cells added, 0 removed, 906 register pins changed, 7 nets redriven, 4 pins reconnected, 14 gates

The four template loads (73 pins each: 64 gain bits, 6 offset bits, the
template store's gate, the pending bit and the flag itself, less one on
channel 1, whose flag input is the seventh net), the link FIFO's write enable
(591 pins: the FIFO's storage and write pointers, and the registers of the
record path that hand records and readbacks over to it) and the MBIST controller's start
(19 pins) are the seven nets. The four reconnected pins are the
``template_switch`` resets. The write enable takes the base's own function
with the transmitter's reset request cut out by one gate. The others take the
patched netlist's cone.

Layout
------

The plan maps the cones onto the spare kinds and takes each cell from the
nearest group with one left::

   eco plan: 25 spare gates and 1 spare flops in 10 groups, 7 nets redriven, 4 pins reconnected
   eco: 87 edits, 82 nets touched
   eco: antenna violations 0 after 0 rounds
   eco: wires of 65 untouched nets without wire in the base removed
   eco: DRC markers 0
   eco: wiring faults 0
   eco: 82 nets rerouted, 15734.9 um of wire on them, 9386.5 um more than in the base
   routed compare: PASS, 44648 pins compared, 0 differ, 0 cells missing from the routed netlist

The spares used are 10 ``inv_2``, 5 ``a21oi_1``, 5 ``nor2_1``, 2 ``nand2_1``,
2 ``o21ai_1``, 1 ``nor3_1`` and the ``core_clk`` flop of group 39, which lies
in the north strip beside the MBIST controller. The added wire is long
because the fix of each template load needs the channel reset, generated
beside the channel's reset synchronizer, at the engine's load logic 600 to
900 um away. The router wires every net that has no wire, and the base keeps
none on the 65 nets of a port and pads alone, so the stage removes those
wires again. A comparison of the two DEF files shows 86 nets with other
wires: the 82 touched and four neighbours that the router moved
(``_013644_``, ``net8910``, ``u_core.u_ch1.u_engine.threshold[8]`` and the tie
net ``spare_18_low_1``).

First sign-off run
------------------

The first layout failed three checks::

   fail fanout/func/slow_1p08V_125C: 1 pins over; worst rebuffer3978/X 9 (at most 8)
   fail registers: 200 of 13906 registers' next states differ from the synthesised netlist: u_core.u_ch0.u_config.engine_pending, u_core.u_ch0.u_engine.gains[0], ...
   fail final/test=workload,case=workload: fails from seed1, seed2, seed3, ones: BENCH FAIL, after: ERROR 40871471 ns: ch0 record 1 (segment 0 window 1) mismatch

The plan had joined a spare input to a repair buffer's output that already
drove eight loads, and it had taken the base's nets by name. In the final
database the net ``_001141_`` carries the complement of the synthesized net
of that name, so channel 0's new template load read an inverted input. The
plan now finds every base function in the final database by its signature,
takes a copy with room under the fanout limit of 8 or the complement through
a spare inverter, and refuses a redriven net whose function the layout flow
has cloned. The layout stage ends with ``eco/compare_routed.py``, which
compares the routed netlist with the patched synthesis at every input of the
matched cells. On the first layout it failed::

   routed compare: differs u_core.u_ch0.u_engine.gains[26]$_DFFE_PP0P_/D
   routed compare: FAIL, 44648 pins compared, 81 differ, 0 cells missing from the routed netlist

It passes on the second. The run was stopped after these results.

Second sign-off run
-------------------

29 checks passed, among them frozen (6 of 6), goals (8 of 8), equiv, rtl,
gatesim (24 of 24), slack (72 of 72), electrical (37 of 37), DRC and LVS of
the sealed and filled GDS, coverage, mutants and the four planted faults::

   SIGNOFF FAIL atrium-eco (not signed off): 29 passed; failed: power, ir, record; not applicable: rebuilt, levels

Power and drop failed because the configuration named the workload run
``test=workload``, while the patched bench's runs carry their case folder in
the name (``test=workload,case=workload``). The record check failed because
``runs/signoff.csv`` held no figures of this configuration yet. Every own
check on the change's layout passed except the current density, which reads
the drop analysis's currents: scan shift through the 8 chains, clock trees
and trunks, port timing (worst input hold +0.173 ns, ``adc3_data``, func,
slow), TopMetal2 spacing, the reset X check, the equivalence of the routed
netlist with the patched RTL (EQUIVALENT), MBIST and the SRAM fault run on
the routed netlist, the reset runs from random starts and the record count
proof.

Masks
-----

The change's GDS differs from the 1.1 GDS on 13 of its 55 layers: Metal1 to
Metal5, Via1 to Via4, and the metal fill of Metal2 to Metal5
(``runs/r20-mask-compare.txt``). Activ, GatPoly, the implants, Cont, the
Metal1 fill and both top metals are equal.

Not done in this run
--------------------

The kit's extra DRC rules were not run on the change's GDS. The drop and the
current density of the change were left to the record run r21.
