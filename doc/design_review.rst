Leduc-ULU design review
=======================

Each row is a case worked through the specification that failed, with the change that followed. The last column names the testbench run, model run or physical check that covers it.

.. list-table::
   :header-rows: 1
   :widths: 40 8 32 20

   * - Failing case
     - Severity
     - Fix or reason for none
     - Covered by
   * - An entry lives through an old-line read and two serial persists. With a 100-cycle read and 500-cycle persists it lives about 1,135 cycles, so 96 entries sustain one write every 11.8 cycles, although each persist alone is within 7 x ``TRACKER_DEPTH``.
     - high
     - The media latency bound applies to the whole entry lifetime: read + 2 x persist + the block's own share within 7 x ``TRACKER_DEPTH`` cycles. The share was estimated at 35 cycles and measured at 43, of which about 10 are the wait for a header line's other lanes, so the specification takes 45.
     - workload at the stated latencies
   * - A write to a line with a write in flight blocks every request behind it for the whole life of the first, so a fence on an idle region waits about 600 cycles.
     - high
     - A held write takes an entry in the waiting state behind its line's chain tail and keeps its credit until it wakes. Requests behind it flow.
     - same_line
   * - A header line flushed partly for a fence and again when its remaining lanes fill returns two completions under one tag, and the first marks the later records persisted. Lanes taken by writes to regions that are not persistent never fill.
     - high
     - A header line is closed and written once, persistence is kept per lane from the lane strobes in the tag, only persistent writes take lanes, and each header carries its sequence number.
     - header_lines
   * - At one fence per four writes a fence slot is held for an entry lifetime, so 16 slots cap the rate at 10.5 cycles per write.
     - medium
     - 32 fence slots.
     - fences, workload
   * - A single-ported region table needs a read and a write-back per fence. A write two cycles behind a fence on its region is stamped with the closed epoch, and two close fences lose an increment.
     - high
     - The lookup runs in order behind the ingress queue, at most one request every two cycles, with forwarding from every read-modify-write in flight.
     - pipeline model, fences
   * - Clock-gated tracker flops with their enable low through reset keep a stale valid entry, which holds a later write to that line for ever.
     - high
     - The enable of every gate of flops with a synchronous reset includes the synchronized reset, and the minimum reset length covers one gated edge.
     - resets
   * - A core reset alone, with the fabric and memory controller still live, lets unused credits overflow the ingress queue and a stale persist completion free a new entry.
     - high
     - The core reset is the channel reset. Link partners reset with it, and read data and persist completions are dropped while it is asserted.
     - resets
   * - The reset sweep clears a region that software set persistent during the sweep, and credits granted automatically after a core reset let writes pass unlogged.
     - high
     - Table access waits for the sweep, and credits are granted only after ``CONTROL.ENABLE`` is set, which a core reset clears.
     - resets, registers
   * - A write-data ring cannot stall at arrival, so one very late persist completion lets the ring pointer reach a line not yet released.
     - high
     - Write-data slots come from a free list. At most 160 of 512 are busy.
     - late_completion
   * - The tracker flops and comparators fill 64% of a 60 x 60 um block at 96 entries and need 70 x 70 um at 128, taller than the middle band.
     - medium
     - About 40 um2 per entry, placed long side west to east (60 x 65 um at 96 entries).
     - placed timing of the match path, floorplan check script
   * - The payload RF at the east end of the south row has no room for its pin channel.
     - low
     - The payload RF is placed below the keep-out, east of the north row.
     - floorplan check script
   * - A payload word with the fabric tag overflows 64 bits.
     - low
     - The region is taken from the line address and not stored, and no fabric tag is kept per write, because writes are posted.
     - workload, malformed
   * - Rails at 0.27 um pitch meet reserved M6 tracks at 0.256 um pitch, so about half of the rail via stacks land on reserved tracks.
     - high
     - Stack M6 vias land on free tracks through longer M5 landings, stack columns avoid reserved M7 tracks, and the rule script counts supply shapes.
     - rule-result script, signoff grid and ir
   * - A fixed log ring is overwritten while a record's epoch is still open, or hangs when a completion is late.
     - high
     - The media log is addressed by record sequence number in an area sized by software, kept from ``LOG_RECLAIM`` on. A full log gives a log-full error completion, not a stall.
     - log_full
   * - The idle timer writes a header line while a taken lane is still empty, and the record that fills the lane later is never written.
     - high
     - The timer closes the line to new lanes only. The line is queued once every taken lane is filled.
     - header_lines
   * - A write held behind a chain tail that frees in the compare or allocation cycle is placed behind an entry that is gone, and is never woken.
     - high
     - The registered tail is compared with the entries freed in those cycles, and a match cancels the hold.
     - same_line, pipeline model
   * - An asynchronous reset assertion reaches the synchronously reset flops at different times, and a completion register loading in that cycle captures a valid bit with a partly cleared tag.
     - high
     - Reset assertion and release are both synchronous.
     - resets
   * - A held write whose tail frees in its first allocation cycle, while the media side cannot take an allocation, stays at the head with its hold still registered. In a later cycle it is placed in the waiting state behind the freed entry and never wakes (pipeline model).
     - high
     - The hold register is cleared whenever its tail frees, in every cycle from the compare until the write leaves the head.
     - same_line, pipeline model
   * - A held write is checked against the log limit at the head but takes its sequence number at wake. Writes taking numbers in between, or a header line closed by the idle timer, carry it past ``LOG_RECLAIM`` and its old-data line overwrites a kept record (message model).
     - high
     - A write is checked when it takes its sequence number. A woken write that fails the check gets a log-full completion, returns its credit and frees its entry, which wakes the next write to its line.
     - log_full, message model
   * - A register write to a region row that lands between a fence's table read and its write-back is overwritten by the write-back, so the row matches neither order (pipeline model).
     - high
     - A register table access holds off new lookups and takes the port only when no fence read-modify-write is in flight.
     - registers, pipeline model
   * - A ``CONTROL.ENABLE`` write that is in the register crossing when ``rst_core_n`` falls is carried out after the sweep. The block then grants 32 credits with no region persistent, and writes to persistent regions reach the media unlogged.
     - high
     - A write of 1 to ``ENABLE`` is ignored while ``STATUS.CORE_RESET`` is set. Software clears ``CORE_RESET``, programs the regions and then sets ``ENABLE``.
     - resets
   * - After every take of a record sequence number the ring's ready signal stayed low for three cycles, so persistent writes were allocated at most every fifth cycle. The four frees that a header line's persist completion releases then waited 5.9 cycles on average for their next allocation, and the workload ran at 7.11 cycles per logged write against 7.0 (workload run, lifecycle probe).
     - high
     - The ready pipeline judges the sampled number and the two after it and counts the takes since its sample, so writes can be allocated every second cycle. The log-full flag is judged the same way.
     - workload, sequence model
   * - The specification did not say which wins when the idle timer expires in the cycle of a take. Taken first, a close would move the number past the three judged ones, and a take into a closed line would leave its lane out of the written header (architecture review of the ready pipeline).
     - high
     - None needed in the design: a take restarts the timer, so it cannot expire in that cycle, and ready falls in the cycle after an expiry. The specification now states it.
     - header_lines, sequence model (close and take inputs in every cycle). No directed case puts a write in the expiry cycle, and the sequence model has no property on closed lanes.
   * - For up to three cycles after a close the log-full flag still holds its judgment of an earlier number, and the head checks held writes in those cycles (architecture review).
     - medium
     - None: the number is at most three below the current one, which the test's margin covers at 32 entries (33 writes of four numbers and three lanes, 135 of 136). The specification now states it.
     - log_full
   * - Woken writes return their credits, so at a ``TRACKER_DEPTH`` above 32 more than 33 writes can pass the log-full test before taking their numbers, and the fixed margin of 136 no longer covers them. Above 32 entries the 32-deep wake queue can also overflow (architecture review).
     - medium
     - Open for depths above 32. At the built depth of 32 every such write holds a tracker entry, so at most 33 are outstanding and the wake queue cannot overflow. A larger depth needs a margin of 4 x (``TRACKER_DEPTH`` + 1) + 3 and a wake queue of ``TRACKER_DEPTH``.
     - none at depths above 32, which are not built
   * - The specification listed ``LOG_RECLAIM`` as static while traffic runs, while software must advance it during traffic (architecture review).
     - medium
     - The specification now lists it apart: it is advanced while traffic runs and reaches the test one to three cycles late, which can only reject a write early.
     - log_full
   * - Found by the architecture review and left as they are: the log settings other than ``LOG_RECLAIM`` are not guarded against a write during traffic, which the interface leaves to software; the statement of the block's share is a measurement on the workload run and is not derived from a 7-cycle spacing (the derived header-lane wait would be 10.5 cycles, the measured one is 4.6, because allocations come in bursts when the tracker is full); the two-cycle cadence is a peak that a slot-group boundary stretches by a cycle; above 64 entries the new-line flush-order queue is not reserved.
     - low
     - None at the built depth of 32. A core reset clears the ring with the rest of the block, and the memory channel resets with it (interface document, Resets), so no completion from before the reset reaches the ring.
     - workload, resets
   * - The clock gating text said the macro gates leave the reset out because an edge in reset would access the macro, while it also said a macro does nothing on an edge without an access (clock-gating review).
     - low
     - The text now gives the reason that holds: every access register resets to 0, so a macro sees no edge in reset, and a macro has no state that a reset clears.
     - resets, four-state simulation
   * - One gate a port of a register file needs a clock pin a port, which the specification did not state (clock-gating review).
     - low
     - Both register files have ``wclk`` and ``rclk``, each with its own gate, and the specification says so.
     - workload (payload and flush-order queue traffic), sign-off gate-level simulation
   * - A read and a write of one register-file address in one edge, on two gated clocks of different delay, return what the first edge decides (clock-gating review).
     - low
     - None. The two pins had their own buffers and taps before the gating, so the case is not new. The macro's model returns the old word. No assertion shows that the design never does both in one edge, which is listed as a weakness in the verification document.
     - none
   * - A wide register with two updates (a load and a later clear or stamp) gated on its main load alone would lose the second update, so a fence would never complete or a slot never be freed (clock-gating review).
     - high
     - Registers with two updates are gated on the OR of both with the data selected (busy maps, lookup result stamps) or stay ungated (fence wait vectors keep their own per-slot gates, entry flags, counters and state). Every gated register loads on exactly its old condition.
     - fences, late_persist, header_lines, workload
   * - Synthesis built the core reset synchronizer's test bypass as (!``test_mode`` | ``rst_core_n``) & (``test_mode`` | stage 2) & (``rst_core_n`` | stage 2). With ``test_mode`` at 0 the last term is not blocked, so the reset port reached the units' reset copies and 345 clock-gate enables past the synchronizer (sign-off crossings check, run 56).
     - high
     - Every test bypass of a reset, at both synchronizers and at the five unit copies, is an ``ulu_test_bypass`` of two kept AND terms and their OR, so the port meets only the synchronizer's first flop and the test-side AND.
     - sign-off crossings check, resets
   * - A gate's reset term taken from another reset copy than its flops' reset would leave the gate open in the first cycle after release (clock-gating review).
     - medium
     - Every reset term in a gate enable is the ``rst_n`` of the module that holds the gated flops, the same net as their reset.
     - resets
   * - Gates with an unknown enable at power-up pass an unknown clock, and flops without reset could leave control outputs unknown (clock-gating review).
     - medium
     - Every gate of control state has the reset in its enable. Flops without reset hold data only, as before the gating.
     - four-state simulation, resets
   * - A gate whose enable comes from the other clock domain could make a runt clock for every flop behind it (clock-gating review).
     - high
     - Every enable is from its own domain: the register front end's gate is enabled from its own state and ``reg_req`` on ``clk_reg``, and the core's gates from core state. The crossing's data registers load only while the other side holds them.
     - sign-off crossings check, registers, resets
   * - The write port's text said ``mc_wr_ready`` drives only the gates and the valid flop, which left ``mc_wr_last`` out of the count (clock-gating review).
     - low
     - The text names the ``mc_wr_last`` flop, which loads on the beat pop without a gate.
     - backpressure
   * - With every gate open in shift, all 35 macros are clocked with the random access values of the pin-channel scan flops (clock-gating review).
     - low
     - None. The macros were clocked on every edge before the gating, so shift behaves as before. Macro contents after a scan test are undefined, and the region-table sweep after a core reset clears the table.
     - scan-shift simulation
   * - Macro clocks through a gate arrive later than the flops that drive the SRAM inputs, which need about 50 ps of hold, and the gate's enable is checked earlier than the macro's own access setup (clock-gating review).
     - high
     - Each macro gate feeds the macro through the pin buffer, and the gate's clock pin moves up the register tree until the inputs meet hold, as far as the setup of the inputs and of the gate's enable allows.
     - sign-off slack at SS, TT and FF in both modes
   * - Skew between gated and ungated flops (the match path's launch registers, port registers behind gates, paths between gated and ungated groups) costs setup and hold, and the clock insertion delays that integration must know change (clock-gating review).
     - medium
     - Judged at the clock-tree stage and closed by the flow and the timing ECO. The integration notes give the insertion delays of the release layout.
     - sign-off slack, clocks and port-skew checks
   * - The ENTRIES_PEAK patch, mapped onto spares spread over nine islands, ran twelve x1 gates from ``entries_busy`` over about 790 um of wire into the peak register: -1,158.6 ps of setup at SS and 118 slew violators on its extraction (spare-cell review).
     - high
     - The count is registered beside the register port before it is compared (RTL), the patch is mapped for delay against its own constraints, and the register port's spares are two large islands at the read data. After a second miss (-640.5 ps) the address decode and the write strobe are registered beside their sources (RTL, proved unchanged at the ports), the mapping is timed at 400 ps, and the spares are assigned over all islands by wire length weighted by path depth and by the clock skew between spare flops, with annealing. After a third miss (-55.5 ps) the assignment anneals a model of the patch's timing, built from the spares' Liberty arcs and the base extraction's arrivals, required times and clock arrivals (specification Metal-only changes).
     - ``make metal-eco`` timing report on the extraction, sign-off slack and electrical of release 1.2
   * - Long patch nets driven by x1 spares exceed the kit's 320 ps slew limit, and the flow had no timing step after the metal-only change (spare-cell review).
     - high
     - ``make metal-eco`` times the patched layout at SS and FF on its extraction, and the timed assignment counts each patch net's slew above 240 ps. The slew misses that remained before it were on the rerouted tie nets of the large islands; see the next row.
     - ``make metal-eco`` timing report, sign-off electrical of release 1.2
   * - A large island has one tie cell for its 181 inputs. Once the patch takes some of its spares, the tie net is routed again, and the router's chain gave the remaining inputs up to 381 ps of slew at SS (analysis of the metal-only layout of run 65 and its successor).
     - high
     - A rerouted tie net keeps at most 60 inputs; the rest move to the outputs of the island's free spare buffers, at most 30 on each, whose inputs stay on the tie net (specification Metal-only changes). A later base would give a large island one tie cell for each 24 cells.
     - ``make metal-eco`` apply log and timing report, sign-off electrical of release 1.2
   * - The detailed router checks its new wires against the held nets' shapes but not for corner spacing, so the metal-only layout of run 65 had 59 corner-spacing violations (sign-off routing and drc).
     - high
     - After each routing pass the stage checks the spliced layout around the change and frees the small held nets that violations between a new and a held wire name for the next pass. Where a new wire's end still meets a held wire's corner in the kept pass, the end is extended into a parallel run, checked against the nearby shapes (specification Metal-only changes).
     - ``make metal-eco`` route log, sign-off routing and drc of release 1.2
   * - The line-end step judged two corners clear by their diagonal distance, but the rule check flags a pair that is closer than the rule both across and along the track: an extension on M3 made a new corner 18 nm by 18 nm from a held wire, against 20 nm. On M5, a new wire's end could not be extended into the deck's 44 nm run without meeting another net's line end (sign-off routing of the metal-only layout of run 75).
     - high
     - Corner spacing is modelled as the rule check counts it. Where the new wire's end is blocked, the held wire's end is extended instead, and up to three line-end rounds each take the markers that the one before left (specification Metal-only changes).
     - ``make metal-eco`` route log, sign-off routing of release 1.2
   * - A freed held net can come out of a routing pass short of one of its pins: once the router stopped on it (DRT-0206), and once it passed a route that ended 1.2 um short of a flop's scan input, which only the sign-off's LVS found (analysis of the metal-only layouts of release 1.2).
     - high
     - A net whose pin the router loses is held again and the passes go on. After each pass ``flow/metal_eco/reach.py`` checks every routed net's cell pins against its wires and vias; a freed net with a pin not reached is held again, and such a pass is kept only if every pass has an open.
     - ``make metal-eco`` route log, sign-off lvs and parasitics of release 1.2
   * - Held at M5 and below, the patch could not be routed, and two of the read data's old D nets already had wires on M6 and M7, so the frozen layers could never have held (spare-cell review).
     - high
     - The changed nets may use M1 to M7; only M8, M9, V7 and V8 are frozen, with the reason in the specification. Held nets that a routing pass frees are counted by the frozen check's ``nets_rerouted``.
     - sign-off frozen of release 1.2
   * - The register-port islands, spread by k-means over the whole register core, lay up to 100 um from the read mux, and the change took 93 spares from nine islands, emptying a tracker island and the ``clk_reg`` island of complex gates (spare-cell review).
     - medium
     - Two islands of four times the size sit on the ``cross_rdata`` registers; the patch takes its islands by distance from its centre, and spare flops of another clock are never taken.
     - ``make metal-eco`` (islands taken), run record of release 1.2
   * - A patch input taken from the nearest buffered copy could be the middle of a hold-buffer chain, which delays on purpose (spare-cell review).
     - medium
     - Hold buffers' outputs are no longer taken as copies of a net.
     - ``make metal-eco`` apply log
   * - ENTRIES_PEAK's timing against ENTRIES_BUSY could be read two ways, and the access type was not one of the table's (spare-cell review).
     - medium
     - The interface states the timing in core cycles, with the registered copy, and names the access RO/WL. The testbench's 8-cycle allowance on when an entry is given back stays a listed weakness.
     - registers, workload and resets runs
   * - The base layout of release 1.2 is new, so building ENTRIES_PEAK in metal saves no mask of this release (spare-cell review).
     - low
     - None. Release 1.2 proves the metal-only path on a base that will be fixed, so that the first change after the base layers are made follows a path that has been signed off once.
     - sign-off of both layouts
   * - A write rejected for a full log keeps its write-data slot until the next core reset; about 430 rejections in one core-reset era run the free list dry (testbench work for release 1.2).
     - high
     - The tracker returns the slot of every rejected write in the cycle after it leaves the head, on a third free port of the free list, so a free on either other port in the same cycle is also taken. The other ways out of the block were checked: performed writes free on the read-out of the new line, a missing second beat frees at once, and fences, malformed requests and stray beats take no slot.
     - log_full run (600 rejections in bursts, then 200 writes after ``LOG_RECLAIM`` moves, 1,200 rejections in all), fails on release 1.2's RTL
   * - A register access whose acknowledge the core had raised when ``rst_core_n`` fell was acknowledged during or just after the reset, and its write was lost, because the acknowledge synchronizer had caught the short level before the core reset cleared it (k = 14 to 30 core cycles after the request, 16-cycle reset).
     - high
     - The front end samples ``rst_core_n`` through its own synchronizer and raises the ``reg_ack`` register only while that sample is high. An access so acknowledged is complete. ``reg_ack`` can still rise at the first three ``clk_reg`` edges after ``rst_core_n`` falls, and the interface states that the reset then clears what the access wrote. An access that the synchronized reset meets first is issued again after the reset and acknowledged once.
     - resets run, crossing sweep: every core cycle of the crossing, 16- and 40-cycle resets, for ``LOG_DATA_BASE``, ``CONTROL``, ``ID`` and ``REGION_CMD``; fails on release 1.2's RTL
   * - With ``reg_ack`` masked by the ``rst_core_n`` port (release 1.3), a fall inside the host's path delay before the edge at which the host takes ``reg_ack`` let the host take the acknowledge while the front end, from its synchronizer's sample at that edge, issued the access again. The second acknowledge was taken for the host's next access, which the front end had dropped, so an acknowledged write was never carried out.
     - high
     - ``reg_ack`` is a ``clk_reg`` register again, and no path runs from ``rst_core_n`` to an output. Whether an access is complete is decided once, when that register is raised, from the synchronized reset, and a request in the cycle after ``reg_ack`` is always taken.
     - resets run, host-path phase (host paths of 0.407, 0.9 and 1.5 ns, falls inside the path, with and without a next access); fails on release 1.3's RTL
