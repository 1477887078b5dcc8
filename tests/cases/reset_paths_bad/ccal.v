// ----------------------------------------------------------------------
// ccal.v    Port hold set asynchronously from rst_n
// ----------------------------------------------------------------------

// The port hold pair takes an asynchronous set from rst_n, and its second
// flop gates the two handshake registers to s_axis_tready and
// m_axis_tvalid, so rst_n reaches both outputs through the set arcs.
module ccal (clk, rst_n, s_axis_tdata, s_axis_tvalid, s_axis_tlast, s_axis_tready,
    m_axis_tdata, m_axis_tvalid, m_axis_tlast, m_axis_tready, sts_busy, sts_group,
    sts_error, sts_irq, sts_irq_clear, scan_en, scan_in, scan_out);
 input clk;
 input rst_n;
 input [63:0] s_axis_tdata;
 input s_axis_tvalid;
 input s_axis_tlast;
 output s_axis_tready;
 output [63:0] m_axis_tdata;
 output m_axis_tvalid;
 output m_axis_tlast;
 input m_axis_tready;
 output sts_busy;
 output [3:0] sts_group;
 output [3:0] sts_error;
 output sts_irq;
 input sts_irq_clear;
 input scan_en;
 input [7:0] scan_in;
 output [7:0] scan_out;

 wire rst_buf;
 wire tie_lo;
 wire tie_hi;
 wire meta_n;
 wire meta;
 wire hold_n;
 wire port_hold;
 wire ready_n;
 wire ready;
 wire tvalid_n;

 // reset input
 BUFx6f_ASAP7_75t_SL input_rst (.A(rst_n), .Y(rst_buf));
 TIELOx1_ASAP7_75t_L tie_0 (.L(tie_lo));
 TIEHIx1_ASAP7_75t_L tie_1 (.H(tie_hi));

 // port hold pair
 DFFASRHQNx1_ASAP7_75t_L \u_reset.port_meta  (.CLK(clk), .D(tie_lo), .QN(meta_n),
    .RESETN(tie_hi), .SETN(rst_buf));
 INVx1_ASAP7_75t_L meta_inv (.A(meta_n), .Y(meta));
 DFFASRHQNx1_ASAP7_75t_SL \u_reset.port_sync  (.CLK(clk), .D(meta), .QN(hold_n),
    .RESETN(tie_hi), .SETN(rst_buf));
 INVx2_ASAP7_75t_L hold_inv (.A(hold_n), .Y(port_hold));

 // handshake registers
 DFFHQNx1_ASAP7_75t_L \u_ingest.ready_q  (.CLK(clk), .D(s_axis_tvalid), .QN(ready_n));
 DFFHQNx1_ASAP7_75t_L \u_output.tvalid_q  (.CLK(clk), .D(m_axis_tready), .QN(tvalid_n));

 // gated outputs
 INVx1_ASAP7_75t_L ready_inv (.A(ready_n), .Y(ready));
 AND2x2_ASAP7_75t_L ready_gate (.A(ready), .B(hold_n), .Y(s_axis_tready));
 NOR2x1_ASAP7_75t_L tvalid_gate (.A(tvalid_n), .B(port_hold), .Y(m_axis_tvalid));
endmodule
