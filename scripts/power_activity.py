#!/usr/bin/env python3
import argparse
import csv
import json
import re
import sys
import textwrap
from collections import defaultdict
from pathlib import Path

KEYS = {
    "WINDOW": ["cycles", "first_cycle", "last_cycle"],
    "BENCH": ["accepted", "results"],
    "GATE": ["cycles", "enabled", "unknown"],
    "SRAM": ["enabled", "reads", "writes", "unknown"],
    "NEED": ["reads", "writes", "needed_reads", "needed_writes", "clear_writes", "held", "copy", "stale_learn",
             "management_write", "disabled_mep", "unsettled"],
    "BANK": ["reads_da", "reads_sa", "reads_learn", "reads_flush", "reads_age", "reads_management_read",
             "reads_management_write", "copy_lookups", "learn_discards", "errors"],
    "SLICE": ["accepted", "results", "sent_da", "sent_sa", "sent_learn", "sent_vlan", "served_da", "served_sa",
              "served_learn"],
}
UNNEEDED = ["held", "copy", "stale_learn", "management_write", "disabled_mep"]
SLICE_PATH = re.compile(r"^u_slice(\d+)\.(.+)$")
BENCH_LINE = re.compile(r"^test (\S+): (\d+) cycles, (\d+) descriptors, (\d+) results$")
DIGEST_LINE = re.compile(r"^digests: stimulus ([0-9a-f]+) response ([0-9a-f]+)$")
GATE_CELL = "sg13g2_slgcp_1"
MACRO_PREFIX = "RM_IHPSG13_"

NEEDED_TEXT = {
    "bank": (
        "Needed for each DA or SA lookup, each learn that carries the bank's epoch, each flush or aging step and "
        "each management read, unless the bank still holds the bucket (its previous bucket read, unchanged since) "
        "or holds it in its bucket copy. The read before a management write is never needed.",
        "Needed when it changes the stored word or belongs to the table clear after reset.",
    ),
    "vlan": (
        "Needed for each VLAN lookup and each management read, unless the word is still held from the memory's "
        "previous read and unchanged since.",
        "Needed when it changes a record of the word or belongs to the table clear after reset.",
    ),
    "mep": (
        "Needed for each sweep visit of an enabled MEP and each management read, unless the word is still held "
        "from the previous read. A visit of a disabled MEP finds nothing to update.",
        "Needed when it changes the stored word or belongs to the table clear after reset.",
    ),
}
NEEDED_HOW = {
    "bank": "reads for lookups, learns with the bank's epoch, sweep steps and management reads of buckets that "
            "neither the capture registers nor the bucket copy hold, and writes that change the word or clear the "
            "table",
    "vlan": "reads for lookups and management reads of words that the capture register does not hold, and writes "
            "that change a record or clear the table",
    "mep": "sweep reads of enabled MEPs and management reads of words that the capture register does not hold, and "
           "writes that change the word or clear the table",
}


class InputError(Exception):
    pass


def need(condition, message):
    if not condition:
        raise InputError(message)


def memory_kind(instance):
    if ".u_bank." in f".{instance}":
        return "bank"
    if instance.startswith("u_vlan."):
        return "vlan"
    if ".u_protection." in f".{instance}":
        return "mep"
    raise InputError(f"no definition of needed accesses for the memory {instance}")


