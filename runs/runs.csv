run,date,commit,level,stage,wns_ps,tns_ps,hold_ps,overflow,drc,area_um2,cells,note
synth-1,2026-12-20,e3fea91,fdeq_lane,synthesis,0,0,,,,2110,14202,first synthesis; estimate meets 941 ps with 1 ps; 2700 registers; SLVT 22.3%
synth-1,2026-12-20,e3fea91,fdeq_slice,synthesis,-2,,,,,2280,15544,first synthesis with black-box lanes; the 2 ps miss is a scan_out path through the lane's guessed timing
place-1,2026-12-20,e3fea91,fdeq_lane,place,0,0,-4.2,,,2416,15572,80 x 170 um die; utilization 40.0% against 54%; setup slack +35.1 ps
place-2,2026-12-20,e3fea91,fdeq_lane,place,0,0,-6.4,,,2431,15584,70 x 145 um die from the synthesized area; utilization 53.9%; setup slack +37.8 ps; SLVT 15.1%
ci-1,2026-12-20,e3fea91,fdeq_lane,global,,,,,,,,flow checks clean; placed netlist with scan equivalent to the RTL
place-1,2026-12-20,e3fea91,fdeq_slice,place,0,0,-1.5,,,2806,18257,335 x 205 um die with the placed lane's views; setup slack +19.3 ps (flow mode) and +31.4 ps (func); SLVT 19.3%
synth-2,2026-12-20,2761700,fdeq_slice,synthesis,-2,,,,,2296,15490,top RTL with shorter training reads and two-cycle control accesses; 3315 registers
place-2,2026-12-20,2761700,fdeq_slice,place,0,0,-3.3,,,2811,18070,same floorplan; setup slack +21.0 ps (flow mode); SLVT 16.5%; lane figures unchanged
