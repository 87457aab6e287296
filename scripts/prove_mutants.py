#!/usr/bin/env python3
import argparse
import json
import os
import re
import shutil
import signal
import subprocess
import sys
import time
from concurrent.futures import ThreadPoolExecutor
from pathlib import Path

root = Path(__file__).resolve().parent.parent
tests = root / "tests" / "mutants"

parser = argparse.ArgumentParser(description="the surviving mutants proved equal to the RTL at their module's ports, and two caught ones refuted as a control")
parser.add_argument("names", nargs="*", help="proofs to run, all by default")
parser.add_argument("--out", default=str(root / "build" / "mutants"))
parser.add_argument("--jobs", type=int, default=4)
parser.add_argument("--timeout", type=int, default=1800, help="seconds for each solver run")
args = parser.parse_args()

# module under proof, its sources in reading order and its miter
scopes = {
    "line_writer": {
        "sources": ["rtl/clock_gate.sv", "rtl/sram_256x32.sv", "rtl/line_writer.sv"],
        "miter": "line_writer_miter",
        "prove": "smtbmc yices",
        "depth": 4,
        "search": 12,
        "share": False,
    },
    "normalizer": {
        "sources": ["rtl/clock_gate.sv", "rtl/reciprocal.sv", "rtl/normalizer.sv"],
        "miter": "normalizer_miter",
        "prove": "abc pdr",
        "depth": 4,
        "search": 24,
        "share": True,
    },
}

# Each change is made in a copy of the source, as the sign-off's draw describes it. The registers
# named under "differ", and the bits listed under "bits", are left out of the common state, and
# the invariants file relates them.
proofs = [
    {
        "name": "tile_load_14",
        "mutants": "partition 108",
        "scope": "line_writer",
        "change": [("assign tile_load[tile] = segment_done && segment_row != 2'd3",
                    "assign tile_load[tile] = (tile == 14 || segment_done) && segment_row != 2'd3")],
        "differ": [r"g_tile\[14\]\.(minimum|maximum|u_gate\.u_icg\.enable)", r"stored_(min|max)"],
        "invariants": "tile_load.svh",
        "expect": "equivalent",
    },
    {
        "name": "tile_load_4",
        "mutants": "top 104",
        "scope": "line_writer",
        "change": [("assign tile_load[tile] = segment_done && segment_row != 2'd3",
                    "assign tile_load[tile] = (tile == 4 || segment_done) && segment_row != 2'd3")],
        "differ": [r"g_tile\[4\]\.(minimum|maximum|u_gate\.u_icg\.enable)", r"stored_(min|max)"],
        "invariants": "tile_load.svh",
        "expect": "equivalent",
    },
    {
        "name": "wr_data",
        "mutants": "top 1",
        "scope": "line_writer",
        "change": [("        wr_data[63:0] <= pix_data;\n      end\n",
                    "        wr_data[63:0] <= pix_data;\n      end\n"
                    "      wr_data[28] <= !(column[0] ? wr_data[28] : pix_data[28]);\n")],
        "differ": [r"wr_data"],
        "invariants": "wr_data.svh",
        "expect": "equivalent",
    },
    {
        "name": "tile_clock",
        "mutants": "partition 11",
        "scope": "line_writer",
        "change": [("    clock_gate u_gate (\n      .clk       (clk),",
                    "    clock_gate u_gate (\n      .clk       (tile == 4 ? !clk : clk),")],
        "differ": [r"g_tile\[4\]\.(minimum|maximum|u_gate\.u_icg\.enable)"],
        "invariants": "tile_clock.svh",
        "expect": "equivalent",
    },
    {
        "name": "digit_sign",
        "mutants": "partition 32",
        "scope": "normalizer",
        "change": [("      inverse_digits[k] = booth(bits[2*k+2 -: 3]);\n    end\n",
                    "      inverse_digits[k] = booth(bits[2*k+2 -: 3]);\n    end\n"
                    "    inverse_digits[2][2] = bits[6];\n")],
        "differ": [r"(fore|back)_(sum|carry)"],
        "bits": {"fore_digits": [8], "back_digits": [8]},
        "invariants": "digit_sign.svh",
        "expect": "equivalent",
    },
    {
        "name": "row_lead",
        "mutants": "top 31, caught",
        "scope": "line_writer",
        "change": [("assign row_lead = next_row_count - centre_row;",
                    "assign row_lead = (next_row_count - centre_row) | 5'd1;")],
        "differ": [],
        "invariants": None,
        "expect": "refuted",
    },
    {
        "name": "pipe_enable",
        "mutants": "partition 96, caught",
        "scope": "normalizer",
        "change": [("assign pipe_enable = sum_valid | (|lane_valid[LATENCY-1:1]);",
                    "assign pipe_enable = sum_valid | 1'b0;")],
        "differ": [],
        "invariants": None,
        "expect": "refuted",
    },
]

