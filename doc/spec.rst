Greenfinch-CPR specification
============================

Greenfinch-CPR recovers the carrier phase of one group of four coherent
subcarriers. Each subcarrier carries 4 GBd dual-polarization 16QAM and is
delivered as four symbol instants per 1.0 GHz core cycle. Laser phase noise is
common to the group, so one subcarrier, the master, runs a second-order
decision-directed phase-locked loop and the other three, the slaves, rotate by
the master's phase plus a first-order residual of their own.

The block ``cpr_top`` contains four hardened copies of the subcarrier partition
``cpr_subc`` (``u_sc0`` to ``u_sc3``), four symbol delay lines (``u_dl0`` to
``u_dl3``, each built from two ``fakeregfile_64x64`` SRAMs), the phase broadcast
``u_bc``, the deskew coordinator ``u_dsk`` and the AXI4-Lite register file
``u_regs``.

The figures in this document that are derived or measured (sizes, budgets, the
layout as built) name the run that gave them. Everything else is a rule that
the RTL, the reference model and the testbenches follow exactly.


Number formats
--------------

.. list-table::
   :header-rows: 1

   * - Quantity
     - Format
     - Notes
   * - Symbol component (I or Q)
     - 7-bit two's complement, -64 to 63
     - ideal 16QAM levels -24, -8, 8, 24 (scale 8)
   * - Symbol bus
     - 112 bits, 16 fields of 7 bits
     - field f = (2t + p)*2 + c holds bits [7f+6:7f]; t is the instant (0 is
       the earliest), p the polarization (0 X, 1 Y), c the component (0 I, 1 Q)
   * - Phase accumulator theta, residual r, instant phases theta_t
     - 24 bits unsigned, wrapping, Q16.8
     - 2*pi = 2^24; the phase word is bits [23:8] (2*pi = 2^16)
   * - Frequency f
     - 20 bits two's complement, Q12.8, saturating
     - phase-word LSBs per symbol; range +/-2048 LSB per symbol (+/-125 MHz
       at 4 GBd)
   * - Phase error e (one rotator)
     - 10 bits two's complement
     -
   * - Error sum E
     - 13 bits two's complement
     -
   * - Table output cos, sin
     - 8 bits two's complement
     - amplitude 127
   * - Walk-off W_k
     - 8 bits two's complement, symbols
     -
   * - Delay D_k
     - 6 bits, 1 to 63 core cycles
     -

Arithmetic shifts (``>>>``) round toward minus infinity. ``sext`` is sign
extension to the width of the destination.


Partition datapath
------------------

The partition ``cpr_subc`` carries one subcarrier. Data enters on the lane
clock, crosses into ``core_clk`` through the elastic buffer, is deskewed, leaves
for the top's delay line and returns to the rotators.

Elastic buffer
~~~~~~~~~~~~~~

The input registers capture ``lane_data``, ``lane_valid`` and ``lane_mark`` on
every rising edge of ``lane_clk``. The buffer holds ``EB_DEPTH`` words of 114
bits (data, valid, marker) and is written on every lane cycle, whatever
``lane_valid`` is, so a valid gap is stored as words with valid low. Each word
has its own clock gate on ``lane_clk``, enabled by the write address decode,
so a word's flip-flops see one lane edge in ``EB_DEPTH``. In reset the write
address stays on word 0, which takes the invalid words captured in reset. The
read side is reset with it and reads no word before the synchronized fill
reaches the priming value, by which time word 0 holds the first word out of
reset.

Both pointers count modulo 2 * ``EB_DEPTH``. The write pointer is kept in the
lane domain as a binary count and as a Gray code from the cyclic sequence below,
and only the Gray code crosses, through two flip-flops clocked by ``core_clk``.
It steps by one code every lane cycle and never jumps (second review case S2).
The read pointer does not cross back: the write side never waits, so the core
side alone judges overflow and underflow, and a lane-side copy would only
repeat that check.

