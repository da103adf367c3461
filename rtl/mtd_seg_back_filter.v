// ---------------------------------------------------------------------------
// mtd_seg_back_filter.v   square-window median or dilation of a mask
// ---------------------------------------------------------------------------
`default_nettype none

module mtd_seg_back_filter #(
    parameter WIDTH      = 1920,
    parameter HEIGHT     = 1080,
    parameter MAX_RADIUS = 3,
    parameter DILATE     = 0
) (
    input  wire       clk,
    input  wire       reset,

    input  wire [2:0] radius,
    input  wire [5:0] votes,

    input  wire       in_valid,
    output wire       in_ready,
    input  wire       in_bit,

    output reg        out_valid,
    input  wire       out_ready,
    output reg        out_bit,
    output reg        out_eol
);
    localparam LARGEST      = WIDTH > HEIGHT ? WIDTH : HEIGHT;
    localparam COORD_BITS   = $clog2(LARGEST + 2 * MAX_RADIUS + 1);
    localparam ADDRESS_BITS = $clog2(WIDTH);
    localparam SPAN         = 2 * MAX_RADIUS;
    localparam TAPS         = SPAN + 1;
    localparam COUNT_BITS   = $clog2(TAPS + 1);
    localparam SUM_BITS     = 6;

    // The median keeps the last SPAN rows of each column. The dilation only
    // asks whether a column had a set pixel in the window, so it keeps the
    // rows since the last one, saturating at 15, in 4 bits.
    localparam STATE_BITS   = DILATE != 0 ? 4 : SPAN;

    localparam integer          LAST_COLUMN_VALUE  = WIDTH - 1;
    localparam [COORD_BITS-1:0] LAST_COLUMN        = LAST_COLUMN_VALUE[COORD_BITS-1:0];
    localparam integer          LAST_ROW_VALUE     = HEIGHT - 1;
    localparam [COORD_BITS-1:0] LAST_ROW           = LAST_ROW_VALUE[COORD_BITS-1:0];
    localparam [4:0]            SPAN_LIMIT         = SPAN;

    // The input runs radius rows and radius pixels ahead of the output. After
    // the last input pixel the filter feeds itself zeros until the output
    // reaches the last pixel, so rows and columns outside the frame count as
    // unchanged.

    // =======================================================================
    // Window settings
    // =======================================================================
    // The settings are loaded between frames, while the filter is idle, and
    // these copies follow them a clock later, before the first pixel of the
    // frame can step. The copies keep the long route from the job registers
    // out of the position and mask logic. Keep stops synthesis from
    // merging them with the equal copies of the other units.

    reg  [2:0]            window_radius;
    reg  [2:0]            radius_less_one;
    reg  [2:0]            radius_less_two;
    reg                   radius_one;
    reg  [4:0]            window_span;
    reg  [5:0]            window_votes;

    (* keep *)
    always @(posedge clk) begin
        window_radius   <= radius;
        radius_less_one <= radius - 1'b1;
        radius_less_two <= radius - 2'd2;
        radius_one      <= radius == 3'd1;
        window_span     <= {1'b0, radius, 1'b0};
        window_votes    <= votes;
    end

    // =======================================================================
    // Input position and flush
    // =======================================================================

    reg  [COORD_BITS-1:0] in_x;
    reg  [COORD_BITS-1:0] in_y;
    reg                   flushing;
    reg  [COORD_BITS-1:0] out_x;
    reg  [COORD_BITS-1:0] out_y;

    // Input skid: in_ready comes from a register, so the ready chain ends
    // here instead of running through every filter upstream.
    reg  [1:0]            held_count;
    reg  [1:0]            held_bits;
    reg                   in_room;
    wire                  held_valid   = held_count != 2'd0;

    // The pipeline stalls only on the output skid, a register of its own,
    // so the ready of the next unit reaches the output registers alone.
    reg                   spare_valid;
    wire                  advance      = !spare_valid;
    wire                  step         = advance && (flushing || held_valid);
    wire                  held_take    = step && !flushing;
    wire                  held_put     = in_valid && in_room;
    wire [1:0]            held_next    = held_count - {1'b0, held_take} + {1'b0, held_put};

    assign in_ready = in_room;

    always @(posedge clk or posedge reset)
        if (reset) begin
            held_count <= 2'd0;
            in_room    <= 1'b1;
        end else begin
            held_count <= held_next;
            in_room    <= held_next != 2'd2;
        end

    always @(posedge clk)
        case ({held_put, held_take})
            2'b10:   held_bits[held_count[0]] <= in_bit;
            2'b11:   held_bits <= held_count == 2'd1 ? {1'b0, in_bit} : {in_bit, held_bits[1]};
            2'b01:   held_bits[0] <= held_bits[1];
            default: ;
        endcase

    // Position flags. Each flag is a register that tells where the current
    // input or output position lies, so the step decisions start from
    // flip-flops. The row and column flags follow the counters at each step.
    // The corner at (radius - 1, radius) is found on short copies of the
    // position, saturated at 7: the column from the row start, and the row
    // from the frame start or from the start of the flush, where in_y is
    // HEIGHT. The radius is at most 5, so both copies are exact wherever a
    // corner can lie. The corner flag is taken every clock for the position
    // of the next clock, worked out for a step and for a hold side by side.
    // A new radius reaches it while the filter is idle at the frame origin,
    // which is never a corner.
    localparam integer          BEFORE_LAST_COLUMN_VALUE = WIDTH - 2;
    localparam [COORD_BITS-1:0] BEFORE_LAST_COLUMN       = BEFORE_LAST_COLUMN_VALUE[COORD_BITS-1:0];
    localparam integer          BEFORE_LAST_ROW_VALUE    = HEIGHT - 2;
    localparam [COORD_BITS-1:0] BEFORE_LAST_ROW          = BEFORE_LAST_ROW_VALUE[COORD_BITS-1:0];

    reg  [2:0]            edge_x;
    reg  [2:0]            edge_y;
    reg                   row_last;
    reg                   last_row;
    reg                   out_row_last;
    reg                   corner;
    reg                   produce;
    wire                  frame_last   = flushing && corner;
    wire                  wrap         = frame_last || row_last;

    reg  [2:0]            edge_x_next;
    reg  [2:0]            edge_y_next;

    // After a step the origin of a frame is no corner, the start of a row
    // is one when the radius is 1 and the row below the radius row begins,
    // and any other pixel when it lies just before the corner column.
    wire corner_held       = edge_y == window_radius && edge_x == radius_less_one;
    wire corner_after_step = !frame_last &&
                             (row_last ? radius_one && !last_row && edge_y == radius_less_one
                                       : edge_y == window_radius && edge_x == radius_less_two &&
                                         edge_x != 3'd7);

    always @* begin
        edge_x_next = edge_x;
        edge_y_next = edge_y;
        if (step) begin
            if (frame_last) begin
                edge_x_next = 3'd0;
                edge_y_next = 3'd0;
            end else if (row_last) begin
                edge_x_next = 3'd0;
                if (last_row)
                    edge_y_next = 3'd0;
                else if (edge_y != 3'd7)
                    edge_y_next = edge_y + 1'b1;
            end else if (edge_x != 3'd7) begin
                edge_x_next = edge_x + 1'b1;
            end
        end
    end

    always @(posedge clk or posedge reset)
        if (reset) begin
            edge_x       <= 3'd0;
            edge_y       <= 3'd0;
            corner       <= 1'b0;
            row_last     <= 1'b0;
            last_row     <= 1'b0;
            out_row_last <= 1'b0;
        end else begin
            edge_x <= edge_x_next;
            edge_y <= edge_y_next;
            corner <= step ? corner_after_step : corner_held;

            if (step) begin
                row_last <= !wrap && in_x == BEFORE_LAST_COLUMN;
                if (frame_last)
                    last_row <= 1'b0;
                else if (row_last)
                    last_row <= in_y == BEFORE_LAST_ROW;
                if (produce)
                    out_row_last <= !out_row_last && out_x == BEFORE_LAST_COLUMN;
            end
        end

    // Output starts at input (radius, radius) and runs to the frame's end.
    always @(posedge clk or posedge reset)
        if (reset)
            produce <= 1'b0;
        else if (step) begin
            if (frame_last)
                produce <= 1'b0;
            else if (corner)
                produce <= 1'b1;
        end

    always @(posedge clk or posedge reset)
        if (reset) begin
            in_x     <= {COORD_BITS{1'b0}};
            in_y     <= {COORD_BITS{1'b0}};
            flushing <= 1'b0;
            out_x    <= {COORD_BITS{1'b0}};
            out_y    <= {COORD_BITS{1'b0}};
        end else if (step) begin
            if (frame_last) begin
                in_x     <= {COORD_BITS{1'b0}};
                in_y     <= {COORD_BITS{1'b0}};
                flushing <= 1'b0;
            end else if (row_last) begin
                in_x <= {COORD_BITS{1'b0}};
                in_y <= in_y + 1'b1;
                if (last_row)
                    flushing <= 1'b1;
            end else begin
                in_x <= in_x + 1'b1;
            end

            if (produce) begin
                out_x <= out_row_last ? {COORD_BITS{1'b0}} : out_x + 1'b1;
                if (out_row_last)
                    out_y <= out_y == LAST_ROW ? {COORD_BITS{1'b0}} : out_y + 1'b1;
            end
        end

    // =======================================================================
    // Window masks
    // =======================================================================
    // Bit k of the row mask keeps row in_y - k, bit j of the column mask
    // keeps the column pushed j steps ago, whose offset from the output
    // centre is radius - j.

    // The distance to the top edge is kept saturated at the largest span.
    // The masks themselves are kept as thermometer codes that shift by one
    // place a row or a pixel, so each mask bit is an AND of register bits.
    // Bit j of the right code tells whether right_room + j - SPAN reaches
    // the radius, where right_room is the distance to the right edge.
    localparam       EXTENT      = TAPS + SPAN;
    localparam [4:0] RIGHT_START = LAST_COLUMN > SPAN ? SPAN_LIMIT : LAST_COLUMN[4:0];

    // Codes at the start of a row, one clock behind the radius
    reg  [TAPS-1:0]       span_mask;
    reg  [TAPS-1:0]       left_start;
    reg  [EXTENT-1:0]     right_start;
    integer               k;

    always @(posedge clk) begin
        for (k = 0; k < TAPS; k = k + 1) begin
            span_mask[k]  <= k[5:0] <= {2'b00, radius, 1'b0};
            left_start[k] <= k[5:0] <= {3'b000, radius};
        end
        for (k = 0; k < EXTENT; k = k + 1)
            right_start[k] <= {1'b0, RIGHT_START} + k[5:0] >= {1'b0, SPAN_LIMIT} + {3'b000, radius};
    end

    reg  [4:0]            top_room;
    reg  [TAPS-1:0]       top_code;
    reg  [TAPS-1:0]       left_code;
    reg  [EXTENT-1:0]     right_code;
    reg  [COORD_BITS-1:0] right_gap;

    always @(posedge clk or posedge reset)
        if (reset) begin
            top_room  <= 5'd0;
            top_code  <= {{(TAPS - 1){1'b0}}, 1'b1};
            right_gap <= LAST_COLUMN;
        end else if (step) begin
            if (frame_last) begin
                top_room <= 5'd0;
                top_code <= {{(TAPS - 1){1'b0}}, 1'b1};
            end else if (row_last) begin
                if (top_room != SPAN_LIMIT)
                    top_room <= top_room + 1'b1;
                top_code <= {top_code[TAPS-2:0], 1'b1};
            end

            if (produce)
                right_gap <= out_row_last ? LAST_COLUMN : right_gap - 1'b1;
        end

    // The left and right codes reload while no output is produced, which
    // also takes up a new radius before the first output of a frame.
    always @(posedge clk)
        if (!produce || (step && out_row_last)) begin
            left_code  <= left_start;
            right_code <= right_start;
        end else if (step) begin
            left_code <= {left_code[TAPS-2:0], 1'b1};
            if (right_gap <= SPAN)
                right_code <= {right_code[EXTENT-2:0], 1'b0};
        end

    wire [4:0]      span        = window_span;
    wire [4:0]      row_reach   = top_room < span ? top_room : span;
    wire [TAPS-1:0] row_mask    = top_code & span_mask;
    wire [TAPS-1:0] column_mask = span_mask & left_code & right_code[SPAN +: TAPS];

    // =======================================================================
    // Stage 1: column state read
    // =======================================================================

    reg                    valid_1;
    reg                    bit_1;
    reg [ADDRESS_BITS-1:0] column_1;
    reg [TAPS-1:0]         row_mask_1;
    reg [4:0]              row_reach_1;
    reg                    top_1;
    reg [TAPS-1:0]         column_mask_1;
    reg                    produce_1;
    reg                    eol_1;
    wire [STATE_BITS-1:0]  history;

    always @(posedge clk or posedge reset)
        if (reset)
            valid_1 <= 1'b0;
        else if (advance)
            valid_1 <= step;

    always @(posedge clk)
        if (step) begin
            bit_1         <= !flushing && held_bits[0];
            column_1      <= in_x[ADDRESS_BITS-1:0];
            row_mask_1    <= row_mask;
            row_reach_1   <= row_reach;
            top_1         <= in_y == {COORD_BITS{1'b0}};
            column_mask_1 <= column_mask;
            produce_1     <= produce;
            eol_1         <= out_row_last;
        end

    // =======================================================================
    // Stage 2: column state registered
    // =======================================================================
    // The RAM output goes straight into registers because the block RAM
    // has no output register here and its clock-to-output is long.

    reg                    valid_2;
    reg [STATE_BITS-1:0]   history_2;
    reg                    bit_2;
    reg                    top_2;
    reg [4:0]              row_reach_2;
    reg [ADDRESS_BITS-1:0] column_2;
    reg                    produce_2;
    reg [TAPS-1:0]         column_mask_2;
    reg                    eol_2;

    always @(posedge clk or posedge reset)
        if (reset)
            valid_2 <= 1'b0;
        else if (advance)
            valid_2 <= valid_1;

    always @(posedge clk)
        if (advance && valid_1) begin
            history_2     <= history;
            bit_2         <= bit_1;
            top_2         <= top_1;
            row_reach_2   <= row_reach_1;
            column_2      <= column_1;
            produce_2     <= produce_1;
            column_mask_2 <= column_mask_1;
            eol_2         <= eol_1;
        end

    // =======================================================================
    // Stage 3: column result
    // =======================================================================

    function [COUNT_BITS-1:0] ones(input [TAPS-1:0] bits);
        integer i;
        begin
            ones = {COUNT_BITS{1'b0}};
            for (i = 0; i < TAPS; i = i + 1)
                ones = ones + {{(COUNT_BITS - 1){1'b0}}, bits[i]};
        end
    endfunction

    reg                    valid_3;
    reg [TAPS-1:0]         column_mask_3;
    reg                    eol_3;

    always @(posedge clk or posedge reset)
        if (reset)
            valid_3 <= 1'b0;
        else if (advance)
            valid_3 <= valid_2 && produce_2;

    always @(posedge clk)
        if (advance && valid_2) begin
            column_mask_3 <= column_mask_2;
            eol_3         <= eol_2;
        end

    // Window reduction, registered in stage 4
    wire                   window_any;
    wire [SUM_BITS-1:0]    window_sum;
    wire                   state_write;
    wire [STATE_BITS-1:0]  state_write_data;
    wire [ADDRESS_BITS-1:0] state_write_address;

    generate
        if (DILATE != 0) begin : any_set
            // Rows since the last set pixel, including this one; a set pixel
            // lies in the window when it is at most span rows back and not
            // above the frame. The state is not read on the top row, which
            // also keeps an uninitialized RAM out of the result.
            wire [3:0] since = bit_2 ? 4'd0 :
                               top_2 || &history_2 ? 4'd15 : history_2 + 4'd1;
            reg  [TAPS-1:0] taps;

            always @(posedge clk)
                if (advance && valid_2)
                    taps <= {taps[TAPS-2:0], {1'b0, since} <= row_reach_2};

            assign state_write         = advance && valid_2;
            assign state_write_address = column_2;
            assign state_write_data    = since;
            assign window_any          = |(taps & column_mask_3);
            assign window_sum          = {SUM_BITS{1'b0}};

            /* verilator lint_off UNUSEDSIGNAL */ // only the median counts rows
            wire unused = ^{row_mask_1, votes};
            /* verilator lint_on UNUSEDSIGNAL */
        end else begin : vote
            // The vote sum is written out for the median's largest window,
            // seven columns of up to seven rows.
            reg  [TAPS-1:0]       column_bits_2;
            reg  [COUNT_BITS-1:0] counts [0:TAPS-1];
            wire [2:0]            kept   [0:6];
            integer               shift;
            genvar                t;

            always @(posedge clk)
                if (advance && valid_1)
                    column_bits_2 <= {history, bit_1} & row_mask_1;

            always @(posedge clk)
                if (advance && valid_2) begin
                    counts[0] <= ones(column_bits_2);
                    for (shift = 1; shift < TAPS; shift = shift + 1)
                        counts[shift] <= counts[shift - 1];
                end

            for (t = 0; t < 7; t = t + 1) begin : keep
                if (t < TAPS) begin : tap
                    assign kept[t] = column_mask_3[t] ? counts[t] : 3'd0;
                end else begin : pad
                    assign kept[t] = 3'd0;
                end
            end

            wire [4:0] low_sum  = {2'b00, kept[0]} + {2'b00, kept[1]} + {2'b00, kept[2]};
            wire [4:0] high_sum = {2'b00, kept[3]} + {2'b00, kept[4]} + {2'b00, kept[5]};
            wire [5:0] total    = {1'b0, low_sum} + {1'b0, high_sum} + {3'b000, kept[6]};

            // The newest row enters at bit 0, straight from the RAM output.
            assign state_write         = advance && valid_1;
            assign state_write_address = column_1;
            assign state_write_data    = {history[STATE_BITS-2:0], bit_1};
            assign window_sum          = total;

`ifndef SYNTHESIS
            initial
                if (MAX_RADIUS > 3)
                    $display("ERROR %m: the vote sum covers a radius of 3 at most");
