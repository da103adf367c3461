// ---------------------------------------------------------------------------
// mtd_shell.v   I/O, clocks, memory, Ethernet, video and health
// ---------------------------------------------------------------------------
`default_nettype none
`include "mtd_defs.vh"

module mtd_shell (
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
    input  wire        vid_int_n,

    // variant, tied to constants at the top level
    input  wire        layout_b,
    input  wire [10:0] frame_width,
    input  wire [10:0] frame_height,
    input  wire [7:0]  variant_id,
    input  wire [7:0]  channel_count,
    input  wire [31:0] default_line_timeout,

    // channel cores
    output wire        pix_clk,
    output wire        fit_clk,
    output wire        pix_reset,
    output wire        pix_fit_reset_pix,
    output wire        pix_fit_reset_fit,
    output wire [31:0] time_us,

    output wire [1:0]                  stream_valid,
    output wire [2*`STREAM_WIDTH-1:0]  stream_data,
    output wire [31:0]                 stream_tag,
    output wire [2*`CFG_WIDTH-1:0]     configuration,

    input  wire [1:0]  read_request_valid,
    output wire [1:0]  read_request_ready,
    input  wire [37:0] read_request_address,
    output wire [1:0]  read_data_valid,
    output wire [63:0] read_data,

    input  wire [1:0]  list_valid,
    output wire [1:0]  list_ready,
    input  wire [63:0] list_data,
    input  wire [1:0]  list_last,
    input  wire [31:0] dropped_frames
);

    genvar c;

    // =======================================================================
    // Clocks and raw resets
    // =======================================================================

    wire       sys_clk;
    wire       sdram_fwd_clk;
    wire       locked;
    wire       raw_sys, raw_pix, raw_fit, raw_eth, raw_vid;
    wire [1:0] raw_cam;
    wire [5:0] domain_reset_hold;
    wire       sys_reset_request;
    wire [1:0] cam_clk = {cam1_pclk, cam0_pclk};
    wire       eth_rx_clk = eth_rxc;
    wire       vid_clk = clk_vid;

    mtd_clocks clocks (
        .clk_25m           (clk_25m),
        .reset_n           (reset_n),
        .domain_reset_hold (domain_reset_hold),
        .sys_reset_request (sys_reset_request),
        .sys_clk           (sys_clk),
        .sdram_fwd_clk     (sdram_fwd_clk),
        .pix_clk           (pix_clk),
        .fit_clk           (fit_clk),
        .locked            (locked),
        .raw_reset_sys     (raw_sys),
        .raw_reset_pix     (raw_pix),
        .raw_reset_fit     (raw_fit),
        .raw_reset_cam0    (raw_cam[0]),
        .raw_reset_cam1    (raw_cam[1]),
        .raw_reset_eth_rx  (raw_eth),
        .raw_reset_vid     (raw_vid)
    );

    // =======================================================================
    // Synchronized resets
    // =======================================================================
    // The pixel side restarts with the system domain, because a system reset
    // clears the SDRAM that holds every stored frame. Each side of a crossing
    // is reset from the OR of the raw resets of both of its domains.

    wire raw_core = raw_pix || raw_sys;
    wire raw_vid_all = raw_vid || raw_sys;
    wire raw_eth_all = raw_eth || raw_sys;

    wire reset_sys;
    wire reset_core_sys;
    wire reset_vid;
    wire reset_vid_sys;
    wire reset_eth;

    wire reset_core_pix;
    wire reset_pixfit_pix;
    wire reset_pixfit_fit;

    mtd_reset_sync sync_sys       (.clk(sys_clk),    .async_reset(raw_sys),             .reset(reset_sys));
    mtd_reset_sync sync_core_pix  (.clk(pix_clk),    .async_reset(raw_core),            .reset(reset_core_pix));
    mtd_reset_sync sync_core_sys  (.clk(sys_clk),    .async_reset(raw_core),            .reset(reset_core_sys));
    mtd_reset_sync sync_pixfit_p  (.clk(pix_clk),    .async_reset(raw_core || raw_fit), .reset(reset_pixfit_pix));
    mtd_reset_sync sync_pixfit_f  (.clk(fit_clk),    .async_reset(raw_core || raw_fit), .reset(reset_pixfit_fit));
    mtd_reset_sync sync_vid       (.clk(vid_clk),    .async_reset(raw_vid_all),         .reset(reset_vid));
    mtd_reset_sync sync_vid_sys   (.clk(sys_clk),    .async_reset(raw_vid_all),         .reset(reset_vid_sys));
    mtd_reset_sync sync_eth       (.clk(eth_rx_clk), .async_reset(raw_eth_all),         .reset(reset_eth));

    // Reset stages
    // A domain reset drives only the reset stages, one beside each unit in
    // each of its domains, and each unit takes its reset from its own stage.
    // The channel cores make their branches and stages from the three resets
    // below.

    assign pix_reset         = reset_core_pix;
    assign pix_fit_reset_pix = reset_pixfit_pix;
    assign pix_fit_reset_fit = reset_pixfit_fit;

    // Reset branches
    // The system and pixel resets reach their stages through one branch
    // register in each placement region, named by its region so that the
    // floorplan can hold it there. Every stage of these domains sits under a
    // branch, so all of them release in the same clock. The video, receive
    // and camera resets have one to five stages each and drive them directly.

    wire       branch_host_sys;
    wire       branch_host_core_sys;
    wire       branch_host_pix;
    wire       branch_sdram_sys;
    wire       branch_sdram_core_sys;
    wire       branch_sdram_vid_sys;
    wire       branch_sdram_pix;
    wire [1:0] branch_camera_sys;
    wire [1:0] branch_camera_pix;
    wire [1:0] branch_writer_pix;
    wire       branch_video_sys;
    wire       branch_video_core_sys;
    wire       branch_video_vid_sys;
    wire       branch_video_pix;

    mtd_reset_branch reset_branch_host_sys        (.clk(sys_clk), .domain_reset(reset_sys),      .reset(branch_host_sys));
    mtd_reset_branch reset_branch_host_core_sys   (.clk(sys_clk), .domain_reset(reset_core_sys), .reset(branch_host_core_sys));
    mtd_reset_branch reset_branch_host_pix        (.clk(pix_clk), .domain_reset(reset_core_pix), .reset(branch_host_pix));
    mtd_reset_branch reset_branch_sdram_sys       (.clk(sys_clk), .domain_reset(reset_sys),      .reset(branch_sdram_sys));
    mtd_reset_branch reset_branch_sdram_core_sys  (.clk(sys_clk), .domain_reset(reset_core_sys), .reset(branch_sdram_core_sys));
    mtd_reset_branch reset_branch_sdram_vid_sys   (.clk(sys_clk), .domain_reset(reset_vid_sys),  .reset(branch_sdram_vid_sys));
    mtd_reset_branch reset_branch_sdram_pix       (.clk(pix_clk), .domain_reset(reset_core_pix), .reset(branch_sdram_pix));
    mtd_reset_branch reset_branch_camera0_sys     (.clk(sys_clk), .domain_reset(reset_sys),      .reset(branch_camera_sys[0]));
    mtd_reset_branch reset_branch_camera0_pix     (.clk(pix_clk), .domain_reset(reset_core_pix), .reset(branch_camera_pix[0]));
    mtd_reset_branch reset_branch_camera1_sys     (.clk(sys_clk), .domain_reset(reset_sys),      .reset(branch_camera_sys[1]));
    mtd_reset_branch reset_branch_camera1_pix     (.clk(pix_clk), .domain_reset(reset_core_pix), .reset(branch_camera_pix[1]));
    mtd_reset_branch reset_branch_writer0_pix     (.clk(pix_clk), .domain_reset(reset_core_pix), .reset(branch_writer_pix[0]));
    mtd_reset_branch reset_branch_writer1_pix     (.clk(pix_clk), .domain_reset(reset_core_pix), .reset(branch_writer_pix[1]));
    mtd_reset_branch reset_branch_video_sys       (.clk(sys_clk), .domain_reset(reset_sys),      .reset(branch_video_sys));
    mtd_reset_branch reset_branch_video_core_sys  (.clk(sys_clk), .domain_reset(reset_core_sys), .reset(branch_video_core_sys));
    mtd_reset_branch reset_branch_video_vid_sys   (.clk(sys_clk), .domain_reset(reset_vid_sys),  .reset(branch_video_vid_sys));
    mtd_reset_branch reset_branch_video_pix       (.clk(pix_clk), .domain_reset(reset_core_pix), .reset(branch_video_pix));

    // =======================================================================
    // Time
    // =======================================================================

    reg  [6:0]  tick_count;
    reg         tick_us;
    reg  [31:0] time_sys;
    reg  [31:0] time_gray;
    wire [31:0] time_gray_pix;
    reg  [31:0] time_pix;
    wire        time_reset_sys;
    wire        time_reset_pix;

    mtd_reset_stage reset_time_sys (.clk(sys_clk), .domain_reset(branch_host_sys), .reset(time_reset_sys));
    mtd_reset_stage reset_time_pix (.clk(pix_clk), .domain_reset(branch_host_pix), .reset(time_reset_pix));

    always @(posedge sys_clk or posedge time_reset_sys)
        if (time_reset_sys) begin
            tick_count <= 7'd0;
            tick_us    <= 1'b0;
            time_sys   <= 32'd0;
            time_gray  <= 32'd0;
        end else begin
            tick_us    <= (tick_count == 7'd124);
            tick_count <= (tick_count == 7'd124) ? 7'd0 : tick_count + 7'd1;
            if (tick_us) begin
                time_sys  <= time_sys + 32'd1;
                time_gray <= (time_sys + 32'd1) ^ ((time_sys + 32'd1) >> 1);
            end
        end

    // The time crosses in gray code and changes once every 125 system
    // clocks, far slower than the synchronizer settles.
    mtd_sync #(.WIDTH(32)) sync_time (
        .clk   (pix_clk),
        .reset (time_reset_pix),
        .in    (time_gray),
        .out   (time_gray_pix)
    );

    wire [31:0] time_decoded;

    mtd_gray_decode #(.WIDTH(32)) time_decode (.gray(time_gray_pix), .binary(time_decoded));

    always @(posedge pix_clk or posedge time_reset_pix)
        if (time_reset_pix)
            time_pix <= 32'd0;
        else
            time_pix <= time_decoded;

    assign time_us = time_pix;

    // =======================================================================
    // Registers
    // =======================================================================

    wire                  bus_valid;
    wire                  bus_ready;
    wire                  bus_write;
    wire [15:0]           bus_address;
    wire [31:0]           bus_write_data;
    wire                  bus_done;
    wire [31:0]           bus_read_data;
    wire [1:0]            bus_status;

    wire [10:0]           cam_width  [0:1];
    wire [10:0]           cam_height [0:1];
    wire [1:0]            geometry_valid;
    wire [2:0]            cam_control [0:1];
    wire [31:0]           line_timeout  [0:1];
    wire [31:0]           frame_timeout [0:1];
    wire [31:0]           clock_timeout [0:1];
    wire [8:0]            cam_status [0:1];
    wire [15:0]           frames_good [0:1];
    wire [15:0]           frames_bad  [0:1];
    wire [15:0]           loss_events [0:1];
    wire [15:0]           first_tag_sys [0:1];
    wire [7:0]            taken_generation_sys [0:1];
    wire [2:0]            control;
    wire [31:0]           status_period;
    wire [47:0]           local_mac;
    wire [47:0]           host_mac;
    wire [31:0]           local_ip;
    wire [31:0]           host_ip;
    wire [15:0]           host_port;
    wire [15:0]           register_port;
    wire [2:0]            event_set;

    wire [2:0]            i2c_start;
    wire [95:0]           i2c_command;
    wire [23:0]           i2c_write_byte;
    wire [2:0]            i2c_done;
    wire [2:0]            i2c_no_acknowledge;
    wire [23:0]           i2c_read_byte;
    wire [1:0]            reset_i2c;
    wire                  mdio_start;
    wire [31:0]           mdio_command;
    wire                  mdio_done;
    wire [15:0]           mdio_read_data;
    wire                  video_channel_select;
    wire [31:0]           discarded_count_sys;
    wire [31:0]           ignored_count_sys;
    wire [15:0]           unfitted_sys [0:1];
    wire [15:0]           bad_request_count;
    wire [15:0]           frame_error_count;
    wire [15:0]           overrun_count;
    wire [15:0]           underflow_count_sys;
    wire                  registers_reset;
    wire                  registers_reset_core;
    wire                  registers_reset_pix;

    mtd_reset_stage reset_registers      (.clk(sys_clk), .domain_reset(branch_host_sys),      .reset(registers_reset));
    mtd_reset_stage reset_registers_core (.clk(sys_clk), .domain_reset(branch_host_core_sys), .reset(registers_reset_core));
    mtd_reset_stage reset_registers_pix  (.clk(pix_clk), .domain_reset(branch_host_pix),      .reset(registers_reset_pix));

    mtd_regbus registers (
        .clk                     (sys_clk),
        .reset                   (registers_reset),
        .variant_id              (variant_id),
        .channel_count           (channel_count),
        .default_width           (frame_width),
        .default_height          (frame_height),
        .default_line_timeout    (default_line_timeout),
        .bus_valid               (bus_valid),
        .bus_ready               (bus_ready),
        .bus_write               (bus_write),
        .bus_address             (bus_address),
        .bus_write_data          (bus_write_data),
        .bus_done                (bus_done),
        .bus_read_data           (bus_read_data),
        .bus_status              (bus_status),
        .crossing_reset          (registers_reset_core),
        .pix_clk                 (pix_clk),
        .pix_reset               (registers_reset_pix),
        .config0                 (configuration[0 +: `CFG_WIDTH]),
        .config1                 (configuration[`CFG_WIDTH +: `CFG_WIDTH]),
        .config_first_tag0       (first_tag_sys[0]),
        .config_first_tag1       (first_tag_sys[1]),
        .cam_width0              (cam_width[0]),
        .cam_height0             (cam_height[0]),
        .cam_width1              (cam_width[1]),
        .cam_height1             (cam_height[1]),
        .geometry_valid0         (geometry_valid[0]),
        .geometry_valid1         (geometry_valid[1]),
        .cam_control0            (cam_control[0]),
        .cam_control1            (cam_control[1]),
        .line_timeout0           (line_timeout[0]),
        .frame_timeout0          (frame_timeout[0]),
        .clock_timeout0          (clock_timeout[0]),
        .line_timeout1           (line_timeout[1]),
        .frame_timeout1          (frame_timeout[1]),
        .clock_timeout1          (clock_timeout[1]),
        .cam_status0             (cam_status[0]),
        .cam_status1             (cam_status[1]),
        .frames_good0            (frames_good[0]),
        .frames_bad0             (frames_bad[0]),
        .loss_events0            (loss_events[0]),
        .frames_good1            (frames_good[1]),
        .frames_bad1             (frames_bad[1]),
        .loss_events1            (loss_events[1]),
        .bursts_discarded0       (discarded_count_sys[15:0]),
        .bursts_discarded1       (discarded_count_sys[31:16]),
        .lines_ignored0          (ignored_count_sys[15:0]),
        .lines_ignored1          (ignored_count_sys[31:16]),
        .frames_unfitted0        (unfitted_sys[0]),
        .frames_unfitted1        (unfitted_sys[1]),
        .i2c_start               (i2c_start),
        .i2c_command             (i2c_command),
        .i2c_write_byte          (i2c_write_byte),
        .i2c_done                (i2c_done),
        .i2c_no_acknowledge      (i2c_no_acknowledge),
        .i2c_read_byte           (i2c_read_byte),
        .i2c_port_reset          ({1'b0, reset_i2c}),
        .mdio_start              (mdio_start),
        .mdio_command            (mdio_command),
        .mdio_done               (mdio_done),
        .mdio_read_data          (mdio_read_data),
        .control                 (control),
        .domain_reset_hold       (domain_reset_hold),
        .sys_reset_request       (sys_reset_request),
        .status_period           (status_period),
        .local_mac               (local_mac),
        .host_mac                (host_mac),
        .local_ip                (local_ip),
        .host_ip                 (host_ip),
        .host_port               (host_port),
        .register_port           (register_port),
        .time_us                 (time_sys),
        .event_set               (event_set),
        .video_channel           (video_channel_select),
        .requests_dropped        (bad_request_count),
        .rx_frame_errors         (frame_error_count),
        .rx_overruns             (overrun_count),
        .video_underflows        (underflow_count_sys)
    );

    // =======================================================================
    // Camera paths
    // =======================================================================

    wire [9:0]  cam_data  [0:1];
    wire [1:0]  cam_hsync = {cam1_hsync, cam0_hsync};
    wire [1:0]  cam_vsync = {cam1_vsync, cam0_vsync};
    wire [1:0]  capture_valid;
    wire [`STREAM_WIDTH-1:0] capture_data [0:1];
    wire [1:0]  lost;
    wire [7:0]  causes [0:1];
    wire [1:0]  loss_change;
    wire [1:0]  abort_valid;
    wire [15:0] abort_frame [0:1];
    wire [1:0]  newest_good_valid;
    wire [15:0] newest_good_tag [0:1];

    // Ignored lines and cause 7, in the system clock, for the register file
    // and the status datagram. Channel c takes bits 16c + 15 to 16c of the
    // line count and bit c of the cause. Neither has a reader yet, so the
    // unused-signal warning is waived.
    /* verilator lint_off UNUSEDSIGNAL */
    wire [31:0] capture_lines_ignored;
    wire [1:0]  capture_cause_overrun;
    /* verilator lint_on UNUSEDSIGNAL */

    wire [1:0]  write_word_valid;
    wire [1:0]  write_word_ready;
    wire [31:0] write_word_data [0:1];
    wire [1:0]  write_burst_valid;
    wire [1:0]  write_burst_ready;
    wire [18:0] write_burst_address [0:1];

    assign cam_data[0] = cam0_data;
    assign cam_data[1] = cam1_data;

    generate
        for (c = 0; c < 2; c = c + 1) begin : camera
            wire        raw_all = raw_cam[c] || raw_core;
            wire        reset_cam;
            wire        capture_reset_cam;
            wire        capture_reset_pix;
            wire        capture_reset_sys;
            wire        health_reset;
            wire        writer_reset;
            wire [15:0] status_frame;
            wire [15:0] status_lines;
            wire [15:0] status_heartbeat;
            wire        status_in_frame;
            wire [2:0]  status_fault_event_toggle;
            wire        status_overrun_toggle;

            // The capture combines the resets of its three domains for its own
            // crossings, and its pixel side must stay out of a camera reset to
            // close the frame that the reset cut off.
            mtd_reset_sync  sync_cam          (.clk(cam_clk[c]), .async_reset(raw_all),    .reset(reset_cam));
            mtd_reset_stage reset_capture_cam (.clk(cam_clk[c]), .domain_reset(reset_cam),            .reset(capture_reset_cam));
            mtd_reset_stage reset_capture_pix (.clk(pix_clk),    .domain_reset(branch_camera_pix[c]), .reset(capture_reset_pix));
            mtd_reset_stage reset_capture_sys (.clk(sys_clk),    .domain_reset(branch_camera_sys[c]), .reset(capture_reset_sys));
            mtd_reset_stage reset_health      (.clk(sys_clk),    .domain_reset(branch_host_sys),      .reset(health_reset));
            mtd_reset_stage reset_writer      (.clk(pix_clk),    .domain_reset(branch_writer_pix[c]), .reset(writer_reset));

            // The capture takes the geometry and its announcement from its
            // own copies, which keep them together.
            reg [10:0] width_copy;
            reg [10:0] height_copy;
            reg        geometry_valid_copy;

            always @(posedge sys_clk) begin
                width_copy          <= cam_width[c];
                height_copy         <= cam_height[c];
                geometry_valid_copy <= geometry_valid[c];
            end

            mtd_cam_capture capture (
                .cam_clk                   (cam_clk[c]),
                .cam_reset                 (capture_reset_cam),
                .cam_data                  (cam_data[c]),
                .cam_hsync                 (cam_hsync[c]),
                .cam_vsync                 (cam_vsync[c]),
                .pix_clk                   (pix_clk),
                .pix_reset                 (capture_reset_pix),
                .stream_valid              (capture_valid[c]),
                .stream_data               (capture_data[c]),
                .sys_clk                   (sys_clk),
                .sys_reset                 (capture_reset_sys),
                .geometry_width            (width_copy),
                .geometry_height           (height_copy),
                .geometry_valid            (geometry_valid_copy),
                .abort_valid               (abort_valid[c]),
                .abort_frame               (abort_frame[c]),
                .status_frame              (status_frame),
                .status_lines              (status_lines),
                .status_heartbeat          (status_heartbeat),
                .status_in_frame           (status_in_frame),
                .status_good               (frames_good[c]),
                .status_bad                (frames_bad[c]),
                .status_lines_ignored      (capture_lines_ignored[c*16 +: 16]),
                .status_fault_event_toggle (status_fault_event_toggle),
                .status_overrun_toggle     (status_overrun_toggle)
            );

            // The health unit takes the time-outs from its own copies.
            reg [31:0] line_timeout_copy;
            reg [31:0] frame_timeout_copy;
            reg [31:0] clock_timeout_copy;

            always @(posedge sys_clk) begin
                line_timeout_copy  <= line_timeout[c];
                frame_timeout_copy <= frame_timeout[c];
                clock_timeout_copy <= clock_timeout[c];
            end

            mtd_health #(.CLOCKS_PER_US(125)) health (
                .clk                       (sys_clk),
                .reset                     (health_reset),
                .status_frame              (status_frame),
                .status_lines              (status_lines),
                .status_heartbeat          (status_heartbeat),
                .status_in_frame           (status_in_frame),
                .status_good               (frames_good[c]),
                .status_bad                (frames_bad[c]),
                .status_fault_event_toggle (status_fault_event_toggle),
                .status_overrun_toggle     (status_overrun_toggle),
                .line_timeout              (line_timeout_copy),
                .frame_timeout             (frame_timeout_copy),
                .clock_timeout             (clock_timeout_copy),
                .time_tick_us              (tick_us),
                .lost                      (lost[c]),
                .causes                    (causes[c]),
                .loss_change               (loss_change[c]),
                .abort_valid               (abort_valid[c]),
                .abort_frame               (abort_frame[c]),
                .loss_events               (loss_events[c])
            );

            assign cam_status[c]            = {causes[c][7], lost[c], causes[c][6:0]};
            assign capture_cause_overrun[c] = causes[c][7];

            // Capture to writer stages
            // The capture sits by the camera pins on the left edge and the
            // writer by the memory ports on the right, so the stream crosses
            // the device through four register stages, one for each quarter
            // of the distance. Each stage is its own instance so that the
            // floorplan can place it. The spacing of the words is kept.
            wire                     stage_valid [0:3];
            wire [`STREAM_WIDTH-1:0] stage_data  [0:3];
            wire [3:0]               stage_reset;

            mtd_reset_stage reset_capture_stage_0 (.clk(pix_clk), .domain_reset(branch_camera_pix[c]), .reset(stage_reset[0]));
            mtd_reset_stage reset_capture_stage_1 (.clk(pix_clk), .domain_reset(branch_camera_pix[c]), .reset(stage_reset[1]));
            mtd_reset_stage reset_capture_stage_2 (.clk(pix_clk), .domain_reset(branch_writer_pix[c]), .reset(stage_reset[2]));
            mtd_reset_stage reset_capture_stage_3 (.clk(pix_clk), .domain_reset(branch_writer_pix[c]), .reset(stage_reset[3]));

            mtd_delay #(.WIDTH(`STREAM_WIDTH), .STAGES(1)) capture_stage_0 (
                .clk       (pix_clk),
                .reset     (stage_reset[0]),
                .in_valid  (capture_valid[c]),
                .in_data   (capture_data[c]),
                .out_valid (stage_valid[0]),
                .out_data  (stage_data[0])
            );

            mtd_delay #(.WIDTH(`STREAM_WIDTH), .STAGES(1)) capture_stage_1 (
                .clk       (pix_clk),
                .reset     (stage_reset[1]),
                .in_valid  (stage_valid[0]),
                .in_data   (stage_data[0]),
                .out_valid (stage_valid[1]),
                .out_data  (stage_data[1])
            );

            mtd_delay #(.WIDTH(`STREAM_WIDTH), .STAGES(1)) capture_stage_2 (
                .clk       (pix_clk),
                .reset     (stage_reset[2]),
                .in_valid  (stage_valid[1]),
                .in_data   (stage_data[1]),
                .out_valid (stage_valid[2]),
                .out_data  (stage_data[2])
            );

            mtd_delay #(.WIDTH(`STREAM_WIDTH), .STAGES(1)) capture_stage_3 (
                .clk       (pix_clk),
                .reset     (stage_reset[3]),
                .in_valid  (stage_valid[2]),
                .in_data   (stage_data[2]),
                .out_valid (stage_valid[3]),
                .out_data  (stage_data[3])
            );

            // Writer words and bursts, declared before the writer because
            // Icarus does not resolve a net used ahead of its declaration.
            wire        word_valid    [0:2];
            wire        word_ready    [0:2];
            wire [31:0] word_data     [0:2];
            wire        burst_valid   [0:2];
            wire        burst_ready   [0:2];
            wire [18:0] burst_address [0:2];

            mtd_frame_writer #(.CHANNEL(c)) writer (
                .clk               (pix_clk),
                .reset             (writer_reset),
                .layout_b          (layout_b),
                .frame_width       (frame_width),
                .stream_valid      (stage_valid[3]),
                .stream_data       (stage_data[3]),
                .invalidate        (1'b0),
                .out_valid         (stream_valid[c]),
                .out_data          (stream_data[c*`STREAM_WIDTH +: `STREAM_WIDTH]),
                .out_tag           (stream_tag[c*16 +: 16]),
                .word_valid        (word_valid[0]),
                .word_ready        (word_ready[0]),
                .word_data         (word_data[0]),
                .burst_valid       (burst_valid[0]),
                .burst_ready       (burst_ready[0]),
                .burst_address     (burst_address[0]),
                .newest_good_tag   (newest_good_tag[c]),
                .newest_good_valid (newest_good_valid[c])
            );

            // Writer to port stages
            // The writer sits between the capture on the left edge and its
            // write port on the right, so its words and bursts pass two slice
            // stages each, which the placer can spread over that distance. The
            // readies are registers of the slices, so no path runs from the
            // port back into the writer's packing logic. The port takes a
            // burst only once its 16 words are in, so the two streams need no
            // common timing.
            wire [1:0]  write_stage_reset;

            mtd_reset_stage reset_write_stage_0 (.clk(pix_clk), .domain_reset(branch_writer_pix[c]), .reset(write_stage_reset[0]));
            mtd_reset_stage reset_write_stage_1 (.clk(pix_clk), .domain_reset(branch_sdram_pix),     .reset(write_stage_reset[1]));

            mtd_slice #(.WIDTH(32)) word_stage_0 (
                .clk       (pix_clk),
                .reset     (write_stage_reset[0]),
                .in_valid  (word_valid[0]),
                .in_ready  (word_ready[0]),
                .in_data   (word_data[0]),
                .out_valid (word_valid[1]),
                .out_ready (word_ready[1]),
                .out_data  (word_data[1])
            );

            mtd_slice #(.WIDTH(32)) word_stage_1 (
                .clk       (pix_clk),
                .reset     (write_stage_reset[1]),
                .in_valid  (word_valid[1]),
                .in_ready  (word_ready[1]),
                .in_data   (word_data[1]),
                .out_valid (word_valid[2]),
                .out_ready (word_ready[2]),
                .out_data  (word_data[2])
            );

            mtd_slice #(.WIDTH(19)) burst_stage_0 (
                .clk       (pix_clk),
                .reset     (write_stage_reset[0]),
                .in_valid  (burst_valid[0]),
                .in_ready  (burst_ready[0]),
                .in_data   (burst_address[0]),
                .out_valid (burst_valid[1]),
                .out_ready (burst_ready[1]),
                .out_data  (burst_address[1])
            );

            mtd_slice #(.WIDTH(19)) burst_stage_1 (
                .clk       (pix_clk),
                .reset     (write_stage_reset[1]),
                .in_valid  (burst_valid[1]),
                .in_ready  (burst_ready[1]),
                .in_data   (burst_address[1]),
                .out_valid (burst_valid[2]),
                .out_ready (burst_ready[2]),
                .out_data  (burst_address[2])
            );

            assign write_word_valid[c]    = word_valid[2];
            assign word_ready[2]          = write_word_ready[c];
            assign write_word_data[c]     = word_data[2];
            assign write_burst_valid[c]   = burst_valid[2];
            assign burst_ready[2]         = write_burst_ready[c];
            assign write_burst_address[c] = burst_address[2];
        end
    endgenerate

    // =======================================================================
    // Frames without a free pair bank
    // =======================================================================
    // The pair buffers count these frames in the pixel clock, and the counts
    // cross in gray code. A fit reset clears a count while the system side
    // runs on, so that step is not a gray step. The system side takes a
    // value only when two samples in a row agree, so a step caught half
    // changed by the first stage is never read.

    generate
        for (c = 0; c < 2; c = c + 1) begin : unfitted
            wire [15:0] count_pix = dropped_frames[c*16 +: 16];
            reg  [15:0] gray;
            wire [15:0] gray_sys;
            reg  [15:0] gray_last;
            reg  [15:0] count_sys;
            wire [15:0] count_decoded;
            wire        count_reset_pix;
            wire        count_reset_sys;
            reg         count_clear;

            mtd_reset_stage reset_count_pix (.clk(pix_clk), .domain_reset(branch_host_pix),      .reset(count_reset_pix));
            mtd_reset_stage reset_count_sys (.clk(sys_clk), .domain_reset(branch_host_core_sys), .reset(count_reset_sys));

            always @(posedge pix_clk or posedge count_reset_pix)
                if (count_reset_pix)
                    gray <= 16'd0;
                else
                    gray <= count_pix ^ (count_pix >> 1);

            // The register file reads the count through a pixel reset, so the
            // count takes that reset from one sampling register and clears
            // synchronously, and its synchronizer runs on without reset.
            initial begin
                count_clear = 1'b1;
                gray_last   = 16'd0;
                count_sys   = 16'd0;
            end

            always @(posedge sys_clk)
                count_clear <= count_reset_sys;

            mtd_sync #(.WIDTH(16)) sync_gray (
                .clk   (sys_clk),
                .reset (1'b0),
                .in    (gray),
                .out   (gray_sys)
            );

            always @(posedge sys_clk)
                if (count_clear) begin
                    gray_last <= 16'd0;
                    count_sys <= 16'd0;
                end else begin
                    gray_last <= gray_sys;
                    if (gray_sys == gray_last)
                        count_sys <= count_decoded;
                end

            mtd_gray_decode #(.WIDTH(16)) decode (.gray(gray_sys), .binary(count_decoded));

            assign unfitted_sys[c] = count_sys;
        end
    endgenerate

    // =======================================================================
    // Sensor and video transmitter I2C
    // =======================================================================
    // A camera port's master is reset by the system reset or by the reset
    // of its camera domain, synchronized into the system clock. The lines
    // are open drain, driven low or released.

    wire [2:0] scl_low;
    wire [2:0] sda_low;
    wire [2:0] sda_in = {vid_sda, cam1_sda, cam0_sda};

    generate
        for (c = 0; c < 3; c = c + 1) begin : i2c
            wire reset_port;

            if (c < 2) begin : camera_port
                mtd_reset_sync sync_i2c (.clk(sys_clk), .async_reset(raw_cam[c] || raw_sys), .reset(reset_port));
                assign reset_i2c[c] = reset_port;
            end else begin : video_port
                mtd_reset_stage reset_master (.clk(sys_clk), .domain_reset(branch_video_sys), .reset(reset_port));
            end

            /* verilator lint_off PINCONNECTEMPTY */
            mtd_i2c_master master (
                .clk              (sys_clk),
                .reset            (reset_port),
                .start            (i2c_start[c]),
                .read             (i2c_command[c*32 + 31]),
                .wide_address     (i2c_command[c*32 + 30]),
                .target           (i2c_command[c*32 + 16 +: 7]),
                .register_address (i2c_command[c*32 +: 16]),
                .write_byte       (i2c_write_byte[c*8 +: 8]),
                .busy             (),
                .done             (i2c_done[c]),
                .no_acknowledge   (i2c_no_acknowledge[c]),
                .read_byte        (i2c_read_byte[c*8 +: 8]),
                .scl_low          (scl_low[c]),
                .sda_low          (sda_low[c]),
                .sda_in           (sda_in[c])
            );
            /* verilator lint_on PINCONNECTEMPTY */
        end
    endgenerate

    assign cam0_scl     = scl_low[0] ? 1'b0 : 1'bz;
    assign cam0_sda     = sda_low[0] ? 1'b0 : 1'bz;
    assign cam1_scl     = scl_low[1] ? 1'b0 : 1'bz;
    assign cam1_sda     = sda_low[1] ? 1'b0 : 1'bz;
    assign vid_scl      = scl_low[2] ? 1'b0 : 1'bz;
    assign vid_sda      = sda_low[2] ? 1'b0 : 1'bz;

    // bits of the command registers that only read back
    wire unused_command = &{1'b0, i2c_command[93:87], i2c_command[61:55], i2c_command[29:23],
                            mdio_command[31:29], mdio_command[27:26]};

    assign cam0_reset_n = cam_control[0][0];
    assign cam0_pwdn    = cam_control[0][1];
    assign cam0_fsin    = cam_control[0][2];
    assign cam1_reset_n = cam_control[1][0];
    assign cam1_pwdn    = cam_control[1][1];
    assign cam1_fsin    = cam_control[1][2];

    // =======================================================================
    // Configuration first use
    // =======================================================================
    // The tag of the first frame that used each configuration generation is
    // taken at the start of frame, as the matcher takes its snapshot.

    generate
        for (c = 0; c < 2; c = c + 1) begin : first_use
            reg  [7:0]  last_generation;
            reg  [23:0] record;
            reg         record_valid;
            wire        record_ready;
            wire        arrived;
            wire [23:0] arrived_data;
            reg  [23:0] held;
            wire [7:0]  generation;
            wire        record_reset_pix;
            wire        record_reset_sys;
            reg         record_seen;

            mtd_reset_stage reset_record_pix (.clk(pix_clk), .domain_reset(branch_host_pix),      .reset(record_reset_pix));
            mtd_reset_stage reset_record_sys (.clk(sys_clk), .domain_reset(branch_host_core_sys), .reset(record_reset_sys));

            mtd_shell_generation pick (.configuration(configuration[c*`CFG_WIDTH +: `CFG_WIDTH]), .generation(generation));
            wire        sof = stream_valid[c] && stream_data[c*`STREAM_WIDTH + `STREAM_SOF];

            always @(posedge pix_clk or posedge record_reset_pix)
                if (record_reset_pix) begin
                    last_generation <= 8'd0;
                    record          <= 24'd0;
                    record_valid    <= 1'b0;
                end else begin
                    if (sof && generation != last_generation) begin
                        last_generation <= generation;
                        record          <= {generation, stream_tag[c*16 +: 16]};
                        record_valid    <= 1'b1;
                    end else if (record_ready) begin
                        record_valid <= 1'b0;
                    end
                end

            // The status builder and the register file read the record through
            // a pixel reset, so the system side takes that reset from one
            // sampling register and clears synchronously.
            initial begin
                record_seen = 1'b1;
                held        = 24'd0;
            end

            always @(posedge sys_clk)
                record_seen <= record_reset_sys;

            mtd_handshake #(.WIDTH(24), .DST_CLEAR(1)) crossing (
                .src_clk   (pix_clk),
                .src_reset (record_reset_pix),
                .src_valid (record_valid),
                .src_ready (record_ready),
                .src_data  (record),
                .dst_clk   (sys_clk),
                .dst_reset (record_seen),
                .dst_valid (arrived),
                .dst_data  (arrived_data)
            );

            always @(posedge sys_clk)
                if (record_seen)
                    held <= 24'd0;
                else if (arrived)
                    held <= arrived_data;

            assign first_tag_sys[c]        = held[15:0];
            assign taken_generation_sys[c] = held[23:16];
        end
    endgenerate

    // =======================================================================
    // SDRAM ports
    // =======================================================================
    // Write ports 0 and 1 are the frame writers. Read port 0 is video out,
    // read ports 1 and 2 are the segmenters of channels 0 and 1.

    localparam TAG_WIDTH = 3;

    wire [1:0]  sys_write_burst_valid;
    wire [37:0] sys_write_burst_address;
    wire [1:0]  sys_write_burst_pop;
    wire [1:0]  sys_write_word_valid;
    wire [63:0] sys_write_word_data;
    wire [1:0]  sys_write_word_pop;

    // Bursts discarded at a reset, channel c in bits 16c+15:16c
    wire [31:0] write_bursts_discarded;

    wire [2:0]  sys_read_request_valid;
    wire [56:0] sys_read_request_address;
    wire [2:0]  sys_read_request_pop;
    wire [2:0]  sys_read_data_push;
    wire [31:0] sys_read_data;
    wire [2:0]  sys_read_port_reset;

    generate
        for (c = 0; c < 2; c = c + 1) begin : write_port
            wire user_reset;
            wire crossing_reset;
            wire memory_reset;

            mtd_reset_stage reset_user     (.clk(pix_clk), .domain_reset(branch_sdram_pix),      .reset(user_reset));
            mtd_reset_stage reset_crossing (.clk(sys_clk), .domain_reset(branch_sdram_core_sys), .reset(crossing_reset));
            mtd_reset_stage reset_memory   (.clk(sys_clk), .domain_reset(branch_sdram_sys),      .reset(memory_reset));

            mtd_sdram_write_port port (
                .user_clk             (pix_clk),
                .user_reset           (user_reset),
                .word_valid           (write_word_valid[c]),
                .word_ready           (write_word_ready[c]),
                .word_data            (write_word_data[c]),
                .burst_valid          (write_burst_valid[c]),
                .burst_ready          (write_burst_ready[c]),
                .burst_address        (write_burst_address[c]),
                .sys_clk              (sys_clk),
                .sys_reset            (crossing_reset),
                .sys_memory_reset     (memory_reset),
                .sys_burst_valid      (sys_write_burst_valid[c]),
                .sys_burst_address    (sys_write_burst_address[c*19 +: 19]),
                .sys_burst_pop        (sys_write_burst_pop[c]),
                .sys_word_valid       (sys_write_word_valid[c]),
                .sys_word_data        (sys_write_word_data[c*32 +: 32]),
                .sys_word_pop         (sys_write_word_pop[c]),
                .sys_bursts_discarded (write_bursts_discarded[c*16 +: 16])
            );
        end

        for (c = 0; c < 2; c = c + 1) begin : segment_port
            wire user_reset;
            wire crossing_reset;

            mtd_reset_stage reset_user     (.clk(pix_clk), .domain_reset(branch_sdram_pix),      .reset(user_reset));
            mtd_reset_stage reset_crossing (.clk(sys_clk), .domain_reset(branch_sdram_core_sys), .reset(crossing_reset));

            mtd_sdram_read_port port (
                .user_clk            (pix_clk),
                .user_reset          (user_reset),
                .request_valid       (read_request_valid[c]),
                .request_ready       (read_request_ready[c]),
                .request_address     (read_request_address[c*19 +: 19]),
                .data_valid          (read_data_valid[c]),
                .data                (read_data[c*32 +: 32]),
                .sys_clk             (sys_clk),
                .sys_reset           (crossing_reset),
                .sys_request_valid   (sys_read_request_valid[c + 1]),
                .sys_request_address (sys_read_request_address[(c + 1)*19 +: 19]),
                .sys_request_pop     (sys_read_request_pop[c + 1]),
                .sys_data_push       (sys_read_data_push[c + 1]),
                .sys_data            (sys_read_data),
                .sys_port_reset      (sys_read_port_reset[c + 1])
            );
        end
    endgenerate

    wire        video_request_valid;
    wire        video_request_ready;
    wire [18:0] video_request_address;
    wire        video_data_valid;
    wire [31:0] video_data;
    wire        video_port_reset_vid;
    wire        video_port_reset_sys;

    mtd_reset_stage reset_video_port_vid (.clk(vid_clk), .domain_reset(reset_vid),            .reset(video_port_reset_vid));
    mtd_reset_stage reset_video_port_sys (.clk(sys_clk), .domain_reset(branch_sdram_vid_sys), .reset(video_port_reset_sys));

    mtd_sdram_read_port video_port (
        .user_clk            (vid_clk),
        .user_reset          (video_port_reset_vid),
        .request_valid       (video_request_valid),
        .request_ready       (video_request_ready),
        .request_address     (video_request_address),
        .data_valid          (video_data_valid),
        .data                (video_data),
        .sys_clk             (sys_clk),
        .sys_reset           (video_port_reset_sys),
        .sys_request_valid   (sys_read_request_valid[0]),
        .sys_request_address (sys_read_request_address[0 +: 19]),
        .sys_request_pop     (sys_read_request_pop[0]),
        .sys_data_push       (sys_read_data_push[0]),
        .sys_data            (sys_read_data),
        .sys_port_reset      (sys_read_port_reset[0])
    );

    // =======================================================================
    // SDRAM arbiter, controller and I/O
    // =======================================================================

    wire                 cmd_valid;
    wire                 cmd_ready;
    wire                 cmd_write;
    wire [18:0]          cmd_address;
    wire [TAG_WIDTH-1:0] cmd_tag;
    wire [1:0]           write_pull_select;
    wire                 write_pull_last;
    wire [31:0]          write_data;
    wire                 write_mask;
    wire                 ctrl_read_valid;
    wire                 ctrl_read_last;
    wire [TAG_WIDTH-1:0] ctrl_read_tag;
    wire [31:0]          ctrl_read_data;
    wire                 sdram_ready;

    wire        phy_cke, phy_cs_n, phy_ras_n, phy_cas_n, phy_we_n, phy_dq_oe;
    wire [1:0]  phy_ba;
    wire [11:0] phy_addr;
    wire [3:0]  phy_dqm;
    wire [31:0] phy_dq_out;
    wire [31:0] phy_dq_in;
    wire        arbiter_reset;
    wire        controller_reset;
    wire        phy_reset;

    mtd_reset_stage reset_arbiter    (.clk(sys_clk), .domain_reset(branch_sdram_sys), .reset(arbiter_reset));
    mtd_reset_stage reset_controller (.clk(sys_clk), .domain_reset(branch_sdram_sys), .reset(controller_reset));
    mtd_reset_stage reset_phy        (.clk(sys_clk), .domain_reset(branch_sdram_sys), .reset(phy_reset));

    mtd_sdram_arbiter #(
        .NUM_WRITE (2),
        .NUM_READ  (3),
        .TAG_WIDTH (TAG_WIDTH)
    ) arbiter (
        .clk                  (sys_clk),
        .reset                (arbiter_reset),
        .write_burst_valid    (sys_write_burst_valid),
        .write_burst_address  (sys_write_burst_address),
        .write_burst_pop      (sys_write_burst_pop),
        .write_word_valid     (sys_write_word_valid),
        .write_word_data      (sys_write_word_data),
        .write_word_pop       (sys_write_word_pop),
        .read_request_valid   (sys_read_request_valid),
        .read_request_address (sys_read_request_address),
        .read_request_pop     (sys_read_request_pop),
        .read_data_push       (sys_read_data_push),
        .read_data            (sys_read_data),
        .read_port_reset      (sys_read_port_reset),
        .cmd_valid            (cmd_valid),
        .cmd_ready            (cmd_ready),
        .cmd_write            (cmd_write),
        .cmd_address          (cmd_address),
        .cmd_tag              (cmd_tag),
        .write_pull_last      (write_pull_last),
        .write_pull_select    (write_pull_select),
        .write_data           (write_data),
        .write_mask           (write_mask),
        .read_valid           (ctrl_read_valid),
        .read_last            (ctrl_read_last),
        .read_tag             (ctrl_read_tag),
        .ctrl_read_data       (ctrl_read_data)
    );

    mtd_sdram_ctrl #(
        .NUM_WRITE (2),
        .TAG_WIDTH (TAG_WIDTH)
    ) controller (
        .clk               (sys_clk),
        .reset             (controller_reset),
        .ready             (sdram_ready),
        .cmd_valid         (cmd_valid),
        .cmd_ready         (cmd_ready),
        .cmd_write         (cmd_write),
        .cmd_address       (cmd_address),
        .cmd_tag           (cmd_tag),
        .write_pull_select (write_pull_select),
        .write_pull_last   (write_pull_last),
        .write_data        (write_data),
        .write_mask        (write_mask),
        .read_valid        (ctrl_read_valid),
        .read_last         (ctrl_read_last),
        .read_tag          (ctrl_read_tag),
        .read_data         (ctrl_read_data),
        .phy_cke           (phy_cke),
        .phy_cs_n          (phy_cs_n),
        .phy_ras_n         (phy_ras_n),
        .phy_cas_n         (phy_cas_n),
        .phy_we_n          (phy_we_n),
        .phy_ba            (phy_ba),
        .phy_addr          (phy_addr),
        .phy_dqm           (phy_dqm),
        .phy_dq_out        (phy_dq_out),
        .phy_dq_oe         (phy_dq_oe),
        .phy_dq_in         (phy_dq_in)
    );

    mtd_sdram_phy phy (
        .clk           (sys_clk),
        .reset         (phy_reset),
        .sdram_fwd_clk (sdram_fwd_clk),
        .cke           (phy_cke),
        .cs_n          (phy_cs_n),
        .ras_n         (phy_ras_n),
        .cas_n         (phy_cas_n),
        .we_n          (phy_we_n),
        .ba            (phy_ba),
        .addr          (phy_addr),
        .dqm           (phy_dqm),
        .dq_out        (phy_dq_out),
        .dq_oe         (phy_dq_oe),
        .dq_in         (phy_dq_in),
        .sdram_clk     (sdram_clk),
        .sdram_cke     (sdram_cke),
        .sdram_cs_n    (sdram_cs_n),
        .sdram_ras_n   (sdram_ras_n),
        .sdram_cas_n   (sdram_cas_n),
        .sdram_we_n    (sdram_we_n),
        .sdram_ba      (sdram_ba),
        .sdram_addr    (sdram_addr),
        .sdram_dqm     (sdram_dqm),
        .sdram_dq      (sdram_dq)
    );

    // =======================================================================
    // Detection lists
    // =======================================================================

    wire [1:0]  payload_valid;
    wire [1:0]  payload_ready;
    wire [63:0] payload_data;
    wire [1:0]  payload_last;
    wire [15:0] sent_count    [0:1];
    wire [15:0] dropped_count [0:1];

    generate
        for (c = 0; c < 2; c = c + 1) begin : list
            wire port_reset_pix;
            wire port_reset_sys;

            mtd_reset_stage reset_port_pix (.clk(pix_clk), .domain_reset(branch_host_pix), .reset(port_reset_pix));
            mtd_reset_stage reset_port_sys (.clk(sys_clk), .domain_reset(branch_host_sys), .reset(port_reset_sys));

            mtd_list_port port (
                .pix_clk       (pix_clk),
                .pix_reset     (port_reset_pix),
                .list_valid    (list_valid[c]),
                .list_ready    (list_ready[c]),
                .list_data     (list_data[c*32 +: 32]),
                .list_last     (list_last[c]),
                .sys_clk       (sys_clk),
                .sys_reset     (port_reset_sys),
                .payload_valid (payload_valid[c]),
                .payload_ready (payload_ready[c]),
                .payload_data  (payload_data[c*32 +: 32]),
                .payload_last  (payload_last[c]),
                .sent_count    (sent_count[c]),
                .dropped_count (dropped_count[c])
            );
        end
    endgenerate

    // =======================================================================
    // Status datagrams
    // =======================================================================

    wire        status_valid;
    wire        status_ready;
    wire [31:0] status_data;
    wire        status_last;
    wire        status_reset;

    mtd_reset_stage reset_status (.clk(sys_clk), .domain_reset(branch_host_sys), .reset(status_reset));

    mtd_status_builder status (
        .clk           (sys_clk),
        .reset         (status_reset),
        .enable        (control[1]),
        .status_period (status_period),
        .time_us       (time_sys),
        .lost          (lost),
        .causes        ({causes[1][6:0], causes[0][6:0]}),
        .overrun       (capture_cause_overrun),
        .generation    ({taken_generation_sys[1], taken_generation_sys[0]}),
        .first_tag     ({first_tag_sys[1], first_tag_sys[0]}),
        .frames_good   ({frames_good[1], frames_good[0]}),
        .frames_bad    ({frames_bad[1], frames_bad[0]}),
        .sent_count    ({sent_count[1], sent_count[0]}),
        .dropped_count ({dropped_count[1], dropped_count[0]}),
        .status_valid  (status_valid),
        .status_ready  (status_ready),
        .status_data   (status_data),
        .status_last   (status_last)
    );

    // =======================================================================
    // Ethernet
    // =======================================================================

    wire        reply_valid;
    wire        reply_ready;
    wire [31:0] reply_data;
    wire        reply_last;
    wire [47:0] reply_mac;
    wire [31:0] reply_ip;
    wire [15:0] reply_port;
    wire        arp_valid;
    wire        arp_ready;
    wire [47:0] arp_mac;
    wire [31:0] arp_ip;
    wire [1:0]  list_pass;
    wire [1:0]  list_ready_tx;
    wire        request_stage_reset;
    wire        reply_stage_reset;
    wire        receive_reset_eth;
    wire        receive_reset_sys;
    wire        transmit_reset;

    mtd_reset_stage reset_request_stage (.clk(sys_clk),    .domain_reset(branch_host_sys), .reset(request_stage_reset));
    mtd_reset_stage reset_reply_stage   (.clk(sys_clk),    .domain_reset(branch_host_sys), .reset(reply_stage_reset));
    mtd_reset_stage reset_receive_eth   (.clk(eth_rx_clk), .domain_reset(reset_eth),       .reset(receive_reset_eth));
    mtd_reset_stage reset_receive_sys   (.clk(sys_clk),    .domain_reset(branch_host_sys), .reset(receive_reset_sys));
    mtd_reset_stage reset_transmit      (.clk(sys_clk),    .domain_reset(branch_host_sys), .reset(transmit_reset));

    // Register bus stages
    // One register stage each way lets the register file sit apart from
    // the receiver. The receiver waits for done, so the latency is free.

    wire        receive_bus_valid;
    wire        receive_bus_write;
    wire [15:0] receive_bus_address;
    wire [31:0] receive_bus_write_data;
    wire        receive_bus_done;
    wire [31:0] receive_bus_read_data;
    wire [1:0]  receive_bus_status;

    mtd_delay #(
        .WIDTH  (49),
        .STAGES (1)
    ) bus_request_stage (
        .clk       (sys_clk),
        .reset     (request_stage_reset),
        .in_valid  (receive_bus_valid),
        .in_data   ({receive_bus_write, receive_bus_address, receive_bus_write_data}),
        .out_valid (bus_valid),
        .out_data  ({bus_write, bus_address, bus_write_data})
    );

    mtd_delay #(
        .WIDTH  (34),
        .STAGES (1)
    ) bus_reply_stage (
        .clk       (sys_clk),
        .reset     (reply_stage_reset),
        .in_valid  (bus_done),
        .in_data   ({bus_status, bus_read_data}),
        .out_valid (receive_bus_done),
        .out_data  ({receive_bus_status, receive_bus_read_data})
    );

    mtd_eth_rx receive (
        .eth_rx_clk        (eth_rx_clk),
        .eth_rx_reset      (receive_reset_eth),
        .eth_rx_ctl        (eth_rx_ctl),
        .eth_rxd           (eth_rxd),
        .sys_clk           (sys_clk),
        .sys_reset         (receive_reset_sys),
        .local_mac         (local_mac),
        .local_ip          (local_ip),
        .register_port     (register_port),
        .bus_valid         (receive_bus_valid),
        .bus_ready         (bus_ready),
        .bus_write         (receive_bus_write),
        .bus_address       (receive_bus_address),
        .bus_write_data    (receive_bus_write_data),
        .bus_done          (receive_bus_done),
        .bus_read_data     (receive_bus_read_data),
        .bus_status        (receive_bus_status),
        .reply_valid       (reply_valid),
        .reply_ready       (reply_ready),
        .reply_data        (reply_data),
        .reply_last        (reply_last),
        .reply_mac         (reply_mac),
        .reply_ip          (reply_ip),
        .reply_port        (reply_port),
        .arp_valid         (arp_valid),
        .arp_ready         (arp_ready),
        .arp_mac           (arp_mac),
        .arp_ip            (arp_ip),
        .bad_request_count (bad_request_count),
        .frame_error_count (frame_error_count),
        .overrun_count     (overrun_count)
    );

    mtd_eth_tx transmit (
        .clk           (sys_clk),
        .reset         (transmit_reset),
        .local_mac     (local_mac),
        .local_ip      (local_ip),
        .host_mac      (host_mac),
        .host_ip       (host_ip),
        .host_port     (host_port),
        .register_port (register_port),
        .reply_valid   (reply_valid),
        .reply_ready   (reply_ready),
        .reply_data    (reply_data),
        .reply_last    (reply_last),
        .reply_mac     (reply_mac),
        .reply_ip      (reply_ip),
        .reply_port    (reply_port),
        .arp_valid     (arp_valid),
        .arp_ready     (arp_ready),
        .arp_mac       (arp_mac),
        .arp_ip        (arp_ip),
        .status_valid  (status_valid),
        .status_ready  (status_ready),
        .status_data   (status_data),
        .status_last   (status_last),
        .list_valid    (payload_valid & list_pass),
        .list_ready    (list_ready_tx),
        .list_data     (payload_data),
        .list_last     (payload_last),
        .eth_txc       (eth_txc),
        .eth_tx_ctl    (eth_tx_ctl),
        .eth_txd       (eth_txd)
    );

    // =======================================================================
    // Detection datagram gate
    // =======================================================================
    // The control bit is looked at only at the first word of a payload. A
    // payload that starts while detection datagrams are off is taken from
    // its FIFO and dropped whole, so the FIFO never fills and no datagram is
    // cut in two.

    // The gate keeps its own copy of the control bit, and the decision for
    // the word at the head of each FIFO is a register, so the ready of the
    // list port follows the transmitter's ready through one multiplexer.
    // The rest of a payload follows the decision taken for its first word.
    generate
        for (c = 0; c < 2; c = c + 1) begin : gate
            reg  detection_on;
            reg  in_payload;
            reg  discard;
            reg  drop;
            wire take         = payload_valid[c] && payload_ready[c];
            wire in_next      = take ? !payload_last[c] : in_payload;
            wire discard_next = (take && !in_payload) ? drop : discard;

            always @(posedge sys_clk or posedge transmit_reset)
                if (transmit_reset) begin
                    detection_on <= 1'b1;
                    in_payload   <= 1'b0;
                    discard      <= 1'b0;
                    drop         <= 1'b0;
                end else begin
                    detection_on <= control[0];
                    in_payload   <= in_next;
                    discard      <= discard_next;
                    drop         <= in_next ? discard_next : !detection_on;
                end

            assign list_pass[c]     = !drop;
            assign payload_ready[c] = drop ? payload_valid[c] : list_ready_tx[c];
        end
    endgenerate

    // =======================================================================
    // Events
    // =======================================================================

    wire events_reset;

    mtd_reset_stage reset_events (.clk(sys_clk), .domain_reset(branch_host_sys), .reset(events_reset));

    mtd_events events (
        .clk               (sys_clk),
        .reset             (events_reset),
        .dropped_count0    (dropped_count[0]),
        .dropped_count1    (dropped_count[1]),
        .bad_request_count (bad_request_count),
        .event_set         (event_set)
    );

    // =======================================================================
    // PHY management
    // =======================================================================

    wire mdio_out;
    wire mdio_enable;
    wire management_reset;

    mtd_reset_stage reset_management (.clk(sys_clk), .domain_reset(branch_host_sys), .reset(management_reset));

    /* verilator lint_off PINCONNECTEMPTY */
    mtd_mdio_master management (
        .clk              (sys_clk),
        .reset            (management_reset),
        .start            (mdio_start),
        .read             (mdio_command[28]),
        .phy_address      (mdio_command[25:21]),
        .register_address (mdio_command[20:16]),
        .write_data       (mdio_command[15:0]),
        .busy             (),
        .done             (mdio_done),
        .read_data        (mdio_read_data),
        .mdc              (eth_mdc),
        .mdio_out         (mdio_out),
        .mdio_enable      (mdio_enable),
        .mdio_in          (eth_mdio)
    );
    /* verilator lint_on PINCONNECTEMPTY */

    assign eth_mdio    = mdio_enable ? mdio_out : 1'bz;
    assign eth_reset_n = !management_reset;

    // =======================================================================
    // Video out
    // =======================================================================

    wire         show_valid;
    wire         show_channel;
    wire [15:0]  show_tag;
    wire [6:0]   show_count;
    wire         show_take;
    wire [6:0]   box_address;
    wire [21:0]  box_corner;
    wire [7:0]   video_red;
    wire [7:0]   video_green;
    wire [7:0]   video_blue;
    wire         video_hsync;
    wire         video_vsync;
    wire         video_de;
    wire [15:0]  underflow_count;
    wire [1:0]   newest_good_valid_sys;
    wire [31:0]  newest_good_tag_sys;
    wire         good_reset_pix;
    wire         good_reset_sys;
    wire         select_reset_sys;
    wire         select_reset_vid;
    wire         video_reset;
    wire         video_phy_reset;

    mtd_reset_stage reset_good_pix   (.clk(pix_clk), .domain_reset(branch_video_pix),      .reset(good_reset_pix));
    mtd_reset_stage reset_good_sys   (.clk(sys_clk), .domain_reset(branch_video_core_sys), .reset(good_reset_sys));
    mtd_reset_stage reset_select_sys (.clk(sys_clk), .domain_reset(branch_video_vid_sys),  .reset(select_reset_sys));
    mtd_reset_stage reset_select_vid (.clk(vid_clk), .domain_reset(reset_vid),             .reset(select_reset_vid));
    mtd_reset_stage reset_video      (.clk(vid_clk), .domain_reset(reset_vid),             .reset(video_reset));
    mtd_reset_stage reset_video_phy  (.clk(vid_clk), .domain_reset(reset_vid),             .reset(video_phy_reset));

    mtd_video_good_crossing good_crossing (
        .pix_clk   (pix_clk),
        .pix_reset (good_reset_pix),
        .valid     (newest_good_valid),
        .tag       ({newest_good_tag[1], newest_good_tag[0]}),
        .sys_clk   (sys_clk),
        .sys_reset (good_reset_sys),
        .sys_valid (newest_good_valid_sys),
        .sys_tag   (newest_good_tag_sys)
    );

    mtd_video_select select (
        .clk               (sys_clk),
        .reset             (select_reset_sys),
        .layout_b          (layout_b),
        .channel_select    (video_channel_select),
        .payload_valid     (payload_valid),
        .payload_take      (payload_valid & payload_ready),
        .payload_data      (payload_data),
        .payload_last      (payload_last),
        .channel_lost      (lost),
        .newest_good_valid (newest_good_valid_sys),
        .newest_good_tag   (newest_good_tag_sys),
        .vid_clk           (vid_clk),
        .vid_reset         (select_reset_vid),
        .take              (show_take),
        .show_valid        (show_valid),
        .show_channel      (show_channel),
        .show_tag          (show_tag),
        .show_count        (show_count),
        .box_address       (box_address),
        .box_corner        (box_corner)
    );

    wire video_enable;

    mtd_sync sync_video_enable (
        .clk   (vid_clk),
        .reset (video_reset),
        .in    (control[2]),
        .out   (video_enable)
    );

    mtd_video video (
        .clk                  (vid_clk),
        .reset                (video_reset),
        .layout_b             (layout_b),
        .frame_width          (frame_width),
        .frame_height         (frame_height),
        .enable               (video_enable),
        .take                 (show_take),
        .show_valid           (show_valid),
        .show_channel         (show_channel),
        .show_tag             (show_tag),
        .show_count           (show_count),
        .box_address          (box_address),
        .box_corner           (box_corner),
        .read_request_valid   (video_request_valid),
        .read_request_ready   (video_request_ready),
        .read_request_address (video_request_address),
        .read_data_valid      (video_data_valid),
        .read_data            (video_data),
        .vid_red              (video_red),
        .vid_green            (video_green),
        .vid_blue             (video_blue),
        .vid_hsync            (video_hsync),
        .vid_vsync            (video_vsync),
        .vid_de               (video_de),
        .underflow_count      (underflow_count)
    );

    mtd_video_phy video_phy (
        .clk       (vid_clk),
        .reset     (video_phy_reset),
        .red       (video_red),
        .green     (video_green),
        .blue      (video_blue),
        .hsync     (video_hsync),
        .vsync     (video_vsync),
        .de        (video_de),
        .vid_red   (vid_red),
        .vid_green (vid_green),
        .vid_blue  (vid_blue),
        .vid_hsync (vid_hsync),
        .vid_vsync (vid_vsync),
        .vid_de    (vid_de),
        .vid_pclk  (vid_pclk)
    );

    // Underflow count
    // Video out counts the frames cut by a line FIFO underflow, and the
    // count crosses in gray code. A video reset clears both sides, which is
    // not a gray step, so the system side takes a value only when two
    // samples in a row agree.
    reg  [15:0] underflow_gray;
    wire [15:0] underflow_gray_sys;
    reg  [15:0] underflow_gray_last;
    reg  [15:0] underflow_sys;
    reg         underflow_clear;
    wire [15:0] underflow_decoded;
    wire        underflow_reset_vid;
    wire        underflow_reset_sys;

    mtd_reset_stage reset_underflow_vid (.clk(vid_clk), .domain_reset(reset_vid),            .reset(underflow_reset_vid));
    mtd_reset_stage reset_underflow_sys (.clk(sys_clk), .domain_reset(branch_video_vid_sys), .reset(underflow_reset_sys));

    always @(posedge vid_clk or posedge underflow_reset_vid)
        if (underflow_reset_vid)
            underflow_gray <= 16'd0;
        else
            underflow_gray <= underflow_count ^ (underflow_count >> 1);

    // The register file reads the count through a video reset, so the
    // count takes that reset from one sampling register and clears
    // synchronously, and its synchronizer runs on without reset.
    initial begin
        underflow_clear     = 1'b1;
        underflow_gray_last = 16'd0;
        underflow_sys       = 16'd0;
    end

    always @(posedge sys_clk)
        underflow_clear <= underflow_reset_sys;

    mtd_sync #(.WIDTH(16)) sync_underflows (
        .clk   (sys_clk),
        .reset (1'b0),
        .in    (underflow_gray),
        .out   (underflow_gray_sys)
    );

    always @(posedge sys_clk)
        if (underflow_clear) begin
            underflow_gray_last <= 16'd0;
            underflow_sys       <= 16'd0;
        end else begin
            underflow_gray_last <= underflow_gray_sys;
            if (underflow_gray_sys == underflow_gray_last)
                underflow_sys <= underflow_decoded;
        end

    // The decode keeps one parity tree a bit, because synthesis otherwise
    // shares the parities in a chain of ten LUTs.
    mtd_gray_decode #(.WIDTH(16)) underflow_decode (.gray(underflow_gray_sys), .binary(underflow_decoded));

    assign underflow_count_sys = underflow_sys;

    // =======================================================================
    // Board status
    // =======================================================================

    reg [25:0] blink;

    always @(posedge sys_clk or posedge time_reset_sys)
        if (time_reset_sys)
            blink <= 26'd0;
        else
            blink <= blink + 26'd1;

    assign led[0] = locked && blink[25];
    assign led[1] = |lost;

    wire unused = &{1'b0, eth_int_n, vid_int_n, sdram_ready, loss_change, raw_eth};

    // =======================================================================
    // Register file counters
    // =======================================================================
    // Bursts discarded by the SDRAM write ports and lines ignored by the
    // captures, channel c in bits 16c + 15 to 16c, in the system clock.

    assign discarded_count_sys = write_bursts_discarded;
    assign ignored_count_sys   = capture_lines_ignored;

endmodule

// ===========================================================================
// Generation field of a configuration record
// ===========================================================================

module mtd_shell_generation (
    input  wire [`CFG_WIDTH-1:0] configuration,
    output wire [7:0]            generation
);
    assign generation = configuration[`CFG_GENERATION];

    wire unused = &{1'b0, configuration};
endmodule

`default_nettype wire
