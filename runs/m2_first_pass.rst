Milestone 2 first full pass
===========================

Both levels were rebuilt on a new machine from the committed files (runs
m2-subc-place and m2-top-place), then taken through clock trees, routing,
GDS and a full ``signoff run``. The partition was finished first and the top
was built on the views written from the routed partition. Pictures and
report excerpts of each level are under ``runs/m2/subc`` and
``runs/m2/top``; every figure below names its run (``runs/runs.csv``).

Partition
---------

Run m2-subc-route (``make -C flow subc-back SUBC_BACK_THREADS=6
SUBC_BACK_REUSE_PLACE=1``) took 22 minutes, 15 of them in detailed route.
Global route ended with no overflow, and detailed route with no marker. No
ECO was needed. Sign-off (run m2-subc-signoff, ``make -C flow subc-signoff``)
passed every check.

.. list-table:: Partition, sign-off figures (run m2-subc-signoff)
   :header-rows: 1

   * - Figure
     - Value
   * - Setup, SS, func
     - +92.6 ps (core_clk), +468.7 ps (lane_clk)
   * - Hold, FF
     - +7.9 ps
   * - Clock skew, latency, pin slew
     - 21.0 ps, 179.8 ps (SS), 28.6 ps (TT)
   * - Cells
     - 32,690 placed, 1,108 taps, SLVT 18.4%
   * - Utilization
     - 57.8%
   * - Power (workload, TT)
     - 17.07 mW
   * - Static IR drop
     - 0.53% (VSS), 0.51% (VDD)
   * - DRC, LVS
     - 0 violations in three window draws; LVS by connectivity (the kit has
       no LVS deck)

The views for the top were written from the routed block, one corner a
session, from the SDC without ``set_driving_cell``. They carry a core_clk
pin-to-flop latency of 141.7 to 170.1 ps at SS.

Top
---

The top was placed on the placed partition's views (run m2-top-place, after
the register file's reset fix) and finished on the routed partition's views
and GDS. The first pass (run m2-top-route-1) routed clean but its sign-off
failed four checks:

.. list-table:: First top sign-off, causes and fixes
   :header-rows: 1

   * - Check
     - Cause
     - Fix
   * - electrical
     - ``scan_en`` and ``test_mode``, held by case analysis, were never
       buffered (2,349 loads, 87 ns slew); one tie cell drove 519 loads;
       230 um of unbuffered wire to ``scan_out[15]``
     - repair outside case analysis with a 100 um wire limit and one tie a
       load, in the clock-tree stage
   * - structure
     - register-file bits that the map leaves constant or unread
     - ``[[allow]]`` entries with the reason from the register map
   * - crossings
     - ``rst_n`` reaches the partitions' reset pins, which this run does
       not see as flip-flops
     - an ``other`` entry for those four pins; the partition's own run
       verifies its synchronizers
   * - record
     - first run of the level
     - ``--record``

The second pass (run m2-top-route, 8 threads) took 32 minutes from the
clock tree to the merged GDS: global route with no overflow, detailed route
and ECO with no marker. Its sign-off (run m2-top-signoff) passed every check.

.. list-table:: Top, sign-off figures (run m2-top-signoff)
   :header-rows: 1

   * - Figure
     - Value
   * - Setup, worst clock and mode
     - +13.5 ps (flow at SS: core +29.9, axi +16.1, lane +13.5)
   * - Hold, worst
     - +4.3 ps (FF)
   * - Clock skew, latency, pin slew (top registers)
     - 40.1 ps, 451.8 ps, 34.4 ps
   * - Cells
     - 9,841 logic, 16,017 all (SLVT 15.9%)
   * - Power (workload, TT)
     - 91.4 mW, of it 80.4 mW in the partitions and SRAMs as macro power
   * - Static IR drop
     - 1.64% (VDD at u_sc2)
   * - Coverage, mutants
     - lines 99.4%, branches 96.2%; mutants 90%, control 90%

Report excerpts: ``runs/m2/top/cpr_top_timing.txt``, ``_worst_paths``,
``_clock_tree``, ``_congestion``, ``_utilization``, ``_signoff``.


Flat timing and own checks
--------------------------

Flat timing (run m2-flat, ``make -C flow flat-timing``) reads both routed
netlists, the top's SPEF and each partition copy's by ``read_spef -path``,
one corner a session. Excerpt: ``runs/m2/flat_timing.txt``.

.. list-table:: Flat against hierarchical (ps, run m2-flat)
   :header-rows: 1

   * - Figure
     - Flat
     - Hierarchical
   * - core_clk insertion, SS
     - 504.3 (limit 595)
     - 524.3
   * - core_clk skew, SS
     - 54.0 (limit 100)
     - 72.7
   * - Worst setup
     - +15.5 (axi_clk, SS)
     - +15.5
   * - Worst hold
     - +1.2 (core_clk, FF, ``u_sc1`` rotator input)
     - +4.3 (top, FF)

The own checks (run m2-checks) on the routed databases: SLVT 18.4% and
15.9%, partition utilization 57.8%, widest plain channel 10.032 um, Gray
pointer delay 121.9 ps and spread 30.6 ps, scan flush of every chain at both
levels, no control output unknown after reset at either level, and a flat IR
drop of 2.144% (VDD) and 2.112% (VSS), both at ``u_sc2``.


What failed and what is left
----------------------------

* Flat hold is +1.2 ps at FF, 3 ps below the top's own figure; the
  partition keeps only 7.9 ps of hold margin.
* The top's ECO stage reads its SPEF with 274 clock nets named like their
  drivers, so its repair sees those nets without wire. The final stage
  renames them; the clock-tree stage should.
* The top's placement comes from the placed partition's views and its back
  end from the routed partition's, by make variables
  (``TOP_BACK_REUSE_PLACE=1 TOP_SUBC_DIR=...``); the front-end stamps leave
  make variables out of their hash.
* Five top-level mutants survive (Greenfinch-CPR test plan, Mutants that
  survive).

