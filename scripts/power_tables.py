#!/usr/bin/env python3
import argparse
import csv
import functools
import json
import re
import sys
import time
from collections import Counter, defaultdict
from pathlib import Path

POWER_KEYS = ["power_mw", "internal_power_mw", "switching_power_mw", "leakage_power_mw", "clock_power_mw",
              "sequential_power_mw", "combinational_power_mw", "macro_power_mw", "workload_ns"]
TSV_COLUMNS = ["instance", "cell", "internal_w", "switching_w", "leakage_w", "total_w"]
SRAM_PREFIX = "RM_IHPSG13_1P_"
SUM_TOLERANCE = 0.005


class InputError(Exception):
    pass


def need(condition, message):
    if not condition:
        raise InputError(message)


def open_text(path):
    need(path.is_file(), f"missing file {path}")
    return path.read_text()


# report.json

def read_report(folder):
    path = folder / "report.json"
    try:
        report = json.loads(open_text(path))
    except json.JSONDecodeError as error:
        raise InputError(f"{path}: not JSON ({error})")
    need(isinstance(report, dict) and isinstance(report.get("name"), str), f"{path}: no level name")
    power = report.get("checks", {}).get("power")
    need(isinstance(power, dict) and "figures" in power, f"{path}: no power check with figures")
    figures = {}
    for key in POWER_KEYS:
        entry = power["figures"].get(key)
        need(isinstance(entry, dict) and isinstance(entry.get("value"), (int, float)),
             f"{path}: power figures lack {key}")
        figures[key] = float(entry["value"])
    periods = {}
    for item in power.get("items", []):
        found = re.search(r"runs (\w+) at ([\d.]+) ns", item.get("text", ""))
        if item.get("name", "").startswith("period/") and found:
            periods[found.group(1)] = float(found.group(2))
    need("clk" in periods, f"{path}: the power check states no period for clk")
    return {"name": report["name"], "figures": figures, "periods": periods,
            "notes": power.get("notes", []), "items": power.get("items", [])}


# power/instances.tsv

def read_instances(folder):
    path = folder / "power" / "instances.tsv"
    rows = {}
    need(path.is_file(), f"missing file {path}")
    with open(path) as table:
        reader = csv.DictReader(table, delimiter="\t")
        missing = [column for column in TSV_COLUMNS if column not in (reader.fieldnames or [])]
        need(not missing, f"{path}: missing column {', '.join(missing)}")
        for row in reader:
            try:
                watts = [float(row[column]) for column in TSV_COLUMNS[2:]]
            except (TypeError, ValueError):
                raise InputError(f"{path}: unparsed line {reader.line_num}")
            rows[row["instance"]] = (row["cell"], *watts)
    need(rows, f"{path}: no instances")
    return rows


# liberty views named by the power run

def read_libraries(folder):
    path = folder / "power" / "power.tcl"
    found = re.search(r"set ::so::libs \[list ([^\]]*)\]", open_text(path))
    need(found, f"{path}: no list of libraries")
    cells = {}
    for name in re.findall(r'"([^"]+)"', found.group(1)):
        library = Path(name) if Path(name).is_absolute() else folder / "power" / name
        cells.update(read_liberty(library))
    return cells


LIBERTY_TOKEN = re.compile(r'/\*.*?\*/|(\w+)\s*\(([^)]*)\)\s*\{|\}|(\w+)\s*:\s*("[^"]*"|[^;\n]*)\s*;', re.S)


def read_liberty(path):
    cells = {}
    stack = []
    cell = pin = None
    for token in LIBERTY_TOKEN.finditer(open_text(path)):
        group, argument, attribute, value = token.groups()
        if token.group(0).startswith("/*"):
            continue
        if group:
            stack.append(group)
            name = argument.strip().strip('"')
            if group == "cell" and len(stack) == 2:
                cell = cells[name] = {"pins": {}, "flop": False, "latch": False, "gate": False}
            elif cell is not None and stack[-2] == "cell":
                if group in ("pin", "bus"):
                    pin = cell["pins"][name] = {"direction": "", "clock": False, "function": ""}
                elif group == "ff":
                    cell["flop"] = True
                elif group in ("latch", "statetable"):
                    cell["latch"] = True
        elif attribute:
            value = value.strip().strip('"')
            if attribute == "clock_gating_integrated_cell" and stack[-1] == "cell":
                cell["gate"] = True
            elif pin is not None and stack[-1] in ("pin", "bus"):
                if attribute == "direction":
                    pin["direction"] = value
                elif attribute == "clock":
                    pin["clock"] = value == "true"
                elif attribute == "function":
                    pin["function"] = value
        else:
            need(stack, f"{path}: unbalanced braces")
            closed = stack.pop()
            if closed in ("pin", "bus") and len(stack) == 2:
                pin = None
            elif closed == "cell" and len(stack) == 1:
                cell = None
    need(cells, f"{path}: no cells")
    return cells


# activity/activity.tcl

ACTIVITY_LINE = re.compile(r'set "::so::activity\((.+)\)" \{(\S+) (\S+)\}$')


def read_activity(folder):
    path = folder / "activity" / "activity.tcl"
    activity = {}
    depth = None
    for number, line in enumerate(open_text(path).splitlines(), 1):
        line = line.strip()
        found = ACTIVITY_LINE.match(line)
        # The table is followed by the loop that applies it, which must be a closed block holding no figure.
        if depth is None and line.startswith("foreach "):
            depth = 0
        if depth is not None:
            need(not found, f"{path}: unparsed line {number}")
            depth += line.count("{") - line.count("}")
        elif found:
            try:
                activity[re.sub(r"\\(.)", r"\1", found.group(1))] = (float(found.group(2)), float(found.group(3)))
            except ValueError:
                raise InputError(f"{path}: unparsed line {number}")
        else:
            need(not line, f"{path}: unparsed line {number}")
    need(activity, f"{path}: no activity")
    need(not depth, f"{path}: unclosed block at the end")
    return activity


# layout/final.v

