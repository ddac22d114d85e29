Greenfinch-CPR flat timing
==========================

``signoff`` times each level on its own: the top on the partition's Liberty
view, the partition alone. It does not judge flat timing, nor whether the
levels' budgets match, and the top's clock figures count only its own
registers (``signoff help levels``). The clock tree's insertion and skew
across the hierarchy, and slack on paths that cross a partition's edge with
the real wires on both sides, are therefore this project's own check. It
covers the design review's row R7 (Greenfinch-CPR design review, Plan review,
first round): the top's sinks are balanced to the partitions' flops, and only
flat timing shows whether they are.


Running
-------

.. list-table::
   :header-rows: 1

   * - Command
     - Does
   * - ``make -C flow flat-timing``
     - the flat run at SS, TT and FF in modes func and shift, with the
       hierarchical figures beside it; report in
       ``build/flat_timing/run/report.txt``, each session's log and the
       flat sessions' worst paths under ``logs/``
   * - ``make -C flow flat-timing-bad``
     - the script on its bad cases (below); passes only when each ends as
       it must
   * - ``make -C flow flat-timing-estimate``
     - netlists and placement-estimate SPEF of both levels' clock-tree (or
       placed) databases, for a run before routing

Inputs, as make variables:

.. list-table::
   :header-rows: 1

   * - Variable
     - Default
   * - ``FLAT_SOURCE``
     - ``flow``: ``build/top/9_final.v`` and ``.spef``,
       ``build/subc/9_final.v`` and ``.spef``; ``signoff``: a sign-off run's
       ``layout/final.v`` and ``parasitics/CORNER.spef`` under
       ``FLAT_SIGNOFF_TOP`` and ``FLAT_SIGNOFF_SUBC`` (default
       ``build/signoff/cpr_top`` and ``cpr_subc``); ``estimate``: what
       ``flat-timing-estimate`` wrote
   * - ``FLAT_TOP_NETLIST``, ``FLAT_TOP_SPEF``, ``FLAT_SUBC_NETLIST``,
       ``FLAT_SUBC_SPEF``
     - from ``FLAT_SOURCE``; ``{corner}`` in a SPEF path stands for SS, TT
       or FF
   * - ``FLAT_VIEWS``
     - the partition's Liberty views: ``build/subc/views_final`` once
       written, else ``build/subc/views``
   * - ``FLAT_SRAM_LIB``
     - ``build/top/views/fakeregfile_64x64.lib``
   * - ``FLAT_CORNERS``, ``FLAT_MODES``
     - ``SS,TT,FF`` and ``func,shift``
   * - ``FLAT_THREADS``
     - 2

``scripts/flat_timing/flat_timing.py --help`` gives the same as options;
``--limits FILE`` takes a JSON file with ``insertion_ps`` and ``skew_ps``.


What a run does
---------------

The driver runs one ``sta`` session for each corner, mode and view, on two
threads, one corner a session: with several corners loaded, generated
clocks and latencies mix them (``signoff help closing``, Every kit). The
views:

.. list-table::
   :header-rows: 1

   * - View
     - Netlists
     - Parasitics
     - Constraints
   * - flat
     - the top's, and the partition's netlist linked into ``u_sc0`` to
       ``u_sc3``; the SRAMs stay macros on their Liberty
     - the top's SPEF, then the partition's SPEF once for each copy
       (``read_spef -path u_scN``)
     - the top's, and the partition's inner exceptions for each copy
   * - top
     - the top's, the partition on its Liberty view of the corner
     - the top's SPEF
     - the top's
   * - block
     - the partition's
     - the partition's SPEF
     - the partition's

Liberty: the kit's cells of the corner as the flow loads them (the flow's
``LIBS_SS``, ``LIBS_TT``, ``LIBS_FF``, read first, so that the session's
units are ps and fF), and the SRAM's run-time Liberty, which has a typical
view only; the top's constraints derate it by 10% (``set_timing_derate`` on
``*/fakeregfile_64x64``), the cells and nets by 5%.

