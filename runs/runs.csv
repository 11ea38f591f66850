run,stage,wns_ns,tns_ns,hold_ns,overflow,drc,area_um2,cells
first synthesis at four lanes,1_synth,,,,,,241918,34372
synthesis at five lanes,1_synth,,,,,,305634,44728
synthesis at six lanes,1_synth,,,,,,347942,51388
synthesis on current RTL,1_synth,,,,,,243056,34188
global placement before repair,4_1_gplace,-107.947,-2055.863,0.101,,,271106,34171
global placement with repair (CI),4_1_gplace,3.456,0.000,0.287,,,346491,37664
detailed placement,4_place,3.009,0.000,0.280,,,346491,37664
trial clock tree,5_cts,2.376,0.000,-1.988,,,363550,38540
trial global route (stopped at 12 min),6_route,,,,not converged,,363550,38540
global route of the CI placement (10 extra iterations),6_route,,,,5422,,,
units scaled into bands (trial),4_1_gplace,,,,10096,,,
stray writer and fill cells moved (trial),4_1_gplace,3.456,0.000,0.287,7227,,,
trunk with stage buffers at the OCC (trial),5_cts,,,,,,,
trunk with one driver a tap on the CI placement,5_cts,,,,,,,
taps from the bands on the CI placement (repeat),5_cts,,,,,,,
taps from groups of 200 sinks,5_cts,,,,,,,
buffer at the mux and no taps,5_cts,,,,,,,
buffer at the mux with taps and own gate drivers,5_cts,,,,,,,
taps taken out after the builder,5_cts,,,,,,,
gates copied with their top buffers taken out,5_cts,,,,,,,
gates copied with their top buffers kept,5_cts,,,,,,,
groups of 100 with root buffers along the row,5_cts,,,,,,,
groups of 100 with root buffers at the mux,5_cts,,,,,,,
global route with channels blocked (34 um),6_route,,,,10041,,,
global route with the read side north (34 um),6_route,,,,13678,,,
global route at 40 um channels and met2 0.25,6_route,,,,6722,,,
global route at 40 um with the store's read buffers north,6_route,,,,35,,,
placement on the 40 um floorplan (row top 0.85 um above a gcell line),4_place,3.055,0.000,0.291,,,,
hand-built tree with gates of 8 (placement parasitics),5_cts,2.376,0.000,-0.224,,,,
global route in the routing stage after the tree,6_route,,,,0,,,
routed layout (detailed routing to iteration 14) and sign-off run,7_final,2.352,0.000,-0.081,0,435,376342,40994
global route with buffered channels (trial),6_route,1.620,0.000,-0.282,0,,,
routed layout with buffered channels and ECO (make signoff in a clean clone),7_final,2.673,0.000,0.053,0,13,375740,
routed layout with the padded north strip (make signoff),7_final,2.707,0.000,0.042,0,7,,
closure run 1 (make signoff in a clean clone of f3a5dab),7_final,2.015,0.000,0.035,0,6,391262,41432
closure run 2 (make signoff in a clean clone of 94bdf9c),7_final,0.983,0.000,0.095,0,0,394795,41796
routing trial with channels cleared and a second repair (closure run 2's tree at four threads; stopped by GRT-0232 in the second incremental route),6_1_groute,,,,,,,
routing trial with a full global route after the second repair (closure run 2's tree at four threads; stopped by GRT-0232 in the antenna repair),6_1_groute,,,,,,,
make signoff in a clean clone of 62f3756 (stopped in detailed routing to take the ECO fix; 0 SRAM nets over their length bound on the guides),6_1_groute,,,,0,,,
make signoff in a clean clone of d3241f5 (stopped in detailed routing: the scan reattachment had left the chains' last flops driving their port hops unbuffered),6_route,,,,0,,,
closure run 3 (make signoff in a clean clone of d0b03b8),7_final,1.236,0.000,0.081,0,0,393719,41873
closure run 4 (make signoff in a clean clone of 62462a5),7_final,0.859,0.000,0.030,0,0,395234,41906
make signoff in a clean clone of 0882372 (stopped in the first ECO round: a short net taken round bank 0 by the antenna repair and an unescaped pin name),6_2_eco,,,,0,,,
closure run 5 (make signoff in a clean clone of e6f5869),7_final,1.084,0.000,0.041,0,0,397371,42445
ECO 1 on the routed 1.0 database (make signoff in a clean clone of 54c5197; 99 cells added; release 1.1),7_final,1.084,0.000,0.040,0,0,398367,42545
"ECO 2 power and area recovery on the routed 1.1 database (third plan, best database after four repair rounds; not signed off: one moved cell, one slew miss, SRAM met4 markers)",7_final,0.243,0.000,0.064,0,15,339975,42689
ECO 2 power and area recovery on the routed 1.1 database (fifth routed run; make signoff in a clean clone of dcbfe5b; release 1.2),7_final,0.114,0.000,0.073,0,0,339581,42936
100 MHz speed grade trial at 10.000 ns (make grade100 on commit 8dd7ebf; placement and trial tree; not routed; hold is the fill outputs at ff before their repair at global route),5_cts,0.546,0.000,-0.262,,,,40253
"100 MHz speed grade mapping trial with ABC's delay target (make grade100-map-trial; not routed; slack after the trial tree, area and cells at synthesis)",5_cts,-0.303,-0.566,,,,211233,26300
Speed grade 2.0 first global route (retimed FIFO; channels cleared over their whole mouths; stopped by GRT-0116 at the macros' north edges),6_1_groute,,,,26,,,
Speed grade 2.0 second global route (channels cleared within 8.16 um of their ends; stopped by GRT-0116 at the macros' north edges),6_1_groute,,,,35,,,
Speed grade 2.0 global route with decap rows along the macros' north edges (make grade100-final with the flow of 37f47b3; slack at ss on the global routes; hold at ff),6_1_groute,0.057,0.000,0.112,0,,,
"Speed grade 2.0 first routed layout (make grade100-final with the flow of 37f47b3; signoff without --record: FAIL on routing, drc and lvs in one spot of the fill's index logic)",7_final,1.189,0.000,0.065,0,11,403153,43083
Speed grade 2.0 second routed layout (north strip's index cells spread; cfg_clk and lclk reset synchronisers placed beside their domains; make grade100-final with the flow of a4a26ff in a clean clone; signoff FAIL on antenna (one net) and electrical (one SRAM output pin) only),7_final,0.965,0.000,0.002,0,0,402106,42783
Speed grade 2.0 layout of record (the second layout with the routing fix stage 6_2_fix; flow of 96ee7a1; signoff --record on the development build: SIGNOFF PASS iprx-100),7_final,0.965,0.000,0.002,0,0,402118,42783
"Release 1.3 first attempt (make r13-final at 7 threads, commit 1986dc9): stopped in the clock tree stage on an lclk trunk repeater that fell on bank 5 (flow fixed in d5aea9f)",5_1_cts,,,,,,,
Release 1.3 second attempt (5_cts.tcl of d5aea9f): hold registers placed south of the macro row; global route ran 70 rounds with overflow and was stopped,6_1_groute,,,,,,,
"Release 2.1 first attempt (make r21-final at 7 threads, commit 1986dc9): hold registers placed south of the macro row; global route ran 70 rounds with overflow and was stopped",6_1_groute,,,,,,,
"Release 1.3 first signed-off layout (make r13-final at 7 threads, flow of 1e733f7; signoff --record and --release: SIGNOFF PASS iprx-13; scan hops 3 over; replaced by the layout of b6aa9e2)",7_final,1.146,0.000,0.027,0,0,409365,43261
Release 2.1 routed layout (flow of 52e80c9; signoff FAIL on shift hold at ff at two index synchroniser inputs),7_final,,,-0.060,0,0,,
Release 2.1 routed layout with the hold pins delayed (flow of c860e73; signoff FAIL: hold buffers named like their nets stop the netlist checks and cost two nets their parasitics),7_final,1.085,0.000,0.001,0,0,412100,
"Release 2.1 rebuilt from the fix stage with the hold nets renamed (flow of 568c133): stopped by hand in the fix stage's detailed route",6_2_fix,,,,,,,
"Scan attempt 1, release 1.3 (two moves and a detour, buffers spread over the face strip, routed with the functional edits): fix stage counts 1 antenna net (the moved hop, 417 um into u_fill/fill_data[32]/SCD), 0 slew, 0 capacitance",6_2_fix,,,,,,,
"Scan attempt 1, release 2.1 (one detour, as above): 0 antenna nets, 7 slew misses (l_overruns[10] 229 to 468 um; a hold buffer input 1.01 ns at ss), 0 capacitance",6_2_fix,,,,,,,
"Scan attempt 2 (buffers beside the channel mouths): release 1.3 1 antenna, 24 slew, 1 capacitance; release 2.1 1 antenna, 18 slew, 1 capacitance (the fill's index logic pushed aside)",6_2_fix,,,,,,,
"Scan attempt 3 (free rows of the face strip): release 1.3 0 0 0; release 2.1 7 slew misses as in attempt 1",6_2_fix,,,,,,,
"Release 1.3 layout of record (make r13-final at 7 threads, flow of b6aa9e2, scan edits routed after the functional ones; signoff --record: SIGNOFF PASS iprx-13; every own check passes, scan hops 0 over)",7_final,1.151,0.000,0.027,0,0,409380,
"Release 2.1 layout of record (make r21-final at 7 threads, flow of b6aa9e2; signoff --record: SIGNOFF PASS iprx-100-21; every own check passes, scan hops 0 over)",7_final,1.085,0.000,0.001,0,0,412103,
"Release 1.0 with the antenna views (make final at 8 threads, flow of edcd230, in-place rounds; signoff --record: SIGNOFF PASS iprx; own GDS antenna check 0 over)",7_final,1.072,0.000,0.043,0,0,397979,42656
"Release 2.0 with the antenna views (make grade100-final at 8 threads, flow of edcd230, one scan move and one detour; signoff --record: SIGNOFF PASS iprx-100; own GDS antenna check 0 over; scan hops 0 over)",7_final,0.899,0.000,0.001,0,0,402631,42953
"Release 2.1 in-place rounds with buf_4 repeaters along the detoured guides (development build, flow of 4426226; counts 0 16 0, 3 0 0, 2 0 0; stopped)",6_2_size,,,,,,,
"Release 1.3 in-place rounds with buf_4 repeaters along the detoured guides (development build, flow of 4426226; counts 2 7 0, 2 0 0, 0 0 0; stopped before the finish)",6_2_size,,,,,,,
"Release 2.1 on the present flow (development build, make r21-final at 7 threads, flow of cce9129, buf_8 repeaters; counts 0 16 0, 0 0 0; signoff --record: SIGNOFF PASS iprx-100-21; own GDS antenna check 0 over; every own check run passes)",7_final,1.079,0.000,0.003,0,0,412961,43759
"Release 1.3 on the present flow (development build, make r13-final at 7 threads, flow of cce9129, buf_8 repeaters; counts 2 7 0, 1 0 0, 0 0 0; signoff --record and --release: SIGNOFF PASS iprx-13; own GDS antenna check 0 over; own scan hops: chain 2 2,319.3 um over 900 um)",7_final,1.156,0.000,0.002,0,0,410032,43492
"Release 1.3 trial: in-place round with the detoured net's repeater on the straight path and the incremental route's layer adjustments at 0.9 (scratch copy, not in the flow; count 0 0 0 after one round; chain 2 longest hop 839.5 um)",6_2_size,,,,,,,
"Release 1.0 in make signoff in a clean clone of cce9129 (8 threads; SIGNOFF PASS iprx, 30 passed, record compared; all 12 steps of its group pass; DEF and netlist byte-identical to the development build)",7_final,1.072,0.000,0.043,0,0,397979,42656
"Release 2.0 in make signoff in a clean clone of cce9129 (8 threads; SIGNOFF PASS iprx-100, 30 passed; own steps pass, hand-off still running at the end of the session)",7_final,0.899,0.000,0.001,0,0,402631,42953
