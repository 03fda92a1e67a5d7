// Reset synchronizers of the core and APB domains
module kwle_rst (
  input  logic clk,
  input  logic rst_n,
  input  logic pclk,
  input  logic presetn,
  input  logic scan_mode,
  output logic core_rst_n,
  output logic apb_rst_n
);

  kwle_reset_sync u_core_sync (
    .clk         (clk),
    .rst_n_async (rst_n),
    .scan_mode   (scan_mode),
    .rst_n_sync  (core_rst_n)
  );

  kwle_reset_sync u_apb_sync (
    .clk         (pclk),
    .rst_n_async (presetn),
    .scan_mode   (scan_mode),
    .rst_n_sync  (apb_rst_n)
  );

endmodule
