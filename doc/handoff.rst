Greenfinch-CPR hand-off views
=============================

This guide describes the views of ``cpr_top`` that you hand to the team that
integrates the block into the DSP: its layout, its abstract, its timing
models, its netlists with their parasitics and its constraints. The flow
writes every file from the routed and signed-off databases of both levels;
nothing is edited by hand.


Running
-------

.. list-table::
   :header-rows: 1

   * - Command
     - Does
   * - ``make -C flow handoff``
     - every view below, into ``build/handoff``; with ``MANIFEST.txt``, the
       checksum and source of each file
   * - ``make -C flow handoff-check``
     - the timing models against flat timing of the netlists; report in
       ``build/handoff/work/check/report.txt``
   * - ``make -C flow handoff-check-bad``
     - the same check on a model with one arc made 100 ps late; passes only
       when the check fails on that arc
   * - ``make -C flow handoff-check-lef``
     - a route test of the abstract; report in
       ``build/handoff/work/route/report.txt``
   * - ``make -C flow handoff-check-lef-bad``
     - the route test on the abstract with its pins covered; passes only
       when the test fails

Run the targets without ``-j``: each OpenROAD or OpenSTA session takes four
threads (``HANDOFF_THREADS``). The inputs default to ``build/top/9_final.*``,
``build/subc/9_final.*``, the partition's views in
``build/subc/views_final`` and the SRAM's run-time Liberty
``build/top/views/fakeregfile_64x64.lib``; the make variables
``HANDOFF_TOP_ODB``, ``HANDOFF_TOP_GDS``, ``HANDOFF_TOP_NETLIST``,
``HANDOFF_TOP_SPEF``, ``HANDOFF_SUBC_ODB``, ``HANDOFF_SUBC_NETLIST``,
``HANDOFF_SUBC_SPEF``, ``HANDOFF_SUBC_VIEWS``, ``HANDOFF_SRAM_LIB`` and
``HANDOFF_DIR`` name others. No hand-off target builds its inputs; a missing
one stops the stage. Logs, reports and stamps go to ``build/handoff/work``.


Files
-----

.. list-table::
   :header-rows: 1

   * - File
     - What it is
     - Made by
   * - ``cpr_top.gds``
     - the layout: the top's cells and wires, and each partition's own
       layout in its cell ``cpr_subc``; the SRAM ``fakeregfile_64x64`` is an
       empty cell, since the kit gives no layout for it
     - a copy of the top's merged GDS; the stage reads it back and stops
       unless ``cpr_top`` is the only top cell and holds four instances of
       a ``cpr_subc`` with shapes
   * - ``cpr_top.lef``
     - the abstract (below)
     - ``flow/scripts/handoff/2_abstract.tcl``
   * - ``cpr_top_SS.lib``, ``_TT.lib``, ``_FF.lib``
     - the timing models, mode func (below)
     - ``flow/scripts/handoff/3_timing_model.tcl``, one session a corner
   * - ``cpr_top.v``, ``cpr_subc.v``
     - the gate netlists; the top instantiates ``cpr_subc`` four times
       (``u_sc0`` to ``u_sc3``) and the SRAM eight times
     - copies of the flows' final netlists
   * - ``cpr_top.spef``, ``cpr_subc.spef``
     - the extracted parasitics of each level; the partition's file serves
       each of its four copies
     - copies of the flows' final SPEF; the kit has one set of extraction
       rules, so one file a level serves SS, TT and FF
   * - ``cpr_top_func.sdc``, ``_shift.sdc``; ``cpr_subc_func.sdc``,
       ``_shift.sdc``
     - the constraints of each level and mode (below)
     - ``flow/scripts/handoff/4_sdc.tcl``


The abstract
------------

The block is an L: its square bounding box less the northeast quarter, the
notch, which this group's FEC decoder takes (Greenfinch-CPR top floorplan,
The L outline). LEF gives a macro one rectangle, ``SIZE``, and the usual way
to mark a rectilinear block's own outline, an ``OVERLAP`` layer, is not
defined in the kit's technology LEF. The abstract is therefore a
rectangular ``CLASS BLOCK`` macro of the whole box, 254.88 x 254.88 um, and
the notch is part of it:

* your placer keeps every cell and block out of the notch, as out of the L;
* obstructions cover the whole box on M1 to M9, the notch included, so that
  nothing routes into the block or the notch;
* Pad, which the block does not use, is left free over both.

