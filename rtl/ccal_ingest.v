// ----------------------------------------------------------------------
// ccal_ingest.v    Input stream parser, sets and store bookkeeping
// ----------------------------------------------------------------------

module ccal_ingest (
  input          clk,
  input          rst,
  input          port_hold,
  input          scan_en,

  input  [63:0]  s_axis_tdata,
  input          s_axis_tvalid,
  input          s_axis_tlast,
  output         s_axis_tready,

  output         irq_done_en,
  output         irq_error_en,
  output [3:0]   irq_error_mask,
  output         irq_clear_only,
  output [3:0]   error_clear,

  output         cap_wr_en,
  output         cap_wr_sel,
  output [7:0]   cap_wr_addr,
  output [63:0]  cap_wr_data,
  input          cap_release,

  output         cpl_wr_en,
  output         cpl_wr_sel,
  output [7:0]   cpl_wr_addr,
  output [127:0] cpl_wr_data,
  input          cpl_release,
  input          cpl_release_sel,

  output         set_valid,
  input          set_ready,
  output [3:0]   set_group,
  output [8:0]   set_seed,
  output [3:0]   set_pivot_shift,
  output         set_ref_sel,
  output         set_cpl_sel,

  output         flag_malformed,
  output         flag_dropped,
  output         busy
);

  // ======================================================================
  // Encodings
  // ======================================================================

  localparam [1:0] MODE_DISCARD = 2'd0;
  localparam [1:0] MODE_HEADER  = 2'd1;
  localparam [1:0] MODE_PAYLOAD = 2'd2;
  localparam [1:0] MODE_WAIT    = 2'd3;

  localparam [1:0] KIND_CTRL    = 2'd0;
  localparam [1:0] KIND_CPL     = 2'd1;
  localparam [1:0] KIND_REF     = 2'd2;
  localparam [1:0] KIND_LOOP    = 2'd3;

  localparam [2:0] SET_NONE     = 3'd0;
  localparam [2:0] SET_CPL_LOAD = 3'd1;
  localparam [2:0] SET_CPL_DONE = 3'd2;
  localparam [2:0] SET_REF_LOAD = 3'd3;
  localparam [2:0] SET_REF_DONE = 3'd4;
  localparam [2:0] SET_LOOP     = 3'd5;

  localparam [15:0] SYNC_WORD   = 16'hCA1B;

  // ======================================================================
  // Registers
  // ======================================================================

  reg  [63:0]  in_data;
  reg          in_valid;
  reg          in_last;
  reg          in_taken;
  reg          ready_q;

  reg  [1:0]   mode;
  reg  [1:0]   kind;
  reg  [8:0]   count;

  reg  [2:0]   stage;
  reg  [3:0]   cur_group;
  reg  [8:0]   cur_seed;
  reg  [3:0]   cur_shift;
  reg          cur_cpl_sel;
  reg          cur_ref_sel;

  reg  [1:0]   cpl_taken;
  reg          cap_taken;

  reg          done_valid;
  reg  [3:0]   done_group;
  reg  [8:0]   done_seed;
  reg  [3:0]   done_shift;
  reg          done_cpl_sel;
  reg          done_ref_sel;

  reg  [3:0]   ctrl_pivot_shift;
  reg  [8:0]   ctrl_pilot_seed;
  reg          ctrl_irq_done_en;
  reg          ctrl_irq_error_en;
  reg  [3:0]   ctrl_irq_error_mask;
  reg          ctrl_irq_clear_only;
  reg          commit_ctrl_q;

  reg          cap_wr_en_q;
  reg          cap_wr_sel_q;
  reg  [7:0]   cap_wr_addr_q;
  reg          cpl_wr_en_q;
  reg          cpl_wr_sel_q;
  reg  [7:0]   cpl_wr_addr_q;
  reg  [63:0]  beat_data_q;
  reg  [63:0]  low_half_q;

  // ======================================================================
  // Header decode
  // ======================================================================

  wire         beat       = in_valid & in_taken;
  wire         pending    = in_valid & ~in_taken;

  wire         hdr_sync   = in_data[63:48] == SYNC_WORD;
  wire [3:0]   hdr_type   = in_data[47:44];
  wire [3:0]   hdr_group  = in_data[43:40];
  wire [15:0]  hdr_length = in_data[15:0];

  wire         type_ctrl  = hdr_type == 4'd1;
  wire         type_cpl   = hdr_type == 4'd2;
  wire         type_ref   = hdr_type == 4'd3;
  wire         type_loop  = hdr_type == 4'd4;

  wire         length_ok  = (type_ctrl & (hdr_length == 16'd1))
                          | (type_cpl & (hdr_length == 16'd512))
                          | ((type_ref | type_loop) & (hdr_length == 16'd256));
  wire         hdr_good   = hdr_sync & length_ok & ~in_last;
  wire         hdr_of_set = hdr_sync & (type_cpl | type_ref | type_loop);
  wire         cpl_header = beat & (mode == MODE_HEADER) & hdr_good & type_cpl;

  // ======================================================================
  // Store availability
  // ======================================================================

  // An open set gives up its coupler store to a new coupler header, so such
  // a header never waits while a set is open.
  wire         set_open       = stage != SET_NONE;
  wire         cpl_free_any   = ~cpl_taken[0] | ~cpl_taken[1];
  wire         cpl_avail      = cpl_free_any | set_open;
  wire         group_match    = hdr_group == cur_group;
  wire         ref_continues  = (stage == SET_CPL_DONE) & group_match;
  wire         loop_continues = (stage == SET_REF_DONE) & group_match;

  wire         hdr_hold       = hdr_good & ((type_cpl & ~cpl_avail) | (type_ref & ref_continues & cap_taken));

  // Set stage once the packet in progress ends correctly. A complete set
  // keeps its coupler store, so it no longer yields one to a new header.
  wire [2:0]   stage_after    = (mode != MODE_PAYLOAD) ? stage
                              : (kind == KIND_CPL)     ? SET_CPL_DONE
                              : (kind == KIND_REF)     ? SET_REF_DONE
                              : (kind == KIND_LOOP)    ? SET_NONE
                              : stage;
  wire         any_header_ok  = (cpl_free_any | (stage_after != SET_NONE)) & (~cap_taken | (stage_after != SET_CPL_DONE));

  wire [8:0]   last_index     = (kind == KIND_CTRL) ? 9'd0 : (kind == KIND_CPL) ? 9'd511 : 9'd255;
  wire         at_final       = count == last_index;

  // ======================================================================
  // Packet and set state machine
  // ======================================================================

  // A coupler header always opens a set, so an incorrect one also counts as
  // a dropped set (drop_new).

  reg  [1:0]   mode_next;
  reg  [1:0]   kind_next;
  reg  [8:0]   count_next;
  reg  [2:0]   stage_next;
  reg          malformed;
  reg          drop;
  reg          drop_new;
  reg          start_set;
  reg          start_ref;
  reg          start_loop;
  reg          end_cpl;
  reg          end_ref;
  reg          take_cpl;
  reg          take_cap;
  reg          commit_ctrl;
  reg          complete;

  always @* begin
    mode_next   = mode;
    kind_next   = kind;
    count_next  = count;
    stage_next  = stage;
    malformed   = 1'b0;
    drop        = 1'b0;
    drop_new    = 1'b0;
    start_set   = 1'b0;
    start_ref   = 1'b0;
    start_loop  = 1'b0;
    end_cpl     = 1'b0;
    end_ref     = 1'b0;
    take_cpl    = 1'b0;
    take_cap    = 1'b0;
    commit_ctrl = 1'b0;
    complete    = 1'b0;

    case (mode)
      MODE_DISCARD: begin
        if (beat && in_last)
          mode_next = MODE_HEADER;
      end

      MODE_HEADER: begin
        if (beat) begin
          count_next = 9'd0;
          if (!hdr_good) begin
            malformed = 1'b1;
            drop      = set_open & hdr_of_set;
            drop_new  = hdr_sync & type_cpl;
            mode_next = in_last ? MODE_HEADER : MODE_DISCARD;
          end else if (type_ctrl) begin
            kind_next = KIND_CTRL;
            mode_next = MODE_PAYLOAD;
          end else if (type_cpl) begin
            drop      = set_open;
            start_set = 1'b1;
            take_cpl  = cpl_avail;
            kind_next = KIND_CPL;
            mode_next = cpl_avail ? MODE_PAYLOAD : MODE_WAIT;
          end else if (type_ref && ref_continues) begin
            start_ref = 1'b1;
            take_cap  = ~cap_taken;
            kind_next = KIND_REF;
            mode_next = cap_taken ? MODE_WAIT : MODE_PAYLOAD;
          end else if (type_loop && loop_continues) begin
            start_loop = 1'b1;
            kind_next  = KIND_LOOP;
            mode_next  = MODE_PAYLOAD;
          end else begin
            drop      = set_open;
            mode_next = MODE_DISCARD;
          end
        end
      end

      MODE_PAYLOAD: begin
        if (beat) begin
          count_next = count + 9'd1;
          if (at_final && in_last) begin
            commit_ctrl = kind == KIND_CTRL;
            end_cpl     = kind == KIND_CPL;
            end_ref     = kind == KIND_REF;
            complete    = kind == KIND_LOOP;
            mode_next   = MODE_HEADER;
          end else if (at_final || in_last) begin
            malformed   = 1'b1;
            drop        = kind != KIND_CTRL;
            mode_next   = in_last ? MODE_HEADER : MODE_DISCARD;
          end
        end
      end

      default: begin
        if (kind == KIND_CPL) begin
          take_cpl  = cpl_free_any;
          mode_next = cpl_free_any ? MODE_PAYLOAD : MODE_WAIT;
        end else begin
          take_cap  = ~cap_taken;
          mode_next = cap_taken ? MODE_WAIT : MODE_PAYLOAD;
        end
      end
    endcase

    if (drop)
      stage_next = SET_NONE;
    if (start_set)
      stage_next = SET_CPL_LOAD;
    if (start_ref)
      stage_next = SET_REF_LOAD;
    if (start_loop)
      stage_next = SET_LOOP;
    if (end_cpl)
      stage_next = SET_CPL_DONE;
    if (end_ref)
      stage_next = SET_REF_DONE;
    if (complete)
      stage_next = SET_NONE;
  end

  // ======================================================================
  // Store bookkeeping
  // ======================================================================

  wire [1:0]   cpl_drop_mask    = (drop && set_open) ? (cur_cpl_sel ? 2'b10 : 2'b01) : 2'b00;
  wire [1:0]   cpl_release_mask = cpl_release ? (cpl_release_sel ? 2'b10 : 2'b01) : 2'b00;
  wire         cpl_take_sel     = cpl_taken[0] & ~cpl_drop_mask[0];
  wire [1:0]   cpl_take_mask    = take_cpl ? (cpl_take_sel ? 2'b10 : 2'b01) : 2'b00;
  wire         cap_drop         = drop & (stage == SET_REF_LOAD || stage == SET_REF_DONE || stage == SET_LOOP);

  always @(posedge clk) begin
    if (rst) begin
      cpl_taken <= 2'b00;
      cap_taken <= 1'b0;
    end else begin
      cpl_taken <= (cpl_taken & ~cpl_drop_mask & ~cpl_release_mask) | cpl_take_mask;
      if (cap_release || cap_drop)
        cap_taken <= 1'b0;
      if (take_cap)
        cap_taken <= 1'b1;
    end
  end

  // ======================================================================
  // Ready prediction
  // ======================================================================

  // tready is a register, so it is decided for the edge after next. Where
  // the beat at that edge can be a header, tready waits for a store that
  // every header type could use, or for a look at the pending beat. A header
  // that could not be foreseen (after an early tlast or a discard) is taken
  // and the stream then waits in MODE_WAIT.
  wire         at_penult    = count == ((kind == KIND_CPL) ? 9'd510 : 9'd254);
  wire         next_header  = mode_next == MODE_HEADER;
  wire         next_final   = (mode_next == MODE_PAYLOAD)
                            & (((mode == MODE_HEADER) & beat)  ? (kind_next == KIND_CTRL)
                             : ((mode == MODE_PAYLOAD) & beat) ? at_penult
                             : at_final);
  wire         next_open    = mode_next != MODE_WAIT;
  wire         ok_first     = next_header ? any_header_ok : next_open;
  wire         ok_second    = (next_header | next_final) ? any_header_ok : next_open;

  wire         pending_now  = (mode == MODE_HEADER) ? ~hdr_hold : next_open;
  wire         pending_ends = ((mode == MODE_HEADER) & in_last)
                            | ((mode == MODE_PAYLOAD) & at_final)
                            | ((mode == MODE_DISCARD) & in_last);
  wire         pending_then = pending_now & (~pending_ends | any_header_ok);

  wire         ready_next   = pending ? (ready_q ? pending_then : pending_now)
                                      : (ready_q ? (ok_first & ok_second) : ok_first);

  // ======================================================================
  // Input registers
  // ======================================================================

  // A beat taken while the header waits for its store is kept here until
  // the store is free.
  wire         in_hold = (mode == MODE_WAIT) & beat;

  always @(posedge clk) begin
    if (!in_hold)
      in_data <= s_axis_tdata;
    if (!in_hold)
      in_last <= s_axis_tlast;
  end

  always @(posedge clk) begin
    if (rst) begin
      in_valid <= 1'b0;
      in_taken <= 1'b0;
      ready_q  <= 1'b0;
    end else begin
      if (!in_hold)
        in_valid <= s_axis_tvalid;
      if (!in_hold)
        in_taken <= ready_q;
      ready_q <= ready_next & ~port_hold;
    end
  end

  // ======================================================================
  // State registers
  // ======================================================================

  always @(posedge clk) begin
    if (rst) begin
      mode  <= MODE_DISCARD;
      kind  <= KIND_CTRL;
      count <= 9'd0;
      stage <= SET_NONE;
    end else begin
      mode  <= mode_next;
      kind  <= kind_next;
      count <= count_next;
      stage <= stage_next;
    end
  end

  // set snapshot
  always @(posedge clk) begin
    if (rst) begin
      cur_group   <= 4'd0;
      cur_seed    <= 9'd0;
      cur_shift   <= 4'd0;
      cur_cpl_sel <= 1'b0;
      cur_ref_sel <= 1'b0;
    end else begin
      if (start_set)
        cur_group <= hdr_group;
      if (start_set)
        cur_seed <= ctrl_pilot_seed;
      if (start_set)
        cur_shift <= ctrl_pivot_shift;
      if (take_cpl)
        cur_cpl_sel <= cpl_take_sel;
      if (start_ref)
        cur_ref_sel <= ~cur_ref_sel;
    end
  end

  // complete set waiting for the correlator
  always @(posedge clk) begin
    if (rst) begin
      done_valid <= 1'b0;
    end else begin
      if (set_ready)
        done_valid <= 1'b0;
      if (complete)
        done_valid <= 1'b1;
    end
  end

  always @(posedge clk) begin
    if (complete) begin
      done_group   <= cur_group;
      done_seed    <= cur_seed;
      done_shift   <= cur_shift;
      done_cpl_sel <= cur_cpl_sel;
      done_ref_sel <= cur_ref_sel;
    end
  end

  // ======================================================================
  // Control registers
  // ======================================================================

  always @(posedge clk) begin
    if (rst) begin
      ctrl_pivot_shift    <= 4'd6;
      ctrl_pilot_seed     <= 9'h1FF;
      ctrl_irq_done_en    <= 1'b1;
      ctrl_irq_error_en   <= 1'b1;
      ctrl_irq_error_mask <= 4'd0;
      ctrl_irq_clear_only <= 1'b0;
    end else if (commit_ctrl) begin
      ctrl_pivot_shift    <= in_data[3:0];
      ctrl_pilot_seed     <= in_data[16:8];
      ctrl_irq_done_en    <= in_data[32];
      ctrl_irq_error_en   <= in_data[33];
      ctrl_irq_error_mask <= in_data[37:34];
      ctrl_irq_clear_only <= in_data[46];
    end
  end

  // error_clear is an action, not a setting, and acts once, at the edge
  // after the commit. The beat register still holds the payload then, so
  // only the commit is carried to that edge.
  always @(posedge clk) begin
    if (rst)
      commit_ctrl_q <= 1'b0;
    else
      commit_ctrl_q <= commit_ctrl;
  end

  // ======================================================================
  // Store writes
  // ======================================================================

  wire         payload_beat = beat & (mode == MODE_PAYLOAD);
  wire         cap_beat     = payload_beat & ((kind == KIND_REF) | (kind == KIND_LOOP));
  wire         cpl_beat     = payload_beat & (kind == KIND_CPL);
  wire         low_beat     = cpl_beat & ~count[0];

  always @(posedge clk) begin
    if (rst) begin
      cap_wr_en_q <= 1'b0;
      cpl_wr_en_q <= 1'b0;
    end else begin
      cap_wr_en_q <= cap_beat;
      cpl_wr_en_q <= cpl_beat & count[0];
    end
  end

  always @(posedge clk) begin
    cap_wr_sel_q  <= (kind == KIND_REF) ? cur_ref_sel : ~cur_ref_sel;
    cap_wr_addr_q <= count[7:0];
    cpl_wr_sel_q  <= cur_cpl_sel;
    cpl_wr_addr_q <= count[8:1];
  end

  // beat and low-half registers
  wire gclk_beat;
  wire gclk_low;

  ccal_clock_gate u_cg_beat (
    .clk         (clk),
    .enable      (payload_beat | rst),
    .test_enable (scan_en),
    .gclk        (gclk_beat)
  );

  ccal_clock_gate u_cg_low (
    .clk         (clk),
    .enable      (low_beat | rst),
    .test_enable (scan_en),
    .gclk        (gclk_low)
  );

  always @(posedge gclk_beat) begin
    beat_data_q <= in_data;
  end

  always @(posedge gclk_low) begin
    low_half_q <= in_data;
  end

  // ======================================================================
  // Outputs
  // ======================================================================

  assign s_axis_tready   = ready_q;

  assign irq_done_en     = ctrl_irq_done_en;
  assign irq_error_en    = ctrl_irq_error_en;
  assign irq_error_mask  = ctrl_irq_error_mask;
  assign irq_clear_only  = ctrl_irq_clear_only;
  assign error_clear     = beat_data_q[45:42] & {4{commit_ctrl_q}};

  assign cap_wr_en       = cap_wr_en_q;
  assign cap_wr_sel      = cap_wr_sel_q;
  assign cap_wr_addr     = cap_wr_addr_q;
  assign cap_wr_data     = beat_data_q;

  assign cpl_wr_en       = cpl_wr_en_q;
  assign cpl_wr_sel      = cpl_wr_sel_q;
  assign cpl_wr_addr     = cpl_wr_addr_q;
  assign cpl_wr_data     = {beat_data_q, low_half_q};

  assign set_valid       = done_valid;
  assign set_group       = done_group;
  assign set_seed        = done_seed;
  assign set_pivot_shift = done_shift;
  assign set_ref_sel     = done_ref_sel;
  assign set_cpl_sel     = done_cpl_sel;

  assign flag_malformed  = malformed & ~rst;
  assign flag_dropped    = ((drop & set_open) | drop_new) & ~rst;
  // A coupler header counts from the cycle after its transfer, before it
  // sets stage, so a set that enters as another leaves the output keeps
  // sts_busy high.
  assign busy            = set_open | done_valid | (mode == MODE_WAIT) | cpl_header;

endmodule
