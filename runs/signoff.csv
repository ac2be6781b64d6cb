name,figure,value
hosta_sst,bench_band_px_per_cycle,8
hosta_sst,bench_cycles,16126
hosta_sst,bench_union_interval,4.5
hosta_sst,cell_area_um2,709960
hosta_sst,core_area_um2,2.22871e+06
hosta_sst,die_area_um2,2.52446e+06
hosta_sst,excepted_endpoints,1686
hosta_sst,exceptions,16
hosta_sst,hold_slack_ns,0.033666
hosta_sst,max_delays_ns,8.333
hosta_sst,period_ns,8.333
hosta_sst,power_mw,31.1841
hosta_sst,setup_slack_ns,-2.38362
hosta_sst,synth_cells,33748
hosta_sst,timed_endpoints,23552
hosta_sst,wire_length_um,3.84013e+06
