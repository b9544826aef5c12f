#!/usr/bin/env python3
# usage: power_tables.py RUN NETWORK OUT COMMAND
# RUN is a sign-off run folder, NETWORK the output of scripts/power_report.tcl.
import collections
import json
import os
import re
import sys


def stop(message):
    sys.exit(f"power tables: {message}")


def read_lines(path):
    try:
        with open(path) as file:
            return file.read().splitlines()
    except OSError as error:
        stop(f"cannot read {path}: {error.strerror}")


# sign-off figures
FIGURES = (
    "power_mw", "internal_power_mw", "switching_power_mw", "leakage_power_mw",
    "clock_power_mw", "sequential_power_mw", "combinational_power_mw", "macro_power_mw",
    "clock_latency_ns", "clock_skew_ns", "clock_slew_ps",
)


def read_report(path):
    try:
        with open(path) as file:
            report = json.load(file)
    except OSError as error:
        stop(f"cannot read {path}: {error.strerror}")
    except json.JSONDecodeError as error:
        stop(f"{path} is not JSON: {error}")
    figures = report.get("figures")
    if not isinstance(figures, dict):
        stop(f"{path} has no figures")
    for name in FIGURES:
        if not isinstance(figures.get(name), (int, float)):
            stop(f"{path} has no figure {name}")
    return report


def read_instances(path):
    lines = read_lines(path)
    heading = ["instance", "cell", "internal_w", "switching_w", "leakage_w", "total_w"]
    if not lines or lines[0].split("\t") != heading:
        stop(f"{path} does not begin with the columns {' '.join(heading)}")
    power = {}
    for number, line in enumerate(lines[1:], 2):
        fields = line.split("\t")
        if len(fields) != 6:
            stop(f"{path}:{number}: {len(fields)} fields, not 6")
        try:
            power[fields[0]] = (fields[1], *(float(value) for value in fields[2:]))
        except ValueError:
            stop(f"{path}:{number}: a power that is not a number")
    if not power:
        stop(f"{path} lists no instance")
    return power


ACTIVITY = re.compile(r'set "::so::activity\((.+)\)" \{(\S+) (\S+)\}$')


def read_activity(path):
    activity = {}
    for number, line in enumerate(read_lines(path), 1):
        if not line.startswith("set "):
            continue
        match = ACTIVITY.match(line)
        if not match:
            stop(f"{path}:{number}: cannot read {line[:80]}")
        try:
            activity[match[1].replace("\\", "")] = (float(match[2]), float(match[3]))
        except ValueError:
            stop(f"{path}:{number}: an activity that is not a number")
    if not activity:
        stop(f"{path} gives no activity")
    return activity


def read_network(path):
    network = {"cell": {}, "clock_cell": {}, "sink": [], "cone": {}, "node": {}, "function": {}}
    widths = {"cell": 5, "clock_cell": 10, "sink": 7, "cone": 4, "function": 4}
    for number, line in enumerate(read_lines(path), 1):
        fields = line.split("\t")
        kind = fields[0]
        if kind not in network:
            stop(f"{path}:{number}: unknown record {kind}")
        if kind in widths and len(fields) != widths[kind]:
            stop(f"{path}:{number}: {len(fields)} fields for {kind}, not {widths[kind]}")
        try:
            if kind == "cell":
                network["cell"][fields[1]] = (fields[2], float(fields[3]), fields[4])
            elif kind == "clock_cell":
                clock, name, master, role, level, load, loads, registers, gate = fields[1:]
                network["clock_cell"][name] = (clock, master, role, int(level), float(load),
                                               int(loads), int(registers), gate)
            elif kind == "sink":
                clock, pin, role, level, arrival, gate = fields[1:]
                network["sink"].append((clock, pin, role, int(level), float(arrival), gate))
            elif kind == "cone":
                network["cone"][fields[1]] = (fields[2], fields[3])
                network["node"][fields[1]] = {}
            elif kind == "node":
                if len(fields) < 5 or fields[1] not in network["node"]:
                    stop(f"{path}:{number}: node outside a cone")
                inputs = dict(field.split("=", 1) for field in fields[5:])
                network["node"][fields[1]][fields[2]] = (fields[3], fields[4], inputs)
            else:
                network["function"][(fields[1], fields[2])] = fields[3]
        except ValueError:
            stop(f"{path}:{number}: cannot read {line[:80]}")
    for kind in ("cell", "clock_cell", "sink"):
        if not network[kind]:
            stop(f"{path} has no {kind} records")
    return network


