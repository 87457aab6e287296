==========================
Flat timing of the grade
==========================

The engine is timed flat at 0.625 ns from both levels' sign-off netlists and
parasitics (``make flat-dof_engine``), each partition copy annotated by its
own path, at SS and FF in both modes with the top's constraints, on the
router's timer. The tables give the worst slack of each copy, of the top's own
logic and across each boundary, in ps. Setup includes recovery and path-delay
bounds, hold includes removal. They are written from
``runs/grade-flat-before.csv`` and ``runs/grade-flat-after.csv`` by
``scripts/flat_table.py``; the CSV files are written by
``scripts/flat_timing.tcl``.

The revision of the partition's budgets from version 3 to version 4 takes the
partition's own slack on each port group (``make port-budgets-dof_stripe``
with version 3's constraints, ``runs/grade-port-budgets.csv``) beside the flat
slack of the same paths below. The plan's table of version 4 gives each
budget and its measure.

Before: version 3, runs P28 and T30
===================================

The partition of run P28 (version 3) in the eight placements of run T30.

Functional mode:

=============================  =========  =========  =========  =========  =======
scope                          setup SS   hold SS    setup FF   hold FF    failing
=============================  =========  =========  =========  =========  =======
u_stripe0                          +17.1      +27.6     +142.4       +8.6  0      
u_stripe1                          +17.1      +27.6     +142.4       +8.6  0      
u_stripe2                          +17.1      +27.6     +142.4       +8.6  0      
u_stripe3                          +17.1      +27.6     +142.4       +8.6  0      
u_stripe4                          +17.1      +27.6     +142.4       +8.6  0      
u_stripe5                          +17.1      +27.6     +142.4       +8.6  0      
u_stripe6                          +17.1      +27.6     +142.4       +8.6  0      
u_stripe7                          +17.1      +27.6     +142.4       +8.6  0      
top                                +37.2      +18.5     +133.2       +7.0  0      
top -> u_stripe0                  +100.5     +164.4     +347.6      +38.4  0      
top -> u_stripe1                   +87.9     +162.9     +305.7      +41.6  0      
top -> u_stripe2                  +106.0     +146.8     +354.7      +33.9  0      
top -> u_stripe3                   +76.5     +151.5     +340.4      +35.1  0      
top -> u_stripe4                  +109.7     +141.7     +304.6      +28.9  0      
top -> u_stripe5                  +110.3     +129.4     +302.4      +25.6  0      
top -> u_stripe6                   +48.8     +224.9     +238.6      +90.4  0      
top -> u_stripe7                   +53.6     +108.0     +230.0      +21.9  0      
u_stripe0 -> top                   +57.9     +147.4     +255.6     +115.5  0      
u_stripe0 -> top -> u_stripe0     +228.2     +210.6     +417.9     +101.0  0      
u_stripe1 -> top                   +47.7     +148.3     +222.1     +116.4  0      
u_stripe1 -> top -> u_stripe1     +227.6     +204.1     +421.5     +101.3  0      
u_stripe2 -> top                  +102.2     +106.8     +299.5      +75.2  0      
u_stripe2 -> top -> u_stripe2     +224.1     +211.9     +417.2     +102.9  0      
u_stripe3 -> top                   +90.4     +129.5     +291.7      +96.7  0      
u_stripe3 -> top -> u_stripe3     +228.0     +208.1     +419.2     +101.0  0      
u_stripe4 -> top                  +128.4      +88.9     +313.6      +65.1  0      
u_stripe4 -> top -> u_stripe4     +225.2     +213.9     +415.9     +102.4  0      
u_stripe5 -> top                  +127.0      +92.5     +314.6      +66.0  0      
u_stripe5 -> top -> u_stripe5     +228.0     +207.5     +419.6     +101.1  0      
u_stripe6 -> top                  +132.8      +95.4     +291.8      +68.1  0      
u_stripe6 -> top -> u_stripe6     +226.1     +213.9     +415.9     +101.8  0      
u_stripe7 -> top                  +123.5      +97.0     +291.9      +70.2  0      
u_stripe7 -> top -> u_stripe7     +228.0     +207.6     +419.5     +101.0  0      
=============================  =========  =========  =========  =========  =======

Shift mode:

