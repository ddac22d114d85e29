#!/usr/bin/env python3
"""SLVT share of the standard cells"""
import argparse
import collections
import os
import re
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from measure_common import CannotMeasure, Report, main_guard, need_file, path_from_root, run_openroad, tagged

LIMIT_PCT = 28.0
DEFAULTS = ["build/subc/5_2_place.odb", "build/top/5_place.odb"]
KIT_CELL = re.compile(r"^(\w+)_ASAP7_75t_(L|R|SL)$")
FLAVOUR = {"L": "LVT", "R": "RVT", "SL": "SLVT"}
# Taps, fill and decap are set aside; hard macros (the partitions, the SRAMs) are no cells of the level
SET_ASIDE = ("TAPCELL", "FILLER", "DECAP")

MASTERS_TCL = """
read_db {%s}
set block [ord::get_db_block]
puts "BLOCK [$block getName]"
set counts [dict create]
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  dict incr counts "[$master getName] [$master getType]"
}
dict for {key count} $counts {
  puts "MASTER $key $count"
}
"""

INSTANCE = re.compile(r"^\s*(\\?\S+)\s+(\\\S+|[A-Za-z_]\w*)\s*\(")
MODULE = re.compile(r"^\s*module\s+(\w+)")


def masters_of_database(path, log_dir):
    output = run_openroad(MASTERS_TCL % path, os.path.join(log_dir, "slvt_share_" + os.path.basename(path) + ".log"))
    blocks = tagged(output, "BLOCK")
    rows = tagged(output, "MASTER")
    if len(blocks) != 1 or not rows:
        raise CannotMeasure(f"{path}: no block or no instances read")
    counts = collections.Counter()
    macros = collections.Counter()
    for row in rows:
        if len(row) != 3 or not row[2].isdigit():
            raise CannotMeasure(f"{path}: unparsed line MASTER {' '.join(row)}")
        name, kind, count = row[0], row[1], int(row[2])
        if kind.startswith("BLOCK") or kind.startswith("PAD") or kind.startswith("RING"):
            macros[name] += count
        else:
            counts[name] += count
    return blocks[0][0], counts, macros


def masters_of_netlist(path):
    """Cell types of a flat or hierarchical netlist; own modules are not cells."""
    modules = set()
    uses = collections.Counter()
    top = None
    with open(path) as handle:
        for line in handle:
            match = MODULE.match(line)
            if match:
                modules.add(match.group(1))
                top = top or match.group(1)
                continue
            match = INSTANCE.match(line)
            if match and match.group(1) not in ("module", "input", "output", "inout", "wire", "assign", "reg"):
                uses[match.group(1)] += 1
    if not uses:
        raise CannotMeasure(f"{path}: no instance found")
    counts = collections.Counter()
    macros = collections.Counter()
    for name, count in uses.items():
        if name in modules:
            continue
        if KIT_CELL.match(name):
            counts[name] += count
        else:
            macros[name] += count
    return top, counts, macros


def measure(path, report, log_dir):
    need_file(path, "input")
    if path.endswith(".odb"):
        block, counts, macros = masters_of_database(path, log_dir)
    elif path.endswith(".v"):
        block, counts, macros = masters_of_netlist(path)
    else:
        raise CannotMeasure(f"{path}: expected an .odb or a .v")
    by_flavour = collections.Counter()
    set_aside = collections.Counter()
    for name, count in counts.items():
        match = KIT_CELL.match(name)
        if not match:
            raise CannotMeasure(f"{path}: master {name} is neither a kit cell nor a macro")
        if name.startswith(SET_ASIDE):
            set_aside[name.split("_")[0]] += count
            continue
        by_flavour[FLAVOUR[match.group(2)]] += count
    total = sum(by_flavour.values())
    if total == 0:
        raise CannotMeasure(f"{path}: no standard cell counted")
    share = 100.0 * by_flavour["SLVT"] / total
    report.text()
    report.text(f"{block}: {path}")
    for flavour in ("LVT", "RVT", "SLVT"):
        report.info(f"{flavour} cells", f"{by_flavour[flavour]}", f"{100.0 * by_flavour[flavour] / total:.1f}%")
    report.info("standard cells counted", f"{total}", "taps, fill, decap and macros aside")
    report.info("set aside", " ".join(f"{k}:{v}" for k, v in sorted(set_aside.items())) or "none", "")
    if macros:
        report.info("macros, not counted", f"{sum(macros.values())}",
                    " ".join(f"{k}:{v}" for k, v in sorted(macros.items())))
    report.rule(share <= LIMIT_PCT, f"SLVT share, {block}", f"{share:.1f}%", f"<= {LIMIT_PCT:.0f}%")


def main():
    parser = argparse.ArgumentParser(description="Count the kit's standard cells of each level by threshold voltage "
                                                 "and check\nthe SLVT share.",
                                     formatter_class=argparse.RawDescriptionHelpFormatter,
                                     epilog=f"Rule: SLVT cells over all counted cells at most {LIMIT_PCT:.0f}% at each "
                                            "level.\nExit 0 when every rule passes, 1 when one fails, 2 when the\n"
                                            "measurement cannot be made.")
    parser.add_argument("inputs", nargs="*", default=DEFAULTS,
                        help="databases (.odb) or netlists (.v); default: both placed databases")
    parser.add_argument("--out", help="report file")
    parser.add_argument("--log-dir", default="build/checks/logs", help="tool logs")
    args = parser.parse_args()
    report = Report("SLVT share of standard cells (limit 28% at each level)")
    for path in args.inputs:
        measure(path_from_root(path), report, path_from_root(args.log_dir))
    return report.finish("SLVT SHARE", args.out)


if __name__ == "__main__":
    main_guard("SLVT SHARE", main)
