# Greenfinch-CPR

Greenfinch-CPR is the master-slave carrier phase recovery block of a coherent
optical DSP for one group of four subcarriers (4 GBd dual-polarization 16QAM,
four symbols per subcarrier per 1.0 GHz core cycle), in ASAP7. The top
`cpr_top` holds four hardened subcarrier partitions `cpr_subc`, four symbol
delay lines of two `fakeregfile_64x64` SRAMs each, the master phase broadcast,
the deskew coordinator and an AXI4-Lite register file, in an L-shaped outline.

![cpr_top routed](runs/m2/top/cpr_top_routing.png)

Both levels are routed to GDS and pass a full `signoff run`: SIGNOFF PASS
for the partition `cpr_subc` (run m2-subc-signoff, 28 checks) and for the
top `cpr_top` on the routed partition's views and layout (run
m2-top-signoff, 29 checks). Flat timing of both routed levels and every own
measurement script pass (runs m2-flat, m2-checks). RTL is frozen at tag
`rtl-freeze` (see RTL freeze below). This is Milestone 2's first full pass;
the margins listed under Open are thin.

## Targets and measured results

Figures name the run that made them (`runs/runs.csv`; the sign-off figures
also stand in `runs/signoff.csv`). The SRAM has a typical-only timing view, so
every top figure that crosses it is an estimate at SS and FF.

| Target | Limit | Measured | Run |
|---|---|---|---|
| Setup at SS, every clock and mode, 5% OCV (10% SRAM), locked uncertainty | slack >= 0 | partition +92.6 ps (core_clk), +468.7 ps (lane_clk); top +13.5 ps worst (flow: core +29.9, axi +16.1, lane +13.5) | m2-subc-signoff, m2-top-signoff, m2-top-route |
| Hold, every corner and mode | slack >= 0 | partition +7.9 ps (FF); top +4.3 ps (FF); flat +1.2 ps (FF) | m2-subc-signoff, m2-top-signoff, m2-flat |
| Flat setup, every clock | slack >= 0 | +15.5 ps (axi_clk, SS) | m2-flat |
| core_clk flat insertion / skew (R7) | 595 ps / 100 ps | 504.3 ps / 54.0 ps at SS | m2-flat |
| Master loop latency | at most 10 cycles | 9 | partition bench `phase_step` |
| Throughput | 4 symbols a cycle per partition, 16 for the block | 4 and 16 | benches `workload` |
| Deskew range | +/-(EB_DEPTH/2 - 1) = +/-3 cycles | passes at -3 and +3 | top bench `skew_ends` |
| Partition cells (estimate) | about 24,000 | 28,066 logic, 33,305 all cells at synthesis (EB_DEPTH 8); 32,690 placed | m2-subc-place, m2-subc-route |
| Top cells (estimate) | about 14,000 | 9,841 logic, 16,017 all cells routed | m2-top-route |
| SLVT share | at most 28% | partition 18.4%, top 15.9% | m2-checks |
| Partition utilization | 58% | 57.8% | m2-checks, m2-subc-signoff |
| Plain top channels | at most 12 um | widest 10.032 um (c1) | m2-checks |
| Gray pointer path / spread | 800 ps / 250 ps | 121.9 ps / 30.6 ps | m2-checks |
| Static IR drop | 3% a rail flat (partition 1.0%, top 2.0%) | partition 0.53%, top 1.64%, flat sum 2.14% (VDD at u_sc2) | m2-subc-signoff, m2-top-signoff, m2-checks |
| Coverage (lines / branches) | 90% / 90% | partition 100% / 97.2%; top 99.4% / 96.2% | m2-subc-signoff, m2-top-signoff |
| Mutants (all / control) | 85% / 70% | partition 100% / 100%; top 90% / 90% | m2-subc-signoff, m2-top-signoff |
| DRC / router markers | 0 | 0 / 0 at both levels | m2-subc-signoff, m2-top-signoff |

"flow" marks figures of the flow's own extracted timing (stage 9 report)
where the sign-off run states only the worst figure of a level.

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
| `make vectors` | regenerates the table package and the bench vectors from the model |
| `make -C flow subc` | the partition through placement and its placed views |
| `make -C flow subc-back` | the partition from placement to GDS and its views from the routed block |
| `make -C flow subc-signoff` | `signoff run signoff/cpr_subc.toml` on the routed partition |
| `make -C flow top` | the top through placement, on the partition's views |
| `make -C flow top-back TOP_SUBC_DIR=$PWD/build/subc/views_final` | the top from placement to GDS on the routed partition's views |
| `make -C flow top-signoff` | `signoff run signoff/cpr_top.toml` on the routed top |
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
- `runs/m1_placement.rst`, `runs/m2_first_pass.rst`: run records with
  pictures and report excerpts under `runs/m1` and `runs/m2`.

## RTL freeze

RTL is frozen at the commit tagged `rtl-freeze`. Later changes to `rtl/` go
through the ECO rules of the requirements (a patch in `eco/` applied to a
copy). The outline that 58% partition utilization gives (Greenfinch-CPR top
floorplan, Arithmetic):

| Item | Value |
|---|---|
| Partition die, h x Wp | 104.760 x 76.680 um (core 102.600 x 74.520 um, 57.8% utilization) |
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
- Milestone 2: both levels routed to GDS (the top's GDS holds the partition's
  layout); partition SIGNOFF PASS; flat timing of both routed levels passes
  (insertion, skew, setup, hold); the own measurement scripts pass on the
  routed design and each fails on its bad case in CI; scan flush of every
  chain at both levels; four-state reset simulation at both levels.

Open:

- No sign-off item is pending, so there is no `signoff/pending` or
  `tb/pending` file.
- `EB_DEPTH` is 8, the smallest allowed, and the partition is 4,066 logic
  cells (17%) over its 24,000-cell estimate: the eight rotators' 32
  multipliers are about half of it. Function is kept as specified.
- The sign-off command judges IR drop against 3% at each level; a tighter
  bar in the configuration is refused (SIGNOFF ERROR: the locked file sets
  it). The 1.0% and 2.0% shares are judged by the own flat sum
  (`make -C flow checks-ir`).
- Hold margins are thin: +7.9 ps inside the partition and +1.2 ps flat at FF
  (`u_sc1` rotator input from the delay line).
- The top's clock-tree stage names its delay buffers and their nets alike;
  the final stage renames 274 nets, but the ECO stage's own SPEF read drops
  those nets' parasitics (warnings STA-1652), so its repair sees the clock
  nets without wire.
- `make -C flow top-back` must be given `TOP_BACK_REUSE_PLACE=1
  TOP_SUBC_DIR=$PWD/build/subc/views_final` (run m2-top-route also had
  `TOP_THREADS=8`): the top's placement was made on the placed partition's
  views, and the top's front-end stamps leave make variables out of the hash.
- Five top-level mutants survive (listed in the test plan); nothing checks
  output data while valid is low, and no top scenario makes lane 2 or 3 the
  master.
- Known function limits: pull-in only +/-2 MHz with shift gains; false lock
  near 28 deg with hard decisions; buffer RUN margin one lane cycle at depth 8.

