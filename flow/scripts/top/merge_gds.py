# Block layout merge into the top GDS

import sys

import pya


def merge(in_gds, block_gds, block, out_gds):
    top_layout = pya.Layout()
    top_layout.read(in_gds)
    block_layout = pya.Layout()
    block_layout.read(block_gds)
    if abs(top_layout.dbu - block_layout.dbu) > 1e-12:
        raise SystemExit(f"merge_gds: database units differ ({top_layout.dbu} and {block_layout.dbu})")
    if not top_layout.has_cell(block):
        raise SystemExit(f"merge_gds: {in_gds} has no cell {block}")
    if not block_layout.has_cell(block):
        raise SystemExit(f"merge_gds: {block_gds} has no cell {block}")
    target = top_layout.cell(block)
    if not target.is_empty():
        raise SystemExit(f"merge_gds: cell {block} of {in_gds} is not empty")
    instances = target.parent_cells()
    # The top was streamed with the block's cell left empty (GDS_ALLOW_EMPTY).
    # The block's layout, with every cell below it, is copied into that cell;
    # cells whose names the top already uses (the kit's cells, vias) are copied
    # under new names, so that no shape of one layout lands in a cell of the
    # other.
    target.copy_tree(block_layout.cell(block))
    if target.is_empty():
        raise SystemExit(f"merge_gds: {block} of {block_gds} drew nothing")
    top_layout.write(out_gds)
    print(f"merge_gds: {block} from {block_gds} into {out_gds} "
          f"({instances} parent cell, bbox {target.dbbox()})")


# Run by KLayout: klayout -zz -r merge_gds.py -rd in_gds=... -rd block_gds=...
# -rd block=... -rd out_gds=...
merge(in_gds, block_gds, block, out_gds)  # noqa: F821 - set by klayout -rd
sys.exit(0)
