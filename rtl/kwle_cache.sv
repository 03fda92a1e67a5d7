// Shadow of the decoder's 128-entry colour cache. The key is hashed over two
// stages, the entry is read as the pixel enters the compare stage and written
// as it leaves, and a pixel with the key of the one before it takes the hit
// from a bypass because the register file returns old data for that word.
module kwle_cache (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,
  input  logic        pass_start,
  input  logic        hold,
  input  logic        stall_next,
  input  logic        feed,

  input  logic [31:0] d_pixel,
  input  logic        l_valid,
  input  logic [31:0] l_pixel,
  input  logic        g_valid,
  input  logic [31:0] g_pixel,

  output logic        k_hit,
  output logic [6:0]  k_key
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

  // Key: bits 31:25 of 0x1e35a7bd * pixel, split in two partial products
  logic [15:0] product_low;
  logic [15:0] product_high;
  logic [31:16] product_full;
  logic [15:9]  product_sum;
  logic [6:0]  l_key;
  logic [6:0]  g_key;

  assign product_full = 16'((d_pixel * 32'h0000a7bd) >> 16);
  assign product_sum  = 7'((product_low + product_high) >> 9);

  always_ff @(posedge gclk) begin
    product_low  <= product_full[31:16];
    product_high <= d_pixel[15:0] * 16'h1e35;
    l_key        <= product_sum[15:9];
    g_key        <= l_key;
    k_key        <= g_key;
  end

  // Valid bits
  logic [127:0] valid;
  logic         leave;

  assign leave = advance && g_valid;

  always_ff @(posedge clk) begin
    if (!rst_n || pass_start)
      valid <= '0;
    else if (leave)
      valid[g_key] <= 1'b1;
  end

  // Entry read as the pixel enters the compare stage
  logic        fresh;
  logic        g_seen;
  logic        g_bypass;
  logic        g_bypass_equal;
  logic [63:0] read_data;

  always_ff @(posedge clk) begin
    if (!rst_n || pass_start)
      fresh <= 1'b0;
    else
      fresh <= advance && l_valid;
  end

  always_ff @(posedge gclk) begin
    g_seen         <= valid[l_key];
    g_bypass       <= g_valid && (l_key == g_key);
    g_bypass_equal <= l_pixel == g_pixel;
  end

  kwle_rf_64x64 u_ram (
    .clk   (clk),
    .ren   (advance && l_valid),
    .raddr (l_key[6:1]),
    .rdata (read_data),
    .wen   (leave),
    .waddr (g_key[6:1]),
    .wdata ({g_pixel, g_pixel}),
    .wmask (g_key[0] ? {{32{1'b1}}, 32'd0} : {32'd0, {32{1'b1}}})
  );

  // Hit, held while the compare stage stalls
  logic equal_low;
  logic equal_high;
  logic hit_now;
  logic hit_held;

  assign equal_low  = read_data[31:0] == g_pixel;
  assign equal_high = read_data[63:32] == g_pixel;
  assign hit_now    = g_bypass ? g_bypass_equal
                               : (g_seen && (g_key[0] ? equal_high : equal_low));

  always_ff @(posedge clk) begin
    if (fresh)
      hit_held <= hit_now;
  end

  always_ff @(posedge gclk) begin
    k_hit <= fresh ? hit_now : hit_held;
  end

endmodule
