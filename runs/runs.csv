run,commit,stage,setup_wns_ns,setup_tns_ns,hold_wns_ns,overflow,drc,cell_um2,record
synth-1,9c50da1,synthesis,,,,,,1081861,first_synthesis.rst
place-1,2afa4db,placement,0.51,0.0,,,,,first_placement.rst
route-7,8feb73f,route,0.385,0.0,0.084,3305,0,,first_route.rst
signoff-1,8feb73f,signoff,0.385,0.0,0.084,3305,39,1377500,signoff_1.rst
signoff-2,d24a18e,signoff,0.162,0.0,0.091,1883,0,1415450,signoff_2.rst
b2_4,74d8ee4,route,0.197,0.0,0.088,1237,0,,signoff_2.rst
