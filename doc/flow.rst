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

Every tool run is pinned to eight threads so that runs repeat exactly.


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
     - die from the cell area at 58%, rows, tracks, taps, pins by edge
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
   * - Utilization
     - 58% of the core
     - the specification's figure, over the synthesized cell area plus the
       scan flops' growth
   * - Die grid
     - width 0.216 + 0.432 j um, height 1.08 + 2.16 i um
     - mirrored MX or MY, the M4 and M5 pins stay on the top's tracks; the
       core keeps an even number of rows
   * - Aspect
     - 65 / 90
     - the first floorplan's partition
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
     - 25 ps
     - 25 ps
     - the fastest top flop's clock-to-output at FF with no wire
       (``DFFHQNx1``, LVT, 28 ps at 0.72 fF), rounded down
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

Placement (run: ``make -C flow subc``, ``build/subc/reports/5_2_place.txt``),
at SS with the flow SDC:

.. list-table::
   :header-rows: 1

   * - Figure
     - Value
   * - die
     - 104.760 x 76.680 um (core 102.600 x 74.520 um)
   * - worst setup slack, ``core_clk`` (TNS)
     - +6.5 ps (0), on ``cfg_ki`` into ``u_loop.f_q``
   * - worst setup slack, ``lane_clk`` (TNS)
     - +123.9 ps (0)
   * - worst register path: rotator, loop, table, table fan-out
     - +152.8, +132.4, +212.9, +732.9 ps
   * - worst register path: buffer, deskew, slicer and sum
     - +677.2 (Gray pointer against 800 ps), +137.7, +180.5 ps
   * - placed cells (taps aside), logic cells
     - 31,565, 27,878
   * - SLVT share
     - 16.7%
   * - utilization (cells and taps over the core)
     - 56.4%
   * - scan chains
     - lane 1,036 flops; core 625, 626, 625, 626; 4 reset synchronizer
       flops left out

Stage wall times of the same run, on eight threads of a shared machine:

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
the placed database with ideal clocks: they carry no clock insertion delay
until the block has a tree.

Open items
~~~~~~~~~~

* The clock tree, hold repair, routing and the GDS are not in the flow yet;
  ``signoff/cpr_subc.toml`` names the placed database and no GDS.
* The partition is 37% over the planned cell count at the smallest depth,
  and its die is 104.8 x 76.7 um against the plan's 90 x 65 um.
* The configuration inputs ``cfg_kp``, ``cfg_ki`` and ``cfg_kr`` feed the
  loop's shifters without a register, so the worst ``core_clk`` path runs
  from a port; a register at the pins would end it.
* The scan chains are ordered on the rough placement of stage 4 and are not
  reordered after timing-driven placement.
* The CI check of shift mode holds ``scan_en`` at the scan flops rather
  than at the port, because OpenSTA passes no clock edge through a clock
  gate whose SE is held at 1; sign-off times those flops itself.


Top cpr_top
-----------

The top places the four partitions as hard macros from the partition's
placed views (``build/subc/views``: abstract LEF and one Liberty a corner)
and the eight delay-line SRAMs. Its runs are pinned to four threads, so that
they repeat exactly beside the partition's. The floorplan and its arithmetic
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
stamps by content but are no make prerequisite.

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
     - 4
     - the top's share of the machine, pinned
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

Open items
~~~~~~~~~~

* Clock tree, hold repair, routing and the routed checks are not run yet;
  the SRAMs' clock pins are to be taken off the tree builder's macro tree
  before it runs and hung on the register tree after, and the GDS merge must
  allow the SRAM's empty cell.
* Corridor c1 carries 272 pins in 10 um on M3 and M5; its global routing is
  not yet seen.
* pdngen also makes small supply pin shapes where the M1, M2, M6 and M8
  straps meet the die's edge, beside the M9 pins that were asked for.
* The power grid's drop is not analysed yet, and no supply source points are
  set.
