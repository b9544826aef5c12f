import sys

import held_def

# spares whose pins the base's wiring leaves no way into
# usage: python3 flow/rdp/spare_access.py DEF OUT LEF...
# The base router runs Metal2 over the pins of spare cells, whose outputs are open.
# A pin is reachable where a Via1 can stand on its Metal1, on a routing track or at the
# middle of the pin where no track crosses it, with its Metal2 plate at least the
# Metal2 spacing from every other net, and from where the wire can go on: a Via2 on the
# plate with its Metal3 plate clear, or the Metal2 track clear for one track pitch on
# either side. A spare with a pin that has no such point is left out of the revision.
# A plate that was merely clear passed a pin under another net's line end in r13e13,
# where the router's own access points found no clean way.
def_path, out_path = sys.argv[1:3]
library = held_def.Library(sys.argv[3:], 1000)
design = held_def.Design(def_path)
if not design.components:
    print(f"spare_access: no components in {def_path}")
    sys.exit(1)
held_def.read_pins(design)

spacing = 210
pitch_x = 480
pitch_y = 420
cell = 5000


def plate_of(via, layer):
    return [rect for shape_layer, rect in library.vias[via]["shapes"] if shape_layer == layer][0]


via1_plate = plate_of("Via1_XY", "Metal2")
via2_bottom = plate_of("Via2_YX", "Metal2")
via2_top = plate_of("Via2_YX", "Metal3")

# Metal2 and Metal3 of every net in cells of 5 um
shapes = held_def.layer_shapes(library, design)
grids = {}
for layer in ("Metal2", "Metal3"):
    grid = grids.setdefault(layer, {})
    for rect, _, name in shapes[layer]:
        for gx in range(rect[0] // cell, rect[2] // cell + 1):
            for gy in range(rect[1] // cell, rect[3] // cell + 1):
                grid.setdefault((gx, gy), []).append((rect, name))


def crowded(layer, rect, net):
    x1, y1, x2, y2 = rect[0] - spacing, rect[1] - spacing, rect[2] + spacing, rect[3] + spacing
    for gx in range(x1 // cell, x2 // cell + 1):
        for gy in range(y1 // cell, y2 // cell + 1):
            for other, name in grids[layer].get((gx, gy), []):
                if name != net and other[0] < x2 and other[2] > x1 and other[1] < y2 and other[3] > y1:
                    return True
    return False


def at(point, rect):
    return (point[0] + rect[0], point[1] + rect[1], point[0] + rect[2], point[1] + rect[3])


def positions(low, high, pitch):
    on_track = list(range(-(-low // pitch) * pitch, high + 1, pitch))
    return on_track or [(low + high) // 2]


def reachable(pin, net):
    for rect in [rect for layer, rect in held_def.pin_shapes(library, design, pin) if layer == "Metal1"]:
        for x in positions(rect[0], rect[2], pitch_x):
            for y in positions(rect[1], rect[3], pitch_y):
                point = (x, y)
                if crowded("Metal2", at(point, via1_plate), net):
                    continue
                stacked = not crowded("Metal2", at(point, via2_bottom), net) and \
                    not crowded("Metal3", at(point, via2_top), net)
                along = not crowded("Metal2", (x - 100, y - 145 - pitch_y, x + 100, y + 145 + pitch_y), net)
                if stacked or along:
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
print(f"spare_access: {len(blocked)} spares with a pin that the router cannot reach")
