.. ==========================================================================
.. README.rst : table of PCP runs
.. ==========================================================================

==========
PCP runs
==========

1 Table of runs
===============

The following table gives every run that decided something, failed ones
too, in the order they ran. Slack is at the slow corner (SS) with the func
SDC: without wires after synthesis, with placement parasitics and ideal
clocks after placement, and with propagated clocks after the tree. Area is
the standard-cell area without the register files. A dash means that the
stage did not produce the figure. Each run has a record, named in the last
column.

===== ========================= ======== ============= ========= =========== ========= ========= ===== ========= ==================
Run   Netlist                   Cells    Stage reached WNS ps    TNS ns      Hold ps   Overflow  DRC   Area um2  Record
===== ========================= ======== ============= ========= =========== ========= ========= ===== ========= ==================
S1    first RTL, depth 4        167,091  synthesis     -1,326    -25,585     --        --        --    19,824    2026-12-21-synth-trial
S2    first RTL, depth 3        151,605  synthesis     -1,611    -22,730     --        --        --    17,759    size
S3    first RTL, depth 2        136,211  synthesis     -1,475    -17,048     --        --        --    15,758    size
C1    P1's placement            80,291   clock tree    -3,067    --          -84       --        --    16,196    2026-12-22-cts-first-tree
G1    P1's placement            80,291   global route  --        --          --        not freed --    --        --        2026-12-22-grt-congestion
S4    area rework, depth 2      80,291   synthesis     -1,412    -14,120     --        --        --    11,418    size
P1    area rework, depth 2      80,291   placement     -2,970    -34,253     --        --        --    --        2026-12-22-place-first
S5    timing rework, depth 2    88,019   synthesis     -834      -2,380      --        --        --    12,207    size
P2    timing rework, depth 2    88,019   placement     -1,320    -4,726      --        0         --    --        2026-12-22-place-first
P3    as P2, no routability     88,019   placement     -1,716    -5,213      --        --        --    --        2026-12-22-place-first
S6    CI, commit b4966d9        87,770   synthesis     -694      -2,006      --        --        --    --        this table
P4    CI, commit b4966d9        87,770   placement     -1,621    -5,082      --        --        --    19,670    this table
P5    as P4, timing-driven      87,770   placement     -761      -2,399      --        --        --    --        2026-12-22-place-first
P6    newer RTL, full repair    87,846   placement     -778      -2,613      --        --        --    --        2026-12-22-place-first
P7    as P4, state by tail 0    87,770   placement     -1,568    -4,847      --        --        --    --        2026-12-22-place-first
C2    P4's placement            87,770   clock tree    -1,738    -5,409      -118      --        --    16,983    this table
S7    encoder loop, a15806e     88,272   synthesis     -713.5    --          --        --        --    --        2026-12-22-encoder-loop
P8    as S7, timing-driven      88,272   placement     -816.8    -2,648      --        --        --    --        2026-12-22-encoder-loop
C3    P5's placement, ea30aca   87,770   clock tree    -901.5    -2,765      -55       --        --    18,657    2026-12-22-first-full-pass
G2    C3's tree, 8692599        87,770   global route  --        --          --        not freed --    --        2026-12-22-first-full-pass
S8    merged RTL, 885f4b0       88,360   synthesis     +46.5     0.0         --        --        --    --        2026-12-22-decoder-timing
P9    as S8, timing-driven      88,360   placement     -44.0     -0.259      --        0         --    19,857    2026-12-22-decoder-timing
P10   as P9, commit 198d2fb     88,360   placement     -44.0     -0.259      --        0         --    19,857    2026-12-22-second-full-pass
C4    P10's placement           88,360   clock tree    -335.3    -78.5       -44       --        --    18,661    2026-12-22-second-full-pass
C5    as C4, setup kept         88,360   clock tree    -220.3    -45.1       -44       --        --    18,645    2026-12-22-second-full-pass
G3    C5's tree                 88,360   global route  --        --          --        4         --    --        2026-12-22-second-full-pass
G4    as G3, adjustment 0.20    88,360   global route  -212.4    -12.8       -53       0         --    18,726    2026-12-22-second-full-pass
R1    G4's database             88,360   routing       --        --          --        --        9,326 --        2026-12-22-second-full-pass
F1    frozen RTL, 2ba4e44       88,395   floorplan     --        --          --        --        --    14,173    this table
P11   frozen RTL, timing-driven 88,395   placement     -30.4     -0.384      --        0         --    19,860    this table
P12   as P11, commit 44df789    88,395   placement     -30.4     -0.384      --        --        --    19,860    2026-12-22-third-full-pass
C6    P12's placement, 5ca151d  88,395   clock tree    -297.6    -40.0       -43       --        --    18,210    2026-12-22-third-full-pass
G5    C6's tree                 88,395   global route  -229.9    -14.9       -82       0         --    18,291    2026-12-22-third-full-pass
R2    G5's database             88,395   routing       --        --          --        --        6,662 --        2026-12-22-third-full-pass
F2    R2's database, b68f27b    88,395   GDS           -260.9    --          --        --        --    --        2026-12-22-third-full-pass
V1    F2's GDS, sign-off        88,395   sign-off      -229.3    -20.6       -62       --        9     --        2026-12-22-third-full-pass
V2    F2 renamed, 16bffeb       88,395   sign-off      -229.3    -20.6       -62       --        9     18,146    2026-12-22-third-full-pass
E1    F2's database             88,395   extraction    -260.9    --          --        --        --    --        2026-12-23-rc-correlation
E2    F2's database, fitted kit 88,395   extraction    -260.9    --          --        --        --    --        2026-12-23-rc-correlation
W1    F2's database             88,395   views         --        --          --        --        --    --        2026-12-23-views
S9    frozen RTL, 23df142       88,395   synthesis     +6.9      0.0         --        --        --    --        2026-12-23-wq-load
S10   write-queue load, d9195af 89,819   synthesis     +63.7     0.0         --        --        --    --        2026-12-23-wq-load
P13   as S10, timing-driven     89,819   placement     -40.3     -0.341      --        0         --    20,049    2026-12-23-wq-load
S11   R2 choice, e849be3        90,095   synthesis     +67.9     0.0         --        --        --    --        2026-12-23-wq-load
P14   as S11, timing-driven     90,095   placement     -83.2     -8.103      --        0         --    20,106    2026-12-23-wq-load
P15   frozen RTL, fitted RC     88,395   placement     -107.7    -3.14       --        --        --    20,183    2026-12-23-clock-tree
T1    P12's, C6's tree          88,395   clock tree    -161.0    -32.3       -101      --        --    17,219    2026-12-23-clock-tree
T3    P12's, gates direct       88,395   clock tree    -127.1    -26.5       -82       --        --    15,884    2026-12-23-clock-tree
T4    P12's, as T3 and branch   88,395   clock tree    -110.1    -24.3       -146      --        --    15,929    2026-12-23-clock-tree
C7    P15's, as T4              88,395   clock tree    -151.0    -19.3       -142      --        --    16,252    2026-12-23-clock-tree
C8    P15's, large gates moved  88,395   clock tree    -114.4    -5.02       -61       --        --    16,952    2026-12-23-clock-tree
C9    P15's, gates copied       88,395   clock tree    -436.9    -29.9       -12       --        --    18,925    2026-12-23-clock-tree
C10   as C9, second repair      88,395   clock tree    -390.7    -19.3       -7        --        --    19,016    2026-12-23-clock-tree
C11   P15's, copies by reach    88,395   clock tree    -92.0     -2.21       -5        --        --    17,588    2026-12-23-clock-tree
G6    C11's, clocks M2-M7       88,395   global route  -92.6     -4.95       -68       0         --    17,699    2026-12-23-clock-tree
G7    C11's, clocks M4-M7       88,395   global route  -81.5     -2.99       -37       0         --    17,693    2026-12-23-clock-tree
R3    G7's database, stopped    88,395   routing       --        --          --        --        37883 --         2026-12-23-clock-tree
P16   d9195af's RTL, 351 rows   89,819   placement     -93.0     -7.40       --        --        --    --        2026-12-23-clock-tree
P17   c7db221's RTL, 349 rows   90,095   placement     -99.6     -11.8       --        --        --    20,485    2026-12-23-clock-tree
C12   P17's, as C11             90,095   clock tree    -60.8     -4.45       +1        --        --    17,951    2026-12-23-clock-tree
G9    C12's, repair stopped     90,095   global route  -293.4    -40.9       -124      24        --    18,011    2026-12-23-clock-tree
P18   A: cells padded, 9b3d8df  90,095   placement     -105.9    -21.8       --        0         --    --        2026-12-23-closure-pass
P19   B: as A, legal padding    90,095   placement     -109.2    -22.9       --        0         --    --        2026-12-23-closure-pass
C13   P18's, macro branches     90,095   clock tree    -146.0    -18.0       -10       --        --    17,997    2026-12-23-closure-pass
C14   P19's, macro branches     90,095   clock tree    -78.5     -12.6       -6        --        --    18,000    2026-12-23-closure-pass
G10   C13's, repair stopped     90,095   global route  -424.0    -49.5       -49       0         --    --        2026-12-23-closure-pass
G11   C14's                     90,095   global route  -145.6    -26.4       -44       0         --    18,118    2026-12-23-closure-pass
R4    G11's, eleven rounds      90,095   routing       --        --          --        --        1834  18,118    2026-12-23-closure-pass
F3    R4's, extracted           90,095   finish        -128.1    -22.1       -46       --        1834  18,118    2026-12-23-closure-pass
V3    F3's, whole sign-off      90,095   sign-off      -128.1    -22.1       -52       --        8     17,973    2026-12-23-closure-pass
W2    F3's views                90,095   views         --        --          --        --        --    --        2026-12-23-closure-pass
P20   P19's, gpl alone, trials  90,095   placement     --        --          --        --        --    --        2026-12-23-release-1.0
V4    P19's, RTL comparison     90,095   sign-off      --        --          --        --        --    --        2026-12-23-release-1.0
H1    F3's, ECO stage, stopped  90,095   ECO           --        --          -10       --        --    --        2026-12-23-release-1.0
P21   3feb6f5, pin padding      90,095   placement     -109.2    -22.9       --        0         --    --        2026-12-23-release-1.0
C15   P21's                     90,095   clock tree    -74.2     -6.54       +0        --        --    18,075    2026-12-23-release-1.0
G12   C15's                     90,095   global route  -140.5    -31.8       -104      0         --    18,243    2026-12-23-release-1.0
R5    G12's, eleven rounds      90,095   routing       --        --          --        --        1481  18,243    2026-12-23-release-1.0
F4    R5's, extracted           90,095   finish        -124.8    -24.3       -96       --        1481  18,243    2026-12-23-release-1.0
V5    F4's, whole sign-off      90,095   sign-off      -124.8    -24.3       -102      --        8     18,098    2026-12-23-release-1.0
W3    F4's views                90,095   views         --        --          --        --        --    --        2026-12-23-release-1.0
G13   C15's, clocks M5-M7       90,095   global route  -113.8    -26.7       -62       0         --    --        2026-12-23-release-1.0
G14   C15's, hold repair        90,095   global route  -163.9    -39.2       -47       0         --    --        2026-12-23-release-1.0
G15   C15's, clocks first       90,095   global route  --        --          --        --        --    --        2026-12-23-release-1.0
G16   C15's, clocks M6-M7       90,095   global route  -207.8    -54.7       -41       1,546     --    --        2026-12-23-release-1.0
R6    G13's, eleven rounds      90,095   routing       --        --          --        --        2012  18,239    2026-12-24-clock-layers
F5    R6's, extracted           90,095   finish        -119.5    -23.1       -47       --        2012  18,239    2026-12-24-clock-layers
V6    F5's, whole sign-off      90,095   sign-off      -119.5    -23.1       -54       --        7     18,095    2026-12-24-clock-layers
W4    F5's views                90,095   views         --        --          --        --        --    --        2026-12-24-clock-layers
H2    R6's, ECO stage, stopped  90,095   ECO           --        --          +5        --        --    --        2026-12-24-clock-layers
H3    R6's, ECO stage           90,095   ECO           --        --          +5        --        14027 18,339    2026-12-24-eco-route
F6    H3's, extracted           90,095   finish        -213.8    -29.4       +5        --        14027 18,339    2026-12-24-eco-route
V7    F6's, whole sign-off      90,095   sign-off      -213.8    -30.8       -4.5      --        8     18,194    2026-12-24-eco-route
W5    F6's views                90,095   views         --        --          --        --        --    --        2026-12-24-eco-route
H4    R6's, ECO, whole route    90,095   ECO           -75.6     -8.59       +5        --        1251  --        2026-12-24-eco-whole-route
F7    H4's, extracted           90,095   finish        -128.2    -15.6       +2.5      --        1251  18,340    2026-12-24-eco-whole-route
V8    F7's, whole sign-off      90,095   sign-off      -128.2    -18.4       +2.0      --        8     18,195    2026-12-24-eco-whole-route
W6    F7's views                90,095   views         --        --          --        --        --    --        2026-12-24-eco-whole-route
X1    H4's, swaps, trial        90,095   swap          -116.6    -2.24       +1.4      --        --    --        2026-12-24-eco-swap
X2    H4's, swaps by repair     90,095   swap          -116.6    -2.24       +1.4      --        --    --        2026-12-24-eco-swap
F8    X2's, extracted           90,095   finish        --        --          --        --        1251  --        2026-12-24-eco-swap
W7    F8's views                90,095   views         --        --          --        --        --    --        2026-12-24-eco-swap
V9    F8's sign-off, stopped    90,095   sign-off      -68.3     -0.24       -37.8     --        --    --        2026-12-24-eco-swap
X3    H4's, swaps by path       90,095   swap          -124.7    -8.84       +2.0      --        --    --        2026-12-24-eco-swap
X4    H4's, five rounds         90,095   swap          -124.7    -8.85       +2.0      --        --    --        2026-12-24-eco-swap
F9    X4's, extracted           90,095   finish        -116.3    -6.50       +2.5      --        1251  18,340    2026-12-24-eco-swap
V10   F9's, whole sign-off      90,095   sign-off      -123.0    -8.61       +2.0      --        8     18,195    2026-12-24-eco-swap
W8    F9's views                90,095   views         --        --          --        --        --    --        2026-12-24-eco-swap
G17   C15's, first route        90,095   global route  -234.5    -50.7       -62       0         --    --        2026-12-24-eco-swap
G18   as G17, critical nets     90,095   global route  -234.5    -50.7       -62       0         --    --        2026-12-24-eco-swap
P22   as P21, routability       90,095   placement     -140.8    -20.9       --        --        --    --        2026-12-25-routability
C16   P22's                     90,095   clock tree    -90.5     -8.31       +4.9      --        --    --        2026-12-25-routability
G19   C16's                     90,095   global route  -169.8    -14.3       -134      0         --    --        2026-12-25-routability
P23   as P21, density 0.62      90,095   placement     -109.4    -17.0       --        --        --    --        2026-12-25-routability
C17   P23's                     90,095   clock tree    -101.4    -11.5       +4.6      --        --    --        2026-12-25-routability
G20   C17's                     90,095   global route  -112.9    -8.67       -133      0         --    --        2026-12-25-routability
H5    R6's, ECO, hold pads      90,095   ECO           -75.6     -6.21       +5        --        1043  --        2026-12-25-hold-pads
X5    H5's, five rounds         90,095   swap          -110.7    -2.26       +1.3      --        --    --        2026-12-25-hold-pads
F10   X5's, extracted           90,095   finish        -110.7    -2.26       +16.9     --        1043  18,305    2026-12-25-hold-pads
V11   F10's, whole sign-off     90,095   sign-off      -110.7    -2.26       +1.3      --        4     18,160    2026-12-25-hold-pads
W9    F10's views               90,095   views         --        --          --        --        --    --        2026-12-25-hold-pads
H6    G20's, ECO edit, trial    90,095   ECO           -82.6     -1.95       -4.1      --        --    --        2026-12-25-hold-pads
H7    G20's, ECO, whole route   90,095   ECO           -82.6     -1.95       -4.1      --        277   --        2026-12-25-thin-placement
X6    H7's, five rounds         90,095   swap          -71.8     -0.45       -10.7     --        --    --        2026-12-25-thin-placement
F11   X6's, extracted           90,095   finish        -71.8     -0.45       +14.3     --        277   18,523    2026-12-25-thin-placement
V12   F11's, whole sign-off     90,095   sign-off      -71.8     -0.45       -10.5     --        3     18,378    2026-12-25-thin-placement
W10   F11's views               90,095   views         --        --          --        --        --    --        2026-12-25-thin-placement
P24   as P23, density 0.56      90,095   placement     -109.4    -17.0       --        --        --    --        2026-12-25-thin-placement
C18   P24's                     90,095   clock tree    -101.4    -11.5       +4.6      --        --    --        2026-12-25-thin-placement
G21   C18's                     90,095   global route  -112.9    -8.67       -133      0         --    --        2026-12-25-thin-placement
H8    G20's, gate sizing, pads  90,095   ECO           -82.6     --          +5.0      --        255   --        2026-12-25-hold-swaps
X7    H8's, hold pass           90,095   swap          -69.8     -0.46       +0.3      --        --    --        2026-12-25-hold-swaps
F12   X7's, extracted           90,095   finish        -69.8     -0.46       +14.3     --        255   18,525    2026-12-25-hold-swaps
V13   F12's, whole sign-off     90,095   sign-off      -69.8     -0.46       +0.3      --        2     18,380    2026-12-25-hold-swaps
W11   F12's views               90,095   views         --        --          --        --        --    --        2026-12-25-hold-swaps
C19   P23's, axi_clk turn, tree 90,095   clock tree    -324.1    -66.1       -84       --        --    --        2026-12-25-hold-swaps
H9    G20's, slew margin 15     90,095   ECO           -82.6     --          +5.0      --        --    --        2026-12-25-hold-swaps
C20   P23's, as C19, repaired   90,095   clock tree    -101.4    -11.6       +4.6      --        --    --        2026-12-25-hold-swaps
G22   C20's, before repair      90,095   global route  -274.1    -30.4       -46.6     294       --    --        2026-12-25-hold-swaps
S12   repairs, 6696bd5          94,756   synthesis     +60.0     0.0         --        --        --    --        2026-12-26-rtl-repairs
P25   S12, margins 131/96/56    94,756   placement     -116.5    -7.51       --        --        --    --        2026-12-26-rtl-repairs
C21   P25's                     94,756   clock tree    -80.6     -2.09       +4.2      --        --    18,728    2026-12-26-rtl-repairs
G23   C21's                     94,756   global route  -70.7     -0.40       -6.2      0         --    18,813    2026-12-26-rtl-repairs
H10   G23's                     94,756   ECO           -28.7     --          +5.0      --        62    --        2026-12-26-rtl-repairs
X8    H10's routed, swaps       94,756   swap          -20.4     -0.03       -3.9      --        --    --        2026-12-26-rtl-repairs
F13   X8's, extracted           94,756   finish        -20.4     -0.03       +10.1     --        62    18,907    2026-12-26-rtl-repairs
V14   F13's, whole sign-off     94,756   sign-off      -20.4     -0.03       -3.9      --        3     18,762    2026-12-26-rtl-repairs
W12   F13's views               94,756   views         --        --          --        --        --    --        2026-12-26-rtl-repairs
S13   eight entries, c731f02    92,777   synthesis     -3.4      -0.00       --        --        --    --        2026-12-26-rtl-repairs
P26   S13, margins 131/96/56    92,777   placement     -95.2     -15.1       --        --        --    --        2026-12-26-rtl-repairs
C22   P26's                     92,777   clock tree    -88.8     -10.2       +3.8      --        --    18,398    2026-12-26-rtl-repairs
G24   C22's                     92,777   global route  -49.0     -1.96       -17.1     0         --    18,486    2026-12-26-rtl-repairs
H11   G24's, 19-round route     92,777   ECO           -23.5     --          +5.0      --        44    --        2026-12-26-eight-entry-route
H12   G24's, SI margin, stopped 92,777   ECO           --        --          --        --        --    --        2026-12-26-eight-entry-route
X9    H10's routed, flop swaps  94,756   swap          -20.4     -0.03       -0.1      --        --    --        2026-12-26-eight-entry-route
X10   H11's routed, swaps       92,777   swap          -0.3      -0.00       +4.0      --        --    --        2026-12-26-eight-entry-route
F14   X10's, extracted          92,777   finish        -0.3      -0.00       +8.7      --        44    18,593    2026-12-26-eight-entry-route
V15   F14's, whole sign-off     92,777   sign-off      -0.3      -0.00       +3.95     --        12    18,448    2026-12-26-eight-entry-route
W13   F14's views               92,777   views         --        --          --        --        --    --        2026-12-26-eight-entry-route
S14   return budget, ce08836    92,888   synthesis     +13.2     0.0         --        --        --    --        2026-12-26-return-budget
P27   S14, margins 131/96/56    92,888   placement     -83.1     -10.5       --        --        --    --        2026-12-26-return-budget
C23   P27's                     92,888   clock tree    -69.8     -5.42       -30.2     --        --    18,533    2026-12-26-return-budget
G25   C23's                     92,888   global route  -54.1     -1.53       -29.3     0         --    18,618    2026-12-26-return-budget
H13   G25's, 19-round route     92,888   ECO           -14.9     --          +5.0      --        23    --        2026-12-27-return-budget-route
X11   H13's routed, swaps       92,888   swap          -5.7      -0.01       +3.3      --        --    --        2026-12-27-return-budget-route
F15   X11's, extracted          92,888   finish        -5.7      -0.01       +13.6     --        23    18,712    2026-12-27-return-budget-route
V16   F15's, whole sign-off     92,888   sign-off      -5.7      -0.01       +3.27     --        5     18,567    2026-12-27-return-budget-route
W14   F15's views               92,888   views         --        --          --        --        --    --        2026-12-27-return-budget-route
Z1    X11's routed, size stage  92,888   size, stopped -5.7      --          +3.3      --        --    --        2026-12-27-size-stage
S15   chained link reads        102,521  synthesis     -8.7      -0.14       --        --        --    --        2026-12-27-dequeue-rate
===== ========================= ======== ============= ========= =========== ========= ========= ===== ========= ==================

