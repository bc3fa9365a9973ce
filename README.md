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

<img src="doc/images/atrium_revision_b.png" width="360" alt="routed chip, revision B">

The picture shows revision B's routed layout, release 1.3 (run r39);
revision C's layout that passes the sign-off command (run r50) is
[doc/images/atrium_revision_c.png](doc/images/atrium_revision_c.png), and
release 1.2's [doc/images/atrium_routed.png](doc/images/atrium_routed.png).

## Releases

| Release | What it is | Built from | Status |
|---|---|---|---|
| 1.0 | first full-layer tapeout | commit a5bac33, `make signoff` | signed off (r15) |
| 1.1 | mask base with spare cells and decap | commit ec56e59, `make signoff` | signed off (r18) |
| 1.2 | metal-only change of 1.1 fixing FR-1 to FR-3 | commit 20a7212, `make signoff` (builds the 1.1 base and the change) | signed off and released (r23); change proved again in two steps (r24) |
| 1.3 | revision B, a new full-layer base | commit 29a83dd, `make signoff SIGNOFF_FLAGS=--release` | released (r39): SIGNOFF PASS with `--release`, every own check passing but the droop estimate, which is listed; not fully signed off by the project's rule |
| 1.4 | revision C, clock gating throughout and the datapath repairs, a new full-layer base | not yet released | in work: RTL frozen at commit 4c1d4ec, layouts r41 to r50; SIGNOFF PASS on r50 (not a release run) |

Revision B puts the fixes of FR-1 to FR-3 into the RTL, fixes two faults
that a functional read of the remaining units found (FR-5, a channel reset
with `adc_clk` stopped; FR-6, a reset between the engine and shaper
switches), makes the timestamp after several newer flashes the host's to
use, and adds a REVISION register whose metal part moves on Via1 and
Metal2 alone (Atrium-PUD Design Review, rows FR-5 to FR-13 and PR-1 to
PR-5). Its layout places the ADC capture in bands beside the pads, clocks
the core registers through one delay step that meets the scan test trees
and the SRAM advance, and holds the ADC inputs to a 0.5 ns window. The RTL
of revision B is frozen at commit 8a49cef.

A release is built again from its own commit: check it out into a folder of
its own with an empty `build/` and run the command of its row. Each sign-off
compares `tb/` and the limits with the locked copies of the project, which
hold release 1.3's testbench, so a sign-off of releases 1.0 to 1.2 from
their commits now fails the lock check on their older `tb/`; their other
checks run as before.

Revision C (release 1.4, in work) clocks every register bank that does not
load in every cycle through a clock gate, opened by the bank's use and by its
reset, flush and clear terms, with `scan_en` as every gate's test enable. A
window's last pass no longer writes SRAM B, and the shaper's products, the
lanes' template weights and the channels' read multiplexers no longer change
where their results are not taken. REVISION reads 0x0300. Function, pins,
modes and limits are those of revision B (Atrium-PUD Specification,
sections Clock gating and RTL freeze; Atrium-PUD Design Review, rows R13-1 to
R13-5 and P14-1 to P14-4).

Revision C also repairs five faults of the channel datapath and the engine,
each with the rule in the specification, the model, the RTL and a run of
its own that fails on the RTL before it (Atrium-PUD Specification, sections
Channel datapath, RTL freeze and Verification): the baseline restorer
acquires the baseline in a stream's first window by averaging only samples
that lie, with four samples on each side, within BLR_THRESHOLD of it, with
the full BLR_SHIFT once a sample has left that band; it reloads it below
when samples beyond the threshold outnumber those within it, and above on
a level of twelve samples that does not fall and is not held at full
scale, so a low start, a long dip or an undershoot no longer sets the
baseline, and a short dip, a pulse, a clipped pulse or a pulse's tail in
that window no longer moves it; in any window a settled run reloads it,
below the baseline once the samples at rest outnumber the others by 64,
pulses included, and above it after 256 samples in a row at rest whose
late block has not fallen from its early one, so a baseline that the
first window leaves on a tail, a low start or a dip, or a step of the
input's baseline, no longer blinds a channel until a reset, and neither a
preamplifier's tail nor a rising edge nor a top held below full scale
moves it; it keeps the remainder
of its step, so no dead band biases it at any BLR_SHIFT; each recursive section
keeps the remainder of its zero product as it keeps that of its pole; the
left neighbour of a window is taken after the last pass's peak is
subtracted, and a window searches every sample but the look-ahead samples
that the window before recorded; and after a drop the left neighbour is the
dropped window's last sample, so a tail is no longer recorded as a pulse.
`flash_gate` is timed on the rising edge of `adc_clk` with its hold check,
and the layout and the sign-off trace the preset and clear arcs, so that a
channel soft reset's assertion is timed into the chip-reset logic. The RTL
of revision C is frozen at commit 4c1d4ec.

