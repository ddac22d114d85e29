# Greenfinch-CPR

Greenfinch-CPR is the master-slave carrier phase recovery block of a coherent
optical DSP for one group of four subcarriers (4 GBd dual-polarization 16QAM,
four symbols per subcarrier per 1.0 GHz core cycle), in ASAP7. The top
`cpr_top` holds four hardened subcarrier partitions `cpr_subc`, four symbol
delay lines of two `fakeregfile_64x64` SRAMs each, the master phase broadcast,
the deskew coordinator and an AXI4-Lite register file, in an L-shaped outline.

![cpr_top routed, run m3-signoff](runs/m3/cpr_top_routing.png)

One `make signoff` from an empty build at commit 7d72c1d (run m3-signoff)
gives SIGNOFF PASS for the partition `cpr_subc` and for the top `cpr_top`
(34 checks each, under the locked limits with the IR shares and die area
goals), and flat timing and every own measurement script pass: the summary
ends MAKE SIGNOFF PASS (`runs/m3/summary.txt`). `make release` on the same
build, with its figures committed, passes both levels at the release bars
(run m3-release). The commits after 7d72c1d change
records, documents and scripts that no flow stage reads. RTL is frozen at tag
`rtl-freeze` (see RTL freeze below). The record of the milestone is
`runs/m3_closure.rst`.

## Targets and measured results

Every figure is from run m3-signoff unless another run is named (`runs/runs.csv`;
the sign-off figures also stand in `runs/signoff.csv`). The SRAM has a
typical-only timing view, so every top figure that crosses it is an estimate
at SS and FF.

| Target | Limit | Measured |
|---|---|---|
| Setup at SS, every clock and mode, 5% OCV (10% SRAM), locked uncertainty | slack >= 0 (aim +10 ps) | partition +83.1 ps; top +13.7 ps; flat +13.7 ps (`u_bc.s2_step_q[16]`) |
| Hold at FF, every clock and mode | slack >= 0 (aim +5 ps) | partition +6.6 ps; top +8.9 ps; flat +7.9 ps (`u_sc0` deskew scan input) |
| core_clk flat insertion / skew | 595 ps / 100 ps | 495.1 ps / 48.7 ps at SS |
| Master loop latency | at most 10 cycles | 9 (partition bench `phase_step`) |
| Throughput | 4 symbols a cycle per partition, 16 for the block | 4 and 16 (benches `workload`) |
| Deskew range | +/-(EB_DEPTH/2 - 1) = +/-3 cycles | passes at -3 and +3 (top bench `skew_ends`); gate level on the signed-off netlists: 25 of 26 runs pass, `ends_sweep` misses at SS (run m4-gatesim) |
| Partition cells (estimate) | about 24,000 | 28,066 logic and 33,305 all cells at synthesis (EB_DEPTH 8); 33,044 placed |
| Top cells (estimate) | about 14,000 | 9,841 logic, 17,963 all cells routed |
| SLVT share | at most 28% | partition 18.2%, top 15.4% |
| Partition utilization | 58% within 3 points | 58.2% |
| Die area | partition 8,033 um2, top 64,964 um2 (bounding box of the L) | 8,033.0 and 64,963.8 um2 |
| Plain top channels | at most 12 um | widest 10.032 um (c1) |
| Gray pointer path / spread | 800 ps / 250 ps | 122.0 ps / 30.7 ps |
| Static IR drop | partition 1.0%, top 2.0%, flat sum 3% a rail | partition 0.52%, top 1.65%, flat 2.17% (VDD at `u_sc2`) |
| Power (workload, TT) | none | partition 17.18 mW; block 91.9 mW |
| Coverage (lines / branches) | 90% / 90% | partition 100% / 97.2%; top 99.4% / 96.2% |
| Mutants (all / control) | 85% / 70% | partition 100% / 100%; top 96.7% / 95% |
| DRC / router markers | 0 | 0 / 0 at both levels |

## Using it

The test command, which `.ci/run` calls:

    make test

It runs the model's pointer-code check, `signoff run` with
`--only lock,design,bench,coverage,mutants` at both levels, the partition flow
through global placement with its checks (and their failing case), the
floorplan check's failing case, every own measurement script on its failing
case (`make -C flow checks-bad`), and `signoff run --early` at both levels.
It takes about 15 minutes.

