run,commit,stage reached,wns_ps,tns_ps,hold_ps,overflow,drc,cell_area_um2,cells,note
synth-first,ad8f412,synthesis,+1,0,,,,,47757,first full netlist; SLVT on the crossbar-to-lane path
floorplan-pairs,8711ffe,global route,+25.6,0,,525 edges short,,,56831,two banks' pins in one 12 um channel; route failed
floorplan-single,8711ffe,global route,+25.6,0,,0 edges short,,,56831,one pin channel per edge bank; route completed
place-1,41c739c,placement,+26.3,0,,,,8372.8,55763,released placement; SS ideal clock
