Milestone 5 runs: release 1.1
=============================

Release 1.1 is a functional ECO on the routed top of release 1.0 (Greenfinch-CPR
release 1.1 change). These are the runs that decided it, failed ones
included. Report excerpts and pictures are under ``runs/m5``.


Why two 1.0 builds differed (run m5-cts)
----------------------------------------

Runs m4-try3 and m4-signoff built the same RTL with the same scripts and gave
two different routed tops. Comparing their databases stage by stage, you find
every top database up to ``5_place.odb`` equal byte for byte, and
``7_cts.odb`` the first to differ. Written as DEF, the two clock-tree
databases differ in two cells only, which sit one row apart at the same x:

::

   m4-try3     load_slew4749 BUFx16f_ASAP7_75t_R ... PLACED ( 112158 230580 ) N
               load_slew4751 BUFx16f_ASAP7_75t_R ... PLACED ( 112158 223830 ) S
   m4-signoff  load_slew4749 BUFx16f_ASAP7_75t_R ... PLACED ( 112158 230580 ) FN
               load_slew4751 BUFx16f_ASAP7_75t_R ... PLACED ( 112158 223830 ) FS

The stage logs are equal up to the last step of the stage, the detailed
placer's mirroring, whose total differs by 0.1 um
(``DPL-0022 HPWL after 161197.8 u`` against ``161197.9 u``, both with 6,982
cells mirrored). From there the global route (via counts of GRT-0197) and
every later stage differ.

Run m5-cts ran stage 7 three times from m4-signoff's ``5_place.odb``, in
three clones of the same commit on the same machine, each with the same
command and 8 threads:

.. table:: Stage 7 of the top from one placed database (run m5-cts)

   =====  ====================================  =================  ============================
   Clone  Process                               ``7_cts.odb`` MD5  Same as
   =====  ====================================  =================  ============================
   x1     as the flow runs it                   f723b013197c       m4-try3
   x2     as the flow runs it                   79c3c496f05c       m4-signoff (release 1.0)
   x3     address randomization off (setarch)   f723b013197c       m4-try3
   =====  ====================================  =================  ============================

The inputs, the thread count and the machine were the same in all three, so
none of them is the cause, and no stale file was read: each clone started
from the same files. What differs between x1 and x2 is the process's memory
layout. In the tool's public source, the mirroring step keeps its nets in a
hash map keyed by their addresses and sorts them by wire length, so nets of
equal length come in an order that address randomization changes from one
process to the next, and two cells whose mirroring neither gains nor loses
wire length can end either way.

With address randomization off, the addresses depend on the folder and the
environment, so at best the layout would repeat in one place; in clone x3 it
gave m4-try3's result, not release 1.0's. A second run with randomization
off, to see whether it repeats, was not made. No change to the flow was found that makes stage 7 repeat and keeps
release 1.0's layout, so the flow is unchanged, and the rebuild of release
1.0 is held to its checksums instead: ``make eco`` stops when the rebuilt
routed DEF or netlist of either level differs from
``runs/release_1_0.sha256``. A fix that changes the layout (leaving out the
mirroring at stage 7, or running it with randomization off) needs a release
1.0.1 first, which this milestone has not made; that stays open.


Start database
--------------

``runs/release_1_0.sha256`` holds the sha256 of the routed DEF and netlist of
both levels from run m4-signoff's clean build of commit 1972efd:

.. table:: Release 1.0 checksums (run m4-signoff)

   =========================  ================================================================
   File                       sha256
   =========================  ================================================================
   ``subc/9_final.def``       98fa3a337001ab535f335101668f28c654566a5433730619da5860443a99e333
   ``top/9_final.def``        21ee8bc96f80ef56cd56fddeeb78d4227ec966c326e5e6bf9b34874206b2b316
   =========================  ================================================================

The netlists' sums stand in the file. Run m5-rebuild, ``make signoff`` in a
clean clone of 6d54ba6 with an empty build, rebuilt the partition with equal
sums and the top equal through ``5_place.odb``; its stage 7 then gave the
other clock-tree database, twice (the second time after its output was
deleted), so its top could not have matched, and the run was stopped there.
The ECO of release 1.1 therefore ran in the build of run m4-signoff itself,
in its own clone, checked out at the ECO's commit: ``make eco``'s start step
found every released stage up to date by its content stamps, rebuilt nothing,
and matched all four sums.


ECO tries
---------

