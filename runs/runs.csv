run,commit,stage,wns_ps,tns_ps,hold_ps,overflow,drc,area_um2,cells,note
synth-1,d33c2ad,synthesis,-11.3,-23.1,-20.3,,,10810,62012,"First full synthesis. Ideal clocks, no wires and wide nets not yet buffered (the synthesis estimate with them meets the clock by 7 ps). Cells include the 36 macros, area is the standard cells alone."
synth-2,d33c2ad,synthesis,1.0,,,,,15555,92934,"Same RTL at eight engines. Slack is the synthesis estimate; area is the standard cells alone."
layout-1,4c2685e,placement,-18.3,-181.7,,,,20171,,"Eight engines (netlist from the current RTL at ENGINES = 8), ideal clocks, slow corner. Worst paths are the engines' CRC fold, logic-bound."
cts-1,4c2685e,clock tree,,,-212.0,,,,,"Failed: macro clock pins hung on the nearest ungated register leaf, up to 141 um away; macro latency up to 1,035 ps against 276 to 528 at the registers; 22,438 hold buffers."
cts-2,4c2685e,clock tree,-239.7,,2.1,,,,,"scan_en freed without a buffer tree from placement and timed in one core cycle. Fixed by freeing it at placement and giving its paths 10 cycles in the flow: -68.2 ps."
cts-3,4c2685e,clock tree,-39.4,-265.0,,,,,,"Clock gates copied and resized; enable paths gained 30 ps. LVT tree, 500 to 526 ps insertion."
cts-4,4c2685e,clock tree,-18.0,-48.4,,,,,,"SLVT tree of x8 to x16f buffers, x24 root: 416 to 434 ps insertion."
route-1,4c2685e,global route,-51.9,,10.1,53,,,,"Stopped before detailed routing: clock setup below -50 ps on global routes (LVT tree). Overflow counts edges over the held-back capacity; none short of tracks."
route-2,4c2685e,detailed route,0.6,,,,8,,,"Failed: M4 spacing between context macros back to back, and no LVT or SLVT fillers. Fixed by a 0.48 um gap and fillers of each threshold voltage. Slack is the global route's."
route-3,4c2685e,routed,6.1,0.0,5.7,10,0,21877,137629,"First clean route. Extracted, slow and fast corners. A gated clock trunk at 86.7 ps of slew."
route-4,4c2685e,routed,19.6,0.0,9.0,0,0,22180,138930,"Tree built to 55 ps of clock-path slew. Hold -0.3 ps before the ECO stage, +9.0 after it. Bank read slack at least 99.3 ps."
route-5,4c2685e,routed,7.5,0.0,4.0,7,0,,,"Clean rebuild after removing the scan outputs' dead tie buffers. Tree stage at -31.0 ps on pkt_ready into an ICGx4DC clock gate (113.6 ps enable setup)."
route-6,4c2685e,routed,5.4,0.0,9.0,30,0,22331,140022,"Clean rebuild with DC clock gates barred. -7.1 ps and +3.9 ps hold after routing; the ECO stage (5 ps aim) gave +5.4 and +9.0. Bank read slack at least 86.8 ps. Overflow counts edges over the held-back capacity; none short of tracks."
signoff-1,4c2685e,sign-off,1.9,0.0,7.0,0,1398,22331,140022,"First whole sign-off run: FAIL on crossings, electrical, gatesim, equiv, ir (VDD 3.75%), drc (M4 at macro pin edges) and record. Slack, clocks, lvs and routing pass."
ci-1,4515e9e,ECO,23.8,0.0,8.4,,0,,,"bash .ci/run from a clean clone: 6 of 7 steps passed in 11 minutes; the layout check failed on eight unread AHB inputs, fixed in e45816b."
grid-1,b685488,routed,34.3,0.0,6.9,4,0,,,"Netlist from build/pwe/synth/pwe.v, frozen core. M5 and M6 straps at 5.4 um, M8 and M9 at 12.5 um, memory straps at 2.7 um. Drop estimate at the bumps 2.25% VDD and 2.93% VSS, too close to 3%."
grid-2,b685488,routed,24.0,0.0,5.5,4,0,22402,140810,"M8 and M9 at 6.25 um, so that every bump covers two or three straps of its net. Drop estimate at the bumps 1.65% VDD and 1.54% VSS, against 6.46% and 6.55% on route-6. Clock-path slew at most 56.6 ps at the slow corner; bank read slack at least 77.6 ps."
ci-2,5e6cb39,ECO,24.0,0.0,5.5,4,0,22402,140810,"bash .ci/run from a clean clone with an empty home folder: 7 of 7 steps passed in 16 minutes (testbench, coverage and mutants 286 s, flow 334 s, early check 265 s)."
signoff-2,5e6cb39,sign-off,25.4,0.0,2.5,0,0,22402,140810,"SIGNOFF PASS: 28 checks passed. Drop 1.43% VDD and 1.45% VSS from the bumps; DRC clean beyond stock rules on 340 of 1,696 windows. Own checks pass on the same layout."
signoff-3,c2ab062,sign-off,25.4,0.0,2.5,0,0,22402,140810,"make signoff from an empty build folder in a clean clone, 80 minutes: SIGNOFF PASS with 29 checks, the outline goal among them, and every own check passes. Same layout and figures as signoff-2."
layout-2,b157e64,ECO,8.4,0.0,3.7,3,0,22720,144372,"Chains end on flops known after reset; ECO stage aims 8 ps past zero. The final report read 3.7 ps of fast hold where the ECO stage reported 10.2 ps: it leaves scan_en free, and held low scan_en selects full adder arcs with negative delays."
eco-2,1f45981,ECO,8.4,0.0,10.2,3,0,22796,145334,"ECO stage of layout-2 repaired and judged with scan_en free and low: 5,630 hold buffers. Sign-off timing (--only slack, electrical, parasitics, corners): setup +13.4 ps, hold +9.9 ps."
correlation-1,1f45981,timing,,,,,,,,"Flow timing against sign-off on grid-2 and eco-2: the router extraction makes the difference (flow up to 7.2 ps optimistic on hold); ECO targets set to 8 ps. Fast hold on eco-2: flow 10.2, sign-off 9.9 ps."
mutants-1,69d525d,mutants,,,,,,,,"Mutant draws with seeds 1 to 4 on the bench of signoff-3: 24/30, 28/30, 28/30 and 26/30 of all, 17 survivors beside the sign-off draw's one."
mutants-2,c8d8bd6,mutants,,,,,,,,"Seeds 0 to 4 on the new bench: 29/30, 25/30, 28/30, 29/30, 26/30. Three survivors caught, thirteen argued with assertions, five open; seed 1 one short of the bar."
formal-1,e2c6fc1,formal,,,,,,,,"Write crossbar grant bound proved by k-induction on Z3 at 2, 4 and 8 engines (1 s, 2 s, 25 min); worst wait 3, 8 and 16 cycles. PDR on the bound alone undecided at 8 engines after 120 minutes."
release-1,a150367,sign-off,13.4,0.0,9.9,3,0,22796,145334,"make signoff from a clean clone: SIGNOFF PASS (28, record written) and every own check passes, 57 min. make check_handoff failed on the shift constraints' reference registers, fixed in 9c7d40d."
release-1.0,0cf7abf,sign-off,13.4,0.0,9.9,3,0,22796,145334,"Release run: make signoff and make handoff check_handoff from a clean clone of the release commit, 66 minutes. SIGNOFF PASS with 29 checks, the record compared; every own check and hand-off check passes."
ci-3,2967a6e,ECO,8.4,0.0,10.2,3,0,22796,145334,"bash .ci/run from a clean clone with an empty home folder: 7 of 7 steps passed in 12 minutes (testbench, coverage and mutants 162 s, synthesis 46 s, flow 277 s, early check 221 s)."
ci-4,ca0aa7b,ECO,8.4,0.0,10.2,3,0,22796,145334,"bash .ci/run from a clean clone with an empty home folder after the shared library procedure: 7 of 7 steps in 13 minutes, same slacks as ci-3. make handoff check_handoff on the release layout with the same commit passes, 0.00 ps from sign-off at every port."
eco1-method,f975679,ECO,-354.5,,,,,,,"Trials of the netlist change on the release database: the whole reference netlist undid scan and the tree; a copy of the changed cones added 61 cells and missed setup by 354 ps; a target netlist through the netlist update added 12 and removed 1, setup +8.4 ps after one resize."
eco1-1,253a3c6,ECO,8.4,0.0,10.2,,0,22797,145350,"ECO stage on the release database: 3 changed register inputs, 17 cells added, 1 removed, 8 new cells resized, 243 fill cells moved aside, 52 nets rerouted, 75 s; setup -150.4 ps after the change, +8.4 ps after the repair."
signoff-eco1-1,253a3c6,sign-off,13.1,0.0,9.9,,0,22797,145350,"signoff run signoff/pwe_eco.toml --record: SIGNOFF PASS, 29 checks, 49 min; frozen: 17 added, 1 removed, 0 moved, 53 nets rerouted. Every own check passes on the ECO layout."
ci-5,dd3d326,ECO,8.4,0.0,10.2,,0,22797,145350,"bash .ci/run from a clean clone with an empty home folder on the release 1.1 commit: 10 of 10 steps in 16 minutes, the ECO's bench (45 s), ECO stage (82 s, 17 cells added, 1 removed) and equivalence proof (37 s) among them."
ci-6,4fd1446,ECO,8.4,0.0,10.2,,0,22797,145350,"bash .ci/run from a clean clone with an empty home folder after the eco_flow step: 11 of 11 steps in 16 minutes; the flow check on the ECO layout passes (setup +8.4 ps, hold +10.2 ps at FF)."
release-1.1,dd3d326,sign-off,13.1,0.0,9.9,,0,22797,145350,"Release run of 1.1: make signoff from a clean clone rebuilt release 1.0 (SIGNOFF PASS, record compared) and ECO 1 (SIGNOFF PASS, 30 checks, record compared; 17 cells added, 1 removed, 53 nets rerouted), every own check passes on both layouts, 106 min; make handoff check_handoff on the ECO layout passes, 23 min."
mutants-eco1-1,9ab9292,mutants,,,,,,,,"signoff run signoff/pwe_eco.toml --only mutants --seed 1 on the patched copy: 25 of 30 caught (3 proved equivalent), one short of the bar as on release 1.0, and 19 of 20 in control logic; survivors in pwe_intake, pwe_engine, a counter clock gate enable and pwe_wxbar, none in the changed pwe_csr logic."
ci-7,c251066,ECO,8.4,0.0,10.2,,0,22797,145350,"bash .ci/run from a clean clone with an empty home folder after the ECO scripts share their settings: 11 of 11 steps in 14 minutes; the ECO stage gave the same 17 cells added and 1 removed, and make eco_final in the working build rebuilt the ECO layout byte for byte."
cells-1,8f5d381,measurement,,,,,,22797,145350,"scripts/layout_cells.py and scripts/scan_links.tcl on the ECO layout of run release-1.1: 56,134 cells added (5,135 um2), 23,698 hold buffers of which 16,928 end on scan SI pins, 23,873 setup rebuffer cells all from placement; 11,858 of 18,042 chain links whose flops share neither leaf nor gate carry hold buffers, against 63 of 10,501 that share a leaf."
area-0,87dcb81,ECO,25.7,0.0,10.1,,0,22654,144995,"Release 1.1's flow on the 1.2 netlist, as the reference of the trials: 24,872 hold buffers (17,805 on scan SI pins) and 22,335 rebuffer cells, as on 1.1."
area-1,87dcb81,ECO,3.5,0.0,10.3,,0,22462,140734,"Global placement keeps none of its repairs: rebuffering and electrical repair from 23,550 to 15,840 cells, SLVT 19.3% to 11.9%, setup at the end of the flow from +25.7 to +3.5 ps."
area-2,87dcb81,ECO,22.6,0.0,10.1,,0,22527,141626,"Repairs that spend slack on area: 127 um2 less, SLVT 23.2%, the router's fixed-activity power estimate up from 407 to 421 mW. Not taken."
area-3,87dcb81,ECO,-2.3,-4.3,10.5,,0,21866,140485,"Delay cells for hold repair on area-1: hold cells from 2,157 to 1,559 um2 at about the same count, no router violation; one clock pin over the slew limit at SS, not read."
area-4,87dcb81,ECO,18.8,0.0,10.2,,0,,,"Scan chains ordered along the clock tree on area-0's placement: hold buffers 24,872 to 6,980, those on scan SI pins 17,805 to 144; 42 mm more scan wire."
cts-5,87dcb81,clock tree,-112.0,-20790,,,,,,"Release 1.1's tree settings on area-0's placement before repair: 2,604 buffers, 848 gate copies, 417 to 437 ps at SS."
cts-6,87dcb81,clock tree,-268.5,-18667,,,,,,"No gate copies: 3,187 buffers, 402 to 421 ps, the router's clock power estimate 6% lower, enable paths over 150 ps worse."
cts-7,87dcb81,clock tree,,,,,,,,"Buffers x4 to x12: 3,813 buffers, 15 to 20 levels, 430 to 448 ps; timing not read."
cts-8,87dcb81,clock tree,-269.4,-23672,,,,,,"Sink clusters of 30 within 40 um: 2,983 buffers, 416 to 431 ps."
area-5,87dcb81,ECO,8.0,0.0,7.2,,0,20681,120930,"The plan's changes together, 16 ps at the memory clock pins: 5,750 hold buffers, 25,921 buffers and inverters added; sign-off's power 267.31 mW (--only power)."
area-6,87dcb81,ECO,8.3,0.0,10.2,,0,20870,121625,"As area-5 with 1.1's hold margins: 5,839 hold buffers, 26,625 added."
area-7,87dcb81,ECO,9.6,0.0,7.3,,0,21043,128020,"As area-5 with global placement's repairs kept: 32,769 buffers and inverters added."
area-8,87dcb81,ECO,8.1,0.0,7.2,,0,20682,121673,"As area-5 with 11 ps at the memory clock pins and no hold repair at the tree stage: 6,108 hold buffers."
area-9,87dcb81,global route,-57.6,-742.3,5.3,,,,,As area-5 with 11 ps at the memory clock pins: stopped below the -50 ps gate on global routes.
area-10,87dcb81,ECO,,,,,0,,,"Context memories' clock pins moved one level up the tree: 24 tree pins over the clock-path slew limit at SS, 89.9 ps at worst."
area-11,87dcb81,ECO,,,,,0,,,Context memories' clock pins moved two levels up: tree pins over the clock-path slew limit.
area-12,e01a689,ECO,7.7,0.0,8.1,,0,20576,119343,"Context memories clocked by a buffer of their own from two levels up: 3,982 hold buffers, 24,338 buffers and inverters added, core clock 364 to 401 ps at SS, bank read slack 72.3 ps."
area-13,87dcb81,ECO,22.8,0.0,7.3,,0,20730,119188,"As area-12 from three levels up: 3,707 hold buffers, three tree pins over the slew limit."
area-14,87dcb81,ECO,-10.8,-27.4,8.0,,0,20500,120587,"As area-12 with no gate copies: setup -10.8 ps, 5,529 hold buffers."
area-15,e01a689,ECO,7.6,0.0,7.2,,0,20878,122748,"As area-12 with placement pricing power (registers lined up for their clock): 5,787 hold buffers, 27,098 buffers and inverters added, 302 um2 more. Not taken."
area-16,e01a689,ECO,12.8,0.0,7.1,,0,20839,119175,"As area-12 with repairs that price a period's per cent at 0.6% of area: 263 um2 more, SLVT 26.1%, 4,309 hold buffers. Not taken."
area-17,e01a689,ECO,8.2,0.0,7.9,,0,20561,119906,"As area-12 with BUFx6f leaf buffers: 3,720 tree buffers and 410 gate copies at the tree stage, two leaf inputs at 66.1 ps over the slew limit, 4,501 hold buffers and 25,418 buffers and inverters added. Not taken."
signoff-a12,e01a689,sign-off,9.1,0.0,7.9,,,20576,119343,"signoff run --only power,slack on area-12: 267.3 mW, setup +9.1 ps at SS on pkt_ready into the packet bus clock gate (flow +7.7 ps), hold +7.9 ps at FF."
power-a17,e01a689,sign-off,,,,,,20561,119906,signoff run --only power on area-17 (BUFx6f leaf buffers): 264.42 mW.
area-18,e01a689,ECO,12.0,0.0,8.1,,0,20576,119342,"As area-12 with the ECO stage aiming 12 ps of setup: +12.0 ps in the flow for one cell more resized, 3,981 hold buffers, 24,337 buffers and inverters added (14 ps gave +14.2 ps, same area)."
area-19,865448c,global route,-68.1,,,,,,,"As area-18 with BUFx8 leaf buffers (3 threads): 3,281 tree buffers, 394 to 423 ps, stopped below the -50 ps gate on global routes."
area-20,865448c,ECO,,,,,0,,,"As area-18 with tree buffers x6f to x12 (3 threads): 449 to 472 ps, one tree pin over the clock-path slew limit at SS."
signoff-4,f6b2025,sign-off,14.5,0.0,7.9,,0,20576,119342,"make signoff SIGNOFF_FLAGS=--record from an empty build folder: SIGNOFF OPEN, 27 checks passed, goals on cell area (20,576 um2) and power (267.3 mW) open in tb/pending; every own check passes, 3,981 hold buffers and 24,337 buffers and inverters added; 56 minutes."
ci-8,e8e60a7,ECO,12.0,0.0,8.1,,0,,,"bash .ci/run from a clean clone with an empty home folder on the last code commit of release 1.2: 7 of 7 steps in 12 minutes (function 174 s, layout 266 s, early check 218 s); the flow check reads setup +12.0 ps and hold +8.1 ps at FF, and the layout netlist is proved equal to the synthesized one."
release-1.2,a8b8a72,sign-off,14.5,0.0,7.9,,0,20576,119342,"Release run of 1.2: make signoff from a clean clone with an empty build folder, 54 min: SIGNOFF OPEN, 28 checks passed with the record compared, goals on cell area (20,576 um2) and power (267.3 mW) open in tb/pending, every own check passes, the layout byte for byte that of signoff-4; make handoff check_handoff passes, 19 min."
ci-9,0ec3c6b,ECO,12.0,0.0,8.1,,0,,,"bash .ci/run from a clean clone with an empty home folder on the release run's record commit: 7 of 7 steps in 12 minutes, the same figures as ci-8."
recover-1,e01a689,ECO,8.0,0.0,7.2,,0,20672,120930,"Power and size recovery on area-5's database, on global routes and on the extraction: no change of area or of the router's power figure (setup on global routes was -38.8 ps, so nothing was recovered there)."
cts-9,e01a689,clock tree,,,,,,,,"Context memories' clock pins given a latency that the tree builder builds as skew, on area-8's placement: core tree 456 to 493 ps, 36.9 ps of skew. Not taken."
cts-10,e01a689,clock tree,-128.7,-23406,,,,,,"Release 1.2 tree settings on area-12's placement before repair: 2,584 buffers, 973 gates, 394 to 415 ps; the router's clock power estimate 23.7 mW (fixed activity)."
cts-11,e01a689,clock tree,-109.5,-23703,,,,,,"As cts-10 with BUFx6f leaf buffers: 3,720 buffers, 410 gates, leaf slew 52.1 ps, clock power estimate 21.9 mW. Taken to a full layout as area-17."
cts-12,e01a689,clock tree,-126.2,-27008,,,,,,"As cts-10 with BUFx4 leaf buffers: 4,870 buffers, 75.0 ps of slew at a register, over the tree's 55 ps aim. Not taken."
ci-10,f0b5775,ECO,12.0,0.0,8.1,,0,,,"bash .ci/run from a clean clone with an empty home folder after the shared chain tracer and comment changes: 7 of 7 steps in 13 minutes, the same flow figures as ci-8 and ci-9."
access-1,31919b9,simulation,,,,,,,,"Memory access rates on the workload run, 40,350 cycles: accessed 6.57%, clocked 9.66% (banks 3.70% and 10.64%), 13.8 mW of macro clock pin power against 142.8 mW ungated."
gate-0,31919b9,simulation,,,,,,,,"Bank gates on the access alone fail the bank model's slot watch in every bench run (1,399 errors on workload); a write window of six fails 11 of 12 runs, seven passes all twelve."
gate-1,31919b9,ECO,25.5,0.0,7.4,,0,20784,118674,"Memory gates placed by their enable logic, built as sinks, context gates two levels up: two context gate clock pins at 63.7 and 62.6 ps of slew, over 60. Not taken."
gate-2,31919b9,clock tree,-7.4,-10.1,0.7,,,20955,123932,"Gates off the tree while it is built, hung on the nearest ungated leaf (or one level up: -86.1 ps, 21,153 um2): up to 180 um from a bank gate, 7,872 and 10,527 hold buffers. Not taken."
gate-3,31919b9,clock tree,-3.7,-3.7,5.8,,,20360,116522,"Gates beside their memories through placement, built as sinks, context gates two levels up: 782 hold buffers (one level up: 1,673). Taken."
gate-4,31919b9,ECO,15.0,0.0,7.7,,0,20604,118918,"Gate-3 routed: 3,588 hold buffers, 24,169 buffers and inverters added, slew 52.0 ps, bank read 98.9 ps, register insertion 426 to 458 ps at SS (release 1.2: 364 to 401)."
gate-5,31919b9,clock tree,6.4,0.0,5.8,,,20530,118709,"Tree built with the memories off their gates, ICGx4 RVT gates moved 2/1 levels (2/0: 3,180 hold buffers): tree depth of 1.2 but 2,897 hold buffers. Not taken."
gate-6,31919b9,clock tree,-1.6,-1.6,6.6,,,20391,117511,"As gate-5 moved 3/2 levels (2/2: 2,755): 2,161 hold buffers; an ICGx4 RVT gate took 133 ps into a memory pin. Not taken."
gate-7,31919b9,clock tree,-3.1,-3.1,6.1,,,20347,116684,"As gate-5 with ICGx5 SLVT gates moved 3/2 levels (2/1: 2,339 hold buffers): 1,160 hold buffers, but 12 of 36 moved gate clock pins at 71 to 94 ps of slew with the 2/1 scripts. Not taken."
signoff-5,dc0af69,sign-off,13.3,,7.7,,0,20604,118918,"make signoff of release 1.3: SIGNOFF FAIL on electrical (one ECO hold buffer over its slew and capacitance limits) and on the power row left in tb/pending after the power goal passed at 137.31 mW; every own check passes."
signoff-6,ea85bce,sign-off,13.3,,7.7,,0,20604,118918,"make signoff of release 1.3 with --record: SIGNOFF OPEN on the area goal alone (20,604 um2); power 137.31 mW, drop 1.10/1.16%, every own check passes; handoff and check_handoff on the same build."
inputs-1,ea85bce,ECO,1.5,0.0,7.5,,0,20915,119658,"Hold at the core clock's inputs repaired from the earliest memory clock pin, on signoff-6's placement with that one settings change, not committed: the views' hold budgets pass at TT and FF, but flow setup +1.5 ps (pkt_ready), 3,660 hold buffers, and a clock to output 0.8 ps short at SS in the views. Not taken; recorded in runs/signoff-6.rst, section Hand-off."
ci-11,29d6b2f,ECO,,,,,,,,"bash .ci/run from a clean clone with an empty home folder on the first release 1.3 commit: the function step stopped at once with SIGNOFF ERROR, two lists of open items (tb/pending and signoff/pending); the release run started on the same commit was stopped. Fixed in 20b8605."
ci-12,a738ddc,ECO,15.0,0.0,7.7,,0,,,"bash .ci/run from a clean clone with an empty home folder on the release 1.3 commit: 7 of 7 steps in 15 minutes (function with the memory access check 247 s, layout 384 s, early 181 s), both equivalence proofs EQUIVALENT."
release-1.3,a738ddc,sign-off,13.3,,7.7,,0,20604,118918,"Release run from a clean clone of a738ddc: make signoff SIGNOFF OPEN on the area goal alone, record compared, final DEF identical to signoff-6, every own check passes; make handoff check_handoff fails only on the views' input hold budgets (up to 8.0 ps, tb/pending)."
gate-8,7e00b53,ECO,12.0,0.0,7.8,,0,20731,120564,"Context memory gates one level up rather than two, on signoff-6's placement, routed, with the hand-off views: the views' budget check passes at every corner (input hold 8.7 ps at FF), but 4,583 hold buffers and 25,468 added buffers and inverters, over both bars. Not taken; recorded in runs/signoff-6.rst, section Hand-off."
ci-13,7e00b53,ECO,15.0,0.0,7.7,,0,,,"bash .ci/run from a clean clone with an empty home folder on the commit of the release records: 7 of 7 steps in 14 minutes, the same flow figures as ci-12."
ci-14,af0493e,ECO,15.0,0.0,7.7,,0,,,"bash .ci/run from a clean clone with an empty home folder on the last commit before this row: 7 of 7 steps in 13 minutes, the same flow figures as ci-12."
lead-1,4a5d7d6,ECO,13.9,0.0,7.2,,0,20844,119579,"Context memories leading the registers by more than 31 ps at FF or 57 ps at SS on placement estimates get a buffer ahead of their gate (8 buffers), on signoff-6's placement, not committed: views' input hold -1.2 ps at FF, SS and TT pass; 3,886 hold buffers, 24,605 added. Not taken; runs/lead-1.rst."
lead-2,4a5d7d6,ECO,15.8,0.0,7.5,,0,20667,119777,"As lead-1 judged on global routes in the routing stage at 28 ps (12 buffers), not committed: views' input hold -1.2 ps at FF and -2.3 ps at SS, setup -1.4 ps at SS; 4,339 hold buffers (2,074 at memory pins), 25,028 added, over both bars. Not taken; runs/lead-1.rst."
lead-3,ec014cd,ECO,13.1,0.0,8.0,,0,20588,119388,"As lead-1 at 26 ps at FF (11 buffers), the method of commit ec014cd: the views' budget check passes at every corner (input hold 2.2 ps at FF, 5.2 ps at SS); 3,717 hold buffers, 24,379 added. Taken; runs/lead-1.rst."
lead-4,01828ed,clock tree,,,,,,,,"Tree stage alone on signoff-6's placement with the lead cap's mean over the core clock's registers, a second judging pass and the FF limit at 27 ps: the same 11 buffers, no second-pass buffer, 5_cts.def identical to lead-3's; runs/lead-1.rst."
signoff-7,ec014cd,sign-off,11.9,,8.0,,0,20588,119388,"make signoff of release 1.3 with the memory lead cap and --record: SIGNOFF OPEN on the area goal alone (20,588 um2); power 137.23 mW, drop 1.14/1.19%, every own check passes; make handoff check_handoff passes on the same build (views' input hold 2.2 ps at FF at worst)."
ci-15,01828ed,ECO,13.1,0.0,8.0,,0,,,"bash .ci/run from a clean clone with an empty home folder on the commit of the memory lead cap's second form: 7 of 7 steps in 13 minutes (function 157 s, layout 379 s, early 196 s), both equivalence proofs EQUIVALENT; flow setup +13.1 ps and hold +8.0 ps, as run lead-3."
release-1.3-2,9bb2390,sign-off,11.9,,8.0,,0,20588,119388,"Release run from a clean clone of 9bb2390: make signoff SIGNOFF OPEN on the area goal alone, record compared, final DEF and synthesized netlist identical to signoff-7, every own check passes (64 minutes); make handoff check_handoff passes every part, the views' budgets included (21 minutes)."
ci-16,d9056c4,ECO,13.1,0.0,8.0,,0,,,"bash .ci/run from a clean clone with an empty home folder on the commit of the release run's record: 7 of 7 steps in 13 minutes, the same flow figures as ci-15, both equivalence proofs EQUIVALENT."
lead-5,cc6e854,clock tree,,,,,,,,"Tree stage alone on signoff-6's placement after the lead cap was made to walk the stage's own list of moved gates: 11 buffers, no second-pass buffer, 5_cts.def identical to lead-3's; runs/lead-1.rst."
ci-17,8d07c74,ECO,13.1,0.0,8.0,,0,,,"bash .ci/run from a clean clone with an empty home folder after the lead cap took the tree stage's list of moved gates: 7 of 7 steps in 15 minutes, the same flow figures as ci-15, both equivalence proofs EQUIVALENT."
watch-3,05b8bc8,simulation,,,,,,,,"Bank model slot watch on core cycles from +period_ns: a read 7 core cycles after a slot's second row fails and one at 8 passes with the macro clock gated in between, in the simulator and Verilator; a bench without the period is told once; the bench passes 12 of 12; banks clocked 3.70% of cycles (10.64% in 1.3), clock pin power 2.35 mW (6.76); runs/watch-3.rst."
spares-1,01f196b,ECO,13.6,0.0,7.5,,0,20653,119513,"First spare stage (uncommitted): 48 clusters. Tree stage stopped at 103.1 ps on a context gate moved up its own branch; with a fallback to the leaves it finished, three memories without a lead. 48 unclocked spare flop pins (check_setup not clean); the paired layout equivalence job gave no answer. runs/spares-1.rst."
spares-2,01f196b,ECO,12.0,0.0,7.4,,0,20928,122208,"Spare flops on core_clk before the tree: 4,975 hold buffers, over the bar. ECO stopped on a trunk at 63.1 ps; the ECO then sized that driver. runs/spares-1.rst."
spares-3,01f196b,ECO,12.5,0.0,7.5,,0,20740,121802,"Context gates on the nearest tree net two levels up (4,349 hold buffers), then an engine's two gates on a shared buffer beside them (4,874; engine 0 back to its leaves at 125.5 ps). Spare flops still in the tree. runs/spares-1.rst."
spares-4,05b8bc8,ECO,,,7.3,,0,,119772,"Shared buffer halfway to its feed, all eight groups kept; spare flops moved after the tree to the nearest leaf driver: 2,798 hold buffers, but the ECO stopped on five spare clock pins over 60 ps (92.1 ps). runs/spares-1.rst."
spares-5,05b8bc8,ECO,14.6,0.0,5.9,,0,20676,119466,"Spare flops on the clock net of the nearest register: 2,802 hold buffers, no clock pin over the limit, one trunk at 59.3 ps. Layout of the design review (S-1 to S-5). runs/spares-1.rst."
spares-6,54aec52,ECO,14.6,0.0,7.0,,0,20687,119651,"ECO sizes clock drivers over 57 ps (two intake gates ICGx3 to ICGx4): worst tree pin 56.2 ps; 2,987 hold buffers; floorplan check passes; layout equivalence EQUIVALENT. runs/spares-1.rst."
spare-check-1,54aec52,floorplan check,,,,,,,,"Five new floorplan verdicts (spare clusters, reach, patch capacity, spares unchanged, revision ties) pass on spares-6 (reach 46.0 um, 30 gates and 3 flops within 100 um) and each fails on a bad copy; runs/spare-check-1.rst."
signoff-8,779e64c,sign-off,,,,,0,,,"make signoff --record of release 1.4: SIGNOFF FAIL, every bench build failed (the tie wrapper after the package in pwe_pkg.sv put that file after the reference model in sign-off's order); the 21 checks that build no bench passed, LVS and DRC included; the record it wrote was not kept; runs/signoff-8.rst."
signoff-9,79c2123,sign-off,13.9,,6.7,,0,20687,119651,"make signoff of release 1.4 with --record: SIGNOFF OPEN on the area goal alone (20,687 um2, spares 70.7 of it); power 132.61 mW (goal 137.2), setup +13.9 ps (goal 10), drop 1.13/1.31%, mutants 29/30 and 20/20, every own check passes (hold buffers 2,987, added 23,727, clock slew 56.2 ps); final DEF identical to spares-6; make handoff check_handoff passes on the same build (views' input hold 4.8 ps at FF at worst); runs/signoff-9.rst."
ci-18,f02eae6,ECO,14.6,0.0,7.0,,0,,,"bash .ci/run from a clean clone with an empty home folder on release 1.4's commit, beside the release run: 7 of 7 steps in 18 minutes (function 263 s with bank_watch and memory_access, layout 495 s, early 262 s), both equivalence proofs EQUIVALENT, the spare verdicts of the floorplan check pass on the placed and final DEF."
release-1.4,f02eae6,sign-off,13.9,,6.7,,0,20687,119651,"Release run from a clean clone of f02eae6: make signoff SIGNOFF OPEN on the area goal alone, record compared (16 of 16), final DEF and synthesized netlist identical to signoff-9, every own check passes (67 minutes); make handoff check_handoff passes every part, the views' input hold 4.8 ps at FF (15 minutes); runs/release-1.4.rst."
ci-19,5c30f25,ECO,14.6,0.0,7.0,,0,,,"bash .ci/run from a clean clone with an empty home folder on the last commit, after the records and pictures of release 1.4: 7 of 7 steps in 13 minutes, the same flow figures as ci-18, both equivalence proofs EQUIVALENT."
eco2-bench-1,c4a7d14,bench,,,,,,,,"ECO 2's bench patch: with the model and bench patches on release 1.4's RTL, the run commit_ranges then seq_zero fails (packets carry seq 40000 0 1 where 40000 1 2 is due in each mode, the write of 0 in the first cycle served after the table clear reads back 0); with all three patches every run passes, also under the sign-off command's bench group (16 of 16 items)."
eco2-route-1,f9c849b,ECO,,,,,13,,,"ECO 2 with the fix in pwe_csr: spares nearest to their inputs, every changed net routed whole on M2 to M4 with the other wires held; 13 router faults, and ten leaf nets would lose their wires on M5 to M7; runs/eco2-route-1.rst."
eco2-route-2,f9c849b,ECO,,,,,20,,,"As eco2-route-1, nets that only gain pins keep their wires and take a branch; 20 end-of-line and spacing faults at cluster 02 on M2, 13 after finish_route; runs/eco2-route-1.rst."
eco2-route-3,f9c849b,ECO,-169.4,,7.0,,0,,,"M1 open to the detailed router and a faulty branch re-anchored: no router fault, held nets and M5 and above identical to release 1.4; setup -169.4 ps and 22 slew faults at the leaves' x1 flops; runs/eco2-route-1.rst."
eco2-route-4,f9c849b,ECO,-146.5,,7.0,,0,,,"Spares chosen on a delay model with symmetric leaves traded: setup -146.5 ps, 26 slew faults from branches of 90 to 118 um to far clusters; runs/eco2-route-1.rst."
eco2-route-5,f9c849b,ECO,-226.6,,7.0,,2,,,"As eco2-route-4 with slews priced: setup -226.6 ps, 5 slew faults, 2 router faults; with the leaves' branches capped at 25 um the model found no assignment; the fix moves to hclk; runs/eco2-route-1.rst."
eco2-map,9f2193d,synthesis,,,,,,1.5,16,"The cone of xwdata[16] mapped onto the spare masters for the release's leaf timing: 10 NOR2, 4 NAND2, one INV, one AOI21 (16 cells, 1.5 um2)."
eco2-route-6,9f2193d,ECO,14.2,,7.0,,0,,,"ECO 2 with the fix in the AHB slave on hclk: 20 spares from clusters 00, 01 and 09, 40 nets; setup and hold are the block's own worst paths; one slew fault of 358 ps at the end of a 120 um port branch; runs/eco2-route-1.rst."
eco2-route-7,7d31f5d,ECO,14.2,,7.0,,0,,,"As eco2-route-6 with a port leaf's slew priced from its driver: no slew, capacitance or router fault; frozen check 15 of 16 items, the M5 item on net136763's one VIA45, excepted; cells_added 4 and cells_removed 2 counted for tie cells (tool rows), nets_rerouted 40; runs/eco2-route-1.rst."
ci-20,7d31f5d,ECO,14.2,,7.0,,0,,,"bash .ci/run from a clean clone with an empty home folder on release 1.5's commit, beside the release run: 10 of 10 steps in 39 minutes (layout 832 s, early 490 s, eco_function 99 s, eco_layout 451 s, eco_equivalence 79 s); the release's and the ECO's final DEF identical to those of run eco2-route-7; the ECO netlist EQUIVALENT to its reference, which is EQUIVALENT to the patched RTL."
eco2-route-8,127f024,ECO,14.2,,7.0,,0,,,"Run release-1.5's ECO sign-off failed electrical port_buffers (12 AHB data ports meet the patch's gates with no buffer between); with the port leaves taken behind the ports' hold buffers instead, the final stage found 19 slew and 5 capacitance faults on the branches from those fractional-drive cells, and the change was not kept; runs/eco2-route-1.rst."
release-1.5,7d31f5d,sign-off,15.6,,6.9,,0,20687,119651,"Release run from a clean clone of 7d31f5d: make signoff rebuilt release 1.4 (SIGNOFF OPEN on the area goal, record 16 of 16, final DEF as before) and ECO 2 (final DEF as run eco2-route-7); the ECO's sign-off ended in SIGNOFF FAIL on electrical port_buffers, 12 AHB data ports meeting the patch's gates unbuffered, with goals open on the two tool rows; every own check on both layouts passes; runs/release-1.5.rst."
bank-read-1,80fc04d,own check,,,,,,,,"scripts/bank_read_slack.tcl on the routed layout of commit 4db9838: every stage and gate enable of each bank read, and the request registers' loop and gate enables, pass; worst 32.1 ps on bank 15's request stage (the old check read 77.9 ps), request registers to the write crossbar's gate enable 19.6 ps; no exception in the timer on the read; fails on each of 10 constraint copies and BANK_PERIOD=620; runs/bank-read-1.rst."
release-1.5-check,4db9838,sign-off,15.6,,6.9,,0,20687,119651,"ECO 2 sign-off on release 1.5's last commit from a clean clone (release 1.4 built, its own sign-off left out): SIGNOFF OPEN on the listed port_buffers and the two tool: goal rows, which the command's version 1.6d still counts; both final DEFs as in run release-1.5; ECO own checks pass; runs/release-1.5-check.rst."
layout-3,ce49fef,final,11.8,,8.4,,0,,,"The release flow on the RTL with ECO 2's fix and ID 0x50570103: the final stage stopped on 24 clock pins over the 60 ps limit (65.3 ps at spare_44_flop, 79 um from its nearest register on a pair gate's ICGx5 net, which can take no larger size). Setup and hold are the flow's after the final stage's repair. runs/layout-3.rst."
layout-4,ce49fef,final,25.1,,7.0,,0,,,"As layout-3 with the tree stage trying the eight nearest register nets for a spare flop whose net reads over 50 ps on placement estimates: spares 43 and 44 moved to a tree buffer's leaf (33.9 and 37.4 ps routed), and the final stage ended with no slew or capacitance fault; runs/layout-3.rst."
layout-5,0c66f7d,final,23.8,,7.1,,0,,,"Release 1.6's RTL (refusal close, three-beat dispatch) with layout-4's flow: the final stage ended with no slew or capacitance fault, router violations 0, make final in 475 s; the bank read check passes at +46.8 ps (request stage, bank 10) on the flow's extraction; runs/layout-3.rst."
ci-21,6322898,CI,,,,,,,,"bash .ci/run from a clean clone of release 1.6's commit with an empty home folder and a bare environment (PATH, FLOW_HOME, PYTHON_EXE), beside the release run: 7 of 7 steps in 16 minutes (function 284 s, synthesis 57 s, layout 344 s, early 268 s); the ECO steps leave CI while eco/ holds no patch; final DEF identical to layout-5's and the release run's."
ci-22,b9feee4,CI,,,,,,,,"bash .ci/run from a clean clone with an empty home folder and a bare environment (PATH, FLOW_HOME, PYTHON_EXE) on the commit after release 1.6's documents, beside run release-1.6-2: 7 of 7 steps in 17 minutes (function 345 s, layout 344 s, early 268 s)."
release-1.6,6322898,sign-off,25.1,,7.1,,0,20479,119906,"Release 1.6 from a clean clone: make signoff SIGNOFF_FLAGS=--record ended in SIGNOFF FAIL on the power goal (137.9 mW against 137.2, on the heavier random-order workload run), with the area goal open as listed; own checks pass but the layout cell count (4,037 hold buffers against 4,000); make handoff check_handoff passes, least 3.3 ps (pkt_ready input hold at FF); runs/release-1.6.rst."
release-1.6-2,c960848,sign-off,25.1,,7.1,,0,20479,119906,"Release 1.6's release commit with both misses listed: make signoff from a clean clone rebuilt run release-1.6's layout byte for byte, record 17 of 17, SIGNOFF OPEN on the power and area goals; own checks OPEN on the listed hold buffer bar; runs/release-1.6.rst."
ci-23,887bda8,CI,,,,,,,,"bash .ci/run from a clean clone with an empty home folder and a bare environment (PATH, FLOW_HOME, PYTHON_EXE) after the bank read check's command registers went into one procedure and the tree stage's comment and log line changed: 7 of 7 steps in 16 minutes; final DEF identical to release 1.6's (md5 6974aafa...) and the bank read check passing."
ci-24,e03fa8c,CI,,,,,,,,"bash .ci/run from a clean clone with the locked files beside it, an empty home folder and a bare environment (PATH, FLOW_HOME, PYTHON_EXE), after release 1.6 became ECO 3: 12 of 12 steps in 26 minutes (function 171 s with lock 3 of 3, layout 358 s, early 220 s, eco_function 279 s with lock 2 of 2, eco_layout 373 s); main final DEF 522b94fd... (release 1.4's), ECO final DEF 6974aafa... (release 1.6's)."
power-split-1,e03fa8c,sign-off,,,,,,,,signoff run --only power on release 1.6's layout with a probe design file whose workload run is the locked testbench's (release 1.4's): 132.46 mW against release 1.4's layout's 132.61 mW on the same run and release 1.6's 137.90 mW on its own workload run; the rise is the new workload's.
release-1.6-3,e03fa8c,sign-off,25.1,,7.1,,0,20479,119906,"Release 1.6 as ECO 3 from a clean clone with the locked files beside it: make signoff ECO_SIGNOFF_FLAGS=--record in 116 minutes rebuilt release 1.4's layout (md5 522b94fd..., SIGNOFF OPEN pwe on the area goal, lock 3 of 3, record 16 of 16) and release 1.6's (md5 6974aafa..., SIGNOFF OPEN pwe_eco on the area and power goals, lock 2 of 2, frozen 5 of 5 with the west pins excepted); own checks pass on release 1.4, OPEN on the listed hold buffer row on release 1.6; make handoff check_handoff passes (least 3.3 ps)."
mutants-eco3-1,e03fa8c,mutants,,,,,,,,"signoff run signoff/pwe_eco.toml --only mutants with seeds 1 and 2 on ECO 3's patched RTL, 4 cores: seed 1 catches 25 of 30 (one short of the bar, as on release 1.0) and 19 of 20 in control; seed 2 passes. Every survivor is a row of the testbench notes' table for its seed (seed 1: turn[7], op_access, counter 0's gate, read_waited, free_next[4], send_beat's reset value, now control mutant 96 against 95; seed 2: cfg[96], dec_store, waited[5]). Seeds 3 and 4 not drawn."
ci-25,b796eb3,CI,,,,,,,,"bash .ci/run from a clean clone of the README commit with the locked files beside it, an empty home folder and a bare environment (PATH, FLOW_HOME, PYTHON_EXE): 12 of 12 steps in 24 minutes, lock passing in function, early and eco_function; final DEFs 522b94fd... (release 1.4) and 6974aafa... (release 1.6), as run release-1.6-3."
layout-6,84af5e3,final,,,,,0,,,"Release 1.4's RTL (rtl/ back at the locked files) with release 1.6's flow, the spare flop clock search on: final DEF 07aabb9a... against release 1.4's 522b94fd...; spare_26_flop moved from clknet_leaf_389_core_clk (53.1 um) to clknet_leaf_12__036566_ (59.9 um). The search moved to the ECO layout's settings, and with it off make rebuilt 522b94fd...; the patched copy with it on rebuilt release 1.6's 6974aafa.... Run on the working tree that became 84af5e3."
frozen-1,84af5e3,sign-off,,,,,,,,"signoff run signoff/pwe_eco.toml --only lock,design,bench,frozen with keep = ports, pins, pin_order, outline: lock, design and bench pass, frozen FAIL on 98 pin shapes and 101 pin order changes, every one on the west edge (AHB-Lite, clocks, resets, scan); the 396 south pins are unchanged. Run on the working tree that became 84af5e3, before its frozen table's except."
frozen-2,84af5e3,sign-off,,,,,,,,"signoff run signoff/pwe_eco.toml --only frozen with the west edge's ports excepted by name and a reason: 5 of 5, the except allowing 98 pin and 101 order changes. Run on the working tree that became 84af5e3."
ci-26,ad701e5,CI,,,,,,,,"bash .ci/run from a clean clone of the last reviewed commit with the locked files beside it, an empty home folder and a bare environment (PATH, FLOW_HOME, PYTHON_EXE): 12 of 12 steps in 22 minutes, lock passing in both configurations; final DEFs 522b94fd... (release 1.4) and 6974aafa... (release 1.6)."
idle-1,e0f1400,bench,,,,,,,,"ECO 4's testbench and model on release 1.6's RTL (make bench, simulator, 4 threads): thresholds_timers,then=no_timer_fill fails with 10 errors (both idle holder passes: 320 of 320 cells of the rounds refused, no packet, FREE_SLOTS 0) and commit_ranges on the ID. ECO 4's RTL passes 12 of 12. runs/release-1.7.rst."
idle-2,9732912,bench,,,,,,,,"reclaim_engines on release 1.6's RTL: every engine's VC without a timer still open 26,750 cycles after a refusal. On ECO 4's RTL each closes within 5,000 cycles. runs/release-1.7.rst."
engines2-1,28baddb,bench,,,,,,,,"A copy at ENGINES 2 (RTL top and testbench package): the runs with the idle holder passes and reclaim_engines pass (4 of 80 cells of the rounds refused before a sweep reached a holder); workload, random_order and first_packets fail on their rate (4.19 to 4.66 cycles a cell), which the bench holds for eight engines."
mutants-eco4-1,e0f1400,mutants,,,,,,,,"signoff run signoff/pwe_eco.toml --only mutants, seeds 1 and 2 on ECO 4's RTL, 4 cores each: seed 1 25 of 30 and 18 of 20 with new control survivor 99 (cfg.timer == 0 stuck at 1 in engine 2's close); seed 2 passes with new control survivor 90 (stuck at 0 in engine 1's). Seed 0 (CI function step) passes with the listed survivors."
mutant-copy-1,9732912,bench,,,,,,,,"Mutants 99 of seed 1 and 90 of seed 2 made by hand in copies of the RTL: both fail sdu_lengths,then=reclaim_engines (early closes of timed packets; engine 1's VC still open)."
mutants-eco4-2,9732912,mutants,,,,,,,,"Seeds 1 and 2 with reclaim_engines: mutants 99 and 90 caught; seed 1 25 of 30 and 19 of 20, seed 2 passes, every survivor listed."
mutants-eco4-3,9cbf02b,mutants,,,,,,,,"Seeds 3 and 4: seed 3 passes with a new survivor, 27 (engine 0's discard out of slots keeps discarding clear); seed 4 passes with the listed survivors. A release run started on 9cbf02b was stopped."
mutant-copy-2,28baddb,bench,,,,,,,,"Mutant 27 of seed 3 made by hand: reclaim_engines with an SDU on each engine fails (not discarding; EV_SDU_DISCARD 9 against 8)."
mutants-eco4-4,28baddb,mutants,,,,,,,,"Seeds 1 to 4 on the final testbench, 4 cores each: 25/19 (seed 1, one short over all modules), 28/19, 29/19, 26/18; mutant 27 of seed 3 caught; every survivor a row of the testbench notes' table."
layout-7,e0f1400,route,-72.6,,,,,,93452,"ECO 4's netlist with release 1.6's settings: the routing stage stopped (setup -72.6 ps on global routes, under -50). pkt_ready's enable logic for the packer's skid and bus gates stood 110 um north of the pin; 194 ps from pin to gate against 98 ps in release 1.6. runs/release-1.7.rst."
price-1,e0f1400,placement,-120.8,,,,,,,"layout-7 with the repairs' area price raised: global placement moved too, placement ended at -120.8 ps; stopped at the tree stage."
layout-8,a9fee03,route,11.1,0.0,7.5,,,,,"pkt_ready's logic three cells deep (25 cells) held beside its pin through global placement: tree stage +10.9 ps, routing +11.1 ps setup and +7.5 ps hold; the ECO stage stopped on one clock pin at 60.7 ps at SS after its leaf buffer took the largest size. Run on the working tree that became a9fee03."
ndr-1,a9fee03,ECO,,,,,,,,"layout-8's ECO stage with the tree's wide rule on the two leaf nets over 57 ps (ndr-2: with their driver pins taken off and on): wires kept, same result."
layout-9,a9fee03,ECO,12.7,0.0,7.7,,,,,"layout-8 with the ECO stage's tree buffer for a clock pin over 57 ps more than 40 um from its driver: two pins split, no slew or capacitance fault. Release 1.4's layout rebuilt with these scripts: final DEF 522b94fd..., unchanged."
ci-27,6eb038a,CI,,,,,,,,"bash .ci/run from a clean clone with the locked files beside it, an empty home folder and a bare environment: 12 of 12 steps in 28 minutes, lock passing in both configurations; final DEFs 522b94fd... (release 1.4) and 442042fb... (release 1.7, layout-9)."
release-1.7,28baddb,sign-off,16.9,,7.6,,0,20511,120048,"make signoff ECO_SIGNOFF_FLAGS=--record and make handoff check_handoff from a clean clone with the locked files beside it: SIGNOFF OPEN on release 1.4 (area goal) and release 1.7 (area 20,511 um2 and power 139.2 mW goals), frozen 5 of 5. Own checks on release 1.7 failed on the stale hold buffer row (3,371 meet the bar); check_handoff failed on pkt_ready setup at SS (1.0 ps over), its hold at FF (2.6) and packet bus output hold at FF (up to 5.6). runs/release-1.7.rst."
layout-10,dc7dbd8,ECO,15.1,0.0,7.7,,,,,"release-1.7's routed database with the split clock pins' buffers fed from the leaf buffers' input nets: register spread at SS 30.2 ps against 57.6; check_handoff meets every budget but pkt_ready's hold at FF (2.6 ps over). Final DEF a4d42f9f...."
layout-11,dc7dbd8,ECO,,,,,,,,"On a working tree of dc7dbd8: layout-10 with pkt_ready's hold repaired 14 ps (263 hold buffers; fast view 1.1 ps over) and 18 ps (pkt_sop not mended, 259 buffers) past the constraints at the ECO stage; not kept."
release-1.7-2,bca3472,sign-off,24.1,,7.6,,0,20504,119922,"Release commit, clean clone with the locked files beside it: make signoff ECO_SIGNOFF_FLAGS=--record (2 h 15 min) rebuilt release 1.4 byte for byte (SIGNOFF OPEN, area goal) and release 1.7 as layout-10 (final DEF a4d42f9f...): SIGNOFF OPEN on area 20,504 um2 and power 139.2 mW, own checks pass (3,245 hold buffers); make check_handoff fails on pkt_ready's input hold at FF only (2.6 ps over). runs/release-1.7.rst."
ci-28,bca3472,CI,,,,,,,,"bash .ci/run from a clean clone with the locked files beside it, an empty home folder and a bare environment: 12 of 12 steps in 27 minutes, lock passing in both configurations; final DEFs 522b94fd... and a4d42f9f...."
ci-29,a177a5d,CI,,,,,,,,"bash .ci/run from a clean clone with the locked files beside it, an empty home folder and a bare environment, after the ECO stage's tree buffer list was built once: 12 of 12 steps in 25 minutes, lock passing in both configurations; final DEFs 522b94fd... and a4d42f9f..., unchanged."
slew-1,c0c89ca,sign-off,,,,,,,,"Release 1.7's layout (a4d42f9f...) rebuilt: signoff run --only electrical passes 13 of 13 on Liberty's 0.32 ns; the clock report's script on sign-off's SS.spef reads clkbuf_3_1_0__036139_/A at 64.0 ps against the SDC's 60 (50.2 ps on the router's extraction), a 110 um M7 branch that sign-off's extraction keeps in one section; OpenROAD's extraction of the DEF equals sign-off's."
slew-2,8102546,own check,,,,,,,,"The clock report on the reference extraction, run on c0c89ca's release 1.7 layout: fails at SS in both modes, 1 pin over at 64.0 ps."
layout-12,8102546,ECO,15.1,,7.7,,0,20504,119922,"Both layouts with the ECO stage's clock judgement on the reference extraction: release 1.4 unchanged (522b94fd..., clock report 55.3 ps at SS); release 1.7 takes clkbuf_2_1_0__036139_ to BUFx16f, clock report 56.2 / 53.4 / 52.1 ps at SS / TT / FF, none over; final DEF 702e943d...."
release-1.7-3,8102546,sign-off,24.1,,7.6,,0,20504,119922,"Release commit, clean clone with the locked files beside it: make signoff ECO_SIGNOFF_FLAGS=--record (2 h 26 min) rebuilt release 1.4 byte for byte (SIGNOFF OPEN, area goal; clock report 55.3 ps at SS) and release 1.7 as layout-12 (final DEF 702e943d...): SIGNOFF OPEN on area 20,504 um2 and power 139.2 mW, own checks pass, clock report 56.2 / 53.4 / 52.1 ps at SS / TT / FF on sign-off's extraction; make check_handoff fails on pkt_ready's input hold at FF only (2.6 ps over). runs/release-1.7.rst."
ci-30,2d0c1c6,CI,,,,,,,,"bash .ci/run from a clean clone with the locked files beside it, an empty home folder and a bare environment, after the ECO stage judges the tree's slew on OpenROAD's extraction: 12 of 12 steps in 39 minutes, lock passing in both configurations; final DEFs 522b94fd... and 702e943d..., those of run release-1.7-3."
ci-31,9245f44,CI,,,,,,,,"bash .ci/run from a clean clone with the locked files beside it, an empty home folder and a bare environment, after the documents and records of run release-1.7-3: 12 of 12 steps in 29 minutes, lock passing in both configurations; final DEFs 522b94fd... and 702e943d..., unchanged."
handoff-1,3656506,hand-off,,,,,,,,"make handoff check_handoff in release-1.7-3's build with the hand-off SPEF copied from the reference extraction: views, abstract and constraints byte for byte the same, SPEFs the same but for the date line, the same check lines (pkt_ready hold at FF 2.6 ps over, as before)."
ci-32,d0a489a,CI,,,,,,,,"bash .ci/run from a clean clone with the locked files beside it, an empty home folder and a bare environment, after the hand-off SPEF is taken from the reference extraction: 12 of 12 steps in 29 minutes, lock passing in both configurations; final DEFs 522b94fd... and 702e943d..., unchanged."
