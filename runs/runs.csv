run,date,commit,stage,dests_per_bank,cells,wns_ps,tns_ps,hold_ps,overflow,drc,core_area_um2,note
synth-d64,2026-12-25,b3c45d5,synthesis,64,108308,,,,,,,first full synthesis; 22733 registers
synth-d32,2026-12-25,b3c45d5,synthesis,32,92641,,,,,,,sizing trial; 20132 registers
synth-d16,2026-12-25,b3c45d5,synthesis,16,83855,,,,,,,sizing trial; 18799 registers; chosen
place-d64,2026-12-25,b3c45d5,detailed placement,64,132544,-374.3,-102860,-9.9,,,77663,ideal clocks at SS; worst path ingress read pointer to bank 5 lo write data
