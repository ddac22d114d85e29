Milestone 3 closure
===================

Milestone 3 makes one ``make signoff`` from an empty build reach SIGNOFF
PASS at both levels under the renewed locked limits (IR shares of 1.0% for
the partition and 2.0% for the top, die area goals of the frozen outline),
with flat timing and every own script passing. This record lists each run
that decided something, failed ones too, in the order they ran. Figures and
pictures of the final run are under ``runs/m3``; the run table
(``runs/runs.csv``) gives each run's command and commit.

Runs
----

.. list-table::
   :header-rows: 1
   :widths: 14 10 76

   * - Run
     - Commit
     - Outcome
   * - m3-stamps
     - 463cfc3
     - Stage stamps, shown on partition synthesis (below).
   * - m3-r1
     - 463cfc3, then e5f82f3 to 936f944
     - ``make signoff`` from an empty build. The partition went to GDS and
       its views in 23 minutes. The top stopped in stage 7 on DPL-0036: a
       long-wire buffer that ``repair_design`` put over ``u_sc2`` lay
       beyond the detailed placer's reach. On the same build, the top again
       from stage 7 with cells moved off the macros before each
       legalization; recording and releasing in one run was refused
       (SIGNOFF ERROR), so they became runs of their own. Then: partition
       SIGNOFF PASS; top SIGNOFF FAIL on electrical alone (14 pins over the
       320 ps slew limit at FF, on one 56-load net); flat timing and every
       own script pass; the ECO stage's final slack equal to sign-off's.
   * - m3-r2
     - 936f944
     - ``make signoff`` from an empty build, stopped after the partition to
       take the ECO and view fixes. Its partition equals m3-r1's byte for
       byte (synthesized netlist, placed and final DEF, final netlist):
       with the thread counts pinned, the flow repeats exactly.
   * - m3-eco
     - a707aa5, 7d72c1d
     - The reworked ECO stage on m3-r1's routed top, in a scratch folder.
       Repairing slew in the ECO cleared the 19 pins over their limit but
       cost ``u_bc.s2_step_q[16]`` 20 ps (setup -13.7 ps at SS), which
       only the next extraction showed; a second round in the same session
       stopped with RSZ-0074 in the incremental global route. With a
       session a round, round 2 resized three cells and the measuring
       session read setup +14.4 ps, hold +9.3 ps and no pin over its limit.
   * - m3-top-function
     - 34866b7
     - ``signoff run signoff/cpr_top.toml --only
       design,bench,coverage,mutants``: the new top scenarios (test plan).
   * - m3-handoff-dev
     - a707aa5
     - The hand-off views and their checks on the milestone 2 build; the
       arc check found the partition views' doubled output load.
   * - m3-signoff
     - 7d72c1d
     - ``make signoff`` from an empty build: the run of record (Results).
   * - m3-release
     - 332e73b
     - ``make release`` on the m3-signoff build, once its recorded figures
       were committed: SIGNOFF PASS at the release bars at both levels, the
       record compared (partition 27 checks, top 29 checks passed).
   * - m3-handoff
     - 7d72c1d
     - ``make handoff`` on the m3-signoff build: the views are built, the
       route test of the abstract passes and both bad cases fail as they
       must; the arc check misses once (``scan_out[0]``, Greenfinch-CPR
       hand-off views).

Stage stamps
------------

A stage runs again when the content of its inputs or scripts changes, or a
make variable that changes its result, and not for a date. Run m3-stamps
shows both on partition synthesis (``make -C flow subc-synth`` into a build
folder of its own; ``runs/m3/stamps.txt``):

.. list-table::
   :header-rows: 1

   * - Step
     - Stage 1
   * - first run
     - runs (42 s)
   * - every RTL file and the script touched, content unchanged
     - does not run
   * - ``SUBC_EB_DEPTH=10``
     - runs (43 s)
   * - back to the default depth
     - runs (44 s)

The top's stamps had written their variables' names without the values, so
a changed value started nothing; they now hash the values as the others do.

Hold margins
------------

The milestone 2 design met flat hold at FF by 1.2 ps. Its worst 20 flat
hold endpoints of ``core_clk`` (``runs/m3/flat_hold_m2.txt``) were all but
two partition inputs of ``u_sc1``: the delay line's read data and the
broadcast into the rotators and the loop. On the worst, the top's
launching flop was clocked at 262 ps and the partition's capturing flop at
324 ps: the top's flops near ``u_sc1`` run ahead of the partition's mean,
by more than their clock-to-output. The partition had budgeted 25 ps
outside for every core input, the clock-to-output of the fastest top flop,
and so left those paths 25 ps short of the hold it believed it had.

The partition's input minimum is now 0 ps (tighter; the locked bar is at
most 25 ps), and its own hold repair pads those inputs. The two top paths
among the twenty were scan paths of the delay line's registers, which the
top's hold margin of 15 ps at the tree and global route (from 10) and 8 ps
in the ECO (from 5) now cover. No constraint was loosened and no exception
added.

