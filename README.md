# Greenfinch-CPR

Greenfinch-CPR is the master-slave carrier phase recovery block of a coherent
optical DSP for one group of four subcarriers (4 GBd dual-polarization 16QAM,
four symbols per subcarrier per 1.0 GHz core cycle), in ASAP7. The top
`cpr_top` holds four hardened subcarrier partitions `cpr_subc`, four symbol
delay lines of two `fakeregfile_64x64` SRAMs each, the master phase broadcast,
the deskew coordinator and an AXI4-Lite register file, in an L-shaped outline.

![cpr_top routed, release 1.3, run m9-r13h](runs/m9/release_1_3/cpr_top_routing.png)

Four releases stand in this repository. A fresh clone holds no tag, so each
is named by its commit.

| Release | Commit | Built by | Runs | State |
|---|---|---|---|---|
| 1.0 | 1972efd | `make signoff` from a clean checkout | m4-signoff, m4-release, m4-handoff, m4-gatesim2; rebuilt bit for bit in m6-rebuild, m7-rebuild and m7-release | signed off |
| 1.1 | d19c8ec | at that commit, `make signoff`, then `make eco` on that build, from one clean checkout | m7-release (with m7-eco, m7-handoff and m7-tree on the same databases) | signed off: SIGNOFF PASS for `cpr_top_eco` |
| 1.2 | 17d4aec | `make signoff` from a clean checkout | m9-release (with m9-tree, m9-handoff and m9-gatesim on the same databases); the same layout as m8-release2 at ae031d7 | signed off: SIGNOFF PASS for `cpr_subc` and `cpr_top` with the power goals |
| 1.3 | bc7ca70 | `make signoff` from a clean checkout | m9-r13h (with m9-tree13h and m9-handoff13h on the same databases); m9-tree13, m9-handoff13 and m9-gatesim13 on m9-r13f's build, the same layout bit for bit | signed off: SIGNOFF PASS for `cpr_subc` and `cpr_top` with the power goals |

Release 1.0 is one `make signoff` from a clean checkout of commit 1972efd
(run m4-signoff): SIGNOFF PASS at both levels with flat timing and every own
script passing, the release bars (m4-release), the hand-off views (m4-handoff)
and the gate-level deskew simulation (m4-gatesim2); its record is
`runs/m4_release.rst`. Release 1.1 is a functional ECO on 1.0's routed top
(Greenfinch-CPR release 1.1 change): at commit d19c8ec, `make signoff` then
`make eco` from one clean checkout gave SIGNOFF PASS for `cpr_top_eco` (run
m7-release, record `runs/m7_release_1_1.rst`).

Release 1.2 is the power recovery of release 1.1's function on a new base
layout (Greenfinch-CPR power recovery). Its function is release 1.1's, folded
into the mainline at commit 609b70f, so its commit builds it with `make
signoff` alone; `make eco` belongs to release 1.1's commit. A clock gate on
each elastic buffer word and each deskew data word takes 12.2% off the
partition, and a narrower leaf levelling window and smaller long-wire
repeaters take 6.9% off the top's own cells.

Release 1.2 is one `make signoff` from a clean checkout of commit 17d4aec,
with an empty build and an empty HOME (run m9-release): SIGNOFF PASS for
`cpr_subc` and `cpr_top` with their power goals, flat timing and every own
script passing, the release bars with the lock compared (m9-tree), the
hand-off views (m9-handoff) and the gate-level deskew simulation (m9-gatesim).
Its routed layout equals, bit for bit, the one that run m8-release2 made at
commit ae031d7 by resuming an earlier clean clone at the top's clock tree
stage; the checksums are in `runs/release_1_2.sha256`. Its records are
`runs/m8_power.rst` and `runs/m9_release.rst`.

Release 1.3 mends three faults of release 1.2's function: phase steps at
APPLY, the detector's false lock, and the deskew's missing cycle for the
crossing. It is one `make signoff` from a clean checkout of commit bc7ca70,
with an empty build and an empty HOME (run m9-r13h): SIGNOFF PASS for
`cpr_subc` and `cpr_top` with their power goals, flat timing and every own
script passing, the release bars with the lock compared (m9-tree13h) and
the hand-off views (m9-handoff13h). Run m9-r13f, an earlier clean clone
resumed through the flow's stamps at that commit's flow, made the same
layout bit for bit; the release bars (m9-tree13), the hand-off views
(m9-handoff13) and the gate-level deskew simulation with the crossing cases
(m9-gatesim13) ran on its build. The checksums are in
`runs/release_1_3.sha256`, the record in `runs/m9_release.rst`.

