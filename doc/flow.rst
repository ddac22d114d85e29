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
