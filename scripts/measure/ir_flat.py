#!/usr/bin/env python3
"""Static IR drop summed flat"""
import argparse
import csv
import glob
import gzip
import hashlib
import json
import os
import re
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from measure_common import KIT_LIB, ROOT, CannotMeasure, Report, main_guard, need_file, path_from_root

RAILS = ("VDD", "VSS")
PARTITION_BUDGET_PCT = 1.0
TOP_BUDGET_PCT = 2.0
FLAT_LIMIT_PCT = 3.0
PARTITIONS = ("u_sc0", "u_sc1", "u_sc2", "u_sc3")
SRAM_CELL = "fakeregfile_64x64"
# The ir check runs at the typical corner; its supply is the kit's nominal voltage there
TYPICAL_LIB = "asap7sc7p5t_SIMPLE_RVT_TT_nldm_*.lib*"
DEFAULTS = {
    "subc": "build/signoff/cpr_subc",
    "top": "build/signoff/cpr_top",
    "sram_lib": "build/top/views/fakeregfile_64x64.lib",
}
# The text of an item drop/NET: "0.81234 % (at most 3), 5.69 mV at INSTANCE (X, Y)"
DROP_TEXT = re.compile(r"^(?P<pct>[-+0-9.eE]+) % \(at most [-+0-9.eE]+\), (?P<mv>[-+0-9.eE]+) mV at "
                       r"(?P<where>\S+) \((?P<x>[-+0-9.eE]+), (?P<y>[-+0-9.eE]+)\)$")
POWER_GROUPS = re.compile(r"^\s*(internal_power|leakage_power|dynamic_current|leakage_current|"
                          r"intrinsic_parasitic)\s*\(", re.MULTILINE)
CELL_LEAKAGE = re.compile(r"^\s*cell_leakage_power\s*:", re.MULTILINE)
DEFAULT_LEAKAGE = re.compile(r"^\s*default_cell_leakage_power\s*:\s*([-+0-9.eE]+)\s*;", re.MULTILINE)
CELLS = re.compile(r"^\s*cell\s*\(\s*\"?(\w+)\"?\s*\)", re.MULTILINE)


def load_run(folder, name):
    """report.json of one level's run, with its ir check."""
    path = need_file(os.path.join(folder, "report.json"), f"{name} sign-off report")
    try:
        with open(path) as handle:
            run = json.load(handle)
    except (OSError, ValueError) as error:
        raise CannotMeasure(f"{path}: unreadable ({error})")
    if run.get("name") != name and run.get("top") != name:
        raise CannotMeasure(f"{path}: a run of {run.get('name')}, not of {name}")
    ir = run.get("checks", {}).get("ir")
    if ir is None:
        raise CannotMeasure(f"{path}: the ir check was not run")
    if ir.get("status") not in ("pass", "fail"):
        errors = [item for item in ir.get("items", []) if item.get("status") == "error"]
        reason = f"{errors[0]['name']}: {errors[0]['text']}" if errors else f"status {ir.get('status')}"
        raise CannotMeasure(f"{path}: the ir check did not run through ({reason})")
    return path, run, ir


def rail_drops(path, ir):
    """For each rail: drop in % of the supply, in mV, and where."""
    items = {item.get("name"): item for item in ir.get("items", [])}
    drops = {}
    for rail in RAILS:
        item = items.get(f"drop/{rail}")
        if item is None:
            raise CannotMeasure(f"{path}: no item drop/{rail} in the ir check")
        if item.get("status") not in ("pass", "fail"):
            raise CannotMeasure(f"{path}: drop/{rail} {item.get('status')}: {item.get('text')}")
        match = DROP_TEXT.match(item.get("text", ""))
        if not match:
            raise CannotMeasure(f"{path}: unparsed item drop/{rail}: {item.get('text')!r}")
        pct, mv = float(match.group("pct")), float(match.group("mv"))
        if pct <= 0 or mv <= 0:
            raise CannotMeasure(f"{path}: drop/{rail} gives no drop ({pct} %, {mv} mV)")
        drops[rail] = {"pct": pct, "mv": mv, "where": match.group("where"),
                       "at": (float(match.group("x")), float(match.group("y"))), "supply": mv / pct / 10.0}
    return drops


