// ---------------------------------------------------------------------------
// mtd_seg_front.v   segmenter front end: warp, strip caches, change mask
// ---------------------------------------------------------------------------
`default_nettype none
`include "mtd_defs.vh"

module mtd_seg_front #(
    parameter WIDTH         = 1920,
    parameter HEIGHT        = 1080,
    parameter CHANNEL       = 0,
    parameter SLOT_SHIFT    = 19,
    parameter CHANNEL_SHIFT = 22
) (
    input  wire                     clk,
    input  wire                     reset,

    input  wire                     motion_valid,
    input  wire [`MOTION_WIDTH-1:0] motion,

    output wire                     read_request_valid,
    input  wire                     read_request_ready,
    output wire [18:0]              read_request_address,
    input  wire                     read_data_valid,
    input  wire [31:0]              read_data,

    output reg                      job_valid,
    input  wire                     job_ready,
    output reg  [`MOTION_WIDTH-1:0] job_motion,
    output reg                      job_segmented,

    output wire                     mask_valid,
    input  wire                     mask_ready,
    output wire                     mask_bit,
    output wire                     mask_eol,
    output wire                     mask_eof
);
    localparam STRIPS       = WIDTH / 64;
    localparam FRAME_BURSTS = HEIGHT * STRIPS;
    localparam PW           = $clog2(4096 * (WIDTH / 2 + HEIGHT / 2 + 4)) + 1;
    localparam FRAME_LOG2   = 9;
    localparam MASK_LOG2    = 5;
    localparam WARP_LATENCY = 12;
    localparam ENVELOPE     = 18'd4096;

    localparam IDLE    = 2'd0;
    localparam HANDOFF = 2'd1;
    localparam SETUP   = 2'd2;
    localparam RUN     = 2'd3;

`ifndef SYNTHESIS
    initial
        if (WIDTH % 64 != 0 || WIDTH > 2048 || HEIGHT > 2047 ||
            FRAME_BURSTS > (1 << (SLOT_SHIFT - 4))) begin
            $display("ERROR %m: %0d x %0d does not fit the strip and slot layout", WIDTH, HEIGHT);
            $finish;
        end
`endif

    // ======================================================================
    // Motion records
    // ======================================================================
    // -4096 to 4095 share the sign in bits 17 to 12, and 4096 is the one
    // value above.
    function in_envelope(input [17:0] entry);
        in_envelope = &entry[17:12] || ~|entry[17:12] || entry == ENVELOPE;
    endfunction

    reg                      motion_arrived;
    reg [`MOTION_WIDTH-1:0]  motion_held;

    /* verilator lint_off UNUSEDSIGNAL */ // a record carries fields that other units use
    wire [`AFFINE_WIDTH-1:0] record_map1  = motion_held[`MOTION_MAP1];
    wire [`AFFINE_WIDTH-1:0] record_map2  = motion_held[`MOTION_MAP2];
    wire [`AFFINE_WIDTH-1:0] map1         = job_motion[`MOTION_MAP1];
    wire [`AFFINE_WIDTH-1:0] map2         = job_motion[`MOTION_MAP2];
    wire [`CFG_WIDTH-1:0]    job_config   = job_motion[`MOTION_CONFIG];
    wire [15:0]              job_tag      = job_motion[`MOTION_TAG];
    /* verilator lint_on UNUSEDSIGNAL */

    wire record_segmented = motion_held[`MOTION_DISTANCE] != 3'd0 &&
                            in_envelope(record_map1[`AFFINE_M11]) && in_envelope(record_map1[`AFFINE_M12]) &&
                            in_envelope(record_map1[`AFFINE_M21]) && in_envelope(record_map1[`AFFINE_M22]) &&
                            in_envelope(record_map2[`AFFINE_M11]) && in_envelope(record_map2[`AFFINE_M12]) &&
                            in_envelope(record_map2[`AFFINE_M21]) && in_envelope(record_map2[`AFFINE_M22]);

    reg                      pending_valid;
    reg [`MOTION_WIDTH-1:0]  pending_motion;
    reg                      pending_fresh;
    reg                      envelope_checked;
    reg                      envelope_held;
    reg [1:0]                state;

    wire take = state == IDLE && pending_valid;

    // One record can wait while a frame is segmented. A further record
    // before that one is taken is dropped. The record itself has no reset,
    // because it is read only while pending_valid is set.
    //
    // The front runs on through a fit reset, which clears the record's
    // valid flag between clock edges. The flag is therefore sampled in one
    // register without reset, and the record is registered beside it. The
    // crossing keeps the record through that reset, so the registered
    // record is whole.
    initial
        motion_arrived = 1'b0;

    always @(posedge clk) begin
        motion_arrived <= motion_valid;
        motion_held    <= motion;
    end

    wire pending_load = motion_arrived && (!pending_valid || take);

    always @(posedge clk or posedge reset)
        if (reset)
            pending_valid <= 1'b0;
        else if (pending_load)
            pending_valid <= 1'b1;
        else if (take)
            pending_valid <= 1'b0;

    // The envelope test of the incoming record is registered in every clock,
    // so its depth lies beside the motion input. The record is first read in
    // the clock after its load, from that register, and from a held copy
    // after that.
    always @(posedge clk or posedge reset)
        if (reset) begin
            pending_fresh    <= 1'b0;
            envelope_checked <= 1'b0;
            envelope_held    <= 1'b0;
        end else begin
            pending_fresh    <= pending_load;
            envelope_checked <= record_segmented;
            if (pending_fresh)
                envelope_held <= envelope_checked;
        end

    wire pending_segmented = pending_fresh ? envelope_checked : envelope_held;

    always @(posedge clk)
        if (pending_load)
            pending_motion <= motion_held;

`ifndef SYNTHESIS
    always @(posedge clk)
        if (motion_arrived && pending_valid && !take)
            $display("ERROR %m: motion record for tag %0d dropped, one is already waiting, at %0t",
                     motion_held[`MOTION_TAG], $time);
