run,commit,stage,wns_ps,tns_ps,hold_ps,overflow,drc,cells,area_um2,notes
synth-001,ddce913,synthesis,-709,-1092325,,,,59202,20763.9,"LANES 4; 9586 flops; SLVT 3.3%; hold not timed; merge row search and lambda product miss the clock"
