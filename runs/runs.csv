run,commit,stage,wns_ns,tns_ns,hold_ns,overflow,drc,cell_area_um2,note
synth-l3,fe660fe,synthesis,,,,,,1770000,LEVELS=3: 105727 logic cells
synth-l2,fe660fe,synthesis,,,,,,1160000,LEVELS=2: 67752 logic cells
