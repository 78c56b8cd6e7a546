Power and cell recovery by clock gating
=======================================

Release 1.0 read 241.2 mW on the workload run (sign-off run 42). The
sign-off's per-instance table of run 44 (``power/instances.tsv``, TT,
workload activity) puts 148.6 mW of it in the 35 macros, 143.3 mW of that
internal, and 24.6 mW in the 19,480 flops. The rest is the specification's
fixed per-macro figure (47.6 mW), the clock tree (11.9 mW) and logic. The
macro views charge 1.345 pJ on every edge of every clock pin with no
condition, and every macro was clocked on every edge, while the workload
accesses a log or header SRAM in 4.9% of cycles, a write-data SRAM in 3.4 to
16.2%, a region-table SRAM in 3.7 to 13.3% and the flush-order queues almost
never. 15,152 flops were enable flops, each a flop and an AO32 feedback mux.

Fix
---

Each macro clock pin now has its own gate in its wrapper, enabled by its
port's access. Wide registers that load under one enable (entries, fields,
port registers; about 400 gates) are clocked through gates and lose their
feedback muxes. The specification gives the rules, and the design review
lists the clock-gating review's findings.

Clock tree
----------

Run 45 let each macro gate drive its macro directly. The gate's single
drive took the pin's 25 fF about 60 ps later than the pin buffer it replaced,
so the SRAM inputs read -50 to -150 ps of hold before the taps moved (against
-10 to -30 ps in release 1.0), the taps went three to five levels up, and the
stage ended at -31.1 ps setup and -77.8 ps hold. Run 46 puts the pin buffer
back behind the gate and moves the gate's clock pin up the tree in its place,
with the gate's enable slack in the tap's setup test.

Judging at the clock tree
-------------------------

The flow has no power report of its own. The power figures at the clock-tree
stage below were estimated outside the flow: the sign-off's activity
simulation of the workload run was run on the stage's DEF (its power step
then stops, since the DEF has no routes), and OpenROAD's ``report_power``
read that activity with placement parasitics at TT. They are estimates
without routed wire and are not sign-off figures.

===  ==========================================  ==========  ========  =========  ===============  =======  ===========
Run  Change                                      Stage       WNS (ps)  Hold (ps)  Cell area (um2)  Cells    Power (mW)
===  ==========================================  ==========  ========  =========  ===============  =======  ===========
44   release 1.0                                 sign-off    +8.3      +7.9       14,518           98,335   241.2
46   macro gates, pin buffer behind the gate     clock tree  -6.9      +19.1      14,446           97,362   105.8 est
47   and the epoch, record and register gates    clock tree  +17.9     +10.0      14,207           93,725   --
48   every register gate                         clock tree  -21.2     +17.1      12,898           78,644   85.1 est
===  ==========================================  ==========  ========  =========  ===============  =======  ===========

Run 46's estimate split as macros 13.4 mW (from 148.6), flops 24.6 mW; run
48's as macros 13.4, flops 10.3, clock tree 7.2 and logic 2.9 mW, with the
fixed 47.6 mW added. Run 48's setup miss is the write port's gate enables
behind ``mc_wr_ready``, which release 1.0 had at the same stage (-7.7 ps)
and which routing and the ECO closed.

Routed
------

Run 49 routed run 48 with no router violations and the ECO made ten swaps
(its own timer: setup +10.0 ps, hold +1.0 ps). Synthesis gives 58,590 cells
against 78,238, and the feedback muxes fall from 15,947 to 6,072. The
sign-off's slack, electrical and clock checks (run 50) passed setup (+9.0 ps)
and hold (+0.8 ps) and failed one item:

::

    FAIL  clocks       15 of 16 items passed
            fail port_skew/func/SS/clk_core: 0.036577 ns (at most 0.0357),
            u_buffers.u_sched.g_data[3].word[9]$_DFF_P_/CLK at 0.4362, mean 0.4728

The port registers behind the new gates (the read return, the completion
data, the read request) arrive later than the rest and pull the mean late,
while the write port's early data registers already have the slowest
buffers on their clock path. The ECO's target went to 12 ps, so that it
brings the late registers in (run 52: 30 swaps, its worst offset from 32.4
to 30.5 ps, setup +5.4 ps on its timer).

Placed cells and area
---------------------

Run 49 placed 82,847 standard cells (``make cells-by-origin``, bound 88,000)
in 13,280 um2 against the goal of 13,100 um2. The logic fell by 1,730 um2,
but the hold buffers grew from 6,942 to 11,858 cells on registers behind
gates that take data from ungated ones or from ports: 1,672 ended on the
read-return data registers, whose gated clock comes about 40 ps after the
mean of the port registers, about 780 on the record unit's header registers,
and 1,200 more on scan inputs between gated and ungated leaves.

