# Sign-off summary of make signoff

import argparse
import json
import re
import sys
from pathlib import Path


def read_steps(path):
    steps = {}
    if not path.exists():
        return steps
    for line in path.read_text().splitlines():
        name, status, seconds = line.split()
        steps[name] = (int(status), int(seconds))
    return steps


def signoff_rows(level, path):
    rows = []
    if not path.exists():
        return [(f"{level} signoff run", "MISS", "no report.json", str(path))]
    report = json.loads(path.read_text())
    figures = report.get("figures", {})
    verdict = report.get("verdict", "none")
    failed = [name for name, check in report["checks"].items() if check["status"] not in ("pass", "n/a")]
    rows.append((f"{level} signoff run", "PASS" if verdict == "PASS" else "MISS",
                 f"SIGNOFF {verdict}, {len(report['checks'])} checks" + (f", failed: {' '.join(failed)}" if failed else ""),
                 str(path)))

    # Figures of the run
    def figure(name, scale=1.0, unit="", digits=1):
        value = figures.get(name)
        return "missing" if value is None else f"{value * scale:.{digits}f}{unit}"

    for mode in ("func", "shift"):
        rows.append((f"{level} setup SS {mode}", "INFO", figure(f"setup_slack_{mode}_SS_ns", 1000, " ps"), ""))
        rows.append((f"{level} hold FF {mode}", "INFO", figure(f"hold_slack_{mode}_FF_ns", 1000, " ps"), ""))
    rows.append((f"{level} power TT", "INFO", figure("power_mw", 1, " mW", 2), ""))
    rows.append((f"{level} IR drop", "INFO", figure("ir_drop_pct", 1, "%", 2), ""))
    rows.append((f"{level} die area", "INFO", figure("die_area_um2", 1, " um2", 1), ""))
    rows.append((f"{level} DRC, router markers", "INFO",
                 f"{figures.get('drc_violations', 'missing')}, {figures.get('router_violations', 'missing')}", ""))
    return rows, figures


def slave_rows(path):
    # The power-only run of the slave configuration
    if not path.exists():
        return [("cpr_subc_slave power run", "MISS", "no report.json", str(path))]
    report = json.loads(path.read_text())
    check = report["checks"].get("power", {})
    value = report.get("figures", {}).get("power_mw")
    passed = check.get("status") == "pass" and value is not None
    figure = "missing" if value is None else f"{value:.2f} mW"
    return [("cpr_subc_slave power TT", "PASS" if passed else "MISS", figure, str(path))]


def flat_rows(folder):
    summary = folder / "summary.json"
    report = folder / "report.txt"
    if not summary.exists() or not report.exists():
        return [("flat timing", "MISS", "no summary.json or report.txt", str(folder))], None
    last = report.read_text().strip().splitlines()[-1]
    data = json.loads(summary.read_text())
    rows = [("flat timing", "PASS" if last == "FLAT TIMING PASS" else "MISS", last, str(report))]
    for key in ("insertion_ps", "skew_ps", "setup_ps", "hold_ps"):
        value, where = data[key]
        rows.append((f"flat {key[:-3]}", "INFO", f"{value:.1f} ps", where))
    return rows, data


def check_rows(folder, names):
    rows = []
    for name in names:
        report = folder / name / "report.txt"
        if not report.exists():
            rows.append((f"check {name}", "MISS", "no report", str(report)))
            continue
        lines = report.read_text().strip().splitlines()
        last = lines[-1] if lines else ""
        judged = [line for line in lines if line.startswith(("PASS ", "FAIL "))]
        verdict = re.match(r"^[A-Z ]+ (PASS|FAIL)\b", last)
        passed = bool(verdict) and verdict.group(1) == "PASS" and not any(line.startswith("FAIL ") for line in judged)
        rows.append((f"check {name}", "PASS" if passed else "MISS", last, f"{len(judged)} items"))
    return rows


def eco_rows(top_build, top_figures):
    rows = []
    # Round logs alone: the route attempts read no SPEF
    logs = sorted((top_build / "logs").glob("8_3_eco_round[0-9].log"))
    report = top_build / "reports" / "8_3_eco.txt"
    if not logs or not report.exists():
        return [("top ECO log", "MISS", "no 8_3_eco round log or report", str(top_build / "logs"))]
    dropped = sum(log.read_text().count("STA-1652") for log in logs)
    rows.append(("top ECO SPEF read", "PASS" if dropped == 0 else "MISS",
                 f"{dropped} STA-1652 warnings in {len(logs)} rounds", str(top_build / "logs")))

    # ECO's last table against sign-off's worst figures
    text = report.read_text()
    after = re.split(r"^Before round \d+$", text, flags=re.M)[-1]
    setup = [float(m) for m in re.findall(r"^setup\s+SS\s+\S+\s+(-?[0-9.]+)", after, re.M)]
    hold = [float(m) for m in re.findall(r"^hold\s+FF\s+\S+\s+(-?[0-9.]+)", after, re.M)]
    if not setup or not hold or not top_figures:
        rows.append(("top ECO against sign-off", "MISS", "figures missing", str(report)))
        return rows
    signoff_setup = top_figures.get("setup_slack_func_SS_ns", float("nan")) * 1000
    signoff_hold = top_figures.get("hold_slack_func_FF_ns", float("nan")) * 1000
    rows.append(("top ECO against sign-off", "INFO",
                 f"setup {min(setup):.1f} / {signoff_setup:.1f} ps, hold {min(hold):.1f} / {signoff_hold:.1f} ps",
                 "ECO stage / sign-off, func"))
    return rows


