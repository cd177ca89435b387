run,commit,banks,stage,wns_ps,tns_ps,hold_ps,overflow_tracks,drc,cells,instances,cell_area_um2,note
r01_synth_8banks,b26a104,8,synthesis,,,,,,108891,,18740,first full synthesis; bank about 11650 cells each
r02_place_8banks,b26a104,8,placement and repair,0 (-86.5 before repair),0,,10-20,,108891,128707,,ideal clocks at SS; core 336.96 x 224.64 um
r03_synth_6banks,a81028a,6,synthesis,,,,,,81474,,14176,BANKS = 6 chosen from r01
r04_place_6banks,00fef17,6,placement and repair,0 (+40.5 worst; -120.6 before repair),0,not run,254,,81474,98111,17303,ideal clocks at SS; core 291.60 x 194.40 um; channel overflow
r05_first_full_pass,bcb4095,6,routing and whole sign-off,+33.1 (sign-off SS),0,+6.5 (sign-off FF),5509 (above adjusted capacity; none above raw),0,85600,130230,20050,signoff FAIL: clock pin slew 91.3 ps at TT on 36 pins; stale pending row; no record row
r06_signoff_pass,fd42cd5,6,routing and whole sign-off,+34.7 (sign-off SS),0,+6.1 (sign-off FF),5509 (above adjusted capacity; none above raw),0,85600,128748,19954,SIGNOFF PASS; outline frozen
r07_scan_reorder,96bd955,6,routing and whole sign-off,+46.6 (sign-off SS),0,+9.9 (sign-off FF),7622 (above adjusted capacity; none above raw),0,85600,112951,18667,SIGNOFF PASS; scan reorder by clock leaf
r08_congestion,09fea4d,6,routing to GDS (flow's own reports),+47.3 (routed repair; +39.5 at global route),0,+10.1 (routed repair),29 (above adjusted capacity; none above raw),0,85600,112225,,r07 netlist with 50 um bank strips and channel cap; was 7622 tracks
r08_final_netlist,d1ac89d,6,routing to GDS (flow's own reports),+40.0 (routed repair; +30.3 at global route),0,+10.2 (routed repair),24 (above adjusted capacity; none above raw),0,83071,111773,,netlist of the settled event-time rules with 4 um memory keep-out; was 111 tracks at 2 um
r09_signoff_rules,c41d74f,6,routing and whole sign-off,+38.0 (sign-off SS),0,+9.9 (sign-off FF),24 (above adjusted capacity; none above raw),0,83059,111773,18657,SIGNOFF PASS; event-time rules settled; RTL frozen again at 966c187
r10_release,4b89a6b,6,routing and whole sign-off with --release,+38.0 (sign-off SS),0,+9.9 (sign-off FF),24 (above adjusted capacity; none above raw),0,83059,111773,18657,SIGNOFF PASS with --release; release 1.0
r11_hold_H,4b49a43,6,routing to GDS (flow's own reports; sign-off timing +40.2 SS and +8.2 FF),+42.2 (routed repair),0,+8.5 (routed repair),24 (above adjusted capacity),0,83059,108414,18367,release netlist; tree-order scan reorder and unpadded hold repair; hold buffers 6049 (was 9142)
r12_congestion_A2,4b49a43,6,routing to GDS (flow's own reports),+31.6 (routed repair; +25.3 at global route),0,+9.6 (routed repair),106 (above adjusted capacity),0,83059,110887,,release netlist at density 0.65; best of three overflow attempts; not kept
r13_gating_G1,e7f55d4,6,routing to GDS (flow's own reports),+29.9 (routed repair),0,+10.2 (routed repair),,0,82905,116459,19049,first gated netlist on the release flow; hold buffers 12505; memories on far ungated leaves
r13_gating_G7,e75e79f,6,routing to GDS (flow's own reports),+29.0 (routed repair),0,+9.1 (routed repair),30 (above adjusted capacity),0,83142,107688,18336,memory gates on the tree and HB cells for hold repair; hold buffers 4367
r14_record_port_buffers,4266aca,6,routing and whole sign-off with --record,+33.9 (sign-off SS),0,+8.5 (sign-off FF),30 (above adjusted capacity),0,83142,107688,18336,SIGNOFF FAIL on port_buffers (two input buffers taken into a rebuilt cone); power 69.1 mW
r15_record,040df5f,6,routing and whole sign-off with --record,+39.1 (sign-off SS),0,+5.7 (sign-off FF),30 (above adjusted capacity),0,83142,107787,18373,SIGNOFF PASS; release 1.1 flow; power 69.1 mW; hold buffers 4171; runs/signoff.csv
r16_release,8170a26,6,routing and whole sign-off with --release,+39.1 (sign-off SS),0,+5.7 (sign-off FF),30 (above adjusted capacity),0,83142,107787,18373,SIGNOFF PASS with --release and record 17/17; release 1.1; power 69.1 mW
r17_eco,2bb2903,6,ECO on the routed release 1.1 database and whole sign-off of frc_eco1 with --record,+38.8 (sign-off SS),0,+5.7 (sign-off FF),30 (above adjusted capacity; release 1.1 global route),0,83361,107814,18376,SIGNOFF PASS frc_eco1; 27 cells added; 73 nets rerouted; power 69.1 mW; runs/signoff.csv
r18_release,f298ef0,6,make signoff --release (release 1.1 and the ECO),+38.8 (sign-off SS; release 1.1 part +39.1),0,+5.7 (sign-off FF),30 (above adjusted capacity; release 1.1 global route),0,83361,107814,18376,SIGNOFF PASS frc and frc_eco1 with --release and record 17/17 each; 28 of 28 steps in 111 min; release 1.2
r19_spares,34fffbf,6,routing and whole sign-off (release 1.3 with spare islands),+33.8 (sign-off SS),0,+5.2 (sign-off FF),1227 (above adjusted capacity; 442 without islands),0,83361,110275,18520,SIGNOFF FAIL on record alone (wire length 1.373 m against release 1.1's 1.315 m); 41 islands; 984 spare cells; reach 33.0 um; spares 0.53%; power 69.3 mW; hold buffers 4533
r20_record,f3c7491,6,whole sign-off with --record (release 1.3),+33.8 (sign-off SS),0,+5.2 (sign-off FF),1227 (above adjusted capacity),0,83361,110275,18520,SIGNOFF PASS; figures equal r19; runs/signoff.csv; power 69.3 mW; hold buffers 4533; spares 984 cells 0.53%
r21_pins_hold,d9710e7,6,routing and whole sign-off with --record (pins frozen to release 1.2),+29.9 (sign-off SS),0,+2.3 (sign-off FF),2139 (above adjusted capacity),0,83361,109833,18497,SIGNOFF FAIL on goals: hold 2.3 ps into u_bank[0] way 1 wd_in[96]; csv not kept; fixed by a delay cell before memory inputs under 12 ps (789057e); --only slack then +7.7 ps
r22_release,789057e,6,make signoff --release (release 1.3),+29.9 (sign-off SS),0,+7.7 (sign-off FF),2139 (above adjusted capacity),0,83361,109834,18497,SIGNOFF PASS with --release and record 17/17; 18 of 18 steps in 67 min; release 1.3; spares 984 cells 0.53% reach 33.0 um; pins equal to release 1.2; power 69.7 mW; hold buffers 4562
r23_eco,8b110ac,6,ECO on release 1.3 and whole sign-off of frc_eco2 with --record (release 1.4),+29.9 (sign-off SS),0,+7.7 (sign-off FF),2139 (release 1.3's),0,83100,109834,18497,SIGNOFF PASS frc_eco2 29 passed; 21 spares used; 0 cells added/removed/resized/moved; 58 nets rerouted; M6 M7 V5 V6 unchanged; power 69.7 mW; eq-final equivalent; own checks and faults pass on the ECO's layout
r24_release,c0652a6,6,make signoff --release (release 1.4: release 1.3 and the ECO),+29.9 (sign-off SS),0,+7.7 (sign-off FF),2139 (release 1.3's),0,83100,109834,18497,SIGNOFF PASS frc and frc_eco2 with --release and record 17/17 each; 31 of 31 steps in 121 min; ECO 0 cells added/removed/resized/moved; 58 nets rerouted; M6 M7 V5 V6 unchanged; views equal to sign-off; pins equal
r25_split_diagnosis,9fdbc42,6,global placement probes and global route of the folded RTL with release 1.3's flow,+12.6 (router at global route),0,-2.9 (router at global route),1231 (above adjusted capacity),,83112,,,diagnosis: quadratic start heaps all banks in the middle; banks 1 and 2 a strip east; worst bank 71.8% outside its area; release 1.1 60.6% (bank 4)
r26_placement_attempts,8c0981f,6,global route of 11 attempts; the kept one (A10) to GDS,+26.7 (router),0,+9.4 (router),46 (above adjusted capacity),0,83112,108426,18376,start places over each bank's strip with a first pass in regions and density 0.70; worst bank 20.2% outside; wire 1.295 m routed; hold buffers 4240
r27_record,3bb2a8e,6,whole sign-off with --record (release 1.5),+44.3 (sign-off SS),0,+7.6 (sign-off FF),46 (above adjusted capacity),0,83100,107786,18348,SIGNOFF PASS 28 passed; runs/signoff.csv frc rows; power 68.9 mW; wire 1.304 m; core_clk skew 42.4 ps after memory gates left BUFx2 nets (first record at 92abfc4 had 105.6 ps); hold buffers 3426; cells 98796 and 18251 um2 without spares
r28_release,1f08bc9,6,make signoff --release (release 1.5),+44.3 (sign-off SS),0,+7.6 (sign-off FF),46 (above adjusted capacity),0,83100,107786,18348,SIGNOFF PASS with --release and record 17/17; 18 of 18 steps in 94 min; final.def byte for byte r27's; views equal to sign-off and 5 faults caught; pins equal to release 1.2's; worst bank 20.2% outside its area
r29_mends,5713f8b,6,four builds to GDS of the mends (B1 3c96664 to B4 5713f8b),+28.3 (router B4),0,+7.8 (router B4),89 (above adjusted capacity),0,83760,108949,18394,B1 -150.7 ps on the direct mask of the AXI4-Lite readies; B2 wire 1.327 m; B3 reset delay registers in the west start group 1.291 m; B4 horizons frozen through the first-time hold in place of the cap 1.276 m; hold buffers 4240
r30_record,5713f8b,6,whole sign-off with --record (release 1.6),+30.2 (sign-off SS),0,+7.0 (sign-off FF),89 (above adjusted capacity),0,83748,108949,18394,24 passed on the layout; bench coverage mutants gatesim passed 4 of 4 in a --record --only run with release 1.6's bench; power 68.9 mW; wire 1.276 m; cells 99959 and 18297 um2 without spares
r31_release,e15f793,6,make signoff --release (release 1.6),+30.2 (sign-off SS),0,+7.0 (sign-off FF),89 (above adjusted capacity),0,83748,108949,18394,SIGNOFF PASS 29 with --release and record 17/17; 17 of 18 steps in 122 min; final-random-start-fault failed to find the reset behind the new delay registers; mended in 85b0928 and passed alone on the same build; final.def byte for byte r30's; views equal to sign-off and 5 faults caught; pins equal
r32_release,6c16107,6,make signoff --release (release 1.6),+30.2 (sign-off SS),0,+7.0 (sign-off FF),89 (above adjusted capacity),0,83748,108949,18394,SIGNOFF PASS 29 with --release and record 17/17; 18 of 18 steps in 121 min; final.def and final.v byte for byte r31's; views equal to sign-off and 5 faults caught; pins equal
