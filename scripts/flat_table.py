#!/usr/bin/env python3
"""Worst slack per instance and boundary from the flat timing CSV, as an RST table."""
import csv
import sys


def main():
    if len(sys.argv) != 3:
        sys.exit("usage: flat_table.py FLAT_CSV MODE")
    path, mode = sys.argv[1], sys.argv[2]
    slack = {}
    failing = {}
    scopes = []
    with open(path, newline="") as handle:
        for row in csv.DictReader(handle):
            if row["mode"] != mode:
                continue
            key = (row["scope"], row["check"], row["corner"])
            if row["scope"] not in scopes:
                scopes.append(row["scope"])
            value = float(row["slack_ps"])
            if key not in slack or value < slack[key]:
                slack[key] = value
                failing[key] = int(row["failing"])
    columns = [("setup", "SS"), ("hold", "SS"), ("setup", "FF"), ("hold", "FF")]
    missing = [(scope, check, corner) for scope in scopes for check, corner in columns
               if (scope, check, corner) not in slack]
    if not scopes or missing:
        sys.exit(f"flat_table: no {mode} rows for {missing[:3] if missing else 'any scope'} in {path}")
    width = max(len(scope) for scope in scopes)
    rule = "  ".join(["=" * width] + ["=" * 9] * 4 + ["=" * 7])
    print(rule)
    print("  ".join([f"{'scope':<{width}}", "setup SS ", "hold SS  ", "setup FF ", "hold FF  ", "failing"]))
    print(rule)
    for scope in scopes:
        cells = [f"{slack[(scope, check, corner)]:+9.1f}" for check, corner in columns]
        count = sum(failing[(scope, check, corner)] for check, corner in columns)
        print("  ".join([f"{scope:<{width}}"] + cells + [f"{count:<7d}"]))
    print(rule)


if __name__ == "__main__":
    main()
