#!/usr/bin/env python3
"""Generator of the flat IR bad case"""
import hashlib
import json
import os

HERE = os.path.dirname(os.path.abspath(__file__))
SUPPLY = 0.7
HEADER = "Instance,Terminal,Layer,X location,Y location,Voltage"

# The partition drops 0.8% on VDD and the top 2.4% at u_sc2's pins (2.5% at its worst),
# so the flat VDD drop is 3.2%
SUBC_ITEMS = [("VDD", 0.8, "u_loop.sum_q[3]_reg", 51.2, 37.8), ("VSS", 0.75, "u_loop.sum_q[5]_reg", 50.9, 36.7)]
TOP_ITEMS = [("VDD", 2.5, "u_bc.phase_q[0]_reg", 140.3, 120.1), ("VSS", 1.5, "u_bc.phase_q[1]_reg", 140.5, 121.2)]
# Top nodes: instance, layer, x, y, voltage
TOP_VDD = [("u_sc0", "M6", 20.16, 180.36, 0.6923), ("u_sc0", "M6", 60.48, 180.36, 0.6901),
           ("u_sc1", "M6", 20.16, 60.48, 0.6895), ("u_sc2", "M6", 150.12, 40.32, 0.6832),
           ("u_sc2", "M6", 180.48, 40.32, 0.6850), ("u_sc3", "M6", 230.20, 40.32, 0.6888),
           ("u_bc.phase_q[0]_reg", "M1", 140.30, 120.10, 0.6825), ("u_regs.gain_q[0]_reg", "M1", 200.00, 200.00, 0.6950)]
TOP_VSS = [("u_sc0", "M6", 20.16, 181.44, 0.0041), ("u_sc1", "M6", 20.16, 61.56, 0.0052),
           ("u_sc2", "M6", 150.12, 41.40, 0.0061), ("u_sc3", "M6", 230.20, 41.40, 0.0049),
           ("u_bc.phase_q[1]_reg", "M1", 140.50, 121.20, 0.0105)]


def item(rail, pct, where, x, y):
    mv = pct / 100 * SUPPLY * 1e3
    return {"name": f"drop/{rail}", "status": "pass",
            "text": f"{pct:.5g} % (at most 3), {mv:.3g} mV at {where} ({x:g}, {y:g})"}


def run(name, items, inputs):
    return {"generated_by": "tests/cases/ir_flat/gen_case.py", "version": "1.6d", "name": name, "top": name, "verdict": "PARTIAL", "release": False, "not_run": [],
            "figures": {}, "checks": {"ir": {"status": "pass", "seconds": 1.0, "items": [item(*i) for i in items],
                                             "figures": {}, "notes": ["static, with ideal supplies"]}},
            "inputs": inputs}


# Voltage file in the form of OpenROAD's analyze_power_grid
def write_voltages(path, rail, nodes):
    with open(path, "w") as handle:
        handle.write(HEADER + "\n")
        for instance, layer, x, y, volts in nodes:
            handle.write(f"{instance},{rail},{layer},{x:.4f},{y:.4f},{volts:.6f}\n")


def main():
    # The top's run lists this folder's SRAM Liberty by its SHA-256, as a run lists the files it read
    with open(os.path.join(HERE, "fakeregfile_64x64.lib"), "rb") as handle:
        sram = hashlib.sha256(handle.read()).hexdigest()
    os.makedirs(os.path.join(HERE, "subc"), exist_ok=True)
    os.makedirs(os.path.join(HERE, "top", "ir"), exist_ok=True)
    subc = run("cpr_subc", SUBC_ITEMS, {"tests/cases/ir_flat/subc/final.odb": "0" * 64})
    top = run("cpr_top", TOP_ITEMS, {"tests/cases/ir_flat/top/final.odb": "0" * 64,
                                     "tests/cases/ir_flat/fakeregfile_64x64.lib": sram})
    for path, data in ((("subc", "report.json"), subc), (("top", "report.json"), top)):
        with open(os.path.join(HERE, *path), "w") as handle:
            json.dump(data, handle, indent=1)
            handle.write("\n")
    write_voltages(os.path.join(HERE, "top", "ir", "VDD.voltage.csv"), "VDD", TOP_VDD)
    write_voltages(os.path.join(HERE, "top", "ir", "VSS.voltage.csv"), "VSS", TOP_VSS)


if __name__ == "__main__":
    main()
