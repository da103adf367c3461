// ---------------------------------------------------------------------------
// tb_pair_buffer_top.v   pair buffer with its crossing resets
// ---------------------------------------------------------------------------
`default_nettype none
`include "mtd_defs.vh"

module tb_pair_buffer_top #(
    parameter WIDTH  = 1920,
    parameter HEIGHT = 1080,
    parameter RANGE  = 16
) (
    input  wire                   pix_clk,
    input  wire                   fit_clk,
    input  wire                   raw_reset_pix,
    input  wire                   raw_reset_fit,
    output wire                   pix_side_reset,
    output wire                   fit_side_reset,

    input  wire                   pair_valid,
    input  wire [3:0]             pair_tag,
    input  wire                   early_start,
    input  wire [31:0]            pair_data,
    input  wire                   frame_end,
    input  wire [`BANK_WIDTH-1:0] frame_descriptor,

    output wire                   bank_valid,
    output wire [`BANK_WIDTH-1:0] bank_descriptor,
    input  wire [10:0]            read_address,
    output wire [31:0]            read_data,
    input  wire                   bank_release,

    output wire [15:0]            dropped_frames
);

    // Both sides of the crossing leave reset only when neither raw reset is
    // held, each through its own synchronizer, as in the shell.
    wire crossing_reset = raw_reset_pix || raw_reset_fit;

    mtd_reset_sync pix_sync (
        .clk         (pix_clk),
        .async_reset (crossing_reset),
        .reset       (pix_side_reset)
    );

    mtd_reset_sync fit_sync (
        .clk         (fit_clk),
        .async_reset (crossing_reset),
        .reset       (fit_side_reset)
    );

    // The pair port carries no frame start, so the matcher's sof is modelled
    // as the first pair or frame_end of a frame. Like the matcher, this is
    // cleared by a reset of the pixel domain alone, and a frame open at a
    // reset of the fit domain goes on. early_start gives the next frame's
    // start while the previous frame still drains, as the matcher can.
    reg  in_frame;
    reg  started_early;
    wire first_word  = (pair_valid || frame_end) && !in_frame;
    wire frame_start = early_start || (first_word && !started_early);

    always @(posedge pix_clk or posedge raw_reset_pix)
        if (raw_reset_pix)
            in_frame <= 1'b0;
        else if (frame_end)
            in_frame <= 1'b0;
        else if (pair_valid)
            in_frame <= 1'b1;

    always @(posedge pix_clk or posedge raw_reset_pix)
        if (raw_reset_pix)
            started_early <= 1'b0;
        else if (early_start)
            started_early <= 1'b1;
        else if (first_word)
            started_early <= 1'b0;

    mtd_pair_buffer #(
        .WIDTH  (WIDTH),
        .HEIGHT (HEIGHT),
        .RANGE  (RANGE)
    ) buffer (
        .pix_clk          (pix_clk),
        .pix_reset        (pix_side_reset),
        .frame_start      (frame_start),
        .frame_tag        (pair_tag),
        .pair_valid       (pair_valid),
        .pair_data        (pair_data),
        .frame_end        (frame_end),
        .frame_descriptor (frame_descriptor),
        .fit_clk          (fit_clk),
        .fit_reset        (fit_side_reset),
        .bank_valid       (bank_valid),
        .bank_descriptor  (bank_descriptor),
        .read_address     (read_address),
        .read_data        (read_data),
        .bank_release     (bank_release),
        .dropped_frames   (dropped_frames)
    );

endmodule

`default_nettype wire
