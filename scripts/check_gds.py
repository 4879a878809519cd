"""Hand-off GDS check: the tile's own layout in every tile of the top, and fill."""

import argparse
import hashlib
import sys

import klayout.db as kdb


def cell_digest(layout, cell):
    """Shapes by layer and child instances of one cell, in database units."""
    digest = hashlib.sha256()
    for index in sorted(layout.layer_indexes(), key=lambda i: str(layout.get_info(i))):
        shapes = sorted(str(shape) for shape in cell.shapes(index).each())
        if shapes:
            digest.update(str(layout.get_info(index)).encode())
            for shape in shapes:
                digest.update(shape.encode())
    children = sorted(f"{inst.cell.name} {inst.trans} {inst.size()}" for inst in cell.each_inst())
    for child in children:
        digest.update(child.encode())
    return digest.hexdigest(), len(children)


def instance_counts(cell):
    counts = {}
    for inst in cell.each_inst():
        counts[inst.cell.name] = counts.get(inst.cell.name, 0) + inst.size()
    return counts


def empty_cells(layout, top, allowed):
    found = []
    for index in top.called_cells():
        cell = layout.cell(index)
        if cell.is_empty() or cell.bbox().empty():
            found.append(cell.name)
    unexpected = [name for name in found if not any(name.startswith(prefix) for prefix in allowed)]
    return sorted(found), sorted(unexpected)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--top", required=True, help="top GDS")
    parser.add_argument("--top-cell", default="nms_top")
    parser.add_argument("--tile", required=True, help="the tile's own GDS")
    parser.add_argument("--tile-cell", default="iou_tile")
    parser.add_argument("--instances", type=int, default=8)
    parser.add_argument("--allow-empty", nargs="*", default=["fakeram"])
    args = parser.parse_args()

    failures = []

    def fail(message):
        failures.append(message)
        print(f"FAIL {message}")

    layouts = {}
    for role, path, name in (("tile", args.tile, args.tile_cell), ("top", args.top, args.top_cell)):
        layout = kdb.Layout()
        try:
            layout.read(path)
        except Exception as error:
            fail(f"{role} GDS {path} cannot be read: {error}")
            continue
        tops = [cell.name for cell in layout.top_cells()]
        if tops != [name]:
            fail(f"{role} GDS {path} has top cells {tops}, expected [{name}]")
            continue
        layouts[role] = layout
        print(f"check {role} {path}: top cell {name}, {layout.cells()} cells, dbu {layout.dbu}")

    if len(layouts) < 2:
        print(f"FAIL GDS check: {len(failures)} findings")
        return 1

    tile_layout = layouts["tile"]
    top_layout = layouts["top"]
    tile_own = tile_layout.cell(args.tile_cell)
    top_cell = top_layout.cell(args.top_cell)

    # the tile inside the top
    merged = top_layout.cell(args.tile_cell)
    placed = instance_counts(top_cell).get(args.tile_cell, 0)
    if merged is None or placed != args.instances:
        fail(f"the top places {placed} instances of {args.tile_cell}, expected {args.instances}")
    else:
        positions = sorted(
            (inst.trans.disp.x * top_layout.dbu, inst.trans.disp.y * top_layout.dbu, str(inst.trans).split()[0])
            for inst in top_cell.each_inst() if inst.cell.name == args.tile_cell)
        print("check tile instances at " + ", ".join(f"({x:.3f}, {y:.3f}) {rotation}" for x, y, rotation in positions))
        if tile_layout.dbu != top_layout.dbu:
            fail(f"database units differ: tile {tile_layout.dbu}, top {top_layout.dbu}")
        else:
            own_digest, own_children = cell_digest(tile_layout, tile_own)
            merged_digest, merged_children = cell_digest(top_layout, merged)
            print(f"check {args.tile_cell} cell: own GDS {own_digest[:16]} ({own_children} instances), "
                  f"in the top {merged_digest[:16]} ({merged_children} instances)")
            if own_digest != merged_digest or tile_own.bbox() != merged.bbox():
                fail(f"the {args.tile_cell} cell in the top differs from the tile's own GDS")

    # fill at both levels
    for role, cell in (("tile", tile_own), ("top", top_cell)):
        fill = sum(count for name, count in instance_counts(cell).items() if name.startswith("FILLER"))
        print(f"check {role} fill: {fill} fill cells")
        if not fill:
            fail(f"no fill cell in the {role} GDS")

    # empty cells: only the SRAMs, whose layout the kit does not have
    for role, layout, cell in (("tile", tile_layout, tile_own), ("top", top_layout, top_cell)):
        found, unexpected = empty_cells(layout, cell, args.allow_empty)
        print(f"check {role} empty cells: {', '.join(found) if found else 'none'}")
        if unexpected:
            fail(f"{role} GDS has empty cells {', '.join(unexpected)}")

    if failures:
        print(f"FAIL GDS check: {len(failures)} findings")
        return 1
    print(f"PASS GDS check: {args.instances} tiles of the routed tile's own layout, fill at both levels")
    return 0


if __name__ == "__main__":
    sys.exit(main())
