// ---------------------------------------------------------------------------
// mtd_cam_capture.v   camera input, geometry check and camera FIFO
// ---------------------------------------------------------------------------
`default_nettype none
`include "mtd_defs.vh"

module mtd_cam_capture (
    input  wire                     cam_clk,
    input  wire                     cam_reset,
    input  wire [9:0]               cam_data,
    input  wire                     cam_hsync,
    input  wire                     cam_vsync,

    input  wire                     pix_clk,
    /* verilator lint_off SYNCASYNCNET */ // also sampled by the stream
    input  wire                     pix_reset,
    /* verilator lint_on SYNCASYNCNET */
    output reg                      stream_valid,
    output reg  [`STREAM_WIDTH-1:0] stream_data,

    input  wire                     sys_clk,
    input  wire                     sys_reset,
    input  wire [10:0]              geometry_width,
    input  wire [10:0]              geometry_height,
    input  wire                     geometry_valid,
    input  wire                     abort_valid,
    input  wire [15:0]              abort_frame,
    output wire [15:0]              status_frame,
    output wire [15:0]              status_lines,
    output wire [15:0]              status_heartbeat,
    output wire                     status_in_frame,
    output wire [15:0]              status_good,
    output wire [15:0]              status_bad,
    output wire [15:0]              status_lines_ignored,
    output wire [2:0]               status_fault_event_toggle,
    output wire                     status_overrun_toggle
);

    // The pixel side reads every clock at 1.2 times the camera rate, so the
    // writer sees at most about ten words, the pointer crossing delays of
    // both sides. 16 words fit one distributed RAM.
    localparam FIFO_DEPTH_LOG2 = 4;

    localparam [`STREAM_WIDTH-1:0] CLOSE_WORD = `STREAM_WIDTH'h400;
    localparam [`STREAM_WIDTH-1:0] EMPTY_WORD = `STREAM_WIDTH'h500;

    // =======================================================================
    // Crossing resets
    // =======================================================================
    wire cam_pix_reset_cam;
    wire cam_pix_reset_pix;
    wire cam_sys_reset_cam;
    /* verilator lint_off SYNCASYNCNET */ // also sampled by the status mirrors
    wire cam_sys_reset_sys;
    /* verilator lint_on SYNCASYNCNET */

    mtd_reset_sync reset_cam_pix_cam (
        .clk         (cam_clk),
        .async_reset (cam_reset | pix_reset),
        .reset       (cam_pix_reset_cam)
    );

    mtd_reset_sync reset_cam_pix_pix (
        .clk         (pix_clk),
        .async_reset (cam_reset | pix_reset),
        .reset       (cam_pix_reset_pix)
    );

    mtd_reset_sync reset_cam_sys_cam (
        .clk         (cam_clk),
        .async_reset (cam_reset | sys_reset),
        .reset       (cam_sys_reset_cam)
    );

    mtd_reset_sync reset_cam_sys_sys (
        .clk         (sys_clk),
        .async_reset (cam_reset | sys_reset),
        .reset       (cam_sys_reset_sys)
    );

    // =======================================================================
    // Input registers
    // =======================================================================
    // syn_useioff makes nextpnr place these in the I/O logic next to each
    // ball. A plain register is left in the fabric.
    (* syn_useioff *) reg [7:0] pin_pixel;
    (* syn_useioff *) reg       pin_hsync;
    (* syn_useioff *) reg       pin_vsync;

    wire unused_low_bits = &{1'b0, cam_data[1:0]};

    always @(posedge cam_clk) begin
        pin_pixel <= cam_data[9:2];
        pin_hsync <= cam_hsync;
        pin_vsync <= cam_vsync;
    end

    reg [7:0] sample_pixel;
    reg       sample_hsync;
    reg       sample_vsync;
    reg       previous_vsync;
    reg [7:0] line_data;
    reg       line_hsync;
    reg       previous_hsync;

    // The line stage runs one clock behind VSYNC, so a line that starts in
    // the clock of the VSYNC edge reaches the checks one clock after the
    // frame has started and is taken as the new frame's first line.
    always @(posedge cam_clk) begin
        sample_pixel <= pin_pixel;
        line_data    <= sample_pixel;
    end

    // A sync already high when reset ends is not taken as an edge.
    always @(posedge cam_clk or posedge cam_pix_reset_cam)
        if (cam_pix_reset_cam) begin
            sample_hsync   <= 1'b1;
            sample_vsync   <= 1'b1;
            previous_vsync <= 1'b1;
            line_hsync     <= 1'b1;
            previous_hsync <= 1'b1;
        end else begin
            sample_hsync   <= pin_hsync;
            sample_vsync   <= pin_vsync;
            previous_vsync <= sample_vsync;
            line_hsync     <= sample_hsync;
            previous_hsync <= line_hsync;
        end

    // =======================================================================
    // Geometry and abort from the system clock
    // =======================================================================
    wire        geometry_ready;
    wire        geometry_arrived;
    wire [21:0] geometry_cam;
    reg         geometry_pending;

    wire        abort_ready;
    wire        abort_arrived;
    wire [15:0] abort_cam_frame;
    reg         abort_pending;
    reg  [15:0] abort_held;

    wire [15:0] frame_mirror_seen;

    // A geometry is sent again after every reset of the crossing, because
    // the camera side forgets it. The ports hold the register value.
    // geometry request
    always @(posedge sys_clk or posedge cam_sys_reset_sys)
        if (cam_sys_reset_sys)
            geometry_pending <= 1'b1;
        else if (geometry_valid)
            geometry_pending <= 1'b1;
        else if (geometry_ready)
            geometry_pending <= 1'b0;

    // The mirrored frame number runs on from its value before a camera
    // reset, while the camera counts from zero again. The difference is
    // taken off here so the camera side compares its own count.
    always @(posedge sys_clk or posedge cam_sys_reset_sys)
        if (cam_sys_reset_sys) begin
            abort_pending <= 1'b0;
            abort_held    <= 16'd0;
        end else if (abort_valid) begin
            abort_pending <= 1'b1;
            abort_held    <= abort_frame - status_frame + frame_mirror_seen;
        end else if (abort_ready) begin
            abort_pending <= 1'b0;
        end

    mtd_handshake #(.WIDTH(22)) geometry_cross (
        .src_clk   (sys_clk),
        .src_reset (cam_sys_reset_sys),
        .src_valid (geometry_pending),
        .src_ready (geometry_ready),
        .src_data  ({geometry_height, geometry_width}),
        .dst_clk   (cam_clk),
        .dst_reset (cam_sys_reset_cam),
        .dst_valid (geometry_arrived),
        .dst_data  (geometry_cam)
    );

    mtd_handshake #(.WIDTH(16)) abort_cross (
        .src_clk   (sys_clk),
        .src_reset (cam_sys_reset_sys),
        .src_valid (abort_pending),
        .src_ready (abort_ready),
        .src_data  (abort_held),
        .dst_clk   (cam_clk),
        .dst_reset (cam_sys_reset_cam),
        .dst_valid (abort_arrived),
        .dst_data  (abort_cam_frame)
    );

    // geometry for the next frame
    reg        geometry_known;
    reg [10:0] next_last_pixel;
    reg [10:0] next_last_line;

    always @(posedge cam_clk or posedge cam_sys_reset_cam)
        if (cam_sys_reset_cam) begin
            geometry_known  <= 1'b0;
            next_last_pixel <= 11'd0;
            next_last_line  <= 11'd0;
        end else if (geometry_arrived) begin
            geometry_known  <= 1'b1;
            next_last_pixel <= geometry_cam[10:0] - 11'd1;
            next_last_line  <= geometry_cam[21:11] - 11'd1;
        end

    // =======================================================================
    // Line and frame check
    // =======================================================================
    wire [FIFO_DEPTH_LOG2:0] fifo_level;
    reg                      fifo_busy;

    reg         frame_active;
    reg         in_frame;
    reg         line_open;
    reg         sof_sent;
    reg         close_pending;
    reg         pending_empty;
    reg  [10:0] pixel_count;
    reg  [10:0] line_count;
    reg  [10:0] last_pixel;
    reg  [10:0] last_line;
    reg         count_at_end;
    reg         first_is_last;
    reg         last_row;

    reg         abort_hit;
    reg         after_good;

    // sync edges
    wire line_start = line_hsync & ~previous_hsync;
    wire line_end   = line_hsync & ~sample_hsync;
    wire frame_sync = sample_vsync & ~previous_vsync;

    // geometry checks
    // A pixel at the line stage in the clock of frame_sync was sampled a
    // clock before the VSYNC edge, so it still belongs to the old frame.
    // It is written only when it completes that frame.
    //
    // The compares with the frame's last pixel and line are flags that are
    // registered with the counts and limits that they compare, so the line
    // and frame decisions start from flip-flops. count_at_end holds
    // pixel_count == last_pixel, first_is_last holds last_pixel == 0 and
    // last_row holds line_count == last_line.
    wire [10:0] pixel_index = line_start ? 11'd0 : pixel_count;

    wire line_pixel  = frame_active & line_hsync & (line_start | line_open);
    wire width_end   = line_start ? first_is_last : count_at_end;
    wire short_line  = line_pixel &  line_end & ~width_end;
    wire long_line   = line_pixel & ~line_end &  width_end;
    wire pixel_ok    = line_pixel & ~short_line & ~long_line & ~abort_hit;
    wire completing  = pixel_ok & line_end & last_row;
    wire short_frame = frame_active & frame_sync & ~completing;
    wire aborted     = frame_active & abort_hit;
    wire pixel_write = pixel_ok & (~frame_sync | completing);
    wire overflow    = pixel_write & fifo_busy;
    wire frame_done  = pixel_write & ~fifo_busy & line_end & last_row;
    wire frame_bad   = short_frame | aborted | short_line | long_line | overflow;

    // lines between a good frame and the next VSYNC
    wire line_ignored = line_start & after_good;

    // A frame that ends bad owes the pixel side its closing word. A frame
    // that ends bad before its first pixel is sent as one empty word with
    // sof and eof, so that every loss reaches the core and restarts its
    // chain. The word waits while the FIFO is busy, and no frame starts
    // until it is out.
    wire close_owed  = frame_bad | close_pending;
    wire close_empty = close_pending ? pending_empty : ~sof_sent;
    wire frame_start = frame_sync & geometry_known & ~(close_owed & fifo_busy);

    wire                     fifo_write = ~fifo_busy & (pixel_write | close_owed);
    wire [`STREAM_WIDTH-1:0] fifo_word  = close_owed ? (close_empty ? EMPTY_WORD : CLOSE_WORD)
                                        : {line_end & last_row, line_end & last_row,
                                           line_end, ~sof_sent, line_data};

    // The frame number is kept here as well as in its gray counter, whose
    // count runs a clock late, so the compare sees the current frame.
    reg [15:0] frame_number;

    always @(posedge cam_clk or posedge cam_sys_reset_cam)
        if (cam_sys_reset_cam)
            frame_number <= 16'd0;
        else if (frame_start)
            frame_number <= frame_number + 16'd1;

    // The frame number is compared a clock before the abort acts. A frame
    // that starts in that clock is not the one named, so it clears the hit.
    always @(posedge cam_clk or posedge cam_pix_reset_cam)
        if (cam_pix_reset_cam)
            abort_hit <= 1'b0;
        else
            abort_hit <= abort_arrived & (abort_cam_frame == frame_number) & ~frame_start;

    always @(posedge cam_clk or posedge cam_pix_reset_cam)
        if (cam_pix_reset_cam) begin
            frame_active  <= 1'b0;
            in_frame      <= 1'b0;
            line_open     <= 1'b0;
            sof_sent      <= 1'b0;
            close_pending <= 1'b0;
            pending_empty <= 1'b0;
            after_good    <= 1'b0;
            pixel_count   <= 11'd0;
            line_count    <= 11'd0;
            last_pixel    <= 11'd0;
            last_line     <= 11'd0;
            count_at_end  <= 1'b1;
            first_is_last <= 1'b1;
            last_row      <= 1'b1;
        end else begin
            close_pending <= close_owed & fifo_busy;
            if (close_owed & fifo_busy & ~close_pending)
                pending_empty <= ~sof_sent;

            if (frame_sync)
                after_good <= 1'b0;
            else if (frame_done)
                after_good <= 1'b1;

            if (frame_start) begin
                frame_active  <= 1'b1;
                in_frame      <= 1'b0;
                line_open     <= 1'b0;
                sof_sent      <= 1'b0;
                line_count    <= 11'd0;
                last_pixel    <= next_last_pixel;
                last_line     <= next_last_line;
                count_at_end  <= pixel_count == next_last_pixel;
                first_is_last <= next_last_pixel == 11'd0;
                last_row      <= next_last_line == 11'd0;
            end else if (frame_bad | frame_done) begin
                frame_active <= 1'b0;
                in_frame     <= 1'b0;
                line_open    <= 1'b0;
            end else if (line_pixel) begin
                in_frame     <= 1'b1;
                line_open    <= ~line_end;
                sof_sent     <= 1'b1;
                pixel_count  <= pixel_index + 11'd1;
                count_at_end <= pixel_index + 11'd1 == last_pixel;
                if (line_end) begin
                    line_count <= line_count + 11'd1;
                    last_row   <= line_count + 11'd1 == last_line;
                end
            end
        end

    // =======================================================================
    // Status counters
    // =======================================================================
    wire [15:0] frame_gray;
    wire [15:0] lines_gray;
    wire [15:0] heartbeat_gray;
    wire [15:0] good_gray;
    wire [15:0] bad_gray;
    wire [15:0] lines_ignored_gray;
    reg  [2:0]  fault_toggle;
    reg         overrun_toggle;

    /* verilator lint_off PINCONNECTEMPTY */
    mtd_cam_gray_counter frame_counter (
        .clk       (cam_clk),
        .reset     (cam_sys_reset_cam),
        .increment (frame_start),
        .count     (),
        .gray      (frame_gray)
    );

    mtd_cam_gray_counter lines_counter (
        .clk       (cam_clk),
        .reset     (cam_sys_reset_cam),
        .increment (line_start),
        .count     (),
        .gray      (lines_gray)
    );

    mtd_cam_gray_counter heartbeat_counter (
        .clk       (cam_clk),
        .reset     (cam_sys_reset_cam),
        .increment (1'b1),
        .count     (),
        .gray      (heartbeat_gray)
    );

    mtd_cam_gray_counter good_counter (
        .clk       (cam_clk),
        .reset     (cam_sys_reset_cam),
        .increment (frame_done),
        .count     (),
        .gray      (good_gray)
    );

    mtd_cam_gray_counter bad_counter (
        .clk       (cam_clk),
        .reset     (cam_sys_reset_cam),
        .increment (frame_bad),
        .count     (),
        .gray      (bad_gray)
    );

    mtd_cam_gray_counter lines_ignored_counter (
        .clk       (cam_clk),
        .reset     (cam_sys_reset_cam),
        .increment (line_ignored),
        .count     (),
        .gray      (lines_ignored_gray)
    );
    /* verilator lint_on PINCONNECTEMPTY */

    // fault causes 3 to 5 and 7, and the in-frame level
    // These registers feed synchronizers in the system clock, so each one
    // takes its input from a local register and not from the check logic.
    // An overflow toggles at most once a frame, because it ends the frame.
    reg [2:0] fault_step;
    reg       overrun_step;
    reg       in_frame_level;

    always @(posedge cam_clk or posedge cam_sys_reset_cam)
        if (cam_sys_reset_cam) begin
            fault_step     <= 3'b000;
            fault_toggle   <= 3'b000;
            overrun_step   <= 1'b0;
            overrun_toggle <= 1'b0;
            in_frame_level <= 1'b0;
        end else begin
            fault_step     <= {short_frame, long_line, short_line};
            fault_toggle   <= fault_toggle ^ fault_step;
            overrun_step   <= overflow;
            overrun_toggle <= overrun_toggle ^ overrun_step;
            in_frame_level <= in_frame;
        end

    // =======================================================================
    // Status mirrors in the system clock
    // =======================================================================
    // The health unit runs on through a crossing reset and reads the
    // mirrors, so they take that reset from one sampling register and clear
    // synchronously.
    reg status_reset;

    initial
        status_reset = 1'b1;

    always @(posedge sys_clk)
        status_reset <= cam_sys_reset_sys;

    /* verilator lint_off PINCONNECTEMPTY */
    mtd_cam_mirror #(.WIDTH(16)) frame_mirror (
        .clk            (sys_clk),
        .reset          (sys_reset),
        .crossing_clear (status_reset),
        .gray           (frame_gray),
        .value          (status_frame),
        .seen           (frame_mirror_seen)
    );

    mtd_cam_mirror #(.WIDTH(16), .HOLD(0)) lines_mirror (
        .clk            (sys_clk),
        .reset          (sys_reset),
        .crossing_clear (status_reset),
        .gray           (lines_gray),
        .value          (status_lines),
        .seen           ()
    );

    mtd_cam_mirror #(.WIDTH(16), .HOLD(0)) heartbeat_mirror (
        .clk            (sys_clk),
        .reset          (sys_reset),
        .crossing_clear (status_reset),
        .gray           (heartbeat_gray),
        .value          (status_heartbeat),
        .seen           ()
    );

    mtd_cam_mirror #(.WIDTH(16)) good_mirror (
        .clk            (sys_clk),
        .reset          (sys_reset),
        .crossing_clear (status_reset),
        .gray           (good_gray),
        .value          (status_good),
        .seen           ()
    );

    mtd_cam_mirror #(.WIDTH(16)) bad_mirror (
        .clk            (sys_clk),
        .reset          (sys_reset),
        .crossing_clear (status_reset),
        .gray           (bad_gray),
        .value          (status_bad),
        .seen           ()
    );

    mtd_cam_mirror #(.WIDTH(16)) lines_ignored_mirror (
        .clk            (sys_clk),
        .reset          (sys_reset),
        .crossing_clear (status_reset),
        .gray           (lines_ignored_gray),
        .value          (status_lines_ignored),
        .seen           ()
    );

    mtd_cam_mirror #(.WIDTH(1)) overrun_mirror (
        .clk            (sys_clk),
        .reset          (sys_reset),
        .crossing_clear (status_reset),
        .gray           (overrun_toggle),
        .value          (status_overrun_toggle),
        .seen           ()
    );

    genvar i;
    generate
        for (i = 0; i < 3; i = i + 1) begin : fault_mirror
            mtd_cam_mirror #(.WIDTH(1)) toggle_mirror (
                .clk            (sys_clk),
                .reset          (sys_reset),
                .crossing_clear (status_reset),
                .gray           (fault_toggle[i]),
                .value          (status_fault_event_toggle[i]),
                .seen           ()
            );
        end
    endgenerate
    /* verilator lint_on PINCONNECTEMPTY */

    // in-frame level
    // The synchronizer has no reset. A camera reset clears the level on the
    // camera side, and the synchronizer carries it over two clocks later.
    mtd_sync in_frame_sync (
        .clk   (sys_clk),
        .reset (1'b0),
        .in    (in_frame_level),
        .out   (status_in_frame)
    );

    // =======================================================================
    // Camera FIFO
    // =======================================================================
    // The write is registered, so the FIFO pointer and RAM take it from
    // flip-flops. A word is written only while the level seen a clock
    // earlier leaves room for it and the two words still on their way, so
    // the FIFO itself never refuses a word and its full flag stays out of
    // the capture logic.
    reg                      fifo_write_staged;
    reg [`STREAM_WIDTH-1:0]  fifo_word_staged;

    always @(posedge cam_clk or posedge cam_pix_reset_cam)
        if (cam_pix_reset_cam)
            fifo_write_staged <= 1'b0;
        else
            fifo_write_staged <= fifo_write;

    always @(posedge cam_clk)
        fifo_word_staged <= fifo_word;

    always @(posedge cam_clk or posedge cam_pix_reset_cam)
        if (cam_pix_reset_cam)
            fifo_busy <= 1'b1;
        else
            fifo_busy <= fifo_level >= (1 << FIFO_DEPTH_LOG2) - 3;

    wire                     fifo_empty;
    wire [`STREAM_WIDTH-1:0] fifo_read_word;
    wire                     fifo_reset_seen;
    reg                      frame_open;

    // open frame after the word of the stream register
    wire open_now = (stream_valid & stream_data[`STREAM_EOF]) ? 1'b0
                  : (stream_valid & stream_data[`STREAM_SOF]) ? 1'b1
                  :                                             frame_open;

    // A camera-side reset empties the FIFO, so the pixel side closes the
    // frame it has open. The read side of the FIFO is cleared synchronously
    // from the synchronized reset and is not read while it is seen.
    wire closing = fifo_reset_seen & open_now;

    /* verilator lint_off PINCONNECTEMPTY */
    mtd_async_fifo #(
        .WIDTH      (`STREAM_WIDTH),
        .DEPTH_LOG2 (FIFO_DEPTH_LOG2),
        .READ_CLEAR (1)
    ) camera_fifo (
        .write_clk    (cam_clk),
        .write_reset  (cam_pix_reset_cam),
        .write_enable (fifo_write_staged),
        .write_data   (fifo_word_staged),
        .write_full   (),
        .write_level  (fifo_level),
        .read_clk     (pix_clk),
        .read_reset   (fifo_reset_seen),
        .read_enable  (~fifo_reset_seen),
        .read_data    (fifo_read_word),
        .read_empty   (fifo_empty),
        .read_level   ()
    );
    /* verilator lint_on PINCONNECTEMPTY */

    // camera-side reset seen
    // The first stage is the one register that samples the FIFO reset in
    // the pixel clock, so the synchronizer has no reset.
    mtd_sync fifo_reset_sync (
        .clk   (pix_clk),
        .reset (1'b0),
        .in    (cam_pix_reset_pix),
        .out   (fifo_reset_seen)
    );

    // =======================================================================
    // Pixel-side stream
    // =======================================================================
    // The stream runs on through a camera-side reset. It takes its own
    // reset from one sampling register and clears synchronously, and the
    // word is loaded in every clock, so the valid flag is the one register
    // that samples the FIFO's empty flag. The open frame follows the words
    // in the stream register.
    reg stream_reset;

    initial
        stream_reset = 1'b1;

    always @(posedge pix_clk)
        stream_reset <= pix_reset;

    always @(posedge pix_clk)
        if (stream_reset) begin
            stream_valid <= 1'b0;
            frame_open   <= 1'b0;
        end else begin
            stream_valid <= closing | (~fifo_empty & ~fifo_reset_seen);
            frame_open   <= open_now & ~closing;
        end

    always @(posedge pix_clk)
        stream_data <= closing ? CLOSE_WORD : fifo_read_word;

endmodule

// ===========================================================================
// Gray-coded event counter
// ===========================================================================

/* verilator lint_off DECLFILENAME */ // small helpers of the capture
// The increment is registered first, because the counter sits beside the
// system-clock synchronizers of its gray code, far from the capture logic.
// The count and the gray code therefore step a clock after the event.

module mtd_cam_gray_counter (
    input  wire        clk,
    input  wire        reset,
    input  wire        increment,
    output reg  [15:0] count,
    output reg  [15:0] gray
);
    reg         step;
    wire [15:0] next = count + 16'd1;

    always @(posedge clk or posedge reset)
        if (reset) begin
            step  <= 1'b0;
            count <= 16'd0;
            gray  <= 16'd0;
        end else begin
            step <= increment;
            if (step) begin
                count <= next;
                gray  <= next ^ (next >> 1);
            end
        end
endmodule

// ===========================================================================
// Counter mirror in the destination clock
// ===========================================================================
// The destination clock is faster than the camera clock, so every change of
// the synchronized gray code is exactly one step. seen counts the steps
// since the crossing left reset. With HOLD, value is reset only by its own
// domain, so it runs on across a crossing reset and value - seen stays fixed
// between crossing resets. The crossing reset arrives as a synchronous clear
// from the sampling register of the unit.

module mtd_cam_mirror #(
    parameter WIDTH = 16,
    parameter HOLD  = 1
) (
    input  wire             clk,
    input  wire             reset,
    input  wire             crossing_clear,
    input  wire [WIDTH-1:0] gray,
    output reg  [WIDTH-1:0] value,
    output reg  [WIDTH-1:0] seen
);
    localparam [WIDTH-1:0] ONE = 1;

    wire [WIDTH-1:0] gray_seen;
    reg  [WIDTH-1:0] gray_last;
    reg              step;
    wire [WIDTH-1:0] increment = step ? ONE : {WIDTH{1'b0}};

    // The synchronizer has no reset. Its output is read only after the
    // clear, which lasts until it holds the cleared gray code.
    mtd_sync #(.WIDTH(WIDTH)) sync_gray (
        .clk   (clk),
        .reset (1'b0),
        .in    (gray),
        .out   (gray_seen)
    );

    always @(posedge clk)
        if (crossing_clear) begin
            gray_last <= {WIDTH{1'b0}};
            step      <= 1'b0;
            seen      <= {WIDTH{1'b0}};
        end else begin
            gray_last <= gray_seen;
            step      <= gray_seen != gray_last;
            seen      <= seen + increment;
        end

    generate
        if (HOLD) begin : held
            always @(posedge clk or posedge reset)
                if (reset)
                    value <= {WIDTH{1'b0}};
                else
                    value <= value + increment;
        end else begin : plain
            wire unused_reset = reset;

            always @(*)
                value = seen;
        end
    endgenerate
endmodule
/* verilator lint_on DECLFILENAME */

`default_nettype wire
