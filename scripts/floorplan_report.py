#!/usr/bin/env python3
"""Floorplan check of cpr_top"""
import argparse
import json
import os
import re
import subprocess
import sys
import tempfile

# Rules
PLAIN_CHANNEL_MAX = 12.0      # specification: plain top channels at most 12 um
BAND_MIN = 12.0               # SW band: room for the routing of P1's and P2's facing pins
SRAM_DISTANCE_MAX = 20.0      # SRAM pins to its partition's delay-line pins, Manhattan
UTILIZATION = (55.0, 61.0)    # specification: partition utilization 58%, within 3 points
ROW_GRID = 2.16               # S/2 whole in rows, sites and M4 and M5 tracks
ABUTTING = 0.1                # gaps below this are abutments
PLAN_ORIENT = {0: "MX", 1: "MX", 2: "R0", 3: "MY"}
LEGAL_ORIENT = {"R0", "MX", "MY"}


class Report:
    """Rule lines and the verdict."""

    def __init__(self):
        self.lines = []
        self.failed = 0

    def rule(self, passed, name, value, limit):
        status = "PASS" if passed else "FAIL"
        if not passed:
            self.failed += 1
        self.lines.append(f"{status:5} {name:44} {value:>26}   {limit}")

    def info(self, name, value, note=""):
        self.lines.append(f"{'INFO':5} {name:44} {value:>26}   {note}")

    def heading(self, text):
        self.lines.append("")
        self.lines.append(text)


def extract(odb, subc_odb):
    """Run the extraction in OpenROAD and return its facts."""
    here = os.path.dirname(os.path.abspath(__file__))
    with tempfile.TemporaryDirectory() as folder:
        path = os.path.join(folder, "facts.json")
        env = dict(os.environ, FP_ODB=odb, FP_JSON=path)
        if subc_odb:
            env["SUBC_ODB"] = subc_odb
        else:
            env.pop("SUBC_ODB", None)
        command = ["openroad", "-no_init", "-no_splash", "-threads", "1", "-exit",
                   os.path.join(here, "floorplan_extract.tcl")]
        result = subprocess.run(command, env=env, capture_output=True, text=True)
        if result.returncode != 0 or not os.path.exists(path):
            sys.stderr.write(result.stdout[-3000:] + result.stderr[-3000:])
            raise SystemExit("floorplan_report: extraction failed")
        with open(path) as handle:
            return json.load(handle)


def um(value):
    return f"{value:.3f} um"


def covers(box, area):
    return box[0] <= area[0] and box[1] <= area[1] and box[2] >= area[2] and box[3] >= area[3]


def overlap(a, b):
    return a[0] < b[2] and b[0] < a[2] and a[1] < b[3] and b[1] < a[3]


def check_outline(facts, report, side, half):
    report.heading("Outline: the die S x S less its northeast quarter (the notch)")
    die = facts["die"]
    report.rule(abs((die[2] - die[0]) - (die[3] - die[1])) < 1e-6 and die[0] == 0 and die[1] == 0,
                "die is a square from the origin", f"{die[2] - die[0]:.3f} x {die[3] - die[1]:.3f}",
                "equal sides")
    steps = half / ROW_GRID
    report.rule(abs(steps - round(steps)) < 1e-6, "S/2 on the 2.16 um grid", um(half),
                f"multiple of {ROW_GRID}")
    rows = facts["rows"]
    for quadrant in ("SW", "SE", "NW"):
        report.rule(rows.get(quadrant, 0) > 0, f"rows in the {quadrant} quarter", str(rows.get(quadrant, 0)),
                    "> 0")
    report.info("L area", f"{0.75 * side * side:.1f} um2", f"S = {side:.3f} um")