Place nothing in the notch unless you are told to; for the FEC decoder, the
block's owner gives a view with the notch's obstructions taken out.

The pins stay reachable:

* each pin has a hole in the obstructions of its layer, with that layer's
  wide-metal spacing around it (72 nm on M4 to M7, 1 um on M8 and M9): the
  obstructions are wide metal to a router, and with the plain spacing some
  pins had no access point;
* the 617 signal pins on the die's west and south edges are reached from
  outside the box;
* the 452 outputs on the notch's two faces (``out0``, ``out1`` on its west
  face on M4, ``out2``, ``out3`` on its south face on M5) are reached
  through four corridors, one a group, open on M2 to M7 from the face to the
  box's east or north edge, as wide as the group and a spacing either side;
  the LEF's comments give each corridor's box;
* ``VDD`` and ``VSS`` are the grid's M9 straps, which you reach from Pad or
  by abutment.

The route test places the macro in a die with 28.8 um around it and routes,
on M2 to M7, a port to each of eleven pins: three on the die's edges and the
first and last pin of each corridor group. The router finds access for
every pin of the macro on the way. The bad case covers each layer whole, as
OpenROAD's own ``write_abstract_lef -bloat_occupied_layers`` does; the
router then finds a pin with no access point and the test fails.


The timing models
-----------------

Each model is OpenSTA's ``write_timing_model`` of the routed netlists at
one corner, one ``sta`` session a corner (with several corners loaded,
every model would take the slow corner's clock-to-output):

* the top's netlist and SPEF, the partition's netlist and SPEF in each of
  the four copies, linked flat, the SRAM by its typical view, the kit's
  cells of the corner;
* ``constraints/cpr_top.sdc`` in mode func with ``SDC_NO_DRIVER`` set, so
  without ``set_driving_cell``, which the model would count into every input
  arc (the stage stops if the constraints as read still hold one);
  ``scan_en`` and ``test_mode`` held at 0, as sign-off holds them;
* clocks propagated: the arcs carry the built tree's insertion delay.

The arcs carry no derate, clock uncertainty or port budget: you set those
in your own constraints. Setup and hold arcs are scalars; clock-to-output
arcs are tables over the load on the port. Of the 1,071 pins, 41 have no
arc: the supplies, ``scan_en`` and ``test_mode`` (held), and the register
file's unread and constant AXI bits (20 of ``s_axi_wdata``, 9 of
``s_axi_rdata``, two each of ``s_axi_araddr``, ``s_axi_awaddr`` and
``s_axi_wstrb``, one each of ``s_axi_bresp`` and ``s_axi_rresp``). There is
no model of mode shift; time scan shift on the netlists with the shift
constraints.

The stage makes two corrections, each stated in the model's header:

* Clock tree paths. The installed ``write_timing_model`` picked a clock's
  extreme sink by its latency but, where that sink was a partition's pin,
  wrote the arrival at the pin alone (90 to 190 ps short at SS, run
  m3-handoff, when the partitions were read by their views). The stage
  computes every ``min_clock_tree_path`` and ``max_clock_tree_path`` again
  over the clock's sinks and writes them in; on the flat netlists the two
  agree.
* Output loads. The top's constraints load every output with 5 fF. OpenSTA
  keeps a load that is present when it first reduces a net's parasitics, so
  a model written after the SPEF counted it twice into every output table
  (13 ps at SS on ``out0_data[0]``, found by the check below). The stage
  sets the outputs' load to 0 before it reads the SPEF.

The SRAM has a typical view only, used at every corner, so any port arc
whose path crosses an SRAM is an estimate at SS and FF. The stage lists such
arcs in the model's header and its report, after it has shown that the same
query finds the register paths into and out of the SRAMs: there are none.
The SRAMs' clock pins still load the core_clk tree, at their typical pin
capacitance.


The constraints
---------------

Each file is ``write_sdc`` from an OpenROAD session of the level's routed
database and SPEF at SS, TT and FF together, with ``SIGNOFF_MODE`` set to
the mode and the constraints read as sign-off reads them: clocks propagated,
``scan_en`` and ``test_mode`` held, drivers and loads set. This was chosen
over the committed SDC with its mode fixed: that file sources the sign-off
command's helper, which you do not have, and finds its port budgets'
reference registers at run time. The written file names every object: each
port budget counts from the clock pin of the register nearest the mean clock
arrival at all three corners (``u_dl1.ram_hi.write_data[3]_reg`` for
core_clk and ``u_regs.delay_q[3]_reg`` for axi_clk in the top, run
m4-handoff). Sign-off, one corner a session, may pick a neighbour of the
same arrival. The SRAM's derate lines appear once for each corner read; they
are the same.

