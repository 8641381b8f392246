name,figure,value
ofe-a,bench_frame_cycles,364959
ofe-a,cell_area_um2,1.68376e+06
ofe-a,core_area_um2,6.58244e+06
ofe-a,die_area_um2,6.76676e+06
ofe-a,excepted_endpoints,4456
ofe-a,exceptions,8
ofe-a,hold_slack_ns,0.135406
ofe-a,max_delays_ns,10
ofe-a,period_ns,10
ofe-a,power_mw,466.192
ofe-a,setup_slack_ns,-1.88034
ofe-a,synth_cells,122783
ofe-a,timed_endpoints,108653
ofe-a,wire_length_um,8.80052e+06
ofe-b,bench_frame_cycles,364959
ofe-b,cell_area_um2,1.68001e+06
ofe-b,core_area_um2,6.38335e+06
ofe-b,die_area_um2,6.56375e+06
ofe-b,excepted_endpoints,3564
ofe-b,exceptions,8
ofe-b,hold_slack_ns,0.095753
ofe-b,max_delays_ns,10
ofe-b,period_ns,10
ofe-b,power_mw,475.061
ofe-b,setup_slack_ns,-1.74282
ofe-b,synth_cells,125629
ofe-b,timed_endpoints,108626
ofe-b,wire_length_um,9.99622e+06
