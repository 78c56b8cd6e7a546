Leduc-ULU interface
===================

Leduc-ULU logs every remote write into a persistent region before the new line reaches the media. This document gives what is seen at the block's ports and registers. A testbench that follows it needs nothing else. Bit fields are little-endian: bit 0 is the least significant, and byte k of a 256-bit beat is bits 8k+7 to 8k.

Clocks and resets
-----------------

======================  =========  =========================================================
Port                    Direction  Description
======================  =========  =========================================================
``clk_core``            in         core clock, 1.4 GHz (0.714 ns)
``rst_core_n``          in         core reset, active low, synchronized inside to ``clk_core``
``clk_reg``             in         register-port clock, 250 MHz, asynchronous to ``clk_core``
``rst_reg_n``           in         register-port reset, active low, synchronized to ``clk_reg``
``scan_en``             in         scan shift enable, 0 in functional mode
``test_mode``           in         test mode, 0 in functional mode
``scan_in[15:0]``       in         scan chain inputs
``scan_out[15:0]``      out        scan chain outputs, 0 in the RTL
======================  =========  =========================================================

Both resets are taken through a two-flop synchronizer in their own domain, so that assertion and release are both synchronous to the domain's clock. The internal reset follows the port by two or three edges of the domain's clock, and a reset ends at the third rising edge of its clock after its port rises. A transfer sampled at that edge is taken, and one sampled at an earlier edge is not.

================  ========================  ==================================================================
Reset             Minimum low time          Reason
================  ========================  ==================================================================
``rst_core_n``    16 ``clk_core`` cycles,   synchronizer (3 cycles), one gated clock edge, and the core half of
                  and more than two         the register crossing, whose request synchronizer takes 3 cycles.
                  ``clk_reg`` periods       The register front end samples ``rst_core_n`` on ``clk_reg``. It
                                            must see every core reset, and must drop the request of an access
                                            acknowledged as the reset falls before the core leaves reset.
``rst_reg_n``     4 ``clk_reg`` cycles      synchronizer (3 cycles) and one edge of the front end
================  ========================  ==================================================================

``rst_core_n`` is the reset of the whole channel. The fabric link's credit state and the memory controller's queues for this channel must be reset with it, and no transfer may be offered on an input of the core domain while it is low. From three ``clk_core`` edges after ``rst_core_n`` falls until three edges after it rises, every output of the core domain is inactive (``fab_req_credit``, ``fab_cpl_valid``, ``mc_rd_req_valid``, ``mc_rd_ready``, ``mc_wr_valid`` are 0), and ``mc_rd_*`` and ``mc_pc_*`` inputs are ignored. After a core reset the block clears the region epoch table (256 cycles), sets ``STATUS.CORE_RESET``, and grants no credit until ``CONTROL.ENABLE`` is set again. A write of 1 to ``ENABLE`` is ignored while ``STATUS.CORE_RESET`` is set, so software clears ``CORE_RESET``, programs the regions and then sets ``ENABLE``, and reads ``CONTROL`` back to see that it took. A register access that ``rst_core_n`` meets before its ``reg_ack`` rises is carried out after the reset, and a late ``ENABLE`` write then finds ``CORE_RESET`` set and grants no credit while the regions are still cleared. Such a write may also have taken effect before the reset. An access whose ``reg_ack`` has risen is complete, and a reset that falls after it clears what it wrote. Power-up is a core reset like any other.

``rst_reg_n`` resets only the register front end. An access whose request had already been taken when ``rst_reg_n`` fell may or may not take effect. For such an access ``reg_ack`` can still rise at the first three ``clk_reg`` edges after ``rst_reg_n`` falls. From then until the reset ends it is 0. The first request after the reset ends is accepted and acknowledged normally, after any access still running in the core domain has ended.

In ``test_mode`` both synchronizers are bypassed and the reset ports act directly.

Fabric request link
-------------------

==========================  =========  =====================================================
Port                        Direction  Description
==========================  =========  =====================================================
``fab_req_valid``           in         a beat is present
``fab_req_sop``             in         first beat of a request
``fab_req_hdr[63:0]``       in         request header, valid with ``fab_req_sop``
``fab_req_data[255:0]``     in         write data
``fab_req_credit``          out        one credit returned in this cycle
==========================  =========  =====================================================

