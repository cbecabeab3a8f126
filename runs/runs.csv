run,level,stage,wns_ps,tns_ps,hold_ps,overflow,drc,area_um2,utilization_pct,cells,notes
synth-01,antenna,synthesis,,,,,,4591,,31449,first synthesis of the full RTL; 13 SRAMs; SLVT 15.8%
synth-01,demap,synthesis,,,,,,8319,,57050,first synthesis with antenna as a black box; 4 SRAMs; SLVT 11.9%
antenna-place-00,antenna,placement,-35.1,-943.1,,,,5083,40.2,31449,first placement; 18 um SRAM channels
antenna-place-01,antenna,6_place,-2.4,-6.2,-8.2,,,5083,61.5,39542,channels 8.424 um from SRAM interface at 30% density; strip 23.724 um; die 172.368 x 177.120; was 40.2% with 18 um channels
antenna-place-01,antenna,7_groute,-97.5,-3124.0,,51,,5083,61.5,39542,global route M2-M6 with 25% reserve; 51 edges one track over on M6 at SRAM pin edges; WNS on routed estimates
antenna-abstract-01,antenna,abstract,-89.9,,,,,5083,61.5,,LEF and SS/TT/FF Liberty from 7_groute; one corner a session; no set_driving_cell; ideal clock
demap-place-01,demap,6_place,-130.6,-26196.2,0.0,,,10686,60.0,,provisional 197.4 um abstract; station free; llr_ready to station
demap-place-01,demap,6_place,-51.5,-1291.0,0.0,,,10571,60.0,,station region in the south strip; worst u_llr scale_2 to low_3
demap-place-01,demap,7_groute,-72.8,-2689.4,,5752,,10571,60.0,,station in the strip; overflow in the strip at the LLR pins and column south end
demap-place-01,demap,6_place,-304.2,-32449.5,,4527,,,60.0,,station region in the east channel; outputs miss over u_ant2; rejected
demap-place-01,demap,7_groute,-164.2,-24075.1,,18561,,10561,60.0,,soft blockages over the rest of the strip; channels overflow; rejected
demap-place-02,demap,6_place,-108.9,-5766.9,-0.3,,,10503,33.2,67562,partition views 172.4 um; die 452.3 x 376.9 at 1.2:1; column 105 um
demap-place-02,demap,7_groute,-122.5,-18898.0,,1233,,10503,33.2,67562,946 edges over the 25% reserve
demap-place-03,demap,6_place,0.0,0.0,0.4,,,10503,33.2,67562,setup repair at placement; SLVT 8.8%
demap-place-03,demap,7_groute,-31.0,-456.4,,1226,,10503,33.2,67562,928 edges over the 25% reserve in the south strip; worst u_llr unit_1 to scale_2
antenna-place-02,antenna,6_place,-23.4,-47.1,,,,,61.7,,stores mask absent terms; banks registered early; read mux grouped by channel; setup repair at placement (trial in a separate build folder)
antenna-place-02,antenna,7_groute,-102.3,-767.4,,14,,,61.7,,overflow 51 to 14 edges (7 before repair was added)
antenna-signoff-01,antenna,10_finish,24.0,0.0,8.7,0,0,5504,80.3,36248,stitched 8x843 chains; tree on M5 with SRAMs on own buffers; reserve 20% M3 and 10% M6; netlist older than RTL; fails rtl gatesim ir electrical record
antenna-signoff-02,antenna,10_finish,21.2,0.0,10.1,24,0,5444,80.1,35595,M5 straps at 2.472 um placed by the channel ends; SRAMs on the register tree; static drop 0.29%; SIGNOFF PASS
flat-timing-01,flat,final,21.0,,3.0,,,,,,demap with four antenna copies and both SPEFs; 40 passed 0 failed at SS and FF in func and shift; worst bus smp hold 3.0 ps at FF; north samples routed through the column
demap-signoff-01,demap,10_finish,16.2,0.0,3.8,0,0,11031,,71391,first routed top on the partition views of 23:21; station logic joined to its region and spread over its pins; reserve 20% M3-M5 and 10% M7; sign-off drc pending; fails electrical ir equiv rtl gatesim structure crossings
demap-signoff-02,antenna,10_finish,21.2,0.0,10.1,24,0,5444,80.1,35595,rebuilt from synthesis after the assertion removal; netlist and layout unchanged from antenna-signoff-02; SIGNOFF PASS as antenna-full3
demap-signoff-02,demap,10_finish,28.1,0.0,3.9,20,0,11166,,73166,partitions chained in series by the RTL and top flops after u_ant2; bumps on M8xM9 crossings; M8 every 20 um; M7 close pairs on partition pin middles; sign-off setup 33.9 ps SS hold 5.5 ps FF; drc 0; fails ir (VDD 5.93% VSS 3.98%) and port_buffers (15)
flow-merge-01,both,all,,,,,,,,,shared procedures in flow/common.tcl for loading; scan swap and stitch; route and finish reports; every stage DEF and final.v of both levels byte-identical to the cf4525f baseline from synthesis; GDS differs only in record dates
demap-grid-01,demap,6_place,,,,,,,,,partition M6 supply pins cut into 2.16 um pieces every 10.8 um; M7 pairs on them; M7 bands dropped; M8 and M9 1.6 um straps of each net every 10 um; 219 bumps staggered by 20 um; trial build judged by signoff grid and ir only: VDD 0.99% VSS 0.96% (was 5.93% and 3.98%); partition 0.28% and 0.31%
demap-place-04,demap,6_place,0.0,0.0,42.6,,,,,,second setup repair after legalization; on the 5_grid database of the CI build of 7d8fef3 placed WNS -6.7 -> 0.0 ps
synth-lanes1-01,both,synthesis,,,,,,9511,,65192,LANES=1 (one RE per cycle; carriers 0 and 1); antenna 20568 cells 3012 um2 SLVT 10.0%; demap 44624 cells 6499 um2 SLVT 7.3%; cells and area are the two summed; 13 SRAMs kept in the partition (7 hold words); LANES=2 netlists proved equivalent to the 4ca00f7 RTL
probe-noise-commit-01,demap,bench,,,,,,,,,symbol start 1 to 23 cycles after a carrier's last transfer let its late noise commit overwrite the default; RTL before the fix fails +case=noise_commit in both simulators; commit now gated by a per-carrier armed flag (4 flops); 26 of 26 runs pass
signoff-03,antenna,10_finish,24.6,0.0,9.7,0,0,5456,,31568,release 1.0; make signoff from an empty build at 956eeb0; SIGNOFF PASS; drop 0.28% and 0.31%; 115.2 mW; layout byte-identical to the two stopped attempts
signoff-03,demap,10_finish,18.4,0.0,12.9,0,0,11311,,62181,release 1.0; SIGNOFF PASS; drop 1.23% and 1.35%; 526.5 mW; port buffer on every input; flat timing 16.8 ps setup SS and 6.8 ps hold FF; gate-level 2.00 REs per cycle latency 28 loop 21
release-1.0,antenna,release,24.6,0.0,9.7,0,0,5456,,31568,signoff run --release at 3cb8ea3 on the layouts of signoff-03; SIGNOFF PASS (28); locked limits compared
release-1.0,demap,release,18.4,0.0,12.9,0,0,11311,,62181,signoff run --release at 3cb8ea3 on the layouts of signoff-03 with the partition's own report named in the configuration; SIGNOFF PASS (30) with levels and record
mutants-02,antenna,mutants,,,,,,,,,config_change gains a tail (noise default 0x9A with Q_LOG 0x92 after a flag-clearing cut; 20408 -> 35780 stim lines); partition mutant 29 (lane-1 gain mux) caught; 27/30 and 16/20; top 29/30 unchanged
release-1.0b,both,release,18.4,0.0,12.9,0,0,,,,signoff run --release at 3129713 (longer config_change) on the layouts of signoff-03; SIGNOFF PASS antenna (28) and demap (30); figures unchanged
demap-eco1-r1,demap_eco1,eco,-68.4,-237,10.9,,0,,,,cone copy to the nearest matching start net reused release 1.0's 13-level increment chain; 64 added 53 swept 0 moved
demap-eco1-r2,demap_eco1,eco,-23.9,-24,10.9,,0,,,,start nets no deeper than the patched ones; 82 added 76 swept; enable inverter drives 16 bits
demap-eco1-r3,demap_eco1,eco,15.6,0,4.7,,0,,,,repair with nothing held: 196 slew buffers on start nets; 13 start cells moved; 516 nets rewired; shift-path hold 4.7 ps
demap-eco1-r4,demap_eco1,eco,10.0,0,10.9,,0,,,,start cells and nets held during repair; repair_design still moved one start cell 0.27 um
demap-eco1-r5,demap_eco1,eco,10.0,0,10.9,,0,,,,start cells and nets held during repair and moved cells put back; 87 added 76 removed 0 moved 265 rerouted; trial signoff 30 pass (record not yet written)
signoff-04,all,signoff,18.5,0.0,12.9,0,0,11312,,62954,make signoff RECORD=1 at 56deb88 from an empty build beside the locked limits; SIGNOFF PASS antenna (27) demap (29) demap-eco1 (30); own checks 26/0 in 145 min; ECO 87 added 76 removed 0 moved 265 rerouted
power-02-r1,antenna,cts,-7.3,-24,10.6,,,,,,SRAM gates hung above the nearest register leaf; SRAM clock 421-516 ps against the registers' 241
power-02-r2,antenna,cts,8.7,0,15.9,,,,,,SRAMs built into the tree as sinks and ICGx1 gates put back; SRAM clock 400-424 ps (gate arc 168 ps)
power-02-r3,antenna,final,11.9,0,9.0,,,,,,gates become ICGx8DC in SLVT; SRAM clock 242-275 ps against 245; sign-off 80.76 mW; electrical failed on rst_n's port buffer
power-02-r4,antenna,final,24.8,0,6.6,,,,,,port buffers and single port loads kept through repair; trial sign-off failed only record (80.89 mW)
signoff-05,all,signoff,29.2,0.0,12.1,0,0,11366,,62535,make signoff RECORD=1 at ac914a1 from an empty build beside the locked limits and bench; SIGNOFF PASS antenna (28) demap (29); 378.0 mW block 80.89 mW partition; own checks 16 passed 1 failed (partition placed WNS -19.0 ps then listed open); release runs at 6902163 SIGNOFF PASS antenna (29) demap (30)
synth-lanes1-02,antenna_1l,synthesis,,,,,,2944,,20106,store takes 7 SRAMs at one lane; SLVT 9.7%; two-lane netlists byte for byte release 1.2's
synth-lanes1-02,demap_1l,synthesis,,,,,,6480,,44363,one-lane top; 4 SRAMs; SLVT 6.4%
antenna-place-05,antenna,6_place,14.7,0.0,,,,,,,legalize before setup repair; was -19.0 ps with ideal clocks; trial sign-off +23.5/+9.5 ps
demap-1l-floorplan-01-r1,antenna_1l,final,-31.2,-33,2.0,,0,17636,61.3,20106,one SRAM row north of the logic; 151.2 x 116.64 um; builder's RVT tree 340 ps deep failed the lane gate's enable
demap-1l-floorplan-01-r2,antenna_1l,final,19.3,0,2.0,,0,17636,61.3,20106,tree from SLVT buffers (latency 201-213 ps)
demap-1l-floorplan-01-r3,antenna_1l,final,18.8,0,7.5,,0,17636,61.5,20137,after legalize-before-repair and the one-lane held-part write
demap-1l-floorplan-01-r3,demap_1l,7_groute,0.0,0.0,,2,,116901,55.7,44363,374.544 x 312.120 um; column 69.7 um at 55%; south strip 66.96 um; 2 gcell edges at 105% (0 on the first placement)
demap-1l-floorplan-01-r3,demap_1l,final,26.2,0,14.7,0,0,116901,,44363,flow's own final timing
signoff-06,all,signoff,16.4,0.0,6.7,0,0,170482,,62535,make signoff RECORD=1 RELEASE=1 at 78827ba from an empty build; SIGNOFF PASS antenna (28) demap (29) antenna_1l (27) demap_1l (29) and release runs 29 30 28 30; 377.0 mW block 80.7 mW partition; derivative 216.9 mW 43.8 mW 116903 um2; own checks 46 passed 0 failed in 2 h 25 min
spare-plan-01,all,plan,,,,,,,,,spare cluster of 19 RVT cells from release 1.1's change as spare gates; 48 um reach and 43.2 um grid at the slow corner; decap capacitance 5.36 fF a DECAPx10 (16.7 fF/um2) from the kit's models; decap need 537 and 957 pF two-lane
spares-01-r1,antenna,final,38.3,0,9.4,,0,30530,,31044,first mix (20 cells) on a 50 um grid and decap in 50% of free sites; sign-off logic and timing checks passed with no entry for the spares
spares-01-r2,antenna,final,10.9,0,7.1,,0,30530,,31044,planned mix and grid and decap in 90%; repair on the global routes left the multiply path at -3.0 ps
spares-01-r3,antenna,final,25.8,0,7.5,,0,30530,,31044,setup repair with a 10 ps margin
spares-01-r4,demap,final,15.6,0,6.0,3,0,170482,,62535,edge and slot regions and decap split at region edges; worst path llr_ready into the station
signoff-07,all,signoff,24.1,0.0,6.7,0,0,170482,,62535,make signoff RECORD=1 RELEASE=1 at 59590b9 from an empty build; spares and decap at all four levels; SIGNOFF PASS antenna (28) demap (29) antenna_1l (27) demap_1l (29) and release runs 29 30 28 30; 377.7 mW block 80.9 mW partition; derivative 217.9 mW; own checks 52 passed 6 failed (two script faults fixed at 39ab07b and 894e459 and passed when run again) in 2 h 43 min
release15-01,demap,signoff,23.9,0.0,6.8,,0,170482,,62908,release 1.5 counter clear in metal on release 1.4's routed top at 15a738a; 5 spare gates; 0 cells added removed resized or moved; 14 nets rerouted; SIGNOFF PASS (30); release run PASS (31); 377.7 mW
release15-01,demap_1l,signoff,48.1,0.0,14.7,,0,116903,,44420,release 1.5 counter clear in metal on release 1.4's routed derivative top at 15a738a; 9 spare gates; 0 cells changed; 24 nets rerouted; SIGNOFF PASS (30); release run PASS (31); 217.9 mW
release15-02,demap,signoff,23.9,0.0,6.8,,0,170482,,62908,tests/release15.sh again at 3b6429b without release runs; 17 of 17 own steps passed incl. block SDC with release 1.5 hand-off SDC; SIGNOFF PASS (31)
release15-02,demap_1l,signoff,48.1,0.0,14.7,,0,116903,,44420,tests/release15.sh again at 3b6429b without release runs; 17 of 17 passed; SIGNOFF PASS (31)
signoff-08,all,signoff,24.1,0.0,6.7,0,0,170482,,62535,make signoff RECORD=1 RELEASE=1 at 8d5c39a from an empty build; releases 1.4 and 1.5; SIGNOFF PASS antenna (28) demap (29) antenna_1l (27) demap_1l (29) demap-r15 (30) demap_1l-r15 (30) and release runs 29 30 28 30 31 31; figures equal to signoff-07 and release15-01 (1.5 top +23.9/+6.8 ps; one-lane 1.5 top +48.1/+14.7 ps); own checks 98 passed 0 failed in 3 h 47 min
grade-trial-01,antenna_1g2,route,-17.8,-872,-18.5,,0,30683,61.6,32447,release 1.4's RTL at 0.833 ns; placed -48.1 ps (update multiply); routed fails only on the samples (700 ps budget)
grade-trial-01,demap_1g2,route,-38.2,-646,10.5,3,0,170482,34.7,64820,release 1.4's RTL at 0.833 ns; placed 0.0 ps on ideal clocks; routed fails on llr_ready into the station (-38.2 ps) and the LLR unit (-14.0 ps)
grade-close-01,antenna_1g2,route,13.0,0,7.9,,0,31371,61.5,34522,grade RTL (update multiply and scaling in two stages each); placed 0.0 ps; scan inputs at 540 ps
grade-close-01,demap_1g2,route,18.8,0,14.6,12,0,170482,39.0,66030,round 5: sample station moved above its pins; LLR station with ready into its control registers held at the pin; outputs buffered
signoff-09,grade,signoff,13.2/28.1,0.0,8.7/16.6,12,0,170482,,66030,make signoff RECORD=1 RELEASE=1 PRODUCTS=grade1g2 at 5c97392 from an empty build; SIGNOFF PASS antenna_1g2 (28) demap_1g2 (29) and release runs 29 30; flat +22.8/+4.6 ps; power 94.72 and 443.88 mW; own checks 31 passed 0 failed in 1 h 34 min
signoff-10,block,signoff,34.5/47.8,0.0,6.0/14.6,,0,170482,,62705,make signoff RECORD=1 at aa5581b (release 1.7); SIGNOFF PASS antenna (28) demap (29); flat +34.0/+9.2 ps; power 81.29 and 379.41 mW
signoff-10,lanes1,signoff,40.1/51.9,0.0,8.8/16.6,,0,116903,,44831,make signoff RECORD=1 at aa5581b (release 1.7); SIGNOFF PASS antenna_1l (27) demap_1l (29); flat +39.4/+4.5 ps; power 44.01 and 218.58 mW
signoff-10,grade,signoff,1.9/17.8,0.0,9.0/12.4,,0,170482,,65688,make signoff RECORD=1 at aa5581b (release 1.7); SIGNOFF PASS antenna_1g2 (28); demap_1g2 SIGNOFF FAIL on clock slew 60.399 ps at TT against 60 (7 pins) with every other check passed; its steps by hand beside the block's top; flat +17.9/+9.7 ps
grade-eco-01,demap_1g2,eco,14.0,0,13.5,,0,170482,,65688,clock slew ECO stage on signoff-10's routed grade top: clkbuf_leaf_214_clk_core BUFx5 to BUFx8 in place of a DECAPx10 1.35 um away; worst clock pin at TT 63.0 to 46.2 ps by the flow's extraction; 2 nets rerouted with 0 router violations; slack is the fill stage's final SS setup and FF hold; the first version's legaliser moved the buffer 215 um and the stage's check failed at 271.6 ps; block and one-lane tops unchanged byte for byte
signoff-11,grade,signoff,1.9/17.3,0.0,9.0/12.4,,0,170482,,65688,make signoff RECORD=1 RELEASE=1 PRODUCTS=grade1g2 at 97980bc on signoff-10's grade layouts after the ECO; SIGNOFF PASS antenna_1g2 (28) and release (29); demap_1g2 clock slew 47.398 ps passed but FAIL on the two pending rows left in the commit; block SDC check failed by up to 2.9 ps until written again; flat +17.3/+9.7 ps; stopped in the top's release run
signoff-12,grade,signoff,1.9/17.3,0.0,9.0/12.4,,0,170482,,65688,make signoff RECORD=1 RELEASE=1 PRODUCTS=grade1g2 at e70323e on the grade's layouts after the clock slew ECO (release 1.7); SIGNOFF PASS antenna_1g2 (28) demap_1g2 (29) and release runs 29 30; clock slew 47.398 ps at TT; flat +17.3/+9.7 ps; power 95.14 and 445.93 mW; own checks 31 passed 0 failed in 2 h 4 min
release17-01,block+lanes1,signoff,,,,,0,,,,signoff run --release on signoff-10's layouts of the block and the derivative (byte for byte) at 5f5094f; SIGNOFF PASS antenna (29) demap (30) antenna_1l (28) demap_1l (30); record checks passed; by hand in two chains of 8 and 7 cores in 1 h 14 min
