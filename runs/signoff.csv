name,figure,value
jihlava_nfc,bench_throughput_mbps,7174
jihlava_nfc,cell_area_um2,10685.5
jihlava_nfc,core_area_um2,40278
jihlava_nfc,die_area_um2,42136.5
jihlava_nfc,excepted_endpoints,24
jihlava_nfc,exceptions,8
jihlava_nfc,hold_slack_ns,-0.00551
jihlava_nfc,max_delays_ns,1
jihlava_nfc,period_ns,1
jihlava_nfc,power_mw,84.1944
jihlava_nfc,setup_slack_ns,0.028314
jihlava_nfc,synth_cells,68315
jihlava_nfc,timed_endpoints,50343
jihlava_nfc,wire_length_um,602098
