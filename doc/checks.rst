Greenfinch-CPR measurement checks
=================================

These scripts measure the targets that the sign-off command does not: the
SLVT share of each level, the partition's utilization, the plain top
channels, the Gray pointer crossing's delay and bit-to-bit spread, the scan
chains of both levels, the control outputs after reset, and the static IR
drop of the two levels summed flat. Timing, slack, clocks, each level's own
IR drop against its share and the other sign-off checks are left to
``signoff``; the IR sum reads the results of its runs and checks none of
them.

The targets are those of Greenfinch-CPR (the repository's front page),
section Targets and measured results, and of the Greenfinch-CPR
specification, sections Power and IR drop and Physical targets.

Each script reads the flow's databases or netlists, or the sign-off
command's output folders, prints one line a rule (``PASS``, ``FAIL`` or
``INFO``) and a verdict last, and exits 0 when every rule passes, 1 on a
miss and 2 when it cannot measure (a missing file, a failed tool run, an
unparsed line or an empty result). Each rule is seen to fail on a small
committed bad case. OpenROAD and Verilator runs are pinned to two threads.
No target here builds anything.


Running
-------

.. list-table::
   :header-rows: 1

   * - Command
     - Does
   * - ``make -C flow checks``
     - every check below; reports in ``build/checks/<name>/report.txt``
   * - ``make -C flow checks-slvt``, ``-util``, ``-gray``, ``-channels``,
       ``-scan``, ``-scan-top``, ``-reset``, ``-ir``
     - one check
   * - ``make -C flow checks-bad``
     - every check on its committed bad cases; passes only when each ends
       in the expected miss (exit 1, the named rule failed). It reads no
       database or other build output, and is the target for CI.
   * - ``make -C flow checks-<name>-bad``
     - one check's bad cases

The inputs default to the routed databases (``build/subc/9_final.odb``
with its SPEF, ``build/top/9_final.odb``), the flow's chain lists
(``build/subc/4_scan_chains.tcl``, ``build/top/4_scan_chains.tcl``) and the
full sign-off runs of both levels (``build/subc/so_full``,
``build/top/so_full``). Other inputs are named by make variables:
``CHECKS_SUBC_DB``, ``CHECKS_TOP_DB``, ``CHECKS_SUBC_CHAINS``,
``CHECKS_TOP_CHAINS``, ``CHECKS_SUBC_SPEF`` (with a SPEF the crossing is
timed with propagated clocks), ``CHECKS_SUBC_SIGNOFF``,
``CHECKS_TOP_SIGNOFF``, ``CHECKS_SRAM_LIB`` and ``CHECKS_DIR`` (the report
folder). Every script also runs on its own, with ``--help`` for its
arguments.


SLVT share
----------

``scripts/measure/slvt_share.py [INPUT ...]``, a database (``.odb``) or a
netlist (``.v``) for each level; default both placed databases.

Counted: every instance of a kit standard cell (master named
``*_ASAP7_75t_L``, ``_R`` or ``_SL``), flops, clock gates, buffers,
inverters and ties included. Set aside: taps (``TAPCELL*``), fill
(``FILLER*``) and decap (``DECAP*``). Not counted: hard macros (the
partitions and the SRAMs at the top), which are no cells of that level. The
share is the SLVT cells (suffix ``_SL``) over the counted cells.

Limit: at most 28% at each level, the partition and the top's own cells
each.

Bad case: ``tests/cases/slvt_share/slvt_heavy.v``, ten cells of which three
are SLVT (30%), and a tap that is not counted.


Partition utilization
---------------------

``scripts/measure/utilization.py [DATABASE]``, an ``.odb`` or a ``.def`` of
``cpr_subc``; default the placed database.

Area basis: the placed standard cells, taps included, over the core area
(the rows' bounding box). Fill and decap (LEF class ``CORE SPACER``) stand
aside, so that a filled database reads as before fill. Every cell must be
placed.

Limit: 58%, held within 3 points (55% to 61%). The band is the one that the
top's floorplan check holds the same figure to (Greenfinch-CPR top
floorplan, section Check); that check counts every instance of the
partition, fill included.

Bad case: ``tests/cases/utilization/packed.def``, two rows of 40 sites
holding cells and taps at 68.8% of the core.


Plain top channels
------------------

