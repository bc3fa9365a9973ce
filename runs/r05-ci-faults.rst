r05: planted faults in the CI checks
====================================

Each check that the CI's global placement stage adds (flow/global_place.tcl)
was run once on a bad input and seen to fail. The bad inputs were copies of
the constraints with one edit, and copies of 2_pdn.odb changed by a short
odb script, one fault on u_core.u_ch1.u_buffers.u_deconv.u_mem each.

==============================  ==================================================================
fault                           failing lines
==============================  ==================================================================
typo in a pin name (SDC)        ``FAULT constraints: [WARNING STA-0363] pin 'u_core.*.mtea*/D' not found.``
output bound removed (SDC)      ``FAULT unconstrained endpoint mbist_done``
synchronizer bound removed      ``FAULT unconstrained endpoint u_core.u_timebase.u_flash_sync.meta$_DFF_PP0_/D``
SRAM moved over another         ``FAULT macros: u_core.u_ch0.u_buffers.u_deconv.u_mem overlaps ...``, DPL-0033
SRAM 0.1 um off the grid        ``FAULT macros: ... at (440260, 442260) is off the site grid``
SRAM outside the core           ``FAULT macros: ... reaches outside the core``
SRAM turned R90                 ``FAULT macros: ... is turned R90; its supply pins must run upright under the straps``
VDD! pin disconnected           ``FAULT supplies: .../VDD! (POWER) is on no supply net of its kind``
grid cut under an SRAM          ``[ERROR PSM-0069] Check connectivity failed on VDD.``
==============================  ==================================================================

A first grid fault that removed only the six Metal5 straps over the SRAM
passed, because the stacked vias still joined its pins to the TopMetal1
straps; the fault that also removed the vias failed as it should.

The equivalence step failed at first (44 registers without a partner, at
the SRAM's A_BIST_EN) because the checker takes the scan_en pad as a box,
so holding the scan_en port low did not reach the scan flops. The proof now
runs on a copy of the placed netlist with the scan enable and scan data
pins tied low; check_floorplan.py traces the real scan-enable nets to their
pad. The early sign-off step failed while the sign-off configuration named
the platform's technology LEF, which lacks the grid's TopMetal via rules
(ODB-0421); it reads the kit's LEF now.

The floorplan check (flow/check_floorplan.py) failed on a DEF with one SRAM
flipped, one with two north pads swapped, one with a non-scan flop and a
settings file with TopMetal1 as the top signal layer.
