// ---------------------------------------------------------------------------
// mtd_seg_front_scout.v   strip fetch scheduler one output row ahead
// ---------------------------------------------------------------------------
`default_nettype none

module mtd_seg_front_scout #(
    parameter WIDTH  = 1920,
    parameter HEIGHT = 1080,
    parameter PW     = 24
) (
    input  wire                 clk,
    /* verilator lint_off SYNCASYNCNET */ // also sampled by the drain check in simulation
    input  wire                 reset,
    /* verilator lint_on SYNCASYNCNET */

    // Job
    input  wire                 clear,
    output wire                 ready,
    input  wire                 begin_frame,
    input  wire [11:0]          row_limit,

    input  wire signed [17:0]   map1_m11,
    input  wire signed [17:0]   map1_m12,
    input  wire signed [17:0]   map1_m21,
    input  wire signed [17:0]   map1_m22,
    input  wire signed [19:0]   map1_t1,
    input  wire signed [19:0]   map1_t2,
    input  wire signed [PW-1:0] origin1_p,
    input  wire signed [PW-1:0] origin1_q,

    input  wire signed [17:0]   map2_m11,
    input  wire signed [17:0]   map2_m12,
    input  wire signed [17:0]   map2_m21,
    input  wire signed [17:0]   map2_m22,
    input  wire signed [19:0]   map2_t1,
    input  wire signed [19:0]   map2_t2,
    input  wire signed [PW-1:0] origin2_p,
    input  wire signed [PW-1:0] origin2_q,

    // Fetches of both references, burst offset within the slot
    output wire                 fetch1_valid,
    input  wire                 fetch1_ready,
    output wire                 fetch2_valid,
    input  wire                 fetch2_ready,
    output wire [15:0]          fetch_offset,
    output wire [4:0]           fetch_strip,
    output wire [10:0]          fetch_row,

    output wire                 allocate1_valid,
    output wire                 allocate2_valid,
    output wire [4:0]           allocate_strip,
    output wire [10:0]          allocate_row,

    // Progress of each reference
    output reg                  row1_done,
    output reg                  row2_done,
    output reg  [15:0]          allocated1,
    output reg  [15:0]          allocated2
);
    localparam LAST_GROUP     = WIDTH / 4 - 1;
    localparam STRIPS         = WIDTH / 64;
    localparam INTERVAL_LOG2  = 4;
    localparam INTERVAL_SPARE = 7;
    localparam FETCH_LOG2     = 5;
    localparam FETCH_SPARE    = 5;

    // ======================================================================
    // Row scan, four output pixels a clock
    // ======================================================================
    // Each row is scanned twice, first under map 1 and then under map 2, so
    // that one scout serves both references and still runs well ahead of the
    // one-pixel issue. The scan drains between the passes, so the pass bit
    // names the reference of everything in the pipeline.
    reg         clearing;
    reg  [8:0]  clear_address;
    reg         frame_active;
    reg         scanning;
    reg         draining;
    reg         pass;
    reg  [10:0] scan_row;
    reg  [9:0]  group;

    wire [INTERVAL_LOG2:0] interval_level;
    wire        interval_room;
    wire        drained;

    wire        issue         = scanning && interval_room;
    reg         issue_last;
    reg         row_allowed;
    wire        row_finished  = draining && drained;
    wire        row_start     = frame_active && !scanning && !draining && row_allowed;

    // row_limit only grows during a frame, so a flag one clock late is safe
    always @(posedge clk or posedge reset)
        if (reset)
            row_allowed <= 1'b0;
        else if (begin_frame)
            row_allowed <= 1'b1;
        else if (row_finished)
            row_allowed <= !pass || {1'b0, scan_row} < row_limit;
        else
            row_allowed <= {1'b0, scan_row} <= row_limit;

    always @(posedge clk or posedge reset)
        if (reset) begin
            clearing      <= 1'b0;
            clear_address <= 9'd0;
            frame_active  <= 1'b0;
            scanning      <= 1'b0;
            draining      <= 1'b0;
            pass          <= 1'b0;
            scan_row      <= 11'd0;
            group         <= 10'd0;
            issue_last    <= 1'b0;
            row1_done     <= 1'b0;
            row2_done     <= 1'b0;
        end else begin
            row1_done <= 1'b0;
            row2_done <= 1'b0;

            if (clear) begin
                clearing      <= 1'b1;
                clear_address <= 9'd0;
                frame_active  <= 1'b0;
                scanning      <= 1'b0;
                draining      <= 1'b0;
            end else if (clearing) begin
                clear_address <= clear_address + 9'd1;
                if (clear_address == 9'd511)
                    clearing <= 1'b0;
            end else if (begin_frame) begin
                frame_active <= 1'b1;
                pass         <= 1'b0;
                scan_row     <= 11'd0;
            end else if (row_start) begin
                scanning   <= 1'b1;
                group      <= 10'd0;
                issue_last <= 1'b0;
            end else if (issue) begin
                group      <= group + 10'd1;
                issue_last <= {22'd0, group} == LAST_GROUP - 1;
                if (issue_last) begin
                    scanning <= 1'b0;
                    draining <= 1'b1;
                end
            end else if (row_finished) begin
                draining  <= 1'b0;
                pass      <= !pass;
                row1_done <= !pass;
                row2_done <= pass;
                if (pass) begin
                    scan_row <= scan_row + 11'd1;
                    if ({21'd0, scan_row} == HEIGHT - 1)
                        frame_active <= 1'b0;
                end
            end
        end

    assign ready = !clearing;

    // ======================================================================
    // Source positions of the pixel group
    // ======================================================================
    // The issue is registered first because it fans out to every
    // accumulator bit.
    reg step, step_last;

    always @(posedge clk or posedge reset)
        if (reset) begin
            step      <= 1'b0;
            step_last <= 1'b0;
        end else begin
            step      <= issue;
            step_last <= issue && issue_last;
        end

    // Row starts of both maps. p and q hold m11 X + m12 Y and m21 X + m22 Y
    // in full precision, so the floor of p / 256 equals the direct
    // product's. Each pass ends by stepping its own map's row start and
    // loading the start of the other map's next pass.
    function signed [PW-1:0] wide(input signed [17:0] entry);
        wide = {{(PW - 18){entry[17]}}, entry};
    endfunction

    //
    // The map and row start of the pass are registered, so the pass bit
    // reaches no adder. The pass changes only while the scan is drained,
    // and the first step under the new pass comes three clocks later, when
    // the registered copies already follow it. A row start changes at the
    // end of its pass and is next used at the end of its next pass.
    reg  signed [PW-1:0] row1_p, row1_q, row2_p, row2_q;
    reg  signed [21:0]   row1_v, row2_v;
    reg  signed [PW-1:0] p, q;
    reg  signed [21:0]   u_base, v_base;

    reg  signed [17:0]   m11, m12, m21, m22;
    reg  signed [PW-1:0] row_p, row_q;
    reg  signed [21:0]   row_v;

    always @(posedge clk) begin
        m11   <= pass ? map2_m11 : map1_m11;
        m12   <= pass ? map2_m12 : map1_m12;
        m21   <= pass ? map2_m21 : map1_m21;
        m22   <= pass ? map2_m22 : map1_m22;
        row_p <= pass ? row2_p : row1_p;
        row_q <= pass ? row2_q : row1_q;
        row_v <= pass ? row2_v : row1_v;
    end

    wire signed [PW-1:0] row_p_next = row_p + wide(m12);
    wire signed [PW-1:0] row_q_next = row_q + wide(m22);
    wire signed [21:0]   row_v_next = row_v + 22'sd256;

    always @(posedge clk) begin
        if (begin_frame) begin
            row1_p <= origin1_p;
            row1_q <= origin1_q;
            row1_v <= {{2{map1_t2[19]}}, map1_t2};
            row2_p <= origin2_p;
            row2_q <= origin2_q;
            row2_v <= {{2{map2_t2[19]}}, map2_t2};
            p      <= origin1_p;
            q      <= origin1_q;
            u_base <= {{2{map1_t1[19]}}, map1_t1};
            v_base <= {{2{map1_t2[19]}}, map1_t2};
        end else if (step_last) begin
            if (pass) begin
                row2_p <= row_p_next;
                row2_q <= row_q_next;
                row2_v <= row_v_next;
                p      <= row1_p;
                q      <= row1_q;
                u_base <= {{2{map1_t1[19]}}, map1_t1};
                v_base <= row1_v;
            end else begin
                row1_p <= row_p_next;
                row1_q <= row_q_next;
                row1_v <= row_v_next;
                p      <= row2_p;
                q      <= row2_q;
                u_base <= {{2{map2_t1[19]}}, map2_t1};
                v_base <= row2_v;
            end
        end else if (step) begin
            p      <= p + (wide(m11) <<< 2);
            q      <= q + (wide(m21) <<< 2);
            u_base <= u_base + 22'sd1024;
        end
    end

    // First pixel of the group, and the offsets of the other three from it
    // In full precision pixel k lies k m11 beyond the first in p, so its u is
    // the first one's plus 256 k + floor(k m11 / 256), plus one when the low
    // byte of p and that of k m11 carry; v likewise without the 256 k. The
    // whole parts are taken from the map of the pass, which holds for the
    // whole pass.
    /* verilator lint_off UNUSEDSIGNAL */ // the fraction bits play no part in which rows are needed
    reg  signed [21:0] u_first, v_first;
    /* verilator lint_on UNUSEDSIGNAL */
    reg  signed [12:0] u_whole [1:3];
    reg  signed [12:0] v_whole [1:3];
    reg         [7:0]  u_part  [1:3];
    reg         [7:0]  v_part  [1:3];
    reg         [3:1]  u_carry, v_carry;

    wire signed [19:0] m11_once   = {{2{m11[17]}}, m11};
    wire signed [19:0] m21_once   = {{2{m21[17]}}, m21};
    wire signed [19:0] m11_twice  = m11_once <<< 1;
    wire signed [19:0] m21_twice  = m21_once <<< 1;
    wire signed [19:0] m11_thrice = m11_once + m11_twice;
    wire signed [19:0] m21_thrice = m21_once + m21_twice;

    wire signed [19:0] m11_times [1:3];
    wire signed [19:0] m21_times [1:3];

    assign m11_times[1] = m11_once;
    assign m11_times[2] = m11_twice;
    assign m11_times[3] = m11_thrice;
    assign m21_times[1] = m21_once;
    assign m21_times[2] = m21_twice;
    assign m21_times[3] = m21_thrice;

    integer k;

    always @(posedge clk)
        for (k = 1; k < 4; k = k + 1) begin
            u_whole[k] <= {m11_times[k][19], m11_times[k][19:8]} + {3'd0, k[1:0], 8'd0};
            v_whole[k] <= {m21_times[k][19], m21_times[k][19:8]};
            u_part[k]  <= m11_times[k][7:0];
            v_part[k]  <= m21_times[k][7:0];
        end

    // Source position plus 128 W, so that u0 is simply u_first >> 8
    always @(posedge clk) begin
        u_first <= u_base + {{(22 - (PW - 8)){p[PW-1]}}, p[PW-1:8]};
        v_first <= v_base + {{(22 - (PW - 8)){q[PW-1]}}, q[PW-1:8]};
        for (k = 1; k < 4; k = k + 1) begin
            u_carry[k] <= {1'b0, p[7:0]} + {1'b0, u_part[k]} > 9'd255;
            v_carry[k] <= {1'b0, q[7:0]} + {1'b0, v_part[k]} > 9'd255;
        end
    end

    // ======================================================================
    // Pixel group
    // ======================================================================
    reg         valid_1, last_1;

    always @(posedge clk or posedge reset)
        if (reset) begin
            valid_1 <= 1'b0;
            last_1  <= 1'b0;
        end else begin
            valid_1 <= step;
            last_1  <= step_last;
        end

    reg         valid_group, last_group;
    reg  [13:0] pixel_column [0:3];
    reg  [13:0] pixel_row    [0:3];

    always @(posedge clk or posedge reset)
        if (reset) begin
            valid_group <= 1'b0;
            last_group  <= 1'b0;
        end else begin
            valid_group <= valid_1;
            last_group  <= last_1;
        end

    always @(posedge clk) begin
        pixel_column[0] <= u_first[21:8];
        pixel_row[0]    <= v_first[21:8];
    end

    genvar lane;
    generate
        for (lane = 1; lane < 4; lane = lane + 1) begin : lanes
            /* verilator lint_off UNUSEDSIGNAL */ // bits 7:0 are the fraction
            wire [21:0] u_pixel = u_first + {{9{u_whole[lane][12]}}, u_whole[lane]} + {21'd0, u_carry[lane]};
            wire [21:0] v_pixel = v_first + {{9{v_whole[lane][12]}}, v_whole[lane]} + {21'd0, v_carry[lane]};
            /* verilator lint_on UNUSEDSIGNAL */

            always @(posedge clk) begin
                pixel_column[lane] <= u_pixel[21:8];
                pixel_row[lane]    <= v_pixel[21:8];
            end
        end
    endgenerate

    // ======================================================================
    // Pixel needs
    // ======================================================================
    reg         valid_2, last_2;
    reg  [3:0]  inside_2;
    reg  [4:0]  strip_2    [0:3];
    reg  [3:0]  straddle_2;
    reg  [10:0] row_2      [0:3];
    reg  [10:0] below_2    [0:3];
    reg  [1:0]  same_strip_2;
    reg  [1:0]  odd_above_2;

    always @(posedge clk or posedge reset)
        if (reset) begin
            valid_2 <= 1'b0;
            last_2  <= 1'b0;
        end else begin
            valid_2 <= valid_group;
            last_2  <= last_group;
        end

    // u0 + 1 lies in the next strip when u0 is the last column of a strip
    always @(posedge clk)
        for (k = 0; k < 4; k = k + 1) begin
            inside_2[k]   <= !pixel_column[k][13] && {19'd0, pixel_column[k][12:0]} <= WIDTH - 2 &&
                             !pixel_row[k][13]    && {19'd0, pixel_row[k][12:0]}    <= HEIGHT - 2;
            strip_2[k]    <= pixel_column[k][10:6];
            straddle_2[k] <= &pixel_column[k][5:0];
            row_2[k]      <= pixel_row[k][10:0];
            below_2[k]    <= pixel_row[k][10:0] + 11'd1;
        end

    // Strip and row order within each pair, for the pair stage
    always @(posedge clk)
        for (k = 0; k < 2; k = k + 1) begin
            same_strip_2[k] <= pixel_column[2 * k + 1][10:6] == pixel_column[2 * k][10:6];
            odd_above_2[k]  <= pixel_row[2 * k + 1][10:0] < pixel_row[2 * k][10:0];
        end

    // ======================================================================
    // Contributions of the two pairs to a base strip and the one after it
    // ======================================================================
    // u0 rises by at most two a pixel inside the envelope, so a pair touches
    // at most the strip of its first inside pixel and the next.
    reg         valid_pairs, last_pairs;
    reg  [1:0]  pair_base_touch, pair_next_touch;
    reg  [4:0]  pair_base_strip [0:1];
    reg  [10:0] pair_base_low   [0:1];
    reg  [10:0] pair_base_high  [0:1];
    reg  [10:0] pair_next_low   [0:1];
    reg  [10:0] pair_next_high  [0:1];
    reg         pair_same_base;

    always @(posedge clk or posedge reset)
        if (reset) begin
            valid_pairs <= 1'b0;
            last_pairs  <= 1'b0;
        end else begin
            valid_pairs <= valid_2;
            last_pairs  <= last_2;
        end

    genvar pair;
    generate
        for (pair = 0; pair < 2; pair = pair + 1) begin : pairs
            localparam EVEN = 2 * pair;
            localparam ODD  = 2 * pair + 1;

            // The odd pixel lies in the base strip when the even one is
            // outside or shares its strip
            wire [4:0]  base_strip   = inside_2[EVEN] ? strip_2[EVEN] : strip_2[ODD];
            wire        odd_in_base  = inside_2[ODD] && (!inside_2[EVEN] || same_strip_2[pair]);
            wire        even_in_next = inside_2[EVEN] && straddle_2[EVEN];
            wire        odd_in_next  = inside_2[ODD] && ((inside_2[EVEN] && !same_strip_2[pair]) || straddle_2[ODD]);

            // High ends are the lower row of the bilinear pair
            wire        odd_above    = odd_above_2[pair];
            wire [10:0] row_low      = odd_above ? row_2[ODD]     : row_2[EVEN];
            wire [10:0] row_high     = odd_above ? below_2[EVEN]  : below_2[ODD];

            always @(posedge clk) begin
                pair_base_touch[pair] <= inside_2[EVEN] || inside_2[ODD];
                pair_next_touch[pair] <= even_in_next || odd_in_next;
                pair_base_strip[pair] <= base_strip;
                pair_base_low[pair]   <= !inside_2[EVEN] ? row_2[ODD]   : odd_in_base ? row_low  : row_2[EVEN];
                pair_base_high[pair]  <= !inside_2[EVEN] ? below_2[ODD] : odd_in_base ? row_high : below_2[EVEN];
                pair_next_low[pair]   <= !even_in_next   ? row_2[ODD]   : odd_in_next ? row_low  : row_2[EVEN];
                pair_next_high[pair]  <= !even_in_next   ? below_2[ODD] : odd_in_next ? row_high : below_2[EVEN];
            end
        end
    endgenerate

    // Whether both pairs have the same base strip, for the group stage
    wire [4:0] first_base_strip  = inside_2[0] ? strip_2[0] : strip_2[1];
    wire [4:0] second_base_strip = inside_2[2] ? strip_2[2] : strip_2[3];

    always @(posedge clk)
        pair_same_base <= first_base_strip == second_base_strip;

    // ======================================================================
    // Group contribution
    // ======================================================================
    // The group spans less than five source columns, so the second pair's
    // base is the first pair's base or the strip after it, and in the latter
    // case the second pair touches nothing beyond it.
    function [10:0] lower(input [10:0] first, input [10:0] second);
        lower = second < first ? second : first;
    endfunction

    function [10:0] higher(input [10:0] first, input [10:0] second);
        higher = second > first ? second : first;
    endfunction

    wire        both_touch  = pair_base_touch[0] && pair_base_touch[1];
    wire        same_base   = pair_same_base;
    wire        first_leads = pair_base_touch[0];

    // Second pair's rows that fall in the strip after the first pair's base.
    // Each bound of the group is one of three pair bounds. The choice is
    // made from flags and from compares of the candidates with the first
    // pair's bound, all of which start from flip-flops, and the bound is
    // then an AND-OR of the three.
    wire        late_touch  = same_base ? pair_next_touch[1] : 1'b1;
    wire        next_lower  = pair_next_low[1]  < pair_next_low[0];
    wire        base_lower  = pair_base_low[1]  < pair_next_low[0];
    wire        next_higher = pair_next_high[1] > pair_next_high[0];
    wire        base_higher = pair_base_high[1] > pair_next_high[0];

    wire        low_first   = !both_touch ? first_leads :
                              pair_next_touch[0] && (!late_touch || (same_base ? !next_lower : !base_lower));
    wire        low_second  = !both_touch ? !first_leads :
                              same_base && (!pair_next_touch[0] || (late_touch && next_lower));
    wire        low_base    = both_touch && !same_base && (!pair_next_touch[0] || base_lower);
    wire        high_first  = !both_touch ? first_leads :
                              pair_next_touch[0] && (!late_touch || (same_base ? !next_higher : !base_higher));
    wire        high_second = !both_touch ? !first_leads :
                              same_base && (!pair_next_touch[0] || (late_touch && next_higher));
    wire        high_base   = both_touch && !same_base && (!pair_next_touch[0] || base_higher);

    reg         valid_3, last_3;
    reg         base_touch_3, next_touch_3;
    reg  [4:0]  base_strip_3;
    reg  [10:0] base_low_3, base_high_3, next_low_3, next_high_3;

    always @(posedge clk or posedge reset)
        if (reset) begin
            valid_3 <= 1'b0;
            last_3  <= 1'b0;
        end else begin
            valid_3 <= valid_pairs;
            last_3  <= last_pairs;
        end

    always @(posedge clk) begin
        base_touch_3 <= pair_base_touch[0] || pair_base_touch[1];
        base_strip_3 <= first_leads ? pair_base_strip[0] : pair_base_strip[1];
        if (!both_touch) begin
            next_touch_3 <= first_leads ? pair_next_touch[0] : pair_next_touch[1];
            base_low_3   <= first_leads ? pair_base_low[0]   : pair_base_low[1];
            base_high_3  <= first_leads ? pair_base_high[0]  : pair_base_high[1];
        end else begin
            next_touch_3 <= pair_next_touch[0] || late_touch;
            base_low_3   <= same_base ? lower(pair_base_low[0], pair_base_low[1])    : pair_base_low[0];
            base_high_3  <= same_base ? higher(pair_base_high[0], pair_base_high[1]) : pair_base_high[0];
        end

        next_low_3  <= ({11{low_first}}   & pair_next_low[0])  | ({11{low_second}}  & pair_next_low[1]) |
                       ({11{low_base}}    & pair_base_low[1]);
        next_high_3 <= ({11{high_first}}  & pair_next_high[0]) | ({11{high_second}} & pair_next_high[1]) |
                       ({11{high_base}}   & pair_base_high[1]);
    end

    // ======================================================================
    // Strip interval tracker
    // ======================================================================
    reg         current_valid;
    reg  [4:0]  current_strip;
    reg  [10:0] current_low, current_high;
    reg         following_valid;
    reg  [10:0] following_low, following_high;
    reg         flushing;

    wire        pair_touches = valid_3 && base_touch_3;
    wire        shift        = pair_touches && current_valid && base_strip_3 != current_strip;
    wire        flush_emit   = flushing && current_valid;
    wire        emit         = shift || flush_emit;

    always @(posedge clk or posedge reset)
        if (reset) begin
            current_valid   <= 1'b0;
            following_valid <= 1'b0;
            flushing        <= 1'b0;
        end else if (clear) begin
            current_valid   <= 1'b0;
            following_valid <= 1'b0;
            flushing        <= 1'b0;
        end else if (flushing) begin
            current_valid   <= following_valid;
            current_strip   <= current_strip + 5'd1;
            current_low     <= following_low;
            current_high    <= following_high;
            following_valid <= 1'b0;
            if (!current_valid)
                flushing <= 1'b0;
        end else begin
            if (pair_touches) begin
                if (!current_valid) begin
                    current_valid   <= 1'b1;
                    current_strip   <= base_strip_3;
                    current_low     <= base_low_3;
                    current_high    <= base_high_3;
                    following_valid <= next_touch_3;
                    following_low   <= next_low_3;
                    following_high  <= next_high_3;
                end else if (!shift) begin
                    current_low  <= lower(current_low, base_low_3);
                    current_high <= higher(current_high, base_high_3);
                    if (next_touch_3) begin
                        following_valid <= 1'b1;
                        following_low   <= following_valid ? lower(following_low, next_low_3)    : next_low_3;
                        following_high  <= following_valid ? higher(following_high, next_high_3) : next_high_3;
                    end
                end else begin
                    current_strip   <= base_strip_3;
                    current_low     <= following_valid ? lower(following_low, base_low_3)    : base_low_3;
                    current_high    <= following_valid ? higher(following_high, base_high_3) : base_high_3;
                    following_valid <= next_touch_3;
                    following_low   <= next_low_3;
                    following_high  <= next_high_3;
                end
            end
            if (valid_3 && last_3)
                flushing <= 1'b1;
        end

    wire                     interval_valid;
    wire [26:0]              interval_data;
    wire                     interval_pop;

    mtd_seg_front_fifo #(.WIDTH(27), .DEPTH_LOG2(INTERVAL_LOG2), .SPARE(INTERVAL_SPARE)) intervals (
        .clk       (clk),
        .reset     (reset),
        .push      (emit),
        .push_data ({current_strip, current_low, current_high}),
        .pop       (interval_pop),
        .out_valid (interval_valid),
        .out_data  (interval_data),
        .level     (interval_level),
        .room      (interval_room)
    );

    // ======================================================================
    // Fetch issuer
    // ======================================================================
    wire        fetch_room;

    reg         generating;
    reg  [4:0]  generate_strip;
    reg  [10:0] generate_row, generate_high;
    reg         probe_valid;
    reg  [4:0]  probe_strip;
    reg  [10:0] probe_row;

    wire        inject     = fetch_room && (generating || interval_valid);

    wire [4:0]  interval_strip = interval_data[26:22];
    wire [10:0] interval_low   = interval_data[21:11];
    wire [10:0] interval_high  = interval_data[10:0];

    assign interval_pop = inject && !generating;

    always @(posedge clk or posedge reset)
        if (reset) begin
            generating  <= 1'b0;
            probe_valid <= 1'b0;
        end else begin
            probe_valid <= inject;
            if (inject && generating) begin
                generate_row <= generate_row + 11'd1;
                if (generate_row == generate_high)
                    generating <= 1'b0;
            end else if (inject) begin
                generating     <= interval_low != interval_high;
                generate_strip <= interval_strip;
                generate_row   <= interval_low + 11'd1;
                generate_high  <= interval_high;
            end
        end

    always @(posedge clk)
        if (inject) begin
            probe_strip <= generating ? generate_strip : interval_strip;
            probe_row   <= generating ? generate_row   : interval_low;
        end

    // Tag table, a valid bit and row / 8 for every reference, strip and
    // ring slot
    (* no_rw_check *)
    reg  [8:0]  tags [0:511];
    reg  [8:0]  tag_read;
    reg  [8:0]  tag_registered;
    reg         lookup_valid;
    reg  [4:0]  lookup_strip;
    reg  [10:0] lookup_row;
    reg         compare_valid;
    reg  [4:0]  compare_strip;
    reg  [10:0] compare_row;

    wire [8:0]  compare_address = {pass, compare_strip, compare_row[2:0]};

    // The RAM output is registered before the compare, so a tag written in
    // either of the two previous clocks is not seen. Probes that close never
    // share a slot: an interval holds at most eight rows, the next interval
    // is the next strip, and a row's probes drain before the next row.
    wire        stored_hit = tag_registered[8] && tag_registered[7:0] == compare_row[10:3];
    wire        miss       = compare_valid && !stored_hit;

    wire        tag_write         = clearing || miss;
    wire [8:0]  tag_write_address = clearing ? clear_address : compare_address;
    wire [8:0]  tag_write_data    = clearing ? 9'd0 : {1'b1, compare_row[10:3]};

    always @(posedge clk) begin
        if (tag_write)
            tags[tag_write_address] <= tag_write_data;
        tag_read       <= tags[{pass, probe_strip, probe_row[2:0]}];
        tag_registered <= tag_read;
    end

    always @(posedge clk or posedge reset)
        if (reset) begin
            lookup_valid  <= 1'b0;
            compare_valid <= 1'b0;
        end else begin
            lookup_valid  <= probe_valid;
            compare_valid <= lookup_valid;
        end

    always @(posedge clk) begin
        lookup_strip  <= probe_strip;
        lookup_row    <= probe_row;
        compare_strip <= lookup_strip;
        compare_row   <= lookup_row;
    end

    assign allocate1_valid = miss && !pass;
    assign allocate2_valid = miss && pass;
    assign allocate_strip  = compare_strip;
    assign allocate_row    = compare_row;

    // Burst offset row * STRIPS + strip, from shifted copies of the row
    function [15:0] times_strips(input [10:0] row);
        integer position;
        begin
            times_strips = 16'd0;
            for (position = 0; position < 6; position = position + 1)
                if (((STRIPS >> position) & 1) != 0)
                    times_strips = times_strips + ({5'd0, row} << position);
        end
    endfunction

    reg         push_valid;
    reg  [4:0]  push_strip;
    reg  [10:0] push_row;
    reg  [15:0] push_row_base;

    always @(posedge clk or posedge reset)
        if (reset)
            push_valid <= 1'b0;
        else
            push_valid <= miss;

    always @(posedge clk) begin
        push_strip    <= compare_strip;
        push_row      <= compare_row;
        push_row_base <= times_strips(compare_row);
    end

    always @(posedge clk or posedge reset)
        if (reset) begin
            allocated1 <= 16'd0;
            allocated2 <= 16'd0;
        end else if (clear) begin
            allocated1 <= 16'd0;
            allocated2 <= 16'd0;
        end else if (push_valid) begin
            if (pass)
                allocated2 <= allocated2 + 16'd1;
            else
                allocated1 <= allocated1 + 16'd1;
        end

    // Fetches of both references share the queue, each entry marked with
    // its reference. The head is held in a register, so that the router's
    // choice starts from flip-flops and not from the queue's RAM.
    wire        queue_valid;
    wire [32:0] queue_data;
    reg         head_valid;
    reg  [32:0] head_data;

    wire        head_taken = (fetch1_valid && fetch1_ready) || (fetch2_valid && fetch2_ready);
    wire        head_load  = queue_valid && (!head_valid || head_taken);

    /* verilator lint_off PINCONNECTEMPTY */ // the registered room flag replaces the level
    mtd_seg_front_fifo #(.WIDTH(33), .DEPTH_LOG2(FETCH_LOG2), .SPARE(FETCH_SPARE)) fetches (
        .clk       (clk),
        .reset     (reset),
        .push      (push_valid),
        .push_data ({pass, push_row_base + {11'd0, push_strip}, push_strip, push_row}),
        .pop       (head_load),
        .out_valid (queue_valid),
        .out_data  (queue_data),
        .level     (),
        .room      (fetch_room)
    );
    /* verilator lint_on PINCONNECTEMPTY */

    always @(posedge clk or posedge reset)
        if (reset)
            head_valid <= 1'b0;
        else if (head_load)
            head_valid <= 1'b1;
        else if (head_taken)
            head_valid <= 1'b0;

    always @(posedge clk)
        if (head_load)
            head_data <= queue_data;

    assign fetch1_valid = head_valid && !head_data[32];
    assign fetch2_valid = head_valid && head_data[32];
    assign fetch_offset = head_data[31:16];
    assign fetch_strip  = head_data[15:11];
    assign fetch_row    = head_data[10:0];

    // Two terms of the drain test are registered from next values. Each
    // stage of the group pipeline takes the one before it, so all of them
    // are clear next clock when the issue and every stage but the last are
    // clear now. The interval flag follows the FIFO's pushes and pops.
    reg scan_quiet;
    reg intervals_empty;

    always @(posedge clk or posedge reset)
        if (reset) begin
            scan_quiet      <= 1'b1;
            intervals_empty <= 1'b1;
        end else begin
            scan_quiet <= !issue && !step && !valid_1 && !valid_group && !valid_2 && !valid_pairs;
            if (emit && !interval_pop)
                intervals_empty <= 1'b0;
            else if (!emit && interval_pop)
                intervals_empty <= interval_level == 1;
        end

    assign drained = scan_quiet && intervals_empty && !flushing && !generating && !probe_valid &&
                     !lookup_valid && !compare_valid && !push_valid;

`ifndef SYNTHESIS
    // ======================================================================
    // Envelope checks
    // ======================================================================
    reg       recent_write, older_write;
    reg [8:0] recent_address, older_address;

    always @(posedge clk) begin
        recent_write   <= miss;
        recent_address <= compare_address;
        older_write    <= recent_write;
        older_address  <= recent_address;
    end

    always @(posedge clk) begin
        if (!reset && (scan_quiet != (!step && !valid_1 && !valid_group && !valid_2 && !valid_pairs && !valid_3) ||
                       intervals_empty != (interval_level == 0)))
            $display("ERROR %m: registered drain terms disagree with the pipeline at %0t", $time);
        if (pair_touches && current_valid && !flushing &&
            base_strip_3 != current_strip && base_strip_3 != current_strip + 5'd1)
            $display("ERROR %m: strip %0d follows strip %0d at %0t",
                     base_strip_3, current_strip, $time);
        if (compare_valid && ((recent_write && recent_address == compare_address) ||
                              (older_write && older_address == compare_address)))
            $display("ERROR %m: tag slot %0d probed within two clocks of its write at %0t",
                     compare_address, $time);
        if (emit && current_high - current_low > 11'd7)
            $display("ERROR %m: strip %0d needs rows %0d to %0d at %0t",
                     current_strip, current_low, current_high, $time);
    end
`endif
endmodule

`default_nettype wire