`endif
            assign window_any          = 1'b0;

            /* verilator lint_off UNUSEDSIGNAL */ // only the dilation counts distance
            wire unused = ^{history_2, bit_2, top_2, row_reach_2, column_2};
            /* verilator lint_on UNUSEDSIGNAL */
        end
    endgenerate

    mtd_seg_back_ram #(
        .WIDTH        (STATE_BITS),
        .DEPTH        (WIDTH),
        .ADDRESS_BITS (ADDRESS_BITS)
    ) column_state (
        .clk           (clk),
        .write_enable  (state_write),
        .write_address (state_write_address),
        .write_data    (state_write_data),
        .read_enable   (step),
        .read_address  (in_x[ADDRESS_BITS-1:0]),
        .read_data     (history)
    );

    // =======================================================================
    // Stage 4: window
    // =======================================================================

    reg                valid_4;
    reg                any_4;
    reg [SUM_BITS-1:0] sum_4;
    reg                eol_4;

    wire               vote_pass  = sum_4 >= window_votes;

    always @(posedge clk or posedge reset)
        if (reset)
            valid_4 <= 1'b0;
        else if (advance)
            valid_4 <= valid_3;

    always @(posedge clk)
        if (advance && valid_3) begin
            any_4 <= window_any;
            sum_4 <= window_sum;
            eol_4 <= eol_3;
        end

    // =======================================================================
    // Stage 5: vote and output skid
    // =======================================================================
    // The output register takes the voted pixel, or the spare one when the
    // next unit stalled, so a pixel is taken every clock that the output
    // moves on and the pipeline stops one clock after a stall begins.

    reg  spare_bit;
    reg  spare_eol;
    wire output_free = !out_valid || out_ready;
    wire result      = DILATE != 0 ? any_4 : vote_pass;

    always @(posedge clk or posedge reset)
        if (reset) begin
            out_valid   <= 1'b0;
            spare_valid <= 1'b0;
        end else if (output_free) begin
            out_valid   <= spare_valid || valid_4;
            spare_valid <= 1'b0;
        end else if (valid_4 && !spare_valid) begin
            spare_valid <= 1'b1;
        end

    always @(posedge clk) begin
        if (output_free) begin
            out_bit <= spare_valid ? spare_bit : result;
            out_eol <= spare_valid ? spare_eol : eol_4;
        end
        if (!spare_valid) begin
            spare_bit <= result;
            spare_eol <= eol_4;
        end
    end

`ifndef SYNTHESIS
    always @(posedge clk)
        if (row_last != (in_x == LAST_COLUMN) || last_row != (in_y == LAST_ROW) ||
            out_row_last != (out_x == LAST_COLUMN))
            $display("ERROR %m: position flags disagree with the counters at %0t", $time);

    always @(posedge clk)
        if (step && corner != (edge_y == window_radius && edge_x == radius_less_one))
            $display("ERROR %m: corner flag disagrees with the edge counters at %0t", $time);

    always @(posedge clk)
        if (step && (window_radius != radius || window_votes != votes || radius == 3'd0))
            $display("ERROR %m: window settings changed in a frame or radius of 0 at %0t", $time);
`endif
endmodule

`default_nettype wire
