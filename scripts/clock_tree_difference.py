#!/usr/bin/env python3
# =============================================================================
# clock_tree_difference.py  Clock tree figures, ECO minus base
# =============================================================================

import argparse
import pathlib
import re
import sys

HEADER = re.compile(r"^Clock tree, (\w+) corner")
ROW = re.compile(r"^(\w+)\s+(\d+)\s+(\d+)\s+(-?\d+\.\d+)\s+(-?\d+\.\d+)\s+(-?\d+\.\d+)\s+\S+\s+(pass|FAIL)$")


def fail(message):
    print(f"FAIL  {message}")
    sys.exit(1)


# Rows of every corner's table, keyed by corner and domain
def read_report(path):
    if not path.exists():
        fail(f"{path} is missing")
    figures = {}
    corner = None
    for line in path.read_text().splitlines():
        header = HEADER.match(line)
        if header:
            corner = header.group(1)
            continue
        row = ROW.match(line)
        if row and corner is not None:
            domain, sinks, macros, earliest, latest, skew, _ = row.groups()
            figures[(corner, domain)] = {
                "sinks": int(sinks),
                "macros": int(macros),
                "min": float(earliest),
                "max": float(latest),
                "skew": float(skew),
            }
    if not figures:
        fail(f"no clock tree table in {path}")
    return figures


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--base", required=True, type=pathlib.Path)
    parser.add_argument("--eco", required=True, type=pathlib.Path)
    parser.add_argument("--output", required=True, type=pathlib.Path)
    parser.add_argument("--identical", action="store_true",
                        help="fail on any change of a figure, for a revision that routes no clock net")
    arguments = parser.parse_args()

    base = read_report(arguments.base)
    eco = read_report(arguments.eco)
    failures = []
    for key in sorted(set(base) ^ set(eco)):
        side = "base" if key in base else "ECO"
        failures.append(f"{key[1]} at the {key[0]} corner is only in the {side} report")

    lines = [
        f"Clock tree in ns, ECO minus base: {arguments.eco} against {arguments.base}",
        "",
        f"{'corner':<7} {'domain':<9} {'sinks':>6}  "
        + "  ".join(f"{title:>6} base    eco  change" for title in ("min", "max", "skew")),
    ]
    for key in sorted(set(base) & set(eco), key=lambda key: (key[0] != "slow", key)):
        before = base[key]
        after = eco[key]
        columns = []
        for figure in ("min", "max", "skew"):
            columns.append(f"{before[figure]:11.3f} {after[figure]:6.3f} {after[figure] - before[figure]:+7.3f}")
        lines.append(f"{key[0]:<7} {key[1]:<9} {after['sinks']:>6}  " + "  ".join(columns))
        # The tree is frozen, so its sinks must be the same registers and macros.
        if (before["sinks"], before["macros"]) != (after["sinks"], after["macros"]):
            failures.append(f"{key[1]} at the {key[0]} corner has {after['sinks']} sinks and {after['macros']} "
                            f"macros, the base {before['sinks']} and {before['macros']}")
        if arguments.identical:
            for figure in ("min", "max", "skew"):
                if f"{after[figure]:.3f}" != f"{before[figure]:.3f}":
                    failures.append(f"{key[1]} {figure} at the {key[0]} corner changed from "
                                    f"{before[figure]:.3f} to {after[figure]:.3f} ns")
    lines.append("")
    lines.extend(f"FAIL  {failure}" for failure in failures)
    lines.append("clock_tree_difference: " + (f"{len(failures)} failures" if failures else "pass"))

    arguments.output.parent.mkdir(parents=True, exist_ok=True)
    arguments.output.write_text("\n".join(lines) + "\n")
    print("\n".join(lines))
    if failures:
        sys.exit(1)


if __name__ == "__main__":
    main()
