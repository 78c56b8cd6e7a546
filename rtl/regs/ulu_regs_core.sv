module ulu_regs_core #(
  parameter int TRACKER_DEPTH = 32
) (
  input  logic        clk,
  input  logic        scan_en,
  input  logic        rst_n,

  input  logic        cross_req,
  input  logic        cross_write,
  input  logic [11:0] cross_addr,
  input  logic [31:0] cross_wdata,
  output logic        cross_ack,
  output logic [31:0] cross_rdata,

  output logic        enable,
  output logic        tbl_req,
  output logic        tbl_write,
  output logic [9:0]  tbl_region,
  output logic [33:0] tbl_wdata,
  input  logic        tbl_done,
  input  logic [33:0] tbl_rdata,
  input  logic        sweep_done,
  output logic [23:0] log_data_base,
  output logic [23:0] log_hdr_base,
  output logic [4:0]  log_size_log2,
  output logic [31:0] log_reclaim,
  output logic [7:0]  hdr_idle_cycles,
  input  logic [31:0] log_seq,
  input  logic [7:0]  entries_busy,

  input  logic        evt_write,
  input  logic        evt_fence,
  input  logic        evt_error,
  input  logic        evt_drop,
  input  logic        evt_log_full,
  input  logic        evt_malformed
);

  localparam int REG_ID              = 0;
  localparam int REG_CONTROL         = 1;
  localparam int REG_STATUS          = 2;
  localparam int REG_CONFIG          = 3;
  localparam int REG_LOG_DATA_BASE   = 4;
  localparam int REG_LOG_HDR_BASE    = 5;
  localparam int REG_LOG_SIZE_LOG2   = 6;
  localparam int REG_HDR_IDLE_CYCLES = 7;
  localparam int REG_REGION_INDEX    = 8;
  localparam int REG_REGION_EPOCH    = 9;
  localparam int REG_REGION_FLAGS    = 10;
  localparam int REG_REGION_CMD      = 11;
  localparam int REG_LOG_SEQ         = 12;
  localparam int REG_LOG_RECLAIM     = 13;
  localparam int REG_WRITE_COUNT     = 16;
  localparam int REG_FENCE_COUNT     = 17;
  localparam int REG_ERROR_COUNT     = 18;
  localparam int REG_ENTRIES_BUSY    = 19;
  localparam int REG_ENTRIES_PEAK    = 20;

  // ULU_RELEASE_1_1 builds release 1.1's register set, without ENTRIES_PEAK:
  // the base layers of the layout carry that logic, and release 1.2 adds the
  // register to them in metal alone.
`ifdef ULU_RELEASE_1_1
  localparam bit HAS_ENTRIES_PEAK = 1'b0;
`else
  localparam bit HAS_ENTRIES_PEAK = 1'b1;