# hold nets of the flops on ungated clocks
# A net of the cone holds the flop if D equals Q whenever the net is at one value, so the
# flop can load only while the net is at the other. Of all such nets the one that is
# least often at its loading value is taken as the flop's enable. The cone is cut at 12
# inputs, and its function is evaluated on every input pattern at once, one bit each.
LEAF_LIMIT = 12
WIDTH = 1 << LEAF_LIMIT
FULL = (1 << WIDTH) - 1
BUFFERS = re.compile(r"sg13g2_(buf|inv|dlygate)")


def variable_masks():
    masks = []
    for index in range(LEAF_LIMIT):
        size = 1 << index
        mask = ((1 << size) - 1) << size
        size *= 2
        while size < WIDTH:
            mask |= mask << size
            size *= 2
        masks.append(mask)
    return masks


MASKS = variable_masks()
IDENTIFIER = re.compile(r"\b([A-Za-z_][A-Za-z0-9_]*|[01])\b")


def compile_function(text):
    def operand(match):
        name = match[1]
        if name == "1":
            return "FULL"
        if name == "0":
            return "0"
        return f"pins[{name!r}]"
    expression = IDENTIFIER.sub(operand, text)
    expression = expression.replace("!", "~").replace("*", "&").replace("+", "|")
    try:
        return compile(expression, text, "eval")
    except SyntaxError:
        stop(f"cannot read the Liberty function {text}")


def cut_cone(d_key, nodes):
    leaves = {d_key}
    expanded = set()
    distance = {d_key: 0}
    queue = collections.deque([d_key])
    while queue:
        key = queue.popleft()
        if key not in nodes or key in expanded:
            continue
        inputs = set(nodes[key][2].values())
        grown = (leaves - {key}) | (inputs - expanded - {key})
        if len(grown) > LEAF_LIMIT:
            continue
        expanded.add(key)
        leaves = grown
        for name in sorted(inputs):
            distance.setdefault(name, distance[key] + 1)
            queue.append(name)
    return expanded, sorted(leaves), distance


def evaluate(key, nodes, functions, values):
    if key in values:
        return values[key]
    master, output, inputs = nodes[key]
    pins = {pin: evaluate(net, nodes, functions, values) for pin, net in inputs.items()}
    code = functions.get((master, output))
    if code is None:
        stop(f"no Liberty function for {master} {output}")
    try:
        value = eval(code, {"FULL": FULL}, {"pins": pins}) & FULL
    except KeyError as error:
        stop(f"the function of {master} {output} reads pin {error}, which is not connected")
    values[key] = value
    return value


def register_name(key):
    return re.sub(r"\$_[A-Z0-9_]+_$", "", key.rsplit(".", 1)[0])


def describe(net, nodes, registers):
    instance = net.rsplit(".", 1)[0]
    if instance in registers:
        return register_name(net)
    if net not in nodes:
        return net
    sources = set()
    queue = collections.deque([net])
    seen = set()
    while queue and len(sources) < 3:
        key = queue.popleft()
        if key in seen:
            continue
        seen.add(key)
        if key in nodes:
            queue.extend(nodes[key][2].values())
        elif key.rsplit(".", 1)[0] in registers or "." not in key:
            sources.add(register_name(key) if "." in key else key)
    if not sources:
        return f"logic {instance}"
    return "logic of " + ", ".join(sorted(sources))


