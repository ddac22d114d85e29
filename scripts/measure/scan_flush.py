#!/usr/bin/env python3
"""Scan flush of each level's netlist"""
import argparse
import os
import re
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from measure_common import (ROOT, THREADS, CannotMeasure, Report, corner_libs, main_guard, need_file,
                            path_from_root, run_openroad, run_tool)

# Yosys's read_liberty leaves out the kit's clock gate, so it has a model of its own
CLOCK_GATE = os.path.join(ROOT, "tb", "scan", "ICGx1_ASAP7_75t_R.sv")
SRAM_MODEL = os.path.join(ROOT, "rtl", "macros", "fakeregfile_64x64.sv")
PARTITIONS = 4
PARTITION_CHAINS = 5
TOP_CHAINS = (20, 21, 22)
SEED = 7

LEVELS = {
    "subc": {"module": "cpr_subc", "bench": "tb/scan/cpr_subc_scan_tb.sv", "bench_top": "cpr_subc_scan_tb",
             "rtl": "rtl/subc/cpr_subc.sv", "chains": tuple(range(PARTITION_CHAINS))},
    "top": {"module": "cpr_top", "bench": "tb/scan/cpr_top_scan_tb.sv", "bench_top": "cpr_top_scan_tb",
            "rtl": "rtl/top/cpr_top.sv", "chains": TOP_CHAINS},
}
DEFAULTS = {
    "subc_db": "build/subc/5_2_place.odb",
    "subc_chains": "build/subc/4_scan_chains.tcl",
    "top_db": "build/top/5_place.odb",
    "top_chains": "build/top/4_scan_chains.tcl",
}

# Physical-only cells (taps, fill, decap) have no logic and no model
WRITE_TCL = """
read_db {%s}
set physical {}
foreach lib [[ord::get_db] getLibs] {
  foreach cell [$lib getMasters] {
    if {[$cell getType] in {CORE_WELLTAP CORE_SPACER CORE_ANTENNACELL ENDCAP}} {
      lappend physical [$cell getName]
    }
  }
}
write_verilog -remove_cells $physical {%s}
"""

CHAIN_LINE = re.compile(r"^set scan_chain\((\d+)\) \{(.*)\}\s*$")
LIST_ITEM = re.compile(r"\{([^{}]*)\}|([^\s{}]+)")
INSTANCE = re.compile(r"^(\s*)([A-Za-z_]\w*)(\s+)(\\\S+|[A-Za-z_]\w*)(\s*\()")
MODULE = re.compile(r"^\s*module\s+(\w+)\s*\(([^;]*)\)\s*;", re.MULTILINE)
MODULE_START = re.compile(r"^\s*module\s+(\w+)")
KEYWORDS = ("module", "input", "output", "inout", "wire", "assign", "endmodule")
# Storage cells of the kit: flops, scan flops and latches; clock gates are not storage
STORAGE = re.compile(r"^(DFF|SDF|DHL|DLL)\w*_ASAP7_75t_(L|R|SL)$")
SCAN_FLOP = re.compile(r"^SDF\w*_ASAP7_75t_(L|R|SL)$")
RESET_SYNC_FLOPS = ("meta_q_reg", "sync_q_reg")


def read_chains(path, expected):
    chains = {}
    with open(path) as handle:
        for line in handle:
            if line.startswith("#") or not line.strip():
                continue
            match = CHAIN_LINE.match(line)
            if not match:
                raise CannotMeasure(f"{path}: unparsed line {line.strip()[:80]}")
            # The database escapes brackets in some names (u_bc.s2_phase_q\[10\]_reg);
            # write_verilog writes them plain.
            names = [(braced or bare).replace("\\[", "[").replace("\\]", "]")
                     for braced, bare in LIST_ITEM.findall(match.group(2))]
            chains[int(match.group(1))] = names
    if tuple(sorted(chains)) != tuple(expected) or not all(chains.values()):
        raise CannotMeasure(f"{path}: expected chains {', '.join(map(str, expected))}, found {sorted(chains)}")
    return chains


