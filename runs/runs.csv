run,level,stage,wns_ns,tns_ns,hold_ns,overflow,drc,cell_area_um2,record
snf_part_first_place,snf_part,detailed placement,+0.230,0.00,-0.616,not routed,not run,851763,snf_part_first_place.rst
snf_top_first_place,snf_top,detailed placement,-1.447,-15.05,-0.669,not routed,not run,826319,snf_top_first_place.rst
snf_top_pipeline_trial,snf_top,detailed placement,-5.309,-185.66,not repaired,not routed,not run,862515,snf_top_pipeline_trial.rst
snf_top_south_strip,snf_top,detailed placement,-1.008,-4.09,-0.623,not routed,not run,797266,snf_top_south_strip.rst
snf_part_derived_outline,snf_part,detailed placement,+0.291,0.00,not repaired,not routed,not run,853026,snf_top_median_fence.rst
snf_top_median_fence,snf_top,detailed placement,-0.061,-0.07,not repaired,not routed,not run,822625,snf_top_median_fence.rst
snf_top_fences,snf_top,detailed placement,+0.084,0.00,not repaired,not routed,not run,806764,snf_top_fences.rst
snf_part_first_tree,snf_part,clock tree,+0.088,0.00,+0.052,not routed,not run,n/a,snf_top_clock_trial.rst
snf_part_first_groute,snf_part,global route,-3.868,-774.55,+0.000,45844,not run,n/a,snf_top_clock_trial.rst
snf_top_clock_trial_1,snf_top,clock tree,-3.711,-354.98,+0.010,not routed,not run,n/a,snf_top_clock_trial.rst
snf_top_clock_trial_2,snf_top,clock tree,-1.322,-27.92,-0.042,not routed,not run,945943,snf_top_clock_trial.rst
snf_part_trial_route,snf_part,trial route,-34.456,-38212.92,-2.213,45844,133418,929722,snf_part_route.rst
snf_part_tree_200um,snf_part,clock tree,+0.138,0.00,+0.050,not routed,not run,924796,snf_part_route.rst
snf_part_first_pass,snf_part,global route,-0.964,-32.57,+0.051,383,not run,929539,snf_part_first_pass.rst
snf_part_first_pass,snf_part,final,-0.582,-7.88,+0.032,383,179,930410,snf_part_first_pass.rst
snf_part_first_pass,snf_part,signoff,-0.375,n/a,+0.062,383,0,931384,snf_part_first_pass.rst
snf_top_closed_channels,snf_top,clock tree,-1.856,-61.59,+0.038,not routed,not run,907951,snf_part_first_pass.rst
snf_top_first_pass,snf_top,clock tree,-1.566,-6.73,+0.039,not routed,not run,not read,snf_top_first_pass.rst
snf_top_first_pass,snf_top,global route,-2.526,-25.75,-0.024,18793,not run,not read,snf_top_first_pass.rst
snf_top_first_pass,snf_top,final,-2.238,-50.16,-0.037,18793,7480,878217,snf_top_first_pass.rst
snf_part_rebuild,snf_part,final,-0.582,-7.88,+0.032,383,179,930410,second_pass.rst
snf_part_rebuild,snf_part,signoff,-0.375,n/a,+0.062,383,0,931384,second_pass.rst
snf_top_sram_trial_center,snf_top,trial global route,-2.44,-33.02,not read,16747,not run,n/a,second_pass.rst
snf_top_sram_trial_apart,snf_top,trial global route,-1.41,-3.12,not read,2932,not run,n/a,second_pass.rst
snf_top_second_pass,snf_top,detailed placement,+0.073,0.00,not repaired,not routed,not run,n/a,second_pass.rst
snf_top_second_pass,snf_top,clock tree,-0.067,-0.07,+0.026,not routed,not run,n/a,second_pass.rst
snf_top_second_pass,snf_top,global route,-0.084,-0.20,+0.050,7889,not run,n/a,second_pass.rst
snf_top_second_pass,snf_top,final,-12.550,-1531.02,+0.031,7889,3352,889388,second_pass.rst
snf_top_eco_hold,snf_top,final,-0.360,-2.36,+0.007,7889,1884,889388,third_pass.rst
snf_top_band,snf_top,detailed placement,+0.126,0.00,not repaired,not routed,not run,778515,third_pass.rst
snf_top_band,snf_top,clock tree,+0.150,0.00,+0.048,not routed,not run,860902,third_pass.rst
snf_top_band,snf_top,global route,+0.175,0.00,+0.050,627,not run,n/a,third_pass.rst
snf_top_band,snf_top,final,-0.573,-1.09,+0.001,627,22,864008,third_pass.rst
snf_part_detour,snf_part,global route,-0.464,-7.17,+0.054,383,not run,n/a,third_pass.rst
snf_part_detour,snf_part,final,-1.422,-26.64,+0.007,383,1,933427,third_pass.rst
snf_top_third_pass,snf_top,detailed placement,+0.080,0.00,not repaired,not routed,not run,778566,third_pass.rst
snf_top_third_pass,snf_top,clock tree,+0.086,0.00,+0.050,not routed,not run,860276,third_pass.rst
snf_top_third_pass,snf_top,global route,+0.058,0.00,+0.047,807,not run,n/a,third_pass.rst
snf_top_third_pass,snf_top,final,-0.707,-2.04,+0.026,807,57,866911,third_pass.rst
snf_part_belt_trial,snf_part,global route,-0.850,-10.23,-0.451,1494,not run,n/a,fourth_pass.rst
snf_part_fourth_pass,snf_part,detailed placement,+0.825,0.00,not repaired,not routed,not run,851267,fourth_pass.rst
snf_part_fourth_pass,snf_part,clock tree,+0.719,0.00,+0.045,not routed,not run,928517,fourth_pass.rst
snf_part_fourth_pass,snf_part,global route,+0.091,0.00,-0.049,0,not run,n/a,fourth_pass.rst
snf_part_fourth_pass,snf_part,routed,+0.586,0.00,-0.122,0,0,930303,fourth_pass.rst
snf_part_fourth_pass,snf_part,final,+0.548,0.00,+0.016,0,0,931038,fourth_pass.rst
snf_top_outline_trial,snf_top,global route,+0.216,0.00,+0.050,174,not run,n/a,fourth_pass.rst
snf_top_fourth_trial,snf_top,global route,-22.897,-1878.60,-22.922,15130,not run,n/a,fourth_pass.rst
snf_part_fifth_pass,snf_part,placement,+0.813,0.00,n/a,not routed,not run,851267,fifth_pass.rst
snf_part_fifth_pass,snf_part,detailed placement,+0.753,0.00,n/a,not routed,not run,851659,fifth_pass.rst
snf_part_fifth_pass,snf_part,clock tree,+0.719,0.00,+0.045,not routed,not run,929376,fifth_pass.rst
snf_part_fifth_pass,snf_part,global route,+0.098,0.00,-0.064,0,not run,n/a,fifth_pass.rst
snf_part_fifth_pass,snf_part,routed,+0.335,0.00,-0.020,0,0,931591,fifth_pass.rst
snf_part_fifth_pass,snf_part,final,+0.336,0.00,+0.031,0,0,932146,fifth_pass.rst
snf_top_fifth_pass,snf_top,placement,+0.649,0.00,n/a,not routed,not run,777917,fifth_pass.rst
snf_top_fifth_pass,snf_top,detailed placement,+0.493,0.00,n/a,not routed,not run,777917,fifth_pass.rst
snf_top_fifth_pass,snf_top,clock tree,+0.269,0.00,+0.050,not routed,not run,863549,fifth_pass.rst
snf_top_fifth_pass,snf_top,global route,+0.064,0.00,-0.004,193,not run,n/a,fifth_pass.rst
snf_top_fifth_pass,snf_top,routed,-1.166,-9.87,-0.020,193,16,867227,fifth_pass.rst
snf_top_fifth_pass,snf_top,final,-0.071,-0.11,+0.075,193,16,874392,fifth_pass.rst
snf_part_closure,snf_part,final,+0.421,0.00,+0.029,0,0,932342,fifth_pass.rst
snf_top_closure,snf_top,placement,+0.618,0.00,n/a,not routed,not run,778020,fifth_pass.rst
snf_top_closure,snf_top,detailed placement,+0.502,0.00,n/a,not routed,not run,778020,fifth_pass.rst
snf_top_closure,snf_top,clock tree,+0.117,0.00,+0.052,not routed,not run,863297,fifth_pass.rst
snf_top_closure,snf_top,global route,+0.234,0.00,+0.037,156,not run,n/a,fifth_pass.rst
snf_top_closure,snf_top,routed,+0.044,0.00,-0.001,156,0,864919,fifth_pass.rst
snf_top_closure,snf_top,final,-0.132,-0.14,+0.059,156,14,869851,fifth_pass.rst
snf_top_margins,snf_top,global route,+0.247,0.00,+0.040,156,not run,n/a,sixth_pass.rst
snf_top_margins,snf_top,routed,+0.058,0.00,+0.010,156,0,871955,sixth_pass.rst
snf_top_margins,snf_top,final,+0.037,0.00,+0.076,156,0,873527,sixth_pass.rst
snf_top_sizing,snf_top,final,+0.039,0.00,+0.080,156,0,873586,sixth_pass.rst
release_1_0,snf_part,final,+0.421,0.00,+0.029,0,0,932342,release_1_0.rst
release_1_0,snf_top,final,+0.039,0.00,+0.080,156,0,873586,release_1_0.rst
snf_top_feeds,snf_top,routed,-0.128,-0.68,-0.043,134,0,851988,seventh_pass.rst
snf_top_feeds,snf_top,final,-0.041,-0.06,+0.081,134,0,853503,seventh_pass.rst
snf_part_leaves,snf_part,routed,+0.403,0.00,-0.026,0,0,915853,seventh_pass.rst
snf_part_leaves,snf_part,final,+0.395,0.00,+0.031,0,0,916724,seventh_pass.rst
clean_1_1,snf_part,final,+0.395,0.00,+0.031,0,0,916724,clean_1_1.rst
clean_1_1,snf_top,final,+0.015,0.00,+0.075,130,0,871826,clean_1_1.rst
snf_top_patches,snf_top,final,+0.015,0.00,+0.075,130,0,871826,clean_1_1.rst
snf_top_reference,snf_top,routed,-0.680,-8.38,-0.095,142,0,867481,eighth_pass.rst
snf_top_reference,snf_top,final,+0.104,0.00,+0.069,142,0,870916,eighth_pass.rst
snf_part_reference,snf_part,routed,+0.718,0.00,-0.026,0,0,915452,eighth_pass.rst
snf_part_reference,snf_part,final,+0.723,0.00,+0.031,0,0,916276,eighth_pass.rst
snf_top_far,snf_top,routed,-0.553,-2.88,-0.143,133,0,867991,eighth_pass.rst
snf_top_far,snf_top,final,+0.053,0.00,+0.074,133,0,873131,eighth_pass.rst
clean_1_2,snf_part,final,+0.723,0.00,+0.031,0,0,916276,clean_1_2.rst
clean_1_2,snf_top,routed,-0.836,-5.02,-0.002,172,0,869259,clean_1_2.rst
clean_1_2,snf_top,final,+0.034,0.00,+0.081,172,0,874078,clean_1_2.rst
build_1_3,snf_top,routed,-0.709,-3.50,-0.040,223,0,870524,clean_1_2.rst
build_1_3,snf_top,final,+0.082,0.00,+0.080,223,0,873877,clean_1_2.rst
exp_top_drivers,snf_top,final,+0.028,0.00,+0.081,172,0,874109,clean_1_4.rst
clean_1_4,snf_part,final,+0.723,0.00,+0.031,0,0,916276,clean_1_4.rst
clean_1_4,snf_top,routed,-0.836,-5.02,-0.002,172,0,869259,clean_1_4.rst
clean_1_4,snf_top,final,+0.028,0.00,+0.081,172,0,874109,clean_1_4.rst
clean_1_5,snf_part,final,+0.723,0.00,+0.031,0,0,916276,clean_1_5.rst
clean_1_5,snf_top,routed,-0.836,-5.02,-0.002,172,0,869259,clean_1_5.rst
clean_1_5,snf_top,final,+0.028,0.00,+0.081,172,0,874109,clean_1_5.rst
exp_tree_first,snf_part,routed,+0.682,0.00,-0.029,0,0,915452,ninth_pass.rst
exp_tree_first,snf_part,final,+0.680,0.00,+0.031,0,0,916600,ninth_pass.rst
snf_top_tree_first,snf_top,routed,-0.937,-7.41,-0.012,172,0,869259,ninth_pass.rst
exp_tree_first,snf_top,routed,-0.473,-3.87,-0.004,110,0,871117,ninth_pass.rst
exp_tree_first,snf_top,final,-0.021,-0.02,+0.080,110,0,875444,ninth_pass.rst
snf_part_tree_spacing,snf_part,routed,+0.706,0.00,+0.006,0,0,915452,tenth_pass.rst
snf_part_tree_repair,snf_part,routed,+0.706,0.00,+0.006,0,0,915452,tenth_pass.rst
snf_top_tree_repair,snf_top,routed,-0.882,-6.57,-0.008,172,0,869259,tenth_pass.rst
snf_top_feed_first,snf_top,routed,-0.961,-6.73,-0.011,172,0,869259,tenth_pass.rst
clean_1_6,snf_part,routed,+0.706,0.00,+0.006,0,0,915452,tenth_pass.rst
clean_1_6,snf_part,final,+0.702,0.00,+0.022,0,0,915909,tenth_pass.rst
clean_1_6,snf_top,routed,-0.420,-1.53,+0.026,174,0,870663,tenth_pass.rst
clean_1_6,snf_top,final,+0.023,0.00,+0.080,174,0,871772,tenth_pass.rst
snf_top_view_limit,snf_top,routed,-0.148,-0.75,+0.012,140,0,872603,eleventh_pass.rst
snf_top_view_limit,snf_top,final,-0.013,-0.02,+0.080,140,0,not kept,eleventh_pass.rst
snf_top_eco_shortfall,snf_top,final,+0.067,0.00,+0.080,140,0,880532,eleventh_pass.rst
clean_1_7,snf_part,routed,+0.706,0.00,+0.006,0,0,915452,eleventh_pass.rst
clean_1_7,snf_part,final,+0.702,0.00,+0.022,0,0,915909,eleventh_pass.rst
clean_1_7,snf_top,routed,-0.148,-0.75,+0.012,140,0,872603,eleventh_pass.rst
clean_1_7,snf_top,final,+0.067,0.00,+0.080,140,0,880532,eleventh_pass.rst
snf_part_credits,snf_part,cts,+0.235,0.00,+0.050,not routed,not run,919355,twelfth_pass.rst
snf_part_tree_layers,snf_part,routed,-1.598,-80.69,-0.035,0,0,921274,twelfth_pass.rst
clean_1_9,snf_part,routed,-1.598,-81.06,-0.037,0,0,921274,thirteenth_pass.rst
clean_1_9,snf_part,final,+0.685,0.00,+0.029,0,0,924310,thirteenth_pass.rst
snf_top_valid_copy,snf_top,clock tree,+0.071,0.00,+0.051,not routed,not run,n/a,thirteenth_pass.rst
clean_1_9,snf_top,clock tree,+0.092,0.00,+0.050,not routed,not run,986803,thirteenth_pass.rst
snf_part_gateway,snf_part,clock tree,+0.234,0.00,+0.050,not routed,not run,n/a,fourteenth_pass.rst
snf_top_early_views,snf_top,clock tree,-1.455,-5.53,+0.050,not routed,not run,n/a,fourteenth_pass.rst
clean_1_10,snf_part,routed,-2.247,-90.30,-0.065,0,0,924136,fourteenth_pass.rst
clean_1_10,snf_part,final,+0.555,0.00,+0.032,0,0,928283,fourteenth_pass.rst
clean_1_10,snf_top,routed,-0.641,-2.21,-0.040,23,0,993848,fourteenth_pass.rst
clean_1_10,snf_top,final,-0.163,-0.16,+0.080,23,0,995625,fourteenth_pass.rst
snf_part_signoff_eco,snf_part,final,+0.878,0.00,+0.033,0,0,927937,fourteenth_pass.rst
snf_top_axi_margin,snf_top,global route repair,-0.079,-0.08,+0.058,not counted,not run,n/a,fifteenth_pass.rst
snf_top_m5_estimate,snf_top,global route repair,-0.168,-0.18,+0.095,not counted,not run,n/a,fifteenth_pass.rst
snf_part_fifteenth,snf_part,routed,-2.273,-91.17,-0.065,0,0,924136,fifteenth_pass.rst
snf_part_fifteenth,snf_part,final,+0.613,0.00,+0.017,0,0,928526,fifteenth_pass.rst
snf_top_fifteenth,snf_top,routed,+0.045,0.00,+0.007,16,0,996387,fifteenth_pass.rst
snf_top_fifteenth,snf_top,final,+0.189,0.00,+0.077,16,0,1000567,fifteenth_pass.rst
snf_part_sixteenth,snf_part,routed,-2.859,-127.81,-0.075,0,0,not read,sixteenth_pass.rst
snf_part_sixteenth,snf_part,final,+0.290,0.00,+0.030,0,0,930923,sixteenth_pass.rst
snf_part_late,snf_part,final,+0.309,0.00,+0.031,0,0,904644,seventeenth_pass.rst
snf_top_seventeenth,snf_top,routed,-0.893,-32.01,-0.499,0,0,896319,seventeenth_pass.rst
