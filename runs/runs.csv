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
