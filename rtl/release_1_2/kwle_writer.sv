// Output writer. Each engine's words land in a four-word queue (the engine's
// credits) and the header words in a one-word register. A word that holds
// only part of its 128 bits (the first or last word of a segment that shares
// it, and word 0, which waits for the lead-in of pass two) goes to a merge
// table, keyed by word address, and is written once the bits of its parts
// add up to the whole word. Other words leave as INCR
// bursts of up to four consecutive words of one source, chosen round-robin,
// whose address is issued only when every beat is held.
module kwle_writer (
  input  logic         clk,
  input  logic         rst_n,

  input  logic         clear,
  input  logic         load,
  input  logic         lead,
  input  logic         aborting,
  input  logic [35:0]  out_addr,
  input  logic [6:0]   lead_bits,
  input  logic [127:0] lead_data,
  input  logic [10:0]  axi_attr,
  input  logic [191:0] band_start,
  input  logic [31:0]  coded_bits,

  input  logic [5:0]   bits_valid,
  input  logic [767:0] bits_data,
  input  logic [5:0]   bits_first,
  input  logic [5:0]   bits_last,
  output logic [5:0]   bits_credit,

  input  logic         hdr_valid,
  input  logic [127:0] hdr_data,
  input  logic         hdr_last,
  output logic         hdr_ready,

  output logic         m_axi_awvalid,
  input  logic         m_axi_awready,
  output logic [39:0]  m_axi_awaddr,
  output logic [7:0]   m_axi_awlen,
  output logic [3:0]   m_axi_awcache,
  output logic [2:0]   m_axi_awprot,
  output logic [3:0]   m_axi_awqos,
  output logic         m_axi_wvalid,
  input  logic         m_axi_wready,
  output logic [127:0] m_axi_wdata,
  output logic         m_axi_wlast,
  input  logic         m_axi_bvalid,
  output logic         m_axi_bready,
  input  logic [1:0]   m_axi_bresp,

  output logic         bresp_error,
  output logic         quiet,
  output logic         idle
);

  localparam int HEADER = 6;

  // Segment geometry of each source, source 6 being the header
  logic [6:0]  seg_lo    [6];
  logic [7:0]  seg_hi    [7];
  logic [6:0]  seg_final;
  logic [7:0]  final_hi;
  logic [31:0] final_base;
  logic [35:0] head_addr [7];

  // Engine queues
  logic [127:0] queue_data    [6][4];
  logic [3:0]   queue_first   [6];
  logic [3:0]   queue_last    [6];
  logic [3:0]   queue_partial [6];
  logic [1:0]   wr_ptr        [6];
  logic [1:0]   rd_ptr        [6];
  logic [2:0]   queue_count   [6];
  logic [5:0]   seg_ended;

  // Header register
  logic         hdr_held;
  logic [127:0] hdr_word;
  logic         hdr_word_last;
  logic         hdr_partial;
  logic         hdr_first;
  logic         hdr_counted;

  // Merge table
  logic [5:0]   table_valid;
  logic [24:0]  table_addr [6];
  logic [7:0]   table_sum  [6];
  logic [127:0] table_data [6];

  // Action in progress
  logic         act_valid;
  logic [2:0]   act_src;
  logic         act_merge;
  logic         act_phase;
  logic         act_first;
  logic [2:0]   act_left;
  logic [1:0]   act_len;
  logic [24:0]  part_addr;
  logic [7:0]   part_count;
  logic [7:0]   part_required;
  logic [2:0]   rr_last;
  logic [3:0]   outstanding;

  // Load walk
  logic         walk_busy;
  logic [2:0]   walk_step;
  logic         inject_pending;

  // Output stages
  logic         aw_skid_valid;
  logic [35:0]  aw_skid_addr;
  logic [1:0]   aw_skid_len;
  logic [35:0]  aw_addr;
  logic [1:0]   aw_len;
  logic         w_skid_valid;
  logic [127:0] w_skid_data;
  logic         w_skid_last;
  logic         bvalid_q;
  logic [1:0]   bresp_q;

  logic         aw_in_valid;
  logic [35:0]  aw_in_addr;
  logic [1:0]   aw_in_len;
  logic         w_in_valid;
  logic [127:0] w_in_data;
  logic         w_in_last;

  // ---------------------------------------------------------------------
  // Part size of a word: its bits within the segment, against the bits
  // that the word holds in the whole stream
  // ---------------------------------------------------------------------

  function automatic logic [7:0] part_bits(input logic first, input logic last,
                                           input logic [6:0] lo, input logic [7:0] hi);
    logic [7:0] top;
    logic [7:0] bottom;
    top    = last ? hi : 8'd128;
    bottom = first ? {1'b0, lo} : 8'd0;
    return top - bottom;
  endfunction

  function automatic logic [7:0] word_bits(input logic last, input logic is_final,
                                           input logic [7:0] stream_hi);
    return (last && is_final) ? stream_hi : 8'd128;
  endfunction

  // ---------------------------------------------------------------------
  // Queue state and requests
  // ---------------------------------------------------------------------

  logic [6:0] request;
  logic [6:0] request_merge;
  logic [1:0] request_len [7];

  always_comb begin
    for (int e = 0; e < 6; e++) begin
      logic [3:0] held;
      logic [3:0] partial;
      logic [3:0] run;
      logic       closed;
      logic [2:0] limit;
      logic       ready;

      for (int k = 0; k < 4; k++) begin
        held[k]    = (3'(k) < queue_count[e]);
        partial[k] = queue_partial[e][2'(rd_ptr[e] + 2'(k))];
      end
      run[0] = held[0] && !partial[0];
      run[1] = run[0] && held[1] && !partial[1];
      run[2] = run[1] && held[2] && !partial[2];
      run[3] = run[2] && held[3] && !partial[3];
      closed = seg_ended[e] || (|(held & partial));

      // Words left before the next 4 KB boundary, at most four
      case (head_addr[e][7:0])
        8'd255:  limit = 3'd1;
        8'd254:  limit = 3'd2;
        8'd253:  limit = 3'd3;
        default: limit = 3'd4;
      endcase

      ready = (run[0] && closed) ||
              (limit == 3'd1 && run[0]) || (limit == 3'd2 && run[1]) ||
              (limit == 3'd3 && run[2]) || (limit == 3'd4 && run[3]);

      request_merge[e] = held[0] && partial[0];
      request[e]       = request_merge[e] || ready;

      if (run[3] && limit == 3'd4)
        request_len[e] = 2'd3;
      else if (run[2] && limit >= 3'd3)
        request_len[e] = 2'd2;
      else if (run[1] && limit >= 3'd2)
        request_len[e] = 2'd1;
      else
        request_len[e] = 2'd0;
    end

    request_merge[HEADER] = hdr_held && hdr_partial;
    request[HEADER]       = hdr_held;
    request_len[HEADER]   = 2'd0;
  end

  // ---------------------------------------------------------------------
  // Arbiter
  // ---------------------------------------------------------------------

  logic       beat_go;
  logic       merge_go;
  logic       finishing;
  logic       can_grant;
  logic [6:0] eligible;
  logic [6:0] eligible_upper;
  logic       grant;
  logic [2:0] grant_src;

  assign beat_go   = act_valid && !act_merge && !w_skid_valid && (!act_first || !aw_skid_valid);
  assign merge_go  = act_valid && act_merge && act_phase && !w_skid_valid && !aw_skid_valid;
  assign finishing = (beat_go && act_left == 3'd1) || merge_go;
  assign can_grant = (!act_valid || finishing) && (outstanding < 4'd8) && !aborting;

  always_comb begin
    eligible = request;
    if (act_valid)
      eligible[act_src] = 1'b0;
    for (int s = 0; s < 7; s++)
      eligible_upper[s] = eligible[s] && (3'(s) > rr_last);

    grant_src = 3'd0;
    for (int s = 6; s >= 0; s--)
      if (eligible[s])
        grant_src = 3'(s);
    for (int s = 6; s >= 0; s--)
      if (eligible_upper[s])
        grant_src = 3'(s);
  end

  assign grant = can_grant && (eligible != 7'd0);

  // ---------------------------------------------------------------------
  // Data of the source under action
  // ---------------------------------------------------------------------

  logic [127:0] read_data;
  logic         read_first;
  logic         read_last;
  logic [5:0]   table_hit;
  logic         hit_any;
  logic [7:0]   hit_sum;
  logic [127:0] hit_data;
  logic [7:0]   merge_sum;
  logic         merge_complete;
  logic [2:0]   free_slot;
  logic         free_any;

  always_comb begin
    read_data  = 128'd0;
    read_first = 1'b0;
    read_last  = 1'b0;
    for (int e = 0; e < 6; e++) begin
      if (act_src == 3'(e)) begin
        read_data  = queue_data[e][rd_ptr[e]];
        read_first = queue_first[e][rd_ptr[e]];
        read_last  = queue_last[e][rd_ptr[e]];
      end
    end
    if (act_src == 3'(HEADER)) begin
      read_data = hdr_word;
      read_last = hdr_word_last;
    end
  end

  always_comb begin
    hit_sum  = 8'd0;
    hit_data = 128'd0;
    for (int i = 0; i < 6; i++) begin
      table_hit[i] = table_valid[i] && (table_addr[i] == part_addr);
      if (table_hit[i]) begin
        hit_sum  = hit_sum | table_sum[i];
        hit_data = hit_data | table_data[i];
      end
    end
    hit_any = |table_hit;

    free_slot = 3'd0;
    for (int i = 5; i >= 0; i--)
      if (!table_valid[i])
        free_slot = 3'(i);
    free_any = (table_valid != 6'b111111);
  end

  assign merge_sum      = hit_sum + part_count;
  assign merge_complete = (merge_sum == part_required);

  // ---------------------------------------------------------------------
  // Action control
  // ---------------------------------------------------------------------

  logic       pop;
  logic [2:0] pop_src;
  logic       write_free;

  assign pop        = beat_go || merge_go;
  assign pop_src    = act_src;
  assign write_free = merge_go && !merge_complete;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      act_valid     <= 1'b0;
      act_src       <= 3'd0;
      act_merge     <= 1'b0;
      act_phase     <= 1'b0;
      act_first     <= 1'b0;
      act_left      <= 3'd0;
      act_len       <= 2'd0;
      rr_last       <= 3'd6;
      part_addr     <= 25'd0;
      part_count    <= 8'd0;
      part_required <= 8'd0;
    end else begin
      if (beat_go) begin
        act_first <= 1'b0;
        act_left  <= act_left - 3'd1;
      end
      if (finishing)
        act_valid <= 1'b0;

      // Merge part: size and address of the head word
      if (act_valid && act_merge && !act_phase) begin
        act_phase <= 1'b1;
        part_addr <= head_addr[act_src][24:0];
        if (act_src == 3'(HEADER)) begin
          part_count    <= (hdr_first || !hdr_counted) ? 8'd0 :
                           part_bits(1'b0, read_last, 7'd0, seg_hi[HEADER]);
          part_required <= word_bits(read_last, seg_final[HEADER], final_hi);
        end else begin
          part_count    <= part_bits(read_first, read_last, seg_lo[act_src], seg_hi[act_src]);
          part_required <= word_bits(read_last, seg_final[act_src], final_hi);
        end
      end

      if (grant) begin
        act_valid <= 1'b1;
        act_src   <= grant_src;
        act_merge <= request_merge[grant_src];
        act_phase <= 1'b0;
        act_first <= 1'b1;
        act_left  <= {1'b0, request_len[grant_src]} + 3'd1;
        act_len   <= request_len[grant_src];
        rr_last   <= grant_src;
      end
    end
  end

  // Write channel inputs
  always_comb begin
    aw_in_valid = 1'b0;
    aw_in_addr  = head_addr[act_src];
    aw_in_len   = act_len;
    w_in_valid  = 1'b0;
    w_in_data   = read_data;
    w_in_last   = (act_left == 3'd1);
    if (beat_go) begin
      aw_in_valid = act_first;
      w_in_valid  = 1'b1;
    end
    if (merge_go && merge_complete) begin
      aw_in_valid = 1'b1;
      aw_in_len   = 2'd0;
      w_in_valid  = 1'b1;
      w_in_data   = read_data | hit_data;
      w_in_last   = 1'b1;
    end
  end

  // Bursts reserved, less responses and merge parts that wrote nothing
  always_ff @(posedge clk) begin
    if (!rst_n)
      outstanding <= 4'd0;
    else
      outstanding <= outstanding + {3'd0, grant} - {3'd0, bvalid_q} - {3'd0, write_free};
  end

  // ---------------------------------------------------------------------
  // Engine queues
  // ---------------------------------------------------------------------

  logic flush;

  assign flush = aborting && !act_valid;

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

  for (genvar e = 0; e < 6; e++) begin : g_queue
    logic       push;
    logic       take;
    logic [7:0] push_bits;
    logic [7:0] push_word;

    assign push      = bits_valid[e] && !aborting;
    assign take      = pop && (pop_src == 3'(e));
    assign push_bits = part_bits(bits_first[e], bits_last[e], seg_lo[e], seg_hi[e]);
    assign push_word = word_bits(bits_last[e], seg_final[e], final_hi);

    always_ff @(posedge clk) begin
      if (push)
        queue_data[e][wr_ptr[e]] <= bits_data[128*e +: 128];
    end

    always_ff @(posedge clk) begin
      if (!rst_n || flush || clear) begin
        wr_ptr[e]        <= 2'd0;
        rd_ptr[e]        <= 2'd0;
        queue_count[e]   <= 3'd0;
        queue_first[e]   <= 4'd0;
        queue_last[e]    <= 4'd0;
        queue_partial[e] <= 4'd0;
        seg_ended[e]     <= 1'b0;
      end else begin
        if (push) begin
          wr_ptr[e]                   <= wr_ptr[e] + 2'd1;
          queue_first[e][wr_ptr[e]]   <= bits_first[e];
          queue_last[e][wr_ptr[e]]    <= bits_last[e];
          queue_partial[e][wr_ptr[e]] <= (push_bits != push_word);
          if (bits_last[e])
            seg_ended[e] <= 1'b1;
        end
        if (take)
          rd_ptr[e] <= rd_ptr[e] + 2'd1;
        queue_count[e] <= queue_count[e] + {2'd0, push} - {2'd0, take};
      end
    end

    // A word taken during ABORT returns no credit: the engine is cleared to
    // four credits while the abort runs, and a burst stalled on W can go on
    // taking its words after that
    always_ff @(posedge clk) begin
      if (!rst_n)
        bits_credit[e] <= 1'b0;
      else
        bits_credit[e] <= take && !aborting;
    end

    queue_room: assert property (@(posedge clk) disable iff (!rst_n || !checks_on)
      bits_valid[e] |-> queue_count[e] < 3'd4 || take);
  end

  // ---------------------------------------------------------------------
  // Header register. A word from the header's stream that goes to the merge
  // table counts no bits, whenever it is granted (hdr_counted is 0). Its last
  // word waits in the merge table until the load step knows where the header
  // ends, and the word injected after it counts the header's bits there. Word
  // 0 waits there until START2 brings the lead-in, which then counts every
  // lead-in and header bit of the word.
  // ---------------------------------------------------------------------

  logic         hdr_take;
  logic         hdr_inject;
  logic [127:0] lead_mask;

  assign hdr_ready  = aborting || !hdr_held;
  assign hdr_take   = pop && (pop_src == 3'(HEADER));
  assign hdr_inject = inject_pending && !walk_busy && !hdr_held &&
                      !(act_valid && act_src == 3'(HEADER)) && !aborting;
  assign lead_mask  = ~({128{1'b1}} << lead_bits);

  // hdr_first stays set while the header has not moved past word 0
  always_ff @(posedge clk) begin
    if (!rst_n || flush || clear) begin
      hdr_held      <= 1'b0;
      hdr_word      <= 128'd0;
      hdr_word_last <= 1'b0;
      hdr_partial   <= 1'b0;
      hdr_first     <= 1'b1;
      hdr_counted   <= 1'b0;
    end else if (lead) begin
      hdr_held      <= 1'b1;
      hdr_word      <= lead_data & lead_mask;
      hdr_word_last <= hdr_first;
      hdr_partial   <= 1'b1;
      hdr_first     <= 1'b0;
      hdr_counted   <= 1'b1;
    end else if (hdr_inject) begin
      hdr_held      <= 1'b1;
      hdr_word      <= 128'd0;
      hdr_word_last <= 1'b1;
      hdr_partial   <= 1'b1;
      hdr_counted   <= 1'b1;
    end else if (hdr_valid && !hdr_held && !aborting) begin
      hdr_held      <= 1'b1;
      hdr_word      <= hdr_data;
      hdr_word_last <= hdr_last;
      hdr_counted   <= 1'b0;
      hdr_partial   <= hdr_first || (hdr_last &&
                       (seg_hi[HEADER] != word_bits(1'b1, seg_final[HEADER], final_hi)));
    end else if (hdr_take) begin
      hdr_held <= 1'b0;
      if (!hdr_word_last)
        hdr_first <= 1'b0;
    end
  end

  // ---------------------------------------------------------------------
  // Word addresses; a source's last word leaves its address in place
  // ---------------------------------------------------------------------

  logic [31:0] walk_start;
  logic [31:0] walk_end;

  always_comb begin
    walk_start = 32'd0;
    walk_end   = coded_bits;
    for (int s = 1; s < 7; s++)
      if (walk_step == 3'(s))
        walk_start = band_start[32*(s-1) +: 32];
    for (int s = 0; s < 6; s++)
      if (walk_step == 3'(s))
        walk_end = band_start[32*s +: 32];
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      walk_busy      <= 1'b0;
      walk_step      <= 3'd0;
      inject_pending <= 1'b0;
      final_base     <= 32'd0;
      final_hi       <= 8'd128;
      seg_final      <= 7'd0;
      for (int s = 0; s < 7; s++) begin
        seg_hi[s]    <= 8'd0;
        head_addr[s] <= 36'd0;
      end
      for (int e = 0; e < 6; e++)
        seg_lo[e] <= 7'd0;
    end else if (clear) begin
      inject_pending    <= 1'b0;
      seg_hi[HEADER]    <= 8'd0;
      seg_final[HEADER] <= 1'b0;
      head_addr[HEADER] <= out_addr;
    end else if (load) begin
      walk_busy      <= 1'b1;
      walk_step      <= 3'd0;
      inject_pending <= !aborting;
      final_base     <= (coded_bits - 32'd1) & ~32'd127;
      final_hi       <= (coded_bits[6:0] == 7'd0) ? 8'd128 : {1'b0, coded_bits[6:0]};
    end else begin
      if (walk_busy) begin
        // Segment walk_step: the header for step 0, band walk_step-1 after
        if (walk_step == 3'd0) begin
          seg_hi[HEADER]    <= (walk_end[6:0] == 7'd0) ? 8'd128 : {1'b0, walk_end[6:0]};
          seg_final[HEADER] <= (walk_end > final_base);
        end else begin
          seg_lo[walk_step - 3'd1]    <= walk_start[6:0];
          seg_hi[walk_step - 3'd1]    <= (walk_end[6:0] == 7'd0) ? 8'd128 : {1'b0, walk_end[6:0]};
          seg_final[walk_step - 3'd1] <= (walk_end > final_base);
          head_addr[walk_step - 3'd1] <= out_addr + {11'd0, walk_start[31:7]};
        end
        walk_step <= walk_step + 3'd1;
        if (walk_step == 3'd6)
          walk_busy <= 1'b0;
      end
      if (hdr_inject || aborting)
        inject_pending <= 1'b0;
      for (int s = 0; s < 7; s++)
        if (pop && pop_src == 3'(s) && !read_last)
          head_addr[s] <= head_addr[s] + 36'd1;
      if (lead)
        head_addr[HEADER] <= out_addr;
    end
  end

  // ---------------------------------------------------------------------
  // Merge table
  // ---------------------------------------------------------------------

  always_ff @(posedge clk) begin
    if (!rst_n || flush || clear) begin
      table_valid <= 6'd0;
    end else if (merge_go) begin
      if (merge_complete)
        table_valid <= table_valid & ~table_hit;
      else if (!hit_any)
        table_valid[free_slot] <= 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (merge_go && !merge_complete) begin
      for (int i = 0; i < 6; i++) begin
        if (table_hit[i] || (!hit_any && free_slot == 3'(i))) begin
          table_addr[i] <= part_addr;
          table_sum[i]  <= merge_sum;
          table_data[i] <= read_data | hit_data;
        end
      end
    end
  end

  // ---------------------------------------------------------------------
  // Address and data ports, each a register with a skid register behind
  // ---------------------------------------------------------------------

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      m_axi_awvalid <= 1'b0;
      aw_skid_valid <= 1'b0;
    end else if (!m_axi_awvalid || m_axi_awready) begin
      m_axi_awvalid <= aw_skid_valid || aw_in_valid;
      aw_skid_valid <= 1'b0;
    end else if (aw_in_valid) begin
      aw_skid_valid <= 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (!m_axi_awvalid || m_axi_awready) begin
      aw_addr <= aw_skid_valid ? aw_skid_addr : aw_in_addr;
      aw_len  <= aw_skid_valid ? aw_skid_len : aw_in_len;
    end else if (aw_in_valid) begin
      aw_skid_addr <= aw_in_addr;
      aw_skid_len  <= aw_in_len;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      m_axi_wvalid <= 1'b0;
      w_skid_valid <= 1'b0;
    end else if (!m_axi_wvalid || m_axi_wready) begin
      m_axi_wvalid <= w_skid_valid || w_in_valid;
      w_skid_valid <= 1'b0;
    end else if (w_in_valid) begin
      w_skid_valid <= 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (!m_axi_wvalid || m_axi_wready) begin
      m_axi_wdata <= w_skid_valid ? w_skid_data : w_in_data;
      m_axi_wlast <= w_skid_valid ? w_skid_last : w_in_last;
    end else if (w_in_valid) begin
      w_skid_data <= w_in_data;
      w_skid_last <= w_in_last;
    end
  end

  assign m_axi_awaddr  = {aw_addr, 4'd0};
  assign m_axi_awlen   = {6'd0, aw_len};
  assign m_axi_awcache = axi_attr[3:0];
  assign m_axi_awprot  = axi_attr[6:4];
  assign m_axi_awqos   = axi_attr[10:7];

  // Write responses
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      m_axi_bready <= 1'b0;
      bvalid_q     <= 1'b0;
      bresp_q      <= 2'd0;
      bresp_error  <= 1'b0;
    end else begin
      m_axi_bready <= 1'b1;
      bvalid_q     <= m_axi_bvalid;
      bresp_q      <= m_axi_bresp;
      bresp_error  <= bvalid_q && (bresp_q != 2'b00);
    end
  end

  // ---------------------------------------------------------------------
  // Quiet: nothing held but merge parts, nothing outstanding
  // ---------------------------------------------------------------------

  logic queues_empty;

  always_comb begin
    queues_empty = !hdr_held;
    for (int e = 0; e < 6; e++)
      if (queue_count[e] != 3'd0)
        queues_empty = 1'b0;
  end

  assign quiet = queues_empty && !act_valid && !walk_busy && !inject_pending && !load &&
                 !aw_skid_valid && !m_axi_awvalid && !w_skid_valid && !m_axi_wvalid &&
                 (outstanding == 4'd0);
  assign idle  = quiet && (table_valid == 6'd0);

  // Checks
  bursts_bounded: assert property (@(posedge clk) disable iff (!rst_n || !checks_on)
    outstanding <= 4'd8);

  table_room: assert property (@(posedge clk) disable iff (!rst_n || !checks_on)
    merge_go && !merge_complete && !hit_any |-> free_any);

  single_hit: assert property (@(posedge clk) disable iff (!rst_n || !checks_on)
    $onehot0(table_hit));

  part_fits: assert property (@(posedge clk) disable iff (!rst_n || !checks_on)
    merge_go |-> merge_sum <= part_required);

  lead_on_quiet: assert property (@(posedge clk) disable iff (!rst_n || !checks_on)
    lead |-> quiet);

  no_cross_4k: assert property (@(posedge clk) disable iff (!rst_n || !checks_on)
    aw_in_valid |-> ({1'b0, aw_in_addr[7:0]} + {7'd0, aw_in_len}) <= 9'd255);

endmodule