Not a script of its own: ``scripts/floorplan_report.py`` already measures
every plain channel of the top's floorplan against 12 um (Greenfinch-CPR top
floorplan, section Check). ``make -C flow checks-channels`` runs it on the
given databases without the flow's prerequisites, so that nothing is
rebuilt; ``make -C flow top-fp-check`` is the flow's own target.
``checks-channels-bad`` runs it on ``tests/cases/floorplan/bad_channel.json``
(channel n 14.008 um), which it must fail on channel n. The script exits 1
both on a miss and when it cannot judge a rule; it has no exit 2.


Gray pointer crossing
---------------------

``scripts/measure/gray_crossing.py [DESIGN] [--spef FILE] [--clocks
ideal|propagated]``, the partition's ``.odb`` (default the placed
database), ``.def`` or netlist.

For each bit of the write pointer's Gray register in the lane domain
(``u_eb.write_gray_q*``) and its first synchronizer stage
(``u_eb.u_write_sync.meta_q*``, paired by bit index), OpenROAD times the
path at SS in mode func, with the SDC's derates:

* data-path delay: the data arrival at the stage's D from the launching
  clock pin, as ``set_max_delay -ignore_clock_latency`` counts it;
* arrival: the launch clock arrival at the pin plus that delay;
* spread: the largest arrival less the smallest;
* spread against the capture clocks: the same over each arrival less the
  rising-edge clock arrival at its capture flop, so that the capture
  clocks' skew counts too.

Before routing the parasitics come from placement and the clocks are ideal,
so the clock arrivals are equal; with a SPEF (or ``--clocks propagated``
after the clock tree) the clocks are propagated and their differences
count. A bit with no capture flop or no path, or a path without the SDC's
max-delay exception, cannot be measured and fails. The four partitions are
copies of one block, so one measurement covers every lane crossing. The
800 ps bound is also the SDC's exception, which sign-off times.

Limits: data-path delay at most 800 ps, each spread at most 250 ps.

Bad cases, all with ``tests/cases/gray_crossing/skewed_pointer.sdc``, a
four-bit pointer and its first stage each:

* ``skewed_pointer.v``: bit 2 behind 12 buffers; both spreads (333.7 ps)
  fail, the delay (398.9 ps) passes.
* ``slow_pointer.v``: every bit behind 30 buffers; the delay (900.0 ps)
  fails, the spreads (0.0 ps) pass.
* ``skewed_capture.v``, with propagated clocks: bit 2's stage clocked
  through 12 buffers; the spread against the capture clocks (285.8 ps)
  fails, the rest passes.

``gen_pointer_cases.py`` in the same folder writes the last two.


Scan flush
----------

``scripts/measure/scan_flush.py [--level subc|top]``, with
``--subc-db``/``--subc-netlist``, ``--subc-chains``,
``--top-db``/``--top-netlist`` and ``--top-chains``; defaults as above.

The script writes each level's netlist from its database (``write_verilog``
in a scratch OpenROAD session; taps, fill and decap left out), writes cell
models from the kit's SS Liberty with Yosys's ``read_liberty`` (every
flavour), and builds the bench in Verilator. The clock gate, which
``read_liberty`` leaves out, is ``tb/scan/ICGx1_ASAP7_75t_R.sv``: a latch
open while the clock is low, and an AND. The SRAM is its RTL model. The
kit's own Verilog models are not used: in Verilator their flops pass a bit
through a whole chain in one clock edge.

* Level ``subc``: ``tb/scan/cpr_subc_scan_tb.sv`` on the partition's
  netlist, chains 0 to 4 from the partition flow's chain list; chain 0
  shifts on ``lane_clk``, 1 to 4 on ``core_clk``.
* Level ``top``: ``tb/scan/cpr_top_scan_tb.sv`` on the top's netlist with
  the partition's netlist inside each ``u_sc<p>``. Chain 5p + c is the
  partition's chain c, from the top's ``scan_in[5p + c]`` to its
  ``scan_out[5p + c]``, and shifts on ``lane_clk<p>`` (c = 0) or
  ``core_clk``; chains 20 and 21 (``core_clk``) and 22 (``axi_clk``) come
  from the top flow's chain list. A partition chain that does not reach its
  top ports fails.

From each chain list the script takes each chain's length and polarity: the
kit's scan flops have only QN, so every flop inverts and a chain of odd
length inverts. Rules, at each level read:

* every scan flop of the netlist sits in a chain;
* the only storage cells (flops and latches) that are not scan flops are
  the ``meta_q`` and ``sync_q`` flops of the level's reset synchronizers
  (the instances of ``cpr_reset_sync`` in its RTL); each is listed;