def read_log(path, test):
    need(path.is_file(), f"missing simulation log {path}")
    lines = path.read_text(errors="replace").splitlines()
    log = {"lines": defaultdict(list), "pass": False, "fail": [], "bench": None, "digests": None, "errors": []}
    for line in lines:
        if line.startswith("BENCH PASS"):
            log["pass"] = True
        if "BENCH FAIL" in line:
            log["fail"].append(line)
        found = BENCH_LINE.match(line)
        if found:
            log["bench"] = {"test": found.group(1), "cycles": int(found.group(2)), "descriptors": int(found.group(3)),
                            "results": int(found.group(4))}
        found = DIGEST_LINE.match(line)
        if found:
            log["digests"] = found.groups()
        if line.startswith("POWER ERROR"):
            log["errors"].append(line)
            continue
        if not line.startswith("POWER "):
            continue
        words = line.split()
        need(len(words) >= 3 and words[1] in KEYS, f"unparsed probe line: {line}")
        kind = words[1]
        name = words[2]
        rest = words[3:]
        if kind == "NEED":
            need(rest, f"unparsed probe line: {line}")
            name = f"{name} {rest[0]}"
            rest = rest[1:]
        need(len(rest) % 2 == 0, f"unparsed probe line: {line}")
        counts = {}
        for key, value in zip(rest[0::2], rest[1::2]):
            need(re.fullmatch(r"-?\d+", value) is not None, f"count {key} is not a number: {line}")
            need(key not in counts, f"count {key} given twice: {line}")
            counts[key] = int(value)
        missing = [key for key in KEYS[kind] if key not in counts]
        need(not missing, f"count {', '.join(missing)} missing: {line}")
        log["lines"][kind].append((name, counts))
    need(log["lines"], f"{path}: no probe output (POWER lines)")
    need(log["bench"] is not None, f"{path}: no line with the run's cycles and descriptors")
    need(log["bench"]["test"] == test, f"{path}: the log is of run {log['bench']['test']}, not {test}")
    return log


def read_clocks(path, top):
    need(path.is_file(), f"missing clock netlist {path}")
    design = json.loads(path.read_text())
    need(top in design.get("modules", {}), f"{path}: no module {top}")
    module = design["modules"][top]
    clock_bits = {name: module["ports"][name]["bits"][0] for name in ("clk", "pclk") if name in module["ports"]}
    need("clk" in clock_bits, f"{path}: {top} has no port clk")
    gates = {}
    macros = []
    for name, cell in module["cells"].items():
        if cell["type"] == GATE_CELL:
            need(cell["connections"]["CLK"][0] == clock_bits["clk"], f"{path}: clock gate {name} is not on clk")
            gates[cell["connections"]["GCLK"][0]] = name.rsplit(".", 1)[0]
        elif cell["type"].startswith(MACRO_PREFIX):
            macros.append(name)
    need(gates, f"{path}: no clock gates ({GATE_CELL})")
    need(macros, f"{path}: no SRAM macros")
    flops = defaultdict(int)
    ungated = defaultdict(int)
    for name, cell in module["cells"].items():
        need(not re.match(r"\$(mem|dlatch|adlatch|sr\b)", cell["type"]), f"{path}: storage cell {name} of type "
             f"{cell['type']} has no register count")
        if "dff" not in cell["type"]:
            continue
        width = int(cell["parameters"]["WIDTH"], 2)
        bit = cell["connections"]["CLK"][0]
        if bit in gates:
            flops[gates[bit]] += width
            continue
        clock = next((port for port, port_bit in clock_bits.items() if port_bit == bit), None)
        need(clock is not None, f"{path}: register {name} is clocked by neither a clock gate nor a clock port")
        owner = name[len("$driver$"):] if name.startswith("$driver$") else name
        level, slice_index, _ = split_level(owner)
        ungated[(clock, slice_index)] += width
    return {"gates": {instance: flops[instance] for instance in gates.values()}, "macros": sorted(macros),
            "ungated": dict(ungated)}


def split_level(path):
    found = SLICE_PATH.match(path)
    if found:
        return "fe_slice", int(found.group(1)), found.group(2)
    return "maduraite_fe", None, path


