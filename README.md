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

The design is **not signed off**. The chip is routed, sealed and filled, and
the sign-off command gives SIGNOFF PASS on it (run records r11 and r12), but
the project's own clock-tree check fails and two more targets are missed;
the open items are listed below and in `signoff/pending`. The RTL is frozen at
commit f4ae432: a later RTL change needs a reason from a report, a review
finding or a failing test.

## Targets and results

Figures from the run of r11 on the tree of commit 2f7cf92 unless a row says
otherwise; records in [runs/](runs/).

| Target | Limit | Measured | Run |
|---|---|---|---|
| Passes per 128-sample window, one overloaded channel | at least 4.0 | 4.00 | sign-off goals, r11 |
| Link cycles per record while streaming | at most 4.0 | 4.000 | sign-off goals, r11 |
| Testbench: eleven runs on RTL, synthesized and final netlists | all pass | all pass, MBIST included | sign-off bench and gatesim, r11 |
| Mutants: all modules / control logic | 26 of 30 / 14 of 20 | 29 of 30 / 19 of 20 | r08 |
| Coverage: lines / branches | 90% / 90% | 99.5% / 98.7% | r08 |
| Setup at slow with 5% OCV, func / mbist / shift | 0 ns | +0.999 / +0.999 / +2.581 ns | r11 |
| Hold at slow and fast, worst over all modes | 0 ns | +0.066 ns (shift, fast) | r11 |
| Port skew at port registers | 0.5 / 0.6 / 1.2 ns | 0.069 ns | r11 |
| Static IR drop at flash-burst power | 1.6% | 0.34% (109.3 mW) | r11 |
| Supply current density at 1.25 times that power | under 50% of the LEF DC limit | 16.7% of the limit (0.333 of the half) | own check `em`, r11 |
| TopMetal2 spacing beside wide lines (TM2.bR) | 5 um over 50 um runs | met | own check `top-metal2`, r11 |
| Clock trunks from each pad | twice minimum width | not met on core_clk and link_clk | own check `clock-tree`, r11 |
| DRC (main and density rules) and LVS of the sealed, filled GDS | clean | clean | r11 |
| Router violations, antennas | none | none | r11 |
| Equivalence, final netlist with synthesis and with the RTL | proved | proved (540 of 44,290 points of the RTL comparison sampled) | r11, r12 |
| Sign-off command verdict | SIGNOFF PASS | SIGNOFF PASS | r12 |
| Cells | about 32,000 planned, 64,000 ceiling | 81,062 (not met) | r06 |
| Core utilization at the start / channel bands after placement | 53% / at most 60% | 53.2% / 51.5% to 53.3% | r06 |
| Global-route overflow | none | none | r09 |

## What is closed and what is open

Closed: the specification and interface documents, the review table, the
bit-exact reference model, the RTL at full size, the testbench with its
mutant and coverage bars, constraints for `func`, `mbist` and `shift`,
every layout stage from synthesis to the sealed and filled GDS with an ECO
stage, the own checks, and CI.

Open, each with its reason (rows of `signoff/pending`):

- Cells: 81,062 against about 32,000 planned and the 64,000 ceiling of the
  limits (r04, r06). The sign-off size check counts against 1.5 times the
  ceiling and passes; the planned figure is missed.
- Clock trunks: the routed trunks of `core_clk` and `link_clk` carry 0.20 um
  pieces on Metal3 and Metal4 although their nets hold the double-width
  rule (r11).
- Scan capture between clock domains (second review, case 3) is timed in no
  mode; the limits name only `func`, `mbist` and `shift`.
- The kit's extra DRC rules were not run, as the sign-off command leaves
  them out at a release of a design over 10,000 cells.
- A channel SRAM collar whose operation-valid is inverted cannot be seen at
  the pins with fault-free SRAM models; one mutant survives there (r08).
- The SRAM clock advance measured on the routed layout is 0.75 ns at slow,
  below the planned 0.9 ns; hold at the SRAM inputs passes all the same.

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
| `make own-checks` | four-state reset check, scan shift, clock structure, current density, TopMetal2 spacing |
| `python3 model/atrium_model.py --selftest` | the reference model's own checks |
| `python3 tests/gen_cases.py` | regenerates the bench's cases in tests/cases from the model |

`build/` holds every output. It may be a link to a cache folder; nothing in
it is committed. A stage reruns when the content of its sources or of the
files named to it changes, which `build/stamps` records, so the new file
dates of a checkout rerun nothing.

## Repository

| Folder | Contents |
|---|---|
| doc/ | specification, interface, design review table |
| rtl/ | SystemVerilog, one module per file; top `atrium`, core `atrium_core` |
| model/ | bit-exact reference model |
| tb/, tests/ | top-level testbench, generated cases and their generator |
| constraints/ | SDC per mode |
| flow/ | floorplan, grid, scan, placement, clock tree, routing, ECO, GDS and CI stages |
| signoff/ | sign-off configuration, the locked limits, the pending list and the own checks |
| tools/ | synthesis script and the tool-specific make include |
| runs/ | run table and run records |
