name,figure,value
garcinia_ntt,bench_cycles_per_block,64
garcinia_ntt,bench_lanes,4
garcinia_ntt,cell_area_um2,9322.71
garcinia_ntt,core_area_um2,29772.9
garcinia_ntt,die_area_um2,58273.5
garcinia_ntt,excepted_endpoints,0
garcinia_ntt,exceptions,1
garcinia_ntt,hold_slack_ns,0.006988
garcinia_ntt,lane_cycles_per_block,256
garcinia_ntt,period_ns,0.678
garcinia_ntt,power_mw,188.248
garcinia_ntt,setup_slack_ns,0.019108
garcinia_ntt,synth_cells,49575
garcinia_ntt,timed_endpoints,57068
garcinia_ntt,wire_length_um,1.37997e+06
garcinia_ntt_error_clear,bench_cycles_per_block,64
garcinia_ntt_error_clear,bench_lanes,4
garcinia_ntt_error_clear,cell_area_um2,9324.29
garcinia_ntt_error_clear,core_area_um2,29772.9
garcinia_ntt_error_clear,die_area_um2,58273.5
garcinia_ntt_error_clear,excepted_endpoints,0
garcinia_ntt_error_clear,exceptions,1
garcinia_ntt_error_clear,hold_slack_ns,0.006881
garcinia_ntt_error_clear,lane_cycles_per_block,256
garcinia_ntt_error_clear,period_ns,0.678
garcinia_ntt_error_clear,power_mw,187.229
garcinia_ntt_error_clear,setup_slack_ns,0.008851
garcinia_ntt_error_clear,synth_cells,48792
garcinia_ntt_error_clear,timed_endpoints,57068
garcinia_ntt_error_clear,wire_length_um,1.38023e+06
garcinia_ntt_fast,bench_cycles_per_block,64
garcinia_ntt_fast,bench_lanes,4
garcinia_ntt_fast,cell_area_um2,9987.72
garcinia_ntt_fast,core_area_um2,29772.9
garcinia_ntt_fast,die_area_um2,58273.5
garcinia_ntt_fast,excepted_endpoints,0
garcinia_ntt_fast,exceptions,1
garcinia_ntt_fast,hold_slack_ns,0.00687
garcinia_ntt_fast,lane_cycles_per_block,256
garcinia_ntt_fast,period_ns,0.625
garcinia_ntt_fast,power_mw,201.751
garcinia_ntt_fast,setup_slack_ns,0.000298
garcinia_ntt_fast,synth_cells,48987
garcinia_ntt_fast,timed_endpoints,61012
garcinia_ntt_fast,wire_length_um,1.40142e+06
garcinia_ntt_recovered,bench_cycles_per_block,64
garcinia_ntt_recovered,bench_lanes,4
garcinia_ntt_recovered,cell_area_um2,9322.71
garcinia_ntt_recovered,core_area_um2,29772.9
garcinia_ntt_recovered,die_area_um2,58273.5
garcinia_ntt_recovered,excepted_endpoints,0
garcinia_ntt_recovered,exceptions,1
garcinia_ntt_recovered,hold_slack_ns,0.006881
garcinia_ntt_recovered,lane_cycles_per_block,256
garcinia_ntt_recovered,period_ns,0.678
garcinia_ntt_recovered,power_mw,187.223
garcinia_ntt_recovered,setup_slack_ns,0.008918
garcinia_ntt_recovered,synth_cells,49575
garcinia_ntt_recovered,timed_endpoints,57068
garcinia_ntt_recovered,wire_length_um,1.37997e+06
garcinia_ntt_spares,bench_cycles_per_block,64
garcinia_ntt_spares,bench_lanes,4
garcinia_ntt_spares,cell_area_um2,9400.44
garcinia_ntt_spares,core_area_um2,29772.9
garcinia_ntt_spares,die_area_um2,58273.5
garcinia_ntt_spares,excepted_endpoints,0
garcinia_ntt_spares,exceptions,1
garcinia_ntt_spares,hold_slack_ns,0.006881
garcinia_ntt_spares,lane_cycles_per_block,256
garcinia_ntt_spares,period_ns,0.678
garcinia_ntt_spares,power_mw,187.241
garcinia_ntt_spares,setup_slack_ns,0.008737
garcinia_ntt_spares,synth_cells,48792
garcinia_ntt_spares,timed_endpoints,57068
garcinia_ntt_spares,wire_length_um,1.38089e+06
garcinia_ntt_to_fabric,bench_cycles_per_block,64
garcinia_ntt_to_fabric,bench_lanes,4
garcinia_ntt_to_fabric,cell_area_um2,9400.44
garcinia_ntt_to_fabric,core_area_um2,29772.9
garcinia_ntt_to_fabric,die_area_um2,58273.5
garcinia_ntt_to_fabric,excepted_endpoints,0
garcinia_ntt_to_fabric,exceptions,1
garcinia_ntt_to_fabric,hold_slack_ns,0.006881
garcinia_ntt_to_fabric,lane_cycles_per_block,256
garcinia_ntt_to_fabric,period_ns,0.678
garcinia_ntt_to_fabric,power_mw,187.241
garcinia_ntt_to_fabric,setup_slack_ns,0.008737
garcinia_ntt_to_fabric,synth_cells,49366
garcinia_ntt_to_fabric,timed_endpoints,57078
garcinia_ntt_to_fabric,wire_length_um,1.38104e+06
