r13: equivalence of the routed netlist with the RTL
===================================================

The routed netlist of r11 and r12 (``build/layout/atrium.v``, layout of commit
2f7cf92) was proved equal to the RTL by the equivalence checker, with the
synthesis stages of the same netlist as hints. Because the scan enable pad is
a box to the checker, the proof runs on a copy in which the SCE pins of all
13,905 scan flops are tied low and the eight scan tail buffers take their
RTL input (low) again. The job holds ``scan_en`` and ``test_mode`` at 0. The
Makefile target ``equiv-final`` makes the copy and runs the job, and fails
unless the checker exits 0. The copy was written with the line::

   scan tie: SCE of 13905 flops and 8 scan tails tied low

The checker exited 0 with a checked certificate. The claim is sequential:
every power-up state of the netlist acts as some state of the RTL, and from
there the two agree at 3,075 compare points under every input sequence.

=========================================  ======  ======
Compare point                              proved  total
=========================================  ======  ======
Top outputs                                19      19
SRAM input pins (9 macros)                 2,556   2,556
Pad input pins (65 signal pads)            65      65
Clock gate pins (145 gates, CLK GATE SCE)  435     435
=========================================  ======  ======

Registers are matched freely and not compared one by one. A register is judged
through what it reaches at these points, and one that reaches none of them
is not judged. With registers paired by name the run ends without an answer
(exit 2), because the reference holds word registers and 41 RTL register
bits have no partner in the netlist (low product bits of the lane
multipliers among them). The proof took 20.4 s of wall time (40.4 s of CPU,
1.3 GB, 4 threads), and 20.5 s for the whole make target. It took 36.7 s
without the hints.

The sign-off command's RTL comparison on this layout (r12) left 540 of
44,290 points to its 64 random runs of 20,000 cycles. They are 135 registers
in each channel, all present under their RTL names and none merged or moved:
the engine's ``phase_q``, ``weight_now`` and ``gain_bypass``, the divider's
``busy``, ``clamp`` and ``divisor_q[17:4]``, both lanes' ``product`` and
``weight_q``, and ``product_q`` of both shaper sections. Their next states
are wide arithmetic (the phase comparison of four times the slope against
three times the curvature, the multipliers and the divider), which synthesis
builds from its own adder and multiplier structures. ``gain_bypass`` is held
as its complement because it resets to 1, but so are 119 registers that the
command proved. The equivalence job's proof takes in all 540 through the
points that they reach, so no change to synthesis was needed.

A netlist with one gate changed fails the job. Each fault below swaps one
XOR for an XNOR in the cone of a point that the command only sampled:

=======================================  ====  =======  ===================================================
Changed cell, cone                       exit  time     first difference
=======================================  ====  =======  ===================================================
``_133573_``, ch0 ``phase_q``            1     1:36     ``u_core.u_records.u_fifo_ram.u_mem.A_DIN[2]``
``_115094_``, ch1 lane ``product[12]``   1     1:43     ``u_core.u_ch1.u_buffers.u_residual.u_mem.A_DIN[37]``
``_120918_``, ch2 section ``product_q``  1     1:46     ``u_core.u_ch2.u_buffers.u_deconv.u_mem.A_DIN[63]``
=======================================  ====  =======  ===================================================

The checker named the changed cell as a likely cause each time, and through
``make equiv-final FINAL_NETLIST=...`` the first fault stopped make with an
error after 101 s. The routed netlist without the tied copy is not equal
(exit 1 after 71 s): the chain ends reach ``link_out_data[7:0]`` through the
``test_mode`` pad, whose output the checker leaves free.

The proof does not cover scan shift or test mode, which the project's
scan-shift check tests, nor glitches on clocks and resets or the crossings,
since the job has three clocks. The SRAMs and pads are compared at their
pins only. Fill and corner cells (321) and the supply pads (20 on each side)
are dropped, and the 3,349 antenna diodes are let off as cells that only
load a net. The tied copy is not the layout itself. The scan-enable nets are
traced to their pad by the floorplan check, on the placed layout only.

Commands, from the project's root (the second with a netlist that carries
one of the faults)::

   make equiv-final
   make equiv-final FINAL_NETLIST=FAULTY.v EQUIV_FINAL_DIR=build/equiv-fault

In this run the checked-out sources were newer than ``build/synth``, so a
copy of the synthesis outputs was given as ``SYNTH_DIR`` to keep make from
synthesizing again.
