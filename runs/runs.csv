run,date,commit,stage,dests_per_bank,cells,wns_ps,tns_ps,hold_ps,overflow,drc,core_area_um2,note
synth-d64,2026-12-25,b3c45d5,synthesis,64,108308,,,,,,,first full synthesis; 22733 registers
synth-d32,2026-12-25,b3c45d5,synthesis,32,92641,,,,,,,sizing trial; 20132 registers
synth-d16,2026-12-25,b3c45d5,synthesis,16,83855,,,,,,,sizing trial; 18799 registers; chosen
place-d64,2026-12-25,b3c45d5,detailed placement,64,132544,-374.3,-102860,-9.9,,,77663,ideal clocks at SS; worst path ingress read pointer to bank 5 lo write data
place-d16-base,2026-12-25,3ff1eb2,detailed placement,16,105487,-284.5,-38358,-9.0,,,71330,ideal clocks at SS; ingress write queue to bank write data through nine buffers
place-d16-regions,2026-12-25,01b6201~,detailed placement,16,114597,-708.7,-20124,-9.0,,,72059,registers placed in data-flow regions; sequencer credit adder pulled into the rail band
place-d16-repair,2026-12-25,50c7b33,detailed placement,16,107228,-46.5,-46.5,-8.8,,,72059,setup repair at placement; one endpoint fails (bank 3 lo write data); SLVT 8.9%
place-d16-margin,2026-12-25,ae35d71,detailed placement,16,107203,-3.4,-5.6,-9.6,,,71327,setup repair with 15 ps margin; two endpoints in the register block's status select; SLVT 10.2%
route-d16-first,2026-12-25,ae35d71,detailed route,16,113730,4.7,0,20.5,0,360,71327,first routed run; 9829 hold buffers; 360 router violations at rail 3 and 5 register-file pins and M8/M9; FF setup +191 hold +6.9
route-d16-clean,2026-12-25,b6ec2d8,detailed route,16,114528,22.9,0,10.8,0,0,71327,port buffers; shift hold repaired; chains reordered by clock leaf; 8585 hold cells; FF hold +4.0; crossbar band M4 68% at global route
route-d16-porthold,2026-12-25,8e41923,detailed route,16,114054,7.9,0,13.3,0,0,71327,constraints re-read after parasitics; port hold pass with 15 ps margin (125 cells); FF hold +7.9; flow figures only
place-d16-ports,2026-12-25,c28f4a2,detailed placement,16,,-72.5,-145.5,-9.5,,,71327,port buffers at placement; worst path a rebalancer hold-up counter's carry chain into weak drivers
place-d16-tworound,2026-12-25,f0eb2c8,detailed placement,16,,35.3,0,17.8,,,71327,second setup repair round after legalization
route-d16-rebuild,2026-12-25,d14c77e,detailed route,16,114049,19.2,0,3.6,0,0,71327,layout rebuilt from the current flow; 1720 gcell edges over the adjusted capacity and none over the physical one; the chain reorder had moved a shared inverter in rail 0
signoff-second,2026-12-25,d14c77e,sign-off (stopped),16,114049,,,,,,71327,whole run on route-d16-rebuild stopped after 75 minutes; equivalence found entry_q[2][14] of rail 0 changed; IR 6.54% on VDD
route-d16-tailfix,2026-12-25,265235b,detailed route,16,113614,13.0,0,5.7,0,0,71327,scan chains keep their last flop; routed netlist proved equal to the RTL in 71 s; crossbar band M4 69.1%
cts-gates-trial,2026-12-25,d14c77e+,detailed route,16,,23.4,0,8.3,0,3,71327,unit gates one buffer below the root with the balance moved below them; 17 of 40 SRAM leads in window; 3 router violations; not landed
grid-trial,2026-12-25,85df90f+,detailed route,16,114748,-1.9,-1.9,6.9,0,0,71327,denser grid; sign-off IR 2.30% VDD and 1.71% VSS (power ir grid routing only); not landed
signoff-third,2026-12-25,85df90f,sign-off,16,113614,20.7,0,5.4,0,0,71327,whole run on route-d16-tailfix: SIGNOFF OPEN with 27 checks passed and IR open (6.54% VDD 5.03% VSS); 108.7 minutes on eight cores
check-route,2026-12-25,9c62364,test command,16,113614,13.0,0,5.7,0,0,71327,fresh clone through detailed routing and routed equivalence: 12 passed 0 failed in 29.9 minutes at four threads
route-d16-porthold-rebuild,2026-12-25,8e41923,detailed route,16,114054,7.9,0,13.3,,0,71327,rebuild of route-d16-porthold to GDS with its recorded figures; full-size GDS (173.6 MB) and SPEF (226.1 MB); the short files did not reproduce
tree-trial-1,2026-12-25,3797f70+,detailed route,16,113043,17.0,0,6.8,0,0,71327,denser grid and unit gates one buffer below the root; sign-off drc passes; sign-off slack fails on rail 0 (-25.9 setup -26.7 hold) because chain nets shared their cells' names; flow figures
tree-trial-2,2026-12-25,4e0ec50,detailed route,16,113023,21.5,0,7.1,0,0,71327,units balanced to the ingress arrival; SRAM lead pass; sign-off slack electrical gatesim and power pass; IR 2.67% on VDD; 6861 hold cells; 20 of 40 SRAM leads in window
eco1-flow,2026-12-25,97702bd+,detailed route,16,114162,-225.4,-17858.9,5.7,,1906,71327,first ECO from the routed base: 160 registers changed; 1712 cells added and 16 moved against 1195 allowed; 20 spares; proof of the patched layout inconclusive at the 600 s budget; not landed
eco2-flow,2026-12-26,09658db,detailed route,16,113374,-6.8,-10.7,6.6,,0,71327,second ECO from the routed base: 101 registers changed and 8 new flags; 1174 cells added and 19 moved against 1189 allowed; 25 spares; proof of the routed netlist inconclusive at 1200 s; the sequencer gate enable was left unchanged
eco2-spares,2026-12-26,09658db+,detailed route,16,113291,-33.3,-336.9,6.9,,0,71327,used spares keep their sites; 1091 cells added and 17 moved; repair took another course; scan shift 16 of 16; frozen fails on clock tree and placement; proof inconclusive at 1800 s; sequencer gate enable unchanged, so an idle MOVED clear is lost
signoff-clean,2026-12-26,a9a6fec,sign-off,16,113023,21.5,0,7.1,0,0,71327,make signoff in a fresh clone: SIGNOFF FAIL with 26 checks passed and clocks failed (never-gated port registers 59 ps before the mean at SS against 40); IR 2.67% and 1.81%; every own check and bad case passed; 168 minutes
tree-trial-3,2026-12-26,1f9b864+,detailed route,16,113531,4.6,0,7.5,0,0,71327,never-gated tree brought to the units' arrival by one BUFx12f link at its top; never-gated rail registers within 18.6 ps of the mean at SS and 17.6 at FF (61.2 and 32.0 in tree-trial-2) by the flow's measure; flow figures only
check-tree3,2026-12-26,afb3ca9,test command,16,113531,4.6,0,7.5,0,0,71327,fresh clone through detailed routing and routed equivalence with the never-gated chain: 14 passed 0 failed in 41.3 minutes at four threads; layout equal to tree-trial-3
eco1-written,2026-12-26,55368e9,detailed route,16,113559,4.9,0,7.5,,0,71327,header-credit ECO as written edits on the base of the clean run at bfa7e3e: 28 cells added and 4 spares resized (32 of 1135); changed endpoints +38.6 ps; proved equal to the patched RTL in 46 s; frozen passes; scan shift 16 of 16
eco2-written,2026-12-26,5a970f9,detailed route,16,113719,1.9,0,7.5,,0,71327,moved-flags ECO as written edits on the same base: 188 cells added and none moved (188 of 1135); changed endpoints +1.9 ps; proved equal to the patched RTL in 49 s; scan shift 16 of 16
signoff-clean2,2026-12-26,bfa7e3e,sign-off,16,113531,8.1,0,7.4,0,0,71327,make signoff in a fresh clone: SIGNOFF FAIL for one item alone (the pending row for port skew matched nothing: port registers within 26.3 ps of the mean at SS against 40); every other item of 28 checks passed; IR 2.65% and 1.81%; own checks and bad cases passed; sign-off command 118 minutes on eight cores
check-eco,2026-12-26,21528ab,test command,16,113531,4.6,0,7.5,0,0,71327,.ci/run in a fresh clone with an empty HOME: 14 passed 0 failed in 39.7 minutes at four threads; the layout equals that of signoff-clean2
signoff-rerun,2026-12-26,f51684a,sign-off,16,113531,8.1,0,7.4,0,0,71327,the sign-off command alone on the layout of signoff-clean2 (identical DEF GDS and netlist) after the stale port-skew row was dropped: SIGNOFF PASS with 28 checks passed; 122 minutes on six cores
check-release-prep,2026-12-26,6cf3a9b,test command,16,113531,4.6,0,7.5,0,0,71327,.ci/run in a fresh clone with an empty HOME at the commit that records SIGNOFF PASS: 14 passed 0 failed at four threads; layout equal to signoff-clean2
power-eco,2026-12-26,5ba09f4,power,16,,,,,,,,idle power ratio of each ECO from its own bench's workload on its routed netlist with slow-corner parasitics (make power-ratio-eco1 and power-ratio-eco2 on the layouts of eco1-written and eco2-written): eco1 2.204 mW idle over 49.200 mW full load and eco2 2.216 mW over 49.000 mW; 4.5% each against 15%
check-power-eco,2026-12-26,40e3f6a,test command,16,113531,4.6,0,7.5,0,0,71327,.ci/run in a fresh clone with only PATH in the environment and an empty HOME after the ECO power and resumable sign-off changes: 14 passed 0 failed in 49.0 minutes at four threads beside a whole sign-off; layout equal to signoff-clean2
signoff-clean3,2026-12-26,f69344c,sign-off,16,113531,8.1,0,7.4,0,0,71327,make signoff in a fresh clone with build/ linked empty: SIGNOFF PASS with 28 checks passed; every own check and bad case passed (20 of 20 base steps); final DEF and synthesis netlist equal to signoff-clean2; IR 2.65% and 1.81%; sign-off command 122 minutes on eight cores; the script then went on to the first ECO
check-new-host,2026-12-26,c04e504,test command,16,113531,4.6,0,7.5,0,0,71327,.ci/run in a fresh clone with only PATH in the environment and an empty HOME on a newly set-up host: 14 passed 0 failed in 32.2 minutes at four threads beside the first ECO's whole sign-off
signoff-eco1,2026-12-26,c04e504,sign-off,16,113559,8.7,0,7.4,0,0,71327,whole sign-off of the first ECO (signoff run --record on eight cores) on the base rebuilt on a newly set-up host (final DEF equal in cell count and flow figures to signoff-clean3): SIGNOFF PASS with 29 checks passed; frozen 28 added 5 resized 4 moved; eco_cells 32 of 1135; IR 2.69% and 1.82%; 84 minutes
signoff-eco2,2026-12-26,c04e504,sign-off,16,113719,0.9,0,7.4,0,0,71327,whole sign-off of the second ECO (signoff run --record on eight cores) on the same base as signoff-eco1: SIGNOFF PASS with 29 checks passed; frozen 192 added 4 removed none moved; eco_cells 192 of 1135; IR 2.66% and 1.81%; mutants 26 of 30 (18 of 20 control) with a new survivor in the stored error bit of rail 4; 81 minutes
mutants-ledger,2026-12-26,cf8a77f,mutants,16,,,,,,,signoff run --only bench,mutants on each revision after the core-reset run compares every ledger entry: base 27 of 30 (17 of 20 control); eco1 27 (17); eco2 27 (18); mutant 29 (stored error bit of rail 4) caught by core_reset in all three; every bench run passed
check-ledger,2026-12-26,cf8a77f,test command,16,113531,4.6,0,7.5,0,0,71327,.ci/run in a fresh clone with only PATH in the environment and an empty HOME after the core-reset run compares every ledger entry: 14 passed 0 failed in 29.4 minutes at four threads beside the first ECO's mutants and a base release trial
release-trial-base,2026-12-26,2f2d003,sign-off,16,113531,8.1,0,7.4,0,0,71327,signoff run --release on the base configuration (eight cores) on the base rebuilt on the new host at c04e504 with the bench of cf8a77f; a trial of the release bars and not the release run: SIGNOFF PASS with 29 checks passed and record 21 of 21 within 2% of runs/signoff.csv; 82 minutes
release-1.0-base,2026-12-27,8398119,sign-off,16,113531,8.1,0,7.4,0,0,71327,release 1.0: make signoff in a fresh clone with build/ linked empty at SIGNOFF_RELEASE=1 on eight cores; base signoff run --release SIGNOFF PASS with 29 checks passed and lock and record 21 of 21; final DEF and netlist equal to signoff-clean3's; own checks and bad cases passed; 87 minutes
release-1.0-eco1,2026-12-27,8398119,sign-off,16,113559,8.7,0,7.4,0,0,71327,release 1.0 as release-1.0-base: eco1 signoff run --release SIGNOFF PASS with 30 checks passed and record 22 of 22; frozen 28 added 5 resized 4 moved; eco_cells 32 of 1135; equivalence EQUIVALENT; scan shift 16 of 16; idle ratio 4.5%; 81 minutes
release-1.0-eco2,2026-12-27,8398119,sign-off,16,113719,0.9,0,7.4,0,0,71327,release 1.0 as release-1.0-base: eco2 signoff run --release SIGNOFF PASS with 30 checks passed and record 22 of 22; frozen 192 added 4 removed none moved; eco_cells 192 of 1135; mutants 27 of 30 (18 of 20 control); idle ratio 4.5%; build made ahead by a second make in the same clone; 78 minutes; make signoff ended 31 passed 0 failed after 5 h 9 min
check-release,2026-12-27,25a7f85,test command,16,113531,4.6,0,7.5,0,0,71327,.ci/run in a fresh clone with only PATH in the environment and an empty HOME after the release record: 14 passed 0 failed in 25 minutes at four threads
route-reset-edges,2026-12-27,a323715,detailed route,16,112151,15.3,0,7.1,0,0,71327,layout rebuilt from synthesis after the ready-port repair (host_tready and ahb_hreadyout closed at the first in-reset edge and host_tready up in RUN without host_tvalid); flow figures at four threads and six for routing; 145 unread inputs; the signed-off functional SDC written for hand-off
eco-reset-edges,2026-12-27,1c218c0,detailed route,16,112336,17.8,0,7.1,,0,71327,both ECOs on route-reset-edges: eco1 29 added and 4 moved (33 of 1121) at +15.4 ps; eco2 first -160.7 ps at SS (added loads on long QN nets and on the reset synchronizer) and after the edit-script fixes 185 of 1121 at +17.8 ps; both proved equal to their patched RTL; the ECO chain trace through clock inverters gives 16 of 16 chains in the scan shift check
signoff-trial-reset-edges,2026-12-27,45f2d77,sign-off (stopped),16,112151,,,,,,71327,signoff run --record on the base of route-reset-edges at eight cores; stopped after 36 minutes when the whole run began with 25 checks passed and none failed (clocks sdc constrained exceptions goals and record not reached)
signoff-reset-edges-base,2026-12-27,1c218c0,sign-off,16,112151,19.9,0,6.0,0,0,71327,make signoff in a fresh clone started at 45f2d77 (SIGNOFF_RECORD=1 on ten cores); its first base sign-off was killed by the out-of-memory killer and the base ran again when make signoff was restarted in the same clone at 1c218c0: SIGNOFF PASS with 28 checks passed in 66 minutes; IR 2.78% VDD 1.76% VSS; port registers within 37.1 ps at SS; idle ratio 5.0%; 7160 hold cells; final DEF equal to route-reset-edges
signoff-reset-edges-eco1,2026-12-27,1c218c0,sign-off,16,112180,20.6,0,6.0,0,0,71327,same run: eco1 SIGNOFF PASS with 29 checks passed in 58 minutes; frozen 29 added 4 resized 4 moved; eco_cells 33 of 1121; IR 2.79%; proved equal to the patched RTL; scan shift 16 of 16; idle ratio 4.9%
signoff-reset-edges-eco2,2026-12-27,1c218c0,sign-off,16,112336,21.5,0,6.0,0,0,71327,same run: eco2 SIGNOFF PASS with 29 checks passed in 61 minutes; frozen 189 added 4 removed none moved; eco_cells 189 of 1121; IR 2.78%; proved equal to the patched RTL; scan shift 16 of 16; idle ratio 5.0%
check-reset-edges,2026-12-27,46aae95,test command,16,112151,15.3,0,7.1,0,0,71327,.ci/run in a fresh clone with only PATH in the environment and an empty HOME after the sign-off record: 14 passed 0 failed in 30 minutes at four threads
route-fabric-reset,2026-12-27,5636fb3,detailed route,16,114169,21.8,0,6.6,0,0,71327,layout rebuilt from synthesis after the AHB slave's fabric-reset repair (every address phase answered; response and crossing state kept through the reset); 84673 synthesized cells; flow figures at four threads and six for routing; SRAM clock lead 17 of 40 pins in 30 to 40 ps
eco-fabric-reset,2026-12-27,2a358d1,detailed route,16,114344,22.0,0,6.6,,0,71327,both ECOs on route-fabric-reset: eco1 29 added and moved of 1141 at +21.7 ps (114197 cells); eco2 175 of 1141 at +22.0 ps; read data flops named as plain registers and the MOVED mask load gated by ahb_hready low; both proved equal to their patched RTL
signoff-fabric-reset-first,2026-12-28,e5fd466,sign-off (stopped),16,114169,22.9,0,7.4,0,0,71145,make signoff in a fresh clone (SIGNOFF_RECORD=1 on ten cores): base SIGNOFF FAIL with 26 checks passed and two failed: goals (die_area_um2 73534 against at least 73700; the floorplan stage had derived the outline from the smaller netlist) and coverage (the line-coverage build of the bench stopped on a fork split by the simulator); stopped before the ECO sign-offs
route-frozen-outline,2026-12-28,fababa1,detailed route,16,113320,12.0,0,0.8,0,0,71327,layout rebuilt at the outline frozen at the RTL freeze (779 rows of 6280 sites; die 343.44 x 214.65 um); budget of the netlist 99.7% of the frozen core at 56%; 2962 hold cells at global route; SRAM clock lead 25 of 40 pins in 30 to 40 ps
eco-frozen-outline,2026-12-28,baef9d1,detailed route,16,113513,11.7,0,0.8,,0,71327,both ECOs on route-frozen-outline: eco1 33 added and moved of 1133 at +11.3 ps; eco2 193 of 1133 at +11.7 ps; both proved equal to their patched RTL
signoff-frozen-outline-base,2026-12-28,baef9d1,sign-off,16,113320,6.1,0,5.9,0,0,71327,make signoff in a fresh clone (SIGNOFF_RECORD=1 on ten cores): base SIGNOFF PASS with 28 checks passed in 94 minutes; IR 2.79% VDD 1.77% VSS; port registers within 38.1 ps at SS; mutants 26 of 30; idle ratio 5.7%; 7650 hold cells; every own check and bad case passed; final DEF equal to route-frozen-outline; stopped at its first ECO step, so neither ECO was signed off
tree-feeder-1,2026-12-28,8004d4b,clock tree,16,,,,,,,71327,clock tree stage alone on the placed database of route-frozen-outline with the working tree before 706feff: late SRAM clocks fed by a BUFx12f feeder at the tap nearest the window's middle; 28 of 40 SRAM clock pins in 30 to 40 ps (16.3 to 43.1)
tree-feeder-2,2026-12-28,8004d4b,clock tree,16,,,,,,,71327,as tree-feeder-1 with the feeder at the least lead that reaches the window and overshooting delay links sized BUFx2 to BUFx6f; 32 of 40 in 30 to 40 ps (26.6 to 43.1); four feeders for banks 0 and 7
route-sram-lead,2026-12-28,706feff,detailed route,16,113032,14.5,0,6.3,0,0,71327,layout built by make signoff in a fresh clone with the SRAM clock feeders and a larger macro buffer behind an overshooting link; 84673 synthesized cells; 3089 hold cells at global route; SRAM clock lead 32 of 40 pins in 30 to 40 ps (26.6 to 43.1; bank 4 hi 43.1)
eco-sram-lead,2026-12-28,706feff,detailed route,16,113231,14.3,0,6.3,,0,71327,both ECOs on route-sram-lead inside run signoff-sram-lead: eco1 32 added and moved of 1130 at +14.4 ps (113060 cells); eco2 199 of 1130 at +14.3 ps; both proved equal to their patched RTL; eco2 scan shift 16 of 16 chains and idle ratio 5.8%
signoff-sram-lead-base,2026-12-28,706feff,sign-off,16,113032,14.6,0,6.3,0,0,71327,make signoff in a fresh clone (SIGNOFF_RECORD=1 on ten cores): base SIGNOFF PASS with 28 checks passed in 117 minutes; IR 2.81% VDD 1.86% VSS; port registers within 39.1 ps at SS; mutants 26 of 30; idle ratio 5.7%; 7696 hold cells; every own check and bad case passed
signoff-sram-lead-eco1,2026-12-28,706feff,sign-off,16,113060,14.3,0,6.3,0,0,71327,same make signoff: eco1 SIGNOFF PASS with 29 checks passed in 101 minutes; 32 cells added and moved; IR 2.82%; idle ratio 5.7%; then stopped 46 minutes into the eco2 sign-off before a verdict
signoff-repair-base,2026-12-28,630e6bd,sign-off,16,113032,14.6,0,6.3,0,0,71327,make signoff in a fresh clone (SIGNOFF_RECORD=1 on ten cores) on the layout of route-sram-lead built again (same pictures byte for byte): base SIGNOFF PASS with 28 checks passed in 80 minutes; IR 2.81% VDD; port registers within 39.1 ps at SS; mutants 26 of 30; idle ratio 5.7%; 7696 hold cells; every own check and bad case passed
signoff-repair-eco1,2026-12-29,630e6bd,sign-off,16,113060,14.3,0,6.3,0,0,71327,same make signoff: eco1 with the fabric-reset repair SIGNOFF PASS with 29 checks passed in 78 minutes; 28 added and 4 moved of 1130; IR 2.82%; proved equal to its patched RTL; scan shift 16 of 16 chains; idle ratio 5.7%
signoff-repair-eco2,2026-12-29,630e6bd,sign-off,16,113231,13.5,0,6.3,0,0,71327,same make signoff: eco2 with the fabric-reset repair SIGNOFF PASS with 29 checks passed in 69 minutes; eco_cells 203 of 1130 (199 added by the patch stage and 4 renamed spares); IR 2.81%; port registers within 39.3 ps; proved equal to its patched RTL; scan shift 16 of 16 chains; idle ratio 5.8%; then make handoff of all three revisions; 31 passed 0 failed
