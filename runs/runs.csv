run,time_utc,rtl,flow,stage,cells,cell_area_um2,core_um,placed_utilization_pct,func_wns_ps,func_tns_ns,capture_wns_ps,capture_tns_ns,hold_wns_ps,router_violations,note
p1,2026-12-23 04:05,working tree (dscd.sv without hold_sop),0b6eaf2,placement,150324,20875,383.9 x 192.0,61.3,-903.6,-1054.9,-903.6,-1054.9,,,flat netlist: decoder regions held only the registers; decoder logic spread over the die
p2,2026-12-23 04:10,working tree (dscd.sv without hold_sop),0b6eaf2 + unit paths,global placement (stopped),150324,20890,383.9 x 192.0,,,,,,,,global placement stopped: decoder 0 region at 112%
p3,2026-12-23 04:13,working tree (dscd.sv without hold_sop),31aac19 draft,placement,150324,20890,383.9 x 192.0,57.6,-1043.9,-958.9,-1043.9,-958.3,,,80 um gap and split band; demultiplexer and control pushed into the macro channels
p4,2026-12-23 04:17,working tree (dscd.sv without hold_sop),31aac19,placement,150324,20890,383.9 x 192.0,57.2,-1040.6,-1502.9,-1040.6,-1430.5,,,regions tile the logic band; worst paths start at the committed settings
p5,2026-12-23 04:40,working tree (dscd.sv without hold_sop),c098b5c + regions off before repair,placement,150324,20890,383.9 x 192.0,57.3,-867.1,-958.8,-867.1,-958.7,,,regions removed after global placement: repair buffers stay by their loads; worst paths are logic depth
c1,2026-12-23 04:44,working tree (dscd.sv without hold_sop),p5 + trial tree,clock tree,150324,20890,383.9 x 192.0,,,,,,,,trial clock tree: dsc_clk 294 to 302 ps and 7.6 ps skew; pix_clk 251 to 254; pclk 175 to 178 (SS; placement wires)
ci1,2026-12-23 04:52,d2e98f0 (clean clone; all 39 RTL files),d2e98f0,placement,144703,20372,381.2 x 190.6,57.2,-173.5,-3.9,-173.5,-3.9,,,committed RTL after the decoders registered their settings; 13 failing registers (sequencer and setup)
ci2,2026-12-23 05:15,88c97e3 (clean clone),88c97e3 + macros snapped to tracks,placement,145645,20208,382.3 x 191.2,,-212.4,-24.8,-212.3,-23.2,,,macros placed on the routing grid (pin access); sequencer and setup paths; pending to hold_sop across the die
r1,2026-12-23 05:27,88c97e3 (clean clone),77d1e9c,routed,145645,20208,382.3 x 191.2,,,,,,,0,routed with no router violation; the timing read then had no wires (extraction not handed to the timer) and does not count; paddr[1:0] unread and unconstrained after routing
ci3,2026-12-23 05:50,98a087b (clean clone; CI trial),98a087b,placement,148276,20821,383.9 x 192.0,57.1,-40.4,-0.08,-40.4,-0.08,,,placed timing within the pass's target; one failing register (decoder 1 u_setup); floorplan check clean
r2,2026-12-23 06:20,f7b848a (clean clone),e4a6cbc + extraction handed to the timer,routed and ECO,148276,20821,383.9 x 192.0,,41.4,0.0,41.4,0.0,-42.3,0,routed and ECO; no router violation; extracted SS and FF: hold func +6.6 ps; capture -1.8 ps (TNS -11 ps); shift setup +990.8 and hold -42.3 ps (TNS -979 ps); GDS merged
r3,2026-12-23 06:30,f7b848a (clean clone),068d087,routed and ECO,148276,20821,383.9 x 192.0,,41.4,0.0,41.4,0.0,-42.3,0,ECO repairs hold in all modes (5685 buffers); func and capture hold +12.2 ps; shift hold -42.3 ps from scan_in ports to the first flop of a chain; no router violation
r4,2026-12-23 06:52,f7b848a (clean clone),9bca3d9,routed and ECO,148276,20821,383.9 x 192.0,,41.2,0.0,41.2,0.0,-20.4,0,delay cell behind each scan input; func and capture hold +11.7 ps; shift hold -20.4 ps (TNS -203 ps) left on crossings into synchronizer first stages between the trees; no router violation
h1,2026-12-23 07:39,e2c8990 (clean clone),7668a81,routed and ECO,147532,20744,383.4 x 191.7,57.2,49.4,0.0,49.4,0.0,11.9,0,port buffers and shift scenes in the ECO; hold func/capture/shift +11.9 ps (extracted; SS and FF); test_mode net behind its port buffer still 0.354 ns of slew at SS; dsc_clk SS insertion 325.4 ps and skew 50.9 (no OCV); no router violation; scan shift passes on 32 chains
h2,2026-12-23 08:02,e2c8990 (clean clone),410ac08,routed and ECO,147532,20744,383.4 x 191.7,57.2,50.6,0.0,50.6,0.0,8.1,0,h1 with electrical repair of the test nets (case analysis lifted); hold func/capture +11.8 ps and shift +8.1 ps (extracted; SS and FF); dsc_clk SS insertion 320.7 ps and skew 49.0 (no OCV); no router violation; scan shift passes on 32 chains; placed netlist equivalent to the RTL
s1,2026-12-23 08:40,f7b848a (layout r2),e4a6cbc,whole sign-off,147520,24020,383.9 x 192.0,,48.5,,48.5,,-45.9,0 (router); 1 deck marker,"first whole sign-off run on r2: 23 checks pass; crossings, drc, slack, clocks, electrical and record fail (runs/signoff_first.rst); figures by sign-off extraction"
h3,2026-12-23 12:43,04f6168,0a1fe3e,routed and ECO,147536,20744,383.4 x 191.7,57.3,41.6,0.0,41.6,0.0,12.2,0,"slow-input fix in the RTL; each SRAM on a clock buffer of its own (sram_clkbuf_0 to 13); hold +12.2 ps in func, capture and shift, shift setup +759.2 ps (extracted; SS and FF); dsc_clk SS insertion 309.3 ps and skew 51.6 ps; worst clock-pin slew at TT 32.6 ps (an SRAM rclk) by the flow's extraction; no router violation"
h4,2026-12-23 14:55,04f6168 with a reader change (not taken),0a1fe3e,routed and ECO,153177,21408,386.6 x 193.3,57.2,43.8,0.0,43.8,0.0,11.9,0,"reader that stages a chunk's last words with its last read (decode latency 10 cycles in every case); setup and hold met in all modes (extracted; SS and FF), but 153,177 synthesized cells exceed the 150,000 ceiling and the outline grew with the area, so the change was not taken"
s2,2026-12-23 17:27,04f6168 (layout h3),0a1fe3e,whole sign-off,147522,24402,383.4 x 191.7,,53.0,0.0,53.0,0.0,8.5,0 (router); 3 deck markers,"second whole sign-off run, on h3 (runs/signoff_second.rst): 26 checks pass; clocks and record fail only on their stale pending rows; drc open with 3 markers of V0.M1.AUX.3; figures by sign-off extraction"
h5,2026-12-23 19:02,04f6168 with inferred clock gates,36b22b9,routed and ECO,125265,18690,383.4 x 191.7,,63.9,0.0,63.9,0.0,11.7,0,"inferred clock gates (976 on scan_en), flops behind one gate stitched in sequence, SRAM clock buffers fed from ungated registers only; hold +11.7 ps in all modes, shift setup +996.2 ps; dsc_clk SS insertion 331.4 ps and skew 42.4 ps; sign-off power 109.41 mW against 124.96 on h3 (runs/clock_gating.rst)"
h6a,2026-12-23 19:52,b86e2a5 (clock gates and the new reader),36b22b9,routed and ECO,131228,19400,383.4 x 191.7,,82.0,0.0,82.0,0.0,12.5,0,"the reader that stages a chunk's last words with its last read, with clock gates and 8 contexts; setup and hold met in all modes (extracted; SS and FF); not carried further"
h6,2026-12-23 21:26,d8340d2,d8340d2 (2bb1da6),routed and ECO,128348,18756,383.4 x 191.7,54.1,55.8,0.0,55.8,0.0,6.2,0,"final candidate: clock gates, six contexts, the new reader, router on M2 to M7, last hold round; dsc_clk SS insertion 332.5 ps and skew 53.5 ps; sign-off in parts: every check that finished passed, drc clean on two draws (runs/layout_h6.rst)"
s3,2026-12-24 05:01,d8340d2 (layout h6),d8340d2 (9b925dd),whole sign-off,128334,22315,383.4 x 191.7,,73.6,0.0,73.6,0.0,5.8,0 (router); 0 judged deck markers,"third whole sign-off run, on h6 rebuilt from 9b925dd with an empty build folder (runs/signoff_third.rst): SIGNOFF PASS, 28 checks pass; power 109.09 mW and drop 1.89% and 1.91% (estimates); the sign-off of release 1.0 (cca4887)"
s4,2026-12-24 19:06,d8340d2 (layout h6),d8340d2 (ec715cf),whole sign-off,128334,22315,383.4 x 191.7,,73.6,0.0,73.6,0.0,5.8,0 (router); 0 judged deck markers,"make signoff SIGNOFF_FLAGS=--record from a clean checkout of ec715cf with no build folder (runs/signoff_release11.rst): SIGNOFF PASS, 28 checks pass, figures equal to s3; own steps and the hand-off checks pass; the sign-off of release 1.1"
h7,2026-12-24 23:47,a74c9c2,ec715cf (h6) + ECO of a74c9c2,functional ECO,131205,22454,383.4 x 191.7,,26.5,0.0,26.5,0.0,11.6,0,"h6 with the settings check patched in: 708 cells, 146 flops, no released cell moved (runs/eco_release12.rst); slew on the patch's nets and clock slew at its flops not yet repaired"
s5,2026-12-25 02:22,a74c9c2 (layout h7),a74c9c2,whole sign-off,131205,22454,383.4 x 191.7,,58.4,0.0,58.4,0.0,11.5,0 (router); 0 judged deck markers,"make signoff SIGNOFF_FLAGS=--record from a clean checkout of a74c9c2 (runs/signoff_release12.rst): SIGNOFF FAIL, 27 pass, electrical and clocks fail on the ECO's new cells; figures not committed to runs/signoff.csv"
h8,2026-12-25 04:13,854734d,ec715cf (h6) + ECO of 854734d,functional ECO,131205,22450,383.4 x 191.7,,55.8,0.0,55.8,0.0,11.6,0,"h7's patch with the new flops on a clock branch of their own (runs/eco_release12.rst): 717 cells, 146 flops, no released cell moved; clock check passes (dsc_clk SS 334.3 ps, skew 53.9 ps); the same final DEF at 4, 6 and 8 threads"
s6,2026-12-25 06:38,854734d (layout h8),854734d,whole sign-off,131205,22450,383.4 x 191.7,,73.1,0.0,73.1,0.0,11.5,0 (router); 0 judged deck markers,"make signoff SIGNOFF_FLAGS=--record from a clean checkout of 854734d with no build folder (runs/signoff_release12.rst): SIGNOFF PASS, 29 checks pass, frozen included; own steps and hand-off checks pass; power 109.34 mW (estimate); the sign-off of release 1.2"
h9,2026-12-25 09:59,7c7854c,854734d (h8) + spare stage of 7c7854c,spare cells,131205,,383.4 x 191.7,,55.6,0.0,55.6,0.0,11.6,0,"h8 with 68 clusters of 21 spares (1,428 cells, 272 tie cells) in free sites and the released last hold round (8 buffers): no released cell moved, 1,708 cells added (runs/eco_release13.rst); the same DEF at 4, 6 and 8 threads"
h10,2026-12-25 10:01,7c7854c,854734d (h8) + spares + metal-only ECO of 7c7854c,metal-only ECO,130644,22613,383.4 x 191.7,,55.6,0.0,55.6,0.0,11.6,0,"h9 with the pixel output's fix wired from 11 spares: no cell added, removed, resized or moved, 44 nets with changed pins; the fix's paths +603.5 ps setup, +66.4 ps hold; a first form beside the pixel output failed sign-off's electrical check on two settings bits (6 pins over 320 ps at SS)"
s7,2026-12-25 12:48,7c7854c (layout h10),7c7854c,whole sign-off,130644,22613,383.4 x 191.7,,73.1,0.0,73.1,0.0,11.5,0 (router); 0 judged deck markers,"make signoff SIGNOFF_FLAGS=--record from a clean checkout of 7c7854c with no build folder (runs/signoff_release13.rst): SIGNOFF PASS, 29 checks pass, frozen against h9 with base layers kept; the machine was shut down during the own steps after it (hand-off read-back not ended), and its logs were lost; repeated as s8"
s8,2026-12-25 16:54,7c7854c (layout h10),7c7854c,whole sign-off,130644,22613,383.4 x 191.7,,73.1,0.0,73.1,0.0,11.5,0 (router); 0 judged deck markers,"make signoff SIGNOFF_FLAGS=--record from a clean checkout of 7c7854c with no build folder (runs/signoff_release13.rst): SIGNOFF PASS, 29 checks pass, frozen against h9 with base layers kept; own steps, spare checks and hand-off checks pass; power 109.34 mW (estimate); the sign-off of release 1.3"
h11,2026-12-26 04:00,cde408b,cde408b,new run with spare cells,131736,23021,383.4 x 191.7,55,90.1,0.0,90.1,0.0,11.7,0,"new run from the RTL of release 1.4 (runs/signoff_release14.rst): repair, slew round on the routed test nets with a 10% margin (4 buffers), hold, 69 clusters of 1,449 spares with 276 ties in free sites of the held layout with none of its cells moved, hold again; the first form (50de694, no margin) failed sign-off's electrical check at one scan_en pin, 337.6 ps at SS"
s9,2026-12-26 07:24,cde408b (layout h11),cde408b,whole sign-off,131736,23021,383.4 x 191.7,,99.2,0.0,99.2,0.0,8.5,0 (router); 0 judged deck markers,"make signoff-full SIGNOFF_FLAGS=--record on the build of cde408b (runs/signoff_release14.rst): SIGNOFF PASS, 28 checks pass, frozen not applicable; own steps pass but for check-handoff (four port-path differences); power 109.65 mW (estimate); the sign-off of release 1.4"
