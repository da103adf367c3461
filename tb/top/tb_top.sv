// ---------------------------------------------------------------------------
// tb_top.sv   detector top level, SDRAM model and probes
// ---------------------------------------------------------------------------
`timescale 1ps / 1ps
`default_nettype none
`include "mtd_defs.vh"

module tb_top (
    // board
    input  wire        clk_25m,
    input  wire        reset_n,
    output wire [1:0]  led,

    // cameras
    input  wire        cam0_pclk,
    input  wire        cam0_hsync,
    input  wire        cam0_vsync,
    input  wire [9:0]  cam0_data,
    input  wire        cam1_pclk,
    input  wire        cam1_hsync,
    input  wire        cam1_vsync,
    input  wire [9:0]  cam1_data,
    output wire [1:0]  cam_reset_n,
    output wire [1:0]  cam_pwdn,
    output wire [1:0]  cam_fsin,

    // RGMII
    input  wire        eth_rxc,
    input  wire        eth_rx_ctl,
    input  wire [3:0]  eth_rxd,
    output wire        eth_txc,
    output wire        eth_tx_ctl,
    output wire [3:0]  eth_txd,
    output wire        eth_reset_n,

    // video out
    input  wire        clk_vid,
    output wire        vid_pclk,
    output wire        vid_hsync,
    output wire        vid_vsync,
    output wire        vid_de,
    output wire [7:0]  vid_red,
    output wire [7:0]  vid_green,
    output wire [7:0]  vid_blue,

    // clocks of the probes
    output wire        pix_clk,
    output wire        fit_clk,
    output wire        sys_clk,

    // pixel-clock probes, registered at each rising edge
    output reg  [1:0]                    stream_valid_q,
    output reg  [2*`STREAM_WIDTH-1:0]    stream_data_q,
    output reg  [31:0]                   stream_tag_q,
    output reg  [1:0]                    pair_valid_q,
    output reg  [63:0]                   pair_data_q,
    output reg  [1:0]                    frame_end_q,
    output reg  [2*`BANK_WIDTH-1:0]      frame_descriptor_q,
    output reg  [1:0]                    motion_valid_q,
    output reg  [2*`MOTION_WIDTH-1:0]    motion_q,
    output reg  [1:0]                    read_stall_q,
    output reg  [1:0]                    read_request_q,

    // fit-clock probes, registered at each rising edge
    output reg  [1:0]                    result_valid_q,
    output reg  [2*`BANK_WIDTH-1:0]      result_descriptor_q,
    output reg  [2*`FIT_WIDTH-1:0]       result_fit_q,

    // resets and crossing toggles, sampled by the testbench at any time
    output wire                          reset_sys,
    output wire                          reset_pix,
    output wire                          reset_fit,
    output wire                          reset_fit_pix,
    output wire                          reset_vid,
    output wire                          reset_eth,
    output wire [1:0]                    reset_cam,
    output wire [6:0]                    raw_reset,
    output wire [1:0]                    toggle_config,
    output wire [1:0]                    toggle_geometry,
    output wire [1:0]                    toggle_handover,
    output wire                          toggle_video,
    output wire                          toggle_eth_rx,
    output wire [1:0]                    config_arrived,
    output wire [1:0]                    geometry_arrived,
    output wire [15:0]                   rx_frame_errors,
    output wire [15:0]                   rx_overruns,
    output wire [15:0]                   rx_bad_requests,
    output wire [31:0]                   pair_drops,

    // SDRAM model
    output wire [31:0]                   sdram_errors,

    // SDRAM pins as the model samples them
    output wire                          sdram_clk_pin,
    output wire [3:0]                    sdram_command,
    output wire [1:0]                    sdram_bank,
    output wire [11:0]                   sdram_address,
    output wire [3:0]                    sdram_mask,
    output wire [31:0]                   sdram_data,

    // sensor, transmitter and PHY control buses, open drain with pull-ups
    input  wire [2:0]                    i2c_sda_pull,
    output wire [2:0]                    i2c_scl_level,
    output wire [2:0]                    i2c_sda_level,
    input  wire                          mdio_pull,
    output wire                          mdc_level,
    output wire                          mdio_level
);

    // =======================================================================
    // Design under test
    // =======================================================================

    wire        sdram_clk;
    wire        sdram_cke;
    wire        sdram_cs_n;
    wire        sdram_ras_n;
    wire        sdram_cas_n;
    wire        sdram_we_n;
    wire [1:0]  sdram_ba;
    wire [11:0] sdram_addr;
    wire [3:0]  sdram_dqm;
    wire [31:0] sdram_dq;

    wire        cam0_scl;
    wire        cam0_sda;
    wire        cam1_scl;
    wire        cam1_sda;
    wire        eth_mdc;
    wire        eth_mdio;
    wire        vid_scl;
    wire        vid_sda;

    mtd_top dut (
        .clk_25m      (clk_25m),
        .reset_n      (reset_n),
        .led          (led),

        .cam0_data    (cam0_data),
        .cam0_pclk    (cam0_pclk),
        .cam0_hsync   (cam0_hsync),
        .cam0_vsync   (cam0_vsync),
        .cam0_scl     (cam0_scl),
        .cam0_sda     (cam0_sda),
        .cam0_reset_n (cam_reset_n[0]),
        .cam0_pwdn    (cam_pwdn[0]),
        .cam0_fsin    (cam_fsin[0]),

        .cam1_data    (cam1_data),
        .cam1_pclk    (cam1_pclk),
        .cam1_hsync   (cam1_hsync),
        .cam1_vsync   (cam1_vsync),
        .cam1_scl     (cam1_scl),
        .cam1_sda     (cam1_sda),
        .cam1_reset_n (cam_reset_n[1]),
        .cam1_pwdn    (cam_pwdn[1]),
        .cam1_fsin    (cam_fsin[1]),

        .sdram_clk    (sdram_clk),
        .sdram_cke    (sdram_cke),
        .sdram_cs_n   (sdram_cs_n),
        .sdram_ras_n  (sdram_ras_n),
        .sdram_cas_n  (sdram_cas_n),
        .sdram_we_n   (sdram_we_n),
        .sdram_ba     (sdram_ba),
        .sdram_addr   (sdram_addr),
        .sdram_dqm    (sdram_dqm),
        .sdram_dq     (sdram_dq),

        .eth_txc      (eth_txc),
        .eth_tx_ctl   (eth_tx_ctl),
        .eth_txd      (eth_txd),
        .eth_rxc      (eth_rxc),
        .eth_rx_ctl   (eth_rx_ctl),
        .eth_rxd      (eth_rxd),
        .eth_mdc      (eth_mdc),
        .eth_mdio     (eth_mdio),
        .eth_reset_n  (eth_reset_n),
        .eth_int_n    (1'b1),

        .clk_vid      (clk_vid),
        .vid_red      (vid_red),
        .vid_green    (vid_green),
        .vid_blue     (vid_blue),
        .vid_pclk     (vid_pclk),
        .vid_hsync    (vid_hsync),
        .vid_vsync    (vid_vsync),
        .vid_de       (vid_de),
        .vid_scl      (vid_scl),
        .vid_sda      (vid_sda),
        .vid_int_n    (1'b1)
    );

    sdram_model sdram (
        .clk   (sdram_clk),
        .cke   (sdram_cke),
        .cs_n  (sdram_cs_n),
        .ras_n (sdram_ras_n),
        .cas_n (sdram_cas_n),
        .we_n  (sdram_we_n),
        .ba    (sdram_ba),
        .addr  (sdram_addr),
        .dqm   (sdram_dqm),
        .dq    (sdram_dq)
    );

    assign sdram_errors = sdram.error_count;

    assign sdram_clk_pin = sdram_clk;
    assign sdram_command = {sdram_cs_n, sdram_ras_n, sdram_cas_n, sdram_we_n};
    assign sdram_bank    = sdram_ba;
    assign sdram_address = sdram_addr;
    assign sdram_mask    = sdram_dqm;
    assign sdram_data    = sdram_dq;

    // =======================================================================
    // Open-drain control buses
    // =======================================================================
    // The targets only pull low. A line that no side pulls reads high.

    pullup (cam0_scl);
    pullup (cam0_sda);
    pullup (cam1_scl);
    pullup (cam1_sda);
    pullup (vid_scl);
    pullup (vid_sda);
    pullup (eth_mdio);

    assign cam0_sda = i2c_sda_pull[0] ? 1'b0 : 1'bz;
    assign cam1_sda = i2c_sda_pull[1] ? 1'b0 : 1'bz;
    assign vid_sda  = i2c_sda_pull[2] ? 1'b0 : 1'bz;
    assign eth_mdio = mdio_pull       ? 1'b0 : 1'bz;

    assign i2c_scl_level = {vid_scl, cam1_scl, cam0_scl};
    assign i2c_sda_level = {vid_sda, cam1_sda, cam0_sda};
    assign mdc_level     = eth_mdc;
    assign mdio_level    = eth_mdio;

    // =======================================================================
    // Clocks and resets
    // =======================================================================

    assign pix_clk   = dut.pix_clk;
    assign fit_clk   = dut.fit_clk;
    assign sys_clk   = dut.shell.sys_clk;

    assign reset_sys = dut.shell.reset_sys;
    assign reset_pix = dut.pix_reset;
    assign reset_fit = dut.pix_fit_reset_fit;
    assign reset_fit_pix = dut.pix_fit_reset_pix;
    assign reset_vid = dut.shell.reset_vid;
    assign reset_eth = dut.shell.receive.rx_reset;
    assign reset_cam = {dut.shell.camera[1].reset_cam, dut.shell.camera[0].reset_cam};
    assign raw_reset = {dut.shell.raw_sys, dut.shell.raw_vid, dut.shell.raw_eth, dut.shell.raw_fit,
                        dut.shell.raw_pix, dut.shell.raw_cam};

    // =======================================================================
    // Crossing toggles
    // =======================================================================
    // The request toggle of the register crossing into each domain gives
    // the parity at which a reset meets it.

    assign toggle_config   = {dut.shell.registers.crossing[1].handshake.request,
                              dut.shell.registers.crossing[0].handshake.request};
    assign toggle_geometry = {dut.shell.camera[1].capture.geometry_cross.request,
                              dut.shell.camera[0].capture.geometry_cross.request};
    assign toggle_video    = dut.shell.select.crossing.request;
    assign toggle_eth_rx   = dut.shell.receive.fifo.write_binary[0];
    assign config_arrived  = {dut.shell.registers.crossing[1].handshake.dst_valid,
                              dut.shell.registers.crossing[0].handshake.dst_valid};
    assign geometry_arrived = {dut.shell.camera[1].capture.geometry_arrived,
                               dut.shell.camera[0].capture.geometry_arrived};

    // =======================================================================
    // Counters without a register
    // =======================================================================

    assign rx_frame_errors = dut.shell.frame_error_count;
    assign rx_overruns     = dut.shell.overrun_count;
    assign rx_bad_requests = dut.shell.bad_request_count;
    assign pair_drops      = dut.dropped_frames;

    // =======================================================================
    // Pixel-clock probes
    // =======================================================================

    wire [1:0]                 pair_valid;
    wire [63:0]                pair_data;
    wire [1:0]                 frame_end;
    wire [2*`BANK_WIDTH-1:0]   frame_descriptor;
    wire [1:0]                 motion_valid;
    wire [2*`MOTION_WIDTH-1:0] motion;
    wire [1:0]                 result_valid;
    wire [2*`BANK_WIDTH-1:0]   result_descriptor;
    wire [2*`FIT_WIDTH-1:0]    result_fit;
    wire [1:0]                 handover;

    assign pair_valid[0]                          = dut.channel[0].core.core.pair_valid;
    assign pair_data[31:0]                        = dut.channel[0].core.core.pair_data;
    assign frame_end[0]                           = dut.channel[0].core.core.frame_end;
    assign frame_descriptor[0 +: `BANK_WIDTH]     = dut.channel[0].core.core.frame_descriptor;
    assign motion_valid[0]                        = dut.channel[0].core.core.motion_valid;
    assign motion[0 +: `MOTION_WIDTH]             = dut.channel[0].core.core.motion;
    assign result_valid[0]                        = dut.channel[0].core.core.result_valid;
    assign result_descriptor[0 +: `BANK_WIDTH]    = dut.channel[0].core.core.result_descriptor;
    assign result_fit[0 +: `FIT_WIDTH]            = dut.channel[0].core.core.result_fit;
    assign handover[0]                            = dut.channel[0].core.core.pairs.handover.request;

`ifdef TB_TWO_CHANNELS
    assign pair_valid[1]                          = dut.channel[1].core.core.pair_valid;
    assign pair_data[63:32]                       = dut.channel[1].core.core.pair_data;
    assign frame_end[1]                           = dut.channel[1].core.core.frame_end;
    assign frame_descriptor[`BANK_WIDTH +: `BANK_WIDTH] = dut.channel[1].core.core.frame_descriptor;
    assign motion_valid[1]                        = dut.channel[1].core.core.motion_valid;
    assign motion[`MOTION_WIDTH +: `MOTION_WIDTH] = dut.channel[1].core.core.motion;
    assign result_valid[1]                        = dut.channel[1].core.core.result_valid;
    assign result_descriptor[`BANK_WIDTH +: `BANK_WIDTH] = dut.channel[1].core.core.result_descriptor;
    assign result_fit[`FIT_WIDTH +: `FIT_WIDTH]   = dut.channel[1].core.core.result_fit;
    assign handover[1]                            = dut.channel[1].core.core.pairs.handover.request;
`else
    assign pair_valid[1]                          = 1'b0;
    assign pair_data[63:32]                       = 32'd0;
    assign frame_end[1]                           = 1'b0;
    assign frame_descriptor[`BANK_WIDTH +: `BANK_WIDTH] = {`BANK_WIDTH{1'b0}};
    assign motion_valid[1]                        = 1'b0;
    assign motion[`MOTION_WIDTH +: `MOTION_WIDTH] = {`MOTION_WIDTH{1'b0}};
    assign result_valid[1]                        = 1'b0;
    assign result_descriptor[`BANK_WIDTH +: `BANK_WIDTH] = {`BANK_WIDTH{1'b0}};
    assign result_fit[`FIT_WIDTH +: `FIT_WIDTH]   = {`FIT_WIDTH{1'b0}};
    assign handover[1]                            = 1'b0;
`endif

    assign toggle_handover = handover;

    // Wide records are copied only in the clock that carries them, which
    // keeps the probes cheap between events.
    always @(posedge pix_clk) begin
        stream_valid_q <= dut.stream_valid;
        stream_data_q  <= dut.stream_data;
        stream_tag_q   <= dut.stream_tag;
        pair_valid_q   <= pair_valid;
        pair_data_q    <= pair_data;
        frame_end_q    <= frame_end;
        motion_valid_q <= motion_valid;
        read_request_q <= dut.read_request_valid;
        read_stall_q   <= dut.read_request_valid & ~dut.read_request_ready;
        if (|frame_end)
            frame_descriptor_q <= frame_descriptor;
        if (|motion_valid)
            motion_q <= motion;
    end

    // =======================================================================
    // Fit-clock probes
    // =======================================================================

    always @(posedge fit_clk) begin
        result_valid_q <= result_valid;
        if (|result_valid) begin
            result_descriptor_q <= result_descriptor;
            result_fit_q        <= result_fit;
        end
    end

endmodule

`default_nettype wire