def hold_net(flop, network, functions, activity, registers):
    d_key, q_key = network["cone"][flop]
    nodes = network["node"][flop]
    expanded, leaves, distance = cut_cone(d_key, nodes)
    if q_key not in leaves:
        return None
    leaf_values = {leaf: MASKS[index] for index, leaf in enumerate(leaves)}
    q_value = leaf_values[q_key]

    def holds(forced):
        values = dict(leaf_values)
        values.update(forced)
        return evaluate(d_key, nodes, functions, values) == q_value

    def loading(net, held):
        if net not in activity:
            stop(f"no activity for {net}, which holds {flop}")
        duty = activity[net][1]
        return 1.0 - duty if held else duty

    candidates = sorted((expanded | set(leaves)) - {d_key, q_key})
    found = []
    for net in candidates:
        for held in (0, FULL):
            if holds({net: held}):
                share = loading(net, held)
                found.append((round(share, 9), -distance[net], net, share))
    if found:
        _, _, net, share = min(found)
        while net in nodes and BUFFERS.match(nodes[net][0]):
            net = next(iter(nodes[net][2].values()))
        return describe(net, nodes, registers), share, False

    # a hold on two nets, whose joint activity is not known, so only a bound is given
    pairs = []
    for first, net in enumerate(candidates):
        for other in candidates[first + 1:]:
            for held in (0, FULL):
                for other_held in (0, FULL):
                    if holds({net: held, other: other_held}):
                        share = min(1.0, loading(net, held) + loading(other, other_held))
                        pairs.append((round(share, 9), -distance[net] - distance[other], net, other, share))
    if not pairs:
        return None
    _, _, net, other, share = min(pairs)
    names = sorted({describe(name, nodes, registers) for name in (net, other)})
    return " or ".join(names), share, True


# reStructuredText
def table(heading, rows):
    rows = [[str(cell) for cell in row] for row in rows]
    widths = [max(len(row[column]) for row in [heading] + rows) for column in range(len(heading))]
    rule = "  ".join("=" * width for width in widths)
    lines = [rule, "  ".join(text.ljust(width) for text, width in zip(heading, widths)).rstrip(), rule]
    for row in rows:
        lines.append("  ".join(text.ljust(width) for text, width in zip(row, widths)).rstrip())
    lines.append(rule)
    return "\n".join(lines)


def section(title, text):
    return f"{title}\n{'-' * len(title)}\n\n{text}\n"


def mw(watts):
    return f"{watts * 1e3:.2f}"


def count(number):
    return f"{number:,}"


def code(name):
    return f"``{name}``"


def span(values, digits=3):
    low, high = min(values), max(values)
    if f"{low:.{digits}f}" == f"{high:.{digits}f}":
        return f"{low:.{digits}f}"
    return f"{low:.{digits}f} to {high:.{digits}f}"


# kinds of cells without a unit, by the names that the flow gives
REPAIR = (
    ("hold", re.compile(r"hold\d+$"), "hold cells (``hold*``)"),
    ("setup", re.compile(r"(rebuffer|split|clone)\d+$"), "setup repair (``rebuffer*``, ``split*``, ``clone*``)"),
    ("wire", re.compile(r"(wire|max_length)\d+$"), "long wires (``wire*``, ``max_length*``)"),
    ("cap", re.compile(r"(max_cap|capacitance_buffer)\d+$"), "capacitance (``max_cap*``, ``capacitance_buffer*``)"),
    ("slew", re.compile(r"load_slew\d+$"), "slew (``load_slew*``)"),
    ("fanout", re.compile(r"fanout\d+$"), "fanout (``fanout*``)"),
    ("port", re.compile(r"(input|output)\d+$"), "port buffers (``input*``, ``output*``)"),
)
LOGIC = re.compile(r"_\d+_$")
FIX = re.compile(r"eco_")


def repair_cause(name, master):
    for cause, pattern, _ in REPAIR:
        if pattern.match(name):
            return cause
    if master.startswith("sg13g2_dlygate"):
        return "hold"
    return None


