import re
import sys

STRUCTURES = [
    ("reorder window", r"\.u_window\.u_occupancy$"),
    ("ingress skid", r"\.u_ingress\."),
    ("local queue", r"\.u_crossbar\.g_queue_bank\[(?:[01]\]\.g_queue_source\[[01]|[23]\]\.g_queue_source\[[23])\]\."),
    ("outbound queue", r"\.u_crossbar\.g_queue_bank\[(?:[01]\]\.g_queue_source\[[23]|[23]\]\.g_queue_source\[[01])\]\."),
    ("inbound queue", r"\.u_crossbar\.g_inbound_bank\["),
    ("bank queue", r"\.u_bank\.g_queue"),
    ("VLAN queue", r"\.u_vlan\."),
    ("output stage", r"\.u_out\d\."),
    ("window stay, cycles", r"\.u_window\.u_stay$"),
]

line_pattern = re.compile(r"^(PEAK|STAY) (\S+) (\d+) in a flush (\d+) test (\S+)$")
peaks = {name: {} for name, _ in STRUCTURES}
by_run = {name: {} for name, _ in STRUCTURES}
flush_peaks = {name: {} for name, _ in STRUCTURES}
failures = 0

for path in sys.argv[1:]:
    seen = 0
    with open(path) as log:
        for line in log:
            if not line.startswith(("PEAK ", "STAY ")):
                continue
            match = line_pattern.match(line.strip())
            if not match:
                print(f"FAIL {path}: unparsed line {line.strip()}")
                failures += 1
                continue
            instance, peak, flush_peak, test = match.groups()[1:]
            kinds = [name for name, pattern in STRUCTURES if re.search(pattern, instance)]
            if len(kinds) != 1:
                print(f"FAIL {path}: {instance} matches {len(kinds)} structures")
                failures += 1
                continue
            seen += 1
            previous = by_run[kinds[0]].get(test, (0, 0))
            by_run[kinds[0]][test] = (max(previous[0], int(peak)), max(previous[1], int(flush_peak)))
            runs = peaks[kinds[0]].setdefault(int(peak), set())
            runs.add(test)
            runs = flush_peaks[kinds[0]].setdefault(int(flush_peak), set())
            runs.add(test)
    if seen == 0:
        print(f"FAIL {path}: no occupancy lines")
        failures += 1

# largest occupancy of each structure over all runs, and the runs that reached it
for name, _ in STRUCTURES:
    if not peaks[name]:
        print(f"FAIL {name}: never observed")
        failures += 1
        continue
    peak = max(peaks[name])
    flush_peak = max(flush_peaks[name])
    print(f"{name:16s} peak {peak:3d} in {', '.join(sorted(peaks[name][peak]))}; "
          f"in a flush {flush_peak:3d} in {', '.join(sorted(flush_peaks[name][flush_peak]))}")
    print("    by run, overall and in a flush: " + ", ".join(f"{test} {pair[0]}/{pair[1]}" for test, pair in by_run[name].items()))

sys.exit(1 if failures else 0)
