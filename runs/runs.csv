run,date,commit,stage,wns_ps,tns_ps,hold_ps,overflow,drc,cells,area_um2,utilization_pct,note
r01,2026-12-20,e9e5a40+,synthesis,,,,,,45514,6595.5,,RTL before the datapath stage split; TAPS kept at 4
r02,2026-12-20,e9e5a40+,global placement,,,,,,,,,stopped by GPL-0301: slice regions took the rows of all other cells
r03,2026-12-20,e9e5a40+,placement,22.0,0.0,13.7,0.100,,50567,7642.1,55.1,without slice regions; first outline; post-placement repair moved 2060 flops to RVT and SLVT
r04,2026-12-20,e9e5a40+,placement,24.4,0.0,13.1,0.100,,50238,7745.6,55.4,as r03 with the cell bar in every repair; all flops LVT; netlist older than the RTL so the equivalence check failed
r05,2026-12-20,e9e5a40+,synthesis,,,,,,47516,6889.4,,complete RTL with the datapath stage split; decides TAPS and the outline
r06,2026-12-20,e9e5a40+,placement,18.2,0.0,10.1,0.100,,50728,7835.6,55.7,complete RTL (47516 cells synthesized) in the first outline; proved equivalent
r07,2026-12-20,e9e5a40+,placement,21.7,0.0,15.1,0.100,,50801,7824.7,54.9,outline derived from the complete RTL; without slice regions; proved equivalent
r08,2026-12-20,e9e5a40+,placement,26.5,0.0,15.1,0.097,,51727,7911.3,55.2,with the slice regions (3408 flops in 120 regions; none misplaced); floorplan check passed; proved equivalent
r09,2026-12-20,e9e5a40+,placement,27.2,0.0,14.8,0.098,,51743,7896.3,55.1,later RTL (47726 cells synthesized); slice regions; floorplan and slice checks passed; proved equivalent
r10,2026-12-20,e9e5a40+,placement,23.3,0.0,13.5,0.098,,52231,7933.4,55.3,trial: 10% late derate in synthesis only; 546 more cells and 3.9 ps less slack than r09; not adopted
r11,2026-12-20,0c8bd3c+,routing,20.8,0.0,5.6,0,0,55007,8132.9,55.9,first routed layout; chains stitched after global placement; slack and clocks passed at sign-off; scan_en tree slew and two unbuffered scan_out ports failed the electrical check; overflow is global route tracks from here on
r12,2026-12-20,0c8bd3c+,routing,23.4,0.0,5.8,1,0,54532,8089.5,55.8,scan ports buffered; scan_en tree still over the slew limit because its estimates had no wire
r13,2026-12-20,0c8bd3c+,routing,18.8,0.0,8.3,0,0,54547,8089.9,55.8,scan_en tree repaired after the clock tree with fresh estimates; 16 pins still over the slew limit after routing
r14,2026-12-20,0c8bd3c+,routing,19.7,0.0,9.2,0,0,54549,8090.1,55.8,scan_en tree repaired again on global route parasitics; slack electrical and clocks pass at sign-off; final netlist equivalent; shift simulation and slice check pass on the routed layout
r15,2026-12-20,0c8bd3c+,routing,12.2,0.0,8.2,0,0,54407,8101.6,55.8,trial on the placement of r14 with the clock tree leaves aimed at 30 ps; slacks are the flow's own; extracted clock pin slew at TT 48.9 ps instead of 57.9; adopted
r16,2026-12-20,0c8bd3c+,routing,22.9,0.0,8.2,0,0,54407,8101.6,55.8,as r14 with the leaf slew aim of r15; slack electrical and clocks pass at sign-off; final netlist equivalent; shift simulation slice and floorplan checks pass on the routed layout
r17,2026-12-20,2f48e03,signoff,22.9,0.0,8.2,0,0,54407,8101.6,55.8,make signoff from a clean checkout; every sign-off check passed but record (no runs/signoff.csv yet); scan shift clock report SLVT floorplan and slice checks pass
r18,2026-12-20,2f48e03,signoff,22.9,0.0,8.2,0,0,54407,8101.6,55.8,whole sign-off with --record on the build of r17; SIGNOFF PASS; wrote runs/signoff.csv
r19,2026-12-20,ef676eb,signoff,22.9,0.0,8.2,0,0,54407,8101.6,55.8,make signoff from a clean checkout under the locked die area goal (33273 of at most 33274 um2); SIGNOFF PASS with every figure as recorded; own checks pass; worst paths and hold cells in r19.rst
r20,2026-12-20,ea1e92c,signoff,22.9,0.0,8.2,0,0,54407,8101.6,55.8,release 1.0: make signoff with --release and make handoff from a clean checkout; SIGNOFF PASS with nothing open; faults check catches all eight planted faults; own checks model comparison and all twelve simulation runs pass
r21,2026-12-20,1cc6dbf+,eco signoff,23.1,0.0,8.4,0,0,54659,8126.7,55.9,release 1.1 ECO first round: sign-off passes all but record (no row yet); own floorplan check finds the SRAMs PLACED not FIXED (status restored as PLACED after locking); fixed in the ECO script
r22,2026-12-20,1cc6dbf,eco signoff,23.1,0.0,8.4,0,0,54659,8126.7,55.9,release 1.1 ECO: make signoff with --record; SIGNOFF PASS 30 passed; 252 cells added (estimate 135; goal at most 270) and none removed resized or moved; 478 nets rerouted; faults 7 of 7; own checks pass
r23,2026-12-20,b7e019a,eco signoff,,,,,,,,,"release 1.1 release run from a clean checkout: ECO rebuilt byte for byte as r22; frozen check could not read the release 1.0 DEF, which make signoff did not build; stopped; make signoff now builds it"
r24,2026-12-21,d8b7699,eco signoff,23.1,0.0,8.4,0,0,54659,8126.7,55.9,release 1.1: make signoff with --release and make handoff from a clean checkout; SIGNOFF PASS 31 passed with nothing open; record 16 of 16; faults 7 of 7; own checks pass; ECO DEF and netlist equal to r22
r25,2026-12-21,d8b7699,signoff,22.9,0.0,8.2,0,0,54407,8101.6,55.8,release 1.0 signed off again with make signoff-1.0 on the clean build of r24; SIGNOFF PASS 30 passed; record 16 of 16; faults 8 of 8; own checks pass; release 1.0 DEF equal to r20
r26,2026-12-21,51b3add,analysis,,,,,,,,,models' least period 928.7 ps from the SPEF view's parasitics (session 928.6; 918.2 on the sign-off's extraction; flat 917.9); clk arrivals of clock script / SPEF view / sign-off 232.8 / 235.5 / 238.8 ps at SS from via resistance and extraction; no view changed
r27,2026-12-21,0c4d479,eco signoff,23.1,0.0,8.4,0,0,54659,8126.7,55.9,release 1.1 with the verification closure: make signoff with --release and make handoff from a clean checkout; SIGNOFF PASS 31 passed; twelve bench runs with align_lost; gatesim 24 of 24; faults 23 of 23; coverage 98.5/97.2%; mutants 26/30 18/20; ECO DEF and netlist equal to r22
r28,2026-12-21,0c4d479,verification,,,,,,,,,cases of the clipping hold in traffic and of the alignment and reset rules; meet_at_limit and lost_transmit failed on the release 1.1 model and the model was corrected; no RTL change
r29,2026-12-21,0c4d479,signoff,22.9,0.0,8.2,0,0,54407,8101.6,55.8,release 1.0 signed off again with make signoff-1.0 on the clean build of r27; SIGNOFF PASS 30 passed; record 16 of 16; faults 8 of 8; own checks pass; release 1.0 DEF equal to r20
r30,2026-12-21,ff63d12,verification,,,,,,46196,,,release 1.1 folded into the sources; RTL and cases equal to the patched ones; bench 16 of 16; netlist of the folded RTL equal to the ECO reference netlist (byte for byte; proved equivalent); default mutant draw 26/30 18/20; nine more draws with no mutant in the release 1.1 logic
r31,2026-12-21,ff63d12,signoff,19.9,0.0,7.5,0,0,55160,8136.8,,first fresh layout of the folded sources; SIGNOFF FAIL: crossings (rst_n reaches 2565 clk flops through the reset select that synthesis built across the synchronizer's border) and record (excepted endpoints 13748); faults 25 of 25
r32,2026-12-21,c15779f,signoff,19.2,0.0,9.7,0,0,54782,8123.8,55.9,synthesis keeps the reset synchronizer's border; make signoff with --record: SIGNOFF PASS 29 passed; own checks pass; compared with the ECO layout of r27
r33,2026-12-21,57e5cd2,signoff,19.2,0.0,9.7,0,0,54782,8123.8,55.9,make signoff and make handoff from a clean clone: SIGNOFF PASS 30 passed; record 16 of 16; faults 25 of 25; own checks pass; DEF and netlist equal to r32; not a release
r34,2026-12-21,57e5cd2,analysis,,,,,,,,,power of r32 (44.44 mW) by unit and kind; load rates of the ungated register groups and SRAM ports on the workload; release 2.0 candidates toward about 29.1 mW (estimate)
r35,2026-12-21,b1d978d,verification,,,,,,,,,testbench cases for the observable survivors of nine extra mutant draws (seeds 2 3 5-11); every draw passes (seed 6 from 25 to 26 of 30); remaining survivors unobservable; no RTL change
r36,2026-12-21,b74e5d4,signoff,19.2,0.0,9.7,0,0,54782,8123.8,55.9,make signoff and make handoff from a clean clone with the new testbench cases: SIGNOFF PASS 30 passed; gatesim 24 of 24; record 16 of 16; faults 25 of 25; own checks pass; DEF equal to r33; CI 11 of 11
r37,2026-12-21,1500350,verification,,,,,,45182,,,release 2.0 RTL: 28 register clock gates and a gate in each SRAM wrapper; bench 16 of 16; lock-step against 46bc387 12 of 12; coverage 98.5% and 96.8%; mutants 27 of 30 and 19 of 20; eleven gate enables held at 0 fail the bench
r38,2026-12-21,77979b8,placement,,,,,,,,,placed trial of the input head gates: enable slack at SS from tx_tvalid 222.0 ps and rx_tvalid 118.1 ps after the tree; both kept; port buffers put back after global placement (rx_tdata[35] had failed port_buffers)
r39,2026-12-21,030cc05,cts,,,,,,,,,clock tree hooks hang each SRAM gate in place of a leaf buffer; clock report checks the SRAM gates (fault sram_clock_ungated); branch build pilot read path 101.5 and 103.3 ps
r40,2026-12-21,767104d,cts,,,,,,52390,,,scan chains restitched by clock leaf net after the tree; branch build hold cells at global route 3833 to 1254 (scan inputs 2927 to 286)
r41,2026-12-21,74fab85,signoff,27.9,0.0,8.3,0,0,52032,7905.1,55.2,release 2.0 laid out from an empty build: make signoff with --record: SIGNOFF PASS 29 passed; power_mw 29.498 and logic_power_mw 18.401 (goals 31.0 and 19.0); faults 38 of 38; own checks and lock-step pass; hold cells 2144 (407 on scan inputs); pilot read path 85.3 ps
r42,2026-12-21,97ba353,signoff,27.9,0.0,8.3,0,0,52032,7905.1,55.2,release 2.0: make signoff --release and make handoff RUN=r42 from a clean clone: SIGNOFF PASS 30 passed; lock 3 of 3; record 17 of 17; faults 38 of 38; goals met (power_mw 29.498; logic_power_mw 18.401); own checks and lock-step pass; DEF and netlist equal to r41; CI 12 of 12 in 16 min
r43,2026-12-21,99734ac,global route,15.2,,,1,,52301,,65.1,compact trial A: 138.024 x 192.240 core; channel 18.9; density 0.60; datapath fill 51.4%; setup slack estimated from placement; 2227 hold buffers
r43,2026-12-21,99734ac,global route,5.1,,,0,,52190,,69.9,compact trial B: 132.786 x 185.760 core; channel 18.9; density 0.65; datapath fill 56.8%; setup slack estimated from placement; 2183 hold buffers
r43,2026-12-21,99734ac,global route,6.2,,,0,,51882,,78.6,compact trial C: 125.496 x 174.960 core; channel 8.64; density 0.75; datapath fill 70.5% (over 65%); setup slack estimated from placement; 2093 hold buffers
r43,2026-12-21,99734ac,global route,9.9,,,0,,51685,,75.2,compact trial D: 127.818 x 179.280 core; channel 18.9; density 0.70; datapath fill 65.0% (over 65%); setup slack estimated from placement; 2069 hold buffers
r43,2026-12-21,99734ac,global route,14.4,,,0,,51695,,70.0,compact trial E: 132.786 x 185.760 core; channel 14.04; density 0.65; datapath fill 57.0%; routed: setup 17.2 ps in the flow; partial sign-off missed a port buffer and shift setup by 11.2 ps; setup slack estimated from placement; 2093 hold buffers
r43,2026-12-21,99734ac,global route,18.6,,,1,,51647,,75.3,compact trial F: 127.818 x 179.280 core; channel 14.04; density 0.70; datapath fill 64.2%; routed: setup 14.7 ps in the flow; chosen; setup slack estimated from placement; 2047 hold buffers
r43,2026-12-21,99734ac,global route,-4.5,,,2,,52071,,70.1,compact trial G: 132.786 x 185.760 core; channel 10.8; density 0.65; datapath fill 56.2%; congestion at the inner pilot SRAM; setup slack estimated from placement; 2168 hold buffers
r44,2026-12-21,a85c006,signoff,22.6,0.0,9.5,1,0,51647,7849.4,76.1,compact derivative (die 24260.5 um2) from an empty build folder: make signoff-layout OUTLINE=compact with --record: SIGNOFF PASS 29 passed; die_area_um2 24260.5; power_mw 29.150 and logic_power_mw 18.057 (goals 28280; 31.0; 19.0); faults 8 of 8; own checks pass; hold cells 2047 (383 on scan inputs); pilot read path 101.3 ps
r45,2026-12-21,72181ee,signoff,22.6,0.0,9.5,1,0,51647,7849.4,76.1,release 2.1: make signoff --release and make handoff RUN=r45 from a clean clone: both layouts SIGNOFF PASS 30 passed (default lock 3 of 3; faults 38 of 38; compact lock 2 of 2; faults 8 of 8; record 17 of 17 each); own checks and RTL checks pass; default DEF and netlist equal to r41; compact equal to r44; 4116 s; figures of the compact derivative
r46,2026-12-21,370d97e,global route,-16.9,-152.0,,0,,53638,,55.6,1.2 GHz grade trial: release 2.1 RTL at 833 ps in the default outline; 20 failing clk endpoints (15 output sums; 5 MAC accumulators); none from fft_tready or on the pilot read; setup estimated from placement; 2015 hold buffers
r46,2026-12-21,370d97e,signoff,14.2,0.0,9.9,0,0,53638,,55.7,1.2 GHz grade trial routed: signoff --only slack electrical clocks: 42 of 42; 13 of 13; 16 of 16; flow setup +6.8 ps; SLVT 14.9%
r47,2026-12-21,645df89,global route,4.3,0.0,,0,,53977,,55.1,release 3.0 RTL (two-entry output buffer) at 833 ps: output head 1 endpoint under 50 ps (r46: 100); default +10.9 ps and compact +11.9 ps at 941 ps; compact datapath fill 63.9%
r47,2026-12-21,645df89,signoff,18.6,0.0,8.0,0,0,53977,8110.5,55.8,1.2 GHz grade first sign-off: port_buffers failed (rx_tvalid) and logic_power_mw 21.541 over 21.5; faults 8 of 8
r47,2026-12-21,297f380,signoff,19.9,0.0,7.9,0,0,53990,8113.9,55.8,grade with port buffers put back after each repair: electrical 13 of 13; power_mw 32.889 (logic 21.73); signoff --only electrical slack power
r47,2026-12-21,297f380+,signoff,18.2,0.0,7.9,0,0,52684,7998.2,55.5,grade synthesized at high effort: power_mw 32.005 (logic 20.84); chosen (8c76f0a)
r47,2026-12-21,297f380+,signoff,29.8,0.0,9.4,0,0,55163,8251.0,56.3,grade synthesized with a power weight of 1: power_mw 32.125 (logic 20.96); not chosen
r48,2026-12-21,645df89,signoff,25.4,0.0,8.3,0,0,52391,7936.5,55.3,release 3.0 default with --record: SIGNOFF PASS 29 passed; faults 41 of 41; power_mw 29.583; logic 18.485
r48,2026-12-21,645df89,signoff,22.6,0.0,7.4,0,0,52205,7894.5,76.3,release 3.0 compact derivative with --record: SIGNOFF PASS 29 passed; faults 8 of 8; power_mw 29.302; logic 18.209; die 24260.5 um2
r48,2026-12-21,8c76f0a,signoff,18.2,0.0,7.9,0,0,52684,7998.2,55.5,release 3.0 1.2 GHz grade with --record: SIGNOFF OPEN 25 passed (bench; coverage; mutants; gatesim open on the locked bench's ahb run at 833 ps); faults 8 of 8; power_mw 32.005; logic 20.844
r49,2026-12-22,7779a07,signoff,18.2,0.0,7.9,0,0,52684,7998.2,55.5,release 3.0: make signoff --release and make handoff RUN=r49 from a clean clone: default and compact SIGNOFF PASS 30 passed (faults 41 of 41; 8 of 8; record 17 of 17 each); grade SIGNOFF FAIL 26 passed on the four pending items of the locked bench's ahb run at 833 ps alone (faults 8 of 8; goals 6 of 6; record 17 of 17); own checks and RTL checks pass; DEFs and netlists equal to r48; 6377 s; three hand-offs
r50,2026-12-22,4e61c3d,simulation,,,,,,,,,testbench with the clip-race calibration at any clock ratio: ahb run passes at 941; 900 and 833 ps with hclk 2.5 ns and at exact 2; 3 and 4 to 1 with its six races as aimed; all twelve runs pass there; fails at 5 to 1; status_clip_clear_wins caught at 833 ps by its race; entry1 reset mutant fails reset_clk; coverage 98.5%/97.2% and mutants 27 of 30 and 19 of 20 at 941 and 833 ps
r51,2026-12-22,0bc8c11,analysis,,,,,,,,,power report of release 3.0 against release 2.0 (r41) and of the 1.2 GHz grade against the default from the r49 sign-offs: default 29.583 mW (+0.084; output buffer -0.007 against head and spare); grade +2.422 mW of which 2.432 at the clk rate or 2.048 at the run pace; SLVT leakage +0.041; repair buffers +0.080 to +0.119 beyond the clock; recovery after global route on the grade changed no cell with the slow corner alone or both (STA-0103 with both); no layout built
r52,2026-12-22,471a6de,global route,-4.5,-4.5,,0,,52317,,56.0,1.2 GHz grade synthesized with its ports timed from the registers' clock (SYNTH_CLOCK_LATENCY=153): 1 failing clk endpoint against 35 of the present grade (worst -24.2 ps); synthesis estimate of the datapath +3.5 ps (present -67.9 ps); 1958 hold buffers (2316); SLVT 14.4% (18.9%); hold at FF +5.1 ps on one endpoint; setup estimated from placement; not routed
r53,2026-12-22,0f4f4f8,signoff,14.1,0.0,8.8,0,0,52317,8019.9,55.9,1.2 GHz grade synthesized with its ports timed from the registers' clock; routed and signed off with --record: SIGNOFF PASS 29 passed; power_mw 32.306; logic 21.146 (r48: +18.2 ps; 20.844 mW); not adopted (e81624d); the record of r48 stays
r54,2026-12-22,57452b1,signoff,18.2,0.0,7.9,0,0,52684,7998.2,55.5,release 3.1: make signoff --release and make handoff RUN=r54 from a clean clone: default; compact and 1.2 GHz grade SIGNOFF PASS 30 passed each (faults 42 of 42; 8 of 8; 8 of 8; record 17 of 17 each); grade's bench; coverage; mutants and gatesim pass at 833 ps; own checks and RTL checks pass; DEFs and netlists equal to r48 and r49; 5196 s; three hand-offs PASS; CI 22 of 22 in 15 min 27 s
r55,2026-12-22,989973b,simulation,,,,,,,,,release 3.2 RTL (eco/rtl.patch of ef86d3d) against release 3.1 in lock-step under the unpatched testbench: make eco-lockstep 12 of 12 runs pass; 1799616 clk and 677349 hclk edges on 11 ports of 178 bits; 8 accesses of the ahb run by the rule of the monitor switched off (read and write of 0x030; CTRL and IRQ_EN set; read back and cleared); 22 hclk edges of the handshake and 164 of hrdata by the rule; planted changes fail it; OKAY at 0x038 and ERRPOW_COUNT unseen
r56,2026-12-22,a9f4a6b,signoff,25.7,0.0,8.2,0,,53085,8035.9,,release 3.2 ECO stage on the three release 3.1 layouts (rebuilt equal to r48): 700/803/721 cells added; 874/999/891 nets routed again; all three equivalent to the patched RTL; partial sign-off of the default ECO: 22 passed; frozen with 0 cells moved; power 29.805 mW; logic 18.707 mW; first build failed frozen (8 old cells shifted) and slew (62 scan_en pins) and was fixed; bench; coverage; mutants; gatesim; DRC and faults not run
r57,2026-12-22,dd3f86f,simulation,,,,,,,,,release 3.2 testbench patch (65 new case phases; changed ahb and workload lines): make eco-bench 16 of 16 in 30 s; patched runs 12 of 12 in Verilator and the simulator at 941; 900 and 833 ps with hclk 2.5 ns and at exact 2; 3 and 4 to 1; 5 to 1 fails reset_clk and ahb on release 3.1 cases; faults 38 of 38 caught (22 min); six unobservable places not planted; make eco-sim reads the release 3.1 cases and fails ahb
r58,2026-12-22,048ff53,signoff,25.7,0.0,8.4,0,0,53095,8036.1,55.9,whole sign-off of the three release 3.2 ECOs with --record in clean clones: SIGNOFF PASS with 30 passed each; faults 46/8/46; power 29.809/29.557/32.262 mW; logic 18.711/18.464/21.101 mW; cells added 704/801/726 with no old cell moved (the resizer had shifted them; old cells now locked through repair); own checks pass; first round at dd3f86f failed power and IR (workload run name); faults (saturation case left out of the copies) and record
r59,2026-12-23,52badbb,signoff,17.8,0.0,7.9,0,0,53410,,55.8,release run of release 3.2: make signoff --release in a clean clone with empty build and HOME: 7015 s; SIGNOFF PASS for the three release 3.1 layouts (30 passed) and the default and compact ECOs (31 passed); the grade ECO failed faults 17 of 46 on a full disk and gave SIGNOFF PASS 31 passed on a second start in the same clone (1753 s); own and RTL checks pass; release 3.1 DEFs equal r48; three hand-off manifests PASS
r60,2026-12-23,4f50258,signoff,25.5,0.0,8.2,0,,53124,,,release 3.3: coef_clear_taken keeps a clear request taken at the shadow-load edge (39042ab); the alignment run's clear race at offsets +1 to -3 fails only at -1 on the release 3.2 RTL and passes with the fix (eco-sim 12/12; bench 16/16 at 941 and 833 ps); planted fault clear_taken_dropped; eco-lockstep 12/12; ECO stage on the three release 3.1 layouts (rebuilt equal to r48): 124 new registers; 733/819/708 cells added; no old cell moved; all equivalent; slack and electrical +25.5/+22.5/+17.3 ps setup
r61,2026-12-23,c6e308a,signoff,25.5,0.0,8.2,0,0,53124,8040.7,55.6,whole sign-off of the three release 3.3 ECOs with --record in clean clones: compact SIGNOFF PASS 30 passed; default and grade FAIL on frozen and goals alone (base final DEF not built by make eco-signoff-layout; fixed in c6e308a) and frozen 6/6 after make final; faults 47/8/47; power 29.812/29.568/32.259 mW; logic 18.715/18.475/21.098 mW; own checks pass
r62,2026-12-23,d0280ce,signoff,17.3,0.0,8.2,0,0,53392,,55.8,release run of release 3.3: make signoff --release in a clean clone with empty build and HOME: 6615 s; SIGNOFF PASS for the three ECOs (31 passed) and the compact and grade layouts of release 3.1 (30 passed); the default layout's sign-off was killed for lack of memory (a CI run beside it) and gave SIGNOFF PASS 30 passed on a second start in the same clone; own and RTL checks pass; release 3.1 DEFs equal r48; three hand-off manifests PASS
