#!/usr/bin/env python3
# Bad abstract: obstructions over the whole box
import argparse
import re
import sys

parser = argparse.ArgumentParser(description="Copy an abstract LEF with each layer's obstructions made one box "
                                             "over the whole macro, pins and corridors included")
parser.add_argument("source")
parser.add_argument("target")
args = parser.parse_args()

text = open(args.source).read()
size = re.search(r"^\s*SIZE\s+(\S+)\s+BY\s+(\S+)\s*;", text, re.M)
obs = re.search(r"^  OBS\n(.*?)^  END\n", text, re.M | re.S)
if not size or not obs:
    sys.exit(f"cover_pins: no SIZE or OBS in {args.source}")
layers = re.findall(r"^\s*LAYER\s+(\S+)\s*;", obs.group(1), re.M)
if not layers:
    sys.exit(f"cover_pins: the OBS of {args.source} names no layer")

# One box a layer, as OpenROAD's own abstract writes it
width, height = size.groups()
covered = "".join(f"    LAYER {layer} ;\n      RECT 0 0 {width} {height} ;\n" for layer in layers)
with open(args.target, "w") as handle:
    handle.write(text[:obs.start(1)] + covered + text[obs.end(1):])
print(f"cover_pins: {len(layers)} layers covered whole in {args.target}")