NAME = r"(?:\\\S+|[A-Za-z_][\w$]*(?:\[\d+\])?)"
DECLARATION = re.compile(r"(input|output|inout|wire)\s+(?:\[(\d+):(\d+)\]\s*)?(" + NAME + r")$", re.S)
INSTANCE = re.compile(r"([A-Za-z_]\w*)\s+(" + NAME + r")\s*\((.*)\)$", re.S)
CONNECTION = re.compile(r"\.(\w+)\s*\(\s*(\{[^}]*\}|" + NAME + r")?\s*\)")


def plain(name):
    return name[1:] if name.startswith("\\") else name


def read_netlist(folder):
    path = folder / "layout" / "final.v"
    text = open_text(path)
    ports = {}
    cells = {}
    module = None
    for statement in text.split(";"):
        statement = statement.strip()
        if not statement:
            continue
        if statement.startswith("module "):
            need(module is None, f"{path}: more than one module")
            module = statement.split()[1].split("(")[0]
            continue
        if statement == "endmodule":
            continue
        statement = statement.removeprefix("endmodule").strip()
        found = DECLARATION.match(statement)
        if found:
            kind, high, low, name = found.groups()
            if kind != "wire":
                bits = [""] if high is None else [f"[{bit}]" for bit in range(int(low), int(high) + 1)]
                for bit in bits:
                    ports[plain(name) + bit] = kind
            continue
        found = INSTANCE.match(statement)
        need(found, f"{path}: unparsed statement {statement[:80]!r}")
        master, name, body = found.groups()
        pins = {}
        for pin, net in CONNECTION.findall(body):
            if net.startswith("{"):
                bits = [plain(bit.strip()) for bit in net[1:-1].split(",")]
                for index, bit in enumerate(bits):
                    pins[f"{pin}[{len(bits) - 1 - index}]"] = bit
            elif net:
                pins[pin] = plain(net)
        need(not CONNECTION.sub("", body).strip(" ,\n\t"), f"{path}: unparsed connections of {plain(name)}")
        cells[plain(name)] = (master, pins)
    need(module and cells, f"{path}: no module with instances")
    return module, ports, cells


# counted bench instance

def read_bench_place(folder):
    path = folder / "activity" / "flat.sv"
    found = re.search(r'so_here = \$sformatf\("%m"\) == "([^"]+)"', open_text(path))
    need(found, f"{path}: no counted instance")
    return found.group(1)


# liberty functions over truth tables

def compile_function(text):
    tokens = re.findall(r"[A-Za-z_][\w\[\]]*|[01]|[!'*&+|^()]", text)
    position = 0

    def peek():
        return tokens[position] if position < len(tokens) else None

    def take():
        nonlocal position
        position += 1
        return tokens[position - 1]

    def either():
        node = both()
        while peek() in ("+", "|"):
            take()
            node = f"({node}|{both()})"
        return node

    def both():
        node = differ()
        while peek() is not None and peek() not in ("+", "|", ")"):
            if peek() in ("*", "&"):
                take()
            node = f"({node}&{differ()})"
        return node

    def differ():
        node = negation()
        while peek() == "^":
            take()
            node = f"({node}^{negation()})"
        return node

    def negation():
        if peek() == "!":
            take()
            return f"(mask^{negation()})"
        node = primary()
        while peek() == "'":
            take()
            node = f"(mask^{node})"
        return node

    def primary():
        token = take()
        if token == "(":
            node = either()
            need(take() == ")", f"unparsed function {text!r}")
            return node
        if token in ("0", "1"):
            return "0" if token == "0" else "mask"
        need(token and re.match(r"[A-Za-z_]", token), f"unparsed function {text!r}")
        return f"value[{token!r}]"

    try:
        body = either()
        need(position == len(tokens), f"unparsed function {text!r}")
    except IndexError:
        raise InputError(f"unparsed function {text!r}")
    return eval(f"lambda mask, value: {body}")


# connectivity and cell kinds

def pin_direction(library, master, pin):
    view = library.get(master)
    need(view is not None, f"no Liberty view for {master}")
    entry = view["pins"].get(pin) or view["pins"].get(pin.split("[")[0])
    need(entry is not None, f"the Liberty view of {master} has no pin {pin}")
    return entry["direction"]


def cell_kind(level, master):
    cache = level["kinds"]
    if master in cache:
        return cache[master]
    view = level["library"][master]
    outputs = {pin: entry for pin, entry in view["pins"].items() if entry["direction"] == "output"}
    inputs = [pin for pin, entry in view["pins"].items() if entry["direction"] == "input"]
    kind = "logic"
    if master == level.get("partition"):
        kind = "partition"
    elif master.startswith(SRAM_PREFIX):
        kind = "sram"
    elif view["gate"]:
        kind = "gate"
    elif view["flop"]:
        kind = "flop"
    elif view["latch"]:
        kind = "latch"
    elif not outputs:
        kind = "diode" if inputs else "filler"
    elif not inputs and len(outputs) == 1:
        kind = "tie"
    elif not all(entry["function"] for entry in outputs.values()):
        kind = "other"
    elif len(inputs) == 1 and len(outputs) == 1:
        function = compile_function(next(iter(outputs.values()))["function"])
        table = (function(1, {inputs[0]: 0}), function(1, {inputs[0]: 1}))
        kind = {(0, 1): "buffer", (1, 0): "inverter"}.get(table, "logic")
    cache[master] = kind
    return kind


def connect(level):
    missing = sorted({master for master, pins in level["cells"].values()} - set(level["library"]))
    need(not missing, f"{level['folder']}: the power run reads no Liberty view of {', '.join(missing)}")
    driver = {}
    loads = defaultdict(list)
    for name, direction in level["ports"].items():
        if direction == "input":
            driver[name] = ("", name)
        else:
            loads[name].append(("", name))
    for name, (master, pins) in level["cells"].items():
        for pin, net in pins.items():
            if pin_direction(level["library"], master, pin) == "output":
                driver[net] = (name, pin)
            else:
                loads[net].append((name, pin))
    level["driver"] = driver
    level["loads"] = loads
    level["kind"] = {name: cell_kind(level, master) for name, (master, pins) in level["cells"].items()}


def outputs_of(level, name):
    master, pins = level["cells"][name]
    return [net for pin, net in pins.items() if pin_direction(level["library"], master, pin) == "output"]


def inputs_of(level, name):
    master, pins = level["cells"][name]
    return [(pin, net) for pin, net in pins.items() if pin_direction(level["library"], master, pin) == "input"]


