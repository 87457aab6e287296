#!/usr/bin/env python3
"""The engine's ports in flat timing, against the clock arrival that the integration notes state.

Reads the port tables of the flat sessions (port_paths.tcl, VIEW = flat) at SS and FF in both modes,
and the top's sign-off report, whose clock_arrival figures are the mean arrival of the top's own
registers that the integration notes give the neighbours. Fails:
- on a missing table, corner, mode, port group, check or figure, or a line that does not parse;
- where the reference that the flat session's constraints took, or the mean arrival of the top's own
  registers measured in the flat session, lies more than TOLERANCE_PS from the stated arrival;
- on any port group whose worst setup or hold slack is negative.
"""
import argparse
import csv
import json
import sys

TOLERANCE_PS = 1.0
CLOCKS = ("clk_pix", "clk_fab")
CORNERS = ("SS", "FF")
MODES = ("func", "shift")
# every port group of port_paths.tcl, with the checks that it must show
GROUPS = {
    "pix_in": ("setup", "hold"),
    "pix_in_ready": ("setup", "hold"),
    "pix_out": ("setup", "hold"),
    "pix_out_ready": ("setup", "hold"),
    "ahb_in": ("setup", "hold"),
    "ahb_out": ("setup", "hold"),
    "irq": ("setup", "hold"),
    "rst_fab_n": ("setup", "hold"),
    "scan_in": ("setup", "hold"),
    "scan_out": ("setup", "hold"),
    # the pixel reset's pin has no hold requirement (a false path in the constraints)
    "rst_pix_n": ("setup",),
}


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--report", required=True, help="the top's sign-off report.json")
    parser.add_argument("--dir", required=True, help="folder of the flat port tables ports_MODE_CORNER.csv")
    args = parser.parse_args()

    problems = []
    try:
        with open(args.report) as handle:
            figures = json.load(handle)["figures"]
    except (OSError, KeyError, ValueError) as error:
        sys.exit(f"check_flat_ports: cannot read the clock arrival figures of {args.report}: {error}")

    print(f"{'mode':6} {'corner':6} {'group':14} {'check':6} {'slack ps':>9}  path")
    for mode in MODES:
        for corner in CORNERS:
            path = f"{args.dir}/ports_{mode}_{corner}.csv"
            try:
                with open(path, newline="") as handle:
                    rows = list(csv.DictReader(handle))
            except OSError as error:
                problems.append(f"{path}: {error}")
                continue
            seen = {}
            for row in rows:
                if row.get("view") != "flat" or row.get("mode") != mode or row.get("corner") != corner:
                    problems.append(f"{path}: a row of another session: {row}")
                    continue
                group = row["group"]
                try:
                    value = float(row["slack_ps"])
                except (TypeError, ValueError):
                    problems.append(f"{path}: no number in {row}")
                    continue
                if group.startswith("reference:"):
                    clock = group.split(":", 1)[1]
                    key = f"clock_arrival_{clock}_{mode}_{corner}_ns"
                    if key not in figures:
                        problems.append(f"the top's sign-off report has no {key}")
                        continue
                    stated = 1000.0 * float(figures[key])
                    try:
                        measured = float(row["endpoint"])
                    except (TypeError, ValueError):
                        problems.append(f"{path}: no measured mean in {row}")
                        continue
                    gap = value - stated
                    measured_gap = measured - stated
                    print(f"{mode:6} {corner:6} {'ref ' + clock:14} {'':6} {value:9.2f}  "
                          f"stated {stated:.2f} ps, gap {gap:+.2f} ps; the top's registers flat "
                          f"{measured:.2f} ps, gap {measured_gap:+.2f} ps")
                    seen[group] = True
                    if abs(gap) > TOLERANCE_PS:
                        problems.append(f"{mode} {corner}: the flat reference of {clock} is {value:.2f} ps, "
                                        f"{gap:+.2f} ps from the stated {stated:.2f} ps")
                    if abs(measured_gap) > TOLERANCE_PS:
                        problems.append(f"{mode} {corner}: the top's registers of {clock} arrive at "
                                        f"{measured:.2f} ps flat, {measured_gap:+.2f} ps from the stated {stated:.2f} ps")
                    continue
                seen[(group, row["check"])] = True
                print(f"{mode:6} {corner:6} {group:14} {row['check']:6} {value:9.2f}  "
                      f"{row['startpoint']} -> {row['endpoint']}")
                if value < 0:
                    problems.append(f"{mode} {corner}: {group} {row['check']} misses by {value:.2f} ps "
                                    f"({row['failing']} endpoints), worst {row['startpoint']} -> {row['endpoint']}")
            for clock in CLOCKS:
                if f"reference:{clock}" not in seen:
                    problems.append(f"{path}: no reference of {clock}")
            for group, checks in GROUPS.items():
                for check in checks:
                    if (group, check) not in seen:
                        problems.append(f"{path}: no {check} row of {group}")

    if problems:
        for problem in problems:
            print(f"check_flat_ports: {problem}")
        print(f"check_flat_ports: FAIL, {len(problems)} problems")
        sys.exit(1)
    print("check_flat_ports: every port group meets setup and hold at SS and FF in both modes, "
          f"against the stated clock arrival (within {TOLERANCE_PS} ps)")


if __name__ == "__main__":
    main()
