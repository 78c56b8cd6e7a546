module ulu_buffers_sched (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         rst_port_n,
  input  logic         scan_en,

  input  logic         record_head_valid,
  input  logic [63:0]  record_head_data,
  output logic         record_head_pop,
  input  logic         new_head_valid,
  input  logic [63:0]  new_head_data,
  output logic         new_head_pop,

  input  logic         old_beat_valid,
  input  logic         old_beat_last,
  input  logic [255:0] old_beat_data,
  input  logic [9:0]   old_slot,
  input  logic         old_partial,
  input  logic [23:0]  log_data_base,
  input  logic [23:0]  log_hdr_base,

  input  logic         hdr_valid,
  input  logic [9:0]   hdr_seq,
  input  logic [127:0] hdr_data,

  input  logic         wd_wr_valid,
  input  logic [8:0]   wd_wr_slot,
  input  logic         wd_wr_half,
  input  logic [255:0] wd_wr_data,

  output logic         mc_wr_valid,
  output logic [39:0]  mc_wr_addr,
  output logic [255:0] mc_wr_data,
  output logic [31:0]  mc_wr_strb,
  output logic         mc_wr_last,
  output logic [15:0]  mc_wr_tag,
  input  logic         mc_wr_ready,

  output logic         slot_done_valid,
  output logic [9:0]   slot_done_slot,
  output logic         wdata_free_valid,
  output logic [8:0]   wdata_free_slot
);

  localparam logic [1:0] KIND_OLD    = 2'b00;
  localparam logic [1:0] KIND_HEADER = 2'b01;
  localparam logic [1:0] KIND_NEW    = 2'b10;

  // macro ports
  logic [7:0]   log_ce;
  logic [7:0]   log_we;
  logic [7:0]   log_addr [8];
  logic [255:0] log_wdata;
  logic [127:0] log_rdata [16];

  logic [3:0]   hdr_ce;
  logic [3:0]   hdr_we;
  logic [7:0]   hdr_addr [4];
  logic [127:0] hdr_wdata;
  logic [127:0] hdr_rdata [4];

  logic [3:0]   wd_ce;
  logic [3:0]   wd_we;
  logic [7:0]   wd_addr [4];
  logic [255:0] wd_wdata;
  logic [127:0] wd_rdata [8];

  // line being issued
  logic         cur_valid;
  logic         cur_beat;
  logic [1:0]   cur_kind;
  logic [33:0]  cur_line;
  logic [27:0]  cur_info;
  logic         prefer_record;
  logic         load;
  logic         take_record;
  logic         take_new;
  logic         conflict;
  logic         issue;
  logic [2:0]   inflight;

  logic [9:0]   cur_slot;
  logic [7:0]   cur_hdr_line;
  logic [8:0]   cur_wd_slot;
  logic [15:0]  cur_tag;
  logic [1:0]   cur_lanes;

  // read pipeline
  logic         m1_valid;
  logic         m2_valid;
  logic [13:0]  m1_select;
  logic [13:0]  m2_select;
  logic [1:0]   m1_kind;
  logic [1:0]   m2_kind;
  logic         m1_last;
  logic         m2_last;
  logic [33:0]  m1_line;
  logic [23:0]  m1_base;
  logic [33:0]  m2_line;
  logic [11:0]  m2_base_high;
  logic [12:0]  m2_sum_low;
  logic [33:0]  m2_address;
  logic [15:0]  m1_tag;
  logic [15:0]  m2_tag;
  logic [1:0]   m1_lanes;
  logic [1:0]   m2_lanes;
  logic [9:0]   m1_info;
  logic [9:0]   m2_info;
  logic [255:0] read_data;

  // beat queue
  logic [255:0] beat_data  [4];
  logic [33:0]  beat_line  [4];
  logic [15:0]  beat_tag   [4];
  logic [1:0]   beat_lanes [4];
  logic         beat_last  [4];
  logic [1:0]   beat_wr_ptr;
  logic [1:0]   beat_rd_ptr;
  logic [2:0]   beat_count;
  logic [2:0]   beat_count_kept;
  logic [2:0]   beat_count_popped;
  logic [2:0]   inflight_kept;
  logic [2:0]   inflight_popped;
  logic         beat_pop;
  logic         port_load;

  // decode of the line in hand
  assign cur_slot     = cur_info[9:0];
  assign cur_hdr_line = cur_info[7:0];
  assign cur_wd_slot  = cur_info[8:0];
  assign cur_lanes    = (cur_kind != KIND_HEADER) ? 2'b11
                      : (cur_beat ? cur_info[11:10] : cur_info[9:8]);

  always_comb begin
    case (cur_kind)
      KIND_HEADER: cur_tag = {2'b01, 2'b00, cur_info[11:0]};
      KIND_NEW:    cur_tag = {2'b10, 7'd0, cur_info[15:9]};
      default:     cur_tag = {2'b00, 7'd0, cur_info[16:10]};
    endcase
  end

  // writers win every conflict
  always_comb begin
    case (cur_kind)
      KIND_HEADER: conflict = hdr_valid && (hdr_seq[1] == cur_beat);
      KIND_NEW:    conflict = wd_wr_valid && (wd_wr_slot[0] == cur_wd_slot[0])
                              && (wd_wr_half == cur_beat);
      default:     conflict = (old_beat_valid && (old_slot[1:0] == cur_slot[1:0])
                               && (old_beat_last == cur_beat))
                              || (old_partial && cur_beat);
    endcase
  end

  assign issue = cur_valid && !conflict && (inflight < 3'd4);

  // line selection, alternating between the queues
  assign load        = !cur_valid || (issue && cur_beat);
  assign take_record = load && record_head_valid && (!new_head_valid || prefer_record);
  assign take_new    = load && new_head_valid && !take_record;

  assign record_head_pop = take_record;
  assign new_head_pop    = take_new;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      cur_valid     <= 1'b0;
      cur_beat      <= 1'b0;
      prefer_record <= 1'b1;
    end else begin
      if (load)
        cur_valid <= take_record || take_new;
      if (load)
        cur_beat <= 1'b0;
      else if (issue)
        cur_beat <= 1'b1;
      if (take_record)
        prefer_record <= 1'b0;
      else if (take_new)
        prefer_record <= 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (take_record || take_new) begin
      cur_kind <= take_record ? record_head_data[63:62] : new_head_data[63:62];
      cur_line <= take_record ? record_head_data[61:28] : new_head_data[61:28];
      cur_info <= take_record ? record_head_data[27:0]  : new_head_data[27:0];
    end
  end

  // macro inputs
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      log_ce <= '0;
      log_we <= '0;
      hdr_ce <= '0;
      hdr_we <= '0;
      wd_ce  <= '0;
      wd_we  <= '0;
    end else begin
      for (int g = 0; g < 8; g++) begin
        log_we[g] <= old_beat_valid && (old_slot[1:0] == 2'(g / 2)) && (old_beat_last == g[0]);
        log_ce[g] <= (old_beat_valid && (old_slot[1:0] == 2'(g / 2)) && (old_beat_last == g[0]))
                     || (issue && cur_kind == KIND_OLD && (cur_slot[1:0] == 2'(g / 2))
                         && (cur_beat == g[0]));
      end
      for (int l = 0; l < 4; l++) begin
        hdr_we[l] <= hdr_valid && (hdr_seq[1:0] == 2'(l));
        hdr_ce[l] <= (hdr_valid && (hdr_seq[1:0] == 2'(l)))
                     || (issue && cur_kind == KIND_HEADER && (cur_beat == l[1]));
      end
      for (int g = 0; g < 4; g++) begin
        wd_we[g] <= wd_wr_valid && (wd_wr_slot[0] == g[1]) && (wd_wr_half == g[0]);
        wd_ce[g] <= (wd_wr_valid && (wd_wr_slot[0] == g[1]) && (wd_wr_half == g[0]))
                    || (issue && cur_kind == KIND_NEW && (cur_wd_slot[0] == g[1])
                        && (cur_beat == g[0]));
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int g = 0; g < 8; g++)
      log_addr[g] <= (old_beat_valid && (old_slot[1:0] == 2'(g / 2)) && (old_beat_last == g[0]))
                     ? old_slot[9:2] : cur_slot[9:2];
    for (int l = 0; l < 4; l++)
      hdr_addr[l] <= (hdr_valid && (hdr_seq[1:0] == 2'(l))) ? hdr_seq[9:2] : cur_hdr_line;
    for (int g = 0; g < 4; g++)
      wd_addr[g] <= (wd_wr_valid && (wd_wr_slot[0] == g[1]) && (wd_wr_half == g[0]))
                    ? wd_wr_slot[8:1] : cur_wd_slot[8:1];
  end

  // macro write data
  logic log_data_clk;
  logic hdr_data_clk;
  logic wd_data_clk;

  ulu_clock_gate u_log_data_gate (
    .clk         (clk),
    .enable      (old_beat_valid),
    .test_enable (scan_en),
    .gclk        (log_data_clk)
  );

  ulu_clock_gate u_hdr_data_gate (
    .clk         (clk),
    .enable      (hdr_valid),
    .test_enable (scan_en),
    .gclk        (hdr_data_clk)
  );

  ulu_clock_gate u_wd_data_gate (
    .clk         (clk),
    .enable      (wd_wr_valid),
    .test_enable (scan_en),
    .gclk        (wd_data_clk)
  );

  always_ff @(posedge log_data_clk) begin
    log_wdata <= old_beat_data;
  end

  always_ff @(posedge hdr_data_clk) begin
    hdr_wdata <= hdr_data;
  end

  always_ff @(posedge wd_data_clk) begin
    wd_wdata <= wd_wr_data;
  end

  // log buffer: bank = slot[1:0], lanes 0-1 hold bytes 0-31
  for (genvar m = 0; m < 16; m++) begin : g_log
    ulu_sram_256x128 u_sram (
      .clk     (clk),
      .scan_en (scan_en),
      .ce      (log_ce[(m / 4) * 2 + (m % 4) / 2]),
      .we      (log_we[(m / 4) * 2 + (m % 4) / 2]),
      .addr    (log_addr[(m / 4) * 2 + (m % 4) / 2]),
      .wdata   (log_wdata[(m % 2) * 128 +: 128]),
      .rdata   (log_rdata[m])
    );
  end

  for (genvar m = 0; m < 4; m++) begin : g_hdr
    ulu_sram_256x128 u_sram (
      .clk     (clk),
      .scan_en (scan_en),
      .ce      (hdr_ce[m]),
      .we      (hdr_we[m]),
      .addr    (hdr_addr[m]),
      .wdata   (hdr_wdata),
      .rdata   (hdr_rdata[m])
    );
  end

  // write-data buffer: bank = slot[0]
  for (genvar m = 0; m < 8; m++) begin : g_wd
    ulu_sram_256x128 u_sram (
      .clk     (clk),
      .scan_en (scan_en),
      .ce      (wd_ce[(m / 4) * 2 + (m % 4) / 2]),
      .we      (wd_we[(m / 4) * 2 + (m % 4) / 2]),
      .addr    (wd_addr[(m / 4) * 2 + (m % 4) / 2]),
      .wdata   (wd_wdata[(m % 2) * 128 +: 128]),
      .rdata   (wd_rdata[m])
    );
  end

  // read pipeline: m1 drives the macros, m2 sees their data
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      m1_valid <= 1'b0;
      m2_valid <= 1'b0;
    end else begin
      m1_valid <= issue;
      m2_valid <= m1_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (issue) begin
      m1_select <= '0;
      case (cur_kind)
        KIND_HEADER: m1_select[8 + 32'(cur_beat)] <= 1'b1;
        KIND_NEW:    m1_select[10 + 2 * 32'(cur_wd_slot[0]) + 32'(cur_beat)] <= 1'b1;
        default:     m1_select[2 * 32'(cur_slot[1:0]) + 32'(cur_beat)] <= 1'b1;
      endcase
      m1_kind  <= cur_kind;
      m1_last  <= cur_beat;
      m1_line  <= cur_line;
      m1_base  <= (cur_kind == KIND_HEADER) ? log_hdr_base : log_data_base;
      m1_tag   <= cur_tag;
      m1_lanes <= cur_lanes;
      m1_info  <= cur_info[9:0];
    end
    m2_select <= m1_valid ? m1_select : 14'd0;
    m2_kind   <= m1_kind;
    m2_last   <= m1_last;
    m2_line   <= m1_line;
    m2_base_high <= m1_base[23:12];
    m2_sum_low   <= {1'b0, m1_base[11:0]} + {3'b000, m1_line[19:10]};
    m2_tag    <= m1_tag;
    m2_lanes  <= m1_lanes;
    m2_info   <= m1_info;
  end

  // one-hot select of the macro read data
  always_comb begin
    read_data = '0;
    for (int b = 0; b < 4; b++)
      for (int h = 0; h < 2; h++)
        if (m2_select[b * 2 + h])
          read_data = read_data | {log_rdata[b * 4 + h * 2 + 1], log_rdata[b * 4 + h * 2]};
    for (int h = 0; h < 2; h++)
      if (m2_select[8 + h])
        read_data = read_data | {hdr_rdata[h * 2 + 1], hdr_rdata[h * 2]};
    for (int b = 0; b < 2; b++)
      for (int h = 0; h < 2; h++)
        if (m2_select[10 + b * 2 + h])
          read_data = read_data | {wd_rdata[b * 4 + h * 2 + 1], wd_rdata[b * 4 + h * 2]};
  end

  // log lines carry an offset, the base is added on the way out
  assign m2_address = (m2_kind == KIND_NEW) ? m2_line
                    : {m2_base_high + 12'(m2_sum_low[12]), m2_sum_low[11:0], m2_line[9:0]};

  // beat queue, space reserved at issue
  assign beat_pop = (beat_count != 3'd0) && (!mc_wr_valid || mc_wr_ready);

  // both counts are ready before the pop is known
  assign beat_count_kept   = beat_count + 3'(m2_valid);
  assign beat_count_popped = beat_count_kept - 3'd1;
  assign inflight_kept     = inflight + 3'(issue);
  assign inflight_popped   = inflight_kept - 3'd1;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      beat_wr_ptr <= '0;
      beat_rd_ptr <= '0;
      beat_count  <= '0;
      inflight    <= '0;
    end else begin
      if (m2_valid)
        beat_wr_ptr <= beat_wr_ptr + 2'd1;
      if (beat_pop)
        beat_rd_ptr <= beat_rd_ptr + 2'd1;
      beat_count <= beat_pop ? beat_count_popped : beat_count_kept;
      inflight   <= beat_pop ? inflight_popped : inflight_kept;
    end
  end

  for (genvar b = 0; b < 4; b++) begin : g_beat
    logic         entry_load;
    logic         entry_clk;
    logic [255:0] data;
    logic [33:0]  line;
    logic [15:0]  tag;
    logic [1:0]   lanes;
    logic         last;

    assign entry_load = m2_valid && (beat_wr_ptr == 2'(b));

    ulu_clock_gate u_gate (
      .clk         (clk),
      .enable      (entry_load),
      .test_enable (scan_en),
      .gclk        (entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      data  <= read_data;
      line  <= m2_address;
      tag   <= m2_tag;
      lanes <= m2_lanes;
      last  <= m2_last;
    end

    assign beat_data[b]  = data;
    assign beat_line[b]  = line;
    assign beat_tag[b]   = tag;
    assign beat_lanes[b] = lanes;
    assign beat_last[b]  = last;
  end

  // write port, valid on the undelayed reset
  always_ff @(posedge clk) begin
    if (!rst_port_n)
      mc_wr_valid <= 1'b0;
    else if (beat_pop)
      mc_wr_valid <= 1'b1;
    else if (mc_wr_ready)
      mc_wr_valid <= 1'b0;
  end

  always_ff @(posedge clk) begin
    if (!rst_n)
      mc_wr_last <= 1'b0;
    else if (beat_pop)
      mc_wr_last <= beat_last[beat_rd_ptr];
  end

  // The wide port registers sit behind clock gates enabled by the pop, so
  // mc_wr_ready drives a few gate enables instead of 344 load enables.
  assign port_load = beat_pop || !rst_n;

  for (genvar g = 0; g < 8; g++) begin : g_data
    logic        data_clk;
    logic [31:0] word;

    ulu_clock_gate u_gate (
      .clk         (clk),
      .enable      (port_load),
      .test_enable (scan_en),
      .gclk        (data_clk)
    );

    always_ff @(posedge data_clk) begin
      word <= beat_data[beat_rd_ptr][32 * g +: 32];
    end

    assign mc_wr_data[32 * g +: 32] = word;
  end

  logic        address_clk;
  logic        strobe_clk;
  logic [39:0] address_q;
  logic [31:0] strobe_q;
  logic [15:0] tag_q;

  ulu_clock_gate u_address_gate (
    .clk         (clk),
    .enable      (port_load),
    .test_enable (scan_en),
    .gclk        (address_clk)
  );

  ulu_clock_gate u_strobe_gate (
    .clk         (clk),
    .enable      (port_load),
    .test_enable (scan_en),
    .gclk        (strobe_clk)
  );

  always_ff @(posedge address_clk) begin
    address_q <= {beat_line[beat_rd_ptr], 6'd0};
  end

  always_ff @(posedge strobe_clk) begin
    strobe_q <= {{16{beat_lanes[beat_rd_ptr][1]}}, {16{beat_lanes[beat_rd_ptr][0]}}};
    tag_q    <= beat_tag[beat_rd_ptr];
  end

  assign mc_wr_addr = address_q;
  assign mc_wr_strb = strobe_q;
  assign mc_wr_tag  = tag_q;

  // a line read out frees its log slot or write-data slot
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      slot_done_valid  <= 1'b0;
      wdata_free_valid <= 1'b0;
    end else begin
      slot_done_valid  <= m2_valid && m2_last && (m2_kind == KIND_OLD);
      wdata_free_valid <= m2_valid && m2_last && (m2_kind == KIND_NEW);
    end
  end

  always_ff @(posedge clk) begin
    slot_done_slot  <= m2_info;
    wdata_free_slot <= m2_info[8:0];
  end

endmodule
