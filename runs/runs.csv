run,commit,stage,n_lanes,instances,wns_ps,tns_ps,hold_ps,overflow,drc,core_area_um2,utilization_pct,record