def reset_sync_instances(rtl):
    """Instance names of cpr_reset_sync in a level's top RTL file."""
    with open(need_file(os.path.join(ROOT, rtl), "RTL")) as handle:
        names = re.findall(r"^\s*cpr_reset_sync\s+(\w+)\s*\(", handle.read(), re.MULTILINE)
    if not names:
        raise CannotMeasure(f"{rtl}: no instance of cpr_reset_sync")
    return names


# The kit's own Verilog models are not used: in Verilator their flops pass a bit through a whole chain
# in one edge
def cell_models(out):
    """Write the cells' models from Liberty; return, for each cell, whether it has QN but no Q."""
    models = os.path.join(out, "cells.v")
    reads = "".join(f"read_liberty -ignore_miss_func {lib}; " for lib in corner_libs("SS"))
    run_tool(["yosys", "-q", "-p", reads + f"write_verilog -noattr {models}"],
             os.path.join(out, "cells.log"), timeout=600)
    inverting = {}
    for path in (need_file(models, "cell models"), need_file(CLOCK_GATE, "clock gate model")):
        with open(path) as handle:
            text = handle.read()
        for name, ports in MODULE.findall(text):
            names = re.findall(r"\b(\w+)\s*(?:,|$)", ports.strip())
            inverting[name] = "QN" in names and "Q" not in names
    return models, inverting


def netlist_modules(path):
    """Instance name to master for each module of a netlist."""
    modules = {}
    current = None
    with open(path) as handle:
        for line in handle:
            match = MODULE_START.match(line)
            if match:
                current = modules.setdefault(match.group(1), {})
                continue
            match = INSTANCE.match(line)
            if not match or match.group(2) in KEYWORDS:
                continue
            if current is None:
                raise CannotMeasure(f"{path}: an instance outside a module")
            current[match.group(4).lstrip("\\")] = match.group(2)
    if not modules or not any(modules.values()):
        raise CannotMeasure(f"{path}: no module with cell instances")
    return modules


def level_netlist(args, level, out, report):
    """The level's netlist file and its cells (instance to master), written from the database if needed."""
    module = LEVELS[level]["module"]
    given = getattr(args, f"{level}_netlist")
    if given:
        path = need_file(path_from_root(given), f"{module} netlist")
        source = path
    else:
        database = need_file(path_from_root(getattr(args, f"{level}_db") or DEFAULTS[f"{level}_db"]),
                             f"{module} database")
        path = os.path.join(out, f"{module}.v")
        run_openroad(WRITE_TCL % (database, path), os.path.join(out, f"write_verilog_{level}.log"))
        source = f"{database} (written to {path})"
    modules = netlist_modules(need_file(path, f"written {module} netlist"))
    if module not in modules:
        raise CannotMeasure(f"{path}: no module {module}")
    report.text(f"{module} netlist: {source}")
    return path, modules[module]


def check_models(cells, known, where):
    for name, master in cells.items():
        if master not in known:
            raise CannotMeasure(f"{where}: no model for {master} ({name})")


# The kit's scan flops have only QN, so a chain inverts when it holds an odd number of them
def chain_polarities(chains, cells, inverting, where):
    """Length and polarity of each chain, each flop checked to be in the netlist."""
    result = {}
    for index, names in sorted(chains.items()):
        missing = [name for name in names if name not in cells]
        if missing:
            raise CannotMeasure(f"{where} chain {index}: {len(missing)} flops not in the netlist, first {missing[0]}")
        not_scan = [name for name in names if not SCAN_FLOP.match(cells[name])]
        if not_scan:
            raise CannotMeasure(f"{where} chain {index}: {not_scan[0]} is a {cells[not_scan[0]]}, no scan flop")
        inverting_flops = sum(1 for name in names if inverting[cells[name]])
        result[index] = (len(names), inverting_flops, inverting_flops % 2)
    return result