| Command | Does |
|---|---|
| `make signoff` | both levels from an empty build to GDS, both sign-off runs (`--record`), flat timing, every own script, and one summary table; exits non-zero on any miss (about 100 minutes on 8 threads) |
| `make release` | both levels' sign-off at the release bars on that build, against the committed record |
| `make handoff` | the hand-off views of that build in `build/handoff`, and their checks |
| `make -C flow gatesim-deskew` | gate-level deskew simulation of the routed netlists |
| `make vectors` | regenerates the table package and the bench vectors from the model |
| `make -C flow subc-back` | the partition to GDS and its views from the routed block |
| `make -C flow top top-back` | the top to GDS on the routed partition's views |
| `make -C flow checks` | the own measurement scripts on the routed design |
| `make -C flow flat-timing` | flat timing of both levels' routed netlists and parasitics |
| `make -C flow help` | every flow target |

Tools: the installed `signoff` command (the project's sign-off; only its
SIGNOFF PASS signs the design off), Yosys with `read_slang`, OpenROAD and
OpenSTA, Verilator, Icarus Verilog, KLayout and its Python module, Python 3
with NumPy, and the ASAP7 platform of the installed OpenROAD flow scripts,
used in place. `.ci/run` installs `xvfb` for the layout pictures.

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
- `runs/m1_placement.rst`, `runs/m2_first_pass.rst`, `runs/m3_closure.rst`:
  run records with pictures and report excerpts under `runs/m1`, `runs/m2`
  and `runs/m3`.

## RTL freeze

RTL is frozen at the commit tagged `rtl-freeze`. Later changes to `rtl/` go
through the ECO rules of the requirements (a patch in `eco/` applied to a
copy). The outline that 58% partition utilization gives (Greenfinch-CPR top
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
  give, gives SIGNOFF PASS at both levels under the renewed locked limits,
  and flat timing and every own script pass (run m3-signoff). Stage stamps
  follow content and make variables (run m3-stamps). The top's clock nets
  keep their parasitics (no STA-1652), and the ECO stage's final slack
  equals sign-off's. Hold is fixed at its cause (the partition's input
  minimum), every margin aim is met, and the top's new scenarios kill three
  of the five surviving mutants.

- Milestone 4, in part: hand-off views (`make handoff`, run m3-handoff),
  the integration guide, the outcomes of colliding requests in the
  interface, the specification's floorplan and clocking figures from run
  m3-signoff, and the gate-level deskew simulation with its bad case.

Open:

- No sign-off item is pending, so there is no `signoff/pending` or
  `tb/pending` file.
- `EB_DEPTH` is 8, the smallest allowed, and the partition is 4,066 logic
  cells (17%) over its 24,000-cell estimate: the eight rotators' 32
  multipliers are about half of it. Function is kept as specified.
- Two top mutants survive (22 and 97), each listed with its reason in the
  test plan.
- The hand-off arc check misses once: `scan_out[0]` clock-to-output at SS,
  falling, is 515.0 ps in the Liberty model against 523.9 ps flat, 8.9 ps
  apart against its 8 ps tolerance (run m3-handoff).
- The gate-level deskew simulation on the signed-off netlists misses once
  (run m4-gatesim): in `ends_sweep` (lanes at -3 and +3, lane clocks swept
  over a cycle) with the SS delays, lanes 1 and 3 align 15 and 13 words
  behind the master where 9 is expected. The other 25 runs pass, and the
  same case passes at FF and on the milestone 2 netlists. The cause is not
  found yet (Greenfinch-CPR gate-level deskew simulation, Results).
- Release 1.0 is not tagged: its conditions (every own script and the
  gate-level deskew simulation passing) are not met while the two misses
  above stand. The sign-off runs of the release bars pass (run m3-release).
- Known function limits: pull-in only +/-2 MHz with shift gains; false lock
  near 28 deg with hard decisions; buffer RUN margin one lane cycle at depth
  8. Weaknesses that the new top scenarios found are listed in the test plan.
