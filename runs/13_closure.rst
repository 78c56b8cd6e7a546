Closure on the layout that is handed off
========================================

The level is judged under its own name on the timing ECO's layout
(``signoff/leduc_ulu.toml``, ``build/flow/eco``). This record covers the runs
from the first whole sign-off of the current flow to the release run: the
throughput fix (record 12) and the cell-count and hold changes (record 11)
came together here, and each run below found the next cause.

Run 38: whole sign-off of the grid fix
--------------------------------------

The first whole run (``-j 4``, 68 minutes) judged the layout built with the
new supply grid and the ``CONTROL.ENABLE`` fix, before the throughput and
cell-count changes. Every check passed except two:

::

    FAIL  clocks       15 of 16 items passed
            fail port_skew/func/SS/clk_core: 0.038288 ns (at most 0.0357),
            u_buffers.u_sched.beat_data[1][183]$_DFFE_PP_/CLK at 0.4816, mean 0.4433
    FAIL  record       7 of 9 items passed
    OPEN  goals        2 of 3 items passed
            fail bench_write_interval_cycles: 7.1 (at most 7)

The record check failed because the run was made without ``--record``, which
``make signoff`` now passes. Setup was +14.5 ps and hold +9.4 ps.

Runs 39 to 41: the ECO takes the last misses
--------------------------------------------

Run 39 built the new RTL with the cell-count flow. The ECO's timer, now
reading the parasitics as the sign-off does, read hold at SS as -0.20 ps
from the lookup's head line to a tracker entry: the entry's clock arrives
160 ps after the lookup's, behind the tracker's clock gates, and the router's
extraction had read that path about 10 ps kinder. The ECO only swapped for
setup and let a hold miss through that was no worse than before. It now
times SS, TT and FF, gives a slower threshold to one cell of each hold path
under 3 ps per round (the launching flop included, and only where the cell's
output keeps 30 ps of setup slack), and fails on any negative hold. On run
39 four swaps took hold to +7.34 ps.

Run 39's flow report also read -7.4 ps of setup on ``scan_in[7]`` to the
head of chain 7, which the functional mode times with the port budget of
360 ps. The allowance for the registers behind the input ports had reached
the chain heads behind the scan ports and given them hold chains of up to
eight buffers. Run 40 kept the scan ports out of the allowance; the same
path then read -3.6 ps on the router's extraction and +5.4 ps on the
sign-off's, so the flow check now reads setup and hold from the ECO's
report (the flow's last closure stage, on the sign-off's extraction).

Run 38's port-skew miss came back on run 40: two write-port data registers
behind one clock gate at +47.7 and +47.4 ps from the port registers' mean.
The ECO now brings a port register more than 30 ps off the mean back by a
threshold swap on its nearest clock buffer that has one left (run 41: seven
swaps on five leaf buffers, worst offset 25.4 ps).

Run 41's ``--only slack,electrical,clocks`` then failed the slew limit on
four loads of the scan enable tree (0.3273 ns against 0.32). Both modes hold
``scan_en`` constant, so the flow's repair never saw those slews; with the
case analysis lifted the router's timer read the same 326.7 ps. The ECO now
lifts it for the check and gives each tree net's driver a faster threshold
while a load is over 310 ps (three swaps, worst 307.4 ps).

Run 42: release run from a clean clone
--------------------------------------

Run 42 is ``make signoff`` in a clean clone of commit 40dddcb with an empty
build folder and an empty HOME, run once and unattended: the whole flow from
synthesis to the views (about 8 minutes), then ``signoff run
signoff/leduc_ulu.toml -j 6 --record`` (41 minutes), then the project's own
checks. It took 2,997 s in all. The sign-off's report:

::

    PASS  lock         2 of 2 items passed, 0 s
    N/A   frozen       the configuration freezes nothing
    N/A   rebuilt      no [[rebuilt]] view is listed
    N/A   antenna      the kit has no antenna rules
    PASS  size         2 of 2 items passed, 37 s
    PASS  structure    7 of 7 items passed, 56 s
    PASS  placement    4 of 4 items passed, 64 s
    PASS  grid         7 of 7 items passed, 94 s
    PASS  design       14 of 14 items passed, 110 s
    PASS  crossings    6 of 6 items passed, 168 s
    PASS  coverage     3 of 3 items passed, 168 s
    PASS  equiv        6 of 6 items passed, 194 s
    PASS  bench        16 of 16 items passed, 194 s
    PASS  lvs          7 of 7 items passed, 391 s
    PASS  rtl          6 of 6 items passed, 660 s
    PASS  electrical   13 of 13 items passed, 702 s
    PASS  parasitics   3 of 3 items passed, 704 s
    PASS  slack        36 of 36 items passed, 708 s
    PASS  corners      11 of 11 items passed, 708 s
    PASS  macros       19 of 19 items passed, 1160 s
    PASS  power        4 of 4 items passed, 1179 s
    PASS  gatesim      24 of 24 items passed, 1398 s
    PASS  ir           2 of 2 items passed, 1678 s
    PASS  routing      6 of 6 items passed, 1762 s
    PASS  exceptions   3 of 3 items passed, 2408 s
    PASS  constrained  19 of 19 items passed, 2408 s
    PASS  clocks       16 of 16 items passed, 2409 s
    PASS  sdc          21 of 21 items passed, 2410 s
    PASS  mutants      2 of 2 items passed, 2483 s
    PASS  drc          3 of 3 items passed, 2497 s
    N/A   levels       no macro is a hardened block with a gds and no netlist
    PASS  goals        3 of 3 items passed, 0 s
    N/A   faults       no [[fault]] is listed for this run
    N/A   record       15 figures were written to runs/signoff.csv, not compared
    SIGNOFF PASS leduc_ulu: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

