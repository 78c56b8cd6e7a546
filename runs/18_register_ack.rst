Release 1.4: the register acknowledge from a register again
============================================================

Release 1.4 mends the register port of release 1.3, whose ``reg_ack`` was
masked by the ``rst_core_n`` port while the front end decided to issue an
access again from its own synchronizer's sample of that port. A fall inside
the host's path delay before the edge at which the host takes ``reg_ack``
let the host take the acknowledge of an access that the front end then
issued again, and the second acknowledge was taken for the host's next
access, which the front end had dropped. ``reg_ack`` is now a ``clk_reg``
register, completion is decided once when it is raised, and the request
after it is always taken. The change is in the base layers, so the release
is laid out anew by the flow and closed by its timing ECO.

Closure of the new RTL
----------------------

The first layout of the new RTL (run 96) stopped in the ECO at -56.2 ps.
Every failing path ran from the header SRAMs ``g_hdr[0]`` and ``g_hdr[1]``
to the beat registers of the write port::

  622.1 ^ u_buffers.u_sched.g_hdr[0].u_sram.u_macro/clk (fakeram_256x128)
  861.9 ^ u_buffers.u_sched.g_hdr[0].u_sram.u_macro/rd_out[67]
  -99.7   slack (VIOLATED)   tree stage, into g_beat[3].data[67]

The two macros sat in a branch that the tree builder had made eight levels
deep, with a BUFx3 and a BUFx2 inside, and were clocked about 110 ps after
the port registers that their read data reaches. The tree stage taps each
macro clock by its inputs' hold and setup before the repair, and the
unrepaired inputs, which the repair then improves by 30 ps or more, had held
the tap to one level. The same late clock had given the SRAM inputs 276 ps
of hold buffers. The tree stage now runs a setup-only repair and then moves
a macro whose read paths still miss further up, to the level at which its
read paths and its inputs come nearest an equal slack (run 97: -99.7 to -25
ps at the tree stage, -7.5 ps before the ECO).

The later runs each showed one more fault:

===  =====================================================  ===============================================
Run  Seen                                                   Tried or mended
===  =====================================================  ===============================================
97   hold -27.4 ps at SS on the header SRAMs' address       the address registers carry the header SRAMs'
     registers, read 26 ps and more worse than the flow's   hold allowance through routing (run 99: -4.0
     estimate, behind a BUFx2 tree branch at 624 ps         ps, on a lookup register with RVT cells only)
98   43 BUFx2 inside the ``clk_core`` tree, none in         the tree builder limited to BUFx4 and larger;
     release 1.3's                                          the ECO then met setup (+10.0 ps), but 677 of
                                                            1,150 port registers came early at the tree
                                                            stage, and run 100 with the later mends spread
                                                            them from 341 to 549 ps at SS; dropped
99   hold left on cells with no slower threshold; the       the ECO gives such a register an earlier
     write port's gate enables from ``mc_wr_ready`` at      clock, and a gate a faster threshold (-2.34 ps
     -2.3 ps with every data cell at SLVT                   setup, -3.2 ps hold); not enough alone
101  the read-path taps made before the port registers      port registers placed after the taps: -42.1 ps
     are placed against the mean, to count the macro        on a gate enable; dropped
     buffers' load on the tree
102  gate ``g_data[6]`` clocked at 256 ps, its subtree one  a gate whose port registers all come early
     level deeper than gate 0's (230 against 90 ps), its    delays at its clock pin: none of the write
     enable -18.1 ps                                        gates qualified, -18.1 ps
103  as run 102                                             a gate whose enable comes from an input port
                                                            and misses the margin delays at its clock
                                                            pin where its port registers have room: nine
                                                            gates, ECO +7.13 ps setup and +2.13 ps hold
===  =====================================================  ===============================================

Runs 98 and 100 are not kept, because their port registers broke the
sign-off's 5% bound; the buffer list was taken out again. Run 103's layout
was judged by a partial sign-off on clocks alone: port skew 28.6 ps of 35.7
at SS, clock slew 30.6 ps at TT. The folders of runs 97, 98, 100 and 101
were removed before their overflow and cell counts were read, and the
overflow of the others was not read either, so those columns stay empty in
the run table.

Cell area
---------

Run 104 holds 13,231 um2 of cells against the goal of 13,100, where release
1.3 held 13,228 after the three attempts of record 17. The register port's
change takes six synthesized cells off (59,236 against 59,242), and the tree
stage's gate delays and the layout's hold buffers make up the rest. No new
attempt was made on area for this release; the goal stays in
``signoff/pending``.

Sign-off
--------

Run 104 is ``make signoff`` on a clone of commit fc71e96 with an empty build
folder and an empty HOME (70 minutes). It built run 103's ECO DEF byte for
byte, and ended::

  OPEN  goals        5 of 6 items passed, 0 s
          fail cell_area_um2: 13231 (at most 13100) [open: ...]
  SIGNOFF OPEN leduc_ulu (not signed off): 27 passed; open: goals; not applicable: frozen, antenna, rebuilt, levels, faults, record

Every own check passed after it: floorplan, rules (97.0% of the trunk on M6
and M7, 1,156 nets, 213 of them into clock gates, none low), pins, flow, Vt
mix (7.94% SLVT), clock tree, four-state and scan shift through all 16
chains. The hand-off SDC views each gave the constraints' slack at all 1,201
ports, and ``make view-arcs`` on the same clone read the views within 0.72
ps of flat timing. The mutant check caught 29 of 30 mutants, proved one more
equivalent, and caught 18 of 20 control mutants; the survivors are listed in
the verification document.

=======================  ===========================  ===========================
Figure                   Release 1.3 (run 94)         Release 1.4 (run 104)
=======================  ===========================  ===========================
Setup at SS              +12.4 ps                     +7.4 ps
Hold (FF)                +1.7 ps                      +2.9 ps
Port skew at SS          30.6 ps                      28.6 ps
Clock slew (TT)          28.6 ps                      30.6 ps
Worst slew (SS)          264.9 ps                     257.8 ps
Placed cells             81,039                       82,198
Cell area                13,228 um2                   13,231 um2
Synthesized cells        59,242                       59,236
Power (TT, workload)     86.2 mW                      86.3 mW
IR drop, worst rail      1.23% (VSS)                  1.52% (VDD)
Clock trunk on M6, M7    97.1%                        97.0%
=======================  ===========================  ===========================

Not done: the release's cell area goal, and a proof that the ring's
group-30 and group-8 mutants cannot be seen at the ports.
