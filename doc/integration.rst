Greenfinch-CPR chip integration
===============================

This guide is for you if you place ``cpr_top`` on a chip: its outline and
pins, the clocks and reset it needs, how to program it, what it asks of its
neighbours and of the supply grid, its scan chains, and the limits you should
know. Port and register names are in the Greenfinch-CPR interface; the
function is in the Greenfinch-CPR specification.

Every figure that a run measured stands in a table with the run's name (the
project's run table gives each run's command and commit). The figures here
are those of run m4-signoff, ``make signoff`` from an empty build: its steps
route both levels, run ``signoff run`` on each, time both levels flat and run
the own measurement scripts, all on the same layout. Coordinates are in um
from the die's southwest corner. Section Releases gives what releases 1.1,
1.2 and 1.3 change.


Releases
--------

Release 1.1
~~~~~~~~~~~

Release 1.1 is the top of release 1.0 after a functional ECO of its register
file (Greenfinch-CPR release 1.1 change). It is signed off (run m7-release,
commit d19c8ec), and its views replace 1.0's. The outline, the pins and
their order, the partitions, the SRAMs, the clock pins and the supply straps
stay those of 1.0, and the edit moves no 1.0 cell, so everything in this
guide holds for 1.1 except what this section says. Its hand-off views are
rebuilt at commit d19c8ec (Greenfinch-CPR release 1.1 change, section
Rebuilding release 1.1), and their checks pass (run m7-release).

* Software: ERROR reads cleared from the first ``axi_clk`` edge after the
  clear takes effect, and ERROR[11:8] is LOCK_LOST (Greenfinch-CPR interface, Register
  map). A driver that polled ERROR twice after a clear to see it cleared may
  now poll once.
* Scan: chains 20 and 22 are longer and change polarity (section Scan). A
  tester program made for 1.0 must be generated again.
* Timing: the figures of the ports and clocks in this guide are 1.0's. The
  ECO routes only its 288 new and changed nets and swaps 15 cells of the
  address read path to SLVT, so take 1.1's own figures from its views: in
  run m7-release the top's worst setup at SS is +16.3 ps and its worst hold
  at FF +10.3 ps, and the flat insertion at SS is 530.9 ps with 59.4 ps of
  skew.

Release 1.2
~~~~~~~~~~~

Release 1.2 takes power out of the block and keeps release 1.1's function,
register map, outline, pins and port budgets (Greenfinch-CPR power
recovery). It is built from the RTL with ``make signoff``, with release
1.1's register file in it, as a new layout of both levels (commit ae031d7,
run m8-release2, signed off). Its power is 15.06 mW a partition and 82.67 mW
for the block at TT on the workload run (run m8-release2).

* Partition views: the partition keeps its outline and pins, but its cells
  and clock trees change (a clock gate on each elastic buffer word and on
  each deskew data word). Its timing models and its clock latency
  may therefore change, and with them the top's clock balance, its clock
  arrivals and the port figures of this guide. Take them from the views of
  run m8-release2 (``make handoff``, run m8-handoff).
* Clocks: the top levels its registers' clock leaves to within a window of
  the latest, not to the latest (Greenfinch-CPR flow, section Top cpr_top,
  Clock trees). The spread of the top's register arrivals may therefore
  grow, within the 50 ps about the mean that sign-off holds for registers on
  port paths.
* Power: the block draws 82.67 mW at TT against 91.81 mW for release 1.1's
  function (Greenfinch-CPR power recovery); the flat static drop is 2.04% on
  VDD and 2.08% on VSS at ``u_sc2`` (run m8-release2). The other power and
  IR drop figures in section Power are release 1.0's.
* Scan: release 1.2 adds no flip-flop (the clock gates are no scan cells,
  and ``scan_en`` opens them in shift), so the count and the length of every
  chain stay those of release 1.1's function as the flow builds it. The
  flow's scan stage balances the top's ``core_clk`` flops over chains 20 and
  21, so those two chains differ from the ECO's in section Scan. In run
  m8-release2 they hold 1,097 and 1,098 flops, chain 22 (``axi_clk``) 171,
  and each partition's chains 1,036 (lane) and 628, 629, 628 and 629
  (core). The chain lists of that run's build give the order of the flops in
  every chain, from which you generate the tester program.
* Software: nothing changes.

