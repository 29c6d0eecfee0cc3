run,date,commit,stage reached,WNS ps,TNS ps,hold WNS ps,overflow,DRC count,cell area um2,utilization %,cells
synth-01,2026-12-20,uncommitted,synthesis (ANTENNAS=4),-29 (estimate),,,,,5408.8,,35606
synth-01-a3,2026-12-20,uncommitted,synthesis (ANTENNAS=3),-27 (estimate),,,,,5369.5,,35111
place-01,2026-12-20,uncommitted,detailed placement,37.5,0.0,-7.4 (ideal clocks),not reported,not routed,6516.0,54.9,36796
place-02,2026-12-20,uncommitted,detailed placement,17.2,0.0,-7.3 (ideal clocks),1 track on 1 edge,not routed,6537.7,54.9,not counted
place-03,2026-12-20,uncommitted,detailed placement,39.8,0.0,-7.3 (ideal clocks),1 track on 1 edge,not routed,6533.8,54.9,37320
place-04,2026-12-20,uncommitted,detailed placement,39.9,0.0,-7.3 (ideal clocks),1 track on 1 edge,not routed,6534.4,54.9,37326
