Leduc-ULU integration notes
===========================

One ``leduc_ulu`` instance serves each DDR5 channel of the controller. The block is delivered as a routed hard macro from the timing ECO's layout (``make eco``, ``build/flow/eco/leduc_ulu.def``), with the views that ``make views`` writes to ``build/flow/views``: GDS, LEF, Liberty for the SS, TT and FF corners, the final netlist, SPEF, the SDC of each mode at each corner and the pin order. Port names, protocols and registers are in the Leduc-ULU interface document. Unless a figure names another source, it is read from that layout or from the floorplan scripts that made it.

Outline and keep-out
--------------------

The die is a rectangle with its origin at the southwest corner. The northeast corner square is left free for the memory PHY's PLL. It holds no cell, macro or pin of the block, and its only metal is the edge of the M1 and M2 rails and of the M8 strap that are centred on its south edge.

==============  ==================================  ===================
Item            Box (x0 y0 x1 y1, um)               Size (um)
==============  ==================================  ===================
Die             0 0 367.740 245.160                 367.740 x 245.160
Core            1.080 1.080 366.660 244.080         365.580 x 243.000
Keep-out (PLL)  318.708 196.020 367.740 245.160     49.032 x 49.140
==============  ==================================  ===================

The boxes are those of ``flow/floorplan/outline.mk``. Inside the keep-out every routing layer from M1 to M9 carries an obstruction of the block's own. Below M9 it starts 0.2 um above the keep-out's south edge, so that those rails and that strap are not cut.

The LEF view obstructs M1 to M9 over the block except over the keep-out and along every reserved M6 and M7 track, where the openings are the block's own shapes grown by the layer's spacing, and around the pins. The kit's technology LEF has no overlap layer, so the LEF cannot draw the block's L shape: the chip must allow the PLL inside the block's bounding box. ``make check-pins`` holds the LEF's pins and openings to the DEF.

Pins
----

Signal pins are 0.3 um long and sit on the die edge. Bus bits run in ascending order along their edge (south to north on the west and east edges, west to east on the south edge), and the west and east edges alternate M4 and M6 from one pin to the next. No pin is on a reserved track. The exact position of every pin is in the pin-order view, ``build/flow/views/leduc_ulu_pins.txt``, which ``make views`` copies from the floorplan.

=====  ============================  ===============================================  =================  ======
Edge   Interface                     Ports, in order along the edge                   Span (um)          Layers
=====  ============================  ===============================================  =================  ======
west   fabric links                  ``fab_req_data``, ``fab_req_hdr``,               y 94.188 to        M4, M6
                                     ``fab_req_sop``, ``fab_req_valid``,              159.036
                                     ``fab_req_credit``, ``fab_cpl_ready``,
                                     ``fab_cpl_valid``, ``fab_cpl_data``
east   memory-controller channels    ``mc_wr_data``, ``mc_wr_strb``, ``mc_wr_addr``,  y 2.220 to         M4, M6
                                     ``mc_wr_tag``, ``mc_wr_last``, ``mc_wr_valid``,  194.364
                                     ``mc_wr_ready``, ``mc_rd_data``, ``mc_rd_tag``,
                                     ``mc_rd_last``, ``mc_rd_valid``,
                                     ``mc_rd_ready``, ``mc_rd_req_addr``,
                                     ``mc_rd_req_tag``, ``mc_rd_req_valid``,
                                     ``mc_rd_req_ready``, ``mc_pc_tag``,
                                     ``mc_pc_valid``
east   core clock and reset          ``rst_core_n``, ``clk_core``                     y 194.640 and      M6
                                                                                      194.896
south  register port                 ``clk_reg``, ``rst_reg_n``, ``reg_req``,         x 127.644 to       M5
                                     ``reg_write``, ``reg_addr``, ``reg_wdata``,      166.956
                                     ``reg_ack``, ``reg_rdata``, ``scan_en``,
                                     ``test_mode``
south  scan                          ``scan_in[k]`` with ``scan_out[k]`` beside it,   x 13.452 to        M5
                                     k = 0 to 15, spread evenly                       354.780
