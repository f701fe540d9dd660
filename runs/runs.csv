run,stage,wns_ps,tns_ps,hold_ps,overflow,drc,area_um2,cells
slice_place_no_repair,place,-75.4,-1335.2,15.3,,,6532,44244
slice_place_repair,place,6.9,0.0,16.1,,,6567,43917
slice_core_136,place,-11.1,-192.4,16.0,,,6644,46021
slice_flop_vt,place,-115.3,-8195.4,16.9,,,6541,44287
slice_scan_enable,place,25.7,0.0,14.8,,,6162,41556
slice_core_134,place,40.9,0.0,15.3,,,5991,39793
slice_ci_flow,place,44.6,0.0,14.6,,,5904,37923
slice_cts_trial,cts,32.9,0.0,25.6,,,6262,41368
slice_place_rtl_fix,place,46.0,0.0,-8.4,,,5871,37618
slice_cts_rvt_tree,cts,5.3,0.0,10.0,,,6391,42999
slice_cts_slvt_tree,cts,13.9,0.0,10.0,,,6216,40980
slice_route,route,15.8,0.0,9.4,0,0,6379,42403
slice_final,final,15.8,0.0,9.4,0,0,6379,42403
slice_signoff_first,signoff,16.6,0.0,9.0,0,0,6379,42403
top_place_slice_placed,place,-178.4,-1556.2,23.4,,,3882,26496
top_place_slice_final,place,-153.9,-5863.2,9.2,,,3955,27077
top_cts_rvt_tree,cts,-117.7,,-16.5,,,,
top_cts_slvt_tree,cts,-124.1,-1191.4,12.4,,,3924,27338
top_scan_place_stitch,cts,-120.1,-798.8,5.4,,,4777,31346
top_scan_wires_m6m7,cts,10.7,0.0,10.4,,,4601,29202
top_route_column_congestion,route,,,,139339,,4548,28885
top_route_region_congestion,route,,,,9059,,4666,29664
top_route_stock_repair,route,29.9,0.0,10.8,0,0,4983,34178
top_route_grt_hold,route,-12.2,-17.7,11.5,0,0,4888,32351
top_route_west_scan_ports,route,-9.4,-9.4,9.6,0,0,4596,28935
top_route_east_scan_ports,route,15.9,0.0,8.7,0,0,4611,28786
top_final_east_scan_ports,final,15.9,0.0,8.7,0,0,4611,28786
slice_signoff_review,final,30.7,0.0,8.4,0,0,6352,42072
top_signoff_review,final,12.3,0.0,3.6,0,0,4606,28587
eco_slice_revision2,final,20.0,0.0,10.0,,,6527,44893
eco_top_revision2,final,14.6,0.0,3.2,,,4734,29971
eco_slice_final_base,final,29.6,0.0,12.5,,,6595,
eco_top_final_base,final,26.9,0.0,-1.7,,,4601,
release_base,final,41.4,0.0,2.7,0,0,4632,28707
slice_release_base,final,16.6,0.0,14.4,0,0,6639,46024
release_1_0_slice,final,16.6,0.0,14.4,0,0,6639,46024
release_1_0_top,final,41.4,0.0,2.7,0,0,4632,28707
release_1_0_eco_slice,final,16.0,0.0,12.7,0,0,6652,46112
release_1_0_eco_top,final,40.6,0.0,2.6,0,0,4633,28712
release_1_1_record_slice,final,16.4,0.0,10.0,0,0,6658,45948
release_1_1_record_top,final,29.6,0.0,6.1,0,0,4562,28331
release_1_1_record_eco_slice,final,15.8,0.0,11.1,0,0,6672,46041
release_1_1_record_eco_top,final,30.2,0.0,6.1,0,0,4563,28333
release_1_1_slice,final,16.4,0.0,10.0,0,0,6658,45948
release_1_1_top,final,29.6,0.0,6.1,0,0,4562,28331
release_1_1_eco_slice,final,15.8,0.0,11.1,0,0,6672,46041
release_1_1_eco_top,final,30.2,0.0,6.1,0,0,4563,28333
flush_mends_record_slice,final,18.1,0.0,12.9,0,0,,46722
flush_mends_record_top,final,14.0,0.0,5.4,0,0,,28507
flush_mends_record_eco_slice,final,17.4,0.0,12.7,0,0,,46809
flush_mends_record_eco_top,final,13.3,0.0,5.2,0,0,,28507