def clock_pin(level, name):
    master, pins = level["cells"][name]
    for pin, net in pins.items():
        if level["library"][master]["pins"].get(pin, {}).get("clock"):
            return pin, net
    return None, None


# clock trees from the root ports

def trace_clocks(level):
    tree = {}
    for root in level["roots"]:
        stage = [(root, 1, False)]
        while stage:
            net, depth, gated = stage.pop()
            for name, pin in level["loads"].get(net, []):
                kind = level["kind"].get(name)
                if name in tree or kind not in ("buffer", "inverter", "gate"):
                    continue
                if kind == "gate" and pin != clock_pin(level, name)[0]:
                    continue
                tree[name] = (root, depth, gated)
                stage += [(output, depth + 1, gated or kind == "gate") for output in outputs_of(level, name)]
    level["tree"] = tree

    owner = {}
    for name, kind in level["kind"].items():
        if kind not in ("flop", "sram", "partition"):
            continue
        pin, net = clock_pin(level, name)
        if net is None:
            continue
        while True:
            source, source_pin = level["driver"].get(net, (None, None))
            if source == "" and source_pin in level["roots"]:
                owner[name] = ("free", source_pin)
                break
            if source and level["kind"][source] == "gate":
                owner[name] = ("gate", source)
                break
            if not source or level["kind"][source] not in ("buffer", "inverter"):
                owner[name] = ("other", net)
                break
            net = inputs_of(level, source)[0][1]
    level["owner"] = owner


# units of the cells

def unit_by_name(level, name):
    for pattern, unit in level["rules"]:
        found = re.match(pattern, name)
        if found:
            return unit(found) if callable(unit) else unit
    return None


def attribute(level):
    unit = {}
    how = {}
    for name in level["instances"]:
        if name in level["tree"] and level["kind"].get(name) != "gate":
            unit[name], how[name] = "clock tree", "clock tree"
            continue
        named = unit_by_name(level, name)
        if named:
            unit[name], how[name] = named, "name"
    uncovered = sorted({name.split(".")[0] for name in level["cells"] if "." in name and name not in unit})
    need(not uncovered, f"{level['name']}: no unit rule covers the hierarchy {', '.join(uncovered[:5])}")
    silent = set(level["nonvoting"])
    rank = {choice: index for index, choice in enumerate(level["order"])}
    open_cells = [name for name in level["cells"] if name not in unit]

    def voters(name):
        votes = Counter()
        for net in outputs_of(level, name):
            for load, pin in level["loads"].get(net, []):
                if load and unit.get(load) and unit[load] not in silent and level["kind"][load] != "partition":
                    votes[unit[load]] += 1
        return votes

    def drivers(name):
        votes = Counter()
        for pin, net in inputs_of(level, name):
            source, source_pin = level["driver"].get(net, (None, None))
            if source == "":
                votes[level["port_unit"]] += 1
            elif source and unit.get(source) and level["kind"][source] != "partition":
                votes[unit[source]] += 1
        return votes

    def settle(cells, neighbours, vote, label):
        waiting = set(cells)
        pending = {name: {other for other in neighbours(name) if other in waiting and other != name} for name in cells}
        users = defaultdict(set)
        for name, others in pending.items():
            for other in others:
                users[other].add(name)
        ready = [name for name in cells if not pending[name]]
        left = []
        while waiting:
            if not ready:
                ready = [min(waiting)]
            name = ready.pop()
            if name not in waiting:
                continue
            waiting.discard(name)
            votes = vote(name)
            if votes:
                best = max(votes.values())
                unit[name] = min((rank.get(choice, len(rank)), choice) for choice, count in votes.items()
                                 if count == best)[1]
                how[name] = label
            else:
                left.append(name)
            for user in users[name]:
                pending[user].discard(name)
                if not pending[user] and user in waiting:
                    ready.append(user)
        return left

    def loads_of(name):
        return {load for net in outputs_of(level, name) for load, pin in level["loads"].get(net, []) if load}

    def sources_of(name):
        return {level["driver"].get(net, ("", ""))[0] for pin, net in inputs_of(level, name)} - {""}

    def beside(name):
        votes = Counter()
        for pin, net in inputs_of(level, name):
            for load, load_pin in level["loads"].get(net, []):
                if load and load != name and unit.get(load) and unit[load] not in silent \
                        and level["kind"][load] != "partition":
                    votes[unit[load]] += 1
        return votes

    left = settle(open_cells, loads_of, voters, "cells driven")
    left = settle(left, sources_of, drivers, "driver")
    left = settle(left, lambda name: set(), beside, "cells beside")
    for name in left:
        unit[name], how[name] = level["top_unit"], "level top"
    for name in level["instances"]:
        if name not in unit:
            unit[name], how[name] = level["top_unit"], "level top"
    level["unit"] = unit
    level["how"] = how


# flops that hold through their D logic

CONE_DEPTH = 4
CONE_LEAVES = 14


@functools.cache
def leaf_patterns(count):
    size = 1 << count
    patterns = []
    for index in range(count):
        pattern = ((1 << (1 << index)) - 1) << (1 << index)
        length = 1 << (index + 1)
        while length < size:
            pattern |= pattern << length
            length *= 2
        patterns.append(pattern)
    return (1 << size) - 1, patterns


