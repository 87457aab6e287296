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

After: version 2, runs P19 and T22
==================================

The partition of run P19 (commit 64d5dd4, version 2 of its constraints) in the
eight placements of run T22, from the sign-off run of ``make signoff`` at that
commit. The table is written from ``flat-after.csv``.

Functional mode:

=============================  =========  =========  =========  =========  =======
scope                          setup SS   hold SS    setup FF   hold FF    failing
=============================  =========  =========  =========  =========  =======
u_stripe0                          +20.9      +31.2     +168.4      +12.7  0      
u_stripe1                          +20.9      +31.2     +168.4      +12.7  0      
u_stripe2                          +20.9      +31.2     +168.4      +12.7  0      
u_stripe3                          +20.9      +31.2     +168.4      +12.7  0      
u_stripe4                          +20.9      +31.2     +168.4      +12.7  0      
u_stripe5                          +20.9      +31.2     +168.4      +12.7  0      
u_stripe6                          +20.9      +31.2     +168.4      +12.7  0      
u_stripe7                          +20.9      +31.2     +168.4      +12.7  0      
top                                -14.4      +17.4     +123.5       +7.1  2      
top -> u_stripe0                  +154.6     +173.1     +407.8      +47.7  0      
top -> u_stripe1                  +113.1     +137.2     +380.0      +42.2  0      
top -> u_stripe2                  +115.8     +168.8     +393.1      +38.7  0      
top -> u_stripe3                  +117.5     +162.4     +420.5      +36.5  0      
top -> u_stripe4                   +52.4     +150.7     +366.2      +36.8  0      
top -> u_stripe5                   +53.6     +165.0     +367.3      +50.9  0      
top -> u_stripe6                  +103.2     +195.1     +291.9      +54.1  0      
top -> u_stripe7                  +108.3     +196.6     +290.0      +53.9  0      
u_stripe0 -> top                  +144.1      +99.7     +347.1      +89.6  0      
u_stripe0 -> top -> u_stripe0     +292.7     +209.4     +451.8     +112.6  0      
u_stripe1 -> top                  +150.8     +103.0     +347.6      +89.2  0      
u_stripe1 -> top -> u_stripe1     +290.9     +207.3     +453.1     +113.4  0      
u_stripe2 -> top                  +148.4      +85.0     +348.6      +62.6  0      
u_stripe2 -> top -> u_stripe2     +292.7     +209.4     +451.8     +112.5  0      
u_stripe3 -> top                  +150.3      +85.5     +350.4      +62.4  0      
u_stripe3 -> top -> u_stripe3     +296.5     +211.7     +450.7     +110.9  0      
u_stripe4 -> top                  +172.8      +86.3     +333.9      +64.8  0      
u_stripe4 -> top -> u_stripe4     +292.7     +209.4     +451.8     +112.5  0      
u_stripe5 -> top                  +155.0      +76.5     +327.6      +61.2  0      
u_stripe5 -> top -> u_stripe5     +290.7     +207.7     +452.8     +113.5  0      
u_stripe6 -> top                  +150.9     +119.9     +332.0      +81.6  0      
u_stripe6 -> top -> u_stripe6     +291.6     +209.4     +451.8     +113.1  0      
u_stripe7 -> top                  +133.8     +126.6     +323.2      +85.2  0      
u_stripe7 -> top -> u_stripe7     +294.9     +209.2     +452.1     +111.6  0      
=============================  =========  =========  =========  =========  =======

Shift mode:

=============================  =========  =========  =========  =========  =======
scope                          setup SS   hold SS    setup FF   hold FF    failing
=============================  =========  =========  =========  =========  =======
u_stripe0                        +7583.5      +31.2    +7747.9      +12.7  0      
u_stripe1                        +7622.5      +31.2    +7771.6      +12.7  0      
u_stripe2                        +7345.8      +31.2    +7625.9      +12.7  0      
u_stripe3                        +7388.8      +31.2    +7634.7      +12.7  0      
u_stripe4                        +7185.2      +31.2    +7536.6      +12.7  0      
u_stripe5                        +7114.1      +31.2    +7497.9      +12.7  0      
u_stripe6                        +6919.9      +31.2    +7399.4      +12.7  0      
u_stripe7                        +6990.0      +31.2    +7425.3      +12.7  0      
top                              +6616.4      +17.4    +7278.9       +7.1  0      
top -> u_stripe0                 +7583.5     +173.1    +7747.9      +47.7  0      
top -> u_stripe1                 +7622.5     +137.2    +7771.6      +42.2  0      
top -> u_stripe2                 +7345.8     +168.8    +7625.9      +38.7  0      
top -> u_stripe3                 +7388.8     +162.4    +7634.7      +36.5  0      
top -> u_stripe4                 +7185.2     +150.7    +7536.6      +36.8  0      
top -> u_stripe5                 +7114.1     +165.0    +7497.9      +50.9  0      
top -> u_stripe6                 +6919.9     +195.1    +7399.4      +54.1  0      
top -> u_stripe7                 +6990.0     +196.6    +7425.3      +53.9  0      
u_stripe0 -> top                 +6910.1      +99.7    +7405.9      +89.6  0      
u_stripe0 -> top -> u_stripe0    +9626.0     +209.4    +9785.1     +112.6  0      
u_stripe1 -> top                 +6837.4     +103.0    +7349.8      +89.2  0      
u_stripe1 -> top -> u_stripe1    +9624.2     +207.3    +9786.4     +113.4  0      
u_stripe2 -> top                 +7078.2      +85.0    +7484.8      +62.6  0      
u_stripe2 -> top -> u_stripe2    +9626.0     +209.4    +9785.1     +112.5  0      
u_stripe3 -> top                 +7185.4      +85.5    +7539.0      +62.4  0      
u_stripe3 -> top -> u_stripe3    +9629.8     +211.7    +9784.0     +110.9  0      
u_stripe4 -> top                 +7380.0      +86.3    +7644.7      +64.8  0      
u_stripe4 -> top -> u_stripe4    +9626.0     +209.4    +9785.1     +112.5  0      
u_stripe5 -> top                 +7419.9      +76.5    +7674.5      +61.2  0      
u_stripe5 -> top -> u_stripe5    +9624.0     +207.7    +9786.1     +113.5  0      
u_stripe6 -> top                 +7621.1     +119.9    +7785.1      +81.6  0      
u_stripe6 -> top -> u_stripe6    +9624.9     +209.4    +9785.1     +113.1  0      
u_stripe7 -> top                 +7612.1     +126.6    +7789.0      +85.2  0      
u_stripe7 -> top -> u_stripe7    +9628.2     +209.2    +9785.4     +111.6  0      
=============================  =========  =========  =========  =========  =======

Every copy meets, and so does every boundary, at both corners and in both
modes. The top's own logic still misses setup at SS on two endpoints, by
14.4 ps from ``u_reset_out.stage1`` to ``pix_out_valid``, where the top's own
sign-off (run T22) meets every port by 11.9 ps or more. Flat, the port budgets
count from the mean arrival over every register of the engine, which the
partitions' 69,784 clock sinks hold at 567.8 ps, while the top's 3,680 sinks
have their mean at 591.6 ps (clock tree measure of the same runs). The
reference register then lies in a partition and shares only the trunk with
the port registers, so the derates on the rest of both clock paths are not
given back. The plan clocks the spine at the partitions' mean arrival, and the top's
tree is 23.8 ps later than that. A trial with the top's registers at the
partitions' mean made the miss larger (run record *Closure sign-off*).

That reference was the cause. Flat timing now counts the port budgets from the
arrival that the integration notes state, the mean of the top's own registers
at the ideal edge, and against it the top's own logic meets as well: +12.1 ps
at ``pix_out_valid`` at SS, the same runs (run record *Top ports in flat
timing*).

The clock tree measure on the same runs: insertion 604.7 ps (at most 650),
partition pins at 366.8 to 379.1 ps (window 12.3 ps, within version 2's 350 to
380 ps), skew 30.6 ps in each copy and 56.0 ps across the engine.
