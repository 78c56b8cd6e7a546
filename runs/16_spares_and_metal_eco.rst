Spare cells and the metal-only ENTRIES_PEAK change
==================================================

Release 1.2 adds spare cells to the base layers of release 1.1's RTL and then
adds the ENTRIES_PEAK register in metal alone on that layout.

Base layout with spares
-----------------------

The spare stage (``flow/spares``) puts 31 islands, 888 spare cells and 31
tie cells in after global placement. The first base layout (run 63a, 35
islands of the normal size) passed every sign-off check but the port-register
skew, 41.9 ps against 35.7 (``u_tracker_media.pc_valid`` at 424.1 ps, mean
466.0 ps). The spare flops had changed the tree's leaf clusters, and the
early register sat behind RVT buffers, which the timing ECO cannot slow. The
tree stage now gives a port register more than 16 ps ahead of the mean a
buffer of its own (run 63b: 38.6 ps). The earliest register was then the
end flop of scan chain 13, which the sign-off counts as a port register
because it drives ``scan_out[13]`` in the functional mode, and the flow did
not. With the chain ends counted at the tree stage and in the ECO, 19
registers got a buffer and the skew came to 29.9 ps. A limit of 6 and of 12
ps delayed 467 and 195 registers; at 12 ps the ECO then ended 3.2 ps short of
setup on ``u_epoch.evt_fence``, whose clock the tree had put 100 ps late, so
16 ps was kept. The register port's islands were made two large ones at the
read data after the first metal-only attempt (below).

Run 63 is the whole sign-off of the base layout built at commit 18df055,
``signoff run signoff/leduc_ulu_base.toml --record``: SIGNOFF PASS, 28
checks.

================================  =================  =================
Figure (sign-off)                 Release 1.1 (60)   Base (63)
================================  =================  =================
Placed cells                      78,708             79,421
Cell area (um2)                   12,857             12,964
Power (mW, TT, workload)          85.9               85.6
Setup at SS (ps)                  +3.9               +1.8
Hold, worst (ps)                  +2.2 (FF)          +3.1 (FF)
Port-register skew at SS (ps)     35.2               29.9
Static IR drop                    1.26%              1.51%
Mutants caught                    28/30, 18/20       29/30, 18/20
================================  =================  =================

The spares themselves are 919 cells and 115.2 um2. Power fell by 0.3 mW
although 111 spare flops are clocked on every edge, because the tree and the
repair buffers came out differently. Setup lost 2.1 ps and hold gained 0.9
ps; both stay thin. The worst setup path after the ECO is
``mc_wr_ready`` into a write-data gate enable, as in release 1.1.

Metal-only change
-----------------

``make metal-eco`` maps ``flow/metal_eco/patch.sv`` onto the spares, routes
the changed nets with every other net held, and splices them into the base
DEF. The equivalence of the result with the resynthesized RTL passed on the
first layout (sign-off ``equiv``, 133 s), which shows that the patch, the
points and the rewiring are right.

Routing. The flow's router could not route the changed nets among the held
wires: 0 rounds and 2,059 to 2,417 violations with every other net held,
5,686 with the nearby nets freed, 7,497 and then 31,335 in the whole
database (tool notes). OpenROAD's detailed router routes them. Kept to M5 it
left about 80 violations after 24 iterations, and with M6 and M7 open it left
3, 7, 1 and 1 after the four passes of the stage, each pass freeing the held
nets that the violations of the one before named. The layout below keeps
pass 4, with one M2 spacing violation between ``net16483`` and
``_023871_``.

Timing. The patch was timed at SS on the OpenRCX extraction of each routed
result (``flow/metal_eco/timing.tcl``):

======================================================  ============  ==============
Attempt                                                 Setup (ps)    Slew violators
======================================================  ============  ==============
1. area mapping, nearest spare of each kind, 9 islands  -1,158.6      118
2. count registered beside the register port (RTL),     -640.5        51
   mapping for delay, fewest islands nearest the
   patch, two large register-port islands (4 islands)
======================================================  ============  ==============

