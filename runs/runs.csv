run,commit,stage,setup_wns_ns,setup_tns_ns,hold_wns_ns,overflow,drc,cell_um2,record
synth-1,9c50da1,synthesis,,,,,,1081861,first_synthesis.rst
