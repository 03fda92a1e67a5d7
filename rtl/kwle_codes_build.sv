// Builds the length-limited canonical code of each alphabet and its code-length code.
// The merged counts are streamed from the bank twice, one symbol a cycle: the first
// stream gives each used symbol its initial length and fills the level histogram, which
// is then limited and completed; the second ranks the symbols, assigns final lengths and
// canonical codes and writes the code entries over the counts. The counts of the length
// values then go through the same steps with a limit of 7.
module kwle_codes_build (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         restart,
  input  logic         go,
  output logic         built,

  output logic         mem_ce,
  output logic         mem_we,
  output logic [1:0]   mem_bank,
  output logic [7:0]   mem_addr,
  output logic [63:0]  mem_wdata,
  input  logic [255:0] mem_rdata,

  input  logic         emit_idle,
  output logic         emit_kick,
  output logic [1:0]   emit_bank,
  output logic [7:0]   emit_base,
  output logic [8:0]   emit_count,
  output logic         emit_simple,
  output logic [8:0]   emit_symbol,
  output logic         emit_final,

  output logic         cl_clear,
  output logic         cl_write,
  output logic         cl_single,
  output logic [3:0]   cl_index,
  output logic [2:0]   cl_length,
  output logic [6:0]   cl_code
);

  typedef enum logic [3:0] {
    S_IDLE,
    S_TOTAL_READ,
    S_TOTAL_WAIT,
    S_TOTAL_LOAD,
    S_TOTAL_MSB,
    S_STREAM,
    S_DRAIN,
    S_PREFIX,
    S_REDUCE,
    S_FILL,
    S_CODES,
    S_EMIT_WAIT,
    S_CL_MSB,
    S_KICK
  } state_t;

  function automatic logic [4:0] msb_index(input logic [31:0] value);
    msb_index = '0;
    for (int i = 0; i < 32; i++) begin
      if (value[i]) begin
        msb_index = 5'(i);
      end
    end
  endfunction

  function automatic logic [14:0] reverse15(input logic [14:0] value);
    for (int i = 0; i < 15; i++) begin
      reverse15[i] = value[14 - i];
    end
  endfunction

  state_t       state;
  logic [2:0]   alphabet;
  logic         cl;
  logic         second;
  logic         simple;

  // Alphabet layout
  logic [1:0]   bank;
  logic [7:0]   base;
  logic [8:0]   size;
  logic [1:0]   total_bank;
  logic [7:0]   total_addr;

  always_comb begin
    bank = 2'd1;
    base = 8'd128;
    size = 9'd40;
    case (alphabet)
      3'd0: begin
        bank = 2'd0;
        base = 8'd0;
        size = 9'd408;
      end
      3'd1: begin
        bank = 2'd1;
        base = 8'd0;
        size = 9'd256;
      end
      3'd2: begin
        bank = 2'd2;
        base = 8'd0;
        size = 9'd256;
      end
      3'd3: begin
        bank = 2'd3;
        base = 8'd0;
        size = 9'd256;
      end
      default: begin
      end
    endcase
  end

  assign total_bank = (alphabet == 3'd4) ? 2'd2 : 2'd3;
  assign total_addr = 8'd128 + {5'd0, alphabet};

  // Limits of the current code
  logic [3:0]   limit;
  logic [15:0]  kraft_full;
  logic [8:0]   stream_count;

  assign limit = cl ? 4'd7 : 4'd15;
  assign kraft_full = cl ? 16'd128 : 16'd32768;
  assign stream_count = cl ? 9'd16 : size;

  // Registers of the current code
  logic [31:0]  total;
  logic [4:0]   total_msb;
  logic [15:0]  kraft;
  logic [1:0]   used_count;
  logic [8:0]   single_symbol;
  logic [8:0]   level_count [1:15];
  logic [8:0]   level_rank [1:15];
  logic [14:0]  level_code [1:15];
  logic [8:0]   length_count [0:15];

  // Loop registers
  logic [8:0]   issue_index;
  logic [3:0]   level;
  logic [1:0]   step;
  logic [15:0]  quota;
  logic [8:0]   moved;
  logic [8:0]   running;
  logic [15:0]  code_next;

  // Symbol pipeline
  logic         t1_valid;
  logic [8:0]   t1_index;
  logic         t2_valid;
  logic [8:0]   t2_index;
  logic         s1_valid;
  logic [8:0]   s1_index;
  logic [31:0]  s1_count;
  logic         s2_valid;
  logic [8:0]   s2_index;
  logic [31:0]  s2_count;
  logic [4:0]   s2_shift;
  logic         s2_above;
  logic         s2_used;
  logic         s3_valid;
  logic [8:0]   s3_index;
  logic [3:0]   s3_level;
  logic         s3_used;
  logic         s4_valid;
  logic [8:0]   s4_index;
  logic [8:0]   s4_rank;
  logic         s4_live;
  logic         s5_valid;
  logic [8:0]   s5_index;
  logic [3:0]   s5_length;
  logic         s6_valid;
  logic [8:0]   s6_index;
  logic [3:0]   s6_length;
  logic [14:0]  s6_code;
  logic [31:0]  low_entry;

  // Sequencer decisions
  logic         issue;
  logic         issue_read;
  logic         stream_last;
  logic         pipe_busy;
  logic         single;
  logic         first_start;
  logic         second_start;
  logic         cl_start;
  logic         step_update;
  logic         code_write;

  assign issue = (state == S_STREAM);
  assign issue_read = issue && !cl && !issue_index[0];
  assign stream_last = (issue_index == stream_count - 9'd1);
  assign pipe_busy = t1_valid | t2_valid | s1_valid | s2_valid | s3_valid | s4_valid | s5_valid | s6_valid;
  assign single = (used_count < 2'd2);
  assign first_start = (state == S_TOTAL_MSB) || (state == S_CL_MSB);
  assign second_start = ((state == S_CODES) && (level == 4'd15))
                      || ((state == S_DRAIN) && !pipe_busy && !second && !cl && single);
  assign cl_start = (state == S_EMIT_WAIT) && emit_idle && !simple;
  assign step_update = (step == 2'd2);
  assign code_write = s6_valid && !cl && s6_index[0];

  // Sequencer
  always_ff @(posedge clk) begin
    if (!rst_n || restart) begin
      state <= S_IDLE;
      alphabet <= '0;
      cl <= 1'b0;
      second <= 1'b0;
      simple <= 1'b0;
      issue_index <= '0;
      level <= '0;
      step <= '0;
    end else begin
      case (state)
        S_IDLE: begin
          if (go) begin
            alphabet <= '0;
            state <= S_TOTAL_READ;
          end
        end
        S_TOTAL_READ: begin
          state <= S_TOTAL_WAIT;
        end
        S_TOTAL_WAIT: begin
          state <= S_TOTAL_LOAD;
        end
        S_TOTAL_LOAD: begin
          state <= S_TOTAL_MSB;
        end
        S_TOTAL_MSB, S_CL_MSB: begin
          issue_index <= '0;
          state <= S_STREAM;
        end
        S_STREAM: begin
          issue_index <= issue_index + 9'd1;
          if (stream_last) begin
            state <= S_DRAIN;
          end
        end
        S_DRAIN: begin
          if (!pipe_busy) begin
            if (!second) begin
              if (!cl) begin
                simple <= single;
              end
              if (single && cl) begin
                state <= S_KICK;
              end else if (single) begin
                second <= 1'b1;
                issue_index <= '0;
                state <= S_STREAM;
              end else begin
                level <= 4'd1;
                state <= S_PREFIX;
              end
            end else if (cl) begin
              state <= S_KICK;
            end else begin
              state <= S_EMIT_WAIT;
            end
          end
        end
        S_PREFIX: begin
          level <= level + 4'd1;
          if (level == 4'd15) begin
            level <= limit - 4'd1;
            step <= '0;
            state <= S_REDUCE;
          end
        end
        S_REDUCE: begin
          step <= step + 2'd1;
          if (step == 2'd0 && kraft <= kraft_full) begin
            level <= limit;
            step <= '0;
            state <= S_FILL;
          end else if (step_update) begin
            step <= '0;
            level <= level - 4'd1;
            // One pass is enough: K is at most 2^M plus the number of used symbols, and
            // a pass that moved every level down would at least halve K.
            if (level == 4'd1) begin
              level <= limit;
              state <= S_FILL;
            end
          end
        end
        S_FILL: begin
          step <= step + 2'd1;
          if (step == 2'd0 && kraft == kraft_full) begin
            level <= 4'd1;
            step <= '0;
            state <= S_CODES;
          end else if (step_update) begin
            step <= '0;
            level <= level - 4'd1;
            if (level == 4'd2) begin
              level <= 4'd1;
              state <= S_CODES;
            end
          end
        end
        S_CODES: begin
          level <= level + 4'd1;
          if (level == 4'd15) begin
            second <= 1'b1;
            issue_index <= '0;
            state <= S_STREAM;
          end
        end
        S_EMIT_WAIT: begin
          if (emit_idle) begin
            if (simple) begin
              state <= S_KICK;
            end else begin
              cl <= 1'b1;
              second <= 1'b0;
              state <= S_CL_MSB;
            end
          end
        end
        S_KICK: begin
          cl <= 1'b0;
          second <= 1'b0;
          alphabet <= alphabet + 3'd1;
          if (alphabet == 3'd4) begin
            state <= S_IDLE;
          end else begin
            state <= S_TOTAL_READ;
          end
        end
        default: begin
          state <= S_IDLE;
        end
      endcase
    end
  end

  // Total of the current code
  always_ff @(posedge clk) begin
    if (state == S_TOTAL_LOAD) begin
      total <= mem_rdata[64 * total_bank +: 32];
    end else if (cl_start) begin
      total <= {23'd0, size};
    end
    if (first_start) begin
      total_msb <= msb_index(total);
    end
  end

  // Symbol issue and source
  always_ff @(posedge clk) begin
    if (!rst_n || restart) begin
      t1_valid <= 1'b0;
      t2_valid <= 1'b0;
      s1_valid <= 1'b0;
      s2_valid <= 1'b0;
      s3_valid <= 1'b0;
      s4_valid <= 1'b0;
      s5_valid <= 1'b0;
      s6_valid <= 1'b0;
    end else begin
      t1_valid <= issue;
      t2_valid <= t1_valid;
      s1_valid <= t2_valid;
      s2_valid <= s1_valid;
      s3_valid <= s2_valid;
      s4_valid <= s3_valid && second;
      s5_valid <= s4_valid;
      s6_valid <= s5_valid;
    end
  end

  logic [63:0]  source_word;

  assign source_word = mem_rdata[64 * bank +: 64];

  always_ff @(posedge clk) begin
    t1_index <= issue_index;
    t2_index <= t1_index;
    s1_index <= t2_index;
    if (cl) begin
      s1_count <= {23'd0, length_count[t2_index[3:0]]};
    end else if (t2_index[0]) begin
      s1_count <= source_word[63:32];
    end else begin
      s1_count <= source_word[31:0];
    end
  end

  // Initial length
  logic [5:0]   s1_gap;
  logic [31:0]  s2_aligned;
  logic [5:0]   s2_length;
  logic [3:0]   s2_level;

  assign s1_gap = {1'b0, total_msb} - {1'b0, msb_index(s1_count)};
  assign s2_aligned = s2_count << s2_shift;
  assign s2_length = {1'b0, s2_shift} + {5'd0, (s2_aligned < total)};

  always_comb begin
    if (s2_above || s2_length == 6'd0) begin
      s2_level = 4'd1;
    end else if (s2_length > {2'd0, limit}) begin
      s2_level = limit;
    end else begin
      s2_level = s2_length[3:0];
    end
  end

  always_ff @(posedge clk) begin
    s2_index <= s1_index;
    s2_count <= s1_count;
    s2_shift <= s1_gap[4:0];
    s2_above <= s1_gap[5];
    s2_used <= |s1_count;
    s3_index <= s2_index;
    s3_level <= s2_level;
    s3_used <= s2_used;
  end

  // Rank, final length and canonical code
  logic         s3_count;
  logic         s3_rank;
  logic [3:0]   s4_length;
  logic [14:0]  s6_reversed;
  logic [31:0]  s6_entry;

  assign s3_count = s3_valid && s3_used && !second;
  assign s3_rank = s3_valid && s3_used && second && !(simple && !cl);

  always_comb begin
    s4_length = 4'd1;
    for (int l = 1; l < 15; l++) begin
      if (level_count[l] <= s4_rank) begin
        s4_length = s4_length + 4'd1;
      end
    end
    if (!s4_live) begin
      s4_length = 4'd0;
    end
  end

  assign s6_reversed = reverse15(s6_code) >> (4'd15 - s6_length);
  assign s6_entry = {13'd0, s6_reversed, s6_length};

  always_ff @(posedge clk) begin
    s4_index <= s3_index;
    s4_rank <= rank_read;
    s4_live <= s3_rank;
    s5_index <= s4_index;
    s5_length <= s4_length;
    s6_index <= s5_index;
    s6_length <= s5_length;
    s6_code <= code_read;
    if (s6_valid && !s6_index[0]) begin
      low_entry <= s6_entry;
    end
  end

  // Level histogram, reduce and fill
  logic [8:0]   step_count;
  logic [3:0]   reduce_shift;
  logic [3:0]   fill_shift;
  logic [15:0]  excess;
  logic [15:0]  deficit;
  logic [15:0]  move_weight;

  assign reduce_shift = limit - level - 4'd1;
  assign fill_shift = limit - level;
  assign excess = kraft - kraft_full;
  assign deficit = kraft_full - kraft;
  assign move_weight = (state == S_REDUCE) ? ({7'd0, moved} << reduce_shift) : ({7'd0, moved} << fill_shift);

  always_ff @(posedge clk) begin
    if (state == S_REDUCE && step == 2'd0) begin
      quota <= (excess + (16'd1 << reduce_shift) - 16'd1) >> reduce_shift;
    end else if (state == S_FILL && step == 2'd0) begin
      quota <= deficit >> fill_shift;
    end
    if (quota < {7'd0, step_count}) begin
      moved <= quota[8:0];
    end else begin
      moved <= step_count;
    end
  end

  always_ff @(posedge clk) begin
    if (first_start) begin
      kraft <= '0;
      used_count <= '0;
      single_symbol <= '0;
    end else if (s3_count) begin
      kraft <= kraft + (16'd1 << (limit - s3_level));
      single_symbol <= s3_index;
      if (!used_count[1]) begin
        used_count <= used_count + 2'd1;
      end
    end else if (state == S_REDUCE && step_update) begin
      kraft <= kraft - move_weight;
    end else if (state == S_FILL && step_update) begin
      kraft <= kraft + move_weight;
    end
  end

  // Level count write ports
  logic         count_step;
  logic [3:0]   count_index;
  logic [8:0]   count_addend;
  logic [3:0]   neighbour;
  logic [8:0]   neighbour_count;

  assign count_step = (state == S_REDUCE || state == S_FILL) && step_update;
  assign count_index = s3_count ? s3_level : level;
  assign neighbour = (state == S_REDUCE) ? level + 4'd1 : level - 4'd1;

  always_comb begin
    count_addend = 9'd1;
    if (state == S_CODES) begin
      count_addend = running;
    end else if (count_step) begin
      count_addend = -moved;
    end
  end

  always_comb begin
    step_count = '0;
    neighbour_count = '0;
    for (int l = 1; l <= 15; l++) begin
      if (count_index == 4'(l)) begin
        step_count = level_count[l];
      end
      if (neighbour == 4'(l)) begin
        neighbour_count = level_count[l];
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int l = 1; l <= 15; l++) begin
      if (first_start) begin
        level_count[l] <= '0;
      end else if ((s3_count || count_step || state == S_CODES) && count_index == 4'(l)) begin
        level_count[l] <= step_count + count_addend;
      end else if (count_step && neighbour == 4'(l)) begin
        level_count[l] <= neighbour_count + moved;
      end
    end
  end

  // Rank bases and first codes of each level
  always_ff @(posedge clk) begin
    if (state == S_DRAIN) begin
      running <= '0;
      code_next <= '0;
    end else if (state == S_PREFIX) begin
      running <= running + step_count;
    end else if (state == S_FILL) begin
      running <= '0;
    end else if (state == S_CODES) begin
      running <= running + step_count;
      code_next <= (code_next + {7'd0, step_count}) << 1;
    end
  end

  logic [3:0]   rank_index;
  logic [8:0]   rank_read;
  logic [3:0]   code_index;
  logic [14:0]  code_read;

  assign rank_index = (state == S_PREFIX) ? level : s3_level;
  assign code_index = (state == S_CODES) ? level : s5_length;

  always_comb begin
    rank_read = '0;
    code_read = '0;
    for (int l = 1; l <= 15; l++) begin
      if (rank_index == 4'(l)) begin
        rank_read = level_rank[l];
      end
      if (code_index == 4'(l)) begin
        code_read = level_code[l];
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int l = 1; l <= 15; l++) begin
      if (rank_index == 4'(l)) begin
        if (state == S_PREFIX) begin
          level_rank[l] <= running;
        end else if (s3_rank) begin
          level_rank[l] <= rank_read + 9'd1;
        end
      end
      if (code_index == 4'(l)) begin
        if (state == S_CODES) begin
          level_code[l] <= code_next[14:0];
        end else if (s5_valid) begin
          level_code[l] <= code_read + 15'd1;
        end
      end
    end
  end

  // Histogram of code lengths
  logic [8:0]   length_read;

  always_comb begin
    length_read = '0;
    for (int v = 0; v < 16; v++) begin
      if (s6_length == 4'(v)) begin
        length_read = length_count[v];
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int v = 0; v < 16; v++) begin
      if (second_start && !cl) begin
        length_count[v] <= '0;
      end else if (s6_valid && !cl && s6_length == 4'(v)) begin
        length_count[v] <= length_read + 9'd1;
      end
    end
  end

  // Bank access
  always_comb begin
    mem_ce = (state == S_TOTAL_READ) || issue_read || code_write;
    mem_we = code_write;
    mem_bank = bank;
    mem_addr = base + issue_index[8:1];
    mem_wdata = {s6_entry, low_entry};
    if (state == S_TOTAL_READ) begin
      mem_bank = total_bank;
      mem_addr = total_addr;
    end else if (code_write) begin
      mem_addr = base + s6_index[8:1];
    end
  end

  // Header hand-over
  assign cl_clear = cl_start;
  assign cl_write = (s6_valid && cl) || (state == S_DRAIN && !pipe_busy && !second && cl && single);
  assign cl_single = !second;
  assign cl_index = second ? s6_index[3:0] : single_symbol[3:0];
  assign cl_length = second ? s6_length[2:0] : 3'd1;
  assign cl_code = second ? s6_reversed[6:0] : 7'd0;

  assign emit_kick = (state == S_KICK);
  assign emit_bank = bank;
  assign emit_base = base;
  assign emit_count = size;
  assign emit_simple = simple;
  assign emit_symbol = single_symbol;
  assign emit_final = (alphabet == 3'd4);
  assign built = (state == S_KICK) && (alphabet == 3'd4);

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

  // The second stream reads and writes one bank on alternate cycles; the reduce
  // leaves the code within the limit and the fill makes it complete.
  always_ff @(posedge clk) begin
    if (rst_n && checks_on) begin
      assert (!(issue_read && code_write));
      if (state == S_FILL && step == 2'd0) begin
        assert (kraft <= kraft_full);
      end
      if (state == S_CODES && level == 4'd1) begin
        assert (kraft == kraft_full);
      end
    end
  end

endmodule