The cyclic Gray sequence of 2N codes (N = ``EB_DEPTH``, M the next power of two
at or above 2N) is the reflected Gray code of the integers M/2 - N to
M/2 + N - 1: code(i) = g(i + M/2 - N), g(x) = x ^ (x >> 1). Each pair of
neighbours, including the wrap from the last code to the first, differs in one
bit. The generator in the model checks this for 8, 10 and 12 and fails for a
plain binary-to-Gray count that wraps at a non-power-of-two.

The core side computes the synchronized fill F = (W_s - R) mod 2N, where W_s is
the synchronized write pointer converted back to binary and R the read pointer.

.. list-table:: Read-side states
   :header-rows: 1

   * - State
     - Read pointer
     - Output valid
     - Leaves when
   * - PRIME (after reset, and after an error)
     - held
     - 0
     - F = ``EB_DEPTH``/2 - 2 or ``EB_DEPTH``/2 - 1; goes to RUN in the
       next cycle
   * - RUN
     - +1 every core cycle
     - the stored valid bit
     - F < 1 or F > ``EB_DEPTH`` - 4: sticky error pulse ``sts_eb_err``, back
       to PRIME

The synchronized pointer is two or three writes old, so a synchronized fill of
``EB_DEPTH``/2 - 2 is a true fill of about ``EB_DEPTH``/2: the buffer is
centred. The synchronized count can step by two in one core cycle, when the
pointer's bits reach the synchronizer at different times or the lane clock
runs ahead; PRIME therefore also takes the next value, which keeps one count
inside the RUN window. Taking the priming value alone held a lane in PRIME
for over a hundred cycles in the routed netlist at SS (gate-level run
m4-gatesim). Holding the read pointer is the only re-prime: whatever the fill,
F comes to the two priming values within 2 * ``EB_DEPTH`` cycles, and a step
of two cannot pass both.

A word is read at least three lane cycles after it was written, and the read
path is bounded to one core period.

.. list-table:: Occupancy budget in pointer terms (true fill = F + lag)
   :header-rows: 1

   * - ``EB_DEPTH``
     - priming F
     - true fill at prime
     - RUN window of F
     - true fill limits
   * - 8
     - 2 or 3
     - 4 to 6
     - 1 to 4
     - 3 to 7
   * - 10
     - 3 or 4
     - 5 to 7
     - 1 to 6
     - 3 to 9
   * - 12
     - 4 or 5
     - 6 to 8
     - 1 to 8
     - 3 to 11

The lag (synchronizer plus sampling phase) is two or three writes and moves by
one as the lane phase wanders over a cycle, which the window absorbs.

Deskew
~~~~~~

Deskew is not done with the buffer's pointers. Behind the buffer each partition
has a core-clock delay of 0 to ``EB_DEPTH`` - 1 words (a circular store of
``EB_DEPTH`` words of 113 bits, written every cycle). Each data word (112
bits) has its own clock gate on ``core_clk``, enabled by the write address
decode, so a word's flip-flops see one edge in ``EB_DEPTH``. The valid
bits, which reset clears, are not gated.
The marker is taken at the buffer's read output: a read word with valid and marker high gives a
one-cycle pulse on ``dsk_mark``. ``u_dsk`` returns the delay on ``dsk_adj``
(4 bits) with a one-cycle ``dsk_apply``; the partition selects the new tap from
the next cycle. A change of delay by d repeats or drops d words on that lane.
This gives every lane a range of -(``EB_DEPTH``/2 - 1) to +(``EB_DEPTH``/2 - 1)
cycles about the midpoint, at any lane phase, with the buffer itself centred
(second review case S1).

Lanes at the two ends of the range are ``EB_DEPTH`` - 2 cycles apart at the
pins, and their markers can reach ``u_dsk`` one core cycle further apart. Each
buffer starts reading on its synchronized write pointer, so a lane whose
pointer changes at the instant at which the first synchronizer flop samples
it may prime in either of two core cycles, and a lane whose clock phase lies
later in the cycle crosses later. Two partitions' clock arrivals differ by a
few picoseconds, so at one lane phase they can resolve differently. The
largest delay and the round's time-out therefore keep one cycle beyond the
spread of the range.

