// ----------------------------------------------------------------------
// ccal_corr.v    Pilot despreading of the capture pair
// ----------------------------------------------------------------------

module ccal_corr (
  input         clk,
  input         rst,
  input         scan_en,

  input         set_valid,
  output        set_ready,
  input  [3:0]  set_group,
  input  [8:0]  set_seed,
  input  [3:0]  set_pivot_shift,
  input         set_ref_sel,
  input         set_cpl_sel,

  output        cap_active,
  output        cap_rd_en,
  output [7:0]  cap_rd_addr,
  input  [63:0] cap0_rdata,
  input  [63:0] cap1_rdata,
  output        cap_release,

  input  [3:0]  corr_free,
  output        corr_wr_req,
  input         corr_wr_grant,
  output [7:0]  corr_wr_addr,
  output [63:0] corr_wr_data,

  output        grp_valid,
  input         grp_ready,
  output [3:0]  grp_group,
  output [3:0]  grp_pivot_shift,
  output        grp_cpl_sel,

  output        busy
);

  localparam [1:0] PHASE_IDLE  = 2'd0;
  localparam [1:0] PHASE_READ  = 2'd1;
  localparam [1:0] PHASE_DRAIN = 2'd2;
  localparam [1:0] PHASE_HAND  = 2'd3;

  localparam [2:0] PAIR_LIMIT  = 3'd4;

  // ======================================================================
  // Sequencing
  // ======================================================================

  reg  [1:0]  phase;
  reg  [7:0]  word;
  reg  [8:0]  pilot_state;
  reg  [3:0]  group_q;
  reg  [3:0]  shift_q;
  reg         cpl_sel_q;
  reg         ref_sel_q;
  reg  [2:0]  pairs_held;

  reg         rd_q;
  reg  [7:0]  rd_addr_q;
  reg  [3:0]  rd_pilot_q;
  reg         cap_active_q;
  reg         cap_release_q;

  wire        accept    = (phase == PHASE_IDLE) & set_valid;
  wire        room      = (pairs_held < PAIR_LIMIT) & ({1'b0, word[7:5]} < corr_free);
  wire        issue     = (phase == PHASE_READ) & (word[0] | room);
  wire        last_word = word == 8'd255;
  wire        pair_done;

  // Four pilot steps a word: the outputs are state[8:5] and the state
  // moves four places with one feedback bit each.
  wire [8:0]  pilot_advance = {pilot_state[4:0],
                               pilot_state[8] ^ pilot_state[4],
                               pilot_state[7] ^ pilot_state[3],
                               pilot_state[6] ^ pilot_state[2],
                               pilot_state[5] ^ pilot_state[1]};

  wire [2:0]  pairs_next = pairs_held + {2'b00, issue & ~word[0]} - {2'b00, pair_done};

  always @(posedge clk) begin
    if (rst) begin
      phase         <= PHASE_IDLE;
      word          <= 8'd0;
      pairs_held    <= 3'd0;
      rd_q          <= 1'b0;
      cap_active_q  <= 1'b0;
      cap_release_q <= 1'b0;
    end else begin
      pairs_held    <= pairs_next;
      rd_q          <= issue;
      cap_release_q <= rd_q & (rd_addr_q == 8'd255);
      if (accept)
        cap_active_q <= 1'b1;
      if (rd_q && rd_addr_q == 8'd255)
        cap_active_q <= 1'b0;
      if (issue)
        word <= word + 8'd1;
      case (phase)
        PHASE_IDLE: begin
          if (set_valid)
            phase <= PHASE_READ;
        end
        PHASE_READ: begin
          if (issue && last_word)
            phase <= PHASE_DRAIN;
        end
        PHASE_DRAIN: begin
          if (pairs_held == 3'd0)
            phase <= PHASE_HAND;
        end
        default: begin
          if (grp_ready)
            phase <= PHASE_IDLE;
        end
      endcase
    end
  end

  always @(posedge clk) begin
    if (accept) begin
      group_q   <= set_group;
      shift_q   <= set_pivot_shift;
      cpl_sel_q <= set_cpl_sel;
      ref_sel_q <= set_ref_sel;
    end
  end

  always @(posedge clk) begin
    if (accept)
      pilot_state <= set_seed;
    else if (issue)
      pilot_state <= pilot_advance;
  end

  always @(posedge clk) begin
    if (issue) begin
      rd_addr_q  <= word;
      rd_pilot_q <= pilot_state[8:5];
    end
  end

  // ======================================================================
  // Read data pipeline
  // ======================================================================

  // SRAM output cycle
  reg         out_valid;
  reg  [7:0]  out_word;
  reg  [3:0]  out_pilot;

  always @(posedge clk) begin
    if (rst)
      out_valid <= 1'b0;
    else
      out_valid <= rd_q;
  end

  always @(posedge clk) begin
    out_word  <= rd_addr_q;
    out_pilot <= rd_pilot_q;
  end

  // read data registers
  reg         s1_valid;
  reg  [7:0]  s1_word;
  reg  [3:0]  s1_pilot;
  reg  [63:0] s1_ref;
  reg  [63:0] s1_loop;
  wire        gclk_s1;

  ccal_clock_gate u_cg_s1 (
    .clk         (clk),
    .enable      (out_valid | rst),
    .test_enable (scan_en),
    .gclk        (gclk_s1)
  );

  always @(posedge gclk_s1) begin
    s1_ref   <= ref_sel_q ? cap1_rdata : cap0_rdata;
    s1_loop  <= ref_sel_q ? cap0_rdata : cap1_rdata;
    s1_word  <= out_word;
    s1_pilot <= out_pilot;
  end

  always @(posedge clk) begin
    if (rst)
      s1_valid <= 1'b0;
    else
      s1_valid <= out_valid;
  end

  // ======================================================================
  // Despreading
  // ======================================================================

  // (neg_u ? -u : u) + (neg_v ? -v : v), with the two negations folded into
  // one carry term
  function [17:0] despread;
    input [15:0] u;
    input [15:0] v;
    input        neg_u;
    input        neg_v;
    begin
      despread = ({{2{u[15]}}, u} ^ {18{neg_u}}) + ({{2{v[15]}}, v} ^ {18{neg_v}}) + {16'd0, neg_u & neg_v, neg_u ^ neg_v};
    end
  endfunction

  // Tone x under pilot P gives re = xi Pi + xq Pq and im = xq Pi - xi Pq,
  // where a pilot bit of 1 is -1.
  wire        pi0 = s1_pilot[3];
  wire        pq0 = s1_pilot[2];
  wire        pi1 = s1_pilot[1];
  wire        pq1 = s1_pilot[0];

  reg  [17:0] s2_ref_re0;
  reg  [17:0] s2_ref_im0;
  reg  [17:0] s2_ref_re1;
  reg  [17:0] s2_ref_im1;
  reg  [17:0] s2_loop_re0;
  reg  [17:0] s2_loop_im0;
  reg  [17:0] s2_loop_re1;
  reg  [17:0] s2_loop_im1;
  reg         s2_valid;
  reg  [7:0]  s2_word;
  wire        gclk_s2;

  ccal_clock_gate u_cg_s2 (
    .clk         (clk),
    .enable      (s1_valid | rst),
    .test_enable (scan_en),
    .gclk        (gclk_s2)
  );

  always @(posedge gclk_s2) begin
    s2_ref_re0  <= despread(s1_ref[15:0],   s1_ref[31:16],  pi0, pq0);
    s2_ref_im0  <= despread(s1_ref[31:16],  s1_ref[15:0],   pi0, ~pq0);
    s2_ref_re1  <= despread(s1_ref[47:32],  s1_ref[63:48],  pi1, pq1);
    s2_ref_im1  <= despread(s1_ref[63:48],  s1_ref[47:32],  pi1, ~pq1);
    s2_loop_re0 <= despread(s1_loop[15:0],  s1_loop[31:16], pi0, pq0);
    s2_loop_im0 <= despread(s1_loop[31:16], s1_loop[15:0],  pi0, ~pq0);
    s2_loop_re1 <= despread(s1_loop[47:32], s1_loop[63:48], pi1, pq1);
    s2_loop_im1 <= despread(s1_loop[63:48], s1_loop[47:32], pi1, ~pq1);
    s2_word     <= s1_word;
  end

  always @(posedge clk) begin
    if (rst)
      s2_valid <= 1'b0;
    else
      s2_valid <= s1_valid;
  end

  // sum of the two tones of a word
  reg  [18:0] s3_ref_re;
  reg  [18:0] s3_ref_im;
  reg  [18:0] s3_loop_re;
  reg  [18:0] s3_loop_im;
  reg         s3_valid;
  reg  [7:0]  s3_word;
  wire        gclk_s3;

  ccal_clock_gate u_cg_s3 (
    .clk         (clk),
    .enable      (s2_valid | rst),
    .test_enable (scan_en),
    .gclk        (gclk_s3)
  );

  always @(posedge gclk_s3) begin
    s3_ref_re  <= {s2_ref_re0[17], s2_ref_re0} + {s2_ref_re1[17], s2_ref_re1};
    s3_ref_im  <= {s2_ref_im0[17], s2_ref_im0} + {s2_ref_im1[17], s2_ref_im1};
    s3_loop_re <= {s2_loop_re0[17], s2_loop_re0} + {s2_loop_re1[17], s2_loop_re1};
    s3_loop_im <= {s2_loop_im0[17], s2_loop_im0} + {s2_loop_im1[17], s2_loop_im1};
    s3_word    <= s2_word;
  end

  always @(posedge clk) begin
    if (rst)
      s3_valid <= 1'b0;
    else
      s3_valid <= s2_valid;
  end

  // first word of a path
  reg  [18:0] first_ref_re;
  reg  [18:0] first_ref_im;
  reg  [18:0] first_loop_re;
  reg  [18:0] first_loop_im;
  wire        gclk_first;

  ccal_clock_gate u_cg_first (
    .clk         (clk),
    .enable      ((s3_valid & ~s3_word[0]) | rst),
    .test_enable (scan_en),
    .gclk        (gclk_first)
  );

  always @(posedge gclk_first) begin
    first_ref_re  <= s3_ref_re;
    first_ref_im  <= s3_ref_im;
    first_loop_re <= s3_loop_re;
    first_loop_im <= s3_loop_im;
  end

  // ======================================================================
  // Result queue and store writes
  // ======================================================================

  // Reads are throttled to PAIR_LIMIT paths between issue and the r write,
  // so the four-entry queue never overflows while the normal-equation unit
  // holds the store port.

  // entry: path index, y (im, re) and r (im, re), 20 bits a part
  wire        push = s3_valid & s3_word[0];
  wire [86:0] push_entry;

  assign push_entry[6:0]   = s3_word[7:1];
  assign push_entry[26:7]  = {first_loop_re[18], first_loop_re} + {s3_loop_re[18], s3_loop_re};
  assign push_entry[46:27] = {first_loop_im[18], first_loop_im} + {s3_loop_im[18], s3_loop_im};
  assign push_entry[66:47] = {first_ref_re[18], first_ref_re} + {s3_ref_re[18], s3_ref_re};
  assign push_entry[86:67] = {first_ref_im[18], first_ref_im} + {s3_ref_im[18], s3_ref_im};

  reg  [2:0]   queue_wr;
  reg  [2:0]   queue_rd;
  reg          write_r;
  wire [347:0] queue_flat;
  wire [3:0]   push_slot = push ? (4'b0001 << queue_wr[1:0]) : 4'b0000;

  genvar e;
  generate
    for (e = 0; e < 4; e = e + 1) begin : gen_entry
      reg  [86:0] entry_q;
      wire        gclk_entry;

      ccal_clock_gate u_cg_entry (
        .clk         (clk),
        .enable      (push_slot[e] | rst),
        .test_enable (scan_en),
        .gclk        (gclk_entry)
      );

      always @(posedge gclk_entry) begin
        entry_q <= push_entry;
      end

      assign queue_flat[e*87 +: 87] = entry_q;
    end
  endgenerate

  wire [86:0] head    = queue_flat[queue_rd[1:0]*87 +: 87];
  wire        head_ok = queue_wr != queue_rd;
  wire        written = head_ok & corr_wr_grant;

  assign pair_done = written & write_r;

  always @(posedge clk) begin
    if (rst) begin
      queue_wr <= 3'd0;
      queue_rd <= 3'd0;
      write_r  <= 1'b0;
    end else begin
      if (push)
        queue_wr <= queue_wr + 3'd1;
      if (pair_done)
        queue_rd <= queue_rd + 3'd1;
      if (written)
        write_r <= ~write_r;
    end
  end

  // ======================================================================
  // Outputs
  // ======================================================================

  assign set_ready       = phase == PHASE_IDLE;

  assign cap_active      = cap_active_q;
  assign cap_rd_en       = rd_q;
  assign cap_rd_addr     = rd_addr_q;
  assign cap_release     = cap_release_q;

  assign corr_wr_req     = head_ok;
  assign corr_wr_addr    = {write_r, head[6:0]};
  assign corr_wr_data    = write_r ? {24'd0, head[86:47]} : {24'd0, head[46:7]};

  assign grp_valid       = phase == PHASE_HAND;
  assign grp_group       = group_q;
  assign grp_pivot_shift = shift_q;
  assign grp_cpl_sel     = cpl_sel_q;

  assign busy            = phase != PHASE_IDLE;

endmodule
