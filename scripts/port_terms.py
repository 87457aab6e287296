#!/usr/bin/env python3
"""The worst path of each port group, flat and in the top's own timing, term by term.

Reads the path reports of port_paths.tcl (full_clock_expanded) of both views at SS (setup) and FF (hold),
and writes an RST table of each path's terms, and the paths themselves as an excerpt. Every term is in ps:
- launch clock: the arrival of the launching clock at the startpoint's clock pin, or at the reference of
  an input port (the ideal edge, in both views), after the edge;
- external delay: an input port's delay (budget plus the mean clock arrival of the top's own registers);
- data path: from the clock pin or the port to the endpoint, the clock-to-output arc included;
- capture clock: the arrival of the capturing clock at the endpoint's clock pin or at an output port's
  reference, after the edge;
- uncertainty, common-path credit (clock reconvergence pessimism), and the endpoint's check: the library's
  setup or hold time, or an output port's delay (budget less the mean clock arrival).
A report that does not parse is an error.
"""
import argparse
import re
import sys

LINE = re.compile(r"^\s*(-?\d+\.\d+)\s+(-?\d+\.\d+)\s+(?:[v^]\s+)?(.*\S)\s*$")
ALONE = re.compile(r"^\s*(-?\d+\.\d+)\s+(data (?:arrival|required) time)\s*$")
SLACK = re.compile(r"^\s*(-?\d+\.\d+)\s+slack \((MET|VIOLATED)\)\s*$")
HEAD = re.compile(r"^=== (\S+) (setup|hold): worst (-?\d+\.\d+) ps")
GROUPS = ("pix_in", "pix_in_ready", "pix_out", "pix_out_ready", "ahb_in", "ahb_out")


def sections(path):
    """{(group, check): text} of a port_paths report."""
    found = {}
    key = None
    with open(path) as handle:
        for line in handle:
            match = HEAD.match(line)
            if match:
                key = (match.group(1), match.group(2))
                found[key] = []
            elif key:
                found[key].append(line.rstrip("\n"))
    return found


