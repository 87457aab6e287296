#!/usr/bin/env python3
import argparse
import re
import sys

parser = argparse.ArgumentParser(description="instances and nets that differ between two placed and routed DEFs")
parser.add_argument("base")
parser.add_argument("changed")
parser.add_argument("--out", required=True, help="change list (reStructuredText)")
parser.add_argument("--title", default="Changes of the ECO")
args = parser.parse_args()

component = re.compile(r"^\s*-\s+(\S+)\s+(\S+)(.*?)(?:;|$)")
placed = re.compile(r"\+\s+(PLACED|FIXED|COVER)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\S+)")
connection = re.compile(r"\(\s*(\S+)\s+(\S+)\s*\)")


def unescape(name):
    return name.replace("\\", "")


def read(path):
    instances = {}
    nets = {}
    section = None
    statement = []
    with open(path) as handle:
        for line in handle:
            words = line.split()
            if not words:
                continue
            if words[0] in ("COMPONENTS", "NETS") and section is None:
                section = words[0]
                continue
            if words[0] == "END" and len(words) > 1 and words[1] == section:
                section = None
                continue
            if section is None:
                continue
            statement.append(line.strip())
            if not line.rstrip().endswith(";"):
                continue
            text = " ".join(statement)
            statement = []
            if section == "COMPONENTS":
                match = component.match(text)
                if not match:
                    sys.exit("%s: unreadable component: %s" % (path, text[:120]))
                location = placed.search(text)
                instances[unescape(match.group(1))] = (match.group(2), location.groups() if location else None)
            else:
                name = unescape(text.split()[1])
                head = text.split("+", 1)[0]
                pins = set()
                for inst, pin in connection.findall(head):
                    pins.add((unescape(inst), pin))
                nets[name] = pins
    if not instances or not nets:
        sys.exit("%s: no COMPONENTS or NETS section" % path)
    return instances, nets


base_instances, base_nets = read(args.base)
new_instances, new_nets = read(args.changed)

added = sorted(set(new_instances) - set(base_instances))
removed = sorted(set(base_instances) - set(new_instances))
kept = sorted(set(base_instances) & set(new_instances))
resized = [name for name in kept if base_instances[name][0] != new_instances[name][0]]
moved = [name for name in kept if base_instances[name][1] != new_instances[name][1]]
nets_added = sorted(set(new_nets) - set(base_nets))
nets_removed = sorted(set(base_nets) - set(new_nets))
reconnected = sorted(name for name in set(base_nets) & set(new_nets) if base_nets[name] != new_nets[name])


def pins_text(pins):
    return " ".join("%s/%s" % pin for pin in sorted(pins)) or "(none)"


lines = [args.title, "=" * len(args.title), ""]
lines.append("Base ``%s``: %d instances, %d nets. ECO ``%s``: %d instances, %d nets."
             % (args.base, len(base_instances), len(base_nets), args.changed, len(new_instances), len(new_nets)))
lines.append("")
summary = [("instances added", len(added)), ("instances removed", len(removed)), ("instances resized", len(resized)),
           ("other instances moved", len(moved)), ("nets added", len(nets_added)), ("nets removed", len(nets_removed)),
           ("nets reconnected", len(reconnected))]
lines += ["=========================  =====", "change                     count", "=========================  ====="]
lines += ["%-25s  %5d" % row for row in summary]
lines += ["=========================  =====", ""]

rows = []
for name in added:
    master, location = new_instances[name]
    rows.append(("instance added", name, "%s at %s" % (master, " ".join(location) if location else "unplaced")))
for name in removed:
    master, location = base_instances[name]
    rows.append(("instance removed", name, "%s at %s" % (master, " ".join(location) if location else "unplaced")))
for name in resized:
    rows.append(("instance resized", name, "%s to %s" % (base_instances[name][0], new_instances[name][0])))
for name in moved:
    rows.append(("instance moved", name, "%s to %s" % (base_instances[name][1], new_instances[name][1])))
for name in nets_added:
    rows.append(("net added", name, pins_text(new_nets[name])))
for name in nets_removed:
    rows.append(("net removed", name, pins_text(base_nets[name])))
for name in reconnected:
    gained = new_nets[name] - base_nets[name]
    lost = base_nets[name] - new_nets[name]
    rows.append(("net reconnected", name, "gains %s; loses %s" % (pins_text(gained), pins_text(lost))))

width = [max(len(row[i]) for row in rows + [("change", "name", "detail")]) for i in range(3)]
rule = "  ".join("=" * w for w in width)
lines += [rule, "  ".join(text.ljust(w) for text, w in zip(("change", "name", "detail"), width)).rstrip(), rule]
lines += ["  ".join(text.ljust(w) for text, w in zip(row, width)).rstrip() for row in rows]
lines += [rule, ""]

with open(args.out, "w") as handle:
    handle.write("\n".join(lines))
print("\n".join(lines))