`endif
  // registers decoded into select; ENTRIES_PEAK decodes its own address
  localparam int REG_COUNT = REG_ENTRIES_PEAK;

  localparam logic [31:0] ID_VALUE     = 32'h554c5501;
  localparam logic [31:0] CONFIG_VALUE = {8'd0, 8'd32, 8'd32, 8'(TRACKER_DEPTH)};

  typedef enum logic [2:0] {
    IDLE,
    DECODE,
    EXECUTE,
    TABLE,
    ACK
  } state_t;

  state_t              state;
  logic                abandoned;
  logic                access_write;
  logic [11:0]         access_addr;
  logic [31:0]         access_wdata;
  logic [REG_COUNT-1:0] select;
  logic                finish;

  // registers
  logic        status_core_reset;
  logic        status_log_full;
  logic        status_malformed;
  logic [7:0]  hdr_idle_value;
  logic [9:0]  region_index;
  logic [31:0] region_epoch;
  logic [1:0]  region_flags;
  logic [31:0] write_count;
  logic [31:0] fence_count;
  logic [31:0] error_count;
  logic [4:0]  size_written;
  logic [7:0]  peak_read;

  logic        do_write;
  logic        table_read;
  logic [31:0] read_value;

  assign do_write   = (state == EXECUTE) && access_write;
  assign table_read = (state == TABLE) && tbl_done && !tbl_write;
  assign finish     = ((state == EXECUTE) && !(access_write && select[REG_REGION_CMD]
                                               && (access_wdata == 32'd1 || access_wdata == 32'd2)))
                   || ((state == TABLE) && tbl_done);

  // access sequence
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      state     <= IDLE;
      abandoned <= 1'b0;
      cross_ack <= 1'b0;
    end else begin
      if (state != IDLE && state != ACK && !cross_req)
        abandoned <= 1'b1;
      case (state)
        IDLE: begin
          abandoned <= 1'b0;
          if (cross_req)
            state <= DECODE;
        end
        DECODE:
          state <= EXECUTE;
        EXECUTE, TABLE: begin
          if (finish) begin
            if (abandoned || !cross_req) begin
              state <= IDLE;
            end else begin
              state     <= ACK;
              cross_ack <= 1'b1;
            end
          end else begin
            state <= TABLE;
          end
        end
        default: begin
          if (!cross_req) begin
            state     <= IDLE;
            cross_ack <= 1'b0;
          end
        end
      endcase
    end
  end

  // the request is up and its operands settled before these are sampled
  always_ff @(posedge clk) begin
    if (state == IDLE && cross_req) begin
      access_write <= cross_write;
      access_addr  <= cross_addr;
      access_wdata <= cross_wdata;
    end
  end

  always_ff @(posedge clk) begin
    for (int i = 0; i < REG_COUNT; i++)
      select[i] <= (access_addr[11:2] == 10'(i));
  end

  // control and configuration
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      enable            <= 1'b0;
      status_core_reset <= 1'b1;
      status_log_full   <= 1'b0;
      status_malformed  <= 1'b0;
      log_size_log2     <= 5'd10;
      region_flags      <= '0;
    end else begin
      if (do_write && select[REG_CONTROL] && access_wdata[0] && !status_core_reset)
        enable <= 1'b1;
      if (do_write && select[REG_STATUS]) begin
        if (access_wdata[1])
          status_core_reset <= 1'b0;
        if (access_wdata[2])
          status_log_full <= 1'b0;
        if (access_wdata[3])
          status_malformed <= 1'b0;
      end
      if (evt_log_full)
        status_log_full <= 1'b1;
      if (evt_malformed)
        status_malformed <= 1'b1;
      if (do_write && select[REG_LOG_SIZE_LOG2])
        log_size_log2 <= size_written;
      if (do_write && select[REG_REGION_FLAGS])
        region_flags <= access_wdata[1:0];
      if (table_read)
        region_flags <= {tbl_rdata[33], tbl_rdata[32]};
    end
  end

  // wide registers, each on its own gate
  logic data_base_clk;
  logic hdr_base_clk;
  logic idle_clk;
  logic index_clk;
  logic epoch_clk;
  logic reclaim_clk;

  ulu_clock_gate u_data_base_gate (
    .clk         (clk),
    .enable      ((do_write && select[REG_LOG_DATA_BASE]) || !rst_n),
    .test_enable (scan_en),
    .gclk        (data_base_clk)
  );

  ulu_clock_gate u_hdr_base_gate (
    .clk         (clk),
    .enable      ((do_write && select[REG_LOG_HDR_BASE]) || !rst_n),
    .test_enable (scan_en),
    .gclk        (hdr_base_clk)
  );

  ulu_clock_gate u_idle_gate (
    .clk         (clk),
    .enable      ((do_write && select[REG_HDR_IDLE_CYCLES]) || !rst_n),
    .test_enable (scan_en),
    .gclk        (idle_clk)
  );

  ulu_clock_gate u_index_gate (
    .clk         (clk),
    .enable      ((do_write && select[REG_REGION_INDEX]) || !rst_n),
    .test_enable (scan_en),
    .gclk        (index_clk)
  );

  ulu_clock_gate u_epoch_gate (
    .clk         (clk),
    .enable      ((do_write && select[REG_REGION_EPOCH]) || table_read || !rst_n),
    .test_enable (scan_en),
    .gclk        (epoch_clk)
  );

  ulu_clock_gate u_reclaim_gate (
    .clk         (clk),
    .enable      ((do_write && select[REG_LOG_RECLAIM]) || !rst_n),
    .test_enable (scan_en),
    .gclk        (reclaim_clk)
  );

  always_ff @(posedge data_base_clk) begin
    if (!rst_n)
      log_data_base <= '0;
    else
      log_data_base <= access_wdata[23:0];
  end

  always_ff @(posedge hdr_base_clk) begin
    if (!rst_n)
      log_hdr_base <= '0;
    else
      log_hdr_base <= access_wdata[23:0];
  end

  always_ff @(posedge idle_clk) begin
    if (!rst_n)
      hdr_idle_value <= 8'd32;
    else
      hdr_idle_value <= access_wdata[7:0];
  end

  always_ff @(posedge index_clk) begin
    if (!rst_n)
      region_index <= '0;
    else
      region_index <= access_wdata[9:0];
  end

  always_ff @(posedge epoch_clk) begin
    if (!rst_n)
      region_epoch <= '0;
    else if (table_read)
      region_epoch <= tbl_rdata[31:0];
    else
      region_epoch <= access_wdata;
  end

  always_ff @(posedge reclaim_clk) begin
    if (!rst_n)
      log_reclaim <= '0;
    else
      log_reclaim <= access_wdata;
  end

  always_comb begin
    if (access_wdata[4:0] < 5'd10)
      size_written = 5'd10;
    else if (access_wdata[4:0] > 5'd20)
      size_written = 5'd20;
    else
      size_written = access_wdata[4:0];
  end

  // zero behaves as one
  assign hdr_idle_cycles = (hdr_idle_value == 8'd0) ? 8'd1 : hdr_idle_value;

  // region table command
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      tbl_req <= 1'b0;
    end else if (state == EXECUTE && !finish) begin
      tbl_req <= 1'b1;
    end else if (tbl_done) begin
      tbl_req <= 1'b0;
    end
  end

  // table command operands and read data load in the same state
  logic execute_clk;

  ulu_clock_gate u_execute_gate (
    .clk         (clk),
    .enable      (state == EXECUTE),
    .test_enable (scan_en),
    .gclk        (execute_clk)
  );

  always_ff @(posedge execute_clk) begin
    tbl_write  <= (access_wdata[1:0] == 2'd2);
    tbl_region <= region_index;
    tbl_wdata  <= {region_flags[1], region_flags[0], region_epoch};
  end

  // counters
  ulu_regs_counter u_write_count (
    .clk    (clk),
    .rst_n  (rst_n),
    .amount ({1'b0, evt_write}),
    .value  (write_count)
  );

  ulu_regs_counter u_fence_count (
    .clk    (clk),
    .rst_n  (rst_n),
    .amount ({1'b0, evt_fence}),
    .value  (fence_count)
  );

  ulu_regs_counter u_error_count (
    .clk    (clk),
    .rst_n  (rst_n),
    .amount ({1'b0, evt_error} + {1'b0, evt_drop}),
    .value  (error_count)
  );

  // Largest count of tracker entries in use since the last core reset or the
  // last write to ENTRIES_PEAK. The count comes from the tracker across the
  // die and is registered here before it is compared, so the register
  // follows ENTRIES_BUSY two cycles late, and a write loads the count of the
  // cycle before it takes effect.
  if (HAS_ENTRIES_PEAK) begin : g_entries_peak
    logic [7:0] busy_seen;
    logic [7:0] entries_peak;

    logic       peak_addr_high;
    logic       peak_addr_low;
    logic       select_peak;

    always_ff @(posedge clk)
      busy_seen <= entries_busy;

    // The address decode of ENTRIES_PEAK is registered in two halves, each
    // beside the address bits that it compares, and the halves are joined
    // after the registers: select_peak equals the one-register decode of
    // select in every cycle.
    always_ff @(posedge clk) begin
      peak_addr_high <= (access_addr[11:7] == 5'd0);
      peak_addr_low  <= (access_addr[6:2] == 5'(REG_ENTRIES_PEAK));
    end

    assign select_peak = peak_addr_high && peak_addr_low;

    // A write executes in the cycle after DECODE, so its strobe is
    // registered from DECODE and equals do_write in every cycle.
    logic peak_write;

    always_ff @(posedge clk)
      peak_write <= rst_n && state == DECODE && access_write;

    always_ff @(posedge clk) begin
      if (!rst_n)
        entries_peak <= '0;
      else if ((peak_write && select_peak) || busy_seen > entries_peak)
        entries_peak <= busy_seen;
    end

    assign peak_read = select_peak ? entries_peak : 8'd0;
  end else begin : g_no_entries_peak
    assign peak_read = 8'd0;
  end

  // read data
  always_comb begin
    read_value = '0;
    if (select[REG_ID])              read_value |= ID_VALUE;
    if (select[REG_CONTROL])         read_value |= {31'd0, enable};
    if (select[REG_STATUS])          read_value |= {28'd0, status_malformed, status_log_full,
                                                    status_core_reset, sweep_done};
    if (select[REG_CONFIG])          read_value |= CONFIG_VALUE;
    if (select[REG_LOG_DATA_BASE])   read_value |= {8'd0, log_data_base};
    if (select[REG_LOG_HDR_BASE])    read_value |= {8'd0, log_hdr_base};
    if (select[REG_LOG_SIZE_LOG2])   read_value |= {27'd0, log_size_log2};
    if (select[REG_HDR_IDLE_CYCLES]) read_value |= {24'd0, hdr_idle_value};
    if (select[REG_REGION_INDEX])    read_value |= {22'd0, region_index};
    if (select[REG_REGION_EPOCH])    read_value |= region_epoch;
    if (select[REG_REGION_FLAGS])    read_value |= {30'd0, region_flags};
    if (select[REG_LOG_SEQ])         read_value |= log_seq;
    if (select[REG_LOG_RECLAIM])     read_value |= log_reclaim;
    if (select[REG_WRITE_COUNT])     read_value |= write_count;
    if (select[REG_FENCE_COUNT])     read_value |= fence_count;
    if (select[REG_ERROR_COUNT])     read_value |= error_count;
    if (select[REG_ENTRIES_BUSY])    read_value |= {24'd0, entries_busy};
    read_value |= {24'd0, peak_read};
  end

  // held while the acknowledge is up, and kept through a core reset (its gate
  // has no reset term) because the front end can still see an acknowledge
  // raised just before it
  always_ff @(posedge execute_clk)
    cross_rdata <= access_write ? 32'd0 : read_value;

endmodule
