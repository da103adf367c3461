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

    // choice of frame and boxes, taken at each video start of frame
    output wire         take,
    input  wire         show_valid,
    input  wire         show_channel,
    input  wire [15:0]  show_tag,
    input  wire [6:0]   show_count,
    output wire [6:0]   box_address,
    input  wire [21:0]  box_corner,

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

    // The position counters lead the output registers by four clocks. The
    // flags of a position are registered once from the counters and then
    // delayed, and the overlay needs three of the four clocks to turn the
    // position into its outline bit.
    reg  [11:0] lead_h;
    reg  [10:0] lead_v;

    wire lead_line_end = (lead_h == H_TOTAL - 1);
    wire lead_last     = (lead_v == V_TOTAL - 1);

    always @(posedge clk or posedge reset)
        if (reset) begin
            lead_h <= 12'd0;
            lead_v <= 11'd0;
        end else begin
            lead_h <= lead_line_end ? 12'd0 : lead_h + 12'd1;
            if (lead_line_end)
                lead_v <= lead_last ? 11'd0 : lead_v + 11'd1;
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

    wire [10:0] lead_next_v = lead_last ? 11'd0 : lead_v + 11'd1;

    reg         active_1;
    reg         hsync_1;
    reg         vsync_1;
    reg         window_1;
    reg         first_1;
    reg  [10:0] column_1;
    reg         parity_1;
    reg  [1:0]  lane_1;
    reg         frame_end_1;
    reg         raster_start_1;
    reg  [10:0] raster_row_1;

    always @(posedge clk or posedge reset)
        if (reset) begin
            active_1       <= 1'b0;
            hsync_1        <= 1'b0;
            vsync_1        <= 1'b0;
            window_1       <= 1'b0;
            first_1        <= 1'b0;
            parity_1       <= 1'b0;
            lane_1         <= 2'd0;
            frame_end_1    <= 1'b0;
            raster_start_1 <= 1'b0;
        end else begin
            active_1       <= (lead_h < H_ACTIVE) && (lead_v < V_ACTIVE);
            hsync_1        <= (lead_h >= H_SYNC) && (lead_h < H_BACK);
            vsync_1        <= (lead_v >= V_SYNC) && (lead_v < V_BACK);
            window_1       <= (lead_v >= top) && (lead_v < bottom) && (lead_h >= {1'b0, left}) && (lead_h < right);
            first_1        <= (lead_h == {1'b0, left});
            parity_1       <= lead_v[0] ^ top[0];
            lane_1         <= lead_h[1:0] - left[1:0];
            frame_end_1    <= lead_line_end && (lead_v == V_ACTIVE - 1);
            raster_start_1 <= (lead_h == 12'd0) && (lead_next_v >= top) && (lead_next_v < bottom);
        end

    // the column and the raster row are read only with their flags
    always @(posedge clk) begin
        column_1     <= lead_h[10:0] - left;
        raster_row_1 <= lead_next_v - top;
    end

    // flags delayed to the output stage
    reg [2:0] active_d;
    reg [2:0] hsync_d;
    reg [2:0] vsync_d;
    reg [2:0] window_d;
    reg [2:0] frame_end_d;
    reg [5:0] lane_d;

    always @(posedge clk or posedge reset)
        if (reset) begin
            active_d    <= 3'd0;
            hsync_d     <= 3'd0;
            vsync_d     <= 3'd0;
            window_d    <= 3'd0;
            frame_end_d <= 3'd0;
            lane_d      <= 6'd0;
        end else begin
            active_d    <= {active_d[1:0], active_1};
            hsync_d     <= {hsync_d[1:0], hsync_1};
            vsync_d     <= {vsync_d[1:0], vsync_1};
            window_d    <= {window_d[1:0], window_1};
            frame_end_d <= {frame_end_d[1:0], frame_end_1};
            lane_d      <= {lane_d[3:0], lane_1};
        end

    wire       active    = active_d[2];
    wire       window    = window_d[2];
    wire       frame_end = frame_end_d[2];
    wire [1:0] byte_lane = lane_d[5:4];

    // =======================================================================
    // Frame and boxes taken once a video frame
    // =======================================================================
    // The video start of frame is the end of the last active line, so the
    // reader has the whole vertical blanking to fill the line FIFO.

    reg       showing;
    reg [6:0] count;

    assign take = frame_end;

    always @(posedge clk or posedge reset)
        if (reset) begin
            showing <= 1'b0;
            count   <= 7'd0;
        end else if (frame_end) begin
            showing <= show_valid && enable;
            count   <= (show_valid && enable) ? show_count : 7'd0;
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

    // The room for a burst is registered, so it lags one request. It keeps
    // one burst more free than needed, and the FIFO can never overflow.
    reg room;

    always @(posedge clk or posedge reset)
        if (reset)
            room <= 1'b0;
        else
            room <= ({1'b0, in_flight} + {2'b0, fifo_level} <= (1 << FIFO_LOG2) - 32);

    assign read_request_valid   = reading && room;
    assign read_request_address = row_base + {14'd0, read_burst};

    always @(posedge clk or posedge reset)
        if (reset) begin
            reading     <= 1'b0;
            in_flight   <= 12'd0;
            stale_words <= 12'd0;
        end else if (frame_end) begin
            reading     <= show_valid && enable;
            in_flight   <= 12'd0;
            stale_words <= stale_words + in_flight - (read_data_valid ? 12'd1 : 12'd0);
        end else begin
            if (request_take && read_burst == row_bursts - 5'd1 && read_row == frame_height - 11'd1)
                reading <= 1'b0;
            if (read_data_valid && stale_words != 12'd0)
                stale_words <= stale_words - 12'd1;
            in_flight <= in_flight + (request_take ? 12'd16 : 12'd0) - (arrival ? 12'd1 : 12'd0);
        end

    // The read position has no reset. Every frame end loads it, and it is
    // read only while reading is set, which only a frame end sets.
    always @(posedge clk)
        if (frame_end) begin
            read_row   <= 11'd0;
            read_burst <= 5'd0;
            row_base   <= layout_b ? {show_channel, show_tag[3:0], 14'd0} : {show_tag[3:0], 15'd0};
        end else if (request_take) begin
            if (read_burst == row_bursts - 5'd1) begin
                read_burst <= 5'd0;
                row_base   <= row_base + {14'd0, row_bursts};
                read_row   <= read_row + 11'd1;
            end else begin
                read_burst <= read_burst + 5'd1;
            end
        end

    // =======================================================================
    // Pixel stream
    // =======================================================================

    wire        pixel_window = showing && window;
    wire        fifo_empty;
    wire [31:0] fifo_word;
    reg  [31:0] word;
    reg         have_word;
    wire        pop = pixel_window && byte_lane == 2'd3 && have_word;

    mtd_video_fifo #(.LOG2(FIFO_LOG2)) line_fifo (
        .clk        (clk),
        .reset      (reset),
        .clear      (frame_end),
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
    // Overlay
    // =======================================================================

    wire outline;

    mtd_video_overlay overlay (
        .clk            (clk),
        .reset          (reset),
        .frame_width    (frame_width),
        .box_count      (count),
        .box_address    (box_address),
        .box_corner     (box_corner),
        .raster_start   (raster_start_1),
        .raster_row     (raster_row_1),
        .display_valid  (window_1),
        .display_first  (first_1),
        .display_column (column_1),
        .display_parity (parity_1),
        .outline        (outline)
    );

    // =======================================================================
    // Output registers
    // =======================================================================

    // the word is read only in the window, after its first lane loads it
    always @(posedge clk)
        if (pixel_window && byte_lane == 2'd0)
            word <= fifo_word;

    // A word that is missing when its first pixel is due starves the frame.
    // Every later word would be shown one place late, so the rest of the
    // frame is black instead, outlines included, and the frame is counted
    // once.
    reg  starved;
    wire missing = pixel_window && byte_lane == 2'd0 && fifo_empty;
    wire shown   = pixel_window && !starved && !missing;

    always @(posedge clk or posedge reset)
        if (reset) begin
            have_word       <= 1'b0;
            starved         <= 1'b0;
            vid_red         <= 8'd0;
            vid_green       <= 8'd0;
            vid_blue        <= 8'd0;
            vid_hsync       <= 1'b0;
            vid_vsync       <= 1'b0;
            vid_de          <= 1'b0;
            underflow_count <= 16'd0;
        end else begin
            if (pixel_window && byte_lane == 2'd0)
                have_word <= !fifo_empty;

            if (frame_end)
                starved <= 1'b0;
            else if (missing && !starved) begin
                starved         <= 1'b1;
                underflow_count <= underflow_count + 16'd1;
            end

            vid_de    <= active;
            vid_hsync <= hsync_d[2];
            vid_vsync <= vsync_d[2];
            if (shown && outline) begin
                vid_red   <= 8'hFF;
                vid_green <= 8'h00;
                vid_blue  <= 8'h00;
            end else if (shown) begin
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
    input  wire        clear,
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
        end else if (clear) begin
            write_pointer <= 0;
            read_pointer  <= 0;
        end else begin
            if (write)
                write_pointer <= write_pointer + 1'b1;
            read_pointer <= read_next;
        end
endmodule

`default_nettype wire