## Targets and results

Two columns are given. Revision C's figures come from run r50, `make
layout THREADS=8` and `make signoff THREADS=8 SIGNOFF_FLAGS=--record` on
commit 3116f8a, not a release run
([runs/r50-revision-c-settled-run-mended.rst](runs/r50-revision-c-settled-run-mended.rst)),
with `make power-report` on the same build
([runs/r50-power.txt](runs/r50-power.txt)). Release 1.3's come from its release run r39: `make
signoff SIGNOFF_FLAGS=--release` in a clean clone of commit 29a83dd, alone
on the machine, 55 minutes, then the kit's extra DRC rules on its GDS, the
views and CI ([runs/r39-release.rst](runs/r39-release.rst)); the release
build is byte for byte the layout of r33. Release 1.2's figures (r23) stand
in that record.

| Target | Limit | Revision C, r50 | Release 1.3, r39 |
|---|---|---|---|
| Sign-off command verdict | SIGNOFF PASS | SIGNOFF PASS, 30 checks, record taken (not a release run) | SIGNOFF PASS with `--release`, 31 checks, record 20 of 20 |
| Own checks | all pass | all pass but the droop estimate | all pass but the droop estimate (listed in `signoff/pending`) |
| Flash-burst power at the typical corner, as signed off / SRAMs counted jointly | at most 94.7 mW (15% below release 1.3) | 68.74 / 85.20 mW | 111.48 / 127.48 mW (r40) |
| Flops behind a clock gate (`make clock-gating`) | every bank not listed with a reason | 14,299 of 15,234 (93.9%) | 4,624 of 13,906 (33.3%) |
| Setup at slow with 5% OCV, func and mbist / shift and capture | 0 ns | +0.614 / +2.759 ns (**below** r49's +0.669 ns, the repair's own target) | +1.111 / +3.074 ns |
| Hold at slow and fast, worst over all modes | 0 ns | +0.037 ns (shift and capture, fast) | +0.069 ns (shift and capture, fast) |
| ADC inputs in func and mbist, setup and hold at slow and fast | at least 0.5 ns each | setup 3.360 ns, hold 0.566 ns (worst group and corner) | setup 3.401 ns, hold 0.622 ns (worst group and corner) |
| `flash_gate` in func and mbist, setup and hold at slow and fast | at least 0.5 ns each | setup 13.681 ns, hold 0.752 ns | hold not timed |
| Channel soft reset through the clear arcs into chip-reset logic, setup and hold | 0 ns | met within the sign-off's slack (traced from the clock tree stage on) | not timed |
| ADC setup in capture at slow | above 0 ns | 2.681 ns | 3.017 ns |
| Hold of every other port path, each mode at slow and fast | at least 0.1 ns | 0.272 ns (`link_out_ready`, fast) | pass |
| Hold at every SRAM input, each mode at slow and fast | at least 0.1 ns | 0.173 ns (func, shift and capture, fast) | 0.164 ns (func, fast) |
| SRAM clock advance at slow / fast (sign-off's extraction) | 0.75 to 6 ns at slow | 1.480 / 0.702 ns | 1.388 / 0.630 ns |
| Test trees in shift and capture, rising-edge register means against `core_clk` | within 0.15 ns at slow and fast | `adc_clk` +0.095 / +0.109 ns, `link_clk` -0.062 / -0.076 ns | `adc_clk` +0.124 / +0.090 ns, `link_clk` -0.106 / -0.068 ns |
| Port skew at port registers | 0.5 / 0.6 / 1.2 ns, 1.5 ns in test modes | 0.300 ns (`adc_clk`, 57 port registers); 0.222 ns in test modes | 0.267 ns (`adc_clk`), 0.317 ns in test modes |
| Static IR drop per rail at flash-burst power | 1.6% | 0.236% (68.74 mW) | 0.353% (111.48 mW) |
| Supply current density at 1.25 times flash-burst power | under 50% of the LEF DC limit | 0.500 of the half | 0.590 of the half |
| Supply droop within a cycle (own estimate) | 5% of VDD in every tile | **missed**: 58 of 64 tiles over, worst 30.81% (tile 1,0); whole core 11.36% | **missed**: 58 of 64 tiles over, worst 69.3%; whole core 17.0%, rows all decap 6.7% |
| DRC (main and density rules) and LVS of the sealed, filled GDS | clean | clean | clean |
| DRC with the kit's extra rules, run on their own | clean | clean, on r50's GDS (171 min with 8 jobs; the own checks, the ECO trial, CI, the power report and the views beside it) | clean, 863 rules, on the release GDS |
| Equivalence of the routed netlist with the RTL | proved | proved, 32 s | proved, 15 s |
| Testbench: twelve runs, the repair runs and the planted faults | all pass, each fault caught | all pass; 9 of 9 faults caught | all pass; 8 of 8 faults caught |
| Mutants: all / control logic | 26 of 30 / 14 of 20 | 90% / 100% (27 of 30, 20 of 20, extra benches counted; 83.3% / 90.0% by the design's own bench alone) | 96.7% / 95% (29 of 30, 19 of 20; at a release the SRAM fault run does not count) |
| Coverage: lines / branches | 90% / 90% | 99.7% / 98.9% (99.4% / 98.6% by the design's own bench alone) | 99.5% / 98.7% |
| Cells | about 81,000 planned, 162,000 ceiling | 90,640 synthesized, 122,191 placed | 81,286 synthesized, 101,858 placed |
| Die area (outline goal) | at most 9.01 mm2 | 8.988 mm2, core held at 2,237.76 um, 56.2% at the start (the floorplan stops past 56.5%) | 8.988 mm2, core held at 2,237.76 um |
| CI on a clean clone (`.ci/run`) | about 20 min | 7 passed in 31 min 38 s (commit 564e267, empty HOME under env -i, beside the kit's extra DRC rules, the power report and the views; the sign-off step 31.6 min, most of it mutants over the twelve runs and 27 extra-bench runs); **over** the 20 min aimed at | 6 passed in 5 min 7 s (commit 29a83dd, empty HOME under env -i) |

## What is closed and what is open

Closed in this checkout: the fixes of FR-1 to FR-3 in the RTL with their
cases, each also a planted fault; the 1.2 change's proof in two steps (r24);
the FR-1 sweeps reaching every offset with each kind alone and the FR-2
bound at the design's figure (r25); the timestamp rule after any number of
newer flashes (r26); the functional read of the units the 1.1 review had
not reached, with FR-5 and FR-6 fixed and the interface completed (r28);
the arbiter's side of the record wait bound proved (r29); the REVISION
register with its metal options; the RTL freeze of revision B; the capture
bands, the held core side, the ADC window and the SRAM advance on the first
layout (r30); the trim of the scan test trees (r32, r33); the change tooling
for later metal-only changes, with its strap edit shown on the first layout
(r31) and on the final database (r35: Via1 and Metal2 alone, 2 of 55
layers, proof 14 s and 8 s, the unmoved layout not equivalent); the
sign-off's record taken on the final layout (r34); the kit's extra DRC
rules on its GDS (r37); a read of the proof harnesses, which tightened one
planted fault (r36); a rehearsal of the release run from a clean clone
with `--release`, which rebuilt the same layout and corrected the stale
pin map (r38); and the release run of 1.3 (r39): SIGNOFF PASS with
`--release` on a clean clone, the kit's extra DRC rules on the release GDS,
the hand-over views and the pin map.

Closed for revision C: the power report by unit and kind with the SRAMs
counted jointly and drop and current density at both powers (r40); the
gating plan bank by bank and the clock gating of every bank but the 935
flops listed with a reason, checked by `make clock-gating` in CI (R13-1);
gates opened by reset, flush and clear terms, with extra benches that hold
gates open, start gated banks away from reset and watch the gates'
activity, and the random-start runs, MBIST on the routed netlist and the
record proofs passing (P14-1, r42); the SRAM B writes that no pass reads
removed and the data paths quieted (P14-3); the reset bypass made a cell
after the crossings check of r41 found it merged into the gates' enables;
the scan test trees trimmed by a step measured on each build (R13-3, r42);
the falling ADC branch traced and set against the `adc_clk` mean on the
routed layout (R13-4); and the planted faults regenerated for the gated RTL.

Closed with the repairs of revision C (r43): a stream that starts on a
pulse acquires its baseline in the first window (run `blr_start`); the
restorer's step keeps its remainder, so no dead band at any BLR_SHIFT
(`blr_shift`); the sections keep the remainder of the zero product
(`section_zero`); a pulse on the first samples of a window after a window
that ended at its pass limit on an edge peak, or recorded a look-ahead
peak, is found (`edge_limit`); no record on the tail of a dropped window's
pulse (`drop_tail`); each run fails on the RTL of commit 4cdf348 and passes
now. `flash_gate` is timed on `adc_clk` with its hold check and met
(0.697 ns of hold at slow and fast, 14 cells ahead of its synchronizer).
The channel soft reset's paths through the clear arcs are traced by the
layout from the clock tree stage on and by the sign-off, and meet; the two
false paths that tracing them needs inside `core_clk` are held by checks
bound into the testbench (`tests/bench/reset_paths.sv`), seen to fail with
their conditions inverted. The interface and integration notes state the
read spacing that is never dropped (240 ns), where reads wait while
`link_out_ready` is low, when a commit after a soft reset is taken, one
figure for the fall of `mbist_done`, the nop, WINDOW between windows, and
REVISION 0x03.

Closed in r44: the scan stitching ends every chain segment that a lockup
latch follows on a flop whose reset pin is tied, so no reset reaches a
lockup latch through a clear arc and no latch lies on a crossing path. In
r43 channel 3's soft reset reached `scan_lockup_6_1` that way, and the
sign-off's clock check counted the latch, which opens on the falling edge
of `adc_clk`, as a port register 0.621 ns from the mean. On r44 the check
passes (0.164 ns) and the sign-off command gives SIGNOFF PASS with 30
checks. The pin map gives revision C's chains, and the `adc_clk` test
tree keeps 0.093 ns to its bound at fast.

Closed in r48 (commits d378eaa and 491fe48): `rst_n` clears the MBIST
result, and a run now shows it. The SRAM fault run `mbist_fault` ends with
a test that fails the four SRAMs B and a chip reset, after which
MBIST_STATUS must read 0x0000; no run read MBIST_STATUS after a chip reset
that followed a failed test, so with the reset of the controller's fail
bits removed every CI test passed. On that fault the run now fails,
reading 0x00AA, and the fault stands as the sign-off's planted fault
`without_mbist_fail_reset` (Atrium-PUD Design Review, row IR-13). The RTL
is unchanged.

Closed with the restorer's acquisition (commits 3fbfd79, 19d4b78,
becf293 and 4c1d4ec, runs r46, r47, r49 and r50): a dip, a low start or an undershoot in a
stream's first window no longer sets the baseline, a pulse or its tail
there no longer lifts it unless it rises by less than BLR_THRESHOLD over
twelve samples (listed below), and a pulse that the ADC clips makes no
level (runs `blr_dip`, `blr_window`, `blr_level`, `blr_tail` and
`blr_clip`). A baseline that the first window leaves BLR_THRESHOLD or more
from a signal that then comes to rest, on the tail of a preamplifier
pulse, on a clipped pulse, or on a low start or a dip that outlasts the
window, and a step of the input's baseline, no longer blind a channel
until a reset: a settled run reloads the baseline in any window (runs
`blr_tailstart`, `blr_clip` and `blr_settle`). Below the baseline the run
loads once the samples at rest outnumber the others by 64, so a train of
pulses 34 to 60 samples apart no longer holds a baseline that lies above
the signal (run `blr_train`); above it the run needs 256 samples in a row
whose late block has not fallen from its early one, so neither a pile-up
of 50 us preamplifier tails, nor a rising edge, nor a top held below full
scale for up to 255 samples reloads it (runs `blr_pileup` and
`blr_hold`). These three runs check every record against the pulses of
their own stimulus, within 0.1 sample and 3% + 4 LSB. Each run fails on
the RTL before its repair; `blr_start`, `blr_shift`, `halt` and every
other run pass as before. The restorer forms the sums of its step ahead
of the selects, so its worst setup path keeps 1.14 ns at slow (r50). The gates-open runs hold the four
acquisition gates open, so the hold arm of the acquisition bank is tested.
The ECO stage holds the link inputs to 0.35 ns of hold on the global
route's estimate, which keeps `link_out_ready` above 0.1 ns at the
sign-off's extraction.

Open, or known and listed:

- Revision C passes the sign-off command (r50, with `--record`, not a
  release run), but is not signed off by the project's rule, since the
  droop estimate fails, and is not released: its release run on a clean
  clone is still to be made.
- Setup at slow in func and mbist is 0.614 ns on r50, below the 0.669 ns
  of r49 that the mended restorer's layout was to keep, and below the
  margin that the specification's droop argument asks for (0.83 ns plus
  0.07 ns of static drop). The worst path runs from channel 0's soft
  reset register through the clear arcs of its reset synchronizer and
  sample FIFO into the enable of its shaper's clock gate, whose last gate
  drives 41 fF at a slew of 0.55 ns; the ECO stage read it at 0.736 ns and
  so repaired nothing, 0.12 ns more than the sign-off's extraction gives.
  At the head of this checkout the ECO stage repairs setup to 0.82 ns on
  its extraction (commit ebdea7d); that layout, r51, gives 0.672 ns in the
  sign-off's slack check alone, and has not been signed off, nor its GDS
  run through the kit's extra DRC rules. r50, the last finished layout,
  is built by commit 3116f8a and holds the RTL of commit 4c1d4ec.
- The droop estimate on revision C (r50): worst tile 1,0 at 30.81%, whole
  core 11.36%, 58 of 64 tiles over (R13-5); r49 gave 47.16% in tile 2,0
  and 11.09%. The budget stays listed as missed.
- The floorplan starts at 56.2% (r50), about 15,600 um2 of cells short of
  its stop at 56.5% in the held core.
- The worst supply current density is 0.500 of half the limit (r50, a
  Metal1 VDD rail at (672.82, 687.96)); it passes.
- The sign-off's `rtl` check rests 747 of 48,277 compare points (the
  engines' phase and gain registers among them) on 20,000 random cycles
  rather than a proof. The routed netlist is proved equal to the RTL by the
  equivalence checker (`make equiv-final`, 32 s on r50), with `scan_en` and
  `test_mode` held low.
- Four lockup latches of r50 follow spare flops (`spare_55_flop_link_1`
  ahead of `scan_lockup_0_1`, `spare_48_flop_adc_1` ahead of
  `scan_lockup_3_1`, `spare_03_flop_adc_1` ahead of `scan_lockup_6_1` and
  `spare_06_flop_adc_1` ahead of `scan_lockup_7_1`). A metal change that
  takes one of these spares into use with a live reset would put its latch
  on a crossing path again; such a change should take another spare.
- At a release the extra benches do not count for mutants, and the
  design's own twelve runs then catch 25 of 30 mutants, 83.3% against a
  bar of 85%, so a release run would fail `mutants` unless a survivor gets
  a better test among the twelve runs. Three mutants survive even with the
  extra benches: the kept load conditions of the arbiter's data register
  and of `saturated_windows`, which their gates make redundant, and the
  reset bypass cell's test-mode input in channel 1's `adc_clk` reset
  synchronizer, which no run exercises in test mode.
- The design's bench takes at most twelve runs, so the fifteen repair runs
  stand as an extra bench, which counts for coverage and mutants in CI but
  not at a release. The twelve runs alone do not reach the restorer's
  level rule, and catch 18 of the 20 control mutants (90.0%, r50).
- CI took 31.6 minutes on 564e267 beside the kit's extra DRC rules, the
  power report and the views, over the 20 aimed at: the mutants repeat the
  twelve runs and 27 extra-bench runs, among them the 8,950 samples of
  `blr_pileup`, and the sign-off's bench check notes that its runs took
  70 s where 40 s keeps gatesim and mutants quick. CI was not run alone on
  the machine this time (17.8 minutes on 8190613 before the three new
  runs).
- The restorer's acquisition leaves these weaknesses, each
  stated in the specification (section Baseline restorer) and seen in the
  model, not in a run of the bench unless named:
  - an excursion of the first window that stays within BLR_THRESHOLD
    before any sample has left it, such as a pulse smaller than it, is
    averaged with a weight of about 1/(m + 1) (a pulse of 200 LSB on sample
    120 leaves the baseline 14 LSB high at the end of the window at
    BLR_SHIFT 6);
  - a stream that starts on a pulse follows its tail down by loads, which
    lag the tail, so the baseline can end the first window BLR_THRESHOLD
    or more above the signal; the settled run below the baseline reloads
    it once the samples within BLR_THRESHOLD of one level outnumber the
    others by 64, and the pulses before that read low by the difference
    (run `blr_tailstart`:
    on the stream that starts 2 samples after a peak of 12,942 LSB the
    baseline lies within 3 LSB of the input's from stream sample 436 on,
    in the model);
  - a signal that comes to rest BLR_THRESHOLD or more above the baseline
    after the first window, or a level there that begins after stream
    sample 116, such as the end of a low start or of a dip that outlasts
    the window or a step up of the input's baseline, is taken up only
    after 256 samples in a row within BLR_THRESHOLD of its level; a pulse
    BLR_THRESHOLD or more above that level starts the run again, so pulses
    less than about 256 samples apart keep the old baseline until such a
    gap comes, and the pulses read against it;
  - below the baseline the settled run needs 64 more samples at rest than
    other samples, so pulses that fill half the samples or more hold it off;
  - a decay slower than 16,384 samples (328 us), or a top held below full
    scale for 256 samples or more, BLR_THRESHOLD or more above the
    baseline, is taken as a settled run and loads the baseline, and noise
    can pass the run's test on a tail whose late block lies only a little
    further below its early one; the settled run below the baseline takes
    the baseline back once the signal has fallen;
  - in the first window a rise of less than BLR_THRESHOLD over twelve
    samples, a tail that falls by less than the noise over four, or a top
    held below full scale for twelve samples is taken as a level; once
    such a top has fallen, the settled run below the baseline reloads it
    on the falling tail, above its final level, which it then follows at
    the full BLR_SHIFT (in the model: a top of 15,000 LSB held for 50
    samples from stream sample 30 leaves the baseline 279 LSB high after
    its fall and 29 LSB high 300 samples later, under pulses 45 samples
    apart);
  - once a sample has left the band, the first window averages at the full
    BLR_SHIFT, so a pulse early in the window leaves the baseline with the
    noise of the few samples before it for about 2^BLR_SHIFT samples;
  - a baseline still settling at the end of the first window, such as the
    end of an undershoot, is followed at the full BLR_SHIFT from then on
    (run `blr_level`: the first pulse after an undershoot 35 LSB deep at
    the window's end reads 10 LSB high);
  - with BLR_THRESHOLD 0 the baseline is stream sample 0, its noise
    included, or a pulse if the stream starts on one.
- The bench compares a readback's data with two-state operators, so in
  the simulator's four-state runs (`make mbist-fault`, `make gate-mbist`)
  a readback bit that reads X passes: with the reset of the MBIST
  controller's fail bits removed in a copy of the RTL, `config` reads
  MBIST_STATUS as 0x0XXX and passes. The sign-off's bench, coverage and
  mutants run two-state, where no bit is unknown. The compare lies in the
  locked testbench and stays (Atrium-PUD Design Review, row IR-13).
- Two drops in a row, whose left neighbour is the last dropped window's
  sample 127, are not reached by the bench (checked once by a harness
  outside the repository). The subtraction into the left neighbour after a
  limit stop never sets SATURATED. A section switched to a smaller ZERO_K
  keeps only the low ZERO_K bits of its zero remainder.
- `make port-timing` takes 15 minutes, as the `rst_n` group reaches about
  25,000 endpoints through the clear arcs. The clear arcs are left out of
  synthesis and placement, where timing them grew synthesis by 10,700
  cells before the reset trees exist.
- A lint read of the gated RTL found multiple-driver warnings on each
  sample FIFO's word array, which each word's gate clocks in a process of
  its own; synthesis, equivalence and the bench accept it.

- Release 1.3 is not fully signed off: the sign-off command gives SIGNOFF
  PASS with `--release`, but one own check, the droop estimate below,
  fails, and the project signs a design off only when every own check
  passes. The miss stands in `signoff/pending` (row `supply_droop`), and
  `make signoff` exits 2 on it (r39).
- Release 1.3's scan test trees: the ECO stage of that release trimmed
  them by steps a buffer measured on its layout, and the `adc_clk` tree
  keeps only 0.026 ns to the bound at slow (r39); revision C measures the
  step on each build (above).
- Release 1.3's droop estimate (`make droop`) fails its 5% budget in 58 of
  64 tiles, worst 69.3%, and cannot pass on any layout in the fixed outline: its
  method lets the pads deliver only the mean current within a cycle, and
  even with every row site of the core turned into decap and no logic the
  busiest cycle would take 6.7% of VDD (17.0% with the decap as built). The
  budget is met only if the package and board deliver about 71% of a busy
  cycle's charge within the cycle; the integration notes state that need.
  The check stays in `make own-checks` and fails there, so `make signoff`
  exits 2 while SIGNOFF PASS stands. No dynamic analysis of the grid or
  package model was made (r27, r34, r39).
- The worst supply current density moved from the Metal1 rail by the
  `core_clk` pad (0.446 of half the limit, traced in r27 and left as it is)
  to a VSS rail in the south capture band, 0.590 of half the limit (r33,
  r39).
- The trial's GDS (r35) was not run through DRC, LVS or timing; a trial is
  not signed off.
- The FR-3 case as first stated cannot fail on the 1.1 RTL; it is shown
  through the MBIST hold (r19). The FR-1 sweeps reach every offset only at
  the bench's clock periods, and `make sweep-offsets` is not part of CI or
  the own checks (r25).
- Timestamps: a flash rise counts only 2,176 samples after the last counted
  one, a rule the host must share (Atrium-PUD Interface, section
  Timestamps); the bound of 128e + 2079 samples behind it comes from the
  schedule, not from simulation (r26).
- Seven findings of the functional read rest on the reads' own cases and
  reading rather than on the bench (r28). `engine_lane`, `carry_buffer`
  and `metal_option`, which it did not reach, were read later by the
  engineers who integrated revision B, not by a fresh reader, with no
  finding and no case (r36).
- At a release the sign-off leaves out the SRAM fault run, an extra bench,
  and one mutant over all modules then survives (r38, r39): `valid_bus`
  inverted in channel 0's SRAM A collar narrows MBIST on a fault-free SRAM
  only, which no run at the pins can see (Atrium-PUD Specification,
  section Mutants). The check's bar, 26 of 30, is met with 29.
- One mutant in control logic survives (bit 0 of `in_engine - 1` in the
  channel 3 engine). `make record-count` proves the count it touches stays
  at 0 or 1 while records are taken within 54 cycles, and `make
  record-wait` and `make record-credit` prove that bound (least limit 5);
  that the harness's credit counter equals the engine's `in_record_path`
  is checked by reading only (r29, read again in r36), and the credit
  proof's only cover is one take, which reaches neither a full credit count
  nor a window held back (r36).
- The kit's extra DRC rules are left out of a release run of the sign-off
  command and run on their own, about 91 minutes with `-j 8`
  (`signoff/extra/atrium.toml` with `--only drc`); they passed on the
  release GDS (r39). The 987 Pad.fR markers where the kit's bond pad meets
  its I/O cell are noted by the sign-off command and not counted.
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
| `make place` | floorplan, power grid, scan swap, capture bands, metal options, placement and spare groups, with pictures and the floorplan check |
| `make layout` | every stage to the sealed and filled GDS |
| `make signoff` | the layout, the sign-off command with `signoff/atrium.toml` and the own checks; `SIGNOFF_FLAGS=--release` (every check, nothing open) or `--record` is passed to the sign-off command |
| `make own-checks` | four-state reset check, scan shift, clock gating, clock trees and test-tree offsets, port timing with the ADC window and SRAM inputs, current density, droop estimate, TopMetal2 spacing, equivalence of the routed netlist, MBIST on the routed netlist, reset runs from random starts, record count proof with its arbiter wait bound and credit rule |
| `make port-timing`, `make clock-tree` | port and SRAM-input setup and hold, and the clock trees, in each mode at both corners on the sign-off's extraction |
| `make droop` | the supply droop estimate per core tile |
| `make clock-gating` | flops behind a clock gate in the synthesized netlist; every bank without one must stand, with its flop count and reason, in the specification's table of registers without a clock gate |
| `make power-report` | flash-burst power by unit and kind with the SRAMs counted by access state, and drop and current density at that power, in `build/power/results.txt`; `SIGNOFF_DIR`, `LAYOUT_DIR` and `SYNTH_DIR` name another build, and `make power-probe` writes the bench probe again after the registers change |
| `make record-count`, `make record-wait`, `make record-credit` | the record count proof (`WAIT_LIMIT` in cycles, 54 by default), the arbiter's wait bound and the engine's credit rule |
| `make sweep-offsets` | the engine switch offsets that the reset sweeps reach, from a probe beside the bench |
| `make eco-layout`, `make eco-gds`, `make eco-masks`, `make eco-equiv` | a metal-only change on this checkout's final layout: `ECO_PATCHES` names its patches, `ECO_BASE_LAYOUT` and `ECO_BASE_SYNTH` another base, `ECO_STRAPS` (such as `0=high`) moves metal option straps; the GDS layers it alters and the two-step proof of its routed netlist |
| `make equiv-final` | equivalence of the routed netlist with the RTL |
| `make gate-mbist`, `make mbist-fault` | MBIST and the SRAM fault run on the routed netlist, the fault run on the RTL |
| `make views` | the hand-over views in `build/views`, after `make signoff` |
| `make pin-map` | the pin and test-mode map `doc/pin_map.rst` from the final database |
| `python3 model/atrium_model.py --selftest` | the reference model's own checks |
| `python3 tests/gen_cases.py` | regenerates the bench's cases in tests/cases from the model |

`make views` writes these into `build/views`; the manifest of release 1.3's
views (r39) is in [runs/r39-views-manifest.txt](runs/r39-views-manifest.txt),
and release 1.2's (r23) in [runs/r23-views-manifest.txt](runs/r23-views-manifest.txt):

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
| tb/, tests/ | top-level testbench, SRAM fault injector, switch probe, generated cases and their generator, the planted faults of the sign-off |
| constraints/ | SDC per mode |
| flow/ | floorplan, grid, scan, placement, spare cells, clock tree, decap, routing, ECO, GDS, views and CI stages |
| eco/ | the metal-only change stage: netlist comparison, spare cell plan, route of the touched nets, strap edit, routed comparison, mask listing; the trial patch of the metal revision, made on revision B's final layout and run at commit 4706b1b (r35); revision C's layout needs no ECO |
| signoff/ | sign-off configuration, the locked limits, the pending list, the kit's extra rules' configuration and the own checks |
| formal/ | the record count proof, the arbiter wait bound and the credit rule |
| tools/ | synthesis script, equivalence job and the tool-specific make include |
| runs/ | run table and run records |
