Leduc-ULU verification checks
=============================

Leduc-ULU is signed off by the sign-off command, which runs the testbench, equivalence, timing and the layout checks. The checks below judge the timing ECO's layout (``build/flow/eco``), which is the block as handed off, and the flow check judges the flow's reports. Four short scripts of the project cover what that command does not measure. Each runs from the project root through a make target in ``scripts/checks.mk``, prints one line per item and a last line of ``PASS`` or ``FAIL``, and exits non-zero on failure. A missing input file, a report that cannot be read, a line that cannot be parsed and a run that exceeds ``CHECK_TIMEOUT`` (1800 s) all count as failures. Work files go to ``build/checks``.

===========================  ==============================  =======================================================
Target                       Script                          Input
===========================  ==============================  =======================================================
``check-vt-mix``             ``scripts/vt_mix.tcl``          final DEF (``VT_MIX_DEF``) or database, kit LEFs
``check-clock-tree``         ``scripts/clock_tree.tcl``      final netlist, SPEF and ``constraints/func.sdc``
``check-four-state``         ``scripts/four_state_sim``      synthesized netlist (``FOUR_STATE_NETLIST``)
``check-four-state-rtl``     ``scripts/four_state_sim``      RTL files of ``design.json``
``check-scan-shift``         ``scripts/scan_shift_sim``      final netlist and the chain order file
``check-flow``               ``scripts/check_flow.py``       flow reports and logs, final DEF, pending lists
``checks``                   all but the RTL run
``check-selftest``           every script on a bad input     ``tests/cases`` and damaged copies in ``build/checks``
``check-flow-selftest``      the flow check on bad inputs    ``tests/cases`` and edited copies in ``build/checks``
``check-eco-selftest``       the ECO guard on a bad change   ``tests/eco_plant_resize.tcl``, routed database
``check-layout-selftest``    the rule and floorplan checks   faults planted by ``tests/cases/layout_faults.py`` in
                             on planted layout faults        copies of the ECO DEF
``check-pins``               ``scripts/check_pins.py``       pin order, LEF, netlist and Liberty views, ECO DEF, RTL
``check-pins-selftest``      the pin check on bad views      ``tests/cases/pins_moved_sop.txt``, edited LEF copies
===========================  ==============================  =======================================================

The simulator command is taken from ``SIM`` and its netlist options from ``SIM_NETLIST_FLAGS``. The timer is ``TIMER`` and the layout tool is ``OPENROAD``.

Threshold mix
-------------

The script reads the layout in OpenROAD and counts instances by the threshold suffix of their master (``_L``, ``_R``, ``_SL``). Macros and physical cells (taps, fillers, decaps) are counted apart and left out of the shares. A master that is neither and carries no suffix fails the check. LVT and RVT shares are reported as figures. The check passes when SLVT cells are at most 35% of the standard cells.

Clock tree
----------

The script reads the netlist, SPEF and functional SDC in the timer with propagated clocks, once at the slow corner (SS libraries) and once at the fast one (FF libraries). For ``clk_core`` it reports the rising-edge arrival at every register clock pin as minimum, mean and maximum insertion delay and as skew (latest late arrival less earliest early arrival), all in ps. Flops and macros are reported apart as well. The same figures are given for the port registers, which are the ``clk_core`` registers whose D comes from an input port or whose Q reaches an output port of the fabric, memory-controller and register interfaces (``CLOCK_PORTS``). Skew at the port registers is judged by sign-off, so this check sets no limit. It fails only when data is missing: an input file, the clock, a register arrival, or port registers.

Four-state simulation
---------------------

``tests/four_state_tb.sv`` runs the block from an unknown state in four-state logic. Both resets are held for their minimum lengths (16 ``clk_core`` cycles and 4 ``clk_reg`` cycles) and released. The testbench then reads ``ID`` and ``STATUS``, clears ``STATUS.CORE_RESET``, makes region 1 persistent, sets ``CONTROL.ENABLE`` and sends a fence, a write to a region that is not persistent, a persistent write and a malformed request, answering reads and persist completions as a memory controller would. Assertions are held off until both resets have ended.

