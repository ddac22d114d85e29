run,date,commit,level,command,stage_reached,wns_ps,tns_ps,hold_ps,overflow,drc,area_um2,note
m1-subc-depths,2026-12-22,66ab534,cpr_subc,make -C flow subc-depths,synthesis,,,,,,,logic cells 27878/29819/32454 at EB_DEPTH 8/10/12 before the gain pins were registered
m1-subc-place,2026-12-22,7e46819,cpr_subc,make -C flow subc,placement,117.8 core / 116.1 lane,0,ideal clocks,,,4389.4 cells of 7710.1 core (die 105.624 x 76.680),EB_DEPTH 8; 28510 logic and 33711 all cells at synthesis; 32242 placed; SLVT 17.7%
m1-top-place,2026-12-22,7e46819,cpr_top,make -C flow top,placement,106.3 core / 184.0 axi / 139.4 lane,0,28.7 core / 8.5 axi before the tree,,,2229.8 cells of 16118.8 free (die 259.2 x 259.2; L 50388.5),10144 logic and 14373 all cells placed; SLVT 19.9%; floorplan check 0 failures
m2-subc-place,2026-12-22,2d195a0,cpr_subc,make -C flow subc,placement,118.3 core / 140.8 lane,0,ideal clocks,,,4336.0 cells of 7645.8 core (die 104.760 x 76.680),rebuild on a new machine; EB_DEPTH 8; 28066 logic and 33305 all cells at synthesis; 31852 placed; SLVT 18.9%; util 56.7%
m2-top-place,2026-12-22,2d195a0,cpr_top,make -C flow top,placement,91.5 core / 230.6 axi / 159.7 lane,0,30.9 core / 8.5 axi before the tree,,,2227.6 cells of 14718.3 free (die 254.880 x 254.880; L 48722.9),on m2-subc-place views; 10144 logic and 14323 all cells placed; SLVT 19.9%; floorplan check 0 failures
m2-top-gatesim,2026-12-22,2d195a0,cpr_top,make -C flow top-gatesim-place,gate-level simulation,,,,,,,16 of 16 items pass: 8 scenarios on the synthesized and on the placed netlist (partitions as RTL) from seeds 1-3 and all ones
m2-subc-route,2026-12-22,6791b24,cpr_subc,make -C flow subc-back SUBC_BACK_THREADS=6 SUBC_BACK_REUSE_PLACE=1 then make -C flow subc-signoff,GDS and full sign-off,92.6 core / 468.7 lane (sign-off SS),0,7.9 FF core / 8.1 FF lane (sign-off),0,0 (3 DRC draws),4388.4 cells of 7645.8 core,util 57.8%; SLVT 18.4%; 32690 cells + 1108 taps; 212 clock buffers; skew 21.0 ps; 17.07 mW; IR 0.53%; SIGNOFF PASS (27 pass) with --record
m2-subc-signoff,2026-12-22,5fcfe99,cpr_subc,make -C flow subc-signoff SUBC_BACK_THREADS=6 SUBC_BACK_REUSE_PLACE=1,full sign-off,92.6 core / 468.7 lane (SS),0,7.9 FF,0,0,4388.4 cells of 7645.8 core,on the m2-subc-route layout with the eb_slip bench; SIGNOFF PASS 28 checks (record compared); 7 min 29 s
