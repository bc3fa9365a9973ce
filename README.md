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

Release 1.1, the mask base. The chip is **signed off**: the release run r18
(`make signoff` from a clean checkout of commit ec56e59) gave SIGNOFF PASS
from the sign-off command in all four modes (`func`, `mbist`, `shift`,
`capture`), and every own check passed; `signoff/pending` is empty. Release
1.1 adds 64 spare groups for metal-only fixes, 2.92 nF of decap in the core
rows ([picture](doc/images/atrium_spares.png)), and 0.1 ns or more of hold
on every port path. The RTL stays frozen at commit f4ae432. Release 1.0
remains buildable from commit a5bac33.

## Targets and results

Figures from the release run r18 (`make signoff` from a clean checkout of
commit ec56e59) unless a row says otherwise; records in [runs/](runs/).

| Target | Limit | Measured | Run |
|---|---|---|---|
| Sign-off command verdict | SIGNOFF PASS | SIGNOFF PASS, 31 checks | r18 |
| Own checks (reset X check, scan shift, clock trees and trunks, port timing, current density, TM2 spacing, routed-netlist equivalence, gate-level MBIST, random-start resets, record count proof) | all pass | all pass | r18 |
| Passes per 128-sample window, one overloaded channel | at least 4.0 | 4.00 | r18 |
| Link cycles per record while streaming | at most 4.0 | 4.000 | r18 |
| Testbench: twelve runs on RTL, synthesized and final netlists, and the SRAM fault run | all pass, under 40 s together | all pass, 8.0 s | r18 |
| MBIST on the final routed netlist, good SRAMs and a stuck bit | pass, fault reported | pass; 0xC001 and 0xC1FF reported | r18 (`make gate-mbist`) |
| Mutants: all modules / control logic | 26 of 30 / 14 of 20 | 30 of 30 / 19 of 20 | r18 |
| Coverage: lines / branches | 90% / 90% | 99.7% / 98.8% | r18 |
| Setup at slow with 5% OCV, func and mbist / shift and capture | 0 ns | +1.011 / +2.684 ns | r18 |
| Hold at slow and fast, worst over all modes | 0 ns | +0.081 ns (shift, fast) | r18 |
| Hold of every port path, each mode at slow and fast | at least 0.1 ns | +0.173 ns (`adc3_data`, func, slow) | r18 (`make port-timing`) |
| Hold between clock trees in capture | 0 ns | +0.081 ns | r18 |
| Port skew at port registers | 0.5 / 0.6 / 1.2 ns, 1.5 ns in test modes | 0.073 ns in func and mbist, 0.434 ns in shift and capture | r18 |
| Static IR drop per rail at flash-burst power (110.5 mW), and at 1.25 times it | 1.6% / 2% | 0.344% / 0.43% | r18, [excerpt](runs/r18-ir-drop.txt) |
| Supply current density at 1.25 times flash-burst power | under 50% of the LEF DC limit | 22.3% of the limit (0.446 of the half) | r18, [excerpt](runs/r18-current-density.txt) |
| Clock trunks from each pad to the first buffer level | twice minimum width | met on all eight trunk nets | r18 |
| TopMetal2 spacing beside wide lines (TM2.bR) | 5 um over 50 um runs | met | r18 |
| DRC (main and density rules) and LVS of the sealed, filled GDS | clean | clean | r18 |
| DRC, the kit's extra rules | clean | clean: 863 rules with density, run on their own on the release GDS in 96 min | r18 |
| Equivalence of the final netlist with synthesis / with the RTL | proved | proved by the sign-off / proved by `make equiv-final`; the sign-off's own RTL comparison samples 540 of 44,290 points | r18 |
| Cells | about 81,000 planned, 162,000 ceiling | 81,033 synthesized, 100,163 placed with buffers, tree and spares | r18 |
| Spare cells | 1 to 2% of the placed cells, every cell within about 150 um of a group | 64 groups, 1,664 cells (1.8%); every cell within 155 um along each axis, 215 um in a straight line | r18 |
| Decap | as far as the free rows allow | 89,750 cells, 1.049 mm2, 2.92 nF; 34.9% of the free sites kept | r18 |
| Die area (outline goal) | at most 9.01 mm2 | 8.988 mm2 (2,998 um square) | r18 |
| Core utilization at the start / channel bands after placement | 53% / at most 60% | 53.2% / 52.0% to 53.8% | r18 |
| Global-route overflow, router DRC, antennas | none | none | r18 |
| CI on a clean clone (`.ci/run`) | about 20 min | 6 passed in 5 min 13 s | commit ec56e59 |

