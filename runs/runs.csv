run,date,commit,stage,wns_ns,tns_ns,hold_ns,overflow,drc,cells,area_um2,notes
synth-first,2026-12-20,uncommitted,synth,,,,,,78547,14625,"NUM_VC=4, first RTL snapshot; 15275 flops, 377 clock gates; see synth-first.rst"
synth-vc4,2026-12-20,uncommitted,synth,,,,,,71779,14001,"NUM_VC=4, second RTL snapshot; 15276 flops; area includes 3371 um2 of macros"
synth-vc3,2026-12-20,uncommitted,synth,,,,,,58261,11869,"NUM_VC=3 side run on the second snapshot; 12077 flops"
synth-vc3-c,2026-12-20,uncommitted,synth,,,,,,50302,10970,"NUM_VC=3, third RTL snapshot; 11952 flops; the netlist placed below"
floorplan,2026-12-20,uncommitted,floorplan,,,,,,50290,,"core 162.00 x 162.00 um, 3337 tap and end cells; see floorplan.rst"
place-global,2026-12-20,uncommitted,place_global,-0.01645,-0.01923,,0.0992,,,,"timing and routability driven, chains stitched (7 x 1692 clk, 108 hclk)"
place,2026-12-20,uncommitted,place,0.00103,0.0,,,,49626,12038,"repair and detailed placement at SS; 305 SLVT (0.6%); utilization 46%"
cts-trial,2026-12-20,uncommitted,cts_trial,-0.06932,,-0.10585,,,,,"insertion mean 402.9 ps, largest 464.3 ps, 11868 of 11976 sinks over 350 ps; no post-tree repair"
cts-trial-fold,2026-12-20,uncommitted,cts_trial,-0.06815,,-0.09479,,,,,"side run, region gates bypassed: mean 310.9 ps, largest 374.0 ps, 28 over 350 ps"
ir-early,2026-12-20,uncommitted,pdn,,,,,,,,"61 mW at 0.7 V, M8/M9 at 11 um: worst drop 4.14% (centred array, VSS) against 2.4%"
ir-early-dense,2026-12-20,uncommitted,pdn,,,,,,,,"side run, M8/M9 at 5.5 um and M7 at 2.7 um: worst 1.92%"
ci-checks-bad,2026-12-20,uncommitted,place_global,,,,,,,,"spoiled database and SDC, every check failed as meant; see ci-checks.rst"
synth-final,2026-12-20,af7af25,synth,,,,,,50575,10998,"NUM_VC=3, leaf clock gates only; 11952 flops, 308 clock gates, 1394 loop registers"
floorplan-final,2026-12-20,af7af25,floorplan,,,,,,50563,,"core 162.00 x 162.00 um; M8/M9 straps at 5.4 um"
place-global-final,2026-12-20,af7af25,place_global,0.00221,0.0,,0.0994,,,,"chains 7 x 1692 clk and 108 hclk; CI checks passed"
place-final,2026-12-20,af7af25,place,0.00305,0.0,,,,49453,12028,"308 SLVT (the clock gates, 0.6%); utilization 46%"
cts-trial-final,2026-12-20,af7af25,cts_trial,-0.12455,,-0.14088,,,,,"insertion mean 308.8 ps, largest 413.3 ps, 31 of 11976 over 350 ps; port registers 95.8 ps from mean"
ir-early-final,2026-12-20,af7af25,pdn,,,,,,,,"61 mW at 0.7 V, worst drop 2.14% (centred array, VSS) against 2.4%"
place-final-early,2026-12-20,af7af25,place,,,,,,49453,,"signoff run --early on 4_place.odb: lock, placement, exceptions, constrained, sdc pass (PARTIAL)"
cts-first,2026-12-20,4dd0457,cts,0.009,0.000,0.012,,,63646,13784,"placement parasitics; insertion mean 377 ps at SS; hold margin 15 ps gave 9870 hold buffers; 53% utilization"
grt-first,2026-12-20,4dd0457,grt,0.005,0.000,0.007,0,,63649,13784,"global-route parasitics; setup -0.043 before repair; scan_en unbuffered (12256 pins)"
place-ci,2026-12-20,4516de3,place,-0.00199,-0.00399,,,,49477,,"CI run from a clean clone at THREADS=8 with chains ending on reset flops and routing layers set before placement; 315 SLVT (0.6%); all seven CI steps passed"
route-first,2026-12-20,96645f6,route,,,,0,0 (in the fifth pass; database not written),,,"detailed route on grt-first: markers 25579, 3692, 2848, 126, 11, then none in the fifth pass; wire 504807 um; stopped before the database was written"
final-first,2026-12-20,e34850a,final,-0.0165,-0.059,0.0003,0,0,63649,13784,"route-first database written from the router session while check_antennas ran on scan_en; OpenRCX parasitics; func slow setup -16.5 ps, fast hold +0.3 ps; shift met"
signoff-first,2026-12-20,e34850a,signoff,-0.016452,-0.059,0.000303,0,0,63649,10284,"signoff run on final-first: SIGNOFF FAIL; failed gatesim equiv rtl structure ir slack clocks electrical goals record; drc lvs routing grid power pass; latency 0.362 ns; port skew 0.054 ns; utilisation 52.5%; area is signoff's cell area"
place-second,2026-12-20,7ebaf66,place,-0.00199,-0.00399,,,,51211,,"second chain from a clean build; 888 input and 847 output port buffers; 312 SLVT (0.6%)"
cts-lift-rounds4,2026-12-20,179eca9,cts,0.00914,0.0,-0.00342,,,57142,,"late sinks lifted one buffer a round, four rounds: largest 374.8 ps, 18 over 350 ps; see cts-lift.rst"
cts-lift-rounds10,2026-12-20,d9ddb92,cts,0.01067,0.0,0.00064,,,57049,,"ten rounds: largest 325.2 ps, none over 350 ps, clk port registers 57.2 ps early; see cts-lift.rst"
grt-lift-rounds10,2026-12-20,d9ddb92,grt,0.00546,0.0,0.00202,0,,,,"global route on cts-lift-rounds10: setup -23.3 ps before repair; chain stopped for the next lift"
cts-lift-nearest,2026-12-20,5432cf3,cts,0.00902,0.0,0.00064,,,57050,,"side run at four threads: sinks moved to the buffer nearest the mean, largest 335.1 ps, clk port registers within 29.5 ps; see cts-lift.rst"
gatesim-synth,2026-12-20,5432cf3,synth,,,,,,,,"signoff --only gatesim on the synthesized netlist: all 12 runs pass from three random starts and all ones; see gatesim-synth.rst"
mutants-stamp,2026-12-20,5688479,bench,,,,,,,,"signoff --only design,bench,mutants,coverage in a separate clone: 27 of 30 and 18 of 20 caught (26 and 18 before); coverage unchanged; see mutants.rst"
grt-second,2026-12-20,5432cf3,grt,-0.00163,-0.00163,0.00202,0,,,,"global route on cts-lift-nearest at eight threads: setup -23.5 ps before repair; 95 hold buffers; see route-second.rst"
route-second,2026-12-20,5432cf3,route,,,,0,0,,,"detailed route 22 min at eight threads: 19979 markers in the first pass, none at the end; 506017 um, 677668 vias; no antenna violation"
final-second,2026-12-20,5432cf3,final,-0.0019,-0.0019,-0.0045,0,0,,13209,"OpenRCX parasitics: func SS setup -1.9 ps, FF hold -4.5 ps on scan-in pins; shift met; utilization 50.3%"
eco-second,2026-12-20,5432cf3,eco,0.0087,0.0,-0.0015,0,0,,,"2 cells resized and 135 hold buffers at a 2 ps margin; routed clean in five passes"
signoff-second,2026-12-20,5688479,signoff,0.008736,0.0,-0.00155,0,0,57287,9722,"SIGNOFF FAIL: hold -1.55 ps at FF, clock slew 132 ps at TT, port skew 36.2 ps, rtl register names; 19 checks pass; own checks all pass; see signoff-second.rst"
place-third,2026-12-20,fed1642,place,0.00037,0.0,,,,51279,,"fresh clone; register arrays mapped a word per index; 890 input and 847 output buffers; 308 SLVT (0.6%)"
cts-third,2026-12-20,fed1642,cts,0.01168,0.0,-0.00174,,,57676,,"7 late sinks lifted; largest arrival 327.3 ps; clk port registers within 28.5 ps; 5.6% SLVT"
grt-third,2026-12-20,fed1642,grt,0.005,0.0,0.00117,0,,,,"no overflow; 24.3% of the routing resource used"
route-third,2026-12-20,fed1642,route,,,,0,0,,,"detailed route 23 min at eight threads: 19759 markers in the first pass, none at the end; 505761 um"
final-third,2026-12-20,fed1642,final,-0.0137,-0.1086,-0.0041,0,0,,13269,"OpenRCX parasitics: func SS setup -13.7 ps on the allocator loop, FF hold -4.1 ps; utilization 51%"
eco-third,2026-12-20,fed1642,eco,0.0055,0.0,0.0049,0,0,,,"10 cells resized, 1161 hold buffers at a 5 ps margin, 2405 nets routed again"
signoff-third,2026-12-20,fed1642,signoff,0.005459,0.0,0.004538,0,0,58907,9890,"SIGNOFF OPEN: 25 checks pass; open clocks (slew 91.7 ps at TT at 6 pins) and goals (port skew 30.6 ps); see signoff-third.rst"
cts-fourth,2026-12-20,3a15676,cts,0.01128,0.0,0.00126,,,58290,,"clock_adjust.tcl: 1 delay buffer removed, 13 leaf buffers, 2 gates delayed; largest arrival 325.8 ps, port registers within 21.9 ps, sink slew 47.1 ps (placement estimate); 3205 hold buffers at 5 ps"
grt-fourth,2026-12-20,3a15676,grt,0.02016,0.0,0.00144,0,,,13371,"setup repaired to 20 ps from -19.28 ps (TNS -475.9 ps), 409 hold buffers; see setup-closure.rst"
route-fourth,2026-12-20,3a15676,route,,,,0,0,,,"detailed route at eight threads, no markers at the end; 506946 um"
final-fourth,2026-12-20,3a15676,final,0.0141,0.0,-0.0047,0,0,,13371,"OpenRCX parasitics before the ECO round: func SS setup +14.1 ps, FF hold -4.7 ps"
eco-fourth-a,2026-12-20,4763a1b,eco,,,,,,,,"failed: DRT-1231 at g_port[4].u_input_port.stage_data[2][332]/SI after 471 hold buffers; see setup-closure.rst"
eco-fourth-b,2026-12-20,037820b,eco,,,,,,,,"failed: DRT-1231 at g_port[1].u_input_port.stage_data[0][331]/SI with the wires of 22679 neighbour nets cleared"
eco-fourth,2026-12-20,69902b8,eco,0.0148,0.0,0.0011,0,0,,,"471 hold buffers, every signal net routed again on its guides, 0 violations"
signoff-fourth,2026-12-20,69902b8,signoff,0.014775,0.0,0.001099,0,0,59331,9934,"SIGNOFF PASS, 27 checks pass, again at c3d972c on the same build with every own check passing; clock slew 34.1 ps at TT, port skew 19.8 ps, insertion mean 283.4 ps; see clock-closure.rst"
release-1.0,2026-12-20,c3d972c,release,0.014775,0.0,0.001099,0,0,59331,9934,"signoff run --release on the signoff-fourth build: SIGNOFF PASS, 28 checks pass, record within 2%; see release-1.0.rst"
power-window-1.0,2026-12-21,a28c681,power,,,,,,,,"power and ir on the release 1.0 database with the 1,920-cycle window: 66.75 mW, clock 11.09 mW, idle 11.10%, partial 23.82%, IR 1.859% VDD and 1.597% VSS; see power-window.rst"
hold-census-1.0,2026-12-21,d15ed79,census,,,,,,,,"release 1.0 databases: 4,243 hold buffers (CTS 3,208, global route 409, ECO 626), 3,000 on shift paths between different gates, 8,409 of 11,944 shift hops cross gates; see hold-buffers.rst"
clock-account-1.0,2026-12-21,d15ed79,account,,,,,,,,"release 1.0 database, window runs: clock network 11.094 mW at full load, gated branches 8.241 mW with 1,956 BUFx12 and 1,103 dummy loads; see clock-power.rst"
cts-v0,2026-12-21,uncommitted,cts,,,,,,,,"trial on the release 1.0 placement, tree as in 1.0: 2,454 clock cells, largest 325.8 ps, port offset 21.9 ps, STA clock group 24.9 mW at activity 0.1; see clock-power.rst"
cts-v1,2026-12-21,uncommitted,cts,,,,,,,,"failed: tree builder's sink clustering without dummy loads, largest 382.8 ps (38 sinks over 350), port offset 40.6 ps; see clock-power.rst"
cts-v2,2026-12-21,uncommitted,cts,,,,,,,,"failed: BUFx4 tree buffer, BUFx6f leaves, 176 sinks over 350 ps, port offset 76.6 ps; see clock-power.rst"
cts-v3,2026-12-21,uncommitted,cts,,,,,,,,"failed: BUFx6f tree buffer, balanced levels, port offset 69.4 ps, sink slew 95.8 ps; see clock-power.rst"
cts-v4,2026-12-21,uncommitted,cts,,,,,,,,"failed: every clock buffer sized to its load, register mean 393 ps; see clock-power.rst"
cts-v5,2026-12-21,uncommitted,cts,,,,,,,,"failed: as cts-v4 with dummy loads, register mean 396 ps; see clock-power.rst"
cts-b1,2026-12-21,uncommitted,cts,,,,,,,,"gated branches rebuilt, 24 registers a leaf: 1,179 clock cells, largest 338.2 ps, port offset 21.9 ps, STA clock group 9.0 mW; see clock-power.rst"
cts-b2,2026-12-21,uncommitted,cts,,,,,,,,"failed: as cts-b1 with the ungated registers fed from the nearest gate's root net, largest 410.0 ps, sink slew 223.3 ps; see clock-power.rst"
place-gategroup,2026-12-21,uncommitted,place,0.41,0.0,,,,51282,,"release 1.0 scan netlist with chains stitched by clock gate: 569 hops between clock nets on clk, 46,142 um of chain wire; see hold-buffers.rst"
cts-fifth-trial,2026-12-21,b244a61,cts,0.01095,0.0,0.00261,,,54518,,"rebuilt gated branches on place-gategroup: 684 leaf buffers, 1,847 hold buffers, largest 338.9 ps, port offset 23.4 ps, 2.4% SLVT; see clock-power.rst"
grt-fifth-trial,2026-12-21,b244a61,grt,0.02012,0.0,0.00504,0,,,,"46 hold buffers, wire 637,783 um; see clock-power.rst"
route-fifth-trial,2026-12-21,b244a61,route,,,,0,0,,,"0 DRC markers, 48% utilization"
eco-fifth-trial,2026-12-21,e99600f,eco,0.0115,0.0,0.0023,0,,,,"88 hold buffers, 175 nets routed in one attempt in 29 min at 4 threads, hold +2.3 ps at FF below the 5 ps margin; see eco-round.rst"
eco-incr-a,2026-12-21,uncommitted,eco,,,,,,,,"failed: release 1.0 pre-ECO database, 1,251 nets routed incrementally, DRT-1231 at g_port[4].u_input_port.stage_data[2][332]/SI; see eco-round.rst"
eco-incr-b,2026-12-21,uncommitted,eco,,,,,,,,"unfinished: retry with the stopped cell's nets cleared, ended in its second pass; see eco-round.rst"
power-fifth-trial,2026-12-21,e99600f,power,,,,,,,,"sign-off power on the eco-fifth-trial database with the window: 61.02 mW, clock 5.249 mW, idle 12.90%, partial 26.13%; see clock-power.rst"
hold-census-fifth-trial,2026-12-21,e99600f,census,,,,,,,,"trial chain: 1,981 hold buffers (CTS 1,847, global route 46, ECO 88), 162 on shift paths, 601 of 11,944 hops cross gates; see hold-buffers.rst"
timing-fifth-trial,2026-12-21,e99600f,signoff,0.0115,0.0,0.0023,,,,,"sign-off slack, clocks and electrical on the eco-fifth-trial database: setup +11.5 ps at SS, hold +2.3 ps at FF in func and shift"
insertion-fifth-trial,2026-12-21,e99600f,check,,,,,,,,"own clock insertion check on the eco-fifth-trial database: largest 342.9 ps over 11,976 sinks, port registers 23.0 and 19.9 ps from the mean; see clock-power.rst"
ir-fifth-trial,2026-12-21,e99600f,ir,,,,,,,,"sign-off ir on the eco-fifth-trial database at the window power (61.0 mW): VDD 1.596%, VSS 1.659% of 0.7 V"
signoff-fifth,2026-12-21,e99600f,signoff,0.011503,0.0,0.002317,0,0,54666,9191,"one uninterrupted make signoff from a fresh clone beside the lock, 150 min: SIGNOFF FAIL, 27 checks pass (lock included), utilisation_pct 48.36 under the 50% goal; clock power 5.249 mW, every own check passed; see release-1.1.rst"
chain-fifth-a,2026-12-21,c31a7d6,signoff,,,,,,,,"stopped in synthesis after 6 min, because its ECO round would not repair hold at +0.9 ps; see release-1.1.rst"
ci-fifth,2026-12-21,741518a,ci,,,,,,,,"make ci THREADS=4 CI_BENCH_THREADS=3 in a fresh clone with an empty HOME: 8 steps passed in 1,139 s, beside the release chain"
signoff-fifth-open,2026-12-21,964e1d9,signoff,0.011503,0.0,0.002317,0,0,54666,9191,"sign-off again on the signoff-fifth build with the utilization goal pending: SIGNOFF OPEN, 28 checks pass (record included), goals open; see release-1.1.rst"
ci-fifth-b,2026-12-21,f563540,ci,,,,,,,,".ci/run in a fresh clone with an empty HOME: 8 steps passed in 1,167 s"
ir-early-sixth,2026-12-21,46b422c,ir_early,,,,,,,,"157.68 um core: centred VDD 1.46% VSS 2.08%, shifted VDD 1.64% VSS 1.78%, worst 2.08% against 2.4%; bump feed points generated again"
ci-sixth,2026-12-21,46b422c,ci,,,,,,,,"make ci THREADS=4 CI_BENCH_THREADS=3 in a fresh clone with an empty HOME, beside the chain: 8 steps passed in 1,583 s; placed utilization 48.9% on the 157.68 um core"
bump-offsets,2026-12-21,46b422c,ir_early,,,,,,,,"early drop at 18 bump array offsets: worst 3.30% on VSS at 15 um in both directions, 2.08% centred; see bump-offsets.rst"
grt-sixth,2026-12-21,46b422c,grt,0.02007,0.0,0.00503,0,,,,"157.68 um core: 42 hold buffers, wire 642,207 um, no overflow on any layer"
signoff-sixth,2026-12-21,46b422c,signoff,0.015991,0.0,0.005012,0,0,54582,9178,"one uninterrupted make signoff THREADS=8 from a fresh clone beside the lock, 157.68 um core: SIGNOFF FAIL, 27 checks pass, electrical fails on one pin (p5_tx_valid SI 323 ps against 320 ps at SS); utilization 50.98%, clock power 5.092 mW, every own check passed; see release-1.1.rst"
ir-offset-sixth,2026-12-21,46b422c,ir,,,,,,,,"sign-off ir on the signoff-sixth database with the bump array 15 um off in both directions: VDD 1.40%, VSS 1.87% of 0.7 V; see bump-offsets.rst"
eco-upsize-trial,2026-12-21,e939c4e,eco,0.015991,0.0,0.00501,0,,,,"copy of the signoff-sixth build, final stage again at 6 threads, ECO round with driver upsizing: SDFHx1 to SDFHx2 for p5_tx_valid SI, 81 hold cells, 167 nets routed in 1 attempt; sign-off electrical 13 of 13 and slack 36 of 36 passed"
signoff-seventh,2026-12-21,e939c4e,signoff,0.015991,0.0,0.00501,0,0,54582,9178,"one uninterrupted make signoff THREADS=8 from a fresh clone beside the lock, 157.68 um core, 3 h 27 min: SIGNOFF PASS, 28 checks pass (lock included); utilization 50.98%, clock power 5.092 mW; ECO round upsized one driver and added 81 hold cells; every own check passed; see release-1.1.rst"
release-1.1,2026-12-21,e939c4e,signoff,0.015991,0.0,0.00501,0,0,54582,9178,"signoff run --release on the signoff-seventh build: SIGNOFF PASS, 29 checks pass (lock and record included)"
clock-account-1.1,2026-12-21,e939c4e,report,,,,,,,,"make own-clock-account on the final database and the three power runs of signoff-seventh: parts add up to sign-off clock power within 0.5%, equal to signoff-sixth's parts; see doc/power.rst"
ci-eco1,2026-12-21,ad411e1,ci,,,,,,,,"make ci THREADS=4 CI_BENCH_THREADS=3 in a fresh clone beside the lock, empty HOME, beside an 8-thread ECO route: 10 steps pass in 1,934 s (flow 1,578 s, bench 751 s, ECO bench 153 s, ECO patch self-test 6 s)"
eco1-patch-first,2026-12-21,uncommitted,eco,,,,,,,,"first ECO patch from signatures with one seed of 32,768 vectors: 78 changed registers, the ID bit missed, and a second vector set found a cut taken by chance; see eco1.rst"
eco1-bench-first,2026-12-21,653abea,bench,,,,,,,,"signoff xbar_eco1 --only design,bench: 14 of 14 and 16 of 16 pass; the patched bench fails 4 runs on release 1.1 RTL; faults 8 of 8 mutants of the patched lines caught (19 min 54 s)"
eco1-route-first,2026-12-21,uncommitted,eco,,,,,,,,"ECO route with the timing ECO round's fallback: DRT-1231 at two untouched scan enable pins in the third pass, then 54,352 nets cleared; stopped by hand; see eco1.rst"
eco1-route-second,2026-12-21,uncommitted,eco,,,,,,,,"ECO route clearing only the stopped cells' 8 nets: routed to the end with 203 violations left, unchecked by the stage; stopped by hand"
eco1-route-third,2026-12-21,5ebc1a7,eco,,,,,203,,,"ECO route clearing the changed nets again on a DRT-1231 stop: the same 203 violations after 64 passes, stage stopped on them"
eco1-route-fourth,2026-12-21,3427c9c,eco,,,,,203,,,"ECO route that also clears and routes again the 187 nets named by violations: 203 violations after attempts 2 and 3; stopped by hand in attempt 4; see eco1.rst"
eco1-route-blocking,2026-12-21,3427c9c,eco,,,,,206,,,"experiment on the placed ECO database: 543 release nets with wires over new cells cleared with the changed nets; 206 violations in the second pass, then DRT-1231 at g_port[2] slot_nogate[1][32]/SI; see eco1.rst"
eco1-route-all,2026-12-21,3427c9c,eco,,,,,0,,,"experiment on the placed ECO database: every signal net routed again, clock nets kept: clean after 9 passes in 50 min at 8 threads, no DRT-1231; misses nets_rerouted; see eco1.rst"
flow-1.2-first,2026-12-22,uncommitted,eco,,,-0.0353,,,,,"release 1.2 stages in the working checkout, 8 threads: the lift put 100 port-5 output registers on their clock gate (clock slew 471 to 574 ps at SS); the ECO round stopped at clkleaf_681/A, ICGx5 has no larger size; see release-1.2.rst"
signoff-eighth,2026-12-22,4151b7a,signoff,0.0226,0,-0.0655,,0,54674,9188,"fresh clone, make place gds handoff-views views power-sources at 9bd415f then make signoff at 4151b7a, 8 threads: SIGNOFF FAIL, 25 passed; shift hold from scan_en -65.5 ps at SS, port_buffers at scan_en, clock slew 82.3 ps at TT, port skew 49.9 ps; see release-1.2.rst"
signoff-ninth,2026-12-22,8ac1f36,signoff,0.0226,0,0.0050,,0,54688,9189,"same clone, make signoff at 8ac1f36: ECO round buffers scan_en and upsizes port 5's data clock gate; SIGNOFF FAIL, 27 passed; clock slew 63.5 ps at TT at 7 pins, port skew 49.7 ps; see release-1.2.rst"
flow-fbc929a-again,2026-12-22,fbc929a,eco,0.0210,0,-0.0047,,0,,,"stages of fbc929a again in the working checkout, 8 threads, on a new machine: tree figures equal to signoff-eighth's; the ECO round stopped with a Tcl error after eco.tcl was edited under it, and its final database before the round is the study case; see release-1.2.rst"
clocks-pre-eco,2026-12-22,fbc929a,signoff,,,,,,,,"signoff --only clocks on flow-fbc929a-again's final database before the ECO round: clk port registers 37.1 ps from the mean in func at SS and 49.8 ps in shift, where all 11,844 clk registers are port registers; clock slew 81.2 ps at TT; see release-1.2.rst"
cts-balance,2026-12-22,uncommitted,eco,0.0207,0,0.0046,,0,,,"side run with 7c24d56's tree stage and ECO round from flow-fbc929a-again's tree, 4 and 6 threads: func port registers -23.9 to +18.9 ps at SS, all clk registers -49.7 to +35.8 ps, slowest clock edge 42.4 ps at TT (flow's extraction); see release-1.2.rst"
cts-balance-all,2026-12-22,uncommitted,grt,0.0200,0,0.0051,,,,,"as cts-balance with every gate balanced on all its registers: all clk registers -28.4 to +33.2 ps at the tree stage (estimate at SS), input port registers 27.3 ps; stopped in detailed routing; see release-1.2.rst"
signoff-tenth,2026-12-22,7c24d56,signoff,0.0065,0,0.0032,,0,54577,9195,"fresh clone, one uninterrupted make signoff THREADS=8: SIGNOFF FAIL, 27 passed; clocks passed every item (slew 45.4 ps at TT, func port registers 29.7 ps at SS) and failed only on two stale pending rows; goals open, port_skew_ns 48.7 ps from mode shift; see release-1.2.rst"
balance-estimate,2026-12-23,uncommitted,eco,,,,,,,,"flow/scripts/clock_balance.tcl of 172ea32, before its two master-stepping procedures were merged into one, alone on signoff-tenth's final database with the flow's extraction, 4 threads, no routing: clk registers from -48.7/+46.4 to -23.7/+23.0 ps of the mean over SS and FF, 118 cell changes, 3 delay buffers; see release-1.2.rst"
balance-eco-first,2026-12-23,172ea32,eco,0.0128,0,0.0049,,,,,"make signoff in a clone whose build held signoff-tenth's stages up to detailed routing, stopped after the ECO round: clk registers -23.9 to +31.1 ps of the mean over SS and FF after routing (flow's extraction), the late ones on two gates whose split leaves had read early before routing; see release-1.2.rst"
signoff-eleventh,2026-12-23,ed9da2d,signoff,0.0128,0,0.0050,,0,54562,9194,"fresh clone, make signoff THREADS=8 with an empty HOME, its build holding signoff-tenth's stages up to detailed routing and balance-eco-first's final stage (inputs unchanged); ECO round, GDS, views, sign-off, power runs and own checks anew: SIGNOFF PASS, 29 passed, every own check passed; port_skew_ns 23.4 ps (shift, SS), func port registers 21.2 ps; see release-1.2.rst"
bench-vc6,2026-12-23,ed9da2d,bench,,,,,,,,"make bench-vc6 THREADS=6 on the working checkout: secded and core_reset at NUM_VC 6 passed, 2 minutes; with each of the four faults of tests/faults applied to the copy, secded failed and core_reset passed; see release-1.2.rst"
release-1.2,2026-12-23,ed9da2d,signoff,0.0128,0,0.0050,,0,54562,9194,"signoff run --release on signoff-eleventh's build, 8 threads: SIGNOFF PASS, 30 passed, record among them; see release-1.2.rst"