def check(log, clocks, reference):
    failures = []

    def expect(condition, message):
        if not condition:
            failures.append(message)

    expect(log["pass"], "the bench did not pass (no BENCH PASS line)")
    for line in log["fail"][:5]:
        failures.append(f"bench: {line}")
    for line in log["errors"][:5]:
        failures.append(f"probe: {line}")
    windows = log["lines"]["WINDOW"]
    need(len(windows) == 1, f"{len(windows)} window lines, expected 1")
    root, window = windows[0]
    root = root.rsplit(".", 1)[0] + "."
    cycles = window["cycles"]
    expect(0 < cycles <= log["bench"]["cycles"], f"window of {cycles} cycles in a run of {log['bench']['cycles']}")

    def local(name):
        need(name.startswith(root), f"probe {name} lies outside the design {root[:-1]}")
        return name[len(root):]

    # clock gates
    gates = {}
    for name, counts in log["lines"]["GATE"]:
        instance = local(name).rsplit(".", 1)[0]
        need(instance not in gates, f"clock gate {instance} reported twice")
        gates[instance] = counts
    for instance in sorted(set(clocks["gates"]) - set(gates)):
        failures.append(f"clock gate {instance} has no count")
    for instance in sorted(set(gates) - set(clocks["gates"])):
        failures.append(f"clock gate {instance} is not in the clock netlist")
    for instance, counts in gates.items():
        expect(counts["cycles"] == cycles, f"clock gate {instance}: {counts['cycles']} cycles, window {cycles}")
        expect(counts["unknown"] == 0, f"clock gate {instance}: enable unknown in {counts['unknown']} cycles")
        expect(0 <= counts["enabled"] <= counts["cycles"], f"clock gate {instance}: enabled in {counts['enabled']} "
               f"of {counts['cycles']} cycles")

    # memories
    srams = {}
    for name, counts in log["lines"]["SRAM"]:
        srams[local(name).rsplit(".", 1)[0]] = counts
    needs = {}
    for name, counts in log["lines"]["NEED"]:
        probe, memory = name.split()
        needs[local(probe).rsplit(".", 1)[0] + "." + memory] = counts
    wrappers = {macro.rsplit(".", 1)[0]: macro for macro in clocks["macros"]}
    for wrapper in sorted(wrappers):
        if wrapper not in srams:
            failures.append(f"SRAM {wrapper} has no access count")
        if wrapper not in needs:
            failures.append(f"SRAM {wrapper} has no count of needed accesses")
    for wrapper in sorted(set(srams) | set(needs)):
        if wrapper not in wrappers:
            failures.append(f"SRAM {wrapper} is not in the clock netlist")
    for wrapper in sorted(set(srams) & set(needs)):
        pins = srams[wrapper]
        counted = needs[wrapper]
        expect(pins["unknown"] == 0, f"SRAM {wrapper}: enables unknown in {pins['unknown']} cycles")
        expect(pins["enabled"] <= cycles, f"SRAM {wrapper}: enabled in {pins['enabled']} of {cycles} cycles")
        expect(pins["reads"] + pins["writes"] <= pins["enabled"], f"SRAM {wrapper}: {pins['reads']} reads and "
               f"{pins['writes']} writes in {pins['enabled']} enabled cycles")
        expect(pins["reads"] == counted["reads"] and pins["writes"] == counted["writes"],
               f"SRAM {wrapper}: the pins show {pins['reads']} reads and {pins['writes']} writes, the unit "
               f"{counted['reads']} and {counted['writes']}")
        expect(counted["unsettled"] == 0, f"SRAM {wrapper}: {counted['unsettled']} reads without a verdict")
        expect(counted.get("errors", 0) == 0, f"SRAM {wrapper}: {counted.get('errors')} probe errors")
        expect(counted["needed_reads"] + sum(counted[key] for key in UNNEEDED) == counted["reads"],
               f"SRAM {wrapper}: needed and unneeded reads do not add up to {counted['reads']}")
        expect(counted["clear_writes"] <= counted["needed_writes"] <= counted["writes"],
               f"SRAM {wrapper}: {counted['needed_writes']} needed writes against {counted['writes']} writes and "
               f"{counted['clear_writes']} clear writes")

    # slices against the bench's ports
    slices = {}
    for name, counts in log["lines"]["SLICE"]:
        level, slice_index, _ = split_level(local(name))
        need(slice_index is not None, f"slice probe {name} outside a slice")
        slices[slice_index] = counts
    banks = {}
    for name, counts in log["lines"]["BANK"]:
        level, slice_index, _ = split_level(local(name))
        need(slice_index is not None, f"bank probe {name} outside a slice")
        banks[slice_index] = counts
        expect(counts["errors"] == 0, f"bank of slice {slice_index}: {counts['errors']} probe errors")
    ports = {}
    for name, counts in log["lines"]["BENCH"]:
        found = re.fullmatch(r"port(\d+)", name)
        need(found is not None, f"unparsed bench port {name}")
        ports[int(found.group(1))] = counts
    expected_slices = sorted({split_level(gate)[1] for gate in clocks["gates"]} - {None})
    need(expected_slices, "the clock netlist has no slices")
    for slice_index in expected_slices:
        if slice_index not in slices or slice_index not in banks:
            failures.append(f"slice {slice_index} has no traffic or bank count")
            continue
        traffic = slices[slice_index]
        port = ports.get(slice_index)
        if port is None:
            failures.append(f"the bench reports no count for port {slice_index}")
            continue
        expect(traffic["accepted"] == port["accepted"], f"slice {slice_index} accepted {traffic['accepted']} "
               f"descriptors, the bench drove {port['accepted']} into port {slice_index}")
        expect(traffic["results"] == traffic["accepted"], f"slice {slice_index}: {traffic['results']} results for "
               f"{traffic['accepted']} descriptors")
    # requests are conserved across the crossbar, and every bank read has one purpose
    for kind in ("da", "sa", "learn"):
        sent = sum(counts[f"sent_{kind}"] for counts in slices.values())
        served = sum(counts[f"served_{kind}"] for counts in slices.values())
        expect(sent == served, f"{sent} {kind} requests sent and {served} served")
    for slice_index in sorted(set(slices) & set(banks)):
        traffic = slices[slice_index]
        bank = banks[slice_index]
        lookups = traffic["served_da"] + traffic["served_sa"]
        answered = bank["reads_da"] + bank["reads_sa"] + bank["copy_lookups"]
        expect(lookups == answered, f"bank of slice {slice_index} served {lookups} lookups and answered {answered}")
        expect(traffic["served_learn"] == bank["reads_learn"], f"bank of slice {slice_index} served "
               f"{traffic['served_learn']} learns and read for {bank['reads_learn']}")
        purposes = sum(value for key, value in bank.items() if key.startswith("reads_"))
        for wrapper, counts in needs.items():
            if split_level(wrapper)[1] == slice_index:
                expect(counts["reads"] == purposes, f"SRAM {wrapper}: {counts['reads']} reads, the bank read "
                       f"{purposes} buckets")
    total = sum(counts["accepted"] for counts in slices.values())
    expect(total == log["bench"]["descriptors"], f"slices accepted {total} descriptors, the bench reports "
           f"{log['bench']['descriptors']}")

    if reference is not None:
        expect(log["digests"] is not None and log["digests"] == reference, f"digests with the probe "
               f"{log['digests']} differ from the run without it {reference}")
    return failures, {"root": root, "cycles": cycles, "window": window, "gates": gates, "srams": srams,
                      "needs": needs, "wrappers": wrappers, "slices": slices, "banks": banks, "ports": ports,
                      "slice_list": expected_slices}


