Greenfinch-CPR gate-level deskew simulation
===========================================

This simulation shows, on the routed netlists with their routed delays, that
every lane tolerates an arrival offset of -(``EB_DEPTH``/2 - 1) to
+(``EB_DEPTH``/2 - 1) = -3 to +3 cycles (Greenfinch-CPR specification,
section Deskew), and that the deskew holds while the lane clocks move against
``core_clk``, also at the lane phase at which the write pointers'
synchronizers sample the pointers' change. The top bench's scenario
``skew_ends`` shows the same on the RTL (Greenfinch-CPR test plan, section
Scenarios); this one runs on the routed
``cpr_top`` with the routed ``cpr_subc`` in all four instances and no RTL but
the SRAM model.


Running
-------

.. list-table::
   :header-rows: 1

   * - Command
     - Does
   * - ``make -C flow gatesim-deskew``
     - every good case below with the SS delays and with the FF delays, four
       simulations at once; table in ``build/gatesim/deskew/report.txt``,
       each run's log in ``build/gatesim/deskew/<mode>/<case>.log``
   * - ``make -C flow gatesim-deskew-bad``
     - the bad case with the SS delays; passes only when the run fails on
       the lanes' alignment (exit 1)
   * - ``make -C flow gatesim-deskew-cross``
     - the crossing cases (section Crossing cases) with the SS and the FF
       delays; table in ``build/gatesim/cross/report.txt``

Inputs, as make variables:

.. list-table::
   :header-rows: 1

   * - Variable
     - Default
   * - ``GATESIM_TOP_NETLIST``, ``GATESIM_SUBC_NETLIST``
     - ``build/top/9_final.v``, ``build/subc/9_final.v``
   * - ``GATESIM_TOP_SPEF``, ``GATESIM_SUBC_SPEF``
     - ``build/top/9_final.spef``, ``build/subc/9_final.spef``
   * - ``GATESIM_SRAM_LIB``
     - ``build/top/views/fakeregfile_64x64.lib``
   * - ``GATESIM_MODES``
     - ``ss,ff``; ``zero`` runs without delays
   * - ``GATESIM_BAD_MODES``, ``GATESIM_CROSS_MODES``
     - ``ss`` and ``ss,ff``: the modes of the bad case and of the crossing
       cases
   * - ``GATESIM_JOBS``
     - 4: simulations at once, and the threads of the SDF writer
   * - ``GATESIM_DIR``
     - ``build/gatesim``
   * - ``GATESIM_BENCH``
     - ``tb/gate/cpr_top_gate_tb.sv``

No target builds its inputs: a missing one stops the run (exit 2). The
runner ``scripts/gatesim/gatesim.py`` also runs on its own (``--help``). It
prints a table, one row a run, and exits 0 when every run passes, 1 on any
miss, 2 when it cannot simulate (a missing tool or file, a failed build, an
SDF entry it cannot place). A mode's build (SDF, netlists, compile) is kept
and used again while its inputs hash the same.


What runs
---------

The design is the top's routed netlist, which holds each partition and each
SRAM as a macro, the partition's routed netlist, copied once for each of
``u_sc0`` to ``u_sc3``, and the SRAM model ``rtl/macros/fakeregfile_64x64.sv``.
Cells are the kit's Verilog models (``platforms/asap7/verilog/stdcell``), read
in place and copied at run time into the build folder: the kit ships them for
RVT only, so each LVT and SLVT cell is its RVT model renamed. Icarus Verilog
simulates the whole, about 148,000 cells. ``scan_en`` and ``test_mode`` are
held at 0.

Delays
~~~~~~

For each corner, ``sta`` links both netlists into one hierarchy, reads the
top's SPEF and each copy's SPEF at its instance, and writes one SDF of the
whole design (``scripts/gatesim/write_sdf.tcl``), as the flat timing script
links them (Greenfinch-CPR flat timing). A wire that crosses into a
partition is then one wire from its driver in the top to its load inside the
copy. The same session reports the arrival of ``core_clk`` and ``axi_clk`` at
their registers, and each partition's crossing instant (section Crossing
cases).

