`timescale 1ns/1ps

module ulu_tb;
  import ulu_tb_pkg::*;

  real period_ns = 0.714;
  real reg_period_ns = 4.0;

  logic clk_core = 1'b0;
  logic clk_reg = 1'b0;
  logic rst_core_n = 1'b0;
  logic rst_reg_n = 1'b0;

  logic fab_req_valid = 1'b0;
  logic fab_req_sop = 1'b0;
  logic [63:0] fab_req_hdr = '0;
  logic [255:0] fab_req_data = '0;
  wire fab_req_credit;
  wire fab_cpl_valid;
  wire [63:0] fab_cpl_data;
  logic fab_cpl_ready = 1'b0;

  wire mc_rd_req_valid;
  wire [39:0] mc_rd_req_addr;
  wire [15:0] mc_rd_req_tag;
  logic mc_rd_req_ready = 1'b0;
  logic mc_rd_valid = 1'b0;
  logic [255:0] mc_rd_data = '0;
  logic [15:0] mc_rd_tag = '0;
  logic mc_rd_last = 1'b0;
  wire mc_rd_ready;
  wire mc_wr_valid;
  wire [39:0] mc_wr_addr;
  wire [255:0] mc_wr_data;
  wire [31:0] mc_wr_strb;
  wire mc_wr_last;
  wire [15:0] mc_wr_tag;
  logic mc_wr_ready = 1'b0;
  logic mc_pc_valid = 1'b0;
  logic [15:0] mc_pc_tag = '0;

  logic reg_req = 1'b0;
  logic reg_write = 1'b0;
  logic [11:0] reg_addr = '0;
  logic [31:0] reg_wdata = '0;
  wire reg_ack;
  wire [31:0] reg_rdata;

  wire [15:0] scan_out;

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

  string test_name = "workload";
  int seed = 1;
  ulu_model model = new();
  ulu_random rng_test = new(64'd1);
  ulu_random rng_agents = new(64'd2);
  ulu_random rng_memory = new(64'd3);

  // clocks

  initial begin
    real phase;
    bit [63:0] name_hash;
    if (!$value$plusargs("period_ns=%f", period_ns))
      period_ns = 0.714;
    name_hash = 64'd1469598103934665603;
    void'($value$plusargs("test=%s", test_name));
    void'($value$plusargs("seed=%d", seed));
    for (int i = 0; i < test_name.len(); i++)
      name_hash = (name_hash ^ 64'(test_name[i])) * 64'd1099511628211;
    rng_test = new(64'(seed) * 64'd1000003 ^ name_hash);
    rng_agents = new(rng_test.next());
    rng_memory = new(rng_test.next());
    phase = 0.1 + 0.001 * rng_test.below(3800);
    fork
      forever #(period_ns / 2.0) clk_core = ~clk_core;
      begin
        #(phase);
        forever #(reg_period_ns / 2.0) clk_reg = ~clk_reg;
      end
    join_none
  end

  // reset window tracking, counted in edges of each domain

  longint cycle = 0;
  int core_low_edges = 0;
  int core_high_edges = 0;
  int core_last_low = 3;
  bit core_live = 1'b0;
  longint core_rise_cycle = 0;
  longint reg_cycle = 0;
  int reg_low_edges = 0;
  int reg_high_edges = 0;
  int reg_last_low = 3;
  bit reg_live = 1'b0;
  longint reg_edges = 0;
  realtime reg_edge_at = 0.0;

  // the cycle counters move at the falling edges, so that tests woken by a rising edge read them without a race
  always @(posedge clk_core) begin
    if (!rst_core_n) begin
      core_low_edges = core_low_edges + 1;
      core_high_edges = 0;
    end
    else begin
      if (core_high_edges == 0)
        core_last_low = core_low_edges;
      core_low_edges = 0;
      core_high_edges = core_high_edges + 1;
    end
  end

  always @(posedge clk_reg) begin
    reg_edges = reg_edges + 1;
    reg_edge_at = $realtime;
    if (!rst_reg_n) begin
      reg_low_edges = reg_low_edges + 1;
      reg_high_edges = 0;
    end
    else begin
      if (reg_high_edges == 0)
        reg_last_low = reg_low_edges;
      reg_low_edges = 0;
      reg_high_edges = reg_high_edges + 1;
    end
  end

  function automatic bit core_quiet();
    return (!rst_core_n && core_low_edges >= 3) || (rst_core_n && core_high_edges <= 2 && core_last_low >= 3);
  endfunction

  function automatic bit reg_quiet();
    return (!rst_reg_n && reg_low_edges >= 3) || (rst_reg_n && reg_high_edges <= 2 && reg_last_low >= 3);
  endfunction

  // The same window for what the host took at the edge before this falling one, which the front end
  // launched one edge earlier.
  function automatic bit reg_quiet_taken();
    return (!rst_reg_n && reg_low_edges >= 4) || (rst_reg_n && reg_high_edges <= 3 && reg_last_low >= 3);
  endfunction

  function automatic bit core_watch();
    return core_live && !core_quiet();
  endfunction

  function automatic void fail(string text);
    model.cycle = cycle;
    model.fail(text);
  endfunction

  // agent settings, changed by the tests

  int rdreq_ready_pct = 100;
  int rd_gap_pct = 0;
  int wr_ready_pct = 100;
  int cpl_ready_pct = 100;
  int rd_latency_min = 10;
  int rd_latency_max = 10;
  int pc_latency_min = 20;
  int pc_latency_max = 20;
  bit reorder_reads = 1'b0;
  bit reorder_persists = 1'b0;
  bit idle_junk = 1'b0;
  longint watchdog_cycles = 200000;

  // core reset control
  int core_reset_request = 0;
  int core_reset_left = 0;
  int core_reset_length = 16;
  longint core_reset_at = -1;
  longint core_fall_cycle = -1;
  longint core_fall_reg_cycle = -1;
  realtime core_fall_time = 0.0;
  realtime core_rise_time = -1.0;
  longint core_fall_edges = 0;

  // fabric sender
  ulu_request send_queue[$];
  int credits = 0;
  longint credits_granted = 0;
  longint credit_cycles[$];
  bit log_credits = 1'b0;
  bit credit_locked = 1'b0;
  bit second_pending = 1'b0;
  bit [255:0] second_data = '0;
  int forced_idle = 0;
  bit chain_next = 1'b0;
  bit [15:0] next_tag = 16'h0;
  longint requests_sent = 0;

  // memory controller
  ulu_pending_read reads[$];
  ulu_pending_read read_current = null;
  int read_beat = 0;
  bit read_holding = 1'b0;
  ulu_pending_persist persists[$];
  bit rdreq_holding = 1'b0;
  longint rdreq_offer = 0;
  logic [39:0] rdreq_address = '0;
  logic [15:0] rdreq_tag = '0;
  bit wr_holding = 1'b0;
  bit wr_first_taken = 1'b0;
  longint wr_offer = 0;
  logic [39:0] wr_address = '0;
  logic [255:0] wr_data = '0;
  logic [31:0] wr_strobe = '0;
  logic wr_last = 1'b0;
  logic [15:0] wr_tag = '0;
  bit [255:0] wr_first_data = '0;
  bit [31:0] wr_first_strobe = '0;
  bit [39:0] wr_first_address = '0;
  bit [15:0] wr_first_tag = '0;
  longint persists_sent = 0;
  longint reads_served = 0;

  // completion sink
  int cpl_ready_mode = -1;
  bit cpl_holding = 1'b0;
  logic [63:0] cpl_value = '0;
  ulu_request cpl_current = null;
  longint completions_taken = 0;

  function automatic bit [31:0] changed_bytes(logic [255:0] held, logic [255:0] now_data);
    bit [31:0] changed;
    for (int b = 0; b < 32; b++)
      changed[b] = now_data[8*b +: 8] !== held[8*b +: 8];
    return changed;
  endfunction

  // core clock step: every agent in a fixed order

  always @(negedge clk_core) begin
    cycle = cycle + 1;
    model.cycle = cycle;
    core_reset_step();
    core_monitor();
    sender_step();
    read_request_step();
    read_data_step();
    write_step();
    persist_step();
    completion_step();
    if (cycle > watchdog_cycles) begin
      fail($sformatf("watchdog: test %s still running after %0d cycles", test_name, watchdog_cycles));
      finish_run();
    end
  end

  task automatic core_reset_step();
    if (core_reset_at >= 0 && cycle >= core_reset_at) begin
      core_reset_request = core_reset_length;
      core_reset_at = -1;
    end
    if (core_reset_request > 0) begin
      drop_core_reset(core_reset_request);
      core_reset_request = 0;
    end
    else if (core_reset_left > 0) begin
      core_reset_left--;
      if (core_reset_left == 0) begin
        rst_core_n = 1'b1;
        core_rise_cycle = cycle;
        core_rise_time = $realtime;
      end
    end
  endtask

  // a clk_reg edge at the very moment of the fall counts as one after it
  function automatic void drop_core_reset(int length);
    rst_core_n = 1'b0;
    core_reset_left = length;
    core_fall_cycle = cycle;
    core_fall_reg_cycle = reg_cycle;
    core_fall_time = $realtime;
    core_fall_edges = reg_edge_at == $realtime ? reg_edges - 1 : reg_edges;
  endfunction

  task automatic core_monitor();
    if (!core_live && core_quiet())
      core_live = 1'b1;
    if (!core_live)
      return;
    if (core_quiet()) begin
      if (fab_req_credit !== 1'b0 || fab_cpl_valid !== 1'b0 || mc_rd_req_valid !== 1'b0 ||
          mc_rd_ready !== 1'b0 || mc_wr_valid !== 1'b0)
        fail($sformatf("core outputs active in core reset: credit %b cpl %b rd_req %b rd_ready %b wr %b",
                       fab_req_credit, fab_cpl_valid, mc_rd_req_valid, mc_rd_ready, mc_wr_valid));
    end
    else if ($isunknown({fab_req_credit, fab_cpl_valid, mc_rd_req_valid, mc_rd_ready, mc_wr_valid}))
      fail("core control output unknown after reset");
  endtask

  // fabric request link

  task automatic sender_reset();
    credits = 0;
    second_pending = 1'b0;
    forced_idle = 0;
    chain_next = 1'b0;
    send_queue.delete();
    fab_req_valid = 1'b0;
    fab_req_sop = 1'b0;
  endtask

  task automatic sender_step();
    ulu_request request;
    if (!rst_core_n) begin
      sender_reset();
      return;
    end
    if (!core_live)
      return;
    if (fab_req_credit === 1'b1) begin
      if (credit_locked)
        fail("credit returned after a core reset before CORE_RESET was cleared and ENABLE written again");
      credits++;
      credits_granted++;
      if (log_credits)
        credit_cycles.push_back(cycle);
      if (credits > 32)
        fail($sformatf("credit counter at %0d, above the 32 the link allows", credits));
    end

    fab_req_valid = 1'b0;
    fab_req_sop = 1'b0;
    if (idle_junk) begin
      fab_req_sop = rng_agents.chance(50);
      fab_req_hdr = rng_agents.next();
      fab_req_data[63:0] = rng_agents.next();
    end

    if (second_pending) begin
      fab_req_valid = 1'b1;
      fab_req_sop = 1'b0;
      fab_req_data = second_data;
      second_pending = 1'b0;
      return;
    end
    if (forced_idle > 0) begin
      forced_idle--;
      return;
    end
    if (send_queue.size() == 0) begin
      if (chain_next)
        fail("bench: malformed write with a following start beat has nothing queued behind it");
      chain_next = 1'b0;
      return;
    end

    request = send_queue[0];
    if (request.kind == ITEM_GAP) begin
      void'(send_queue.pop_front());
      forced_idle = request.gap - 1;
      chain_next = 1'b0;
      return;
    end
    if (request.kind == ITEM_STRAY) begin
      void'(send_queue.pop_front());
      fab_req_valid = 1'b1;
      fab_req_sop = 1'b0;
      fab_req_data = request.data[255:0];
      model.request_sent(request, cycle);
      chain_next = 1'b0;
      return;
    end
    if (credits < (request.kind == ITEM_NO_SECOND_SOP ? 2 : 1)) begin
      if (chain_next)
        fail("bench: no credit for the start beat behind a malformed write");
      chain_next = 1'b0;
      return;
    end

    void'(send_queue.pop_front());
    credits--;
    requests_sent++;
    chain_next = 1'b0;
    fab_req_valid = 1'b1;
    fab_req_sop = 1'b1;
    fab_req_hdr = request.header;
    fab_req_data = request.data[255:0];
    model.request_sent(request, cycle);
    case (request.kind)
      ITEM_WRITE, ITEM_MISALIGNED, ITEM_BAD_OPCODE_TWO_BEATS: begin
        second_pending = 1'b1;
        second_data = request.data[511:256];
      end
      ITEM_NO_SECOND_IDLE:
        forced_idle = 1;
      ITEM_NO_SECOND_SOP:
        chain_next = 1'b1;
      default: ;
    endcase
  endtask

  function automatic bit sender_idle();
    return send_queue.size() == 0 && !second_pending && forced_idle == 0;
  endfunction

  // memory controller: read requests

  task automatic read_request_step();
    bit ready;
    ulu_pending_read read;
    if (!rst_core_n) begin
      mc_rd_req_ready = 1'b0;
      rdreq_holding = 1'b0;
      reads.delete();
      return;
    end
    ready = rng_memory.chance(rdreq_ready_pct);
    mc_rd_req_ready = ready;
    if (!core_watch())
      return;
    if (mc_rd_req_valid === 1'b1) begin
      if (rdreq_holding) begin
        if (mc_rd_req_addr !== rdreq_address || mc_rd_req_tag !== rdreq_tag)
          fail($sformatf("read request changed while waiting: %h/%h became %h/%h", rdreq_address, rdreq_tag,
                         mc_rd_req_addr, mc_rd_req_tag));
      end
      else begin
        rdreq_offer = cycle;
        rdreq_address = mc_rd_req_addr;
        rdreq_tag = mc_rd_req_tag;
        if ($isunknown({mc_rd_req_addr, mc_rd_req_tag}))
          fail("read request address or tag unknown");
      end
      if (ready) begin
        read = new();
        read.owner = model.read_request(mc_rd_req_addr, mc_rd_req_tag, rdreq_offer);
        read.address = mc_rd_req_addr;
        read.tag = mc_rd_req_tag;
        read.data = model.media_read(mc_rd_req_addr[39:6]);
        read.due = cycle + rng_memory.range(rd_latency_min, rd_latency_max);
        if (read.owner != null)
          read.due += read.owner.read_delay;
        foreach (reads[i])
          if (reads[i].tag == read.tag)
            fail($sformatf("read tag %h reused while a read with that tag is outstanding", read.tag));
        if (read_current != null && read_current.tag == read.tag)
          fail($sformatf("read tag %h reused while its data is returning", read.tag));
        reads.push_back(read);
        rdreq_holding = 1'b0;
      end
      else
        rdreq_holding = 1'b1;
    end
    else begin
      if (rdreq_holding)
        fail("read request withdrawn before it was taken");
      rdreq_holding = 1'b0;
    end
  endtask

  // memory controller: read data, one read at a time, in any order

  task automatic read_data_step();
    if (!rst_core_n) begin
      mc_rd_valid = 1'b0;
      read_current = null;
      read_holding = 1'b0;
      return;
    end
    if (!core_live)
      return;
    if (!read_holding) begin
      mc_rd_valid = 1'b0;
      if (read_current == null) begin
        int ready[$];
        int pick;
        foreach (reads[i])
          if (reads[i].due <= cycle && !(reads[i].owner != null && reads[i].owner.park_read))
            ready.push_back(i);
        pick = ready.size() == 0 ? -1 : reorder_reads ? ready[rng_memory.below(ready.size())] : ready[0];
        if (pick >= 0 && !rng_memory.chance(rd_gap_pct)) begin
          read_current = reads[pick];
          reads.delete(pick);
          read_beat = 0;
        end
      end
      else if (rng_memory.chance(rd_gap_pct))
        return;
      if (read_current == null)
        return;
      mc_rd_valid = 1'b1;
      mc_rd_data = read_beat == 0 ? read_current.data[255:0] : read_current.data[511:256];
      mc_rd_tag = read_current.tag;
      mc_rd_last = read_beat == 1;
    end
    if (mc_rd_ready === 1'b1) begin
      read_holding = 1'b0;
      if (read_beat == 1) begin
        model.read_returned(read_current.owner, read_current.data, cycle);
        reads_served++;
        read_current = null;
      end
      else
        read_beat = 1;
    end
    else
      read_holding = 1'b1;
  endtask

  // memory controller: line writes

  task automatic write_step();
    bit ready;
    if (!rst_core_n) begin
      mc_wr_ready = 1'b0;
      wr_holding = 1'b0;
      wr_first_taken = 1'b0;
      persists.delete();
      return;
    end
    ready = rng_memory.chance(wr_ready_pct);
    mc_wr_ready = ready;
    if (!core_watch())
      return;
    if (mc_wr_valid !== 1'b1) begin
      if (wr_holding)
        fail("line write beat withdrawn before it was taken");
      wr_holding = 1'b0;
      return;
    end
    if ($isunknown({mc_wr_addr, mc_wr_strb, mc_wr_last, mc_wr_tag}))
      fail("line write address, strobes, last or tag unknown");
    for (int b = 0; b < 32; b++)
      if (mc_wr_strb[b] === 1'b1 && $isunknown(mc_wr_data[8*b +: 8]))
        fail($sformatf("line write to %h has unknown data in strobed byte %0d", mc_wr_addr, b));
    if (wr_holding) begin
      if (mc_wr_addr !== wr_address || mc_wr_data !== wr_data || mc_wr_strb !== wr_strobe ||
          mc_wr_last !== wr_last || mc_wr_tag !== wr_tag) begin
        fail($sformatf("line write beat to %h changed while waiting: address %h strobes %h/%h last %b tag %h/%h data bytes %h",
                       wr_address, mc_wr_addr, wr_strobe, mc_wr_strb, mc_wr_last, wr_tag, mc_wr_tag,
                       changed_bytes(wr_data, mc_wr_data)));
        if (trace)
          $display("trace held %h now %h", wr_data, mc_wr_data);
      end
    end
    else begin
      if (!wr_first_taken)
        wr_offer = cycle;
      else if (mc_wr_addr !== wr_first_address || mc_wr_tag !== wr_first_tag)
        fail($sformatf("second beat to %h tag %h follows a first beat to %h tag %h", mc_wr_addr, mc_wr_tag,
                       wr_first_address, wr_first_tag));
      wr_address = mc_wr_addr;
      wr_data = mc_wr_data;
      wr_strobe = mc_wr_strb;
      wr_last = mc_wr_last;
      wr_tag = mc_wr_tag;
    end
    if (!ready) begin
      wr_holding = 1'b1;
      return;
    end
    wr_holding = 1'b0;
    if (!wr_first_taken) begin
      if (mc_wr_last !== 1'b0)
        fail($sformatf("line write to %h starts with mc_wr_last set", mc_wr_addr));
      wr_first_taken = 1'b1;
      wr_first_data = mc_wr_data;
      wr_first_strobe = mc_wr_strb;
      wr_first_address = mc_wr_addr;
      wr_first_tag = mc_wr_tag;
    end
    else begin
      ulu_media_line record;
      ulu_pending_persist persist;
      if (mc_wr_last !== 1'b1)
        fail($sformatf("second beat of line write to %h without mc_wr_last", mc_wr_addr));
      wr_first_taken = 1'b0;
      record = model.write_line(mc_wr_addr, {mc_wr_data, wr_first_data}, {mc_wr_strb, wr_first_strobe},
                                mc_wr_tag, wr_offer);
      persist = new();
      persist.tag = mc_wr_tag;
      persist.record = record;
      persist.due = cycle + 1 + rng_memory.range(pc_latency_min, pc_latency_max);
      if (record.owner != null)
        persist.parked = (record.kind == LINE_NEW && record.owner.park_new) ||
                         (record.kind == LINE_OLD_DATA && record.owner.park_old);
      persists.push_back(persist);
    end
  endtask

  // memory controller: persist completions, at most one a cycle

  task automatic persist_step();
    int ready[$];
    int pick;
    if (!rst_core_n) begin
      mc_pc_valid = 1'b0;
      return;
    end
    mc_pc_valid = 1'b0;
    if (!core_live)
      return;
    pick = -1;
    foreach (persists[i])
      if (!persists[i].parked && persists[i].due <= cycle) begin
        ready.push_back(i);
        if (pick < 0 || persists[i].due < persists[pick].due)
          pick = i;
      end
    if (ready.size() == 0)
      return;
    if (reorder_persists)
      pick = ready[rng_memory.below(ready.size())];
    mc_pc_valid = 1'b1;
    mc_pc_tag = persists[pick].tag;
    model.persisted(persists[pick].tag, cycle);
    persists_sent++;
    persists.delete(pick);
  endtask

  function automatic bit memory_idle();
    return reads.size() == 0 && read_current == null && persists.size() == 0 && !wr_first_taken;
  endfunction

  function automatic int release_persist(ulu_request owner, line_kind_e kind);
    int count = 0;
    foreach (persists[i])
      if (persists[i].record.owner == owner && persists[i].record.kind == kind && persists[i].parked) begin
        persists[i].parked = 1'b0;
        persists[i].due = cycle;
        count++;
      end
    if (kind == LINE_NEW)
      owner.park_new = 1'b0;
    else
      owner.park_old = 1'b0;
    return count;
  endfunction

  // completion link

  task automatic completion_step();
    bit ready;
    case (cpl_ready_mode)
      0: ready = 1'b0;
      1: ready = 1'b1;
      default: ready = rng_agents.chance(cpl_ready_pct);
    endcase
    fab_cpl_ready = ready;
    if (!core_watch()) begin
      cpl_holding = 1'b0;
      return;
    end
    if (fab_cpl_valid !== 1'b1) begin
      if (cpl_holding && rst_core_n && core_low_edges == 0)
        fail($sformatf("completion %h withdrawn before it was taken", cpl_value));
      cpl_holding = 1'b0;
      return;
    end
    if ($isunknown(fab_cpl_data))
      fail("completion data unknown");
    if (cpl_holding) begin
      if (fab_cpl_data !== cpl_value)
        fail($sformatf("completion %h changed to %h before it was taken", cpl_value, fab_cpl_data));
    end
    else begin
      cpl_value = fab_cpl_data;
      cpl_current = model.completion_offered(fab_cpl_data, cycle);
    end
    if (ready) begin
      model.completion_taken(cpl_current);
      completions_taken++;
      cpl_holding = 1'b0;
      cpl_current = null;
    end
    else
      cpl_holding = 1'b1;
  endtask

  // register host on clk_reg, one access at a time


  reg_transfer reg_queue[$];
  reg_transfer reg_current = null;
  bit reg_outstanding = 1'b0;
  int reg_wait = 0;
  int reg_reset_request = 0;
  int reg_reset_left = 0;
  int reg_tolerate = 0;
  bit reg_inject = 1'b0;
  bit reg_inject_write = 1'b0;
  bit [11:0] reg_inject_address = '0;
  bit [31:0] reg_inject_wdata = '0;
  reg_transfer reset_target = null;
  int reset_target_offset = 0;
  reg_transfer fall_target = null;
  bit fall_armed = 1'b0;
  real fall_lead_ns = 0.0;
  longint reg_acks = 0;
  int reg_release_wait = 0;

  // ENTRIES_PEAK since its last clear: cycles of the clear and the largest ENTRIES_BUSY read after it
  longint peak_clear_issue = 0;
  longint peak_clear_ack = 0;
  longint peak_floor = 0;

  bit trace = 1'b0;
  initial trace = $test$plusargs("trace");

  // The host takes reg_ack and reg_rdata at the rising clk_reg edge that ends their cycle, so they
  // are sampled just before that edge, and the host acts on them at the falling edge after it. A path
  // delay outside the block moves the sample earlier by as much.
  logic reg_ack_seen = 1'b0;
  logic [31:0] reg_rdata_seen = '0;
  realtime reg_ack_seen_edge = 0;
  realtime reg_next_edge = 0;
  real host_path_ns = 0.0;

  initial begin
    forever begin
      @(posedge clk_reg);
      reg_next_edge = $realtime + reg_period_ns;
      #(reg_period_ns - 0.010 - host_path_ns);
      reg_ack_seen = reg_ack;
      reg_rdata_seen = reg_rdata;
      reg_ack_seen_edge = reg_next_edge;
    end
  end

  // reg_ack comes from a clk_reg register, so at the port it moves only at rising clk_reg edges
  always @(reg_ack) begin
    if (reg_live && $realtime != reg_edge_at)
      fail($sformatf("reg_ack went to %b at %0.3f ns, %0.3f ns after a clk_reg edge", reg_ack, $realtime,
                     $realtime - reg_edge_at));
    if (reg_ack === 1'b1 && reg_current != null) begin
      reg_current.rises++;
      if (reg_current.rises == 1) begin
        reg_current.rise_time = $realtime;
        reg_current.rise_edges = reg_edges;
      end
    end
  end

  always @(negedge clk_reg) begin
    reg_cycle = reg_cycle + 1;
    model.cycle = cycle;
    if (trace && (reg_req === 1'b1 || reg_ack !== 1'b0))
      $display("trace %0t reg cycle %0d: req %b write %b addr %h wdata %h ack %b rdata %h", $realtime, reg_cycle,
               reg_req, reg_write, reg_addr, reg_wdata, reg_ack, reg_rdata);
    reg_reset_step();
    reg_monitor();
    reg_host_step();
  end

  task automatic reg_reset_step();
    if (reg_reset_request > 0) begin
      rst_reg_n = 1'b0;
      reg_reset_left = reg_reset_request;
      reg_reset_request = 0;
      reg_tolerate = 4;
      if (reg_current != null) begin
        reg_current.done = 1'b1;
        reg_current.acked = 1'b0;
        reg_current = null;
        reg_outstanding = 1'b0;
      end
    end
    else if (reg_reset_left > 0) begin
      reg_reset_left--;
      if (reg_reset_left == 0)
        rst_reg_n = 1'b1;
    end
  endtask

  task automatic reg_monitor();
    if (!reg_live && reg_quiet())
      reg_live = 1'b1;
    if (!reg_live)
      return;
    if (reg_tolerate > 0)
      reg_tolerate--;
    if (reg_quiet_taken() && reg_ack_seen !== 1'b0)
      fail("reg_ack high while the register port is in reset");
    if (reg_quiet())
      return;
    if ($isunknown(reg_ack_seen))
      fail("reg_ack unknown after reset");
    if (reg_ack_seen === 1'b1 && !reg_outstanding && reg_tolerate == 0)
      fail($sformatf("reg_ack with no access outstanding at %0t", $realtime));

    // reg_ack may rise at the first three clk_reg edges after the fall, and is taken at the edge after that
    if (reg_ack_seen === 1'b1 && core_low_at(reg_edge_time()) && reg_edges - core_fall_edges > 4)
      fail($sformatf("reg_ack taken at clk_reg edge %0d after rst_core_n fell (%0.3f ns), while it is low",
                     reg_edges - core_fall_edges, reg_edge_time() - core_fall_time));
  endtask

  // the clk_reg edge at which the host took what it acts on at this falling edge
  function automatic realtime reg_edge_time();
    return reg_ack_seen_edge;
  endfunction

  // rst_core_n at a moment of the last core reset, taken as high when it fell in that very step
  function automatic bit core_low_at(realtime moment);
    if (core_fall_time >= moment)
      return 1'b0;
    return !rst_core_n || core_rise_time > moment;
  endfunction

  task automatic reg_host_step();
    reg_req = 1'b0;
    if (idle_junk) begin
      reg_write = rng_agents.chance(50);
      reg_addr = 12'(rng_agents.below(4096));
      reg_wdata = 32'(rng_agents.next());
    end
    if (!rst_reg_n)
      reg_release_wait = 2;
    if (!rst_reg_n || !reg_live)
      return;

    // the reset ends at the third clk_reg edge after rst_reg_n rises
    if (reg_release_wait > 0) begin
      reg_release_wait--;
      return;
    end

    if (reg_current != null && reg_ack_seen === 1'b1) begin
      reg_current.rdata = reg_rdata_seen;
      reg_current.acked = 1'b1;
      reg_current.done = 1'b1;
      reg_current.ack_time = $realtime;
      reg_current.ack_cycle = cycle;
      reg_current.ack_reg_cycle = reg_cycle;
      if (trace)
        $display("trace %0t reg cycle %0d: access to %h done", $realtime, reg_cycle, reg_current.address);
      reg_acks++;
      if (reg_current.write && reg_current.address[11:2] == REG_ENTRIES_PEAK[11:2]) begin
        peak_clear_issue = reg_current.issue_cycle;
        peak_clear_ack = cycle;
        peak_floor = 0;
      end
      if (!reg_current.write && reg_current.address[11:2] == REG_ENTRIES_BUSY[11:2] && reg_rdata_seen > peak_floor)
        peak_floor = reg_rdata_seen;
      if (reg_current.write && reg_rdata_seen !== 32'h0)
        fail($sformatf("reg_rdata %h after a write to %h, expected 0", reg_rdata_seen, reg_current.address));
      if ($isunknown(reg_rdata_seen))
        fail($sformatf("reg_rdata unknown for %h", reg_current.address));
      reg_current = null;
      reg_outstanding = 1'b0;
    end
    else if (reg_current != null) begin
      if (rst_core_n)
        reg_wait++;
      if (reg_wait > 150) begin
        fail($sformatf("no reg_ack for access to %h", reg_current.address));
        reg_current.done = 1'b1;
        reg_current = null;
        reg_outstanding = 1'b0;
        return;
      end
      if (reg_inject && reg_wait >= 2) begin
        reg_req = 1'b1;
        reg_write = reg_inject_write;
        reg_addr = reg_inject_address;
        reg_wdata = reg_inject_wdata;
        reg_inject = 1'b0;
      end
      return;
    end

    // a queued access starts in the cycle after reg_ack
    if (reg_queue.size() == 0)
      return;
    if (reg_queue[0].after_core && !rst_core_n)
      return;
    reg_current = reg_queue.pop_front();
    reg_outstanding = 1'b1;
    reg_current.issued = 1'b1;
    reg_current.issue_reg_cycle = reg_cycle;
    reg_wait = 0;
    reg_req = 1'b1;
    reg_write = reg_current.write;
    reg_addr = reg_current.address;
    reg_wdata = reg_current.wdata;
    reg_current.issue_cycle = cycle;
    reg_current.issue_time = $realtime;
    if (reg_current == reset_target)
      core_reset_at = cycle + reset_target_offset;
    if (reg_current == fall_target)
      fall_armed = 1'b1;
  endtask

  // a core reset that falls a set lead ahead of the edge at which the host takes the target's reg_ack
  initial begin
    forever begin
      @(posedge reg_ack);
      if (fall_armed) begin
        fall_armed = 1'b0;
        #(reg_period_ns - fall_lead_ns);

        // the fall lies between clk_core edges, so one more cycle keeps the reset at its length
        drop_core_reset(core_reset_length + 1);
      end
    end
  end

  task automatic reg_access(reg_transfer transfer);
    transfer.done = 1'b0;
    reg_queue.push_back(transfer);
    while (!transfer.done)
      @(posedge clk_reg);
  endtask

  task automatic reg_write_word(bit [11:0] address, bit [31:0] value);
    reg_transfer transfer = new();
    transfer.write = 1'b1;
    transfer.address = address;
    transfer.wdata = value;
    reg_access(transfer);
    if (!transfer.acked)
      fail($sformatf("write of %h to register %h not acknowledged", value, address));
  endtask

  task automatic reg_read_word(bit [11:0] address, output bit [31:0] value);
    reg_transfer transfer = new();
    transfer.write = 1'b0;
    transfer.address = address;
    reg_access(transfer);
    if (!transfer.acked)
      fail($sformatf("read of register %h not acknowledged", address));
    value = transfer.rdata;
  endtask

  task automatic reg_expect(bit [11:0] address, bit [31:0] expected, string name, bit [31:0] mask = '1);
    bit [31:0] value;
    reg_read_word(address, value);
    if ((value & mask) != (expected & mask))
      fail($sformatf("%s (%h) reads %h, expected %h under mask %h", name, address, value, expected, mask));
  endtask

  // ENTRIES_PEAK against the entries the ports show in use since its last clear, and against the
  // largest ENTRIES_BUSY read since then. The read is taken in the core domain between its request and
  // its acknowledge, so the sure count ends two cycles before the request and the possible one at the
  // acknowledge. An entry can stay counted for a few cycles after its persist completion.
  localparam int PEAK_RELEASE_SLACK = 8;

  task automatic check_peak(string what, int exact = -1);
    reg_transfer transfer = new();
    int lower;
    int upper;
    bit [31:0] value;

    transfer.write = 1'b0;
    transfer.address = REG_ENTRIES_PEAK;
    reg_access(transfer);
    value = transfer.rdata;
    if (!transfer.acked) begin
      fail($sformatf("%s: read of ENTRIES_PEAK not acknowledged", what));
      return;
    end
`ifdef ULU_RELEASE_1_1
    if (value != 0)
      fail($sformatf("%s: address %h reads %h, expected 0 in release 1.1", what, REG_ENTRIES_PEAK, value));
