Release 1.1 on a rebuilt release 1.0
=====================================

These runs rebuilt release 1.0 on a new machine from a clean clone with an
empty build, and made release 1.1's ECO on that build. Each run below names
its commit and what it decided; the figures are the runs' own.


Rebuild of release 1.0 (run m6-rebuild)
---------------------------------------

``make signoff`` ran in a clean clone with an empty build and an empty
HOME, on 8 threads, with no other run on the machine. It started at commit
544a0b0. The top's flow started at b3425ff, whose only change to the flow of
release 1.0 is the repeat of stage 7 (Greenfinch-CPR flow guide, Top
cpr_top); the later commits that the clone took during the run changed ECO
files and documents alone.

Stage 7's first run ended in the mirroring that is not release 1.0's (MD5
f723b013197c), and make ran it again, which gave release 1.0's (MD5
79c3c496f05c). Every later stage then repeated release 1.0:

.. table:: Rebuilt layout against ``runs/release_1_0.sha256`` (run m6-rebuild)

   ========================  ==========
   File                      sha256
   ========================  ==========
   ``subc/9_final.def``      equal
   ``subc/9_final.v``        equal
   ``top/9_final.def``       equal
   ``top/9_final.v``         equal
   ========================  ==========

The run ended MAKE SIGNOFF PASS: SIGNOFF PASS for ``cpr_subc`` and
``cpr_top``, flat timing and every own script passing, with every figure of
``runs/signoff.csv`` written again unchanged (``runs/m6/summary.txt``).

.. table:: Wall time of run m6-rebuild

   ====================  =======
   Step                  Seconds
   ====================  =======
   partition flow        1,536
   top flow              2,587
   partition sign-off    363
   top sign-off          1,019
   flat timing           769
   own scripts           158
   ====================  =======

Stage 7 took 159 s a run.


ECO tries on that build
-----------------------

Run m6-eco-try1 (commit 70a1177) placed the new cells by standard-cell pins
alone and sent the router, beside the new nets and the 1.0 nets whose pins
changed, every other 1.0 net whose M1, V1 or M2 shapes cross a new cell (157
nets). Two faults showed in its second incremental pass, and it was stopped:

* ``eco_lock_seen_d_0`` stood 36.7 um from its target, at (110.4, 130.1) um
  by ``u_sc1``'s east edge. Lane 0's ``sts_lock`` net feeds only a buffer
  chain up to the register file, so the gate tapped at the partition pin was
  pulled towards ``u_sc0``, over ``u_sc1``; its nets then dropped V6 vias on
  ``u_sc1``'s M6 (24 of the 133 markers).
* The gaps were filled again with decaps, whose own M1 supply shapes stood
  where 1.0 wires had run over plain fill (Metal Spacing to VSS).

Run m6-eco-try2 (commit 0f0580c) tapped each lane's lock at the input of
STATUS's register and filled the gaps with plain fill. Every new cell stood
within 11.4 um of its target. The incremental route stopped on DRT-1231 at
``out2_data[103]_reg/SI`` in its first pass, as in every ECO try since
release 1.0's first, and its second and third passes ended on the same 80
markers (Metal Spacing of 1.0 clock and delay-chain nets to VSS and VDD at
cells that the edit did not touch, and 6 Shorts). The fallback in the same
session then routed nothing: once every wire was gone, that session's
router took the design as routed, and the stage counted the report of the
last pass. The marker round, in a session of its own, routed the 1.0 nets
to 0 markers, but left the 86 new nets open, since none had a guide. The
sign-off of that layout failed on routing, LVS and parasitics (86 nets
open) and on hold; it was stopped and not recorded. Its frozen check also
showed that an except for fill matches no change, since the check does not
count fill; the except was taken out.

Four incremental tries (m5-eco-try1 to m5-eco-try3 and m6-eco-try2) have now
ended on floors of 80 to 201 markers, so the full reroute is the default
again (``ECO_ROUTE = full``), and after an incremental route with markers
it runs in a session of its own.

Run m6-eco-try3 (commit eb6e236) took the full reroute from the same edit.
It ended with 0 markers, yet its sign-off found the same 86 new nets open:
the incremental global route sees only nets made after its start, and the
edit made them in another session, so they got no guide, and the detailed
router, which routes in guides, passed them by without a marker. No
earlier ECO try reached sign-off, so whether their new nets were routed was
never checked. The route stage now makes each net that has no guide again inside the window,
with its name and pins, and stops when a net is still unguided; in a
session on the same edit all 86 got guides.

Run m6-eco-try4 (commit 33fb669) routed every net again with the new nets
guided, to 0 markers. Its sign-off passed every check that ended before it
was stopped (routing, LVS, parasitics, frozen, equivalence, structure,
crossings, clocks, bench, coverage, power, IR and gate-level simulation
among them) but one: setup at SS missed by 6.2 ps on 1.0's path of least
slack, ``s_axi_araddr[5]`` to ``s_axi_rdata[2]_reg`` (+13.7 ps in release
1.0). The edit adds no cell to that path and one load to the address net on
it (0.5 ps); the rest is in the rerouted wires of the read mux's output
buffers:

.. table:: Read path to ``s_axi_rdata[2]_reg`` at SS, release 1.0 against run m6-eco-try4

   ===================================  ===============  ===============
   Stage                                1.0 (fF / ps)    try4 (fF / ps)
   ===================================  ===============  ===============
   ``wire4678`` (address bit 5)         10.9 / 41.1      11.8 / 41.6
   ``place2507`` (BUFx3)                6.3 / 43.6       10.0 / 48.1
   ``wire6556`` (BUFx12f)               11.8 / 38.5      14.4 / 48.9
   ``wire4317`` (BUFx6f)                7.9 / 40.1       7.9 / 43.0
   data arrival                         2,349.6 ps       2,369.8 ps
   ===================================  ===============  ===============

