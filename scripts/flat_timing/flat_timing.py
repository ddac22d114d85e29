#!/usr/bin/env python3
"""Flat timing across the hierarchy"""
import argparse
import glob
import hashlib
import json
import os
import re
import subprocess
import sys
import time

ROOT = os.path.abspath(os.path.join(os.path.dirname(__file__), "..", ".."))
TCL = os.path.join(os.path.dirname(os.path.abspath(__file__)), "flat_timing.tcl")

# The figures' limits (ps): Greenfinch-CPR, Targets and measured results; Greenfinch-CPR design review,
# Plan review, first round, R7
INSERTION_LIMIT_PS = 595.0
SKEW_LIMIT_PS = 100.0

CORNERS = ("SS", "TT", "FF")
MODES = ("func", "shift")
VIEWS = ("flat", "top", "block")

# The kit's cell Liberty as the flow loads it (flow/common.mk), when the
# flow's LIBS_<corner> is not in the environment
KIT_LIB_DIR = os.path.join(ROOT, "build", "asap7", "lib")
CELL_GROUPS = ("AO", "INVBUF", "OA", "SIMPLE", "SEQ")
FLAVOURS = ("LVT", "RVT", "SLVT")

# Partition exceptions carried into the flat run: these commands on inner
# objects; on ports alone they are the top's business.
EXCEPTION_COMMANDS = ("set_max_delay", "set_min_delay", "set_false_path", "set_multicycle_path",
                      "set_disable_timing", "set_case_analysis", "set_clock_groups")
OBJECT_CALL = re.compile(r"\[get_(cells|pins|nets|clocks|ports)\s+(\{[^}]*\}|[^\s\]]+)\s*\]")


class CannotMeasure(Exception):
    """A missing file, a failed session, or a figure that cannot be read."""


def path_from_root(path):
    return os.path.normpath(path if os.path.isabs(path) else os.path.join(ROOT, path))


def need_file(path, what):
    if not path or not os.path.isfile(path) or os.path.getsize(path) == 0:
        raise CannotMeasure(f"{what} {path} is missing or empty")
    return path


def corner_libs(corner):
    """Kit cell Liberty of one corner: the flow's LIBS_<corner>, else build/asap7/lib."""
    listed = os.environ.get(f"LIBS_{corner}", "").split()
    if listed:
        return [need_file(lib, f"Liberty {corner}") for lib in listed]
    libs = []
    for flavour in FLAVOURS:
        for group in CELL_GROUPS:
            found = glob.glob(os.path.join(KIT_LIB_DIR, f"asap7sc7p5t_{group}_{flavour}_{corner}_nldm_*.lib"))
            if len(found) != 1:
                raise CannotMeasure(f"Liberty {group} {flavour} {corner}: {len(found)} files in {KIT_LIB_DIR} "
                                    "(the flow writes them; or set LIBS_{corner})")
            libs.append(found[0])
    return libs


# Partition exceptions

def sdc_commands(path):
    """Commands of an SDC with the depth of braces around each, continuation
    lines joined and comments dropped."""
    text = open(path).read().replace("\\\n", " ")
    commands = []
    depth = 0
    for line in text.splitlines():
        line = line.strip()
        if line and not line.startswith("#"):
            commands.append((" ".join(line.split()), depth))
            depth += line.count("{") - line.count("}")
    return commands


def map_exception(command, instance, clock_map):
    """The command for one copy, each inner object under the copy's path."""
    if "$" in command:
        raise CannotMeasure(f"partition exception with a variable cannot be carried over: {command}")
    kinds = set()

    def replace(match):
        kind, argument = match.group(1), match.group(2).strip("{}").strip()
        kinds.add(kind)
        if kind == "clocks":
            names = []
            for name in argument.split():
                if name not in clock_map:
                    raise CannotMeasure(f"partition clock {name} has no flat clock: {command}")
                names.append(clock_map[name])
            return "[get_clocks {" + " ".join(names) + "}]"
        if kind == "ports":
            raise CannotMeasure(f"partition exception mixes ports and inner objects: {command}")
        patterns = " ".join(f"{instance}/{pattern}" for pattern in argument.split())
        return f"[ft_objects {kind} {{{patterns}}}]"

    mapped = OBJECT_CALL.sub(replace, command)
    if "[" in OBJECT_CALL.sub("", command):
        raise CannotMeasure(f"partition exception not understood: {command}")
    return mapped, kinds


