#!/usr/bin/env python3
import argparse
import csv
import os
import sys

HERE = os.path.dirname(os.path.abspath(__file__))
ROOT = os.path.dirname(HERE)
OFFSETS_CSV = os.path.join("model", "ring_offsets.csv")
OUTPUT_SV = os.path.join("rtl", "issue_table.sv")

MAX_RINGS = 4
LANES = (1, 2, 3, 4)
REACH = 8
GROUP_BITS = 7
LANE_BITS = 14


def load_offsets(path):
    with open(path, newline="") as handle:
        lines = [line for line in handle if not line.startswith("#")]
    table = {}
    for row in csv.DictReader(lines):
        key = (int(row["rotation"]), int(row["ring"]))
        table.setdefault(key, []).append((int(row["index"]), int(row["dx"]), int(row["dy"])))
    offsets = {}
    for rotation in (0, 1):
        for ring in range(1, MAX_RINGS + 1):
            entries = sorted(table.get((rotation, ring), []))
            if [entry[0] for entry in entries] != list(range(8 * ring)):
                sys.exit("%s: rotation %d ring %d does not hold indices 0 to %d" % (path, rotation, ring, 8 * ring - 1))
            for _, dx, dy in entries:
                if abs(dx) > REACH or abs(dy) > REACH:
                    sys.exit("%s: offset (%d, %d) lies beyond %d pixels" % (path, dx, dy, REACH))
            offsets[(rotation, ring)] = [(dx, dy) for _, dx, dy in entries]
    return offsets


def entry_samples(offsets, rings, rotation):
    samples = [(0, 0, 0)]
    for ring in range(1, rings + 1):
        samples += [(dx, dy, ring) for dx, dy in offsets[(rotation, ring)]]
    return samples


