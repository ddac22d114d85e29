#!/usr/bin/env python3
"""Gray write pointer crossing of cpr_subc"""
import argparse
import os
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from measure_common import (CannotMeasure, FLOW_HOME, Report, corner_libs, main_guard, need_file, path_from_root,
                            read_design_tcl, run_openroad, tagged)

# Data-path delay from the launching clock pin, as set_max_delay -ignore_clock_latency counts it
DELAY_LIMIT_PS = 800.0
SPREAD_LIMIT_PS = 250.0
DEFAULT_DESIGN = "build/subc/5_2_place.odb"
DEFAULT_SDC = "constraints/cpr_subc.sdc"
# Each of the four copies of the partition is the same block, so one measurement covers every lane crossing
LAUNCH = "u_eb.write_gray_q*"
CAPTURE = "u_eb.u_write_sync.meta_q"

TIMING_TCL = """
suppress_message STA 1212
foreach lib {%(libs)s} {
  read_liberty $lib
}
set ::env(SIGNOFF_MODE) func
read_sdc {%(sdc)s}
%(parasitics)s
%(clocks)s
report_units

# Pair each pointer bit with its first stage by the bit index
set capture_prefix {%(capture)s}
set launches [get_cells -quiet {%(launch)s}]
puts "LAUNCHES [llength $launches]"
foreach launch $launches {
  set name [get_full_name $launch]
  if {![regexp {\\[(\\d+)\\][^\\[]*$} $name -> bit]} {
    puts "UNPAIRED $name"
    continue
  }
  set capture [get_cells -quiet "$capture_prefix\\[$bit\\]*"]
  if {[llength $capture] != 1} {
    puts "UNPAIRED $name [llength $capture]"
    continue
  }
  set pin [get_pins -quiet "[get_full_name $capture]/D"]
  set paths [find_timing_paths -from $launch -to $pin -path_delay max]
  if {![llength $paths]} {
    puts "NOPATH $bit $name"
    continue
  }
  set path [lindex $paths 0]
  set points [get_property $path points]
  set arrival [get_property [lindex $points end] arrival]
  set data [sta::time_sta_ui [$path data_arrival_time]]
  set is_path_delay [$path is_path_delay]
  # The capture flop's clock arrival (rising edge: the stages are rising-edge
  # flops); the query may free the path objects, so it comes after them.
  # Ideal clocks arrive at 0, and the pin's property means nothing then.
  if {%(propagated)d} {
    set capture_clock [get_property [get_pins "[get_full_name $capture]/CLK"] arrival_max_rise]
  } else {
    set capture_clock 0.0
  }
  puts "BIT $bit $is_path_delay $data $arrival $capture_clock $name [get_full_name $capture]"
}
"""


def parasitics_tcl(design, spef):
    if spef:
        return f"read_spef {{{spef}}}"
    if design.endswith(".v"):
        return "# netlist: no parasitics"
    setrc = need_file(os.path.join(FLOW_HOME, "platforms", "asap7", "setRC.tcl"), "kit RC")
    return f"source {{{setrc}}}\nset_wire_rc -clock -layer M5\nestimate_parasitics -placement"


