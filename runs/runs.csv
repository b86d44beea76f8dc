run,date,level,stage,wns_ps,tns_ps,hold_ps,overflow,drc,area_um2,cells,commit,notes
01_placement,2026-12-24,siu_lane,place,-5.7,-11.9,-8.7,,,6060,31782,6a1481a,SS ideal clocks; hold before the tree
01_placement,2026-12-24,siu_top,place,9.3,0,-4.2,,,54764,26507,6a1481a,SS ideal clocks on the placed partition views; after the setup pass at legalization
03_lane_routed,2026-12-24,siu_lane,route,-14.2,-58.4,5.7,0,0,6597,37797,5ed23b3,flow figures after detailed route; hold worst of SS +26.5 and FF +5.7; shift mode met; sign-off run not finished