Every ``clk_core`` cycle after release, at the falling edge, the control outputs must be known. The data outputs must be known in every cycle in which their valid is high. Write data is checked only on bytes whose strobe is set, because a header line carries unwritten lanes.

==================================================  ======================================
Output                                              Checked
==================================================  ======================================
``fab_req_credit``, ``fab_cpl_valid``               every ``clk_core`` cycle
``mc_rd_req_valid``, ``mc_rd_ready``                every ``clk_core`` cycle
``mc_wr_valid``, ``mc_wr_last``                     every ``clk_core`` cycle
``reg_ack``                                         every ``clk_reg`` cycle
``fab_cpl_data``                                    with ``fab_cpl_valid``
``mc_rd_req_addr``, ``mc_rd_req_tag``               with ``mc_rd_req_valid``
``mc_wr_addr``, ``mc_wr_strb``, ``mc_wr_tag``       with ``mc_wr_valid``
``mc_wr_data``                                      with ``mc_wr_valid``, strobed bytes
``reg_rdata``                                       with ``reg_ack``
==================================================  ======================================

A data output whose valid never rises fails, since the stimulus must reach it. Netlists run with the macro models of ``tb/macros`` and the kit's cell models. The kit ships RVT models only, so the make rule writes LVT and SLVT copies into ``build/checks/cells`` and gives every flop and latch output 10 ps. A register on a deeper clock branch then still samples the old value in a zero-delay run.

Scan shift
----------

``tests/scan_shift_tb.sv`` holds ``scan_en`` and ``test_mode`` at 1 and runs both clocks in phase at the scan rate (10 ns). All 16 chains are shifted at once. Each chain is flushed with zeros, a single one is shifted in, and the cycles until it reaches ``scan_out`` give the chain's length. A random pattern follows and must appear at ``scan_out`` after that many cycles. Because the scan flop (SDFH) has only QN, every flop inverts, so a chain of odd length returns the pattern inverted. The flushed level at ``scan_out`` must agree with that parity. The lengths are compared with the chain order file written by the stitch step (``SCAN_CHAINS``). Without that file they are measured up to 4096 flops.

A chain passes when its length matches, its polarity matches its length, and at least 64 pattern bits come out unchanged.

Timing ECO guard
----------------

``flow/eco/repair.tcl`` records every cell's master before the repair and compares after it. A new or removed instance, or a change of master that is more than a threshold swap of the same cell (the name less its ``_L``, ``_R`` or ``_SL`` suffix, with the same width and height), is a fault, and the script then exits with an error before it writes a database. It also fails when setup or hold is under zero at any of its corners (SS, TT, FF) after the swaps. ``make check-eco-selftest`` runs the script through ``tests/eco_plant_resize.tcl``, which changes one ``INVx1_ASAP7_75t_R`` into ``INVx2_ASAP7_75t_R`` after the repair. It passes only when the ECO exits 1, names that change as a fault and writes no database.

The ECO makes only threshold swaps, each on the sign-off's extraction: a clock buffer of a port register whose clock arrives more than 12 ps off the port registers' mean at SS, a cell on a setup path under 10 ps, a cell on a hold path under 3 ps, given a slower threshold only where its output has at least 30 ps of setup slack, and, where a path's data cells have no threshold left, a clock buffer or clock gate of its capture or launch register, kept only if the worst slack rises and the port registers' spread does not widen.

Flow results
------------

``scripts/check_flow.py`` reads what the layout flow wrote under ``build/flow`` and judges each item below. An item fails when its report or log is missing or holds a line that cannot be read. The key in the second column follows the sign-off pending list, so a row of the pending list (``tb/pending``, or ``signoff/pending`` where a project keeps it there; the release 1.1 layout has none) whose key matches ``leduc_ulu:CHECK`` or ``leduc_ulu:CHECK:ITEM`` (``*`` allowed in the item) turns a failure into ``OPEN``. A pending row without a reason is a failure.

