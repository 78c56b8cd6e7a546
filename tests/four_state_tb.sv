`timescale 1ps/1ps

module four_state_tb;

  localparam int CORE_HALF = 357;
  localparam int REG_HALF = 2000;
  localparam int CORE_RESET_CYCLES = 16;
  localparam int REG_RESET_CYCLES = 4;
  localparam int RUN_CYCLES = 1200;
  localparam int PERSIST_DELAY = 20;

  logic         clk_core = 1'b0;
  logic         clk_reg = 1'b0;
  logic         rst_core_n = 1'b0;
  logic         rst_reg_n = 1'b0;
  logic [15:0]  scan_out;

  logic         fab_req_valid = 1'b0;
  logic         fab_req_sop = 1'b0;
  logic [63:0]  fab_req_hdr = '0;
  logic [255:0] fab_req_data = '0;
  logic         fab_req_credit;
  logic         fab_cpl_valid;
  logic [63:0]  fab_cpl_data;
  logic         fab_cpl_ready = 1'b1;

  logic         mc_rd_req_valid;
  logic [39:0]  mc_rd_req_addr;
  logic [15:0]  mc_rd_req_tag;
  logic         mc_rd_req_ready = 1'b1;
  logic         mc_rd_valid = 1'b0;
  logic [255:0] mc_rd_data = '0;
  logic [15:0]  mc_rd_tag = '0;
  logic         mc_rd_last = 1'b0;
  logic         mc_rd_ready;
  logic         mc_wr_valid;
  logic [39:0]  mc_wr_addr;
  logic [255:0] mc_wr_data;
  logic [31:0]  mc_wr_strb;
  logic         mc_wr_last;
  logic [15:0]  mc_wr_tag;
  logic         mc_wr_ready = 1'b1;
  logic         mc_pc_valid = 1'b0;
  logic [15:0]  mc_pc_tag = '0;

  logic         reg_req = 1'b0;
  logic         reg_write = 1'b0;
  logic [11:0]  reg_addr = '0;
  logic [31:0]  reg_wdata = '0;
  logic         reg_ack;
  logic [31:0]  reg_rdata;

  leduc_ulu dut (
    .clk_core        (clk_core),
    .rst_core_n      (rst_core_n),
    .clk_reg         (clk_reg),
    .rst_reg_n       (rst_reg_n),
    .scan_en         (1'b0),
    .test_mode       (1'b0),
    .scan_in         (16'h0000),
    .scan_out        (scan_out),
    .fab_req_valid   (fab_req_valid),
    .fab_req_sop     (fab_req_sop),
    .fab_req_hdr     (fab_req_hdr),
    .fab_req_data    (fab_req_data),
    .fab_req_credit  (fab_req_credit),
    .fab_cpl_valid   (fab_cpl_valid),
    .fab_cpl_data    (fab_cpl_data),
    .fab_cpl_ready   (fab_cpl_ready),
    .mc_rd_req_valid (mc_rd_req_valid),
    .mc_rd_req_addr  (mc_rd_req_addr),
    .mc_rd_req_tag   (mc_rd_req_tag),
    .mc_rd_req_ready (mc_rd_req_ready),
    .mc_rd_valid     (mc_rd_valid),
    .mc_rd_data      (mc_rd_data),
    .mc_rd_tag       (mc_rd_tag),
    .mc_rd_last      (mc_rd_last),
    .mc_rd_ready     (mc_rd_ready),
    .mc_wr_valid     (mc_wr_valid),
    .mc_wr_addr      (mc_wr_addr),
    .mc_wr_data      (mc_wr_data),
    .mc_wr_strb      (mc_wr_strb),
    .mc_wr_last      (mc_wr_last),
    .mc_wr_tag       (mc_wr_tag),
    .mc_wr_ready     (mc_wr_ready),
    .mc_pc_valid     (mc_pc_valid),
    .mc_pc_tag       (mc_pc_tag),
    .reg_req         (reg_req),
    .reg_write       (reg_write),
    .reg_addr        (reg_addr),
    .reg_wdata       (reg_wdata),
    .reg_ack         (reg_ack),
    .reg_rdata       (reg_rdata)
  );

  always #CORE_HALF clk_core = ~clk_core;
  always #REG_HALF clk_reg = ~clk_reg;

  // unknown cycles per output
  localparam int OUTPUTS = 12;
  string names [OUTPUTS] = '{
    "fab_req_credit", "fab_cpl_valid", "mc_rd_req_valid", "mc_rd_ready", "mc_wr_valid", "mc_wr_last", "reg_ack",
    "fab_cpl_data", "mc_rd_req_addr", "mc_rd_req_tag", "mc_wr_addr mc_wr_data mc_wr_strb mc_wr_tag", "reg_rdata"
  };
  int unknown [OUTPUTS];
  int checked [OUTPUTS];
  longint first_unknown [OUTPUTS];
  bit core_checking = 1'b0;
  bit failed = 1'b0;
  bit reg_checking = 1'b0;

  function automatic void sample(int index, bit is_unknown);
    checked[index]++;
    if (is_unknown) begin
      if (unknown[index] == 0)
        first_unknown[index] = $time;
      unknown[index]++;
    end
  endfunction

  // a header line carries unwritten lanes with their strobes low
  function automatic bit unknown_strobed_byte();
    for (int index = 0; index < 32; index++)
      if (mc_wr_strb[index] !== 1'b0 && $isunknown(mc_wr_data[8 * index +: 8]))
        return 1'b1;
    return 1'b0;
  endfunction

  // outputs change after the rising edge, so they are read at the falling one
  always @(negedge clk_core) begin
    if (core_checking) begin
      sample(0, $isunknown(fab_req_credit));
      sample(1, $isunknown(fab_cpl_valid));
      sample(2, $isunknown(mc_rd_req_valid));
      sample(3, $isunknown(mc_rd_ready));
      sample(4, $isunknown(mc_wr_valid));
      sample(5, $isunknown(mc_wr_last));
      if (fab_cpl_valid === 1'b1)
        sample(7, $isunknown(fab_cpl_data));
      if (mc_rd_req_valid === 1'b1) begin
        sample(8, $isunknown(mc_rd_req_addr));
        sample(9, $isunknown(mc_rd_req_tag));
      end
      if (mc_wr_valid === 1'b1)
        sample(10, $isunknown({mc_wr_addr, mc_wr_strb, mc_wr_tag}) || unknown_strobed_byte());
    end
  end

  always @(negedge clk_reg) begin
    if (reg_checking) begin
      sample(6, $isunknown(reg_ack));
      if (reg_ack === 1'b1)
        sample(11, $isunknown(reg_rdata));
    end
  end

  // persist completions for every line written
  int unsigned persist_due [$];
  logic [15:0] persist_tags [$];
  longint core_cycle = 0;

  always @(posedge clk_core)
    core_cycle <= core_cycle + 1;

  always @(negedge clk_core) begin
    mc_pc_valid <= 1'b0;
    if (persist_due.size() > 0 && persist_due[0] <= core_cycle) begin
      void'(persist_due.pop_front());
      mc_pc_valid <= 1'b1;
      mc_pc_tag <= persist_tags.pop_front();
    end
    if (mc_wr_valid === 1'b1 && mc_wr_ready && mc_wr_last === 1'b1) begin
      persist_due.push_back(core_cycle + PERSIST_DELAY);
      persist_tags.push_back(mc_wr_tag);
    end
  end

  // old lines returned in two beats
  logic [15:0] read_tags [$];
  int unsigned read_due [$];
  int read_beat = 0;
  bit read_taken = 1'b0;

  always @(posedge clk_core)
    read_taken <= mc_rd_valid && mc_rd_ready === 1'b1;

  always @(negedge clk_core) begin
    if (mc_rd_req_valid === 1'b1 && mc_rd_req_ready) begin
      read_tags.push_back(mc_rd_req_tag);
      read_due.push_back(core_cycle + PERSIST_DELAY);
    end
    if (read_taken) begin
      if (read_beat == 1) begin
        void'(read_tags.pop_front());
        void'(read_due.pop_front());
      end
      read_beat = 1 - read_beat;
    end
    mc_rd_valid <= 1'b0;
    mc_rd_last <= 1'b0;
    if (read_tags.size() > 0 && read_due[0] <= core_cycle) begin
      mc_rd_valid <= 1'b1;
      mc_rd_tag <= read_tags[0];
      mc_rd_last <= read_beat == 1;
      mc_rd_data <= {8{read_tags[0], 16'h5a00 + 16'(read_beat)}};
    end
  end

  // credits held by the fabric side
  int credits = 0;

  always @(negedge clk_core)
    if (fab_req_credit === 1'b1)
      credits++;

  // The crossing's handshake runs on for a few cycles after reg_ack, so
  // accesses are spaced by REG_GAP cycles to keep the next request from being ignored.
  localparam int REG_GAP = 4;

  task automatic register_access(bit write, logic [11:0] address, logic [31:0] data, output logic [31:0] read_data);
    repeat (REG_GAP) @(negedge clk_reg);
    reg_req <= 1'b1;
    reg_write <= write;
    reg_addr <= address;
    reg_wdata <= data;
    @(negedge clk_reg);
    reg_req <= 1'b0;
    for (int cycle = 0; cycle < 200; cycle++) begin
      @(negedge clk_reg);
      if (reg_ack === 1'b1) begin
        read_data = reg_rdata;
        return;
      end
    end
    $display("register access to 0x%03h was never acknowledged", address);
    failed = 1'b1;
    read_data = 'x;
  endtask

  task automatic fabric_beat(bit sop, logic [63:0] header, logic [255:0] data);
    @(negedge clk_core);
    fab_req_valid <= 1'b1;
    fab_req_sop <= sop;
    fab_req_hdr <= header;
    fab_req_data <= data;
  endtask

  task automatic fabric_idle();
    @(negedge clk_core);
    fab_req_valid <= 1'b0;
    fab_req_sop <= 1'b0;
  endtask

  function automatic logic [63:0] header(logic [3:0] opcode, logic [15:0] tag, logic [39:0] address);
    return {address, tag, 4'h0, opcode};
  endfunction

  logic [31:0] read_data;

  task automatic wait_credits(int wanted);
    for (int cycle = 0; cycle < 2000 && credits < wanted; cycle++)
      @(negedge clk_core);
    if (credits < wanted) begin
      $display("only %0d credits returned, %0d expected", credits, wanted);
      failed = 1'b1;
    end
  endtask

  initial begin
    // Assertions are held off until both resets have ended, because their
    // disable terms are still unknown in the first cycles from power-up.
    $assertoff(0, dut);

    // both resets at their minimum lengths, from an unknown state
    fork
      begin
        repeat (CORE_RESET_CYCLES) @(posedge clk_core);
        @(negedge clk_core);
        rst_core_n = 1'b1;
        core_checking = 1'b1;
      end
      begin
        repeat (REG_RESET_CYCLES) @(posedge clk_reg);
        @(negedge clk_reg);
        rst_reg_n = 1'b1;
        reg_checking = 1'b1;
      end
    join
    $asserton(0, dut);

    // register reads and the enable
    register_access(1'b0, 12'h000, '0, read_data);
    if (read_data !== 32'h554C5501) begin
      $display("ID read as %h", read_data);
      failed = 1'b1;
    end
    register_access(1'b0, 12'h008, '0, read_data);
    register_access(1'b1, 12'h008, 32'h2, read_data);
    register_access(1'b1, 12'h020, 32'h1, read_data);
    register_access(1'b1, 12'h028, 32'h1, read_data);
    register_access(1'b1, 12'h02C, 32'h2, read_data);
    register_access(1'b1, 12'h004, 32'h1, read_data);
    wait_credits(4);

    // a fence, then a write to a region that is not persistent
    fabric_beat(1'b1, header(4'h2, 16'h0011, 40'h00_4000_0000), '0);
    fabric_beat(1'b1, header(4'h1, 16'h0012, 40'h00_0000_1040), {8{32'h0123_4567}});
    fabric_beat(1'b0, '0, {8{32'h89ab_cdef}});
    fabric_beat(1'b1, header(4'h1, 16'h0014, 40'h00_4000_2000), {8{32'h1111_2222}});
    fabric_beat(1'b0, '0, {8{32'h3333_4444}});
    fabric_idle();

    // a malformed request for an error completion
    wait_credits(5);
    fabric_beat(1'b1, header(4'h7, 16'h0013, 40'h00_0000_0000), '0);
    fabric_idle();

    repeat (RUN_CYCLES) @(negedge clk_core);

    for (int index = 0; index < OUTPUTS; index++) begin
      if (checked[index] == 0)
        $display("%-56s FAIL  never sampled", names[index]);
      else if (unknown[index] != 0)
        $display("%-56s FAIL  unknown in %0d of %0d samples, first at %0t ps", names[index], unknown[index],
                 checked[index], first_unknown[index]);
      else
        $display("%-56s pass  known in %0d samples", names[index], checked[index]);
      if (checked[index] == 0 || unknown[index] != 0)
        failed = 1'b1;
    end
    $display("credits returned %0d", credits);
    $display("FOUR STATE %s", failed ? "FAIL" : "PASS");
    $finish;
  end

endmodule