=============================  =========  =========  =========  =========  =======
scope                          setup SS   hold SS    setup FF   hold FF    failing
=============================  =========  =========  =========  =========  =======
u_stripe0                        +7595.5      +27.6    +7806.2       +8.6  0      
u_stripe1                        +7621.4      +27.6    +7819.8       +8.6  0      
u_stripe2                        +7425.8      +27.6    +7714.6       +8.6  0      
u_stripe3                        +7313.2      +27.6    +7654.1       +8.6  0      
u_stripe4                        +7118.1      +27.6    +7548.7       +8.6  0      
u_stripe5                        +7079.2      +27.6    +7520.5       +8.6  0      
u_stripe6                        +6808.4      +27.6    +7382.9       +8.6  0      
u_stripe7                        +6736.4      +27.6    +7353.6       +8.6  0      
top                              +6707.3      +18.5    +7280.8       +7.0  0      
top -> u_stripe0                 +7595.5     +164.4    +7806.2      +38.4  0      
top -> u_stripe1                 +7621.4     +162.9    +7819.8      +41.6  0      
top -> u_stripe2                 +7425.8     +146.8    +7714.6      +33.9  0      
top -> u_stripe3                 +7313.2     +151.5    +7654.1      +35.1  0      
top -> u_stripe4                 +7118.1     +141.7    +7548.7      +28.9  0      
top -> u_stripe5                 +7079.2     +129.4    +7520.5      +25.6  0      
top -> u_stripe6                 +6808.4     +224.9    +7382.9      +90.4  0      
top -> u_stripe7                 +6736.4     +108.0    +7353.6      +21.9  0      
u_stripe0 -> top                 +6940.2     +147.4    +7368.2     +115.5  0      
u_stripe0 -> top -> u_stripe0    +9603.2     +210.6    +9792.9     +101.0  0      
u_stripe1 -> top                 +6717.5     +148.3    +7280.8     +116.4  0      
u_stripe1 -> top -> u_stripe1    +9602.6     +204.1    +9796.5     +101.3  0      
u_stripe2 -> top                 +7209.8     +106.8    +7508.4      +75.2  0      
u_stripe2 -> top -> u_stripe2    +9599.1     +211.9    +9792.2     +102.9  0      
u_stripe3 -> top                 +7205.6     +129.5    +7521.6      +96.7  0      
u_stripe3 -> top -> u_stripe3    +9603.0     +208.1    +9794.2     +101.0  0      
u_stripe4 -> top                 +7358.4      +88.9    +7606.3      +65.1  0      
u_stripe4 -> top -> u_stripe4    +9600.2     +213.9    +9790.9     +102.4  0      
u_stripe5 -> top                 +7452.3      +92.5    +7642.4      +66.0  0      
u_stripe5 -> top -> u_stripe5    +9603.0     +207.5    +9794.6     +101.1  0      
u_stripe6 -> top                 +7701.3      +95.4    +7787.3      +68.1  0      
u_stripe6 -> top -> u_stripe6    +9601.1     +213.9    +9790.9     +101.8  0      
u_stripe7 -> top                 +7698.3      +97.0    +7787.5      +70.2  0      
u_stripe7 -> top -> u_stripe7    +9603.0     +207.6    +9794.5     +101.0  0      
=============================  =========  =========  =========  =========  =======


After: version 4, runs P32 and T38
==================================

The partition of run P32 (version 4) in the eight placements of run T38, as
``make signoff`` timed them at commit 58ba293. Every copy, boundary and the
top's own logic meet at SS and FF in both modes. The least boundary margins
stay 40 ps or more on setup and 20 ps or more on hold, so version 4 leaves
both sides room.

Functional mode:

=============================  =========  =========  =========  =========  =======
scope                          setup SS   hold SS    setup FF   hold FF    failing
=============================  =========  =========  =========  =========  =======
u_stripe0                          +26.9      +29.4     +139.8      +11.3  0      
u_stripe1                          +26.9      +29.4     +139.8      +11.3  0      
u_stripe2                          +26.9      +29.4     +139.8      +11.3  0      
u_stripe3                          +26.9      +29.4     +139.8      +11.3  0      
u_stripe4                          +26.9      +29.4     +139.8      +11.3  0      
u_stripe5                          +26.9      +29.4     +139.8      +11.3  0      
u_stripe6                          +26.9      +29.4     +139.8      +11.3  0      
u_stripe7                          +26.9      +29.4     +139.8      +11.3  0      
top                                +12.9      +17.3     +137.5       +5.5  0      
top -> u_stripe0                   +85.3     +192.7     +340.1      +48.6  0      
top -> u_stripe1                   +87.0     +157.7     +324.9      +44.7  0      
top -> u_stripe2                   +81.0     +171.0     +328.2      +41.0  0      
top -> u_stripe3                   +76.5     +158.7     +328.7      +34.0  0      
top -> u_stripe4                   +47.2     +192.1     +301.3      +58.6  0      
top -> u_stripe5                   +49.2     +201.3     +299.1      +57.6  0      
top -> u_stripe6                   +28.8     +241.5     +234.2      +80.2  0      
top -> u_stripe7                   +31.0     +239.5     +225.0      +81.2  0      
u_stripe0 -> top                   +49.4     +198.1     +236.6     +124.6  0      
u_stripe0 -> top -> u_stripe0     +191.2     +230.1     +379.7     +128.9  0      
u_stripe1 -> top                   +12.9     +195.7     +200.7     +123.1  0      
u_stripe1 -> top -> u_stripe1     +189.8     +226.1     +378.8     +126.8  0      
u_stripe2 -> top                   +54.9     +124.8     +265.5      +84.5  0      
u_stripe2 -> top -> u_stripe2     +190.3     +231.7     +379.1     +129.8  0      
u_stripe3 -> top                   +44.7     +107.1     +258.7      +88.4  0      
u_stripe3 -> top -> u_stripe3     +194.9     +229.9     +381.8     +128.8  0      
u_stripe4 -> top                  +105.9      +60.1     +297.9      +56.2  0      
u_stripe4 -> top -> u_stripe4     +191.4     +229.7     +379.7     +128.7  0      
u_stripe5 -> top                  +136.6      +64.3     +311.6      +58.0  0      
u_stripe5 -> top -> u_stripe5     +194.8     +227.2     +381.7     +127.3  0      
u_stripe6 -> top                   +92.6      +94.9     +283.2      +75.7  0      
u_stripe6 -> top -> u_stripe6     +191.4     +229.7     +379.7     +128.7  0      
u_stripe7 -> top                   +81.3      +92.1     +268.7      +76.6  0      
u_stripe7 -> top -> u_stripe7     +194.3     +229.9     +381.5     +128.8  0      
=============================  =========  =========  =========  =========  =======

