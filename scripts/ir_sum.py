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


def read_top(path, nets):
    drops = {}
    try:
        with open(path, newline="") as handle:
            rows = csv.DictReader(handle)
            if not rows.fieldnames or not {"partition", "net", "drop_mv"} <= set(rows.fieldnames):
                raise InputError(f"{path}: no partition, net and drop_mv columns")
            for line, row in enumerate(rows, 2):
                try:
                    value = float(row["drop_mv"])
                except (TypeError, ValueError):
                    raise InputError(f"{path}:{line}: unreadable drop {row['drop_mv']!r}")
                if value < 0:
                    raise InputError(f"{path}:{line}: negative drop {value}")
                drops[(row["partition"], row["net"])] = value
    except OSError as error:
        raise InputError(f"{path}: {error}")
    partitions = sorted({partition for partition, _ in drops})
    if not partitions:
        raise InputError(f"{path}: no rows")
    for partition in partitions:
        for net in nets:
            if (partition, net) not in drops:
                raise InputError(f"{path}: no {net} row for {partition}")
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


def read_report(folder, net):
    path = folder / "report.json"
    try:
        report = json.loads(path.read_text())
        items = report["checks"]["ir"]["items"]
    except (OSError, ValueError, KeyError, TypeError) as error:
        raise InputError(f"{path}: no ir check ({error})")
    if report.get("verdict") != "PASS":
        raise InputError(f"{path}: the partition's run says {report.get('verdict')}, not PASS")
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
    args = parser.parse_args()

    folder = Path(args.partition)
    rows = []
    try:
        partitions, top = read_top(args.top_pins, args.nets)
        supply = read_supply(folder / "ir" / f"{args.supply_net}.log")
        for net in args.nets:
            own, count = read_partition(folder, net, supply)
            reported = read_report(folder, net)
            if abs(own - reported) > 0.01:
                raise InputError(f"{folder}: {net} drops {own:.3f} mV in its voltage file and {reported} mV in its report")
            for partition in partitions:
                rows.append((partition, net, top[(partition, net)], own, supply))
    except InputError as error:
        print(f"FAIL ir_sum: {error}")
        return 1

    failed = False
    print(f"{'partition':<12} {'net':<4} {'top mV':>8} {'own mV':>8} {'sum mV':>8} {'sum %':>7}  limit {args.limit_pct}%")
    for partition, net, top_mv, own_mv, supply in rows:
        total = top_mv + own_mv
        percent = 100 * total / (1000 * supply)
        verdict = "pass" if percent <= args.limit_pct else "FAIL"
        failed |= verdict == "FAIL"
        print(f"{partition:<12} {net:<4} {top_mv:8.2f} {own_mv:8.2f} {total:8.2f} {percent:7.3f}  {verdict}")
    worst = max(rows, key=lambda row: (row[2] + row[3]) / row[4])
    percent = 100 * (worst[2] + worst[3]) / (1000 * worst[4])
    print(f"{'FAIL' if failed else 'PASS'} ir_sum: worst {worst[0]} {worst[1]} at {percent:.3f}% (at most {args.limit_pct}%)")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