def row_of(name, master, group):
    if group == "clock" and not master.startswith("sg13g2_slgcp"):
        return "clock tree"
    cause = repair_cause(name, master)
    if cause == "hold":
        return "hold cells"
    if cause:
        return "repair buffers"
    if name.startswith("u_"):
        return name.split(".", 1)[0]
    if group == "sequential":
        return "registers of no unit"
    if group in ("combinational", "physical") and (LOGIC.match(name) or FIX.match(name) or "$_" in name
                                                  or master.startswith(("sg13g2_tie", "sg13g2_antenna"))):
        return "logic of no unit"
    stop(f"cannot sort {name} ({master}, {group}) into a unit or a kind of cell")


def group_table(report, power, cells):
    groups = ("clock", "sequential", "combinational", "macro")
    sums = {group: [0.0, 0.0, 0.0, 0.0] for group in groups}
    for name, (master, internal, switching, leakage, total) in power.items():
        if name not in cells:
            if master.startswith("sg13g2_fill") and total == 0.0:
                continue
            stop(f"{name} of the power table is not in the database")
        group = cells[name][2]
        if group == "physical":
            group = "combinational"
        for index, value in enumerate((internal, switching, leakage, total)):
            sums[group][index] += value
    figures = report["figures"]
    rows = []
    for group in groups:
        rows.append([group, *(mw(value) for value in sums[group]), f"{figures[group + '_power_mw']:.2f}"])
    total = [sum(sums[group][index] for group in groups) for index in range(4)]
    rows.append(["all", *(mw(value) for value in total), f"{figures['power_mw']:.2f}"])
    rows.append(["sign-off report", f"{figures['internal_power_mw']:.2f}", f"{figures['switching_power_mw']:.2f}",
                 f"{figures['leakage_power_mw']:.2f}", f"{figures['power_mw']:.2f}", ""])
    return table(["group", "internal (mW)", "switching (mW)", "leakage (mW)", "total (mW)",
                  "sign-off report (mW)"], rows)


def unit_table(power, cells):
    units = collections.defaultdict(lambda: {"cells": 0, "flops": 0, "clock": 0.0, "sequential": 0.0,
                                             "combinational": 0.0, "macro": 0.0})
    for name, (master, _, _, _, total) in power.items():
        if name not in cells:
            continue
        _, _, group = cells[name]
        row = units[row_of(name, master, group)]
        row["cells"] += 1
        if group == "sequential":
            row["flops"] += 1
        row["combinational" if group == "physical" else group] += total
    everything = sum(sum(row[group] for group in ("clock", "sequential", "combinational", "macro"))
                     for row in units.values())
    rows = []
    ordered = sorted(units.items(), key=lambda item: -sum(item[1][group] for group in
                                                          ("clock", "sequential", "combinational", "macro")))
    for unit, row in ordered:
        total = row["clock"] + row["sequential"] + row["combinational"] + row["macro"]
        label = code(unit) if unit.startswith("u_") else unit
        rows.append([label, count(row["cells"]), count(row["flops"]), mw(row["sequential"]), mw(row["clock"]),
                     mw(row["combinational"]), mw(row["macro"]), mw(total), f"{100 * total / everything:.1f}"])
    return table(["unit or kind", "cells", "flops", "flops (mW)", "clock (mW)", "logic (mW)", "SRAMs (mW)",
                  "total (mW)", "share (%)"], rows)


KINDS = (
    ("trunk", "root and trunk buffers"),
    ("gate", "clock gates and clones"),
    ("leaf", "leaf buffers"),
    ("delay", "delay buffers (``delaybuf*``)"),
    ("repeater", "buffers with one buffer load"),
    ("dummy", "dummy loads (``clkload*``)"),
)


def drives(masters):
    sizes = collections.Counter(re.sub(r"^sg13g2_", "", master) for master in masters)
    return ", ".join(f"{count(number)} {size}" for size, number in sorted(sizes.items(), key=lambda item: -item[1]))


