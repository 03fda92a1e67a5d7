run,level,stage reached,WNS ps,TNS ps,hold WNS ps,overflow,DRC count,cell area um2,cells,commit or note
p1,kwle_engine,4_place,0.0 (worst +42.4),0.0,,0.098 (placement),,3982.5,23899,first full RTL; engine_place.rst
p1,kwle_top,4_place (scratch build),-29.5,-102.2,,,,,52437,engines as hardened blocks from placed views; top cells 43390 synthesized
e1,kwle_engine,5_cts,-0.3,-0.3,9.9,,,4373.0,28415,macro clock pins on leaf nets; 4003 hold buffers; engine_cts_macro_clock.rst
e2,kwle_engine,5_cts,17.5,0.0,9.3,,,4276.1,27203,one buffer per macro clock; 3014 hold buffers; engine_cts_macro_clock.rst
e3,kwle_engine,6_route,7.4,0.0,10.0,0,439,4378.9,28294,floorplan as accepted; markers at two register files; engine_route_regfile_pins.rst
e4,kwle_engine,6_route,8.7,0.0,10.0,0,3826,4389.6,28330,M4 obstructions at register-file edges; dropped
e5,kwle_engine,6_route,7.4,0.0,10.0,0,424,4378.9,28294,detailed_route -spread_off_track; dropped
e6,kwle_engine,6_route,7.4,0.0,10.0,0,439,4378.9,28294,via in pin on M5-M6 only; dropped
e7,kwle_engine,6_route,18.2,0.0,10.0,0,77,4475.6,29385,register-file channel 6 um; dropped
e8,kwle_engine,6_route,,,,0,693,,,pin centres on M5 tracks; dropped
e9,kwle_engine,7_final,25.4,0.0,9.4,0,0,4443.6,29140,pin centres midway between M5 tracks; kept
e10,kwle_engine,gds+views,17.3,0.0,6.6,0,0,4422.4,29025,make engine with port buffers; final extracted figures; engine_final.rst
s1,kwle_engine,signoff,28.3,0.0,6.2,0,0,4422.4,29025,whole sign-off of e10: FAIL on bench build / equiv / rtl / power / ir / record; all layout and timing checks pass; engine_signoff.rst
