// Histogram tables. In pass one each symbol adds one to its entry in every table it uses, by a
// read, a registered increment and a masked write of one half; an update that meets one of the
// two writes still ahead of it takes that write's value by bypass. In pass two the same read
// yields each entry's code, which goes to the packer in stream order. The top reaches the tables
// through the table port while the engine is idle.
module kwle_stats (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        pass_start,
  input  logic        pass_two,
  input  logic        sym_valid,
  input  logic        sym_end,
  input  logic [5:0]  sym_use,
  input  logic [31:0] sym_pixel,
  input  logic [7:0]  sym_lencache,
  input  logic [5:0]  sym_dist,
  input  logic [9:0]  sym_len_extra,
  input  logic [3:0]  sym_len_extra_bits,
  input  logic [9:0]  sym_dist_extra,
  input  logic [3:0]  sym_dist_extra_bits,
  output logic        symbol_stall,
  output logic        code_valid,
  output logic        code_end,
  output logic [59:0] code_data,
  output logic [15:0] code_length,
  input  logic        pack_stall,
  output logic        stats_end,
  input  logic        tbl_req,
  input  logic        tbl_write,
  input  logic [9:0]  tbl_addr,
  input  logic [63:0] tbl_wdata,
  output logic        tbl_rvalid,
  output logic [63:0] tbl_rdata
);

  localparam int TABLES   = 6;
  localparam int GREEN    = 0;
  localparam int RED      = 1;
  localparam int BLUE     = 2;
  localparam int ALPHA    = 3;
  localparam int LENCACHE = 4;
  localparam int DIST     = 5;

  // Register file ports
  logic        ren   [TABLES];
  logic [6:0]  raddr [TABLES];
  logic [63:0] rdata [TABLES];
  logic        wen   [TABLES];
  logic [6:0]  waddr [TABLES];
  logic [63:0] wdata [TABLES];
  logic [63:0] wmask [TABLES];

  kwle_rf_128x64 u_green (
    .clk   (clk),
    .ren   (ren[GREEN]),
    .raddr (raddr[GREEN]),
    .rdata (rdata[GREEN]),
    .wen   (wen[GREEN]),
    .waddr (waddr[GREEN]),
    .wdata (wdata[GREEN]),
    .wmask (wmask[GREEN])
  );

  kwle_rf_128x64 u_red (
    .clk   (clk),
    .ren   (ren[RED]),
    .raddr (raddr[RED]),
    .rdata (rdata[RED]),
    .wen   (wen[RED]),
    .waddr (waddr[RED]),
    .wdata (wdata[RED]),
    .wmask (wmask[RED])
  );

  kwle_rf_128x64 u_blue (
    .clk   (clk),
    .ren   (ren[BLUE]),
    .raddr (raddr[BLUE]),
    .rdata (rdata[BLUE]),
    .wen   (wen[BLUE]),
    .waddr (waddr[BLUE]),
    .wdata (wdata[BLUE]),
    .wmask (wmask[BLUE])
  );

  kwle_rf_128x64 u_alpha (
    .clk   (clk),
    .ren   (ren[ALPHA]),
    .raddr (raddr[ALPHA]),
    .rdata (rdata[ALPHA]),
    .wen   (wen[ALPHA]),
    .waddr (waddr[ALPHA]),
    .wdata (wdata[ALPHA]),
    .wmask (wmask[ALPHA])
  );

  kwle_rf_128x64 u_lencache (
    .clk   (clk),
    .ren   (ren[LENCACHE]),
    .raddr (raddr[LENCACHE]),
    .rdata (rdata[LENCACHE]),
    .wen   (wen[LENCACHE]),
    .waddr (waddr[LENCACHE]),
    .wdata (wdata[LENCACHE]),
    .wmask (wmask[LENCACHE])
  );

  kwle_rf_64x64 u_dist (
    .clk   (clk),
    .ren   (ren[DIST]),
    .raddr (raddr[DIST][5:0]),
    .rdata (rdata[DIST]),
    .wen   (wen[DIST]),
    .waddr (waddr[DIST][5:0]),
    .wdata (wdata[DIST]),
    .wmask (wmask[DIST])
  );

  // Table clear at the start of pass one
  logic       clearing;
  logic [6:0] clear_word;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      clearing   <= 1'b0;
      clear_word <= 7'd0;
    end else if (pass_start) begin
      clearing   <= !pass_two;
      clear_word <= 7'd0;
    end else if (clearing) begin
      clearing   <= clear_word != 7'd127;
      clear_word <= clear_word + 7'd1;
    end
  end

  logic stall;
  logic advance;

  assign stall        = clearing || pack_stall;
  assign advance      = !stall;
  assign symbol_stall = stall;

  // Table port
  logic        port_valid;
  logic        port_write;
  logic [2:0]  port_table;
  logic [6:0]  port_word;
  logic [63:0] port_wdata;
  logic        port_read_out;
  logic [2:0]  port_read_table;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      port_valid    <= 1'b0;
      port_read_out <= 1'b0;
      tbl_rvalid    <= 1'b0;
    end else begin
      port_valid    <= tbl_req;
      port_read_out <= port_valid && !port_write;
      tbl_rvalid    <= port_read_out;
    end
  end

  always_ff @(posedge clk) begin
    port_write      <= tbl_write;
    port_table      <= tbl_addr[9:7];
    port_word       <= tbl_addr[6:0];
    port_wdata      <= tbl_wdata;
    port_read_table <= port_table;
  end

  always_ff @(posedge clk) begin
    if (port_read_out) begin
      tbl_rdata <= 64'd0;
      for (int t = 0; t < TABLES; t++) begin
        if (port_read_table == 3'(t)) begin
          tbl_rdata <= rdata[t];
        end
      end
    end
  end

  // Symbol entries
  logic [7:0] sym_entry [TABLES];

  assign sym_entry[GREEN]    = sym_pixel[15:8];
  assign sym_entry[RED]      = sym_pixel[23:16];
  assign sym_entry[BLUE]     = sym_pixel[7:0];
  assign sym_entry[ALPHA]    = sym_pixel[31:24];
  assign sym_entry[LENCACHE] = sym_lencache;
  assign sym_entry[DIST]     = {2'd0, sym_dist};

  // Read stage: the read is in the register file
  logic       read_valid;
  logic       read_end;
  logic [5:0] read_use;
  logic [7:0] read_entry [TABLES];
  logic [9:0] read_len_extra;
  logic [3:0] read_len_extra_bits;
  logic [9:0] read_dist_extra;
  logic [3:0] read_dist_extra_bits;

  always_ff @(posedge clk) begin
    if (!rst_n || pass_start) begin
      read_valid <= 1'b0;
      read_use   <= 6'd0;
    end else if (advance) begin
      read_valid <= sym_valid;
      read_use   <= sym_use & {6{sym_valid}};
    end
  end

  always_ff @(posedge clk) begin
    if (advance) begin
      read_end             <= sym_end;
      read_entry           <= sym_entry;
      read_len_extra       <= sym_len_extra;
      read_len_extra_bits  <= sym_len_extra_bits;
      read_dist_extra      <= sym_dist_extra;
      read_dist_extra_bits <= sym_dist_extra_bits;
    end
  end

  // Count stage: entry value registered from the register file or a bypass
  logic        count_valid;
  logic        count_end;
  logic [5:0]  count_use;
  logic [7:0]  count_entry [TABLES];
  logic [31:0] count_value [TABLES];
  logic [31:0] count_next  [TABLES];
  logic [9:0]  count_len_extra;
  logic [3:0]  count_len_extra_bits;
  logic [9:0]  count_dist_extra;
  logic [3:0]  count_dist_extra_bits;

  // Last write, one cycle old
  logic        written_valid [TABLES];
  logic [7:0]  written_entry [TABLES];
  logic [31:0] written_value [TABLES];

  logic        take_count    [TABLES];
  logic        take_written  [TABLES];
  logic        take_high     [TABLES];
  logic        take_low      [TABLES];

  always_comb begin
    for (int t = 0; t < TABLES; t++) begin
      count_next[t]   = count_value[t] + 32'd1;
      take_count[t]   = !pass_two && count_use[t] && count_entry[t] == read_entry[t];
      take_written[t] = !take_count[t] && written_valid[t] && written_entry[t] == read_entry[t];
      take_high[t]    = !take_count[t] && !take_written[t] && read_entry[t][0];
      take_low[t]     = !take_count[t] && !take_written[t] && !read_entry[t][0];
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n || pass_start) begin
      count_valid <= 1'b0;
      count_use   <= 6'd0;
    end else if (advance) begin
      count_valid <= read_valid;
      count_use   <= read_use;
    end
  end

  always_ff @(posedge clk) begin
    if (advance) begin
      count_end             <= read_end;
      count_entry           <= read_entry;
      count_len_extra       <= read_len_extra;
      count_len_extra_bits  <= read_len_extra_bits;
      count_dist_extra      <= read_dist_extra;
      count_dist_extra_bits <= read_dist_extra_bits;
    end
  end

  // The register file output feeds only this AND-OR into the count register.
  always_ff @(posedge clk) begin
    for (int t = 0; t < TABLES; t++) begin
      if (advance && read_use[t]) begin
        count_value[t] <= ({32{take_count[t]}}   & count_next[t])
                        | ({32{take_written[t]}} & written_value[t])
                        | ({32{take_high[t]}}    & rdata[t][63:32])
                        | ({32{take_low[t]}}     & rdata[t][31:0]);
      end
    end
  end

  // Write-back in pass one
  logic count_write [TABLES];

  always_comb begin
    for (int t = 0; t < TABLES; t++) begin
      count_write[t] = !pass_two && count_use[t];
    end
  end

  always_ff @(posedge clk) begin
    for (int t = 0; t < TABLES; t++) begin
      if (!rst_n || pass_start) begin
        written_valid[t] <= 1'b0;
      end else begin
        written_valid[t] <= count_write[t];
      end
      written_entry[t] <= count_entry[t];
      written_value[t] <= count_next[t];
    end
  end

  // Register file access: table port, clear, then the pipeline
  // While stall holds the read stage, its read is issued again so that the register file output
  // still belongs to it when the stall ends (pass two does not write the tables).
  always_comb begin
    for (int t = 0; t < TABLES; t++) begin
      if (port_valid && !port_write && port_table == 3'(t)) begin
        ren[t]   = 1'b1;
        raddr[t] = port_word;
      end else if (advance) begin
        ren[t]   = sym_valid && sym_use[t];
        raddr[t] = sym_entry[t][7:1];
      end else begin
        ren[t]   = read_use[t];
        raddr[t] = read_entry[t][7:1];
      end

      if (port_valid && port_write) begin
        wen[t]   = port_table == 3'(t);
        waddr[t] = port_word;
        wdata[t] = port_wdata;
        wmask[t] = {64{1'b1}};
      end else if (clearing) begin
        wen[t]   = 1'b1;
        waddr[t] = clear_word;
        wdata[t] = 64'd0;
        wmask[t] = {64{1'b1}};
      end else begin
        wen[t]   = count_write[t];
        waddr[t] = count_entry[t][7:1];
        wdata[t] = {count_next[t], count_next[t]};
        wmask[t] = count_entry[t][0] ? {{32{1'b1}}, 32'd0} : {32'd0, {32{1'b1}}};
      end
    end
  end

  // End of counting
  always_ff @(posedge clk) begin
    if (!rst_n || pass_start) begin
      stats_end <= 1'b0;
    end else begin
      stats_end <= advance && count_valid && count_end && !pass_two;
    end
  end

  // Codes to the packer in stream order
  // Literal: green, red, blue, alpha; cache: green from the lencache table; copy: length code,
  // length extra bits, distance code, distance extra bits. Each code entry holds its length in
  // bits 3:0 and the bit-reversed code in bits 18:4.
  logic literal;

  assign literal    = count_use[GREEN];
  assign code_valid = count_valid && pass_two;
  assign code_end   = count_end;

  always_comb begin
    if (literal) begin
      code_data   = {count_value[ALPHA][18:4], count_value[BLUE][18:4],
                     count_value[RED][18:4], count_value[GREEN][18:4]};
      code_length = {count_value[ALPHA][3:0], count_value[BLUE][3:0],
                     count_value[RED][3:0], count_value[GREEN][3:0]};
    end else begin
      code_data   = {5'd0, count_dist_extra, count_value[DIST][18:4] & {15{count_use[DIST]}},
                     5'd0, count_len_extra, count_value[LENCACHE][18:4] & {15{count_use[LENCACHE]}}};
      code_length = {count_dist_extra_bits, count_use[DIST] ? count_value[DIST][3:0] : 4'd0,
                     count_len_extra_bits, count_use[LENCACHE] ? count_value[LENCACHE][3:0] : 4'd0};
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

  // Counting never stalls, so the bypass distances hold; the table port is used only while idle.
  assert property (@(posedge clk) disable iff (!rst_n || !checks_on)
                   !pass_two && stall |-> !read_valid && !count_valid);
  assert property (@(posedge clk) disable iff (!rst_n || !checks_on)
                   port_valid |-> !read_valid && !count_valid && !clearing);

endmodule
