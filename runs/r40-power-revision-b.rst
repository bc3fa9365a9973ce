r40: power of revision B by unit and kind
=========================================

``make power-report`` was run on commit 2638db8 against the build of the
release layout of revision B (the sign-off run and layout of r33, which the
release run r39 rebuilt byte for byte), with ``SIGNOFF_DIR`` and
``LAYOUT_DIR`` naming that build. It reads the sign-off's per-instance
power at flash burst, the final netlist and DEF, and the counts of a probe
bound into the workload run of the testbench, and solves the supply grid at
both powers (Atrium-PUD Specification, section Power by unit and kind).
It took 12 min 50 s without ``-j``, most of it four grid solves of about
2 min each. Excerpt: `r40-power.txt <r40-power.txt>`_.

Findings
--------

* Registers without a clock gate draw 42.83 mW of the 111.48 mW, and the
  clock tree 21.48 mW. 4,624 of 13,906 flops (33.3%) sit behind a gate.
  Ungated banks that change on fewer than 1% of their clock's edges hold
  4,322 flops and draw 19.3 mW.
* An ungated flop draws 4.61 uW on average and a gated one 0.72 uW; over
  the 181 gated banks a gated flop draws 0.20 uW plus 7.43 uW times its
  bank's load share.
* The SRAMs make an access on 23% of the clock edges (SRAM B of a channel:
  2,944 writes and 2,209 reads in 6,772 edges), which the sign-off, taking
  each pin's duty alone, prices as about 5%. Counted jointly they draw
  36.15 mW rather than 20.15 mW, and the chip 127.48 mW rather than
  111.48 mW.
* At the corrected power the static drop is 0.395% (0.494% at 1.25 times
  it, against 2%) and the worst supply wire carries 0.607 of half its DC
  limit at 1.25 times it, against 0.590 as signed off. It is the same
  Metal1 ``VSS`` rail below channel 2's SRAM A. At the sign-off's power the
  project's grid solution gives 4.229 and 4.202 mV against the sign-off's
  4.237 and 4.197 mV, and the same wire.

What follows
------------

The figures size the clock gating of revision C bank by bank (Atrium-PUD
Specification, section Clock gating, Plan): about 34 mW could be saved if
each bank's gate opened only where the bank changes, against 16.8 mW needed
for the goal of 94.7 mW. The SRAM work of revision C is judged on the
access counts of this report and on the corrected power.

Not run: the droop estimate at the corrected power. The probe was run in
the simulator only, not in Verilator, and a bank's load share counts the
edges at which its value changes, which overstates each word of a bank that
is written a word at a time, such as the sample FIFO's words.
