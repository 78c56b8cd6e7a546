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

``flow/export/view_arcs.tcl`` times a few ports in each view, as a single
cell in a wrapper, and flat on the same layout with the sign-off's database,
libraries and SPEF of that corner. Both sides use the sign-off's SDC, and
each compared port gets a zero delay on its own clock and no uncertainty, so
each number is the arc itself. The flat sessions reproduced the sign-off's
worst slacks exactly (SS 7.84 and 34.21 ps, TT 59.13 and 21.06 ps, FF 83.82 and
4.73 ps). The comparison was run on the layout of run 27 (commit b4e99a7),
the last one before the current RTL, and was not repeated on the release
layout. Values in ps, the difference is the view less flat timing:

======  ===============  =============================  ===================  ===================  ================
Corner  Port             Arc                            View                 Flat                 Difference
======  ===============  =============================  ===================  ===================  ================
SS      fab_req_sop      setup / hold                   -235.99 / 352.87     -237.46 / 353.85     +1.47 / -0.98
SS      mc_wr_ready      setup / hold                   -95.47 / 339.93      -95.45 / 339.65      -0.02 / +0.28
SS      reg_wdata[0]     setup / hold                   0.74 / 90.96         -6.72 / 97.60        +7.46 / -6.64
SS      fab_cpl_valid    clock to output, late / early  651.67 / 549.60      650.86 / 549.63      +0.81 / -0.03
SS      mc_wr_data[5]    clock to output, late / early  685.97 / 585.33      685.52 / 585.33      +0.45 / 0.00
SS      reg_ack          clock to output, late / early  558.31 / 493.98      558.09 / 494.15      +0.22 / -0.17
TT      fab_req_sop      setup / hold                   -175.69 / 256.90     -176.89 / 258.08     +1.20 / -1.18
TT      mc_wr_ready      setup / hold                   -72.58 / 249.61      -72.60 / 248.72      +0.02 / +0.89
TT      reg_wdata[0]     setup / hold                   -8.20 / 69.50        -15.00 / 75.30       +6.80 / -5.80
TT      fab_cpl_valid    clock to output, late / early  471.70 / 403.37      470.97 / 403.15      +0.73 / +0.22
TT      mc_wr_data[5]    clock to output, late / early  483.11 / 416.18      482.72 / 416.14      +0.39 / +0.04
TT      reg_ack          clock to output, late / early  394.47 / 348.12      394.28 / 348.24      +0.19 / -0.12
FF      fab_req_sop      setup / hold                   -137.75 / 201.20     -138.86 / 202.22     +1.11 / -1.02
FF      mc_wr_ready      setup / hold                   -57.43 / 197.06      -57.54 / 195.31      +0.11 / +1.75
FF      reg_wdata[0]     setup / hold                   -13.55 / 60.16       -18.27 / 64.32       +4.72 / -4.16
FF      fab_cpl_valid    clock to output, late / early  369.91 / 316.16      369.31 / 316.15      +0.60 / +0.01
FF      mc_wr_data[5]    clock to output, late / early  368.45 / 319.80      368.09 / 319.89      +0.36 / -0.09
FF      reg_ack          clock to output, late / early  299.85 / 265.31      299.72 / 265.40      +0.13 / -0.09
======  ===============  =============================  ===================  ===================  ================

Every arc agrees within 1.8 ps except ``reg_wdata[0]``, whose input path
reads 4 to 7 ps slower in the view, pessimistic for setup and optimistic for
hold by that much. The cause was not found; the port's long input wire
(12 fF) lumped at the pin is the likeliest. The sign-off's hold slack on that
port (48 ps at FF) covers it. The views' arcs carry no derate, so a chip top
must apply its own 5% derates to the block: without them the clock-to-output
is optimistic by 26 to 32 ps at SS and 14 to 17 ps at FF. The model writer
leaves out exceptions with ``-through`` or ``-to``, here the clock-crossing
ones; no compared arc crosses clocks.
