level,run,stage,wns_ps,tns_ps,hold_ps,overflow,drc,cell_area_um2,utilization_pct,cells,record
srx_port,first_place,detail_place,-41.5,-559.1,-4.9,not routed,not routed,6305,51.4,48507,srx_port_first_place.rst