## Targets and measured results

Release 1.3's figures, from run m9-r13h unless another run is named
(`runs/runs.csv`; the sign-off figures also stand in `runs/signoff.csv`). The
SRAM has a typical-only timing view, so every top figure that crosses it is
an estimate at SS and FF. Earlier releases' figures stand in their run
records.

| Target | Limit | Measured |
|---|---|---|
| Power, partition (workload, TT) | at most 15.4 mW | 14.54 mW; 14.80 mW in slave mode |
| Power, block (top's figure) | at most 83.9 mW | 81.43 mW; top's own cells 11.10 mW |
| Setup at SS, every clock and mode, 5% OCV (10% SRAM) | slack >= 0 (aim +10 ps) | partition +54.8 ps; top +16.9 ps; flat +16.9 ps |
| Hold at SS and FF, every clock and mode | slack >= 0 (aim +5 ps) | partition +7.7 ps; top +8.3 ps; flat +3.1 ps (`axi_clk` at SS, `u_regs.status_q[6]_reg/D`), under the aim |
| Flat insertion / skew, every clock | 595 ps / 100 ps | 526.3 ps (axi_clk) / 54.9 ps (core_clk) at SS |
| Master loop latency | at most 10 cycles | 9 (partition bench `phase_step`) |
| Throughput | 4 symbols a cycle per partition, 16 for the block | 4 and 16 (benches `workload`) |
| Deskew range | +/-(EB_DEPTH/2 - 1) = +/-3 cycles | passes at -3 and +3 (top bench `skew_ends`); gate level: 26 of 26 runs pass at SS and FF delays on the routed netlists, and 28 of 28 crossing runs, lanes 0 and 3 six cycles apart with their common phase swept through the pointer synchronizers' sampling instants; a lane at -4 fails (run m9-gatesim13) |
| Partition cells (estimate) | about 24,000 | 24,746 logic (no buffers, inverters or ties) and 29,919 all cells at synthesis (EB_DEPTH 8); 32,561 routed |
| Top cells (estimate) | about 14,000 | 10,259 logic and 13,673 all cells at synthesis, counted as the partition's; 18,608 routed |
| SLVT share | at most 28% | partition 12.2%, top 13.5% |
| Partition utilization | 58% within 3 points | 57.1% |
| Die area | partition 8,033 um2, top 64,964 um2 (bounding box of the L) | 8,033.0 and 64,963.8 um2 |
| Plain top channels | at most 12 um | widest 10.032 um (c1) |
| Gray pointer path / spread | 800 ps / 250 ps | 96.6 ps / 11.2 ps |
| Static IR drop | partition 1.0%, top 2.0%, flat sum 3% a rail | partition 0.46%, top 1.40%, flat 1.85% (VDD at `u_sc2`) |
| Coverage (lines / branches) | 90% / 90% | partition 100% / 97.5%; top 99.5% / 96.8% |
| Mutants (all / control) | 85% / 70% | partition 100% / 100%; top 96.7% / 95% |
| DRC / router markers | 0 | 0 / 0 at both levels |
| Hand-off arcs, model against flat | within 8 ps | within 1.5 ps, 72 arcs at SS, TT and FF (run m9-handoff13h) |
| Release bars, project tree, lock compared | SIGNOFF PASS with `--release` | SIGNOFF PASS at both levels (`make release` beside the project, run m9-tree13h) |

## Using it

The test command, which `.ci/run` calls:

    make test

It runs the model's pointer-code check, the buffer priming bench and its
failing case, the partition bench at buffer depths 10 and 12 and its failing
case, `signoff run` with `--only lock,design,bench,coverage,mutants`
at both levels, the partition flow through global placement with its checks
(and their failing case), the floorplan and scan targets on that database and
the flow's settings (and their failing cases), the floorplan check's failing
case, every own
measurement script on its failing case (`make -C flow checks-bad`), and
`signoff run --early` at both levels.

| Command | Does |
|---|---|
| `make signoff` | both levels from an empty build to GDS, both sign-off runs (`--record`), the partition's slave-mode power run, flat timing, every own script, the power tables by group and unit, and one summary table; exits non-zero on any miss |
| `make release` | both levels' sign-off at the release bars on that build, against the committed record |
| `make handoff` | the hand-off views of that build in `build/handoff`, and their checks |
| `make -C flow gatesim-deskew` | gate-level deskew simulation of the routed netlists |
| `make -C flow gatesim-deskew-cross` | gate-level crossing cases: lanes six cycles apart, their common lane phase swept through the pointer synchronizers' sampling instants |
| `make vectors` | regenerates the table package and the bench vectors from the model |
| `make -C flow subc-back` | the partition to GDS and its views from the routed block |
| `make -C flow top top-back` | the top to GDS on the routed partition's views |
| `make -C flow checks` | the own measurement scripts on the routed design |
| `make -C flow flat-timing` | flat timing of both levels' routed netlists and parasitics |
| `make -C flow top-stage-power PROBE_ODB=...` | a power estimate of a top stage's database, to judge a change before routing |
| `make -C flow help` | every flow target |

Tools: the installed `signoff` command (the project's sign-off; only its
SIGNOFF PASS signs the design off), Yosys with `read_slang`, OpenROAD and
OpenSTA, Verilator, Icarus Verilog, KLayout and its Python module, Python 3
with NumPy, and the ASAP7 platform of the installed OpenROAD flow scripts,
used in place. `.ci/run` installs `xvfb` for the layout pictures and `patch`
where either is missing.

## Documents

- `doc/spec.rst`: the specification (number formats, pipeline, loop, buffer,
  deskew, broadcast, master change, clocks and reset, power, physical targets).
- `doc/interface.rst`: ports of both levels and the register map.
- `doc/testplan.rst`: benches, vectors, scenarios and the surviving mutants.
- `doc/design_review.rst`: the review findings and what covers each.
- `doc/floorplan.rst`, `doc/flow.rst`: the floorplan arithmetic and the flow.
- `doc/checks.rst`, `doc/flat_timing.rst`: the own measurement scripts and
  flat timing.
- `doc/integration.rst`: handing `cpr_top` over to chip integration.
- `doc/handoff.rst`: the hand-off views that `make handoff` writes.
- `doc/gatesim.rst`: the gate-level deskew simulation.
- `doc/power.rst`: release 1.2's power plan, its measures and the power
  by level, group and unit before and after.
- `doc/eco.rst`: release 1.1's change and how to rebuild it at d19c8ec.
- `runs/m1_placement.rst`, `runs/m2_first_pass.rst`, `runs/m3_closure.rst`,
  `runs/m4_release.rst`, `runs/m5_release_1_1.rst`, `runs/m6_release_1_1.rst`,
  `runs/m7_release_1_1.rst`, `runs/m8_power.rst`, `runs/m9_loop.rst`,
  `runs/m9_release.rst`: run records with pictures and report excerpts under
  `runs/m1` to `runs/m9`; `runs/runs.csv` is the run table.

## RTL freeze

RTL was frozen at the end of Milestone 2 (commit 240d9da; no tag marks it).
It has changed once since: commit 985111a makes the elastic buffer leave
PRIME at the priming fill or the next, a fault that the gate-level deskew
simulation found on the signed-off netlists (Greenfinch-CPR gate-level
deskew simulation, Results). The fix went into `rtl/` with a full rebuild
from an empty build, not as an ECO patch on a frozen database; the ports
and the outline are unchanged. Release 1.1 made its change to the register
file as a patch on a copy, with `make eco` on release 1.0's routed top.

The head folds release 1.1 into the mainline: the register file patch is
applied to `rtl/top/cpr_regs.sv`, and the top bench and gate-level bench
patches to `tb/` and `design.json`. This is the change to the frozen RTL
that release 1.1 asked for (design review rows E3 and P1 to P6). The
partition RTL, the ports and the outline are unchanged. The ECO machinery
(`eco/`, `make eco` and the `cpr_top_eco` configuration) applies only to
release 1.0's database, so it is not at the head. To build release 1.1,
check out commit d19c8ec and run `make signoff`, then `make eco`.

The outline that 58% partition utilization gives (Greenfinch-CPR top
floorplan, Arithmetic):

| Item | Value |
|---|---|
| Partition die, h x Wp | 104.760 x 76.680 um (core 102.600 x 74.520 um) |
| West arm, S/2 >= w + Wp + Sp | 2 x (5.0 + 104.760 + 17.0) = 253.520 um |
| Height, S >= 3h + n + b | 3 x 76.680 + 10.0 + 12.0 = 252.040 um |
| South arm, S >= c1 + 2Wp + c2 + e | 10.0 + 209.520 + 28.72 + 5.0 = 253.240 um |
| S/2 on the 2.16 um grid | S/2 = 127.440 um, S = 254.880 um |
| Die | 254.880 x 254.880 um = 64,963.8 um2 |
| Notch (northeast quarter) | 127.440 x 127.440 um = 16,241.0 um2 |
| L-shaped die area | 48,722.9 um2 |

## Status

Closed:

- Milestone 1: specification, model, vectors, full-size RTL, benches with
  their figures, constraints, flow through placement at both levels,
  floorplan check; every review row R1 to R9 names the run that closed it
  (`doc/design_review.rst`).
- Milestone 2: both levels routed to GDS, the top's GDS holding the
  partition's layout; scan flush of every chain and four-state reset
  simulation at both levels.
- Milestone 3: `make signoff` from an empty build, with no make variable to
  give, gives SIGNOFF PASS at both levels under the locked limits, with
  flat timing and every own script passing (first in run m3-signoff).
- Milestone 4: the gate-level deskew simulation of the routed netlists
  passes every case at SS and FF delays and fails its bad case (run
  m4-gatesim2), after the buffer priming fix; the hand-off views and their
  checks pass (run m4-handoff); release 1.0 at commit 1972efd.
- Release 1.1 work: the change specified in the interface and the
  specification and reviewed before the patch (review rows E1 to E5 and P1
  to P6); the patches in `eco/`; ten new scenarios, which fail on the 1.0
  RTL and pass on 1.1, with coverage and mutants on the ECO configuration
  in CI;
  the release's checksums and `make eco`'s start check with its failing case
  in CI.
- The top's stage 7 repeats release 1.0: make runs it again while it ends in
  the other mirroring (run m5-cts found the cause), and a clean build on
  another machine gave release 1.0 bit for bit (run m6-rebuild).
- Release 1.1, signed off (run m7-release, commit d19c8ec): from one clean
  checkout, `make signoff` rebuilt release 1.0 with its checksums and `make
  eco` gave SIGNOFF PASS for `cpr_top_eco` on it.
- Release 1.2 work: release 1.1 folded into the mainline (609b70f), with
  the lock passing; the power of 1.1's function at the head by level, group
  and unit in master and slave mode (run m8-base); the change plan and its
  review (rows W1 to W5 and R12-1 to R12-7); the measures P1, P2, T1 and T2
  (Greenfinch-CPR power recovery); reasons from runs for the partition's
  router layer adjustment and its clock tree flags; the router's own check
  on both routed tops, whose every marker is a tile-edge artifact, named
  with its rule (run m8-probe).
- Release 1.2 (commit ae031d7, run m8-release2): MAKE SIGNOFF PASS with
  SIGNOFF PASS for `cpr_subc` at 15.06 mW (goal 15.4) and `cpr_top` at
  82.67 mW (goal 83.9), flat timing and every own script passing; the
  release bars with the lock and record compared in the project tree (run
  m8-tree); the hand-off views (run m8-handoff); the gate-level deskew
  simulation, 26 of 26 runs (run m8-gatesim); CI at c626ac0 in 13 minutes (run
  m8-ci2). One `make signoff` from an empty build at commit 17d4aec made
  the same layout bit for bit, with MAKE SIGNOFF PASS, and the release bars,
  hand-off and gate-level deskew passed on it (runs m9-release, m9-tree,
  m9-handoff, m9-gatesim).

- Release 1.3 (commit bc7ca70, run m9-r13h): the function repairs
  (Greenfinch-CPR specification, Broadcast, Rotators, slicers and phase
  detectors, Loop and Deskew). Each stage of `u_bc` takes the configuration
  applied with its word and the master's load adjustment reaches the slaves
  with the load, so an APPLY steps no lane's phase (top run `apply_steps`);
  the detector takes only the inner and outer rings, so the loops lock at a
  quarter turn from every start phase, with tracking 2.28 deg rms, lock in
  at most 462 blocks and pull-in -5.75 to +5.5 MHz (runs m9-loop, partition
  runs `false_lock_master` and `false_lock_slave`); the deskew store and
  time-out keep one cycle for the crossing (gate-level crossing cases, which
  fail on release 1.2 in run m9-dsk-cross and pass on release 1.3 in run
  m9-gatesim13). Each new scenario failed on release 1.2's RTL and passes
  on release 1.3's. One `make signoff` from a clean checkout ends MAKE
  SIGNOFF PASS with SIGNOFF PASS for `cpr_subc` at 14.54 mW and `cpr_top`
  at 81.43 mW, flat timing and every own script passing; the release bars
  (m9-tree13h, m9-tree13), the hand-off views (m9-handoff13h, m9-handoff13)
  and the gate-level deskew simulation (m9-gatesim13) pass on the same
  layout; CI at ad2b9c1 in 18 minutes (run m9-ci7).
- The top's timing ECO routes only the nets it changed, in attempts that
  strip the nets of pins without access points and of router markers (run
  m9-r13f; `doc/flow.rst`, ECO rounds). Routing every net again had left a
  marker at `u_sc1`'s east face that no reroute cleared (runs m9-r13f,
  m9-probe-eco-reroute).