def read_netlist_names(text):
    names = set()
    for match in re.finditer(r"\\(\S+)\s|\b([A-Za-z_][\w$]*)\s*\(", text):
        names.add(match.group(1) or match.group(2))
    return names


def fraction(part, whole):
    return part / whole if whole else 0.0


def ratio(value, base):
    return f"{value / base:.3f}" if base else "n/a"


def group_of(instance):
    return re.sub(r"\[\d+\]", "[*]", instance)


def simple_table(headers, rows):
    cells = [headers] + [[str(value) for value in row] for row in rows]
    widths = [max(len(row[column]) for row in cells) for column in range(len(headers))]
    rule = " ".join("=" * width for width in widths)
    lines = [rule, " ".join(text.ljust(width) for text, width in zip(headers, widths)).rstrip(), rule]
    for row in cells[1:]:
        lines.append(" ".join(text.ljust(width) for text, width in zip(row, widths)).rstrip())
    lines.append(rule)
    return "\n".join(lines)


def number(value):
    return f"{value:,}"


def percent(value):
    return f"{100 * value:.2f}"


def write_csv(path, data, clocks):
    rows = []
    cycles = data["cycles"]
    for instance, counts in sorted(data["gates"].items()):
        level, slice_index, local_name = split_level(instance)
        flops = clocks["gates"][instance]
        for quantity, value in [("flops", flops), ("cycles", counts["cycles"]), ("enabled", counts["enabled"]),
                                ("enable_fraction", f"{fraction(counts['enabled'], counts['cycles']):.6f}")]:
            rows.append(["gate", level, "" if slice_index is None else slice_index, local_name, quantity, value])
    for (clock, slice_index), flops in sorted(clocks["ungated"].items(), key=lambda item: str(item[0])):
        level = "maduraite_fe" if slice_index is None else "fe_slice"
        rows.append(["ungated", level, "" if slice_index is None else slice_index, clock, "flops", flops])
    for wrapper in sorted(data["srams"]):
        level, slice_index, local_name = split_level(data["wrappers"][wrapper])
        pins = data["srams"][wrapper]
        counted = data["needs"][wrapper]
        values = [("cycles", cycles), ("enabled", pins["enabled"]), ("reads", pins["reads"]),
                  ("writes", pins["writes"]), ("needed_reads", counted["needed_reads"]),
                  ("needed_writes", counted["needed_writes"]), ("clear_writes", counted["clear_writes"])]
        values += [(f"unneeded_reads_{key}", counted[key]) for key in UNNEEDED]
        for quantity, value in values:
            rows.append(["sram", level, "" if slice_index is None else slice_index, local_name, quantity, value])
    for slice_index in data["slice_list"]:
        for quantity, value in list(data["slices"][slice_index].items()) + list(data["banks"][slice_index].items()):
            if quantity != "errors":
                rows.append(["slice", "fe_slice", slice_index, "", quantity, value])
    with open(path, "w", newline="") as handle:
        writer = csv.writer(handle)
        writer.writerow(["kind", "level", "slice", "instance", "quantity", "value"])
        writer.writerows(rows)


