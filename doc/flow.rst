Greenfinch-CPR flow
===================

The flow is the project's own Yosys and OpenROAD Tcl, one script a stage,
driven by ``flow/Makefile``. It reads the ASAP7 platform files of the
installed flow in place and keeps run-time copies (uncompressed Liberty)
under ``build/asap7``. Every stage writes a checkpoint that the next stage
reads, so you can restart the flow at any stage.

A stage runs again only when the content of one of its inputs changes: its
RTL, netlist or database, its scripts, the SDC, or one of its make
variables. Each stage keeps a SHA-256 stamp of those inputs under
``build/<level>/stamps`` and rewrites it only when the hash differs, so a
file that is rewritten unchanged (a new date, the same content) starts
nothing.

Every tool run is pinned to a fixed number of threads, so that runs repeat
exactly:

.. list-table::
   :header-rows: 1

   * - Stages
     - Threads
     - Variable
   * - partition stages 1 to 6, its CI checks and early sign-off
     - 8
     - ``THREADS``
   * - partition stages 7 to 11 and its full sign-off
     - 8
     - ``SUBC_BACK_THREADS``
   * - top stages 0 to 10 and its sign-off
     - 8
     - ``TOP_THREADS``
   * - flat timing across both levels
     - 2
     - ``FLAT_THREADS``

The levels run one after the other, never side by side. A thread count
enters the stamps of the stages that it changes, so a run on another count
starts those stages again.

Sign-off from an empty build
----------------------------

``make signoff`` (from the repository's root) runs, in this order, with no
make variable to give:

#. the partition from synthesis to GDS, and its views from the routed block
   (one corner a session, no driving cell): ``make -C flow subc-back``;
#. the top from synthesis, floorplan and placement on the routed
   partition's views, then clock trees, route, timing ECO and the merged
   GDS: ``make -C flow top top-back``;
#. ``signoff run signoff/cpr_subc.toml --record`` into
   ``build/subc/so_full``;
#. ``signoff run signoff/cpr_subc_slave.toml --only power`` into
   ``build/subc/so_slave``: the partition's power on the ``slave_walkoff``
   run;
#. ``signoff run signoff/cpr_top.toml --record`` into ``build/top/so_full``,
   whose levels check reads the partition's run;
#. flat timing (``make -C flow flat-timing``);
#. every own measurement script (``make -k -C flow checks``);
#. the power tables by group and unit of the three sign-off runs
   (``make -C flow power-tables``, ``scripts/measure/power_table.py``) into
   ``build/signoff_all/power``;
#. the summary: one table of every verdict and figure in
   ``build/signoff_all/summary.txt``.

Each step runs even when an earlier one missed, so that the table shows all
that is open; its log and exit status go to ``build/signoff_all``. The
target ends with ``MAKE SIGNOFF PASS`` and exit 0 only when both levels'
sign-off runs say SIGNOFF PASS, the power check of the slave-mode run
passes, flat timing and every own script pass, each step exited 0, and the
log of the top's timing ECO holds no dropped parasitics (STA-1652). The
summary also lists each level's power at TT and the margin aims (setup at
least 10 ps at SS, hold at least 5 ps at FF, both modes, both levels, and
flat), which it reports but does not judge. ``SIGNOFF_RECORD=`` leaves the
figures in ``runs/signoff.csv`` as they are.

Once the recorded figures are committed, ``make release`` runs both levels'
sign-off at the release bars on the same build (into ``so_release``), which
compares them with the record; the sign-off command refuses to record and
release in one run.

The placed partition's views (``TOP_SUBC_DIR=build/subc/views``) and
``TOP_BACK_REUSE_PLACE=1`` and ``SUBC_BACK_REUSE_PLACE=1`` remain as
developer shortcuts; ``make signoff`` needs none of them.

The RTL holds release 1.1's register file, so ``make signoff`` builds
release 1.1's function with no ECO step. Release 1.1 as it was released, an
ECO on release 1.0's routed top, is rebuilt at commit d19c8ec
(Greenfinch-CPR release 1.1 change, section Rebuilding release 1.1).

Partition cpr_subc
------------------

Running
~~~~~~~

.. list-table::
   :header-rows: 1

   * - Command
     - Does
   * - ``make -C flow subc``
     - every stage through placement, the layout picture and the views
   * - ``make -C flow subc-ci``
     - stages 1 to 5.1 and the CI checks (below)
   * - ``make -C flow subc-ci-bad``
     - the CI checks on constraints that they must reject
   * - ``make -C flow subc-ci-targets``
     - the floorplan and scan targets on the globally placed database and
       the flow's settings (CI checks, below)
   * - ``make -C flow subc-ci-targets-bad``
     - the same check on faulty copies, which it must fail
   * - ``make -C flow subc-early``
     - ``signoff run signoff/cpr_subc.toml --early`` on the placed
       database, into ``build/subc/so_early``
   * - ``make -C flow subc-depths``
     - synthesis at ``EB_DEPTH`` 8, 10 and 12 in ``build/subc/depth<N>``,
       with the cell counts side by side
   * - ``make -C flow subc-times``
     - the wall time of each stage of the last run
   * - ``make -C flow subc-<stage>``
     - one stage and what it needs: ``synth``, ``floorplan``, ``pdn``,
       ``scan``, ``gpl``, ``place``, ``views``

Outputs go to ``build/subc``: the checkpoints, ``logs/`` (a log and a time
for each stage), ``reports/`` and ``views/``. ``SUBC_EB_DEPTH`` sets the
elastic buffer depth (default 8), and ``SUBC_DIR`` another build folder.
The stages after placement have targets of their own (Back end, below).

Stages
~~~~~~

.. list-table::
   :header-rows: 1

   * - Stage
     - Script
     - Checkpoint
     - Work
   * - 1 synthesis
     - ``1_synth.tcl`` (Yosys)
     - ``1_synth.v``
     - ``read_slang`` of the RTL listed in ``designs/cpr_subc.json`` with
       ``EbDepth``; generic synthesis module by module; flops named after
       their registers, then flattened; flops mapped to ``DFFHQNx1`` (LVT);
       ABC at SS against 1000 ps with LVT, RVT and SLVT; tie cells; cell
       counts
   * - 2 floorplan
     - ``2_floorplan.tcl``
     - ``2_floorplan.odb``
     - die of the frozen outline, rows, tracks, taps, pins by edge
   * - 3 power grid
     - ``3_pdn.tcl``
     - ``3_pdn.odb``
     - M1 and M2 rails, M5 and M6 straps, supply pins on M6
   * - 4 scan
     - ``4_scan.tcl``
     - ``4_scan.odb``
     - every ``DFFHQN`` swapped for its ``SDFH`` twin by odb, ``SE`` on
       ``scan_en``; a rough placement; five chains stitched by location;
       ``4_scan_chains.tcl`` lists each chain's flops in order
   * - 5.1 global placement
     - ``5_1_global_place.tcl``
     - ``5_1_global_place.odb``
     - ABC's buffers removed, port buffers, timing-driven global placement
   * - 5.2 placement
     - ``5_2_place.tcl``
     - ``5_2_place.odb``, ``.def``
     - ``repair_design``, ``repair_timing -setup``, detailed placement;
       timing by clock and by path class, cells, SLVT share, utilization;
       ``reports/5_2_place.png`` from the DEF (KLayout)
   * - 6 views
     - ``6_abstract.tcl``, ``6_timing_model.tcl``
     - ``views/cpr_subc.lef``, ``views/cpr_subc_{SS,TT,FF}.lib``
     - abstract LEF; one timing model a corner, each in a session of its own

Scripts live in ``flow/scripts/subc``; the procedures that the top shares
(loading, pins, checks, cell counts, reports) in ``flow/scripts/common``.