flip_flops = {"$dff", "$dffe", "$adff", "$adffe", "$sdff", "$sdffe", "$sdffce", "$aldff", "$dlatch", "$ff"}


def mutate(proof, module, text):
    for old, new in proof["change"]:
        if text.count(old) != 1:
            raise RuntimeError("%s: the change's text is found %d times" % (proof["name"], text.count(old)))
        text = text.replace(old, new)
    header = "module %s (" % module
    if text.count(header) != 1:
        raise RuntimeError("%s: no single header '%s'" % (proof["name"], header))
    return text.replace(header, "module %s_mutant (" % module)


def registers(folder, scope):
    sources = " ".join(["cells.sv"] + [Path(source).name for source in scopes[scope]["sources"]])
    script = "read_slang %s --top %s; proc; flatten; write_json registers.json" % (sources, scope)
    subprocess.run(["yosys", "-q", "-p", script], cwd=folder, check=True, stdout=subprocess.DEVNULL)
    design = json.loads((folder / "registers.json").read_text())["modules"][scope]
    outputs = set()
    for cell in design["cells"].values():
        if cell["type"] in flip_flops:
            outputs.update(bit for bit in cell["connections"]["Q"] if isinstance(bit, int))
    names = []
    for name, net in sorted(design["netnames"].items()):
        bits = net["bits"]
        if not name.startswith("$") and all(isinstance(bit, int) and bit in outputs for bit in bits):
            names.append(name)
    if not names:
        raise RuntimeError("%s: no registers found" % scope)
    return names


def read_commands(proof):
    scope = scopes[proof["scope"]]
    sources = ["cells.sv"] + [Path(source).name for source in scope["sources"]] + [
        "%s_mutant.sv" % proof["scope"], "%s.sv" % scope["miter"]]
    return sources, [
        "read_verilog -formal clock_rule.v",
        "read_slang -DINVARIANTS -I. %s --top %s" % (" ".join(sources), scope["miter"]),
        "chformal -remove a:src=*%s.sv:* a:src=*%s_mutant.sv:*" % (proof["scope"], proof["scope"]),
        "prep -top %s" % scope["miter"],
    ]


