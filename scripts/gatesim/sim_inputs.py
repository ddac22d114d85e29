"""Netlists, cell models and delays for the gate-level bench."""
import os
import re

PLAIN = re.compile(r"[^A-Za-z0-9_]")
ESCAPED = re.compile(r"\\(\S+)\s")
WORD = re.compile(r"[A-Za-z_][A-Za-z0-9_$]*")

KIT_MODEL_FILES = ("asap7sc7p5t_AO_RVT_TT_201020.v", "asap7sc7p5t_INVBUF_RVT_TT_201020.v",
                   "asap7sc7p5t_OA_RVT_TT_201020.v", "asap7sc7p5t_SEQ_RVT_TT_220101.v",
                   "asap7sc7p5t_SIMPLE_RVT_TT_201020.v")
FLAVOUR = re.compile(r"^(\w+)_ASAP7_75t_(R|L|SL)$")
# Cells whose inputs are sampled: their wire delays stay apart
SEQUENTIAL = re.compile(r"^(DFF|SDF|DHL|DLL|ICG)")
SRAM = "fakeregfile_64x64"
SRAM_WRAPPER = "gatesim_sram"
WIRE_ELEMENT = "gatesim_wire"
PARTITION = "cpr_subc"
PARTITIONS = 4


class InputError(Exception):
    """A missing file, a name clash or an unparsed line."""


def plain_name(name):
    """The plain identifier for an escaped one."""
    return PLAIN.sub("_", name)


def plain_netlist(path):
    """A netlist's text with escaped names made plain; refuses a clash with a name already used.

    Icarus finds no escaped instance name from an SDF file; each character
    other than a letter, a digit or _ becomes _, in the netlists and in the
    SDF's paths alike.
    """
    with open(path) as handle:
        text = handle.read()
    escaped = set(ESCAPED.findall(text))
    existing = set(WORD.findall(ESCAPED.sub(" ", text)))
    renamed = {}
    taken = {}
    for name in sorted(escaped):
        plain = plain_name(name)
        if plain in existing or plain in taken:
            raise InputError(f"{path}: escaped name {name} and {taken.get(plain, plain)} both become {plain}")
        renamed[name] = plain
        taken[plain] = name
    return ESCAPED.sub(lambda match: renamed[match.group(1)] + " ", text), len(renamed)


# ---------------------------------------------------------------- cell models

TIMING_PART = re.compile(r"\n\s*// Additional timing (wires|gates)\n.*?(?=\n\s*specify\b)", re.DOTALL)
MODULE_BLOCK = re.compile(r"^module (\w+) \((.*?)\);\n(.*?)^endmodule\n", re.MULTILINE | re.DOTALL)
PRIMITIVE_BLOCK = re.compile(r"^`ifdef (_udp_def_\w+)\n`else\n`define \1\n(primitive .*?^endprimitive)\n`endif\n",
                             re.MULTILINE | re.DOTALL)
SPECIFY_BLOCK = re.compile(r"\n\s*specify\n(.*?)\n\s*endspecify", re.DOTALL)
PATH_DELAY = re.compile(r"\(\s*(?:(?:posedge|negedge)\s+)?(\w+)\s*[*=]>\s*\(?\s*(\w+)[^;]*?\)\s*=\s*0\s*;")


def parameter_name(source, target, edge):
    return f"P_{source}_{target}_{edge}"