Release 1.3
~~~~~~~~~~~

Release 1.3 mends three faults of release 1.2's function (Greenfinch-CPR
specification, sections Broadcast, Rotators, slicers and phase detectors,
Loop and Deskew) and keeps its register map, outline, pins and port
budgets. It is a new layout of both levels from the RTL, one ``make
signoff`` from a clean checkout of commit bc7ca70 (run m9-r13h, signed off).

* Software: the sequence in section Programming stays. An APPLY that
  changes the master, the walk-offs or a delay now steps no lane's phase,
  and the loops lock at a quarter turn from any start phase, within the
  pull-in range of section Known function limits.
* Deskew: every round closes for lanes within +/-(``EB_DEPTH``/2 - 1) cycles
  of arrival offset, at any lane phase.
* Scan: each partition holds 3,667 flops at synthesis, against 3,554 in
  release 1.2, so its chains hold 1,036 flops (lane) and 656, 657, 657 and
  657 (core); the top's chains 20 and 21 hold 1,141 and 1,142 flops and
  chain 22 (``axi_clk``) 171 (run m9-r13h). Generate the tester program
  again from the chain lists of that run's build.
* Timing: take the port and clock figures from the views of run m9-r13h
  (``make handoff``, run m9-handoff13h). Flat timing reads hold +3.1 ps at SS
  on ``axi_clk`` at the status registers that take each partition's lock
  and error bits; the limit is met, the project's aim of +5 ps is not.
* Power: the block draws 81.43 mW at TT on the workload run and a partition
  14.54 mW (14.80 mW in slave mode); the flat static drop is 1.85% on VDD
  and 1.81% on VSS at ``u_sc2`` (run m9-r13h).


Outline and pins
----------------

The block is an L: a square bounding box less its northeast quarter, the
notch, which is left to this subcarrier group's FEC decoder. Nothing of the
block lies in the notch: no cells, no supply and no signal wire on any layer.
The four partitions ``u_sc0`` to ``u_sc3`` are hard macros, two up the west
arm and two along the south arm, each with its pair of delay-line SRAMs
beside its delay-line pins (Greenfinch-CPR top floorplan, section Macros).

.. table:: Outline (run m4-signoff, ``9_final.def``)

   ===============================  =================================================================================
   Item                             Value
   ===============================  =================================================================================
   bounding box (die)               254.880 x 254.880 um
   notch                            x and y from 127.440 to 254.880 um
   area of the L                    48,722.9 um2
   partitions, 104.760 x 76.680 um  ``u_sc0`` at (5.040, 178.176) and ``u_sc1`` at (5.040, 91.488), mirrored MX;
                                    ``u_sc2`` at (10.032, 0), R0; ``u_sc3`` at (145.104, 0), MY
   SRAMs, 8.360 x 28.000 um         a pair a delay line: ``u_dl0`` and ``u_dl1`` at x = 114.800, beside ``u_sc0`` and
                                    ``u_sc1``; ``u_dl2`` at x = 119.792 and ``u_dl3`` at x = 131.744 (MY),
                                    between ``u_sc2`` and ``u_sc3``
   ===============================  =================================================================================

Inputs, the AXI port and the test pins enter on the west and south edges;
the corrected symbols leave on the notch's two faces, next to the decoder.

.. table:: Pins by edge (run m4-signoff, ``9_final.def``; span of the pin centres)

   ================================================================  ========  ============  ======  ======================================
   Ports                                                             Pins      Edge          Layer   Span
   ================================================================  ========  ============  ======  ======================================
   ``lane0_*``, ``lane_clk0``                                        115       west          M4      y 216.732 to 253.548, clock at 235.116
   ``lane1_*``, ``lane_clk1``                                        115       west          M4      y 130.044 to 166.860, clock at 148.428
   ``scan_in``, ``scan_out``                                         46        south         M3, M5  x 0.204 to 1.788
   ``scan_en``, ``test_mode``, ``rst_n``, ``axi_clk``, ``core_clk``  5         south         M3, M5  x 1.836 to 1.980, in that order
   ``s_axi_*``                                                       106       south         M3, M5  x 2.025 to 5.724
   ``lane2_*``, ``lane_clk2``                                        115       south         M3, M5  x 5.733 to 9.765, clock at 7.749
   ``lane3_*``, ``lane_clk3``                                        115       south         M3, M5  x 250.092 to 254.673, clock at 252.396
   ``out0_*``, ``out1_*``                                            113 each  notch, west   M4      x 127.390; y 172.284 to 184.140 and
                                                                               face                  128.028 to 139.884
   ``out2_*``, ``out3_*``                                            113 each  notch, south  M5      y 127.390; x 128.028 to 139.884 and
                                                                               face                  218.460 to 230.316
   ================================================================  ========  ============  ======  ======================================