def clock_kind_table(network, power):
    rows = []
    clocks = sorted({cell[0] for cell in network["clock_cell"].values()})
    for clock in clocks:
        all_cells = [(name, cell) for name, cell in network["clock_cell"].items() if cell[0] == clock]
        for kind, label in KINDS + (("all", "all"),):
            chosen = [(name, cell) for name, cell in all_cells if kind in ("all", cell[2])]
            if not chosen:
                continue
            sums = [0.0, 0.0, 0.0, 0.0]
            gated = 0
            for name, cell in chosen:
                _, internal, switching, _, total = power[name]
                sums[0] += internal
                sums[1] += switching
                sums[2] += total
                if cell[7] != "-":
                    gated += 1
                    sums[3] += total
            levels = [cell[3] for _, cell in chosen]
            load = sum(cell[4] for _, cell in chosen) / 1000
            rows.append([clock, label, count(len(chosen)), f"{min(levels)} to {max(levels)}",
                         drives(cell[1] for _, cell in chosen), f"{load:.1f}", mw(sums[0]), mw(sums[1]),
                         mw(sums[2]), f"{sums[2] / len(chosen) * 1e6:.1f}", count(gated), mw(sums[3])])
    return table(["clock", "kind", "cells", "levels", "cells by size", "load (pF)", "internal (mW)",
                  "switching (mW)", "total (mW)", "per cell (uW)", "behind a gate", "behind a gate (mW)"],
                 rows)


def clock_level_table(network, power):
    cells = collections.defaultdict(lambda: collections.Counter())
    load = collections.defaultdict(float)
    total = collections.defaultdict(float)
    sinks = collections.Counter()
    for name, (clock, _, kind, level, capacitance, _, _, _) in network["clock_cell"].items():
        cells[clock, level][kind] += 1
        load[clock, level] += capacitance
        total[clock, level] += power[name][4]
    for clock, _, _, level, _, _ in network["sink"]:
        sinks[clock, level] += 1
    rows = []
    for key in sorted(set(cells) | set(sinks)):
        row = cells[key]
        rows.append([key[0], key[1], *(count(row[kind]) if row[kind] else "" for kind, _ in KINDS),
                     count(sinks[key]) if sinks[key] else "", f"{load[key] / 1000:.2f}", mw(total[key])])
    return table(["clock", "level", "trunk", "gates", "leaf", "delay", "one load", "dummy", "sinks driven",
                  "load (pF)", "power (mW)"], rows)


SINK_KINDS = (("free", "free flops"), ("gated", "gated flops"), ("sram", "SRAM clocks"),
              ("all", "registers"))


def insertion_table(network):
    rows = []
    for clock in sorted({sink[0] for sink in network["sink"]}):
        for kind, label in SINK_KINDS:
            chosen = [sink for sink in network["sink"] if sink[0] == clock and kind in ("all", sink[2])]
            if not chosen:
                continue
            arrivals = [sink[4] for sink in chosen]
            levels = [sink[3] for sink in chosen]
            rows.append([clock, label, count(len(chosen)), f"{min(levels)} to {max(levels)}",
                         f"{min(arrivals):.3f}", f"{sum(arrivals) / len(arrivals):.3f}", f"{max(arrivals):.3f}",
                         f"{max(arrivals) - min(arrivals):.3f}"])
    return table(["clock", "sinks", "count", "clock cells before", "min (ns)", "mean (ns)", "max (ns)",
                  "skew (ns)"], rows)


def signoff_clock_table(report):
    figures = report["figures"]
    names = ["clock_latency_ns", "clock_skew_ns", "clock_slew_ps"]
    for clock in ("clk_core", "clk_ring"):
        name = f"clock_arrival_{clock}_func_typ_1p20V_25C_ns"
        if not isinstance(figures.get(name), (int, float)):
            stop(f"the sign-off report has no figure {name}")
        names.append(name)
    return table(["sign-off figure", "value"], [[code(name), f"{figures[name]:.3f}"] for name in names])


def base_gate(name):
    return re.sub(r"_clone\d+$", "", name)


def gate_family(name):
    return re.sub(r"\[\d+\]", "[*]", base_gate(name))


