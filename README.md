# Atrium-PUD

Atrium-PUD is the pile-up deconvolution chip of a spallation-source detector
digitizer. It takes four channels of 14-bit samples at 50 MS/s from a quad
ADC, restores each channel's baseline, cancels the preamplifier decay and the
shaper tail with two recursive sections, and subtracts pulses one at a time
from a 128-sample window, two lanes per channel, up to eight passes per
window. Each pulse found leaves as a 64-bit record (channel, timestamp,
amplitude, fine time, flags) on a 16-bit valid/ready link; configuration
arrives on an 8-bit link input. It is built flat in IHP SG13G2 at a 115 MHz
core clock, with nine 512x64 SRAMs, 85 pads, full scan and memory BIST.

<img src="doc/images/atrium_routed.png" width="360" alt="routed chip">

Release 1.2 corrects three functional faults of release 1.1 by a metal-only
change on the 1.1 mask base: a channel soft reset or MBIST start just after
an engine switch left a half-switched engine set, a restart of MBIST soon
after `mbist_done` was lost, and a readback handed to the link in the first
cycle of a transmitter reset was discarded (Atrium-PUD Design Review, rows
FR-1 to FR-3). The fixes are patches in [eco/](eco/) to a copy of the frozen
RTL, bench, cases and model, and the change uses 25 spare gates and one
spare flop of the 1.1 base, with no cell added, removed, moved or resized.
Release 1.2 is **signed off and released** by its release run r23, `make
signoff` from a clean checkout of commit 20a7212: SIGNOFF PASS of
`signoff/atrium_eco.toml` in all four modes (`func`, `mbist`, `shift`,
`capture`) with its frozen table, goals and record check, every own check
passing on the change's layout, the kit's extra DRC rules clean on the
change's GDS, and the base rebuilt byte for byte as released in 1.1
([picture](doc/images/atrium_change.png)).

Release 1.1 (the base, with the errata of the Atrium-PUD Integration Notes)
is built by the frozen scripts of this checkout, and `make signoff-base`
signs it off; it is also buildable from commit ec56e59, and release 1.0 from
commit a5bac33.

## Targets and results

Figures of release 1.2 from its release run r23 (commit 20a7212, `make
signoff`, `make eco-extra-drc` and `make eco-views` from a clean checkout);
figures of the 1.1 base from its release run r18 (commit ec56e59), whose
layout r23 rebuilt byte for byte. Records in [runs/](runs/), the release
record in [runs/r23-release.rst](runs/r23-release.rst) with a before-and-after
table against r18.