The link has no back-pressure. The sender holds a credit counter, which is 0 after reset. Every cycle with ``fab_req_credit`` high adds one credit, and every request costs one, whatever its kind. After the region epoch table has been cleared and software has cleared ``STATUS.CORE_RESET`` and set ``CONTROL.ENABLE``, the block returns 32 credits, one per cycle. Later credits follow the rules below.

A write takes two beats in consecutive cycles. The first has ``fab_req_sop`` set, the header and line bytes 0 to 31. The second has ``fab_req_sop`` clear and line bytes 32 to 63. A fence takes one beat with ``fab_req_sop`` set. A new request may start in the cycle after the previous one ends.

Request header:

=========  ===========  ============================================================
Bits       Field        Description
=========  ===========  ============================================================
3:0        opcode       4'h1 write, 4'h2 fence, all others malformed
7:4        reserved     ignored
23:8       tag          returned in the request's completion. Tags need not be unique.
63:24      address      40-bit byte address. A write needs bits 5:0 clear.
                        The line address is bits 39:6 and the region bits 39:30.
=========  ===========  ============================================================

A request is malformed when its opcode is neither write nor fence, when a write's address is not 64-byte aligned, or when the cycle after a write's first beat carries no second beat (``fab_req_valid`` low, or ``fab_req_sop`` high). A malformed request is not performed and gets an error completion. In the last case a beat with ``fab_req_sop`` high in that cycle starts a new request. A beat with ``fab_req_sop`` clear that follows no write's first beat is dropped and counted in ``ERROR_COUNT``. It costs the sender no credit and gets no completion.

Credit return. A fence, a malformed request, a persistent write that is rejected for a full log, and a write that takes a tracker entry in the active state, persistent or not, return their credit when they leave the head of the ingress queue. A write to a line that has an earlier write still in flight takes an entry in the waiting state, and its credit is returned only when it becomes active. At most 32 requests are therefore waiting or queued.

Fabric completion link
----------------------

=========================  =========  ===================================
Port                       Direction  Description
=========================  =========  ===================================
``fab_cpl_valid``          out        a completion is offered
``fab_cpl_data[63:0]``     out        the completion
``fab_cpl_ready``          in         the fabric takes it in this cycle
=========================  =========  ===================================

A completion is held unchanged from the cycle that ``fab_cpl_valid`` rises until the cycle in which ``fab_cpl_ready`` is high. Writes are posted and get a completion only on an error. Every fence and every malformed request gets exactly one completion.

=========  ===========  ===============================================================
Bits       Field        Description
=========  ===========  ===============================================================
3:0        kind         4'h1 fence done, 4'h2 malformed request, 4'h3 log full
13:4       region       region of the request (address bits 39:30)
15:14      reserved     0
31:16      tag          the request's tag
63:32      epoch        fence done: the epoch that the fence closed. Errors: 0.
=========  ===========  ===============================================================

A fence on region R reads R's epoch E from the region epoch table, writes E + 1 back (modulo 2^32), and closes epoch E. Its completion goes out once the new line of every earlier write to R (earlier in link order, rejected writes aside) has returned its persist completion. With no such write outstanding the completion goes out within 8 cycles of the fence leaving the head. A request's credit appears on ``fab_req_credit`` three cycles after it leaves the head when no other credit is owed. The completion leaves at most 8 ``clk_core`` cycles after the persist completion that satisfies it, when ``fab_cpl_ready`` is high and no other completion is waiting. Completions of fences on one region leave in arrival order. Other completions may leave in any order.

Each write is stamped with the epoch of its region at its turn in arrival order, so a write behind a fence on its region carries the next epoch.

Memory-controller channels
--------------------------

