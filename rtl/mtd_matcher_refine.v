// ---------------------------------------------------------------------------
// mtd_matcher_refine.v   pair validity and parabolic sub-pixel offset
// ---------------------------------------------------------------------------
`default_nettype none

module mtd_matcher_refine #(
    parameter RANGE = 16
) (
    input  wire        clk,
    input  wire        reset,

    input  wire        present,
    input  wire [4:0]  uniqueness,

    input  wire        request,
    input  wire        textured,
    input  wire [5:0]  tile_x,
    input  wire [5:0]  tile_y,
    input  wire [14:0] best,
    input  wire [14:0] second,
    input  wire [5:0]  best_x,
    input  wire [5:0]  best_y,
    input  wire [14:0] left,
    input  wire [14:0] right,
    input  wire [14:0] up,
    input  wire [14:0] down,

    output reg         pair_valid,
    output reg  [31:0] pair_data
);
    localparam HIGH_VALUE   = 2*RANGE + 1;
    localparam CENTRE_VALUE = RANGE + 1;

    localparam [5:0] OFFSET_LOW  = 6'd1;
    localparam [5:0] OFFSET_HIGH = HIGH_VALUE[5:0];
    localparam [5:0] CENTRE      = CENTRE_VALUE[5:0];

    // =======================================================================
    // Sequence
    // =======================================================================
    // A tile takes five steps to multiply uniqueness by the second score and
    // one to decide validity. Each axis then takes three steps to form the
    // division operands, four restoring division steps and one step to place
    // the fraction.

    localparam [3:0] IDLE     = 4'd0,
                     MULTIPLY = 4'd1,
                     DECIDE   = 4'd2,
                     SPREAD   = 4'd3,
                     MAGNIFY  = 4'd4,
                     OPERANDS = 4'd5,
                     DIVIDE   = 4'd6,
                     OFFSET   = 4'd7,
                     EMIT     = 4'd8;

    reg  [3:0]  state;
    reg  [2:0]  count;
    reg         axis_y;

    reg         held_textured;
    reg  [5:0]  held_tile_x;
    reg  [5:0]  held_tile_y;
    reg  [14:0] held_best;
    reg  [5:0]  held_x;
    reg  [5:0]  held_y;
    reg  [14:0] held_left;
    reg  [14:0] held_right;
    reg  [14:0] held_up;
    reg  [14:0] held_down;

    reg  [19:0] multiplicand;
    reg  [4:0]  multiplier;
    reg  [19:0] product;

    reg  signed [15:0] spread;
    reg  [16:0] curvature;
    reg  [14:0] magnitude;
    reg         negative;
    reg  [20:0] numerator;
    reg  [20:0] divisor;
    reg  [3:0]  quotient;
    reg  [9:0]  whole;
    reg  [9:0]  offset_x;

    // datapath terms
    wire [14:0] lower  = axis_y ? held_up   : held_left;
    wire [14:0] upper  = axis_y ? held_down : held_right;
    wire [5:0]  where  = axis_y ? held_y    : held_x;

    wire        in_range_x = (held_x >= OFFSET_LOW) && (held_x <= OFFSET_HIGH);
    wire        in_range_y = (held_y >= OFFSET_LOW) && (held_y <= OFFSET_HIGH);
    wire        distinct   = {1'b0, held_best, 4'd0} < product;

    wire [21:0] trial      = {1'b0, numerator} - {1'b0, divisor};
    wire [5:0]  displaced  = where - CENTRE;
    wire [9:0]  offset     = negative ? whole - {6'd0, quotient} : whole + {6'd0, quotient};

    always @(posedge clk or posedge reset)
        if (reset) begin
            state      <= IDLE;
            count      <= 3'd0;
            axis_y     <= 1'b0;
            pair_valid <= 1'b0;
        end else begin
            pair_valid <= 1'b0;

            case (state)
                IDLE:
                    if (request) begin
                        state <= MULTIPLY;
                        count <= 3'd0;
                    end

                MULTIPLY: begin
                    count <= count + 1'b1;
                    if (count == 3'd4)
                        state <= DECIDE;
                end

                DECIDE: begin
                    axis_y <= 1'b0;
                    if (present && held_textured && distinct && in_range_x && in_range_y)
                        state <= SPREAD;
                    else
                        state <= IDLE;
                end

                SPREAD:
                    state <= MAGNIFY;

                MAGNIFY:
                    state <= OPERANDS;

                OPERANDS: begin
                    state <= DIVIDE;
                    count <= 3'd0;
                end

                DIVIDE: begin
                    count <= count + 1'b1;
                    if (count == 3'd3)
                        state <= OFFSET;
                end

                OFFSET:
                    if (axis_y)
                        state <= EMIT;
                    else begin
                        axis_y <= 1'b1;
                        state  <= SPREAD;
                    end

                EMIT: begin
                    pair_valid <= 1'b1;
                    state      <= IDLE;
                end

                default:
                    state <= IDLE;
            endcase
        end

    // the pair is read only with pair_valid
    always @(posedge clk)
        if (state == EMIT)
            pair_data <= {held_tile_y, held_tile_x, offset_x, offset};

    // =======================================================================
    // Datapath
    // =======================================================================

    always @(posedge clk) begin
        if (state == IDLE && request) begin
            held_textured <= textured;
            held_tile_x   <= tile_x;
            held_tile_y   <= tile_y;
            held_best     <= best;
            held_x        <= best_x;
            held_y        <= best_y;
            held_left     <= left;
            held_right    <= right;
            held_up       <= up;
            held_down     <= down;
            multiplicand  <= {5'd0, second};
            multiplier    <= uniqueness;
            product       <= 20'd0;
        end

        if (state == MULTIPLY) begin
            if (multiplier[0])
                product <= product + multiplicand;
            multiplicand <= {multiplicand[18:0], 1'b0};
            multiplier   <= {1'b0, multiplier[4:1]};
        end

        // n = lower - upper and e = lower + upper - 2 best, e in two steps
        if (state == SPREAD) begin
            spread    <= $signed({1'b0, lower}) - $signed({1'b0, upper});
            curvature <= {2'b0, lower} + {2'b0, upper};
        end

        if (state == MAGNIFY) begin
            magnitude <= spread[15] ? 15'd0 - spread[14:0] : spread[14:0];
            negative  <= spread[15];
            curvature <= curvature - {1'b0, held_best, 1'b0};
        end

        // floor((16 |n| + e) / (2 e)) lies in 0 to 8. The case e = 0 needs
        // no handling. The left and upper neighbours are scored before the
        // best, which replaced a score no greater than theirs, so e >= 1.
        if (state == OPERANDS) begin
            numerator <= {2'b0, magnitude, 4'd0} + {4'd0, curvature};
            divisor   <= {curvature, 4'd0};
            quotient  <= 4'd0;
            whole     <= {displaced, 4'd0};
        end

        if (state == DIVIDE) begin
            if (!trial[21]) begin
                numerator <= trial[20:0];
                quotient  <= {quotient[2:0], 1'b1};
            end else
                quotient  <= {quotient[2:0], 1'b0};
            divisor <= {1'b0, divisor[20:1]};
        end

        if (state == OFFSET && !axis_y)
            offset_x <= offset;
    end

endmodule

`default_nettype wire
