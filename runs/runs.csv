run,commit,stage,wns_ns,tns_ns,hold_ns,overflow,drc,cell_area_um2,utilization_pct,cells
r01_skeleton,before 9a18c30,3_3_detail_place,-0.023,-0.046,-0.501,0.0993,,167725,30.9,9020
r02_skeleton_chains,before 9a18c30,3_4_detail_place,0.108,0.000,-0.444,0.0993,,156329,30.4,7426
r03_full_rtl,before 9a18c30,3_4_detail_place,0.048,0.000,-0.509,0.0984,,450372,43.3,29406
r04_halo_blockages,before 9a18c30,3_4_detail_place,0.050,0.000,-0.472,0.0981,,452021,43.3,29193
r05_setup_margin,before 9a18c30,3_4_detail_place,0.351,0.000,-0.439,0.0986,,453279,43.4,29335
r06_final,9a18c30,3_4_detail_place,0.165,0.000,-0.450,0.0986,,453604,43.4,29311
r07_committed,9f9d2d4,3_4_detail_place,0.068,0.000,-0.452,0.0985,,453121,43.4,29411
r08_taps11,cc38caf,3_4_detail_place,0.082,0.000,-0.458,0.0997,,439000,42.8,28169
r09_back_end,05bda5a,4_2_cts_repair,0.254,0.000,-0.023,,,,46.4,
r09_back_end,05bda5a,5_1_global_route,-0.275,-2.105,0.050,0,,,46.6,
r09_back_end,05bda5a,6_2_final,0.376,0.000,-0.120,0,0,526519,46.6,33675
r10_full,4c62c1f,3_4_detail_place,-0.161,-0.240,-0.429,,,,43.0,
r10_full,4c62c1f,4_2_cts_repair,-0.039,-0.039,0.057,,,,46.1,
r10_full,4c62c1f,5_1_global_route,-0.348,-4.889,0.048,0,,,46.3,
r10_full,4c62c1f,6_2_final,-0.278,-1.164,-0.300,0,0,519581,46.3,33522
r11_gate_fields,working tree before e3e7b3d,4_2_cts_repair,0.054,0.000,0.093,,,,44.4,
r11_gate_fields,working tree before e3e7b3d,5_1_global_route,-0.336,-11.744,0.060,0,,,45.1,
r11_gate_fields,working tree before e3e7b3d,6_2_final,-0.093,,-0.340,0,0,492840,45.1,
r12_eco,66c1a45,3_4_detail_place,0.537,0.000,-0.429,,,,42.9,
r12_eco,66c1a45,4_2_cts_repair,0.051,0.000,0.094,,,,44.4,
r12_eco,66c1a45,5_1_global_route,-0.388,-9.460,0.062,0,,,45.1,
r12_eco,66c1a45,6_2_final,-0.037,,-0.048,0,0,,45.2,
r12_eco,66c1a45,7_1_eco,0.059,0.000,0.026,0,29,494428,45.2,31497
r13_trunk_rule,d9881cc,3_4_detail_place,0.537,0.000,-0.429,,,,42.9,
r13_trunk_rule,d9881cc,4_2_cts_repair,0.118,0.000,0.037,,,,44.4,
r13_trunk_rule,d9881cc,5_1_global_route,-0.340,-8.057,0.053,0,,,45.1,
r13_trunk_rule,d9881cc,6_2_final,-0.008,,-0.144,0,0,,45.1,
r13_trunk_rule,d9881cc,7_1_eco,0.034,0.000,0.013,0,0,492884,45.1,31557
r14_release,dbbdc01,5_1_global_route,-0.215,-4.068,0.053,0,,,45.1,
r14_release,dbbdc01,7_1_eco,0.077,0.000,0.011,0,0,,45.1,31575
r15_fifo_pins_west,before c648bfc,5_1_global_route,,,,3601,,,51.2,
r16_fifo_pins_east,before c648bfc,5_1_global_route,-0.750,-12.957,0.029,0,,,,
r17_first_closure,0a8967b and 6bff689,5_1_global_route,-0.518,-4.467,-0.068,0,,,53.6,
r17_first_closure,0a8967b and 6bff689,signoff,-2.191,,-0.038,0,0,500096,53.7,32402
r19_release,b5f830f and a592693,5_1_global_route,-0.656,-23.260,0.042,0,,,,
r19_release,b5f830f and a592693,signoff,-0.745,,-0.181,0,0,507600,54.1,32826
r20_laser_cells,6644ea9,signoff,-0.905,,0.065,0,,,,
r21_eco_trial_a,before 5071cfa,signoff partial,-0.073,,-0.033,,,,,
r21_eco_trial_b,before 5071cfa,signoff partial,-0.116,,-0.035,,,,,
r21_eco_trial_c,before 5071cfa,signoff partial,-0.110,,-0.032,,,,,
r22_eco_modes,5071cfa,signoff,-0.162,,0.089,0,0,508244,54.1,
r23_release,5071cfa and 3851fff,5_1_global_route,-0.656,-23.393,0.033,0,,,,
r23_release,5071cfa and 3851fff,signoff,-0.064,,0.081,0,0,509485,54.2,32911
r24_buffer_chains,ac8b065 on r23 build,signoff,-0.086,,0.082,0,0,508259,54.1,32748
r25_trial1,on r24 layout before 28fe9b6,signoff slack,-0.015,-0.015,0.082,,,,,
r25_trial2,on r24 layout before 28fe9b6,signoff slack,-0.024,-0.045,0.086,,,,,
r25_trial3,on r24 layout before 28fe9b6,signoff slack,-0.074,-0.126,0.082,,,,,
r25_trial4,on r24 layout before 28fe9b6,signoff slack,-0.042,-0.073,0.082,,,,,
r25_trial6,on r24 layout before 28fe9b6,signoff slack,-0.063,-0.197,0.082,,,,,
r25_trial7,28fe9b6 on r24 layout,signoff slack,-0.026,-0.029,0.082,,,,,
r26_release,28fe9b6,5_1_global_route,-0.656,-23.393,0.033,0,,,,
r26_release,28fe9b6,signoff,-0.026,-0.029,0.082,0,0,508260,54.1,32748
r27_trial_booth,3c12172 with SYNTH_ARGS -booth,3_4_detail_place,-0.422,-2.988,-0.298,,,974959,,
r27_trial_booth_arith_tree,3c12172 with SYNTH_ARGS -booth -arith_tree,3_4_detail_place,-0.557,-4.207,-0.371,,,976737,,
r27_trial_arith_tree,3c12172 with SYNTH_ARGS -arith_tree,3_4_detail_place,0.127,0.000,-0.379,,,987291,,
r27_release,81c34e6,5_1_global_route,-0.392,-3.501,-0.083,0,,,,32119
r27_release,81c34e6,trim parasitics (failed: one open net),,,,,,,,
r27_clock_trial_b,81c34e6 with runs/r27_clock_trial_b.patch,4_2_cts_repair,-0.141,-0.612,0.095,,,,,
r28_release,f68e205,5_1_global_route,-0.392,-3.501,-0.083,0,,,,32119
r28_release,f68e205,signoff,-0.062,-0.062,0.065,0,0,505225,54.0,32541
r29_release,35c7693,5_1_global_route,-0.392,-3.501,-0.083,0,,,,32119
r29_release,35c7693,signoff,0.089,0.000,0.067,0,0,505583,54.0,32554
r30_row_end_straps,7324e3b,5_1_global_route,-0.376,-3.822,-0.043,0,,,,32177
r30_row_end_straps,7324e3b,signoff,0.069,0.000,0.056,0,2220,505241,54.0,32547
r31_release,e0aedd4,5_1_global_route,-1.302,-4.754,-0.146,0,,,,32117
r31_release,e0aedd4,signoff,0.063,0.000,0.075,0,0,504802,53.9,32506
r32_scan_reorder,7623195,5_1_global_route,-1.059,-9.960,0.032,0,,,,31471
r32_scan_reorder,7623195,signoff,0.065,0.000,0.095,0,0,496594,53.5,31804
r33_release,49bd8e3,5_1_global_route,-1.067,-9.491,0.019,0,,,,31570
r33_release,49bd8e3,signoff,0.060,0.000,0.095,0,0,496843,53.5,31823
r34_chain_trial,39da3c5,5_1_global_route,-0.620,-4.551,0.043,0,,,,31317
r34_chain_trial,39da3c5,signoff,-0.290,-0.290,0.068,0,0,496380,53.5,31760
r35_release,7205d33,5_1_global_route,-0.620,-4.519,-0.083,0,,,,31329
r36_release,2b7a583,5_1_global_route,-0.620,-4.519,-0.083,0,,,,31329
r36_release,2b7a583,signoff,0.076,0.000,0.098,0,0,495823,53.5,31747
r37_release,4fdfe93,5_1_global_route,-0.620,-4.519,-0.083,0,,,,31329
r37_release,4fdfe93,signoff,0.076,0.000,0.098,0,0,495823,53.5,31747
r38_release,d613b58,5_1_global_route,-1.865,-33.992,0.034,0,,,,
r38_release,d613b58,signoff,-0.171,,-0.003,0,0,512405,54.3,33282
r39_release,1fc9019,5_1_global_route,-0.443,-19.314,-0.056,0,,,,
r39_release,1fc9019,signoff,-0.152,-0.152,0.053,0,0,510186,54.2,33224
r41_release,c1c74f8,5_1_global_route,-1.433,-13.088,0.001,0,,,,
r41_release,c1c74f8,signoff,0.076,,0.077,0,0,509990,54.2,33145
r44_eco_rounds,c582e81,signoff,0.046,,0.048,0,0,509444,54.2,33128
r47_eco_rounds,5aaa6d4,signoff,0.047,,0.048,0,0,509424,54.2,33128
r46_release,5aaa6d4 (from 799f791),signoff,0.047,,0.048,0,0,509424,54.2,33128
r48_release,9c6d8dd (5aaa6d4 flow),signoff,0.047,,0.048,0,0,509424,54.2,33128
r49_eco_rounds,928902a,signoff,-0.080,,0.059,0,0,508507,54.1,33118
r50_eco_rounds,8ab3b14,signoff,0.084,,0.023,0,0,506620,54.0,33122
r52_eco_rounds,8ab3b14 with a third round at 0.52 ns,signoff,0.083,,0.063,0,0,506522,54.0,33123
r53_eco_rounds,f026b0d,signoff,0.071,,0.063,0,0,504342,53.9,33125
r55_eco_rounds,ee93933,signoff,0.040,,0.038,0,0,506238,54.0,33087
r56_release,ee93933 (dfba05a record),signoff,0.040,,0.038,0,0,506238,54.0,33087
r57_reset_trees,trial of runs/r38_reset_tree.patch on r56's inputs,5_1_global_route (stopped: GRT-0232),,,,,,,,
r58_reset_trees,441ee8e,5_1_global_route,-1.073,-20.182,-0.040,0,,,,
r61_reset_trees,afc28b9 (eaa4b08 from its first ECO round),signoff,-0.040,,0.051,0,0,511630,54.3,33206
r62_fourth_round,61f2323 on r61's build,signoff,-0.071,,0.051,0,0,511621,54.3,33206
r63_reset_trees,bc7b51a on r61's build,signoff,0.052,,0.051,0,0,513653,54.4,33226
r64_release,bc7b51a (69a407c from its first ECO round's GDS step),signoff,0.052,,0.051,0,0,513653,54.4,33226
r65_read_restart,ecf7315 (42541a1 to global routing),signoff,-0.309,,0.059,0,0,523779,54.9,34384
r66_clock_gate,4aa1ef2,signoff,0.069,,0.061,0,0,519755,54.7,34421
r67_clock_round,952ba00 (c12581f from its clock round),signoff,0.025,,0.059,0,0,513923,54.4,34150
r71_macro_diodes,890d7a4,signoff,0.023,,0.060,0,0,525131,55.0,35689
r72_antenna_round,440b305 (ccdb668 from its clock round),signoff,-0.020,,0.058,0,0,523919,54.9,35634
