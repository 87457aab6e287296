#!/usr/bin/env python3
"""The mean clock arrival of the top's own registers, from the top's sign-off report.

Prints 'CLOCK PS' pairs on one line, for a Tcl list, from the report's clock_arrival figures of the
given mode and corner. Fails on a missing report, clock or figure.
"""
import argparse
import json
import sys

CLOCKS = ("clk_pix", "clk_fab")


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--report", required=True, help="the top's sign-off report.json")
    parser.add_argument("--mode", required=True)
    parser.add_argument("--corner", required=True)
    args = parser.parse_args()
    try:
        with open(args.report) as handle:
            figures = json.load(handle)["figures"]
    except (OSError, KeyError, ValueError) as error:
        sys.exit(f"port_arrival: cannot read the figures of {args.report}: {error}")
    words = []
    for clock in CLOCKS:
        key = f"clock_arrival_{clock}_{args.mode}_{args.corner}_ns"
        if key not in figures:
            sys.exit(f"port_arrival: {args.report} has no {key}")
        try:
            value = 1000.0 * float(figures[key])
        except (TypeError, ValueError):
            sys.exit(f"port_arrival: {key} is no number: {figures[key]!r}")
        words += [clock, f"{value:.3f}"]
    print(" ".join(words))


if __name__ == "__main__":
    main()