For flat timing across the levels, apply the partition's constraints' inner
exceptions to each copy, as described in Greenfinch-CPR flat timing, What a
run does.


The check of the models
-----------------------

``scripts/handoff/check_views.py`` reads each model's Liberty and compares
a few of its port arcs, rise and fall, with the same arcs in flat timing of
the netlists: one ``sta`` session a corner on the top's netlist with the
partition's netlist in each copy, the top's SPEF and the partition's SPEF
once for each copy, clocks propagated, no derate or uncertainty, a zero
delay against the clock on each measured port and 5 fF on each output. A
setup arc is the data delay less the capture clock's latency plus the
register's setup time, a hold arc the reverse, as ``write_timing_model``
counts them; the model's output tables are read at 5 fF. It also has
OpenSTA read each model. It prints a PASS or FAIL line an arc, ends in
``HANDOFF CHECK PASS`` or ``FAIL`` and exits 0 or 1; when it cannot measure
(a missing file, arc or figure, a failed session, drivers with loads but
no parasitics) it ends in ``HANDOFF CHECK ERROR`` and exits 2.

The tolerance is 8 ps, the hold uncertainty that the top's constraints set
on every clock: it is all the margin a hold check keeps for errors of the
views, and a model's clock-to-output arc serves your hold checks as well as
your setup checks.

.. list-table:: Model against flat, run m4-handoff (SS, rising edge; worst
   difference over the corners and edges)
   :header-rows: 1

   * - Arc
     - Model ps
     - Flat ps
     - Worst difference ps
   * - setup ``lane0_data[0]`` to lane_clk0
     - 12.6
     - 12.6
     - 0.0
   * - hold ``lane0_data[0]`` to lane_clk0
     - 10.7
     - 10.7
     - 0.0
   * - setup ``lane3_valid`` to lane_clk3
     - 1.6
     - 1.6
     - 0.0
   * - setup ``s_axi_wdata[0]`` to axi_clk
     - -179.9
     - -179.9
     - 0.0
   * - hold ``s_axi_wdata[0]`` to axi_clk
     - 216.4
     - 216.4
     - 0.0
   * - core_clk to ``out0_data[0]``
     - 569.5
     - 570.8
     - -1.3 (SS)
   * - axi_clk to ``s_axi_rdata[0]``
     - 723.9
     - 725.5
     - -1.6 (SS)
   * - lane_clk0 to ``scan_out[0]``
     - 420.7
     - 421.3
     - -0.7 (SS)
   * - core_clk min / max clock tree path
     - 374.7 / 471.3
     - 374.7 / 471.3
     - 0.0
   * - lane_clk0 min / max clock tree path
     - 112.5 / 125.9
     - 112.5 / 125.9
     - 0.0

Run m4-handoff is ``make handoff`` on the build of run m4-signoff. Every
arc at every corner is within 1.6 ps of flat timing, and the check ends in
``HANDOFF CHECK PASS``; the route test passes, and both bad cases fail as
they must. Run m3-handoff, on the build of run m3-signoff, when the
partitions were read by their views, missed once: ``scan_out[0]`` was 8.9
ps early at SS, since a view's output arc, taken at a lumped load, does not
see the long top wire that the partition drives. The models are now
written from the flat netlists. An earlier run on the milestone 2 build
(m3-handoff-dev) found that the partition's views counted the 5 fF output
load twice; the views are now written without it.

The AXI arcs lie in the top alone: model and flat time the same netlist and
SPEF, so they test how the model is written and read, not the partition's
view. The lane arcs, ``scan_out[0]`` and the clock tree paths cross a
partition's pins and meet its real gates in the flat run. The bad case
(``tests/cases/handoff/shift_arc.py``) adds 100 ps to the SS model's
``out0_data[0]`` clock-to-output; the check must fail on that arc, which
passes in ``handoff-check``'s own report.


Limits and open items
---------------------

* The check compares nine arcs of 1,071 pins; the others are written by the
  same tool from the same session.
* The models are of mode func only.
* The abstract keeps the notch obstructed; a view for a block in the notch
  is not written.