* every chain returns its pattern.

The bench runs in shift mode (``scan_en`` and ``test_mode`` high, ``rst_n``
inactive, functional inputs low, every clock at 100 MHz with aligned edges)
from a random start state. Each chain takes 192 pattern bits (64 of
``0011`` repeated, a walking one in 64 zeros, a walking zero in 64 ones),
then fill that pushes them out, and its ``scan_out`` must repeat every
pattern bit exactly its length in cycles later, inverted where the chain
inverts.

Bad cases, on the committed netlists ``tests/cases/scan_flush/small_subc.v``
(``cpr_subc``'s ports, five chains of 2 to 4 scan flops, its two reset
synchronizers) and ``small_top.v`` (``cpr_top``'s ports, the four
partitions as ``small_subc.v``, chains 20 to 22, its two reset
synchronizers), with their chain lists, all written by
``gen_small_netlists.py`` in the same folder. Both pass as written (a
control run in ``checks-scan-bad``); sed makes each fault:

* ``cut_link.sed`` ties the scan input of ``u_deskew.out_valid_reg`` low;
  chain 3 fails. The same script cuts the same link in the partition's own
  written netlist.
* ``plain_flop.sed`` adds a plain flop ``u_loop.stray_q_reg``; the
  non-scan rule fails.
* ``swap_outputs.sed`` connects ``u_sc1``'s chains 2 and 3 to each other's
  top port; chains 7 and 8 of the top fail.


Control outputs after reset
---------------------------

``scripts/measure/reset_x.py [--level subc|top|both] [--rtl-root DIR]``,
the RTL of each level from its design file, in Icarus Verilog
(``iverilog -g2012``), four-state. The clock gate is the kit's Verilog
model, read in place.

``tb/reset/cpr_subc_reset_tb.sv`` and ``tb/reset/cpr_top_reset_tb.sv`` hold
``rst_n`` low for 20 core cycles with every clock running and every input
known, release it, and send lane traffic (the partition's bench returns
``dl_wdata`` on ``dl_rdata``; the top's also writes GAIN and reads ID, GAIN,
STATUS, ERROR and DSK_DELAY over AXI4-Lite). At every core cycle from the
release to the end (400 and 600 cycles) no control output may be X or Z:

* partition: ``out_valid``, ``dl_wvalid``, ``dsk_mark``, ``sts_eb_err``,
  ``sts_eb_run``, ``sts_lock``, ``scan_out``;
* top: ``out<k>_valid``, ``s_axi_awready``, ``s_axi_wready``,
  ``s_axi_bvalid``, ``s_axi_arready``, ``s_axi_rvalid``, ``s_axi_bresp``,
  ``s_axi_rresp`` at every cycle, ``s_axi_rdata`` while ``s_axi_rvalid`` is
  high, and ``scan_out``.

Each run must also reach traffic (the partition's buffer in RUN and
``out_valid`` high; at the top every ``out<k>_valid`` high and all five
reads answered OKAY), so that an idle block does not pass.

Bad case: ``tests/cases/reset_x/eb_state_no_reset.patch``, applied with
``patch -p1`` to a copy of the RTL under ``build/checks/reset_x_bad``,
removes the reset of the elastic buffer's read-side state register; five
partition outputs, ``sts_eb_run`` among them, are then unknown.

Icarus reads no array parameter, so the generator of ``cpr_trig_pkg``
(``model/gen_trig_pkg.py``) writes each table as one flat parameter with a
lookup function, a form that Verilator and Yosys's ``read_slang`` read too.
Its 1,024 entries equal those of the earlier array form bit for bit (a
Verilator comparison of both packages), and the generator rewrites the
committed file unchanged.


IR drop summed flat
-------------------

``scripts/measure/ir_flat.py [--subc DIR] [--top DIR] [--sram-lib FILE]``,
the sign-off command's output folders of each level's run with its ir check
(``report.json`` and, of the top, ``ir/VDD.voltage.csv`` and
``ir/VSS.voltage.csv``), and the SRAM's run-time Liberty copy
(``build/top/views/fakeregfile_64x64.lib``).

The specification shares the 3% limit of each rail between the levels
(Greenfinch-CPR specification, section Power and IR drop). The locked
limits set each level's ``ir_drop_pct`` to its share, 1.0 for ``cpr_subc``
and 2.0 for ``cpr_top``, so the sign-off command judges each level's share
in its own ir check. What no level's run sees is the sum, which this script
checks against 3%. For each rail (VDD, VSS) it reads:

* the partition's worst drop, item ``drop/<rail>`` of its ir check (from
  its M6 supply pins, at its own workload's power); budget 1.0%;
* the top's worst drop, the same item of the top's run; budget 2.0%;
* the top's drop at each partition's pins: the worst node of instance
  ``u_sc<p>`` in the top's voltage file, against the typical supply (the
  kit's ``nom_voltage``, 0.7 V) for VDD and 0 V for VSS.

Flat drop: the worst of the top's own drop and, for each ``u_sc<p>``, the
top's drop at its pins plus the partition's worst drop; at most 3.0% of the
supply. The partition's worst is added at the pins of each copy, not to the
top's worst anywhere; the sum of the two worst figures, an upper bound, is
printed beside it and not judged. With both budgets met the flat drop meets
3% too; the flat rule judges the specification's own limit where a budget
is missed.

The SRAMs count at the specification's 1.5 mW each through the copy of
their Liberty without power data: the copy must hold the cell
``fakeregfile_64x64`` alone, with no ``internal_power``, ``leakage_power``,
``dynamic_current`` or ``leakage_current`` group, no
``cell_leakage_power`` and a zero ``default_cell_leakage_power``; and where
the top's run lists the copy among its inputs, its SHA-256 must be the one
that the run read.

A level whose ir check did not run, ran with an error, or lacks an item; a
voltage file without a node at a partition's pins (the top's run then drew
no current there); or drop items whose mV and % do not give the typical
supply: each cannot be measured, and the script exits 2.

