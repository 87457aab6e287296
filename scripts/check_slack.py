#!/usr/bin/env python3
import re
import sys

report_path, level = sys.argv[1:3]
pending_path = "signoff/pending"

try:
    report = open(report_path).read()
except OSError as error:
    sys.exit("FAIL: no timing report: %s" % error)

figures = {}
for name, pattern in (("setup", r"^wns max (-?[0-9.]+)\s*$"), ("hold", r"^worst slack min (-?[0-9.]+)\s*$")):
    found = re.findall(pattern, report, re.M)
    if len(found) != 1:
        sys.exit("FAIL: %s: expected one '%s' line, found %d" % (report_path, pattern, len(found)))
    figures[name] = float(found[0])

rows = []
try:
    for line in open(pending_path):
        line = line.strip()
        if line and not line.startswith("#"):
            rows.append(line.split(None, 1)[0])
except OSError:
    pass

failures = 0
for kind, slack in figures.items():
    print("%s %s slack %.2f ps" % (level, kind, slack))
    if slack >= 0:
        continue
    keys = ("%s:slack" % level, "%s:slack:%s*" % (level, kind), "%s:slack:*" % level)
    listed = [row for row in rows if row in keys]
    if listed:
        print("  negative, listed in %s as %s" % (pending_path, listed[0]))
    else:
        print("  FAIL: negative %s slack is not listed in %s" % (kind, pending_path))
        failures += 1

sys.exit(1 if failures else 0)