Settings
~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Setting
     - Value
     - Reason
   * - ABC delay target
     - 1000 ps at SS
     - the real clock; no stage uses a relaxed period
   * - ABC script
     - ``&nf`` mapping with buffering and sizing, all three flavours
     - maps for delay; with the adder map left out and Yosys's own ABC
       skipped, multipliers and adders come out as fast gates
   * - Carry map
     - Kogge-Stone (``+/choices/kogge-stone.v``)
     - the 24-bit phase adders of the loop close in one cycle
   * - Flop and tie flavour
     - LVT
     - clock-to-output sits on every path, and SLVT is held to 28% of cells
   * - Kept registers
     - ``cos_c8_q``, ``sin_c8_q``, ``cos_c0_q``, ``sin_c0_q``,
       ``write_gray_q``
     - the per-rotator copies would merge into one flop for each instant;
       the Gray pointer would merge with a bit of the binary count
   * - Don't-use cells
     - ``*x1p*``, ``*xp*``, ``SDF*``, ``ICG*``, ``DFFHQx4``, ``DFFLQx4``
     - the platform's bars, and the flops that have no scan twin
   * - Die
     - 104.760 x 76.680 um (j = 242, i = 35 on the die grid)
     - the outline frozen at RTL freeze, which 58% utilization gave from
       release 1.0's synthesized cells; the die does not follow the cells,
       so the utilization does (the report gives it at the start, scan
       flops' growth included)
   * - Die grid
     - width 0.216 + 0.432 j um, height 1.08 + 2.16 i um
     - mirrored MX or MY, the M4 and M5 pins stay on the top's tracks; the
       core keeps an even number of rows
   * - Core margin
     - 1.08 um
     - room for pin access, 20 sites and 4 rows
   * - Tap distance
     - 25 um
     - with rows offset, every cell lies within the kit's 30 um of a tap
   * - Pin layers
     - M4 on the west and east edges, M5 on the north edge
     - M4 runs horizontally and M5 vertically
   * - Supply straps
     - M5 0.12 um, M6 0.288 um, both at a 5.4 um pitch
     - the kit's widths; the M6 straps are the block's supply pins, which
       the top meets from M7
   * - Scan chains
     - lane 1, core 4, balanced; stitched in a U by location
     - each chain starts and ends near its ports on the north edge
   * - Placement density
     - 0.65
     - a little above the utilization, so that cells spread and leave room
       for repair
   * - Clock wire RC
     - M5 (``set_wire_rc -clock -layer M5``)
     - the platform's 51 ohm/um estimate is for M1 to M3; the tree runs on M5
   * - Setup margin
     - 0
     - the SDC already carries 30 ps of uncertainty and 5% derates; hold is
       repaired after the clock tree
   * - Flow SDC mode
     - func clocks, ``scan_en`` and ``test_mode`` free
     - the shift paths get timed, and later repaired for hold; sign-off's
       modes hold both by case analysis

Pins
~~~~

The lane group sits on the west edge, lower half, in bit order from south to
north with ``lane_clk`` between ``lane_data[55]`` and ``lane_data[56]``
(``lane_valid`` below it, ``lane_mark`` above). The delay-line write port
(``dl_wdata``, ``dl_wvalid``) takes the lower half of the east edge, next to
the buffer and deskew, and the read port (``dl_rdata``, ``dl_rvalid``) the
upper half, next to the rotators. The north edge carries, from west to
east, ``out_data`` and ``out_valid``, the scan ports, ``scan_en``,
``test_mode``, ``rst_n`` and ``core_clk``, then status, deskew,
configuration and the broadcast ports. Pins are spread evenly over their
span on the layer's tracks.

Port budgets
~~~~~~~~~~~~

The SDC (``constraints/cpr_subc.sdc``) is in ps and fF. Lane inputs are
source-synchronous: 80 ps minimum and 450 ps maximum against the
``lane_clk`` pin, as the specification states.

Every other port is system-synchronous to ``core_clk``. The top launches
and captures it with its own flops on the same balanced tree, so the port
delays count from the mean clock arrival at the partition's registers
(``at_mean_arrival``), and a third of the period lies outside the
partition.

.. list-table::
   :header-rows: 1

   * - Budget
     - func
     - shift
     - Derivation
   * - input maximum
     - 333 ps
     - 3333 ps
     - T/3: the top flop's clock-to-output, its repeaters and the channel
   * - input minimum
     - 0 ps
     - 0 ps
     - none: the top's flops may be clocked ahead of the partition's mean
       by more than their clock-to-output at FF (Milestone 3 run record,
       Hold margins)
   * - output maximum
     - 333 ps
     - 3333 ps
     - T/3: the channel, repeaters and the top flop's setup
   * - output minimum
     - 0 ps
     - 0 ps
     - the top flop's hold at FF stays under the 8 ps hold uncertainty
   * - driver, load
     - ``BUFx4_ASAP7_75t_R``, 5 fF
     - the same
     - the specification's port conditions

An input that goes straight to a register has 1000 - 333 - 30 = 637 ps
inside the partition in function. Scan ports take the same budgets against
their chain's clock (``lane_clk`` for chain 0). ``rst_n`` has no input
delay: it is asynchronous, bounded by ``set_max_delay``.

The crossings between ``lane_clk`` and ``core_clk`` carry
``set_max_delay -ignore_clock_latency`` with ``set_false_path -hold`` on the
same paths: 800 ps for the Gray write pointer into the first synchronizer
stage, 1000 ps for the buffer words into the core flops, and 1000 ps for
``rst_n``. There is no clock group and no full false path.

CI checks
~~~~~~~~~

``make -C flow subc-ci`` runs stages 1 to 5.1 and then, on the globally
placed database, in the modes func, shift and the flow's own (scan controls
free):

* ``check_setup``: no unconstrained endpoint, unclocked register, clock
  conflict, loop or generated-clock fault; every input but ``rst_n`` has an
  input delay;
* every hard macro inside the core, on the manufacturing grid, R0, MX or
  MY, and overlapping nothing (the partition has none, which the report
  states);
* every supply pin on ``VDD`` or ``VSS``, each grid in one piece with block
  pins;
* the logs of every stage: no SDC query that matches nothing, no tool error,
  no unconnected pin, no Yosys warning but ABC's note that it skips the
  kit's two-output adders.

``make -C flow subc-ci-bad`` runs the same checks on
``tests/cases/flow/cpr_subc_bad.sdc``, which leaves the lane flops
unclocked and names a register that does not exist; it passes only when the
checks fail on both.

``make -C flow subc-ci-targets`` holds the same database and the flow's
settings to the floorplan and scan targets (``scripts/ci_targets.py``,
report ``build/subc/reports/ci_targets.txt``). It exits 1 on a rule that
fails and 2 when it cannot read a fact or a setting.

.. list-table::
   :header-rows: 1

   * - Target
     - Read from
     - Rule
   * - die
     - the database
     - the die of Settings, from the origin
   * - keep-outs
     - the database
     - the core margin of Settings on each side; every row, and the centre
       of every placed cell, inside the core
   * - utilization
     - the database
     - cells and taps at most 61% of the core, the upper end of the band
       in the specification's Physical targets
   * - pin sides
     - the database
     - the groups of Pins on their edges and halves, on M4 west and east
       and M5 north
   * - routing layers
     - the database and the scripts
     - pins and supply wires at most M6, the top layer of the partition's
       limits file, and the supply pins on it; every
       ``set_routing_layers`` and layer adjustment in ``flow/scripts/subc``
       up to that layer, and in ``flow/scripts/top`` up to the top's, M7
   * - chains
     - the database, with the SDC's clocks
     - five chains, each from ``scan_in[i]`` along SI and QN to
       ``scan_out[i]``; chain 0 ``lane_clk`` flops only, chains 1 to 4
       ``core_clk`` only, their lengths within one flop of each other;
       every scan flop in a chain and only the reset synchronizers' flops
       outside
   * - macro orientation and halo
     - the top's floorplan script
     - partitions as in Greenfinch-CPR top floorplan, Macros; SRAMs R0 or
       MY; the halo of its Widths
   * - plain channels
     - the top's make variables
     - w, n, c1 and e each at most 12 um
   * - the top's own chains
     - the top's scan script
     - chains 20 and 21 on ``core_clk``, 22 on ``axi_clk``

CI builds no top layout and no stage after global placement, so two
targets are not held here. The band's lower end, 55%, is judged only on the
routed partition in ``make signoff``: repair, clock-tree and hold buffers
come after this stage, and the globally placed partition reads 53.2% (run
m9-ci-targets). The top as built (its placed macros, the notch's blockage
and obstructions, its channels and pins, and the flops of its chains) is
judged by its floorplan check and the scan flush in ``make signoff``. Both
are open items (``tb/pending``).

