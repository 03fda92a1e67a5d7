// Bit packer for pass two. The four fields of a symbol are joined into one string of up to 60
// bits in two stages, shifted to their stream position and ORed into a ring of two 128-bit
// words. The oldest word moves to the output register once bits lie beyond it, or at the end of
// the band, and is sent when a credit is held. The stall rises one cycle ahead, whenever the
// ring might lack room for one more 60-bit symbol.
module kwle_pack (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         pass_start,
  input  logic [6:0]   bit_phase,
  input  logic         code_valid,
  input  logic         code_end,
  input  logic [59:0]  code_data,
  input  logic [15:0]  code_length,
  output logic         pack_stall,
  output logic         bits_valid,
  output logic [127:0] bits_data,
  output logic         bits_first,
  output logic         bits_last,
  input  logic         bits_credit,
  output logic         pack_end
);

  localparam logic [8:0] WORD_BITS = 9'd128;
  localparam logic [8:0] RING_ROOM = 9'd196;

  // Pair stage: fields 0 and 1, fields 2 and 3
  logic        pair_valid;
  logic        pair_end;
  logic [29:0] pair_low;
  logic [29:0] pair_high;
  logic [4:0]  pair_low_length;
  logic [4:0]  pair_high_length;

  always_ff @(posedge clk) begin
    if (!rst_n || pass_start) begin
      pair_valid <= 1'b0;
    end else if (!pack_stall) begin
      pair_valid <= code_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (!pack_stall) begin
      pair_end         <= code_end;
      pair_low         <= {15'd0, code_data[14:0]} | ({15'd0, code_data[29:15]} << code_length[3:0]);
      pair_high        <= {15'd0, code_data[44:30]} | ({15'd0, code_data[59:45]} << code_length[11:8]);
      pair_low_length  <= {1'b0, code_length[3:0]} + {1'b0, code_length[7:4]};
      pair_high_length <= {1'b0, code_length[11:8]} + {1'b0, code_length[15:12]};
    end
  end

  // Join stage
  logic        joint_valid;
  logic        joint_end;
  logic [59:0] joint_data;
  logic [5:0]  joint_length;
  logic        take;

  assign take = joint_valid && !pack_stall;

  always_ff @(posedge clk) begin
    if (!rst_n || pass_start) begin
      joint_valid <= 1'b0;
    end else if (!pack_stall) begin
      joint_valid <= pair_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (!pack_stall) begin
      joint_end    <= pair_end;
      joint_data   <= {30'd0, pair_low} | ({30'd0, pair_high} << pair_low_length);
      joint_length <= {1'b0, pair_low_length} + {1'b0, pair_high_length};
    end
  end

  // Place stage: shift within a 16-bit segment, keep the segment index
  logic        place_valid;
  logic        place_end;
  logic [79:0] place_data;
  logic [3:0]  place_slot;
  logic [5:0]  place_length;
  logic [7:0]  position;

  always_ff @(posedge clk) begin
    if (!rst_n || pass_start) begin
      place_valid <= 1'b0;
    end else begin
      place_valid <= take;
    end
  end

  always_ff @(posedge clk) begin
    if (take) begin
      place_end    <= joint_end;
      place_data   <= {20'd0, joint_data} << position[3:0];
      place_slot   <= position[7:4];
      place_length <= joint_length;
    end
  end

  // Ring of two words
  // position is the next stream bit modulo 256; ahead and filled count the bits from the start
  // of the oldest word still in the ring, up to the next symbol to place and up to the last bit
  // placed.
  logic [255:0] ring;
  logic [255:0] placed;
  logic [255:0] leaving;
  logic [8:0]   ahead;
  logic [8:0]   ahead_next;
  logic [8:0]   filled;
  logic         oldest_slot;
  logic         ended;
  logic         has_bits;
  logic         finished;

  always_comb begin
    for (int i = 0; i < 16; i++) begin
      placed[16*i +: 16] = 16'd0;
      for (int j = 0; j < 5; j++) begin
        if (4'(i - j) == place_slot) begin
          placed[16*i +: 16] = place_data[16*j +: 16];
        end
      end
    end
  end

  // Output word
  logic [2:0] credits;
  logic       credit_return;
  logic       held;
  logic       first;
  logic       word_ready;
  logic       last_word;
  logic       can_send;
  logic       send;
  logic       load;

  assign word_ready = !finished && (filled > WORD_BITS || (ended && has_bits));
  assign last_word  = ended && filled <= WORD_BITS;
  assign can_send   = credits != 3'd0;
  assign load       = word_ready && !held;
  assign send       = can_send && (held || load);
  assign leaving    = !load ? 256'd0 : oldest_slot ? {{128{1'b1}}, 128'd0} : {128'd0, {128{1'b1}}};
  assign ahead_next = (load && last_word) ? 9'd0
                    : ahead + (take ? 9'(joint_length) : 9'd0) - (load ? WORD_BITS : 9'd0);

  always_ff @(posedge clk) begin
    if (!rst_n || pass_start) begin
      ring <= 256'd0;
    end else begin
      ring <= (ring & ~leaving) | (place_valid ? placed : 256'd0);
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n || pass_start) begin
      position    <= {1'b0, bit_phase};
      ahead       <= {2'd0, bit_phase};
      filled      <= {2'd0, bit_phase};
      oldest_slot <= 1'b0;
      ended       <= 1'b0;
      has_bits    <= 1'b0;
      finished    <= 1'b0;
      pack_stall  <= 1'b0;
    end else begin
      if (take) begin
        position <= position + {2'd0, joint_length};
      end
      ahead      <= ahead_next;
      pack_stall <= ahead_next > RING_ROOM;
      filled     <= filled + (place_valid ? 9'(place_length) : 9'd0) - (load ? WORD_BITS : 9'd0);
      if (load) begin
        oldest_slot <= !oldest_slot;
      end
      if (place_valid && place_end) begin
        ended <= 1'b1;
      end
      if (place_valid && place_length != 6'd0) begin
        has_bits <= 1'b1;
      end
      if (load && last_word) begin
        finished <= 1'b1;
      end
    end
  end

  // Credits and the output register
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      credit_return <= 1'b0;
    end else begin
      credit_return <= bits_credit;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n || pass_start) begin
      credits    <= 3'd4;
      held       <= 1'b0;
      first      <= 1'b1;
      bits_valid <= 1'b0;
      pack_end   <= 1'b0;
    end else begin
      credits    <= credits - 3'(send) + 3'(credit_return);
      bits_valid <= send;
      held       <= held ? !can_send : load && !can_send;
      if (load) begin
        first <= 1'b0;
      end
      pack_end <= (bits_valid && bits_last) || (place_valid && place_end && !has_bits);
    end
  end

  always_ff @(posedge clk) begin
    if (load) begin
      bits_data <= oldest_slot ? ring[255:128] : ring[127:0];
    end
  end

  // Word flags are ports of their own, so they are never unknown after reset
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      bits_first <= 1'b0;
      bits_last  <= 1'b0;
    end else if (load) begin
      bits_first <= first;
      bits_last  <= last_word;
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

  // Code bits above each field's length are zero; credits never exceed the four at the start.
  for (genvar f = 0; f < 4; f++) begin : g_field_check
    assert property (@(posedge clk) disable iff (!rst_n || !checks_on)
                     code_valid |-> (code_data[15*f +: 15] >> code_length[4*f +: 4]) == 15'd0);
  end

  assert property (@(posedge clk) disable iff (!rst_n || !checks_on) credits <= 3'd4);

endmodule
