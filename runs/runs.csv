run,commit,banks,stage,wns_ps,tns_ps,hold_ps,overflow_tracks,drc,cells,instances,cell_area_um2,note
r01_synth_8banks,b26a104,8,synthesis,,,,,,108891,,18740,first full synthesis; bank about 11650 cells each
r02_place_8banks,b26a104,8,placement and repair,0 (-86.5 before repair),0,,10-20,,108891,128707,,ideal clocks at SS; core 336.96 x 224.64 um
r03_synth_6banks,a81028a,6,synthesis,,,,,,81474,,14176,BANKS = 6 chosen from r01
r04_place_6banks,00fef17,6,placement and repair,0 (+40.5 worst; -120.6 before repair),0,not run,254,,81474,98111,17303,ideal clocks at SS; core 291.60 x 194.40 um; channel overflow