def main():
    parser = argparse.ArgumentParser(description="Time each bit of the Gray write pointer to its first synchronizer "
                                                 "stage\nin OpenROAD at SS, mode func, with the SDC's derates.",
                                     formatter_class=argparse.RawDescriptionHelpFormatter,
                                     epilog=f"Rules: data-path delay at most {DELAY_LIMIT_PS:.0f} ps for every bit; "
                                            "spread\n(launch clock arrival plus data-path delay, max minus min over "
                                            f"the bits)\nat most {SPREAD_LIMIT_PS:.0f} ps, also less each capture "
                                            "flop's clock arrival.\n"
                                            "Exit 0 when every rule passes, 1 when one fails, 2 when the\n"
                                            "measurement cannot be made.")
    parser.add_argument("design", nargs="?", default=DEFAULT_DESIGN, help=".odb, .def or .v (default %(default)s)")
    parser.add_argument("--sdc", default=DEFAULT_SDC, help="constraints (mode func is set)")
    parser.add_argument("--spef", help="parasitics of the routed design; clocks are then propagated")
    parser.add_argument("--clocks", choices=("ideal", "propagated"),
                        help="default: propagated with --spef, else ideal")
    parser.add_argument("--top", default="cpr_subc", help="top module of a netlist")
    parser.add_argument("--out", help="report file")
    parser.add_argument("--log-dir", default="build/checks/logs", help="tool logs")
    args = parser.parse_args()

    design = need_file(path_from_root(args.design), "design")
    sdc = need_file(path_from_root(args.sdc), "SDC")
    spef = need_file(path_from_root(args.spef), "SPEF") if args.spef else None
    clocks = args.clocks or ("propagated" if spef else "ideal")
    tcl = read_design_tcl(design, args.top) + TIMING_TCL % {
        "libs": " ".join(corner_libs("SS")),
        "sdc": sdc,
        "parasitics": parasitics_tcl(design, spef),
        "clocks": "set_propagated_clock [all_clocks]" if clocks == "propagated" else "# ideal clocks",
        "propagated": 1 if clocks == "propagated" else 0,
        "launch": LAUNCH,
        "capture": CAPTURE,
    }
    output = run_openroad(tcl, os.path.join(path_from_root(args.log_dir), "gray_crossing.log"))

    units = [line for line in output.splitlines() if line.strip().startswith("time ")]
    if not units or units[0].split()[1] != "1ps":
        raise CannotMeasure(f"time unit is not 1ps: {units[:1]}")
    problems = [" ".join(row) for tag in ("UNPAIRED", "NOPATH") for row in tagged(output, tag)]
    if problems:
        raise CannotMeasure("bits without a capture flop or a path: " + "; ".join(problems))
    launches = tagged(output, "LAUNCHES")
    bits = {}
    for row in tagged(output, "BIT"):
        try:
            bit, is_path_delay, delay, arrival = int(row[0]), row[1], float(row[2]), float(row[3])
            capture_clock = float(row[4])
            launch, capture = row[5], row[6]
        except (IndexError, ValueError):
            raise CannotMeasure(f"unparsed line BIT {' '.join(row)}")
        if is_path_delay != "1":
            raise CannotMeasure(f"bit {bit}: no set_max_delay on the path, so the delay from the clock pin "
                                "is not defined")
        clock = round(arrival - delay, 3) + 0.0
        bits[bit] = (delay, clock, arrival, capture_clock, launch, capture)
    if not launches or int(launches[0][0]) != len(bits) or len(bits) < 2:
        raise CannotMeasure(f"{launches[0][0] if launches else 'no'} pointer flops, {len(bits)} paths measured")

    if spef:
        parasitics = "SPEF"
    elif design.endswith(".v"):
        parasitics = "no parasitics"
    else:
        parasitics = "placement estimate"
    mode = f"{parasitics}, {clocks} clocks"
    report = Report(f"Gray pointer crossing, {args.top}: {design}\nSS, mode func, {mode}")
    report.text(f"{'bit':>4} {'launch clock ps':>16} {'data path ps':>13} {'arrival ps':>11} "
                f"{'capture clock ps':>17} {'at capture ps':>14}  path")
    for bit in sorted(bits):
        delay, clock, arrival, capture_clock, launch, capture = bits[bit]
        report.text(f"{bit:>4} {clock:>16.1f} {delay:>13.1f} {arrival:>11.1f} {capture_clock:>17.1f} "
                    f"{arrival - capture_clock:>14.1f}  {launch} -> {capture}/D")
    report.text()
    worst = max(bits, key=lambda b: bits[b][0])
    arrivals = [bits[b][2] for b in bits]
    spread = max(arrivals) - min(arrivals)
    at_capture = [bits[b][2] - bits[b][3] for b in bits]
    capture_spread = max(at_capture) - min(at_capture)
    report.rule(bits[worst][0] <= DELAY_LIMIT_PS, "longest data-path delay", f"{bits[worst][0]:.1f} ps",
                f"<= {DELAY_LIMIT_PS:.0f} ps (bit {worst})")
    report.rule(spread <= SPREAD_LIMIT_PS, "bit-to-bit arrival spread", f"{spread:.1f} ps",
                f"<= {SPREAD_LIMIT_PS:.0f} ps")
    report.rule(capture_spread <= SPREAD_LIMIT_PS, "bit-to-bit spread against each capture clock",
                f"{capture_spread:.1f} ps", f"<= {SPREAD_LIMIT_PS:.0f} ps")
    return report.finish("GRAY CROSSING", args.out)


if __name__ == "__main__":
    main_guard("GRAY CROSSING", main)