`endif

    // ======================================================================
    // Job sequence
    // ======================================================================
    wire signed [17:0] map1_m11 = map1[`AFFINE_M11];
    wire signed [17:0] map1_m12 = map1[`AFFINE_M12];
    wire signed [17:0] map1_m21 = map1[`AFFINE_M21];
    wire signed [17:0] map1_m22 = map1[`AFFINE_M22];
    wire signed [19:0] map1_t1  = map1[`AFFINE_T1];
    wire signed [19:0] map1_t2  = map1[`AFFINE_T2];
    wire signed [17:0] map2_m11 = map2[`AFFINE_M11];
    wire signed [17:0] map2_m12 = map2[`AFFINE_M12];
    wire signed [17:0] map2_m21 = map2[`AFFINE_M21];
    wire signed [17:0] map2_m22 = map2[`AFFINE_M22];
    wire signed [19:0] map2_t1  = map2[`AFFINE_T1];
    wire signed [19:0] map2_t2  = map2[`AFFINE_T2];

    wire [2:0]  distance        = job_motion[`MOTION_DISTANCE];
    wire [3:0]  frame_slot      = job_tag[3:0];
    wire [3:0]  reference1_slot = job_tag[3:0] - {1'b0, distance};
    wire [3:0]  reference2_slot = job_tag[3:0] - {distance, 1'b0};

    localparam [18:0] CHANNEL_BASE = CHANNEL << (CHANNEL_SHIFT - 4);

    function [18:0] slot_base(input [3:0] slot);
        slot_base = CHANNEL_BASE | ({15'd0, slot} << (SLOT_SHIFT - 4));
    endfunction

    reg  [18:0] frame_base, reference1_base, reference2_base;
    reg  [10:0] setup_count;
    reg  [1:0]  setup_phase;
    reg         scout_clear;
    reg         begin_frame;
    wire        scouts_ready;
    wire        run_done;

    // The job record has no reset. It is read here from the job on and by
    // the back end at its handshake. It loads in every idle clock, from a
    // register of the idle state, so its wide enable is a flip-flop. While
    // idle with no record waiting, the waiting record is the one last taken,
    // so the job record only changes when a record is taken, as before.
    reg idle;

    always @(posedge clk)
        if (idle)
            job_motion <= pending_motion;

    // Setup phases: subtract the X terms, subtract the Y terms, start
    always @(posedge clk or posedge reset)
        if (reset) begin
            state         <= IDLE;
            idle          <= 1'b1;
            job_valid     <= 1'b0;
            job_segmented <= 1'b0;
            setup_count   <= 11'd0;
            setup_phase   <= 2'd0;
            scout_clear   <= 1'b0;
            begin_frame   <= 1'b0;
        end else begin
            scout_clear <= 1'b0;
            begin_frame <= 1'b0;
            if (job_valid && job_ready)
                job_valid <= 1'b0;

            case (state)
                IDLE:
                    if (pending_valid) begin
                        idle          <= 1'b0;
                        job_valid     <= 1'b1;
                        job_segmented <= pending_segmented;
                        setup_count   <= 11'd0;
                        setup_phase   <= 2'd0;
                        scout_clear   <= pending_segmented;
                        state         <= pending_segmented ? SETUP : HANDOFF;
                    end
                HANDOFF:
                    if (job_valid && job_ready) begin
                        idle  <= 1'b1;
                        state <= IDLE;
                    end
                SETUP:
                    if (setup_phase == 2'd2) begin
                        if (scouts_ready) begin
                            begin_frame <= 1'b1;
                            state       <= RUN;
                        end
                    end else if ({21'd0, setup_count} == (setup_phase[0] ? HEIGHT : WIDTH) / 2 - 1) begin
                        setup_count <= 11'd0;
                        setup_phase <= setup_phase + 2'd1;
                    end else begin
                        setup_count <= setup_count + 11'd1;
                    end
                default:
                    if (run_done) begin
                        idle  <= 1'b1;
                        state <= IDLE;
                    end
            endcase
        end

    always @(posedge clk)
        if (state == SETUP && setup_phase == 2'd0) begin
            frame_base      <= slot_base(frame_slot);
            reference1_base <= slot_base(reference1_slot);
            reference2_base <= slot_base(reference2_slot);
        end

    // ======================================================================
    // Map origins
    // ======================================================================
    // m11 (-W/2) + m12 (-H/2) and the like, as W/2 subtractions of m11
    // followed by H/2 subtractions of m12.
    reg signed [PW-1:0] origin1_p, origin1_q, origin2_p, origin2_q;

    function signed [PW-1:0] origin_step(input signed [PW-1:0] sum, input signed [17:0] along_x,
                                         input signed [17:0] along_y, input second);
        origin_step = sum - (second ? {{(PW - 18){along_y[17]}}, along_y} : {{(PW - 18){along_x[17]}}, along_x});
    endfunction

    always @(posedge clk)
        if (state == IDLE) begin
            origin1_p <= {PW{1'b0}};
            origin1_q <= {PW{1'b0}};
            origin2_p <= {PW{1'b0}};
            origin2_q <= {PW{1'b0}};
        end else if (state == SETUP && setup_phase != 2'd2) begin
            origin1_p <= origin_step(origin1_p, map1_m11, map1_m12, setup_phase[0]);
            origin1_q <= origin_step(origin1_q, map1_m21, map1_m22, setup_phase[0]);
            origin2_p <= origin_step(origin2_p, map2_m11, map2_m12, setup_phase[0]);
            origin2_q <= origin_step(origin2_q, map2_m21, map2_m22, setup_phase[0]);
        end

    // ======================================================================
    // Scout
    // ======================================================================
    reg  [11:0] rows_read;
    reg  [11:0] scout_row_limit;
    wire        row_read;

    wire        fetch1_valid, fetch1_ready, fetch2_valid, fetch2_ready;
    wire [15:0] fetch_offset;
    wire [4:0]  fetch_strip;
    wire [10:0] fetch_row;
    wire        allocate1_valid, allocate2_valid;
    wire [4:0]  allocate_strip;
    wire [10:0] allocate_row;
    wire        scout1_row_done, scout2_row_done;
    wire [15:0] allocated1, allocated2;

    // One scout serves both references, a row under each map in turn at four
    // pixels a clock, so it stays ahead of an issue of one pixel a clock.
    mtd_seg_front_scout #(.WIDTH(WIDTH), .HEIGHT(HEIGHT), .PW(PW)) scout (
        .clk             (clk),
        .reset           (reset),
        .clear           (scout_clear),
        .ready           (scouts_ready),
        .begin_frame     (begin_frame),
        .row_limit       (scout_row_limit),
        .map1_m11        (map1_m11),
        .map1_m12        (map1_m12),
        .map1_m21        (map1_m21),
        .map1_m22        (map1_m22),
        .map1_t1         (map1_t1),
        .map1_t2         (map1_t2),
        .origin1_p       (origin1_p),
        .origin1_q       (origin1_q),
        .map2_m11        (map2_m11),
        .map2_m12        (map2_m12),
        .map2_m21        (map2_m21),
        .map2_m22        (map2_m22),
        .map2_t1         (map2_t1),
        .map2_t2         (map2_t2),
        .origin2_p       (origin2_p),
        .origin2_q       (origin2_q),
        .fetch1_valid    (fetch1_valid),
        .fetch1_ready    (fetch1_ready),
        .fetch2_valid    (fetch2_valid),
        .fetch2_ready    (fetch2_ready),
        .fetch_offset    (fetch_offset),
        .fetch_strip     (fetch_strip),
        .fetch_row       (fetch_row),
        .allocate1_valid (allocate1_valid),
        .allocate2_valid (allocate2_valid),
        .allocate_strip  (allocate_strip),
        .allocate_row    (allocate_row),
        .row1_done       (scout1_row_done),
        .row2_done       (scout2_row_done),
        .allocated1      (allocated1),
        .allocated2      (allocated2)
    );

    // ======================================================================
    // Read port
    // ======================================================================
    wire        frame_request_valid, frame_request_ready;
    reg  [15:0] frame_burst;
    wire        frame_word_valid;
    wire [31:0] word_data;
    wire        cache1_write, cache2_write;
    wire [4:0]  cache_strip;
    wire [10:0] cache_row;
    wire [3:0]  cache_word;
    wire        fetch1_done, fetch2_done;

    mtd_seg_front_router router (
        .clk                  (clk),
        .reset                (reset),
        .frame_base           (frame_base),
        .reference1_base      (reference1_base),
        .reference2_base      (reference2_base),
        .frame_valid          (frame_request_valid),
        .frame_ready          (frame_request_ready),
        .frame_offset         (frame_burst),
        .fetch1_valid         (fetch1_valid),
        .fetch1_ready         (fetch1_ready),
        .fetch1_offset        (fetch_offset),
        .fetch1_strip         (fetch_strip),
        .fetch1_row           (fetch_row),
        .fetch2_valid         (fetch2_valid),
        .fetch2_ready         (fetch2_ready),
        .fetch2_offset        (fetch_offset),
        .fetch2_strip         (fetch_strip),
        .fetch2_row           (fetch_row),
        .read_request_valid   (read_request_valid),
        .read_request_ready   (read_request_ready),
        .read_request_address (read_request_address),
        .read_data_valid      (read_data_valid),
        .read_data            (read_data),
        .frame_word_valid     (frame_word_valid),
        .word_data            (word_data),
        .cache1_write         (cache1_write),
        .cache2_write         (cache2_write),
        .cache_strip          (cache_strip),
        .cache_row            (cache_row),
        .cache_word           (cache_word),
        .fetch1_done          (fetch1_done),
        .fetch2_done          (fetch2_done)
    );

    // ======================================================================
    // Frame stream
    // ======================================================================
    // A frame burst is requested only when the FIFO has room for it beyond
    // every word already requested, so returned words are never refused.
    reg  [FRAME_LOG2:0] frame_reserved;
    wire                frame_out_valid;
    wire [31:0]         frame_out_data;
    wire                frame_pop;

    reg                 frame_more;
    reg                 frame_room;

    wire [15:0]         frame_burst_next    = frame_burst + {15'd0, frame_request_ready};

    // Flags for each outcome of this clock, chosen once grant and pop are known
    wire more_now         = {16'd0, frame_burst} != FRAME_BURSTS;
    wire more_after_grant = {16'd0, frame_burst} != FRAME_BURSTS - 1;
    wire room_now         = frame_reserved <= (1 << FRAME_LOG2) - 16;
    wire room_after_pop   = frame_reserved <= (1 << FRAME_LOG2) - 15;
    wire room_after_grant = frame_reserved <= (1 << FRAME_LOG2) - 32;
    wire room_after_both  = frame_reserved <= (1 << FRAME_LOG2) - 31;

    wire [FRAME_LOG2:0] reserved_after_pop   = frame_reserved - {{FRAME_LOG2{1'b0}}, 1'b1};
    wire [FRAME_LOG2:0] reserved_after_grant = frame_reserved + {{(FRAME_LOG2 - 4){1'b0}}, 5'd16};
    wire [FRAME_LOG2:0] reserved_after_both  = frame_reserved + {{(FRAME_LOG2 - 4){1'b0}}, 5'd15};

    assign frame_request_valid = state == RUN && frame_more && frame_room;

    always @(posedge clk or posedge reset)
        if (reset) begin
            frame_burst    <= 16'd0;
            frame_reserved <= {(FRAME_LOG2 + 1){1'b0}};
            frame_more     <= 1'b0;
            frame_room     <= 1'b0;
        end else if (state == SETUP) begin
            frame_burst    <= 16'd0;
            frame_reserved <= {(FRAME_LOG2 + 1){1'b0}};
            frame_more     <= 1'b1;
            frame_room     <= 1'b1;
        end else begin
            frame_burst <= frame_burst_next;
            frame_more  <= frame_request_ready ? more_after_grant : more_now;
            case ({frame_request_ready, frame_pop})
                2'b10: begin
                    frame_reserved <= reserved_after_grant;
                    frame_room     <= room_after_grant;
                end
                2'b11: begin
                    frame_reserved <= reserved_after_both;
                    frame_room     <= room_after_both;
                end
                2'b01: begin
                    frame_reserved <= reserved_after_pop;
                    frame_room     <= room_after_pop;
                end
                default: begin
                    frame_reserved <= frame_reserved;
                    frame_room     <= room_now;
                end
            endcase
        end

    /* verilator lint_off PINCONNECTEMPTY */ // the reservation count replaces level and room
    mtd_seg_front_fifo #(.WIDTH(32), .DEPTH_LOG2(FRAME_LOG2), .BLOCK_RAM(1)) frame_words (
        .clk       (clk),
        .reset     (reset),
        .push      (frame_word_valid),
        .push_data (word_data),
        .pop       (frame_pop),
        .out_valid (frame_out_valid),
        .out_data  (frame_out_data),
        .level     (),
        .room      ()
    );
    /* verilator lint_on PINCONNECTEMPTY */

    // ======================================================================
    // Row gate
    // ======================================================================
    // Row y is issued once the scout has finished it under both maps and
    // every fetch allocated up to then has returned. Allocation and return counts
    // wrap, and their difference stays far below 2^15.
    //
    // The return counts move in the clock that a fetch's last word reaches
    // the router, so the test of each count against the head marker that
    // the gate will hold next clock is registered. A head that the open
    // row itself moves is not seen for one clock, which the open row
    // covers.
    reg  [15:0] completed1, completed2;
    reg  [15:0] marker1_head, marker1_tail, marker2_head, marker2_tail;
    reg  [1:0]  marker1_count, marker2_count;
    reg         returned1, returned2;
    reg         row_open;
    reg         rows_left;
    reg  [10:0] main_x, main_y;

    wire        first_marker1 = scout1_row_done && marker1_count == 2'd0;
    wire        first_marker2 = scout2_row_done && marker2_count == 2'd0;
    wire [15:0] gate_head1    = first_marker1 ? allocated1 : marker1_head;
    wire [15:0] gate_head2    = first_marker2 ? allocated2 : marker2_head;

    /* verilator lint_off UNUSEDSIGNAL */ // only the sign of a wrapped difference matters
    wire [15:0] lag1 = completed1 - gate_head1;
    wire [15:0] lag2 = completed2 - gate_head2;
    /* verilator lint_on UNUSEDSIGNAL */
    wire        open_row = state == RUN && !row_open && rows_left &&
                           marker1_count != 2'd0 && marker2_count != 2'd0 &&
                           returned1 && returned2;

    always @(posedge clk or posedge reset)
        if (reset) begin
            completed1      <= 16'd0;
            completed2      <= 16'd0;
            returned1       <= 1'b1;
            returned2       <= 1'b1;
            rows_read       <= 12'd0;
            scout_row_limit <= 12'd1;
        end else if (state == SETUP) begin
            completed1      <= 16'd0;
            completed2      <= 16'd0;
            returned1       <= 1'b1;
            returned2       <= 1'b1;
            rows_read       <= 12'd0;
            scout_row_limit <= 12'd1;
        end else begin
            if (fetch1_done)
                completed1 <= completed1 + 16'd1;
            if (fetch2_done)
                completed2 <= completed2 + 16'd1;
            returned1       <= !lag1[15];
            returned2       <= !lag2[15];
            rows_read       <= rows_read + {11'd0, row_read};
            scout_row_limit <= rows_read + 12'd1;
        end

    always @(posedge clk or posedge reset)
        if (reset) begin
            marker1_count <= 2'd0;
            marker2_count <= 2'd0;
        end else if (state == SETUP) begin
            marker1_count <= 2'd0;
            marker2_count <= 2'd0;
        end else begin
            marker1_count <= marker1_count + {1'b0, scout1_row_done} - {1'b0, open_row};
            marker2_count <= marker2_count + {1'b0, scout2_row_done} - {1'b0, open_row};
        end

    always @(posedge clk) begin
        if (open_row)
            marker1_head <= scout1_row_done && marker1_count == 2'd1 ? allocated1 : marker1_tail;
        else if (first_marker1)
            marker1_head <= allocated1;
        if (scout1_row_done)
            marker1_tail <= allocated1;

        if (open_row)
            marker2_head <= scout2_row_done && marker2_count == 2'd1 ? allocated2 : marker2_tail;
        else if (first_marker2)
            marker2_head <= allocated2;
        if (scout2_row_done)
            marker2_tail <= allocated2;
    end

    // ======================================================================
    // Pixel issue
    // ======================================================================
    reg  [MASK_LOG2:0] outstanding;
    reg                mask_room;
    wire               issue;
    wire               mask_pop = mask_valid && mask_ready;

    wire [MASK_LOG2:0] outstanding_more  = outstanding + {{MASK_LOG2{1'b0}}, 1'b1};
    wire [MASK_LOG2:0] outstanding_fewer = outstanding - {{MASK_LOG2{1'b0}}, 1'b1};
    wire               room_if_more      = outstanding < (1 << MASK_LOG2) - 1;
    wire               room_if_same      = outstanding < (1 << MASK_LOG2);

    reg                issue_last;

    // A row is open only in RUN, because it opens in RUN and the run ends
    // only after its last row has closed, so the issue needs no state decode
    assign issue = row_open && !job_valid && frame_out_valid && mask_room;

    assign frame_pop = issue && main_x[1:0] == 2'd3;
    assign run_done  = !rows_left && outstanding == {(MASK_LOG2 + 1){1'b0}};

    always @(posedge clk or posedge reset)
        if (reset) begin
            row_open    <= 1'b0;
            rows_left   <= 1'b1;
            main_x      <= 11'd0;
            main_y      <= 11'd0;
            issue_last  <= 1'b0;
            outstanding <= {(MASK_LOG2 + 1){1'b0}};
            mask_room   <= 1'b0;
        end else begin
            case ({issue, mask_pop})
                2'b10: begin
                    outstanding <= outstanding_more;
                    mask_room   <= room_if_more;
                end
                2'b01: begin
                    outstanding <= outstanding_fewer;
                    mask_room   <= 1'b1;
                end
                default:
                    mask_room   <= room_if_same;
            endcase
            if (state == SETUP) begin
                row_open   <= 1'b0;
                rows_left  <= 1'b1;
                main_x     <= 11'd0;
                main_y     <= 11'd0;
                issue_last <= 1'b0;
            end else if (open_row) begin
                row_open <= 1'b1;
            end else if (issue) begin
                main_x     <= issue_last ? 11'd0 : main_x + 11'd1;
                issue_last <= !issue_last && {21'd0, main_x} == WIDTH - 2;
                if (issue_last) begin
                    row_open  <= 1'b0;
                    rows_left <= {21'd0, main_y} != HEIGHT - 1;
                    main_y    <= main_y + 11'd1;
                end
            end
        end

    // The first pixel of a word comes straight from the FIFO and the other
    // three from a copy of the word one clock behind, so the byte select
    // runs beside the FIFO's block RAM and not after it. The word is held
    // until its fourth pixel is issued, at least one clock after its first.
    reg  [31:8] word_copy;
    reg  [7:0]  later_pixel;

    always @(posedge clk)
        word_copy <= frame_out_data[31:8];

    always @(*)
        case (main_x[1:0])
            2'd1:    later_pixel = word_copy[15:8];
            2'd2:    later_pixel = word_copy[23:16];
            default: later_pixel = word_copy[31:24];
        endcase

    wire [7:0] pixel = main_x[1:0] == 2'd0 ? frame_out_data[7:0] : later_pixel;

    // ======================================================================
    // Warps
    // ======================================================================
    wire       warp1_valid, warp2_valid;
    wire       inside1, inside2;
    wire [7:0] value1, value2;

    /* verilator lint_off PINCONNECTEMPTY */ // one warp reports the row reads for both
    mtd_seg_front_warp #(.WIDTH(WIDTH), .HEIGHT(HEIGHT), .PW(PW)) warp1 (
        .clk            (clk),
        .reset          (reset),
        .begin_frame    (begin_frame),
        .issue          (issue),
        .issue_last     (issue_last),
        .m11            (map1_m11),
        .m12            (map1_m12),
        .m21            (map1_m21),
        .m22            (map1_m22),
        .t1             (map1_t1),
        .t2             (map1_t2),
        .origin_p       (origin1_p),
        .origin_q       (origin1_q),
        .write_valid    (cache1_write),
        .write_strip    (cache_strip),
        .write_row      (cache_row),
        .write_word     (cache_word),
        .write_data     (word_data),
        .allocate_valid (allocate1_valid),
        .allocate_strip (allocate_strip),
        .allocate_row   (allocate_row),
        .out_valid      (warp1_valid),
        .out_inside     (inside1),
        .out_value      (value1),
        .row_read       (row_read)
    );

    mtd_seg_front_warp #(.WIDTH(WIDTH), .HEIGHT(HEIGHT), .PW(PW)) warp2 (
        .clk            (clk),
        .reset          (reset),
        .begin_frame    (begin_frame),
        .issue          (issue),
        .issue_last     (issue_last),
        .m11            (map2_m11),
        .m12            (map2_m12),
        .m21            (map2_m21),
        .m22            (map2_m22),
        .t1             (map2_t1),
        .t2             (map2_t2),
        .origin_p       (origin2_p),
        .origin_q       (origin2_q),
        .write_valid    (cache2_write),
        .write_strip    (cache_strip),
        .write_row      (cache_row),
        .write_word     (cache_word),
        .write_data     (word_data),
        .allocate_valid (allocate2_valid),
        .allocate_strip (allocate_strip),
        .allocate_row   (allocate_row),
        .out_valid      (warp2_valid),
        .out_inside     (inside2),
        .out_value      (value2),
        .row_read       ()
    );
    /* verilator lint_on PINCONNECTEMPTY */

    // Frame pixel and line marks, delayed to meet the warped values
    reg [10*WARP_LATENCY-1:0] pixel_line;
    reg [WARP_LATENCY-1:0]    valid_line;

    always @(posedge clk)
        pixel_line <= {pixel_line[10*WARP_LATENCY-11:0], issue_last, issue_last && {21'd0, main_y} == HEIGHT - 1, pixel};

    always @(posedge clk or posedge reset)
        if (reset)
            valid_line <= {WARP_LATENCY{1'b0}};
        else
            valid_line <= {valid_line[WARP_LATENCY-2:0], issue};

    // ======================================================================
    // Change mask
    // ======================================================================
    wire [9:0] delayed = pixel_line[10*WARP_LATENCY-1 -: 10];
    wire [7:0] current = delayed[7:0];

    function differs(input [7:0] pixel_value, input [7:0] warped, input [7:0] limit);
        differs = {1'b0, pixel_value} > {1'b0, warped} + {1'b0, limit} ||
                  {1'b0, warped} > {1'b0, pixel_value} + {1'b0, limit};
    endfunction

    // Each reference's test is registered before the two are joined, because
    // a test is an add and a compare in series. The threshold is copied
    // beside the tests. It changes only when a job is taken, and the setup
    // phases of the job pass before its first pixel is compared.
    reg [7:0] threshold;
    reg compared;
    reg change1, change2, compared_line_end, compared_frame_end;
    reg mask_push;
    reg mask_change, mask_line_end, mask_frame_end;

    always @(posedge clk or posedge reset)
        if (reset) begin
            compared  <= 1'b0;
            mask_push <= 1'b0;
        end else begin
            compared  <= valid_line[WARP_LATENCY-1];
            mask_push <= compared;
        end

    always @(posedge clk) begin
        threshold          <= job_config[`CFG_SEG_THRESHOLD];
        change1            <= inside1 && differs(current, value1, threshold);
        change2            <= inside2 && differs(current, value2, threshold);
        compared_line_end  <= delayed[9];
        compared_frame_end <= delayed[8];

        mask_change        <= change1 && change2;
        mask_line_end      <= compared_line_end;
        mask_frame_end     <= compared_frame_end;
    end

    wire [2:0] mask_data;

    /* verilator lint_off PINCONNECTEMPTY */ // the outstanding count replaces level and room
    mtd_seg_front_fifo #(.WIDTH(3), .DEPTH_LOG2(MASK_LOG2)) mask_words (
        .clk       (clk),
        .reset     (reset),
        .push      (mask_push),
        .push_data ({mask_change, mask_line_end, mask_frame_end}),
        .pop       (mask_pop),
        .out_valid (mask_valid),
        .out_data  (mask_data),
        .level     (),
        .room      ()
    );
    /* verilator lint_on PINCONNECTEMPTY */

    // The FIFO RAM has no reset, so its output is qualified
    assign mask_bit = mask_valid && mask_data[2];
    assign mask_eol = mask_valid && mask_data[1];
    assign mask_eof = mask_valid && mask_data[0];

`ifndef SYNTHESIS
    always @(posedge clk)
        if ((warp1_valid != valid_line[WARP_LATENCY-1] || warp2_valid != warp1_valid))
            $display("ERROR %m: warp latency differs from the pixel delay at %0t", $time);

    always @(posedge clk)
        if (row_open && state != RUN)
            $display("ERROR %m: row open outside RUN at %0t", $time);
`endif
endmodule

`default_nettype wire