In attempt 2 the worst path runs from ``u_regs.u_core.access_addr[4]``
through eight x1 spares in three islands into the ``select_peak`` flop:
each hop between islands (40 to 60 um) costs 135 to 195 ps at SS, because an
x1 gate drives 13 to 18 fF there at up to 290 ps of slew. The path from the
registered count through the compare is of the same kind. Three islands'
worth of cells, 105 in all, are needed, and the islands of one unit lie about
45 um apart, so the patch cannot be kept within one island. What limits it is
the spares' drive and spacing: a cluster of spares within a few um of each
other would take an x1 gate's stage to 40 to 60 ps. The setup target of the
metal-only layout was pending after these two attempts, with -640.5 ps.

Attempt 3 kept the base and changed what the patch asks of it and how the
spares are chosen. Its steps, each timed on the extraction of a whole
``make metal-eco`` run:

======================================================  ============  ==============  ==========
Step                                                    Setup (ps)    Slew violators  Violations
======================================================  ============  ==============  ==========
3a. address decode in two registered halves (RTL),      -33.7         77              23 (sign-off
    spares over all islands by weighted wire length                                   routing)
3b. write strobe registered from DECODE (RTL), mapping  -105.1        81              22
    at 400 ps, annealing, tie nets split, rule check
    of each spliced pass
3c. the read data's old D nets counted late             -1.5          70              19
3d. clock skew between spare flops counted, at most     -55.5         26              28        
    30 inputs on a spare buffer's tie net
======================================================  ============  ==============  ==========