=========================  ======================  ==========================================================
Item                       Source                  Fails on
=========================  ======================  ==========================================================
``routing:drc``            ``5_route_drc.rpt``,    any listed violation, a count above 0 at the router's last
                           ``5_2_route.log``       iteration, or violations the router leaves out of its count
``slack:setup``            ECO report              negative worst or total setup slack after the ECO
``slack:hold``             ECO report              negative worst hold slack after the ECO
``constrained:endpoints``  ``6_finish.rpt``,       a ``check_setup`` list that differs from the sign-off
                           sign-off configuration  configuration: inputs without a delay other than the reset
                                                   ports, unconstrained endpoints other than the allowed unread
                                                   inputs and the resets' first synchronizer stages, any other
                                                   warning, or no ``check_setup`` section
``placement:unplaced``     final DEF               a component that is not placed
``macros:legal``           final DEF, macro LEFs   a macro not placed, turned other than N or FN, outside the
                                                   die or overlapping another
``routing:unrouted``       final DEF               a net of two or more pins without wires
``grid:supply``            ``6_report.log``        a supply net of the DEF without the power-grid analysis line
                                                   that all its shapes are connected, or an unconnected node
=========================  ======================  ==========================================================

Setup and hold are read from the ECO's report (``build/flow/eco/report.txt``), the flow's last closure stage, which times the layout that is handed off on the sign-off's extraction. The flow's own final report times the layout before the ECO on the router's extraction, which reads up to 16 ps off the sign-off's.

The router leaves violations among cells, at supplies of pads, at fill and at blockages out of its count, and says so in one warning. These are real shapes on the die, so the check adds them to the count.

The allowed unread inputs and the reset crossings are read from ``signoff/leduc_ulu.common.toml``, so the flow check and the sign-off state one list. Each reset's first synchronizer stage is found by following its port's net in the final DEF.

Equivalence
-----------

``make equiv`` proves the netlist of the timing ECO's layout (``build/flow/eco/leduc_ulu.v``), the flow's last, equal to the RTL of ``design.json`` with both clocks, in CI and after ``make eco``. The macros are compared at their pins. The scan chains exist only in the layout, so ``scan_en`` is held at 0 and ``scan_out`` is taken off both designs. Only a proof passes: a difference, a run without an answer and a refused input all fail. ``make equiv-selftest`` changes one gate of a copy of the netlist and passes only when the difference is found. The tool settings are described in ``tools/README.rst``.

Release 1.1 against release 1.0
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

``make equiv-release`` compares release 1.1's RTL (commit 3a652bf) with release 1.0's (commit 1a4cac1) in the functional mode, with ``scan_en`` and ``test_mode`` held at 0. Both releases are taken from the repository with ``git archive``, so the target does not depend on the working tree. The block is compared unit by unit, because one search over the whole block found no relation between the registers within 1,665 s. Each of the seven units below the top (``ulu_ingress``, ``ulu_tracker``, ``ulu_tracker_media``, ``ulu_record``, ``ulu_buffers``, ``ulu_epoch``, ``ulu_regs``) is synthesized from release 1.1 and proved twice. The netlist is first proved equal to release 1.1's RTL with the clock gates kept as cells. A copy of it is then proved equal to release 1.0's RTL with every clock gate taken as the enable of the registers behind it. The two proofs chain. The top is proved the same way with the seven units as black boxes compared at their pins. Every unit's resets are held low together for 4 ``clk`` ticks at the start, and the top's for 16 ticks. The units that release 1.0 builds without a ``scan_en`` port (``ulu_ingress``, ``ulu_tracker_media``, ``ulu_record``, ``ulu_regs``) have that port tied to 0 in the release 1.1 copy, and the top's connections to it are removed.

