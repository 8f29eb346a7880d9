#!/usr/bin/env python3
"""Writes the generated tables of doc/integration.rst from the hand-off netlists, the top's final DEF and the
clock insertion of the hand-off timing run."""

import argparse
import os
import collections
import re
import sys

BEGIN = ".. generated tables begin"
END = ".. generated tables end"
REPEATERS = ("sg13g2_buf_", "sg13g2_inv_", "sg13g2_dlygate")
LOCKUPS = ("sg13g2_dllrq_",)
CLOCK_GATES = ("sg13g2_slgcp_", "sg13g2_lgcp_")


def fail(message):
    sys.exit(f"integration tables: {message}")


def tokens(text):
    text = re.sub(r"//[^\n]*|/\*.*?\*/", " ", text, flags=re.S)
    return re.findall(r"\\\S+|\d+'[bdhoBDHO][0-9a-fA-FxzXZ_]+|[A-Za-z_$][\w$]*|\d+|\S", text)


def name(token):
    return token[1:] if token.startswith("\\") else token


class Module:
    def __init__(self, module_name):
        self.name = module_name
        self.ports = {}
        self.ranges = {}
        self.instances = []
        self.aliases = []


def parse_range(toks, i):
    if toks[i] != "[":
        return None, i
    msb, lsb = int(toks[i + 1]), int(toks[i + 3])
    return (msb, lsb), i + 5


def parse_expression(toks, i, ranges):
    """Bits of an expression, most significant first, and the index after it."""
    if toks[i] == "{":
        bits = []
        i += 1
        while toks[i] != "}":
            part, i = parse_expression(toks, i, ranges)
            bits.extend(part)
            if toks[i] == ",":
                i += 1
        return bits, i + 1
    if "'" in toks[i]:
        width, value = toks[i].split("'")
        return [f"const:{value}"] * int(width), i + 1
    base = name(toks[i])
    i += 1
    if i < len(toks) and toks[i] == "[":
        if toks[i + 2] == ":":
            msb, lsb = int(toks[i + 1]), int(toks[i + 3])
            step = -1 if msb >= lsb else 1
            return [f"{base}[{bit}]" for bit in range(msb, lsb + step, step)], i + 5
        return [f"{base}[{toks[i + 1]}]"], i + 3
    if base in ranges:
        msb, lsb = ranges[base]
        step = -1 if msb >= lsb else 1
        return [f"{base}[{bit}]" for bit in range(msb, lsb + step, step)], i
    return [base], i


def parse_netlist(path):
    with open(path) as handle:
        toks = tokens(handle.read())
    modules = {}
    i = 0
    while i < len(toks):
        if toks[i] != "module":
            i += 1
            continue
        module = Module(name(toks[i + 1]))
        modules[module.name] = module
        i = toks.index(";", i) + 1
        while toks[i] != "endmodule":
            word = toks[i]
            if word in ("input", "output", "inout", "wire"):
                span, i = parse_range(toks, i + 1)
                while True:
                    signal = name(toks[i])
                    if span:
                        module.ranges[signal] = span
                    if word != "wire":
                        module.ports[signal] = word
                    i += 1
                    if toks[i] == ";":
                        break
                    i += 1
                i += 1
            elif word == "assign":
                left, i = parse_expression(toks, i + 1, module.ranges)
                right, i = parse_expression(toks, i + 1, module.ranges)
                module.aliases.extend(zip(left, right))
                i += 1
            else:
                cell, instance = name(word), name(toks[i + 1])
                i += 2
                if toks[i] != "(":
                    fail(f"{path}: unparsed statement at {word} {toks[i]}")
                i += 1
                pins = {}
                while toks[i] != ")":
                    if toks[i] == ",":
                        i += 1
                        continue
                    pin = name(toks[i + 1])
                    i += 3
                    bits = []
                    if toks[i] != ")":
                        bits, i = parse_expression(toks, i, module.ranges)
                    pins[pin] = bits
                    i += 1
                module.instances.append((cell, instance, pins))
                i += 2
        i += 1
    return modules


