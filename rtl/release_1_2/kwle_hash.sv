// Pair hash and bucket store. Pixel i is hashed with pixel i+1, its bucket is
// read from one of four banks (or taken from an in-flight write-back by the
// bypass) and written back newest first within four cycles of the read. A
// write-back uses any cycle in which its bank is not read; only in its last
// allowed cycle does it take the bank from a read, which costs one stall. A
// pixel at the address stage neither reads nor writes a bucket while
// skip_bucket says that a run at the chooser stage, six pixels back, has
// reached its limit.
module kwle_hash #(
  parameter int WAYS = 4
) (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,
  input  logic        pass_start,
  input  logic        hold,
  input  logic        stall_next,
  input  logic        feed,
  output logic        running,
  output logic        bucket_stall_next,
  input  logic        skip_bucket,

  // pixel at the input stage (i+1)
  input  logic        in_valid,
  input  logic [31:0] in_pixel,
  input  logic        in_prime,
  input  logic        in_last,
  input  logic [11:0] in_position,
  input  logic        in_far,

  // pixel at the read-data stage, for the colour cache
  output logic [31:0] d_pixel,

  // pixel and bucket entries at the candidate stage
  output logic        e_valid,
  output logic [31:0] e_pixel,
  output logic        e_prime,
  output logic        e_last,
  output logic [11:0] e_position,
  output logic        e_far,
  output logic        e_hashed,
  output logic [3:0]  e_tag,
  output logic [63:0] e_entries
);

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

  // Bank clear at pass start
  logic       clearing;
  logic [7:0] clear_row;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      clearing  <= 1'b0;
      clear_row <= 8'd0;
      running   <= 1'b0;
    end else if (pass_start) begin
      clearing  <= 1'b1;
      clear_row <= 8'd0;
      running   <= 1'b0;
    end else if (clearing) begin
      clear_row <= clear_row + 8'd1;
      if (clear_row == 8'd255) begin
        clearing <= 1'b0;
        running  <= 1'b1;
      end
    end
  end

  // Stage valid flags
  logic h_valid;
  logic b_valid;
  logic c_valid;
  logic d_valid;
  logic l_hashed;

  always_ff @(posedge clk) begin
    if (!rst_n || pass_start) begin
      h_valid <= 1'b0;
      b_valid <= 1'b0;
      c_valid <= 1'b0;
      d_valid <= 1'b0;
      e_valid <= 1'b0;
      l_hashed <= 1'b0;
    end else if (advance) begin
      h_valid <= in_valid;
      b_valid <= h_valid;
      c_valid <= b_valid;
      d_valid <= c_valid;
      e_valid <= d_valid;
      l_hashed <= e_valid && e_hashed;
    end
  end

  // Hash stage
  logic [31:0] h_pixel;
  logic        h_prime;
  logic        h_last;
  logic [11:0] h_position;
  logic        h_far;
  logic [31:0] mixed;
  logic [13:0] folded;

  always_ff @(posedge gclk) begin
    h_pixel    <= in_pixel;
    h_prime    <= in_prime;
    h_last     <= in_last;
    h_position <= in_position;
    h_far      <= in_far;
  end

  assign mixed  = h_pixel ^ {in_pixel[24:0], in_pixel[31:25]};
  assign folded = mixed[13:0] ^ mixed[24:11] ^ {3'd0, mixed[31:21]};

  // Address stage
  logic [31:0] b_pixel;
  logic        b_prime;
  logic        b_last;
  logic [11:0] b_position;
  logic        b_far;
  logic        b_hashed;
  logic [9:0]  b_bucket;
  logic [3:0]  b_tag;

  always_ff @(posedge gclk) begin
    b_pixel    <= h_pixel;
    b_prime    <= h_prime;
    b_last     <= h_last;
    b_position <= h_position;
    b_far      <= h_far;
    b_hashed   <= h_valid && !h_last;
    b_bucket   <= folded[9:0];
    b_tag      <= folded[13:10];
  end

  // Read, data and write-back stages
  logic [31:0] c_pixel;
  logic        c_prime;
  logic        c_last;
  logic [11:0] c_position;
  logic        c_far;
  logic        c_hashed;
  logic [9:0]  c_bucket;
  logic [3:0]  c_tag;
  logic [3:0]  c_bypass;

  logic        d_prime;
  logic        d_last;
  logic [11:0] d_position;
  logic        d_far;
  logic        d_hashed;
  logic [9:0]  d_bucket;
  logic [3:0]  d_tag;
  logic [3:0]  d_bypass;
  logic        d_superseded;

  logic [9:0]  e_bucket;
  logic        e_pending;
  logic [63:0] l_word;
  logic [9:0]  l_bucket;
  logic        l_pending;
  logic [63:0] g_word;
  logic [9:0]  g_bucket;
  logic        g_pending;
  logic [63:0] k_word;

  logic [63:0] e_word;
  logic [63:0] bank_rdata [4];
  logic [63:0] read_entries;
  logic        read_fresh;
  logic [63:0] read_saved;

  // The front holds no bubbles between pixels, so the chooser stage holds
  // the pixel six before the address stage whatever the input gaps
  logic b_counted;

  assign b_counted = b_valid && b_hashed && !skip_bucket;

  // Bypass: newest in-flight write-back of the same bucket
  logic [3:0] bypass_hit;
  logic [3:0] bypass_new;

  assign bypass_hit[0] = c_valid && c_hashed && (c_bucket == b_bucket);
  assign bypass_hit[1] = d_valid && d_hashed && (d_bucket == b_bucket);
  assign bypass_hit[2] = e_valid && e_hashed && (e_bucket == b_bucket);
  assign bypass_hit[3] = l_hashed && (l_bucket == b_bucket);

  always_comb begin
    bypass_new = 4'd0;
    if (b_counted) begin
      if (bypass_hit[0])
        bypass_new = 4'b0001;
      else if (bypass_hit[1])
        bypass_new = 4'b0010;
      else if (bypass_hit[2])
        bypass_new = 4'b0100;
      else if (bypass_hit[3])
        bypass_new = 4'b1000;
    end
  end

  always_ff @(posedge gclk) begin
    c_pixel    <= b_pixel;
    c_prime    <= b_prime;
    c_last     <= b_last;
    c_position <= b_position;
    c_far      <= b_far;
    c_hashed   <= b_counted;
    c_bucket   <= b_bucket;
    c_tag      <= b_tag;
    c_bypass   <= bypass_new;

    d_pixel    <= c_pixel;
    d_prime    <= c_prime;
    d_last     <= c_last;
    d_position <= c_position;
    d_far      <= c_far;
    d_hashed   <= c_valid && c_hashed;
    d_bucket   <= c_bucket;
    d_tag      <= c_tag;
    d_bypass   <= c_bypass;

    e_pixel    <= d_pixel;
    e_prime    <= d_prime;
    e_last     <= d_last;
    e_position <= d_position;
    e_far      <= d_far;
    e_hashed   <= d_valid && d_hashed;
    e_bucket   <= d_bucket;
    e_tag      <= d_tag;
    e_entries  <= read_entries;

    l_word     <= e_word;
    l_bucket   <= e_bucket;
    g_word     <= l_word;
    g_bucket   <= l_bucket;
    k_word     <= g_word;
  end

  // Entries of the pixel at the data stage
  always_comb begin
    if (d_bypass[0])
      read_entries = e_word;
    else if (d_bypass[1])
      read_entries = l_word;
    else if (d_bypass[2])
      read_entries = g_word;
    else if (d_bypass[3])
      read_entries = k_word;
    else if (read_fresh)
      read_entries = bank_rdata[d_bucket[1:0]];
    else
      read_entries = read_saved;
  end

  // Updated bucket, newest entry first
  always_comb begin
    e_word = 64'd0;
    e_word[15:0] = {e_tag, e_position};
    for (int k = 1; k < WAYS; k++)
      e_word[16*k +: 16] = e_entries[16*(k-1) +: 16];
  end

  // Bank requests
  logic       read_now;
  logic [3:0] write_e;
  logic [3:0] write_l;
  logic [3:0] write_g;
  logic       wrote_e;
  logic       wrote_l;
  logic       wrote_g;

  assign read_now = advance && c_valid && c_hashed && (c_bypass == 4'd0);

  // The banks give read data for one cycle only, so it is kept while the
  // data stage holds

  always_ff @(posedge clk) begin
    if (!rst_n || pass_start)
      read_fresh <= 1'b0;
    else
      read_fresh <= read_now;
  end

  always_ff @(posedge clk) begin
    if (read_fresh)
      read_saved <= bank_rdata[d_bucket[1:0]];
  end

  always_comb begin
    write_e = 4'd0;
    write_l = 4'd0;
    write_g = 4'd0;
    for (int b = 0; b < 4; b++) begin
      if (!clearing && !(read_now && c_bucket[1:0] == b[1:0])) begin
        if (g_pending && g_bucket[1:0] == b[1:0])
          write_g[b] = 1'b1;
        else if (l_pending && l_bucket[1:0] == b[1:0])
          write_l[b] = 1'b1;
        else if (e_pending && e_bucket[1:0] == b[1:0])
          write_e[b] = 1'b1;
      end
    end
  end

  assign wrote_e = |write_e;
  assign wrote_l = |write_l;
  assign wrote_g = |write_g;

  // Pending write-backs; a bypass makes the older one redundant
  logic [3:0] cancel;

  assign cancel = advance ? bypass_new : 4'd0;

  always_ff @(posedge clk) begin
    if (!rst_n || pass_start) begin
      d_superseded <= 1'b0;
      e_pending    <= 1'b0;
      l_pending    <= 1'b0;
      g_pending    <= 1'b0;
    end else if (advance) begin
      d_superseded <= cancel[0];
      e_pending    <= d_valid && d_hashed && !d_superseded && !cancel[1];
      l_pending    <= e_pending && !wrote_e && !cancel[2];
      g_pending    <= l_pending && !wrote_l && !cancel[3];
    end else begin
      e_pending    <= e_pending && !wrote_e;
      l_pending    <= l_pending && !wrote_l;
      g_pending    <= g_pending && !wrote_g;
    end
  end

  // Conflict one cycle ahead: the next read meets the write-back that is
  // then in its last allowed cycle
  assign bucket_stall_next = advance && b_counted && (bypass_new == 4'd0) &&
                             l_pending && !wrote_l && (l_bucket[1:0] == b_bucket[1:0]);

  // Banks
  logic [3:0]  bank_ce;
  logic [3:0]  bank_we;
  logic [7:0]  bank_addr  [4];
  logic [63:0] bank_wdata [4];

  always_comb begin
    for (int b = 0; b < 4; b++) begin
      bank_ce[b]    = 1'b0;
      bank_we[b]    = 1'b0;
      bank_addr[b]  = c_bucket[9:2];
      bank_wdata[b] = 64'd0;
      if (clearing) begin
        bank_ce[b]   = 1'b1;
        bank_we[b]   = 1'b1;
        bank_addr[b] = clear_row;
      end else if (read_now && c_bucket[1:0] == b[1:0]) begin
        bank_ce[b] = 1'b1;
      end else if (write_g[b]) begin
        bank_ce[b]    = 1'b1;
        bank_we[b]    = 1'b1;
        bank_addr[b]  = g_bucket[9:2];
        bank_wdata[b] = g_word;
      end else if (write_l[b]) begin
        bank_ce[b]    = 1'b1;
        bank_we[b]    = 1'b1;
        bank_addr[b]  = l_bucket[9:2];
        bank_wdata[b] = l_word;
      end else if (write_e[b]) begin
        bank_ce[b]    = 1'b1;
        bank_we[b]    = 1'b1;
        bank_addr[b]  = e_bucket[9:2];
        bank_wdata[b] = e_word;
      end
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

  // Every bucket stall lasts one cycle, and no write-back outlives its window
  property stall_single;
    @(posedge clk) disable iff (!rst_n || !checks_on)
    bucket_stall_next |=> !bucket_stall_next;
  endproperty
  assert property (stall_single);

  property write_back_lands;
    @(posedge clk) disable iff (!rst_n || !checks_on)
    (advance && g_pending) |-> wrote_g;
  endproperty
  assert property (write_back_lands);

  // The skip flag moves only with the pixels, so gaps and stalls never change it
  property skip_by_pixels;
    @(posedge clk) disable iff (!rst_n || !checks_on)
    (!advance && !pass_start) |=> $stable(skip_bucket);
  endproperty
  assert property (skip_by_pixels);

endmodule
