// ---------------------------------------------------------------------------
// mtd_video_select.v   frame and boxes shown by video out
// ---------------------------------------------------------------------------
`default_nettype none

module mtd_video_select (
    input  wire         clk,
    input  wire         reset,
    input  wire         layout_b,
    input  wire         channel_select,

    // detection payloads of both channels, as they are handed on
    input  wire [1:0]   payload_valid,
    input  wire [1:0]   payload_take,
    input  wire [63:0]  payload_data,
    input  wire [1:0]   payload_last,

    input  wire [1:0]   channel_lost,
    input  wire [1:0]   newest_good_valid,
    input  wire [31:0]  newest_good_tag,

    // choice, taken at each video start of frame
    input  wire         vid_clk,
    input  wire         vid_reset,
    input  wire         take,
    output wire         show_valid,
    output wire         show_channel,
    output wire [15:0]  show_tag,
    output wire [6:0]   show_count,

    // box table of the shown list, one clock read latency
    input  wire [6:0]   box_address,
    output reg  [21:0]  box_corner
);

    // =======================================================================
    // Payload input stage
    // =======================================================================

    reg  [1:0]  in_valid;
    reg  [1:0]  in_take;
    reg  [63:0] in_data;
    reg  [1:0]  in_last;

    always @(posedge clk or posedge reset)
        if (reset) begin
            in_valid <= 2'b00;
            in_take  <= 2'b00;
        end else begin
            in_valid <= payload_valid;
            in_take  <= payload_take;
        end

    always @(posedge clk) begin
        in_data <= payload_data;
        in_last <= payload_last;
    end

    // A channel is between payloads once its source has dropped valid or
    // passed a last word. Both start as mid-payload, so a reset in the
    // middle of a payload never takes its remaining words for a new list.
    reg [1:0] in_payload;
    integer   c;

    always @(posedge clk or posedge reset)
        if (reset)
            in_payload <= 2'b11;
        else
            for (c = 0; c < 2; c = c + 1)
                if (!in_valid[c])
                    in_payload[c] <= 1'b0;
                else if (in_take[c])
                    in_payload[c] <= !in_last[c];

    // The channel choice and the loss flags are registered on arrival,
    // because the register file and the health units lie in the host region.
    reg        select_in;
    reg  [1:0] lost_in;

    always @(posedge clk or posedge reset)
        if (reset) begin
            select_in <= 1'b0;
            lost_in   <= 2'b00;
        end else begin
            select_in <= channel_select;
            lost_in   <= channel_lost;
        end

    // =======================================================================
    // List capture, one channel at a time
    // =======================================================================
    // A list becomes a header record at word 11 and one record per box
    // corner from word 12 on. The record that carries the last word is
    // marked, which completes the list on the video side.
    //
    // The watched channel is a register loaded from the next capture state,
    // with a copy for the word multiplexer, and the word index carries
    // registered flags for the words that it decodes, so every load starts
    // from a few registers. The index and its flags are kept at zero between
    // lists. The layout input is fixed for an image.

    reg         capturing;
    reg         watched;
    wire        watched_word;
    reg  [7:0]  word_index;
    reg         at_first;
    reg         at_tag;
    reg         at_header;
    reg         at_corner;
    reg         skip;
    reg  [15:0] list_tag;
    reg         list_segmented;
    reg         push;
    reg  [24:0] record;
    reg         nearly_full;
    wire        fifo_full;
    wire [7:0]  write_level;

    wire        wanted      = layout_b & select_in;
    wire        wanted_next = layout_b & channel_select;
    wire [31:0] word        = watched_word ? in_data[63:32] : in_data[31:0];
    wire        last        = in_last[watched];
    wire        listed      = at_header || at_corner;
    wire        refused     = listed && (skip || nearly_full);

    // A word is accepted when its channel hands it on and, outside a list,
    // when it starts one, and taken unless its list is aborted, which is
    // when its channel drops valid.
    wire        accept      = in_take[watched] && (capturing || !in_payload[watched]);
    wire        take_word   = in_take[watched] && (capturing ? in_valid[watched] : !in_payload[watched]);
    wire        holding     = capturing && in_valid[watched];
    wire        capture_on  = take_word ? !last : holding;

    always @(posedge clk or posedge reset)
        if (reset) begin
            capturing    <= 1'b0;
            watched      <= 1'b0;
            word_index   <= 8'd0;
            at_first     <= 1'b1;
            at_tag       <= 1'b0;
            at_header    <= 1'b0;
            at_corner    <= 1'b0;
            skip         <= 1'b0;
            push         <= 1'b0;
        end else begin
            capturing    <= capture_on;
            watched      <= capture_on ? watched : wanted_next;
            push         <= take_word && listed && !refused;

            if (!capture_on) begin
                word_index <= 8'd0;
                at_first   <= 1'b1;
                at_tag     <= 1'b0;
                at_header  <= 1'b0;
                at_corner  <= 1'b0;
            end else if (take_word) begin
                word_index <= (word_index == 8'd255) ? word_index : word_index + 8'd1;
                at_first   <= 1'b0;
                at_tag     <= at_first;
                at_header  <= word_index == 8'd10;
                at_corner  <= listed;
            end

            // A record that finds the FIFO nearly full ends the list's
            // records, so the list is never completed on the video side.
            // The level is registered, and the margin of four records
            // covers its lag at one record a clock.
            if (accept && at_first)
                skip <= 1'b0;
            else if (accept && refused)
                skip <= 1'b1;
        end

    // copy of the watched channel for the word multiplexer
    mtd_copy #(.WIDTH(1)) word_select (
        .clk   (clk),
        .reset (reset),
        .d     (capture_on ? watched : wanted_next),
        .q     (watched_word)
    );

    // The list fields and the record have no reset. A list's tag is taken
    // at its word 1, before its header at word 11, and the record is read
    // only with push.
    always @(posedge clk)
        if (take_word) begin
            if (at_tag) begin
                list_tag       <= word[15:0];
                list_segmented <= word[17];
            end

            if (at_header)
                record <= {last, 1'b1, 1'b0, watched, list_segmented, 4'd0, list_tag};
            else
                record <= {last, 1'b0, 1'b0, word[26:16], word[10:0]};
        end

    always @(posedge clk or posedge reset)
        if (reset)
            nearly_full <= 1'b1;
        else
            nearly_full <= (write_level >= 8'd124);

    wire unused_word = &{1'b0, word[31:27]};

    // =======================================================================
    // Record crossing to the video clock
    // =======================================================================

    wire        record_empty;
    wire [24:0] record_data;
    wire [7:0]  read_level;

    // A record is pushed at most every second system clock, because a
    // payload leaves its list port no faster, and the video clock takes one
    // record a clock, so the FIFO holds a few records at most and no list
    // finds it nearly full.
    mtd_async_fifo #(
        .WIDTH      (25),
        .DEPTH_LOG2 (7)
    ) list_fifo (
        .write_clk    (clk),
        .write_reset  (reset),
        .write_enable (push),
        .write_data   (record),
        .write_full   (fifo_full),
        .write_level  (write_level),
        .read_clk     (vid_clk),
        .read_reset   (vid_reset),
        .read_enable  (1'b1),
        .read_data    (record_data),
        .read_empty   (record_empty),
        .read_level   (read_level)
    );

    wire unused_levels = &{1'b0, fifo_full, read_level};

    // =======================================================================
    // Channel state crossing to the video clock
    // =======================================================================
    // The shown channel, the loss flags and the newest good frames are sent
    // whenever one of them changes. A change during a transfer is sent next.

    wire [36:0] state = {wanted, lost_in, newest_good_valid, newest_good_tag};
    reg  [36:0] last_state;
    reg         changed;
    reg         send;
    wire        ready;

    always @(posedge clk or posedge reset)
        if (reset) begin
            last_state <= 37'd0;
            changed    <= 1'b0;
            send       <= 1'b1;
        end else begin
            last_state <= state;
            changed    <= (state != last_state);
            if (changed)
                send <= 1'b1;
            else if (send && ready)
                send <= 1'b0;
        end

    wire        arrived;
    wire [36:0] arrived_data;
    reg  [36:0] seen;

    mtd_handshake #(.WIDTH(37)) crossing (
        .src_clk   (clk),
        .src_reset (reset),
        .src_valid (send),
        .src_ready (ready),
        .src_data  (state),
        .dst_clk   (vid_clk),
        .dst_reset (vid_reset),
        .dst_valid (arrived),
        .dst_data  (arrived_data)
    );

    always @(posedge vid_clk or posedge vid_reset)
        if (vid_reset)
            seen <= 37'd0;
        else if (arrived)
            seen <= arrived_data;

    wire        seen_channel = seen[36];
    wire [1:0]  seen_lost    = seen[35:34];
    wire [1:0]  seen_good    = seen[33:32];
    wire [15:0] seen_tag1    = seen[31:16];
    wire [15:0] seen_tag0    = seen[15:0];

    // =======================================================================
    // List banks
    // =======================================================================
    // Three banks of 64 boxes: the bank on screen, the newest complete list
    // and the bank being filled. The filled bank is never the one on
    // screen, so a list arriving during a video frame leaves its boxes
    // untouched.

    function [1:0] third(input [1:0] a, input [1:0] b);
        if (a == b)
            third = (a == 2'd2) ? 2'd0 : a + 2'd1;
        else
            third = 2'd3 - a - b;
    endfunction

    wire        record_valid  = !record_empty;
    wire        record_last   = record_data[24];
    wire        record_header = record_data[23];

    reg  [1:0]  fill_bank;
    reg  [1:0]  newest_bank;
    reg  [1:0]  shown_bank;
    reg         fill_open;
    reg  [7:0]  fill_count;
    reg         fill_channel;
    reg         fill_segmented;
    reg  [15:0] fill_tag;
    reg         held;
    reg         held_channel;
    reg         held_segmented;
    reg  [15:0] held_tag;
    reg  [6:0]  held_count;

    wire [7:0]  fill_next   = record_header ? 8'd0 : fill_count + {7'd0, !fill_count[7]};
    wire        commit      = record_valid && record_last && (record_header || fill_open);
    wire        write_box   = record_valid && !record_header && fill_open && !fill_count[7];
    wire [1:0]  blocked     = seen_lost | ~seen_good;
    wire        commit_channel = record_header ? record_data[21] : fill_channel;

    always @(posedge vid_clk or posedge vid_reset)
        if (vid_reset) begin
            fill_bank      <= 2'd0;
            newest_bank    <= 2'd1;
            shown_bank     <= 2'd1;
            fill_open      <= 1'b0;
            fill_count     <= 8'd0;
            held           <= 1'b0;
            held_channel   <= 1'b0;
            held_segmented <= 1'b0;
        end else begin
            if (take)
                shown_bank <= newest_bank;

            if (record_valid) begin
                fill_count <= fill_next;
                if (record_header)
                    fill_open <= !record_last;
                else if (record_last)
                    fill_open <= 1'b0;
            end

            if (commit) begin
                held           <= !blocked[commit_channel];
                held_channel   <= commit_channel;
                held_segmented <= record_header ? record_data[20] : fill_segmented;
                newest_bank    <= fill_bank;
                fill_bank      <= third(fill_bank, take ? newest_bank : shown_bank);
            end else if (blocked[held_channel])
                held <= 1'b0;
        end

    // The fields of the list being filled and the tag and count of the held
    // list have no reset. The first are read only while fill_open is set,
    // after the header that loads them, and the second only with held.
    always @(posedge vid_clk) begin
        if (record_valid && record_header) begin
            fill_channel   <= record_data[21];
            fill_segmented <= record_data[20];
            fill_tag       <= record_data[15:0];
        end

        if (commit) begin
            held_tag   <= record_header ? record_data[15:0] : fill_tag;
            held_count <= fill_next[7:1];
        end
    end

    // box table, banks 0 to 2 of 128 corners
    (* no_rw_check *)
    reg [21:0] table_memory [0:511];

    always @(posedge vid_clk)
        if (write_box)
            table_memory[{fill_bank, fill_count[6:0]}] <= record_data[21:0];

    always @(posedge vid_clk)
        box_corner <= table_memory[{shown_bank, box_address}];

    // =======================================================================
    // Choice
    // =======================================================================

    wire        channel_now = layout_b & seen_channel;
    wire        use_list    = held && held_segmented && (held_channel == channel_now) && !seen_lost[channel_now];

    assign show_valid   = use_list || seen_good[channel_now];
    assign show_channel = channel_now;
    assign show_tag     = use_list ? held_tag : (channel_now ? seen_tag1 : seen_tag0);
    assign show_count   = use_list ? held_count : 7'd0;

    wire unused_record = &{1'b0, record_data[22]};

endmodule


// ===========================================================================
// Newest good frames, pixel to system clock
// ===========================================================================

module mtd_video_good_crossing (
    input  wire        pix_clk,
    input  wire        pix_reset,
    input  wire [1:0]  valid,
    input  wire [31:0] tag,
    input  wire        sys_clk,
    input  wire        sys_reset,
    output reg  [1:0]  sys_valid,
    output reg  [31:0] sys_tag
);
    reg  [33:0] staged;
    reg  [33:0] sent;
    wire        ready;
    wire        arrived;
    wire [33:0] arrived_data;
    wire        send = (staged != sent);
    reg         reset_seen;

    // The two frame writers lie in regions of their own, so their tags are
    // registered here before the compare and the load.
    always @(posedge pix_clk or posedge pix_reset)
        if (pix_reset)
            staged <= 34'd0;
        else
            staged <= {valid, tag};

    always @(posedge pix_clk or posedge pix_reset)
        if (pix_reset)
            sent <= 34'd0;
        else if (send && ready)
            sent <= staged;

    mtd_handshake #(.WIDTH(34), .LOAD_STAGE(1), .DST_CLEAR(1)) crossing (
        .src_clk   (pix_clk),
        .src_reset (pix_reset),
        .src_valid (send),
        .src_ready (ready),
        .src_data  (staged),
        .dst_clk   (sys_clk),
        .dst_reset (reset_seen),
        .dst_valid (arrived),
        .dst_data  (arrived_data)
    );

    // The selector runs on through a pixel reset, which would clear the
    // crossing between clock edges. The destination side of the crossing
    // and the newest good frames therefore take that reset from one
    // sampling register and clear synchronously, and the valid flags are
    // masked in the clock in which it is first seen.
    reg  [1:0] valid_held;

    initial begin
        reset_seen = 1'b1;
        valid_held = 2'b00;
        sys_tag    = 32'd0;
    end

    always @(posedge sys_clk)
        reset_seen <= sys_reset;

    always @(posedge sys_clk)
        if (reset_seen) begin
            valid_held <= 2'b00;
            sys_tag    <= 32'd0;
        end else if (arrived) begin
            valid_held <= arrived_data[33:32];
            sys_tag    <= arrived_data[31:0];
        end

    always @(*)
        sys_valid = valid_held & {2{!reset_seen}};
endmodule

`default_nettype wire