``u_dsk`` works in rounds.

* Armed: the first cycle with a marker pulse from any enabled lane opens a round
  at count 0 and stamps the lanes that pulsed.
* Open: the count rises by one a cycle, and each enabled lane is stamped with
  the count at its first pulse in the round. When every enabled lane has a
  stamp, the round closes: the delay of lane k is (largest stamp) - (stamp k),
  ``dsk_apply`` pulses with ``dsk_adj``, status DONE is set, and the round is
  armed again.
* When a lane is still unstamped at count ``EB_DEPTH`` - 1, after that
  cycle's pulses (markers more than ``EB_DEPTH`` - 1 cycles apart, or a
  missing marker), the round times out: the sticky error DSK_ERR is set, no
  delay is changed, and the round is armed again. DONE stays as it was.
* CMD.REALIGN drops an open round, clears DONE and arms a new one. The current
  delays are kept until the next round closes.

Markers are rechecked on every later round, so a lane that slips is realigned
at its next marker.

Markers of one lane must be more than 2 x (``EB_DEPTH`` - 1) words apart. A
round that opens on a late lane's marker, after a REALIGN or a time-out, then
times out before the other lanes' next markers come, rather than pairing it
with them.

Delay-line interface
~~~~~~~~~~~~~~~~~~~~

The deskew output is registered onto ``dl_wdata`` and ``dl_wvalid``. The word on
``dl_wdata`` in core cycle n returns on ``dl_rdata`` in cycle n + D_k + 3 (the
top's write register, the SRAM write and read, and the top's read register),
with ``dl_rvalid`` forced low by the fill counter (see Top). ``dl_rdata`` goes
straight into the rotator input registers (stage c0).

Rotators, slicers and phase detectors
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Rotator j = 2t + p handles instant t of polarization p. With (x_I, x_Q) the
input field pair and (c, s) the table outputs for instant t::

   acc_I = x_I*c + x_Q*s
   acc_Q = x_Q*c - x_I*s
   y     = sat7((acc + 64) >>> 7)          sat7 clips to -64..63

The phase detector uses only the points on the diagonals, those of the inner
and outer rings (QPSK partitioning). It classifies each rotated symbol by its
squared radius q = y_I^2 + y_Q^2, which a rotation leaves unchanged (the
nominal rings lie at 128, 640 and 1152)::

   q < 384           inner ring, m = 1
   384 <= q < 896    middle ring, e = 0
   q >= 896          outer ring, m = 3

On the inner and outer rings the decision is the diagonal point of the
symbol's quadrant, d_I = m*sign(y_I) and d_Q = m*sign(y_Q), where sign(0) is
+1, and the phase detector gives e = y_Q*d_I - y_I*d_Q (10 bits, abs(e) at
most 192). The error sum is E = sum of the eight e when the block is valid,
else 0 (abs(E) at most 1536). The noise-free mean of E over the 16 points is
positive for phase errors between 0 and 45 degrees and changes sign only at
0 and 45 degrees (run m9-loop), so a loop rests only at the four quarter turns
of the carrier.

Decisions on the output, which the block does not make, take each component
by the thresholds -16, 0 and 16 into d in {-3, -1, 1, 3}: v < -16 gives -3,
v < 0 gives -1, v < 16 gives 1, else 3.

Loop
~~~~

Gains are right shifts: ``cfg_kp``, ``cfg_ki``, ``cfg_kr`` (0 to 15). The
phase detector counts half the points, so the loop weighs the error sum
twice::

   P      = (sext(E) << 9) >>> kp                         24 bits
   f_next = sat20(f + ((sext(E) << 1) >>> ki))            master only
   r_next = r + ((sext(E) << 9) >>> kr)   (mod 2^24)      slave only