Run 51 gave the read return its load enable back, which removes those 1,672
buffers for 264 muxes, but its route ended with 87 violations (51 shorts on
M6 near the north edge) and stopped at the final report's extraction, so it
was not taken. Nor would it have met the goal alone.

The hold chains were chains of BUFx2, the smallest buffer the flow allowed,
since the kit's cells under unit drive are left out. The kit's hold buffers
(``HB1xp67`` to ``HB4xp67``) give more delay for their area. Run 53 lets the
repair after the clock tree, which inserts most of the hold buffers, use
them, and no other step. A first try that took them out of the flow's whole
list of barred cells let the placement's repair turn a port buffer into one,
which the scan reorder refused (``scan_out[15] is not driven through a port
buffer``).

===================  ===========  ===========  ===========  ==============  ==============  ==============
Class                Cells 1.0    Cells 49     Cells 54     Area 1.0 (um2)  Area 49 (um2)   Area 54 (um2)
===================  ===========  ===========  ===========  ==============  ==============  ==============
flops                19,480       19,480       19,480       7,101           7,101           7,101
logic                58,321       38,526       38,574       5,717           3,987           3,993
rebuffering          9,444        7,175        7,251        719             565             564
hold buffers         6,942        11,858       8,317        567             983             636
clock tree           2,443        3,118        3,118        264             334             334
clock gates          50           420          420          13              110             110
port and scan        1,655        2,270        2,274        136             199             201
total                98,335       82,847       79,434       14,518          13,280          12,939
===================  ===========  ===========  ===========  ==============  ==============  ==============

The classes here go by instance name and master, so they differ a little
from ``make cells-by-origin``, whose total they match.

The whole sign-off of run 52 was stopped after 23 minutes, once run 54 had
met the area goal, since run 54 replaces its layout.

Sign-off
--------

Run 55 (``make signoff`` at commit 4fc3b9a, 41 minutes at ``-j 6``) judged
run 54's layout. Every check passed but one:

::

    FAIL  crossings    5 of 6 items passed
            fail synchroniser/rst_core_n: rst_core_n reaches
            u_regs.u_core.u_data_base_gate.u_icg.ENA, which is no flip-flop, ...
            and 345 more
    PASS  goals        6 of 6 items passed
    SIGNOFF FAIL leduc_ulu (not signed off): 27 passed; failed: crossings

Synthesis built the core reset synchronizer's bypass
(``test_mode ? rst_core_n : stage2``) as one OA222,
(!``test_mode`` | ``rst_core_n``) & (``test_mode`` | stage 2) &
(``rst_core_n`` | stage 2). With ``test_mode`` at 0 it gives stage 2 alone,
but the consensus term is not blocked by case analysis, so the raw reset
reaches the units' reset copies and the gate enables that hold a reset term.
Release 1.0's synthesis had built the mux without that term. The item is
pending, and run 56 (``make signoff`` at commit 9c0d730, with the pending
row) gave the same figures.

==============================  ==============  ==============
Figure                          Release 1.0     Run 55
==============================  ==============  ==============
power (mW)                      241.2           85.6
macro power (mW)                196.2           61.8
clock tree power (mW)           12.8            7.1
flop power (mW)                 24.6            10.2
placed cells                    98,335          79,434
cell area (um2)                 14,518          12,939
synthesized cells               78,024          58,555
setup at SS (ps)                +8.3            +7.3
hold, worst corner (ps)         +7.9            +3.8 (FF)
port-register skew (ps)         24.1            34.7
IR drop                         1.57%           2.07%
mutants, all and control        29/30, 19/20    28/30, 18/20
lines and branches covered      99.7%, 98.2%    99.7%, 98.0%
write interval (cycles)         6.84            6.84
==============================  ==============  ==============

The worst setup path is ``fab_req_data[15]`` into its link register
(+7.3 ps). The worst register-to-register path runs from the tracker's wake
stage into ``wake_b_line`` (+11.9 ps), and the one-cycle match from
``head_line`` into the hold register has +16.7 ps.

Reset bypass and the release layout
-----------------------------------

Each reset bypass (both synchronizers and the five unit reset copies) is
now an ``ulu_test_bypass``: two kept AND terms and their OR (commit
931ca6a). Synthesis can no longer build the consensus term, and
``rst_core_n`` reaches only the synchronizer's first flop and the test-side
AND gate. The netlist changed, so the layout came out new, and three faults
of the flow showed on it that run 54's layout had passed by chance.

