// APB register file and the two clock-domain crossings to the core.
// Commands go from pclk to clk with a four-phase request and acknowledge;
// the core acknowledges only after a status message sent after the command
// has been delivered, so the pclk copy of STATUS is current when the
// handshake ends. Status, results and interrupt events go from clk to pclk
// as a snapshot held by the core and qualified by a two-phase toggle. While
// presetn is seen in the core, the core returns its toggle to 0, the value
// that the pclk side takes at reset, so that no message from before the
// reset is taken after it; the core's first message after it carries the
// status even while the codes are built, with a flag that says whether the
// results may be copied.
module kwle_regs (
  input  logic         pclk,
  input  logic         apb_rst_n,
  input  logic         clk,
  input  logic         rst_n,

  input  logic         apb_psel,
  input  logic         apb_penable,
  input  logic         apb_pwrite,
  input  logic [11:0]  apb_paddr,
  input  logic [31:0]  apb_pwdata,
  input  logic [3:0]   apb_pstrb,
  output logic         apb_pready,
  output logic [31:0]  apb_prdata,
  output logic         apb_pslverr,
  output logic         irq,

  output logic         cmd_start1,
  output logic         cmd_start2,
  output logic         cmd_abort,
  output logic [11:0]  cfg_width,
  output logic [14:0]  cfg_height,
  output logic [35:0]  cfg_out_addr,
  output logic [6:0]   cfg_lead_bits,
  output logic [127:0] cfg_lead_data,
  output logic [10:0]  cfg_axi_attr,

  input  logic         status_busy,
  input  logic         status_pass1_done,
  input  logic         status_done,
  input  logic         status_idle,
  input  logic         status_err_stream,
  input  logic         status_err_bresp,
  input  logic         event_pass1,
  input  logic         event_pass2,
  input  logic         event_error,
  input  logic [31:0]  pass_cycles,
  input  logic [31:0]  coded_bits,
  input  logic [31:0]  header_bits,
  input  logic [191:0] band_size,
  input  logic         results_hold,
  output logic         link_busy
);

  localparam logic [31:0] BLOCK_ID = 32'h4B574C45;

  localparam logic [2:0] C_IDLE = 3'd0;
  localparam logic [2:0] C_EXEC = 3'd1;
  localparam logic [2:0] C_SEND = 3'd2;
  localparam logic [2:0] C_WAIT = 3'd3;
  localparam logic [2:0] C_ACK  = 3'd4;

  // Handshake flops, one owner each
  logic       cmd_req;
  logic [2:0] cmd_bits;
  logic       cmd_ack;
  logic       stat_req;
  logic       stat_ack;

  // ---------------------------------------------------------------------
  // Core side
  // ---------------------------------------------------------------------

  logic       cmd_req_core;
  logic       stat_ack_core;
  logic       apb_down_core;
  logic [1:0] core_settle;
  logic       core_armed;
  logic [2:0] cmd_state;

  logic [5:0]  snap_status;
  logic [2:0]  snap_events;
  logic        snap_fresh;
  logic        snap_results;
  logic        results_owed;
  logic [31:0] snap_cycles;
  logic [2:0]  pending_events;
  logic        resend;

  logic [5:0] status_now;
  logic [2:0] events_now;
  logic       status_changed;
  logic       send;

  kwle_sync u_cmd_req_sync (
    .clk   (clk),
    .rst_n (rst_n),
    .d     (cmd_req),
    .q     (cmd_req_core)
  );

  kwle_sync u_stat_ack_sync (
    .clk   (clk),
    .rst_n (rst_n),
    .d     (stat_ack),
    .q     (stat_ack_core)
  );

  kwle_sync u_apb_down_sync (
    .clk   (clk),
    .rst_n (rst_n),
    .d     (~apb_rst_n),
    .q     (apb_down_core)
  );

  assign status_now = {status_err_bresp, status_err_stream, status_idle,
                       status_done, status_pass1_done, status_busy};
  assign events_now = {event_error, event_pass2, event_pass1};

  assign link_busy      = stat_req ^ stat_ack_core;
  assign status_changed = (status_now != snap_status) || (pass_cycles != snap_cycles);

  // The codes' results change only while results_hold is 1, so a message
  // started then carries the status alone (snap_results = 0), and only the
  // first message after a reset is started then; the sequencer starts the
  // codes only on an idle link. A message with the results follows one
  // without them once the hold ends.
  assign send = !link_busy && !apb_down_core &&
                (resend ||
                 (!results_hold && (status_changed || results_owed || (pending_events != 3'd0) ||
                                    (events_now != 3'd0) || (cmd_state == C_SEND))));

  // Synchronizer outputs read 0 for two cycles after the reset, so a request
  // still held from before the reset is recognized only after they settle.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      core_settle <= 2'd0;
      core_armed  <= 1'b0;
    end else begin
      if (core_settle != 2'd3)
        core_settle <= core_settle + 2'd1;
      if (core_settle == 2'd3 && !cmd_req_core)
        core_armed <= 1'b1;
    end
  end

  // Command handshake, core side
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      cmd_state  <= C_IDLE;
      cmd_ack    <= 1'b0;
      cmd_start1 <= 1'b0;
      cmd_start2 <= 1'b0;
      cmd_abort  <= 1'b0;
    end else begin
      cmd_start1 <= 1'b0;
      cmd_start2 <= 1'b0;
      cmd_abort  <= 1'b0;
      case (cmd_state)
        C_IDLE: begin
          if (core_armed && cmd_req_core) begin
            cmd_start1 <= cmd_bits[0];
            cmd_start2 <= cmd_bits[1];
            cmd_abort  <= cmd_bits[2];
            cmd_state  <= C_EXEC;
          end
        end
        C_EXEC: begin
          cmd_state <= C_SEND;
        end
        C_SEND: begin
          if (send)
            cmd_state <= C_WAIT;
        end
        C_WAIT: begin
          if (!link_busy) begin
            cmd_ack   <= 1'b1;
            cmd_state <= C_ACK;
          end
        end
        default: begin
          if (!cmd_req_core) begin
            cmd_ack   <= 1'b0;
            cmd_state <= C_IDLE;
          end
        end
      endcase
    end
  end

  // Status message, core side
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      stat_req       <= 1'b0;
      snap_status    <= 6'b00_1000;
      snap_events    <= 3'd0;
      snap_fresh     <= 1'b0;
      snap_results   <= 1'b0;
      snap_cycles    <= 32'd0;
      pending_events <= 3'd0;
      resend         <= 1'b1;
      results_owed   <= 1'b0;
    end else if (apb_down_core) begin
      stat_req       <= 1'b0;
      pending_events <= 3'd0;
      resend         <= 1'b1;
    end else if (send) begin
      stat_req       <= ~stat_req;
      snap_status    <= status_now;
      snap_cycles    <= pass_cycles;
      snap_events    <= pending_events | events_now;
      snap_fresh     <= resend;
      snap_results   <= !results_hold;
      pending_events <= 3'd0;
      resend         <= 1'b0;
      results_owed   <= results_hold;
    end else begin
      pending_events <= pending_events | events_now;
    end
  end

  // ---------------------------------------------------------------------
  // APB side
  // ---------------------------------------------------------------------

  logic       cmd_ack_apb;
  logic       stat_req_apb;
  logic       core_down;
  logic [1:0] apb_settle;
  logic       settled;

  logic        copy_busy;
  logic        copy_pass1_done;
  logic        copy_done;
  logic        copy_idle;
  logic        copy_err_stream;
  logic        copy_err_bresp;
  logic [31:0] copy_cycles;
  logic [31:0] copy_coded_bits;
  logic [31:0] copy_header_bits;
  logic [191:0] copy_band_size;
  logic        events_blocked;
  logic        stale;

  logic       start_wait;
  logic       start1_wait;
  logic       abort_queued;

  logic [2:0] irq_status;
  logic [2:0] irq_enable;
  logic [2:0] irq_events;

  logic [11:0]  width_reg;
  logic [14:0]  height_reg;
  logic [27:0]  out_addr_lo;
  logic [7:0]   out_addr_hi;
  logic [6:0]   lead_bits_reg;
  logic [127:0] lead_data_reg;
  logic [3:0]   attr_cache;
  logic [2:0]   attr_prot;
  logic [3:0]   attr_qos;

  logic capture;
  logic channel_busy;
  logic view_busy;
  logic view_pass1_done;
  logic view_done;
  logic view_idle;
  logic view_err_stream;
  logic view_err_bresp;

  kwle_sync u_cmd_ack_sync (
    .clk   (pclk),
    .rst_n (apb_rst_n),
    .d     (cmd_ack),
    .q     (cmd_ack_apb)
  );

  kwle_sync u_stat_req_sync (
    .clk   (pclk),
    .rst_n (apb_rst_n),
    .d     (stat_req),
    .q     (stat_req_apb)
  );

  kwle_sync u_core_down_sync (
    .clk   (pclk),
    .rst_n (apb_rst_n),
    .d     (~rst_n),
    .q     (core_down)
  );

  assign settled      = (apb_settle == 2'd3);
  assign capture      = (stat_req_apb != stat_ack);
  assign channel_busy = cmd_req || cmd_ack_apb || !settled;

  // STATUS as seen by software; a start in flight already reads as taken
  assign view_busy       = copy_busy || start_wait;
  assign view_pass1_done = copy_pass1_done && !start_wait;
  assign view_done       = copy_done && !start_wait;
  assign view_idle       = copy_idle && !start_wait;
  assign view_err_stream = copy_err_stream && !start1_wait;
  assign view_err_bresp  = copy_err_bresp && !start1_wait;

  always_ff @(posedge pclk) begin
    if (!apb_rst_n)
      apb_settle <= 2'd0;
    else if (!settled)
      apb_settle <= apb_settle + 2'd1;
  end

  // Status copy
  always_ff @(posedge pclk) begin
    if (!apb_rst_n) begin
      stat_ack <= 1'b0;
    end else if (capture) begin
      stat_ack <= ~stat_ack;
    end
  end

  always_ff @(posedge pclk) begin
    if (!apb_rst_n || core_down) begin
      copy_busy        <= 1'b0;
      copy_pass1_done  <= 1'b0;
      copy_done        <= 1'b0;
      copy_idle        <= 1'b1;
      copy_err_stream  <= 1'b0;
      copy_err_bresp   <= 1'b0;
      copy_cycles      <= 32'd0;
      copy_coded_bits  <= 32'd0;
      copy_header_bits <= 32'd0;
      copy_band_size   <= 192'd0;
    end else if (capture) begin
      copy_busy        <= snap_status[0];
      copy_pass1_done  <= snap_status[1];
      copy_done        <= snap_status[2];
      copy_idle        <= snap_status[3];
      copy_err_stream  <= snap_status[4];
      copy_err_bresp   <= snap_status[5];
      copy_cycles      <= snap_cycles;
      if (snap_results) begin
        copy_coded_bits  <= coded_bits;
        copy_header_bits <= header_bits;
        copy_band_size   <= band_size;
      end
    end
  end

  // After an APB reset, a message from before it may still arrive; its
  // events are dropped until the core's first message after the reset.
  always_ff @(posedge pclk) begin
    if (!apb_rst_n) begin
      events_blocked <= 1'b1;
      stale          <= 1'b1;
    end else if (capture) begin
      stale <= 1'b0;
      if (snap_fresh)
        events_blocked <= 1'b0;
    end
  end

  assign irq_events = (capture && (!events_blocked || snap_fresh)) ? snap_events : 3'd0;

  // APB transfer
  logic        access;
  logic        stall;
  logic        perform;
  logic        write_ok;
  logic        write_error;
  logic [9:0]  index;
  logic        aligned;
  logic        is_ctrl;
  logic        is_config;
  logic        is_known;
  logic        is_writable;
  logic [2:0]  command;
  logic        command_multi;
  logic        start1_ok;
  logic        start2_ok;
  logic        command_error;
  logic [31:0] read_value;

  assign access  = apb_psel && apb_penable && !apb_pready;
  assign index   = apb_paddr[11:2];
  assign aligned = (apb_paddr[1:0] == 2'b00);
  assign command = apb_pwdata[2:0];

  assign is_known    = aligned && (index <= 10'd23);
  assign is_ctrl     = aligned && (index == 10'd1);
  assign is_config   = aligned && (index >= 10'd5) && (index <= 10'd14);
  assign is_writable = is_ctrl || is_config || (aligned && (index == 10'd3 || index == 10'd4));

  assign command_multi = (command[0] && command[1]) || (command[0] && command[2]) ||
                         (command[1] && command[2]);
  assign start1_ok     = !view_busy && !core_down && !channel_busy && !abort_queued;
  assign start2_ok     = start1_ok && view_pass1_done;
  assign command_error = command_multi || (command[0] && !start1_ok) ||
                         (command[1] && !start2_ok) || (command[2] && core_down);

  // A start, or a read of STATUS or a result, before the first status
  // message after an APB reset waits for it, rather than being judged on,
  // or returning, reset values.
  logic reads_core;
  assign reads_core = aligned && (index == 10'd2 || (index >= 10'd15 && index <= 10'd23));
  assign stall   = !settled ||
                   (stale && !core_down &&
                    ((apb_pwrite && is_ctrl && (command[0] || command[1])) || (!apb_pwrite && reads_core)));
  assign perform = access && !stall;

  assign write_error = (apb_pstrb != 4'hf) || !is_known ||
                       (is_ctrl && command_error) ||
                       (is_config && view_busy);
  assign write_ok    = perform && apb_pwrite && !write_error && is_writable;

  always_comb begin
    read_value = 32'd0;
    if (aligned) begin
      case (index)
        10'd0:  read_value = BLOCK_ID;
        10'd2:  read_value = core_down ? 32'h0000_0010 :
                             {22'd0, view_err_bresp, view_err_stream, 4'd0,
                              view_idle, view_done, view_pass1_done, view_busy};
        10'd3:  read_value = {29'd0, irq_status};
        10'd4:  read_value = {29'd0, irq_enable};
        10'd5:  read_value = {20'd0, width_reg};
        10'd6:  read_value = {17'd0, height_reg};
        10'd7:  read_value = {out_addr_lo, 4'd0};
        10'd8:  read_value = {24'd0, out_addr_hi};
        10'd9:  read_value = {25'd0, lead_bits_reg};
        10'd10: read_value = lead_data_reg[31:0];
        10'd11: read_value = lead_data_reg[63:32];
        10'd12: read_value = lead_data_reg[95:64];
        10'd13: read_value = lead_data_reg[127:96];
        10'd14: read_value = {20'd0, attr_qos, 1'b0, attr_prot, attr_cache};
        10'd15: read_value = copy_coded_bits;
        10'd16: read_value = copy_header_bits;
        10'd17: read_value = copy_band_size[31:0];
        10'd18: read_value = copy_band_size[63:32];
        10'd19: read_value = copy_band_size[95:64];
        10'd20: read_value = copy_band_size[127:96];
        10'd21: read_value = copy_band_size[159:128];
        10'd22: read_value = copy_band_size[191:160];
        10'd23: read_value = copy_cycles;
        default: read_value = 32'd0;
      endcase
    end
  end

  always_ff @(posedge pclk) begin
    if (!apb_rst_n) begin
      apb_pready  <= 1'b0;
      apb_prdata  <= 32'd0;
      apb_pslverr <= 1'b0;
    end else begin
      apb_pready  <= perform;
      apb_prdata  <= (perform && !apb_pwrite) ? read_value : 32'd0;
      apb_pslverr <= perform && apb_pwrite && write_error;
    end
  end

  // Configuration registers
  always_ff @(posedge pclk) begin
    if (!apb_rst_n) begin
      width_reg     <= 12'd8;
      height_reg    <= 15'd1;
      out_addr_lo   <= 28'd0;
      out_addr_hi   <= 8'd0;
      lead_bits_reg <= 7'd0;
      lead_data_reg <= 128'd0;
      attr_cache    <= 4'd2;
      attr_prot     <= 3'd0;
      attr_qos      <= 4'd0;
    end else if (write_ok && is_config) begin
      case (index)
        10'd5:  width_reg            <= apb_pwdata[11:0];
        10'd6:  height_reg           <= apb_pwdata[14:0];
        10'd7:  out_addr_lo          <= apb_pwdata[31:4];
        10'd8:  out_addr_hi          <= apb_pwdata[7:0];
        10'd9:  lead_bits_reg        <= apb_pwdata[6:0];
        10'd10: lead_data_reg[31:0]   <= apb_pwdata;
        10'd11: lead_data_reg[63:32]  <= apb_pwdata;
        10'd12: lead_data_reg[95:64]  <= apb_pwdata;
        10'd13: lead_data_reg[127:96] <= apb_pwdata;
        default: begin
          attr_cache <= apb_pwdata[3:0];
          attr_prot  <= apb_pwdata[6:4];
          attr_qos   <= apb_pwdata[11:8];
        end
      endcase
    end
  end

  assign cfg_width     = width_reg;
  assign cfg_height    = height_reg;
  assign cfg_out_addr  = {out_addr_hi, out_addr_lo};
  assign cfg_lead_bits = lead_bits_reg;
  assign cfg_lead_data = lead_data_reg;
  assign cfg_axi_attr  = {attr_qos, attr_prot, attr_cache};

  // Interrupts; an event in the cycle of a write-one-to-clear wins
  always_ff @(posedge pclk) begin
    if (!apb_rst_n) begin
      irq_status <= 3'd0;
      irq_enable <= 3'd0;
      irq        <= 1'b0;
    end else begin
      if (write_ok && index == 10'd3)
        irq_status <= (irq_status & ~apb_pwdata[2:0]) | irq_events;
      else
        irq_status <= irq_status | irq_events;
      if (write_ok && index == 10'd4)
        irq_enable <= apb_pwdata[2:0];
      irq <= |(irq_status & irq_enable);
    end
  end

  // Command handshake, APB side
  always_ff @(posedge pclk) begin
    if (!apb_rst_n) begin
      cmd_req      <= 1'b0;
      cmd_bits     <= 3'd0;
      start_wait   <= 1'b0;
      start1_wait  <= 1'b0;
      abort_queued <= 1'b0;
    end else if (core_down) begin
      cmd_req      <= 1'b0;
      start_wait   <= 1'b0;
      start1_wait  <= 1'b0;
      abort_queued <= 1'b0;
    end else begin
      if (cmd_req && cmd_ack_apb)
        cmd_req <= 1'b0;
      if (!cmd_req && !cmd_ack_apb) begin
        start_wait  <= 1'b0;
        start1_wait <= 1'b0;
      end

      if (write_ok && is_ctrl && (command[0] || command[1])) begin
        cmd_req     <= 1'b1;
        cmd_bits    <= command;
        start_wait  <= 1'b1;
        start1_wait <= command[0];
      end else if (write_ok && is_ctrl && command[2]) begin
        if (!channel_busy) begin
          cmd_req  <= 1'b1;
          cmd_bits <= 3'b100;
        end else if (!(cmd_bits[2] && (cmd_req || cmd_ack_apb))) begin
          abort_queued <= 1'b1;
        end
      end else if (abort_queued && !channel_busy) begin
        cmd_req      <= 1'b1;
        cmd_bits     <= 3'b100;
        abort_queued <= 1'b0;
      end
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
  always @(posedge pclk) begin
    if (apb_rst_n)
      reset_length <= 3'd0;
    else if (reset_length != 3'd7)
      reset_length <= reset_length + 3'd1;
    if (reset_length == 3'd7)
      checks_on <= 1'b1;
  end

  // The request holds cmd_bits; configuration holds because writes to it
  // are refused from the start command until BUSY reads 0 again.
  cmd_held: assert property (@(posedge pclk) disable iff (!apb_rst_n || !checks_on)
    cmd_req && $past(cmd_req) |-> $stable(cmd_bits));

endmodule