def supply_volts(levels):
    """The typical corner's supply from the kit's Liberty; each drop item's mV over % must give it.

    The items give mV to three digits, so they agree within 1%.
    """
    found = glob.glob(os.path.join(KIT_LIB, TYPICAL_LIB))
    if len(found) != 1:
        raise CannotMeasure(f"typical Liberty {TYPICAL_LIB}: {len(found)} files in {KIT_LIB}")
    opener = gzip.open if found[0].endswith(".gz") else open
    with opener(found[0], "rt") as handle:
        match = re.search(r"^\s*nom_voltage\s*:\s*([0-9.]+)\s*;", handle.read(), re.MULTILINE)
    if not match:
        raise CannotMeasure(f"{found[0]}: no nom_voltage")
    supply = float(match.group(1))
    for name, drops in levels.items():
        for rail in RAILS:
            implied = drops[rail]["supply"]
            if abs(implied - supply) > 0.01 * supply:
                raise CannotMeasure(f"{name} drop/{rail}: {drops[rail]['mv']} mV is {drops[rail]['pct']} % of "
                                    f"{implied:.3f} V, not of the typical supply {supply} V")
    return supply


def drops_at_partitions(folder, rail, supply):
    """The top's worst drop at each partition's pins: (% of the supply, mV, X, Y)."""
    path = need_file(os.path.join(folder, "ir", f"{rail}.voltage.csv"), f"top voltage file of {rail}")
    nominal = supply if rail == "VDD" else 0.0
    worst = {}
    rows = 0
    with open(path, newline="") as handle:
        reader = csv.DictReader(handle)
        fields = [field.strip() for field in (reader.fieldnames or [])]
        if not {"Instance", "Voltage", "X location", "Y location"} <= set(fields):
            raise CannotMeasure(f"{path}: columns {fields}, expected Instance, Voltage, X location, Y location")
        for row in reader:
            row = {key.strip(): (value or "").strip() for key, value in row.items() if key}
            rows += 1
            instance = row["Instance"].replace("\\", "")
            if instance not in PARTITIONS:
                continue
            try:
                volts = float(row["Voltage"])
                x, y = float(row["X location"]), float(row["Y location"])
            except ValueError:
                raise CannotMeasure(f"{path}: unparsed row {row}")
            drop = abs(volts - nominal)
            if instance not in worst or drop > worst[instance][1]:
                worst[instance] = (100.0 * drop / supply, drop * 1e3, x, y)
    if rows == 0:
        raise CannotMeasure(f"{path}: no rows")
    missing = [name for name in PARTITIONS if name not in worst]
    if missing:
        raise CannotMeasure(f"{path}: no node at the pins of {', '.join(missing)}: the top's run drew no current there")
    return path, worst


def sha256(path):
    digest = hashlib.sha256()
    with open(path, "rb") as handle:
        for block in iter(lambda: handle.read(1 << 20), b""):
            digest.update(block)
    return digest.hexdigest()


# The top counts each SRAM at the specification's 1.5 mW through a run-time copy of its Liberty,
# so the copy must hold no power data and be the file that the top's run read
def check_sram_lib(report, path, top_run):
    """The SRAM's run-time Liberty has no power data, and is the copy that the top's run read."""
    need_file(path, "SRAM Liberty copy")
    with open(path, errors="replace") as handle:
        text = handle.read()
    cells = CELLS.findall(text)
    if cells != [SRAM_CELL]:
        raise CannotMeasure(f"{path}: cells {cells}, expected {SRAM_CELL} alone")
    groups = sorted({match.group(1) for match in POWER_GROUPS.finditer(text)})
    leakage = len(CELL_LEAKAGE.findall(text))
    defaults = [float(value) for value in DEFAULT_LEAKAGE.findall(text)]
    found = groups + ([f"cell_leakage_power x{leakage}"] if leakage else []) + \
        [f"default_cell_leakage_power {value:g}" for value in defaults if value != 0.0]
    report.rule(not found, "SRAM Liberty copy without power data", "none" if not found else "found",
                "; ".join(found) if found else "no power or leakage group, no leakage figure")
    relative = os.path.relpath(path, ROOT)
    recorded = top_run.get("inputs", {}).get(relative)
    if recorded is None:
        report.info("SRAM Liberty copy among the top run's inputs", "not listed", relative)
    else:
        same = recorded == sha256(path)
        report.rule(same, "SRAM Liberty copy is the one the top's run read", "same" if same else "changed since",
                    f"sha256 {recorded[:12]}")