The output pins end just short of the notch, so the decoder meets them at
its faces. ``VDD`` and ``VSS`` are on M9 (Power).


Clocks
------

.. table:: Clocks (Greenfinch-CPR specification, section Clocks, reset and test)

   ==============================  ========  ==========  ==================================================
   Clock                           Function  Scan shift  Relation
   ==============================  ========  ==========  ==================================================
   ``core_clk``                    1.0 GHz   100 MHz     reference of the block
   ``lane_clk0`` to ``lane_clk3``  1.0 GHz   100 MHz     asynchronous to ``core_clk`` and to each other
   ``axi_clk``                     500 MHz   100 MHz     from the source of ``core_clk``, 1:2, rising edges
                                                         aligned
   ==============================  ========  ==========  ==================================================

Lane clocks. Each lane clock comes with its lane's data and may take any
phase against ``core_clk``, but not another frequency: the elastic buffer is
written every lane cycle and read every core cycle, and absorbs only a phase
wander within one cycle (Known function limits). Derive the lane clocks from
the same reference as ``core_clk``.

AXI clock. The block times the crossings between ``axi_clk`` and
``core_clk`` as ordinary single-cycle paths, with no exception, taking both
rising edges as coincident at the two pins. Deliver both from one source and
balance your trees to the two pins: the constraints hold no allowance for
skew between them, and the crossings' slack is not reported apart from each
clock's worst.

The block builds its own clock trees; yours end at its clock pins. The delay
from each pin to the registers counts from the clock's edge at the pin
driven by a ``BUFx4_ASAP7_75t_R``, with the 5% derates, over flops and
latches; the SRAMs' clock pins are left out (Figures on the SRAM's typical
view).

.. table:: Insertion delay from each clock pin, ps (run m4-signoff, flat timing)

   =============  ======  ======  ======  ======  =======  =======
   Clock          SS min  SS max  FF min  FF max  Skew SS  Skew FF
   =============  ======  ======  ======  ======  =======  =======
   ``core_clk``   385.1   506.5   249.0   326.8   59.2     38.4
   ``axi_clk``    443.8   525.0   258.2   305.8   18.1     12.3
   ``lane_clk0``  115.2   143.1   68.1    85.3    7.3      6.1
   ``lane_clk1``  116.0   144.0   68.5    85.7    7.3      6.1
   ``lane_clk2``  122.0   150.8   73.6    91.5    7.3      6.1
   ``lane_clk3``  122.8   151.7   74.1    92.0    7.3      6.1
   =============  ======  ======  ======  ======  =======  =======


Reset
-----

``rst_n`` (active low) is asserted asynchronously and released through a
two-flop synchronizer in each clock domain, so you may drive it from any
clock or none. Each domain leaves reset on the second rising edge of its own
clock after ``rst_n`` rises. The synchronizers are the top's
``u_core_reset_sync`` and ``u_axi_reset_sync`` and, in each partition,
``u_core_reset`` and ``u_lane_reset``.

Only the synchronizers' flops take an asynchronous reset; the other state
resets synchronously. Keep every clock running while ``rst_n`` is low, and
hold it low as long as the reset benches do, 20 ``core_clk`` cycles: a domain
whose clock stands still stays unreset. While the ``axi_clk`` domain is in
reset the AXI ready outputs are low. They rise at the third ``axi_clk`` edge
after ``rst_n`` rises, the first at which the domain runs, so a transfer is
accepted from the fourth. A lane side in reset writes nothing, so its buffer waits in PRIME.

``test_mode`` at 1 passes ``rst_n`` straight to the flops' resets, past the
synchronizers, so that a tester controls reset directly. Tie ``test_mode``
and ``scan_en`` to 0 in function.


Programming
-----------

