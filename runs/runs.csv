run,record,stage,sq_entries,cells,wns_ps,tns_ps,hold,overflow,drc,cell_area_um2
stub 2,flow-bringup.rst,detailed placement,-,20497,-70.1,-70.1,not run,not run,not run,3296
first,place-first.rst,global placement,12,45682,-299.4,-35128,not run,5.3% of tiles (placer estimate),not run,6511
first,place-first.rst,detailed placement,12,45724,-252.3,-32134,not run,not run,not run,6525
second,place-first.rst,global placement,12,45682,-275.5,-32959,not run,5.3% of tiles (placer estimate),not run,6511
second,place-first.rst,detailed placement,12,45724,-231.3,-32071,not run,not run,not run,6522
sq14 trial,sq-entries.rst,detailed placement,14,49495,-166.5,-56647,not run,not run,not run,7072
place-timing,place-timing.rst,global placement,12,38224,-281.1,-506.4,not run,not run,not run,5881
place-timing,place-timing.rst,detailed placement,12,38297,-18.4,-43.9,not run,not run,not run,5898
place-outline,place-timing.rst,global placement,12,38374,-296.2,-510.4,not run,not run,not run,5894
place-outline,place-timing.rst,detailed placement,12,38446,-31.3,-31.3,not run,not run,not run,5912
sq16 trial,sq-entries.rst,detailed placement,16,44268,0.0,0.0,not run,not run,not run,6824