def lef_directions(paths):
    directions = {}
    for path in paths:
        macro = pin = None
        with open(path) as handle:
            for line in handle:
                words = line.split()
                if not words:
                    continue
                if words[0] == "MACRO":
                    macro = words[1]
                elif words[0] == "PIN" and macro:
                    pin = words[1]
                elif words[0] == "DIRECTION" and macro and pin:
                    directions[(macro, pin)] = words[1].lower()
    return directions


class Level:
    """Connectivity of one level's netlist, with blocks of the other level as pins."""

    def __init__(self, module, directions, blocks):
        self.module = module
        self.directions = directions
        self.driver = {}
        self.sinks = collections.defaultdict(list)
        self.cells = {}
        for cell, instance, pins in module.instances:
            self.cells[instance] = (cell, pins)
            for pin, bits in pins.items():
                if cell in blocks:
                    span = blocks[cell].ranges.get(pin)
                    direction = blocks[cell].ports.get(pin)
                    labels = [pin] if span is None else [f"{pin}[{bit}]" for bit in bit_order(span)]
                elif (cell, pin) in directions:
                    direction = directions[(cell, pin)]
                    labels = [pin]
                else:
                    width = 0
                    while (cell, f"{pin}[{width}]") in directions:
                        width += 1
                    direction = directions.get((cell, f"{pin}[0]"))
                    labels = [f"{pin}[{bit}]" for bit in range(width - 1, -1, -1)]
                if direction is None:
                    fail(f"no direction for {cell}/{pin}")
                for label, bit in zip(labels, bits):
                    if direction == "output":
                        self.driver[bit] = (instance, label)
                    else:
                        self.sinks[bit].append((instance, label))
        self.alias_of = {}
        for left, right in module.aliases:
            self.sinks[right].append(("port", left))
            self.alias_of[left] = right
        for port, direction in module.ports.items():
            for bit in port_bits(module, port):
                if direction == "output":
                    self.sinks[bit].append(("port", bit))

    def cell(self, instance):
        return self.cells[instance][0]

    def output_net(self, instance, pin_prefixes=("X", "Y", "Q", "GCLK")):
        for pin, bits in self.cells[instance][1].items():
            if pin in pin_prefixes and bits:
                return bits[0]
        return None

    def input_net(self, instance, pin):
        bits = self.cells[instance][1].get(pin)
        return bits[0] if bits else None

    def forward(self, net, wanted):
        """Endpoints reached from a net through repeaters and lockup latches, with the lockups passed."""
        found, lockups, seen, queue = [], 0, set(), [net]
        while queue:
            current = queue.pop()
            if current in seen:
                continue
            seen.add(current)
            for instance, pin in self.sinks.get(current, []):
                if instance == "port":
                    found.append(("port", pin))
                    continue
                cell = self.cell(instance)
                if cell.startswith(REPEATERS) and pin == "A":
                    queue.append(self.output_net(instance))
                elif cell.startswith(LOCKUPS) and pin == "D":
                    lockups += 1
                    queue.append(self.output_net(instance))
                elif wanted(cell, pin):
                    found.append((instance, pin))
        return found, lockups

    def clock_source(self, net):
        """The port that a clock net comes from, through repeaters and clock gates."""
        for _ in range(200):
            if net in self.module.ports or re.sub(r"\[\d+\]$", "", net) in self.module.ports:
                return net
            if net in self.alias_of:
                net = self.alias_of[net]
                continue
            if net not in self.driver:
                return None
            instance, pin = self.driver[net]
            cell = self.cell(instance)
            if cell.startswith(REPEATERS):
                net = self.input_net(instance, "A")
            elif cell.startswith(CLOCK_GATES):
                net = self.input_net(instance, "CLK")
            else:
                return None
        return None


def bit_order(span):
    msb, lsb = span
    step = -1 if msb >= lsb else 1
    return list(range(msb, lsb + step, step))


def port_bits(module, port):
    if port in module.ranges:
        return [f"{port}[{bit}]" for bit in bit_order(module.ranges[port])]
    return [port]


def is_scan_input(cell, pin):
    return pin == "SCD" or (cell == "fe_slice" and pin.startswith("scan_in["))


