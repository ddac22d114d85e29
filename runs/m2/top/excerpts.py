"""Report excerpts of the top's back end"""
import argparse
import json
import os
import re

HERE = os.path.dirname(os.path.abspath(__file__))
REPORTS = "build/top/reports"


def lines_of(name):
    return open(os.path.join(REPORTS, name)).read().rstrip("\n").split("\n")


def section(lines, start, stop=None):
    """Lines from the first that starts with start up to (not including) the
    first blank line, or the first that starts with stop"""
    begin = next(i for i, line in enumerate(lines) if line.startswith(start))
    out = []
    for line in lines[begin:]:
        if out and ((stop is None and not line.strip()) or (stop and line.startswith(stop))):
            break
        out.append(line)
    return out


def no_lanes(lines):
    return [line for line in lines if not line.startswith("lane_clk")]


def write(name, head, body):
    text = "\n".join(head + [""] + body).rstrip("\n") + "\n"
    with open(os.path.join(HERE, name), "w") as handle:
        handle.write(text)
    print(f"excerpts: {name}, {text.count(chr(10))} lines")


def clock_tree():
    cts = lines_of("7_cts.txt")
    final = lines_of("9_final.txt")
    body = cts[1:3] + [""]
    for title in ("As built", "Leaves levelled", "After repair"):
        body += no_lanes(section(cts, title)) + [""]
    body += section(cts, "Delay chains") + [""] + section(cts, "SRAM clocks") + [""]
    body += ["Routed, extracted parasitics (9_final.txt):"] + no_lanes(section(final, "Clock arrivals"))
    write("cpr_top_clock_tree.txt", [
        "Clock tree of cpr_top: late arrivals at SS (ps), mode func. 'flat' adds the",
        "partition view's pin-to-flop latency to the partition pins' arrivals.",
        f"Source: {REPORTS}/7_cts.txt (placement parasitics) and 9_final.txt."], body)


def congestion():
    body = section(lines_of("8_1_global_route.txt"), "Congestion before repair", "Clock arrivals")
    write("cpr_top_congestion.txt", [
        "Global route of cpr_top, before and as the base of timing repair.",
        f"Source: {REPORTS}/8_1_global_route.txt"], body)


def timing():
    final = lines_of("9_final.txt")
    eco = lines_of("8_3_eco.txt")
    body = ["Timing ECO (8_3_eco.txt), func, before:"] + section(eco, "Before")[1:]
    body += ["", "Final, mode func (9_final.txt):"] + section(final, "check ")
    body += ["", "Final, mode shift (9_final.txt):"] + section(final, "Mode shift")[1:]
    write("cpr_top_timing.txt", [
        "Timing of the routed cpr_top on extracted parasitics, worst slack by capturing",
        "clock (lane: lane_clk0 to lane_clk3), flow SDC as sign-off holds it.",
        f"Source: {REPORTS}/8_3_eco.txt and 9_final.txt"], body)


def worst_paths():
    text = open(os.path.join(REPORTS, "9_final_paths.txt")).read()
    body = []
    for block in text.split("==== ")[1:]:
        title = block.split("\n", 1)[0]
        for path in block.split("Startpoint: ")[1:]:
            start = path.split("\n", 1)[0].strip()
            end = re.search(r"Endpoint: (\S+)", path).group(1)
            slack = re.search(r"(-?[0-9.]+)\s+slack \((\w+)\)", path)
            body.append(f"{title:18s} {slack.group(1):>7s} ps  {start} -> {end}")
    write("cpr_top_worst_paths.txt", [
        "Worst path of each path group by capturing clock: setup at SS, hold at FF,",
        "mode func, extracted parasitics (full paths in the source).",
        f"Source: {REPORTS}/9_final_paths.txt"], body)


def utilization():
    final = lines_of("9_final.txt")
    body = section(final, "Cells,", "GDS:")
    route = lines_of("8_2_route.txt")
    body += [""] + route[2:] + section(lines_of("8_3_eco.txt"), "router markers")
    write("cpr_top_utilization.txt", [
        "Cells and utilization of the routed cpr_top; router markers.",
        f"Source: {REPORTS}/9_final.txt, 8_2_route.txt, 8_3_eco.txt"], body)


def signoff(path):
    run = json.load(open(path))
    body = [f"{'check':14s} {'status':8s} {'seconds':>8s}  first failing item"]
    for name, check in run["checks"].items():
        failing = [item for item in check.get("items", []) if item.get("status") not in ("pass", "n/a")]
        first = ""
        if failing:
            first = f"{failing[0]['name']}: {failing[0].get('text', '')}"[:90]
        body.append(f"{name:14s} {check['status']:8s} {check.get('seconds', 0):8.1f}  {first}")
    body += ["", f"verdict: {run.get('verdict')}"]
    write("cpr_top_signoff.txt", [
        "Sign-off of cpr_top: status of each check.",
        f"Source: {path} (signoff run signoff/cpr_top.toml -j 4)"], body)


def main():
    parser = argparse.ArgumentParser(description="Cut excerpts of the top's stage 7 to 9 reports into text files "
                                                 "beside this script.",
                                     epilog="Run from the project's root: the reports are read from "
                                            "build/top/reports, and each excerpt is headed by its source.")
    parser.add_argument("--signoff", help="report.json of a sign-off run, whose verdict table is cut too")
    args = parser.parse_args()
    clock_tree()
    congestion()
    timing()
    worst_paths()
    utilization()
    if args.signoff:
        signoff(args.signoff)


if __name__ == "__main__":
    main()