The clock gate (``ICGx1_ASAP7_75t_L``) is a latch that is open while the clock is low, followed by an AND with the clock. With ``scan_en`` at 0, the gated clock rises exactly on the clock edges before which ``ENA`` was 1, and it cannot rise while the clock is high. A register on the gated clock therefore loads exactly when an enable register with the same enable would, provided that ``ENA`` meets the gate's setup check, which timing covers. A macro acts on an edge of a clock pin only while that port's enable pin is high (``ce_in`` on the SRAMs, ``wen_in`` for ``wclk`` and ``ren_in`` for ``rclk`` on the register files), and its state and read data hold otherwise. A gated macro port is therefore equal to an always-clocked one with the enable pin ``enable & (ENA | SE)``. ``scripts/macro_clock_enables.py`` makes this change in the proof copy of each netlist. It ties each gated macro clock pin to the gate's own clock and inserts the AND and OR cells. Release 1.1 and release 1.0 are then equal at the macro pins when, on every clock edge after the reset, the effective enable of each port is the same in both releases and every other input pin of the macro is the same. The check compares every pin on every edge, which is stricter than required.

The following are taken as given: the gate's latch behaviour as the kit's Liberty states it, the macro behaviour of the models in ``tb/macros``, and a power-up in which both reset ports are asserted together for at least their minimum lengths, so that every unit sees all of its resets low together for 4 ticks. Registers without a reset, and macro contents, may power up in any state (mode ``replace``). Glitches and clock crossings are not judged, because both clocks are listed with ``control_rule: off``.

=============================  ======================  ===============================
Unit                           Gated macro clock pins  Release 1.1 against release 1.0
=============================  ======================  ===============================
``ulu_ingress``                4                       proved, 25 s
``ulu_tracker``                0                       no answer, 1,328 s (exit 2)
``ulu_tracker_media``          2                       proved, 5 s
``ulu_record``                 0                       proved, 1 s
``ulu_buffers``                32                      proved, 29 s
``ulu_epoch``                  0                       proved, 7 s
``ulu_regs``                   0                       proved, 1 s
``leduc_ulu``, units as boxes  0                       proved, 1 s
=============================  ======================  ===============================

Every netlist was proved equal to release 1.1's RTL within 5 s. The whole run takes 24 minutes on 4 threads, 22 of them on ``ulu_tracker``. Because ``ulu_tracker`` has no answer, ``make equiv-release`` ends with ``FAIL``.

``make equiv-release-selftest`` changes the enable of the log write-data gate in ``ulu_buffers_sched.sv`` from ``old_beat_valid`` to ``hdr_valid`` and proves ``ulu_buffers`` alone. It passes only when the netlist still matches the changed RTL and the comparison with release 1.0 ends with a difference. The difference was found in 25 s, at ``u_sched.g_log[0].u_sram.u_macro.wd_in[127]``.

ENTRIES_PEAK's registered decode and write strobe
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

To shorten the metal-only patch's paths, ``ulu_regs_core`` registers ENTRIES_PEAK's address decode in two halves, each beside the address bits it compares, and joins them after the registers, and registers the write strobe from the DECODE state, since a write executes in the one cycle after it. ``make proof-peak-decode`` proves the module of commit 53f0e1c (one decode register, strobe from EXECUTE) and the working tree's equal at all twelve outputs in every cycle from a common all-zero start: a miter of the two in SymbiYosys, ``abc pdr``, with the clock gates modelled as latches on both sides (``tests/peak_decode``). It passed in 62 s at commit fd3740c. ``make proof-peak-decode-selftest`` puts ENTRIES_BUSY's address into the low half and passes only when an assertion fails; it failed at step 15. The twelve testbench runs pass on the new RTL.

The metal-only stage of release 1.2 (commit d83a621) checks each routing pass's nets against their cell pins (``flow/metal_eco/reach.py``): a pin counts as reached when a wire, patch or via of its net on one of the pin's layers touches one of its shapes. On the kept route of commit f7850a9's stage it listed exactly the open that the sign-off's LVS found (the scan input of ``u_regs.u_core.select[16]``), and on the routes of runs 69 and 71 it listed none. A net, cell, macro or wire statement that it cannot read stops the stage. It does not model pin shapes of rotated cells, which the layout does not use.

