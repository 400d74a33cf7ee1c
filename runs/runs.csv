run,date,stage,wns_ns,tns_ns,hold_wns_ns,overflow,drc,cells,area_um2
002_first_layout,2026-12-24,global route (failed),-1.72,,0.05,156380,,131829,3979100
003_control_paths,2026-12-24,placement (scratch),-2.64,-987,,,,,
004_placement_density,2026-12-24,global route (failed),0.03,,0.15,149245,,127245,3976530
004_ci_place,2026-12-24,placement,-1.94,-536,,,,89664,