def model_with_parameters(name, ports, body):
    """A kit model for the bench: one path for each pair of pins, with delay parameters.

    Icarus runs no timing checks, so the checks, the gates that form their
    conditions and the delayed copies of the inputs that they would move
    are left out: in the flops they would be most of the events. The
    conditional paths of one pair of pins become one path, since the SDF's
    conditions are merged into one delay a pair.
    """
    body = TIMING_PART.sub("", body)
    body = re.sub(r"\bdelayed_(\w+)", r"\1", body)
    pairs = []
    paths = []
    specify = SPECIFY_BLOCK.search(body)
    # Tie cells have no paths
    if specify:
        # A path on both edges is kept where the kit has one (a clock
        # gate's CLK to GCLK), else the first
        chosen = {}
        matches = list(PATH_DELAY.finditer(specify.group(1)))
        if len(matches) != len(re.findall(r"[*=]>", specify.group(1))):
            raise InputError(f"kit model {name}: a path delay not understood")
        for match in matches:
            pair = (match.group(1), match.group(2))
            text = match.group(0)
            on_edge = re.match(r"\(\s*(posedge|negedge)\b", text) is not None
            if pair not in chosen:
                pairs.append(pair)
                chosen[pair] = (text, on_edge)
            elif chosen[pair][1] and not on_edge:
                chosen[pair] = (text, on_edge)
        for pair in pairs:
            text = chosen[pair][0]
            paths.append(f"\t\t{text[:text.rindex('=')]}= ({parameter_name(*pair, 'R')}, "
                         f"{parameter_name(*pair, 'F')});")
        body = body[:specify.start()] + "\n\tspecify\n" + "\n".join(paths) + "\n\tendspecify" + body[specify.end():]
    declarations = "".join(f"\tparameter real {parameter_name(*pair, edge)} = 0.0;\n"
                           for pair in pairs for edge in ("R", "F"))
    return f"`celldefine\nmodule {name} ({ports});\n{declarations}{body}endmodule\n`endcelldefine\n", pairs


def cell_models(kit_dir, masters, target):
    """One file with the kit's models of the masters used, with delay parameters.

    The kit ships Verilog for RVT only; LVT and SLVT cells have the same
    function and pins, so their models are the RVT ones renamed. Returns,
    for each master, its pairs of pins with a path.
    """
    kit = {}
    primitives = {}
    for file_name in KIT_MODEL_FILES:
        path = os.path.join(kit_dir, file_name)
        if not os.path.isfile(path):
            raise InputError(f"kit model {path} is missing")
        with open(path) as handle:
            text = handle.read()
        for guard, primitive in PRIMITIVE_BLOCK.findall(text):
            if primitives.setdefault(guard, primitive) != primitive:
                raise InputError(f"{path}: two primitives behind {guard} differ")
        for name, ports, body in MODULE_BLOCK.findall(text):
            kit[name] = (ports, body)
    if not primitives:
        raise InputError(f"no primitives found in the kit models under {kit_dir}")
    parts = ["`timescale 1ns/1fs\n"]
    parts += [f"{primitive}\n" for primitive in primitives.values()]
    pairs = {}
    for master in sorted(masters):
        match = FLAVOUR.match(master)
        if not match:
            raise InputError(f"master {master} is not a kit cell")
        rvt = f"{match.group(1)}_ASAP7_75t_R"
        if rvt not in kit:
            raise InputError(f"no kit model for {master} ({rvt})")
        ports, body = kit[rvt]
        text, pairs[master] = model_with_parameters(master, ports, body)
        parts.append(text)
    with open(target, "w") as handle:
        handle.write("\n".join(parts))
    return pairs


# ---------------------------------------------------------------- SDF

SDF_TOKEN = re.compile(r'"[^"]*"|[()]|(?:\\.|[^\s()"\\])+')
TRIPLE = re.compile(r"^(-?[\d.]*):(-?[\d.]*):(-?[\d.]*)$")


def sdf_path(token):
    """An SDF instance or pin path with each escaped component made plain."""
    parts = []
    current = []
    plain = True
    index = 0
    while index < len(token):
        char = token[index]
        if char == "\\" and index + 1 < len(token):
            current.append(token[index + 1])
            plain = False
            index += 2
            continue
        if char == "/":
            parts.append(("".join(current), plain))
            current = []
            plain = True
        else:
            current.append(char)
        index += 1
    parts.append(("".join(current), plain))
    return "/".join(name if is_plain else plain_name(name) for name, is_plain in parts)


