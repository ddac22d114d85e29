Greenfinch-CPR design review
============================

The plan was reviewed twice before design work, by readers who had no part in
it and worked concrete cases through it by hand. The first round gave R1 to
R10, the second S1 to S5. Findings raised while the design was built are listed
as D rows. Each row gives the failing case, its severity, the fix now in the
specification, and the test or run that covers it. The status column names the
run that shows the row closed; a row without one is open.

Plan review, first round
------------------------

.. list-table::
   :header-rows: 1
   :widths: 5 35 8 27 15 10

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
     - Status
   * - R1
     - f was a step per cycle in the phase update but a step per symbol in the
       instant phases and in the walk-off term; at a 50 MHz offset the
       instants sit 20 degrees apart after lock.
     - high
     - f is per symbol everywhere; theta advances by 4f + P a cycle
       (Loop, in the specification).
     - partition ``cfo``; top ``cfo_walkoff``
     - closed: ``cfo``, ``cfo_walkoff`` at eba0a9c
   * - R2
     - Deskew by holding reads from half-full overflows: lanes at -3 and +3
       need 12 entries of 8.
     - high
     - Deskew moved behind the buffer (see S1).
     - partition ``deskew_range``, ``lane_phase``; top ``skew_ends``
     - closed: ``deskew_range``, ``lane_phase``, ``skew_ends`` at eba0a9c
   * - R3
     - A reflected Gray count over a non-power-of-two range wraps in several
       bits; odd depths have no cyclic one-bit code.
     - high
     - Even depths; the centred sequence of 2N codes.
     - ``model/gray_check.py`` (fails on a plain count of 20); RTL assertion
     - closed: ``make test`` at eba0a9c (check passes on 8, 10, 12; fails on the plain count)
   * - R4
     - Loop state without reset locks on another quadrant or stays unknown in
       four-state simulation; the slave's integrator gets no clock in reset.
     - high
     - Loop state resets synchronously; the master-only gate is enabled in
       reset; continuity load on a master change.
     - gate-level simulation; partition ``master_load``; top
       ``master_change``
     - closed: ``master_load``, ``master_change`` pass at eba0a9c; gate-level simulation passes at both levels, synthesized and placed netlists, random and all-ones initial states (``signoff run --only gatesim``: partition 18 of 18 on m1-subc-place, top 16 of 16 on m2-top-place); on the routed netlists in run m4-signoff, partition 20 of 20 and top 22 of 22
   * - R5
     - After reset, enable or a D_k increase the line reads unwritten words.
     - high
     - Fill counter masks ``dl_rvalid`` until D_k + 16 writes.
     - top ``dl_start``
     - closed: ``dl_start`` at eba0a9c
   * - R6
     - A missing marker held three lanes; a realign aligned on the wrong
       marker; a valid gap returned stale words.
     - high
     - Every lane cycle written with its valid bit; deskew rounds with a
       spread limit and re-arm; realign drops the open round.
     - partition ``valid_gap``, ``reset_traffic``; top ``marker_faults``,
       ``reset_traffic``
     - closed: ``valid_gap``, ``reset_traffic``, ``marker_faults`` at eba0a9c
   * - R7
     - Top sinks balanced to the partitions' clock pins gave 250 ps of flat
       skew; one gate drove four SRAM clock pins.
     - high
     - Top sinks balanced to the partitions' flops; a buffered tree below
       each line's gate.
     - own flat timing script on both levels' routed netlists and
       parasitics (``make -C flow flat-timing``)
     - closed: run m2-flat; renewed by run m4-signoff, core_clk flat
       insertion 506.5 ps and skew 59.2 ps at SS (limits 595 and 100)
   * - R8
     - The west arm was wider than S/2; P0's SRAMs had no site.
     - medium
     - Delay-line pins on the partition's east edge; SRAM columns in the
       spine and in c2; S from S = 3h + b + n and S/2 = w + Wp + Sp.
     - floorplan report script; top global route
     - closed: floorplan check clean in m1-top-place and on the routed top;
       top global route with no overflow on any layer in m2-top-route and
       again in m4-signoff
   * - R9
     - A 3% drop at each level adds up; the SRAM Liberty counts 5.4 mW where
       1.5 mW is specified.
     - medium
     - Drop split 1.0% partition, 2.0% top; a power-free copy of the SRAM
       Liberty at run time.
     - ``signoff run`` ir at both levels against the locked shares; own
       flat sum (``make -C flow checks-ir``)
     - closed: run m3-signoff; renewed by run m4-signoff, partition 0.56%
       (bar 1.0%), top 1.65% (bar 2.0%), flat 2.21% on VDD at u_sc2 (bar 3%)
   * - R10
     - The size ceilings looked larger than sign-off allows.
     - none
     - Not a fault: the ceiling is twice the estimate and the size check
       admits 1.5 times it.
     - -
     - closed

