run,commit,stage,wns_ns,tns_ns,hold_ns,overflow,drc,cell_area_um2,note
synth-l3,fe660fe,synthesis,,,,,,1770000,LEVELS=3: 105727 logic cells
synth-l2,fe660fe,synthesis,,,,,,1160000,LEVELS=2: 67752 logic cells
place-p1,none,global placement,1.622,0.000,,0.10,,922075,placeholder top before the RTL; ideal clocks
place-p2,none,detailed placement,1.612,0.000,-0.675,0.10,,1022119,placeholder top; repair and legalization fixed
place-1,17546f6,detailed placement,1.090,0.000,-0.671,0.099,,1565566,LEVELS=2; ideal clocks; utilization 61.5%
place-2,0ce641a,detailed placement,1.090,0.000,-0.671,0.099,,1566451,LEVELS=2; ideal clocks; core 4050 x 2861; utilization 55.9%