def pick_value(item, pick, scale, source):
    """One value in ns from an SDF value (min::max), or None for ()."""
    if not item:
        return None
    match = TRIPLE.match(item[0])
    if len(item) != 1 or not match:
        raise InputError(f"{source}: SDF value {' '.join(item)} is not a triple")
    values = [float(part) for part in match.groups() if part != ""]
    if not values:
        return None
    return (max(values) if pick == "max" else min(values)) * scale


def edge_values(items, pick, scale, source):
    """Rise and fall of an SDF delay: one value stands for both."""
    values = [pick_value(item, pick, scale, source) for item in items]
    if len(values) == 1:
        values = values * 2
    if len(values) != 2:
        raise InputError(f"{source}: a delay with {len(values)} values")
    return values


def merge(old, new, pick):
    choose = max if pick == "max" else min
    return [a if b is None else b if a is None else choose(a, b) for a, b in zip(old, new)]


def read_sdf(source, pick):
    """Cell and wire delays of an OpenSTA SDF, in ns.

    Returns (cells, wires, counts): cells maps an instance path to its
    master and {(input, output): [rise, fall]}; wires maps a load pin path
    to [rise, fall]. pick max takes the larger of min and max and of merged
    arcs (SS), pick min the smaller (FF).
    """
    with open(source) as handle:
        tokens = SDF_TOKEN.findall(handle.read())
    position = 0

    def parse():
        nonlocal position
        if tokens[position] != "(":
            raise InputError(f"{source}: expected ( at token {position}, found {tokens[position][:40]}")
        position += 1
        items = []
        while tokens[position] != ")":
            if tokens[position] == "(":
                items.append(parse())
            else:
                items.append(tokens[position])
                position += 1
        position += 1
        return items

    tree = parse()
    if position != len(tokens) or not tree or tree[0] != "DELAYFILE":
        raise InputError(f"{source}: not one DELAYFILE")
    scale = None
    cells = {}
    wires = {}
    counts = {"iopath": 0, "cond": 0, "interconnect": 0}
    for item in tree[1:]:
        key = item[0]
        if key == "TIMESCALE":
            unit = "".join(item[1:])
            scales = {"1ps": 1e-3, "1.0ps": 1e-3, "1ns": 1.0, "1.0ns": 1.0}
            if unit not in scales:
                raise InputError(f"{source}: TIMESCALE {unit} not understood")
            scale = scales[unit]
        elif key == "DIVIDER":
            if item[1] != "/":
                raise InputError(f"{source}: DIVIDER {item[1]}, expected /")
        elif key in ("SDFVERSION", "DESIGN", "VENDOR", "PROGRAM", "VERSION", "DATE", "VOLTAGE", "PROCESS",
                     "TEMPERATURE"):
            continue
        elif key == "CELL":
            if scale is None:
                raise InputError(f"{source}: a CELL before TIMESCALE")
            read_cell(item, pick, scale, cells, wires, counts, source)
        else:
            raise InputError(f"{source}: unknown entry {key}")
    return cells, wires, counts


def read_cell(cell, pick, scale, cells, wires, counts, source):
    celltype = None
    instance = ""
    entries = []
    for item in cell[1:]:
        if item[0] == "CELLTYPE":
            celltype = item[1].strip('"')
        elif item[0] == "INSTANCE":
            instance = sdf_path(item[1]) if len(item) > 1 else ""
        elif item[0] == "DELAY":
            for block in item[1:]:
                if block[0] != "ABSOLUTE":
                    raise InputError(f"{source}: DELAY {block[0]} in {celltype}")
                entries.extend(block[1:])
        elif item[0] == "TIMINGCHECK":
            continue
        else:
            raise InputError(f"{source}: {item[0]} in CELL {celltype}")
    prefix = instance + "/" if instance else ""
    for entry in entries:
        if entry[0] == "INTERCONNECT":
            load = prefix + sdf_path(entry[2])
            values = edge_values(entry[3:], pick, scale, source)
            wires[load] = merge(wires[load], values, pick) if load in wires else values
            counts["interconnect"] += 1
            continue
        path = entry
        if entry[0] in ("COND", "CONDELSE"):
            path = entry[-1]
            counts["cond"] += 1
        if path[0] != "IOPATH":
            raise InputError(f"{source}: {path[0]} in CELL {celltype}")
        start = path[1][-1] if isinstance(path[1], list) else path[1]
        pair = (start, path[2])
        values = edge_values(path[3:], pick, scale, source)
        arcs = cells.setdefault(instance, (celltype, {}))[1]
        arcs[pair] = merge(arcs[pair], values, pick) if pair in arcs else values
        counts["iopath"] += 1


