// ---------------------------------------------------------------------------
// mtd_seg_back_list.v   box shrink, size filter and detection payload
// ---------------------------------------------------------------------------
`default_nettype none
`include "mtd_defs.vh"

module mtd_seg_back_list #(
    parameter CHANNEL    = 0,
    parameter COORD_BITS = 11
) (
    input  wire                      clk,
    input  wire                      reset,

    input  wire                      clear,
    input  wire [2:0]                radius,
    input  wire [10:0]               box_min,

    input  wire                      box_valid,
    input  wire [4*COORD_BITS-1:0]   box,
    output wire                      boxes_pending,

    input  wire                      send,
    input  wire [15:0]               tag,
    input  wire [31:0]               frame_time,
    input  wire                      fit_valid,
    input  wire                      segmented,
    input  wire                      table_overflow,
    input  wire                      out_of_envelope,
    input  wire [2:0]                distance,
    input  wire [10:0]               pairs,
    input  wire [10:0]               inliers,
    input  wire [`AFFINE_WIDTH-1:0]  motion,
    input  wire [7:0]                generation,
    output wire                      sending,

    output wire                      list_valid,
    input  wire                      list_ready,
    output wire [31:0]               list_data,
    output wire                      list_last
);
    localparam LIST_MAX   = 64;
    localparam SIZE_BITS  = COORD_BITS + 1;

    localparam [2:0] IDLE   = 3'd0,
                     HEADER = 3'd1,
                     FETCH  = 3'd2,
                     FIRST  = 3'd3,
                     SECOND = 3'd4;

    // =======================================================================
    // Shrink
    // =======================================================================
    // An axis that the shrink would empty collapses to the floor of the
    // mean of its unshrunk ends.

    // Each box from the labeller is registered here first, so the shrink
    // arithmetic starts from a local register.
    reg                   box_taken;
    reg  [4*COORD_BITS-1:0] box_held;

    always @(posedge clk or posedge reset)
        if (reset)
            box_taken <= 1'b0;
        else
            box_taken <= box_valid && !clear;

    always @(posedge clk)
        if (box_valid)
            box_held <= box;

    wire [COORD_BITS-1:0] in_x0 = box_held[4*COORD_BITS-1:3*COORD_BITS];
    wire [COORD_BITS-1:0] in_y0 = box_held[3*COORD_BITS-1:2*COORD_BITS];
    wire [COORD_BITS-1:0] in_x1 = box_held[2*COORD_BITS-1:COORD_BITS];
    wire [COORD_BITS-1:0] in_y1 = box_held[COORD_BITS-1:0];

    // The radius and the size floor are fixed through a frame; local copies
    // keep their long routes out of the arithmetic. Keep stops synthesis
    // from merging the radius copy with the dilation's.
    reg  [COORD_BITS-1:0] reach;
    reg  [10:0]           box_floor;

    (* keep *)
    always @(posedge clk) begin
        reach     <= {{(COORD_BITS - 3){1'b0}}, radius};
        box_floor <= box_min;
    end

    // Stage A: both shrunk ends, the mean and the shrunk span per axis
    reg                   ends_valid;
    reg  [COORD_BITS-1:0] x0_inner, x1_inner, y0_inner, y1_inner;
    reg  [COORD_BITS-1:0] x_mean, y_mean;
    reg  [SIZE_BITS:0]    x_span, y_span;

    /* verilator lint_off UNUSEDSIGNAL */ // the mean drops the half pixel
    wire [SIZE_BITS-1:0]  x_sum = {1'b0, in_x0} + {1'b0, in_x1};
    wire [SIZE_BITS-1:0]  y_sum = {1'b0, in_y0} + {1'b0, in_y1};
    /* verilator lint_on UNUSEDSIGNAL */

    always @(posedge clk or posedge reset)
        if (reset)
            ends_valid <= 1'b0;
        else
            ends_valid <= box_taken && !clear;

    always @(posedge clk)
        if (box_taken) begin
            x0_inner <= in_x0 + reach;
            x1_inner <= in_x1 - reach;
            y0_inner <= in_y0 + reach;
            y1_inner <= in_y1 - reach;
            x_mean   <= x_sum[SIZE_BITS-1:1];
            y_mean   <= y_sum[SIZE_BITS-1:1];
            x_span   <= {2'b00, in_x1} + 1'b1 - {2'b00, in_x0} - {1'b0, reach, 1'b0};
            y_span   <= {2'b00, in_y1} + 1'b1 - {2'b00, in_y0} - {1'b0, reach, 1'b0};
        end

    // Stage B: the span is at most zero where the shrink empties the axis
    wire                  x_empty = x_span[SIZE_BITS] || x_span == {(SIZE_BITS + 1){1'b0}};
    wire                  y_empty = y_span[SIZE_BITS] || y_span == {(SIZE_BITS + 1){1'b0}};

    // The register is 11 bits whatever the frame size, so compare in the
    // wider of the two widths. An emptied axis is one pixel wide.
    localparam CHECK_BITS = (SIZE_BITS > 11 ? SIZE_BITS : 11) + 1;

    wire [CHECK_BITS-1:0] size_floor   = {{(CHECK_BITS - 11){1'b0}}, box_floor};
    wire [CHECK_BITS-1:0] width_check  = {{(CHECK_BITS - SIZE_BITS){1'b0}}, x_span[SIZE_BITS-1:0]};
    wire [CHECK_BITS-1:0] height_check = {{(CHECK_BITS - SIZE_BITS){1'b0}}, y_span[SIZE_BITS-1:0]};
    wire                  floor_one    = box_floor <= 11'd1;

    reg                   shrunk_valid;
    reg  [COORD_BITS-1:0] shrunk_x0, shrunk_y0, shrunk_x1, shrunk_y1;
    reg                   wide_enough, tall_enough;

    always @(posedge clk or posedge reset)
        if (reset)
            shrunk_valid <= 1'b0;
        else
            shrunk_valid <= ends_valid && !clear;

    always @(posedge clk)
        if (ends_valid) begin
            shrunk_x0  <= x_empty ? x_mean : x0_inner;
            shrunk_x1  <= x_empty ? x_mean : x1_inner;
            shrunk_y0  <= y_empty ? y_mean : y0_inner;
            shrunk_y1  <= y_empty ? y_mean : y1_inner;
            wide_enough <= x_empty ? floor_one : width_check >= size_floor;
            tall_enough <= y_empty ? floor_one : height_check >= size_floor;
        end

    // =======================================================================
    // Size filter and list store
    // =======================================================================

    wire        box_kept = shrunk_valid && wide_enough && tall_enough;

    reg  [2:0]  state;
    reg  [6:0]  count;
    reg  [15:0] total;
    reg  [5:0]  read_index;
    wire [4*COORD_BITS-1:0] stored;

    // Count flags, registered every clock. Both counts are final before the
    // send, and the header reads them no sooner than three clocks after it.
    // The last box is found two clocks after the read index moves, which
    // the fetch and the first half of the next box always allow.
    reg         truncated;
    reg         list_empty;
    reg         last_box;
    reg  [6:0]  last_index;

    always @(posedge clk) begin
        truncated  <= total > LIST_MAX;
        list_empty <= count == 7'd0;
        last_index <= count - 1'b1;
        last_box   <= {1'b0, read_index} == last_index;
    end

    always @(posedge clk or posedge reset)
        if (reset) begin
            count <= 7'd0;
            total <= 16'd0;
        end else if (clear) begin
            count <= 7'd0;
            total <= 16'd0;
        end else if (box_kept) begin
            if (count != LIST_MAX)
                count <= count + 1'b1;
            // saturate, the datagram field holds 16 bits
            if (total != 16'hFFFF)
                total <= total + 1'b1;
        end

    mtd_seg_back_ram #(
        .WIDTH        (4 * COORD_BITS),
        .DEPTH        (LIST_MAX),
        .ADDRESS_BITS (6)
    ) list_store (
        .clk           (clk),
        .write_enable  (box_kept && count != LIST_MAX),
        .write_address (count[5:0]),
        .write_data    ({shrunk_x0, shrunk_y0, shrunk_x1, shrunk_y1}),
        .read_enable   (state == FETCH),
        .read_address  (read_index),
        .read_data     (stored)
    );

    assign boxes_pending = box_valid || box_taken || ends_valid || shrunk_valid;

    // =======================================================================
    // Payload
    // =======================================================================

    reg  [11:0] word_select;
    reg  [1:0]  box_half;
    reg  [31:0] word_data;
    wire        word_valid;
    wire        word_ready;
    wire        word_last;

    // The frame's flags are taken at the send, so the header reads local
    // registers only.
    reg         held_envelope;
    reg         held_overflow;
    reg         held_segmented;
    reg         held_fit;

    always @(posedge clk)
        if (send) begin
            held_envelope  <= out_of_envelope;
            held_overflow  <= table_overflow;
            held_segmented <= segmented;
            held_fit       <= fit_valid;
        end

    wire [7:0]  flags = {3'b000, held_envelope, held_overflow, truncated, held_segmented,
                         held_fit};

    function [31:0] widen_18(input [17:0] value);
        widen_18 = {{14{value[17]}}, value};
    endfunction

    function [31:0] widen_20(input [19:0] value);
        widen_20 = {{12{value[19]}}, value};
    endfunction

    function [15:0] coordinate(input [COORD_BITS-1:0] value);
        coordinate = {{(16 - COORD_BITS){1'b0}}, value};
    endfunction

    // A header word is chosen in two registered steps, three words to a
    // group and then the groups with the box halves, so each step is an
    // AND-OR of two LUT levels. Each header word therefore takes two clocks,
    // 24 clocks for the header, which the list port never notices.
    wire [12*32-1:0] header_words = {
        {generation, 24'd0},
        widen_20(motion[`AFFINE_T2]),
        widen_20(motion[`AFFINE_T1]),
        widen_18(motion[`AFFINE_M22]),
        widen_18(motion[`AFFINE_M21]),
        widen_18(motion[`AFFINE_M12]),
        widen_18(motion[`AFFINE_M11]),
        {5'd0, pairs, 5'd0, inliers},
        {5'd0, distance, 1'b0, count, total},
        frame_time,
        {CHANNEL[7:0], flags, tag},
        32'h4E4D_0101
    };
    wire [31:0] first_word  = {coordinate(stored[4*COORD_BITS-1:3*COORD_BITS]),
                               coordinate(stored[3*COORD_BITS-1:2*COORD_BITS])};
    wire [31:0] second_word = {coordinate(stored[2*COORD_BITS-1:COORD_BITS]),
                               coordinate(stored[COORD_BITS-1:0])};
    reg  [4*32-1:0] header_groups;
    reg             header_fresh;
    integer         g;

    always @(posedge clk)
        for (g = 0; g < 4; g = g + 1)
            header_groups[32*g +: 32] <=
                ({32{word_select[3*g]}}     & header_words[32*(3*g)     +: 32]) |
                ({32{word_select[3*g + 1]}} & header_words[32*(3*g + 1) +: 32]) |
                ({32{word_select[3*g + 2]}} & header_words[32*(3*g + 2) +: 32]);

    always @* begin
        word_data = header_groups[31:0] | header_groups[63:32] | header_groups[95:64] |
                    header_groups[127:96] | ({32{box_half[0]}} & first_word) |
                    ({32{box_half[1]}} & second_word);
    end

    assign word_valid = (state == HEADER && header_fresh) || state == FIRST || state == SECOND;
    assign word_last  = (state == HEADER && word_select[11] && list_empty) ||
                        (state == SECOND && last_box);

    always @(posedge clk or posedge reset)
        if (reset) begin
            state        <= IDLE;
            word_select  <= 12'd0;
            header_fresh <= 1'b0;
            box_half     <= 2'b00;
            read_index  <= 6'd0;
        end else begin
            case (state)
                IDLE:
                    if (send) begin
                        state        <= HEADER;
                        word_select  <= 12'd1;
                        header_fresh <= 1'b0;
                        read_index   <= 6'd0;
                    end
                HEADER:
                    if (!header_fresh) begin
                        header_fresh <= 1'b1;
                    end else if (word_ready) begin
                        header_fresh <= 1'b0;
                        word_select  <= {word_select[10:0], 1'b0};
                        if (word_select[11])
                            state <= list_empty ? IDLE : FETCH;
                    end
                FETCH: begin
                    state    <= FIRST;
                    box_half <= 2'b01;
                end
                FIRST:
                    if (word_ready) begin
                        state    <= SECOND;
                        box_half <= 2'b10;
                    end
                SECOND:
                    if (word_ready) begin
                        box_half   <= 2'b00;
                        read_index <= read_index + 1'b1;
                        state      <= last_box ? IDLE : FETCH;
                    end
                default:
                    state <= IDLE;
            endcase
        end

    // =======================================================================
    // Output skid
    // =======================================================================
    // Every output is a register, and the ready of the next unit reaches
    // only the output and spare registers, so the word choice above stays
    // within this unit.

    reg         out_valid;
    reg  [32:0] out_word;
    reg         spare_valid;
    reg  [32:0] spare_word;
    wire        output_free = !out_valid || list_ready;

    assign word_ready = !spare_valid;

    always @(posedge clk or posedge reset)
        if (reset) begin
            out_valid   <= 1'b0;
            spare_valid <= 1'b0;
        end else if (output_free) begin
            out_valid   <= spare_valid || word_valid;
            spare_valid <= 1'b0;
        end else if (word_valid && !spare_valid) begin
            spare_valid <= 1'b1;
        end

    always @(posedge clk) begin
        if (output_free)
            out_word <= spare_valid ? spare_word : {word_last, word_data};
        if (!spare_valid)
            spare_word <= {word_last, word_data};
    end

    assign list_valid = out_valid;
    assign list_last  = out_word[32];
    assign list_data  = out_word[31:0];
    assign sending    = state != IDLE || out_valid || spare_valid;

`ifndef SYNTHESIS
    always @(posedge clk)
        if (box_half != {state == SECOND, state == FIRST})
            $display("ERROR %m: box half does not follow the state at %0t", $time);

    always @(posedge clk)
        if (send && (state != IDLE || boxes_pending))
            $display("ERROR %m: payload requested while busy at %0t", $time);
`endif
endmodule

`default_nettype wire
