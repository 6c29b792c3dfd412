# written by scripts/record_run.py (make record, or make record-final past routing, RUN=id) from build/flow; one row a run; r05 to r10, c14, d01 to d04 and e01 to e04 typed in from their stage reports; b0_r16 and c16 typed in from their final stage reports; the record column of g06 and d07 typed in; r19, b0_r19, g07, c05, c18, d08, e08 and e09 typed in from their final metrics files
run,date,commit,stage,wns_ps,tns_ps,hold_ps,overflow,drc,cell_area_um2,cells,synth_cells,synth_area_um2,record
r01,2026-12-25,748a8bb,detailed placement,32.3,0.0,37.5 (ideal clocks),0,not routed,3661.4,25903,19902,2936.7,runs/r01.rst
r02,2026-12-25,4bc980d,detailed placement,-2.6,-3.2,33.6 (ideal clocks),0,not routed,15683.2,111343,80322,12447.4,runs/r02.rst
r03,2026-12-25,904fb6c,detailed placement,-4.8,-5.0,33.9 (ideal clocks),0,not routed,15683.2,111343,80322,12447.4,runs/r03.rst
r04,2026-12-25,d2c04bf,detailed placement,20.4,0.0,8.4 (ideal clocks),0,not routed,16625.7,118475,84676,13150.5,
r05,2026-12-25,abc6477,detailed placement,-7.5,-9.5,12.1 (ideal clocks),0,not routed,15672.8,111246,81120,12447.0,runs/r05.rst
r06,2026-12-25,abc6477+flow,"final, extracted",25.6,0.0,9.9 (both corners),not kept,"1494, then 0 after the floorplan fixes",16087.8,114065,81120,12447.0,runs/r06.rst
r07,2026-12-25,7d684d4+flow,"final, extracted",15.0,0.0,9.4 (both corners),not kept,317,16135.6,113377,80967,12418.1,runs/r06.rst
r08,2026-12-25,895eb00,"final, extracted",30.3,0.0,9.0 (both corners),not kept,0,16151.2,115572,80967,12418.1,runs/r08.rst
r09,2026-12-25,895eb00+flow,"final, extracted",20.1,0.0,10.1 (both corners),not kept,0,16348.1,116165,80967,12418.1,runs/r09.rst
r10,2026-12-25,895eb00+flow,"final, extracted",18.8,0.0,8.4 (both corners),"6 on M3 and M6, against the adjusted capacity",0,16389.2,116097,80967,12418.1,runs/r09.rst
r12,2026-12-25,8c3d9ef,"final, extracted",30.4,0.0,8.8 (both corners),0,0,16418.2,116784,80967,12418.1,runs/r12.rst
r13,2026-12-25,9554775,"final, extracted",30.4,0.0,8.8 (both corners),0,0,16418.2,116784,80967,12418.1,runs/r13.rst
b0_r12,2026-12-25,257082a,"B0 final, extracted",30.4,0.0,"6.1 (both corners, 10 ps)",not kept,0,16425.2,116880,80967,12418.1,runs/b0_r12.rst
b0_r13,2026-12-25,e7a6769,"B0 final, extracted",30.4,0.0,"6.1 (both corners, 10 ps)",not kept,0,16425.2,116880,80967,12418.1,runs/b0_r13.rst
r14,2026-12-25,94e0b38,"final, extracted",32.6,0.0,8.4 (both corners),1,0,16245.4,115245,80579,12392.6,runs/r14.rst
b0_r14,2026-12-25,94e0b38,"B0 final, extracted",32.6,0.0,"6.4 (both corners, 10 ps)",not kept,0,16247.4,115272,80579,12392.6,runs/b0_r14.rst
release_1.0,2026-12-25,f44570b,"final, extracted",32.6,0.0,8.4 (both corners),1,0,16245.4,115245,80579,12392.6,runs/release_1.0.rst
release_1.0_b0,2026-12-25,f44570b,"B0 final, extracted",32.6,0.0,"6.4 (both corners, 10 ps)",not kept,0,16247.4,115272,80579,12392.6,runs/release_1.0.rst
g02,2026-12-25,569f7c7,"final, extracted",12.1,0.0,9.8 (both corners),0,0,17451.1,131998,80579,12392.6,runs/g02.rst
g03,2026-12-25,a8fa773,"ECO final, extracted",12.1,0.0,"9.8 (both corners, 10 ps)",not kept,0,17451.5,132002,80579,12392.6,runs/g03.rst
g04,2026-12-25,b535554,"ECO final, extracted",16.8,0.0,"10.0 (both corners, 10 ps)",not kept,0,17501.4,132417,80579,12392.6,runs/g04.rst
release_1.1,2026-12-25,411295d,"final, extracted",32.6,0.0,8.4 (both corners),1,0,16245.4,115245,80579,12392.6,runs/release_1.1.rst
release_1.1_b0,2026-12-25,411295d,"B0 final, extracted",32.6,0.0,"6.4 (both corners, 10 ps)",not kept,0,16247.4,115272,80579,12392.6,runs/release_1.1.rst
release_1.1_1ghz,2026-12-25,411295d,"ECO final, extracted",16.8,0.0,"10.0 (both corners, 10 ps)",not kept,0,17501.4,132417,80579,12392.6,runs/release_1.1.rst
c03,2026-12-26,1032012,"final, extracted",44.4,0.0,8.0 (both corners),0,0,16271.9,101246,74127,11901.5,runs/c03.rst
c14,2026-12-26,9ddf00c,"C1 final, extracted",44.4,0.0,8.0 (both corners),"not routed globally, held-layer routing",0,16273.0,101260,74127,11901.5,runs/c14.rst
d01,2026-12-26,cbb6302,"detailed route, before fill",+0.1 (global route),0.0,5.4 (FF at global route),0,119,15533.5,,74112,11900.2,runs/d01.rst
d02,2026-12-26,cbb6302,"final, extracted",16.2,0.0,6.5 (both corners),0,0,16097.5,,74112,11900.2,runs/d01.rst
d03,2026-12-26,cbb6302,"final, extracted",33.8,0.0,7.7 (both corners),0,0,16288.4,,74112,11900.2,runs/d01.rst
d04,2026-12-26,cbb6302,detailed placement,44.8,0.0,,,not routed,15454.2,,74112,11900.2,runs/d01.rst
d05,2026-12-26,2a60268,"final, extracted",23.6,0.0,8.3 (both corners),0,0,16285.3,101875,74112,11900.2,runs/d05.rst
e01,2026-12-26,(interim E0 RTL),detailed placement,42.4,0.0,27.6 (ideal clocks),0,not routed,16016.7,111870,73721,11702.0,runs/e01.rst
e02,2026-12-26,(interim E0 RTL),detailed placement,49.3,0.0,19.3 (ideal clocks),0,not routed,15373.0,93950,73721,11702.0,runs/e01.rst
e03,2026-12-26,4758f3c,"final, extracted",31.1,0.0,5.5 (both corners),,0,16079.4,99732,73273,11804.1,runs/e01.rst
e04,2026-12-26,f03dca8,"final, extracted",58.9,0.0,7.5 (both corners),,0,16087.4,99929,73273,11804.1,runs/e01.rst
e05,2026-12-26,2948079,"final, extracted",61.8,0.0,8.7 (both corners),1,0,16046.4,99613,73273,11804.1,runs/e05.rst
r16,2026-12-27,18a0989,"final, extracted",26.9,0.0,9.2 (both corners),0,0,16433.6,116764,81235,12464.2,runs/r16.rst
b0_r16,2026-12-27,5893ca6,"B0 final, extracted",26.9,0.0,"6.5 (both corners, 10 ps)",not kept,0,16440.7,116861,81235,12464.2,runs/b0_r16.rst
e07,2026-12-27,93ef6ce,"final, extracted",57.0,0.0,7.9 (both corners),2,0,16090.3,100630,73825,11857.5,runs/e07.rst
c16,2026-12-27,d1ad48e,"C1 final, extracted",26.6,0.0,8.4 (both corners),"not routed globally, held-layer routing",0,15779.8,96184,74531,11949.1,runs/c16.rst
g06,2026-12-27,56f737d,"final, extracted",11.6,0.0,9.1 (both corners),0,0,17517.7,132639,81235,12464.2,runs/g06.rst
d07,2026-12-27,56f737d,"final, extracted",14.2,0.0,6.1 (both corners),0,0,16653.2,116813,74278,11936.2,runs/d07.rst
r19,2026-12-27,0937131,"final, extracted",34.3,0.0,10.3 (both corners),not kept,0,16302.5,115362,81585,12481.8,runs/release_1.7.rst
b0_r19,2026-12-27,0937131,"B0 final, extracted",34.3,0.0,6.5 (both corners),not kept,0,16304.5,115390,81585,12481.8,runs/release_1.7.rst
g07,2026-12-27,0937131,"final, extracted",17.8,0.0,8.2 (both corners),not kept,0,17624.7,133642,81585,12481.8,runs/release_1.7.rst
c05,2026-12-27,0937131,"final, extracted",27.2,0.0,8.4 (both corners),not kept,0,16214.8,100919,74756,11972.3,runs/release_1.7.rst
c18,2026-12-27,0937131,"C1 final, extracted",27.2,0.0,8.4 (both corners),not kept,0,16214.8,100919,74756,11972.3,runs/c18.rst
d08,2026-12-27,0937131,"final, extracted",22.3,0.0,7.2 (both corners),not kept,0,16322.8,102220,74720,11971.7,runs/release_1.7.rst
e08,2026-12-27,0937131,"final, extracted",68.8,0.0,7.5 (both corners),not kept,0,16098.4,100370,73882,11869.4,runs/release_1.7.rst
e09,2026-12-28,b6e6fd0,"final, extracted",59.4,0.0,7.0 (both corners),not kept,0,16097.0,100303,73882,11869.4,runs/release_1.7.rst
