run,commit or date,stage,wns_ps,tns_ps,hold_ps,overflow,drc,area_um2,note
r01,2026-12-25,synthesis,,,,,,26717,"187164 cells, 42382 flops, 644 clock gates: about three times the plan; area is standard cells"
r02,2026-12-25,floorplan,,,,,,30212,"core 276.48 x 289.44 um at 53%; M6 removed from the wall (2-cut M5-M7 joints, 528 channel shapes)"
r03,2026-12-25,global place (stopped),,,,,,,"repair inside timing-driven placement stalled 30 min on the 43089-pin scan_en net; enable tree added and held through remove_buffers"
r04,2026-12-25,placement,-95.5,-1925.0,-10.7,0.0998,,30215,"timing-driven placement with the enable tree held; failing paths are result_index to quarter address and row match; 888 slew misses on the enable tree"
r05,2026-12-25,placement,-2.6,-2.6,-10.7,0.0998,,30247,"enable tree rebuilt by location and repaired with case analysis lifted; one repair_timing pass fixed 75 endpoints; 3 slew misses left"
r06,600d690 + uncommitted line store edits (12:49),placement,0.0,0.0,-9.9,0.0997,,23672,"RADIUS 6 RTL: 126136 cells, 36730 flops, core 250.56 x 265.68 um; setup slack +70.1 ps, no slew or capacitance misses"
r07,d02b54b,placement,-2.5,-2.5,-10.8,,,26610,"CI rehearsal on a fresh clone: 165445 cells, 37369 flops, core 263.52 x 276.48 um; worst path range loader to sequencer completion"
r08,3edda0f,placement,0.0,0.0,-9.1,,,24891,"reworked line store: 127694 cells, 40050 flops, core 254.88 x 270.00 um; setup slack +114.6 ps with an ideal clock"
r09,6879e71,clock tree,0.0,0.0,0.0,,,26523,"tree 687 ps mean latency at SS; scan reorder by leaf net; SRAM clock buffers 614 to 652 ps; 5413 hold buffers; 142893 logic cells; placement parasitics"
r10,01b6e8d,global route,0.0,0.0,0.0,0,,26626,"builder clock rules removed, trunk rule on 75 nets, clock M4-M7: no overflow, 29.7% used, 1.91 m of wire; setup +0.8 ps and hold met in both modes at global-route parasitics; 143905 logic cells"
r11,3a31d94,detailed route (two iterations),,,,0,13409,,"router stopped after iterations 0 and 1 (77462 then 13409 violations, 78 min, 47.8 GB peak resident plus swap); 12 threads ran out of memory; design area 37438 um2"
r12,9ef8f8b (layout of r11),whole sign-off,-7.0,-7.0,-11.6,,11518,26626,"SIGNOFF FAIL: rtl, routing, ir, drc, lvs, slack, clocks, electrical; 20 checks passed; IR drop 15.3%; power 62.0 mW; 730 deck markers; 484 shorts"
r13,b801af2,detailed route (second pass; stopped),,,,,11470,,"trunk widened to 0.12/0.16 um and rerouted; first incremental sweep 37 min, 47.7 GB plus 20 GB swap; Rect Only 443 on M5 and 490 on M6; stopped in the second sweep, no database"
r14,973fb84,global route,0.0,0.0,-4.7,0,,26392,"full rerun: named pass registers, scan output buffers, channel M6 pairs, trunk at own width; 127328 cells; no overflow, 28.9% used; 857 hold buffers; static drop estimate 24.7 mV at activity 0.2 against 396 mV in r11"
r15,973fb84 (router steps as in 686689c),detailed route and finish,0.0,0.0,-11.4,0,0,26392,"first complete route: 11754 markers after the first pass, 364 after one repair step, 0 after three (3 h 9 min, 49 GB peak resident plus swap); 1.55 m of wire; flow report hold -11.4 ps func and -4.1 ps shift at extracted parasitics"
r16,686689c (layout of r15),whole sign-off,0.7,0.0,-6.9,,0,26392,"SIGNOFF FAIL on stale pending rows only for rtl, routing, drc and lvs, which pass; hold -6.9 ps at FF on 25 endpoints, 181 slew misses at SS, 50 clock pins over 60 ps, IR drop 5.9% and 6.1%; power 62.1 mW"
r17,973fb84 (database of r15),detailed route memory,,,,,,,"router memory at 2 and 4 threads to 20% of iteration 0: 41.0 and 41.1 GB, against 42.0 GB at 8 threads (r15); shared, not per thread; stays at 8 threads, listed as route:memory"
r18,24577b2,global route and detailed route,0.0,0.0,-7.8,0,,26587,"closure fixes: M6 pairs over macros, scan_out gates at stitching, gate split and 16/20 um leaf clusters, SRAM lead at FF, slew margin and both-mode repair, SRAM input hold at 30 ps; no overflow; clock screen 66.8 ps at TT (10 pins over 60); drop estimate 1.52% and 1.14%; detailed route to 0 markers (12005 after the first pass), 1.57 m of wire, 0 antenna"
r19,b1563a0 (database of r18),routed-database ECO,,,,,,,"edits as planned (287 hold and 14 slew buffers, 1 LVT swap, 3 clock leaves split); extract_parasitics in the same database rewrote every wire and the router saw 3065341 markers by 30%; with extraction apart, the router stopped on DRT-1231 on untouched nets (1 then 3 pins); last attempt ran its whole first sweep (1864 markers, 47.8 GB) and was stopped for time in the first repair step; no routed database"
r20,a991968 (layout of r18 without ECO),sign-off of drop power clocks electrical slack,-13.9,-13.9,-16.1,,,26587,"static drop 1.53% and 1.17% (closed); 10 clock pins over 60 ps (worst 65.1); 19 slew pins at SS; setup -13.9 ps on 1 endpoint; hold -16.1 ps at FF on 20; power 63.1 mW"
r21,b1563a0 (layout of r18 without ECO),whole sign-off,-13.9,-13.9,-16.1,,0,26587,"SIGNOFF FAIL, 24 passed; routing, drc, lvs, rtl, equiv, gatesim, mutants, crossings, ir pass; open: setup, hold, slew, clock-pin slew; own checks: scan shift 8 of 8, four-state passes, floorplan passes"
r22,d4d4799 (database of r19),routed-database ECO routed to the end,4.9,0.0,1.1,,0,26610,"ECO of r18 with the four DRT-1231 nets cleared: first sweep 1864 markers, then 783, 15, 1, 0 (99 min at 12 threads, 47.7 GB peak with swap); 0 antenna; ECO extraction before and after: setup at SS -13.9 to +4.9 ps, hold at FF -16.1 to +1.1 ps (func)"
r23,46c9557 (layout of r22),finish and whole sign-off,4.9,0.0,1.1,,0,26610,"SIGNOFF FAIL only on four pending rows with nothing failing under them; every design check passes: slew 0 over (worst 317.4 of 320 ps at SS), clock-pin slew 0 of 40003 over (worst 45.2 ps), drop 1.53% and 1.17%, power 63.1 mW, routing 0 shorts and opens of 140953 nets, drc and lvs clean; own checks pass (four-state, scan shift 8 of 8, floorplan, Vt mix); views read back 6 of 6"
r24,617c4e0 (layout of r22),whole sign-off,4.9,0.0,1.1,,0,26610,"SIGNOFF PASS, 28 passed, 6 not applicable; figures equal to r23; 85 min at -j 14; not a make signoff run from a clean checkout"
r25,617c4e0 (layout of r22),sign-off with --release,4.9,0.0,1.1,,0,26610,"SIGNOFF FAIL on rtl alone: read_slang synthesis timed out after 15 min while r24 ran beside it and the machine swapped (passed in r23 and r24); 28 passed, record within bounds; not run again"
r26,c561e13 (layout of r22),sign-off with --release again,4.9,0.0,1.1,,0,26610,"SIGNOFF PASS with the release bars, 29 passed, 5 not applicable; rtl passed (its read_slang synthesis finished in time with the machine to itself); figures equal to r24; 89 min at -j 14"
r27,d4d4799 (databases of r18 and r19),DRT-1231 diagnosis,,,,,,,"no router run: pin access found an access point for every pin (0 without); the stops came inside the first sweep; each of the four instances kept its place and one preferred access point, and all 89 cells beside them are unchanged by the ECO; cause inside the router, not found"
r28,24577b2 (global route of r18),detailed route on 14-cell clips,,,,,0,,"one session from r18's global route at 8 threads: sweeps of 40.8 and 41.0 min (48366 and 10921 markers), then 497, 99, 9, 4, 4, 0; 1 h 55 min; 33.8 GB peak, no swap (r18 with clips of 7: 47.8 GB with swap, about 3 h 38 min in two passes); 1.569 m of wire; not taken further"
r29,5221348 (edit database of r19),ECO routing on 14-cell clips,4.8,,1.8,,0,,"flow/eco_route.tcl at 8 threads: 952 markers after the first sweep, then 374, 1, 1, 0; 0 antenna; 52 min, 34.2 GB peak, no swap (r22: 99 min at 12 threads, 47.7 GB with swap); ECO extraction after: setup +4.8 ps SS, hold +12.3 ps SS and +1.8 ps FF; not taken to GDS"
r30,d87d1a9 (final database of r22),hand-off views,,,,,,,"min and max Liberty models per corner and mode from the block's derated port timing: read-back 0.0 ps optimism and 0.0 ps pessimism at every port in func SS and FF and shift SS, insertion delay equal (r23's single models up to 63.5, 33.2 and 67.3 ps optimistic); 6 of 6 read-back checks, self-test 10 of 10"
r31,09b507d (global route of r18),detailed route at 14 threads,,,,,0,,"flow/route.tcl at 14 threads on clips of 14: sweeps of 19.8 and 18.2 min (r28 at 8 threads: 40.8 and 41.0), the same markers after every step as r28 (48366, 10921, 497, 99, 9, 4, 4, 0), the same wire (1.565 m) and vias; 54.6 min in all (r28: 1 h 55 min); 37.6 GB peak, no swap; not taken further"
r32,09b507d (edit database of r19),ECO routing at 14 threads,,,,,0,,"flow/eco_route.tcl at 14 threads: the same markers as r29 (952, 374, 1, 1, 0), the same wire (1.572 m) and vias; 21.5 min (r29 at 8 threads: 52 min); 37.9 GB peak, no swap; not taken further"
r33,849e9fb,make signoff from a clean checkout,6.5,,-0.1,0,0,26609,"one make signoff invocation on a fresh clone with an empty build folder: 3 h 59 min (flow and views 3 h 6.5 min, proofs 27 of 27 beside it in 12.9 min, sign-off 52 min at -j 8); router markers as r31, peak 37.0 GiB; ECO: 277 hold buffers, 13 slew buffers, 1 cell to LVT, 3 clock leaves split, three routing attempts stopped by DRT-1231 (26.8 min), hold at FF -0.1 ps after; SIGNOFF FAIL on hold at FF (-0.105 ps, 1 of 81,886 endpoints, both modes), 27 checks passed; own checks: scan shift could not run on the filled database (8 of 8 chains pass by hand on 6_final.v), four-state, Vt mix (94.5% RVT), views 6 of 6, floorplan pass"
r34,2d1f3c8 (routed database of r33),ECO with the clock leaves split before the repairs,6.5,,7.0,,0,,"make eco on r33's routed database: the same 3 leaves split, then 13 slew buffers, 1 cell to LVT, 329 hold buffers (r33: 277); the same three DRT-1231 stops, then 1107, 394, 0 markers; 61.5 min, 36.5 GiB; ECO extraction after: hold +7.0 ps at FF (r33: -0.1); signoff --only slack,electrical,clocks on its GDS: all three pass, hold +7.0 ps FF, +8.5 SS, +14.3 TT, setup +6.5 ps SS, slew 316.7/320 ps; not signed off"
r35,2e1cfcb,make signoff from a clean checkout (release 1.0),6.5,,7.0,0,0,26613,"one make signoff invocation on a fresh clone with an empty build folder: 3 h 59 min 44 s (flow and views 3 h 3.5 min, proofs 27 of 27 beside it in 13.1 min, sign-off 56.3 min at -j 8 with the own checks beside it); router markers as r31 and r33, peak 36.6 GiB; ECO as r34: 3 clock leaves split first, 13 slew buffers, 1 cell to LVT, 329 hold buffers, three routing attempts stopped by DRT-1231 (27.4 min); SIGNOFF PASS, 28 checks passed, hold +7.0 ps FF, +14.3 TT, +8.5 SS, slew 316.7/320 ps, clock-pin slew 44.7 ps, drop 1.53/1.17%, 63.04 mW; own checks all pass: scan shift 8 of 8, four-state, Vt mix (94.5% RVT), views 6 of 6, floorplan and its bad input"
r36,2e1cfcb (GDS of r35),release bars on the release GDS,6.5,,7.0,0,0,26613,"make release (signoff run --release -j 8) in r35's clone with signoff/pending emptied as in the release commit: SIGNOFF PASS, 29 checks passed, record 20 of 20 figures against r35's runs/signoff.csv; 56 min 31 s with the machine to itself, routing check 55.1 min"
r38,d909e77 (units alone),unit synthesis and bench of the area levers,,,,,,,"two-word rings: four loaders 59,597 to 47,120 cells at unit synthesis; bench with two words on the quarter memories: pass 126 cycles, fails the bench's 113; phased luma and chroma loaders with waiting line writes: bench 12 of 12 at 113, saves about 750 cells; quarter merge and shared select copies ruled out by count"
r37,d909e77 to the GDS; f646e35 for the sign-off,make signoff's flow from a clean checkout on another machine of the kind; the sign-off phase at -j 6 on its GDS,6.5,,7.0,0,0,26613,"flow 4 h 26.8 min to the GDS with other work beside it (global route 65.7 min, 36.1 of it in post_global_route.tcl; routing 78.8 min, 37.5 GiB; ECO 78.7 min, three DRT-1231 stops on the same SE pins, 39.1 min); router markers and ECO as r35; rtl check on release 1.0's RTL 27.6 GiB, on f646e35's 1.0 GiB; sign-off at -j 6 with swap off: 58 min 16 s, machine peak 28.3 GiB, no swap; SIGNOFF FAIL, 27 passed, rtl failed on 44 land_slot registers (unused encoding 3 differs from release 1.0's netlist); figures equal to r35; own checks not run after it"
r40,55180bd (RTL at RADIUS 6 to 9),"testbench with a line-interval probe at RADIUS 6, 7, 8 and 9",,,,,,,"stored passes inside a stripe: 113 at 6, up to 114 at 7, up to 116 at 8 and 9; stripe turn 114 at every value (statistics entry between passes); luma_per_cycle 2.0000 at every value; the bench fails workload at 7 to 9 on its 113-cycle limit"
r39,91274f7,"make signoff in one invocation, empty build folder, no swap on the machine",39.2,,-2.9,0,0,26583,"flow 3 h 42 min to the GDS; routing markers 48905 to 0 in 7 steps; ECO 189 cells, one DRT-1231 stop (14.2 min); SIGNOFF FAIL, 27 passed, slack failed on hold at FF -2.9 ps on in_data[7] to the unpacker skid register in both modes; own checks all pass; sign-off phase at -j 6 peaked 29.4 GiB, whole run 39.2 GiB, no swap; 5 h 25 min 29 s"
r41,fbe0772,"port-hold stage on R39's ECO database, then make signoff in the same build folder",39.2,,3.9,0,0,26583,"cause of R39's miss: the ECO chose the port reference register before reading parasitics, 12.7 ps earlier at FF than sign-off's; port-hold stage 29.2 min: 7 input-port endpoints under 10 ps, 8 BUFx2, routed to 0 markers, +10.34 ps at FF after; first sign-off FAIL only on two stale pending rows, second on the same GDS SIGNOFF PASS (28 passed); hold FF +3.9 TT +16.4 SS +10.4; own checks all pass; sign-off phase peak 30,992 MiB, no swap"