- CI holds the globally placed partition and the flow's settings to the
  floorplan and scan targets, and fails on its bad cases (run
  m9-ci-targets).
- CI runs the partition bench at buffer depths 10 and 12 as well as 8, and
  fails it on a copy of the deskew delay whose read offset takes the store
  size in three bits, which reads the same words at depth 8 (run
  m10-depths; test plan, Other buffer depths).
- The specification names the input registers of `cfg_master` and the
  gains at c5 and says which `cfg_master` the mode takes in reset
  (Greenfinch-CPR specification, Pipeline and loop latency, Master-select
  change and phase continuity); no RTL changed.

Open:

- The top's own cells draw 11.10 mW in release 1.3, against 10.28 mW in
  release 1.2 and 11.04 mW in release 1.1, so the 10% cut that the block
  goal of 83.9 mW assumes is not there; the goal is met (81.43 mW) through
  the partitions. The clock tree, long-wire repeaters and the broadcast's
  new registers account for the rise from 1.2 (`tb/pending`,
  `top_own_power`).
- Flat hold is +3.1 ps at SS on `axi_clk`, at the status registers that
  take each partition's lock and error bits, under the +5 ps aim; the
  top's ECO repairs hold on the partition's views, which read that path
  7 ps later than the flat netlist (`tb/pending`, `flat_hold_aim`).
