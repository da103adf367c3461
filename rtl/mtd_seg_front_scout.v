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
    input  wire                 reset,

    // Job
    input  wire                 clear,
    output wire                 ready,
    input  wire                 begin_frame,
    input  wire [11:0]          row_limit,

    input  wire signed [17:0]   m11,
    input  wire signed [17:0]   m12,
    input  wire signed [17:0]   m21,
    input  wire signed [17:0]   m22,
    input  wire signed [19:0]   t1,
    input  wire signed [19:0]   t2,
    input  wire signed [PW-1:0] origin_p,
    input  wire signed [PW-1:0] origin_q,

    // Fetches, burst offset within the slot
    output wire                 fetch_valid,
    input  wire                 fetch_ready,
    output wire [15:0]          fetch_offset,
    output wire [4:0]           fetch_strip,
    output wire [10:0]          fetch_row,

    output wire                 allocate_valid,
    output wire [4:0]           allocate_strip,
    output wire [10:0]          allocate_row,

    // Progress
    output reg                  row_done,
    output reg  [15:0]          allocated
);
    localparam LAST_PAIR      = WIDTH / 2 - 1;
    localparam STRIPS         = WIDTH / 64;
    localparam INTERVAL_LOG2  = 4;
    localparam INTERVAL_SPARE = 7;
    localparam FETCH_LOG2     = 5;
    localparam FETCH_SPARE    = 5;

    // ======================================================================
    // Row scan, two output pixels a clock
    // ======================================================================
    reg         clearing;
    reg  [7:0]  clear_address;
    reg         frame_active;
    reg         scanning;
    reg         draining;
    reg  [10:0] scan_row;
    reg  [9:0]  pair;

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
            row_allowed <= {1'b0, scan_row} < row_limit;
        else
            row_allowed <= {1'b0, scan_row} <= row_limit;

    always @(posedge clk or posedge reset)
        if (reset) begin
            clearing      <= 1'b0;
            clear_address <= 8'd0;
            frame_active  <= 1'b0;
            scanning      <= 1'b0;
            draining      <= 1'b0;
            scan_row      <= 11'd0;
            pair          <= 10'd0;
            issue_last    <= 1'b0;
            row_done      <= 1'b0;
        end else begin
            row_done <= 1'b0;

            if (clear) begin
                clearing      <= 1'b1;
                clear_address <= 8'd0;
                frame_active  <= 1'b0;
                scanning      <= 1'b0;
                draining      <= 1'b0;
            end else if (clearing) begin
                clear_address <= clear_address + 8'd1;
                if (clear_address == 8'd255)
                    clearing <= 1'b0;
            end else if (begin_frame) begin
                frame_active <= 1'b1;
                scan_row     <= 11'd0;
            end else if (row_start) begin
                scanning   <= 1'b1;
                pair       <= 10'd0;
                issue_last <= 1'b0;
            end else if (issue) begin
                pair       <= pair + 10'd1;
                issue_last <= {22'd0, pair} == LAST_PAIR - 1;
                if (issue_last) begin
                    scanning <= 1'b0;
                    draining <= 1'b1;
                end
            end else if (row_finished) begin
                draining <= 1'b0;
                row_done <= 1'b1;
                scan_row <= scan_row + 11'd1;
                if ({21'd0, scan_row} == HEIGHT - 1)
                    frame_active <= 1'b0;
            end
        end

    assign ready = !clearing;

    // Source positions of the pixel pair
    // The issue is registered first because it fans out to every
    // accumulator bit of both lanes.
    reg step, step_last;

    always @(posedge clk or posedge reset)
        if (reset) begin
            step      <= 1'b0;
            step_last <= 1'b0;
        end else begin
            step      <= issue;
            step_last <= issue && issue_last;
        end

    /* verilator lint_off UNUSEDSIGNAL */ // the fraction bits play no part in which rows are needed
    wire signed [21:0] u_even, v_even, u_odd, v_odd;
    /* verilator lint_on UNUSEDSIGNAL */

    mtd_seg_front_coord #(.LANES(2), .LANE(0), .PW(PW)) coord_even (
        .clk         (clk),
        .begin_frame (begin_frame),
        .advance     (step && !step_last),
        .next_row    (step_last),
        .m11         (m11),
        .m12         (m12),
        .m21         (m21),
        .m22         (m22),
        .t1          (t1),
        .t2          (t2),
        .origin_p    (origin_p),
        .origin_q    (origin_q),
        .u_value     (u_even),
        .v_value     (v_even)
    );

    mtd_seg_front_coord #(.LANES(2), .LANE(1), .PW(PW)) coord_odd (
        .clk         (clk),
        .begin_frame (begin_frame),
        .advance     (step && !step_last),
        .next_row    (step_last),
        .m11         (m11),
        .m12         (m12),
        .m21         (m21),
        .m22         (m22),
        .t1          (t1),
        .t2          (t2),
        .origin_p    (origin_p),
        .origin_q    (origin_q),
        .u_value     (u_odd),
        .v_value     (v_odd)
    );

    // ======================================================================
    // Pixel needs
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

    wire [13:0] column_even = u_even[21:8];
    wire [13:0] column_odd  = u_odd[21:8];
    wire [13:0] row_even    = v_even[21:8];
    wire [13:0] row_odd     = v_odd[21:8];

    wire inside_even = !column_even[13] && {19'd0, column_even[12:0]} <= WIDTH - 2 &&
                       !row_even[13]    && {19'd0, row_even[12:0]}    <= HEIGHT - 2;
    wire inside_odd  = !column_odd[13]  && {19'd0, column_odd[12:0]}  <= WIDTH - 2 &&
                       !row_odd[13]     && {19'd0, row_odd[12:0]}     <= HEIGHT - 2;

    reg         valid_2, last_2;
    reg         inside_even_2, inside_odd_2;
    reg  [4:0]  strip_even_2, strip_odd_2;
    reg         straddle_even_2, straddle_odd_2;
    reg  [10:0] row_even_2, row_odd_2;
    reg  [10:0] below_even_2, below_odd_2;

    always @(posedge clk or posedge reset)
        if (reset) begin
            valid_2 <= 1'b0;
            last_2  <= 1'b0;
        end else begin
            valid_2 <= valid_1;
            last_2  <= last_1;
        end

    // u0 + 1 lies in the next strip when u0 is the last column of a strip
    always @(posedge clk) begin
        inside_even_2   <= inside_even;
        inside_odd_2    <= inside_odd;
        strip_even_2    <= column_even[10:6];
        strip_odd_2     <= column_odd[10:6];
        straddle_even_2 <= &column_even[5:0];
        straddle_odd_2  <= &column_odd[5:0];
        row_even_2      <= row_even[10:0];
        row_odd_2       <= row_odd[10:0];
        below_even_2    <= row_even[10:0] + 11'd1;
        below_odd_2     <= row_odd[10:0] + 11'd1;
    end

    // ======================================================================
    // Pair contribution to the base strip and the one after it
    // ======================================================================
    // u0 rises by at most two a pixel inside the envelope, so the pair
    // touches at most the strip of its first inside pixel and the next.
    wire [4:0]  base_strip   = inside_even_2 ? strip_even_2 : strip_odd_2;
    wire        odd_in_base  = inside_odd_2 && strip_odd_2 == base_strip;
    wire        even_in_next = inside_even_2 && straddle_even_2;
    wire        odd_in_next  = inside_odd_2 && (strip_odd_2 != base_strip || straddle_odd_2);

    // High ends are the lower row of the bilinear pair
    wire        odd_above    = row_odd_2 < row_even_2;
    wire [10:0] row_low      = odd_above ? row_odd_2    : row_even_2;
    wire [10:0] row_high     = odd_above ? below_even_2 : below_odd_2;

    wire [10:0] base_low     = !inside_even_2 ? row_odd_2   : odd_in_base ? row_low  : row_even_2;
    wire [10:0] base_high    = !inside_even_2 ? below_odd_2 : odd_in_base ? row_high : below_even_2;
    wire [10:0] next_low     = !even_in_next  ? row_odd_2   : odd_in_next ? row_low  : row_even_2;
    wire [10:0] next_high    = !even_in_next  ? below_odd_2 : odd_in_next ? row_high : below_even_2;

    reg         valid_3, last_3;
    reg         base_touch_3, next_touch_3;
    reg  [4:0]  base_strip_3;
    reg  [10:0] base_low_3, base_high_3, next_low_3, next_high_3;

    always @(posedge clk or posedge reset)
        if (reset) begin
            valid_3 <= 1'b0;
            last_3  <= 1'b0;
        end else begin
            valid_3 <= valid_2;
            last_3  <= last_2;
        end

    always @(posedge clk) begin
        base_touch_3 <= inside_even_2 || inside_odd_2;
        next_touch_3 <= even_in_next || odd_in_next;
        base_strip_3 <= base_strip;
        base_low_3   <= base_low;
        base_high_3  <= base_high;
        next_low_3   <= next_low;
        next_high_3  <= next_high;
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

    function [10:0] lower(input [10:0] first, input [10:0] second);
        lower = second < first ? second : first;
    endfunction

    function [10:0] higher(input [10:0] first, input [10:0] second);
        higher = second > first ? second : first;
    endfunction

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

    // Tag table, a valid bit and row / 8 for every strip and ring slot
    (* no_rw_check *)
    reg  [8:0]  tags [0:255];
    reg  [8:0]  tag_read;
    reg  [8:0]  tag_registered;
    reg         lookup_valid;
    reg  [4:0]  lookup_strip;
    reg  [10:0] lookup_row;
    reg         compare_valid;
    reg  [4:0]  compare_strip;
    reg  [10:0] compare_row;

    wire [7:0]  compare_address = {compare_strip, compare_row[2:0]};

    // The RAM output is registered before the compare, so a tag written in
    // either of the two previous clocks is not seen. Probes that close never
    // share a slot: an interval holds at most eight rows, the next interval
    // is the next strip, and a row's probes drain before the next row.
    wire        stored_hit = tag_registered[8] && tag_registered[7:0] == compare_row[10:3];
    wire        miss       = compare_valid && !stored_hit;

    wire        tag_write         = clearing || miss;
    wire [7:0]  tag_write_address = clearing ? clear_address : compare_address;
    wire [8:0]  tag_write_data    = clearing ? 9'd0 : {1'b1, compare_row[10:3]};

    always @(posedge clk) begin
        if (tag_write)
            tags[tag_write_address] <= tag_write_data;
        tag_read       <= tags[{probe_strip, probe_row[2:0]}];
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

    assign allocate_valid = miss;
    assign allocate_strip = compare_strip;
    assign allocate_row   = compare_row;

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
        if (reset)
            allocated <= 16'd0;
        else if (clear)
            allocated <= 16'd0;
        else if (push_valid)
            allocated <= allocated + 16'd1;

    wire [31:0] fetch_data;

    /* verilator lint_off PINCONNECTEMPTY */ // the registered room flag replaces the level
    mtd_seg_front_fifo #(.WIDTH(32), .DEPTH_LOG2(FETCH_LOG2), .SPARE(FETCH_SPARE)) fetches (
        .clk       (clk),
        .reset     (reset),
        .push      (push_valid),
        .push_data ({push_row_base + {11'd0, push_strip}, push_strip, push_row}),
        .pop       (fetch_valid && fetch_ready),
        .out_valid (fetch_valid),
        .out_data  (fetch_data),
        .level     (),
        .room      (fetch_room)
    );
    /* verilator lint_on PINCONNECTEMPTY */

    assign fetch_offset = fetch_data[31:16];
    assign fetch_strip  = fetch_data[15:11];
    assign fetch_row    = fetch_data[10:0];

    assign drained = !step && !valid_1 && !valid_2 && !valid_3 && !flushing &&
                     interval_level == 0 && !generating && !probe_valid &&
                     !lookup_valid && !compare_valid && !push_valid;

`ifndef SYNTHESIS
    // ======================================================================
    // Envelope checks
    // ======================================================================
    reg       recent_write, older_write;
    reg [7:0] recent_address, older_address;

    always @(posedge clk) begin
        recent_write   <= miss;
        recent_address <= compare_address;
        older_write    <= recent_write;
        older_address  <= recent_address;
    end

    always @(posedge clk) begin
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
