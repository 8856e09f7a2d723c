name,figure,value
yacuiba_bicm-func,bench_cell_rate_permille,997
yacuiba_bicm-func,bench_cycles,14068
yacuiba_bicm-func,bench_mixed_rate_permille,725
yacuiba_bicm-func,bench_rate_qam16_permille,1000
yacuiba_bicm-func,bench_rate_qam256_permille,999
yacuiba_bicm-func,bench_rate_qam64_permille,1000
yacuiba_bicm-func,bench_rate_qpsk_permille,1000
yacuiba_bicm-func,bench_shift_end_ns,60614
yacuiba_bicm-func,bench_shift_start_ns,614
yacuiba_bicm-func,bench_steady_end_ns,93682
yacuiba_bicm-func,bench_steady_start_ns,28411
yacuiba_bicm-func,cell_area_um2,885915
yacuiba_bicm-func,core_area_um2,4.07034e+06
yacuiba_bicm-func,die_area_um2,4.16083e+06
yacuiba_bicm-func,excepted_endpoints,1998
yacuiba_bicm-func,exceptions,20
yacuiba_bicm-func,hold_slack_ns,-0.02528
yacuiba_bicm-func,max_delays_ns,7
yacuiba_bicm-func,period_ns,7.142
yacuiba_bicm-func,power_mw,91.7527
yacuiba_bicm-func,setup_slack_ns,-1.76561
yacuiba_bicm-func,synth_cells,41638
yacuiba_bicm-func,timed_endpoints,53698
yacuiba_bicm-func,wire_length_um,5.54538e+06
