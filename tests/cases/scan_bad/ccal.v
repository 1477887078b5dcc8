// ----------------------------------------------------------------------
// ccal.v    Small scan netlist with chain faults
// ----------------------------------------------------------------------

// Eight chains of three flops. Chain 0 runs through a buffer and chain 1
// through an inverter, both correctly. Chains 2 and 5 are crossed at
// their outputs, chain 3 leaves its middle flop out, and chain 6 is cut
// after its first flop. The shift test must fail on chains 2, 5 and 6
// and on the flop count.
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

 BUFx2_ASAP7_75t_L in0 (.A(scan_in[0]), .Y(s0_in));
 SDFHx1_ASAP7_75t_L c0_0 (.CLK(clk), .D(rst_n), .SE(scan_en), .SI(s0_in), .QN(s0_0));
 SDFHx1_ASAP7_75t_L c0_1 (.CLK(clk), .D(rst_n), .SE(scan_en), .SI(s0_0), .QN(s0_1));
 SDFHx1_ASAP7_75t_L c0_2 (.CLK(clk), .D(rst_n), .SE(scan_en), .SI(s0_1), .QN(scan_out[0]));

 SDFHx1_ASAP7_75t_L c1_0 (.CLK(clk), .D(rst_n), .SE(scan_en), .SI(scan_in[1]), .QN(s1_0));
 SDFHx1_ASAP7_75t_L c1_1 (.CLK(clk), .D(rst_n), .SE(scan_en), .SI(s1_0), .QN(s1_1));
 INVx1_ASAP7_75t_L inv1 (.A(s1_1), .Y(s1_1n));
 SDFHx1_ASAP7_75t_L c1_2 (.CLK(clk), .D(rst_n), .SE(scan_en), .SI(s1_1n), .QN(scan_out[1]));

 SDFHx1_ASAP7_75t_L c2_0 (.CLK(clk), .D(rst_n), .SE(scan_en), .SI(scan_in[2]), .QN(s2_0));
 SDFHx1_ASAP7_75t_L c2_1 (.CLK(clk), .D(rst_n), .SE(scan_en), .SI(s2_0), .QN(s2_1));
 SDFHx1_ASAP7_75t_L c2_2 (.CLK(clk), .D(rst_n), .SE(scan_en), .SI(s2_1), .QN(scan_out[5]));

 SDFHx1_ASAP7_75t_L c3_0 (.CLK(clk), .D(rst_n), .SE(scan_en), .SI(scan_in[3]), .QN(s3_0));
 SDFHx1_ASAP7_75t_L c3_1 (.CLK(clk), .D(rst_n), .SE(scan_en), .SI(rst_n), .QN(s3_1));
 SDFHx1_ASAP7_75t_L c3_2 (.CLK(clk), .D(s3_1), .SE(scan_en), .SI(s3_0), .QN(scan_out[3]));

 SDFHx1_ASAP7_75t_L c4_0 (.CLK(clk), .D(rst_n), .SE(scan_en), .SI(scan_in[4]), .QN(s4_0));
 SDFHx1_ASAP7_75t_L c4_1 (.CLK(clk), .D(rst_n), .SE(scan_en), .SI(s4_0), .QN(s4_1));
 SDFHx1_ASAP7_75t_L c4_2 (.CLK(clk), .D(rst_n), .SE(scan_en), .SI(s4_1), .QN(scan_out[4]));

 SDFHx1_ASAP7_75t_L c5_0 (.CLK(clk), .D(rst_n), .SE(scan_en), .SI(scan_in[5]), .QN(s5_0));
 SDFHx1_ASAP7_75t_L c5_1 (.CLK(clk), .D(rst_n), .SE(scan_en), .SI(s5_0), .QN(s5_1));
 SDFHx1_ASAP7_75t_L c5_2 (.CLK(clk), .D(rst_n), .SE(scan_en), .SI(s5_1), .QN(scan_out[2]));

 SDFHx1_ASAP7_75t_L c6_0 (.CLK(clk), .D(rst_n), .SE(scan_en), .SI(scan_in[6]), .QN(s6_0));
 SDFHx1_ASAP7_75t_L c6_1 (.CLK(clk), .D(s6_0), .SE(scan_en), .SI(), .QN(s6_1));
 SDFHx1_ASAP7_75t_L c6_2 (.CLK(clk), .D(rst_n), .SE(scan_en), .SI(s6_1), .QN(scan_out[6]));

 SDFHx1_ASAP7_75t_L c7_0 (.CLK(clk), .D(rst_n), .SE(scan_en), .SI(scan_in[7]), .QN(s7_0));
 SDFHx1_ASAP7_75t_L c7_1 (.CLK(clk), .D(rst_n), .SE(scan_en), .SI(s7_0), .QN(s7_1));
 SDFHx1_ASAP7_75t_L c7_2 (.CLK(clk), .D(rst_n), .SE(scan_en), .SI(s7_1), .QN(scan_out[7]));
endmodule