Icarus's own ``$sdf_annotate`` cannot read this SDF. It finds no instance
whose name is an escaped identifier (nearly every flop), no wire that
crosses into a partition, reads no ``COND`` and misreads ``TIMESCALE 1ps``;
and it looks each name up with a linear scan of its scope, so that on the
top's 36,000 instances it had reached line 176,000 of the file's 1.28
million after 35 minutes. The runner therefore puts the SDF into the
netlists before they are compiled:

* Escaped names become plain ones (each character other than a letter, a
  digit or ``_`` becomes ``_``), in the netlists and in the SDF alike; a
  clash with another name stops the run.
* Each cell's ``IOPATH`` delays become parameters of its model's paths, one
  rise and one fall value for each pair of pins. The SDF's conditions and
  edges of one pair are merged: the largest value at SS, the smallest at FF;
  of each min:max triple the same.
* Each ``INTERCONNECT`` delay into a combinational cell is added to that
  cell's paths from the pin. One into a flop, a clock gate or an SRAM, where
  it moves the sampling instant, becomes a delay element in front of the
  pin (``tb/gate/gatesim_timing.sv``).
* Each SRAM sits behind its clock-to-output delay from the SDF, which the
  model itself does not have.

The runner checks that every cell and every wire of the SDF found its place.
Only the wires to the top's output ports are left out (516); the bench
samples the ports in the middle of their window.

The models keep the kit's function and primitives. Their timing checks, the
gates that form the checks' conditions and the delayed copies of the inputs
are left out, since Icarus runs no timing checks; they were most of the
events in the flops.

Bench
~~~~~

``tb/gate/cpr_top_gate_tb.sv`` drives the lanes as the RTL bench does. Lane
cycle n rises its phase after core edge n, the phase being a piecewise
linear function of the lane word that the model's case gives. Each lane sends
its words from lane word 180 on (the words before are all invalid), and
changes its inputs 265 ps after its clock at the pin, inside the
constraints' 80 ps to 450 ps. The bench works on copies of ``core_clk`` and
``axi_clk`` delayed by their mean arrival at the registers, against which
the constraints budget the ports: AXI inputs change and AXI outputs are
sampled at the falling edge of the delayed ``axi_clk``, symbol outputs are
sampled 800 ps after the arrival of ``core_clk``. An output that changes
within 100 ps of a sampling instant fails the run, so that no check depends
on a race. The registers keep their reset values, which are the cases'
configuration.

Checks, each failing the run:

* Every output symbol from lane word 290 on, when the first marker rounds
  are done: the lane's offset is found from its first 32 settled words,
  then each word's valid flag must equal the lane file's and each of its 16
  decisions the transmitted symbol of the model's channel, which the
  model's receiver decides with no error in every case.
* Alignment, every cycle: word j of lane k leaves D_k - D_m cycles after
  word j of the master.
* Marker rounds, after the traffic: STATUS has DSK_DONE and every buffer in
  RUN, and DSK_DELAY is the model's delay of each lane within one cycle (a
  lane's words may cross a core cycle earlier or later than in the model,
  whose clocks are ideal, see Results; the output alignment is exact).
* Error flags quiet: ERROR outside LOCK_LOST is 0 after the traffic (its
  bits are sticky), and no disabled lane's LOCK_LOST bit is set.
* No unknown ``out_valid`` after reset.

For the log alone, the bench also samples each partition's ``sts_eb_run``
and ``dsk_mark``, ports of the partition in the top's netlist. It prints the
cycle in which each buffer first runs and, for each marker round, each
lane's marker cycle counted from the round's first marker, with their
spread: the count at which ``u_dsk`` stamps the latest lane. The report's
columns RUN from and marker spreads give them.


Cases
-----

Each case is a top scenario of the model (``model/gen_vectors.py``: its
channel, its ``Top`` run and its files ``lane<k>.hex``, ``tx<k>.hex`` and
``meta.txt``), written at run time by ``scripts/gatesim/deskew_cases.py``:
200 data words a lane, master 0, the registers' reset values, laser phase
noise and noise as in ``skew_ends``. The skew of lane k moves its data and
markers by that many lane words.