| Target | Limit | Measured | Run |
|---|---|---|---|
| Sign-off command verdict, release 1.2 | SIGNOFF PASS | SIGNOFF PASS, 32 checks (lock, frozen, goals, faults and record among them) | r23 |
| Sign-off command verdict, the 1.1 base | SIGNOFF PASS | SIGNOFF PASS, 31 checks | r18 |
| Rebuilt 1.1 base against its release | same layout | synthesized netlist, routed DEF and netlist byte for byte r18's; GDS the same layout | r23 |
| Frozen: cells added, removed, moved, resized | 0 | 0, 0, 0, 0 | r23 |
| Frozen: nets rerouted | at most 91 (the 83 nets whose pins the plan changed, plus one in ten) | 86 | r23 |
| Own checks on the change (reset X check, scan shift, clock trees and trunks, port timing, current density, TM2 spacing, routed-netlist equivalence with the patched RTL, gate-level MBIST, random-start resets, record count proof) | all pass | all pass | r23 |
| Cases of FR-1, FR-2, FR-3 on the 1.1 RTL | fail | fail (`resetsweep`, `mbist`, `linkreset`) | r19 |
| Each fix taken back out (planted faults) | bench fails | fails, 3 of 3 | r23 |
| Passes per 128-sample window, one overloaded channel | at least 4.0 | 4.00 | r23 |
| Link cycles per record while streaming | at most 4.0 | 4.000 | r23 |
| Testbench: twelve runs on RTL, synthesized and final netlists, and the SRAM fault run | all pass, under 40 s together | all pass, 11.1 s | r23 |
| Mutants: all modules / control logic | 26 of 30 / 14 of 20 | 30 of 30 / 19 of 20 | r23 |
| Coverage: lines / branches | 90% / 90% | 99.7% / 98.8% | r23 |
| Setup at slow with 5% OCV, func and mbist / shift and capture | 0 ns | +1.011 / +2.684 ns | r23 |
| Hold at slow and fast, worst over all modes | 0 ns | +0.081 ns (shift, fast) | r23 |
| Hold of every port path, each mode at slow and fast | at least 0.1 ns | +0.173 ns (`adc3_data`, func, slow) | r23 (`make eco-checks`) |
| Port skew at port registers | 0.5 / 0.6 / 1.2 ns, 1.5 ns in test modes | 0.065 ns in func and mbist, 0.434 ns in shift and capture | r23 |
| Static IR drop per rail at flash-burst power (110.5 mW) | 1.6% | 0.344% ([report](runs/r23-ir-drop.txt)) | r23 |
| Supply current density at 1.25 times flash-burst power | under 50% of the LEF DC limit | 0.446 of the half ([report](runs/r23-current-density.txt)) | r23 |
| DRC (main and density rules) and LVS of the sealed, filled GDS | clean | clean | r23 |
| DRC, the kit's extra rules, on the change's GDS | clean | clean, 863 rules with density (the 987 Pad.fR markers where the kit's bond pad meets its I/O cell noted, not counted) | r23 |
| Equivalence of the routed netlist with the patched RTL | proved | proved (`make eco-equiv`; in two steps of 19 s and 7 s since r24, where r23's single proof took 114 s and found no answer within 3,600 s on a slower machine) | r23, r24 |
| Masks changed by the change | metal and via layers only | Metal1 to Metal5, Via1 to Via4 and the fill of Metal2 to Metal5; 13 of 55 GDS layers | r23 (the same list as [r20](runs/r20-mask-compare.txt)) |
| Wire added by the change | | 9,371 um on 82 nets | r23 |
| Cells | about 81,000 planned, 162,000 ceiling | 81,033 synthesized in 1.1 (80,813 for the patched RTL), 100,163 placed | r18, r23 |
| Spare cells | 1 to 2% of the placed cells | 64 groups, 1,664 cells; 1,638 left after the change | r23 |
| Die area (outline goal) | at most 9.01 mm2 | 8.988 mm2 (2,998 um square) | r23 |
| CI on a clean clone (`.ci/run`), the change's lock, design, bench, coverage and mutants included | about 20 min | 7 passed in 7 min 28 s | commit 20a7212 |

## What is closed and what is open

Closed: the specification, interface, review, integration and pin map
documents, updated for release 1.2 with the errata of 1.1 parts; the
bit-exact reference model; the RTL at full size, frozen at release 1.1 with
the fixes of 1.2 as patches; the testbench with the cases of FR-1 to FR-3;
constraints for `func`, `mbist`, `shift` and `capture`; every layout stage
from synthesis to the sealed and filled GDS; the metal-only change stage
(netlist comparison, spare cell plan, route of the touched nets, comparison
of the routed netlist); the own checks; the record count proof and its
arbiter side; the hand-over views of the base (`make views`) and of release
1.2 (`make eco-views`); CI; stages keyed on content; and release 1.2 itself
(r23).

Open, or known and listed:

- The FR-3 case as first stated, a read right ahead of SOFT_RESET 0x10,
  cannot fail on the 1.1 RTL: the read and the reset come through the same
  link receiver, and the readback never reached the FIFO in the reset's first
  cycle. The fault is shown through the MBIST hold, whose start the bench
  places from two register stage counts of the design (r19).
- The FR-1 sweeps reach every offset from 1 to 14 core cycles after the
  switch with each kind alone only at the bench's clock periods, since each
  round lasts a whole number of core cycles; `make sweep-offsets` shows it
  on the RTL, and is not part of CI or the own checks (r25).
- The new wires of the change are long, up to 1 mm, since each channel's
  template load now reads the channel reset; no path through them is among
  the worst (r23). The router moved four neighbouring nets (r20).
- Parts of releases 1.1 and 1.2 read the same ID; the workarounds of the
  errata run unchanged on both.
- The kit's extra DRC rules are not part of the sign-off run, which leaves
  them out at this size; they run on their own, 96 minutes or so with
  `-j 8`: `make eco-extra-drc` on the change's GDS
  (`signoff/extra/atrium_eco.toml`, clean in r23) and
  `signoff/extra/atrium.toml` with `--only drc` on the base's (clean in
  r18). The 987 Pad.fR markers where the kit's bond pad meets its I/O cell
  are noted by the sign-off command and not counted.
- One mutant in control logic survives (bit 0 of `in_engine - 1` in the
  channel 3 engine). `make record-count` (and `make eco-record-count` on the
  patched engine) proves that the count it touches stays at 0 or 1 while
  records are taken within 54 cycles of their offer; `make record-wait`
  proves the arbiter's side of that bound (the least limit is 5), given the
  engine's credit rule that `make record-credit` proves. That the
  harness's credit counter equals the engine's `in_record_path` is checked
  by reading only (r29).
- The routed SRAM clock advance is 0.67 ns at slow against the planned
  0.9 ns; hold at the SRAM inputs keeps 0.088 ns at fast.
- The ADC capture flops of channels 1 and 3 are placed away from their pads,
  and in scan shift and capture the `adc_clk` registers lie 0.39 ns behind
  the `core_clk` registers (Atrium-PUD Design Review, row IR-12).
- Decap is sized from the switched charge of a cycle, but the droop within a
  cycle is not simulated; the worst supply wire's current density rose from
  0.334 to 0.446 of half the limit with the decap in 1.1, and the cause on
  that rail segment was not traced further.
- PEAK_THRESHOLD must lie above about 5% of the largest pulse, since
  quarter-phase templates leave up to 4.7% residue (r01).

## Use

The project needs the machine's `signoff` command, the IHP SG13G2 kit in
`$PDK_ROOT`, OpenROAD and the tools listed in [tools/README.rst](tools/README.rst),
which also says which tool runs each step.

| Command | What it does |
|---|---|
| `make ci` | the test command: bench, coverage and mutants through the sign-off command; synthesis and the flow through global placement with its checks; equivalence; early sign-off; floorplan check |
| `make synth`, `make cells` | synthesis and cells by unit |
| `make place` | floorplan, power grid, scan swap, placement and spare groups, with pictures and the floorplan check |
| `make signoff` | the 1.1 base to its sealed and filled GDS, then the change on it and its GDS, the change's sign-off and the own checks on its layout |
| `make signoff-base` | the 1.1 base alone, with its sign-off and own checks |
| `make eco-layout`, `make eco-gds` | the patched copy, its synthesis, the netlist comparison, the spare cell plan and the change's route, then its GDS |
| `make signoff-eco`, `make eco-checks` | the change's sign-off and own checks, on a change already built |
| `make eco-masks` | the GDS layers that the change alters |
| `make eco-views` | the hand-over views of release 1.2 in `build/eco/views`, after `make signoff` |
| `make eco-extra-drc` | the kit's extra DRC rules on the change's GDS, in `build/signoff-eco-extra` |
| `make own-checks` | four-state reset check, scan shift, clock structure, port timing, current density, TopMetal2 spacing, equivalence of the routed netlist, MBIST on the routed netlist, reset runs from random starts, record count proof with its arbiter wait bound and credit rule |
| `make port-timing` | setup and hold of every port group in each mode at both corners, on the sign-off's extraction |
| `make record-count` | the proof that the engine's count of records found but not taken stays at 0 or 1 (`WAIT_LIMIT` in cycles, 54 by default) |
| `make record-wait` | the proof that the arbiter takes or clears every offered record within `WAIT_LIMIT` cycles |
| `make record-credit` | the proof that a channel's builder offers a record only while the engine holds fewer than 128 credits, at `WAIT_LIMIT` |
| `make equiv-final` | equivalence of the routed netlist with the RTL |
| `make gate-mbist`, `make mbist-fault` | MBIST and the SRAM fault run on the routed netlist, the fault run on the RTL |
| `make views` | the hand-over views of the 1.1 base in `build/views`, after `make signoff-base` |
| `make pin-map` | the pin and test-mode map `doc/pin_map.rst` from the final database |
| `python3 model/atrium_model.py --selftest` | the reference model's own checks |
| `python3 tests/gen_cases.py` | regenerates the bench's cases in tests/cases from the model |

`make eco-views` writes these for release 1.2 into `build/eco/views`, and
`make views` the same for the 1.1 base into `build/views`; the manifest of
r23's views is in [runs/r23-views-manifest.txt](runs/r23-views-manifest.txt):

| View | Contents |
|---|---|
| `atrium.gds` | the chip as signed off, with seal ring and fill |
| `atrium.lef` | abstract: outline, one pin per bond pad under the port's name, obstructions |
| `lib/atrium_<corner>.lib` | timing model in mode func at the slow, typical and fast corners |
| `verilog/atrium.v`, `verilog/atrium_pg.v` | final netlist without and with supply pins |
| `spef/atrium_<corner>.spef` | the sign-off's extraction of each corner |
| `sdc/atrium_<mode>.sdc` | constraints of func, mbist, shift and capture as signed off |
| `pin_map.csv` | the pin map |
| `reports/ir_drop.rpt`, `reports/current_density.rpt` | static drop per rail and supply current density at 1.25 times flash-burst power |

`build/` holds every output. It may be a link to a cache folder; nothing in
it is committed. A stage reruns when the content of its sources or of the
files named to it changes, which `build/stamps` records, so the new file
dates of a checkout rerun nothing.

## Repository

| Folder | Contents |
|---|---|
| doc/ | specification, interface, design review table, integration notes, pin map |
| rtl/ | SystemVerilog, one module per file; top `atrium`, core `atrium_core` |
| model/ | bit-exact reference model |
| tb/, tests/ | top-level testbench, SRAM fault injector, generated cases and their generator, the planted fault of the sign-off |
| constraints/ | SDC per mode |
| flow/ | floorplan, grid, scan, placement, spare cells, clock tree, decap, routing, ECO, GDS, views and CI stages |
| eco/ | the fixes of release 1.2 and their cases as patches, the netlist comparison, the spare cell plan, the change's layout stage and its design description |
| signoff/ | sign-off configurations of the base and of the change, the locked limits, the pending list and the own checks |
| formal/ | the record count proof |
| tools/ | synthesis script, equivalence job and the tool-specific make include |
| runs/ | run table and run records |
