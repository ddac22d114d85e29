Milestone 4 release
===================

Milestone 4 hands the block over: the gate-level deskew simulation on the
routed netlists, the hand-off views from the signed-off database, and
release 1.0 on the commit of a clean ``make signoff``. This record lists
each run that decided something, failed ones too, in the order they ran.
Figures and pictures of the run of record are under ``runs/m4``; the run
table (``runs/runs.csv``) gives each run's command and commit.

Runs
----

.. list-table::
   :header-rows: 1
   :widths: 14 12 74

   * - Run
     - Commit
     - Outcome
   * - m4-gatesim
     - 06f2718
     - ``make -C flow gatesim-deskew`` on the netlists of run m3-signoff:
       25 of 26 runs pass; ``ends_sweep`` misses at SS.
   * - m4-gatesim-probe
     - 06f2718
     - A probe beside the bench finds lane 2's elastic buffer held in
       PRIME to cycle 151 (Greenfinch-CPR gate-level deskew simulation,
       Results). The buffer's priming rule changes at 985111a, with the
       priming bench that fails the old rule.
   * - m4-try1
     - 985111a, ECO stage from ce8d63a to 8809f66
     - ``make signoff`` from an empty build on the new RTL. The partition
       passes (setup +104.0 ps, hold +7.5 ps). The top's routed
       extraction reads setup -23.5 ps at SS on ``core_clk``; in the ECO
       stage the incremental detailed route stopped on DRT-1231 at
       ``bci_freq[48]_reg/SE``, an untouched flop, and with that flop's
       wires gone it left 21 markers on M3 at the west edge, shorts
       between ``scan_in[20]``, rerouted round a hold buffer, and an
       unchanged net. Neither new guides for the marked nets nor further
       passes cleared them.
   * - m4-try2
     - 7fe7a71
     - ``make signoff`` from an empty build with the port nets held as
       routed. The incremental detailed route stopped on DRT-1231 at
       ``bci_freq[48]_reg/SE``, then, with that flop's wires gone, at
       ``out2_data[103]_reg/SI`` in the next pass, with more violations
       (252) after the first iteration of the third pass than of the
       second (72); stopped there.
   * - m4-try3
     - ad96820, ECO stage at 1972efd
     - The ECO stage routes every signal net afresh in the incremental
       global route's guides, with the fill placed first, as stage 8.2
       does. On a build of ad96820 (comments only apart from the ECO
       script), round 1 resized 12 cells (11 by Vt alone) and added 2 hold
       buffers, and routed 20,089 nets to 0 markers in 35 minutes; round 2
       found nothing failing (setup +15.4 ps at SS, hold +9.9 ps at FF,
       as sign-off then read them). The rest of ``make signoff`` ran on:
       SIGNOFF PASS at both levels, flat timing and every own script pass,
       MAKE SIGNOFF PASS. Not a clean checkout: stages up to 8.2 were
       built at ad96820.
   * - m4-signoff
     - 1972efd
     - ``make signoff`` in a clean clone from an empty build: the run of
       record (Results).
   * - m4-gatesim2
     - 1972efd
     - ``make -C flow gatesim-deskew gatesim-deskew-bad`` on the
       m4-signoff build: 26 of 26 runs pass, ``ends_sweep`` at SS among
       them, and ``bad_minus4`` fails as it must.
   * - m4-handoff
     - 1972efd
     - ``make handoff`` on the m4-signoff build: every checked arc within
       1.6 ps of flat timing, the route test of the abstract passes, and
       both bad cases fail.
   * - m4-release
     - 1e4c368 (flow inputs as 1972efd)
     - ``make release`` on the m4-signoff build in the project tree, its
       figures committed: SIGNOFF PASS at the release bars at both levels,
       the locked limits and the record compared (partition 28 checks, top
       30 checks passed).

ECO routing
-----------

Stage 8.3 repairs the routed top on extracted parasitics. Until 1972efd it
routed only the changed nets again, in an incremental detailed route that
keeps every other wire. In runs m4-try1 and m4-try2 that route stopped on

.. code-block:: text

   [ERROR DRT-1231] Pin bci_freq\[48\]_reg/SE does not have access point

at a flop that the repair had not touched. The router raises it when a
worker finds none of a pin's access points inside its box while the pin's
net comes with its old wires. Destroying that flop's wires and routing again
moved the fault: to 21 markers on the west edge in m4-try1, and to

.. code-block:: text

   [ERROR DRT-1231] Pin out2_data\[103\]_reg/SI does not have access point

in m4-try2, with more violations in each pass (72 after the first
iteration of the second pass, 252 of the third). Stage 8.2 routes the same
database from no wires without either fault, so the ECO stage now does the
same: fill first, every signal wire destroyed, every net routed in the
guides of the incremental global route. It costs 35 minutes a round, and
one round served in both runs that used it.

.. list-table:: Top ECO, round 1 (ps; sign-off's figure after it)
   :header-rows: 1

   * - Run
     - Setup SS before
     - Hold FF before
     - Repair
     - Markers
     - Setup / hold at sign-off
   * - m4-try3
     - -23.5 (``core_clk``)
     - 7.3
     - 12 cells resized (11 by Vt), 2 hold buffers
     - 0
     - +15.4 / +9.9
   * - m4-signoff
     - -9.2 (``core_clk``)
     - 7.4
     - 9 cells resized (7 by Vt), 1 hold buffer
     - 0
     - +13.7 / +10.3

The two runs start from different routed tops: the stage 8.1 global route
of the same clock-tree database gave different via counts in m4-try2 and
m4-try3 (GRT-0197: 100,310 and 100,298 pin vias), and everything after it
differs. m4-signoff followed m4-try2's route. The partition repeats byte
for byte. The cause in the top is not found; it stays open.

Results
-------

Run m4-signoff ends in MAKE SIGNOFF PASS (``runs/m4/summary.txt``): SIGNOFF
PASS at both levels, flat timing and every own script passing, every margin
aim met. Pictures, worst paths, congestion, clock trees, flat timing, the
ECO report and utilization are under ``runs/m4``.

.. list-table:: Run m4-signoff (ps)
   :header-rows: 1

   * - Figure
     - Partition
     - Top
     - Flat
   * - setup, SS, func
     - +104.0
     - +13.7
     - +13.7 (``s_axi_rdata[2]_reg``)
   * - hold, FF, func
     - +7.5
     - +10.3
     - +7.7 (``u_sc0`` rotator scan input)
   * - setup, SS, shift
     - +495.4
     - +210.5
     -
   * - clock insertion / skew, SS
     -
     -
     - 525.0 (``axi_clk``) / 59.2 (``core_clk``)

Wall time, 8 threads, with other runs on the machine: partition 53
minutes, top 98 minutes (37 of them the ECO round), sign-off 14 and 31
minutes, flat timing 25, own scripts 5.
