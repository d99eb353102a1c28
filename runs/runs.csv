run,date,commit,stage,wns_ps,tns_ps,hold_ps,overflow,drc,area_um2,cells,note
synth_1,2026-12-21,a80bfaf,synth,0,,,,,13897,39977,BEAMS 16; slack by synthesis estimate with DFFHQN flip-flops; area includes memories; SLVT 2.3%
placed_1,2026-12-21,a80bfaf,place_repair,-25.7,-353.5,-5.6,,,15426,,SLVT barred from layout repair; placement wires; hold before clock tree
placed_2,2026-12-21,a80bfaf,place_repair,13.0,0.0,-3.0,0,,15300,50743,SLVT allowed in repair; placement wires (global-route wires -68.3 ps); SLVT 5.6%
placed_3,2026-12-21,1f216e0,place_repair,1.8,0.0,-5.4,0,,15340,51226,core one row inside the outline; placement wires (global-route wires -56.3 ps); SLVT 6.3%
placed_4,2026-12-21,1f216e0,place_repair,7.9,0.0,-5.3,0,,15358,,rows cut at blockages; placement wires (global-route wires -114.3 ps on the pass-through bus)
placed_5,2026-12-21,603fd9b,place_repair,20.1,0.0,-5.0,0,,15380,51477,second repair on global-route wires with 10 ps margin; figures on global-route wires; SLVT 9.0%
placed_6,2026-12-21,8c9af0c,place_repair,34.5,0.0,-2.9,0,,15313,50687,freed scan_en bounded at 1 ns in the layout; global-route wires; SLVT 7.9%
cts_1,2026-12-21,8c9af0c,cts,22.2,0.0,5.7,,,15534,52650,memory clock pins 86 to 93 ps before the register mean of 284 ps; 1607 hold buffers; placement wires; propagated clocks
