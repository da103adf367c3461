// ---------------------------------------------------------------------------
// mtd_seg_front_bilinear.v   pipelined bilinear interpolation, 1/16 pixel
// ---------------------------------------------------------------------------
`default_nettype none

module mtd_seg_front_bilinear (
    input  wire       clk,

    input  wire [7:0] pixel_a,
    input  wire [7:0] pixel_b,
    input  wire [7:0] pixel_c,
    input  wire [7:0] pixel_d,
    input  wire [4:0] fraction_u,
    input  wire [4:0] fraction_v,

    output reg  [7:0] value
);
    // a (16 - f) + b f is computed as 16 a + f (b - a), which is the same
    // integer, so one multiplier serves each weighted sum. A weight runs
    // from 0 to 16 inclusive.

    // Horizontal differences
    reg signed [8:0]  difference_top;
    reg signed [8:0]  difference_bottom;
    reg        [7:0]  left_top_1;
    reg        [7:0]  left_bottom_1;
    reg        [4:0]  fraction_u_1;
    reg        [4:0]  fraction_v_1;

    always @(posedge clk) begin
        difference_top    <= $signed({1'b0, pixel_b}) - $signed({1'b0, pixel_a});
        difference_bottom <= $signed({1'b0, pixel_d}) - $signed({1'b0, pixel_c});
        left_top_1        <= pixel_a;
        left_bottom_1     <= pixel_c;
        fraction_u_1      <= fraction_u;
        fraction_v_1      <= fraction_v;
    end

    // Horizontal products
    reg signed [13:0] product_top;
    reg signed [13:0] product_bottom;
    reg        [7:0]  left_top_2;
    reg        [7:0]  left_bottom_2;
    reg        [4:0]  fraction_v_2;

    always @(posedge clk) begin
        product_top    <= difference_top    * $signed({1'b0, fraction_u_1});
        product_bottom <= difference_bottom * $signed({1'b0, fraction_u_1});
        left_top_2     <= left_top_1;
        left_bottom_2  <= left_bottom_1;
        fraction_v_2   <= fraction_v_1;
    end

    // Row values, 0 to 4080
    reg signed [13:0] top;
    reg signed [13:0] bottom;
    reg        [4:0]  fraction_v_3;

    always @(posedge clk) begin
        top          <= $signed({2'b00, left_top_2, 4'b0000})    + product_top;
        bottom       <= $signed({2'b00, left_bottom_2, 4'b0000}) + product_bottom;
        fraction_v_3 <= fraction_v_2;
    end

    // Vertical difference
    reg signed [13:0] difference_vertical;
    reg signed [13:0] top_4;
    reg        [4:0]  fraction_v_4;

    always @(posedge clk) begin
        difference_vertical <= bottom - top;
        top_4               <= top;
        fraction_v_4        <= fraction_v_3;
    end

    // Vertical product
    reg signed [18:0] product_vertical;
    reg signed [13:0] top_5;

    always @(posedge clk) begin
        product_vertical <= difference_vertical * $signed({1'b0, fraction_v_4});
        top_5            <= top_4;
    end

    // Rounded result, 128 to 65408 before the shift
    /* verilator lint_off UNUSEDSIGNAL */ // bits 7:0 are the rounding remainder, 18:16 are zero by range
    wire signed [18:0] sum = $signed({top_5, 4'b0000}) + product_vertical + 19'sd128;
    /* verilator lint_on UNUSEDSIGNAL */

    always @(posedge clk)
        value <= sum[15:8];
endmodule

`default_nettype wire