def block_exceptions(sdc, instances, clock_maps):
    """Tcl lines that apply the partition's inner exceptions to every copy,
    and the exceptions left to the top's constraints (on ports alone)."""
    lines, left = [], []
    for command, depth in sdc_commands(sdc):
        if command.split()[0] not in EXCEPTION_COMMANDS:
            continue
        calls = OBJECT_CALL.findall(command)
        kinds = {kind for kind, _ in calls}
        if kinds and kinds <= {"ports"}:
            left.append(command)
            continue
        # One file serves both modes here: an inner exception inside a branch
        # of the SDC would be applied whatever the branch.
        if depth:
            raise CannotMeasure(f"partition exception inside a Tcl block cannot be carried over: {command}")
        if not kinds & {"cells", "pins", "nets"}:
            raise CannotMeasure(f"partition exception on clocks alone cannot be carried over: {command}")
        lines.append(f"# {command}")
        for instance in instances:
            mapped, _ = map_exception(command, instance, clock_maps[instance])
            lines.append(mapped)
    return lines, left


def clock_maps_for(instances, spec):
    """{instance: {partition clock: flat clock}} from 'core_clk=core_clk,lane_clk=lane_clk{index}'."""
    maps = {}
    for instance in instances:
        match = re.search(r"(\d+)$", instance)
        index = match.group(1) if match else ""
        mapping = {}
        for item in spec.split(","):
            block_clock, flat_clock = item.split("=")
            mapping[block_clock.strip()] = flat_clock.strip().replace("{index}", index)
        maps[instance] = mapping
    return maps


# Sessions

def run_session(args, view, corner, mode, exceptions_tcl, log_dir):
    libs = corner_libs(corner) + [args.sram_lib]
    if view == "top":
        libs.append(os.path.join(args.views_dir, f"{args.block_module}_{corner}.lib"))
    for lib in libs:
        need_file(lib, "Liberty")
    env = dict(os.environ, TMPDIR="/tmp",
               FT_VIEW=view, FT_MODE=mode, FT_LIBS=" ".join(libs),
               FT_SDC=args.block_sdc if view == "block" else args.top_sdc,
               FT_TOP_NETLIST=args.top_netlist, FT_TOP_MODULE=args.top_module,
               FT_TOP_SPEF=args.top_spef.replace("{corner}", corner),
               FT_BLOCK_NETLIST=args.block_netlist, FT_BLOCK_MODULE=args.block_module,
               FT_BLOCK_SPEF=args.block_spef.replace("{corner}", corner), FT_INSTANCES=" ".join(args.instances),
               FT_EXCEPTIONS=exceptions_tcl, FT_THREADS=str(args.threads),
               FT_PATHS=os.path.join(log_dir, f"paths_{corner}_{mode}.txt"))
    command = ["sta", "-no_splash", "-threads", str(args.threads), "-exit", TCL]
    log_path = os.path.join(log_dir, f"{view}_{corner}_{mode}.log")
    start = time.time()
    try:
        result = subprocess.run(command, capture_output=True, text=True, timeout=args.timeout, env=env)
    except FileNotFoundError:
        raise CannotMeasure("sta is not installed")
    except subprocess.TimeoutExpired:
        raise CannotMeasure(f"sta {view} {corner} {mode} did not end within {args.timeout} s")
    seconds = time.time() - start
    output = result.stdout + result.stderr
    with open(log_path, "w") as handle:
        handle.write(" ".join(command) + "\n")
        for key in sorted(k for k in env if k.startswith("FT_")):
            handle.write(f"{key}={env[key]}\n")
        handle.write("\n" + output)
    errors = [line for line in output.splitlines() if line.startswith("FT_ERROR")]
    if result.returncode != 0 or errors or "FT_END" not in output:
        causes = [line for line in output.splitlines() if line.startswith("FT_UNLINKED")][:5]
        tail = "; ".join(causes + (errors or output.strip().splitlines()[-5:]))
        raise CannotMeasure(f"sta {view} {corner} {mode} exited {result.returncode} (log {log_path}): {tail}")
    print(f"  {view:5} {corner} {mode:5} {seconds:6.1f} s  {log_path}", flush=True)
    return parse_session(output, f"{view} {corner} {mode}", log_path), seconds


def number(text, where):
    try:
        return float(text)
    except ValueError:
        raise CannotMeasure(f"{where}: unparsed number {text!r}")


