module ulu_tracker_media #(
  parameter int TRACKER_DEPTH = 32
) (
  input  logic         clk,
  input  logic         scan_en,
  input  logic         rst_n,

  input  logic         alloc_valid,
  input  logic [6:0]   alloc_entry,
  input  logic         alloc_persistent,
  input  logic [33:0]  alloc_line,
  input  logic [31:0]  alloc_epoch,
  input  logic [8:0]   alloc_wdata_slot,
  output logic         alloc_ready,
  output logic         log_full,

  output logic         free_valid,
  output logic [6:0]   free_entry,

  output logic [6:0]   line_rd_entry,
  input  logic [33:0]  line_rd_line,

  output logic         mc_rd_req_valid,
  output logic [39:0]  mc_rd_req_addr,
  output logic [15:0]  mc_rd_req_tag,
  input  logic         mc_rd_req_ready,
  input  logic         mc_rd_valid,
  input  logic [255:0] mc_rd_data,
  input  logic [15:0]  mc_rd_tag,
  input  logic         mc_rd_last,
  output logic         mc_rd_ready,
  input  logic         mc_pc_valid,
  input  logic [15:0]  mc_pc_tag,

  input  logic [31:0]  seq_next,
  input  logic         seq_ready,
  input  logic         seq_log_full,
  output logic         seq_take,

  output logic         old_beat_valid,
  output logic         old_beat_last,
  output logic [255:0] old_beat_data,
  output logic [6:0]   old_entry,
  output logic [19:0]  old_seq,
  output logic [33:0]  old_line,
  output logic [31:0]  old_epoch,

  input  logic         nl_ready,
  output logic         nl_push_valid,
  output logic [6:0]   nl_push_entry,
  output logic [8:0]   nl_push_wdata_slot,
  output logic [33:0]  nl_push_line,

  output logic         hdr_pc_valid,
  output logic [7:0]   hdr_pc_line
);

  localparam int DEPTH  = TRACKER_DEPTH;
  localparam int GROUPS = (DEPTH + 7) / 8;

  // allocation register, also the payload write port
  logic        alloc_take;
  logic        pay_clk;
  logic        pay_enable;
  logic        pay_wen;
  logic [6:0]  pay_waddr;
  logic [63:0] pay_wdata;
  logic        pay_persistent;
  logic [33:0] pay_line;

  // lookup port: payload read and tracker line read
  logic        look_ren;
  logic [6:0]  look_addr;
  logic        look_for_pick;
  logic        look_pick_s1;
  logic        look_read_s1;
  logic [6:0]  look_addr_s1;
  logic [63:0] pay_rdata;

  // read request queue
  logic [40:0] req_fifo [4];
  logic        request_clk;
  logic        request_enable;
  logic [1:0]  req_wr_ptr;
  logic [1:0]  req_rd_ptr;
  logic [2:0]  req_count;
  logic        req_pop;
  logic        req_open;
  logic        req_direct;
  logic        req_push;

  // read return
  logic         rd_first_in;
  logic         return_clk;
  logic         return_enable;
  logic         in_valid;
  logic         in_last;
  logic [6:0]   in_entry;
  logic [255:0] in_data;
  logic         s1_valid;
  logic         s1_last;
  logic [6:0]   s1_entry;
  logic [255:0] s1_data;

  // entry media state
  logic [DEPTH-1:0] ent_load;
  logic [DEPTH-1:0] ent_valid;
  logic [DEPTH-1:0] ent_persistent;
  logic [DEPTH-1:0] ent_old_done;
  logic [DEPTH-1:0] ent_hdr_done;
  logic [DEPTH-1:0] ent_released;
  logic [9:0]       ent_seq [DEPTH];
  logic [DEPTH-1:0] rel_req;

  // release picker
  logic              scan_valid;
  logic [GROUPS-1:0] scan_any;
  logic [2:0]        scan_index [GROUPS];
  logic              scan_found;
  logic [GROUPS-1:0] scan_first;
  logic [6:0]        scan_entry;
  logic              take_scan;
  logic              scan_grant;
  logic              port_free;
  logic              pick_valid;
  logic [6:0]        pick_entry;
  logic              pick_grant;

  // persist completions
  logic             pc_valid;
  logic             pc_clk;
  logic             pc_enable;
  logic [15:0]      pc_tag;
  logic [DEPTH-1:0] hdr_hit;

  // allocation
  assign alloc_ready = seq_ready && !alloc_take && (req_count <= 3'd2);
  assign log_full    = seq_log_full;
  assign seq_take    = alloc_take && pay_persistent;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      alloc_take <= 1'b0;
      pay_wen    <= 1'b0;
    end else begin
      alloc_take <= alloc_valid && alloc_ready;
      pay_wen    <= alloc_valid && alloc_ready;
    end
  end

  assign pay_enable = alloc_valid && alloc_ready;

  ulu_clock_gate u_pay_gate (
    .clk         (clk),
    .enable      (pay_enable),
    .test_enable (scan_en),
    .gclk        (pay_clk)
  );

  always_ff @(posedge pay_clk) begin
    pay_waddr      <= alloc_entry;
    pay_wdata      <= {2'b00, alloc_persistent, alloc_wdata_slot, seq_next[19:0], alloc_epoch};
    pay_persistent <= alloc_persistent;
    pay_line       <= alloc_line;
  end

  ulu_rf_128x64 u_payload (
    .clk     (clk),
    .scan_en (scan_en),
    .wen     (pay_wen),
    .waddr   (pay_waddr),
    .wdata   (pay_wdata),
    .ren     (look_ren),
    .raddr   (look_addr),
    .rdata   (pay_rdata)
  );

  // old-line read requests, straight to the port when nothing is queued
  assign req_open   = !mc_rd_req_valid || mc_rd_req_ready;
  assign req_direct = seq_take && (req_count == 3'd0) && req_open;
  assign req_push   = seq_take && !req_direct;
  assign req_pop    = (req_count != 3'd0) && req_open;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      req_wr_ptr      <= '0;
      req_rd_ptr      <= '0;
      req_count       <= '0;
      mc_rd_req_valid <= 1'b0;
    end else begin
      if (req_push)
        req_wr_ptr <= req_wr_ptr + 2'd1;
      if (req_pop)
        req_rd_ptr <= req_rd_ptr + 2'd1;
      req_count <= req_count + 3'(req_push) - 3'(req_pop);
      if (req_pop || req_direct)
        mc_rd_req_valid <= 1'b1;
      else if (mc_rd_req_ready)
        mc_rd_req_valid <= 1'b0;
    end
  end

  for (genvar k = 0; k < 4; k++) begin : g_queue
    logic        queue_clk;
    logic        queue_enable;
    logic [40:0] request;

    assign queue_enable = req_push && req_wr_ptr == 2'(k);

    ulu_clock_gate u_gate (
      .clk         (clk),
      .enable      (queue_enable),
      .test_enable (scan_en),
      .gclk        (queue_clk)
    );

    always_ff @(posedge queue_clk)
      request <= {pay_waddr, pay_line};

    assign req_fifo[k] = request;
  end

  assign request_enable = req_pop || req_direct;

  ulu_clock_gate u_request_gate (
    .clk         (clk),
    .enable      (request_enable),
    .test_enable (scan_en),
    .gclk        (request_clk)
  );

  always_ff @(posedge request_clk) begin
    if (req_pop) begin
      mc_rd_req_addr <= {req_fifo[req_rd_ptr][33:0], 6'd0};
      mc_rd_req_tag  <= {9'd0, req_fifo[req_rd_ptr][40:34]};
    end else begin
      mc_rd_req_addr <= {pay_line, 6'd0};
      mc_rd_req_tag  <= {9'd0, pay_waddr};
    end
  end

  // read return, boundary register
  assign rd_first_in = mc_rd_valid && mc_rd_ready && !mc_rd_last;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      mc_rd_ready <= 1'b0;
      in_valid    <= 1'b0;
      s1_valid    <= 1'b0;
    end else begin
      mc_rd_ready <= 1'b1;
      in_valid    <= mc_rd_valid && mc_rd_ready;
      s1_valid    <= in_valid;
    end
  end

  assign return_enable = mc_rd_valid && mc_rd_ready;

  ulu_clock_gate u_return_gate (
    .clk         (clk),
    .enable      (return_enable),
    .test_enable (scan_en),
    .gclk        (return_clk)
  );

  always_ff @(posedge return_clk) begin
    in_last  <= mc_rd_last;
    in_entry <= mc_rd_tag[6:0];
    in_data  <= mc_rd_data;
  end

  always_ff @(posedge clk) begin
    s1_last  <= in_last;
    s1_entry <= in_entry;
    s1_data  <= in_data;
  end

  // lookup port, the read return has priority over the picker
  assign port_free  = !rd_first_in && nl_ready;
  assign pick_grant = pick_valid && port_free;
  assign scan_grant = take_scan && !pick_valid && port_free;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      look_ren      <= 1'b0;
      look_for_pick <= 1'b0;
      look_pick_s1  <= 1'b0;
      look_read_s1  <= 1'b0;
    end else begin
      look_ren      <= rd_first_in || pick_grant || scan_grant;
      look_for_pick <= pick_grant || scan_grant;
      look_pick_s1  <= look_ren && look_for_pick;
      look_read_s1  <= look_ren && !look_for_pick;
    end
  end

  always_ff @(posedge clk) begin
    if (rd_first_in)
      look_addr <= mc_rd_tag[6:0];
    else if (pick_grant)
      look_addr <= pick_entry;
    else if (scan_grant)
      look_addr <= scan_entry;
  end

  always_ff @(posedge clk)
    look_addr_s1 <= look_addr;

  assign line_rd_entry = look_addr;

  // record context of the read in flight
  logic context_clk;
  logic context_enable;

  assign context_enable = look_read_s1;

  ulu_clock_gate u_context_gate (
    .clk         (clk),
    .enable      (context_enable),
    .test_enable (scan_en),
    .gclk        (context_clk)
  );

  always_ff @(posedge context_clk) begin
    old_seq   <= pay_rdata[51:32];
    old_epoch <= pay_rdata[31:0];
    old_line  <= line_rd_line;
  end

  always_ff @(posedge clk) begin
    if (!rst_n)
      old_beat_valid <= 1'b0;
    else
      old_beat_valid <= s1_valid;
  end

  always_ff @(posedge clk) begin
    old_beat_last <= s1_last;
    old_beat_data <= s1_data;
    old_entry     <= s1_entry;
  end

  // new-line push
  always_ff @(posedge clk) begin
    if (!rst_n)
      nl_push_valid <= 1'b0;
    else
      nl_push_valid <= look_pick_s1;
  end

  logic push_clk;
  logic push_enable;

  assign push_enable = look_pick_s1;

  ulu_clock_gate u_push_gate (
    .clk         (clk),
    .enable      (push_enable),
    .test_enable (scan_en),
    .gclk        (push_clk)
  );

  always_ff @(posedge push_clk) begin
    nl_push_entry      <= look_addr_s1;
    nl_push_wdata_slot <= pay_rdata[60:52];
    nl_push_line       <= line_rd_line;
  end

  // persist completion, boundary register
  always_ff @(posedge clk) begin
    if (!rst_n)
      pc_valid <= 1'b0;
    else
      pc_valid <= mc_pc_valid;
  end

  assign pc_enable = mc_pc_valid;

  ulu_clock_gate u_pc_gate (
    .clk         (clk),
    .enable      (pc_enable),
    .test_enable (scan_en),
    .gclk        (pc_clk)
  );

  always_ff @(posedge pc_clk)
    pc_tag <= mc_pc_tag;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      free_valid   <= 1'b0;
      hdr_pc_valid <= 1'b0;
    end else begin
      free_valid   <= pc_valid && (pc_tag[15:14] == 2'b10);
      hdr_pc_valid <= pc_valid && (pc_tag[15:14] == 2'b01);
    end
  end

  always_ff @(posedge clk) begin
    free_entry  <= pc_tag[6:0];
    hdr_pc_line <= pc_tag[7:0];
  end

  // header lanes back to entries
  always_comb begin
    for (int e = 0; e < DEPTH; e++)
      hdr_hit[e] = pc_valid && (pc_tag[15:14] == 2'b01)
                   && (ent_seq[e][9:2] == pc_tag[7:0]) && pc_tag[4'd8 + {2'd0, ent_seq[e][1:0]}];
  end

  // entry media state
  always_comb begin
    for (int e = 0; e < DEPTH; e++)
      ent_load[e] = alloc_take && (pay_waddr == 7'(e));
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      ent_valid    <= '0;
      ent_released <= '0;
    end else begin
      for (int e = 0; e < DEPTH; e++) begin
        if (ent_load[e]) begin
          ent_valid[e]    <= 1'b1;
          ent_released[e] <= 1'b0;
        end else begin
          if (pc_valid && (pc_tag[15:14] == 2'b10) && (pc_tag[6:0] == 7'(e)))
            ent_valid[e] <= 1'b0;
          if (take_scan && scan_first[e / 8] && (scan_index[e / 8] == 3'(e % 8)))
            ent_released[e] <= 1'b1;
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int e = 0; e < DEPTH; e++) begin
      if (ent_load[e]) begin
        ent_old_done[e] <= 1'b0;
        ent_hdr_done[e] <= 1'b0;
      end else begin
        if (pc_valid && (pc_tag[15:14] == 2'b00) && (pc_tag[6:0] == 7'(e)))
          ent_old_done[e] <= 1'b1;
        if (hdr_hit[e])
          ent_hdr_done[e] <= 1'b1;
      end
    end
  end

  for (genvar e = 0; e < DEPTH; e++) begin : g_entry
    logic       entry_clk;
    logic       entry_enable;
    logic       persistent;
    logic [9:0] seq;

    assign entry_enable = ent_load[e];

    ulu_clock_gate u_gate (
      .clk         (clk),
      .enable      (entry_enable),
      .test_enable (scan_en),
      .gclk        (entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      persistent <= pay_persistent;
      seq        <= pay_wdata[41:32];
    end

    assign ent_persistent[e] = persistent;
    assign ent_seq[e]        = seq;
  end

  always_comb begin
    for (int e = 0; e < DEPTH; e++)
      rel_req[e] = ent_valid[e] && !ent_released[e]
                   && (!ent_persistent[e] || (ent_old_done[e] && ent_hdr_done[e]));
  end

  // release picker: a group scan, then one pick held for the lookup port.
  // a scan registered in the cycle of a take may still show the taken entry, so it is skipped.
  always_ff @(posedge clk) begin
    for (int g = 0; g < GROUPS; g++) begin
      scan_any[g]   <= 1'b0;
      scan_index[g] <= 3'd0;
      for (int b = 7; b >= 0; b--) begin
        if ((g * 8 + b < DEPTH) && rel_req[(g * 8 + b) % DEPTH]) begin
          scan_any[g]   <= 1'b1;
          scan_index[g] <= 3'(b);
        end
      end
    end
  end

  always_comb begin
    scan_found = 1'b0;
    scan_first = '0;
    scan_entry = '0;
    for (int g = GROUPS - 1; g >= 0; g--) begin
      if (scan_any[g]) begin
        scan_found = 1'b1;
        scan_first = GROUPS'(1) << g;
        scan_entry = {4'(g), scan_index[g]};
      end
    end
  end

  assign take_scan = scan_valid && scan_found && (!pick_valid || pick_grant);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      scan_valid <= 1'b0;
      pick_valid <= 1'b0;
    end else begin
      scan_valid <= !take_scan;
      if (take_scan && !scan_grant)
        pick_valid <= 1'b1;
      else if (pick_grant)
        pick_valid <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (take_scan && !scan_grant)
      pick_entry <= scan_entry;
  end

endmodule
