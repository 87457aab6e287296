#!/usr/bin/env python3
"""Stage delay of the clock trunk's repeaters at SS, by repeater, stage length and wire values."""
import argparse
import itertools
import os
import pathlib
import subprocess
import sys

KIT = pathlib.Path(os.environ.get("FLOW_HOME", "/opt/orfs/flow")) / "platforms/asap7/lib/NLDM"
LIBRARIES = {vt: KIT / f"asap7sc7p5t_INVBUF_{vt}VT_SS_nldm_220122.lib.gz" for vt in ("L", "SL", "R")}
STAGES = 8
SEGMENTS = 20

TIMER_SCRIPT = """\
foreach library {%(libraries)s} { read_liberty $library }
read_verilog chains.v
link_design chains
create_clock -name clk -period 666.7 [get_ports in*]
set_input_transition 30 [get_ports in*]
set_propagated_clock [all_clocks]
read_spef chains.spef
set list [open chains.txt]
while {[gets $list line] >= 0} {
    lassign $line index cell length
    set early [get_property [get_pins c${index}_2/A] arrival_max_rise]
    set late [get_property [get_pins c${index}_6/A] arrival_max_rise]
    set slew [get_property [get_pins c${index}_6/A] slew_max_rise]
    puts [format "stage %%s %%s %%.2f %%.2f" $cell $length [expr {($late - $early) / 4}] $slew]
}
"""


# chains of nine repeaters, each driving a distributed wire to the next through a via stack at
# either end; a middle stage is timed once the slew has settled
def write_chains(folder, cells, lengths, ohms_per_um, femtofarads_per_um, via_ohms):
    verilog = ["module chains(" + ", ".join(f"in{index}" for index in range(len(cells) * len(lengths))) + ");"]
    spef = ['*SPEF "ieee 1481-1999"', '*DESIGN "chains"', '*DATE ""', '*VENDOR ""', '*PROGRAM ""',
            '*VERSION ""', '*DESIGN_FLOW "NAME_SCOPE LOCAL"', '*DIVIDER /', '*DELIMITER :',
            '*BUS_DELIMITER []', '*T_UNIT 1 PS', '*C_UNIT 1 FF', '*R_UNIT 1 OHM', '*L_UNIT 1 HENRY', '']
    listing = []
    for index, (cell, length) in enumerate(itertools.product(cells, lengths)):
        verilog.append(f"  input in{index};")
        previous = f"in{index}"
        for stage in range(STAGES + 1):
            net = f"n{index}_{stage}"
            verilog.append(f"  wire {net};")
            verilog.append(f"  {cell} c{index}_{stage} (.A({previous}), .Y({net}));")
            previous = net
        for stage in range(STAGES):
            net = f"n{index}_{stage}"
            driver, load = f"c{index}_{stage}:Y", f"c{index}_{stage + 1}:A"
            total = femtofarads_per_um * length
            piece = ohms_per_um * length / SEGMENTS
            spef += [f"*D_NET {net} {total:.4f}", "*CONN", f"*I {driver} O", f"*I {load} I", "*CAP"]
            spef += [f"{node} {net}:{node} {total / SEGMENTS:.5f}" for node in range(1, SEGMENTS + 1)]
            spef.append("*RES")
            spef.append(f"1 {driver} {net}:1 {via_ohms + piece / 2:.4f}")
            spef += [f"{node + 1} {net}:{node} {net}:{node + 1} {piece:.4f}" for node in range(1, SEGMENTS)]
            spef.append(f"{SEGMENTS + 1} {net}:{SEGMENTS} {load} {via_ohms + piece / 2:.4f}")
            spef += ["*END", ""]
        listing.append(f"{index} {cell} {length:g}")
    verilog.append("endmodule")
    (folder / "chains.v").write_text("\n".join(verilog) + "\n")
    (folder / "chains.spef").write_text("\n".join(spef) + "\n")
    (folder / "chains.txt").write_text("\n".join(listing) + "\n")


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--timer", required=True, help="timer executable that reads Tcl (the router)")
    parser.add_argument("--folder", required=True, type=pathlib.Path)
    parser.add_argument("--cells", default="BUFx10,BUFx12f,BUFx16f,BUFx24,INVx13,CKINVDCx20")
    parser.add_argument("--vt", default="SL,L,R")
    parser.add_argument("--lengths", default="100,150,200,250,300", help="stage lengths in um")
    parser.add_argument("--resistance", type=float, default=12.2, help="ohm per um")
    parser.add_argument("--capacitance", type=float, default=0.107, help="fF per um")
    parser.add_argument("--via", type=float, default=80.0, help="ohm of the via stack at each end")
    arguments = parser.parse_args()

    cells = [f"{cell}_ASAP7_75t_{vt}" for vt in arguments.vt.split(",") for cell in arguments.cells.split(",")]
    lengths = [float(length) for length in arguments.lengths.split(",")]
    arguments.folder.mkdir(parents=True, exist_ok=True)
    write_chains(arguments.folder, cells, lengths, arguments.resistance, arguments.capacitance, arguments.via)
    libraries = " ".join(str(LIBRARIES[vt]) for vt in arguments.vt.split(","))
    (arguments.folder / "chains.tcl").write_text(TIMER_SCRIPT % {"libraries": libraries})

    run = subprocess.run([arguments.timer, "-exit", "-no_init", "chains.tcl"], cwd=arguments.folder,
                         capture_output=True, text=True)
    rows = [line.split()[1:] for line in run.stdout.splitlines() if line.startswith("stage ")]
    if run.returncode != 0 or len(rows) != len(cells) * len(lengths):
        sys.stderr.write(run.stdout[-2000:] + run.stderr[-2000:])
        sys.exit(f"timed {len(rows)} of {len(cells) * len(lengths)} chains")

    table = {}
    for cell, length, delay, slew in rows:
        table.setdefault(cell, {})[float(length)] = (float(delay), float(slew))
    print(f"r {arguments.resistance} ohm/um, c {arguments.capacitance} fF/um, {arguments.via} ohm a via stack")
    print(f"{'repeater':26s} " + " ".join(f"{length:>7g}" for length in lengths) + "  best ps/mm")
    for cell in cells:
        best = min(lengths, key=lambda length: table[cell][length][0] / length)
        print(f"{cell:26s} " + " ".join(f"{table[cell][length][0]:7.1f}" for length in lengths)
              + f"  {1000 * table[cell][best][0] / best:5.0f} at {best:g} um")


if __name__ == "__main__":
    main()
