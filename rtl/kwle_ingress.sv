// Stream ingress. Beats are taken at the pins into a main register with a
// skid register behind it, so that s_axis_tready is a flop. The beat at the
// head goes to its band's engine when that engine holds a credit, or is
// dropped when its band is unknown, has no rows or has already ended. The
// pass closes at the pins: tready falls right after the beat that carries
// the last missing tlast.
module kwle_ingress (
  input  logic         clk,
  input  logic         rst_n,

  input  logic         s_axis_tvalid,
  output logic         s_axis_tready,
  input  logic [255:0] s_axis_tdata,
  input  logic [2:0]   s_axis_tdest,
  input  logic [0:0]   s_axis_tuser,
  input  logic         s_axis_tlast,

  input  logic         pass_start,
  input  logic [5:0]   band_used,
  input  logic         aborting,
  input  logic [5:0]   pix_credit,

  output logic [5:0]   beat_valid,
  output logic [255:0] beat_data,
  output logic         beat_prime,
  output logic         beat_last,

  output logic         stream_error,
  output logic [31:0]  pass_cycles
);

  // Pin and skid registers
  logic         main_valid;
  logic [255:0] main_data;
  logic [2:0]   main_dest;
  logic         main_prime;
  logic         main_last;
  logic         skid_valid;
  logic [255:0] skid_data;
  logic [2:0]   skid_dest;
  logic         skid_prime;
  logic         skid_last;
  logic         ready_last;

  logic [2:0]   credit [6];
  logic [5:0]   ended;
  logic         active;
  logic         counting;
  logic [31:0]  cycle_count;

  logic         head_valid;
  logic [2:0]   head_dest;
  logic         head_last;
  logic [5:0]   head_select;
  logic         dest_open;
  logic         credit_free;
  logic         forward;
  logic         drop;
  logic         pop;
  logic         pop_main;
  logic         skid_valid_next;
  logic [5:0]   ended_next;
  logic         active_next;
  logic         arrival;
  logic [5:0]   closed;
  logic [5:0]   closed_next;
  logic [5:0]   main_select;
  logic         ready_base;
  logic [7:0]   ready_after_last;
  logic         ready_next;

  // Head of the buffer
  assign head_valid = skid_valid || main_valid;
  assign head_dest  = skid_valid ? skid_dest : main_dest;
  assign head_last  = skid_valid ? skid_last : main_last;
  assign beat_data  = skid_valid ? skid_data : main_data;
  assign beat_prime = skid_valid ? skid_prime : main_prime;
  assign beat_last  = head_last;

  always_comb begin
    head_select = 6'd0;
    credit_free = 1'b0;
    for (int e = 0; e < 6; e++) begin
      if (head_dest == 3'(e)) begin
        head_select[e] = 1'b1;
        credit_free    = (credit[e] != 3'd0);
      end
    end
  end

  assign dest_open = |(head_select & band_used & ~ended);
  assign forward   = head_valid && dest_open && credit_free;
  assign drop      = head_valid && !dest_open;
  assign pop       = forward || drop;
  assign pop_main  = pop && !skid_valid;

  assign beat_valid = forward ? head_select : 6'd0;

  // Next state of the skid and of the pass, for the registered tready
  assign skid_valid_next = skid_valid ? !pop : (s_axis_tready && main_valid && !pop_main);
  assign ended_next      = ended | ((forward && head_last) ? head_select : 6'd0);
  assign active_next     = pass_start || (active && !aborting && ((ended_next | ~band_used) != 6'b111111));

  // Bands whose tlast has been taken at the pins, the main register's beat
  // included; a beat for a band that has no rows closes nothing
  always_comb begin
    for (int e = 0; e < 6; e++)
      main_select[e] = (main_dest == 3'(e));
  end

  assign closed_next = closed | ((arrival && main_last) ? (main_select & band_used) : 6'd0);
  assign ready_base  = active_next && !aborting && !skid_valid_next &&
                       ((closed_next | ~band_used) != 6'b111111);

  always_comb begin
    ready_after_last = {8{ready_base}};
    for (int e = 0; e < 6; e++)
      if (s_axis_tready && ((closed_next | ~band_used) == ~(6'd1 << e)))
        ready_after_last[e] = 1'b0;
  end

  // The ports only steer a mux whose inputs come from flops
  always_comb begin
    ready_next = ready_base;
    if (s_axis_tvalid) begin
      if (s_axis_tlast)
        ready_next = ready_after_last[s_axis_tdest];
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      s_axis_tready <= 1'b0;
      ready_last    <= 1'b0;
    end else begin
      s_axis_tready <= ready_next;
      ready_last    <= s_axis_tready;
    end
  end

  // Pin register loads only while tready is 1, so the ports see a mux alone
  always_ff @(posedge clk) begin
    if (s_axis_tready) begin
      main_data  <= s_axis_tdata;
      main_dest  <= s_axis_tdest;
      main_prime <= s_axis_tuser[0];
      main_last  <= s_axis_tlast;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n || aborting) begin
      main_valid <= 1'b0;
    end else if (s_axis_tready) begin
      main_valid <= s_axis_tvalid;
    end else if (pop_main) begin
      main_valid <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n || aborting)
      skid_valid <= 1'b0;
    else
      skid_valid <= skid_valid_next;
  end

  always_ff @(posedge clk) begin
    if (!skid_valid && s_axis_tready && main_valid && !pop_main) begin
      skid_data  <= main_data;
      skid_dest  <= main_dest;
      skid_prime <= main_prime;
      skid_last  <= main_last;
    end
  end

  // Credits and band state
  always_ff @(posedge clk) begin
    if (!rst_n || aborting) begin
      for (int e = 0; e < 6; e++)
        credit[e] <= 3'd0;
      ended  <= 6'd0;
      closed <= 6'd0;
      active <= 1'b0;
    end else if (pass_start) begin
      for (int e = 0; e < 6; e++)
        credit[e] <= band_used[e] ? 3'd4 : 3'd0;
      ended  <= 6'd0;
      closed <= 6'd0;
      active <= 1'b1;
    end else begin
      for (int e = 0; e < 6; e++)
        credit[e] <= credit[e] + {2'd0, pix_credit[e]} - {2'd0, beat_valid[e]};
      ended  <= ended_next;
      closed <= closed_next;
      active <= active_next;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n)
      stream_error <= 1'b0;
    else
      stream_error <= drop;
  end

  // Cycles from the first to the last beat of the pass, both counted
  assign arrival = ready_last && main_valid;

  always_ff @(posedge clk) begin
    if (!rst_n || pass_start) begin
      counting    <= 1'b0;
      cycle_count <= 32'd0;
      pass_cycles <= 32'd0;
    end else if (!active || aborting) begin
      counting <= 1'b0;
    end else if (counting) begin
      cycle_count <= cycle_count + 32'd1;
      if (arrival)
        pass_cycles <= cycle_count + 32'd1;
    end else if (arrival) begin
      counting    <= 1'b1;
      cycle_count <= 32'd1;
      pass_cycles <= 32'd1;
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

  one_engine: assert property (@(posedge clk) disable iff (!rst_n || !checks_on)
    $onehot0(beat_valid));

  for (genvar e = 0; e < 6; e++) begin : g_check
    credit_limit: assert property (@(posedge clk) disable iff (!rst_n || !checks_on)
      credit[e] <= 3'd4);
  end

endmodule
