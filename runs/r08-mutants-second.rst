r08: mutant run after the new tests and the collar fix
======================================================

Run on the tree that became commit d55c2b7 (collar fix 33c5fee, template
length 16, the tests of r03), ``--only lock,design,bench,coverage,mutants``
with 8 jobs, 225 s.

::

   PASS  bench        16 of 16 items passed, 18 s
   PASS  coverage     3 of 3 items passed, 21 s
   PASS  mutants      2 of 2 items passed, 224 s
         note: survivor 9 (all): rtl/mbist_collar.sv:34: u_core.u_ch0.u_buffers.u_deconv_bist.valid_bus inverted
         note: survivor 110 (control): rtl/subtraction_engine.sv:298: bit 0 of 'in_engine - 2'd1' stuck at 0

============================  =========  =========
figure                        r03        r08
============================  =========  =========
caught, all modules           23 of 30   29 of 30
caught, control logic         18 of 20   19 of 20
lines / branches covered      over 90%   99.5% / 98.7%
============================  =========  =========

The stuck BIST clock of a channel SRAM (survivor 17 of r03) is caught once
the channel collars leave the soft reset: before the fix the channel SRAMs
saw no BIST operation at all (design review IR-1). Survivor 9 cannot be
seen at the pins with fault-free SRAM models and is listed in the design
review. Survivor 110 is in the engine's count of records found but not yet
taken by the record path (0 to 3). The mutated decrement differs only when
the count is 2 or 3, and the count enters nothing but the credit check, so
the mutant shows only when two records wait inside the engine while the
channel's credit is within a few records of 128. The stall run reaches the
credit limit, but not in that state.
