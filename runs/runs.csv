stage,level,run,wns_ps,tns_ps,hold_ps,overflow,drc,area_um2,notes
synthesis,salu_bank,sizing A=4,1,,,,,6590.5,"18,438 cells, synthesis estimate of slack"
synthesis,salu_bank,sizing A=5,3,,,,,8196.7,"22,637 cells, synthesis estimate of slack"
synthesis,salu_bank,synthesis,2,,,,,8467.0,"20,892 cells, 4,322 registers, 12.0% SLVT, synthesis estimate"
synthesis,salu,synthesis,3,,,,,45468.6,"36,256 cells with the banks as black boxes, 1.4% SLVT, synthesis estimate"
placement,salu_bank,floorplan-1,43.2,0,19.2,7,,9288,"148 x 124 um at 55.9% utilization, trial global route only"
placement,salu,floorplan-1,-125.0,-3394.5,20.9,216632,,84707,"52 um band, no setup repair at placement, 25.0% of the die over capacity (worst 455%)"
placement,salu_bank,floorplan-2,33.1,0,19.4,364,,9279,"148 x 112.86 um at 61.9% utilization, bus pins in bit slices, 1.4% of the die over capacity (worst 108%)"
placement,salu,floorplan-2,-3.2,-6.1,24.1,869,,78439,"74.28 um band with channel regions and a closed north-south channel, setup repair at placement, 0.7% of the die over capacity (worst 109%)"
placement,salu,floorplan-2 trial A,-170.0,-6694.1,25.9,61213,,78211,"soft blockage over the north-south channel and the earlier buffer hooks, 10.3% of the die over capacity (worst 318%)"
placement,salu,floorplan-2 trial B,-1.9,-3.3,24.7,701,,78300,"trial A with the north-south channel closed, 220 pins over the slew limit, 0.1% of the die over capacity (worst 107%)"
placement,salu,floorplan-2 trial C,-96.3,-789.5,20.9,54189,,78548,"trial B with the bank's pins in array order, 6.9% of the die over capacity (worst 301%)"
placement,salu,floorplan-2 trial D,-263.5,-57647.5,20.8,668,,78348,"trial B without setup repair at placement, 880 endpoints miss"
placement,salu,floorplan-2 trial E,28.7,0,23.9,857,,78432,"final scripts with exit buffers half their width further east, 33 pins over the slew limit, 0.2% of the die over capacity (worst 106%)"
clock tree,salu_bank,bank-route-1 trial A,9.4,0,-229.6,,,,"macro clocks four pins a buffer at taps far from the macros, 220 to 446 ps late; 5,880 hold buffers, stopped at the buffer limit"
clock tree,salu_bank,bank-route-1,23.7,0,9.6,,,9580,"hold at FF; register tree 274 BUFx12f and BUFx6f, 10.7 ps skew; macro tree 26 buffers on the port net; 2,492 hold buffers, 63.9% utilization"
global route,salu_bank,bank-route-1,18.2,0,10.4,692,,9673,"hold at FF; 676 more hold buffers; no gcell edge over its full track count, tightest 111% above the reserved area's north-east corner"
detailed route,salu_bank,bank-route-1 trial B,,,,717,1620,9683,"no macro pin hook: 1,257 violations on M4 at the pin edges x 90.68 and 107.40, where an M5 track runs over the pins"
final,salu_bank,bank-route-1 trial C,30.7,0,-25.3,717,0,9683,"sign-off setup at SS; hold fails in shift mode on 4 paths from scan_in to the first scan flop"
final,salu_bank,bank-route-1,26.6,0,9.2,692,0,9673,"extracted, hold at FF, 64.6% utilization; sign-off slack, electrical and clocks pass: setup +34.4 ps, hold +9.1 ps, skew 27.5 ps, port skew 11.2 ps, clock slew 37.2 ps at TT"
sign-off,salu_bank,bank-route-1,34.4,0,9.1,692,0,9673,"whole run: 25 checks pass; ir fails at 0.94% on VDD (limit 0.75%), gatesim fails on the synthesized netlist too, record not kept"
final,salu_bank,bank-route-2 trial A,,,,995,0,,"M5 straps every 2.16 um, half the M6 pitch; sign-off ir 0.44% on VDD and 0.37% on VSS"
final,salu_bank,bank-route-2 trial B,34.4,0,5.1,824,0,,"trial A with every flop LVT and a 10 ps hold margin; 3,467 hold buffers; sign-off hold at FF on scan links between arrays; slew fails at 346 ps on a scan-enable net (limit 320)"
final,salu_bank,bank-route-2 trial C,39.5,0,7.6,904,0,9784,"trial B with a BUFx6f scan-enable tree and a 15 ps hold margin; 4,746 hold buffers, 65.3% utilization; slack, electrical and clocks pass"
final,salu_bank,bank-route-2 trial D,24.1,0,16.5,893,0,9885,"trial C with a 20 ps hold margin; 5,911 hold buffers, 66.0% utilization"
clock tree,salu_bank,bank-route-2,24.2,0,17.0,,,,"hold at FF, margin 17 ps; 4,322 scan flops, 36 clock gates and 303 tree buffers all LVT; 4,588 hold buffers"
sign-off,salu_bank,bank-route-2,31.6,0,12.6,944,0,9841,"whole run: 26 checks pass; ir 0.37% on VDD and VSS (limit 0.75%); 5,522 hold buffers, 65.7% utilization, 14.8% SLVT; gatesim fails on the top's lock-table assertion, record not kept"
clock tree,salu,top-route-1 tree trial A,,,,,,,"first tree on the routed bank's views: 4,078 buffers (2,541 with one load), 364,600 um of wire, latency 259 to 505 ps, skew 245 ps; channel fences exclusive"
clock tree,salu,top-route-1 tree trial B,,,,,,,"channel regions inclusive: 68,847 um of wire, 328 ps of slew and 439 ps of skew at the channel's registers"
clock tree,salu,top-route-1 tree trial C,,,,,,,"fences taken down before the tree, banks on a subtree of their own: register tree skew 14.5 ps, slew 37 ps"
global route,salu,top-route-1 trial A,,,,stopped,,,"program table turned a quarter: no access point for 902 of its pins (DRT-0073)"
global route,salu,top-route-1 trial B,,,,9790,,,"program macros side by side in the west, pin edges east; 9,024 tracks over in the channel between the bank rows"
global route,salu,top-route-1 trial C,,,,1729,,,"trial B with M2, M4 and M6 closed at the channels' crossing; 1,046 tracks over in the rows under the second macro"
global route,salu,top-route-1 trial D,,,,19945,,,"trial C with the macros facing each other in the west; 17,467 tracks over in the band"
detailed route,salu,top-route-1 trial E,26.6,0,,308,14828,,"trial C with the macros at the band's two ends; 11,682 hold buffers at global route; router stopped by hand after 7 rounds"
global route,salu,top-route-1 trial F,,,,2228,,,"trial E with M2 to M6 closed over the north-south channel"
detailed route,salu,top-route-1 trial G,,,,82,15043,,"trial F with the return select's first stage in the band; shorts on M7 along the closed channel's edges; stopped by hand"
detailed route,salu,top-route-1 trial H,23.6,0,,448,4644,,"trial E with the return select's first stage in the band; bank of run 1; router stopped itself after 6 rounds"
detailed route,salu,top-route-1 trial I,,,,,8735,,"trial H with the channel's horizontal layers at an adjustment of 0.6; bank of run 2; stopped by hand"
global route,salu,top-route-1 trial J,-2.8,-2.8,,6795,,,"M2 to M7 closed over the north-south channel, exit repeaters across from their drivers"
detailed route,salu,top-route-1 trial K,25.6,0,11.3,598,6659,80866,"trial H with exit repeaters across from their drivers; 4,094 hold buffers; whole sign-off run on this layout"
detailed route,salu,top-route-1 trial L,7.2,0,5.3,750,6512,,"trial K with LVT flops kept through placement repair and a BUFx6f scan-enable tree; sign-off setup at SS and hold at FF; routing, LVS, electrical and IR drop fail"
detailed route,salu,top-route-2 trial P,23.1,0,,7,1,,"N on the bank of run 3; 0 router violations after the ECO stage; whole sign-off: only electrical (153 scan-enable pins, 0.346 ns) open"
detailed route,salu,top-route-2 trial R,-1.0,-1.0,,7,1,11450,"P with the scan-enable tree kept as built; whole sign-off at commit d1d5d86: setup +13.2 ps SS, hold +1.5 ps FF, IR 2.06%; electrical open (0.87 ns at second-level inputs)"
detailed route,salu,top-route-3 trial T,0.0,0,,,,,"R with the scan-enable tree's upper levels built by bisection; electrical alone: 38 pins over at SS (0.453 ns at a first-level net legalized into the band), setup +11.5 ps, hold +2.0 ps"
detailed route,salu,top-route-3 trial U,-1.5,-1.5,,,,,"T with buffers joining their loads' fenced group; electrical alone: first-level net mixing channel and band flops (0.380 ns), setup +12.9 ps, hold +5.1 ps"
detailed route,salu,top-route-3 trial V,0.0,0,,,,,"the whole scan-enable tree by bisection, fenced loads apart (commit 65aac60); electrical alone: rtn_value[83] of each bank 0.339 ns, setup +12.4 ps, hold +6.5 ps"
detailed route,salu,top-route-3 trial W,0.0,0,,177,0,11422,"V with buffers on slow bank outputs made BUFx2 after global routing (commit 3dac7d8); whole sign-off with --record at 629670b: SIGNOFF PASS, setup +19.3 ps SS, hold +6.5 ps FF, IR 2.06%"
detailed route,salu,top-route-3 trial X,,,,4257,662,,"W with 1,012 edge registers a bank moved to the bank pins after global placement; detailed routing stopped with unrouted nets; not committed"
global route,salu,top-route-3 trial Y,-81.8,-456.2,,351,,,"W with the 325 capture registers a bank moved to the bank pins; stopped after global routing; not committed"
detailed route,salu_bank,closure-1 trial K1,,,,3672,612,,"all 1,012 port buffers under their pins in 8 rows; extraction stopped on 171 shorts; not committed"
detailed route,salu_bank,closure-1 trial K2,,,,3826,384,,"B1 in 24 rows; not committed"
detailed route,salu_bank,closure-1 trial K3,,,,4042,412,,"return pins grouped at the clock corner, 325 output buffers under their pins; not committed"
detailed route,salu_bank,closure-1 trial K4,,,,1442,0,,"W's bank with the floorplan repair's don't-use hook (reference)"
detailed route,salu_bank,closure-1 trial K5,,,,4035,392,,"return pins grouped at the clock corner; not committed"
detailed route,salu_bank,closure-1 trial K6,20.0,0,,1507,0,,"outputs held to 200 ps (commit 7febe85); whole run failed IR 0.79% VDD"
detailed route,salu_bank,closure-1 trial K7,16.7,0,,1939,0,,"K6 with the row above the reserved area empty (commit c626153); IR 0.46%/0.37%, setup +23.9 ps SS, hold +13.7 ps FF"
global route,salu,closure-1 trial Z1,-164.3,,,10384,,,"edge regions, all edge registers to their pins' x, chains stale; stopped"
global route,salu,closure-1 trial Z2,-765.0,,,1651,,,"Z1 with chains stitched again; stopped"
global route,salu,closure-1 trial Z4,-77.7,-387.3,,305,,,"capture registers only, hold margin 16 ps; stopped"
detailed route,salu,closure-1 trial Z5,28.75,0,7.5,346,0,,"Z4 with hold margin 10 ps (commit 53a8f00); sign-off setup +38.0 ps, hold +7.5 ps, port budgets pass; bank failed IR"
detailed route,salu,closure-1 trial Z6,,,,505,864,,"Z5 on the bank of K7; ECO stage stopped"
detailed route,salu,closure-1 trial Z7,-200.0,,,767,0,,"Z6 with band strips 6 um deep"
detailed route,salu,closure-1 trial Z8,-6.4,,,767,0,,"Z7 with a last repair on the final global routes; sign-off setup -23.6 ps, hold -4.0 ps; bank 0 budgets missed"
global route,salu,closure-1 W rebuilt,-25.1,-25.1,,177,,,"W's commit 7995e1f rebuilt on 8 threads, for reference"
detailed route,salu,closure-1 trial B1,42.09,0,5.3,530,0,,"W's top flow on the bank of K7; sign-off electrical: bank 0 scan_en 0.2056 ns"
detailed route,salu,closure-1 trial B2,20.78,0,-1.2,,0,,"B1 with a scan_en buffer per bank; sign-off hold -1.2 ps on two SI pins"
detailed route,salu,closure-1 trial B3,-38.4,,-30.2,,0,,"B2 with hold margin 13 ps; 1,009 hold misses"
detailed route,salu,closure-1 trial B4,18.26,0,-0.04,,0,,"B2 with 3,805 SI hold buffers; one data input at -0.04 ps"
detailed route,salu,closure-1 trial B5,16.72,0,5.0,,0,,"B2 with 4,080 D and SI hold buffers (commit 6021d8c); sign-off setup +16.7 ps, hold +5.0 ps; release 1.0 layout"
signoff,salu_bank,release-1.0,23.9,0,13.7,,0,4169.3,"whole run with --record from a fresh clone at 6021d8c: SIGNOFF PASS, 28 checks; IR 0.46% VDD"
signoff,salu,release-1.0,16.7,0,5.0,,0,12039,"whole run with --record from a fresh clone at 6021d8c: SIGNOFF PASS, 29 checks; IR 2.06% VDD; port budgets fail for banks 0 and 2 (449.8, 302.3 ps)"
detailed route,salu,closure-2 layout A1,15.16,0,10.9,428,0,,"bank A (release 1.0's); capture registers at the pins, axi_clk balanced, chains by leaf; sign-off setup +11.9 ps; parasitics failed on the balance chain's net names"
detailed route,salu,closure-2 layout A2,15.16,0,10.9,428,0,,"A1 with the chain's nets renamed; routing, parasitics, slack, electrical pass; port budgets pass (outputs 224.7, inputs 235.2 ps at most)"
detailed route,salu,closure-2 layout B2,19.49,0,,188,0,,"bank B1 (chains by leaf); bank failed electrical on a scan-enable net (0.371 ns)"
detailed route,salu,closure-2 layout B3,-21.84,,,188,0,,"bank B; clock trunk detoured after 13,406 crosstalk buffers; 7,837 hold buffers after global routing"
detailed route,salu,closure-2 layout A5,40.06,0,7.7,428,0,,"A2 with crosstalk cures off; sign-off setup +47.8 ps; electrical failed on three slews (0.491 ns) and req_valid's port buffer"
detailed route,salu,closure-2 layout B5,21.71,0,,188,0,,"bank B, crosstalk cures off; electrical failed on req_valid's port buffer"
detailed route,salu,closure-2 layout A6,45.31,0,10.1,,0,,"repair on routed wires, port buffers kept; sign-off setup +52.8 ps; routing, parasitics, slack, electrical, port budgets pass"
detailed route,salu,closure-2 layout B6,25.50,0,,,0,,"bank B; whole top run: electrical failed on one pin, 0.3215 ns of 0.32"
detailed route,salu,closure-2 layout A7,41.22,0,10.6,,0,,"slew margin 10%; sign-off setup +48.0 ps; routing, parasitics, slack, electrical, port budgets pass"
detailed route,salu,closure-2 layout B7,35.94,0,7.5,,0,,"bank B; electrical failed on two pins, 0.351 and 0.348 ns"
detailed route,salu,closure-2 layout A8,41.22,0,10.6,,0,,"routed repair priced exactly; routing, parasitics, slack, electrical pass; flow of release 1.1"
detailed route,salu,closure-2 layout B8,35.94,0,,,0,,"bank B; electrical failed on two pins, 0.351 and 0.340 ns"
detailed route,salu,closure-2 layout B9,-32.35,,,,0,,"275 ps limit for the routed repair; all rounds undone; five slews up to 0.735 ns, setup -37.7 ps; dropped"
signoff,salu_bank,closure-2 bank B,40.7,0,14.0,,0,,"chains by leaf, scan-enable tree kept; whole run SIGNOFF PASS, 28 checks; not used by release 1.1"
signoff,salu_bank,release-1.1 candidate 64745e6,23.9,0,13.7,,0,4169.3,"whole run with --record from a fresh clone: SIGNOFF PASS, 28 checks (release 1.0's bank)"
signoff,salu,release-1.1 candidate 64745e6,48.0,0,10.6,,0,9024.8,"whole run from a fresh clone: SIGNOFF FAIL, 24 passed; equiv, rtl, gatesim, power, ir failed on a scan reorder fault (fixed in c85a927)"
detailed route,salu,closure-2 layout A10,27.57,0,9.7,,0,,"A8 with the scan reorder fault mended; equiv, routing, parasitics, slack, electrical pass; port budgets pass; release 1.1 layout"
signoff,salu_bank,release-1.1,23.9,0,13.7,,0,4169.3,"whole run with --record from a fresh clone at 11e68a4: SIGNOFF PASS, 28 checks; IR 0.46%"
signoff,salu,release-1.1,36.2,0,9.7,,0,9072.1,"whole run with --record from a fresh clone at 11e68a4: SIGNOFF PASS, 29 checks; IR 2.06%; every own check passes (port budgets at most 184.1 and 215.8 ps)"
signoff,salu_bank,closure-3 bank C,37.4,0,14.6,,0,4071.2,"chains leaf by leaf after the tree, scan-enable tree kept; whole run: 28 checks pass, record fails on cell area against release 1.1"
detailed route,salu,closure-3 layout C1,37.7,0,,,0,,"bank C, release 1.1's flow; not run through sign-off; one pin at 345.7 ps of slew on OpenROAD's extraction (router's timer at SS)"
signoff,salu,closure-3 layout C2,38.1,0,10.1,,0,,"bank C, slew ECO (two drivers sized up); equiv, routing, parasitics, slack, electrical pass; port budgets pass (at most 229.3 and 201.4 ps); own checks pass"
signoff,salu,closure-3 layout A11,36.2,0,9.7,,0,,"bank A, slew ECO (one driver sized up); equiv, routing, parasitics, slack, electrical pass; port budgets pass (at most 215.8 and 184.1 ps)"
signoff,salu_bank,release-1.2,37.4,0,14.6,,0,4071.2,"whole run with --record from a fresh clone at d4c681a: SIGNOFF PASS, 28 checks; IR 0.46%; chains leaf by leaf (bank C)"
signoff,salu,release-1.2,38.1,0,10.1,,0,8990.0,"whole run with --record from a fresh clone at d4c681a: SIGNOFF PASS, 29 checks; IR 2.06%; slew ECO sized up 2 drivers; every own check passes (port budgets at most 201.4 and 229.3 ps)"
eco repair,salu_bank,eco-1 E1,-80,,,,,,"new cells where the netlist update left them; -646 ps at the first OpenROAD extraction, repair stopped at -80 ps on the router's default price of area; not routed to a final"
eco netlist,salu_bank,eco-1 E2,,,,,5077,,"every new cell at the centroid of its pins: 5,077 router violations in the update logic; rejected"
eco repair,salu_bank,eco-1 E3,5.4,,17.2,,0,,"drivers of more than 8 loads among their loads, buffer groups on new nets of more than 20 loads; OpenROAD extraction after 3 rounds"
signoff,salu_bank,eco-1 E4,,,,,0,,"E3 on release 1.2 rebuilt: frozen placement fails on 840 changes (603 removed, 233 resized and shifted, 4 unchanged cells moved); no fillers in the final layout"
eco repair,salu_bank,eco-1 E5,-144.7,,17.2,,0,,"unchanged cells locked while placing and fillers put back after each round: the repair found no free site; failed"
eco repair,salu_bank,eco-1 E6,7.1,,17.2,,0,,"fillers once after the last round: clean after 4 rounds on OpenROAD's extraction; the same 4 unchanged cells moved by the repair's own legalization (E7, with the router's option to move no cells, the same)"
eco repair,salu_bank,eco-1 E8,-267.4,,17.3,,0,,"every cell locked before the repair: no cell sized, 5 rounds without gain; failed"
eco repair,salu_bank,eco-1 E9,4.0,,17.2,,0,,"unchanged cells returned to their places after each round; OpenROAD extraction after 5 rounds; frozen passes; the release 1.3 layout"
eco netlist,salu,eco-2 E1,,,,,,,"ECO 1's scan connection script on the top: stopped at the reset synchronizer flops, which are off the chains; no layout"
eco netlist,salu,eco-2 E2,37.8,,8.1,0,0,,"netlist update on release 1.3's top (5 gates in, 2 cells out, 9 in, 3 buffer groups); OpenROAD extraction within the aims with no repair round; the release 1.4 layout"
signoff,salu,eco-2 E2,38.1,0,10.1,,0,,"whole sign-off run before the release run: every check passed but record (not recorded); frozen 12 of 12, goals 8 of 8"
signoff,salu_bank_eco,release 1.4,4.1,0,17.2,,0,,"release run at f6222c0: SIGNOFF PASS, 29 passed"
signoff,salu,release 1.4 (release 1.3's top),38.1,0,10.1,,0,,"release run at f6222c0: SIGNOFF OPEN, 29 passed, frozen pending (tool); crossings pass with the narrowed rst_n entry"
signoff,salu,release 1.4 (ECO 2),38.1,0,10.1,,0,,"release run at f6222c0: SIGNOFF PASS, 30 passed; frozen 12 of 12, goals 8 of 8; own checks pass"