==============================  =========  ==========================================
Port                            Direction  Description
==============================  =========  ==========================================
``mc_rd_req_valid``             out        old-line read request
``mc_rd_req_addr[39:0]``        out        byte address of the line, bits 5:0 clear
``mc_rd_req_tag[15:0]``         out        request tag
``mc_rd_req_ready``             in         the controller takes the request
``mc_rd_valid``                 in         a read-data beat is present
``mc_rd_data[255:0]``           in         read data
``mc_rd_tag[15:0]``             in         the request's tag
``mc_rd_last``                  in         second beat of the line
``mc_rd_ready``                 out        the block takes the beat
``mc_wr_valid``                 out        a write beat is offered
``mc_wr_addr[39:0]``            out        byte address of the line, bits 5:0 clear
``mc_wr_data[255:0]``           out        write data
``mc_wr_strb[31:0]``            out        byte enables of the beat
``mc_wr_last``                  out        second beat of the line
``mc_wr_tag[15:0]``             out        write tag, returned at persist
``mc_wr_ready``                 in         the controller takes the beat
``mc_pc_valid``                 in         a persist completion, one cycle
``mc_pc_tag[15:0]``             in         the ``mc_wr_tag`` of the line that persisted
==============================  =========  ==========================================

Every channel but the persist completion is valid/ready: a transfer happens in a cycle with valid and ready both high, and an offered transfer is held unchanged until it happens. The block's ``mc_rd_ready`` and the controller's ready may be low for any number of cycles.

A read returns two beats, bytes 0 to 31 and then bytes 32 to 63 with ``mc_rd_last`` set, each carrying the request's tag. The beats of one read are not interleaved with those of another read, and reads may return in any order. A line write is two beats, with ``mc_wr_last`` on the second, the same address and tag on both, and the beats of one line are offered in consecutive transfers. Each written line gets exactly one persist completion carrying its tag, after any delay and in any order, at most one per cycle. ``mc_pc_*`` has no back-pressure. A persist completion for a tag that is not in flight is not allowed.

Tags are chosen by the block and are only echoed by the controller. The format is given for debugging:

==========  =========================================================================
Tag         Meaning
==========  =========================================================================
read        bits 6:0 tracker entry, others 0
write       bits 15:14 kind: 2'b00 old-data line, 2'b01 header line, 2'b10 new line.
            Old-data and new lines carry the tracker entry in bits 6:0. A header
            line carries its buffer line in bits 7:0 and its lane strobes in 11:8.
==========  =========================================================================

Ordering on the media
---------------------

For a write W to line L in a persistent region:

