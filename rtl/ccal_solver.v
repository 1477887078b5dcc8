// ---------------------------------------------------------------------
// ccal_solver.v    LDL^H factorization, substitutions and results
// ---------------------------------------------------------------------

module ccal_solver #(
    parameter LANES     = 4,
    parameter SLOTS     = 12,
    parameter RECIP_LAT = 12
) (
    input                   clk,
    input                   rst,
    input                   scan_en,

    input                   gram_valid,
    output                  gram_ready,
    input  [3:0]            gram_group,
    input  [2:0]            gram_subband,
    input  [3:0]            gram_pivot_shift,
    input                   gram_half,
    output                  half_release,

    output                  ws_req,
    output                  ws_we,
    output [6:0]            ws_addr,
    output [63:0]           ws_wdata,
    /* verilator lint_off UNUSEDSIGNAL */
    input  [63:0]           ws_rdata,
    /* verilator lint_on UNUSEDSIGNAL */

    output [LANES-1:0]      lane_valid,
    output [LANES*2-1:0]    lane_op,
    output [LANES-1:0]      lane_neg,
    output [LANES-1:0]      lane_conj_a,
    output [LANES*4-1:0]    lane_slot,
    output [LANES*36-1:0]   lane_a,
    output [LANES*36-1:0]   lane_b,
    output [LANES*36-1:0]   lane_init,
    // Only lanes 0 and 1 carry solver work.
    /* verilator lint_off UNUSEDSIGNAL */
    input  [LANES-1:0]      lane_prod_valid,
    input  [LANES*74-1:0]   lane_prod,
    input  [LANES*80-1:0]   lane_solver_acc,
    /* verilator lint_on UNUSEDSIGNAL */

    output                  recip_start,
    output [17:0]           recip_d,
    output [17:0]           recip_gjj,
    output [3:0]            recip_pivot_shift,
    input                   recip_done,
    input  [17:0]           recip_r,
    input  [4:0]            recip_n,
    input                   recip_flag,

    output                  res_valid,
    input                   res_ready,
    output [63:0]           res_beat,
    output                  res_last,
    output                  busy
);

    // ==================================================================
    // Encodings
    // ==================================================================

    localparam OP_MAC   = 2'd0;
    localparam OP_FIRST = 2'd1;
    localparam OP_PROD  = 2'd2;

    localparam PH_IDLE      = 5'd0;
    localparam PH_START     = 5'd1;
    localparam PH_E_START   = 5'd2;
    localparam PH_E_TERM    = 5'd3;
    localparam PH_L_ROW     = 5'd4;
    localparam PH_DIAG      = 5'd5;
    localparam PH_Z         = 5'd6;
    localparam PH_DIAG_LAST = 5'd7;
    localparam PH_Z_LAST    = 5'd8;
    localparam PH_W         = 5'd9;
    localparam PH_X         = 5'd10;
    localparam PH_DRAIN     = 5'd11;
    localparam PH_OUT       = 5'd12;
    localparam PH_DONE      = 5'd13;

    localparam CAP_NONE = 3'd0;
    localparam CAP_D0   = 3'd1;
    localparam CAP_V0   = 3'd2;
    localparam CAP_ENX  = 3'd3;
    localparam CAP_GD   = 3'd4;
    localparam CAP_EROW = 3'd5;
    localparam CAP_OUT  = 3'd6;

    localparam A_ZERO   = 3'd0;
    localparam A_LROW   = 3'd1;
    localparam A_RD     = 3'd2;
    localparam A_ENX    = 3'd3;
    localparam A_V      = 3'd4;

    localparam B_RD     = 3'd0;
    localparam B_EROW   = 3'd1;
    localparam B_V      = 3'd2;
    localparam B_R      = 3'd3;
    localparam B_ENX    = 3'd4;

    localparam I_RD     = 2'd0;
    localparam I_PREV   = 2'd1;
    localparam I_V      = 2'd2;

    localparam K_NONE   = 3'd0;
    localparam K_E      = 3'd1;
    localparam K_D      = 3'd2;
    localparam K_Z      = 3'd3;
    localparam K_X      = 3'd4;
    localparam K_L      = 3'd5;
    localparam K_W      = 3'd6;

    // A value is usable by an operation sequenced this many cycles after its producer.
    localparam [2:0] RESULT_GAP = 3'd5;
    localparam [5:0] PIVOT_GAP  = RECIP_LAT + 5;
    localparam [5:0] SEED_GAP   = RECIP_LAT;
    localparam [3:0] SOLVER_SLOT = SLOTS - 1;

    // ==================================================================
    // Upper triangle addressing
    // ==================================================================

    function [5:0] tri_addr;
        input [2:0] row;
        input [2:0] col;
        reg   [5:0] base;
        begin
            case (row)
                3'd0:    base = 6'd0;
                3'd1:    base = 6'd8;
                3'd2:    base = 6'd15;
                3'd3:    base = 6'd21;
                3'd4:    base = 6'd26;
                3'd5:    base = 6'd30;
                3'd6:    base = 6'd33;
                default: base = 6'd35;
            endcase
            tri_addr = base + {3'd0, col} - {3'd0, row};
        end
    endfunction

    // ==================================================================
    // Rounding helpers
    // ==================================================================

    // {saturated, value}: sat18(rnd(v, 15))
    function [18:0] round15_sat18;
        input [39:0] v;
        reg   [25:0] q;
        begin
            q = {v[39], v[39:15]} + {25'd0, v[14] & ((|v[13:0]) | v[15])};
            if (!q[25] && (q[24:17] != 8'h00))
                round15_sat18 = {1'b1, 18'h1ffff};
            else if (q[25] && (q[24:17] != 8'hff))
                round15_sat18 = {1'b1, 18'h20000};
            else
                round15_sat18 = {1'b0, q[17:0]};
        end
    endfunction

    // {saturated, value}: sat24(rnd(v, 9))
    function [24:0] round9_sat24;
        input [39:0] v;
        reg   [31:0] q;
        begin
            q = {v[39], v[39:9]} + {31'd0, v[8] & ((|v[7:0]) | v[9])};
            if (!q[31] && (q[30:23] != 8'h00))
                round9_sat24 = {1'b1, 24'h7fffff};
            else if (q[31] && (q[30:23] != 8'hff))
                round9_sat24 = {1'b1, 24'h800000};
            else
                round9_sat24 = {1'b0, q[23:0]};
        end
    endfunction

    // {saturated, value}: sat18(q + round-up) after the variable shift
    function [18:0] finish_sat18;
        input [36:0] half_shifted;
        input        sticky;
        reg   [36:0] q;
        begin
            q = {half_shifted[36], half_shifted[36:1]} + {36'd0, half_shifted[0] & (sticky | half_shifted[1])};
            if (!q[36] && (q[35:17] != 19'h00000))
                finish_sat18 = {1'b1, 18'h1ffff};
            else if (q[36] && (q[35:17] != 19'h7ffff))
                finish_sat18 = {1'b1, 18'h20000};
            else
                finish_sat18 = {1'b0, q[17:0]};
        end
    endfunction

    function [35:0] conj36;
        input [35:0] v;
        begin
            conj36 = {18'd0 - v[35:18], v[17:0]};
        end
    endfunction

    // ==================================================================
    // Solve context
    // ==================================================================

    reg       half_q;
    reg [3:0] group_q;
    reg [2:0] subband_q;
    reg [3:0] shift_q;

    reg [4:0] phase;
    reg [2:0] col_j;
    reg [2:0] row_i;
    reg [2:0] term_k;

    wire accept = (phase == PH_IDLE) & gram_valid;

    always @(posedge clk) begin
        if (accept) begin
            half_q    <= gram_half;
            group_q   <= gram_group;
            subband_q <= gram_subband;
            shift_q   <= gram_pivot_shift;
        end
    end

    // ==================================================================
    // Scoreboard
    // ==================================================================

    reg [2:0] l_wait [0:7];
    reg [2:0] v_wait [0:7];
    reg [5:0] pivot_wait;
    reg [2:0] e_wait;
    reg       e_fresh;
    reg       r_pending;
    reg [2:0] r_index;

    wire [2:0] l_wait_k  = l_wait[term_k];
    wire [2:0] l_wait_j  = l_wait[col_j];
    wire [2:0] v_wait_k  = v_wait[term_k];
    wire [2:0] v_wait_j  = v_wait[col_j];
    wire [2:0] v_wait_i  = v_wait[row_i];
    wire [2:0] v_wait_7  = v_wait[7];

    // ==================================================================
    // Sequencer: one micro-operation a cycle, in program order
    // ==================================================================

    // u_ fields describe the micro-operation decoded this cycle and n_ the
    // program position after it. Stages p1 to p3 carry it to the bundle and
    // t_ entries follow the lane operation from issue (4) to result (8).

    reg       t8_wb;
    reg       wb_inflight;
    reg [2:0] out_pending;
    reg [3:0] out_popped;

    reg       u_ready;
    reg       u_op_valid;
    reg       u_rd;
    reg [5:0] u_addr;
    reg       u_conj_rd;
    reg [2:0] u_cap;
    reg       u_lane_valid;
    reg       u_lane;
    reg [1:0] u_op;
    reg       u_conj_a;
    reg [2:0] u_asrc;
    reg [2:0] u_bsrc;
    reg [1:0] u_isrc;
    reg [2:0] u_k;
    reg [2:0] u_dest;
    reg [2:0] u_kind;
    reg       u_wb;
    reg [5:0] u_wb_addr;
    reg       u_set_l;
    reg       u_set_v;
    reg       u_diag;
    reg       u_seed;
    reg       u_rfirst;
    reg [4:0] n_phase;
    reg [2:0] n_j;
    reg [2:0] n_i;
    reg [2:0] n_k;
    reg       u_release;
    reg       inject;
    reg       main_go;

    always @(*) begin
        u_ready      = 1'b0;
        u_op_valid   = 1'b0;
        u_rd         = 1'b0;
        u_addr       = 6'd0;
        u_conj_rd    = 1'b0;
        u_cap        = CAP_NONE;
        u_lane_valid = 1'b0;
        u_lane       = 1'b0;
        u_op         = OP_MAC;
        u_conj_a     = 1'b0;
        u_asrc       = A_ZERO;
        u_bsrc       = B_RD;
        u_isrc       = I_RD;
        u_k          = term_k;
        u_dest       = 3'd0;
        u_kind       = K_NONE;
        u_wb         = 1'b0;
        u_wb_addr    = 6'd0;
        u_set_l      = 1'b0;
        u_set_v      = 1'b0;
        u_diag       = 1'b0;
        u_seed       = 1'b0;
        u_rfirst     = 1'b0;
        u_release    = 1'b0;
        n_phase      = phase;
        n_j          = col_j;
        n_i          = row_i;
        n_k          = term_k;
        case (phase)
            PH_IDLE: begin
                u_ready = gram_valid;
                n_phase = PH_START;
                n_j     = 3'd0;
                n_k     = 3'd0;
            end

            // G(0,0) gives d(0), b(0) gives z(0), conj G(0,1) gives E(1,0)
            PH_START: begin
                u_ready    = 1'b1;
                u_op_valid = 1'b1;
                u_rd       = 1'b1;
                if (term_k == 3'd0) begin
                    u_addr = 6'd0;
                    u_cap  = CAP_D0;
                    u_seed = 1'b1;
                end
                else if (term_k == 3'd1) begin
                    u_addr = 6'd36;
                    u_cap  = CAP_V0;
                end
                else begin
                    u_addr    = 6'd1;
                    u_conj_rd = 1'b1;
                    u_cap     = CAP_ENX;
                end
                n_k = term_k + 3'd1;
                if (term_k == 3'd2)
                    n_phase = PH_DIAG_LAST;
            end

            // E(i,j) start value, conj G(j,i)
            PH_E_START: begin
                u_ready    = 1'b1;
                u_op_valid = 1'b1;
                u_rd       = 1'b1;
                u_addr     = tri_addr(col_j, row_i);
                u_conj_rd  = 1'b1;
                n_phase    = PH_E_TERM;
                n_k        = 3'd0;
            end

            // E(i,j) -= E(i,k) conj L(j,k)
            PH_E_TERM: begin
                u_ready      = (l_wait_k == 3'd0);
                u_op_valid   = 1'b1;
                u_rd         = 1'b1;
                u_addr       = tri_addr(term_k, row_i);
                u_conj_rd    = (term_k == 3'd0);
                u_lane_valid = 1'b1;
                u_op         = (term_k == 3'd0) ? OP_FIRST : OP_MAC;
                u_conj_a     = 1'b1;
                u_asrc       = A_LROW;
                u_bsrc       = B_RD;
                u_isrc       = I_PREV;
                n_k          = term_k + 3'd1;
                if (term_k == col_j - 3'd1) begin
                    u_kind    = K_E;
                    u_wb      = (row_i != col_j + 3'd1);
                    u_wb_addr = tri_addr(col_j, row_i);
                    n_phase   = PH_E_START;
                    n_i       = row_i + 3'd1;
                end
                // Row j+1 products alternate with the terms of E(7,j). Each one
                // overwrites L(j,k) only after its last reader has been bundled.
                // In the last column E(7,6) feeds the pivot loop and goes first.
                if ((row_i == 3'd7) && (col_j != 3'd6)) begin
                    n_phase = PH_L_ROW;
                    n_k     = term_k;
                end
                if ((row_i == 3'd7) && (col_j == 3'd6) && (term_k == 3'd5)) begin
                    n_phase = PH_L_ROW;
                    n_k     = 3'd0;
                end
            end

            // L(j+1,k) = E(j+1,k) R(k), keeping E(j+1,k)
            PH_L_ROW: begin
                u_ready      = 1'b1;
                u_op_valid   = 1'b1;
                u_rd         = 1'b1;
                u_addr       = tri_addr(term_k, col_j + 3'd1);
                u_conj_rd    = (term_k == 3'd0);
                u_cap        = CAP_EROW;
                u_lane_valid = 1'b1;
                u_op         = OP_PROD;
                u_asrc       = A_RD;
                u_bsrc       = B_R;
                u_kind       = K_L;
                u_dest       = term_k;
                u_wb         = 1'b1;
                u_wb_addr    = tri_addr(term_k, col_j + 3'd1);
                u_set_l      = 1'b1;
                n_k          = term_k + 3'd1;
                n_phase      = (col_j == 3'd6) ? PH_L_ROW : PH_E_TERM;
                if (term_k == col_j - 3'd1) begin
                    n_phase = PH_DIAG;
                    n_k     = 3'd0;
                end
            end

            // E(j+1,j+1) and z(j+1) partial sums over k < j, alternating
            PH_DIAG: begin
                u_ready      = (l_wait_k == 3'd0);
                u_op_valid   = 1'b1;
                u_rd         = (term_k == 3'd0);
                u_addr       = tri_addr(col_j + 3'd1, col_j + 3'd1);
                u_cap        = (term_k == 3'd0) ? CAP_GD : CAP_NONE;
                u_lane_valid = 1'b1;
                u_op         = (term_k == 3'd0) ? OP_FIRST : OP_MAC;
                u_conj_a     = 1'b1;
                u_asrc       = A_LROW;
                u_bsrc       = B_EROW;
                u_isrc       = I_RD;
                n_phase      = PH_Z;
            end

            // z(j+1) partial sum over k < j, on lane 1
            PH_Z: begin
                u_ready      = (l_wait_k == 3'd0) & (v_wait_k == 3'd0);
                u_op_valid   = 1'b1;
                u_rd         = (term_k == 3'd0);
                u_addr       = 6'd37 + {3'd0, col_j};
                u_lane_valid = 1'b1;
                u_lane       = 1'b1;
                u_op         = (term_k == 3'd0) ? OP_FIRST : OP_MAC;
                u_asrc       = A_LROW;
                u_bsrc       = B_V;
                u_isrc       = I_RD;
                n_k          = term_k + 3'd1;
                n_phase      = PH_DIAG;
                if (term_k == col_j - 3'd1)
                    n_phase = PH_DIAG_LAST;
            end

            // last term of E(j+1,j+1), then the pivot goes to the reciprocal
            PH_DIAG_LAST: begin
                u_ready      = (l_wait_j == 3'd0) & !r_pending;
                u_op_valid   = 1'b1;
                u_rd         = (col_j == 3'd0);
                u_addr       = 6'd8;
                u_cap        = (col_j == 3'd0) ? CAP_GD : CAP_NONE;
                u_lane_valid = 1'b1;
                u_op         = (col_j == 3'd0) ? OP_FIRST : OP_MAC;
                u_conj_a     = 1'b1;
                u_asrc       = A_LROW;
                u_bsrc       = B_ENX;
                u_isrc       = I_RD;
                u_k          = col_j;
                u_kind       = K_D;
                u_dest       = col_j + 3'd1;
                u_diag       = 1'b1;
                n_phase      = PH_Z_LAST;
            end

            // last term of z(j+1)
            PH_Z_LAST: begin
                u_ready      = (l_wait_j == 3'd0) & (v_wait_j == 3'd0);
                u_op_valid   = 1'b1;
                u_rd         = (col_j == 3'd0);
                u_addr       = 6'd37;
                u_lane_valid = 1'b1;
                u_lane       = 1'b1;
                u_op         = (col_j == 3'd0) ? OP_FIRST : OP_MAC;
                u_asrc       = A_LROW;
                u_bsrc       = B_V;
                u_isrc       = I_RD;
                u_k          = col_j;
                u_kind       = K_Z;
                u_dest       = col_j + 3'd1;
                u_set_v      = 1'b1;
                n_j          = col_j + 3'd1;
                n_k          = 3'd0;
                if (col_j == 3'd6) begin
                    n_phase = PH_W;
                    n_i     = 3'd0;
                end
                else begin
                    n_phase = PH_E_START;
                    n_i     = col_j + 3'd2;
                end
            end

            // w(i) = z(i) R(i), i < 7
            PH_W: begin
                u_ready      = (v_wait_i == 3'd0);
                u_op_valid   = 1'b1;
                u_lane_valid = 1'b1;
                u_op         = OP_PROD;
                u_asrc       = A_V;
                u_bsrc       = B_R;
                u_k          = row_i;
                u_kind       = K_W;
                u_dest       = row_i;
                u_set_v      = 1'b1;
                n_i          = row_i + 3'd1;
                if (row_i == 3'd6) begin
                    n_phase = PH_X;
                    n_i     = 3'd6;
                    n_k     = 3'd7;
                end
            end

            // x(i) = w(i) - sum conj L(k,i) x(k), k from 7 down to i+1
            PH_X: begin
                u_ready      = (v_wait_k == 3'd0) & ((term_k != 3'd7) | (v_wait_i == 3'd0)) & !r_pending;
                u_op_valid   = 1'b1;
                u_rd         = 1'b1;
                u_addr       = tri_addr(row_i, term_k);
                u_lane_valid = 1'b1;
                u_op         = (term_k == 3'd7) ? OP_FIRST : OP_MAC;
                u_conj_a     = 1'b1;
                u_asrc       = A_RD;
                u_bsrc       = B_V;
                u_isrc       = I_V;
                u_dest       = row_i;
                n_k          = term_k - 3'd1;
                if (term_k == row_i + 3'd1) begin
                    u_kind    = K_X;
                    u_wb      = 1'b1;
                    u_wb_addr = 6'd44 + {3'd0, row_i};
                    u_set_v   = 1'b1;
                    n_i       = row_i - 3'd1;
                    n_k       = 3'd7;
                    if (row_i == 3'd0)
                        n_phase = PH_DRAIN;
                end
            end

            PH_DRAIN: begin
                u_ready = !wb_inflight;
                n_phase = PH_OUT;
                n_k     = 3'd0;
            end

            // results to the output, read ahead into a four-entry queue
            PH_OUT: begin
                u_ready    = (out_pending != 3'd4);
                u_op_valid = 1'b1;
                u_rd       = 1'b1;
                u_addr     = 6'd44 + {3'd0, term_k};
                u_cap      = CAP_OUT;
                n_k        = term_k + 3'd1;
                if (term_k == 3'd7)
                    n_phase = PH_DONE;
            end

            PH_DONE: begin
                u_ready   = (out_popped == 4'd8);
                u_release = 1'b1;
                n_phase   = PH_IDLE;
            end

            default: begin
                n_phase = PH_IDLE;
            end
        endcase

        // The first use of each reciprocal goes ahead of the program, so the
        // pivot loop never waits behind other work. A pending result write
        // owns the workspace port in its cycle.
        inject  = r_pending & (pivot_wait == 6'd0) & ((r_index == 3'd7) ? (v_wait_7 == 3'd0) : (e_fresh & (e_wait == 3'd0)));
        main_go = u_ready & !(u_rd & t8_wb) & !inject;
        if (inject) begin
            u_op_valid   = 1'b1;
            u_rd         = 1'b0;
            u_cap        = CAP_NONE;
            u_lane_valid = 1'b1;
            u_lane       = 1'b0;
            u_op         = OP_PROD;
            u_conj_a     = 1'b0;
            u_asrc       = (r_index == 3'd7) ? A_V : A_ENX;
            u_bsrc       = B_R;
            u_k          = r_index;
            u_dest       = r_index;
            u_kind       = (r_index == 3'd7) ? K_W : K_L;
            u_wb         = 1'b1;
            u_wb_addr    = (r_index == 3'd7) ? 6'd51 : tri_addr(r_index, r_index + 3'd1);
            u_set_l      = (r_index != 3'd7);
            u_set_v      = (r_index == 3'd7);
            u_diag       = 1'b0;
            u_seed       = 1'b0;
            u_rfirst     = 1'b1;
            u_release    = 1'b0;
        end
    end

    always @(posedge clk) begin
        if (rst) begin
            phase  <= PH_IDLE;
            col_j  <= 3'd0;
            row_i  <= 3'd0;
            term_k <= 3'd0;
        end
        else if (main_go) begin
            phase  <= n_phase;
            col_j  <= n_j;
            row_i  <= n_i;
            term_k <= n_k;
        end
    end

    reg half_release_q;

    always @(posedge clk) begin
        if (rst)
            half_release_q <= 1'b0;
        else
            half_release_q <= main_go & u_release;
    end

    assign half_release = half_release_q;
    assign gram_ready   = (phase == PH_IDLE);
    assign busy         = (phase != PH_IDLE);

    // ==================================================================
    // Scoreboard counters
    // ==================================================================

    wire issue = inject | (main_go & u_op_valid);

    integer entry;

    always @(posedge clk) begin
        if (rst) begin
            for (entry = 0; entry < 8; entry = entry + 1) begin
                l_wait[entry] <= 3'd0;
                v_wait[entry] <= 3'd0;
            end
            pivot_wait <= 6'd0;
            e_wait     <= 3'd0;
            e_fresh    <= 1'b0;
            r_pending  <= 1'b0;
            r_index    <= 3'd0;
        end
        else begin
            if (issue && (u_kind == K_E) && !u_wb)
                e_wait <= RESULT_GAP;
            else if (e_wait != 3'd0)
                e_wait <= e_wait - 3'd1;
            if (inject)
                e_fresh <= 1'b0;
            else if (issue && (((u_kind == K_E) && !u_wb) || (u_cap == CAP_ENX)))
                e_fresh <= 1'b1;
            if (inject)
                r_pending <= 1'b0;
            else if (issue && (u_diag || u_seed))
                r_pending <= 1'b1;
            if (issue && u_diag)
                r_index <= u_dest;
            else if (issue && u_seed)
                r_index <= 3'd0;
            for (entry = 0; entry < 8; entry = entry + 1) begin
                if (issue && u_set_l && (u_dest == entry[2:0]))
                    l_wait[entry] <= RESULT_GAP;
                else if (l_wait[entry] != 3'd0)
                    l_wait[entry] <= l_wait[entry] - 3'd1;
                if (issue && u_set_v && (u_dest == entry[2:0]))
                    v_wait[entry] <= RESULT_GAP;
                else if (v_wait[entry] != 3'd0)
                    v_wait[entry] <= v_wait[entry] - 3'd1;
            end
            if (issue && u_diag)
                pivot_wait <= PIVOT_GAP;
            else if (issue && u_seed)
                pivot_wait <= SEED_GAP;
            else if (pivot_wait != 6'd0)
                pivot_wait <= pivot_wait - 6'd1;
        end
    end

    // ==================================================================
    // Micro-operation pipeline: address, read data, bundle
    // ==================================================================

    reg       p1_rd;
    reg       p1_conj_rd;
    reg [2:0] p1_cap;
    reg       p1_lane_valid;
    reg       p1_lane;
    reg [1:0] p1_op;
    reg       p1_conj_a;
    reg [2:0] p1_asrc;
    reg [2:0] p1_bsrc;
    reg [1:0] p1_isrc;
    reg [2:0] p1_k;
    reg [2:0] p1_dest;
    reg [2:0] p1_kind;
    reg       p1_wb;
    reg [5:0] p1_wb_addr;
    reg       p1_diag;
    reg       p1_rfirst;

    reg       p2_rd;
    reg       p2_conj_rd;
    reg [2:0] p2_cap;
    reg       p2_lane_valid;
    reg       p2_lane;
    reg [1:0] p2_op;
    reg       p2_conj_a;
    reg [2:0] p2_asrc;
    reg [2:0] p2_bsrc;
    reg [1:0] p2_isrc;
    reg [2:0] p2_k;
    reg [2:0] p2_dest;
    reg [2:0] p2_kind;
    reg       p2_wb;
    reg [5:0] p2_wb_addr;
    reg       p2_diag;
    reg       p2_rfirst;

    reg [2:0] p3_cap;
    reg       p3_lane_valid;
    reg       p3_lane;
    reg [1:0] p3_op;
    reg       p3_conj_a;
    reg [2:0] p3_asrc;
    reg [2:0] p3_bsrc;
    reg [1:0] p3_isrc;
    reg [2:0] p3_k;
    reg [2:0] p3_dest;
    reg [2:0] p3_kind;
    reg       p3_wb;
    reg [5:0] p3_wb_addr;
    reg       p3_diag;
    reg       p3_rfirst;

    always @(posedge clk) begin
        p1_rd         <= issue & u_rd;
        p1_conj_rd    <= u_conj_rd;
        p1_cap        <= issue ? u_cap : CAP_NONE;
        p1_lane_valid <= issue & u_lane_valid;
        p1_lane       <= u_lane;
        p1_op         <= u_op;
        p1_conj_a     <= u_conj_a;
        p1_asrc       <= u_asrc;
        p1_bsrc       <= u_bsrc;
        p1_isrc       <= u_isrc;
        p1_k          <= u_k;
        p1_dest       <= u_dest;
        p1_kind       <= issue ? u_kind : K_NONE;
        p1_wb         <= issue & u_wb;
        p1_wb_addr    <= u_wb_addr;
        p1_diag       <= issue & u_diag;
        p1_rfirst     <= issue & u_rfirst;

        p2_rd         <= p1_rd;
        p2_cap        <= p1_cap;
        p2_lane_valid <= p1_lane_valid;
        p2_lane       <= p1_lane;
        p2_kind       <= p1_kind;
        p2_wb         <= p1_wb;
        p2_diag       <= p1_diag;
        p2_rfirst     <= p1_rfirst;

        p3_cap        <= p2_cap;
        p3_lane_valid <= p2_lane_valid;
        p3_lane       <= p2_lane;
        p3_kind       <= p2_kind;
        p3_wb         <= p2_wb;
        p3_diag       <= p2_diag;
        p3_rfirst     <= p2_rfirst;
    end

    // Operation fields move only behind a read or a lane operation. A
    // capture always comes with a read, and a result with a lane operation.
    wire gclk_p2;
    wire gclk_p3;

    ccal_clock_gate u_cg_p2 (
        .clk         (clk),
        .enable      (p1_rd | p1_lane_valid | rst),
        .test_enable (scan_en),
        .gclk        (gclk_p2)
    );

    always @(posedge gclk_p2) begin
        p2_conj_rd <= p1_conj_rd;
        p2_op      <= p1_op;
        p2_conj_a  <= p1_conj_a;
        p2_asrc    <= p1_asrc;
        p2_bsrc    <= p1_bsrc;
        p2_isrc    <= p1_isrc;
        p2_k       <= p1_k;
        p2_dest    <= p1_dest;
        p2_wb_addr <= p1_wb_addr;
    end

    ccal_clock_gate u_cg_p3 (
        .clk         (clk),
        .enable      (p2_rd | p2_lane_valid | rst),
        .test_enable (scan_en),
        .gclk        (gclk_p3)
    );

    always @(posedge gclk_p3) begin
        p3_op      <= p2_op;
        p3_conj_a  <= p2_conj_a;
        p3_asrc    <= p2_asrc;
        p3_bsrc    <= p2_bsrc;
        p3_isrc    <= p2_isrc;
        p3_k       <= p2_k;
        p3_dest    <= p2_dest;
        p3_wb_addr <= p2_wb_addr;
    end

    // ==================================================================
    // Read data registers
    // ==================================================================

    reg [49:0] rd_q;
    reg        rd_conj_q;
    reg [35:0] rd_prev;
    reg        rd_prev_conj;

    wire gclk_read;

    ccal_clock_gate u_cg_read (
        .clk         (clk),
        .enable      (p2_rd | rst),
        .test_enable (scan_en),
        .gclk        (gclk_read)
    );

    always @(posedge gclk_read) begin
        rd_q         <= ws_rdata[49:0];
        rd_conj_q    <= p2_conj_rd;
        rd_prev      <= rd_q[35:0];
        rd_prev_conj <= rd_conj_q;
    end

    wire [35:0] rd_value   = rd_conj_q ? conj36(rd_q[35:0]) : rd_q[35:0];
    wire [35:0] prev_value = rd_prev_conj ? conj36(rd_prev) : rd_prev;

    // ==================================================================
    // Factor and vector registers
    // ==================================================================

    // Each row is a register of its own on its own gated clock, read
    // here through these buses
    wire [8*36-1:0] l_row;
    wire [8*36-1:0] e_row;
    wire [8*36-1:0] v_vec;
    wire [8*18-1:0] r_vec;
    wire [8*5-1:0]  n_vec;
    reg [35:0] e_next;
    reg [17:0] pivot_d;
    reg [17:0] g_diag;
    reg [2:0]  pivot_index;

    // ==================================================================
    // Bundle
    // ==================================================================

    // A reciprocal is used in the cycle it arrives.
    wire r_fresh = recip_done & (pivot_index == p3_k);

    reg [35:0] a_value;
    reg [35:0] b_value;
    reg [35:0] init_value;

    always @(*) begin
        case (p3_asrc)
            A_LROW:  a_value = l_row[p3_k*36 +: 36];
            A_RD:    a_value = rd_value;
            A_ENX:   a_value = e_next;
            A_V:     a_value = v_vec[p3_k*36 +: 36];
            default: a_value = 36'd0;
        endcase
        case (p3_bsrc)
            B_EROW:  b_value = e_row[p3_k*36 +: 36];
            B_V:     b_value = v_vec[p3_k*36 +: 36];
            B_R:     b_value = {18'd0, r_fresh ? recip_r : r_vec[p3_k*18 +: 18]};
            B_ENX:   b_value = e_next;
            default: b_value = rd_value;
        endcase
        case (p3_isrc)
            I_PREV:  init_value = prev_value;
            I_V:     init_value = v_vec[p3_dest*36 +: 36];
            default: init_value = rd_value;
        endcase
    end

    reg        issue_valid_0;
    reg        issue_valid_1;
    reg [1:0]  issue_op;
    reg        issue_neg;
    reg        issue_conj;
    reg [35:0] issue_a;
    reg [35:0] issue_b;
    reg [35:0] issue_init;
    reg        issue_diag;
    reg        issue_rfirst;

    always @(posedge clk) begin
        if (rst) begin
            issue_valid_0 <= 1'b0;
            issue_valid_1 <= 1'b0;
            issue_diag    <= 1'b0;
            issue_rfirst  <= 1'b0;
        end
        else begin
            issue_valid_0 <= p3_lane_valid & !p3_lane;
            issue_valid_1 <= p3_lane_valid & p3_lane;
            issue_diag    <= p3_lane_valid & p3_diag;
            issue_rfirst  <= p3_lane_valid & p3_rfirst;
        end
    end

    wire gclk_issue;

    ccal_clock_gate u_cg_issue (
        .clk         (clk),
        .enable      (p3_lane_valid | rst),
        .test_enable (scan_en),
        .gclk        (gclk_issue)
    );

    always @(posedge gclk_issue) begin
        issue_op   <= p3_op;
        issue_neg  <= (p3_op != OP_PROD);
        issue_conj <= p3_conj_a;
        issue_a    <= a_value;
        issue_b    <= b_value;
        issue_init <= init_value;
    end

    genvar lane;
    generate
        for (lane = 0; lane < LANES; lane = lane + 1) begin : gen_lane
            assign lane_op[lane*2 +: 2]      = issue_op;
            assign lane_neg[lane]            = issue_neg;
            assign lane_conj_a[lane]         = issue_conj;
            assign lane_slot[lane*4 +: 4]    = SOLVER_SLOT;
            assign lane_a[lane*36 +: 36]     = issue_a;
            assign lane_b[lane*36 +: 36]     = issue_b;
            assign lane_init[lane*36 +: 36]  = issue_init;
        end
    endgenerate

    assign lane_valid = {{(LANES-2){1'b0}}, issue_valid_1, issue_valid_0};

    // ==================================================================
    // Completion tracking, issue to result
    // ==================================================================

    reg [2:0] t_kind [4:8];
    reg       t_lane [4:8];
    reg [2:0] t_dest [4:8];
    reg       t_wb   [4:8];
    reg [5:0] t_addr [4:8];
    reg [4:0] t_n    [4:8];

    integer stage;

    always @(posedge clk) begin
        if (rst) begin
            for (stage = 4; stage <= 8; stage = stage + 1) begin
                t_kind[stage] <= K_NONE;
                t_wb[stage]   <= 1'b0;
            end
        end
        else begin
            t_kind[4] <= p3_kind;
            t_wb[4]   <= p3_wb;
            for (stage = 5; stage <= 8; stage = stage + 1) begin
                t_kind[stage] <= t_kind[stage-1];
                t_wb[stage]   <= t_wb[stage-1];
            end
        end
    end

    always @(posedge clk) begin
        t_lane[4] <= p3_lane;
        for (stage = 5; stage <= 8; stage = stage + 1) begin
            t_lane[stage] <= t_lane[stage-1];
        end
    end

    // The tracking fields shift while any result is on its way, so each
    // one still reaches its stage together with its kind.
    wire track_live = (p3_kind != K_NONE) | (t_kind[4] != K_NONE) | (t_kind[5] != K_NONE) |
                      (t_kind[6] != K_NONE) | (t_kind[7] != K_NONE);
    wire gclk_track;

    ccal_clock_gate u_cg_track (
        .clk         (clk),
        .enable      (track_live | rst),
        .test_enable (scan_en),
        .gclk        (gclk_track)
    );

    always @(posedge gclk_track) begin
        t_dest[4] <= p3_dest;
        t_addr[4] <= p3_wb_addr;
        t_n[4]    <= r_fresh ? recip_n : n_vec[p3_k*5 +: 5];
        for (stage = 5; stage <= 8; stage = stage + 1) begin
            t_dest[stage] <= t_dest[stage-1];
            t_addr[stage] <= t_addr[stage-1];
            t_n[stage]    <= t_n[stage-1];
        end
    end

    always @(*) begin
        t8_wb       = t_wb[8];
        wb_inflight = p1_wb | p2_wb | p3_wb | t_wb[4] | t_wb[5] | t_wb[6] | t_wb[7] | t_wb[8];
    end

    // ==================================================================
    // Product rounding, rnd(P, n) in two steps
    // ==================================================================

    wire [36:0] prod_re = lane_prod[36:0];
    wire [36:0] prod_im = lane_prod[73:37];
    wire [4:0]  shift_less = t_n[7] - 5'd1;
    wire [36:0] below_mask = ~({37{1'b1}} << shift_less);

    reg [36:0] half_re;
    reg [36:0] half_im;
    reg        sticky_re;
    reg        sticky_im;

    // Only products committed as L or w are rounded
    wire product_live = (t_kind[7] == K_L) | (t_kind[7] == K_W);
    wire gclk_half;

    ccal_clock_gate u_cg_half (
        .clk         (clk),
        .enable      (product_live | rst),
        .test_enable (scan_en),
        .gclk        (gclk_half)
    );

    always @(posedge gclk_half) begin
        half_re   <= $signed(prod_re) >>> shift_less;
        half_im   <= $signed(prod_im) >>> shift_less;
        sticky_re <= |(prod_re & below_mask);
        sticky_im <= |(prod_im & below_mask);
    end

    wire [18:0] l_re = finish_sat18(half_re, sticky_re);
    wire [18:0] l_im = finish_sat18(half_im, sticky_im);
    wire [35:0] prod_result = {l_im[17:0], l_re[17:0]};
    wire        prod_sat    = l_re[18] | l_im[18];

    // ==================================================================
    // Accumulator rounding
    // ==================================================================

    wire [79:0] acc = t_lane[8] ? lane_solver_acc[159:80] : lane_solver_acc[79:0];
    wire [18:0] e_re = round15_sat18(acc[39:0]);
    wire [18:0] e_im = round15_sat18(acc[79:40]);
    wire [24:0] x_re = round9_sat24(acc[39:0]);
    wire [24:0] x_im = round9_sat24(acc[79:40]);
    wire [35:0] acc_result = {e_im[17:0], e_re[17:0]};
    wire        acc_sat    = e_re[18] | e_im[18];

    // ==================================================================
    // Commit
    // ==================================================================

    wire [2:0] done_kind = t_kind[8];
    wire [2:0] done_dest = t_dest[8];

    wire        e_done   = (done_kind == K_E) & !t_wb[8];
    wire        d_done   = (done_kind == K_D);
    wire        v_done   = (done_kind == K_W) | (done_kind == K_Z) | (done_kind == K_X);
    wire [35:0] v_result = (done_kind == K_W) ? prod_result : acc_result;

    genvar row;

    generate
        for (row = 0; row < 8; row = row + 1) begin : gen_row
            localparam [2:0] INDEX = row;

            wire e_row_load = (p3_cap == CAP_EROW) & (p3_k == INDEX);
            wire l_row_load = (done_kind == K_L) & (done_dest == INDEX);
            wire v_vec_done = v_done & (done_dest == INDEX);
            wire r_vec_load = recip_done & (pivot_index == INDEX);

            wire gclk_e_row;
            wire gclk_l_row;
            wire gclk_v_vec;
            wire gclk_r_vec;

            reg [35:0] e_row_q;
            reg [35:0] l_row_q;
            reg [35:0] v_vec_q;
            reg [17:0] r_vec_q;
            reg [4:0]  n_vec_q;

            assign e_row[row*36 +: 36] = e_row_q;
            assign l_row[row*36 +: 36] = l_row_q;
            assign v_vec[row*36 +: 36] = v_vec_q;
            assign r_vec[row*18 +: 18] = r_vec_q;
            assign n_vec[row*5 +: 5]   = n_vec_q;

            // E row
            ccal_clock_gate u_cg_e_row (
                .clk         (clk),
                .enable      (e_row_load | rst),
                .test_enable (scan_en),
                .gclk        (gclk_e_row)
            );

            always @(posedge gclk_e_row) begin
                e_row_q <= rd_value;
            end

            // L row
            ccal_clock_gate u_cg_l_row (
                .clk         (clk),
                .enable      (l_row_load | rst),
                .test_enable (scan_en),
                .gclk        (gclk_l_row)
            );

            always @(posedge gclk_l_row) begin
                l_row_q <= prod_result;
            end

            // z, w and x
            if (row == 0) begin : gen_start
                // b(0) is taken as z(0) when the solve starts
                ccal_clock_gate u_cg_v_vec (
                    .clk         (clk),
                    .enable      (v_vec_done | (p3_cap == CAP_V0) | rst),
                    .test_enable (scan_en),
                    .gclk        (gclk_v_vec)
                );

                always @(posedge gclk_v_vec) begin
                    v_vec_q <= v_vec_done ? v_result : rd_value;
                end
            end
            else begin : gen_result
                ccal_clock_gate u_cg_v_vec (
                    .clk         (clk),
                    .enable      (v_vec_done | rst),
                    .test_enable (scan_en),
                    .gclk        (gclk_v_vec)
                );

                always @(posedge gclk_v_vec) begin
                    v_vec_q <= v_result;
                end
            end

            // R and n of the pivot
            ccal_clock_gate u_cg_r_vec (
                .clk         (clk),
                .enable      (r_vec_load | rst),
                .test_enable (scan_en),
                .gclk        (gclk_r_vec)
            );

            always @(posedge gclk_r_vec) begin
                r_vec_q <= recip_r;
                n_vec_q <= recip_n;
            end
        end
    endgenerate

    // E(j+1,j) for the pivot loop
    wire gclk_e_next;

    ccal_clock_gate u_cg_e_next (
        .clk         (clk),
        .enable      ((p3_cap == CAP_ENX) | e_done | rst),
        .test_enable (scan_en),
        .gclk        (gclk_e_next)
    );

    always @(posedge gclk_e_next) begin
        e_next <= e_done ? acc_result : rd_value;
    end

    // G(j,j) for the pivot test
    wire gclk_g_diag;

    ccal_clock_gate u_cg_g_diag (
        .clk         (clk),
        .enable      ((p3_cap == CAP_GD) | (p3_cap == CAP_D0) | rst),
        .test_enable (scan_en),
        .gclk        (gclk_g_diag)
    );

    always @(posedge gclk_g_diag) begin
        g_diag <= rd_value[17:0];
    end

    reg recip_start_q;

    always @(posedge clk) begin
        if (rst)
            recip_start_q <= 1'b0;
        else
            recip_start_q <= (p3_cap == CAP_D0) | d_done;
    end

    // Pivot to the reciprocal
    wire gclk_pivot;

    ccal_clock_gate u_cg_pivot (
        .clk         (clk),
        .enable      ((p3_cap == CAP_D0) | d_done | rst),
        .test_enable (scan_en),
        .gclk        (gclk_pivot)
    );

    always @(posedge gclk_pivot) begin
        pivot_d     <= d_done ? e_re[17:0] : rd_value[17:0];
        pivot_index <= d_done ? done_dest : 3'd0;
    end

    assign recip_start       = recip_start_q;
    assign recip_d           = pivot_d;
    assign recip_gjj         = g_diag;
    assign recip_pivot_shift = shift_q;

    // ==================================================================
    // Flags
    // ==================================================================

    reg [7:0] pivot_flag;
    reg       sat_factor;
    reg       sat_subst;

    always @(posedge clk) begin
        if (rst || accept) begin
            pivot_flag <= 8'd0;
            sat_factor <= 1'b0;
            sat_subst  <= 1'b0;
        end
        else begin
            if (recip_done)
                pivot_flag[pivot_index] <= recip_flag;
            if ((done_kind == K_E) || (done_kind == K_D))
                sat_factor <= sat_factor | acc_sat;
            if (done_kind == K_L)
                sat_factor <= sat_factor | prod_sat;
            if ((done_kind == K_Z) || (done_kind == K_X))
                sat_subst <= sat_subst | acc_sat;
            if (done_kind == K_W)
                sat_subst <= sat_subst | prod_sat;
        end
    end

    // ==================================================================
    // Workspace port
    // ==================================================================

    reg        ws_req_q;
    reg        ws_we_q;
    reg [5:0]  ws_addr_q;
    reg [63:0] ws_wdata_q;

    always @(posedge clk) begin
        if (rst) begin
            ws_req_q <= 1'b0;
            ws_we_q  <= 1'b0;
        end
        else begin
            ws_req_q <= t_wb[8] | (issue & u_rd);
            ws_we_q  <= t_wb[8];
        end
    end

    always @(posedge clk) begin
        if (t_wb[8])
            ws_addr_q <= t_addr[8];
        else if (issue & u_rd)
            ws_addr_q <= u_addr;
    end

    wire gclk_ws_wdata;

    ccal_clock_gate u_cg_ws_wdata (
        .clk         (clk),
        .enable      (t_wb[8] | rst),
        .test_enable (scan_en),
        .gclk        (gclk_ws_wdata)
    );

    always @(posedge gclk_ws_wdata) begin
        if (done_kind == K_X)
            ws_wdata_q <= {14'd0, x_im[24], x_re[24], x_im[23:0], x_re[23:0]};
        else if (done_kind == K_L)
            ws_wdata_q <= {28'd0, prod_result};
        else if (done_kind == K_W)
            ws_wdata_q <= {16'd0, prod_result[35:18], 6'd0, prod_result[17:0], 6'd0};
        else
            ws_wdata_q <= {28'd0, acc_result};
    end

    assign ws_req   = ws_req_q;
    assign ws_we    = ws_we_q;
    assign ws_addr  = {half_q, ws_addr_q};
    assign ws_wdata = ws_wdata_q;

    // ==================================================================
    // Result queue
    // ==================================================================

    wire [4*50-1:0] out_queue;
    reg [1:0]  out_wr_ptr;
    reg [1:0]  out_rd_ptr;
    reg [2:0]  out_count;

    wire out_push = (p3_cap == CAP_OUT);
    wire out_pop  = res_valid & res_ready;

    genvar position;

    generate
        for (position = 0; position < 4; position = position + 1) begin : gen_queue
            localparam [1:0] INDEX = position;

            wire       gclk_out_queue;
            reg [49:0] entry_q;

            assign out_queue[position*50 +: 50] = entry_q;

            ccal_clock_gate u_cg_out_queue (
                .clk         (clk),
                .enable      ((out_push & (out_wr_ptr == INDEX)) | rst),
                .test_enable (scan_en),
                .gclk        (gclk_out_queue)
            );

            always @(posedge gclk_out_queue) begin
                entry_q <= rd_q[49:0];
            end
        end
    endgenerate

    always @(posedge clk) begin
        if (rst || accept) begin
            out_wr_ptr  <= 2'd0;
            out_rd_ptr  <= 2'd0;
            out_count   <= 3'd0;
            out_pending <= 3'd0;
            out_popped  <= 4'd0;
        end
        else begin
            if (out_push)
                out_wr_ptr <= out_wr_ptr + 2'd1;
            if (out_pop)
                out_rd_ptr <= out_rd_ptr + 2'd1;
            if (out_pop)
                out_popped <= out_popped + 4'd1;
            out_count   <= out_count + {2'd0, out_push} - {2'd0, out_pop};
            out_pending <= out_pending + {2'd0, issue & (u_cap == CAP_OUT)} - {2'd0, out_pop};
        end
    end

    wire [49:0] out_head  = out_queue[out_rd_ptr*50 +: 50];
    wire [2:0]  out_index = out_popped[2:0];
    wire [15:0] out_tag   = {group_q, subband_q, out_index, |pivot_flag, pivot_flag[out_index],
                             out_head[48], out_head[49], sat_factor, sat_subst};

    assign res_valid = (out_count != 3'd0);
    assign res_beat  = {out_tag, out_head[47:0]};
    assign res_last  = (out_index == 3'd7);

    // ==================================================================
    // Checks
    // ==================================================================

    reg [5:0] loop_age;
    reg       loop_open;
    reg       r_valid [0:7];

    always @(posedge clk) begin
        if (rst) begin
            loop_open <= 1'b0;
            loop_age  <= 6'd0;
        end
        else if (issue_diag) begin
            loop_open <= 1'b1;
            loop_age  <= 6'd0;
        end
        else if (issue_rfirst) begin
            loop_open <= 1'b0;
        end
        else if (loop_age != 6'd63) begin
            loop_age <= loop_age + 6'd1;
        end
    end

    always @(posedge clk) begin
        if (!rst && issue_rfirst && loop_open)
            assert (loop_age < 6'd20) else $error("pivot loop of %0d cycles", loop_age + 6'd1, " at pivot %0d", r_index);
        if (!rst && p3_lane_valid && (p3_bsrc == B_R))
            assert (r_valid[p3_k] || r_fresh) else $error("reciprocal %0d used before it is ready", p3_k);
        if (!rst && ((t_kind[7] == K_L) || (t_kind[7] == K_W)))
            assert (lane_prod_valid[0]) else $error("product missing");
    end

    always @(posedge clk) begin
        for (entry = 0; entry < 8; entry = entry + 1) begin
            if (rst || accept)
                r_valid[entry] <= 1'b0;
            else if (recip_done && (pivot_index == entry[2:0]))
                r_valid[entry] <= 1'b1;
        end
    end

endmodule