A threshold swap on that layout's extraction, in a session that wrote
nothing, took the path to +15.7 ps with 15 cells swapped to SLVT and hold
unchanged at +9.8 ps. It became stage E3, and the sign-off run of this try
was stopped.


Run m6-eco
----------

Run m6-eco is ``make eco`` at commit c41a72d in the clone and build of run
m6-rebuild. The start check matched all four sums, and the patched copy
and its synthesis were reused from the earlier tries by their stamps. The
edit, whose script is unchanged since 0f0580c, was reused from try 2; the
route, the threshold swap and the final stage ran afresh.

.. table:: The ECO's stages (run m6-eco)

   ==================================================  ====================================
   Item                                                Figure
   ==================================================  ====================================
   cells added (22 flops, 60 gates, 4 hold buffers)    86
   1.0 cells resized (SLVT twins, stage E3)            15
   1.0 cells removed / moved                           0 / 0
   fill taken out under new cells / placed again       120 / 422
   nets created / 1.0 nets whose pins changed          86 / 60
   other 1.0 nets crossing a new cell (M1, V1, M2)     142
   nets given guides by the global route               288
   router markers after the full reroute               0
   nets rerouted (sign-off)                            9,666
   worst setup at SS before / after stage E3           -5.8 / +15.7 ps
   chains 20 / 22                                      1,104 / 171 flops
   wall time: edit, route, swap, stage 9               71, 867, 31, 114 s
   ==================================================  ====================================

The sign-off run of ``cpr_top_eco`` in that build passed 28 checks, and
its verdict is SIGNOFF OPEN: the goal ``nets_rerouted`` (9,666 against
300) is the only item that fails, and it stands in ``signoff/pending``. The
same run in the project tree, where the locked limits are compared
(lock: PASS), gave the figures that ``runs/signoff.csv`` records for
``cpr_top_eco``.

.. table:: Release 1.0 against release 1.1 (runs m6-rebuild and m6-eco)

   ===================================  ===================  ===================
   Figure                               1.0                  1.1
   ===================================  ===================  ===================
   setup, SS, func (top)                +13.7 ps             +15.5 ps
   hold, FF, func (top)                 +10.3 ps             +9.8 ps
   setup, SS, shift (top)               +210.5 ps            +188.9 ps
   flat setup, SS                       +13.7 ps             +22.1 ps
   flat hold, FF                        +7.7 ps              +7.7 ps
   flat insertion / skew, SS            525.0 / 59.2 ps      525.0 / 63.6 ps
   top cells, placed                    18,046               18,132
   cell area                            2,488.9 um2          2,504.4 um2
   wire length                          206,030 um           207,551 um
   static IR drop, top                  1.65%                1.65%
   DRC / router markers                 0 / 0                0 / 0
   ===================================  ===================  ===================

The worst setup paths of 1.1 at SS are the output ``out2_data[61]``
(+15.5 ps) and ``u_bc.s1_freq_q[3]`` to ``u_bc.s2_walk_q[33]`` (+22.1 ps);
the read path to ``s_axi_rdata[2]``, 1.0's worst, has +168.1 ps after the
swap. Flat timing of the changed top with the released partitions passed,
and so did every own script that reads the top or the RTL: SLVT share,
channels, scan flush of every top chain with chains 20 and 22 as the edit
wrote them, the four-state reset simulation of the patched RTL, and flat IR
drop (``runs/m6/eco_summary.txt``).

``make handoff-eco`` (run m6-handoff) built the views of the changed top,
and its checks passed: 72 arcs at SS, TT and FF within 1.6 ps of flat
timing, the shifted-arc bad case failing, and the route test of the
abstract passing with its bad case failing.

``make -C flow gatesim-eco`` (run m6-gatesim) simulated the changed top's
netlist with the released partition's, at SS and FF delays. A first run
with 1.0's gate-level bench failed case ``lane0_plus3`` at SS: ERROR read
``00000900`` after the traffic, LOCK_LOST of lanes 0 and 3, which the
traffic's lock losses set and which 1.0's bench, written when those bits
read 0, took for an error. It was stopped after 5 of the SS cases. The
bench's release 1.1 patch checks ERROR outside LOCK_LOST and that no
disabled lane's LOCK_LOST bit is set; with it, all 26 runs passed and the
bad case (a lane at -4) failed as it must, in 2,330 s and 588 s at 8
simulations at once (``runs/m6/gatesim_m6-gatesim.txt``). The gate-level
bench does not predict LOCK_LOST.


What was not run or did not pass
--------------------------------

* ``cpr_top_eco`` is not signed off: its verdict is SIGNOFF OPEN on the
  ``nets_rerouted`` goal (9,666 against 300), in the build and in the
  project tree alike.
* No single run from a clean checkout at one commit made release 1.1. Run
  m6-eco's build started at 544a0b0 and took each fix as it landed, up to
  c41a72d, and its edit stage was reused from 0f0580c by its stamp. The
  layout stages of 1.0 did not change over those commits.
* The project-tree sign-off of ``cpr_top`` 1.0 was not run again; run
  m6-rebuild's figures equal release 1.0's, whose release run compared the
  lock (run m4-release).
* The incremental route's marker floor (Metal Spacing of 1.0 clock and
  delay-chain nets to the supply rails at cells that the edit did not
  touch) was not explained.
