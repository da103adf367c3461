// ---------------------------------------------------------------------------
// mtd_video_select.v   frame and boxes shown by video out
// ---------------------------------------------------------------------------
`default_nettype none

module mtd_video_select (
    input  wire         clk,
    input  wire         reset,

    // detection payloads of the shown channel, as they leave for Ethernet
    input  wire         payload_take,
    input  wire [31:0]  payload_data,
    input  wire         payload_last,

    input  wire         channel_lost,
    input  wire         newest_good_valid,
    input  wire [15:0]  newest_good_tag,

    input  wire         vid_clk,
    input  wire         vid_reset,
    output wire         show_valid,
    output wire [15:0]  show_tag,
    output wire [4:0]   show_count,
    output wire [351:0] show_boxes
);

    // =======================================================================
    // Payload capture
    // =======================================================================

    reg  [7:0]   word_index;
    reg  [15:0]  list_tag;
    reg          list_segmented;
    reg  [6:0]   list_count;
    reg  [351:0] list_boxes;
    reg  [21:0]  corner;
    reg  [7:0]   box_select;
    reg          publish;
    reg          list_valid;
    reg  [15:0]  held_tag;
    reg  [4:0]   held_count;
    reg  [351:0] held_boxes;
    integer      b;

    // Boxes are written through a one-hot pointer, and a list is published
    // one clock after its last word, when its last box is in place.
    always @(posedge clk or posedge reset)
        if (reset) begin
            word_index     <= 8'd0;
            list_tag       <= 16'd0;
            list_segmented <= 1'b0;
            list_count     <= 7'd0;
            list_boxes     <= 352'd0;
            corner         <= 22'd0;
            box_select     <= 8'd1;
            publish        <= 1'b0;
            list_valid     <= 1'b0;
            held_tag       <= 16'd0;
            held_count     <= 5'd0;
            held_boxes     <= 352'd0;
        end else begin
            publish <= payload_take && payload_last;
            if (publish) begin
                list_valid <= list_segmented;
                held_tag   <= list_tag;
                held_count <= list_count > 7'd8 ? 5'd8 : list_count[4:0];
                held_boxes <= list_boxes;
            end

            if (payload_take) begin
                word_index <= payload_last ? 8'd0 : word_index + 8'd1;
                if (word_index == 8'd1) begin
                    list_segmented <= payload_data[17];
                    list_tag       <= payload_data[15:0];
                end
                if (word_index == 8'd3)
                    list_count <= payload_data[22:16];
                if (word_index < 8'd12)
                    box_select <= 8'd1;
                else if (!word_index[0])
                    corner <= {payload_data[10:0], payload_data[26:16]};
                else begin
                    for (b = 0; b < 8; b = b + 1)
                        if (box_select[b])
                            list_boxes[b*44 +: 44] <= {payload_data[10:0], payload_data[26:16], corner};
                    box_select <= {box_select[6:0], 1'b0};
                end
            end
        end

    wire unused_bits = &{1'b0, payload_data[31:27], payload_data[15:11]};

    // =======================================================================
    // Choice
    // =======================================================================
    // The frame of the newest segmented list is shown with its boxes. A lost
    // channel, or a newest list that was not segmented, shows the newest good
    // frame without boxes.

    wire         use_list     = list_valid && !channel_lost;
    wire         choice_valid = use_list || newest_good_valid;
    wire [15:0]  choice_tag   = use_list ? held_tag : newest_good_tag;
    wire [4:0]   choice_count = use_list ? held_count : 5'd0;
    wire [373:0] choice       = {choice_valid, choice_tag, choice_count, held_boxes};
    wire         ready;
    reg  [17:0]  last_state;
    reg          send;

    // A new choice is sent whenever a list arrives or the lost flag or the
    // newest good frame changes. A change during a transfer is sent next.
    wire [17:0] state  = {channel_lost, newest_good_valid, newest_good_tag};
    wire        change = publish || (state != last_state);

    always @(posedge clk or posedge reset)
        if (reset) begin
            last_state <= 18'd0;
            send       <= 1'b1;
        end else begin
            last_state <= state;
            if (change)
                send <= 1'b1;
            else if (send && ready)
                send <= 1'b0;
        end


    // =======================================================================
    // Crossing to the video clock
    // =======================================================================

    wire         arrived;
    wire [373:0] arrived_data;
    reg  [373:0] shown;

    mtd_handshake #(.WIDTH(374)) crossing (
        .src_clk   (clk),
        .src_reset (reset),
        .src_valid (send),
        .src_ready (ready),
        .src_data  (choice),
        .dst_clk   (vid_clk),
        .dst_reset (vid_reset),
        .dst_valid (arrived),
        .dst_data  (arrived_data)
    );

    always @(posedge vid_clk or posedge vid_reset)
        if (vid_reset)
            shown <= 374'd0;
        else if (arrived)
            shown <= arrived_data;

    assign show_valid = shown[373];
    assign show_tag   = shown[372:357];
    assign show_count = shown[356:352];
    assign show_boxes = shown[351:0];

endmodule


// ===========================================================================
// Newest good frame, pixel to system clock
// ===========================================================================

module mtd_video_good_crossing (
    input  wire        pix_clk,
    input  wire        pix_reset,
    input  wire        valid,
    input  wire [15:0] tag,
    input  wire        sys_clk,
    input  wire        sys_reset,
    output reg         sys_valid,
    output reg  [15:0] sys_tag
);
    reg  [16:0] sent;
    wire        ready;
    wire        arrived;
    wire [16:0] arrived_data;
    wire        send = ({valid, tag} != sent);

    always @(posedge pix_clk or posedge pix_reset)
        if (pix_reset)
            sent <= 17'd0;
        else if (send && ready)
            sent <= {valid, tag};

    mtd_handshake #(.WIDTH(17)) crossing (
        .src_clk   (pix_clk),
        .src_reset (pix_reset),
        .src_valid (send),
        .src_ready (ready),
        .src_data  ({valid, tag}),
        .dst_clk   (sys_clk),
        .dst_reset (sys_reset),
        .dst_valid (arrived),
        .dst_data  (arrived_data)
    );

    always @(posedge sys_clk or posedge sys_reset)
        if (sys_reset) begin
            sys_valid <= 1'b0;
            sys_tag   <= 16'd0;
        end else if (arrived) begin
            sys_valid <= arrived_data[16];
            sys_tag   <= arrived_data[15:0];
        end
endmodule

`default_nettype wire