def hold_cone(level, name):
    master, pins = level["cells"][name]
    q, d = pins.get("Q"), pins.get("D")
    if q is None or d is None:
        return None
    expanded = {}
    leaves = [q]
    queue = [(d, 0)]
    while queue:
        net, depth = queue.pop(0)
        if net in expanded or net in leaves:
            continue
        source = level["driver"].get(net, ("", ""))[0]
        kind = level["kind"].get(source)
        step = depth if kind in ("buffer", "inverter", "tie") else depth + 1
        if kind not in ("logic", "buffer", "inverter", "tie") or step > CONE_DEPTH \
                or (kind == "logic" and len(leaves) + len(queue) >= CONE_LEAVES):
            leaves.append(net)
            continue
        expanded[net] = source
        queue += [(input_net, step) for pin, input_net in inputs_of(level, source)]
    mask, patterns = leaf_patterns(len(leaves))
    values = dict(zip(leaves, patterns))

    def evaluate(net):
        if net not in values:
            source = expanded[net]
            source_master, source_pins = level["cells"][source]
            pin = next(pin for pin, output in source_pins.items() if output == net)
            function = level["functions"].get((source_master, pin))
            if function is None:
                text = level["library"][source_master]["pins"][pin]["function"]
                function = level["functions"][(source_master, pin)] = compile_function(text)
            inputs = {input_pin: evaluate(input_net) for input_pin, input_net in inputs_of(level, source)}
            values[net] = function(mask, inputs)
        return values[net]

    # Q is leaf 0, so each even position of a truth table and the odd one after it differ in Q alone.
    result = evaluate(d)
    low = mask ^ patterns[0]
    with_zero = result & low
    with_one = (result >> 1) & low
    holds = (mask ^ with_zero) & with_one & low
    loads = (mask ^ (with_zero ^ with_one)) & low
    changes = (with_zero | (mask ^ with_one)) & low
    if not holds or not changes:
        return None
    path = [source for net, source in expanded.items() if (values[net] ^ (values[net] >> 1)) & low]
    return "load-enable" if loads else "count or toggle", path


def load_enables(level):
    found = {}
    for name, kind in level["kind"].items():
        if kind == "flop" and not name.startswith("spare_"):
            cone = hold_cone(level, name)
            if cone is not None:
                found[name] = cone
    level["load_enables"] = found


# units of each level

def half(index):
    return "crossbar, south half" if int(index) // 2 == 0 else "crossbar, north half"


SLICE_RULES = [
    (r"u_ingress\.", "ingress"),
    (r"u_hash\.", "hash"),
    (r"u_window\.", "reorder window"),
    (r"u_bank\.u_mbist\.", "memory test"),
    (r"u_bank\.g_queue\[", "bank, request queues"),
    (r"u_bank\.g_way\[\d+\]\.u_sram\.", "bank, SRAMs"),
    (r"u_bank\.(u_)?(capture|compare|brsp)_", "bank, capture and compare"),
    (r"u_bank\.", "bank, engine and write path"),
    (r"u_result\.", "result"),
    (r"u_mgmt_receiver\.", "FDB management link"),
    (r"spare_", "spares"),
    (r"(input|output)\d+$", "port buffers"),
    (r"FILLER_", "fillers"),
    (r"[^.]+\$_DFF", "slice top level"),
]
SLICE_ORDER = ["ingress", "hash", "reorder window", "bank, request queues", "bank, capture and compare",
               "bank, SRAMs", "bank, engine and write path", "result", "FDB management link", "memory test",
               "slice top level", "clock tree", "spares", "port buffers", "fillers"]

