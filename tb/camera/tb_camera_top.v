// ---------------------------------------------------------------------------
// tb_camera_top.v   camera capture, health and frame writer
// ---------------------------------------------------------------------------
`timescale 1ps / 1ps
`default_nettype none
`include "mtd_defs.vh"

module tb_camera_top #(
    parameter CHANNEL = 0
) (
    // clocks and raw resets from the testbench
    input  wire                     cam_clk,
    input  wire                     pix_clk,
    input  wire                     sys_clk,
    input  wire                     raw_cam,
    input  wire                     raw_pix,
    input  wire                     raw_sys,

    // camera pins
    input  wire [9:0]               cam_data,
    input  wire                     cam_hsync,
    input  wire                     cam_vsync,

    // registers, sys_clk
    input  wire [10:0]              geometry_width,
    input  wire [10:0]              geometry_height,
    input  wire                     geometry_valid,
    input  wire [31:0]              line_timeout,
    input  wire [31:0]              frame_timeout,
    input  wire [31:0]              clock_timeout,

    // variant constants
    input  wire                     layout_b,
    input  wire [10:0]              frame_width,

    // capture stream and writer stream, pix_clk
    output wire                     capture_valid,
    output wire [`STREAM_WIDTH-1:0] capture_data,
    output wire                     stream_valid,
    output wire [`STREAM_WIDTH-1:0] stream_data,
    output wire [15:0]              stream_tag,
    output wire [15:0]              newest_good_tag,
    output wire                     newest_good_valid,

    // SDRAM write port, pix_clk
    output wire                     word_valid,
    input  wire                     word_ready,
    output wire [31:0]              word_data,
    output wire                     burst_valid,
    input  wire                     burst_ready,
    output wire [18:0]              burst_address,

    // health, sys_clk
    output wire                     lost,
    output wire [7:0]               causes,
    output wire                     loss_change,
    output wire                     abort_valid,
    output wire [15:0]              abort_frame,
    output wire [15:0]              loss_events,
    output wire [15:0]              frames_good,
    output wire [15:0]              frames_bad,
    output wire [15:0]              lines_ignored,

    // domain resets
    output wire                     reset_sys,
    output wire                     reset_pix,
    output wire                     reset_cam
);

    // =======================================================================
    // Resets as the shell makes them
    // =======================================================================

    wire raw_core = raw_pix || raw_sys;
    wire raw_all  = raw_cam || raw_core;
    wire reset_cam_pix;
    wire reset_cam_sys;

    mtd_reset_sync sync_sys     (.clk(sys_clk), .async_reset(raw_sys),  .reset(reset_sys));
    mtd_reset_sync sync_pix     (.clk(pix_clk), .async_reset(raw_core), .reset(reset_pix));
    mtd_reset_sync sync_cam     (.clk(cam_clk), .async_reset(raw_all),  .reset(reset_cam));
    // as the shell wires them: the capture combines its own domain resets
    assign reset_cam_pix = reset_pix;
    assign reset_cam_sys = reset_sys;

    // =======================================================================
    // Microsecond tick
    // =======================================================================

    reg [6:0] tick_count;
    reg       tick_us;

    always @(posedge sys_clk or posedge reset_sys)
        if (reset_sys) begin
            tick_count <= 7'd0;
            tick_us    <= 1'b0;
        end else begin
            tick_us    <= (tick_count == 7'd124);
            tick_count <= (tick_count == 7'd124) ? 7'd0 : tick_count + 7'd1;
        end

    // =======================================================================
    // Units under test
    // =======================================================================

    wire [15:0] status_frame;
    wire [15:0] status_lines;
    wire [15:0] status_heartbeat;
    wire        status_in_frame;
    wire [2:0]  status_fault_event_toggle;
    wire        status_overrun_toggle;

    mtd_cam_capture capture (
        .cam_clk                   (cam_clk),
        .cam_reset                 (reset_cam),
        .cam_data                  (cam_data),
        .cam_hsync                 (cam_hsync),
        .cam_vsync                 (cam_vsync),
        .pix_clk                   (pix_clk),
        .pix_reset                 (reset_cam_pix),
        .stream_valid              (capture_valid),
        .stream_data               (capture_data),
        .sys_clk                   (sys_clk),
        .sys_reset                 (reset_cam_sys),
        .geometry_width            (geometry_width),
        .geometry_height           (geometry_height),
        .geometry_valid            (geometry_valid),
        .abort_valid               (abort_valid),
        .abort_frame               (abort_frame),
        .status_frame              (status_frame),
        .status_lines              (status_lines),
        .status_heartbeat          (status_heartbeat),
        .status_in_frame           (status_in_frame),
        .status_good               (frames_good),
        .status_bad                (frames_bad),
        .status_lines_ignored      (lines_ignored),
        .status_fault_event_toggle (status_fault_event_toggle),
        .status_overrun_toggle     (status_overrun_toggle)
    );

    mtd_health #(.CLOCKS_PER_US(125)) health (
        .clk                       (sys_clk),
        .reset                     (reset_sys),
        .status_frame              (status_frame),
        .status_lines              (status_lines),
        .status_heartbeat          (status_heartbeat),
        .status_in_frame           (status_in_frame),
        .status_good               (frames_good),
        .status_bad                (frames_bad),
        .status_fault_event_toggle (status_fault_event_toggle),
        .status_overrun_toggle     (status_overrun_toggle),
        .line_timeout              (line_timeout),
        .frame_timeout             (frame_timeout),
        .clock_timeout             (clock_timeout),
        .time_tick_us              (tick_us),
        .lost                      (lost),
        .causes                    (causes),
        .loss_change               (loss_change),
        .abort_valid               (abort_valid),
        .abort_frame               (abort_frame),
        .loss_events               (loss_events)
    );

    mtd_frame_writer #(.CHANNEL(CHANNEL)) writer (
        .clk               (pix_clk),
        .reset             (reset_pix),
        .layout_b          (layout_b),
        .frame_width       (frame_width),
        .stream_valid      (capture_valid),
        .stream_data       (capture_data),
        .invalidate        (1'b0),
        .out_valid         (stream_valid),
        .out_data          (stream_data),
        .out_tag           (stream_tag),
        .word_valid        (word_valid),
        .word_ready        (word_ready),
        .word_data         (word_data),
        .burst_valid       (burst_valid),
        .burst_ready       (burst_ready),
        .burst_address     (burst_address),
        .newest_good_tag   (newest_good_tag),
        .newest_good_valid (newest_good_valid)
    );

endmodule

`default_nettype wire
