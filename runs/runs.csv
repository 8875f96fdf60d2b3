run,date,commit,level,stage,wns_ps,tns_ps,hold_ps,overflow,drc,area_um2,cells,note
synth-1,2026-12-20,e3fea91,fdeq_lane,synthesis,0,0,,,,2110,14202,first synthesis; estimate meets 941 ps with 1 ps; 2700 registers; SLVT 22.3%
synth-1,2026-12-20,e3fea91,fdeq_slice,synthesis,-2,,,,,2280,15544,first synthesis with black-box lanes; the 2 ps miss is a scan_out path through the lane's guessed timing
place-1,2026-12-20,e3fea91,fdeq_lane,place,0,0,-4.2,,,2416,15572,80 x 170 um die; utilization 40.0% against 54%; setup slack +35.1 ps
place-2,2026-12-20,e3fea91,fdeq_lane,place,0,0,-6.4,,,2431,15584,70 x 145 um die from the synthesized area; utilization 53.9%; setup slack +37.8 ps; SLVT 15.1%
ci-1,2026-12-20,e3fea91,fdeq_lane,global,,,,,,,,flow checks clean; placed netlist with scan equivalent to the RTL
place-1,2026-12-20,e3fea91,fdeq_slice,place,0,0,-1.5,,,2806,18257,335 x 205 um die with the placed lane's views; setup slack +19.3 ps (flow mode) and +31.4 ps (func); SLVT 19.3%
synth-2,2026-12-20,2761700,fdeq_slice,synthesis,-2,,,,,2296,15490,top RTL with shorter training reads and two-cycle control accesses; 3315 registers
place-2,2026-12-20,2761700,fdeq_slice,place,0,0,-3.3,,,2811,18070,same floorplan; setup slack +21.0 ps (flow mode); SLVT 16.5%; lane figures unchanged
route-1,2026-12-20,5e4f312,fdeq_lane,route,0,0,6.8,0,0,2592.8,16764,flow of the working tree; sign-off setup +40.0 ps; electrical failed on 3 ports driving clock gate enables; power and IR could not build the bench
route-2,2026-12-20,4dc1fcd,fdeq_lane,route,0,0,6.6,0,0,2559.1,16658,three sign-off modes repaired together; sign-off timing and layout pass; setup +45.7 ps
route-3,2026-12-20,e2f77fd,fdeq_lane,final,0,0,9.5,0,0,2623.8,17121,buffer at every port; sign-off timing layout drc lvs power and IR pass; setup +35.7 ps; IR 0.159%; clock skew 24.2 ps; port skew 11.9 ps; SLVT 11.5%
route-1,2026-12-20,5e4f312,fdeq_slice,route,,,,21,125,3489.4,23632,flow of the working tree; grid up to the lanes left 125 router violations under the lane pins
route-2,2026-12-20,4dc1fcd,fdeq_slice,route,0,0,5.9,21,0,3483.6,23485,grid 2 um short of the lanes; sign-off setup +28.6 ps; electrical failed on 6 ports without a buffer
route-3,2026-12-20,e2f77fd,fdeq_slice,route,0,0,0.24,27,0,3582.0,24795,buffer at every port before the ECO hold margin; sign-off timing and layout pass; hold +0.24 ps at FF
route-4,2026-12-20,e2f77fd,fdeq_slice,final,0,0,9.8,27,0,3587.0,24868,ECO hold margin 5 ps; sign-off timing layout drc lvs power and IR pass; setup +19.9 ps; IR 0.805% with the lanes' 7.41 mW each; port skew 12.2 ps; SLVT 24.3%
synth-3,2026-12-20,f65b079,fdeq_slice,synthesis,-47,-2249,,,,3553,17931,INV_MULTS = 3 and the merge's stretched reset; 3501 registers; slack is synthesis's own estimate before repair; total with four lanes 74739 cells
signoff-lane-1,2026-12-20,8d6bdc4,fdeq_lane,signoff,35.7,0,9.5,0,0,10150,14198,SIGNOFF PASS; IR 0.407% with the specification's macro power added to Liberty's (25.04 mW)
signoff-slice-1,2026-12-20,f65b079,fdeq_slice,signoff,-7.1,-16.4,,0,0,68675,17923,setup missed on 3 fdi inputs after the ECO's hold buffers; IR 2.69% with one feed point a pad and doubled macro power; run stopped
eco-1,2026-12-20,746bd48,fdeq_slice,eco,8.9,0,8.5,0,0,68675,,ECO repairs setup to a 15 ps margin before hold (flow's extraction)
signoff-lane-2,2026-12-20,8ff03a8,fdeq_lane,signoff,35.7,0,9.5,0,0,10150,14198,SIGNOFF PASS; IR 0.407%; power 18.04 mW; mutants 28/30 and 18/20; coverage 100%
signoff-slice-2,2026-12-20,8ff03a8,fdeq_slice,signoff,3.1,0,8.4,0,0,68675,17923,SIGNOFF PASS; IR 1.32%; power 79.2 mW; five feed points a pad; mutants 29/30 and 18/20
signoff-clean-1,2026-12-20,5ccc6dc,both,signoff,3.1,0,8.4,0,0,68675,74686,make signoff from a clean clone: both levels SIGNOFF PASS with the record check; every own check passes; 42 min 32 s
verif-1,2026-12-20,54777e8,fdeq_slice,verification,,,,,,,,bench mutants and coverage before the closure; mutants 29/30 and 18/20; lines 885 of 888 and branches 356 of 357 (fdeq_seq.sv 236 to 238 unreached)
verif-2,2026-12-20,54777e8,fdeq_lane,verification,,,,,,,,bench mutants and coverage before the closure; mutants 28/30 and 18/20; lines and branches 100%
verif-3,2026-12-20,6f1d589,fdeq_slice,verification,,,,,,,,design check fails: a monitor bound into the clock gate cell reaches inside the design
verif-4,2026-12-20,7a4038e,fdeq_slice,verification,,,,,,,,design and bench pass with the root-gate edges counted at the lanes' estimate macros
verif-5,2026-12-20,e246df1,fdeq_slice,verification,,,,,,,,bench mutants and coverage with broken blocks 0 to 7 and the W22 case; mutants 29/30 and 19/20; lines and branches 100%
verif-6,2026-12-20,e246df1,fdeq_lane,verification,,,,,,,,bench mutants and coverage; mutants 29/30 and 18/20 with the root gate held open caught; lines and branches 100%
verif-7,2026-12-20,919084e,fdeq_slice,verification,,,,,,,,gate simulation 22 of 24; test=headers fails on both netlists at broken block case 8 as on the RTL
verif-8,2026-12-20,919084e,fdeq_lane,verification,,,,,,,,gate simulation 22 of 24; test=headers fails on both netlists at broken block case 8 as on the RTL
verif-9,2026-12-20,55d586c,fdeq_slice,verification,,,,,,,,design passes; bench fails in test=headers from edge 38422: the RTL retrains on a block split by two idle cycles
closure-1,2026-12-20,54777e8,fdeq_slice,signoff timing,3.1,0,8.4,145,0,68675,23886,rebuild with the outline goals; port inputs worst; clock latency 459.8 ps
closure-2,2026-12-20,54777e8,fdeq_slice,final,5.0,0,10.7,38,0,68675,25249,flow figures; port registers fenced beside their pins
closure-3,2026-12-20,54777e8,fdeq_slice,signoff timing,22.9,0,10.0,43,0,68675,24344,fences; no BUFx4 in the tree; ECO trims 152 hold buffers on late paths
closure-4,2026-12-20,54777e8,fdeq_slice,global route,,,,9,,68675,,tries on the route overflow: keep-outs; density; derating; M5 pitch; none reached zero
closure-5,2026-12-20,2c2dfb0,fdeq_slice,final,15.3,0,9.1,19,0,68675,25218,flow figures with the block tracker change and a whole route after repairs
rtlfix-1,2026-12-20,7bea392,fdeq_slice,verification,,,,,,,,bench passes all twelve runs with broken block case 8; mutants and coverage pass at both levels
signoff-lane-3,2026-12-20,2c2dfb0,fdeq_lane,signoff,35.7,0,9.5,3,0,10150,14198,SIGNOFF PASS; IR 0.407%; power 18.04 mW; mutants 29/30 and 18/20; coverage 100%
signoff-slice-3,2026-12-20,2c2dfb0,fdeq_slice,signoff,21.6,0,9.9,19,0,68675,18065,SIGNOFF PASS; IR 1.32%; power 79.7 mW; clock latency 422.8 ps; mutants 29/30 and 19/20; coverage 100%
own-3,2026-12-20,2c2dfb0,both,own checks,3.1,0,7.6,,,,,every own check passes; flat setup on fdo_data outputs; idle 10.1% and quarter 32.3% of full load
handoff-2,2026-12-20,b3bbd79,both,hand-off,,,,,,,,make handoff from signoff-lane-3 and signoff-slice-3 and own-3; 49 files; IR sum 1.525% on VSS
release-1,2026-12-20,010898e,both,signoff,21.6,0,9.9,19,0,68675,74857,make signoff SIGNOFF_FLAGS=--release from a clean clone: both levels pass the release bars with the record check; every own check passes; 36 min 44 s
handoff-3,2026-12-20,010898e,both,hand-off,,,,,,,,make handoff in the release clone; 49 files; tables equal those of handoff-2; 3 min 21 s
ci-1,2026-12-20,02a6616,both,ci,,,,,,,,make ci from a clean clone with an empty home on four pinned CPUs: exit 0 after 1044 s
closure-6,2026-12-20,827e6a7,fdeq_slice,final,15.4,0,11.5,19,0,68675,25105,flow figures; the ECO's trim reaches past other buffers and onto output ports; 160 hold buffers taken out
signoff-lane-4,2026-12-20,827e6a7,fdeq_lane,signoff,35.7,0,9.5,3,0,10150,14198,SIGNOFF PASS; same layout as signoff-lane-3
signoff-slice-4,2026-12-20,827e6a7,fdeq_slice,signoff,21.6,0,11.2,19,0,68675,18065,SIGNOFF PASS; IR 1.32%; power 79.7 mW; clock latency 422.8 ps; mutants 29/30 and 19/20; coverage 100%
own-4,2026-12-20,827e6a7,both,own checks,13.8,0,7.5,,,,,every own check passes; flat setup on fdo outputs +13.8 ps; idle 10.1% and quarter 32.3% of full load
handoff-4,2026-12-20,827e6a7,both,hand-off,,,,,,,,make handoff from signoff-lane-4 and signoff-slice-4 and own-4; 49 files; IR sum 1.525% on VSS
release-2,2026-12-20,50b2051,both,signoff,21.6,0,11.2,19,0,68675,74857,make signoff SIGNOFF_FLAGS=--release from a clean clone: both levels pass the release bars with the record check; every own check passes; 47 min 54 s beside ci-2
handoff-5,2026-12-20,50b2051,both,hand-off,,,,,,,,make handoff in the release clone; 49 files; tables equal those of handoff-4; 4 min 36 s
ci-2,2026-12-20,50b2051,both,ci,,,,,,,,make ci from a clean clone on four pinned CPUs beside release-2: exit 0 after 1228 s
ci-3,2026-12-20,50b2051,both,ci,,,,,,,,make ci from a clean clone with an empty home alone on the machine: exit 0 after 880 s
eco-synth-1,2026-12-20,fee1e3b,fdeq_slice_hdr_err_info,synthesis,,,,,,,18334,patched RTL by the released synthesis script: 3521 registers against 3501; equivalence reference and source of the new logic
eco-try1,2026-12-20,551dcf0,fdeq_slice_hdr_err_info,signoff partial,,,,,,68675,25258,new registers named with plain brackets: parasitics found 46 nets with partial parasitics; frozen except matched nothing; the rest passed
eco-1,2026-12-20,551dcf0,fdeq_slice_hdr_err_info,signoff,21.0,0,11.2,,0,68675,18334,SIGNOFF FAIL: electrical; scan enable of STATUS took 14 loads and read 321.8 ps of slew; skew 38.9 ps; 153 cells added
eco-2,2026-12-20,65c7531,fdeq_slice_hdr_err_info,signoff,21.1,0,11.2,,0,68675,18334,SIGNOFF PASS; new registers on the leaves of STATUS and header_error; skew 38.7 ps
own-eco-1,2026-12-20,65c7531,both,own checks,13.8,0,7.1,,,,,every own check passes on the layout of eco-2; chains 16 and 17 of 1143 and 1152
eco-3,2026-12-20,abb3643,fdeq_slice_hdr_err_info,signoff,,,,,,68675,18334,stopped after electrical failed: a test_mode net of the release read 320.2 ps of slew beside the new leaf wires; leaves chosen by their buffers
eco-try2,2026-12-20,eef6026,fdeq_slice_hdr_err_info,signoff partial,,,,,,68675,18334,parasitics electrical and clocks pass with leaves chosen by their nearest sink; skew 35.5 ps; same DEF as eco-4
eco-4,2026-12-20,eef6026,fdeq_slice_hdr_err_info,signoff,21.1,0,11.2,,0,68675,18334,SIGNOFF PASS with the frozen table and goals: 152 cells added; 0 moved; 0 removed; 0 resized; 223 nets routed again; skew 35.5 ps; power 79.77 mW; IR 1.32%; mutants 29/30 and 19/20
own-eco-2,2026-12-20,eef6026,both,own checks,14.8,0,7.1,,,,,every own check passes on the layout of eco-4; release 1.0 checksums equal; chains 16 and 17 of 1142 and 1153; idle 10.3% and quarter 32.5% of full load
views-eco-1,2026-12-20,eef6026,fdeq_slice_hdr_err_info,views,,,,,,,,liberty_changes against release 1.0's top views: only the clk_core insertion (up to 7.4 ps) and the scan_en setup (up to 16.0 ps) moved over 2 ps
handoff-eco-1,2026-12-20,eef6026,both,hand-off,,,,,,,,make handoff of release 1.1 from signoff-lane-4 and eco-4 and own-eco-2; 49 files; IR sum 1.525% on VSS; standard cells 23.13 mW at full load
ci-4,2026-12-20,cbe0ced,both,ci,,,,,,,,make ci from a clean clone on four pinned CPUs beside release-3 with the ECO's design and bench: exit 0 after 1186 s
ci-5,2026-12-20,181af3d,both,ci,,,,,,,,.ci/run from a clean clone with an empty home on four pinned CPUs beside release-3: exit 0 after 930 s
release-3,2026-12-20,181af3d,both,signoff,21.1,0,11.2,,0,68675,75097,make signoff SIGNOFF_FLAGS=--release from a clean clone: lane and released top and ECO's top pass the release bars with the record check; every own check passes on both tops; 81 min 48 s
handoff-eco-2,2026-12-20,181af3d,both,hand-off,,,,,,,,make handoff in the release clone: MANIFEST of release 1.1 with 49 files; 3 min 39 s
grade-1,2026-12-20,181af3d,both,timing at 800 ps,-117.2,,,,,,,release 1.1's final layouts at 800 ps by the flow's timing on release-3's extraction: lane alone 597 endpoints (worst -105.5 ps); flat 2917 endpoints in 13 classes; no SRAM or BIST or lane-boundary path misses
grade-2,2026-12-20,1a78e16,both,final,12.3,0,10.2,,,,,flow figures of the working tree on 1a78e16: synthesis at 800 ps and ungated ingress port registers; lane +29.2 ps and top +12.3 ps; SLVT 34.7% and 34.8%
grade-3,2026-12-20,1a78e16,both,final,2.1,0,9.7,,,,,power recovery at global route: lane sign-off slack +30.5 ps with SLVT 26.3%; top's recovery taken back on a scan_in path; top sign-off slack +2.1 ps with SLVT 41.1%
grade-4,2026-12-20,1a78e16,fdeq_slice,final,-12.6,-25.2,6.6,,,,,scan port setup cut in func and bist and hold trim floor 2 ps over the margin: recovery at global route slowed the inputs to -37.5 ps at detailed route; ECO left -12.6 ps
grade-5,2026-12-20,1a78e16,both,final,2.8,0,7.4,,,,,SLVT clock buffers (top insertion 416 to 368 ps at SS) and the ECO's own threshold swap: lane sign-off +28.8 ps; top flow +2.8 ps; SLVT 24.0% at both
grade-6,2026-12-20,1a78e16,fdeq_slice,final,15.9,0,8.3,,,,,SLVT twins of the input hold buffers: sign-off setup +15.9 ps; electrical failed on 43 pins of the scan_en and test_mode trees at up to 398 ps of slew
grade-7,2026-12-20,1a78e16,fdeq_slice,final,22.3,0,3.2,,,,,scan_en and test_mode trees repaired with the ports free: sign-off electrical and clocks pass; setup +22.3 ps and hold +3.2 ps at the inputs
grade-8,2026-12-21,1a78e16,fdeq_slice,final,13.9,0,8.5,,,,,hold trim floor 5 then 4 ps over the margin: sign-off +13.0 and +8.8 ps then +13.9 and +8.5 ps at the inputs
grade-9,2026-12-21,9f4a12a,fdeq_slice,final,21.2,0,10.2,,,,,input hold rebuilt with SLVT buffers alone in the ECO: sign-off setup +21.2 ps and hold +10.2 ps; electrical passes
signoff-2-lane-1250,2026-12-21,6341feb,fdeq_lane,signoff,28.8,0,9.7,,0,10150,15063,SIGNOFF PASS at 1.25 GHz with the grade's goals; IR 0.503%; power 21.52 mW; insertion 215.4 ps and skew 21.2 ps; mutants 29/30 and 18/20; figures recorded
signoff-2-slice-1250,2026-12-21,6341feb,fdeq_slice,signoff,21.2,0,10.2,,0,68675,19131,SIGNOFF FAIL on crossings alone: scan_in taken as asynchronous into the lanes' views after its setup cut; listed as static in e5208c5 and passed alone; IR 1.575%; power 95.08 mW; figures recorded
signoff-2-lane-1062,2026-12-21,6341feb,fdeq_lane,signoff,120.4,0,9.7,,0,10150,15063,SIGNOFF PASS at 1.0625 GHz on the 2.0 layout; IR 0.428%; power 18.38 mW; figures recorded
signoff-2-slice-1062,2026-12-21,e5208c5,fdeq_slice,signoff,70.2,0,10.2,,0,68675,19131,SIGNOFF PASS at 1.0625 GHz on the 2.0 layout; IR 1.346%; power 81.27 mW; figures recorded
own-5,2026-12-21,6341feb,both,own checks,25.6,0,9.7,,,,,every own check passes at 1.25 GHz: SLVT 24.0% and 24.0%; gating 100% and 92.0%; idle 10.5% and quarter 32.6% of 28.55 mW; chains 675 and 1144 and 89
handoff-2,2026-12-21,e5208c5,both,hand-off,,,,,,,,make handoff from signoff-2 and own-5 with the 1.0625 GHz activity simulated anew: 67 files; IR sum 1.814% on VSS at 1.25 GHz; idle 10.5% and 10.8% and quarter 32.6% and 32.7% at the two grades
ci-6,2026-12-21,a2c9967,both,ci,,,,,,,,.ci/run from a clean clone with an empty home on four pinned CPUs beside release-4: every step passed in 842 s; exit status not captured
release-4,2026-12-21,a2c9967,both,signoff,21.2,0,9.7,,0,68675,79383,make signoff SIGNOFF_FLAGS=--release from a clean clone beside the lock: all four configurations pass the release bars with the lock and record checks; every own check passes at 1.25 GHz; layouts equal signoff-2; 59 min 7 s
handoff-3,2026-12-21,a2c9967,both,hand-off,,,,,,,,make handoff in the release clone: MANIFEST of release 2.0 with 67 files and four PASS verdicts; tables equal those of handoff-2; 10 min 10 s
clock-0,2026-12-21,a2c9967,both,measure,,,,,,,,release 2.0 measured before any change: idle 3.00 mW of which the top's clock 1.83 mW (trunk 0.13; ungated 0.67; gated branches 1.00); trees 12 cells deep at the top; runs/clock_power_2_0.rst
clock-1,2026-12-21,b5c7302,fdeq_slice,final,0,0,5.1,,,,26219,group gates on release 2.0's stock tree: idle 1.850; quarter 8.328; full 28.131 mW (flow extraction of the top; estimates); insertion 396.2 ps at SS (flow) against 357.6
clock-2,2026-12-21,b5c7302,fdeq_slice,clock,-239,,,,,,,designed trunk with one tree call: lane pins 167.5 ps; registers 280 to 413 ps; register files unbuffered on one net
clock-3,2026-12-21,b5c7302,fdeq_slice,clock,0,0,10.1,,,,24612,leaves built deepest gate first and chains sized over rounds: spread 24.6 ps and mean 363.2 ps (flow)
clock-4,2026-12-21,b5c7302,fdeq_slice,final,0,0,11.7,,,,27110,lane insertion from the views; trunk rule of twice width and spacing: trunk nets open at sign-off
clock-5,2026-12-21,b5c7302,fdeq_slice,final,0,0,11.6,,,,,rule of twice the spacing: trunk nets still open; lane pins 180 ps; insertion 386.8 ps (flow)
clock-6,2026-12-21,b5c7302,fdeq_slice,clock,,,,,,,,default rule; M6 and M7; spine buffer: lane pins 164 ps
clock-7,2026-12-21,b5c7302,fdeq_slice,clock,,,,,,,,lane drivers on a two-node trunk with gates on its nodes: lanes 2 and 3 at 191 to 194 ps
clock-8,2026-12-21,b5c7302,fdeq_slice,clock,,,,,,,,feeders off the root: lane pins 208 ps
clock-9,2026-12-21,b5c7302,fdeq_slice,clock,,,,,,,,branch buffer beside the root: lane pins 160.6 ps; mean 367.1 ps (flow)
clock-10,2026-12-21,b5c7302,fdeq_slice,clock,,,,,,,,two-node trunk; nearer lanes chained at the nominal step: overshoot to 193 ps
clock-11,2026-12-21,b5c7302,fdeq_slice,clock,,,,,,,,lane chains sized by measured step: still 194 ps as the west node's load fell
clock-12,2026-12-21,b5c7302,fdeq_slice,clock,0,0,10.0,,,,24519,nearer lanes start with one buffer: lane pins 139 to 149 ps; mean 349.1 ps; spread 24.2 ps (flow)
clock-13,2026-12-21,b5c7302,fdeq_slice,clock,0,0,10.0,,,,25229,leaves bound to 12 ps: training-store branch 13 ps late
clock-14,2026-12-21,b5c7302,fdeq_slice,final,0,0,12.5,,,,26861,late gate moves ahead of its feeder: spread 21.7 ps (flow); seven trunk nets open at sign-off
clock-15,2026-12-21,b5c7302,fdeq_slice,signoff,22.2,0,12.4,,,,26861,nets named apart from their drivers: parasitics pass; mean 350.7 ps; spread 28.2 ps at SS (partial sign-off)
clock-16,2026-12-21,10303a4,fdeq_slice,signoff,23.6,0,12.4,,,,27083,ECO trim of the branches: mean 352.9 ps; spread 24.7 ps at SS and 27.1 at FF (partial sign-off)
signoff-3-lane-1250,2026-12-21,10303a4,fdeq_lane,signoff,28.8,0,9.7,,0,10150,15069,SIGNOFF PASS; lane unchanged from release 2.0
signoff-3-slice-1250,2026-12-21,10303a4,fdeq_slice,signoff,23.6,0,12.4,,0,68675,19123,every check passed but record (cell area 3875.3 against 3729 um2); insertion 353.0 ps; skew 27.2 ps (larger corner); IR 1.575%; power 95.00 mW
signoff-3-lane-1062,2026-12-21,10303a4,fdeq_lane,signoff,120.4,0,9.7,,0,10150,15069,SIGNOFF PASS at 1.0625 GHz
signoff-3-slice-1062,2026-12-21,10303a4,fdeq_slice,signoff,72.7,0,12.4,,0,68675,19123,every check passed but record (cell area); IR 1.345%; power 81.21 mW
own-6,2026-12-21,10303a4,both,own checks,22.6,0,9.7,,,,,every own check passes at 1.25 GHz: idle 1.741; quarter 8.307; full 28.384 mW; insertion 352.9 ps; skew 24.7 ps at SS; gating 100 and 94.3%; chains unchanged; compare 8 of 8
signoff-3-record,2026-12-21,10303a4,fdeq_slice,signoff,23.6,0,12.4,,0,68675,19123,both top configurations run again with --record on the same layout: SIGNOFF PASS at both grades; runs/signoff.csv renewed
clock-17,2026-12-21,10303a4,both,measure,,,,,,,,power breakdown and trees of release 2.1 on signoff-3 and own-6: top idle clock 0.725 mW (trunk 0.113; free branch 0.506; gates 0.056; leakage 0.051); 705 clock buffers and 303 gates; 14007 um of clock wire
clock-18,2026-12-21,10303a4,fdeq_slice,signoff,18.0,0,12.5,,,,28568,trunk rule of twice the spacing on M6 and M7 in a copy on three threads: parasitics pass; spread 22.1 ps at SS and 22.9 at FF; mean 349.1 ps; not in the release
handoff-4,2026-12-21,91f9745,both,hand-off,,,,,,,,make handoff of release 2.1 from signoff-3 and own-6 with the 1.0625 GHz activity simulated anew: 67 files; IR sum 1.813% on VSS at 1.25 GHz (2.267% at 1.25 times); 7 min
release-5,2026-12-21,f8e6334,both,signoff,23.6,0,9.7,,0,68675,79370,make signoff SIGNOFF_FLAGS=--release from a clean clone beside the lock: all four configurations pass the release bars with the lock and record checks; every own check passes at 1.25 GHz; layouts equal signoff-3; 41 min 56 s
ci-7,2026-12-21,f8e6334,both,ci,,,,,,,,.ci/run from a clean clone with an empty home and a cleared environment on four pinned CPUs beside release-5: every step passed in 566 s; exit 0
handoff-5,2026-12-21,f8e6334,both,hand-off,,,,,,,,make handoff in the release clone: MANIFEST of release 2.1 with 67 files and four PASS verdicts; tables equal those of handoff-4
clock-19,2026-12-21,f8e6334,fdeq_slice,measure,,,,,,,,release 2.1's top hold buffers by path class and branch delays by part at SS and FF on release-5's extraction (make hold-classes): 3824 hold buffers; spread 24.7 / 27.1 ps
reset-1,2026-12-21,f8e6334,both,compare,,,,,,,,reset sweep on release 2.1's RTL traced cycle by cycle: lanes clear one edge after the top; estimate write at R+1 and coefficient writes at R+1 and R+16; coef_in_time fires at R+15
reset-2,2026-12-21,6f5ddfd,fdeq_slice,bench,,,,,,,,lanes on the stretched reset with the lane's own reset term in the root gate: every locked run fails at the first reset (root gate edge outside its window)
reset-3,2026-12-21,4b51277,both,bench,,,,,,,,root gates open on the core reset through seq_gate_en: locked bench passes its runs; make compare 160 of 160 against release 2.1; mutants pass
reset-4,2026-12-21,4b51277,fdeq_lane,signoff,25.6,0,9.3,,0,10150,15189,lane laid out for the reset change: SIGNOFF PASS at 1.25 GHz; 2699 registers; spread 17.0 / 19.9 ps (flow extraction)
clock-20,2026-12-21,773d1c7,fdeq_slice,final,,,,,,,,trunk rule; trim by SLVT chain buffers at both corners; hold in the ECO only: spread 22.7 / 31.2 ps; 3577 hold buffers (flow)
clock-21,2026-12-21,773d1c7,fdeq_slice,eco,20.9,0,9.1,,,,,surplus hold buffers taken out on routed wires; Vt twins as trim moves: 1838 hold buffers; spread 27.6 / 29.5 ps (flow)
clock-22,2026-12-21,4b51277,fdeq_slice,eco,,,,,,,,stopped: a new chain net took a name of the clock stage; serial numbers now go on from the database
clock-23,2026-12-21,4b51277,fdeq_slice,final,,,,,,,,strong SLVT group gates and BUFx4 chains: spread 29.6 / 31.6 ps; 1731 hold buffers; chain step 20.6 / 13.3 ps too coarse (flow)
clock-24,2026-12-21,4b51277,fdeq_slice,clock,,,,,,,,branch buffer between the feeders: lane pins 167.4 ps; register target 377.5 ps; stopped
clock-25,2026-12-21,4b51277,fdeq_slice,eco,18.5,0,2.6,,,,,branch buffer beside the west node: mean 371.9 ps at SS after the route; spread 32.3 / 26.4 ps; abandoned
clock-26,2026-12-21,4b51277,fdeq_slice,clock,,,,,,,,gate ladder with BUFx4 chains: no trim move found at 30.5 / 30.7 ps; stopped
clock-27,2026-12-21,4b51277,fdeq_slice,final,,,,,,,,BUFx2 chains; one move at a time: 26.7 / 31.6 ps final; a last hold round put 1596 buffers on 110 ends
clock-28,2026-12-21,4b51277,fdeq_slice,final,18.3,0,11.5,,,,,free branch's buffer beside the west feeder; moves combined: 21.0 / 32.4 ps final; 2468 hold buffers
clock-29,2026-12-21,4b51277,fdeq_slice,final,,,,,,,,every branch timed after each trial; Vt-only last trim: 23.4 / 27.7 ps final
clock-30,2026-12-21,4b51277,fdeq_slice,eco,,,,,,,,gates keep their cell on routed wires: the trim went back and forth on one branch; stopped
clock-31,2026-12-21,4b51277,fdeq_slice,eco,,,,,,,,worse outcomes taken back: 29.2 / 28.2 ps; the retrain bus's single BUFx2 chain cell drove its tree (44 / 19 ps)
clock-32,2026-12-21,4b51277,fdeq_slice,final,,,,,,,,surplus hold and last trim in the final stage: 29.2 / 28.0 ps final
clock-33,2026-12-21,7342b1f,fdeq_slice,final,18.9,0,12.1,,,,25741,chains end in a BUFx12f: spread 16.1 / 21.8 ps (flow); 2396 hold buffers; trunk 880.1 um on the rule and 2.0 um off it
signoff-4,2026-12-21,7342b1f,both,signoff,24.1,0,10.9,,0,68675,18887,make signoff: both lane configurations PASS; both top configurations pass every check but record (cell area 3765.3 against 3875.3 um2; 941 ps also levels); own checks pass but power_targets
signoff-4-record,2026-12-21,7342b1f,both,signoff,24.1,0,10.9,,,68675,18887,--record --only size placement slack on the lane at 941 ps and both top configurations: runs/signoff.csv renewed
own-7,2026-12-21,7342b1f,both,own checks,17.5,0,7.6,,,,,own checks of signoff-4: spread 17.30 / 25.00 ps; insertion 343.8 ps; 2396 hold buffers; compare 160 of 160; power idle 1.683 quarter 8.328 full 28.622 mW (full load over 28.55 and release 2.1)
handoff-6,2026-12-21,b02ccd5,both,hand-off,,,,,,,,make handoff in the working tree on the layouts of signoff-4: MANIFEST of release 2.2 with 67 files; IR sum 1.826% on VSS (2.283% at 1.25 times); 13 min
release-6,2026-12-21,8011e2c,both,signoff,24.1,0,10.9,,0,68675,18887,make signoff SIGNOFF_FLAGS=--release from a clean clone beside the lock: all four configurations SIGNOFF PASS with the release bars; own checks pass but power_targets (full load 28.622 mW); layouts equal signoff-4; 80 min 36 s
ci-8,2026-12-21,8011e2c,both,ci,,,,,,,,.ci/run from a clean clone with an empty home and a cleared environment on four pinned CPUs beside release-6: every step passed in 1036 s; exit 0
lane-clock-0,2026-12-21,f8e6334,fdeq_lane,measurement,,,,,,,,make clock-trees on release 2.1's lane with its sign-off extraction (release-5): 303 clock buffers (253 BUFx12f); insertion 215.5 / 136.1 ps; spread 18.17 / 21.14 ps
lane-clock-1,2026-12-21,8011e2c,fdeq_lane,measurement,,,,,,,,release 2.2's lane tree by part on own-7's full-load activity: 47 free-running BUFx12f above the gates take 350.5 uW of internal power in lane 0; 45 leaves drive 221 gate pins (4.9 each); clock group 1.774 mW with every clock net switching
lane-clock-2,2026-12-21,8011e2c,fdeq_lane,clock,0,0,9.8,,,2669,,sink clusters formed for an SLVT BUFx4: 290 clock buffers; 53 above the gates; 10.0 gate pins a leaf; latency 211.7-226.5 ps; clock group 1.583 mW; chosen
lane-clock-3,2026-12-21,8011e2c,fdeq_lane,clock,0,0,10.0,,,2667,,BUFx4 driver and a buffer list of BUFx4 and BUFx8: 300 buffers; 59 above the gates; 8.5 a leaf; latency 231.3-244.6 ps (14 to 18 ps later); 1.557 mW
lane-clock-4,2026-12-21,8011e2c,fdeq_lane,clock,0,0,10.1,,,2651,,sink clusters formed for an SLVT BUFx8: 312 buffers; 82 above the gates; 5.5 a leaf; 1.693 mW
lane-clock-5,2026-12-21,8011e2c,fdeq_lane,clock,0,0,9.7,,,2660,,slew aim 50 ps (load ratio 0.8): 317 buffers; 89 above the gates; 5.1 a leaf; leaves behind the gates still BUFx12f; 1.736 mW
lane-clock-6,2026-12-21,8011e2c,fdeq_lane,clock,0,0,10.1,,,2686,,slew aim 50 ps with the BUFx4 driver: 310 buffers; 82 above the gates; 5.4 a leaf; 1.745 mW
lane-clock-7,2026-12-21,8011e2c,fdeq_lane,clock,0,0,10.0,,,2666,,clusters of 12 sinks within 50 um: 289 buffers; 56 above the gates; 9.6 a leaf; trunk split with BUFx4 and BUFx8 and 15 ps later at SS; 1.590 mW; rejected for the top's insertion
lane-clock-8,2026-12-21,8011e2c,fdeq_lane,clock,0,0,9.8,,,2670,,clusters of 20 sinks within 60 um: 296 buffers; 67 above the gates; 7.6 a leaf; 1.633 mW
lane-clock-9,2026-12-21,8011e2c,fdeq_lane,clock,0,0,8.8,,,2676,,clusters within 40 um: 318 buffers; 74 above the gates; 5.3 a leaf; 1.759 mW
lane-clock-1p,2026-12-21,8011e2c,both,power,,,,,,,,make own-power with release 2.2's lane and the flow's extraction: idle 1.684 / one in four 8.383 / full load 28.840 mW
lane-clock-2p,2026-12-21,8011e2c,both,power,,,,,,,,make own-power with lane-clock-2's lane and its own activity on the flow's extraction: 1.691 / 8.217 / 28.159 mW
lane-clock-10,2026-12-21,4d70296,fdeq_lane,signoff,25.5,0,9.4,,,2669,15189,lane-clock-2's setting on eight threads gave the same DEF; signoff --only slack; 294 clock buffers; spread 21.38 / 21.57 ps at SS / FF; insertion 213.6 / 134.0 ps
clock-34,2026-12-21,4d70296,fdeq_slice,final,,,,,,3782,18887,top built again on the new lane views: sign-off's extraction gives FF spread 26.68 ps (fdo_valid alone 8.5 ps after the rest) and clock slew 60.8 ps at TT on clockgate$_293 (limit 60); flow read 21.9 ps at FF
clock-35,2026-12-21,4d70296,fdeq_slice,final,20.4,0,9.9,,,3783,18887,final stage sizes the cells that clock the latest register at FF alone (two BUFx8 of fdo_valid made BUFx12f): spread 21.49 / 18.21 ps; clocks still fail on the slew
clock-36,2026-12-21,4d70296,fdeq_slice,final,19.0,0,6.3,,,3783,18887,four clk_ctl gates made SLVT in the final stage: clocks pass (43.6 ps at TT); hold down to 6.3 ps since the gates changed after the hold repair
clock-37,2026-12-21,0e60505,fdeq_slice,eco,20.9,0,8.9,,0,3785,18887,gate step moved into the ECO stage before the port budgets and hold repair: signoff --only slack and clocks pass; trunk 888.3 um on the rule and 1.8 um off it
signoff-5-record,2026-12-21,0e60505,both,signoff,20.9,0,8.9,,,3785,18887,--record --only size placement slack on all four configurations: runs/signoff.csv renewed (lane 941 ps setup +88.7; top 941 ps +70.1)
own-8,2026-12-21,0e60505,both,own checks,,,,,,,,power clock and hold on clock-37 with sign-off's extraction: idle 1.675 one in four 8.158 full load 27.973 mW; spread top 21.58 / 18.27 ps lane 21.38 / 21.57 ps; insertion 340.0 / 237.6 ps; 2461 hold buffers
release-7,2026-12-21,b59325b,both,signoff,20.9,0,8.9,,0,68675,18887,make signoff SIGNOFF_FLAGS=--release from a clean clone beside the lock: all four configurations SIGNOFF PASS with the release bars; every own check passes (power 1.675 / 8.158 / 27.973 mW; spread 21.58 / 18.27 ps; 2461 hold buffers; flat +14.0 / +8.1 ps); layouts equal clock-37 and lane-clock-10; 51 min 50 s
ci-9,2026-12-21,b59325b,both,ci,,,,,,,,.ci/run from a clean clone with an empty home and an environment cleared but for PATH FLOW_HOME and PDK_ROOT on four pinned CPUs beside release-7: every step passed in 618 s; exit 0
handoff-7,2026-12-21,b59325b,both,hand-off,,,,,,,,make handoff in the release clone on release-7's layouts: MANIFEST of release 2.2 with 67 files at commit b59325b; IR sum 1.810% on VSS (2.263% at 1.25 times); 1062 grade 23.84 mW full load; 12 min 30 s
ir-1,2026-12-21,2e8f32d,fdeq_slice,ir estimate,,,,,,,,the layout tool's grid analysis on release 2.2's final top with release-7's loads and feed points: VDD 0.997% VSS 1.159% against sign-off's 1.21 / 1.57%; not used
ir-2,2026-12-21,2e8f32d,fdeq_slice,ir estimate,,,,,,,,scripts/ir_estimate.tcl in the open router on release 2.2's final DEF: VDD 1.203% VSS 1.561% (sign-off 1.21 / 1.57%)
ir-3,2026-12-21,2e8f32d,fdeq_slice,ir estimate,,,,,,,,the estimate on release 2.2's floorplan: VDD 1.201% VSS 1.551%
ir-4,2026-12-21,2e8f32d,fdeq_slice,ir estimate,,,,,,,,the estimate on release 2.2's placement: VDD 1.203% VSS 1.559%
ir-5,2026-12-21,2e8f32d,fdeq_slice,ir estimate,,,,,,,,candidate A floorplan; M9/M8 1.6 um; bumps centred (30 22): VDD 1.368% VSS 1.452%
ir-6,2026-12-21,2e8f32d,fdeq_slice,ir estimate,,,,,,,,candidate A; 1.6 um straps; origin (52 36): VDD 1.517% VSS 1.200%
ir-7,2026-12-21,2e8f32d,fdeq_slice,ir estimate,,,,,,,,candidate A; M9 3.0 M8 2.0 um; centred: VDD 1.090% VSS 1.166%
ir-8,2026-12-21,2e8f32d,fdeq_slice,ir estimate,,,,,,,,candidate A; M9 3.0 M8 2.0 um; origin (52 36): VDD 1.126% VSS 1.176%
ir-9,2026-12-21,2e8f32d,fdeq_slice,ir estimate,,,,,,,,candidate A; M9 4.0 M8 2.0 um; centred: VDD 1.194% VSS 1.070%
ir-10,2026-12-21,2e8f32d,fdeq_slice,ir estimate,,,,,,,,candidate A; M9 3.0 M8 2.0 um; origin (45 30): VDD 1.080% VSS 1.087%; chosen
ir-11,2026-12-21,2e8f32d,fdeq_slice,ir estimate,,,,,,,,ir-10's grid on the chosen floorplan A2: 1.080 / 1.087% at floorplan; 1.099 / 1.093% at placement
outline-1,2026-12-21,2e8f32d,fdeq_slice,global route,16.6,0,,1540,,3648,23983,candidate A1: lane 70 x 145; channels 4.30 um; training macros 24 um east of each lane's edge; tightest area 114% at lane 2's macro; placed setup +22.0 ps
outline-2,2026-12-21,2e8f32d,fdeq_slice,global route,13.8,0,,29,,3498,22424,candidate A2: lane 2's macro at 60 um; tightest 105%; placed setup +21.2 ps; chosen
outline-3,2026-12-21,2e8f32d,fdeq_lane,signoff,26.8,0,9.8,,,2673,17690,candidate B lane 67 x 151.2 um laid out in full: 56.6% utilization; signoff --only slack clocks ir at 800 ps pass (IR 0.304%); 941 ps setup +87.2 ps
outline-4,2026-12-21,2e8f32d,fdeq_slice,global route,-11.4,-59.2,,4859,,,,candidate B1 on lane B with macros at 24 um: tightest 139%; placed setup +28.6 ps; rejected
outline-5,2026-12-21,2e8f32d,fdeq_slice,global route,17.3,0,,1708,,,,candidate B2 with lane 2's macro at 58 um: tightest 116% at the macro; placed setup +9.2 ps; estimated IR 1.036 / 1.041%; rejected
lock-1,2026-12-21,b59325b,both,lock,,,,,,,,release 2.2 beside a lock folder from scripts/release_lock.sh: LOCK PASS; beside the lock of release 3.0: LOCK FAIL on both top limits files
slice-1,2026-12-21,0299bbd,fdeq_slice,signoff,19.5,0,11.2,29,0,3701,24892,first layout on the slot; signoff --only slack clocks electrical pass; trunk 832.9 um on the rule 1.8 off
own-9,2026-12-21,0299bbd,both,own checks,,,,,,,,all pass but clock: top spread 22.12 / 28.67 ps at SS / FF (twelve fdo_data registers behind 158 um of leaf wire); power 1.703 / 8.201 / 28.065 mW; flat +16.7 / +9.3 ps; 2491 hold buffers
slice-2,2026-12-21,0299bbd,fdeq_slice,signoff,19.5,0,11.2,,,,,final stage sizes the leaf cells of every register within 3 ps of the latest at FF: spread 23.06 / 29.21 ps; taken back
slice-3,2026-12-21,0299bbd,fdeq_slice,signoff,,,,,,,,slice-2 and a repeater on each gate wire over 100 um in the ECO stage: spread 29.70 / 29.76 ps; taken back
clock-38,2026-12-21,86e3f54,fdeq_slice,signoff,,,,,,,,scratch tree: trims count the FF spread with a 6 ps margin: spread 24.06 / 31.57 ps; taken back
slice-4,2026-12-21,ae4dd27,fdeq_slice,signoff,21.3,0,10.8,30,0,3743,,17 gates of port registers placed beside them: spread 21.86 / 23.04 ps; placed setup +26.4 ps; signoff --only slack clocks electrical pass; trunk 838.6 um on the rule 2.2 off
own-10,2026-12-21,ae4dd27,both,own checks,,,,,,,,every check passes: power 1.684 / 8.146 / 27.896 mW; spread top 21.86 / 23.04 ps; insertion 334.3 / 228.0 ps; 2666 hold buffers; flat +13.8 / +9.3 ps
signoff-6-record,2026-12-21,ae4dd27,fdeq_slice,signoff,21.3,0,10.8,,,3743,18887,--record --only size placement slack routing on both top configurations: runs/signoff.csv renewed (941 ps setup +70.3)
ir-12,2026-12-21,ae4dd27,fdeq_slice,ir estimate,,,,,,,,make ir-estimate IR_STAGE=final with own-10's full-load activity: VDD 1.115% VSS 1.094% against release-8's sign-off 1.11 / 1.08%
ci-10,2026-12-21,7ee46c9,both,ci,,,,,,,,.ci/run from a clean clone with an empty home and an environment cleared but for PATH FLOW_HOME and PDK_ROOT on four pinned CPUs beside release-8: every step passed in 679 s; exit 0
release-8,2026-12-21,7ee46c9,both,signoff,21.3,0,10.8,30,0,60140,18887,make signoff SIGNOFF_FLAGS=--release from a clean clone beside the lock: all four configurations SIGNOFF PASS with the release bars; every own check passes (power 1.684 / 8.146 / 27.896 mW; spread 21.86 / 23.04 ps; 2666 hold buffers; flat +13.8 / +9.3 ps); top IR 1.112% (0.950% at 941 ps); layouts equal slice-4 and release 2.2's lane; 55 min 5 s
handoff-8,2026-12-21,7ee46c9,both,hand-off,,,,,,,,make handoff in the release clone on release-8's layouts: MANIFEST of release 3.0 with 67 files at commit 7ee46c9; IR sum 1.616% on VDD at lane 0 (2.020% at 1.25 times); 1062 grade 23.77 mW full load; 9 min 38 s
slack-1,2026-12-21,2a25270,both,endpoint slack,13.8,0,,,,,,make endpoint-slack on release 3.0's final netlists and release-8's SS extraction: 14316 D pins in func at SS; control sequencer training store delay line and coefficients 99 to 100% at 95 ps or more; accumulators 65.8%; one pin held constant by the mode not counted; fails on a missing SPEF
reach-1,2026-12-21,2a25270,both,spare reach,,,,,,,,scripts/spare_reach.py at SS: added delay of a spare detour with an x1 driver and the driver's slew carried; reach at 80 ps NOR2x1 20.6 um (binds) INVx1 23.3 XOR2xp5 10.4 XOR2x1 14.7 um
spare-1,2026-12-21,2a25270,fdeq_lane,signoff,29.8,0,3.2,,,2702,17890,first layout with spares (25 um reach; 13 clusters; spare flip-flops as tree sinks of their nearest gate): signoff --only slack clocks electrical; hold +3.2 ps on scan_in[1] (flow +10.0); 324 clock buffers against 290
spare-1,2026-12-21,2a25270,fdeq_slice,signoff,16.4,0,10.6,,,3799,25985,first layout with spares (25 clusters); setup +16.4 ps on fdi_valid to port_training
spare-2,2026-12-21,2a25270,fdeq_lane,signoff,29.7,0,10.5,,,2698,17953,the lane's ECO reads its constraints again after the routed parasitics
spare-2,2026-12-21,2a25270,fdeq_slice,signoff,21.4,0,9.6,,,3813,26414,own checks: spread 26.30 / 27.04 ps (fail); standard cells 28.460 / 8.253 / 1.635 mW (full load over release 2.1's 28.384); 2750 hold buffers
spare-3,2026-12-21,2a25270,fdeq_lane,signoff,25.9,0,9.5,,,2712,18135,20 um reach (18 clusters; 18 spare flip-flops behind accumulator and estimate leaf gates; off the tree builder's sinks); XOR2x1; 291 clock buffers
spare-3,2026-12-21,2a25270,fdeq_slice,signoff,10.4,0,9.3,,,3808,26081,33 clusters; 36 spare flip-flops behind quiet leaf gates; setup +10.4 ps on fdi_valid to port_valid through two RVT hold buffers; own power 28.034 / 8.221 / 1.736 mW
spare-4,2026-12-21,2a25270,fdeq_slice,signoff,20.9,0,9.3,15,,3811,26096,the ECO rebuilds every hold buffer between an fdi port and its register with SLVT buffers (615); 941 ps +71.5 ps (lane +87.8); the layout that landed
own-11,2026-12-21,2a25270,both,own checks,,,,,,,,own checks on spare-4 with sign-off's extraction: every check passes but clock (top spread 17.94 / 29.55 ps at SS / FF; lane 15.92 / 14.56); power 1.737 / 8.222 / 28.040 mW; 2613 hold buffers; flat +18.4 / +7.7 ps; spares pass; spare clocks 0% of idle cycles and at most 5.00% at full load
spare-5,2026-12-21,2a25270,fdeq_slice,signoff,12.0,0,-2.0,,,3814,26151,scratch: the top's ECO and final stages read an OpenROAD extraction equal to sign-off's (checked: own clock 17.94 / 29.55 ps on it as on sign-off's); hold -2.0 ps on fdi_valid; taken back
spare-6,2026-12-22,2a25270,fdeq_slice,signoff,20.8,0,-3.0,,,3814,26139,scratch: only the trims read that extraction; own clock 23.08 / 25.26 ps; hold -3.0 ps on five merge chain paths; taken back
spare-7,2026-12-22,2a25270,fdeq_slice,signoff,11.9,0,-5.2,,,3819,26202,scratch: spare-6 with a hold repair after the last trim; own clock 23.13 / 25.94 ps; hold -5.2 ps on 31 endpoints; taken back
spare-fault-1,2026-12-22,d5536f1,both,spare check,,,,,,,,scripts/spare_check.tcl on release 3.0's final DEFs (release-8 layouts): FAIL no spare cells at both levels
spare-fault-2,2026-12-22,d5536f1,both,spare check,,,,,,,,FDEQ_EDIT=tests/cases/spare_open_input.tcl on spare-4's final DEFs: FAIL spare_c00_nand2_1/A is open at both levels
spare-fault-3,2026-12-22,d5536f1,fdeq_slice,spare idle,,,,,,,,scripts/spare_idle.py on release 3.0's netlist: FAIL no spare flip-flops; on spare-4's netlist with the full-load activity given as idle: FAIL 4.00% of cycles
eq-fault-1,2026-12-22,915a099,fdeq_lane,own equivalence,,,,,,,,make own-equivalence-fdeq_lane on spare-4's lane netlist with one NAND2x1 made an AND2x2 (_18345_): FAIL (the checker: not equivalent); on the unchanged netlists both levels pass in 12 s each
release-9,2026-12-22,d5536f1,both,signoff,20.9,0,9.3,15,0,60140,18887,make signoff SIGNOFF_FLAGS=--release from a clean clone beside the lock: every check of all four configurations passes the release bars but equiv (spare flip-flops' next states undecided: 8 in the lane and 13 in the top) and the top's levels with it; own checks pass but clock (top FF spread 29.55 ps); layouts equal spare-4 (MD5); IR top 1.114 / 1.080% lane 0.503%; 58 min 21 s
ci-11,2026-12-22,d5536f1,both,ci,,,,,,,,.ci/run from a clean clone with an empty home and an environment cleared but for PATH FLOW_HOME and PDK_ROOT on four pinned CPUs beside release-9: every step passed in 558 s; exit 0
ci-12,2026-12-22,915a099,both,ci,,,,,,,,.ci/run as ci-11 on the release commit beside release-9 and release-10: every step passed in 1006 s; exit 0
release-10,2026-12-22,915a099,both,signoff,20.9,0,9.3,15,0,60140,18887,make signoff from a clean clone beside the lock (without the release bars which admit no open item): SIGNOFF OPEN in all four configurations with 28 checks passed and equiv open (the top's levels with it); own checks pass but clock (top FF spread 29.55 ps) with the own equivalence check passing on both final netlists; layouts equal spare-4 and release-9 (MD5); 52 min 54 s
handoff-9,2026-12-22,915a099,both,hand-off,,,,,,,,make handoff HANDOFF_RELEASE=3.1 in the release-10 clone: MANIFEST of release 3.1 with 69 files (spare lists added); IR sum 1.616% on VDD at lane 0 (2.021% at 1.25 times); 1062 grade 23.89 mW full load; 8 min 46 s; a first run named the package 3.0 (the Makefile's default then)
spare-8,2026-12-22,c60a9f7,fdeq_slice,signoff,13.5,0,-2.8,,,3819,26192,scratch after the release: the top's ECO and final stages on an extraction equal to sign-off's for trims and repairs with TT in their sessions and the final stage's constraints read again after its parasitics; own clock 23.00 / 25.78 ps; hold -2.8 ps on fdi_valid to port_valid; not taken
rtl-32-1,2026-12-22,bba5da0,fdeq_slice,bench,,,,,,,,signoff --only bench coverage on the mended sequencer with release 3.1's testbench: 16 of 16 bench items and coverage 100% / 100% in 65 s; --only mutants: 100% / 95% (survivor 114 in the lane as before) in 427 s; make compare against release 2.1: 0 of 160 runs failed
slice-32-1,2026-12-22,68ce1ec,fdeq_slice,final,0,0,,12,0,3839,26566,top laid out again from synthesis on release 3.1's flow and lane in the working tree at eight threads in 7 min 10 s: flow setup +18.5 ps and hold +9.8 ps; global route 12 tracks over the derated capacity with 0 edges short; trunk 12 of 12 on the rule (844.1 um on and 2.1 um off); lane MD5 equal to a build of 0743e62
so-32-1,2026-12-22,68ce1ec,fdeq_slice,signoff,27.4,0,8.9,,,3839,26566,signoff --only slack clocks electrical on slice-32-1 at 1.25 GHz: 54 + 24 + 19 items pass; own clock on its extraction with the lane's (par_lane): top spread 24.90 ps at SS and 21.07 ps at FF and insertion 352.1 / 238.6 ps; lane 15.92 / 14.56 ps
equiv-retry-1,2026-12-22,68ce1ec,both,signoff,,,,,,,,signoff --only equiv again on both levels (the tool: row tried again with signoff 1.6d): lane 8 of 2709 registers undecided and top 11 of 3542 (spare flip-flops only) with every output proved; the row stays
tb-32-1,2026-12-22,eabaa22,fdeq_slice,bench,,,,,,,,the new cases in test=gate and test=headers: on release 3.1's fdeq_seq.sv and fdeq_slice.sv both runs fail on payload data (gate: edge 4912 onu 48 slot 0; headers: edge 47481 onu 44 slot 0 zero payload); on the mended RTL both pass; signoff --only lock design bench mutants coverage on eabaa22: all pass (bench 16 of 16 and mutants 100% / 95%) in 375 s
assert-fault-1,2026-12-22,eabaa22,fdeq_slice,bench,,,,,,,,the top's lane-input assertion with release 3.1's fdeq_seq.sv in test=gate: fires (lane 0 takes an input at an edge its root gate holds back; exit 1); silent on the mended sequencer in all twelve runs
ci-13,2026-12-22,9d9453b,both,ci,,,,,,,,.ci/run from a clean clone with an empty home and an environment cleared but for PATH FLOW_HOME and PDK_ROOT beside release-11: every step passed with coverage at both levels in 697 s; exit 0
release-11,2026-12-22,9d9453b,both,signoff,27.4,0,8.9,12,0,60140,19140,make signoff from a clean clone beside the lock in 50 min 17 s: lane configurations SIGNOFF OPEN with equiv open; top configurations SIGNOFF FAIL on record (cell area 3838.8 against the recorded 3743.4) besides equiv and levels open; every own check passes (clock 24.90 / 21.07 ps); final DEFs and netlists of both levels equal slice-32-1's (MD5)
signoff-7-record,2026-12-22,99ec36b,fdeq_slice,signoff,27.4,0,8.9,,,3839,,signoff --record --only size placement slack for fdeq_slice_1250 and fdeq_slice on release-11's layout in the working tree: runs/signoff.csv renewed (cell area 3838.75 um2; synthesized cells 19140; setup 0.027381 / 0.076381 ns; hold 0.008877 ns)
ci-14,2026-12-22,99ec36b,both,ci,,,,,,,,.ci/run as ci-13 on the release commit beside release-12 and release-13: every step passed with coverage at both levels in 1267 s (over the 20 minutes on a machine running two release runs); exit 0
release-12,2026-12-22,99ec36b,both,signoff,27.4,0,8.9,12,0,60140,19140,make signoff from a clean clone beside the lock in 76 min 38 s beside release-13 and ci-14: SIGNOFF OPEN in all four configurations with 28 checks passed in each and equiv open (the top's levels with it); every own check passes (clock 24.90 / 21.07 ps; flat +22.0 / +23.7 / +9.5 ps; 2768 hold buffers; 27.872 mW full load); exit 0; final DEFs and netlists equal release-11's (MD5)
release-13,2026-12-22,99ec36b,both,signoff,27.4,0,8.9,12,0,60140,19140,make signoff SIGNOFF_FLAGS=--release in the release-11 clone brought to 99ec36b without building again in 60 min: every check of all four configurations passes the release bars but equiv (undecided spare flip-flops: 8 of 2709 and 11 of 3542 registers) and the top's levels which follows the lane; own checks all pass
handoff-10,2026-12-22,99ec36b,both,hand-off,,,,,,,,make handoff in the release-12 clone in 13 min 17 s: MANIFEST of release 3.2 with 69 files; IR sum 1.616% on VDD at lane 0 (2.020% at 1.25 times); 1062 grade 23.75 mW full load; make handoff-doc HANDOFF_NAME=handoff-10 wrote the datasheet's tables
ci-15,2026-12-22,2392e8c,both,ci,,,,,,,,.ci/run as ci-13 on the records commit with nothing else running: every step passed with coverage at both levels in 718 s; exit 0
equiv-retry-2,2026-12-23,18fe92e,lane,signoff,,,,,,,,signoff --only equiv on the first layout of release 3.2 (the tool: row tried again): 8 of 2709 registers undecided (spare_c00_dff_2 and the other second flip-flops of their clusters); unchanged
equiv-tie-1,2026-12-23,18fe92e,both,signoff,,,,,,,,signoff --only equiv on scratch copies of the first layout's final DEFs with each cluster's second spare flip-flop's D moved from TIELO to TIEHI by text edit (not a layout): PASS at both levels in 20 and 27 s
layout-tie-1,2026-12-23,6f7caa9,both,final,22.5,0,10.9,35,0,60140,19140,both levels laid out again with the second spare flip-flop on TIEHI (lane 1 min 43 s and top 7 min 34 s at 8 threads): sign-off --only equiv slack clocks electrical PASS at both levels (lane +32.1 / +9.3 ps); own clock lane 14.80 / 14.59 ps and top 23.15 / 23.21 ps; 2723 hold buffers; spare check passes
spare-fault-4,2026-12-23,6f7caa9,both,own,,,,,,,,the spare check with tie levels in turn on the first layout of release 3.2: FAIL with 9 faults in the lane and 19 in the top (each second flip-flop's D not on the cluster's TIEHI)
signoff-8-record,2026-12-23,ca562ee,both,signoff,,,,,,,,signoff --record --only size placement slack on the layouts of layout-tie-1 for all four configurations: lane cell area 2734.3 um2 (was 2669.5) and setup +32.1 / +102.4 ps; top 3822.8 um2 and +22.5 / +76.0 ps
release-14,2026-12-23,26304f9,both,signoff,22.5,0,10.9,35,0,60140,19140,make signoff from a clean clone beside the lock in 63 min: layouts equal layout-tie-1's (MD5); every check of all four configurations passes but the lanes' record (cell area before signoff-8-record) and the tops' levels that follows it; equiv proved at every level; every own check passes (clock 23.15 / 23.21 ps; flat +18.7 / +23.4 / +9.2 ps; 2723 hold buffers; 28.180 mW full load; spare flip-flops at most 4.00% of full-load cycles)
tb-32-2,2026-12-23,dbf3e99,slice,bench,,,,,,,,signoff --only lock design bench at both grades on the testbench with the guard edge check and the model's predicted header outcomes: 16 of 16 bench items pass at 1.25 and 1.0625 GHz; the new checks fail on scratch RTL copies with the guard error an edge late or early and with a lone TRAIN_Y or an ignored closing that set or missed HDR_ERR
release-15,2026-12-23,46e1e71,both,signoff,22.5,0,10.9,35,0,60140,19140,make signoff SIGNOFF_FLAGS=--release from a clean clone beside the lock in 64 min 33 s: SIGNOFF PASS with the release bars in all four configurations (29 / 30 checks passed); every own check passes; final DEFs and netlists equal release-14's (MD5); signoff/pending empty
ci-16,2026-12-23,46e1e71,both,ci,,,,,,,,.ci/run from a clean clone with an empty home and an environment cleared but for PATH FLOW_HOME PDK_ROOT beside release-15: every step passed with coverage at both levels in 863 s; exit 0
handoff-11,2026-12-23,46e1e71,both,hand-off,,,,,,,,make handoff in the release-15 clone in 13 min 58 s: MANIFEST of release 3.2 with 69 files; IR sum 1.617% on VDD at lane 0 (2.022% at 1.25 times); 1062 grade 24.01 mW full load; make handoff-doc HANDOFF_NAME=handoff-11 wrote the datasheet's tables
ci-17,2026-12-23,b43caf4,both,ci,,,,,,,,.ci/run as ci-16 on the records commit with nothing else running: every step passed with coverage at both levels in 801 s; exit 0
probe-40-1,2026-12-23,46e1e71,fdeq_lane,unit bench,,,,,,,,scratch copy of tests/unit/fdeq_lane_tb.sv with exact drop edges after BIST and reset entry in place of four don't-care cycles: egress matched with BIST dropping bins due from the second cycle after bist_mode rises and reset from the cycle after rst_n falls; the old reset edge failed at cycle 2571 (bin expected and missing) and a BIST edge one cycle earlier failed at 2266 (bin came)
probe-40-2,2026-12-23,46e1e71,both,unit bench,,,,,,,,the unit benches of tests/unit as committed: fdeq_inv_tb passes (22235 bins); fdeq_lane_tb fails 9 gate-edge checks in cycles 3 to 11 of its opening reset (expects the root gate open while rst_n is low); fdeq_top_unit_tb does not compile (its inverse stand-in lacks test_mode and bist_active); no target runs them
ci-18,2026-12-23,1826bd4,both,ci,,,,,,,,.ci/run from a clean clone of release 3.2.1 with an empty home and an environment cleared but for PATH FLOW_HOME PDK_ROOT: every step passed with coverage at both levels in 884 s; exit 0
