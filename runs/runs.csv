run,stage,wns_ns,tns_ns,hold_ns,overflow,drc,area_um2,note
placement_first,detailed placement,-0.142,-4.489,n/a,0.096,n/a,14199,die 138.24 x 221.13 um; no timing repair at placement
placement_repair,detailed placement,0.050,0.000,n/a,0.096,n/a,14386,setup repair after legalization; first grid drops 13.1 and 16.8 mV
placement_grid,detailed placement,0.042,0.000,n/a,0.096,n/a,14355,M5 straps 0.024 um at 1.344 um; drops 6.1 and 6.9 mV
placement_outputs,detailed placement,0.060,0.000,n/a,0.097,n/a,14215,link output strips 5 um wide; drops 5.8 and 6.4 mV
placement_gates,detailed placement,0.053,0.000,n/a,0.097,n/a,14276,clock gate test enables on scan_en; drops 7.0 and 7.6 mV
placement_final,detailed placement,0.041,0.000,n/a,0.095,n/a,14318,kit's thin xp cells barred from repair; drops 7.0 and 7.7 mV
