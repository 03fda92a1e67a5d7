// Engine table traffic. The merge reads each table word from two engines a cycle, adds
// the six words half by half and writes the sums and each alphabet's total to the banks.
// The load takes six cycles a word: each engine in turn reads its count word and is
// written the code word in the next cycle, and each returned count times its symbol's
// code length plus extra bits is added to that engine's band size.
module kwle_codes_table (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         restart,
  input  logic [5:0]   band_used,
  input  logic         merge_go,
  output logic         merge_done,
  input  logic         load_go,
  output logic         load_done,

  output logic [5:0]   tbl_req,
  output logic [5:0]   tbl_write,
  output logic [59:0]  tbl_addr,
  output logic [383:0] tbl_wdata,
  input  logic [5:0]   tbl_rvalid,
  input  logic [383:0] tbl_rdata,

  output logic         mem_ce,
  output logic         mem_we,
  output logic [1:0]   mem_bank,
  output logic [7:0]   mem_addr,
  output logic [63:0]  mem_wdata,
  input  logic [255:0] mem_rdata,

  output logic [191:0] band_size
);

  typedef enum logic [2:0] {
    T_IDLE,
    T_MERGE,
    T_MERGE_TAIL,
    T_LOAD,
    T_LOAD_TAIL
  } state_t;

  function automatic logic [63:0] compress_sum(input logic [31:0] a, input logic [31:0] b, input logic [31:0] c);
    compress_sum[31:0] = a ^ b ^ c;
    compress_sum[63:32] = ((a & b) | (a & c) | (b & c)) << 1;
  endfunction

  state_t       state;

  // Merge order: green literals and the length-cache table first, so that each
  // alphabet's words are contiguous.
  logic [2:0]   part;
  logic [6:0]   word;
  logic [2:0]   phase;
  logic [2:0]   part_table;
  logic [6:0]   part_last;
  logic [1:0]   part_bank;
  logic         part_high;

  always_comb begin
    part_table = 3'd5;
    part_last = 7'd19;
    part_bank = 2'd1;
    part_high = 1'b1;
    if (state == T_LOAD || state == T_LOAD_TAIL) begin
      part_table = part;
      case (part)
        3'd0: begin
          part_last = 7'd127;
          part_bank = 2'd0;
          part_high = 1'b0;
        end
        3'd1: begin
          part_last = 7'd127;
          part_bank = 2'd1;
          part_high = 1'b0;
        end
        3'd2: begin
          part_last = 7'd127;
          part_bank = 2'd2;
          part_high = 1'b0;
        end
        3'd3: begin
          part_last = 7'd127;
          part_bank = 2'd3;
          part_high = 1'b0;
        end
        3'd4: begin
          part_last = 7'd75;
          part_bank = 2'd0;
          part_high = 1'b1;
        end
        default: begin
        end
      endcase
    end else begin
      case (part)
        3'd0: begin
          part_table = 3'd0;
          part_last = 7'd127;
          part_bank = 2'd0;
          part_high = 1'b0;
        end
        3'd1: begin
          part_table = 3'd4;
          part_last = 7'd75;
          part_bank = 2'd0;
          part_high = 1'b1;
        end
        3'd2: begin
          part_table = 3'd1;
          part_last = 7'd127;
          part_bank = 2'd1;
          part_high = 1'b0;
        end
        3'd3: begin
          part_table = 3'd2;
          part_last = 7'd127;
          part_bank = 2'd2;
          part_high = 1'b0;
        end
        3'd4: begin
          part_table = 3'd3;
          part_last = 7'd127;
          part_bank = 2'd3;
          part_high = 1'b0;
        end
        default: begin
        end
      endcase
    end
  end

  logic         last_part;
  logic         last_word;
  logic         last_phase;

  assign last_part = (part == 3'd5);
  assign last_word = (word == part_last);
  assign last_phase = (state == T_MERGE) ? (phase == 3'd2) : (phase == 3'd5);

  // Request sequencer
  logic         prologue;

  always_ff @(posedge clk) begin
    if (!rst_n || restart) begin
      state <= T_IDLE;
      part <= '0;
      word <= '0;
      phase <= '0;
      prologue <= 1'b0;
    end else begin
      case (state)
        T_IDLE: begin
          part <= '0;
          word <= '0;
          if (merge_go) begin
            phase <= '0;
            state <= T_MERGE;
          end else if (load_go) begin
            phase <= 3'd5;
            prologue <= 1'b1;
            state <= T_LOAD;
          end
        end
        T_MERGE, T_LOAD: begin
          phase <= phase + 3'd1;
          if (last_phase) begin
            phase <= '0;
            prologue <= 1'b0;
            if (!prologue) begin
              word <= word + 7'd1;
              if (last_word) begin
                word <= '0;
                part <= part + 3'd1;
                if (last_part) begin
                  part <= 3'd5;
                  word <= 7'd19;
                  state <= (state == T_MERGE) ? T_MERGE_TAIL : T_LOAD_TAIL;
                end
              end
            end
          end
        end
        T_MERGE_TAIL: begin
          if (merge_done) begin
            state <= T_IDLE;
          end
        end
        T_LOAD_TAIL: begin
          phase <= phase + 3'd1;
          if (phase == 3'd5) begin
            state <= T_IDLE;
          end
        end
        default: begin
          state <= T_IDLE;
        end
      endcase
    end
  end

  // Engine requests
  logic [6:0]   last_word_addr;
  logic [2:0]   last_word_table;
  logic [63:0]  code_word;

  always_ff @(posedge clk) begin
    if (!rst_n || restart) begin
      tbl_req <= '0;
      tbl_write <= '0;
    end else begin
      for (int e = 0; e < 6; e++) begin
        tbl_req[e] <= 1'b0;
        tbl_write[e] <= 1'b0;
        tbl_addr[10 * e +: 10] <= {part_table, word};
        if (state == T_MERGE) begin
          tbl_req[e] <= band_used[e] && (phase == 3'(e / 2));
        end else if (state == T_LOAD && !prologue && phase == 3'(e)) begin
          tbl_req[e] <= band_used[e];
        end else if (state == T_LOAD && !prologue && phase == 3'(e + 1)) begin
          tbl_req[e] <= band_used[e];
          tbl_write[e] <= 1'b1;
        end else if (e == 5 && phase == 3'd0 && (state == T_LOAD_TAIL || (state == T_LOAD && !prologue && (part != 3'd0 || word != 7'd0)))) begin
          tbl_req[e] <= band_used[e];
          tbl_write[e] <= 1'b1;
          tbl_addr[10 * e +: 10] <= {last_word_table, last_word_addr};
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    if (phase == 3'd5) begin
      last_word_table <= part_table;
      last_word_addr <= word;
    end
  end

  assign tbl_wdata = {6{code_word}};

  // Returned words
  logic [5:0]   read_delay [1:3];
  logic [63:0]  even_word;
  logic [63:0]  odd_word;
  logic [5:0]   word_engine;
  logic         merge_tag [0:3];
  logic         merge_first [0:3];
  logic         merge_final [0:3];

  // Reads in flight at a restart still return; their words are ignored.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      for (int d = 1; d <= 3; d++) begin
        read_delay[d] <= '0;
      end
      word_engine <= '0;
    end else begin
      read_delay[1] <= tbl_req & ~tbl_write;
      read_delay[2] <= read_delay[1];
      read_delay[3] <= read_delay[2];
      word_engine <= read_delay[3];
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n || restart) begin
      for (int d = 0; d <= 3; d++) begin
        merge_tag[d] <= 1'b0;
      end
    end else begin
      merge_tag[0] <= (state == T_MERGE);
      for (int d = 1; d <= 3; d++) begin
        merge_tag[d] <= merge_tag[d - 1];
      end
    end
  end

  always_ff @(posedge clk) begin
    merge_first[0] <= (phase == 3'd0);
    merge_final[0] <= (phase == 3'd2);
    for (int d = 1; d <= 3; d++) begin
      merge_first[d] <= merge_first[d - 1];
      merge_final[d] <= merge_final[d - 1];
    end
  end

  always_ff @(posedge clk) begin
    even_word <= '0;
    odd_word <= '0;
    for (int e = 0; e < 6; e += 2) begin
      if (read_delay[3][e]) begin
        even_word <= tbl_rdata[64 * e +: 64];
      end
      if (read_delay[3][e + 1]) begin
        odd_word <= tbl_rdata[64 * (e + 1) +: 64];
      end
    end
  end

  // Merge sums and totals
  logic         sum_valid;
  logic         sum_first;
  logic         sum_final;
  logic [63:0]  sum_word;
  logic         sum_done;
  logic [31:0]  total;
  logic         total_write;
  logic [2:0]   write_part;
  logic [6:0]   write_word;
  logic [2:0]   write_part_alphabet;
  logic         write_part_end;
  logic [7:0]   write_addr;
  logic [1:0]   write_bank;
  logic         write_last;

  always_ff @(posedge clk) begin
    if (!rst_n || restart) begin
      sum_valid <= 1'b0;
      sum_done <= 1'b0;
    end else begin
      sum_valid <= merge_tag[3];
      sum_done <= sum_valid && sum_final;
    end
  end

  always_ff @(posedge clk) begin
    sum_first <= merge_first[3];
    sum_final <= merge_final[3];
    if (sum_valid) begin
      if (sum_first) begin
        sum_word[31:0] <= even_word[31:0] + odd_word[31:0];
        sum_word[63:32] <= even_word[63:32] + odd_word[63:32];
      end else begin
        sum_word[31:0] <= sum_word[31:0] + even_word[31:0] + odd_word[31:0];
        sum_word[63:32] <= sum_word[63:32] + even_word[63:32] + odd_word[63:32];
      end
    end
  end

  // Merge write order
  always_comb begin
    write_bank = 2'd1;
    write_addr = {1'b1, write_word};
    write_part_alphabet = 3'd4;
    write_part_end = (write_word == 7'd19);
    case (write_part)
      3'd0: begin
        write_bank = 2'd0;
        write_addr = {1'b0, write_word};
        write_part_alphabet = 3'd0;
        write_part_end = 1'b0;
      end
      3'd1: begin
        write_bank = 2'd0;
        write_addr = {1'b1, write_word};
        write_part_alphabet = 3'd0;
        write_part_end = (write_word == 7'd75);
      end
      3'd2: begin
        write_bank = 2'd1;
        write_addr = {1'b0, write_word};
        write_part_alphabet = 3'd1;
        write_part_end = (write_word == 7'd127);
      end
      3'd3: begin
        write_bank = 2'd2;
        write_addr = {1'b0, write_word};
        write_part_alphabet = 3'd2;
        write_part_end = (write_word == 7'd127);
      end
      3'd4: begin
        write_bank = 2'd3;
        write_addr = {1'b0, write_word};
        write_part_alphabet = 3'd3;
        write_part_end = (write_word == 7'd127);
      end
      default: begin
      end
    endcase
  end

  assign write_last = (write_part == 3'd0) ? (write_word == 7'd127) : write_part_end;

  logic [2:0]   total_alphabet;

  always_ff @(posedge clk) begin
    if (!rst_n || restart) begin
      write_part <= '0;
      write_word <= '0;
      total <= '0;
      total_write <= 1'b0;
      total_alphabet <= '0;
      merge_done <= 1'b0;
    end else begin
      merge_done <= total_write && (total_alphabet == 3'd4);
      total_write <= sum_done && write_part_end;
      if (merge_go) begin
        write_part <= '0;
        write_word <= '0;
        total <= '0;
      end else if (sum_done) begin
        total <= total + sum_word[31:0] + sum_word[63:32];
        total_alphabet <= write_part_alphabet;
        write_word <= write_word + 7'd1;
        if (write_last) begin
          write_word <= '0;
          write_part <= write_part + 3'd1;
        end
      end else if (total_write) begin
        total <= '0;
      end
    end
  end

  // Load: code words and factors
  logic [7:0]   load_addr;
  logic [1:0]   load_bank;
  logic         load_fetch;
  logic [5:0]   factor [0:1];
  logic [7:0]   entry_index [0:1];
  logic [4:0]   extra [0:1];
  logic         prefix_table;

  assign load_fetch = (state == T_LOAD) && (phase == 3'd5) && !(last_part && last_word && !prologue);

  always_comb begin
    load_bank = part_bank;
    load_addr = {part_high, word};
    if (!prologue) begin
      if (last_word) begin
        case (part)
          3'd0: begin
            load_bank = 2'd1;
          end
          3'd1: begin
            load_bank = 2'd2;
          end
          3'd2: begin
            load_bank = 2'd3;
          end
          3'd3: begin
            load_bank = 2'd0;
          end
          default: begin
            load_bank = 2'd1;
          end
        endcase
        load_addr = {(part >= 3'd3), 7'd0};
      end else begin
        load_addr = {part_high, word + 7'd1};
      end
    end
  end

  logic [1:0]   code_bank;

  always_ff @(posedge clk) begin
    if (load_fetch) begin
      code_bank <= load_bank;
    end
    if (state == T_LOAD && phase == 3'd1) begin
      code_word <= mem_rdata[64 * code_bank +: 64];
    end
  end

  assign prefix_table = (part_table == 3'd5) || (part_table == 3'd4 && word < 7'd12);

  always_comb begin
    for (int h = 0; h < 2; h++) begin
      entry_index[h] = {word, 1'(h)};
      extra[h] = '0;
      if (prefix_table && entry_index[h] >= 8'd4) begin
        extra[h] = 5'((entry_index[h] - 8'd2) >> 1);
      end
    end
  end

  always_ff @(posedge clk) begin
    if (phase == 3'd4) begin
      factor[0] <= {2'd0, code_word[3:0]} + {1'b0, extra[0]};
      factor[1] <= {2'd0, code_word[35:32]} + {1'b0, extra[1]};
    end
  end

  // Band size accumulation
  logic [63:0]  count_word;
  logic [31:0]  partial [0:11];
  logic [63:0]  level_a [0:3];
  logic [63:0]  level_b [0:1];
  logic [63:0]  level_c [0:1];
  logic [63:0]  level_d;
  logic [63:0]  level_e;
  logic [31:0]  product_sum;
  logic [31:0]  product_carry;
  logic [5:0]   product_engine;
  logic [31:0]  size_select;
  logic [63:0]  size_pair;

  assign count_word = even_word | odd_word;

  always_comb begin
    for (int k = 0; k < 6; k++) begin
      partial[k] = factor[0][k] ? (count_word[31:0] << k) : 32'd0;
      partial[k + 6] = factor[1][k] ? (count_word[63:32] << k) : 32'd0;
    end
    for (int g = 0; g < 4; g++) begin
      level_a[g] = compress_sum(partial[3 * g], partial[3 * g + 1], partial[3 * g + 2]);
    end
    level_b[0] = compress_sum(level_a[0][31:0], level_a[0][63:32], level_a[1][31:0]);
    level_b[1] = compress_sum(level_a[1][63:32], level_a[2][31:0], level_a[2][63:32]);
    level_c[0] = compress_sum(level_b[0][31:0], level_b[0][63:32], level_b[1][31:0]);
    level_c[1] = compress_sum(level_b[1][63:32], level_a[3][31:0], level_a[3][63:32]);
    level_d = compress_sum(level_c[0][31:0], level_c[0][63:32], level_c[1][31:0]);
    level_e = compress_sum(level_d[31:0], level_d[63:32], level_c[1][63:32]);
  end

  always_ff @(posedge clk) begin
    product_sum <= level_e[31:0];
    product_carry <= level_e[63:32];
  end

  always_comb begin
    size_select = '0;
    for (int e = 0; e < 6; e++) begin
      if (product_engine[e]) begin
        size_select = size_select | band_size[32 * e +: 32];
      end
    end
  end

  assign size_pair = compress_sum(size_select, product_sum, product_carry);

  always_ff @(posedge clk) begin
    if (!rst_n || restart) begin
      product_engine <= '0;
      band_size <= '0;
      load_done <= 1'b0;
    end else begin
      product_engine <= (state == T_MERGE_TAIL || state == T_MERGE) ? 6'd0 : word_engine;
      load_done <= (state == T_LOAD_TAIL) && (phase == 3'd5);
      if (load_go) begin
        band_size <= '0;
      end else begin
        for (int e = 0; e < 6; e++) begin
          if (product_engine[e]) begin
            band_size[32 * e +: 32] <= size_pair[31:0] + size_pair[63:32];
          end
        end
      end
    end
  end

  // Bank access
  always_comb begin
    mem_ce = sum_done || total_write || load_fetch;
    mem_we = sum_done || total_write;
    mem_bank = write_bank;
    mem_addr = write_addr;
    mem_wdata = sum_word;
    if (total_write) begin
      mem_bank = (total_alphabet == 3'd4) ? 2'd2 : 2'd3;
      mem_addr = 8'd128 + {5'd0, total_alphabet};
      mem_wdata = {32'd0, total};
    end else if (load_fetch) begin
      mem_bank = load_bank;
      mem_addr = load_addr;
    end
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

  // Engines answer exactly three cycles after each read.
  always_ff @(posedge clk) begin
    if (rst_n && checks_on) begin
      assert (tbl_rvalid == read_delay[3]);
    end
  end

endmodule
