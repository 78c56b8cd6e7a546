module ulu_buffers (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         rst_port_n,
  input  logic         scan_en,

  input  logic [23:0]  log_data_base,
  input  logic [23:0]  log_hdr_base,
  input  logic [4:0]   log_size_log2,
  input  logic [31:0]  log_reclaim,
  input  logic [7:0]   hdr_idle_cycles,
  output logic [31:0]  log_seq,

  input  logic         seq_take,
  output logic [31:0]  seq_next,
  output logic         seq_ready,
  output logic         seq_log_full,

  input  logic         old_beat_valid,
  input  logic         old_beat_last,
  input  logic [255:0] old_beat_data,
  input  logic [6:0]   old_entry,
  input  logic [19:0]  old_seq,

  input  logic         hdr_valid,
  input  logic [9:0]   hdr_seq,
  input  logic [127:0] hdr_data,

  output logic         nl_ready,
  input  logic         nl_push_valid,
  input  logic [6:0]   nl_push_entry,
  input  logic [8:0]   nl_push_wdata_slot,
  input  logic [33:0]  nl_push_line,

  input  logic         hdr_pc_valid,
  input  logic [7:0]   hdr_pc_line,

  input  logic         wd_wr_valid,
  input  logic [8:0]   wd_wr_slot,
  input  logic         wd_wr_half,
  input  logic [255:0] wd_wr_data,

  output logic         wdata_free_valid,
  output logic [8:0]   wdata_free_slot,

  output logic         mc_wr_valid,
  output logic [39:0]  mc_wr_addr,
  output logic [255:0] mc_wr_data,
  output logic [31:0]  mc_wr_strb,
  output logic         mc_wr_last,
  output logic [15:0]  mc_wr_tag,
  input  logic         mc_wr_ready
);

  logic        flush_valid;
  logic [19:2] flush_seq;
  logic [3:0]  flush_strobes;
  logic        slot_done_valid;
  logic [9:0]  slot_done_slot;
  logic        record_head_valid;
  logic [63:0] record_head_data;
  logic        record_head_pop;
  logic        new_head_valid;
  logic [63:0] new_head_data;
  logic        new_head_pop;
  logic [6:0]  new_level;
  logic [6:0]  record_level;

  // record-queue push
  logic        old_first;
  logic        old_partial;
  logic        fill_valid;
  logic [9:0]  fill_seq;
  logic [19:0] size_mask;
  logic        record_push_valid;
  logic [63:0] record_push_data;
  logic        new_push_valid;
  logic [63:0] new_push_data;

  assign log_seq = seq_next;

  ulu_buffers_ring u_ring (
    .clk             (clk),
    .scan_en         (scan_en),
    .rst_n           (rst_n),
    .log_size_log2   (log_size_log2),
    .log_reclaim     (log_reclaim),
    .hdr_idle_cycles (hdr_idle_cycles),
    .seq_take        (seq_take),
    .seq_next        (seq_next),
    .seq_ready       (seq_ready),
    .seq_log_full    (seq_log_full),
    .fill_valid      (fill_valid),
    .fill_seq        (fill_seq),
    .slot_done_valid (slot_done_valid),
    .slot_done_slot  (slot_done_slot),
    .hdr_pc_valid    (hdr_pc_valid),
    .hdr_pc_line     (hdr_pc_line),
    .record_pop      (record_head_pop),
    .flush_stall     (old_first),
    .flush_valid     (flush_valid),
    .flush_seq       (flush_seq),
    .flush_strobes   (flush_strobes)
  );

  always_ff @(posedge clk) begin
    size_mask <= 20'((21'd1 << log_size_log2) - 21'd1);
  end

  // old-data lines are queued at their first beat, header lines when they close.
  // the scheduler adds the log base to the offset carried in the line field.
  assign old_first = old_beat_valid && !old_beat_last;

  assign record_push_valid = old_first || flush_valid;

  always_comb begin
    if (old_first)
      record_push_data = {2'b00, 14'd0, old_seq & size_mask, 11'd0, old_entry, old_seq[9:0]};
    else
      record_push_data = {2'b01, 14'd0, 2'b00, flush_seq[19:2] & size_mask[19:2], 16'd0, flush_strobes,
                          flush_seq[9:2]};
  end

  // second beat of an old line still on its way
  always_ff @(posedge clk) begin
    if (!rst_n)
      old_partial <= 1'b0;
    else if (old_beat_valid)
      old_partial <= !old_beat_last;
  end

  // a header lane is written three cycles after the last old beat of its record.
  // the ring counts it filled one cycle after that beat, so a header read issued
  // earlier than the write hits the writer-wins check in the scheduler. fill any
  // sooner and the read overtakes the write.
  always_ff @(posedge clk) begin
    if (!rst_n)
      fill_valid <= 1'b0;
    else
      fill_valid <= old_beat_valid && old_beat_last;
  end

  always_ff @(posedge clk) begin
    fill_seq <= old_seq[9:0];
  end

  ulu_buffers_queue u_record_queue (
    .clk        (clk),
    .scan_en    (scan_en),
    .rst_n      (rst_n),
    .push_valid (record_push_valid),
    .push_data  (record_push_data),
    .head_valid (record_head_valid),
    .head_data  (record_head_data),
    .head_pop   (record_head_pop),
    .level      (record_level)
  );

  // new-line queue
  assign new_push_valid = nl_push_valid;
  assign new_push_data  = {2'b10, nl_push_line, 12'd0, nl_push_entry, nl_push_wdata_slot};

  ulu_buffers_queue u_new_queue (
    .clk        (clk),
    .scan_en    (scan_en),
    .rst_n      (rst_n),
    .push_valid (new_push_valid),
    .push_data  (new_push_data),
    .head_valid (new_head_valid),
    .head_data  (new_head_data),
    .head_pop   (new_head_pop),
    .level      (new_level)
  );

  always_ff @(posedge clk) begin
    if (!rst_n)
      nl_ready <= 1'b0;
    else
      nl_ready <= (new_level <= 7'd60);
  end

  ulu_buffers_sched u_sched (
    .clk               (clk),
    .rst_n             (rst_n),
    .rst_port_n        (rst_port_n),
    .scan_en           (scan_en),
    .record_head_valid (record_head_valid),
    .record_head_data  (record_head_data),
    .record_head_pop   (record_head_pop),
    .new_head_valid    (new_head_valid),
    .new_head_data     (new_head_data),
    .new_head_pop      (new_head_pop),
    .old_beat_valid    (old_beat_valid),
    .old_beat_last     (old_beat_last),
    .old_beat_data     (old_beat_data),
    .old_slot          (old_seq[9:0]),
    .old_partial       (old_partial),
    .log_data_base     (log_data_base),
    .log_hdr_base      (log_hdr_base),
    .hdr_valid         (hdr_valid),
    .hdr_seq           (hdr_seq),
    .hdr_data          (hdr_data),
    .wd_wr_valid       (wd_wr_valid),
    .wd_wr_slot        (wd_wr_slot),
    .wd_wr_half        (wd_wr_half),
    .wd_wr_data        (wd_wr_data),
    .mc_wr_valid       (mc_wr_valid),
    .mc_wr_addr        (mc_wr_addr),
    .mc_wr_data        (mc_wr_data),
    .mc_wr_strb        (mc_wr_strb),
    .mc_wr_last        (mc_wr_last),
    .mc_wr_tag         (mc_wr_tag),
    .mc_wr_ready       (mc_wr_ready),
    .slot_done_valid   (slot_done_valid),
    .slot_done_slot    (slot_done_slot),
    .wdata_free_valid  (wdata_free_valid),
    .wdata_free_slot   (wdata_free_slot)
  );

endmodule
