Runs
====

Each row is one run of the flow. Timing is at SS (0.63 V, 100 C) with 5%
derates and 21 ps of setup uncertainty, from estimated wires; hold is the
worst over the flow's corners. Figures rest on the typical-only SRAM views and
are estimates. A dash marks a figure that the run did not reach.

===  =================================  ==========  ========  ========  ===========  ========  ===  ===============  =======  ======
Run  Change                             Stage       WNS (ps)  TNS (ps)  Hold (ps)    Overflow  DRC  Cell area (um2)  Cells    Record
===  =================================  ==========  ========  ========  ===========  ========  ===  ===============  =======  ======
1    full RTL, depth 96                 synthesis   -137 est  --        --           --        --   14,335           105,023  01
2    depth 64                           synthesis   -139 est  --        --           --        --   12,366           90,791   01
3    depth 32                           synthesis   -193 est  --        --           --        --   10,556           78,322   01
4    stock floorplan, depth 96          placement   -260      -177,364  +18 ideal    --        --   --               --       02
5    repair after placement             placement   -190      -55,248   +26 ideal    --        --   --               --       02
6    project floorplan with region      placement   failed    --        --           --        --   --               --       03
7    no region, barred cells unset      placement   +1.0      0         +21.6 ideal  --        --   13,465           89,016   03
8    barred cells set in repair         placement   -8.3      -20.5     +18.7 ideal  --        --   13,633           88,697   03
9    macro clocks, first hook           clock tree  -395      -309,711  -44          --        --   --               --       04
10   macro clocks by feeding registers  clock tree  -441      -340,222  -24          --        --   --               --       04
11   macro clocks by nearest leaf       clock tree  -54       -13,087   +15          --        --   15,668           112,806  04
12   hold margin 5 ps                   clock tree  -60       -11,986   +10          --        --   14,534           98,794   04
13   run 12 routed, no region           route       --        --        --           4,091     0    --               --       06
14   region sized from its cells        placement   +7.7      0         +19.1 ideal  --        --   13,745           90,087   03
15   early sign-off of run 14           sign-off    --        --        --           --        --   --               --       05
16   later RTL, committed flow          placement   +14.2     0         +19.5 ideal  --        --   13,744           89,506   03
17   run 16 with the clock tree         clock tree  -31.9     -2,934    +7.4         --        --   14,544           98,333   04
18   62% outline, full flow             route       -58.8     --        --           3,666     0    --               --       07
19   retimed RTL (d2232e6)              route       -8.6      -19.4     --           5,894     0    15,262           104,950  08
20   margins, macro clock behind leaf   route       -91.3     -12,803   --           --        0    --               --       08
21   macro clock fed above its leaf     route       -0.12     -0.16     --           --        0    --               --       08
22   leaf clusters of 12 sinks          route       0.0       0         --           --        0    --               --       09
23   whole sign-off of run 22           sign-off    -5.3      -18.0     +4.7         --        0    16,349           120,836  09
24   timing ECO in the final stage      ECO         +7.84     0         +4.78        --        0    16,349           120,836  10
25   whole sign-off of run 24           sign-off    +7.8      0         +4.7         --        0    16,349           120,836  10
26   ECO stage, own configuration       sign-off    +7.8      0         +4.7         --        0    16,349           120,836  10
27   slot-group phase in the bench      sign-off    +7.8      0         +4.7         --        0    16,349           120,836  10
28   committed flow, current RTL        ECO         -16.1     --        +9.6         --        0    --               118,259  11
29   chains by clock leaf               ECO         -3.4      --        +9.0         --        0    --               114,920  11
30   earlier macro clock taps           sign-off    +29.4     0         +3.8         --        0    --               113,168  11
31   hold margin 5, SRAM pins 28 ps     sign-off    +29.2     0         -5.4         --        0    --               95,337   11
32   port registers 28 ps (to 36)       sign-off    +23.4     0         +6.9         --        0    --               97,731   11
37   18 ps on port registers after CTS  sign-off    +12.0     0         +8.8         --        0    --               98,043   11
38   whole sign-off, grid fix           sign-off    +14.5     0         +9.4         --        0    16,276           --       13
39   ring RTL with the run 37 flow      ECO         +7.35     0         -0.20        --        0    --               --       13
40   hold swaps, scan ports outside     ECO         +5.37     0         +3.93        --        0    --               --       13
41   port-skew swaps                    sign-off    +8.3      0         +7.9         --        0    --               --       13
42   slew swaps, make signoff, clone    sign-off    +8.3      0         +7.9         --        0    14,518           98,335   13
43   release bars, same layout          sign-off    +8.3      0         +7.9         --        0    14,518           98,335   13
44   make signoff, clean clone again    sign-off    +8.3      0         +7.9         --        0    14,518           98,335   13
45   macro gates drive the macros       clock tree  -31.1     -97.8     -77.8        --        --   --               --       15
46   pin buffer behind each gate        clock tree  -6.9      -11.9     +19.1        --        --   14,446           97,362   15
47   epoch, record, register gates      clock tree  +17.9     0         +10.0        --        --   14,207           93,725   15
48   every register gate                clock tree  -21.2     -77.9     +17.1        --        --   12,898           78,644   15
49   run 48 routed, ECO                 ECO         +10.02    0         +0.96        4,767     0    13,280           82,847   15
50   slack, electrical, clocks of 49    sign-off    +9.0      0         +0.8         --        0    --               --       15
51   read return ungated                route       --        --        --           --        87   --               --       15
52   ECO port-skew target 12 ps         ECO         +5.39     0         +0.96        --        0    13,280           82,847   15
53   kit's hold buffers at the tree     clock tree  -2.35     -4.48     +17.2        --        --   12,645           76,089   15
54   run 53 routed, ECO                 ECO         +6.68     0         +3.89        --        0    12,939           79,434   15
55   whole sign-off of run 54           sign-off    +7.3      0         +3.8         --        0    12,939           79,434   15
56   make signoff, reset item pending   sign-off    +7.3      0         +3.8         --        0    12,939           79,434   15
57   kept reset bypass terms, ECO       ECO         -21.45    -316      +2.42        --        0    --               --       15
58   gate test enables in scan_en tree  ECO         +3.44     0         +3.52        --        0    --               --       15
59   slew repair after global route     ECO         +2.35     0         +1.75        --        0    12,857           78,708   15
60   make signoff of run 59             sign-off    +3.9      0         +2.2         --        0    12,857           78,708   15
61   release run of run 59 (--release)  sign-off    +3.9      0         +2.2         --        0    12,857           78,708   15
62   clean clone, make signoff          sign-off    +3.9      0         +2.2         --        0    12,857           78,708   15
63   base with spares (18df055)         sign-off    +1.8      0         +3.1         --        0    12,964           79,421   16
64   metal-only, attempt 2, by hand     sign-off    -640.5    -2,581    +3.3         --        1    12,964           79,421   16
65   make metal-eco at 2c12260          sign-off    -640.5    -2,581    +3.3         --        1    12,964           79,421   16
66   metal-only 3a: decode halves       routing     -33.7     --        +3.4         --        23   12,964           79,421   16
67   3b: strobe, annealing, tie split   routing     -105.1    --        +3.3         --        22   12,964           79,421   16
68   3c: late read data counted         routing     -1.5      --        +3.3         --        19   12,964           79,421   16
69   3d: clock skew counted (3c89e60)   routing     -55.5     --        +3.2         --        28   12,964           79,421   16
70   4a: timed assignment (d36cdb6)     routing     +4.3      --        +3.3         --        53   12,964           79,421   16
71   4a, line ends, partial sign-off    sign-off    +1.0      --        +3.3         --        4    12,964           79,421   16
72   4c held nets, line ends (a0552fd)  routing     +4.3      --        +3.4         --        4    12,964           79,421   16
73   4c whole, working tree (f7850a9)   sign-off    +0.8      0         +3.4         --        2    12,964           79,421   16
74   clean clone, base (03bb57b)        sign-off    +1.8      0         +3.1         --        0    12,964           79,421   16
75   clean clone, metal-only (03bb57b)  sign-off    +1.5      0         +3.4         --        2    12,964           79,421   16
76   clean clone, base (f205e44)        sign-off    +1.8      0         +3.1         --        0    12,964           79,421   16
77   clean clone, metal-only (f205e44)  sign-off    +1.5      0         +3.4         --        0    12,964           79,421   16
78   release run of run 77 (--release)  sign-off    +1.5      0         +3.4         --        0    12,964           79,421   16
79   release 1.2 RTL laid out directly  route       --        --        --           10,893    160  --               --       17
80   north channel blockages            ECO         +14.5     0         -2.3         5,882     0    --               --       17
81   mended RTL                         sign-off    +6.4      0         +3.6         5,261     0    13,285           82,095   17
82   mended RTL, no blockages           route       --        --        --           5,702     282  --               --       17
83   blockages from 60 um               ECO         -1.7      --        --           5,086     0    --               --       17
84   synthesis without rst_core_n       ECO         -9.5      --        --           --        0    --               --       17
85   ECO port-skew guard                ECO         +11.0     0         +2.0         --        0    --               --       17
86   late port flops tapped higher      ECO         +16.6     0         -0.6         --        0    --               --       17
87   north SRAM hold allowance 26 ps    ECO         +11.1     0         +2.3         --        0    13,117           80,754   17
88   low trunk nets routed again        route       --        --        --           --        --   --               --       17
89   leaf buffers without a load go     ECO         +11.4     0         -3.9         --        0    --               --       17
90   north SRAM hold allowance 44 ps    sign-off    +10.1     0         +2.7         --        0    13,200           --       17
91   allowance on header SRAMs          ECO         -7.5      -13.4     +3.2         --        0    --               --       17
92   late leaves moved up               sign-off    +14.3     0         +2.5         --        0    13,228           --       17
93   trunk repair after routing         ECO         +14.3     0         +2.5         --        0    13,228           --       17
94   clean clone, 1.3 (7a42f14)         sign-off    +12.4     0         +1.7         5,261     0    13,228           81,039   17
95   slot-wrap check, function checks   sign-off    --        --        --           --        --   --               --       17
96   release 1.4 RTL, committed flow    ECO         -56.2     -1,374.6  -49.7        --        0    13,182           81,756   18
97   macros tapped for read paths       ECO         -7.5      -71.0     -27.4        --        --   --               --       18
98   tree buffers from x4 only          ECO         -21.4     -39.0     -16.0        --        --   --               --       18
99   address registers' allowance       ECO         -10.7     -293.3    -14.7        --        0    13,152           81,819   18
100  run 99 with buffers from x4        ECO         +10.0     0         +0.4         --        --   --               --       18
101  read taps before port placement    ECO         -42.4     -1,782.7  -36.2        --        --   --               --       18
102  gates of early registers delayed   ECO         -18.1     -18.3     -8.7         --        0    13,243           82,556   18
103  input-port gate enables delayed    ECO         +7.1      0         +2.1         --        0    13,231           82,198   18
104  clean clone, 1.4 (fc71e96)         sign-off    +7.4      0         +2.9         --        0    13,231           82,198   18
===  =================================  ==========  ========  ========  ===========  ========  ===  ===============  =======  ======