=====  ============================  ===============================================  =================  ======

The supply pins are described under Power grid.

Tracks for the chip's routes
----------------------------

Every fourth M6 and M7 track over the whole block is kept free for the chip's fabric-to-PHY routes. The block's signals are routed on M1 to M7, and its supply grid uses M1, M2, M8 and M9 and short via landings on M3 to M7, so on the layers up to M9 these tracks are the only place where the chip may route over the block.

=====  ==========  ====================  ===============  ==============  =====
Layer  Direction   First track (um)      Pitch (um)       Tracks          Width
=====  ==========  ====================  ===============  ==============  =====
M6     horizontal  y = 0.016             0.256            958             0.032
M7     vertical    x = 0.016             0.256            1,437           0.032
=====  ==========  ====================  ===============  ==============  =====

The tracks are every fourth one of the DEF's M6 and M7 track grids (0.064 um), counted from the first. The rule check below holds the layout to them.

Power grid
----------

The block has one supply pair, ``VDD`` (0.7 V) and ``VSS``. Its supply pins are vertical M9 straps over the whole core height, 0.48 um wide, at a pitch of 1.08 um for each net and interleaved 0.54 um apart. The straps under the keep-out stop at y = 195.98 um, just short of it.

=======  =====  ======  ======================  ===================  ==========
Net      Layer  Straps  First and last x (um)   y (um)               Width (um)
=======  =====  ======  ======================  ===================  ==========
``VDD``  M9     337     1.89 to 365.85          1.071 to 244.089     0.48
``VSS``  M9     338     1.35 to 366.39          1.008 to 244.152     0.48
=======  =====  ======  ======================  ===================  ==========

The grid below the pins is built by ``flow/floorplan/pdn.tcl``:

=====  ==============================================  ========================================
Layer  Shapes                                          Width and pitch
=====  ==============================================  ========================================
M1     rails on every row edge                         0.018 um
M2     rails over the M1 rails                         0.018 um
M3-M7  via stacks from the M2 rails to M8, one every   one M3, M5 and M7 track each, off the
       5.4 um along each rail, and from the macros'    reserved tracks
       M4 supply pins
M8     horizontal straps centred on the rails          0.144 um, 0.54 um for each net, VSS on
                                                       even and VDD on odd row edges
M9     vertical straps, the block's pins               0.48 um, 1.08 um for each net
=====  ==============================================  ========================================

The chip's grid joins the block on the M9 straps and must feed them along their whole length from the layer above, as a flip-chip bump grid or a chip-level mesh over M9 does. The sign-off's IR analysis feeds each net over its whole M9 pins, and the block's own static drop below rests on that. Feeding the straps only at their ends is not supported, because M9 is thin.

Clocks
------

``clk_core`` must be 1.4 GHz (714 ps), derived from the memory PHY's PLL at half the DRAM clock. It enters on the east edge on M6 at y = 194.896 um, just below the keep-out that holds the PLL. ``clk_reg`` is any clock up to 250 MHz with no phase relation to ``clk_core``, and enters on the south edge on M5 at x = 127.644 um. ``clk_reg`` may stop between accesses, from the edge at which the host takes ``reg_ack``. Every register is clocked on the rising edge. In scan shift both clocks are driven by the tester at up to 100 MHz.

The insertion delay from each clock pin to the register clock pins is given below at each corner, measured in one ``sta`` session per corner on the ECO netlist and SPEF, with that corner's libraries, ``constraints/func.sdc`` (5% OCV, 10% on the macros) and propagated clocks. The minimum is the earliest early arrival and the maximum the latest late arrival, as ``scripts/clock_tree.tcl`` (``make check-clock-tree``) reports them. The mean is the flops' mean of early and late arrival that the sign-off's ``mean_clock_arrival`` gives, and the port budgets count from it. The spread is the flops' maximum less their minimum. Macros are given apart, because their clock pins are tapped above the leaves, earlier than the flops; since release 1.1 each macro's clock passes its own clock gate and then its pin buffer, and the macro column includes both. ``make check-clock-tree`` runs ``clk_core`` at SS and FF; the TT row and the ``clk_reg`` rows come from the same script with ``CLOCK_TREE_CORNER`` and ``CLOCK_TREE_CLOCK`` set. All rows are of the layout built at commit fc71e96, which sign-off run 104 judged. The Liberty views carry the same clock tree as ``min_clock_tree_path`` and ``max_clock_tree_path`` tables.

