// ----------------------------------------------------------------------------
// ccal_neq.v    Row scaling, Gram accumulation and drain
// ----------------------------------------------------------------------------

module ccal_neq #(
    parameter LANES = 4,
    parameter SLOTS = (44 + LANES - 1) / LANES + 1
) (
    input  wire                 clk,
    input  wire                 rst,
    input  wire                 scan_en,

    input  wire                 grp_valid,
    output wire                 grp_ready,
    input  wire [3:0]           grp_group,
    input  wire [3:0]           grp_pivot_shift,
    input  wire                 grp_cpl_sel,
    output wire [3:0]           corr_free,
    output wire                 cpl_release,
    output wire                 cpl_release_sel,
    output wire [1:0]           cpl_active,

    output wire                 corr_req,
    output wire [7:0]           corr_addr,
    input  wire [63:0]          corr_rdata,

    output wire                 cpl_req,
    output wire [7:0]           cpl_addr,
    input  wire [127:0]         cpl_rdata,

    input  wire                 lane_stall,
    output wire [LANES-1:0]     lane_valid,
    output wire [LANES*2-1:0]   lane_op,
    output wire [LANES-1:0]     lane_neg,
    output wire [LANES-1:0]     lane_conj_a,
    output wire [LANES*4-1:0]   lane_slot,
    output wire [LANES*36-1:0]  lane_a,
    output wire [LANES*36-1:0]  lane_b,
    output wire [LANES*36-1:0]  lane_init,
    input  wire [LANES-1:0]     lane_prod_valid,
    input  wire [LANES*74-1:0]  lane_prod,
    output wire [3:0]           lane_rd_slot,
    input  wire [LANES*80-1:0]  lane_rd_data,

    output wire                 ws_req,
    input  wire                 ws_grant,
    output wire [6:0]           ws_addr,
    output wire [63:0]          ws_wdata,

    output wire                 gram_valid,
    input  wire                 gram_ready,
    output wire [3:0]           gram_group,
    output wire [2:0]           gram_subband,
    output wire [3:0]           gram_pivot_shift,
    output wire                 gram_half,
    input  wire                 half_release,
    output wire                 busy
);

    // ------------------------------------------------------------------------
    // Schedule constants
    // ------------------------------------------------------------------------

    localparam MAC_STEPS  = SLOTS - 1;
    localparam PROD_STEPS = (8 + LANES - 1) / LANES;

    // The next path's products reach the other row buffer four cycles after
    // its first PROD step. Three MAC steps of the current path follow the
    // PROD steps to cover that gap, so the next path starts without a bubble.
    localparam TAIL_STEPS = 3;

    localparam [3:0] LAST_SLOT  = SLOTS[3:0] - 4'd2;
    localparam [3:0] SPLIT_SLOT = LAST_SLOT - TAIL_STEPS[3:0] + 4'd1;
    localparam [1:0] LAST_PROD  = PROD_STEPS[1:0] - 2'd1;
    localparam [5:0] LAST_ENTRY = 6'd43;
    localparam [2:0] LAST_LANE  = LANES[2:0] - 3'd1;

    localparam [1:0] OP_MAC   = 2'd0;
    localparam [1:0] OP_FIRST = 2'd1;
    localparam [1:0] OP_PROD  = 2'd2;

    localparam [2:0] E_IDLE   = 3'd0;
    localparam [2:0] E_SCAN   = 3'd1;
    localparam [2:0] E_EXP    = 3'd2;
    localparam [2:0] E_WAIT   = 3'd3;
    localparam [2:0] E_DRAIN  = 3'd4;
    localparam [2:0] E_CHECK  = 3'd5;
    localparam [2:0] E_FINISH = 3'd6;

    // ------------------------------------------------------------------------
    // Entry map and rounding
    // ------------------------------------------------------------------------

    function integer row_start(input integer row);
        begin
            row_start = 8 * row - (row * (row - 1)) / 2;
        end
    endfunction

    // Unknown j of entry index (G in workspace order, then b)
    function integer entry_row(input integer index);
        integer row;
        begin
            entry_row = index - 36;
            if (index < 36) begin
                entry_row = 0;
                for (row = 1; row < 8; row = row + 1) begin
                    if (index >= row_start(row)) begin
                        entry_row = row;
                    end
                end
            end
        end
    endfunction

    // Unknown k of entry index, 8 for the b entries (y)
    function integer entry_column(input integer index);
        begin
            entry_column = 8;
            if (index < 36) begin
                entry_column = entry_row(index) + index - row_start(entry_row(index));
            end
        end
    endfunction

    // rnd(value, 2)
    function [17:0] round_corr(input [19:0] value);
        begin
            round_corr = value[19:2] + {17'd0, value[1] & (value[0] | value[2])};
        end
    endfunction

    // rnd(value, 15); the scaled row always fits 18 bits
    function [17:0] round_prod(input [32:0] value);
        begin
            round_prod = value[32:15] + {17'd0, value[14] & ((|value[13:0]) | value[15])};
        end
    endfunction

    // Exponent from the OR of the one's-complement magnitudes: the smallest
    // e that leaves every part below 2^(16+e). It can be one short, which the
    // drain finds as a part rounding to 2^16.
    function [4:0] exponent_of(input [39:0] value);
        integer bit_index;
        begin
            exponent_of = 5'd0;
            for (bit_index = 16; bit_index < 40; bit_index = bit_index + 1) begin
                if (value[bit_index]) begin
                    exponent_of = bit_index[4:0] - 5'd15;
                end
            end
        end
    endfunction

    integer lane_index;
    integer step_index;
    integer entry;

    // ------------------------------------------------------------------------
    // Group and store reads
    // ------------------------------------------------------------------------

    reg        read_active;
    reg [1:0]  read_phase;
    reg [2:0]  read_sub;
    reg [3:0]  read_path;
    reg [3:0]  read_group;
    reg [3:0]  read_pshift;
    reg        read_store;
    reg [3:0]  free_count;
    reg        release_pulse;
    reg        release_store;
    reg [1:0]  store_active;

    reg         stage_valid;
    reg [39:0]  stage_r;
    reg [39:0]  stage_y;
    reg [127:0] stage_w0;
    reg [127:0] stage_w1;
    reg [3:0]   stage_group;
    reg [2:0]   stage_sub;
    reg [3:0]   stage_pshift;

    wire stage_take;

    wire group_take = grp_valid & ~read_active;
    wire read_begin = read_active & (read_phase == 2'd0) & ~stage_valid;

    always @(posedge clk) begin
        if (rst) begin
            read_active   <= 1'b0;
            read_phase    <= 2'd0;
            read_sub      <= 3'd0;
            read_path     <= 4'd0;
            read_group    <= 4'd0;
            read_pshift   <= 4'd0;
            read_store    <= 1'b0;
            free_count    <= 4'd8;
            release_pulse <= 1'b0;
            release_store <= 1'b0;
            store_active  <= 2'b00;
            stage_valid   <= 1'b0;
        end else begin
            release_pulse <= 1'b0;

            if (group_take) begin
                read_active  <= 1'b1;
                read_sub     <= 3'd0;
                read_path    <= 4'd0;
                read_group   <= grp_group;
                read_pshift  <= grp_pivot_shift;
                read_store   <= grp_cpl_sel;
                free_count   <= 4'd0;
                store_active <= grp_cpl_sel ? 2'b10 : 2'b01;
            end

            case (read_phase)
                2'd0: begin
                    if (read_begin) begin
                        read_phase <= 2'd1;
                    end
                end
                2'd1: begin
                    read_phase <= 2'd2;
                end
                2'd2: begin
                    read_phase <= 2'd3;
                end
                default: begin
                    read_phase <= 2'd0;
                    read_path  <= read_path + 4'd1;
                    if (read_path == 4'd15) begin
                        read_sub   <= read_sub + 3'd1;
                        free_count <= free_count + 4'd1;
                        if (read_sub == 3'd7) begin
                            read_active   <= 1'b0;
                            release_pulse <= 1'b1;
                            release_store <= read_store;
                            store_active  <= 2'b00;
                        end
                    end
                end
            endcase

            if (read_phase == 2'd3) begin
                stage_valid <= 1'b1;
            end else if (stage_take) begin
                stage_valid <= 1'b0;
            end
        end
    end

    // Read data, registered the cycle after each read
    wire gclk_stage_r;
    wire gclk_stage_y;

    ccal_clock_gate u_cg_stage_r (
        .clk         (clk),
        .enable      ((read_phase == 2'd2) | rst),
        .test_enable (scan_en),
        .gclk        (gclk_stage_r)
    );

    ccal_clock_gate u_cg_stage_y (
        .clk         (clk),
        .enable      ((read_phase == 2'd3) | rst),
        .test_enable (scan_en),
        .gclk        (gclk_stage_y)
    );

    always @(posedge gclk_stage_r) begin
        stage_r  <= corr_rdata[39:0];
        stage_w0 <= cpl_rdata;
    end

    always @(posedge gclk_stage_y) begin
        stage_y      <= corr_rdata[39:0];
        stage_w1     <= cpl_rdata;
        stage_group  <= read_group;
        stage_sub    <= read_sub;
        stage_pshift <= read_pshift;
    end

    wire read_now = (read_phase == 2'd1) | (read_phase == 2'd2);

    assign grp_ready       = ~read_active;
    assign corr_free       = free_count;
    assign cpl_release     = release_pulse;
    assign cpl_release_sel = release_store;
    assign cpl_active      = store_active;

    assign corr_req  = read_now;
    assign corr_addr = {read_phase == 2'd1, read_sub, read_path};
    assign cpl_req   = read_now;
    assign cpl_addr  = {read_sub, read_path, read_phase == 2'd2};

    // ------------------------------------------------------------------------
    // Issue sequence
    // ------------------------------------------------------------------------

    // Per solve: PROD steps of path 0, then for each path its MAC steps, with
    // the PROD steps of the next path placed before the last TAIL_STEPS.
    reg        seq_prologue;
    reg        seq_prod;
    reg [1:0]  seq_step;
    reg [3:0]  seq_path;
    reg [3:0]  seq_slot;

    reg [3:0]  issue_group;
    reg [2:0]  issue_sub;
    reg [3:0]  issue_pshift;

    reg [1:0]  row_ready;
    reg        acc_pending;
    reg        scan_pending;

    // The first MAC of a solve waits until the drain has passed its overflow
    // check, because a repeated drain reads every accumulator again. The
    // first PROD step of a solve waits until the exponent scan has taken the
    // previous solve's group and subband.
    wire prod_ready = stage_valid & (~seq_prologue | (seq_step != 2'd0) | ~scan_pending);
    wire first_wait = (seq_path == 4'd0) & (seq_slot == 4'd0) & acc_pending;
    wire mac_ready  = row_ready[seq_path[0]] & ~first_wait;
    wire step_ready = seq_prod ? prod_ready : mac_ready;
    wire fire       = step_ready & ~lane_stall;

    wire prod_buffer = ~seq_prologue & ~seq_path[0];
    wire prod_fire   = fire & seq_prod;
    wire mac_fire    = fire & ~seq_prod;

    assign stage_take = prod_fire & (seq_step == LAST_PROD);

    always @(posedge clk) begin
        if (rst) begin
            seq_prologue <= 1'b1;
            seq_prod     <= 1'b1;
            seq_step     <= 2'd0;
            seq_path     <= 4'd0;
            seq_slot     <= 4'd0;
        end else if (fire) begin
            if (seq_prod) begin
                if (seq_step == LAST_PROD) begin
                    seq_prod <= 1'b0;
                    seq_step <= 2'd0;
                    if (seq_prologue) begin
                        seq_prologue <= 1'b0;
                        seq_path     <= 4'd0;
                        seq_slot     <= 4'd0;
                    end else begin
                        seq_slot <= SPLIT_SLOT;
                    end
                end else begin
                    seq_step <= seq_step + 2'd1;
                end
            end else if (seq_slot == LAST_SLOT) begin
                seq_slot <= 4'd0;
                if (seq_path == 4'd15) begin
                    seq_prologue <= 1'b1;
                    seq_prod     <= 1'b1;
                end else begin
                    seq_path <= seq_path + 4'd1;
                end
            end else if ((seq_slot == SPLIT_SLOT - 4'd1) && (seq_path != 4'd15)) begin
                seq_prod <= 1'b1;
            end else begin
                seq_slot <= seq_slot + 4'd1;
            end
        end
    end

    always @(posedge clk) begin
        if (prod_fire & seq_prologue & (seq_step == 2'd0)) begin
            issue_group  <= stage_group;
            issue_sub    <= stage_sub;
            issue_pshift <= stage_pshift;
        end
    end

    // ------------------------------------------------------------------------
    // Scaled rows
    // ------------------------------------------------------------------------

    // Products come back LAT_PROD cycles after their PROD step
    reg [2:0] track_valid;
    reg [2:0] track_buffer;
    reg [1:0] track_step1;
    reg [1:0] track_step2;
    reg [1:0] track_step3;

    always @(posedge clk) begin
        if (rst) begin
            track_valid <= 3'd0;
        end else begin
            track_valid <= {track_valid[1:0], prod_fire};
        end
    end

    always @(posedge clk) begin
        track_buffer <= {track_buffer[1:0], prod_buffer};
        track_step1  <= seq_step;
        track_step2  <= track_step1;
        track_step3  <= track_step2;
    end

    reg [LANES*36-1:0] row_round;

    always @(*) begin
        for (lane_index = 0; lane_index < LANES; lane_index = lane_index + 1) begin
            row_round[lane_index*36 +: 18]      = round_prod(lane_prod[lane_index*74 +: 33]);
            row_round[lane_index*36 + 18 +: 18] = round_prod(lane_prod[lane_index*74 + 37 +: 33]);
        end
    end

    wire [2*8*36-1:0] row_all;
    wire [2*36-1:0]   row_y_all;

    genvar buffer;
    genvar step;

    generate
        for (buffer = 0; buffer < 2; buffer = buffer + 1) begin : gen_row
            for (step = 0; step < PROD_STEPS; step = step + 1) begin : gen_step
                localparam LIVE = (8 - step * LANES < LANES) ? 8 - step * LANES : LANES;

                wire              row_load = track_valid[2] & (track_buffer[2] == buffer) & (track_step3 == step);
                wire              gclk_row;
                reg [LIVE*36-1:0] scaled_row;

                ccal_clock_gate u_cg_row (
                    .clk         (clk),
                    .enable      (row_load | rst),
                    .test_enable (scan_en),
                    .gclk        (gclk_row)
                );

                always @(posedge gclk_row) begin
                    scaled_row <= row_round[LIVE*36-1:0];
                end

                assign row_all[(buffer*8 + step*LANES)*36 +: LIVE*36] = scaled_row;
            end

            wire        y_load = prod_fire & (seq_step == 2'd0) & (prod_buffer == buffer);
            wire        gclk_y;
            reg [35:0]  scaled_y;

            ccal_clock_gate u_cg_y (
                .clk         (clk),
                .enable      (y_load | rst),
                .test_enable (scan_en),
                .gclk        (gclk_y)
            );

            always @(posedge gclk_y) begin
                scaled_y <= {round_corr(stage_y[39:20]), round_corr(stage_y[19:0])};
            end

            assign row_y_all[buffer*36 +: 36] = scaled_y;
        end
    endgenerate

    // A buffer is ready once the products of its last PROD step are in
    always @(posedge clk) begin
        if (rst) begin
            row_ready <= 2'b00;
        end else begin
            if (track_valid[2] & (track_step3 == LAST_PROD)) begin
                row_ready[track_buffer[2]] <= 1'b1;
            end
            if (prod_fire & (seq_step == 2'd0)) begin
                row_ready[prod_buffer] <= 1'b0;
            end
        end
    end

    // ------------------------------------------------------------------------
    // Lane bundle
    // ------------------------------------------------------------------------

    wire [8*36-1:0] cur_row = seq_path[0] ? row_all[8*36 +: 8*36] : row_all[0 +: 8*36];
    wire [35:0]     cur_y   = seq_path[0] ? row_y_all[36 +: 36] : row_y_all[0 +: 36];
    wire [255:0]    coupler = {stage_w1, stage_w0};
    wire [35:0]     r18     = {round_corr(stage_r[39:20]), round_corr(stage_r[19:0])};

    reg [LANES*36-1:0] bundle_a;
    reg [LANES*36-1:0] bundle_b;
    reg [LANES-1:0]    bundle_live;

    always @(*) begin
        bundle_a    = {LANES*36{1'b0}};
        bundle_b    = {LANES*36{1'b0}};
        bundle_live = {LANES{1'b0}};
        for (lane_index = 0; lane_index < LANES; lane_index = lane_index + 1) begin
            if (seq_prod) begin
                for (step_index = 0; step_index < PROD_STEPS; step_index = step_index + 1) begin
                    entry = step_index * LANES + lane_index;
                    if ((seq_step == step_index[1:0]) && (entry < 8)) begin
                        bundle_a[lane_index*36 +: 18]      = {{2{coupler[entry*32 + 15]}}, coupler[entry*32 +: 16]};
                        bundle_a[lane_index*36 + 18 +: 18] = {{2{coupler[entry*32 + 31]}}, coupler[entry*32 + 16 +: 16]};
                        bundle_b[lane_index*36 +: 36]      = r18;
                        bundle_live[lane_index]            = 1'b1;
                    end
                end
            end else begin
                for (step_index = 0; step_index < MAC_STEPS; step_index = step_index + 1) begin
                    entry = step_index * LANES + lane_index;
                    if ((seq_slot == step_index[3:0]) && (entry < 44)) begin
                        bundle_a[lane_index*36 +: 36] = cur_row[entry_row(entry)*36 +: 36];
                        if (entry < 36) begin
                            bundle_b[lane_index*36 +: 36] = cur_row[entry_column(entry)*36 +: 36];
                        end else begin
                            bundle_b[lane_index*36 +: 36] = cur_y;
                        end
                        bundle_live[lane_index] = 1'b1;
                    end
                end
            end
        end
    end

    wire [1:0] bundle_op = seq_prod ? OP_PROD : ((seq_path == 4'd0) ? OP_FIRST : OP_MAC);

    assign lane_valid  = bundle_live & {LANES{step_ready}};
    assign lane_op     = {LANES{bundle_op}};
    assign lane_neg    = {LANES{1'b0}};
    assign lane_conj_a = {LANES{~seq_prod}};
    assign lane_slot   = {LANES{seq_slot}};
    assign lane_a      = bundle_a;
    assign lane_b      = bundle_b;
    assign lane_init   = {LANES*36{1'b0}};

    // ------------------------------------------------------------------------
    // Block exponent and drain
    // ------------------------------------------------------------------------

    reg [2:0]  engine;
    reg [3:0]  eng_group;
    reg [2:0]  eng_sub;
    reg [3:0]  eng_pshift;

    // Accumulates of the last path are complete LAT_ACC cycles after issue
    reg [2:0]  final_delay;
    reg [3:0]  final_count;

    reg [3:0]  scan_ptr;
    reg        scan_read;
    reg [3:0]  scan_slot;
    reg [39:0] magnitude_or;
    reg [4:0]  block_exp;

    reg [3:0]  drain_slot;
    reg [2:0]  drain_lane;
    reg [5:0]  drain_index;
    reg [3:0]  read_slot_q;
    reg        overflow;

    reg        fill_valid;
    reg        fill_fresh;
    reg [6:0]  fill_addr;
    reg [35:0] fill_data;

    reg [1:0]  half_full;
    reg        fill_half;
    reg        release_half;

    reg        gram_pending;
    reg [3:0]  gram_group_q;
    reg [2:0]  gram_sub_q;
    reg [3:0]  gram_pshift_q;
    reg        gram_half_q;

    wire scan_issue = (engine == E_SCAN) & (scan_ptr < final_count);

    // One's-complement magnitudes of the live entries of the scanned slot
    reg [39:0] scan_or;

    always @(*) begin
        scan_or = 40'd0;
        for (lane_index = 0; lane_index < LANES; lane_index = lane_index + 1) begin
            if ((LAST_SLOT * LANES + lane_index < 44) || (scan_slot != LAST_SLOT)) begin
                scan_or = scan_or | (lane_rd_data[lane_index*80 +: 40] ^ {40{lane_rd_data[lane_index*80 + 39]}});
                scan_or = scan_or | (lane_rd_data[lane_index*80 + 40 +: 40] ^ {40{lane_rd_data[lane_index*80 + 79]}});
            end
        end
    end

    // The drain reads the next slot ahead whenever the current one is on
    // rd_data. After a stall at a slot boundary it reads the current slot
    // again, which costs one cycle.
    wire       drain_ready = (engine == E_DRAIN) & (read_slot_q == drain_slot);
    wire       drain_step  = drain_ready & (~fill_valid | ws_grant);
    wire       lane_last   = drain_lane == LAST_LANE;
    wire [3:0] next_slot   = lane_last ? drain_slot + 4'd1 : drain_slot;

    assign lane_rd_slot = (engine == E_SCAN) ? scan_ptr : (drain_ready ? next_slot : drain_slot);

    // rnd(value, block_exp) of the selected lane
    // drain_lane is 3 bits wide for any LANES, so the read data is padded
    // to eight lanes and no index falls outside it.
    wire [639:0]       drain_all   = {{(8-LANES)*80{1'b0}}, lane_rd_data};
    wire [79:0]        drain_pick  = drain_all[drain_lane*80 +: 80];
    wire signed [39:0] drain_re    = drain_pick[39:0];
    wire signed [39:0] drain_im    = drain_pick[79:40];
    wire [39:0]        shifted_re  = drain_re >>> block_exp;
    wire [39:0]        shifted_im  = drain_im >>> block_exp;
    wire [39:0]        half_mask   = (40'd1 << block_exp) >> 1;
    wire [39:0]        sticky_mask = ((40'd1 << block_exp) - 40'd1) >> 1;

    wire half_re   = |(drain_pick[39:0] & half_mask);
    wire half_im   = |(drain_pick[79:40] & half_mask);
    wire sticky_re = |(drain_pick[39:0] & sticky_mask);
    wire sticky_im = |(drain_pick[79:40] & sticky_mask);

    wire [17:0] round_re = shifted_re[17:0] + {17'd0, half_re & (sticky_re | shifted_re[0])};
    wire [17:0] round_im = shifted_im[17:0] + {17'd0, half_im & (sticky_im | shifted_im[0])};

    // A part that rounds to +-2^16 needs the next exponent
    wire wraps_re   = (fill_data[17:0] == 18'h10000) | (fill_data[17:0] == 18'h30000);
    wire wraps_im   = (fill_data[35:18] == 18'h10000) | (fill_data[35:18] == 18'h30000);
    wire fill_wraps = fill_fresh & (wraps_re | wraps_im);

    always @(posedge clk) begin
        if (rst) begin
            engine       <= E_IDLE;
            final_delay  <= 3'd0;
            final_count  <= 4'd0;
            scan_read    <= 1'b0;
            overflow     <= 1'b0;
            fill_valid   <= 1'b0;
            fill_fresh   <= 1'b0;
            half_full    <= 2'b00;
            fill_half    <= 1'b0;
            release_half <= 1'b0;
            gram_pending <= 1'b0;
            acc_pending  <= 1'b0;
            scan_pending <= 1'b0;
        end else begin
            final_delay <= {final_delay[1:0], mac_fire & (seq_path == 4'd15)};
            if (final_delay[2]) begin
                final_count <= final_count + 4'd1;
            end

            if (mac_fire & (seq_path == 4'd0) & (seq_slot == 4'd0)) begin
                acc_pending <= 1'b1;
            end
            if (mac_fire & (seq_path == 4'd15) & (seq_slot == 4'd0)) begin
                scan_pending <= 1'b1;
            end

            scan_read  <= scan_issue;
            fill_fresh <= drain_step;
            if (drain_step) begin
                fill_valid <= 1'b1;
            end else if (ws_grant) begin
                fill_valid <= 1'b0;
            end
            if (fill_wraps) begin
                overflow <= 1'b1;
            end

            if (half_release) begin
                half_full[release_half] <= 1'b0;
                release_half            <= ~release_half;
            end
            if (gram_ready) begin
                gram_pending <= 1'b0;
            end

            case (engine)
                E_IDLE: begin
                    if (scan_pending) begin
                        scan_pending <= 1'b0;
                        engine       <= E_SCAN;
                    end
                end
                E_SCAN: begin
                    if (scan_read & (scan_slot == LAST_SLOT)) begin
                        engine <= E_EXP;
                    end
                end
                E_EXP: begin
                    final_count <= 4'd0;
                    engine      <= E_WAIT;
                end
                E_WAIT: begin
                    if (~half_full[fill_half] & ~gram_pending) begin
                        half_full[fill_half] <= 1'b1;
                        overflow             <= 1'b0;
                        engine               <= E_DRAIN;
                    end
                end
                E_DRAIN: begin
                    if (drain_step & (drain_index == LAST_ENTRY)) begin
                        engine <= E_CHECK;
                    end
                end
                E_CHECK: begin
                    if (overflow | fill_wraps) begin
                        overflow <= 1'b0;
                        engine   <= E_DRAIN;
                    end else begin
                        acc_pending <= 1'b0;
                        engine      <= E_FINISH;
                    end
                end
                E_FINISH: begin
                    if (~fill_valid) begin
                        gram_pending <= 1'b1;
                        fill_half    <= ~fill_half;
                        engine       <= E_IDLE;
                    end
                end
                default: begin
                    engine <= E_IDLE;
                end
            endcase
        end
    end

    wire scan_start = (engine == E_IDLE) & scan_pending;

    always @(posedge clk) begin
        read_slot_q <= lane_rd_slot;

        if (scan_start) begin
            eng_group  <= issue_group;
            eng_sub    <= issue_sub;
            eng_pshift <= issue_pshift;
            scan_ptr   <= 4'd0;
        end
        if (scan_issue) begin
            scan_ptr <= scan_ptr + 4'd1;
        end
        scan_slot <= scan_ptr;

        if (engine == E_EXP) begin
            block_exp   <= exponent_of(magnitude_or);
            drain_slot  <= 4'd0;
            drain_lane  <= 3'd0;
            drain_index <= 6'd0;
        end
        if ((engine == E_CHECK) & (overflow | fill_wraps)) begin
            block_exp   <= block_exp + 5'd1;
            drain_slot  <= 4'd0;
            drain_lane  <= 3'd0;
            drain_index <= 6'd0;
        end
        if (drain_step) begin
            drain_slot  <= next_slot;
            drain_lane  <= lane_last ? 3'd0 : drain_lane + 3'd1;
            drain_index <= drain_index + 6'd1;
        end

        if ((engine == E_FINISH) & ~fill_valid) begin
            gram_group_q  <= eng_group;
            gram_sub_q    <= eng_sub;
            gram_pshift_q <= eng_pshift;
            gram_half_q   <= fill_half;
        end
    end

    // Magnitude OR of the scan
    wire gclk_magnitude;

    ccal_clock_gate u_cg_magnitude (
        .clk         (clk),
        .enable      (scan_start | scan_read | rst),
        .test_enable (scan_en),
        .gclk        (gclk_magnitude)
    );

    always @(posedge gclk_magnitude) begin
        if (scan_read) begin
            magnitude_or <= magnitude_or | scan_or;
        end else begin
            magnitude_or <= 40'd0;
        end
    end

    // Workspace write word
    wire gclk_fill;

    ccal_clock_gate u_cg_fill (
        .clk         (clk),
        .enable      (drain_step | rst),
        .test_enable (scan_en),
        .gclk        (gclk_fill)
    );

    always @(posedge gclk_fill) begin
        fill_addr <= {fill_half, drain_index};
        fill_data <= {round_im, round_re};
    end

    assign ws_req   = fill_valid;
    assign ws_addr  = fill_addr;
    assign ws_wdata = {28'd0, fill_data};

    assign gram_valid       = gram_pending;
    assign gram_group       = gram_group_q;
    assign gram_subband     = gram_sub_q;
    assign gram_pivot_shift = gram_pshift_q;
    assign gram_half        = gram_half_q;

    // ------------------------------------------------------------------------
    // Busy
    // ------------------------------------------------------------------------

    reg busy_q;

    always @(posedge clk) begin
        if (rst) begin
            busy_q <= 1'b0;
        end else begin
            // The accepting edge counts as busy, so sts_busy does not drop
            // for a cycle as a group passes from the correlator.
            busy_q <= read_active | stage_valid | ~(seq_prologue & (seq_step == 2'd0)) | (|track_valid)
                    | acc_pending | scan_pending | (engine != E_IDLE) | gram_pending | fill_valid
                    | (grp_valid & grp_ready);
        end
    end

    assign busy = busy_q;

    reg unused_prod;

    always @(*) begin
        unused_prod = 1'b0;
        for (lane_index = 0; lane_index < LANES; lane_index = lane_index + 1) begin
            unused_prod = unused_prod | (|lane_prod[lane_index*74 + 33 +: 4]) | (|lane_prod[lane_index*74 + 70 +: 4]);
        end
    end

    wire unused_bits = &{1'b0, unused_prod, corr_rdata[63:40], lane_prod_valid, shifted_re[39:18], shifted_im[39:18]};

endmodule
