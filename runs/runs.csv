run,date,commit,stage,wns_ns,tns_ns,hold_ns,overflow,drc,cells,area_um2,note
sizing_n1,2026-12-25,,synthesis,+0.15 (estimate),,,,,108082,5223170,ENGINES=1 chosen
sizing_n2,2026-12-25,,synthesis,+0.02 (estimate),,,,,133509,5620689,
