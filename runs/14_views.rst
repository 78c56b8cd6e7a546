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

The comparison was run on the release 1.1 layout (commit 138887c) with the
sign-off folder of run 60. The flat sessions reproduced all six of the
sign-off's worst slacks exactly (setup and hold: SS 3.87 and 12.92 ps, TT
110.06 and 11.27 ps, FF 128.80 and 2.20 ps). Values in ps, the difference is
the view less flat timing:

======  =============  =============================  ================  ================  =============
Corner  Port           Arc                            View              Flat              Difference
======  =============  =============================  ================  ================  =============
SS      fab_req_sop    setup / hold                   -264.63 / 382.27  -264.71 / 382.20  +0.08 / +0.07
SS      mc_wr_ready    setup / hold                   -144.55 / 378.52  -144.31 / 376.58  -0.24 / +1.94
SS      reg_wdata[0]   setup / hold                   -56.73 / 127.84   -56.65 / 127.57   -0.08 / +0.27
SS      fab_cpl_valid  clock to output, late / early  754.08 / 647.89   753.31 / 648.09   +0.77 / -0.20
SS      mc_wr_data[5]  clock to output, late / early  773.54 / 668.48   772.77 / 668.81   +0.77 / -0.33
SS      reg_ack        clock to output, late / early  454.23 / 384.02   453.66 / 383.74   +0.57 / +0.28
TT      fab_req_sop    setup / hold                   -204.85 / 285.33  -204.90 / 285.24  +0.05 / +0.09
TT      mc_wr_ready    setup / hold                   -114.70 / 277.92  -114.47 / 277.73  -0.23 / +0.19
TT      reg_wdata[0]   setup / hold                   -50.27 / 97.80    -50.19 / 97.60    -0.08 / +0.20
TT      fab_cpl_valid  clock to output, late / early  539.91 / 466.11   539.20 / 465.98   +0.71 / +0.13
TT      mc_wr_data[5]  clock to output, late / early  550.35 / 477.05   549.70 / 476.86   +0.65 / +0.19
TT      reg_ack        clock to output, late / early  311.88 / 269.19   311.37 / 269.06   +0.51 / +0.13
FF      fab_req_sop    setup / hold                   -168.28 / 233.84  -168.39 / 233.85  +0.11 / -0.01
FF      mc_wr_ready    setup / hold                   -93.82 / 219.98   -93.79 / 219.76   -0.03 / +0.22
FF      reg_wdata[0]   setup / hold                   -43.13 / 82.32    -43.12 / 82.21    -0.01 / +0.11
FF      fab_cpl_valid  clock to output, late / early  417.88 / 360.82   417.40 / 360.95   +0.48 / -0.13
FF      mc_wr_data[5]  clock to output, late / early  422.24 / 366.91   421.69 / 367.03   +0.55 / -0.12
FF      reg_ack        clock to output, late / early  230.55 / 202.29   230.10 / 202.20   +0.45 / +0.09
======  =============  =============================  ================  ================  =============

largest difference 1.94 ps over 18 ports and corners

Every arc agrees within 0.8 ps except the hold arc of ``mc_wr_ready`` at SS,
which the view gives 1.94 ps above flat timing: the view asks a little more
hold of the chip than the block needs, which errs on the safe side. On the
release 1.0 layout (clean clone of run 44, commit 9892873) the same arc was
5.63 ps above flat timing at SS and every other arc agreed within 0.7 ps. On
the run-27 layout (commit b4e99a7), the same comparison had found
``reg_wdata[0]``'s input arcs 4 to 7 ps off (pessimistic for setup,
optimistic for hold); on both release layouts that port agrees within 0.3 ps.

The views' arcs carry no derate: both sides above keep the SDC's 5%, as a
chip top that times the block with the same on-chip variation will. Without
it, the compared clock-to-output arcs read early by their derate's share,
V - V / 1.05: 23 to 34 ps at SS and 14 to 19 ps at FF (computed from the
table, not timed). The model writer leaves out exceptions with
``-through`` or ``-to``, here the clock-crossing ones; no compared arc
crosses clocks.