`else
    model.entry_bounds(peak_clear_ack, transfer.issue_cycle - 2, peak_clear_issue, transfer.ack_cycle,
                       PEAK_RELEASE_SLACK, lower, upper);
    if (peak_floor > lower)
      lower = int'(peak_floor);
    if (upper > model.depth)
      upper = model.depth;
    if (exact >= 0)
      $display("%s: ENTRIES_PEAK %0d, expected %0d, ports show %0d to %0d", what, value, exact, lower, upper);
    else
      $display("%s: ENTRIES_PEAK %0d, ports show %0d to %0d", what, value, lower, upper);
    if (value[31:8] != 0)
      fail($sformatf("%s: ENTRIES_PEAK reads %h, bits 31:8 set", what, value));
    else if (exact >= 0 && value != exact)
      fail($sformatf("%s: ENTRIES_PEAK reads %0d, expected %0d", what, value, exact));
    else if (int'(value) < lower || int'(value) > upper)
      fail($sformatf("%s: ENTRIES_PEAK reads %0d, expected %0d to %0d", what, value, lower, upper));
`endif
  endtask

  // configuration through the register port

  bit [23:0] data_base_setting = 24'(1000 << 14);
  bit [23:0] header_base_setting = 24'(1010 << 14);
  bit status_core_reset = 1'b1;
  bit enabled = 1'b0;

  task automatic set_log(int size_log2, int idle_cycles, bit [31:0] reclaim = 0);
    reg_write_word(REG_LOG_DATA_BASE, {8'h0, data_base_setting});
    reg_write_word(REG_LOG_HDR_BASE, {8'h0, header_base_setting});
    reg_write_word(REG_LOG_SIZE_LOG2, 32'(size_log2));
    reg_write_word(REG_HDR_IDLE_CYCLES, 32'(idle_cycles));
    reg_write_word(REG_LOG_RECLAIM, reclaim);
    model.log_data_base = data_base_setting;
    model.log_hdr_base = header_base_setting;
    model.log_size_log2 = size_log2 < 10 ? 10 : size_log2 > 20 ? 20 : size_log2;
    model.log_reclaim = reclaim;
  endtask

  task automatic set_reclaim(bit [31:0] reclaim);
    reg_write_word(REG_LOG_RECLAIM, reclaim);
    model.log_reclaim = reclaim;
  endtask

  task automatic set_idle(int idle_cycles);
    reg_write_word(REG_HDR_IDLE_CYCLES, 32'(idle_cycles));
  endtask

  task automatic program_region(int region, bit [31:0] epoch, bit [1:0] flags);
    reg_write_word(REG_REGION_INDEX, 32'(region));
    reg_write_word(REG_REGION_EPOCH, epoch);
    reg_write_word(REG_REGION_FLAGS, {30'h0, flags});
    reg_write_word(REG_REGION_CMD, 32'd2);
    model.epoch_table[region] = epoch;
    model.flags_table[region] = flags;
  endtask

  task automatic read_region(int region, output bit [31:0] epoch, output bit [1:0] flags);
    bit [31:0] value;
    reg_write_word(REG_REGION_INDEX, 32'(region));
    reg_write_word(REG_REGION_CMD, 32'd1);
    reg_read_word(REG_REGION_EPOCH, epoch);
    reg_read_word(REG_REGION_FLAGS, value);
    flags = value[1:0];
    if (value[31:2] != 0)
      fail($sformatf("REGION_FLAGS of region %0d reads %h", region, value));
  endtask

  task automatic check_region(int region);
    bit [31:0] epoch;
    bit [1:0] flags;
    read_region(region, epoch, flags);
    if (epoch != model.epoch_table[region] || flags != model.flags_table[region])
      fail($sformatf("region %0d row reads epoch %0d flags %b, expected epoch %0d flags %b", region, epoch, flags,
                     model.epoch_table[region], model.flags_table[region]));
  endtask

  task automatic read_depth();
    bit [31:0] value;
    reg_read_word(REG_CONFIG, value);
    if (value[31:8] != 24'h002020 || value[7:0] < 32 || value[7:0] > 128)
      fail($sformatf("CONFIG reads %h, expected 32 fence slots, 32 credits and a depth from 32 to 128", value));
    model.depth = value[7:0] >= 32 && value[7:0] <= 128 ? value[7:0] : 96;
  endtask

  reg_transfer enable_transfer = null;

  task automatic enable_link();
    reg_transfer transfer = new();
    transfer.write = 1'b1;
    transfer.address = REG_CONTROL;
    transfer.wdata = 32'h1;
    reg_access(transfer);
    if (!transfer.acked)
      fail("CONTROL.ENABLE write not acknowledged");
    enable_transfer = transfer;
    enabled = 1'b1;
    reg_expect(REG_CONTROL, 1, "CONTROL after enable");
  endtask

  task automatic wait_credits(int expected, int limit = 2000);
    int waited = 0;
    while (credits != expected && waited < limit) begin
      @(posedge clk_core);
      waited++;
    end
    if (credits != expected)
      fail($sformatf("sender holds %0d credits, expected %0d", credits, expected));
  endtask

  // regions used by the tests: 5 and 6 share a table macro and differ in bit 0, 133 only in bit 7
  int persistent_regions[$] = '{5, 6, 133, 261, 517, 773};
  int plain_regions[$] = '{9, 300};

  task automatic program_regions();
    foreach (persistent_regions[i])
      program_region(persistent_regions[i], 32'(rng_test.next()) & 32'h00FF_FFFF, 2'b01);
    program_region(plain_regions[0], 32'd77, 2'b10);
  endtask

  // the design's assertions are judged only once both resets have acted, since
  // a random start state is garbage until then
  initial begin
    $assertoff;
    wait (core_live && rst_core_n && rst_reg_n);
    repeat (4) @(posedge clk_reg);
    $asserton;
  end

  task automatic start_resets();
    rst_core_n = 1'b0;
    rst_reg_n = 1'b0;
    core_reset_left = 32;
    reg_reset_left = 6;
  endtask

  task automatic bring_up(int size_log2 = 16, int idle_cycles = 32);
    wait (core_live && rst_core_n && rst_reg_n);
    repeat (4) @(posedge clk_reg);
    read_depth();

    // power-up is a core reset, so CORE_RESET must be cleared before the enable takes
    reg_expect(REG_STATUS, STATUS_CORE_RESET, "STATUS at power-up", STATUS_CORE_RESET);
    clear_status(STATUS_CORE_RESET);
    set_log(size_log2, idle_cycles);
    program_regions();
    enable_link();
    wait_credits(32);
  endtask

  // request construction

  function automatic ulu_request make_write(int region, bit [23:0] offset);
    ulu_request request = new();
    request.kind = ITEM_WRITE;
    request.tag = next_tag++;
    request.data = rng_test.line();
    request.header = {10'(region), offset, 6'h0, request.tag, 4'(rng_test.below(16)), OPCODE_WRITE};
    return request;
  endfunction

  function automatic ulu_request make_fence(int region);
    ulu_request request = new();
    request.kind = ITEM_FENCE;
    request.tag = next_tag++;
    request.data = rng_test.line();
    request.header = {10'(region), 30'(rng_test.next()), request.tag, 4'(rng_test.below(16)), OPCODE_FENCE};
    return request;
  endfunction

  function automatic ulu_request make_malformed(item_kind_e kind, int region);
    ulu_request request = new();
    bit [3:0] opcode;
    request.kind = kind;
    request.tag = next_tag++;
    request.data = rng_test.line();
    opcode = OPCODE_WRITE;
    if (kind == ITEM_BAD_OPCODE || kind == ITEM_BAD_OPCODE_TWO_BEATS) begin
      opcode = 4'(rng_test.range(3, 16));
      if (rng_test.chance(20))
        opcode = 4'h0;
    end
    request.header = {10'(region), 24'(rng_test.next()), 6'h0, request.tag, 4'(rng_test.below(16)), opcode};
    if (kind == ITEM_MISALIGNED)
      request.header[29:24] = 6'(rng_test.range(1, 63));
    return request;
  endfunction

  function automatic ulu_request make_stray();
    ulu_request request = new();
    request.kind = ITEM_STRAY;
    request.data = rng_test.line();
    request.header = '0;
    return request;
  endfunction

  function automatic ulu_request make_gap(int length);
    ulu_request request = new();
    request.kind = ITEM_GAP;
    request.gap = length < 1 ? 1 : length;
    return request;
  endfunction

  function automatic void send(ulu_request request);
    send_queue.push_back(request);
  endfunction

  int line_counter = 0;

  // a line that no earlier request of the run used
  function automatic bit [23:0] fresh_offset();
    line_counter++;
    return 24'(line_counter * 24'd40503 + 24'd4096);
  endfunction

  task automatic wait_sent(int limit = 20000);
    int waited = 0;
    while (!sender_idle() && waited < limit) begin
      @(posedge clk_core);
      waited++;
    end
    if (!sender_idle())
      fail($sformatf("sender still holds %0d requests", send_queue.size()));
  endtask

  task automatic wait_resolved(ulu_request request, int limit, string what);
    int waited = 0;
    while (!request.resolved && waited < limit) begin
      @(posedge clk_core);
      waited++;
    end
    if (!request.resolved)
      fail($sformatf("%s: %s not completed after %0d cycles", what, request.describe(), limit));
  endtask

  task automatic wait_cycles(int count);
    repeat (count) @(posedge clk_core);
  endtask

  task automatic drain(string what, int limit = 30000);
    int waited = 0;
    while (!(sender_idle() && model.quiescent() && memory_idle() && !cpl_holding) && waited < limit) begin
      @(posedge clk_core);
      waited++;
    end
    if (waited >= limit) begin
      fail($sformatf("%s: traffic did not drain in %0d cycles: %0d requests open, %0d queued, %0d reads, %0d persists",
                     what, limit, model.unresolved(), send_queue.size(), reads.size(), persists.size()));
      foreach (model.requests[i])
        if (!model.requests[i].resolved)
          $display("  open: %s new %0d/%0d read %0d header %0d old %0d", model.requests[i].describe(),
                   model.requests[i].new_offer, model.requests[i].new_pc, model.requests[i].read_offer,
                   model.requests[i].header_pc, model.requests[i].old_pc);
    end
    wait_cycles(8);
  endtask

  // register checks once traffic has drained
  task automatic check_counters(string what);
    bit [31:0] expected_status;
    reg_expect(REG_ENTRIES_BUSY, 0, {what, ": ENTRIES_BUSY"});
    reg_expect(REG_WRITE_COUNT, 32'(model.writes_taken), {what, ": WRITE_COUNT"});
    reg_expect(REG_FENCE_COUNT, 32'(model.fences_done), {what, ": FENCE_COUNT"});
    reg_expect(REG_ERROR_COUNT, 32'(model.errors_reported), {what, ": ERROR_COUNT"});
    reg_expect(REG_LOG_SEQ, 32'(model.next_seq()), {what, ": LOG_SEQ"});
    expected_status = STATUS_SWEEP_DONE | (status_core_reset ? STATUS_CORE_RESET : 0) |
                      (model.status_log_full ? STATUS_LOG_FULL : 0) | (model.status_malformed ? STATUS_MALFORMED : 0);
    reg_expect(REG_STATUS, expected_status, {what, ": STATUS"});
    if (enabled)
      wait_credits(32, 200);
  endtask

  task automatic clear_status(bit [31:0] bits);
    reg_write_word(REG_STATUS, bits);
    if (bits & STATUS_CORE_RESET)
      status_core_reset = 1'b0;
    if (bits & STATUS_LOG_FULL)
      model.status_log_full = 1'b0;
    if (bits & STATUS_MALFORMED)
      model.status_malformed = 1'b0;
  endtask

  // end of a run

  bit finished = 1'b0;

  task automatic finish_run();
    if (finished)
      return;
    finished = 1'b1;
    $display("test %s: %0d requests, %0d credits, %0d completions, %0d reads, %0d persist completions, %0d register acks, %0d cycles",
             test_name, requests_sent, credits_granted, completions_taken, reads_served, persists_sent, reg_acks, cycle);
    $display("test %s: %s", test_name, model.summary());
    if (model.errors == 0)
      $display("BENCH PASS");
    else begin
      $display("BENCH FAIL: %0d errors", model.errors);
      $fatal(1, "test %s failed", test_name);
    end
    $finish;
  endtask

  task automatic end_test();
    drain("end of test");
    check_counters("end of test");
    model.close_era();
    model.check_media();
    finish_run();
  endtask

  always @(negedge clk_core)
    if (model.errors >= model.error_limit && !finished) begin
      $display("stopping after %0d errors", model.errors);
      finish_run();
    end

  // tests

  task automatic fill_queue(int depth_limit);
    while (send_queue.size() >= depth_limit)
      @(posedge clk_core);
  endtask

  task automatic wait_condition_new(ulu_request request, int limit, string what);
    int waited = 0;
    while (!request.new_seen && waited < limit) begin
      @(posedge clk_core);
      waited++;
    end
    if (!request.new_seen)
      fail($sformatf("%s: new line of %s not written after %0d cycles", what, request.describe(), limit));
  endtask

  // sustained logged writes at the media latency bound, measured in steady state
  task automatic test_workload();
    int since_fence = 0;
    int fence_every;
    int region;
    longint logged;
    longint start_cycle = -1;
    longint start_count = 0;
    longint early_start_cycle = -1;
    longint early_start_count = 0;
    longint early_end_cycle = -1;
    longint early_end_count = 0;
    real interval;
    real early_interval;
    bit [31:0] busy;

    bring_up(16);
    rd_latency_min = 60;
    rd_latency_max = 60;
    pc_latency_min = (7 * model.depth - 45 - 60) / 2;
    pc_latency_max = pc_latency_min;

    // 20 x depth logged writes at up to 50 cycles each
    watchdog_cycles = cycle + 1000 * model.depth;
    $display("workload: depth %0d, read latency %0d, persist latency %0d", model.depth, rd_latency_min,
             pc_latency_min);

    fence_every = rng_test.range(4, 8);
    forever begin
      while (send_queue.size() < 4) begin
        region = persistent_regions[rng_test.below(4)];
        send(make_write(region, fresh_offset()));
        since_fence++;
        if (since_fence >= fence_every) begin
          send(make_fence(region));
          since_fence = 0;
          fence_every = rng_test.range(4, 8);
        end
      end
      @(posedge clk_core);
      logged = model.logged_new_lines;

      // earlier window: from depth writes, 4 x depth long
      if (early_start_cycle < 0 && logged >= model.depth) begin
        early_start_cycle = cycle;
        early_start_count = logged;
      end
      if (early_start_cycle >= 0 && early_end_cycle < 0 && logged >= early_start_count + 4 * model.depth) begin
        early_end_cycle = cycle;
        early_end_count = logged;
      end

      // steady state: from 4 x depth writes, 16 x depth long
      if (start_cycle < 0 && logged >= 4 * model.depth) begin
        start_cycle = cycle;
        start_count = logged;
      end
      if (start_cycle >= 0 && logged >= start_count + 16 * model.depth)
        break;
    end
    early_interval = real'(early_end_cycle - early_start_cycle) / real'(early_end_count - early_start_count);
    interval = real'(cycle - start_cycle) / real'(logged - start_count);
    $display("workload: %0d logged writes in cycles %0d to %0d, %0.2f cycles each (from write %0d to %0d)",
             early_end_count - early_start_count, early_start_cycle, early_end_cycle, early_interval,
             early_start_count, early_end_count);
    $display("workload: %0d logged writes in cycles %0d to %0d after a warm-up of %0d", logged - start_count,
             start_cycle, cycle, start_count);
    $display("FIGURE write_interval_cycles %0.2f", interval);

    // ENTRIES_PEAK once the figure is taken, with the traffic still draining
    check_peak("workload: peak under traffic");
    reg_write_word(REG_ENTRIES_PEAK, 32'h0);
    reg_read_word(REG_ENTRIES_BUSY, busy);
    check_peak("workload: peak after a write in traffic");
    drain("workload peak");
    check_peak("workload: peak after the drain");
  endtask

  // fence completion latency after the last persist completion of its epoch
  task automatic test_fence_ack();
    int worst = 0;
    bring_up(16);
    rd_latency_min = 6;
    rd_latency_max = 10;
    pc_latency_min = 10;
    pc_latency_max = 16;
    cpl_ready_mode = 1;
    watchdog_cycles = cycle + 30000;

    for (int round = 0; round < 12; round++) begin
      int region = round % 6 == 5 ? plain_regions[0] : persistent_regions[round % 6];
      int count = 1 + round % 4;
      int parked = rng_test.below(count);
      int latency;
      ulu_request writes[$];
      ulu_request fence;

      for (int i = 0; i < count; i++) begin
        ulu_request write = make_write(region, fresh_offset());
        write.park_new = i == parked;
        writes.push_back(write);
        send(write);
      end
      wait_sent();
      foreach (writes[i])
        if (i != parked)
          wait_resolved(writes[i], 2000, "fence_ack");
      wait_condition_new(writes[parked], 2000, "fence_ack");
      wait_cycles(20 + rng_test.below(8));

      fence = make_fence(region);
      send(fence);
      wait_sent();
      wait_cycles(30);
      if (fence.cpl_offer >= 0)
        fail($sformatf("%s completed while a write of its epoch had not persisted", fence.describe()));
      void'(release_persist(writes[parked], LINE_NEW));
      wait_resolved(fence, 500, "fence_ack");
      latency = int'(fence.cpl_offer - writes[parked].new_pc);
      $display("fence_ack: round %0d, %0d writes, completion %0d cycles after the last persist completion",
               round, count, latency);
      if (latency > 8)
        fail($sformatf("%s completed %0d cycles after the persist completion, the limit is 8", fence.describe(),
                       latency));
      wait_cycles(10);
      if (latency > worst)
        worst = latency;
    end

    // a fence with nothing outstanding completes within 8 cycles of leaving the head, when its credit returns
    for (int round = 0; round < 4; round++) begin
      ulu_request fence = make_fence(round == 3 ? plain_regions[1] : persistent_regions[round]);
      wait_credits(32);
      log_credits = 1'b1;
      credit_cycles.delete();
      send(fence);
      wait_resolved(fence, 200, "fence_ack");
      wait_credits(32);
      log_credits = 1'b0;
      if (credit_cycles.size() != 1)
        fail($sformatf("%0d credits for one fence", credit_cycles.size()));
      else begin
        $display("fence_ack: fence with no write outstanding completed %0d cycles after its first beat, %0d after its credit",
                 fence.cpl_offer - fence.sent_cycle, fence.cpl_offer - credit_cycles[0]);
        if (fence.cpl_offer - credit_cycles[0] > 8)
          fail($sformatf("%s with nothing to wait for completed %0d cycles after it left the head", fence.describe(),
                         fence.cpl_offer - credit_cycles[0]));
      end
      wait_cycles(10);
    end
    $display("FIGURE fence_ack_cycles %0d", worst);
  endtask

  // holds, chains and a predecessor that frees around the compare
  task automatic test_same_line();
    bit [23:0] hot = fresh_offset();
    ulu_request first;
    ulu_request second;
    ulu_request fence_a;
    ulu_request others[$];
    int waited;
    bit [31:0] busy;
    longint credit_back;

    bring_up(16);
    rd_latency_min = 4;
    rd_latency_max = 8;
    pc_latency_min = 6;
    pc_latency_max = 12;
    watchdog_cycles = cycle + 60000;

    // a held write lets the requests behind it flow
    first = make_write(5, hot);
    first.park_new = 1'b1;
    second = make_write(5, hot);
    send(first);
    send(second);
    others.push_back(make_write(6, hot));
    others.push_back(make_write(133, hot));
    for (int i = 0; i < 24; i++) begin
      others.push_back(make_write(i % 3 == 0 ? 6 : 5, fresh_offset()));
      if (i == 12)
        others.push_back(make_fence(6));
    end
    others.push_back(make_fence(261));
    foreach (others[i])
      send(others[i]);
    wait_sent();
    foreach (others[i])
      wait_resolved(others[i], 3000, "requests behind a held write");
    wait_condition_new(first, 2000, "same_line");
    wait_cycles(40);
    if (credits != 31)
      fail($sformatf("sender holds %0d credits while one write is held, expected 31", credits));
    reg_read_word(REG_ENTRIES_BUSY, busy);
    if (busy != 2)
      fail($sformatf("ENTRIES_BUSY reads %0d with one write in flight and one held, expected 2", busy));
    fence_a = make_fence(5);
    send(fence_a);
    wait_cycles(60);
    if (fence_a.cpl_offer >= 0)
      fail("fence completed ahead of the held write of its region");
    void'(release_persist(first, LINE_NEW));
    waited = 0;
    while (credits != 32 && waited < 2000) begin
      @(posedge clk_core);
      waited++;
    end
    credit_back = cycle;
    if (first.new_pc < 0 || credit_back <= first.new_pc)
      fail($sformatf("held write's credit back in cycle %0d, its predecessor persisted in %0d", credit_back,
                     first.new_pc));
    wait_resolved(second, 2000, "held write");
    wait_resolved(fence_a, 2000, "fence behind held write");
    drain("holds");

    // chains of three writes to one line
    for (int chain = 0; chain < 8; chain++) begin
      int region = chain == 5 ? plain_regions[0] : persistent_regions[chain % 4];
      bit [23:0] offset = fresh_offset();
      send(make_write(region, offset));
      send(make_write(region, offset));
      if (chain == 2)
        send(make_fence(region));
      send(make_write(persistent_regions[(chain + 1) % 4], fresh_offset()));
      send(make_write(region, offset));
      if (chain % 2 == 1)
        send(make_gap(rng_test.range(1, 40)));
    end
    drain("chains");

    // predecessor persists around the compare and the allocation of the next write, or a fence snapshot
    for (int mode = 0; mode < 2; mode++)
      for (int offset = -6; offset <= 20; offset++) begin
        int region = offset % 4 == 3 ? plain_regions[0] : persistent_regions[(offset + 6) % 3];
        bit [23:0] line = fresh_offset();
        ulu_request head = make_write(region, line);
        ulu_request next = make_write(region, line);
        ulu_request fence = make_fence(region);
        head.park_new = 1'b1;
        send(head);
        wait_condition_new(head, 1000, "sweep");
        wait_cycles(4);
        if (offset < 0) begin
          void'(release_persist(head, LINE_NEW));
          wait_cycles(-offset);
          if (mode == 0)
            send(next);
          send(fence);
        end
        else begin
          ulu_request marker = mode == 0 ? next : fence;
          if (mode == 0)
            send(next);
          send(fence);
          while (marker.sent_cycle < 0)
            @(posedge clk_core);
          wait_cycles(offset);
          void'(release_persist(head, LINE_NEW));
        end
        if (mode == 0)
          wait_resolved(next, 1000, $sformatf("write behind a predecessor freed at offset %0d", offset));
        wait_resolved(fence, 1000, $sformatf("fence around a free at offset %0d", offset));
        wait_credits(32, 200);
      end

    // a held write takes its entry while nearly every other entry is the tail of its own line, and a
    // second write to each of those lines must then wait for that tail alone
    begin
      bit [23:0] hot_offset = fresh_offset();
      bit [23:0] offsets[$];
      ulu_request tails[$];
      ulu_request held;
      ulu_request next;

      for (int i = 0; i < model.depth - 3; i++) begin
        ulu_request write;
        offsets.push_back(fresh_offset());
        write = make_write(persistent_regions[i % 6], offsets[i]);
        write.park_new = 1'b1;
        tails.push_back(write);
        send(write);
      end
      foreach (tails[i])
        wait_condition_new(tails[i], 3000, "tails of other lines");
      first = make_write(9, hot_offset);
      first.park_new = 1'b1;
      held = make_write(9, hot_offset);
      send(first);
      send(held);
      wait_condition_new(first, 2000, "tails of other lines");
      wait_cycles(40);

      foreach (tails[i]) begin
        next = make_write(persistent_regions[i % 6], offsets[i]);
        send(next);
        wait_cycles(30);
        if (next.read_issued || next.new_seen)
          fail($sformatf("%s went ahead of %s, which has not persisted", next.describe(), tails[i].describe()));
        void'(release_persist(tails[i], LINE_NEW));
        wait_resolved(next, 1000, $sformatf("write behind tail %0d of %0d", i, tails.size()));
      end
      void'(release_persist(first, LINE_NEW));
      wait_resolved(held, 1000, "held write behind its own line");
      drain("tails of other lines");
    end
  endtask

  // partial header lines and a late old line
  task automatic test_header_lines();
    bring_up(16, 16);
    rd_latency_min = 4;
    rd_latency_max = 10;
    pc_latency_min = 6;
    pc_latency_max = 14;
    reorder_reads = 1'b1;
    reorder_persists = 1'b1;
    watchdog_cycles = cycle + 60000;

    for (int burst = 0; burst < 40; burst++) begin
      int count = rng_test.range(1, 6);
      for (int i = 0; i < count; i++) begin
        int region = rng_test.chance(60) ? persistent_regions[rng_test.below(3)] : plain_regions[rng_test.below(2)];
        send(make_write(region, fresh_offset()));
        if (rng_test.chance(10))
          send(make_fence(region));
      end
      send(make_gap(rng_test.range(1, 60)));
    end
    drain("partial header lines");

    // a record whose old line comes back long after the idle time, with a later lane filled
    for (int round = 0; round < 6; round++) begin
      ulu_request slow;
      ulu_request fast;
      send(make_gap(60));
      for (int i = 0; i < round % 3; i++)
        send(make_write(5, fresh_offset()));
      slow = make_write(5, fresh_offset());
      slow.read_delay = 150 + 20 * round;
      send(slow);
      if (round >= 3)
        send(make_write(plain_regions[0], fresh_offset()));
      fast = make_write(6, fresh_offset());
      send(fast);
      wait_resolved(slow, 3000, "late old line");
      wait_resolved(fast, 3000, "late old line");
      if (fast.seq != slow.seq + 1 || !model.groups.exists(slow.seq / 4))
        fail($sformatf("records %0d and %0d of back-to-back writes not in one header line", slow.seq, fast.seq));
      else if (!model.groups[slow.seq / 4].lanes[fast.seq % 4])
        fail($sformatf("header line of record %0d written without lane %0d", slow.seq, fast.seq % 4));
    end
    drain("late old line");

    // idle time 0 acts as 1, then a short one
    set_idle(0);
    for (int i = 0; i < 24; i++) begin
      send(make_write(persistent_regions[rng_test.below(3)], fresh_offset()));
      send(make_gap(rng_test.range(1, 4)));
    end
    drain("idle time 0");
    set_idle(3);
    for (int i = 0; i < 24; i++) begin
      send(make_write(i % 2 == 0 ? 133 : plain_regions[1], fresh_offset()));
      if (i % 3 == 0)
        send(make_gap(rng_test.range(1, 8)));
    end
  endtask

  // fence bursts, neighbouring regions of one table macro and epoch wrap
  task automatic test_fences();
    int neighbours[$] = '{5, 6, 4, 7, 133, 261, 9};
    int pairs[$] = '{5, 6, 5, 4, 5, 7, 5, 133, 6, 134, 261, 262};
    ulu_request parked[$];

    bring_up(16);
    rd_latency_min = 4;
    rd_latency_max = 12;
    pc_latency_min = 8;
    pc_latency_max = 30;
    reorder_persists = 1'b1;
    cpl_ready_pct = 50;
    watchdog_cycles = cycle + 60000;

    // one-beat fences back to back, up to the credit limit
    for (int round = 0; round < 3; round++) begin
      wait_credits(32);
      for (int i = 0; i < 32; i++)
        send(make_fence(neighbours[rng_test.below(neighbours.size())]));
      drain("fence burst");
    end

    // a burst while writes of the same regions are outstanding
    for (int i = 0; i < 6; i++) begin
      ulu_request write = make_write(i % 2 == 0 ? 5 : 6, fresh_offset());
      write.park_new = 1'b1;
      parked.push_back(write);
      send(write);
    end
    foreach (parked[i])
      wait_condition_new(parked[i], 2000, "parked writes");
    for (int i = 0; i < 24; i++)
      send(make_fence(i % 3 == 0 ? 5 : i % 3 == 1 ? 6 : 133));
    wait_sent();
    wait_cycles(80);
    foreach (parked[i])
      void'(release_persist(parked[i], LINE_NEW));
    drain("burst over parked writes");

    // fence, write, fence on regions that differ only in low bits
    cpl_ready_pct = 80;
    for (int round = 0; round < 12; round++) begin
      int a = pairs[2 * (round % 6)];
      int b = pairs[2 * (round % 6) + 1];
      send(make_fence(a));
      send(make_fence(b));
      send(make_write(a, fresh_offset()));
      send(make_fence(a));
      send(make_write(b, fresh_offset()));
      send(make_fence(b));
      send(make_write(a, fresh_offset()));
      send(make_write(b, fresh_offset()));
      send(make_fence(a));
      send(make_write(a, fresh_offset()));
      send(make_fence(b));
      send(make_fence(b));
      send(make_write(b, fresh_offset()));
      if (round % 4 == 3)
        drain("neighbouring regions");
    end
    drain("neighbouring regions");

    // epoch wraps modulo 2^32
    program_region(5, 32'hFFFF_FFFE, 2'b01);
    for (int i = 0; i < 3; i++) begin
      send(make_fence(5));
      send(make_write(5, fresh_offset()));
    end
    drain("epoch wrap");
    check_region(5);

    // completions held back, then released
    cpl_ready_mode = 0;
    for (int i = 0; i < 20; i++) begin
      send(make_write(pairs[i % 12], fresh_offset()));
      send(make_fence(pairs[i % 12]));
    end
    wait_sent();
    wait_cycles(300);
    cpl_ready_mode = -1;
    drain("held completions");
    foreach (neighbours[i])
      check_region(neighbours[i]);

    // every fence slot against every tracker entry
    cpl_ready_mode = 1;
    for (int round = 0; round < 32; round++)
      sweep_slots(round);
    cpl_ready_mode = -1;
  endtask

  ulu_request sweep_writes[$];
  ulu_request sweep_by_entry[int];
  int sweep_entries[$];

  // one parked write on each of 32 plain regions fills the tracker and one fence per region fills the
  // fence slots, so that each fence waits for exactly one entry. The fence sent i-th waits for the
  // (i + round)-th lowest entry, so over 32 rounds each slot waits once for each entry.
  task automatic sweep_slots(int round);
    sweep_writes.delete();
    sweep_by_entry.delete();
    sweep_entries.delete();
    wait_credits(32);
    for (int i = 0; i < 32; i++) begin
      ulu_request write = make_write(600 + i, fresh_offset());
      write.park_new = 1'b1;
      sweep_writes.push_back(write);
      send(write);
    end
    foreach (sweep_writes[i])
      wait_condition_new(sweep_writes[i], 2000, "slot sweep");
    foreach (sweep_writes[i])
      sweep_by_entry[sweep_writes[i].entry] = sweep_writes[i];
    for (int entry = 0; entry < 128; entry++)
      if (sweep_by_entry.exists(entry))
        sweep_entries.push_back(entry);
    if (sweep_entries.size() != 32) begin
      fail($sformatf("slot sweep: 32 parked writes hold %0d distinct entries", sweep_entries.size()));
      return;
    end

    for (int i = 0; i < 32; i++)
      send(make_fence(sweep_by_entry[sweep_entries[(i + round) % 32]].region));
    wait_sent();
    wait_cycles(100);
    foreach (sweep_writes[i])
      void'(release_persist(sweep_writes[i], LINE_NEW));
    drain("slot sweep");
  endtask

  // Plain writes every fourth cycle, so that each new line is read out of the write-data buffer while the
  // first beat of the fourth write behind it is written, and the read waits a cycle when both slots are in
  // one bank. Each slot is free again long before the free list comes back to its group, so the second
  // wrap of the pool hands out the slots of the first, one per group, and repeats its timing write for
  // write. The third wrap keeps writes coming behind the second, and the three leave the pool in its order
  // from reset.
  task automatic repeat_slot_wraps();
    ulu_request writes[$];
    longint latency[$];

    for (int i = 0; i < 3 * 64; i++) begin
      ulu_request write = make_write(plain_regions[0], fresh_offset());
      writes.push_back(write);
      send(write);
      send(make_gap(2));
    end
    wait_sent();
    drain("slot wraps");
    foreach (writes[i])
      latency.push_back(writes[i].new_offer - writes[i].sent_cycle);

    // the last write has no write behind it, so its new line must leave sooner than the first one's
    if (latency[$] >= latency[0])
      fail($sformatf("slot wraps: last new line %0d cycles after its request and the first %0d, so no read met a write",
                     latency[$], latency[0]));
    for (int i = 0; i < 64; i++)
      if (latency[i + 64] != latency[i])
        fail($sformatf("slot wraps: %s new line %0d cycles after its request, %0d one wrap earlier",
                       writes[i + 64].describe(), latency[i + 64], latency[i]));
  endtask

  ulu_request group_writes[$];

  // eight writes parked on their old-data lines keep their write-data slots while the pool wraps twelve
  // times. From reset the free list hands out one slot of each group of eight in turn, so write i (from 0)
  // takes a slot of group i mod 64, writes 47, 111, ... 495 fill group 47 (slots 376 to 383), and the
  // free list must pass over that group for the last four wraps.
  task automatic hold_slot_group(int regions[$]);
    int waited = 0;
    group_writes.delete();
    for (int i = 0; i < 12 * 64; i++) begin
      bit held = i % 64 == 47 && i < 8 * 64;
      int region = !held && rng_test.chance(5) ? plain_regions[0] : regions[rng_test.below(regions.size())];
      ulu_request write = make_write(region, fresh_offset());
      if (held) begin
        write.park_old = 1'b1;
        group_writes.push_back(write);
      end
      send(write);
      fill_queue(8);
    end
    wait_sent();

    while (model.unresolved() > group_writes.size() && waited < 20000) begin
      @(posedge clk_core);
      waited++;
    end
    if (model.unresolved() != group_writes.size())
      fail($sformatf("slot group: %0d requests open, expected only the %0d held writes", model.unresolved(),
                     group_writes.size()));
    foreach (group_writes[i])
      if (group_writes[i].old_offer < 0 || group_writes[i].new_seen)
        fail($sformatf("slot group: %s has old-data line offered %0d and new line seen %b while held",
                       group_writes[i].describe(), group_writes[i].old_offer, group_writes[i].new_seen));

    foreach (group_writes[i])
      void'(release_persist(group_writes[i], LINE_OLD_DATA));
    foreach (group_writes[i])
      wait_resolved(group_writes[i], 2000, "slot group");
    drain("slot group");
  endtask

  // a group of write-data slots stays held across wraps of the pool, then one new line persists very late
  // while hundreds of writes pass, and one old line returns late
  task automatic test_late_persist();
    ulu_request late_new;
    ulu_request late_old;
    ulu_request late_read = null;
    ulu_request fence;
    int regions[$] = '{133, 261, 517, 773};
    longint last_progress;
    longint last_sent;
    int since_fence = 0;
    int passed;

    bring_up(16);

    // first after reset, because both depend on the slot order, and the wraps leave it as reset did
    repeat_slot_wraps();
    rd_latency_min = 4;
    rd_latency_max = 20;
    pc_latency_min = 8;
    pc_latency_max = 40;
    reorder_reads = 1'b1;
    reorder_persists = 1'b1;
    watchdog_cycles = cycle + 80000;
    hold_slot_group(regions);

    // a new line and an old-data line whose persist completions come last
    late_new = make_write(5, fresh_offset());
    late_new.park_new = 1'b1;
    late_old = make_write(6, fresh_offset());
    late_old.park_old = 1'b1;
    fence = make_fence(5);
    send(late_new);
    send(late_old);
    send(fence);

    last_progress = cycle;
    last_sent = requests_sent;
    for (int i = 0; i < 1300; i++) begin
      int region = rng_test.chance(5) ? plain_regions[0] : regions[rng_test.below(4)];
      ulu_request write = make_write(region, fresh_offset());
      if (i == 600) begin
        write.park_read = 1'b1;
        late_read = write;
      end
      send(write);
      if (++since_fence == 12) begin
        send(make_fence(regions[rng_test.below(4)]));
        since_fence = 0;
      end
      while (send_queue.size() >= 8) begin
        @(posedge clk_core);
        if (requests_sent != last_sent) begin
          last_sent = requests_sent;
          last_progress = cycle;
        end

        // a header line waits for its late lane and the flush order holds the rest, so the link stalls
        if (cycle - last_progress > 400) begin
          if (late_read != null && late_read.park_read) begin
            $display("late_persist: link stalled at %0d requests, %0d records, releasing the late read",
                     requests_sent, model.max_seq + 1);
            late_read.park_read = 1'b0;
          end
          else if (late_old.park_old) begin
            $display("late_persist: link stalled at %0d requests, %0d records, releasing the late old-data line",
                     requests_sent, model.max_seq + 1);
            void'(release_persist(late_old, LINE_OLD_DATA));
          end
          last_progress = cycle;
        end
      end
    end
    wait_sent();
    if (late_read != null)
      late_read.park_read = 1'b0;

    // everything but the parked new line and its fence drains
    begin
      int waited = 0;
      while (model.unresolved() > 3 && waited < 20000) begin
        @(posedge clk_core);
        waited++;
      end
    end
    passed = 0;
    foreach (model.requests[i])
      if (model.requests[i].kind == ITEM_WRITE && model.requests[i].resolved &&
          model.requests[i].new_pc > late_new.new_offer)
        passed++;
    $display("late_persist: %0d writes persisted while one new line waited for its persist completion", passed);
    if (passed < 1000)
      fail($sformatf("only %0d writes passed one late persist completion", passed));
    if (late_old.park_old && !model.seq_owner.exists(late_old.seq + 1024))
      fail($sformatf("record ring did not pass record %0d while its old-data line waited", late_old.seq));
    if (fence.resolved)
      fail("fence completed before the late write of its region persisted");
    if (late_old.park_old)
      void'(release_persist(late_old, LINE_OLD_DATA));
    wait_resolved(late_old, 2000, "late old-data line");
    void'(release_persist(late_new, LINE_NEW));
  endtask

  // random traffic under back-pressure on every channel
  task automatic run_pressure_phase(int count, int pool_size, bit [23:0] pool[$]);
    int regions[$] = '{5, 6, 133, 261, 9, 300};
    rdreq_ready_pct = rng_test.range(30, 90);
    rd_gap_pct = rng_test.range(0, 40);
    wr_ready_pct = rng_test.range(30, 90);
    cpl_ready_pct = rng_test.range(20, 90);
    rd_latency_min = 3;
    rd_latency_max = rng_test.range(20, 150);
    pc_latency_min = 3;
    pc_latency_max = rng_test.range(20, 250);
    $display("backpressure: ready %0d/%0d/%0d%%, read gaps %0d%%, read latency to %0d, persist latency to %0d",
             rdreq_ready_pct, wr_ready_pct, cpl_ready_pct, rd_gap_pct, rd_latency_max, pc_latency_max);
    for (int i = 0; i < count; i++) begin
      int pick = rng_test.below(100);
      int region = regions[rng_test.below(regions.size())];
      if (pick < 44)
        send(make_write(region, pool[rng_test.below(pool_size)]));
      else if (pick < 82)
        send(make_write(region, fresh_offset()));
      else if (pick < 94)
        send(make_fence(region));
      else
        send(make_gap(rng_test.range(1, 50)));
      fill_queue(16);
    end
    drain("back-pressure phase", 60000);
  endtask

  task automatic test_backpressure();
    bit [23:0] pool[$];
    bring_up(16, rng_test.range(8, 40));
    reorder_reads = 1'b1;
    reorder_persists = 1'b1;
    idle_junk = 1'b1;
    watchdog_cycles = cycle + 120000;
    for (int i = 0; i < 40; i++)
      pool.push_back(fresh_offset());
    for (int phase = 0; phase < 3; phase++)
      run_pressure_phase(260, 40, pool);
  endtask

  // malformed requests and stray beats
  task automatic test_malformed();
    bit [31:0] value;
    bring_up(16);
    rd_latency_min = 4;
    rd_latency_max = 16;
    pc_latency_min = 6;
    pc_latency_max = 20;
    cpl_ready_pct = 60;
    idle_junk = 1'b1;
    watchdog_cycles = cycle + 60000;

    for (int i = 0; i < 260; i++) begin
      int pick = rng_test.below(100);
      int region = rng_test.chance(70) ? persistent_regions[rng_test.below(3)] : plain_regions[0];
      if (pick < 30)
        send(make_write(region, fresh_offset()));
      else if (pick < 40)
        send(make_fence(region));
      else if (pick < 50)
        send(make_malformed(ITEM_BAD_OPCODE, region));
      else if (pick < 55)
        send(make_malformed(ITEM_BAD_OPCODE_TWO_BEATS, region));
      else if (pick < 65)
        send(make_malformed(ITEM_MISALIGNED, region));
      else if (pick < 73)
        send(make_malformed(ITEM_NO_SECOND_IDLE, region));
      else if (pick < 81) begin
        send(make_malformed(ITEM_NO_SECOND_SOP, region));
        if (rng_test.chance(50))
          send(make_write(region, fresh_offset()));
        else
          send(make_fence(region));
      end
      else if (pick < 92)
        send(make_stray());
      else
        send(make_gap(rng_test.range(1, 20)));
      fill_queue(8);
    end
    drain("malformed");
    check_counters("malformed");
    clear_status(STATUS_MALFORMED);
    reg_expect(REG_STATUS, STATUS_SWEEP_DONE, "STATUS after clearing MALFORMED");

    // a stray beat alone, then a write and a fence on the same region
    send(make_stray());
    send(make_gap(3));
    send(make_write(5, fresh_offset()));
    send(make_fence(5));
    drain("stray beat");
    reg_read_word(REG_STATUS, value);
    if (!value[3])
      fail("STATUS.MALFORMED not set by a dropped beat");

    // ERROR_COUNT across the 16-bit boundary, twice, the second time one event later
    watchdog_cycles = cycle + 160000;
    cross_error_boundary(65536, 0);
    cross_error_boundary(131072, 1);
  endtask

  // dropped beats need no credit, so they bring the count near the boundary at one a cycle. Held error
  // completions then leave one every second cycle into a stream of dropped beats, and the count steps
  // by two and one in turn. The two crossings are one event apart, so one of them is a step of two
  // whatever the latency between the two kinds of event.
  task automatic cross_error_boundary(longint boundary, int shift);
    int held = 24;
    int lead = 20;
    longint start;
    longint strays;

    drain("before the error count boundary");
    strays = boundary - 3 * held / 2 - lead + shift - model.errors_reported;
    for (longint i = 0; i < strays; i++) begin
      send(make_stray());
      fill_queue(64);
    end
    drain("dropped beats");
    reg_expect(REG_ERROR_COUNT, 32'(model.errors_reported), "ERROR_COUNT short of the boundary");

    cpl_ready_mode = 0;
    for (int i = 0; i < held; i++)
      send(make_malformed(ITEM_BAD_OPCODE, persistent_regions[i % 6]));
    wait_sent();
    wait_cycles(80);
    for (int i = 0; i < 2 * held + 2 * lead + 40; i++)
      send(make_stray());
    start = cycle;
    while (cycle < start + lead)
      @(posedge clk_core);
    cpl_ready_mode = 1;
    drain("error count boundary");
    cpl_ready_mode = -1;
    reg_expect(REG_ERROR_COUNT, 32'(model.errors_reported), "ERROR_COUNT past the boundary");
    if (model.errors_reported < boundary)
      fail($sformatf("bench: error count %0d did not pass %0d", model.errors_reported, boundary));
  endtask

  // log full on one region, a long run of rejections, LOG_RECLAIM advanced to LOG_SEQ, then the same
  // with two regions, fences and plain writes. Every rejected write has taken a write-data slot on
  // arrival, so the rejections pass through the slot pool several times.

  ulu_request log_batch[$];
  ulu_request slot_held[$];
  ulu_request slot_queued[$];

  function automatic int rejected_writes();
    int count = 0;
    foreach (model.requests[i])
      if (model.requests[i].rejected)
        count++;
    return count;
  endfunction

  function automatic bit performed(ulu_request write);
    return write.resolved && !write.rejected && write.new_pc >= 0 && (write.header_seen || !write.persistent);
  endfunction

  // persistent writes to distinct lines until the first rejection, and a fence every 64 when asked
  task automatic fill_log(int regions[$], bit fences);
    int earlier = rejected_writes();
    bit [31:0] reclaim = model.log_reclaim;
    for (int i = 0; i < 1200 && rejected_writes() == earlier; i++) begin
      send(make_write(regions[i % regions.size()], fresh_offset()));
      if (fences && i % 64 == 63)
        send(make_fence(regions[0]));
      fill_queue(16);
    end
    drain("log fill");
    $display("log_full: log filled up to record %0d from LOG_RECLAIM %0d, %0d writes rejected so far", model.max_seq,
             reclaim, rejected_writes());
    if (rejected_writes() == earlier)
      fail("no write rejected with the log full");
    if (model.max_seq - reclaim < 1024 - 137 || model.max_seq - reclaim > 1023)
      fail($sformatf("log of 1024 records from LOG_RECLAIM %0d took records up to %0d", reclaim, model.max_seq));
  endtask

  // bursts of 20 persistent writes, each left to drain, until the era holds the given number of
  // rejections. Each must be rejected. Plain writes mixed in go through, so that their slots are freed
  // around the rejections.
  task automatic reject_bursts(int region, int target, bit plain);
    while (rejected_writes() < target) begin
      log_batch.delete();
      for (int i = 0; i < 20; i++) begin
        ulu_request write = make_write(region, fresh_offset());
        log_batch.push_back(write);
        send(write);
        if (plain)
          send(make_write(plain_regions[i % 2], fresh_offset()));
      end
      drain("log-full burst");
      foreach (log_batch[i])
        if (!log_batch[i].rejected)
          fail($sformatf("%s sent with the log full got no log-full completion", log_batch[i].describe()));
    end
    $display("log_full: %0d writes rejected", rejected_writes());
  endtask

  task automatic resume_after_reclaim(int regions[$], int count);
    bit [31:0] next_record;
    reg_read_word(REG_LOG_SEQ, next_record);
    if (next_record != 32'(model.next_seq()))
      fail($sformatf("LOG_SEQ reads %0d with the log full, expected %0d", next_record, model.next_seq()));
    set_reclaim(next_record);
    clear_status(STATUS_LOG_FULL);
    log_batch.delete();
    for (int i = 0; i < count; i++) begin
      ulu_request write = make_write(regions[i % regions.size()], fresh_offset());
      log_batch.push_back(write);
      send(write);
      fill_queue(16);
    end
    drain("after reclaim");
    foreach (log_batch[i])
      if (!performed(log_batch[i]))
        fail($sformatf("%s sent after LOG_RECLAIM was set to LOG_SEQ (%0d) was not performed", log_batch[i].describe(),
                       next_record));
    check_counters("after reclaim");
  endtask

  // Writes held on their old-data lines keep their write-data slots. With every tracker entry held and
  // 32 writes queued behind them, a round holds as many slots as the ports allow, and 16 rounds pass
  // twice the pool.
  task automatic hold_slots(int region, int rounds);
    for (int round = 0; round < rounds; round++) begin
      set_reclaim(32'(model.next_seq()));
      wait_credits(32);
      slot_held.delete();
      slot_queued.delete();
      for (int i = 0; i < model.depth + 32; i++) begin
        ulu_request write = make_write(region, fresh_offset());
        write.park_old = i < model.depth;
        if (write.park_old)
          slot_held.push_back(write);
        else
          slot_queued.push_back(write);
        send(write);
      end
      wait_sent();
      foreach (slot_held[i])
        while (slot_held[i].old_offer < 0 && !finished)
          @(posedge clk_core);
      wait_cycles(40);
      if (credits != 0)
        fail($sformatf("slot round %0d: sender holds %0d credits with every entry held and 32 writes queued", round,
                       credits));
      foreach (slot_queued[i])
        if (slot_queued[i].read_issued)
          fail($sformatf("slot round %0d: %s took an entry while every entry was held", round,
                         slot_queued[i].describe()));
      foreach (slot_held[i])
        void'(release_persist(slot_held[i], LINE_OLD_DATA));
      drain("slot round");
      foreach (slot_held[i])
        if (!performed(slot_held[i]))
          fail($sformatf("slot round %0d: held %s not performed", round, slot_held[i].describe()));
      foreach (slot_queued[i])
        if (!performed(slot_queued[i]))
          fail($sformatf("slot round %0d: queued %s not performed", round, slot_queued[i].describe()));
    end
    check_counters("slot rounds");
  endtask

  task automatic test_log_full();
    int rejections = 600;
    int resumed = 200;
    int one_region[$] = '{5};
    int two_regions[$] = '{5, 6};

    void'($value$plusargs("log_full_rejections=%d", rejections));
    void'($value$plusargs("log_full_resumed=%d", resumed));
    bring_up(10);
    rd_latency_min = 8;
    rd_latency_max = 40;
    pc_latency_min = 8;
    pc_latency_max = 40;
    watchdog_cycles = cycle + 400000;

    // one region from LOG_RECLAIM 0
    fill_log(one_region, 1'b0);
    reject_bursts(5, rejections, 1'b0);
    check_counters("log full");
    resume_after_reclaim(one_region, resumed);
    hold_slots(5, 16);

    // two regions and fences at short latencies, then plain writes among the rejections
    rd_latency_min = 2;
    rd_latency_max = 6;
    pc_latency_min = 3;
    pc_latency_max = 8;
    fill_log(two_regions, 1'b1);
    reject_bursts(6, 2 * rejections, 1'b1);
    check_counters("log full again");
    resume_after_reclaim(two_regions, resumed);
    hold_slots(6, 16);

    // records land on reclaimed slots while the log is nearly full
    set_reclaim(32'(model.next_seq() - 100));
    for (int i = 0; i < 20; i++)
      send(make_write(6, fresh_offset()));
  endtask

  // resets of each domain, alone and together, at their minimum lengths

  task automatic queue_traffic(int count);
    for (int i = 0; i < count; i++) begin
      int pick = rng_test.below(100);
      int region = rng_test.chance(80) ? persistent_regions[rng_test.below(4)] : plain_regions[0];
      if (pick < 85)
        send(make_write(region, fresh_offset()));
      else
        send(make_fence(region));
    end
  endtask

  task automatic wait_core_release();
    while (core_reset_request != 0 || core_reset_left != 0)
      @(posedge clk_core);
    model.core_reset();
    status_core_reset = 1'b1;
    enabled = 1'b0;
    peak_clear_issue = core_fall_cycle;
    peak_clear_ack = core_rise_cycle;
    peak_floor = 0;
  endtask

  task automatic wait_reg_release();
    while (reg_reset_request != 0 || reg_reset_left != 0)
      @(posedge clk_reg);
  endtask

  function automatic reg_transfer start_access(bit write, bit [11:0] address, bit [31:0] wdata, bit after_core);
    reg_transfer transfer = new();
    transfer.write = write;
    transfer.address = address;
    transfer.wdata = wdata;
    transfer.after_core = after_core;
    reg_queue.push_back(transfer);
    return transfer;
  endfunction

  task automatic wait_access(reg_transfer transfer);
    while (!transfer.done)
      @(posedge clk_reg);
  endtask

  // clear CORE_RESET, program the log and regions again and open the link
  task automatic restart_link(int traffic);
    reg_expect(REG_STATUS, status_core_reset ? STATUS_CORE_RESET : 0, "STATUS before a restart", STATUS_CORE_RESET);
    clear_status(STATUS_CORE_RESET);
    set_log(16, rng_test.range(8, 40));
    program_regions();
    reg_expect(REG_CONTROL, 0, "CONTROL before enable");
    if (credits != 0)
      fail($sformatf("%0d credits granted before CONTROL.ENABLE", credits));
    log_credits = 1'b1;
    credit_cycles.delete();
    enable_link();
    wait_credits(32);
    check_credit_burst(-1);
    if (traffic > 0) begin
      queue_traffic(traffic);
      drain("after core reset", 40000);
      check_counters("after core reset");
    end
  endtask

  task automatic check_credit_burst(longint earliest);
    log_credits = 1'b0;
    if (credit_cycles.size() != 32) begin
      fail($sformatf("%0d credits granted after enable, expected 32", credit_cycles.size()));
      return;
    end
    if (credit_cycles[31] - credit_cycles[0] != 31)
      fail($sformatf("32 credits spread over cycles %0d to %0d, expected one per cycle", credit_cycles[0],
                     credit_cycles[31]));
    if (earliest >= 0 && credit_cycles[0] < earliest)
      fail($sformatf("first credit in cycle %0d, before the region table sweep ended (%0d)", credit_cycles[0],
                     earliest));
  endtask

  // the reset is scheduled from the clk_reg edge that raises reg_req, because a test woken later
  // has already missed the first clk_core cycles of the crossing
  task automatic reset_across_enable();
    int core_span = int'(enable_transfer.ack_cycle - enable_transfer.issue_cycle);
    int reg_span = int'(enable_transfer.ack_reg_cycle - enable_transfer.issue_reg_cycle);
    bit core_hit[longint];
    bit reg_hit[longint];
    reg_transfer transfer;
    ulu_request write;
    string where;

    $display("resets: an enable crosses in %0d clk_core and %0d clk_reg cycles", core_span, reg_span);
    // two cycles past the span, since the cycle count starts up to one core cycle ahead of the request and
    // the last clk_reg cycle must be reached at any phase of the two clocks
    for (int offset = 1; offset <= core_span + 2; offset++) begin
      transfer = new();
      transfer.write = 1'b1;
      transfer.address = REG_CONTROL;
      transfer.wdata = 32'h1;
      reset_target = transfer;
      reset_target_offset = offset;
      reg_queue.push_back(transfer);
      while (core_reset_at >= 0 || !transfer.issued || core_reset_request != 0)
        @(posedge clk_core);
      reset_target = null;
      credit_locked = 1'b1;
      core_hit[core_fall_cycle - transfer.issue_cycle] = 1'b1;
      reg_hit[core_fall_reg_cycle - transfer.issue_reg_cycle] = 1'b1;
      where = $sformatf("core reset in clk_core cycle %0d (clk_reg cycle %0d) of an enable",
                        core_fall_cycle - transfer.issue_cycle, core_fall_reg_cycle - transfer.issue_reg_cycle);
      wait_core_release();
      wait_access(transfer);
      if (!transfer.acked)
        fail($sformatf("%s: the enable was never acknowledged", where));

      // enable cleared, and ignored while CORE_RESET is set
      reg_expect(REG_CONTROL, 0, {where, ": CONTROL"});
      reg_expect(REG_STATUS, STATUS_CORE_RESET, {where, ": STATUS"}, STATUS_CORE_RESET);
      reg_write_word(REG_CONTROL, 32'h1);

      // past the end of the sweep, where credits would start
      while (cycle < core_rise_cycle + 320)
        @(posedge clk_core);
      reg_expect(REG_CONTROL, 0, {where, ": CONTROL after an enable with CORE_RESET set"});

      // bring-up order
      clear_status(STATUS_CORE_RESET);
      set_log(16, 32);
      program_region(5, 32'(rng_test.next()), 2'b01);
      credit_locked = 1'b0;
      log_credits = 1'b1;
      credit_cycles.delete();
      enable_link();
      wait_credits(32);
      check_credit_burst(-1);
      write = make_write(5, fresh_offset());
      send(write);
      wait_resolved(write, 2000, where);
      if (write.resolved && !write.header_seen)
        fail($sformatf("%s: %s persisted without a record", where, write.describe()));
    end

    for (int k = 1; k <= core_span; k++)
      if (!core_hit.exists(k))
        fail($sformatf("bench: no core reset fell in clk_core cycle %0d of the enable", k));
    for (int k = 0; k <= reg_span; k++)
      if (!reg_hit.exists(k))
        fail($sformatf("bench: no core reset fell in clk_reg cycle %0d of the enable", k));
  endtask

  // a core reset falling in every core cycle of a register access and past its acknowledge

  typedef enum int {CROSS_DATA_BASE, CROSS_CONTROL, CROSS_ID, CROSS_REGION_CMD} crossing_kind_e;

  localparam bit [31:0] CROSSING_DATA_BASE = 32'h009D_F51D;
  localparam int CROSSING_REGION = 133;

  // kept in the module, since loops that call tasks lose the stores of their locals (see the package)
  int crossing_spans[4];
  int crossing_before;
  int crossing_during;
  int crossing_after;
  longint crossing_last_edge;

  function automatic string crossing_name(crossing_kind_e kind);
    case (kind)
      CROSS_DATA_BASE: return "LOG_DATA_BASE write";
      CROSS_CONTROL:   return "CONTROL write";
      CROSS_ID:        return "ID read";
      default:         return "REGION_CMD write";
    endcase
  endfunction

  function automatic reg_transfer crossing_transfer(crossing_kind_e kind);
    reg_transfer transfer = new();
    transfer.write = kind != CROSS_ID;
    case (kind)
      CROSS_DATA_BASE: begin
        transfer.address = REG_LOG_DATA_BASE;
        transfer.wdata = CROSSING_DATA_BASE;
      end
      CROSS_CONTROL: begin
        transfer.address = REG_CONTROL;
        transfer.wdata = 32'h1;
      end
      CROSS_ID:
        transfer.address = REG_ID;
      default: begin
        transfer.address = REG_REGION_CMD;
        transfer.wdata = 32'd2;
      end
    endcase
    return transfer;
  endfunction

  // CORE_RESET cleared and, for the table write, a row buffer unlike a swept row and the sweep over
  task automatic prepare_crossing(crossing_kind_e kind);
    if (status_core_reset)
      clear_status(STATUS_CORE_RESET);
    if (kind == CROSS_REGION_CMD) begin
      reg_write_word(REG_REGION_INDEX, 32'(CROSSING_REGION));
      reg_write_word(REG_REGION_EPOCH, 32'(rng_test.next()) | 32'h1);
      reg_write_word(REG_REGION_FLAGS, 32'h3);
      while (cycle < core_rise_cycle + 270)
        @(posedge clk_core);
    end
    credit_locked = 1'b0;
  endtask

  // An access whose reg_ack rose before the last core reset fell, or at one of the three clk_reg edges after
  // the fall, is complete and the reset clears what it wrote. Any other must be acknowledged after the reset,
  // once, for the access carried out again.
  function automatic bit complete_at_reset(reg_transfer transfer, string where);
    longint rise_edge = transfer.rise_edges - core_fall_edges;
    if (transfer.rises != 1)
      fail($sformatf("%s: reg_ack rose %0d times for one access", where, transfer.rises));
    else if (rise_edge > 3 && core_low_at(transfer.rise_time))
      fail($sformatf("%s: reg_ack rose at clk_reg edge %0d after the fall, while rst_core_n is low", where,
                     rise_edge));
    return rise_edge <= 3;
  endfunction

  task automatic reset_in_crossing(crossing_kind_e kind, int offset, int length);
    reg_transfer transfer = crossing_transfer(kind);
    realtime request_edge;
    realtime fall;
    bit [31:0] value;
    bit [31:0] expected;
    bit complete;
    string where;

    prepare_crossing(kind);
    core_reset_length = length;
    reset_target = transfer;
    reset_target_offset = offset;
    reg_queue.push_back(transfer);
    while (core_reset_at >= 0 || !transfer.issued || core_reset_request != 0)
      @(posedge clk_core);
    reset_target = null;
    credit_locked = 1'b1;
    fall = core_fall_time;
    wait_core_release();
    wait_access(transfer);

    request_edge = transfer.issue_time + reg_period_ns / 2.0;
    where = $sformatf("%s, %0d-cycle core reset falling %0.3f ns after the request edge", crossing_name(kind),
                      length, fall - request_edge);
    if (!transfer.acked) begin
      fail($sformatf("%s: no reg_ack", where));
      return;
    end
    where = $sformatf("%s, reg_ack rising %0.3f ns after the fall", where, transfer.rise_time - fall);
    complete = complete_at_reset(transfer, where);
    if (transfer.rise_edges <= core_fall_edges)
      crossing_before++;
    else if (complete) begin
      crossing_during++;
      if (transfer.rise_edges - core_fall_edges > crossing_last_edge)
        crossing_last_edge = transfer.rise_edges - core_fall_edges;
    end
    else
      crossing_after++;

    // a second reg_ack for the access would come within one crossing
    repeat (10) @(posedge clk_reg);

    case (kind)
      CROSS_DATA_BASE: begin
        expected = complete ? 32'h0 : CROSSING_DATA_BASE;
        reg_read_word(REG_LOG_DATA_BASE, value);
        if (value != expected)
          fail($sformatf("%s: LOG_DATA_BASE reads %h, expected %h", where, value, expected));
      end

      // carried out after the reset, the enable finds CORE_RESET set and is ignored
      CROSS_CONTROL: begin
        while (cycle < core_rise_cycle + 300)
          @(posedge clk_core);
        reg_read_word(REG_CONTROL, value);
        if (value != 0)
          fail($sformatf("%s: CONTROL reads %h after the reset, expected 0", where, value));
        if (credits != 0)
          fail($sformatf("%s: %0d credits granted after the reset", where, credits));
      end

      CROSS_ID:
        if (transfer.rdata != ID_VALUE)
          fail($sformatf("%s: ID read gave %h", where, transfer.rdata));

      // the reset clears the row buffer and sweeps the table, so a command carried out after it waits
      // for the sweep and writes the cleared buffer into row 0
      default: begin
        if (!complete && transfer.ack_cycle < core_rise_cycle + 256)
          fail($sformatf("%s: acknowledged in clk_core cycle %0d, before the sweep after the reset ended (%0d)",
                         where, transfer.ack_cycle, core_rise_cycle + 256));
        reg_expect(REG_REGION_INDEX, 0, {where, ": REGION_INDEX"});
        reg_expect(REG_REGION_EPOCH, 0, {where, ": REGION_EPOCH"});
        reg_expect(REG_REGION_FLAGS, 0, {where, ": REGION_FLAGS"});
        check_region(CROSSING_REGION);
      end
    endcase
  endtask

  // the host's own path delay on reg_ack and reg_rdata, with rst_core_n falling inside it

  localparam bit [31:0] HOST_PATH_DATA_BASE = 32'h0031_7A5C;
  localparam bit [31:0] HOST_PATH_HDR_BASE = 32'h00C4_0E93;

  int host_path_falls;

  // The host takes reg_ack through a path delay inside the 1.8 ns output budget, and rst_core_n falls within
  // that delay ahead of the edge at which it is taken. The acknowledge rose before the fall, so the write is
  // complete and cleared by the reset, and a write that the host issues in the next cycle is carried out after
  // the reset.
  task automatic reset_in_host_path(real path_ns, real lead_ns, bit follow);
    reg_transfer transfer = new();
    reg_transfer next = new();
    realtime take_edge;
    bit [31:0] value;
    bit [31:0] expected;
    string where;

    transfer.write = 1'b1;
    transfer.address = REG_LOG_DATA_BASE;
    transfer.wdata = HOST_PATH_DATA_BASE;
    next.write = 1'b1;
    next.address = REG_LOG_HDR_BASE;
    next.wdata = HOST_PATH_HDR_BASE;
    where = $sformatf("host path %0.3f ns, core reset falling %0.3f ns ahead of the edge that takes reg_ack",
                      path_ns, lead_ns);
    if (follow)
      where = {where, ", LOG_HDR_BASE written in the next cycle"};

    host_path_ns = path_ns;
    core_reset_length = 16;
    repeat (2) @(posedge clk_reg);
    fall_target = transfer;
    fall_lead_ns = lead_ns;
    reg_queue.push_back(transfer);
    if (follow)
      reg_queue.push_back(next);
    wait_access(transfer);
    fall_target = null;
    if (fall_armed) begin
      fall_armed = 1'b0;
      fail($sformatf("%s: reg_ack never rose", where));
      if (follow)
        wait_access(next);
      host_path_ns = 0.0;
      return;
    end
    credit_locked = 1'b1;
    take_edge = transfer.ack_time - reg_period_ns / 2.0;
    if (transfer.acked && (core_fall_time <= take_edge - path_ns || core_fall_time >= take_edge))
      fail($sformatf("bench: %s: the fall came %0.3f ns ahead of the edge, outside the path", where,
                     take_edge - core_fall_time));
    else
      host_path_falls++;
    wait_core_release();
    if (follow)
      wait_access(next);
    host_path_ns = 0.0;

    // a replayed access would be acknowledged within one crossing after the reset
    repeat (24) @(posedge clk_reg);

    if (!transfer.acked) begin
      fail($sformatf("%s: LOG_DATA_BASE write not acknowledged", where));
      return;
    end
    expected = complete_at_reset(transfer, where) ? 32'h0 : HOST_PATH_DATA_BASE;
    reg_read_word(REG_LOG_DATA_BASE, value);
    if (value != expected)
      fail($sformatf("%s: LOG_DATA_BASE reads %h, expected %h with reg_ack rising %0.3f ns after the fall", where,
                     value, expected, transfer.rise_time - core_fall_time));

    if (follow) begin
      if (!next.acked)
        fail($sformatf("%s: LOG_HDR_BASE write not acknowledged", where));
      else if (next.rises != 1)
        fail($sformatf("%s: reg_ack rose %0d times for the LOG_HDR_BASE write", where, next.rises));
      else if (next.rise_time <= core_rise_time)
        fail($sformatf("%s: LOG_HDR_BASE write acknowledged %0.3f ns after the fall, before the reset ended",
                       where, next.rise_time - core_fall_time));
    end
    expected = follow ? HOST_PATH_HDR_BASE : 32'h0;
    reg_read_word(REG_LOG_HDR_BASE, value);
    if (value != expected)
      fail($sformatf("%s: LOG_HDR_BASE reads %h, expected %h", where, value, expected));
  endtask

  // from just ahead of the edge to just after the host's sample
  function automatic real host_path_lead(real path_ns, int point);
    case (point)
      0:       return 0.020;
      1:       return 0.195;
      2:       return 0.75 * path_ns;
      default: return path_ns - 0.010;
    endcase
  endfunction

  task automatic reset_in_host_paths();
    real paths[3] = '{0.407, 0.9, 1.5};

    foreach (paths[i]) begin
      host_path_falls = 0;
      for (int point = 0; point < 4; point++) begin
        reset_in_host_path(paths[i], host_path_lead(paths[i], point), 1'b0);
        reset_in_host_path(paths[i], host_path_lead(paths[i], point), 1'b1);
      end
      $display("resets: host path %0.3f ns, %0d core resets inside it ahead of the edge that takes reg_ack",
               paths[i], host_path_falls);
    end
  endtask

  task automatic reset_crossings();
    crossing_kind_e kinds[4] = '{CROSS_DATA_BASE, CROSS_CONTROL, CROSS_ID, CROSS_REGION_CMD};
    int lengths[2] = '{16, 40};
    reg_transfer transfer;

    wait (core_live && rst_core_n && rst_reg_n);
    repeat (4) @(posedge clk_reg);
    watchdog_cycles = cycle + 600000;

    // each access with no reset, for the length of its crossing
    foreach (kinds[i]) begin
      prepare_crossing(kinds[i]);
      transfer = crossing_transfer(kinds[i]);
      reg_access(transfer);
      if (!transfer.acked)
        fail($sformatf("%s with no reset not acknowledged", crossing_name(kinds[i])));
      crossing_spans[i] = int'(transfer.ack_cycle - transfer.issue_cycle);
      $display("resets: %s crosses in %0d clk_core cycles", crossing_name(kinds[i]), crossing_spans[i]);
      core_reset_request = 16;
      wait_core_release();
    end

    reset_in_host_paths();

    foreach (lengths[j])
      foreach (kinds[i]) begin
        crossing_before = 0;
        crossing_during = 0;
        crossing_after = 0;
        crossing_last_edge = 0;
        for (int offset = 1; offset <= crossing_spans[i] + 8; offset++)
          reset_in_crossing(kinds[i], offset, lengths[j]);
        $display("resets: %s, %0d-cycle reset: reg_ack rose before the fall %0d times, at edges 1 to %0d after it %0d times, after the reset %0d times",
                 crossing_name(kinds[i]), lengths[j], crossing_before, crossing_last_edge, crossing_during,
                 crossing_after);
        if (crossing_before + crossing_during == 0 || crossing_after == 0)
          fail($sformatf("bench: the resets of the %s sweep did not fall on both sides of reg_ack",
                         crossing_name(kinds[i])));
      end
    credit_locked = 1'b0;
    core_reset_length = 16;
  endtask

  task automatic test_resets();
    reg_transfer transfer;
    reg_transfer probe;
    bit [31:0] value;
    longint sweep_end;

    reset_crossings();
    bring_up(16);
    rd_latency_min = 4;
    rd_latency_max = 30;
    pc_latency_min = 6;
    pc_latency_max = 50;
    rdreq_ready_pct = 80;
    wr_ready_pct = 80;
    cpl_ready_pct = 80;
    reorder_reads = 1'b1;
    reorder_persists = 1'b1;
    watchdog_cycles = cycle + 150000;

    // core reset alone in mid-traffic, region programming during the sweep
    queue_traffic(200);
    wait_cycles(300);
    core_reset_request = 16;
    transfer = start_access(1'b1, REG_REGION_INDEX, 32'd5, 1'b1);
    wait_core_release();
    wait_access(transfer);
    if (!transfer.acked)
      fail("first register access after a core reset not acknowledged");
    reg_expect(REG_STATUS, STATUS_CORE_RESET, "STATUS during the sweep", STATUS_CORE_RESET);
    reg_write_word(REG_REGION_EPOCH, 32'h1234_5678);
    reg_write_word(REG_REGION_FLAGS, 32'h1);
    probe = start_access(1'b1, REG_REGION_CMD, 32'd2, 1'b0);
    wait_access(probe);
    sweep_end = core_rise_cycle + 256;
    if (!probe.acked || probe.ack_cycle < sweep_end)
      fail($sformatf("REGION_CMD during the sweep acknowledged in cycle %0d, the sweep ends after %0d",
                     probe.ack_cycle, sweep_end));
    model.epoch_table[5] = 32'h1234_5678;
    model.flags_table[5] = 2'b01;
    check_region(5);
    reg_expect(REG_STATUS, STATUS_CORE_RESET | STATUS_SWEEP_DONE, "STATUS after a core reset");
    reg_expect(REG_LOG_DATA_BASE, 0, "LOG_DATA_BASE after a core reset");
    reg_expect(REG_LOG_SIZE_LOG2, 10, "LOG_SIZE_LOG2 after a core reset");
    reg_expect(REG_HDR_IDLE_CYCLES, 32, "HDR_IDLE_CYCLES after a core reset");
    reg_expect(REG_WRITE_COUNT, 0, "WRITE_COUNT after a core reset");
    reg_expect(REG_LOG_SEQ, 0, "LOG_SEQ after a core reset");
    reg_expect(REG_ENTRIES_BUSY, 0, "ENTRIES_BUSY after a core reset");
    check_peak("ENTRIES_PEAK after a core reset in traffic", 0);
    check_region(6);
    wait_cycles(100);
    restart_link(120);

    // register reset alone in mid-traffic, then an access in its first cycle
    queue_traffic(200);
    wait_cycles(150);
    probe = start_access(1'b0, REG_WRITE_COUNT, 0, 1'b0);
    while (!probe.issued)
      @(posedge clk_reg);
    @(posedge clk_reg);
    reg_reset_request = 4;
    @(posedge clk_reg);
    transfer = start_access(1'b0, REG_ID, 0, 1'b0);
    wait_reg_release();
    wait_access(transfer);
    if (!transfer.acked || transfer.rdata != ID_VALUE)
      fail($sformatf("ID read in the first cycle after a register reset gave %h (ack %b)", transfer.rdata,
                     transfer.acked));
    if (!transfer.acked)
      reg_expect(REG_ID, ID_VALUE, "ID read again after a register reset");
    if (probe.acked)
      fail("access cut by a register reset was acknowledged");
    reg_expect(REG_LOG_DATA_BASE, {8'h0, data_base_setting}, "LOG_DATA_BASE after a register reset");
    reg_expect(REG_LOG_SIZE_LOG2, 16, "LOG_SIZE_LOG2 after a register reset");
    reg_expect(REG_CONTROL, 1, "CONTROL after a register reset");
    drain("register reset", 40000);
    check_counters("register reset");

    // both resets together in mid-traffic. No region is programmed, so CORE_RESET is cleared and the
    // enable written before the sweep ends, and the credits must still wait for the sweep.
    queue_traffic(200);
    wait_cycles(250);
    core_reset_request = 16;
    reg_reset_request = 4;
    transfer = start_access(1'b1, REG_STATUS, STATUS_CORE_RESET, 1'b1);
    probe = start_access(1'b1, REG_CONTROL, 32'h1, 1'b1);
    wait_core_release();
    log_credits = 1'b1;
    credit_cycles.delete();
    wait_reg_release();
    wait_access(probe);
    if (!transfer.acked || !probe.acked) begin
      fail("STATUS or CONTROL write after both resets not acknowledged");
      clear_status(STATUS_CORE_RESET);
      reg_write_word(REG_CONTROL, 32'h1);
    end
    status_core_reset = 1'b0;
    enabled = 1'b1;
    if (probe.ack_cycle >= core_rise_cycle + 256)
      fail($sformatf("bench: enable after both resets done in cycle %0d, after the sweep", probe.ack_cycle));
    reg_expect(REG_CONTROL, 1, "CONTROL after an enable in the sweep");
    wait_credits(32, 3000);
    check_credit_burst(core_rise_cycle + 256);
    reg_expect(REG_STATUS, STATUS_SWEEP_DONE, "STATUS after both resets");
    set_log(16, 24);
    queue_traffic(120);
    drain("both resets", 40000);
    check_counters("both resets");

    // core reset in each cycle of a register transfer
    for (int offset = 0; offset < 72; offset++) begin
      bit [31:0] written = 32'(rng_test.range(40, 250));
      bit is_write = offset % 2 == 1;
      transfer = start_access(is_write, is_write ? REG_HDR_IDLE_CYCLES : REG_ID, written, 1'b0);
      while (!transfer.issued)
        @(posedge clk_core);
      while (cycle < transfer.issue_cycle + offset)
        @(posedge clk_core);
      core_reset_request = 16;
      while (core_reset_request != 0)
        @(posedge clk_core);
      wait_core_release();
      wait_access(transfer);
      if (!transfer.acked)
        fail($sformatf("access cut by a core reset at offset %0d never acknowledged", offset));
      else if (!is_write && transfer.rdata != ID_VALUE)
        fail($sformatf("ID read cut by a core reset at offset %0d gave %h", offset, transfer.rdata));
      else if (is_write) begin
        reg_read_word(REG_HDR_IDLE_CYCLES, value);
        if (complete_at_reset(transfer, $sformatf("HDR_IDLE_CYCLES write, core reset at offset %0d", offset))) begin
          if (value != 32)
            fail($sformatf("write acknowledged before a core reset at offset %0d survived it (%0d)", offset, value));
        end
        else if (value != written)
          fail($sformatf("write carried out after a core reset at offset %0d reads %0d, expected %0d", offset, value,
                         written));
      end
    end
    clear_status(STATUS_CORE_RESET);

    // register reset in each cycle of a register transfer
    set_idle(20);
    for (int offset = 0; offset < 14; offset++) begin
      bit [31:0] written = 32'(rng_test.range(40, 250));
      bit [31:0] previous_value;
      bit is_write = offset % 3 != 2;
      reg_read_word(REG_HDR_IDLE_CYCLES, previous_value);
      transfer = start_access(is_write, is_write ? REG_HDR_IDLE_CYCLES : REG_ID, written, 1'b0);
      while (!transfer.issued)
        @(posedge clk_reg);
      while (reg_cycle < transfer.issue_reg_cycle + offset)
        @(posedge clk_reg);
      reg_reset_request = 4;
      @(posedge clk_reg);
      probe = start_access(1'b0, REG_HDR_IDLE_CYCLES, 0, 1'b0);
      wait_reg_release();
      wait_access(probe);
      if (!probe.acked) begin
        fail($sformatf("first access after a register reset at offset %0d not acknowledged", offset));
        wait_access(probe);
        probe.done = 1'b0;
        reg_access(probe);
      end
      if (is_write) begin
        if (transfer.acked && probe.rdata != written)
          fail($sformatf("acknowledged write lost by a register reset at offset %0d", offset));
        else if (probe.rdata != written && probe.rdata != previous_value)
          fail($sformatf("write cut by a register reset at offset %0d reads %0d", offset, probe.rdata));
      end
      else if (transfer.acked && transfer.rdata != ID_VALUE)
        fail($sformatf("ID read before a register reset at offset %0d gave %h", offset, transfer.rdata));
    end

    // core reset while completions are offered
    for (int offset = 0; offset < 6; offset++) begin
      restart_link(0);
      cpl_ready_mode = 0;
      for (int i = 0; i < 6; i++)
        send(make_fence(persistent_regions[i]));
      wait_sent();
      wait_cycles(20);
      if (offset < 2) begin
        wait_cycles(2 - offset);
        cpl_ready_mode = 1;
        core_reset_request = 16;
      end
      else begin
        core_reset_request = 16;
        wait_cycles(offset - 2);
        cpl_ready_mode = 1;
      end
      wait_core_release();
      cpl_ready_mode = -1;
      wait_cycles(300);
    end

    restart_link(150);
    reset_across_enable();
  endtask

  ulu_request peak_parked[$];

  task automatic park_writes(int count);
    for (int i = 0; i < count; i++) begin
      ulu_request write = make_write(persistent_regions[i % 6], fresh_offset());
      write.park_new = 1'b1;
      peak_parked.push_back(write);
      send(write);
    end
    foreach (peak_parked[i])
      wait_condition_new(peak_parked[i], 2000, "ENTRIES_PEAK");
    wait_cycles(20);
  endtask

  task automatic release_parked(int count);
    ulu_request write;
    for (int i = 0; i < count; i++) begin
      write = peak_parked.pop_front();
      void'(release_persist(write, LINE_NEW));
      wait_resolved(write, 1000, "ENTRIES_PEAK");
    end
    wait_cycles(20);
  endtask

  // ENTRIES_PEAK over the traffic so far, then counts held by parked new lines, read before and after
  // each change, and a write in the middle of a stream
  task automatic peak_phases();
    bit [31:0] busy;

    check_peak("ENTRIES_PEAK after traffic");
    reg_write_word(REG_ENTRIES_PEAK, 32'hFFFF_FFFF);
    check_peak("ENTRIES_PEAK loaded with no write in flight", 0);

    park_writes(5);
    reg_expect(REG_ENTRIES_BUSY, 5, "ENTRIES_BUSY with five writes held");
    check_peak("ENTRIES_PEAK with five writes held", 5);
    release_parked(3);
    reg_expect(REG_ENTRIES_BUSY, 2, "ENTRIES_BUSY after three of five persisted");
    check_peak("ENTRIES_PEAK after three of five persisted", 5);
    reg_write_word(REG_ENTRIES_PEAK, 32'h0);
    check_peak("ENTRIES_PEAK loaded with two writes held", 2);
    park_writes(4);
    reg_expect(REG_ENTRIES_BUSY, 6, "ENTRIES_BUSY with six writes held");
    check_peak("ENTRIES_PEAK with six writes held", 6);
    release_parked(6);
    drain("ENTRIES_PEAK held writes");
    reg_expect(REG_ENTRIES_BUSY, 0, "ENTRIES_BUSY after the held writes");
    check_peak("ENTRIES_PEAK after the held writes", 6);

    // a burst with slow persist completions fills the tracker, then a sparse stream keeps fewer entries
    // busy while the write lands, so the write must bring the register down
    pc_latency_min = 60;
    pc_latency_max = 120;
    for (int i = 0; i < 160; i++)
      send(make_write(persistent_regions[i % 6], fresh_offset()));
    drain("ENTRIES_PEAK burst");
    check_peak("ENTRIES_PEAK after a burst");
    pc_latency_min = 20;
    pc_latency_max = 40;
    for (int i = 0; i < 100; i++) begin
      send(make_write(persistent_regions[i % 6], fresh_offset()));
      send(make_gap(rng_test.range(8, 16)));
    end
    wait_cycles(300);
    reg_write_word(REG_ENTRIES_PEAK, 32'h0);
    for (int i = 0; i < 3; i++) begin
      reg_read_word(REG_ENTRIES_BUSY, busy);
      check_peak($sformatf("ENTRIES_PEAK after a write in a stream, read %0d", i));
    end
    drain("ENTRIES_PEAK stream");
    check_peak("ENTRIES_PEAK after the stream");
    pc_latency_min = 6;
    pc_latency_max = 20;
  endtask

  // every register of the map
  task automatic test_registers();
    bit [31:0] epochs[int];
    bit [1:0] flags[int];
    int regions[$];
    reg_transfer transfer;
    ulu_request parked;
    int sizes[$] = '{0, 5, 9, 10, 11, 15, 19, 20, 21, 31, 32'h2F};
    int unlisted[$] = '{12'h038, 12'h03C, 12'h050, 12'h054, 12'h0FC, 12'h100, 12'h400, 12'h7FC, 12'hFFC};

    wait (core_live && rst_core_n && rst_reg_n);
    watchdog_cycles = cycle + 120000;
    idle_junk = 1'b1;
    wait_cycles(300);

    // reset values
    reg_expect(REG_ID, ID_VALUE, "ID");
    reg_expect(REG_CONTROL, 0, "CONTROL");
    reg_expect(REG_STATUS, STATUS_SWEEP_DONE | STATUS_CORE_RESET, "STATUS");
    read_depth();
    reg_expect(REG_LOG_DATA_BASE, 0, "LOG_DATA_BASE");
    reg_expect(REG_LOG_HDR_BASE, 0, "LOG_HDR_BASE");
    reg_expect(REG_LOG_SIZE_LOG2, 10, "LOG_SIZE_LOG2");
    reg_expect(REG_HDR_IDLE_CYCLES, 32, "HDR_IDLE_CYCLES");
    reg_expect(REG_REGION_INDEX, 0, "REGION_INDEX");
    reg_expect(REG_REGION_EPOCH, 0, "REGION_EPOCH");
    reg_expect(REG_REGION_FLAGS, 0, "REGION_FLAGS");
    reg_expect(REG_REGION_CMD, 0, "REGION_CMD");
    reg_expect(REG_LOG_SEQ, 0, "LOG_SEQ");
    reg_expect(REG_LOG_RECLAIM, 0, "LOG_RECLAIM");
    reg_expect(REG_WRITE_COUNT, 0, "WRITE_COUNT");
    reg_expect(REG_FENCE_COUNT, 0, "FENCE_COUNT");
    reg_expect(REG_ERROR_COUNT, 0, "ERROR_COUNT");
    reg_expect(REG_ENTRIES_BUSY, 0, "ENTRIES_BUSY");
    check_peak("ENTRIES_PEAK at reset", 0);
    foreach (unlisted[i])
      reg_expect(12'(unlisted[i]), 0, "unlisted address");
    reg_expect(12'h001, ID_VALUE, "ID at byte offset 1");
    reg_expect(12'h003, ID_VALUE, "ID at byte offset 3");

    // writable fields and their widths
    reg_write_word(REG_LOG_DATA_BASE, 32'hFFFF_FFFF);
    reg_expect(REG_LOG_DATA_BASE, 32'h00FF_FFFF, "LOG_DATA_BASE width");
    reg_write_word(12'h012, 32'h0012_3456);
    reg_expect(REG_LOG_DATA_BASE, 32'h0012_3456, "LOG_DATA_BASE written at byte offset 2");
    reg_write_word(REG_LOG_HDR_BASE, 32'hFFFF_FFFF);
    reg_expect(REG_LOG_HDR_BASE, 32'h00FF_FFFF, "LOG_HDR_BASE width");
    reg_write_word(REG_LOG_HDR_BASE, 32'h00AB_CDEF);
    reg_expect(REG_LOG_HDR_BASE, 32'h00AB_CDEF, "LOG_HDR_BASE");
    foreach (sizes[i]) begin
      int written = sizes[i];
      int field = written & 31;
      reg_write_word(REG_LOG_SIZE_LOG2, 32'(written));
      reg_expect(REG_LOG_SIZE_LOG2, 32'(field < 10 ? 10 : field > 20 ? 20 : field), $sformatf("LOG_SIZE_LOG2 after writing %0d", written));
    end
    reg_write_word(REG_HDR_IDLE_CYCLES, 32'hFFFF_FF00);
    reg_expect(REG_HDR_IDLE_CYCLES, 0, "HDR_IDLE_CYCLES after writing 0");
    reg_write_word(REG_HDR_IDLE_CYCLES, 32'h0000_01A5);
    reg_expect(REG_HDR_IDLE_CYCLES, 32'hA5, "HDR_IDLE_CYCLES width");
    reg_write_word(REG_REGION_INDEX, 32'hFFFF_FFFF);
    reg_expect(REG_REGION_INDEX, 32'h3FF, "REGION_INDEX width");
    reg_write_word(REG_REGION_EPOCH, 32'hDEAD_BEEF);
    reg_expect(REG_REGION_EPOCH, 32'hDEAD_BEEF, "REGION_EPOCH");
    reg_write_word(REG_REGION_FLAGS, 32'hFFFF_FFFF);
    reg_expect(REG_REGION_FLAGS, 32'h3, "REGION_FLAGS width");
    reg_write_word(REG_LOG_RECLAIM, 32'h8765_4321);
    reg_expect(REG_LOG_RECLAIM, 32'h8765_4321, "LOG_RECLAIM");
    reg_expect(REG_REGION_CMD, 0, "REGION_CMD reads 0");

    // read-only registers ignore writes, and so do unlisted addresses
    reg_write_word(REG_ID, 32'h0);
    reg_write_word(REG_CONFIG, 32'h0);
    reg_write_word(REG_LOG_SEQ, 32'h55);
    reg_write_word(REG_WRITE_COUNT, 32'h55);
    reg_write_word(REG_FENCE_COUNT, 32'h55);
    reg_write_word(REG_ERROR_COUNT, 32'h55);
    reg_write_word(REG_ENTRIES_BUSY, 32'h55);
    reg_write_word(12'h050, 32'hFFFF_FFFF);
    reg_write_word(12'h038, 32'hFFFF_FFFF);
    reg_expect(REG_ID, ID_VALUE, "ID after a write");
    read_depth();
    reg_expect(REG_LOG_SEQ, 0, "LOG_SEQ after a write");
    reg_expect(REG_WRITE_COUNT, 0, "WRITE_COUNT after a write");
    reg_expect(REG_FENCE_COUNT, 0, "FENCE_COUNT after a write");
    reg_expect(REG_ERROR_COUNT, 0, "ERROR_COUNT after a write");
    reg_expect(REG_ENTRIES_BUSY, 0, "ENTRIES_BUSY after a write");
    reg_expect(12'h050, 0, "unlisted address after a write");
    reg_expect(12'h038, 0, "unlisted address after a write");

    // enable ignored while CORE_RESET is set
    reg_write_word(REG_CONTROL, 32'h1);
    wait_cycles(60);
    reg_expect(REG_CONTROL, 0, "CONTROL after an enable with CORE_RESET set");
    if (credits != 0)
      fail($sformatf("%0d credits granted for an enable with CORE_RESET set", credits));

    // status bits clear on one
    reg_write_word(REG_STATUS, 32'hFFFF_FFF5);
    reg_expect(REG_STATUS, STATUS_SWEEP_DONE | STATUS_CORE_RESET, "STATUS after writing 1 to other bits");
    clear_status(STATUS_CORE_RESET | STATUS_SWEEP_DONE);
    reg_expect(REG_STATUS, STATUS_SWEEP_DONE, "STATUS after clearing CORE_RESET");

    // region rows through the row buffer
    for (int i = 0; i < 20; i++) begin
      int region = i < 4 ? 256 * i + 5 : rng_test.below(1000);
      while (epochs.exists(region))
        region = (region + 1) % 1000;
      regions.push_back(region);
      epochs[region] = 32'(rng_test.next());
      flags[region] = 2'(rng_test.below(4));
      program_region(region, epochs[region], flags[region]);
    end
    reg_expect(REG_REGION_INDEX, 32'(regions[19]), "REGION_INDEX after a row write");
    foreach (regions[i])
      check_region(regions[i]);
    check_region(1001);
    reg_expect(REG_REGION_INDEX, 32'd1001, "REGION_INDEX after a row read");

    // a request while an access runs is ignored
    reg_write_word(REG_LOG_RECLAIM, 32'h0);
    reg_inject_write = 1'b1;
    reg_inject_address = REG_LOG_RECLAIM;
    reg_inject_wdata = 32'h0000_1234;
    reg_inject = 1'b1;
    reg_expect(REG_ID, ID_VALUE, "ID read with a second request during it");
    wait_cycles(100);
    reg_expect(REG_LOG_RECLAIM, 0, "LOG_RECLAIM after an ignored request");
    if (reg_inject)
      fail("bench: second request not injected");

    // enable is set by one and cleared only by a core reset
    set_log(16, 32);
    program_regions();
    reg_write_word(REG_CONTROL, 32'h0);
    reg_expect(REG_CONTROL, 0, "CONTROL after writing 0");
    if (credits != 0)
      fail("credits granted before CONTROL.ENABLE");
    log_credits = 1'b1;
    credit_cycles.delete();
    reg_write_word(REG_CONTROL, 32'hFFFF_FFFF);
    enabled = 1'b1;
    reg_expect(REG_CONTROL, 1, "CONTROL after enable");
    reg_write_word(REG_CONTROL, 32'hFFFF_FFFE);
    reg_expect(REG_CONTROL, 1, "CONTROL after writing 0 to ENABLE");
    wait_credits(32);
    check_credit_burst(-1);

    // counters and sequence after traffic
    rd_latency_min = 4;
    rd_latency_max = 12;
    pc_latency_min = 6;
    pc_latency_max = 20;
    for (int i = 0; i < 30; i++) begin
      send(make_write(persistent_regions[i % 6], fresh_offset()));
      if (i % 5 == 4)
        send(make_fence(persistent_regions[i % 6]));
    end
    send(make_malformed(ITEM_BAD_OPCODE, 5));
    send(make_stray());
    drain("register traffic");
    check_counters("register traffic");
    foreach (persistent_regions[i])
      check_region(persistent_regions[i]);

    parked = make_write(261, fresh_offset());
    parked.park_new = 1'b1;
    send(parked);
    wait_condition_new(parked, 2000, "ENTRIES_BUSY");
    wait_cycles(20);
    reg_expect(REG_ENTRIES_BUSY, 1, "ENTRIES_BUSY with one write in flight");
    reg_expect(REG_LOG_SEQ, 32'(model.next_seq()), "LOG_SEQ with a record in flight");
    void'(release_persist(parked, LINE_NEW));
    drain("parked write");
    peak_phases();

    // back-to-back accesses, each issued once the host has taken the last reg_ack
    reg_write_word(REG_LOG_RECLAIM, 32'h0000_0100);
    reg_expect(REG_LOG_RECLAIM, 32'h0000_0100, "LOG_RECLAIM read right after the write");
    reg_expect(REG_ID, ID_VALUE, "ID read right after the previous access");
    model.log_reclaim = 32'h0000_0100;
  endtask

  initial begin
    if (!crc32_selftest())
      fail("CRC-32 function fails its check value");
    start_resets();
`ifdef ULU_RELEASE_1_1
    $display("bench: built for release 1.1, ENTRIES_PEAK checks are not made and address %h must read 0",
             REG_ENTRIES_PEAK);
`endif
    wait (test_name.len() > 0);
    @(posedge clk_core);
    case (test_name)
      "workload":     test_workload();
      "fence_ack":    test_fence_ack();
      "same_line":    test_same_line();
      "header_lines": test_header_lines();
      "fences":       test_fences();
      "late_persist": test_late_persist();
      "backpressure": test_backpressure();
      "malformed":    test_malformed();
      "log_full":     test_log_full();
      "resets":       test_resets();
      "registers":    test_registers();
      default: fail($sformatf("unknown test %s", test_name));
    endcase
    end_test();
  end

endmodule
