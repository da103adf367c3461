// ---------------------------------------------------------------------------
// mtd_motion.v   fit history, motion composition and record crossing
// ---------------------------------------------------------------------------
`default_nettype none
`include "mtd_defs.vh"

module mtd_motion (
    input  wire                     fit_clk,
    input  wire                     fit_reset,
    input  wire                     result_valid,
    input  wire [`BANK_WIDTH-1:0]   result_descriptor,
    input  wire [`FIT_WIDTH-1:0]    result_fit,

    input  wire                     pix_clk,
    input  wire                     pix_reset,
    output wire                     motion_valid,
    output wire [`MOTION_WIDTH-1:0] motion
);
    localparam [2:0] IDLE    = 3'd0,
                     UPDATE  = 3'd1,
                     FIRST   = 3'd2,
                     BASE    = 3'd6,
                     OUTER   = 3'd3,
                     COMPOSE = 3'd4,
                     SEND    = 3'd5;

    localparam signed [23:0] MATRIX_MIN      = -24'sd131072;
    localparam signed [23:0] MATRIX_MAX      =  24'sd131071;
    localparam signed [23:0] TRANSLATION_MIN = -24'sd524288;
    localparam signed [23:0] TRANSLATION_MAX =  24'sd524287;

    // =======================================================================
    // Results in progress and waiting
    // =======================================================================
    // Two result slots in distributed RAM. The head slot is the frame in
    // progress, and a result that arrives while it is composed waits in the
    // other slot. A third result before the waiting one is taken overwrites
    // it. A result that meets an idle unit is written into the head slot and
    // taken in the same clock. The fields are read from the head slot until
    // the record is sent.
    localparam RESULT_BITS = 16 + 32 + `CFG_WIDTH + 1 + `FIT_WIDTH;

    reg  [RESULT_BITS-1:0] slot [0:1];
    reg                    head;
    reg                    waiting;
    reg  [2:0]             state;

    wire take_waiting = (state == IDLE) && waiting;
    wire take_input   = (state == IDLE) && !waiting && result_valid;
    wire write_slot   = (state == IDLE) ? head : !head;

    always @(posedge fit_clk)
        if (result_valid)
            slot[write_slot] <= {result_descriptor[`BANK_TAG], result_descriptor[`BANK_TIME],
                                 result_descriptor[`BANK_CONFIG], result_descriptor[`BANK_GOOD], result_fit};

    always @(posedge fit_clk or posedge fit_reset)
        if (fit_reset) begin
            head    <= 1'b0;
            waiting <= 1'b0;
        end else if (take_waiting) begin
            head    <= !head;
            waiting <= result_valid;
        end else if (take_input)
            waiting <= 1'b0;
        else if (result_valid)
            waiting <= 1'b1;

    // =======================================================================
    // Frame in progress
    // =======================================================================
    wire [15:0]           tag;
    wire [31:0]           timestamp;
    wire [`CFG_WIDTH-1:0] frame_config;
    wire                  frame_good;
    wire [`FIT_WIDTH-1:0] fit;

    assign {tag, timestamp, frame_config, frame_good, fit} = slot[head];

    reg [3:0]                chain;
    reg [2:0]                distance;
    reg [2:0]                step;
    reg [2:0]                newest;

    wire [2:0] requested = frame_config[`CFG_SEG_DISTANCE];

    // =======================================================================
    // History of the last eight valid fits
    // =======================================================================
    reg  [`AFFINE_WIDTH-1:0] history [0:7];
    wire [2:0]               history_step    = (state == COMPOSE) ? step + 3'd1 : step;
    wire [2:0]               history_address = newest - history_step;
    wire [`AFFINE_WIDTH-1:0] history_read    = history[history_address];

    always @(posedge fit_clk)
        if (state == UPDATE && frame_good && fit[`FIT_VALID])
            history[newest + 3'd1] <= fit[`FIT_MOTION];

    // =======================================================================
    // Sequencer
    // =======================================================================
    reg                      issue_matrix;
    wire                     step_done;
    reg [`AFFINE_WIDTH-1:0]  composed;
    reg [`AFFINE_WIDTH-1:0]  near_map;
    reg [`AFFINE_WIDTH-1:0]  outer_map;
    wire                     send_ready;

    wire [3:0] half_chain   = {1'b0, chain[3:1]};
    wire [2:0] new_distance = ({1'b0, requested} < half_chain) ? requested : half_chain[2:0];
    wire       last_step    = ({1'b0, step} == {distance, 1'b0} - 4'd1);
    wire       near_step    = (step == distance - 3'd1);

    always @(posedge fit_clk or posedge fit_reset)
        if (fit_reset) begin
            state        <= IDLE;
            chain        <= 4'd0;
            distance     <= 3'd0;
            step         <= 3'd0;
            newest       <= 3'd7;
            issue_matrix <= 1'b0;
        end else begin
            issue_matrix <= 1'b0;
            case (state)
                IDLE:
                    if (take_waiting || take_input)
                        state <= UPDATE;

                // a bad frame breaks the chain and sends nothing
                UPDATE: begin
                    step <= 3'd0;
                    if (!frame_good) begin
                        chain <= 4'd0;
                        state <= IDLE;
                    end else if (fit[`FIT_VALID]) begin
                        newest <= newest + 3'd1;
                        if (chain != 4'd8)
                            chain <= chain + 4'd1;
                        state <= FIRST;
                    end else begin
                        chain <= 4'd0;
                        state <= FIRST;
                    end
                end

                FIRST: begin
                    distance <= new_distance;
                    state    <= BASE;
                end

                // C_1 = G_i, or zero maps when the frame is not segmented
                BASE: begin
                    step  <= 3'd1;
                    state <= (distance == 3'd0) ? SEND : OUTER;
                end

                OUTER: begin
                    issue_matrix <= 1'b1;
                    state        <= COMPOSE;
                end

                // the next outer map is read as the last entries settle
                COMPOSE:
                    if (step_done) begin
                        if (last_step)
                            state <= SEND;
                        else begin
                            step         <= step + 3'd1;
                            issue_matrix <= 1'b1;
                        end
                    end

                SEND:
                    if (send_ready)
                        state <= IDLE;

                default:
                    state <= IDLE;
            endcase
        end

    // The maps below have no reset. Each is written before it is read,
    // composed and near_map in BASE and the outer map at each step.
    always @(posedge fit_clk)
        if (state == OUTER || (state == COMPOSE && step_done && !last_step))
            outer_map <= history_read;

    // =======================================================================
    // Composition, outer map applied after the composed one
    // =======================================================================
    // The matrix and the translation entries depend only on their own inner
    // values, so the two run one clock apart through the same eight
    // multipliers, and a step takes seven clocks.
    wire signed [17:0] a11 = outer_map[`AFFINE_M11];
    wire signed [17:0] a12 = outer_map[`AFFINE_M12];
    wire signed [17:0] a21 = outer_map[`AFFINE_M21];
    wire signed [17:0] a22 = outer_map[`AFFINE_M22];
    wire signed [19:0] at1 = outer_map[`AFFINE_T1];
    wire signed [19:0] at2 = outer_map[`AFFINE_T2];
    wire signed [17:0] c11 = composed[`AFFINE_M11];
    wire signed [17:0] c12 = composed[`AFFINE_M12];
    wire signed [17:0] c21 = composed[`AFFINE_M21];
    wire signed [17:0] c22 = composed[`AFFINE_M22];
    wire signed [19:0] ct1 = composed[`AFFINE_T1];
    wire signed [19:0] ct2 = composed[`AFFINE_T2];

    // Translations are 20 bits wide, so each product with a translation is
    // split into the signed top 11 bits and the unsigned low 9 bits.
    wire signed [17:0] ct1_high = {{7{ct1[19]}}, ct1[19:9]};
    wire signed [17:0] ct1_low  = {9'd0, ct1[8:0]};
    wire signed [17:0] ct2_high = {{7{ct2[19]}}, ct2[19:9]};
    wire signed [17:0] ct2_low  = {9'd0, ct2[8:0]};

    reg issue_translation;
    reg operands_matrix, operands_translation;
    reg products_matrix, products_translation;
    reg pairs_matrix, pairs_translation;
    reg matrix_total_valid, translation_sum_valid, translation_total_valid;

    assign step_done = translation_total_valid;

    always @(posedge fit_clk or posedge fit_reset)
        if (fit_reset) begin
            issue_translation       <= 1'b0;
            operands_matrix         <= 1'b0;
            operands_translation    <= 1'b0;
            products_matrix         <= 1'b0;
            products_translation    <= 1'b0;
            pairs_matrix            <= 1'b0;
            pairs_translation       <= 1'b0;
            matrix_total_valid      <= 1'b0;
            translation_sum_valid   <= 1'b0;
            translation_total_valid <= 1'b0;
        end else begin
            issue_translation       <= issue_matrix;
            operands_matrix         <= issue_matrix;
            operands_translation    <= issue_translation;
            products_matrix         <= operands_matrix;
            products_translation    <= operands_translation;
            pairs_matrix            <= products_matrix;
            pairs_translation       <= products_translation;
            matrix_total_valid      <= pairs_matrix;
            translation_sum_valid   <= pairs_translation;
            translation_total_valid <= translation_sum_valid;
        end

    // operands: matrix a_r1 c_1c and a_r2 c_2c, translation a_r1 t1 and a_r2 t2
    wire signed [17:0] left  [0:7];
    wire signed [17:0] right [0:7];

    assign left[0] = a11;  assign right[0] = issue_translation ? ct1_high : c11;
    assign left[1] = a12;  assign right[1] = issue_translation ? ct2_high : c21;
    assign left[2] = a11;  assign right[2] = issue_translation ? ct1_low  : c12;
    assign left[3] = a12;  assign right[3] = issue_translation ? ct2_low  : c22;
    assign left[4] = a21;  assign right[4] = issue_translation ? ct1_high : c11;
    assign left[5] = a22;  assign right[5] = issue_translation ? ct2_high : c21;
    assign left[6] = a21;  assign right[6] = issue_translation ? ct1_low  : c12;
    assign left[7] = a22;  assign right[7] = issue_translation ? ct2_low  : c22;

    // The selected operands are registered inside each multiplier. The
    // composed and outer maps hold until the step writes its entries, so the
    // bases below still belong to the products.
    wire signed [35:0] product  [0:7];
    reg  signed [39:0] pair_sum [0:3];

    genvar i;
    generate
        for (i = 0; i < 8; i = i + 1) begin : multiplier
            mtd_fitter_multiplier multiply (
                .clk     (fit_clk),
                .a       (left[i]),
                .b       (right[i]),
                .product (product[i])
            );
        end

        for (i = 0; i < 4; i = i + 1) begin : pair
            always @(posedge fit_clk)
                pair_sum[i] <= {{4{product[2*i][35]}}, product[2*i]}
                             + {{4{product[2*i+1][35]}}, product[2*i+1]};
        end
    endgenerate

    // matrix entries: base = inner + outer, then the shifted product sum
    wire signed [23:0] matrix_base [0:3];

    assign matrix_base[0] = {{6{c11[17]}}, c11} + {{6{a11[17]}}, a11};
    assign matrix_base[1] = {{6{c12[17]}}, c12} + {{6{a12[17]}}, a12};
    assign matrix_base[2] = {{6{c21[17]}}, c21} + {{6{a21[17]}}, a21};
    assign matrix_base[3] = {{6{c22[17]}}, c22} + {{6{a22[17]}}, a22};

    reg signed [23:0] matrix_total [0:3];

    generate
        for (i = 0; i < 4; i = i + 1) begin : matrix_entry
            always @(posedge fit_clk)
                matrix_total[i] <= matrix_base[i] + pair_sum[i][39:16];
        end
    endgenerate

    // translation entries: high and low halves joined, then as above
    reg signed [39:0] translation_sum   [0:1];
    reg signed [23:0] translation_total [0:1];

    wire signed [23:0] translation_base [0:1];

    assign translation_base[0] = {{4{ct1[19]}}, ct1} + {{4{at1[19]}}, at1};
    assign translation_base[1] = {{4{ct2[19]}}, ct2} + {{4{at2[19]}}, at2};

    generate
        for (i = 0; i < 2; i = i + 1) begin : translation_entry
            always @(posedge fit_clk) begin
                translation_sum[i]   <= {pair_sum[2*i][30:0], 9'd0} + pair_sum[2*i+1];
                translation_total[i] <= translation_base[i] + translation_sum[i][39:16];
            end
        end
    endgenerate

    // saturation
    function [23:0] clamp;
        input signed [23:0] value;
        input signed [23:0] low;
        input signed [23:0] high;
        clamp = (value < low) ? low : (value > high) ? high : value;
    endfunction

    wire [23:0] m11_next = clamp(matrix_total[0], MATRIX_MIN, MATRIX_MAX);
    wire [23:0] m12_next = clamp(matrix_total[1], MATRIX_MIN, MATRIX_MAX);
    wire [23:0] m21_next = clamp(matrix_total[2], MATRIX_MIN, MATRIX_MAX);
    wire [23:0] m22_next = clamp(matrix_total[3], MATRIX_MIN, MATRIX_MAX);
    wire [23:0] t1_next  = clamp(translation_total[0], TRANSLATION_MIN, TRANSLATION_MAX);
    wire [23:0] t2_next  = clamp(translation_total[1], TRANSLATION_MIN, TRANSLATION_MAX);

    // C_1 = G_i, then each step replaces the entries as they settle
    always @(posedge fit_clk)
        if (state == BASE) begin
            composed <= (distance == 3'd0) ? {`AFFINE_WIDTH{1'b0}} : history_read;
            near_map <= (distance == 3'd0) ? {`AFFINE_WIDTH{1'b0}} : history_read;
        end else begin
            if (matrix_total_valid) begin
                composed[`AFFINE_M11] <= m11_next[17:0];
                composed[`AFFINE_M12] <= m12_next[17:0];
                composed[`AFFINE_M21] <= m21_next[17:0];
                composed[`AFFINE_M22] <= m22_next[17:0];
                if (near_step) begin
                    near_map[`AFFINE_M11] <= m11_next[17:0];
                    near_map[`AFFINE_M12] <= m12_next[17:0];
                    near_map[`AFFINE_M21] <= m21_next[17:0];
                    near_map[`AFFINE_M22] <= m22_next[17:0];
                end
            end
            if (translation_total_valid) begin
                composed[`AFFINE_T1] <= t1_next[19:0];
                composed[`AFFINE_T2] <= t2_next[19:0];
                if (near_step) begin
                    near_map[`AFFINE_T1] <= t1_next[19:0];
                    near_map[`AFFINE_T2] <= t2_next[19:0];
                end
            end
        end

    wire unused_bits = ^{translation_sum[0][15:0], translation_sum[1][15:0], m11_next[23:18], m12_next[23:18],
                         m21_next[23:18], m22_next[23:18], t1_next[23:20], t2_next[23:20],
                         result_descriptor[`BANK_COUNT]};

    // =======================================================================
    // Record to the pixel clock
    // =======================================================================
    wire [`MOTION_WIDTH-1:0] record = {composed, near_map, distance, fit, frame_config, timestamp, tag};

    mtd_handshake #(.WIDTH(`MOTION_WIDTH), .DATA_RESET(0)) record_cross (
        .src_clk   (fit_clk),
        .src_reset (fit_reset),
        .src_valid (state == SEND),
        .src_ready (send_ready),
        .src_data  (record),
        .dst_clk   (pix_clk),
        .dst_reset (pix_reset),
        .dst_valid (motion_valid),
        .dst_data  (motion)
    );
endmodule

`default_nettype wire