def parse_session(output, label, log_path):
    """Figures of one session; what stops a measurement raises CannotMeasure."""
    session = {"clocks": {}, "sinks": [], "slack": {}, "pairs": [], "unclocked": [], "notes": []}
    problems = []
    for line in output.splitlines():
        if not line.startswith("FT_"):
            continue
        tag, _, rest = line.partition(" ")
        fields = rest.split()
        where = f"{label}: {line}"
        if tag == "FT_CLOCK":
            name, period, propagated, sources = fields[:4]
            session["clocks"][name] = {"period": number(period, where), "propagated": propagated == "1",
                                       "sources": sources.split(",")}
            if propagated != "1":
                problems.append(f"clock {name} is not propagated")
        elif tag == "FT_SINKS":
            clock, group, kind, count = fields[:4]
            low, high, mid_low, mid_high = (number(value, where) for value in fields[4:8])
            session["sinks"].append({"clock": clock, "group": group, "kind": kind, "count": int(count),
                                     "low": low, "high": high, "mid_low": mid_low, "mid_high": mid_high,
                                     "low_pin": fields[8], "high_pin": fields[9]})
        elif tag == "FT_UNCLOCKED":
            session["unclocked"].append(" ".join(fields))
            problems.append(f"register clock pins without a clock: {' '.join(fields)}")
        elif tag == "FT_SLACK":
            clock, check, value, pin = fields[:4]
            if value == "none":
                problems.append(f"clock {clock}: no {check} path")
                continue
            session["slack"][(clock, check)] = (number(value, where), pin)
        elif tag == "FT_PAIR":
            session["pairs"].append((fields[0], fields[1], int(fields[2]), int(fields[3])))
        elif tag == "FT_ANNOTATION":
            counts = dict(zip(fields[0::2], fields[1::2]))
            session["annotation"] = counts
            if counts.get("loaded") != "0" or counts.get("partial") != "0":
                problems.append(f"unannotated loaded drivers {counts.get('loaded')}, "
                                f"partially annotated {counts.get('partial')}")
            session["notes"].append(f"drivers without parasitics and without loads: {counts.get('unloaded')}")
        elif tag == "FT_UNLINKED":
            problems.append(f"unlinked: {' '.join(fields)}")
        elif tag == "FT_GATES_OPENED":
            session["gates"] = (int(fields[0]), int(fields[1]))
        elif tag == "FT_CHECK_SETUP":
            session["notes"].append(f"check_setup: {' '.join(fields)}")
            if "unclocked" in rest or "loop" in rest:
                problems.append(f"check_setup: {rest}")
        elif tag == "FT_DESIGN":
            session["design"] = rest
        elif tag == "FT_SPEF":
            session.setdefault("spef", []).append(fields)
    spef_warnings, other_warnings = [], {}
    for line in output.splitlines():
        match = re.match(r"Warning (\d+):", line)
        if match and 1640 <= int(match.group(1)) <= 1660:
            spef_warnings.append(line)
        elif match:
            other_warnings[match.group(1)] = other_warnings.get(match.group(1), 0) + 1
    if spef_warnings:
        problems.append(f"SPEF not read as written: {len(spef_warnings)} warnings, the first {spef_warnings[0]}")
    for code, count in sorted(other_warnings.items()):
        session["notes"].append(f"warning {code} x{count}")
    if not session["clocks"]:
        problems.append("no clock")
    for clock in session["clocks"]:
        if not any(s["clock"] == clock and s["kind"] in ("reg", "view") for s in session["sinks"]):
            problems.append(f"clock {clock} reaches no register")
    if problems:
        shown = problems[:8] + ([f"and {len(problems) - 8} more"] if len(problems) > 8 else [])
        raise CannotMeasure(f"{label} (log {log_path}): " + "; ".join(shown))
    return session


# Figures

def spread(sinks):
    """Insertion (least early, greatest late) and skew (spread of midpoints) of sinks."""
    if not sinks:
        return None
    return {"count": sum(s["count"] for s in sinks),
            "low": min(s["low"] for s in sinks), "high": max(s["high"] for s in sinks),
            "skew": max(s["mid_high"] for s in sinks) - min(s["mid_low"] for s in sinks),
            "mid_low": min(s["mid_low"] for s in sinks), "mid_high": max(s["mid_high"] for s in sinks)}


