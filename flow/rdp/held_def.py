import json
import re
import sys
from collections import defaultdict

ORIENTS = {"N", "S", "E", "W", "FN", "FS", "FE", "FW"}
WIRE_TYPES = {"ROUTED", "FIXED", "COVER", "NOSHIELD"}


class Fault(Exception):
    pass


# lef

def lef_lines(path):
    for line in open(path):
        line = line.split("#", 1)[0].strip()
        if line:
            yield line


class Library:
    def __init__(self, paths, dbu):
        self.dbu = dbu
        self.layer_type = {}
        self.layer_order = []
        self.width = {}
        self.vias = {}
        self.macros = {}
        for path in paths:
            self.read(path)

    def units(self, text):
        return int(round(float(text) * self.dbu))

    def read(self, path):
        lines = lef_lines(path)
        for line in lines:
            words = line.split()
            key = words[0].upper()
            if key == "LAYER" and len(words) == 2:
                self.read_layer(words[1], lines)
            elif key == "VIA" and len(words) >= 2:
                self.read_via(words[1], lines)
            elif key in ("VIARULE", "SITE"):
                self.skip(words[1], lines)
            elif key == "PROPERTYDEFINITIONS":
                self.skip(key, lines)
            elif key == "MACRO":
                self.read_macro(words[1], lines)

    def skip(self, name, lines):
        for line in lines:
            if line.split() == ["END", name]:
                return

    def read_layer(self, name, lines):
        self.layer_order.append(name)
        for line in lines:
            words = line.replace(";", " ").split()
            if words == ["END", name]:
                return
            if words[0] == "TYPE":
                self.layer_type[name] = words[1]
            elif words[0] == "WIDTH" and len(words) == 2 and name not in self.width:
                self.width[name] = self.units(words[1])

    def read_via(self, name, lines):
        shapes = []
        layer = None
        for line in lines:
            words = line.replace(";", " ").split()
            if words == ["END", name]:
                break
            if words[0] == "LAYER":
                layer = words[1]
            elif words[0] == "RECT":
                shapes.append((layer, tuple(self.units(value) for value in words[1:5])))
        metals = [layer for layer, _ in shapes if self.layer_type.get(layer) == "ROUTING"]
        cuts = [layer for layer, _ in shapes if self.layer_type.get(layer) == "CUT"]
        order = sorted(set(metals), key=self.layer_order.index)
        self.vias[name] = {"shapes": shapes, "bottom": order[0], "top": order[-1], "cut": cuts[0]}

    def read_macro(self, name, lines):
        macro = {"size": (0, 0), "origin": (0, 0), "pins": {}}
        pin = None
        layer = None
        for line in lines:
            words = line.replace(";", " ").split()
            if words == ["END", name]:
                break
            if words[0] == "SIZE":
                macro["size"] = (self.units(words[1]), self.units(words[3]))
            elif words[0] == "ORIGIN":
                macro["origin"] = (self.units(words[1]), self.units(words[2]))
            elif words[0] == "PIN":
                pin = words[1]
                macro["pins"][pin] = []
            elif words[0] == "OBS":
                pin = None
            elif words[0] == "END" and words[1:] == [pin]:
                pin = None
            elif words[0] == "LAYER":
                layer = words[1]
            elif pin and words[0] == "RECT":
                values = [self.units(value) for value in words[1:5]]
                macro["pins"][pin].append((layer, tuple(values)))
            elif pin and words[0] == "POLYGON":
                values = [self.units(value) for value in words[1:]]
                xs, ys = values[0::2], values[1::2]
                macro["pins"][pin].append((layer, (min(xs), min(ys), max(xs), max(ys))))
        self.macros[name] = macro


def orient_rect(rect, orient, size, at):
    # placement transform of DEF: the oriented outline's lower left corner lands at "at"
    x1, y1, x2, y2 = rect
    width, height = size
    corners = []
    for x, y in ((x1, y1), (x2, y2)):
        if orient == "N":
            point = (x, y)
        elif orient == "S":
            point = (width - x, height - y)
        elif orient == "FN":
            point = (width - x, y)
        elif orient == "FS":
            point = (x, height - y)
        elif orient == "W":
            point = (height - y, x)
        elif orient == "E":
            point = (y, width - x)
        elif orient == "FW":
            point = (y, x)
        else:
            point = (height - y, width - x)
        corners.append(point)
    (ax, ay), (bx, by) = corners
    return (min(ax, bx) + at[0], min(ay, by) + at[1], max(ax, bx) + at[0], max(ay, by) + at[1])


# def

def tokens_of(text):
    return text.replace("(", " ( ").replace(")", " ) ").replace(";", " ; ").split()


