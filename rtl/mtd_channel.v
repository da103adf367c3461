// ---------------------------------------------------------------------------
// mtd_channel.v   detector core of one channel
// ---------------------------------------------------------------------------
`default_nettype none
`include "mtd_defs.vh"

module mtd_channel #(
    parameter WIDTH         = 1920,
    parameter HEIGHT        = 1080,
    parameter RANGE         = 16,
    parameter LANES         = 8,
    parameter LABELS        = 512,
    parameter CHANNEL       = 0,
    parameter SLOT_SHIFT    = 19,
    parameter CHANNEL_SHIFT = 22
) (
    input  wire                      pix_clk,
    input  wire                      pix_reset,
    input  wire                      fit_clk,
    input  wire                      pix_fit_reset_pix,
    input  wire                      pix_fit_reset_fit,

    input  wire                      stream_valid,
    input  wire [`STREAM_WIDTH-1:0]  stream_data,
    input  wire [15:0]               stream_tag,
    input  wire [31:0]               time_us,
    input  wire [`CFG_WIDTH-1:0]     configuration,

    output wire                      read_request_valid,
    input  wire                      read_request_ready,
    output wire [18:0]               read_request_address,
    input  wire                      read_data_valid,
    input  wire [31:0]               read_data,

    output wire                      list_valid,
    input  wire                      list_ready,
    output wire [31:0]               list_data,
    output wire                      list_last,

    output wire [15:0]               dropped_frames
);

    wire                     pair_valid;
    wire [31:0]              pair_data;
    wire                     frame_end;
    wire [`BANK_WIDTH-1:0]   frame_descriptor;

    wire                     bank_valid;
    wire [`BANK_WIDTH-1:0]   bank_descriptor;
    wire [10:0]              pair_address;
    wire [31:0]              pair_word;
    wire                     bank_release;

    wire                     result_valid;
    wire [`BANK_WIDTH-1:0]   result_descriptor;
    wire [`FIT_WIDTH-1:0]    result_fit;

    wire                     motion_valid;
    wire [`MOTION_WIDTH-1:0] motion;

    // =======================================================================
    // Reset stages
    // =======================================================================
    // Each unit and boundary stage takes its reset from its own stage, and
    // the stages take the core's branch of their domain reset. The stages
    // then release two clocks after the shell's synchronizer, as every other
    // stage of these domains does. The segmenter makes the stages of its two
    // halves itself from the pixel branch.

    wire pix_branch;
    wire pix_fit_branch_pix;
    wire pix_fit_branch_fit;

    mtd_reset_branch reset_branch_pix        (.clk(pix_clk), .domain_reset(pix_reset),         .reset(pix_branch));
    mtd_reset_branch reset_branch_pixfit_pix (.clk(pix_clk), .domain_reset(pix_fit_reset_pix), .reset(pix_fit_branch_pix));
    mtd_reset_branch reset_branch_pixfit_fit (.clk(fit_clk), .domain_reset(pix_fit_reset_fit), .reset(pix_fit_branch_fit));

    wire input_reset;
    wire read_data_reset;
    wire request_core_reset;
    wire request_shell_reset;
    wire list_core_reset;
    wire list_shell_reset;
    wire matcher_reset;
    wire pairs_reset_pix;
    wire pairs_reset_fit;
    wire fitter_reset;
    wire motion_reset_fit;
    wire motion_reset_pix;

    mtd_reset_stage reset_input         (.clk(pix_clk), .domain_reset(pix_branch),         .reset(input_reset));
    mtd_reset_stage reset_read_data     (.clk(pix_clk), .domain_reset(pix_branch),         .reset(read_data_reset));
    mtd_reset_stage reset_request_core  (.clk(pix_clk), .domain_reset(pix_branch),         .reset(request_core_reset));
    mtd_reset_stage reset_request_shell (.clk(pix_clk), .domain_reset(pix_branch),         .reset(request_shell_reset));
    mtd_reset_stage reset_list_core     (.clk(pix_clk), .domain_reset(pix_branch),         .reset(list_core_reset));
    mtd_reset_stage reset_list_shell    (.clk(pix_clk), .domain_reset(pix_branch),         .reset(list_shell_reset));
    mtd_reset_stage reset_matcher       (.clk(pix_clk), .domain_reset(pix_branch),         .reset(matcher_reset));
    mtd_reset_stage reset_pairs_pix     (.clk(pix_clk), .domain_reset(pix_fit_branch_pix), .reset(pairs_reset_pix));
    mtd_reset_stage reset_pairs_fit     (.clk(fit_clk), .domain_reset(pix_fit_branch_fit), .reset(pairs_reset_fit));
    mtd_reset_stage reset_fitter        (.clk(fit_clk), .domain_reset(pix_fit_branch_fit), .reset(fitter_reset));
    mtd_reset_stage reset_motion_fit    (.clk(fit_clk), .domain_reset(pix_fit_branch_fit), .reset(motion_reset_fit));
    mtd_reset_stage reset_motion_pix    (.clk(pix_clk), .domain_reset(pix_fit_branch_pix), .reset(motion_reset_pix));

    // =======================================================================
    // Boundary registers
    // =======================================================================
    // The shell and the core are placed apart, so every signal between them
    // passes two register stages, which split the distance into short hops.

    localparam INPUT_WIDTH = `CFG_WIDTH + 32 + 16 + `STREAM_WIDTH;

    wire                     core_stream_valid;
    wire [`STREAM_WIDTH-1:0] core_stream_data;
    wire [15:0]              core_stream_tag;
    wire [31:0]              core_time_us;
    wire [`CFG_WIDTH-1:0]    core_configuration;

    mtd_delay #(
        .WIDTH  (INPUT_WIDTH),
        .STAGES (2)
    ) input_delay (
        .clk       (pix_clk),
        .reset     (input_reset),
        .in_valid  (stream_valid),
        .in_data   ({configuration, time_us, stream_tag, stream_data}),
        .out_valid (core_stream_valid),
        .out_data  ({core_configuration, core_time_us, core_stream_tag, core_stream_data})
    );

    wire        core_read_data_valid;
    wire [31:0] core_read_data;

    mtd_delay #(
        .WIDTH  (32),
        .STAGES (2)
    ) read_data_delay (
        .clk       (pix_clk),
        .reset     (read_data_reset),
        .in_valid  (read_data_valid),
        .in_data   (read_data),
        .out_valid (core_read_data_valid),
        .out_data  (core_read_data)
    );

    wire        core_request_valid;
    wire        core_request_ready;
    wire [18:0] core_request_address;
    wire        middle_request_valid;
    wire        middle_request_ready;
    wire [18:0] middle_request_address;

    mtd_slice #(.WIDTH(19)) request_core (
        .clk       (pix_clk),
        .reset     (request_core_reset),
        .in_valid  (core_request_valid),
        .in_ready  (core_request_ready),
        .in_data   (core_request_address),
        .out_valid (middle_request_valid),
        .out_ready (middle_request_ready),
        .out_data  (middle_request_address)
    );

    mtd_slice #(.WIDTH(19)) request_shell (
        .clk       (pix_clk),
        .reset     (request_shell_reset),
        .in_valid  (middle_request_valid),
        .in_ready  (middle_request_ready),
        .in_data   (middle_request_address),
        .out_valid (read_request_valid),
        .out_ready (read_request_ready),
        .out_data  (read_request_address)
    );

    wire        core_list_valid;
    wire        core_list_ready;
    wire [31:0] core_list_data;
    wire        core_list_last;
    wire        middle_list_valid;
    wire        middle_list_ready;
    wire [32:0] middle_list;

    mtd_slice #(.WIDTH(33)) list_core (
        .clk       (pix_clk),
        .reset     (list_core_reset),
        .in_valid  (core_list_valid),
        .in_ready  (core_list_ready),
        .in_data   ({core_list_last, core_list_data}),
        .out_valid (middle_list_valid),
        .out_ready (middle_list_ready),
        .out_data  (middle_list)
    );

    mtd_slice #(.WIDTH(33)) list_shell (
        .clk       (pix_clk),
        .reset     (list_shell_reset),
        .in_valid  (middle_list_valid),
        .in_ready  (middle_list_ready),
        .in_data   (middle_list),
        .out_valid (list_valid),
        .out_ready (list_ready),
        .out_data  ({list_last, list_data})
    );

    // =======================================================================
    // Matcher
    // =======================================================================

    mtd_matcher #(
        .WIDTH  (WIDTH),
        .HEIGHT (HEIGHT),
        .RANGE  (RANGE)
    ) matcher (
        .clk              (pix_clk),
        .reset            (matcher_reset),
        .stream_valid     (core_stream_valid),
        .stream_data      (core_stream_data),
        .stream_tag       (core_stream_tag),
        .time_us          (core_time_us),
        .configuration    (core_configuration),
        .pair_valid       (pair_valid),
        .pair_data        (pair_data),
        .frame_end        (frame_end),
        .frame_descriptor (frame_descriptor)
    );

    // =======================================================================
    // Pair banks, pixel to fit clock
    // =======================================================================

    mtd_pair_buffer #(
        .WIDTH  (WIDTH),
        .HEIGHT (HEIGHT),
        .RANGE  (RANGE)
    ) pairs (
        .pix_clk          (pix_clk),
        .pix_reset        (pairs_reset_pix),
        .frame_start      (core_stream_valid && core_stream_data[`STREAM_SOF]),
        .frame_tag        (core_stream_tag[3:0]),
        .pair_valid       (pair_valid),
        .pair_data        (pair_data),
        .frame_end        (frame_end),
        .frame_descriptor (frame_descriptor),
        .fit_clk          (fit_clk),
        .fit_reset        (pairs_reset_fit),
        .bank_valid       (bank_valid),
        .bank_descriptor  (bank_descriptor),
        .read_address     (pair_address),
        .read_data        (pair_word),
        .bank_release     (bank_release),
        .dropped_frames   (dropped_frames)
    );

    // =======================================================================
    // Fitter
    // =======================================================================

    mtd_fitter #(
        .WIDTH   (WIDTH),
        .HEIGHT  (HEIGHT),
        .RANGE   (RANGE),
        .LANES   (LANES),
        .CHANNEL (CHANNEL)
    ) fitter (
        .clk               (fit_clk),
        .reset             (fitter_reset),
        .bank_valid        (bank_valid),
        .bank_descriptor   (bank_descriptor),
        .read_address      (pair_address),
        .read_data         (pair_word),
        .bank_release      (bank_release),
        .result_valid      (result_valid),
        .result_descriptor (result_descriptor),
        .result_fit        (result_fit)
    );

    // =======================================================================
    // Motion history, fit to pixel clock
    // =======================================================================

    mtd_motion motion_history (
        .fit_clk           (fit_clk),
        .fit_reset         (motion_reset_fit),
        .result_valid      (result_valid),
        .result_descriptor (result_descriptor),
        .result_fit        (result_fit),
        .pix_clk           (pix_clk),
        .pix_reset         (motion_reset_pix),
        .motion_valid      (motion_valid),
        .motion            (motion)
    );

    // =======================================================================
    // Segmenter
    // =======================================================================

    mtd_segmenter #(
        .WIDTH         (WIDTH),
        .HEIGHT        (HEIGHT),
        .CHANNEL       (CHANNEL),
        .LABELS        (LABELS),
        .SLOT_SHIFT    (SLOT_SHIFT),
        .CHANNEL_SHIFT (CHANNEL_SHIFT)
    ) segmenter (
        .clk                  (pix_clk),
        .reset                (pix_branch),
        .motion_valid         (motion_valid),
        .motion               (motion),
        .read_request_valid   (core_request_valid),
        .read_request_ready   (core_request_ready),
        .read_request_address (core_request_address),
        .read_data_valid      (core_read_data_valid),
        .read_data            (core_read_data),
        .list_valid           (core_list_valid),
        .list_ready           (core_list_ready),
        .list_data            (core_list_data),
        .list_last            (core_list_last)
    );

endmodule

`default_nettype wire