def write_needed(path, data, netlists):
    rows = []
    for wrapper in sorted(data["needs"], key=lambda wrapper: (split_level(wrapper)[0] != "fe_slice", wrapper)):
        macro = data["wrappers"][wrapper]
        level, slice_index, local_name = split_level(macro)
        if level == "fe_slice" and slice_index != data["slice_list"][0]:
            continue
        if level in netlists:
            need(local_name in netlists[level], f"{local_name} is not an instance of the {level} netlist")
        counted = data["needs"][wrapper]
        rows.append([level, local_name, counted["needed_reads"], counted["needed_writes"],
                     NEEDED_HOW[memory_kind(local_name)]])
    with open(path, "w", newline="") as handle:
        writer = csv.writer(handle)
        writer.writerow(["level", "instance", "needed_reads", "needed_writes", "how"])
        writer.writerows(rows)


def gate_groups(data, clocks, level):
    groups = defaultdict(lambda: defaultdict(lambda: [0, 0, 0]))
    for instance, counts in data["gates"].items():
        gate_level, slice_index, local_name = split_level(instance)
        if gate_level != level:
            continue
        flops = clocks["gates"][instance]
        entry = groups[group_of(local_name)][slice_index]
        entry[0] += 1
        entry[1] += flops
        entry[2] += flops * counts["enabled"]
    return groups


