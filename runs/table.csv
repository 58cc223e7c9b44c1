run,date,commit,level,stage reached,WNS ps,TNS ps,hold WNS ps,overflow,DRC count,cell area um2,cells
tile_synth_1,2026-12-20,uncommitted,dfc_tile,synth,,,,,,1295.9,10438
core_synth_1,2026-12-20,uncommitted,dfc_core,synth,,,,,,6803.6,41524
