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
    localparam        STATE_BITS = 6*15 + 12;

    // =======================================================================
    // Candidate pipeline, aligned with the SAD
    // =======================================================================
    // The score is registered once more on arrival. Stage STAGES meets it,
    // STAGES - 1 loads the tile state and STAGES - 2 addresses the score
    // line and the tile state memory.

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
    wire [5:0]            ahead_tile  = meta[AHEAD + TILE_X_LSB +: 6];

    wire                  early_load  = meta_valid[STAGES-1] && meta[EARLY + FIRST];
    wire                  early_fresh = meta[EARLY + Y_LSB +: 6] == 6'd0;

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

    (* ram_style = "distributed", no_rw_check *)
    reg  [STATE_BITS-1:0] tile_state [0:TILES_X-1];
    reg  [STATE_BITS-1:0] state_read;
    reg                   state_write;
    reg  [5:0]            state_address;

    reg  [14:0]           best;
    reg  [14:0]           second;
    reg  [5:0]            best_x;
    reg  [5:0]            best_y;
    reg  [14:0]           left;
    reg  [14:0]           right;
    reg  [14:0]           up;
    reg  [14:0]           down;

    wire [STATE_BITS-1:0] state_now = {best, second, best_x, best_y, left, right, up, down};

    always @(posedge clk)
        state_read <= tile_state[ahead_tile];

    always @(posedge clk)
        if (state_write)
            tile_state[state_address] <= state_now;

    // =======================================================================
    // Update
    // =======================================================================

    reg  [14:0] score_before;

    wire [6:0] offset_x = {1'b0, now_x} - {1'b0, best_x};
    wire [6:0] offset_y = {1'b0, now_y} - {1'b0, best_y};
    wire       near_x   = (offset_x == 7'd0) || (offset_x == 7'd1) || (offset_x == 7'h7F);
    wire       near_y   = (offset_y == 7'd0) || (offset_y == 7'd1) || (offset_y == 7'h7F);
    wire       near     = near_x && near_y;
    wire       beside   = (offset_x == 7'd1) && (offset_y == 7'd0);
    wire       below    = (offset_x == 7'd0) && (offset_y == 7'd1);
    wire       improves = score_now < best;
    wire       has_best = best != SCORE_MAX;

    always @(posedge clk) begin
        if (early_load) begin
            if (early_fresh)
                {best, second, best_x, best_y, left, right, up, down} <=
                    {SCORE_MAX, SCORE_MAX, 6'd0, 6'd0, SCORE_MAX, SCORE_MAX, SCORE_MAX, SCORE_MAX};
            else
                {best, second, best_x, best_y, left, right, up, down} <= state_read;
        end else if (now_valid) begin
            if (improves) begin
                if (has_best && !near && best < second)
                    second <= best;
                best   <= score_now;
                best_x <= now_x;
                best_y <= now_y;
                left   <= (now_x != 6'd0) ? score_before : SCORE_MAX;
                up     <= (now_y != 6'd0) ? score_above  : SCORE_MAX;
                right  <= SCORE_MAX;
                down   <= SCORE_MAX;
            end else begin
                if (!near && score_now < second)
                    second <= score_now;
                if (beside)
                    right <= score_now;
                if (below)
                    down <= score_now;
            end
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
            state_write  <= 1'b0;
            result_valid <= 1'b0;
        end else begin
            line_write   <= now_valid;
            state_write  <= now_valid && now_last;
            result_valid <= now_valid && now_final;
        end

    always @(posedge clk) begin
        line_address  <= now_index;
        line_data     <= score_now;
        state_address <= now_tile_x;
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
