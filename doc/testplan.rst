Greenfinch-CPR test plan
========================

Two testbenches check the RTL against vectors from the reference model
(``model/``): ``cpr_subc_tb`` for the partition and ``cpr_top_tb`` for the
block. Each run is one scenario, chosen by ``+test=NAME``, and ends with
BENCH PASS or BENCH FAIL. The one exception is the top's ``axi``, which runs
the register test and then the ten ERROR and LOCK_LOST scenarios in turn;
``+test=error_lock`` runs the ten alone, and each has a name of its own too.
Every run has a watchdog. All runs of one bench take less than 40 s
together.

Vectors
-------

The model writes the vectors into ``tests/cases/<bench>/<scenario>/`` with
``python3 model/gen_vectors.py``; they are committed with the generator. All
files are text, one hexadecimal word per line, read with ``$readmemh``.
With ``--depth N --partition --out DIR`` the model writes the partition's
vectors for another buffer depth under ``DIR``; these are not committed.

.. list-table::
   :header-rows: 1

   * - File
     - Line
     - Word
   * - ``lane.hex`` (partition), ``lane<k>.hex`` (top)
     - one per lane cycle, in the order sent
     - 116 bits: {2'b0, mark, valid, data[111:0]}
   * - ``expect.hex`` (partition)
     - one per core cycle, from the first cycle with ``out_valid`` high
     - 116 bits: {3'b0, valid, data[111:0]}
   * - ``bci.hex`` (partition, slave runs)
     - one per block of ``lane.hex``, same index
     - 36 bits: {bci_phase[15:0], bci_freq[19:0]}; driven on the ``bci_*``
       pins four cycles before that block is on ``dl_rdata``
   * - ``tx<k>.hex`` (top), ``tx.hex`` (partition, false-lock runs)
     - one per block of ``lane<k>.hex`` or ``lane.hex``, same index
     - 32 bits: the transmitted 16QAM decisions, 2 bits per field
       (field f at bits [2f+1:2f]; 0..3 for levels -3, -1, 1, 3)
   * - ``carrier.hex`` (partition, false-lock runs)
     - one per block of ``lane.hex``, same index
     - 16 bits: the carrier phase of instant 0 (2*pi = 2^16)
   * - ``meta.txt``
     - key value pairs
     - scenario settings that the bench prints and checks against its own
       (lengths, gains, delays, figures expected)

Partition bench checks
~~~~~~~~~~~~~~~~~~~~~~

The bench stands in for the top: it drives the lane at the scenario's lane
clock phase, returns ``dl_wdata`` on ``dl_rdata`` after D + 3 cycles, drives
the broadcast and the deskew strobes, and compares ``out_data`` and
``out_valid`` cycle by cycle against ``expect.hex`` from the first valid output.
Leading invalid words do not change the loop state, so the comparison does not
depend on the crossing's priming time.
In ``eb_slip`` the model also gives the cycles with ``sts_eb_err`` high and
with ``sts_eb_run`` low, counted from the cycle in which ``dl_wdata`` first
carries the first valid lane word; the bench compares both outputs in every
cycle of that span. Elsewhere in traffic a ``sts_eb_err`` pulse or a fall of
``sts_eb_run`` fails the run; the rate bursts that ``lane_phase`` adds after
its vectors expect one pulse each, with no prediction of the cycle.

The false-lock runs are also checked against the channel, with no help from
the model. In each window of ``carrier_windows``, ``bco_phase`` of the block at
c0 must lie within 5 degrees of a quarter turn of the block's carrier phase,
and the block's decisions on ``out_data`` must equal its transmitted data
turned by that quarter turn. In the whole run ``sts_lock`` must be low, four
cycles after a block leaves on ``out_data`` (when it has counted that
block's error sum), for every block with a wrong decision that follows four
such blocks in a row, and it must be high at the end of each window.

Buffer priming bench
~~~~~~~~~~~~~~~~~~~~

``tb/eb/cpr_eb_prime_tb.sv`` runs the elastic buffer alone, both clocks at
1 GHz, its lane clock at 100 phases 10 ps apart. Bit b of the write pointer
reaches the synchronizer's first stage b * 150 ps late, as wires skewed it
in the routed netlist, so the synchronized count steps by two at some
phases. From each reset the buffer must be in RUN within 2 * ``EB_DEPTH`` +
6 cycles, raise no error, and read every word in order. The sweep must
step over the priming value at least once, or it has tested nothing: it
does so at 15 phases. ``make test-eb`` runs the bench and then runs it on a
copy of the buffer that leaves PRIME at the priming value alone, which must
fail: it stays in PRIME at each of the 15 phases, as lane 2 did in
gate-level run m4-gatesim (Greenfinch-CPR gate-level deskew simulation,
Results).

Other buffer depths
~~~~~~~~~~~~~~~~~~~

The sign-off bench runs the partition at ``EB_DEPTH`` 8 alone, since it may
set no parameter of the design. ``make test-depths`` runs all twelve
partition scenarios at depths 10 and 12 as well. For each depth,
``scripts/bench/depth_bench.py`` writes the model's vectors into the build
folder, sets ``EbDepth`` on a copy of the bench's partition instance, builds
it with Verilator, and passes the vectors' folder with ``+cases=DIR``.
Verilator can't read the kit's clock gate model, so the scan bench's model of
the cell stands in. A run passes on BENCH PASS, with no BENCH FAIL, error or
failed assertion, a clean exit and no time-out.

``reset_traffic`` holds 32 + ``EB_DEPTH`` words invalid around its reset:
the largest tap that the bench applies out of reset drops ``EB_DEPTH`` - 1
words behind the reset's probe word when it returns to 0.

The target then runs depth 12 on a copy of the deskew delay whose read offset
adds the store size cut to two bits fewer than the offset's, three at depth
12, which must fail. At depth 8 the copy reads the same words: there the cut
size is 0, and the offset wraps at a power of two. At depth 12
``deskew_range`` fails, with 7 words repeated where the tap of 11 repeats
11, and ``reset_traffic`` fails on a lost word (run m10-depths).

Gate-level deskew cases
~~~~~~~~~~~~~~~~~~~~~~~

The gate-level deskew simulation runs top scenarios of the model on the
routed netlists (Greenfinch-CPR gate-level deskew simulation). Its crossing
cases hold lanes 0 and 3 six cycles apart, at -3 and +3, with the four lane
clocks at one phase, swept in 2 ps steps through the instants at which the
first synchronizer flops of those two lanes sample the write pointer's
priming step. Every round must close, with no DSK_ERR and the lanes
aligned. On release 1.2, whose rounds kept no cycle for the crossing, they
fail between the two instants (run m9-dsk-cross); on release 1.3 all 28 runs
pass (run m9-gatesim13).

Its bad case ``bad_minus4`` sets lane 0 at -4 and lane 1 at +5, nine cycles
apart, and must fail. The crossing takes lanes S cycles apart at the pins to
stamps S - 1 to S + 1 apart, so nine stays past the largest stamp difference
of ``EB_DEPTH`` - 1 = 7 at any lane phase, where seven or eight apart could
close a round at some phases.

Top bench checks
~~~~~~~~~~~~~~~~

The top bench drives four lanes with their own clocks and phases, programs the
registers over AXI4-Lite, and checks every valid output word after a settling
window: each field is sliced and compared with ``tx<k>.hex``, after the lane's
block offset is found from the first 32 settled words.

Each tracked output word, valid or not, must also be its lane word rotated by
the table entries that the specification's loop, broadcast and load equations
give, run by the bench from the output words alone (the phase predictor). The
cycle in which CMD.APPLY acts is not seen at the ports, so an APPLY starts one
predictor for each of the next 16 cycles and those that an output word
contradicts are dropped. The bench forks every APPLY at the same phase of
``axi_clk``, so an APPLY that follows the last one within 16 cycles acts as
many cycles after it as it was written after it.

In ``apply_steps`` (meta ``phase_check``) the bench also measures each lane's
phase against the carrier: the angle of every tracked valid word's rotated
symbols against the transmitted ones. Before each CMD.APPLY it takes each
lane's mean over its last 128 words, and after the APPLY it takes the mean
over the first 128 words, which for a lane whose delay changes are the first
after its refill. The two must agree within 6 mrad, and no mean of 8
consecutive words among the first 160 may leave the mean before by more than
20 mrad. The limits are about five times the figures' rms noise at the
scenario's noise of 0.3 LSB in the model. The run prints each lane's figures
for each APPLY.

Output data while valid is low (specification, Top, Delay lines) is checked
wherever the bench knows the word that the delay line returns:

.. list-table::
   :header-rows: 1

   * - Where
     - Check
   * - a tracked lane, gap words included
     - the lane word rotated by the predicted table entries
   * - a tracked lane after the end of its stream
     - 0 (the bench sends zero words)
   * - from 64 cycles after a reset with no lane word in flight (the first
       reset of every run, and every reset of ``axi``), until the lane's
       first valid output; disabled lines included
     - 0
   * - the first word written to each delay line after a reset pulse
       (``reset_pulse``)
     - the lane word that followed the last one deskewed, rotated by the
       predicted table entries; valid low

Not checked: data in reset and after it until one of the checks above
applies, the words that a
change of D_k repeats or drops and that a newly enabled line returns while it
fills (their cycle depends on the cycle of the APPLY, which is not seen at the
ports), and a line switched off in traffic, which no scenario does.

Scenarios
---------

.. list-table:: Partition (``cpr_subc_tb``)
   :header-rows: 1

   * - Run
     - What it shows
     - Review item
   * - ``workload``
     - master, laser phase noise and noise, 4000 cycles; prints
       ``FIGURE symbols_per_cycle``; gives the power workload
     -
   * - ``phase_step``
     - a phase step of 15 degrees; prints ``FIGURE loop_latency_cycles``
     -
   * - ``slave_walkoff``
     - slave mode on the broadcast, with walk-off and residual tracking
     -
   * - ``cfo``
     - master with a carrier frequency offset; phase error checked at each
       instant
     - R1
   * - ``lane_phase``
     - lane clock phase swept over one cycle in traffic; buffer stays in RUN
     - R2
   * - ``eb_slip``
     - lane clock at half rate for 6 words, later at double rate for 12: the
       buffer underflows and overflows in traffic, gives one ``sts_eb_err``
       pulse each and primes again; ``sts_eb_err`` and ``sts_eb_run`` checked
       against the model in every cycle, and the output across both slips
     -
   * - ``deskew_range``
     - deskew delays 0 and ``EB_DEPTH`` - 1 applied in traffic
     - R2, S1
   * - ``valid_gap``
     - a gap in ``lane_valid``; gap words come out invalid, no stale data
     - R6
   * - ``reset_traffic``
     - reset in mid-traffic, then an access in the first cycle after it
     - R4, R6
   * - ``master_load``
     - ``bci_load`` to master and to slave with a large residual; phase
       continuous
     - R4, S3, S4
   * - ``false_lock_master``
     - master from reset at reset gains, every word valid, noise 0.6 LSB, no
       laser phase noise, 0.5 MHz, carrier phase 40 degrees at the first
       block, then a phase step of 30 degrees at block 1,516: each locks to
       a quarter turn, checked against the carrier
     -
   * - ``false_lock_slave``
     - slave on the broadcast of a master at 10 degrees, its lane 25 degrees
       off the master's phase and, from block 1,516, -40 degrees: the
       residual loop takes each offset to a quarter turn, checked against
       the carrier
     -

.. list-table:: Top (``cpr_top_tb``)
   :header-rows: 1

   * - Run
     - What it shows
     - Review item
   * - ``workload``
     - four lanes, master 0; prints ``FIGURE symbols_per_cycle`` (16)
     -
   * - ``skew_ends``
     - lanes at -(``EB_DEPTH``/2 - 1) and +(``EB_DEPTH``/2 - 1) with lane
       phases swept
     - R2, S1, S2
   * - ``cfo_walkoff``
     - carrier frequency offset with walk-off on the slaves
     - R1
   * - ``master_change``
     - MASTER changed in traffic with large slave residuals
     - R4, S3, S4
   * - ``dl_start``
     - reset released with D_k = 40, a line enabled, D_k raised in traffic
     - R5
   * - ``marker_faults``
     - a missing marker, a valid gap and a realign in traffic
     - R6
   * - ``reset_traffic``
     - reset in traffic; AXI access in the first cycle after reset
     - R6
   * - ``axi``
     - every register, byte strobes, RW1C, an unmapped address (SLVERR); a
       write right behind CMD.APPLY waits for the next APPLY; CMD.APPLY that
       disables the unstamped lanes of an open deskew round, moved by one
       ``axi_clk`` cycle a trial (the round closes with the cycles since the
       stamp as the delay, or has timed out); a marker in the cycle in which a
       round times out (lost) and one cycle later (opens a round); then the
       ten scenarios of ``error_lock`` (Release 1.1 bench)
     -
   * - ``master_lane2``
     - lane 2 master through a frequency ramp to 5 MHz with slave residual
       ramps, then master 0, the same configuration applied again at once
       while the change is under way
     - R4, S3, S4
   * - ``master_lane3``
     - KR 8 (residuals move by 2 E, so their low bits take every value);
       master 1, then lane 3, then lane 0, each change applied three times in
       a row; lane 2 keeps its delay and is checked through every change
     - R4, S3, S4
   * - ``reset_pulse``
     - a reset pulse between two core edges in traffic (``event0_cycles``
       0), after a valid gap on every lane, with lane 3 deskewed by 4 cycles;
       the first word of each delay line after it; buffers back in RUN
     - R6
   * - ``apply_steps``
     - 2.0 MHz, no laser phase noise, noise 0.3 LSB, subcarrier 2 received 60
       symbols after the others; from master 0 with walk-offs (0, 0, 60, 0)
       and D = (7, 16, 1, 16): master 2 with walk-offs and delays behind it
       (lane 2 keeps D), back, master 1 with D = (16, 7, 1, 16) (lanes 2 and
       3 keep D), back, and master 1 again with CMD.APPLY written twice at
       the port's full rate, so that two load windows overlap; each lane's
       phase checked against the carrier through every change
     - R4, S3, S4


Requests that meet
------------------

Each outcome of the interface document (Requests that meet, Access rules) and
where the top bench shows it.

.. list-table::
   :header-rows: 1

   * - Requests
     - Shown in
   * - an AXI read and write of one register in one cycle
     - ``axi`` (WALK3, address, data and read taken at one edge)
   * - a register write while CMD.APPLY is pending
     - ``axi``: CTRL written right behind CMD.APPLY is not applied
   * - CMD.APPLY while a deskew round is open
     - ``axi``: the round closes in the APPLY's cycle; lane 1's delay rises by
       two per ``axi_clk`` cycle of delay (1, 3, 5, 7), then the round has
       timed out
   * - a change of D_k and a deskew tap change in one cycle
     - not shown: the cycle of a tap change is not seen at the ports, and no
       scenario changes a tap and D_k together
   * - CMD.APPLY during a master change
     - ``master_lane2`` and ``master_lane3``: each APPLY repeated eight to ten
       cycles after the last, checked by the phase predictor (their load
       windows do not overlap); ``apply_steps``: the last change repeated six
       core cycles after it, within its load window, checked by the phase
       predictor and against the carrier on lanes 2 and 3, which keep their
       delays
   * - CMD with APPLY and REALIGN together
     - not shown; both commands reach their logic in one core cycle, which no
       port shows
   * - a marker in the cycle in which a round closes
     - ``axi``: a marker in the timeout cycle is lost and one a cycle later
       opens a round; a marker in the completing cycle and one in the
       REALIGN cycle are not shown (the cycle of a REALIGN is not seen at the
       ports)
   * - ERROR: a clear and a new event on the same bit in one cycle
     - ``error_clear_meets`` (release 1.1) for LOCK_LOST, with the loss
       sampled at W, between W and W+1, at W+1 and between W+1 and W+2,
       ``error_meets_eb`` (release 1.1) for EB_ERR, with a buffer error
       sampled at the same four edges, and ``error_meets_dsk`` (release 1.1)
       for DSK_ERR, with a deskew error sampled at the same four edges
   * - an ERROR clear and a read of ERROR accepted one ``axi_clk`` edge later
     - ``error_clear_read`` (release 1.1): reads at W, W+1 and W+2 for
       EB_ERR, DSK_ERR and LOCK_LOST
   * - a loss of lock and a CMD.APPLY that disables the lane in one cycle
     - ``lock_lane_disabled`` (release 1.1): the loss sampled from two core
       edges before the APPLY takes effect to two edges after it
   * - a loss of lock and a clear of LOCK_LOST of that lane in one cycle
     - ``error_clear_meets`` (release 1.1), the loss sampled at W+1
   * - ``rst_n`` while LOCK_LOST is set or a lock has just been lost
     - ``lock_reset`` (release 1.1)
   * - an SRAM word read and written in one cycle
     - cannot be reached in function, where the read address is the write
       address less D_k; the bench may not look inside the top for an
       assertion
   * - a reset of two core edges and the buffers' write pointers
     - ``reset_pulse``: lane 3 reports one buffer error after the pulse and
       is back in RUN; the bench clears EB_ERR and checks DSK_ERR stays 0
   * - a handshake on the first ``axi_clk`` edge of a reset
     - not shown as such: after a pulse the bench presents its access only
       after that edge, and a longer reset holds the access through it

The pointer code of R3 is checked by ``model/gray_check.py`` for depths 8, 10
and 12. A plain binary-to-Gray count that wraps at 2N = 20 (depth 10) is given
to the same check and is seen to fail, since its wrap changes three bits. The
RTL also carries an assertion that each exported pointer code changes in at
most one bit per cycle.

Mutants that survive
--------------------

The sign-off command's mutant check passes its bars at both levels. At the
partition no mutant survives once ``eb_slip`` is in the run list. At the top
run m3-top-function (``signoff run signoff/cpr_top.toml --only
design,bench,coverage,mutants``) catches 29 of 30 drawn mutants (96.7%) and
19 of 20 in control logic (95%), with 99.4% of lines and 96.2% of branches
covered. ``master_lane2`` catches mutant 27 (``u_sc2`` master advancing on
the broadcast frequency), ``master_lane3`` mutant 29 (``u_sc2`` slave-load
residual off by 8 LSB of 2^24) and ``reset_pulse`` mutant 104 (``u_sc3``
deskew tap following ``dsk_adj`` every cycle). Two survive:

.. list-table::
   :header-rows: 1

   * - Mutant
     - Change
     - Why the top bench misses it
   * - 22
     - ``u_sc1`` mode copy bit 5, reset value stuck at 0
     - with ``test_mode`` = 0 every reset lasts two core edges or more, and
       the partitions and the register file take it on the same edges: the
       second edge loads the reset value of the applied MASTER into the copy
       and the first edge's value reaches no register out of reset. Only a
       reset of one core edge in ``test_mode`` = 1, which is no mode of the
       specification, shows it
   * - 97
     - ``u_sc0`` deskew write address resets to 2, not 0
     - the tap resets to 0, and the first non-zero tap after a reset needs a
       deskew round with markers from every enabled lane through buffers
       that prime after the reset; by then every word of the store has been
       written since the reset, and every tap reads the same word from
       either address

With the deskew store of ``EB_DEPTH`` words, run m9-dsk-function
(``signoff run --only coverage,mutants`` at each level, commit 89fb210)
catches 30 of 30 and 20 of 20 at the partition, and 29 of 30 and 19 of 20 at
the top with 99.5% of lines and 96.3% of branches covered; mutants 22 and 97
survive there, for the reasons above.

Mutant 29 changes a residual only at a load whose bits 2:1 of the phase are
both set, which KR 8 makes possible and three loads in a row at each change
make likely, and is then seen only when the 8 LSB move a table index. The
catch depends on where the loads fall: with ``master_lane3``'s changes 10 lane
words earlier no load has both bits set, and a hand-made copy of the change
passes that run.

Release 1.1 bench
-----------------

Release 1.1 added to the top bench the ten scenarios of ``error_lock``, which
the run ``axi`` takes after its register test, and an ERROR monitor that
every run uses. Both test the register file's ERROR clears and
LOCK_LOST (Greenfinch-CPR interface, Access rules).

ERROR monitor
~~~~~~~~~~~~~

Every run checks LOCK_LOST in each read of ERROR, and LOCK in each read of
STATUS, to the cycle. The bench keeps each lane's lock history from the
output words alone. A loop counts a valid word whose error sum lies within
64 of zero two core edges after the top's output register takes it,
``sts_lock`` follows one edge later, and the register file samples it one
edge after that. From the writes on the port the bench also follows the
applied LINE_EN, which CMD.APPLY copies at the second core edge after its
write takes effect, and each clear of LOCK_LOST. A read accepted at
``axi_clk`` edge R must then return LOCK_LOST as the sticky bits held it
three core edges before R, less a clear that takes effect one or two
``axi_clk`` edges before R, which is what the access rules give (Greenfinch-CPR interface,
Access rules). STATUS.LOCK must be ``sts_lock`` of three core edges before R.
Bits [7:5] and [31:12] of ERROR must read 0. EB_ERR and DSK_ERR events are
not seen at the ports, so each scenario checks those bits itself. The monitor
also notes each lane's first output word with valid low after a valid one,
from which ``error_meets_eb`` places its buffer errors, and each lane's last
output word with a large error sum, from which ``error_meets_dsk`` places its
deskew errors.

The traffic runs lose lock often, because their noise takes single blocks
outside the window. The monitor sees 13 to 29 losses a run, and LOCK_LOST
reads 0xF after traffic in each of them.

Lock losses in ``error_lock``
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The losses come from the lanes' own loops. The bench sends a kick word among
valid zero words, every instant at I = 1 and Q = 63, whose error sum at phase
0 is 1488. With the gains KP, KI and KR at 15 a kick moves a loop's phase by a
few LSB of 2^24, so the next kick meets the same phase. The bench may not
look inside the top, and the sign-off command runs the same bench on the
netlists, so ``sts_lock`` is never forced.

Each scenario starts with a reset and valid zero words on every lane, waits
for every lane to lock, and measures the cycles from a kick to its output
word: 17 on lane 0 and 26 on the others. The timed scenarios place their
kicks by that count, and each checks that the loss was sampled at the core
edge it aimed at.

``lock_master_loss`` loses a lock without a kick. Lane 2 sends, in place of
its zero words, eight 16QAM points turned by a phase that rises by 640 LSB of
2^24 a word; their error sum is 320 sin(e) for a phase error e. As a slave
with KR = 2 the lane follows the ramp with error sums of -4 to 16 (in the
model); as the
master, with KP and KI at 15, it falls behind it.

``error_meets_eb`` sets EB_ERR by stopping lane clock 2: the buffer runs dry,
pulses its error once and stops reading. The first word that it does not
read leaves the top's output register with valid low D_k + tap_k + 8 core
edges after the pulse (the count of ``reset_pulse``), and the register file
samples the pulse one edge after it. With every lane word valid, the bench
takes the edge that samples the error from that output word. It comes 8 core
edges after the stop in every round.

``error_meets_dsk`` sets DSK_ERR with a marker on lane 1 alone, which opens a
deskew round that no other lane completes. The buffer's read register takes
the marker at core edge M, the round times out when its count reaches
EbDepth - 1, the coordinator flags the error one edge later, and the register
file samples it at M + EbDepth + 1. The marker word carries zero data, which no
port shows, so the bench sends a kick word right behind it on the same lane.
The buffer reads the kick at M + 1, and it leaves the top's output register
D_k + tap_k + 8 core edges later, as a buffer's word does in ``reset_pulse``.
The bench takes the edge that samples the error from that output word. It
comes 17 core edges after the marker is asked for in every round. The kick
also sets LOCK_LOST[1], which the reads up to W+3 do not yet show.

A copy of the register file in which a clear of DSK_ERR wins over a
deskew error in the same cycle passes the nine other scenarios of
``error_lock`` and fails ``error_meets_dsk`` at the read at W+3 of the error
sampled at W+2.

.. list-table:: Scenarios of ``error_lock``
   :header-rows: 1

   * - Scenario
     - What it checks
   * - ``lock_between_reads``
     - Lane 3 loses and regains lock between two reads of STATUS that both
       show LOCK set, and ERROR then shows LOCK_LOST[3]. A read accepted at
       the first ``axi_clk`` edge at which the access rules let a loss show
       returns it, and a read one edge earlier does not.
   * - ``error_clear_read``
     - Stopped lane clocks set EB_ERR[3:2] and a marker on lane 1 alone sets
       DSK_ERR. The read accepted at the clear's own edge W returns the old
       value, and reads at W+1 and W+2 return the bit cleared. DSK_ERR and
       LOCK_LOST[0] cleared in one write read cleared at W+1, and LOCK_LOST[1]
       at W+1 and W+3.
   * - ``error_clear_meets``
     - A clear of LOCK_LOST[1] at W meets a loss sampled d core edges after
       W, for d from 0 to 3. The bit stays cleared for d of 0 and 1 and is set
       again for 2 and 3. The read at W+1 returns it cleared in every case,
       and the read at W+3 already returns the new loss.
   * - ``error_strobes``
     - Strobes 1100 write nothing, and a write to 0x0B4, an unmapped address
       with ERROR's word index, answers SLVERR and writes nothing. Byte 1
       alone clears LOCK_LOST alone and byte 0 alone clears EB_ERR and
       DSK_ERR alone, each read at W+1. A write with both strobes clears the
       LOCK_LOST bits that it names.
   * - ``lock_lane_disabled``
     - A LOCK_LOST bit stays set when its lane is disabled. A loss on lane 2
       is sampled d core edges after the edge at which the CMD.APPLY that
       disables the lane takes effect, for d from -2 to 2; it counts for d up
       to 0 and sets nothing for 1 and 2. A loss after the lane is enabled
       again counts.
   * - ``lock_master_change``
     - MASTER changes from 0 to 2 with every lane in lock. With zero words
       every error stays 0 through the load, so no lock may fall and LOCK_LOST
       stays 0. Losses on the new master and on lane 0, now a slave, set
       their bits, and the change back to master 0 loses no lock.
   * - ``lock_reset``
     - ``rst_n`` falls before the second core edge after a loss on lane 1 is
       sampled. The read of ERROR waiting at the release returns 0, a kick
       before lane 1 locks again sets nothing, LOCK_LOST stays 0 once every
       lane is locked again, and the first loss after that sets it.
   * - ``error_meets_eb``
     - A clear of EB_ERR[2] at W meets a buffer error of lane 2, from its
       stopped clock, sampled d core edges after W, for d from 0 to 3. The
       bit stays cleared for d of 0 and 1 and is set again for 2 and 3. The
       read at W+1 returns it cleared in every case, and the read at W+3
       already returns the new error.
   * - ``error_meets_dsk``
     - A clear of DSK_ERR at W meets a deskew error, from a marker on lane 1
       alone, sampled d core edges after W, for d from 0 to 3. The bit stays
       cleared for d of 0 and 1 and is set again for 2 and 3. The read at W+1
       returns it cleared in every case, and the read at W+3 already returns
       the new error.
   * - ``lock_master_loss``
     - Lane 2's phase ramps away from master 0's, and lane 2, a slave with
       KR = 2, keeps its lock for 600 cycles. MASTER then changes to 2, whose
       loop at KP and KI of 15 does not follow the ramp, and lane 2 loses its
       lock about 780 cycles after the load; no other lane does. A read
       accepted at the first ``axi_clk`` edge at which the access rules let
       the loss show returns LOCK_LOST[2], and a read one edge earlier does
       not, each in a round of its own from a reset.

Checks on the 1.0 RTL
~~~~~~~~~~~~~~~~~~~~~

At commit d19c8ec, ``make -C flow eco-bench-on-1-0`` runs each of the ten
scenarios alone on the 1.0 RTL and on the 1.1 RTL, and passes only when
every scenario fails on the first and passes on the second, which shows that
they test the change. It passed in CI at commit 538a17d (run m7-ci). The
head has no such target.

On the 1.0 RTL ``error_clear_read`` fails at the read two ``axi_clk`` edges
after the clear of EB_ERR[2], which still returns the bit, and
``error_meets_eb`` at the read one edge after its clear, which still returns
it. The other eight fail at their first read that expects a LOCK_LOST bit,
which release 1.0 does not have. In ``error_meets_dsk`` that is the read
after the kick, and the read one edge after each clear of DSK_ERR also still
returns the bit, up to the bench's error limit in the round of d = 2. Its
read at W+3 in that round passes on the 1.0 RTL, whose sticky bit already
keeps a deskew error that meets its clear.

Mutants on the release 1.1 register file
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Run m5-function (``signoff run signoff/cpr_top_eco.toml --only
lock,design,bench,coverage,mutants -j 6`` on release 1.1's RTL and bench at
commit b266b64) passed with 99.5% of lines and 96.3% of branches covered. It caught 29 of 30
drawn mutants (96.7%) and 19 of 20 in control logic (95%), which meets the
bars of ``cpr_top``. None of the drawn mutants lies in the new logic. The two
survivors are mutants 22 and 97, the survivors of release 1.0, for the
reasons given under Mutants that survive. At the head the same RTL and bench
are those of ``signoff/cpr_top.toml``.

Since the draw misses the new logic, each change below was made in a copy of
the register file and run on ``error_lock``, which fails on every one.

.. list-table:: Changes of the new logic
   :header-rows: 1

   * - Change
     - First failure in ``error_lock``
   * - copy not masked by the clear written at its edge
     - ``error_clear_read``, read at W+1
   * - copy not masked by the pending clear
     - ``error_clear_read``, read at W+2
   * - pending LOCK_LOST mask without its command flop
     - ``lock_between_reads``, the first read that expects LOCK_LOST
   * - ``lock_lost_q`` without reset
     - ``lock_reset``, read at the release
   * - ``lock_seen_q`` without reset
     - ``lock_reset``, read at the release
   * - loss not gated by the applied LINE_EN
     - ``lock_lane_disabled``, loss one edge after the APPLY
   * - loss gated by the shadow LINE_EN
     - ``lock_lane_disabled``, loss two edges before the APPLY
   * - rise of ``sts_lock`` counted in place of its fall
     - ``error_clear_meets``
   * - clear winning over a loss in the same cycle
     - ``error_clear_meets``, loss at W+1
   * - LOCK_LOST clear mask with bit 0 stuck at 1
     - ``error_strobes``, clear of LOCK_LOST[3] and [1]
   * - LOCK_LOST clear taken on the byte 0 strobe, in the command flop or in
       the copy's mask
     - ``error_strobes``, clear with strobes 0010
   * - ERROR clear at unmapped addresses
     - ``error_strobes``, write to 0x0B4
   * - LOCK_LOST read on bits [10:7]
     - ``lock_between_reads``

Weaknesses found
----------------

* The phase against the carrier is checked in ``apply_steps`` alone; the
  other runs with an APPLY have laser phase noise, and the phase predictor
  holds them to the specification's equations, not to the carrier.
* Two load windows of ``u_bc`` overlap only when CMD.APPLY is written twice
  with no write between, so the older term is only ever tested with the
  master unchanged; a new master in an open window cannot be reached.
* A reset of two core edges can leave a buffer running on a write pointer
  from before it, which its synchronizer still holds; ``reset_pulse`` shows
  one buffer error on lane 3 (EB_ERR) before the buffer primes again.
* A transfer whose handshake falls on the first ``axi_clk`` edge of a reset is
  lost without a response; the bench's longer resets keep their access on the
  port through that edge.
* After a reset the master starts from phase 0 and locks at the quarter turn
  of the carrier nearest to it, which decisions alone cannot tell apart. The
  top bench compares decisions with no quarter turn, so its reset scenarios
  need the common phase within 45 degrees of 0 at the reset. In the model
  none of seeds 211 to 222 gives a decision error after the pulse in
  ``reset_pulse``; the scenario uses seed 212, and ``reset_traffic``'s seed
  gives none either.
* LOCK_LOST sets on every lane in every traffic run of release 1.1. The lock
  detector of release 1.0 drops the lock on a single block outside the
  window, which the scenarios' noise gives every few hundred cycles, so
  software that reads LOCK_LOST in traffic finds it set.
* A loss of lock that a master change's load causes is shown only with a
  phase ramp that lane 2 follows as a slave and not as the master
  (``lock_master_loss``). With zero words every error stays 0 through the
  load, and in traffic such a loss cannot be told from one that the noise
  causes.
* The ERROR monitor holds STATUS.LOCK to ``sts_lock`` of three core edges
  before the read, which the interface does not state. A change of the
  status copy's timing would fail every run that reads STATUS.
* ``error_meets_eb`` places its buffer errors from the output word that the
  buffer does not read, which holds only while every lane word is valid and
  the bench's count of the path from the buffer to the output is right.
  ``error_meets_dsk`` places its deskew errors from the kick word behind the
  marker, which holds only while the buffer reads the two words at
  consecutive edges and the bench's counts of that path and of the deskew
  round's timeout are right; no port shows the cycle of a deskew error.

* The partition's reset bench sends markers at random, about one in 16
  words, which can come closer than the specification's least marker
  spacing; its check (no unknown control output after reset) does not read
  the deskew rounds that they open.
* The lock window was kept while the detector's E halved for a given phase
  error, so LOCK can rise at a static error of 4 degrees (design review
  R13-3); no run holds LOCK to a bound on the phase error.
* The top bench, the gate-level runs and the sign-off mutant check run at
  ``EB_DEPTH`` 8 alone. A fault in a count that wraps at a depth that is not
  a power of two can read the same words at depth 8, and only the partition
  bench at depths 10 and 12 shows it.

Physical checks that wait for the routed design
-----------------------------------------------

.. list-table::
   :header-rows: 1

   * - Check
     - What it shows
     - Review item
   * - top IR run with partition power
     - the top's drop with each partition's workload power at its M6 pins;
       the run's total equals the flat total
     - R9, S5
   * - flat clock script
     - insertion and skew of every clock on flat timing, top sinks balanced
       to the partitions' flops
     - R7
