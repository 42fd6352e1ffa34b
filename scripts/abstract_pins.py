#!/usr/bin/env python3
"""Give a block abstract's edge-band wires back to the pins they belong to.

The abstract writes every shape in its edge band as an obstruction, the pin's own wire
included. A top wire that ends on the pin then faces that obstruction within the end-of-line
keep-out, and the sign-off routing check reads a rule break where only one net's metal lies.
An obstruction rectangle that overlaps a pin's rectangle on the same layer is that pin's own
metal (two nets cannot overlap), so it moves into the pin's port. Supply pins and everything
else stay as they are.

The abstract also leaves out the cut layers, so a top via could land on a pin beside the block's
own via in the same pin (V4.S.1-2-3 at the partition's south-edge write pins, top-signoff-2). With
--cuts, every cut of the block's GDS within the edge band is written as an obstruction on its cut
layer, and the top keeps its vias clear of them.

    abstract_pins.py BLOCK.lef            rewrites the file in place; prints what moved
    abstract_pins.py BLOCK.lef --cuts BLOCK.gds BAND_UM
"""
import re
import sys

# GDS layer of each of the kit's cut layers, as the platform's layer map gives them
CUT_LAYERS = {"V1": 21, "V2": 25, "V3": 35, "V4": 45, "V5": 55, "V6": 65}


def band_cuts(gds, cell_name, size, band):
    """The cut rectangles of the block's GDS, flattened, that touch the band along its outline,
    which starts at the origin as in the abstract."""
    import klayout.db as db

    layout = db.Layout()
    layout.read(gds)
    cell = layout.cell(cell_name)
    if cell is None:
        sys.exit(f"abstract_pins: {gds} has no cell {cell_name}")
    inner = db.DBox(band, band, size[0] - band, size[1] - band)
    cuts = []
    for name, number in CUT_LAYERS.items():
        index = layout.find_layer(number, 0)
        if index is None:
            continue
        shapes = cell.begin_shapes_rec(index)
        while not shapes.at_end():
            box = shapes.shape().dbbox().transformed(shapes.dtrans())
            if not inner.contains(box.p1) or not inner.contains(box.p2):
                cuts.append((name, box.left, box.bottom, box.right, box.top))
            shapes.next()
    return cuts


def boxes_overlap(a, b):
    return a[0] < b[2] and b[0] < a[2] and a[1] < b[3] and b[1] < a[3]


def main(path, gds=None, band=None):
    lines = open(path).read().split("\n")
    macro = next((line.split()[1] for line in lines if line.split()[:1] == ["MACRO"]), None)
    pins, obs = {}, []              # pin -> [(layer, box)], [(line index, layer, box)]
    supplies = set()                # supply pins: their straps lie under the core's obstruction
    pin, layer, in_obs, in_macro = None, None, False, False
    rect = re.compile(r"^\s*RECT\s+([-\d.]+)\s+([-\d.]+)\s+([-\d.]+)\s+([-\d.]+)\s*;")
    port_end = {}                   # pin -> index of its first port's END line
    for index, line in enumerate(lines):
        words = line.split()
        if not words:
            continue
        if words[0] == "MACRO":
            in_macro = True
        elif words[0] == "PIN" and in_macro:
            pin, in_obs = words[1], False
            pins[pin] = []
        elif words[:2] == ["USE", "POWER"] or words[:2] == ["USE", "GROUND"]:
            supplies.add(pin)
        elif words[0] == "OBS":
            in_obs, pin = True, None
        elif words[0] == "LAYER":
            layer = words[1]
        elif words[0] == "END" and len(words) == 1 and pin is not None and pin not in port_end:
            port_end[pin] = index
        elif words[0] == "END" and len(words) == 2 and words[1] == pin:
            pin = None
        elif (found := rect.match(line)) and (pin is not None or in_obs):
            box = tuple(float(value) for value in found.groups())
            if in_obs:
                obs.append((index, layer, box))
            else:
                pins[pin].append((layer, box))
    if not pins or not obs:
        sys.exit(f"abstract_pins: {path} has no pins or no obstructions")

    moved, added = set(), {}
    for index, layer, box in obs:
        owners = {name for name, shapes in pins.items() if name not in supplies
                  for pin_layer, pin_box in shapes if pin_layer == layer and boxes_overlap(box, pin_box)}
        if len(owners) > 1:
            sys.exit(f"abstract_pins: obstruction {layer} {box} overlaps pins {sorted(owners)}")
        if owners:
            owner = owners.pop()
            moved.add(index)
            added.setdefault(owner, []).append((layer, lines[index].strip()))

    cuts = []
    if gds:
        present = {layer for _, layer, _ in obs}
        if present & set(CUT_LAYERS):
            print(f"abstract_pins: {path} has cut obstructions already; none added")
        else:
            size = next((tuple(float(word) for word in line.split()[1:4:2]) for line in lines
                         if line.split()[:1] == ["SIZE"]), None)
            if size is None:
                sys.exit(f"abstract_pins: {path} gives no SIZE")
            cuts = band_cuts(gds, macro, size, band)
            if not cuts:
                sys.exit(f"abstract_pins: no cut of {gds} lies in the {band} um band")

    output = []
    for index, line in enumerate(lines):
        if index in moved:
            continue
        for name, at in port_end.items():
            if at == index and name in added:
                for layer, text in added[name]:
                    output += [f"      LAYER {layer} ;", f"        {text}"]
        if cuts and line.strip() == "OBS":
            output.append(line)
            for layer in CUT_LAYERS:
                boxes = [cut[1:] for cut in cuts if cut[0] == layer]
                if boxes:
                    output.append(f"    LAYER {layer} ;")
                    output += [f"     RECT  {x0:.3f} {y0:.3f} {x1:.3f} {y1:.3f} ;" for x0, y0, x1, y1 in boxes]
            continue
        output.append(line)
    if cuts and not any(line.strip() == "OBS" for line in lines):
        sys.exit(f"abstract_pins: {path} has no OBS section for the cuts")
    open(path, "w").write("\n".join(output))
    print(f"abstract_pins: {len(moved)} of {len(obs)} obstruction rectangles moved into {len(added)} pins, "
          f"{len(cuts)} cuts of the edge band added as obstructions, in {path}")


if __name__ == "__main__":
    if len(sys.argv) == 2:
        main(sys.argv[1])
    elif len(sys.argv) == 5 and sys.argv[2] == "--cuts":
        main(sys.argv[1], sys.argv[3], float(sys.argv[4]))
    else:
        sys.exit(__doc__)
