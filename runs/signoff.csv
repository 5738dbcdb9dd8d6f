name,figure,value
capua_mc,bench_bist_cycles,2650
capua_mc,bench_block_crossings_peak,8
capua_mc,bench_block_crossings_per_beat,1.64
capua_mc,bench_block_cycles,4506
capua_mc,bench_block_first_slice_lookups,107
capua_mc,bench_block_lookups,558
capua_mc,bench_block_triangles_peak,14
capua_mc,bench_block_triangles_per_beat,3.28
capua_mc,bench_cycles,46055
capua_mc,bench_dense_block_crossings_peak,21
capua_mc,bench_dense_block_crossings_per_beat,3.28
capua_mc,bench_dense_block_cycles,8785
capua_mc,bench_dense_block_first_slice_lookups,111
capua_mc,bench_dense_block_lookups,1029
capua_mc,bench_dense_block_triangles_peak,33
capua_mc,bench_dense_block_triangles_per_beat,6.59
capua_mc,bench_face_block_crossings_peak,16
capua_mc,bench_face_block_crossings_per_beat,2.07
capua_mc,bench_face_block_cycles,16752
capua_mc,bench_face_block_first_slice_lookups,1120
capua_mc,bench_face_block_lookups,1623
capua_mc,bench_face_block_triangles_peak,40
capua_mc,bench_face_block_triangles_per_beat,4.7
capua_mc,bench_five_cycle_cubes,3434
capua_mc,bench_five_cycle_reply_stalls,0
capua_mc,bench_five_cycle_worst,3
capua_mc,bench_lookups_outstanding_peak,12
capua_mc,bench_stream_end_ns,287841
capua_mc,bench_table_loaded_ns,61823
capua_mc,cell_area_um2,4.37445e+06
capua_mc,core_area_um2,1.02599e+07
capua_mc,die_area_um2,1.03965e+07
capua_mc,die_aspect,1.24657
capua_mc,excepted_endpoints,784
capua_mc,exceptions,12
capua_mc,hold_slack_ns,0.071802
capua_mc,max_delays_ns,46.25
capua_mc,period_ns,6.25
capua_mc,power_mw,550.976
capua_mc,setup_slack_ns,0.520817
capua_mc,synth_cells,167284
capua_mc,timed_endpoints,180988
capua_mc,wire_length_um,1.98193e+07
capua_mc_170,bench_bist_cycles,2650
capua_mc_170,bench_block_crossings_peak,8
capua_mc_170,bench_block_crossings_per_beat,1.64
capua_mc_170,bench_block_cycles,4506
capua_mc_170,bench_block_first_slice_lookups,107
capua_mc_170,bench_block_lookups,558
capua_mc_170,bench_block_triangles_peak,14
capua_mc_170,bench_block_triangles_per_beat,3.28
capua_mc_170,bench_cycles,46055
capua_mc_170,bench_dense_block_crossings_peak,21
capua_mc_170,bench_dense_block_crossings_per_beat,3.28
capua_mc_170,bench_dense_block_cycles,8785
capua_mc_170,bench_dense_block_first_slice_lookups,111
capua_mc_170,bench_dense_block_lookups,1029
capua_mc_170,bench_dense_block_triangles_peak,33
capua_mc_170,bench_dense_block_triangles_per_beat,6.59
capua_mc_170,bench_face_block_crossings_peak,16
capua_mc_170,bench_face_block_crossings_per_beat,2.07
capua_mc_170,bench_face_block_cycles,16752
capua_mc_170,bench_face_block_first_slice_lookups,1120
capua_mc_170,bench_face_block_lookups,1623
capua_mc_170,bench_face_block_triangles_peak,40
capua_mc_170,bench_face_block_triangles_per_beat,4.7
capua_mc_170,bench_five_cycle_cubes,3434
capua_mc_170,bench_five_cycle_reply_stalls,0
capua_mc_170,bench_five_cycle_worst,3
capua_mc_170,bench_lookups_outstanding_peak,12
capua_mc_170,bench_stream_end_ns,287841
capua_mc_170,bench_table_loaded_ns,61823
capua_mc_170,cell_area_um2,4.37445e+06
capua_mc_170,core_area_um2,1.02599e+07
capua_mc_170,die_area_um2,1.03965e+07
capua_mc_170,die_aspect,1.24657
capua_mc_170,excepted_endpoints,784
capua_mc_170,exceptions,12
capua_mc_170,hold_slack_ns,0.071802
capua_mc_170,max_delays_ns,45.882
capua_mc_170,period_ns,5.882
capua_mc_170,power_mw,585.256
capua_mc_170,setup_slack_ns,0.152817
capua_mc_170,synth_cells,167284
capua_mc_170,timed_endpoints,180988
capua_mc_170,wire_length_um,1.98193e+07
