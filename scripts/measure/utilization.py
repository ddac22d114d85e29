#!/usr/bin/env python3
"""Utilization of the partition cpr_subc"""
import argparse
import os
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from measure_common import (CannotMeasure, Report, main_guard, need_file, path_from_root, read_design_tcl,
                            run_openroad, tagged)

# The specification's figure, held within the band of the top's floorplan check
TARGET_PCT = 58.0
TOLERANCE_POINTS = 3.0
DEFAULT = "build/subc/5_2_place.odb"

AREA_TCL = """
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
puts "BLOCK [$block getName]"
puts "CORE [expr {[$core dx] / double($dbu)}] [expr {[$core dy] / double($dbu)}]"
set area(cells) 0.0
set area(taps) 0.0
set area(spacers) 0.0
set area(macros) 0.0
set count(cells) 0
set count(taps) 0
set count(spacers) 0
set count(macros) 0
set unplaced 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set type [$master getType]
  switch -glob -- $type {
    CORE_SPACER { set class spacers }
    CORE_WELLTAP { set class taps }
    CORE* { set class cells }
    default { set class macros }
  }
  set area($class) [expr {$area($class) + [$master getWidth] * double([$master getHeight]) / $dbu / $dbu}]
  incr count($class)
  if {![$inst isPlaced]} {
    incr unplaced
  }
}
foreach class {cells taps spacers macros} {
  puts "AREA $class $count($class) $area($class)"
}
puts "UNPLACED $unplaced"
"""


def main():
    parser = argparse.ArgumentParser(description="Check the area of the partition's placed standard cells, taps "
                                                 "included,\nover its core area.",
                                     formatter_class=argparse.RawDescriptionHelpFormatter,
                                     epilog=f"Rule: {TARGET_PCT - TOLERANCE_POINTS:.0f}% to "
                                            f"{TARGET_PCT + TOLERANCE_POINTS:.0f}%, fill and decap aside.\n"
                                            "Exit 0 when every rule passes, 1 when one fails, 2 when the\n"
                                            "measurement cannot be made.")
    parser.add_argument("database", nargs="?", default=DEFAULT,
                        help="the partition's database, .odb or .def (default %(default)s)")
    parser.add_argument("--out", help="report file")
    parser.add_argument("--log-dir", default="build/checks/logs", help="tool logs")
    args = parser.parse_args()

    path = need_file(path_from_root(args.database), "database")
    output = run_openroad(read_design_tcl(path) + AREA_TCL, os.path.join(path_from_root(args.log_dir), "utilization.log"))
    try:
        block = tagged(output, "BLOCK")[0][0]
        width, height = (float(value) for value in tagged(output, "CORE")[0])
        areas = {row[0]: (int(row[1]), float(row[2])) for row in tagged(output, "AREA")}
        unplaced = int(tagged(output, "UNPLACED")[0][0])
    except (IndexError, ValueError) as error:
        raise CannotMeasure(f"unparsed OpenROAD output ({error})")
    if set(areas) != {"cells", "taps", "spacers", "macros"} or width <= 0 or height <= 0:
        raise CannotMeasure("no core or no cell areas read")
    if areas["cells"][0] == 0:
        raise CannotMeasure("no standard cell in the database")
    if areas["macros"][0]:
        raise CannotMeasure(f"{areas['macros'][0]} macros in the partition, which has none")

    core = width * height
    # Fill and decap stand aside, so that a routed and filled database reads the same as before fill
    used = areas["cells"][1] + areas["taps"][1]
    percent = 100.0 * used / core
    low = TARGET_PCT - TOLERANCE_POINTS
    high = TARGET_PCT + TOLERANCE_POINTS

    report = Report(f"Utilization of {block}: {path}")
    report.info("core", f"{width:.3f} x {height:.3f} um", f"{core:.2f} um2")
    report.info("standard cells", f"{areas['cells'][1]:.2f} um2", f"{areas['cells'][0]} cells")
    report.info("taps", f"{areas['taps'][1]:.2f} um2", f"{areas['taps'][0]} cells")
    report.info("fill and decap, aside", f"{areas['spacers'][1]:.2f} um2", f"{areas['spacers'][0]} cells")
    report.rule(unplaced == 0, "every cell placed", f"{unplaced} unplaced", "0")
    report.rule(low <= percent <= high, "utilization, cells and taps over the core", f"{percent:.1f}%",
                f"{TARGET_PCT:.0f}% within {TOLERANCE_POINTS:.0f} points ({low:.0f}% to {high:.0f}%)")
    return report.finish("UTILIZATION", args.out)


if __name__ == "__main__":
    main_guard("UTILIZATION", main)
