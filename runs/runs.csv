run,commit,stage reached,wns_ps,tns_ps,hold_ps,overflow,drc,cell_area_um2,cells,note
synth-first,ad8f412,synthesis,+1,0,,,,,47757,first full netlist; SLVT on the crossbar-to-lane path
floorplan-pairs,8711ffe,global route,+25.6,0,,525 edges short,,,56831,two banks' pins in one 12 um channel; route failed
floorplan-single,8711ffe,global route,+25.6,0,,0 edges short,,,56831,one pin channel per edge bank; route completed
place-1,41c739c,placement,+26.3,0,,,,8372.8,55763,first placement; SS ideal clock
route-1,9dad823,detailed route,-197.8,-14176.7,+7.2,5128 tracks,5468,,66477,flat 16:1 muxes; router left violations over the tables
route-2,9dad823,detailed route,+19.6,0,+6.0,,9955,,,group muxes (6 groups); still congested above the tables
route-3,e768c76,finish,-38.9,-3073.4,+8.4,34 tracks,0,,66477,muxes by side of the band; first clean route
signoff-1,e768c76,sign-off,-47.5,-2115,+7.1,34 tracks,42 (M4.S.2),9473.1,66477,first whole sign-off; name clash stopped seven checks
signoff-2,60c55e4,sign-off,-33.6,-313,+2.4,23 tracks,42 (M4.S.2),9426.7,66375,IR 5.5%; out_ready buffer removed by repair; ECO locked too early
signoff-3,95137b8,sign-off,+6.4,0,+8.9,23 tracks,42 (M4.S.2),9506.6,67045,setup and hold met; IR 4.43% VDD and 5.50% VSS; M4.S.2 in the tables' abstract
clock-3,95137b8,clock report,,,,,,,,insertion 332/231/266 ps and skew 50/40/42 ps at SS/FF/TT over every register and SRAM clock pin
scan-3,a078cfe,scan and reset checks,,,,,,,,20 chains of 459 to 460 shifted at 5 ns; SRAM enables low; reset table met from all X
pdn-mesh-10um,95137b8,sign-off power and ir,-13.8,-362.3,+9.2,40 tracks,0,,,M8/M9 at 10 um: IR 2.17%; setup after the ECO not yet closed
route-5,df4ce29,timing ECO,+13.7,0,+7.1,55 tracks,0,,65475,104-pitch bank step; M8/M9 at 10 um; two-round ECO; CI in a clean clone gave the same figures
clock-5,53eab76,clock report,,,,,,,,insertion 312/217/248 ps and skew 34/28/28 ps at SS/FF/TT over every register and SRAM clock pin
scan-5,53eab76,scan and reset checks,,,,,,,,20 chains of 459 to 460 shifted at 5 ns; SRAM enables low; reset table met from all X
signoff-6,53eab76,sign-off,+19.1,0,+7.0,55 tracks,42 (M4.S.2),9322.7,65475,SIGNOFF OPEN: 27 passed; IR 2.13%; only M4.S.2 in the tables' abstract open
drc-black-box,21f1947,sign-off drc and lvs,,,,,0,,,SRAMs streamed as empty cells: M4.S.2 gone on the default draw; lvs takes them as black boxes
drc-seed1,21f1947,sign-off drc,,,,,0,,,seed 1: 124 windows; 68 not drawn before; no marker
make-signoff-1,cb915b1,own checks,,,,,,,,make signoff in a clean clone stopped at the scan check: the netlist name was taken before the layout existed; fixed by a second make (8f143be)
signoff-7,8f143be,sign-off,+19.1,0,+7.0,55 tracks,0,9322.7,65475,SIGNOFF PASS from a clean clone with --record; own checks passed; lock N/A outside the project folder
recovery-dev,67d25b0,Vt recovery,+8.0,0,+7.0,,,,65475,margins 5/3 ps gave sign-off +1.6 ps; 8/4 ps gave sign-off +8.9 ps (slack; frozen; equiv; placement; routing)
signoff-recovered-1,d32cd54,sign-off,+8.9,0,+6.9,55 tracks,0,9322.7,65475,recovered layout in the working tree: every check passed but record (no row for the new configuration yet)
drc-seed8,21f1947,sign-off drc,,,,,0,,,seed 8: 124 windows; no marker
drc-seed21,21f1947,sign-off drc,,,,,0,,,seed 21: 124 windows; no marker
make-signoff-2,9272c77,sign-off,,,,,,,,first clean make signoff of both layouts stopped when the disk filled with the window clips of DRC seed runs; the clips were deleted and the run started again
signoff-8,9272c77,sign-off,+19.1,0,+7.0,55 tracks,0,9322.7,65475,closed layout in make signoff from a clean clone; SIGNOFF PASS 28 passed with the lock compared; own checks passed
signoff-9,9272c77,sign-off,+8.9,0,+6.9,55 tracks,0,9322.7,65475,recovered layout with --record in the same build; SIGNOFF PASS 29 passed; frozen 7 of 7; Vt 8.0% SLVT 66.2% RVT; TT leakage 0.168 from 0.265 mW; views PASS
make-signoff-3,9272c77,sign-off,,,,,,,,the recovered run with --release and --record together stopped with SIGNOFF ERROR: a release compares with the committed record; run separately
release-1,1c7db5c,sign-off,+8.9,0,+6.9,55 tracks,0,9322.7,65475,recovered layout with --release on the clean build of 9272c77; SIGNOFF PASS 30 passed; record 17 of 17
drc-seeds,821dde8,sign-off drc,,,,,0,,,21 full drc runs (default and seeds 1 8 21 11 42 20 36 13 35 12 43 40 52 17 4 26 51 31 34 37) on 9_eco: 504 of 616 windows; no marker; draws of 86 seeds reach 590
drc-cover,25bde1b,sign-off drc,,,,,0,,,"58 --only drc runs on 9_eco (default and 57 seeds, DRC_SEEDS in mk/drc.mk): 616 of 616 windows drawn; no marker; seeds chosen from the draws of 358 seeds"
drc-cover-recovered,bb08217,sign-off drc,,,,,0,,,"17 --only drc runs on 10_recovered (DRC_SEEDS_RECOVERED in mk/drc.mk), all pass, no marker; the 13 kept window lists cover 243 of the 247 windows within 1 um of a swapped cell (the lists of seeds 85 230 49 54 were lost to a duplicate make); the other 369 windows equal the closed layout's (flow/changed_windows.py)"
drc-recovered-again,f301309,sign-off drc,,,,,0,,,"the --only drc runs of seeds 85 230 49 54 on 10_recovered made again in one make (their first lists were lost to a duplicate make), all pass with the stock marker counts of their first runs; the coverage check over the 17 saved lists covers all 247 windows within 1 um of a swapped cell"
probe-equiv,843fae6,sign-off equiv,,,,,,,,"--only equiv of 10_recovered against the resynthesized patched netlist (a scratch configuration, not kept): fails on exactly 10 registers (u_ingress count[1:0] in_error in_ready read_slot[2:0] g_entry[0..2].stored_class[2]), the registers that flow/eco_patch.py is given"
eco-error-clear,843fae6,functional ECO on 10_recovered,7.4,0.0,7.0,,0,,65495,"flow/eco_error_clear.tcl after three tries (cells 16 um from their place and -80 ps with a 3 um filler window; -23/-13.6 ps with the repair commands, which took back every change; own sizing of the new cells on estimates and on the extraction): 34 cells added, 14 removed, 0 moved, no router violation; routed netlist proved equal to the patched RTL"
ec-probe1,843fae6,sign-off (whole run),8.9,,6.9,,0,9324.3,65495,"11_error_clear with release 1.0's testbench in the copy: every layout, timing, equiv, rtl, frozen, IR (2.11%) and drc (default draw) check passes; bench, coverage, mutants and gatesim fail on 1.0's case that draws operation 2 as invalid; record has no row yet"
ec-function,9129f04,sign-off function and faults,,,,,,,,"--only lock,design,bench,coverage,mutants,faults on the patched copy with the patched testbench: all pass; lines 100% branches 100%, mutants 30/30 and 19/20 (survivor groups_left[16] as in release 1.0); faults 4 of 4 caught by run errors"
drc-cover-error-clear,04be8fe,sign-off drc,,,,,0,,,"make drc-cover-error-clear: 14 --only drc runs on 11_error_clear (default and 13 seeds, DRC_SEEDS_ERROR_CLEAR in mk/drc.mk), all pass, no marker; they cover the 119 windows within 1 um of the cells, fillers and wires that the ECO changed (flow/eco_windows.py)"
signoff-10,f96061f,sign-off,+19.1,0,+7.0,55 tracks,0,,65475,"closed layout 9_eco in the clean build of make signoff (THREADS=4, SIGNOFF_JOBS=6); SIGNOFF PASS 29 passed; DEFs of 9_eco and 10_recovered equal the working build's"
signoff-11,f96061f,sign-off,+8.9,0,+6.9,55 tracks,0,9322.7,65475,"release 1.0 (10_recovered) in the same build; SIGNOFF PASS 30 passed, record compared"
signoff-12,f96061f,sign-off,+8.9,0,+6.9,,0,9324.3,65495,"release 1.1 (11_error_clear) with --record in the same build; SIGNOFF PASS 30 passed; frozen: 34 added, 14 removed, 0 moved, 157 nets rerouted; own checks pass; handoff VIEWS PASS; its report folder was later emptied by release-2"
release-2,3cf3a3c,sign-off,+8.9,0,+6.9,,0,9324.3,65495,"release 1.1 with --release on the clean build of f96061f; SIGNOFF PASS 31 passed; record 17 of 17; faults 4 of 4"
ci-11,3cf3a3c,CI,+7.4,,,,0,,,".ci/run in a fresh clone with empty HOME: exit 0 after 1233 s, with the error clear ECO stage, its gate and equivalence and the function checks of the patched copy"
ci-12,57c0294,CI,+7.4,,,,0,,,".ci/run in a fresh clone with empty HOME: exit 0 after 1970 s, over the 30-minute aim, while a clean sign-off build (6 jobs) and two DRC runs (3 threads each) shared the 15 cores; the spare stage took 2 min 42 s of it (slack list to wiring diff) and the spare check about 15 s, and its 12_spares.def equals the working build's"
spares-1,57c0294,layout (spare stage),+7.4,0,+7.0,,0,9400.4,66272,"make spares on 11_error_clear in the working build: 777 cells (702 spares, 75 tie cells) in 75 groups on fill, 2812 fillers taken up and 303 one-site fillers put back, 75 tie nets routed in a scratch database with 72493 nets held (0 DRC violations), wiring diff names exactly the 75 tie nets; flow slack unchanged to 0.1 ps"
frozen-trial,57c0294,sign-off frozen,,,,,,,,"--only frozen on the spare layout without the except entry: clock_tree and logic each fail with the 29 spare flops (gates and tie cells not counted); with except spare_* all 8 items pass"
signoff-work-spares,57c0294,sign-off,+8.7,0,+6.9,,0,9400.4,66272,"working build, signoff/garcinia_ntt_spares.toml: every check passes but record, which had no row yet (SIGNOFF FAIL on record alone)"
signoff-13,dc3eb64,sign-off,+19.1,0,+7.0,,0,9322.7,65475,"closed layout 9_eco in the clean build of make signoff (THREADS=4, SIGNOFF_JOBS=6, SPARES_FLAGS=--record; clone updated to 727e384 before the steps that read changed files); SIGNOFF PASS 29 passed; DEFs of 9_eco to 12_spares equal the working build's"
signoff-14,dc3eb64,sign-off,+8.9,0,+6.9,,0,9322.7,65475,"release 1.0 (10_recovered) in the same build; SIGNOFF PASS 30 passed, record compared"
signoff-15,dc3eb64,sign-off,+8.9,0,+6.9,,0,9324.3,65495,"release 1.1 (11_error_clear) in the same build; SIGNOFF PASS 31 passed, record compared, faults 4 of 4"
signoff-16,dc3eb64,sign-off,+8.7,0,+6.9,,0,9400.4,66272,"release 1.2 (12_spares) with --record in the same build; SIGNOFF PASS 30 passed; frozen 777 added, 0 removed, 0 resized, 0 moved, 75 nets rerouted; goals 8 of 8; own checks pass; handoff VIEWS PASS; report in build/signoff/garcinia_ntt_spares"
release-3,0b51f24,sign-off,+8.7,0,+6.9,,0,9400.4,66272,"release 1.2 (12_spares) with --release on the clean build of make signoff (clone of dc3eb64, updated to 727e384 before the steps that read changed files), own --out folder; SIGNOFF PASS 31 passed; record 17 of 17; faults 4 of 4; goals 8 of 8"
drc-cover-spares,0b51f24,sign-off drc,,,,,0,,,"make -j 2 THREADS=4 DRC_JOBS=3 drc-cover-spares: 10 --only drc runs on 12_spares (DRC_SEEDS_SPARES in mk/drc.mk), all pass, no marker; they cover the 131 windows within 1 um of the spares, tie cells, changed fill and tie wiring (flow/eco_windows.py); six seeds drew one window other than the closed layout's draw"
ci-12b,0b51f24,CI,+7.4,,,,0,,,".ci/run in a fresh clone with empty HOME on an otherwise idle machine: exit 0 after 1515 s, within the 30-minute aim; the spare stage took 2 min 13 s of it (slack list to wiring diff), and its 12_spares.def equals the working build's"
fix-map-1,736410c+wt,fix map,,,,,,,,"make fix-map-update on 12_spares and the resynthesized 1.3 copy (49384 cells): 2 of 14473 endpoints differ, 2 new registers as cut points, both rectifications proved by z3; 4 spares (2 SDFHx1, INVx4, AND2x2), 16 nets, every wire estimate within its bound; the chain place of to_fabric in front of request_data[170] (scan input net on M5)"
to-fabric-1,736410c+wt,layout (metal fix),+7.3,0,+7.0,,0,9400.4,66272,"make to-fabric with fix-map-1: 16 nets rewired, exactly the map's; 0 router DRC, 0 wiring faults; M2-M4 and V1-V4 changed (one new V4 via onto the M5 wire of _03671_); chains 2 and 4 to 460"
frozen-trial-1,736410c+wt,sign-off frozen,,,,,,,,"--only frozen on to-fabric-1 without except: clock_tree fails on spare_g52_sdff_0 and spare_g53_sdff_0 (now on leaf buffers), layer/M5 fails on _03671_ (VIA45 new at 26.604 114.156)"
fix-map-2,e28abc7,fix map,,,,,,,,"the fix map with chain places whose scan input net stays at or below M4: to_fabric in front of request_data[171] (net _03678_, M3); otherwise as fix-map-1; committed"
to-fabric-2,77cc7ef,layout (metal fix),+7.4,0,+7.0,,0,9400.4,66272,"make to-fabric with fix-map-2: 16 nets rewired, exactly the map's; M2-M4 and V1-V3 changed, nothing from V4 up; through the fix +238.0 ps setup SS, +14.2 ps hold FF (flow constraints); outside the fix every worst slack equals 12_spares' to 0.1 ps"
frozen-trial-2,77cc7ef+wt,sign-off frozen,,,,,,,,"--only frozen on to-fabric-2 without except: 18 of 19 items pass; clock_tree fails on exactly the two spare flops; with except both flops, 20 of 20 pass"
checks-to-fabric,31fac1f,own checks,,,,,,,,"working build, 13_to_fabric: clock report 312.5/34.5 ps SS, 216.6/28.3 ps FF, 9188 register sinks; equivalence EQUIVALENT (renamed copy); check-to-fabric pass (stride_log16[1] AND2 at 15.15 um); bad inputs 15 of 15 as expected and the scan check with the placement report fails; scan shift SCAN PASS through 20 chains; reset PASS"
signoff-partial-to-fabric,31fac1f,sign-off (part),,,,,,,,"working build, --only frozen,goals,equiv,rtl,structure,clocks,crossings: frozen 20/20, equiv 6/6, rtl 7/7 (8 of 32343 points on random cycles), structure, clocks, crossings pass; the 5 fix goals pass, lane_cycles_per_block and die_area_um2 not measured by that selection"
ci-13,736410c+wt,CI,+13.7,,,,0,,,".ci/run in a fresh clone with empty HOME of the working tree at 23:27 (the ci target as committed in 31fac1f, 1.3 files not yet committed): exit 0 after 994 s at a load of about 15; function checks of releases 1.0, 1.1 and 1.3 beside the flow; stages from 10_recovered left to make signoff"
drc-cover-to-fabric,77cc7ef+wt,sign-off drc,,,,,0,,,"make -j 2 drc-cover-to-fabric THREADS=4 on the working build's 13_to_fabric (to-fabric-2): 4 --only drc runs (seeds 59 86 44 197), all pass, no marker; they cover the 19 windows within 1 um of the fix's 16 nets in either DEF (flow/eco_windows.py); 49 min"
ci-13b,9f00b7a,CI,+13.7,,,,0,,,".ci/run in a fresh clone of the committed release 1.3 work with empty HOME: exit 0 after 843 s at a load of about 10 to 14 (a clean sign-off build shared the machine); function checks of releases 1.0, 1.1 and 1.3 beside the flow"
signoff-17,4482fcb,sign-off,+19.1,0,+7.0,,0,9322.7,65475,"clean build of make signoff THREADS=4 SIGNOFF_JOBS=6 in a clone of 4482fcb: closed layout (9_eco); SIGNOFF PASS 29 passed, lock compared"
signoff-18,4482fcb,sign-off,+8.9,0,+6.9,,0,9322.7,65475,"release 1.0 (10_recovered) in the same build; SIGNOFF PASS 30 passed, record compared"
signoff-19,4482fcb,sign-off,+8.9,0,+6.9,,0,9324.3,65495,"release 1.1 (11_error_clear) in the same build; SIGNOFF PASS 31 passed, record compared, faults 4 of 4"
signoff-20,4482fcb,sign-off,+8.7,0,+6.9,,0,9400.4,66272,"release 1.2 (12_spares) in the same build; SIGNOFF PASS 31 passed, record compared; handoff VIEWS PASS"
signoff-21,533af72,sign-off,+8.7,0,+6.9,,0,9400.4,66272,"release 1.3 (13_to_fabric) with --record in the same build, updated to 533af72; SIGNOFF PASS 30 passed; frozen 20 of 20 (2 spare flops excepted), 0 added, 0 removed, 0 resized, 0 moved, 16 nets rerouted; goals 7 of 7; faults 8 of 8; own checks pass; handoff VIEWS PASS; 13_to_fabric.def equals the working build's"
release-4,b09b1bd,sign-off,+8.7,0,+6.9,,0,9400.4,66272,"release 1.3 (13_to_fabric) with --release on the clean build of signoff-17 to -21 at b09b1bd, own --out folder; SIGNOFF PASS 31 passed; record 17 of 17; faults 8 of 8; goals 7 of 7"
floorplan-settings-1,56fce5e+wt,9_eco,+8.7,0,+6.9,,0,9400.4,66272,"678 ps flow from the floorplan with DIE_AREA and CORE_AREA unset, after the floorplan script gained them: 1_floorplan to 9_eco DEFs and netlists equal release-4's byte for byte (sha256 of every DEF and netlist in build/layout); 10_recovered to 13_to_fabric keep their content keys; figures are release-4's"
trial-1,f14e782,clock tree,-33.8,-3428.1,+1.2,,,8675.3,64605,"release 1.3's RTL at 625 ps on the fixed outline; 400 failing endpoints at SS: lane 366 (-33.8), twiddle multiply 25 (-15.9), bank read to crossbar 4 (-5.0), out_ready 2 (-15.7), bank read to emitter 2 (-1.4), control 1 (-1.9)"
trial-2,d0752ad+wt,clock tree,+6.7,0,+5.5,,,8727.9,64722,"grade RTL, synthesis at the longer effort, output register kept off clock gating; no failing endpoint; synthesized 7268.1 um2 (62.2%)"
trial-3,d0752ad+wt,clock tree,+9.4,0,+6.2,,,,,"grade RTL with synthesis at its default effort: no failing endpoint, multiplier stages 15 to 22 ps of slack against 35 to 46 with the longer effort; synthesized 7317.5 um2 (62.3%)"
fast-bench-1,d0752ad,bench,,,,,,,,"signoff --only lock,design,bench on the grade's configuration: PASS, locked bench 15 of 15, 64 cycles a block, 4 lanes"
fast-function-1,d0752ad+wt,mutants,,,,,,,,"signoff --only lock,design,bench,coverage,mutants on the grade: lines 519 of 519, branches 210 of 210, mutants 30 of 30 and 20 of 20"
fast-layout-1,76f57d6+wt,10_recovered,+8.0,0,+7.0,29 edges (global),0,,67843,"grade flow at four threads: 5_cts +9.9, 7_route +6.4 with 0 DRC, 9_eco +16.9 / hold FF +7.0, 10_recovered +8.0 (flow figures); SLVT 6.4%, RVT 68.6% after recovery"
fast-spares-1,1eaeba3+wt,spare plan,,,,,,,,"grade spare plan with release 1.2's register rule: stopped, the emitter's 512 side words listed as control registers"
fast-spares-2,1eaeba3+wt,spare plan,,,,,,,,"side words left out, flop groups at 24 um: stopped, u_emitter.stage_one_dest/valid and u_sequencer.pipe_inverse[3] beyond every group after 200 further groups"
fast-spares-3,70d5f29+wt,spare plan,,,,,,,,"side words left out, distances 15 and 25 um (derived 15.3 and 25.4): stopped the same way; spares open"
fast-checks-1,76f57d6+wt,own checks,,,,,,,,"own checks on the grade's 10_recovered (as committed in 1eaeba3): clock 288.1/41.2 ps SS, 189.8/30.1 FF; scan 20 chains SCAN PASS; RESET PASS; EQUIVALENT; floorplan 62.2%, 5 passed; Vt 6.4% SLVT, 68.6% RVT, 0.1506 mW TT; VIEWS PASS; LEF SAME against release 1.3"
fast-recovered-1,1eaeba3,sign-off,+0.7,0,+6.9,,0,9902.5,48987,"first whole sign-off run of the grade (-D final=10_recovered): SIGNOFF FAIL 30 passed, failed: record only; frozen 9 of 9 against 13_to_fabric; faults 11 of 11"
fast-record,70d5f29+wt,sign-off,+0.7,0,+6.9,,0,9902.5,48987,"grade with --record: SIGNOFF PASS 30 passed; power 201.7 mW; IR 2.59%; worst setup out_ready to u_emitter.credit[0]"
floorplan-settings-2,9b80893+wt,13_to_fabric,+8.7,0,+6.9,,0,9400.4,66272,"678 ps flow rebuilt from the floorplan at eight threads (a make target called without THREADS), with the floorplan and spare stage settings unset: every DEF and netlist of 1_floorplan to 13_to_fabric equals release-4's byte for byte"
ci-14,f88a7c0,9_eco,+8.7,0,,,,,,"make ci in a clean clone with an empty HOME (.ci/run): exit 0 in 1,265 s with the grade's flow through 9_eco beside the 678 ps flow; the grade's release sign-off ran beside it at six cores"
fast-density-60,a1c6ea3+wt,clock tree,-20.4,-601.5,+5.6,,,8689.7,61711,"the grade placed at a target density of 0.60 instead of 0.70 (PLACE_DENSITY, not committed), to leave free runs for the spares above the twiddle tables: +22.0 ps after placement and -20.4 ps after the tree, against +40.7 and +9.9; stopped at routing, setting dropped"
fast-release,f88a7c0,sign-off,+0.7,0,+6.9,,0,9902.5,48987,"grade with --release in its own --out folder, in the working build: SIGNOFF PASS 31 passed; record 17 of 17; faults 11 of 11; goals 2 of 2"
to-fabric-bench-2,701e5db+wt,bench,,,,,,,,"signoff --only lock,bench on release 1.3's configuration, for its test lengths beside the grade's: workload 18,229 and multipass 16,371 and 21,615 cycles in both; single 11,350 against the grade's 11,450; columns 14,937 against 14,927; errors 33,938 against 33,942"
ci14-recover,f88a7c0,10_recovered,,,,,,,,"make fast-recover in the clean clone of ci-14: the grade's 9_eco DEF (sha256 bb1f0097...) and 10_recovered DEF (a2b4846a...) equal the working build's byte for byte, the 678 ps 9_eco (e8c85019...) equals release-4's"
drc-fast,70d5f29..c280dcc,drc,,,,,0,,,"make fast-drc-cover on the grade's 10_recovered: 24 seeded draws (default 1 4 8 11 12 13 17 20 21 26 35 36 40 42 43 51 52 135 151 162 174 270 5003), each PASS with no judged marker; 488 of 616 windows drawn, 128 not drawn; seeds 31 34 69 stopped unfinished"
fast-spares-1,5429ee9,12_spares,+6.7,0,+7.0,,,,68710,"make fast-spares fast-spares-gds on the grade's 10_recovered: the plan's beyond rule serves u_emitter.stage_one_dest and stage_one_valid from flop groups at 27.6 and 28.2 um (wire 32.7 and 33.4 ps against 353.6 and 254.8 ps of slack); 867 cells in 85 groups on fill; 85 tie nets routed with every other net held; 166 DRC windows touched"
fast-spares-slack,5429ee9+wt,sign-off (slack),+0.3,0,+6.9,,,,,"signoff --only slack,electrical on the grade's 12_spares: setup +0.30 ps at SS (out_ready to u_emitter.credit[0]; +0.67 ps on 10_recovered), hold +6.87 ps at FF"
fast-checks-2,5429ee9,own checks,,,,,,,,"the grade's own checks on 12_spares: spare check 6 passed and its bad inputs 9 of 9 (two new for the beyond rule), clock 288.1/41.2 ps SS and 189.8/30.1 ps FF, SCAN PASS (20 chains, 9,973 flops, 867 spares set aside), RESET PASS, equivalence EQUIVALENT, Vt report"
fast-spares-record,5429ee9,sign-off,+0.3,0,+6.9,,0,9987.7,48987,"grade's 12_spares with --record: SIGNOFF PASS 30 passed; power 201.75 mW; IR 2.59%; frozen 9 of 9; faults 11 of 11; worst setup out_ready to u_emitter.credit[0]"
ci-15,b18320c,9_eco,+13.7,0,+7.1,,0,,65475,"make ci in a clean clone with an empty HOME (.ci/run), with the make -j2 sign-off structure and the race-safe content keys: ended after 1,631 s with no error in its log (the exit code was not captured) while the grade's record sign-off and a DRC draw shared the machine; flow figures are the 678 ps 9_eco stage report"
signoff-22,32d4d93,sign-off,+19.1,0,+7.0,,0,9322.7,49575,"release build: make -j2 signoff in one clean checkout of 32d4d93; closed layout 9_eco: SIGNOFF PASS 29 passed, lock and record compared"
signoff-23,32d4d93,sign-off,+8.9,0,+6.9,,0,9322.7,49575,"release build: release 1.0 (10_recovered): SIGNOFF PASS 30 passed, record 17 of 17"
signoff-24,32d4d93,sign-off,+8.9,0,+6.9,,0,,,"release build: release 1.1 (11_error_clear): SIGNOFF PASS 31 passed, record 17 of 17, faults 4 of 4"
signoff-25,32d4d93,sign-off,+8.7,0,+6.9,,0,,,"release build: release 1.2 (12_spares): SIGNOFF PASS 31 passed, record 17 of 17, faults 4 of 4"
signoff-26,32d4d93,sign-off,+8.7,0,+6.9,,0,,,"release build: release 1.3 (13_to_fabric): SIGNOFF PASS 31 passed, record 17 of 17, faults 8 of 8; every DEF of build/layout equals release-4's byte for byte"
signoff-27,32d4d93,sign-off,+0.3,0,+6.9,,0,9987.7,48987,"release build: the grade's 12_spares, beside the 678 ps runs: SIGNOFF PASS 31 passed, record 17 of 17, faults 11 of 11; DEFs equal the working build's"
release-5,32d4d93,sign-off,+0.3,0,+6.9,,0,9987.7,48987,"signoff run --release on the grade in the release build, in its own --out folder: SIGNOFF PASS 31 passed, record 17 of 17, faults 11 of 11, frozen 9 of 9, goals 2 of 2"
drc-fast-spares,5429ee9..3cf528d,drc,,,,,0,,,"make fast-drc-cover-spares on the grade's 12_spares: 15 seeded draws (17 18 68 110 144 34 95 336 114 31 196 2 105 88 69), each PASS with no judged marker; 226 of the 282 required windows (166 changed by the spares, 128 never drawn on 10_recovered) drawn, 56 not drawn"
drc-screen-fast,5429ee9..3cf528d,drc (draw only),,,,,,,,"flow/drc_screen.py on 12_spares: the draws of 60 seeds read without the deck (runs/fast_drc_draws.txt, with seed 17 from its full run); for the 14 seeds with a full run too, both lists are the same"
drc-screen-fast-2,4814b31,drc (draw only),,,,,,,,"flow/drc_screen.py on 12_spares: the draws of 150 more seeds (400 to 549) read without the deck; runs/fast_drc_draws.txt (make fast-drc-draws) now 211 seeds, and the 40 seeds with a full run too list the same windows in both"
drc-fast-spares-2,4814b31,drc,,,,,0,,,"make fast-drc-cover-spares on the grade's 12_spares: 26 more seeded draws (191 142 150 145 72 233 54 187 335 30 107 170 185 405 53 87 437 409 203 428 7 115 326 221 101 462), each PASS in 871 to 1086 s with no judged marker; with drc-fast-spares all 282 required windows drawn (558 of 616 on 12_spares, the other 58 unchanged since 10_recovered and drawn there)"
ci-16,6a037e1,9_eco,,,,,,,,".ci/run in a clean clone with an empty HOME on an idle machine: exit 0 in 606 s (both flows through the timing ECO, equivalence, early sign-off and function checks of every configuration)"
throughput-rates-1,0b4e583,bench (RTL),,,,,,,,"make throughput-rates on the RTL of release 1.3 (678 ps) and the grade (625 ps): 30 runs pass, every beat checked; cycles per block at one beat every two cycles 64.28/64.25 (two phases of out_ready) for B = 32 at 256 and at 8 columns on both, 79.0 for B = 1 at 678 ps and 82.67/82.33 at 625 ps (82.5 over four buffers); 64.0, 64.0, 73.0 and 76.0 at one beat a cycle; 96 and 100/102 at one in four; 64.00 with an error clear after every group; in_ready low 576 of 4632 refill cycles (1.3) and 552 of 4608 (2.0), never two in a row; an invalid setup between groups sets in_error and closes no buffer; make throughput-bad-inputs 10 of 10"
rel6-flow,5299f4a,13_to_fabric,+13.7,0,+7.1,55 tracks (global),0,,,"make -j2 signoff THREADS=4 SIGNOFF_JOBS=6 in a clean clone of 5299f4a, stopped in sign-off: every stage of both flows rebuilt from synthesis in 16 minutes; the 9_eco DEFs of both flows and the grade's 10_recovered DEF equal the earlier builds' (sha256 e8c85019..., bb1f0097..., a2b4846a...); 678 ps stage reports: place +28.8, clock tree +28.9 / hold +6.2, global route -0.2 / hold +7.2, final +9.1 / hold FF +7.1 SS +17.9, 9_eco +13.7 / +7.1 / +19.8; grade: +40.7, +9.9 / +5.5, +6.4 / +6.4, +17.1 / +6.0 / +14.4, +16.9 / +7.0 / +14.3"
signoff-28,5299f4a,sign-off,+19.1,0,+7.0,,0,9322.7,49575,"closed 9_eco in the rel6-flow clone, scan_en free in shift mode: SIGNOFF FAIL, 27 passed, failed record only (timed_endpoints 57068 against 47338 recorded: the SE pins and SRAM enables are now timed); lock not applicable, since the clone had no lock folder beside it; shift mode's worst setup is scan_en into an SRAM enable, +1.374 ns at SS, and its worst scan_en hold +45.5 ps at FF"
ci-17,f66359c,9_eco,+13.7,0,+7.1,,0,,,".ci/run in a clean clone with an empty HOME, beside two timing-only sign-off runs: exit 0 in 772 s; the slack gates after every stage of both flows (678 ps global-route setup -0.2 ps passed as listed in signoff/pending, every other figure positive), the gate against 21 written reports, and the function checks of every configuration"
record-timing,4b05801,sign-off (timing),,,,,,,,"signoff run --only timing --record on each of the six configurations in the rel6-flow build, two at a time: the timing group passes on every one (8 checks), setup and hold figures unchanged; timed_endpoints renewed in runs/signoff.csv: 57,068 (closed, 1.0, 1.1, 1.2), 57,078 (1.3), 61,012 (grade), from 47,338, 47,346 and 50,492"
signoff-29,c33e06a,sign-off,+19.1,0,+7.0,,0,9322.7,49575,"release build: make -j2 signoff THREADS=4 SIGNOFF_JOBS=6 in one clean checkout of c33e06a, scan_en free in shift mode; closed 9_eco: SIGNOFF PASS 29 passed, lock and record compared; scan_en paths (own, on the run's layout and SPEF): setup +1372.4 ps SS and +1883.9 ps FF (SRAM enables), hold +131.0 ps SS and +45.9 ps FF (scan flip-flop SE)"
signoff-30,c33e06a,sign-off,+8.9,0,+6.9,,0,9322.7,49575,"release build: release 1.0 (10_recovered): SIGNOFF PASS 30 passed, record 17 of 17; scan_en setup +1372.1 SS, +1883.6 FF; hold +130.7 SS, +45.5 FF"
signoff-31,c33e06a,sign-off,+8.9,0,+6.9,,0,,,"release build: release 1.1 (11_error_clear): SIGNOFF PASS 31 passed, record 17 of 17, faults 4 of 4; scan_en setup +1372.3 SS, +1883.5 FF; hold +131.4 SS, +45.7 FF"
signoff-32,c33e06a,sign-off,+8.7,0,+6.9,,0,9400.4,48792,"release build: release 1.2 (12_spares): SIGNOFF PASS 31 passed, record 17 of 17, faults 4 of 4; scan_en setup +1372.2 SS, +1883.1 FF; hold +131.4 SS, +45.4 FF"
signoff-34,c33e06a,sign-off,+0.3,0,+6.9,,0,9987.7,48987,"release build: the grade's 12_spares beside the 678 ps runs: SIGNOFF PASS 31 passed, record 17 of 17, faults 11 of 11; shift setup at SS +1.453 ns; scan_en setup +1452.0 SS, +1924.1 FF (SRAM enables); hold +222.0 SS, +79.4 FF (SRAM enables)"
release-7,c33e06a,sign-off,+0.3,0,+6.9,,0,9987.7,48987,"signoff run --release on the grade in the release build, own --out, once signoff-34 had ended: SIGNOFF PASS 31 passed, record 17 of 17, faults 11 of 11, frozen 9 of 9, goals 2 of 2, in 2447 s"
release-6,c33e06a,sign-off,+8.7,0,+6.9,,0,9400.4,49366,"signoff run --release on release 1.3 in the release build, own --out, after release-7 and beside the 678 ps chain (its patched copy, synthesis and GDS made first by make to-fabric-src to-fabric-synth to-fabric-gds in the same checkout): SIGNOFF PASS 31 passed, record 17 of 17, faults 8 of 8, frozen 20 of 20, goals 7 of 7, in 2350 s; scan_en setup +1371.3 SS, +1883.0 FF; hold +130.6 SS, +45.3 FF"
signoff-33,c33e06a,sign-off,+8.7,0,+6.9,,0,9400.4,49366,"release build: release 1.3 (13_to_fabric), last of the 678 ps chain: SIGNOFF PASS 31 passed, record 17 of 17, faults 8 of 8, frozen 20 of 20, goals 7 of 7; scan_en setup +1371.3 SS, +1883.0 FF; hold +130.6 SS, +45.3 FF; make -j2 signoff exit 0 in 11,215 s with the own checks (6 equivalences EQUIVALENT, scan and reset checks, hand-off views, LEF SAME); hand-off shift SDCs without case analysis"
ci-18,02fe547,9_eco,+13.7,0,+7.1,,0,,,".ci/run in a clean clone with an empty HOME on an idle machine: exit 0 in 782 s, with the slack gates of every stage of both flows, the gate against 21 written reports and the function checks of every configuration"