Plan review, second round
-------------------------

.. list-table::
   :header-rows: 1
   :widths: 5 35 8 27 15 10

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
     - Status
   * - S1
     - With 8 entries, moving the read pointer by 3 for deskew overwrites or
       underflows at one end of the range whatever the priming level.
     - high
     - The buffer stays centred (primed at a synchronized fill of
       ``EB_DEPTH``/2 - 2); deskew is a core-clock delay behind it, 0 to
       ``EB_DEPTH`` - 2 words until release 1.2 and 0 to ``EB_DEPTH`` - 1
       since row F4.
     - partition ``deskew_range``; top ``skew_ends``
     - closed: ``deskew_range``, ``skew_ends`` at eba0a9c
   * - S2
     - A deskew jump of the read pointer changes several Gray bits at once, so
       the lane side can sample a wrong pointer and re-prime.
     - high
     - The exported pointers only hold or step by one; re-priming holds the
       read pointer instead of jumping it.
     - RTL assertion on every exported pointer; top ``skew_ends``
     - closed: assertion held in every bench run at eba0a9c
   * - S3
     - A new master that loads the broadcast phase drops its own residual and
       can settle a quadrant away.
     - high
     - Continuity load: every partition keeps the phase it was applying; the
       new master's residual passes into the others' residuals.
     - partition ``master_load``; top ``master_change``
     - closed: ``master_load``, ``master_change`` at eba0a9c
   * - S4
     - After a master change the delays are wrong, since the master runs ahead
       of its slaves; rewriting D_k alone jumps the data against the loaded
       phase.
     - high
     - MASTER, D_k, W_k, line enables and gains take effect in one core cycle
       (CMD.APPLY); each partition's load adds -4 f times its delay change;
       the fill counter holds valid low while the lines refill.
     - top ``master_change``
     - closed: ``master_change`` at eba0a9c
   * - S5
     - The top's IR run draws no current for the partitions, whose abstract
       and timing model carry no power.
     - high
     - The top's IR run takes each partition's measured workload power,
       drawn at its M6 supply pins, and its total is checked against the
       flat total.
     - top IR run
     - closed: run m2-top-signoff; renewed by run m4-signoff, which counts
       each partition's workload power (17.16 mW) and each SRAM's 1.5 mW as
       macro power, 80.8 of the run's 92.0 mW; its worst drop lies at
       u_sc2's pins

Findings during design
----------------------

