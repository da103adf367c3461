// ---------------------------------------------------------------------------
// tb_core_pipeline_top.v   matcher, pair buffer, fitter and motion chain
// ---------------------------------------------------------------------------
`default_nettype none
`include "mtd_defs.vh"

module tb_core_pipeline_top #(
    parameter WIDTH   = 1920,
    parameter HEIGHT  = 1080,
    parameter RANGE   = 16,
    parameter LANES   = 8,
    parameter CHANNEL = 0
) (
    input  wire                      pix_clk,
    input  wire                      fit_clk,
    input  wire                      raw_reset_pix,
    input  wire                      raw_reset_fit,
    output wire                      pix_reset,
    output wire                      pix_fit_reset_pix,
    output wire                      pix_fit_reset_fit,

    input  wire                      stream_valid,
    input  wire [`STREAM_WIDTH-1:0]  stream_data,
    input  wire [15:0]               stream_tag,
    input  wire [31:0]               time_us,
    input  wire [`CFG_WIDTH-1:0]     configuration,

    output wire                      pair_valid,
    output wire [31:0]               pair_data,
    output wire                      frame_end,
    output wire [`BANK_WIDTH-1:0]    frame_descriptor,
    output wire                      result_valid,
    output wire [`BANK_WIDTH-1:0]    result_descriptor,
    output wire [`FIT_WIDTH-1:0]     result_fit,
    output wire                      motion_valid,
    output wire [`MOTION_WIDTH-1:0]  motion,
    output wire [15:0]               dropped_frames
);

    // =======================================================================
    // Domain and crossing resets, as the shell derives them
    // =======================================================================

    wire crossing_reset = raw_reset_pix || raw_reset_fit;

    mtd_reset_sync pix_sync (
        .clk         (pix_clk),
        .async_reset (raw_reset_pix),
        .reset       (pix_reset)
    );

    mtd_reset_sync crossing_pix_sync (
        .clk         (pix_clk),
        .async_reset (crossing_reset),
        .reset       (pix_fit_reset_pix)
    );

    mtd_reset_sync crossing_fit_sync (
        .clk         (fit_clk),
        .async_reset (crossing_reset),
        .reset       (pix_fit_reset_fit)
    );

    // =======================================================================
    // Units, connected as in the channel core
    // =======================================================================

    wire                   bank_valid;
    wire [`BANK_WIDTH-1:0] bank_descriptor;
    wire [10:0]            pair_address;
    wire [31:0]            pair_word;
    wire                   bank_release;

    mtd_matcher #(
        .WIDTH  (WIDTH),
        .HEIGHT (HEIGHT),
        .RANGE  (RANGE)
    ) matcher (
        .clk              (pix_clk),
        .reset            (pix_reset),
        .stream_valid     (stream_valid),
        .stream_data      (stream_data),
        .stream_tag       (stream_tag),
        .time_us          (time_us),
        .configuration    (configuration),
        .pair_valid       (pair_valid),
        .pair_data        (pair_data),
        .frame_end        (frame_end),
        .frame_descriptor (frame_descriptor)
    );

    // The channel core builds the pair buffer with its default parameters,
    // and so does this chain.
    mtd_pair_buffer pairs (
        .pix_clk          (pix_clk),
        .pix_reset        (pix_fit_reset_pix),
        .frame_start      (stream_valid && stream_data[`STREAM_SOF]),
        .frame_tag        (stream_tag[3:0]),
        .pair_valid       (pair_valid),
        .pair_data        (pair_data),
        .frame_end        (frame_end),
        .frame_descriptor (frame_descriptor),
        .fit_clk          (fit_clk),
        .fit_reset        (pix_fit_reset_fit),
        .bank_valid       (bank_valid),
        .bank_descriptor  (bank_descriptor),
        .read_address     (pair_address),
        .read_data        (pair_word),
        .bank_release     (bank_release),
        .dropped_frames   (dropped_frames)
    );

    mtd_fitter #(
        .WIDTH   (WIDTH),
        .HEIGHT  (HEIGHT),
        .RANGE   (RANGE),
        .LANES   (LANES),
        .CHANNEL (CHANNEL)
    ) fitter (
        .clk               (fit_clk),
        .reset             (pix_fit_reset_fit),
        .bank_valid        (bank_valid),
        .bank_descriptor   (bank_descriptor),
        .read_address      (pair_address),
        .read_data         (pair_word),
        .bank_release      (bank_release),
        .result_valid      (result_valid),
        .result_descriptor (result_descriptor),
        .result_fit        (result_fit)
    );

    mtd_motion motion_history (
        .fit_clk           (fit_clk),
        .fit_reset         (pix_fit_reset_fit),
        .result_valid      (result_valid),
        .result_descriptor (result_descriptor),
        .result_fit        (result_fit),
        .pix_clk           (pix_clk),
        .pix_reset         (pix_fit_reset_pix),
        .motion_valid      (motion_valid),
        .motion            (motion)
    );

endmodule

`default_nettype wire