def aim_rows(subc_figures, top_figures, flat, top_label="cpr_top"):
    rows = []
    for level, figures in (("cpr_subc", subc_figures), (top_label, top_figures)):
        if not figures:
            continue
        for mode in ("func", "shift"):
            setup = figures.get(f"setup_slack_{mode}_SS_ns")
            hold = figures.get(f"hold_slack_{mode}_FF_ns")
            if setup is not None:
                rows.append((f"aim {level} setup SS {mode} >= 10 ps", "met" if setup >= 0.010 else "short",
                             f"{setup * 1000:.1f} ps", ""))
            if hold is not None:
                rows.append((f"aim {level} hold FF {mode} >= 5 ps", "met" if hold >= 0.005 else "short",
                             f"{hold * 1000:.1f} ps", ""))
    if flat:
        hold, where = flat["hold_ps"]
        rows.append(("aim flat hold >= 5 ps", "met" if hold >= 5 else "short", f"{hold:.1f} ps", where))
    return rows


def main():
    parser = argparse.ArgumentParser(description="One table of every verdict and figure of make signoff")
    parser.add_argument("--build", required=True)
    parser.add_argument("--steps", required=True)
    parser.add_argument("--out", required=True)
    parser.add_argument("--checks", default="slvt_share,utilization,gray_crossing,channels,scan_flush,"
                        "scan_flush_top,reset_x,ir_flat")
    parser.add_argument("--top-label", default="cpr_top", help="the top's name in the table")
    parser.add_argument("--top-report", help="the top's sign-off report (default BUILD/top/so_full/report.json)")
    parser.add_argument("--flat", help="the flat timing folder (default BUILD/flat_timing/run)")
    parser.add_argument("--checks-dir", help="the own checks' folder (default BUILD/checks)")
    parser.add_argument("--no-top-eco", action="store_true",
                        help="leave out the rows of the top flow's ECO stage (8.3), which the run did not make")
    parser.add_argument("--title", default="MAKE SIGNOFF", help="the verdict's name")
    args = parser.parse_args()
    build = Path(args.build)
    top_report = Path(args.top_report) if args.top_report else build / "top" / "so_full" / "report.json"
    flat_folder = Path(args.flat) if args.flat else build / "flat_timing" / "run"
    checks_folder = Path(args.checks_dir) if args.checks_dir else build / "checks"

    # Steps
    rows = []
    for name, (status, seconds) in read_steps(Path(args.steps)).items():
        rows.append((f"step {name}", "PASS" if status == 0 else "MISS", f"exit {status}", f"{seconds} s"))
    if not rows:
        rows.append(("steps", "MISS", "no step was recorded", args.steps))

    # Sign-off runs, flat timing, own scripts
    subc = signoff_rows("cpr_subc", build / "subc" / "so_full" / "report.json")
    slave = slave_rows(build / "subc" / "so_slave" / "report.json")
    top = signoff_rows(args.top_label, top_report)
    subc_rows, subc_figures = subc if isinstance(subc, tuple) else (subc, {})
    top_rows, top_figures = top if isinstance(top, tuple) else (top, {})
    flat, flat_data = flat_rows(flat_folder)
    rows += subc_rows + slave + top_rows + flat
    rows += check_rows(checks_folder, args.checks.split(","))

    # The top flow's ECO stage, when the run made it
    if args.no_top_eco:
        rows.append(("top ECO log", "INFO", "not read: the run has no ECO stage of the top flow", ""))
    else:
        rows += eco_rows(build / "top", top_figures)
    rows += aim_rows(subc_figures, top_figures, flat_data, args.top_label)

    # Table
    misses = [row for row in rows if row[1] == "MISS"]
    width = max(len(row[0]) for row in rows)
    lines = [f"{'item':<{width}}  {'verdict':<7}  figure"]
    for item, verdict, figure, where in rows:
        lines.append(f"{item:<{width}}  {verdict:<7}  {figure}" + (f"  ({where})" if where else ""))
    lines.append("")
    lines.append(f"{args.title} PASS" if not misses else f"{args.title} FAIL: {len(misses)} misses")
    text = "\n".join(lines) + "\n"
    Path(args.out).parent.mkdir(parents=True, exist_ok=True)
    Path(args.out).write_text(text)
    print(text, end="")
    return 1 if misses else 0


if __name__ == "__main__":
    sys.exit(main())
