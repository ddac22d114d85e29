#!/usr/bin/env python3
"""Four-state reset check"""
import argparse
import json
import os
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from measure_common import (KIT_VERILOG, ROOT, CannotMeasure, Report, main_guard, need_file, path_from_root,
                            run_tool)

LEVELS = {
    "subc": ("designs/cpr_subc.json", "tb/reset/cpr_subc_reset_tb.sv", "cpr_subc_reset_tb"),
    "top": ("design.json", "tb/reset/cpr_top_reset_tb.sv", "cpr_top_reset_tb"),
}
CLOCK_GATE_MODEL = "asap7sc7p5t_SEQ_RVT_TT_220101.v"


def run_level(level, rtl_root, out, report):
    design, bench, top = LEVELS[level]
    with open(need_file(os.path.join(ROOT, design), "design file")) as handle:
        files = json.load(handle)["files"]
    sources = [need_file(os.path.join(rtl_root, path), "RTL") for path in files]
    image = os.path.join(out, f"{level}.vvp")
    kit = need_file(os.path.join(KIT_VERILOG, CLOCK_GATE_MODEL), "kit model")
    run_tool(["iverilog", "-g2012", "-s", top, "-o", image] + sources +
             [need_file(os.path.join(ROOT, bench), "bench"), "-l", kit],
             os.path.join(out, f"{level}_build.log"), timeout=600)
    output = run_tool(["vvp", "-n", image], os.path.join(out, f"{level}_run.log"), timeout=600)
    lines = [line for line in output.splitlines() if line.strip() and "$finish called" not in line]
    report.text()
    report.text(f"{level}: {top}")
    for line in lines[:-1]:
        report.text("  " + line)
    if not lines or not lines[-1].startswith("BENCH "):
        raise CannotMeasure(f"{top} ended without a verdict (log {out}/{level}_run.log)")
    report.rule(lines[-1] == "BENCH PASS", f"control outputs known after reset, {level}", lines[-1], "BENCH PASS")


def main():
    parser = argparse.ArgumentParser(description="Run each level's reset bench on its RTL in Icarus Verilog, with "
                                                 "the kit's\nVerilog model of the clock gate.",
                                     formatter_class=argparse.RawDescriptionHelpFormatter,
                                     epilog="A bench fails when a control output is X or Z after rst_n is released.\n"
                                            "Exit 0 when every bench passes, 1 when one fails, 2 when the\n"
                                            "measurement cannot be made.")
    parser.add_argument("--level", choices=("subc", "top", "both"), default="both", help="levels to check")
    parser.add_argument("--rtl-root", default=".", help="folder that holds rtl/ (a copy of rtl/ for the bad case)")
    parser.add_argument("--out", default="build/checks/reset_x", help="work folder, with report.txt")
    args = parser.parse_args()
    rtl_root = path_from_root(args.rtl_root)
    out = path_from_root(args.out)
    os.makedirs(out, exist_ok=True)
    report = Report(f"Four-state reset check, Icarus Verilog: RTL under {rtl_root}")
    for level in (("subc", "top") if args.level == "both" else (args.level,)):
        run_level(level, rtl_root, out, report)
    return report.finish("RESET X", os.path.join(out, "report.txt"))


if __name__ == "__main__":
    main_guard("RESET X", main)