``make -C flow subc-ci-targets-bad`` runs the check on two copies of the
database that ``tests/cases/ci_targets/bad_partition.tcl`` writes, one with
the die 2.16 um taller and one with three lane pins on the north edge, 65%
utilization, a buffer in the core margin and the tails of chains 0 and 1
swapped, and on a copy of the flow's scripts with the faults of
``bad_settings.sed`` (partition routing to M7, P2 at R90, an SRAM at MX,
a 0.2 um halo, chain 22 on ``core_clk``) and channel n at 14 um. It passes
only when each run ends in a miss with each of those rules failed.

Results
~~~~~~~

Cell counts of the synthesized netlist at each depth (run:
``make -C flow subc-depths``, ``build/subc/depth<N>/reports/synth_cells.txt``).
Logic cells leave out buffers, inverters and ties; they include the flops.

.. list-table::
   :header-rows: 1

   * - ``EB_DEPTH``
     - logic
     - flops
     - inverters
     - buffers
     - ties
     - all cells
     - SLVT
   * - 8
     - 27,878
     - 3,542
     - 2,247
     - 2,808
     - 2
     - 32,935
     - 23.5%
   * - 10
     - 29,819
     - 4,011
     - 2,694
     - 3,364
     - 2
     - 35,879
     - 21.6%
   * - 12
     - 32,454
     - 4,463
     - 2,673
     - 3,396
     - 2
     - 38,525
     - 20.1%

``EB_DEPTH`` is 8, the depth nearest the planned 24,000 cells, and even the
smallest depth lies 8,935 cells (37%) above it. The rotators take about half
of the partition (eight rotators of four 7 x 8 multipliers each, mapped to
gates for delay, about 2,000 cells a rotator), and the buffer and deskew
stores, flops with their enable and read multiplexers, most of the rest.
The RTL default of ``EbDepth`` is 8, as the top instantiates the partition
without a parameter.

Placement, run m1-subc-place (``make -C flow subc``,
``build/subc/reports/5_2_place.txt``, excerpt in ``runs/m1``), at SS with the
flow SDC:

.. list-table::
   :header-rows: 1

   * - Figure
     - Value
   * - die
     - 105.624 x 76.680 um (core 103.464 x 74.520 um)
   * - worst setup slack, ``core_clk`` (TNS)
     - +117.8 ps (0), from ``u_loop.bci_load_q`` into ``u_loop.r_q``
   * - worst setup slack, ``lane_clk`` (TNS)
     - +116.1 ps (0)
   * - worst register path: rotator, loop, table, table fan-out
     - +180.0, +117.8, +201.4, +741.7 ps
   * - worst register path: buffer, deskew, slicer and sum
     - +681.4 (Gray pointer against 800 ps), +147.4, +157.2 ps
   * - worst input and output path
     - +514.8, +264.3 ps
   * - placed cells (taps aside), logic cells
     - 32,242, 28,510
   * - SLVT share
     - 17.7%
   * - utilization (cells and taps over the core)
     - 56.9%
   * - scan chains
     - lane 1,036 flops; core 628, 629, 628, 629; 4 reset synchronizer
       flops left out

Stage wall times of an earlier placed run at the same settings, on eight
threads of a shared machine:

.. list-table::
   :header-rows: 1

   * - Stage
     - Seconds
   * - synthesis
     - 77
   * - floorplan
     - 11
   * - power grid
     - 28
   * - scan
     - 27
   * - global placement
     - 131
   * - repair and detailed placement
     - 86
   * - views (LEF, SS, TT, FF)
     - 2, 20, 15, 15
   * - CI checks (func, shift, flow)
     - 16, 19, 20

On a loaded machine the scan and global placement stages took up to 108 s
and 225 s; ``make -C flow subc-ci`` from an empty folder ran in about
10 minutes.

Views
~~~~~

The abstract (``write_abstract_lef -bloat_occupied_layers``) blocks every
layer that the block uses, so the top crosses it on M7 only. Each timing
model is written in an OpenROAD session with its corner alone, from the SDC
without ``set_driving_cell``, in the flow's mode (function clocks, scan
controls free), so that the scan pins have their arcs. The views come from
the placed database with ideal clocks: they carry no clock insertion delay.
Stage 10 writes them again from the routed block, with the tree's delay
(Back end, below).

Back end
~~~~~~~~

Stages 7 to 11 take the placed database to a routed, filled block with its
netlist, parasitics, GDS and views for the top. The targets are in
``flow/subc_back.mk``, the scripts in ``flow/scripts/subc``; stages 7 to 9
share the loading and clock reports of ``back_reports.tcl``.

Running
^^^^^^^

.. list-table::
   :header-rows: 1

   * - Command
     - Does
   * - ``make -C flow subc-back``
     - stages 7 to 11, and first every stage before them that is out of date
   * - ``make -C flow subc-cts``
     - 7 clock trees, setup and hold repair
   * - ``make -C flow subc-route``
     - 8.1 global route and repair, 8.2 fill and detailed route
   * - ``make -C flow subc-final``
     - 9 final database, DEF, netlist, SPEF and GDS
   * - ``make -C flow subc-views-final``
     - 10 abstract LEF and Liberty at SS, TT and FF from the routed block
   * - ``make -C flow subc-images``
     - 11 pictures of the routed block
   * - ``make -C flow subc-signoff``
     - ``signoff run signoff/cpr_subc.toml -j 8 --out build/subc/so_full``
       on ``9_final.odb`` and ``9_final.gds``, every check

Outputs go to ``build/subc`` beside the front end's: the checkpoints
``7_cts.odb`` to ``9_final.odb``, ``9_final.{def,v,spef,gds}``,
``views_final/``, and in ``reports/`` the stage reports and ``11_*.png``.

``SUBC_BACK_THREADS`` (default 8) sets the back end's threads; it enters the
stamps of stages 7 to 8.2, so a run on another count starts again at the
clock tree. ``SUBC_BACK_REUSE_PLACE=1`` takes ``5_2_place.odb`` as it stands:
it is hashed into the stamp of stage 7 but never rebuilt, whatever the front
end's inputs. Stages 7 to 10 keep content stamps like the front end; the
pictures, like the placement picture, follow make's dates.

Stages
^^^^^^

.. list-table::
   :header-rows: 1

   * - Stage
     - Script
     - Checkpoint
     - Work
   * - 7 clock trees and repair
     - ``7_cts.tcl``
     - ``7_cts.odb``
     - SS, TT and FF in one session on placement parasitics; trees for
       ``core_clk`` and ``lane_clk`` through their clock gates (the loop's
       and the eight deskew words' on ``core_clk``, the eight buffer words' on
       ``lane_clk``); detailed placement; the SDC read again with
       the clocks propagated; ``repair_timing`` for setup, then for hold;
       legalization, supply check; ``reports/7_cts.txt``: latency and slew by
       clock and corner, clock buffers, slack by corner, clock and path
       class, cells
   * - 8.1 global route and repair
     - ``8_1_global_route.tcl``
     - ``8_1_global_route.odb``
     - global route with its congestion report; global-route parasitics;
       ``repair_design``, setup and hold repair and detailed placement inside
       an incremental global route; ``reports/8_1_global_route.txt``,
       ``8_1_congestion.rpt`` and ``8_1_congestion_repair.rpt``
   * - 8.2 fill and detailed route
     - ``8_2_route.tcl``
     - ``8_2_route.odb``
     - decap and filler cells in every free site; detailed route of every
       net, at most 64 iterations; the router's markers in
       ``reports/8_2_route_drc.rpt``, their count and the fill count in
       ``8_2_route.txt``
   * - 9 final
     - ``9_final.tcl``
     - ``9_final.odb``, ``.def``, ``.v``, ``.spef``, ``.gds``
     - database, DEF and netlist (taps, fill and decap left out); GDS by
       KLayout from the DEF and the kit's cell GDS; extraction with the
       platform's rules; timing at three corners on the SPEF;
       ``reports/9_final.txt`` and ``9_final_paths.txt`` (worst path of each
       class)
   * - 10 views
     - ``10_views.tcl``
     - ``views_final/cpr_subc.lef``, ``views_final/cpr_subc_{SS,TT,FF}.lib``
     - abstract LEF; one timing model a corner, each in a session of its
       own, without the SDC's output load (below);
       ``reports/10_views_<corner>.txt`` and ``.sdc``
   * - 11 pictures
     - ``layout_image.py`` (shared), ``11_images.py``
     - none
     - from ``9_final.def``: ``reports/11_place.png``, cells by class;
       ``11_clock.png``, clock wires by tree (``core_clk`` red, ``lane_clk``
       blue, the gated branch orange) over the flops and clock buffers;
       ``11_routing.png``, signal wires by layer beside a map of routing use

