run,stage,wns_ps,tns_ps,hold_ps,overflow,drc,area_um2,note
place_flow_sdc,place,-35.2,-208.9,,,,8488,flow constraints with scan_en open and scan_in setup cut; ideal clocks; before post-placement repair
cts_first,cts,-156.4,-211932.0,1.1,,,9080,scan_en setup timed at 678 ps; x1 SRAM gates with 600 ps slew at the macro clock pins; 5781 hold buffers
cts_second,cts,-81.1,-94.2,10.0,,,8943,scan_en setup cut; SRAM gates hung above the leaves overloaded a BUFx2 branch; 3763 hold buffers
cts_third,cts,-5.5,-5.5,10.0,,,8861,scan_in setup cut; SRAM gates balanced as tree sinks and sized to ICGx8DC; 2504 hold buffers; worst end err_valid to the U0 port gate
route_first,route,-1.3,-1.3,9.7,2,0,8911,scan_in setup cut; stock layer adjustment; detailed routing ran before the overflow check existed
route_m6_015,grt,,,,1,,,M6 and M7 derated by 0.15; stopped before detailed routing
route_m6_005,grt,,,,1,,,M6 derated by 0.05; stopped before detailed routing
route_m6_0,route,-1.3,-1.3,9.5,0,0,8904,M6 not derated; SPEF at SS and FF; scan_in setup still cut; worst end err_valid to the U0 port gate
place_final,place,-30.9,-557.2,,,,8491,flow constraints with scan_in setup timed again; ideal clocks; before post-placement repair
cts_final,cts,-84.8,-96.6,10.0,,,8918,2995 hold buffers; worst end scan_in[15] to the first flop of chain 15
route_final,route,-74.8,-84.2,10.1,0,0,8960,SPEF at SS and FF; ends scan_in[15] to chain 15 (-74.8) and err_valid to the U0 port gate (-9.4)
eco_final,eco,-74.8,-83.5,10.1,0,0,8960,one cell resized on the err_valid path; 2 nets routed again; nothing else left to repair
rtl_f,eco,13.8,0,9.5,0,0,,frozen RTL on the first outline; ECO stage stopped on a top-level return; whole sign-off failed crossings ir and shift slack
frz_1,route,,,,0,1197,,outline fixed at 62.9%; delay macros on an even site count; violations at their M4 edge pins
frz_2,eco,12.8,0,9.5,0,0,,macro edges on odd site counts
frz_3,eco,13.8,0,7.5,0,0,8883.6,cfg_clk root balanced fully (9 buffers); macro grid M5 1.35 um and M7 pairs; shift hold -5.4 ps at FF; VSS drop 3.43%
frz_4,eco,10.3,0,7.9,0,0,8871.6,cfg_clk root within 20 ps (8 buffers); sign-off slack passes
frz_5,eco,21.6,0,8.2,0,0,8966.5,M8 and M9 at 10.8 um; whole sign-off passed; SLVT 27.41% after the global-route repair
frz_6,eco,8.5,0,9.2,0,0,8957.7,no SLVT at global route; SLVT 11.72%; whole sign-off passed (signoff-2)
eco_s1,eco,8.0,0,10.0,0,0,8960.0,hold repaired to 10 ps in func and shift together (47 buffers); sign-off shift hold FF +0.14 -> +7.34 ps
closure_1,eco,8.0,0,10.0,0,0,8960.0,make signoff from a clean clone of 98e2391; SIGNOFF PASS; own checks and views check pass; 38 min
release_1,eco,8.0,0,10.0,0,0,8960.0,make signoff --release from a clean clone of f01e4fb; SIGNOFF PASS with release true; own checks and views check pass; 28 min
eco1_1,eco1,8.1,0,10.0,0,0,8967.0,release 1.1 row holds as ECO on the 1.0 database: 47 cells added; none moved removed or resized; 92 nets routed again; no end under the 10 ps hold margin
eco1_rec,eco1,8.1,0,10.0,0,0,8967.0,signoff feq_eco1 --record on the ECO database; SIGNOFF PASS; setup +13.24 ps; hold +7.26 ps shift FF; frozen passes with the ten new sinks named
release_1_1,eco1,8.1,0,10.0,0,0,8967.0,make signoff --release from a clean clone of b9935de; SIGNOFF PASS for feq and feq_eco1 with release true; fingerprint equal; own checks and views check in both modes pass; 62 min
g1525_1,g1525_eco,6.8,0,10.1,0,0,8915.0,1.525 GHz grade built from synthesis at 656 ps with the 1.475 GHz flow settings; signoff --only slack electrical clocks passes (setup +11.43 ps; hold +9.66 ps); sdc check later refused the early register-file check derate
g1525_rec,g1525_eco,6.6,0,10.2,0,0,8939.0,grade rebuilt with only the late register-file check derate; signoff feq_1525 --record; SIGNOFF PASS 29 passed; setup +10.14 ps; hold +9.36 ps shift FF; power 111.9 mW at 654 ps workload
g1525_rec2,g1525_eco,6.6,0,10.3,0,0,8939.0,grade ECO round repairs from sign-off's own SS and FF parasitics of the routed database (41 hold ends under 10 ps; 39 buffers; 78 nets rerouted); signoff feq_1525 --record; SIGNOFF PASS 29 passed; setup +10.51 ps; hold +9.989 ps func and shift FF at err_start
release_1_2,g1525_eco,6.6,0,10.3,0,0,8939.0,make signoff --release from a clean clone of d2db381; SIGNOFF PASS for feq feq_eco1 and feq_1525 with release true; fingerprint equal; grade DEF equal to g1525-rec2; own checks and views check in both modes pass for each release; 129 min
spare_1,spare_eco,-13.8,,10.2,0,0,,spare base with the RTL's clock gates in RVT; 52 clusters; ECO round leaves 6 setup ends failing at SS on the router's extraction, 5 of them north port clock gate enables (-13.82 ps at u_err_in.u_port_gate)
spare_2,spare_eco,13.46,0,10.35,0,0,,clock gates in LVT; signoff feq_spare without record: all checks pass but record; setup +13.46 ps hold +10.35 ps
metal1_trial_1,metal1,11.26,0,26.44,0,0,,1.4 ECO stage on spare-2 with the router's extraction of the base; 47 spares; 11 of 52 cells more than 10 um from a load; new ends +21.85 setup +26.44 hold
spare_rec,spare_eco,12.63,0,9.507,0,0,9176.6,spare plan by rule: one dense cluster a 20 flops and at least 3; status and read data apart; 61 clusters 114.2 um2; signoff feq_spare --record SIGNOFF PASS 29; hold +9.507 ps FF at reg_wdata[0]; power 112.2 mW; IR 1.64/1.66%; idle 3.97%; SLVT 12.41%
metal1_trial_2,metal1,-10.10,,25.25,0,0,9176.6,1.4 ECO stage on spare-3 with sign-off's parasitics; a spare 13 um from b0_x overflow_u5[3] takes 22 ps from tap_u6[49]; 54 spares; 11 cells more than 10 um from a load
metal1_3,metal1,3.86,0,17.17,0,0,9176.6,layout inverters reused from 30 ps of slack (15 reused); 45 spares; 9 cells more than 10 um from a load; new ends +11.63 setup +17.17 hold; 104 nets rerouted; 0 cells added moved removed resized; M8 M9 unchanged
clones_1_1,eco1,,,,,,,clone report on the 1.1 database; closest group block start +26.3 ps; closest cloned group mu +31.8 ps
clones_1_2,g1525_eco,,,,,,,clone report on the 1.2 database; closest group slope +21.7 ps (not cloned); closest cloned group mu +23.0 ps
host_656,g1525,,,,,,,locked bench host_update at exactly 656 ps on the grade RTL; fails only on its own precondition (no host write before the update read); data and ordering checks pass
metal1_rec,metal1,9.31,0,9.511,0,0,9176.6,signoff feq_metal1 --record SIGNOFF PASS 29; setup +9.31 ps at u_tap_b0_x.tap_u6[17]; hold +9.511 ps FF at reg_wdata[0]; frozen: base layers clock tree and V7 to M9 unchanged, 104 nets rerouted; power 112.2 mW; IR 1.63/1.65%; own checks and views pass
clones_1_3,spare_eco,,,,,,,clone report on the 1.3 database; closest group slope +32.6 ps; closest cloned group mu +34.1 ps
clones_1_4,metal1,,,,,,,clone report on the 1.4 database; closest group slope +32.6 ps; closest cloned group mu +34.1 ps; valid U5 +113.1 ps (1.3: +150.7)
release_1_4,metal1,9.31,0,9.511,0,0,9176.6,make signoff --release from a clean clone of a089baf; SIGNOFF PASS for feq feq_eco1 feq_1525 feq_spare and feq_metal1 with release true; fingerprint equal; DEFs of 1.1 to 1.4 equal to the recorded runs; own checks and views check in both modes pass for each release; 153 min
c70_t1,grt,-0.9,,,0,,8966,compact 70% trial; 1.0 macro shares; no gate swap; tightest tile 114% 1.5% above 100%; GRT wire 301323 um
c70_t2,grt,8.0,0,,0,,9021,compact 70% trial; 1.0 macro shares; LVT swap of 13 gates; placed WNS -36.9 ps; tightest tile 116% 1.6% above 100%
c70_t3,grt,5.7,0,,1,,8898,compact 70% trial; groups from the edges 17.87 west 18.06 east; placed WNS -47.2 ps; 1 track over on M4; tightest 111% 0.5%
c70_t1b,grt,8.0,0,,0,,9021,compact 70% trial; t2 places made by the compact macro script from the edges; same as t2
compact_r1,route,,,,0,1334,,compact t1b floorplan routed; 1334 violations left at the delay group's pin faces 0.83 and 1.35 um from M5 straps
compact_r2,route,,,,0,20,,groups clear of M5 straps (2.43 um); route stopped swinging between 18 and 30 violations at M6 straps across the delay east face
compact_r3,route,,,,0,28,,as r2 with rows beside pin faces held to 60% density; same violations; stopped
compact_r4,eco,4.6,0,9.98,0,0,,delay group at 1.0's M6 strap phase (south edge 12.96 um) with the density bands; routed clean; sign-off slack check +11.43 setup +9.935 hold
compact_1,eco,11.3,0,10.17,0,0,8942.8,as r4 without the density bands; routed clean in 8 rounds; 8 LVT gates; ECO from sign-off parasitics fixed 53 hold ends
compact_rec,eco,18.09,0,9.839,0,0,8942.8,signoff feq_compact --record SIGNOFF PASS 29; setup +18.09 ps; hold +9.839 ps FF at reg_wdata[7]; power 108.3 mW; IR 1.24/1.28%; port skew 13.4 ps; own checks and views pass
release_1_5,compact_eco,18.09,0,9.839,0,0,8942.8,make signoff --release from a clean clone of 2173095; SIGNOFF PASS for feq feq_eco1 feq_1525 feq_spare feq_metal1 and feq_compact with release true; fingerprint equal; DEFs of 1.1 to 1.4 equal to the recorded runs and 1.5 to compact-rec; own checks and views check in both modes pass for each release; 139 min
port_skew_1_1,report,,,,,,,make port-skew-report PORT_SKEW_RELEASE=1.1 on eco1-rec with sign-off parasitics; largest offset 7.9 ps SS (fft_) and 6.1 ps FF
port_skew_1_5,report,,,,,,,make port-skew-report PORT_SKEW_RELEASE=1.5 on compact-rec; largest offset 13.4 ps SS at the err_ registers behind u_err_in's five LVT-swapped gates; 6.2 ps FF
port_skew_1_5_rvt,report,,,,,,,as port_skew_1_5 with PORT_SKEW_SWAPS timing u_err_in's five gates as RVT; largest offset 5.9 ps SS and 5.8 ps FF
sram_t1,grt,6.6,,,0,2,,1.6 trial on the first synthesis; SRAM rows abutted at y 25.92; placed WNS -26.0; tightest tile 118%; 2 M4 spacing violations left at the abutment after routing
sram_t2,route,4.5,,,0,0,,1.6 trial; rows 23.76 um apart at y 23.76 (fewest pins under M6 strap pairs); placed WNS -47.9; tightest tile 118%; routed clean
sram_t3,grt,-5.3,,,0,,,1.6 trial; t2's pitch centred at y 25.92; placed WNS -61.1; tightest tile 118%; not routed
sram_try1,eco,6.78,0,8.21,0,0,9299.1,first routed 1.6 on the first synthesis; sign-off FAIL on sdc (SRAMs at the 5% derate) and frozen (start database not readable) and record
sram_rec,eco,13.60,0,10.08,0,0,9314.2,signoff feq_sram --record SIGNOFF PASS 29; own constraints; placed WNS -43.9; GRT +8.1 ps tightest tile 118%; power 108.8 mW; IR 1.38/1.17%; port skew 15.4 ps; own checks and views pass
port_skew_1_6,report,,,,,,,make sram-port-skew-report on sram-rec; largest offset 15.4 ps SS at u_phase.accumulator behind u_phase.u_gate_accumulate (LVT after the tree); 7.3 ps FF
release_1_6,sram_eco,13.60,0,10.08,0,0,9314.2,make signoff --release from a fresh clone of 1a9d427; SIGNOFF PASS for feq feq_eco1 feq_1525 feq_spare feq_metal1 feq_compact and feq_sram with release true; fingerprint equal; DEFs of 1.1 to 1.5 equal to the recorded runs and 1.6 to sram-rec; own checks and views check in both modes pass for each release; 152 min
tree_1_6,report,,,,,,,make sram-tree-report on sram-rec; registers at levels 8 to 10; centre buffer fanout 2; 6 of 12 macro gates at level 10; leaves up to 64 registers with 45 ps slew
tree_try_1_6,cts,,,,,,,1.6's placement and tree settings rebuilt at the tree stage only; 1.6 as built 331.1-343.3 ps; macro gates held off 306.7-322.2; x3 register and macro gates 296.1-303.7; max_skew 40 278.0-300.3 with port registers 11.4 ps off
sram2_rounds,cts,,,,,,,make sram2-gate-rounds; rounds add 10 then 1 then 1 LVT gates; tree latency 303.7 312.4 344.2 ps; final tree with 12 gates 286.6-295.0 ps and no RVT gate under 20 ps
sram2_try1,eco,19.02,0,10.16,0,0,9380.8,signoff feq_sram2 --record; FAIL on frozen alone (base_layers holds every cell, meant for metal-only changes); port skew 5.6 ps; views insertion SS 241.8-283.6 ps; own checks and views pass
sram2_rec,eco,19.02,0,10.16,0,0,9380.8,signoff feq_sram2 --record SIGNOFF PASS 29; frozen keeps ports pins order outline and M8 M9 against 1.6; port skew 5.6 ps; power 108.7 mW; clock 6.38 mW; IR 1.38/1.17%; SLVT 8.84%; idle 3.04%
release_1_7,sram2_eco,19.02,0,10.16,0,0,9380.8,make signoff --release from a fresh clone of de47093; SIGNOFF PASS for feq feq_eco1 feq_1525 feq_spare feq_metal1 feq_compact feq_sram and feq_sram2 with release true; fingerprint equal; DEFs of 1.1 to 1.6 equal to the recorded runs and 1.7 to sram2-rec; 1.7 placement hash equal to 1.6's; own checks and views check in both modes pass for each release; 153 min
mslack_1_0,eco,4.17,,7.34,,,,signoff feq --only slack,sdc with the memory setup checks scaled; memory inputs +4.17 ps at u_tap_b1_x wdata_in[34]; record renewed with --only slack --record
mslack_1_1,eco1,3.72,,7.26,,,,signoff feq_eco1 --only slack,sdc with the memory setup checks scaled; memory inputs +3.72 ps at u_tap_b1_x wdata_in[34]; record renewed
mslack_1_5,compact_eco,9.70,,9.84,,,,signoff feq_compact --only slack,sdc with the memory setup checks scaled; memory inputs +9.70 ps at u_tap_b0_y wmask_in[23]; record renewed
mslack_1_6,sram_eco,13.60,,10.08,,,,signoff feq_sram --only slack,sdc with the memory setup checks scaled; memory inputs +16.21 ps; worst end not at a memory; figure unchanged
mslack_1_7,sram2_eco,-1.62,,10.16,,,,signoff feq_sram2 --only slack,sdc with the memory setup checks scaled: FAIL slack; memory inputs -1.62 ps at u_delay_l1.u_half0 wd_in[4] from u_err_in.lane_u0[1]; record renewed
sram3_place,place,-29.88,-593.27,,,,,1.8 synthesis of the mended RTL (38850 cells) placed with 1.6's floorplan settings and the scaled memory checks; ideal clocks
sram3_rounds,cts,,,,,,,make sram3-gate-rounds; round 1 adds 11 LVT gates (latency 290.7-302.6 ps) and round 2 none (282.9-296.8 ps)
sram3_try1,eco,11.20,0,10.04,0,0,9345.7,signoff feq_sram3 --only slack,clocks,electrical PASS; memory inputs +42.08 ps; ECO round 25 hold buffers; flow +7.37/+10.06 ps
sram3_rec,eco,11.20,0,10.04,0,0,9345.7,signoff feq_sram3 --record SIGNOFF PASS 29; frozen against 1.7 0 changes; port skew 7.2 ps; power 108.4 mW; clock 6.04 mW; IR 1.38/1.17%; SLVT 8.28%; idle 3.45%; views max diff 0.47 ps
release_1_8,sram3_eco,11.20,0,10.04,0,0,9345.7,make signoff --release from a fresh clone of a05737a; SIGNOFF PASS for feq feq_eco1 feq_1525 feq_spare feq_metal1 feq_compact feq_sram and feq_sram3 and FAIL for feq_sram2 (slack -1.62 ps with the memory checks scaled); release true and lock and record pass in all nine; fingerprint equal; DEFs of 1.1 to 1.7 equal to the recorded runs and 1.8 to sram3-rec; 86 min
trial_eco2,eco2,3.76,0,7.26,0,0,8968,signoff feq_eco2 whole without --record on the 1.9 database with the tap enable gates tied in place: FAIL equiv and rtl (8 bypass_half next states differ); the stage now splits such gates
eco2_rec,eco2,3.76,0,7.26,0,0,8968,signoff feq_eco2 --record SIGNOFF PASS 29; frozen against 1.1 0 changes; 12 cells added; memory inputs +3.76 ps; power 108.4 mW; IR 1.34/1.50%; SLVT 11.70%; idle 3.18%; views max diff 0.71 ps
compact2_rec,compact2,9.67,0,9.84,0,0,9001,signoff feq_compact2 --record SIGNOFF PASS 29; frozen against 1.5 0 changes; 12 cells added; power 108.3 mW; IR 1.24/1.28%; SLVT 12.26%; idle 3.76%; views max diff 0.59 ps
metal2_rec,metal2,9.33,0,9.51,0,0,9177,signoff feq_metal2 --record SIGNOFF PASS 29; frozen against 1.4 0 changes incl. base layers and V7 to M9; 4 spare AO21 and 6 spare ties wired; memory inputs +13.62 ps; power 112.2 mW; IR 1.63/1.65%; views max diff 1.14 ps
release_1_11,metal2,9.33,0,9.51,0,0,9177,make signoff --release from a fresh clone of 608b5b3; SIGNOFF PASS for feq feq_eco1 feq_1525 feq_spare feq_metal1 feq_compact feq_sram feq_sram3 feq_eco2 feq_compact2 and feq_metal2 and FAIL for feq_sram2 (slack -1.62 ps on the pending list; nothing may be open at a release); release true and lock and record pass in all twelve; fingerprint equal; DEFs of 1.1 to 1.11 equal to the recorded runs; locked-bench mutants 30/30 and 19/20 for 1.9 to 1.11; 157 min
