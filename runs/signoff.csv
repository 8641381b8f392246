name,figure,value
ofe-a,bench_frame_cycles,364959
ofe-a,cell_area_um2,1.66958e+06
ofe-a,core_area_um2,6.56426e+06
ofe-a,die_area_um2,6.74819e+06
ofe-a,excepted_endpoints,4454
ofe-a,exceptions,8
ofe-a,hold_slack_ns,0.064073
ofe-a,max_delays_ns,10
ofe-a,period_ns,10
ofe-a,power_mw,466.067
ofe-a,setup_slack_ns,-0.137975
ofe-a,synth_cells,122783
ofe-a,timed_endpoints,111607
ofe-a,wire_length_um,8.8053e+06
ofe-b,bench_frame_cycles,364959
ofe-b,cell_area_um2,1.66598e+06
ofe-b,core_area_um2,6.36517e+06
ofe-b,die_area_um2,6.54574e+06
ofe-b,excepted_endpoints,4454
ofe-b,exceptions,8
ofe-b,hold_slack_ns,0.07209
ofe-b,max_delays_ns,10
ofe-b,period_ns,10
ofe-b,power_mw,459.176
ofe-b,setup_slack_ns,-0.940354
ofe-b,synth_cells,122783
ofe-b,timed_endpoints,111603
ofe-b,wire_length_um,8.56925e+06