The violations are those that the stage's kept pass leaves, the router's own
and those between a new and a held wire that the rule check of the spliced
layout finds (3a: the sign-off's routing check on that layout, run with
``--only routing,drc`` under a scratch copy of the configuration, which also
found 17 corner spacings in the deck's sample).

- 3a. The ten address bits of the old decode lie 120 um apart in the base
  layout (six of them at y = 65 um, four at 194 um), which made the
  seven-gate path of attempt 2. Each half now compares the bits beside it.
  With the spares chosen over all islands, the worst path became the write
  strobe (``access_write`` through three base buffers and a nine-load spare
  NAND) and the slew misses moved to island 29's tie net: its 167 inputs,
  routed again as a chain, saw 381 ps, against 115 ps on the base's tree.
- 3b. The strobe is registered beside the state flops, the mapping is
  timed at 400 ps (its compare had come out 15 gates deep at 714 ps), and
  tie nets keep at most 60 inputs with spare buffers driving the rest. The
  annealing then placed bit 4's read OR 45 um from its register, and the
  base read path into ``cross_rdata[4]`` missed by 105.1 ps: the patch
  counted the read data's old value as arriving at the start of the cycle.
- 3c. With that net counted eight cells late, the worst path was a compare
  into ``entries_peak`` from island 28 into island 25, whose flops the tree
  clocks 109 ps earlier (553 against 444 ps), and the slew misses were on one
  spare buffer's 54 inputs (346 ps).
- 3d. The spare flops' clock arrivals are read from the base extraction and
  a path that launches late into an early flop is penalised; a buffer drives
  at most 30 tie inputs. The tie nets then passed, but the assignment moved
  the read select (``select_peak`` and not a write, eight loads on the read
  ORs beside ``cross_rdata``) to island 25, 45 um away: 27.6 fF on an x1
  NAND, 448 ps of slew on its loads and -55.5 ps on the read paths from
  ``access_write``. That net is one cell from a port at each end, so its
  weight was the lowest, though it drives eight read paths.

Steps 3a to 3c ran in the working tree between commits fd3740c and 3c89e60;
3d is what commit 3c89e60 builds (``make metal-eco``), and is the layout in
``build/flow/metal_eco`` now. None of them was signed off as a whole: their
figures are the stage's own timing on the OpenRCX extraction at SS and FF.
The best setup, -1.5 ps (3c), came with 70 slew violators; the best slew
(3d) with -55.5 ps. What limits the change is the same in every step: 112
x1 spares spread over islands about 45 um apart, so one net placed on the
wrong island costs 50 to 150 ps or a slew miss, and the router leaves
corner-spacing violations against held nets that the stage may not free.
The next step would weight each net by the slack of the base path it joins,
not by patch depth alone, or give the register port's islands larger
buffers and more tie cells in a new base.

Routing of attempt 3. Held nets are special shapes to the router, and it
checks its new wires against them for spacing but not for corner spacing,
so the stage splices each pass and runs the detailed router's rule check in
a box around the change. Freeing every held net that such a violation names
stopped the second pass: two freed nets that run from SRAM read data lost a
pin in the router (DRT-0206). Blocking the violations' places instead made
the next passes worse (40, 48 and 50 violations). Freeing only signal nets of
up to eight pins on standard cells took step 3b from 40 to 22 violations in six
passes; what is left is between new wires and nets that are not freed: SRAM
read-data nets, clock leaves and large nets.

Attempt 4: a timed assignment
-----------------------------

The fourth attempt keeps the base and the patch and changes how the spares
are chosen. The cost is now a model of the patch's timing at SS instead of
wire weighted by path depth: each spare arc is a plane fitted to its Liberty
tables (``flow/metal_eco/delay_model.py``, largest error 34.8 ps at the
tables' corners), each wire its pins' half perimeter with the kit's RC and
an Elmore delay, and the base extraction gives the arrival and slew of every
net that can feed an input, the read data's arrival and required time, and
each spare flop's clock arrival (``flow/metal_eco/latency.tcl``). An input
is taken from the copy of its value that arrives first, not the nearest: in
3d the write flag came from a buffer four cells down its tree, which then
drove 23.9 fF at 381 ps of slew.

The model was first checked against the routed layout of 3d by replaying
its assignment: over the 112 patch cells its arrivals were 4 ps early at
the median, with eight in ten within 58 ps; a fit to the mean of rise and
fall ran 28 ps early, and one to the worst arc of each cell 150 ps late on
the eleven-cell compare. Annealed from the start on timing alone, the
assignment settled at -126 ps (modelled) even with the worst endpoint
counted ten times, while the replayed 3d assignment, annealed on, reached
+29 ps. The wire alone is therefore annealed first (300 um to 0.1 um), and
then the timing cost from 100 ps down (+36.8 ps modelled; from 20 ps it
stopped at -17.5 ps, and without the wire phase at +14.0 ps).

The kept route of the first such layout still had four shorts and three
spacing violations of the router's own: the second pass had stopped
because the router lost a pin of a freed net (``_039089_``, DRT-0206). Such
a net is now held again and the passes go on (pass 3: 24 violations, pass
6: 23). The corner markers that remain between a new and a held wire are
then closed by extending the new wire's end into a parallel run
(``flow/metal_eco/corners.tcl``, ``extend.py``): 19 ends, which left one
corner marker on M5 (``_004402_`` against ``_021972_``) and the router's
three M2 spacing markers at the write flag's island, none of which the
sign-off's routing check counts.

===============================================  ===========  ==============  =================
Layout (``make metal-eco``)                      Setup (ps)   Slew violators  Violations kept
===============================================  ===========  ==============  =================
3d, commit 3c89e60 (run 69)                      -55.5        26              28
4a, timed assignment, commit d36cdb6 (run 70)    +4.3         0               53 (pass 1)
4c, line ends and held nets, a0552fd (run 72)    +4.3         0               4 (pass 6, then 1)
===============================================  ===========  ==============  =================

Setup and slew are the stage's own timing on the extraction at SS; hold at
FF was +3.3 and +3.4 ps. A partial sign-off of 4a's assignment with the line
ends extended (run 71: routing, drc, slack and electrical, under its own
output folder) passed slack at +1.0 ps, electrical and the deck's sample,
and failed routing on the four shorts alone. The whole sign-off of 4c's
layout in the working tree (run 73) passed 25 checks, slack at +0.8 ps
(SS) and +3.4 ps of hold (FF), electrical, DRC, frozen, rtl, power (85.7 mW)
and the goals. It failed routing, LVS and parasitics on one open, the scan
net ``_000082_`` that pass 6 had routed 1.2 um short of a flop's scan input
although the router's own check passed it, and routing also on the M5
corner marker; its equiv check compared against a stale resynthesized
netlist of the first ENTRIES_PEAK RTL. The pin check of each pass
(``flow/metal_eco/reach.py``) and the weighting of the router's own
violations in the choice of the kept pass followed. The patch takes 112 spares in
seven islands (19 flops, 30 INV, 23 NAND2, 17 NOR2, 21 OAI21, one AOI21 and
one AOI22) and four spare buffers for the split tie nets; 154 nets change
and 34 more are freed and routed again.

Sign-off of the metal-only layout
---------------------------------

Run 64 judged the route of attempt 2 spliced by hand from the stage's fourth
pass, under a scratch copy of ``signoff/leduc_ulu.toml`` that named those
files, and run 65 (``make metal-eco`` at commit 2c12260, the same DEF) had
the same figures: frozen, equiv, rtl, LVS and the functional checks passed,
and setup (-640.5 ps), slew (51 pins) and corner spacing (59 in routing, 34 in
the deck's sample) failed.

Runs 74 and 75 are ``make signoff`` on a clone of commit 03bb57b with an
empty build folder. Before its sign-off runs began, the clone was moved to
commit 4427195, which adds the pending row for routing and documents and
changes no stage input. The base layout ended SIGNOFF PASS with the figures
of run 63. The metal-only layout ended SIGNOFF OPEN: 28 checks passed, and
routing is open on two corner spacings, which the pending row lists. The
floorplan, rule, pin and flow checks and ``make checks`` passed after them.

::

  OPEN  routing      5 of 7 items passed, 1598 s
        fail rules/Corner_Spacing/M3: 1 ... metal_eco041 and net1476 at 175.239 151.106 um
        fail rules/Corner_Spacing/M5: 1 ... _004402_ and _021972_ at 176.580 166.702 um
  PASS  drc          3 of 3 items passed, 1913 s
  SIGNOFF OPEN leduc_ulu (not signed off): 28 passed; open: routing

The M5 marker lies between a freed net and an SRAM read-data net, which the
stage may not free; a 44 nm run would end 20 nm from another net's line end.
The M3 marker is a new corner made by the extension of ``metal_eco041``'s
end; the step kept the extended route because it left 2 markers of 23.

=====================================  ======================  ===============================
Figure                                 Base (74, as 63)        Metal-only (75)
=====================================  ======================  ===============================
Setup at SS (ps)                       +1.8                    +1.5 (``mc_wr_ready``, base)
Hold, worst (ps)                       +3.1 (FF)               +3.4 (FF)
Port-register skew at SS (ps)          29.9                    30.1, the same clock tree
Worst slew at SS (ps)                  288.2                   311.2 (an unused spare's input)
Power (mW)                             85.6                    85.7
Spares used                            --                      19 flops, 30 INV, 23 NAND2,
                                                               17 NOR2, 21 OAI21, 1 AOI21,
                                                               1 AOI22 in seven islands, and
                                                               4 BUFx2 for the tie nets
Nets changed and routed                --                      154 changed, 32 more freed;
                                                               169 rerouted by the frozen check
Masks changed                          --                      M1 to M7, V1 to V6
=====================================  ======================  ===============================

Setup moved from +1.8 to +1.5 ps on the base path, whose net the patch did
not touch, hold from +3.1 to +3.4 ps at FF and the port skew from 29.9 to
30.1 ps. The hand-off views were rebuilt from the metal-only layout by the
same ``make signoff``; their pin check passed. ``make view-arcs`` in the same
clone against run 75's sign-off folder compared 18 port arcs: the views are
within 5.16 ps of flat timing, every difference on the safe side (the view's
setup and hold requirements larger, its clock-to-output later):

::

  SS  fab_req_sop    setup / hold                   -239.92 / 362.37  -236.63 / 358.52  -3.29 / +3.85
  SS  mc_wr_ready    setup / hold                   -113.09 / 345.06  -109.51 / 340.80  -3.58 / +4.26
  SS  mc_wr_data[5]  clock to output, late / early  714.05 / 620.56   708.89 / 616.88   +5.16 / +3.68
  largest difference 5.16 ps over 18 ports and corners

Attempt 5: the corner model and held line ends
----------------------------------------------

Both markers of run 75 came from the line-end step. The step took two
corners as clear when their diagonal distance met the rule, but the rule
check flags a pair that is closer than the rule both across and along the
track. On M3, the extension of ``metal_eco041``'s end to overlap ``net2730``
by 18 nm put its new corner 18 nm across and 18 nm along from a via pad of
``net1476``, against 20 nm. On M5, the routed stub of ``_004402_`` could not be
extended into the deck's 44 nm run without ending 20 nm from ``_022142_``'s
line end, and the other end of the pair belongs to the SRAM read-data net
``_021972_``, which the passes may not free.

The fifth attempt (commit f205e44) changes the line-end step alone; the
assignment, the patch and the six routing passes are those of attempt 4,
and the stage reproduced their counts exactly. Corner spacing is now
modelled as the rule check counts it. Where every extension of the routed
net's end is blocked, the held net's end is tried, if it is a signal or
clock net: that lengthens a held wire and changes none of its connections.
The line-end rounds work on the kept pass's spliced layout, up to three, each
on the markers that the round before left, and a round is kept only if the
rule check then finds fewer violations in its box. The step was first
replayed on the kept pass of the clean build of runs 74 and 75; the stage's
own run in the clean build below wrote the same layout DEF byte for byte:

::

  metal ECO corners: 367 violations, 23 corner markers between a routed and a held net, 23 extended (1 of them at the held net's end), 0 left; ...
  metal-eco: line-end round 1: 23 line ends extended; 367 violations in the checked box before and 344 after
  metal ECO corners: 344 violations, 0 corner markers between a routed and a held net, 0 extended (0 of them at the held net's end), 0 left; ...

``metal_eco041`` now overlaps ``net2730`` by 14 nm, which keeps its corner 22 nm
along from ``net1476``'s pad, and ``_021972_``'s end on M5 is lengthened by
55 nm into a 44 nm run beside ``_004402_``. The 344 violations that remain in
the box are the base layout's own: 301 of other kinds and 43 corner markers
between held nets, which the sign-off's routing check does not count on the
base layout either (specification Metal-only changes). The stage's own timing
was unchanged: +3.9 ps of setup at SS through the patch, +3.4 ps of hold at
FF, and no slew or capacitance violators.

Runs 76 and 77 are ``make signoff`` on a clone of commit f205e44 with an
empty build folder and an empty HOME, in one command. The base layout ended
SIGNOFF PASS with the figures of runs 63 and 74. The metal-only layout ended
SIGNOFF PASS with 29 checks passed (run 77), and its figures equal run 75's:

::

  PASS  frozen       8 of 8 items passed, 268 s
  PASS  lvs          7 of 7 items passed, 390 s
  PASS  equiv        6 of 6 items passed, 429 s
  PASS  slack        36 of 36 items passed, 518 s
  PASS  routing      6 of 6 items passed, 1268 s
  PASS  drc          3 of 3 items passed, 1891 s
  SIGNOFF PASS leduc_ulu: 29 passed; not applicable: antenna, rebuilt, levels, faults, record

Setup is +1.5 ps at SS on the base path from ``mc_wr_ready`` into a write-data
clock gate's enable, hold +3.4 ps at FF, the port skew 30.1 ps against 35.7,
the worst slew 311.2 ps against 320 (an unused spare's input on a rerouted
tie net), power 85.66 mW, and the frozen check counts 170 nets rerouted
(run 75: 169; the lengthened ``_021972_`` is the one more). ``runs/signoff.csv``
came out byte for byte as committed. The floorplan, rule, pin and flow
checks and ``make checks`` passed after the sign-off runs.

Run 78 is ``signoff run signoff/leduc_ulu.toml --release -j 6`` on the same
layout in the same clone, under its own output folder
(``build/signoff/leduc_ulu_release``), with the release bars:

::

  PASS  routing      6 of 6 items passed, 1319 s
  PASS  drc          3 of 3 items passed, 1907 s
  PASS  record       17 of 17 items passed, 0 s
  SIGNOFF PASS leduc_ulu: 30 passed; not applicable: antenna, rebuilt, levels, faults

``make view-arcs`` in the same clone against run 77's sign-off folder gave
the figures of run 75 to the hundredth of a picosecond: 18 port arcs within
5.16 ps of flat timing, each on the safe side. ``make picture`` drew the
committed picture again byte for byte.
