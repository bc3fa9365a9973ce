r15: release run, SIGNOFF PASS with every own check passing
===========================================================

``make signoff`` ran from a clean checkout of commit 7d6fecd, with
``build/`` a link to an empty cache folder. It rebuilt synthesis, every
layout stage, the GDS with seal ring and fill, ran the sign-off command
(``-j 8``) and then the own checks, in 54 minutes of wall time (248 minutes
of CPU), and ended with exit 0::

   PASS  slack        72 of 72 items passed
   PASS  gatesim      24 of 24 items passed
   PASS  mutants      2 of 2 items passed
   PASS  drc          3 of 3 items passed
   PASS  lvs          23 of 23 items passed
   PASS  goals        3 of 3 items passed
   SIGNOFF PASS atrium: 30 passed; not applicable: frozen, rebuilt, levels, faults

The own checks that followed all passed::

   xcheck: pass, control outputs known for 2000 ns after reset release, 4 link beats seen
   scan: pass, 8 chains
   clock tree: trunk core_clk net _000700_ (routed) at twice the minimum width or more
   em: pass, worst 0.334 of 0.5 of the limit
   pass  TopMetal2 lines wider than 5 um keep 5 um over runs of 50 um
   Verdict: EQUIVALENT (exit 0) ... assuming inputs held at constants: scan_en=0, test_mode=0
   MBIST done, pass / SRAM faults 001 ... MBIST done, fail / SRAM faults 1ff ... MBIST done, fail / MBIST done, pass
   random start 1..3: resets, resetsweep, linkreset, random pass

All eight trunk nets pass the clock-tree check. The equivalence job proved
the routed netlist equal to the RTL in functional mode (``make
equiv-final``). MBIST ran on the routed netlist with the kit's cell and SRAM
models (``make gate-mbist``): the good memories pass, the stuck bit in
channel 0 SRAM A is reported as 0xC001 and one in every SRAM as 0xC1FF.

``make views`` then wrote the hand-over views from this build in 57 s. The
manifest confirms that the sign-off judged this DEF and GDS and read all
four mode SDCs as they are committed. ``make pin-map`` gave the committed
pin map unchanged. Short excerpts of the IR drop and current density
reports are in ``r15-ir-drop.txt`` and ``r15-current-density.txt``.

The layout equals the one built in the working tree before the release
(same DEF; the two GDS files differ only in 1,028 bytes of the date records
that the GDS writer stamps). The kit's extra DRC rules ran on that GDS with
their own configuration (``signoff/extra/atrium.toml``, ``--only drc``),
see below.

Changes since r11
-----------------

Capture mode and trunk widening (r14). The supply pad straps were drawn as
fingers of at most 25 um, and fill parts narrower than 1.0 um across a
corner are dropped, after the kit's extra rules marked both on the GDS of
r11 (12 Slt.c and 2,456 MnFil.a1 markers). The SRAM fault run joined the
sign-off as an extra bench and the own checks gained the equivalence of the
routed netlist, MBIST on it and the reset runs from random starts.

==========================================  ================  ================
Figure                                      r11               r15
==========================================  ================  ================
Verdict of the sign-off command             all pass          SIGNOFF PASS
                                            (r12: PASS)
Own checks                                  clock-tree fails  all pass
Pending rows                                3                 0
Setup slack at slow, func and mbist         +0.999 ns         +0.969 ns
Setup slack at slow, shift                  +2.581 ns         +2.604 ns
Setup and hold slack in capture             not timed         +2.604 / +0.067
Worst path between two trees in capture     not timed         +0.081 ns
Hold slack, worst over modes and corners    +0.066 ns         +0.033 ns
                                            (shift, fast)     (func, slow)
Port skew                                   0.069 ns          0.059 ns
Power at flash burst, typical               109.3 mW          109.3 mW
IR drop, worse rail (limit 1.6%)            0.34%             0.345%
Current density, share of half the limit    0.333             0.334
Placed cells                                98,136            98,058
Cell area                                   1,656,805 um2     1,654,423 um2
Mutants, all / control                      29/30, 19/20      30/30, 19/20
Trunk nets under twice minimum width        3 of 8            0 of 8
Extra DRC rules                             not run           see below
==========================================  ================  ================

The worst hold slack moved to an ADC input at slow: ``adc3_data[2]`` to
``u_ch3.u_capture.low_rise[2]`` with 0.033 ns. It is a port path whose hold
depends on the board's 1.0 ns minimum and the ``adc_clk`` insertion, and it
was not repaired further because it passes.

The sign-off command's RTL comparison still rests 539 of 44,290 points on
its random runs. The equivalence job proves them (run record r13, and
``make equiv-final`` in this run).

CI on a clean clone of the same commit with an empty HOME passed in 6 min
3 s (``6 passed, 0 failed``).

Extra DRC rules
---------------

``signoff run signoff/extra/atrium.toml --only drc --out
build/signoff-extra-r15 -j 4`` ran the kit's main, density and extra rules
on the release layout (the working tree's GDS, equal in geometry to the
release build's) in 100 minutes, most of it in the front-end extra deck on
one core::

   PASS  drc          3 of 3 items passed, 6025 s
   ran 863 KLayout rules, density
   not counted: 987 markers inside black boxes, where a bond pad meets its I/O cell (Pad.fR_M2, ..., Pad.fR_TM2)

The slit (Slt.c) and fill width (MnFil.a1) rules, which gave 12 and 2,456
markers on the GDS of r11, found nothing. The 987 Pad.fR markers lie where
the kit's bond pad cell meets the kit's I/O cell, as in the main deck of
every run; the sign-off notes them and does not count them.

``signoff/ir_report.py`` was seen to fail on a bad input: with a limit of
0.3% it printed ``ir report: FAIL VSS drop 0.344% over 0.3%`` on r14.