def pack(samples, lanes):
    # Samples of one row offset are kept together and dealt round-robin over
    # the groups, so that no group holds one offset twice. The centre's offset
    # comes first, which puts the centre in lane 0 of group 0.
    by_row = {}
    for sample in samples:
        by_row.setdefault(sample[1], []).append(sample)
    rows = sorted(by_row, key=lambda dy: (dy != 0, -len(by_row[dy]), dy))
    ordered = [sample for dy in rows for sample in by_row[dy]]
    largest = max(len(by_row[dy]) for dy in rows)
    count = max(-(-len(samples) // lanes), largest)
    groups = [[] for _ in range(count)]
    for position, sample in enumerate(ordered):
        groups[position % count].append(sample)
    check(samples, groups, lanes)
    return groups


def check(samples, groups, lanes):
    assert groups[0][0] == (0, 0, 0)
    assert sorted(sample for group in groups for sample in group) == sorted(samples)
    for group in groups:
        assert 1 <= len(group) <= lanes
        assert len({sample[1] for sample in group}) == len(group)


def lane_word(sample):
    dx, dy, ring = sample
    return 1 << 13 | ring << 10 | (dy + REACH) << 5 | (dx + REACH)


def entry_word(group, last, lanes):
    word = int(last) << (lanes * LANE_BITS)
    for lane, sample in enumerate(group):
        word |= lane_word(sample) << (lane * LANE_BITS)
    return word


def build(offsets):
    tables = {}
    for lanes in LANES:
        for rings in range(MAX_RINGS + 1):
            for rotation in (0, 1):
                groups = pack(entry_samples(offsets, rings, rotation), lanes)
                if len(groups) > 1 << GROUP_BITS:
                    sys.exit("rings %d at G = %d needs %d groups" % (rings, lanes, len(groups)))
                tables[(lanes, rings, rotation)] = groups
    return tables


def emit(tables, source, command):
    lines = []
    lines.append("// Generated from %s by %s, do not edit." % (source, command))
    lines.append("module issue_table #(")
    lines.append("  parameter int G = 3")
    lines.append(") (")
    lines.append("  input  logic [2:0]        rings,")
    lines.append("  input  logic              rotation,")
    lines.append("  input  logic [%d:0]        group_index," % (GROUP_BITS - 1))
    lines.append("  output logic [G-1:0]      lane_valid,")
    lines.append("  output logic [G-1:0][4:0] lane_column,")
    lines.append("  output logic [G-1:0][4:0] lane_row,")
    lines.append("  output logic [G-1:0][2:0] lane_ring,")
    lines.append("  output logic              last")
    lines.append(");")
    lines.append("")
    lines.append("  // lane word: valid [13], ring [12:10], row offset + 8 [9:5], column offset + 8 [4:0]")
    lines.append("  logic [G*%d:0] entry;" % LANE_BITS)
    lines.append("")
    lines.append("  generate")
    for position, lanes in enumerate(LANES):
        width = lanes * LANE_BITS + 1
        opener = "if" if position == 0 else "end else if"
        lines.append("    %s (G == %d) begin : g_lanes%d" % (opener, lanes, lanes))
        lines.append("      always_comb begin")
        lines.append("        case ({rings, rotation, group_index})")
        for rings in range(MAX_RINGS + 1):
            for rotation in (0, 1):
                groups = tables[(lanes, rings, rotation)]
                for index, group in enumerate(groups):
                    address = rings << (GROUP_BITS + 1) | rotation << GROUP_BITS | index
                    word = entry_word(group, index == len(groups) - 1, lanes)
                    lines.append("          %d'd%d: entry = %d'h%0*x;" % (
                        GROUP_BITS + 4, address, width, (width + 3) // 4, word))
        lines.append("          default: entry = '0;")
        lines.append("        endcase")
        lines.append("      end")
    lines.append("    end else begin : g_lanes_unsupported")
    lines.append("      assign entry = '0;")
    lines.append("    end")
    lines.append("  endgenerate")
    lines.append("")
    lines.append("  always_comb begin")
    lines.append("    for (int lane = 0; lane < G; lane++) begin")
    lines.append("      lane_valid[lane] = entry[lane*%d+13];" % LANE_BITS)
    lines.append("      lane_ring[lane] = entry[lane*%d+10 +: 3];" % LANE_BITS)
    lines.append("      lane_row[lane] = entry[lane*%d+5 +: 5];" % LANE_BITS)
    lines.append("      lane_column[lane] = entry[lane*%d +: 5];" % LANE_BITS)
    lines.append("    end")
    lines.append("  end")
    lines.append("")
    lines.append("  assign last = entry[G*%d];" % LANE_BITS)
    lines.append("")
    lines.append("endmodule")
    return "\n".join(lines) + "\n"


def report(tables):
    print("cycles per pixel reached by the issue table")
    print("G   " + "".join("  n=%d" % rings for rings in range(MAX_RINGS + 1)))
    for lanes in LANES:
        counts = []
        for rings in range(MAX_RINGS + 1):
            counts.append(max(len(tables[(lanes, rings, rotation)]) for rotation in (0, 1)))
        print("%-4d" % lanes + "".join("%5d" % count for count in counts))


def main():
    parser = argparse.ArgumentParser(description="Write the scheduler's issue-table ROM from the ring-offset table.")
    parser.add_argument("--offsets", help="ring-offset table (default %s)" % OFFSETS_CSV)
    parser.add_argument("--output", help="SystemVerilog file to write (default %s)" % OUTPUT_SV)
    args = parser.parse_args()

    command = "python3 model/gen_issue_table.py"
    if args.offsets:
        command += " --offsets %s" % args.offsets
    if args.output:
        command += " --output %s" % args.output
    offsets_path = args.offsets or os.path.join(ROOT, OFFSETS_CSV)
    output_path = args.output or os.path.join(ROOT, OUTPUT_SV)

    tables = build(load_offsets(offsets_path))
    with open(output_path, "w") as handle:
        handle.write(emit(tables, args.offsets or OFFSETS_CSV, command))
    report(tables)


if __name__ == "__main__":
    main()
