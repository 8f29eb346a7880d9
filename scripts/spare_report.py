#!/usr/bin/env python3
"""Spare groups of a layout by region, with the farthest logic cell from a group."""
import argparse
import math
import re
import sys
from collections import defaultdict


def read_lefs(paths):
    macros = {}
    for path in paths:
        name = None
        for line in open(path, encoding="utf-8", errors="replace"):
            words = line.split()
            if not words:
                continue
            if words[0] == "MACRO":
                name = words[1]
                macros[name] = {"class": "", "size": (0.0, 0.0)}
            elif name and words[0] == "CLASS":
                macros[name]["class"] = " ".join(words[1:]).rstrip(" ;")
            elif name and words[0] == "SIZE":
                macros[name]["size"] = (float(words[1]), float(words[3]))
            elif name and words[0] == "END" and len(words) > 1 and words[1] == name:
                name = None
    return macros


def read_def(path):
    text = open(path, encoding="utf-8", errors="replace").read()
    units = float(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    die = [float(v) / units for v in re.search(r"DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", text).groups()]
    section = re.search(r"\nCOMPONENTS \d+ ;(.*?)\nEND COMPONENTS", text, re.S).group(1)
    components = []
    for entry in section.split(";"):
        match = re.search(r"-\s+(\S+)\s+(\S+).*?\+\s+(PLACED|FIXED|FIRM|COVER)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\S+)", entry, re.S)
        if match:
            name, master, _, x, y, orient = match.groups()
            components.append((name.replace("\\", ""), master, float(x) / units, float(y) / units, orient))
    nets = re.search(r"\nNETS \d+ ;(.*?)\nEND NETS", text, re.S)
    driven = set()
    net_pins = []
    if nets:
        for entry in nets.group(1).split(";"):
            pins = [(inst.replace("\\", ""), pin) for inst, pin in re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", entry.split("+")[0])]
            net_pins.append(pins)
            for inst, pin in pins:
                if pin in ("Y", "X", "Q", "Q_N", "GCLK"):
                    driven.add(inst)
    return die, components, driven, net_pins


def box_of(component, macros):
    name, master, x, y, orient = component
    width, height = macros[master]["size"]
    if orient in ("E", "W", "FE", "FW"):
        width, height = height, width
    return (x, y, x + width, y + height)


def widest_gap(boxes):
    gap = (0.0, 0.0)
    reach = None
    for box in sorted(boxes, key=lambda b: b[1]):
        if reach is not None and box[1] - reach > gap[1] - gap[0]:
            gap = (reach, box[1])
        if reach is None or box[3] > reach:
            reach = box[3]
    return gap


def span(boxes):
    return (min(b[0] for b in boxes), min(b[1] for b in boxes), max(b[2] for b in boxes), max(b[3] for b in boxes))


def region_rule(level, components, macros):
    srams = [box_of(c, macros) for c in components if c[1].startswith("RM_")]
    slices = [box_of(c, macros) for c in components if c[1] == "fe_slice"]
    if level == "maduraite_fe":
        west, _, east, _ = span(slices)
        band_south, band_north = widest_gap(slices)
        strip_south, strip_north = widest_gap(srams)
        sram_east = span(srams)[2]

        def rule(x, y):
            if x < west:
                return "port column"
            if x >= east:
                return "spine"
            if strip_south <= y < strip_north and x < sram_east:
                return "strip"
            if band_south <= y < band_north:
                return "band"
            return "other"
    else:
        cluster_east = span(srams)[2]

        def rule(x, y):
            return "bank band" if x < cluster_east else "east region"
    return rule


def revision_ties(components, macros, net_pins, bits, limit):
    """Each bit of the revision field has a tie-high and a tie-low cell, one of which drives the read gate of
    the bit, and both stand within the limit of that gate, so that a new value is a short strap."""
    failures = []
    centres = {}
    for component in components:
        x0, y0, x1, y1 = box_of(component, macros)
        centres[component[0]] = ((x0 + x1) / 2, (y0 + y1) / 2)
    pairs = defaultdict(list)
    for name in centres:
        match = re.search(r"u_revision\.g_bit\[(\d+)\]\.u_(high|low)$", name)
        if match:
            pairs[int(match.group(1))].append(name)
    if len(pairs) != bits:
        failures.append(f"revision field: {len(pairs)} bits with tie cells, {bits} expected")
    farthest = 0.0
    for bit, ties in sorted(pairs.items()):
        if len(ties) != 2:
            failures.append(f"revision bit {bit}: {len(ties)} tie cells, not two")
            continue
        loads = set()
        for pins in net_pins:
            insts = [inst for inst, _ in pins]
            if any(tie in insts for tie in ties):
                loads.update(inst for inst in insts if inst not in ties)
        if len(loads) != 1:
            failures.append(f"revision bit {bit}: its ties drive {len(loads)} cells, not one gate")
            continue
        gate = loads.pop()
        for tie in ties:
            distance = math.hypot(centres[tie][0] - centres[gate][0], centres[tie][1] - centres[gate][1])
            farthest = max(farthest, distance)
            if distance > limit:
                failures.append(f"revision bit {bit}: {tie} is {distance:.1f} um from its gate {gate}, limit {limit:.0f}")
    if pairs:
        print(f"revision field: {len(pairs)} tie pairs, each at most {farthest:.1f} um from the gate that it drives")
    return failures


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("level")
    parser.add_argument("def_file")
    parser.add_argument("lefs", nargs="+")
    parser.add_argument("--limit", type=float, default=150.0)
    parser.add_argument("--groups", help="write the groups' centres to this CSV file")
    parser.add_argument("--in-use", help="a metal change whose spare cells may drive nets")
    parser.add_argument("--revision-bits", type=int, default=0,
                        help="tie pairs of the revision field that the layout must have, each beside its gate")
    parser.add_argument("--revision-limit", type=float, default=10.0,
                        help="greatest distance in um from a revision tie to the gate that its bit drives")
    args = parser.parse_args()

    macros = read_lefs(args.lefs)
    _, components, driven, net_pins = read_def(args.def_file)
    missing = sorted({c[1] for c in components} - set(macros))
    if missing:
        sys.exit(f"spares: no LEF for {', '.join(missing)}")
    rule = region_rule(args.level, components, macros)

    groups = defaultdict(list)
    logic = []
    cells = 0
    for component in components:
        name, master = component[0], component[1]
        kind = macros[master]["class"]
        if not kind.startswith("CORE") or any(word in kind for word in ("SPACER", "ANTENNACELL", "WELLTAP")):
            continue
        cells += 1
        x0, y0, x1, y1 = box_of(component, macros)
        centre = ((x0 + x1) / 2, (y0 + y1) / 2)
        match = re.match(r"spare_(\d+)_", name)
        if match:
            groups[int(match.group(1))].append((name, master, centre, (x1 - x0) * (y1 - y0)))
        else:
            logic.append(centre)
    if not groups:
        sys.exit("spares: the layout has no spare group")

    in_use = set()
    if args.in_use:
        in_use = set(re.findall(r"\b(spare_\d+_\w+)", open(args.in_use).read()))
    failures = []
    used = 0
    for members in groups.values():
        for name, master, _, _ in members:
            if name in in_use:
                used += 1
            elif name in driven and not master.startswith("sg13g2_tie"):
                failures.append(f"spare cell {name} drives a net")

    centres = {}
    for group, members in sorted(groups.items()):
        xs = [m[2][0] for m in members]
        ys = [m[2][1] for m in members]
        centres[group] = (sum(xs) / len(xs), sum(ys) / len(ys))

    regions = defaultdict(lambda: {"logic": 0, "groups": 0, "spares": 0, "area": 0.0, "farthest": 0.0, "at": None})
    for group, members in groups.items():
        region = regions[rule(*centres[group])]
        region["groups"] += 1
        region["spares"] += len(members)
        region["area"] += sum(m[3] for m in members)
    for x, y in logic:
        region = regions[rule(x, y)]
        region["logic"] += 1
        distance = min(math.hypot(x - cx, y - cy) for cx, cy in centres.values())
        if distance > region["farthest"]:
            region["farthest"] = distance
            region["at"] = (x, y)

    spares = sum(len(m) for m in groups.values())
    print(f"{'region':<12} {'logic':>7} {'groups':>6} {'spares':>6} {'area_um2':>9} {'farthest_um':>11}  at")
    for name in sorted(regions):
        region = regions[name]
        at = "" if region["at"] is None else f"({region['at'][0]:.1f}, {region['at'][1]:.1f})"
        print(f"{name:<12} {region['logic']:>7} {region['groups']:>6} {region['spares']:>6} {region['area']:>9.0f} "
              f"{region['farthest']:>11.1f}  {at}")
        if region["farthest"] > args.limit:
            failures.append(f"{name}: a logic cell at {at} is {region['farthest']:.1f} um from a group, limit {args.limit:.0f}")
    area = sum(r["area"] for r in regions.values())
    print(f"{'total':<12} {len(logic):>7} {len(groups):>6} {spares:>6} {area:>9.0f} "
          f"{max(r['farthest'] for r in regions.values()):>11.1f}")
    print(f"spare cells {spares} of {cells} cells ({100.0 * spares / cells:.2f} %), {used} of them in use")

    if args.groups:
        with open(args.groups, "w") as out:
            out.write("group,region,x_um,y_um,cells\n")
            for group, (x, y) in sorted(centres.items()):
                out.write(f"{group},{rule(x, y)},{x:.1f},{y:.1f},{len(groups[group])}\n")

    failures.extend(revision_ties(components, macros, net_pins, args.revision_bits, args.revision_limit))

    for failure in failures:
        print(f"FAIL {failure}")
    if failures:
        sys.exit(1)
    print("SPARES PASS")


if __name__ == "__main__":
    main()
