run,id,stage,wns_ns,tns_ns,hold_ns,overflow,drc,area_um2,cells,notes
synthesis,synth-l2-trial,synthesis,-0.091,-39.9,0.008,,,35412,93464,LANES=2; OpenSTA on the netlist with ideal clocks and no wires; area includes 22015 um2 of macros
synthesis,synth-l1-trial,synthesis,-0.092,-25.4,0.008,,,31334,63338,LANES=1; OpenSTA on the netlist with ideal clocks and no wires; area includes 22015 um2 of macros
