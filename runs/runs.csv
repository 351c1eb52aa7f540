level,run,stage,wns_ps,tns_ps,hold_ps,overflow,drc,cell_area_um2,utilization_pct,cells,record
srx_port,first_place,detail_place,-41.5,-559.1,-4.9,not routed,not routed,6305,51.4,48507,srx_port_first_place.rst
srx_port,cts_1,clock_tree,0.7,0.0,14.9,not routed,not routed,6423,52.5,48772,srx_port_cts_1.rst
srx_port,cts_1,global_route,-84.9,-3687.5,9.5,0,not routed,6423,52.5,48772,srx_port_cts_1.rst
srx_port,cts_1b,clock_tree,5.5,0.0,15.0,not routed,not routed,6349,52.3,48135,srx_port_cts_1.rst
srx_port,cts_1b,global_route,-55.0,-1839.2,11.7,0,not routed,6349,52.3,48135,srx_port_cts_1.rst
srx_port,place_2,detail_place,-2.0,-11.1,-3.0,not routed,not routed,6133,50.7,48182,srx_port_place_2.rst
srx_port,cts_2,clock_tree,1.8,0.0,15.0,not routed,not routed,,52.0,47626,srx_port_cts_2.rst
srx_port,cts_2,global_route,-56.0,-2305.4,13.9,0,not routed,,52.0,47626,srx_port_cts_2.rst
srx_port,route_1,final,-46.1,-1118.8,10.8,0,0,,52.0,,srx_port_route_1.rst
srx_port,scan_1,detail_place,24.4,0.0,0.9,not routed,not routed,6775,55.2,47376,srx_port_scan_1.rst
tislit_srx,first_place,detail_place,-260.2,-528.0,-30.5,not routed,not routed,,68.0,,tislit_srx_first_place.rst
tislit_srx,cts_1,clock_tree,-479.3,-15957.2,-250.8,not routed,not routed,,69.0,,tislit_srx_cts_1.rst
tislit_srx,cts_1,global_route,-440.0,-25484.9,-270.1,0,not routed,,69.0,,tislit_srx_cts_1.rst
tislit_srx,place_2,detail_place,-6.9,-12.1,-29.5,not routed,not routed,67775,68.0,,tislit_srx_place_2.rst
tislit_srx,place_2,clock_tree,-207.6,-16273.0,-113.8,not routed,not routed,68309,69.0,,tislit_srx_place_2.rst
tislit_srx,place_2,global_route,-245.7,-46154.8,-262.0,0,not routed,68309,69.0,,tislit_srx_place_2.rst
srx_port,route_2,detail_place,1.8,0.0,11.8,not routed,not routed,7849,55.0,,srx_port_route_2.rst
srx_port,route_2,clock_tree,8.2,0.0,14.7,not routed,not routed,8191,58.0,,srx_port_route_2.rst
srx_port,route_2,global_route,1.3,0.0,15.0,0,not routed,8215,58.0,,srx_port_route_2.rst
srx_port,route_2,final,19.2,0.0,-42.7,0,0,7102,57.7,51366,srx_port_route_2.rst
tislit_srx,place_2b,clock_tree,-227.4,-14482.1,-5.4,not routed,not routed,68368,69.0,,tislit_srx_place_2.rst
tislit_srx,place_2b,global_route,-216.1,-44190.1,-219.8,0,not routed,,69.0,,tislit_srx_place_2.rst
srx_port,names_1,synthesis,,,,not routed,not routed,7149,,50616,srx_port_names_1.rst
srx_port,route_3,global_route,1.4,0.0,7.4,0,not routed,,,,srx_port_route_3.rst
srx_port,route_3,final,10.8,0.0,10.1,0,0,7155,58.0,51740,srx_port_route_3.rst
tislit_srx,place_3,global_route,-28.2,,-118.9,0,not routed,69956,70.0,,tislit_srx_place_3.rst
srx_port,route_4,final,14.3,0.0,9.0,0,0,7094,57.7,51617,route_4_and_top_route_1.rst
tislit_srx,route_1,final,-238.7,,-26.0,0,0,68594,69.0,,route_4_and_top_route_1.rst
tislit_srx,route_2,final,-45.5,,-1.3,0,0,69840,70.0,,tislit_srx_route_2.rst
srx_port,route_5,final,16.9,0.0,11.3,0,0,7096,57.8,51666,srx_port_route_5.rst
tislit_srx,route_3,final,-49.8,,-24.2,0,0,,70.0,,tislit_srx_route_3.rst
srx_port,release_rehearsal,final,16.9,0.0,11.3,0,0,7096,57.8,51666,release_rehearsal.rst
srx_port,release_run_9a8f1d9,final,16.9,0.0,11.3,0,0,7096,57.8,51666,release_run_9a8f1d9.rst
tislit_srx,route_4,final,0.0,,3.1,0,0,8151,,51878,tislit_srx_route_4.rst
tislit_srx,gr_slew,global_route,-231.8,-3698.8,-185.3,0,not routed,,70.0,60579,tislit_srx_gr_slew.rst
srx_port,release_1_0,final,16.9,0.0,11.3,0,0,7096,57.8,51666,release_1_0.rst
tislit_srx,release_1_0,final,-26.9,-233.8,-0.5,0,0,8161,69.5,52712,release_1_0.rst
tislit_srx,route_5,final,0.0,0.0,-2.0,0,0,8347,69.6,54230,tislit_srx_route_5.rst
tislit_srx,route_6,final,0.0,0.0,-19.1,0,0,8350,69.6,54245,tislit_srx_route_6.rst
srx_port,cts_3,clock_tree,32.6,0.0,12.4,not routed,not routed,8144,57.0,51267,srx_port_cts_3.rst
tislit_srx,route_7,final,0.0,0.0,5.1,0,0,8354,69.6,54333,tislit_srx_route_7.rst
srx_port,route_6,final,-26.6,-26.6,11.2,0,0,7100,57.8,51726,srx_port_route_6.rst
srx_port,route_6_eco,final,12.3,0.0,11.2,0,0,7100,57.8,51726,srx_port_route_6.rst
srx_port,route_6_rebuilt,final,12.3,0.0,11.2,0,0,7100,57.8,51726,srx_port_route_6.rst
tislit_srx,route_8,final,0.0,0.0,4.4,0,1,8353,69.6,54292,tislit_srx_route_8.rst
srx_port,route_7,final,27.6,0.0,-7.8,0,0,7227,58.0,52389,srx_port_route_7.rst
srx_port,route_7_eco,final,27.6,0.0,0.02,0,0,7227,58.0,52389,srx_port_route_7.rst
tislit_srx,route_9,final,0.0,0.0,-0.1,0,4,8428,70,54643,tislit_srx_route_9.rst
srx_port,route_8,final,36.6,0.0,6.8,0,0,7249,58.3,52502,srx_port_route_8.rst
tislit_srx,route_10,final,0.0,0.0,1.0,0,0,8944,70.2,61744,tislit_srx_route_10.rst
srx_port,route_9,final,27.9,0.0,12.5,0,0,7289,58.5,52814,srx_port_route_9.rst
srx_port,route_9_eco,final,27.7,0.0,12.5,0,0,7289,58.5,52815,srx_port_route_9.rst
tislit_srx,route_11,global_route,-255.7,-5030.0,-154.1,0,not routed,,,,tislit_srx_route_11.rst
srx_port,route_9_rebuild,final,27.7,0.0,12.5,0,0,7289,58.5,52815,srx_port_route_9.rst
tislit_srx,route_12,global_route,-257.0,-5054.5,-154.9,0,not routed,,,,tislit_srx_route_12.rst
tislit_srx,route_12,final,0.0,0.0,5.3,0,0,9034,70,62490,tislit_srx_route_12.rst