.. list-table::
   :header-rows: 1
   :widths: 5 35 8 27 15 10

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
     - Status
   * - D1
     - A one-cycle ``axi_clk`` pulse is seen by two ``core_clk`` edges, so an
       apply or a clear would act twice.
     - medium
     - Toggle in the ``axi_clk`` domain, edge detect in the ``core_clk``
       domain: one core-cycle pulse.
     - top ``axi``, ``master_change``
     - closed: ``axi``, ``master_change`` at eba0a9c
   * - D2
     - A one-cycle core error pulse can fall between two ``axi_clk`` edges
       and be lost.
     - medium
     - Sticky error bits are kept in the ``core_clk`` domain and read
       through ``axi_clk`` registers.
     - top ``marker_faults``
     - closed: ``marker_faults`` at eba0a9c
   * - D3
     - The load adjustment of -4 f times a lane's own delay step also moves
       every slave by the master's step, which reaches it through
       ``bci_phase``: with all D_k raised by 10 at 10 MHz the slaves were 36
       degrees out (about 9,000 decision errors a lane in the model).
     - high
     - Every partition takes the adjustment of its own step, and the
       broadcast adds the master's adjustment to the words that it selected
       before that adjustment reached them (Broadcast, in the
       specification).
     - top ``dl_start``, ``master_change`` (model: no error on four seeds),
       ``apply_steps``
     - closed: ``dl_start``, ``master_change`` at eba0a9c
   * - D4
     - The hard-decision phase detector has a stable false lock near 28
       degrees. The master and the slaves' residual loops settle there from
       start phases or offsets of 20 to 45 degrees, and LOCK is high there in
       some runs.
     - high
     - The detector takes only the diagonal points of the inner and outer
       rings, and the loop weighs its error sum twice (Rotators, slicers and
       phase detectors, and Loop, in the specification).
     - partition ``false_lock_master``, ``false_lock_slave``; model sweeps
     - closed: run m9-loop
   * - D5
     - At ``EB_DEPTH`` = 8 the buffer runs at F = 3 in a window of 1 to 4,
       one lane cycle of wander each way.
     - medium
     - Accepted: the lane phase is specified to wander within one cycle.
       A deeper buffer raises the partition further above its cell estimate.
     - partition ``lane_phase``; top ``skew_ends``
     - closed: ``lane_phase``, ``skew_ends`` at eba0a9c

Release 1.1 change review
-------------------------

The change plan of release 1.1 (Greenfinch-CPR release 1.1 change) was
reviewed before the patch by one reader who had no part in it, who worked
each timing and collision case through the plan's logic cycle by cycle and
in a simulation of it. The review found no fault in the logic and gave P1 to
P6. The E rows are the findings that shaped the plan.