def gate_table(network, power, activity):
    families = collections.defaultdict(lambda: {"clock": "", "gates": set(), "cells": 0, "flops": 0, "srams": 0,
                                                "duty": [], "tree": 0.0, "registers": 0.0})
    for name, (clock, master, kind, _, _, _, _, gate) in network["clock_cell"].items():
        if kind == "gate":
            family = families[gate_family(name)]
            family["clock"] = clock
            family["gates"].add(base_gate(name))
            family["cells"] += 1
            family["tree"] += power[name][4]
            enable = name + ".GATE"
            if enable not in activity:
                stop(f"no activity for {enable}")
            family["duty"].append(activity[enable][1])
        elif gate != "-":
            families[gate_family(gate)]["tree"] += power[name][4]
    for clock, pin, kind, _, _, gate in network["sink"]:
        if gate == "-":
            continue
        family = families[gate_family(gate)]
        family["srams" if kind == "sram" else "flops"] += 1
        family["registers"] += power[pin.rsplit("/", 1)[0]][4]
    rows = []
    ordered = sorted(families.items(), key=lambda item: -(item[1]["tree"] + item[1]["registers"]))
    for name, family in ordered:
        gates = len(family["gates"])
        rows.append([code(name), family["clock"], count(gates), count(family["cells"] - gates),
                     count(family["flops"]), family["srams"] or "", span(family["duty"]), mw(family["tree"]),
                     mw(family["registers"]), mw(family["tree"] + family["registers"])])
    return table(["gate", "clock", "gates", "clones", "flops", "SRAMs", "enable duty", "gates and tree below (mW)",
                  "registers (mW)", "total (mW)"], rows), families


def unit_of(name):
    return name.split(".", 1)[0] if name.startswith("u_") else "no unit"


def free_flop_table(network, power, activity, functions):
    registers = {name for name, cell in network["cell"].items() if cell[2] == "sequential"}
    rows_by_unit = collections.defaultdict(lambda: collections.defaultdict(list))
    idle = []
    for clock, pin, kind, _, _, _ in network["sink"]:
        if kind != "free":
            continue
        flop = pin.rsplit("/", 1)[0]
        if flop not in network["cone"]:
            stop(f"no input cone of {flop}")
        if clock not in activity or f"{flop}.Q" not in activity:
            stop(f"no activity for {clock} or {flop}.Q")
        changes = activity[f"{flop}.Q"][0] / (activity[clock][0] / 2)
        found = hold_net(flop, network, functions, activity, registers)
        if found is None:
            enable, share, bound = "every cycle", 1.0, False
        else:
            enable, share, bound = found
        rows_by_unit[unit_of(flop)][enable].append((share, bound, changes, power[flop][4]))
        if clock == "clk_core" and changes == 0:
            idle.append(power[flop][4])

    rows = []
    shown_flops = 8

    def line(unit, label, flops):
        text = span([flop[0] for flop in flops])
        if all(flop[1] for flop in flops):
            text = "at most " + text
        mean_changes = sum(flop[2] for flop in flops) / len(flops)
        return [unit, label, count(len(flops)), text, f"{mean_changes:.3f}", mw(sum(flop[3] for flop in flops))]

    ordered = sorted(rows_by_unit.items(), key=lambda item: -sum(flop[3] for flops in item[1].values()
                                                                   for flop in flops))
    for unit, enables in ordered:
        label = code(unit) if unit.startswith("u_") else unit
        rest = []
        others = 0
        first = True
        for enable, flops in sorted(enables.items(), key=lambda item: -sum(flop[3] for flop in item[1])):
            if enable == "every cycle" or len(flops) >= shown_flops:
                text = enable if enable == "every cycle" else " or ".join(
                    f"logic of {', '.join(code(name) for name in part[9:].split(', '))}"
                    if part.startswith("logic of ") else code(part) for part in enable.split(" or "))
                rows.append(line(label if first else "", text, flops))
                first = False
            else:
                rest.extend(flops)
                others += 1
        if rest:
            rows.append(line(label if first else "", f"{others} other enable{'s' if others > 1 else ''}", rest))
    every = [flop for enables in rows_by_unit.values() for enable, flops in enables.items()
             if enable == "every cycle" for flop in flops]
    held = [flop for enables in rows_by_unit.values() for enable, flops in enables.items()
            if enable != "every cycle" for flop in flops]
    if held:
        rows.append(["all", "an enable", *line("", "", held)[2:]])
    if every:
        rows.append(["", "every cycle", *line("", "", every)[2:]])
    text = table(["unit", "loaded by", "flops", "share of cycles loaded", "Q changes per cycle", "power (mW)"], rows)
    return text, idle


