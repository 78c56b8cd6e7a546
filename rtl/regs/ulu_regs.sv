module ulu_regs #(
  parameter int TRACKER_DEPTH = 32
) (
  input  logic        clk,
  input  logic        scan_en,
  input  logic        rst_n,
  input  logic        clk_reg,
  input  logic        rst_reg_n_sync,
  input  logic        rst_core_port_n,

  input  logic        reg_req,
  input  logic        reg_write,
  input  logic [11:0] reg_addr,
  input  logic [31:0] reg_wdata,
  output logic        reg_ack,
  output logic [31:0] reg_rdata,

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

  logic        front_req;
  logic        front_write;
  logic [11:0] front_addr;
  logic [31:0] front_wdata;
  logic        front_ack;
  logic        core_up;
  logic        core_req;
  logic        core_ack;
  logic [31:0] core_rdata;

  ulu_regs_front u_front (
    .clk         (clk_reg),
    .scan_en     (scan_en),
    .rst_n       (rst_reg_n_sync),
    .core_up     (core_up),
    .reg_req     (reg_req),
    .reg_write   (reg_write),
    .reg_addr    (reg_addr),
    .reg_wdata   (reg_wdata),
    .reg_ack     (reg_ack),
    .reg_rdata   (reg_rdata),
    .cross_req   (front_req),
    .cross_write (front_write),
    .cross_addr  (front_addr),
    .cross_wdata (front_wdata),
    .cross_ack   (front_ack),
    .cross_rdata (core_rdata)
  );

  // request into clk_core, acknowledge back into clk_reg
  ulu_sync u_req_sync (
    .clk   (clk),
    .rst_n (rst_n),
    .d     (front_req),
    .q     (core_req)
  );

  ulu_sync u_ack_sync (
    .clk   (clk_reg),
    .rst_n (rst_reg_n_sync),
    .d     (core_ack),
    .q     (front_ack)
  );

  // core reset as the front end sees it
  ulu_sync u_core_up_sync (
    .clk   (clk_reg),
    .rst_n (rst_reg_n_sync),
    .d     (rst_core_port_n),
    .q     (core_up)
  );

  ulu_regs_core #(
    .TRACKER_DEPTH (TRACKER_DEPTH)
  ) u_core (
    .clk             (clk),
    .scan_en         (scan_en),
    .rst_n           (rst_n),
    .cross_req       (core_req),
    .cross_write     (front_write),
    .cross_addr      (front_addr),
    .cross_wdata     (front_wdata),
    .cross_ack       (core_ack),
    .cross_rdata     (core_rdata),
    .enable          (enable),
    .tbl_req         (tbl_req),
    .tbl_write       (tbl_write),
    .tbl_region      (tbl_region),
    .tbl_wdata       (tbl_wdata),
    .tbl_done        (tbl_done),
    .tbl_rdata       (tbl_rdata),
    .sweep_done      (sweep_done),
    .log_data_base   (log_data_base),
    .log_hdr_base    (log_hdr_base),
    .log_size_log2   (log_size_log2),
    .log_reclaim     (log_reclaim),
    .hdr_idle_cycles (hdr_idle_cycles),
    .log_seq         (log_seq),
    .entries_busy    (entries_busy),
    .evt_write       (evt_write),
    .evt_fence       (evt_fence),
    .evt_error       (evt_error),
    .evt_drop        (evt_drop),
    .evt_log_full    (evt_log_full),
    .evt_malformed   (evt_malformed)
  );

endmodule
