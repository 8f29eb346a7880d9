#!/usr/bin/env python3
"""Layers on which two DEF layouts of one design differ: placement, pins, and each net's wires and vias."""
import argparse
import re
import sys
from collections import defaultdict


def via_layers(lef_paths, def_text):
    layers = {}
    for path in lef_paths:
        via = None
        for line in open(path, encoding="utf-8", errors="replace"):
            words = line.split()
            if len(words) >= 2 and words[0].upper() == "VIA":
                via = words[1]
                layers[via] = []
            elif via and words[:1] == ["LAYER"]:
                layers[via].append(words[1].rstrip(";"))
            elif via and words[:2] == ["END", via]:
                via = None
    section = re.search(r"\nVIAS \d+ ;(.*?)\nEND VIAS", def_text, re.S)
    if section:
        for entry in section.group(1).split(";"):
            match = re.search(r"-\s+(\S+)", entry)
            if not match:
                continue
            found = re.findall(r"\+\s+LAYERS\s+(\S+)\s+(\S+)\s+(\S+)", entry)
            if found:
                layers[match.group(1)] = list(found[0])
            else:
                layers[match.group(1)] = re.findall(r"\+\s+RECT\s+(\S+)", entry)
    return layers


def routing(text, section_name, vias):
    """Each net's shapes by layer, as (layer, shape) pairs."""
    section = re.search(rf"\n{section_name} \d+ ;(.*?)\nEND {section_name}", text, re.S)
    nets = {}
    if not section:
        return nets
    for entry in re.split(r"\n\s*-\s+", "\n" + section.group(1))[1:]:
        name = entry.split()[0]
        shapes = set()
        for part in re.split(r"\+ (?:ROUTED|FIXED|COVER|SHIELD \S+|NOSHIELD)|\bNEW\b", entry)[1:]:
            words = part.replace("(", " ( ").replace(")", " ) ").split()
            if not words:
                continue
            layer = words[0]
            points = []
            i = 1
            while i < len(words):
                if words[i] == "(":
                    end = words.index(")", i)
                    points.append(tuple(words[i + 1:end]))
                    i = end + 1
                elif words[i] in ("+", ";"):
                    break
                elif words[i] in vias:
                    for via_layer in vias[words[i]]:
                        shapes.add((via_layer, ("via", words[i], points[-1] if points else None)))
                    i += 1
                else:
                    i += 1
            if len(points) > 1 or not any(w in vias for w in words):
                shapes.add((layer, tuple(points)))
        nets[name] = shapes
    return nets


def section(text, name):
    match = re.search(rf"\n{name} \d+ ;(.*?)\nEND {name}", text, re.S)
    return match.group(1) if match else ""


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("base")
    parser.add_argument("changed")
    parser.add_argument("lefs", nargs="+")
    args = parser.parse_args()
    base = open(args.base).read()
    changed = open(args.changed).read()
    vias = via_layers(args.lefs, base)
    vias.update(via_layers([], changed))

    same_cells = section(base, "COMPONENTS") == section(changed, "COMPONENTS")
    same_pins = section(base, "PINS") == section(changed, "PINS")
    print(f"placement: {'same' if same_cells else 'differs'}")
    print(f"pins: {'same' if same_pins else 'differs'}")

    layers = defaultdict(lambda: [0, 0])
    rerouted = []
    for kind in ("SPECIALNETS", "NETS"):
        before = routing(base, kind, vias)
        after = routing(changed, kind, vias)
        for name in sorted(set(before) | set(after)):
            old = before.get(name, set())
            new = after.get(name, set())
            if old == new:
                continue
            rerouted.append(f"{kind.lower()}:{name}")
            for layer, _ in old - new:
                layers[layer][0] += 1
            for layer, _ in new - old:
                layers[layer][1] += 1
    print(f"nets rerouted: {len(rerouted)}")
    for name in rerouted:
        print(f"  {name}")
    print("layer       removed    added")
    for layer in sorted(layers):
        print(f"{layer:<10} {layers[layer][0]:>8} {layers[layer][1]:>8}")
    if not same_cells:
        print("FAIL the cells or their places differ, so the change is not in metal alone")
    if not same_pins:
        print("FAIL the pins differ")
    if not same_cells or not same_pins:
        sys.exit(1)


if __name__ == "__main__":
    main()
