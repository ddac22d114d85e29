#!/usr/bin/env python3
# Hand-off timing models against flat timing
import argparse
import json
import os
import re
import subprocess
import sys
import tempfile

HERE = os.path.dirname(os.path.abspath(__file__))
FLAT_TCL = os.path.join(HERE, "flat_arcs.tcl")

CORNERS = ("SS", "TT", "FF")
CELL = "cpr_top"
INSTANCES = ("u_sc0", "u_sc1", "u_sc2", "u_sc3")

# Clocks of mode func (ps), as the top's constraints create them
CLOCKS = (("core_clk", 1000), ("axi_clk", 2000), ("lane_clk0", 1000), ("lane_clk1", 1000),
          ("lane_clk2", 1000), ("lane_clk3", 1000))

# The arcs compared: a lane's data and the AXI write data into their
# registers (setup and hold), a corrected symbol and the AXI read data out of
# the top's registers, a partition's scan output through its view's output
# arc, and the clock tree paths of core_clk and a lane clock
ARCS = (
    ("setup", "lane0_data[0]", "lane_clk0"),
    ("hold", "lane0_data[0]", "lane_clk0"),
    ("setup", "lane3_valid", "lane_clk3"),
    ("setup", "s_axi_wdata[0]", "axi_clk"),
    ("hold", "s_axi_wdata[0]", "axi_clk"),
    ("clock_to_output", "out0_data[0]", "core_clk"),
    ("clock_to_output", "s_axi_rdata[0]", "axi_clk"),
    ("clock_to_output", "scan_out[0]", "lane_clk0"),
    ("insertion", "core_clk", "core_clk"),
    ("insertion", "lane_clk0", "lane_clk0"),
)

# Load on each output (fF): the top's constraints' set_load
LOAD_FF = 5.0

# Tolerance (ps)
# The hold uncertainty that the top's constraints set on every clock, 8 ps,
# is all the margin a hold check keeps for errors of the views: an arc off by
# more could pass a hold check that fails on silicon. Setup keeps 30 ps or
# more. Known sources of difference: the partition's views are scalars taken
# with an ideal edge at its pins, where the top delivers 10 to 40 ps of slew,
# and the model's output tables leave out the port's own wire.
TOLERANCE_PS = 8.0

# Liberty timing groups that hold each kind of arc, and their tables
LIBERTY_TYPES = {
    "setup": ("setup_rising", {"rise": "rise_constraint", "fall": "fall_constraint"}),
    "hold": ("hold_rising", {"rise": "rise_constraint", "fall": "fall_constraint"}),
    "clock_to_output": ("rising_edge", {"rise": "cell_rise", "fall": "cell_fall"}),
    "min_insertion": ("min_clock_tree_path", {"rise": "cell_rise", "fall": "cell_fall"}),
    "max_insertion": ("max_clock_tree_path", {"rise": "cell_rise", "fall": "cell_fall"}),
}


class CannotMeasure(Exception):
    """A missing file or arc, a failed session, or text that cannot be read."""


# Liberty

TOKEN = re.compile(r'\s+|/\*.*?\*/|\\\n|"((?:[^"\\]|\\.)*)"|([A-Za-z0-9_.+\-!\[\]]+)|([(){}:;,])', re.S)


def tokens(text):
    position = 0
    found = []
    while position < len(text):
        match = TOKEN.match(text, position)
        if not match:
            raise CannotMeasure(f"Liberty: cannot read at character {position}: {text[position:position + 40]!r}")
        position = match.end()
        if match.group(1) is not None:
            found.append(("string", match.group(1)))
        elif match.group(2) is not None:
            found.append(("word", match.group(2)))
        elif match.group(3) is not None:
            found.append(("mark", match.group(3)))
    return found


