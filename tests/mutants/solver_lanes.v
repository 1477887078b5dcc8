// ----------------------------------------------------------------------
// solver_lanes.v    Solver and its two lanes, for mutant proofs
// ----------------------------------------------------------------------

// The solver's lanes 0 and 1 as ccal connects them, with the other unit's
// lane requests and the reciprocal left as free inputs. The block holds
// its internal reset for at least 8 cycles, so a shorter pulse of rst is
// stretched to that length here.
module solver_lanes #(
    parameter LANES = 4,
    parameter SLOTS = 12
) (
    input                  clk,
    input                  rst,
    input                  scan_en,

    input                  gram_valid,
    output                 gram_ready,
    input  [3:0]           gram_group,
    input  [2:0]           gram_subband,
    input  [3:0]           gram_pivot_shift,
    input                  gram_half,
    output                 half_release,

    output                 ws_req,
    output                 ws_we,
    output [6:0]           ws_addr,
    output [63:0]          ws_wdata,
    input  [63:0]          ws_rdata,

    input  [1:0]           other_valid,
    input  [3:0]           other_op,
    input  [1:0]           other_neg,
    input  [1:0]           other_conj_a,
    input  [7:0]           other_slot,
    input  [71:0]          other_a,
    input  [71:0]          other_b,
    input  [71:0]          other_init,
    input  [3:0]           rd_slot,
    output                 lane_stall,
    output [1:0]           prod_valid,
    output [147:0]         prod,
    output [159:0]         rd_data,

    output                 recip_start,
    output [17:0]          recip_d,
    output [17:0]          recip_gjj,
    output [3:0]           recip_pivot_shift,
    input                  recip_done,
    input  [17:0]          recip_r,
    input  [4:0]           recip_n,
    input                  recip_flag,

    output                 res_valid,
    input                  res_ready,
    output [63:0]          res_beat,
    output                 res_last,
    output                 busy
);

    reg  [2:0] reset_hold;
    wire       rst_held = rst | (reset_hold != 3'd0);

    always @(posedge clk) begin
        if (rst)
            reset_hold <= 3'd7;
        else if (reset_hold != 3'd0)
            reset_hold <= reset_hold - 3'd1;
    end

    wire [LANES-1:0]    solver_valid;
    wire [LANES*2-1:0]  solver_op;
    wire [LANES-1:0]    solver_neg;
    wire [LANES-1:0]    solver_conj_a;
    wire [LANES*4-1:0]  solver_slot;
    wire [LANES*36-1:0] solver_a;
    wire [LANES*36-1:0] solver_b;
    wire [LANES*36-1:0] solver_init;
    wire [LANES*80-1:0] solver_acc;

    ccal_solver #(
        .LANES (LANES),
        .SLOTS (SLOTS)
    ) u_solver (
        .clk               (clk),
        .rst               (rst_held),
        .scan_en           (scan_en),
        .gram_valid        (gram_valid),
        .gram_ready        (gram_ready),
        .gram_group        (gram_group),
        .gram_subband      (gram_subband),
        .gram_pivot_shift  (gram_pivot_shift),
        .gram_half         (gram_half),
        .half_release      (half_release),
        .ws_req            (ws_req),
        .ws_we             (ws_we),
        .ws_addr           (ws_addr),
        .ws_wdata          (ws_wdata),
        .ws_rdata          (ws_rdata),
        .lane_valid        (solver_valid),
        .lane_op           (solver_op),
        .lane_neg          (solver_neg),
        .lane_conj_a       (solver_conj_a),
        .lane_slot         (solver_slot),
        .lane_a            (solver_a),
        .lane_b            (solver_b),
        .lane_init         (solver_init),
        .lane_prod_valid   ({{(LANES-2){1'b0}}, prod_valid}),
        .lane_prod         ({{((LANES-2)*74){1'b0}}, prod}),
        .lane_solver_acc   (solver_acc),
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
        .busy              (busy)
    );

    wire solver_issue = |solver_valid;

    assign lane_stall = solver_issue;
    assign solver_acc[LANES*80-1:160] = {((LANES-2)*80){1'b0}};

    genvar l;
    generate
        for (l = 0; l < 2; l = l + 1) begin : gen_lane
            ccal_lane #(
                .SLOTS (SLOTS)
            ) u_lane (
                .clk          (clk),
                .rst          (rst_held),
                .scan_en      (scan_en),
                .issue_valid  (solver_issue ? solver_valid[l]         : other_valid[l]),
                .issue_op     (solver_issue ? solver_op[l*2 +: 2]     : other_op[l*2 +: 2]),
                .issue_neg    (solver_issue ? solver_neg[l]           : other_neg[l]),
                .issue_conj_a (solver_issue ? solver_conj_a[l]        : other_conj_a[l]),
                .issue_slot   (solver_issue ? solver_slot[l*4 +: 4]   : other_slot[l*4 +: 4]),
                .issue_a      (solver_issue ? solver_a[l*36 +: 36]    : other_a[l*36 +: 36]),
                .issue_b      (solver_issue ? solver_b[l*36 +: 36]    : other_b[l*36 +: 36]),
                .issue_init   (solver_issue ? solver_init[l*36 +: 36] : other_init[l*36 +: 36]),
                .prod_valid   (prod_valid[l]),
                .prod         (prod[l*74 +: 74]),
                .rd_slot      (rd_slot),
                .rd_data      (rd_data[l*80 +: 80]),
                .solver_acc   (solver_acc[l*80 +: 80])
            );
        end
    endgenerate

endmodule