# ---------------------------------------------------------------- netlists

# Icarus's $sdf_annotate cannot serve this design: it finds no instance
# whose name is an escaped identifier, no wire that crosses into a
# partition, reads no COND, misreads TIMESCALE 1ps, and looks each name up
# in a linear scan of its scope, which on the top's 36,000 instances had
# reached line 176,000 of the file's 1.28 million after 35 minutes. So the
# SDF is put into the netlists before they are compiled: each cell's IOPATH
# delays become parameters of its model's paths; each INTERCONNECT delay
# joins the path delays of a combinational load, or becomes a delay element
# (gatesim_wire) in front of a sampled pin (flops, clock gates, SRAM), where
# it moves the sampling instant; each partition copy is its own module
# (cpr_subc_u_sc0 to cpr_subc_u_sc3), since its delays differ; and each SRAM
# becomes gatesim_sram, the SRAM model behind its clock-to-output delay.

INSTANCE = re.compile(r"^ (\w+) (\w+) +\((.*?)\);\n", re.MULTILINE | re.DOTALL)
CONNECTION = re.compile(r"\.(\w+)\(\s*(\{[^}]*\}|[^()]*?)\s*\)")
MODULE_HEADER = re.compile(r"^module (\w+) ")


def delay_text(value):
    return "0.0" if value is None else f"{value:.6f}"