Shift mode:

=============================  =========  =========  =========  =========  =======
scope                          setup SS   hold SS    setup FF   hold FF    failing
=============================  =========  =========  =========  =========  =======
u_stripe0                        +7618.6      +29.4    +7792.9      +11.3  0      
u_stripe1                        +7656.6      +29.4    +7814.7      +11.3  0      
u_stripe2                        +7391.0      +29.4    +7656.7      +11.3  0      
u_stripe3                        +7381.9      +29.4    +7662.8      +11.3  0      
u_stripe4                        +7006.5      +29.4    +7450.2      +11.3  0      
u_stripe5                        +7055.8      +29.4    +7473.4      +11.3  0      
u_stripe6                        +6844.0      +29.4    +7343.6      +11.3  0      
u_stripe7                        +6801.7      +29.4    +7358.3      +11.3  0      
top                              +6693.1      +17.3    +7256.5       +5.5  0      
top -> u_stripe0                 +7618.6     +192.7    +7792.9      +48.6  0      
top -> u_stripe1                 +7656.6     +157.7    +7814.7      +44.7  0      
top -> u_stripe2                 +7391.0     +171.0    +7656.7      +41.0  0      
top -> u_stripe3                 +7381.9     +158.7    +7662.8      +34.0  0      
top -> u_stripe4                 +7006.5     +192.1    +7450.2      +58.6  0      
top -> u_stripe5                 +7055.8     +201.3    +7473.4      +57.6  0      
top -> u_stripe6                 +6844.0     +241.5    +7343.6      +80.2  0      
top -> u_stripe7                 +6801.7     +239.5    +7358.3      +81.2  0      
u_stripe0 -> top                 +6977.9     +198.1    +7384.4     +124.6  0      
u_stripe0 -> top -> u_stripe0    +9566.2     +230.1    +9754.7     +128.9  0      
u_stripe1 -> top                 +6693.1     +195.7    +7256.5     +123.1  0      
u_stripe1 -> top -> u_stripe1    +9564.8     +226.1    +9753.8     +126.8  0      
u_stripe2 -> top                 +7301.3     +124.8    +7577.0      +84.5  0      
u_stripe2 -> top -> u_stripe2    +9565.3     +231.7    +9754.1     +129.8  0      
u_stripe3 -> top                 +7204.1     +107.1    +7504.9      +88.4  0      
u_stripe3 -> top -> u_stripe3    +9569.9     +229.9    +9756.8     +128.8  0      
u_stripe4 -> top                 +7504.7      +60.1    +7675.2      +56.2  0      
u_stripe4 -> top -> u_stripe4    +9566.4     +229.7    +9754.7     +128.7  0      
u_stripe5 -> top                 +7492.5      +64.3    +7671.2      +58.0  0      
u_stripe5 -> top -> u_stripe5    +9569.8     +227.2    +9756.7     +127.3  0      
u_stripe6 -> top                 +7698.3      +94.9    +7783.8      +75.7  0      
u_stripe6 -> top -> u_stripe6    +9566.4     +229.7    +9754.7     +128.7  0      
u_stripe7 -> top                 +7682.4      +92.1    +7777.6      +76.6  0      
u_stripe7 -> top -> u_stripe7    +9569.3     +229.9    +9756.5     +128.8  0      
=============================  =========  =========  =========  =========  =======
