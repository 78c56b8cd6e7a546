module ulu_epoch #(
  parameter int TRACKER_DEPTH = 32
) (
  input  logic                     clk,
  input  logic                     rst_n,
  input  logic                     rst_port_n,
  input  logic                     scan_en,

  input  logic                     fence_valid,
  input  logic [9:0]               fence_region,
  input  logic [31:0]              fence_epoch,
  input  logic [15:0]              fence_tag,
  input  logic [TRACKER_DEPTH-1:0] fence_wait,
  output logic                     fence_ready,
  input  logic                     err_valid,
  input  logic [3:0]               err_kind,
  input  logic [9:0]               err_region,
  input  logic [15:0]              err_tag,
  output logic                     err_ready,

  input  logic                     free_valid,
  input  logic [6:0]               free_entry,

  output logic                     fab_cpl_valid,
  output logic [63:0]              fab_cpl_data,
  input  logic                     fab_cpl_ready,

  output logic                     evt_fence,
  output logic                     evt_error
);

  localparam int DEPTH = TRACKER_DEPTH;
  localparam int SLOTS = 32;

  localparam logic [3:0] CPL_FENCE = 4'h1;

  // slot state
  logic [SLOTS-1:0] slot_valid;
  logic [SLOTS-1:0] slot_tail;
  logic [SLOTS-1:0] slot_blocked;
  logic [SLOTS-1:0] slot_granted;
  logic [SLOTS-1:0] slot_empty;
  logic [4:0]       slot_pred [SLOTS];
  logic [9:0]       slot_region [SLOTS];
  logic [31:0]      slot_epoch [SLOTS];
  logic [15:0]      slot_tag [SLOTS];
  logic [DEPTH-1:0] slot_wait [SLOTS];

  logic [DEPTH-1:0] free_onehot;
  logic [SLOTS-1:0] slot_load;

  always_comb begin
    for (int i = 0; i < DEPTH; i++)
      free_onehot[i] = free_valid && free_entry == 7'(i);
  end

  // precomputed free slot
  logic [4:0] free_slot_q;
  logic       free_slot_any_q;
  logic [4:0] free_slot;
  logic       free_slot_any;

  always_comb begin
    free_slot_any = 1'b0;
    free_slot     = '0;
    for (int s = SLOTS - 1; s >= 0; s--) begin
      if (!slot_valid[s]) begin
        free_slot_any = 1'b1;
        free_slot     = 5'(s);
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      free_slot_any_q <= 1'b0;
      free_slot_q     <= '0;
    end else begin
      free_slot_any_q <= free_slot_any;
      free_slot_q     <= free_slot;
    end
  end

  assign fence_ready = free_slot_any_q;

  always_comb begin
    for (int s = 0; s < SLOTS; s++)
      slot_load[s] = fence_valid && free_slot_q == 5'(s);
  end

  // region order
  logic [SLOTS-1:0] region_tail;
  logic [4:0]       region_tail_slot;
  logic             region_tail_hit;
  logic             region_pred_live;

  always_comb begin
    region_tail_slot = '0;
    for (int s = 0; s < SLOTS; s++) begin
      region_tail[s]   = slot_valid[s] && slot_tail[s] && slot_region[s] == fence_region;
      region_tail_slot = region_tail_slot | ({5{region_tail[s]}} & 5'(s));
    end
  end

  assign region_tail_hit = |region_tail;

  // grant stage
  logic             grant_valid;
  logic             grant_error;
  logic [4:0]       grant_slot;
  logic             grant_drain;
  logic             grant_open;
  logic [SLOTS-1:0] slot_request;
  logic [SLOTS-1:0] request_masked;
  logic [SLOTS-1:1] round_mask;
  logic             fence_pick;
  logic             masked_pick;
  logic [SLOTS-1:0] pick_onehot;
  logic [SLOTS-1:0] pick_below;
  logic [4:0]       fence_pick_slot;
  logic             unblock_valid;
  logic             error_pick;
  logic             last_error;
  logic             grant_fence_now;
  logic             grant_error_now;
  logic [2:0]       error_count;

  // lower_any[s] is the OR of bits[s-1:0], as a parallel prefix
  function automatic logic [SLOTS-1:0] lower_any(input logic [SLOTS-1:0] bits);
    logic [SLOTS-1:0] span;
    span = bits << 1;
    for (int d = 1; d < SLOTS; d = d * 2)
      span = span | (span << d);
    return span;
  endfunction

  function automatic logic [SLOTS-1:0] index_bit(input int b);
    logic [SLOTS-1:0] mask;
    for (int s = 0; s < SLOTS; s++)
      mask[s] = ((s >> b) & 1) == 1;
    return mask;
  endfunction

  // A later fence of a region waits for its predecessor's grant, because
  // both vectors can empty in the same cycle. A fence that loads while its
  // predecessor is granted is released by the registered unblock below.
  assign region_pred_live = |(region_tail & ~slot_granted);

  assign slot_request   = slot_valid & slot_empty & ~slot_blocked & ~slot_granted;
  assign request_masked = slot_request & {round_mask, 1'b0};

  // round-robin pick, one-hot
  assign fence_pick  = |slot_request;
  assign masked_pick = |request_masked;
  assign pick_onehot = masked_pick ? (request_masked & ~lower_any(request_masked))
                                   : (slot_request & ~lower_any(slot_request));

  // bits below the pick, from the same prefix as the pick itself
  assign pick_below  = masked_pick ? lower_any(request_masked) : lower_any(slot_request);

  always_comb begin
    for (int b = 0; b < 5; b++)
      fence_pick_slot[b] = |(pick_onehot & index_bit(b));
  end

  assign error_pick      = error_count != '0 && !(grant_valid && grant_error);
  // The port register is loaded only while empty, so fab_cpl_ready reaches
  // no logic beyond the port flops. Completions can then leave every second
  // cycle, which matches the rate at which requests leave the head.
  assign grant_drain     = grant_valid && !fab_cpl_valid;
  assign grant_open      = !grant_valid || grant_drain;
  assign grant_fence_now = grant_open && fence_pick && !(error_pick && !last_error);
  assign grant_error_now = grant_open && error_pick && !grant_fence_now;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      grant_valid   <= 1'b0;
      grant_error   <= 1'b0;
      grant_slot    <= '0;
      last_error    <= 1'b0;
      round_mask    <= '0;
      unblock_valid <= 1'b0;
    end else begin
      unblock_valid <= grant_fence_now;
      if (grant_fence_now || grant_error_now) begin
        grant_valid <= 1'b1;
        grant_error <= grant_error_now;
        grant_slot  <= fence_pick_slot;
        last_error  <= grant_error_now;
      end else if (grant_drain) begin
        grant_valid <= 1'b0;
      end
      if (grant_fence_now)
        round_mask <= pick_below[SLOTS-1:1];
    end
  end

  // slot flags
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      slot_valid   <= '0;
      slot_tail    <= '0;
      slot_blocked <= '0;
      slot_granted <= '0;
      slot_empty   <= '0;
    end else begin
      for (int s = 0; s < SLOTS; s++) begin
        slot_empty[s] <= slot_valid[s] && !slot_granted[s] && slot_wait[s] == '0;
        if (slot_load[s]) begin
          slot_valid[s]   <= 1'b1;
          slot_tail[s]    <= 1'b1;
          slot_blocked[s] <= region_pred_live;
          slot_granted[s] <= 1'b0;
        end else begin
          if (fence_valid && region_tail_hit && region_tail_slot == 5'(s))
            slot_tail[s] <= 1'b0;
          if (unblock_valid && slot_blocked[s] && slot_pred[s] == grant_slot)
            slot_blocked[s] <= 1'b0;
          if (grant_fence_now && pick_onehot[s])
            slot_granted[s] <= 1'b1;
          if (grant_drain && !grant_error && grant_slot == 5'(s)) begin
            slot_valid[s]   <= 1'b0;
            slot_tail[s]    <= 1'b0;
            slot_granted[s] <= 1'b0;
          end
        end
      end
    end
  end

  // slot data
  for (genvar s = 0; s < SLOTS; s++) begin : g_slot
    logic slot_clk;
    logic slot_enable;

    assign slot_enable = slot_load[s] || (slot_valid[s] && free_valid) || !rst_n;

    ulu_clock_gate u_gate (
      .clk         (clk),
      .enable      (slot_enable),
      .test_enable (scan_en),
      .gclk        (slot_clk)
    );

    // fence fields and their gate have no reset, so the fields hold through one
    logic fence_clk;

    ulu_clock_gate u_fence_gate (
      .clk         (clk),
      .enable      (slot_load[s]),
      .test_enable (scan_en),
      .gclk        (fence_clk)
    );

    logic [4:0]       pred;
    logic [9:0]       region;
    logic [31:0]      epoch;
    logic [15:0]      tag;
    logic [DEPTH-1:0] wait_vector;

    always_ff @(posedge fence_clk) begin
      pred   <= region_tail_slot;
      region <= fence_region;
      epoch  <= fence_epoch;
      tag    <= fence_tag;
    end

    always_ff @(posedge slot_clk) begin
      if (slot_load[s])
        wait_vector <= fence_wait;
      else
        wait_vector <= wait_vector & ~free_onehot;
    end

    assign slot_pred[s]   = pred;
    assign slot_region[s] = region;
    assign slot_epoch[s]  = epoch;
    assign slot_tag[s]    = tag;
    assign slot_wait[s]   = wait_vector;
  end

  // error queue
  logic [29:0] error_queue [4];
  logic [1:0]  error_write_ptr;
  logic [1:0]  error_read_ptr;
  logic        error_pop;

  assign err_ready = error_count != 3'd4;
  assign error_pop = grant_drain && grant_error;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      error_write_ptr <= '0;
      error_read_ptr  <= '0;
      error_count     <= '0;
    end else begin
      if (err_valid)
        error_write_ptr <= error_write_ptr + 2'd1;
      if (error_pop)
        error_read_ptr <= error_read_ptr + 2'd1;
      error_count <= error_count + 3'(err_valid) - 3'(error_pop);
    end
  end

  for (genvar e = 0; e < 4; e++) begin : g_error
    logic error_clk;

    ulu_clock_gate u_gate (
      .clk         (clk),
      .enable      (err_valid && error_write_ptr == 2'(e)),
      .test_enable (scan_en),
      .gclk        (error_clk)
    );

    logic [29:0] entry;

    always_ff @(posedge error_clk)
      entry <= {err_tag, err_region, err_kind};

    assign error_queue[e] = entry;
  end

  // completion register
  logic [63:0] grant_data;
  logic [29:0] error_head;

  assign error_head = error_queue[error_read_ptr];

  always_comb begin
    if (grant_error)
      grant_data = {32'd0, error_head[29:14], 2'b00, error_head[13:4], error_head[3:0]};
    else
      grant_data = {slot_epoch[grant_slot], slot_tag[grant_slot], 2'b00, slot_region[grant_slot], CPL_FENCE};
  end

  // port flop on the undelayed reset
  always_ff @(posedge clk) begin
    if (!rst_port_n)
      fab_cpl_valid <= 1'b0;
    else if (grant_drain)
      fab_cpl_valid <= 1'b1;
    else if (fab_cpl_ready)
      fab_cpl_valid <= 1'b0;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      evt_fence <= 1'b0;
      evt_error <= 1'b0;
    end else begin
      evt_fence <= fab_cpl_valid && fab_cpl_ready && fab_cpl_data[3:0] == CPL_FENCE;
      evt_error <= fab_cpl_valid && fab_cpl_ready && fab_cpl_data[3:0] != CPL_FENCE;
    end
  end

  logic completion_clk;

  ulu_clock_gate u_completion_gate (
    .clk         (clk),
    .enable      (grant_drain || !rst_n),
    .test_enable (scan_en),
    .gclk        (completion_clk)
  );

  always_ff @(posedge completion_clk) begin
    if (!rst_n) begin
      fab_cpl_data[63:16] <= '0;
      fab_cpl_data[13:0]  <= '0;
    end else begin
      fab_cpl_data[63:16] <= grant_data[63:16];
      fab_cpl_data[13:0]  <= grant_data[13:0];
    end
  end

  assign fab_cpl_data[15:14] = 2'b00;

  // checks
  property p_fence_has_slot;
    @(posedge clk) disable iff (rst_n !== 1'b1)
    fence_valid |-> fence_ready;
  endproperty
  assert property (p_fence_has_slot);

  property p_error_has_room;
    @(posedge clk) disable iff (rst_n !== 1'b1)
    err_valid |-> err_ready;
  endproperty
  assert property (p_error_has_room);

  property p_fence_spacing;
    @(posedge clk) disable iff (rst_n !== 1'b1)
    fence_valid |=> !fence_valid;
  endproperty
  assert property (p_fence_spacing);

endmodule