- The gate-level bench does not predict LOCK_LOST: it checks ERROR after
  the traffic outside LOCK_LOST and only that no disabled lane's bit is set.
- With the lock detector of release 1.0 a single block with a large phase
  error drops the lock, so in the benches' traffic LOCK_LOST sets on every
  lane (14 to 33 losses a run). The scenarios' own limits are listed in the
  test plan.
- `EB_DEPTH` is 8, the smallest allowed, and the partition is 24,746 logic
  cells at synthesis in release 1.3 (run m9-r13h) against its estimate of
  about 24,000: the eight rotators' 32 multipliers are about half of it.
  Function is kept as specified.
- Two top mutants survive (22 and 97), each listed with its reason in the
  test plan; the bars pass.
- Release 1.2's function, which its layout carries, has the faults that
  release 1.3 mends: a phase step of every lane at an APPLY that changes the
  walk-offs or the master's delay, a detector that settles 28 degrees off
  the carrier from most start phases (pull-in -1.75 to +1.75 MHz, run
  m9-loop), and no deskew cycle for the crossing at the ends of the range
  (run m9-dsk-cross).
- The lock window was kept while the detector's error halved, so a static
  phase error of 4 degrees without noise gives lock with a chance of 0.76
  (design review R13-3; `tb/pending`, `lock_window`).
- Known function limits of the head: the buffer's RUN margin is one lane
  cycle at depth 8. Weaknesses that the top scenarios found are listed in the
  test plan.
- The top bench, the gate-level runs and the sign-off mutant check run at
  `EB_DEPTH` 8 alone; only the partition bench runs at 10 and 12.
- CI holds the partition's utilization only to the band's upper end: its
  globally placed database reads 53.2% (run m9-ci-targets), and the lower
  end, 55%, is judged on the routed partition in `make signoff`.
- CI builds no top layout: the top's placed macros, notch keep-out,
  channels, pins and chain flops are judged only in `make signoff`; CI holds
  the top's floorplan and scan settings.
- `tb/pending` is the project's one list of open items.