========  ======  ========================  ==========  =============
Clock     Corner  Flops min / mean / max    Flop        Macros min /
                  (ps)                      spread      max (ps)
========  ======  ========================  ==========  =============
clk_core  SS      391.2 / 517.6 / 641.3     250.2       286.3 / 567.1
clk_core  TT      277.7 / 377.3 / 471.2     193.5       216.7 / 412.1
clk_core  FF      212.8 / 296.9 / 371.1     158.3       177.5 / 333.3
clk_reg   SS      220.8 / 259.6 / 263.5     42.7        none
clk_reg   TT      162.1 / 190.3 / 193.5     31.4        none
clk_reg   FF      128.1 / 150.3 / 153.0     25.0        none
========  ======  ========================  ==========  =============

``clk_core`` clocks 19,489 flops, spare flops among them, and the 35 macros, and ``clk_reg`` the 136 flops of the register front end, spares among them. The 1,129 ``clk_core`` port registers of the data ports lie within 418.5 and 535.8 ps at SS (mean 524.0 ps); the sign-off, which counts the scan chains' ends too, reads every one of its 1,150 within 28.6 ps of their mean. The tree stage moves the leaf buffers of late port registers higher up the tree and gives early ones a buffer of their own. A clock gate whose enable comes from an input port and misses the margin is given a buffer in front of its clock pin instead, which delays its registers with it.

Port budgets
------------

Every port is registered inside the block, and no path runs from an input to an output. The chip may use the time below outside the block. Each budget counts from the rising edge of its clock at the block's mean register clock arrival at the corner being timed, which is the edge at the clock pin plus the mean flop insertion delay above (517.6 ps for ``clk_core`` at SS). The SDC takes that edge from the register whose arrival is nearest the mean. The SDC views (``leduc_ulu_func_SS.sdc`` and the others, one for each mode and corner) need no other script: every input and output delay names, with ``-reference_pin``, the clock pin of the register whose arrival at that corner lies nearest the mean, the register that the sign-off's timing uses. A view therefore gives the signed-off port slacks only with its own corner's libraries and the block's SPEF, and read without them its budgets would count from another edge. ``make views`` reads each view alone on the layout and fails if any port's setup or hold slack differs from the one that the constraints give.

==============================================  ========  ================  ================
Ports                                           Clock     Input, max (ps)   Output, max (ps)
==============================================  ========  ================  ================
``fab_*``                                       clk_core  360               360
``mc_*``                                        clk_core  285               285
``scan_in[14:0]``, ``scan_out[14:0]``           clk_core  360               360
``reg_*``, ``scan_in[15]``, ``scan_out[15]``    clk_reg   1800              1800
every port in scan shift                        its own   2000              2000
==============================================  ========  ================  ================

The Liberty views' arcs carry no derate, so the chip's timing must apply its own 5% derates to the block: without them the compared clock-to-output arcs of the release layout read 23 to 34 ps early at SS and 14 to 19 ps at FF (run record Hand-off views, section Port arcs). There, the views' arcs agree with flat timing of the same layout within 0.7 ps, except the hold arc of ``mc_wr_ready``, which the view gives up to 5.6 ps more pessimistically. On the release 1.4 layout (sign-off run 104) the views of ``make views`` are within 0.72 ps of flat timing on the same 18 arcs (``make view-arcs``), the largest on the clock-to-output arc of ``mc_wr_data[5]`` at SS.

