// ---------------------------------------------------------------------------
// mtd_seg_back.v   segmenter back end: filters, labels, detection list
// ---------------------------------------------------------------------------
`default_nettype none
`include "mtd_defs.vh"

module mtd_seg_back #(
    parameter WIDTH   = 1920,
    parameter HEIGHT  = 1080,
    parameter CHANNEL = 0,
    parameter LABELS  = 512
) (
    input  wire                      clk,
    input  wire                      reset,

    input  wire                      job_valid,
    output wire                      job_ready,
    /* verilator lint_off UNUSEDSIGNAL */ // a record carries fields that other units use
    input  wire [`MOTION_WIDTH-1:0]  job_motion,
    /* verilator lint_on UNUSEDSIGNAL */
    input  wire                      job_segmented,

    input  wire                      mask_valid,
    output wire                      mask_ready,
    input  wire                      mask_bit,
    input  wire                      mask_eol,
    input  wire                      mask_eof,

    output wire                      list_valid,
    input  wire                      list_ready,
    output wire [31:0]               list_data,
    output wire                      list_last
);
    localparam LARGEST    = WIDTH > HEIGHT ? WIDTH : HEIGHT;
    localparam COORD_BITS = $clog2(LARGEST + 4);

    localparam integer          LAST_COLUMN_VALUE  = WIDTH - 1;
    localparam [COORD_BITS-1:0] LAST_COLUMN        = LAST_COLUMN_VALUE[COORD_BITS-1:0];
    localparam integer          LAST_ROW_VALUE     = HEIGHT - 1;
    localparam [COORD_BITS-1:0] LAST_ROW           = LAST_ROW_VALUE[COORD_BITS-1:0];

    localparam [2:0] IDLE  = 3'd0,
                     RUN   = 3'd1,
                     DRAIN = 3'd2,
                     SEND  = 3'd3,
                     WAIT  = 3'd4;

    // Register decode, guarded although the registers already clamp
    function [2:0] median_radius_of(input [2:0] window);
        median_radius_of = window <= 3'd3 ? 3'd1 : window <= 3'd5 ? 3'd2 : 3'd3;
    endfunction

    function [2:0] dilate_radius_of(input [3:0] window);
        dilate_radius_of = window <= 4'd3 ? 3'd1 : window <= 4'd5 ? 3'd2 :
                           window <= 4'd7 ? 3'd3 : window <= 4'd9 ? 3'd4 : 3'd5;
    endfunction

    function [5:0] vote_count(input [5:0] votes);
        vote_count = votes == 6'd0 ? 6'd1 : votes > 6'd49 ? 6'd49 : votes;
    endfunction

    // =======================================================================
    // Job
    // =======================================================================

    /* verilator lint_off UNUSEDSIGNAL */ // a record carries fields that other units use
    wire [`CFG_WIDTH-1:0] job_config = job_motion[`MOTION_CONFIG];
    wire [`FIT_WIDTH-1:0] job_fit    = job_motion[`MOTION_FIT];
    /* verilator lint_on UNUSEDSIGNAL */

    reg  [2:0]                state;
    reg                       segmented;
    reg  [15:0]               tag;
    reg  [31:0]               frame_time;
    reg                       fit_valid;
    reg  [10:0]               pairs;
    reg  [10:0]               inliers;
    reg  [`AFFINE_WIDTH-1:0]  motion;
    reg  [2:0]                distance;
    reg  [7:0]                generation;
    reg  [2:0]                median_radius;
    reg  [5:0]                median_votes;
    reg  [2:0]                dilate_radius;
    reg  [10:0]               box_min;

    // No job is taken while in reset; the flag rises on the first clock
    // after reset ends.
    reg  awake;

    always @(posedge clk or posedge reset)
        if (reset)
            awake <= 1'b0;
        else
            awake <= 1'b1;

    wire accept = job_valid && job_ready;
    wire label_done;
    wire table_overflow;
    wire boxes_pending;
    wire sending;

    assign job_ready = awake && state == IDLE;

    // The job fields load in every idle clock, from a register of the idle
    // state, so their wide enable is a flip-flop and not the handshake.
    // While no job is offered the front end holds the record of the last
    // accepted job, so the fields only change at an accept, as before.
    reg idle;

    always @(posedge clk or posedge reset)
        if (reset) begin
            state <= IDLE;
            idle  <= 1'b1;
        end else begin
            case (state)
                IDLE:    idle <= !accept;
                RUN:     idle <= 1'b0;
                DRAIN:   idle <= 1'b0;
                SEND:    idle <= 1'b0;
                default: idle <= !sending;
            endcase

            case (state)
                IDLE:
                    if (accept)
                        state <= job_segmented ? RUN : SEND;
                RUN:
                    if (label_done)
                        state <= DRAIN;
                DRAIN:
                    if (!boxes_pending)
                        state <= SEND;
                SEND:
                    state <= WAIT;
                default:
                    if (!sending)
                        state <= IDLE;
            endcase
        end

    always @(posedge clk)
        if (idle) begin
            segmented     <= job_segmented;
            tag           <= job_motion[`MOTION_TAG];
            frame_time    <= job_motion[`MOTION_TIME];
            fit_valid     <= job_fit[`FIT_VALID];
            pairs         <= job_fit[`FIT_PAIRS];
            inliers       <= job_fit[`FIT_INLIERS];
            motion        <= job_fit[`FIT_VALID] ? job_fit[`FIT_MOTION] : {`AFFINE_WIDTH{1'b0}};
            distance      <= job_motion[`MOTION_DISTANCE];
            generation    <= job_config[`CFG_GENERATION];
            median_radius <= median_radius_of(job_config[`CFG_MEDIAN_WINDOW]);
            median_votes  <= vote_count(job_config[`CFG_MEDIAN_VOTES]);
            dilate_radius <= dilate_radius_of(job_config[`CFG_DILATE_WINDOW]);
            box_min       <= job_config[`CFG_SEG_BOX_MIN];
        end

    reg start_label;
    reg clear_list;

    always @(posedge clk or posedge reset)
        if (reset) begin
            start_label <= 1'b0;
            clear_list  <= 1'b0;
        end else begin
            start_label <= accept && job_segmented;
            clear_list  <= accept;
        end

    // =======================================================================
    // Median and dilation
    // =======================================================================

    wire median_valid, median_ready, median_bit;
    wire dilated_valid, dilated_ready, dilated_bit, dilated_eol;
    wire median_in_ready;

    assign mask_ready = state == RUN && median_in_ready;

    /* verilator lint_off PINCONNECTEMPTY */ // the dilation counts its own positions
    mtd_seg_back_filter #(
        .WIDTH      (WIDTH),
        .HEIGHT     (HEIGHT),
        .MAX_RADIUS (3)
    ) median (
        .clk       (clk),
        .reset     (reset),
        .radius    (median_radius),
        .votes     (median_votes),
        .in_valid  (mask_valid && state == RUN),
        .in_ready  (median_in_ready),
        .in_bit    (mask_bit),
        .out_valid (median_valid),
        .out_ready (median_ready),
        .out_bit   (median_bit),
        .out_eol   ()
    );
    /* verilator lint_on PINCONNECTEMPTY */

    mtd_seg_back_filter #(
        .WIDTH      (WIDTH),
        .HEIGHT     (HEIGHT),
        .MAX_RADIUS (5),
        .DILATE     (1)
    ) dilation (
        .clk       (clk),
        .reset     (reset),
        .radius    (dilate_radius),
        .votes     (6'd1),
        .in_valid  (median_valid),
        .in_ready  (median_ready),
        .in_bit    (median_bit),
        .out_valid (dilated_valid),
        .out_ready (dilated_ready),
        .out_bit   (dilated_bit),
        .out_eol   (dilated_eol)
    );

    // =======================================================================
    // Runs and labels
    // =======================================================================

    wire                    run_valid, run_pop, run_row_end, run_present;
    wire [COORD_BITS-1:0]   run_start, run_end;
    wire                    box_valid;
    wire [4*COORD_BITS-1:0] box;

    mtd_seg_back_runs #(
        .WIDTH      (WIDTH),
        .COORD_BITS (COORD_BITS)
    ) runs (
        .clk         (clk),
        .reset       (reset),
        .in_valid    (dilated_valid),
        .in_ready    (dilated_ready),
        .in_bit      (dilated_bit),
        .in_eol      (dilated_eol),
        .run_valid   (run_valid),
        .run_pop     (run_pop),
        .run_row_end (run_row_end),
        .run_present (run_present),
        .run_start   (run_start),
        .run_end     (run_end)
    );

    mtd_seg_back_label #(
        .WIDTH      (WIDTH),
        .HEIGHT     (HEIGHT),
        .LABELS     (LABELS),
        .COORD_BITS (COORD_BITS)
    ) labeller (
        .clk         (clk),
        .reset       (reset),
        .start       (start_label),
        .done        (label_done),
        .overflow    (table_overflow),
        .run_valid   (run_valid),
        .run_pop     (run_pop),
        .run_row_end (run_row_end),
        .run_present (run_present),
        .run_start   (run_start),
        .run_end     (run_end),
        .box_valid   (box_valid),
        .box         (box)
    );

    // =======================================================================
    // Detection list
    // =======================================================================

    mtd_seg_back_list #(
        .CHANNEL    (CHANNEL),
        .COORD_BITS (COORD_BITS)
    ) list (
        .clk             (clk),
        .reset           (reset),
        .clear           (clear_list),
        .radius          (dilate_radius),
        .box_min         (box_min),
        .box_valid       (box_valid),
        .box             (box),
        .boxes_pending   (boxes_pending),
        .send            (state == SEND),
        .tag             (tag),
        .frame_time      (frame_time),
        .fit_valid       (fit_valid),
        .segmented       (segmented),
        .table_overflow  (segmented && table_overflow),
        .out_of_envelope (!segmented && distance != 3'd0),
        .distance        (distance),
        .pairs           (pairs),
        .inliers         (inliers),
        .motion          (motion),
        .generation      (generation),
        .sending         (sending),
        .list_valid      (list_valid),
        .list_ready      (list_ready),
        .list_data       (list_data),
        .list_last       (list_last)
    );

`ifndef SYNTHESIS
    reg [COORD_BITS-1:0] mask_x;
    reg [COORD_BITS-1:0] mask_y;

    always @(posedge clk or posedge reset)
        if (reset) begin
            mask_x <= {COORD_BITS{1'b0}};
            mask_y <= {COORD_BITS{1'b0}};
        end else if (mask_valid && mask_ready) begin
            if (mask_eol != (mask_x == LAST_COLUMN) ||
                mask_eof != (mask_x == LAST_COLUMN && mask_y == LAST_ROW))
                $display("ERROR %m: mask marks disagree with pixel %0d, %0d at %0t",
                         mask_x, mask_y, $time);
            mask_x <= mask_x == LAST_COLUMN ? {COORD_BITS{1'b0}} : mask_x + 1'b1;
            if (mask_x == LAST_COLUMN)
                mask_y <= mask_y == LAST_ROW ? {COORD_BITS{1'b0}} : mask_y + 1'b1;
        end
`endif
endmodule

`default_nettype wire