class Design:
    def __init__(self, path):
        self.head = []
        self.special = []
        self.special_names = []
        self.nets = {}
        self.order = []
        self.tail = []
        self.components = {}
        self.pins = {}
        self.dbu = 1000
        self.read(path)

    def read(self, path):
        section = "head"
        record = []
        with open(path) as source:
            for line in source:
                word = line.split(None, 1)[0] if line.strip() else ""
                if section == "head":
                    if word == "SPECIALNETS":
                        section = "special"
                    elif word == "NETS":
                        section = "nets"
                    else:
                        self.head.append(line)
                        self.head_line(line)
                    continue
                if section in ("special", "nets") and word == "END":
                    section = "tail" if section == "nets" else "head"
                    continue
                if section == "special":
                    self.special.append(line)
                    if word == "-":
                        self.special_names.append(line.split()[1])
                elif section == "nets":
                    record.append(line)
                    if line.rstrip().endswith(";"):
                        self.add_net("".join(record))
                        record = []
                else:
                    self.tail.append(line)
        if record:
            raise Fault(f"{path}: unterminated net record")

    def head_line(self, line):
        words = line.split()
        if words[:3] == ["UNITS", "DISTANCE", "MICRONS"]:
            self.dbu = int(words[3])
        elif words and words[0] == "-" and "+" in words and len(words) > 2:
            if words[2] != "+":
                match = re.search(r"\+ (PLACED|FIXED|FIRM|COVER) \( (-?\d+) (-?\d+) \) (\w+)", line)
                if match:
                    self.components[words[1]] = (words[2], int(match.group(2)), int(match.group(3)), match.group(4))
                else:
                    self.components[words[1]] = (words[2], None, None, None)

    def add_net(self, text):
        words = tokens_of(text)
        name = words[1]
        index = 2
        pins = []
        while index < len(words) and words[index] == "(":
            end = words.index(")", index)
            pins.append(" ".join(words[index + 1:end][:2]))
            index = end + 1
        options = []
        statements = []
        wire_type = None
        while index < len(words) and words[index] != ";":
            word = words[index]
            if word == "+" and words[index + 1] in WIRE_TYPES:
                wire_type = words[index + 1]
                statements.append([wire_type])
                index += 2
                continue
            if word == "NEW" and wire_type:
                statements.append([wire_type])
                index += 1
                continue
            if word == "+":
                wire_type = None
                options.append([word])
            elif wire_type:
                statements[-1].append(word)
            else:
                options[-1].append(word)
            index += 1
        self.nets[name] = {"pins": pins, "options": options, "statements": statements}
        self.order.append(name)


# wiring

def parse_statement(words):
    # items: ("point", x, y, ext), ("via", name), ("rect", dx1, dy1, dx2, dy2)
    wire_type, layer = words[0], words[1]
    items = []
    index = 2
    previous = None
    while index < len(words):
        word = words[index]
        if word == "(":
            end = words.index(")", index)
            values = words[index + 1:end]
            x = previous[0] if values[0] == "*" else int(values[0])
            y = previous[1] if values[1] == "*" else int(values[1])
            ext = int(values[2]) if len(values) > 2 else None
            items.append(("point", x, y, ext))
            previous = (x, y)
            index = end + 1
        elif word == "RECT":
            values = [int(value) for value in words[index + 2:index + 6]]
            items.append(("rect", *values))
            index += 7
        elif word in ("MASK", "TAPER", "TAPERRULE", "STYLE", "VIRTUAL") or word in ORIENTS:
            raise Fault(f"unsupported wiring keyword {word}")
        else:
            items.append(("via", word))
            index += 1
    return wire_type, layer, items


def statement_shapes(library, layer, items):
    # every rectangle that a statement draws, with the kind of element and its node
    shapes = []
    current = None
    width = library.width.get(layer, 0)
    for item in items:
        if item[0] == "point":
            _, x, y, ext = item
            if current is not None:
                shapes.append(("wire", layer, segment_rect(current, (x, y, ext), width)))
            current = (x, y, ext)
        elif item[0] == "via":
            via = library.vias.get(item[1])
            if via is None:
                raise Fault(f"via {item[1]} is not a LEF via")
            x, y = current[0], current[1]
            for via_layer, (x1, y1, x2, y2) in via["shapes"]:
                shapes.append(("via", via_layer, (x + x1, y + y1, x + x2, y + y2)))
            layer = via["top"] if layer == via["bottom"] else via["bottom"]
            width = library.width.get(layer, 0)
        else:
            _, x1, y1, x2, y2 = item
            x, y = current[0], current[1]
            shapes.append(("patch", layer, (x + x1, y + y1, x + x2, y + y2)))
    return shapes


def segment_rect(start, end, width):
    (x1, y1, e1), (x2, y2, e2) = start, end
    half = width // 2
    e1 = half if e1 is None else e1
    e2 = half if e2 is None else e2
    if (x1, y1) > (x2, y2):
        (x1, y1, e1), (x2, y2, e2) = (x2, y2, e2), (x1, y1, e1)
    if y1 == y2 and x1 != x2:
        return (x1 - e1, y1 - half, x2 + e2, y2 + half)
    if x1 == x2:
        return (x1 - half, y1 - e1, x2 + half, y2 + e2)
    raise Fault("diagonal wire segment")


def inside(point, rect):
    return rect[0] <= point[0] <= rect[2] and rect[1] <= point[1] <= rect[3]


def overlap(a, b):
    return a[0] <= b[2] and b[0] <= a[2] and a[1] <= b[3] and b[1] <= a[3]


