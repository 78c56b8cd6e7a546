module ulu_regs_front (
  input  logic        clk,
  input  logic        scan_en,
  input  logic        rst_n,
  input  logic        core_up,

  input  logic        reg_req,
  input  logic        reg_write,
  input  logic [11:0] reg_addr,
  input  logic [31:0] reg_wdata,
  output logic        reg_ack,
  output logic [31:0] reg_rdata,

  output logic        cross_req,
  output logic        cross_write,
  output logic [11:0] cross_addr,
  output logic [31:0] cross_wdata,
  input  logic        cross_ack,
  input  logic [31:0] cross_rdata
);

  typedef enum logic [2:0] {
    IDLE,
    ISSUE,
    WAIT_ACK,
    WAIT_DROP,
    RETRY
  } state_t;

  state_t      state;
  logic        pending;
  logic [1:0]  drop_age;
  logic        take_next;
  logic        in_req;
  logic        in_write;
  logic [11:0] in_addr;
  logic [31:0] in_wdata;

  // The acknowledge is raised only while the synchronized core reset is high,
  // and an access whose acknowledge was raised is complete. One that a core
  // reset meets earlier is dropped and issued again after the reset.
  assign take_next = (state == WAIT_DROP) && drop_age[1] && in_req;

  // port registers
  always_ff @(posedge clk) begin
    if (!rst_n)
      in_req <= 1'b0;
    else
      in_req <= reg_req;
  end

  always_ff @(posedge clk) begin
    in_write <= reg_write;
    in_addr  <= reg_addr;
    in_wdata <= reg_wdata;
  end

  // operands and their gate have no reset, so an access the core has already
  // seen keeps them across a register reset, and a replay sends them again
  logic operand_clk;

  ulu_clock_gate u_operand_gate (
    .clk         (clk),
    .enable      ((state == IDLE && in_req) || take_next),
    .test_enable (scan_en),
    .gclk        (operand_clk)
  );

  always_ff @(posedge operand_clk) begin
    cross_write <= in_write;
    cross_addr  <= in_addr;
    cross_wdata <= in_wdata;
  end

  // a request taken while the access closes after reg_ack waits here
  always_ff @(posedge clk) begin
    if (!rst_n)
      pending <= 1'b0;
    else if (take_next)
      pending <= 1'b1;
    else if (state == IDLE)
      pending <= 1'b0;
  end

  // four-phase handshake, replayed after a core reset
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      state     <= IDLE;
      cross_req <= 1'b0;
      reg_ack   <= 1'b0;
      reg_rdata <= '0;
      drop_age  <= '0;
    end else begin
      reg_ack <= 1'b0;
      if (drop_age != 2'd3)
        drop_age <= drop_age + 2'd1;
      case (state)
        IDLE: begin
          if (in_req || pending)
            state <= ISSUE;
        end
        ISSUE: begin
          if (core_up && !cross_ack) begin
            cross_req <= 1'b1;
            state     <= WAIT_ACK;
          end
        end
        WAIT_ACK: begin
          if (!core_up) begin
            cross_req <= 1'b0;
            drop_age  <= '0;
            state     <= RETRY;
          end else if (cross_ack) begin
            cross_req <= 1'b0;
            reg_ack   <= 1'b1;
            reg_rdata <= cross_rdata;
            drop_age  <= '0;
            state     <= WAIT_DROP;
          end
        end
        WAIT_DROP: begin
          if (drop_age[1] && !cross_ack)
            state <= IDLE;
        end
        default: begin
          // the dropped request may still raise a short acknowledge, which has
          // passed the synchronizer by drop_age 3
          if (drop_age == 2'd3 && core_up && !cross_ack)
            state <= ISSUE;
        end
      endcase
    end
  end

endmodule
