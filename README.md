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

Release 1.0. The chip is **signed off**: the release run r15 gave SIGNOFF PASS from the
sign-off command in all four modes (`func`, `mbist`, `shift`, `capture`), and
every own check passed; `signoff/pending` is empty. The kit's extra DRC
rules, which the sign-off leaves out at this size, ran on their own on the
same layout and were clean. The RTL is frozen at commit f4ae432.

## Targets and results

Figures from the release run r15 (`make signoff` from a clean checkout of
commit 7d6fecd) unless a row says otherwise; records in [runs/](runs/).

| Target | Limit | Measured | Run |
|---|---|---|---|
| Sign-off command verdict | SIGNOFF PASS | SIGNOFF PASS, 30 checks | r15 |
| Own checks (reset X check, scan shift, clock trees and trunks, current density, TM2 spacing, routed-netlist equivalence, gate-level MBIST, random-start resets) | all pass | all pass | r15 |
| Passes per 128-sample window, one overloaded channel | at least 4.0 | 4.00 | r15 |
| Link cycles per record while streaming | at most 4.0 | 4.000 | r15 |
| Testbench: twelve runs on RTL, synthesized and final netlists, and the SRAM fault run | all pass | all pass | r15 |
| MBIST on the final routed netlist, good SRAMs and a stuck bit | pass, fault reported | pass; 0xC001 and 0xC1FF reported | r15 (`make gate-mbist`) |
| Mutants: all modules / control logic | 26 of 30 / 14 of 20 | 30 of 30 / 19 of 20 | r15 |
| Coverage: lines / branches | 90% / 90% | 99.7% / 98.8% | r15 |
| Setup at slow with 5% OCV, func and mbist / shift and capture | 0 ns | +0.969 / +2.604 ns | r15 |
| Hold at slow and fast, worst over all modes | 0 ns | +0.033 ns (func, slow, ADC input) | r15 |
| Hold between clock trees in capture | 0 ns | +0.081 ns | r15 |
| Port skew at port registers | 0.5 / 0.6 / 1.2 ns | 0.059 ns | r15 |
| Static IR drop per rail at flash-burst power (109.3 mW), and at 1.25 times it | 1.6% / 2% | 0.345% / 0.43% | r15, [excerpt](runs/r15-ir-drop.txt) |
| Supply current density at 1.25 times flash-burst power | under 50% of the LEF DC limit | 16.7% of the limit (0.334 of the half) | r15, [excerpt](runs/r15-current-density.txt) |
| Clock trunks from each pad to the first buffer level | twice minimum width | met on all eight trunk nets | r15 |
| TopMetal2 spacing beside wide lines (TM2.bR) | 5 um over 50 um runs | met | r15 |
| DRC (main and density rules) and LVS of the sealed, filled GDS | clean | clean | r15 |
| DRC, the kit's extra rules | clean | clean: 863 rules with density, run on their own in 100 min (12 Slt.c and 2,456 MnFil.a1 markers of r11 fixed) | r15 |
| Equivalence of the final netlist with synthesis / with the RTL | proved | proved by the sign-off / proved by `make equiv-final`; the sign-off's own RTL comparison samples 539 of 44,290 points | r15, r13 |
| Cells | about 81,000 planned, 162,000 ceiling | 81,062 synthesized, 98,058 placed with buffers and tree | r06, r15 |
| Die area (outline goal) | at most 9.01 mm2 | 8.988 mm2 (2,998 um square) | r15 |
| Core utilization at the start / channel bands after placement | 53% / at most 60% | 53.2% / 51.5% to 53.3% | r06 |
| Global-route overflow, router DRC, antennas | none | 2 gcell edges 2 tracks over the adjusted capacity, with free tracks left; router DRC and antennas none | r15 |
| CI on a clean clone (`.ci/run`) | about 20 min | 6 passed in 6 min 3 s | r15 |

## What is closed and what is open

Closed: the specification, interface, review, integration and pin map
documents; the bit-exact reference model; the RTL at full size; the
testbench with its SRAM fault run and reset sweep; constraints for `func`,
`mbist`, `shift` and `capture`; every layout stage from synthesis to the
sealed and filled GDS with an ECO stage and trunk widening; the own checks;
the hand-over views (`make views`); CI; and stages keyed on content.

Open, or known and listed:

- The kit's extra DRC rules are not part of the sign-off run, which leaves
  them out at this size; they run on their own with
  `signoff/extra/atrium.toml` (`--only drc`, about 100 minutes) and were
  clean on the release layout. Both decks mark 987 places where the kit's
  bond pad meets its I/O cell (Pad.fR on Metal2 to TopMetal2), inside the
  kit's own cells, which the sign-off notes and does not count.
- One mutant in control logic survives (bit 0 of `in_engine - 1` in the
  channel 3 engine). It cannot be seen at the pins in any use that the
  interface allows; the argument is in the specification, section
  Verification. The bounded model check that supports it was run once
  outside the repository and is not kept.
- The sign-off command's own RTL comparison leaves 539 of 44,290 points
  (the engines' wide arithmetic registers) to random runs; the project's
  equivalence job proves them (r13, r15).
- The routed SRAM clock advance is 0.75 ns at slow against the planned
  0.9 ns; hold at the SRAM inputs keeps 0.11 ns at fast (r15).
- The worst hold slack, 0.033 ns, is on an ADC input at slow; it passes
  but leaves little room.
- Two reset cases are not tested: `flash_gate` already high when a reset
  ends, and a soft reset that outlasts the MBIST hold.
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
| `make place` | floorplan, power grid, scan swap and placement, with pictures and the floorplan check |
| `make signoff` | every stage to the sealed and filled GDS, then the sign-off command and the own checks |
| `make own-checks` | four-state reset check, scan shift, clock structure, current density, TopMetal2 spacing, equivalence of the routed netlist, MBIST on the routed netlist, reset runs from random starts |
| `make equiv-final` | equivalence of the routed netlist with the RTL |
| `make gate-mbist`, `make mbist-fault` | MBIST and the SRAM fault run on the routed netlist, the fault run on the RTL |
| `make views` | the hand-over views in `build/views`, after `make signoff` |
| `make pin-map` | the pin and test-mode map `doc/pin_map.rst` from the final database |
| `python3 model/atrium_model.py --selftest` | the reference model's own checks |
| `python3 tests/gen_cases.py` | regenerates the bench's cases in tests/cases from the model |

`make views` writes these into `build/views`:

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
| tb/, tests/ | top-level testbench, SRAM fault injector, generated cases and their generator |
| constraints/ | SDC per mode |
| flow/ | floorplan, grid, scan, placement, clock tree, routing, ECO, GDS, views and CI stages |
| signoff/ | sign-off configuration, the locked limits, the pending list and the own checks |
| tools/ | synthesis script, equivalence job and the tool-specific make include |
| runs/ | run table and run records |