The reset values KP = 0, KI = 0 and KR = 2 were chosen on the reference model.
The table gives the master loop at those gains, 15 kHz combined linewidth
and Es/N0 of 24 dB, from run m9-loop. A lock-up or a phase step ends at one
of the four quarter turns of the carrier. A load sets f to ``bci_freq``, which
at the top is the master's own frequency from the broadcast, and no register
sets f, so the carrier offset that reaches the block must lie within the
pull-in range.

.. list-table:: Master loop at the reset gains, run m9-loop
   :header-rows: 1

   * - Figure
     - Value
     - Runs
   * - tracking error from block 300
     - 2.28 degrees rms, 2 decision errors in 5,683,200
     - 96 seeds of 4,000 blocks, start phase 5 degrees
   * - lock time, ``sts_lock`` from the first valid block
     - median 191 blocks, largest 462, all 96 within 500
     - 96 start-ups at random start phases, no frequency offset
   * - pull-in without a cycle slip
     - -5.75 to +5.5 MHz, with 2 of 96 runs slipping at +5.75 and at
       -6.0 MHz
     - 96 runs an offset in steps of 0.25 MHz, start phase 0

The table index of a phase phi is p = (((phi >> 14) + 1) >> 1) mod 512, and
cos = round(127*cos(2*pi*p/512)), sin = round(127*sin(2*pi*p/512)). The values
are listed in the generated package ``cpr_trig_pkg``.

Pipeline and loop latency
~~~~~~~~~~~~~~~~~~~~~~~~~

A block enters the rotator input registers in cycle n. Its stages are:

.. list-table::
   :header-rows: 1

   * - Stage
     - Cycle
     - Registers
   * - c0
     - n
     - symbol, valid, per-rotator cos and sin
   * - c1
     - n+1
     - four products per rotator
   * - c2
     - n+2
     - rotated symbol; drives ``out_data``, ``out_valid``
   * - c3
     - n+3
     - eight phase errors, valid
   * - c4
     - n+4
     - error sum E
   * - c5
     - n+5
     - P, f (master), r (slave); the input registers of ``bci_*``,
       ``cfg_master`` and the gains
   * - c6
     - n+6
     - theta, the frequency used fu, theta_t for t = 0..3
   * - c7
     - n+7
     - cos and sin of the four instants
   * - c8
     - n+8
     - one copy of cos and sin per rotator
   * - c0
     - n+9
     - the first block rotated with a phase that uses block n's decisions

The loop latency L is 9 cycles (limit 10).

Update of the c5 and c6 registers in each cycle, with E from c4:

Master (``master_q`` = 1)::

   P      <= (sext(E) << 9) >>> kp
   f      <= f_next
   theta' =  theta + 4*f + P            (f, P: current c5 values)
   theta  <= theta'
   theta_t[t] <= theta' + t*f
   fu     <= f

Slave (``master_q`` = 0)::

   r      <= r_next
   theta' =  (bci_phase << 8) + r       (current c5 values)
   theta  <= theta'
   theta_t[t] <= theta' + t*bci_freq
   fu     <= bci_freq

A load updates P as in master mode. ``f`` and ``P`` are held in slave mode (their registers sit behind the
master-only clock gate, enabled in master mode, in reset and on a load).

Broadcast outputs: ``bco_phase`` is bits [23:8] of theta_t[0] and ``bco_freq``
is fu, both of the block now at c0 (delayed three cycles from c6). Every
partition drives them, master or slave.

Master-select change and phase continuity
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

``bci_load`` with ``bci_adj`` arrives with the first broadcast word selected
under a newly applied configuration (see Top). In that cycle, in place of the
update above::

   phi     = theta + 4*fu + (bci_adj << 8)
   master_q <= cfg_master
   theta   <= phi
   if cfg_master:  f <= bci_freq,  r <= 0,           theta_t[t] <= phi + t*bci_freq,  fu <= bci_freq
   else:           r <= phi - (bci_phase << 8),      theta_t[t] <= phi + t*bci_freq,  fu <= bci_freq

