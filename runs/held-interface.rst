=====================================
Outline, pins and clock arrivals held
=====================================

A 1.6 GHz grade of the engine takes release 1.3's place on the chip, so both
levels must keep release 1.3's outline and pins, and the top must present the
same clock arrivals at its ports. Two checks hold a new build to release 1.3.
Both were run on release 1.3's own results (commit a0b6632, runs P23 and T26),
where they must pass, and each was seen to fail once on a copy of those
results with one figure moved.

Outline and pins
================

``scripts/pin_table.py write`` reads a level's final DEF and writes its pin
table, and ``scripts/pin_table.py check`` compares another DEF with that
table. The tables ``flow/pins/dof_stripe.csv`` and ``flow/pins/dof_engine.csv``
were generated from release 1.3's final DEFs (``build/<level>/final.def`` at
commit a0b6632), and their first line names the DEF, the release and its
SHA-256. They are regenerated with the script and never edited by hand.

Coordinates are written in DEF units at release 1.3's 1000 units a micron. A
DEF at other units is scaled onto that grid, and a coordinate that falls off
it fails the check. The check compares the following:

==========  ====================================================================
field       compared
==========  ====================================================================
die area    every corner of DIEAREA
pin         every name in the table and in the DEF (a missing or extra pin)
direction   DIRECTION and USE
layer       the layers of the pin's ports
shape       every port rectangle, polygon or via, relative to the pin's location
position    the placed location and orientation, and FIXED or PLACED
order       the edge that the pin meets and its rank along it, counted from the
            lower or left end
==========  ====================================================================

A PIN block that does not parse, a pin count other than the one that PINS
declares, and a missing DESIGN, UNITS, DIEAREA, PINS or END PINS statement
fail the check before any comparison.

==========  =====================  ====  ====================================================
level       die (um)               pins  where
==========  =====================  ====  ====================================================
dof_stripe  261.080 x 223.570      159   157 signal pins on the top edge (M5), ``VDD`` and
                                         ``VSS`` as 41 M6 straps each inside the die
dof_engine  1098.320 x 487.140     257   171 on the left edge and 86 on the right (M4)
==========  =====================  ====  ====================================================

Both tables hold against their own DEFs:

.. code-block:: text

   pin_table: PASS, dof_stripe die area and 159 pins of flow/pins/dof_stripe.csv held by /var/cache/khondalite/rel13/dof_stripe/final.def (1000 units a micron)
   pin_table: PASS, dof_engine die area and 257 pins of flow/pins/dof_engine.csv held by /var/cache/khondalite/rel13/dof_engine/final.def (1000 units a micron)

The failing input is a copy of the partition's final DEF in which
``in_data[20]`` was moved one M5 track (48 nm) to the right, from x = 119772
to 119820. The check exits 1 and names the pin:

.. code-block:: text

   pin_table: in_data[20]: position 119772 223378 N in the table, 119820 223378 N in the DEF (moved +0.048 +0.000 um)
   pin_table: FAIL, 1 difference between flow/pins/dof_stripe.csv and /var/cache/khondalite/checks/dof_stripe_pin_moved.def

Cut-down copies of the partition's DEF (its header and PINS section) also
failed, each with exit 1: an unknown statement in a PIN block, no END PINS, no
DIEAREA, no PINS section, one pin removed (158 of 159 parsed), the die 48 nm
wider, one pin's port on M4 instead of M5 (a layer and a shape difference), and UNITS changed to 2000 with the
coordinates left as they were. A copy at 2000 units a micron with every
coordinate doubled passed, as it should.

Clock arrivals
==============

``scripts/check_arrivals.py`` reads the table of the engine's clock arrivals
in *Integration notes*, section "Clocks" (``clk_pix`` and ``clk_fab`` at SS,
TT and FF), and the figures ``clock_arrival_<clock>_func_<corner>_ns`` of the
top's sign-off report. It fails where a figure lies more than the tolerance
from the notes, where a shift mode figure differs from the functional one by
more than 0.001 ps, and where a figure, a cell of the notes' table or the
table itself is missing or does not parse. The tolerance is 5 ps. The notes
give the arrivals to 1 ps, so rounding alone takes up to 0.5 ps of it.

On run T26's report (release 1.3's top) every arrival is within 0.3 ps of the
notes, and all six shift mode figures equal the functional ones:

.. code-block:: text

   clock    corner  notes ns  measured ns  diff ps  verdict
   clk_pix  SS         0.592       0.5918    -0.20  pass
   clk_pix  TT         0.476       0.4757    -0.29  pass
   clk_pix  FF         0.413       0.4131    +0.14  pass
   clk_fab  SS         0.153       0.1533    +0.29  pass
   clk_fab  TT         0.108       0.1078    -0.23  pass
   clk_fab  FF         0.082       0.0822    +0.18  pass
   check_arrivals: PASS, 6 arrivals within 5 ps of the integration notes, 6 shift figures equal to the functional ones

The failing input is a copy of that report with ``clk_pix`` at SS moved 6 ps
later in both modes. Against the rounded 0.592 ns of the notes it lies
5.80 ps off, and the check exits 1:

.. code-block:: text

   clk_pix  SS         0.592       0.5978    +5.80  FAIL
   check_arrivals: clk_pix at SS arrives +5.80 ps from the notes' 0.592 ns (tolerance 5 ps)
   check_arrivals: FAIL, 1 problem

A report with one functional figure removed, one not a number and one shift
figure 1 ps from its functional one failed with those three problems. Notes
with a cell in microseconds and an empty cell failed on both cells, and notes
without the ``clk_fab`` row or without the table failed too, as did the
partition's report given in place of the top's.

What these runs leave unchecked
===============================

Both checks were run on release 1.3's results alone. No build of the 1.6 GHz
grade was read. The top's supply enters through the micro-bumps on M9, which
its DEF does not hold as pins, so the pin table of the top has no ``VDD`` or
``VSS``. The placement of the eight partitions inside the top is not compared.
The arrival check reads the sign-off's mean arrival at the top's own registers
and does not repeat the sign-off's port timing.

The commands, from the top of the repository:

.. code-block:: text

   python3 scripts/pin_table.py check flow/pins/dof_stripe.csv build/dof_stripe/final.def
   python3 scripts/pin_table.py check flow/pins/dof_engine.csv build/dof_engine/final.def
   python3 scripts/check_arrivals.py --report build/signoff/dof_engine/report.json \
       --notes doc/integration.rst --tolerance-ps 5
