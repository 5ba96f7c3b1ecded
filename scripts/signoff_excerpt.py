#!/usr/bin/env python3
# ============================================================================
# signoff_excerpt.py : short excerpt of a sign-off run's report
# ============================================================================
# Writes the verdict, every check's status, the slack items per mode and
# corner, the IR drop per rail, the frozen check's items and figures and the
# goals of one run of the signoff command, read from its report.json, for
# the run records under runs/. It judges nothing: it copies what the
# command wrote. A report without a verdict or without one of those checks
# stops it with an error.
import argparse
import json
import sys

SECTIONS = ("slack", "ir", "frozen", "goals")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--report", required=True, help="report.json of a sign-off run")
    parser.add_argument("--title", required=True, help="first line of the excerpt")
    parser.add_argument("--output", required=True)
    args = parser.parse_args()

    with open(args.report) as handle:
        report = json.load(handle)
    verdict = report.get("verdict")
    checks = report.get("checks")
    if not verdict or not isinstance(checks, dict):
        sys.exit(f"signoff_excerpt: {args.report} has no verdict or no checks")

    lines = [args.title, "", f"verdict: {verdict}", ""]
    lines.append("check        status")
    for name in sorted(checks):
        lines.append(f"{name:<12} {checks[name].get('status', '?')}")
    for section in SECTIONS:
        check = checks.get(section)
        if check is None:
            sys.exit(f"signoff_excerpt: {args.report} has no check {section}")
        lines += ["", f"== {section}: {check.get('status')}"]
        for item in check.get("items", []):
            lines.append(f"{item.get('status', '?'):<5} {item.get('name')}: {item.get('text', '')}")
        for name, figure in sorted(check.get("figures", {}).items()):
            lines.append(f"figure {name} = {figure.get('value')}")
        for note in check.get("notes", []):
            lines.append(f"note: {note}")
    with open(args.output, "w") as handle:
        handle.write("\n".join(lines) + "\n")


if __name__ == "__main__":
    main()
