======================================
Partition budget revision, flat timing
======================================

The engine is timed flat from both levels' sign-off netlists and parasitics
(``make flat-dof_engine``), each partition copy annotated by its own path, at
SS and FF in both modes with the top's constraints. The tables give the worst
slack of each copy, of the top's own logic and across each boundary, in ps.
Setup includes recovery and path-delay bounds, hold includes removal. They are
written from ``flat-before.csv`` (and ``flat-after.csv``) by
``scripts/flat_table.py``; the CSV files are written by
``scripts/flat_timing.tcl``. The table of runs P11 and T7 in
``flat-timing.rst`` is kept as history.

Before: version 1, runs P13 and T14
===================================

The partition of run P13 (commit 74906fd, version 1 of its constraints) in the
eight placements of run T14 (the same commit with the new trunk, the
``rst_pix_n`` repeater chain and the top's port work of runs T10 to T13). The
output port buffer of commit df134fe came later and is not in this table.

Functional mode:

=============================  =========  =========  =========  =========  =======
scope                          setup SS   hold SS    setup FF   hold FF    failing
=============================  =========  =========  =========  =========  =======
u_stripe0                          +19.4      +28.0     +162.3       +7.7  0      
u_stripe1                          +19.4      +28.0     +162.3       +7.7  0      
u_stripe2                          +19.4      +28.0     +162.3       +7.7  0      
u_stripe3                          +19.4      +28.0     +162.3       +7.7  0      
u_stripe4                          +19.4      +28.0     +162.3       +7.7  0      
u_stripe5                          +19.4      +28.0     +162.3       +7.7  0      
u_stripe6                          +19.4      +28.0     +162.3       +7.7  0      
u_stripe7                          +19.4      +28.0     +162.3       +7.7  0      
top                                -70.4      +22.5      +75.1       -2.2  149    
top -> u_stripe0                  +129.5     +146.0     +384.3      +35.4  0      
top -> u_stripe1                  +130.9     +139.8     +372.2      +23.0  0      
top -> u_stripe2                  +110.2     +160.4     +381.1      +38.6  0      
top -> u_stripe3                  +136.9     +128.1     +409.2      +26.6  0      
top -> u_stripe4                   +31.4     +156.8     +330.2      +45.2  0      
top -> u_stripe5                   +33.9     +156.4     +323.8      +44.7  0      
top -> u_stripe6                   +73.8     +177.2     +266.6      +60.1  0      
top -> u_stripe7                   +71.6     +168.3     +264.4      +51.8  0      
u_stripe0 -> top                   +97.2     +144.9     +346.4      +91.3  0      
u_stripe0 -> top -> u_stripe0     +282.4     +174.9     +433.3      +76.0  0      
u_stripe1 -> top                  +143.9     +154.3     +356.0      +93.6  0      
u_stripe1 -> top -> u_stripe1     +288.9     +174.9     +436.9      +76.0  0      
u_stripe2 -> top                  +132.6     +111.9     +343.9      +71.8  0      
u_stripe2 -> top -> u_stripe2     +282.5     +175.5     +433.4      +76.3  0      
u_stripe3 -> top                  +129.3     +109.5     +343.9      +72.0  0      
u_stripe3 -> top -> u_stripe3     +288.1     +173.5     +436.5      +75.5  0      
u_stripe4 -> top                   +94.0     +109.2     +285.7      +70.7  0      
u_stripe4 -> top -> u_stripe4     +282.4     +175.3     +433.3      +76.2  0      
u_stripe5 -> top                  +121.0     +116.1     +303.9      +74.3  0      
u_stripe5 -> top -> u_stripe5     +287.2     +173.5     +436.1      +75.4  0      
u_stripe6 -> top                  +124.4      +95.4     +331.2      +65.0  0      
u_stripe6 -> top -> u_stripe6     +282.2     +177.0     +433.3      +77.2  0      
u_stripe7 -> top                  +141.2      +97.0     +323.8      +62.0  0      
u_stripe7 -> top -> u_stripe7     +285.8     +176.9     +435.3      +77.2  0      
=============================  =========  =========  =========  =========  =======

Shift mode:

=============================  =========  =========  =========  =========  =======
scope                          setup SS   hold SS    setup FF   hold FF    failing
=============================  =========  =========  =========  =========  =======
u_stripe0                        +7546.9      +28.0    +7742.3       +7.7  0      
u_stripe1                        +7577.6      +28.0    +7759.4       +7.7  0      
u_stripe2                        +7311.8      +28.0    +7620.2       +7.7  0      
u_stripe3                        +7355.5      +28.0    +7633.5       +7.7  0      
u_stripe4                        +6951.2      +28.0    +7407.9       +7.7  0      
u_stripe5                        +7087.1      +28.0    +7499.6       +7.7  0      
u_stripe6                        +6615.0      +28.0    +7220.2       +7.7  0      
u_stripe7                        +6815.6      +28.0    +7339.2       +7.7  0      
top                              +6733.3      +22.5    +7285.2       -2.2  2      
top -> u_stripe0                 +7546.9     +146.0    +7742.3      +35.4  0      
top -> u_stripe1                 +7577.6     +139.8    +7759.4      +23.0  0      
top -> u_stripe2                 +7311.8     +160.4    +7620.2      +38.6  0      
top -> u_stripe3                 +7355.5     +128.1    +7633.5      +26.6  0      
top -> u_stripe4                 +6951.2     +156.8    +7407.9      +45.2  0      
top -> u_stripe5                 +7087.1     +156.4    +7499.6      +44.7  0      
top -> u_stripe6                 +6615.0     +177.2    +7220.2      +60.1  0      
top -> u_stripe7                 +6815.6     +168.3    +7339.2      +51.8  0      
u_stripe0 -> top                 +6889.7     +144.9    +7407.4      +91.3  0      
u_stripe0 -> top -> u_stripe0    +9615.6     +174.9    +9766.6      +76.0  0      
u_stripe1 -> top                 +6733.3     +154.3    +7285.2      +93.6  0      
u_stripe1 -> top -> u_stripe1    +9622.2     +174.9    +9770.2      +76.0  0      
u_stripe2 -> top                 +7124.4     +111.9    +7489.6      +71.8  0      
u_stripe2 -> top -> u_stripe2    +9615.8     +175.5    +9766.7      +76.3  0      
u_stripe3 -> top                 +6918.5     +109.5    +7387.4      +72.0  0      
u_stripe3 -> top -> u_stripe3    +9621.4     +173.5    +9769.8      +75.5  0      
u_stripe4 -> top                 +7320.9     +109.2    +7614.6      +70.7  0      
u_stripe4 -> top -> u_stripe4    +9615.7     +175.3    +9766.6      +76.2  0      
u_stripe5 -> top                 +7296.1     +116.1    +7591.3      +74.3  0      
u_stripe5 -> top -> u_stripe5    +9620.5     +173.5    +9769.4      +75.4  0      
u_stripe6 -> top                 +7584.8      +95.4    +7755.6      +65.0  0      
u_stripe6 -> top -> u_stripe6    +9615.5     +177.0    +9766.6      +77.2  0      
u_stripe7 -> top                 +7548.6      +97.0    +7745.2      +62.0  0      
u_stripe7 -> top -> u_stripe7    +9619.0     +176.9    +9768.6      +77.1  0      
=============================  =========  =========  =========  =========  =======

The copies meet, and so does every boundary, at both corners and in both
modes. The top's own logic misses setup at SS at its pixel ports, by up to
70.4 ps on ``u_reset_out.stage1`` to ``pix_out_valid`` and 47.9 ps on
``u_reset_pix.stage1`` to ``pix_in_ready``, and by about 20 ps on
``pix_out_ready`` into the output skid buffer, and hold at FF by 2.2 ps.
Flat, the port budgets count from the mean arrival over every register of the
engine (the partitions' 70,000 among them), where the top's own sign-off counts
from its own registers' mean, about 15 ps later at SS. The clock tree measure
on the same runs: insertion 578.1 ps (at most 650), partition pins at 358.0 to
366.4 ps (window 8.5 ps), skew 29.9 ps in each copy and 41.7 ps across the
engine; the pins missed version 1's range of 360 to 400 ps.

Version 2 of the partition constraints is taken from this table and from the
partition's own slack on the same paths (the plan's table of version 2).
