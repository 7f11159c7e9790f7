name,figure,value
fbc_slice,bench_cycles,4281
fbc_slice,bench_pixels_per_cycle,16
fbc_slice,bench_write_bits_per_cycle,256
fbc_slice,cell_area_um2,3681.32
fbc_slice,core_area_um2,11838.7
fbc_slice,die_area_um2,12318.6
fbc_slice,excepted_endpoints,0
fbc_slice,exceptions,4
fbc_slice,hold_slack_ns,0.012507
fbc_slice,period_ns,0.9
fbc_slice,power_mw,34.2109
fbc_slice,setup_slack_ns,0.053885
fbc_slice,synth_cells,21070
fbc_slice,timed_endpoints,18238
fbc_slice,wire_length_um,228724
mattagami_fbc,bench_cycles,4281
mattagami_fbc,bench_pixels_per_cycle,16
mattagami_fbc,bench_write_bits_per_cycle,256
mattagami_fbc,cell_area_um2,8859.57
mattagami_fbc,core_area_um2,83299.7
mattagami_fbc,die_area_um2,84551.6
mattagami_fbc,excepted_endpoints,385
mattagami_fbc,exceptions,19
mattagami_fbc,hold_slack_ns,0.006075
mattagami_fbc,max_delays_ns,0.9
mattagami_fbc,period_ns,0.9
mattagami_fbc,power_mw,188.998
mattagami_fbc,setup_slack_ns,0.096875
mattagami_fbc,synth_cells,41349
mattagami_fbc,timed_endpoints,55795
mattagami_fbc,wire_length_um,475411
mattagami_fbc_eco,bench_cycles,4281
mattagami_fbc_eco,bench_pixels_per_cycle,16
mattagami_fbc_eco,bench_write_bits_per_cycle,256
mattagami_fbc_eco,cell_area_um2,8900.89
mattagami_fbc_eco,core_area_um2,83375.7
mattagami_fbc_eco,die_area_um2,84628.2
mattagami_fbc_eco,excepted_endpoints,403
mattagami_fbc_eco,exceptions,20
mattagami_fbc_eco,hold_slack_ns,0.008126
mattagami_fbc_eco,max_delays_ns,0.9
mattagami_fbc_eco,period_ns,0.9
mattagami_fbc_eco,power_mw,189.165
mattagami_fbc_eco,setup_slack_ns,0.067771
mattagami_fbc_eco,synth_cells,41323
mattagami_fbc_eco,timed_endpoints,55777
mattagami_fbc_eco,wire_length_um,482310
