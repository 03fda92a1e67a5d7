// Lost cycles of each pass by cause, printed when done rises. A lost cycle is one in which the
// front is fed and not held but the stall register stops it. A cycle whose stall both units
// raised counts as a bucket stall, as the reference model counts it.

module kwle_engine_stall_counts (
  input logic        clk,
  input logic        rst_n,
  input logic        pass_start,
  input logic        pass_two,
  input logic [11:0] width,
  input logic        bucket_stall_next,
  input logic        history_stall_next,
  input logic        feed,
  input logic        hold,
  input logic        take,
  input logic        done
);

  // Stall register and its causes
  logic stall_q;
  logic bucket_q;
  logic history_q;

  always @(posedge clk) begin
    if (!rst_n || pass_start) begin
      stall_q   <= 1'b0;
      bucket_q  <= 1'b0;
      history_q <= 1'b0;
    end else begin
      stall_q   <= bucket_stall_next || history_stall_next;
      bucket_q  <= bucket_stall_next;
      history_q <= history_stall_next;
    end
  end

  // Counts of the pass
  longint bucket_lost;
  longint history_lost;
  longint held;
  longint starved;
  longint pixels;
  longint cycles;
  int     passes;
  logic   done_q;

  initial passes = 0;

  always @(posedge clk) begin
    done_q <= done;
    if (!rst_n || pass_start) begin
      bucket_lost  <= 0;
      history_lost <= 0;
      held         <= 0;
      starved      <= 0;
      pixels       <= 0;
      cycles       <= 0;
    end else begin
      cycles <= cycles + 1;
      if (feed && hold)
        held <= held + 1;
      if (feed && !hold && stall_q) begin
        if (bucket_q)
          bucket_lost <= bucket_lost + 1;
        else if (history_q)
          history_lost <= history_lost + 1;
      end
      if (!feed && stall_q)
        starved <= starved + 1;
      if (take)
        pixels <= pixels + 1;
    end
  end

  always @(posedge clk) begin
    if (rst_n && done && !done_q && !pass_start) begin
      passes <= passes + 1;
      $display("FIGURE stall_pass %m pass %0d sequence %0d width %0d pixels %0d cycles %0d held %0d starved %0d",
               pass_two ? 2 : 1, passes, width, pixels, cycles, held, starved);
      $display("FIGURE stall_bucket %0d", bucket_lost);
      $display("FIGURE stall_history %0d", history_lost);
    end
  end

endmodule

bind kwle_engine kwle_engine_stall_counts u_stall_counts (
  .clk                (clk),
  .rst_n              (rst_q),
  .pass_start         (pass_start),
  .pass_two           (pass_two),
  .width              (width),
  .bucket_stall_next  (bucket_stall_next),
  .history_stall_next (history_stall_next),
  .feed               (feed),
  .hold               (hold),
  .take               (u_inbuf.take),
  .done               (done)
);