Runs 18 to 22 give the flow's own final report (slow corner, extracted
wires), with the router's violation count. Their sign-off figures are in the
records and in the README. Run 24 gives the ECO's own timing on the
sign-off's extraction.

Run 15 failed the ``sdc`` check on ports without a ``[[timing.port]]``
entry, and passed every early check once two entries were added in a copy
of the configuration.

Cells are standard cells without taps (14,608 in every placed run) and
without the 35 macros. Synthesized cell area is the total less the macros'
41,575 um2.

``runs/signoff.csv`` is written by the sign-off's ``--record`` option and is
not edited by hand. Its ``leduc_ulu`` rows come from the release 1.3
layout (run 94), and its ``leduc_ulu_base`` rows from release 1.2's base
layout (runs 63, 74 and 76 wrote the same rows), whose configuration is at
commit d83a621; release 1.2's own ``leduc_ulu`` rows (runs 75 and 77) are in
that commit. Release 1.1's rows (run 60, commit 138887c) and release 1.0's
(run 42, commit 40dddcb) are in those commits' history.

Runs 28 to 37 are the cell-count and hold runs of record 11 (runs 33 to 36
are given there). Runs 39 to 41 give the ECO's own timing on the sign-off's
extraction, run 41 with the sign-off's slack, electrical and clock checks.

