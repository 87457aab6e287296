# Khondalite-DOF

Khondalite-DOF is the depth-of-field (bokeh) engine of a cinematic video ISP.
It takes a raster stream of 16-bit linear RGB pixels with a signed circle of
confusion per pixel, gathers each pixel's neighbourhood on up to four rotated
rings, splits the samples into foreground and background by depth, and returns
the blended pixel with its position. It is built on ASAP7 with a 1.5 GHz pixel
clock as two levels: the top `dof_engine` with the shared spine logic, and the
partition `dof_stripe` (21 row-bank SRAMs and one tile SRAM), hardened once and
placed eight times.

![placed partition](runs/figures/dof_stripe_place.png)

The specification is in `doc/plan.rst` (algorithm, micro-architecture,
floorplan and clocking) and `doc/interface.rst` (ports, registers, ordering and
resets). `doc/integration.rst` states what chip integration must provide, and
`doc/design_review.rst` lists the review findings with the test or run that
covers each.

## Status

FIGURES_TABLE

## Building and testing

The project needs the machine's `signoff` command (the sign-off), the
OpenROAD flow scripts in `$FLOW_HOME` with the ASAP7 platform, OpenROAD,
Verilator and Python 3. The synthesis, layout, simulation and equivalence tools
that the flow calls, with their versions and the step each runs, are listed in
`tools/README.rst`.

    make test        # what CI runs: model tests, sign-off function checks,
                     # the flow as far as it goes, early sign-off, equivalence
    make place       # synthesis, floorplan and placement of both levels
    make cases       # regenerates tests/cases from the reference model

`build/` holds every result and is not committed. Run records are in `runs/`.