def storage_rules(report, module, cells, chains, sync_instances):
    """Every scan flop in a chain; non-scan storage only in the reset synchronizers, listed."""
    chained = {name for names in chains.values() for name in names}
    scan_flops = [name for name, master in cells.items() if SCAN_FLOP.match(master)]
    unchained = sorted(name for name in scan_flops if name not in chained)
    report.rule(not unchained, f"every scan flop of {module} in a chain",
                f"{len(scan_flops) - len(unchained)} of {len(scan_flops)}", " ".join(unchained[:3]))
    allowed = {f"{instance}.{flop}" for instance in sync_instances for flop in RESET_SYNC_FLOPS}
    plain = sorted((name, master) for name, master in cells.items()
                   if STORAGE.match(master) and not SCAN_FLOP.match(master))
    outside = [(name, master) for name, master in plain if name not in allowed]
    for name, master in plain:
        where = "reset synchronizer" if name in allowed else "NOT a reset synchronizer flop"
        report.info(f"non-scan flop of {module}", name, f"{master}, {where}")
    report.rule(not outside, f"non-scan flops of {module} only in reset synchronizers",
                f"{len(plain) - len(outside)} of {len(plain)}",
                f"synchronizers {', '.join(sync_instances)}" + (f"; outside: {outside[0][0]}" if outside else ""))


