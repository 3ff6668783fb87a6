run,commit,stage,wns_ns,tns_ns,hold_ns,overflow,drc,std_cell_area_um2,note
R01,935d313,synthesis,,,,,,1080272,"LABELS=128: 69,391 cells without ABC buffers, 10,727 flops"
R01,73984f7,synthesis,,,,,,960474,"LABELS=64: 61,538 cells without ABC buffers, 9,494 flops"
R03,3a8c13b,detailed placement,0.027,0.000,-0.265,0,,1168051,"slow setup, fast hold, ideal clocks, estimated wires; global-route look 0 overflow"
R03,da763ad,detailed placement,0.024,0.000,-0.266,,,1169644,"clean clone after the CI run; en +2.627/+0.971 ns, broadcast +0.263/+0.734 ns (slow setup/hold, estimates)"
R05,a42ff0a,clock tree,-0.329,-1.674,-0.026,,,1286769,"clk 3.615 ns, axil_clk 3.594 ns mean insertion; estimated wires"
R05,a42ff0a,global route,-7.578,-594.957,-1.280,5921,,1286769,"overflow all around the record pair; 139 antenna nets; detailed-route trial stopped at 16,740 violations (70% of first iteration)"
R06,ba5356f+floorplan,clock tree,-0.007,-0.007,0.027,,,1271245,"240 um record channel, 110 um east corridor, taps aimed at both corners; R05 netlist; estimated wires"
R06,ba5356f+floorplan,global route,-1.532,-116.489,-0.208,0,,1271245,"no repair on the global route yet; record-engine paths with 0.85 ns clock skew and buf_1 stages"
R07,98935c2,detailed placement,0.034,0.000,,,,,"frozen RTL; 72,126 cells of which 7,486 buffers; ideal clocks, estimated wires"
R08,98935c2,global route,-0.187,-0.546,-0.227,0,,1347577,"after repair on the global route at both corners; 28 hold endpoints left, mostly scan paths"
R08,98935c2,detailed route,0.560,0.000,-0.496,0,0,1347620,"flow's extraction at nominal RC; hold in the flow's SDC with scan_en free (474 endpoints); antennas 0"
R08,98935c2,sign-off,-0.618,,-0.356,0,,1347620,"signoff run: setup slow, worst hold over corners (fast -0.261 on 192); LVS, IR, power, gatesim, equiv pass; see r08_first_signoff.rst"
R09,98935c2,sign-off (timing only),-0.565,,-0.346,0,,,"R08 flow rebuilt; signoff run --only corners,parasitics,slack,clocks,electrical; recovery -0.135 ns; hold -0.256 fast, -0.273 typical, -0.346 slow; the flow's extraction equals sign-off's on 304 setup and 300 hold endpoints"
R09,98935c2,clock tree,,,,,,,"gate copies, 300 um buffer spacing, subtree balancing, fanout split, tap feed buffers: clk registers 2.283 to 2.609 ns (en_reg 2.242), mean 2.440 ns, slow, estimated wires"
R09,98935c2,global route,-0.064,-0.226,,0,,1408540,"on the R09 tree; repair at three corners on sign-off's RC, nets over 400 um buffered; 493 hold cells; estimated wires"
R10,4511235,clock tree,,,,,,,"clean rebuild; gate copies, balancing; clk registers 2.671 to 2.975 ns after balancing, mean 2.838 ns, slow, estimated wires; 349 hold cells"
R10,4511235,global route,-0.123,-0.705,0.070,0,,,"fresh-session timing on route.odb, estimated wires scaled as sign-off; 402 hold cells at three corners; 1,373 buffers on 872 nets over 400 um"
R10,4511235,detailed route,0.010,0.000,0.000,0,0,,"flow's extraction scaled as sign-off's; 6 iterations, one antenna round"
R10,4511235,ECO,0.009,0.000,0.032,0,0,1423560,"in the routing session: 11 buffers on 14 nets, 15 hold cells, 52 nets routed again; router 0 violations, antennas 0"
R10a,4511235,sign-off before ECO,,,-0.075,0,,,"signoff run on detail_route.odb: setup, recovery, slew pass; 11 capacitance pins on SRAM outputs; hold -0.075 ns slow on 2 SRAM inputs; LVS, IR, power, gatesim, routing pass"
R10,1b2311d,sign-off,0.009,,0.032,0,,1423560,"signoff run: slack 39 of 39; one SRAM output pin 66.62 fF over 64; 15 clock pins over 150 ps (typical); views compared with older committed ones"
R11,0de8ac2,global route,-0.208,-2.920,-0.023,0,,1425084,"122 SRAM outputs buffered at the halo; capacitance violations at the first repair 5 (R10: 65), none at the second"
R11,0de8ac2,detailed route,-0.068,-0.101,0.002,0,0,1425133,"8 iterations to 0 violations, one antenna round (9 diodes)"
R11v,0de8ac2,sign-off after first ECO form,-0.043,,-0.026,0,0,,"signoff run --only on the first ECO form: capacitance and clock slew met; setup and hold missed on split-leaf registers repaired before their wires existed"
R11,d34d850,ECO,0.108,0.000,0.022,0,0,1425697,"6 leaf clock nets split by 15 buffers, routed and extracted; then 2 buffers, 6 resized, 18 hold buffers; router 0, antennas 0"
R11,a52d948,sign-off,0.108,,0.022,0,0,1425697,"signoff run --record: SIGNOFF PASS, 30 passed, nothing pending; DRC 0 over 862 rules; IR VDD 0.19%, VSS 0.25% at 137 mW; own checks pass"
R11,0549e67,release,0.108,,0.022,0,0,1425697,"signoff run --release on R11's database: SIGNOFF PASS, 31 passed, record 17 of 17; DRC 0 over 590 rules (a release leaves the kit's extra rules out)"
R12,0549e67,release,0.108,,0.022,0,0,1425697,"THREADS=12 make signoff SIGNOFF_ARGS=--release from a clean checkout, 2 h 54 min: every database equal to R11's; SIGNOFF PASS, 31 passed, record 17 of 17; own checks pass; release 1.0"
R13,90bde1a,ECO,0.029,0.000,0.024,0,0,1427873,"branch clock-balance, from R12's route.odb: 225 buf_2 balance stages on 220 early leaves, routed and extracted; setup -0.529 before repair, 6 resized, 14 hold buffers; router 0, antennas 0"
R13,90bde1a,sign-off (partial),0.108,,0.024,0,0,1427873,"signoff run --only parasitics,slack,clocks,electrical,antenna,routing: 6 passed; clk registers 1st to 99th percentile 0.297 ns (R12 0.388)"
R13,bd44418,sign-off (whole run),0.108,,0.024,0,,1427873,"signoff run --record: 28 checks passed and none failed at the stop, DRC still running; own checks pass"
R14,0a45448,final fill trial,,,,,0,,"R12 eco.odb filled with decap_8/decap_4 ahead of plain fill (3,399/12,519 cells, about 345 pF): KLayout Metal1 table 0 violations, control 0; no routed Metal1 outside the cells; see r14_decap_drc.rst"
R15,0a45448,detailed placement,0.013,0.000,,,,,"clean clone; 70 spare clusters (1,260 gates and ties, 140 flops) after global placement; ideal clocks, estimated wires (R12 +0.016)"
R15,0a45448,global route,,,,0,,,"21,090 decap cells, 607 pF, before detailed routing (267 pF beside 3,389 clock drivers); 758 of 1,380 bins on critical paths kept 80% free"
R15,0a45448,detailed route,-0.091,-0.118,,0,0,,"7 iterations to 0 (first 19,437; R12 18,866 and 8), one antenna round (4 nets); slack from a slow-corner session with the flow's extraction"
R15,0a45448,ECO,0.011,0.000,0.034,0,0,,"4 leaf clock nets split by 14 buffers; 10 resized, 2 buffers, 6 hold buffers; router 0, antennas 0"
R15,ca2f1f5,final,0.160,0.000,0.018,0,0,1454309,"final fill without fill_8: 34,835 more decap cells (1,122 pF), 55,925 in all, 1.73 nF; flow's extraction"
R15,3b42299,sign-off,0.160,,0.018,0,0,1454309,"signoff run --record: SIGNOFF PASS, 30 passed, nothing pending; DRC 0 over 862 rules; LVS 11 of 11; IR VDD 0.40%, VSS 0.25% at 140.3 mW; own checks pass"
R15,5266188,release,0.160,,0.018,0,0,1454309,"signoff run --release on R15's database: SIGNOFF PASS, 31 passed, record 17 of 17; DRC 0 over 590 rules; release 1.1"
R16,37d49fd,RTL,,,,,,,"flush-queue erratum on release 1.1's RTL: flush_pairs 2 overflows and peak A column sum 1526 for 1518; flush_pairs_long 9 overflows; unit bench 9 overflows from cycle 816, 21 failures; proof of the queue bound fails at cycle 15"
R16,37d49fd,RTL,,,,,,,"patched RTL: both cases and the unit bench pass (queue at most 2 deep), queue bound of 3 and record order proved by induction, arrival rule bounded to 270 cycles"
R17,7006a0d,eco,0.000,,0.030,0,0,,"functional ECO on R15's final.odb: 83 changed inputs, 132 new registers, 556 gates copied, 418 removed, 143 from repair; wire 3.992 m; flow's extraction and estimates; sign-off started, no verdict at this commit"
R17,7006a0d,sign-off,-2.440,-14.15,,,,,"signoff run of the ECO configuration on R17's database, partial at 00:19: setup -2.44 ns on 27 endpoints; equiv and rtl fail on 42 issue registers behind a cloned clock gate left on 1.1's enable; LVS and routing find 29 open nets; clock slew 253 ps; rebuilt errs (views not built); 19 checks pass incl. ir and power; DRC not ended"
R18,5501361,final,,,,0,0,,"release 1.1 rebuilt from an empty build folder with THREADS=12 on a new machine in 59 min; wire 3,827,007 um; LEF and both Liberty views byte-identical to the committed ones"
R18,01008c0,eco,,,,,186,,"ECO try a: global router's incremental session left the 688 new nets without wires; detailed router at 186 shorts against the Metal5 straps over u_ram_lo after 64 passes; stopped"
R18,58ebc6d,eco,-0.841,,0.026,0,0,,"ECO try b: global route of every net without a wire, 0 violations in 4 passes; repair round 1 +0.005 ns on estimates, -0.841 ns on the session's extraction; round 2 stopped with EST-0104"
R18,fa1ea9b,eco,-0.619,,0.019,0,0,,"ECO try d: rounds 1 and 2 -0.955 and -0.619 ns on the session's extraction; stopped in round 3"
R18,c933b16,eco,-0.829,,0.031,0,0,,"ECO try e: three repair rounds -1.116, -1.141, -0.829 ns on the session's extraction; 0 router violations, 0 antenna nets; wire 3.969 m; worst path use_previous_first_reg to carry_low_sum[12]"
R18,c933b16,sign-off,-0.493,-3.42,0.030,,77687,1467770,"signoff run of the ECO configuration on try e's database: SIGNOFF FAIL, 26 passed (equiv, rtl, lvs, gatesim, electrical, ir pass); setup -0.493 ns on 10 carry_low endpoints; clock slew 347 ps; frozen lists decap; minimum-area errors from dropped patch wires (routing 19,360, DRC 77,682 plus 5 M2.b)"
R19,cdf4723,sign-off,0.160,,0.018,,0,1454309,"clean make signoff from an empty build folder, release 1.1 part: SIGNOFF PASS, 31 passed, record 17 of 17, every recorded figure equal to R15's; own checks pass"
R19,cdf4723,eco,-0.509,,0.007,0,0,,"ECO try f (da05dce's stage) in the clean make signoff: routed -4.150 ns, rounds 1 to 3 -1.238, -0.835, -0.509 ns on the session's extraction"
R19,cdf4723,sign-off,-0.509,-4.41,0.007,,635,1466668,"ECO try f sign-off: SIGNOFF FAIL, 22 passed; setup as the session read it; VDD-VSS short, 97 supply pins cut off and NWell/pSD errors from cells put back flipped; clock slew 222 ps; stale frozen table and views"
R19,500d96a,eco,-0.439,,0.030,0,0,,"ECO try g, 500d96a without its last four changes (select copies by row band, inverted branches, early leaves): routed -5.403 ns; round 1 +0.264 ns as repaired, -0.439 ns extracted; stopped in round 2"
R19,500d96a,eco,,,,,,,"ECO try h: stopped in repair round 1 by RSZ-3006 (dont_touch registers barred a buffer at a data pin)"
R19,2e7abce,eco,-0.012,,0.030,0,0,,"ECO try i: 33 select copies, 10 early leaves, 13 new leaves; routed -5.089 ns; rounds 1 to 5 -0.424, -0.237, -0.113, -0.005, -0.012 ns on the session's extraction, whose timer did not clock the registers behind the session's own new leaves"
R19,2e7abce,sign-off,-0.227,-0.40,-0.132,,0,1468904,"ECO try i sign-off: SIGNOFF FAIL, 29 passed (equiv, rtl, lvs, drc, routing, grid, ir, frozen, rebuilt, gatesim pass); setup -0.227 ns from use_previous_first_clone3_reg; hold -0.132 ns fast on a scan input; clock slew 216 ps on 13 pins; record row missing"
R20,4871ab1,eco,0.069,,0.030,0,0,,"ECO try j, the two-session stage: routed -4.761 ns; rounds 1 to 3 -0.650, -0.076, +0.069 ns on the stage's extraction (a new session on round 1's database read the same -0.650 ns)"
R20,4871ab1,sign-off,0.069,,0.030,,0,1469539,"ECO try j sign-off: SIGNOFF FAIL, 30 passed; clock slew 188 ps at the typical corner on 11 pins of three leaves across u_ram_hi; record row missing; cells added 1,050, removed 505, resized 9, moved 9, nets rerouted 2,915"
R20,a877230,eco,,,,,,,"ECO try k: typical extraction at its own scale, 22 clock pins over 140 ps after routing, six leaves split before round 1; rounds -0.598, -0.289, -0.342 ns, the repair's resizes put back by legalisation; stopped in round 4"
R20,3d87542,eco,,,,,,,"ECO try l: the ECO's cells free to give way (up to 141 a round, by up to 95 um); rounds -0.944, -0.106, -0.300 ns; stopped in round 4"
R20,360aac6,eco,0.167,,0.012,0,0,,"ECO try m: try j's rounds to the picosecond (-0.650, -0.076, +0.069 ns), then five leaves split (19 clock pins over 140 ps), round 4 +0.174 ns, one more leaf split: +0.167 / +0.012 ns, no clock pin over 140 ps at the typical corner"
R20,360aac6,sign-off,0.167,,0.012,,0,1469938,"ECO try m sign-off with --record: SIGNOFF PASS, 31 passed; clock slew 136.5 ps; cells added 1,070, removed 505, resized 9, moved 9, nets rerouted 2,948; 140.80 mW; own checks pass"
R20,2f3adc7,sign-off,0.167,,0.012,,0,1469938,"ECO try m, --release run on the same database after the record was committed: SIGNOFF PASS, 32 passed, record 17 of 17"
R21,d4d8f4a,sign-off,0.160,,0.018,,0,1454309,"Uninterrupted clean THREADS=12 make signoff with --release for both releases, 2 h 8 min: release 1.1 SIGNOFF PASS, 31 passed, record 17 of 17, databases equal to R19's; own checks pass"
R21,d4d8f4a,eco,0.167,,0.012,0,0,,"Same run: ECO stage 60 min, try m's rounds to the picosecond, final.odb equal to try m's"
R21,d4d8f4a,sign-off,0.167,,0.012,,0,1469938,"Same run: release 1.2 (ECO) SIGNOFF PASS with --release, 32 passed, record 17 of 17; LEF and Liberty equal to the committed views; own checks pass (24 chains, longest 446)"
R21,227488d,sign-off,0.160,,0.018,,0,1454309,"Tag release-1.1 built by itself after R21 (70 min): layout byte-equal to R21's release 1.1, 30 passed, record 17 of 17, own checks pass; SIGNOFF FAIL on lock only (the tag lacks signoff/whithorn_pkf_eco.limits.toml)"
R22,7a904bb,sign-off,0.360,,0.014,0,,,"Corrected RTL by the whole flow, reset exceptions ending at the synchronizers' first stages, absolute extraction factors: the die grew to 2,041.44 x 1,466.64 um (floorplan kept the frozen core only at 53%), sdc failed on the reset window's missing budget; stopped before DRC"
R23,24a9d19,sign-off,0.265,,0.015,0,,,"Frozen core for any netlist, reset window from the mean arrival with input_pct [25, 75]: 121 of 257 pins moved (LEF differs), spare_28_low extracted in two pieces; slack, sdc, clocks pass; stopped in DRC"
R24,da04bf7,sign-off,0.064,,0.004,0,0,1485761,"Pins from the committed LEF: LEF byte-identical to release 1.1's, 28 passed with DRC over the whole deck, failed rebuilt only (new Liberty); 4 excepted endpoints; probe shows the ECO stage's second extraction at 1/0.88 of sign-off's capacitance"
R25,4b06aaf,sign-off,-0.081,-0.081,0.031,0,,,"ECO stage's factor set back to 1 before each extraction (rebuilt from R24's route.odb): 41 of 42 slack items, u_ram_hi.b_wdata_q[3] at -0.081 ns (stage +0.025 ns); everything else passed up to DRC, where it was stopped"
R26,c8d3cdd,sign-off,0.035,,0.031,0,0,1485723,"ECO stage's setup repair with a 0.15 ns margin (rebuilt from R25's route.odb); views committed at 0c77145, then signoff --record: SIGNOFF PASS, 30 passed, DRC 0 over 862 rules, 4 excepted endpoints, scan_shift recovery +3.868 ns and removal +11.038 ns at the worst clear pin, clock slew 127.8 ps; own checks pass (24 chains, longest 429)"
R27,b444cf8,final,0.035,,0.031,0,,,"Clean build of b444cf8 (THREADS=12, 1 h 40 min): final report equals R26's; strict antenna deck (make antenna-check): FAIL, one gate of u_row_store.u_ram2.u_macro/B_ADDR[7] (net17348) at 262.88 on Metal3, driver joined only by a Metal4 jumper"
R28,eea78e3,sign-off,-0.187,-1.025,0.016,0,,,"A diode beside every macro input and driven gate (1,952 in the route stage, 131 in the ECO stage, from R27's cts.odb): strict antenna check PASS, 0 items; sign-off slack failed, 10 of 20,225 endpoints, u_record_engine.use_previous_first_reg to carry_low_reg; the ECO's repair ended at +0.177 ns before routing its edits"
R29,47f8e17,sign-off,0.128,,0.031,0,0,1490713,"Tied inputs protected by their own tie cells (799 diodes in the route stage, 71 and 70 in the ECO's two rounds), second ECO round after -0.204 ns once routed: strict antenna check PASS, 0 items; views committed at 03feedc, then signoff with both misses pending: SIGNOFF OPEN, 30 passed, electrical open (u_ram5 A_ADDR[7] slew 0.5998 ns against 0.5952, u_ram_lo A_DOUT[23] 68.57 fF against 64), DRC 0 over 862 rules, LVS 11 of 11, 141.55 mW; own checks pass"
R30,f7d98f3,final,-0.280,-1.288,0.031,0,,,"Second ECO round always, with repair_design first (from R29's route.odb): the round ended at +0.145 ns, the final report read -0.280 ns and a new slew miss at u_ram_lo B_DIN[24]; abandoned"
R31,def0937,detail_route,,,,0,,,"R29's two ECO rounds repeated exactly, then repair_design with 5% margins alone on a third extraction: stopped with RSZ-0074 (no global route tree for net _101596_); flow back to R29's stage at 055c301"
R32,cf3a963,sign-off,0.151,,0.031,0,,,"Diodes on the nearest free or decap site, each recording its target, unused macro diodes removed; ECO estimates on placement trees under each extraction and ends with repair_design on the routed extraction until no cell changes (from R29's cts.odb, 44 min to GDS): 799 diodes in the route stage (59 beyond reach), none in the ECO, +0.151 ns once routed, closing step changed no cell; views committed at 2a847ea; make signoff: electrical 19 of 19 and slack 42 of 42, but routing FAIL (16,550 Metal2, 1,991 Metal3 and 708 Metal4 min-area faults, 17 Metal2 spacing): the database was written after the closing extraction, which drops the router's patches; stopped before DRC; strict antenna count PASS, 0 items"
R33,ba889e3,sign-off,0.151,,0.031,0,0,1489951,"eco.odb written after each routing, before any extraction (from R32's route.odb): R32's ECO stage repeated, views byte-identical; make signoff SIGNOFF_ARGS=--record: SIGNOFF PASS, 30 passed, worst slew 0.5115 ns of 0.5952 and capacitance 48.28 fF of 64 at the slow corner, DRC 0 over 862 rules, LVS 11 of 11, 141.53 mW, record renewed; own checks pass, strict antenna count 0 items"
R34,ba889e3,final,0.151,,0.031,0,,,"Clean build of ba889e3 from an empty folder (THREADS=12 make final, 88 min beside other runs): synth.v, route.odb, final.def and final.v equal R33's byte for byte; final.gds differs only in its time stamps (1,914 bytes)"