.. list-table::
   :header-rows: 1

   * - Case
     - Skew of lanes 0 to 3 (cycles)
     - Lane clock phases (ps after the core edge)
     - Shows
   * - ``lane<k>_minus3``, ``lane<k>_plus3`` (eight)
     - lane k at -3 or +3, the others at 0
     - 300, 700, 100, 500, held
     - each lane alone at each end of the range
   * - ``ends_sweep``
     - -3, +3, 0, +1
     - from 500, 500, 200, 800, each moved by one cycle over the checked
       words, lanes 0 and 2 later, lanes 1 and 3 earlier
     - two lanes at opposite ends, lane clocks swept over a cycle, as
       ``skew_ends``
   * - ``phase0`` to ``phase3``
     - -3, +3, -3, +3 in ``phase0`` and ``phase2``, +3, -3, +3, -3 in the
       others
     - all four at 60, 310, 560 and 810 in the four cases
     - every lane at both ends, six cycles from the other end, its clock at
       four phases a quarter cycle apart
   * - ``bad_minus4`` (bad case)
     - -4, +5, 0, 0
     - 300, 700, 100, 500
     - lanes 0 and 1 nine cycles apart; the marker rounds time out with
       DSK_ERR and the lanes stay misaligned, which must fail
   * - ``spread0`` to ``spread3`` (crossing cases)
     - as ``phase0`` to ``phase3``
     - lane k at 60 + 250 ((r + k) mod 4) in case r
     - the ends at different phases: 6.75 cycles from the earliest lane to
       the latest
   * - ``cross<P>`` (crossing cases)
     - -3, -1, +1, +3
     - all four at P, swept (section Crossing cases)
     - the ends six cycles apart, their lane clocks at the instants at which
       the synchronizers of lanes 0 and 3 sample the pointer's change

The range is a spread: each round delays every lane to the latest, by at
most ``EB_DEPTH`` - 1 = 7 cycles, the spread of 6 cycles between the ends of
the range and one cycle that the crossing can add (Greenfinch-CPR
specification, section Deskew). Lanes whose words are S cycles apart at the
pins stamp S - 1 to S + 1 apart, whatever their phases. A lane alone at -4
with the others at 0 is 4 cycles of spread and inside the range, and lanes
seven or eight apart may close a round at some phases. The bad case
therefore sets two lanes nine apart, which stamp at least eight apart at any
lane phase.

Crossing cases
~~~~~~~~~~~~~~

A buffer starts reading at the first core edge at which its synchronized
write count gives the priming fill, F = ``EB_DEPTH``/2 - 2 = 2 (or the next).
At ``EB_DEPTH`` 8 the count steps to 2 with pointer bit 1 rising, so the core cycle in which
the buffer primes, and with it every word's core cycle, follows the edge of
the first synchronizer flop of bit 1 that first takes that rise. With every
clock at 0 at its pin, the rise reaches the flop's D pin at a time A after
the lane edge and ``core_clk`` reaches its clock pin at a time C after the
core edge. A lane clock phase P below C - A (modulo a cycle) is taken one
core edge earlier than one above it. C - A is the partition's crossing
instant. The copies of the partition have the same netlist, but their
``core_clk`` and lane clock arrivals differ, and so do their instants.