def main():
    parser = argparse.ArgumentParser(description="Flush every scan chain of a level's stitched netlist in Verilator, "
                                                 "and list\nits non-scan flops.",
                                     formatter_class=argparse.RawDescriptionHelpFormatter,
                                     epilog="Rules: every scan flop sits in a chain; the only storage cells that are\n"
                                            "not scan flops are the flops of the level's reset synchronizers; every\n"
                                            "chain returns its pattern after its length in cycles, inverted where\n"
                                            "the chain inverts. At level top, each u_sc<p> is the partition's own\n"
                                            "stitched netlist.\n"
                                            "Exit 0 when every rule passes, 1 when one fails, 2 when the\n"
                                            "measurement cannot be made.")
    parser.add_argument("--level", choices=("subc", "top"), default="subc", help="level to flush")
    parser.add_argument("--subc-db", help=f"the partition's database (default {DEFAULTS['subc_db']})")
    parser.add_argument("--subc-netlist", help="a written partition netlist, in place of its database")
    parser.add_argument("--subc-chains", default=DEFAULTS["subc_chains"],
                        help="the partition flow's chain list (default %(default)s)")
    parser.add_argument("--top-db", help=f"the top's database (default {DEFAULTS['top_db']})")
    parser.add_argument("--top-netlist", help="a written top netlist, in place of its database")
    parser.add_argument("--top-chains", default=DEFAULTS["top_chains"],
                        help="the top flow's chain list (default %(default)s)")
    parser.add_argument("--out", default="build/checks/scan_flush", help="work folder, with report.txt")
    parser.add_argument("--write-only", action="store_true", help="write the netlists and stop")
    args = parser.parse_args()

    level = args.level
    out = path_from_root(args.out)
    os.makedirs(out, exist_ok=True)
    bench = need_file(os.path.join(ROOT, LEVELS[level]["bench"]), "bench")
    subc_chains = read_chains(need_file(path_from_root(args.subc_chains), "partition chain list"),
                              LEVELS["subc"]["chains"])
    top_chains = None
    if level == "top":
        top_chains = read_chains(need_file(path_from_root(args.top_chains), "top chain list"), TOP_CHAINS)

    report = Report(f"Scan flush, {LEVELS[level]['module']}")
    report.text(f"partition chains: {path_from_root(args.subc_chains)}")
    if top_chains:
        report.text(f"top chains: {path_from_root(args.top_chains)}")
    subc_path, subc_cells = level_netlist(args, "subc", out, report)
    sources = [subc_path]
    if level == "top":
        top_path, top_cells = level_netlist(args, "top", out, report)
        sources = [top_path, subc_path, need_file(SRAM_MODEL, "SRAM model")]
    if args.write_only:
        print("wrote " + " ".join(sources))
        return 0
    models, inverting = cell_models(out)
    check_models(subc_cells, inverting, "cpr_subc")

    # Chain lengths and polarities
    report.text()
    subc = chain_polarities(subc_chains, subc_cells, inverting, "cpr_subc")
    lengths = {}
    if level == "subc":
        for index, (length, inverting_flops, polarity) in subc.items():
            lengths[index] = (length, polarity)
            report.info(f"chain {index}", f"{length} flops",
                        f"{inverting_flops} with QN only: {'inverting' if polarity else 'not inverting'}")
    else:
        known = set(inverting) | {"cpr_subc", "fakeregfile_64x64"}
        check_models(top_cells, known, "cpr_top")
        copies = sorted(name for name, master in top_cells.items() if master == "cpr_subc")
        if copies != [f"u_sc{p}" for p in range(PARTITIONS)]:
            raise CannotMeasure(f"cpr_top: partitions {copies}, expected u_sc0 to u_sc{PARTITIONS - 1}")
        # Chain 5p + c of the top is the partition's chain c in u_sc<p>; chains 20 to 22 are the top's own
        for p in range(PARTITIONS):
            for c, (length, inverting_flops, polarity) in subc.items():
                lengths[PARTITION_CHAINS * p + c] = (length, polarity)
        report.info("chains 0 to 19", "5 in each u_sc<p>",
                    "chain 5p + c is the partition's chain c: " +
                    ", ".join(f"c{c} {subc[c][0]}" for c in sorted(subc)))
        top = chain_polarities(top_chains, top_cells, inverting, "cpr_top")
        for index, (length, inverting_flops, polarity) in top.items():
            lengths[index] = (length, polarity)
            report.info(f"chain {index}", f"{length} flops",
                        f"{inverting_flops} with QN only: {'inverting' if polarity else 'not inverting'}")

    # Scan flops that no chain holds would go untested; plain flops are listed
    report.text()
    storage_rules(report, "cpr_subc", subc_cells, subc_chains, reset_sync_instances(LEVELS["subc"]["rtl"]))
    if level == "top":
        storage_rules(report, "cpr_top", top_cells, top_chains, reset_sync_instances(LEVELS["top"]["rtl"]))

    # Build and run
    build = os.path.join(out, f"obj_{level}")
    command = ["verilator", "--binary", "--timing", "-j", str(THREADS), "--Mdir", build,
               "--top-module", LEVELS[level]["bench_top"], "--x-assign", "unique", "--x-initial", "unique",
               "-Wno-fatal", "-Wno-lint", "-Wno-style", "-Wno-TIMESCALEMOD",
               bench, need_file(CLOCK_GATE, "clock gate model")] + sources + ["-v", models]
    run_tool(command, os.path.join(out, f"verilator_{level}.log"), timeout=5400)
    plusargs = []
    for index, (length, polarity) in sorted(lengths.items()):
        plusargs += [f"+length{index}={length}", f"+inverting{index}={polarity}"]
    simulation = run_tool([os.path.join(build, "V" + LEVELS[level]["bench_top"])] + plusargs +
                          ["+verilator+rand+reset+2", f"+verilator+seed+{SEED}"],
                          os.path.join(out, f"simulation_{level}.log"), timeout=3600)
    lines = [line for line in simulation.splitlines() if line.strip() and not line.startswith("- ")]
    report.text()
    for line in lines:
        if line.startswith("chain ") or line.startswith("ERROR"):
            report.text(line)
    if not lines or not lines[-1].startswith("BENCH "):
        raise CannotMeasure(f"the bench ended without a verdict (log {out}/simulation_{level}.log)")
    report.rule(lines[-1] == "BENCH PASS", f"every chain of {LEVELS[level]['module']} returns its pattern",
                lines[-1], "BENCH PASS")
    return report.finish("SCAN FLUSH", os.path.join(out, "report.txt"))


if __name__ == "__main__":
    main_guard("SCAN FLUSH", main)
