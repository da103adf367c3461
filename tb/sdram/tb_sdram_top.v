// ---------------------------------------------------------------------------
// tb_sdram_top.v   SDRAM path with ports, resets and SDRAM model
// ---------------------------------------------------------------------------
`timescale 1ps / 1ps
`default_nettype none

module tb_sdram_top (
    // clocks and raw resets from the testbench
    input  wire         sys_clk,
    input  wire         sdram_fwd_clk,
    input  wire         pix_clk,
    input  wire         vid_clk,
    input  wire         raw_sys,
    input  wire         raw_pix,
    input  wire         raw_vid,

    // write ports, pix_clk
    input  wire [1:0]   write_word_valid,
    output wire [1:0]   write_word_ready,
    input  wire [63:0]  write_word_data,
    input  wire [1:0]   write_burst_valid,
    output wire [1:0]   write_burst_ready,
    input  wire [37:0]  write_burst_address,

    // read port 0 on vid_clk, ports 1 and 2 on pix_clk
    input  wire [2:0]   read_request_valid,
    output wire [2:0]   read_request_ready,
    input  wire [56:0]  read_request_address,
    output wire [2:0]   read_data_valid,
    output wire [95:0]  read_data,

    // domain resets as the ports see them
    output wire         reset_sys,
    output wire         reset_pix,
    output wire         reset_core_sys,
    output wire         reset_vid,
    output wire         reset_vid_sys,

    // SDRAM pins
    output wire         pin_clk,
    output wire         pin_cke,
    output wire [3:0]   pin_command,
    output wire [1:0]   pin_ba,
    output wire [11:0]  pin_addr,
    output wire [3:0]   pin_dqm,
    output wire [31:0]  pin_dq,

    // health
    output wire         controller_ready,
    output wire [2:0]   read_overflow,
    output wire [1:0]   write_overflow,
    output wire [31:0]  sdram_errors,
    output wire [31:0]  bursts_discarded
);

    // =======================================================================
    // Resets as the shell makes them
    // =======================================================================

    wire raw_core    = raw_pix || raw_sys;
    wire raw_vid_all = raw_vid || raw_sys;

    mtd_reset_sync sync_sys      (.clk(sys_clk), .async_reset(raw_sys),     .reset(reset_sys));
    mtd_reset_sync sync_core_pix (.clk(pix_clk), .async_reset(raw_core),    .reset(reset_pix));
    mtd_reset_sync sync_core_sys (.clk(sys_clk), .async_reset(raw_core),    .reset(reset_core_sys));
    mtd_reset_sync sync_vid      (.clk(vid_clk), .async_reset(raw_vid_all), .reset(reset_vid));
    mtd_reset_sync sync_vid_sys  (.clk(sys_clk), .async_reset(raw_vid_all), .reset(reset_vid_sys));

    // =======================================================================
    // Ports
    // =======================================================================

    wire [1:0]  sys_write_burst_valid;
    wire [37:0] sys_write_burst_address;
    wire [1:0]  sys_write_burst_pop;
    wire [1:0]  sys_write_word_valid;
    wire [63:0] sys_write_word_data;
    wire [1:0]  sys_write_word_pop;

    wire [2:0]  sys_read_request_valid;
    wire [56:0] sys_read_request_address;
    wire [2:0]  sys_read_request_pop;
    wire [2:0]  sys_read_data_push;
    wire [31:0] sys_read_data;
    wire [2:0]  sys_read_port_reset;

    genvar c;
    generate
        for (c = 0; c < 2; c = c + 1) begin : write_port
            mtd_sdram_write_port port (
                .user_clk             (pix_clk),
                .user_reset           (reset_pix),
                .word_valid           (write_word_valid[c]),
                .word_ready           (write_word_ready[c]),
                .word_data            (write_word_data[c*32 +: 32]),
                .burst_valid          (write_burst_valid[c]),
                .burst_ready          (write_burst_ready[c]),
                .burst_address        (write_burst_address[c*19 +: 19]),
                .sys_clk              (sys_clk),
                .sys_reset            (reset_core_sys),
                .sys_memory_reset     (reset_sys),
                .sys_burst_valid      (sys_write_burst_valid[c]),
                .sys_burst_address    (sys_write_burst_address[c*19 +: 19]),
                .sys_burst_pop        (sys_write_burst_pop[c]),
                .sys_word_valid       (sys_write_word_valid[c]),
                .sys_word_data        (sys_write_word_data[c*32 +: 32]),
                .sys_word_pop         (sys_write_word_pop[c]),
                .sys_bursts_discarded (bursts_discarded[c*16 +: 16])
            );

            // A push in the clock that a port reset asserts meets a FIFO that
            // is already cleared, so only a full FIFO outside reset counts.
            assign write_overflow[c] = port.data_fifo.write_full && !reset_pix && write_word_valid[c] && write_word_ready[c];
        end

        for (c = 1; c < 3; c = c + 1) begin : segment_port
            mtd_sdram_read_port port (
                .user_clk            (pix_clk),
                .user_reset          (reset_pix),
                .request_valid       (read_request_valid[c]),
                .request_ready       (read_request_ready[c]),
                .request_address     (read_request_address[c*19 +: 19]),
                .data_valid          (read_data_valid[c]),
                .data                (read_data[c*32 +: 32]),
                .sys_clk             (sys_clk),
                .sys_reset           (reset_core_sys),
                .sys_request_valid   (sys_read_request_valid[c]),
                .sys_request_address (sys_read_request_address[c*19 +: 19]),
                .sys_request_pop     (sys_read_request_pop[c]),
                .sys_data_push       (sys_read_data_push[c]),
                .sys_data            (sys_read_data),
                .sys_port_reset      (sys_read_port_reset[c])
            );

            assign read_overflow[c] = port.data_fifo.write_full && !reset_core_sys && sys_read_data_push[c];
        end
    endgenerate

    mtd_sdram_read_port video_port (
        .user_clk            (vid_clk),
        .user_reset          (reset_vid),
        .request_valid       (read_request_valid[0]),
        .request_ready       (read_request_ready[0]),
        .request_address     (read_request_address[0 +: 19]),
        .data_valid          (read_data_valid[0]),
        .data                (read_data[0 +: 32]),
        .sys_clk             (sys_clk),
        .sys_reset           (reset_vid_sys),
        .sys_request_valid   (sys_read_request_valid[0]),
        .sys_request_address (sys_read_request_address[0 +: 19]),
        .sys_request_pop     (sys_read_request_pop[0]),
        .sys_data_push       (sys_read_data_push[0]),
        .sys_data            (sys_read_data),
        .sys_port_reset      (sys_read_port_reset[0])
    );

    assign read_overflow[0] = video_port.data_fifo.write_full && !reset_vid_sys && sys_read_data_push[0];

    // =======================================================================
    // Arbiter, controller and I/O
    // =======================================================================

    wire        cmd_valid;
    wire        cmd_ready;
    wire        cmd_write;
    wire [18:0] cmd_address;
    wire [2:0]  cmd_tag;
    wire [1:0]  write_pull_select;
    wire        write_pull_last;
    wire [31:0] write_data;
    wire        write_mask;
    wire        ctrl_read_valid;
    wire        ctrl_read_last;
    wire [2:0]  ctrl_read_tag;
    wire [31:0] ctrl_read_data;

    wire        phy_cke, phy_cs_n, phy_ras_n, phy_cas_n, phy_we_n, phy_dq_oe;
    wire [1:0]  phy_ba;
    wire [11:0] phy_addr;
    wire [3:0]  phy_dqm;
    wire [31:0] phy_dq_out;
    wire [31:0] phy_dq_in;

    mtd_sdram_arbiter #(
        .NUM_WRITE (2),
        .NUM_READ  (3),
        .TAG_WIDTH (3)
    ) arbiter (
        .clk                  (sys_clk),
        .reset                (reset_sys),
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
        .TAG_WIDTH (3)
    ) controller (
        .clk               (sys_clk),
        .reset             (reset_sys),
        .ready             (controller_ready),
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

    mtd_sdram_phy phy (
        .clk           (sys_clk),
        .reset         (reset_sys),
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

    // Known contents, so that every read can be checked from the first one
    integer i;

    initial
        for (i = 0; i < (1 << 23); i = i + 1)
            sdram.memory[i] = (i * 32'h9E3779B1) ^ 32'h5A5A5A5A;

    // =======================================================================
    // Probes
    // =======================================================================

    assign pin_clk      = sdram_clk;
    assign pin_cke      = sdram_cke;
    assign pin_command  = {sdram_cs_n, sdram_ras_n, sdram_cas_n, sdram_we_n};
    assign pin_ba       = sdram_ba;
    assign pin_addr     = sdram_addr;
    assign pin_dqm      = sdram_dqm;
    assign pin_dq       = sdram_dq;
    assign sdram_errors = sdram.error_count;

endmodule

`default_nettype wire
