// ---------------------------------------------------------------------------
// mtd_seg_front_coord.v   exact source position of one warp lane
// ---------------------------------------------------------------------------
`default_nettype none

module mtd_seg_front_coord #(
    parameter LANES = 1,
    parameter LANE  = 0,
    parameter PW    = 24
) (
    input  wire                 clk,

    input  wire                 begin_frame,
    input  wire                 advance,
    input  wire                 next_row,

    input  wire signed [17:0]   m11,
    input  wire signed [17:0]   m12,
    input  wire signed [17:0]   m21,
    input  wire signed [17:0]   m22,
    input  wire signed [19:0]   t1,
    input  wire signed [19:0]   t2,
    input  wire signed [PW-1:0] origin_p,
    input  wire signed [PW-1:0] origin_q,

    output reg  signed [21:0]   u_value,
    output reg  signed [21:0]   v_value
);
    // ======================================================================
    // Steps
    // ======================================================================
    // p and q hold m11 X + m12 Y and m21 X + m22 Y of the lane's pixel in
    // full precision, so the floor of p / 256 equals the direct product's.
    wire signed [PW-1:0] m11_wide    = {{(PW - 18){m11[17]}}, m11};
    wire signed [PW-1:0] m12_wide    = {{(PW - 18){m12[17]}}, m12};
    wire signed [PW-1:0] m21_wide    = {{(PW - 18){m21[17]}}, m21};
    wire signed [PW-1:0] m22_wide    = {{(PW - 18){m22[17]}}, m22};
    wire signed [PW-1:0] p_step      = LANES == 2 ? m11_wide <<< 1 : m11_wide;
    wire signed [PW-1:0] q_step      = LANES == 2 ? m21_wide <<< 1 : m21_wide;
    wire signed [PW-1:0] p_first     = LANE ? origin_p + m11_wide : origin_p;
    wire signed [PW-1:0] q_first     = LANE ? origin_q + m21_wide : origin_q;
    wire signed [21:0]   t1_wide     = {{2{t1[19]}}, t1};
    wire signed [21:0]   t2_wide     = {{2{t2[19]}}, t2};
    wire signed [21:0]   column_step = 256 * LANES;
    wire signed [21:0]   column_first = t1_wide + 256 * LANE;

    // ======================================================================
    // Accumulators
    // ======================================================================
    reg  signed [PW-1:0] row_p;
    reg  signed [PW-1:0] row_q;
    reg  signed [PW-1:0] p;
    reg  signed [PW-1:0] q;
    reg  signed [21:0]   column;
    reg  signed [21:0]   row;

    wire signed [PW-1:0] row_p_next = row_p + m12_wide;
    wire signed [PW-1:0] row_q_next = row_q + m22_wide;

    always @(posedge clk) begin
        if (begin_frame) begin
            row_p  <= p_first;
            row_q  <= q_first;
            p      <= p_first;
            q      <= q_first;
            column <= column_first;
            row    <= t2_wide;
        end else if (next_row) begin
            row_p  <= row_p_next;
            row_q  <= row_q_next;
            p      <= row_p_next;
            q      <= row_q_next;
            column <= column_first;
            row    <= row + 22'sd256;
        end else if (advance) begin
            p      <= p + p_step;
            q      <= q + q_step;
            column <= column + column_step;
        end

        // Source position plus 128 W, so that u0 is simply u_value >> 8
        u_value <= column + {{(22 - (PW - 8)){p[PW-1]}}, p[PW-1:8]};
        v_value <= row    + {{(22 - (PW - 8)){q[PW-1]}}, q[PW-1:8]};
    end
endmodule

`default_nettype wire