def trace_chain(level, start):
    """Flops, lockups, blocks passed and the scan output reached from a scan input."""
    flops, lockups, clock_nets, blocks = 0, 0, [], []
    net = start
    for _ in range(5000):
        found, passed = level.forward(net, is_scan_input)
        lockups += passed
        targets = [item for item in found if item[0] == "port" and item[1].startswith("scan_out[")]
        targets += [item for item in found if item[0] != "port"]
        if len(targets) != 1:
            fail(f"chain from {start} reaches {len(targets)} scan inputs or outputs at {net}: {targets[:4]}")
        instance, pin = targets[0]
        if instance == "port":
            return flops, lockups, clock_nets, blocks, pin
        cell = level.cell(instance)
        if cell == "fe_slice":
            index = int(pin[len("scan_in["):-1])
            blocks.append((instance, index))
            clock_nets.append(level.input_net(instance, "clk"))
            outputs = level.cells[instance][1]["scan_out"]
            net = outputs[len(outputs) - 1 - index]
        else:
            flops += 1
            clock_nets.append(level.input_net(instance, "CLK"))
            net = level.output_net(instance, ("Q",))
    fail(f"chain from {start} does not end")


def scan_table(top, block):
    slice_chains = {}
    for bit in port_bits(block.module, "scan_in"):
        flops, lockups, clocks, _, end = trace_chain(block, bit)
        sources = {block.clock_source(net) for net in clocks}
        slice_chains[int(bit[8:-1])] = (flops, lockups, sources, end)
    rows = []
    for bit in port_bits(top.module, "scan_in")[::-1]:
        flops, lockups, clocks, blocks, end = trace_chain(top, bit)
        sources = {top.clock_source(net) for net in clocks}
        where = "top"
        for instance, index in blocks:
            inner_flops, inner_lockups, inner_sources, inner_end = slice_chains[index]
            flops += inner_flops
            lockups += inner_lockups
            if inner_sources != {"clk"}:
                fail(f"slice chain {index} is clocked by {sorted(map(str, inner_sources))}")
            where = f"``{instance}``, chain {index}"
        if len(sources) != 1 or None in sources:
            fail(f"chain {bit} has clocks {sorted(map(str, sources))}")
        level = "``fe_slice``" if blocks else "``maduraite_fe``"
        rows.append([f"``{bit}``", f"``{end}``", f"``{sources.pop()}``", f"{flops:,}", str(lockups), level, where])
    return rows


def bist_table(top, block):
    rows = []
    for module_level, level in (("maduraite_fe", top), ("fe_slice", block)):
        for port in sorted(p for p in level.module.ports if p.startswith("mbist_")):
            direction = level.module.ports[port]
            for bit in port_bits(level.module, port):
                if direction == "input":
                    found, _ = level.forward(bit, lambda cell, pin: True)
                    blocks = sorted(f"{i}" for i, p in found if i != "port" and level.cell(i) == "fe_slice")
                    flops = [i for i, p in found if i != "port" and level.cell(i).startswith("sg13g2_sdf")]
                    clocks = sorted({level.clock_source(level.input_net(i, "CLK")) for i in flops})
                    reach = []
                    if flops:
                        reach.append(f"{plural(len(flops), 'register')} on {', '.join(map(str, clocks))}")
                    if blocks:
                        reach.append(f"pin {port} of {', '.join(blocks)}")
                    text = "; ".join(reach) if reach else "no register"
                else:
                    net = level.alias_of.get(bit, bit)
                    while net in level.driver and level.cell(level.driver[net][0]).startswith(REPEATERS):
                        net = level.input_net(level.driver[net][0], "A")
                    if net not in level.driver:
                        text = "no driver"
                    else:
                        instance, pin = level.driver[net]
                        cell = level.cell(instance)
                        if cell == "fe_slice":
                            text = f"pin {pin} of {instance}"
                        elif cell.startswith("sg13g2_sdf"):
                            clock = level.clock_source(level.input_net(instance, "CLK"))
                            text = f"register on {clock}"
                        else:
                            text = "logic of " + cone_sources(level, net)
                rows.append([f"``{bit}``", direction, f"``{module_level}``", text])
    return rows