.. list-table::
   :header-rows: 1
   :widths: 5 35 8 27 15 10

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
     - Status
   * - E1
     - Release 1.0's first ECO tries stopped in an incremental detailed
       route on DRT-1231 at pins of cells that the ECO had not touched
       (``bci_freq[48]_reg/SE``, then ``out2_data[103]_reg/SI``).
     - high
     - The ECO routes the new and changed nets alone with every other net
       held as obstructions of its own shapes, in a session read from DEF,
       and replays their wires into the edited top; a cell that DRT-1231
       names gives its nets to the router for the next of three tries; the
       full reroute is the written fallback.
     - the ECO's route report (``E2_held.txt``) and the goal
       ``nets_rerouted``
     - closed: run m7-eco routed the 288 nets to 0 markers with no DRT-1231
       stop, and sign-off counts 288 nets rerouted against the goal of 300
       (SIGNOFF PASS)
   * - E2
     - LOCK_LOST at [8:5] would straddle byte 0 and byte 1, so no byte
       strobe clears it alone, and bits 5 to 7 would add a mux source to the
       read data bits of least slack (bit 2 at +13.7 ps).
     - medium
     - LOCK_LOST at [11:8], all in byte 1, whose read mux bits have 235 ps
       or more of slack in 1.0.
     - top bench ``error_strobes``; sign-off of ``cpr_top_eco``
     - closed: ``error_lock`` in run m5-function at b266b64
   * - E3
     - A read of ERROR accepted at W+1 or W+2 after a clear that took
       effect at W returned the bits from before the clear, since the
       clear acts in ``core_clk`` and the port reads an ``axi_clk`` copy.
     - high
     - The copy is taken through the mask of the clear that is written or
       pending.
     - top bench ``error_clear_read``; fails on the 1.0 RTL
     - closed: ``error_lock`` in run m5-function at b266b64
   * - E4
     - An ECO has value only on the database that was handed over; one made
       on a rebuilt top that differs from it changes an unknown layout.
     - high
     - ``make eco`` rebuilds the 1.0 database and stops when the routed DEF
       or netlist of either level differs from the release's checksums.
     - ``eco-start``; its failing case ``eco-start-bad`` in CI
     - closed: ``eco-start`` in the ECO runs, ``eco-start-bad`` in CI
   * - E5
     - A reset of one domain alone could leave the lock history set while
       LOCK_LOST is cleared, and flag a loss of a lock from before the reset.
     - low
     - None is needed: ``rst_n`` is the only reset pin and resets every
       domain together; the lock history resets with LOCK_LOST.
     - top bench ``lock_reset``
     - closed: ``error_lock`` in run m5-function at b266b64
   * - P1
     - Chains 20 and 22 grow by 13 and 9 flops, odd counts, so both change
       polarity; a tester program built from 1.0's chain table miscompares
       every bit of them.
     - medium
     - The change plan and the integration guide give each chain's length
       and polarity.
     - scan flush of the changed top
     - closed: scan flush of chains 20 and 22 in run m6-eco
   * - P2
     - With 1.0's chain list the scan flush finds the 22 new flops in no
       chain.
     - medium
     - The edit writes the changed chain list, which the scan flush reads.
     - scan flush of the changed top
     - closed: scan flush of every top chain in run m6-eco
   * - P3
     - The fallback route moves every wire (about 20,000 nets) and misses
       the ``nets_rerouted`` goal.
     - low
     - Written in the plan: a fallback run stands in ``signoff/pending``.
     - goals of ``cpr_top_eco``
     - closed: the held route is the default, and the fallback did not run
       in run m7-eco
   * - P4
     - Sign-off counts only cells with signal pins, so fill removed under
       new cells counts 0, and a ``cells_removed`` goal of 200 would pass the
       loss of 200 logic cells.
     - low
     - ``cells_removed`` goal 0, ``cells_added`` 130; fill is left out of
       both bases.
     - goals of ``cpr_top_eco``
     - closed in the plan
   * - P5
     - Two ERROR rules disagreed on an event sampled at or before the edge
       of a clear: the event rule read it set at W+1, the clear rule cleared
       it.
     - low
     - The event rule holds until a clear acts, and an event sampled at W
       is named among those cleared.
     - top bench ``error_clear_meets``
     - closed: ``error_lock`` in run m5-function at b266b64
   * - P6
     - The specification tied LOCK_LOST to reads of STATUS, which do not
       touch it.
     - low
     - Reworded: any fall of an enabled lane's lock since the bit was last
       cleared.
     - top bench ``lock_between_reads``
     - closed: ``error_lock`` in run m5-function at b266b64


Release 1.2 power review
------------------------

The power plan of release 1.2 (Greenfinch-CPR power recovery) was read by
one reader who had no part in it. The reader worked the gates' enables,
reset, crossings, scan and hold through the RTL and the clock-tree stage of
the plan's partition build, recomputed the estimates from release 1.1's
instance table, and traced every hold buffer of both builds. The review ran
beside the probe runs of the top (m8-probe) and the partition build of the
plan (m8-dev), and ended before the release run. The W rows are the findings
of the job's own plan review; R12-1 to R12-7 are the reader's.

