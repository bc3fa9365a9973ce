r01: off-grid pulses in the reference model
===========================================

The reference model was run on one Gaussian pulse (sigma 2 samples,
amplitude 10,000) with its own sampled template (peak code 255 at offset
8), at sub-sample offsets, under the engine's first definition: the template
interpolated at a quarter-sample phase and scaled by the sampled peak P.

At half-sample offsets the largest residue after the first pass was 587,
above the default PEAK_THRESHOLD of 512, so a false second record followed.
The cause is that the interpolated template peaks below its on-grid value
(the weights (4 - phi) t(j) + phi t(j - 1) sum to less than 4 t(offset) at
the peak), while it is still scaled by P.

Fix: four staged per-phase gains (GAIN_M2, GAIN_M1, GAIN_P1, GAIN_P2,
Q1.15) scale the amplitude before the template is applied. The host computes
each as the ratio of the on-grid peak weight to the phase's peak weight. The
hardware cost is one multiply in the pass's fill cycles, which the engine
does on its idle lane multipliers.

============  =======  =====================  =======  ====================
offset        records  residue, interpolated  records  residue, with gains
============  =======  =====================  =======  ====================
0             1        39                     1        39
0.25          1        320                    1        161
0.375         2        570                    1        472
0.5           2        587                    1        205
============  =======  =====================  =======  ====================

With the gains no offset in steps of 1/16 sample gives a second record. The
worst residue is 4.7% of the amplitude, so PEAK_THRESHOLD must be set above
about 5% of the largest expected pulse. This limit is stated in the
interface document. The model's self-test keeps both cases: the off-grid
check with gains, and a check that the half-sample offset without gains
still gives the false record.
