module ulu_ingress_lookup (
  input  logic        clk,
  input  logic        scan_en,
  input  logic        rst_n,

  input  logic        req_visible,
  input  logic [1:0]  req_kind,
  input  logic [33:0] req_line,
  input  logic [15:0] req_tag,
  input  logic [8:0]  req_slot,
  output logic        req_pop,

  input  logic        tbl_req,
  input  logic        tbl_write,
  input  logic [9:0]  tbl_region,
  input  logic [33:0] tbl_wdata,
  output logic        tbl_done,
  output logic [33:0] tbl_rdata,
  output logic        sweep_done,

  output logic        head_valid,
  output logic [1:0]  head_kind,
  output logic [33:0] head_line,
  output logic [31:0] head_epoch,
  output logic        head_persistent,
  output logic [8:0]  head_wdata_slot,
  output logic [15:0] head_tag,
  input  logic        head_taken
);

  localparam logic [1:0] KIND_FENCE     = 2'd1;
  localparam logic [1:0] KIND_MALFORMED = 2'd2;

  // reset sweep
  logic [7:0] sweep_row;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      sweep_row  <= '0;
      sweep_done <= 1'b0;
    end else if (!sweep_done) begin
      sweep_row <= sweep_row + 8'd1;
      if (sweep_row == 8'hff)
        sweep_done <= 1'b1;
    end
  end

  // read-modify-write pipeline
  logic        st1_valid, st2_valid, st3_valid, st4_valid, st5_valid, st6_valid, st7_valid;
  logic        st1_fence, st2_fence, st3_fence, st4_fence, st5_fence, st6_fence, st7_fence;
  logic [9:0]  st1_region, st2_region, st3_region, st4_region, st5_region, st6_region, st7_region;
  logic [1:0]  st1_index, st2_index, st3_index, st4_index;
  logic [31:0] st4_epoch, st5_epoch, st6_epoch, st7_epoch;
  logic        st4_persistent, st5_persistent;
  logic        st4_spare, st5_spare;

  logic        fence_in_flight;
  logic        writeback;

  assign fence_in_flight = (st1_valid && st1_fence) || (st2_valid && st2_fence)
                        || (st3_valid && st3_fence) || (st4_valid && st4_fence)
                        || (st5_valid && st5_fence);
  assign writeback       = st5_valid && st5_fence;

  // register table access
  logic tbl_busy;
  logic tbl_wait;
  logic tbl_go;
  logic tbl_stage1;
  logic tbl_stage2;

  assign tbl_wait = tbl_req && !tbl_busy && !tbl_done;
  assign tbl_go   = tbl_wait && sweep_done && !writeback && !fence_in_flight;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      tbl_busy   <= 1'b0;
      tbl_stage1 <= 1'b0;
      tbl_stage2 <= 1'b0;
      tbl_done   <= 1'b0;
    end else begin
      if (tbl_go)
        tbl_busy <= 1'b1;
      else if (tbl_done)
        tbl_busy <= 1'b0;
      tbl_stage1 <= tbl_go;
      tbl_stage2 <= tbl_stage1;
      tbl_done   <= tbl_stage2;
    end
  end

  // result queue towards the head
  logic [1:0]  result_kind       [4];
  logic [33:0] result_line       [4];
  logic [15:0] result_tag        [4];
  logic [8:0]  result_slot       [4];
  logic [31:0] result_epoch      [4];
  logic        result_persistent [4];
  logic        result_ready      [4];
  logic [1:0]  result_write;
  logic [1:0]  result_read;
  logic [2:0]  result_count;
  logic        head_load;

  // lookup issue
  logic popped_last;
  logic can_pop;
  logic pop_lookup;
  logic pop_malformed;

  assign can_pop       = req_visible && sweep_done && !popped_last && (result_count < 3'd4);
  assign pop_malformed = can_pop && (req_kind == KIND_MALFORMED);
  assign pop_lookup    = can_pop && (req_kind != KIND_MALFORMED) && !writeback && !tbl_wait;
  assign req_pop       = pop_malformed || pop_lookup;

  always_ff @(posedge clk) begin
    if (!rst_n)
      popped_last <= 1'b0;
    else
      popped_last <= req_pop;
  end

  // port registers of the four macros
  logic [3:0]  port_ce;
  logic        port_we    [4];
  logic [7:0]  port_addr  [4];
  logic [33:0] port_wdata [4];
  logic [33:0] mem_rdata  [4];
  logic [1:0]  port_select;
  logic [1:0]  read_select;
  logic        op_all;
  logic        op_valid;
  logic        op_we;
  logic [9:0]  op_region;
  logic [33:0] op_wdata;

  always_comb begin
    op_all    = 1'b0;
    op_valid  = 1'b0;
    op_we     = 1'b0;
    op_region = req_line[33:24];
    op_wdata  = '0;
    if (!sweep_done) begin
      op_all    = 1'b1;
      op_valid  = 1'b1;
      op_we     = 1'b1;
      op_region = {2'd0, sweep_row};
    end else if (writeback) begin
      op_valid  = 1'b1;
      op_we     = 1'b1;
      op_region = st5_region;
      op_wdata  = {st5_spare, st5_persistent, st5_epoch};
    end else if (tbl_go) begin
      op_valid  = 1'b1;
      op_we     = tbl_write;
      op_region = tbl_region;
      op_wdata  = tbl_wdata;
    end else if (pop_lookup) begin
      op_valid  = 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      port_ce <= '0;
    end else begin
      for (int m = 0; m < 4; m++)
        port_ce[m] <= op_valid && (op_all || op_region[9:8] == 2'(m));
    end
  end

  always_ff @(posedge clk) begin
    for (int m = 0; m < 4; m++) begin
      port_we[m]    <= op_we;
      port_addr[m]  <= op_region[7:0];
      port_wdata[m] <= op_wdata;
    end
    port_select <= op_region[9:8];
    read_select <= port_select;
  end

  for (genvar m = 0; m < 4; m++) begin : g_table
    ulu_sram_256x34 u_table (
      .clk     (clk),
      .scan_en (scan_en),
      .ce      (port_ce[m]),
      .we      (port_we[m]),
      .addr    (port_addr[m]),
      .wdata   (port_wdata[m]),
      .rdata   (mem_rdata[m])
    );
  end

  logic [33:0] read_row;

  always_ff @(posedge clk)
    read_row <= mem_rdata[read_select];

  assign tbl_rdata = read_row;

  // forwarding from fences not yet written back
  logic [31:0] looked_up_epoch;

  always_comb begin
    if (st5_valid && st5_fence && st5_region == st3_region)
      looked_up_epoch = st5_epoch;
    else if (st6_valid && st6_fence && st6_region == st3_region)
      looked_up_epoch = st6_epoch;
    else if (st7_valid && st7_fence && st7_region == st3_region)
      looked_up_epoch = st7_epoch;
    else
      looked_up_epoch = read_row[31:0];
  end

  // pipeline stages
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      st1_valid <= 1'b0;
      st2_valid <= 1'b0;
      st3_valid <= 1'b0;
      st4_valid <= 1'b0;
      st5_valid <= 1'b0;
      st6_valid <= 1'b0;
      st7_valid <= 1'b0;
    end else begin
      st1_valid <= pop_lookup;
      st2_valid <= st1_valid;
      st3_valid <= st2_valid;
      st4_valid <= st3_valid;
      st5_valid <= st4_valid;
      st6_valid <= st5_valid;
      st7_valid <= st6_valid;
    end
  end

  always_ff @(posedge clk) begin
    st1_fence      <= (req_kind == KIND_FENCE);
    st1_region     <= req_line[33:24];
    st1_index      <= result_write;
    st2_fence      <= st1_fence;
    st2_region     <= st1_region;
    st2_index      <= st1_index;
    st3_fence      <= st2_fence;
    st3_region     <= st2_region;
    st3_index      <= st2_index;
    st4_fence      <= st3_fence;
    st4_region     <= st3_region;
    st4_index      <= st3_index;
    st4_epoch      <= looked_up_epoch;
    st4_persistent <= read_row[32];
    st4_spare      <= read_row[33];
    st5_fence      <= st4_fence;
    st5_region     <= st4_region;
    st5_epoch      <= st4_epoch + 32'd1;
    st5_persistent <= st4_persistent;
    st5_spare      <= st4_spare;
    st6_fence      <= st5_fence;
    st6_region     <= st5_region;
    st6_epoch      <= st5_epoch;
    st7_fence      <= st6_fence;
    st7_region     <= st6_region;
    st7_epoch      <= st6_epoch;
  end

  // result queue
  assign head_load = (!head_valid || head_taken) && (result_count != 3'd0) && result_ready[result_read];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      result_write <= '0;
      result_read  <= '0;
      result_count <= '0;
      for (int i = 0; i < 4; i++)
        result_ready[i] <= 1'b0;
    end else begin
      if (req_pop)
        result_write <= result_write + 2'd1;
      if (head_load)
        result_read <= result_read + 2'd1;
      result_count <= result_count + 3'(req_pop) - 3'(head_load);
      for (int i = 0; i < 4; i++) begin
        if (req_pop && result_write == 2'(i))
          result_ready[i] <= pop_malformed;
        else if (st4_valid && st4_index == 2'(i))
          result_ready[i] <= 1'b1;
        else if (head_load && result_read == 2'(i))
          result_ready[i] <= 1'b0;
      end
    end
  end

  // The result and head registers have no reset, so their gates have no reset
  // term and the registers hold through reset.
  for (genvar i = 0; i < 4; i++) begin : g_result
    logic        fill;
    logic        stamp;
    logic        request_clk;
    logic        stamp_clk;
    logic [1:0]  kind;
    logic [33:0] line;
    logic [15:0] tag;
    logic [8:0]  slot;
    logic [31:0] epoch;
    logic        persistent;

    assign fill  = req_pop && result_write == 2'(i);
    assign stamp = st4_valid && st4_index == 2'(i);

    ulu_clock_gate u_request_gate (
      .clk         (clk),
      .enable      (fill),
      .test_enable (scan_en),
      .gclk        (request_clk)
    );

    ulu_clock_gate u_stamp_gate (
      .clk         (clk),
      .enable      (fill || stamp),
      .test_enable (scan_en),
      .gclk        (stamp_clk)
    );

    always_ff @(posedge request_clk) begin
      kind <= req_kind;
      line <= req_line;
      tag  <= req_tag;
      slot <= req_slot;
    end

    // a new request clears the stamp
    always_ff @(posedge stamp_clk) begin
      epoch      <= fill ? '0 : st4_epoch;
      persistent <= !fill && st4_persistent;
    end

    assign result_kind[i]       = kind;
    assign result_line[i]       = line;
    assign result_tag[i]        = tag;
    assign result_slot[i]       = slot;
    assign result_epoch[i]      = epoch;
    assign result_persistent[i] = persistent;
  end

  // head register
  logic head_clk;

  always_ff @(posedge clk) begin
    if (!rst_n)
      head_valid <= 1'b0;
    else if (head_load)
      head_valid <= 1'b1;
    else if (head_taken)
      head_valid <= 1'b0;
  end

  ulu_clock_gate u_head_gate (
    .clk         (clk),
    .enable      (head_load),
    .test_enable (scan_en),
    .gclk        (head_clk)
  );

  always_ff @(posedge head_clk) begin
    head_kind       <= result_kind[result_read];
    head_line       <= result_line[result_read];
    head_epoch      <= result_epoch[result_read];
    head_persistent <= result_persistent[result_read];
    head_wdata_slot <= result_slot[result_read];
    head_tag        <= result_tag[result_read];
  end

  // lookups enter two cycles apart
  property p_forward_window;
    @(posedge clk) disable iff (!rst_n) st3_valid |-> !st4_valid;
  endproperty
  assert property (p_forward_window);

  property p_head_hold;
    @(posedge clk) disable iff (!rst_n) head_taken |-> head_valid;
  endproperty
  assert property (p_head_hold);

endmodule