Runs 45 to 62 are the clock-gating runs of record 15 (release 1.1). Their
power at the clock-tree stage is an estimate made outside the flow. Run 57's
ECO figures are from the try with the hold buffers held out of the swap and
before the ECO's own setup pass; its first try stopped on the guard. Runs 57
to 59 give the ECO's own timing on the sign-off's extraction.

Runs 63 to 65 are those of record 16 (release 1.2). Runs 64 and 65 judged the
same metal-only DEF; their DRC count is the router's, and the sign-off's
corner-spacing count is in the record. Runs 66 to 69 are the third
metal-only attempt's steps, timed by ``make metal-eco`` itself on the
extraction at SS (hold at FF); their DRC count is what the stage's kept pass
leaves, the router's and its own rule check's, except run 66's, which is the
sign-off's routing check run alone (``--only routing,drc``). Runs 70 to 73
are the fourth attempt's (a timed assignment): 70 and 72 are the stage's own
timing and kept violations, 71 a sign-off of 70's assignment with the line
ends extended and only its routing, drc, slack and electrical checks, and 73
the whole sign-off of 72's layout in the working tree, whose DRC column is
the sign-off routing check's count (an open and a corner spacing on M5);
its equivalence check failed on a stale resynthesized netlist of the first
ENTRIES_PEAK RTL, before its decode was registered in halves, which
``make signoff`` would have rebuilt. Runs 74 and 75 are ``make signoff`` on
a clone of commit 03bb57b with an empty build folder, moved to commit 4427195
(the pending list and documents) before its sign-off runs: the base layout
passed, and the metal-only layout ended open on two corner spacings, run 75's
DRC column being the sign-off routing check's count. Runs 76 and 77 are ``make signoff``
on a clone of commit f205e44 (the fifth metal-only attempt: the line-end
step's corner model and held line ends) with an empty build folder and an
empty HOME: both layouts passed. Run 78 is ``signoff run
signoff/leduc_ulu.toml --release`` on run 77's layout in the same clone,
under its own output folder.

Runs 79 to 94 are those of record 17 (release 1.3). Their timing is the
ECO stage's own on the sign-off's extraction, after the ECO where it passed
and before it where it stopped (runs 80, 83, 84, 86, 89 and 91 stopped on
their ECO's guard), and their overflow is the first global route's. Runs 81,
90 and 92 were judged by a partial sign-off (``--only``): 81 by the logic,
layout, timing and deck checks, with its slew failing; 90 by clocks, slack
and electrical, with its clock slews failing; 92 by clocks alone, which
passed. Run 82 was stopped during detailed routing and run 88 stopped in
its global routing hook on 20 clock nets with no load. Run 94 is ``make
signoff`` on a clone of commit 7a42f14 with an empty build folder and an
empty HOME. Run 95 repeated the design, bench, coverage, mutant and gate
simulation checks on the testbench of commit c4bdb36 and the same layout.

Runs 96 to 104 are those of record 18 (release 1.4), timed as runs 79 to 94:
after the ECO where it passed and before it where it stopped (runs 96 to 99,
101 and 102). Run 99's ECO was run again with the clock-swap steps and then
ended at -2.3 ps setup and -3.2 ps hold. Runs 100 and 103 passed their ECO;
run 100's port registers spread from 341 to 549 ps at SS, so its tree
buffers were given up, and run 103 was judged by a partial sign-off on
clocks, which passed. The folders of runs 97, 98, 100 and 101 were removed
before their cell counts were read, and no overflow was read for these runs.
Run 104 is ``make signoff`` on a clone of commit fc71e96 with an empty build
folder and an empty HOME; it built run 103's ECO DEF byte for byte.
