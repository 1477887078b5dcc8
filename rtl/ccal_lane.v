// ----------------------------------------------------------------------------
// ccal_lane.v    Complex 18 x 18 multiply-accumulate lane
// ----------------------------------------------------------------------------

module ccal_lane #(
    parameter SLOTS = 12
) (
    input  wire        clk,
    input  wire        rst,
    input  wire        scan_en,

    input  wire        issue_valid,
    input  wire [1:0]  issue_op,
    input  wire        issue_neg,
    input  wire        issue_conj_a,
    input  wire [3:0]  issue_slot,
    input  wire [35:0] issue_a,
    input  wire [35:0] issue_b,
    input  wire [35:0] issue_init,

    output wire        prod_valid,
    output wire [73:0] prod,

    input  wire [3:0]  rd_slot,
    output wire [79:0] rd_data,
    output wire [79:0] solver_acc
);

    // Cycles from issue to prod, and to the updated accumulator. The
    // accumulate reads, adds and writes back in one cycle, so ops to one slot
    // can follow each other every cycle.
    localparam LAT_PROD = 3;
    localparam LAT_ACC  = 4;

    localparam OP_FIRST = 2'd1;
    localparam OP_PROD  = 2'd2;

    localparam [3:0] SOLVER_SLOT = SLOTS - 1;

    // ------------------------------------------------------------------------
    // Operand registers
    // ------------------------------------------------------------------------

    wire gclk_operand;

    ccal_clock_gate u_cg_operand (
        .clk         (clk),
        .enable      (issue_valid | rst),
        .test_enable (scan_en),
        .gclk        (gclk_operand)
    );

    reg        operand_valid;
    reg [1:0]  operand_op;
    reg        operand_neg;
    reg        operand_conj;
    reg [3:0]  operand_slot;
    reg [35:0] operand_a;
    reg [35:0] operand_b;
    reg [35:0] operand_init;

    always @(posedge clk) begin
        if (rst) begin
            operand_valid <= 1'b0;
        end else begin
            operand_valid <= issue_valid;
        end
    end

    always @(posedge gclk_operand) begin
        operand_op   <= issue_op;
        operand_neg  <= issue_neg;
        operand_conj <= issue_conj_a;
        operand_slot <= issue_slot;
        operand_a    <= issue_a;
        operand_b    <= issue_b;
        operand_init <= issue_init;
    end

    // ------------------------------------------------------------------------
    // Partial products
    // ------------------------------------------------------------------------

    wire signed [17:0] a_re = operand_a[17:0];
    wire signed [17:0] a_im = operand_a[35:18];
    wire signed [17:0] b_re = operand_b[17:0];
    wire signed [17:0] b_im = operand_b[35:18];

    reg signed [35:0] mul_rr;
    reg signed [35:0] mul_ii;
    reg signed [35:0] mul_ri;
    reg signed [35:0] mul_ir;
    reg               mul_valid;
    reg               mul_acc;
    reg               mul_first;
    reg [3:0]         mul_slot;
    reg [35:0]        mul_init;
    reg               mul_sub_rr;
    reg               mul_sub_ii;
    reg               mul_sub_ri;
    reg               mul_sub_ir;

    always @(posedge clk) begin
        if (rst) begin
            mul_valid <= 1'b0;
        end else begin
            mul_valid <= operand_valid;
        end
    end

    wire gclk_mul;

    ccal_clock_gate u_cg_mul (
        .clk         (clk),
        .enable      (operand_valid | rst),
        .test_enable (scan_en),
        .gclk        (gclk_mul)
    );

    always @(posedge gclk_mul) begin
        mul_rr     <= a_re * b_re;
        mul_ii     <= a_im * b_im;
        mul_ri     <= a_re * b_im;
        mul_ir     <= a_im * b_re;
        mul_acc    <= operand_op != OP_PROD;
        mul_first  <= operand_op == OP_FIRST;
        mul_slot   <= operand_slot;
        mul_init   <= operand_init;
        mul_sub_rr <= operand_neg;
        mul_sub_ii <= operand_neg ^ ~operand_conj;
        mul_sub_ri <= operand_neg;
        mul_sub_ir <= operand_neg ^ operand_conj;
    end

    // ------------------------------------------------------------------------
    // Complex combine
    // ------------------------------------------------------------------------

    // Each subtracted term is inverted here and its +1 goes in as a small
    // third addend, so the combine stays a single carry-save add.
    wire [36:0] term_rr = {mul_rr[35], mul_rr} ^ {37{mul_sub_rr}};
    wire [36:0] term_ii = {mul_ii[35], mul_ii} ^ {37{mul_sub_ii}};
    wire [36:0] term_ri = {mul_ri[35], mul_ri} ^ {37{mul_sub_ri}};
    wire [36:0] term_ir = {mul_ir[35], mul_ir} ^ {37{mul_sub_ir}};

    wire [36:0] carry_re = {35'd0, mul_sub_rr & mul_sub_ii, mul_sub_rr ^ mul_sub_ii};
    wire [36:0] carry_im = {35'd0, mul_sub_ri & mul_sub_ir, mul_sub_ri ^ mul_sub_ir};

    wire [36:0] combine_re = term_rr + term_ii + carry_re;
    wire [36:0] combine_im = term_ri + term_ir + carry_im;

    reg [36:0]      prod_re;
    reg [36:0]      prod_im;
    reg             prod_live;
    reg             sum_first;
    reg [SLOTS-1:0] sum_write;
    reg [SLOTS-1:0] sum_read;
    reg [35:0]      sum_init;

    integer slot_index;

    always @(posedge clk) begin
        if (rst) begin
            prod_live <= 1'b0;
            sum_write <= {SLOTS{1'b0}};
        end else begin
            prod_live <= mul_valid;
            for (slot_index = 0; slot_index < SLOTS; slot_index = slot_index + 1) begin
                sum_write[slot_index] <= mul_valid & mul_acc & (mul_slot == slot_index[3:0]);
            end
        end
    end

    wire gclk_prod;

    ccal_clock_gate u_cg_prod (
        .clk         (clk),
        .enable      (mul_valid | rst),
        .test_enable (scan_en),
        .gclk        (gclk_prod)
    );

    always @(posedge gclk_prod) begin
        prod_re   <= combine_re;
        prod_im   <= combine_im;
        sum_first <= mul_first;
        sum_init  <= mul_init;
        for (slot_index = 0; slot_index < SLOTS; slot_index = slot_index + 1) begin
            sum_read[slot_index] <= mul_acc & ~mul_first & (mul_slot == slot_index[3:0]);
        end
    end

    assign prod_valid = prod_live;
    assign prod       = {prod_im, prod_re};

    // ------------------------------------------------------------------------
    // Accumulate
    // ------------------------------------------------------------------------

    wire [SLOTS*40-1:0] acc_re_all;
    wire [SLOTS*40-1:0] acc_im_all;

    // Selected entry, or the start value of a FIRST op
    reg [39:0] base_re;
    reg [39:0] base_im;

    always @(*) begin
        base_re = {{7{sum_init[17]}}, sum_init[17:0], 15'd0} & {40{sum_first}};
        base_im = {{7{sum_init[35]}}, sum_init[35:18], 15'd0} & {40{sum_first}};
        for (slot_index = 0; slot_index < SLOTS; slot_index = slot_index + 1) begin
            base_re = base_re | (acc_re_all[slot_index*40 +: 40] & {40{sum_read[slot_index]}});
            base_im = base_im | (acc_im_all[slot_index*40 +: 40] & {40{sum_read[slot_index]}});
        end
    end

    wire [39:0] sum_re = base_re + {{3{prod_re[36]}}, prod_re};
    wire [39:0] sum_im = base_im + {{3{prod_im[36]}}, prod_im};

    genvar slot;

    generate
        for (slot = 0; slot < SLOTS; slot = slot + 1) begin : gen_acc
            wire       gclk_acc;
            reg [39:0] acc_re;
            reg [39:0] acc_im;

            ccal_clock_gate u_cg_acc (
                .clk         (clk),
                .enable      (sum_write[slot] | rst),
                .test_enable (scan_en),
                .gclk        (gclk_acc)
            );

            always @(posedge gclk_acc) begin
                acc_re <= sum_re;
                acc_im <= sum_im;
            end

            assign acc_re_all[slot*40 +: 40] = acc_re;
            assign acc_im_all[slot*40 +: 40] = acc_im;
        end
    endgenerate

    // ------------------------------------------------------------------------
    // Read ports
    // ------------------------------------------------------------------------

    // The solver slot leaves on solver_acc and is never read here, so the
    // read registers load only while rd_slot names a Gram slot and hold
    // their last value otherwise.
    wire read_gram = rd_slot < SOLVER_SLOT;
    wire gclk_read;

    ccal_clock_gate u_cg_read (
        .clk         (clk),
        .enable      (read_gram | rst),
        .test_enable (scan_en),
        .gclk        (gclk_read)
    );

    reg [39:0] read_re;
    reg [39:0] read_im;

    always @(posedge gclk_read) begin
        read_re <= 40'd0;
        read_im <= 40'd0;
        for (slot_index = 0; slot_index < SOLVER_SLOT; slot_index = slot_index + 1) begin
            if (rd_slot == slot_index[3:0]) begin
                read_re <= acc_re_all[slot_index*40 +: 40];
                read_im <= acc_im_all[slot_index*40 +: 40];
            end
        end
    end

    assign rd_data    = {read_im, read_re};
    assign solver_acc = {acc_im_all[SOLVER_SLOT*40 +: 40], acc_re_all[SOLVER_SLOT*40 +: 40]};

endmodule