def parse_statements(items, index):
    """Groups and attributes up to the closing brace, as a list of
    (name, arguments, value or None, children or None)."""
    statements = []
    while index < len(items):
        kind, name = items[index]
        if (kind, name) == ("mark", "}"):
            return statements, index + 1
        if (kind, name) == ("mark", ";"):
            index += 1
            continue
        if kind == "mark":
            raise CannotMeasure(f"Liberty: unexpected '{name}' at token {index}")
        index += 1
        if items[index] == ("mark", ":"):
            value = items[index + 1][1]
            index += 2
            statements.append((name, [], value, None))
            continue
        if items[index] != ("mark", "("):
            raise CannotMeasure(f"Liberty: expected '(' after {name} at token {index}")
        index += 1
        arguments = []
        while items[index] != ("mark", ")"):
            if items[index] != ("mark", ","):
                arguments.append(items[index][1])
            index += 1
        index += 1
        if index < len(items) and items[index] == ("mark", "{"):
            children, index = parse_statements(items, index + 1)
            statements.append((name, arguments, None, children))
        else:
            statements.append((name, arguments, None, None))
    return statements, index


def children(group, name):
    return [item for item in group[3] or [] if item[0] == name]


def attribute(group, name):
    for item in group[3] or []:
        if item[0] == name and item[2] is not None:
            return item[2]
    return None


def numbers(text):
    return [float(value) for value in text.replace(",", " ").split()]


def read_model(path):
    """{pin: [timing group, ...]} of the model's cell."""
    if not os.path.isfile(path) or os.path.getsize(path) == 0:
        raise CannotMeasure(f"model {path} is missing or empty")
    statements, _ = parse_statements(tokens(open(path).read()), 0)
    libraries = [item for item in statements if item[0] == "library"]
    if len(libraries) != 1:
        raise CannotMeasure(f"{path}: {len(libraries)} library groups")
    cells = [item for item in children(libraries[0], "cell") if item[1] == [CELL]]
    if len(cells) != 1:
        raise CannotMeasure(f"{path}: no cell {CELL}")
    pins = {}
    for pin in children(cells[0], "pin") + [pin for bus in children(cells[0], "bus") for pin in children(bus, "pin")]:
        pins[pin[1][0]] = children(pin, "timing")
    return pins


def table_value(table, load):
    """A scalar table's value, or a load table's at the load: linear between
    its points, and past its ends along the nearest segment, as a timer
    reads it."""
    values = numbers(" ".join(item[1][0] for item in children(table, "values")))
    indexes = children(table, "index_1")
    if not indexes:
        if len(values) != 1:
            raise CannotMeasure(f"table {table[0]} without index holds {len(values)} values")
        return values[0]
    axis = numbers(indexes[0][1][0])
    if len(axis) != len(values) or len(axis) < 2:
        raise CannotMeasure(f"table {table[0]}: {len(axis)} index points for {len(values)} values")
    low = 0
    while low < len(axis) - 2 and load > axis[low + 1]:
        low += 1
    share = (load - axis[low]) / (axis[low + 1] - axis[low])
    return values[low] + share * (values[low + 1] - values[low])


def model_value(pins, kind, pin, clock, edge):
    timing_type, tables = LIBERTY_TYPES[kind]
    if pin not in pins:
        raise CannotMeasure(f"model has no pin {pin}")
    found = []
    for group in pins[pin]:
        if attribute(group, "timing_type") != timing_type:
            continue
        related = attribute(group, "related_pin")
        if kind.endswith("insertion") or related == clock:
            found.append(group)
    if len(found) != 1:
        raise CannotMeasure(f"model: {len(found)} {timing_type} groups on {pin} against {clock}")
    table = children(found[0], tables[edge])
    if len(table) != 1:
        raise CannotMeasure(f"model: no {tables[edge]} in {timing_type} of {pin}")
    return table_value(table[0], LOAD_FF)


