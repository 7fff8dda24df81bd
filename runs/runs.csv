run,commit,stage,wns_ns,tns_ns,hold_ns,overflow,drc,cell_area_um2,note
synth-l3,fe660fe,synthesis,,,,,,1770000,LEVELS=3: 105727 logic cells
synth-l2,fe660fe,synthesis,,,,,,1160000,LEVELS=2: 67752 logic cells
place-p1,none,global placement,1.622,0.000,,0.10,,922075,placeholder top before the RTL; ideal clocks
place-p2,none,detailed placement,1.612,0.000,-0.675,0.10,,1022119,placeholder top; repair and legalization fixed
place-1,17546f6,detailed placement,1.090,0.000,-0.671,0.099,,1565566,LEVELS=2; ideal clocks; utilization 61.5%
place-2,0ce641a,detailed placement,1.090,0.000,-0.671,0.099,,1566451,LEVELS=2; ideal clocks; core 4050 x 2861; utilization 55.9%
grt-t62,72bc6dd,trial global route,0.801,0.000,,45487,,1566451,density 0.62 with Metal5 band straps; overflow in the strap rows; ideal clocks
grt-t40,72bc6dd,trial global route,1.545,0.000,,47360,,1565461,density 0.40 with Metal5 band straps; ideal clocks
place-3,72bc6dd,detailed placement,1.567,0.000,,,,1565461,density 0.40; no band straps; WNS from global placement; ideal clocks
cts-1,72bc6dd,clock tree,1.323,0.000,0.040,,,1712460,SRAM advance target 1.0 on input registers; 729 hold buffers
cts-2,72bc6dd,clock tree,1.327,0.000,0.040,,,1712779,target 1.05 on the earlier mean; 737 hold buffers
grt-1,72bc6dd,global route,1.305,0.000,0.060,0,,1715479,from cts-2; SRAM advance fell to 0.826 ns at d1
cts-3,72bc6dd,clock tree,1.338,0.000,0.040,,,1712946,target 1.15; 740 hold buffers; SRAM hold +0.244 ns slow
grt-2,72bc6dd,global route,1.307,0.000,0.060,0,,1715575,from cts-3; SRAM advance 0.935 to 1.114 ns; 280 antennas repaired
route-1,72bc6dd,detailed route,,,,0,0,1715815,from grt-2; 0 router markers; 18 antenna nets repaired in two rounds; 306 diodes
signoff-1,72bc6dd,sign-off,,,-0.048,0,,1715815,first full run on grt-2 routed; 29 slew pins over 1.2 ns; IR 0.14%; LVS pass; DRC not finished
repair-t1,8260cb9,route repair,1.627,0.000,-0.050,,,1715815,trial on route-1: extraction matches signoff-1 hold; DRT-1010 on 69-71 SRAM nets after reroute; withdrawn
place-4,8260cb9,detailed placement,,,,,,1565486,frozen outline 4216.80 x 2808.54 from a clean checkout
cts-4,8260cb9,clock tree,1.205,0.000,0.031,,,1714118,frozen outline; 767 hold buffers
grt-3,8260cb9,global route,1.473,0.000,0.000,0,,1718977,frozen outline; SRAM advance 0.927 to 1.086 ns; 225 hold buffers
route-2,c226003,detailed route,,,,0,0,1719195,frozen outline; 0 router markers; antennas repaired in two rounds
signoff-2,c226003,sign-off,1.741,0.000,-0.039,0,0,1719195,frozen outline from a clean checkout; SIGNOFF OPEN (rtl slack electrical); 6 slew pins over 1.2 ns; DRC main and well clean; LVS pass; IR 0.16%
repair-t2,90df708,post-route repair,1.741,0.000,0.011,,0,,trial on signoff-2's route.odb: extraction in its own session; no DRT-1010; 10 drivers upsized; 19 cells added; 0 pins over 1.2 ns
cts-5,90df708,clock tree,1.374,0.000,0.039,,,,trial on signoff-2's placement with clock wires estimated on Metal5; routed and extracted: branch means 3.121 to 3.362 ns; register skew 0.39 ns at slow
signoff-3,b5d6a12,sign-off,2.029,0.000,0.013,0,0,1652726,clean checkout; SIGNOFF FAIL: electrical (one net at 1.272 ns) and clocks (192 ps at one sink); rtl equiv slack drc lvs ir pass; hold cells 0.37%
repair-t3,cae52f1,post-route repair,2.029,0.000,0.013,,0,,trial on signoff-3's route.odb: 4 drivers upsized and 2 nets buffered; no pin over 1.2 ns
eco-t1,cae52f1,rev B ECO,2.037,0.000,0.021,,0,,trial on signoff-3's final.odb at rev B's limits: 126 cells added, 147 resized, 58 moved; no pin over 0.75 ns; worst clock slew 0.602 ns
signoff-4,eff5da7,sign-off,1.964,0.000,0.013,0,0,1654034,clean checkout of both revisions; rev A SIGNOFF PASS (28 passed) and every project check passed; post-route: 6 cells added 4 resized; hold cells 0.42%; worst slew 1.054 ns
signoff-4-revb,eff5da7,rev B ECO and sign-off,2.020,0.000,0.021,0,0,1656478,same run as signoff-4; SIGNOFF FAIL ife_revb on frozen clock_tree (ECO buffer after the u_shadow gate); clock report SRAM advance 1.204 ns; 122 cells added 148 resized 59 moved
cts-6,b60cc69,clock tree to extraction,1.631,0.000,0.000,0,0,,trial on signoff-4's placement: gated branch roots at their gates and SRAM target 0.95 ns; worst clock pin 0.342 ns; SRAM advance 1.037 ns; skew 0.717 ns at slow; not signed off
cts-7,aa58ddf,clock tree to extraction,1.439,0.000,,0,0,,trial on signoff-4's placement: gated branches balanced by 9 buffers ahead of their gates; core_clk skew 0.430 ns slow 0.201 ns fast; SRAM advance 1.036 ns; worst clock pin 0.306 ns; 152 hold buffers at the tree and 280 at global route
signoff-5,aa58ddf,sign-off,1.975,0.000,0.015,0,0,1653998,clean checkout of both revisions (158 min); rev A SIGNOFF PASS (28 passed) and every project check passed; release run of rev A afterwards PASS (29 passed); skew 0.428 ns slow; SRAM advance 1.037 ns; hold cells 0.43%; worst slew 1.08 ns
signoff-5-revb,aa58ddf,rev B ECO and sign-off,1.975,0.000,0.022,0,0,1656295,same run as signoff-5; SIGNOFF FAIL ife_revb on electrical only: 3 pins at 0.768 ns on a net that the second pass rerouted; frozen passed; 112 added 55 moved; hold share 0.10%
eco-t2,e43f5f0,rev B ECO third pass,1.975,0.000,0.022,,0,1656302,trial on signoff-5's second-pass database: 1 driver upsized 4 nets rerouted; sign-off of ife_revb without --record: 29 passed and record failed (figures against signoff-4's); worst slew 0.674 ns; 112 added 56 moved
signoff-6,e43f5f0,sign-off (release 1.0),1.975,0.000,0.015,0,0,1653998,clean checkout; make signoff-flow SIGNOFF_ARGS=--record after a make signoff that built the flow and stopped at --record with --release; rev A SIGNOFF PASS (28 passed) and every project check passed; --release PASS (29 passed); netlist and DEF equal to signoff-5's; hold cells 0.43%; worst slew 1.080 ns
signoff-6-revb,e43f5f0,rev B ECO and sign-off (release 1.0),1.975,0.000,0.022,0,0,1656302,same checkout; make eco then make signoff-revb SIGNOFF_ARGS=--record; SIGNOFF PASS (29 passed) and every project check passed; --release PASS (30 passed); 112 added (0.12%) 56 moved (0.06%); hold share 0.10%; worst slew 0.674 ns
decks-1,ac3ea04,full DRC decks on release 1.0 rev A GDS,,,,,0,,signoff run of signoff/ife_decks.toml --only drc on signoff-6's GDS (SHA-256 593cf43e...4192); main deck and extra decks 1 2 3 5: 0 markers; extra decks 0 and 4 stopped after 142 min to free memory
eco-t3,ac3ea04,rev B ECO with repeats,1.975,0.000,0.022,,0,1656302,trial of the ECO with repeats on signoff-6's rev A (eco files of ac3ea04 before two edits to eco.mk's report arguments): repair and two repeats; repeat 1 stop test not met (0.768 ns at _237155_/B); repeat 2 met at 0.010 ns tolerance (0.674 ns); netlist and DEF equal to signoff-6 rev B after buffer names; 59 min on a shared machine; no sign-off
model-1,ac3ea04,timing models read back (release 1.0 views),,,,,,,model comparison of ac3ea04 on signoff-6's views without drivers or derates: FAIL; every output 14 to 24 ps late at the slow corner (m_axis_* setup -0.022 ns against 0.020); inputs within 0.5 ps; trial models with the parasitics read again after the SDC: PASS within 2 ps
spare-1,3b5eccc,spare cells trial (rev A flow and sign-off),2.009,0.000,0.028,0,0,1685001,tiled sites; 171 clusters; rev A sign-off without --record: 28 passed and record failed (figures against signoff-6's); every project check passed but spare-cells: clkbuf_8_85__f_core_clk_root_regs 201.0 um from its nearest cluster; utilization 55.74%; 375 hold cells
signoff-7,d68085b,sign-off (rev A),1.942,0.000,0.030,0,0,1685440,clean checkout; make signoff SIGNOFF_ARGS=--record; ife SIGNOFF PASS (29 passed); every project check passed but spare-cells: 60 SRAM clock branch buffers named after their port controller counted as control registers (158.4 um against 150); 182 clusters 1.86%; utilization 55.74%; worst slew 1.073 ns
signoff-7-revb,d68085b,rev B ECO and sign-off,1.942,0.000,0.022,0,0,1687514,same make signoff; ECO repair pass and one repeat (stop test met at 0.010 ns); ife_revb SIGNOFF PASS (30 passed); 95 added 60 moved 149 resized; spare-cells failed as for rev A; eco-correlation PASS (0.6 ps); worst slew 0.675 ns
model-2,d68085b,timing models read back (signoff-7 views),,,,,,,make handoff then make -j4 model-compare in signoff-7's checkout: PASS; 8 cases within 3 ps without drivers; with the constraints' drivers up to 83 ps at the slow corner and 18 ps at the fast corner (not judged)
decks-2,d68085b,full DRC decks on signoff-7's rev A GDS,,,,,0,,make decks-ife; GDS SHA-256 67fc4c8f...12b1 (the hand-off's); main deck and all six extra decks 0 markers; extra 4 118 min and extra 0 132 min; 142 min in all; drc PASS
signoff-8,8308218,sign-off (release 1.1),1.942,0.000,0.030,0,0,1685440,clean checkout beside the lock; make signoff SIGNOFF_ARGS=--record 158 min exit 0; ife SIGNOFF PASS (29 passed) and every project check passed; final.def and final.v equal to signoff-7's; 182 spare clusters 1.86%; utilization 55.74%; hold cells 0.44%; worst slew 1.073 ns
signoff-8-revb,8308218,rev B ECO and sign-off (release 1.1),1.942,0.000,0.022,0,0,1687514,same make signoff; ECO repair pass and one repeat (stop test met); ife_revb SIGNOFF PASS (30 passed) and every project check passed; 95 added (0.10%) 60 moved (0.06%) 149 resized; hold share 0.08%; eco-correlation 0.6 ps; worst slew 0.675 ns
release-8,8308218,release bars (release 1.1),,,,,,,make release in signoff-8's checkout after make signoff: 53 min exit 0; ife SIGNOFF PASS (30 passed) and ife_revb SIGNOFF PASS (31 passed) at the release bars
decks-3,d68085b,full DRC decks on signoff-7's rev B GDS,,,,,0,,make decks-ife_revb; GDS SHA-256 afdc80ba...0087 (the hand-off's); main deck and extra decks 1 to 5 0 markers (extra 4 127 min); extra 0 stopped after 10 min for memory, so drc FAIL (could not run); 138 min; a first attempt at 14:19 was ended by the kernel's memory limit
rebuild-9,aef6c0e,rev A and rev B rebuilt for release 1.2,1.942,0.000,0.022,0,0,1685440,make flow-gds eco in this checkout: 75 min on eight threads; DEF and final netlists equal to signoff-8's and GDS equal but for header dates (make stepping-start)
patch-1,uncommitted,patch route (rev A),,,,,8,,first route of 115 patch nets with every other net held: 8 Metal2 shorts at used spares' outputs under held wires of other nets; stopped after 30 iterations
patch-2,uncommitted,patch route and timing (rev A),1.941,0.000,-0.089,0,0,1685440,spares with every access point covered left out and 3 nets released: 0 markers; hold -0.089 ns on the scan path to a neighbour on another clock leaf; a base net at 9 loads; 1 antenna violation; worst patch transition 1.142 ns
patch-3,uncommitted,patch route and timing (rev A),1.941,0.000,0.030,0,0,1685440,chain neighbour on the flop's own leaf; full cut nets passed over; own-cluster output buffers; jumpers: rev A limits met; worst patch transition 1.003 ns
patch-4,uncommitted,patch route and timing (both),1.941,0.000,0.022,0,0,1685440,branch buffers beside base nets: rev A1 met; rev B1 0.973 ns worst transition with 25 pins on 6 nets over 0.75 ns
patch-5,uncommitted,patch route and timing (both),1.941,0.000,0.022,0,0,1685440,branch length weighted 2 and 3: weight 2 failed rev A1 (1.403 ns); weight 3 rev B1 0.887 ns and 1 antenna violation
patch-6,uncommitted,patch route and timing (both),1.941,0.000,0.022,0,0,1685440,spare gates as buffer stages and clock-crossed spare gates left out and output buffers up to 250 um: rev B1 1.053 ns with 11 pins over
patch-7,ce2a51a,patch route and timing (both),1.942,0.000,0.022,0,0,1685440,drive reach by master and branch buffers to 140 um: rev A1 met; rev B1 0.766 ns on 3 pins of one net; kept
patch-8,uncommitted,patch route and timing (both),1.942,0.000,0.022,0,0,1685440,as patch-7 with weight 4: rev B1 0.826 ns with 5 pins over; not kept
signoff-a1-1,ce2a51a,rev A1 sign-off (release 1.2),1.942,0.000,0.030,0,0,1685440,signoff run signoff/ife_a1.toml --record and the project checks on patch-7's rev A1: SIGNOFF PASS (30 passed) and every project check passed in 30 min; frozen 0 changes; 52 spares used; chain 3 1675 flops; worst slew 1.096 ns; an earlier run failed frozen (outline) and utilization on the core area that a DEF read back loses and the guard on the macros' LOCKED status read back as FIRM
signoff-b1-1,ce2a51a,rev B1 sign-off (release 1.2),1.942,0.000,0.022,0,0,1687514,signoff run signoff/ife_b1.toml --record and the project checks on patch-7's rev B1: SIGNOFF OPEN (29 passed; electrical open: 3 pins at 0.766 ns against 0.75 ns on _097664_) and every project check passed in 31 min; hold cells 0.09%
patch-9,uncommitted,patch route and timing (both),1.942,0.000,0.022,0,0,1685440,as patch-7 with the branch of _097664_ weighted 20 times: that branch short but rev B1 0.927 ns on another branch with 18 electrical violations; not kept
patch-10,uncommitted,patch route and timing (both),1.942,0.000,0.022,0,0,1685440,as patch-7 with the register file's added flops and scan muxes kept out of spare_032 and spare_087: every branch buffered but flops 185 to 296 um from home; rev B1 0.962 ns with 19 electrical violations; not kept
decks-4,ce2a51a,full DRC decks on rev A1's GDS (release 1.2),,,,,0,,make decks-ife_a1 on the GDS that signoff-a1-1 judged (SHA-256 5e967288...0329): main deck and all six extra decks 0 markers; 125 min; drc PASS
patch-11,uncommitted,patch route and timing (both),1.942,0.000,0.022,0,0,1685440,as patch-7 with covered spares allowed as branch buffer stages when no clear one is in reach (nets over their outputs released): _097664_ buffered by spare_032_buf_1_8; but net32497's branch got spare_032_inv_1_0 then spare_032_o21ai_1_5 as the driving inverter: rev A1 1.161 ns and rev B1 1.135 ns at spare_033_nand2_1_2/A; not kept
patch-12,uncommitted,patch route and timing (both),1.942,0.000,0.022,0,0,1685440,as patch-11 with each branch stage's last cell reaching its branch (inverter pairs ordered by reach): 0 DRC markers and DEF comparison PASS on both; rev A1 worst 1.096 ns (patch pins 0.771 ns); rev B1 worst 0.720 ns at _237153_/B against 0.75 ns; kept
signoff-9,de007d0,sign-off (release 1.2: rev A),1.942,0.000,0.030,0,0,1685440,clean checkout of de007d0; make signoff SIGNOFF_ARGS=--record over four levels in 242 min on eight threads, exit 0, peak memory in use 47.2 GB with deck runs beside it; ife SIGNOFF PASS (29 passed) and every project check passed
signoff-9-revb,de007d0,rev B ECO and sign-off (release 1.2),1.942,0.000,0.022,0,0,1687514,same make signoff; ife_revb SIGNOFF PASS (30 passed) and every project check passed; eco-correlation PASS
signoff-9-a1,de007d0,rev A1 patch and sign-off (release 1.2),1.942,0.000,0.030,0,0,1685440,same make signoff; stepping-start PASS; patch-12 rebuilt (DEF and netlist equal to this checkout's build); ife_a1 SIGNOFF PASS (30 passed); worst transition 1.096 ns (limit 1.2); frozen 0 changes; 150 nets with changed wiring; every project check passed incl. patch guard; chain 3 1675 flops
signoff-9-b1,de007d0,rev B1 patch and sign-off (release 1.2),1.942,0.000,0.022,0,0,1687514,same make signoff; ife_b1 SIGNOFF PASS (30 passed); worst transition 0.7205 ns at _237153_/B (limit 0.75); hold +0.096/+0.022 ns; frozen 0 changes; 151 nets with changed wiring; 106 hold cells 0.09%; every project check passed incl. patch guard
decks-5,de007d0,full DRC decks on rev B1's GDS (patch-12),,,,,0,,make decks-ife_b1 on this checkout's rev B1 GDS (SHA-256 dc8869fb...eec0; equal to signoff-9's rev B1 GDS but for header dates): main deck and all six extra decks 0 markers; 131 min; drc PASS
decks-6,de007d0,full DRC decks on signoff-9's rev A1 GDS,,,,,,,make decks-ife_a1 in signoff-9's checkout (GDS SHA-256 df4542a5...5e31) beside the sign-off and decks-7 with its processes marked first for the kernel's out-of-memory kill: deck processes were ended; drc FAIL after 74 min; not a result on the layout
decks-7,de007d0,full DRC decks on signoff-9's rev B1 GDS,,,,,,,make decks-ife_b1 in signoff-9's checkout (GDS SHA-256 4fb80e5c...c543) beside the sign-off: extra decks ended by the kernel for memory; stopped after 45 min; not a result on the layout
handoff-9,de007d0,hand-off views of rev A1 and rev B1,,,,,,,make handoff-a1 handoff-b1 in signoff-9's checkout on its databases and parasitics (stepping variables of flow/handoff.mk at 156829a given on the command line): views written; LEF read back PASS on both; GDS SHA-256 df4542a5...5e31 (A1) and 4fb80e5c...c543 (B1)
model-3,de007d0,timing models read back (signoff-9 stepping views),,,,,,,make -j2 model-compare over the eight a1 and b1 cases in signoff-9's checkout: PASS; 8 cases within 2 ps without drivers; reset inputs not compared in func as for rev A and rev B
release-9,de007d0,release bars (release 1.2),,,,,,,make release in signoff-9's checkout after make signoff: 108 min exit 0; ife SIGNOFF PASS (30 passed); ife_revb ife_a1 and ife_b1 SIGNOFF PASS (31 passed each) at the release bars; decks-8 and the hand-off beside it
decks-8,de007d0,full DRC decks on signoff-9's rev A1 GDS,,,,,0,,make decks-ife_a1 in signoff-9's checkout (GDS SHA-256 df4542a5...5e31) beside make release: main deck and all six extra decks 0 markers; 138 min; drc PASS
cones-proof-1,1855ddb,proof of the unchanged sinks in the patch flow,,,,,,,eco/stepping/patch_cones.py on the base dumps of rev A and rev B and the patched netlist (SHA-256 equal to signoff-9's): 43048 sinks in both netlists and 2 found changed; 43046 proved equal by yosys-abc cec (16 s); cut nets gates.json patch_mapped.v and cones.json byte-equal to signoff-9's on both steppings
cones-proof-fault-1,1855ddb,proof seen to fail on a bad input,,,,,,,make cones-proof-fault: one register's data XORed with the AND of 24 registers' outputs; the random patterns passed it; the proof named it and the flow stopped (exit 1); target PASS
handoff-10,de007d0,hand-off views of rev A and rev B (release 1.2),,,,,,,make handoff-reva handoff-revb in signoff-9's checkout on its databases and parasitics: 9 min exit 0; LEF read back PASS on both; GDS SHA-256 f1cd07d6...8e8f (rev A) and 259dba2d...a599 (rev B)
model-4,de007d0,timing models read back (signoff-9 rev A and rev B views),,,,,,,make -j1 model-compare over the eight reva and revb cases in signoff-9's checkout on handoff-10's views: 16 min; PASS; 8 cases within 3 ps without drivers; reset inputs not compared in func as before
decks-9,de007d0,full DRC decks on signoff-9's rev B1 GDS,,,,,0,,make decks-ife_b1 in signoff-9's checkout (GDS SHA-256 4fb80e5c...c543) with decks-10 beside it and no sign-off: main deck and all six extra decks 0 markers; extra 0 126 min; 136 min; drc PASS
decks-10,de007d0,full DRC decks on signoff-9's rev B GDS,,,,,0,,make decks-ife_revb in signoff-9's checkout (GDS SHA-256 259dba2d...a599) beside decks-9: main deck and all six extra decks 0 markers (extra 0 124 min; first complete run of deck 0 on rev B); 135 min; drc PASS
m4-1,4e3ea98,trial: patch-12 routed again with the patch nets kept to Metal2-Metal4,,,,,0,,make route-patch route-patch-check PATCH_SIGNAL_LAYERS=Metal2-Metal4 on signoff-9's patched DEF of each stepping (not the release flow): 0 router markers; DEF comparison PASS; no Metal5 or Via4 shape added but 7 Metal5 and 3 Via4 polygons removed in A1 (22 and 9 in B1) from net31838 and net22167 routed again in full; masks changed still 9; timing not reported
route-check-bad-1,b905a98,patch route read-back seen to fail on a bad input,,,,,,,make route-patch-check-bad on m4-1's rev A1 DEF: wiring of patch net _009430_ removed; read-back FAIL (2 pins and no wire) as it must
stepping-rebuild-1,4d7fc71,stepping flow at the later commits,,,,,,,make stepping-a1 stepping-b1 in the working checkout on its rev A and rev B databases (equal to release 1.1's): 37 min exit 0; cones proof 43046 sinks proved; final.def and final.v of rev A1 and rev B1 byte-equal to signoff-9's; B1 worst transition at a patch pin 0.720 ns
decks-11,de007d0,full DRC decks on signoff-9's rev A GDS,,,,,0,,make decks-ife in signoff-9's checkout (GDS SHA-256 f1cd07d6...8e8f) with no sign-off beside it: main deck and all six extra decks 0 markers; extra 0 131 min and extra 4 115 min; 141 min; drc PASS
bench-bad-1,3e43cf3,bench on the input ready before the mend,,,,,,,signoff --only lock design bench in a scratch clone of the bench and RTL of 3e43cf3 with both uses of s_axis_tready in ife_axis_in.sv as before the mend: features BENCH FAIL (2 source stalls and 3 idle cycles with s_axis_tready low before a frame's last beat); 15 of 16 bench items pass
bench-bad-2,3e43cf3,bench with the room term as before (the mend of 3e43cf3),,,,,,,signoff --only lock design bench in a scratch clone with the RTL of 3e43cf3 (last-beat term mended and the buffer's room term as before): 16 of 16 bench items pass; with the room term changed too (make function on the working tree before 3e43cf3) 16 of 16 pass as well
signoff-10,c1ed36d,sign-off of the new layout (release 1.3 RTL),1.281,0,0.011,0,0,1687869,make signoff SIGNOFF_ARGS=--record in a clean checkout: 65061 logic cells and 13363 registers; 0 global route overflow; rev A SIGNOFF FAIL on parasitics alone (spare_080_high0 has partial parasitics at all corners; 28 passed; routing DRC and LVS pass); stopped during rev B's ECO
reroute-1,c1ed36d,the open extraction routed again,,,,,0,,openroad on signoff-10's route.odb (4 threads): wire of spare_080_high0 destroyed; incremental global route and detailed route; 0 router markers; extraction joins every pin of every net (scripts/spef_opens.py 0 of 94785)
signoff-11,c08f9aa,release 1.3 sign-off (rev A and rev B),1.281,0,0.011,0,0,1687869,make signoff SIGNOFF_ARGS=--record in signoff-10's checkout brought forward: stages up to detailed routing kept and the post-route repair and later stages remade (spare_080_high0 routed again with 36 nets); 152 min exit 0; peak 42.4 GB with decks-12 beside; ife PASS 29; ife_revb PASS 30 (setup +1.217 ns; hold +0.025/+0.021 ns; transition 0.675 ns; 151 added 66 moved 165 resized; hold cells 717 0.69%); every project check passed
handoff-11,c08f9aa,hand-off views of rev A and rev B (release 1.3),,,,,,,make handoff-reva handoff-revb HANDOFF_THREADS=4 in signoff-11's checkout on its databases and parasitics: LEF read back PASS on both; GDS SHA-256 462371d2...4a86 (rev A) and b9412a98...3d64 (rev B)
model-5,c08f9aa,timing models read back (signoff-11 views),,,,,,,make -j2 model-compare on handoff-11's views: PASS; 8 cases within 4 ps without drivers; with the constraints' drivers up to 94 ps slow and 14 ps fast (not judged); make handoff-figures HANDOFF_RUN=signoff-11 wrote doc/model_figures.rst
hold-share-fault-1,c08f9aa,hold-share check seen to fail on rev B,,,,,,,make hold-share-fault on signoff-11's databases: 717 hold cells 0.69% under a 0.2% limit; check FAIL as it must; target PASS
release-10,c08f9aa,release bars of release 1.3,,,,,,,make release in signoff-11's checkout: 57 min exit 0; ife SIGNOFF PASS (30 passed); ife_revb SIGNOFF PASS (31 passed)
decks-12,c08f9aa,full DRC decks on signoff-11's rev A GDS,,,,,0,,make decks-ife in signoff-11's checkout (GDS SHA-256 462371d2...4a86) beside the sign-off and release-10 with its OOM score raised: main deck and all six extra decks 0 markers (862 rules); 188 min; drc PASS
levels3-1,6a84acb,bench at LEVELS=3 (-O1),,,,,,,scripts/levels3_bench: 12 of 12 runs pass at LEVELS = 3; 15.5 min mostly compiling
levels3-mutant-1,6a84acb,LEVELS=3 bench on the odd-row mutant (-O1),,,,,,,make levels3-mutant: next.band1.odd inverted in a copy of the RTL; random seed 1 fails (927 of 1344 pixels of random#3 and 327 of 512 of random#0 differ); target PASS
levels3-2,6a84acb,bench at LEVELS=3 (-O0),,,,,,,12 of 12 runs pass; 3.7 min build and runs; runs 2.8 to 20.6 s
levels3-mutant-2,3490088,LEVELS=3 bench on the odd-row mutant (-O0),,,,,,,make levels3-mutant: the same two frames differ; target PASS; 1.7 min
antenna-test-1,da9bb27,strict antenna check on small layouts,,,,,,,tests/antenna_strict/run: 20 um Metal2 passes; 170 um Metal2 (ratio 211.0) stands; 400 um Metal2 fails Ant.b_Metal2 (495.9); 400 um Metal3 with a diode joined only by Metal4 fails Ant.b_Metal3 (496.7); the kit's own deck passed that last layout (by hand); 28 s
antenna-old-1,2a4fd3b,release 1.3's flow rebuilt and its GDS under the strict antenna check,,,,0,,,flow from this round's cts.odb (same inputs) to GDS f8516848...1644 on 8 threads; strict deck 39.7 min on 4 threads; report step of da9bb27 run by hand on the deck's report (the script stopped after the deck since it was edited during the run): FAIL; u_mem_b0b gates beside A_ADDR[4] 257.0 and A_ADDR[7] 222.0 from Metal3; place34607 200.3 stands
signoff-12,6a84acb,sign-off of rev A and rev B with the SRAM diodes,1.180,0,0.039,0,0,1697963,make signoff SIGNOFF_ARGS=--record from an empty build folder (synthesis to cts by make flow-cts before the commit; same inputs): 260 min 56 s from global route; peak 30.8 GB; exit 2; ife SIGNOFF PASS (29); ife_revb SIGNOFF PASS (30); every project check passed except rev A's strict antenna check in its first form (any marker fails): 2 gates at 200.3 and 200.8; rev B's check (form of da9bb27) PASS with the same 2 standing; rev B setup 1.491 hold 0.020
antenna-reva-1,6a84acb,strict antenna check of rev A within signoff-12 (first form),,,,,,,40 min deck; 22 markers of 2 gates (place34607 200.3 from Metal3; u_mem_n0.rd_data[33] 200.8 from Metal2); no SRAM pin; FAIL under the first form
antenna-reva-2,0c99497,strict antenna check of rev A (signoff-12's GDS),,,,,,,make antenna-strict on build/flow/final.gds (82b8390a...7c21): 35.8 min on 4 threads; 22 markers stand (at most 220); 0 fail; PASS
antenna-revb-1,da9bb27,strict antenna check of rev B within signoff-12,,,,,,,build/revb/final.gds (7f2921fd...c044): 36 min; the same 22 markers stand; 0 fail; PASS
ci-1,0c99497,CI from a clean clone with an empty HOME,,,,,,,.ci/run: make -j3 test passed in 20 min 17 s with the rev B ECO beside it
ci-2,92e4bff,CI from a clean clone with an empty HOME,,,,,,,.ci/run: make -j3 test passed in 17 min 20 s with the release run beside it
release-11,6a84acb,release bars of release 1.4,,,,,,,make release in signoff-12's checkout (at 92e4bff; same flow inputs): 92 min 31 s exit 0; ife SIGNOFF PASS (30 passed); ife_revb SIGNOFF PASS (31 passed)