def check_notch(facts, report, side, half):
    report.heading(f"Notch: x {half:.3f}..{side:.3f}, y {half:.3f}..{side:.3f}")
    notch = [half, half, side, side]
    report.rule(facts["rows"].get("NE", 0) == 0, "no row in the notch", str(facts["rows"].get("NE", 0)), "0")
    hard = [b for b in facts["blockages"] if not b["soft"] and covers(b["box"], notch)]
    report.rule(bool(hard), "hard placement blockage over the notch", "yes" if hard else "no", "covers it")
    for layer in facts["routing_layers"]:
        found = any(o["layer"] == layer and covers(o["box"], notch) for o in facts["obstructions"])
        report.rule(found, f"routing obstruction over the notch, {layer}", "yes" if found else "no", "covers it")
    contents = facts["notch"]
    report.rule(contents["instances"] == 0, "no instance in the notch", str(contents["instances"]),
                "0 " + " ".join(contents["examples"]))
    report.rule(contents["special_wires"] == 0, "no supply wire in the notch", str(contents["special_wires"]), "0")
    inside = sum(group["edges"].get("notch", 0) for group in facts["ports"].values())
    report.rule(inside == 0, "no port in the notch", str(inside), "0")


def find_macros(facts, report):
    partitions = {}
    srams = {}
    for macro in facts["macros"]:
        match = re.fullmatch(r"u_sc(\d+)", macro["name"])
        if macro["master"] == "cpr_subc" and match:
            partitions[int(match.group(1))] = macro
            continue
        match = re.fullmatch(r"u_dl(\d+)[./]ram_(lo|hi)[./]\S+", macro["name"])
        if macro["master"] == "fakeregfile_64x64" and match:
            srams[(int(match.group(1)), match.group(2))] = macro
    report.heading("Macros")
    report.rule(sorted(partitions) == [0, 1, 2, 3], "partitions u_sc0 to u_sc3", str(sorted(partitions)),
                "[0, 1, 2, 3]")
    report.rule(len(srams) == 8, "SRAMs, two a delay line", str(len(srams)), "8")
    return partitions, srams


def check_macros(facts, report, partitions, srams, side, half):
    notch = [half, half, side, side]
    for macro in facts["macros"]:
        report.rule(macro["placed"] and macro["orient"] in LEGAL_ORIENT and not overlap(macro["box"], notch),
                    f"{macro['name']} placed, not turned, off the notch", macro["orient"], "R0, MX or MY")
    boxes = [(m["name"], m["box"]) for m in facts["macros"]]
    overlaps = [f"{a}/{b}" for i, (a, box_a) in enumerate(boxes) for b, box_b in boxes[i + 1:]
                if overlap(box_a, box_b)]
    report.rule(not overlaps, "no macro overlaps another", str(len(overlaps)), "0 " + " ".join(overlaps[:3]))
    for index, macro in sorted(partitions.items()):
        report.info(f"P{index} orientation", macro["orient"], f"plan {PLAN_ORIENT[index]}")
    if all(k in partitions for k in range(4)):
        p = {k: partitions[k]["box"] for k in range(4)}
        report.rule(p[0][2] <= half and p[1][2] <= half, "P0 and P1 in the west arm",
                    f"x to {max(p[0][2], p[1][2]):.3f}", f"<= S/2 = {half:.3f}")
        report.rule(p[2][3] <= half and p[3][3] <= half, "P2 and P3 in the south arm",
                    f"y to {max(p[2][3], p[3][3]):.3f}", f"<= S/2 = {half:.3f}")
        report.rule(p[0][1] >= p[1][3], "P0 above P1", f"{p[0][1]:.3f} >= {p[1][3]:.3f}", "")
        report.rule(p[2][2] <= p[3][0], "P2 west of P3", f"{p[2][2]:.3f} <= {p[3][0]:.3f}", "")


def sram_column(srams, index):
    boxes = [srams[(index, half)]["box"] for half in ("lo", "hi") if (index, half) in srams]
    if not boxes:
        return None
    return [min(b[0] for b in boxes), min(b[1] for b in boxes), max(b[2] for b in boxes), max(b[3] for b in boxes)]