def repair_table(power, cells):
    sums = collections.defaultdict(lambda: [0, 0.0, 0.0, collections.Counter()])
    for name, (master, area, group) in cells.items():
        cause = repair_cause(name, master)
        if cause is None:
            continue
        if name not in power:
            stop(f"{name} is not in the power table")
        row = sums[cause]
        row[0] += 1
        row[1] += area
        row[2] += power[name][4]
        row[3][master] += 1
    rows = []
    for cause, _, label in REPAIR:
        if cause not in sums:
            rows.append([label, "0", "", "", "", ""])
            continue
        number, area, total, masters = sums[cause]
        rows.append([label, count(number), drives(masters.elements()), f"{area:,.0f}", mw(total),
                     f"{total / number * 1e6:.2f}"])
    number = sum(row[0] for row in sums.values())
    area = sum(row[1] for row in sums.values())
    total = sum(row[2] for row in sums.values())
    rows.append(["all", count(number), "", f"{area:,.0f}", mw(total), f"{total / max(number, 1) * 1e6:.2f}"])
    return table(["cause", "cells", "cells by size", "area (um2)", "power (mW)", "per cell (uW)"], rows)


def main():
    if len(sys.argv) != 5:
        stop("usage: power_tables.py RUN NETWORK OUT COMMAND")
    run, network_path, out, command = sys.argv[1:]
    report = read_report(f"{run}/report.json")
    power = read_instances(f"{run}/power/instances.tsv")
    activity = read_activity(f"{run}/activity/activity.tcl")
    network = read_network(network_path)
    functions = {key: compile_function(text) for key, text in network["function"].items()}
    for name in network["clock_cell"]:
        if name not in power:
            stop(f"clock cell {name} is not in the power table")
    for sink in network["sink"]:
        if sink[1].rsplit("/", 1)[0] not in power:
            stop(f"register {sink[1]} is not in the power table")
    figures = report["figures"]

    gates, _ = gate_table(network, power, activity)
    flops, idle = free_flop_table(network, power, activity, functions)
    idle_text = (f"{count(len(idle))} flops on ``clk_core`` outside any gate never change Q on the workload. "
                 f"They take {sum(idle) / len(idle) * 1e6:.2f} uW each, the cost of the clock at a flop."
                 if idle else "Every flop on ``clk_core`` outside a gate changes Q on the workload.")
    parts = [
        f".. Generated by {command}; do not edit.",
        "",
        f"Power and activity of the sign-off run in ``{run}``, typical corner, on its workload. "
        "Clock network, loads and arrivals from the database and SPEF named in the command.",
        "",
        section("Power by group", group_table(report, power, network["cell"])),
        section("Power by unit", unit_table(power, network["cell"])),
        section("Clock network by kind", clock_kind_table(network, power)),
        section("Clock network by level", clock_level_table(network, power)),
        section("Insertion delay and skew", insertion_table(network) + "\n\n" + signoff_clock_table(report)),
        section("Clock gates", gates),
        section("Flops on ungated clocks", flops + "\n\n" + idle_text),
        section("Repair buffers and hold cells", repair_table(power, network["cell"])),
    ]
    text = "\n".join(parts).rstrip() + "\n"
    try:
        with open(out + ".tmp", "w") as file:
            file.write(text)
        os.replace(out + ".tmp", out)
    except OSError as error:
        stop(f"cannot write {out}: {error.strerror}")
    print(f"power tables: {out}")


if __name__ == "__main__":
    main()
