name,figure,value
belel_urx,bench_bits_per_cycle,128
belel_urx,bench_cycles_per_packet,4
belel_urx,cell_area_um2,12048
belel_urx,core_area_um2,46317.7
belel_urx,die_area_um2,48198
belel_urx,excepted_endpoints,1216
belel_urx,exceptions,50
belel_urx,hold_slack_ns,0.006963
belel_urx,max_delays_ns,8
belel_urx,period_ns,1
belel_urx,power_mw,113.578
belel_urx,setup_slack_ns,0.069862
belel_urx,synth_cells,67279
belel_urx,timed_endpoints,95125
belel_urx,wire_length_um,627552
