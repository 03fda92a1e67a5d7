// History of the last 2,048 pixels for the comparators. The pixel leaving the
// compare stage enters an eight-pixel window and is written to the banks in
// pairs one cycle later; distances 1 to 8 come from the window, and every
// word a bank read asks for (distance 9 or more) has been written by then. The row above and each
// way read their pixels as a stream of words into a two-word prefetch
// register, indexed by word parity; a new way candidate has its first word(s)
// read the cycle before it reaches the compare stage, and a read of a word
// that its bank already reads this cycle shares that read. The stall is raised one
// cycle ahead when a stream would have no word for the next compare.
module kwle_history #(
  parameter int WAYS = 4
) (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,
  input  logic        pass_start,
  input  logic        hold,
  input  logic        stall_next,
  input  logic        feed,
  input  logic [11:0] width,
  output logic        history_stall_next,

  // pixel entering the compare stage and its candidates
  input  logic                   l_valid,
  input  logic [11:0]            l_position,
  input  logic                   l_far,
  input  logic [WAYS-1:0]        l_fetch,
  input  logic [WAYS-1:0][11:0]  l_candidate,

  // pixel at the compare stage
  input  logic                   g_valid,
  input  logic [31:0]            g_pixel,
  input  logic [11:0]            g_position,
  input  logic                   g_far,
  input  logic [WAYS-1:0]        g_take,
  input  logic [WAYS-1:0]        next_take,

  output logic [7:0]             eq_window,
  output logic                   eq_above,
  output logic [WAYS-1:0]        eq_way
);

  localparam int STREAMS = WAYS + 1;

  // Stall and advance
  logic stall_q;
  logic advance;
  logic leave;
  logic gclk;

  always_ff @(posedge clk) begin
    if (!rst_n || pass_start)
      stall_q <= 1'b0;
    else
      stall_q <= stall_next;
  end

  assign advance = feed && !hold && !stall_q;
  assign leave   = advance && g_valid;

  kwle_clock_gate u_gate (
    .clk         (clk),
    .enable      (leave),
    .test_enable (scan_en),
    .gclk        (gclk)
  );

  // Window of the newest pixels
  logic [31:0] window [8];

  always_ff @(posedge gclk) begin
    window[0] <= g_pixel;
    for (int j = 1; j < 8; j++)
      window[j] <= window[j-1];
  end

  for (genvar j = 0; j < 8; j++) begin : g_window_eq
    assign eq_window[j] = window[j] == g_pixel;
  end

  // Pair write, one cycle after the odd pixel leaves
  logic        write_pending;
  logic [9:0]  write_word;
  logic [63:0] write_data;

  always_ff @(posedge clk) begin
    if (!rst_n || pass_start)
      write_pending <= 1'b0;
    else
      write_pending <= leave && g_position[0];
  end

  always_ff @(posedge gclk) begin
    write_word <= g_position[10:1];
    write_data <= {g_pixel, window[0]};
  end

  // Stream state: stream 0 is the row above, stream 1+k is way k
  logic                      above_active;
  logic [WAYS-1:0]           way_active;
  logic [STREAMS-1:0]        active;
  logic [STREAMS-1:0][11:0]  position;
  logic [STREAMS-1:0][1:0]   held;
  logic [STREAMS-1:0][1:0]   arriving;
  logic [STREAMS-1:0][1:0]   arriving_high;
  logic [63:0]               word_data [STREAMS][2];

  assign above_active = width > 12'd8;
  assign active       = {way_active, above_active};

  // Requests: a stream short of the word for its current pixel, short of
  // the word for its next pixel, or one word ahead
  logic [STREAMS-1:0]       request;
  logic [STREAMS-1:0]       urgent;
  logic [STREAMS-1:0]       soon;
  logic [STREAMS-1:0]       target;
  logic [STREAMS-1:0][9:0]  request_word;
  logic [STREAMS-1:0][1:0]  present;

  always_comb begin
    for (int s = 0; s < STREAMS; s++) begin
      present[s]      = held[s] | arriving[s];
      urgent[s]       = !present[s][position[s][1]];
      soon[s]         = urgent[s] || position[s][0];
      target[s]       = urgent[s] ? position[s][1] : !position[s][1];
      request[s]      = active[s] && (urgent[s] || !present[s][!position[s][1]]);
      request_word[s] = position[s][10:1] + {9'd0, !urgent[s]};
    end
  end

  // Candidate words: the first for the compare, and for an odd position the
  // next one too, because the pixel after it lies in that word
  logic [WAYS-1:0]       first_request;
  logic [WAYS-1:0]       second_request;
  logic [WAYS-1:0][9:0]  second_word;

  always_comb begin
    for (int k = 0; k < WAYS; k++) begin
      first_request[k]  = advance && l_valid && l_fetch[k];
      second_request[k] = first_request[k] && l_candidate[k][0];
      second_word[k]    = l_candidate[k][10:1] + 10'd1;
    end
  end

  // Bank arbitration in order: the pair write, streams short of their
  // current word, streams short of the next one, candidate words of ways
  // that have just taken one, prefetches, other candidate words
  localparam int REQUESTS = 3 * STREAMS + 4 * WAYS;

  logic [REQUESTS-1:0]      wants;
  logic [REQUESTS-1:0][9:0] wanted_word;
  logic [REQUESTS-1:0]      granted;
  logic [3:0]               taken;
  logic [STREAMS-1:0]       stream_grant;
  logic [WAYS-1:0]          candidate_grant;
  logic [WAYS-1:0]          second_grant;
  logic [3:0]               bank_ce;
  logic [3:0]               bank_we;
  logic [7:0]               bank_addr [4];
  logic [63:0]              bank_wdata [4];
  logic [63:0]              bank_rdata [4];

  always_comb begin
    for (int s = 0; s < STREAMS; s++) begin
      wants[s]                     = request[s] && urgent[s];
      wants[STREAMS+s]             = request[s] && soon[s] && !urgent[s];
      wants[2*STREAMS+2*WAYS+s]    = request[s] && !soon[s];
      wanted_word[s]               = request_word[s];
      wanted_word[STREAMS+s]       = request_word[s];
      wanted_word[2*STREAMS+2*WAYS+s] = request_word[s];
    end
    for (int k = 0; k < WAYS; k++) begin
      wants[2*STREAMS+k]              = first_request[k] && g_take[k];
      wants[2*STREAMS+WAYS+k]         = second_request[k] && g_take[k];
      wants[3*STREAMS+2*WAYS+k]       = first_request[k] && !g_take[k];
      wants[3*STREAMS+3*WAYS+k]       = second_request[k] && !g_take[k];
      wanted_word[2*STREAMS+k]        = l_candidate[k][10:1];
      wanted_word[2*STREAMS+WAYS+k]   = second_word[k];
      wanted_word[3*STREAMS+2*WAYS+k] = l_candidate[k][10:1];
      wanted_word[3*STREAMS+3*WAYS+k] = second_word[k];
    end
  end

  // Each bank serves its first request and every other request for the
  // same word
  logic [3:0]               writing;
  logic [REQUESTS-1:0][3:0] asks;
  logic [REQUESTS-1:0][3:0] first;
  logic [7:0]               winner_row [4];

  always_comb begin
    writing = 4'd0;
    if (write_pending)
      writing[write_word[1:0]] = 1'b1;

    for (int r = 0; r < REQUESTS; r++)
      for (int b = 0; b < 4; b++)
        asks[r][b] = wants[r] && wanted_word[r][1:0] == b[1:0];

    taken = 4'd0;
    for (int r = 0; r < REQUESTS; r++) begin
      first[r] = asks[r] & ~taken;
      taken    = taken | asks[r];
    end

    for (int b = 0; b < 4; b++) begin
      winner_row[b] = 8'd0;
      for (int r = 0; r < REQUESTS; r++)
        winner_row[b] = winner_row[b] | (first[r][b] ? wanted_word[r][9:2] : 8'd0);
    end

    for (int r = 0; r < REQUESTS; r++)
      granted[r] = wants[r] && !writing[wanted_word[r][1:0]] &&
                   wanted_word[r][9:2] == winner_row[wanted_word[r][1:0]];

    for (int b = 0; b < 4; b++) begin
      bank_ce[b]    = writing[b] || taken[b];
      bank_we[b]    = writing[b];
      bank_addr[b]  = writing[b] ? write_word[9:2] : winner_row[b];
      bank_wdata[b] = write_data;
    end
  end

  always_comb begin
    for (int s = 0; s < STREAMS; s++)
      stream_grant[s] = granted[s] || granted[STREAMS+s] || granted[2*STREAMS+2*WAYS+s];
    for (int k = 0; k < WAYS; k++) begin
      candidate_grant[k] = granted[2*STREAMS+k] || granted[3*STREAMS+2*WAYS+k];
      second_grant[k]    = granted[2*STREAMS+WAYS+k] || granted[3*STREAMS+3*WAYS+k];
    end
  end

  kwle_sram_256x64 u_bank_0 (
    .clk   (clk),
    .ce    (bank_ce[0]),
    .we    (bank_we[0]),
    .addr  (bank_addr[0]),
    .wdata (bank_wdata[0]),
    .rdata (bank_rdata[0])
  );

  kwle_sram_256x64 u_bank_1 (
    .clk   (clk),
    .ce    (bank_ce[1]),
    .we    (bank_we[1]),
    .addr  (bank_addr[1]),
    .wdata (bank_wdata[1]),
    .rdata (bank_rdata[1])
  );

  kwle_sram_256x64 u_bank_2 (
    .clk   (clk),
    .ce    (bank_ce[2]),
    .we    (bank_we[2]),
    .addr  (bank_addr[2]),
    .wdata (bank_wdata[2]),
    .rdata (bank_rdata[2])
  );

  kwle_sram_256x64 u_bank_3 (
    .clk   (clk),
    .ce    (bank_ce[3]),
    .we    (bank_we[3]),
    .addr  (bank_addr[3]),
    .wdata (bank_wdata[3]),
    .rdata (bank_rdata[3])
  );

  // Read data compared straight from the banks
  logic [1:0] eq_bank [4];

  for (genvar b = 0; b < 4; b++) begin : g_bank_eq
    assign eq_bank[b][0] = bank_rdata[b][31:0] == g_pixel;
    assign eq_bank[b][1] = bank_rdata[b][63:32] == g_pixel;
  end

  // Stream equality for the pixel at the compare stage
  logic [STREAMS-1:0] eq_stream;

  always_comb begin
    for (int s = 0; s < STREAMS; s++) begin
      if (held[s][position[s][1]])
        eq_stream[s] = word_data[s][position[s][1]][32*position[s][0] +: 32] == g_pixel;
      else
        eq_stream[s] = eq_bank[position[s][2:1]][position[s][0]];
    end
  end

  assign eq_above = eq_stream[0];
  assign eq_way   = eq_stream[STREAMS-1:1];

  // Stream updates
  logic [STREAMS-1:0] restart;
  logic [STREAMS-1:0] step;

  assign restart = {next_take & {WAYS{advance}}, 1'b0};
  assign step[0] = leave;
  assign step[STREAMS-1:1] = ~next_take & {WAYS{leave}};

  for (genvar s = 0; s < STREAMS; s++) begin : g_stream
    for (genvar h = 0; h < 2; h++) begin : g_holder
      logic capture;

      assign capture = arriving[s][h];

      always_ff @(posedge clk) begin
        if (capture)
          word_data[s][h] <= bank_rdata[{arriving_high[s][h], h[0]}];
      end
    end
  end

  logic [1:0] next_held     [STREAMS];
  logic [1:0] next_arriving [STREAMS];

  always_comb begin
    for (int s = 0; s < STREAMS; s++) begin
      next_held[s]     = held[s] | arriving[s];
      next_arriving[s] = 2'd0;
      if (stream_grant[s])
        next_arriving[s][target[s]] = 1'b1;
      if (step[s] && position[s][0]) begin
        next_held[s][position[s][1]]     = 1'b0;
        next_arriving[s][position[s][1]] = 1'b0;
      end
    end
    for (int k = 0; k < WAYS; k++) begin
      if (restart[k+1]) begin
        next_held[k+1]     = 2'd0;
        next_arriving[k+1] = 2'd0;
        next_arriving[k+1][l_candidate[k][1]]  = candidate_grant[k];
        next_arriving[k+1][!l_candidate[k][1]] = second_grant[k];
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n || pass_start) begin
      for (int s = 0; s < STREAMS; s++) begin
        held[s]     <= 2'd0;
        arriving[s] <= 2'd0;
      end
      way_active <= '0;
    end else begin
      for (int s = 0; s < STREAMS; s++) begin
        held[s]     <= next_held[s];
        arriving[s] <= next_arriving[s];
      end
      for (int k = 0; k < WAYS; k++) begin
        if (restart[k+1])
          way_active[k] <= l_valid && l_fetch[k];
      end
    end
  end

  always_ff @(posedge clk) begin
    if (pass_start)
      position[0] <= 12'd0 - width;
    else if (step[0])
      position[0] <= position[0] + 12'd1;
    for (int k = 0; k < WAYS; k++) begin
      if (restart[k+1])
        position[k+1] <= l_candidate[k];
      else if (step[k+1])
        position[k+1] <= position[k+1] + 12'd1;
    end
  end

  always_ff @(posedge clk) begin
    for (int s = 0; s < STREAMS; s++) begin
      if (stream_grant[s])
        arriving_high[s][target[s]] <= request_word[s][1];
    end
    for (int k = 0; k < WAYS; k++) begin
      if (restart[k+1]) begin
        arriving_high[k+1][l_candidate[k][1]]  <= l_candidate[k][2];
        arriving_high[k+1][!l_candidate[k][1]] <= second_word[k][1];
      end
    end
  end

  // Stall one cycle ahead: a stream that needs a word for the next compare
  // and neither holds it nor receives it next cycle
  logic [STREAMS-1:0] missing;
  logic [1:0]         next_present [STREAMS];
  logic               above_next;

  assign above_next = advance ? (l_valid && (l_far || l_position >= width))
                              : (g_valid && (g_far || g_position >= width));

  always_comb begin
    for (int s = 0; s < STREAMS; s++) begin
      next_present[s] = present[s];
      if (stream_grant[s])
        next_present[s][target[s]] = 1'b1;
    end

    missing[0] = above_active && above_next &&
                 !next_present[0][(advance && g_valid) ? (position[0][1] ^ position[0][0])
                                                       : position[0][1]];

    for (int k = 0; k < WAYS; k++) begin
      if (advance && next_take[k])
        missing[k+1] = l_valid && l_fetch[k] && !candidate_grant[k];
      else if (advance)
        missing[k+1] = g_valid && l_valid && active[k+1] &&
                       !next_present[k+1][position[k+1][1] ^ position[k+1][0]];
      else
        missing[k+1] = g_valid && active[k+1] && !next_present[k+1][position[k+1][1]];
    end
  end

  assign history_stall_next = |missing;

  // Checks start once the reset has been held for seven cycles, so that a
  // random start state, and the reset's own start-up cycles, are not judged
  logic [2:0] reset_length;
  logic       checks_on;
  initial begin
    reset_length = 3'd0;
    checks_on = 1'b0;
  end
  always @(posedge clk) begin
    if (rst_n)
      reset_length <= 3'd0;
    else if (reset_length != 3'd7)
      reset_length <= reset_length + 3'd1;
    if (reset_length == 3'd7)
      checks_on <= 1'b1;
  end

  // The compare stage never sees a stream without its word
  for (genvar s = 0; s < STREAMS; s++) begin : g_fed
    property stream_fed;
      @(posedge clk) disable iff (!rst_n || !checks_on)
      (leave && active[s] && (s != 0 || g_far || g_position >= width)) |-> present[s][position[s][1]];
    endproperty
    assert property (stream_fed);
  end

endmodule
