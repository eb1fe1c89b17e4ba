run,date,commit,level,stage,wns_ps,tns_ps,hold_ps,overflow,drc,cell_area_um2,utilization_pct
dbf_top_place_stub,2026-12-20,uncommitted,dbf_top,place,10.5,0.0,,,,3743.2,83.5
dbf_top_place_merged_reset,2026-12-20,uncommitted,dbf_top,place,-371.7,-2396.9,,,,3739.7,83.1
dbf_top_place_reset_split,2026-12-20,uncommitted,dbf_top,place,-11.0,-11.0,,,,3767.7,83.1
dbf_top_place_func,2026-12-20,uncommitted,dbf_top,place,15.6,0.0,,,,3610.2,83.1
dbf_top_place_outline,2026-12-20,uncommitted,dbf_top,place,-266.8,-3040.0,,,,3810.7,87.7
dbf_top_place_outline_scan_in,2026-12-20,uncommitted,dbf_top,place,-266.8,-2134.1,,,,3772.3,87.7
dbf_slice_place_1,2026-12-20,uncommitted,dbf_slice,place,-444.7,-1218250.7,13.7,,,20889,59.4
dbf_slice_place_2,2026-12-20,e68495e,dbf_slice,place,-279.0,-368416.8,13.9,,,20828,58.5
dbf_slice_place_3,2026-12-20,c2465eb,dbf_slice,place,-172.4,-132006.3,13.8,,,21222,58.4
dbf_top_place_4,2026-12-20,c2465eb,dbf_top,place,10.1,0.0,,,,3795.4,87.8
dbf_slice_place_4,2026-12-20,this commit,dbf_slice,place,-185.4,-99987.5,13.3,,,21296,58.5
dbf_slice_place_5,2026-12-21,9f721eb,dbf_slice,place,-139.3,-7647.0,13.4,,,21873,57.2
dbf_slice_route_1,2026-12-20,bfe4e6f,dbf_slice,cts,-226.7,-268391.0,-49.0,,,22898,
dbf_slice_route_1,2026-12-20,bfe4e6f,dbf_slice,global_route,,,,11867,,,
dbf_top_route_1,2026-12-21,8fd7a93,dbf_top,cts,-224.8,-2774.0,-2.9,,,,
dbf_top_route_1,2026-12-21,8fd7a93,dbf_top,global_route,-265.4,-15841.0,-75.3,10732,,,
dbf_slice_place_6,2026-12-21,bfe4e6f,dbf_slice,place,-172.8,-7121.4,,,,,
dbf_slice_place_6,2026-12-21,bfe4e6f,dbf_slice,cts,-207.7,-114101.3,-36.3,,,,
dbf_slice_place_6,2026-12-21,bfe4e6f,dbf_slice,global_route,,,,1934,,,
dbf_top_route_2_spine24,2026-12-21,uncommitted,dbf_top,place,9.9,0.0,,,,3806.4,87.9
dbf_top_route_2_spine24,2026-12-21,uncommitted,dbf_top,cts,-96.3,-14886.7,-60.6,,,,
dbf_top_route_2_spine24,2026-12-21,uncommitted,dbf_top,global_route,-163.5,-52929.0,-156.7,18890,,,
dbf_top_route_2,2026-12-21,this commit,dbf_top,place,7.0,0.0,,,,4091.7,85.5
dbf_top_route_2,2026-12-21,this commit,dbf_top,cts,-57.9,-3259.6,-66.9,,,,
dbf_top_route_2,2026-12-21,this commit,dbf_top,global_route,-214.8,-35388.2,-72.7,0,,,
dbf_slice_place_8,2026-12-21,3a5fa5d,dbf_slice,place,-90.6,-1214.7,12.3,,,21722,57.0
dbf_slice_place_8,2026-12-21,uncommitted,dbf_slice,cts,-188.3,-114094.0,6.8,,,,
dbf_slice_place_8_gates,2026-12-21,4298241,dbf_slice,cts,-183.6,-96809.0,9.2,,,,
dbf_slice_route_2,2026-12-21,uncommitted,dbf_slice,cts,-193.7,-112348.0,-4.0,,,,
dbf_slice_route_2,2026-12-21,uncommitted,dbf_slice,global_route,-565.0,-773405.4,5.0,0,,,
dbf_slice_route_3,2026-12-21,341d524,dbf_slice,global_route,-318.9,,3.6,0,,,
dbf_slice_place_9,2026-12-21,bbad87f,dbf_slice,place,-73.5,,,,,,
dbf_top_route_3,2026-12-21,f0ecb16,dbf_top,place,-3.3,,,,,4124,85.5
dbf_top_route_3,2026-12-21,f0ecb16,dbf_top,cts,-80.6,,-48.4,,,,
dbf_top_route_3,2026-12-21,f0ecb16,dbf_top,global_route,-93.6,,-121.9,0,,,
dbf_slice_run_10,2026-12-21,7e70000,dbf_slice,place,-60.6,-1794.1,12.2,,,21894,56.9
dbf_slice_run_10,2026-12-21,7e70000,dbf_slice,cts,-198.6,-52993.4,4.4,,,,
dbf_slice_run_10,2026-12-21,df2b9be,dbf_slice,global_route,-71.6,-31112.2,2.6,0,,,
dbf_slice_run_11,2026-12-21,fef5986,dbf_slice,place,-62.0,-1194.9,12.1,,,21831,56.8
dbf_slice_run_11,2026-12-21,e81571b,dbf_slice,cts,-63.7,-12132.0,-2.1,,,,
dbf_top_run_10,2026-12-21,df2b9be,dbf_top,place,-16.1,-204.3,,,,4073.4,85.6
dbf_top_run_10,2026-12-21,df2b9be,dbf_top,cts,-85.1,-11483.8,-86.0,,,,
dbf_top_run_10,2026-12-21,1fc431b,dbf_top,global_route,-132.4,-5902.3,-77.3,0,,,
dbf_slice_run_11,2026-12-21,e81571b,dbf_slice,global_route,-93.8,-14248.7,3.4,0,,,
dbf_slice_run_12,2026-12-21,7d16c7d,dbf_slice,place,-63.6,-4592.7,12.5,,,22073,56.8
dbf_slice_run_11,2026-12-21,bd4324d,dbf_slice,global_route,-612.9,-267714.8,-179.8,0,,,
dbf_slice_run_11,2026-12-21,ae8babb,dbf_slice,detailed_route (stopped after pass 15),,,,,175,,
dbf_slice_run_11,2026-12-22,07670a3,dbf_slice,detailed_route (bounded at ten passes),,,,,410,,
dbf_slice_run_11,2026-12-22,07670a3,dbf_slice,finish (extracted; ECO stopped on RSZ-0074),-105.4,-43871.4,-2.7,,410,23499,
dbf_top_run_11,2026-12-22,07670a3,dbf_top,place,-2.6,-10.3,,,,,
dbf_top_run_11,2026-12-22,07670a3,dbf_top,cts,-60.4,-2557.5,-90.0,,,,
dbf_top_run_11,2026-12-22,07670a3,dbf_top,global_route,-101.2,-3229.5,-85.5,0,,,
dbf_top_run_11,2026-12-22,07670a3,dbf_top,detailed_route,,,,,0,,
dbf_top_run_11,2026-12-22,97bdcc6,dbf_top,finish (extracted),-55.4,-6159.5,-61.1,,0,,
dbf_slice_run_13,2026-12-22,b85c2fe,dbf_slice,place,-47.0,-1276.7,12.5,,,21831,56.8
dbf_slice_run_13,2026-12-22,b85c2fe,dbf_slice,cts,-148.3,-19285.4,8.5,,,,
dbf_slice_run_13,2026-12-22,b85c2fe,dbf_slice,global_route,-96.8,-24863.7,-6.8,0,,,
dbf_slice_run_14,2026-12-22,9f794c0,dbf_slice,place,-47.0,-1276.7,12.5,,,21831,56.8
dbf_slice_run_14 (routability mode),2026-12-22,a108671,dbf_slice,place,-69.4,-4608.4,,,,,
dbf_slice_run_14 (40 registers a gate),2026-12-22,a5ad2a8,dbf_slice,cts,-166.9,-41993.0,-2.2,,,,
dbf_slice_run_14,2026-12-22,9f794c0,dbf_slice,cts,-148.3,-19285.4,8.5,,,,
dbf_slice_run_14 (east M2 and M3 adjustment; stopped),2026-12-22,87cd707,dbf_slice,global_route,,,,overflow left after 20 extra iterations,,,
dbf_slice_run_14,2026-12-22,9f794c0,dbf_slice,global_route,-96.8,-24863.7,-6.8,0,,,
dbf_top_run_14,2026-12-22,f97f5a5,dbf_top,place,-47.7,-4923.3,,,,,
dbf_top_run_14,2026-12-22,f97f5a5,dbf_top,cts,-125.2,-3389.3,-84.7,,,,
dbf_top_run_14,2026-12-22,f97f5a5,dbf_top,global_route,-137.7,-13844.9,-122.3,0,,,
dbf_top_run_14,2026-12-22,f97f5a5,dbf_top,detailed_route (extracted; clock nodes dropped),-136.5,-35581.6,-46.1,,0,,
dbf_slice_run_14,2026-12-22,9f794c0,dbf_slice,detailed_route (bounded at ten passes),,,,,1132,,
dbf_slice_run_14,2026-12-22,9f794c0,dbf_slice,finish (extracted; ECO stopped on RSZ-0074),-131.6,-69522.3,-27.9,,1132,,
dbf_top_run_14,2026-12-22,f97f5a5,dbf_top,finish (extracted),-181.3,-38492.9,-39.2,,0,,
flat_timing_14,2026-12-22,42e1baa,dbf_top+dbf_slice,flat timing (SS setup; FF hold),-136.4,-600182.2,-45.0,,,,
dbf_slice_place_15,2026-12-23,d20eae6,dbf_slice,place,-120.2,-4121.3,,,,22474,57.1
dbf_slice_cts_15,2026-12-23,d20eae6,dbf_slice,cts,-110.3,-22073.4,6.9,,,,
dbf_slice_groute_15,2026-12-23,d20eae6,dbf_slice,groute,-155.1,-30682.5,3.2,0,,,
dbf_top_run_15,2026-12-23,ff2db6d,dbf_top,finish (extracted; no ECO),-111.6,-6557.4,-68.5,,0,,
dbf_slice_place_16,2026-12-23,7306168,dbf_slice,place,-153.9,-5474.4,,,,22557,57.1
dbf_slice_groute_16,2026-12-23,7306168,dbf_slice,groute,-127.3,-28682.6,1.3,0,,,
dbf_top_run_16,2026-12-23,3ef44b3,dbf_top,finish (extracted; no ECO),-111.6,-6557.4,-68.5,,0,,
dbf_slice_place_17,2026-12-23,e1de9b4,dbf_slice,place,-119.5,-1879.3,,,,22464,56.9
dbf_top_run_16_eco,2026-12-23,5ec529d,dbf_top,finish (extracted; ECO with hold legs),-119.3,-5116.5,-58.1,,0,,
dbf_slice_cts_17,2026-12-23,e1de9b4,dbf_slice,cts,-190.6,-65097.0,-7.0,,,,
dbf_slice_groute_17,2026-12-23,e1de9b4,dbf_slice,groute,-169.4,-43425.9,3.1,0,,,
dbf_slice_place_18a,2026-12-23,0b6327a,dbf_slice,place (first repair only),-51.1,-9879.0,,,,22386,56.7
dbf_slice_place_18,2026-12-23,4b04c10,dbf_slice,place,-46.0,-655.8,,,,22395,56.7
dbf_slice_cts_18,2026-12-23,2edfa9b,dbf_slice,cts,-78.5,-17197.8,4.7,,,,
dbf_slice_groute_18,2026-12-23,2edfa9b,dbf_slice,groute,-97.4,-20835.4,5.0,0,,,
dbf_slice_cts_18c,2026-12-23,f2f71f5,dbf_slice,cts (not obstruction-aware),-66.6,-13939.7,4.3,,,,
dbf_slice_groute_18c,2026-12-23,f2f71f5,dbf_slice,groute (not obstruction-aware),-62.9,-12658.4,5.1,0,,,
dbf_slice_place_19,2026-12-23,005e9f0,dbf_slice,place,-59.9,-1728.7,,,,22626,57.1
dbf_slice_place_20,2026-12-23,2ba03b1,dbf_slice,place,-46.0,-655.8,,,,22395,56.7
dbf_slice_cts_20,2026-12-23,2ba03b1,dbf_slice,cts,-66.6,-13939.7,4.3,,,,
dbf_slice_groute_20,2026-12-23,2ba03b1,dbf_slice,groute,-62.9,-12658.4,5.1,0,,,
dbf_slice_place_21,2026-12-24,79aaa40,dbf_slice,place,-40.1,-504.0,,,,22398,56.7
dbf_slice_cts_21,2026-12-24,79aaa40,dbf_slice,cts,-64.4,-13700.4,4.3,,,,
dbf_slice_groute_21,2026-12-24,79aaa40,dbf_slice,groute,-71.9,-14787.1,3.0,0,,,
dbf_slice_route_20,2026-12-24,2ba03b1,dbf_slice,route (11 passes),,,,,4518,,
dbf_slice_finish_20,2026-12-24,2ba03b1,dbf_slice,finish (no ECO),-115.8,-53733.2,-6.5,,4518,24103,
dbf_slice_place_23,2026-12-24,1e2eb5a,dbf_slice,place,-39.2,-716.3,14.2,,,22440,56.8
dbf_slice_cts_23,2026-12-24,1e2eb5a,dbf_slice,cts,-57.7,-12435.6,-1.2,,,,
dbf_slice_groute_23,2026-12-24,1e2eb5a,dbf_slice,groute,-55.5,-13388.7,5.0,0,,,
dbf_slice_place_24,2026-12-24,1e2eb5a,dbf_slice,place,-28.8,-906.3,12.4,,,,
dbf_slice_cts_24,2026-12-24,1e2eb5a,dbf_slice,cts,-51.8,-11725.8,4.9,,,,
dbf_slice_groute_24,2026-12-24,1e2eb5a,dbf_slice,groute,-85.4,-14774.7,1.3,0,,,
dbf_slice_route_23,2026-12-24,1e2eb5a,dbf_slice,route (11 passes),,,,,1398,,
dbf_slice_route_24,2026-12-25,1e2eb5a,dbf_slice,route (11 passes),,,,,1236,,
dbf_slice_place_25,2026-12-25,a04a23c,dbf_slice,place,-41.1,-1022.7,12.3,,,22612,57.0
dbf_slice_cts_25,2026-12-25,a04a23c,dbf_slice,cts,-64.3,-4349.6,6.5,,,,
dbf_slice_groute_25,2026-12-25,a04a23c,dbf_slice,groute,-80.7,-6667.0,3.4,0,,,
dbf_slice_route_25,2026-12-25,a04a23c,dbf_slice,route (11 passes),,,,,839,,
dbf_slice_final_24,2026-12-25,1e2eb5a,dbf_slice,finish (no ECO),-143.2,-62371.4,-10.5,,1236,24345,
dbf_slice_final_25,2026-12-25,a04a23c,dbf_slice,finish (no ECO),-114.9,-46971.5,-8.5,,839,24407,
dbf_top_run_17,2026-12-25,2ecfdd8,dbf_top,place,6.1,0.0,,,,4075.8,85.7
dbf_top_run_17,2026-12-25,2ecfdd8,dbf_top,cts,-105.3,-21137.0,-86.8,,,,
dbf_top_run_17,2026-12-25,2ecfdd8,dbf_top,global_route,-229.5,-28379.9,-130.5,0,,,
dbf_top_run_17,2026-12-25,2ecfdd8,dbf_top,detailed_route (extracted),-266.5,-43401.4,-159.8,,0,,
dbf_top_run_17,2026-12-25,2ecfdd8,dbf_top,finish (extracted; no ECO),-266.5,-49183.3,-128.3,,0,,
dbf_top_run_17_eco_trial,2026-12-25,ef4e2db,dbf_top,eco (extracted; 384 router markers; not finished),-182.4,-13361.5,-122.5,,384,,
flat_timing_17,2026-12-25,ef4e2db,dbf_top+dbf_slice,flat timing (SS setup; SS and FF hold; func and shift),-91.4,,-36.4,,,,
dbf_slice_place_26,2026-12-25,a6fd3d1,dbf_slice,place,-43.4,-682.1,12.3,,,22567,57.0
dbf_slice_cts_26,2026-12-25,7d08f86,dbf_slice,cts,-46.5,-3182.9,5.1,,,,
dbf_slice_groute_26,2026-12-25,7d08f86,dbf_slice,groute,-43.3,-2990.8,3.1,0,,,
dbf_slice_route_26,2026-12-25,7d08f86,dbf_slice,route (11 passes),,,,,623,,
dbf_slice_final_26,2026-12-25,7d08f86,dbf_slice,finish (no ECO),-118.5,-38983.9,-3.8,,623,24345,
dbf_top_run_18,2026-12-25,1037ca2,dbf_top,place,4.4,0.0,,,,4056.5,85.7
dbf_top_run_18,2026-12-25,1037ca2,dbf_top,cts,-73.6,-4183.3,-100.6,,,,
dbf_top_run_18,2026-12-25,1037ca2,dbf_top,global_route,-165.8,-91576.7,-168.3,0,,,
dbf_top_run_18,2026-12-25,1037ca2,dbf_top,detailed_route (extracted),-136.1,-39067.5,-131.8,,0,,
dbf_top_run_18,2026-12-25,1037ca2,dbf_top,finish (extracted; no ECO),-134.3,-37558.1,-124.7,,0,,
dbf_slice_eco_26_trial1,2026-12-25,aae18a5,dbf_slice,ECO repair (estimates; stopped in detailed route),-48.2,-1369.3,,,8259,,
dbf_slice_eco_26_trial2,2026-12-25,dfbc065,dbf_slice,ECO repair (estimates; stopped in detailed route),-39.5,-1121.2,,,13053,,
dbf_slice_eco_26_trial3,2026-12-26,4690557,dbf_slice,ECO repair (estimates; stopped in detailed route),-45.2,-2057.9,,,,,
dbf_slice_eco_26_trial4,2026-12-26,9572578,dbf_slice,ECO (extracted; 7226 nets lost their wires),-40.1,-1296.8,-20.8,,,,
dbf_slice_eco_26_trial5,2026-12-26,994118b,dbf_slice,ECO (extracted; swaps only; no net routed),-45.2,-2057.4,0.6,,623,,
dbf_slice_final_26e,2026-12-26,994118b,dbf_slice,finish (after the ECO of trial 5),-45.2,-2057.4,0.6,,623,,
dbf_slice_eco_27,2026-12-26,db9f79f,dbf_slice,ECO (extracted; swaps only; route stage's markers routed again),-45.2,-2074.7,0.6,,325,,
dbf_slice_final_27,2026-12-26,db9f79f,dbf_slice,finish (after the ECO),-45.2,-2074.7,0.6,,325,24345,
dbf_top_run_19,2026-12-26,af8d03f,dbf_top,place,-14.1,-23.5,,,,,
dbf_top_run_19,2026-12-26,af8d03f,dbf_top,cts,-63.5,-1556.3,-74.8,,,,
dbf_top_run_19,2026-12-26,af8d03f,dbf_top,global_route,-117.6,-58938.9,-54.2,0,,,
dbf_top_run_19,2026-12-26,af8d03f,dbf_top,detailed_route (extracted),-184.2,-24046.0,-47.4,,0,,
dbf_top_run_19,2026-12-26,af8d03f,dbf_top,finish (extracted; no ECO),-184.2,-11832.1,-61.6,,0,,
dbf_top_run_19_clock_layers_trial,2026-12-26,af8d03f,dbf_top,detailed_route (extracted; trial: clock nets on M5 to M7; not finished),-138.3,-7789.6,-89.6,,0,,
dbf_slice_run_28,2026-12-27,1fe5b0a,dbf_slice,place (restarted from its global checkpoint after the stage's time-out),-55.8,-1125.1,,,,,
dbf_slice_run_28,2026-12-27,1fe5b0a,dbf_slice,clock tree,-38.6,-3393.1,5.0,,,,
dbf_slice_run_28,2026-12-27,1fe5b0a,dbf_slice,global route (after repair),-32.6,-3841.4,5.1,0,,,
dbf_slice_run_28,2026-12-27,1fe5b0a,dbf_slice,detailed_route (11 passes),,,,,268,,
dbf_slice_run_28,2026-12-27,1fe5b0a,dbf_slice,finish (no ECO; extracted),-122.4,-37435.9,-1.8,,268,,
dbf_slice_run_28_band_trial,2026-12-27,ffe7546,dbf_slice,global route before repair (trial: less capacity over the seam band; stopped),-1737.1,-1121659.9,-249.3,0,,,
dbf_slice_run_28_eco_trial,2026-12-27,b43382d,dbf_slice,ECO stage (trial: router to pass 20; stopped in pass 13),,,,,1035,,
dbf_slice_run_28_router_trial,2026-12-28,0173413,dbf_slice,detailed route again on run 28's routed database (trial: two nets cleared; passes 0 to 20),,,,,4,,
dbf_slice_run_29_eco_b62e312,2026-12-28,b62e312,dbf_slice,ECO stage (router after repair and a new global route; stopped in pass 8),,,,,547,,
dbf_slice_run_29_eco_127fefb,2026-12-28,127fefb,dbf_slice,ECO stage (route stage's guides put back; stopped in pass 1),,,,,683,,
dbf_slice_run_29_eco_0de06b2,2026-12-28,0de06b2,dbf_slice,ECO stage (router ahead of the repair; stopped in pass 1),,,,,680,,
dbf_slice_run_29,2026-12-28,70c8940,dbf_slice,route-on (three tries; passes 0 to 24 of the third),,,,,2,,
dbf_slice_run_29,2026-12-28,70c8940,dbf_slice,ECO (swaps only; extracted),-41.3,-1931.0,0.3,,2,,
dbf_slice_run_29,2026-12-28,70c8940,dbf_slice,finish (extracted),-41.3,-1931.0,0.3,,2,24414,
