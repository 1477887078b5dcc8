// ----------------------------------------------------------------------
// ccal.v    Top level of the coupler calibrator
// ----------------------------------------------------------------------

module ccal #(
  parameter LANES = 4,
  parameter SLOTS = (44 + LANES - 1) / LANES + 1
) (
  input         clk,
  input         rst_n,

  input  [63:0] s_axis_tdata,
  input         s_axis_tvalid,
  input         s_axis_tlast,
  output        s_axis_tready,

  output [63:0] m_axis_tdata,
  output        m_axis_tvalid,
  output        m_axis_tlast,
  input         m_axis_tready,

  output        sts_busy,
  output [3:0]  sts_group,
  output [3:0]  sts_error,
  output        sts_irq,
  input         sts_irq_clear,

  input         scan_en,
  input  [7:0]  scan_in,
  output [7:0]  scan_out
);

  // ======================================================================
  // Reset and scan
  // ======================================================================

  wire rst;
  wire port_hold;

  ccal_reset_sync u_reset (
    .clk       (clk),
    .rst_n     (rst_n),
    .rst       (rst),
    .port_hold (port_hold)
  );

  // The chains are stitched after synthesis.
  wire unused_scan_in = ^scan_in;

  assign scan_out = 8'd0;

  // ======================================================================
  // Nets
  // ======================================================================

  // ingest
  wire          irq_done_en;
  wire          irq_error_en;
  wire  [3:0]   irq_error_mask;
  wire          irq_clear_only;
  wire  [3:0]   error_clear;
  wire          ing_cap_wr_en;
  wire          ing_cap_wr_sel;
  wire [7:0]    ing_cap_wr_addr;
  wire [63:0]   ing_cap_wr_data;
  wire          ing_cpl_wr_en;
  wire          ing_cpl_wr_sel;
  wire [7:0]    ing_cpl_wr_addr;
  wire [127:0]  ing_cpl_wr_data;
  wire          set_valid;
  wire          set_ready;
  wire [3:0]    set_group;
  wire [8:0]    set_seed;
  wire [3:0]    set_pivot_shift;
  wire          set_ref_sel;
  wire          set_cpl_sel;
  wire          flag_malformed;
  wire          flag_dropped;
  wire          busy_ingest;

  // correlator
  wire          cap_active;
  wire          cap_rd_en;
  wire [7:0]    cap_rd_addr;
  wire [63:0]   cap0_rdata;
  wire [63:0]   cap1_rdata;
  wire          cap_release;
  wire          corr_wr_req;
  wire          corr_wr_grant;
  wire [7:0]    corr_wr_addr;
  wire [63:0]   corr_wr_data;
  wire          grp_valid;
  wire          grp_ready;
  wire [3:0]    grp_group;
  wire [3:0]    grp_pivot_shift;
  wire          grp_cpl_sel;
  wire          busy_corr;

  // normal-equation unit
  wire [3:0]    corr_free;
  wire          cpl_release;
  wire          cpl_release_sel;
  wire [1:0]    cpl_active;
  wire          neq_corr_req;
  wire [7:0]    neq_corr_addr;
  wire [63:0]   corr_rdata;
  wire          neq_cpl_req;
  wire [7:0]    neq_cpl_addr;
  wire [127:0]  cpl0_rdata;
  wire [127:0]  cpl1_rdata;
  wire          lane_stall;
  wire [LANES-1:0]    neq_lane_valid;
  wire [LANES*2-1:0]  neq_lane_op;
  wire [LANES-1:0]    neq_lane_neg;
  wire [LANES-1:0]    neq_lane_conj_a;
  wire [LANES*4-1:0]  neq_lane_slot;
  wire [LANES*36-1:0] neq_lane_a;
  wire [LANES*36-1:0] neq_lane_b;
  wire [LANES*36-1:0] neq_lane_init;
  wire [3:0]    neq_lane_rd_slot;
  wire          neq_ws_req;
  wire          ws_grant;
  wire [6:0]    neq_ws_addr;
  wire [63:0]   neq_ws_wdata;
  wire          gram_valid;
  wire          gram_ready;
  wire [3:0]    gram_group;
  wire [2:0]    gram_subband;
  wire [3:0]    gram_pivot_shift;
  wire          gram_half;
  wire          half_release;
  wire          busy_neq;

  // lanes
  wire [LANES-1:0]    lane_prod_valid;
  wire [LANES*74-1:0] lane_prod;
  wire [LANES*80-1:0] lane_rd_data;
  wire [LANES*80-1:0] lane_solver_acc;

  // solver and reciprocal
  wire          solver_ws_req;
  wire          solver_ws_we;
  wire [6:0]    solver_ws_addr;
  wire [63:0]   solver_ws_wdata;
  wire [63:0]   ws_rdata;
  wire [LANES-1:0]    solver_lane_valid;
  wire [LANES*2-1:0]  solver_lane_op;
  wire [LANES-1:0]    solver_lane_neg;
  wire [LANES-1:0]    solver_lane_conj_a;
  wire [LANES*4-1:0]  solver_lane_slot;
  wire [LANES*36-1:0] solver_lane_a;
  wire [LANES*36-1:0] solver_lane_b;
  wire [LANES*36-1:0] solver_lane_init;
  wire          recip_start;
  wire [17:0]   recip_d;
  wire [17:0]   recip_gjj;
  wire [3:0]    recip_pivot_shift;
  wire          recip_done;
  wire [17:0]   recip_r;
  wire [4:0]    recip_n;
  wire          recip_flag;
  wire          res_valid;
  wire          res_ready;
  wire [63:0]   res_beat;
  wire          res_last;
  wire          busy_solver;

  // output
  wire          beat_sent;
  wire [15:0]   beat_tag;
  wire          beat_last;
  wire          busy_output;

  // ======================================================================
  // Capture buffers
  // ======================================================================

  wire          cap0_ce    = cap_active ? cap_rd_en : (ing_cap_wr_en & ~ing_cap_wr_sel);
  wire          cap1_ce    = cap_active ? cap_rd_en : (ing_cap_wr_en & ing_cap_wr_sel);
  wire          cap_we     = ~cap_active;
  wire [7:0]    cap_addr   = cap_active ? cap_rd_addr : ing_cap_wr_addr;

  ccal_sram_256x64 u_cap0 (
    .clk   (clk),
    .ce    (cap0_ce),
    .we    (cap_we),
    .addr  (cap_addr),
    .wdata (ing_cap_wr_data),
    .rdata (cap0_rdata)
  );

  ccal_sram_256x64 u_cap1 (
    .clk   (clk),
    .ce    (cap1_ce),
    .we    (cap_we),
    .addr  (cap_addr),
    .wdata (ing_cap_wr_data),
    .rdata (cap1_rdata)
  );

  // ======================================================================
  // Coupler stores
  // ======================================================================

  wire          cpl0_ce    = cpl_active[0] ? neq_cpl_req : (ing_cpl_wr_en & ~ing_cpl_wr_sel);
  wire          cpl1_ce    = cpl_active[1] ? neq_cpl_req : (ing_cpl_wr_en & ing_cpl_wr_sel);
  wire [7:0]    cpl0_addr  = cpl_active[0] ? neq_cpl_addr : ing_cpl_wr_addr;
  wire [7:0]    cpl1_addr  = cpl_active[1] ? neq_cpl_addr : ing_cpl_wr_addr;
  wire [127:0]  cpl_rdata  = cpl_active[1] ? cpl1_rdata : cpl0_rdata;

  ccal_sram_256x128 u_cpl0 (
    .clk   (clk),
    .ce    (cpl0_ce),
    .we    (~cpl_active[0]),
    .addr  (cpl0_addr),
    .wdata (ing_cpl_wr_data),
    .rdata (cpl0_rdata)
  );

  ccal_sram_256x128 u_cpl1 (
    .clk   (clk),
    .ce    (cpl1_ce),
    .we    (~cpl_active[1]),
    .addr  (cpl1_addr),
    .wdata (ing_cpl_wr_data),
    .rdata (cpl1_rdata)
  );

  // ======================================================================
  // Correlation store
  // ======================================================================

  wire          corr_ce    = neq_corr_req | corr_wr_req;
  wire [7:0]    corr_addr  = neq_corr_req ? neq_corr_addr : corr_wr_addr;

  assign corr_wr_grant = ~neq_corr_req;

  ccal_sram_256x64 u_corr (
    .clk   (clk),
    .ce    (corr_ce),
    .we    (~neq_corr_req),
    .addr  (corr_addr),
    .wdata (corr_wr_data),
    .rdata (corr_rdata)
  );

  // ======================================================================
  // Workspace
  // ======================================================================

  wire          ws_ce      = solver_ws_req | neq_ws_req;
  wire          ws_we      = solver_ws_req ? solver_ws_we : 1'b1;
  wire [6:0]    ws_addr    = solver_ws_req ? solver_ws_addr : neq_ws_addr;
  wire [63:0]   ws_wdata   = solver_ws_req ? solver_ws_wdata : neq_ws_wdata;

  assign ws_grant = ~solver_ws_req;

  ccal_sram_128x64 u_ws (
    .clk   (clk),
    .ce    (ws_ce),
    .we    (ws_we),
    .addr  (ws_addr),
    .wdata (ws_wdata),
    .rdata (ws_rdata)
  );

  // ======================================================================
  // Stream units
  // ======================================================================

  ccal_ingest u_ingest (
    .clk             (clk),
    .rst             (rst),
    .port_hold       (port_hold),
    .scan_en         (scan_en),
    .s_axis_tdata    (s_axis_tdata),
    .s_axis_tvalid   (s_axis_tvalid),
    .s_axis_tlast    (s_axis_tlast),
    .s_axis_tready   (s_axis_tready),
    .irq_done_en     (irq_done_en),
    .irq_error_en    (irq_error_en),
    .irq_error_mask  (irq_error_mask),
    .irq_clear_only  (irq_clear_only),
    .error_clear     (error_clear),
    .cap_wr_en       (ing_cap_wr_en),
    .cap_wr_sel      (ing_cap_wr_sel),
    .cap_wr_addr     (ing_cap_wr_addr),
    .cap_wr_data     (ing_cap_wr_data),
    .cap_release     (cap_release),
    .cpl_wr_en       (ing_cpl_wr_en),
    .cpl_wr_sel      (ing_cpl_wr_sel),
    .cpl_wr_addr     (ing_cpl_wr_addr),
    .cpl_wr_data     (ing_cpl_wr_data),
    .cpl_release     (cpl_release),
    .cpl_release_sel (cpl_release_sel),
    .set_valid       (set_valid),
    .set_ready       (set_ready),
    .set_group       (set_group),
    .set_seed        (set_seed),
    .set_pivot_shift (set_pivot_shift),
    .set_ref_sel     (set_ref_sel),
    .set_cpl_sel     (set_cpl_sel),
    .flag_malformed  (flag_malformed),
    .flag_dropped    (flag_dropped),
    .busy            (busy_ingest)
  );

  ccal_corr u_correlator (
    .clk             (clk),
    .rst             (rst),
    .scan_en         (scan_en),
    .set_valid       (set_valid),
    .set_ready       (set_ready),
    .set_group       (set_group),
    .set_seed        (set_seed),
    .set_pivot_shift (set_pivot_shift),
    .set_ref_sel     (set_ref_sel),
    .set_cpl_sel     (set_cpl_sel),
    .cap_active      (cap_active),
    .cap_rd_en       (cap_rd_en),
    .cap_rd_addr     (cap_rd_addr),
    .cap0_rdata      (cap0_rdata),
    .cap1_rdata      (cap1_rdata),
    .cap_release     (cap_release),
    .corr_free       (corr_free),
    .corr_wr_req     (corr_wr_req),
    .corr_wr_grant   (corr_wr_grant),
    .corr_wr_addr    (corr_wr_addr),
    .corr_wr_data    (corr_wr_data),
    .grp_valid       (grp_valid),
    .grp_ready       (grp_ready),
    .grp_group       (grp_group),
    .grp_pivot_shift (grp_pivot_shift),
    .grp_cpl_sel     (grp_cpl_sel),
    .busy            (busy_corr)
  );

  // ======================================================================
  // Normal equations
  // ======================================================================

  ccal_neq #(
    .LANES (LANES),
    .SLOTS (SLOTS)
  ) u_neq (
    .clk              (clk),
    .rst              (rst),
    .scan_en          (scan_en),
    .grp_valid        (grp_valid),
    .grp_ready        (grp_ready),
    .grp_group        (grp_group),
    .grp_pivot_shift  (grp_pivot_shift),
    .grp_cpl_sel      (grp_cpl_sel),
    .corr_free        (corr_free),
    .cpl_release      (cpl_release),
    .cpl_release_sel  (cpl_release_sel),
    .cpl_active       (cpl_active),
    .corr_req         (neq_corr_req),
    .corr_addr        (neq_corr_addr),
    .corr_rdata       (corr_rdata),
    .cpl_req          (neq_cpl_req),
    .cpl_addr         (neq_cpl_addr),
    .cpl_rdata        (cpl_rdata),
    .lane_stall       (lane_stall),
    .lane_valid       (neq_lane_valid),
    .lane_op          (neq_lane_op),
    .lane_neg         (neq_lane_neg),
    .lane_conj_a      (neq_lane_conj_a),
    .lane_slot        (neq_lane_slot),
    .lane_a           (neq_lane_a),
    .lane_b           (neq_lane_b),
    .lane_init        (neq_lane_init),
    .lane_prod_valid  (lane_prod_valid),
    .lane_prod        (lane_prod),
    .lane_rd_slot     (neq_lane_rd_slot),
    .lane_rd_data     (lane_rd_data),
    .ws_req           (neq_ws_req),
    .ws_grant         (ws_grant),
    .ws_addr          (neq_ws_addr),
    .ws_wdata         (neq_ws_wdata),
    .gram_valid       (gram_valid),
    .gram_ready       (gram_ready),
    .gram_group       (gram_group),
    .gram_subband     (gram_subband),
    .gram_pivot_shift (gram_pivot_shift),
    .gram_half        (gram_half),
    .half_release     (half_release),
    .busy             (busy_neq)
  );

  // ======================================================================
  // Lanes
  // ======================================================================

  // The solver wins every lane in a cycle where it issues on any of them.
  wire solver_issue = |solver_lane_valid;

  assign lane_stall = solver_issue;

  genvar l;
  generate
    for (l = 0; l < LANES; l = l + 1) begin : gen_lane
      wire        issue_valid  = solver_issue ? solver_lane_valid[l]       : neq_lane_valid[l];
      wire [1:0]  issue_op     = solver_issue ? solver_lane_op[l*2 +: 2]   : neq_lane_op[l*2 +: 2];
      wire        issue_neg    = solver_issue ? solver_lane_neg[l]         : neq_lane_neg[l];
      wire        issue_conj_a = solver_issue ? solver_lane_conj_a[l]      : neq_lane_conj_a[l];
      wire [3:0]  issue_slot   = solver_issue ? solver_lane_slot[l*4 +: 4] : neq_lane_slot[l*4 +: 4];
      wire [35:0] issue_a      = solver_issue ? solver_lane_a[l*36 +: 36]  : neq_lane_a[l*36 +: 36];
      wire [35:0] issue_b      = solver_issue ? solver_lane_b[l*36 +: 36]  : neq_lane_b[l*36 +: 36];
      wire [35:0] issue_init   = solver_issue ? solver_lane_init[l*36 +: 36] : neq_lane_init[l*36 +: 36];

      ccal_lane #(
        .SLOTS (SLOTS)
      ) u_lane (
        .clk          (clk),
        .rst          (rst),
        .scan_en      (scan_en),
        .issue_valid  (issue_valid),
        .issue_op     (issue_op),
        .issue_neg    (issue_neg),
        .issue_conj_a (issue_conj_a),
        .issue_slot   (issue_slot),
        .issue_a      (issue_a),
        .issue_b      (issue_b),
        .issue_init   (issue_init),
        .prod_valid   (lane_prod_valid[l]),
        .prod         (lane_prod[l*74 +: 74]),
        .rd_slot      (neq_lane_rd_slot),
        .rd_data      (lane_rd_data[l*80 +: 80]),
        .solver_acc   (lane_solver_acc[l*80 +: 80])
      );
    end
  endgenerate

  // ======================================================================
  // Solver and reciprocal
  // ======================================================================

  ccal_recip u_recip (
    .clk         (clk),
    .rst         (rst),
    .scan_en     (scan_en),
    .start       (recip_start),
    .d           (recip_d),
    .gjj         (recip_gjj),
    .pivot_shift (recip_pivot_shift),
    .done        (recip_done),
    .r           (recip_r),
    .n           (recip_n),
    .flag        (recip_flag)
  );

  ccal_solver #(
    .LANES (LANES),
    .SLOTS (SLOTS)
  ) u_solver (
    .clk               (clk),
    .rst               (rst),
    .scan_en           (scan_en),
    .gram_valid        (gram_valid),
    .gram_ready        (gram_ready),
    .gram_group        (gram_group),
    .gram_subband      (gram_subband),
    .gram_pivot_shift  (gram_pivot_shift),
    .gram_half         (gram_half),
    .half_release      (half_release),
    .ws_req            (solver_ws_req),
    .ws_we             (solver_ws_we),
    .ws_addr           (solver_ws_addr),
    .ws_wdata          (solver_ws_wdata),
    .ws_rdata          (ws_rdata),
    .lane_valid        (solver_lane_valid),
    .lane_op           (solver_lane_op),
    .lane_neg          (solver_lane_neg),
    .lane_conj_a       (solver_lane_conj_a),
    .lane_slot         (solver_lane_slot),
    .lane_a            (solver_lane_a),
    .lane_b            (solver_lane_b),
    .lane_init         (solver_lane_init),
    .lane_prod_valid   (lane_prod_valid),
    .lane_prod         (lane_prod),
    .lane_solver_acc   (lane_solver_acc),
    .recip_start       (recip_start),
    .recip_d           (recip_d),
    .recip_gjj         (recip_gjj),
    .recip_pivot_shift (recip_pivot_shift),
    .recip_done        (recip_done),
    .recip_r           (recip_r),
    .recip_n           (recip_n),
    .recip_flag        (recip_flag),
    .res_valid         (res_valid),
    .res_ready         (res_ready),
    .res_beat          (res_beat),
    .res_last          (res_last),
    .busy              (busy_solver)
  );

  // ======================================================================
  // Output and status
  // ======================================================================

  ccal_output u_output (
    .clk           (clk),
    .rst           (rst),
    .port_hold     (port_hold),
    .scan_en       (scan_en),
    .res_valid     (res_valid),
    .res_ready     (res_ready),
    .res_beat      (res_beat),
    .res_last      (res_last),
    .m_axis_tdata  (m_axis_tdata),
    .m_axis_tvalid (m_axis_tvalid),
    .m_axis_tlast  (m_axis_tlast),
    .m_axis_tready (m_axis_tready),
    .beat_sent     (beat_sent),
    .beat_tag      (beat_tag),
    .beat_last     (beat_last),
    .busy          (busy_output)
  );

  ccal_status u_status (
    .clk            (clk),
    .rst            (rst),
    .flag_malformed (flag_malformed),
    .flag_dropped   (flag_dropped),
    .beat_sent      (beat_sent),
    .beat_tag       (beat_tag),
    .beat_last      (beat_last),
    .irq_done_en    (irq_done_en),
    .irq_error_en   (irq_error_en),
    .irq_error_mask (irq_error_mask),
    .irq_clear_only (irq_clear_only),
    .error_clear    (error_clear),
    .sts_irq_clear  (sts_irq_clear),
    .busy_ingest    (busy_ingest),
    .busy_corr      (busy_corr),
    .busy_neq       (busy_neq),
    .busy_solver    (busy_solver),
    .busy_output    (busy_output),
    .sts_busy       (sts_busy),
    .sts_group      (sts_group),
    .sts_error      (sts_error),
    .sts_irq        (sts_irq)
  );

  // ======================================================================
  // Spare cells
  // ======================================================================

  // Islands of spare cells for metal-only changes, placed on a grid by
  // the layout scripts. A change's RTL patch gives this function the
  // cells that it takes from each island.
  localparam SPARE_ISLANDS = 40;

  function [19:0] spare_used;
    input integer island;
    spare_used = 20'd0;
  endfunction

  genvar island;

  generate
    for (island = 0; island < SPARE_ISLANDS; island = island + 1) begin : u_spare
      ccal_spare_island #(
        .USED (spare_used(island))
      ) u_island (
        .clk (clk)
      );
    end
  endgenerate

endmodule
