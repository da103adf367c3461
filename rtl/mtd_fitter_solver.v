// ---------------------------------------------------------------------------
// mtd_fitter_solver.v   affine hypothesis from three sampled pairs
// ---------------------------------------------------------------------------
`default_nettype none
`include "mtd_defs.vh"

module mtd_fitter_solver #(
    parameter LANES = 8
) (
    input  wire                                          clk,
    input  wire                                          reset,
    input  wire                                          sample_write,
    input  wire [$clog2(3*LANES)-1:0]                    sample_slot,
    input  wire [10:0]                                   sample_index,
    input  wire [55:0]                                   sample_point,
    input  wire                                          start,
    input  wire [15:0]                                   area_min,
    output wire                                          busy,
    output reg                                           hypothesis_valid,
    output reg  [((LANES > 1) ? $clog2(LANES) : 1)-1:0]  hypothesis_lane,
    output reg                                           hypothesis_rejected,
    output reg  [`AFFINE_WIDTH-1:0]                      hypothesis_map
);
    localparam SLOTS     = 3 * LANES;
    localparam SLOT_BITS = $clog2(SLOTS);
    localparam LANE_BITS = (LANES > 1) ? $clog2(LANES) : 1;

    localparam [31:0]          LANES_LAST = LANES - 1;
    localparam [LANE_BITS-1:0] LAST_LANE  = LANES_LAST[LANE_BITS-1:0];

    localparam [3:0] IDLE        = 4'd0,
                     READ        = 4'd1,
                     DIFFERENCE  = 4'd2,
                     PRODUCTS    = 4'd3,
                     MAGNITUDE   = 4'd4,
                     CHECK       = 4'd5,
                     DIVIDE      = 4'd6,
                     SIGN        = 4'd7,
                     TRANSLATION = 4'd8,
                     TRANSLATED  = 4'd9,
                     WRITE       = 4'd10;

    // =======================================================================
    // Sample store
    // =======================================================================
    reg  [66:0]          store [0:SLOTS-1];
    reg  [SLOT_BITS-1:0] read_slot;
    wire [66:0]          sample = store[read_slot];

    always @(posedge clk)
        if (sample_write)
            store[sample_slot] <= {sample_index, sample_point};

    // =======================================================================
    // Sequencer
    // =======================================================================
    reg [3:0]           state;
    reg [4:0]           step;
    reg [LANE_BITS-1:0] lane;
    reg [1:0]           position;
    reg [1:0]           entry;

    assign busy = (state != IDLE);

    always @(posedge clk or posedge reset)
        if (reset) begin
            state     <= IDLE;
            step      <= 5'd0;
            lane      <= {LANE_BITS{1'b0}};
            position  <= 2'd0;
            entry     <= 2'd0;
            read_slot <= {SLOT_BITS{1'b0}};
        end else begin
            step <= step + 5'd1;
            case (state)
                IDLE:
                    if (start) begin
                        state     <= READ;
                        lane      <= {LANE_BITS{1'b0}};
                        position  <= 2'd0;
                        read_slot <= {SLOT_BITS{1'b0}};
                    end
                READ: begin
                    position  <= position + 2'd1;
                    read_slot <= read_slot + 1'b1;
                    if (position == 2'd2)
                        state <= DIFFERENCE;
                end
                DIFFERENCE: begin
                    state <= PRODUCTS;
                    step  <= 5'd0;
                end
                // D is ready after step 2 and n11 after step 3, the rest later
                PRODUCTS:
                    if (step == 5'd4) begin
                        state <= MAGNITUDE;
                        entry <= 2'd0;
                    end

                // one matrix entry at a time through one divider
                MAGNITUDE:
                    state <= CHECK;
                CHECK: begin
                    state <= DIVIDE;
                    step  <= 5'd0;
                end
                DIVIDE:
                    if (step == 5'd16)
                        state <= SIGN;
                SIGN: begin
                    entry <= entry + 2'd1;
                    step  <= 5'd0;
                    state <= (entry == 2'd3) ? TRANSLATION : MAGNITUDE;
                end
                TRANSLATION:
                    if (step == 5'd4)
                        state <= TRANSLATED;
                TRANSLATED:
                    state <= WRITE;
                WRITE: begin
                    position <= 2'd0;
                    lane     <= lane + 1'b1;
                    state    <= (lane == LAST_LANE) ? IDLE : READ;
                end
                default:
                    state <= IDLE;
            endcase
        end

    // =======================================================================
    // Sampled points
    // =======================================================================
    reg [10:0]        index1, index2, index3;
    reg signed [16:0] x1, y1, x2, y2, x3, y3;
    reg signed [10:0] sx1, sy1, sx2, sy2, sx3, sy3;

    always @(posedge clk)
        if (state == READ)
            case (position)
                2'd0:    {index1, x1, y1, sx1, sy1} <= sample;
                2'd1:    {index2, x2, y2, sx2, sy2} <= sample;
                default: {index3, x3, y3, sx3, sy3} <= sample;
            endcase

    // differences
    reg signed [17:0] a2, b2, a3, b3;
    reg signed [11:0] p2, p3, q2, q3;
    reg               duplicate;

    always @(posedge clk)
        if (state == DIFFERENCE) begin
            a2        <= x2 - x1;
            b2        <= y2 - y1;
            a3        <= x3 - x1;
            b3        <= y3 - y1;
            p2        <= sx2 - sx1;
            p3        <= sx3 - sx1;
            q2        <= sy2 - sy1;
            q3        <= sy3 - sy1;
            duplicate <= (index1 == index2) || (index1 == index3) || (index2 == index3);
        end

    // =======================================================================
    // Two multipliers, shared by every product of the solve
    // =======================================================================
    reg signed [17:0] m11, m12, m21, m22;

    reg               issue_valid;
    reg [2:0]         issue_code;
    reg signed [17:0] operand_a1, operand_b1, operand_a2, operand_b2;
    reg               product_valid;
    reg [2:0]         product_code;
    reg signed [35:0] product1, product2;

    wire signed [17:0] p2_wide = {{6{p2[11]}}, p2};
    wire signed [17:0] p3_wide = {{6{p3[11]}}, p3};
    wire signed [17:0] q2_wide = {{6{q2[11]}}, q2};
    wire signed [17:0] q3_wide = {{6{q3[11]}}, q3};
    wire signed [17:0] x1_wide = {x1[16], x1};
    wire signed [17:0] y1_wide = {y1[16], y1};

    always @(posedge clk or posedge reset)
        if (reset) begin
            issue_valid   <= 1'b0;
            product_valid <= 1'b0;
        end else begin
            issue_valid   <= (state == PRODUCTS && step <= 5'd4)
                             || (state == TRANSLATION && step <= 5'd1);
            product_valid <= issue_valid;
        end

    always @(posedge clk) begin
        issue_code <= (state == TRANSLATION) ? (3'd5 + {2'd0, step[0]}) : step[2:0];
        case ((state == TRANSLATION) ? (3'd5 + {2'd0, step[0]}) : step[2:0])
            3'd0:    {operand_a1, operand_b1, operand_a2, operand_b2} <= {a2, b3, a3, b2};
            3'd1:    {operand_a1, operand_b1, operand_a2, operand_b2} <= {p2_wide, b3, p3_wide, b2};
            3'd2:    {operand_a1, operand_b1, operand_a2, operand_b2} <= {a2, p3_wide, a3, p2_wide};
            3'd3:    {operand_a1, operand_b1, operand_a2, operand_b2} <= {q2_wide, b3, q3_wide, b2};
            3'd4:    {operand_a1, operand_b1, operand_a2, operand_b2} <= {a2, q3_wide, a3, q2_wide};
            3'd5:    {operand_a1, operand_b1, operand_a2, operand_b2} <= {m11, x1_wide, m12, y1_wide};
            default: {operand_a1, operand_b1, operand_a2, operand_b2} <= {m21, x1_wide, m22, y1_wide};
        endcase

        product_code <= issue_code;
        product1     <= operand_a1 * operand_b1;
        product2     <= operand_a2 * operand_b2;
    end

    // combine
    reg signed [36:0] determinant, n11, n12, n21, n22, sum1, sum2;

    wire signed [36:0] product_difference = {product1[35], product1} - {product2[35], product2};
    wire signed [36:0] product_sum        = {product1[35], product1} + {product2[35], product2};

    always @(posedge clk)
        if (product_valid)
            case (product_code)
                3'd0:    determinant <= product_difference;
                3'd1:    n11         <= product_difference;
                3'd2:    n12         <= product_difference;
                3'd3:    n21         <= product_difference;
                3'd4:    n22         <= product_difference;
                3'd5:    sum1        <= product_sum;
                default: sum2        <= product_sum;
            endcase

    // =======================================================================
    // Rejection and the divisions
    // =======================================================================
    reg [36:0] magnitude_d;
    reg [36:0] magnitude_n;
    reg        negative;
    reg        area_reject;
    reg        range_reject;
    reg [36:0] remainder;
    reg [16:0] quotient;

    reg signed [36:0] numerator;

    always @(*)
        case (entry)
            2'd0:    numerator = n11;
            2'd1:    numerator = n12;
            2'd2:    numerator = n21;
            default: numerator = n22;
        endcase

    // |n| < 2 |D| after the check, so |n| >> 1 is already below |D| and the
    // division starts at the last bit of |n| with 16 zero bits to follow.
    wire        too_large  = ({1'b0, magnitude_n} >= {magnitude_d, 1'b0});
    wire [37:0] partial    = {remainder, (step == 5'd0) ? magnitude_n[0] : 1'b0};
    wire [37:0] difference = partial - {1'b0, magnitude_d};

    always @(posedge clk) begin
        if (state == MAGNITUDE) begin
            magnitude_d <= determinant[36] ? -determinant : determinant;
            magnitude_n <= numerator[36] ? -numerator : numerator;
            negative    <= numerator[36] ^ determinant[36];
        end

        if (state == CHECK) begin
            remainder <= {1'b0, magnitude_n[36:1]};
            if (entry == 2'd0) begin
                area_reject  <= magnitude_d < {5'd0, area_min, 16'd0};
                range_reject <= too_large;
            end else if (too_large)
                range_reject <= 1'b1;
        end

        if (state == DIVIDE) begin
            remainder <= difference[37] ? partial[36:0] : difference[36:0];
            quotient  <= {quotient[15:0], !difference[37]};
        end
    end

    wire signed [17:0] signed_quotient = negative ? -{1'b0, quotient} : {1'b0, quotient};

    always @(posedge clk)
        if (state == SIGN)
            case (entry)
                2'd0:    m11 <= signed_quotient;
                2'd1:    m12 <= signed_quotient;
                2'd2:    m21 <= signed_quotient;
                default: m22 <= signed_quotient;
            endcase

    // =======================================================================
    // Translation and result
    // =======================================================================
    wire [25:0] t1_full = {{11{sx1[10]}}, sx1, 4'd0} - {sum1[36], sum1[36:12]};
    wire [25:0] t2_full = {{11{sy1[10]}}, sy1, 4'd0} - {sum2[36], sum2[36:12]};
    wire        t1_fits = (t1_full[25:19] == 7'd0) || (t1_full[25:19] == 7'h7F);
    wire        t2_fits = (t2_full[25:19] == 7'd0) || (t2_full[25:19] == 7'h7F);

    reg [19:0] t1, t2;
    reg        translation_reject;

    always @(posedge clk)
        if (state == TRANSLATED) begin
            t1                 <= t1_full[19:0];
            t2                 <= t2_full[19:0];
            translation_reject <= !t1_fits || !t2_fits;
        end

    wire unused_sums = ^{sum1[11:0], sum2[11:0]};

    always @(posedge clk or posedge reset)
        if (reset) begin
            hypothesis_valid    <= 1'b0;
            hypothesis_lane     <= {LANE_BITS{1'b0}};
            hypothesis_rejected <= 1'b0;
            hypothesis_map      <= {`AFFINE_WIDTH{1'b0}};
        end else begin
            hypothesis_valid <= (state == WRITE);
            if (state == WRITE) begin
                hypothesis_lane     <= lane;
                hypothesis_rejected <= duplicate || area_reject || range_reject || translation_reject;
                hypothesis_map      <= {t2, t1, m22, m21, m12, m11};
            end
        end
endmodule

`default_nettype wire
