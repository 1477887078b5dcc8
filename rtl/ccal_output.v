// ----------------------------------------------------------------------
// ccal_output.v    Result buffer and output stream
// ----------------------------------------------------------------------

module ccal_output (
  input         clk,
  input         rst,
  input         port_hold,
  input         scan_en,

  input         res_valid,
  output        res_ready,
  input  [63:0] res_beat,
  input         res_last,

  output [63:0] m_axis_tdata,
  output        m_axis_tvalid,
  output        m_axis_tlast,
  input         m_axis_tready,

  output        beat_sent,
  output [15:0] beat_tag,
  output        beat_last,
  output        busy
);

  localparam DEPTH = 16;

  // ======================================================================
  // Buffer
  // ======================================================================

  reg  [3:0]  wr_ptr;
  reg  [3:0]  rd_ptr;
  reg  [4:0]  count;
  reg         res_ready_q;

  reg  [63:0] tdata_q;
  reg         tlast_q;
  reg         tvalid_q;

  reg         sent_q;
  reg  [15:0] sent_tag_q;
  reg         sent_last_q;

  wire        push      = res_valid & res_ready_q;
  wire [15:0] push_slot = push ? (16'd1 << wr_ptr) : 16'd0;

  // m_axis_tready reaches the output register enable directly, because a
  // registered copy would repeat a beat after each transfer.
  wire        advance   = ~tvalid_q | m_axis_tready;
  wire        filled    = count != 5'd0;
  wire        pop       = advance & filled;
  wire [4:0]  count_next = count + {4'd0, push} - {4'd0, pop};

  wire [DEPTH*65-1:0] buffer_flat;

  genvar i;
  generate
    for (i = 0; i < DEPTH; i = i + 1) begin : gen_entry
      reg  [64:0] entry_q;
      wire        gclk_entry;

      ccal_clock_gate u_cg_entry (
        .clk         (clk),
        .enable      (push_slot[i] | rst),
        .test_enable (scan_en),
        .gclk        (gclk_entry)
      );

      always @(posedge gclk_entry) begin
        entry_q <= {res_last, res_beat};
      end

      assign buffer_flat[i*65 +: 65] = entry_q;
    end
  endgenerate

  wire [64:0] head = buffer_flat[rd_ptr*65 +: 65];

  always @(posedge clk) begin
    if (rst) begin
      wr_ptr      <= 4'd0;
      rd_ptr      <= 4'd0;
      count       <= 5'd0;
      res_ready_q <= 1'b0;
    end else begin
      if (push)
        wr_ptr <= wr_ptr + 4'd1;
      if (pop)
        rd_ptr <= rd_ptr + 4'd1;
      count       <= count_next;
      res_ready_q <= count_next != DEPTH;
    end
  end

  // ======================================================================
  // Output register
  // ======================================================================

  always @(posedge clk) begin
    if (rst | port_hold)
      tvalid_q <= 1'b0;
    else if (advance)
      tvalid_q <= filled;
  end

  always @(posedge clk) begin
    if (pop)
      tdata_q <= head[63:0];
  end

  // tlast is a control output, so it is known from reset on
  always @(posedge clk) begin
    if (rst)
      tlast_q <= 1'b0;
    else if (pop)
      tlast_q <= head[64];
  end

  // transfer event
  always @(posedge clk) begin
    if (rst)
      sent_q <= 1'b0;
    else
      sent_q <= tvalid_q & m_axis_tready;
  end

  always @(posedge clk) begin
    sent_tag_q  <= tdata_q[63:48];
    sent_last_q <= tlast_q;
  end

  // ======================================================================
  // Outputs
  // ======================================================================

  assign res_ready     = res_ready_q;
  assign m_axis_tdata  = tdata_q;
  assign m_axis_tvalid = tvalid_q;
  assign m_axis_tlast  = tlast_q;
  assign beat_sent     = sent_q;
  assign beat_tag      = sent_tag_q;
  assign beat_last     = sent_last_q;
  assign busy          = tvalid_q | filled;

endmodule