Bad cases, in ``tests/cases/ir_flat``: sign-off results of both levels in
the form that the command writes (``subc/report.json``,
``top/report.json``, ``top/ir/*.voltage.csv``, written by ``gen_case.py``
in the same folder) and a cut-down SRAM Liberty copy:

* as committed, the partition's VDD drop is 0.8% and the top's 2.4% at
  ``u_sc2``'s pins (2.5% at its worst); the flat VDD drop (3.2%) and the
  top's budget fail;
* ``power_group.sed`` puts an ``internal_power`` group back into the
  Liberty copy; the power-data rule fails.


CI
--

``make -C flow checks-bad`` is the CI target: it runs every bad case above,
with the two scan control runs, from committed files alone. In a copy of
the repository without ``build/`` it passed in 40 s and, with the machine
loaded by other runs, in 59 s (2026-12-22, two threads).


Results
-------

Routed design
~~~~~~~~~~~~~

Run m2-checks: ``make -k -C flow checks-slvt checks-util checks-gray
checks-channels checks-scan checks-scan-top checks-reset checks-ir`` on the
routed databases of runs m2-subc-route and m2-top-route and the sign-off runs
m2-subc-signoff and m2-top-signoff. Every check passes.

.. list-table::
   :header-rows: 1

   * - Check
     - Figure (run m2-checks)
     - Limit
   * - SLVT share
     - partition 18.4%, top 15.9%
     - at most 28%
   * - partition utilization
     - 57.8%
     - 58% within 3 points
   * - plain top channels
     - widest 10.032 um (c1)
     - at most 12 um
   * - Gray pointer crossing
     - delay 121.9 ps, spread 30.6 ps
     - 800 ps, 250 ps
   * - scan flush
     - every chain of both levels returns its pattern; only the reset
       synchronizers' flops are not scanned
     - -
   * - four-state reset
     - no control output unknown at either level (the top's AXI responses
       reset since commit d479488)
     - -
   * - IR drop summed flat
     - VDD 2.144%, VSS 2.112% (u_sc2: top 1.639% + partition 0.505%)
     - at most 3%; shares 1.0% and 2.0%

The sections below are earlier runs, kept for the misses they showed.

Placed databases
~~~~~~~~~~~~~~~~

Run: ``make -k -C flow checks`` (154 s) on the databases of runs
m2-subc-place and m2-top-place (``build/subc/5_2_place.odb`` with
``build/subc/4_scan_chains.tcl``, ``build/top/5_place.odb`` with
``build/top/4_scan_chains.tcl``); reports in
``build/checks/<name>/report.txt``. Placement estimates.

.. list-table::
   :header-rows: 1

   * - Check
     - Figure
     - Limit
     - Verdict
   * - SLVT share, ``cpr_subc``
     - 18.9% (6,014 of 31,852 cells)
     - at most 28%
     - pass
   * - SLVT share, ``cpr_top``
     - 19.9% (2,857 of 14,323 cells)
     - at most 28%
     - pass
   * - partition utilization
     - 56.7% (4,336.0 of 7,645.8 um2)
     - 58% within 3 points
     - pass
   * - plain top channels
     - widest 10.032 um (c1); n 10.008, w 5.040, e 5.016 um
     - at most 12 um
     - pass
   * - Gray pointer, longest data-path delay
     - 124.5 ps (bit 1), ideal clocks
     - at most 800 ps
     - pass
   * - Gray pointer, spreads
     - 47.7 ps, 47.7 ps against the capture clocks
     - at most 250 ps
     - pass
   * - scan flush, ``cpr_subc``
     - 5 chains: 1,036, 628, 629, 628, 629 flops; 3,550 of 3,550 scan
       flops chained; 0 mismatches
     - every pattern bit returned
     - pass
   * - scan flush, ``cpr_top``
     - 23 chains from the top's ports: 20 through the partitions, 1,091,
       1,091 and 162 flops in 20 to 22; 2,344 of 2,344 top scan flops
       chained; 0 mismatches
     - every pattern bit returned
     - pass
   * - non-scan flops
     - 4 in each level, all reset synchronizer flops:
       ``u_lane_reset`` and ``u_core_reset`` (partition),
       ``u_core_reset_sync`` and ``u_axi_reset_sync`` (top), ``meta_q``
       and ``sync_q`` each, ``DFFASRHQNx1``
     - reset synchronizers only
     - pass
   * - reset, ``cpr_subc``
     - no control output unknown
     - none unknown
     - pass
   * - reset, ``cpr_top``
     - ``s_axi_bresp`` unknown until the first write response (24 core
       cycles), ``s_axi_rresp`` until the first read response (18)
     - none unknown
     - fail
   * - IR drop summed flat
     - not measured: no sign-off run of either level in ``build/signoff``
     - at most 3% a rail
     - cannot measure (exit 2)

Routed partition
~~~~~~~~~~~~~~~~

Run: ``make -k -C flow checks-slvt checks-util checks-gray checks-scan
checks-scan-top checks-ir`` (148 s) with
``CHECKS_SUBC_DB=build/subc/9_final.odb``,
``CHECKS_SUBC_SPEF=build/subc/9_final.spef`` and
``CHECKS_DIR=build/checks_routed``: the partition flow's routed database of
2026-12-22 15:06, not yet in the run table, with the top of m2-top-place;
the IR sum on ``signoff run signoff/cpr_subc.toml --only ir -j 2 --out
build/...`` (180 s, on that routed database) and the same for ``cpr_top``,
into scratch folders that are not kept. The figures of the finished design
are those of run m2-checks in the run table.

.. list-table::
   :header-rows: 1

   * - Check
     - Figure
     - Limit
     - Verdict
   * - SLVT share, ``cpr_subc``
     - 18.4% (6,014 of 32,690 cells; fill and decap aside)
     - at most 28%
     - pass
   * - partition utilization
     - 57.8%
     - 58% within 3 points
     - pass
   * - Gray pointer, longest data-path delay
     - 121.9 ps (bit 1), SPEF, propagated clocks
     - at most 800 ps
     - pass
   * - Gray pointer, spread
     - 30.6 ps; 27.0 ps against the capture clocks
     - at most 250 ps
     - pass
   * - scan flush, ``cpr_subc`` and ``cpr_top`` with it inside
     - as placed: every chain returns its pattern, 4 non-scan flops a level
     - every pattern bit returned
     - pass
   * - IR drop, partition (sign-off's ir, its own workload)
     - VDD 0.505% (3.53 mV), VSS 0.534% (3.74 mV)
     - 1.0% budget
     - within the budget
   * - IR drop summed flat
     - not measured: the top's ir did not run (no routed top database,
       ``build/top/final.odb``)
     - at most 3% a rail
     - cannot measure (exit 2)

Open items
----------

* The IR sum's failing case is written in the form of the partition's
  real run (items ``drop/VDD`` and ``drop/VSS``, voltage files with the
  columns Instance, Terminal, Layer, X location, Y location, Voltage). On
  real data it has read the sign-off runs of milestone 2 (run m2-checks),
  where it found the top's nodes at every partition's pins.
* Scan shift is tested with ``rst_n`` inactive only, and capture is not
  tested.
* The reset benches drive known inputs throughout; an unknown input after
  reset is outside the check.
