// ---------------------------------------------------------------------------
// mtd_video.v   1080p30 video out with box overlay
// ---------------------------------------------------------------------------
`default_nettype none

module mtd_video (
    input  wire         clk,
    input  wire         reset,

    input  wire         layout_b,
    input  wire [10:0]  frame_width,
    input  wire [10:0]  frame_height,
    input  wire         enable,

    // frame and boxes to show, held from show_valid until the next
    input  wire         show_valid,
    input  wire [15:0]  show_tag,
    input  wire [4:0]   show_count,
    input  wire [351:0] show_boxes,

    output wire         read_request_valid,
    input  wire         read_request_ready,
    output wire [18:0]  read_request_address,
    input  wire         read_data_valid,
    input  wire [31:0]  read_data,

    output reg  [7:0]   vid_red,
    output reg  [7:0]   vid_green,
    output reg  [7:0]   vid_blue,
    output reg          vid_hsync,
    output reg          vid_vsync,
    output reg          vid_de,
    output reg  [15:0]  underflow_count
);

    // =======================================================================
    // 1080p30 timing, 2200 x 1125 at 74.25 MHz
    // =======================================================================

    localparam H_ACTIVE = 1920;
    localparam H_SYNC   = 1920 + 88;
    localparam H_BACK   = 1920 + 88 + 44;
    localparam H_TOTAL  = 2200;
    localparam V_ACTIVE = 1080;
    localparam V_SYNC   = 1080 + 4;
    localparam V_BACK   = 1080 + 4 + 5;
    localparam V_TOTAL  = 1125;

    // The counters run two pixels ahead of the output. Every flag of a
    // position is registered a clock before that position reaches the
    // output registers, and the outline compare takes one more clock, so no
    // compare starts from logic and the picture is unchanged.
    reg [11:0] lead_h;
    reg [10:0] lead_v;
    reg [11:0] next_h;
    reg [10:0] next_v;

    wire lead_line_end = (lead_h == H_TOTAL - 1);

    always @(posedge clk or posedge reset)
        if (reset) begin
            lead_h <= 12'd2;
            lead_v <= 11'd0;
            next_h <= 12'd1;
            next_v <= 11'd0;
        end else begin
            lead_h <= lead_line_end ? 12'd0 : lead_h + 12'd1;
            if (lead_line_end)
                lead_v <= (lead_v == V_TOTAL - 1) ? 11'd0 : lead_v + 11'd1;
            next_h <= lead_h;
            next_v <= lead_v;
        end

    // =======================================================================
    // Frame window, centred
    // =======================================================================

    wire [10:0] left_now = (11'd1920 - frame_width) >> 1;
    wire [10:0] top_now  = (11'd1080 - frame_height) >> 1;
    reg  [10:0] left;
    reg  [10:0] top;
    reg  [11:0] right;
    reg  [10:0] bottom;

    always @(posedge clk) begin
        left   <= left_now;
        top    <= top_now;
        right  <= {1'b0, left_now} + {1'b0, frame_width};
        bottom <= top_now + frame_height;
    end

    // =======================================================================
    // Position flags
    // =======================================================================
    // Each flag describes the position that is at the output stage.

    reg       frame_end;
    reg       active;
    reg       hsync_zone;
    reg       vsync_zone;
    reg       in_window;
    reg [1:0] byte_lane;

    // The next frame is taken at the end of the last active line, so the
    // reader has the whole vertical blanking to fill the line FIFO.
    always @(posedge clk or posedge reset)
        if (reset) begin
            frame_end  <= 1'b0;
            active     <= 1'b1;
            hsync_zone <= 1'b0;
            vsync_zone <= 1'b0;
            in_window  <= 1'b0;
            byte_lane  <= 2'd0;
        end else begin
            frame_end  <= (next_h == H_TOTAL - 1) && (next_v == V_ACTIVE - 1);
            active     <= (next_h < H_ACTIVE) && (next_v < V_ACTIVE);
            hsync_zone <= (next_h >= H_SYNC) && (next_h < H_BACK);
            vsync_zone <= (next_v >= V_SYNC) && (next_v < V_BACK);
            in_window  <= (next_v >= top) && (next_v < bottom) && (next_h >= {1'b0, left}) && (next_h < right);
            byte_lane  <= next_h[1:0] - left[1:0];
        end

    // =======================================================================
    // Frame and boxes taken once a video frame
    // =======================================================================

    reg  [4:0]   count;
    reg  [351:0] boxes;
    reg          showing;
    integer      n;

    // Box corners are moved to screen coordinates when the frame is taken,
    // so the per-pixel compare has no adders in it.
    always @(posedge clk or posedge reset)
        if (reset) begin
            count   <= 5'd0;
            boxes   <= 352'd0;
            showing <= 1'b0;
        end else if (frame_end) begin
            count   <= show_count;
            showing <= show_valid && enable;
            for (n = 0; n < 8; n = n + 1) begin
                boxes[n*44      +: 11] <= show_boxes[n*44      +: 11] + left;
                boxes[n*44 + 11 +: 11] <= show_boxes[n*44 + 11 +: 11] + top;
                boxes[n*44 + 22 +: 11] <= show_boxes[n*44 + 22 +: 11] + left;
                boxes[n*44 + 33 +: 11] <= show_boxes[n*44 + 33 +: 11] + top;
            end
        end

    // =======================================================================
    // Frame read
    // =======================================================================
    // Bursts are requested in raster order as long as the line FIFO has room
    // for every word already requested. Words still in flight when a video
    // frame ends are dropped on arrival, so an underflow never shifts a later
    // frame.

    localparam FIFO_LOG2 = 10;

    wire [4:0]  row_bursts   = frame_width[10:6];
    reg  [10:0] read_row;
    reg  [4:0]  read_burst;
    reg         reading;
    reg  [18:0] row_base;
    reg  [11:0] in_flight;
    reg  [11:0] stale_words;
    wire [FIFO_LOG2:0] fifo_level;
    wire        request_take = read_request_valid && read_request_ready;
    wire        arrival      = read_data_valid && stale_words == 12'd0;

    assign read_request_valid   = reading && ({1'b0, in_flight} + {1'b0, fifo_level} <= (1 << FIFO_LOG2) - 16);
    assign read_request_address = row_base + {14'd0, read_burst};

    always @(posedge clk or posedge reset)
        if (reset) begin
            reading     <= 1'b0;
            read_row    <= 11'd0;
            read_burst  <= 5'd0;
            row_base    <= 19'd0;
            in_flight   <= 12'd0;
            stale_words <= 12'd0;
        end else if (frame_end) begin
            reading     <= show_valid && enable;
            read_row    <= 11'd0;
            read_burst  <= 5'd0;
            row_base    <= layout_b ? {1'b0, show_tag[3:0], 14'd0} : {show_tag[3:0], 15'd0};
            in_flight   <= 12'd0;
            stale_words <= stale_words + in_flight - (read_data_valid ? 12'd1 : 12'd0);
        end else begin
            if (request_take) begin
                if (read_burst == row_bursts - 5'd1) begin
                    read_burst <= 5'd0;
                    row_base   <= row_base + {14'd0, row_bursts};
                    read_row   <= read_row + 11'd1;
                    if (read_row == frame_height - 11'd1)
                        reading <= 1'b0;
                end else begin
                    read_burst <= read_burst + 5'd1;
                end
            end
            if (read_data_valid && stale_words != 12'd0)
                stale_words <= stale_words - 12'd1;
            in_flight <= in_flight + (request_take ? 12'd16 : 12'd0) - (arrival ? 12'd1 : 12'd0);
        end

    // =======================================================================
    // Pixel stream
    // =======================================================================

    wire        pixel_window = showing && in_window;
    wire        fifo_empty;
    wire [31:0] fifo_word;
    reg  [31:0] word;
    reg         have_word;
    wire        pop = pixel_window && byte_lane == 2'd3 && have_word;

    mtd_video_fifo #(.LOG2(FIFO_LOG2)) line_fifo (
        .clk        (clk),
        .reset      (reset || frame_end),
        .write      (arrival),
        .write_data (read_data),
        .read       (pop),
        .read_data  (fifo_word),
        .empty      (fifo_empty),
        .level      (fifo_level)
    );

    reg [7:0] pixel;

    wire unused_bits = &{1'b0, word[7:0], show_tag[15:4]};

    always @(*)
        case (byte_lane)
            2'd0:    pixel = fifo_empty ? 8'd0 : fifo_word[7:0];
            2'd1:    pixel = word[15:8];
            2'd2:    pixel = word[23:16];
            default: pixel = word[31:24];
        endcase

    // =======================================================================
    // Overlay, first 8 boxes of the list
    // =======================================================================
    // The edge and span compares of each box are taken at the lead position
    // and registered, and the outline is formed from them a clock later, so
    // it lines up with the position at the output stage.

    reg  [7:0]  box_on;
    reg  [7:0]  x_edge;
    reg  [7:0]  x_span;
    reg  [7:0]  y_edge;
    reg  [7:0]  y_span;
    reg         outline;
    integer     b;

    always @(posedge clk or posedge reset)
        if (reset) begin
            box_on <= 8'd0;
            x_edge <= 8'd0;
            x_span <= 8'd0;
            y_edge <= 8'd0;
            y_span <= 8'd0;
        end else
            for (b = 0; b < 8; b = b + 1) begin
                box_on[b] <= (b < count);
                x_edge[b] <= !lead_h[11] && (lead_h[10:0] == boxes[b*44 +: 11] || lead_h[10:0] == boxes[b*44 + 22 +: 11]);
                x_span[b] <= !lead_h[11] && lead_h[10:0] >= boxes[b*44 +: 11] && lead_h[10:0] <= boxes[b*44 + 22 +: 11];
                y_edge[b] <= lead_v == boxes[b*44 + 11 +: 11] || lead_v == boxes[b*44 + 33 +: 11];
                y_span[b] <= lead_v >= boxes[b*44 + 11 +: 11] && lead_v <= boxes[b*44 + 33 +: 11];
            end

    always @(posedge clk or posedge reset)
        if (reset)
            outline <= 1'b0;
        else
            outline <= |(box_on & ((x_edge & y_span) | (y_edge & x_span)));

    // =======================================================================
    // Output registers
    // =======================================================================

    always @(posedge clk or posedge reset)
        if (reset) begin
            word            <= 32'd0;
            have_word       <= 1'b0;
            vid_red         <= 8'd0;
            vid_green       <= 8'd0;
            vid_blue        <= 8'd0;
            vid_hsync       <= 1'b0;
            vid_vsync       <= 1'b0;
            vid_de          <= 1'b0;
            underflow_count <= 16'd0;
        end else begin
            if (pixel_window && byte_lane == 2'd0) begin
                word      <= fifo_word;
                have_word <= !fifo_empty;
                if (fifo_empty)
                    underflow_count <= underflow_count + 16'd1;
            end

            vid_de    <= active;
            vid_hsync <= hsync_zone;
            vid_vsync <= vsync_zone;
            if (outline && showing && active) begin
                vid_red   <= 8'hFF;
                vid_green <= 8'h00;
                vid_blue  <= 8'h00;
            end else if (pixel_window) begin
                vid_red   <= pixel;
                vid_green <= pixel;
                vid_blue  <= pixel;
            end else begin
                vid_red   <= 8'd0;
                vid_green <= 8'd0;
                vid_blue  <= 8'd0;
            end
        end

endmodule

// ===========================================================================
// Line FIFO, first word fall-through
// ===========================================================================

module mtd_video_fifo #(
    parameter LOG2 = 10
) (
    input  wire        clk,
    input  wire        reset,
    input  wire        write,
    input  wire [31:0] write_data,
    input  wire        read,
    output wire [31:0] read_data,
    output wire        empty,
    output wire [LOG2:0] level
);
    reg [31:0]   memory [0:(1<<LOG2)-1];
    reg [LOG2:0] write_pointer;
    reg [LOG2:0] read_pointer;
    reg [31:0]   head;

    wire [LOG2:0] read_next = read && !empty ? read_pointer + 1'b1 : read_pointer;

    assign empty     = (write_pointer == read_pointer);
    assign level     = write_pointer - read_pointer;
    assign read_data = head;

    always @(posedge clk)
        if (write)
            memory[write_pointer[LOG2-1:0]] <= write_data;

    // The head register is reloaded every clock from the address that will
    // be current, and a word written in the same clock is forwarded.
    always @(posedge clk)
        head <= (write && write_pointer[LOG2-1:0] == read_next[LOG2-1:0]) ? write_data
                                                                        : memory[read_next[LOG2-1:0]];

    always @(posedge clk or posedge reset)
        if (reset) begin
            write_pointer <= 0;
            read_pointer  <= 0;
        end else begin
            if (write)
                write_pointer <= write_pointer + 1'b1;
            read_pointer <= read_next;
        end
endmodule

`default_nettype wire
