Placed cells and hold by cause
==============================

The placed block of run 27 holds 120,836 cells for 77,759 synthesized. The
breakdown script (``flow/export/breakdown.tcl``) counts the placed cells of a
DEF or database by the step that made them, from instance name prefixes,
masters and, for hold buffers, the sink at the far end of each chain. Taps,
fill, decaps and macros are left out, as in the sign-off's count. A cell with
``SOURCE TIMING`` and a name of no known step is unclassified, and the script
then fails. It failed as it should on a copy of the DEF with one repair
inverter renamed (``unclassified: {mystery2757 (INVx5_ASAP7_75t_R)}``).

Cells by origin
---------------

Run 27 is the layout that was handed off (``build/flow/eco``, the RTL before
commit 92ef767). Run 37 is the flow after the changes below, on the current
RTL.

==========================  ==============================================  =======  ======  =======  ======
Class                       Recognized by                                   Run 27   Chains  Run 37   Chains
==========================  ==============================================  =======  ======  =======  ======
clock tree                  ``clkbuf*``, ``macro_clock_buffer_*``           2,371            2,401
hold buffers, SRAM inputs   ``hold*``, chain ends on a macro input          2,205    973     932      544
hold buffers, scan SI       ``hold*``, chain ends on SI and on no macro     22,870   17,433  2,486    2,065
hold buffers, other         ``hold*``, chain ends elsewhere                 3,983    1,617   3,444    1,073
slew, capacitance, fanout   ``load_slew*``, ``max_cap*``, ``fanout*``       197              124
rebuffering                 ``rebuffer*``                                   9,970            9,055
restructured logic          ``remap*``, ``clone*``, ``split*``              1,746            1,854
tie cells                   ``TIEHI*`` and ``TIELO*`` masters               204              204
port buffers                ``input*``, ``output*``, scan port buffers      1,071            1,121
scan enable tree            ``scan_enable_buffer_*``                        516              518
synthesized logic           netlist names                                   75,703           75,904
unclassified                ``SOURCE TIMING``, no known prefix              0                0
placed cells                                                                120,836          98,043
==========================  ==============================================  =======  ======  =======  ======

Chain ends are found through buffers and inverters of any origin, since repair
often puts its own inverters behind a hold chain. A chain that reaches a macro
counts as an SRAM chain, one that reaches an SI pin and no macro as a scan
chain. ``rebuffer*`` holds both the buffers that the timing-driven global
placement keeps from its own ``repair_design`` (7,879 right after it on the
current RTL) and those of ``repair_timing``. The two steps use one prefix, so
the final layout cannot tell them apart. Synthesized logic is what is left of
the netlist after repair removed and rebuilt cells.

Cause of the hold gap
---------------------

The flow repairs hold after the tree on the placement estimate, with a margin
of 25 ps on every endpoint. Timed on the same layout of run 27, the flow's
timer given the sign-off's SPEF agrees with the sign-off within 1 ps on the
SRAM and SI endpoints, so neither the corner, the derates nor the SRAM views
make the gap. The placement estimate does, and only where long wires meet a
register:

=====================  =======  ==================  ==================  ==================
Endpoints at FF        Count    Estimate less       10% of endpoints    90% of endpoints
                                sign-off, median    below               below
=====================  =======  ==================  ==================  ==================
SRAM inputs            4,276    +22.0 ps            -0.3 ps             +52.1 ps
SI pins                19,452   +0.3 ps             -0.8 ps             +2.1 ps
other                  20,007   0.0 ps              -7.2 ps             +2.3 ps
=====================  =======  ==================  ==================  ==================

The sign-off's worst endpoints of run 27 and the flow's estimate of them:

=============================================  ========  ========
Endpoint                                       Sign-off  Estimate
=============================================  ========  ========
``g_hdr[1].u_sram.u_macro/wd_in[20]``          +4.7      +38.0
``g_hdr[0].u_sram.u_macro/wd_in[20]``          +5.4      +39.3
``u_ingress.link_data[1]$_DFF_P_/D``           +11.4     +19.4
``g_log[0].u_sram.u_macro/wd_in[86]``          +11.5     +90.5
=============================================  ========  ========

On ``wd_in[20]`` the estimate gives the wire from ``rebuffer2757`` to the four
header SRAMs 60.7 ps (slew 152 ps), the extraction 31.7 ps (slew 80 ps). The
fabric inputs lose in the same way on the wire from the port buffer, and the
estimate puts the clock of their registers at the die edge 20 ps early. The
margin of 25 ps was what covered these few endpoints, and it bought a hold
buffer on 17,986 SI pins whose sign-off slack then lay between 25 and 40 ps.

Changes
-------

- ``flow/scan/reorder.tcl``, sourced at the start of the tree hook, stitches
  the chains again once the tree exists. The clk_core leaves are cut west to
  east into 15 strips of about 1,288 flops, matched to the scan ports as
  before, and each strip runs north along its west half and south along its
  east half, leaf by leaf (109 to 222 leaves a chain). Chain 15 keeps its
  clk_reg flops. No chain ends on a synchronizer's first stage, and every
  chain must start at its ``scan_in`` port. The new order goes to
  ``build/flow/db/scan_chains.txt``. The placement stitch's file is left as
  the input of the next tree stage.
- The tree hook moves each macro clock buffer up its tree until the macro's
  inputs meet hold by the repair's margin, as far as their setup keeps the
  setup margin. In run 37, 8 pins moved one level, 25 two and 4 three, and
  setup at the SRAM inputs never bound (at least 81.8 ps in hand).