TOP_RULES = [
    (r"u_slice(\d)$", lambda found: f"slice {found.group(1)} (macro)"),
    (r"u_crossbar\.g_queue_bank\[\d+\]\.g_queue_source\[(\d+)\]", lambda found: half(found.group(1))),
    (r"u_crossbar\.g_inbound_bank\[(\d+)\]", lambda found: half(found.group(1))),
    (r"u_crossbar\.g_link\[", "crossbar links"),
    (r"u_crossbar\.(?:g_bank|g_answer|breq_valid)\[(\d+)\]", lambda found: half(found.group(1))),
    (r"u_crossbar\.xreq_credit\[(\d+)\]", lambda found: half(int(found.group(1)) // 4)),
    (r"u_crossbar\.xrsp_valid\[(\d+)\]", lambda found: half(int(found.group(1)) % 4)),
    (r"u_crossbar\.", "crossbar, learn epochs"),
    (r"u_vlan\.g_memory\[\d+\]\.u_sram\.", "VLAN stage, SRAMs"),
    (r"u_vlan\.", "VLAN stage"),
    (r"u_control\.u_protection\.u_sram\.", "protection, MEP SRAM"),
    (r"u_control\.u_protection\.", "protection"),
    (r"u_control\.", "control and APB"),
    (r"u_mgmt_sender\.", "FDB management link"),
    (r"u_mbist\.|mbist_fail\[", "memory test"),
    (r"u_out\d+\.", "output stage"),
    (r"u_core_reset\.|u_apb_reset\.|slice_reset_retimed\[", "reset synchronizers"),
    (r"port_buffer_", "port column"),
    (r"spare_", "spares"),
    (r"FILLER_", "fillers"),
]
TOP_ORDER = ["crossbar, south half", "crossbar, north half", "crossbar links", "crossbar, learn epochs",
             "VLAN stage", "VLAN stage, SRAMs", "protection", "protection, MEP SRAM", "control and APB",
             "FDB management link", "output stage", "memory test", "reset synchronizers", "top level",
             "clock tree", "spares", "port column", "fillers",
             "slice 0 (macro)", "slice 1 (macro)", "slice 2 (macro)", "slice 3 (macro)"]

LEVELS = {
    "fe_slice": {"rules": SLICE_RULES, "order": SLICE_ORDER, "top_unit": "slice top level",
                 "port_unit": "port buffers", "nonvoting": ["port buffers", "spares", "fillers", "clock tree"]},
    "maduraite_fe": {"rules": TOP_RULES, "order": TOP_ORDER, "top_unit": "top level", "port_unit": "port column",
                     "nonvoting": ["port column", "spares", "fillers", "clock tree"]},
}


def load_level(folder, partition=None):
    level = {"folder": folder, "report": read_report(folder), "instances": read_instances(folder),
             "library": read_libraries(folder), "activity": read_activity(folder), "kinds": {}, "functions": {},
             "partition": partition}
    level["name"], level["ports"], level["cells"] = read_netlist(folder)
    need(level["name"] in LEVELS, f"{folder}: no units are defined for level {level['name']}")
    need(level["report"]["name"] == level["name"],
         f"{folder}: report.json is of {level['report']['name']}, the netlist of {level['name']}")
    level.update(LEVELS[level["name"]])
    level["roots"] = [clock for clock in level["report"]["periods"] if level["ports"].get(clock) == "input"]
    need(level["roots"], f"{folder}: no clock port of the power check is a port of the netlist")
    missing = [name for name in level["cells"] if name not in level["instances"]]
    need(not missing, f"{folder}: instances.tsv lacks {len(missing)} cells of the netlist, such as {missing[:1]}")
    connect(level)
    trace_clocks(level)
    attribute(level)
    load_enables(level)
    return level


def rate(level, key):
    need(key in level["activity"], f"{level['folder'] / 'activity' / 'activity.tcl'}: no activity for {key}")
    return level["activity"][key]


def milliwatts(level, name):
    return level["instances"][name][4] * 1e3


# tables

def table(headers, rows):
    if not rows:
        return "None.\n"
    rows = [[str(cell) for cell in row] for row in rows]
    widths = [max([len(header)] + [len(row[index]) for row in rows]) for index, header in enumerate(headers)]
    rule = " ".join("=" * width for width in widths)
    lines = [rule, " ".join(str(header).ljust(width) for header, width in zip(headers, widths)).rstrip(), rule]
    lines += [" ".join(cell.ljust(width) for cell, width in zip(row, widths)).rstrip() for row in rows]
    return "\n".join(lines + [rule, ""])


def heading(text, mark):
    return f"{text}\n{mark * len(text)}\n"


def mw(value):
    return f"{round(value, 3) + 0.0:.3f}"


def count(value):
    return f"{value:,.0f}"


def group_name(name):
    return re.sub(r"\[\d+\]", "[*]", name)


def cycles(level, clock="clk"):
    return level["report"]["figures"]["workload_ns"] / level["report"]["periods"][clock]


def unit_rows(level, slice_level):
    sums = defaultdict(lambda: [0, 0, 0.0, 0.0, 0.0, 0.0])
    for name, (master, internal, switching, leakage, total) in level["instances"].items():
        row = sums[level["unit"][name]]
        row[0] += 1
        row[1] += level["kind"].get(name) == "flop"
        # The top's instance table gives a slice no power, so it counts with its own run.
        if level["kind"].get(name) == "partition":
            figures = slice_level["report"]["figures"]
            internal, switching, leakage, total = (figures[key] / 1e3 for key in
                                                   ("internal_power_mw", "switching_power_mw",
                                                    "leakage_power_mw", "power_mw"))
        for index, value in enumerate((internal, switching, leakage, total)):
            row[2 + index] += value * 1e3
    rank = {unit: index for index, unit in enumerate(level["order"])}
    return sorted(sums.items(), key=lambda item: (rank.get(item[0], len(rank)), item[0]))


def check_total(level, rows):
    total = sum(row[5] for unit, row in rows)
    signoff = level["report"]["figures"]["power_mw"]
    need(abs(total - signoff) <= SUM_TOLERANCE * signoff,
         f"{level['name']}: the units add up to {total:.3f} mW against {signoff:.3f} mW at sign-off")
    return total


def check_partition(top, slice_level):
    partitions = [name for name, kind in top["kind"].items() if kind == "partition"]
    if not partitions:
        return
    noted = None
    for note in top["report"]["notes"]:
        found = re.search(r"each (\S+) counts with the ([\d.]+) mW of its own run", note)
        if found and found.group(1) == slice_level["name"]:
            noted = float(found.group(2))
    need(noted is not None, f"{top['folder'] / 'report.json'}: the power check does not say how "
                            f"{slice_level['name']} counts")
    own = slice_level["report"]["figures"]["power_mw"]
    need(abs(noted - own) <= 0.006, f"the top counts {slice_level['name']} with {noted} mW, "
                                    f"its own folder gives {own:.3f} mW")


def gate_rows(level):
    flops = defaultdict(list)
    for name, (how, owner) in level["owner"].items():
        if how == "gate" and level["kind"][name] == "flop":
            flops[owner].append(name)
    rows = []
    for gate, (root, depth, gated) in sorted(level["tree"].items()):
        if level["kind"][gate] != "gate":
            continue
        clock_rate = rate(level, root)[0]
        enabled = rate(level, gate + ".GCLK")[0] / clock_rate if clock_rate else 0.0
        duty = rate(level, gate + ".GATE")[1]
        rows.append((gate, level["unit"][gate], root, enabled, duty, len(flops[gate]),
                     sum(milliwatts(level, flop) for flop in flops[gate]), milliwatts(level, gate)))
    return rows


def clock_tree_rows(level):
    rows = defaultdict(lambda: [0, 0, 0, 0.0, 0.0, 0, 0.0])
    for name, (root, depth, gated) in level["tree"].items():
        row = rows[(root, depth)]
        kind = level["kind"][name]
        row[("buffer", "inverter", "gate").index(kind)] += 1
        row[4 if kind == "gate" else 3] += milliwatts(level, name)
        if gated and kind != "gate":
            row[5] += 1
            row[6] += milliwatts(level, name)
    return sorted(rows.items())


def sram_rows(level, needed):
    rows = []
    for name, kind in sorted(level["kind"].items()):
        if kind != "sram":
            continue
        total = cycles(level)
        enabled, reads, writes = (rate(level, f"{name}.{pin}")[1] * total for pin in ("A_MEN", "A_REN", "A_WEN"))
        given = needed.get((level["name"], name)) if needed is not None else None
        wanted = (given or {}).get("needed_reads", "not given"), (given or {}).get("needed_writes", "not given"), \
            (given or {}).get("how", "")
        rows.append((name, level["unit"][name], level["cells"][name][0].removeprefix(SRAM_PREFIX), enabled, reads,
                     writes, *wanted, milliwatts(level, name)))
    return rows


def read_needed(path, levels):
    need(path.is_file(), f"missing file {path}")
    with open(path) as table:
        reader = csv.DictReader(table)
        columns = ["level", "instance", "needed_reads", "needed_writes", "how"]
        missing = [column for column in columns if column not in (reader.fieldnames or [])]
        need(not missing, f"{path}: missing column {', '.join(missing)}")
        needed = {}
        for row in reader:
            level = levels.get(row["level"])
            need(level is not None and level["kind"].get(row["instance"]) == "sram",
                 f"{path}: line {reader.line_num} names no SRAM of a level read here")
            needed[(row["level"], row["instance"])] = row
    return needed


def hold_rows(level):
    rows = defaultdict(lambda: [0, 0, 0, 0.0, set(), 0.0, set()])
    for flop, (kind, path) in level["load_enables"].items():
        row = rows[level["unit"][flop]]
        row[0 if kind == "load-enable" else 1] += 1
        row[3] += milliwatts(level, flop)
        row[4].update(path)
        if level["owner"].get(flop, ("",))[0] == "free":
            row[2] += 1
            row[5] += milliwatts(level, flop)
            row[6].update(path)
    rank = {unit: index for index, unit in enumerate(level["order"])}
    return [(unit, row[0], row[1], row[2], row[3], sum(milliwatts(level, cell) for cell in row[4]),
             row[5] + sum(milliwatts(level, cell) for cell in row[6]))
            for unit, row in sorted(rows.items(), key=lambda item: rank.get(item[0], len(rank)))]


def document(slice_level, top, needed, folders):
    levels = (slice_level, top)
    slices = sum(kind == "partition" for kind in top["kind"].values())
    total_item = next((item["text"] for item in top["report"].get("items", []) if item.get("name") == "total"), "")
    run = re.search(r"on the run (\S+), mode (\S+), corner (\S+)", total_item)
    need(run, f"{top['folder'] / 'report.json'}: the power check names no run, mode and corner")
    slice_figures, top_figures = slice_level["report"]["figures"], top["report"]["figures"]
    need(abs(slice_figures["workload_ns"] - top_figures["workload_ns"]) < 1.0,
         f"the slice's workload lasts {slice_figures['workload_ns']} ns, the top's {top_figures['workload_ns']} ns")
    out = [heading("Power tables", "="),
           f"This file is generated by scripts/power_tables.py from the sign-off folders ``{folders[0]}`` and "
           f"``{folders[1]}`` and must not be edited by hand.\n",
           f"The figures are the sign-off's power on the testbench's run {run.group(1)} in mode {run.group(2)} at "
           f"the corner {run.group(3)}. The run lasts {count(top_figures['workload_ns'])} ns, which is "
           f"{count(cycles(top))} cycles of ``clk``. The slice's own run counts the activity of "
           f"``{slice_level['place']}`` in the testbench, and the top counts each of its {slices} slices with "
           f"that run, so every slice carries the activity of slice 0. The power checks note the following:\n"]
    out += [f"* {level['name']}: {note}" for level in levels for note in level["report"]["notes"]]
    out.append("")

    # by kind
    out.append(heading("Power by kind", "-"))
    kinds = [("total", "power_mw"), ("internal", "internal_power_mw"), ("switching", "switching_power_mw"),
             ("leakage", "leakage_power_mw"), ("clock", "clock_power_mw"), ("sequential", "sequential_power_mw"),
             ("combinational", "combinational_power_mw"), ("macro", "macro_power_mw")]
    rows = []
    for label, key in kinds:
        die = top_figures[key]
        if key in ("internal_power_mw", "switching_power_mw", "leakage_power_mw", "clock_power_mw",
                   "sequential_power_mw", "combinational_power_mw"):
            die += slices * slice_figures[key]
        elif key == "macro_power_mw":
            die += slices * (slice_figures[key] - slice_figures["power_mw"])
        rows.append((label, mw(slice_figures[key]), mw(top_figures[key]), mw(die)))
    out.append(table(["Power (mW)", slice_level["name"], top["name"], "die, slices expanded"], rows))
    out.append(f"The die draws {top_figures['power_mw']:.2f} mW at typical as sign-off counts it, which is the "
               f"top's total with each slice as a macro of {slice_figures['power_mw']:.2f} mW. At the top the "
               f"internal, switching and leakage parts cover the top's own cells and SRAMs alone, and the slices "
               f"enter through the macro part. The last column puts the parts of the {slices} slices in their "
               f"place.\n")

    # by unit
    out.append(heading("Power by unit", "-"))
    out.append("Every instance of a level's final netlist counts in exactly one unit, by these rules in turn:\n\n"
               "#. Buffers and inverters reached from a clock port through buffers, inverters and clock gates form "
               "the clock tree.\n"
               "#. A cell whose name carries the RTL hierarchy takes the unit of the first name rule below that "
               "matches it.\n"
               "#. A cell without hierarchy in its name takes the unit that most of the cell pins it drives belong "
               "to, through other such cells. These are the synthesized logic cells, whose names lost the "
               "hierarchy when the design was flattened, and the repair, fan-out and hold buffers and tie cells "
               "that the flow added. Pins of slices, port buffers, spares and the clock tree are not counted.\n"
               "#. Where no such pin is left, the cell takes the unit that most of its drivers belong to, with a "
               "port counting to the port buffers.\n"
               "#. An antenna diode on a net that a slice drives takes the unit of the other loads of its net.\n"
               "#. What is still left counts to the level's top.\n")
    unit_tables = {}
    for level in levels:
        rows = unit_rows(level, slice_level)
        unit_tables[level["name"]] = rows
        total = check_total(level, rows)
        signoff = level["report"]["figures"]["power_mw"]
        out.append(heading(level["name"], "~"))
        body = [(unit, count(row[0]), count(row[1]), mw(row[2]), mw(row[3]), mw(row[4]), mw(row[5]),
                 f"{100 * row[5] / signoff:.1f}") for unit, row in rows]
        body.append(("total", count(sum(row[0] for unit, row in rows)), count(sum(row[1] for unit, row in rows)),
                     mw(sum(row[2] for unit, row in rows)), mw(sum(row[3] for unit, row in rows)),
                     mw(sum(row[4] for unit, row in rows)), mw(total), f"{100 * total / signoff:.1f}"))
        body.append(("sign-off", "", "", "", "", "", mw(signoff), "100.0"))
        out.append(table(["Unit", "Cells", "Flops", "Internal (mW)", "Switching (mW)", "Leakage (mW)",
                          "Total (mW)", "Share (%)"], body))
        hows = ["name", "clock tree", "cells driven", "driver", "cells beside", "level top"]
        tally = defaultdict(Counter)
        for name, how in level["how"].items():
            tally[level["unit"][name]][how] += 1
        out.append(f"The cells of {level['name']} were attributed as follows.\n")
        out.append(table(["Unit", "By name", "Clock tree", "By cells driven", "By driver", "By net",
                          "Level top"], [(unit, *(count(tally[unit][how]) for how in hows)) for unit, row in rows]))
    if slices:
        out.append(f"Each slice row at the top carries the slice's own total, internal, switching and leakage "
                   f"power. The top's instance table gives the slices no power of their own.\n")
    out.append("The name rules are regular expressions matched at the start of the instance name, and the first "
               "that matches decides:\n")
    out.append(table(["Level", "Name pattern", "Unit"],
                     [(level["name"], f"``{pattern}``", unit if isinstance(unit, str) else "by index")
                      for level in levels for pattern, unit in level["rules"]]))
    out.append("The crossbar's south half holds banks and slices 0 and 1 and the north half 2 and 3. A queue "
               "written by a slice counts to the slice's half, an inbound queue, a bank register and an answer "
               "stage to the bank's half. The slice has no output stage of its own, because its results leave from "
               "the result unit's register and the output stage is at the top.\n")

    # die
    out.append(heading("Largest units of the die", "-"))
    items = [(f"slices, {unit}", slices * row[5]) for unit, row in unit_tables[slice_level["name"]]]
    items += [(f"top, {unit}", row[5]) for unit, row in unit_tables[top["name"]] if "(macro)" not in unit]
    items.sort(key=lambda item: -item[1])
    die = top_figures["power_mw"]
    out.append(f"A slice unit counts {slices} times.\n")
    out.append(table(["Unit", "Power (mW)", "Share of the die (%)"],
                     [(name, mw(value), f"{100 * value / die:.1f}") for name, value in items[:15]]))

    # clock gates
    out.append(heading("Clock gates", "-"))
    out.append("A gate's enabled fraction is the toggle rate of its gated clock against that of its clock port, "
               "and the enable's duty is the fraction of the run in which its GATE pin is high. A flop belongs to "
               "the first gate found when its clock pin is traced back through buffers and inverters, or to the "
               "free clock when the trace reaches the port.\n")
    for level in levels:
        rows = gate_rows(level)
        owners = Counter(how for name, (how, owner) in level["owner"].items() if level["kind"][name] == "flop")
        flops = sum(kind == "flop" for kind in level["kind"].values())
        strays = [name for name, (how, owner) in level["owner"].items()
                  if how == "other" and level["kind"][name] == "flop" and not name.startswith("spare_")]
        spare_flops = owners["other"] - len(strays)
        free_power = sum(milliwatts(level, name) for name, (how, owner) in level["owner"].items()
                         if how == "free" and level["kind"][name] == "flop")
        out.append(heading(level["name"], "~"))
        out.append(f"{level['name']} has {count(len(rows))} clock gates and {count(flops)} flops. Of these, "
                   f"{count(owners['gate'])} flops are behind a gate, {count(owners['free'])} are on the free clock "
                   f"and {count(spare_flops)} are spare flops with a tied clock pin"
                   + (f", and {len(strays)} flops reach no clock port ({', '.join(strays[:5])})" if strays else "")
                   + f". The gates draw {sum(row[7] for row in rows):.3f} mW, the flops behind them "
                   f"{sum(row[6] for row in rows):.3f} mW and the flops on the free clock {free_power:.3f} mW. "
                   f"A gate's enabled fraction and its enable's duty differ by at most "
                   f"{max((abs(row[3] - row[4]) for row in rows), default=0.0):.3f}.\n")
        groups = defaultdict(list)
        for row in rows:
            groups[(group_name(row[0]), row[1])].append(row)
        body = []
        for (name, unit), members in sorted(groups.items(), key=lambda item: -sum(row[6] + row[7] for row in item[1])):
            fractions = [row[3] for row in members]
            body.append((name, unit, len(members), f"{sum(fractions) / len(fractions):.3f}",
                         f"{min(fractions):.3f}", f"{max(fractions):.3f}",
                         f"{sum(row[4] for row in members) / len(members):.3f}", count(sum(row[5] for row in members)),
                         mw(sum(row[6] for row in members)), mw(sum(row[7] for row in members))))
        out.append(table(["Gate", "Unit", "Gates", "Enabled", "Least", "Most", "Enable duty", "Flops",
                          "Flops (mW)", "Gates (mW)"], body))
        free = defaultdict(lambda: [0, 0.0])
        for name, (how, owner) in level["owner"].items():
            if how == "free" and level["kind"][name] == "flop":
                free[(owner, level["unit"][name])][0] += 1
                free[(owner, level["unit"][name])][1] += milliwatts(level, name)
        out.append(f"The flops of {level['name']} on the free clock:\n")
        out.append(table(["Clock", "Unit", "Flops", "Power (mW)"],
                         [(clock, unit, count(flops), mw(power)) for (clock, unit), (flops, power)
                          in sorted(free.items(), key=lambda item: -item[1][1])]))
        registers = defaultdict(lambda: [0, 0, 0.0])
        for name, (how, owner) in level["owner"].items():
            if how == "free" and level["kind"][name] == "flop":
                row = registers[(group_name(name.split("$")[0]), level["unit"][name])]
                row[0] += 1
                row[1] += name in level["load_enables"]
                row[2] += milliwatts(level, name)
        out.append(f"The largest registers of {level['name']} on the free clock, and how many of their flops hold "
                   f"through their D logic:\n")
        out.append(table(["Register", "Unit", "Flops", "Holding", "Power (mW)"],
                         [(name, unit, count(row[0]), count(row[1]), mw(row[2])) for (name, unit), row
                          in sorted(registers.items(), key=lambda item: -item[1][2])[:12]]))
    out.append(heading("Every gate", "~"))
    out.append(table(["Level", "Gate", "Clock", "Enabled", "Enable duty", "Flops", "Flops (mW)", "Gate (mW)"],
                     [(level["name"], row[0], row[2], f"{row[3]:.3f}", f"{row[4]:.3f}", row[5], mw(row[6]),
                       mw(row[7])) for level in levels for row in gate_rows(level)]))

    # hold logic
    out.append(heading("Flops that hold through their D logic", "-"))
    out.append(f"A flop counts here when, within {CONE_DEPTH} levels of logic from its D pin (buffers and "
               f"inverters not counted), some condition of the other inputs makes D equal to the flop's own Q. It is "
               f"a load-enable flop when another condition loads a value that does not depend on Q, as through a "
               f"multiplexer, and a count or toggle flop when every other condition still depends on Q. Its "
               f"multiplexer is the cells of that cone whose output depends on Q. A flop on the free clock is clocked "
               f"in every cycle, whether it holds or not, and the last columns give those flops with their "
               f"multiplexers.\n")
    for level in levels:
        rows = hold_rows(level)
        named = [name for name, kind in level["kind"].items() if kind == "flop" and "$_DFFE_" in name]
        found = sum(name in level["load_enables"] for name in named)
        out.append(heading(level["name"], "~"))
        body = [(unit, count(enable), count(other), count(free), mw(flops), mw(mux), mw(flops + mux), mw(free_power))
                for unit, enable, other, free, flops, mux, free_power in rows]
        body.append(("total", *(count(sum(row[index] for row in rows)) for index in (1, 2, 3)),
                     mw(sum(row[4] for row in rows)), mw(sum(row[5] for row in rows)),
                     mw(sum(row[4] + row[5] for row in rows)), mw(sum(row[6] for row in rows))))
        out.append(table(["Unit", "Load-enable bits", "Count or toggle bits", "On the free clock", "Flops (mW)",
                          "Multiplexers (mW)", "Total (mW)", "Free clock (mW)"], body))
        out.append(f"Synthesis named {count(len(named))} flops of {level['name']} as enable flops, and the test "
                   f"above finds {count(found)} of them.\n")

    # SRAMs
    out.append(heading("SRAMs", "-"))
    out.append(f"Enabled, read and write cycles are the duty of A_MEN, A_REN and A_WEN times the "
               f"{count(cycles(top))} cycles of the run, so reset and the table clear after it are included. The "
               f"needed reads and writes are those that the function asks for"
               + (" and are given by the file named with ``--needed``.\n" if needed is not None
                  else ". No file of them was given to this run.\n"))
    out.append(table(["Level", "Instance", "Unit", "Macro", "Enabled", "Reads", "Writes", "Needed reads",
                      "Needed writes", "How", "Power (mW)"],
                     [(level["name"], row[0], row[1], row[2], count(row[3]), count(row[4]), count(row[5]), row[6],
                       row[7], row[8], mw(row[9])) for level in levels for row in sram_rows(level, needed)]))

    # clock tree
    out.append(heading("Clock tree", "-"))
    out.append("Stages are counted from the clock port, and a clock gate counts as a stage. The share is that of "
               "the level's sign-off total. The last columns count the buffers and inverters that a clock gate "
               "feeds, which toggle only while it is enabled.\n")
    for level in levels:
        signoff = level["report"]["figures"]["power_mw"]
        rows = clock_tree_rows(level)
        out.append(heading(level["name"], "~"))
        body = [(root, depth, count(row[0]), count(row[1]), count(row[2]), mw(row[3]), mw(row[4]),
                 f"{100 * (row[3] + row[4]) / signoff:.1f}", count(row[5]), mw(row[6]))
                for (root, depth), row in rows]
        body.append(("total", "", *(count(sum(row[index] for key, row in rows)) for index in range(3)),
                     *(mw(sum(row[index] for key, row in rows)) for index in (3, 4)),
                     f"{100 * sum(row[3] + row[4] for key, row in rows) / signoff:.1f}",
                     count(sum(row[5] for key, row in rows)), mw(sum(row[6] for key, row in rows))))
        out.append(table(["Clock", "Stage", "Buffers", "Inverters", "Gates", "Buffers (mW)", "Gates (mW)",
                          "Share (%)", "Behind gates", "Behind gates (mW)"], body))
        masters = defaultdict(lambda: [0, 0.0, 0, 0.0])
        for name, (root, depth, gated) in level["tree"].items():
            row = masters[level["cells"][name][0]]
            row[2 if gated else 0] += 1
            row[3 if gated else 1] += milliwatts(level, name)
        out.append(f"The clock tree of {level['name']} by cell:\n")
        out.append(table(["Cell", "Ahead of gates", "Ahead of gates (mW)", "Behind gates", "Behind gates (mW)"],
                         [(master, count(row[0]), mw(row[1]), count(row[2]), mw(row[3]))
                          for master, row in sorted(masters.items(), key=lambda item: -item[1][1] - item[1][3])]))
    return "\n".join(out)


def main():
    parser = argparse.ArgumentParser(description="Power tables from the sign-off folders of both levels.")
    parser.add_argument("--slice", required=True, type=Path, help="sign-off folder of fe_slice")
    parser.add_argument("--top", required=True, type=Path, help="sign-off folder of maduraite_fe")
    parser.add_argument("--needed", type=Path, help="CSV of the reads and writes that the function needs")
    parser.add_argument("--output", type=Path, default=Path("doc/power_tables.rst"))
    arguments = parser.parse_args()
    start = time.time()
    try:
        slice_level = load_level(arguments.slice)
        slice_level["place"] = read_bench_place(arguments.slice)
        top = load_level(arguments.top, partition=slice_level["name"])
        need(slice_level["name"] == "fe_slice" and top["name"] == "maduraite_fe",
             f"the folders hold {slice_level['name']} and {top['name']}, not fe_slice and maduraite_fe")
        check_partition(top, slice_level)
        levels = {level["name"]: level for level in (slice_level, top)}
        needed = read_needed(arguments.needed, levels) if arguments.needed else None
        text = document(slice_level, top, needed, (arguments.slice, arguments.top))
    except InputError as error:
        print(f"FAIL power tables: {error}")
        return 1
    arguments.output.parent.mkdir(parents=True, exist_ok=True)
    arguments.output.write_text(text)
    for level in levels.values():
        rows = unit_rows(level, slice_level)
        gates = gate_rows(level)
        odd = [row[0] for row in gates if not 0.0 <= row[3] <= 1.0]
        print(f"{level['name']}: units {sum(row[5] for unit, row in rows):.3f} mW, sign-off "
              f"{level['report']['figures']['power_mw']:.3f} mW, {len(gates)} clock gates"
              + (f", {len(odd)} enabled outside 0 to 1" if odd else ""))
    if needed is None:
        print("needed reads and writes: not given")
    print(f"wrote {arguments.output} in {time.time() - start:.1f} s")
    return 0


if __name__ == "__main__":
    sys.exit(main())
