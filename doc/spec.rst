Leduc-ULU specification
=======================

Leduc-ULU is the undo-log unit of one DDR5 channel of the persistent-memory fabric controller. For each remote write into a persistent region it reads the old line, builds an undo record (line address, region, epoch, CRC-32), writes the record to the media log area and releases the new line only after the record has persisted. A fence closes a region's epoch and is acknowledged once every logged write of that epoch has persisted. The block is one flat level, ``leduc_ulu``, on the ASAP7 kit at 1.4 GHz. What is seen at its ports and registers is in the Leduc-ULU interface document, which this one does not repeat.

Parameters
----------

=================  =======  ==============================================================
Name               Value    Description
=================  =======  ==============================================================
``TRACKER_DEPTH``  32       tracker entries, set from the first cell count. The RTL is sized
                            for 32: above 32 the log-full margin of 136 no longer covers the
                            writes that passed the test, and the 32-deep wake queue can
                            overflow (design review).
credits            32       ingress queue entries and fabric credits
fence slots        32       fence tracker slots
write-data slots   512      two banks of 256 lines
log slots          1024     four banks of 256 lines, one per record sequence number mod 1024
header lines       256      four lanes each, one lane per record
=================  =======  ==============================================================

Entry indices are 7 bits wide at every depth.

Clocks, resets and modes
------------------------

``clk_core`` (0.714 ns) clocks everything but the register front end, which runs on ``clk_reg`` (4.0 ns). The two are asynchronous. In the ``scan_shift`` mode both clocks run at 10 ns with ``scan_en`` and ``test_mode`` at 1.

Each reset port feeds a two-flop synchronizer (``ulu_reset_sync``) in its own domain, whose output is the domain's synchronous reset. Assertion as well as release is synchronous. An asynchronous assertion would reach the D inputs of the synchronously reset flops at different times, and a completion register loading in that cycle could capture a valid bit with a partly cleared tag. Every other flop resets synchronously, because the kit's scan flops have no asynchronous reset. In ``test_mode`` the synchronizer is bypassed and the port drives the internal reset directly. Each bypass, here and at the units' reset copies, is an ``ulu_test_bypass``: two kept AND terms, ``test_mode`` with the test side and its complement with the functional side, and their OR. Written as a plain choice, synthesis was free to build it with a third term that reads the port and the synchronizer together, which ``test_mode`` at 0 does not block, so the port reached the units' reset copies and the gate enables past the synchronizer. The kept terms leave the port only the synchronizer's first flop and the test-side AND.

