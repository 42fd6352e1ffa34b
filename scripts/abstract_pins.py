#!/usr/bin/env python3
"""Give a block abstract's edge-band wires back to the pins they belong to.

The abstract writes every shape in its edge band as an obstruction, the pin's own wire
included. A top wire that ends on the pin then faces that obstruction within the end-of-line
keep-out, and the sign-off routing check reads a rule break where only one net's metal lies.
An obstruction rectangle that overlaps a pin's rectangle on the same layer is that pin's own
metal (two nets cannot overlap), so it moves into the pin's port. Supply pins and everything
else stay as they are.

    abstract_pins.py BLOCK.lef            rewrites the file in place; prints what moved
"""
import re
import sys


def boxes_overlap(a, b):
    return a[0] < b[2] and b[0] < a[2] and a[1] < b[3] and b[1] < a[3]


def main(path):
    lines = open(path).read().split("\n")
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

    output = []
    for index, line in enumerate(lines):
        if index in moved:
            continue
        for name, at in port_end.items():
            if at == index and name in added:
                for layer, text in added[name]:
                    output += [f"      LAYER {layer} ;", f"        {text}"]
        output.append(line)
    open(path, "w").write("\n".join(output))
    print(f"abstract_pins: {len(moved)} of {len(obs)} obstruction rectangles moved into {len(added)} pins of {path}")


if __name__ == "__main__":
    if len(sys.argv) != 2:
        sys.exit(__doc__)
    main(sys.argv[1])
