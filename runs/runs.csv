run,stage,wns_ns,tns_ns,hold_ns,overflow,drc,cell_area_um2
place-01,detailed placement,,,,,,
place-02,detailed placement,1.292,0.000,-0.549,1,,601487
place-03,detailed placement,1.330,0.000,-0.536,0,,601512
place-04,detailed placement,1.503,0.000,-0.515,2,,600908
place-05,detailed placement,1.135,0.000,-0.670,2,,612177