Clock gates (``ulu_clock_gate``) clock every macro port and every wide register that loads under one enable, so these see an edge only when they load. Each macro clock pin has its own gate in its wrapper, enabled by the access of its port (``ce`` of an SRAM on ``clk``, ``wen`` on a register file's ``wclk`` and ``ren`` on its ``rclk``), because the macro's clock pin draws its energy on every edge whether or not the macro is selected. Every macro input, the access included, comes from a register in the macro's pin channel, so the gate's enable comes straight from a flop. A macro does nothing and holds its read data on an edge without an access, so a gated edge changes nothing that the design reads. Register gates cover entries and fields of at least about eight flops, and the enable of each is the load that the register had before. Every gate takes ``scan_en`` as its test enable, so every flop and every macro is clocked while shifting.

The enable of a gate whose flops have a synchronous reset includes the synchronized reset, so those flops see at least one edge while reset is held. Gates of flops without a reset leave the reset out, because those flops held their value through reset before they were gated and an edge in reset would load them. The macro gates leave it out too. Every access register resets to 0, so a macro sees no edge while reset is held, and a macro has no state that a reset clears. The minimum reset lengths in the interface document cover the synchronizer, that gated edge and the synchronizers of the register crossing.

Core reset alone clears the tracker, the fence slots, the ingress queue and the core half of the register crossing. The front end sees the reset through its own synchronizer of ``rst_core_n``. It decides once, when the acknowledge comes back from the crossing, whether the access is complete: it raises the ``reg_ack`` register only while the synchronized reset is high, and an access so acknowledged is complete, even if the reset has already fallen at the port. Where the synchronized reset is low first, the front end drops its request and issues the access again once the core is out of reset and the acknowledge is low, so the access is acknowledged once, after the reset. A request in the cycle after ``reg_ack`` is held until the access has closed and is never dropped. Register reset alone clears the front end only. The core completes any access that it had already seen and drops its acknowledge when the front end's request falls.

Units
-----

=================  ===================  ======================================================================
Unit               Top module           Contents
=================  ===================  ======================================================================
ingress            ``ulu_ingress``      link registers, 32-entry ingress queue, write-data slot free list,
                                        region epoch table with lookup, forwarding and reset sweep, head
                                        register, credit counter
tracker            ``ulu_tracker``      entry flops (line address, valid, state, chain predecessor, tail), the
                                        one-cycle match, allocation, wake, the media side of each entry
                                        (``ulu_tracker_media``: payload RF, read issue, persist decode, release)
record             ``ulu_record``       CRC-32 over header fields and the old line, header assembly
buffers            ``ulu_buffers``      log buffer, record headers, write-data buffer, two flush-order queues,
                                        write-port scheduler, record sequence and header-line ring
epoch              ``ulu_epoch``        32 fence slots with wait vectors, completion arbitration onto
                                        ``fab_cpl_*``
regs               ``ulu_regs``         ``clk_reg`` front end, four-phase crossing, registers
=================  ===================  ======================================================================

Shared wrappers: ``ulu_sram_256x128``, ``ulu_sram_256x34``, ``ulu_rf_128x64``, ``ulu_rf_64x64``, ``ulu_clock_gate``, ``ulu_sync``, ``ulu_reset_sync``. Every port of the block is registered in the unit that owns it, and no path runs from an input port to an output port.

Write and fence flow
--------------------

1. Arrival. Link beats are registered. A header enters the ingress queue in arrival order. Write data goes at once into a write-data slot taken from the free list, because arrival cannot stall. At most 160 of the 512 slots are ever busy (32 queued, 128 tracked).
2. Lookup. Requests behind the queue are classified in order, one every two cycles at most, so that a fence's read and its write-back each get a table port cycle. A write is stamped with its region's epoch and persistent bit. A fence reads its region's epoch and writes it back incremented. Every read-modify-write still in flight forwards its new epoch to a later lookup of the same region. The lookup stalls when register access or the sweep holds the table port. The queue absorbs the stall.
3. Head. The classified request is registered in the head register. In one cycle its line address is compared with every valid tracker entry and the OR of the matches is registered as the hold, with the index of the matching entry that is its line's chain tail. A held write takes an entry in the waiting state behind that tail, and its credit is withheld until it wakes. Requests behind it keep flowing. At most one request leaves the head every two cycles, so an entry written by one allocation is in the flops before the next compare.
4. Allocation. An active write is passed to the media side. A persistent write takes the next record sequence number, its log slot and header lane, writes its payload word and issues its old-line read with the entry index as tag. A write to a region that is not persistent skips steps 5 and 6.
5. Record. The old line returns in two beats into the log buffer while the record builder runs the CRC. The 128-bit header goes into its lane of the header buffer. The old-data line is queued for the write port. A header line is queued when its lanes are closed and filled (see the interface document).
6. Release. Once the old-data line and the record's header lane have both returned persist completions, the new line is queued for the write port. Its write-data slot returns to the free list once the line's second half has been read out of the write-data buffer to the port. A write rejected for a full log returns its slot in the cycle after it leaves the head.
7. Free. The new line's persist completion frees the entry, wakes the entry chained behind it and clears the entry's bit in every fence slot.
8. Fence. A fence at the head takes a fence slot and snapshots its wait vector: every valid entry of its region, waiting entries included, less entries freed in that cycle and the next. An empty vector is acknowledged at once. Otherwise the completion goes out once the vector is empty.

A write at the head is held only if the chain tail that it matched is still valid when it is allocated. The tail index registered at the compare is checked against the entries freed in the compare cycle and in the allocation cycle. On a match the hold is cancelled and the write is allocated as active, since its predecessor has gone and nothing would ever wake it.

Unit interfaces
---------------

The signals below connect the units inside ``leduc_ulu``. A valid signal is a one-cycle pulse unless a ready is listed. All are on ``clk_core``.

Ingress to tracker (head)

=============================  ===  ===============================================================
Signal                         Dir  Description
=============================  ===  ===============================================================
``head_valid``                 out  head register holds a classified request
``head_kind[1:0]``             out  0 write, 1 fence, 2 malformed
``head_line[33:0]``            out  line address (a fence's region is bits 33:24)
``head_epoch[31:0]``           out  write: stamped epoch. Fence: the epoch it closes.
``head_persistent``            out  region is persistent
``head_wdata_slot[8:0]``       out  write-data slot of a write
``head_tag[15:0]``             out  fabric tag
``head_taken``                 in   the tracker takes the head in this cycle. It is never high in
                                    the first cycle of ``head_valid``, because that cycle is the
                                    compare.
``credit_return[1:0]``         in   credits to return in this cycle (0 to 2)
``wdata_free_valid``           in   a write-data slot is free again (from the media side)
``wdata_free_slot[8:0]``       in   the slot
``wdata_reject_valid``         in   the slot of a write rejected for a full log is free again, one
                                    cycle after the write left the head
``wdata_reject_slot[8:0]``     in   the slot
=============================  ===  ===============================================================

Tracker to media side (inside the tracker unit, ``ulu_tracker_media``)

=============================  ===  ===============================================================
Signal                         Dir  Description
=============================  ===  ===============================================================
``alloc_valid``                out  an entry becomes active (from the head or a wake), at most one
                                    every two cycles
``alloc_entry[6:0]``           out  entry index
``alloc_persistent``           out  take a record
``alloc_line[33:0]``           out  line address
``alloc_epoch[31:0]``          out  stamped epoch
``alloc_wdata_slot[8:0]``      out  write-data slot
``alloc_ready``                in   the media side can take an allocation now (log slot, header
                                    lane and queue space free)
``log_full``                   in   a persistent write allocated now would be rejected
``free_valid``                 in   an entry's new line has persisted, within three cycles of its
                                    ``mc_pc_valid``
``free_entry[6:0]``            in   the entry
``line_rd_entry[6:0]``         in   line-address read port, registered result one cycle later
``line_rd_line[33:0]``         out  the entry's line address
=============================  ===  ===============================================================

Tracker to epoch

=============================  ===  ===============================================================
Signal                         Dir  Description
=============================  ===  ===============================================================
``fence_valid``                out  a fence leaves the head and takes a slot
``fence_region[9:0]``          out  its region
``fence_epoch[31:0]``          out  the epoch it closes
``fence_tag[15:0]``            out  its tag
``fence_wait[DEPTH-1:0]``      out  snapshot of the wait vector
``fence_ready``                in   a fence slot is free
``err_valid``                  out  an error completion from the head
``err_kind[3:0]``              out  completion kind (2 malformed, 3 log full)
``err_region[9:0]``            out  request's region
``err_tag[15:0]``              out  request's tag
``err_ready``                  in   the error can be taken
``free_*``                     out  the media side's free, passed on
=============================  ===  ===============================================================

Media side and ingress to buffers

=============================  ===  ===============================================================
Signal                         Dir  Description
=============================  ===  ===============================================================
``wd_wr_valid``                in   ingress writes half a line into the write-data buffer. Never
                                    stalls, so it wins every bank conflict.
``wd_wr_slot[8:0]``            in   slot
``wd_wr_half``                 in   0 bytes 0 to 31, 1 bytes 32 to 63
``wd_wr_data[255:0]``          in   data
=============================  ===  ===============================================================

The media side (``ulu_tracker_media``, ``ulu_record``, ``ulu_buffers``) owns every ``mc_*`` port and agrees its inner signals among its own modules.

Register interface

=============================  ===  ===============================================================
Signal                         Dir  Description
=============================  ===  ===============================================================
``enable``                     out  ``CONTROL.ENABLE``
``tbl_req``                    out  region table access, held until ``tbl_done``
``tbl_write``                  out  1 write, 0 read
``tbl_region[9:0]``            out  row
``tbl_wdata[33:0]``            out  {spare, persistent, epoch}
``tbl_done``                   in   access done, pulse
``tbl_rdata[33:0]``            in   row read, valid with ``tbl_done``
``sweep_done``                 in   the reset sweep has ended
``log_data_base[23:0]``,       out  log configuration, static while traffic runs
``log_hdr_base[23:0]``,
``log_size_log2[4:0]``,
``hdr_idle_cycles[7:0]``
``log_reclaim[31:0]``          out  first record to keep, advanced by software while traffic runs
``log_seq[31:0]``              in   next record sequence number
``entries_busy[7:0]``          in   tracker entries in use
``evt_write``                  in   a write took an entry
``evt_fence``                  in   a fence completion was sent
``evt_error``                  in   an error completion was sent, or a beat dropped
``evt_log_full``               in   a log-full rejection
``evt_malformed``              in   a malformed request or dropped beat
=============================  ===  ===============================================================

Region epoch table row: bit 33 spare, bit 32 persistent, bits 31:0 epoch. Region bits 9:8 select the macro and bits 7:0 the row.

Memories
--------

All 35 macros are the kit's fakeram models behind the project's wrappers. Read data comes 218 ps after the clock from a typical-only view (10% derate at sign-off), so read data is registered before any logic beyond one mux level, and every macro input comes from a register in the macro's pin channel.

==================  ======================  =====  =============================================
Use                 Macro                   Count  Organization
==================  ======================  =====  =============================================
Log buffer          ``fakeram_256x128``     16     4 banks of 4 lanes, 1,024 lines of 512 bits
Record headers      ``fakeram_256x128``     4      4 lanes, 256 lines of four 128-bit headers
Write-data buffer   ``fakeram_256x128``     8      2 banks of 4 lanes, 512 lines
Region epoch table  ``fakeram7_256x34``     4      1,024 rows of 34 bits
Tracker payload     ``fakeregfile_128x64``  1      1R1W, one word per entry
Flush-order queues  ``fakeregfile_64x64``   2      1R1W, record lines and new lines
==================  ======================  =====  =============================================

The region epoch table powers up unknown. A core reset starts a 256-cycle sweep that writes every row to 0 in all four macros at once. Register access to the table waits until the sweep has ended.

Protocol models
---------------

Three Murphi models in ``model/`` check the protocol at the smallest size at which requests collide. ``make model`` translates each with Rumur, compiles it and runs it, and fails when any of them reports an error, a failed invariant or liveness property, or a deadlock.

The message model (``ulu_messages.m``) has two lines of one region, two tracker entries, one fence slot, two credits, a header ring of two lines of two lanes and four log slots. The fabric sends writes and fences against its credits. The block loads the head, compares it with the chain tail, takes waiting or active entries, issues the old-line read, writes the old-data line, fills and closes header lines, releases the new line, frees and wakes entries, and snapshots and acknowledges fences. The memory controller returns reads and persist completions in any order. Software may leave ``LOG_RECLAIM`` where it is or advance it past records whose new line has persisted, and each write is classified as persistent or not. A completion or read return that the receiving entry or header line does not expect is an error. The model checks that every in-flight write owns one entry, that only one entry per line is active, that a waiting write has a valid predecessor on its line, that the logged old data is the new data of the previous performed write to the line, that a new line reaches the media only after its old-data line and header lane, that new lines of one line reach the media in arrival order, that a record is never overwritten while ``LOG_RECLAIM`` keeps it, that a fence is acknowledged only after every earlier write of its region has persisted and in arrival order, and that every request drains.

The pipeline model (``ulu_pipeline.m``) steps one ``clk_core`` cycle per rule, with an arrival, a persist-completion free, a register table write and ``alloc_ready`` as the inputs of each cycle. It holds two regions with one line each, two entries, two credits and one fence slot. The table port takes, in this order, a fence write-back, the reset sweep, a register access and a lookup read. A lookup read is classified in the next cycle with forwarding from both write-back stages, and a fence writes back three cycles after its read. The head register compares in its first cycle, registers the hold and the tail, and leaves at the earliest in the next cycle. A wake has the allocation slot before the head, and at most one allocation is made every two cycles. A fence snapshot is registered when the fence leaves the head and enters the slot one cycle later. The model checks that each write is stamped and each fence closes the epoch of its region in arrival order, that the table holds that epoch whenever no fence is in flight on the region, that no waiting write is left behind a freed entry, that a fence slot holds exactly the earlier entries still in flight, and that every request drains.

The sequence model (``ulu_sequence.m``) steps one ``clk_core`` cycle per rule and holds the media side's record sequence number with the resources that a number needs: four log slots, two header lines of two lanes, a flush pointer and a record queue of four places. Its inputs in each cycle are an allocation attempt, a freed log slot, a persisted header line, a flush, a record-queue pop and the idle timer. The ready pipeline samples the current number's slot group, header lines and window, judges the sampled number and the two after it, and marks the number ready after counting the takes since the sample, as the ring does (see Unit details). The model checks that a take never finds its log slot busy, that lane 0 never finds its header line busy or beyond the window, that the record queue is never reserved beyond its size, that the log-full flag read at an allocation is exactly the test of the current number, and that a write can always be allocated or rejected.

=====================  ==========  ===========  ========
Model                  States      Rules fired  Run time
=====================  ==========  ===========  ========
``ulu_messages``       6,422,510   22,556,095   100 s
``ulu_pipeline``       112,977     1,625,014    9 s
``ulu_sequence``       39,785      2,402,716    15 s
=====================  ==========  ===========  ========

The run times are for two threads. The models check liveness (a drained or ready state is reachable from every state) in place of deadlock detection where the environment can always move.

The models leave out the following:

* The message model sends five requests in all, so a longer history of one line is not explored. Its lookup, compare and allocation are atomic steps, and cycle timing is left to the pipeline model.
* Write-data slots, the flush-order queues, the CRC and the completion link's back-pressure are not modelled, and neither are resets.
* Epochs are counted modulo 3 in the pipeline model and are not carried by the message model.
* The pipeline model's media side is reduced to frees that can come in any cycle after an entry becomes active.
* The sequence model has two lanes a header line, so a close skips at most one number and never leaves the current number beyond the three judged ones. It has no input for ``LOG_RECLAIM``, the log size or the head's check of held writes, and no property that a take never lands in a closed lane.

Each model was run once with a bug put in to see it fail. With the release waiting only for the old-data line, the message model fails after 8 steps with a new line written before its header lane persisted. Without forwarding from the second write-back stage, the pipeline model fails when a fence on region 0 is followed two cycles later by a write to region 0, which is stamped with the closed epoch. With only the last take counted, the sequence model fails after 24 cycles with a log-full flag one number behind the current number.

The models' writer had to decide the following points, which the rest of this specification does not fix:

* The hold register is cleared whenever its tail frees, in every cycle from the compare until the write leaves the head. Checking only the compare and allocation cycles leaves a write behind a freed entry when its first allocation attempt is refused by ``alloc_ready``.
* The message model checks a write against the log limit when it takes its sequence number, at the head when it is active and at wake when it was held, and rejects a woken write that fails. The RTL instead checks every persistent write once, at the head, against a limit 136 numbers short of the log size, which covers every write that has passed the test and takes its number later. Both keep every record from ``LOG_RECLAIM`` onwards. The RTL's margin itself is not modelled.
* A register table access stops new lookups and takes the port only when no fence read-modify-write is in flight. Otherwise a register write between a fence's read and its write-back is lost.
* A fence write-back always has the port in its cycle, so a lookup read after a stall waits one more cycle when the write-back falls on it.
* A classified request waits for the head register, and the next lookup read is issued only when the classified request will move in that cycle.
* A wake has the allocation slot before the head.

Sizes and margins
-----------------

Outline. The macro area is 41,575 um2 from the kit's LEF sizes: 28 x 16.72 x 84 um (39,325 um2), 4 x 8.93 x 42 um (1,500 um2), 8.36 x 33.6 um (281 um2) and 2 x 8.36 x 28 um (468 um2). The standard-cell area is taken as 12,000 um2 (about 80,000 cells at 0.15 um2) until the first synthesis, after which the outline is recomputed from the synthesized area. At 62% utilization over the core less the keep-out, the usable area is 53,575 / 0.62 = 86,411 um2. A 3:2 outline of height H with a square keep-out of side H/5 has 1.46 H² usable, so H = 243.3 um, the width is 364.9 um and the keep-out is 48.7 um on a side. Over the whole core the utilization is 60.3%.

Macro rows. A pin-facing pair of 256x128 macros with its 10 um channel is 43.44 um wide. The south row of eight pairs is 347.5 um long, within the 364.9 um width. The north row (table block, two header pairs, four log-buffer pairs and the flush-order column) is about 307 um, within the 316 um west of the keep-out. Two 84 um rows and the 8 um south strip leave a middle band of about 67 um.

Tracker block. At about 40 um2 per entry, 96 entries need 3,840 um2, placed as 60 x 65 um, and 128 entries need 5,120 um2 (85 x 60 um). The 65 um height leaves 2 um of the middle band at 96 entries, so the block must keep its long side west to east.

Match path. At SS the period of 714 ps less 21 ps of uncertainty is 693 ps, and 5% OCV takes 35 ps. The LVT flop's clock-to-output at SS is 67 to 84 ps at 20 ps clock slew and light loads, and its setup about 11 ps, which leaves 560 to 580 ps. About 390 ps of logic (ten levels and a two-level fanout tree) leaves 170 to 190 ps for wire. The placed timing of the match path is the check.

Media latency. An entry lives for read + 2 x persist + the block's own share. One write every 7 cycles with ``TRACKER_DEPTH`` entries needs this within 7 x ``TRACKER_DEPTH`` cycles, which is 224 cycles at 32 entries. The block's own share is 45 cycles, so the media must keep read + 2 x persist within 7 x ``TRACKER_DEPTH`` - 45 cycles, for example a 60-cycle read and 59-cycle persists at 32 entries. A read counts from the cycle in which its request is taken to its last beat, and a persist from a line's last write beat to its persist completion. The rate holds with up to one fence per four writes. The share was measured on the workload run, over 16 x ``TRACKER_DEPTH`` logged writes after a warm-up of 4 x ``TRACKER_DEPTH``, as 41 cycles on average. It counts the time from a free to the next allocation of the entry, 3 cycles, because the entry is of no use in that time. Of the rest, about 5 are the wait of a record for the other lanes of its header line, 8 the header line's path to the write port and the media, 6 the persist decode and release of the four records of a header line, 9 the release to the new line's write, and the rest the read issue, the record build and the free. Writing header lines with fewer lanes to shorten the wait would add a full line burst on the media for each, which the channel's bandwidth does not allow (see Bandwidth).

Bandwidth. Each logged write moves 208 bytes on the media: a 64-byte read, a 64-byte old-data line, a quarter of a 64-byte header line and a 64-byte new line. One write every 7 cycles at 1.4 GHz is 200 million writes per second, or 41.6 GB/s of the 44.8 GB/s of a DDR5-5600 channel. The write port carries 2 + 0.5 + 2 = 4.5 beats in 7 cycles. A header line written with one lane costs 2 beats instead of 0.5.

Fence slots. At one fence per four writes a fence arrives every 28 cycles and is held for up to an entry lifetime, 7 x ``TRACKER_DEPTH`` cycles. At 96 entries 672 / 28 = 24 slots are needed and 32 are provided. At 128 entries all 32 are needed.

IR drop. The limit is 3% of 0.7 V, 21 mV per rail. The macros are taken at 1.5 mW for each of the 28 256x128 macros and 0.8 mW for each of the other 7, 47.6 mW in all, or 68 mA.

Unit details
------------

Ingress. A write's first beat enters the queue at once but is hidden from the lookup for one cycle, so that a missing second beat can turn it into a malformed request and return its data slot to the free list. This keeps the queue to one push per cycle. A bad opcode is taken as a one-beat request, so a following beat without ``fab_req_sop`` is dropped and counted. A misaligned write consumes its second beat but takes no data slot. The free list is a 512-bit busy map, scanned eight slots a cycle into a 16-slot prefetch queue, and an assertion holds that a slot is always ready for an arriving write. It has three free ports, one for the media side, one for a missing second beat and one for a rejected write, and each clears its own bit, so frees that fall in one cycle are all taken. Assertions hold that a freed slot was busy and that two ports never free the same slot in one cycle. A request leaves the queue at most every two cycles. A fence reads the table port in the cycle after it leaves the queue and writes back five cycles later, and forwarding compares a lookup with the fences two, three and four cycles older, newest first. The port serves the sweep first, then a fence write-back, then a register access, then a lookup. A waiting register access stops new lookups and starts only when no fence is between its read and its write-back, so a register write is never undone by a write-back. A four-entry result queue sits between the lookup and the head register.

Tracker. A waiting write's epoch, data slot and persistent bit are parked in 32 slots tagged with the entry index, which the credit limit makes enough. A free finds the entry chained behind it by a predecessor compare, and that entry becomes active one cycle later and enters a 32-deep wake queue, which has the allocation port before the head. The registered tail index of a held write is checked against every free from the compare cycle until the write leaves the head, and a match cancels the hold. Every persistent write is checked against the log limit once, at the head, including held writes, and a woken write is never rejected (the margin of the log-full test covers it). Credits return one cycle after the head is taken. The tail index is a balanced OR of the one-hot match bits, so the compare and the encode fit one cycle.

Epoch. Each fence slot keeps a tail bit and a predecessor slot for its region, and a slot whose predecessor has not completed is blocked. The predecessor's grant unblocks it one cycle later. Slots are served round-robin by a parallel-prefix pick, and fences and errors alternate when both wait. The error queue is four deep. The completion register is loaded only when empty, so completions leave at most every second cycle, which matches the head rate. A free reaches ``fab_cpl_valid`` four cycles later when nothing else waits: wait vector, empty flag, grant, port register. A fence with an empty snapshot takes a slot and the same path, so that it stays ordered behind earlier fences of its region.

Media side. The payload word holds the epoch (bits 31:0), sequence bits 19:0 (51:32), the write-data slot (60:52) and the persistent bit (61). The log buffer's bank is the slot's bits 1:0 and its row bits 9:2. The write-data buffer's bank is the slot's bit 0 and its row bits 8:1, and bytes 0 to 31 are lanes 0 and 1. An old-data line is queued at its first beat, and its second beat waits until the last read beat has been written. A header lane counts as filled one cycle after its record's last beat, which keeps a header read behind its lane's write. Header lines are queued in ring order, and a lane opens only while fewer than 48 lines lie between the flush pointer and the open line, so lane state is kept for 64 lines. A header line stays busy until its persist completion, so a header tag is never in flight twice. A log slot is busy until its old-data line has been read out, and a write-data slot is returned once its new line has been read out. Each record reserves a record-queue slot, and one more for its header line when it takes lane 0. The flush-order queues are bypassed when empty. The ring's ready pipeline samples the slot group, header lines and window of the current number, judges that number and the two after it one cycle later, and marks the next number ready after counting the takes since the sample, so persistent writes can take numbers every second cycle. A number beyond the sampled groups is judged not ready and is sampled again. A close by the idle timer rounds the number up, and the pipeline is refilled before the next take. The timer cannot expire in a cycle with a take, since a take restarts its count, and ready falls in the cycle after an expiry, so a close never meets a take. For up to three cycles after a close the log-full flag still holds its judgment of a number at most three below the current one, and the head's check of a held write in those cycles is covered by the margin of the log-full test (33 writes of four numbers and three lanes, 135 of the 136 numbers at 32 entries). ``LOG_RECLAIM`` reaches the test one to three cycles after it is written, so an advance can only reject a write early. The log-full flag is judged the same way in every cycle, so it is exact for the number that an allocation takes. The write port alternates between the two queues, a writer wins every SRAM conflict and the read is retried, and the base addresses of the log areas are added on the way to the port. The CRC is computed as a constant term, a header term and one 256-input XOR tree used for both beats, with the first beat's term moved on by 256 bits, over three stages.

Resets. Each unit takes its own registered copy of the synchronized core reset, one cycle later, to keep the reset tree small. The port flops (``fab_req_credit``, ``fab_cpl_valid``, ``mc_wr_valid``), the media side of the tracker and the core half of the register crossing stay on the synchronizer's output, so the ports go quiet within three edges of ``rst_core_n`` falling. In ``test_mode`` the copies are bypassed. The write port's 344 data, address, strobe and tag flops are behind ten clock gates whose enable is the beat load, so ``mc_wr_ready`` drives only the gates, the valid flop and the ``mc_wr_last`` flop.

RTL freeze
----------

The RTL is frozen at commit 6d0c1a5 with ``TRACKER_DEPTH`` at 32. From here an RTL change needs a reason from a report, a review or a failing test. The outline is frozen with it: a die of 367.74 x 245.16 um with a core of 365.58 x 243.00 um and a northeast keep-out of 49.03 x 49.14 um, computed at 61.2% utilization (59.6% of the whole core) from the 77,876 synthesized cells (11,354 um2) and the 41,575 um2 of macros. Three RTL changes were made after the freeze. The first, in the header ring's ready pipeline, was for the failing throughput goal (see Media latency). The second gates the macro clocks and the wide enable registers (see Clocks, resets and modes), for the power report of the release layout, which put 148.6 of its 193.6 mW of Liberty power in macros clocked on every edge and 24.6 mW in flops that mostly recirculated. It takes synthesis from 78,238 to 58,590 cells and leaves the outline as it is. The third writes the reset bypasses as kept AND terms (see Clocks, resets and modes), for the sign-off's crossing check, which failed on the form that synthesis had given the core reset's bypass. The placed release 1.1 block holds 78,708 cells, of which hold buffers are about 7,200 and the clock tree about 3,450. Release 1.2 added ENTRIES_PEAK, and release 1.3 the two mends of the register crossing and of the rejected write's data slot (see Clocks, resets and modes, and Ingress); the placed release 1.3 block held 81,039 cells in 13,228 um2. Release 1.4 registers ``reg_ack`` again (see Clocks, resets and modes); its placed block holds 82,198 cells in 13,231 um2, 919 of them spares and ties.

Timing ECO
----------

The timing ECO is the flow's last closure stage. ``make final`` builds the routed layout, and ``make eco`` extracts it with the sign-off's extractor and swaps threshold voltages on it: on the clock buffers of port registers whose clock arrives more than 12 ps off the port registers' mean, on the paths whose setup slack is under 10 ps and, towards a slower threshold, on the hold paths under 3 ps. A path whose data cells have no threshold left gets a swap on a clock buffer or clock gate of its capture or launch register, kept only if the worst slack rises and the port registers' spread does not widen. It writes its own database, DEF, netlist and GDS under ``build/flow/eco``, the layout that is handed off, which ``signoff/leduc_ulu.toml`` judges and from which the hand-off views and the project's own checks are made. A swap keeps each cell's place, footprint and pins, so no cell moves and no wire changes. The ECO times SS, TT and FF, and stops if any change is more than a threshold swap or if setup or hold stays under zero. The metal-only stage of release 1.2 (``flow/metal_eco``, below) is outside the build and runs at commit d83a621.

Spare cells
-----------

The base layers carry spare cells, so that a later fix can go in by changing metal alone. They are placed by ``flow/spares/insert.tcl`` right after global placement, before the scan chains are stitched, from the plan in ``flow/spares/plan.txt``.

Mix. An island holds 24 cells and one tie cell, a large one four times the cells and one tie cell:

============  ==========================  =====  ==============================================
Kind          Master                      Count  Use
============  ==========================  =====  ==============================================
``nand2``     ``NAND2x1_ASAP7_75t_L``     4      any logic, with ``nor2`` and ``inv``
``nor2``      ``NOR2x1_ASAP7_75t_L``      4      any logic
``inv``       ``INVx1_ASAP7_75t_L``       4      polarity, since flops give only QN
``buf``       ``BUFx2_ASAP7_75t_L``       2      a long new net, or a hold fix
``aoi21``     ``AOI21x1_ASAP7_75t_L``     2      an enable or a term added to a next state
``oai21``     ``OAI21x1_ASAP7_75t_L``     2      the same with the other polarity
``aoi22``     ``AOI22x1_ASAP7_75t_L``     1      a two-way select (a multiplexer bit)
``xor2``      ``XOR2x1_ASAP7_75t_L``      1      a compare or a parity bit
``xnor2``     ``XNOR2x1_ASAP7_75t_L``     1      the same with the other polarity
``flop``      ``SDFHx1_ASAP7_75t_L``      3      a new register bit
``tie``       ``TIELOx1_ASAP7_75t_L``     1      holds every spare input low
============  ==========================  =====  ==============================================

The kit has no multiplexer cell, so a select is an ``aoi22`` with an inverter or two NAND levels. Drives are x1, the smallest that the flow allows, and the threshold is LVT, as for the flops, so that a spare on a long net is not the slow end of a path. Counts follow what a typical register or control fix needs: about twice as many two-input gates and inverters as complex gates, and one flop to about eight gates.

Number. 28 islands are spread in proportion to the logic of each unit. The register port, whose registers are the part of the block that firmware reaches and the most likely to change, gets two islands of four times the size at its read data (centred on the ``cross_rdata`` registers, where a new register joins the read mux) and one of the normal size in its ``clk_reg`` front end. A register added there needs a copy of its source, the register itself, a compare or an update and a read term: ENTRIES_PEAK, for example, takes 17 to 19 flops and about 90 gates, as its RTL is arranged. An island spread by k-means over the whole register core would land up to 100 um from the read mux, and cells that far apart cannot form a path of eight gates at 1.4 GHz. The 31 islands hold 888 spare cells and 31 tie cells, 1.2% of the 78,708 placed cells of release 1.1. Counted by kind: 148 each of ``nand2``, ``nor2`` and ``inv``, 74 each of ``buf``, ``aoi21`` and ``oai21``, 37 each of ``aoi22``, ``xor2`` and ``xnor2``, 111 flops and 31 ties. The flow check counts them by kind in the final layout.

Placement. Synthesis is flat, so a cell's unit is known from register names alone. Every other cell takes the unit of most of its neighbours on nets of up to 32 pins, pass by pass outward from the registers. Each unit's islands are centred by k-means over its cells (the register port's large ones over its read-data registers), and each centre is moved onto the nearest cell of the unit, so that no island lands on a macro, in the keep-out or in a channel. The cells of an island are put in a block of six columns around the centre (five rows, or twenty for a large island) and legalised by the detailed placer with everything else, so they keep the padding of the padded masters and stay out of every blockage. Routing tracks are not reserved over them.

Names and ties. Cells are named ``spare_NN_KIND_I`` (island ``NN``), the tie cell ``spare_NN_tie_0`` and its net ``spare_NN_low``. Every gate input and each flop's D input is on the tie net, every gate output is open, and the gates, tie cells and tie nets are dont_touch from the start, so that no repair buffers, resizes or removes them.

Spare flops. A spare flop is clocked from the clock root of its island's domain (``clk_core``, or ``clk_reg`` in the front end's island) before the tree is built, so the tree builder balances it with the other sinks, and the clock check and sign-off judge its skew. It is stitched into the nearest scan chain like every other flop, so that a flop that a fix uses is already on a chain and shifts. Its QN drives the next scan input. The spare flops are set dont_touch only after global routing, because the tree builder and the hold repair of the scan paths connect to their pins, and a dont_touch flop stops them.

What the spares cost is given in the run record of release 1.2.

Metal-only changes
------------------

A change to the function after the base layers are fixed is made in metal alone on the spares. The stage that made release 1.2's ENTRIES_PEAK change that way is kept in ``flow/metal_eco`` and runs at commit d83a621, where ``make metal-eco`` builds it on the routed, signed-off base layout (``build/flow/eco``); releases 1.3 and 1.4 changed the base layers and were laid out anew, so the stage is not part of their build. A later change follows the same steps on this layout's spares. The new RTL is synthesized as the reference netlist (``make resynth``). The change itself is written as a patch against the base layout's nets (``flow/metal_eco/patch.sv``), and ``flow/metal_eco/points.txt`` says where each of the patch's ports is found in the base layout: the QN net of a named register, the output of a named gate, or a register's D pin. The patch is mapped onto a library of the spare masters alone, in which each cell's area is the inverse of its count in an island, so that the mapping draws on the plentiful kinds, and for delay against its own constraints (``flow/metal_eco/patch.sdc``). These time the mapping at 400 ps with scaled budgets in place of the 714 ps clock, because wires between spares about double a gate's delay: at 714 ps the mapping built ENTRIES_PEAK's compare 15 gates deep, at 400 ps 11. Its flops map onto spare flops of the right clock.

Spare assignment. Each patch cell may take a free spare of its master in any island. The cells start on the spares nearest to where their connections pull them (a port sits at its base object). Annealing with a fixed seed then moves a random cell to a random spare of its master near the patch, or trades it with the patch cell that holds that spare, first for the patch's wire length alone and then for its timing, and a descent that tries every such move for each cell in turn ends it. The timing is a model of the patch at SS: the spares follow a linear fit of their Liberty tables for each arc (``flow/metal_eco/delay_model.py``), each wire is its pins' half perimeter with the kit's signal RC and an Elmore delay, and the base layout's extraction gives the rest (``flow/metal_eco/latency.tcl``): the arrival and slew of every base net that carries a port's value, the read data's arrival and required time at its flops, and the clock arrival of each spare flop, which the tree spreads over about 110 ps. The cost is each endpoint's shortfall against a 50 ps margin, the worst one's counted ten times, each net's slew above 240 ps, and a little wire. On the base layout of release 1.2 the model's arrivals at the outputs of a routed and extracted patch's cells were 4 ps early at the median, and eight in ten were within 58 ps. Where a port's value is also carried by buffers of the base layout, the model takes the copy whose value reaches the new loads first, and never the output of a hold buffer. Before the router runs, the stage prints the model's worst setup and slew, and a placement estimate (``flow/metal_eco/estimate.tcl``), whose clock arrivals come from placement and are not those of the tree.

Tie nets. An island's tie net loses the inputs that the patch takes, so it is routed again, and the router strings the remaining inputs in a chain: a large island's 167 inputs saw 381 ps of slew at SS, against 115 ps on the base layout's tree. A rerouted tie net therefore keeps at most 60 inputs, the nearest to the tie cell and its island's free buffers among them. The rest are split by place into runs of at most 30, since a spare BUFx2 gave 346 ps of slew on 54 inputs, each driven by one of the free buffers, whose input stays on the tie net, so every input still sees a constant 0. After routing, the patched layout is extracted and timed at SS and FF, and the report goes to the run record. Only the spares' pins, the patch's nets, the nets that gain or lose a pin and the tie nets change, and no base cell is added, moved, resized or removed.

Routing. The wires of every changed net are taken out and the whole layout is global-routed incrementally, which gives the changed nets guides around the existing wires. Every other net is then held: in a scratch copy of the layout its wires and vias become fixed shapes of a special net, and only the changed nets are routed, by OpenROAD's detailed router, since the flow's own router moved or crossed the wires of other nets in each way that it was tried (run record of release 1.2). After each pass the routed nets are spliced into the layout, and the detailed router's rule check runs on the spliced layout in a box around the changed nets' pins, where the held nets are regular nets again, because the router checks its new wires against the held shapes but not for corner spacing. A pass that leaves violations, the router's own or those between two nets, one of them routed, that the check finds, frees the held nets that they name, as long as all their wires lie within the change's layers, and routes again, up to six passes. After each pass every routed net's cell pins are checked against its wires and vias (``flow/metal_eco/reach.py``), since the router once passed a route that stopped short of a pin. A freed net with a pin not reached, or whose pin the router reports lost, is held again from then on, and a pass with such an open is kept only if every pass has one. In the kept pass, a new wire's end that still meets a held wire's corner is extended along its track into a parallel run, where the extension clears the nearby shapes and, on M4 to M7, the deck's 44 nm run length (``flow/metal_eco/corners.tcl``). Two corners are too close when they are closer than the rule both across and along the track, as the rule check counts them, whatever their diagonal distance. Where every extension of the new wire's end is blocked, the held wire's end is extended instead, if it is a signal or clock net: that adds metal to the held net and changes none of its connections. Up to three such rounds run, each on the markers that the one before left, and a round is kept only if the rule check then finds fewer violations in its box. Markers on held nets alone are not counted: on the base layout, which the sign-off's routing check passes, the check reports 56 in the box around the two large islands, 53 of them on single nets and 3 corner spacings between held nets. The routed nets are then spliced into the base layout's DEF, so every other net keeps its wires exactly.

Layers. The changed nets may use M1 to M7 and V1 to V6. Confined to M5 and below, the router still left about 80 violations among the held wires after 24 iterations, because the patch's nets run between the register port and the tracker across the densest part of the die. M8 and M9 carry the supply grid alone, so they and V7 and V8 never change, and the release 1.2 sign-off holds them in its ``[frozen]`` table with the base layers, pins, pin order and outline. The M6 and M7 reserved tracks are blockages in the layout, so the new wires keep off them. In a mask set this means that the metal and via masks from M1 to M7 are made again, and the base layers and the top four masks are kept.

The equivalence of the patched layout with the resynthesized netlist and with the new RTL is the check of the patch, made by the sign-off.
