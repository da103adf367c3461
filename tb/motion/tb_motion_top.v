// ---------------------------------------------------------------------------
// tb_motion_top.v   motion unit with its crossing resets
// ---------------------------------------------------------------------------
`default_nettype none
`include "mtd_defs.vh"

module tb_motion_top (
    input  wire                     fit_clk,
    input  wire                     pix_clk,
    input  wire                     raw_reset_pix,
    input  wire                     raw_reset_fit,
    output wire                     pix_side_reset,
    output wire                     fit_side_reset,

    input  wire                     result_valid,
    input  wire [`BANK_WIDTH-1:0]   result_descriptor,
    input  wire [`FIT_WIDTH-1:0]    result_fit,

    output wire                     motion_valid,
    output wire [`MOTION_WIDTH-1:0] motion
);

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

    mtd_motion history (
        .fit_clk           (fit_clk),
        .fit_reset         (fit_side_reset),
        .result_valid      (result_valid),
        .result_descriptor (result_descriptor),
        .result_fit        (result_fit),
        .pix_clk           (pix_clk),
        .pix_reset         (pix_side_reset),
        .motion_valid      (motion_valid),
        .motion            (motion)
    );

endmodule

`default_nettype wire
