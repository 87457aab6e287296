#!/usr/bin/env python3
import argparse
import json
import sys

parser = argparse.ArgumentParser(description="the checks that a release run of a level did not pass")
parser.add_argument("level")
parser.add_argument("report", help="report.json of the release run")
parser.add_argument("--pending", default="signoff/pending")
args = parser.parse_args()

# sign-off rows of this level whose reason begins with 'tool:'
tool_rows = set()
with open(args.pending) as handle:
    for line in handle:
        fields = line.split(None, 1)
        if len(fields) == 2 and fields[0].startswith(args.level + ":") and fields[1].startswith("tool:"):
            tool_rows.add(fields[0].split(":", 1)[1])

try:
    with open(args.report) as handle:
        report = json.load(handle)
    verdict = report["verdict"]
    checks = report["checks"]
    not_run = report["not_run"]
except (OSError, ValueError, KeyError) as error:
    print("FAIL: no readable release report: %s" % error)
    sys.exit(1)

# a check that does not apply to the level reads n/a, and passes the release as the verdict does
failing = sorted(name for name, check in checks.items() if check.get("status") not in ("pass", "n/a"))
print("%s release: verdict %s, %d checks, not passed: %s, not run: %s"
      % (args.level, verdict, len(checks), ", ".join(failing) or "none", ", ".join(not_run) or "none"))
if verdict == "PASS" and report.get("release") is True and not failing and not not_run:
    sys.exit(0)

# a release that fails on one check alone, which a tool row lists, is that row's miss and nothing else
if len(failing) == 1 and not not_run and failing[0] in tool_rows:
    print("ONLY LISTED: %s:%s, a tool row of %s" % (args.level, failing[0], args.pending))
else:
    print("FAIL: the release fails beyond the tool rows of %s" % args.pending)
sys.exit(1)
