// Reset synchronizer: asynchronous assertion into two stages, then two plain
// flops so that both edges of the reset that the logic sees are timed.
module kwle_reset_sync (
  input  logic clk,
  input  logic rst_n_async,
  input  logic scan_mode,
  output logic rst_n_sync
);

  logic stage1;
  logic stage2;
  logic delay1;
  logic delay2;

  always_ff @(posedge clk or negedge rst_n_async) begin
    if (!rst_n_async) begin
      stage1 <= 1'b0;
      stage2 <= 1'b0;
    end else begin
      stage1 <= 1'b1;
      stage2 <= stage1;
    end
  end

  always_ff @(posedge clk) begin
    delay1 <= stage2;
    delay2 <= delay1;
  end

  assign rst_n_sync = scan_mode ? rst_n_async : delay2;

endmodule