def read_by_sta(paths, threads, log_dir):
    """Whether OpenSTA reads each model: {path: problem or ''}."""
    script = "".join(f"read_liberty {{{path}}}\nputs \"HA_READ {{{path}}} [llength [get_lib_cells */{CELL}]]\"\n"
                     for path in paths)
    with tempfile.NamedTemporaryFile("w", suffix=".tcl", delete=False, dir=log_dir) as handle:
        handle.write(script)
    result = subprocess.run(["sta", "-no_splash", "-threads", str(threads), "-exit", handle.name],
                            capture_output=True, text=True, timeout=600)
    os.unlink(handle.name)
    with open(os.path.join(log_dir, "read_models.log"), "w") as log:
        log.write(result.stdout + result.stderr)
    problems = {}
    for path in paths:
        if f"HA_READ {{{path}}}" not in result.stdout:
            problems[path] = "OpenSTA did not read it"
        elif re.search(r"^(Error|\[ERROR)", result.stdout + result.stderr, re.M):
            problems[path] = "OpenSTA reported an error"
        else:
            problems[path] = ""
    return problems


# Flat timing

def corner_libs(corner):
    libs = os.environ.get(f"LIBS_{corner}", "").split()
    if not libs:
        raise CannotMeasure(f"LIBS_{corner} is not set (the flow's make exports it)")
    for lib in libs:
        if not os.path.isfile(lib):
            raise CannotMeasure(f"Liberty {lib} is missing")
    return libs


def flat_figures(args, corner, log_dir):
    """{(kind, pin, clock, edge): (ps, endpoint)} from one sta session."""
    for path in (args.top_netlist, args.top_spef, args.block_netlist, args.block_spef, args.sram_lib):
        if not os.path.isfile(path) or os.path.getsize(path) == 0:
            raise CannotMeasure(f"input {path} is missing or empty")
    env = dict(os.environ, TMPDIR="/tmp",
               HA_LIBS=" ".join(corner_libs(corner) + [args.sram_lib]),
               HA_TOP_NETLIST=args.top_netlist, HA_TOP_SPEF=args.top_spef,
               HA_BLOCK_NETLIST=args.block_netlist, HA_BLOCK_SPEF=args.block_spef,
               HA_INSTANCES=" ".join(INSTANCES),
               HA_CLOCKS=" ".join(f"{name} {period}" for name, period in CLOCKS),
               HA_ARCS=" ".join(f"{kind} {{{pin}}} {clock}" for kind, pin, clock in ARCS),
               HA_LOAD=str(LOAD_FF), HA_THREADS=str(args.threads))
    command = ["sta", "-no_splash", "-threads", str(args.threads), "-exit", FLAT_TCL]
    try:
        result = subprocess.run(command, capture_output=True, text=True, env=env, timeout=args.timeout)
    except FileNotFoundError:
        raise CannotMeasure("sta is not installed")
    except subprocess.TimeoutExpired:
        raise CannotMeasure(f"flat session at {corner} did not end in {args.timeout} s")
    log_path = os.path.join(log_dir, f"flat_{corner}.log")
    with open(log_path, "w") as log:
        log.write(result.stdout + result.stderr)
    errors = [line for line in result.stdout.splitlines() if line.startswith("HA_ERROR")]
    if errors or result.returncode or "HA_END" not in result.stdout:
        raise CannotMeasure(f"flat session at {corner} failed ({log_path}): "
                            + (errors[0] if errors else f"exit {result.returncode}"))
    figures = {}
    for line in result.stdout.splitlines():
        if line.startswith("HA_FIGURE "):
            kind, pin, clock, edge, value, endpoint = line.split()[1:7]
            figures["|".join((kind, pin, clock, edge))] = [float(value), endpoint]
    return figures


# Comparison

def rows_of(kind, pin, clock):
    kinds = ("min_insertion", "max_insertion") if kind == "insertion" else (kind,)
    return [(one, pin, clock, edge) for one in kinds for edge in ("rise", "fall")]


