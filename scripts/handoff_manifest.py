#!/usr/bin/env python3
"""Writes MANIFEST.rst for a level's hand-off folder: what each file is, its corner, and where it came from."""
import argparse
import hashlib
import json
import pathlib
import subprocess
import sys

DESCRIPTIONS = [
    ("{level}.gds", "layout, all layers, cells and memories merged", "n/a"),
    ("{level}.lef", "abstract: outline, pins and obstructions", "n/a"),
    ("{level}_slow.lib", "timing view", "SS"),
    ("{level}_fast.lib", "timing view", "FF"),
    ("{level}_typical.lib", "timing view", "TT"),
    ("{level}.v", "final netlist, as the sign-off read it", "n/a"),
    ("{level}.def", "final placement and routing", "n/a"),
    ("{level}_SS.spef", "parasitics from the sign-off's extraction", "SS"),
    ("{level}_FF.spef", "parasitics from the sign-off's extraction", "FF"),
    ("{level}_func_SS.sdc", "constraints, functional mode, written out with budgets resolved", "SS"),
    ("{level}_func_FF.sdc", "constraints, functional mode, written out with budgets resolved", "FF"),
    ("{level}_shift_SS.sdc", "constraints, scan shift mode, written out with budgets resolved", "SS"),
    ("{level}_shift_FF.sdc", "constraints, scan shift mode, written out with budgets resolved", "FF"),
]


def sha256(path):
    digest = hashlib.sha256()
    with open(path, "rb") as handle:
        for block in iter(lambda: handle.read(1 << 20), b""):
            digest.update(block)
    return digest.hexdigest()


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("level")
    parser.add_argument("folder", type=pathlib.Path)
    parser.add_argument("--report", type=pathlib.Path, required=True, help="the sign-off's report.json of the level")
    parser.add_argument("--run", help="the name of the run in the table of runs")
    args = parser.parse_args()

    commit = subprocess.run(["git", "rev-parse", "--short=7", "HEAD"], capture_output=True, text=True, check=True).stdout.strip()
    status = subprocess.run(["git", "status", "--porcelain"], capture_output=True, text=True, check=True).stdout
    changed = [line[3:] for line in status.splitlines() if line.strip()]
    report = json.loads(args.report.read_text())
    verdict = report.get("verdict")
    if not verdict:
        sys.exit(f"{args.report}: no verdict")

    missing = []
    rows = []
    for pattern, what, corner in DESCRIPTIONS:
        name = pattern.format(level=args.level)
        path = args.folder / name
        if not path.is_file() or path.stat().st_size == 0:
            missing.append(name)
            continue
        rows.append((name, what, corner, sha256(path)[:16]))
    if missing:
        sys.exit(f"{args.folder}: missing or empty: {' '.join(missing)}")

    widths = [max(len(row[column]) for row in rows + [("file", "content", "corner", "sha256 (first 16)")]) for column in range(4)]
    rule = "  ".join("=" * width for width in widths)
    lines = [
        f"Hand-off set of {args.level}",
        "=" * len(f"Hand-off set of {args.level}"),
        "",
        f"Built by ``make handoff`` at commit {commit}"
        + (f", with uncommitted changes in {', '.join(changed)}." if changed else "."),
        f"Run {args.run}." if args.run else "The run has no name in the table of runs.",
        f"The sign-off run of this database ({report.get('name')}, version {report.get('version')}) ended with: {verdict}.",
        "",
        rule,
        "  ".join(text.ljust(width) for text, width in zip(("file", "content", "corner", "sha256 (first 16)"), widths)),
        rule,
    ]
    lines += ["  ".join(text.ljust(width) for text, width in zip(row, widths)).rstrip() for row in rows]
    lines += [rule, ""]
    hashes = {row[0]: row[3] for row in rows}
    spefs = [f"{args.level}_SS.spef", f"{args.level}_FF.spef"]
    if hashes[spefs[0]] == hashes[spefs[1]]:
        lines += ["The SS and FF parasitics are the same file: the sign-off extracts both corners with one set of", "RC rules.", ""]
    (args.folder / "MANIFEST.rst").write_text("\n".join(lines))


if __name__ == "__main__":
    main()
