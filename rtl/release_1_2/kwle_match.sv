// Comparator slots, run lengths and the chooser. Slot 0 compares with the
// left pixel, slot 1 with the row above and slot 2+k with the candidates of
// bucket entry k, taking a new candidate only when its run has ended. At most
// FAR_CANDIDATES candidates a pixel that need the history banks stay valid,
// lowest entry first, or WIDEN_CANDIDATES while the longest run six pixels
// back is at least WIDEN_RUN and below NARROW_RUN. The chooser walks the band
// pixels one a cycle with the lazy choice and leaves up to two tokens a pixel
// in the token stage.
module kwle_match #(
  parameter int WAYS             = 4,
  parameter int FAR_CANDIDATES   = 2,
  parameter int WIDEN_CANDIDATES = 4,
  parameter int WIDEN_RUN        = 5,
  parameter int NARROW_RUN       = 12,
  parameter int SKIP_RUN         = 64
) (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,
  input  logic        pass_start,
  input  logic        hold,
  input  logic        stall_next,
  input  logic        feed,
  input  logic [11:0] width,
  output logic        front_idle,

  // pixel and bucket entries at the candidate stage
  input  logic        e_valid,
  input  logic [31:0] e_pixel,
  input  logic        e_prime,
  input  logic        e_last,
  input  logic [11:0] e_position,
  input  logic        e_far,
  input  logic        e_hashed,
  input  logic [3:0]  e_tag,
  input  logic [63:0] e_entries,

  // to the hash: a run at the chooser stage has reached SKIP_RUN
  output logic        skip_bucket,

  // to the history, for the early first words
  output logic [WAYS-1:0]        e_fetch,
  output logic [WAYS-1:0][11:0]  e_candidate,

  // to the history
  output logic                   l_valid,
  output logic [31:0]            l_pixel,
  output logic [11:0]            l_position,
  output logic                   l_far,
  output logic [WAYS-1:0]        l_fetch,
  output logic [WAYS-1:0][11:0]  l_candidate,
  output logic                   g_valid,
  output logic [31:0]            g_pixel,
  output logic [11:0]            g_position,
  output logic                   g_far,
  output logic [WAYS-1:0]        g_take,
  output logic [WAYS-1:0]        next_take,

  // from the history; the pixel that last left the compare stage is the
  // chooser stage's pixel whenever that stage is valid
  input  logic [7:0]             eq_window,
  input  logic                   eq_above,
  input  logic [WAYS-1:0]        eq_way,
  input  logic [31:0]            k_pixel,

  // from the colour cache, for the pixel at the chooser stage
  input  logic        k_hit,
  input  logic [6:0]  k_key,

  // tokens
  output logic        tok0_valid,
  output logic [1:0]  tok0_kind,
  output logic [31:0] tok0_argb,
  output logic [6:0]  tok0_key,
  output logic [12:0] tok0_len,
  output logic [11:0] tok0_dist,
  output logic        tok1_valid,
  output logic [1:0]  tok1_kind,
  output logic [31:0] tok1_argb,
  output logic [6:0]  tok1_key,
  output logic [12:0] tok1_len,
  output logic [11:0] tok1_dist,
  output logic        tok_end
);

  localparam int SLOTS = WAYS + 2;
  localparam logic [1:0] KIND_LITERAL = 2'd0;
  localparam logic [1:0] KIND_CACHE   = 2'd1;
  localparam logic [1:0] KIND_COPY    = 2'd2;

  // Stall and advance
  logic stall_q;
  logic advance;
  logic gclk;

  always_ff @(posedge clk) begin
    if (!rst_n || pass_start)
      stall_q <= 1'b0;
    else
      stall_q <= stall_next;
  end

  assign advance = feed && !hold && !stall_q;

  kwle_clock_gate u_gate (
    .clk         (clk),
    .enable      (advance),
    .test_enable (scan_en),
    .gclk        (gclk)
  );

  // Candidates of the bucket entries
  logic [WAYS-1:0]       cand_found;
  logic [WAYS-1:0]       cand_kept;
  logic [WAYS-1:0]       cand_valid;
  logic [WAYS-1:0]       cand_near;
  logic [WAYS-1:0][11:0] cand_distance;
  logic [WAYS-1:0][11:0] cand_position;

  always_comb begin
    for (int k = 0; k < WAYS; k++) begin
      cand_position[k] = e_entries[16*k +: 12];
      cand_distance[k] = e_position - cand_position[k];
      cand_found[k]    = e_hashed && (e_entries[16*k+12 +: 4] == e_tag) &&
                         (cand_distance[k] != 12'd0) &&
                         (!cand_distance[k][11] || cand_distance[k] == 12'd2048) &&
                         (e_far || cand_distance[k] <= e_position);
      cand_near[k]     = cand_distance[k] <= 12'd8;
    end
  end

  // Cap on far candidates
  logic e_widen;

  always_comb begin
    int kept;
    kept = 0;
    for (int k = 0; k < WAYS; k++) begin
      cand_kept[k] = cand_near[k] || kept < FAR_CANDIDATES ||
                     (e_widen && kept < WIDEN_CANDIDATES);
      if (cand_found[k] && !cand_near[k])
        kept++;
    end
  end

  assign cand_valid  = cand_found & cand_kept;
  assign e_fetch     = cand_valid & ~cand_near;
  assign e_candidate = cand_position;

  // Candidate-read stage
  logic                  l_prime;
  logic                  l_last;
  logic [WAYS-1:0]       l_cand_valid;
  logic [WAYS-1:0]       l_cand_near;
  logic [WAYS-1:0][11:0] l_cand_distance;

  always_ff @(posedge gclk) begin
    l_pixel         <= e_pixel;
    l_prime         <= e_prime;
    l_last          <= e_last;
    l_position      <= e_position;
    l_far           <= e_far;
    l_cand_valid    <= cand_valid;
    l_cand_near     <= cand_near;
    l_cand_distance <= cand_distance;
    l_candidate     <= cand_position;
  end

  assign l_fetch = l_cand_valid & ~l_cand_near;

  // Compare stage
  logic                  g_prime;
  logic                  g_last;
  logic [WAYS-1:0]       g_cand_valid;
  logic [WAYS-1:0]       g_cand_near;
  logic [WAYS-1:0][11:0] g_cand_distance;

  always_ff @(posedge gclk) begin
    g_pixel         <= l_pixel;
    g_prime         <= l_prime;
    g_last          <= l_last;
    g_position      <= l_position;
    g_far           <= l_far;
    g_cand_valid    <= l_cand_valid;
    g_cand_near     <= l_cand_near;
    g_cand_distance <= l_cand_distance;
  end

  // Slot state: run up to the previous pixel, distance of the way slots.
  // While the chooser stage is valid it holds that previous pixel, so these
  // registers serve as its runs and distances as well.
  logic [SLOTS-1:0][12:0] run;
  logic [WAYS-1:0][11:0]  way_distance;
  logic [WAYS-1:0]        way_near;

  logic [SLOTS-1:0]       slot_match;
  logic [SLOTS-1:0][12:0] run_next;
  logic [SLOTS-1:0][11:0] distance_next;
  logic [WAYS-1:0]        near_next;
  logic [WAYS-1:0]        way_enabled;
  logic [WAYS-1:0]        way_equal;

  always_comb begin
    slot_match[0]    = (g_far || g_position != 12'd0) && eq_window[0];
    distance_next[0] = 12'd1;
    slot_match[1]    = (g_far || g_position >= width) &&
                       ((width == 12'd8) ? eq_window[7] : eq_above);
    distance_next[1] = width;

    for (int k = 0; k < WAYS; k++) begin
      g_take[k]        = run[k+2] == 13'd0;
      way_enabled[k]     = g_take[k] ? g_cand_valid[k] : 1'b1;
      distance_next[k+2] = g_take[k] ? g_cand_distance[k] : way_distance[k];
      near_next[k]       = g_take[k] ? g_cand_near[k] : way_near[k];
      way_equal[k]       = near_next[k] ? eq_window[distance_next[k+2][2:0] - 3'd1] : eq_way[k];
      slot_match[k+2]    = way_enabled[k] && way_equal[k];
    end

    for (int s = 0; s < SLOTS; s++) begin
      if (!slot_match[s])
        run_next[s] = 13'd0;
      else if (run[s] == 13'd4096)
        run_next[s] = 13'd4096;
      else
        run_next[s] = run[s] + 13'd1;
    end

    for (int k = 0; k < WAYS; k++)
      next_take[k] = !(g_valid && slot_match[k+2]);
  end

  always_ff @(posedge clk) begin
    if (!rst_n || pass_start) begin
      run <= '0;
    end else if (advance && g_valid) begin
      run <= run_next;
    end
  end

  always_ff @(posedge gclk) begin
    for (int k = 0; k < WAYS; k++) begin
      way_distance[k] <= distance_next[k+2];
      way_near[k]     <= near_next[k];
    end
  end

  // Chooser stage
  logic                   k_valid;
  logic                   k_prime;
  logic                   k_last;
  logic [SLOTS-1:0][12:0] k_run;
  logic [SLOTS-1:0][11:0] k_distance;
  logic [SLOTS-1:0]       long_next;
  logic                   k_long;

  assign k_run      = run;
  assign k_distance = {way_distance, width, 12'd1};

  // A run reaches SKIP_RUN when it matches with SKIP_RUN - 1 behind it
  always_comb begin
    for (int s = 0; s < SLOTS; s++)
      long_next[s] = slot_match[s] && run[s] >= 13'(SKIP_RUN - 1);
  end

  always_ff @(posedge gclk) begin
    k_prime <= g_prime;
    k_last  <= g_last;
    k_long  <= |long_next;
  end

  assign skip_bucket = k_valid && k_long;

  // Widen flag of the pixel at the address stage, from the same runs as the
  // skip flag, carried with that pixel to the candidate stage
  if (WIDEN_RUN > 0) begin : g_widen
    logic [SLOTS-1:0] run_middle;
    logic [SLOTS-1:0] run_narrow;
    logic             widen_b;
    logic             widen_c;
    logic             widen_d;

    always_comb begin
      for (int s = 0; s < SLOTS; s++) begin
        run_middle[s] = k_run[s] >= 13'(WIDEN_RUN);
        run_narrow[s] = NARROW_RUN > 0 && k_run[s] >= 13'(NARROW_RUN);
      end
    end

    assign widen_b = k_valid && |run_middle && !(|run_narrow);

    always_ff @(posedge gclk) begin
      widen_c <= widen_b;
      widen_d <= widen_c;
      e_widen <= widen_d;
    end
  end else begin : g_no_widen
    assign e_widen = 1'b0;
  end

  // Chooser state: n = pixels of the open copy, the pixel where it opened
  logic [11:0] open_length;
  logic        deferred;
  logic [11:0] copy_distance;
  logic [31:0] open_pixel;
  logic        open_hit;
  logic [6:0]  open_key;

  // Alive sets
  logic [SLOTS-1:0] alive_one;
  logic [SLOTS-1:0] alive_length;
  logic [SLOTS-1:0] alive_longer;
  logic [11:0]      best_one;
  logic [11:0]      best_length;
  logic [11:0]      best_longer;

  always_comb begin
    for (int s = 0; s < SLOTS; s++) begin
      alive_one[s]    = k_run[s] != 13'd0;
      alive_length[s] = k_run[s] >= {1'b0, open_length};
      alive_longer[s] = k_run[s] > {1'b0, open_length};
    end
    best_one    = 12'd0;
    best_length = 12'd0;
    best_longer = 12'd0;
    for (int s = SLOTS - 1; s >= 0; s--) begin
      if (alive_one[s])
        best_one = k_distance[s];
      if (alive_length[s])
        best_length = k_distance[s];
      if (alive_longer[s])
        best_longer = k_distance[s];
    end
  end

  // Step of one band pixel
  logic        step_valid;
  logic        first_valid;
  logic [1:0]  first_kind;
  logic [31:0] first_argb;
  logic [6:0]  first_key;
  logic [12:0] first_len;
  logic [11:0] first_dist;
  logic        second_valid;
  logic [1:0]  second_kind;
  logic [31:0] second_argb;
  logic [6:0]  second_key;
  logic [12:0] second_len;
  logic [11:0] second_dist;
  logic [11:0] length_next;
  logic        deferred_next;
  logic [11:0] copy_distance_next;
  logic        open_now;
  logic [1:0]  pixel_kind;
  logic [1:0]  open_kind;

  assign step_valid = k_valid && !k_prime;
  assign pixel_kind = k_hit ? KIND_CACHE : KIND_LITERAL;
  assign open_kind  = open_hit ? KIND_CACHE : KIND_LITERAL;

  always_comb begin
    first_valid        = 1'b0;
    first_kind         = pixel_kind;
    first_argb         = k_pixel;
    first_key          = k_key;
    first_len          = {1'b0, open_length};
    first_dist         = copy_distance;
    second_valid       = 1'b0;
    second_kind        = pixel_kind;
    second_argb        = k_pixel;
    second_key         = k_key;
    second_len         = 13'd1;
    second_dist        = best_one;
    length_next        = open_length;
    deferred_next      = deferred;
    copy_distance_next = copy_distance;
    open_now           = 1'b0;

    if (open_length == 12'd0) begin
      if (|alive_one) begin
        open_now           = 1'b1;
        length_next        = 12'd1;
        deferred_next      = 1'b0;
        copy_distance_next = best_one;
      end else begin
        first_valid = 1'b1;
      end
    end else if (|alive_longer) begin
      copy_distance_next = best_longer;
      if (open_length == 12'd4095) begin
        first_valid = 1'b1;
        first_kind  = KIND_COPY;
        first_len   = 13'd4096;
        first_dist  = best_longer;
        length_next = 12'd0;
      end else begin
        length_next = open_length + 12'd1;
      end
    end else if (!deferred && |alive_length) begin
      first_valid        = 1'b1;
      first_kind         = open_kind;
      first_argb         = open_pixel;
      first_key          = open_key;
      deferred_next      = 1'b1;
      copy_distance_next = best_length;
    end else begin
      first_valid = 1'b1;
      first_kind  = KIND_COPY;
      if (|alive_one) begin
        open_now           = 1'b1;
        length_next        = 12'd1;
        deferred_next      = 1'b0;
        copy_distance_next = best_one;
      end else begin
        second_valid = 1'b1;
        length_next  = 12'd0;
      end
    end

    // The last pixel closes an open copy
    if (k_last && length_next != 12'd0) begin
      if (first_valid) begin
        second_valid = 1'b1;
        second_kind  = KIND_COPY;
        second_len   = {1'b0, length_next};
        second_dist  = copy_distance_next;
      end else begin
        first_valid = 1'b1;
        first_kind  = KIND_COPY;
        first_len   = {1'b0, length_next};
        first_dist  = copy_distance_next;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n || pass_start) begin
      open_length   <= 12'd0;
      deferred      <= 1'b0;
      copy_distance <= 12'd0;
    end else if (advance && step_valid) begin
      open_length   <= length_next;
      deferred      <= deferred_next;
      copy_distance <= copy_distance_next;
    end
  end

  always_ff @(posedge gclk) begin
    if (step_valid && open_now) begin
      open_pixel <= k_pixel;
      open_hit   <= k_hit;
      open_key   <= k_key;
    end
  end

  // Token stage
  logic t_first;
  logic t_second;
  logic t_end;

  always_ff @(posedge gclk) begin
    tok0_kind <= first_kind;
    tok0_argb <= first_argb;
    tok0_key  <= first_key;
    tok0_len  <= first_len;
    tok0_dist <= first_dist;
    tok1_kind <= second_kind;
    tok1_argb <= second_argb;
    tok1_key  <= second_key;
    tok1_len  <= second_len;
    tok1_dist <= second_dist;
  end

  // Stage valid flags
  always_ff @(posedge clk) begin
    if (!rst_n || pass_start) begin
      l_valid  <= 1'b0;
      g_valid  <= 1'b0;
      k_valid  <= 1'b0;
      t_first  <= 1'b0;
      t_second <= 1'b0;
      t_end    <= 1'b0;
    end else if (advance) begin
      l_valid  <= e_valid;
      g_valid  <= l_valid;
      k_valid  <= g_valid;
      t_first  <= step_valid && first_valid;
      t_second <= step_valid && second_valid;
      t_end    <= k_valid && k_last;
    end
  end

  assign tok0_valid = advance && t_first;
  assign tok1_valid = advance && t_second;
  assign tok_end    = advance && t_end;

  always_ff @(posedge clk) begin
    if (!rst_n || pass_start)
      front_idle <= 1'b0;
    else if (tok_end)
      front_idle <= 1'b1;
  end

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

  // At most the cap's far candidates a pixel, and a dropped one has that
  // many kept below it; an empty stage's flags are not judged, since they
  // stay unknown after a reset
  property far_cap;
    @(posedge clk) disable iff (!rst_n || !checks_on)
    e_valid |-> $countones(e_fetch) <= (e_widen ? WIDEN_CANDIDATES : FAR_CANDIDATES);
  endproperty
  assert property (far_cap);

  for (genvar k = 0; k < WAYS; k++) begin : g_far_cap
    property far_lowest_first;
      @(posedge clk) disable iff (!rst_n || !checks_on)
      (e_valid && cand_found[k] && !cand_near[k] && !cand_kept[k]) |->
        $countones(e_fetch & WAYS'((1 << k) - 1)) ==
          (e_widen ? WIDEN_CANDIDATES : FAR_CANDIDATES);
    endproperty
    assert property (far_lowest_first);
  end

  // The widen flag moves only with the pixels, like the skip flag
  property widen_by_pixels;
    @(posedge clk) disable iff (!rst_n || !checks_on)
    (!advance && !pass_start) |=> $stable(e_widen);
  endproperty
  assert property (widen_by_pixels);

endmodule
