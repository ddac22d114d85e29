Run record m9: release 1.2 in one run, and release 1.3
=======================================================

m9-release: release 1.2 from an empty build
-------------------------------------------

A clean clone of commit 17d4aec, with an empty build and an empty HOME, ran
``make signoff`` on 8 threads once, from start to end, with no resume. It
took 2 hours 32 minutes beside other runs (partition flow 1,825 s, top flow
4,618 s, the two sign-off runs 346 and 1,083 s, flat timing 728 s). The
summary (``runs/m9/m9-release_summary.txt``)::

    cpr_subc signoff run                  PASS     SIGNOFF PASS, 34 checks
    cpr_subc power TT                     INFO     15.06 mW
    cpr_subc_slave power TT               PASS     15.32 mW
    cpr_top signoff run                   PASS     SIGNOFF PASS, 34 checks
    cpr_top power TT                      INFO     82.67 mW
    flat timing                           PASS     FLAT TIMING PASS
    MAKE SIGNOFF PASS

The routed layout is release 1.2 bit for bit: the checksums of both levels'
``9_final.def`` and ``9_final.v`` equal those in ``runs/release_1_2.sha256``,
which run m8-release2 made. Every figure of the summary equals m8-release2's.

On the same build:

.. list-table::
   :header-rows: 1

   * - Run
     - Command
     - Result
   * - m9-tree
     - ``make release`` in a checkout of 17d4aec beside the project, so that
       the lock is found
     - SIGNOFF PASS at the release bars for both levels, lock and record
       compared
   * - m9-handoff
     - ``make handoff``
     - HANDOFF CHECK PASS, 72 arcs at SS, TT and FF within 1.8 ps of flat
       timing; both bad cases fail as they must
   * - m9-gatesim
     - ``make -C flow gatesim-deskew gatesim-deskew-bad GATESIM_JOBS=3``
     - GATESIM PASS, 26 of 26 runs; the bad case (a lane at -4) fails as it
       must (``runs/m9/gatesim_m9-gatesim.txt``)

``make release`` in the clone itself reported the lock check not applicable,
since the clone has no lock beside it, so the release bars were run again
from the checkout beside the project (m9-tree).


m9-r13: the mended function's first layout
------------------------------------------