def plural(count, noun):
    return f"{count} {noun}" + ("" if count == 1 else "s")


def cone_sources(level, net):
    """Registers, block pins and ports that feed a net through logic."""
    registers, pins, ports, seen, queue = collections.Counter(), set(), set(), set(), [net]
    while queue:
        current = queue.pop()
        current = level.alias_of.get(current, current)
        if current in seen:
            continue
        seen.add(current)
        if current not in level.driver:
            if current in level.module.ports or re.sub(r"\[\d+\]$", "", current) in level.module.ports:
                ports.add(current)
            continue
        instance, pin = level.driver[current]
        cell = level.cell(instance)
        if cell == "fe_slice":
            pins.add((pin, instance))
        elif cell.startswith("sg13g2_sdf"):
            registers[level.clock_source(level.input_net(instance, "CLK"))] += 1
        else:
            for input_pin, bits in level.cells[instance][1].items():
                if bits and level.directions.get((cell, input_pin)) == "input":
                    queue.append(bits[0])
    found = []
    for pin in sorted({pin for pin, _ in pins}):
        found.append(f"pin {pin} of {', '.join(sorted(instance for name, instance in pins if name == pin))}")
    found += [f"{plural(count, 'register')} on {clock}" for clock, count in sorted(registers.items())]
    found += [f"port {port}" for port in sorted(ports)]
    return " and ".join(found) if found else "constants"


def read_def_pins(path):
    """Each pin's ports as (shapes, placement), in DEF units, and the die."""
    pins, units, die, current, inside = {}, 1000, None, None, False
    with open(path) as handle:
        for line in handle:
            line = line.strip()
            if line.startswith("UNITS DISTANCE MICRONS"):
                units = int(line.split()[3])
            match = re.match(r"DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", line)
            if match:
                die = [int(value) for value in match.groups()]
            if line.startswith("END PINS"):
                break
            if re.match(r"PINS \d+ ;", line):
                inside = True
            if not inside:
                continue
            match = re.match(r"- (\S+) ", line)
            if match:
                current = match.group(1).replace("\\", "")
                pins[current] = []
            if current is None:
                continue
            if line.startswith("+ PORT") or (not pins[current] and "+ LAYER" in line):
                pins[current].append({"shapes": [], "place": None})
            match = re.search(r"\+ LAYER (\S+) \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", line)
            if match:
                pins[current][-1]["shapes"].append((match.group(1), *map(int, match.groups()[1:])))
            match = re.search(r"\+ (?:PLACED|FIXED|COVER) \( (-?\d+) (-?\d+) \) (\S+)", line)
            if match:
                pins[current][-1]["place"] = (int(match.group(1)), int(match.group(2)), match.group(3))
    if die is None:
        fail(f"{path} has no die area")
    return pins, units, die


def absolute(shape, place):
    """A shape placed by its pin's location and orientation."""
    layer, a, b, c, d = shape
    x, y, orient = place
    corners = {
        "N": (a, b, c, d), "S": (-c, -d, -a, -b), "E": (-d, a, -b, c), "W": (b, -c, d, -a),
        "FN": (-c, b, -a, d), "FS": (a, -d, c, -b), "FE": (b, a, d, c), "FW": (-d, -c, -b, -a),
    }
    if orient not in corners:
        fail(f"unknown pin orientation {orient}")
    x1, y1, x2, y2 = corners[orient]
    return layer, x + min(x1, x2), y + min(y1, y2), x + max(x1, x2), y + max(y1, y2)


def edges_of(box, die):
    _, left, bottom, right, top = box
    found = []
    if left <= die[0]:
        found.append("west")
    if right >= die[2]:
        found.append("east")
    if bottom <= die[1]:
        found.append("south")
    if top >= die[3]:
        found.append("north")
    return found


