// ---------------------------------------------------------------------
// ccal_recip.v    Pivot test and pivot reciprocal
// ---------------------------------------------------------------------

module ccal_recip (
    input         clk,
    input         rst,
    input         scan_en,
    input         start,
    input  [17:0] d,
    input  [17:0] gjj,
    input  [3:0]  pivot_shift,
    output        done,
    output [17:0] r,
    output [4:0]  n,
    output        flag
);

    // done follows start by exactly this many cycles
    localparam RECIP_LAT = 12;

    // ==================================================================
    // Stage valid chain
    // ==================================================================

    reg [RECIP_LAT-1:0] stage;

    always @(posedge clk) begin
        if (rst)
            stage <= {RECIP_LAT{1'b0}};
        else
            stage <= {stage[RECIP_LAT-2:0], start};
    end

    assign done = stage[RECIP_LAT-1];

    // ==================================================================
    // Pivot test and bit length, in the start cycle
    // ==================================================================

    wire signed [33:0] d_scaled = $signed({{16{d[17]}}, d}) <<< pivot_shift;
    wire signed [33:0] g_wide   = $signed({{16{gjj[17]}}, gjj});
    wire               d_small  = d[17] | (d[16:3] == 14'd0);
    wire               d_weak   = d_scaled < g_wide;
    wire               test     = d_small | d_weak;

    reg [4:0] d_length;
    integer   bit_index;

    always @(*) begin
        d_length = 5'd0;
        for (bit_index = 0; bit_index < 17; bit_index = bit_index + 1) begin
            if (d[bit_index])
                d_length = bit_index[4:0] + 5'd1;
        end
    end

    wire gclk_pivot;

    ccal_clock_gate u_cg_pivot (
        .clk         (clk),
        .enable      (start | rst),
        .test_enable (scan_en),
        .gclk        (gclk_pivot)
    );

    reg        flag_q;
    reg [16:0] pivot_q;
    reg [4:0]  length_q;

    always @(posedge gclk_pivot) begin
        flag_q   <= test;
        pivot_q  <= test ? 17'd1 : d[16:0];
        length_q <= test ? 5'd1 : d_length;
    end

    // ==================================================================
    // Normalize to 2^16 <= dn < 2^17
    // ==================================================================

    wire gclk_normal;

    ccal_clock_gate u_cg_normal (
        .clk         (clk),
        .enable      (stage[0] | rst),
        .test_enable (scan_en),
        .gclk        (gclk_normal)
    );

    reg [16:0] dn_q;

    always @(posedge gclk_normal)
        dn_q <= pivot_q << (5'd17 - length_q);

    // ==================================================================
    // Seed table, T(i) = floor(2^16 / (257 + 2i) + 1/2)
    // ==================================================================

    /* verilator lint_off UNUSEDSIGNAL */
    function [7:0] seed_entry;
        input integer index;
        integer       value;
        begin
            value      = (131072 + 257 + 2 * index) / (514 + 4 * index);
            seed_entry = value[7:0];
        end
    endfunction
    /* verilator lint_on UNUSEDSIGNAL */

    wire [1023:0] seed_rom;

    genvar seed_index;
    generate
        for (seed_index = 0; seed_index < 128; seed_index = seed_index + 1) begin : gen_seed
            assign seed_rom[seed_index*8 +: 8] = seed_entry(seed_index);
        end
    endgenerate

    wire [7:0] seed = seed_rom[dn_q[15:9]*8 +: 8];

    // ==================================================================
    // Shared multiplier, two stages: sum = a * y + c
    // ==================================================================

    // Operands load in stages 1, 3, 5 and 7 and partial products one stage
    // later. Both gates take clk directly, so that the multiplier paths
    // launch and capture on gated clocks of equal delay.
    wire operand_load = stage[1] | stage[3] | stage[5] | stage[7];
    wire part_load    = stage[2] | stage[4] | stage[6] | stage[8];

    wire gclk_operand;
    wire gclk_part;

    ccal_clock_gate u_cg_operand (
        .clk         (clk),
        .enable      (operand_load | rst),
        .test_enable (scan_en),
        .gclk        (gclk_operand)
    );

    ccal_clock_gate u_cg_part (
        .clk         (clk),
        .enable      (part_load | rst),
        .test_enable (scan_en),
        .gclk        (gclk_part)
    );

    reg  [16:0] mul_a;
    reg  [17:0] mul_y;
    reg  [16:0] mul_c;
    reg  [25:0] part_low;
    reg  [25:0] part_high;
    reg  [16:0] part_c;

    always @(posedge gclk_part) begin
        part_low  <= mul_a * mul_y[8:0];
        part_high <= mul_a * mul_y[17:9];
        part_c    <= mul_c;
    end

    // The steps take the floor, so the low bits of every sum are dropped.
    /* verilator lint_off UNUSEDSIGNAL */
    wire [34:0] sum = {9'd0, part_low} + {part_high, 9'd0} + {18'd0, part_c};
    /* verilator lint_on UNUSEDSIGNAL */

    // ==================================================================
    // Newton steps
    // ==================================================================

    // 2^18 - p enters as ~p with the multiplicand added once more.
    wire [17:0] p1 = sum[24:7];
    wire [16:0] x1 = sum[24:8];
    wire [17:0] p2 = sum[33:16];

    reg [7:0]  seed_q;
    reg [16:0] x1_q;
    reg [17:0] x2_q;

    // The gate opens only in stages 1, 3, 5 and 7, so the last branch is
    // stage 7.
    always @(posedge gclk_operand) begin
        if (stage[1]) begin
            seed_q <= seed;
            mul_a  <= dn_q;
            mul_y  <= {10'd0, seed};
            mul_c  <= 17'd0;
        end
        else if (stage[3]) begin
            mul_a  <= {9'd0, seed_q};
            mul_y  <= ~p1;
            mul_c  <= {9'd0, seed_q};
        end
        else if (stage[5]) begin
            x1_q   <= x1;
            mul_a  <= dn_q;
            mul_y  <= {1'b0, x1};
            mul_c  <= 17'd0;
        end
        else begin
            mul_a  <= x1_q;
            mul_y  <= ~p2;
            mul_c  <= x1_q;
        end
    end

    wire gclk_x2;

    ccal_clock_gate u_cg_x2 (
        .clk         (clk),
        .enable      (stage[9] | rst),
        .test_enable (scan_en),
        .gclk        (gclk_x2)
    );

    always @(posedge gclk_x2)
        x2_q <= sum[34:17];

    // ==================================================================
    // Result
    // ==================================================================

    wire gclk_result;

    ccal_clock_gate u_cg_result (
        .clk         (clk),
        .enable      (stage[10] | rst),
        .test_enable (scan_en),
        .gclk        (gclk_result)
    );

    reg [17:0] r_q;
    reg [4:0]  n_q;
    reg        flag_out_q;

    always @(posedge gclk_result) begin
        r_q        <= (x2_q > 18'd131071) ? 18'd131071 : x2_q;
        n_q        <= length_q + 5'd1;
        flag_out_q <= flag_q;
    end

    assign r    = r_q;
    assign n    = n_q;
    assign flag = flag_out_q;

endmodule