A clean clone of commit a7f6af5, which holds the three function repairs of
the specification (phase continuity at APPLY, the detector on the inner and
outer rings, the deskew's cycle for the crossing), ran ``make signoff`` on 8
threads beside the release 1.2 runs. The partition was made and signed off;
the top was stopped in its global route stage.

.. list-table:: Partition, m9-release (release 1.2) against m9-r13
   :header-rows: 1

   * - Figure
     - m9-release
     - m9-r13
   * - cells at synthesis, logic / all
     - 25,278 / 30,101
     - 24,746 / 29,919
   * - flops, clock gates at synthesis
     - 3,554, 16
     - 3,667, 17
   * - sign-off
     - SIGNOFF PASS
     - SIGNOFF PASS, 26 checks (no record compared)
   * - setup SS / hold FF, func
     - +105.2 / +6.7 ps
     - +46.1 / +2.9 ps
   * - power at TT, workload
     - 15.06 mW
     - 14.47 mW
   * - utilization
     - 56.5%
     - 56.8%
   * - scan chains (lane; core)
     - 1,036; 628, 629, 628, 629
     - 1,036; 656, 657, 657, 657

The partition's worst setup path is now the loop's load select into
``theta_t`` (+46.1 ps), and its hold at FF (+2.9 ps) is under the aim of
+5 ps, though within the limit. The layout and its final report are
``runs/m9/cpr_subc_routing_m9-r13.png`` and
``runs/m9/cpr_subc_final_m9-r13.txt``.

The top's clock tree stage read as release 1.2's (setup +43.2 ps on
``core_clk``, hold +13.1 ps at FF), but its global route took the net from
the root repeater to the driver beside ``u_sc2``'s ``core_clk`` pin 340 um
round the partition, on M2 along the die's south edge, where release 1.2's
took the 100 um along channel n (``runs/m9/probe_top_branch_detour.txt``).
The pin then arrived 250 ps late at FF, so every input of ``u_sc2`` missed
hold by up to 190.8 ps and the stage's repair padded them with 217 hold
buffers; the incremental route after the repair had not ended after an hour,
and the run was stopped. The channel's horizontal guides on M4 and M6 number
about the same in both runs (204 and 95 at x = 95 um against 237 and 101),
so the channel is near its capacity in both and the branch lost the race in
this one; moving the branch's new delay buffer away from the repeater
changed nothing (336 um). The branch's guide runs on M2 and M3, below the clock layers, so the
router took it with the signals.


m9-r13b to m9-r13d: the clock route and the last marker
-------------------------------------------------------

Probes on m9-r13's ``7_cts.odb`` (``runs/m9/probe_top_branch_detour.txt``):

.. list-table::
   :header-rows: 1

   * - Trial
     - Branch to ``u_sc2``
     - Result
   * - global route as in the flow
     - 340.3 um
     - hold -190.8 ps at FF before repair
   * - the branch's delay buffer moved 6 um off its repeater
     - 336.3 um
     - no change
   * - the hand-built clock nets routed alone (``set_nets_to_route``)
     - 60.4 um
     - routes written with ``write_global_route_segments``
   * - those routes read back over the full route
     - 60.4 um
     - every other net lost its route, and ``repair_design`` stopped
       (RSZ-0074)
   * - the full route's segments with the clock nets' swapped in, read back
     - 60.4 um
     - hold +4.7 ps at FF before repair, ``repair_design`` passes

Stage 8.0 now routes the 39 hand-built clock nets alone, and stage 8.1
swaps their routes into the full route's segments. Run m9-r13b continued
m9-r13's clone at ecc9ef9 from the tree: at global route the partition pins
arrived within 8.4 ps of each other (285.6 to 293.9 ps at SS), setup read
+13.8 ps (``core_clk``) and +3.2 ps (``axi_clk``), and hold +8.3 ps at FF
after 43 hold buffers. Its detailed route ended with one marker that 64
iterations did not clear, Metal Spacing on M4 between ``u_sc1``'s blocked
edge and ``u_dl1.fill_limit[4]`` at (109.80, 104.88) um. Removing that
net's wires and routing again on the same database cleared it in 25
minutes; stage 8.2 now does so for the nets of any marker left. A clean
clone of ecc9ef9 (run m9-r13c) made the partition bit for bit as m9-r13,
and its top's ``7_cts.odb`` and ``8_1_global_route.odb`` equal m9-r13b's; it
was stopped in the detailed route that had left m9-r13b its marker. Run m9-r13d continued m9-r13's clone at 74b0328 from stage 8.2 on 8
threads: its first detailed route left the same marker, and the second
route of that net, on the flow's 8 threads, put it back in the same place
(the probe's second route, which cleared it, ran on 6). The net's global
route guide holds it in the gcell beside ``u_sc1``'s edge, so the next
change gives the nets of a marker a new global route before they are routed
again, or keeps the top's wires a spacing clear of the partitions' edges.
None of these is a release: the mended function still needs one ``make
signoff`` from a clean checkout, then ``make release``, ``make handoff`` and
the gate-level runs, the crossing cases among them.


m9-r13e: the partition's hold margin, and a marker at the notch
---------------------------------------------------------------

A clean clone of commit e80405d, with an empty build and an empty HOME, ran
``make signoff`` on 8 threads. That commit repairs the partition's hold to
15 ps at global route, and routes the nets of markers left by the first
detailed route again, up to three times in the same session, with each
marker's box blocked on its layer.

.. list-table:: Partition, m9-r13 against m9-r13e (the flow's final report)
   :header-rows: 1

   * - Figure
     - m9-r13
     - m9-r13e
   * - setup SS / hold FF, func, extracted
     - +46.1 / +3.3 ps
     - +54.8 / +7.7 ps
   * - hold FF at global route, after repair
     - (not kept)
     - +14.7 ps, 433 cells added by the stage
   * - cells, taps and fill aside
     - 32,172
     - 32,561
   * - utilization
     - 56.8%
     - 57.1%

The top's global route read setup -25.1 ps at SS on one endpoint, the
scan path from ``u_sc3``'s ``scan_out[2]`` to the port ``scan_out[17]`` in
mode func (a placement-parasitics probe of ``8_1_global_route.odb``: 373.5
ps inside the partition, then 372 ps of wire repeaters to the port), and
hold +11.9 ps at FF. Its first detailed route took 86 minutes and left one
marker through its 64 iterations: Metal Spacing on M2 at (127.43, 138.93)
um, between ``out1_data[106]`` and the notch obstruction. The pin of that
port lies on M4 on the notch's west face and ends 8 nm short of the notch;
the net's wire came up to it from M2 on the last M3 track. The three
reroutes in the session, with the box blocked 0.1, 0.2 and 0.4 um round,
each left the same marker in the same place, and the stage stopped.

On the stopped run's ``8_2_route_markers.odb``, a new session with the box
blocked (grown by 0.1 um on M2) and the net's wires removed routed it
clean on 8 threads in 26 minutes (run m9-probe-reroute). Stage 8.2 now puts
0.1 um keep-outs on the layer below the notch faces' pins (M3 on the west
face, M4 on the south face), and the reroute rounds run a session each
(commit 865a285).


m9-r13f: the head from a clean checkout
---------------------------------------

A clean clone of commit 865a285, with an empty build and an empty HOME, runs
``make signoff`` on 8 threads. Its partition equals m9-r13e's bit for bit
(``9_final.def`` and ``9_final.v``), and so do the top's
``5_place.odb`` and ``8_1_global_route.odb``. The machine ran the router's
first iteration in 8 minutes 41 seconds of wall time and 62 minutes of CPU
time, against 4 minutes 50 seconds and 36 minutes for the same iteration in
m9-r13e, with nothing else running; the partition flow took 3,117 s
against 1,737 s, partly beside the probe below. With the notch keep-outs the top's detailed route counted 7,824,
1,687, 1,290, 332, 286, 225, 202, 190 and 163 markers in its first nine
iterations, against 7,803, 1,681, 1,206, 274, 221, 177, 162, 162 and 136 in
m9-r13e; a probe of the same stage on m9-r13e's ``8_1_global_route.odb``
(run m9-probe-notch) gave the same counts and was stopped at 55 markers in
its fourteenth iteration, to leave the machine to m9-r13f.

Its first detailed route was down to 3 markers by its 22nd iteration and
still held them at its 30th: three Shorts between top nets on M2, M3 and M4
within 0.4 um of ``u_sc1``'s southeast corner, (109.80, 91.49) um, where
channel n meets the spine (nets ``bci_freq[7]``, ``u_bc.s3_adj_q[14]``,
``u_bc.s1_phase_q[13]``, ``clknet_leaf_88_core_clk_registers3361`` and a
repair buffer's net). The markers of m9-r13b (M4 at (109.80, 104.88)) and
two of m9-r13e's at its 30th iteration (M6 at (109.80, 92.10), M4 at (108.44, 90.44))
lie within 14 um of the same corner of ``u_sc1``: its south face carries pins of
``bco_freq`` up to x = 108.44 um and its east face the delay-line pins from
y = 91.5 um up, and the top's cells fill 62% of the area in x 109.8 to 115
and y 86 to 97 um of ``8_1_global_route.odb`` (35.6 of 57.2 um2).

The route then cleared its last marker in its 41st iteration and ended with
none, so no reroute round ran: stage 8.2 took 7,564 s (126 minutes). The
ECO's first round (stage 8.3) read the extracted top with setup at SS of
-26.8 ps at ``scan_out[17]`` (the scan path above) and hold at FF of
-12.9 ps at ``u_regs.dsk_delay_q[13]_reg/D``, 23 endpoints under the 8 ps
margin. Its repair resized 10 cells (8 of them to a faster threshold
voltage) for setup +13.2 ps and added 24 hold buffers for hold +8.2 ps at
the estimate of that session, then began the detailed route of every
signal net.

The session ended during that route, and the next one continued the same
clone with ``make signoff``: the stamps, which hash each stage's inputs,
found the partition and the top up to stage 8.2 unchanged and started at
stage 8.3. The ECO round's route ended after 64 iterations (62 minutes)
with one marker, Metal Spacing on M4 between ``dl_rdata[139]`` and
``u_sc1`` at (109.80, 130.27) um, where the net's wire ends 61 nm short of
the partition's M4 obstruction beside its pin, and the stage stopped there
as it then did on any marker.

m9-probe-eco-reroute: a reroute for the ECO's markers
-----------------------------------------------------

On that round's ``8_3_eco_markers.odb``, in a new session on 8 threads:

.. list-table::
   :header-rows: 1

   * - Try
     - Result
   * - stage 8.2's reroute: the box grown by 0.1 um blocked on M4, the
       marked net's wires removed, the other nets' wires kept
     - stopped on DRT-1231 in the first iteration, at
       ``out2_data[55]_reg/SE`` (35.7, 77.8) um and
       ``dl_rdata[139]_reg/SI`` (111.1, 131.8) um
   * - the same with ``-no_pin_access``
     - the same stop at the same pins
   * - every signal net's wires removed, no blockage
     - the ECO round's own route, marker count for marker count (7,655,
       1,694, 1,233, 294, 261, 191, 176, 174 and 173 in iterations 1 to
       9), to the same one marker
   * - the same with the net order seeded (``-or_seed 1 -or_k 1``)
     - another route: 7,734, 1,838, 1,292, 271, 183, 168, 164, 164 and 164
       markers in iterations 1 to 9, then 10 from the 23rd to the 41st,
       most of them M4 spacing at ``u_sc1``'s face; stopped
   * - every net from no wires, the marker's box blocked on M4, its growth
       halved while it came within 50 nm of a macro's or the die's signal
       pin (12.5 nm, a box 48 nm tall)
     - 5 markers from the 22nd iteration to the 41st: three M4 and one M6
       spacing at ``u_sc1``'s face (y 125.95 to 129.82 um), and the wire
       to pin ``dl_rdata[1]`` 60 nm from the blocked box, under the 72 nm
       that the kit's spacing table asks beside a shape 25 nm wide or
       more; stopped
   * - the same with 0.1 um kept from pins (growth none, the box itself,
       24 nm tall)
     - 13 markers at the 17th iteration, 8 from the 34th to the 41st: two
       M4 and two M6 wire ends at ``u_sc1``'s face (y 124.29 to 130.98
       um), and two near its southeast corner; stopped after the 41st
       iteration

The marker lies between two of ``u_sc1``'s M4 pins on its east face,
``dl_rdata[0]`` and ``dl_rdata[1]`` at y = 130.03 and 130.37 um; the
partition's M4 obstruction covers its whole outline, so those pins can only
be reached on M4 from the east. The ECO now runs up to three reroute rounds
when its route leaves markers, a session each: every signal net routed again
from no wires, with each marker's box blocked on its layer and grown by 0.1,
0.2 or 0.4 um, the growth halved while the box comes within 0.05 um of a
macro's or the die's signal pin by 0.1 um (commit ac9183f). The commits
on the way, 1a58910, b7d654f, d1d0854, be71e0e and ac9183f, each restarted
m9-r13f's stage 8.3 through the flow's stamps. The run was stopped in its
ECO round 1 at ac9183f, to leave the machine to the last probe, which is
the reroute round that m9-r13f would run next on the same database. That
round left more markers than the ECO's own route, so the reroute rounds as
they stand are not expected to clear this database either.

Every marker of these routes lies in the strip between ``u_sc1``'s
east face and its delay line's SRAMs, from y = 125 to 131 um, and most are
wire ends within 72 nm of the partition's face: the partition's M4 and M6
obstructions cover its whole outline, so the kit's wide-shape spacing
applies along the face.

The strip is 5.0 um wide, from ``u_sc1``'s face at x = 109.8 um to the
SRAMs of ``u_dl1`` at x = 114.8 um. In m9-r13f's ``8_1_global_route.odb``
the top's cells (taps, fill and decap aside) cover this share of it:

.. list-table::
   :header-rows: 1

   * - y (um)
     - cells
     - flops
     - buffers
     - area share
   * - 91.5 to 110
     - 384
     - 93
     - 125
     - 57%
   * - 110 to 125
     - 345
     - 57
     - 96
     - 51%
   * - 125 to 132
     - 112
     - 38
     - 28
     - 47%
   * - 132 to 150
     - 224
     - 52
     - 111
     - 30%
   * - 150 to 168
     - 211
     - 48
     - 79
     - 27%

The markers lie where the strip is fullest, below y = 132 um, beside the
SRAMs' pins and the junction of ``ram_hi`` and ``ram_lo`` at y = 129.9 um.


m9-probe-strip: a lower placement density in the delay-line strips
------------------------------------------------------------------

On m9-r13f's ``4_scan.odb``, outside make and on 7 threads, the top's stages
5 to 8.1 ran with a placement blockage of 35% maximum density over x =
110.3 to 114.3 um beside ``u_sc1`` and ``u_sc0``, which global placement
honoured and which was removed before legalization. The strip's area share
at placement fell from 42 to 45% to 17 to 22% below y = 132 um. The
placement's worst setup with ideal clocks fell from +56.7 to +37.6 ps
(``core_clk``). At global route, with overflow 0, setup before repair read
-217.4 ps on 104 endpoints (total -10,251 ps) against -293.9 ps on 24
(total -514 ps) in m9-r13f, and hold -212.4 ps at FF against +1.1 ps; the
stage then stopped on GRT-0228 in its incremental global route. Why the
hold fell that far was not read, so the probe neither supports nor rules
out a lower density there.


m9-r13f, concluded: the ECO routes the changed nets alone
---------------------------------------------------------

Commit 5a225d1 changes stage 8.3: each ECO round strips the wires of the
nets whose pins changed or moved, keeps every other net's wires, and writes
its placed database; the route then runs in attempts of a session each,
every attempt from that database, and a pin that an attempt finds without
an access point (DRT-1231), or a net that it leaves marked, is stripped in
the next. m9-r13f's clone, pulled to 5a225d1, resumed ``make signoff`` on
8 threads; the stamps kept the partition and the top up to stage 8.2, and
stage 8.3 started again.

.. list-table::
   :header-rows: 1

   * - Step
     - Wall time
     - Result
   * - ECO round 1, repair
     - 104 s
     - the same repair as before: 10 cells resized, 24 hold buffers; 52
       nets changed and stripped
   * - ECO round 1, route attempt 1
     - 752 s
     - 61 nets routed (the changed nets and the fill's), no DRT-1231;
       179, 49 and 48 markers in the first three iterations, none after
       the fourth
   * - ECO round 2
     - 36 s
     - nothing fails: setup at SS +22.4 ps (``core_clk``), +14.7 ps
       (``axi_clk``); hold at FF +8.3 ps (``core_clk``)

The rest of ``make signoff`` then ran to MAKE SIGNOFF PASS (summary in
``runs/m9/m9-r13f_summary.txt``):

.. list-table::
   :header-rows: 1

   * - Step
     - Wall time
     - Result
   * - ``cpr_subc`` sign-off
     - 378 s
     - SIGNOFF PASS, 34 checks; setup SS +54.8 ps, hold FF +7.7 ps, 14.54
       mW at TT (slave mode 14.80 mW)
   * - ``cpr_top`` sign-off
     - 1,943 s
     - SIGNOFF PASS, 34 checks; setup SS +16.9 ps, hold FF +8.3 ps, 81.43
       mW at TT; DRC and router markers 0 and 0
   * - flat timing
     - 1,087 s
     - FLAT TIMING PASS; setup +16.9 ps, hold +3.1 ps (``axi_clk`` at SS,
       ``u_regs.status_q[6]_reg/D``), insertion 526.3 ps, skew 54.9 ps
   * - own scripts
     - 172 s
     - all pass

Flat hold is the one aim missed: +3.1 ps at SS and +3.5 ps at FF on
``axi_clk``, against +8.4 and +9.6 ps on the partition's views, at the
status registers that take each partition's lock and error bits from
``core_clk``. At SS the partition's view times ``u_sc2``'s path from its
``core_clk`` pin to ``sts_lock`` at 259.1 ps (the top's sign-off report),
where the flat netlist's own tree, flop and output buffer take 251.9 ps
(flat timing's report). The top's ECO repairs hold on the views, so it saw
more than there is. The limit (slack at least 0) is met.

m9-r13h: release 1.3 from a clean checkout
------------------------------------------

A clean clone of commit bc7ca70, with an empty build and an empty HOME, ran
``make signoff`` on 8 threads once, from start to end, with no resume. It
took 4 hours 7 minutes beside the runs below (partition flow 2,449 s, top flow
9,459 s, the two sign-off runs 432 and 1,563 s, flat timing
867 s). The summary (``runs/m9/release_1_3/summary.txt``)::

    cpr_subc signoff run                  PASS     SIGNOFF PASS, 34 checks
    cpr_subc power TT                     INFO     14.54 mW
    cpr_subc_slave power TT               PASS     14.80 mW
    cpr_top signoff run                   PASS     SIGNOFF PASS, 34 checks
    cpr_top power TT                      INFO     81.43 mW
    flat timing                           PASS     FLAT TIMING PASS
    MAKE SIGNOFF PASS

Its routed layout equals m9-r13f's bit for bit: the checksums of both
levels' ``9_final.def`` and ``9_final.v`` are in ``runs/release_1_3.sha256``,
and every figure of the two summaries is the same. So are their
``9_final.odb`` files, the partition's timing views and LEF, and the SRAM's
Liberty copy; their SPEF files differ only in the ``*DATE`` line, and their
GDS files only in the time stamps of the library and structure headers
(BGNLIB and BGNSTR records, compared record by record). The router counted the
same markers in every iteration of stage 8.2 (7,824, 1,687, 1,290 and on, to
none at the 41st), and the ECO's route attempt routed the same 61 nets to
none. Its summary counts three ECO round logs where m9-r13f's counts four:
the route attempt's log matched the summary's pattern at that commit, and
m9-r13f's build also held a reroute log of its stopped try (the pattern now
takes the round logs alone, commit a8fc0f6). The pictures of both levels
and short excerpts of its reports (worst paths, congestion, clock trees,
utilization, power, the ECO's rounds) are in ``runs/m9/release_1_3``,
written by ``scripts/run_excerpts.py`` from its build.

On m9-r13f's build, the same layout:

.. list-table::
   :header-rows: 1

   * - Run
     - Command
     - Result
   * - m9-tree13
     - ``make release`` in a checkout of abd7148 beside the project, so that
       the lock is found, with ``build`` linked to m9-r13f's build
     - SIGNOFF PASS at the release bars for both levels, lock and record
       compared
   * - m9-handoff13
     - ``make handoff``
     - HANDOFF CHECK PASS, 72 arcs at SS, TT and FF within 1.5 ps of flat
       timing; both bad cases fail as they must
   * - m9-gatesim13
     - ``make -C flow gatesim-deskew gatesim-deskew-bad GATESIM_JOBS=3``,
       and ``make -C flow gatesim-deskew-cross GATESIM_JOBS=3`` with
       ``GATESIM_DIR`` set to a folder of its own, so that it ran beside
       the others
     - GATESIM PASS, 26 of 26 runs of the good cases; GATESIM PASS, 28 of 28
       crossing runs at SS and FF; the bad case (a lane at -4) fails as it
       must (``runs/m9/gatesim_m9-gatesim13.txt``)

The first make was stopped once its bad case had ended, so that the
crossing cases ran only in the second.

Against release 1.2 (run m9-release), the partition's setup at SS fell from
+105.2 to +54.8 ps and its hold at FF rose from +6.7 to +7.7 ps; its power
fell from 15.06 to 14.54 mW. The top's setup fell from +18.7 to +16.9 ps, its
hold rose from +7.9 to +8.3 ps, and the block's power fell from 82.67 to
81.43 mW. Flat hold fell from +7.8 to +3.1 ps, under the +5 ps aim, at the
status registers (m9-r13f, above).

On m9-r13h's own build, from a checkout of ad2b9c1 beside the project with
``build`` linked to it, ``make release`` gave SIGNOFF PASS at the release
bars for both levels, lock and record compared (run m9-tree13h), and
``make handoff`` in its clone gave HANDOFF CHECK PASS, 72 arcs within 1.5
ps, with both bad cases failing as they must (run m9-handoff13h). Its
hand-off netlist, LEF, FF model and SDC equal m9-handoff13's; its SS and TT
models hold the same lines, sorted, with the timing groups of ``rst_n`` in
another order. The gate-level runs were not repeated on it: their inputs,
the netlists, the SPEF apart from its date line and the SRAM's Liberty, are
m9-r13f's. CI passed at ad2b9c1 in 18 minutes (run m9-ci7).
