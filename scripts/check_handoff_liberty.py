#!/usr/bin/env python3
"""Compare a level's port timing from its timing view with that of its layout."""

import argparse
import sys

KINDS = {"setup": "setup", "hold": "hold", "max": "clock to output, late", "min": "clock to output, early"}


def read_table(path):
    figures = {}
    with open(path) as table:
        for number, line in enumerate(table, 1):
            if line.startswith("#") or not line.strip():
                continue
            fields = line.split()
            if len(fields) != 5 or fields[1] not in KINDS or fields[2] not in ("rise", "fall"):
                sys.exit(f"FAIL {path}:{number}: unreadable line '{line.rstrip()}'")
            port, kind, edge, value, end = fields
            figures[(port, kind, edge)] = (float(value), end)
    if not figures:
        sys.exit(f"FAIL {path}: no figures")
    return figures


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--layout", required=True)
    parser.add_argument("--view", required=True)
    parser.add_argument("--tolerance", type=float, required=True)
    parser.add_argument("--corner", required=True)
    arguments = parser.parse_args()

    layout = read_table(arguments.layout)
    view = read_table(arguments.view)
    print(f"Comparing {len(view)} figures of the view with {len(layout)} of the layout at {arguments.corner}")
    failures = []

    # List the figures that only one side has
    for key in sorted(set(layout) - set(view)):
        failures.append(f"{' '.join(key)}: the layout has {layout[key][0]:.2f} ps, the view has no arc")
    for key in sorted(set(view) - set(layout)):
        failures.append(f"{' '.join(key)}: the view has {view[key][0]:.2f} ps, the layout has no path")

    # Find the largest difference of each kind
    print(f"{'kind':<24} {'figures':>7} {'largest difference':>19}  port")
    for kind, title in KINDS.items():
        keys = sorted(key for key in set(layout) & set(view) if key[1] == kind)
        if not keys:
            print(f"{title:<24} {0:>7} {'none':>19}")
            continue
        worst = max(keys, key=lambda key: abs(view[key][0] - layout[key][0]))
        difference = view[worst][0] - layout[worst][0]
        print(f"{title:<24} {len(keys):>7} {difference:>16.2f} ps  {worst[0]} {worst[2]} "
              f"(view {view[worst][0]:.2f}, layout {layout[worst][0]:.2f} at {layout[worst][1]})")
        for key in keys:
            if abs(view[key][0] - layout[key][0]) > arguments.tolerance:
                failures.append(f"{' '.join(key)}: view {view[key][0]:.2f} ps, layout {layout[key][0]:.2f} ps")

    common = set(layout) & set(view)
    largest = max(abs(view[key][0] - layout[key][0]) for key in common) if common else float("nan")
    print(f"Largest difference at {arguments.corner}: {largest:.2f} ps over {len(common)} figures, "
          f"tolerance {arguments.tolerance:.2f} ps")
    for line in failures[:20]:
        print(f"FAIL {line}")
    if len(failures) > 20:
        print(f"FAIL and {len(failures) - 20} more")
    verdict = f"FAIL, {len(failures)} figures" if failures else "PASS"
    print(f"Timing view against layout at {arguments.corner}: {verdict}")
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
