run,date,commit,level,positions,stage,setup_wns_ps,setup_tns_ps,hold_wns_ps,overflow,router_drc,cells,area_um2,record
S1,2026-12-19,0f68caa,rxe_engine,192,synthesis,,,,,,41590,14430,01-first-synthesis.rst
S1,2026-12-19,0f68caa,rxe_engine,256,synthesis,,,,,,46390,16088,01-first-synthesis.rst
S1,2026-12-19,0f68caa,rxe_engine,320,synthesis,,,,,,52034,19271,01-first-synthesis.rst
S1,2026-12-19,0f68caa,rxe_top,192,synthesis,,,,,,26210,5283,01-first-synthesis.rst
P1,2026-12-19,f2b8b6d,rxe_engine,256,global placement,-148.4,-280.4,,,,45719,,02-first-placement.rst
P1,2026-12-19,f2b8b6d,rxe_top,256,global placement,-3390.3,-60047.6,,,,26193,,02-first-placement.rst
P2,2026-12-20,514e870,rxe_engine,192,global placement,193.5,0.0,,,,,,02-first-placement.rst
P2,2026-12-20,514e870,rxe_top,192,global placement,-197.7,-3677.6,,,,,,02-first-placement.rst
P3,2026-12-20,0cc311b,rxe_engine,192,global placement,136.0,0.0,-8.7,,,41664,,02-first-placement.rst
P3,2026-12-20,0cc311b,rxe_top,192,global placement,-223.6,-1208.1,38.4,,,26210,,02-first-placement.rst
C1,2026-12-20,4555b94,rxe_engine,192,global placement,136.0,0.0,-8.7,,,41664,,03-ci-c1.rst
C1,2026-12-20,4555b94,rxe_top,192,global placement,,,,,,26210,,03-ci-c1.rst
E7,2026-12-20,6601abe,rxe_engine,192,GDS and views,116.3,0.0,6.4,0,0,,8082.0,04-engine-routing.rst
T7,2026-12-20,6601abe,rxe_top,192,global route,-474.6,-12303,11.0,0,,,7832.5,04-engine-routing.rst
P4,2026-12-20,e8a9bd5,rxe_engine,192,global placement,107.9,0.0,,,,,,05-top-closure.rst
P4,2026-12-20,e8a9bd5,rxe_top,192,global placement on placeholder views,147.9,0.0,-10.1,,,,,05-top-closure.rst
P4,2026-12-20,e8a9bd5,rxe_top,192,global placement on routed views,159.8,0.0,-8.7,,,,,05-top-closure.rst
E8,2026-12-20,e8a9bd5,rxe_engine,192,GDS and views,109.8,0.0,11.2,0,0,46999,8136.0,05-top-closure.rst
T8,2026-12-20,e8a9bd5,rxe_top,192,GDS,206.8,0.0,10.4,0,0,33254,6957.9,05-top-closure.rst
R1,2026-12-20,d02fa64,rxe_engine,192,global route of E7 re-estimated,114.7,,,,,,,06-rc-correlation.rst
P5,2026-12-20,c680a4d,rxe_top,192,global placement on placeholder views,56.5,0.0,-0.2,,,,,05-top-closure.rst
P5,2026-12-20,c680a4d,rxe_top,192,global placement on routed views,95.7,0.0,1.9,,,,,05-top-closure.rst
E9,2026-12-20,c680a4d,rxe_engine,192,GDS and views,111.6,0.0,10.5,0,0,47891,8280.6,05-top-closure.rst
T9,2026-12-20,c680a4d,rxe_top,192,GDS,159.8,0.0,8.9,0,0,32297,6891.2,05-top-closure.rst
P6,2026-12-20,77ae68b,rxe_top,192,global placement on placeholder views,118.6,0.0,13.7,,,,,05-top-closure.rst
P6,2026-12-20,77ae68b,rxe_top,192,global placement on routed views,130.9,0.0,13.1,,,,,05-top-closure.rst
E10,2026-12-20,77ae68b,rxe_engine,192,GDS and views,90.0,0.0,9.3,0,0,47667,8205.8,05-top-closure.rst
T10,2026-12-20,77ae68b,rxe_top,192,GDS,197.7,0.0,5.4,0,0,33753,7030.7,05-top-closure.rst
P7,2026-12-20,9e4fb48,rxe_top,192,global placement on placeholder views,108.4,0.0,13.9,,,,,05-top-closure.rst
P7,2026-12-20,9e4fb48,rxe_top,192,global placement on routed views,128.5,0.0,14.4,,,,,05-top-closure.rst
E11,2026-12-20,9e4fb48,rxe_engine,192,GDS and views,88.6,0.0,6.5,0,0,47089,8100.8,05-top-closure.rst
T11,2026-12-20,9e4fb48,rxe_top,192,GDS,190.6,0.0,13.9,0,0,32834,6942.3,05-top-closure.rst
E12,2026-12-20,8fa1c0a,rxe_engine,192,GDS and views,88.6,0.0,6.5,0,0,42329,8100.8,07-whole-signoff.rst
T12,2026-12-20,fd0c38a,rxe_top,192,GDS,199.6,0.0,13.2,0,0,26228,6994.1,07-whole-signoff.rst
W1,2026-12-20,470eb5d,rxe_engine,192,whole sign-off of E7,131.5,,5.8,,,,,07-whole-signoff.rst
W2,2026-12-20,8eca981,rxe_engine,192,whole sign-off of a layout from 1abb8e3,89.0,,10.8,,,41341,8184.7,07-whole-signoff.rst
W3,2026-12-20,fd0c38a,rxe_engine,192,whole sign-off of E12,95.4,,5.9,,,42329,8103.7,07-whole-signoff.rst
W4,2026-12-20,fd0c38a,rxe_top,192,whole sign-off of T12,,,,,,26228,,07-whole-signoff.rst
E13,2026-12-20,25e4f56,rxe_engine,192,GDS and views,89.5,0.0,9.8,0,0,41694,8125.7,08-freeze-layouts.rst
T13,2026-12-20,25e4f56,rxe_top,192,GDS,226.0,0.0,12.8,0,0,26259,7006.3,08-freeze-layouts.rst
E14,2026-12-20,de1a84d,rxe_engine,192,global route (stopped: 1 edge over all tracks),42.0,0.0,9.7,1,,41694,8118.3,08-freeze-layouts.rst
E15,2026-12-20,9e9a879,rxe_engine,192,GDS and views,89.5,0.0,9.8,0,0,41694,8125.7,08-freeze-layouts.rst
T15,2026-12-20,9e9a879,rxe_top,192,GDS,226.0,0.0,12.8,0,0,26259,7006.3,08-freeze-layouts.rst
T16,2026-12-20,c442188,rxe_top,192,GDS,215.1,0.0,12.9,0,0,26259,6982.0,08-freeze-layouts.rst
E16,2026-12-20,3127947,rxe_engine,192,GDS and views,79.1,0.0,9.8,0,0,41694,8116.9,08-freeze-layouts.rst
T17,2026-12-20,3127947,rxe_top,192,GDS,225.1,0.0,13.1,0,0,26259,6958.5,08-freeze-layouts.rst
T18,2026-12-20,07547eb,rxe_top,192,GDS (trial: late partition clock pins hung on earlier taps; not kept),211.0,0.0,13.5,0,0,26259,6961.5,08-freeze-layouts.rst
W5,2026-12-20,9e9a879,rxe_engine,192,whole sign-off of E15 (fail: ir),92.1,,9.9,,,41694,8128.6,08-freeze-layouts.rst
W7,2026-12-20,07547eb,rxe_engine,192,whole sign-off of E16 (fail: ir),90.2,,8.8,,,41694,8119.8,08-freeze-layouts.rst
E17,2026-12-20,ebcc441,rxe_engine,192,GDS and views,58.8,0.0,10.8,0,0,41694,8184.1,08-freeze-layouts.rst
W8,2026-12-20,97fab9f,rxe_top,192,whole sign-off of T17 (fail: ir drc levels; open: mutants),220.7,,13.2,,,26259,6961.6,08-freeze-layouts.rst
W9,2026-12-20,7b1f1f1,rxe_engine,192,whole sign-off of E17 (SIGNOFF PASS),75.1,,9.9,,,41694,8187.0,08-freeze-layouts.rst
T19,2026-12-20,7b1f1f1,rxe_top,192,GDS on E17,212.6,0.0,13.7,0,0,26259,6886.6,08-freeze-layouts.rst
M1,2026-12-20,fd62551,rxe_top,192,mutants only (27 of 30 and 15 of 20),,,,,,,,10-top-mutants.rst
E18,2026-12-20,8e20e0f,rxe_engine,192,routed (E17 again with four threads),58.8,0.0,10.8,0,0,41694,8184.1,09-correlation.rst
E19,2026-12-20,6373a09,rxe_engine,192,routed (layer values fitted with a term for each via layer),99.6,0.0,10.6,0,0,41694,8195.1,09-correlation.rst
E20,2026-12-20,b74250b,rxe_engine,192,routed (and the placement estimate from the extraction rules),93.7,0.0,9.4,0,0,41694,8139.4,09-correlation.rst
E21,2026-12-20,9770862,rxe_engine,192,routed (mean fit of E18 to E20),60.2,0.0,11.5,0,0,41694,8134.3,09-correlation.rst
E22,2026-12-20,9770862,rxe_engine,192,routed (placement seed 2),90.2,0.0,10.9,0,0,41694,8119.2,09-correlation.rst
E23,2026-12-20,9770862,rxe_engine,192,routed (placement seed 3),59.9,0.0,7.3,0,0,41694,8099.3,09-correlation.rst
E24,2026-12-20,1d51c5e,rxe_engine,192,GDS and views (mean fit of E18 to E23),72.3,0.0,10.5,0,0,41694,8083.3,09-correlation.rst
E25,2026-12-20,1d51c5e,rxe_engine,192,routed (placement seed 2),61.5,0.0,7.7,0,0,41694,8197.1,09-correlation.rst
E26,2026-12-20,8e20e0f,rxe_engine,192,global route (placement seed 2; stopped: 1 edge over all tracks),85.6,0.0,11.0,1,,41694,8155.1,09-correlation.rst
D1,2026-12-20,df88e65,rxe_top,192,drop analysis of W8 with each layer made ideal in turn (M9 0.18% M8 0.32% M7 0.27% partition M6 pins 1.70% of VDD's 2.47%),,,,,,,,11-top-drop.rst
T20a,2026-12-20,working tree,rxe_top,192,GDS (new grid; M8 laid strap by strap left VDD one M8 strap: drop 16.2%),216.9,0.0,13.9,0,0,26259,6924.3,11-top-drop.rst
T20b,2026-12-20,98a3a7c,rxe_top,192,GDS (M7 pairs and M8 in one call each; drop 0.26% and 0.24%),201.5,0.0,13.7,0,0,26259,6900.6,11-top-drop.rst
E27,2026-12-20,2f3178b,rxe_engine,192,GDS and views (0.544 um M6 straps; drop 0.42% and 0.40% fed at the top's crossings),69.6,0.0,10.7,0,0,41694,8186.3,11-top-drop.rst
T20c,2026-12-20,2f3178b,rxe_top,192,GDS on E27 (drop 0.25% and 0.23%),217.2,0.0,12.3,0,0,26259,6894.1,11-top-drop.rst
E28,2026-12-20,65b163a,rxe_engine,192,GDS and views (fitted layer values and 0.544 um M6),105.0,0.0,11.0,0,0,41694,8208.2,13-closure.rst
T21,2026-12-20,65b163a,rxe_top,192,GDS on E28 (partition core registers up to 44.4 ps early at FF),152.7,0.0,13.3,0,0,26259,6917.1,13-closure.rst
E29,2026-12-20,cda4ecc,rxe_engine,192,GDS and views (M6 refit to 0.1353 fF/um),108.7,0.0,11.8,0,0,41694,8180.8,13-closure.rst
T22,2026-12-20,working tree,rxe_top,192,global route on E29 (stopped: 19 edges over all tracks by the south pins),126.3,,,19,,26259,6886.8,13-closure.rst
T23,2026-12-20,working tree,rxe_top,192,global route (M1 to M6 blocked over the partitions; stopped: 93 edges),153.8,,,93,,26259,,13-closure.rst
T24,2026-12-20,cda4ecc,rxe_top,192,GDS on E29 (south pins over 128 um; skew within 24.1 ps),196.1,0.0,13.2,0,0,26259,6912.2,13-closure.rst
B1,2026-12-20,9095913,rxe_top,192,ring reset bench from every start value (98304 runs pass; power-up with the core reset released first sends one write),,,,,,,,14-ring-reset.rst
W10,2026-12-20,cda4ecc,rxe_engine,192,whole sign-off of E29 with --record (SIGNOFF PASS; drop 0.38% and 0.40% fed at the top's crossings),109.0,,11.5,,,41694,8180.8,13-closure.rst
W11,2026-12-20,cda4ecc,rxe_top,192,sign-off of T24 with --record but for drc and the function checks (13 pass; power counted no partition),199.2,,12.3,,,26259,6915.4,13-closure.rst
W11b,2026-12-20,cda4ecc,rxe_top,192,power ir and levels of T24 on W10 with --record (320 mW; drop 0.32% and 0.28%; levels pass),,,,,,,,13-closure.rst
E30,2026-12-20,d470106,rxe_engine,192,GDS and views from a clean checkout by make signoff (the DEF of E29 byte for byte),108.7,0.0,11.8,0,0,41694,8180.8,15-release.rst
T25,2026-12-20,d470106,rxe_top,192,GDS on E30 from a clean checkout by make signoff (the DEF of T24 byte for byte),196.1,0.0,13.2,0,0,26259,6912.2,15-release.rst
W12,2026-12-20,d470106,rxe_engine,192,release sign-off of E30 (SIGNOFF PASS with the release bars; 29 checks),109.0,,11.5,,,41694,8180.8,15-release.rst
W13,2026-12-20,d470106,rxe_top,192,release sign-off of T25 (SIGNOFF FAIL on drc alone: 60 M9.W.5 markers; 29 checks pass),199.2,,12.3,,,26259,6915.4,15-release.rst
T26,2026-12-20,791ab9b,rxe_top,192,GDS on E30 with four 2.0 um M9 straps a bump column (skew: partitions up to 51.6 ps early at FF),177.0,0.0,13.7,0,0,26259,6940.6,15-release.rst
W15,2026-12-20,791ab9b,rxe_top,192,release sign-off of T26 from a clean checkout with W12's partition result (SIGNOFF PASS; 30 checks; drop 0.35% and 0.38%),178.8,,13.9,,,26259,6940.6,15-release.rst
T27,2026-12-21,c41a516,rxe_top,192,GDS on E30 from a clean checkout (matched partition core clock tree and the balance stage; partitions within 6.9 ps core and 17.9 ps ring),187.2,0.0,13.3,0,0,26259,6859.1,17-partition-clocks.rst
T28,2026-12-21,e3967e5,rxe_top,192,global route with M1 to M6 closed over the partitions (stopped: 13 edges over all tracks at the south stream pins),174.6,,,13,,26259,,17-partition-clocks.rst
T29,2026-12-21,3144180,rxe_top,192,GDS on E30 with T25's 5.0 um M9 pairs under the matched tree (partitions within 6.6 ps core and 23.8 ps ring),180.4,0.0,13.3,0,0,26259,6889.5,17-partition-clocks.rst
E31,2026-12-21,1285eca,rxe_engine,192,GDS with the rec_data registers by their pins (not kept; correlation: rec_data paths within 2.1%; fails on M3 -5.5% and M6 +5.7% and two short paths; sign-off timing fails one TT clock slew of 60.008 ps),82.6,0.0,3.8,0,0,41694,8100.6,16-correlation-ports.rst
D2,2026-12-21,e94c9f9,rxe_engine,192,drop analysis of E30 fed at column 0's points (u_engine0 and u_engine4: 0.3557% VDD and 0.3710% VSS),,,,,,,,18-review-p2.rst
D3,2026-12-21,e94c9f9,rxe_engine,192,drop analysis of E30 fed at column 1's points (u_engine1 and u_engine5: 0.3419% VDD and 0.3689% VSS),,,,,,,,18-review-p2.rst
D4,2026-12-21,e94c9f9,rxe_engine,192,drop analysis of E30 fed at column 2's points as signed off (u_engine2 and u_engine6: 0.3833% VDD and 0.3971% VSS),,,,,,,,18-review-p2.rst
D5,2026-12-21,e94c9f9,rxe_engine,192,drop analysis of E30 fed at column 3's points (u_engine3 and u_engine7: 0.3619% VDD and 0.3765% VSS),,,,,,,,18-review-p2.rst
E32,2026-12-21,1316c76,rxe_engine,192,GDS and views from a clean checkout by make signoff (the DEF of E30 byte for byte),108.7,0.0,11.8,0,0,41694,8180.8,19-release-1.1.rst
T30,2026-12-21,1316c76,rxe_top,192,GDS on E32 from a clean checkout by make signoff (the DEF of T27 byte for byte),187.2,0.0,13.3,0,0,26259,6859.1,19-release-1.1.rst
W16,2026-12-21,1316c76,rxe_engine,192,release sign-off of E32 (SIGNOFF PASS with the release bars; 29 checks),109.0,,11.5,,,41694,8183.6,19-release-1.1.rst
W17,2026-12-21,1316c76,rxe_top,192,release sign-off of T30 (SIGNOFF PASS with the release bars; 30 checks; drop 0.39% and 0.41%; own checks pass but correlation),188.1,,12.7,,,26259,6862.3,19-release-1.1.rst
T41,2026-12-21,67fc5e1,rxe_top,192,GDS on E32 with a matched partition tree for both clocks (ring register tree behind 17 buffers alone; partitions within 6.9 ps core and 15.8 ps ring),184.7,0.0,13.3,0,0,26259,6893.8,20-ring-tree.rst
T42,2026-12-21,67fc5e1,rxe_top,192,GDS on E32 as T41 with T25's 5.0 um M9 pairs in a scratch copy (partitions within 6.3 ps core and 14.9 ps ring),173.0,0.0,13.4,0,0,26259,6911.1,20-ring-tree.rst
T43,2026-12-21,4d149b8,rxe_top,192,GDS on E32 with the register trees on a chain back along the partition feed (partitions within 6.4 ps core and 3.2 ps ring),188.4,0.0,14.3,0,0,26259,6873.0,20-ring-tree.rst
T44,2026-12-21,4d149b8,rxe_top,192,GDS on E32 as T43 with T25's 5.0 um M9 pairs in a scratch copy (partitions within 8.5 ps core and 8.5 ps ring),186.6,0.0,13.4,0,0,26259,6933.3,20-ring-tree.rst
T45,2026-12-21,4d149b8,rxe_top,192,GDS on E32 as T43 with a balance window of 5 ps (not kept: partitions within 6.4 ps core and 3.6 ps ring),188.4,0.0,14.3,0,0,26259,6872.7,20-ring-tree.rst
T46,2026-12-21,4d149b8,rxe_top,192,GDS on E32 as T44 with a balance window of 5 ps (not kept: partitions within 7.2 ps core and 7.0 ps ring),186.5,0.0,13.4,0,0,26259,6933.4,20-ring-tree.rst
E33,2026-12-21,working tree,rxe_engine,192,GDS with the output registers and their gates by their pins and the new M3 M4 M6 values (correlation fails on in_data[9] at -15.4% and in_data[28] at +12.1%),78.3,0.0,10.4,0,0,41694,8131.3,21-correlation-fifth.rst
E34,2026-12-21,working tree,rxe_engine,192,GDS with the input registers by their pins too (correlation passes; hold +10.7 ps at FF),50.2,0.0,10.7,0,0,41694,8213.6,21-correlation-fifth.rst
E35,2026-12-21,cd84be7,rxe_engine,192,GDS of E34 with hold repaired below 12 ps on the extracted wires (correlation passes with paths -2.8% to +6.0%; sign-off timing passes with +64.6 and +16.3 ps and a TT clock slew of 36.2 ps),50.2,0.0,16.8,0,0,41694,8238.5,21-correlation-fifth.rst
T31,2026-12-21,cd84be7,rxe_top,192,GDS on E35 (ring registers of u_engine3 and u_engine7 +30.7 and +30.8 ps from the top's; clock skew check fails),195.1,0.0,13.8,0,0,26259,6871.5,21-correlation-fifth.rst
T32,2026-12-21,34f1023,rxe_top,192,GDS on E35 with the ring pin delay tolerance at 20 ps (partitions within 18.1 ps; flat timing and clock skew pass),193.9,0.0,13.9,0,0,26259,6878.6,21-correlation-fifth.rst
E36,2026-12-21,d2249dd,rxe_engine,192,GDS from a clean checkout of main with the ring tree and the port registers by their pins (the DEF of E35 byte for byte; own checks pass but the drop sum that needs sign-off reports),50.2,0.0,16.8,0,0,41694,8238.5,22-release-1.2.rst
T47,2026-12-21,d2249dd,rxe_top,192,GDS on E36 with both partition clocks on matched trees (partitions within 8.2 ps; flat timing +50.2 and +13.9 ps; hand-off timed in 22 sessions),189.5,0.0,13.9,0,0,26259,6896.6,22-release-1.2.rst
W18,2026-12-21,d2249dd,rxe_engine,192,sign-off record of E36 (--record --only bench size placement routing power slack exceptions; 7 checks pass),64.6,,16.3,,,41694,8241.4,22-release-1.2.rst
E37,2026-12-21,c0301e1,rxe_engine,192,GDS from a clean checkout by the release run (the DEF of E36 and E35 byte for byte),50.2,0.0,16.8,0,0,41694,8238.5,22-release-1.2.rst
T48,2026-12-21,c0301e1,rxe_top,192,GDS on E37 from a clean checkout by the release run (the DEF of T47 byte for byte),189.5,0.0,13.9,0,0,26259,6896.6,22-release-1.2.rst
W19,2026-12-21,c0301e1,rxe_engine,192,release sign-off of E37 (SIGNOFF PASS with the release bars; 29 checks; drop 0.383% and 0.397%),64.6,,16.3,,,41694,8241.4,22-release-1.2.rst
W20,2026-12-21,c0301e1,rxe_top,192,release sign-off of T48 (every check but DRC passed; DRC at 423 of 609 windows when the build machine was shut down; no verdict and no own checks),191.9,,13.8,,,26259,,22-release-1.2.rst
E38,2026-12-21,da8c17a,rxe_engine,192,GDS from a clean checkout by the release run on the replaced machine (the flow figures of E37),50.2,0.0,16.8,0,0,41694,8238.5,22-release-1.2.rst
T49,2026-12-21,da8c17a,rxe_top,192,GDS on E38 from a clean checkout by the release run (the flow figures of T48),189.5,0.0,13.9,0,0,26259,6896.6,22-release-1.2.rst
W21,2026-12-21,da8c17a,rxe_engine,192,release sign-off of E38 (SIGNOFF PASS with the release bars; 29 checks; drop 0.383% and 0.397%),64.6,,16.3,,,41694,8241.4,22-release-1.2.rst
W22,2026-12-21,da8c17a,rxe_top,192,release sign-off of T49 (SIGNOFF PASS with the release bars; 30 checks; drop 0.300% and 0.279%; the run's own checks all pass: signoff 9 passed 0 failed),191.9,,13.8,,,26259,6899.7,22-release-1.2.rst
W23,2026-12-21,da8c17a,rxe_top,192,sign-off record of T49 (--record --only bench size placement routing power slack exceptions; 7 checks pass; CI ran beside it for its first 30 min),191.9,,13.8,,,26259,6899.7,22-release-1.2.rst
E39,2026-12-22,53e6c92,rxe_engine,192,global routing stopped by the flow at WNS -709.7 ps: the core reset bypass came out of synthesis as an OA222 with a consensus term on core_rst_n that the case analysis on test_mode cannot close (registered ones(max) masks in the counting units),-709.7,,7.0,0,,42385,8279.5,23-port-repairs.rst
E40,2026-12-22,0c33bad,rxe_engine,192,GDS with the five port repairs (ones(max) decoded from the maximum's register; the bypass an AO21 on test_mode again),83.4,0.0,16.8,0,0,41923,8175.3,23-port-repairs.rst
T50,2026-12-22,0c33bad,rxe_top,192,GDS on E40 (flat timing +98.5 and +13.7 ps; partitions within 8.7 ps; correlation passes; hand-off timed),187.0,0.0,13.7,0,0,26268,6972.4,23-port-repairs.rst
W24,2026-12-22,11fce73,rxe_engine,192,sign-off record of E40 (--record --only bench size placement routing power slack exceptions; 7 checks pass; 18 min),107.4,,16.7,,,41923,8178.2,23-port-repairs.rst
E41,2026-12-22,6e13a3f,rxe_engine,192,GDS from a clean checkout by the release run (the final DEF of E40 byte for byte),83.4,0.0,16.8,0,0,41923,8175.3,23-port-repairs.rst
T51,2026-12-22,6e13a3f,rxe_top,192,GDS on E41 from a clean checkout by the release run (the final DEF of T50 byte for byte),187.0,0.0,13.7,0,0,26268,6972.4,23-port-repairs.rst
W25,2026-12-22,6e13a3f,rxe_engine,192,release sign-off of E41 (SIGNOFF PASS with the release bars; 29 checks; drop 0.383% and 0.397%),107.4,,16.7,,,41923,8178.2,23-port-repairs.rst
W26,2026-12-22,6e13a3f,rxe_top,192,release sign-off of T51 (SIGNOFF PASS with the release bars; 30 checks; drop 0.348% and 0.493%; the run's own checks all pass: signoff 9 passed 0 failed),182.1,,11.6,,,26268,6975.5,23-port-repairs.rst
W27,2026-12-22,6e13a3f,rxe_top,192,sign-off record of T50 in its own build folder (7 checks pass; not kept: without the partition's report in that folder the power counted the top's own cells alone; 3.43 mW),182.1,,11.6,,,26268,6975.5,23-port-repairs.rst
W28,2026-12-22,6e13a3f,rxe_top,192,sign-off record of T51 in the release build folder (--record --only bench size placement routing power slack exceptions; 7 checks pass; 34 min; emptied W26's report folder),182.1,,11.6,,,26268,6975.5,23-port-repairs.rst
A1,2026-12-22,6efded3,rxe_top,192,port reference trace on the hand-off netlist and SPEF of T51 at SS (m_axis_tvalid setup +207.1 ps with the own reference register and +222.8 ps with sign-off's; scan_out[3] hold +144.4 ps with either),,,,,,,,24-documents-and-references.rst
