#!/usr/bin/env python3
"""Print the figures of sign-off reports, for run records and the README.

Usage: report_figures.py REPORT.json [REPORT.json ...]

Each report's name, verdict and top-level figures are printed, then each
check's status and figures, one a line as "check.figure value". A report
that cannot be read, or that has no checks, fails the script.
"""
import json
import sys


def main(paths):
    if not paths:
        print(__doc__.strip(), file=sys.stderr)
        return 2
    for path in paths:
        with open(path) as handle:
            report = json.load(handle)
        checks = report.get("checks")
        if not checks:
            print(f"{path}: no checks in the report", file=sys.stderr)
            return 1
        print(f"{report.get('name')} {report.get('verdict')} release={report.get('release')} ({path})")
        for name, value in sorted(report.get("figures", {}).items()):
            print(f"  {name} {value}")
        for check, body in checks.items():
            print(f"  {check}: {body.get('status')}")
            for name, value in sorted((body.get("figures") or {}).items()):
                print(f"    {check}.{name} {value}")
    return 0


if __name__ == "__main__":
    sys.exit(main(sys.argv[1:]))
