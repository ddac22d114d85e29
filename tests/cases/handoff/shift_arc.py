#!/usr/bin/env python3
# Bad timing model: one arc shifted
import argparse
import re
import sys

parser = argparse.ArgumentParser(description="Copy a Liberty model with one pin's arc against a clock made later")
parser.add_argument("--pin", required=True)
parser.add_argument("--related", required=True)
parser.add_argument("--type", default="rising_edge")
parser.add_argument("--shift", type=float, required=True, help="ps added to every delay of the arc")
parser.add_argument("source")
parser.add_argument("target")
args = parser.parse_args()

text = open(args.source).read()


# End of the brace group that opens at or after a position
def group_end(position):
    depth = 0
    for index in range(text.index("{", position), len(text)):
        if text[index] == "{":
            depth += 1
        elif text[index] == "}":
            depth -= 1
            if depth == 0:
                return index
    sys.exit(f"shift_arc: unbalanced braces after character {position}")


# The pin's timing group of the given type against the clock
pin_at = text.find(f'pin("{args.pin}")')
if pin_at < 0:
    sys.exit(f"shift_arc: no pin {args.pin} in {args.source}")
pin_end = group_end(pin_at)
found = None
for match in re.finditer(r"timing\(\)", text[pin_at:pin_end]):
    start = pin_at + match.start()
    end = group_end(start)
    group = text[start:end]
    if f'related_pin : "{args.related}";' in group and f"timing_type : {args.type};" in group:
        found = (start, end)
if found is None:
    sys.exit(f"shift_arc: no {args.type} arc of {args.pin} against {args.related}")


# Add the shift to every value of the arc's delay tables
def shift_table(match):
    values = [float(value) for value in match.group(2).replace(",", " ").split()]
    return match.group(1) + ",".join(f"{value + args.shift:.5f}" for value in values) + match.group(3)


start, end = found
group = text[start:end]
shifted, count = re.subn(r'((?:cell_rise|cell_fall|rise_constraint|fall_constraint)\([^)]*\)\s*\{[^}]*?values\(")'
                         r'([^"]*)("\))', shift_table, group)
if not count:
    sys.exit(f"shift_arc: the arc of {args.pin} holds no delay table")
with open(args.target, "w") as handle:
    handle.write(text[:start] + shifted + text[end:])
print(f"shift_arc: {count} tables of {args.pin} ({args.type} against {args.related}) {args.shift:+.1f} ps "
      f"in {args.target}")