def check_channels(report, partitions, srams, side, half):
    report.heading(f"Channels and regions (plain channels at most {PLAIN_CHANNEL_MAX} um)")
    if not all(k in partitions for k in range(4)):
        report.rule(False, "channels", "partitions missing", "")
        return
    p = {k: partitions[k]["box"] for k in range(4)}
    columns = {k: sram_column(srams, k) for k in range(4)}
    plain = [
        ("w, west of P0", p[0][0]),
        ("w, west of P1", p[1][0]),
        ("n, P1 to P0", p[0][1] - p[1][3]),
        ("c1, west of P2", p[2][0]),
        ("e, east of P3", side - p[3][2]),
        ("above P0", side - p[0][3]),
        ("below P2", p[2][1]),
        ("below P3", p[3][1]),
    ]
    for k in range(4):
        column = columns[k]
        if column is None:
            report.rule(False, f"SRAM column of P{k}", "missing", "")
            continue
        if column[0] >= p[k][2]:
            plain.append((f"rows, P{k} to its SRAMs", column[0] - p[k][2]))
        else:
            plain.append((f"rows, P{k} to its SRAMs", p[k][0] - column[2]))
    for k in (0, 1):
        if columns[k] is not None:
            plain.append((f"spine, P{k}'s SRAMs to the notch face", half - columns[k][2]))
    if columns[2] is not None and columns[3] is not None:
        plain.append(("c2, between the SRAM columns", columns[3][0] - columns[2][2]))
    for name, width in plain:
        report.rule(0 <= width <= PLAIN_CHANNEL_MAX + 1e-6, f"channel {name}", um(width),
                    f"0 to {PLAIN_CHANNEL_MAX}" + (" (abutting)" if width < ABUTTING else ""))
    band = p[1][1] - max(p[2][3], p[3][3] if p[3][0] < half else 0)
    report.rule(band >= BAND_MIN, "SW band b, P2 to P1", um(band), f">= {BAND_MIN} (its routing)")
    report.info("SE band, P3 to the notch's south face", um(half - p[3][3]), "u_bc, u_dsk, clock root, out2/3")
    if columns[0] is not None and columns[1] is not None:
        report.info("spine between the SRAM pairs of P1 and P0", um(columns[0][1] - columns[1][3]),
                    "out0 and the hub's P0 stage")
    if columns[2] is not None and columns[3] is not None:
        report.info("c2 width, P2 to P3", um(p[3][0] - p[2][2]), "two SRAM columns back to back")
    report.info("Sp width, P0 and P1 to the notch face", um(half - max(p[0][2], p[1][2])), "SRAM column and rows")


def check_srams(report, partitions, srams):
    report.heading(f"SRAMs beside their partition's delay-line pins (at most {SRAM_DISTANCE_MAX} um)")
    for (index, half_name), sram in sorted(srams.items()):
        part = partitions.get(index)
        pins = sram.get("signal_pins")
        target = part.get(f"dl_{half_name}") if part else None
        if part is None or pins is None or target is None:
            report.rule(False, f"{sram['name']}", "no pins to measure", "")
            continue
        box = sram["box"]
        centre_x = (box[0] + box[2]) / 2
        part_centre_x = (part["box"][0] + part["box"][2]) / 2
        facing = (pins[0] - centre_x) * (part_centre_x - centre_x) > 0
        distance = abs(pins[0] - target[0]) + abs(pins[1] - target[1])
        report.rule(facing, f"{sram['name']} pins face u_sc{index}", "yes" if facing else "no", "")
        report.rule(distance <= SRAM_DISTANCE_MAX, f"{sram['name']} to u_sc{index} dl pins", um(distance),
                    f"<= {SRAM_DISTANCE_MAX}")


def check_utilization(facts, report, side):
    report.heading("Utilization")
    value = facts.get("partition_utilization")
    low, high = UTILIZATION
    if value is None:
        report.rule(False, "partition utilization (each of u_sc0..u_sc3)", "not measured",
                    "no partition database given")
    else:
        report.rule(low <= value <= high, "partition utilization (each of u_sc0..u_sc3)", f"{value:.2f}%",
                    f"{low} to {high} ({facts.get('partition_source')})")
    cells = facts["cells"]
    free = 0.75 * side * side - cells["macro_area"]
    report.info("top cells over the free area of the L", f"{100.0 * cells['area'] / free:.1f}%",
                f"{cells['count']} cells, {cells['area']:.1f} of {free:.1f} um2")


