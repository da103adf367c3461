// ---------------------------------------------------------------------------
// mtd_matcher_tracker.v   best, second and neighbour scores per tile
// ---------------------------------------------------------------------------
`default_nettype none

module mtd_matcher_tracker #(
    parameter TILES_X     = 44,
    parameter LINE_WORDS  = 1540,
    parameter INDEX_BITS  = 11,
    parameter LATENCY     = 8
) (
    input  wire                  clk,
    input  wire                  reset,

    input  wire                  candidate_valid,
    input  wire                  candidate_first,
    input  wire                  candidate_last,
    input  wire                  candidate_final,
    input  wire                  candidate_textured,
    input  wire [5:0]            candidate_x,
    input  wire [5:0]            candidate_y,
    input  wire [5:0]            candidate_tile_x,
    input  wire [5:0]            candidate_tile_y,
    input  wire [INDEX_BITS-1:0] candidate_index,

    input  wire [14:0]           score,

    output reg                   result_valid,
    output reg                   result_textured,
    output reg  [5:0]            result_tile_x,
    output reg  [5:0]            result_tile_y,
    output wire [14:0]           result_best,
    output wire [14:0]           result_second,
    output wire [5:0]            result_x,
    output wire [5:0]            result_y,
    output wire [14:0]           result_left,
    output wire [14:0]           result_right,
    output wire [14:0]           result_up,
    output wire [14:0]           result_down
);
    localparam [14:0] SCORE_MAX  = 15'h7FFF;

    // =======================================================================
    // Candidate pipeline, aligned with the SAD
    // =======================================================================
    // The score is registered once more on arrival. Stage STAGES meets it,
    // STAGES - 1 loads the tile state, STAGES - 2 addresses the score line
    // and the tile state memory, and STAGES - 3 the address copies.

    localparam INDEX_LSB  = 0;
    localparam TILE_Y_LSB = INDEX_BITS;
    localparam TILE_X_LSB = TILE_Y_LSB + 6;
    localparam Y_LSB      = TILE_X_LSB + 6;
    localparam X_LSB      = Y_LSB + 6;
    localparam TEXTURED   = X_LSB + 6;
    localparam FINAL      = TEXTURED + 1;
    localparam LAST       = FINAL + 1;
    localparam FIRST      = LAST + 1;
    localparam META_BITS  = FIRST + 1;

    // stage n of the pipeline sits in bits META_BITS n - 1 to META_BITS (n - 1)
    localparam STAGES = LATENCY + 1;
    localparam BEFORE = (STAGES - 4) * META_BITS;
    localparam AHEAD  = (STAGES - 3) * META_BITS;
    localparam EARLY  = (STAGES - 2) * META_BITS;
    localparam NOW    = (STAGES - 1) * META_BITS;

    reg  [STAGES:1]             meta_valid;
    reg  [STAGES*META_BITS-1:0] meta;
    reg  [14:0]                 score_now;

    always @(posedge clk or posedge reset)
        if (reset)
            meta_valid <= {STAGES{1'b0}};
        else
            meta_valid <= {meta_valid[STAGES-1:1], candidate_valid};

    always @(posedge clk)
        score_now <= score;

    always @(posedge clk)
        meta <= {meta[(STAGES-1)*META_BITS-1:0],
                 candidate_first, candidate_last, candidate_final, candidate_textured,
                 candidate_x, candidate_y, candidate_tile_x, candidate_tile_y,
                 candidate_index};

    wire [INDEX_BITS-1:0] ahead_index = meta[AHEAD + INDEX_LSB +: INDEX_BITS];

    wire                  now_valid   = meta_valid[STAGES];
    wire                  now_last    = meta[NOW + LAST];
    wire                  now_final   = meta[NOW + FINAL];
    wire                  now_texture = meta[NOW + TEXTURED];
    wire [5:0]            now_x       = meta[NOW + X_LSB +: 6];
    wire [5:0]            now_y       = meta[NOW + Y_LSB +: 6];
    wire [5:0]            now_tile_x  = meta[NOW + TILE_X_LSB +: 6];
    wire [5:0]            now_tile_y  = meta[NOW + TILE_Y_LSB +: 6];
    wire [INDEX_BITS-1:0] now_index   = meta[NOW + INDEX_LSB +: INDEX_BITS];

    // =======================================================================
    // Score line, scores of the previous candidate row
    // =======================================================================

    // a word is read three clocks before it is rewritten, never together
    (* no_rw_check *)
    reg  [14:0]           line [0:LINE_WORDS-1];
    reg  [14:0]           line_read;
    reg  [14:0]           score_above;
    reg                   line_write;
    reg  [INDEX_BITS-1:0] line_address;
    reg  [14:0]           line_data;

    always @(posedge clk)
        line_read <= line[ahead_index];

    always @(posedge clk)
        score_above <= line_read;

    always @(posedge clk)
        if (line_write)
            line[line_address] <= line_data;

    // =======================================================================
    // Tile state, one entry per tile column
    // =======================================================================
    // The state is kept in three parts, each with its own copies of the
    // read and write addresses, so no address net spans all the slices.

    localparam FIRST_BITS  = 2*15 + 12;
    localparam SIDE_BITS   = 2*15;

    reg  [14:0]           best;
    reg  [14:0]           second;
    reg  [5:0]            best_x;
    reg  [5:0]            best_y;
    reg  [14:0]           left;
    reg  [14:0]           right;
    reg  [14:0]           up;
    reg  [14:0]           down;

    wire [FIRST_BITS-1:0] best_now  = {best, second, best_x, best_y};
    wire [SIDE_BITS-1:0]  sides_now = {left, right};
    wire [SIDE_BITS-1:0]  rows_now  = {up, down};

    wire [5:0]            before_tile = meta[BEFORE + TILE_X_LSB +: 6];

    reg  [14:0]           read_best;
    reg  [14:0]           read_second;
    reg  [5:0]            read_best_x;
    reg  [5:0]            read_best_y;
    reg  [14:0]           read_left;
    reg  [14:0]           read_right;
    reg  [14:0]           read_up;
    reg  [14:0]           read_down;

    // best, second and best offset
    (* ram_style = "distributed", no_rw_check *)
    reg  [FIRST_BITS-1:0] best_state [0:TILES_X-1];
    (* keep *) reg [5:0]  best_read_tile;
    (* keep *) reg [5:0]  best_write_tile;
    (* keep *) reg        best_write;

    (* keep *)
    always @(posedge clk)
        best_read_tile <= before_tile;

    always @(posedge clk)
        {read_best, read_second, read_best_x, read_best_y} <= best_state[best_read_tile];

    always @(posedge clk)
        if (best_write)
            best_state[best_write_tile] <= best_now;

    // left and right neighbours
    (* ram_style = "distributed", no_rw_check *)
    reg  [SIDE_BITS-1:0]  side_state [0:TILES_X-1];
    (* keep *) reg [5:0]  side_read_tile;
    (* keep *) reg [5:0]  side_write_tile;
    (* keep *) reg        side_write;

    (* keep *)
    always @(posedge clk)
        side_read_tile <= before_tile;

    always @(posedge clk)
        {read_left, read_right} <= side_state[side_read_tile];

    always @(posedge clk)
        if (side_write)
            side_state[side_write_tile] <= sides_now;

    // upper and lower neighbours
    (* ram_style = "distributed", no_rw_check *)
    reg  [SIDE_BITS-1:0]  row_state [0:TILES_X-1];
    (* keep *) reg [5:0]  row_read_tile;
    (* keep *) reg [5:0]  row_write_tile;
    (* keep *) reg        row_write;

    (* keep *)
    always @(posedge clk)
        row_read_tile <= before_tile;

    always @(posedge clk)
        {read_up, read_down} <= row_state[row_read_tile];

    always @(posedge clk)
        if (row_write)
            row_state[row_write_tile] <= rows_now;

    // =======================================================================
    // Update flags
    // =======================================================================
    // Every comparison that steers the update is made one clock ahead,
    // against the values that the registers will hold for the next
    // candidate, and kept as a flag. The registers then only combine flags,
    // because the score compare and the enables of about a hundred
    // registers do not fit one clock together.

    reg         load;
    reg         fresh;
    reg         improves;
    reg         has_best;
    reg         best_first;
    reg         under_second;
    reg         near_x;
    reg         near_y;
    reg         zero_x;
    reg         zero_y;
    reg         plus_x;
    reg         plus_y;
    reg         has_left;
    reg         has_up;
    reg  [14:0] score_before;

    // the old best becomes second, or the score does
    wire        near    = near_x && near_y;
    wire        beside  = plus_x && zero_y;
    wire        below   = zero_x && plus_y;
    wire        demote  = has_best && !near && best_first;
    wire        promote = !near && under_second;

    function [2:0] offset_class(input [5:0] position, input [5:0] reference);
        reg [6:0] difference;
        begin
            difference   = {1'b0, position} - {1'b0, reference};
            offset_class = {difference == 7'h7F, difference == 7'd1, difference == 7'd0};
        end
    endfunction

    wire        load_next  = meta_valid[STAGES-2] && meta[AHEAD + FIRST];
    wire        fresh_next = meta[AHEAD + Y_LSB +: 6] == 6'd0;
    wire        valid_next = meta_valid[STAGES-1];
    wire [5:0]  next_x     = meta[EARLY + X_LSB +: 6];
    wire [5:0]  next_y     = meta[EARLY + Y_LSB +: 6];

    // the score against every value that best and second can take
    wire        score_below_max         = score < SCORE_MAX;
    wire        score_below_read_best   = score < read_best;
    wire        score_below_read_second = score < read_second;
    wire        score_below_now         = score < score_now;
    wire        score_below_best        = score < best;
    wire        score_below_second      = score < second;

    // offsets of the next candidate from zero and from the current one
    reg  [2:0]  zero_class_x;
    reg  [2:0]  zero_class_y;
    reg  [2:0]  step_class_x;
    reg  [2:0]  step_class_y;

    always @(posedge clk) begin
        zero_class_x <= offset_class(meta[AHEAD + X_LSB +: 6], 6'd0);
        zero_class_y <= offset_class(meta[AHEAD + Y_LSB +: 6], 6'd0);
        step_class_x <= offset_class(meta[AHEAD + X_LSB +: 6], meta[EARLY + X_LSB +: 6]);
        step_class_y <= offset_class(meta[AHEAD + Y_LSB +: 6], meta[EARLY + Y_LSB +: 6]);
    end

    // The next values of best and best offset come from exactly one of
    // these sources. The selects are ready early, and every flag is an
    // AND-OR of a select and a compare.
    wire        from_zero = load && fresh;
    wire        from_read = load && !fresh;
    wire        from_now  = !load && now_valid && improves;
    wire        from_kept = !load && !(now_valid && improves);

    // the next value of second is best or the score only through these
    wire        second_best = !load && now_valid && improves && demote;
    wire        second_now  = !load && now_valid && !improves && promote;
    wire        second_kept = !load && !second_best && !second_now;

    wire        improves_next = (from_zero && score_below_max)       || (from_read && score_below_read_best) ||
                                (from_now  && score_below_now)       || (from_kept && score_below_best);

    wire        under_second_next = (from_zero   && score_below_max)  || (from_read   && score_below_read_second) ||
                                    (second_best && score_below_best) || (second_now  && score_below_now) ||
                                    (second_kept && score_below_second);

    wire        has_best_next = (from_read && read_best != SCORE_MAX) || (from_now && score_now != SCORE_MAX) ||
                                (from_kept && has_best);

    wire        best_first_next = (from_read   && read_best < read_second) || (from_now && (demote || under_second)) ||
                                  (second_now  && best < score_now)        || (from_kept && !second_now && best_first);

    wire [2:0]  class_x = ({3{from_zero}} & zero_class_x) | ({3{from_read}} & offset_class(next_x, read_best_x)) |
                          ({3{from_now}}  & step_class_x) | ({3{from_kept}} & offset_class(next_x, best_x));
    wire [2:0]  class_y = ({3{from_zero}} & zero_class_y) | ({3{from_read}} & offset_class(next_y, read_best_y)) |
                          ({3{from_now}}  & step_class_y) | ({3{from_kept}} & offset_class(next_y, best_y));

    always @(posedge clk or posedge reset)
        if (reset)
            load <= 1'b0;
        else
            load <= load_next;

    always @(posedge clk) begin
        fresh        <= fresh_next;
        improves     <= improves_next;
        under_second <= under_second_next;
        has_best     <= has_best_next;
        best_first   <= best_first_next;
        near_x       <= |class_x;
        near_y       <= |class_y;
        zero_x       <= class_x[0];
        zero_y       <= class_y[0];
        plus_x       <= class_x[1];
        plus_y       <= class_y[1];
        has_left     <= next_x != 6'd0;
        has_up       <= next_y != 6'd0;
    end

    // =======================================================================
    // Update
    // =======================================================================
    // Each register group has its own copies of the load and enable terms.
    // The enable of a new best is registered, the others are decoded from
    // flags.

    localparam BEST_GROUP   = 0,
               LEFT_GROUP   = 1,
               UP_GROUP     = 2,
               RIGHT_GROUP  = 3,
               DOWN_GROUP   = 4,
               SECOND_GROUP = 5,
               GROUPS       = 6,
               TAKERS       = 3;

    wire [GROUPS-1:0] group_load;
    wire [GROUPS-1:0] group_fresh;
    wire [TAKERS-1:0] group_take;
    wire              take_next = load_next || (valid_next && improves_next);

    genvar g;
    generate
        for (g = 0; g < GROUPS; g = g + 1) begin : group
            (* keep *) reg load_copy;
            (* keep *) reg fresh_copy;

            (* keep *)
            always @(posedge clk or posedge reset)
                if (reset)
                    load_copy <= 1'b0;
                else
                    load_copy <= load_next;

            (* keep *)
            always @(posedge clk)
                fresh_copy <= fresh_next;

            assign group_load[g]  = load_copy;
            assign group_fresh[g] = fresh_copy;
        end

        // best, left and up all change with a new best
        for (g = 0; g < TAKERS; g = g + 1) begin : taker
            (* keep *) reg take_copy;

            (* keep *)
            always @(posedge clk or posedge reset)
                if (reset)
                    take_copy <= 1'b0;
                else
                    take_copy <= take_next;

            assign group_take[g] = take_copy;
        end
    endgenerate

    wire enable_right  = group_load[RIGHT_GROUP]  || (now_valid && (improves || beside));
    wire enable_down   = group_load[DOWN_GROUP]   || (now_valid && (improves || below));
    wire enable_second = group_load[SECOND_GROUP] || (now_valid && (improves ? demote : promote));

    always @(posedge clk) begin
        if (group_take[BEST_GROUP]) begin
            if (group_load[BEST_GROUP]) begin
                best   <= group_fresh[BEST_GROUP] ? SCORE_MAX : read_best;
                best_x <= group_fresh[BEST_GROUP] ? 6'd0      : read_best_x;
                best_y <= group_fresh[BEST_GROUP] ? 6'd0      : read_best_y;
            end else begin
                best   <= score_now;
                best_x <= now_x;
                best_y <= now_y;
            end
        end

        if (group_take[LEFT_GROUP]) begin
            if (group_load[LEFT_GROUP])
                left <= group_fresh[LEFT_GROUP] ? SCORE_MAX : read_left;
            else
                left <= has_left ? score_before : SCORE_MAX;
        end

        if (group_take[UP_GROUP]) begin
            if (group_load[UP_GROUP])
                up <= group_fresh[UP_GROUP] ? SCORE_MAX : read_up;
            else
                up <= has_up ? score_above : SCORE_MAX;
        end

        if (enable_right) begin
            if (group_load[RIGHT_GROUP])
                right <= group_fresh[RIGHT_GROUP] ? SCORE_MAX : read_right;
            else
                right <= improves ? SCORE_MAX : score_now;
        end

        if (enable_down) begin
            if (group_load[DOWN_GROUP])
                down <= group_fresh[DOWN_GROUP] ? SCORE_MAX : read_down;
            else
                down <= improves ? SCORE_MAX : score_now;
        end

        if (enable_second) begin
            if (group_load[SECOND_GROUP])
                second <= group_fresh[SECOND_GROUP] ? SCORE_MAX : read_second;
            else
                second <= improves ? best : score_now;
        end

        if (now_valid)
            score_before <= score_now;
    end

    // =======================================================================
    // Write-back and result
    // =======================================================================

    always @(posedge clk or posedge reset)
        if (reset) begin
            line_write   <= 1'b0;
            result_valid <= 1'b0;
        end else begin
            line_write   <= now_valid;
            result_valid <= now_valid && now_final;
        end

    (* keep *)
    always @(posedge clk or posedge reset)
        if (reset) begin
            best_write <= 1'b0;
            side_write <= 1'b0;
            row_write  <= 1'b0;
        end else begin
            best_write <= now_valid && now_last;
            side_write <= now_valid && now_last;
            row_write  <= now_valid && now_last;
        end

    (* keep *)
    always @(posedge clk) begin
        best_write_tile <= now_tile_x;
        side_write_tile <= now_tile_x;
        row_write_tile  <= now_tile_x;
    end

    always @(posedge clk) begin
        line_address  <= now_index;
        line_data     <= score_now;
        if (now_valid && now_final) begin
            result_textured <= now_texture;
            result_tile_x   <= now_tile_x;
            result_tile_y   <= now_tile_y;
        end
    end

    assign result_best   = best;
    assign result_second = second;
    assign result_x      = best_x;
    assign result_y      = best_y;
    assign result_left   = left;
    assign result_right  = right;
    assign result_up     = up;
    assign result_down   = down;

endmodule

`default_nettype wire