Run 57 built it with the flow as it was. The ECO stopped on its own guard:
its footprint swap took ``BUFx3``/``BUFx4`` as faster flavours of the hold
buffers ``HB3xp67``/``HB4xp67``, 21 changes that are no threshold swap.
With the hold buffers untouchable in that swap, the ECO ended at -21.45 ps.
The port-skew swaps had pulled the gated ``pc_tag`` registers' clock in by
about 25 ps, and their input path from ``mc_pc_tag`` holds 280 ps of hold
buffers that the swap could not touch. The ECO now swaps hold buffers within
their own family in a setup pass of its own (commit 138887c), one cell a
path, the one with the most hold slack, and it takes back a swap that leaves
hold under its margin. That took the ECO to +10.08 ps, but it stopped again
on the scan enable tree: one ``INVx1`` from the placer's buffering drove 16
clock-gate test enables at 457 ps. The 420 gates' SE pins had stayed on the
``scan_en`` net, where a repair does not see their slew, since the net is
constant in both modes.

Run 58 puts the gates' SE pins into the stitched ``scan_en`` tree and removes
the 39 buffers that then drove nothing (commit 4102e3f). The ECO passed
(+3.44 ps setup, +3.52 ps hold, worst tree slew 284.6 ps). The sign-off's
crossing, slack and electrical checks on it passed the reset item (it asked
for the pending row's removal) and slack, and failed slew on four pins, worst
``hold28976/A`` at 405 ps against 320: a hold buffer at the far end of a long
net. The global route's timing repair adds its hold buffers after its slew
repair, and at that stage 58 pins were over the limit, up to 810 ps.

Run 59 repairs slew and capacitance once more after the global route's
repairs, on its parasitics (commit 94d5792): 58 violators fell to 1 at global
route and 0 in the final report. The ECO made 48 swaps (setup 0.69 to
2.35 ps, hold -2.47 to 1.75 ps on its timer). The sign-off's crossings,
slack and electrical checks: crossings failed only on the pending row, which
the check asked to remove, slack passed (+3.9 ps setup, +2.2 ps hold) and
electrical passed.

Run 60 is ``make signoff`` at commit 138887c (36 minutes, ``-j 6``), with
no pending list:

::

    PASS  crossings    6 of 6 items passed
    PASS  electrical   13 of 13 items passed
    PASS  slack        36 of 36 items passed
    PASS  clocks       16 of 16 items passed
    PASS  goals        6 of 6 items passed
    SIGNOFF PASS leduc_ulu: 28 passed; not applicable: frozen, antenna,
    rebuilt, levels, faults, record

Every own check that it runs passed (floorplan, rules, pins, flow, Vt mix,
clock tree, four-state and scan shift). Run 61 is ``signoff run
signoff/leduc_ulu.toml --release`` on the same layout (33 minutes): SIGNOFF
PASS with 29 checks passed (the record check among them) and the same
figures. Run 62 is the release check: ``make signoff`` from a clean clone of
commit 040f327 (which changes only the flow check's reading of the pending
list) with an empty build folder and an empty HOME, 42 minutes from RTL to
the last own check. It ended SIGNOFF PASS with 28 checks passed, wrote
exactly run 60's rows into ``runs/signoff.csv``, rebuilt the ECO with the
same 48 swaps, and every own check passed. ``make equiv`` proved the ECO netlist
of run 58 equal to the RTL; the sign-off's ``equiv`` and ``rtl`` checks
proved run 60's. ``make view-arcs`` on run 60's folder agreed within 1.94 ps
(record Hand-off views).

==============================  ==============  ==============  ==============
Figure                          Release 1.0     Run 55          Run 60
==============================  ==============  ==============  ==============
power (mW)                      241.2           85.6            85.9
macro power (mW)                196.2           61.8            61.8
clock tree power (mW)           12.8            7.1             7.6
flop power (mW)                 24.6            10.2            10.2
placed cells                    98,335          79,434          78,708
cell area (um2)                 14,518          12,939          12,857
synthesized cells               78,024          58,555          58,528
setup at SS (ps)                +8.3            +7.3            +3.9
hold, worst corner (ps)         +7.9            +3.8 (FF)       +2.2 (FF)
port-register skew (ps)         24.1            34.7            35.2
IR drop                         1.57%           2.07%           1.26%
mutants, all and control        29/30, 19/20    28/30, 18/20    28/30, 18/20
lines and branches covered      99.7%, 98.2%    99.7%, 98.0%    99.7%, 99.1%
write interval (cycles)         6.84            6.84            6.84
==============================  ==============  ==============  ==============

Run 60's worst setup path is ``mc_wr_ready`` into the enable of write-data
gate 5 (+3.9 ps): an input budget of 285 ps, three cells and the gate's
52.8 ps of enable setup, checked at the gate's clock pin, which lies above
the leaves of the flops that it feeds. The worst register-to-register path runs from the
ring's window difference into its log-full flag (+15.2 ps), and the
one-cycle match from ``head_line`` into the hold register has +20.0 ps. The
port-register skew (35.2 ps against 35.7) and hold (+2.2 ps at FF, into an
SRAM's write data) have the least room left.
