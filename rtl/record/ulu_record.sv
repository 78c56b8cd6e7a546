module ulu_record (
  input  logic         clk,
  input  logic         scan_en,
  input  logic         rst_n,

  input  logic         old_beat_valid,
  input  logic         old_beat_last,
  input  logic [255:0] old_beat_data,
  input  logic [19:0]  old_seq,
  input  logic [33:0]  old_line,
  input  logic [31:0]  old_epoch,

  output logic         hdr_valid,
  output logic [9:0]   hdr_seq,
  output logic [127:0] hdr_data
);

  // reflected crc-32, one message bit per step
  localparam logic [31:0] POLY = 32'hEDB88320;

  function automatic logic [31:0] zero_step(logic [31:0] state);
    return {1'b0, state[31:1]} ^ (state[0] ? POLY : 32'd0);
  endfunction

  // the record is 608 bits: header 95:0, first beat 351:96, last beat 607:352.
  // bit k of the message adds zero_step^(607-k)(POLY) to the raw crc.
  function automatic logic [256*32-1:0] beat_columns();
    logic [256*32-1:0] columns;
    logic [31:0]       state;
    state = POLY;
    for (int i = 255; i >= 0; i--) begin
      columns[i*32 +: 32] = state;
      state = zero_step(state);
    end
    return columns;
  endfunction

  function automatic logic [96*32-1:0] header_columns();
    logic [96*32-1:0] columns;
    logic [31:0]      state;
    state = POLY;
    for (int i = 0; i < 512; i++)
      state = zero_step(state);
    for (int i = 95; i >= 0; i--) begin
      columns[i*32 +: 32] = state;
      state = zero_step(state);
    end
    return columns;
  endfunction

  // moves a last-beat term back by one beat
  function automatic logic [32*32-1:0] shift_columns();
    logic [32*32-1:0] columns;
    logic [31:0]      state;
    for (int m = 0; m < 32; m++) begin
      state = 32'd1 << m;
      for (int i = 0; i < 256; i++)
        state = zero_step(state);
      columns[m*32 +: 32] = state;
    end
    return columns;
  endfunction

  function automatic logic [31:0] constant_term();
    logic [31:0] state;
    state = 32'hFFFFFFFF;
    for (int i = 0; i < 608; i++)
      state = zero_step(state);
    return state ^ 32'hFFFFFFFF;
  endfunction

  localparam logic [256*32-1:0] BEAT_COLUMNS   = beat_columns();
  localparam logic [96*32-1:0]  HEADER_COLUMNS = header_columns();
  localparam logic [32*32-1:0]  SHIFT_COLUMNS  = shift_columns();
  localparam logic [31:0]       CONSTANT       = constant_term();

  logic [95:0]      header_in;
  logic [31:0]      beat_part [8];
  logic [31:0]      header_part [3];

  logic             s1_valid;
  logic             s1_last;
  logic [31:0]      s1_beat_part [8];
  logic [31:0]      s1_header_part [3];
  logic [95:0]      s1_header;

  logic             s2_valid;
  logic             s2_last;
  logic [31:0]      s2_beat_term;
  logic [31:0]      s2_header_term;
  logic [95:0]      s2_header;

  logic [31:0]      shifted;
  logic [31:0]      first_crc;
  logic [95:0]      first_header;

  assign header_in = {old_seq, old_epoch, old_line[33:24], old_line};

  // stage 1: chunks of 32 inputs
  always_comb begin
    for (int c = 0; c < 8; c++) begin
      beat_part[c] = '0;
      for (int i = c * 32; i < c * 32 + 32; i++)
        if (old_beat_data[i])
          beat_part[c] = beat_part[c] ^ BEAT_COLUMNS[i*32 +: 32];
    end
    for (int c = 0; c < 3; c++) begin
      header_part[c] = '0;
      for (int i = c * 32; i < c * 32 + 32; i++)
        if (header_in[i])
          header_part[c] = header_part[c] ^ HEADER_COLUMNS[i*32 +: 32];
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      s1_valid <= 1'b0;
      s2_valid <= 1'b0;
    end else begin
      s1_valid <= old_beat_valid;
      s2_valid <= s1_valid;
    end
  end

  always_ff @(posedge clk) begin
    s1_last        <= old_beat_last;
    s1_beat_part   <= beat_part;
    s1_header_part <= header_part;
    s1_header      <= header_in;
  end

  // stage 2: fold the chunks
  always_ff @(posedge clk) begin
    s2_last        <= s1_last;
    s2_beat_term   <= s1_beat_part[0] ^ s1_beat_part[1] ^ s1_beat_part[2] ^ s1_beat_part[3]
                    ^ s1_beat_part[4] ^ s1_beat_part[5] ^ s1_beat_part[6] ^ s1_beat_part[7];
    s2_header_term <= s1_header_part[0] ^ s1_header_part[1] ^ s1_header_part[2];
    s2_header      <= s1_header;
  end

  // stage 3: first beat is held, last beat completes the record
  always_comb begin
    shifted = '0;
    for (int m = 0; m < 32; m++)
      if (s2_beat_term[m])
        shifted = shifted ^ SHIFT_COLUMNS[m*32 +: 32];
  end

  // first beat and header, held for the last beat
  logic first_clk;

  ulu_clock_gate u_first_gate (
    .clk         (clk),
    .enable      (s2_valid && !s2_last),
    .test_enable (scan_en),
    .gclk        (first_clk)
  );

  always_ff @(posedge first_clk) begin
    first_crc    <= shifted ^ s2_header_term ^ CONSTANT;
    first_header <= s2_header;
  end

  always_ff @(posedge clk) begin
    if (!rst_n)
      hdr_valid <= 1'b0;
    else
      hdr_valid <= s2_valid && s2_last;
  end

  // completed record
  logic record_clk;

  ulu_clock_gate u_record_gate (
    .clk         (clk),
    .enable      (s2_valid && s2_last),
    .test_enable (scan_en),
    .gclk        (record_clk)
  );

  always_ff @(posedge record_clk) begin
    hdr_data <= {first_crc ^ s2_beat_term, first_header};
    hdr_seq  <= first_header[85:76];
  end

endmodule
