module ulu_buffers_ring (
  input  logic        clk,
  input  logic        scan_en,
  input  logic        rst_n,

  input  logic [4:0]  log_size_log2,
  input  logic [31:0] log_reclaim,
  input  logic [7:0]  hdr_idle_cycles,

  input  logic        seq_take,
  output logic [31:0] seq_next,
  output logic        seq_ready,
  output logic        seq_log_full,

  input  logic        fill_valid,
  input  logic [9:0]  fill_seq,
  input  logic        slot_done_valid,
  input  logic [9:0]  slot_done_slot,
  input  logic        hdr_pc_valid,
  input  logic [7:0]  hdr_pc_line,
  input  logic        record_pop,

  input  logic        flush_stall,
  output logic        flush_valid,
  output logic [19:2] flush_seq,
  output logic [3:0]  flush_strobes
);

  logic [31:0]   seq;
  logic [31:0]   seq_plus_one;
  logic [31:0]   seq_rounded;
  logic [1:0]    settle;
  logic          take_last;
  logic          take_before;
  logic [1:0]    takes_since;

  logic [1023:0] slot_busy;
  logic [255:0]  line_busy;
  logic [3:0]    lane_taken  [64];
  logic [3:0]    lane_filled [64];
  logic [19:2]   flush_ptr;
  logic [31:0]   slot_low_take;
  logic [31:0]   slot_low_free;
  logic [31:0]   line_low_take;
  logic [31:0]   line_low_free;
  logic [15:0]   lane_low_take;
  logic [15:0]   lane_low_fill;
  logic [15:0]   lane_low_open;

  logic [7:0]    idle_count;
  logic [7:0]    idle_limit;
  logic          idle_hit;
  logic          close_pending;
  logic          close_now;

  logic [6:0]    record_reserved;
  logic [19:0]   size_mask;

  // ready pipeline, for the sampled number and the two after it
  logic [31:0]   slot_group;
  logic [15:0]   line_group;
  logic [5:0]    group_base;
  logic [16:0]   diff_low;
  logic [15:0]   diff_high;
  logic [7:0]    window;
  logic [6:0]    number [3];
  logic [5:0]    slot_offset [3];
  logic [2:0]    number_free;
  logic [2:0]    number_ok;
  logic          ready_now;
  logic [31:0]   diff;
  logic [31:0]   reclaim_limit;
  logic [2:0]    full;
  logic          reserved_ok;

  // flush check
  logic          check_valid;
  logic          check_ready;
  logic [3:0]    check_taken;
  logic          flush_now;
  logic [3:0]    fill_lanes;

  always_ff @(posedge clk) begin
    size_mask     <= 20'((21'd1 << log_size_log2) - 21'd1);
    reclaim_limit <= log_reclaim - 32'd136;
    idle_limit    <= (hdr_idle_cycles == 8'd0) ? 8'd0 : hdr_idle_cycles - 8'd1;
  end

  // sequence number
  assign close_now = close_pending && !seq_take;
  assign seq_next  = seq;

  // A take moves the number on by one, which the ready pipeline follows by
  // counting takes. A close rounds it up, so the pipeline is refilled.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      seq         <= '0;
      settle      <= 2'd2;
      take_last   <= 1'b0;
      take_before <= 1'b0;
    end else begin
      if (seq_take)
        seq <= seq_plus_one;
      else if (close_now)
        seq <= seq_rounded;
      if (close_now)
        settle <= 2'd2;
      else if (settle != 2'd0)
        settle <= settle - 2'd1;
      take_last   <= seq_take;
      take_before <= take_last;
    end
  end

  // takes since the number that the pipeline sampled, at most one every two cycles
  assign takes_since = 2'(take_before) + 2'(take_last) + 2'(seq_take);

  always_ff @(posedge clk) begin
    seq_plus_one <= seq + 32'd1;
    seq_rounded  <= {seq[31:2] + 30'd1, 2'b00};
  end

  // idle timer, closes a partly taken line
  assign idle_hit = (seq[1:0] != 2'd0) && !seq_take && !close_pending && (idle_count >= idle_limit);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      idle_count    <= '0;
      close_pending <= 1'b0;
    end else begin
      if (seq_take || seq[1:0] == 2'd0 || close_pending)
        idle_count <= '0;
      else if (idle_count != 8'hFF)
        idle_count <= idle_count + 8'd1;
      close_pending <= idle_hit;
    end
  end

  // record queue space, one old-data line per record and one line per header line
  always_ff @(posedge clk) begin
    if (!rst_n)
      record_reserved <= '0;
    else
      record_reserved <= record_reserved + ((seq_take && seq[1:0] == 2'd0) ? 7'd2 : 7'(seq_take))
                         - 7'(record_pop);
  end

  // The bit maps are kept in groups of 32 flops, each behind its own clock
  // gate. A group hit and a one-hot of the low index bits pick the bits to set
  // or clear, and the rest of the group holds through the edge.
  assign slot_low_take = 32'd1 << seq[4:0];
  assign slot_low_free = (32'd1 << slot_done_slot[4:0]) | {32{!rst_n}};
  assign line_low_take = 32'd1 << seq[6:2];
  assign line_low_free = (32'd1 << hdr_pc_line[4:0]) | {32{!rst_n}};
  assign lane_low_take = 16'd1 << seq[3:0];
  assign lane_low_fill = 16'd1 << fill_seq[3:0];
  assign lane_low_open = (seq[1:0] == 2'd0) ? 16'(16'hF << {seq[3:2], 2'b00}) : 16'd0;

  // busy log slots, a free wins over a take
  for (genvar g = 0; g < 32; g++) begin : g_slot
    logic        group_take;
    logic        group_free;
    logic        group_clk;
    logic [31:0] busy;

    assign group_take = seq_take && seq[9:5] == 5'(g);
    assign group_free = (slot_done_valid && slot_done_slot[9:5] == 5'(g)) || !rst_n;

    ulu_clock_gate u_gate (
      .clk         (clk),
      .enable      (group_take || group_free),
      .test_enable (scan_en),
      .gclk        (group_clk)
    );

    always_ff @(posedge group_clk) begin
      busy <= ~({32{group_free}} & slot_low_free) & (busy | ({32{group_take}} & slot_low_take));
    end

    assign slot_busy[32 * g +: 32] = busy;
  end

  // busy header lines, a persist wins over a take
  for (genvar g = 0; g < 8; g++) begin : g_line
    logic        group_take;
    logic        group_free;
    logic        group_clk;
    logic [31:0] busy;

    assign group_take = seq_take && seq[1:0] == 2'd0 && seq[9:7] == 3'(g);
    assign group_free = (hdr_pc_valid && hdr_pc_line[7:5] == 3'(g)) || !rst_n;

    ulu_clock_gate u_gate (
      .clk         (clk),
      .enable      (group_take || group_free),
      .test_enable (scan_en),
      .gclk        (group_clk)
    );

    always_ff @(posedge group_clk) begin
      busy <= ~({32{group_free}} & line_low_free) & (busy | ({32{group_take}} & line_low_take));
    end

    assign line_busy[32 * g +: 32] = busy;
  end

  // lanes of the last 64 header lines, four lines to a group. Lane 0 opens
  // its line and clears the rest, and a fill in the same cycle still counts.
  for (genvar g = 0; g < 16; g++) begin : g_lane
    logic        group_take;
    logic        group_fill;
    logic        group_clk;
    logic [15:0] taken;
    logic [15:0] filled;
    logic [15:0] cleared;

    assign group_take = seq_take && seq[7:4] == 4'(g);
    assign group_fill = fill_valid && fill_seq[7:4] == 4'(g);
    assign cleared    = {16{group_take}} & lane_low_open;

    ulu_clock_gate u_gate (
      .clk         (clk),
      .enable      (group_take || group_fill || !rst_n),
      .test_enable (scan_en),
      .gclk        (group_clk)
    );

    always_ff @(posedge group_clk) begin
      taken  <= {16{rst_n}} & ((taken & ~cleared) | ({16{group_take}} & lane_low_take));
      filled <= {16{rst_n}} & ((filled & ~cleared) | ({16{group_fill}} & lane_low_fill));
    end

    for (genvar k = 0; k < 4; k++) begin : g_entry
      assign lane_taken[4 * g + k]  = taken[4 * k +: 4];
      assign lane_filled[4 * g + k] = filled[4 * k +: 4];
    end
  end

  // ready: stage 1
  always_ff @(posedge clk) begin
    slot_group <= slot_busy[{seq[9:5], 5'd0} +: 32];
    line_group <= line_busy[{seq[9:6], 4'd0} +: 16];
    group_base <= seq[5:0];
    diff_low   <= {1'b0, seq[15:0]} - {1'b0, reclaim_limit[15:0]};
    diff_high  <= seq[31:16] - reclaim_limit[31:16];
    window     <= seq[9:2] - flush_ptr[9:2];
  end

  // ready: stage 2. A number past the end of the sampled groups counts as
  // not ready, and the pipeline samples it two cycles later.
  always_comb begin
    for (int k = 0; k < 3; k++) begin
      number[k]      = {1'b0, group_base} + 7'(k);
      slot_offset[k] = {1'b0, group_base[4:0]} + 6'(k);
      number_free[k] = !slot_offset[k][5] && !slot_group[slot_offset[k][4:0]]
                       && ((number[k][1:0] != 2'd0)
                           || (!number[k][6] && !line_group[number[k][5:2]]
                               && (window < ((number[k][5:2] == group_base[5:2]) ? 8'd48 : 8'd47))));
    end
  end

  always_ff @(posedge clk) begin
    number_ok <= number_free;
    diff      <= {diff_high - 16'(diff_low[16]), diff_low[15:0]};
  end

  // full when seq - reclaim >= 2^size - 136, because up to 33 writes that
  // passed the test take their numbers later, four at most each. full[k]
  // holds for the k-th number after the sampled one, size_mask bit 0 being set.
  assign full[0] = (diff[31:20] != 12'd0) || ((diff[19:0] & ~size_mask) != 20'd0);
  assign full[1] = full[0] || (diff[19:0] == size_mask);
  assign full[2] = full[0] || ((diff[19:0] | 20'd1) == size_mask);

  // a take in this cycle adds up to two reserved slots that are not counted yet
  assign reserved_ok = record_reserved <= (seq_take ? 7'd60 : 7'd62);

  always_comb begin
    case (takes_since)
      2'd0:    ready_now = number_ok[0];
      2'd1:    ready_now = number_ok[1];
      default: ready_now = number_ok[2];
    endcase
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      seq_ready    <= 1'b0;
      seq_log_full <= 1'b0;
    end else begin
      seq_ready <= (settle == 2'd0) && !close_now && !idle_hit && !close_pending && ready_now && reserved_ok;
      if (settle == 2'd0 && !close_now) begin
        case (takes_since)
          2'd0:    seq_log_full <= full[0];
          2'd1:    seq_log_full <= full[1];
          default: seq_log_full <= full[2];
        endcase
      end
    end
  end

  // header lines are queued in ring order, a fill in this cycle counts already
  assign fill_lanes = (fill_valid && (fill_seq[7:2] == flush_ptr[7:2])) ? 4'(4'b0001 << fill_seq[1:0]) : 4'b0000;

  assign flush_now = check_valid && check_ready && !flush_stall;

  assign flush_valid   = flush_now;
  assign flush_seq     = flush_ptr;
  assign flush_strobes = check_taken;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      flush_ptr   <= '0;
      check_valid <= 1'b0;
    end else begin
      check_valid <= !flush_now;
      if (flush_now)
        flush_ptr <= flush_ptr + 18'd1;
    end
  end

  always_ff @(posedge clk) begin
    check_taken <= lane_taken[flush_ptr[7:2]];
    check_ready <= (flush_ptr[9:2] != seq[9:2])
                   && ((lane_taken[flush_ptr[7:2]] & ~(lane_filled[flush_ptr[7:2]] | fill_lanes)) == 4'd0);
  end

  property p_take_spacing;
    @(posedge clk) disable iff (rst_n !== 1'b1)
    seq_take |=> !seq_take;
  endproperty
  assert property (p_take_spacing);

endmodule
