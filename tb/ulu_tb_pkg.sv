package ulu_tb_pkg;

  // register map
  localparam bit [11:0] REG_ID              = 12'h000;
  localparam bit [11:0] REG_CONTROL         = 12'h004;
  localparam bit [11:0] REG_STATUS          = 12'h008;
  localparam bit [11:0] REG_CONFIG          = 12'h00C;
  localparam bit [11:0] REG_LOG_DATA_BASE   = 12'h010;
  localparam bit [11:0] REG_LOG_HDR_BASE    = 12'h014;
  localparam bit [11:0] REG_LOG_SIZE_LOG2   = 12'h018;
  localparam bit [11:0] REG_HDR_IDLE_CYCLES = 12'h01C;
  localparam bit [11:0] REG_REGION_INDEX    = 12'h020;
  localparam bit [11:0] REG_REGION_EPOCH    = 12'h024;
  localparam bit [11:0] REG_REGION_FLAGS    = 12'h028;
  localparam bit [11:0] REG_REGION_CMD      = 12'h02C;
  localparam bit [11:0] REG_LOG_SEQ         = 12'h030;
  localparam bit [11:0] REG_LOG_RECLAIM     = 12'h034;
  localparam bit [11:0] REG_WRITE_COUNT     = 12'h040;
  localparam bit [11:0] REG_FENCE_COUNT     = 12'h044;
  localparam bit [11:0] REG_ERROR_COUNT     = 12'h048;
  localparam bit [11:0] REG_ENTRIES_BUSY    = 12'h04C;
  localparam bit [11:0] REG_ENTRIES_PEAK    = 12'h050;

  localparam bit [31:0] ID_VALUE = 32'h554C5501;

  localparam bit [31:0] STATUS_SWEEP_DONE = 32'h1;
  localparam bit [31:0] STATUS_CORE_RESET = 32'h2;
  localparam bit [31:0] STATUS_LOG_FULL   = 32'h4;
  localparam bit [31:0] STATUS_MALFORMED  = 32'h8;

  localparam bit [3:0] OPCODE_WRITE = 4'h1;
  localparam bit [3:0] OPCODE_FENCE = 4'h2;

  localparam bit [3:0] CPL_FENCE     = 4'h1;
  localparam bit [3:0] CPL_MALFORMED = 4'h2;
  localparam bit [3:0] CPL_LOG_FULL  = 4'h3;

  typedef enum int {
    ITEM_WRITE,
    ITEM_FENCE,
    ITEM_BAD_OPCODE,
    ITEM_BAD_OPCODE_TWO_BEATS,
    ITEM_MISALIGNED,
    ITEM_NO_SECOND_IDLE,
    ITEM_NO_SECOND_SOP,
    ITEM_STRAY,
    ITEM_GAP
  } item_kind_e;

  typedef enum int {LINE_OLD_DATA, LINE_HEADER, LINE_NEW} line_kind_e;

  function automatic bit [31:0] crc32_byte(bit [31:0] crc, bit [7:0] value);
    crc ^= {24'h0, value};
    for (int k = 0; k < 8; k++)
      crc = crc[0] ? (crc >> 1) ^ 32'hEDB88320 : crc >> 1;
    return crc;
  endfunction

  // bytes 0 to 11 of the header, then the old line
  function automatic bit [31:0] record_crc(bit [95:0] fields, bit [511:0] old_line);
    bit [31:0] crc = 32'hFFFFFFFF;
    for (int i = 0; i < 12; i++)
      crc = crc32_byte(crc, fields[8*i +: 8]);
    for (int i = 0; i < 64; i++)
      crc = crc32_byte(crc, old_line[8*i +: 8]);
    return ~crc;
  endfunction

  function automatic bit crc32_selftest();
    string text = "123456789";
    bit [31:0] crc = 32'hFFFFFFFF;
    for (int i = 0; i < text.len(); i++)
      crc = crc32_byte(crc, text[i]);
    return ~crc == 32'hCBF43926;
  endfunction

  function automatic longint round_up4(longint value);
    return (value + 3) & ~longint'(3);
  endfunction

  // xorshift64*, so that every simulator draws the same stream
  class ulu_random;
    bit [63:0] state;

    function new(bit [63:0] seed);
      state = seed ^ 64'h9E3779B97F4A7C15;
      if (state == 0)
        state = 64'h1;
      void'(next());
      void'(next());
    endfunction

    function bit [63:0] next();
      state ^= state >> 12;
      state ^= state << 25;
      state ^= state >> 27;
      return state * 64'h2545F4914F6CDD1D;
    endfunction

    function int below(int limit);
      bit [63:0] value;
      if (limit <= 1)
        return 0;
      value = next() >> 16;
      return int'(value % 64'(limit));
    endfunction

    function int range(int low, int high);
      return low + below(high - low + 1);
    endfunction

    function bit chance(int percent);
      return below(100) < percent;
    endfunction

    function bit [511:0] line();
      bit [511:0] value;
      for (int i = 0; i < 8; i++)
        value[64*i +: 64] = next();
      return value;
    endfunction
  endclass

  class ulu_request;
    item_kind_e kind;
    int index = -1;
    int era = -1;
    int gap;
    bit [63:0] header;
    bit [511:0] data;
    bit [15:0] tag;
    bit [9:0] region;
    bit [33:0] line;
    longint sent_cycle = -1;

    // write
    bit persistent;
    bit maybe_rejected;
    bit rejected;
    bit resolved;
    bit lost;
    bit must_reject;
    bit [31:0] epoch;
    bit [31:0] reclaim_at_turn;
    int size_log2_at_turn;
    bit read_issued;
    int entry = -1;
    longint read_offer = -1;
    bit [511:0] old_line;
    longint old_cycle = -1;
    bit header_seen;
    longint seq = -1;
    longint header_pc = -1;
    int old_slot = -1;
    longint old_offer = -1;
    longint old_pc = -1;
    bit new_seen;
    longint new_offer = -1;
    longint new_pc = -1;

    // controls for the memory-controller model
    bit park_new;
    bit park_old;
    bit park_read;
    int read_delay;

    // fence
    bit [31:0] closed_epoch;
    ulu_request wait_set[$];

    // completion
    longint cpl_offer = -1;

    function bit is_write();
      return kind == ITEM_WRITE;
    endfunction

    function string describe();
      case (kind)
        ITEM_WRITE: return $sformatf("write #%0d tag %h line %h", index, tag, line);
        ITEM_FENCE: return $sformatf("fence #%0d tag %h region %0d", index, tag, region);
        default:    return $sformatf("request #%0d kind %s tag %h", index, kind.name(), tag);
      endcase
    endfunction
  endclass

  class ulu_line_state;
    ulu_request writes[$];
  endclass

  // loop results that are read after a loop whose body calls a method live in an object, because in
  // such a loop the 5.046 release of Verilator drops a local variable's stores and keeps its earlier value
  class ulu_scan;
    longint count;
    longint max_seq;
    longint last;
    longint previous;
    longint persisted[bit [33:0]];
  endclass

  class ulu_fence_list;
    ulu_request fences[$];
  endclass

  class ulu_group;
    longint index;
    bit [3:0] lanes;
    bit [15:0] tag;
    longint offer = -1;
    longint pc = -1;
    ulu_request owners[$];
  endclass

  class ulu_media_line;
    line_kind_e kind;
    ulu_request owner;
    ulu_group group;
  endclass

  class ulu_pending_read;
    ulu_request owner;
    bit [39:0] address;
    bit [15:0] tag;
    longint due;
    bit [511:0] data;
  endclass

  class ulu_pending_persist;
    bit [15:0] tag;
    longint due;
    bit parked;
    ulu_media_line record;
  endclass

  class reg_transfer;
    bit write;
    bit [11:0] address;
    bit [31:0] wdata;
    bit [31:0] rdata;
    bit done;
    bit acked;
    bit after_core;
    bit issued;
    longint issue_cycle;
    longint issue_reg_cycle;
    longint ack_cycle;
    longint ack_reg_cycle;
    realtime issue_time;
    realtime ack_time;
    int rises;
    realtime rise_time;
    longint rise_edges;
  endclass

  class ulu_model;
    int depth = 96;
    int errors;
    int error_limit = 100;
    longint cycle;

    // register mirror
    bit [23:0] log_data_base;
    bit [23:0] log_hdr_base;
    int log_size_log2 = 10;
    bit [31:0] log_reclaim;
    bit [31:0] epoch_table[1024];
    bit [1:0] flags_table[1024];

    // requests of the current core-reset era
    int era;
    int request_count;
    ulu_request requests[$];
    ulu_request history[$];
    ulu_line_state lines[bit [33:0]];
    ulu_request cpl_by_tag[int];
    ulu_fence_list fences_open[int];
    ulu_request entry_owner[int];
    ulu_media_line in_flight[int];
    ulu_request seq_owner[longint];
    ulu_group groups[longint];
    ulu_request old_slot_owner[longint];
    ulu_group header_slot_owner[longint];
    longint max_seq = -1;
    longint unlogged;

    // counters since the last core reset
    longint writes_taken;
    longint fences_done;
    longint errors_reported;
    bit status_log_full;
    bit status_malformed;
    longint logged_new_lines;

    // media contents, kept by the memory-controller model
    bit [511:0] media[bit [33:0]];

    function new();
      reset_tables();
    endfunction

    function void fail(string text);
      errors++;
      $display("ERROR %0d: cycle %0d: %s", errors, cycle, text);
    endfunction

    function bit [511:0] initial_line(bit [33:0] line);
      bit [63:0] state;
      bit [511:0] value;
      state = {30'h0, line} ^ 64'h5A5A_0000_0000_0001;
      for (int i = 0; i < 8; i++) begin
        state ^= state >> 12;
        state ^= state << 25;
        state ^= state >> 27;
        value[64*i +: 64] = state * 64'h2545F4914F6CDD1D;
      end
      return value;
    endfunction

    function bit [511:0] media_read(bit [33:0] line);
      if (!media.exists(line))
        return initial_line(line);
      return media[line];
    endfunction

    function void media_write(bit [33:0] line, bit [511:0] data, bit [63:0] strobe);
      bit [511:0] value = media_read(line);
      for (int b = 0; b < 64; b++)
        if (strobe[b])
          value[8*b +: 8] = data[8*b +: 8];
      media[line] = value;
    endfunction

    function void reset_tables();
      for (int r = 0; r < 1024; r++) begin
        epoch_table[r] = 0;
        flags_table[r] = 0;
      end
    endfunction

    // a core reset ends the era: whatever was in flight may or may not have happened
    function void core_reset();
      foreach (requests[i])
        if (!requests[i].resolved)
          requests[i].lost = 1;
      requests.delete();
      lines.delete();
      cpl_by_tag.delete();
      fences_open.delete();
      entry_owner.delete();
      in_flight.delete();
      seq_owner.delete();
      groups.delete();
      old_slot_owner.delete();
      header_slot_owner.delete();
      max_seq = -1;
      unlogged = 0;
      writes_taken = 0;
      fences_done = 0;
      errors_reported = 0;
      status_log_full = 0;
      status_malformed = 0;
      log_data_base = 0;
      log_hdr_base = 0;
      log_size_log2 = 10;
      log_reclaim = 0;
      reset_tables();
      era++;
    endfunction

    function longint log_records();
      return longint'(1) << log_size_log2;
    endfunction

    function longint data_area();
      return longint'(log_data_base) * 1024;
    endfunction

    function longint header_area();
      return longint'(log_hdr_base) * 1024;
    endfunction

    function ulu_line_state line_state(bit [33:0] line);
      if (!lines.exists(line))
        lines[line] = new();
      return lines[line];
    endfunction

    function void remove_from_line(ulu_request write);
      ulu_line_state state;
      if (!lines.exists(write.line))
        return;
      state = lines[write.line];
      foreach (state.writes[i])
        if (state.writes[i] == write) begin
          state.writes.delete(i);
          break;
        end
    endfunction

    // arrival on the link
    function void request_sent(ulu_request request, longint sent);
      ulu_line_state state;
      request.index = request_count++;
      request.era = era;
      request.sent_cycle = sent;
      request.region = request.header[63:54];
      request.line = request.header[63:30];
      history.push_back(request);

      case (request.kind)
        ITEM_WRITE: begin
          request.persistent = flags_table[request.region][0];
          request.epoch = epoch_table[request.region];
          request.reclaim_at_turn = log_reclaim;
          request.size_log2_at_turn = log_size_log2;
          if (request.persistent) begin
            request.maybe_rejected = !surely_accepted();
            unlogged++;
          end
          requests.push_back(request);
          state = line_state(request.line);
          state.writes.push_back(request);
          if (request.maybe_rejected) begin
            cpl_by_tag[request.tag] = request;
          end
        end

        ITEM_FENCE: begin
          request.closed_epoch = epoch_table[request.region];
          epoch_table[request.region] = epoch_table[request.region] + 1;
          foreach (requests[i])
            if (requests[i].is_write() && requests[i].region == request.region &&
                !requests[i].resolved)
              request.wait_set.push_back(requests[i]);
          requests.push_back(request);
          if (!fences_open.exists(request.region))
            fences_open[request.region] = new();
          fences_open[request.region].fences.push_back(request);
          cpl_by_tag[request.tag] = request;
        end

        ITEM_STRAY: begin
          errors_reported++;
          status_malformed = 1;
          request.resolved = 1;
        end

        default: begin
          if (request.kind == ITEM_BAD_OPCODE_TWO_BEATS) begin
            errors_reported++;
            status_malformed = 1;
          end
          requests.push_back(request);
          cpl_by_tag[request.tag] = request;
        end
      endcase
    endfunction

    // true when no sequence number that the write could take at its turn fails the log-full test
    function bit surely_accepted();
      longint lower = max_seq + 1;
      longint upper = round_up4(max_seq + 1) + 4 * unlogged;
      longint limit = log_records() - 136;
      return 32'(lower) - log_reclaim < 32'h8000_0000 && 32'(upper) - log_reclaim < 32'(limit);
    endfunction

    function bit quiescent();
      foreach (requests[i])
        if (!requests[i].resolved)
          return 0;
      return in_flight.size() == 0;
    endfunction

    function int unresolved();
      int count = 0;
      foreach (requests[i])
        if (!requests[i].resolved)
          count++;
      return count;
    endfunction

    // an earlier write that a later one overtook must end rejected
    function bit earlier_cleared(ulu_request later, ulu_request earlier, longint offer, string what);
      if (earlier.new_pc >= 0 && earlier.new_pc < offer)
        return 1;
      if (earlier.rejected)
        return 1;
      if (earlier.maybe_rejected && !earlier.new_seen) begin
        earlier.must_reject = 1;
        return 1;
      end
      fail($sformatf("%s of %s offered in cycle %0d before earlier %s persisted its new line",
                     what, later.describe(), offer, earlier.describe()));
      return 0;
    endfunction

    // mc_rd_req transfer
    function ulu_request read_request(bit [39:0] address, bit [15:0] tag, longint offer);
      bit [33:0] line = address[39:6];
      ulu_request write;
      ulu_line_state state;
      int entry = tag[6:0];

      if (address[5:0] != 0)
        fail($sformatf("read address %h not line aligned", address));
      if (tag[15:7] != 0 || entry >= depth)
        fail($sformatf("read tag %h is not a tracker entry below %0d", tag, depth));
      if (!lines.exists(line)) begin
        fail($sformatf("read of line %h that no pending write needs", line));
        return null;
      end
      state = lines[line];
      foreach (state.writes[i])
        if (state.writes[i].persistent && !state.writes[i].read_issued && !state.writes[i].rejected) begin
          write = state.writes[i];
          break;
        end
      if (write == null) begin
        fail($sformatf("read of line %h that no pending persistent write needs", line));
        return null;
      end
      foreach (state.writes[i]) begin
        if (state.writes[i] == write)
          break;
        void'(earlier_cleared(write, state.writes[i], offer, "old-line read"));
      end
      if (entry_owner.exists(entry) && !entry_owner[entry].resolved)
        fail($sformatf("read tag entry %0d of %s still held by %s", entry, write.describe(),
                       entry_owner[entry].describe()));
      entry_owner[entry] = write;
      write.entry = entry;
      write.read_issued = 1;
      write.read_offer = offer;
      return write;
    endfunction

    // second read beat taken
    function void read_returned(ulu_request write, bit [511:0] data, longint taken);
      if (write == null)
        return;
      write.old_line = data;
      write.old_cycle = taken;
    endfunction

    function bit check_tag_free(bit [15:0] tag);
      if (in_flight.exists(tag)) begin
        fail($sformatf("write tag %h offered while a line with that tag awaits its persist completion", tag));
        return 0;
      end
      return 1;
    endfunction

    // mc_wr line taken: both beats
    function ulu_media_line write_line(bit [39:0] address, bit [511:0] data, bit [63:0] strobe,
                                       bit [15:0] tag, longint offer);
      bit [33:0] line = address[39:6];
      longint header_low = header_area();
      longint data_low = data_area();
      ulu_media_line record;

      if (address[5:0] != 0)
        fail($sformatf("write address %h not line aligned", address));
      media_write(line, data, strobe);
      void'(check_tag_free(tag));

      if (longint'(line) >= header_low && longint'(line) < header_low + log_records() / 4)
        record = header_line(line - header_low, data, strobe, tag, offer);
      else if (longint'(line) >= data_low && longint'(line) < data_low + log_records())
        record = old_data_line(line - data_low, data, strobe, tag, offer);
      else
        record = new_line(line, data, strobe, tag, offer);
      if (record == null) begin
        record = new();
        record.kind = LINE_NEW;
      end
      in_flight[tag] = record;
      return record;
    endfunction

    function ulu_media_line new_line(bit [33:0] line, bit [511:0] data, bit [63:0] strobe,
                                     bit [15:0] tag, longint offer);
      ulu_line_state state;
      ulu_request write;
      ulu_media_line record;
      int entry = tag[6:0];

      if (strobe != '1)
        fail($sformatf("new line %h written with strobes %h", line, strobe));
      if (tag[15:14] != 2'b10)
        fail($sformatf("new line %h written with tag %h, kind bits not 2'b10", line, tag));
      if (!lines.exists(line)) begin
        fail($sformatf("write of line %h that no pending write holds", line));
        return null;
      end
      state = lines[line];
      foreach (state.writes[i])
        if (!state.writes[i].new_seen && !state.writes[i].rejected && state.writes[i].data == data) begin
          write = state.writes[i];
          break;
        end
      if (write == null) begin
        fail($sformatf("line %h written with data that no pending write carries", line));
        return null;
      end
      foreach (state.writes[i]) begin
        if (state.writes[i] == write)
          break;
        void'(earlier_cleared(write, state.writes[i], offer, "new line"));
      end
      if (write.must_reject)
        fail($sformatf("%s performed after a later write to its line overtook it", write.describe()));

      if (write.persistent) begin
        if (write.header_pc < 0 || write.header_pc >= offer)
          fail($sformatf("new line of %s offered in cycle %0d before its header lane persisted (%0d)",
                         write.describe(), offer, write.header_pc));
        if (write.old_pc < 0 || write.old_pc >= offer)
          fail($sformatf("new line of %s offered in cycle %0d before its old-data line persisted (%0d)",
                         write.describe(), offer, write.old_pc));
        if (write.seq >= 0 && write.old_slot != write.seq % log_records())
          fail($sformatf("%s record %0d has its old data in slot %0d", write.describe(), write.seq, write.old_slot));
        if (write.entry != entry)
          fail($sformatf("new line of %s carries entry %0d, its read used %0d", write.describe(), entry, write.entry));
        logged_new_lines++;
      end
      else begin
        if (entry >= depth)
          fail($sformatf("new line tag %h names entry %0d beyond depth %0d", tag, entry, depth));
        if (entry_owner.exists(entry) && !entry_owner[entry].resolved && entry_owner[entry] != write)
          fail($sformatf("entry %0d of %s still held by %s", entry, write.describe(), entry_owner[entry].describe()));
        entry_owner[entry] = write;
        write.entry = entry;
      end
      write.new_seen = 1;
      write.new_offer = offer;
      writes_taken++;
      record = new();
      record.kind = LINE_NEW;
      record.owner = write;
      return record;
    endfunction

    function ulu_media_line old_data_line(longint slot, bit [511:0] data, bit [63:0] strobe,
                                          bit [15:0] tag, longint offer);
      ulu_request write;
      ulu_media_line record;
      int entry = tag[6:0];

      if (strobe != '1)
        fail($sformatf("old-data slot %0d written with strobes %h", slot, strobe));
      if (tag[15:14] != 2'b00)
        fail($sformatf("old-data slot %0d written with tag %h, kind bits not 2'b00", slot, tag));
      if (!entry_owner.exists(entry) || entry_owner[entry].resolved || !entry_owner[entry].read_issued) begin
        fail($sformatf("old-data slot %0d written under entry %0d with no read in flight", slot, entry));
        return null;
      end
      write = entry_owner[entry];
      if (write.old_cycle < 0 || write.old_cycle >= offer)
        fail($sformatf("old data of %s offered in cycle %0d before its read returned", write.describe(), offer));
      else if (data != write.old_line)
        fail($sformatf("old data of %s differs from the line read", write.describe()));
      if (write.old_offer >= 0)
        fail($sformatf("old data of %s written twice", write.describe()));
      if (write.seq >= 0 && slot != write.seq % log_records())
        fail($sformatf("old data of %s in slot %0d, record %0d", write.describe(), slot, write.seq));
      write.old_slot = slot;
      write.old_offer = offer;
      record = new();
      record.kind = LINE_OLD_DATA;
      record.owner = write;
      return record;
    endfunction

    function ulu_media_line header_line(longint slot, bit [511:0] data, bit [63:0] strobe,
                                        bit [15:0] tag, longint offer);
      bit [3:0] lanes;
      bit [3:0] partial;
      ulu_group group = new();
      ulu_media_line record;

      for (int lane = 0; lane < 4; lane++) begin
        lanes[lane] = strobe[16*lane +: 16] == 16'hFFFF;
        partial[lane] = strobe[16*lane +: 16] != 16'hFFFF && strobe[16*lane +: 16] != 0;
      end
      if (partial != 0)
        fail($sformatf("header line %0d has partly strobed lanes (%h)", slot, strobe));
      if (!(lanes inside {4'b0001, 4'b0011, 4'b0111, 4'b1111}))
        fail($sformatf("header line %0d written with lanes %b, not a run from lane 0", slot, lanes));
      if (tag[15:14] != 2'b01 || tag[11:8] != lanes)
        fail($sformatf("header line %0d tag %h, expected kind 2'b01 and lane strobes %b", slot, tag, lanes));
      group.lanes = lanes;
      group.tag = tag;
      group.offer = offer;
      group.index = -1;

      for (int lane = 0; lane < 4; lane++) begin
        if (lanes[lane]) begin
          ulu_request write = header_lane(slot, lane, data[128*lane +: 128], offer);
          if (write != null) begin
            longint index = write.seq / 4;
            if (group.index >= 0 && group.index != index)
              fail($sformatf("header line %0d holds records of lines %0d and %0d", slot, group.index, index));
            group.index = index;
            group.owners.push_back(write);
          end
        end
      end
      if (group.index >= 0) begin
        if (groups.exists(group.index))
          fail($sformatf("header line for records %0d to %0d written twice", 4 * group.index, 4 * group.index + 3));
        else
          groups[group.index] = group;
        if (header_slot_owner.exists(slot) && header_slot_owner[slot] != null) begin
          ulu_group previous = header_slot_owner[slot];
          if (previous.pc < 0)
            fail($sformatf("header line %0d rewritten before its earlier write persisted", slot));
        end
        header_slot_owner[slot] = group;
      end
      record = new();
      record.kind = LINE_HEADER;
      record.group = group;
      return record;
    endfunction

    function ulu_request header_lane(longint slot, int lane, bit [127:0] fields, longint offer);
      bit [33:0] line = fields[33:0];
      bit [9:0] region = fields[43:34];
      bit [31:0] epoch = fields[75:44];
      bit [19:0] seq20 = fields[95:76];
      bit [31:0] crc = fields[127:96];
      longint seq = seq20;
      ulu_request write;
      ulu_line_state state;
      longint slot_of_record;

      if (max_seq >= 0 && max_seq > 20'hFFFFF - 1024)
        fail("bench runs past 2^20 records in one era");
      if (region != line[33:24])
        fail($sformatf("record in header line %0d lane %0d: region %0d, line %h", slot, lane, region, line));
      if (seq % 4 != lane || (seq % log_records()) / 4 != slot)
        fail($sformatf("record %0d found in header line %0d lane %0d", seq, slot, lane));
      if (!lines.exists(line)) begin
        fail($sformatf("record %0d for line %h that no pending write holds", seq, line));
        return null;
      end
      state = lines[line];
      foreach (state.writes[i])
        if (state.writes[i].read_issued && !state.writes[i].header_seen) begin
          write = state.writes[i];
          break;
        end
      if (write == null) begin
        fail($sformatf("record %0d for line %h with no read issued", seq, line));
        return null;
      end
      if (epoch != write.epoch)
        fail($sformatf("record %0d of %s carries epoch %0d, expected %0d", seq, write.describe(), epoch, write.epoch));
      if (write.old_cycle < 0 || write.old_cycle >= offer)
        fail($sformatf("record %0d of %s offered before its old line returned", seq, write.describe()));
      else if (crc != record_crc(fields[95:0], write.old_line))
        fail($sformatf("record %0d of %s has CRC %h, expected %h", seq, write.describe(), crc,
                       record_crc(fields[95:0], write.old_line)));
      if (seq_owner.exists(seq))
        fail($sformatf("record %0d taken by %s and %s", seq, seq_owner[seq].describe(), write.describe()));
      if (32'(seq) - write.reclaim_at_turn >= 32'(longint'(1) << write.size_log2_at_turn))
        fail($sformatf("record %0d of %s logged with LOG_RECLAIM %0d: record minus LOG_RECLAIM (32-bit) is %0d, past the log size %0d",
                       seq, write.describe(), write.reclaim_at_turn, 32'(seq) - write.reclaim_at_turn,
                       longint'(1) << write.size_log2_at_turn));
      if (write.old_offer >= 0 && write.old_slot != seq % log_records())
        fail($sformatf("record %0d of %s has its old data in slot %0d", seq, write.describe(), write.old_slot));

      slot_of_record = seq % log_records();
      if (old_slot_owner.exists(slot_of_record)) begin
        ulu_request previous = old_slot_owner[slot_of_record];
        if (32'(previous.seq) - write.reclaim_at_turn < 32'h8000_0000)
          fail($sformatf("record %0d overwrites record %0d, which LOG_RECLAIM %0d still keeps", seq,
                         previous.seq, write.reclaim_at_turn));
      end
      old_slot_owner[slot_of_record] = write;
      seq_owner[seq] = write;
      write.seq = seq;
      write.header_seen = 1;
      unlogged--;
      if (seq > max_seq)
        max_seq = seq;
      return write;
    endfunction

    // mc_pc_valid
    function void persisted(bit [15:0] tag, longint pc_cycle);
      ulu_media_line record;
      if (!in_flight.exists(tag)) begin
        fail($sformatf("bench sent a persist completion for tag %h with no line in flight", tag));
        return;
      end
      record = in_flight[tag];
      in_flight.delete(tag);
      if (record.kind != LINE_HEADER && record.owner == null)
        return;
      if (record.kind == LINE_OLD_DATA)
        record.owner.old_pc = pc_cycle;
      else if (record.kind == LINE_HEADER) begin
        record.group.pc = pc_cycle;
        foreach (record.group.owners[i])
          record.group.owners[i].header_pc = pc_cycle;
      end
      else begin
        record.owner.new_pc = pc_cycle;
        record.owner.resolved = 1;
        remove_from_line(record.owner);
        if (record.owner.maybe_rejected) begin
          if (cpl_by_tag.exists(record.owner.tag) && cpl_by_tag[record.owner.tag] == record.owner)
            cpl_by_tag.delete(record.owner.tag);
        end
      end
    endfunction

    // fab_cpl_valid rises, or a new completion follows a taken one
    function ulu_request completion_offered(bit [63:0] value, longint offer);
      bit [3:0] kind = value[3:0];
      bit [9:0] region = value[13:4];
      bit [15:0] tag = value[31:16];
      bit [31:0] epoch = value[63:32];
      ulu_request request;

      if (value[15:14] != 0)
        fail($sformatf("completion %h has reserved bits set", value));
      if (!cpl_by_tag.exists(tag)) begin
        fail($sformatf("completion %h for tag %h, which expects none", value, tag));
        return null;
      end
      request = cpl_by_tag[tag];
      if (request.cpl_offer >= 0) begin
        fail($sformatf("second completion %h for %s", value, request.describe()));
        return null;
      end

      if (request.kind == ITEM_WRITE) begin
        if (kind != CPL_LOG_FULL || region != request.region || epoch != 0)
          fail($sformatf("completion %h for %s, expected log full region %0d", value, request.describe(), request.region));
        if (request.read_issued || request.new_seen)
          fail($sformatf("log-full completion for %s, which reached the media", request.describe()));
        request.rejected = 1;
        request.resolved = 1;
        remove_from_line(request);
        unlogged--;
        status_log_full = 1;
      end
      else if (request.kind == ITEM_FENCE) begin
        if (kind != CPL_FENCE || region != request.region || epoch != request.closed_epoch)
          fail($sformatf("completion %h for %s, expected fence done region %0d epoch %0d", value,
                         request.describe(), request.region, request.closed_epoch));
        foreach (request.wait_set[i]) begin
          ulu_request write = request.wait_set[i];
          if (write.new_pc >= 0 && write.new_pc < offer)
            continue;
          if (write.rejected)
            continue;
          if (write.maybe_rejected && !write.new_seen) begin
            write.must_reject = 1;
            continue;
          end
          fail($sformatf("%s completed in cycle %0d before %s persisted its new line", request.describe(),
                         offer, write.describe()));
        end
        if (!fences_open.exists(request.region) || fences_open[request.region].fences.size() == 0 ||
            fences_open[request.region].fences[0] != request)
          fail($sformatf("%s completed ahead of an earlier fence on its region", request.describe()));
      end
      else begin
        if (kind != CPL_MALFORMED || region != request.region || epoch != 0)
          fail($sformatf("completion %h for %s, expected malformed region %0d", value, request.describe(), request.region));
        status_malformed = 1;
      end
      request.cpl_offer = offer;
      return request;
    endfunction

    function void completion_taken(ulu_request request);
      if (request == null)
        return;
      cpl_by_tag.delete(request.tag);
      if (request.kind == ITEM_FENCE) begin
        void'(fences_open[request.region].fences.pop_front());
        fences_done++;
        request.resolved = 1;
      end
      else begin
        errors_reported++;
        request.resolved = 1;
      end
    endfunction

    function longint next_seq();
      return round_up4(max_seq + 1);
    endfunction

    // checks that need the whole era
    function void close_era();
      ulu_scan scan = new();
      ulu_request request;
      bit free_turn;
      bit [31:0] limit;
      longint lower;
      longint last_group = max_seq < 0 ? -1 : max_seq / 4;

      scan.max_seq = -1;
      scan.last = -1;
      scan.previous = -1;

      foreach (requests[i]) begin
        request = requests[i];
        if (!request.resolved)
          fail($sformatf("%s never completed", request.describe()));
        if (request.kind == ITEM_WRITE && request.must_reject && !request.rejected)
          fail($sformatf("%s was overtaken by a later write to its line but not rejected", request.describe()));
        if (request.kind == ITEM_WRITE && !request.rejected && request.persistent && !request.header_seen)
          fail($sformatf("%s persisted without a record", request.describe()));
      end

      // writes that no earlier write to their line could have held take records in arrival order,
      // and the log-full test at the head used a sequence number between these bounds
      foreach (requests[i]) begin
        request = requests[i];
        if (request.kind != ITEM_WRITE)
          continue;
        free_turn = !scan.persisted.exists(request.line) || scan.persisted[request.line] <= request.sent_cycle - 4;
        if (!request.rejected)
          scan.persisted[request.line] = request.new_pc < 0 ? longint'(1) << 62 : request.new_pc;
        if (!request.persistent)
          continue;
        limit = 32'((longint'(1) << request.size_log2_at_turn) - 136);
        if (request.rejected) begin
          if (32'(round_up4(scan.max_seq + 1)) - request.reclaim_at_turn < limit)
            fail($sformatf("%s rejected for a full log although the next record was at most %0d (reclaim %0d)",
                           request.describe(), round_up4(scan.max_seq + 1), request.reclaim_at_turn));
        end
        else if (request.header_seen) begin
          if (free_turn) begin
            lower = scan.previous + 1;
            if (request.seq <= scan.last)
              fail($sformatf("%s took record %0d after an earlier write took %0d", request.describe(),
                             request.seq, scan.last));
            if (longint'(request.reclaim_at_turn) <= lower && 32'(lower) - request.reclaim_at_turn >= limit)
              fail($sformatf("%s logged although the next record was at least %0d (reclaim %0d)",
                             request.describe(), lower, request.reclaim_at_turn));
            scan.previous = scan.last;
            scan.last = request.seq;
          end
          if (request.seq > scan.max_seq)
            scan.max_seq = request.seq;
        end
      end

      // every header line from the first to the last was written once, with a run of lanes
      for (longint g = 0; g <= last_group; g++) begin
        if (!groups.exists(g))
          fail($sformatf("records %0d to %0d skipped: no header line written", 4 * g, 4 * g + 3));
        else if (groups[g].pc < 0)
          fail($sformatf("header line for records from %0d never persisted", 4 * g));
      end
    endfunction

    // Tracker entries in use, bounded from the ports. A write surely holds its entry from its old-line read
    // (or its new line, with no read) until its new line persists, and can hold one only from its first beat
    // until a few cycles after that persist completion. The largest number of the sure intervals that meet
    // in cycles low_from to low_to, and of the possible ones in cycles high_from to high_to, are returned.
    function void entry_bounds(longint low_from, longint low_to, longint high_from, longint high_to,
                               int release_slack, output int lower, output int upper);
      longint starts[$];
      longint ends[$];
      ulu_request request;
      ulu_scan scan = new();

      for (int pass = 0; pass < 2; pass++) begin
        longint from = pass == 0 ? low_from : high_from;
        longint to = pass == 0 ? low_to : high_to;
        starts.delete();
        ends.delete();
        foreach (requests[i]) begin
          longint first;
          longint last;
          request = requests[i];
          if (request.kind != ITEM_WRITE || request.sent_cycle < 0)
            continue;
          if (pass == 0) begin
            if (request.rejected)
              continue;
            first = request.persistent ? request.read_offer : request.new_offer;
            if (first < 0)
              continue;
            first = first + 1;
            last = request.new_pc < 0 ? to : request.new_pc - 1;
          end
          else begin
            first = request.sent_cycle;
            last = request.new_pc >= 0 ? request.new_pc + release_slack :
                   request.rejected && request.cpl_offer >= 0 ? request.cpl_offer + release_slack : to;
          end
          if (first < from)
            first = from;
          if (last > to)
            last = to;
          if (first <= last) begin
            starts.push_back(first);
            ends.push_back(last);
          end
        end

        // the most intervals meet at the start of one of them
        scan.count = 0;
        foreach (starts[i]) begin
          scan.last = 0;
          foreach (starts[j])
            if (starts[j] <= starts[i] && ends[j] >= starts[i])
              scan.last++;
          if (scan.last > scan.count)
            scan.count = scan.last;
        end
        if (pass == 0)
          lower = int'(scan.count);
        else
          upper = int'(scan.count);
      end
    endfunction

    function string summary();
      ulu_scan scan = new();
      foreach (groups[g])
        if (groups[g].lanes != 4'b1111)
          scan.count++;
      foreach (requests[i])
        if (requests[i].rejected)
          scan.last++;
      return $sformatf("%0d records, %0d partial header lines, %0d log-full rejections in the last era",
                       max_seq + 1, scan.count, scan.last);
    endfunction

    // media check at the end of a test
    function void check_media();
      bit [511:0] expected[bit [33:0]];
      bit ambiguous[bit [33:0]];
      ulu_scan scan = new();
      ulu_request request;
      bit [33:0] data_line;
      bit [33:0] header_line_address;
      bit [511:0] header_value;
      bit [127:0] lane;

      foreach (history[i]) begin
        request = history[i];
        if (!request.is_write() || request.rejected)
          continue;
        if (request.lost) begin
          ambiguous[request.line] = 1;
          continue;
        end
        expected[request.line] = request.data;
        if (ambiguous.exists(request.line))
          ambiguous.delete(request.line);
      end
      foreach (expected[line]) begin
        if (ambiguous.exists(line))
          continue;
        scan.count++;
        if (media_read(line) != expected[line])
          fail($sformatf("media line %h does not hold the last write's data", line));
      end

      foreach (old_slot_owner[slot]) begin
        request = old_slot_owner[slot];
        if (request.era != era)
          continue;
        data_line = 34'(data_area() + slot);
        header_line_address = 34'(header_area() + slot / 4);
        scan.count++;
        if (media_read(data_line) != request.old_line)
          fail($sformatf("log slot %0d does not hold the old data of record %0d", slot, request.seq));
        header_value = media_read(header_line_address);
        lane = header_value[128 * (request.seq % 4) +: 128];
        if (lane[33:0] != request.line || lane[75:44] != request.epoch || lane[95:76] != request.seq[19:0])
          fail($sformatf("header line %0d lane %0d does not hold record %0d", slot / 4, request.seq % 4, request.seq));
      end
      $display("media check: %0d lines compared", scan.count);
    endfunction
  endclass

endpackage
