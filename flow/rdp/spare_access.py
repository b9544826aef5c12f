import sys

import held_def

# spares whose pins the base's Metal2 wiring leaves no Via1 landing on
# usage: python3 flow/rdp/spare_access.py DEF OUT LEF...
# The base router runs Metal2 over the pins of spare cells, whose outputs are open.
# A pin is reachable where a Via1 can stand on its Metal1 with its Metal2 plate at
# least the Metal2 spacing from every other net's Metal2. A spare with a pin that has
# no such point is left out of the revision.
def_path, out_path = sys.argv[1:3]
library = held_def.Library(sys.argv[3:], 1000)
design = held_def.Design(def_path)
if not design.components:
    print(f"spare_access: no components in {def_path}")
    sys.exit(1)
held_def.read_pins(design)

spacing = 210
step = 20
cell = 5000
via = library.vias["Via1_XY"]
plate = [rect for layer, rect in via["shapes"] if layer == "Metal2"][0]

# Metal2 of every net in cells of 5 um
grid = {}
for rect, _, name in held_def.layer_shapes(library, design)["Metal2"]:
    for gx in range(rect[0] // cell, rect[2] // cell + 1):
        for gy in range(rect[1] // cell, rect[3] // cell + 1):
            grid.setdefault((gx, gy), []).append((rect, name))


def crowded(rect, net):
    x1, y1, x2, y2 = rect[0] - spacing, rect[1] - spacing, rect[2] + spacing, rect[3] + spacing
    for gx in range(x1 // cell, x2 // cell + 1):
        for gy in range(y1 // cell, y2 // cell + 1):
            for other, name in grid.get((gx, gy), []):
                if name != net and other[0] < x2 and other[2] > x1 and other[1] < y2 and other[3] > y1:
                    return True
    return False


def reachable(pin, net):
    for rect in [rect for layer, rect in held_def.pin_shapes(library, design, pin) if layer == "Metal1"]:
        for x in range(rect[0], rect[2] + 1, step):
            for y in range(rect[1], rect[3] + 1, step):
                if not crowded((x + plate[0], y + plate[1], x + plate[2], y + plate[3]), net):
                    return True
    return False


net_of = {pin: name for name, net in design.nets.items() for pin in net["pins"]}
blocked = []
for name, (master, _, _, _) in sorted(design.components.items()):
    if not name.startswith("spare_") or name.endswith("_tie"):
        continue
    pins = [pin for pin in library.macros[master]["pins"] if pin not in ("VDD", "VSS")]
    closed = [pin for pin in pins if not reachable(f"{name} {pin}", net_of.get(f"{name} {pin}", ""))]
    if closed:
        blocked.append(f"{name} {' '.join(closed)}")

with open(out_path, "w") as out:
    out.write("".join(line + "\n" for line in blocked))
print(f"spare_access: {len(blocked)} spares with a pin that no Via1 can reach")
