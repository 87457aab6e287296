#!/usr/bin/env python3
import argparse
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

# the one figure that signoff/pending may list for this step, written at the start of its reason as
# "hold -2.12 ps at ENDPOINT", with the endpoint's pin as the timing report names it
step = "route_" + args.level
listed = None
try:
    with open(args.pending) as handle:
        for line in handle:
            fields = line.split(None, 1)
            if fields and fields[0] == step:
                match = re.match(r"(setup|hold) (-\d+\.\d+) ps at (\S+)", fields[1] if len(fields) > 1 else "")
                if not match:
                    fail("%s: the row %s does not begin with 'setup|hold SLACK ps at ENDPOINT'" % (args.pending, step))
                else:
                    listed = (match.group(1), float(match.group(2)), match.group(3).rstrip(":,."))
except OSError as error:
    fail("no pending list: %s" % error)

# worst slack of each kind over the corners, a session each, and the violating endpoints of the
# endpoint tables, which list the ten worst of each group
violations = []
timing = read(args.timing, "timing report")
if timing is not None:
    corners = re.findall(r"^corner (\S+)\s*$", timing, re.M)
    if sorted(corners) != ["fast", "slow"]:
        fail("%s: expected the sessions of the slow and the fast corner, found %s" % (args.timing, corners or "none"))
    for kind, pattern in (("setup", r"^worst slack max (\S+)\s*$"), ("hold", r"^worst slack min (\S+)\s*$")):
        values = re.findall(pattern, timing, re.M)
        if len(values) != 2:
            fail("%s: expected two lines matching '%s', one a corner, found %d" % (args.timing, pattern, len(values)))
            continue
        try:
            slack = min(float(value) for value in values)
        except ValueError:
            fail("%s: unreadable %s slack in %s" % (args.timing, kind, values))
            continue
        print("%s %s slack %.2f ps" % (args.level, kind, slack))
    kind = None
    for line in timing.splitlines():
        header = re.match(r"(max|min)_delay/\S+ group \S+\s*$", line)
        if header:
            kind = "setup" if header.group(1) == "max" else "hold"
        elif line.startswith("Startpoint"):
            kind = None
        elif kind and line.endswith("(VIOLATED)"):
            row = re.match(r"(\S+) \(\S+\)\s+\S+\s+\S+\s+(-\d+\.\d+) \(VIOLATED\)$", line)
            if row:
                violations.append((kind, float(row.group(2)), row.group(1)))
            else:
                fail("%s: unparsed endpoint line '%s'" % (args.timing, line))
    violations = sorted(set(violations))
    for kind, value, endpoint in violations:
        print("  %s %.2f ps at %s" % (kind, value, endpoint))
    negative = [kind for kind in ("setup", "hold")
                if re.search(r"^worst slack %s -" % ("max" if kind == "setup" else "min"), timing, re.M)]
    if negative and not violations:
        fail("%s: negative slack, but no violated endpoint in the endpoint tables" % args.timing)

if failures:
    pass
elif not violations:
    if listed:
        print("the route step meets timing, so the row %s in %s must go" % (step, args.pending))
else:
    only = len(violations) == 1 and listed and violations[0][0] == listed[0] and \
        abs(violations[0][1] - listed[1]) < 0.005 and violations[0][2] == listed[2]
    if only:
        print("ONLY LISTED: %s %.2f ps at %s, as %s lists it" % (listed + (args.pending,)))
        failures.append("listed")
    else:
        fail("negative slack beyond the figure that %s lists for %s" % (args.pending, step))

print("%s: %s" % (args.level, "%d failures" % len(failures) if failures else "PASS"))
sys.exit(1 if failures else 0)
