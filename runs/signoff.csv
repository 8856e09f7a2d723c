name,figure,value
yacuiba_bicm-func,bench_cell_rate_permille,999
yacuiba_bicm-func,bench_cycles,14154
yacuiba_bicm-func,bench_gap_blocks_taken,6
yacuiba_bicm-func,bench_mixed_rate_permille,999
yacuiba_bicm-func,bench_mixed_wait_max_clocks,0
yacuiba_bicm-func,bench_random_rate_permille,999
yacuiba_bicm-func,bench_rate_qam16_permille,1000
yacuiba_bicm-func,bench_rate_qam256_permille,999
yacuiba_bicm-func,bench_rate_qam64_permille,1000
yacuiba_bicm-func,bench_rate_qpsk_permille,1000
yacuiba_bicm-func,bench_shift_end_ns,60614
yacuiba_bicm-func,bench_shift_start_ns,614
yacuiba_bicm-func,bench_steady_end_ns,94296
yacuiba_bicm-func,bench_steady_start_ns,29182
yacuiba_bicm-func,bench_write_spread_channels_rate_permille,999
yacuiba_bicm-func,bench_write_spread_channels_wait_max_clocks,0
yacuiba_bicm-func,bench_write_spread_index_rate_permille,999
yacuiba_bicm-func,bench_write_spread_index_wait_max_clocks,0
yacuiba_bicm-func,cell_area_um2,1.09579e+06
yacuiba_bicm-func,core_area_um2,4.07034e+06
yacuiba_bicm-func,die_area_um2,4.16083e+06
yacuiba_bicm-func,excepted_endpoints,2824
yacuiba_bicm-func,exceptions,21
yacuiba_bicm-func,hold_slack_ns,0.068044
yacuiba_bicm-func,max_delays_ns,21
yacuiba_bicm-func,period_ns,7.142
yacuiba_bicm-func,power_mw,98.6404
yacuiba_bicm-func,setup_slack_ns,0.018087
yacuiba_bicm-func,synth_cells,44925
yacuiba_bicm-func,timed_endpoints,70795
yacuiba_bicm-func,wire_length_um,5.13412e+06