def terms(lines, where):
    """The terms of one path report."""
    start = next((l.split(":", 1)[1].strip() for l in lines if l.startswith("Startpoint:")), None)
    if start is None:
        raise ValueError(f"{where}: no startpoint")
    start = start.split(" (")[0]
    rows = []
    for line in lines:
        match = LINE.match(line)
        if match:
            rows.append((float(match.group(1)), float(match.group(2)), match.group(3)))
            continue
        match = ALONE.match(line)
        if match:
            rows.append((None, float(match.group(1)), match.group(2)))
    slack = next((float(m.group(1)) for m in map(SLACK.match, lines) if m), None)
    if slack is None:
        raise ValueError(f"{where}: no slack")
    names = [row[2] for row in rows]
    arrival_at = names.index("data arrival time")
    edges = [i for i, name in enumerate(names) if re.match(r"clock \S+ \((rise|fall) edge\)", name)]
    if len(edges) != 2 or not edges[0] < arrival_at < edges[1]:
        raise ValueError(f"{where}: no launch and capture edge")
    launch_edge = rows[edges[0]][1]
    capture_edge = rows[edges[1]][1]
    # the startpoint's own line: an input port "(in)", or a register's output pin
    # (a register's first line is its clock pin, the next its output)
    own = [i for i in range(edges[0], arrival_at)
           if names[i].split(" (")[0] == start or names[i].startswith(start + "/")]
    if not own:
        raise ValueError(f"{where}: the startpoint {start} is not on the path")
    if names[own[0]].split(" (")[0] == start:
        begin = own[0]
    elif len(own) >= 2:
        begin = own[1]
    else:
        raise ValueError(f"{where}: the register {start} has no output on the path")
    external = 0.0
    clock_at = begin - 1
    if names[clock_at] == "input external delay":
        external = rows[clock_at][0]
        clock_at -= 1
    launch = rows[clock_at][1] - launch_edge
    arrival = rows[arrival_at][1]
    data = arrival - rows[begin - 1][1]
    after = names[edges[1]:]
    def delay(name):
        hits = [rows[edges[1] + i][0] for i, n in enumerate(after) if n == name]
        return hits[0] if hits else 0.0
    uncertainty_at = edges[1] + after.index("clock uncertainty")
    capture = rows[uncertainty_at - 1][1] - capture_edge
    check_name = next((n for n in after if n in ("library setup time", "library hold time", "output external delay")), None)
    if check_name is None:
        raise ValueError(f"{where}: no setup, hold or output delay")
    required = rows[edges[1] + after.index("data required time")][1]
    return {
        "startpoint": start,
        "endpoint": next(l.split(":", 1)[1].strip().split(" (")[0] for l in lines if l.startswith("Endpoint:")),
        "launch clock": launch,
        "external delay": external,
        "data path": data,
        "data arrival": arrival,
        "capture clock": capture,
        "uncertainty": delay("clock uncertainty"),
        "common-path credit": delay("clock reconvergence pessimism"),
        check_name: delay(check_name),
        "required": required,
        "slack": slack,
        "check term": check_name,
    }


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    for name in ("flat-ss", "flat-ff", "top-ss", "top-ff", "out", "paths", "runs"):
        parser.add_argument(f"--{name}", required=True)
    args = parser.parse_args()
    reports = {(view, corner): sections(getattr(args, f"{view}_{corner.lower()}"))
               for view in ("flat", "top") for corner in ("SS", "FF")}
    title = "Port paths term by term"
    out = ["=" * len(title), title, "=" * len(title), "",
           f"Generated by scripts/port_terms.py (``make port-terms-dof_engine``) from the port path reports of runs",
           f"{args.runs}, in func mode: the worst path of each port group at SS (setup) and FF (hold), in the",
           "top's own timing (the partitions as their timing views, read as the sign-off reads them) and flat",
           "(both netlists, every copy's parasitics). Both views count the port delays from the ideal edge plus",
           "the mean clock arrival of the top's own registers: the top's own timing measures it, and flat timing",
           "takes the top's sign-off figure. Terms are in ps and are defined in the generator's header. Both views apply 5% late and",
           "early derates to every cell and net of the clock and data paths, as the constraints set them.", ""]
    excerpt = [f"Port paths of runs {args.runs}, func mode, as the port path reports print them; generated by",
               "scripts/port_terms.py (make port-terms-dof_engine).", ""]
    order = ("launch clock", "external delay", "data path", "data arrival", "capture clock", "uncertainty",
             "common-path credit", "library setup time", "library hold time", "output external delay",
             "required", "slack")
    for group in GROUPS:
        for check, corner in (("setup", "SS"), ("hold", "FF")):
            found = {}
            for view in ("top", "flat"):
                lines = reports[(view, corner)].get((group, check))
                if lines is None:
                    sys.exit(f"port_terms: no {group} {check} path in the {view} report at {corner}")
                found[view] = terms(lines, f"{view} {corner} {group} {check}")
                excerpt.append(f"=== {group} {check}, {corner}, {view}")
                excerpt.extend(lines)
            heading = f"{group}, {check} at {corner}"
            out.append(heading)
            out.append("=" * len(heading))
            out.append("")
            out.append(f"Top's own: ``{found['top']['startpoint']}`` to ``{found['top']['endpoint']}``. "
                       f"Flat: ``{found['flat']['startpoint']}`` to ``{found['flat']['endpoint']}``.")
            out.append("")
            rule = "=" * 24 + "  " + "=" * 10 + "  " + "=" * 10 + "  " + "=" * 10
            out.append(rule)
            out.append(f"{'term (ps)':24}  {'top own':>10}  {'flat':>10}  {'difference':>10}")
            out.append(rule)
            for name in order:
                if name not in found["top"] and name not in found["flat"]:
                    continue
                top = found["top"].get(name, 0.0)
                flat = found["flat"].get(name, 0.0)
                out.append(f"{name:24}  {top:10.2f}  {flat:10.2f}  {flat - top:+10.2f}")
            out.append(rule)
            out.append("")
    with open(args.out, "w") as handle:
        handle.write("\n".join(out) + "\n")
    with open(args.paths, "w") as handle:
        handle.write("\n".join(excerpt) + "\n")
    print(f"port_terms: {len(GROUPS) * 2} paths of each view written to {args.out} and {args.paths}")


if __name__ == "__main__":
    main()
