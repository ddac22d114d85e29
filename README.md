# Greenfinch-CPR

Greenfinch-CPR is the master-slave carrier phase recovery block of a coherent
optical DSP for one group of four subcarriers (4 GBd dual-polarization 16QAM,
four symbols per subcarrier per 1.0 GHz core cycle), in ASAP7. The top
`cpr_top` holds four hardened subcarrier partitions `cpr_subc`, four symbol
delay lines of two `fakeregfile_64x64` SRAMs each, the master phase broadcast,
the deskew coordinator and an AXI4-Lite register file, in an L-shaped outline.

![cpr_top after placement](runs/m1/cpr_top_place.png)

The design is **not signed off**. It has been carried through placement at
both levels (Milestone 1); clock trees, routing and the full sign-off run are
in progress.

## Targets and measured results

Figures name the run that made them (see `runs/runs.csv`). Placement figures
use ideal clocks and placement parasitics; the SRAM has a typical-only timing
view, so every top figure that crosses it is an estimate.

| Target | Limit | Measured | Run |
|---|---|---|---|
| core_clk, lane_clk setup at SS, 5% OCV, 30 ps uncertainty | 1.0 ns, WNS >= 0 | partition +117.8 ps (core), +116.1 ps (lane); top +106.3 ps (core), +139.4 ps (lane) | m1-subc-place, m1-top-place |
| axi_clk setup | 2.0 ns, WNS >= 0 | +184.0 ps | m1-top-place |
| Hold (SS and FF), skew 100 ps, insertion 595 ps | | not measured: no clock tree yet | - |
| Master loop latency | at most 10 cycles | 9 | partition bench `phase_step` |
| Throughput | 4 symbols a cycle per partition, 16 for the block | 4 and 16 | benches `workload` |
| Deskew range | +/-(EB_DEPTH/2 - 1) = +/-3 cycles | passes at -3 and +3 in RTL simulation | top bench `skew_ends` |
| Partition cells (estimate) | about 24,000 | 28,510 logic, 33,711 all cells (EB_DEPTH 8) | m1-subc-place, synthesis |
| Top cells (estimate) | about 14,000 | 10,144 logic, 14,373 all cells placed | m1-top-place |
| SLVT share | at most 28% | partition 17.7%, top 19.9% (placed) | m1-subc-place, m1-top-place |
| Partition utilization | 58% | 56.9% placed (57.8% at the floorplan) | m1-subc-place |
| Plain top channels | at most 12 um | channel n 10.0 um, c1 10.0 um, w and e 5.0 um | m1-top-place floorplan check |
| Gray pointer spread / path | 250 ps / 800 ps | path bounded by SDC; spread not measured yet | - |
| Static IR drop | 3% per rail | not measured yet | - |

## Using it

The test command, which `.ci/run` calls:

    make test

It runs the model's pointer-code check, `signoff run` with
`--only lock,design,bench,coverage,mutants` at both levels, the partition flow
through global placement with its checks (and their failing case), the
floorplan check's failing case, and `signoff run --early` at both levels.

| Command | Does |
|---|---|
| `make vectors` | regenerates the table package and the bench vectors from the model |
| `make -C flow subc` | the partition through placement and its views |
| `make -C flow top` | the top through placement, on the partition's views |
| `make -C flow help` | every flow target |
| `make signoff` | both levels through `signoff run` (hours) |

Tools: the installed `signoff` command (the project's sign-off; only its
SIGNOFF PASS signs the design off), Yosys with `read_slang`, OpenROAD,
Verilator, Python 3 with NumPy, KLayout's Python module, and the ASAP7
platform of the installed OpenROAD flow scripts, used in place.

## Documents

- `doc/spec.rst`: the specification (number formats, pipeline, loop, buffer,
  deskew, broadcast, master change, clocks and reset).
- `doc/interface.rst`: ports of both levels and the register map.
- `doc/testplan.rst`: benches, vectors and scenarios.
- `doc/design_review.rst`: the review findings and what covers each.
- `doc/floorplan.rst`, `doc/flow.rst`: the floorplan arithmetic and the flow.
- `model/README.md`: the reference model and its figures.

## Status

Closed (Milestone 1):

- Specification, model, vectors, RTL of both levels at full size, both benches
  passing with their figures (`bench_loop_latency_cycles` 9,
  `bench_symbols_per_cycle` 4 and 16); coverage and mutants pass at both levels.
- Constraints for both modes; `signoff run --early` gives SIGNOFF PARTIAL at
  both levels.
- Flow stages through placement at both levels at the real clocks; placed
  setup slack positive on every clock.
- Floorplan check with its failing case.

Open:

- `EB_DEPTH` is 8, the smallest allowed, and the partition is 4,510 logic
  cells (19%) over its 24,000-cell estimate: the eight rotators' 32 multipliers
  are about half of it. Function is kept as specified.
- Clock trees, routing, GDS, the full `signoff run` at both levels, flat
  timing, IR drop, scan flush and the own measurement scripts (Milestone 2).
- The review rows R7 and R9 and the second review's S5 wait for the routed
  design.