def write_doc(path, data, clocks, run):
    cycles = data["cycles"]
    window = data["window"]
    slices = data["slice_list"]
    base = slices[0]
    text = []

    def section(title, mark):
        text.extend(["", title, mark * len(title), ""])

    def paragraph(words):
        text.append(textwrap.fill(words, width=100))

    title = "Power activity of the workload run"
    text.extend([title, "=" * len(title), ""])
    text.append(f"This page is generated by scripts/power_activity.py from the testbench run ``{run}`` and is not "
                "edited by hand.")
    text.append("")
    paragraph(
        "The counts come from probes bound into the RTL for this run alone. Every count is taken at the rising edge "
        f"of ``clk``, from the first edge with the synchronized core reset released (bench cycle "
        f"{number(window['first_cycle'])}) to the end of the run (cycle {number(window['last_cycle'])}), "
        f"{number(cycles)} cycles that include the table clear after reset. Register bits per clock gate are those "
        "of the RTL's ``always_ff`` blocks on the gate's clock, counted on the elaborated RTL before any "
        "optimization.")

    section("Traffic by slice", "-")
    paragraph(
        "A slice accepts the descriptors of its own port and sends their lookups to the bank that owns each key, "
        "so its bank serves the keys that hash to it from every port. The bank's SRAM activity therefore follows "
        "the hash of the workload's addresses and the learns it leads to, not the port's own descriptor count.")
    text.append("")
    quantities = [
        ("descriptors accepted", "slice", "accepted"),
        ("DA lookups sent", "slice", "sent_da"),
        ("SA lookups sent", "slice", "sent_sa"),
        ("learn writes sent", "slice", "sent_learn"),
        ("VLAN lookups sent", "slice", "sent_vlan"),
        ("DA lookups served by the bank", "slice", "served_da"),
        ("SA lookups served by the bank", "slice", "served_sa"),
        ("learn writes served by the bank", "slice", "served_learn"),
        ("lookups answered from the bucket copy", "bank", "copy_lookups"),
        ("bucket reads for DA lookups", "bank", "reads_da"),
        ("bucket reads for SA lookups", "bank", "reads_sa"),
        ("bucket reads for learns", "bank", "reads_learn"),
        ("bucket reads for flush steps", "bank", "reads_flush"),
        ("bucket reads for aging steps", "bank", "reads_age"),
        ("bucket reads for management reads", "bank", "reads_management_read"),
        ("bucket reads for management writes", "bank", "reads_management_write"),
        ("learns discarded by the bank", "bank", "learn_discards"),
    ]
    rows = []
    for label, source, key in quantities:
        values = [data["slices" if source == "slice" else "banks"][index][key] for index in slices]
        rows.append([label] + [number(value) for value in values] + [ratio(value, values[0]) for value in values[1:]])
    headers = ["Quantity"] + [f"slice {index}" for index in slices] + [f"{index}/{base}" for index in slices[1:]]
    text.append(simple_table(headers, rows))

    section("SRAM accesses", "-")
    paragraph(
        "Enabled counts the cycles with ``mem_enable`` high at the macro, reads and writes those with the read or "
        "write enable as well. The needed accesses are those that the function requires, as defined below, so the "
        "difference is activity that the same function can do without. The four ways of a bank are read together, "
        "so they share their read counts.")
    text.append("")
    text.append("Bank SRAMs of each slice, side by side:")
    text.append("")
    bank = defaultdict(dict)
    for wrapper in data["needs"]:
        level, slice_index, local_name = split_level(wrapper)
        if slice_index is not None:
            bank[local_name][slice_index] = {**data["srams"][wrapper], **{key: value for key, value in
                                             data["needs"][wrapper].items() if key not in ("reads", "writes")}}
    figures = [("enabled", "enabled"), ("reads", "reads"), ("writes", "writes"), ("needed reads", "needed_reads"),
               ("needed writes", "needed_writes")]
    rows = []
    for local_name in sorted(bank) + ["all ways"]:
        for label, key in figures:
            if local_name == "all ways":
                values = [sum(bank[way][index][key] for way in bank) for index in slices]
            else:
                values = [bank[local_name][index][key] for index in slices]
            rows.append([f"``{local_name}``" if local_name != "all ways" else local_name, label] +
                        [number(value) for value in values] + [ratio(value, values[0]) for value in values[1:]])
    text.append(simple_table(["Memory", "Accesses"] + headers[1:], rows))
    text.append("")
    enabled = [sum(bank[way][index]["enabled"] for way in bank) for index in slices]
    if len(slices) > 1 and enabled[0]:
        others = [value / enabled[0] for value in enabled[1:]]
        paragraph(f"The other slices' bank SRAMs were enabled for {min(others):.3f} to {max(others):.3f} times as "
                  f"many cycles as slice {base}'s.")
        text.append("")
    text.append("SRAMs of the top:")
    text.append("")
    rows = []
    top_memories = sorted(wrapper for wrapper in data["needs"] if split_level(wrapper)[1] is None)
    for wrapper in top_memories:
        pins = data["srams"][wrapper]
        counted = data["needs"][wrapper]
        rows.append([f"``{wrapper}``", number(pins["enabled"]), percent(fraction(pins["enabled"], cycles)),
                     number(pins["reads"]), number(pins["writes"]), number(counted["needed_reads"]),
                     number(counted["needed_writes"])])
    text.append(simple_table(["Memory", "Enabled", "% of cycles", "Reads", "Writes", "Needed reads",
                              "Needed writes"], rows))
    text.append("")
    text.append("Reads that were not needed, by cause:")
    text.append("")
    causes = [("held", "still held"), ("copy", "in the copy"), ("stale_learn", "stale learn"),
              ("management_write", "management write"), ("disabled_mep", "disabled MEP")]
    rows = []
    for index in slices:
        first = sorted(bank)[0]
        rows.append([f"slice {index} bank", number(bank[first][index]["reads"])] +
                    [number(bank[first][index][key]) for key, _ in causes])
    for wrapper in top_memories:
        counted = data["needs"][wrapper]
        rows.append([f"``{wrapper}``", number(counted["reads"])] + [number(counted[key]) for key, _ in causes])
    text.append(simple_table(["Memory", "Reads"] + [label for _, label in causes], rows))

    section("Needed accesses", "-")
    paragraph(
        "A read that is not needed is one whose words the unit already holds or whose result it discards. Each "
        "memory's capture registers keep the words of its previous read, because the macro's outputs hold them "
        "until the next read.")
    text.append("")
    rows = [["FDB way (``u_bank.g_way[k]``)", *NEEDED_TEXT["bank"]],
            ["VLAN (``u_vlan.g_memory[k]``)", *NEEDED_TEXT["vlan"]],
            ["MEP (``u_control.u_protection``)", *NEEDED_TEXT["mep"]]]
    text.append(".. list-table::")
    text.append("   :header-rows: 1")
    text.append("   :widths: 20 50 30")
    text.append("")
    for row in [["Memory", "Needed read", "Needed write"]] + rows:
        text.append(f"   * - {row[0]}")
        for cell in row[1:]:
            text.append(f"     - {cell}")

    section("Clock gates", "-")
    paragraph(
        "The enable fraction is the share of cycles in which a gate's enable was high as its latch takes it, just "
        "before the rising edge. For a group of gates it is weighted by the register bits of each gate, so it is "
        "the share of those bits that were clocked. The CSV that the script writes gives every gate on its own.")
    text.append("")
    for level, heading in [("fe_slice", "In each slice"), ("maduraite_fe", "At the top")]:
        groups = gate_groups(data, clocks, level)
        rows = []
        keys = slices if level == "fe_slice" else [None]
        for group in sorted(groups):
            by_slice = groups[group]
            first = by_slice[keys[0]]
            fractions = [fraction(by_slice[key][2], by_slice[key][1] * cycles) for key in keys]
            row = [f"``{group}``", first[0], number(first[1])] + [percent(value) for value in fractions]
            if level == "fe_slice":
                row += [ratio(value, fractions[0]) for value in fractions[1:]]
            rows.append(row)
        text.append(f"{heading}:")
        text.append("")
        if level == "fe_slice":
            gate_headers = ["Gates", "Count", "Bits"] + [f"% slice {index}" for index in slices] + \
                           [f"{index}/{base}" for index in slices[1:]]
        else:
            gate_headers = ["Gates", "Count", "Bits", "% enabled"]
        text.append(simple_table(gate_headers, rows))
        text.append("")

    text.append("Register bits clocked in an average cycle, gated and ungated:")
    text.append("")
    rows = []
    columns = [(index, "fe_slice") for index in slices] + [(None, "maduraite_fe")]
    totals = []
    for index, level in columns:
        gated = 0
        clocked = 0
        for instance, counts in data["gates"].items():
            gate_level, slice_index, _ = split_level(instance)
            if gate_level == level and slice_index == index:
                gated += clocks["gates"][instance]
                clocked += clocks["gates"][instance] * counts["enabled"]
        ungated = clocks["ungated"].get(("clk", index), 0)
        pclk = clocks["ungated"].get(("pclk", index), 0)
        totals.append((gated, clocked / cycles, ungated, pclk))
    names = [f"slice {index}" for index in slices] + ["top"]
    for label, position, scale in [("bits behind clock gates", 0, False), ("of them clocked, average", 1, True),
                                   ("bits on ``clk`` without a gate", 2, False), ("bits on ``pclk``", 3, False)]:
        rows.append([label] + [f"{value[position]:,.0f}" if scale else number(value[position]) for value in totals])
    text.append(simple_table(["Register bits"] + names, rows))
    text.append("")
    clocked = [value[1] + value[2] for value in totals[:-1]]
    paragraph(
        f"Register bits clocked in an average cycle of each slice, gated and ungated together, against slice {base}'s: "
        + ", ".join(f"slice {index} {ratio(value, clocked[0])}" for index, value in zip(slices[1:], clocked[1:]))
        + ".")
    Path(path).write_text("\n".join(text) + "\n")


