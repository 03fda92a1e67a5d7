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
t1,kwle_top,6_route (global),,,,GRT-0116,,7944.4,51516,SRAMs beside the centre; 3476 nets over 3026 tracks; top_spine_routing.rst
t2,kwle_top,6_route (global),-404,,,23990,,,,t1 with adjustment 0.10; before repair
t3,kwle_top,6_route (global),-340,,,9520,,,,t1 with adjustment 0.0; before repair
t4,kwle_top,6_route (global),-359,,,78932,,,,engine abstract with occupied layers blocked
t5,kwle_top,6_route (global),-45,,,2032,,,,SRAM pairs at both spine ends; before repair
t6,kwle_top,6_route (global),-40,,,103,,,,t5 with adjustment 0.15; before repair
t8,kwle_top,6_route (global),-45.5,-1520.6,10.0,0,,9402.7,67820,stopped at the route gate: scan ports and far SRAM pair
t9,kwle_top,6_route (detailed),36.4,0.0,10.0,0,DRT-0073,9015.2,64575,both pairs at the west end; engines off the M5 grid
t10,kwle_top,6_route (detailed),-6.4,-6.4,10.0,0,6348,8967.4,64225,engines on 0.432 um grid; not converging; dropped
t11,kwle_top,6_route,28.4,0.0,9.1,0,0,9351.2,67866,pairs at both ends + east scan ports + engine grid; kept
e11,kwle_engine,6_route,23.6,0.0,10.1,0,3,,,new netlist (22001 cells) and macro grid in change; knot at u_stats.u_alpha pin edge
e12,kwle_engine,6_route,,,,0,1,,,two further detailed_route calls with other seeds
e13,kwle_engine,6_route,,,,0,3,,,the router's finishing pass after detailed_route; mended none
e14,kwle_engine,gds+views,40.3,0.0,7.1,0,0,4420.6,28958,marker nets routed again with a new seed; final extracted figures
ir1,kwle_engine,signoff ir,,,,,,,,e10 layout: static drop 1.37% VDD / 1.23% VSS at the colour-cache register file against 1.0%; engine_ir.rst
ir2,kwle_engine,6_route,,,,0,3,,,macro M5 straps at 1.35 um: 3 router markers at a register-file pin; dropped; engine_ir.rst
ir3,kwle_engine,6_route,,,,0,1,,,core M5 straps at 2.7 um instead: 1 router marker; dropped; engine_ir.rst
ir4,kwle_engine,gds,16.8,0.0,,0,0,,,"macro M5 straps at 2.7 um: drop 0.91%, kept; engine_ir.rst"
e15,kwle_engine,gds+views,16.8,0.0,9.0,0,0,4458.3,29497,last make engine (scan_mode free in the stages; no change for the engine); engine_final.rst
s2,kwle_engine,signoff,30.9,0.0,8.8,0,0,4458.3,29497,whole sign-off of e15: FAIL on record alone (27 passed); engine_signoff.rst
t12,kwle_top,gds,22.1,0.0,9.6,0,0,9263.9,66511,t11 in the flow with engine e14; top_spine_routing.rst
st1,kwle_top,signoff slack+electrical,-303.7,,9.4,,,,,shift-mode reset bound missed (2270 endpoints); top_signoff_timing.rst
t13,kwle_top,gds,42.5,0.0,9.0,0,0,9337.8,67689,scan_mode timed free in the stages; engine e15
st2,kwle_top,signoff slack+electrical,49.0,0.0,9.1,,,,,slack and electrical pass on t13; top_signoff_timing.rst
s3,kwle_engine,signoff,30.9,0.0,8.8,0,0,4458.3,29497,whole sign-off of e15 with --record: SIGNOFF PASS; engine_signoff_pass.rst
t14,kwle_top,6_route (global),-56.1,,,0,,9539.9,70216,10% scan budget (new netlist 43493 cells); scan west; corridors over the whole die; stopped at the route gate: west SRAM pair write data; top_corridors_scan_west.rst
t15,kwle_top,6_route (scratch),40.3,0.0,7.8,0,0,9348.4,67707,t14 floorplan with the netlist of t13: routed; corridors not the cause
t16,kwle_top,6_route (scratch),19.6,0.0,7.9,0,0,9367.3,69209,t14 with placement density 0.55; +7.3 ps at global route
t17,kwle_top,gds,37.8,0.0,9.1,0,0,9419.7,68905,t14 with placement density 0.75; M7 33.3% over each engine and the spine; 0 ports off their side; kept
st3,kwle_top,signoff slack+electrical,52.0,0.0,9.2,,,,,slack and electrical pass on t17; scan ports from the west +163.7 ps; top_corridors_scan_west.rst
st4,kwle_top,signoff,52.0,0.0,9.2,0,0,9419.7,68905,whole sign-off of t17: 25 passed; structure and crossings listed since; power and ir a tool fault; top_signoff.rst
st5,kwle_top,signoff,52.0,0.0,9.2,0,0,9419.7,68905,whole sign-off of t17 with --record: SIGNOFF OPEN (power and ir a tool fault); top_signoff.rst
xtD,kwle_top,6_route (global; trial on t17's tree),21.6,0.0,10.0,,,,,repair without the noise cures: 29 buffers against 15348; top_repair_crosstalk.rst
t18,kwle_top,gds,28.7,0.0,9.2,0,0,8114.5,54188,lead-in at START2; seven clk chains and one pclk; no noise cures; top_scan_chains.rst
T1,kwle_top,6_route (trial),,,,0,269,,,M8 and M9 2.0 um every 5.4 um: wide-metal spacing markers on M8 and M9; dropped; top_ir_mesh.rst
T2,kwle_top,gds (trial),27.0,0.0,9.1,0,0,8234.5,55135,M8 and M9 2.0 um every 6.0 um: own drop check 1.29% VDD and 1.32% VSS; top_ir_mesh.rst
e16,kwle_engine,gds,18.5,0.0,9.1,0,0,4367.2,28159,scan chains ordered by clock leaf after the tree: 3268 hold buffers against 4654; top_scan_chains.rst
s4,kwle_engine,signoff,29.4,0.0,8.6,0,0,4367.2,28159,whole sign-off of e16 without --record: 28 passed; record failed on the changed figures
t19,kwle_top,gds,28.8,0.0,10.3,0,0,8175.6,54562,t18 with the leaf order and the new M8/M9 mesh; kept; top_ir_mesh.rst
st6,kwle_top,signoff,36.7,0.0,9.5,0,0,8175.6,54562,whole sign-off of t19 without --record: 27 passed; ir (engine points 3.62%; cells 0.71%); levels and record on the unrecorded engine; top_ir_mesh.rst
s5,kwle_engine,signoff,29.4,0.0,8.6,0,0,4367.2,28159,make signoff from a clean checkout of b5b1cdc with --record: SIGNOFF PASS (28 passed); signoff_clean.rst
st7,kwle_top,signoff,36.7,0.0,9.5,0,0,8175.6,54562,make signoff from a clean checkout of b5b1cdc with --record: SIGNOFF OPEN (28 passed; ir open: tool; engine points 3.62%); signoff_clean.rst
se1,kwle_engine_eco,signoff,24.0,0.0,9.8,0,0,4367.3,28160,kit-update ECO of s5's layout (1 hold buffer added; 2 nets rerouted): SIGNOFF PASS (29 passed); signoff_clean.rst
ste1,kwle_top_eco,signoff,32.5,0.0,9.7,0,0,8175.6,54562,kit-update ECO of st7's layout (no change): SIGNOFF OPEN (27 passed; frozen and goals: tool; ir: tool); signoff_clean.rst
sr1,kwle_engine,signoff --release,29.4,0.0,8.6,0,0,4367.2,28159,release run on s5's build: SIGNOFF PASS (29 passed with record); signoff_clean.rst
str1,kwle_top,signoff --release,36.7,0.0,9.5,0,0,8175.6,54562,release run on st7's build: SIGNOFF FAIL (ir; a release takes no pending row); signoff_clean.rst
ser1,kwle_engine_eco,signoff --release,24.0,0.0,9.8,0,0,4367.3,28160,release run on se1's build: SIGNOFF PASS (30 passed with record); signoff_clean.rst
ster1,kwle_top_eco,signoff --release,32.5,0.0,9.7,0,0,8175.6,54562,"release run on ste1's build: SIGNOFF FAIL (frozen, ir, goals; a release takes no pending row); signoff_clean.rst"
s6,kwle_engine,signoff,29.4,0.0,8.6,0,0,4367.2,28159,make signoff from a clean checkout of 3359ac7 without --record: SIGNOFF PASS (29 passed; record equal to s5); signoff_clean.rst
st8,kwle_top,signoff,36.7,0.0,9.5,0,0,8175.6,54562,make signoff from a clean checkout of 3359ac7: SIGNOFF OPEN (29 passed; ir open: tool); DEF equal to st7's; signoff_clean.rst
se2,kwle_engine_eco,signoff,24.0,0.0,9.8,0,0,4367.3,28160,make signoff from a clean checkout of 3359ac7: SIGNOFF PASS (30 passed); signoff_clean.rst
ste2,kwle_top_eco,signoff,32.5,0.0,9.7,0,0,8175.6,54562,make signoff from a clean checkout of 3359ac7: SIGNOFF OPEN (28 passed; frozen and goals: tool; ir: tool); signoff_clean.rst
ib1,kwle_top,own drop check,,,,,,,,st7 layout fed from 10 um bumps on a 20 um chequerboard: 1.426% VDD / 1.309% VSS; pass; top_ir_bumps.rst
ib2,kwle_top,own drop check,,,,,,,,as ib1 at 25 um: 1.548% VDD / 1.414% VSS against 1.5%; top_ir_bumps.rst
ib3,kwle_top,own drop check,,,,,,,,as ib1 with 16 um bumps at 30 um: 1.521% VDD / 1.422% VSS; top_ir_bumps.rst
ib4,kwle_top,own drop check,,,,,,,,as ib1 at 30 um (make ir-top-bumps): 1.702% VDD / 1.597% VSS; open item top_ir_bumps; top_ir_bumps.rst
ib5,kwle_top,own drop check,,,,,,,,as ib1 at 45 um: 2.361% VDD / 2.365% VSS; top_ir_bumps.rst
ib6,kwle_top,own drop check,,,,,,,,as ib1 at 60 um: 3.735% VDD / 3.581% VSS (south-east engine in the corner); top_ir_bumps.rst
ib7,kwle_top,own drop check,,,,,,,,bad input (12 um bumps at a 10 um pitch): refused; top_ir_bumps.rst
tr1,kwle_top,7_final,21.4,0.0,4.2,,0,8259.7,55403,"scratch trial, placement density 0.60 for the whole top: drop 1.559% VDD / 1.593% VSS with the straps held, 1.838% / 1.882% at 30 um bumps; code builder gathered at (305, 162); not adopted; top_ir_bumps.rst"
s7,kwle_engine,signoff,29.4,0.0,8.6,0,0,4367.2,28159,make signoff from a clean checkout of 2dae59f without --record: SIGNOFF PASS (29 passed; record equal to s5); signoff_clean.rst
st9,kwle_top,signoff,36.7,0.0,9.5,0,0,8175.6,54562,make signoff from a clean checkout of 2dae59f: SIGNOFF OPEN (29 passed; ir open: tool); DEF equal to st7's; ir-top-bumps fails (1.702%); signoff_clean.rst
se3,kwle_engine_eco,signoff,24.0,0.0,9.8,0,0,4367.3,28160,make signoff from a clean checkout of 2dae59f: SIGNOFF PASS (30 passed); signoff_clean.rst
ste3,kwle_top_eco,signoff,32.5,0.0,9.7,0,0,8175.6,54562,make signoff from a clean checkout of 2dae59f: SIGNOFF OPEN (28 passed; frozen and goals: tool; ir: tool); signoff_clean.rst
wi0,kwle_top,own drop check,,,,,,,,"st9 layout, grid ripped up and drawn again as built (control), 30 um bumps: 1.702% VDD / 1.597% VSS; top_ir_spine_grid.rst"
wi1,kwle_top,own drop check,,,,,,,,"as wi0 with M7 pairs every 10.4914 um centred on the engines: 1.667% / 1.618%; top_ir_spine_grid.rst"
wi2,kwle_top,own drop check,,,,,,,,"wi1 and M5 every 2.7 um: 1.298% / 1.198%; top_ir_spine_grid.rst"
wi3,kwle_top,own drop check,,,,,,,,"wi2 and M6 every 2.7 um: 1.027% / 1.065%; top_ir_spine_grid.rst"
wso1,kwle_top,sign-off power and ir,,,,,,,,"wi2's grid fed at the bump array's points (power.sources): top cells 1.249% VDD / 1.125% VSS, engine points up to 2.25% / 2.07% (tool model); top_ir_spine_grid.rst"
tr2,kwle_top,7_final,50.0,0.0,10.1,,0,8074.7,53455,"scratch trial, M7 centred and M5 every 2.7 um: own check at 30 um bumps 1.419% VDD / 1.615% VSS (cluster at 274.7, 155.0); not adopted; top_ir_spine_grid.rst"
tr3,kwle_top,7_final,26.4,0.0,10.6,,0,8060.5,53247,"scratch trial, tr2 and M6 every 2.7 um: own check at 30 um bumps 1.025% / 1.060%; sign-off top cells 1.286% / 1.166%, engine points 2.25% / 2.07%; adopted in 9e8e122; top_ir_spine_grid.rst"
s8,kwle_engine,signoff,29.4,0.0,8.6,0,0,4367.2,28159,make signoff SIGNOFF_RECORD=--record from a clean checkout of 9e8e122: SIGNOFF PASS (28 passed); DEF equal to s5's; signoff_clean_9e8e122.rst
st10,kwle_top,signoff,38.1,0.0,8.6,0,0,8060.5,53247,"make signoff from a clean checkout of 9e8e122: SIGNOFF OPEN (28 passed; ir open: tool, engines' points 2.25%, top's cells 1.29% fed at the bump array); DEF equal to tr3's; ir-top-bumps 1.025% / 1.060%; signoff_clean_9e8e122.rst"
se4,kwle_engine_eco,signoff,24.0,0.0,9.8,0,0,4367.3,28160,make signoff from a clean checkout of 9e8e122: SIGNOFF PASS (29 passed); 1 cell added; signoff_clean_9e8e122.rst
ste4,kwle_top_eco,signoff,33.1,0.0,10.6,0,0,8060.5,53247,"make signoff from a clean checkout of 9e8e122: SIGNOFF OPEN (27 passed; frozen and goals: tool; ir: tool); 0 changes; ir-top-eco 1.025% / 1.060%; signoff_clean_9e8e122.rst"
sr2,kwle_engine,signoff --release,29.4,0.0,8.6,0,0,4367.2,28159,release run on s8's build: SIGNOFF PASS (29 passed with record); signoff_clean_9e8e122.rst
str2,kwle_top,signoff --release,38.1,0.0,8.6,0,0,8060.5,53247,release run on st10's build: SIGNOFF FAIL (ir; a release takes no pending row); signoff_clean_9e8e122.rst
ser2,kwle_engine_eco,signoff --release,24.0,0.0,9.8,0,0,4367.3,28160,release run on se4's build: SIGNOFF PASS (30 passed with record); signoff_clean_9e8e122.rst
ster2,kwle_top_eco,signoff --release,33.1,0.0,10.6,0,0,8060.5,53247,"release run on ste4's build: SIGNOFF FAIL (frozen, ir, goals; a release takes no pending row); signoff_clean_9e8e122.rst"
s9,kwle_engine,signoff,29.4,0.0,8.6,0,0,4367.2,28159,"make signoff from a clean checkout of 5336ffb (layout inputs of 9e8e122), tool rows tried again: SIGNOFF PASS (29 passed, record check against s8's figures); signoff_retry_5336ffb.rst"
st11,kwle_top,signoff,38.1,0.0,8.6,0,0,8060.5,53247,"make signoff from a clean checkout of 5336ffb: SIGNOFF OPEN (29 passed; ir open: tool, engines' points 2.25% as in st10); ir-top-bumps 1.025% / 1.060%; signoff_retry_5336ffb.rst"
se5,kwle_engine_eco,signoff,24.0,0.0,9.8,0,0,4367.3,28160,make signoff from a clean checkout of 5336ffb: SIGNOFF PASS (30 passed); 1 cell added; signoff_retry_5336ffb.rst
ste5,kwle_top_eco,signoff,33.1,0.0,10.6,0,0,8060.5,53247,"make signoff from a clean checkout of 5336ffb: SIGNOFF OPEN (28 passed; frozen, goals and ir: tool, same messages as ste4); 0 changes; ir-top-eco 1.025% / 1.060%; signoff_retry_5336ffb.rst"
ip1,kwle_top,own drop check,,,,,,,,"st11's layout, bump feed, each engine's current at its pins' centres as sign-off puts it (IR_TAP_PITCH=1000): 2.096% VDD / 2.085% VSS against 1.025% / 1.060% spread along the pins; top_ir_spine_grid.rst"
xc1,kwle_top,flat timing probe,-83.4 (SS coupling x2),-2803.3,-14.5 (FF coupling x0),,,,,"st11's parasitics with every coupling capacitance doubled at SS and left out at FF (make coupling-timing): bound on crosstalk, no limit asks for it; coupling_timing.rst"
xc2,kwle_top_eco,flat timing probe,-146.6 (SS coupling x2),-27629.1,-14.1 (FF coupling x0),,,,,"ste5's parasitics (update's rules), same factors; coupling_timing.rst"
xc3,kwle_top,flat timing probe,-79.5 (SS data coupling x2),-2581.0,-16.4 (FF data coupling x0),,,,,"as xc1 with the clock nets' coupling as extracted (make coupling-timing-data); coupling_timing.rst"
xc4,kwle_top_eco,flat timing probe,-142.1 (SS data coupling x2),-24583.8,-16.3 (FF data coupling x0),,,,,"as xc2 with the clock nets' coupling as extracted; coupling_timing.rst"
s10,kwle_engine,signoff,29.4,0.0,8.6,0,0,4367.2,28159,"make signoff (--record) from a clean checkout of 779dc3d: macros' power as specified, 31.76 mW (was 96.44); SIGNOFF PASS (28 passed); drop 0.651% / 0.652% unchanged; macro_power.rst"
st12,kwle_top,signoff,38.1,0.0,8.6,0,0,8060.5,53247,"same run: 218.98 mW (was 619.00); SIGNOFF PASS (29 passed), first time; drop engines' points 0.741% / 0.684%, own cells 0.425% / 0.385%; ir-top-bumps 0.987% / 1.014%; macro_power.rst"
se6,kwle_engine_eco,signoff,24.0,0.0,9.8,0,0,4367.3,28160,"same run: 31.91 mW (was 96.60); SIGNOFF PASS (29 passed); macro_power.rst"
ste6,kwle_top_eco,signoff,33.1,0.0,10.6,0,0,8060.5,53247,"same run: 220.15 mW (was 620.17); SIGNOFF OPEN (28 passed; frozen, goals: tool); drop 0.745% / 0.687% passes; ir-top-eco 0.987% / 1.015%; macro_power.rst"
s11,kwle_engine,signoff,29.4,0.0,8.6,0,0,4367.2,28159,"release 1.0.1: make signoff (--record) from a clean checkout of a235914: SIGNOFF PASS (28 passed); 31.76 mW; drop 0.651% / 0.652%; mutants 28 of 30, 19 of 20; signoff_1_0_1.rst"
st13,kwle_top,signoff,38.1,0.0,8.6,0,0,8060.5,53247,"same run: SIGNOFF PASS (29 passed); 218.97 mW; drop engines' points 0.741% / 0.684%, own cells 0.425% / 0.385%; mutants 28 of 30, 19 of 20; signoff_1_0_1.rst"
se7,kwle_engine_eco,signoff,24.0,0.0,9.8,0,0,4367.3,28160,"same run: SIGNOFF PASS (29 passed); 31.91 mW; 1 cell added; signoff_1_0_1.rst"
ste7,kwle_top_eco,signoff,33.1,0.0,10.6,0,0,8060.5,53247,"same run: SIGNOFF OPEN (28 passed; frozen, goals: tool); 220.14 mW; drop 0.745% / 0.687%; 0 changes; signoff_1_0_1.rst"
e9,kwle_engine,function checks,,,,,,,,"aa76f9f (lost_second_w8 added): signoff --only lock,design,bench,coverage,mutants,gatesim on s10's build: all PASS; mutants 29 of 30, 19 of 20; lines 99.0%, branches 97.1%; mutants.rst"
xd1,flat,coupling diagnosis,-146.6,-27629.1,,,,,,"2797151 (scripts/coupling_diagnosis.py) on the 1.0.1 ECO layouts: 1,279 func endpoints fail the coupling bound (1,092 new), 18 shift; driver strength on the top's M7 paths dominates; coupling_diagnosis.rst"
cr0,flat,coupling model,,,,,,,,"session under the update's rules with the coupling column scaled against the flat bound on the 1.0.1 ECO layouts: top factor 1.8, engine 1.9; coupling_repair.rst"
cr1,kwle_engine_eco,coupling repair,-50.6 (model),,,,0,,28283,"factor 2.0, one repair: 123 added, 156 resized, 73 start cells moved (refused); coupling_repair.rst"
cr2,kwle_top_eco,coupling repair (stopped),,,,19842,30186,,,"factor 2.0: 1,074 buffers, 820 nets with double spacing; detailed route not converging; coupling_repair.rst"
cr3,flat,coupling repair,-45.8 (layout tool's extraction),-318.8,-11.1,,0,,,"rounds without routing: engine 44 resized (stopped on its price of area), top 802 added, 1,045 resized; coupling_repair.rst"
cr4,flat,coupling repair,-107.8,-4125.3,-14.5,,0,,,"engine 175 added, 248 resized; top 775 added, 1,028 resized; sign-off's parasitics; 137 top endpoints newly failing (changed nets timed without wires); coupling_repair.rst"
cr5,kwle_engine_eco,coupling repair,-102.0 (model),,,,0,,,"rounds routed: a round worse once routed; wires of swapped cells' nets left out; coupling_repair.rst"
cr6,kwle_engine_eco,coupling repair,-77.5 (model),-1538.2 (model),,,0,4384.7,28333,"rounds kept only if the routed result gains: 173 added, 248 resized; top's second round taken back; coupling_repair.rst"
cr7,flat,coupling repair,-69.8,-1278.3,-14.0,,0,,,"e30581d: top 827 added, 1,045 resized (54,074 cells); sign-off's parasitics: every bound target met (data nets -53.5 / -798.4 ps, shift +43.6 ps, data hold -16.0 ps); flat x1 +27.1 setup, +9.8 hold; coupling_repair.rst"
s12,kwle_engine,signoff,29.4,0.0,8.6,0,0,4367.2,28159,"release 1.0.2: make signoff (--record) from a clean checkout of 2797151: SIGNOFF PASS (28 passed); 31.76 mW; drop 0.652%; signoff_1_0_2.rst"
st14,kwle_top,signoff,38.1,0.0,8.6,0,0,8060.5,53247,"same run: SIGNOFF PASS (29 passed); 218.97 mW; drop 0.741%; layouts equal release 1.0.1's; signoff_1_0_2.rst"
se8,kwle_engine_eco,signoff,27.2,0.0,9.8,0,0,4384.7,28333,"same run: SIGNOFF PASS (29 passed); 31.95 mW; drop 0.679%; 174 added, 248 resized (goal 422 of 1126); signoff_1_0_2.rst"
ste8,kwle_top_eco,signoff,39.6,0.0,10.4,0,0,8191.8,54074,"same run: SIGNOFF PASS (30 passed, frozen and goals among them); 220.64 mW; drop 0.746% / 0.688%; 827 added, 1045 resized (goal 1872 of 2129); ir-top-eco 0.991% / 1.014% after the pull to 66f648a; signoff_1_0_2.rst"
xb1,flat,coupling bound,-69.8,-1278.3,-14.0,,,,,"same run's coupling-bound: 12 of 12 targets met; data nets -53.5 / -798.4 ps, hold -16.0 ps; shift +43.6 ps; 160 func endpoints negative (1,279 after 1.0.1); coupling_timing.rst"
eb1,eco (1.0.1),rebuild,,,,,0,,,"make RELEASE=1.0.1 ECO_DIR=build/eco101 eco at d8b45ee: both levels' final DEFs and GDS equal release 1.0.1's digests; signoff_1_0_2.rst"
s13,all four,signoff,,,,,,,,"make signoff (--record) from a clean checkout of 66f648a: four SIGNOFF PASS (28, 29, 29, 30), every own step passes incl. layout-digest and coupling-bound; signoff_1_0_2.rst"
s14,all four,signoff,,,,,,,,"make signoff (--record) from a clean checkout of 349b893 (layout tool's own commands moved into tools/): four SIGNOFF PASS (28, 29, 29, 30), every own step passes; all 12 final DEFs and GDS equal s13's; signoff.csv unchanged; signoff_1_0_2.rst"
cb1,all four,cell breakdown,,,,,,,,"scripts/cell_breakdown.py with the hold buffers' drivers on run s14's final layouts (349b893), frozen and after the ECO: placed engine 28159 and 28333, top 53247 and 54074; hold buffers engine 3268 and 3269 (input ports 1060, registers 934 and 935, logic 1274), top 1511 (input ports 17, registers 244, engine outputs 265, logic 985; u_writer 1119; none into engine pins); power by class from s14's sign-off; baseline_1_0_2.rst"
rb1,release 1.0.2,rebuild,,,,,0,,,"make rebuild-1-0-2 from a clean clone of f1cc5d0 (release 1.1 beside 1.0.2): frozen, 1.0.1 ECO and 1.0.2 coupling layouts of both levels, all 12 final DEF and GDS files equal the recorded digests (runs/layout_digests.txt, 1.0.2's four added); 17 minutes at 4 threads; signoff_1_1.rst"
ea1,kwle_engine,release 1.1 trial,39.4 (layout),,9.8 (layout),,,4364.7,28002,"1.1 engine on the updated kit, minimum input delay 20 ps: 2,754 hold buffers; release_1_1.rst"
ea2,kwle_engine,release 1.1 trial,17.1 (layout),,9.6 (layout),,,4293.9,27328,"input delay 40 ps: 2,268 hold buffers; worst setup through hold-padded macro inputs of u_stats; release_1_1.rst"
ea3,kwle_engine,release 1.1 trial,47.8 (layout),,9.7 (layout),,,4312.8,27393,"setup aims 30/25 ps: 2,258 hold buffers, 392 from input ports; kept; release_1_1.rst"
ea4,kwle_engine,release 1.1 trial (stopped),-23.2 (global route),,,,,4314.9,27607,"input delay 28 ps: stopped at the global route gate on a u_stats macro input behind hold buffers; release_1_1.rst"
ta1,kwle_top,release 1.1 trial,46.2 (layout),,9.0 (layout),,,8083.5,52443,"queues' clock branch, launch flop plan, stream min delay -10 ps in the SDC: 553 hold buffers (u_writer 98, none into engines); flat bound func -54.4 ps; input budget 29.9 ps without, 42.2 ps with the common path; release_1_1.rst"
ta2,kwle_top,release 1.1 trial (stopped),,,,,,,,"engines' clock pins hung on upper tree nets: the tree slowed (queues 362 ps); dropped; release_1_1.rst"
ta3,kwle_top,release 1.1 trial,28.2 (layout),,10.0 (layout),,,8262.4,54696,"engines' pins each through a buffer: four at 109-116 ps, east two 154/169 ps; u_writer 1,452 hold buffers, 2,819 in all; dropped; release_1_1.rst"
ta4,kwle_top,release 1.1 trial,45.8 (layout),,8.1 (layout),,,8095.5,52685,"as ta1 with the stream's 25 ps hold padding in the layout's own constraints: 801 hold buffers; kept; flat bound before the coupling stage func -101.0 / -3304.2 ps, shift -20.2 ps; release_1_1.rst"
cf1,flat,coupling model fit,,,,,,,,"each level's session at coupling x1.5-2.0 on ea3/ta4 against the flat bound: engine 1.9, top 1.8 kept; release_1_1.rst"
xb2,flat,coupling bound,-27.0,-518.6,-6.1,,,,,"1.1 after its coupling stage, development build (same DEFs as s16): data nets -28.0/-267.1, shift -19.9 (one path: rst_n bound), hold data -9.8; flat x1 +57.7 setup, +10.0 hold; input budget 43.9 ps FF, 95.1 SS; release_1_1.rst"
cb2,all four,cell breakdown,,,,,,,,"1.1 after the coupling stage (same DEFs as s16): engine 27410 placed, 2260 hold buffers (392 from input ports); top 52687, 803 (u_writer 98, u_ingress 422, none into engines); release_1_1.rst"
s15,kwle_engine_1_1,signoff,60.1,0.0,10.3,0,0,4314.7,27410,"make signoff (--record) from a clean checkout of 3bdc687, stopped after the engine: SIGNOFF FAIL on goals alone, power 31.947 mW against a goal set at 31.94 (the target is below 1.0.2's 31.950); goal corrected at 643ab0d and 18d2bc4; signoff_1_1.rst"
ts1,kwle_top,release 1.1 trial,14.5 (update rules),,,,,,,"the coupling stage on ta4 with an aim of 700 ps on rst_n's 943 ps bound (the shift bound's one failing path): the model read -203 ps over the reset tree's endpoints and the top lost 31 ps of setup; dropped; release_1_1.rst"
s16,kwle_engine_1_1,signoff,60.1,0.0,10.3,0,0,4314.7,27410,"release 1.1: make signoff (--record) from a clean checkout of 18d2bc4: SIGNOFF PASS (28 passed, goals among them); 31.947 mW; drop 0.540%; signoff_1_1.rst"
s16,kwle_top_1_1,signoff,59.6,0.0,10.0,0,0,8095.7,52687,"same run: SIGNOFF FAIL on goals alone (28 passed; hold 10.0 ps against 10.4, power 221.29 mW against 220.64), pending row kwle_top_1_1:goals; drop 0.746%; own steps 12 of 13 (coupling-bound-1-1 fails on one shift path, -19.9 ps); ir-top-1-1 1.082% / 1.199%; signoff_1_1.rst"
mc1,kwle_engine,model (cycle estimate; no RTL change),,,,,,,,"engine front mechanisms for 1.2: kwle_model --engine-bench equals 1.1's RTL stall counts (tb/kwle_engine_stall_counts.sv) on 426 of 426 bands; 1.1 worst band 0.863 (8-colour noise), periodic 0.744 (period 16); set B (fold=0xd, early=2, order USTDCEPA, far=2, skip=64) worst 0.285 at +0.80% workload size, about 135 flops; set A (far=3) +0.20% but noise 0.53; model_mechanisms.rst"
mc2,kwle_engine,model (cycle estimate; no RTL change),,,,,,,,"far-candidate rules for 1.2 within the output budget: set E (set B plus widen=5/4+narrow=12, far cap lifted while the longest slot run six pixels back is 5 to 11) worst band 0.295 (8-colour noise), periodic 0.109 as set B, workload +0.18% against 1.1, about 5 flops over set B; widen=5/3+narrow=12 +0.35%; duplicate dropping, prefer=free and skip 32/128 do not help; model_mechanisms.rst"
bc1,"kwle_engine, kwle_top",bench (content classes; release 1.1 RTL),,,,,,,,"make bench-classes CLASS_RELEASE=1.1 on adee676 with the class bench: 32 classes at 1016 x 24, 10 miss both budgets, all by history stalls; worst band 0.865 lost cycles a pixel and 2.94 pixels a cycle (8-colour noise), period 24 0.742 / 3.15, periods 8/16/32/64 0.49-0.50; short form (5 classes at 248 x 48) adds 0.9 s and 3.8 s to the benches (top 34.7 s of 40); bench_classes_1_1.rst"
mc3,kwle_engine,model (cycle estimate; no RTL change),,,,,,,,"area-driven variants of set E for 1.2: set F (set E without the history fold and without early first words: far=2+order=USTDCEPA+skip=64+widen=5/4+narrow=12) worst band 0.366 (6-colour noise), periodic 0.250 (multiples of 8), workload +0.18% as set E, drops the 4:1 holder muxes, the early compares and the fold and early group in the arbitration; no fold with early=1 0.303, early=2 0.271; new item fold1 (bank bit 1 only) best 0.283 (0x60), never better than no fold; 1.1's order USTDPCEA puts set F's noise at 0.427; model_mechanisms.rst"
tc1,kwle_top,5_cts (release 1.2 trial),26.4,0.0,10.2,,,7967.9,52134,"queues' clock pins off the clock before the tree is built and back on their own branch after; clock 7.138 mW at TT in 649 buffers (scripts/clock_power.tcl, 1.1: 7.458 in 687); engines' pins 151.3 ps; top_closure_1_2.rst"
tc2,kwle_top,5_cts (release 1.2 trial),30.8,0.0,10.1,,,7981.4,52222,"as tc1 with 32-flop BUFx8 queue leaves and BUFx12 branch buffers: 6.935 mW, 614 buffers; pins 151.3 ps; top_closure_1_2.rst"
tc3,kwle_top,5_cts (release 1.2 trial),17.8,0.0,10.0,,,7979.4,52355,"as tc2, tree built without BUFx16f: 6.722 mW, 611 buffers, but pins 162.5 ps and a slower tree; dropped; top_closure_1_2.rst"
tc4,kwle_top,5_cts (release 1.2 trial),20.4,0.0,10.1,,,7960.2,52096,"as tc3 with BUFx6f queue leaves: 6.658 mW (6.62 as sign-off reads), pins 162.5 ps; dropped; top_closure_1_2.rst"
tc5,kwle_top,5_cts (release 1.2 trial),30.8,0.0,10.1,,,7981.4,52222,"as tc2 with clock wires estimated on M7 during the build: the same tree (the builder prices trunks by their routing layers); top_closure_1_2.rst"
tc6,kwle_top,5_cts (release 1.2),30.8,0.0,15.0,,,8001.0,52484,"as tc2 with the top's hold margin 15 ps: 6.935 mW, 614 buffers, pins 151.3 ps; taken; top_closure_1_2.rst"
tc6,kwle_top,6_route (release 1.2),45.4,0.0,3.4,,0,8105.2,53323,"routed (layout's extraction); global route +32.9 / +15.0; clock 7.123 mW extracted; flat bound before the coupling stage func -104.0 ps, shift -33.1 ps (run nl1); top_closure_1_2.rst"
tc7,kwle_top,5_cts (release 1.2 trial),32.3,0.0,15.0,,,8007.5,52624,"as tc6 with clusters of up to 28 sinks: 6.798 mW, 580 buffers, pins 169.8 ps; dropped; top_closure_1_2.rst"
tc8,kwle_top,6_route (release 1.2 trial),28.3,0.0,3.9,,0,8087.8,53237,"as tc6 with BUFx6f queue leaves: 6.872 mW at the tree stage; routed setup 17 ps under tc6 on u_codes.u_build paths; not taken; top_closure_1_2.rst"
tc9,kwle_top,5_cts (release 1.2 trial),16.5,0.0,14.9,,,7991.4,52282,"as tc6 with clusters of up to 24 sinks: 6.839 mW, 549 buffers, pins 161.7 ps; dropped; top_closure_1_2.rst"
cs2,kwle_top,coupling (1.2 settings on 1.1's routed top),51.7 (update rules),0.0,15.0,,0,8116.2,52967,"reset step on the 2 failing rst_n endpoints, aim 25 ps: model worst -14.5 to +2.6 ps; cs1 (8 endpoints) dropped; top_closure_1_2.rst"
cs4,kwle_top,coupling (release 1.2 trial),47.3 (update rules),0.0,10.9,,0,8193.6,53922,"tc6 with its own net lists and the reset step (4 passes), on 1.1's engine views: sign-off --only slack,electrical +53.8 / +14.6 ps, pass; flat bound func -20.7 / -122.8, shift +62.1, hold -7.0 (data nets -26.3 / -94.2, +62.0, -10.0); clock about 6.90 mW (extracted 7.140); top_closure_1_2.rst"
ea5,"kwle_engine, kwle_top",release 1.2 front (final schedule; no RTL change),,,,,,,,"schedule 1.2 = early=1+far=2+order=USTDCEPA+skip=64+widen=5/4+narrow=12 (no fold, one early word): make cases rewrote 39 lost.hex of tests/cases_1_2 and nothing else; RTL stalls equal the model's on 756 of 756 bands (short, full and a scratch extra form); cycle cases stall in no band, beat times held again; benches 12/12; engine bench starts with a 16-cycle reset so the units' assertions run (far_cap seen failing on a broken copy); short class form cut to noise_8, noise_6, period_16, top still about 38 s; sign-off --only function checks: engine 29/30, 20/20, lines and branches 100%; top 27/30, 19/20, survivor 27 in kwle_match (e_fetch way 0) open; top coverage 99.04%/97.81% against 1.1's 98.99%/97.73%; engine_front_1_2.rst"
bc2,"kwle_engine, kwle_top",bench (content classes; release 1.2 RTL),,,,,,,,"make bench-classes on 53a3fcb: every class meets the budget; worst band 0.302 lost cycles a pixel (6-colour noise; 1.1: 0.865), multiples of 8 pixels 0.25; slowest frame 4.17 pixels a cycle in both passes (1.1: 2.94); workload coded size +0.18% against 1.1; bench_classes_1_2.rst"
ly1,kwle_engine,7_final (release 1.2),50.9,0.0,10.0,,,4243.9,27141,"first 1.2 engine from 53a3fcb in 1.1's outline (core 134.082 x 111.780 um); floorplan fill 3,948 of 7,497 um2 (52.7%); release_1_2.rst"
ly1,kwle_top,7_final (release 1.2),40.5,0.0,8.7,,,,54737,"first 1.2 top on ly1's engine with tc6/cs4's settings; release_1_2.rst"
nl2,"kwle_engine, kwle_top",coupling nets (release 1.2),,,,,,,,"make coupling-nets-1-2 on ly1: 36 engine nets, 1,014 top nets; flat bound before the coupling stage func -131.9 ps (TNS -4,959), shift +39.0 ps; release_1_2.rst"
cf2,"kwle_engine, kwle_top",coupling fit (release 1.2),,,,,,,,"make coupling-fit-1-2 on ly1: top 1.8 gives -126.5 ps against the flat -131.9; factors stay 1.9 and 1.8; release_1_2.rst"
s17,kwle_engine_1_2,signoff,62.7,0.0,9.3,0,0,4244.0,27141,"clean make signoff of be54310: SIGNOFF FAIL on the hold goal alone (0.009278 against 0.0098; scan path in u_inbuf), 27 passed; 31.575 mW; bench lost_worst 0.3024; release_1_2.rst, signoff_1_2.rst"
s17,kwle_top_1_2,signoff,48.8,0.0,14.6,0,0,8152.1,54762,"same run: every check passes but levels (the engine's verdict); 218.37 mW; workload 5.121 pixels a cycle; class_worst_pass1 4.0; own steps 14 of 16 (xcheck-1-2: far-cap assertion on an empty stage's unknown flags; coupling-bound-1-2: func -83.5 / -3,733, data -80.7 / -3,417, hold x0 -16.5 / data -17.4; shift +39.0); release_1_2.rst"
ly2,"kwle_engine, kwle_top",7_final (release 1.2 trial),20.0,0.0,14.0,,,,,"engine hold aim 13 ps from the tree: engine hold +12.8 ps, but the top re-laid on its new views routed +20.0 ps (u_codes.u_build), flat bound func -135.7 ps, shift -84.7 ps; dropped; release_1_2.rst"
ly3,kwle_top,7_final (release 1.2 trial),18.8,0.0,11.6,,,,56252,"ly2 with the top's setup aims 40/35 ps: +55.3 after the tree, +2.1 on the global routes, +18.8 routed; dropped; release_1_2.rst"
ly4,"kwle_engine, kwle_top",7_final (release 1.2),40.5,0.0,8.7,,,,,"ly1's stages unchanged (routed layouts and coupling nets equal ly1's); engine hold aim 13 ps and top scan-input hold padding 20 ps in the coupling stages alone; release_1_2.rst"
s18,kwle_engine_1_2,signoff,62.7,0.0,11.3,0,0,4245.3,27159,"clean make signoff of 8884f6f: SIGNOFF PASS (28), goals included; 31.575 mW; bench lost_worst 0.3024; fill 52.7% at the floorplan in 1.1's outline; signoff_1_2.rst"
s18,kwle_top_1_2,signoff,48.8,0.0,14.6,0,0,8152.2,54763,"same run: SIGNOFF PASS (29), goals included; 218.37 mW, clock 6.77 mW; workload 5.121 pixels a cycle, class_worst_pass1 4.0; flat +48.7 / +11.3; input budget 53.4 ps FF; own drop 1.316% / 1.226%; own steps 13 of 14 (coupling-bound-1-2 misses func -83.5 / -3,734.3 and data -80.7 / -3,417.8; shift +39.0, hold x0 -3.8 / -7.8 meet); signoff_1_2.rst"
rb2,"kwle_engine, kwle_top",rebuild (release 1.0.2),,,,,,,,"make rebuild-1-0-2 from a fresh clone of be54310 into an empty build: all 12 final DEF and GDS files equal the recorded digests; make RELEASE=1.0.2 handoff builds both hand-offs; signoff_1_2.rst"
rb3,"kwle_engine, kwle_top",rebuild (release 1.1),,,,,,,,"make rebuild-1-1 from the same clone into another empty build: all 8 final DEF and GDS files equal run s16's digests; make RELEASE=1.1 handoff builds; signoff_1_2.rst"
mk1,kwle_top_1_2,signoff --only lock design bench mutants,,,,,,,,"the top bench with e8639a4's stream check: bench 16 of 16 (42 s against 40 asked), mutants pass; survivors 0 (hash fold bit), 6 (pack reset term), 106 (writer clear term); s18's survivor 27 (kwle_match early-word request) caught in dr4; signoff_1_2.rst"
csw1,"kwle_engine, kwle_top",model (class sweep; release 1.1; no RTL change),,,,,,,,"tests/class_sweep.py --schedule 1.1 at 1016 x 24 on 0d450d0: N-colour noise N = 2 to 16 with 1000 images a class, the other 26 classes with 200, each plus its case; worst band 0.8936 (noise_10 seed 657), slowest frame 2.894 pixels a cycle (noise_9 seed 104); noise_8 0.8857 / 2.911; periods 5, 6, 7 and 9 up to 0.60, 0.67, 0.43 and 0.56 (bucket stalls), periods 8/16/24/32/64 0.73-0.75; model estimate, not the RTL; 961 s, 3,792 s CPU at 4 processes; class_sweep.rst"
csw2,"kwle_engine, kwle_top",model (class sweep; release 1.2 short frames; no RTL change),,,,,,,,"tests/class_sweep.py --schedule 1.2 at 248 x 48, same classes and counts: worst band 0.4390 (noise_3 seed 441, 2 of 1001 over 0.40), slowest frame 3.638 (noise_3 seed 441); noise 3 to 16 colours under 4.0 on 2 to 369 of 1001 images; noise_8 3.893, noise_6 3.838, period_16 4.156 against the cases' 3.995 / 4.000 / 4.163; periodic at most 0.2591; 455 s, 1,799 s CPU; class_sweep.rst"
csw3,"kwle_engine, kwle_top",model (class sweep; release 1.2 full frames; no RTL change),,,,,,,,"tests/class_sweep.py --schedule 1.2 at 1016 x 24, same classes and counts: worst band 0.4365 (noise_3 seed 552, 4 of 1001 over 0.40), slowest frame 3.790 (noise_3 seed 422); noise_4 3.954 and noise_5 3.964 under 4.0, 6 colours up at least 4.009; periodic at most 0.2586 and at least 4.333; 839 s, 3,288 s CPU; class_sweep.rst"
tf1,kwle_top_1_2,bench (release 1.2 faults),,,,,,,,"four top-bench tests after dr3/reset_core/reset_apb/abort (+then): response_hold, apb_reset_status, core_reset_abort, abort_slow_port; each fails on rtl/'s writer and register file and passes on release 1.2's, 20 of 20 seeds each way; both top design files 12 of 12; release_1_2_mends.rst"
ly5,kwle_top,7_final (release 1.2 mended RTL),43.1,0.0,14.1,,,8196.7,54491,"top synthesized from the mended RTL, release 1.2's flow; engine stages rebuilt from unchanged inputs; release_1_2_mends.rst"
nl3,"kwle_engine, kwle_top",coupling nets (release 1.2 mended RTL),,,,,,,,"make coupling-nets-1-2 on ly5: 35 engine nets, 884 top nets; flat bound before the stage func -242.5 ps (TNS -3,878.9), shift -89.6 ps; after ly5's coupling stage func -69.9 / -895.4, data -62.8 / -832.7 (3 of 12 miss, two scan-out paths of engines 2 and 5); release_1_2_mends.rst"
ly6,kwle_top,coupling stage (spaced routes),,,,,,,,"stage step routes listed nets at -100 ps or worse with coupling share >= 0.55 again at double spacing (10 nets): coupling bound func -48.0 / -790.2, data -41.9 / -732.6, shift +19.7, hold x0 -5.6 / -10.5 (12 of 12); release_1_2_mends.rst"
s19,kwle_engine_1_2,signoff,62.7,0.0,12.6,0,0,4247.5,27179,"clean make signoff --record of 639b690 (ly6): SIGNOFF PASS (28); release_1_2_mends.rst"
s19,kwle_top_1_2,signoff,56.5,0.0,14.6,0,0,8199.6,54521,"same run: SIGNOFF FAIL on clocks alone, port_skew/func/SS/clk 53.4 ps against 47.15 ps (3 of 629 registers at ports, queue flops at scan chain ends); coupling bound 12 of 12; release_1_2_mends.rst"
rb4,"kwle_engine, kwle_top",rebuild (releases 1.0.2 and 1.1),,,,,,,,"make rebuild-1-0-2 (999 s) and make rebuild-1-1 (589 s) from a fresh clone of fbd5e4e: all 12 and all 8 final DEF and GDS files equal the recorded digests; release_1_2_mends.rst"
ci19,"kwle_engine, kwle_top",CI,,,,,,,,".ci/run from a fresh clone of fbd5e4e with an empty HOME: pass in 2,418 s, with release 1.2's placement, equivalence, early sign-off, bound checkers and coverage (engine 100% / 100%, top 99.04% / 97.81%); release_1_2_mends.rst"
ly7,kwle_top,coupling stage (port skew),,,,,,,,"last stage step gives registers at ports more than 37 ps early at SS a BUFx2 on the clock pin: 3 queue flops at scan chain ends, 374-379 ps to 397-401 ps; clocks 16 of 16; setup/hold unchanged; release_1_2_mends.rst"
s20,kwle_engine_1_2,signoff,62.7,0.0,12.6,0,0,4247.5,27179,"clean make signoff --record of c8d0faa: SIGNOFF PASS (28), goals included; 31.577 mW; release_1_2_mends.rst"
s20,kwle_top_1_2,signoff,56.5,0.0,14.6,0,0,8199.8,54524,"same run: SIGNOFF PASS (29), goals included; 218.41 mW, clock 6.69 mW; workload 5.121; flat +56.2 / +12.6; input budget 40.2 ps FF; own drop 1.121% / 1.140%; coupling bound 12 of 12 (func -48.0); own steps 14 of 14; 2,922 s; release_1_2_mends.rst"
ci20,"kwle_engine, kwle_top",CI,,,,,,,,".ci/run from a fresh clone of c8d0faa with an empty HOME, beside s20: pass in 2,001 s; release_1_2_mends.rst"
ci21,"kwle_engine, kwle_top",CI,,,,,,,,".ci/run from a fresh clone of 1cc93f9 with an empty HOME, alone: pass in 1,741 s; release_1_2_mends.rst"
rb5,"kwle_engine, kwle_top",rebuild,,,,,,,,"make rebuild-1-0-2 and rebuild-1-1 from a fresh build folder at bdeff04: 12 and 8 final DEF and GDS files equal their recorded digests; mends_1_0_3_1_1_1.rst"
tf2,kwle_top,bench,,,,,,,,"four fault tests, 20 seeds each, on release 1.1's RTL: 80 of 80 fail; on the patched RTL (designs/kwle_top_mends.json): 80 of 80 pass; mends_1_0_3_1_1_1.rst"
pg1,kwle_top,logic ECO patch,,,,,,,,"simulation alone missed apb_pready and 488 register inputs that the equivalence check found; the generator now checks every patch and replays the witnesses: 1.0.3 proved in 2 rounds, 1.1.1 in 4; mends_1_0_3_1_1_1.rst"
mr1,kwle_top_1_1_1,mends stage,-630.7,,,,0,,,"new cells at the mean of their neighbours, repair of every cell: 14-gate walk_busy to stat_req path of x1 cells; 2 start cells moved"
mr2,"kwle_top_1_1_1, kwle_top_1_0_3",mends stage,-114.1,,,,323,,,"repair of the new logic only, on placement estimates: a start reset net loaded with 238 new loads (slew 1,049 ps) at 1.1.1; 323 route markers at 1.0.3"
mr3,"kwle_top_1_1_1, kwle_top_1_0_3",mends stage,,,,,,,,"a free site beside each new cell: legalizer's padding check failed (padding left on)"
mr4,"kwle_top_1_1_1, kwle_top_1_0_3",mends stage,-129.8,,,,0,,,"padding cleared: routed clean; 1.1.1 -129.8 ps, 1.0.3 -101.3 ps on the same reset nets"
mr5,"kwle_top_1_1_1, kwle_top_1_0_3",mends stage,-73.2,,,,0,,,"fan-out buffer beyond eight new loads on a start net: 1.1.1 +17.3 ps, 1.0.3 -73.2 ps behind the writer's part-count adder; 1.1.1's dev sign-off failed electrical only (start-net slews, 13 ports without buffer)"
mr6,"kwle_top_1_1_1, kwle_top_1_0_3",mends stage,19.2,0.0,10.2,,0,8210.1,54266,"inputs through port buffers, limits repaired again on routed wires, threshold swaps: 1.0.3 +19.2 / 1.1.1 +42.8 ps (layout tool SS); 1,358 and 1,422 changes; no start cell moved"
q1,"kwle_top_1_1_1, kwle_top_1_0_3",slack and electrical,58.0,0.0,10.0,,,,,"signoff --only slack,electrical on mr6: 1.1.1 +58.0 / +10.0 ps, 1.0.3 +38.0 / +10.1 ps, electrical 13 of 13 both"
s21,kwle_top_1_1_1,signoff,58.0,0.0,10.0,0,0,8123.1,53021,"clean make signoff RELEASE=1.1.1 --record of 551821d: engine SIGNOFF PASS (28), top SIGNOFF PASS (30); 221.31 mW; eco_changes 1,422; flat +57.7 / +10.0; own drop 1.083% / 1.199%; own steps 11 of 12, coupling bound 4 of 12 (func -131.9 ps at u_writer.bits_credit[0]); 3,814 s; mends_1_0_3_1_1_1.rst"
mr7,"kwle_top_1_1_1, kwle_top_1_0_3",mends stage,-5.1,,,,0,,,"a repair of the new logic under the coupling bound's model after mr6: 1.0.3's setup fell to -5.1 ps (150 buffers, cells sized down), 1.1.1 moved a start cell; dropped"
s22,kwle_top_1_0_3,signoff,38.0,0.0,10.1,0,0,8210.1,54266,"clean make signoff RELEASE=1.0.3 --record of 0917fca: engine (after 1.0.2's ECO) SIGNOFF PASS (29), top SIGNOFF PASS (30); 220.67 mW; eco_changes 1,358; flat +27.1 / +9.8; own drop 0.992% / 1.015%; own steps 12 of 13, coupling bound 4 of 12 (func -104.6 ps); 3,119 s; a first start beside s21's top sign-off filled 47 GB and was stopped; mends_1_0_3_1_1_1.rst"
rb6,kwle_top,mends stage,,,,,,,,"both mends stages rerun with d1ae691's flow (every start cell locked): DEF and GDS equal to mr6's recorded digests"
ho1,"kwle_engine, kwle_top",hand-off,,,,,,,,"make RELEASE=1.1.1 handoff and RELEASE=1.0.3 handoff on the development build (mended tops with s21's and s22's digests): 22 files each; top view sessions at FF hold +10.4 ps (1.1.1) and -0.2 ps (1.0.3, 1.0.2 read -0.5)"
ci22,"kwle_engine, kwle_top",CI,,,,,,,,".ci/run from a fresh clone of d1ae691 with an empty HOME (make ci with the mended top's sources, bench and mutants and bench-checks-mends): pass in 2,369 s; mends_1_0_3_1_1_1.rst"