def element_of(library, words):
    # one statement as a wire, a via or a patch, with the nodes where it joins others
    wire_type, layer, items = parse_statement(words)
    points = [item for item in items if item[0] == "point"]
    vias = [item for item in items if item[0] == "via"]
    rects = [item for item in items if item[0] == "rect"]
    if len(points) == 2 and not vias and not rects and points[0][1:3] != points[1][1:3]:
        kind = "wire"
        nodes = [(layer, points[0][1:3]), (layer, points[1][1:3])]
    elif len(points) == 1 and len(vias) == 1 and not rects:
        via = library.vias.get(vias[0][1])
        if via is None:
            raise Fault(f"via {vias[0][1]} is not a LEF via")
        kind = "via"
        nodes = [(via["bottom"], points[0][1:3]), (via["top"], points[0][1:3])]
    elif 1 <= len(points) <= 2 and not vias:
        kind = "patch"
        nodes = [(layer, points[0][1:3])]
    else:
        raise Fault("wiring statement of an unsupported form: " + " ".join(words))
    return {"words": words, "kind": kind, "layer": layer, "nodes": nodes, "items": items,
            "shapes": statement_shapes(library, layer, items)}


class Net:
    def __init__(self, library, statements):
        self.elements = [element_of(library, words) for words in statements]


def is_free(library, element, free_layers):
    # a via counts by its cut, since the bottom plate of Via1 sits on the pin's own Metal1
    if element["kind"] == "via":
        return library.vias[element["items"][1][1]]["cut"] in free_layers
    return element["layer"] in free_layers


def pin_shapes(library, design, pin):
    inst, name = pin.split(" ")
    if inst == "PIN":
        return design.pins.get(name, [])
    master, x, y, orient = design.components[inst]
    macro = library.macros.get(master)
    if macro is None or name not in macro["pins"]:
        raise Fault(f"no LEF pin {master}/{name}")
    origin = macro["origin"]
    shapes = []
    for layer, rect in macro["pins"][name]:
        moved = (rect[0] + origin[0], rect[1] + origin[1], rect[2] + origin[0], rect[3] + origin[1])
        shapes.append((layer, orient_rect(moved, orient, macro["size"], (x, y))))
    return shapes


def read_pins(design):
    # block pins with their shapes, each port at its own place
    text = "".join(design.head)
    start = text.find("\nPINS ")
    if start < 0:
        return
    end = text.find("\nEND PINS", start)
    for record in text[start:end].split(";")[1:]:
        words = tokens_of(record)
        if len(words) < 2 or words[0] != "-":
            continue
        ports = [{"layers": [], "at": None, "orient": "N"}]
        index = 2
        while index < len(words):
            if words[index] == "PORT":
                ports.append({"layers": [], "at": None, "orient": "N"})
            elif words[index] == "LAYER":
                values = [int(words[index + k]) for k in (3, 4, 7, 8)]
                ports[-1]["layers"].append((words[index + 1], values))
                index += 9
                continue
            elif words[index] in ("PLACED", "FIXED", "COVER") and words[index + 1] == "(":
                ports[-1]["at"] = (int(words[index + 2]), int(words[index + 3]))
                ports[-1]["orient"] = words[index + 5]
                index += 6
                continue
            index += 1
        shapes = []
        for port in ports:
            if port["at"] is None:
                continue
            for layer, rect in port["layers"]:
                shapes.append((layer, orient_rect(rect, port["orient"], (0, 0), port["at"])))
        design.pins[words[1]] = shapes


