run,date,level,stage reached,WNS (ps),TNS (ps),hold (ps),overflow,DRC count,standard cell area (um2),cells
s01,2026-12-25,dwe_slice,synthesis,+2 (estimate),,,not placed,not placed,15587,108233
s02,2026-12-25,dwe_slice,placement,-163.1,-71044.5,2.1,not routed,not routed,17744,115411
s03,2026-12-25,dwe_slice,placement,-145.1,-32591.3,4.9,not routed,not routed,17716,115160
s04,2026-12-25,dwe_slice,placement,-92.2,-11201.2,8.8,not routed,not routed,17740,115078
s05,2026-12-25,dwe_slice,placement,-29.9,-923.5,7.0,not routed,not routed,17727,114978
s06,2026-12-25,dwe_slice,placement,+12.7,0.0,17.1,not routed,not routed,16947,109578
s07,2026-12-25,dwe_slice,placement,+14.7,0.0,14.8,not routed,not routed,16930,109308
s08,2026-12-25,dwe_slice,placement,+15.5,0.0,13.2,not routed,not routed,16926,109347
s09,2026-12-25,dwe_slice,placement,+12.3,0.0,15.8,not routed,not routed,16947,109237
s10,2026-12-25,dwe_slice,clock tree,+12.4,0.0,+10.0,not routed,not routed,17339,112212
s11,2026-12-25,dwe_slice,clock tree,+1.4,0.0,+4.4,not routed,not routed,17592,115386
s12,2026-12-25,dwe_slice,detailed route,+5.5 (global route),0.0,+10.1,0,1293,17461,113654
s13,2026-12-25,dwe_slice,GDS,+10.7,0.0,+8.1,0,0,17461,113654
t01,2026-12-25,dwe_top,placement,-1107.6,-5984054.0,34.3,not routed,not routed,6858,35045
t02,2026-12-25,dwe_top,placement,-113.8,-12732.8,14.3,not routed,not routed,6466,32030
t03,2026-12-25,dwe_top,placement,-94.7,-937.1,15.4,not routed,not routed,6497,32187
t04,2026-12-25,dwe_top,placement,-72.1,-133.3,15.0,not routed,not routed,6501,32152
t05,2026-12-25,dwe_top,placement,-144.7,-291.6,44.3,not routed,not routed,6502,31854
t06,2026-12-25,dwe_top,placement,-138.7,-2835.5,40.6,not routed,not routed,6525,32011
t07,2026-12-25,dwe_top,placement,-71.7,-466.1,42.2,not routed,not routed,6719,33436
t08,2026-12-25,dwe_top,placement,-61.0,-962.8,29.9,not routed,not routed,6738,33545
t09,2026-12-25,dwe_top,placement,-48.4,-404.0,29.4,not routed,not routed,6741,33625
s14,2026-12-25,dwe_slice,sign-off (s13 layout),+16.1,0.0,+8.0,0,0,17461,113654
t10,2026-12-25,dwe_top,placement,+26.8,0.0,+26.6,not routed,not routed,,33835
t11,2026-12-25,dwe_top,global route (failed),-49.8 (clock tree),-387.3,-30.2,27030,not routed,7607,43302
t12,2026-12-25,dwe_top,global route (failed),-38.2 (clock tree),-210.4,+10.0,20022,not routed,7534,42543
t13,2026-12-25,dwe_top,detailed route (stopped),-1063.4 (global route),-110832.6,-428.0,0,2915 (stopped),9402,57265
t14,2026-12-25,dwe_top,clock tree,-458.9 (clock tree),-24935.3,-105.4,not routed,not routed,8183,48643
t15,2026-12-25,dwe_top,clock tree,-235.6 (clock tree),-30534.4,-27.5,not routed,not routed,8103,46946
t16,2026-12-25,dwe_top,global route,-537.6 (global route),-191144.7,-183.6,0,not routed,9528,64225
t17,2026-12-25,dwe_top,detailed route (stopped),+2.5 (global route),0.0,-14.8,0,129568 (stopped),8776,57441
t18,2026-12-25,dwe_top,GDS,+9.8,0.0,-9.3,0,0,8776,57441
t19,2026-12-25,dwe_top,GDS,+9.8,0.0,-9.3,0,0,8776,57441
s15,2026-12-25,dwe_slice,GDS (landing check build at 7a3e22a),+13.4,0.0,+8.2,0,0,17583,114666
t20,2026-12-25,dwe_top,GDS (landing check build at 7a3e22a),+1.3 (placed -41.6),0.0,-1.3,0,0,8093,49627
s16,2026-12-26,dwe_slice,GDS (denser grid),+26.2 (placed +15.1),0.0,+8.5,0 (26 tracks over the derated capacity),0,17643,114159
t21,2026-12-26,dwe_top,placement,-29.0,-54.2,+23.2,not routed,not routed,6595,32892
t22,2026-12-26,dwe_top,GDS (denser M7 grid),+32.0 (placed +21.4),0.0,+8.6,0,0,8675,56159
t23,2026-12-26,dwe_top,GDS (slew margin),+23.0 (placed +28.2),0.0,+3.6,0,0,8622,55179
t24,2026-12-26,dwe_top,GDS (scan enable repair),+24.0 (placed +28.2),0.0,+3.8,0,0,8650,55501
t25,2026-12-26,dwe_top,GDS (M7 pairs every 9.36 um),+28.7 (placed -6.7),0.0,-3.4,0,0,8673,55775
t26,2026-12-26,dwe_top,GDS (second hold round),+28.2 (placed -6.7),0.0,-0.5,0,0,8934,59000
s18,2026-12-26,dwe_slice,GDS (M5 pairs every 1.8 um),+11.8 (placed +12.5),0.0,+9.0,0 (22 tracks over the derated capacity),0,17565,114585
t27,2026-12-26,dwe_top,GDS (on s18),+11.4 (placed -78.0),0.0,+9.7,0 (1 track over the derated capacity),0,8630,55387
s19,2026-12-26,dwe_slice,GDS (supply pins at the M7 crossings),+11.5 (placed +12.5),0.0,+9.6,0 (23 tracks over the derated capacity),0,17569,114545
t28,2026-12-26,dwe_top,GDS (on s19),+17.9 (placed +37.3),0.0,+6.9,0 (27 tracks over the derated capacity),0,8707,56071
s20,2026-12-26,dwe_slice,GDS (no supply via at the memories' pin edges),+10.0 (placed +12.4),0.0,+7.7,0 (23 tracks over the derated capacity),0,17600,114693
t29,2026-12-26,dwe_top,GDS (on s20),+5.0 (placed +27.5),0.0,+7.7,0 (1 track over the derated capacity),0,8626,55650
s21,2026-12-26,dwe_slice,sign-off (s20 layout),+13.2,0.0,+7.9,0,0,17600,114693
s22,2026-12-26,dwe_slice,GDS (scan enable tree from the shared script),+34.5 (placed +12.3),0.0,+8.5,0 (32 tracks over the derated capacity),0,17740,114594
s23,2026-12-26,dwe_slice,GDS (chains keep each clock gate's flops together),+33.4 (placed -36.0),0.0,+9.6,0 (22 tracks over the derated capacity),0,17702,113859
t30,2026-12-26,dwe_top,GDS (on s23; the reorder buffer checks out_last),+37.3 (placed +13.0),0.0,+11.5,0 (1 track over the derated capacity),0,7254,39603
s24,2026-12-26,dwe_slice,GDS (scan enable tree held dont_touch),+33.3 (placed -36.0),0.0,+9.3,0 (25 tracks over the derated capacity),0,17653,113944
t31,2026-12-26,dwe_top,GDS (on s24; the reorder buffer checks out_last),+26.1 (placed +36.1),0.0,+15.3,0 (1 track over the derated capacity),0,7611,43338
t32,2026-12-26,dwe_top,GDS (t31 with the tree buffers' supplies connected at placement),+25.3 (placed +36.1),0.0,+15.7,0 (1 track over the derated capacity),0,7611,43339
s25,2026-12-26,dwe_slice,sign-off (s24 layout; SIGNOFF PASS),+37.6,0.0,+9.3,0,0,17653,113944
s26,2026-12-26,dwe_slice,ECO round of the 1.47 GHz bin on s24 (680 ps),+18.9 (start +14.7 on sign-off's parasitics),0.0,+12.2,0,0,17697,114511
t34,2026-12-26,dwe_top,ECO round of the 1.47 GHz bin on t32 with s26 (680 ps),+15.5 (start -23.7 on sign-off's parasitics),0.0,+18.2,0,0,7628,43555
t33,2026-12-26,dwe_top,sign-off (t32 layout with s24; SIGNOFF PASS),+37.4,0.0,+16.3,0,0,7611,43339
s27,2026-12-26,dwe_slice,sign-off of the 1.47 GHz bin (s26 layout; SIGNOFF PASS),+24.6,0.0,+12.0,0,0,17697,114511
s28,2026-12-26,dwe_slice,sign-off of the 1.47 GHz bin (s26 layout; make signoff from a clean clone of 05d572f; SIGNOFF PASS),+24.6,0.0,+12.0,0,0,17697,114511
t35,2026-12-26,dwe_top,sign-off of the 1.47 GHz bin (t34 layout with s26; make signoff from a clean clone of 05d572f; SIGNOFF PASS),+22.4,0.0,+18.1,0,0,7628,43555
s29,2026-12-26,dwe_slice,sign-off of the 1.42 GHz base (s24 layout; make signoff from a clean clone of 05d572f; SIGNOFF PASS),+37.6,0.0,+9.3,0,0,17653,113944
t36,2026-12-26,dwe_top,sign-off of the 1.42 GHz base (t32 layout with s24; make signoff from a clean clone of 05d572f; SIGNOFF PASS),+37.4,0.0,+16.3,0,0,7611,43339
s30,2026-12-27,dwe_slice,sign-off of the 1.47 GHz bin (s26 layout rebuilt by the round of b958056; placement kept and period goal 0.680 ns; make signoff-eco from a worktree of 96a1b16; SIGNOFF PASS),+24.6,0.0,+12.0,0,0,17697,114511
t37,2026-12-27,dwe_top,sign-off of the 1.47 GHz bin (t34 layout with s26 rebuilt by the round of b958056; placement kept with four resized cells excepted; grid layers V7 to M9 kept; period goal 0.680 ns; make signoff-eco from a worktree of 96a1b16; SIGNOFF PASS),+22.4,0.0,+18.1,0,0,7628,43555
s31,2026-12-27,dwe_slice,sign-off of the 1.42 GHz base (s24 layout rebuilt; make signoff from a clean clone of ede9ac1; SIGNOFF PASS),+37.6,0.0,+9.3,0,0,17653,113944
t38,2026-12-27,dwe_top,sign-off of the 1.42 GHz base (t32 layout with s24 rebuilt; make signoff from a clean clone of ede9ac1; SIGNOFF PASS),+37.4,0.0,+16.3,0,0,7611,43339
s32,2026-12-27,dwe_slice,sign-off of the 1.47 GHz bin (s26 layout rebuilt by the round; make signoff from a clean clone of ede9ac1; SIGNOFF PASS; the bin's top not run),+24.6,0.0,+12.0,0,0,17697,114511
s33,2026-12-27,dwe_slice,sign-off of the 1.47 GHz bin (s26 layout rebuilt by the round; make signoff SIGNOFF_PARTS=signoff-eco from a second clean clone of ede9ac1; SIGNOFF PASS),+24.6,0.0,+12.0,0,0,17697,114511
t39,2026-12-27,dwe_top,sign-off of the 1.47 GHz bin (t34 layout with s26; both rebuilt by the rounds; levels on s33; make signoff SIGNOFF_PARTS=signoff-eco from a second clean clone of ede9ac1; SIGNOFF PASS),+22.4,0.0,+18.1,0,0,7628,43555
s34,2026-12-28,dwe_slice,GDS (the repaired vertical pass; RTL of commit 6c69830),+18.9 (placed +12.7),0.0,+8.5,0 (42 tracks over the derated capacity),0,17918,115602
t40,2026-12-28,dwe_top,GDS (the repaired vertical pass with s34 in each slice; sign-off failed electrical in t42),+31.1 (placed +30.1),0.0,+15.1,0 (3 tracks over the derated capacity),0,7551,42476
s35,2026-12-28,dwe_slice,ECO round of the 1.47 GHz bin on s34 (680 ps; 713 cells touched),+15.2 (start on sign-off's extraction -0.3),0.0,+12.0,0,0,17962,116179
t41,2026-12-28,dwe_top,ECO round of the 1.47 GHz bin on t40 (680 ps; 258 cells touched; superseded by t44),+21.2 (start on sign-off's extraction +11.4),0.0,+15.1,0,0,7568,42688
t42,2026-12-28,dwe_top,sign-off of the 1.42 GHz base on t40 (stopped after electrical failed: 2 pins over the 320 ps slew limit behind scan_en and test_mode),,,,,,,
t43,2026-12-28,dwe_top,GDS (t40 from the global route on with the slew repair behind scan_en and test_mode before the detailed route; commit c633c79),+31.0 (placed +30.1),0.0,+15.1,0 (3 tracks over the derated capacity),0,7563,42611
t44,2026-12-28,dwe_top,ECO round of the 1.47 GHz bin on t43 (680 ps; 260 cells touched),+20.1 (start on sign-off's extraction +2.9),0.0,+15.1,0,0,7580,42824
s36,2026-12-28,dwe_slice,sign-off of the 1.42 GHz base (s34 layout; the first part of make signoff on commit b0f50c0; SIGNOFF PASS),+22.8,0.0,+5.6,0,0,17918,115602
s37,2026-12-28,dwe_slice,sign-off of the 1.47 GHz bin (s35 layout; make signoff-slice-eco on commit b0f50c0; SIGNOFF PASS),+17.6,0.0,+11.8,0,0,17962,116179
t45,2026-12-28,dwe_top,sign-off of the 1.42 GHz base (t43 layout with s34; levels on s36; commit 9944fe1; SIGNOFF PASS),+26.3,0.0,+15.1,0,0,7563,42611
t46,2026-12-28,dwe_top,sign-off of the 1.47 GHz bin (t44 layout with s35; commit dd2bbd9; SIGNOFF FAIL on levels alone: its slice GDS was a second stream of s35 with other dates than the one s37 judged),,,,,,,
t47,2026-12-28,dwe_top,sign-off of the 1.47 GHz bin (t44 layout with s35; levels on s37; commit dd2bbd9; SIGNOFF PASS),+15.9,0.0,+15.1,0,0,7580,42824
s38,2026-12-28,dwe_slice,GDS of the 1.42 GHz base (RTL of commit 2a3c717; make ci-flow; not signed off),+11.9,0.0,+7.5,0,0,17973,116014
t48,2026-12-28,dwe_top,GDS of the 1.42 GHz base (with s38; commit 2a3c717; make ci-flow; not signed off),+31.2,0.0,+14.7,0,0,7648,43429
s39,2026-12-28,dwe_slice,ECO round of the 1.47 GHz bin on s38 (at 680 ps; 1.39% touched; not signed off),+2.8,0.0,+11.5,0,0,18017,116593
t49,2026-12-28,dwe_top,ECO round of the 1.47 GHz bin on t48 (at 680 ps; 0.63% touched; not signed off),+13.6,0.0,+17.6,0,0,7666,43646
s40,2026-12-28,dwe_slice,sign-off of the 1.42 GHz base (s38 layout; commit 631bd16; SIGNOFF FAIL: the gatesim and activity builds ran past 60 minutes with other runs on the machine; 25 checks passed; layout superseded),+17.3,0.0,+5.1,0,0,17973,116014
s41,2026-12-28,dwe_slice,GDS of the 1.42 GHz base (RTL of commit aa04606; make ci-flow),+4.9,0.0,+9.5,0,0,18665,121232
s42,2026-12-28,dwe_slice,ECO round of the 1.47 GHz bin on s41 (at 680 ps; 1.51% touched),+7.1,0.0,+12.0,0,0,18713,121838
t50,2026-12-28,dwe_top,GDS of the 1.42 GHz base (with s41; commit aa04606; idle_seen[1] from u_slice1/st_idle missed; superseded),-33.2,-49.9,+13.5,0,0,7671,43759
t51,2026-12-28,dwe_top,GDS of the 1.42 GHz base (idle flags at the slice pins; the reset gate of slice 1 remapped away; superseded),-32.9,-32.9,+12.6,0,0,,41773
s43,2026-12-28,dwe_slice,sign-off of the 1.42 GHz base (s41 layout; commit 9ca6fe6; SIGNOFF FAIL: design with 13 bench runs against 12; the gatesim and activity builds past 60 minutes),+13.0,0.0,+7.1,0,0,18665,121232
t52,2026-12-28,dwe_top,GDS of the 1.42 GHz base (with s41; commit 301ffef; flags and their gates at the pins),+12.4,0.0,+14.3,0,0,7687,43426
t53,2026-12-28,dwe_top,ECO round of the 1.47 GHz bin on t52 with s42 (at 680 ps; 2.52% touched),+33.1,0.0,+17.5,0,0,7751,44066
s44,2026-12-28,dwe_slice,sign-off of the 1.42 GHz base (s41 layout; commit 8d874aa; patience 4; SIGNOFF PASS),+13.0,0.0,+7.1,0,0,18665,121232
t54,2026-12-28,dwe_top,sign-off of the 1.42 GHz base (t52 layout with s41; levels on s44; commit ef6662e; SIGNOFF PASS),+43.0,0.0,+15.2,0,0,7687,43426
s45,2026-12-29,dwe_slice,GDS of the 1.42 GHz base (commit 1d00f7f; make ci),+8.4,0.0,+8.8,0,0,18589,121494
t55,2026-12-29,dwe_top,GDS of the 1.42 GHz base (with s45; commit 1d00f7f; make ci),+33.1,0.0,+17.3,0,0,7738,44214
s46,2026-12-29,dwe_slice,ECO round of the 1.47 GHz bin on s45 (at 680 ps; 1.53% touched; one endpoint at -2.5 ps on the flow's extraction),-2.5,-2.5,+11.4,0,0,18638,122095
t56,2026-12-29,dwe_top,ECO round of the 1.47 GHz bin on t55 with s46 (at 680 ps; 0.61% touched),+15.0,0.0,+18.1,0,0,7755,44434
s47,2026-12-29,dwe_slice,sign-off of the 1.42 GHz base (s45 layout; commit a557450; patience 4; SIGNOFF PASS),+13.1,0.0,+6.9,0,0,18589,121494
t57,2026-12-29,dwe_top,sign-off of the 1.42 GHz base (t55 layout with s45; levels on s47; commit 0bbef61; SIGNOFF PASS),+43.6,0.0,+15.1,0,0,7738,44214
s48,2026-12-30,dwe_slice,ECO round of the 1.47 GHz bin on s45 (at 680 ps; commit e608b9f with the layout tool's price of speed and routed passes; empty build folder; 1.56% touched; no further pass needed),+0.5,0.0,+11.3,0,0,18639,122094
t58,2026-12-30,dwe_top,ECO round of the 1.47 GHz bin on t55 with s48 (at 680 ps; commit e608b9f; 0.61% touched),+15.0,0.0,+18.1,0,0,7755,44434
s49,2026-12-30,dwe_slice,sign-off of the 1.47 GHz bin (s48 layout; commit e608b9f; patience 4; --record; SIGNOFF PASS),+8.0,0.0,+11.1,0,0,18639,122094
t59,2026-12-30,dwe_top,sign-off of the 1.47 GHz bin (t58 layout with s48; levels on s49; commit c711f98; patience 4; --record; SIGNOFF PASS),+20.5,0.0,+17.7,0,0,7755,44434
t60,2026-12-31,dwe_top,GDS of the 1.42 GHz base (with s45; RTL of commit c20448f; make ci-flow; slice up to date),+22.7,0.0,+12.2,0,0,7896,45013
t61,2026-12-31,dwe_top,ECO round of the 1.47 GHz bin on t60 with s48 (at 680 ps; 0.74% touched; no further pass needed),+12.3,0.0,+13.5,0,0,7914,45240
t62,2026-12-31,dwe_top,sign-off of the 1.42 GHz base (t60 layout with s45; commit 7777618; patience 4; SIGNOFF FAIL on levels alone: no run of the slice in the build folder on its rebuilt GDS),+27.8,0.0,+12.8,0,0,7896,45013
t63,2026-12-31,dwe_top,sign-off of the 1.47 GHz bin (t61 layout with s48; commit 2aa5e38; patience 4; SIGNOFF FAIL on levels alone: s49 judged the reorder buffer of 1d00f7f in the top's bench),+3.7,0.0,+14.4,0,0,7914,45240