Every partition, new master included, so continues from the phase that it was
applying, moved by its own delay change, and the residual of the new master is
carried into the others' residuals, not dropped (second review cases S3 and S4).
A slave's residual is taken against the load word, which already carries the
master's adjustment (Broadcast), and so do the words after it until the
master's adjusted phase comes back in its own word. A slave whose delay stays
therefore runs through the change with no step on its valid words, and one
whose delay changes comes back from its refill with the phase error that it
had before. In reset ``master_q`` takes ``cfg_master`` of the same edge, not
its c5 register, and theta, f, r, P, fu and theta_t are zero.

Status
~~~~~~

* ``sts_eb_err``: one-cycle pulse on each buffer error (core domain).
* ``sts_eb_run``: the read side is in RUN.
* ``sts_lock``: a 7-bit counter rises (saturating at 127) on every valid block
  with abs(E) at most 64 and clears on a valid block above it; lock is the
  counter at 127.


Top
---

Delay lines
~~~~~~~~~~~

Delay line k stores the 112 data bits and valid: ``ram_lo`` bits 63:0,
``ram_hi`` bits 111:64 and valid in its bit 48, the other bits written zero.
Both SRAMs are written and read every cycle while the line is enabled. The write
address rises by one every cycle and the read address is the write address less
D_k. A fill counter (reset flip-flops) is cleared at reset, at line enable and
at every applied change of D_k, and counts writes; ``dl_rvalid`` is forced low
until it reaches D_k + 16 (the read latency, and the broadcast's load, with
margin). Both SRAM clocks come from one clock gate per line, enabled while the
line is enabled or in reset.

No data register from the buffer to ``out<k>_data`` has a reset or looks at
valid. While ``out<k>_valid`` is low, ``out<k>_data`` is therefore the word that
delay line k returns in that cycle, rotated by that cycle's phase like a valid
word: the lane's own data in a valid gap, a word that the buffer, the deskew
store or the SRAMs held from before a reset or a change of D_k while the line
fills, and, while the line is off, which holds ``out<k>_valid`` low, the last
word it read. It is neither held nor cleared.

Broadcast
~~~~~~~~~

``u_bc`` has four register stages (L_bc = 4) from the partitions' ``bco_*`` to
the partitions' ``bci_*``:

1. select the master's ``bco_phase`` and ``bco_freq`` (register MASTER), and
   take the applied MASTER, every W_k and every delay step with them;
2. multiply f_m by each W_k, and on a load word by each delay step;
3. ``bci_phase_k`` = phase + ((f_m * W_k + 128) >>> 8) + C (mod 2^16);
   ``bci_freq_k`` = f_m;
4. a repeater stage, placed toward the far partitions.

Stages 2 and 3 use the configuration that stage 1 took with the word, so a
word selected before an APPLY keeps the walk-offs that go with the master it
came from, though its product is formed after the APPLY. The master's own
``bci_*`` is computed the same way (its W is written 0). C is zero except in
the words just after a load (below).

From a master block at c0 in cycle n to the slave block at c0 that uses its
phase is LB = 9 cycles (bco register, four top stages, ``bci`` register, c6,
c7, c8). The delays therefore are

   D_k = D_m + 9 - floor(W_k / 4)

with D_m the master's own delay (1 is the least) and W_k the walk-off of
subcarrier k behind the master in symbols. ``bci_phase`` adds f_m * W_k, the
phase that the carrier frequency offset turns in W_k symbols. The part of W_k
below one block (W_k mod 4) is left to the slave's residual loop.