An input budget is the latest arrival after the edge that the block accepts, and an output budget is the part of the period before the next edge that the chip keeps for itself. For hold, an input may change at the edge and an output is held until the edge (minimum delays of 0 on both sides). Every input is timed with a ``BUFx4_ASAP7_75t_R`` driver and every output with a 4 fF load. ``rst_core_n`` and ``rst_reg_n`` are asynchronous and have no budget.

Resets
------

Both resets are active low and are taken through a two-flop synchronizer in their own domain, so assertion and release are both synchronous. Each must be held low with its clock running for at least its minimum length.

================  ========================  ==========================================================
Reset             Minimum low time          Alone, it does this
================  ========================  ==========================================================
``rst_core_n``    16 ``clk_core`` cycles    clears the tracker, fence slots, ingress queue, every
                                            register and the core half of the register crossing,
                                            sweeps the region epoch table to 0 (256 cycles) and sets
                                            ``STATUS.CORE_RESET``. No credit is granted until software
                                            has cleared ``CORE_RESET``, reprogrammed the regions and
                                            set ``CONTROL.ENABLE``. A register access whose ``reg_ack``
                                            had not risen when it fell is carried out after the reset.
                                            ``reg_ack`` can still rise at the first three ``clk_reg``
                                            edges after it falls, for an access that is then complete,
                                            and is 0 from then until the reset ends. While an access
                                            is open it must last more than two ``clk_reg`` periods.
``rst_reg_n``     4 ``clk_reg`` cycles      clears the register front end only. An access already
                                            taken may or may not take effect. Its ``reg_ack`` can
                                            still rise at the first three ``clk_reg`` edges after
                                            ``rst_reg_n`` falls and is 0 from then until the reset
                                            ends, so software repeats an access that got none. The
                                            registers keep their values.
================  ========================  ==========================================================

``rst_core_n`` is the reset of the whole channel, not of the block alone. The fabric transaction layer's credit counter for this link and the memory controller's request, data and persist-completion queues for this channel must be reset with it, and no transfer may be offered to the core domain while it is low. In ``test_mode`` both synchronizers are bypassed and the reset ports act directly.

Scan
----

The block has 16 scan chains of SDFH flops, which have only an inverting output, so every flop inverts. A chain of odd length returns its pattern inverted. Shift runs with ``scan_en`` and ``test_mode`` at 1 and both clocks at 10 ns (100 MHz). The tester may take 2 ns of the period on each side of the block (``constraints/scan_shift.sdc``). The chains are stitched again by clock leaf after the clock tree is built and are listed flop by flop in ``build/flow/db/scan_chains.txt``. The spare flops are on the chains like every other flop. A later change in metal keeps the chains, and the scan patterns must then be generated again for the spare flops that it uses.

=========================================  ==========  ==================================
Ports                                      Clock       Flops
=========================================  ==========  ==================================
``scan_in[k]``, ``scan_out[k]``, k = 0-14  clk_core    1,292 to 1,302
``scan_in[15]``, ``scan_out[15]``          clk_reg     131
=========================================  ==========  ==================================

In functional mode ``scan_en`` and ``test_mode`` must be held at 0. ``scan_out`` is 0 in the RTL and carries the chain only in the layout.

Power and IR drop
-----------------

The figures below are those of sign-off run 104 on the layout of release 1.4 (commit fc71e96). Release 1.3 read 86.2 mW and 1.23%, release 1.2's base layout 85.6 mW and 1.51%, release 1.1 85.9 mW and 1.26%, release 1.0 241.2 mW and 1.57%.

===========================================  ==========================================
Figure                                       Value
===========================================  ==========================================
Power at 1.4 GHz, workload bench, typical    86.3 mW
of which the macros                          61.6 mW (47.6 mW of it the fixed per-macro figures)
of which the clock tree                      7.8 mW
Static IR drop of the block, each rail       1.52% on VDD (10.6 mV), 0.91% on VSS
Limit per rail                               3% (21 mV)
Left for the chip's grid                     1.48% (10.4 mV) per rail
===========================================  ==========================================