Constraints are read as sign-off reads them: ``SIGNOFF_MODE`` selects the
mode, ``scan_en`` and ``test_mode`` are held by case analysis, drivers and
loads are set, and ``clock_tree_built`` is 1, so that every clock is
propagated and the port budgets count from the mean clock arrival. That
mean differs from sign-off's top run: in ``sta`` the constraints' helper
finds no database, so it counts the SRAMs' clock pins (and, flat, the
partitions' flops), where sign-off's OpenROAD run of the top leaves macros
out. Only the register a budget counts from can change, not the budget.

Order of reading. The top's SPEF goes in first. OpenSTA stitches a copy's
SPEF, read with ``-path``, into the parasitic network of the top net at each
of the copy's pins. Read the other way round, 2,276 drivers at the
partitions' edges were partly unannotated, and the net from a partition's
output buffer to the top's flop on ``sts_lock[3]`` lost its 17 fF of top
wire. Each file is read once, since a second read of a copy adds its
capacitance again. The SPEF precedes the SDC, whose port budgets measure the
tree; the SDC sets its loads before it measures.

The partition's exceptions. The top's constraints name nothing inside a
partition, so the partition's own exceptions on inner objects (the Gray
pointer's and the buffer words' bounds of its lane to core crossings) are
taken from its SDC and applied to each copy, with the copy's path before
each name and its clock names mapped (``core_clk`` to ``core_clk``,
``lane_clk`` to ``lane_clkN`` of copy ``u_scN``). The driver writes them to
``partition_exceptions.tcl`` in the run folder (a generated file, not
committed). Exceptions on ports alone are left to the top's constraints,
which bound ``rst_n`` and hold the test controls themselves. An exception
that cannot be carried over stops the run: one on clocks alone, one inside a
Tcl block of the SDC (it would be applied in both modes), one with a Tcl
variable, or one whose objects match nothing in a copy.

Clock gates in shift. OpenSTA passes no rising edge through an ICG whose SE
or ENA is held at 1 (``signoff help closing``, asap7), which leaves the gated
registers without a clock in mode shift, where ``scan_en`` is 1. Such a gate
is open, so the run sets the held pin to don't-care (``set_logic_dc``); the
clock then passes with the same arc delays. The report counts the gates so
opened (eight in the flat run in shift: four delay-line SRAM gates, one loop
gate in each copy; none in func).


Figures
-------

For each clock that the constraints create:

- Slack: the worst setup and hold slack of the checks that the clock
  captures (output ports to that clock included), with the endpoint.
- Insertion: the clock's arrival at the active edge of each register's
  clock pin, from the clock's edge at its source port, early (min) and late
  (max), with the derates. The figure is the least early and the greatest
  late arrival over the registers. Registers are flops and latches
  (``all_registers``); clock gates are not sinks. The SRAMs' clock pins are
  listed apart and left out of the figure.
- Skew: the spread of the registers' arrivals, each taken midway between
  its early and late arrival, so that the derates do not count as skew.
- Arrivals by place: the same for the top's own registers and for each
  copy's, which shows whether the top is balanced to the partitions' flops.
- Clock pairs with single-cycle paths between them (``axi_clk`` and
  ``core_clk``): the spread of both clocks' arrivals together. A pair bounded
  only by ``set_max_delay -ignore_clock_latency`` (each lane clock into
  ``core_clk``) is listed without a figure.

Hierarchical figures beside them: slack is the worse of the top on the view
and the partition alone (its clocks mapped as above). Insertion and skew are
the top's registers in the view top, and for each copy its clock pin's
arrival there plus the partition's own insertion from its port, with the
spread of the partition's own registers about it. The partition alone has
the driving cell of its constraints at the clock port, where the flat run
has the top's wire; the difference shows in the two columns.

Worst paths, for reading, not judged: each flat session also writes
``logs/paths_<corner>_<mode>.txt`` (the driver passes the path in
``FT_PATHS``) with the worst 20 hold and setup endpoints of each clock as a
table, and the worst three paths of each clock in full, with slew,
capacitance and fanout.


Rules and exit codes
--------------------

.. list-table::
   :header-rows: 1

   * - Rule
     - Limit
     - From
   * - flat clock insertion, every clock, corner and mode run
     - at most 595 ps
     - Greenfinch-CPR, Targets and measured results
   * - flat clock skew, every clock, corner and mode run
     - at most 100 ps
     - the same
   * - flat setup slack
     - at least 0
     - the same (WNS >= 0)
   * - flat hold slack
     - at least 0
     - the same (hold at SS and FF)

