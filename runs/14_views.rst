Hand-off views
==============

``make views`` writes the views of the ECO layout into ``build/flow/views``
after emptying it: the GDS, the LEF abstract, the pin order and the view
netlist from ``flow/export/abstract.tcl``, Liberty at SS, TT and FF from
``flow/export/views.tcl`` in one session a corner (the SPEF read before and
after an SDC without ``set_driving_cell``), the SPEF, and the SDC of each
mode. One SPEF serves all corners: the sign-off extracts each corner with the
same rules, and its ``SS.spef``, ``TT.spef`` and ``FF.spef`` were
byte-identical to each other and to the view's SPEF apart from the date line.

The LEF has every signal pin as placed (389 west, 699 east, 115 south), the
supply pins as the 675 M9 straps, and obstructions on M1 to M9 except over
the keep-out and along the reserved M6 and M7 tracks (M6 and M7 62.5%
covered outside the keep-out). The kit's technology LEF has no overlap
layer, so the block's L shape is not drawn. ``make check-pins`` holds the
pin order, LEF, netlist and the three Liberty files to the DEF and the RTL
(1,203 ports, 0 moved on the release layout), and ``make
check-pins-selftest`` saw it fail on a moved pin, a pin on another layer and
an obstruction over a reserved track.

Port arcs
---------

``make view-arcs`` (``flow/export/view_arcs.tcl``, ``flow/export/arcs_table.py``)
times a few ports in each view, as a single cell in a wrapper, and flat on
the same layout with the sign-off's database, libraries and SPEF of that
corner, read from a whole sign-off run of that layout (``SIGNOFF_RUN``, whose
recorded DEF hash must equal the layout's). The flat side runs in OpenROAD,
since the router cannot read the sign-off's database (another schema). Both
sides use the sign-off's SDC, and each compared port gets a zero delay on its
own clock and no uncertainty, so each number is the arc itself. The table
script fails on a missing file, an unparsed line or an arc that one side
lacks; it was seen to fail on a view file with one line taken out.

The comparison was run on the release layout, in the clean clone of run 44
(commit 9892873) with that run's sign-off folder. The flat sessions
reproduced all six of the sign-off's worst slacks exactly (setup and hold:
SS 8.34 and 16.33 ps, TT 112.61 and 13.49 ps, FF 143.75 and 7.92 ps). Values
in ps, the difference is the view less flat timing:

======  =============  =============================  ================  ================  =============
Corner  Port           Arc                            View              Flat              Difference
======  =============  =============================  ================  ================  =============
SS      fab_req_sop    setup / hold                   -235.87 / 357.82  -236.19 / 358.11  +0.32 / -0.29
SS      mc_wr_ready    setup / hold                   -110.87 / 353.60  -110.56 / 347.97  -0.31 / +5.63
SS      reg_wdata[0]   setup / hold                   -40.82 / 118.87   -41.02 / 118.89   +0.20 / -0.02
SS      fab_cpl_valid  clock to output, late / early  723.86 / 624.14   723.39 / 624.37   +0.47 / -0.23
SS      mc_wr_data[5]  clock to output, late / early  703.79 / 601.76   703.10 / 602.15   +0.69 / -0.39
SS      reg_ack        clock to output, late / early  478.06 / 416.07   477.78 / 416.15   +0.28 / -0.08
TT      fab_req_sop    setup / hold                   -184.51 / 269.23  -184.84 / 269.66  +0.33 / -0.43
TT      mc_wr_ready    setup / hold                   -88.29 / 258.04   -88.09 / 254.58   -0.20 / +3.46
TT      reg_wdata[0]   setup / hold                   -28.68 / 85.03    -28.75 / 84.95    +0.07 / +0.08
TT      fab_cpl_valid  clock to output, late / early  519.46 / 450.30   519.11 / 450.33   +0.35 / -0.03
TT      mc_wr_data[5]  clock to output, late / early  501.52 / 430.60   501.00 / 430.54   +0.52 / +0.06
TT      reg_ack        clock to output, late / early  363.50 / 318.83   363.09 / 318.84   +0.41 / -0.01
FF      fab_req_sop    setup / hold                   -151.94 / 217.48  -152.23 / 217.94  +0.29 / -0.46
FF      mc_wr_ready    setup / hold                   -70.31 / 204.70   -70.20 / 204.44   -0.11 / +0.26
FF      reg_wdata[0]   setup / hold                   -22.10 / 67.46    -22.12 / 67.40    +0.02 / +0.06
FF      fab_cpl_valid  clock to output, late / early  400.80 / 348.54   400.61 / 348.78   +0.19 / -0.24
FF      mc_wr_data[5]  clock to output, late / early  385.75 / 332.71   385.44 / 332.86   +0.31 / -0.15
FF      reg_ack        clock to output, late / early  298.55 / 263.42   298.38 / 263.39   +0.17 / +0.03
======  =============  =============================  ================  ================  =============

Every arc agrees within 0.7 ps except the hold arc of ``mc_wr_ready``,
which the view gives 5.63 ps (SS) and 3.46 ps (TT) above flat timing: the
view asks more hold of the chip than the block needs, which errs on the safe
side. Its cause was not looked into. On the run-27 layout (commit b4e99a7),
the same comparison had found ``reg_wdata[0]``'s input arcs 4 to 7 ps off
(pessimistic for setup, optimistic for hold); on the release layout that
port agrees within 0.2 ps.

The views' arcs carry no derate: both sides above keep the SDC's 5%, as a
chip top that times the block with the same on-chip variation will. Without
it, the compared clock-to-output arcs read early by their derate's share,
V - V / 1.05: 23 to 34 ps at SS and 14 to 19 ps at FF (computed from the
table, not timed). The model writer leaves out exceptions with
``-through`` or ``-to``, here the clock-crossing ones; no compared arc
crosses clocks.