def main():
    parser = argparse.ArgumentParser(description="Sum the static IR drop of both levels flat for each rail, from "
                                                 "the\nresults of the sign-off command's ir check at each level.",
                                     formatter_class=argparse.RawDescriptionHelpFormatter,
                                     epilog=f"Rules, as shares of the supply: partition drop at most "
                                            f"{PARTITION_BUDGET_PCT:.1f}%, top drop\nat most {TOP_BUDGET_PCT:.1f}%, "
                                            "and on each rail the worst of the top's own drop and,\nfor each "
                                            "partition, the top's drop at its pins plus the partition's\nworst, "
                                            f"at most {FLAT_LIMIT_PCT:.1f}%.\n"
                                            "Exit 0 when every rule passes, 1 when one fails, 2 when the\n"
                                            "measurement cannot be made (a level whose ir check did not run,\n"
                                            "or ran with an error).")
    parser.add_argument("--subc", default=DEFAULTS["subc"],
                        help="the partition's sign-off output folder, with report.json (default %(default)s)")
    parser.add_argument("--top", default=DEFAULTS["top"],
                        help="the top's sign-off output folder, with report.json and ir/NET.voltage.csv "
                             "(default %(default)s)")
    parser.add_argument("--sram-lib", default=DEFAULTS["sram_lib"],
                        help="the SRAM's run-time Liberty copy (default %(default)s)")
    parser.add_argument("--out", help="report file")
    args = parser.parse_args()

    folders = {"cpr_subc": path_from_root(args.subc), "cpr_top": path_from_root(args.top)}
    runs, levels = {}, {}
    for name, folder in folders.items():
        path, run, ir = load_run(folder, name)
        runs[name] = run
        levels[name] = rail_drops(path, ir)
    supply = supply_volts(levels)

    report = Report("Static IR drop summed flat over both levels (limit 3.0% of the supply on each rail)")
    for name, folder in folders.items():
        run = runs[name]
        databases = [key for key in run.get("inputs", {}) if key.endswith((".odb", ".def"))]
        report.info(f"{name} run", run.get("verdict", "?"), f"{folder}; database {', '.join(databases) or 'not listed'}")
    report.info("supply", f"{supply:.3f} V", "typical corner, nom_voltage of the kit's Liberty")
    report.text()
    check_sram_lib(report, path_from_root(args.sram_lib), runs["cpr_top"])

    for rail in RAILS:
        subc = levels["cpr_subc"][rail]
        top = levels["cpr_top"][rail]
        voltage_file, at_pins = drops_at_partitions(folders["cpr_top"], rail, supply)
        report.text()
        report.text(f"{rail}: top voltages from {voltage_file}")
        report.rule(subc["pct"] <= PARTITION_BUDGET_PCT, f"{rail} partition drop", f"{subc['pct']:.3f}%",
                    f"<= {PARTITION_BUDGET_PCT:.1f}% ({subc['mv']:.2f} mV at {subc['where']})")
        report.rule(top["pct"] <= TOP_BUDGET_PCT, f"{rail} top drop", f"{top['pct']:.3f}%",
                    f"<= {TOP_BUDGET_PCT:.1f}% ({top['mv']:.2f} mV at {top['where']})")
        # The partition's worst adds to the top's drop at each copy's pins, not to the top's worst anywhere;
        # the sum of the two worst figures is only an upper bound
        flat = [(top["pct"], f"top's own worst, {top['where']}")]
        for instance in PARTITIONS:
            pct, mv, x, y = at_pins[instance]
            total = pct + subc["pct"]
            report.info(f"{rail} top drop at {instance}'s pins", f"{pct:.3f}%",
                        f"{mv:.2f} mV at ({x:g}, {y:g}); flat {total:.3f}% with the partition's")
            flat.append((total, f"{instance}: top {pct:.3f}% + partition {subc['pct']:.3f}%"))
        worst, where = max(flat)
        report.info(f"{rail} sum of the two worst figures", f"{subc['pct'] + top['pct']:.3f}%",
                    "upper bound, not judged")
        report.rule(worst <= FLAT_LIMIT_PCT, f"{rail} flat drop", f"{worst:.3f}%",
                    f"<= {FLAT_LIMIT_PCT:.1f}% ({where})")
    return report.finish("IR FLAT", args.out)


if __name__ == "__main__":
    main_guard("IR FLAT", main)