def pin_centre(shapes):
    layer, rect = max(shapes, key=lambda shape: (shape[1][2] - shape[1][0]) * (shape[1][3] - shape[1][1]))
    return ((rect[0] + rect[2]) // 2, (rect[1] + rect[3]) // 2)


# cut of a pin that leaves a net

def shortened(library, element, loose, inner):
    # the part of a wire beyond the junction nearest to its loose end
    layer, (x, y) = loose
    junction = min(inner, key=lambda node: abs(node[1][0] - x) + abs(node[1][1] - y))[1]
    far = [item for item in element["items"] if item[0] == "point" and item[1:3] != (x, y)][0]
    end = f"( {far[1]} {far[2]}" + ("" if far[3] is None else f" {far[3]}") + " )"
    words = [element["words"][0], layer, "(", str(junction[0]), str(junction[1]), ")"] + end.split()
    return element_of(library, words)


def stands_on(library, element, pins):
    # a node of the element on a pin, on the pin's own layer or on the metal above it
    metals = [layer for layer in library.layer_order if library.layer_type.get(layer) == "ROUTING"]
    for layer, point in element["nodes"]:
        for pin_layer, rect in pins:
            above = metals[metals.index(pin_layer) + 1] if pin_layer in metals[:-1] else pin_layer
            if layer in (pin_layer, above) and inside(point, rect):
                return True
    return False


def cut(library, net, left, kept, free_layers):
    # Every element that stands on a leaving pin is removed, since a via there or a
    # junction of the net above the pin would block the pin's new access. Then every
    # dead end on the free layers goes, from its loose end, until a junction, a kept pin
    # or a held layer is reached. A wire that passes a junction is cut back to it. Wiring
    # on a held layer stays, even where it now ends loose, and so does a free wire that
    # meets it, or the plate of a held via would be left below the minimum area.
    removed = set()
    replaced = {}
    elements = net.elements
    for index, element in enumerate(elements):
        if stands_on(library, element, left):
            if not is_free(library, element, free_layers):
                raise Fault(f"the cut at a leaving pin would change {element['layer']}")
            removed.add(index)
    anchored = set()
    held = set()
    for element in elements:
        for layer, point in element["nodes"]:
            if any(layer == pin_layer and inside(point, rect) for pin_layer, rect in kept):
                anchored.add((layer, point))
            if not is_free(library, element, free_layers):
                held.add((layer, point))

    bucket = 10000
    changed = True
    while changed:
        changed = False
        live = [index for index in range(len(elements)) if index not in removed]
        degree = defaultdict(int)
        places = defaultdict(set)
        for index in live:
            if elements[index]["kind"] == "patch":
                continue
            for node in elements[index]["nodes"]:
                degree[node] += 1
                places[(node[0], node[1][0] // bucket, node[1][1] // bucket)].add(node)
        inner = {}
        for index in live:
            element = elements[index]
            if element["kind"] != "wire":
                continue
            x1, y1, x2, y2 = element["shapes"][0][2]
            inner[index] = [node for bx in range(x1 // bucket, x2 // bucket + 1)
                            for by in range(y1 // bucket, y2 // bucket + 1)
                            for node in places.get((element["layer"], bx, by), ())
                            if node not in element["nodes"] and inside(node[1], (x1, y1, x2, y2))]
            for node in inner[index]:
                degree[node] += 2
        for index in live:
            element = elements[index]
            if element["kind"] == "patch" or not is_free(library, element, free_layers):
                continue
            if element["kind"] == "wire" and any(node in held for node in element["nodes"]):
                continue
            loose = [node for node in element["nodes"] if degree[node] <= 1 and node not in anchored]
            if not loose:
                continue
            if element["kind"] == "wire" and inner[index] and len(loose) == 1:
                elements[index] = shortened(library, element, loose[0], inner[index])
                replaced[index] = elements[index]["words"]
            else:
                removed.add(index)
            changed = True
            break

        # patches follow the wiring that they sit on
        nodes = set()
        for index in range(len(elements)):
            if index not in removed and elements[index]["kind"] != "patch":
                nodes.update(elements[index]["nodes"])
        for index, element in enumerate(elements):
            if index not in removed and element["kind"] == "patch" and element["nodes"][0] not in nodes:
                if is_free(library, element, free_layers):
                    removed.add(index)
                    changed = True

    # Pieces that no longer reach a kept pin or held wiring go as well. A jog of wires
    # narrower than the layer's width keeps its nodes inside each other's shapes, so
    # the dead-end walk above takes them for junctions (a tie net in run g4 was left
    # with a floating Metal2 loop of 35 nm jogs).
    live = [index for index in range(len(elements)) if index not in removed]
    reached = {index for index in live if not is_free(library, elements[index], free_layers)
               or any(node in anchored or node in held for node in elements[index]["nodes"])}
    todo = list(reached)
    while todo:
        index = todo.pop()
        for other in live:
            if other in reached:
                continue
            if any(layer == other_layer and overlap(rect, other_rect)
                   for _, layer, rect in elements[index]["shapes"]
                   for _, other_layer, other_rect in elements[other]["shapes"]):
                reached.add(other)
                todo.append(other)
    removed.update(index for index in live if index not in reached)
    return removed, {index: words for index, words in replaced.items() if index not in removed}


# scratch

def special_record(library, name, pins, use, elements):
    # Wires stay paths of their own width, flush at the ends of their extended centre
    # line, since the router judged the same wires as bare rectangles more strictly
    # than the base's routing (line ends) and could not mend what it found.
    lines = [f"    - {name}" + "".join(f" ( {pin} )" for pin in pins) + f" + USE {use}\n"]
    paths = []
    rects = []
    for element in elements:
        if element.get("cut_only"):
            for _, layer, rect in element["shapes"]:
                if library.layer_type.get(layer) == "CUT":
                    rects.append(f"+ RECT {layer} ( {rect[0]} {rect[1]} ) ( {rect[2]} {rect[3]} )")
        elif element["kind"] == "via":
            layer, point = element["nodes"][0]
            paths.append(f"{layer} 0 ( {point[0]} {point[1]} ) {element['items'][1][1]}")
        elif element["kind"] == "wire":
            x1, y1, x2, y2 = element["shapes"][0][2]
            width = library.width[element["layer"]]
            if y2 - y1 == width:
                middle = (y1 + y2) // 2
                paths.append(f"{element['layer']} {width} ( {x1} {middle} ) ( {x2} {middle} )")
            else:
                middle = (x1 + x2) // 2
                paths.append(f"{element['layer']} {width} ( {middle} {y1} ) ( {middle} {y2} )")
        else:
            for _, layer, rect in element["shapes"]:
                rects.append(f"+ RECT {layer} ( {rect[0]} {rect[1]} ) ( {rect[2]} {rect[3]} )")
    for index, path in enumerate(paths):
        lines.append(("      + ROUTED " if index == 0 else "      NEW ") + path + "\n")
    for rect in rects:
        lines.append("      " + rect + "\n")
    lines[-1] = lines[-1].rstrip("\n") + " ;\n"
    return "".join(lines)


def routing_head(head):
    # OpenROAD writes soft partial placement blockages that its own reader refuses, and
    # routing has no use for them.
    text = "".join(head)
    start = text.find("\nBLOCKAGES ")
    if start < 0:
        return head
    end = text.index("\nEND BLOCKAGES", start)
    records = [line for line in text[start + 1:end].split("\n")[1:] if not line.split()[:2] == ["-", "PLACEMENT"]]
    if any(not line.rstrip().endswith(";") for line in records):
        raise Fault("a blockage of several lines")
    section = f"\nBLOCKAGES {len(records)} ;\n" + "".join(line + "\n" for line in records)
    if not records:
        section = "\n"
        end += len("\nEND BLOCKAGES")
    return [text[:start] + section + text[end + 1:]]


def with_pins(head, block_pins):
    text = "".join(head)
    start = text.index("\nPINS ") + 1
    end = text.index("\n", start)
    count = int(text[start:end].split()[1]) + len(block_pins)
    close = text.index("\nEND PINS", start) + 1
    records = []
    # one port of several shapes, since the router takes one port a pin
    for pin, net, shapes in block_pins:
        records.append(f"    - {pin} + NET {net} + DIRECTION INOUT + USE SIGNAL\n      + PORT\n")
        for layer, rect in shapes:
            records.append(f"        + LAYER {layer} ( {rect[0]} {rect[1]} ) ( {rect[2]} {rect[3]} )\n")
        records.append("        + FIXED ( 0 0 ) N ;\n")
    return [text[:start] + f"PINS {count} ;" + text[end:close] + "".join(records) + text[close:]]


def use_of(net):
    for option in net["options"]:
        if option[:2] == ["+", "USE"]:
            return option[2]
    return "SIGNAL"


def scratch(work, library, free_layers):
    base = Design(f"{work}/base.def")
    patched = Design(f"{work}/patched.def")
    read_pins(patched)
    if patched.dbu != library.dbu:
        raise Fault(f"DEF units of {patched.dbu} per micron, expected {library.dbu}")

    # cells, ports and supplies must be exactly those of the base
    if base.components != patched.components:
        changed = [name for name in set(base.components) | set(patched.components)
                   if base.components.get(name) != patched.components.get(name)]
        raise Fault(f"{len(changed)} cells added, removed, moved or resized, such as {sorted(changed)[:5]}")
    if base.special != patched.special:
        raise Fault("the supply nets differ from the base")
    missing = [name for name in base.order if name not in patched.nets]
    if missing:
        raise Fault(f"{len(missing)} nets of the base are gone, such as {missing[:5]}")
    for name in base.order:
        if base.nets[name]["statements"] != patched.nets[name]["statements"]:
            raise Fault(f"the wiring of {name} differs from the base")

    # Wiring is drawn at the layers' default widths, so a non-default rule would shrink
    # held wires in the scratch design.
    for name in patched.order:
        if any(option[1:2] in (["NONDEFAULTRULE"], ["SHIELDNET"]) for option in patched.nets[name]["options"]):
            raise Fault(f"net {name} has a non-default rule or a shield")

    plan = {"free": sorted(free_layers), "nets": {}}
    # reach of a routed net's own wiring offered to its route, in um from a changed pin
    reach = 60
    lowest = next(layer for layer in library.layer_order if library.layer_type.get(layer) == "ROUTING")
    routed = {}
    held_elements = {}
    block_pins = []
    for name in patched.order:
        after = patched.nets[name]["pins"]
        before = base.nets[name]["pins"] if name in base.nets else None
        if before is None:
            if patched.nets[name]["statements"]:
                raise Fault(f"new net {name} has wiring")
            if len(after) > 1:
                plan["nets"][name] = {"kind": "new", "route": after, "removed": [], "replaced": {}}
                routed[name] = after
            continue
        left = [pin for pin in before if pin not in after]
        added = [pin for pin in after if pin not in before]
        kept = [pin for pin in before if pin in after]
        if not left and not added:
            continue
        net = Net(library, patched.nets[name]["statements"])
        removed, replaced = set(), {}
        if left and net.elements:
            left_shapes = [shape for pin in left for shape in pin_shapes(library, patched, pin)]
            kept_shapes = [shape for pin in kept for shape in pin_shapes(library, patched, pin)]
            removed, replaced = cut(library, net, left_shapes, kept_shapes, free_layers)
        entry = {"kind": "cut", "left": left, "added": added, "removed": sorted(removed),
                 "replaced": {str(index): words for index, words in replaced.items()}}

        # The route joins the new pins to the remaining wiring itself, each piece of it
        # that reaches a kept pin being a block pin of the scratch design made of its
        # metal on the free layers near the change. A cut that takes a junction of the
        # net splits the wiring, and the route then joins the pieces again. The route
        # never lands on a kept pin beside the base's own via, which the router cannot
        # see and which gave cut shorts and notches of one net.
        live = [element for index, element in enumerate(net.elements) if index not in removed]
        shapes = [[(layer, rect) for _, layer, rect in element["shapes"]] for element in live]
        kept_pins = [pin_shapes(library, patched, pin) for pin in kept]
        roots = joined(shapes + kept_pins)
        element_roots, pin_roots = roots[:len(shapes)], roots[len(shapes):]
        unwired = [pin for pin, root in zip(kept, pin_roots) if root not in element_roots]
        targets = [pin_centre(pin_shapes(library, patched, pin)) for pin in added + left]
        ports = []
        offered = set()
        for root in sorted(set(pin_roots) & set(element_roots)):
            members = [index for index, element_root in enumerate(element_roots) if element_root == root]
            near = [index for index in members
                    if any(abs((rect[0] + rect[2]) // 2 - x) + abs((rect[1] + rect[3]) // 2 - y) < reach * library.dbu
                           for _, _, rect in live[index]["shapes"] for x, y in targets)]
            # Where the wiring near the change runs only on held layers, the piece is
            # joined where it has free metal, at its pins (r13e26).
            port = []
            for chosen in (near, members):
                port = [(layer, rect) for index in chosen for _, layer, rect in live[index]["shapes"]
                        if layer in free_layers and library.layer_type.get(layer) == "ROUTING"]
                if port:
                    break
            if not port:
                raise Fault(f"a piece of {name} has no metal on the free layers to join")
            ports.append(port)
            offered.update(chosen)
        route = added + unwired + [f"PIN {name}_piece{index}" for index in range(len(ports))]
        if len(route) > 1:
            entry["kind"] = "branch" if len(ports) <= 1 else "rejoin"
            entry["route"] = route
            routed[name] = route
            for index, port in enumerate(ports):
                if f"{name}_piece{index}" in patched.pins:
                    raise Fault(f"a pin named {name}_piece{index} is already there")
                block_pins.append((f"{name}_piece{index}", name, port))
            # Wiring in the block pins stays in the way of other routes there, and its vias
            # as cuts. The rest of the net's wiring is held like any other net's.
            live = [dict(element, cut_only=True) if element["kind"] == "via" and index in offered else element
                    for index, element in enumerate(live)
                    if index not in offered or element["kind"] == "via" or not is_free(library, element, free_layers)]
        held_elements[name] = live
        plan["nets"][name] = entry

    # Every other net becomes a special net with its shapes as special wiring, so that the
    # router neither routes nor moves it. The router skips a net with special wiring, so
    # the base wiring of a routed net that is not in its block pins stands under a name
    # of its own.
    special = []
    for name in patched.order:
        net = patched.nets[name]
        if name in routed:
            if held_elements.get(name):
                copy = name + "_held"
                if copy in patched.nets:
                    raise Fault(f"a net named {copy} is already there")
                special.append(special_record(library, copy, [], use_of(net), held_elements[name]))
            continue
        elements = held_elements.get(name)
        if elements is None:
            elements = Net(library, net["statements"]).elements
        if not net["pins"] and not elements:
            continue
        special.append(special_record(library, name, net["pins"], use_of(net), elements))

    with open(f"{work}/scratch.def", "w") as out:
        out.writelines(with_pins(routing_head(patched.head), block_pins))
        count = len(patched.special_names) + len(special)
        out.write(f"SPECIALNETS {count} ;\n")
        out.writelines(line for line in patched.special if not line.startswith("SPECIALNETS"))
        out.writelines(special)
        out.write("END SPECIALNETS\n")
        out.write(f"NETS {len(routed)} ;\n")
        for name, pins in routed.items():
            use = use_of(patched.nets[name])
            out.write(f"    - {name}" + "".join(f" ( {pin} )" for pin in pins) + f" + USE {use} ;\n")
        out.write("END NETS\n")
        out.writelines(patched.tail)
    with open(f"{work}/plan.json", "w") as out:
        json.dump(plan, out, indent=1)
    with open(f"{work}/routed.txt", "w") as out:
        out.write("".join(f"{name}\n" for name in routed))
    for name, entry in plan["nets"].items():
        print(f"{entry['kind']} {name}: {len(entry.get('route', []))} pins routed, "
              f"{len(entry['removed'])} statements cut, {len(entry['replaced'])} shortened")


# splice

def encoded(words):
    # one statement as lines for the wire encoder, with '*' resolved
    wire_type, layer, items = parse_statement(words)
    lines = [f"path {wire_type} {layer}"]
    for item in items:
        if item[0] == "point":
            lines.append(f"point {item[1]} {item[2]}" + ("" if item[3] is None else f" {item[3]}"))
        elif item[0] == "via":
            lines.append(f"via {item[1]}")
        else:
            lines.append("rect " + " ".join(str(value) for value in item[1:]))
    return lines


def bounds(library, statements, margin):
    rects = [rect for words in statements
             for _, _, rect in statement_shapes(library, words[1], parse_statement(words)[2])]
    if not rects:
        return None
    return (min(rect[0] for rect in rects) - margin, min(rect[1] for rect in rects) - margin,
            max(rect[2] for rect in rects) + margin, max(rect[3] for rect in rects) + margin)


def merged(boxes):
    boxes = [box for box in boxes if box]
    changed = True
    while changed:
        changed = False
        for first in range(len(boxes)):
            for second in range(first + 1, len(boxes)):
                if overlap(boxes[first], boxes[second]):
                    a, b = boxes[first], boxes.pop(second)
                    boxes[first] = (min(a[0], b[0]), min(a[1], b[1]), max(a[2], b[2]), max(a[3], b[3]))
                    changed = True
                    break
            if changed:
                break
    return boxes


def plated(library, design, name, words):
    # A new via on a pin whose bottom plate leaves the pin metal would change that mask:
    # it is swapped for the variant with the same cut and top plate whose bottom plate
    # lies within the pin, where there is one.
    _, layer, items = parse_statement(words)
    if len(items) != 2 or items[1][0] != "via":
        return words
    x, y = items[0][1:3]
    via = library.vias[items[1][1]]
    covers = [rect for pin in design.nets[name]["pins"]
              for pin_layer, rect in pin_shapes(library, design, pin) if pin_layer == via["bottom"]]
    if not covers:
        return words

    def plate(candidate):
        return [(shape_layer, (x + r[0], y + r[1], x + r[2], y + r[3]))
                for shape_layer, r in candidate["shapes"] if shape_layer == via["bottom"]]

    def rest(candidate):
        return sorted((shape_layer, r) for shape_layer, r in candidate["shapes"] if shape_layer != via["bottom"])

    if not any(overlap(rect, cover) for _, rect in plate(via) for cover in covers):
        return words
    if all(uncovered(rect, covers) == 0 for _, rect in plate(via)):
        return words
    for other_name, other in library.vias.items():
        if other["bottom"] == via["bottom"] and rest(other) == rest(via) and \
                all(uncovered(rect, covers) == 0 for _, rect in plate(other)):
            return [other_name if word == items[1][1] else word for word in words]
    return words


def joined_to_patches(library, kept, branch):
    # The router may end a branch on a base patch of the net (a RECT beside a via),
    # which the extractor does not count as a join, so sign-off read such a net as
    # open (r13e24). The end is carried on to the patch's own point.
    base = [element_of(library, words) for words in kept]
    nodes = {node for element in base if element["kind"] != "patch" for node in element["nodes"]}
    ends = defaultdict(int)
    for words in branch:
        for node in element_of(library, words)["nodes"]:
            ends[node] += 1
    joins = []
    for (layer, point), count in sorted(ends.items()):
        if count > 1 or (layer, point) in nodes:
            continue
        on_wire = any(shape_layer == layer and inside(point, rect)
                      for element in base if element["kind"] != "patch"
                      for _, shape_layer, rect in element["shapes"])
        if on_wire:
            continue
        for element in base:
            if element["kind"] != "patch" or element["layer"] != layer:
                continue
            if not any(inside(point, rect) for _, _, rect in element["shapes"]):
                continue
            anchor = element["nodes"][0][1]
            corner = (anchor[0], point[1])
            if corner != point:
                joins.append(["ROUTED", layer, "(", str(point[0]), str(point[1]), "0", ")",
                              "(", str(corner[0]), str(corner[1]), ")"])
            if corner != anchor:
                joins.append(["ROUTED", layer, "(", str(corner[0]), str(corner[1]), ")",
                              "(", str(anchor[0]), str(anchor[1]), ")"])
            break
    return joins


def splice(work, library):
    plan = json.load(open(f"{work}/plan.json"))
    patched = Design(f"{work}/patched.def")
    read_pins(patched)
    routed = Design(f"{work}/routed.def")
    free = set(plan["free"])
    lines = []
    boxes = []
    for name, entry in plan["nets"].items():
        base = [entry["replaced"].get(str(index), words)
                for index, words in enumerate(patched.nets[name]["statements"])]
        removed = set(entry["removed"])
        branch = routed.nets[name]["statements"] if "route" in entry else []
        if "route" in entry and not branch:
            raise Fault(f"{name} has no routing in the scratch session")
        for element in Net(library, branch).elements:
            if not is_free(library, element, free):
                raise Fault(f"routing of {name} uses {element['layer']}")
        branch = [plated(library, patched, name, words) for words in branch]
        kept = [words for index, words in enumerate(base) if index not in removed]
        # A route that repeats a via of the base wiring draws a cut short in the router's
        # checker: the copy is dropped.
        existing = {tuple(encoded(words)) for words in kept}
        branch = [words for words in branch if tuple(encoded(words)) not in existing]
        branch += joined_to_patches(library, kept, branch)
        mode = "replace" if removed or entry["replaced"] or entry["kind"] == "new" else "append"
        statements = kept + branch if mode == "replace" else branch
        if not statements and mode == "append":
            continue
        lines.append(f"net {name} {mode}")
        for words in statements:
            lines.extend(encoded(words))
        lines.append("end")
        cut_away = [words for index, words in enumerate(patched.nets[name]["statements"])
                    if index in removed or str(index) in entry["replaced"]]
        boxes.append(bounds(library, branch + cut_away, 2 * library.dbu))
    with open(f"{work}/wires.txt", "w") as out:
        out.write("\n".join(lines) + "\n")
    with open(f"{work}/boxes.txt", "w") as out:
        out.write("".join(" ".join(str(value) for value in box) + "\n" for box in merged(boxes)))
    print(f"nets spliced: {sum(1 for line in lines if line.startswith('net '))}")


# check

def layer_shapes(library, design):
    shapes = defaultdict(list)
    for name in design.order:
        for words in design.nets[name]["statements"]:
            _, layer, items = parse_statement(words)
            for kind, shape_layer, rect in statement_shapes(library, layer, items):
                shapes[shape_layer].append((rect, kind, name))
    return shapes


def uncovered(rect, covers):
    # area of a rectangle that the covering rectangles leave open
    pieces = [rect]
    for cover in covers:
        remaining = []
        for x1, y1, x2, y2 in pieces:
            if cover[2] <= x1 or cover[0] >= x2 or cover[3] <= y1 or cover[1] >= y2:
                remaining.append((x1, y1, x2, y2))
                continue
            if x1 < cover[0]:
                remaining.append((x1, y1, cover[0], y2))
            if cover[2] < x2:
                remaining.append((cover[2], y1, x2, y2))
            left, right = max(x1, cover[0]), min(x2, cover[2])
            if y1 < cover[1]:
                remaining.append((left, y1, right, cover[1]))
            if cover[3] < y2:
                remaining.append((left, cover[3], right, y2))
        pieces = remaining
    return sum((x2 - x1) * (y2 - y1) for x1, y1, x2, y2 in pieces)


def pieces(shape_groups, pin_groups):
    # the piece of wiring that each pin is on, shapes joined where they touch, and
    # whether the pin touches any wiring at all
    groups = shape_groups + pin_groups
    parent = list(range(len(groups)))
    wired = [False] * len(pin_groups)

    def root(index):
        while parent[index] != index:
            parent[index] = parent[parent[index]]
            index = parent[index]
        return index

    by_layer = defaultdict(list)
    for index, group in enumerate(groups):
        for layer, rect in group:
            by_layer[layer].append((rect, index))
    for entries in by_layer.values():
        entries.sort()
        for position, (rect, index) in enumerate(entries):
            for other, other_index in entries[position + 1:]:
                if other[0] > rect[2]:
                    break
                if overlap(rect, other):
                    parent[root(index)] = root(other_index)
                    for one, two in ((index, other_index), (other_index, index)):
                        if one >= len(shape_groups) and two < len(shape_groups):
                            wired[one - len(shape_groups)] = True
    return [root(len(shape_groups) + index) for index in range(len(pin_groups))], wired


def joined(groups):
    roots, _ = pieces([], groups)
    return roots


def connected(library, design, name):
    net = design.nets[name]
    shapes = []
    for words in net["statements"]:
        _, layer, items = parse_statement(words)
        shapes.append([(shape_layer, rect) for _, shape_layer, rect in statement_shapes(library, layer, items)])
    pins = [pin_shapes(library, design, pin) for pin in net["pins"]]
    return len(set(pieces(shapes, pins)[0])) == 1


def check(work, library):
    plan = json.load(open(f"{work}/plan.json"))
    free = set(plan["free"])
    base = Design(f"{work}/base.def")
    final = Design(f"{work}/final.def")
    read_pins(final)
    faults = []
    if base.components != final.components:
        faults.append("cells differ from the base")
    if base.special != final.special:
        faults.append("supply nets differ from the base")
    if [line for line in base.head if not line.startswith("NETS")] != \
            [line for line in final.head if not line.startswith("NETS")]:
        faults.append("die, rows, tracks, ports or blockages differ from the base")

    before = layer_shapes(library, base)
    after = layer_shapes(library, final)
    print(f"{'layer':<10} {'base':>9} {'final':>9} {'added':>7} {'removed':>7}")
    for layer in library.layer_order:
        if layer not in before and layer not in after:
            continue
        old = defaultdict(int)
        new = defaultdict(int)
        for rect, _, _ in before.get(layer, []):
            old[rect] += 1
        for rect, _, _ in after.get(layer, []):
            new[rect] += 1
        added = sum(max(0, count - old[rect]) for rect, count in new.items())
        removed = sum(max(0, count - new[rect]) for rect, count in old.items())
        print(f"{layer:<10} {len(before.get(layer, [])):>9} {len(after.get(layer, [])):>9} {added:>7} {removed:>7}")
        if layer in free or (added == 0 and removed == 0):
            continue
        if layer == "Metal1":
            # Metal1 may gain or lose only bottom plates of Via1 that land on their own pin's
            # metal. A plate that sticks out of a narrow cell pin changes the Metal1 mask,
            # which is why Metal1 is one of the planned masks.
            sides = ((final, after[layer], new, old), (base, before[layer], old, new))
            changed = [(rect, kind, name, design) for design, shapes, counts, others in sides
                       for rect, kind, name in shapes if counts[rect] > others[rect]]
            for rect, kind, name, design in changed:
                covers = [pin_rect for pin in design.nets[name]["pins"]
                          for pin_layer, pin_rect in pin_shapes(library, final, pin) if pin_layer == layer]
                if kind != "via" or not any(overlap(rect, cover) for cover in covers):
                    faults.append(f"{layer} shape of {name} at {rect} lands on no pin of its net")
            continue
        faults.append(f"{layer} differs from the base: {added} shapes added, {removed} removed")

    for name, entry in plan["nets"].items():
        if len(final.nets[name]["pins"]) > 1 and not connected(library, final, name):
            faults.append(f"the pins of {name} are not joined by its wiring")
    for fault in faults:
        print("fault: " + fault)
    print(f"nets changed: {len(plan['nets'])}, faults: {len(faults)}")
    return not faults


def free_layers(library, span):
    # the metals from the lower to the upper one of the span, and the cuts whose top plate
    # is on one of them, Via1 included
    lower, upper = span.split("-")
    metals = [layer for layer in library.layer_order if library.layer_type.get(layer) == "ROUTING"]
    free = set(metals[metals.index(lower):metals.index(upper) + 1])
    for via in library.vias.values():
        if via["top"] in free and (via["bottom"] in free or via["bottom"] == metals[0]):
            free.add(via["cut"])
    return free


def main():
    command, work, arguments = sys.argv[1], sys.argv[2], sys.argv[3:]
    try:
        if command == "scratch":
            span = arguments.pop(0)
            library = Library(arguments, 1000)
            scratch(work, library, free_layers(library, span))
        elif command == "splice":
            splice(work, Library(arguments, 1000))
        elif command == "check":
            if not check(work, Library(arguments, 1000)):
                sys.exit(1)
        else:
            raise Fault(f"unknown command {command}")
    except Fault as fault:
        print(f"held_def: {fault}")
        sys.exit(1)


if __name__ == "__main__":
    main()
