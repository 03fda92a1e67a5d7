// Pass sequencing: captures the configuration at a start and holds done from the end of a pass
module kwle_ctrl (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        cfg_start,
  input  logic        cfg_pass,
  input  logic [11:0] cfg_width,
  input  logic [6:0]  cfg_bit_phase,
  input  logic        stats_end,
  input  logic        pack_end,
  output logic        pass_start,
  output logic        pass_two,
  output logic [11:0] width,
  output logic [6:0]  bit_phase,
  output logic        done
);

  logic pass_end;

  assign pass_end = pass_two ? pack_end : stats_end;

  // Start and configuration
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      pass_start <= 1'b0;
      pass_two   <= 1'b0;
      width      <= 12'd8;
      bit_phase  <= 7'd0;
    end else begin
      pass_start <= cfg_start;
      if (cfg_start) begin
        pass_two  <= cfg_pass;
        width     <= cfg_width;
        bit_phase <= cfg_bit_phase;
      end
    end
  end

  // Done flag
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      done <= 1'b0;
    end else if (cfg_start) begin
      done <= 1'b0;
    end else if (pass_end) begin
      done <= 1'b1;
    end
  end

endmodule