The registers are on AXI4-Lite at ``axi_clk`` (Greenfinch-CPR interface,
section Register map). CTRL, GAIN, DELAY<k> and WALK<k> are shadow
registers: they change nothing until CMD.APPLY copies all of them to the
core in one cycle. After reset the block runs with master 0, every line on
and every walk-off 0, and needs no write if that suits you.

#. Read ID (0x000); it returns 0x47435052.
#. Choose the master m and take each subcarrier's walk-off W_k behind it, in
   symbols (signed, 8 bits; W_m = 0). Write WALK<k> (0x020 + 4k).
#. Take the master's delay D_m as the least value of at least 1 that keeps
   every D_k = D_m + 9 - floor(W_k / 4) within 1 to 63, and write each
   DELAY<k> (0x010 + 4k), the master's included.
#. Write CTRL (0x004): LINE_EN, a bit a lane, and MASTER = m. Leave GAIN
   (0x00C) at its reset value; the model's figures were made with it.
#. Write 1 to CMD bit 0 (APPLY, 0x008). Each line whose delay changed holds
   its read valid low until it has refilled, and every partition is loaded
   so that its phase runs on without a step: a lane whose delay stays keeps
   its phase error on every valid word, and one whose delay changes comes
   back from its refill with the phase error it had before.
#. Wait for STATUS (0x030): EB_RUN of each enabled lane (its buffer runs),
   DSK_DONE (a deskew round closed on the lanes' markers; DSK_DELAY at 0x038
   gives each lane's delay) and LOCK of each lane.
#. Read ERROR (0x034) and clear it by writing its bits back (write 1 to
   clear). EB_ERR marks a buffer that re-primed; DSK_ERR a round that found a
   marker missing or the lanes' markers more than ``EB_DEPTH`` - 1 core
   cycles apart. Lanes within the deskew range of +/-(``EB_DEPTH``/2 - 1)
   cycles of arrival offset never set it, at any lane phase: the round keeps
   one cycle for the clock crossing. Rounds repeat on every marker, so a lane
   that slips is realigned at its next one; CMD bit 1 (REALIGN) drops an
   open round and starts a new one. ERROR also holds
   LOCK_LOST in bits [11:8]: a bit a lane, set when that enabled lane lost
   its lock at any time since you last cleared it, even if it locked again
   before you read STATUS. Write ERROR with both low byte strobes to clear
   all its bits at once, or with one strobe to clear that byte's bits only.

To change the master, write MASTER, the walk-offs behind the new master and
the delays that follow from them, then APPLY once: the new master continues
from the phase it was applying, and the others follow it without a step. You
may change the master's delay and keep a slave's, and you may write APPLY
again at once; neither needs a wait.


Port timing and the FEC decoder
-------------------------------

