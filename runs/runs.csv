run,stage,wns_ps,tns_ps,hold_ps,overflow,drc,area_um2,cells,commit
first_synthesis,1_synth,,,,,,6220.2,23379,uncommitted
scan_enable_free,3_place,-316.2,-84819.0,6.5,,,6916.2,25685,uncommitted
scan_enable_unbuffered,3_4_scan,-54144.1,-249981211.8,2.1,,,6847.0,25342,uncommitted
scan_enable_unbuffered,3_place,-1822.2,-9382461.1,2.1,,,6864.5,25391,uncommitted
scan_enable_buffered,3_4_scan,-457.9,-49799.7,2.1,,,6847.8,25350,uncommitted
scan_enable_buffered,3_place,-302.3,-27132.5,2.1,,,6852.0,25379,uncommitted
port_registers_pulled,3_place,-338.9,-32341.8,,,,,,uncommitted
srams_at_quarters,3_place,-300.3,-27598.3,3.1,,,6851.6,25387,uncommitted
srams_at_quarters,3_groute,-729.2,-206268.9,4.6,4534,,6851.6,25387,uncommitted
srams_in_corners,1_synth,,,,,,6214.9,23263,uncommitted
srams_in_corners,3_place,-283.3,-23397.9,7.7,,,6841.9,25264,uncommitted
srams_in_corners,3_groute,-285.4,-41487.1,8.9,4,,6841.9,25264,uncommitted
top_first_place,1_synth,,,,,,4363.7,30678,uncommitted
top_first_place,3_place,-21673.4,-25959772.9,7.3,,,103806.1,46296,uncommitted
port_registers_rtl,1_synth,,,,,,6151.6,22698,uncommitted
port_registers_rtl,3_4_scan,-64.5,-305.2,,,,,,uncommitted
port_registers_rtl,3_place,0.1,0.0,6.7,,,6796.2,24876,uncommitted
port_registers_rtl,3_groute,-295.3,-4061.9,6.8,0,,6796.2,24876,uncommitted
route_repair,3_place,0.2,0.0,6.7,,,6839.2,25053,uncommitted
route_repair,3_groute,-53.4,-307.5,6.8,0,,6839.2,25053,uncommitted
top_timing,1_synth,,,,,,4413.5,31220,uncommitted
top_timing,3_3_detail_place,-326.7,-146830.9,1.6,,,103249.4,48859,uncommitted
top_timing,3_4_scan,-327.8,-159439.0,7.5,,,103797.3,49407,uncommitted
top_timing,3_place,-69.3,-138.9,7.5,,,103808.9,49417,uncommitted
top_make_run,3_place,-2.9,-14.3,7.3,,,103794.3,49358,0ce9324
top_spine,3_groute,,,,495590,,,,5b14a27
top_spine,3_place,-0.2,-0.4,-23.4,,,103856.3,48837,013b3d5
top_spine,3_groute,,,,92568,,,,013b3d5
bank_first_pass,4_1_stitch,0.5,0.0,3.2,,,6839.3,25053,013b3d5
bank_first_pass,4_cts,-16.3,-642.0,-5.7,,,7043.0,27018,013b3d5
bank_first_pass,5_1_grt,-364.9,-52397.6,-191.3,0,,7228.0,29166,013b3d5
top_first_pass,4_1_stitch,0.1,0.0,-23.4,,,103861.7,48907,de4a5f5
top_first_pass,4_cts,-265.1,-90862.0,0.4,,,105215.0,65514,de4a5f5
bank_first_pass,6_final,-276.2,-27727.2,-132.7,0,0,7228.0,29166,20ab2c0
top_first_pass,5_1_grt,,,,stopped,,,,de4a5f5
top_congestion_80um,3_place,-2.2,-8.4,,0,,,,ebaa085
top_to_gds,3_place,-0.3,-0.6,-25.2,,,103890.9,49935,8268f0c
top_to_gds,4_cts,-166.2,-19140.3,4.5,,,104571.9,57660,8268f0c
top_to_gds,5_1_grt,-609.5,-282249.0,-75.8,297,,104571.9,57660,8268f0c
top_to_gds,5_2_route,,,,,0,104571.9,57660,8268f0c
top_to_gds,5_3_eco,,,,,0,104571.9,57660,8268f0c
top_to_gds,6_final,-611.2,-306156.3,-107.4,,0,104571.9,57660,8268f0c
bank_clean_rebuild,4_cts,-16.3,-643.0,-5.7,,,7043.0,27017,623260f
bank_clean_rebuild,5_1_grt,-495.3,-44588.3,-163.1,stopped,,,27017,623260f
bank_clean_rebuild_allow,5_1_grt,-521.6,-44998.6,-252.2,0,,7262.5,,ebf955e
clean_rebuild_hn_bank,3_place,0.2,0.0,6.7,,,6839.2,25053,6d19257
clean_rebuild_hn_bank,4_cts,-16.3,-643.0,-5.7,,,7043.0,27017,6d19257
clean_rebuild_hn_bank,5_1_grt,-521.6,-44998.6,-252.2,0,,,29087,6d19257
clean_rebuild_hn_bank,6_final,-429.5,-16075.3,-140.4,,0,10755.3,64806,6d19257
clean_rebuild_babax_hn,3_place,-149.3,-500.5,-25.6,,,,49033,a7fdedf
clean_rebuild_babax_hn,4_cts,-210.7,-20573.9,-0.8,,,,56738,a7fdedf
clean_rebuild_babax_hn,5_1_grt,-604.1,-293431.8,-48.6,265,,,56738,a7fdedf
clean_rebuild_babax_hn,6_final,-555.7,-311170.9,-78.7,,0,155892.2,268849,a7fdedf
top_gate_enable,1_synth,,,,,,4437.4,31199,uncommitted
top_reset_sync,1_synth,,,,,,4436.2,31255,uncommitted
stacks_first,5_1_grt,-72.7,-642.5,-6.8,0,,7053.1,26956,4e3518c
stacks_first,6_final,-64.6,-622.2,-8.9,,2,11095.3,63929,4e3518c
stacks_second,3_place,2.4,0.0,-1.4,,,6793.1,24655,e80bbd6
stacks_second,4_cts,-31.5,-1788.3,-2.9,,,7037.9,26571,e80bbd6
stacks_second,5_1_grt,-32.0,-1220.0,-0.8,0,,7074.9,26856,e80bbd6
stacks_second,6_final,-28.9,-873.2,-0.4,,0,11095.3,63455,e80bbd6
top_new_bank_rtl,3_place,-3.5,-3.6,-6.9,,,,49599,4d2e26d
top_new_bank_rtl,4_cts,-233.6,-20050.5,4.8,,,,56010,4d2e26d
top_new_bank_rtl,5_1_grt,-382.9,-268820.6,-58.4,400,,,56010,4d2e26d
top_closure,3_place,-169.8,-811.7,-21.2,,,103740.8,48773,aa95133
top_closure,4_cts,-169.7,-6654.4,-27.4,,,104375.1,55540,aa95133
top_closure,5_1_grt,-450.0,-146872.2,-53.4,0,,104375.1,55540,aa95133
stacks_third,3_place,2.4,0.0,-1.4,,,6793.1,24655,e6f9c0e
stacks_third,4_cts,-18.7,-890.0,-0.3,,,7006.3,26191,e6f9c0e
stacks_third,5_1_grt,-21.0,-247.0,-5.3,0,,7021.7,26324,e6f9c0e
stacks_third,6_final,-18.5,-269.4,-6.4,,0,11095.3,63143,e6f9c0e
top_merged,3_place,-42.3,-132.4,-0.3,,,103859.9,49093,0009bda
top_merged,4_cts,-210.2,-6555.7,-8.3,,,104466.7,55505,0009bda
top_merged,5_1_grt,-621.9,-318840.4,-42.0,57,,104466.7,55505,0009bda
top_fold_copies_1,3_place,-21.1,-29.4,-0.5,,,103808.0,48583,53bcc48
top_fold_copies_1,4_cts,-110.0,-3308.7,-26.9,,,104395.7,54758,53bcc48
top_fold_copies_1,5_1_grt,-274.6,-135013.4,-26.8,0,,104395.7,54758,53bcc48
top_fold_copies_2,3_place,-4.1,-10.3,-0.5,,,103816.7,48606,f6defde
top_fold_copies_2,4_1_stitch,-1.3,-1.3,-0.5,,,103843.4,48787,f6defde
top_fold_copies_2,4_cts,-94.4,-3028.7,-21.3,,,104431.0,54914,f6defde
top_fold_copies_2,5_1_grt,-288.5,-100516.8,-38.2,29,,104431.0,54914,f6defde
bank_eco,5_3_eco,-2.6,-15.6,-0.5,,0,,,1bf5714
bank_eco,6_final,-2.6,-10.7,-5.0,,0,11095.3,63322,1bf5714
top_fold_copies_3,4_cts,-94.4,-3028.7,-21.3,,,104431.0,54914,e9181c2
top_fold_copies_3,5_1_grt,-182.0,-44813.2,-44.7,33,,105002.6,57085,e9181c2
top_fold_copies_3,6_final,-211.2,-52610.3,-47.6,,0,155892.2,270373,e9181c2
bank_rebuild,3_place,3.0,0.0,-2.6,,,6796.2,24698,72d6e66
bank_rebuild,4_cts,-16.2,-679.0,-0.6,,,7005.4,26199,72d6e66
bank_rebuild,5_1_grt,-19.3,-199.7,0.0,0,,7028.4,26398,72d6e66
bank_rebuild,5_3_eco,-2.0,-2.0,-4.6,,0,,27584,72d6e66
bank_rebuild,6_final,-1.1,-3.5,-12.0,,0,11095.3,63422,72d6e66
top_rebuild,3_place,-7.1,-7.1,-6.3,,,103841.7,48742,aded30e
top_rebuild,4_cts,-102.9,-3376.5,-17.4,,,104463.6,55055,aded30e
crossbar_trial,3_place,26.0,0.0,-5.9,,,103455.2,46709,339f914
crossbar_trial,4_cts,-83.5,-2600.3,-18.5,,,104076.9,53021,339f914
crossbar_retime_bank,1_synth,,,,,,6150.3,22574,e4ebe10
crossbar_retime_top,1_synth,,,,,,4442.0,31327,e4ebe10
port_inputs_top,1_synth,,,,,,4343.9,30562,7f9f820
bank_cts_trial,4_cts,-22.7,-778.1,-4.4,,,,,uncommitted
bank_cts_trial,5_1_grt,-29.4,-895.5,-7.7,0,,,,uncommitted
bank_cts_trial,5_3_eco,-3.7,-5.1,-6.5,,0,,,uncommitted
bank_cts_trial,6_final,-6.1,-58.7,-8.6,,0,11095.3,,uncommitted
port_trial,3_place,74.6,0.0,-5.9,,,103327.4,46558,44f725d
port_trial,4_cts,-25.8,-75.2,-155.3,,,104612.5,62079,44f725d
bank_crossbar,3_place,2.5,0.0,-2.2,,,6792.7,24613,94787c7
bank_crossbar,4_cts,-22.4,-1088.0,-3.0,,,7013.1,26264,94787c7
bank_crossbar,5_1_grt,-55.3,-811.8,-4.2,0,,7046.5,26593,94787c7
bank_crossbar,5_3_eco,-7.8,-7.8,-4.0,,0,,27744,94787c7
bank_crossbar,6_final,-7.7,-53.3,-8.0,,0,11095.3,63468,94787c7
spine_trial,3_place,71.7,0.0,-0.8,,,103331.9,46561,uncommitted
spine_trial,4_cts,57.6,0.0,-2.3,,,104196.8,56075,uncommitted
spine_trial,5_1_grt,-222.4,-6660.4,-61.0,90,,,56075,uncommitted
bank_budget,3_place,1.8,0.0,-1.6,,,6790.5,24587,c0d7a50
bank_budget,4_cts,-20.1,-502.2,4.9,,,7010.2,26212,c0d7a50
bank_budget,5_1_grt,-9.9,-129.3,0.9,0,,7034.0,26442,c0d7a50
bank_budget,5_3_eco,6.0,0.0,4.9,,0,,27589,c0d7a50
bank_budget,6_final,-2.6,-28.5,-1.8,,0,11095.3,63207,c0d7a50
bank_signoff,5_3_eco,10.0,0.0,3.5,,0,,27595,300c8e8
bank_signoff,6_final,-3.3,-4.4,0.7,,0,11095.3,63228,300c8e8
spine_route,5_1_grt,,,,85,,,56923,447f7af
spread_trial,3_place,61.9,0.0,-0.8,,,103697.1,48008,uncommitted
spread_trial,4_cts,67.7,0.0,-10.6,,,104540.3,56926,uncommitted
spread_trial,5_1_grt_first,-185.7,,-16.3,36,,,56926,uncommitted
spread_rc_trial,3_place,28.6,0.0,-0.4,,,104612.5,52330,uncommitted
top_route,3_place,35.7,0.0,-6.7,,,104676.0,52572,cc4989f
top_route,4_cts,-12.8,-12.8,-12.4,,,105450.0,60648,cc4989f
top_route,5_1_grt_first,-95.6,-759.8,-39.8,0,,105450.0,60648,cc4989f
top_route,5_1_grt,-69.2,-841.0,-31.0,0,,105745.6,62311,cc4989f
top_route,5_2_route,,,,,0,,,cc4989f
top_route,5_3_eco_before,-142.8,-4470.8,-23.5,,,,,cc4989f
top_route,5_3_eco_repaired,-75.3,-127.0,5.0,,,,,cc4989f
top_clamp,3_place,28.5,0.0,-6.7,,,104723.9,53060,uncommitted
top_clamp,4_cts,7.4,0.0,-8.8,,,105464.0,60903,uncommitted
top_clamp,5_1_grt_first,-77.9,-2020.1,-42.9,0,,105464.0,60903,uncommitted
top_clamp,5_1_grt,-63.5,-1784.6,-21.9,,,105763.8,62712,uncommitted
top_route,6_final,-58.1,-3218.2,-35.1,,0,155892.2,277150,cc4989f
top_route,signoff,-72.7,,-4.2,,,,,cc4989f
top_clamp_buffers,3_place,11.5,0.0,-6.6,,,105153.8,53738,4b8bfac
top_clamp_buffers,4_cts,-1.8,-3.4,-13.7,,,105776.9,59642,4b8bfac
top_clamp_buffers,5_1_grt_first,-78.6,-1417.4,-45.4,0,,105776.9,59642,4b8bfac
top_clamp_buffers,5_1_grt_second,-105.4,-1350.5,-19.9,75,,105902.2,60473,4b8bfac
top_clamp_buffers,5_1_grt,-111.3,-1576.5,-37.1,,,106058.0,61233,4b8bfac
top_clamp_buffers,5_2_route,,,,,0,,,4b8bfac
top_clamp_buffers,5_3_eco_before,-165.4,-8448.9,-44.0,,,,70839,4b8bfac
top_clamp_buffers,5_3_eco_repaired,-83.3,-149.1,-6.5,,,,74224,4b8bfac
top_clamp_buffers,5_3_eco_repaired,-83.3,-149.1,-6.5,,,,74224,ee0df48
top_clamp_buffers,6_final,-660.8,-58574.3,-36.3,,0,155892.2,278610,2d07c97
top_clamp_buffers,6_final,-136.5,-7850.5,-34.8,,0,155892.2,278610,54a4c27
top_entry_moves,3_place,32.5,0.0,-6.6,,,105246.3,54169,0d0fb81
top_entry_moves,4_cts,39.5,0.0,-14.4,,,105730.3,57650,0d0fb81
top_entry_moves,5_1_grt_first,-53.1,-73.0,-27.2,0,,105730.3,57650,0d0fb81
top_entry_moves,5_1_grt_second,-22.5,-68.8,-16.1,0,,105850.9,58333,0d0fb81
top_entry_moves,5_1_grt,-22.5,-63.6,-17.1,,,105997.6,59199,0d0fb81
top_entry_moves,5_2_route,,,,,0,,,0d0fb81
top_entry_moves,5_3_eco_before,-42.0,-454.2,-13.7,,,,68805,0097474
top_entry_moves,5_3_eco_repaired,10.4,0.0,12.0,,,,70497,b9f9373
top_entry_moves,6_final,-85.0,-1393.6,-45.0,,0,155892.2,273741,7ede990
top_entry_moves,signoff,-85.0,,-29.2,,,,,7ede990
top_clock_eco,5_3_eco_repaired,3.7,0.0,12.1,,,,70799,f022610
top_clock_eco,6_final,-74.3,-1825.1,-12.2,,0,155892.2,274116,f022610
top_clock_eco,signoff,-74.3,,-12.2,,,,,f022610
top_vt,5_4_vt,-9.9,-21.6,-4.0,,,,274116,05c0ee8
top_vt,6_final,-16.0,-51.1,-2.0,,0,155892.2,274116,05c0ee8
top_vt,signoff,-11.6,,-2.8,,,,,05c0ee8
top_vt_skew,5_4_vt,-7.5,-15.6,-1.2,,,,274116,fe85401
top_vt_skew,6_final,-7.5,-16.0,-1.5,,0,155892.2,274116,fe85401
top_vt_skew,signoff,-7.5,,-0.6,,,,,fe85401
top_vt_range,5_4_vt,0.5,0.0,-1.8,,,,274116,6b9f767
top_vt_range,6_final,-12.4,-77.6,-10.6,,0,155892.2,274116,6b9f767
top_vt_range,signoff,1.1,,-1.9,,,,,6b9f767
top_nets,5_5_vt,0.4,0.0,3.1,,,,274419,275c58d
top_nets,6_final,-13.3,-90.0,-10.0,,0,155892.2,274419,275c58d
top_nets,signoff,1.0,,2.3,,,,,275c58d
bank_start_order,3_place,1.9,0.0,-2.7,,,6794.4,24631,a4b9825
bank_start_order,4_cts,-10.0,-169.0,4.9,,,7011.4,26222,a4b9825
bank_start_order,5_1_grt,-5.1,-64.7,-5.7,0,,7043.7,26467,a4b9825
bank_start_order,5_3_eco,10.1,0.0,3.5,,0,,27637,a4b9825
bank_start_order,6_final,1.1,0.0,-2.5,,0,11095.3,63301,a4b9825
top_start_order,1_synth,,,,,,,30634,f327d36
top_start_order,3_place,33.7,0.0,-3.0,,,105300.2,53983,f327d36
top_start_order,4_cts,59.5,0.0,-0.9,,,105711.9,57138,f327d36
top_start_order,5_1_grt,-56.5,-90.0,-9.3,0,,106044.1,59099,f327d36
top_start_order,5_2_route,,,,,1,,,f327d36
top_start_order,5_3_eco_before,-102.5,-477.4,-19.6,,,,68705,f327d36
top_start_order,5_3_eco_repaired,10.7,0.0,12.0,,,,70599,f327d36
top_start_order,5_3_eco,-72.1,-1875.8,-6.8,,0,106215.1,60993,f327d36
top_start_order,5_5_vt,-11.8,-19.6,-4.7,,,,274384,f327d36
top_start_order,6_final,3.0,0.0,-15.5,,0,155892.2,274384,f327d36
top_start_order,signoff,-11.0,,-4.0,,,,,f327d36
top_close,5_5_vt,-8.6,-8.6,-4.6,,,,274384,496f230
top_close,5_6_close,5.0,0.0,5.3,,0,,274523,496f230
top_close,6_final,5.0,0.0,5.3,,0,155892.2,274523,496f230
top_close,signoff,5.8,,5.5,,,,,496f230
bank_rule_spacing,3_place,1.9,0.0,-2.7,,,6794.4,24631,f4c73bd
bank_rule_spacing,4_cts,-10.0,-169.0,4.9,,,7011.4,26222,f4c73bd
bank_rule_spacing,5_1_grt,-5.1,-64.7,-5.7,0,,7043.7,26467,f4c73bd
bank_rule_spacing,6_final,5.2,0.0,2.6,,0,11095.3,63301,f4c73bd
bank_rule_spacing,signoff,5.3,,2.7,,,,,f4c73bd
top_rule_spacing,1_synth,,,,,,,30634,f4c73bd
top_rule_spacing,3_place,33.7,0.0,-3.0,,,105300.2,53983,f4c73bd
top_rule_spacing,4_cts,59.5,0.0,-0.9,,,105711.9,57138,f4c73bd
top_rule_spacing,5_1_grt,-56.5,-90.0,-9.3,0,,106044.1,59099,f4c73bd
top_rule_spacing,5_2_route,,,,,1,,,f4c73bd