On every applied configuration (CMD.APPLY), ``bci_load`` is asserted to every
partition with the load word, the first word selected under it (at the first
core edge after the APPLY's copy), with f_m that word's frequency, m the new
master and the delay steps s_k = D_k,new - D_k,old. Every partition, the new
master included, takes the adjustment of its own step::

   bci_adj_k = ((-4 * f_m * s_k) + 128) >>> 8    (mod 2^16)

``bci_adj`` holds its value until the next load.

Count selects from the load word's, at edge L. The partitions register
``bci_load`` at edge L + 4 and load at L + 5, when the master adds bci_adj_m to
theta. The word selected at L + j holds the master's theta of edge L + j - 4,
so the master's adjustment first reaches its own word at L + 9. ``u_bc`` adds
it to the load word and the eight words after it::

   C(w) = sum of bci_adj_m(L) over the loads L with L <= w <= L + 8    (mod 2^16)

with w and L counted in selects, m the master of word w and bci_adj_m(L) the
adjustment that load L gave that partition. ``bco_phase`` is bits [23:8] of
theta, so C equals the change of the master's own word, and every slave
follows the master through the load without a step (Master-select change and
phase continuity).

APPLYs take effect six core cycles apart at the soonest (Greenfinch-CPR
interface, Requests that meet), so at most two of these windows are open at
once. ``u_bc`` keeps the last load's adjustments. When a load comes within
the last one's window, it also keeps the earlier load's adjustment of the new
master, with the count of that window's words left, as a second term. Two
windows overlap only for two APPLYs with no register write between them, so
the second copies the same configuration and its steps are zero.

Deskew coordinator
~~~~~~~~~~~~~~~~~~

See Deskew. ``u_dsk`` takes only enabled lanes. A lane that is disabled
when a round closes keeps its delay. Its count, each stamp and each
delay on ``dsk_adj`` are 4 bits, which hold the largest count of every depth
below.

.. list-table:: Deskew figures by depth
   :header-rows: 1

   * - ``EB_DEPTH``
     - range (cycles)
     - store words
     - delays (taps)
     - round times out at count
   * - 8
     - -3 to +3
     - 8
     - 0 to 7
     - 7
   * - 10
     - -4 to +4
     - 10
     - 0 to 9
     - 9
   * - 12
     - -5 to +5
     - 12
     - 0 to 11
     - 11

Register file
~~~~~~~~~~~~~

AXI4-Lite on ``axi_clk``, 32-bit data, 12-bit address. The register map and the
access rules are in the interface document (Register map). Configuration is
written to shadow registers and copied to the core-domain registers in one core
cycle by CMD.APPLY, so MASTER, every D_k, every W_k, the line enables and the
gains change together (second review case S4). Status returns through
``axi_clk`` registers.

ERROR's sticky bits (EB_ERR, DSK_ERR and LOCK_LOST) are held in ``core_clk``
and read through an ``axi_clk`` copy. The copy is taken through the mask of a
clear that is written or pending, so a read accepted one ``axi_clk`` edge
after the clear takes effect returns the bits cleared (Greenfinch-CPR
interface, Access rules). The mask sits on the copy's D input, not on the read mux, which
carried the top's path of least setup slack in release 1.0. A clear of
LOCK_LOST takes the path of the other ERROR clears: a command flop in
``axi_clk`` that two ``core_clk`` edges see, an edge detect and a registered
clear. A clear of LOCK_LOST and of EB_ERR in one write therefore act at one
``core_clk`` edge.

LOCK_LOST[k] records any fall of ``sts_lock`` of enabled lane k since the bit
was last cleared, including one that no read of STATUS sees. The register
file keeps ``sts_lock`` of the edge before to find the fall. ``rst_n`` clears
that lock history together with the sticky bits, so the first loss counted
after a reset follows a lock gained after it.

Floorplan
~~~~~~~~~

``cpr_top`` is an L: a square die less its northeast quarter, the notch,
which the group's FEC decoder takes. Nothing of the block lies in the notch,
and the outputs leave on its two faces. The partitions are hard macros,
``u_sc0`` and ``u_sc1`` up the west arm and ``u_sc2`` and ``u_sc3`` along the
south arm, each with its delay line's two SRAMs beside its delay-line pins.
The Greenfinch-CPR top floorplan derives the side from the partition's size
and the channel widths (section Arithmetic) and lists the regions between
the macros. The partition's die is the outline frozen at RTL freeze, which
the partition's flow sets directly, not from the cell area.
Utilization, SLVT share and channel widths are under Physical targets.

.. list-table:: Floorplan as built (run m4-signoff; um from the die's southwest corner, macro origins)
   :header-rows: 1

   * - Item
     - Value
     - Source
   * - die
     - 254.880 x 254.880 um; die area 64,963.8 um2, the bounding square with
       the notch
     - ``9_final.def``; the top's ``signoff run``
   * - notch
     - the northeast quarter, x and y from 127.440 to 254.880 um
     - ``9_final.def``
   * - the L
     - 48,722.9 um2
     - floorplan check
   * - partition die
     - 104.760 x 76.680 um; die area 8,033.0 um2
     - the partition's ``signoff run``
   * - partitions
     - ``u_sc0`` MX at (5.040, 178.176) and ``u_sc1`` MX at (5.040, 91.488);
       ``u_sc2`` R0 at (10.032, 0) and ``u_sc3`` MY at (145.104, 0)
     - ``9_final.def``
   * - SRAMs, 8.360 x 28.000 um
     - ``u_dl0`` R0 at x = 114.800, ``ram_hi`` at y = 188.544 and ``ram_lo``
       at 216.576; ``u_dl1`` R0 at x = 114.800, ``ram_hi`` at y = 101.856 and
       ``ram_lo`` at 129.888; ``u_dl2`` R0 at x = 119.792 and ``u_dl3`` MY at
       x = 131.744, each with ``ram_lo`` at y = 10.368 and ``ram_hi`` at
       38.400
     - ``9_final.def``


Clocks, reset and test
----------------------

.. list-table::
   :header-rows: 1

   * - Clock
     - func
     - shift
     - Domain
   * - ``core_clk``
     - 1.0 ns
     - 10 ns
     - everything after the buffer's read side, the SRAMs, ``u_bc``, ``u_dsk``
   * - ``lane_clk0`` to ``lane_clk3`` (``lane_clk`` in the partition)
     - 1.0 ns
     - 10 ns
     - input capture, buffer write side and storage, write pointer
   * - ``axi_clk``
     - 2.0 ns, edges aligned with ``core_clk``
     - 10 ns
     - ``u_regs``

The block builds its own clock trees from these pins. Flat timing of both
levels' routed netlists with their parasitics measures each tree at the
register clock pins, the SRAMs' aside, from the clock's pin: insertion is the
least early and the greatest late arrival, skew the spread of the arrivals
taken midway between early and late. The ``core_clk`` figures stay within the
limits of Physical targets.

.. list-table:: Flat clock insertion and skew, ps (run m4-signoff)
   :header-rows: 1

   * - Clock
     - SS min
     - SS max
     - SS skew
     - FF min
     - FF max
     - FF skew
   * - ``core_clk``
     - 385.1
     - 506.5
     - 59.2
     - 249.0
     - 326.8
     - 38.4
   * - ``axi_clk``
     - 443.8
     - 525.0
     - 18.1
     - 258.2
     - 305.8
     - 12.3
   * - ``lane_clk0``
     - 115.2
     - 143.1
     - 7.3
     - 68.1
     - 85.3
     - 6.1
   * - ``lane_clk1``
     - 116.0
     - 144.0
     - 7.3
     - 68.5
     - 85.7
     - 6.1
   * - ``lane_clk2``
     - 122.0
     - 150.8
     - 7.3
     - 73.6
     - 91.5
     - 6.1
   * - ``lane_clk3``
     - 122.8
     - 151.7
     - 7.3
     - 74.1
     - 92.0
     - 6.1

``rst_n`` is asserted asynchronously and released through a two-flop
synchronizer in each domain of each level. Only the synchronizers' flip-flops
have an asynchronous reset; state elsewhere resets synchronously and pure
datapath flip-flops have none. The c3 phase errors and the c4 error sum have
no reset. After a reset of two core edges, the shortest (``rst_n`` low
between a falling and the next rising edge), the block that was at c2 when
the reset began therefore updates the loop once, at the first edge after the
reset. After a reset of three edges or more no block from before the reset
does.

Each domain leaves reset on its own clock, so for a short time one domain runs
while another is in reset. A lane side in reset writes nothing, so the core
side stays in PRIME; a core side in reset reads nothing. The AXI port accepts no
transfer (``s_axi_awready``, ``s_axi_wready``, ``s_axi_arready`` low) while the
``axi_clk`` domain is in reset.

Clock gates (``ICGx1_ASAP7_75t_R`` behind a wrapper, SE = ``scan_en``) cover the
partition's master-only loop registers, each elastic buffer word (eight gates
on ``lane_clk``), each deskew data word (eight gates on ``core_clk``) and
each delay line's SRAM clocks. A gate whose registers take
a reset value is enabled during reset. In scan shift ``scan_en`` opens every
gate.

Modes: ``func`` with ``scan_en`` = 0 and ``test_mode`` = 0, and ``shift`` with
both at 1 and all six clock pins at 100 MHz. The partition has 5 scan chains
(lane 1, core 4) and the top 23 (the partitions' 20, and its own core 2 and axi 1).


Power and IR drop
-----------------

The static drop limit of 3% of the supply on each rail is shared between the
levels: 1.0% inside the partition, from its M6 supply pins, and 2.0% in the
top's grid, from its M9 supply straps to the partitions' pins and the top's
own cells. The top's IR run holds the M9 straps at the ideal supply, so what
the limit leaves above the block's summed drop is the chip's, from its bumps
to the straps (Greenfinch-CPR chip integration, section Power). An own script
adds the two figures on the routed design. Each SRAM counts 1.5 mW with both
ports active; the top's runs read a copy of the SRAM's Liberty without its
power groups, so that the kit's 5.4 mW is not counted too.

The top's IR run must draw the partitions' current (second review case S5). A
partition's abstract and timing model carry no power, so the top's run takes
each partition's measured workload power as a macro power, drawn at its M6
supply pins, and the run's total power is checked against the flat total of
the top's cells, the SRAMs and the four partitions.

Release 1.2 sets power goals at TT on the sign-off configurations: at most
15.4 mW for ``cpr_subc`` and at most 83.9 mW for ``cpr_top``. The sign-off
command judges them on each level's ``power_mw`` figure. ``make signoff``
also measures the partition on the ``slave_walkoff`` run, since a group runs
one master and three slaves. The plan, the measures and their figures are in
Greenfinch-CPR power recovery.


Physical targets
----------------

The sign-off command judges timing, clocks, power, IR drop and layout. The
targets below are measured by the project's own scripts (see the measurement
checks document and the flat timing document); the last column gives the
figures of the signed-off layout.

.. list-table::
   :header-rows: 1

   * - Target
     - Limit
     - Measured on
     - Measured (run m9-r13h, release 1.3)
   * - SLVT share of cells
     - at most 28% at each level
     - placed and routed databases of both levels
     - routed: partition 12.2%, top 13.5%
   * - Partition utilization
     - 58% within 3 points (cell area, taps included, over the core area)
     - the partition's database
     - 57.1%, routed
   * - Plain top channels
     - at most 12 um wide
     - the top's floorplan
     - widest 10.032 um (c1), routed top
   * - Gray write pointer at each lane crossing
     - path delay at most 800 ps, bit-to-bit arrival spread at most 250 ps
     - the partition's routed database with its parasitics
     - 96.6 ps (bit 3) and 11.2 ps, at SS
   * - ``core_clk`` flat insertion delay and skew
     - at most 595 ps (trunk 300, partition tree 250, margin 45) and 100 ps
     - flat timing of both levels' routed netlists with their parasitics
     - 489.3 ps and 54.9 ps, at SS
   * - Static IR drop, flat
     - partition 1.0% plus top 2.0%, at most 3% on each rail
     - the sign-off runs of both levels, summed
     - ``VDD`` 1.853% (partition 0.456%, top 1.397%), ``VSS`` 1.805%
       (0.459%, 1.346%), at ``u_sc2``

With its die fixed (Floorplan), the partition's utilization follows its
cells: logic that a power measure takes out lowers it, and the lower end of
the band, 55%, is the floor for such a measure.