Every macro clock pin and most wide registers are behind clock gates, so the power follows the traffic. Each macro draws its clock energy only on the edges that access it, and the figure above holds for the workload run's traffic. A workload that accesses the log and header SRAMs on more cycles draws up to about 3.9 mW more for each 256x128 SRAM and 7.7 mW more for each register file that runs on every edge.

The chip's own grid drop from its supply to the block's M9 straps must stay within the share that is left.

Estimates
---------

The SRAM and register-file macros have a typical-only timing view, which sign-off derates by 10% at every corner instead of 5%. The following figures rest on those views and are estimates:

* the insertion delay to the macros' clock pins (the macro column above),
* the block's own setup margin at 1.4 GHz (+7.4 ps at SS in sign-off run 104, from header SRAM 3's read data into a beat register of the write port, and +2.9 ps of hold at FF, into a log SRAM's address), and with it the ``minimum_period`` in the SS Liberty view: 706.9 ps for ``clk_core`` and 717.6 ps for ``clk_reg`` in the views built for run 104 (``make views``),
* the macros' share of the power and of the IR drop, which takes the macro power from their Liberty and from the specification's per-macro figures.

Layout rule check
-----------------

``scripts/check_rules.tcl`` measures the three manufacturability rules of the hand-off on a routed layout. It reads a DEF (with the kit's LEFs from ``PLATFORM_DIR``, or from ``FLOW_HOME``) or an OpenROAD database, and is run from the project root:

::

    CHECK_DB=build/flow/eco/leduc_ulu.def openroad -exit -no_init scripts/check_rules.tcl

It prints one line per item, ``PASS`` or ``FAIL``, the item and its figures, then ``check_rules: all rules met`` or ``check_rules: N rules missed``, and exits with 1 when a rule is missed. A missing layout, a layout without routed nets and a rule that cannot be measured fail with ``not measured`` and the reason. On the release layout (commit 40dddcb) it prints the lines below.

===============  ==========================================  ==============================================================
Rule             Fails when                                  Line on the release layout
===============  ==========================================  ==============================================================
``reserved``     a signal wire, via or supply shape          ``PASS reserved 648254 M6/M7 shapes, 0 nets touch a reserved
                 overlaps a reserved M6 or M7 track. The     track (pitch 0.256 um)``
                 line names up to five nets, each with the
                 layer and track (um) it touches.
``padding``      a cell of a master with five or more        ``PASS padding 312 listed masters, 48442 placed cells, 0
                 signal pins has no free site on one side.   without a free site on each side``
                 Fillers and decaps count as free. The line
                 names up to five such cells.
``clock_trunk``  under 95% of the trunk's wire is on M6 and  ``PASS clock_trunk 387 trunk nets, 22430.8 um of wire, 97.5%
                 M7, or a trunk net longer than 20 um has    on M6 and M7 (at least 95%), 0 nets over 20 um with under 10%
                 under 10% of its wire there. The line       there``
                 names up to five such nets.
===============  ==========================================  ==============================================================

The trunk is every clock net, from ``clk_core`` and ``clk_reg`` down to the last buffer, inverter or clock gate before the flops and macros, that drives no register or macro clock pin and no other cell outside the tree, so a net that feeds a clock gate is trunk. The router's clock layer range does not reach a net into a gate, nor a trunk net that a repair's incremental route has moved, so the hook after global routing routes those nets again on M6 and M7 alone and stops the flow if any of them keeps a guide below M6 longer than one gcell. ``make check-layout-selftest`` plants one fault of each rule, and of the floorplan check's macros, pins, keep-out and scan items, in copies of the ECO layout's DEF, and passes only when each copy fails its own item and names what was planted.

Log area and software
---------------------

Software places the old-data and header areas of the undo log in media (``LOG_DATA_BASE``, ``LOG_HDR_BASE``, ``LOG_SIZE_LOG2``) before it sets ``CONTROL.ENABLE``, and advances ``LOG_RECLAIM`` once the epochs of the records below it have been acknowledged. A persistent write that would overwrite a record at or above ``LOG_RECLAIM`` is rejected with a log-full completion.
