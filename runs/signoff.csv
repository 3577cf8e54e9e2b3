name,figure,value
jihlava_nfc,bench_throughput_mbps,7174
jihlava_nfc,cell_area_um2,10273.4
jihlava_nfc,core_area_um2,40278
jihlava_nfc,die_area_um2,42136.5
jihlava_nfc,excepted_endpoints,24
jihlava_nfc,exceptions,8
jihlava_nfc,hold_slack_ns,0.004269
jihlava_nfc,max_delays_ns,1
jihlava_nfc,period_ns,1
jihlava_nfc,power_mw,86.9679
jihlava_nfc,setup_slack_ns,0.036741
jihlava_nfc,synth_cells,70025
jihlava_nfc,timed_endpoints,51015
jihlava_nfc,wire_length_um,613367
