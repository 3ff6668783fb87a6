run,commit,stage,wns_ns,tns_ns,hold_ns,overflow,drc,std_cell_area_um2,note