The edit adds 82 cells (22 scan flops and 60 gates) and, from a hold screen
on placement estimates with scan_en free and a 15 ps margin, 4 hold buffers
(``BUFx2``), in the sites of 128 fill cells. It places every new cell at the
mean of the pins that it meets, lets the detailed placer legalize the new
cells alone, puts back the 1.0 fill that no new cell covers and fills the
gaps that are left with 175 new fill cells.

The first two tries (m5-eco-try1 in the project tree, m5-eco-try2 in the
build of m4-signoff) routed only the new nets and the nets that the edit had
rewired. Both stopped on DRT-1231 at ``out2_data[103]_reg/SI``, a pin far
from the edit that also stopped release 1.0's first ECO tries, and after its
cell's nets were cleared ended with 148 markers near the new cells that no
iteration moved:

::

   [INFO DRT-0199]   Number of violations = 148.     (61 times, iterations 4 to 64)
   violation type: Short
           srcs: net:net4788 inst:u_regs.error_q\[5\]_reg
           bbox = (57.9550, 80.9100) - (58.7930, 80.9280) on Layer M2

Clearing the 88 nets that the markers named, with new guides, gave the same
148 markers (m5-eco-try2, pass 3). The cause was the edit's list of nets for
the router: a new cell that only taps a 1.0 net (the resets, the scan
enables, the address bits, the registers' outputs) adds a pin to that net
without rewiring it, and the router takes a net that still has wires as
routed, so those wires never reached the new pins. The edit now compares
every net's pins before and after and sends each net whose pins changed: 61
nets of 1.0 beside the 86 new ones.

With those nets, try m5-eco-try3 stopped on DRT-1231 at the same pin, and its
second pass fell from 1,854 markers after the first iteration to 201 by the
sixth, where it stayed:

::

   1668  190  (DRT-1231 at out2_data[103]_reg/SI)  1854  372  384  255  201  201  201 ...

Three tries of the incremental route ended on a floor of markers that the
router did not move. The ECO therefore takes the written fallback by
default (``ECO_ROUTE = full`` in ``flow/eco.mk``): every signal net is routed
again in the guides of the incremental global route, as release 1.0's own
ECO stage does. That misses the ``nets_rerouted`` goal, which stands in
``signoff/pending`` with its figure.


Run m5-eco
----------

Run m5-eco made the changed top in the build of run m4-signoff, in that run's
clone checked out at the ECO's commits. The start check matched all four
sums, and the edit wrote the same report as in the project tree.

.. table:: The edit (run m5-eco, ``E1_edit.txt``)

   ===================================================  ======================
   Item                                                 Count
   ===================================================  ======================
   cells added (22 flops, 60 gates, 4 hold buffers)     86
   fill cells taken out under them                      128
   fill cells placed again in the gaps                  175
   nets created                                         86
   1.0 nets whose pins changed                          61
   chain 20 / chain 22 after the splices                1,104 / 171 flops
   ===================================================  ======================

The full reroute in the incremental guides fell from 5,648 markers after its
first iteration to 2 and ended there:

::

   violation type: Short
           srcs: inst:u_sc1 net:net2564
           bbox = (67.9570, 134.5920) - (68.0750, 134.6240) on Layer M6

``net2564`` is the core reset, driven at (110, 88) um; the edit placed the
lock history gates of lanes 0 and 1 beside the partitions' ``sts_lock`` pins,
so the net now crosses ``u_sc1``, and the router dropped a V6 via onto the
partition's M6. The marker round that followed stopped on DRT-1231 at
``bci_freq[48]_reg/SE``, the pin that stopped release 1.0's first ECO try,
cleared that cell's nets and routed again (423 markers after the first
iteration, 74 after the second), then stopped on DRT-1231 at
``out2_data[103]_reg/SI`` and routed again; it had not ended when the
session ran out. Each stop costs a pass of 10 to 15 minutes, since every
pass starts over the whole die. Placing the new cells by standard-cell pins alone, next to the
register file, would keep the reset net off the partitions; that change has
not been made or run.


What was not run or did not pass
--------------------------------

* Release 1.1 has no routed database without markers, so stage 9, the sign-off
  run of ``cpr_top_eco``, flat timing and the own checks of the changed top
  (scan flush of chains 20 and 22 included), ``make handoff-eco`` and the
  gate-level deskew simulation on the changed netlist were not run. 1.1 is
  not signed off.
* The edit's hold screen used placement estimates; no extracted timing of the
  new paths exists.
* The ERROR clear's effect on EB_ERR and DSK_ERR when a new event meets it,
  and a loss of lock caused by a master change's load, are not shown by a
  test (test plan).
* The clean rebuild of release 1.0 (run m5-rebuild) did not reach its
  checksums; a deterministic stage 7 needs a release 1.0.1.
