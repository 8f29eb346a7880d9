#!/usr/bin/env python3
"""Compare a metal-only change's sign-off configuration with its base's.

    eco_config.py BASE.toml CHANGE.toml

The change must be judged by the same limits and in the same way as its base: the same included limits
files, modes, budgets, crossings, inserted ports and allowances. It must have its own design file and its own
layouts, and a [frozen] table whose start is the base's final layout and which keeps the base's cells
(base_layers), pins and outline, with a reason. Macros must name the same masters. A missing table or key, or
a file that cannot be read, fails.
"""
import sys
import tomllib

# tables that must be equal in both configurations
SAME = ["include", "kind", "kit", "patience", "mode", "inserted", "crossing", "allow", "timing", "decks", "power"]
KEEP = {"base_layers", "pins", "outline"}


def load(path):
    with open(path, "rb") as handle:
        return tomllib.load(handle)


def main(argv):
    if len(argv) != 3:
        print("usage: eco_config.py BASE.toml CHANGE.toml")
        return 2
    try:
        base, change = load(argv[1]), load(argv[2])
    except (OSError, tomllib.TOMLDecodeError) as error:
        print(f"FAIL eco config: {error}")
        return 1
    problems = []
    if "include" not in base:
        problems.append(f"{argv[1]} includes no limits file")
    for key in SAME:
        if base.get(key) != change.get(key):
            problems.append(f"{key} differs from the base's")
    for key in ("design",):
        if key not in change or change.get(key) == base.get(key):
            problems.append(f"{key} must be the change's own")
    base_files = base.get("files", {})
    change_files = change.get("files", {})
    if not base_files or set(base_files) != set(change_files):
        problems.append("[files] must name the same views as the base's")
    for view, path in change_files.items():
        if path == base_files.get(view):
            problems.append(f"[files] {view} is the base's own {path}")
    base_macros = sorted(macro.get("name", "") for macro in base.get("macro", []))
    change_macros = sorted(macro.get("name", "") for macro in change.get("macro", []))
    if base_macros != change_macros:
        problems.append(f"macros {change_macros} differ from the base's {base_macros}")
    frozen = change.get("frozen")
    if not isinstance(frozen, dict):
        problems.append("no [frozen] table")
    else:
        if frozen.get("start") != base_files.get("def"):
            problems.append(f"[frozen] start {frozen.get('start')} is not the base's layout {base_files.get('def')}")
        missing = KEEP - set(frozen.get("keep", []))
        if missing:
            problems.append(f"[frozen] keep lacks {' '.join(sorted(missing))}")
        if not frozen.get("reason"):
            problems.append("[frozen] gives no reason")
    for problem in problems:
        print(f"FAIL eco config {argv[2]}: {problem}")
    if problems:
        return 1
    print(f"ok eco config {argv[2]}: same limits and settings as {argv[1]}, own design and layouts, "
          f"frozen from {frozen['start']} keeping {' '.join(frozen['keep'])}")
    return 0


if __name__ == "__main__":
    sys.exit(main(sys.argv))