The report prints one line a rule (``PASS`` or ``FAIL``, the worst figure
with its clock, corner and mode), and ``FLAT TIMING PASS`` or ``FLAT TIMING
FAIL`` last; the exit is 0 or 1. It ends in ``FLAT TIMING ERROR`` with exit 2,
and no figures, when it cannot measure: an input file missing or empty, a
session that fails or does not end, an instance that does not link (a cell
without Liberty, a copy missing or not of ``cpr_subc``), a SPEF warning of
OpenSTA's reader (a net, pin or instance not found), a driver with loads
and no parasitics, a register clock pin that no clock reaches, a clock that
is not propagated, that reaches no register or captures no path, a
combinational loop or unclocked register in ``check_setup``, or a partition
exception that cannot be carried over.

Drivers with no parasitics and no load are counted and left out: unused
inputs (``s_axi_wdata[31:12]``, ``s_axi_wstrb[3:2]``, the two low bits of
each AXI address), the SRAMs' unused read bits, and 59 cells in each copy of
the partition whose outputs drive nothing (inverters on ``cos_c0_q`` and
``sin_c0_q`` of the rotators, in the routed partition of run
``m2-subc-route``).


Bad cases
---------

``make -C flow flat-timing-bad`` runs the flat view at SS in func three
times; each must end as named:

.. list-table::
   :header-rows: 1

   * - Case
     - Input
     - Must end
   * - ``broken_link``
     - the partition's netlist through ``tests/cases/flat_timing/broken_link.sed``,
       which gives its first cell a master that no Liberty holds
     - exit 2, naming the unlinked cell in each copy
   * - ``missing_copy``
     - a fifth copy ``u_sc4``, whose SPEF would be read at a path the top
       does not hold
     - exit 2, naming ``u_sc4``
   * - ``tight_limits``
     - ``tests/cases/flat_timing/tight_limits.json``: 1 ps insertion and skew
     - exit 1, the skew rule failed against 1 ps

Seen also, outside the target: the partition's SPEF given as the top's gave
exit 2 (440,738 reader warnings, 16,386 drivers unannotated).


Results
-------

The flat figures of the Milestone 3 run of record, which ``make signoff``
makes, are in the Milestone 3 run record. Run m2-flat, on both routed
levels (top of run m2-top-route, partition of m2-subc-route, ``make -C flow
flat-timing``, 761 s of sessions), passes all four rules; excerpt in
``runs/m2/flat_timing.txt``:

.. list-table::
   :header-rows: 1

   * - Rule
     - Figure (run m2-flat)
     - Limit
   * - flat insertion, every clock
     - 504.3 ps (core_clk, SS); hierarchical 524.3 ps
     - at most 595 ps
   * - flat skew, every clock
     - 54.0 ps (core_clk, SS); hierarchical 72.7 ps
     - at most 100 ps
   * - flat setup
     - +15.5 ps (axi_clk, SS, ``s_axi_rdata[2]_reg/D``)
     - at least 0
   * - flat hold
     - +1.2 ps (core_clk, FF, ``u_sc1/g_lane[0].u_rot.in_i_c0_q[0]_reg/D``);
       hierarchical +4.3 ps
     - at least 0

The development runs below came before the top was routed, on scratch
copies of the databases that are not kept. The partition's data is the
routed block of run ``m2-subc-route``: its final netlist and extracted SPEF
(``build/subc/9_final.v`` and ``.spef`` of 15:06, copied to
a scratch copy) and its ``views_final``. The top's is a
netlist and placement-estimate SPEF that ``flat-timing-estimate`` wrote from
a database:

.. list-table::
   :header-rows: 1

   * - Run
     - Top database
     - Report
     - Verdict
   * - ``flat-e1``
     - ``build/top/5_place.odb`` of 14:47 (run ``m2-top-place``), placed,
       no clock tree
     - a scratch copy
     - FAIL: ``core_clk`` reaches the top's and the partitions' flops
       unbuffered, 8,660.6 ps late at SS; all four rules fail
   * - ``flat-e2``
     - ``build/top/7_cts.odb`` of 15:18, the clock tree stage on the
       ``m2-top-place`` placement (copied to a scratch folder)
     - a scratch copy
     - PASS: all four rules
   * - ``flat-e3``
     - ``build/top/7_cts.odb`` of 15:54, the clock tree stage on the
       placement of 15:29 (copied to a scratch folder)
     - a scratch copy
     - ERROR (exit 2) at SS func: 5,456 warnings of OpenSTA's SPEF reader
       and 274 drivers partly annotated. The tree's delay buffers and the
       nets they drive share their names (``clock_level3410`` is both), so
       the reader takes a net's node ``clock_level3410:0`` for a pin of the
       buffer and drops it. The tree now names them apart (Milestone 3 run
       record, Clock net names).

