// ---------------------------------------------------------------------------
// tb_video_top.v   video out with its list selection
// ---------------------------------------------------------------------------
`timescale 1ps / 1ps
`default_nettype none

module tb_video_top (
    // clocks and resets from the testbench
    input  wire         sys_clk,
    input  wire         vid_clk,
    input  wire         sys_reset,
    input  wire         vid_reset,

    // variant constants
    input  wire         layout_b,
    input  wire [10:0]  frame_width,
    input  wire [10:0]  frame_height,

    // system clock inputs
    input  wire         channel_select,
    input  wire [1:0]   payload_valid,
    input  wire [1:0]   payload_take,
    input  wire [63:0]  payload_data,
    input  wire [1:0]   payload_last,
    input  wire [1:0]   channel_lost,
    input  wire [1:0]   newest_good_valid,
    input  wire [31:0]  newest_good_tag,

    // video clock
    input  wire         enable,
    output wire         read_request_valid,
    input  wire         read_request_ready,
    output wire [18:0]  read_request_address,
    input  wire         read_data_valid,
    input  wire [31:0]  read_data,
    output wire [7:0]   vid_red,
    output wire [7:0]   vid_green,
    output wire [7:0]   vid_blue,
    output wire         vid_hsync,
    output wire         vid_vsync,
    output wire         vid_de,
    output wire [15:0]  underflow_count,
    output wire         take
);

    wire         show_valid;
    wire         show_channel;
    wire [15:0]  show_tag;
    wire [6:0]   show_count;
    wire [6:0]   box_address;
    wire [21:0]  box_corner;

    mtd_video_select select (
        .clk               (sys_clk),
        .reset             (sys_reset),
        .layout_b          (layout_b),
        .channel_select    (channel_select),
        .payload_valid     (payload_valid),
        .payload_take      (payload_take),
        .payload_data      (payload_data),
        .payload_last      (payload_last),
        .channel_lost      (channel_lost),
        .newest_good_valid (newest_good_valid),
        .newest_good_tag   (newest_good_tag),
        .vid_clk           (vid_clk),
        .vid_reset         (vid_reset),
        .take              (take),
        .show_valid        (show_valid),
        .show_channel      (show_channel),
        .show_tag          (show_tag),
        .show_count        (show_count),
        .box_address       (box_address),
        .box_corner        (box_corner)
    );

    mtd_video video (
        .clk                  (vid_clk),
        .reset                (vid_reset),
        .layout_b             (layout_b),
        .frame_width          (frame_width),
        .frame_height         (frame_height),
        .enable               (enable),
        .take                 (take),
        .show_valid           (show_valid),
        .show_channel         (show_channel),
        .show_tag             (show_tag),
        .show_count           (show_count),
        .box_address          (box_address),
        .box_corner           (box_corner),
        .read_request_valid   (read_request_valid),
        .read_request_ready   (read_request_ready),
        .read_request_address (read_request_address),
        .read_data_valid      (read_data_valid),
        .read_data            (read_data),
        .vid_red              (vid_red),
        .vid_green            (vid_green),
        .vid_blue             (vid_blue),
        .vid_hsync            (vid_hsync),
        .vid_vsync            (vid_vsync),
        .vid_de               (vid_de),
        .underflow_count      (underflow_count)
    );

endmodule

`default_nettype wire
