// ---------------------------------------------------------------------------
// mtd_seg_front_warp.v   warped reference value of one output pixel
// ---------------------------------------------------------------------------
`default_nettype none

module mtd_seg_front_warp #(
    parameter WIDTH  = 1920,
    parameter HEIGHT = 1080,
    parameter PW     = 24
) (
    input  wire                 clk,
    input  wire                 reset,

    // Output pixel issue, raster order
    input  wire                 begin_frame,
    input  wire                 issue,
    input  wire                 issue_last,

    input  wire signed [17:0]   m11,
    input  wire signed [17:0]   m12,
    input  wire signed [17:0]   m21,
    input  wire signed [17:0]   m22,
    input  wire signed [19:0]   t1,
    input  wire signed [19:0]   t2,
    input  wire signed [PW-1:0] origin_p,
    input  wire signed [PW-1:0] origin_q,

    // Cache fill
    input  wire                 write_valid,
    input  wire [4:0]           write_strip,
    input  wire [10:0]          write_row,
    input  wire [3:0]           write_word,
    input  wire [31:0]          write_data,
    input  wire                 allocate_valid,
    input  wire [4:0]           allocate_strip,
    input  wire [10:0]          allocate_row,

    // Result, a fixed number of clocks after the issue
    output wire                 out_valid,
    output wire                 out_inside,
    output wire [7:0]           out_value,
    output reg                  row_read
);
    // ======================================================================
    // Source position
    // ======================================================================
    reg step, step_last;

    always @(posedge clk or posedge reset)
        if (reset) begin
            step      <= 1'b0;
            step_last <= 1'b0;
        end else begin
            step      <= issue;
            step_last <= issue && issue_last;
        end

    /* verilator lint_off UNUSEDSIGNAL */ // bits 3:0 lie below the 1/16 pixel interpolation step
    wire signed [21:0] u_value, v_value;
    /* verilator lint_on UNUSEDSIGNAL */

    mtd_seg_front_coord #(.LANES(1), .LANE(0), .PW(PW)) coord (
        .clk         (clk),
        .reset       (reset),
        .begin_frame (begin_frame),
        .issue       (issue),
        .issue_last  (issue_last),
        .m11_job     (m11),
        .m12_job     (m12),
        .m21_job     (m21),
        .m22_job     (m22),
        .t1_job      (t1),
        .t2_job      (t2),
        .origin_p    (origin_p),
        .origin_q    (origin_q),
        .u_value     (u_value),
        .v_value     (v_value)
    );

    reg valid_1, last_1;

    always @(posedge clk or posedge reset)
        if (reset) begin
            valid_1 <= 1'b0;
            last_1  <= 1'b0;
        end else begin
            valid_1 <= step;
            last_1  <= step_last;
        end

    wire [13:0] column = u_value[21:8];
    wire [13:0] row    = v_value[21:8];
    wire        source_inside = !column[13] && {19'd0, column[12:0]} <= WIDTH - 2 &&
                         !row[13]    && {19'd0, row[12:0]}    <= HEIGHT - 2;

    // ======================================================================
    // Cache read
    // ======================================================================
    reg         valid_2, last_2;
    reg         inside_2;
    reg  [10:0] column_2, row_2;
    reg  [3:0]  fraction_u_2, fraction_v_2;

    always @(posedge clk or posedge reset)
        if (reset) begin
            valid_2  <= 1'b0;
            last_2   <= 1'b0;
            row_read <= 1'b0;
        end else begin
            valid_2  <= valid_1;
            last_2   <= last_1;
            row_read <= valid_2 && last_2;
        end

    always @(posedge clk) begin
        inside_2     <= source_inside;
        column_2     <= column[10:0];
        row_2        <= row[10:0];
        fraction_u_2 <= u_value[7:4];
        fraction_v_2 <= v_value[7:4];
    end

    wire [7:0] pixel_even_even, pixel_even_odd, pixel_odd_even, pixel_odd_odd;

    mtd_seg_front_cache cache (
        .clk             (clk),
        .write_valid     (write_valid),
        .write_strip     (write_strip),
        .write_row       (write_row),
        .write_word      (write_word),
        .write_data      (write_data),
        .allocate_valid  (allocate_valid),
        .allocate_strip  (allocate_strip),
        .allocate_row    (allocate_row),
        .read_valid      (valid_2 && inside_2),
        .read_column     (column_2),
        .read_row        (row_2),
        .pixel_even_even (pixel_even_even),
        .pixel_even_odd  (pixel_even_odd),
        .pixel_odd_even  (pixel_odd_even),
        .pixel_odd_odd   (pixel_odd_odd)
    );

    // Weights of the even column and the even row
    // The cache gives the pixels by parity. With u0 odd the even column is
    // the right one, and a (16 - f) + b f equals b (16 - f') + a f' for
    // f' = 16 - f, so only the weight changes; likewise for the rows.
    wire [4:0] weight_u_2 = column_2[0] ? 5'd16 - {1'b0, fraction_u_2} : {1'b0, fraction_u_2};
    wire [4:0] weight_v_2 = row_2[0]    ? 5'd16 - {1'b0, fraction_v_2} : {1'b0, fraction_v_2};

    // Weights ride along for the three clocks of the cache
    reg [4:0] weight_u_3, weight_u_4, weight_u_5;
    reg [4:0] weight_v_3, weight_v_4, weight_v_5;

    always @(posedge clk) begin
        weight_u_3 <= weight_u_2;
        weight_u_4 <= weight_u_3;
        weight_u_5 <= weight_u_4;
        weight_v_3 <= weight_v_2;
        weight_v_4 <= weight_v_3;
        weight_v_5 <= weight_v_4;
    end

    // ======================================================================
    // Interpolation
    // ======================================================================
    mtd_seg_front_bilinear bilinear (
        .clk        (clk),
        .pixel_a    (pixel_even_even),
        .pixel_b    (pixel_even_odd),
        .pixel_c    (pixel_odd_even),
        .pixel_d    (pixel_odd_odd),
        .fraction_u (weight_u_5),
        .fraction_v (weight_v_5),
        .value      (out_value)
    );

    // Valid and source_inside, cache (3) plus interpolation (6) after stage 2
    reg [8:0] valid_line;
    reg [8:0] inside_line;

    always @(posedge clk or posedge reset)
        if (reset)
            valid_line <= 9'd0;
        else
            valid_line <= {valid_line[7:0], valid_2};

    always @(posedge clk)
        inside_line <= {inside_line[7:0], inside_2};

    assign out_valid  = valid_line[8];
    assign out_inside = inside_line[8];
endmodule

`default_nettype wire
