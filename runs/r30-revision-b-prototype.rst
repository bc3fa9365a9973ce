r30: first layout of revision B, with its sign-off and own checks
==================================================================

``make signoff`` on commit 8569af4 (the RTL frozen at 8a49cef, the capture
bands, the clock step, the ADC window, the metal options and the held core
side), in a build folder whose stages had last run on release 1.2's
predecessor, so every stage ran again. The layout took about 12 minutes and
the sign-off run 36 minutes on eight threads.

The own checks were cut short after ``make droop``: a change to the ECO
stage in the working copy made the own checks' make start that stage again,
and it was stopped before it wrote a layout. The remaining own checks were
then run on the same final layout with its stages held (``make -o``):
``equiv-final``, ``gate-mbist``, ``bench-random-start``, ``record-count``,
``record-wait`` and ``record-credit``.

Sign-off
--------

::

   SIGNOFF FAIL atrium (not signed off): 30 passed; failed: record; not applicable: frozen, rebuilt, levels
   FAIL  record       17 of 20 items passed
           fail excepted_endpoints: 58588, recorded as 58548 (within 0.02)
           fail exceptions: 26, recorded as 24 (within 0.02)
           fail wire_length_um: 5.5706e+06, recorded as 5.4494e+06 (within 1.09e+05)

The record is release 1.1's, taken on its final layout (run r17). The two
new exceptions are the ``set_max_delay`` of the FR-5 reset path, one a mode
(func, mbist), and the wire grew by 2.2% with the capture bands. The record
is taken again on the final layout of revision B before its release run.
Everything else passed: DRC (main and density rules, 0 markers) and LVS,
timing in all four modes at three corners, the power grid, IR drop,
crossings, equivalence of the synthesized netlist, the bench on RTL and
netlists, coverage, mutants and the eight planted faults.

.. list-table:: Figures against release 1.2 (r23)
   :header-rows: 1
   :widths: 46 27 27

   * - Figure
     - r23 (release 1.2)
     - r30
   * - Setup at slow, func and mbist / shift and capture
     - +1.011 / +2.684 ns
     - +1.111 / +2.731 ns
   * - Hold, worst over modes and corners
     - +0.081 ns (shift, fast)
     - +0.082 ns (shift and capture, fast)
   * - Hold in func at fast / slow
     - +0.088 / +0.218 ns
     - +0.097 / +0.273 ns
   * - Port skew, worst
     - 0.434 ns
     - 0.439 ns
   * - Power at flash burst (typical corner)
     - 110.55 mW
     - 111.47 mW
   * - Static IR drop, worse rail
     - 0.344%
     - 0.353%
   * - Supply current density, worst (own check)
     - 0.446 of half the limit (Metal1, VDD by the core_clk pad)
     - 0.590 of half the limit (Metal1, VSS at (2,235.16, 427.14) um, in the
       south capture band)
   * - Synthesized cells / placed cells / cell area
     - 80,813 (patched RTL) / 100,163 / 1,682,070 um2
     - 81,286 / 101,852 / 1,699,033 um2
   * - Die, core
     - 2,998 um, 2,237.76 um
     - 2,998 um, 2,237.76 um (held)
   * - Wire length
     - 5.45 m
     - 5.57 m
   * - Mutants: all / control logic
     - 100% / 95% (30 of 30 / 19 of 20)
     - 100% / 95%
   * - Coverage: lines / branches
     - 99.7% / 98.8%
     - 99.7% / 98.9%

Own checks
----------

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - Check
     - Result
   * - ``xcheck``, ``scan-shift``, ``top-metal2``, ``em``
     - pass
   * - ``port-timing``
     - pass. ADC groups in func and mbist: hold 0.622 to 0.634 ns at slow,
       0.776 to 0.804 ns at fast; setup 3.401 to 3.672 ns at slow, 4.228 to
       4.356 ns at fast. ADC setup in capture at slow 2.674 to 2.946 ns
       (2.684 ns on release 1.2). SRAM inputs: hold 0.164 ns at fast and
       0.295 ns at slow.
   * - ``clock-tree``
     - FAIL: in shift and capture at slow the ``adc_clk`` registers lie
       -0.335 ns and the ``link_clk`` registers +0.158 ns from the
       ``core_clk`` registers, over 0.15 ns; at fast -0.070 and +0.042 ns.
       SRAM advance 1.386 ns at slow, 0.629 ns at fast.
   * - ``droop``
     - FAIL: 58 of 64 tiles over 5% of VDD, worst 69.3% (tile 5,6, before the
       residual SRAM of ``u_ch3``)
   * - ``equiv-final``
     - EQUIVALENT in 19 s
   * - ``gate-mbist``
     - pass: MBIST and the SRAM fault run on the routed netlist
   * - ``bench-random-start``
     - pass: resets, resetsweep, linkreset and random from three random
       starts each
   * - ``record-count``, ``record-wait``, ``record-credit``
     - proved at wait limit 54 (12 s, 47 s, 54 s)

The floorplan check passes on the placed layout (102 checks) and, with
``--bands-only``, on the final one: every one of the 715 ``adc_clk``
registers and of the tree's 296 cells lies in the capture bands, whose
boxes hold 47.6% (west) and 46.0% (south) of their rows.

Causes and next steps
---------------------

The clock step is judged at the clock-tree stage on the placement's wire
estimate. There it stopped at 10 stages with the ``adc_clk`` registers in
shift -0.139 ns from the core registers at slow and +0.097 ns at fast; the
sign-off's extraction of the routed layout reads -0.335 and -0.070 ns. An
earlier prototype with the same flow and nine stages read -0.121 and
+0.083 ns. The ECO stage, which works on an extracted layout, is the place
to trim the test roots (run r32).

The droop estimate fails by far. The workload's mean cycle switches
0.73 nC over the core against about 3.7 nF of decap and quiet nodes, so
even the core as a whole droops about 16% under the estimate's method. The
method and its budget are open (Atrium-PUD Specification, section Power).

The current density's worst Metal1 segment moved from the ``core_clk`` pad
(0.446, run r27) to a VSS rail in the south capture band, where the band's
cells sit denser than the tiles' and switch with ``adc_clk``. It keeps 41%
below the limit of half the LEF's figure.
