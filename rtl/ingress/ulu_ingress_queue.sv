module ulu_ingress_queue #(
  parameter int WIDTH = 61,
  parameter int DEPTH = 32
) (
  input  logic             clk,
  input  logic             scan_en,
  input  logic             rst_n,

  input  logic             push,
  input  logic [WIDTH-1:0] push_entry,
  input  logic             hold_last,
  input  logic             patch_last,
  input  logic [1:0]       patch_kind,
  input  logic             pop,

  output logic             head_visible,
  output logic [WIDTH-1:0] head_entry
);

  logic [WIDTH-1:0] entry [DEPTH];
  logic [5:0]       count;
  logic [5:0]       count_after_pop;

  assign count_after_pop = count - {5'd0, pop};
  assign head_visible    = (count > {5'd0, hold_last});
  assign head_entry      = entry[0];

  always_ff @(posedge clk) begin
    if (!rst_n)
      count <= '0;
    else
      count <= count_after_pop + {5'd0, push};
  end

  // Shift towards entry 0, load behind the last. A patch rewrites the kind
  // alone, so the kind keeps its load enable and the rest of the entry is gated
  // by the load or shift. The entries have no reset, so the gates have no reset
  // term and an entry holds through reset.
  for (genvar i = 0; i < DEPTH; i++) begin : g_entry
    logic             load;
    logic             patch;
    logic             shift;
    logic             body_clk;
    logic [WIDTH-1:0] behind;
    logic [WIDTH-3:0] body_next;
    logic [1:0]       kind;
    logic [WIDTH-3:0] body;

    assign load  = push && (count_after_pop == 6'(i));
    assign patch = patch_last && (count_after_pop == 6'(i + 1));

    // a pop leaves the last entry as it is
    if (i == DEPTH - 1) begin : g_last
      assign shift     = 1'b0;
      assign behind    = entry[i];
      assign body_next = push_entry[WIDTH-3:0];
    end else begin : g_inner
      assign shift     = pop && (count > 6'(i));
      assign behind    = entry[i+1];
      assign body_next = load ? push_entry[WIDTH-3:0] : behind[WIDTH-3:0];
    end

    always_ff @(posedge clk) begin
      if (load)
        kind <= push_entry[WIDTH-1 -: 2];
      else if (patch)
        kind <= patch_kind;
      else if (shift)
        kind <= behind[WIDTH-1 -: 2];
    end

    ulu_clock_gate u_gate (
      .clk         (clk),
      .enable      (load || shift),
      .test_enable (scan_en),
      .gclk        (body_clk)
    );

    always_ff @(posedge body_clk)
      body <= body_next;

    assign entry[i] = {kind, body};
  end

  property p_no_overflow;
    @(posedge clk) disable iff (!rst_n) push |-> (count_after_pop < 6'(DEPTH));
  endproperty
  assert property (p_no_overflow);

  property p_pop_visible;
    @(posedge clk) disable iff (!rst_n) pop |-> head_visible;
  endproperty
  assert property (p_pop_visible);

endmodule
