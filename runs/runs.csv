run,level,stage,wns_ns,tns_ns,hold_ns,overflow,drc,area_um2,record
top_slew_repair_only,hpe_top,detailed placement,-0.585,-706.3,not run,not kept,not run,not kept,top_place_setup_repair.rst
top_setup_repair,hpe_top,detailed placement,-0.026,-0.026,not run,not kept,not run,145185,top_place_setup_repair.rst
top_mesh_spacing,hpe_top,detailed placement,0.024,0.0,not run,0.089,not run,144835,top_place_setup_repair.rst
top_ten_chains,hpe_top,detailed placement,0.048,0.0,not run,0.099,not run,146152,top_place_setup_repair.rst
