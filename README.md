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

<img src="doc/images/atrium_placed.png" width="360" alt="placed chip">

The design is **not signed off**. It is placed on its floorplan; clock trees,
routing, GDS and the full sign-off run are not done yet. The RTL is not
frozen.

## Targets and results

Figures from commit e880321 unless a row says otherwise; each names the run
that gave it (records in [runs/](runs/)).

| Target | Limit | Measured | Run |
|---|---|---|---|
| Passes per 128-sample window, one overloaded channel | at least 4.0 | 4.00 | bench `+test=overload` (r02; again at d55c2b7) |
| Link cycles per record while streaming | at most 4.0 | 4.000 | bench `+test=workload` (r02; again at d55c2b7) |
| Testbench, ten directed runs and one random | all pass | 11 of 11 pass, 18 s | sign-off bench check at d55c2b7 |
| Mutants: all modules / control logic | 26 of 30 / 14 of 20 | 29 of 30 / 19 of 20 | sign-off mutants at d55c2b7 |
| Coverage: lines / branches | 90% / 90% | 99.5% / 98.7% | sign-off coverage at d55c2b7 |
| Cells | about 32,000 planned, 64,000 ceiling | 81,062 (not met) | r06 |
| Core utilization at the start | 53% | 53.2% | r06 |
| Channel band density after placement | at most 60% | 51.5% to 53.3% | r06 |
| Setup at slow, func, after placement (ideal clocks) | no worse than -0.43 ns | -0.231 ns, one endpoint | r06 |
| Setup and hold in every mode after routing, with OCV | 0 ns | not measured | open |
| Static IR drop at flash-burst power | 1.6% | not measured | open |
| Supply current density at 1.25 times that power | under 50% of the LEF DC limit | not measured | open |
| DRC and LVS of the sealed and filled GDS | clean | not run | open |
| Equivalence of the placed netlist with the RTL | proved | proved | CI step `ci-equiv` (r05) |
| Early sign-off on the placed DEF (lock, sdc, constrained, exceptions) | pass | pass | CI step `ci-early` (r05) |

## What is closed and what is open

Closed: the specification and interface documents, the bit-exact reference
model, the complete RTL at full size (four channels, nine SRAMs with their
BIST collars, the pad ring), the self-checking testbench with its mutant and
coverage bars, constraints for the `func`, `mbist` and `shift` modes,
synthesis, floorplan, power grid, scan flop swap and placement, and CI.

Open, each with its reason:

- The chip has 81,062 cells against about 32,000 planned and the 64,000
  ceiling of its limits (r04, r06). The sign-off size check counts against
  1.5 times the ceiling and is not the bar that this misses.
- Scan stitching, clock trees, global and detailed routing, the GDS with
  seal ring and fill, and the full sign-off run have not run to completion.
- Capture-mode timing between clock domains (second review, case 3) is not
  constrained yet.
- A channel SRAM collar whose operation-valid is inverted cannot be seen at
  the pins with fault-free SRAM models; one mutant survives there.
- `signoff/pending` does not exist yet, because no full sign-off run has
  produced the list of misses.

## Use

The project needs the machine's `signoff` command, the IHP SG13G2 kit in
`$PDK_ROOT`, OpenROAD and the tools listed in [tools/README.rst](tools/README.rst),
which also says which tool runs each step.

| Command | What it does |
|---|---|
| `make ci` | the test command: bench, coverage and mutants through the sign-off command; synthesis and the flow through global placement with its checks; equivalence; early sign-off; floorplan check |
| `make synth`, `make cells` | synthesis and cells by unit |
| `make place` | floorplan, power grid, scan swap and placement, with pictures and the floorplan check |
| `python3 model/atrium_model.py --selftest` | the reference model's own checks |
| `python3 tests/gen_cases.py` | regenerates the bench's cases in tests/cases from the model |

`build/` holds every output. It may be a link to a cache folder; nothing in
it is committed.

## Repository

| Folder | Contents |
|---|---|
| doc/ | specification, interface, design review table |
| rtl/ | SystemVerilog, one module per file; top `atrium`, core `atrium_core` |
| model/ | bit-exact reference model |
| tb/, tests/ | top-level testbench, generated cases and their generator |
| constraints/ | SDC per mode |
| flow/ | floorplan, grid, scan, placement and CI stages |
| signoff/ | sign-off configuration and the locked limits |
| tools/ | synthesis script and the tool-specific make include |
| runs/ | run table and run records |