def share(folder, proof, common):
    # The mutant reads the original's copy of every register of the common state. Its own copy is
    # kept and asserted equal to the original's, so the proof stays an induction over both, and
    # the logic that the two copies now share is merged before the solver sees it.
    scope = scopes[proof["scope"]]
    _, commands = read_commands(proof)
    script = "; ".join(commands + ["flatten", "write_json miter.json"])
    subprocess.run(["yosys", "-q", "-p", script], cwd=folder, check=True, stdout=subprocess.DEVNULL)
    design = json.loads((folder / "miter.json").read_text())
    module = design["modules"][scope["miter"]]
    cells = module["cells"]
    nets = module["netnames"]
    check = next(cell for cell in cells.values() if cell["type"] == "$check")
    driver = {}
    for name, cell in cells.items():
        if cell["type"] in flip_flops:
            for index, bit in enumerate(cell["connections"]["Q"]):
                driver[bit] = (name, index)
    next_bit = 1 + max(bit for net in nets.values() for bit in net["bits"] if isinstance(bit, int))
    first = [bit for bit in nets["cycle"]["bits"]]
    start = next_bit
    next_bit += 1
    cells["share$first"] = {"hide_name": 1, "type": "$not", "parameters": {
        "A_SIGNED": 0, "A_WIDTH": 1, "Y_WIDTH": 1}, "attributes": {},
        "port_directions": {"A": "input", "Y": "output"}, "connections": {"A": first, "Y": [start]}}
    replace = {}
    shared = 0
    for name in common:
        if "gold." + name not in nets or "gate." + name not in nets:
            continue
        gold = nets["gold." + name]["bits"]
        gate = nets["gate." + name]["bits"]
        own = []
        kept = []
        for index, bit in enumerate(gate):
            if bit in driver and bit not in replace and index not in proof.get("bits", {}).get(name, []):
                cell, position = driver[bit]
                cells[cell]["connections"]["Q"][position] = next_bit
                replace[bit] = gold[index]
                own.append(next_bit)
                kept.append(gold[index])
                next_bit += 1
        if not own:
            continue
        shared += 1
        nets["gate." + name]["bits"] = [replace.get(bit, bit) for bit in gate]
        nets["gate.%s$own" % name] = {"hide_name": 0, "bits": own, "attributes": {}}
        same = next_bit
        next_bit += 1
        cells["share$same$" + name] = {"hide_name": 1, "type": "$eq", "parameters": {
            "A_SIGNED": 0, "B_SIGNED": 0, "A_WIDTH": len(own), "B_WIDTH": len(own), "Y_WIDTH": 1},
            "attributes": {}, "port_directions": {"A": "input", "B": "input", "Y": "output"},
            "connections": {"A": kept, "B": own, "Y": [same]}}
        for flavor, enable in (("assume", [start]), ("assert", ["1"])):
            cells["share$%s$%s" % (flavor, name)] = {
                "hide_name": 1, "type": "$check", "parameters": dict(check["parameters"], FLAVOR=flavor),
                "attributes": {"src": "shared state %s" % name}, "port_directions": dict(check["port_directions"]),
                "connections": {"A": [same], "ARGS": [], "EN": enable, "TRG": []}}
    for name, cell in cells.items():
        if name.startswith("share$"):
            continue
        for port, direction in cell["port_directions"].items():
            if direction == "input":
                cell["connections"][port] = [replace.get(bit, bit) for bit in cell["connections"][port]]
    if not shared:
        raise RuntimeError("%s: no register shared" % proof["name"])
    (folder / "shared.json").write_text(json.dumps(design))
    return ["read_json shared.json", "hierarchy -top %s" % scope["miter"], "opt_merge", "opt_clean"]


def solver_file(proof, folder, common):
    scope = scopes[proof["scope"]]
    sources, commands = read_commands(proof)
    files = ["clock_rule.v", "same_start.svh", "same_state.svh", "invariants.svh"] + sources
    if scope["share"]:
        commands = share(folder, proof, common)
        files = ["shared.json"]
    return "\n".join([
        "[tasks]",
        "prove",
        "search",
        "",
        "[options]",
        "prove: mode prove",
        "prove: depth %d" % scope["depth"],
        "search: mode bmc",
        "search: depth %d" % scope["search"],
        "multiclock on",
        "",
        "[engines]",
        "prove: %s" % scope["prove"],
        "search: smtbmc yices",
        "",
        "[script]",
    ] + commands + ["", "[files]"] + files) + "\n"


def run_solver(folder, task):
    log = folder / ("%s.log" % task)
    start = time.time()
    with open(log, "w") as handle:
        process = subprocess.Popen(["sby", "-f", "proof.sby", task], cwd=folder, stdout=handle,
                                   stderr=subprocess.STDOUT, start_new_session=True)
        try:
            process.wait(timeout=args.timeout)
        except subprocess.TimeoutExpired:
            os.killpg(process.pid, signal.SIGKILL)
            process.wait()
            return "timed out", time.time() - start, log
    return log.read_text(), time.time() - start, log


