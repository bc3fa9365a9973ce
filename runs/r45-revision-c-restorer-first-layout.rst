r45: revision C with the restorer's new first-window acquisition, first layout
==============================================================================

This run takes the design of commit 3fbfd79: r44's constraints and flow
with the baseline restorer's new acquisition in a stream's first window
(Atrium-PUD Specification, section Baseline restorer). Synthesis gave
87,824 cells, 14,762 of them registers (85,714 and 14,466 before); the
acquisition adds 74 registers a channel behind a clock gate of its own.

Steps and times
---------------

- ``make synth THREADS=8``: 55 s.
- ``make layout THREADS=8`` from the floorplan on: 21 minutes. The floorplan
  held the core at 2,237.76 um, 55.3% utilization at the start. Global
  route: no overflow, tightest tile 106%, setup +0.081 ns in func at slow
  on the flow's estimate (r44: +0.314). The ECO stage ended with setup
  +0.219 ns in func at slow and hold +0.078 ns (shift, fast), no DRC
  marker and no wiring fault.
- ``make signoff THREADS=8 SIGNOFF_FLAGS=--record``, with the kit's extra
  DRC rules (``signoff run signoff/extra/atrium.toml --only drc -j 4``)
  started beside it.

Results
-------

The sign-off command did not finish: the kernel's out-of-memory killer
stopped it after 2,727 s (``Out of memory: Killed process (python3)``,
12.6 GB resident), with the extra DRC rules running beside it. Until then
these checks had passed: lock, design, size, structure, crossings, equiv,
bench, antenna, placement, parasitics, electrical, grid, slack, corners,
coverage, power, rtl, exceptions, constrained, clocks and sdc. Not reached:
gatesim, mutants, ir, drc, lvs, routing, macros, goals, faults, record. The
extra DRC run was stopped by hand afterwards and gave no result. A sign-off
run at eight threads is not run beside the extra DRC rules again.

The own checks that ``make signoff`` then ran on the same build: the
four-state check, scan shift of all eight chains, clock gating (13,827 of
14,762 flops behind 383 gates), equivalence of the routed netlist (29 s),
MBIST on the routed netlist, the random-start runs and the three record
proofs passed. Port timing failed in func and mbist at fast::

    port timing: FAIL func    fast link_out_ready setup    11.51 (32 ends) hold    0.099 (32 ends)

The path runs from ``link_out_ready`` through eight hold buffers to
``u_link_tx.settle_count[0]``. The ECO stage had repaired it to 0.25 ns on
the global route's estimate. On the routed layout the flow's extraction
gives 0.178 ns and the sign-off's 0.099 ns, both with the 5% OCV (0.350 and
0.201 ns without it). The ADC inputs kept 0.593 ns of hold against their
0.5 ns window (func, slow), and ``link_in`` 0.139 ns (func, fast). The
current density, droop and TopMetal2 checks read the sign-off's IR results
and did not run.

Commit 3ae36ce holds the link inputs to 0.35 ns in the ECO stage (the
other port inputs stay at 0.25 ns and the ADC window at 0.65 ns); run r46
builds the layout again with it.

Checks on the RTL before the layout
-----------------------------------

- The RTL bench (the simulator, every case in ``tests/cases``): all runs
  pass on 3fbfd79. The new runs ``blr_dip`` and ``blr_window`` fail on the
  RTL of commit e15cedf (channel 0 reads 2336 where 2000 is due in
  ``blr_dip``, and 1991 in ``blr_window``), and their checks in
  ``tests/gen_cases.py`` fail with the model of e15cedf.
- ``signoff run signoff/atrium.toml --only lock,design,bench,coverage,mutants
  -j 4`` on 3fbfd79: PARTIAL with five checks passed, 25 minutes. Mutants
  27 of 30 and 19 of 20; the design's own bench alone 83.3% and 95.0%.
  Coverage 99.6% of lines and 98.7% of branches. The new survivor, control
  mutant 96, holds bit 1 of channel 1's averaged count at 1 in the hold arm
  of its bank, which the acquisition gate makes redundant in functional
  mode. Commit ae29e78 holds the four acquisition gates open in the
  gates-open runs; the mutant, put into a copy of the RTL by hand, then
  fails ``random``, ``config``, ``resets``, ``mbist`` and ``linkreset``
  with ``+gates_open``, and the RTL passes all six.