.. table:: Port budgets in function (the block's constraints; Greenfinch-CPR specification)

   =========================  ================================================  ===================================
   Ports                      Budget outside the block                          Counted from
   =========================  ================================================  ===================================
   ``out<k>_*``               at most 400 ps, at least 0 ps                     ``core_clk``, mean register arrival
   ``lane<k>_*``              data changes from 80 ps to 450 ps after the edge  ``lane_clk<k>`` at its pin
   ``s_axi_*``, in and out    at most 1.0 ns, at least 0 ns                     ``axi_clk``, mean register arrival
   ``scan_in``, ``scan_out``  40% of the chain clock's period each way          the chain's clock, the same
   every input                driven by a ``BUFx4_ASAP7_75t_R``
   every output               load 5 fF
   =========================  ================================================  ===================================

The output budget counts from ``core_clk`` as it reaches the top's own
registers (their mean arrival, below), not from the pin. Clock the decoder's
first flops at that arrival: the budget is then the decoder's, from the
notch face to its flops' setup. Each ``out<k>_*`` port comes from a top
register, one behind its partition's rotator output, and changes no earlier
than that arrival, so your wire and the decoder's own margin carry its hold.
A heavier load than the budget's slows the ports' last buffers beyond what
was timed.

.. table:: Clock arrival and port slack (run m4-signoff, ``signoff run`` of the top)

   ====================================================  ==============================================================
   Figure                                                Value
   ====================================================  ==============================================================
   mean ``core_clk`` arrival at the top's own registers  444.0, 339.4, 279.7 ps at SS, TT, FF
   mean ``axi_clk`` arrival at them                      481.2, 354.8, 281.9 ps at SS, TT, FF
   ``out<k>_*``: setup (SS), hold (FF)                   +18.1 ps (``out2_data[61]``), +34.9 ps (``out3_data[59]``)
   ``lane<k>_*``: setup (SS), hold (FF)                  +467.7 ps (``lane3_data[110]``), +39.3 ps (``lane3_data[1]``)
   ``s_axi_*`` inputs: setup (SS), hold (FF)             +13.7 ps (``s_axi_araddr[5]``), +17.5 ps (``s_axi_awaddr[9]``)
   ``s_axi_*`` outputs: setup (SS), hold (FF)            +614.5 ps (``s_axi_rdata[7]``), +50.3 ps (``s_axi_rdata[2]``)
   ``scan_out`` setup (SS), in shift and in function     +5,416.3 ps and +16.3 ps (``scan_out[15]``)
   ``scan_in`` hold (FF), both modes                     +10.7 ps (``scan_in[20]``)
   ``rst_n`` to the top's synchronizers, recovery (SS)   +740.4 ps
   ====================================================  ==============================================================


Power
-----

The block's grid ends in M8 and M9, which carry power only; its signals stay
on M2 to M7. The supply pins are the M9 straps. Connect your supply to every
M9 strap of both rails, along its length as far as you can: the block's IR
run held every M9 strap at the ideal supply, so your drop counts up to the
straps.

.. table:: Top supply layers (run m4-signoff, ``9_final.def``)

   ========  ===================  ===============  ==========================================================
   Layer     Straps               Width, pitch     Where
   ========  ===================  ===============  ==========================================================
   M9, pins  vertical, 12 a rail  1.6 um, 21.6 um  first strap's west edge at x = 7.8 um (``VDD``) and 4.6 um
                                                   (``VSS``); the six of each rail west of the notch run the
                                                   full height, the six over the south arm stop 1.0 um below
                                                   the notch
   M8        horizontal mesh      1.6 um, 21.6 um  the L, below M9
   ========  ===================  ===============  ==========================================================

Besides the M9 straps, the grid generator left small ``VDD`` and ``VSS`` pin
shapes on M1, M2, M6 and M8 where straps meet the die's edge (Greenfinch-CPR
flow, section Top cpr_top, Open items); they are no connection points.

The specification holds the static drop to 3% of the supply on each rail
(Greenfinch-CPR specification, section Power and IR drop). The block measured
its own part from ideal M9 straps, the partition's and the top's drops summed
flat at each partition's pins; what is left of the limit is yours, from your
supply to the straps.

