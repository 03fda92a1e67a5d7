// Symbol mapper. The chooser's tokens enter an eight-entry queue, up to two a cycle, and leave
// it one a cycle into a four-stage pipeline that yields the table entries of each symbol: the
// literal's channels, the cache index, or the length and distance prefixes with their extra
// bits. A distance becomes a plane code by comparing it with the first eight multiples of the
// width, so no division is needed. Every stage holds while stall is 1.
module kwle_symbol (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        pass_start,
  input  logic [11:0] width,
  input  logic        tok0_valid,
  input  logic [1:0]  tok0_kind,
  input  logic [31:0] tok0_argb,
  input  logic [6:0]  tok0_key,
  input  logic [12:0] tok0_len,
  input  logic [11:0] tok0_dist,
  input  logic        tok1_valid,
  input  logic [1:0]  tok1_kind,
  input  logic [31:0] tok1_argb,
  input  logic [6:0]  tok1_key,
  input  logic [12:0] tok1_len,
  input  logic [11:0] tok1_dist,
  input  logic        tok_end,
  output logic        hold,
  input  logic        stall,
  output logic        sym_valid,
  output logic        sym_end,
  output logic [5:0]  sym_use,
  output logic [31:0] sym_pixel,
  output logic [7:0]  sym_lencache,
  output logic [5:0]  sym_dist,
  output logic [9:0]  sym_len_extra,
  output logic [3:0]  sym_len_extra_bits,
  output logic [9:0]  sym_dist_extra,
  output logic [3:0]  sym_dist_extra_bits
);

  import kwle_tables_pkg::plane_inverse;

  localparam int DEPTH = 8;

  // Token kinds; the end of the band travels through the queue as a fourth kind
  localparam logic [1:0] LITERAL  = 2'd0;
  localparam logic [1:0] CACHE    = 2'd1;
  localparam logic [1:0] COPY     = 2'd2;
  localparam logic [1:0] BAND_END = 2'd3;

  typedef struct packed {
    logic [1:0]  kind;
    logic [31:0] payload;
  } entry_t;

  typedef struct packed {
    logic [4:0] prefix;
    logic [3:0] extra_bits;
    logic [9:0] extra;
  } prefix_t;

  // Literal: the pixel; cache: the key; copy: length and distance
  function automatic entry_t token_entry(input logic [1:0] kind, input logic [31:0] argb,
                                         input logic [6:0] key, input logic [12:0] length,
                                         input logic [11:0] distance);
    entry_t entry;
    entry.kind = kind;
    case (kind)
      CACHE:   entry.payload = {25'd0, key};
      COPY:    entry.payload = {7'd0, length, distance};
      default: entry.payload = argb;
    endcase
    return entry;
  endfunction

  // Prefix and extra bits of a value, given the value minus one
  function automatic prefix_t prefix_split(input logic [11:0] value_less);
    prefix_t    result;
    logic [3:0] top;
    top = 4'd0;
    for (int i = 2; i < 12; i++) begin
      if (value_less[i]) begin
        top = 4'(i);
      end
    end
    if (top == 4'd0) begin
      result.prefix     = {3'd0, value_less[1:0]};
      result.extra_bits = 4'd0;
      result.extra      = 10'd0;
    end else begin
      result.prefix     = {top, value_less[top - 4'd1]};
      result.extra_bits = top - 4'd1;
      result.extra      = value_less[9:0] & ~(10'h3ff << (top - 4'd1));
    end
    return result;
  endfunction

  // Queue
  entry_t       queue [DEPTH];
  entry_t       first_entry;
  entry_t       second_entry;
  entry_t       end_entry;
  logic [2:0]   write_ptr;
  logic [2:0]   read_ptr;
  logic [3:0]   count;
  logic [3:0]   count_next;
  logic [1:0]   push_count;
  logic         pop;
  logic [DEPTH-1:0] write_first;
  logic [DEPTH-1:0] write_second;
  logic [DEPTH-1:0] write_third;

  assign end_entry    = '{kind: BAND_END, payload: 32'd0};
  assign first_entry  = tok0_valid ? token_entry(tok0_kind, tok0_argb, tok0_key, tok0_len, tok0_dist)
                                   : end_entry;
  assign second_entry = tok1_valid ? token_entry(tok1_kind, tok1_argb, tok1_key, tok1_len, tok1_dist)
                                   : end_entry;
  assign push_count   = 2'(tok0_valid) + 2'(tok1_valid) + 2'(tok_end);
  assign pop          = !stall && count != 4'd0;
  assign count_next   = count + 4'(push_count) - 4'(pop);

  always_comb begin
    for (int i = 0; i < DEPTH; i++) begin
      write_first[i]  = 3'(i) == write_ptr && push_count != 2'd0;
      write_second[i] = 3'(i) == write_ptr + 3'd1 && push_count > 2'd1;
      write_third[i]  = 3'(i) == write_ptr + 3'd2 && push_count == 2'd3;
    end
  end

  always_ff @(posedge clk) begin
    for (int i = 0; i < DEPTH; i++) begin
      if (write_first[i]) begin
        queue[i] <= first_entry;
      end else if (write_second[i]) begin
        queue[i] <= second_entry;
      end else if (write_third[i]) begin
        queue[i] <= end_entry;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n || pass_start) begin
      write_ptr <= 3'd0;
      read_ptr  <= 3'd0;
      count     <= 4'd0;
      hold      <= 1'b0;
    end else begin
      write_ptr <= write_ptr + 3'(push_count);
      read_ptr  <= read_ptr + 3'(pop);
      count     <= count_next;
      hold      <= count_next > 4'(DEPTH - 4);
    end
  end

  // Width multiples
  // multiple[k] is k*W/8; W is a multiple of 8, so k*W has three zero low bits.
  logic [8:0]  eighth;
  logic [11:0] multiple_3;
  logic [11:0] multiple_5;
  logic [11:0] multiple_7;
  logic [11:0] multiple [9];

  assign eighth = width[11:3];

  always_ff @(posedge clk) begin
    multiple_3 <= {3'd0, eighth} + {2'd0, eighth, 1'b0};
    multiple_5 <= {3'd0, eighth} + {1'd0, eighth, 2'b0};
    multiple_7 <= {eighth, 3'b0} - {3'd0, eighth};
  end

  assign multiple[0] = 12'd0;
  assign multiple[1] = {3'd0, eighth};
  assign multiple[2] = {2'd0, eighth, 1'b0};
  assign multiple[3] = multiple_3;
  assign multiple[4] = {1'd0, eighth, 2'b0};
  assign multiple[5] = multiple_5;
  assign multiple[6] = {multiple_3[10:0], 1'b0};
  assign multiple[7] = multiple_7;
  assign multiple[8] = {eighth, 3'b0};

  // Stage 0: queue head
  logic   p0_valid;
  entry_t p0;

  always_ff @(posedge clk) begin
    if (!rst_n || pass_start) begin
      p0_valid <= 1'b0;
    end else if (!stall) begin
      p0_valid <= count != 4'd0;
    end
  end

  always_ff @(posedge clk) begin
    if (!stall) begin
      p0 <= queue[read_ptr];
    end
  end

  // Stage 1: row and column of the distance
  // With y = floor(d/W) and x = d - y*W, row_hot is y one-hot (all zero for y >= 8). The low
  // three bits of d are the low bits of x, so the compares use d/8 against k*W/8.
  logic [12:0] copy_length;
  logic [11:0] copy_distance;
  logic [11:0] coarse;
  logic [11:0] coarse_less;
  logic [11:0] coarse_more;
  logic [2:0]  fine;
  logic [8:0]  at_least;
  logic [7:0]  row_hot;
  logic [7:0]  start_match;
  logic [7:0]  edge_match;
  logic [6:0]  wrap_match;
  logic        left_case;
  logic        left_start;
  logic        right_case;
  logic [2:0]  row_index;
  logic [2:0]  next_row_index;
  logic [3:0]  left_column;
  logic [3:0]  right_column;
  logic [6:0]  map_index;
  logic [11:0] far_code;
  logic [11:0] distance_field;

  assign copy_length   = p0.payload[24:12];
  assign copy_distance = p0.payload[11:0];
  assign coarse        = {3'd0, copy_distance[11:3]};
  assign coarse_less   = coarse - 12'd1;
  assign coarse_more   = coarse + 12'd1;
  assign fine          = copy_distance[2:0];

  always_comb begin
    for (int k = 0; k < 9; k++) begin
      at_least[k] = coarse >= multiple[k];
    end
    for (int k = 0; k < 8; k++) begin
      row_hot[k]     = at_least[k] && !at_least[k+1];
      start_match[k] = coarse == multiple[k];
      edge_match[k]  = coarse_less == multiple[k] && fine == 3'd0;
    end
    for (int k = 0; k < 7; k++) begin
      wrap_match[k] = coarse_more == multiple[k+1] && fine != 3'd0;
    end
  end

  always_comb begin
    row_index      = 3'd0;
    next_row_index = 3'd0;
    for (int k = 0; k < 8; k++) begin
      row_index = row_index | ({3{row_hot[k]}} & 3'(k));
    end
    for (int k = 0; k < 7; k++) begin
      next_row_index = next_row_index | ({3{row_hot[k]}} & 3'(k + 1));
    end
  end

  assign left_start     = |(row_hot & start_match);
  assign left_case      = |(row_hot & (start_match | edge_match));
  assign right_case     = !left_case && |(row_hot[6:0] & wrap_match);
  assign left_column    = left_start ? 4'd8 - {1'b0, fine} : 4'd0;
  assign right_column   = {1'b1, 3'd0 - fine};
  assign map_index      = left_case ? {row_index, left_column} : {next_row_index, right_column};
  assign far_code       = copy_distance + 12'd119;
  assign distance_field = (left_case || right_case) ? {5'd0, map_index} : far_code;

  logic   p1_valid;
  entry_t p1;

  always_ff @(posedge clk) begin
    if (!rst_n || pass_start) begin
      p1_valid <= 1'b0;
    end else if (!stall) begin
      p1_valid <= p0_valid;
    end
  end

  // Copy payload from here on: plane flag, distance field, length minus one
  always_ff @(posedge clk) begin
    if (!stall) begin
      p1.kind <= p0.kind;
      if (p0.kind == COPY) begin
        p1.payload <= {7'd0, left_case || right_case, distance_field, 12'(copy_length - 13'd1)};
      end else begin
        p1.payload <= p0.payload;
      end
    end
  end

  // Stage 2: plane code minus one
  logic [11:0] plane_less;

  assign plane_less = p1.payload[24] ? {5'd0, plane_inverse(p1.payload[18:12])} : p1.payload[23:12];

  logic   p2_valid;
  entry_t p2;

  always_ff @(posedge clk) begin
    if (!rst_n || pass_start) begin
      p2_valid <= 1'b0;
    end else if (!stall) begin
      p2_valid <= p1_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (!stall) begin
      p2.kind <= p1.kind;
      if (p1.kind == COPY) begin
        p2.payload <= {8'd0, plane_less, p1.payload[11:0]};
      end else begin
        p2.payload <= p1.payload;
      end
    end
  end

  // Stage 3: prefixes and table entries
  prefix_t length_split;
  prefix_t distance_split;

  assign length_split   = prefix_split(p2.payload[11:0]);
  assign distance_split = prefix_split(p2.payload[23:12]);

  always_ff @(posedge clk) begin
    if (!rst_n || pass_start) begin
      sym_valid <= 1'b0;
    end else if (!stall) begin
      sym_valid <= p2_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (!stall) begin
      sym_end             <= p2.kind == BAND_END;
      sym_pixel           <= p2.payload;
      sym_lencache        <= 8'd24 + {1'b0, p2.payload[6:0]};
      sym_dist            <= 6'd0;
      sym_len_extra       <= 10'd0;
      sym_len_extra_bits  <= 4'd0;
      sym_dist_extra      <= 10'd0;
      sym_dist_extra_bits <= 4'd0;
      case (p2.kind)
        LITERAL: sym_use <= 6'b001111;
        CACHE:   sym_use <= 6'b010000;
        COPY: begin
          sym_use             <= 6'b110000;
          sym_lencache        <= {3'd0, length_split.prefix};
          sym_dist            <= {1'b0, distance_split.prefix};
          sym_len_extra       <= length_split.extra;
          sym_len_extra_bits  <= length_split.extra_bits;
          sym_dist_extra      <= distance_split.extra;
          sym_dist_extra_bits <= distance_split.extra_bits;
        end
        default: sym_use <= 6'b000000;
      endcase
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

  // Queue bounds, token order and width
  assert property (@(posedge clk) disable iff (!rst_n || !checks_on) count_next <= 4'(DEPTH));
  assert property (@(posedge clk) disable iff (!rst_n || !checks_on) tok1_valid |-> tok0_valid);
  assert property (@(posedge clk) disable iff (!rst_n || !checks_on) tok0_valid |-> !hold);
  assert property (@(posedge clk) disable iff (!rst_n || !checks_on) width[2:0] == 3'd0);

endmodule
