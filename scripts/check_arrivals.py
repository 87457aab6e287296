#!/usr/bin/env python3
import argparse
import json
import math
import re
import sys

CLOCKS = ("clk_pix", "clk_fab")
CORNERS = ("SS", "TT", "FF")
# the shift mode's figure is the same measure as the functional one, so only rounding may part them
SAME_PS = 0.001


def simple_tables(lines):
    index = 0
    while index < len(lines):
        border = lines[index].rstrip()
        if not re.fullmatch(r"=+( +=+)+", border):
            index += 1
            continue
        spans = [match.span() for match in re.finditer(r"=+", border)]
        rows = []
        borders = 1
        index += 1
        while index < len(lines) and borders < 3:
            line = lines[index].rstrip()
            if line == border:
                borders += 1
            elif line:
                cells = []
                for number, (start, end) in enumerate(spans):
                    stop = spans[number + 1][0] if number + 1 < len(spans) else len(line)
                    cells.append(line[start:stop].strip())
                rows.append(cells)
            index += 1
        yield rows


def read_notes(path):
    with open(path) as handle:
        lines = handle.read().splitlines()
    found = [rows for rows in simple_tables(lines)
             if rows and rows[0] and rows[0][0] == "clock" and set(CORNERS) <= set(rows[0][1:])]
    if len(found) != 1:
        raise ValueError(f"{len(found)} tables of clock arrivals with columns clock, {', '.join(CORNERS)}")
    header, *body = found[0]
    stated = {}
    problems = []
    flagged = set()
    for cells in body:
        clock = cells[0].strip("`")
        if clock not in CLOCKS:
            problems.append(f"notes: a row of an unknown clock {cells[0]}")
            continue
        for corner in CORNERS:
            cell = cells[header.index(corner)] if header.index(corner) < len(cells) else ""
            match = re.fullmatch(r"(\d+\.\d+) ns", cell)
            if not match:
                problems.append(f"notes: {clock} at {corner} reads '{cell}', not a figure in ns")
                flagged.add((clock, corner))
                continue
            stated[(clock, corner)] = float(match.group(1))
    for clock in CLOCKS:
        for corner in CORNERS:
            if (clock, corner) not in stated and (clock, corner) not in flagged:
                problems.append(f"notes: no {clock} at {corner}")
    return stated, problems


def figure(figures, key):
    value = figures.get(key)
    if isinstance(value, bool) or not isinstance(value, (int, float)) or not math.isfinite(value):
        return None
    return float(value)


def main():
    parser = argparse.ArgumentParser(description="The engine's clock arrivals against the integration notes.")
    parser.add_argument("--report", required=True, help="the top's sign-off report.json")
    parser.add_argument("--notes", required=True, help="the integration notes")
    parser.add_argument("--tolerance-ps", type=float, required=True)
    args = parser.parse_args()

    try:
        stated, problems = read_notes(args.notes)
    except (OSError, ValueError) as error:
        sys.exit(f"check_arrivals: {args.notes}: {error}")
    try:
        with open(args.report) as handle:
            report = json.load(handle)
        figures = report["figures"]
        if report.get("top") != "dof_engine":
            raise ValueError(f"a report of {report.get('top')}, not of dof_engine")
    except (OSError, KeyError, TypeError, ValueError) as error:
        sys.exit(f"check_arrivals: {args.report}: {error}")

    print(f"{'clock':8} {'corner':6} {'notes ns':>9} {'measured ns':>12} {'diff ps':>8}  verdict")
    shifts = 0
    for clock in CLOCKS:
        for corner in CORNERS:
            key = f"clock_arrival_{clock}_func_{corner}_ns"
            measured = figure(figures, key)
            if key in figures and measured is None:
                problems.append(f"report: {key} is {figures[key]!r}, not a number")
            elif measured is None:
                problems.append(f"report: no {key}")

            shift_key = f"clock_arrival_{clock}_shift_{corner}_ns"
            if shift_key in figures:
                shift = figure(figures, shift_key)
                if shift is None:
                    problems.append(f"report: {shift_key} is {figures[shift_key]!r}, not a number")
                elif measured is not None and abs(shift - measured) * 1000.0 > SAME_PS:
                    problems.append(f"report: {shift_key} {shift:.4f} ns differs from the functional {measured:.4f} ns")
                else:
                    shifts += 1

            notes = stated.get((clock, corner))
            if notes is None or measured is None:
                notes_text = "-" if notes is None else f"{notes:.3f}"
                measured_text = "-" if measured is None else f"{measured:.4f}"
                print(f"{clock:8} {corner:6} {notes_text:>9} {measured_text:>12} {'-':>8}  FAIL")
                continue
            difference = (measured - notes) * 1000.0
            verdict = "pass" if abs(difference) <= args.tolerance_ps else "FAIL"
            print(f"{clock:8} {corner:6} {notes:9.3f} {measured:12.4f} {difference:+8.2f}  {verdict}")
            if verdict == "FAIL":
                problems.append(f"{clock} at {corner} arrives {difference:+.2f} ps from the notes' {notes:.3f} ns "
                                f"(tolerance {args.tolerance_ps:g} ps)")

    if problems:
        for problem in problems:
            print(f"check_arrivals: {problem}")
        count = f"{len(problems)} problem" + ("s" if len(problems) > 1 else "")
        print(f"check_arrivals: FAIL, {count}")
        sys.exit(1)
    print(f"check_arrivals: PASS, {len(CLOCKS) * len(CORNERS)} arrivals within {args.tolerance_ps:g} ps of the "
          f"integration notes, {shifts} shift figures equal to the functional ones")


if __name__ == "__main__":
    main()