Figures of ``flat-e2``, mode func (shift has the same tree and arrivals;
its slack is larger), ps:

.. list-table::
   :header-rows: 1

   * - Clock
     - Corner
     - Insertion flat (hier)
     - Skew flat (hier)
     - Setup flat (hier)
     - Hold flat (hier)
   * - ``core_clk``
     - SS
     - 400.9 to 528.2 (the same)
     - 62.9 (62.9)
     - 89.7 (89.7)
     - 24.6 (12.7)
   * - ``core_clk``
     - TT
     - 310.1 to 413.9 (the same)
     - 53.8 (53.8)
     - 230.9 (258.6)
     - 13.7 (10.7)
   * - ``core_clk``
     - FF
     - 258.2 to 348.3 (the same)
     - 48.8 (48.8)
     - 285.2 (315.7)
     - 4.9 (7.9)
   * - ``axi_clk``
     - SS
     - 406.4 to 522.7 (the same)
     - 55.2 (55.2)
     - 186.2 (186.2)
     - 11.4 (11.4)
   * - ``axi_clk``
     - FF
     - 235.7 to 322.7 (the same)
     - 51.5 (51.5)
     - 497.5 (497.5)
     - 9.7 (9.7)
   * - ``lane_clk0`` to ``lane_clk3``
     - SS
     - 112.1 to 152.0 (124.6 to 163.6)
     - 12.4 (12.4)
     - 153.2 to 274.4 (46.7 to 166.8)
     - 30.5 (26.8)
   * - ``lane_clk0`` to ``lane_clk3``
     - FF
     - 66.3 to 92.0 (71.3 to 95.5)
     - 8.9 (8.9)
     - 300.6 to 393.9 (261.1 to 340.8)
     - 8.1 (8.1)

Rule lines of ``flat-e2``: insertion 528.2 ps (``core_clk``, SS), skew
62.9 ps (``core_clk``, SS), setup 89.7 ps (``core_clk``, SS, at
``u_bc.s2_step_q[67]_reg/D``), hold 4.9 ps (``core_clk``, FF, at
``out3_data[35]_reg/D``, a top register fed straight from an output of
``u_sc3``).

Where the registers lie (``flat-e2``, ``core_clk``, SS, midpoint arrivals):
the top's own 431.0 to 493.9 ps, the copies' 434.8 to 467.9 ps, the SRAMs'
clock pins 396.6 to 415.9 ps. The top's sinks are balanced to the
partitions' flops (R7's fix): the copies sit inside the top's spread, which
sets the skew. ``axi_clk`` and ``core_clk`` together spread 62.9 ps at SS
and 74.3 ps at FF.

The partition alone reads, at SS, 92.6 ps of setup on ``core_clk`` and
468.7 ps on ``lane_clk``, and at FF 7.9 ps and 8.1 ps of hold: the figures
that run ``m2-subc-route`` records from its sign-off. Its own insertion is
155.2 to 202.6 ps on ``core_clk`` (skew 21.0 ps) and 101.3 to 131.7 ps on
``lane_clk`` (12.4 ps) at SS.

Flat against hierarchical. At FF the hierarchical hold (9.2 ps for the top
on the view, 7.9 ps in the partition alone) misses a flat path by 3.0 ps:
flat, ``out3_data[35]_reg/D`` has 4.9 ps. The lane clocks' hierarchical
insertion is 12 ps higher and their setup up to 124 ps lower than flat,
where the top reads the partition's view (``scan_out[0]`` on ``lane_clk0``,
64.2 ps on the view, 188.6 ps flat). These figures come from the top's
placement estimate, not its extraction; run m2-flat (above) replaced them
with both levels' routed data.
