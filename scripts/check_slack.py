#!/usr/bin/env python3
import argparse
import fnmatch
import re
import sys

parser = argparse.ArgumentParser(description="router violations, supply connections and slack of a routed level")
parser.add_argument("level")
parser.add_argument("--route", help="metrics of the detailed route stage (JSON), where the level routes from its start")
parser.add_argument("--eco", help="log of the routed timing ECO, where the level has one")
parser.add_argument("--final", required=True, help="log of the final report stage")
parser.add_argument("--timing", required=True, help="timing report of the routed database")
parser.add_argument("--pending", default="signoff/pending")
args = parser.parse_args()

failures = []


def fail(text):
    print("FAIL: " + text)
    failures.append(text)


def read(path, what):
    try:
        with open(path) as handle:
            return handle.read()
    except OSError as error:
        fail("no %s: %s" % (what, error))
        return None


def one(text, pattern, path):
    found = re.findall(pattern, text, re.M)
    if len(found) != 1:
        fail("%s: expected one line matching '%s', found %d" % (path, pattern, len(found)))
        return None
    return found[0]


# router violations
if not args.route and not args.eco:
    fail("neither the detailed route metrics nor an ECO log was given")
route = read(args.route, "detailed route metrics") if args.route else None
if route is not None:
    count = one(route, r'"detailedroute__route__drc_errors":\s*(\d+)', args.route)
    if count is not None:
        print("%s detailed route: %s violations" % (args.level, count))
        if int(count):
            fail("the router leaves %s violations" % count)

if args.eco:
    eco = read(args.eco, "ECO log")
    if eco is not None:
        counts = re.findall(r"Number of violations = (\d+)", eco)
        if not counts:
            fail("%s: no violation count of the ECO's routing" % args.eco)
        else:
            print("%s ECO routing: %s violations" % (args.level, counts[-1]))
            if int(counts[-1]):
                fail("the ECO's routing leaves %s violations" % counts[-1])

# supply connections, from the flow's drop analysis
final = read(args.final, "final report log")
if final is not None:
    for net in ("VDD", "VSS"):
        if re.search(r"All shapes on net %s are connected\." % net, final):
            print("%s supply %s: connected" % (args.level, net))
        else:
            fail("%s: %s is not reported as connected" % (args.final, net))

# slack, against the sign-off's pending rows for this level
listing = []
try:
    with open(args.pending) as handle:
        for line in handle:
            fields = line.split(None, 1)
            if fields and not fields[0].startswith("#") and ":" in fields[0]:
                listing.append(fields[0])
except OSError as error:
    fail("no pending list: %s" % error)


def listed_slack():
    for key in listing:
        parts = key.split(":")
        if fnmatch.fnmatchcase(args.level, parts[0]) and parts[1] == "slack":
            return key
    return None


timing = read(args.timing, "timing report")
if timing is not None:
    for kind, pattern in (("setup", r"^worst slack max (\S+)\s*$"), ("hold", r"^worst slack min (\S+)\s*$")):
        value = one(timing, pattern, args.timing)
        if value is None:
            continue
        try:
            slack = float(value)
        except ValueError:
            fail("%s: unreadable %s slack '%s'" % (args.timing, kind, value))
            continue
        print("%s %s slack %.2f ps" % (args.level, kind, slack))
        if slack >= 0:
            continue
        key = listed_slack()
        if key:
            print("  negative, listed in %s as %s" % (args.pending, key))
        else:
            fail("negative %s slack is not listed in %s" % (kind, args.pending))

print("%s: %s" % (args.level, "%d failures" % len(failures) if failures else "PASS"))
sys.exit(1 if failures else 0)
