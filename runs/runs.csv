run,date,commit,stage,wns_ns,tns_ns,hold_ns,overflow,drc,cell_area_um2
1,2026-12-23,11fbab7,global placement,-0.162,-0.377,-0.620,0.0999,,977223
2,2026-12-23,11fbab7,global placement,-0.162,-0.377,-0.620,0.0999,,977223
