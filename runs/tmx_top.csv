run,stage,wns_ps,tns_ps,hold_ps,overflow,drc,cell_area_um2,note
place_1a,placement,-46.4,-240.0,,,,,partition stand-in views; no wire split or timing repair
place_1b,placement,93.0,0.0,,,,835.2,partition stand-in views; wires split at 200 um and timing repair
