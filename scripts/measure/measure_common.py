"""Shared parts of the measurement scripts"""
import glob
import os
import subprocess
import sys
import tempfile

ROOT = os.path.abspath(os.path.join(os.path.dirname(__file__), "..", ".."))
BUILD = os.path.join(ROOT, "build")
FLOW_HOME = os.environ.get("FLOW_HOME", "/opt/orfs/flow")
KIT_LIB = os.path.join(FLOW_HOME, "platforms", "asap7", "lib", "NLDM")
KIT_VERILOG = os.path.join(FLOW_HOME, "platforms", "asap7", "verilog", "stdcell")
KIT_LEF = os.path.join(FLOW_HOME, "platforms", "asap7", "lef")

# Runs are pinned to two threads so that they repeat exactly.
THREADS = 2

# The standard cell groups and flavours that the flow maps to
CELL_GROUPS = ("AO", "INVBUF", "OA", "SEQ", "SIMPLE")
FLAVOURS = ("LVT", "RVT", "SLVT")


class CannotMeasure(Exception):
    """A missing file, a failed tool run or an unparsed line."""


def path_from_root(path):
    return os.path.normpath(path if os.path.isabs(path) else os.path.join(ROOT, path))


def need_file(path, what):
    if not os.path.isfile(path) or os.path.getsize(path) == 0:
        raise CannotMeasure(f"{what} {path} is missing or empty")
    return path


def corner_libs(corner):
    """The kit's Liberty of one corner, every group and flavour, read in place."""
    libs = []
    for group in CELL_GROUPS:
        for flavour in FLAVOURS:
            found = glob.glob(os.path.join(KIT_LIB, f"asap7sc7p5t_{group}_{flavour}_{corner}_nldm_*.lib*"))
            if len(found) != 1:
                raise CannotMeasure(f"Liberty {group} {flavour} {corner}: {len(found)} files in {KIT_LIB}")
            libs.append(found[0])
    return libs


def kit_lefs():
    """The technology LEF and the cell LEF of each flavour, read in place."""
    lefs = [os.path.join(KIT_LEF, "asap7_tech_1x_201209.lef")]
    lefs += [os.path.join(KIT_LEF, f"asap7sc7p5t_28_{tag}_1x_220121a.lef") for tag in ("L", "R", "SL")]
    for lef in lefs:
        need_file(lef, "LEF")
    return lefs


def read_design_tcl(path, top=None):
    """Tcl that reads a database, a DEF or a netlist (with the kit's LEF)."""
    if path.endswith(".odb"):
        return f"read_db {{{path}}}\n"
    lines = [f"read_lef {{{lef}}}" for lef in kit_lefs()]
    if path.endswith(".def"):
        lines.append(f"read_def {{{path}}}")
    elif path.endswith(".v"):
        if not top:
            raise CannotMeasure(f"{path}: a netlist needs its top module")
        lines.append(f"read_verilog {{{path}}}")
        lines.append(f"link_design {top}")
    else:
        raise CannotMeasure(f"{path}: expected an .odb, a .def or a .v")
    return "\n".join(lines) + "\n"


def run_tool(command, log_path, timeout, cwd=None):
    """Run a tool, keep its log, and return its output; a failure cannot measure."""
    os.makedirs(os.path.dirname(log_path), exist_ok=True)
    try:
        result = subprocess.run(command, capture_output=True, text=True, timeout=timeout, cwd=cwd,
                                env=dict(os.environ, TMPDIR="/tmp"))
    except FileNotFoundError:
        raise CannotMeasure(f"{command[0]} is not installed")
    except subprocess.TimeoutExpired:
        raise CannotMeasure(f"{command[0]} did not end within {timeout} s")
    output = result.stdout + result.stderr
    with open(log_path, "w") as handle:
        handle.write(" ".join(command) + "\n\n" + output)
    if result.returncode != 0:
        tail = "\n".join(output.strip().splitlines()[-15:])
        raise CannotMeasure(f"{command[0]} exited {result.returncode} (log {log_path}):\n{tail}")
    return output


def run_openroad(tcl, log_path, timeout=1800):
    """Run a Tcl program in OpenROAD on two threads and return its output."""
    with tempfile.NamedTemporaryFile("w", suffix=".tcl", delete=False) as handle:
        handle.write(tcl)
        script = handle.name
    try:
        command = ["openroad", "-no_init", "-no_splash", "-threads", str(THREADS), "-exit", script]
        return run_tool(command, log_path, timeout)
    finally:
        os.unlink(script)


def tagged(output, tag):
    """Fields of the output lines that start with TAG."""
    rows = []
    for line in output.splitlines():
        if line.startswith(tag + " "):
            rows.append(line.split()[1:])
    return rows


def tcl_quote(text):
    return "{" + text + "}"


class Report:
    """Rule lines and the verdict."""

    def __init__(self, title):
        self.title = title
        self.lines = [title]
        self.failed = 0

    def rule(self, passed, name, value, limit):
        status = "PASS" if passed else "FAIL"
        if not passed:
            self.failed += 1
        self.lines.append(f"{status:5} {name:46} {value:>18}   {limit}")

    def info(self, name, value, note=""):
        self.lines.append(f"{'INFO':5} {name:46} {value:>18}   {note}")

    def text(self, line=""):
        self.lines.append(line)

    def finish(self, name, out=None):
        """Print the report with its verdict last; return the exit code."""
        if self.failed:
            self.lines.append(f"{name} FAIL: {self.failed} rules failed")
        else:
            self.lines.append(f"{name} PASS")
        text = "\n".join(self.lines)
        print(text)
        if out:
            os.makedirs(os.path.dirname(os.path.abspath(out)), exist_ok=True)
            with open(out, "w") as handle:
                handle.write(text + "\n")
        return 1 if self.failed else 0


def main_guard(name, function):
    """Run a measurement; one that cannot be made exits 2."""
    try:
        sys.exit(function())
    except CannotMeasure as error:
        print(f"{name} ERROR: {error}")
        sys.exit(2)