Settings
^^^^^^^^

.. list-table::
   :header-rows: 1

   * - Setting
     - Value
     - Reason
   * - Threads
     - 8 (``SUBC_BACK_THREADS``), pinned
     - runs repeat exactly; the levels run one after the other, so the back
       end takes the front end's count
   * - Corners in a session (7, 8.1, 9)
     - SS, TT and FF
     - repair sees SS and FF together; TT serves the clock-pin slew rule
   * - Clock buffers
     - ``BUFx4``, ``BUFx8``, ``BUFx12``, LVT; root ``BUFx12``
     - LVT, as the flops
   * - Sink clusters
     - at most 20 sinks within 30 um
     - the clock-pin slew stays near 30 ps at SS, and the tree is one level
       shorter than with the default clusters
   * - Dummy loads
     - none (``-dont_use_dummy_load``)
     - they stop the tree builder with several corners loaded (CTS-0118)
       and leave cells with open outputs
   * - Port budgets after the tree
     - clocks propagated, SDC read again (stages 7, 8.1, 9 and 10)
     - the SDC then measures each clock's mean register arrival and times
       the core ports from there, as sign-off does
   * - Setup and hold margin
     - setup 10 ps, stages 7 and 8.1; hold 10 ps at stage 7, 15 ps at
       stage 8.1
     - they cover the few picoseconds that flat timing at the top adds and
       the move to extracted parasitics, which took 6.7 ps from the worst
       hold path after stage 8.1 (run m9-r13); a 20 ps hold margin at stage
       7 took 2,965 buffers, most on scan shift paths that met hold without
       margin
   * - Routing layers
     - signals M2 to M6, clocks M4 to M6; M1 for pin access only
     - M6 is the partition's top layer in sign-off's ``top_layer`` limit, and
       the top crosses the block on M7 (Greenfinch-CPR top floorplan, section
       Layers and power); the tree was estimated on M5
   * - Global-route capacity
     - 0.25 less on M2 to M6 (``set_global_routing_layer_adjustment``)
     - no reason is given in the script (open item)
   * - Fill
     - ``DECAPx10`` down to ``DECAPx1``, then ``FILLER`` and ``FILLERxp5``,
       in each of LVT, RVT and SLVT; placed before detailed routing
     - the router sees the fill, so no wire has to keep clear of it later;
       plain fillers alone took 116,532 instances; the placer fills by
       implant, so each flavour needs its own (DPL-0050)
   * - Write order in stage 9
     - database, DEF and netlist before extraction
     - extraction drops the router's patches
   * - GDS technology file
     - a run-time copy of the platform's ``asap7.lyt`` with absolute LEF
       paths
     - KLayout reads the LEF paths from the DEF's folder; without the vias
       the GDS would lose every signal via with only a warning
   * - Extraction
     - one SPEF (``rcx_patterns.rules``), read for each corner
     - the kit has one set of extraction rules
   * - Use map tile (stage 11)
     - 1.08 um: four rows, about 30 M2 tracks
     - a tile holds enough wire for its share to mean something

Views from the routed block
^^^^^^^^^^^^^^^^^^^^^^^^^^^

