run,date,commit,stage,wns_ps,tns_ps,hold_ps,overflow,drc,area_um2,cells,note
synth_1,2026-12-21,a80bfaf,synth,0,,,,,13897,39977,BEAMS 16; slack by synthesis estimate with DFFHQN flip-flops; area includes memories; SLVT 2.3%
placed_1,2026-12-21,a80bfaf,place_repair,-25.7,-353.5,-5.6,,,15426,,SLVT barred from layout repair; placement wires; hold before clock tree
placed_2,2026-12-21,a80bfaf,place_repair,13.0,0.0,-3.0,0,,15300,50743,SLVT allowed in repair; placement wires (global-route wires -68.3 ps); SLVT 5.6%
placed_3,2026-12-21,1f216e0,place_repair,1.8,0.0,-5.4,0,,15340,51226,core one row inside the outline; placement wires (global-route wires -56.3 ps); SLVT 6.3%
placed_4,2026-12-21,1f216e0,place_repair,7.9,0.0,-5.3,0,,15358,,rows cut at blockages; placement wires (global-route wires -114.3 ps on the pass-through bus)
placed_5,2026-12-21,603fd9b,place_repair,20.1,0.0,-5.0,0,,15380,51477,second repair on global-route wires with 10 ps margin; figures on global-route wires; SLVT 9.0%
placed_6,2026-12-21,8c9af0c,place_repair,34.5,0.0,-2.9,0,,15313,50687,freed scan_en bounded at 1 ns in the layout; global-route wires; SLVT 7.9%
cts_1,2026-12-21,8c9af0c,cts,22.2,0.0,5.7,,,15534,52650,memory clock pins 86 to 93 ps before the register mean of 284 ps; 1607 hold buffers; placement wires; propagated clocks
route_1,2026-12-21,abb0ad9,route_detail,28.0,0.0,7.8,0,2664,15640,,memory clock trunk; markers at register-file pin edges; slack on global-route wires
route_2,2026-12-21,abb0ad9,route_detail,29.7,0.0,7.3,0,304,15637,,trial: memories midway between M5 tracks; M6 shorts over memories
route_3,2026-12-21,abb0ad9,route_detail,18.1,0.0,7.2,519,0,15646,,trial: pins in the gaps with M6 capacity 0.2; overflow against the reduced capacity
route_4,2026-12-21,abb0ad9,route_detail,18.6,0.0,7.9,0,227,15656,,trial: pins in the gaps without adjustment; M6 shorts over memories
route_5,2026-12-21,abb0ad9,route_detail,20.4,0.0,7.6,0,77,15750,,trial: four-cut M5 to M8 strap vias; markers at one pin edge
route_6,2026-12-21,695857c,route_detail,26.9,0.0,6.8,0,0,15606,,M5 closed along the register files' pin edges; memories in their places
routed_1,2026-12-21,695857c,final,17.2,0.0,7.4,0,0,16125,,pipelined netlist (39485 cells); extracted; sign-off timing: setup 23.2 ps; shift hold -10.1 ps at scan_in[16]
signoff_1,2026-12-21,d9500ca,signoff,37.1,0.0,6.7,0,0,,,FAIL: net named as its buffer stopped every netlist check; VSS rail under the weight memories cut off
signoff_2,2026-12-21,76db548,signoff,30.7,0.0,5.3,0,0,16173,49092,FAIL: IR 4.08% at a lane 0 register file; 716 register-port crossings unlisted; outline 197.694 x 123.660 um
ir_1,2026-12-21,76db548,final,26.0,0.0,7.4,0,0,,,"trial: M9 10.8 um, M8 5.4 um, memory M5 1.44 um; IR 2.02% at a row end beside a memory"
signoff_3,2026-12-21,0eb8f19,signoff,52.4,0.0,6.3,0,0,16105,48577,SIGNOFF PASS; core M5 2.7 um; IR 0.87%; power 234.8 mW at TT
signoff_4,2026-12-21,4d0dc4f,signoff,52.4,0.0,6.3,0,0,16105,48577,make signoff from a clean checkout: SIGNOFF PASS (29 passed) and every own check passed; 38 minutes
clock_1,2026-12-21,891854e,final,,,,,,,,make clock-tree on the final database of signoff_4: core_clk insertion 245.5/179.0/141.1 ps mean SS/TT/FF; skew 17.3/15.3/14.8 ps; memory lead 71.6/48.1/34.7 ps
model_1,2026-12-21,8c1baf2,final,,,,,,,,make model-check on the views of signoff_4: 256 comparisons at SS and FF within 0.51 ps (tolerance 1 ps)
signoff_5,2026-12-21,2eb6f70,signoff,52.4,0.0,6.3,0,0,16105,48577,release 1.0: make signoff --release from a clean checkout beside the renewed limits: SIGNOFF PASS (29 passed); mutants 100%/100%; every own check and the view read-back passed; 33 minutes
signoff_6,2026-12-21,d9065bf,signoff,52.4,0.0,6.3,0,0,16105,48577,release 1.0: make signoff --release from a clean checkout: SIGNOFF PASS (29 passed); figures and views as signoff_5; every own check passed; 30 minutes
gate_1,2026-12-21,c856665,rtl,,,,,,,,make gate-check: five bench runs with every memory's clock enable equal to its access in every cycle; workload enabled shares 4.0% to 9.7% (covariance) and 21.7% to 23.2% (weight); fails on a lane that ignores the readout's bank and on one enabled while a tone is held
mutants_2,2026-12-21,167ba2a,rtl,,,,,,,,signoff --only coverage and mutants on the gated RTL: lines 100% and branches 98.8%; mutants 30 of 30 and 20 of 20; the inverted gated write clock of u_upd0.g_ram[8] drawn again and caught
signoff_7,2026-12-21,52e3a0a,signoff,49.0,0.0,6.8,0,0,16248,49506,memory clocks gated (layout of 5699088; later commits touch no flow input): SIGNOFF FAIL on record alone (power 97.3 against the recorded 234.8 mW; 40455 cells against 39465); goal power 97.3 of 115 mW met; memory lead 59.6/40.6/28.7 ps; IR 0.91%; every own check passed
ci_1,2026-12-21,e4d76c7,ci,,,,,,,,.ci/run in a fresh clone with an empty HOME: 16 passed and 0 failed (gate check; flow through routing with the flow gate 42.7 ps setup and 7.0 ps hold; floorplan; early; scan; four-state; bus tracks; views; model check; clock tree; equivalence; function) in 8 minutes 53 seconds
signoff_8,2026-12-21,8eb5f45,signoff,49.0,0.0,6.8,0,0,16248,49506,"record renewed: signoff run --record on a clean build of 8eb5f45 beside the lock (make signoff with --release --record was refused by the command): SIGNOFF PASS (28 passed; record written, not compared); figures equal to signoff_7; every own check passed in the same build"
signoff_9,2026-12-21,538aada,signoff,49.0,0.0,6.8,0,0,16248,49506,release 1.1: make signoff SIGNOFF_ARGS=--release from a clean checkout beside the lock: SIGNOFF PASS (29 passed; record compared with signoff_8's); goals tone_cycles 103.94 and die area and power 97.3 of 115 mW met; final DEF and views the same as signoff_7's; every own check passed; 33 minutes
signoff_10,2026-12-21,d9065bf,signoff,52.4,0.0,6.3,0,0,16105,48577,release 1.0 rebuilt: make signoff from a clean checkout of d9065bf beside today's lock: SIGNOFF PASS (29 passed; record compared with 1.0's); every own check passed; 42 minutes beside other runs
eco_1,2026-12-21,a4d3c27,eco,32.7,0.0,7.0,0,0,,49650,first trial of the counter clear ECO on the routed 1.1 database (edit script not yet committed): RVT decode; 144 cells in filler sites; router 0 markers; clear path 32.7 ps at SS below 1.1's worst 42.7 ps (runs/eco.rst)
eco_2,2026-12-21,a4d3c27,eco,42.7,0.0,7.0,6,,,49650,second trial with LVT cells and a BUFx6f driver and INVx3 for each counter: clear path 188.3 ps and worst path 42.7 ps at SS; the first make eco on it stopped in the edit stage with 6 gcell edges over capacity by the register block
eco_3,2026-12-21,33bdd6a,eco,42.7,0.0,7.0,0,0,,49650,make eco: decode north of the edge strip; 144 cells; 441 fillers removed; 290 nets touched; no overflow or router marker; flow extraction 42.7/22.7 ps at SS and 175.3/7.0 ps at FF
eco_frozen,2026-12-21,33bdd6a,signoff,,,,,,,,signoff --only frozen on eco_3 with the fillers under except: failed (except matches no change); entry removed; cells_added 144 and nets_rerouted 468
eco_layout1,2026-12-21,bc8278f,signoff,48.9,0.0,6.8,0,0,,49650,signoff --only every logic layout and timing check on eco_3: all 22 passed (antenna not applicable); power 97.27 mW; IR 0.91/0.88%; setup 48.9/136.6/177.7 ps and hold 22.3/12.5/6.8 ps at SS/TT/FF
eco_function1,2026-12-21,89b7fed,signoff,,,,,,,,signoff --only lock design bench coverage mutants gatesim on the patched copy: all passed; 12 bench runs; coverage 100/98.8%; mutants 30/30 and 20/20
signoff_11,2026-12-21,bc8278f,signoff,48.9,0.0,6.8,0,0,,49650,record of the ECO configuration: signoff run signoff/nie_eco1.toml --record on eco_3's database beside the lock (later commits touch no input of the ECO's stages): SIGNOFF PASS (29 passed; record written); goals cells_added 144 of 288 and nets_rerouted 468 of 600 and power 97.27 of 115 mW met
ci_2,2026-12-21,4113cef,ci,,,,,,,,.ci/run in a fresh clone with an empty HOME: 21 passed and 0 failed (1.1's checks as ci_1; the ECO's patched copy with its function checks; the ECO through routing with its flow gate 42.7 ps setup and 7.0 ps hold; its equivalence proof) in 12 minutes 20 seconds
signoff_12,2026-12-21,0022f1e,signoff,48.9,0.0,6.8,0,0,,49650,release 1.2: make signoff SIGNOFF_ARGS=--release from a clean checkout beside the lock: 1.1's database rebuilt and signed off (SIGNOFF PASS; 29 passed; record compared) then the ECO on it (SIGNOFF PASS nie_eco1; 30 passed; frozen 0 changes; goals cells_added 144 and nets_rerouted 468 and power 97.27 mW met; record compared); every own check passed on both; final DEFs and views but the GDS's time stamp the same as the working builds; 61 minutes
ci_3,2026-12-22,f7e4f46,ci,,,,,,,,.ci/run in a fresh clone with an empty HOME after release 1.2: 21 passed and 0 failed (as ci_2; the views step now builds and reads back 1.2's views too) in 13 minutes 55 seconds
layout_20a,2026-12-22,a932774,final,26.2,0.0,7.0,0,0,16274,50126,release 2.0 at 625 ps: first build with the spare cells (528 in 44 clusters); synthesis 40804 cells; placed core_clk setup 52.3 ps; flow extraction SS setup 26.2 and FF hold 7.0 ps; ECO stage 0 rounds with 445 clock nets' wires unchanged; 1 minute 39 seconds
signoff_13,2026-12-22,a932774,signoff,30.1,0.0,7.0,0,0,16274,50126,first whole sign-off at 625 ps on layout_20a's database: SIGNOFF FAIL on record alone (period 0.625 against the recorded 0.678; setup 30.1 against 49.0 ps; power 101.68 against 97.26 mW; excepted endpoints 844 against 332); goals tone_cycles 103.95 and die area and power 101.68 of 115 mW met; every own check passed; footprint equal to 1.1's LEF built from 538aada
ci_4,2026-12-22,34bfdef,ci,,,,,,,,.ci/run in a fresh clone with an empty HOME on release 2.0's first layout: 17 passed and 0 failed (function checks; memory clock enable check; the flow through routing with its gate 26.2 ps setup and 7.0 ps hold; floorplan check; early run; scan shift; four-state check; bus tracks; views; model check; clock tree; network report; equivalence) in 4 minutes 51 seconds
layout_20b,2026-12-22,eb687fa,final,31.8,0.0,6.0,0,0,16290,49933,spare flip-flops stitched into the core_clk chains (16 x 636); scan shift 11485 bits; pass-through first stage 3.9 ps early at SS and 1.9 ps late at FF; ECO stage 0 rounds
signoff_14,2026-12-22,d459510,signoff,35.7,0.0,6.2,0,0,16290,49933,whole sign-off on layout_20b: SIGNOFF FAIL on record alone (1.2's figures); goals period_core_clk_ns 0.625 and power 101.62 of 115 mW and tone_cycles and die area met; IR 1.13% VDD 0.95% VSS; every own check passed
signoff_15,2026-12-22,d459510,signoff,35.7,0.0,6.2,0,0,16290,49933,"record renewed for release 2.0: signoff run signoff/nie.toml --record on layout_20b's database (later commits touch no input of the layout): SIGNOFF PASS (28 passed; record written, not compared); figures equal to signoff_14; the rows of the ECO configuration of 1.2 dropped from runs/signoff.csv (they stand at 0022f1e)"
signoff_16,2026-12-22,9e77492,signoff,35.7,0.0,6.2,0,0,16290,49933,release 2.0: make signoff SIGNOFF_ARGS=--release from a clean checkout beside the lock: SIGNOFF PASS (29 passed; record compared with signoff_15's); goals period 0.625 ns and power 101.62 of 115 mW and tone_cycles 103.95 and die area met; every own check passed; final DEF and LEF and slow Liberty equal to layout_20b's; 14 minutes 44 seconds
ci_5,2026-12-22,d897e84,ci,,,,,,,,.ci/run in a fresh clone with an empty HOME after release 2.0: 17 passed and 0 failed (as ci_4; the flow's gate 31.8 ps setup and 6.0 ps hold on the layout with the spare flip-flops in the chains) in 4 minutes 56 seconds
eco_probe_1,2026-12-22,d897e84,eco,34.8,0.0,7.1,,,,,probe outside the project: one forced ECO round on layout_20b with a 40 ps setup margin; the router redrew 4 clock leaf nets and the clock wire guard stopped the stage
eco_probe_2,2026-12-22,37c0b99,final,35.9,0.0,7.1,0,0,16295,,"scratch clone with the ECO stage holding the clock nets and its setup margin at 40 ps: 2 rounds; 445 clock nets' wires unchanged; 0 router markers; signoff --only placement routing drc lvs slack electrical parasitics clocks grid equiv structure: 11 passed (setup 36.0 ps, hold 7.0 ps)"
signoff_17,2026-12-22,4bc3e85,signoff,35.7,0.0,6.2,0,0,16290,49933,release 2.0 again after the ECO stage's clock holding and the flow check's utilization: make signoff SIGNOFF_ARGS=--release from a clean checkout beside the lock: SIGNOFF PASS (29 passed; record compared with signoff_15's); every own check passed; final DEF equal to layout_20b's and LEF equal to 1.1's; 15 minutes 36 seconds
ci_6,2026-12-22,a92eb31,ci,,,,,,,,.ci/run in a fresh clone with an empty HOME after release 2.0's second release run: 17 passed and 0 failed (as ci_5; the flow's gate also states the utilization 55.25% with and 54.84% without the spare cells) in 4 minutes 43 seconds
layout_21a,2026-12-22,63996ef,final,31.8,0.0,7.2,0,0,16350,50662,level nie_compact first floorplan (186.624 x 116.640 um; lanes in pair columns of three and of two and one with the weight memories over the second pair): placed setup 66.1 ps at SS; global route 0 overflow and 538245 um of wire (nie 539144); routed flow extraction setup 31.8 ps SS and hold 7.2 ps FF; 0 router markers; ECO stage 0 rounds; 480 spares 1.03%; placed utilization 63.54/63.99% without/with spares
signoff_18,2026-12-22,63996ef,signoff,36.0,0.0,6.2,0,0,16350,50662,whole sign-off of nie_compact on layout_21a: SIGNOFF FAIL on record alone (no rows for the level yet) and 28 passed; die area 21767.8 um2; power 102.58 mW; IR 1.29%; clock mean SS 239.5 ps skew 21.8 ps; DRC stock markers 34311; 12 minutes 7 seconds
signoff_19,2026-12-22,e041c71,signoff,36.0,0.0,6.2,0,0,16350,50662,record of nie_compact: signoff run signoff/nie_compact.toml --record on layout_21a's database: SIGNOFF PASS (28 passed; 14 figures written to runs/signoff.csv; not compared); figures equal to signoff_18's; 13 minutes 58 seconds with other runs beside it
nie_rebuild_1,2026-12-22,63996ef,final,31.8,0.0,6.0,0,0,16290,49933,level nie rebuilt from its netlist under the shared two-level flow (its floorplan moved into flow/levels/nie): final DEF byte for byte layout_20b's (sha256 5c18c751...); rebuilt again after each later change to the shared settings with the same result
signoff_20,2026-12-22,b0d9407,signoff,,,,,,,,trial of make signoff over both levels on a branch before the record of nie_compact: level nie SIGNOFF PASS (28 passed) and every own check passed; level nie_compact SIGNOFF FAIL on record alone (no rows yet) and the floorplan check failed on the 13.4 um strip over pair A's top memories; 28 minutes 16 seconds with other runs beside it
ci_7,2026-12-22,25e49e2,ci,,,,,,,,.ci/run in a fresh clone with an empty HOME on a branch: both levels through detailed routing and their checks; 32 passed and 1 failed (nie_compact floorplan check on the north strip; the check was then made to judge such a strip by its rows) in 10 minutes 14 seconds with other runs beside it
signoff_21,2026-12-22,229634e,signoff,35.7,0.0,6.2,0,0,16290,49933,release 2.1 level nie: make signoff SIGNOFF_ARGS=--release from a clean checkout beside the lock (one run over both levels): SIGNOFF PASS (29 passed; record compared); every own check passed; final DEF equal to layout_20b's and LEF equal to 1.1's; figures equal to signoff_14's
signoff_22,2026-12-22,229634e,signoff,36.0,0.0,6.2,0,0,16350,50662,release 2.1 level nie_compact in the same run: SIGNOFF PASS (29 passed; record compared with signoff_19's); every own check passed with the pin order against level nie's LEF; final DEF equal to layout_21a's; figures equal to signoff_19's; the whole run over both levels and the memory clock enable check took 27 minutes 25 seconds
ci_8,2026-12-22,b92290f,ci,31.8,0.0,6.0,0,0,,,memory clock enable check and function checks beside both levels through detailed routing with their gates and own checks (floorplan; early run; scan shift; four-state; bus tracks; views and read-back; pin order; model check; clock tree; networks; equivalence): .ci/run in a fresh clone of main with an empty HOME; 35 passed and 0 failed in 15 minutes 25 seconds alone on the machine; figures are level nie's flow gate (nie_compact's: setup 31.8 ps and hold 7.2 ps)
eco_1,2026-12-22,89d57ce,eco,-14.2,-14.2,6.0,0,0,,,level nie_eco2 first mapping on layout_20b's database: 21 spares in 5 clusters; read-back ORed after the read-data hold register's AO32; 0 overflow and 0 router markers; flow extraction setup -14.2 ps at SS on held_addr_q to rdata_hold_q[0] (the crossing's 625 ps bound); failed
eco_2,2026-12-22,89d57ce,eco,29.2,0.0,6.0,0,0,,,second mapping: the read-back enters the AO32's hold side (23 spares in 6 clusters); 50 nets routed again; 0 markers; 445 clock nets with unchanged wires; setup 29.2 ps SS and hold 6.0 ps FF; each used spare's FF hold at least 13.4 ps; its QN nets broke four scan chains (found by signoff_23)
signoff_23,2026-12-22,89d57ce,signoff,35.0,0.0,6.2,0,0,,,first whole sign-off of nie_eco2 on eco_2: SIGNOFF FAIL with 24 passed; structure and constrained failed on four scan inputs left undriven; frozen could not read the start database (its schema is newer than the checker's); design failed on 13 bench runs (at most 12); goals and record not reached; power 101.63 mW
prove_1,2026-12-22,89d57ce,equiv,,,,,,,,patch netlist applied to layout_20b's netlist with new cells and proved against the patched RTL: INCONCLUSIVE after 198 s (no relation between registers found; differing points around a weight memory's write enable); not a pass
eco_3,2026-12-22,89d57ce,eco,29.1,0.0,6.0,0,0,,,the used spare flip-flops keep their QN on their scan nets; 0 markers; clock wires unchanged; setup 29.1 ps SS and hold 6.0 ps FF
own_eco2_1,2026-12-22,39c37d0,checks,29.1,0.0,6.0,0,0,,,own checks of nie_eco2 on eco_3: flow gate and floorplan (on nie's placed DEF) and four-state reset and bus tracks (29%) and networks and clock tree and views and pin order (same) and model check (0.52 ps) and scan shift (17 chains 11485 bits) passed; footprint against 2.0's LEF equal in size and origin and all 1378 pins and their order with only the cell name differing (nie_eco2_top by design) so it fails as written; the project's own equivalence run ended INCONCLUSIVE (not a pass) while sign-off's equiv and rtl passed
signoff_24,2026-12-22,ba2f61b,signoff,35.1,0.0,6.2,0,0,,,whole sign-off of nie_eco2 on eco_3: SIGNOFF FAIL on record alone (no rows for the level yet) with 29 passed; frozen with cells added and removed and moved and resized all 0 and layers V7 to M9 unchanged; equiv and rtl passed against the patched RTL; structure and constrained passed; power 101.63 mW; 25 minutes beside other runs
signoff_25,2026-12-22,62911d4,signoff,35.1,0.0,6.2,0,0,,,record of nie_eco2: signoff run signoff/nie_eco2.toml --record on eco_3's database: SIGNOFF PASS (29 passed; 14 figures written to runs/signoff.csv; not compared); IR 1.13%; clock latency 232.7 ps and skew 21.0 ps at SS (2.0: 231.9 and 22.5 by make clock-tree); power 101.63 mW (2.0: 101.62); 24 minutes
release_22a,2026-12-22,9fd5813,signoff,,,,,,,,release trial for 2.2: make signoff SIGNOFF_ARGS=--release from a clean clone with an empty HOME and build folder over three levels: nie SIGNOFF PASS (29 passed; record compared) with its own checks passed and nie_compact SIGNOFF PASS (29 passed; record compared) in the first hour; nie_eco2 had not been reached when this row was written; not a release
prove_2,2026-12-22,91a0d0e,equiv,,,,,,,,make eco-prove: the patch netlist applied to layout_20b's netlist with its four flip-flops named as their registers in the patched RTL's synthesis: EQUIVALENT against the patched RTL in 6 s (prove_1 had ended INCONCLUSIVE because those four kept names that pair with nothing)
own_eco2_2,2026-12-22,91a0d0e,checks,,,,,,,,own checks of nie_eco2 on eco_3 rebuilt from committed files (final DEF of layout_20b as start): make equiv EQUIVALENT in 7 s on the routed netlist with the four used spare flip-flops named as their registers; make footprint against 2.0's LEF equal under the cell name nie_eco2_top (size and origin and 1378 pins and order); make clock-tree core_clk register mean 230.6 / 167.8 / 131.9 ps (2.0: 231.9 / 168.7 / 132.7) with the memory branch unchanged; make eco-wire-length +618.4 um in all and +425.3 um on the 46 nets routed again with 419 other nets moved by the router; make networks as own_eco2_1
equiv_fault_1,2026-12-22,91a0d0e,equiv,,,,,,,,make eco-equiv-fault: the routed netlist with the tone's and the z-out's copies swapped in the register map: INCONCLUSIVE after 65 s so the check fails as it must on a bad input
hold_1,2026-12-22,91a0d0e,eco_route,,,,,42,,,probe not committed: eco/route.tcl with every net that has a wire held as the clock nets are (53947 nets) so that the router routes only the 46 changed nets: 42 violations left (26 end-of-line keep-out and 10 corner spacing and 6 end-of-line spacing) in 3 min 17 s; the stage keeps the other nets free
gate_eco2_1,2026-12-22,46773a6,checks,,,,,,,,make gate-check LEVEL=nie_eco2 on the patched RTL and bench: five runs with each memory's clock enable equal to its access in every cycle
ci_10,2026-12-22,91a0d0e,ci,,,,,,,,.ci/run in a fresh clone with an empty HOME: 52 passed and 0 failed in 9 min 1 s on 15 cores with the levels in two chains side by side (nie then nie_eco2 beside nie_compact); nie_eco2 equivalence 8 s and masks 55 s and masks fault 54 s and equivalence fault 78 s; the lock check was not applicable in this clone since no lock stands beside it
bench_eco2_2,2026-12-22,65bbbc6,bench,,,,,,,,level nie_eco2's bench with CONTROL writes met by a core reset: +test=config +control passes on the patched RTL for seeds 1 to 3 (1 write acknowledged before the reset and 4 lost and 12 kept) and the twelve runs without +control pass unchanged; hand mutants of the register's reset: a reset one cycle late fails only the new cases; write over reset (two forms) and no reset while a write is pending pass both benches (the first is the same logic and the reset outlasts the others)
bench_eco2_3,2026-12-22,65bbbc6,signoff,,,,,,,,signoff run signoff/nie_eco2.toml --only design and bench and coverage and mutants with the new reset cases: 4 passed; lines 100% (719 of 719) and branches 98.8% (242 of 245); mutants 30 of 30 and 20 of 20 in control logic; 1 min 21 s
ci_11,2026-12-22,2954e79,ci,,,,,,,,.ci/run in a fresh clone with an empty HOME beside the release run release_22c: 53 passed and 0 failed in 13 min 24 s on 15 cores; nie_eco2 adds the memory clock enable check on the patched RTL (7 s) and equivalence 16 s; the lock check was not applicable in this clone since no lock stands beside it
release_22c,2026-12-22,2954e79,signoff,,,,,,,,release trial for 2.2 from a clean clone with an empty HOME and build folder beside the lock: nie and nie_compact SIGNOFF PASS (29 passed each; record compared) with every own check passed; nie_eco2 SIGNOFF FAIL with 30 checks unable to run because build/nie_eco2/design.json and synth.v were not built (its stages do not need them and earlier runs had them from CI's synthesis) and check-floorplan failing on the missing synth.v; its other own checks passed; 33 min 47 s; not a release
signoff_26,2026-12-22,c5e78e4,signoff,35.7,0.0,6.2,0,0,24446.8,,release 2.2 (release_22d) level nie with --release: SIGNOFF PASS (29 passed; record compared 16 of 16); final DEF sha256 5c18c751 (layout_20b); every own check passed
signoff_27,2026-12-22,c5e78e4,signoff,36.0,0.0,6.2,0,0,21767.8,,release 2.2 (release_22d) level nie_compact with --release: SIGNOFF PASS (29 passed; record compared 16 of 16); final DEF sha256 0ae5310d (layout_21a); every own check passed
signoff_28,2026-12-22,c5e78e4,signoff,35.1,0.0,6.2,0,0,24446.8,,release 2.2 (release_22d) level nie_eco2 with --release: SIGNOFF PASS (30 passed; record compared 16 of 16; frozen 11 of 11 with 0 changes; goals 0 cells added and removed and moved and resized); setup SS / TT / FF 35.1 / 105.1 / 138.4 ps and hold 20.2 / 11.9 / 6.2 ps; shift 6659 and 6.2 ps; IR 1.13% / 0.95%; power 101.63 mW; port register skew 13.1 ps; final DEF sha256 12eb6b5d (eco_3); every own check passed with footprint and masks and the memory clock enable check on the patched RTL
release_22d,2026-12-22,c5e78e4,signoff,,,,,,,,release 2.2: one make signoff SIGNOFF_ARGS=--release from a clean clone with an empty HOME and build folder beside the lock: SIGNOFF PASS on nie and nie_compact and nie_eco2 (signoff_26 to signoff_28) with every own check passed on each and gate-check passed; 42 min 16 s
ci_12,2026-12-22,6758632,ci,,,,,,,,.ci/run in a fresh clone with an empty HOME after the release: 53 passed and 0 failed in 10 min 28 s on 15 cores; the lock check was not applicable in this clone since no lock stands beside it
layout_23a,2026-12-23,3a7c89d,final,13.2,0.0,7.0,0,0,21970,50513,level nie_w128 first floorplan (187.488 x 117.180 um; 2.0's memory arrangement at 14 um strips and channels with the four weight memories as two facing pairs at the north centre): synthesis 40727 cells in 18 s; placed setup 39.8 ps at SS; global route 0 overflow and 521528 um of wire (nie 539144); routed flow extraction setup 13.2 ps SS and hold 7.0 ps FF; 0 router markers; ECO stage 0 rounds; 528 spares 1.14%; starting utilization 62.05%; placed utilization 55.43/55.86% without/with spares
signoff_29,2026-12-23,3a7c89d,signoff,14.2,0.0,6.9,0,0,21969.8,40705,whole sign-off of nie_w128 on layout_23a: 28 passed and failed only the record (no rows for the level yet); setup SS / TT / FF 14.2 / 90.6 / 125.2 ps (pt_in_data[418] at SS) and hold 12.7 / 12.3 / 6.9 ps; shift 6673 and 6.9 ps; IR 1.00% / 1.19%; power 108.05 mW (memories 55.51 mW); port register skew 8.0 ps; coverage 100% / 98.8%; mutants 30 of 30 and 20 of 20; 12 min 30 s
own_w128_1,2026-12-23,51c62c0,checks,13.2,0.0,7.0,0,0,,,own checks of nie_w128 on layout_23a with each level's memory counts: floorplan (62.05% starting) and clock tree (40 memory clock pins and lead 57.0 ps at SS) and bus tracks (38% and fullest band 80%) and networks (broadcast 29.2 ps and enable 127.1 ps) and flow gate and views read-back under nie_w128_top and model check (0.46 ps) and pin order (same and largest move 7.2 um) passed; memory derate 1.10 on all four weight memories (2.0's file gives 1.00 and 1.05 and fails); reports of nie and nie_eco2 byte-identical before and after; every fault target failed its bad input as it must
bench_w128_1,2026-12-23,7d1c094,bench,,,,,,,,level testbench nie_w128_tb on the twelve runs (make LEVEL=nie_w128 level-bench): 12 passed in 15 s; workload holds 478 of 576 writes behind a read with 7 of 9 loads at full rate; burst 123 of 192 with 1 of 3; memory clock enable check over 22 memories passed on five runs; eleven broken copies each caught (make bench-assert-fault); signoff --only design and bench and coverage and mutants on the level: coverage 100% / 98.8% and mutants 30 of 30 and 20 of 20 in 76 s
signoff_30,2026-12-23,0b3d19e,signoff,14.2,0.0,6.9,0,0,21969.8,40705,signoff run signoff/nie_w128.toml --record on layout_23a: SIGNOFF PASS with 28 passed and 14 figures written to runs/signoff.csv; figures as signoff_29
ci_13,2026-12-23,a8492ae,ci,,,,,,,,.ci/run in a fresh clone with an empty HOME beside the lock and beside signoff_30: 81 passed and 1 failed in 14 min 14 s on 15 cores with four levels in three chains; the failure was nie_w128's function run whose design check found the level's constraint copies not yet built (fixed in 045b07d); def-compare passed on all three released levels
ci_14,2026-12-23,55568e7,ci,,,,,,,,.ci/run in a fresh clone with an empty HOME beside the lock: 82 passed and 0 failed in 13 min 25 s on 15 cores beside release_23b; def-compare passed on the three released levels
release_23a,2026-12-23,bc47d3d,signoff,,,,,,,,trial release run of release 2.3 from a clean clone: stopped before its end since the specification corrections and the bus-track report of 55568e7 were to go in first; decided nothing
signoff_31,2026-12-23,55568e7,signoff,,,,,,24446.8,,release 2.3 (release_23b) level nie with --release: SIGNOFF PASS (29 passed; record compared 16 of 16); every own check passed; the run's log and reports were lost when the machine was replaced
signoff_32,2026-12-23,55568e7,signoff,,,,,,21767.8,,release 2.3 (release_23b) level nie_compact with --release: SIGNOFF PASS (29 passed; record compared 16 of 16); every own check passed; log lost with the machine
signoff_33,2026-12-23,55568e7,signoff,,,,,,24446.8,,release 2.3 (release_23b) level nie_eco2 with --release: SIGNOFF PASS (30 passed; record compared 16 of 16); every own check passed; log lost with the machine
signoff_34,2026-12-23,55568e7,signoff,,,,,,21969.8,,release 2.3 (release_23b) level nie_w128 with --release: SIGNOFF PASS (29 passed; record compared 16 of 16); every own check passed; log lost with the machine
release_23b,2026-12-23,55568e7,signoff,,,,,,,,release 2.3: one make signoff SIGNOFF_ARGS=--release from a clean clone with an empty HOME and build folder beside the lock: SIGNOFF PASS on the four levels (signoff_31 to signoff_34) with every own check and gate-check and def-compare passed; 55 min 58 s; its log and reports were lost when the machine was replaced before they were committed so release_23c repeats it
signoff_35,2026-12-23,512ba01,signoff,35.7,0.0,6.2,0,0,24446.8,40784,release 2.3 (release_23c) level nie with --release: SIGNOFF PASS (29 passed; record compared 16 of 16); power 101.62 mW; final DEF sha256 5c18c751 (layout_20b); every own check passed
signoff_36,2026-12-23,512ba01,signoff,36.0,0.0,6.2,0,0,21767.8,40784,release 2.3 (release_23c) level nie_compact with --release: SIGNOFF PASS (29 passed; record compared 16 of 16); power 102.58 mW; final DEF sha256 0ae5310d (layout_21a); every own check passed
signoff_37,2026-12-23,512ba01,signoff,35.1,0.0,6.2,0,0,24446.8,41847,release 2.3 (release_23c) level nie_eco2 with --release: SIGNOFF PASS (30 passed; record compared 16 of 16; frozen passed); power 101.63 mW; final DEF sha256 12eb6b5d (eco_3); every own check passed
signoff_38,2026-12-23,512ba01,signoff,14.2,0.0,6.9,0,0,21969.8,40705,release 2.3 (release_23c) level nie_w128 with --release: SIGNOFF PASS (29 passed; record compared 16 of 16); power 108.05 mW; wire 417900 um; final DEF sha256 34f29d20 (layout_23a); every own check passed
release_23c,2026-12-23,512ba01,signoff,,,,,,,,release 2.3: one make signoff SIGNOFF_ARGS=--release from a clean clone of 512ba01 (55568e7 and the README) with an empty HOME and build folder beside the lock on a replaced machine: SIGNOFF PASS on the four levels (signoff_35 to signoff_38) with every own check and gate-check and def-compare passed; 69 min 4 s beside ci_15
ci_15,2026-12-23,512ba01,ci,,,,,,,,.ci/run in a fresh clone with an empty HOME beside the lock on a replaced machine: 82 passed and 0 failed in 18 min 27 s on 15 cores beside release_23c; def-compare passed on the three released levels
so_before,2026-12-23,ca43a2c,bench,,,,,,,,signoff run --only bench on release 2.3's RTL beside the new locked bench: burst failed (40 tones and 40 readouts of one subband in 8073 cycles against 7920) and core_reset failed (CONFIG read executed in cycle 47341 with a 4-cycle core reset from 47343 returned 0x00004438)
so_after,2026-12-23,e139f38,bench,,,,,,,,signoff run --only design and bench on the corrected RTL: all 12 runs passed; burst's 40 tones and 40 readouts in 5668 cycles; both pending rows then removed
probe_24a,2026-12-23,e139f38,probe,,,,,,,,probe outside the project: ten of the locked bench's runs (all but cfg_reset and counter_clear_reset) with a monitor beside the design; 965 of 969 tones decided at the 35th edge after the last sample's edge; readies high 130 cycles after the internal reset ends in 203 resets; every delayed readout started at c + 105 after its tone's last sample
layout_24a,2026-12-23,e139f38,final,15.7,0.0,5.0,0,0,24446.8,40715,level nie laid out again by the flow on the corrected RTL with 2.0's floorplan: pass-through input worst at SS; 0 ECO rounds; 0 router markers; 2 min 8 s
layout_24b,2026-12-23,e139f38,final,31.7,0.0,6.1,0,0,21767.8,40715,level nie_compact laid out again by the flow on the corrected RTL with 2.1's floorplan: 0 ECO rounds; 0 router markers
layout_24c,2026-12-23,e139f38,final,31.1,0.0,6.5,0,0,21969.8,40756,level nie_w128 laid out again by the flow on the corrected RTL with 2.3's floorplan: 0 ECO rounds; 0 router markers
eco_24a,2026-12-23,fbcd3b0,eco,14.5,0.0,5.0,0,0,24446.8,,level nie_eco2 on layout_24a with the patch's ports found by function in the new netlist: 23 spares; 46 nets routed again (19 new); +746.5 um of wire; no overflow or router marker
prove_24a,2026-12-23,fbcd3b0,equiv,,,,,,,,make eco-prove on layout_24a's netlist: EQUIVALENT against the patched RTL in 11 s
signoff_24a,2026-12-23,e139f38,signoff,35.7,0.0,6.6,0,0,21969.8,40734,whole sign-off of nie_w128 on layout_24c: failed only the record (2.3's figures) and the gatesim and mutants pending rows (nothing failed under them); the runs of nie and nie_compact started beside it were stopped by the machine running out of memory
signoff_24a_eco2,2026-12-23,fbcd3b0,signoff,15.8,0.0,4.8,0,0,24446.8,40892,whole sign-off of nie_eco2 on eco_24a: failed only the record and the gatesim and mutants pending rows; frozen passed
signoff_24b,2026-12-23,fbcd3b0,signoff,17.8,0.0,4.8,0,0,24446.8,40695,whole sign-off of nie on layout_24a: 28 passed and failed only the record (setup 17.8 ps against 2.3's 35.7 ps)
own_24a,2026-12-23,51229ca,checks,,,,,,,,every own check on the four layouts passed: floorplan and four-state reset and scan shift and networks and flow gate and equivalence and bus tracks (33/33/33/35%) and clock tree and model check (0.54/0.57/0.54/0.59 ps) and pin order and each level's own checks and the memory clock enable check; nie's LEF byte for byte release 2.3's
signoff_39,2026-12-23,8f30a05,signoff,36.0,0.0,6.0,0,0,21767.8,40695,record of nie_compact on layout_24b: signoff run --record: SIGNOFF PASS (28 passed; 14 figures written); power 101.31 mW; IR 1.32% / 1.34%
signoff_40,2026-12-23,51229ca,signoff,35.7,0.0,6.6,0,0,21969.8,40734,record of nie_w128 on layout_24c: SIGNOFF PASS (28 passed; 14 figures written); power 107.19 mW; IR 1.18% / 0.92%
signoff_41,2026-12-23,51229ca,signoff,15.8,0.0,4.8,0,0,24446.8,40892,record of nie_eco2 on eco_24a: SIGNOFF PASS (29 passed; 14 figures written; frozen passed with 0 cells added or removed or moved or resized); power 101.95 mW
signoff_42,2026-12-23,51229ca,signoff,17.8,0.0,4.8,0,0,24446.8,40695,record of nie on layout_24a: SIGNOFF PASS (28 passed; 14 figures written); power 101.94 mW; IR 0.68% / 0.76%
ci_16,2026-12-23,d83e218,ci,,,,,,,,.ci/run in a fresh clone with an empty HOME beside the lock: 82 passed and 0 failed in 12 min 35 s; def-compare passed on the four levels from the clean build
signoff_43,2026-12-23,37969fb,signoff,17.8,0.0,4.8,0,0,24446.8,40695,release 2.4 (release_24a) level nie with --release: SIGNOFF PASS (29 passed; record compared 16 of 16); power 101.94 mW; final DEF sha256 c0c92c02 (layout_24a); every own check passed
signoff_44,2026-12-23,37969fb,signoff,36.0,0.0,6.0,0,0,21767.8,40695,release 2.4 (release_24a) level nie_compact with --release: SIGNOFF PASS (29 passed; record compared 16 of 16); power 101.31 mW; final DEF sha256 33431773 (layout_24b); every own check passed
signoff_45,2026-12-23,37969fb,signoff,15.8,0.0,4.8,0,0,24446.8,40892,release 2.4 (release_24a) level nie_eco2 with --release: SIGNOFF PASS (30 passed; record compared 16 of 16; frozen passed); power 101.95 mW; final DEF sha256 7e2aca7b (eco_24a); every own check passed
signoff_46,2026-12-23,37969fb,signoff,35.7,0.0,6.6,0,0,21969.8,40734,release 2.4 (release_24a) level nie_w128 with --release: SIGNOFF PASS (29 passed; record compared 16 of 16); power 107.19 mW; final DEF sha256 75bab8a8 (layout_24c); every own check passed
release_24a,2026-12-23,37969fb,signoff,,,,,,,,release 2.4: one make signoff SIGNOFF_ARGS=--release from a clean clone of 37969fb with an empty HOME and build folder beside the lock: SIGNOFF PASS on the four levels (signoff_43 to signoff_46) with every own check and gate-check and def-compare passed; 72 min 23 s
