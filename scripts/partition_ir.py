#!/usr/bin/env python3
"""Static drop of the top's supply with each partition's current drawn along its own M6 pins."""
import argparse
import csv
import json
import os
import re
import subprocess
import sys
from pathlib import Path

# the sign-off's sheet (ohm a square) and cut (ohm a cut) resistances
LAYER_OHMS = {
    "V0": 0.0, "M1": 1.268, "V1": 17.2, "M2": 0.832, "V2": 17.2, "M3": 0.654, "V3": 17.2,
    "M4": 0.487, "V4": 11.8, "M5": 0.463, "V5": 11.8, "M6": 0.38, "V6": 8.2, "M7": 0.401,
    "V7": 8.2, "M8": 0.401, "V8": 6.3, "M9": 0.401, "V9": 6.3, "Pad": 0.401,
}


class InputError(Exception):
    pass


def tcl_list(items):
    return "{" + " ".join(items) + "}"


def tcl_dict(pairs):
    return "{" + " ".join(f"{{{key}}} {value!r}" for key, value in pairs) + "}"


def read_sources(path, net):
    text = Path(path).read_text()
    match = re.search(rf"^sources\.{net}\s*=\s*\[(.*)\]\s*$", text, re.M)
    if not match:
        raise InputError(f"{path}: no sources.{net}")
    points = re.findall(r'\["M9",\s*([-0-9.]+),\s*([-0-9.]+)\]', match.group(1))
    entries = match.group(1).count("[")
    if not points or len(points) != entries:
        raise InputError(f"{path}: sources.{net} has {entries} entries, {len(points)} readable M9 points")
    return [(float(x), float(y)) for x, y in points]


def read_cell_watts(path):
    watts = {}
    with open(path, newline="") as handle:
        rows = csv.DictReader(handle, delimiter="\t")
        if not rows.fieldnames or not {"instance", "total_w"} <= set(rows.fieldnames):
            raise InputError(f"{path}: no instance and total_w columns")
        for line, row in enumerate(rows, 2):
            try:
                value = float(row["total_w"])
            except (TypeError, ValueError):
                raise InputError(f"{path}:{line}: unreadable power {row['total_w']!r}")
            if value > 0:
                watts[row["instance"]] = value
    if not watts:
        raise InputError(f"{path}: no instance draws power")
    return watts


def scale_value(text):
    numerator, _, denominator = text.partition("/")
    try:
        value = float(numerator) / float(denominator or 1)
    except (ValueError, ZeroDivisionError):
        raise argparse.ArgumentTypeError(f"not a scale: {text!r}")
    if value <= 0:
        raise argparse.ArgumentTypeError(f"a scale must be above zero: {text!r}")
    return value


def read_partition_watts(path):
    try:
        report = json.loads(Path(path).read_text())
        milliwatts = float(report["figures"]["power_mw"])
        macro_milliwatts = float(report["figures"]["macro_power_mw"])
    except (OSError, ValueError, KeyError, TypeError) as error:
        raise InputError(f"{path}: no power_mw and macro_power_mw figures ({error})")
    if report.get("verdict") != "PASS":
        raise InputError(f"{path}: the partition's run says {report.get('verdict')}, not PASS")
    if milliwatts <= 0:
        raise InputError(f"{path}: power_mw is {milliwatts}")
    if not 0 <= macro_milliwatts <= milliwatts:
        raise InputError(f"{path}: macro_power_mw is {macro_milliwatts}, power_mw {milliwatts}")
    return milliwatts / 1000, macro_milliwatts / 1000


def partition_names(def_path, cell):
    names = []
    with open(def_path) as handle:
        for line in handle:
            match = re.match(rf"\s*-\s+(\S+)\s+{cell}\s+\+", line)
            if match:
                names.append(match.group(1))
    if not names:
        raise InputError(f"{def_path}: no instance of {cell}")
    return names