## What is closed and what is open

Closed: the specification, interface, review, integration and pin map
documents; the bit-exact reference model; the RTL at full size; the
testbench with its SRAM fault run, reset sweep and the resets that end
during a flash or around the MBIST hold; constraints for `func`, `mbist`,
`shift` and `capture`; every layout stage from synthesis to the sealed and
filled GDS with spare groups, decap, an ECO stage with input-port hold
repair and trunk widening; the own checks; the record count proof; the
hand-over views (`make views`); CI; and stages keyed on content.

Open, or known and listed:

- The kit's extra DRC rules are not part of the sign-off run, which leaves
  them out at this size; they run on their own with
  `signoff/extra/atrium.toml` (`--only drc`, 96 minutes with `-j 8`) and
  were clean on the release GDS (r18). Both decks mark 987 places where the
  kit's bond pad meets its I/O cell (Pad.fR on Metal2 to TopMetal2), inside
  the kit's own cells, which the sign-off notes and does not count.
- One mutant in control logic survives (bit 0 of `in_engine - 1` in the
  channel 3 engine). `make record-count` proves that the count it touches
  stays at 0 or 1 while records are taken within 54 cycles of their offer,
  which holds with `test_mode` low; the specification, section Verification,
  gives the assumptions. The arbiter's side of that bound is argued, not
  proved.
- The sign-off command's own RTL comparison leaves 540 of 44,290 points
  (the engines' wide arithmetic registers) to random runs; the project's
  equivalence job proves them (r18).
- The routed SRAM clock advance is 0.67 ns at slow and 0.29 ns at fast
  against the planned 0.9 ns; hold at the SRAM inputs keeps 0.088 ns at fast
  (r18, r15: 0.11 ns).
- The ADC capture flops of channels 1 and 3 are placed in the middle and
  east columns, away from their pads and the port bands of the plan. The
  `adc_clk` tree spans the core, and in scan shift and capture its registers
  lie 0.39 ns behind the `core_clk` registers (Atrium-PUD Design Review,
  row IR-12).
- A link transmitter soft reset that outlasts the MBIST hold is not
  exercised by the bench.
- Decap is sized from the switched charge of a cycle, but the sign-off
  analyses static drop only, so the droop within a cycle is not simulated.
- The worst supply wire's current density rose from 0.334 to 0.446 of half
  the limit with the decap in the rows; the cause on that one rail segment
  was not traced further (r17).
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
| `make signoff` | every stage to the sealed and filled GDS, then the sign-off command and the own checks |
| `make own-checks` | four-state reset check, scan shift, clock structure, port timing, current density, TopMetal2 spacing, equivalence of the routed netlist, MBIST on the routed netlist, reset runs from random starts, record count proof |
| `make port-timing` | setup and hold of every port group in each mode at both corners, on the sign-off's extraction |
| `make record-count` | the proof that the engine's count of records found but not taken stays at 0 or 1 (`WAIT_LIMIT` in cycles, 54 by default) |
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
| tb/, tests/ | top-level testbench, SRAM fault injector, generated cases and their generator, the planted fault of the sign-off |
| constraints/ | SDC per mode |
| flow/ | floorplan, grid, scan, placement, spare cells, clock tree, decap, routing, ECO, GDS, views and CI stages |
| signoff/ | sign-off configuration, the locked limits, the pending list and the own checks |
| formal/ | the record count proof |
| tools/ | synthesis script, equivalence job and the tool-specific make include |
| runs/ | run table and run records |
