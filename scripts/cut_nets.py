"""Nets that cross the top's cuts: the spine at the band's south and north edges, and the strip.

Reads the top's DEF for the geometry and either its routed wires or a global router's guide file
(GUIDES), and prints for each cut the nets that cross it and their largest groups.
"""

import os
import re
import sys
from collections import Counter

GROUPS = [
    ("crossbar requests", r"xreq|breq|u_crossbar\.(?!.*answer)|xbar_req|request"),
    ("crossbar answers", r"xrsp|brsp|answer"),
    ("VLAN", r"vreq|vrsp|u_vlan|vlan"),
    ("control", r"ctl_|u_control"),
    ("test", r"scan|mbist|test_mode"),
    ("results", r"res\d|u_out"),
    ("clock", r"^clk|clock|cts_"),
]


def group_of(name):
    for group, pattern in GROUPS:
        if re.search(pattern, name):
            return group
    return "other"


def read_def(path):
    text = open(path).read()
    units = int(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    die = [int(v) for v in re.search(r"DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", text).groups()]
    components = {}
    section = re.search(r"\nCOMPONENTS \d+ ;(.*?)\nEND COMPONENTS", text, re.S).group(1)
    for match in re.finditer(r"- (\S+) (\S+) .*?\+ (?:PLACED|FIXED|FIRM) \( (-?\d+) (-?\d+) \) (\S+)", section):
        components[match.group(1)] = (match.group(2), int(match.group(3)), int(match.group(4)), match.group(5))
    wires = {}
    labels = {}
    section = re.search(r"\nNETS \d+ ;(.*?)\nEND NETS", text, re.S)
    if section:
        for block in re.split(r"\n\s*- ", section.group(1))[1:]:
            name = block.split(None, 1)[0]
            header = block.split("+", 1)[0]
            labels[name] = " ".join(f"{inst}/{pin}" for inst, pin in re.findall(r"\( (\S+) (\S+) \)", header))
            segments = []
            for path in re.split(r"\+ ROUTED|\bNEW\b", block)[1:]:
                points = []
                for x, y in re.findall(r"\( (\S+) (\S+)(?: \S+)? \)", path):
                    last = points[-1] if points else (None, None)
                    points.append((last[0] if x == "*" else int(x), last[1] if y == "*" else int(y)))
                for (x1, y1), (x2, y2) in zip(points, points[1:]):
                    segments.append((x1, y1, x2, y2))
            wires[name] = segments
    return units, die, components, wires, labels


def read_guides(path, units):
    guides = {}
    lines = iter(open(path).read().split("\n"))
    for line in lines:
        name = line.strip()
        if not name or name in "()":
            continue
        if next(lines).strip() != "(":
            raise SystemExit(f"cut_nets: unexpected guide format after {name}")
        boxes = []
        for entry in lines:
            entry = entry.strip()
            if entry == ")":
                break
            fields = entry.split()
            if len(fields) != 5:
                raise SystemExit(f"cut_nets: unparsed guide line '{entry}'")
            boxes.append(tuple(int(v) for v in fields[:4]))
        guides[name] = boxes
    return guides


def crosses_wires(segments, y, x_low, x_high):
    for x1, y1, x2, y2 in segments:
        if x1 == x2 and x_low <= x1 <= x_high and min(y1, y2) < y < max(y1, y2):
            return True
    return False


def crosses_guides(boxes, y, x_low, x_high):
    below = above = False
    for x1, y1, x2, y2 in boxes:
        if x2 < x_low or x1 > x_high:
            continue
        if y1 < y < y2:
            return True
        below |= y2 == y
        above |= y1 == y
    return below and above


def main():
    units, die, components, wires, labels = read_def(os.environ["DEF"])
    slices = {name: place for name, place in components.items() if place[0] == "fe_slice"}
    if len(slices) != 4:
        raise SystemExit(f"cut_nets: {len(slices)} slices in the DEF, expected 4")
    lef = open(os.environ["SLICE_LEF"]).read()
    width, height = (float(v) * units for v in re.search(r"SIZE (\S+) BY (\S+) ;", lef).groups())
    boxes = {name: (x, y, x + width, y + height) for name, (_, x, y, _) in slices.items()}
    spine_west = max(box[2] for box in boxes.values())
    band_south = boxes["u_slice1"][3]
    band_north = boxes["u_slice2"][1]
    srams = [place for place in components.values() if place[0].startswith("RM_IHPSG13_1P_256x64")]
    if len(srams) != 4:
        raise SystemExit(f"cut_nets: {len(srams)} VLAN SRAMs in the DEF, expected 4")
    sram_height = float(os.environ.get("SRAM_HEIGHT", "118.78")) * units
    lower_top = max(y + sram_height for _, _, y, orient in srams if orient in ("MX", "FS"))
    upper_bottom = min(y for _, _, y, orient in srams if orient in ("R0", "N"))
    strip_east = max(x for _, x, _, _ in srams) + 784.48 * units

    cuts = [("spine, north edge of slice 1", band_south, spine_west, die[2]),
            ("spine, south edge of slice 2", band_north, spine_west, die[2])]
    for share in (0.25, 0.5, 0.75):
        x = die[0] + share * (strip_east - die[0])
        cuts.append((f"strip at x = {x / units:.0f} um", None, x, (lower_top, upper_bottom)))

    if "GUIDES" in os.environ:
        routes = read_guides(os.environ["GUIDES"], units)
        source = "guides"
    else:
        routes = wires
        source = "wires"
    if not routes:
        raise SystemExit("cut_nets: no routes found")
    print(f"cut_nets: {len(routes)} routed nets from {source}; spine {(die[2] - spine_west) / units:.1f} um")
    for name, y, x_low, x_high in cuts:
        crossing = Counter()
        if y is None:
            # vertical cut across the strip: horizontal wires crossing x
            x = x_low
            low, high = x_high
            for net, shapes in routes.items():
                hit = False
                for x1, y1, x2, y2 in shapes:
                    if low <= min(y1, y2) and max(y1, y2) <= high and min(x1, x2) < x < max(x1, x2):
                        hit = True
                        break
                if hit:
                    crossing[group_of(net + ' ' + labels.get(net, ''))] += 1
            width_um = (high - low) / units
        else:
            test = crosses_guides if source == "guides" else crosses_wires
            for net, shapes in routes.items():
                if test(shapes, y, x_low, x_high):
                    crossing[group_of(net + ' ' + labels.get(net, ''))] += 1
            width_um = (x_high - x_low) / units
        total = sum(crossing.values())
        groups = ", ".join(f"{group} {count}" for group, count in crossing.most_common())
        print(f"{name}: {total} nets over {width_um:.1f} um ({total / width_um:.2f} a micron): {groups}")


if __name__ == "__main__":
    sys.exit(main())