F1 is ``make synth floorplan`` on the frozen RTL, commit 2ba4e44, on
2026-12-22: 88,415 cells in Yosys's count with the 20 register files, 23,276
flops, a scan netlist of 14,172.7 um2 of standard cells, a core of 376.920 x
94.230 um (349 rows) and 52.13% utilization at the floorplan.

P11 is ``make place PLACE_TIMING_DRIVEN=1 THREADS=3`` on the same commit
after F1: WNS -30.43 ps and TNS -383.5 ps at SS, worst from
``u_pipe1.u_dec.driven_r`` to ``u_pipe1.op_open_queue[4]``, 19,860 um2 at
56%, 3.0% SLVT, 8 chains of 2,909 or 2,910 flops, and a trial global route
without overflow.

W1 wrote the hand-off views of F2's database as it stood before the
renaming of V2, and read them back.

H3's and H4's hold, and H4's slack, are the ECO repair's own timing on R6's
extracted wires, before the ECO's route. X1 to X4 are the swap stage's own
timing on H4's extracted wires; X1's and X2's figures are those of nets
whose wires ``repair_timing`` had destroyed, timed on estimates. V9 was
stopped when its parasitics check had failed (1,920 nets without wires);
its figures are those of that run. H7's slack and hold are the ECO's own
timing on G20's global-route estimate, before its route, and X6's the swap
stage's on H7's extracted wires. P24, C18 and G21 repeat P23, C17 and G20
figure for figure: the placer raised the target of 0.56 to its uniform
density, 0.63, as it had raised P23's 0.62. G17 and G18 are the first global route
of ``flow/grt.tcl`` alone, before its repairs. P2's overflow comes from a trial global route of
its placed database. R1's
DRC figure is the detailed router's marker count after its round 8, while it
was still running, and R2's after its last round (6). F2's slack is the
flow's own extracted timing at SS; V1's figures are the sign-off command's
(setup at SS in the func mode, TNS over the failing endpoints, the worst
hold at any corner, and the count of DRC rules that fail). C3's hold figure is
the worse of SS (-44.3 ps) and FF (-55.5 ps) after repair.

