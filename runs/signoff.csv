name,figure,value
hornbill_bap,bench_first_beat_cycles,13
hornbill_bap,bench_port_throughput_72_pct,100
hornbill_bap,bench_port_throughput_72_pct_from_ns,2290.1
hornbill_bap,bench_port_throughput_72_pct_to_ns,3421.7
hornbill_bap,bench_port_throughput_pct,100
hornbill_bap,bench_port_throughput_pct_from_ns,2290.1
hornbill_bap,bench_port_throughput_pct_to_ns,4553.3
hornbill_bap,cell_area_um2,33441
hornbill_bap,core_area_um2,82301.6
hornbill_bap,die_area_um2,89796.9
hornbill_bap,excepted_endpoints,534
hornbill_bap,exceptions,16
hornbill_bap,hold_slack_ns,-0.05502
hornbill_bap,max_delays_ns,0.943
hornbill_bap,period_ns,0.943
hornbill_bap,power_mw,146.109
hornbill_bap,setup_slack_ns,-0.431674
hornbill_bap,synth_cells,207733
hornbill_bap,timed_endpoints,143469
hornbill_bap,wire_length_um,2.61467e+06
