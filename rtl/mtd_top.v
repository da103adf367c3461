// ---------------------------------------------------------------------------
// mtd_top.v   detector top level, pins, shell and channel cores
// ---------------------------------------------------------------------------
`default_nettype none
`include "mtd_defs.vh"

module mtd_top (
    // board
    input  wire        clk_25m,
    input  wire        reset_n,
    output wire [1:0]  led,

    // camera 0
    input  wire [9:0]  cam0_data,
    input  wire        cam0_pclk,
    input  wire        cam0_hsync,
    input  wire        cam0_vsync,
    output wire        cam0_scl,
    inout  wire        cam0_sda,
    output wire        cam0_reset_n,
    output wire        cam0_pwdn,
    output wire        cam0_fsin,

    // camera 1
    input  wire [9:0]  cam1_data,
    input  wire        cam1_pclk,
    input  wire        cam1_hsync,
    input  wire        cam1_vsync,
    output wire        cam1_scl,
    inout  wire        cam1_sda,
    output wire        cam1_reset_n,
    output wire        cam1_pwdn,
    output wire        cam1_fsin,

    // SDRAM
    output wire        sdram_clk,
    output wire        sdram_cke,
    output wire        sdram_cs_n,
    output wire        sdram_ras_n,
    output wire        sdram_cas_n,
    output wire        sdram_we_n,
    output wire [1:0]  sdram_ba,
    output wire [11:0] sdram_addr,
    output wire [3:0]  sdram_dqm,
    inout  wire [31:0] sdram_dq,

    // RGMII
    output wire        eth_txc,
    output wire        eth_tx_ctl,
    output wire [3:0]  eth_txd,
    input  wire        eth_rxc,
    input  wire        eth_rx_ctl,
    input  wire [3:0]  eth_rxd,
    output wire        eth_mdc,
    inout  wire        eth_mdio,
    output wire        eth_reset_n,
    input  wire        eth_int_n,

    // video out
    input  wire        clk_vid,
    output wire [7:0]  vid_red,
    output wire [7:0]  vid_green,
    output wire [7:0]  vid_blue,
    output wire        vid_pclk,
    output wire        vid_hsync,
    output wire        vid_vsync,
    output wire        vid_de,
    output wire        vid_scl,
    inout  wire        vid_sda,
    input  wire        vid_int_n
);

    // =======================================================================
    // Variant
    // =======================================================================

    // S and T are the small simulation geometries of the top-level
    // testbench. Their line time-outs are four lines of its camera timing,
    // 360 and 296 clocks a line at 74.25 MHz.
`ifdef MTD_VARIANT_S
    localparam CHANNELS      = 1;
    localparam WIDTH         = 320;
    localparam HEIGHT        = 180;
    localparam RANGE         = 16;
    localparam LANES         = 8;
    localparam LABELS        = 512;
    localparam SLOT_SHIFT    = 19;
    localparam VARIANT_ID    = 8'h53;
    localparam LINE_TIMEOUT  = 2424;
`elsif MTD_VARIANT_T
    localparam CHANNELS      = 2;
    localparam WIDTH         = 256;
    localparam HEIGHT        = 144;
    localparam RANGE         = 12;
    localparam LANES         = 3;
    localparam LABELS        = 384;
    localparam SLOT_SHIFT    = 18;
    localparam VARIANT_ID    = 8'h54;
    localparam LINE_TIMEOUT  = 1993;
`elsif MTD_VARIANT_B
    localparam CHANNELS      = 2;
    localparam WIDTH         = 1280;
    localparam HEIGHT        = 720;
    localparam RANGE         = 12;
    localparam LANES         = 3;
    localparam LABELS        = 384;
    localparam SLOT_SHIFT    = 18;
    localparam VARIANT_ID    = 8'h42;
    localparam LINE_TIMEOUT  = 11111;
`else
    localparam CHANNELS      = 1;
    localparam WIDTH         = 1920;
    localparam HEIGHT        = 1080;
    localparam RANGE         = 16;
    localparam LANES         = 8;
    localparam LABELS        = 512;
    localparam SLOT_SHIFT    = 19;
    localparam VARIANT_ID    = 8'h41;
    localparam LINE_TIMEOUT  = 14815;