Clock net names
---------------

The top's clock-tree stage gave its level-shifting buffers and their output
nets one name each (``clock_level``, ``sram_clock_*``). A SPEF reader takes
such a net's node for a pin of the instance and drops it: the ECO stage's
log held 1,001 STA-1652 warnings, and repair saw 274 clock nets without
wire. The nets are now named apart where they are made. In m3-r1 the ECO
log holds no STA-1652, and the ECO stage's final slack (setup 14.3 ps at SS,
hold 9.2 ps at FF) equals sign-off's.

Violations by class
-------------------

.. list-table::
   :header-rows: 1
   :widths: 14 40 46

   * - Class
     - Seen
     - Fixed at
   * - placement
     - m3-r1: DPL-0036 in the top's stage 7; a long-wire buffer over
       ``u_sc2``
     - top stages 7, 8.1 and 8.3 move cells off the macros before each
       legalization (322 hold buffers and 10 repair buffers in m3-r1)
   * - slew
     - m3-r1: 14 pins of one 56-load net at 331 ps against 320 ps, at FF
       only, after routing
     - ``repair_design`` at the tree and global route with a 10% slew and
       capacitance margin; the ECO stage repairs slew on extracted
       parasitics and repeats its round while anything fails (m3-eco: one
       round cleared the slew but cost a ``core_clk`` path 20 ps that only
       the next extraction showed)
   * - hold
     - milestone 2: +1.2 ps flat at FF
     - partition input minimum 0 ps; top hold margins 15 and 8 ps
   * - views
     - m3-handoff-dev: every partition output 13 ps late in its views at
       SS (the SDC's 5 fF load counted twice)
     - the views' session drops the SDC's output load before it writes the
       model
   * - record
     - m3-r1: ``--record`` with ``--release`` refused
     - ``make signoff`` records; ``make release`` judges the same build
   * - setup, capacitance, fanout, DRC, antenna, IR, port budgets
     - none in m3-r1
     - 

Results
-------

Run m3-signoff is ``make signoff`` from an empty build at 7d72c1d, on a
clean clone: 100 minutes in all (partition flow 27, top flow 34, partition
sign-off 5, top sign-off 15, flat timing 13, own checks 3). Its summary
ends MAKE SIGNOFF PASS (``runs/m3/summary.txt``).

.. list-table:: Run m3-signoff
   :header-rows: 1

   * - Figure
     - cpr_subc
     - cpr_top
     - flat
   * - verdict
     - SIGNOFF PASS, 34 checks
     - SIGNOFF PASS, 34 checks
     - FLAT TIMING PASS
   * - setup, SS, func / shift
     - +83.1 / +501.9 ps
     - +13.7 / +225.5 ps
     - +13.7 ps
   * - hold, FF, func / shift
     - +6.6 / +6.6 ps
     - +8.9 / +8.9 ps
     - +7.9 ps
   * - core_clk insertion, skew
     - 179.9 ps, 21.0 ps
     - 450.3 ps, 35.2 ps
     - 495.1 ps, 48.7 ps at SS
   * - static IR drop
     - 0.52%
     - 1.65%
     - 2.17% (VDD, ``u_sc2``)
   * - DRC, router markers
     - 0, 0
     - 0, 0
     - 
   * - power (workload, TT)
     - 17.18 mW
     - 91.9 mW
     - 

The top's ECO took two sessions: the first read setup -19.4 ps at SS on a
lane path and 12 pins over their slew limit, and repaired them; the second
found nothing failing. Its last figures (setup +13.7 ps, hold +8.9 ps) equal
sign-off's, and no round's log holds STA-1652. Global route ended with no
overflow at either level.

.. list-table:: Pictures and excerpts (``runs/m3``, written by ``scripts/run_excerpts.py``)
   :header-rows: 1

   * - File
     - Shows
   * - ``cpr_subc_{place,clock,routing}.png``, ``cpr_top_{place,clock,routing}.png``
     - each level's cells, clock trees, and routing with its use
   * - ``cpr_subc_worst_paths.txt``, ``cpr_top_worst_paths.txt``
     - the worst setup path at SS and hold path at FF of each level, from
       sign-off
   * - ``flat_timing.txt``, ``flat_hold_FF.txt``
     - flat slack, clock insertion and skew by clock; the worst 20 flat hold
       endpoints of each clock at FF
   * - ``congestion.txt``
     - each level's last global-route congestion table
   * - ``cpr_top_eco.txt``
     - the ECO rounds
   * - ``utilization.txt``, ``cpr_subc_signoff.txt``, ``cpr_top_signoff.txt``,
       ``summary.txt``
     - utilization and SLVT share; each check's verdict; the summary table

.. image:: m3/cpr_top_routing.png
   :width: 100%

The flat hold figure moved from +1.2 ps (milestone 2) to +7.9 ps. The
worst flat hold endpoints are now scan inputs inside the partitions, which
the partition's own 10 ps repair margin sets; the partitions' core inputs
from the top's flops no longer appear among them.