S6 and P4 are the clean-checkout run of ``.ci/run`` (``make test``) on commit
b4966d9, on 2026-12-22, which took 24 min 51 s with 4 threads. Its area is the
placed design area that OpenROAD reports, taps and repair buffers included.
Its tool lines::

   synth: 87770 cells (80814 logic, 22800 flops, 1616 clock gates, 6954 buffers), 20 macros
   synth: worst slack -694.0 ps, total negative slack -2006110.2 ps
   die               383.400 x  95.850 um, ratio 4.000
   core              374.760 x  93.690 um, ratio 4.000
   scan chains: 8 chains of 2850, 2850, 2850, 2850, 2850, 2850, 2850, 2850 flops, axi_clk flops open chain 2
   wns max -1621.30
   tns max -5081825.00
   utilization      51.85 % at the floorplan (target 52 %),  55.61 % now
   check_cells: 98299 instances, 1554 SLVT (1.6%, cap 25%)
   PASS  placement    2 of 2 items passed, 13 s
   SIGNOFF PARTIAL pcp (not signed off): 5 passed

C2 ran the whole clock-tree script on P4's placed database. The tree was
built as in C1, with worst hold of -118 ps at SS and -102 ps at FF before
repair, but ``repair_timing`` printed no progress past its first line in 47
minutes and was stopped, so no checkpoint exists.

The placed slack is worse than P2's because CI's placement runs a shorter
setup repair to stay inside its time (record "First placements of the
synthesized block").

2 Records
=========

Each record gives the tool's own lines, the diagnosis, the fix that followed
and the figures before and after. ``size.rst`` holds the cell counts of the
synthesis runs at each prefetch depth.