def read_voltages(path):
    voltages = {}
    with open(path, newline="") as handle:
        rows = csv.DictReader(handle)
        if not rows.fieldnames or not {"Instance", "Voltage"} <= set(rows.fieldnames):
            raise InputError(f"{path}: no Instance and Voltage columns")
        for line, row in enumerate(rows, 2):
            try:
                voltages[row["Instance"].replace("\\", "")] = float(row["Voltage"])
            except (TypeError, ValueError):
                raise InputError(f"{path}:{line}: unreadable voltage {row['Voltage']!r}")
    if not voltages:
        raise InputError(f"{path}: no voltages")
    return voltages


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--lef", nargs="+", required=True)
    parser.add_argument("--sources", required=True, help="TOML with sources.NET lists of M9 points")
    parser.add_argument("--cells", required=True, help="the top's instances.tsv from its power check")
    parser.add_argument("--partition-report", required=True, help="the partition's report.json")
    parser.add_argument("--partition-cell", default="dof_stripe")
    parser.add_argument("--nets", nargs="+", default=["VDD", "VSS"])
    parser.add_argument("--supply", type=float, default=0.7)
    parser.add_argument("--limit-pct", type=float, default=2.0)
    parser.add_argument("--load-pitch", type=float, default=2.7)
    parser.add_argument("--bump-half", type=float, default=0.8, help="half side of a feed point, um")
    parser.add_argument("--attach", choices=["pins", "block"], default="pins")
    parser.add_argument("--macro-scale", type=scale_value, default=1.0,
                        help="also solve with the macros' share of the partition's power times this, e.g. 1.6/1.5")
    parser.add_argument("--threads", type=int, default=4)
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    out = Path(args.out)
    out.mkdir(parents=True, exist_ok=True)
    script = Path(__file__).with_name("partition_ir.tcl")
    try:
        for path in [args.def_file, *args.lef, args.sources, args.cells, args.partition_report, script]:
            if not os.path.isfile(path):
                raise InputError(f"missing input {path}")
        cell_watts = read_cell_watts(args.cells)
        partition_total, partition_macros = read_partition_watts(args.partition_report)
        partitions = partition_names(args.def_file, args.partition_cell)
        sources = {net: read_sources(args.sources, net) for net in args.nets}
    except InputError as error:
        print(f"FAIL partition_ir: {error}")
        return 1

    (out / "pins.csv").unlink(missing_ok=True)
    scales = [1.0] if args.macro_scale == 1.0 else [1.0, args.macro_scale]
    results = []
    worst_by_scale = {}
    failed = False
    for scale in scales:
        folder = out if scale == 1.0 else out / f"macro_scale_{scale:.6g}"
        folder.mkdir(exist_ok=True)
        partition_watts = partition_total + (scale - 1) * partition_macros
        label = "macro power as signed off" if scale == 1.0 else f"macro power x{scale:.6g}"
        print(f"{label}: each {args.partition_cell} draws {partition_watts * 1000:.2f} mW, "
              f"{partition_macros * scale * 1000:.2f} mW of it in its macros")

        for net in args.nets:
            voltage_file = folder / f"{net}.voltage.csv"
            voltage_file.unlink(missing_ok=True)
            settings = folder / f"{net}.settings.tcl"
            settings.write_text("\n".join([
                f"set lef_files {tcl_list(os.path.abspath(lef) for lef in args.lef)}",
                f"set def_file {{{os.path.abspath(args.def_file)}}}",
                f"set net_name {net}",
                f"set supply {args.supply}",
                f"set attach {args.attach}",
                f"set partition_cell {args.partition_cell}",
                f"set macro_scale {scale!r}",
                f"set load_pitch {args.load_pitch}",
                f"set bump_half {args.bump_half}",
                f"set layer_ohms {tcl_dict(LAYER_OHMS.items())}",
                f"set cell_watts {tcl_dict(cell_watts.items())}",
                f"set partition_watts {tcl_dict((name, partition_watts) for name in partitions)}",
                f"set sources {{{' '.join(f'{{{x} {y}}}' for x, y in sources[net])}}}",
                f"set voltage_file {{{voltage_file.resolve()}}}",
                f"set load_lef {{{(folder / f'{net}.loads.lef').resolve()}}}",
                "",
            ]))
            log = folder / f"{net}.log"
            with open(log, "w") as handle:
                run = subprocess.run(["openroad", "-exit", "-no_init", "-no_splash", "-threads", str(args.threads),
                                      str(script.resolve())], stdout=handle, stderr=subprocess.STDOUT,
                                     env={**os.environ, "IR_SETTINGS": str(settings.resolve())})
            text = log.read_text()
            if run.returncode != 0 or "partition_ir: done" not in text or not voltage_file.is_file():
                print(f"FAIL partition_ir: the solver did not finish on {net} (exit {run.returncode}), see {log}")
                return 1
            try:
                voltages = read_voltages(voltage_file)
            except InputError as error:
                print(f"FAIL partition_ir: {error}")
                return 1

            def drop(volts):
                return args.supply - volts if net != "VSS" else volts

            worst_name = max(voltages, key=lambda name: drop(voltages[name]))
            worst = drop(voltages[worst_name])
            for partition in partitions:
                if args.attach == "pins":
                    pins = [volts for name, volts in voltages.items() if name.startswith(f"{partition}_load_")]
                else:
                    pins = [voltages[partition]] if partition in voltages else []
                if not pins:
                    print(f"FAIL partition_ir: no voltage at the pins of {partition} on {net}")
                    return 1
                pin_drop = max(drop(volts) for volts in pins)
                results.append((scale, partition, net, len(pins), pin_drop))
            percent = 100 * worst / args.supply
            verdict = "pass" if percent <= args.limit_pct else "FAIL"
            failed |= verdict == "FAIL"
            worst_by_scale[scale] = max(worst_by_scale.get(scale, 0.0), percent)
            print(f"{verdict} {net}: worst drop {worst * 1000:.2f} mV ({percent:.3f}% of {args.supply} V, "
                  f"at most {args.limit_pct}%) at {worst_name}")

        for result_scale, partition, net, points, pin_drop in results:
            if result_scale == scale:
                print(f"  {partition} {net}: {pin_drop * 1000:.2f} mV at its pins, worst of {points} points")

    with open(out / "pins.csv", "w", newline="") as handle:
        table = csv.writer(handle)
        table.writerow(["macro_scale", "partition", "net", "points", "drop_mv", "drop_pct"])
        for scale, partition, net, points, pin_drop in results:
            table.writerow([f"{scale:.6g}", partition, net, points, f"{pin_drop * 1000:.3f}",
                            f"{100 * pin_drop / args.supply:.4f}"])
    readings = ", ".join(f"{percent:.3f}% at macro scale {scale:.6g}" for scale, percent in worst_by_scale.items())
    print(f"{'FAIL' if failed else 'PASS'} partition_ir: worst {readings} (at most {args.limit_pct}%)")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
