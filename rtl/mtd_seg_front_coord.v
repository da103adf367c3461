// ---------------------------------------------------------------------------
// mtd_seg_front_coord.v   exact source position of one warp lane
// ---------------------------------------------------------------------------
`default_nettype none

// The hierarchy is kept so that each lane has its own step registers and
// map copy beside its accumulators. Merged with those of another lane they
// would drive both lanes from one place.
(* keep_hierarchy *)
module mtd_seg_front_coord #(
    parameter LANES = 1,
    parameter LANE  = 0,
    parameter PW    = 24
) (
    input  wire                 clk,
    input  wire                 reset,

    input  wire                 begin_frame,
    input  wire                 issue,
    input  wire                 issue_last,

    input  wire signed [17:0]   m11_job,
    input  wire signed [17:0]   m12_job,
    input  wire signed [17:0]   m21_job,
    input  wire signed [17:0]   m22_job,
    input  wire signed [19:0]   t1_job,
    input  wire signed [19:0]   t2_job,
    input  wire signed [PW-1:0] origin_p,
    input  wire signed [PW-1:0] origin_q,

    output reg  signed [21:0]   u_value,
    output reg  signed [21:0]   v_value
);
    // ======================================================================
    // Steps
    // ======================================================================
    // The issue is registered first because it fans out to every
    // accumulator bit of the lane.
    reg step, step_last;

    always @(posedge clk or posedge reset)
        if (reset) begin
            step      <= 1'b0;
            step_last <= 1'b0;
        end else begin
            step      <= issue;
            step_last <= issue && issue_last;
        end

    wire advance  = step && !step_last;
    wire next_row = step_last;

    // The map is loaded with the job and holds through the setup phases,
    // so a copy one clock behind it is exact from the first begin_frame.
    reg signed [17:0] m11, m12, m21, m22;
    reg signed [19:0] t1, t2;

    always @(posedge clk) begin
        m11 <= m11_job;
        m12 <= m12_job;
        m21 <= m21_job;
        m22 <= m22_job;
        t1  <= t1_job;
        t2  <= t2_job;
    end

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
