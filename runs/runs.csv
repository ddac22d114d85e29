run,date,commit,level,command,stage_reached,wns_ps,tns_ps,hold_ps,overflow,drc,area_um2,power_mw,note
m1-subc-depths,2026-12-22,66ab534,cpr_subc,make -C flow subc-depths,synthesis,,,,,,,,logic cells 27878/29819/32454 at EB_DEPTH 8/10/12 before the gain pins were registered
m1-subc-place,2026-12-22,7e46819,cpr_subc,make -C flow subc,placement,117.8 core / 116.1 lane,0,ideal clocks,,,4389.4 cells of 7710.1 core (die 105.624 x 76.680),,EB_DEPTH 8; 28510 logic and 33711 all cells at synthesis; 32242 placed; SLVT 17.7%
m1-top-place,2026-12-22,7e46819,cpr_top,make -C flow top,placement,106.3 core / 184.0 axi / 139.4 lane,0,28.7 core / 8.5 axi before the tree,,,2229.8 cells of 16118.8 free (die 259.2 x 259.2; L 50388.5),,10144 logic and 14373 all cells placed; SLVT 19.9%; floorplan check 0 failures
m2-subc-place,2026-12-22,2d195a0,cpr_subc,make -C flow subc,placement,118.3 core / 140.8 lane,0,ideal clocks,,,4336.0 cells of 7645.8 core (die 104.760 x 76.680),,rebuild on a new machine; EB_DEPTH 8; 28066 logic and 33305 all cells at synthesis; 31852 placed; SLVT 18.9%; util 56.7%
m2-top-place,2026-12-22,2d195a0,cpr_top,make -C flow top,placement,91.5 core / 230.6 axi / 159.7 lane,0,30.9 core / 8.5 axi before the tree,,,2227.6 cells of 14718.3 free (die 254.880 x 254.880; L 48722.9),,on m2-subc-place views; 10144 logic and 14323 all cells placed; SLVT 19.9%; floorplan check 0 failures
m2-top-gatesim,2026-12-22,2d195a0,cpr_top,make -C flow top-gatesim-place,gate-level simulation,,,,,,,,16 of 16 items pass: 8 scenarios on the synthesized and on the placed netlist (partitions as RTL) from seeds 1-3 and all ones
m2-subc-route,2026-12-22,6791b24,cpr_subc,make -C flow subc-back SUBC_BACK_THREADS=6 SUBC_BACK_REUSE_PLACE=1 then make -C flow subc-signoff,GDS and full sign-off,92.6 core / 468.7 lane (sign-off SS),0,7.9 FF core / 8.1 FF lane (sign-off),0,0 (3 DRC draws),4388.4 cells of 7645.8 core,,util 57.8%; SLVT 18.4%; 32690 cells + 1108 taps; 212 clock buffers; skew 21.0 ps; 17.07 mW; IR 0.53%; SIGNOFF PASS (27 pass) with --record
m2-subc-signoff,2026-12-22,5fcfe99,cpr_subc,make -C flow subc-signoff SUBC_BACK_THREADS=6 SUBC_BACK_REUSE_PLACE=1,full sign-off,92.6 core / 468.7 lane (SS),0,7.9 FF,0,0,4388.4 cells of 7645.8 core,,on the m2-subc-route layout with the eb_slip bench; SIGNOFF PASS 28 checks (record compared); 7 min 29 s
m2-top-route-1,2026-12-22,417009c with the top back end uncommitted,cpr_top,make -C flow top-back TOP_BACK_REUSE_PLACE=1 TOP_SUBC_DIR=build/subc/views_final,GDS,23.0 core / 70.8 axi / 53.5 lane (flow SS extracted),0,6.0 core / 5.7 axi / 9.4 lane (flow FF),0,0 router markers,2419.1 cells of 14718.2 free,,on the m2-subc-route views and GDS; 9841 logic and 16017 all cells; SLVT 17.3%; global route overflow 0; ECO stage 8.3; sign-off FAIL: electrical (scan_en and test_mode unbuffered under case analysis; ties of 519 loads; long wires) and structure/crossings/record entries missing; superseded by m2-top-route
m2-flat-1,2026-12-22,3016bde on m2-top-route-1,cpr_top+cpr_subc,make -C flow flat-timing,flat timing,23.0 core (SS),0,0.4 core (FF u_sc0 bci_freq),,,,,core_clk flat insertion 501.0 ps and skew 65.0 ps at SS; every clock within 595/100 ps; FLAT TIMING PASS; 834 s of sta sessions
m2-checks-1,2026-12-22,3016bde on m2-top-route-1,cpr_top+cpr_subc,make -k -C flow checks-slvt checks-util checks-gray checks-channels checks-scan checks-scan-top checks-reset,own checks,,,,,,,,routed data: SLVT 18.4% / 17.3%; util 57.8%; Gray delay 121.9 ps spread 30.6 ps; channels <= 10.032 um; scan flush both levels pass; reset X pass both levels
m2-top-route,2026-12-22,333ebed,cpr_top,make -C flow top-back TOP_BACK_REUSE_PLACE=1 TOP_SUBC_DIR=$PWD/build/subc/views_final TOP_THREADS=8,GDS,29.9 core / 16.1 axi / 13.5 lane (flow SS extracted),0,4.3 core / 10.1 axi / 10.1 lane (flow FF),0,0 router markers,2437.4 cells of 14718.2 free,,on the m2-subc-route views and GDS; 9841 logic and 16017 all cells; global route overflow 0; ECO stage 8.3; stage times 7 146 s / 8.1 268 s / 8.2 819 s / 8.3 601 s / 9 88 s
m2-top-signoff,2026-12-22,333ebed,cpr_top,signoff run signoff/cpr_top.toml -j 8 -D subc_views=build/subc/views_final --record --out build/top/so_full,full sign-off,13.5 (SS),0,4.3 (FF),0,0,2437.4 cells,,SIGNOFF PASS 29 checks; levels: partition run PASS; IR 1.64%; 91.4 mW (partitions 4 x 17.07 and SRAMs 8 x 1.5 as macro power); skew 40.1 ps; coverage 99.4/96.2%; mutants 90/90%; 14 min 33 s
m2-flat,2026-12-22,333ebed,cpr_top+cpr_subc,make -C flow flat-timing,flat timing,15.5 axi (SS),0,1.2 core (FF u_sc1 rotator input),,,,,core_clk flat insertion 504.3 ps and skew 54.0 ps at SS; every clock within 595/100 ps; FLAT TIMING PASS; 761 s of sta sessions
m2-checks,2026-12-22,333ebed,cpr_top+cpr_subc,make -k -C flow checks-slvt checks-util checks-gray checks-channels checks-scan checks-scan-top checks-reset checks-ir,own checks,,,,,,,,routed data: SLVT 18.4% / 15.9%; util 57.8%; Gray delay 121.9 ps spread 30.6 ps; channels <= 10.032 um; scan flush pass at both levels; reset X pass at both levels; flat IR VDD 2.144% VSS 2.112% (u_sc2); all PASS
m3-stamps,2026-12-22,463cfc3,cpr_subc,make -C flow subc-synth (scratch build),synthesis,,,,,,,,stage stamps: touching every input of stage 1 starts nothing; SUBC_EB_DEPTH=10 starts it; runs/m3/stamps.txt
m3-r1,2026-12-22,463cfc3 then e5f82f3 to 936f944,cpr_top+cpr_subc,make signoff (empty build); the top again from stage 7 on the same build,full sign-off,83.1 subc / 14.3 top (SS),0,6.6 subc / 9.2 top (FF); flat 7.9,0,0,,,partition SIGNOFF PASS; top stopped in stage 7 (DPL-0036) then SIGNOFF FAIL on electrical (14 pins over 320 ps slew at FF); --record with --release refused; flat timing and own checks pass; ECO slack equal to sign-off's; 0 STA-1652
m3-r2,2026-12-22,936f944,cpr_subc,make signoff (empty build),partition GDS,,,,,,,,stopped after the partition; its synthesized netlist and placed and final DEF equal m3-r1's byte for byte
m3-eco,2026-12-22,a707aa5 and 7d72c1d,cpr_top,top ECO stage on m3-r1's routed top (scratch folder),ECO,14.4 (SS),0,9.3 (FF),,0,,,one-session loop stopped with RSZ-0074 in round 2; a session a round: slew cleared in round 1 (setup -13.7) and setup +14.4 after round 2
m3-top-function,2026-12-22,34866b7,cpr_top,signoff run signoff/cpr_top.toml --only design,bench,coverage,mutants,function,,,,,,,,11 runs pass; lines 99.4% branches 96.2%; mutants 96.7% all / 95% control; survivors 22 and 97
m3-handoff-dev,2026-12-22,a707aa5,cpr_top,make -C flow handoff handoff-check on the milestone 2 build,hand-off views,,,,,,,,arc check found partition outputs 13 ps late in the views (output load counted twice); fixed in the partition's stage 10
m3-signoff,2026-12-23,7d72c1d,cpr_top+cpr_subc,make signoff (empty build),full sign-off,83.1 subc / 13.7 top (SS),0,6.6 subc / 8.9 top (FF); flat 7.9,0,0,4414.3 subc / 2478.2 top cells um2,,MAKE SIGNOFF PASS; SIGNOFF PASS at both levels (34 checks each); flat insertion 495.1 ps skew 48.7 ps; every own check passes; ECO 2 rounds; 0 STA-1652; partition 27 min top 34 min; runs/m3
m3-handoff,2026-12-23,7d72c1d,cpr_top,make handoff on the m3-signoff build,hand-off views,,,,,,,,views built; arc check 1 miss: scan_out[0] clock-to-output SS fall model 515.0 ps flat 523.9 ps (tolerance 8 ps); bad cases fail as they must; route test of the abstract passes
m3-release,2026-12-23,332e73b (flow inputs as 7d72c1d),cpr_top+cpr_subc,make release on the m3-signoff build,release sign-off,83.1 subc / 13.7 top (SS),0,6.6 subc / 8.9 top (FF),0,0,,,SIGNOFF PASS at the release bars at both levels (cpr_subc 27 checks and cpr_top 29 checks passed with the record compared)
m4-gatesim-dev,2026-12-23,06f2718,cpr_top+cpr_subc,make -C flow gatesim-deskew gatesim-deskew-bad on the milestone 2 build,gate-level simulation,,,,,,,,26 of 26 pass (13 cases at SS and FF delays); bad case bad_minus4 fails as it must; 62 min at 4 simulations at once
m4-gatesim,2026-12-23,06f2718,cpr_top+cpr_subc,make -C flow gatesim-deskew on the m3-signoff build,gate-level simulation,,,,,,,,GATESIM FAIL: 25 of 26 pass; ends_sweep misses at SS (lanes 1 and 3 follow 15 and 13 words behind the master at cycle 166; expected 9); passes at FF; runs/m4/gatesim_m4-gatesim.txt
m4-gatesim-probe,2026-12-23,06f2718,cpr_top+cpr_subc,probe of ends_sweep at SS beside the gate-level bench (runs/m4/ends_sweep_probe.sv),gate-level simulation,,,,,,,,lane 2's elastic buffer held in PRIME to cycle 151: the synchronized write count stepped 1 to 3; priming rule changed at 985111a
m4-try1,2026-12-23,985111a; ECO stage ce8d63a to 8809f66,cpr_top+cpr_subc,make signoff (empty build),top ECO (stopped),104.0 subc (SS); top -23.5 before ECO (SS),,7.5 subc (FF); top 7.3 before ECO (FF),0,21 markers,,,ECO detailed_route stopped on DRT-1231 at bci_freq[48]_reg/SE; with its wires gone 21 markers on M3 at the west edge (scan_in[20] rerouted round a hold buffer); new guides did not clear them
m4-try2,2026-12-23,7fe7a71,cpr_top+cpr_subc,make signoff (empty build),top ECO (stopped),-9.2 top before ECO (SS),,,0,,,,port nets held as routed; ECO detailed_route stopped on DRT-1231 at bci_freq[48]_reg/SE then out2_data[103]_reg/SI; 252 violations after the first iteration of the third pass; stopped; top routed differently from m4-try1 from global route on (not repeatable)
m4-try3,2026-12-23,ad96820; ECO stage and later at 1972efd,cpr_top+cpr_subc,make signoff (stages up to 8.2 at ad96820; resumed),full sign-off,104.0 subc / 15.4 top (SS),0,7.5 subc / 9.9 top (FF); flat 7.7,0,0,,,MAKE SIGNOFF PASS; ECO routes every net afresh: 1 round (12 cells resized 2 hold buffers) 0 markers in 35 min; not a clean checkout
m4-signoff,2026-12-23,1972efd,cpr_top+cpr_subc,make signoff (clean clone; empty build),full sign-off,104.0 subc / 13.7 top (SS),0,7.5 subc / 10.3 top (FF); flat 7.7,0,0,4410.1 subc / 2488.9 top cells um2,cpr_subc 17.16; block 92.04,MAKE SIGNOFF PASS; SIGNOFF PASS at both levels (34 checks each); flat insertion 525.0 ps (axi_clk) skew 59.2 ps; every own check passes; ECO 1 round (9 cells resized 1 hold buffer; every net routed again; 0 markers); 0 STA-1652; runs/m4
m4-gatesim2,2026-12-23,1972efd,cpr_top+cpr_subc,make -C flow gatesim-deskew gatesim-deskew-bad GATESIM_JOBS=6 on the m4-signoff build,gate-level simulation,,,,,,,,GATESIM PASS 26 of 26 (13 cases at SS and FF delays; ends_sweep passes); bad_minus4 fails as it must; 62 min at 6 simulations at once; runs/m4/gatesim_m4-gatesim2.txt
m4-handoff,2026-12-23,1972efd,cpr_top,make handoff on the m4-signoff build,hand-off views,,,,,,,,HANDOFF CHECK PASS: 72 arcs at SS TT FF within 1.6 ps of flat timing; bad case fails; route test of the abstract passes and its bad case fails
m4-release,2026-12-23,1e4c368 (flow inputs as 1972efd),cpr_top+cpr_subc,make release on the m4-signoff build (project tree),release sign-off,104.0 subc / 13.7 top (SS),0,7.5 subc / 10.3 top (FF),0,0,,,SIGNOFF PASS at the release bars at both levels with the locked limits and the record compared (cpr_subc 28 checks and cpr_top 30 checks passed)
m5-cts,2026-12-23,6d54ba6,cpr_top,stage 7 of the top three times from m4-signoff's 5_place.odb in three clones (x3 with address randomization off),clock tree,,,,,,,,x1 and x3 gave m4-try3's 7_cts.odb (MD5 f723b013197c) and x2 release 1.0's (79c3c496f05c); the two differ in the mirroring of two cells (runs/m5_release_1_1.rst)
m5-rebuild,2026-12-23,6d54ba6,cpr_top+cpr_subc,make signoff (clean clone; empty build),top clock tree (stopped),,,,,,,,partition 9_final.def and 9_final.v equal to release 1.0's; top equal to it through 5_place.odb; stage 7 gave m4-try3's clock-tree database (f723b013197c) and again after its output was deleted; stopped since the rebuilt top could not match release 1.0
m5-eco-try1,2026-12-23,c7254dc (project tree),cpr_top,make -C flow eco-edit eco-route on release 1.0's routed top (build of run m4-signoff),ECO route (stopped),,,,,148 markers,,,edit 82 cells and 4 hold buffers; route pass 1 stopped on DRT-1231 at out2_data[103]_reg/SI; pass 2 ended with 148 markers (M2 shorts between 1.0 wires laid over fill and the new cells) unchanged for 56 iterations; route stage changed to send marker nets back with new guides
m5-eco-try2,2026-12-23,90e4217,cpr_top,make -C flow eco-final in the build of run m4-signoff (start check passed),ECO route (stopped),,,,,148 markers,,,route pass 1 stopped on DRT-1231 at out2_data[103]_reg/SI; pass 2 and pass 3 (88 marker nets cleared with new guides) both ended with the same 148 markers near the new cells; the edit had sent only rewired nets to the router, so nets that new cells tap (resets, scan enables, register outputs) kept wires that never reached the new pins; stopped
m5-eco-try3,2026-12-23,6e12554,cpr_top,make -C flow eco-final in the build of run m4-signoff (start check passed),ECO route (stopped),,,,,201 markers,,,edit sends 147 nets (86 new and 61 whose pins changed); route pass 1 stopped on DRT-1231 at out2_data[103]_reg/SI again; pass 2 fell from 1854 markers to 201 by iteration 6 and stayed there (M2 shorts and spacing near the new cells; 16 shorts on M6); stopped at iteration 16; the full reroute in the incremental guides made the default
m5-function,2026-12-23,b266b64 (patches as committed),cpr_top_eco,signoff run signoff/cpr_top_eco.toml --only lock design bench coverage mutants -j 6 on the patched copy,function checks,,,,,,,,PASS: 12 bench runs with error_lock; coverage 99.5% lines 96.3% branches; mutants 96.7% all 95% control (survivors 22 and 97 as in 1.0); eco-bench-on-1-0: all seven scenarios fail on the 1.0 RTL and pass on 1.1
m5-eco,2026-12-23,899d5bc to 04997fe,cpr_top,make -C flow eco-final in the build of run m4-signoff (start check passed; route stage in sessions),ECO route (not finished in the session),,,,,2 markers after the full reroute,,,edit 86 cells (82 and 4 hold buffers) 147 nets to the router; full reroute in the incremental guides ended with 2 markers (core reset net2564 V6 via on u_sc1's M6 on its way to the lock history gates placed by u_sc0); marker round stopped on DRT-1231 at bci_freq[48]_reg/SE and routed again; stage 9 and sign-off of 1.1 not reached
m5-ci,2026-12-23,6e12554,all,.ci/run in a clean clone with an empty HOME,CI suite,,,,,,,,rc 0 in 35 minutes: function checks of cpr_subc cpr_top and cpr_top_eco; eco-start-bad; eco-bench-on-1-0
m6-rebuild,2026-12-24,544a0b0 (top flow from b3425ff),cpr_top+cpr_subc,make signoff (clean clone on a new machine; empty build; empty HOME),full sign-off,104.0 subc / 13.7 top (SS),0,7.5 subc / 10.3 top (FF); flat 7.7,0,0,4410.1 subc / 2488.9 top cells um2,,MAKE SIGNOFF PASS with every figure of runs/signoff.csv unchanged; stage 7 ran twice (first f723b013197c then 79c3c496f05c); 9_final.def and 9_final.v of both levels equal runs/release_1_0.sha256; runs/m6/summary.txt
m6-ci,2026-12-24,4eedd21,all,.ci/run in a clean clone with an empty HOME,CI suite,,,,,,,,rc 0 in about 18 minutes with the top flow of run m6-rebuild on the machine; nine error_lock scenarios in eco-bench-on-1-0
m6-eco-try1,2026-12-24,70a1177,cpr_top,make eco in the build of run m6-rebuild,ECO route (stopped),,,,,133 markers,,,edit 88 cells (6 hold buffers); eco_lock_seen_d_0 placed 36.7 um from its target by u_sc1 (lane 0's lock tapped at the partition pin); decaps in the gaps; incremental pass 1 DRT-1231 at out2_data[103]_reg/SI; pass 2 133 markers; stopped by hand
m6-eco-try2,2026-12-24,0f0580c,cpr_top,make eco in the build of run m6-rebuild,ECO route,,,,,80 markers then 0 with 86 nets open,,,edit 86 cells (4 hold buffers) every cell within 11.4 um of its target; incremental passes 2 and 3 ended on 80 markers; the fallback in the same session routed nothing; the marker round routed the 1.0 nets but left the 86 new nets open; sign-off (stopped) failed routing lvs parasitics and hold
m6-eco-try3,2026-12-24,eb6e236,cpr_top,make eco in the build of run m6-rebuild,ECO route,,,,,0 markers with 86 nets open,,,full reroute in its own session; the 86 new nets had no guide (made in the edit's session) and stayed open; sign-off (stopped) failed routing lvs parasitics and hold
m6-eco-try4,2026-12-24,33fb669,cpr_top,make eco in the build of run m6-rebuild,ECO sign-off (stopped),-6.2 top (SS),,+9.8 top (FF),0,0,,,new nets remade in the incremental global route and routed; sign-off failed only setup at SS on s_axi_araddr[5] to s_axi_rdata[2]_reg (+13.7 ps in 1.0; 20 ps in the rerouted read mux buffers); a swap session gave +15.7 ps with 15 SLVT cells
m6-eco,2026-12-24,c41a72d (edit reused from 0f0580c),cpr_top_eco,make eco in the build of run m6-rebuild,full ECO sign-off,15.5 top (SS); flat 22.1,0,9.8 top (FF); flat 7.7,0,0,2504.4 top cells um2,,MAKE ECO FAIL on one miss: SIGNOFF OPEN (28 checks pass; goal nets_rerouted 9666 against 300); 86 cells added 0 removed 0 moved 15 resized; flat timing and every own script pass; project-tree run: lock PASS and SIGNOFF OPEN (29 passed); runs/m6
m6-handoff,2026-12-24,c41a72d,cpr_top_eco,make handoff-eco on the build of run m6-eco,hand-off views,,,,,,,,HANDOFF CHECK PASS: 72 arcs at SS TT FF within 1.6 ps of flat timing; bad case fails; route test of the abstract passes and its bad case fails
m6-ci2,2026-12-24,edfc57a,all,.ci/run in a clean clone with an empty HOME,CI suite,,,,,,,,rc 0 in 19 minutes with the gate-level simulation of run m6-gatesim on the machine
m6-gatesim,2026-12-24,eb4b137 (layout of run m6-eco),cpr_top_eco+cpr_subc,make -C flow gatesim-eco GATESIM_JOBS=8 on the build of run m6-eco,gate-level simulation,,,,,,,,GATESIM PASS 26 of 26 with the release 1.1 gate bench patch; bad_minus4 fails as it must; a first run with 1.0's bench failed lane0_plus3 at SS on LOCK_LOST (ERROR 00000900) and was stopped; runs/m6/gatesim_m6-gatesim.txt
m7-rebuild,2026-12-24,e3c21af,all,make signoff in a clean clone with an empty HOME,full sign-off,13.7 top (SS),0,10.3 top (FF),0,0,,,MAKE SIGNOFF PASS; stage 7 in release 1.0's mirroring at its first run; both levels' 9_final.def and 9_final.v equal runs/release_1_0.sha256
m7-held-try1,2026-12-24,edecd02,cpr_top_eco,make eco on the build of run m6-eco,full ECO sign-off,15.9 top (SS),,10.3 top (FF),0,74 corner spacings,,,held route with the other nets as special wires: 0 router markers in 8 min and 287 nets rerouted; sign-off failed routing and drc on 74 corner-to-corner spacings under 20 nm on M2 and M3 that the router does not check against special wires
m7-probe,2026-12-24,edecd02,cpr_top_eco,router check scripts on the build of run m6-eco,detailed route probes,,,,,106 router markers,,,one router iteration on try 1's layout with every net regular: 106 Metal Spacing markers between untouched 1.0 nets (axi_clk delay chain and clock nets against the rails) and 83 held nets changed; incremental route from the edit with three iterations: DRT-1231 at out2_data[103]_reg/SI
m7-held-try2,2026-12-24,edecd02 with the held-route script of d19c8ec,cpr_top_eco,held route with obstructions (script run from a copy before its commit) and sign-off --only frozen routing drc goals,ECO sign-off (partial),16.3 top (SS),,10.3 top (FF),0,0,,,other nets held as obstructions: 0 router markers; frozen routing and drc pass; 288 nets rerouted
m7-eco,2026-12-24,d19c8ec,cpr_top_eco,make eco on the build of run m6-eco,full ECO sign-off,16.3 top (SS); flat 21.9,0,10.3 top (FF); flat 7.7,0,0,2504.4 top cells um2,,MAKE ECO PASS; SIGNOFF PASS for cpr_top_eco (29 checks); 86 added 0 removed 0 moved 15 resized; 288 nets rerouted; runs/m7/m7-eco
m7-handoff,2026-12-24,d19c8ec,cpr_top_eco,make handoff-eco on the build of run m7-eco,hand-off views,,,,,,,,HANDOFF CHECK PASS: arcs at SS TT FF within 1.6 ps of flat timing; both bad cases fail
m7-tree,2026-12-24,a5d26eb,cpr_top_eco,signoff run signoff/cpr_top_eco.toml --record in the project tree on the build of run m7-eco,full ECO sign-off,16.3 top (SS),0,10.3 top (FF),0,0,2504.4 top cells um2,,SIGNOFF PASS (30 checks) with the lock compared and passing; figures recorded in runs/signoff.csv
m7-release,2026-12-24,d19c8ec,all,clean clone: make signoff then make eco then make handoff-eco and make -C flow gatesim-eco,release 1.1,16.3 top 1.1 (SS); flat 21.9,0,10.3 top 1.1 (FF); flat 7.7,0,0,2504.4 top cells um2,cpr_top_eco block 92.04,MAKE SIGNOFF PASS with the four checksums equal; MAKE ECO PASS with SIGNOFF PASS for cpr_top_eco and 288 nets rerouted; HANDOFF CHECK PASS; GATESIM PASS 26 runs and the bad case fails
m7-ci,2026-12-24,538a17d,all,.ci/run in a clean clone with an empty HOME,CI suite,,,,,,,,rc 0 in 1065 s
m8-base,2026-12-24,609b70f,cpr_top+cpr_subc,"make signoff in a clean clone (6 threads; resumed twice, see run record); top signoff by hand",full sign-off,104.0 subc / 13.6 top (SS),0,7.5 subc / 8.2 top (FF),0,0,4442.4 subc cells um2,cpr_subc 17.16 (slave 17.45); cpr_top 91.81 (own cells 11.04),release 1.1 function at the head: partition SIGNOFF PASS (17.1556 mW as m7-release); top SIGNOFF FAIL on clocks (clock slew 153.6 ps at s_axi_rdata[13]_reg/CLK; 3 pins) and record
m8-probe,2026-12-24,609b70f and working tree,cpr_top+cpr_subc,top stage 7 and 8.1 on m7-release placement; partition 7 8.1 8.2 on m8-dev inputs; drt::check_drc on routed tops,probes,31.5 top core (SS; window 30 ps),0,,0,0,,top clock 3.17 to 2.60 mW at stage 7 (estimate),levelling window 30 ps taken (45 ps puts out3_data 44.9 ps after the mean); repeaters at most BUFx8 (-0.16 mW at 8.1); layer adjustment 0.25 kept; -repair_clock_nets gives the same database; router check markers all at tile edges
m8-dev,2026-12-24,working tree before e96ff42,cpr_subc,make -C flow subc-back THREADS=4 in the project tree (four variants),detailed route (stopped),77.7 (SS; stage 7),0,11.7 (SS; stage 7),0,,4319.6 to 4444.2 cells um2 after stage 7,,variants: memory storage failed synthesis ($mem_v2); die from cells shrank the outline; word gates 53.3% placed and 56.5% after tree; pairs with reset enable 58.0% after tree
m8-release,2026-12-24,e96ff42,cpr_top+cpr_subc,make signoff in a clean clone with an empty HOME (8 threads; resumed once after an out-of-memory kill),full sign-off,105.2 subc / 33.1 top (SS); flat 33.1,0,6.7 subc / 10.8 top (FF); flat 7.6,0,0,4289.7 subc cells um2 (56.5%),cpr_subc 15.06 (slave 15.32); cpr_top 82.43 (own cells 10.05),"MAKE SIGNOFF FAIL: cpr_subc SIGNOFF PASS; cpr_top failed clocks only (slew 182.69 ps at s_axi_rdata[15]_reg/CLK, 2 pins); flat timing and every own script pass"
m8-ci,2026-12-24,614bf16,all,".ci/run in a clean clone with an empty HOME (nice 10, beside other runs)",CI suite,,,,,,,,rc 0 in 24 minutes
m8-release2,2026-12-24,ae031d7,cpr_top+cpr_subc,make signoff in the clean clone of m8-release moved to ae031d7 (8 threads; top from its clock-tree stage),full sign-off,105.2 subc / 18.7 top (SS); flat 41.5,0,6.7 subc / 7.9 top (FF); flat 7.8,0,0,4289.7 subc cells um2 (56.5%) / 2387.3 top,cpr_subc 15.06 (slave 15.32); cpr_top 82.67 (own cells 10.28),"MAKE SIGNOFF PASS: SIGNOFF PASS for cpr_subc and cpr_top, power goals met; flat insertion 473.1 ps skew 34.0 ps; every own script passes; runs/m8"
m8-handoff,2026-12-24,ae031d7,cpr_top,make handoff on the m8-release2 build,hand-off views,,,,,,,,HANDOFF CHECK PASS: 72 arcs at SS TT FF within 1.8 ps of flat timing; bad case fails; route test passes and its bad case fails
m8-tree,2026-12-24,ae031d7 (record 7b641c6),cpr_top+cpr_subc,make release in the project tree on the m8-release2 build,release sign-off,105.2 subc / 18.7 top (SS),0,6.7 subc / 7.9 top (FF),0,0,,cpr_subc 15.06; cpr_top 82.67,SIGNOFF PASS at the release bars at both levels with the lock compared and the committed record
m8-gatesim,2026-12-24,ae031d7,cpr_top+cpr_subc,make -C flow gatesim-deskew gatesim-deskew-bad GATESIM_JOBS=4 on the m8-release2 build,gate-level simulation,,,,,,,,GATESIM PASS 26 of 26 (13 cases at SS and FF delays; ends_sweep passes); the bad case fails as it must
m8-ci2,2026-12-24,c626ac0,all,.ci/run in a clean clone with an empty HOME,CI suite,,,,,,,,rc 0 in 13 minutes
m9-ci-targets,2026-12-25,0ee7e01,all,"make test in the worktree with an empty HOME (THREADS=2 TOP_THREADS=2, three cores)",CI suite,,,,,,"4064.1 cells and taps um2 of 7645.8 (53.2%), globally placed",,"rc 0 in 28 minutes on three cores; CI TARGETS PASS on 5_1_global_place.odb (chains 1036 628 629 628 629, one clock each); subc-ci-targets-bad fails each named rule as it must; the check takes 7 s, its bad case 13 s"
m9-loop,2026-12-25,ecd1a5e (model of 17d4aec beside it),model,"python3 model/figures.py --jobs 4, and with --model build/m9-loop/model_17d4aec",model figures,,,,,,,,"detector on the inner and outer rings: one sign change of the mean E in (0, 50] deg (45, unstable) against seven with a stable one at 28.12; tracking 2.28 deg rms with 2 decision errors in 5683200 (96 runs); lock median 191 and largest 462 blocks, 96 of 96 within 500 (random start phases); pull-in -5.75 to +5.5 MHz with no slip in 96 runs an offset (before -1.75 to +1.75); master and slave sweeps 0 to 45 deg all at a quarter turn (12 of 20 and 12 of 19 off by 27 to 35 deg before); runs/m9_loop.rst"
m9-bench,2026-12-25,50274f9 and d659064; again at 4aa0d7e,cpr_subc+cpr_top,signoff run signoff/cpr_subc.toml --only bench --out build/subc_bench; signoff run signoff/cpr_top.toml --only bench --out build/top_bench,bench,,,,,,,,12 of 12 runs pass at each level; on the RTL and model of 17d4aec false_lock_master and false_lock_slave fail every check against the carrier (1784 of 1784 blocks off a quarter turn) and the other ten pass (build/subc_bench_before)
m9-function,2026-12-25,d659064 and 4aa0d7e,cpr_subc+cpr_top,"signoff run signoff/cpr_subc.toml -j 4 --only coverage,mutants --out build/subc_cov; the same for cpr_top (build/top_cov)",function,,,,,,,,"partition: lines 100%, branches 97.48% (116 of 119, the three of 17d4aec not reached); mutants 30 of 30 and 20 of 20 caught, none survives. top at 4aa0d7e (master_lane3 at KR 8): lines 99.47%, branches 96.51%, mutants 29 of 30 and 19 of 20, survivors 22 and 97; at d659064 mutant 28 (u_sc2 load residual) also survived"
m9-synth,2026-12-25,50274f9 (and 17d4aec),cpr_subc,make -C flow subc-synth THREADS=4,synthesis,,,,,,,,"24935 logic and 29826 all cells (25278 and 30101 before); c3 path 670.2 ps at synthesis with ideal clocks at SS (604.1 before), now the longest core_clk path"
m9-dsk-function,2026-12-25,89fb210,cpr_top+cpr_subc,"signoff run signoff/cpr_subc.toml and signoff/cpr_top.toml: --only bench then --only coverage,mutants (own --out each)",function checks,,,,,,,,"deskew store of EB_DEPTH words and time-out at EB_DEPTH - 1: bench passes at both levels (cpr_subc 14 of 14 items, cpr_top 20 of 20); coverage cpr_subc 100% lines 97.2% branches and cpr_top 99.5% / 96.3%; mutants cpr_subc 30 of 30 and 20 of 20, cpr_top 29 of 30 and 19 of 20 (survivors 22 and 97); the new vectors and benches on the old deskew RTL fail deskew_range and reset_traffic (cpr_subc), axi and error_lock (cpr_top)"
m9-dsk-cross,2026-12-25,7755631 and eecb994 (layout of make signoff at 17d4aec),cpr_top+cpr_subc,make -C flow gatesim-deskew-cross GATESIM_CROSS_MODES=ss and gatesim-deskew-bad; gatesim.py --cases sweep --modes ff; cross177 and cross127 by name; GATESIM_JOBS=2 on release 1.2's routed netlists,gate-level simulation,,,,,,,,release 1.2 keeps no cycle for the crossing: the sweep fails at 176 177 178 ps (SS) and 126 127 ps (FF) with marker spreads 7 and DSK_ERR and passes at the other 10 phases; spread0 to spread3 fail at SS (spreads 7); the bad case at -4 and +5 fails as it must (spreads 9); runs/m9/gatesim_m9-dsk-cross.txt
m9-release,2026-12-25,17d4aec,cpr_top+cpr_subc,make signoff in a clean clone with an empty build and an empty HOME (8 threads; one run; no resume),sign-off,105.2 subc / 18.7 top / 41.5 flat (SS),0,6.7 subc / 7.9 top / 7.8 flat (FF),0,0 / 0,8033.0 / 64963.8 die,cpr_subc 15.06 (slave 15.32); cpr_top 82.67,MAKE SIGNOFF PASS in 2 h 32 min; both levels' 9_final.def and 9_final.v equal runs/release_1_2.sha256 (release 1.2 of m8-release2 bit for bit)
m9-tree,2026-12-25,17d4aec,cpr_top+cpr_subc,make release in a checkout of 17d4aec beside the project on the m9-release build,release sign-off,105.2 subc / 18.7 top (SS),0,6.7 subc / 7.9 top (FF),0,0,,cpr_subc 15.06; cpr_top 82.67,SIGNOFF PASS at the release bars at both levels with the lock (2 of 2) and the record (17 of 17) compared
m9-handoff,2026-12-25,17d4aec,cpr_top,make handoff on the m9-release build,hand-off,,,,,,,,HANDOFF CHECK PASS: 72 arcs at SS TT FF within 1.8 ps of flat timing; both bad cases fail as they must
m9-gatesim,2026-12-25,17d4aec,cpr_top+cpr_subc,make -C flow gatesim-deskew gatesim-deskew-bad GATESIM_JOBS=3 on the m9-release build,gate-level simulation,,,,,,,,GATESIM PASS 26 of 26; the bad case (a lane at -4) fails as it must
m9-r13,2026-12-25,a7f6af5,cpr_top+cpr_subc,make signoff in a clean clone with an empty build and an empty HOME (8 threads),top global route (stopped),46.1 subc (SS),0,2.9 subc (FF); top -190.8 at global route before repair,0,0 subc,8033.0 subc die,cpr_subc 14.47,partition SIGNOFF PASS (26 checks; 24746 logic and 29919 all cells at synthesis; util 56.8%; chains 1036 and 656/657/657/657); the top's global route took clock_branch2_net 340 um round u_sc2 (100 um in m9-release) and u_sc2's clock pin came 250 ps late; stopped in the stage's incremental route after an hour
m9-ci,2026-12-25,6d91784,all,.ci/run in a clean clone with an empty HOME,CI suite,,,,,,,,rc 0 beside two layout runs; function checks at both levels, the partition flow through global placement with its checks, the floorplan and scan targets check and its bad cases, the own scripts' bad cases and the early checks
m9-apply,2026-12-25,9bf3891 (bench and vectors 068aa53),cpr_top,signoff run signoff/cpr_top.toml --only bench and coverage/mutants; the bench of 068aa53 on the RTL of 17d4aec,bench,,,,,,,,apply_steps fails on the RTL of 17d4aec at its first APPLY (lane 2 steps 188.4 mrad; lanes 1 and 3 85.8 and 84.8 mrad off after their refill) and passes after the mend (largest change of a 128-word mean 2.7 mrad against 6; largest 8-word step 12.7 mrad against 20); top 12 of 12 runs pass; mutants 29 of 30 and 19 of 20 (survivors 22 and 97)
m9-r13b,2026-12-25,ecc9ef9,cpr_top,make signoff in m9-r13's clone moved to ecc9ef9 (top from stage 8.0; partition unchanged),top detailed route,13.8 core / 3.2 axi (SS) at global route,0,8.3 (FF) at global route,0,1 router marker,,,"clock branch to u_sc2 60.4 um (340.3 in m9-r13); partition pins 285.6 to 293.9 ps at SS; detailed route left one Metal Spacing marker on M4 beside u_sc1 (u_dl1.fill_limit[4]) after 64 iterations; a first try at d458cc3 stopped at global route (RSZ-0074, every other net's route lost)"
m9-r13c,2026-12-25,ecc9ef9,cpr_top+cpr_subc,make signoff in a clean clone with an empty build and an empty HOME (8 threads),top detailed route (stopped),,,,,,,,partition bit for bit as m9-r13 (9_final.def and 9_final.v); its top 7_cts.odb and 8_1_global_route.odb equal m9-r13b's; stopped in the detailed route that left m9-r13b its marker
m9-probe-route,2026-12-25,74b0328 (8_2 script),cpr_top,the nets of m9-r13b's marker stripped and detailed_route again on 8_2_route_markers.odb (6 threads),detailed route,,,,,0 router markers,,,second route 24 min 37 s; markers 1 to 0
m9-ci2,2026-12-25,268e7c5,all,.ci/run in a clean clone with an empty HOME,CI suite,,,,,,,,rc 0 in 21 minutes beside run m9-r13d
m9-r13d,2026-12-25,74b0328,cpr_top,make signoff in m9-r13's clone moved to 74b0328 (top from stage 8.2; 8 threads),top detailed route,,,,,1 router marker,,,first route: one Metal Spacing marker on M4 beside u_sc1 (u_dl1.fill_limit[4]) as in m9-r13b; the net's wires removed and routed again: the same marker in the same place (the probe's second route on 6 threads had cleared it)
m9-ci3,2026-12-25,e80405d,all,.ci/run in a clean clone with an empty HOME,CI suite,,,,,,,,rc 0 in 14 minutes beside run m9-r13e
m9-r13e,2026-12-25,e80405d,cpr_top+cpr_subc,make signoff in a clean clone with an empty build and an empty HOME (8 threads),top detailed route,-25.1 (SS) at global route,-25.1,11.9 (FF) at global route,0,1 router marker,,,"partition hold margin 15 ps at global route: partition final report setup +54.8 / hold +7.7 ps (m9-r13: +46.1 / +3.3); top first detailed route 86 min, one Metal Spacing marker on M2 at (127.43, 138.93) between out1_data[106] and the notch obstruction; three in-session reroutes with the box blocked left it in place"
m9-probe-reroute,2026-12-25,865a285 (8_2_reroute.tcl's steps),cpr_top,"on m9-r13e's 8_2_route_markers.odb in a new session: the marker's box grown by 0.1 um blocked on M2, out1_data[106]'s wires removed, detailed_route (8 threads)",detailed route,,,,,0 router markers,,,26 minutes; markers 1 to 0
m9-probe-notch,2026-12-25,865a285 (8_2_route.tcl's keep-outs),cpr_top,stage 8.2 with the notch keep-outs on m9-r13e's 8_1_global_route.odb (8 threads),top detailed route (stopped),,,,,,,,"markers 7824, 1687, 1290, 332, 286, 225, 202, 190, 163, 152, 93, 72, 55, 55 in iterations 1 to 14; stopped to leave the machine to m9-r13f"
m9-ci4,2026-12-25,137a3ba,all,.ci/run in a clean clone with an empty HOME,CI suite,,,,,,,,rc 0 in 19 minutes (niced) beside run m9-r13f
m9-r13f,2026-12-25,"865a285, continued at 1a58910, b7d654f, d1d0854, be71e0e, ac9183f and 5a225d1",cpr_top+cpr_subc,make signoff in a clean clone with an empty build and an empty HOME (8 threads),sign-off (MAKE SIGNOFF PASS),54.8 subc / 16.9 top / 16.9 flat (SS); -26.8 (SS) before the ECO,0,7.7 subc / 8.3 top (FF) / 3.1 flat (SS); -12.9 (FF) before the ECO,0,0 / 0,8033.0 / 64963.8 die,cpr_subc 14.54; cpr_top 81.43,"partition, top 5_place.odb and 8_1_global_route.odb equal m9-r13e's; stage 8.2 with the notch keep-outs 0 markers after 41 iterations (126 min, no reroute round); ECO round 1: 10 cells resized and 24 hold buffers, then the route of every signal net, 1 marker after 64 iterations (M4 spacing between dl_rdata[139] and u_sc1's face at (109.80, 130.27)), which stopped the stage; continued in the next session through the stamps at each reroute commit, each restarting stage 8.3; stopped in ECO round 1 to leave the machine to m9-probe-eco-reroute; the machine ran about 1.8 times slower than for m9-r13e; at 5a225d1 the ECO round routed its 52 changed nets and the fill's (61) with the other wires kept, 0 markers after 4 iterations (752 s); round 2 found nothing failing; both sign-off runs, flat timing and every own script passed (flat hold +3.1 ps at SS under the +5 ps aim)"
m9-probe-eco-reroute,2026-12-25,1a58910 to ac9183f (8_3_reroute.tcl),cpr_top,"reroute trials on m9-r13f's first ECO round's 8_3_eco_markers.odb, each in a new session (8 threads)",top detailed route,,,,,see note,,,"marked net alone with the other wires kept: DRT-1231 at out2_data[55]_reg/SE and dl_rdata[139]_reg/SI (also with -no_pin_access); every net from no wires, nothing blocked: the ECO round's route count for count, to the same 1 marker; with -or_seed 1 -or_k 1: 10 markers from the 23rd to the 41st iteration; the box blocked with 50 nm kept from pins (growth 12.5 nm): 5 markers from the 22nd to the 41st; with 0.1 um kept: 8 markers at the 41st iteration"
m9-ci5,2026-12-26,ac9183f,all,.ci/run in a clean clone with an empty HOME,CI suite,,,,,,,,rc 0 in 14 minutes (niced) beside run m9-probe-eco-reroute
m9-probe-strip,2026-12-26,ac9183f (stages 5 to 8.1 outside make),cpr_top,"m9-r13f 4_scan.odb with 35% placement blockages in the strips east of u_sc0 and u_sc1 during global placement (7 threads)",top global route (stopped),-217.4 before repair,-10251 before repair,-212.4 (FF) before repair,0,,,,"strip area share 42-45% to 17-22% below y 132 um; GRT-0228 in the incremental global route; hold loss not read"
m9-tree13,2026-12-26,abd7148 (build of m9-r13f),cpr_top+cpr_subc,"make release in a checkout beside the project, build linked to m9-r13f's",release sign-off,54.8 subc / 16.9 top (SS),0,7.7 subc / 8.3 top (FF),0,0,,cpr_subc 14.54; cpr_top 81.43,"SIGNOFF PASS at the release bars for both levels, lock and record compared"
m9-handoff13,2026-12-26,5a225d1 (build of m9-r13f),cpr_top,make handoff on the m9-r13f build,hand-off,,,,,,,,HANDOFF CHECK PASS: 72 arcs at SS TT FF within 1.5 ps of flat timing; both bad cases fail as they must; route test pass
m9-ci6,2026-12-26,abd7148,all,.ci/run in a clean clone with an empty HOME,CI suite,,,,,,,,rc 0 in 20 minutes (niced) beside runs m9-r13h and m9-gatesim13
m9-r13h,2026-12-26,bc7ca70,cpr_top+cpr_subc,make signoff in a clean clone with an empty build and an empty HOME (8 threads; one run; no resume),sign-off (MAKE SIGNOFF PASS),54.8 subc / 16.9 top / 16.9 flat (SS),0,7.7 subc / 8.3 top (FF) / 3.1 flat (SS),0,0 / 0,8033.0 / 64963.8 die,cpr_subc 14.54; cpr_top 81.43,"release 1.3: layout equal bit for bit to m9-r13f's (runs/release_1_3.sha256); stage 8.2 7,527 s, 0 markers at its 41st iteration; ECO route attempt 1 with 0 markers"
m9-gatesim13,2026-12-26,5a225d1 (build of m9-r13f),cpr_top+cpr_subc,make -C flow gatesim-deskew gatesim-deskew-bad GATESIM_JOBS=3; make -C flow gatesim-deskew-cross GATESIM_JOBS=3 GATESIM_DIR=build/gatesim_cross beside it,gate-level simulation,,,,,,,,GATESIM PASS 26 of 26 good runs (102 min); GATESIM PASS 28 of 28 crossing runs at SS and FF (107 min); the bad case (lanes at -4 and +5) fails as it must
m9-tree13h,2026-12-26,ad2b9c1 (build of m9-r13h),cpr_top+cpr_subc,"make release in a checkout beside the project, build linked to m9-r13h's",release sign-off,54.8 subc / 16.9 top (SS),0,7.7 subc / 8.3 top (FF),0,0,,cpr_subc 14.54; cpr_top 81.43,"SIGNOFF PASS at the release bars for both levels, lock and record compared"
m9-handoff13h,2026-12-26,bc7ca70 (build of m9-r13h),cpr_top,make handoff on the m9-r13h build,hand-off,,,,,,,,"HANDOFF CHECK PASS: 72 arcs at SS TT FF within 1.5 ps of flat timing; both bad cases fail as they must; route test pass; netlist, LEF, FF model and SDC equal m9-handoff13's, the SS and TT models hold the same lines in another order"
m9-ci7,2026-12-26,ad2b9c1,all,.ci/run in a clean clone with an empty HOME,CI suite,,,,,,,,rc 0 in 18 minutes (niced) beside runs m9-tree13h and m9-handoff13h
m10-depths,2026-12-27,cd6fe94,cpr_subc,make test-depths in a clean clone,partition bench at other buffer depths,,,,,,,,"DEPTH 10 and DEPTH 12 BENCH PASS, 12 runs each; the bad case (read offset with the store size in three bits) fails at depth 12 in deskew_range (7 words repeated where 11 are expected) and reset_traffic (dl_wvalid low where lane word 1863 is valid); 40 s"
m10-ci,2026-12-27,cd6fe94,all,.ci/run in a clean clone with an empty HOME,CI suite,,,,,,,,"rc 0 in 15 minutes, with make test-depths (DEPTH 10 and 12 BENCH PASS; its bad case fails in deskew_range as it must)"
m11-ci,2026-12-27,3867a99,all,.ci/run in a clean clone with an empty HOME,CI suite,,,,,,,,rc 0 in 14 minutes; documents-only change (issue on the configuration input registers)