def pin_table(path):
    pins, units, die = read_def_pins(path)
    groups = collections.OrderedDict()
    for pin, ports in pins.items():
        if pin in ("VDD", "VSS"):
            continue
        if len(ports) != 1 or ports[0]["place"] is None:
            fail(f"pin {pin} has {len(ports)} ports")
        boxes = [absolute(shape, ports[0]["place"]) for shape in ports[0]["shapes"]]
        edges = sorted({edge for box in boxes for edge in edges_of(box, die)})
        if len(edges) != 1:
            fail(f"pin {pin} lies on {edges or 'no edge'}")
        edge = edges[0]
        x, y, _ = ports[0]["place"]
        base = re.sub(r"\[\d+\]$", "", pin)
        group = groups.setdefault((edge, base), {"layers": set(), "positions": [], "bits": 0})
        group["layers"].update(box[0] for box in boxes)
        group["positions"].append((y if edge in ("west", "east") else x) / units)
        group["bits"] += 1
    order = {"west": 0, "north": 1, "east": 2, "south": 3}
    rows = []
    for (edge, base), group in sorted(groups.items(), key=lambda item: (order[item[0][0]], min(item[1]["positions"]))):
        rows.append([edge, f"``{base}``", str(group["bits"]), ", ".join(sorted(group["layers"])),
                     f"{min(group['positions']):,.2f}", f"{max(group['positions']):,.2f}"])
    return rows, die, units


def strap_table(path):
    pins, units, die = read_def_pins(path)
    rows = []
    for net in ("VDD", "VSS"):
        if net not in pins:
            fail(f"{path} has no pin {net}")
        straps = set()
        for port in pins[net]:
            for shape in port["shapes"]:
                layer, left, bottom, right, top = absolute(shape, port["place"])
                if left <= die[0] and right >= die[2]:
                    straps.add((layer, bottom, top))
        if not straps:
            fail(f"{net} has no strap across the die")
        layers = sorted({layer for layer, _, _ in straps})
        ordered = sorted(straps, key=lambda strap: strap[1])
        widths = sorted({(top - bottom) / units for _, bottom, top in ordered})
        pitches = sorted({round((b[1] - a[1]) / units, 2) for a, b in zip(ordered, ordered[1:])})
        rows.append([f"``{net}``", ", ".join(layers), str(len(ordered)), "/".join(f"{w:g}" for w in widths),
                     "/".join(f"{p:g}" for p in pitches), f"{ordered[0][1] / units:,.2f}", f"{ordered[-1][2] / units:,.2f}"])
    return rows


def clock_table(timing_dir, corners):
    found = collections.defaultdict(dict)
    for level in ("maduraite_fe", "fe_slice"):
        for corner in corners:
            path = f"{timing_dir}/{level}_{corner}_latency.txt"
            try:
                with open(path) as handle:
                    for line in handle:
                        clock, kind, count, low, mean, high = line.split()
                        found[(level, clock, kind)][corner] = (int(count), float(low), float(mean), float(high))
            except OSError:
                fail(f"missing clock insertion {path}; run make handoff-timing first")
    rows = []

    def cells(values):
        return [f"{values[corner][2]:.2f} ({values[corner][1]:.2f} to {values[corner][3]:.2f})" for corner in corners]

    for clock in ("clk", "pclk"):
        top = found.get(("maduraite_fe", clock, "registers"))
        if top:
            rows.append([f"``{clock}``", "top's registers", f"{top[corners[0]][0]:,}"] + cells(top))
        pins = found.get(("maduraite_fe", clock, "fe_slice"))
        inner = found.get(("fe_slice", clock, "registers"))
        if pins and inner:
            rows.append([f"``{clock}``", "slice clock pins", str(pins[corners[0]][0])] + cells(pins))
            total = {corner: (4 * inner[corner][0], pins[corner][1] + inner[corner][1],
                              pins[corner][2] + inner[corner][2], pins[corner][3] + inner[corner][3])
                     for corner in corners}
            rows.append([f"``{clock}``", "slices' registers", f"{total[corners[0]][0]:,}"] + cells(total))
    return rows


def table(header, rows):
    widths = [max(len(str(cell)) for cell in column) for column in zip(header, *rows)]
    rule = " ".join("=" * width for width in widths)
    lines = [rule, " ".join(cell.ljust(width) for cell, width in zip(header, widths)).rstrip(), rule]
    lines += [" ".join(str(cell).ljust(width) for cell, width in zip(row, widths)).rstrip() for row in rows]
    lines.append(rule)
    return "\n".join(lines)