def check_ports(facts, report, partitions, side, half):
    report.heading("Ports by edge")
    ports = facts["ports"]
    c1_end = partitions[2]["box"][0] if 2 in partitions else 0
    e_start = partitions[3]["box"][2] if 3 in partitions else side
    expected = {
        "lane0": ("west", None), "lane1": ("west", None),
        "lane2": ("south", (0, c1_end)), "axi": ("south", (0, c1_end)),
        "clock_reset": ("south", (0, c1_end)), "test": ("south", (0, c1_end)),
        "lane3": ("south", (e_start, side)),
        "out0": ("notch_west", None), "out1": ("notch_west", None),
        "out2": ("notch_south", None), "out3": ("notch_south", None),
    }
    for group, (edge, window) in expected.items():
        facts_group = ports.get(group)
        if facts_group is None:
            report.rule(False, f"ports {group}", "none found", edge)
            continue
        on_edge = facts_group["edges"].get(edge, 0)
        good = on_edge == facts_group["count"] and facts_group["unplaced"] == 0
        span = facts_group["span"]
        where = f"{on_edge}/{facts_group['count']} on {edge}"
        limit = edge
        if window and span:
            good = good and window[0] <= span[0] and span[1] <= window[1]
            limit = f"{edge}, {window[0]:.1f}..{window[1]:.1f}"
        report.rule(good, f"ports {group}", where, limit)
    others = ports.get("other")
    if others:
        report.rule(False, "ports of no group", str(others["count"]), "0")


def main():
    parser = argparse.ArgumentParser(description="Check the floorplan rules of cpr_top on a database or a facts file.",
                                     formatter_class=argparse.RawDescriptionHelpFormatter,
                                     epilog="Rules: the L outline and its notch, the macros and their arms, the\n"
                                            "channel widths, each SRAM's distance to its partition's delay-line\n"
                                            "pins, the partition's utilization and the ports' edges.\n"
                                            "Prints one line a rule; exit 1 when any rule fails or cannot be judged.")
    source = parser.add_mutually_exclusive_group(required=True)
    source.add_argument("--odb", help="top database, whose facts OpenROAD extracts")
    source.add_argument("--json", help="facts file, as the extraction writes it")
    parser.add_argument("--subc-odb", help="the partition's placed database, for its utilization")
    parser.add_argument("--out", help="report file")
    parser.add_argument("--dump", help="write the extracted facts here")
    args = parser.parse_args()

    if args.odb:
        facts = extract(args.odb, args.subc_odb)
        source_name = args.odb
    else:
        with open(args.json) as handle:
            facts = json.load(handle)
        source_name = args.json
    if args.dump:
        with open(args.dump, "w") as handle:
            json.dump(facts, handle, indent=1)

    report = Report()
    report.lines.append(f"Floorplan check, cpr_top: {source_name}")
    side = facts["die"][2]
    half = side / 2
    check_outline(facts, report, side, half)
    check_notch(facts, report, side, half)
    partitions, srams = find_macros(facts, report)
    check_macros(facts, report, partitions, srams, side, half)
    check_channels(report, partitions, srams, side, half)
    check_srams(report, partitions, srams)
    check_utilization(facts, report, side)
    check_ports(facts, report, partitions, side, half)
    report.lines.append("")
    verdict = "FLOORPLAN FAIL" if report.failed else "FLOORPLAN PASS"
    report.lines.append(f"{verdict}: {report.failed} rules failed")
    text = "\n".join(report.lines)
    print(text)
    if args.out:
        with open(args.out, "w") as handle:
            handle.write(text + "\n")
    return 1 if report.failed else 0


if __name__ == "__main__":
    sys.exit(main())
