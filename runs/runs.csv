run,commit,stage reached,wns_ns,tns_ns,hold_ns,overflow,drc,cells,cell_area_um2,note
r01,55c93fa,model,,,,,,,,off-grid residue 587 without phase gains; 4.7% with them
r02,ce9f659,rtl bench,,,,,,,,"11 runs pass; passes per window 4.00, link cycles per record 4.000"
r03,ce9f659,rtl mutants,,,,,,,,"23 of 30 caught, bar 26"
r04,d0c5c3d,placement,0.719,0.000,,,,85266,1435727,TEMPLATE_LENGTH 32; ideal clocks
r05,ef8372d,global placement (CI),,,,,,,,planted faults in the CI checks
r06,dec6d38,placement,-0.231,-0.231,,,,81062,1312356,TEMPLATE_LENGTH 16; ideal clocks
r08,d55c2b7,rtl mutants,,,,,,,,"29 of 30 and 19 of 20 caught"
r09,d9bf698,global route,0.749,0.000,0.056,0,,,3007238,func slow setup; hold at fast; area of cells and SRAMs
r10,c307c48,detailed route,0.748,0.000,0.040,0,0,80968,,router DRC markers; hold worst over func and shift
r11,2f7cf92,signoff,0.999,0.000,0.066,0,0,98136,1656805,all sign-off checks pass but record; clock-tree own check fails
r12,2f7cf92,signoff --record,0.999,0.000,0.066,0,0,98136,1656805,SIGNOFF PASS from the command; own clock-tree check fails
r13,9be460c,equivalence,,,,,,,,routed netlist of r11 proved equal to the RTL in 20 s; 3075 of 3075 points
r14,1ed0408,signoff,0.947,0.000,0.072,0,0,98026,1654187,capture mode timed; trunks widened; all checks pass but record (new mode's endpoints)
r15,7d6fecd,signoff (release),0.969,0.000,0.033,0,0,98058,1654423,clean checkout; SIGNOFF PASS and every own check; capture timed; trunks at full width
r16,d063ec8,signoff (no bench),1.037,0.000,0.080,0,0,100174,1682163,spare groups and decap in; input-port hold repaired to 0.2 ns; 22 checks run and passed
r17,18c7997,signoff --record,1.011,0.000,0.081,0,0,100163,1682070,SIGNOFF PASS and every own check; port hold to 0.25 ns; runs/signoff.csv recorded
r18,ec56e59,signoff (release),1.011,0.000,0.081,0,0,100163,1682070,clean checkout; SIGNOFF PASS (31 checks) and every own check; extra DRC rules clean on the release GDS
r19,2a3bcf3,rtl bench,,,,,,,,"cases of FR-1 to FR-3 fail on the 1.1 RTL (resetsweep, mbist, linkreset) and pass with the fixes; 12 runs"
r20,1e8ad75,signoff (change),1.011,0.000,0.081,0,0,100163,1682070,"first layout of the change wrong on channel 0 (nets taken by name); second: 29 checks passed, power and drop failed on the workload run's name"
r21,aa1e5a5,signoff --record (change),1.011,0.000,0.081,0,0,100163,1682070,"SIGNOFF PASS (31 checks) and every own check on the change; 86 nets rerouted, no cell added, removed, moved or resized"
r22,94b3610,make signoff (clean checkout),1.011,0.000,0.081,0,0,100163,1682070,"rehearsal of the release run: base DEF equal to r18, change DEF equal to r21; SIGNOFF PASS with the record check and every own check; extra DRC rules not run"
r23,20a7212,make signoff (release 1.2),1.011,0.000,0.081,0,0,100163,1682070,"clean checkout: base DEF equal to r18, change DEF equal to r21; SIGNOFF PASS (32 checks, lock and record included) and every own check; 86 nets rerouted, no cell added, removed, moved or resized; extra DRC rules clean on its GDS (863 rules); a first attempt was killed out of memory"
r24,9ce1a10,eco-equiv (release 1.2 change),,,,,,,,"the change proved in two steps, 19 s and 7 s, against 114 s in one (no answer within 3,600 s on a slower machine); the change left out: no answer, target fails"
r25,b9e3083,rtl bench,,,,,,,,"switch sweep placed from the clock periods: soft resets (6 rounds) and MBIST starts (5 rounds) each reach offsets 1 to 14, where MBIST missed 6 and 8 (make sweep-offsets); mbist_done restart bound 18 core edges, or 4 after a later rise, where 40 cycles were allowed; twelve runs 602,440 core cycles, 12.4 s (was 619,049, 12.5 s); faults 4 of 4"
r26,dc38e2e,rtl bench,,,,,,,,"a flash counts 2,176 samples after the last counted one, so a record built after any number of newer flashes counts from the latest counted flash at or before its peak; stall case failed on the previous RTL, 12 runs pass (14 s), faults 5 of 5"
r27,903b8c2,droop and rail trace (r23 data),,,,,,,,"Metal1 0.446 on the top VDD rail by the core_clk pad: 85 uA of clock roots fed along the decap-lined rail (0.317 with the decap deleted); it stays. make droop fails on r23: 56 of 64 tiles over 5% of VDD, worst 69.0%"
r28,8a49cef,rtl bench and synthesis,,,,,,81315,,"functional read: FR-5 (halt) and FR-6 (config) cases fail on the previous RTL and pass with their fixes; 12 runs pass (18 s), faults 7 of 7 (134 s), xcheck-rtl pass; crossings 23 of 23 on a DEF of the synthesized netlist, where the three-flop FR-5 fix fails; early sdc, constrained, exceptions pass"
r29,08d9ef7,formal (arbiter wait bound),,,,,,,,"make record-wait proves every offered record taken or cleared within 54 cycles (49 s), least limit 5 (62 s), 4 fails with a legal trace at step 10 (4 s); make record-credit proves the credit rule it needs (56 s); record-count unchanged (13 s); faults 6 of 6 (101 s)"
r30,8569af4,make signoff (revision B prototype),1.111,0.000,0.082,0,0,101852,1699033,"first layout of revision B: 30 checks pass, the record check fails against 1.1's record; ADC window 0.622 ns of hold at slow; SRAM advance 1.386 ns; test trees -0.335 and +0.158 ns at slow, over 0.15; droop estimate fails (58 of 64 tiles)"
r31,8569af4,metal-only trial (REVISION bit 0 to 1),,,,,,,,"strap moved on Via1 and Metal2 alone: 2 of 55 GDS layers changed; routed compare PASS; patched RTL proved equal to the routed netlist in 18 s and 7 s; the unmoved layout not equivalent (61 s); not released, not signed off"
r32,5766cde,eco trim of the test trees (copy of r30),1.111,0.000,0.069,,,,,"adc_clk test root +2 buffers, link_clk -2: test trees +0.124/+0.090 and -0.106/-0.068 ns at slow/fast (r30: -0.335/-0.070, +0.158/+0.042); capture hold +0.069 ns; sign-off parasitics and slack only"
r33,9ecf22b,make signoff (revision B with the trim),1.111,0.000,0.069,0,0,101858,1699077,"30 checks pass, the record check fails against 1.1.1 record; test trees +0.124/+0.090 and -0.106/-0.068 ns; ADC hold 0.622 ns at slow; SRAM input hold 0.164 ns; every own check passes but droop (58 of 64 tiles)"
r34,8c000db,record on r33's layout (signoff --record),1.111,0.000,0.069,0,0,101858,1699077,"SIGNOFF PASS, 30 checks, 18 figures recorded, equal to r33's; droop estimate fails (58 of 64 tiles, worst 69.3%); whole core 17.0%, every fill site decap 11.9%, every row site decap 6.7%: 5% is out of reach in the outline under the method"
r35,4706b1b,metal-only trial on the final database (REVISION bit 0 to 1),,,,,,,,"strap moved on Via1 and Metal2 alone: 2 of 55 GDS layers changed; routed compare PASS; patched RTL proved equal to the routed netlist in 14 s and 8 s; the unmoved layout not equivalent (55 s); not released, not signed off"
r36,a411bd9,"read of engine_lane, carry_buffer, metal_option and the proof harnesses",,,,,,,,"no RTL finding; harnesses sound as documented; record_count_wait_56 fault matched any failure, fixed in eb1f656"
r37,a411bd9,kit extra DRC rules on r33 GDS (--only drc),,,,,0,,,"PASS: 863 rules and density, 0 violations; 987 Pad.fR markers in the kit pad cells noted, not counted; 98 min on 8 threads"
r38,6decfd7,"rehearsal: make signoff SIGNOFF_FLAGS=--release in a clean clone",1.111,0.000,0.069,0,0,101858,1699077,"SIGNOFF PASS with --release, 31 checks, record 20 of 20; netlists and DEF byte-identical to r33, GDS the same layout; own checks pass but droop; make views 2 min; pin map found stale and regenerated; 50.5 min"
r39,29a83dd,"release 1.3: make signoff SIGNOFF_FLAGS=--release in a clean clone",1.111,0.000,0.069,0,0,101858,1699077,"SIGNOFF PASS with --release, 31 checks, record 20 of 20; netlists and DEF byte-identical to r33 and r38, GDS the same layout; every own check passes but droop (58 of 64 tiles, worst 69.3%, listed as supply_droop); extra DRC rules clean on the release GDS (863 rules, 91 min); views 96 s; pin map unchanged; CI 6 passed in 5 min 7 s; 55 min"
r40,2638db8,"power report of the revision B release layout (make power-report)",,,,,,,,"111.476 mW as signed off, 127.483 mW with the SRAMs counted jointly (36.154 mW); registers 42.8 mW ungated, 3.3 mW gated, clock tree 21.5 mW; 33.3% of flops gated; drop 0.395%, density 0.607 at the corrected power; 12.8 min"
r41,d59c83f,"revision C, first layout: make signoff and make power-report",0.914,0.000,0.070,0,0,102614,1740008,"SIGNOFF FAIL: crossings (raw rst_n at 4,555 registers: reset bypass merged into gate enables) and record (revision B figures); clock-tree check fails the adc_clk test tree (+0.253/+0.172 ns); 64.39 mW signed off, 80.84 mW SRAMs joint; 93.4% of flops gated; droop worst 56.0%; layout 9.6 min, sign-off 65 min"
r42,c54037d,"revision C with the measured trim and decap strips: make signoff and make power-report",0.790,0.000,0.054,0,0,103194,1749234,"SIGNOFF FAIL: faults (record wait clean run, reset bypass cell a box in the proof; mended in d5ecdd9) and record (revision B figures); crossings pass; test trees -0.017/+0.104 (adc_clk), -0.062/-0.026 ns (link_clk); 65.44 mW signed off, 81.90 mW SRAMs joint; droop worst 66.3% (tile 1,0); 86 min"
r43,236ce9a,"revision C with the datapath repairs, flash_gate timed and the clear arcs traced: make signoff SIGNOFF_FLAGS=--record",0.582,0.000,0.066,0,0,110929,1815639,"SIGNOFF FAIL, 29 passed, record taken: clocks (adc_clk port skew 0.621 ns on a scan lockup latch reached through the clear arcs; a false path to the latches passed clocks but failed the constrained check's crossing bound and was reverted); own checks pass but droop (worst 29.18% in tile 1,0, whole core 10.22%); 67.15 mW; layout 28 min, sign-off 78 min"
r44,984712b,"revision C with the lockup latches off the crossing paths: make signoff SIGNOFF_FLAGS=--record",0.649,0.000,0.085,0,0,110756,1815920,"SIGNOFF PASS, 30 passed, record taken: adc_clk port skew 0.164 ns, 57 port registers (the stitch ends each segment ahead of a lockup latch on a flop with a tied reset); own checks pass but droop (worst 29.23% in tile 1,0, whole core 10.25%); 67.19 mW; layout 20 min, sign-off 91 min beside the extra DRC rules, own checks 30 min"
r45,3fbfd79,"revision C with the restorer's new first-window acquisition: make layout and make signoff THREADS=8 SIGNOFF_FLAGS=--record",,,,0,0,,,"sign-off command killed by the out-of-memory killer after 2727 s beside the kit's extra DRC rules (21 checks passed until then); own port timing FAIL: link_out_ready hold 0.099 ns at fast in func and mbist (floor 0.1); ECO stage setup +0.219 / hold +0.078 ns on the flow's extraction; layout 21 min"
r46,3ae36ce,"revision C with the restorer's new first-window acquisition and the link inputs held to 0.35 ns in the ECO stage: make signoff THREADS=8 SIGNOFF_FLAGS=--record",0.576,0.000,0.084,0,0,111885,1846972,"SIGNOFF PASS, 30 passed, record taken; own checks pass but droop (worst 26.80% in tile 6,6, whole core 10.38%); link_out_ready hold 0.197 ns; 67.28 mW, 83.74 mW SRAMs joint; mutants 27/30 and 20/20; layout 21 min, sign-off command and own checks 104 min"
r47,8a271cf,"revision C with the restorer's level rule: make layout THREADS=8 and make signoff THREADS=8 SIGNOFF_FLAGS=--record",0.287,0.000,0.078,0,0,113677,1878646,"SIGNOFF PASS, 30 passed, record taken; own checks pass but droop (worst 31.87% in tile 1,0, whole core 10.49%); worst setup path through the restorer's level rule; adc_clk port skew 0.335 ns; 67.12 mW, 83.58 mW SRAMs joint; mutants 27/30 and 20/20; layout 19.5 min, sign-off command and own checks 109 min"
r48,491fe48,revision C with the SRAM fault run's reset test and the planted fault without_mbist_fail_reset: make layout THREADS=8 and make signoff THREADS=8 SIGNOFF_FLAGS=--record,0.287,0.000,0.078,0,0,113677,1878646,"SIGNOFF PASS, 30 passed, record taken, every recorded figure equal to r47's; faults 9 of 9; own checks pass but droop (worst 31.87% in tile 1,0, whole core 10.49%); mutants 27/30 and 20/20; coverage 99.7/98.9; layout 12.5 min, sign-off command 57 min and own checks 12 min"
r49,704f3a7,"revision C with the restorer's settled run and setup repaired to 0.7 ns in the layout: make layout THREADS=8 and make signoff THREADS=8 SIGNOFF_FLAGS=--record",0.669,0.000,0.095,0.000,0,118460,1921194,"SIGNOFF PASS, 30 passed, record taken; own checks pass but droop (worst 47.16% in tile 2,0, whole core 11.09%); worst setup path from channel 3's soft reset to its engine's window clock gate, the restorer's 0.970 ns; global route 22 tracks over on 20 gcell edges; 68.62 mW, 85.07 mW SRAMs joint; mutants 27/30 and 20/20; coverage 99.7/98.9; layout 19 min and ECO rerun 9 min, sign-off command 66 min and own checks 11 min"
r50,3116f8a,"revision C with the settled run mended (4c1d4ec): make layout THREADS=8 and make signoff THREADS=8 SIGNOFF_FLAGS=--record",0.614,0.000,0.037,0.000,0,122191,1970948,"SIGNOFF PASS, 30 passed, record taken; own checks pass but droop (worst 30.81% in tile 1,0, whole core 11.36%); worst setup path from channel 0's soft reset through clear arcs to its shaper's clock gate, below r49's 0.669; the restorer's 1.14 ns; global route 9 tracks over on 9 gcell edges; 68.74 mW; mutants 27/30 and 20/20; coverage 99.7/98.9; layout 19 min, sign-off command 100 min and own checks 11 min"
r51,r50 build,"trial: the ECO stage repairs setup to 0.82 ns on its extraction; make layout THREADS=6 from r50's build in a copy, then signoff run --only slack",0.672,0.000,0.037,,0,,,"slack check alone, 72 of 72 passed; 31 cells resized; not signed off, no own checks, no extra DRC"
