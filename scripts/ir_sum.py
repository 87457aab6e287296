#!/usr/bin/env python3
"""Static drop of both levels added up at each partition, for each rail, against the limit."""
import argparse
import csv
import json
import re
import sys
from pathlib import Path


class InputError(Exception):
    pass


def scale_value(text):
    numerator, _, denominator = text.partition("/")
    try:
        value = float(numerator) / float(denominator or 1)
    except (ValueError, ZeroDivisionError):
        raise argparse.ArgumentTypeError(f"not a scale: {text!r}")
    if value <= 0:
        raise argparse.ArgumentTypeError(f"a scale must be above zero: {text!r}")
    return value


def read_top(path, nets, scales):
    drops = {}
    try:
        with open(path, newline="") as handle:
            rows = csv.DictReader(handle)
            if not rows.fieldnames or not {"macro_scale", "partition", "net", "drop_mv"} <= set(rows.fieldnames):
                raise InputError(f"{path}: no macro_scale, partition, net and drop_mv columns")
            for line, row in enumerate(rows, 2):
                try:
                    value = float(row["drop_mv"])
                except (TypeError, ValueError):
                    raise InputError(f"{path}:{line}: unreadable drop {row['drop_mv']!r}")
                if value < 0:
                    raise InputError(f"{path}:{line}: negative drop {value}")
                drops[(row["macro_scale"], row["partition"], row["net"])] = value
    except OSError as error:
        raise InputError(f"{path}: {error}")
    partitions = sorted({partition for _, partition, _ in drops})
    if not partitions:
        raise InputError(f"{path}: no rows")
    found = sorted({scale for scale, _, _ in drops})
    if found != sorted(scales):
        raise InputError(f"{path}: holds macro scales {', '.join(found)}, where {', '.join(scales)} were asked for")
    for scale in scales:
        for partition in partitions:
            for net in nets:
                if (scale, partition, net) not in drops:
                    raise InputError(f"{path}: no {net} row for {partition} at macro scale {scale}")
    return partitions, drops


def read_supply(log):
    try:
        text = log.read_text()
    except OSError as error:
        raise InputError(f"{log}: {error}")
    match = re.search(r"^Supply voltage\s*:\s*([0-9.eE+-]+)\s*V", text, re.M)
    if not match:
        raise InputError(f"{log}: no supply voltage")
    volts = float(match.group(1))
    if volts <= 0:
        raise InputError(f"{log}: supply voltage {volts} V")
    return volts


def read_partition(folder, net, supply):
    voltages = folder / "ir" / f"{net}.voltage.csv"
    worst = None
    count = 0
    try:
        with open(voltages, newline="") as handle:
            rows = csv.DictReader(handle)
            if not rows.fieldnames or "Voltage" not in rows.fieldnames:
                raise InputError(f"{voltages}: no Voltage column")
            for line, row in enumerate(rows, 2):
                try:
                    volts = float(row["Voltage"])
                except (TypeError, ValueError):
                    raise InputError(f"{voltages}:{line}: unreadable voltage {row['Voltage']!r}")
                drop = supply - volts if net != "VSS" else volts
                worst = drop if worst is None else max(worst, drop)
                count += 1
    except OSError as error:
        raise InputError(f"{voltages}: {error}")
    if not count:
        raise InputError(f"{voltages}: no voltages")
    return 1000 * worst, count


def read_report(folder):
    path = folder / "report.json"
    try:
        report = json.loads(path.read_text())
        items = report["checks"]["ir"]["items"]
        total = float(report["figures"]["power_mw"])
        macros = float(report["figures"]["macro_power_mw"])
    except (OSError, ValueError, KeyError, TypeError) as error:
        raise InputError(f"{path}: no ir check or no power_mw and macro_power_mw figures ({error})")
    if report.get("verdict") != "PASS":
        raise InputError(f"{path}: the partition's run says {report.get('verdict')}, not PASS")
    if total <= 0 or not 0 <= macros <= total:
        raise InputError(f"{path}: power_mw is {total}, macro_power_mw {macros}")
    return items, total, macros


def reported_drop(folder, items, net):
    path = folder / "report.json"
    for item in items:
        if item.get("name") == f"drop/{net}":
            match = re.search(r"([0-9.]+) mV", item.get("text", ""))
            if not match:
                raise InputError(f"{path}: unreadable drop/{net}: {item.get('text')!r}")
            return float(match.group(1))
    raise InputError(f"{path}: no item drop/{net}")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--top-pins", required=True, help="pins.csv of partition_ir.py")
    parser.add_argument("--partition", required=True, help="the partition's sign-off folder")
    parser.add_argument("--nets", nargs="+", default=["VDD", "VSS"])
    parser.add_argument("--limit-pct", type=float, default=3.0)
    parser.add_argument("--supply-net", default="VDD", help="the net whose log gives the supply voltage")
    parser.add_argument("--macro-scale", type=scale_value, default=1.0,
                        help="also add up with the partition's macro power times this, as partition_ir.py was run")
    args = parser.parse_args()

    folder = Path(args.partition)
    scales = [1.0] if args.macro_scale == 1.0 else [1.0, args.macro_scale]
    own = {}
    try:
        partitions, top = read_top(args.top_pins, args.nets, [f"{scale:.6g}" for scale in scales])
        supply = read_supply(folder / "ir" / f"{args.supply_net}.log")
        items, partition_total, partition_macros = read_report(folder)
        for net in args.nets:
            own[net], count = read_partition(folder, net, supply)
            reported = reported_drop(folder, items, net)
            if abs(own[net] - reported) > 0.01:
                raise InputError(f"{folder}: {net} drops {own[net]:.3f} mV in its voltage file and {reported} mV in its report")
    except InputError as error:
        print(f"FAIL ir_sum: {error}")
        return 1

    failed = False
    readings = []
    for scale in scales:
        scaled_total = partition_total + (scale - 1) * partition_macros
        ratio = scaled_total / partition_total
        if scale == 1.0:
            print(f"macro power as signed off: the partition's own drop is its sign-off's, "
                  f"at {partition_total:.2f} mW")
        else:
            # The partition's grid is not solved again: its grid is linear, so its drop is taken as the
            # sign-off's times the ratio of scaled to signed-off power. This is an estimate, exact only where
            # the macros draw the same share of the current near the worst point as in the whole partition.
            print(f"macro power x{scale:.6g}: the partition's own drop is estimated as its sign-off's times "
                  f"{scaled_total:.2f} / {partition_total:.2f} mW = {ratio:.4f}")
        print(f"{'partition':<12} {'net':<4} {'top mV':>8} {'own mV':>8} {'sum mV':>8} {'sum %':>7}  limit {args.limit_pct}%")
        rows = []
        for net in args.nets:
            for partition in partitions:
                top_mv = top[(f"{scale:.6g}", partition, net)]
                own_mv = own[net] * ratio
                total = top_mv + own_mv
                percent = 100 * total / (1000 * supply)
                verdict = "pass" if percent <= args.limit_pct else "FAIL"
                failed |= verdict == "FAIL"
                rows.append((percent, partition, net))
                print(f"{partition:<12} {net:<4} {top_mv:8.2f} {own_mv:8.2f} {total:8.2f} {percent:7.3f}  {verdict}")
        percent, partition, net = max(rows)
        label = "as signed off" if scale == 1.0 else f"at macro power x{scale:.6g}"
        readings.append(f"{partition} {net} at {percent:.3f}% {label}")
    print(f"{'FAIL' if failed else 'PASS'} ir_sum: worst {', '.join(readings)} (at most {args.limit_pct}%)")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