The ECO gave eight cells another threshold: five clock buffers of port
registers (in seven steps) and three drivers of the scan enable tree, with
none needed for setup or hold. Its own timer read setup +5.37 ps and hold
+3.93 ps. The
sign-off read setup +8.3 ps at SS (a scan input to a chain head, timed in the
functional mode), hold +7.9 ps at FF, port skew 24.1 ps (limit 35.7 ps),
clock slew 37.3 ps at TT, 241.2 mW and 1.57% of IR drop.

``make signoff`` then stopped with exit 2 in the project's floorplan check:

::

    FAIL layers                 signals M1 to M7, supply straps M1, M2, M8, M9 and pins on M9 {VDD strap on M7} {VSS strap on M7}

The grid leaves out the four M8 straps beside the keep-out (the fix of the
router's markers), and the via stacks of those rows jog on M7 to the next
strap of their net, up to 1.3 um, which the layer item, written for straps
longer than 1 um, took for M7 straps. Run on the same layout, the rule
script's new per-net trunk item also failed on two nets of 21 and 22 um that
run from a leaf buffer to clock gates only. Both were faults of the scripts,
not of the layout: the layer item now takes a strap above 2 um, and the trunk
ends at the clock gates, which sit at the leaves (commits a8fa10f and
bf3049f). With those scripts every own check passed on the same layout,
among them the floorplan check on the placed layout with the placement
stage's chain file, which CI now uses (the chains are stitched again after
the tree). Commits after 40dddcb up to 9799d39 change no flow input, and
``make views`` in the clone reported every stage unchanged.

Run 43: release bars
--------------------

Run 43 is ``signoff run signoff/leduc_ulu.toml --release -j 6`` in the same
clone, at commit 9799d39, on the same layout (every stage reported its inputs
unchanged). The release bars apply, so no item may be open, and the figures
are compared with ``runs/signoff.csv`` as run 42 recorded them. It took
2,332 s and ended:

::

    N/A   rebuilt      no [[rebuilt]] view is listed
    PASS  lock         2 of 2 items passed, 0 s
    N/A   frozen       the configuration freezes nothing
    N/A   antenna      the kit has no antenna rules
    PASS  size         2 of 2 items passed, 44 s
    PASS  structure    7 of 7 items passed, 63 s
    PASS  placement    4 of 4 items passed, 65 s
    PASS  grid         7 of 7 items passed, 103 s
    PASS  design       14 of 14 items passed, 104 s
    PASS  crossings    6 of 6 items passed, 162 s
    PASS  coverage     3 of 3 items passed, 174 s
    PASS  equiv        6 of 6 items passed, 228 s
    PASS  lvs          7 of 7 items passed, 379 s
    PASS  bench        16 of 16 items passed, 448 s
    PASS  rtl          6 of 6 items passed, 536 s
    PASS  electrical   13 of 13 items passed, 708 s
    PASS  parasitics   3 of 3 items passed, 708 s
    PASS  slack        36 of 36 items passed, 712 s
    PASS  corners      11 of 11 items passed, 712 s
    PASS  power        4 of 4 items passed, 786 s
    PASS  routing      6 of 6 items passed, 1358 s
    PASS  macros       19 of 19 items passed, 1390 s
    PASS  ir           2 of 2 items passed, 1442 s
    PASS  gatesim      24 of 24 items passed, 1477 s
    PASS  drc          3 of 3 items passed, 2235 s
    PASS  clocks       16 of 16 items passed, 2248 s
    PASS  exceptions   3 of 3 items passed, 2248 s
    PASS  constrained  19 of 19 items passed, 2248 s
    PASS  sdc          21 of 21 items passed, 2249 s
    PASS  mutants      2 of 2 items passed, 2320 s
    N/A   levels       no macro is a hardened block with a gds and no netlist
    PASS  goals        3 of 3 items passed, 0 s
    N/A   faults       no [[fault]] is listed for this run
    PASS  record       17 of 17 items passed, 0 s
    SIGNOFF PASS leduc_ulu: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

Not run or not judged: the antenna check (the kit has no antenna rules), the
frozen, rebuilt, levels and faults checks (nothing of theirs is configured),
and DRC outside the deck's 185 sampled windows of 925, where the router's own
full-die count is 0.

Run 44: make signoff again from a clean clone
---------------------------------------------

Run 44 is ``make signoff`` once more in a new clone of commit 9892873, with
an empty build folder and HOME, unattended, after the two scripts were
corrected. It took 2,809 s and exited 0: the sign-off ended ``SIGNOFF PASS
leduc_ulu: 28 passed`` and wrote the same figures to ``runs/signoff.csv`` as
run 42, and every own check that ``make signoff`` runs then passed:

::

    check_floorplan: all items pass
    check_rules: all rules met
    check_pins: pass
    check_flow: all items pass
