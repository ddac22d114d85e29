Greenfinch-CPR test plan
========================

Two testbenches check the RTL against vectors from the reference model
(``model/``): ``cpr_subc_tb`` for the partition and ``cpr_top_tb`` for the
block. Each run is one scenario, chosen by ``+test=NAME``, and ends with
BENCH PASS or BENCH FAIL. Every run has a watchdog. All runs of one bench take
less than 40 s together.

Vectors
-------

The model writes the vectors into ``tests/cases/<bench>/<scenario>/`` with
``python3 model/gen_vectors.py``; they are committed with the generator. All
files are text, one hexadecimal word per line, read with ``$readmemh``.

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
   * - ``tx<k>.hex`` (top)
     - one per block of ``lane<k>.hex``, same index
     - 32 bits: the transmitted 16QAM decisions, 2 bits per field
       (field f at bits [2f+1:2f]; 0..3 for levels -3, -1, 1, 3)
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

Top bench checks
~~~~~~~~~~~~~~~~

The top bench drives four lanes with their own clocks and phases, programs the
registers over AXI4-Lite, and checks every valid output word after a settling
window: each field is sliced and compared with ``tx<k>.hex``, after the lane's
block offset is found from the first 32 settled words.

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
     - deskew delays 0 and ``EB_DEPTH`` - 2 applied in traffic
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
     - every register, byte strobes, RW1C, an unmapped address (SLVERR)
     -


The pointer code of R3 is checked by ``model/gray_check.py`` for depths 8, 10
and 12. A plain binary-to-Gray count that wraps at 2N = 20 (depth 10) is given
to the same check and is seen to fail, since its wrap changes three bits. The
RTL also carries an assertion that each exported pointer code changes in at
most one bit per cycle.

Mutants that survive
--------------------

The sign-off command's mutant check passes its bars at both levels. At the
partition no mutant survives once ``eb_slip`` is in the run list. At the top
five survive, each listed here with the reason no top scenario catches it.
They are weaknesses of the top bench, which checks decisions of valid words
and is exact to neither the bit nor the cycle inside the partitions.

.. list-table::
   :header-rows: 1

   * - Mutant
     - Change
     - Why the top bench misses it
   * - 22
     - ``u_sc1`` mode copy bit 5, reset value stuck at 0
     - with ``test_mode`` = 0 the partitions and the register file leave
       reset on the same core edges, so the reset value is never seen
   * - 27
     - ``u_sc2`` master advances on the broadcast frequency, not its own
     - matters only with lane 2 as master, which no top scenario sets; even
       then it delays the integral path by about 9 cycles, a small fraction
       of a degree
   * - 29
     - ``u_sc2`` slave-load residual off by 8 LSB of 2^24
     - moves a table index only occasionally, so no decision changes
   * - 97
     - ``u_sc0`` deskew write address resets to 2, not 0
     - every tapped address is rewritten before a non-zero tap is applied
   * - 104
     - ``u_sc3`` deskew tap follows ``dsk_adj`` every cycle
     - differs only in data while ``out3_valid`` is low, which no check
       judges

Nothing checks output data while valid is low, and no top scenario makes
lane 2 or lane 3 the master.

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
