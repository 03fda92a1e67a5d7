// Compression engine: codes one row band of the image. The front half turns
// the pixel stream into tokens (literal, cache index or copy); the back half
// maps them to symbols, counts them in pass one and packs their codes into
// output words in pass two.
module kwle_engine #(
  parameter int         WAYS             = 4,
  parameter int         FAR_CANDIDATES   = 2,
  parameter int         WIDEN_CANDIDATES = 4,
  parameter int         WIDEN_RUN        = 5,
  parameter int         NARROW_RUN       = 12,
  parameter int         SKIP_RUN         = 64,
  parameter int         EARLY_WORDS      = 1,
  parameter logic [4:0] BANK_FOLD        = 5'h01,
  parameter logic [9:0] BANK_FOLD_HIGH   = 10'h000
) (
  input  logic         clk,
  input  logic         rst_n,
  input  logic [11:0]  cfg_width,
  input  logic         cfg_pass,
  input  logic [6:0]   cfg_bit_phase,
  input  logic         cfg_start,
  input  logic         pix_valid,
  input  logic [255:0] pix_data,
  input  logic         pix_prime,
  input  logic         pix_last,
  output logic         pix_credit,
  input  logic         tbl_req,
  input  logic         tbl_write,
  input  logic [9:0]   tbl_addr,
  input  logic [63:0]  tbl_wdata,
  output logic         tbl_rvalid,
  output logic [63:0]  tbl_rdata,
  output logic         bits_valid,
  output logic [127:0] bits_data,
  output logic         bits_first,
  output logic         bits_last,
  input  logic         bits_credit,
  output logic         done,
  input  logic         scan_en,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [3:0]   scan_in,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic [3:0]   scan_out
);

  // Registered reset
  logic rst_q;

  always_ff @(posedge clk)
    rst_q <= rst_n;

  // Scan chains are stitched in layout, which connects scan_in there
  assign scan_out = 4'd0;

  // Pass control
  logic        pass_start;
  logic        pass_two;
  logic [11:0] width;
  logic [6:0]  bit_phase;
  logic        stats_end;
  logic        pack_end;

  // Pipeline control
  logic running;
  logic feed;
  logic front_idle;
  logic hold;
  logic bucket_stall_next;
  logic skip_bucket;
  logic history_stall_next;
  logic stall_next;

  assign stall_next = bucket_stall_next || history_stall_next;

  // Input stage
  logic        in_valid;
  logic [31:0] in_pixel;
  logic        in_prime;
  logic        in_last;
  logic [11:0] in_position;
  logic        in_far;

  // Candidate stage
  logic [31:0] d_pixel;
  logic        e_valid;
  logic [31:0] e_pixel;
  logic        e_prime;
  logic        e_last;
  logic [11:0] e_position;
  logic        e_far;
  logic        e_hashed;
  logic [3:0]  e_tag;
  logic [63:0] e_entries;

  // Early first words
  logic [WAYS-1:0]       e_fetch;
  logic [WAYS-1:0][11:0] e_candidate;

  // Compare stage
  logic                  l_valid;
  logic [31:0]           l_pixel;
  logic [11:0]           l_position;
  logic                  l_far;
  logic [WAYS-1:0]       l_fetch;
  logic [WAYS-1:0][11:0] l_candidate;
  logic                  g_valid;
  logic [31:0]           g_pixel;
  logic [11:0]           g_position;
  logic                  g_far;
  logic [WAYS-1:0]       g_take;
  logic [WAYS-1:0]       next_take;
  logic [7:0]            eq_window;
  logic                  eq_above;
  logic [WAYS-1:0]       eq_way;
  logic [31:0]           k_pixel;
  logic                  k_hit;
  logic [6:0]            k_key;

  // Tokens
  logic        tok0_valid;
  logic [1:0]  tok0_kind;
  logic [31:0] tok0_argb;
  logic [6:0]  tok0_key;
  logic [12:0] tok0_len;
  logic [11:0] tok0_dist;
  logic        tok1_valid;
  logic [1:0]  tok1_kind;
  logic [31:0] tok1_argb;
  logic [6:0]  tok1_key;
  logic [12:0] tok1_len;
  logic [11:0] tok1_dist;
  logic        tok_end;

  // Symbols and codes
  logic        sym_valid;
  logic        sym_end;
  logic [5:0]  sym_use;
  logic [31:0] sym_pixel;
  logic [7:0]  sym_lencache;
  logic [5:0]  sym_dist;
  logic [9:0]  sym_len_extra;
  logic [3:0]  sym_len_extra_bits;
  logic [9:0]  sym_dist_extra;
  logic [3:0]  sym_dist_extra_bits;
  logic        symbol_stall;
  logic        code_valid;
  logic        code_end;
  logic [59:0] code_data;
  logic [15:0] code_length;
  logic        pack_stall;

  kwle_inbuf u_inbuf (
    .clk         (clk),
    .rst_n       (rst_q),
    .scan_en     (scan_en),
    .pass_start  (pass_start),
    .running     (running),
    .hold        (hold),
    .stall_next  (stall_next),
    .front_idle  (front_idle),
    .feed        (feed),
    .pix_valid   (pix_valid),
    .pix_data    (pix_data),
    .pix_prime   (pix_prime),
    .pix_last    (pix_last),
    .pix_credit  (pix_credit),
    .in_valid    (in_valid),
    .in_pixel    (in_pixel),
    .in_prime    (in_prime),
    .in_last     (in_last),
    .in_position (in_position),
    .in_far      (in_far)
  );

  kwle_hash #(
    .WAYS (WAYS)
  ) u_hash (
    .clk               (clk),
    .rst_n             (rst_q),
    .scan_en           (scan_en),
    .pass_start        (pass_start),
    .hold              (hold),
    .stall_next        (stall_next),
    .feed              (feed),
    .running           (running),
    .bucket_stall_next (bucket_stall_next),
    .skip_bucket       (skip_bucket),
    .in_valid          (in_valid),
    .in_pixel          (in_pixel),
    .in_prime          (in_prime),
    .in_last           (in_last),
    .in_position       (in_position),
    .in_far            (in_far),
    .d_pixel           (d_pixel),
    .e_valid           (e_valid),
    .e_pixel           (e_pixel),
    .e_prime           (e_prime),
    .e_last            (e_last),
    .e_position        (e_position),
    .e_far             (e_far),
    .e_hashed          (e_hashed),
    .e_tag             (e_tag),
    .e_entries         (e_entries)
  );

  kwle_history #(
    .WAYS           (WAYS),
    .EARLY_WORDS    (EARLY_WORDS),
    .BANK_FOLD      (BANK_FOLD),
    .BANK_FOLD_HIGH (BANK_FOLD_HIGH)
  ) u_history (
    .clk                (clk),
    .rst_n              (rst_q),
    .scan_en            (scan_en),
    .pass_start         (pass_start),
    .hold               (hold),
    .stall_next         (stall_next),
    .feed               (feed),
    .width              (width),
    .history_stall_next (history_stall_next),
    .d_pixel            (d_pixel),
    .e_pixel            (e_pixel),
    .e_fetch            (e_fetch),
    .e_candidate        (e_candidate),
    .l_valid            (l_valid),
    .l_pixel            (l_pixel),
    .l_position         (l_position),
    .l_far              (l_far),
    .l_fetch            (l_fetch),
    .l_candidate        (l_candidate),
    .g_valid            (g_valid),
    .g_pixel            (g_pixel),
    .g_position         (g_position),
    .g_far              (g_far),
    .g_take             (g_take),
    .next_take          (next_take),
    .eq_window          (eq_window),
    .eq_above           (eq_above),
    .eq_way             (eq_way),
    .left_pixel         (k_pixel)
  );

  kwle_match #(
    .WAYS             (WAYS),
    .FAR_CANDIDATES   (FAR_CANDIDATES),
    .WIDEN_CANDIDATES (WIDEN_CANDIDATES),
    .WIDEN_RUN        (WIDEN_RUN),
    .NARROW_RUN       (NARROW_RUN),
    .SKIP_RUN         (SKIP_RUN)
  ) u_match (
    .clk         (clk),
    .rst_n       (rst_q),
    .scan_en     (scan_en),
    .pass_start  (pass_start),
    .hold        (hold),
    .stall_next  (stall_next),
    .feed        (feed),
    .width       (width),
    .front_idle  (front_idle),
    .e_valid     (e_valid),
    .e_pixel     (e_pixel),
    .e_prime     (e_prime),
    .e_last      (e_last),
    .e_position  (e_position),
    .e_far       (e_far),
    .e_hashed    (e_hashed),
    .e_tag       (e_tag),
    .e_entries   (e_entries),
    .skip_bucket (skip_bucket),
    .e_fetch     (e_fetch),
    .e_candidate (e_candidate),
    .l_valid     (l_valid),
    .l_pixel     (l_pixel),
    .l_position  (l_position),
    .l_far       (l_far),
    .l_fetch     (l_fetch),
    .l_candidate (l_candidate),
    .g_valid     (g_valid),
    .g_pixel     (g_pixel),
    .g_position  (g_position),
    .g_far       (g_far),
    .g_take      (g_take),
    .next_take   (next_take),
    .eq_window   (eq_window),
    .eq_above    (eq_above),
    .eq_way      (eq_way),
    .k_pixel     (k_pixel),
    .k_hit       (k_hit),
    .k_key       (k_key),
    .tok0_valid  (tok0_valid),
    .tok0_kind   (tok0_kind),
    .tok0_argb   (tok0_argb),
    .tok0_key    (tok0_key),
    .tok0_len    (tok0_len),
    .tok0_dist   (tok0_dist),
    .tok1_valid  (tok1_valid),
    .tok1_kind   (tok1_kind),
    .tok1_argb   (tok1_argb),
    .tok1_key    (tok1_key),
    .tok1_len    (tok1_len),
    .tok1_dist   (tok1_dist),
    .tok_end     (tok_end)
  );

  kwle_cache u_cache (
    .clk        (clk),
    .rst_n      (rst_q),
    .scan_en    (scan_en),
    .pass_start (pass_start),
    .hold       (hold),
    .stall_next (stall_next),
    .feed       (feed),
    .d_pixel    (d_pixel),
    .l_valid    (l_valid),
    .l_pixel    (l_pixel),
    .g_valid    (g_valid),
    .g_pixel    (g_pixel),
    .k_hit      (k_hit),
    .k_key      (k_key)
  );

  kwle_ctrl u_ctrl (
    .clk           (clk),
    .rst_n         (rst_q),
    .cfg_start     (cfg_start),
    .cfg_pass      (cfg_pass),
    .cfg_width     (cfg_width),
    .cfg_bit_phase (cfg_bit_phase),
    .stats_end     (stats_end),
    .pack_end      (pack_end),
    .pass_start    (pass_start),
    .pass_two      (pass_two),
    .width         (width),
    .bit_phase     (bit_phase),
    .done          (done)
  );

  kwle_symbol u_symbol (
    .clk                 (clk),
    .rst_n               (rst_q),
    .pass_start          (pass_start),
    .width               (width),
    .tok0_valid          (tok0_valid),
    .tok0_kind           (tok0_kind),
    .tok0_argb           (tok0_argb),
    .tok0_key            (tok0_key),
    .tok0_len            (tok0_len),
    .tok0_dist           (tok0_dist),
    .tok1_valid          (tok1_valid),
    .tok1_kind           (tok1_kind),
    .tok1_argb           (tok1_argb),
    .tok1_key            (tok1_key),
    .tok1_len            (tok1_len),
    .tok1_dist           (tok1_dist),
    .tok_end             (tok_end),
    .hold                (hold),
    .stall               (symbol_stall),
    .sym_valid           (sym_valid),
    .sym_end             (sym_end),
    .sym_use             (sym_use),
    .sym_pixel           (sym_pixel),
    .sym_lencache        (sym_lencache),
    .sym_dist            (sym_dist),
    .sym_len_extra       (sym_len_extra),
    .sym_len_extra_bits  (sym_len_extra_bits),
    .sym_dist_extra      (sym_dist_extra),
    .sym_dist_extra_bits (sym_dist_extra_bits)
  );

  kwle_stats u_stats (
    .clk                 (clk),
    .rst_n               (rst_q),
    .pass_start          (pass_start),
    .pass_two            (pass_two),
    .sym_valid           (sym_valid),
    .sym_end             (sym_end),
    .sym_use             (sym_use),
    .sym_pixel           (sym_pixel),
    .sym_lencache        (sym_lencache),
    .sym_dist            (sym_dist),
    .sym_len_extra       (sym_len_extra),
    .sym_len_extra_bits  (sym_len_extra_bits),
    .sym_dist_extra      (sym_dist_extra),
    .sym_dist_extra_bits (sym_dist_extra_bits),
    .symbol_stall        (symbol_stall),
    .code_valid          (code_valid),
    .code_end            (code_end),
    .code_data           (code_data),
    .code_length         (code_length),
    .pack_stall          (pack_stall),
    .stats_end           (stats_end),
    .tbl_req             (tbl_req),
    .tbl_write           (tbl_write),
    .tbl_addr            (tbl_addr),
    .tbl_wdata           (tbl_wdata),
    .tbl_rvalid          (tbl_rvalid),
    .tbl_rdata           (tbl_rdata)
  );

  kwle_pack u_pack (
    .clk         (clk),
    .rst_n       (rst_q),
    .pass_start  (pass_start),
    .bit_phase   (bit_phase),
    .code_valid  (code_valid),
    .code_end    (code_end),
    .code_data   (code_data),
    .code_length (code_length),
    .pack_stall  (pack_stall),
    .bits_valid  (bits_valid),
    .bits_data   (bits_data),
    .bits_first  (bits_first),
    .bits_last   (bits_last),
    .bits_credit (bits_credit),
    .pack_end    (pack_end)
  );

endmodule