def compare(args, corners, flat, log_dir):
    lines = [f"Hand-off timing models of {CELL} against flat timing; tolerance {TOLERANCE_PS:.1f} ps, "
             f"outputs at {LOAD_FF:.1f} fF",
             f"  models      {args.views}/{CELL}_CORNER.lib",
             f"  flat        {args.top_netlist} + {args.block_netlist} in {', '.join(INSTANCES)}",
             f"  parasitics  {args.top_spef}, {args.block_spef} (one per copy)",
             f"  flat figures {args.flat or 'from this run (flat_arcs.json)'}", ""]
    header = f"{'result':6s} {'corner':6s} {'arc':16s} {'pin':16s} {'clock':10s} {'edge':5s} " \
             f"{'model ps':>9s} {'flat ps':>9s} {'diff ps':>8s}  flat endpoint"
    lines.append(header)
    misses = 0
    models = {corner: os.path.join(args.views, f"{CELL}_{corner}.lib") for corner in corners}
    read = read_by_sta(list(models.values()), args.threads, log_dir)
    for corner in corners:
        if read[models[corner]]:
            misses += 1
            lines.append(f"FAIL   {corner:6s} model read by OpenSTA: {read[models[corner]]} ({models[corner]})")
        pins = read_model(models[corner])
        for kind, pin, clock in ARCS:
            for row in rows_of(kind, pin, clock):
                key = "|".join(row)
                if key not in flat[corner]:
                    raise CannotMeasure(f"no flat figure for {row} at {corner}")
                flat_ps, endpoint = flat[corner][key]
                model_ps = model_value(pins, *row)
                diff = model_ps - flat_ps
                result = "PASS" if abs(diff) <= TOLERANCE_PS else "FAIL"
                misses += result == "FAIL"
                lines.append(f"{result:6s} {corner:6s} {row[0]:16s} {pin:16s} {clock:10s} {row[3]:5s} "
                             f"{model_ps:9.1f} {flat_ps:9.1f} {diff:+8.1f}  {endpoint}")
    lines.append("")
    lines.append(f"HANDOFF CHECK {'FAIL' if misses else 'PASS'}" + (f": {misses} misses" if misses else ""))
    return lines, misses


def main():
    parser = argparse.ArgumentParser(description=f"Compare the {CELL} timing models' port arcs with flat timing")
    parser.add_argument("--views", required=True, help=f"folder of {CELL}_CORNER.lib")
    parser.add_argument("--corners", default=",".join(CORNERS))
    parser.add_argument("--top-netlist", required=True)
    parser.add_argument("--top-spef", required=True)
    parser.add_argument("--block-netlist", required=True)
    parser.add_argument("--block-spef", required=True)
    parser.add_argument("--sram-lib", required=True)
    parser.add_argument("--flat", help="flat figures of an earlier run (flat_arcs.json) instead of new sessions")
    parser.add_argument("--threads", type=int, default=4)
    parser.add_argument("--timeout", type=int, default=1800)
    parser.add_argument("--out", required=True)
    args = parser.parse_args()
    corners = args.corners.split(",")
    os.makedirs(args.out, exist_ok=True)
    log_dir = os.path.join(args.out, "logs")
    os.makedirs(log_dir, exist_ok=True)
    try:
        if set(corners) - set(CORNERS):
            raise CannotMeasure(f"unknown corners in {args.corners}")
        if args.flat:
            if not os.path.isfile(args.flat):
                raise CannotMeasure(f"flat figures {args.flat} are missing")
            flat = json.load(open(args.flat))
            if any(corner not in flat for corner in corners):
                raise CannotMeasure(f"{args.flat} lacks a corner of {corners}")
        else:
            flat = {corner: flat_figures(args, corner, log_dir) for corner in corners}
            with open(os.path.join(args.out, "flat_arcs.json"), "w") as handle:
                json.dump(flat, handle, indent=1)
        lines, misses = compare(args, corners, flat, log_dir)
    except CannotMeasure as problem:
        lines = [f"HANDOFF CHECK ERROR: {problem}"]
        misses = None
    with open(os.path.join(args.out, "report.txt"), "w") as handle:
        handle.write("\n".join(lines) + "\n")
    print("\n".join(lines))
    if misses is None:
        return 2
    return 1 if misses else 0


if __name__ == "__main__":
    sys.exit(main())
