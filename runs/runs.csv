# written by scripts/record_run.py (make record RUN=id) from build/flow; one row a run
run,date,commit,stage,wns_ps,tns_ps,hold_ps,overflow,drc,cell_area_um2,cells,synth_cells,synth_area_um2,record
r01,2026-12-25,748a8bb,detailed placement,32.3,0.0,37.5 (ideal clocks),0,not routed,3661.4,25903,19902,2936.7,runs/r01.rst
r02,2026-12-25,4bc980d,detailed placement,-2.6,-3.2,33.6 (ideal clocks),0,not routed,15683.2,111343,80322,12447.4,runs/r02.rst
r03,2026-12-25,904fb6c,detailed placement,-4.8,-5.0,33.9 (ideal clocks),0,not routed,15683.2,111343,80322,12447.4,runs/r03.rst
r04,2026-12-25,d2c04bf,detailed placement,20.4,0.0,8.4 (ideal clocks),0,not routed,16625.7,118475,84676,13150.5,