- Hold is repaired to a margin of 10 ps. In the repair after the tree, the
  macro clock pins carry 28 ps of hold uncertainty and the clock pins of the
  953 registers behind the input ports 28 ps, in place of the constraints'
  8 ps. The stage then leaves 18 ps on the port registers alone for the
  repair after global routing, whose estimate still flatters the fabric
  inputs, and the final report reads that too.
- The tree hook marks the port buffers as not to be touched. With hold
  buffers behind it, the setup repair had removed the buffer of
  ``fab_req_valid`` in run 34, which the sign-off's ``port_buffers`` item
  failed.
- ``ROUTE_INPUTS`` holds the tree stage's SDC, since the route stage kept an
  older result when only that file had changed (run 33 first).

Results
-------

Setup and hold are the worst over the corners and modes. The flow's figures
are its final report on the router's extraction, the ECO's are its own timer
on the sign-off's extraction, and the sign-off's are ``--only
slack,electrical``. Run 28 is the committed flow on the current RTL, and each
later run adds to the one before unless the change says otherwise.

===  ===========================================  =======  ============  ============  =========  =========
Run  Change                                       Cells    Flow setup,   ECO setup,    Sign-off   Sign-off
                                                           hold (ps)     hold (ps)     setup      hold
===  ===========================================  =======  ============  ============  =========  =========
27   layout handed off, earlier RTL               120,836  +2.4, +7.2    +7.8, +4.8    +7.8       +4.7
28   committed flow, current RTL                  118,259  -1.3, +11.5   -16.1, +9.6   --         --
29   chains by leaf                               114,920  +4.3, +9.2    -3.4, +9.0    --         --
30   earlier macro clock taps                     113,168  +23.5, +8.0   +30.0, -3.4   +29.4      +3.8
31   margin 5, SRAM pins 28 ps                    95,337   +20.3, +0.7   +36.7, -14.0  +29.2      -5.4
32   port registers 28 ps, kept through routing   97,731   +15.6, -0.9   +32.1, +5.4   +23.4      +6.9
33   as 32, tree stage only                       97,987   +20.5, +2.5   +37.5, -11.8  +28.6      -2.9
34   as 33, port registers 38 ps                  99,028   +15.9, +3.8   +14.8, -8.1   +14.7      +0.5
35   as 34, 43 ps, port buffers kept              99,394   +15.0, +4.7   +17.6, -9.5   +16.8      -1.6
36   as 32, margin 10, port buffers kept          98,320   +11.6, -7.8   +24.7, +6.4   +15.1      +7.6
37   as 36, 18 ps on port registers after tree    98,043   +9.0, +9.4    +24.4, +8.8   +12.0      +8.8
===  ===========================================  =======  ============  ============  =========  =========

Runs 28 and 29 failed the ECO stage (``setup slack is still -16.14 ps after
the ECO``, then -3.36 ps, on the header SRAM read data into
``u_sched.beat_data``), so no layout was handed off to sign. The earlier
macro clock gave that path 33 ps. Run 31 failed the sign-off on nine fabric
inputs (``fab_req_data[3]`` to ``u_ingress.link_data[3]``, -5.4 ps). With the
allowance kept through routing (runs 32 and 36) the sign-off passed, but the
final report read the allowance as well and failed the flow-result check
(-0.90 ps, then -7.79 ps on ``fab_cpl_ready`` to ``u_epoch.evt_fence``). With
the allowance in the tree stage alone (runs 33 to 35) the repair after global
routing saw the fabric inputs as met, and a larger allowance did not help
there, since the tree stage's repair stopped on endpoints whose hold buffers
would take setup slack (254 endpoints in run 35, by the repair's own note). Run 34 failed
``port_buffers`` as above, and run 35 also failed the slew limit on eight pins
of the scan enable tree (0.3226 ns at most 0.32 on ``rebuffer20620/A``), which
the flow's final report did not see.

Runs 30 to 34 began most chains at the first flop of the previous run's
order rather than at the scan port, since the hook read back its own file.
The scan shift simulation found it in run 34 (11 of 16 chains ``scan_out
unknown after 1303 shifts``), and the check that a chain starts at its port
then stopped the tree stage on that file (``FLW-0913``). Cell and slack
figures are affected by no more than the head flop of each chain.

On run 37 the flow-result check, the floorplan check (``scan: 16 chains, 0
unconnected``), the scan shift simulation (all 16 chains) and the
equivalence proof (``make equiv``, exit 0 after 19 s) passed.

The ECO's timer read the constraints before the parasitics, so the mean
clock arrival behind the port budgets was taken without wires, and its worst
setup at SS on run 37 read +24.4 ps against the sign-off's +12.0. It now reads
the parasitics before and after the constraints, as the sign-off does, and
reads +14.3 ps on the same layout. The ECO guard fails only on a hold that
grew worse, so it passed in runs 30 to 35.

The block still holds 98,043 cells against the planned 80,000. The
synthesized logic alone is 75,904, the repair buffers and rebuilt logic
11,033 (of which the timing-driven placement's ``rebuffer*`` are the
largest part), the hold buffers 6,862 and the clock tree 2,401. Most hold
buffers now sit behind the input ports and on the SI pins where a chain
passes from one leaf to the next. Not checked on run 37: the whole sign-off,
among it the clock checks and DRC.