def prove(proof):
    scope = scopes[proof["scope"]]
    folder = Path(args.out) / proof["name"]
    shutil.rmtree(folder, ignore_errors=True)
    folder.mkdir(parents=True)
    try:
        for name in ["clock_rule.v", "cells.sv", "%s.sv" % scope["miter"]]:
            shutil.copy(tests / name, folder / name)
        for source in scope["sources"]:
            shutil.copy(root / source, folder / Path(source).name)
        original = (root / scope["sources"][-1]).read_text()
        (folder / ("%s_mutant.sv" % proof["scope"])).write_text(mutate(proof, proof["scope"], original))

        names = registers(folder, proof["scope"])
        for pattern in proof["differ"]:
            if not any(re.fullmatch(pattern, name) for name in names):
                raise RuntimeError("%s: no register matches '%s'" % (proof["name"], pattern))
        common = [name for name in names if not any(re.fullmatch(pattern, name) for pattern in proof["differ"])]
        (folder / "same_start.svh").write_text(
            "".join("      assume (gold.%s == gate.%s);\n" % (name, name) for name in names))
        same_state = "" if scope["share"] else "".join(
            "    assert (gold.%s == gate.%s);\n" % (name, name) for name in common)
        (folder / "same_state.svh").write_text(same_state)
        invariants = (tests / proof["invariants"]).read_text() if proof["invariants"] else ""
        (folder / "invariants.svh").write_text(invariants)
        (folder / "proof.sby").write_text(solver_file(proof, folder, common))
    except (OSError, RuntimeError, StopIteration, KeyError, subprocess.CalledProcessError) as error:
        return proof, "undecided", "set-up failed: %s" % error, 0.0

    text, seconds, log = run_solver(folder, "prove")
    method = "k-induction, depth %d" % scope["depth"] if scope["prove"].startswith("smtbmc") else "PDR"
    if "DONE (PASS, rc=0)" in text:
        return proof, "equivalent", "%s (%s)" % (method, log), seconds
    if "DONE (FAIL, rc=2)" not in text:
        status = re.findall(r"DONE \((\w+), rc=\d+\)", text)
        outcome = status[-1].lower() if status else text if text == "timed out" else "no result"
        text, more, log = run_solver(folder, "search")
        seconds += more
        if "DONE (FAIL, rc=2)" not in text:
            search = text if text == "timed out" else "found nothing in %d steps" % scope["search"]
            return proof, "undecided", "%s %s, search %s (%s)" % (method, outcome, search, log), seconds
    failed = re.findall(r"summary:\s+failed assertion \S+ at (.+?)(?: step (\d+))?$", text, re.M)
    if not failed:
        return proof, "undecided", "no failed assertion named (%s)" % log, seconds
    where, step = failed[0]
    what = "outputs" if where.startswith(scope["miter"] + ".sv") else "state"
    return proof, "refuted", "%s differ at step %s, %s (%s)" % (what, step or "0", where, log), seconds


chosen = [proof for proof in proofs if not args.names or proof["name"] in args.names]
unknown = set(args.names) - {proof["name"] for proof in proofs}
if unknown or not chosen:
    sys.exit("unknown proof: %s" % ", ".join(sorted(unknown)) if unknown else "no proof chosen")

failures = 0
with ThreadPoolExecutor(max_workers=args.jobs) as pool:
    for proof, verdict, detail, seconds in pool.map(prove, chosen):
        good = verdict == proof["expect"]
        failures += not good
        print("%-4s %-12s %-24s %-11s %6.0f s  %s" % ("ok" if good else "FAIL", proof["name"], proof["mutants"],
                                                     verdict, seconds, detail))

print("%d passed, %d failed" % (len(chosen) - failures, failures))
sys.exit(1 if failures else 0)