.. list-table::
   :header-rows: 1
   :widths: 5 35 8 27 15 10

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
     - Status
   * - W1
     - Two lists of open items (``tb/pending`` and ``signoff/pending``)
       stop every sign-off run; a pending partition goal leaves the top
       open at ``--release``.
     - high
     - ``tb/pending`` is the one list; ``signoff/pending`` is gone. The
       partition's power goal must pass for the top's release.
     - ``signoff lock``; ``make release``
     - closed: lock PASS at 609b70f
   * - W2
     - A 10% block goal over the SRAMs' fixed 12.0 mW needs a 19% cut of
       the top's own cells if the partition gives only its 10%.
     - medium
     - Each level has its own goal: the partition 15.4 mW, the top's
       figure 83.9 mW. The top's own cut is reported apart.
     - goals of both sign-off runs; the power tables
     - closed: goals met in run m8-release2 (82.67 mW); the top's own cut
       is 6.9%
   * - W3
     - The 55% utilization floor caps cell-area removal at about 237 um2 a
       partition.
     - high
     - The die stays the frozen outline and the floor is judged on the
       routed database; the measures keep the routed partition above 55%.
     - ``checks-util``; the floorplan check
     - closed: 56.5% routed in run m8-release2
   * - W4
     - The partition figure is one master-mode run counted four times, and
       no window is set.
     - medium
     - A slave-mode configuration measures the ``slave_walkoff`` run; both
       figures are given. No window is set for 1.1 or 1.2.
     - ``cpr_subc_slave`` power run in ``make signoff``
     - closed: 15.32 mW in run m8-release2
   * - W5
     - A new top clock gate gets no tree and breaks clock slew or the
       crossing hold.
     - medium
     - No clock gate is added at the top. The partition's new gates are
       built into trees by the partition's tree stage, with no clock net
       list.
     - partition ``clocks`` and ``electrical`` checks
     - closed: SIGNOFF PASS of ``cpr_subc`` in run m8-release2
   * - R12-1
     - The area column and the estimate left out the hold and clock
       buffers that the gates bring back: the plan's partition had 2,150
       hold buffers after its tree against 973 (lane inputs 678 against
       336, scan paths between words 892 against 65), about 0.15 mW.
     - medium
     - The estimate counts 0.15 mW back; area is judged routed. Ordering
       each chain stretch by gate was not tried.
     - the ``hold`` row of the release power table
     - closed: 2,531 hold buffers, 0.43 mW, in run m8-release2
   * - R12-2
     - The estimates took 1.26 uW of clock-pin power per flop (a quiet
       flop's); the words' own figure is 1.14 uW. P1 and P2 were 0.15 mW
       high.
     - medium
     - Estimates recomputed from the words' own figures.
     - the power tables of the release run
     - closed in the plan
   * - R12-3
     - Gating each deskew word was ruled out on a placed utilization
       (53.3%), while the floor is judged routed: that variant read 56.5%
       after its tree.
     - medium
     - A gate for each deskew word, as in P2.
     - ``checks-util`` on the routed partition
     - closed: 56.5% in run m8-release2
   * - R12-4
     - The lane reset on the buffer words' load enable changes no output
       (the read side is in reset with the buffer), kept a gate in front of
       912 flops, and its stated reason was wrong; control mutant 105
       survived on it.
     - low
     - The term is gone; the gate's enable is the write address decode.
     - mutants: 100% and 100% on the partition at e96ff42
     - closed: partition function run at e96ff42
   * - R12-5
     - The levelling window rounds to whole delay buffers (17 ps), so a
       group can sit 38.5 ps before the latest, and release 1.1 drifted at
       least 17 ps between the tree stage and sign-off.
     - medium
     - Sign-off's clock check judges the port registers at every corner;
       the release run records their offsets.
     - ``clocks`` check of ``cpr_top``
     - closed: core_clk port registers within 15.4, 14.7 and 14.6 ps of
       the mean at SS, TT and FF (limit 50) in run m8-release2
   * - R12-6
     - The timing ECO stage's plain ``repair_design`` and
       ``repair_timing`` can put the strong repeaters back.
     - low
     - The release run's power table counts the ``BUFx16f`` repeaters.
     - the release power table of ``cpr_top``
     - closed: one ``BUFx16f`` repeater in run m8-release2
   * - R12-7
     - The plan included a table file that did not exist, named a run
       without a record, and counted 326 buffers as levelling and chains
       (326 is the levelling alone); 11.42 mW of the top includes 0.15 mW
       of the SRAMs' own switching.
     - low
     - Tables from run m8-base, run record of m8, counts and the SRAMs'
       share corrected.
     - this plan
     - closed in the plan


Function repairs after release 1.2
----------------------------------

Three faults of release 1.2's function were mended in the RTL at the head
(Greenfinch-CPR specification, Broadcast, Rotators, slicers and phase
detectors, Loop and Deskew). The F rows are those faults and one found in
the first layout of the mended function. The repairs were then read apart
from their writing, while the layout ran: APPLY spacing, overlapping load
windows, the detector at every input, the loop at its largest sums and the
deskew at depths 8, 10 and 12, worked through the RTL against the model;
R13-1 to R13-3 are that read's findings.

.. list-table::
   :header-rows: 1
   :widths: 8 38 8 26 20 20

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
     - Status
   * - F1
     - An APPLY that changes the walk-offs: stage 2 of ``u_bc`` multiplied
       the old master's last word by the new walk-offs, so every slave,
       the new master among them, stepped by f_m x (W_new - W_old),
       0.19 rad at 2 MHz and 60 symbols.
     - high
     - Stage 1 registers the applied configuration beside its select.
     - top ``apply_steps``
     - closed: ``apply_steps`` fails on 17d4aec's RTL (run m9-apply) and
       passes at the head (run m9-ci)
   * - F2
     - An APPLY that changes the master's delay and keeps a slave's: the
       slave took -4 f_m (s_k - s_m) at its load while the master's own
       adjustment reached it nine cycles later, a step of 4 f_m s_m on
       valid words.
     - high
     - Each load takes its own step, and ``u_bc`` adds the master's
       adjustment to the nine words that leave before it comes back.
     - top ``apply_steps``
     - closed: as F1
   * - F3
     - The master's loop and a slave's residual loop settle 28 degrees off
       the carrier from start phases or offsets of 20 to 45 degrees, with
       LOCK high.
     - high
     - The detector takes only the inner and outer rings; the loop weighs
       the error sum twice.
     - partition ``false_lock_master``, ``false_lock_slave``; run m9-loop
     - closed: both runs fail on 17d4aec's RTL (run m9-bench) and pass at
       the head (run m9-ci)
   * - F4
     - Lanes 6 cycles apart whose write pointers change at the
       synchronizers' sampling instant stamp 7 apart, and every round times
       out.
     - medium
     - The store holds ``EB_DEPTH`` words and the round times out at count
       ``EB_DEPTH`` - 1.
     - gate-level crossing cases
     - closed: the cases fail on release 1.2 (run m9-dsk-cross) and pass
       on release 1.3's layout (run m9-gatesim13)
   * - F5
     - The top's global route took the ``core_clk`` branch to ``u_sc2``
       340 um round the partition where channel n was near its capacity,
       and the pin came 250 ps late (run m9-r13).
     - high
     - Stage 8.0 routes the hand-built clock nets alone, and stage 8.1 lays
       their routes over the full route.
     - ``reports/8_0_clock_route.txt``, the top's clock arrivals
     - closed: release 1.3's layout, with stages 8.0 and 8.1 as above, is
       signed off (run m9-r13h)
   * - R13-1
     - The model's ``u_dsk`` timed out a cycle after the RTL and dropped a
       marker in the next cycle (lane 0 at c and c + 10, lane 1 at c + 8).
     - medium
     - The model times out after the cycle's stamps, as the RTL.
     - ``make vectors`` (no vector changed)
     - closed: model at 2176526
   * - R13-2
     - The power plan and row S1 gave the store as ``EB_DEPTH`` - 1 words.
     - low
     - Both name the release they describe.
     - this document, Greenfinch-CPR power recovery
     - closed
   * - R13-3
     - The lock window (abs(E) at most 64) was kept while E halved for the
       same phase error, so a static error of 4 degrees without noise gives
       lock with a chance of 0.76 (against 0.0004 before).
     - low
     - None yet: halving the window changes the RTL and needs a new
       layout of both levels; release 1.3 carries the window as it is.
     - none
     - open (``tb/pending``, ``lock_window``)