The SDF writer's session reports A and C of each partition at the mode's
corner (sta's ``report_arrival`` of the two pins, each lane clock at 0 at its
pin; the latest arrivals at SS and the earliest at FF, as the mode takes the
SDF's delays). The runner sets the sweep from the instants of lanes 0 and 3:
P from the earlier less 4 ps to the later plus 4 ps in steps of 2 ps, and
the nearest whole picosecond to their midpoint, every lane at P. Between the
two instants one lane's words are taken a core cycle earlier than the
other's, so lanes 0 and 3, six cycles apart at the pins, stamp five or seven
apart. The gate-level model has no metastability: a flop
whose D changes at its clock edge takes the value that its delays give, and
the two partitions' arrivals are what make them resolve differently. A case
of the sweep may also be run alone by its name, ``cross<P>`` for P in ps.

The four ``spread`` cases join them: with the ends at different phases,
0.75 of a cycle adds to the six, and the later lane's crossing can take the
words a cycle later.


Results
-------

Run m4-gatesim2 is ``make -C flow gatesim-deskew`` and ``make -C flow
gatesim-deskew-bad`` on the netlists, SPEF and SRAM Liberty of run
m4-signoff (``runs/m4/gatesim_m4-gatesim2.txt``). Every good case passes
with both delay sets (26 runs, ``GATESIM PASS``), and the bad case fails as
it must. Symbols are those checked on the four lanes together; time is each
simulation's wall time, six at once on a shared machine; the 26 runs took
62 minutes.

.. list-table:: Run m4-gatesim2 (m4-signoff build)
   :header-rows: 1

   * - Case
     - DSK_DELAY, lanes 0 to 3: SS / FF (model)
     - Symbols checked SS / FF
     - Time SS / FF (s)
     - Result SS / FF
   * - ``lane0_minus3``
     - 3,0,1,0 both (3,0,0,0)
     - 8752 / 8752
     - 806 / 633
     - PASS / PASS
   * - ``lane0_plus3``
     - 0,3,4,3 both (0,3,3,3)
     - 8944 / 8944
     - 833 / 632
     - PASS / PASS
   * - ``lane1_minus3``
     - 0,3,1,0 both (0,3,0,0)
     - 8752 / 8752
     - 780 / 610
     - PASS / PASS
   * - ``lane1_plus3``
     - 3,0,4,3 both (3,0,3,3)
     - 8944 / 8944
     - 835 / 647
     - PASS / PASS
   * - ``lane2_minus3``
     - 0,0,4,0 both (0,0,3,0)
     - 8752 / 8752
     - 720 / 556
     - PASS / PASS
   * - ``lane2_plus3``
     - 2,2,0,2 both (3,3,0,3)
     - 8880 / 8880
     - 849 / 649
     - PASS / PASS
   * - ``lane3_minus3``
     - 0,0,1,3 both (0,0,0,3)
     - 8752 / 8752
     - 701 / 547
     - PASS / PASS
   * - ``lane3_plus3``
     - 3,3,4,0 both (3,3,3,0)
     - 8944 / 8944
     - 802 / 598
     - PASS / PASS
   * - ``ends_sweep``
     - 6,0,4,2 / 6,0,3,2 (6,0,3,2)
     - 8944 / 8944
     - 706 / 557
     - PASS / PASS
   * - ``phase0``
     - 6,0,6,0 both (6,0,6,0)
     - 8880 / 8880
     - 793 / 628
     - PASS / PASS
   * - ``phase1``
     - 0,6,0,6 both (0,6,0,6)
     - 8944 / 8944
     - 798 / 664
     - PASS / PASS
   * - ``phase2``
     - 6,0,6,0 both (6,0,6,0)
     - 8944 / 8944
     - 745 / 562
     - PASS / PASS
   * - ``phase3``
     - 0,6,0,6 both (0,6,0,6)
     - 8944 / 8880
     - 642 / 584
     - PASS / PASS

On release 1.1's netlist, with the bench as it now checks ERROR, every good
case passes with both delay sets and the bad case fails (runs m6-gatesim and
m7-release, both with ``make -C flow gatesim-eco`` at their commits). The
bench of release 1.0, which expected ERROR to read 0, failed ``lane0_plus3``
at SS there on LOCK_LOST of lanes 0 and 3 (run m6-gatesim).

The first run on signed-off netlists, m4-gatesim on the build of run
m3-signoff, missed ``ends_sweep`` at SS: at cycle 166 lanes 1 and 3 followed
15 and 13 words behind the master, where D1 - D0 = 9 is expected. The cause
was in the elastic buffer. A probe beside the bench
(``runs/m4/ends_sweep_probe.sv``, run m4-gatesim-probe,
``runs/m4/ends_sweep_probe.txt``) showed lane 2 in PRIME until cycle 151.
Its buffer left PRIME only at a synchronized fill of exactly 2, and at SS,
with lane 2's clock 200 ps after the core edge, the synchronized count
stepped from 1 to 3 in every pass: the write pointer's bits reach the
synchronizer at different times, so one sample misses a change that the
next one takes together with the following change. The first two marker
rounds therefore had no lane 2 marker and ended in DSK_ERR. The model and
the RTL simulation step the count by one at equal clock rates, so only the
routed delays showed it. The buffer now leaves PRIME at the priming value or
the next (Greenfinch-CPR specification, section Elastic buffer), and the
priming bench ``tb/eb/cpr_eb_prime_tb.sv`` (``make test-eb``) skews the
pointer's bits over a phase sweep and fails the buffer that takes the single
value.

DSK_DELAY is the model's in every lane of the ``phase`` cases, where all
lane clocks share one phase. In the single-lane cases lane 2, whose clock
rises 100 ps after the core edge at the pins, takes one more delay than the
model gives it (the others one less where lane 2 is the latest), and so
does it in ``ends_sweep`` at SS, where it starts at 200 ps. The model's
clocks are ideal; in the routed netlist the lane clocks reach their
registers 113 ps to 133 ps after their pins and ``core_clk`` 375 ps to 471
ps after its pin (rising edge, sta at SS, run m4-handoff), so the likely reason is that lane 2's words
cross one core cycle earlier than the model's do. The output alignment is
exact in every run.

.. list-table:: Figures of the two delay sets (run m4-gatesim2)
   :header-rows: 1

   * - Figure
     - SS
     - FF
   * - cells with delays from the SDF (the rest are ties)
     - 150,001
     - 150,001
   * - wires: as delay elements / in cell paths / to output ports, left out
     - 67,432 / 305,964 / 516
     - 67,432 / 305,964 / 516
   * - mean arrival of ``core_clk`` / ``axi_clk`` at their registers
     - 423.0 ps / 452.4 ps
     - 269.9 ps / 270.9 ps
   * - SRAM clock-to-output delay
     - 218 ps
     - 218 ps
   * - latest symbol output change after the arrival of ``core_clk``
       in ``ends_sweep`` (sampled at 800 ps)
     - 533 ps
     - 334 ps
   * - build: SDF, netlists and compile
     - 213 s
     - 203 s

The bad case ``bad_minus4``, then with lanes at -4, +3, 0 and 0 (SS, 617 s),
fails first on the alignment (lane 1 is 16 words behind the master, 9
expected); every marker round times out: STATUS has no DSK_DONE, ERROR reads
00000010 (DSK_ERR) and DSK_DELAY stays 0, as the model then gave.

The cases ``spread0`` to ``spread3`` fail with both delay sets (SS 504 s to
633 s, FF 426 s to 540 s a run), each in the same way as the bad case:
DSK_ERR, no delay applied, the lanes misaligned. The model accepts all four
(delays 6 and 0, no DSK_ERR): with its ideal clocks the 6.75 cycles come to
6 core cycles at the crossing, with the routed clocks to 7, one more than
the rounds of that design took. They were the first form of the ``phase``
cases, which put the ends at different phases without counting the fraction
of a cycle that this adds to the spread; their SS runs come from the first
pass of ``gatesim-deskew``, where they ran as ``phase0`` to ``phase3``, their
FF runs from the runner's case selection of that time.

Crossing cases on release 1.2
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Run m9-dsk-cross ran the crossing cases and the bad case on release 1.2's
routed netlists, SPEF and SRAM Liberty, rebuilt by ``make signoff`` at
commit 17d4aec with the checksums of release 1.2's netlists and DEF
(``runs/m9/gatesim_m9-dsk-cross.txt``): ``make -C flow gatesim-deskew-cross``
with ``GATESIM_CROSS_MODES=ss``, the sweep alone with the FF delays
(``gatesim.py --cases sweep --modes ff``), the midpoint cases ``cross177``
and ``cross127`` by name, and ``make -C flow gatesim-deskew-bad``, all with
two simulations at once. Release 1.2's rounds time out at a count of
``EB_DEPTH`` - 2 = 6 and its largest delay is 6, so it keeps no cycle for
the crossing, and the crossing cases must fail there at some phase.

.. list-table:: Crossing instants of release 1.2 (run m9-dsk-cross):
   pointer bit 1 rising at the first synchronizer stage, ps from the clock
   edges at the pins, SS / FF
   :header-rows: 1

   * - Partition
     - ``core_clk`` at the stage
     - lane clock at the pointer flop
     - the rise at the stage's D
     - instant
   * - ``u_sc0``
     - 409.2 / 256.8
     - 154.7 / 92.3
     - 230.4 / 128.7
     - 178.9 / 128.1
   * - ``u_sc1``
     - 421.9 / 267.9
     - 154.8 / 92.4
     - 230.5 / 128.7
     - 191.4 / 139.2
   * - ``u_sc2``
     - 413.2 / 260.5
     - 160.3 / 96.8
     - 236.0 / 133.1
     - 177.2 / 127.3
   * - ``u_sc3``
     - 411.1 / 258.9
     - 161.3 / 97.6
     - 236.9 / 133.9
     - 174.2 / 125.0

The sweep runs from 170 ps to 182 ps at SS and from 120 ps to 132 ps at FF.
Each partition's buffer primes one core cycle later once P passes its
instant: at SS lane 3 from 176 ps, lane 2 from 178 ps and lane 0 from
180 ps, to the picosecond that sta gives; at FF lane 3 from 126 ps and lanes
0 and 2 from 128 ps, where sta gives lane 0 128.1 ps. Between the instants
of lanes 3 and 0 lane 3 primes a cycle after lane 0, the two lanes' markers
reach ``u_dsk`` 7 cycles apart in every round, and every round times out.

.. list-table:: Run m9-dsk-cross, crossing cases (release 1.2)
   :header-rows: 1

   * - Mode, case
     - RUN from, lanes 0 to 3 (core cycle)
     - marker spreads (four rounds)
     - DSK_DELAY (model)
     - Result
   * - SS ``cross170`` to ``cross174``, FF ``cross120`` to ``cross124``
     - 22, 22, 22, 22
     - 6, 6, 6, 6
     - 6,4,2,0 (6,4,2,0)
     - PASS
   * - SS ``cross176``, ``cross177``, FF ``cross126``
     - 22, 22, 22, 23
     - 7, 7, 7, 7
     - 0,0,0,0 (6,4,2,0)
     - FAIL: lane 1 is 11 words behind the master at cycle 167, 9
       expected; DSK_ERR
   * - SS ``cross178``, FF ``cross127``
     - 22, 22, 23, 23
     - 7, 7, 7, 7
     - 0,0,0,0 (6,4,2,0)
     - FAIL: as ``cross176``
   * - SS ``cross180``, ``cross182``, FF ``cross128`` to ``cross132``
     - 23, 22, 23, 23
     - 6, 6, 6, 6
     - 6,5,2,0 (6,4,2,0)
     - PASS
   * - SS ``spread0`` to ``spread3``
     - one lane a cycle earlier in three cases
     - 7, 7, 7, 7
     - 0,0,0,0 (6 and 0)
     - FAIL: the lanes misaligned at cycle 166 or 167; DSK_ERR

A run took 348 s to 415 s at SS and 335 s to 354 s at FF; each mode's build
(SDF, netlists and compile) 94 s at SS and 79 s at FF. The 11 runs of
``gatesim-deskew-cross`` at SS took 40 minutes and the FF sweep's seven 24
minutes, two at once. By these times the target, eight phases and the four
spread cases in each mode, takes about 76 minutes.

The bad case, lanes at -4 and +5, fails as it must (SS, 324 s): the marker
spreads are 9 in all four rounds, every round times out with DSK_ERR, and
lane 1 is 18 words behind the master at cycle 167, 9 expected.

Release 1.3
~~~~~~~~~~~

Run m9-gatesim13 ran every target on release 1.3's routed netlists, SPEF and
SRAM Liberty (``runs/m9/gatesim_m9-gatesim13.txt``), three simulations at
once: ``gatesim-deskew`` and ``gatesim-deskew-bad`` in one make, and
``gatesim-deskew-cross`` in another beside it. Its rounds time out at a
count of ``EB_DEPTH`` - 1 = 7 and its store holds ``EB_DEPTH`` words, so a
marker spread of 7, which the crossing adds at the range's ends, still
closes the round.

.. list-table:: Crossing instants of release 1.3 (run m9-gatesim13): lane
   phase that meets the ``core_clk`` edge at the first synchronizer stage,
   ps, SS / FF
   :header-rows: 1

   * - ``u_sc0``
     - ``u_sc1``
     - ``u_sc2``
     - ``u_sc3``
   * - 198.1 / 138.0
     - 195.0 / 134.5
     - 194.6 / 135.0
     - 188.5 / 130.2

.. list-table:: Run m9-gatesim13 (release 1.3)
   :header-rows: 1

   * - Target
     - Runs
     - Result
   * - ``gatesim-deskew``
     - 13 cases at SS and at FF
     - 26 of 26 pass
   * - ``gatesim-deskew-cross``
     - SS ``spread0`` to ``spread3`` and ``cross184`` to ``cross202``
       (15); FF ``spread0`` to ``spread3`` and ``cross126`` to ``cross142``
       (13)
     - 28 of 28 pass; marker spreads of 7 in the spread cases and between
       the instants (SS ``cross190`` to ``cross198``, FF ``cross130`` to
       ``cross136``), 6 elsewhere
   * - ``gatesim-deskew-bad``
     - ``bad_minus4`` at SS
     - fails as it must: spreads of 9, DSK_ERR, lane 1 18 words behind the
       master at cycle 167

A run took 499 s to 779 s, beside a ``make signoff``; the good cases took
102 minutes and the crossing cases 107.


What is not checked
-------------------

* Timing checks: Icarus runs none, so a setup or hold violation shows only
  as wrong data, never as an unknown value, and no metastability is
  modelled. The crossing's synchronizers therefore always resolve; their
  timing is the Gray pointer check's (Greenfinch-CPR measurement checks)
  and the sign-off timing's. At the crossing cases' phases a real first
  stage may resolve late in either direction; the sweep shows both outcomes
  of each partition, not a late resolution.
* Margins: the SDF holds each corner's Liberty delays on the routed
  parasitics, without the 5% (SRAM 10%) derating and the clock uncertainty
  of the sign-off timing, and with ideal drivers on the input ports.
* The SDF's conditions: each pair of pins has one rise and one fall delay,
  the slowest of its conditions at SS and the fastest at FF.
* A wire into a combinational cell is added to the cell's path delay: the
  cell's output comes at the right time, but its function sees the input
  before the wire's delay, which can change the shape of a glitch.
* Delay elements are inertial: a pulse shorter than a wire's delay, a few
  picoseconds, does not reach the pin.
* The SRAM's clock-to-output delay is its Liberty's, which is typical only,
  at both corners.
* Wires to the top's output ports.
* The lane inputs change at one time in their window (265 ps after the lane
  clock), not at its ends.
* Output symbols before lane word 290, while the first marker rounds run.
* LOCK_LOST: the bench does not predict the traffic's lock losses, so it
  checks only that no disabled lane's bit is set. This is an open item of
  the project.
* The mode ``zero`` (no delays) is a quick functional run only: its flops
  and clock buffers switch in the same instant, so it shows nothing about
  timing, and it is not part of ``gatesim-deskew``. In run m4-gatesim-dev
  it passed ``ends_sweep`` and ``lane0_minus3`` and failed ``bad_minus4``,
  about 80 s each.
