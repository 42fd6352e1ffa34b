"""The partition's layout for the top's GDS merge.

The merge reads the kit's cell layouts first, then the partition's GDS, then draws the top's own
vias, and cells of the same name get the shapes of both. Every standard cell came out drawn twice,
and the vias that both levels name alike (VIA_VIA45_1_2_58_58 and others) took both shapes, so
the partition no longer matched its own layout. This writes two copies of the partition's GDS in
which every cell other than the partition itself and the kit's cells carries the partition's name
as a prefix: LIBRARY.gds as it is, a copy of the partition as the top's GDS holds it, and
MERGE.gds with the kit's cells emptied, so that the merged layout takes them from the kit alone.

Cells whose names match --keep (the memories, which have no layout and which the merge leaves
empty by name) keep their names.

usage: gds_part_cells.py [--keep REGEX] PARTITION.gds MERGE.gds LIBRARY.gds KIT.gds...
"""
import re
import sys

import klayout.db as db


def fail(message):
    print(f"FAIL gds_part_cells: {message}")
    return 1


def main(argv):
    keep = None
    if len(argv) > 2 and argv[1] == "--keep":
        keep = re.compile(argv[2])
        argv = argv[:1] + argv[3:]
    if len(argv) < 5:
        return fail("usage: gds_part_cells.py [--keep REGEX] PARTITION.gds MERGE.gds LIBRARY.gds KIT.gds...")
    source, merge, library, kits = argv[1], argv[2], argv[3], argv[4:]
    kit_cells = set()
    for path in kits:
        kit = db.Layout()
        kit.read(path)
        kit_cells.update(cell.name for cell in kit.each_cell())
    if not kit_cells:
        return fail("the kit's GDS files hold no cells")
    layout = db.Layout()
    layout.read(source)
    tops = [cell.name for cell in layout.top_cells()]
    if len(tops) != 1:
        return fail(f"{source} has {len(tops)} top cells ({', '.join(tops[:3])}), not one")
    top = tops[0]
    if top in kit_cells:
        return fail(f"the partition's own cell {top} is among the kit's cells")
    renamed = 0
    kit_used = []
    for cell in layout.each_cell():
        if cell.name == top:
            continue
        if cell.name in kit_cells:
            kit_used.append(cell)
        elif keep is not None and keep.fullmatch(cell.name):
            continue
        elif not cell.name.startswith(top + "_"):
            cell.name = f"{top}_{cell.name}"
            renamed += 1
    if not kit_used:
        return fail(f"no cell of {source} is a kit cell, which a routed partition always has")
    layout.write(library)
    for cell in kit_used:
        cell.clear()
    layout.write(merge)
    print(f"gds_part_cells: {top}: {renamed} cells renamed and {len(kit_used)} kit cells emptied "
          f"of {layout.cells()}; {library} and {merge}")
    return 0


if __name__ == "__main__":
    sys.exit(main(sys.argv))
