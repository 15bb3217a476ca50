run,level,stage,wns_ps,tns_ps,hold_ps,overflow,drc,cell_area_um2,record
1,lachute_slice,placed,129.7,0.0,-8.6,not routed,not routed,936.0,001_slice_first_placement.rst
2,lachute_slice,placed,196.4,0.0,-8.7,not routed,not routed,902.3,001_slice_first_placement.rst
3,lachute_slice,placed,163.0,0.0,-8.3,not routed,not routed,902.5,001_slice_first_placement.rst
4,lachute_slice,clock tree,161.4,0.0,6.1,not routed,not routed,992.8,001_slice_first_placement.rst
5,lachute,floorplan (failed PDN-0179),,,,not routed,not routed,,002_top_first_placement.rst
6,lachute,placed,-10.4,-11.6,-6.6,not routed,not routed,8143.4,002_top_first_placement.rst
7,lachute,placed,-8.3,-335.9,-6.7,not routed,not routed,8159.8,002_top_first_placement.rst
8,lachute_slice,placed,131.5,0.0,-8.7,not routed,not routed,906.9,003_clean_rebuild.rst
9,lachute,placed,-20.2,-3914.9,-6.2,not routed,not routed,8205.2,003_clean_rebuild.rst
10,lachute_slice,clock tree,131.8,0.0,6.8,not routed,not routed,999.3,003_clean_rebuild.rst
11,lachute,clock tree (stopped in repair),-1941.5,,,not routed,not routed,,003_clean_rebuild.rst
12,lachute,placed,1.9,0.0,-6.3,not routed,not routed,8192.7,003_clean_rebuild.rst
13,lachute,clock tree (stopped in repair),-1001.3,,,not routed,not routed,,003_clean_rebuild.rst
14,lachute,clock tree,-1.2,-2.7,-26.8,not routed,not routed,9246.3,003_clean_rebuild.rst
15,lachute_slice,placed,138.4,0.0,-9.4,not routed,not routed,904.0,004_slice_routed.rst
16,lachute_slice,clock tree,102.1,0.0,-0.4,not routed,not routed,978.0,004_slice_routed.rst
17,lachute_slice,routed (sign-off: electrical and ir failed),90.5,0.0,3.4,0,0,992.1,004_slice_routed.rst
18,lachute_slice,placed,133.5,0.0,-9.3,not routed,not routed,904.0,004_slice_routed.rst
19,lachute_slice,clock tree,90.1,0.0,11.3,not routed,not routed,1028.5,004_slice_routed.rst
20,lachute_slice,routed (sign-off),86.3,0.0,14.3,0,0,1030.3,004_slice_routed.rst
21,lachute,placed,-13.4,-1133.3,-6.2,not routed,not routed,8257.5,005_top_first_pass.rst
22,lachute,clock tree (stopped in hold repair),0.2,0.0,-61.3,not routed,not routed,,005_top_first_pass.rst
23,lachute,placed (routed slice views),-25.6,-124.9,-0.1,not routed,not routed,8263.9,005_top_first_pass.rst
24,lachute,clock tree (stopped at the hold buffer bound),0.3,0.0,-54.4,not routed,not routed,,005_top_first_pass.rst
25,lachute,placed (clock gates moved after the tree),-23.9,-122.7,-0.2,not routed,not routed,8264.1,006_top_routed.rst
26,lachute,clock tree (hold stopped at the 5% bound),-2.2,-6.9,-23.1,not routed,not routed,8959.3,006_top_routed.rst
27,lachute,routed (sign-off),-208.7,,-60.5,0,0,8985.5,006_top_routed.rst
28,lachute,ECO edits before their detailed route (flow timing),-198.9,-3680.7,8.0,not routed,not routed,,008_top_eco.rst
29,lachute_eco,ECO revision routed on the base of run 27 (sign-off: slack and layout failed),-208.5,,-60.5,,15080 Min_Area M2 at sign-off (patches lost),,010_eco_revision.rst
30,lachute,placed (chains by clock branch; M7 straps every 3.333 um),-55.3,-21436.4,-0.2,not routed,not routed,8256.4,009_top_rebuild.rst
31,lachute,clock tree (20 um clusters; hold repair 1727 buffers),19.4,0.0,7.3,not routed,not routed,8703.5,009_top_rebuild.rst
32,lachute,global route with repair (resistance-aware),,,,GRT-0183 in the incremental reroute,not routed,,009_top_rebuild.rst
33,lachute,global route with repair,,,,GRT-0232 congestion in the incremental reroute,not routed,,009_top_rebuild.rst
34,lachute,routed (sign-off slack; IR 2.20%),-191.0,,-28.7,0,1,,009_top_rebuild.rst
35,lachute,clock tree (leaves cloned by cluster; gate feeds on target),15.9,0.0,-3.5,not routed,not routed,8864.0,011_top_clock_leaves.rst
36,lachute,global route (M2 halved over the whole die),,,,GRT-0116: 476 edges after 30 extra iterations,not routed,,011_top_clock_leaves.rst
37,lachute,global route with the project's repair (congestion allowed at the end only),,,,GRT-0232 in the resizer's reroute,not routed,,011_top_clock_leaves.rst
38,lachute,global route with the project's repair (placement estimate after repair),-74.5,-178.0,1.3,0,not routed,8967.6,011_top_clock_leaves.rst
39,lachute,routed and finished before the ECO (sign-off slack; IR 2.20%),-147.3,,-24.4,0,1,8993.8,011_top_clock_leaves.rst
40,lachute,timing ECO on the routed database (stopped: 531 violations unchanged over five passes),,,,,531 (router's count),,011_top_clock_leaves.rst
41,lachute,global route (straps every 2.667 um; pins three tracks apart),,,,GRT-0116: 5 edges at the south channel's mouth,not routed,,012_top_port_buffers.rst
42,lachute,global route (all north and south port buffers at the spine edge),,,,overflow not clearing (4426 edges after 20 iterations),not routed,,012_top_port_buffers.rst
43,lachute,clock tree (strip east of the list macros blocked),18.2,0.0,8.6,not routed,not routed,8756.9,012_top_port_buffers.rst
44,lachute,global route with the project's repair (route estimate after repair),-26.0,-26.0,9.9,0,not routed,8813.9,012_top_port_buffers.rst
45,lachute,routed and finished before the ECO (sign-off slack passes; figures not read; flat skew 75.9 ps),,,,0,0,,012_top_port_buffers.rst
46,lachute,timing ECO on the routed database and final (ECO own timing; sign-off slack and routing pass),32.8,0.0,6.0,0,0,,012_top_port_buffers.rst
47,lachute,timing ECO with port-wire repair and final (ECO own timing; whole sign-off run: slack and electrical pass),30.3,0.0,5.9,0,0,8845.7,013_port_wires.rst
48,lachute_eco,revised floorplan on the base of run 013 (stage's own timing; one router marker),23.9,0.0,5.6,0,1,8883.7,014_revision.rst
49,lachute,global route with the project's repair (route estimate after repair; synthesis keeps arrays and flops),-52.5,-52.5,10.0,0,not routed,8971.0,015_top_rebuild.rst
50,lachute,timing ECO with scan chain straightening and final (whole sign-off run: 28 checks pass; electrical one pin),6.3,0.0,5.5,0,0,9003.6,015_top_rebuild.rst
51,lachute_eco,revised floorplan on the base of run 015 with the reroute near the edits (stage's own timing; sign-off setup -15.2 ps),-8.8,,5.2,0,0,,016_revision.rst
52,lachute,slew pass after the timing ECO on run 015's ECO result (trial; sign-off electrical and slack only),5.9,0.0,5.2,0,0,,017_slew_pass_and_split.rst
53,lachute_eco,revised floorplan with the enable split on run 015's final layout (trial; sign-off slack and the record rows),6.0,0.0,5.2,0,0,9042.5,017_slew_pass_and_split.rst
54,lachute,release build from a clean checkout (whole sign-off run: SIGNOFF PASS),5.9,0.0,5.2,0,0,9003.8,018_release_build.rst
55,lachute_eco,revised floorplan of the release build (whole sign-off run: SIGNOFF PASS),5.8,0.0,3.9,0,0,9042.7,018_release_build.rst
56,lachute_eco,revised floorplan trial on the release 1.0 base with a forced DRT-1231 and the retry in the session (4 threads; not the release route),5.8,0.0,5.2,not reported,1130,,019_drt1231_retry.rst
57,lachute_slice,spare cells: routed slice (whole sign-off run: 28 checks pass; record renewed for the spares' area),89.9,0.0,1.4,0,0,1053.8,020_spare_cells_trial.rst
58,lachute,spare cells: global route with the project's repair (route estimate after repair),-74.4,-91.3,9.6,0,not routed,9034.8,020_spare_cells_trial.rst
59,lachute,spare cells: timing ECO and final (whole sign-off run: 29 checks pass; record misses the new exception; flat skew 97.2 ps over the base limit),19.1,0.0,5.3,0,0,9070.7,020_spare_cells_trial.rst
60,lachute,clock trim first trial: timing ECO and slew pass on run 020's routed top (flat skew 77.7 ps SS and 78.5 ps FF; slice clock pins 10.1 ps apart at FF; sign-off stopped after electrical failed on one port wire),22.8,0.0,5.3,0,0,not kept,021_clock_trim.rst
61,lachute,clock trim second trial: timing ECO and slew pass on run 020's routed top (whole sign-off run: SIGNOFF PASS with 30 checks; flat skew 78.4/82.6/84.1 ps),13.8,0.0,5.7,0,0,9070.0,021_clock_trim.rst
62,lachute_eco,clock trim second trial: revised floorplan on the trimmed base (whole sign-off run: 30 checks pass; record missed the sixteenth exception and was renewed),13.3,0.0,5.6,0,0,9109.2,021_clock_trim.rst
63,lachute_slice,release 1.1 build from a clean checkout: routed slice (whole sign-off run with --release: SIGNOFF PASS 29 checks),89.9,0.0,1.4,0,0,1053.8,022_release_1_1.rst
64,lachute,release 1.1 build from a clean checkout: timing ECO and final (whole sign-off run with --release: SIGNOFF PASS 30 checks; flat skew 78.4/82.6/84.1 ps),13.8,0.0,5.7,0,0,9070.0,022_release_1_1.rst
65,lachute_eco,release 1.1 build from a clean checkout: revised floorplan (whole sign-off run with --release: SIGNOFF PASS 31 checks; flat skew 80.7/84.7/85.3 ps),13.3,0.0,5.6,0,0,9109.2,022_release_1_1.rst
66,lachute,placed: release 1.1 RTL (filter and queue) at the flow of run 023 for comparison,-26.6,-14527.3,-0.3,not routed,not routed,8440.0,023_request_tables.rst
67,lachute,floorplan: 64-entry request tables (utilisation 0.837; global placement stopped at 45% overflowed tiles),not placed,not placed,not placed,not routed,not routed,not placed,023_request_tables.rst
68,lachute,global placement: 16-entry ring with a clock gate an entry (stopped at the scan stitch: 78 chains for 84 clock branches),not placed,not placed,not placed,not routed,not routed,not placed,023_request_tables.rst
69,lachute,placed: 16-entry ring with a clock gate a level,-89.9,-55031.2,-0.3,not routed,not routed,10143.9,023_request_tables.rst
70,lachute,placed: 16-entry ring with the list sets stored with each prefix,-82.3,-13540.1,-0.3,not routed,not routed,10719.8,023_request_tables.rst
71,lachute,clock tree: trial on run 070's placement (make final-top),19.6,0.0,4.5,not routed,not routed,11359.2,023_request_tables.rst
72,lachute,global route with the project's repair: trial on run 070's placement,23.4,0.0,9.3,0,not routed,11432.5,023_request_tables.rst
73,lachute,detailed route: trial on run 070's placement (timing ECO not ended; no extracted timing),not extracted,not extracted,not extracted,0,0,not extracted,023_request_tables.rst
74,lachute,timing ECO at ea41c97 on run 073's route: after the clock trim (setup repair found nothing; stopped in its route),-37.1,-42.3,3.9,0,not routed,not measured,023_request_tables.rst
75,lachute,timing ECO with the scan input chains into spine flops set along their routes (after its route),3.4,0.0,6.0,0,0,not measured,023_request_tables.rst
76,lachute,slew pass of run 075 (third run after DRT-1231 on two pins),2.7,0.0,5.8,0,0,not measured,023_request_tables.rst
77,lachute_eco,revised floorplan at c8273eb on run 076's base (report_valid missed; stage's own timing),-55.2,not recorded,6.0,0,0,not measured,024_request_tables_signoff.rst
78,lachute,placed: request filter with write enables (density target raised to 0.83),-37.7,-23777.3,-0.3,not routed,not routed,13518.2,025_request_filter.rst
79,lachute,placed: names shifted in; queue read on the insert's pop,-76.8,-83386.8,-0.4,not routed,not routed,12707.0,025_request_filter.rst
80,lachute,placed: queue front and stash bus decoupled from the insert decision,-45.1,-1720.3,-0.3,not routed,not routed,12727.2,025_request_filter.rst
81,lachute,placed: new rows past the queue macro,-92.2,-11580.4,-0.4,not routed,not routed,12779.4,025_request_filter.rst
82,lachute,placed: list write data chosen by mode,-40.6,-232.5,-0.3,not routed,not routed,12728.5,025_request_filter.rst
83,lachute,clock tree on run 082's placement,12.8,0.0,5.7,not routed,not routed,13502.3,025_request_filter.rst
84,lachute,global route on run 083's clock tree: 30 rounds (stopped on 25 gcells of overflow at south port nets),not timed,not timed,not timed,25,not routed,not measured,025_request_filter.rst
85,lachute,global route with 60 rounds and the project's setup repair (stage not finished: hold repair running),-108.9,-1814.2,-89.1,0,not routed,not measured,025_request_filter.rst
86,lachute,placed: stash write bus as in run 024 (commit bcba5aa),-42.3,-9563.4,-0.3,not routed,not routed,12758.2,025_request_filter.rst
87,lachute,clock tree on run 086's placement (global route not started),11.6,0.0,2.2,not routed,not routed,13519.3,025_request_filter.rst
88,lachute,global route on run 087's clock tree: 60 rounds (stopped on 16 gcells of overflow at the south channel's mouth and in the spine),not timed,not timed,not timed,16,not routed,not measured,025_request_filter.rst
89,lachute,global route with M4 and M6 at 0.15 (commit 7ae2a8a) and the project's repair; the same in the clean checkout,38.3,0.0,6.0,0,not routed,13622.2,025_request_filter.rst
90,lachute,detailed route in the fresh clone of 7ae2a8a (timing ECO's reading of the extracted route),13.6,0.0,-17.1,0,0,not measured,025_request_filter.rst
91,lachute,timing ECO on run 090 (hold cells by the old rule; after its route),-34.4,-57.3,-1.2,0,0,not measured,025_request_filter.rst
92,lachute,slew pass of run 091 (final database of the fresh clone),-32.7,not recorded,-0.5,0,0,not measured,025_request_filter.rst
93,lachute,clock tree with mixed nets left out of the leaf cloning (commit b0621f9; main build),16.3,0.0,2.2,not routed,not routed,13464.5,025_request_filter.rst
94,lachute,clock tree of b0621f9 on a new machine (clean build folder; the same figures as row 93),16.3,0.0,2.2,not routed,not routed,13464.5,026_tree_trim.rst
95,lachute,global route and the project's repair (stage report; func with scan_en held low),-34.1,-48.0,6.0,0,not routed,13544.3,026_tree_trim.rst
96,lachute,detailed route (timing ECO's reading of the extracted route),21.0,0.0,1.2,0,0,not measured,026_tree_trim.rst
97,lachute,timing ECO with the register tree trim (93b0a4c; after its route),-6.4,-6.4,-0.3,0,0,not measured,026_tree_trim.rst
98,lachute,slew pass 1 (f37943d; on its own extraction; the database that 7c72aed takes to the final stage),-8.5,not measured,0.6,0,0,not measured,027_slew_passes.rst
99,lachute,slew pass 2 (f37943d; on its own extraction),-8.9,not measured,4.9,0,0,not measured,027_slew_passes.rst
100,lachute,slew pass 3 (f37943d; on its own extraction; 0 pins over 304 ps),-16.9,not measured,4.8,0,0,not measured,027_slew_passes.rst
101,lachute,sign-off of the final database (f37943d; func SS setup; hold at FF),-23.6,-23.6,5.7,0,0,13586,027_slew_passes.rst
102,lachute,slew pass 1 with setup sizing (76094aa; on its own extraction),6.7,not measured,0.6,0,0,not measured,028_setup_sizing.rst
103,lachute,slew pass 2 with setup sizing (76094aa; on its own extraction; 1 router violation),5.4,not measured,4.8,0,1,not measured,028_setup_sizing.rst
104,lachute,slew pass 3 with setup sizing (76094aa; on its own extraction; 0 pins over 304 ps),-3.2,not measured,4.8,0,1,not measured,028_setup_sizing.rst
105,lachute,sign-off of the final database (76094aa; func SS setup; hold at FF),-9.9,-9.9,5.8,0,1,13586,028_setup_sizing.rst
106,lachute,slew pass 1 with the slice clock trim (ad808f9; on its own extraction; slice pins 5.0 ps apart),9.0,not measured,1.6,0,0,not measured,029_slice_clock_trim.rst
107,lachute,slew pass 2 with the slice clock trim (ad808f9; on its own extraction; slice pins 6.0 ps apart),7.5,not measured,2.0,0,0,not measured,029_slice_clock_trim.rst
108,lachute,slew pass 3 with the slice clock trim (ad808f9; on its own extraction; 0 pins over 304 ps),7.5,not measured,2.2,0,0,not measured,029_slice_clock_trim.rst
109,lachute,sign-off before the clock ECO (ad808f9; stopped after slack and bench; flat skew 90.1 ps at FF),0.3,not recorded,2.2,0,not reached,not recorded,029_slice_clock_trim.rst
110,lachute,sign-off of the final database after the clock ECO (0d0723d; --record; SIGNOFF PASS 29 checks),2.6,0.0,2.2,0,0,13586,029_slice_clock_trim.rst