def flat_clock_figures(session):
    figures = {}
    for clock in session["clocks"]:
        regs = [s for s in session["sinks"] if s["clock"] == clock and s["kind"] == "reg"]
        figures[clock] = spread(regs)
        figures[clock]["sram"] = spread([s for s in session["sinks"] if s["clock"] == clock and s["kind"] == "sram"])
        figures[clock]["groups"] = {s["group"]: s for s in regs}
    return figures


def hierarchical_clock_figures(top, block, instances, clock_maps):
    """Per top clock: the top's registers on the view, and for each copy its
    clock pin's arrival plus the partition's own insertion, from its port."""
    block_by_port = {}
    for name, clock in block["clocks"].items():
        figures = spread([s for s in block["sinks"] if s["clock"] == name and s["kind"] == "reg"])
        for source in clock["sources"]:
            block_by_port[source] = (name, figures)
    result = {}
    for clock in top["clocks"]:
        parts = [s for s in top["sinks"] if s["clock"] == clock and s["kind"] == "reg"]
        for pin_sink in (s for s in top["sinks"] if s["clock"] == clock and s["kind"] == "view"):
            port = pin_sink["low_pin"].split("/")[-1]
            if pin_sink["count"] != 1 or port not in block_by_port:
                raise CannotMeasure(f"view pin {pin_sink['low_pin']} of clock {clock} has no partition clock")
            block_clock, inner = block_by_port[port]
            instance = pin_sink["group"]
            if clock_maps[instance].get(block_clock) != clock:
                raise CannotMeasure(f"{instance}: partition clock {block_clock} reached by {clock}, "
                                    f"mapped to {clock_maps[instance].get(block_clock)}")
            pin_mid = (pin_sink["mid_low"] + pin_sink["mid_high"]) / 2
            parts.append({"count": inner["count"], "low": pin_sink["low"] + inner["low"],
                          "high": pin_sink["high"] + inner["high"],
                          "mid_low": pin_mid + inner["mid_low"], "mid_high": pin_mid + inner["mid_high"]})
        result[clock] = spread(parts)
    return result


# Hierarchical slack: the worse of the top's on the partition's view and the partition's own
def hierarchical_slack(top, block, clock, check, instances, clock_maps):
    values = []
    if (clock, check) in top["slack"]:
        values.append(top["slack"][(clock, check)][0])
    for instance in instances:
        for block_clock, flat_clock in clock_maps[instance].items():
            if flat_clock == clock and (block_clock, check) in block["slack"]:
                values.append(block["slack"][(block_clock, check)][0])
    return min(values) if values else None


def file_stamp(path):
    """Modification time and the start of the SHA-256 of an input, so that a
    report names the data it read."""
    digest = hashlib.sha256()
    with open(path, "rb") as handle:
        for block in iter(lambda: handle.read(1 << 20), b""):
            digest.update(block)
    stamp = time.strftime("%Y-%m-%d %H:%M", time.localtime(os.path.getmtime(path)))
    return f"{stamp}, sha256 {digest.hexdigest()[:12]}"


def fmt(value, digits=1):
    return "-" if value is None else f"{value:.{digits}f}"


class Report:
    def __init__(self):
        self.lines = []
        self.failed = 0

    def text(self, line=""):
        self.lines.append(line)

    def rule(self, passed, name, value, limit):
        status = "PASS" if passed else "FAIL"
        self.failed += 0 if passed else 1
        self.lines.append(f"{status:5} {name:44} {value:>12}   {limit}")

    def finish(self, out):
        self.lines.append(f"FLAT TIMING FAIL: {self.failed} rules failed" if self.failed else "FLAT TIMING PASS")
        text = "\n".join(self.lines)
        print(text)
        if out:
            with open(out, "w") as handle:
                handle.write(text + "\n")
        return 1 if self.failed else 0


