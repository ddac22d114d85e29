Milestone 1 placement runs
==========================

Runs m1-subc-place and m1-top-place (``make -C flow subc`` then
``make -C flow top``, commit 7e46819, eight and four threads). Both levels
were built at the real clocks from synthesis; the top reads the partition's
views written from the placed partition (ideal clocks, no insertion delay).

Elastic buffer depth
--------------------

``make -C flow subc-depths`` synthesized the partition at each allowed depth
(RTL of commit 66ab534, before the gain pins were registered):

.. list-table::
   :header-rows: 1

   * - EB_DEPTH
     - Logic cells
     - All cells
   * - 8
     - 27,878
     - 32,935
   * - 10
     - 29,819
     - 35,879
   * - 12
     - 32,454
     - 38,525

Every depth lies above the 24,000-cell estimate, so the smallest, 8, was
kept. At commit 7e46819 the partition has 28,510 logic cells (19% over the
estimate) and 33,711 in all. A hierarchical synthesis put about half of the
cells in the eight rotators: 32 multipliers of 7 x 8 bits mapped for delay.
No function was cut to reach the estimate.

Gain pins
---------

The partition's first placed run had its worst ``core_clk`` path from the
``cfg_ki`` pin through the integrator's shifter (6.5 ps of slack, and -50.8 ps
in an earlier run)::

   inputs    6.5  cfg_ki[0] -> u_loop.f_q[2]_reg/D

The gain pins were the only inputs that reached logic without a register. The
loop now registers them (``cfg_kp_q``, ``cfg_ki_q``, ``cfg_kr_q``), which
also meets the interface rule that every input goes to a register first. In
m1-subc-place the worst path is inside the loop::

   loop    117.8  u_loop.bci_load_q_reg/QN -> u_loop.r_q[9]_reg/D

.. list-table:: Worst setup slack by class, partition (ps)
   :header-rows: 1

   * - Class
     - Before (gain pins direct)
     - m1-subc-place
   * - rotator
     - 152.8
     - 180.0
   * - slicer and sum
     - 180.5
     - 157.2
   * - loop recurrence
     - 132.4
     - 117.8
   * - table
     - 212.9
     - 201.4
   * - elastic buffer (Gray bit, 800 ps bound)
     - 677.2
     - 681.4
   * - deskew
     - 137.7
     - 147.4
   * - inputs
     - 6.5
     - 514.8

Top
---

The partition grew from 104.760 to 105.624 um wide with the gain registers,
and the top's side S followed from S/2 = w + Wp + Sp to 259.2 um. Setup is
positive on every clock (core +106.3 ps, axi +184.0 ps, lane +139.4 ps) and the
floorplan check finds no failure. Report excerpts, copied from the two runs'
reports (``build/subc/reports``, ``build/top/reports``), are in ``runs/m1/``.

Not run: clock trees, hold repair, routing. Hold before the tree is positive
(core 28.7 ps at the SRAM data pins, axi 8.5 ps on a scan input).
