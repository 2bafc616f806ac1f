run,level,stage,wns_ps,tns_ps,hold_ps,overflow,drc,cells,area_um2,commit_note
P1,mcr_slice,global placement (ideal clock; SS),35.2,0.0,-7,,,32551,6675.9,first full-size synthesis and placement at commit fcf20a6; PKEY_ENTRIES 32
P1,mcr_top,global placement (ideal clock; SS),-106.7,-11096.2,,,,25423,3646.3,first placement of the top against the placed slice abstract at commit fcf20a6