class Annotator:
    """Puts one corner's delays into the netlists; counts what it used."""

    def __init__(self, cells, wires, pairs, sram_delay, pick):
        self.pick = pick
        self.folded = 0
        self.cells = cells
        self.wires = wires
        self.pairs = pairs
        self.sram_delay = sram_delay
        self.used_cells = set()
        self.used_wires = set()
        self.unmatched_arcs = 0
        self.elements = 0

    def wire_element(self, load, net, declarations, lines, counter):
        delays = self.wires.get(load)
        if delays is None or net.startswith(("1'b", "{")) or not net:
            return net
        self.used_wires.add(load)
        counter[0] += 1
        self.elements += 1
        name = f"gatesim_d{counter[0]}"
        declarations.append(f" wire {name};\n")
        lines.append(f" {WIRE_ELEMENT} #(.RISE({delay_text(delays[0])}), "
                     f".FALL({delay_text(delays[1])})) {name}_w (.O({name}), .I({net}));\n")
        return name

    def instance(self, match, prefix, declarations, lines, counter, renames):
        master, name, body = match.groups()
        path = prefix + name
        connections = CONNECTION.findall(body)
        if len(connections) != body.count("."):
            raise InputError(f"instance {path}: connections not understood")
        # A combinational cell's wire delays join its path delays
        folded = {}
        if master in self.pairs and not SEQUENTIAL.match(master):
            for pin, net in connections:
                load = f"{path}/{pin}"
                if load in self.wires:
                    values = [value for value in self.wires[load] if value is not None]
                    folded[pin] = (max if self.pick == "max" else min)(values)
                    self.used_wires.add(load)
                    self.folded += 1
        new = []
        for pin, net in connections:
            if pin in folded:
                pass
            elif net.startswith("{"):
                bits = [bit.strip() for bit in net[1:-1].split(",")]
                width = len(bits)
                bits = [self.wire_element(f"{path}/{pin}[{width - 1 - index}]", bit, declarations, lines, counter)
                        for index, bit in enumerate(bits)]
                net = "{" + ", ".join(bits) + "}"
            else:
                net = self.wire_element(f"{path}/{pin}", net, declarations, lines, counter)
            new.append(f".{pin}({net})")
        overrides = []
        if master in self.pairs:
            arcs = {}
            if path in self.cells:
                celltype, arcs = self.cells[path]
                if celltype != master:
                    raise InputError(f"instance {path}: {master} in the netlist, {celltype} in the SDF")
                self.used_cells.add(path)
            for pair in arcs:
                if pair not in self.pairs[master]:
                    self.unmatched_arcs += 1
            for pair in self.pairs[master]:
                rise, fall = arcs.get(pair, (None, None))
                if pair[0] in folded:
                    rise = (rise or 0.0) + folded[pair[0]]
                    fall = (fall or 0.0) + folded[pair[0]]
                if rise is not None or fall is not None:
                    overrides.append(f".{parameter_name(*pair, 'R')}({delay_text(rise)})")
                    overrides.append(f".{parameter_name(*pair, 'F')}({delay_text(fall)})")
        elif master == SRAM:
            master = SRAM_WRAPPER
            overrides.append(f".CLK_TO_Q({delay_text(self.sram_delay)})")
            self.used_cells.add(path)
        elif master in renames:
            master = renames[master].format(name=name)
        else:
            raise InputError(f"instance {path}: master {master} has no model")
        parameters = f" #({', '.join(overrides)})" if overrides else ""
        return f" {master}{parameters} {name} ({', '.join(new)});\n"

    def module(self, text, prefix, module_name, renames):
        """The netlist of one module with its delays, renamed to module_name."""
        header = MODULE_HEADER.match(text)
        if not header:
            raise InputError("a netlist that does not begin with its module")
        # Delay elements' wires go before the first instance, the elements last
        declarations = []
        lines = []
        counter = [0]
        out = []
        last = 0
        first = None
        for match in INSTANCE.finditer(text):
            if match.group(1) in ("input", "output", "wire", "assign", "inout"):
                continue
            if first is None:
                first = len(out)
            out.append(text[last:match.start()])
            out.append(self.instance(match, prefix, declarations, lines, counter, renames))
            last = match.end()
        out.append(text[last:])
        if first is None:
            raise InputError(f"module {module_name}: no instances")
        out.insert(first + 1, "".join(declarations))
        body = "".join(out)
        end = body.rindex("endmodule")
        body = body[:end] + "".join(lines) + body[end:]
        return "`timescale 1ns/1fs\n" + f"module {module_name} " + body[header.end():]


def masters_of(text):
    return {match.group(1) for match in INSTANCE.finditer(text)} - {"input", "output", "wire", "assign", "inout"}


def annotated_netlists(top_text, subc_text, cells, wires, pairs, sram_delay, pick, out_dir):
    """The top and one partition copy for each instance, with the corner's delays.

    Returns the file paths and the counts of SDF entries used and left.
    """
    annotator = Annotator(cells, wires, pairs, sram_delay, pick)
    renames = {PARTITION: PARTITION + "_{name}"}
    paths = [os.path.join(out_dir, "cpr_top.v")]
    with open(paths[0], "w") as handle:
        handle.write(annotator.module(top_text, "", "cpr_top", renames))
    for index in range(PARTITIONS):
        instance = f"u_sc{index}"
        path = os.path.join(out_dir, f"{PARTITION}_{instance}.v")
        with open(path, "w") as handle:
            handle.write(annotator.module(subc_text, instance + "/", f"{PARTITION}_{instance}", {}))
        paths.append(path)
    left_wires = sorted(set(wires) - annotator.used_wires)
    left_cells = sorted(set(cells) - annotator.used_cells)
    counts = {"cells": len(annotator.used_cells), "wires": len(annotator.used_wires),
              "elements": annotator.elements, "folded": annotator.folded, "unmatched_arcs": annotator.unmatched_arcs,
              "left_wires": left_wires, "left_cells": left_cells}
    return paths, counts
