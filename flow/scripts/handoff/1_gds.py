# Check of the hand-off GDS
import argparse
import sys

import klayout.db as db

parser = argparse.ArgumentParser(description="Check that the GDS holds the top and the partition's layout")
parser.add_argument("--gds", required=True)
parser.add_argument("--top", required=True)
parser.add_argument("--block", required=True)
parser.add_argument("--report", required=True)
args = parser.parse_args()

layout = db.Layout()
layout.read(args.gds)

# Top cell and the partition's cell
tops = [cell.name for cell in layout.top_cells()]
top = layout.cell(args.top)
block = layout.cell(args.block)
problems = []
if tops != [args.top]:
    problems.append(f"top cells {tops}, expected [{args.top}]")
if block is None:
    problems.append(f"no cell {args.block}")


# Shapes of a cell with everything under it, by layer and datatype
def shape_counts(cell):
    counts = {}
    for index in layout.layer_indexes():
        info = layout.get_info(index)
        count = 0
        shapes = cell.begin_shapes_rec(index)
        while not shapes.at_end():
            count += 1
            shapes.next()
        if count:
            counts[(info.layer, info.datatype)] = count
    return counts


lines = [f"GDS {args.gds}", f"top cells: {', '.join(tops)}"]
if block is not None:
    counts = shape_counts(block)
    own = sum(block.shapes(index).size() for index in layout.layer_indexes())
    instances = sum(1 for instance in top.each_inst() if instance.cell.name == args.block) if top else 0
    lines.append(f"{args.block}: {instances} instances in {args.top}, {own} shapes of its own, "
                 f"{sum(counts.values())} with its subcells on {len(counts)} layers")
    if not own or not counts:
        problems.append(f"{args.block} holds no layout")
    if instances != 4:
        problems.append(f"{instances} instances of {args.block} in {args.top}, expected 4")
if top is not None:
    box = top.dbbox()
    lines.append(f"{args.top}: bounding box {box.left:.3f} {box.bottom:.3f} {box.right:.3f} {box.top:.3f} um")

lines += [f"FAIL  {problem}" for problem in problems] or ["PASS  the partition's layout is in the GDS"]
with open(args.report, "w") as handle:
    handle.write("\n".join(lines) + "\n")
print("\n".join(lines))
sys.exit(1 if problems else 0)