.. table:: Power and IR drop (the kit's nominal supply, 0.7 V)

   =================================================  ================================================================  ===============
   Figure                                             Value                                                             Run
   =================================================  ================================================================  ===============
   power, workload at TT                              92.0 mW, about 131 mA; of it 80.8 mW in the partitions and        m4-signoff
                                                      SRAMs, each SRAM at the specification's 1.5 mW, not the kit's
   top's own drop, from the M9 straps                 ``VDD`` 1.647% (11.5 mV), ``VSS`` 1.586% (11.1 mV), at ``u_sc2``  m4-signoff
   block's drop, top and partition summed flat        ``VDD`` 2.210%, ``VSS`` 2.119%, at ``u_sc2``                      m4-signoff
   left to the chip: the limit less the block's drop  ``VDD`` 0.790% (5.5 mV), ``VSS`` 0.881% (6.2 mV)                  from m4-signoff
   =================================================  ================================================================  ===============


Scan
----

The block has 23 full-scan chains of muxed scan flops, each from
``scan_in[c]`` to ``scan_out[c]``. Chains 0 to 19 run inside the partitions
(chain 5k + i is chain i of ``u_sc<k>``), 20 to 22 through the top's own
flops. Only the reset synchronizers' flops, four in the top and four in each
partition, are outside the chains. The kit's scan flops have an inverted
output only, so a chain of odd length returns its data inverted.

.. table:: Scan chains (1.0: run m4-signoff; 1.1: the chain list that its ECO writes at commit d19c8ec; scan flush of the routed netlists)

   =============================  ==============================  ===========  =========  ===========  =========
   Chains                         Clock                           1.0 flops    Inverting  1.1 flops    Inverting
   =============================  ==============================  ===========  =========  ===========  =========
   0, 5, 10, 15                   ``lane_clk0`` to ``lane_clk3``  1,036        no         1,036        no
   1, 6, 11, 16 and 3, 8, 13, 18  ``core_clk``                    628          no         628          no
   2, 7, 12, 17 and 4, 9, 14, 19  ``core_clk``                    629          yes        629          yes
   20                             ``core_clk``                    1,091        yes        1,104        no
   21                             ``core_clk``                    1,091        yes        1,091        yes
   22                             ``axi_clk``                     162          no         171          yes
   =============================  ==============================  ===========  =========  ===========  =========

Shift with ``scan_en`` and ``test_mode`` at 1, ``rst_n`` high and all six
clocks at the shift rate with their edges aligned; each chain is timed
against its own clock (port slack above). The scan flush check shifts
patterns through every chain of both levels with ``rst_n`` inactive.
Capture, and shift with reset active, are not tested.


Figures on the SRAM's typical view
----------------------------------

The delay-line SRAM ``fakeregfile_64x64`` has a typical timing view only. At
SS and FF its arcs keep their typical delay, with a 10% derate in place of
the cells' own, so every top figure that crosses an SRAM is an estimate at SS
and FF. The port and insertion figures of this guide cross none; the SRAMs'
own paths and clock pins do:

.. table:: Figures that rest on the SRAM's typical view

   ============================================  ================================================  ==============
   Figure                                        Value                                             Run
   ============================================  ================================================  ==============
   worst setup of a path to or from an SRAM, SS  +529.5 ps (``u_dl0.ram_lo.sram``, write enable)   m4-signoff
   worst hold of a path to or from an SRAM, FF   +10.3 ps (``u_dl1.ram_lo.sram``, write address)   m4-signoff
   SRAM clock pins' arrival from ``core_clk``    364.8 to 455.1 ps at SS, 226.1 to 276.4 ps at FF  m4-signoff
   ============================================  ================================================  ==============

The hand-off timing models mark each arc whose path crosses an SRAM as an
estimate. The SRAM's cell in the top's GDS is empty: the kit gives the SRAM's
abstract and typical Liberty, and no layout.


Known function limits
---------------------

.. list-table::
   :header-rows: 1

   * - Limit
     - Figure
     - Source
     - What it means for you
   * - pull-in with the loop's shift gains
     - -5.75 to +5.5 MHz without a cycle slip in 96 runs an offset, with 2
       of 96 slipping at +5.75 and at -6.0 MHz
     - reference model, run m9-loop (Greenfinch-CPR specification, section
       Loop)
     - keep the carrier frequency offset that reaches the block within that
       range
   * - elastic buffer RUN margin at ``EB_DEPTH`` 8
     - one lane cycle of wander each way
     - Greenfinch-CPR specification, section Elastic buffer
     - hold each lane clock's phase against ``core_clk`` within a cycle; a
       larger slip gives EB_ERR and a re-prime of that lane, and its deskew
       follows at the next marker


Hand-off files
--------------

``make handoff`` writes the files below into ``build/handoff``; how each is
made and checked is in the Greenfinch-CPR hand-off views.

.. table:: Hand-off files (``build/handoff``)

   ============================================  =====================================================================
   File                                          Holds
   ============================================  =====================================================================
   ``cpr_top.gds``                               the top's layout with the partitions' layout merged in
   ``cpr_top.lef``                               the abstract of the L: pins, supply straps and obstructions
   ``cpr_top_SS.lib``, ``_TT.lib``, ``_FF.lib``  port timing models, one a corner; SRAM-based arcs marked as estimates
   ``cpr_top.v``, ``cpr_subc.v``                 gate netlists of the top and the partition
   ``cpr_top.spef``, ``cpr_subc.spef``           their extracted parasitics, one set serving every corner
   ``cpr_top_func.sdc``, ``cpr_top_shift.sdc``   the constraints of each mode as sign-off reads them; the partition's
                                                 ``cpr_subc_func.sdc`` and ``cpr_subc_shift.sdc`` beside them
   ============================================  =====================================================================

Run m4-handoff wrote these files from the build of run m4-signoff. Its
check of the timing models against flat timing passes: every checked arc,
at SS, TT and FF, lies within 1.6 ps of flat timing, against a tolerance of
8 ps (Greenfinch-CPR hand-off views, section The check of the models).
