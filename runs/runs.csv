run,date,commit,level,stage,wns_ps,tns_ps,hold_wns_ps,overflow,drc,cell_area_um2,cells
tile-01,2026-12-25 02:08,3ca8ec2,fit_tile,final (no GDS),11.9,0.0,,27,0,,
tile-02,2026-12-25 02:11,3ca8ec2,fit_tile,route (place density 0.60),13.5,0.0,,18,0,,
tile-03,2026-12-25 02:11,3ca8ec2,fit_tile,route (place density 0.56),14.3,0.0,,15,0,,
tile-04,2026-12-25 02:14,3ca8ec2,fit_tile,route (layer adjustment 0.20),13.0,0.0,,3,0,,
tile-05,2026-12-25 02:17,3ca8ec2,fit_tile,route (layer adjustment 0.15),16.9,0.0,,5,0,,
tile-06,2026-12-25 02:17,3ca8ec2,fit_tile,route (layer adjustment 0.10),17.1,0.0,,0,0,,
tile-07,2026-12-25 02:25,27e4daa,fit_tile,final,25.5,0.0,6.5,0,0,5281.8,35647
top-01,2026-12-25 02:33,3ca8ec2,emsplit,floorplan (memory on a tile),,,,,,,
top-02,2026-12-25 02:35,3ca8ec2,emsplit,cts,-74.2,-74.2,12.5,,,,52658
top-03,2026-12-25 02:38,3ca8ec2,emsplit,final,3.9,0.0,9.1,14156,0,8344.1,76271
top-04,2026-12-25 02:47,dcb9421,emsplit,route (stopped),-985.0,,,,,,
top-05,2026-12-25 02:52,dcb9421,emsplit,final,-235.5,-34853.8,8.0,31,0,8715.7,84096
top-06,2026-12-25 03:04,02537b0,emsplit,final,30.3,0.0,8.6,115,0,7431.7,68606
tile-08,2026-12-25 03:10,5614c6d,fit_tile,final (sign-off PASS),22.8,0.0,7.1,1,0,5302.0,35735
top-07,2026-12-25 03:19,a4181f8,emsplit,final,10.8,0.0,0.8,164,0,7721.9,72314
top-08,2026-12-25 04:18,01a649c,emsplit,final,46.4,0.0,6.9,42,0,7557.9,70489
top-09,2026-12-25 04:38,898b9b9,emsplit,final (M5 straps at 2.7 um),14.7,0.0,9.1,2,0,7728.5,72195
top-10,2026-12-25 06:26,f4d3123,emsplit,final (port hold margin),2.6,0.0,9.1,2,0,7749.2,72558
tile-09,2026-12-25 07:05,0f3d981,fit_tile,final (scan stitched by clock leaf),23.4,0.0,9.8,8,0,5124.1,33239
top-11,2026-12-25 07:07,0f3d981,emsplit,final (scan stitched by clock leaf),41.7,0.0,9.5,1,0,7310.0,66574
top-10a,2026-12-25 07:09,f2b2e96,emsplit,final (tree builder from the port; TOP_CLOCK_TRUNK=0),55.1,0.0,9.8,1,0,7481.9,69707
top-10b,2026-12-25 07:05,f2b2e96,emsplit,final (clock trunk),5.8,0.0,11.7,2,0,7536.2,69972
top-12,2026-12-25 07:18,0f3d981,emsplit,final (tree builder skew bound 40 ps),40.3,0.0,10.2,2,0,7372.8,67730
tile-10,2026-12-25 08:00,5e0b6cd,fit_tile,final (release; sign-off PASS),23.4,0.0,9.8,8,0,5124.1,33239
top-13,2026-12-25 08:02,5e0b6cd,emsplit,final (release; sign-off PASS),40.3,0.0,10.2,2,0,7372.8,67730
tile-11,2026-12-25 12:24,58648d5,fit_tile,final (scan pins at the west end; scan outputs through BUFx6f at the pin; crosstalk cures off),19.9,0.0,9.9,1,0,5119.0,33282
top-14c,2026-12-25 12:24,c86e75f,emsplit,final (trial: repeater chains every second channel; hold margins; sign-off slew failed),57.6,0.0,7.4,1,0,5435.0,46327
top-15,2026-12-25 12:35,58648d5,emsplit,final (trial of 58648d5 with HOLD_SLACK_MARGIN = 10: repeaters at every channel),59.1,0.0,5.0,2,0,5570.5,46978
top-16,2026-12-25 12:42,58648d5,emsplit,final (hold margin 15 ps on missed ends),50.1,0.0,11.9,,,5608.4,47971
top-17,2026-12-25 12:47,3ecefaa,emsplit,final (hold margin 12 ps on missed ends),51.3,0.0,7.5,1,0,5583.6,47091
top-18,2026-12-25 13:19,1b09727,emsplit,final (each port keeps its own net; the tile pin moves to the chain's end),36.1,0.0,9.6,1,0,5582.5,47091
top-19,2026-12-25 14:31,87dfb1f,emsplit,final (trial of 87dfb1f with HOLD_SLACK_MARGIN = 12: tile-10 kept; repeaters beside the tile pins),25.5,0.0,3.2,3,0,5571.1,46950
top-20,2026-12-25 14:41,87dfb1f,emsplit,final (hold margin 15 ps on missed ends),46.8,0.0,4.0,3,0,5604.0,47368
tile-12,2026-12-25 15:45,3e582c9,fit_tile,final (release 1.1; tile-10 rebuilt byte for byte; sign-off PASS),23.4,0.0,9.8,8,0,5124.1,33239
top-21,2026-12-25 15:45,3e582c9,emsplit,final (release 1.1; top-20 rebuilt byte for byte; sign-off PASS),46.8,0.0,4.0,3,0,5604.0,47368
top-22a,2026-12-25 18:45,87807e7,emsplit,final (clock distribution of 17 buffers with pad branches; hold margin 15 ps; rebuilt by top-23),35.4,0.0,3.5,2,0,5579.7,46779
top-22b,2026-12-25 18:55,87807e7,emsplit,final (trial: hold margin 20 ps),55.3,0.0,2.2,2,0,5842.6,50373
top-22c,2026-12-25 18:59,87807e7,emsplit,final (trial: hold margin 17 ps),48.3,0.0,1.0,1,0,5653.1,47773
top-22d,2026-12-25 19:07,87807e7,emsplit,final (trial: hold margin 17 ps and a longest length on each distribution net),42.7,0.0,6.4,1,0,5647.1,47807
top-22e,2026-12-25 19:14,87807e7,emsplit,final (trial: as top-22d with the branches balanced again on global-route parasitics),39.1,0.0,11.0,1,0,5647.3,47811
top-22f,2026-12-25 19:18,87807e7,emsplit,cts (trial: clock gates on the branches of their place; stopped at the clock-tree stage),,,,,,,
tile-13,2026-12-25 19:05,463b929,fit_tile,final (release 1.2; tile-10 rebuilt byte for byte; sign-off PASS),23.4,0.0,9.8,8,0,5124.1,33239
top-23,2026-12-25 19:08,463b929,emsplit,final (release 1.2; top-22a rebuilt byte for byte; sign-off PASS),35.4,0.0,3.5,2,0,5579.7,46779
tile-14,2026-12-25 22:20,8cda5f6,fit_tile,final (trial: 12 spare units after global placement; detailed placement legalized them),24.0,0.0,9.8,,,5114.1,33309
top-24,2026-12-25 22:25,8cda5f6,emsplit,final (trial: 64 spare units after global placement; spares' reach failed at 94 um),24.8,0.0,5.4,,,5660.3,47859
tile-15,2026-12-25 22:37,8cda5f6,fit_tile,final (trial: each unit in one column off the macros; one unit legalized 29 um away),14.0,0.0,10.0,,,5157.6,33580
top-25,2026-12-25 22:41,8cda5f6,emsplit,final (trial: as tile-15; spares' reach failed at 49.7 um in the west margin),22.5,0.0,4.8,,,5679.5,47807
tile-16,2026-12-25 22:50,8cda5f6,fit_tile,final (trial: spares fixed on free sites at global placement; reach 30.3 um),19.8,0.0,8.0,,,5131.0,33331
top-26,2026-12-25 22:55,8cda5f6,emsplit,final (trial: as tile-16; spares passed at 21.0 um; estimated flat skew 93.3 ps),60.0,0.0,8.7,,,5673.1,47620
tile-17,2026-12-25 23:02,8cda5f6,fit_tile,final (trial: 16 units; sign-off setup +26.4 ps and 6.42 mW with 566 clock buffers),19.6,0.0,10.5,,,5167.2,33765
top-27,2026-12-25 23:08,8cda5f6,emsplit,final (trial: as tile-17; estimated flat skew 91.7 ps; the first clock trims),27.8,0.0,6.3,,,5665.0,48043
tile-18,2026-12-25 23:20,598c4de,fit_tile,final (spares on free sites after detailed placement; placement of release 1.2 kept; no ECO edits),28.6,0.0,10.1,3,0,5128.3,33351
top-28,2026-12-25 23:25,598c4de,emsplit,route (spares on free sites after detailed placement; before the ECO stage),35.1,0.0,8.3,1,0,5685.1,47660
top-28,2026-12-25 23:45,598c4de,emsplit,final (ECO stage: 8 trim buffers on the clock leaves and the centre branch, 7 hold buffers, 6 threshold swaps),56.8,0.0,8.1,1,0,5687.5,47675
tile-19,2026-12-26 00:35,9e21774,fit_tile,route (40 spare units for a reach of 20 um; before the ECO stage),14.0,0.0,5.9,2,0,5173.4,33770
tile-20,2026-12-26 00:45,9e21774,fit_tile,final (ECO stage: 60 threshold swaps and one hold buffer),36.3,0.0,9.6,2,0,5173.5,33771
top-29,2026-12-26 00:55,9e21774,emsplit,final (trial: the ECO list without hold buffers on output ports; flat hold -5.7 ps at res_data),53.0,0.0,4.8,1,0,,47879
top-30,2026-12-26 01:10,9e21774,emsplit,final (ECO stage: seven leaf buffers and the centre pad; 59 swaps; hold buffers in two rounds),53.0,0.0,8.1,1,0,5650.1,47898
tile-21,2026-12-26 02:05,59bd3fc,fit_tile,final (release 1.3; tile-20 rebuilt byte for byte; sign-off PASS),36.3,0.0,9.6,2,0,5173.5,33771
top-31,2026-12-26 02:08,59bd3fc,emsplit,final (release 1.3; top-30 rebuilt byte for byte; sign-off PASS),53.0,0.0,8.1,1,0,5650.1,47898
top-32a,2026-12-26 04:23,b3a04a8,emsplit,final (change adjacent_split: the ECO stage's second round on top-31's final layout),53.0,0.0,7.8,,0,5650.1,47898
top-32b,2026-12-26 04:27,b3a04a8,emsplit,final (trial: the stage's routing layers M2 to M3; the stage stopped),,,,,232550,,
top-32c,2026-12-26 04:29,b3a04a8,emsplit,final (trial: layer range M2 to M3 on the touched nets after the edits),53.0,0.0,7.8,,0,5650.1,47898
top-32d,2026-12-26 04:31,b3a04a8,emsplit,final (trial: layer range M2 to M3 on the touched nets before the incremental session),53.0,0.0,7.8,,0,5650.1,47898
top-32e,2026-12-26 04:33,b3a04a8,emsplit,final (trial: M4 to M7 without global-route capacity),53.0,0.0,7.8,,0,5650.1,47898
top-32f,2026-12-26 04:35,b3a04a8,emsplit,final (trial: detailed routing with top layer M3; the stage stopped),,,,,232347,,
top-32g,2026-12-26 04:37,b3a04a8,emsplit,final (trial: full global route and detailed routing without timing),53.0,0.0,7.8,,0,5650.1,47898
top-32h,2026-12-26 04:39,b3a04a8,emsplit,final (trial: the touched nets routed first without timing),53.0,0.0,7.8,,0,5650.1,47898
top-32i,2026-12-26 05:30,7e66f51,emsplit,final (change adjacent_split: gates placed by the nets that they join; the copy synthesized like the released netlist),53.0,0.0,7.8,,0,5650.1,47898
tile-22,2026-12-26 07:25,475a811,fit_tile,final (release 1.4; tile-21 rebuilt byte for byte; sign-off PASS),36.3,0.0,9.6,2,0,5173.5,33771
top-33,2026-12-26 07:30,475a811,emsplit,final (release 1.4; top-31 rebuilt byte for byte; sign-off PASS),53.0,0.0,8.1,1,0,5650.1,47898
top-34,2026-12-26 07:33,475a811,emsplit,final (release 1.4; the change adjacent_split on top-33's final layout; top-32i rebuilt byte for byte; sign-off PASS),53.0,0.0,8.1,1,0,5650.1,47898
tile-23,2026-12-26 12:01,7345330,fit_tile16,final (derivative tile in its 0.92 core; ECO list of 103 threshold swaps),35.9,0.0,12.4,5,0,5172.4,33790
top-35a,2026-12-26 11:59,963df55,emsplit16,cts (stopped: the centre column hung from the innermost tile leaf came 73 ps late; the balance stopped on a branch of clock inverters),,,,,,,
top-35b,2026-12-26 12:03,963df55,emsplit16,route (trial: the centre column's branch of four stages folded at 275 um; on the tile's views before its ECO stage),,,,,0,,
top-35c,2026-12-26 12:10,963df55,emsplit16,cts (stopped: the balance did not follow CKINVDC cells of branch column5),,,,,,,
top-35d,2026-12-26 12:25,7345330,emsplit16,final (trim to a latest register of 548 ps by the views: nine trim buffers and 93 hold buffers; flat 553.5 ps),79.1,0.0,4.8,1,0,,
top-35e,2026-12-26 12:43,0f76e57,emsplit16,final (trim to 533 ps: no trim buffer and 31 hold buffers; flat latest register 540.8 ps),79.1,0.0,8.8,1,0,5852.1,50678
tile-24,2026-12-26 13:05,2c0d20c,fit_tile,final (release 1.5; tile-22 rebuilt byte for byte; sign-off PASS),36.3,0.0,9.6,2,0,5173.5,33771
top-36,2026-12-26 13:09,2c0d20c,emsplit,final (release 1.5; top-33 rebuilt byte for byte; sign-off PASS),53.0,0.0,8.1,1,0,5650.1,47898
top-37,2026-12-26 13:12,2c0d20c,emsplit,final (release 1.5; the change adjacent_split; top-34 rebuilt byte for byte; sign-off PASS),53.0,0.0,8.1,1,0,5650.1,47898
tile-25,2026-12-26 13:05,2c0d20c,fit_tile16,final (release 1.5; tile-23 rebuilt byte for byte; sign-off PASS),35.9,0.0,12.4,5,0,5172.4,33790
top-38,2026-12-26 13:09,2c0d20c,emsplit16,final (release 1.5; top-35e rebuilt byte for byte; sign-off PASS),79.1,0.0,8.8,1,0,5852.1,50678
tile-26,2026-12-26 19:50,5653def,fit_tile_grade26,final (959 ps; 40 spare units; sign-off 27 passed but record),35.9,0.0,9.8,2,0,5242.5,33823
tile-27,2026-12-26 21:15,8f59802,fit_tile_grade26,final (959 ps; 72 spare units within 18 um; sign-off 27 passed but record),35.4,0.0,10.1,5,0,5330.8,35745
top-39,2026-12-26 20:25,5653def,emsplit_grade26,routed (959 ps; release 1.4's clock settings; latest register 571 ps; trim found no choice),,,,,0,,
top-39b,2026-12-26 20:37,5653def,emsplit_grade26,cts (CTS_ARGS -max_skew 20; gated registers 560.6 ps),,,,,,,
top-39c,2026-12-26 20:37,5653def,emsplit_grade26,cts (-may_skew 0 -useful_skew 0; gated registers 560.6 ps),,,,,,,
top-39d,2026-12-26 20:37,5653def,emsplit_grade26,cts (-sink_clustering_max_diameter 40; centre column 529.8 ps),,,,,,,
top-39e,2026-12-26 20:50,5653def,emsplit_grade26,cts (diameter 40 and -load_ratio 0.8; gated registers 565.4 ps),,,,,,,
top-39f,2026-12-26 20:50,5653def,emsplit_grade26,cts (diameter 40 and -sink_clustering_size 64; gated registers 558.8 ps),,,,,,,
top-39g,2026-12-26 20:50,5653def,emsplit_grade26,cts (-sink_clustering_max_diameter 30; gated registers 555.6 ps),,,,,,,
top-40,2026-12-26 20:52,8f59802,emsplit_grade26,routed (gates leaf; on tile-26; trim met every limit; stopped for tile-27),,,,,0,,
top-41,2026-12-26 21:18,8f59802,emsplit_grade26,routed (gates leaf on the axis; east leaves 42 ps late; trim found no choice),,,,,0,,
top-42,2026-12-26 21:35,d45e41e,emsplit_grade26,final (gates leaf 2 um off the axis; ECO list with a slew round at aeb388c),55.0,0.0,8.1,1,0,5751.8,48659
tile-29,2026-12-27 07:32,cd4f0b1,fit_tile_grade26,final (tile-28 rebuilt byte for byte; fit goal 1,536; sign-off PASS),35.4,0.0,,5,0,5330.8,35745
