module ulu_lifecycle_probe #(
  parameter int DEPTH = 32
) (
  input logic        clk,
  input logic        rst_n,

  input logic        head_valid,
  input logic [1:0]  head_kind,
  input logic        head_compared,
  input logic        head_taken,
  input logic        fence_valid,
  input logic        tracker_full,
  input logic        free_any,
  input logic        alloc_gap,
  input logic        wake_pending,
  input logic        alloc_valid,
  input logic        alloc_ready,
  input logic [6:0]  alloc_entry,
  input logic        free_valid,
  input logic [6:0]  free_entry,

  input logic        rd_req_valid,
  input logic        rd_req_ready,
  input logic [15:0] rd_req_tag,
  input logic        rd_valid,
  input logic        rd_ready,
  input logic        rd_last,
  input logic [15:0] rd_tag,

  input logic        old_beat_valid,
  input logic        old_beat_last,
  input logic [6:0]  old_entry,
  input logic [19:0] old_seq,
  input logic        flush_valid,
  input logic [9:2]  flush_line,
  input logic        release_valid,
  input logic [6:0]  release_entry,
  input logic        nl_push_valid,
  input logic [6:0]  nl_push_entry,
  input logic        record_waiting,
  input logic        new_waiting,

  input logic        wr_valid,
  input logic        wr_ready,
  input logic        wr_last,
  input logic [15:0] wr_tag,
  input logic        pc_valid,
  input logic [15:0] pc_tag
);

  localparam int WARMUP = 4 * DEPTH;
  localparam int WINDOW = 16 * DEPTH;
  localparam int OLD_START = DEPTH;
  localparam int OLD_WINDOW = 4 * DEPTH;

  localparam int STEPS = 17;

  // time stamps of each entry's current life
  longint t_alloc   [128];
  longint t_rd_req  [128];
  longint t_rd_ret  [128];
  longint t_old_q   [128];
  longint t_old_w   [128];
  longint t_old_pc  [128];
  longint t_fill    [128];
  longint t_release [128];
  longint t_new_q   [128];
  longint t_new_w   [128];
  longint t_new_pc  [128];
  longint t_free    [128];
  int     seq_of    [128];

  // time stamps of each header line
  longint h_queued  [256];
  longint h_written [256];
  longint h_pc      [256];

  string  step_name [STEPS];
  int     samples   [STEPS][$];

  longint cycle = 0;
  longint new_lines = 0;
  longint start_cycle = -1;
  longint end_cycle = -1;
  longint old_start_cycle = -1;
  longint old_end_cycle = -1;
  bit     reported = 1'b0;

  // window counters
  longint cycles_in;
  longint head_busy;
  longint head_fence;
  longint head_fence_taken;
  longint head_write_wait;
  longint head_wait_full;
  longint head_wait_gap;
  longint head_wait_ready;
  longint head_wait_wake;
  longint full_cycles;
  longint port_busy;
  longint port_beats;
  longint both_waiting;
  longint record_only;
  longint new_only;
  longint header_lines;
  longint header_lanes;
  longint old_later;
  longint header_later;
  longint lives;

  initial begin
    step_name[0]  = "allocation to read issue";
    step_name[1]  = "read issue to read return";
    step_name[2]  = "read return to old line queued";
    step_name[3]  = "old line queued to written";
    step_name[4]  = "old line written to persisted";
    step_name[5]  = "read return to header lane filled";
    step_name[6]  = "lane filled to header line queued";
    step_name[7]  = "header line queued to written";
    step_name[8]  = "header line written to persisted";
    step_name[9]  = "record persisted to release";
    step_name[10] = "release to new line queued";
    step_name[11] = "new line queued to written";
    step_name[12] = "new line written to persisted";
    step_name[13] = "new line persisted to free";
    step_name[14] = "free to next allocation";
    step_name[15] = "allocation to free";
    step_name[16] = "entry cycle (allocation to allocation)";
  end

  function automatic bit in_window(longint at);
    return start_cycle >= 0 && at >= start_cycle && (end_cycle < 0 || at <= end_cycle);
  endfunction

  function automatic longint max2(longint a, longint b);
    return a > b ? a : b;
  endfunction

  // one life ends at its free
  function automatic void close_life(int e);
    int line;
    longint record_done;
    line = (seq_of[e] >> 2) & 255;
    record_done = max2(t_old_pc[e], h_pc[line]);
    samples[0].push_back(int'(t_rd_req[e] - t_alloc[e]));
    samples[1].push_back(int'(t_rd_ret[e] - t_rd_req[e]));
    samples[2].push_back(int'(t_old_q[e] - t_rd_ret[e]));
    samples[3].push_back(int'(t_old_w[e] - t_old_q[e]));
    samples[4].push_back(int'(t_old_pc[e] - t_old_w[e]));
    samples[5].push_back(int'(t_fill[e] - t_rd_ret[e]));
    samples[6].push_back(int'(h_queued[line] - t_fill[e]));
    samples[7].push_back(int'(h_written[line] - h_queued[line]));
    samples[8].push_back(int'(h_pc[line] - h_written[line]));
    samples[9].push_back(int'(t_release[e] - record_done));
    samples[10].push_back(int'(t_new_q[e] - t_release[e]));
    samples[11].push_back(int'(t_new_w[e] - t_new_q[e]));
    samples[12].push_back(int'(t_new_pc[e] - t_new_w[e]));
    samples[13].push_back(int'(t_free[e] - t_new_pc[e]));
    samples[15].push_back(int'(t_free[e] - t_alloc[e]));
    if (t_old_pc[e] >= h_pc[line])
      old_later++;
    else
      header_later++;
    lives++;
  endfunction

  function automatic string figures(int step);
    int sorted[$];
    real sum;
    int n;
    sorted = samples[step];
    sorted.sort();
    n = sorted.size();
    if (n == 0)
      return "no samples";
    sum = 0.0;
    foreach (sorted[i])
      sum += sorted[i];
    return $sformatf("%7.2f %5d %5d %5d %5d %5d %6d", sum / n, sorted[0], sorted[n / 10], sorted[n / 2],
                     sorted[(n * 9) / 10], sorted[n - 1], n);
  endfunction

  function automatic real mean(int step);
    real sum = 0.0;
    foreach (samples[step][i])
      sum += samples[step][i];
    return samples[step].size() == 0 ? 0.0 : sum / samples[step].size();
  endfunction

  function automatic void histogram(int step, int bin);
    int counts[int];
    foreach (samples[step][i])
      counts[samples[step][i] / bin]++;
    $display("probe: histogram of %s, %0d-cycle bins", step_name[step], bin);
    foreach (counts[b])
      $display("probe:   %5d to %5d  %6d", b * bin, b * bin + bin - 1, counts[b]);
  endfunction

  function automatic void report();
    real share;
    real media;
    $display("probe: window after %0d logged new lines, %0d lines in cycles %0d to %0d, %0.2f cycles each",
             WARMUP, WINDOW, start_cycle, end_cycle, real'(end_cycle - start_cycle) / WINDOW);
    if (old_end_cycle >= 0)
      $display("probe: old window after %0d lines, %0d lines in cycles %0d to %0d, %0.2f cycles each",
               OLD_START, OLD_WINDOW, old_start_cycle, old_end_cycle,
               real'(old_end_cycle - old_start_cycle) / OLD_WINDOW);
    $display("probe: %-40s %7s %5s %5s %5s %5s %5s %6s", "step", "mean", "min", "p10", "p50", "p90", "max", "count");
    for (int s = 0; s < STEPS; s++)
      $display("probe: %-40s %s", step_name[s], figures(s));
    media = mean(1) + mean(4) + mean(12);
    share = mean(16) - media;
    $display("probe: media (read, old-data persist, new-line persist) %0.2f, block share %0.2f of the entry cycle %0.2f",
             media, share, mean(16));
    $display("probe: record persisted by the old-data line last in %0d lives, by the header line last in %0d",
             old_later, header_later);
    $display("probe: window cycles %0d", cycles_in);
    $display("probe: head holds a request %0d cycles, a fence %0d cycles, %0d fences taken", head_busy, head_fence,
             head_fence_taken);
    $display("probe: compared write not taken %0d cycles: tracker full %0d, wake first %0d, allocation gap %0d, media side not ready %0d",
             head_write_wait, head_wait_full, head_wait_wake, head_wait_gap, head_wait_ready);
    $display("probe: tracker full %0d cycles (%0.1f%%)", full_cycles, 100.0 * full_cycles / cycles_in);
    $display("probe: write port valid %0d cycles, %0d beats (%0.1f%% of cycles)", port_busy, port_beats,
             100.0 * port_beats / cycles_in);
    $display("probe: flush-order queues waiting: both %0d cycles, record only %0d, new only %0d", both_waiting,
             record_only, new_only);
    $display("probe: header lines written %0d, %0.2f lanes each", header_lines,
             header_lines == 0 ? 0.0 : real'(header_lanes) / header_lines);
    histogram(6, 4);
    histogram(11, 2);
    histogram(14, 1);
    histogram(16, 4);
  endfunction

  always @(posedge clk) begin
    cycle++;
    if (!rst_n) begin
      new_lines = 0;
    end else begin
      // allocation and free
      if (alloc_valid && alloc_ready) begin
        if (in_window(cycle) && t_free[alloc_entry] > 0 && in_window(t_free[alloc_entry])) begin
          samples[14].push_back(int'(cycle - t_free[alloc_entry]));
          samples[16].push_back(int'(cycle - t_alloc[alloc_entry]));
        end
        t_alloc[alloc_entry] = cycle;
      end
      if (free_valid) begin
        t_free[free_entry] = cycle;
        if (in_window(cycle))
          close_life(free_entry);
      end

      // read side
      if (rd_req_valid && rd_req_ready)
        t_rd_req[rd_req_tag[6:0]] = cycle;
      if (rd_valid && rd_ready && rd_last)
        t_rd_ret[rd_tag[6:0]] = cycle;
      if (old_beat_valid && !old_beat_last) begin
        t_old_q[old_entry] = cycle;
        seq_of[old_entry] = int'(old_seq[9:0]);
      end
      if (old_beat_valid && old_beat_last)
        t_fill[old_entry] = cycle + 1;

      // header lines, release and new lines
      if (flush_valid)
        h_queued[flush_line[9:2]] = cycle;
      if (release_valid)
        t_release[release_entry] = cycle;
      if (nl_push_valid)
        t_new_q[nl_push_entry] = cycle;

      // write port
      if (wr_valid && wr_ready && wr_last) begin
        case (wr_tag[15:14])
          2'b00: t_old_w[wr_tag[6:0]] = cycle;
          2'b01: begin
            h_written[wr_tag[7:0]] = cycle;
            if (in_window(cycle)) begin
              header_lines++;
              header_lanes += $countones(wr_tag[11:8]);
            end
          end
          default: begin
            t_new_w[wr_tag[6:0]] = cycle;
            new_lines++;
          end
        endcase
      end
      if (pc_valid) begin
        case (pc_tag[15:14])
          2'b00: t_old_pc[pc_tag[6:0]] = cycle;
          2'b01: h_pc[pc_tag[7:0]] = cycle;
          default: t_new_pc[pc_tag[6:0]] = cycle;
        endcase
      end

      // windows, counted in new lines written as the testbench counts them
      if (old_start_cycle < 0 && new_lines >= OLD_START)
        old_start_cycle = cycle;
      if (old_end_cycle < 0 && new_lines >= OLD_START + OLD_WINDOW)
        old_end_cycle = cycle;
      if (start_cycle < 0 && new_lines >= WARMUP)
        start_cycle = cycle;
      if (end_cycle < 0 && start_cycle >= 0 && new_lines >= WARMUP + WINDOW)
        end_cycle = cycle;

      // cycle counts in the window
      if (in_window(cycle) && end_cycle < 0) begin
        cycles_in++;
        if (head_valid)
          head_busy++;
        if (head_valid && head_kind == 2'd1)
          head_fence++;
        if (fence_valid)
          head_fence_taken++;
        if (head_valid && head_compared && head_kind == 2'd0 && !head_taken) begin
          head_write_wait++;
          if (!free_any)
            head_wait_full++;
          else if (wake_pending)
            head_wait_wake++;
          else if (alloc_gap)
            head_wait_gap++;
          else
            head_wait_ready++;
        end
        if (tracker_full)
          full_cycles++;
        if (wr_valid)
          port_busy++;
        if (wr_valid && wr_ready)
          port_beats++;
        if (record_waiting && new_waiting)
          both_waiting++;
        else if (record_waiting)
          record_only++;
        else if (new_waiting)
          new_only++;
      end

      if (end_cycle >= 0 && !reported) begin
        reported = 1'b1;
        report();
      end
    end
  end

endmodule

bind leduc_ulu ulu_lifecycle_probe #(
  .DEPTH (TRACKER_DEPTH)
) u_lifecycle_probe (
  .clk            (clk_core),
  .rst_n          (rst_core),
  .head_valid     (head_valid),
  .head_kind      (head_kind),
  .head_compared  (u_tracker.compared),
  .head_taken     (head_taken),
  .fence_valid    (fence_valid),
  .tracker_full   (&u_tracker.entry_valid),
  .free_any       (u_tracker.free_any_q),
  .alloc_gap      (u_tracker.alloc_gap),
  .wake_pending   (u_tracker.wake_pending),
  .alloc_valid    (alloc_valid),
  .alloc_ready    (alloc_ready),
  .alloc_entry    (alloc_entry),
  .free_valid     (free_valid),
  .free_entry     (free_entry),
  .rd_req_valid   (mc_rd_req_valid),
  .rd_req_ready   (mc_rd_req_ready),
  .rd_req_tag     (mc_rd_req_tag),
  .rd_valid       (mc_rd_valid),
  .rd_ready       (mc_rd_ready),
  .rd_last        (mc_rd_last),
  .rd_tag         (mc_rd_tag),
  .old_beat_valid (old_beat_valid),
  .old_beat_last  (old_beat_last),
  .old_entry      (old_entry),
  .old_seq        (old_seq),
  .flush_valid    (u_buffers.flush_valid),
  .flush_line     (u_buffers.flush_seq[9:2]),
  .release_valid  (u_tracker_media.take_scan),
  .release_entry  (u_tracker_media.scan_entry),
  .nl_push_valid  (nl_push_valid),
  .nl_push_entry  (nl_push_entry),
  .record_waiting (u_buffers.record_head_valid),
  .new_waiting    (u_buffers.new_head_valid),
  .wr_valid       (mc_wr_valid),
  .wr_ready       (mc_wr_ready),
  .wr_last        (mc_wr_last),
  .wr_tag         (mc_wr_tag),
  .pc_valid       (mc_pc_valid),
  .pc_tag         (mc_pc_tag)
);
