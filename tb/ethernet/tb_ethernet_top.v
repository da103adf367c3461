// ---------------------------------------------------------------------------
// tb_ethernet_top.v   Ethernet units, list ports and register file
// ---------------------------------------------------------------------------
`timescale 1ps / 1ps
`default_nettype none
`include "mtd_defs.vh"

module tb_ethernet_top (
    // clocks and raw resets from the testbench
    input  wire         sys_clk,
    input  wire         pix_clk,
    input  wire         eth_rx_clk,
    input  wire         raw_sys,
    input  wire         raw_pix,
    input  wire         raw_eth,

    // RGMII
    input  wire         eth_rx_ctl,
    input  wire [3:0]   eth_rxd,
    output wire         eth_txc,
    output wire         eth_tx_ctl,
    output wire [3:0]   eth_txd,

    // detection payloads from the cores, pix_clk
    input  wire [1:0]   list_valid,
    output wire [1:0]   list_ready,
    input  wire [63:0]  list_data,
    input  wire [1:0]   list_last,
    input  wire [1:0]   handoff_hold,

    // channel state, sys_clk
    input  wire [1:0]   lost,
    input  wire [13:0]  causes,
    input  wire [1:0]   overrun,
    input  wire [15:0]  generation,
    input  wire [31:0]  first_tag,
    input  wire [31:0]  frames_good,
    input  wire [31:0]  frames_bad,

    // observation
    output wire [31:0]  time_us,
    output wire [31:0]  sent_counts,
    output wire [31:0]  dropped_counts,
    output wire [15:0]  bad_request_count,
    output wire [15:0]  frame_error_count,
    output wire [15:0]  overrun_count,
    output wire         reset_sys,
    output wire         reset_pix,
    output wire         unwritten_read
);

    // =======================================================================
    // Resets as the shell makes them
    // =======================================================================

    wire raw_core    = raw_pix || raw_sys;
    wire raw_eth_all = raw_eth || raw_sys;
    wire reset_core_sys;
    wire reset_eth;

    mtd_reset_sync sync_sys      (.clk(sys_clk),    .async_reset(raw_sys),     .reset(reset_sys));
    mtd_reset_sync sync_core_pix (.clk(pix_clk),    .async_reset(raw_core),    .reset(reset_pix));
    mtd_reset_sync sync_core_sys (.clk(sys_clk),    .async_reset(raw_core),    .reset(reset_core_sys));
    mtd_reset_sync sync_eth      (.clk(eth_rx_clk), .async_reset(raw_eth_all), .reset(reset_eth));

    // =======================================================================
    // Time, as the shell counts it
    // =======================================================================

    reg  [6:0]  tick_count;
    reg  [31:0] time_sys;

    always @(posedge sys_clk or posedge reset_sys)
        if (reset_sys) begin
            tick_count <= 7'd0;
            time_sys   <= 32'd0;
        end else begin
            tick_count <= (tick_count == 7'd124) ? 7'd0 : tick_count + 7'd1;
            if (tick_count == 7'd124)
                time_sys <= time_sys + 32'd1;
        end

    assign time_us = time_sys;

    // =======================================================================
    // Register file
    // =======================================================================

    wire        bus_valid;
    wire        bus_ready;
    wire        bus_write;
    wire [15:0] bus_address;
    wire [31:0] bus_write_data;
    wire        bus_done;
    wire [31:0] bus_read_data;
    wire [1:0]  bus_status;
    wire [2:0]  control;
    wire [31:0] status_period;
    wire [47:0] local_mac;
    wire [47:0] host_mac;
    wire [31:0] local_ip;
    wire [31:0] host_ip;
    wire [15:0] host_port;
    wire [15:0] register_port;

    /* verilator lint_off PINCONNECTEMPTY */
    mtd_regbus registers (
        .clk                  (sys_clk),
        .reset                (reset_sys),
        .variant_id           (8'h54),
        .channel_count        (8'd2),
        .default_width        (11'd256),
        .default_height       (11'd144),
        .default_line_timeout (32'd1993),
        .bus_valid            (bus_valid),
        .bus_ready            (bus_ready),
        .bus_write            (bus_write),
        .bus_address          (bus_address),
        .bus_write_data       (bus_write_data),
        .bus_done             (bus_done),
        .bus_read_data        (bus_read_data),
        .bus_status           (bus_status),
        .crossing_reset       (reset_core_sys),
        .pix_clk              (pix_clk),
        .pix_reset            (reset_pix),
        .config0              (),
        .config1              (),
        .config_first_tag0    (first_tag[15:0]),
        .config_first_tag1    (first_tag[31:16]),
        .cam_width0           (),
        .cam_height0          (),
        .cam_width1           (),
        .cam_height1          (),
        .geometry_valid0      (),
        .geometry_valid1      (),
        .cam_control0         (),
        .cam_control1         (),
        .line_timeout0        (),
        .frame_timeout0       (),
        .clock_timeout0       (),
        .line_timeout1        (),
        .frame_timeout1       (),
        .clock_timeout1       (),
        .cam_status0          ({lost[0], causes[6:0]}),
        .cam_status1          ({lost[1], causes[13:7]}),
        .frames_good0         (frames_good[15:0]),
        .frames_bad0          (frames_bad[15:0]),
        .loss_events0         (16'd0),
        .frames_good1         (frames_good[31:16]),
        .frames_bad1          (frames_bad[31:16]),
        .loss_events1         (16'd0),
        .bursts_discarded0    (16'd0),
        .bursts_discarded1    (16'd0),
        .lines_ignored0       (16'd0),
        .lines_ignored1       (16'd0),
        .frames_unfitted0     (16'd0),
        .frames_unfitted1     (16'd0),
        .i2c_start            (),
        .i2c_command          (),
        .i2c_write_byte       (),
        .i2c_done             (3'd0),
        .i2c_no_acknowledge   (3'd0),
        .i2c_read_byte        (24'd0),
        .i2c_port_reset       (3'd0),
        .mdio_start           (),
        .mdio_command         (),
        .mdio_done            (1'b0),
        .mdio_read_data       (16'd0),
        .control              (control),
        .domain_reset_hold    (),
        .sys_reset_request    (),
        .status_period        (status_period),
        .local_mac            (local_mac),
        .host_mac             (host_mac),
        .local_ip             (local_ip),
        .host_ip              (host_ip),
        .host_port            (host_port),
        .register_port        (register_port),
        .time_us              (time_sys),
        .event_set            (event_set),
        .video_channel        (),
        .requests_dropped     (bad_request_count),
        .rx_frame_errors      (frame_error_count),
        .rx_overruns          (overrun_count),
        .video_underflows     (16'd0)
    );
    /* verilator lint_on PINCONNECTEMPTY */

    // =======================================================================
    // Detection lists
    // =======================================================================

    wire [1:0]  payload_valid;
    wire [1:0]  payload_ready;
    wire [63:0] payload_data;
    wire [1:0]  payload_last;
    wire [1:0]  transmit_ready;

    // The testbench holds a channel's payloads in its list port with
    // handoff_hold, which hides payload_valid from the transmitter and
    // forces payload_ready low at the port. It changes only while no
    // payload is in transfer, so the transmitter never sees one cut.
    wire [1:0]  handoff_open = ~handoff_hold;

    assign payload_ready = transmit_ready & handoff_open;

    // The system side of each list port takes the system reset alone, as
    // in the shell, and builds its crossing reset from both sides itself, so
    // a pixel reset keeps the sent and dropped counts.
    genvar c;
    generate
        for (c = 0; c < 2; c = c + 1) begin : list
            mtd_list_port port (
                .pix_clk       (pix_clk),
                .pix_reset     (reset_pix),
                .list_valid    (list_valid[c]),
                .list_ready    (list_ready[c]),
                .list_data     (list_data[c*32 +: 32]),
                .list_last     (list_last[c]),
                .sys_clk       (sys_clk),
                .sys_reset     (reset_sys),
                .payload_valid (payload_valid[c]),
                .payload_ready (payload_ready[c]),
                .payload_data  (payload_data[c*32 +: 32]),
                .payload_last  (payload_last[c]),
                .sent_count    (sent_counts[c*16 +: 16]),
                .dropped_count (dropped_counts[c*16 +: 16])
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

    mtd_status_builder status (
        .clk           (sys_clk),
        .reset         (reset_sys),
        .enable        (control[1]),
        .status_period (status_period),
        .time_us       (time_sys),
        .lost          (lost),
        .causes        (causes),
        .overrun       (overrun),
        .generation    (generation),
        .first_tag     (first_tag),
        .frames_good   (frames_good),
        .frames_bad    (frames_bad),
        .sent_count    (sent_counts),
        .dropped_count (dropped_counts),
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

    mtd_eth_rx receive (
        .eth_rx_clk        (eth_rx_clk),
        .eth_rx_reset      (reset_eth),
        .eth_rx_ctl        (eth_rx_ctl),
        .eth_rxd           (eth_rxd),
        .sys_clk           (sys_clk),
        .sys_reset         (reset_sys),
        .local_mac         (local_mac),
        .local_ip          (local_ip),
        .register_port     (register_port),
        .bus_valid         (bus_valid),
        .bus_ready         (bus_ready),
        .bus_write         (bus_write),
        .bus_address       (bus_address),
        .bus_write_data    (bus_write_data),
        .bus_done          (bus_done),
        .bus_read_data     (bus_read_data),
        .bus_status        (bus_status),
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
        .reset         (reset_sys),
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
        .list_valid    (payload_valid & {2{control[0]}} & handoff_open),
        .list_ready    (transmit_ready),
        .list_data     (payload_data),
        .list_last     (payload_last),
        .eth_txc       (eth_txc),
        .eth_tx_ctl    (eth_tx_ctl),
        .eth_txd       (eth_txd)
    );

    // events, as the shell wires them
    wire [2:0] event_set;

    mtd_events events (
        .clk               (sys_clk),
        .reset             (reset_sys),
        .dropped_count0    (dropped_counts[15:0]),
        .dropped_count1    (dropped_counts[31:16]),
        .bad_request_count (bad_request_count),
        .event_set         (event_set)
    );

    // =======================================================================
    // Registers without reset
    // =======================================================================
    // Each register of the receiver and the transmitter that has no reset
    // and is not written every clock is marked at its first write. A read
    // under its qualifier before the mark raises unwritten_read, which stays
    // raised. A mark is never cleared, because a reset leaves a stored value
    // known. The window is marked once six entries have been popped, which
    // fill every byte that a field check reads.
    reg  [2:0] window_bytes;
    reg        sum_written;
    reg        folded_written;
    reg        reply_mac_written;
    reg        reply_ip_written;
    reg        reply_port_written;
    reg        sequence_written;
    reg        arp_mac_written;
    reg        arp_ip_written;
    reg        crc_written;
    reg        payload_written;
    reg        read_index_written;
    reg        word_index_written;
    reg        word_last_written;
    reg        fcs_index_written;
    reg        raised;

    initial begin
        window_bytes       = 3'd0;
        sum_written        = 1'b0;
        folded_written     = 1'b0;
        reply_mac_written  = 1'b0;
        reply_ip_written   = 1'b0;
        reply_port_written = 1'b0;
        sequence_written   = 1'b0;
        arp_mac_written    = 1'b0;
        arp_ip_written     = 1'b0;
        crc_written        = 1'b0;
        payload_written    = 1'b0;
        read_index_written = 1'b0;
        word_index_written = 1'b0;
        word_last_written  = 1'b0;
        fcs_index_written  = 1'b0;
        raised             = 1'b0;
    end

    // receiver
    wire window_read = (|receive.check_at) || receive.at_byte11 || receive.at_byte17 || receive.at_byte27
                    || receive.at_byte29 || receive.at_byte31 || receive.at_byte35 || receive.at_byte39
                    || receive.payload_end;

    wire receive_unwritten = (window_read && window_bytes != 3'd6)
                          || (receive.at_byte35 && !sum_written)
                          || (receive.at_byte36 && !folded_written)
                          || (reply_valid && !(reply_mac_written && reply_ip_written && reply_port_written))
                          || (receive.exec_state == receive.EXEC_WRITE_SEQ && !sequence_written)
                          || (arp_valid && !(arp_mac_written && arp_ip_written));

    always @(posedge sys_clk) begin
        if (receive.entry_valid && window_bytes != 3'd6)
            window_bytes <= window_bytes + 3'd1;
        if (receive.sum_start)
            sum_written <= 1'b1;
        if (receive.at_byte35)
            folded_written <= 1'b1;
        if (receive.may_request && receive.at_byte11)
            reply_mac_written <= 1'b1;
        if (receive.may_request && receive.at_byte29)
            reply_ip_written <= 1'b1;
        if (receive.may_request && receive.at_byte35)
            reply_port_written <= 1'b1;
        if (receive.may_request && receive.word_count)
            sequence_written <= 1'b1;
        if (receive.may_arp && receive.at_byte27)
            arp_mac_written <= 1'b1;
        if (receive.may_arp && receive.at_byte31)
            arp_ip_written <= 1'b1;
    end

    // transmitter
    wire transmit_unwritten = (transmit.a_kind == transmit.KIND_FCS && !(crc_written && fcs_index_written))
                           || (transmit.state == transmit.PAYLOAD && !payload_written)
                           || ((transmit.header_end || transmit.word_end) && !read_index_written)
                           || (transmit.word_end && !(word_index_written && word_last_written));

    always @(posedge sys_clk) begin
        if (transmit.a_kind == transmit.KIND_PREAMBLE)
            crc_written <= 1'b1;
        if (transmit.header_end || transmit.word_end)
            payload_written <= 1'b1;
        if (transmit.idle)
            read_index_written <= 1'b1;
        if (transmit.header_end)
            word_index_written <= 1'b1;
        if (transmit.state == transmit.LENGTH)
            word_last_written <= 1'b1;
        if (transmit.state == transmit.FCS)
            fcs_index_written <= 1'b1;
    end

    always @(posedge sys_clk)
        if (receive_unwritten || transmit_unwritten)
            raised <= 1'b1;

    assign unwritten_read = raised;

endmodule

`default_nettype wire