def main():
    parser = argparse.ArgumentParser(description="Time cpr_top flat across its four partitions in OpenSTA,\n"
                                                 "beside the hierarchical figures.",
                                     formatter_class=argparse.RawDescriptionHelpFormatter,
                                     epilog="Rules: flat insertion and skew within the limits on every clock,\n"
                                            "flat setup and hold slack >= 0, at every corner and mode run.\n"
                                            "Exit 0 when all pass, 1 when one fails, 2 when the run cannot\n"
                                            "measure (a missing file, a failed session, an unlinked instance,\n"
                                            "an unannotated loaded net, an unclocked register, a clock with no\n"
                                            "register or no path, or a partition exception that cannot be\n"
                                            "carried over).")
    parser.add_argument("--top-netlist", default="build/top/9_final.v", help="the top's final netlist")
    parser.add_argument("--top-spef", default="build/top/9_final.spef",
                        help="{corner} in a SPEF's path stands for SS, TT or FF")
    parser.add_argument("--block-netlist", default="build/subc/9_final.v", help="the partition's final netlist")
    parser.add_argument("--block-spef", default="build/subc/9_final.spef",
                        help="the partition's SPEF, read once for each copy")
    parser.add_argument("--top-module", default="cpr_top")
    parser.add_argument("--block-module", default="cpr_subc")
    parser.add_argument("--instances", default="u_sc0,u_sc1,u_sc2,u_sc3", help="the partition's copies")
    parser.add_argument("--clock-map", default="core_clk=core_clk,lane_clk=lane_clk{index}",
                        help="partition clock=top clock; {index} is the copy's number")
    parser.add_argument("--top-sdc", default="constraints/cpr_top.sdc", help="the top's constraints")
    parser.add_argument("--block-sdc", default="constraints/cpr_subc.sdc",
                        help="the partition's constraints, whose exceptions on inner objects apply to each copy")
    parser.add_argument("--sram-lib", default="build/top/views/fakeregfile_64x64.lib", help="the SRAM's Liberty")
    parser.add_argument("--views-dir", default="build/subc/views_final", help="the partition's Liberty views")
    parser.add_argument("--corners", default=",".join(CORNERS), help="comma-separated corners")
    parser.add_argument("--modes", default=",".join(MODES), help="comma-separated modes")
    parser.add_argument("--views", default=",".join(VIEWS),
                        help="flat (the partition linked into each copy), top (the top on the partition's "
                             "Liberty view), block (the partition alone); flat alone skips the hierarchical "
                             "figures")
    parser.add_argument("--insertion-limit", type=float, default=INSERTION_LIMIT_PS,
                        help="flat insertion limit on every clock, ps")
    parser.add_argument("--skew-limit", type=float, default=SKEW_LIMIT_PS, help="flat skew limit on every clock, ps")
    parser.add_argument("--limits", help="JSON file with insertion_ps and skew_ps, over the options")
    parser.add_argument("--threads", type=int, default=2, help="threads of each sta session")
    parser.add_argument("--timeout", type=int, default=3600, help="seconds per session")
    parser.add_argument("--out", default="build/flat_timing", help="folder for report.txt, summary.json and the logs")
    args = parser.parse_args()

    out_dir = path_from_root(args.out)
    log_dir = os.path.join(out_dir, "logs")
    os.makedirs(log_dir, exist_ok=True)
    for name in ("top_netlist", "top_spef", "block_netlist", "block_spef", "top_sdc", "block_sdc",
                 "sram_lib", "views_dir"):
        setattr(args, name, path_from_root(getattr(args, name)))
    args.instances = [name for name in args.instances.split(",") if name]
    corners = [c for c in args.corners.split(",") if c]
    modes = [m for m in args.modes.split(",") if m]
    views = [v for v in args.views.split(",") if v]
    if not set(corners) <= set(CORNERS) or not set(modes) <= set(MODES) or "flat" not in views \
            or not set(views) <= set(VIEWS) or not corners or not modes:
        raise CannotMeasure(f"corners {corners}, modes {modes}, views {views}: expected {CORNERS}, "
                            f"{MODES}, {VIEWS} with flat")
    if args.limits:
        limits = json.load(open(need_file(path_from_root(args.limits), "limits")))
        args.insertion_limit = float(limits.get("insertion_ps", args.insertion_limit))
        args.skew_limit = float(limits.get("skew_ps", args.skew_limit))
    inputs = {"top netlist": args.top_netlist, "top SPEF": args.top_spef, "partition netlist": args.block_netlist,
              "partition SPEF": args.block_spef, "top SDC": args.top_sdc, "partition SDC": args.block_sdc,
              "SRAM Liberty": args.sram_lib}
    for what, path in inputs.items():
        for corner in corners:
            need_file(path.replace("{corner}", corner), what)

    clock_maps = clock_maps_for(args.instances, args.clock_map)
    lines, left = block_exceptions(args.block_sdc, args.instances, clock_maps)
    exceptions_tcl = os.path.join(out_dir, "partition_exceptions.tcl")
    with open(exceptions_tcl, "w") as handle:
        handle.write("# Generated by scripts/flat_timing/flat_timing.py from "
                     f"{os.path.relpath(args.block_sdc, ROOT)}:\n# the partition's exceptions on inner "
                     "objects, once for each copy\n" + "\n".join(lines) + "\n")

    print(f"flat timing: {len(corners) * len(modes) * len(views)} sta sessions, {args.threads} threads", flush=True)
    results, seconds = {}, {}
    for corner in corners:
        for mode in modes:
            for view in views:
                results[(view, corner, mode)], seconds[(view, corner, mode)] = \
                    run_session(args, view, corner, mode, exceptions_tcl, log_dir)

    report = Report()
    report.text(f"Flat timing of {args.top_module} with {len(args.instances)} copies of {args.block_module} "
                f"({', '.join(args.instances)}), OpenSTA, clocks propagated, one corner a session")
    for what, path in inputs.items():
        for name in sorted({path.replace("{corner}", corner) for corner in corners}):
            shown = os.path.relpath(name, ROOT) if name.startswith(ROOT) else name
            report.text(f"  {what:18} {shown}  ({file_stamp(name)})")
    if "top" in views:
        for corner in corners:
            view_lib = os.path.join(args.views_dir, f"{args.block_module}_{corner}.lib")
            shown = os.path.relpath(view_lib, ROOT) if view_lib.startswith(ROOT) else view_lib
            report.text(f"  {'partition view':18} {shown}  ({file_stamp(view_lib)})")
    report.text(f"  partition exceptions per copy: {len([l for l in lines if l.startswith('#')])} "
                f"({os.path.relpath(exceptions_tcl, ROOT)}); left to the top's constraints: {len(left)}")
    report.text(f"  session wall time: {sum(seconds.values()):.0f} s in all")
    report.text()

    hierarchical = "top" in views and "block" in views
    worst = {"insertion": None, "skew": None, "setup": None, "hold": None}

    def keep(key, value, where, larger_is_worse):
        if value is None:
            return
        if worst[key] is None or (value > worst[key][0] if larger_is_worse else value < worst[key][0]):
            worst[key] = (value, where)

    report.text("Slack (ps): worst of the checks that each clock captures; hier is the worse of the top on the "
                "partition's view and the partition alone")
    report.text(f"{'corner':6} {'mode':5} {'clock':10} {'setup flat':>11} {'setup hier':>11} "
                f"{'hold flat':>10} {'hold hier':>10}  worst flat endpoints (setup / hold)")
    for corner in corners:
        for mode in modes:
            flat = results[("flat", corner, mode)]
            for clock in flat["clocks"]:
                row = {}
                for check in ("setup", "hold"):
                    value, pin = flat["slack"][(clock, check)]
                    row[check] = (value, pin)
                    keep(check, value, f"{clock} {corner} {mode} at {pin}", False)
                    if hierarchical:
                        row[check + "_hier"] = hierarchical_slack(results[("top", corner, mode)],
                                                                  results[("block", corner, mode)], clock, check,
                                                                  args.instances, clock_maps)
                report.text(f"{corner:6} {mode:5} {clock:10} {fmt(row['setup'][0]):>11} "
                            f"{fmt(row.get('setup_hier')):>11} {fmt(row['hold'][0]):>10} "
                            f"{fmt(row.get('hold_hier')):>10}  {row['setup'][1]} / {row['hold'][1]}")
    report.text()
    report.text("Clock insertion and skew (ps) at register clock pins, from the clock's source port; insertion is "
                "the least early and greatest late arrival, skew the spread of arrivals midway between them")
    report.text(f"{'corner':6} {'mode':5} {'clock':10} {'sinks':>6} {'ins min':>8} {'ins max':>8} {'skew':>7} "
                f"{'hier min':>9} {'hier max':>9} {'hier skew':>9}")
    for corner in corners:
        for mode in modes:
            flat = flat_clock_figures(results[("flat", corner, mode)])
            hier = {}
            if hierarchical:
                hier = hierarchical_clock_figures(results[("top", corner, mode)], results[("block", corner, mode)],
                                                  args.instances, clock_maps)
            for clock, figures in flat.items():
                other = hier.get(clock)
                keep("insertion", figures["high"], f"{clock} {corner} {mode}", True)
                keep("skew", figures["skew"], f"{clock} {corner} {mode}", True)
                report.text(f"{corner:6} {mode:5} {clock:10} {figures['count']:>6} {figures['low']:>8.1f} "
                            f"{figures['high']:>8.1f} {figures['skew']:>7.1f} "
                            f"{fmt(other and other['low']):>9} {fmt(other and other['high']):>9} "
                            f"{fmt(other and other['skew']):>9}")
    report.text()
    report.text("Flat arrivals by where the registers lie (ps): count, least early, greatest late, midpoint range")
    for corner in corners:
        for mode in modes:
            flat = flat_clock_figures(results[("flat", corner, mode)])
            for clock, figures in flat.items():
                for group, sink in sorted(figures["groups"].items()):
                    report.text(f"{corner:6} {mode:5} {clock:10} {group:6} {sink['count']:>6} {sink['low']:>8.1f} "
                                f"{sink['high']:>8.1f}   {sink['mid_low']:.1f} .. {sink['mid_high']:.1f}")
                if figures["sram"]:
                    sram = figures["sram"]
                    report.text(f"{corner:6} {mode:5} {clock:10} {'SRAMs':6} {sram['count']:>6} {sram['low']:>8.1f} "
                                f"{sram['high']:>8.1f}   {sram['mid_low']:.1f} .. {sram['mid_high']:.1f}"
                                "   (macro clock pins, not in the figures above)")
    report.text()
    report.text("Clock pairs with single-cycle paths between them: spread of both clocks' register arrivals (ps)")
    for corner in corners:
        for mode in modes:
            session = results[("flat", corner, mode)]
            flat = flat_clock_figures(session)
            seen = set()
            for launch, capture, count, ordinary in session["pairs"]:
                key = tuple(sorted((launch, capture)))
                if not ordinary or key in seen:
                    continue
                seen.add(key)
                both = [flat[key[0]], flat[key[1]]]
                pair_skew = max(f["mid_high"] for f in both) - min(f["mid_low"] for f in both)
                report.text(f"{corner:6} {mode:5} {key[0]} / {key[1]}: {pair_skew:.1f}")
            bounded = sorted({f"{a}->{b}" for a, b, count, ordinary in session["pairs"] if not ordinary})
            if bounded:
                report.text(f"{corner:6} {mode:5} bounded by set_max_delay alone (skew not counted): "
                            f"{', '.join(bounded)}")
    report.text()
    for key, session in sorted(results.items()):
        gates = session.get("gates", (0, 0))
        notes = "; ".join(session["notes"])
        report.text(f"note: {' '.join(key)}: clock gates {gates[0]}, held pins set to don't-care {gates[1]}; {notes}")
    report.text()
    runs = f"corners {', '.join(corners)}, modes {', '.join(modes)}"
    report.rule(worst["insertion"][0] <= args.insertion_limit, "flat clock insertion, every clock",
                f"{worst['insertion'][0]:.1f} ps", f"<= {args.insertion_limit:.0f} ps ({worst['insertion'][1]})")
    report.rule(worst["skew"][0] <= args.skew_limit, "flat clock skew, every clock",
                f"{worst['skew'][0]:.1f} ps", f"<= {args.skew_limit:.0f} ps ({worst['skew'][1]})")
    report.rule(worst["setup"][0] >= 0, "flat setup slack, every clock",
                f"{worst['setup'][0]:.1f} ps", f">= 0 ({worst['setup'][1]})")
    report.rule(worst["hold"][0] >= 0, "flat hold slack, every clock",
                f"{worst['hold'][0]:.1f} ps", f">= 0 ({worst['hold'][1]})")
    report.text(f"Run: {runs}; views {', '.join(views)}")
    summary = {"insertion_ps": worst["insertion"], "skew_ps": worst["skew"], "setup_ps": worst["setup"],
               "hold_ps": worst["hold"], "limits": {"insertion_ps": args.insertion_limit,
                                                    "skew_ps": args.skew_limit},
               "inputs": inputs, "corners": corners, "modes": modes, "views": views}
    with open(os.path.join(out_dir, "summary.json"), "w") as handle:
        json.dump(summary, handle, indent=1)
    return report.finish(os.path.join(out_dir, "report.txt"))


if __name__ == "__main__":
    try:
        sys.exit(main())
    except CannotMeasure as error:
        print(f"FLAT TIMING ERROR: {error}")
        sys.exit(2)