def main():
    parser = argparse.ArgumentParser(description="Counts of clock gate enables and SRAM accesses in a bench run")
    parser.add_argument("--log", required=True, type=Path, help="simulation log of the run with the power probe")
    parser.add_argument("--clocks", required=True, type=Path, help="elaborated RTL with registers and clock gates, "
                        "as JSON")
    parser.add_argument("--run", required=True, help="plusargs of the run, +test=NAME first")
    parser.add_argument("--top", default="maduraite_fe")
    parser.add_argument("--reference-log", type=Path, help="log of the same run without the probe")
    parser.add_argument("--netlist", action="append", default=[], metavar="LEVEL=FILE",
                        help="final netlist that must hold the SRAM instances of its level")
    parser.add_argument("--csv", required=True, type=Path)
    parser.add_argument("--needed", required=True, type=Path)
    parser.add_argument("--doc", type=Path)
    arguments = parser.parse_args()

    try:
        found = re.match(r"\+test=(\S+)", arguments.run)
        need(found is not None, f"the run {arguments.run} names no +test")
        log = read_log(arguments.log, found.group(1))
        clocks = read_clocks(arguments.clocks, arguments.top)
        reference = None
        if arguments.reference_log is not None:
            need(arguments.reference_log.is_file(), f"missing log {arguments.reference_log}")
            for line in arguments.reference_log.read_text(errors="replace").splitlines():
                if DIGEST_LINE.match(line):
                    reference = DIGEST_LINE.match(line).groups()
            need(reference is not None, f"{arguments.reference_log}: no digests line")
        netlists = {}
        for item in arguments.netlist:
            level, _, file_name = item.partition("=")
            need(Path(file_name).is_file(), f"missing netlist {file_name}")
            netlists[level] = read_netlist_names(Path(file_name).read_text())
        failures, data = check(log, clocks, reference)
    except InputError as error:
        print(f"FAIL power activity: {error}")
        return 1
    except (KeyError, ValueError, json.JSONDecodeError) as error:
        print(f"FAIL power activity: unreadable input ({error!r})")
        return 1
    if failures:
        for message in failures:
            print(f"FAIL power activity: {message}")
        return 1

    try:
        arguments.csv.parent.mkdir(parents=True, exist_ok=True)
        write_csv(arguments.csv, data, clocks)
        write_needed(arguments.needed, data, netlists)
        if arguments.doc is not None:
            write_doc(arguments.doc, data, clocks, arguments.run)
    except InputError as error:
        print(f"FAIL power activity: {error}")
        return 1
    print(f"power activity: {len(data['gates'])} clock gates and {len(data['needs'])} SRAMs over {data['cycles']} "
          f"cycles, {arguments.csv}, {arguments.needed}" + (f", {arguments.doc}" if arguments.doc else ""))
    return 0


if __name__ == "__main__":
    sys.exit(main())