def spare_table(paths):
    rows = []
    for path in paths:
        level = os.path.basename(path).rsplit("_groups.csv", 1)[0]
        with open(path) as handle:
            lines = handle.read().split("\n")
        if not lines or lines[0] != "group,region,x_um,y_um,cells":
            fail(f"{path} is not a table of spare groups")
        for line in lines[1:]:
            if line:
                group, region, x, y, cells = line.split(",")
                rows.append([level, group, region, x, y, cells])
    if not rows:
        fail("no spare group was found")
    return rows


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--top-netlist", required=True)
    parser.add_argument("--slice-netlist", required=True)
    parser.add_argument("--top-def", required=True)
    parser.add_argument("--lefs", nargs="+", required=True)
    parser.add_argument("--timing", required=True)
    parser.add_argument("--document", required=True)
    parser.add_argument("--spares", nargs="+", required=True, help="LEVEL_groups.csv of the spare report")
    arguments = parser.parse_args()

    directions = lef_directions(arguments.lefs)
    slice_module = parse_netlist(arguments.slice_netlist)["fe_slice"]
    top_module = parse_netlist(arguments.top_netlist)["maduraite_fe"]
    block = Level(slice_module, directions, {})
    top = Level(top_module, directions, {"fe_slice": slice_module})
    corners = ["slow", "typ", "fast"]

    pins, die, units = pin_table(arguments.top_def)
    sections = [
        BEGIN,
        "",
        f"The tables below were generated by scripts/integration_tables.py from the hand-off netlists, the final "
        f"DEF of ``maduraite_fe`` (die {(die[2] - die[0]) / units:,.2f} x {(die[3] - die[1]) / units:,.2f} um) and the "
        "clock insertion of ``make handoff-timing``. They are rewritten by ``make integration-tables``.",
        "",
        "Pins by edge",
        "~~~~~~~~~~~~",
        "",
        "Positions run along the edge from the die's origin, in um, and give the first and last pin of each port.",
        "",
        table(["Edge", "Port", "Pins", "Layers", "From", "To"], pins),
        "",
        "Clock insertion",
        "~~~~~~~~~~~~~~~",
        "",
        "Insertion is the clock arrival from the block's clock pin, driven by the constraints' driving cell, "
        "as the mean with the least and largest value, in ns. The slices' registers add the slice's own insertion "
        "to the arrival at its clock pin.",
        "",
        table(["Clock", "Sinks", "Count", "Slow", "Typical", "Fast"], clock_table(arguments.timing, corners)),
        "",
        "Supply straps",
        "~~~~~~~~~~~~~",
        "",
        "Each strap runs from the west to the east edge and is fed at both ends. Sizes are in um, positions give "
        "the lower edge of the first strap and the upper edge of the last.",
        "",
        table(["Net", "Layer", "Straps", "Width", "Pitch", "First", "Last"], strap_table(arguments.top_def)),
        "",
        "Scan chains",
        "~~~~~~~~~~~",
        "",
        table(["scan_in", "scan_out", "Clock", "Flops", "Lockups", "Level", "Where"], scan_table(top, block)),
        "",
        "BIST ports",
        "~~~~~~~~~~",
        "",
        table(["Port", "Dir", "Level", "Connects to"], bist_table(top, block)),
        "",
        "Spare groups",
        "~~~~~~~~~~~~",
        "",
        "Each group holds the 17 cells of the specification's spare group and stands at the given centre, in um from "
        "the level's origin. A slice's groups repeat in each of its four places.",
        "",
        table(["Level", "Group", "Region", "X", "Y", "Cells"], spare_table(arguments.spares)),
        "",
        END,
    ]

    with open(arguments.document) as handle:
        text = handle.read()
    if BEGIN not in text or END not in text:
        fail(f"{arguments.document} has no place marked for the generated tables")
    head, rest = text.split(BEGIN, 1)
    tail = rest.split(END, 1)[1]
    with open(arguments.document, "w") as handle:
        handle.write(head + "\n".join(sections) + tail)
    print(f"integration tables: generated into {arguments.document}")


if __name__ == "__main__":
    main()
