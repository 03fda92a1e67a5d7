// Input buffer of four beats. Beats are written straight from the engine
// ports into a free entry and unpacked to one pixel a cycle into the input
// stage of the pipeline; a credit goes back for each beat whose last pixel
// has been taken.
module kwle_inbuf (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,
  input  logic         pass_start,
  input  logic         running,
  input  logic         hold,
  input  logic         stall_next,
  input  logic         front_idle,
  output logic         feed,

  input  logic         pix_valid,
  input  logic [255:0] pix_data,
  input  logic         pix_prime,
  input  logic         pix_last,
  output logic         pix_credit,

  output logic         in_valid,
  output logic [31:0]  in_pixel,
  output logic         in_prime,
  output logic         in_last,
  output logic [11:0]  in_position,
  output logic         in_far
);

  // Stall and advance
  logic stall_q;
  logic advance;

  always_ff @(posedge clk) begin
    if (!rst_n || pass_start)
      stall_q <= 1'b0;
    else
      stall_q <= stall_next;
  end

  // Beat entries
  logic [1:0]   write_slot;
  logic [1:0]   write_pointer;
  logic [1:0]   read_pointer;
  logic [2:0]   read_index;
  logic [2:0]   filled;
  logic [3:0]   beat_prime;
  logic [3:0]   beat_last;
  logic [255:0] beat_data [4];
  logic         draining;
  logic         ready;
  logic         take;
  logic         beat_done;

  assign write_slot = pass_start ? 2'd0 : write_pointer;

  for (genvar k = 0; k < 4; k++) begin : g_entry
    logic entry_clk;

    kwle_clock_gate u_gate (
      .clk         (clk),
      .enable      (pix_valid && write_slot == k),
      .test_enable (scan_en),
      .gclk        (entry_clk)
    );

    logic [255:0] data;
    logic         prime;
    logic         last;

    always_ff @(posedge entry_clk) begin
      data  <= pix_data;
      prime <= pix_prime;
      last  <= pix_last;
    end

    assign beat_data[k]  = data;
    assign beat_prime[k] = prime;
    assign beat_last[k]  = last;
  end

  assign ready     = filled != 3'd0;
  assign feed      = running && !front_idle && (draining || ready);
  assign advance   = feed && !hold && !stall_q;
  assign take      = advance && !draining;
  assign beat_done = take && read_index == 3'd7;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write_pointer <= 2'd0;
      read_pointer  <= 2'd0;
      read_index    <= 3'd0;
      filled        <= 3'd0;
      draining      <= 1'b0;
      pix_credit    <= 1'b0;
    end else if (pass_start) begin
      write_pointer <= {1'b0, pix_valid};
      read_pointer  <= 2'd0;
      read_index    <= 3'd0;
      filled        <= {2'd0, pix_valid};
      draining      <= 1'b0;
      pix_credit    <= 1'b0;
    end else begin
      if (pix_valid)
        write_pointer <= write_pointer + 2'd1;
      filled     <= filled + {2'd0, pix_valid} - {2'd0, beat_done};
      pix_credit <= beat_done;
      if (take) begin
        read_index <= read_index + 3'd1;
        if (read_index == 3'd7)
          read_pointer <= read_pointer + 2'd1;
        if (read_index == 3'd7 && beat_last[read_pointer])
          draining <= 1'b1;
      end
    end
  end

  // Input stage
  logic [11:0] position;
  logic        far;
  logic        gclk;

  kwle_clock_gate u_gate (
    .clk         (clk),
    .enable      (take),
    .test_enable (scan_en),
    .gclk        (gclk)
  );

  always_ff @(posedge gclk) begin
    in_pixel    <= beat_data[read_pointer][32*read_index +: 32];
    in_prime    <= beat_prime[read_pointer];
    in_last     <= beat_last[read_pointer] && read_index == 3'd7;
    in_position <= position;
    in_far      <= far;
  end

  always_ff @(posedge clk) begin
    if (!rst_n || pass_start) begin
      in_valid <= 1'b0;
      position <= 12'd0;
      far      <= 1'b0;
    end else if (advance) begin
      in_valid <= !draining;
      if (!draining) begin
        position <= position + 12'd1;
        if (position == 12'd2047)
          far <= 1'b1;
      end
    end
  end

endmodule
