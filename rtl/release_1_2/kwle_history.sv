// History of the last 2,048 pixels for the comparators. The pixel leaving the
// compare stage enters an eight-pixel window and is written to the banks in
// pairs one cycle later; distances 1 to 8 come from the window, and every
// word a bank read asks for (distance 9 or more) has been written by then.
// Word w lives in row w[9:2] of a bank that folds higher word bits into
// w[1:0]: bit pair j of w for each bit j of BANK_FOLD, and the parity of the
// bits in BANK_FOLD_HIGH into bank bit 1. The default, w[1:0] ^ w[5:4] ^
// w[7:6], spreads rows of pixels whose period is a multiple of eight over the
// banks. The row above and each way read their pixels as a stream of words
// into a two-word prefetch register, indexed by word parity; a new way
// candidate has its first word(s) read the cycle before it reaches the
// compare stage, and a read of a word that its bank already reads this cycle
// shares that read. The lowest EARLY_WORDS far candidates also ask for their
// first word one cycle sooner, at the candidate stage. The stall is raised
// one cycle ahead when a stream would have no word for the next compare.
module kwle_history #(
  parameter int         WAYS           = 4,
  parameter int         EARLY_WORDS    = 2,
  parameter logic [4:0] BANK_FOLD      = 5'h0d,
  parameter logic [9:0] BANK_FOLD_HIGH = 10'h000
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

  // pixels at the data and candidate stages, and the candidates' first words
  input  logic [31:0]            d_pixel,
  input  logic [31:0]            e_pixel,
  input  logic [WAYS-1:0]        e_fetch,
  input  logic [WAYS-1:0][11:0]  e_candidate,

  // pixel entering the compare stage and its candidates
  input  logic                   l_valid,
  input  logic [31:0]            l_pixel,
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
  output logic [WAYS-1:0]        eq_way,
  output logic [31:0]            left_pixel
);

  localparam int STREAMS = WAYS + 1;

  // A fold into bank bit 1 alone leaves bank bit 0 equal to the word parity,
  // so that each prefetch holder takes its words from two banks only
  localparam bit PAIRED = BANK_FOLD == 5'h01;

  // History bank of a word
  function automatic logic [1:0] bank_of(input logic [9:0] word);
    logic [1:0] bank;
    bank = 2'd0;
    for (int j = 0; j < 5; j++)
      if (BANK_FOLD[j])
        bank = bank ^ word[2*j +: 2];
    bank[1] = bank[1] ^ (^(word & BANK_FOLD_HIGH));
    return bank;
  endfunction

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

  assign left_pixel = window[0];

  // Pair write, one cycle after the odd pixel leaves; the pair is then the
  // newest two pixels of the window
  logic        write_pending;
  logic [9:0]  write_word;
  logic [63:0] write_data;

  assign write_data = {window[0], window[1]};

  always_ff @(posedge clk) begin
    if (!rst_n || pass_start)
      write_pending <= 1'b0;
    else
      write_pending <= leave && g_position[0];
  end

  always_ff @(posedge gclk) begin
    write_word <= g_position[10:1];
  end

  // Stream state: stream 0 is the row above, stream 1+k is way k
  logic                      above_active;
  logic [WAYS-1:0]           way_active;
  logic [STREAMS-1:0]        active;
  logic [STREAMS-1:0][11:0]  position;
  logic [STREAMS-1:0][1:0]   held;
  logic [STREAMS-1:0][1:0]   arriving;
  logic [STREAMS-1:0][1:0]   arriving_high;
  logic [STREAMS-1:0][1:0]   arriving_low;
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
  logic [WAYS-1:0]       early_e;
  logic [WAYS-1:0]       early_l;
  logic [WAYS-1:0]       first_request;
  logic [WAYS-1:0]       second_request;
  logic [WAYS-1:0][9:0]  second_word;

  always_comb begin
    for (int k = 0; k < WAYS; k++) begin
      first_request[k]  = advance && l_valid && l_fetch[k] && !early_l[k];
      second_request[k] = advance && l_valid && l_fetch[k] && l_candidate[k][0];
      second_word[k]    = l_candidate[k][10:1] + 10'd1;
    end
  end

  // Early first words of the lowest far candidates at the candidate stage,
  // asked for in every cycle until granted, whether or not the front
  // advances. Slot j asks for the j-th far candidate, so that the early group
  // holds EARLY_WORDS requests and not one a way.
  localparam int SLOTS = EARLY_WORDS > 0 ? EARLY_WORDS : 1;

  logic [WAYS-1:0][1:0]  early_rank;
  logic [SLOTS-1:0]      slot_taken;
  logic [SLOTS-1:0]      slot_request;
  logic [SLOTS-1:0][9:0] slot_word;
  logic [SLOTS-1:0]      slot_half_next;
  logic [SLOTS-1:0][1:0] slot_way_next;

  always_comb begin
    int found;
    found = 0;
    for (int k = 0; k < WAYS; k++) begin
      early_rank[k] = 2'(found);
      if (e_fetch[k])
        found++;
    end

    for (int j = 0; j < SLOTS; j++) begin
      slot_taken[j]     = 1'b0;
      slot_request[j]   = 1'b0;
      slot_word[j]      = 10'd0;
      slot_half_next[j] = 1'b0;
      slot_way_next[j]  = 2'd0;
      for (int k = 0; k < WAYS; k++)
        if (EARLY_WORDS > 0 && e_fetch[k] && early_rank[k] == 2'(j)) begin
          slot_taken[j]     = 1'b1;
          slot_request[j]   = !early_e[k];
          slot_word[j]      = e_candidate[k][10:1];
          slot_half_next[j] = e_candidate[k][0];
          slot_way_next[j]  = 2'(k);
        end
    end
  end

  // Bank arbitration in order: the pair write, streams short of their
  // current word, streams short of the next one, candidate words of ways
  // that have just taken one, other candidate words, prefetches, early words
  localparam int REQUESTS = 3 * STREAMS + 4 * WAYS + SLOTS;
  localparam int GROUP_T  = 2 * STREAMS;
  localparam int GROUP_D  = 2 * STREAMS + WAYS;
  localparam int GROUP_C  = 2 * STREAMS + 2 * WAYS;
  localparam int GROUP_E  = 2 * STREAMS + 3 * WAYS;
  localparam int GROUP_P  = 2 * STREAMS + 4 * WAYS;
  localparam int GROUP_A  = 3 * STREAMS + 4 * WAYS;

  logic [REQUESTS-1:0]      wants;
  logic [REQUESTS-1:0][9:0] wanted_word;
  logic [REQUESTS-1:0]      granted;
  logic [3:0]               taken;
  logic [STREAMS-1:0]       stream_grant;
  logic [WAYS-1:0]          candidate_grant;
  logic [WAYS-1:0]          candidate_ready;
  logic [WAYS-1:0]          second_grant;
  logic [WAYS-1:0]          early_grant;
  logic [SLOTS-1:0]         slot_grant;
  logic [3:0]               bank_ce;
  logic [3:0]               bank_we;
  logic [7:0]               bank_addr [4];
  logic [63:0]              bank_wdata [4];
  logic [63:0]              bank_rdata [4];

  always_comb begin
    for (int s = 0; s < STREAMS; s++) begin
      wants[s]                 = request[s] && urgent[s];
      wants[STREAMS+s]         = request[s] && soon[s] && !urgent[s];
      wants[GROUP_P+s]         = request[s] && !soon[s];
      wanted_word[s]           = request_word[s];
      wanted_word[STREAMS+s]   = request_word[s];
      wanted_word[GROUP_P+s]   = request_word[s];
    end
    for (int k = 0; k < WAYS; k++) begin
      wants[GROUP_T+k]         = first_request[k] && g_take[k];
      wants[GROUP_D+k]         = second_request[k] && g_take[k];
      wants[GROUP_C+k]         = first_request[k] && !g_take[k];
      wants[GROUP_E+k]         = second_request[k] && !g_take[k];
      wanted_word[GROUP_T+k]   = l_candidate[k][10:1];
      wanted_word[GROUP_D+k]   = second_word[k];
      wanted_word[GROUP_C+k]   = l_candidate[k][10:1];
      wanted_word[GROUP_E+k]   = second_word[k];
    end
    for (int j = 0; j < SLOTS; j++) begin
      wants[GROUP_A+j]       = slot_request[j];
      wanted_word[GROUP_A+j] = slot_word[j];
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
      writing[bank_of(write_word)] = 1'b1;

    for (int r = 0; r < REQUESTS; r++)
      for (int b = 0; b < 4; b++)
        asks[r][b] = wants[r] && bank_of(wanted_word[r]) == b[1:0];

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
      granted[r] = wants[r] && !writing[bank_of(wanted_word[r])] &&
                   wanted_word[r][9:2] == winner_row[bank_of(wanted_word[r])];

    for (int b = 0; b < 4; b++) begin
      bank_ce[b]    = writing[b] || taken[b];
      bank_we[b]    = writing[b];
      bank_addr[b]  = writing[b] ? write_word[9:2] : winner_row[b];
      bank_wdata[b] = write_data;
    end
  end

  always_comb begin
    for (int s = 0; s < STREAMS; s++)
      stream_grant[s] = granted[s] || granted[STREAMS+s] || granted[GROUP_P+s];
    for (int k = 0; k < WAYS; k++) begin
      candidate_grant[k] = granted[GROUP_T+k] || granted[GROUP_C+k];
      candidate_ready[k] = candidate_grant[k] || early_l[k];
      second_grant[k]    = granted[GROUP_D+k] || granted[GROUP_E+k];
    end
    for (int j = 0; j < SLOTS; j++)
      slot_grant[j] = granted[GROUP_A+j];
    for (int k = 0; k < WAYS; k++) begin
      early_grant[k] = 1'b0;
      for (int j = 0; j < SLOTS; j++)
        if (e_fetch[k] && early_rank[k] == 2'(j) && slot_grant[j])
          early_grant[k] = 1'b1;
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

  // Early words: each is compared on arrival with the pixel that takes it
  // and the pixel after, which are at the candidate-read and candidate
  // stages if the front advanced in the cycle of the grant, else one stage
  // earlier. A way keeps the two results for the pixel at each of the two
  // stages, since the next pixel's early word can arrive before the way
  // that waits at the candidate-read stage restarts.
  logic [SLOTS-1:0]      slot_fresh;
  logic [SLOTS-1:0][1:0] slot_way;
  logic                  early_moved;
  logic [WAYS-1:0][1:0]  equal_l_now;

  if (EARLY_WORDS > 0) begin : g_early
    logic [SLOTS-1:0][1:0] slot_bank;
    logic [SLOTS-1:0]      slot_half;
    logic [SLOTS-1:0][1:0] slot_equal;
    logic [31:0]           early_pixel;
    logic [31:0]           early_after;
    logic [WAYS-1:0]       early_arrived;
    logic [WAYS-1:0][1:0]  early_result;
    logic [WAYS-1:0][1:0]  equal_e;
    logic [WAYS-1:0][1:0]  equal_l;
    logic [WAYS-1:0][1:0]  equal_e_next;

    always_ff @(posedge clk) begin
      if (!rst_n || pass_start)
        slot_fresh <= '0;
      else
        slot_fresh <= slot_grant;
    end

    // Slot j follows the j-th far candidate at the candidate stage in every
    // cycle, granted or not, so that the grant drives only the fresh flags
    always_ff @(posedge clk) begin
      early_moved <= advance;
      for (int j = 0; j < SLOTS; j++)
        if (slot_taken[j]) begin
          slot_way[j]  <= slot_way_next[j];
          slot_bank[j] <= bank_of(slot_word[j]);
          slot_half[j] <= slot_half_next[j];
        end
    end

    assign early_pixel = early_moved ? l_pixel : e_pixel;
    assign early_after = early_moved ? e_pixel : d_pixel;

    always_comb begin
      for (int j = 0; j < SLOTS; j++) begin
        slot_equal[j][0] = bank_rdata[slot_bank[j]][31:0] == early_pixel;
        slot_equal[j][1] = bank_rdata[slot_bank[j]][63:32] == (slot_half[j] ? early_pixel : early_after);
      end
      for (int k = 0; k < WAYS; k++) begin
        early_arrived[k] = 1'b0;
        early_result[k]  = 2'd0;
        for (int j = 0; j < SLOTS; j++)
          if (slot_fresh[j] && slot_way[j] == 2'(k)) begin
            early_arrived[k] = 1'b1;
            early_result[k]  = slot_equal[j];
          end
        equal_e_next[k] = (early_arrived[k] && !early_moved) ? early_result[k] : equal_e[k];
        equal_l_now[k]  = (early_arrived[k] && early_moved) ? early_result[k] : equal_l[k];
      end
    end

    always_ff @(posedge clk) begin
      equal_e <= equal_e_next;
      equal_l <= advance ? equal_e_next : equal_l_now;
    end

    always_ff @(posedge clk) begin
      if (!rst_n || pass_start) begin
        early_e <= '0;
        early_l <= '0;
      end else if (advance) begin
        early_e <= '0;
        early_l <= early_e | early_grant;
      end else begin
        early_e <= early_e | early_grant;
      end
    end
  end else begin : g_no_early
    assign slot_fresh  = '0;
    assign slot_way    = '0;
    assign early_moved = 1'b0;
    assign equal_l_now = '0;
    assign early_e     = '0;
    assign early_l     = '0;
  end

  // Stream equality for the pixel at the compare stage; a way that restarted
  // on an early word compares from its results until it leaves that word
  logic [WAYS-1:0]      early_mode;
  logic [WAYS-1:0][1:0] early_equal;
  logic [STREAMS-1:0]   eq_stream;

  always_comb begin
    for (int s = 0; s < STREAMS; s++) begin
      if (s > 0 && early_mode[s-1])
        eq_stream[s] = early_equal[s-1][position[s][0]];
      else if (held[s][position[s][1]])
        eq_stream[s] = word_data[s][position[s][1]][32*position[s][0] +: 32] == g_pixel;
      else
        eq_stream[s] = eq_bank[bank_of(position[s][10:1])][position[s][0]];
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
          word_data[s][h] <= bank_rdata[{arriving_high[s][h], arriving_low[s][h]}];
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
        next_held[k+1][l_candidate[k][1]]      = early_l[k];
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

  // Banks of the arriving words
  logic [STREAMS-1:0][1:0] grant_bank;
  logic [WAYS-1:0][1:0]    first_bank;
  logic [WAYS-1:0][1:0]    second_bank;

  always_comb begin
    for (int s = 0; s < STREAMS; s++)
      grant_bank[s] = bank_of(request_word[s]);
    for (int k = 0; k < WAYS; k++) begin
      first_bank[k]  = bank_of(l_candidate[k][10:1]);
      second_bank[k] = bank_of(second_word[k]);
    end
  end

  always_ff @(posedge clk) begin
    for (int s = 0; s < STREAMS; s++) begin
      if (stream_grant[s])
        arriving_high[s][target[s]] <= grant_bank[s][1];
    end
    for (int k = 0; k < WAYS; k++) begin
      if (restart[k+1]) begin
        arriving_high[k+1][l_candidate[k][1]]  <= first_bank[k][1];
        arriving_high[k+1][!l_candidate[k][1]] <= second_bank[k][1];
      end
    end
  end

  // A paired fold keeps no low bank bit, since the holder's index is that bit
  if (PAIRED) begin : g_paired
    for (genvar s = 0; s < STREAMS; s++) begin : g_low
      assign arriving_low[s] = 2'b10;
    end
  end else begin : g_folded
    always_ff @(posedge clk) begin
      for (int s = 0; s < STREAMS; s++) begin
        if (stream_grant[s])
          arriving_low[s][target[s]] <= grant_bank[s][0];
      end
      for (int k = 0; k < WAYS; k++) begin
        if (restart[k+1]) begin
          arriving_low[k+1][l_candidate[k][1]]  <= first_bank[k][0];
          arriving_low[k+1][!l_candidate[k][1]] <= second_bank[k][0];
        end
      end
    end
  end

  // Early mode of the ways and their kept results
  if (EARLY_WORDS > 0) begin : g_early_mode
    always_ff @(posedge clk) begin
      if (!rst_n || pass_start) begin
        early_mode <= '0;
      end else begin
        for (int k = 0; k < WAYS; k++) begin
          if (restart[k+1])
            early_mode[k] <= l_valid && l_fetch[k] && early_l[k];
          else if (step[k+1] && position[k+1][0])
            early_mode[k] <= 1'b0;
        end
      end
    end

    always_ff @(posedge clk) begin
      for (int k = 0; k < WAYS; k++)
        if (restart[k+1] && early_l[k])
          early_equal[k] <= equal_l_now[k];
    end
  end else begin : g_no_early_mode
    assign early_mode  = '0;
    assign early_equal = '0;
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
        missing[k+1] = l_valid && l_fetch[k] && !candidate_ready[k];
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

  // An early word arrives while its pixel is still at the candidate or
  // candidate-read stage
  for (genvar j = 0; j < SLOTS; j++) begin : g_early_slot
    property early_lands;
      @(posedge clk) disable iff (!rst_n || !checks_on)
      slot_fresh[j] |-> (early_moved ? early_l[slot_way[j]] : early_e[slot_way[j]]);
    endproperty
    assert property (early_lands);
  end

  // A way that compares from its early results holds that word
  for (genvar k = 0; k < WAYS; k++) begin : g_early_way
    property early_word_held;
      @(posedge clk) disable iff (!rst_n || !checks_on)
      early_mode[k] |-> held[k+1][position[k+1][1]];
    endproperty
    assert property (early_word_held);
  end

endmodule
