name,figure,value
srx_port,bench_decode_gbps,8.839
srx_port,bench_decode_syms_per_cycle,7.857
srx_port,bench_decode_width,8
srx_port,bench_deskew_pin_to_out_cycles_n1,610.7
srx_port,bench_deskew_pin_to_out_cycles_n2,346.2
srx_port,bench_deskew_pin_to_out_cycles_n4,219.4
srx_port,bench_deskew_pin_to_out_cycles_n8,151.5
srx_port,bench_steady_pin_to_out_cycles_n1,595.8
srx_port,bench_steady_pin_to_out_cycles_n2,332
srx_port,bench_steady_pin_to_out_cycles_n4,205.4
srx_port,bench_steady_pin_to_out_cycles_n8,137.2
srx_port,cell_area_um2,7288.98
srx_port,core_area_um2,14362.6
srx_port,decode_efficiency,0.982125
srx_port,die_area_um2,14965.4
srx_port,excepted_endpoints,566
srx_port,exceptions,10
srx_port,hold_slack_ns,0.012466
srx_port,max_delays_ns,0.889
srx_port,period_ns,0.88888
srx_port,power_mw,70.6438
srx_port,setup_slack_ns,0.027687
srx_port,synth_cells,51529
srx_port,timed_endpoints,29723
srx_port,wire_length_um,271308
tislit_srx,bench_delivered_pct,100
tislit_srx,cell_area_um2,9033.77
tislit_srx,core_area_um2,101564
tislit_srx,die_area_um2,104439
tislit_srx,excepted_endpoints,110
tislit_srx,exceptions,14
tislit_srx,hold_slack_ns,0.005338
tislit_srx,max_delays_ns,1.589
tislit_srx,period_ns,0.88888
tislit_srx,power_mw,391.169
tislit_srx,setup_slack_ns,0
tislit_srx,synth_cells,46178
tislit_srx,timed_endpoints,46386
tislit_srx,wire_length_um,567588