Stage 10 writes the views of stage 6 again, from ``9_final.odb`` into
``build/subc/views_final``. The abstract is made as in stage 6. Each timing
model is written in an OpenROAD session with its corner alone (with several
loaded, every view takes the slow corner's clock-to-output), on the
extracted SPEF, in the flow's mode (function clocks, scan controls free),
from the SDC without ``set_driving_cell``, which ``write_timing_model``
would count into every arc.

The SDC's 5 fF load on every output goes too: the model's output tables
take the load as their index, so a model written with that load inside
would count it again at the top. The hand-off views' arc check found every partition output 13 ps late
at SS while the load counted twice (run m3-handoff-dev, Milestone 3 run
record). The session sets the outputs' load to 0 and then reads the SPEF
again, since a load set after the SPEF is timed wrongly until it is read
anew; only then does it write the model.

The stage writes the constraints as read to
``reports/10_views_<corner>.sdc`` and stops with an error if they still
hold a ``set_driving_cell``; otherwise its log says so ("no
set_driving_cell in the constraints as read"). The clocks are propagated
through the built tree, so each clock pin of the view carries the tree's
insertion delay (``min_clock_tree_path`` and ``max_clock_tree_path``);
``reports/10_views_<corner>.txt`` gives those figures beside the mean
register arrival.

Results
^^^^^^^

Run m2-subc-route: ``make -C flow subc-back SUBC_BACK_THREADS=6
SUBC_BACK_REUSE_PLACE=1`` on the database of run m2-subc-place, then
``make -C flow subc-signoff``; reports in ``build/subc/reports``, sign-off in
``build/subc/so_full``, excerpts in ``runs/m2/subc``. Flow timing uses the
flow SDC (scan controls free, ``BUFx4`` driver on every input, clocks too),
with SS, TT and FF in one session.

.. list-table:: Worst slack by stage, ps, run m2-subc-route (flow SDC)
   :header-rows: 1

   * - Stage (parasitics)
     - Setup SS
     - Setup TT
     - Setup FF
     - Hold SS
     - Hold TT
     - Hold FF
     - Cells added
   * - 7 (placement)
     - +55.4
     - +216.9
     - +309.3
     - +9.9
     - +9.9
     - +10.0
     - 562 hold buffers
   * - 8.1 (global route)
     - +24.7
     - +188.3
     - +282.9
     - +11.4
     - +9.7
     - +10.1
     - 64 hold buffers
   * - 9 (extracted)
     - +48.0
     - +203.9
     - +291.8
     - +13.0
     - +10.8
     - +7.9
     - none

No endpoint fails at any stage. Neither setup repair found a violation; hold
repair found 351 endpoints in stage 7 and 64 in stage 8.1. On the final
database the flow's worst setup path of each clock starts at ``test_mode``, which the flow SDC times as
``core_clk`` data (into the buffer words for ``lane_clk``, into the loop's
clock-gate enable for ``core_clk``); sign-off holds it by case analysis. By
path class on the final database at SS: rotator +160.7, slicer and sum
+170.6, loop +92.6, table +158.2, table fan-out +729.6, buffer +648.4 (Gray
pointer against 800 ps), deskew +94.4, inputs +496.3, outputs +325.2 ps.

.. list-table:: Sign-off timing and figures, run m2-subc-route (``build/subc/so_full``)
   :header-rows: 1

   * - Figure
     - Value
   * - setup, func
     - SS +92.6 ps ``core_clk`` (``u_loop.master_copy_q[0]`` to
       ``u_loop.r_q[17]``), +468.7 ps ``lane_clk``; TT +341.3 ps; FF
       +473.6 ps
   * - setup, shift
     - SS +505.0 ps
   * - hold, func
     - SS +12.7 ps, TT +10.7 ps, FF +7.9 ps (``core_clk``, flop to a scan
       input inside ``u_deskew``; ``lane_clk`` +8.1 ps)
   * - hold, shift
     - FF +7.9 ps
   * - clock skew; port skew at SS
     - 21.0 ps; 12.3 ps ``core_clk``, 6.1 ps ``lane_clk`` (limit 50 ps)
   * - clock-pin slew (TT)
     - 28.6 ps (limit 60 ps)
   * - power, IR drop
     - 17.07 mW; 0.53% (3.74 mV)
   * - routing check
     - 0 violations, 0 opens of 32,998 signal nets, 0 shorts, nothing above M6
   * - DRC (KLayout deck on the GDS)
     - 0 violations in each of three runs (``so_full``, ``so_drc_seed2``,
       ``so_drc_seed3``), 36 of 88 windows a run
   * - verdict
     - SIGNOFF FAIL on ``record`` alone (the first run, with no row in
       ``runs/signoff.csv``), every other check passed; the same files with
       ``--record`` (``build/subc/so_record``): SIGNOFF PASS, 27 passed

Run m2-subc-signoff, ``make -C flow subc-signoff`` on the same layout after
the bench gained the ``eb_slip`` scenario: SIGNOFF PASS, 28 passed (bench 14
of 14, gatesim 20 of 20, mutants with no survivor, record compared), in
7 min 29 s.

.. list-table:: Clock trees on the final database, run m2-subc-route (``9_final.txt``)
   :header-rows: 1

   * - Clock, corner
     - Latency min to max, ps
     - Mean arrival, ps
     - Pin slew, ps
   * - ``core_clk``, SS
     - 155.2 to 202.6
     - 179.8
     - 37.9
   * - ``lane_clk``, SS
     - 101.3 to 131.7
     - 117.2
     - 33.4
   * - ``core_clk``, TT
     - 111.6 to 149.5
     - 132.5
     - 28.6
   * - ``lane_clk``, TT
     - 73.6 to 96.4
     - 85.6
     - 26.1
   * - ``core_clk``, FF
     - 87.8 to 121.5
     - 106.3
     - 24.8
   * - ``lane_clk``, FF
     - 58.1 to 76.8
     - 67.9
     - 23.2

Latency runs from the clock port with the SDC's ``BUFx4`` driver, over the
registers, with the 5% derates. The trees hold 212 buffers (177 ``BUFx8``,
35 ``BUFx12``): ``core_clk`` drives 2,475 flops and one clock gate with 41
flops behind it, ``lane_clk`` 1,038 flops (``logs/7_cts.log``).

.. list-table:: Clock latency that the views carry, ps, run m2-subc-route (``10_views_<corner>.txt``)
   :header-rows: 1

   * - Corner, clock
     - Min rise, fall
     - Max rise, fall
     - Mean register arrival
   * - SS, ``core_clk``
     - 141.7, 159.7
     - 170.1, 186.4
     - 157.8
   * - SS, ``lane_clk``
     - 91.0, 100.7
     - 109.0, 117.4
     - 101.1
   * - TT, ``core_clk``
     - 104.4, 111.0
     - 128.7, 136.7
     - 119.3
   * - TT, ``lane_clk``
     - 68.0, 71.7
     - 81.9, 85.4
     - 75.8
   * - FF, ``core_clk``
     - 83.5, 85.1
     - 106.4, 110.4
     - 97.3
   * - FF, ``lane_clk``
     - 54.8, 56.1
     - 66.4, 68.0
     - 61.4

Without the driver the mean arrival lies 22.0, 13.2 and 9.0 ps (SS, TT, FF)
below the flow's figures above: the delay and slew of the ``BUFx4`` that the
flow SDC puts on the clock ports. All three views passed the check for
``set_driving_cell``.

.. list-table:: Routing, run m2-subc-route
   :header-rows: 1

   * - Figure
     - Value
   * - global route after repair: use M2, M3, M4, M5, M6
     - 46.6%, 28.8%, 20.0%, 1.3%, 0.3% (21.3% in all); overflow 0
   * - wire length: global route, detailed route
     - 178,451 um; 127,466 um with 319,396 vias
   * - router markers by iteration
     - 8,151, 769, 424, 5, 0
   * - fill and decap cells
     - 38,426
   * - use map (tiles of 1.08 um, busiest layer)
     - median 28%, maximum 68%, no tile over 80%

.. list-table:: Cells of the final database, run m2-subc-route (``9_final.txt``)
   :header-rows: 1

   * - Figure
     - Value
   * - logic cells (flops 3,554, clock gate 1)
     - 28,066
   * - inverters, buffers, ties
     - 2,393, 2,230, 1
   * - all cells (taps, fill and decap aside); taps
     - 32,690; 1,108
   * - SLVT, LVT share
     - 18.4%, 18.5%
   * - utilization (cells and taps over the core)
     - 57.8% (4,420.8 of 7,645.8 um2)
   * - GDS
     - 40.6 MB

.. list-table:: Wall time of each stage, six threads, run m2-subc-route (``logs/*.time``)
   :header-rows: 1

   * - Stage
     - Seconds
   * - 7 clock trees and repair
     - 101
   * - 8.1 global route and repair
     - 92
   * - 8.2 fill and detailed route
     - 934
   * - 9 final
     - 121
   * - 10 views (LEF, SS, TT, FF)
     - 3, 21, 21, 22
   * - 11 pictures
     - 9
   * - sign-off, every check (run m2-subc-signoff)
     - 449

The pictures of the run are committed as ``runs/m2/subc/cpr_subc_place.png``,
``cpr_subc_clock.png`` and ``cpr_subc_routing.png``.

Open items
~~~~~~~~~~

* The flow's sessions hold SS, TT and FF together, and the kit's FF Liberty
  of the RVT SIMPLE cells is a later release whose XOR, XNOR and half-adder
  arcs do not match the SS ones (STA-1111): in the flow's FF figures those
  arcs keep their SS delay. Sign-off times one corner a session and is the
  reference.
* The kit's decap cells have no Liberty view, so their leakage is in no
  power figure (run m2-subc-route: 19,042 decaps among the 38,426 fill cells
  of ``9_final.def``).
* The partition is over its estimate of about 24,000 cells (24,746 logic
  and 29,919 in all at synthesis, run m9-r13h), and its die is 104.8 x
  76.7 um against the plan's 90 x 65 um.
* The scan chains are ordered on the rough placement of stage 4 and are not
  reordered after timing-driven placement or the clock tree.
* The CI check of shift mode holds ``scan_en`` at the scan flops rather
  than at the port, because OpenSTA passes no clock edge through a clock
  gate whose SE is held at 1; sign-off times those flops itself.


Top cpr_top
-----------

The top places the four partitions as hard macros from the routed
partition's views (``build/subc/views_final``: abstract LEF and one Liberty
a corner) and the eight delay-line SRAMs. Before the partition is routed, a
stand-in of the planned size serves for floorplanning and CI. Its runs are
pinned to eight threads. The floorplan and its arithmetic
are in the floorplan document.

Running
~~~~~~~

.. list-table::
   :header-rows: 1

   * - Command
     - Does
   * - ``make -C flow top``
     - every stage through placement, the reports, the layout picture and
       the floorplan check
   * - ``make -C flow top-<stage>``
     - one stage and what it needs: ``synth``, ``views``, ``floorplan``,
       ``pdn``, ``scan``, ``place``, ``reports``
   * - ``make -C flow top-fp-check``
     - the floorplan check on the placed database, into
       ``build/top/reports/floorplan_check.txt``
   * - ``make -C flow top-fp-bad``
     - the floorplan check on its committed bad case; passes only when the
       check fails there on channel n
   * - ``make -C flow top-early``
     - ``signoff run signoff/cpr_top.toml --early`` on ``TOP_EARLY_INPUT``
       (default: the synthesized netlist, as CI gives it; the placed
       database with ``TOP_EARLY_INPUT=build/top/5_place.odb``), into
       ``build/top/so_early_<input>``
   * - ``make -C flow top-times``
     - the wall time of each stage of the last run

No top target builds the partition: its views and databases enter the top's
stamps by content but are no make prerequisite. The stages after placement
have targets of their own (Back end, below).

Stages
~~~~~~

.. list-table::
   :header-rows: 1

   * - Stage
     - Script (``flow/scripts/top``)
     - Checkpoint
     - Work
   * - 0 views
     - ``0_sram_lib.tcl`` (tclsh), ``0_standin.tcl``
     - ``views/fakeregfile_64x64.lib``; ``standin/`` while the partition
       has no views
     - the SRAM's Liberty without ``internal_power`` groups and
       ``cell_leakage_power`` (the specification counts 1.5 mW an SRAM,
       which sign-off adds); a partition stand-in, marked as such: the
       abstract of the partition's floorplan database, or a LEF of the
       planned size, with estimated Liberty arcs
   * - 1 synthesis
     - ``1_synth.tcl`` (Yosys)
     - ``1_synth.v``
     - ``read_slang`` of the files of ``design.json`` with ``cpr_subc`` and
       ``fakeregfile_64x64`` black-boxed (their instances' parameters
       dropped); the partition's rules: generic synthesis with the
       Kogge-Stone carry map, flops named after their registers and mapped
       to LVT ``DFFHQNx1``, ABC at SS against 1000 ps with three flavours,
       the same don't-use list; the broadcast's stage-4 repeaters kept one
       per destination
   * - 2 floorplan
     - ``2_floorplan.tcl``
     - ``2_floorplan.odb``
     - S from the partition's size; square die, L core polygon, notch
       blockage and obstructions; partitions and SRAM columns placed by
       query; halo blockages; taps; pins by edge
   * - 3 power grid
     - ``3_pdn.tcl``
     - ``3_pdn.odb``
     - rails, M5 to M9 straps, supply pins on M9; partitions joined at their
       M6 pins from M7, SRAMs at their M4 pins from M5
   * - 4 scan
     - ``4_scan.tcl``
     - ``4_scan.odb``
     - the partition's method (scan twins by odb, rough placement, chains
       in a U by location) for the top's own flops: chains 20 and 21 on
       ``core_clk``, 22 on ``axi_clk``; the four reset-synchronizer flops
       stay out
   * - 5 placement
     - ``5_place.tcl``
     - ``5_place.odb``, ``.def``
     - ABC's buffers removed, port buffers, timing-driven global placement,
       ``repair_design``, ``repair_timing -setup``, detailed placement
   * - 6 reports
     - ``6_reports.tcl``; ``layout_image.py`` (shared)
     - none
     - setup by capturing clock and by class, hold before the tree, cells
       and threshold voltages, utilization; ``reports/5_place.png``

Settings
~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Setting
     - Value
     - Reason
   * - Threads
     - 8 (``TOP_THREADS``), pinned
     - runs repeat exactly; the top runs after the partition, never beside
       it
   * - Timing mode in the flow
     - func with ``scan_en`` and ``test_mode`` held, as sign-off holds them
     - the partitions' views time their test pins as data; left free, a
       test pin's route to the far partition led repair
   * - Rows beside a macro
     - 0.5 um halo, as a hard placement blockage too
     - ``tapcell`` cuts rows 2 um clear unless told, which left 1 um of the
       5 um beside the SRAMs and failed detailed placement
   * - Edge rows
     - rows on the die's bottom and top edges and under the notch removed
     - their rails lie where no strap via can stand
   * - Placement density
     - 0.60
     - the top's cells fill 15% of the free area; each group stays compact
       beside the macros it serves
   * - Cells in the notch
     - moved to the nearest face before detailed placement
     - repair buffers on a Steiner route can land there, beyond the
       legalizer's search
   * - Signal layers
     - M2 to M7, clock M4 to M7
     - M8 and M9 carry power
   * - M8 and M9 resistance
     - 8.4e-3 and 8.9e-3 ohm a square (``set_layer_rc``)
     - the platform gives them none
   * - Setup margin
     - 0
     - the SDC carries the uncertainty and the derates; hold is left to the
       stage after the clock tree

Constraints
~~~~~~~~~~~

``constraints/cpr_top.sdc`` (ps and fF) serves both modes by
``SIGNOFF_MODE`` (``func`` by default). The flow alone sets
``SDC_SCAN_FREE`` and ``SDC_NO_DRIVER``, as for the partition.

.. list-table::
   :header-rows: 1

   * - Item
     - func
     - shift
   * - ``core_clk``, ``lane_clk0`` to ``lane_clk3``
     - 1000 ps, uncertainty 30 setup, 8 hold
     - 10000 ps, the same uncertainty
   * - ``axi_clk``
     - 2000 ps, edges aligned with ``core_clk``, uncertainty 60 and 8
     - 10000 ps
   * - ``scan_en``, ``test_mode``
     - case analysis 0
     - case analysis 1
   * - derates
     - 5% early and late on cells and nets; 10% on ``fakeregfile_64x64``
       (typical view only)
     - the same
   * - ``lane<k>_*``
     - 80 to 450 ps after ``lane_clk<k>`` at its pin
     - 80 to 450 ps from the mean clock arrival
   * - ``out<k>_*``
     - 0 to 400 ps to ``core_clk``, mean arrival
     - the same
   * - ``s_axi_*``
     - 0 to 1000 ps in and out to ``axi_clk``, mean arrival
     - the same
   * - ``scan_in``, ``scan_out``
     - 0 to 40% of the chain clock's period each way, mean arrival (400 ps;
       800 ps on chain 22)
     - 4000 ps
   * - drivers, loads
     - ``BUFx4_ASAP7_75t_R`` on every input, clocks too; 5 fF on every
       output
     - the same

The scan budgets are the project's own: a tester drives and samples the
chains with 40% of the period outside each way; a chain is timed against
its own clock (chain 5k on ``lane_clk<k>``, the other partition chains and
20 and 21 on ``core_clk``, 22 on ``axi_clk``). In scan shift the functional
ports keep their functional budgets. The sign-off configuration lists these
entries under ``[[timing.port]]``.

Exceptions: ``rst_n`` carries ``set_max_delay -ignore_clock_latency 1000``
and ``set_false_path -hold`` (asserted asynchronously, released through each
domain's synchronizer). The ``axi_clk`` to ``core_clk`` crossings are timed
as single-cycle paths, with no exception (``related_clocks`` in the sign-off
configuration). The lane clocks reach only the partitions' pins at this
level; their crossings lie inside the partitions. There is no clock group
and no other false path.

Results
~~~~~~~

From ``make -C flow top`` with the partition's placed views of 104.760 x
76.680 um: reports ``build/top/reports/6_timing.txt`` and
``5_place.txt``, picture ``build/top/reports/5_place.png``. Timing is at SS,
mode func, with placement parasitics and ideal clocks; the partitions count
by their Liberty views, and the SRAMs by the kit's typical view with 10%
derate, so these figures are estimates.

.. list-table:: Placed setup slack
   :header-rows: 1

   * - Clock or class
     - Worst slack
     - Path
   * - ``core_clk``
     - +120.8 ps
     - ``u_bc`` stage 1 frequency to the stage-2 walk-off product
   * - ``axi_clk``
     - +227.7 ps
     - ``s_axi_araddr`` to the read-data register
   * - lane clocks
     - +141.2 ps
     - partition 3's lane scan chain to ``scan_out[15]``
   * - delay line
     - +235.4 ps
     - ``cfg_delay`` to a fill counter
   * - broadcast
     - +120.8 ps
     - as ``core_clk``
   * - AXI
     - +227.7 ps
     - as ``axi_clk``

No setup endpoint fails. Before the tree, hold is met with ideal clocks
(worst 8.7 ps, ``scan_in[22]`` into the first flop of chain 22).

.. list-table:: Top cells, partitions and SRAMs aside
   :header-rows: 1

   * - Count
     - Synthesized
     - Placed
   * - logic (flops 2,348, clock gates 4)
     - 10,144
     - 10,144
   * - inverters, buffers, ties
     - 3,258
     - 4,179
   * - all cells (taps aside)
     - 13,402
     - 14,323
   * - SLVT share
     - 27.7%
     - 19.9%
   * - taps
     - -
     - 6,590

The top's cells (2,227.8 um2, taps included) fill 15.1% of the L's free area
(14,718.2 um2). The partition's own utilization is 56.4%.

.. list-table:: Wall time of each stage (four threads)
   :header-rows: 1

   * - Stage
     - Seconds
   * - 1 synthesis
     - 34
   * - 2 floorplan
     - 20
   * - 3 power grid
     - 52
   * - 4 scan
     - 20
   * - 5 placement
     - 108
   * - 6 reports, picture
     - 15

``signoff run signoff/cpr_top.toml --early`` gave SIGNOFF PARTIAL on the
synthesized netlist (lock, sdc, constrained, exceptions) and on the placed
database (the same and the tap rule).

Back end
~~~~~~~~

Stages 7 to 10 take the placed top to a routed, filled layout with its
netlist, parasitics and a GDS that holds the partitions' own layout. The
targets are in ``flow/top_back.mk``, the scripts in ``flow/scripts/top``;
stages 7 to 9 share the loading, clock reports and cell moves of
``back_common.tcl``.

Running
^^^^^^^

.. list-table::
   :header-rows: 1

   * - Command
     - Does
   * - ``make -C flow top-back``
     - stages 7 to 10, and first every stage before them that is out of
       date
   * - ``make -C flow top-cts``
     - 7 clock trees, balancing, SRAM clocks, repair at SS and FF
   * - ``make -C flow top-route``
     - 8.0 clock route, 8.1 global route and repair, 8.2 fill and detailed
       route, with its reroute rounds
   * - ``make -C flow top-eco``
     - 8.3 timing ECO on extracted parasitics, a round a session while
       anything fails, and its route attempts
   * - ``make -C flow top-final``
     - 9 final database, DEF, netlist, SPEF, merged GDS and reports
   * - ``make -C flow top-images``
     - 10 pictures of the clock trees and the routing
   * - ``make -C flow top-signoff``
     - ``signoff run signoff/cpr_top.toml -j 8 -D subc_views=<TOP_SUBC_DIR>
       --out build/top/so_full`` on ``9_final.odb`` and ``9_final.gds``,
       every check; ``TOP_SIGNOFF_ARGS=--record`` writes the figures to
       ``runs/signoff.csv``

Outputs go to ``build/top`` beside the front end's: the checkpoints
``7_cts.odb`` to ``8_3_eco.odb``, ``9_final.{odb,def,v,spef,gds}``, and in
``reports/`` the stage reports and ``10_*.png``.

The back end runs on ``TOP_THREADS``, as the front end. The stamps of
stages 7 to 9 hold their make variables by value (the thread count in
stages 7 to 8.3) and the partition's LEF and Liberty by content (stage 9
its GDS too), so new partition views start the tree again. ``SUBC_FINAL_GDS`` (default ``build/subc/9_final.gds``) names
the partition's layout; no top target builds it. ``TOP_BACK_REUSE_PLACE=1``
takes ``5_place.odb`` as it stands: it is hashed into the stamp of stage 7
but never rebuilt. The pictures follow make's dates.

Stages
^^^^^^

.. list-table::
   :header-rows: 1

   * - Stage
     - Script
     - Checkpoint
     - Work
   * - 7 clock trees and repair
     - ``7_cts.tcl``
     - ``7_cts.odb``
     - SS and FF in one session on placement parasitics; the ``core_clk``
       trunk, branches and register tree, the ``axi_clk`` tree, leaves
       levelled, balance, SRAM clocks and lane clock drivers (Clock trees,
       below); the SDC read again with the clocks propagated; cells moved
       off the notch and the macros, detailed placement; a tie cell for each
       constant load; ``repair_design``, ``repair_timing`` for setup, then
       for hold; cells moved again, legalization, supply check;
       ``reports/7_cts.txt``: clock arrivals as built, levelled, balanced
       and after repair, delay chains, SRAM clock leads, slack by clock and
       corner
   * - 8.0 clock route
     - ``8_0_clock_route.tcl``
     - ``8_0_clock_route.segs``
     - global route of the hand-built clock nets alone (trunk, root,
       branches, delay chains, SRAM gate branches), so that channel n's
       signals cannot push a branch round a partition;
       ``reports/8_0_clock_route.txt`` (each net's length)
   * - 8.1 global route and repair
     - ``8_1_global_route.tcl``
     - ``8_1_global_route.odb``
     - global route, which stops with an error while overflow remains; the
       clock routes of stage 8.0 laid over it; global-route parasitics; ``repair_design``, setup and hold repair,
       cells moved off the notch and the macros, detailed placement inside
       an incremental global route; ``reports/8_1_global_route.txt``
       (congestion, clock arrivals, slack, cells, utilization),
       ``8_1_congestion.rpt`` and ``8_1_congestion_repair.rpt``
   * - 8.2 fill and detailed route
     - ``8_2_route.tcl``
     - ``8_2_route.odb``
     - decap and filler cells in every free site; the tree's non-default
       rule cleared on port nets; 0.1 um routing keep-outs on M3 along the
       notch's west face and on M4 along its south face, below the output
       pins there; detailed route, at most 64 iterations; the router's
       markers in ``reports/8_2_route_drc.rpt``, their count and the fill
       count in ``8_2_route.txt``
   * - 8.2 reroute rounds, while markers are left (at most three)
     - ``8_2_reroute.tcl``, a session a round
     - ``8_2_route.odb``
     - each marker's box blocked on its layer, grown by 0.1, 0.2 and 0.4
       um in rounds 1 to 3; the marked nets' wires removed; detailed route;
       the blockages removed; the round's input report kept as
       ``reports/8_2_route_drc_round<n>.rpt`` and its figures in
       ``8_2_reroute_round<n>.txt``; markers left after round 3 stop the
       stage, with the database kept as ``8_2_route_markers.odb``
   * - 8.3 timing ECO
     - ``8_3_eco.tcl``, a session a round (ECO rounds, below)
     - ``8_3_eco_placed.odb``
     - extracted parasitics, repair, legalization of the new and resized
       cells, the changed nets' wires removed, fill again;
       ``reports/8_3_eco.txt`` (every round's report)
   * - 8.3 route attempts, for each ECO round that repairs (at most six)
     - ``8_3_eco_route.tcl``, a session an attempt
     - ``8_3_eco.odb``
     - from the round's placed database: the nets listed in
       ``8_3_eco_strip.txt`` stripped as well; detailed route of the nets
       without wires, at most 64 iterations; the figures in
       ``8_3_eco_round<k>_route<n>.txt``; an attempt's markers in
       ``reports/8_3_eco_drc_round<k>_route<n>.rpt``. A sixth attempt that
       fails stops the stage
   * - 9 final
     - ``9_final.tcl``, ``merge_gds.py``
     - ``9_final.odb``, ``.def``, ``.v``, ``.spef``, ``.gds``
     - nets that share an instance's name renamed (Clock trees, below);
       database, DEF and netlist (taps, fill and decap left out); GDS by
       KLayout from the DEF and the kit's cell GDS, then the partition's
       layout merged into each ``cpr_subc`` cell; extraction; timing at SS,
       TT and FF on the SPEF in modes func and shift;
       ``reports/9_final.txt`` and ``9_final_paths.txt`` (the worst setup
       path at SS and hold path at FF of ``core_clk``, ``axi_clk`` and the
       lane clocks, in full)
   * - 10 pictures
     - ``10_images.py`` (KLayout)
     - none
     - from ``9_final.def``: ``reports/10_clock.png``, clock wires by part
       (``core_clk`` trunk, root and partition branches red, its register
       tree orange, the SRAM gates' branches and SRAM clocks green,
       ``axi_clk`` blue, lane clocks purple) over the flops, clock cells and
       macros; ``10_routing.png``, signal wires by layer beside a map of
       routing use

Clock trees
^^^^^^^^^^^

``core_clk`` enters at the southwest corner. A trunk of repeaters, at most
65 um apart, runs up corridor c1 to the middle of the band between P1 and
P2, east along it and north to the root at the L's inner corner. From the
root run:

* a branch to each partition's ``core_clk`` pin: a driver beside the pin,
  sized for its load, and a repeater where the path from the root turns;
* a branch to each delay line's SRAM clock gate, built the same way;
* the net of the top's own registers, on which the tree builder builds the
  register tree, as it builds ``axi_clk``'s from its port.

The trunk, the branches and the delay chains use cells that the tree
builder's list leaves out, so that it takes them for the design's own and
builds nothing over them. Where a branch point of the tree falls on a
macro, the tree builder moves its buffer to the nearest free place, which
can lie far from its registers; such a buffer goes back beside its loads.

The leaves are then levelled, since sign-off holds registers on port paths
to 50 ps about the mean. Every group of registers on one driver whose mean
arrival lies more than a 30 ps window before the latest group's gets a chain
of delay buffers up to the window's edge. Groups inside the window stay as
built. Levelling every group up to the latest would add clock buffers and
power for a spread that the port check does not need (Greenfinch-CPR power
recovery, section The measures). Then ``core_clk`` is balanced, within 10 ps
at SS: the top's registers against the partitions' flops, that is a partition
pin's arrival plus the partition's own pin-to-flop latency
(``TOP_SUBC_LATENCY``). When the flops come later, the register tree waits
behind a delay chain; each partition branch then gets a chain until its pin
leads the top's registers by that latency. ``axi_clk`` is delayed until its
registers in the register file meet ``core_clk``'s there, where the two
clocks cross.

SRAM clocks. Each line's clock gate (an ``ICGx1``) leaves the register net
before the tree is built: the tree builder would put the SRAMs on a macro
tree with the partitions, and a gate on a leaf would clock its SRAMs after
the line's registers. The gate drives a buffer beside it, which drives a
buffer beside each of its SRAMs' clock pins, since the gate is too weak for
the wires to both SRAMs. The gate comes back on a branch of its own from the
root, delayed until its SRAMs' clock pins lead the line's registers by
``SRAM_CLOCK_LEAD``.

Lane clocks. Each ``lane_clk<k>`` port drives its partition's pin through
one driver beside the port; the top has no sink of its own on them.

Net names. Every buffer that the stage inserts drives a net named apart
from it (a ``clock_level`` buffer drives a ``clock_level_net`` net). A SPEF reader takes a
net's node ``NAME:0`` for a pin of an instance of the same name and drops
the net's parasitics (STA-1652). Stage 9 renames any net that still shares
an instance's name and writes the count to its log; it should find none.

Cells moved before legalization. Before each detailed placement of stages 7
and 8.1, cells in the notch go to its nearest face, and cells over a macro
to the nearest side of that macro that faces the core; stage 8.3 moves its
new cells off the macros. ``repair_design`` can put a long wire's buffer on
the straight line from its driver to its load, over a partition, and from
there the nearest row lies beyond the detailed placer's reach: run m3-r1
stopped in stage 7 with DPL-0036 on such a buffer over ``u_sc2``.

ECO rounds
^^^^^^^^^^

Stage 8.3 repairs the routed top on extracted parasitics, in rounds. make
runs each round in an OpenROAD session of its own (target
``top-eco-round``), on the database of the round before: at most three
rounds of repair, then a last session that only measures. A round:

#. extracts its input in a session of its own (extraction drops the
   router's patches from the database in memory) and reads the SPEF at SS
   and FF, with the SDC as after the tree;
#. counts what fails: setup at SS under ``TOP_ECO_SETUP_MARGIN``, hold at
   FF under ``TOP_ECO_HOLD_MARGIN``, and pins over their slew or
   capacitance limit at either corner; when nothing fails, it writes
   ``8_3_eco.clean`` and make stops there;
#. marks the port nets do-not-touch, removes the fill and, inside an
   incremental global route, runs ``repair_design``, setup repair and hold
   repair;
#. locks every cell that was placed before, moves the new and resized
   cells off the macros and legalizes them alone;
#. destroys the wires of each net whose pins changed or moved, ends the
   incremental global route, fills again and writes its placed database;
#. routes those nets in detail, in attempts of a session each (target
   ``top-eco-route-attempt``), every attempt from the placed database. An
   attempt that stops on DRT-1231 (a pin without an access point) has its
   pins listed in ``8_3_eco_strip.txt``, one that leaves router markers its
   marked nets, and the next attempt strips the listed nets too.

The last round's database becomes ``8_3_eco.odb``. When the measuring
session still finds a failure, its report says so and the stage ends
without error: sign-off judges what is left.

A round's buffers and reroutes change what the next extraction reads: in run
m3-eco a slew repair cost a ``core_clk`` path setup that only the next
extraction showed, hence rounds while anything fails. A second incremental
global route in one session stopped with RSZ-0074 in the same run, hence a
session a round. Only the new and resized cells move, so that the rest of
the placement and its global routes stay. In the first tries of run
m4-signoff (runs m4-try1 and m4-try2) an incremental detailed route, which
keeps the unchanged nets' wires, stopped on DRT-1231 at an untouched flop,
and with that flop's wires gone, at another one in the next pass; a hold
buffer on ``scan_in[20]`` had also rerouted that port net along the crowded
west edge into 21 markers that no pass cleared. Hence the port nets stay as
they are. Routed wires can take a net over its slew limit at FF, where the
Liberty limit is tightest, which is why each round runs ``repair_design``
first.

From run m4-signoff to run m9-r13f each round routed every net again from
no wires. In run m9-r13f that route left one M4 marker at ``u_sc1``'s pin
face. On that database (run m9-probe-eco-reroute) a new session with
nothing blocked repeated it marker for marker; with the router's net order
seeded (``-or_seed 1 -or_k 1``) it stalled at 10 markers, and with the
marker's box blocked, 0.1 um clear of the partition's pins, at 8. A route
of the marked net alone, with the other wires kept, stopped on DRT-1231 at
two flops far from it. The route attempts take that path further: each
attempt strips the nets whose pins lost their access point, up to six
times.

Settings
^^^^^^^^

.. list-table::
   :header-rows: 1

   * - Setting
     - Value
     - Reason
   * - Corners in a session
     - SS and FF (stages 7, 8.1, 8.3); SS, TT and FF (stage 9)
     - hold is repaired at FF while setup binds at SS; no generated clock
       exists at this level, so nothing mixes the corners' latencies
   * - ``TOP_SUBC_LATENCY``
     - ``view``
     - the partitions' pin-to-flop latency of ``core_clk`` (ps) that the
       top's registers are balanced to; ``view`` reads it from the slow
       view, midway between its minimum and maximum clock tree path (a view
       with ideal clocks gives 0)
   * - ``SRAM_CLOCK_LEAD``
     - 40 ps
     - the SRAM's 50 ps hold on its inputs; its read and write ports have
       setup to spare
   * - Clock cells
     - tree ``BUFx4``, ``BUFx8``, ``BUFx12``, root ``BUFx12``; trunk
       ``BUFx16f``; branch drivers ``BUFx12f`` to ``BUFx24`` by load; delay
       chains ``BUFx4f``; SRAM clocks ``BUFx12f``; all LVT
     - LVT, as the flops; an SRAM clock pin takes 25 fF, and a ``BUFx4``
       gave 161 ps of slew on a pair
   * - Electrical repair (stages 7 and 8.1)
     - ``repair_design`` with ``scan_en`` and ``test_mode`` free, wires
       over 100 um buffered, 10% slew and capacitance margin; ``BUFx10`` to
       ``BUFx24`` held back for that repair alone, so long-wire repeaters
       are at most ``BUFx8``
     - case analysis holds the test controls, and ``repair_design`` leaves
       a constant net as it is, while sign-off times every net; a long
       wire's slew at its far pin escapes ``repair_design``'s own measure;
       the margin covers the move from estimated to extracted wires (run
       m3-r1: a net that met its slew limit at global route was over it at
       FF after routing); the smaller repeaters meet the same slew and setup
       for less power (Greenfinch-CPR power recovery, section The measures)
   * - Tie cells
     - one for each load, beside it
     - sign-off times a constant net like any other
   * - ``TOP_HOLD_MARGIN``
     - 15 ps (stages 7 and 8.1)
     - the move to extracted parasitics and flat timing
   * - ``TOP_SETUP_MARGIN``
     - 10 ps (stage 8.1; stage 7 repairs setup without margin)
     - the move to extracted parasitics and the partitions' flops behind
       their views (the global route script; ``top_back.mk`` gives no
       reason)
   * - ``TOP_ECO_SETUP_MARGIN``, ``TOP_ECO_HOLD_MARGIN``
     - 12 ps, 8 ps
     - what separates the flow's extracted timing from sign-off's, which
       extracts afresh and times one corner a session
   * - ECO rounds
     - three of repair at most, then one that measures
     - each repair changes what the next extraction reads
   * - Cells off the notch and the macros
     - before each legalization
     - DPL-0036 in run m3-r1
   * - Global-route capacity
     - 0.25 less on M2 to M7
     - the platform's figure
   * - Port nets
     - the tree's non-default rule cleared (stage 8.2)
     - ``axi_clk``'s pin stands 24 nm from ``core_clk``'s on M5, where
       double spacing cannot be kept
   * - Fill, write order in stage 9, extraction, use map tile
     - as in the partition's back end
     - the same
   * - GDS
     - the kit's cells; the partition's layout from ``SUBC_FINAL_GDS`` in
       each ``cpr_subc`` cell; the SRAM's cell empty
     - the SRAM's LEF has no layout behind it, so it stays a black box to
       sign-off

Results
^^^^^^^

The figures of the back end and of both levels' sign-off, from ``make
signoff`` on an empty build, are in the Milestone 3 run record.

Open items
~~~~~~~~~~

* pdngen also makes small supply pin shapes where the M1, M2, M6 and M8
  straps meet the die's edge, beside the M9 pins that were asked for.
* The ECO stage ends without error when its measuring session still finds
  a failure; only sign-off then shows it.
* The back end's sessions load SS and FF together, so its FF figures carry
  the kit's Liberty mismatch (STA-1111) that the partition's open items
  describe; sign-off times one corner a session and is the reference.
* The SRAM has no layout: its GDS cell stays empty, and the layout checks
  see it as a black box.
* The clock tree script gives no reason for its sink clusters (at most 20
  sinks within 40 um), its balance tolerance or the distance (25 um)
  beyond which a tree buffer is moved to its loads.