`endif
    localparam CHANNEL_SHIFT = 22;

    // =======================================================================
    // Shell to core signals
    // =======================================================================

    wire                      pix_clk;
    wire                      fit_clk;
    wire                      pix_reset;
    wire                      pix_fit_reset_pix;
    wire                      pix_fit_reset_fit;
    wire [31:0]               time_us;

    wire [1:0]                stream_valid;
    wire [2*`STREAM_WIDTH-1:0] stream_data;
    wire [31:0]               stream_tag;
    wire [2*`CFG_WIDTH-1:0]   configuration;

    wire [1:0]                read_request_valid;
    wire [1:0]                read_request_ready;
    wire [37:0]               read_request_address;
    wire [1:0]                read_data_valid;
    wire [63:0]               read_data;

    wire [1:0]                list_valid;
    wire [1:0]                list_ready;
    wire [63:0]               list_data;
    wire [1:0]                list_last;
    wire [31:0]               dropped_frames;

    // =======================================================================
    // Shell
    // =======================================================================
    // The shell is kept as its own hierarchy level and takes the variant as
    // input ports, so its netlist is the same in both images.

    (* keep_hierarchy *)
    mtd_shell shell (
        .clk_25m              (clk_25m),
        .reset_n              (reset_n),
        .led                  (led),

        .cam0_data            (cam0_data),
        .cam0_pclk            (cam0_pclk),
        .cam0_hsync           (cam0_hsync),
        .cam0_vsync           (cam0_vsync),
        .cam0_scl             (cam0_scl),
        .cam0_sda             (cam0_sda),
        .cam0_reset_n         (cam0_reset_n),
        .cam0_pwdn            (cam0_pwdn),
        .cam0_fsin            (cam0_fsin),

        .cam1_data            (cam1_data),
        .cam1_pclk            (cam1_pclk),
        .cam1_hsync           (cam1_hsync),
        .cam1_vsync           (cam1_vsync),
        .cam1_scl             (cam1_scl),
        .cam1_sda             (cam1_sda),
        .cam1_reset_n         (cam1_reset_n),
        .cam1_pwdn            (cam1_pwdn),
        .cam1_fsin            (cam1_fsin),

        .sdram_clk            (sdram_clk),
        .sdram_cke            (sdram_cke),
        .sdram_cs_n           (sdram_cs_n),
        .sdram_ras_n          (sdram_ras_n),
        .sdram_cas_n          (sdram_cas_n),
        .sdram_we_n           (sdram_we_n),
        .sdram_ba             (sdram_ba),
        .sdram_addr           (sdram_addr),
        .sdram_dqm            (sdram_dqm),
        .sdram_dq             (sdram_dq),

        .eth_txc              (eth_txc),
        .eth_tx_ctl           (eth_tx_ctl),
        .eth_txd              (eth_txd),
        .eth_rxc              (eth_rxc),
        .eth_rx_ctl           (eth_rx_ctl),
        .eth_rxd              (eth_rxd),
        .eth_mdc              (eth_mdc),
        .eth_mdio             (eth_mdio),
        .eth_reset_n          (eth_reset_n),
        .eth_int_n            (eth_int_n),

        .clk_vid              (clk_vid),
        .vid_red              (vid_red),
        .vid_green            (vid_green),
        .vid_blue             (vid_blue),
        .vid_pclk             (vid_pclk),
        .vid_hsync            (vid_hsync),
        .vid_vsync            (vid_vsync),
        .vid_de               (vid_de),
        .vid_scl              (vid_scl),
        .vid_sda              (vid_sda),
        .vid_int_n            (vid_int_n),

        .layout_b             (CHANNELS == 2),
        .frame_width          (WIDTH[10:0]),
        .frame_height         (HEIGHT[10:0]),
        .variant_id           (VARIANT_ID),
        .channel_count        (CHANNELS[7:0]),
        .default_line_timeout (LINE_TIMEOUT[31:0]),

        .pix_clk              (pix_clk),
        .fit_clk              (fit_clk),
        .pix_reset            (pix_reset),
        .pix_fit_reset_pix    (pix_fit_reset_pix),
        .pix_fit_reset_fit    (pix_fit_reset_fit),
        .time_us              (time_us),

        .stream_valid         (stream_valid),
        .stream_data          (stream_data),
        .stream_tag           (stream_tag),
        .configuration        (configuration),

        .read_request_valid   (read_request_valid),
        .read_request_ready   (read_request_ready),
        .read_request_address (read_request_address),
        .read_data_valid      (read_data_valid),
        .read_data            (read_data),

        .list_valid           (list_valid),
        .list_ready           (list_ready),
        .list_data            (list_data),
        .list_last            (list_last),
        .dropped_frames       (dropped_frames)
    );

    // =======================================================================
    // Channel cores
    // =======================================================================

    genvar c;
    generate
        for (c = 0; c < 2; c = c + 1) begin : channel
            if (c < CHANNELS) begin : core
                mtd_channel #(
                    .WIDTH         (WIDTH),
                    .HEIGHT        (HEIGHT),
                    .RANGE         (RANGE),
                    .LANES         (LANES),
                    .LABELS        (LABELS),
                    .CHANNEL       (c),
                    .SLOT_SHIFT    (SLOT_SHIFT),
                    .CHANNEL_SHIFT (CHANNEL_SHIFT)
                ) core (
                    .pix_clk              (pix_clk),
                    .pix_reset            (pix_reset),
                    .fit_clk              (fit_clk),
                    .pix_fit_reset_pix    (pix_fit_reset_pix),
                    .pix_fit_reset_fit    (pix_fit_reset_fit),
                    .stream_valid         (stream_valid[c]),
                    .stream_data          (stream_data[c*`STREAM_WIDTH +: `STREAM_WIDTH]),
                    .stream_tag           (stream_tag[c*16 +: 16]),
                    .time_us              (time_us),
                    .configuration        (configuration[c*`CFG_WIDTH +: `CFG_WIDTH]),
                    .read_request_valid   (read_request_valid[c]),
                    .read_request_ready   (read_request_ready[c]),
                    .read_request_address (read_request_address[c*19 +: 19]),
                    .read_data_valid      (read_data_valid[c]),
                    .read_data            (read_data[c*32 +: 32]),
                    .list_valid           (list_valid[c]),
                    .list_ready           (list_ready[c]),
                    .list_data            (list_data[c*32 +: 32]),
                    .list_last            (list_last[c]),
                    .dropped_frames       (dropped_frames[c*16 +: 16])
                );
            end else begin : idle
                assign read_request_valid[c]               = 1'b0;
                assign read_request_address[c*19 +: 19]    = 19'd0;
                assign list_valid[c]                       = 1'b0;
                assign list_data[c*32 +: 32]               = 32'd0;
                assign list_last[c]                        = 1'b0;
                assign dropped_frames[c*16 +: 16]          = 16'd0;

                wire unused = &{1'b0, stream_valid[c], stream_data[c*`STREAM_WIDTH +: `STREAM_WIDTH],
                                stream_tag[c*16 +: 16], configuration[c*`CFG_WIDTH +: `CFG_WIDTH],
                                read_request_ready[c], read_data_valid[c], read_data[c*32 +: 32],
                                list_ready[c]};
            end
        end
    endgenerate

endmodule

`default_nettype wire