1. W's old-line read of L is issued only after every earlier write to L has received the persist completion of its new line, so it returns the line as the last earlier write left it.
2. The old data and W's undo record are written to the media log area. W's new line is offered on ``mc_wr_*`` only after the persist completions of its old-data line and of the header line that holds its record (with W's lane strobed) have both returned.
3. W's new line is written with every byte strobed.

A write to a region that is not persistent is written as its new line only, with no read and no record, and still after every earlier write to the same line has persisted. New lines of writes to one line reach the media in arrival order. Writes to different lines may be written in any order.

Media log area
--------------

Every persistent write that is not rejected takes the next record sequence number ``s`` (32 bits, 0 after a core reset). Its old data and its undo record are written to these lines (line addresses, multiplied by 64 for the byte address):

================  ===============================================================
Line              Line address
================  ===============================================================
old data          ``LOG_DATA_BASE`` x 1024 + (``s`` mod 2^``LOG_SIZE_LOG2``)
header            ``LOG_HDR_BASE`` x 1024 + ((``s`` mod 2^``LOG_SIZE_LOG2``) / 4)
================  ===============================================================

The old-data line is written with every byte strobed. A header line holds four 16-byte lanes, and record ``s`` is in lane ``s`` mod 4 (bytes 16 x lane to 16 x lane + 15). The lanes of a header line are written together, with strobes on the lanes that hold records. A header line is written once: it is queued when its four lanes are taken and filled, or when no record has taken a lane for ``HDR_IDLE_CYCLES`` cycles and every lane already taken is filled. A line that closes with fewer than four lanes ends its sequence numbers, and the next record takes the first lane of the next line (``s`` moves up to the next multiple of 4).

Undo record header, 128 bits:

==========  ==================  ===============================================
Bits        Field               Description
==========  ==================  ===============================================
33:0        line                line address of the write
43:34       region              line address bits 33:24
75:44       epoch               epoch stamped on the write
95:76       sequence            ``s`` bits 19:0
127:96      crc                 CRC-32 of the record
==========  ==================  ===============================================

The CRC is CRC-32 as in IEEE 802.3 (polynomial 0x04C11DB7, reflected, initial value and final XOR 0xFFFFFFFF, the value that zlib's crc32 gives) over 76 bytes: the header's bytes 0 to 11 (bits 95:0), then the old line's bytes 0 to 63.

A persistent write is rejected with a log-full completion, and not performed, when ``s`` - ``LOG_RECLAIM`` (32-bit, unsigned, with ``s`` the next sequence number) is at least 2^``LOG_SIZE_LOG2`` - 136 when it leaves the head of the ingress queue. The margin covers the writes that have passed this test but take their numbers later: up to 32 held writes and one in allocation, each using at most four numbers, and the three other lanes of a header line. Records from ``LOG_RECLAIM`` onwards are therefore never overwritten, so software must advance ``LOG_RECLAIM`` past records whose epochs it has seen closed. ``LOG_RECLAIM`` must never be set beyond ``LOG_SEQ``. The write-data slot of a rejected write is free again at least one ``clk_core`` cycle before ``fab_cpl_valid`` rises with its log-full completion.

``LOG_DATA_BASE``, ``LOG_HDR_BASE`` and ``LOG_SIZE_LOG2`` may be written only while no request is in flight, and apply to the records numbered after the write.

Register port
-------------

======================  =========  ======================================================
Port                    Direction  Description
======================  =========  ======================================================
``reg_req``             in         access request, high for one ``clk_reg`` cycle
``reg_write``           in         1 write, 0 read, valid with ``reg_req``
``reg_addr[11:0]``      in         byte address, bits 1:0 ignored, valid with ``reg_req``
``reg_wdata[31:0]``     in         write data, valid with ``reg_req``
``reg_ack``             out        access done, high for one ``clk_reg`` cycle
``reg_rdata[31:0]``     out        read data, valid with ``reg_ack``, 0 after a write
======================  =========  ======================================================

Every register is in the core domain, so each access crosses into ``clk_core`` and back and takes about ten ``clk_reg`` cycles. The host issues one access at a time and waits for ``reg_ack`` before the next ``reg_req``, which may come in the cycle after ``reg_ack``. A request while an access is running is ignored. The host takes ``reg_ack`` and ``reg_rdata`` at the rising ``clk_reg`` edge that ends the cycle in which ``reg_ack`` is high. ``reg_ack`` comes from a ``clk_reg`` register, and an access whose ``reg_ack`` has risen is complete. For an access already in its crossing, ``reg_ack`` can still rise at the first three ``clk_reg`` edges after ``rst_core_n`` falls. Such an access is complete, and the reset clears what it wrote. From then until the reset ends ``reg_ack`` is 0. An access that a core reset meets before its ``reg_ack`` rises is issued again once the core is out of reset, and is acknowledged once, when it completes. A request in the cycle after ``reg_ack`` is taken whether or not ``rst_core_n`` has fallen. An unlisted address reads 0 and ignores writes. Bits outside a register's fields read 0 and ignore writes.

=========  ====================  ======  ====================================================================
Address    Name                  Access  Description
=========  ====================  ======  ====================================================================
0x000      ``ID``                RO      0x554C5501
0x004      ``CONTROL``           RW1S    bit 0 ``ENABLE``: writing 1 sets it while ``STATUS.CORE_RESET``
                                         is 0, writing 0 has no effect, a core reset clears it
0x008      ``STATUS``            RO/W1C  bit 0 ``SWEEP_DONE`` (RO), bit 1 ``CORE_RESET`` (set by a core
                                         reset), bit 2 ``LOG_FULL`` (set at a log-full rejection), bit 3
                                         ``MALFORMED`` (set at a malformed request or a dropped beat)
0x00C      ``CONFIG``            RO      bits 7:0 tracker depth, 15:8 credits (32), 23:16 fence slots (32)
0x010      ``LOG_DATA_BASE``     RW      bits 23:0, old-data area start in units of 1024 lines
0x014      ``LOG_HDR_BASE``      RW      bits 23:0, header area start in units of 1024 lines
0x018      ``LOG_SIZE_LOG2``     RW      bits 4:0, log size in records, 10 to 20; other values are stored
                                         as the nearer bound. Reset value 10.
0x01C      ``HDR_IDLE_CYCLES``   RW      bits 7:0, header-line idle time, reset value 32; 0 acts as 1
0x020      ``REGION_INDEX``      RW      bits 9:0, region for ``REGION_CMD``
0x024      ``REGION_EPOCH``      RW      epoch field of the region row buffer
0x028      ``REGION_FLAGS``      RW      bit 0 persistent, bit 1 spare, of the region row buffer
0x02C      ``REGION_CMD``        WO      write 1: read row ``REGION_INDEX`` into the row buffer; write 2:
                                         write the row buffer into row ``REGION_INDEX``. The access is
                                         acknowledged after the table has been read or written, and not
                                         before the reset sweep has ended. Other values are ignored.
                                         Reads 0.
0x030      ``LOG_SEQ``           RO      next record sequence number ``s``
0x034      ``LOG_RECLAIM``       RW      first sequence number that must be kept, reset value 0
0x040      ``WRITE_COUNT``       RO      writes that took a tracker entry, persistent or not
0x044      ``FENCE_COUNT``       RO      fence completions sent
0x048      ``ERROR_COUNT``       RO      error completions sent and dropped beats
0x04C      ``ENTRIES_BUSY``      RO      tracker entries in use
0x050      ``ENTRIES_PEAK``      RO/WL   bits 7:0: the largest ``ENTRIES_BUSY`` since the last core reset or
                                         the last write to this address; a write (any data) loads the
                                         present ``ENTRIES_BUSY`` (WL: write loads). Added in release 1.2;
                                         reads 0 in release 1.1.
=========  ====================  ======  ====================================================================

Every register resets with the core, to 0 unless stated. Counters wrap at 2^32.

``ENTRIES_PEAK`` is kept in the core domain from a registered copy of ``ENTRIES_BUSY``. In core cycle t+1 the copy holds ``ENTRIES_BUSY`` of cycle t, and the register takes the copy in cycle t+2 when the copy is larger, so it follows a rise of ``ENTRIES_BUSY`` two ``clk_core`` cycles later. A write to ``ENTRIES_PEAK`` executed in core cycle t sets the register to the copy of cycle t, which is ``ENTRIES_BUSY`` of cycle t-1; a larger count in cycle t or later is taken two cycles after it appears. The register therefore never falls below ``ENTRIES_BUSY`` of two cycles earlier. A read returns the register as it stands in the core cycle in which the read executes. A core reset clears it to 0.

Where requests meet
-------------------

==========================================  ======================================================================
Case                                        Outcome
==========================================  ======================================================================
Two writes to one line                      Performed in arrival order (see Ordering on the media). The second is
                                            held, and its credit comes back when the first has persisted.
Write held behind an entry that frees in    The write takes its entry as active, and its credit returns
the cycle of its compare or allocation      when it leaves the head.
Write and fence on one region               The write is in the fence's epoch if it arrived first, else in the
                                            next one.
Two fences on one region                    Each closes its own epoch, consecutive values, completions in
                                            arrival order.
Fences on regions of one table row macro    Independent. Order of their completions is free.
Register table write and a request lookup   Order free. The lookup sees the row before or after the write.
on one region
``REGION_CMD`` during the reset sweep       Waits for the sweep, then runs.
``LOG_RECLAIM`` write and a write at the    Order free. The check uses the old or the new value.
head
Two persist completions in one cycle        Cannot happen (one per cycle).
Persist completion that frees an entry in   The fence's wait set leaves that entry out.
the cycle a fence takes its snapshot
Write data slot, log slot or header lane    The later user waits for the slot. No visible effect except delay.
still in use
Error and fence completions                 Order free between different requests.
==========================================  ======================================================================
