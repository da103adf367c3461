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
                     OUTER   = 3'd3,
                     COMPOSE = 3'd4,
                     FINISH  = 3'd5,
                     SEND    = 3'd6;

    localparam signed [23:0] MATRIX_MIN      = -24'sd131072;
    localparam signed [23:0] MATRIX_MAX      =  24'sd131071;
    localparam signed [23:0] TRANSLATION_MIN = -24'sd524288;
    localparam signed [23:0] TRANSLATION_MAX =  24'sd524287;

    // =======================================================================
    // Frame in progress
    // =======================================================================
    reg [2:0]                state;
    reg [15:0]               tag;
    reg [31:0]               timestamp;
    reg [`CFG_WIDTH-1:0]     frame_config;
    reg [`FIT_WIDTH-1:0]     fit;
    reg                      frame_good;
    reg [3:0]                chain;
    reg [2:0]                distance;
    reg [2:0]                step;
    reg [2:0]                newest;

    wire [2:0] requested = frame_config[`CFG_SEG_DISTANCE];

    // =======================================================================
    // History of the last eight valid fits
    // =======================================================================
    reg  [`AFFINE_WIDTH-1:0] history [0:7];
    wire [2:0]               history_address = newest - step;
    wire [`AFFINE_WIDTH-1:0] history_read    = history[history_address];

    always @(posedge fit_clk)
        if (state == UPDATE && frame_good && fit[`FIT_VALID])
            history[newest + 3'd1] <= fit[`FIT_MOTION];

    // =======================================================================
    // Sequencer
    // =======================================================================
    reg                      compose_start;
    wire                     compose_done;
    reg [`AFFINE_WIDTH-1:0]  composed;
    reg [`AFFINE_WIDTH-1:0]  near_map;
    reg [`AFFINE_WIDTH-1:0]  outer_map;
    wire [`AFFINE_WIDTH-1:0] compose_result;
    wire                     send_ready;

    wire [3:0] half_chain   = {1'b0, chain[3:1]};
    wire [2:0] new_distance = ({1'b0, requested} < half_chain) ? requested : half_chain[2:0];

    always @(posedge fit_clk or posedge fit_reset)
        if (fit_reset) begin
            state         <= IDLE;
            tag           <= 16'd0;
            timestamp     <= 32'd0;
            frame_config  <= {`CFG_WIDTH{1'b0}};
            fit           <= {`FIT_WIDTH{1'b0}};
            frame_good    <= 1'b0;
            chain         <= 4'd0;
            distance      <= 3'd0;
            step          <= 3'd0;
            newest        <= 3'd7;
            compose_start <= 1'b0;
            composed      <= {`AFFINE_WIDTH{1'b0}};
            near_map      <= {`AFFINE_WIDTH{1'b0}};
            outer_map     <= {`AFFINE_WIDTH{1'b0}};
        end else begin
            compose_start <= 1'b0;
            case (state)
                IDLE:
                    if (result_valid) begin
                        tag          <= result_descriptor[`BANK_TAG];
                        timestamp    <= result_descriptor[`BANK_TIME];
                        frame_config <= result_descriptor[`BANK_CONFIG];
                        frame_good   <= result_descriptor[`BANK_GOOD];
                        fit          <= result_fit;
                        state        <= UPDATE;
                    end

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
                    distance  <= new_distance;
                    step      <= 3'd1;
                    composed  <= (new_distance == 3'd0) ? {`AFFINE_WIDTH{1'b0}} : history_read;
                    near_map  <= (new_distance == 3'd0) ? {`AFFINE_WIDTH{1'b0}} : history_read;
                    state     <= (new_distance == 3'd0) ? SEND : OUTER;
                end

                OUTER: begin
                    outer_map     <= history_read;
                    compose_start <= 1'b1;
                    state         <= COMPOSE;
                end

                COMPOSE:
                    if (compose_done) begin
                        composed <= compose_result;
                        if (step == distance - 3'd1)
                            near_map <= compose_result;
                        state <= FINISH;
                    end

                FINISH:
                    if ({1'b0, step} == {distance, 1'b0} - 4'd1)
                        state <= SEND;
                    else begin
                        step  <= step + 3'd1;
                        state <= OUTER;
                    end

                SEND:
                    if (send_ready)
                        state <= IDLE;

                default:
                    state <= IDLE;
            endcase
        end

    // =======================================================================
    // Composition, outer map applied after the composed one
    // =======================================================================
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

    reg                active;
    reg [3:0]          issue;
    reg signed [17:0]  operand_a, operand_b;
    reg                operand_valid, operand_first, operand_last, operand_shift;
    reg [2:0]          operand_output;
    reg signed [35:0]  product;
    reg                product_valid, product_first, product_last, product_shift;
    reg [2:0]          product_output;
    reg signed [45:0]  sum;
    reg                sum_valid;
    reg [2:0]          sum_output;
    reg signed [23:0]  total;
    reg                total_valid;
    reg [2:0]          total_output;
    reg [`AFFINE_WIDTH-1:0] result;
    reg                result_done;

    assign compose_done   = result_done;
    assign compose_result = result;

    // products: m11 m12 m21 m22 take two each, t1 t2 four each
    always @(posedge fit_clk) begin
        case (issue)
            4'd0:    {operand_a, operand_b} <= {a11, c11};
            4'd1:    {operand_a, operand_b} <= {a12, c21};
            4'd2:    {operand_a, operand_b} <= {a11, c12};
            4'd3:    {operand_a, operand_b} <= {a12, c22};
            4'd4:    {operand_a, operand_b} <= {a21, c11};
            4'd5:    {operand_a, operand_b} <= {a22, c21};
            4'd6:    {operand_a, operand_b} <= {a21, c12};
            4'd7:    {operand_a, operand_b} <= {a22, c22};
            4'd8:    {operand_a, operand_b} <= {a11, ct1_high};
            4'd9:    {operand_a, operand_b} <= {a11, ct1_low};
            4'd10:   {operand_a, operand_b} <= {a12, ct2_high};
            4'd11:   {operand_a, operand_b} <= {a12, ct2_low};
            4'd12:   {operand_a, operand_b} <= {a21, ct1_high};
            4'd13:   {operand_a, operand_b} <= {a21, ct1_low};
            4'd14:   {operand_a, operand_b} <= {a22, ct2_high};
            default: {operand_a, operand_b} <= {a22, ct2_low};
        endcase
        operand_first  <= (issue < 4'd8) ? !issue[0] : (issue[1:0] == 2'd0);
        operand_last   <= (issue < 4'd8) ?  issue[0] : (issue[1:0] == 2'd3);
        operand_shift  <= (issue >= 4'd8) && !issue[0];
        operand_output <= (issue < 4'd8) ? {1'b0, issue[2:1]} : {2'b10, issue[2]};

        product        <= operand_a * operand_b;
        product_first  <= operand_first;
        product_last   <= operand_last;
        product_shift  <= operand_shift;
        product_output <= operand_output;
    end

    wire signed [45:0] product_wide = product_shift ? {{1{product[35]}}, product, 9'd0}
                                                    : {{10{product[35]}}, product};

    always @(posedge fit_clk)
        if (product_valid)
            sum <= (product_first ? 46'sd0 : sum) + product_wide;

    always @(posedge fit_clk)
        if (product_valid) begin
            sum_output <= product_output;
        end

    // base = inner + outer for each entry
    reg signed [23:0] base;

    always @(*)
        case (sum_output)
            3'd0:    base = {{6{c11[17]}}, c11} + {{6{a11[17]}}, a11};
            3'd1:    base = {{6{c12[17]}}, c12} + {{6{a12[17]}}, a12};
            3'd2:    base = {{6{c21[17]}}, c21} + {{6{a21[17]}}, a21};
            3'd3:    base = {{6{c22[17]}}, c22} + {{6{a22[17]}}, a22};
            3'd4:    base = {{4{ct1[19]}}, ct1} + {{4{at1[19]}}, at1};
            default: base = {{4{ct2[19]}}, ct2} + {{4{at2[19]}}, at2};
        endcase

    always @(posedge fit_clk)
        if (sum_valid) begin
            total        <= base + sum[39:16];
            total_output <= sum_output;
        end

    wire is_translation = total_output[2];
    wire signed [23:0] low_limit  = is_translation ? TRANSLATION_MIN : MATRIX_MIN;
    wire signed [23:0] high_limit = is_translation ? TRANSLATION_MAX : MATRIX_MAX;
    wire signed [23:0] saturated  = (total < low_limit) ? low_limit
                                  : (total > high_limit) ? high_limit : total;

    always @(posedge fit_clk or posedge fit_reset)
        if (fit_reset) begin
            active        <= 1'b0;
            issue         <= 4'd0;
            operand_valid <= 1'b0;
            product_valid <= 1'b0;
            sum_valid     <= 1'b0;
            total_valid   <= 1'b0;
            result_done   <= 1'b0;
            result        <= {`AFFINE_WIDTH{1'b0}};
        end else begin
            if (compose_start) begin
                active <= 1'b1;
                issue  <= 4'd0;
            end else if (active) begin
                issue <= issue + 4'd1;
                if (issue == 4'd15)
                    active <= 1'b0;
            end
            operand_valid <= active;
            product_valid <= operand_valid;
            sum_valid     <= product_valid && product_last;
            total_valid   <= sum_valid;
            result_done   <= total_valid && (total_output == 3'd5);

            if (total_valid)
                case (total_output)
                    3'd0:    result[`AFFINE_M11] <= saturated[17:0];
                    3'd1:    result[`AFFINE_M12] <= saturated[17:0];
                    3'd2:    result[`AFFINE_M21] <= saturated[17:0];
                    3'd3:    result[`AFFINE_M22] <= saturated[17:0];
                    3'd4:    result[`AFFINE_T1]  <= saturated[19:0];
                    default: result[`AFFINE_T2]  <= saturated[19:0];
                endcase
        end

    wire unused_bits = ^{sum[45:40], sum[15:0], saturated[23:20], result_descriptor[`BANK_COUNT]};

    // =======================================================================
    // Record to the pixel clock
    // =======================================================================
    wire [`MOTION_WIDTH-1:0] record = {composed, near_map, distance, fit, frame_config, timestamp, tag};

    mtd_handshake #(.WIDTH(`MOTION_WIDTH)) record_cross (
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
