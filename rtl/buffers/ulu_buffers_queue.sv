module ulu_buffers_queue (
  input  logic        clk,
  input  logic        scan_en,
  input  logic        rst_n,

  input  logic        push_valid,
  input  logic [63:0] push_data,

  output logic        head_valid,
  output logic [63:0] head_data,
  input  logic        head_pop,

  output logic [6:0]  level
);

  logic        wen;
  logic [5:0]  waddr;
  logic [63:0] wdata;
  logic        ren;
  logic [5:0]  raddr;
  logic [63:0] rdata;

  logic [5:0]  write_ptr;
  logic        write_load;
  logic        write_clk;
  logic [6:0]  stored;
  logic [6:0]  stored_kept;
  logic [6:0]  stored_fetched;
  logic        fetch;
  logic        fetch_s1;
  logic        fill_from_ram;
  logic [2:0]  ahead;

  logic [63:0] slot_data [3];
  logic [1:0]  slot_head;
  logic [1:0]  slot_tail;
  logic [1:0]  slot_count;
  logic        direct;
  logic        pass;
  logic        slot_pop;
  logic        slot_fill;
  logic [63:0] slot_word;
  logic        head_taken;
  logic [6:0]  level_kept;
  logic [6:0]  level_popped;

  // a push into an empty queue goes straight to the head words
  assign direct = push_valid && !wen && (stored == 7'd0) && !ren && !fetch_s1 && (slot_count != 2'd3);

  // write side
  assign write_load = push_valid && !direct;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      wen       <= 1'b0;
      write_ptr <= '0;
    end else begin
      wen <= write_load;
      if (write_load)
        write_ptr <= write_ptr + 6'd1;
    end
  end

  ulu_clock_gate u_write_gate (
    .clk         (clk),
    .enable      (write_load),
    .test_enable (scan_en),
    .gclk        (write_clk)
  );

  always_ff @(posedge write_clk) begin
    waddr <= write_ptr;
    wdata <= push_data;
  end

  ulu_rf_64x64 u_rf (
    .clk     (clk),
    .scan_en (scan_en),
    .wen     (wen),
    .waddr   (waddr),
    .wdata   (wdata),
    .ren     (ren),
    .raddr   (raddr),
    .rdata   (rdata)
  );

  // a word is readable once its write edge has passed
  assign ahead = 3'(ren) + 3'(fetch_s1) + 3'(slot_count);
  assign fetch = (stored != 7'd0) && (ahead < 3'd3);

  // both counts are ready before the fetch is known
  assign stored_kept    = stored + 7'(wen);
  assign stored_fetched = stored_kept - 7'd1;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      stored   <= '0;
      ren      <= 1'b0;
      raddr    <= '0;
      fetch_s1 <= 1'b0;
    end else begin
      stored   <= fetch ? stored_fetched : stored_kept;
      ren      <= fetch;
      if (ren)
        raddr <= raddr + 6'd1;
      fetch_s1 <= ren;
    end
  end

  // copy of fetch_s1 for the head words, to keep their load off the count
  always_ff @(posedge clk) begin
    if (!rst_n)
      fill_from_ram <= 1'b0;
    else
      fill_from_ram <= ren;
  end

  // prefetched head words
  assign pass      = direct && (slot_count == 2'd0) && head_pop;
  assign slot_pop  = head_pop && (slot_count != 2'd0);
  assign slot_fill = fetch_s1 || (direct && !pass);
  assign slot_word = fill_from_ram ? rdata : push_data;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      slot_head  <= '0;
      slot_tail  <= '0;
      slot_count <= '0;
    end else begin
      if (slot_fill)
        slot_tail <= (slot_tail == 2'd2) ? 2'd0 : slot_tail + 2'd1;
      if (slot_pop)
        slot_head <= (slot_head == 2'd2) ? 2'd0 : slot_head + 2'd1;
      slot_count <= slot_count + 2'(slot_fill) - 2'(slot_pop);
    end
  end

  always_ff @(posedge clk) begin
    if (fill_from_ram || (direct && !pass))
      slot_data[slot_tail] <= slot_word;
  end

  // an empty queue shows the word being pushed
  assign head_valid = (slot_count != 2'd0) || direct;

  always_comb begin
    if (slot_count == 2'd0)
      head_data = push_data;
    else if (slot_head == 2'd2)
      head_data = slot_data[2];
    else if (slot_head[0])
      head_data = slot_data[1];
    else
      head_data = slot_data[0];
  end

  // entries pushed and not yet popped
  assign head_taken   = head_pop && head_valid;
  assign level_kept   = level + 7'(push_valid);
  assign level_popped = level_kept - 7'd1;

  always_ff @(posedge clk) begin
    if (!rst_n)
      level <= '0;
    else
      level <= head_taken ? level_popped : level_kept;
  end

endmodule