Surviving mutants
-----------------

The sign-off's mutant check of sign-off runs 55 and 60 (release 1.1 RTL, before and after the reset bypass change, which drew the same mutants) caught 28 of 30 mutants and 18 of 20 control mutants, and proved one more equivalent. The mutants are drawn from the RTL, so the gated registers brought new ones. The check of run 94 (release 1.3 RTL) caught 29 of 30 and 18 of 20. Its survivors were the free list's port-a term, the ring's group-8 free and the lookup's head-load term; the resets run no longer places its core resets where the free-list survivor had shown before. The late_persist run now opens with three wraps of the free list, which catch it, and the check of run 95 on that testbench caught 30 of 30 mutants and 18 of 20 control mutants. The check of run 104 (release 1.4 RTL, whose front end drew a new set) caught 29 of 30 mutants, proved one more equivalent (a clock gate's test enable held at 0), and caught 18 of 20 control mutants. Its survivors are the ring's group-30 slot clear, drawn again for the first time since release 1.2, and the two control survivors of run 94. All three stay listed.

=====================================================  ===============================================================
Mutant                                                 Outcome
=====================================================  ===============================================================
``ulu_ingress_freelist.sv`` line 105, port a's free    caught in run 95 by the late_persist run's slot wraps: busy
term of group 6's gate enable stuck at 0               group 6 (slots 96 to 111) takes no edge for a free on port a
                                                       alone, so on the next wrap writes 76 and 77 take the odd
                                                       slots 97 and 105 instead of 96 and 104. A slot's bank decides
                                                       whether its read-out waits for an incoming beat, so writes
                                                       72, 73, 76 and 77 reach the write port 21 cycles after their
                                                       request instead of 22, one wrap after writes that took 22
``ulu_buffers_ring.sv`` line 177, bit 4 of group 30's  not caught in release 1.2 nor in run 104: slot 964's busy
slot clear inverted                                    bit is cleared by every edge of group 30's gate except one
                                                       that frees slot 964, so the slot never reads busy. The slot
                                                       map is only read for the next three sequence numbers, and
                                                       the header window and record-queue limit keep every busy
                                                       slot within about 260 numbers of the next one, so slot 964
                                                       is free whenever its number comes round (an argument, not
                                                       a proof)
``ulu_buffers_ring.sv`` line 167, group 8's free       not caught (runs 94, 95, 104): a free in any group also clears
enable with ``slot_done_valid`` stuck at 1             the slot of group 8 with the same low bits, which by the same
                                                       argument is not in use when it is cleared
``ulu_ingress_lookup.sv`` line 266,                    not caught (runs 94, 95, 104), and equivalent: a ready entry at
``result_count != 0`` stuck at 1                       the read pointer implies a count above zero in every state
                                                       reachable from reset, because an entry is marked ready only
                                                       while it is queued and is cleared when it leaves. A
                                                       k-induction proof (depth 12, SymbiYosys) on a copy of the
                                                       lookup module with both properties as assertions passed; on
                                                       a copy without the clear of the ready mark the bounded check
                                                       fails both, so the proof can fail
=====================================================  ===============================================================

Of release 1.0's survivors only the lookup's equivalent one was drawn again. The next paragraphs describe how release 1.0's free-list survivor (busy bit 383) was killed.

The slot-group phase in ``late_persist`` concerns release 1.0's free-list survivor. From reset the free list hands out one slot from each group of eight in turn, so the phase holds the old-data persist completions of writes 47, 111 and so on to 495. Those writes take slots 376 to 383, and they stay held while the pool wraps twelve times. The held writes' new lines are then released and checked by the scoreboard. On a copy of the RTL with the mutant written in by hand, the design's free-list assertion fires first. With assertions compiled out, the scoreboard reports write 495's new line written with data that no pending write carries (seeds 1 to 20). The real RTL passes in Verilator and in the simulator. The phase depends on the slot order after reset. It follows the slot-wrap phase, whose three whole wraps leave the free list in that order.

The lookup mutant's equivalence was proved once by k-induction in SymbiYosys on the lookup module, with every input and SRAM output free, outside the project's make targets. The proof is not kept in the repository. The queue mutant's equivalence follows from the comparison above and was checked over all 64 values of ``count``.

Register port across a core reset
---------------------------------

The resets run opens with register accesses that a core reset meets. Each access is judged by the ``clk_reg`` edge at which its ``reg_ack`` rose at the port, counted from the fall of ``rst_core_n``. An access whose ``reg_ack`` rose before the fall or at one of the three edges after it is complete, and the reset must clear what it wrote. Any other access must be acknowledged once, after the reset, and must then have taken effect. A read must return its value either way. Every run also fails when ``reg_ack`` changes at the port other than at a rising ``clk_reg`` edge, when the host takes it at the fifth or a later edge after the fall while ``rst_core_n`` is still low, and when the host takes it with no access outstanding. The host issues a queued access in the cycle after ``reg_ack``, the earliest that the interface allows.

The first phase places the fall inside the host's own path delay. The host takes ``reg_ack`` and ``reg_rdata`` through 0.407, 0.9 or 1.5 ns, all inside the port's 1.8 ns output budget, so it samples the port that much and 10 ps more ahead of the edge. A core reset of at least 16 cycles falls 20 ps, 195 ps, three quarters of the path or the path less 10 ps ahead of the edge at which the host takes the acknowledge of a ``LOG_DATA_BASE`` write. The host has then sampled the acknowledge before the fall, while the front end samples the fall at that edge. Each point runs alone and again with a ``LOG_HDR_BASE`` write that the host issues in the cycle after the acknowledge. ``LOG_DATA_BASE`` must read 0 afterwards, and the second write must be acknowledged once, after the reset, and read back. The phase checks that each fall landed between the host's sample and the edge.

The second phase sweeps the fall over every ``clk_core`` cycle of a crossing and eight cycles past it, with 16- and 40-cycle resets, for a ``LOG_DATA_BASE``, ``CONTROL`` and ``REGION_CMD`` write and an ``ID`` read. A sweep fails unless some accesses are complete at the reset and some are carried out after it. Later in the run, 72 falls in an ``HDR_IDLE_CYCLES`` write or an ``ID`` read are judged the same way.

Release 1.3's RTL (commit 07d697f) fails the first phase at every point. Its ``reg_ack`` is masked by the ``rst_core_n`` port, which the host's path delay hides, and its front end then issues the acknowledged write again. The run reports ``reg_ack went to 0 at 539.357 ns, 3.980 ns after a clk_reg edge``, then ``reg_ack with no access outstanding``, ``LOG_DATA_BASE reads 00317a5c, expected 00000000``, and with the second write ``LOG_HDR_BASE reads 00000000, expected 00c40e93``. Skipping the first phase, release 1.3 fails the sweep with ``reg_ack rose 2 times for one access`` wherever the port masked an acknowledge that had risen. A copy of the current RTL that delays ``reg_ack`` by two more ``clk_reg`` registers fails with ``reg_ack taken at clk_reg edge 5 after rst_core_n fell``, and one that acknowledges a request taken while the core is in reset without carrying it out fails with ``LOG_HDR_BASE write acknowledged 8.020 ns after the fall, before the reset ended``. The resets run takes about 5 s in Verilator and 2 s in the simulator.

Register files
--------------

Each register-file wrapper asserts that no edge reads and writes the same address (``p_no_read_at_write``), because the two clock pins have their own gates and taps, so such an access would return old or new data by clock arrival. The assertion fires on a copy of the RTL forced to collide (``u_tracker_media.u_payload`` at address 27 and ``u_record_queue.u_rf`` at address 24), and on none of the twelve runs.

Listed weaknesses
-----------------

The log-full run cannot show all 512 write-data slots free at once at the ports, because at most 32 queued and 32 tracked writes hold slots. It shows instead that 1,200 rejections leave every later write performed, and that 16 rounds which fill every tracker entry and the queue behind them are performed whole.

In the resets run, a ``CONTROL`` or ``REGION_CMD`` write carried out after a core reset leaves the same register contents as one that the reset cleared, so for these two only the edge at which ``reg_ack`` rose, and the credits, tell the outcomes apart.

The check that ``reg_ack`` moves only at rising ``clk_reg`` edges holds in the RTL simulation, which has no delays, and would not hold on a netlist with delays. In the sweep the front end raises ``reg_ack`` no later than the second edge after the fall, so the third edge that the interface allows is reached only by a copy of the RTL with two more stages on the front end's synchronizer of ``rst_core_n``, which passes.

``ulu_tracker`` is not proved equal to release 1.0 (see Equivalence). The search ended without an answer after 1,328 s, and a second run with a budget of 5,400 s ended the same way after 3,101 s; no trace shows a difference at a port. Of release 1.0's registers, 554 found no partner: the 32 entries of the wake queue, which release 1.1 keeps behind a gate each, the per-entry address registers, which had one gate for each group of eight and now have one each, and the park slots. They have no reset, so they cannot be paired by their values after the reset. For this unit the gated registers are still compared with the registers they replace only by the testbench. The unit proofs hold all resets low together at the start, so ``ulu_regs`` relies on both reset ports being asserted together at power-up.

``ENTRIES_PEAK`` is checked against bounds taken from the ports: a write holds a tracker entry at least from its old-line read request to its new line's persist completion, and at most from its first beat to 8 cycles after that completion. The 8 cycles are the testbench's own allowance, since the interface does not say in which cycle an entry is given back. Where the bounds differ the exact value is not checked.

Bad inputs
----------

``make check-selftest`` runs each script on a bad input and passes only when every run ends with ``FAIL``.

==============================  ==============================================  ============================================
Case                            Input                                           Seen to fail with
==============================  ==============================================  ============================================
SLVT over the limit             ``tests/cases/vt_mix_slvt_heavy.def``            SLVT 3 of 5 cells, 60.00%
Layout missing                  a DEF path that does not exist                  missing layout
SPEF missing                    a SPEF path that does not exist                 missing input
Clock missing                   ``tests/cases/clock_tree_other_clock.sdc``       no clock ``clk_core``
Output without reset            ``tests/cases/four_state_unreset_output.sv``     ``fab_req_credit`` unknown from release on
Scan connection cut             copy of the netlist with one SI left open       chain 0 ``scan_out`` unknown after flushing
==============================  ==============================================  ============================================

``make check-flow-selftest`` runs the flow check on edited copies and passes only when the edited item fails with the edited figure in its detail.

==============================  ==============================================  ============================================
Case                            Input                                           Seen to fail with
==============================  ==============================================  ============================================
Router violations listed        ``tests/cases/route_drc_violations.rpt``         ``routing:drc``, 2 in ``5_route_drc.rpt``
Router count raised             ``5_2_route.log`` with the last count set to 3  ``routing:drc``, 3 at the last iteration
Supply not reported             ``6_report.log`` without the VSS line           ``grid:supply``, no report of VSS
Final report missing            no ``6_finish.rpt``                             ``constrained:endpoints``, not evaluated
ECO report missing              no ``report.txt``                               ``slack:setup``, not evaluated
ECO report garbled              ``after   setup_wns_ps n/a``                    ``slack:setup``, cannot read line 48
ECO report with a hold miss     hold set to -0.50 ps in the ``after`` line      ``slack:hold``, worst hold slack -0.5 ps
Endpoint not stated             an extra unconstrained endpoint                 ``constrained:endpoints``, not stated:
                                                                                ``fab_req_valid``
Allowed name dropped            configuration copy without ``reg_addr[1]``      ``constrained:endpoints``, not stated:
                                                                                ``reg_addr[1]``
==============================  ==============================================  ============================================

``make check-layout-selftest`` plants one fault in a copy of the ECO DEF for each case, runs the rule or floorplan script on it, and passes only when the script fails on the case's own item with the planted object in its detail. Each copy is deleted once checked.

==============================  ==============================================  ============================================
Case                            Planted fault                                   Seen to fail with
==============================  ==============================================  ============================================
Signal on a reserved track      an M6 wire on a reserved track                  ``reserved``, the net and its track
Supply on a reserved track      a ``VDD`` shape on a reserved M7 track          ``reserved``, ``VDD`` and its track
Padding missing                 a listed cell's neighbour moved against it      ``padding``, the listed cell
Clock trunk on M5               the trunk net with the most M6 and M7 wire,     ``clock_trunk``, the net at 0% on M6 and M7
                                moved to M5
Macro turned                    a log-buffer SRAM of a facing pair turned from  ``macros``, both macros without a partner
                                FN to N
Pin off its side                ``fab_req_valid`` moved to the east edge        ``pins``, the pin and its position
Cell in the keep-out            a register-unit cell moved into the keep-out    ``keepout``, the cell
Scan chain cut                  one SI pin left open                            ``scan``, the chain and the open pin
==============================  ==============================================  ============================================

Three of these passed before the scripts were mended: the scan check looked only at the chain ends and now walks every chain from ``scan_out`` back to its ``scan_in`` and compares the lengths with the chain file, the trunk rule now also fails a trunk net over 20 um with under 10% of its wire on M6 and M7, and the macro check now names each macro without a facing partner. The keep-out check looks at cells and pins, not at wires.

``make check-pins-selftest`` runs the pin check on an edited pin-order file and two edited LEF copies, and passes only when each fails on its own item alone: ``fab_req_sop`` moved, ``clk_core`` on M4 in the LEF, and an obstruction over the first reserved M6 track.

Until a final layout exists, both clock-tree cases stop at the missing netlist.

Results
-------

Every check below was run on the release layout that commit 40dddcb builds (run 42), with the scripts of commit a8fa10f. The self-tests were run on the same layout and passed, each case failing as listed above.

=========================  ===========================================  =============================================
Check                      Run on                                       Result
=========================  ===========================================  =============================================
threshold mix              ECO layout's DEF                             PASS, SLVT 8.20%, LVT 29.53%, RVT 62.28% of
                                                                        98,335 cells
clock tree                 ECO netlist and SPEF, SS and FF              PASS, ``clk_core`` flops 400.8 to 597.8 ps at
                                                                        SS, port registers 403.7 to 510.3 ps
four-state                 synthesized netlist                          PASS, every control output known from release
four-state                 RTL                                          PASS
scan shift                 ECO netlist, chain file of the tree stage    PASS, 16 chains of 1,284 to 1,297 flops and
                                                                        one of 128
floorplan                  ECO layout's DEF                             PASS, 35 macros in 16 facing pairs, 16 chains,
                                                                        65.3% utilization
floorplan                  placed layout (``3_place.def``) with the     PASS
                           placement stage's chain file
rules                      ECO layout's DEF                             PASS, see the integration notes
pins                       views, ECO layout's DEF and the RTL          PASS, 1,203 ports, 0 moved
flow results               flow reports, ECO report, final DEF          PASS, setup +5.37 ps and hold +3.93 ps on the
                                                                        ECO's timer, 0 router violations
=========================  ===========================================  =============================================

The first run of ``make signoff`` at commit 40dddcb ended SIGNOFF PASS and then stopped in the floorplan check, whose layer item took the grid's M7 via jogs beside the keep-out (up to 1.3 um) for straps. The rule script's per-net trunk item failed on two nets that feed clock gates only. Both scripts were corrected (commits a8fa10f and bf3049f) before the results above were taken.
