// ---------------------------------------------------------------------------
// mtd_regbus.v   register file and configuration crossings
// ---------------------------------------------------------------------------
`default_nettype none
`include "mtd_defs.vh"

module mtd_regbus (
    input  wire                   clk,
    input  wire                   reset,

    input  wire [7:0]             variant_id,
    input  wire [7:0]             channel_count,
    input  wire [10:0]            default_width,
    input  wire [10:0]            default_height,
    input  wire [31:0]            default_line_timeout,

    // bus
    input  wire                   bus_valid,
    output wire                   bus_ready,
    input  wire                   bus_write,
    input  wire [15:0]            bus_address,
    input  wire [31:0]            bus_write_data,
    output reg                    bus_done,
    output reg  [31:0]            bus_read_data,
    output reg  [1:0]             bus_status,

    // configuration, pixel clock
    input  wire                   crossing_reset,
    input  wire                   pix_clk,
    input  wire                   pix_reset,
    output wire [`CFG_WIDTH-1:0]  config0,
    output wire [`CFG_WIDTH-1:0]  config1,
    input  wire [15:0]            config_first_tag0,
    input  wire [15:0]            config_first_tag1,

    // camera
    output wire [10:0]            cam_width0,
    output wire [10:0]            cam_height0,
    output wire [10:0]            cam_width1,
    output wire [10:0]            cam_height1,
    output reg                    geometry_valid0,
    output reg                    geometry_valid1,
    output wire [2:0]             cam_control0,
    output wire [2:0]             cam_control1,
    output wire [31:0]            line_timeout0,
    output wire [31:0]            frame_timeout0,
    output wire [31:0]            clock_timeout0,
    output wire [31:0]            line_timeout1,
    output wire [31:0]            frame_timeout1,
    output wire [31:0]            clock_timeout1,
    input  wire [8:0]             cam_status0,
    input  wire [8:0]             cam_status1,
    input  wire [15:0]            frames_good0,
    input  wire [15:0]            frames_bad0,
    input  wire [15:0]            loss_events0,
    input  wire [15:0]            frames_good1,
    input  wire [15:0]            frames_bad1,
    input  wire [15:0]            loss_events1,
    input  wire [15:0]            bursts_discarded0,
    input  wire [15:0]            bursts_discarded1,
    input  wire [15:0]            lines_ignored0,
    input  wire [15:0]            lines_ignored1,
    input  wire [15:0]            frames_unfitted0,
    input  wire [15:0]            frames_unfitted1,

    // I2C masters, cameras 0 and 1 and the video transmitter
    output reg  [2:0]             i2c_start,
    output wire [95:0]            i2c_command,
    output wire [23:0]            i2c_write_byte,
    input  wire [2:0]             i2c_done,
    input  wire [2:0]             i2c_no_acknowledge,
    input  wire [23:0]            i2c_read_byte,
    input  wire [2:0]             i2c_port_reset,

    // MDIO master
    output reg                    mdio_start,
    output wire [31:0]            mdio_command,
    input  wire                   mdio_done,
    input  wire [15:0]            mdio_read_data,

    // global
    output wire [2:0]             control,
    output wire [5:0]             domain_reset_hold,
    output reg                    sys_reset_request,
    output wire [31:0]            status_period,
    output wire [47:0]            local_mac,
    output wire [47:0]            host_mac,
    output wire [31:0]            local_ip,
    output wire [31:0]            host_ip,
    output wire [15:0]            host_port,
    output wire [15:0]            register_port,
    input  wire [31:0]            time_us,
    input  wire [2:0]             event_set,
    output wire                   video_channel,
    input  wire [15:0]            requests_dropped,
    input  wire [15:0]            rx_frame_errors,
    input  wire [15:0]            rx_overruns
);

    // =======================================================================
    // Global registers
    // =======================================================================

    reg  [2:0]  control_register;
    reg  [31:0] status_period_register;
    reg  [15:0] local_mac_high;
    reg  [31:0] local_mac_low;
    reg  [31:0] local_ip_register;
    reg  [15:0] host_mac_high;
    reg  [31:0] host_mac_low;
    reg  [31:0] host_ip_register;
    reg  [31:0] ports_register;
    reg  [31:0] scratch;
    reg  [2:0]  events;
    reg         video_channel_register;

    assign control           = control_register;
    assign video_channel     = video_channel_register;

    // =======================================================================
    // Request and read inputs
    // =======================================================================
    // The request, the hardware events and every value read from another
    // unit are registered before the decode, so the decode and the read
    // multiplexer start from local registers. An access therefore takes
    // effect one clock after it is taken and is done two clocks later, and
    // a new access can still be taken every clock.

    reg         request_valid;
    reg         request_write;
    reg  [31:0] request_data;
    reg  [2:0]  event_set_registered;

    reg  [8:0]  cam_status_read  [0:1];
    reg  [15:0] frames_good_read [0:1];
    reg  [15:0] frames_bad_read  [0:1];
    reg  [15:0] loss_events_read [0:1];
    reg  [15:0] first_tag_read   [0:1];
    reg  [15:0] discarded_read   [0:1];
    reg  [15:0] ignored_read     [0:1];
    reg  [15:0] unfitted_read    [0:1];
    reg  [31:0] time_read;
    reg  [15:0] requests_dropped_read;
    reg  [15:0] rx_frame_errors_read;
    reg  [15:0] rx_overruns_read;
    reg  [2:0]  i2c_port_reset_read;

    // The write decode and the clamps of the write rules are also taken in
    // this stage, so a register write is one enable and one value.
    // Words 12 and 17 take no write in either space
    /* verilator lint_off UNUSEDSIGNAL */
    reg  [29:0] write_hit;
    /* verilator lint_on UNUSEDSIGNAL */
    reg         global_space;
    reg         in_channel;
    reg         index;
    reg  [10:0] write_size;
    reg  [4:0]  write_unique;
    reg  [15:0] write_hypotheses;
    reg  [2:0]  write_distance;
    reg  [2:0]  write_window;
    reg  [5:0]  write_votes;
    reg  [3:0]  write_wide;
    reg         core_hit;
    integer     w;

    // Reads are decoded into one hit a word in this stage, so the read
    // multiplexer is an AND-OR of register values. Global words above 23 do
    // not exist.
    reg  [23:0] global_hit;
    reg  [63:0] channel_hit;
    reg         read_known;
    integer     h;

    always @(posedge clk or posedge reset)
        if (reset) begin
            request_valid        <= 1'b0;
            event_set_registered <= 3'd0;
            write_hit            <= 30'd0;
        end else begin
            request_valid        <= bus_valid;
            event_set_registered <= event_set;
            for (w = 0; w < 30; w = w + 1)
                write_hit[w] <= bus_valid && bus_write && bus_address[1:0] == 2'b00 && bus_address[7:2] == w[5:0];
        end

    always @(posedge clk) begin
        for (h = 0; h < 24; h = h + 1)
            global_hit[h] <= bus_address[15:8] == 8'd0 && bus_address[1:0] == 2'b00 && bus_address[7:2] == h[5:0];
        for (h = 0; h < 64; h = h + 1)
            channel_hit[h] <= bus_address[15:8] == (h < 32 ? 8'd1 : 8'd2) && bus_address[1:0] == 2'b00
                           && bus_address[7:2] == {1'b0, h[4:0]};
        read_known <= bus_address[1:0] == 2'b00
                   && ((bus_address[15:8] == 8'd0 && bus_address[7:2] < 6'd24)
                    || ((bus_address[15:8] == 8'd1 || bus_address[15:8] == 8'd2)
                        && bus_address[7] == 1'b0));
        core_hit   <= bus_valid && bus_write && bus_address[1:0] == 2'b00 && bus_address[7:6] == 2'b01
                   && bus_address[5:2] < 4'd14;
    end

    always @(posedge clk) begin
        request_write       <= bus_write;
        request_data        <= bus_write_data;

        global_space        <= bus_address[15:8] == 8'd0;
        in_channel          <= bus_address[15:10] == 6'd0 && bus_address[9:8] != 2'b00 && bus_address[9:8] != 2'b11;
        index               <= bus_address[9:8] == 2'b10;

        write_size          <= clamp_size(bus_write_data);
        write_unique        <= clamp16(bus_write_data);
        write_hypotheses    <= hypotheses(bus_write_data);
        write_distance      <= distance(bus_write_data);
        write_window        <= window(bus_write_data);
        write_votes         <= votes(bus_write_data);
        write_wide          <= wide_window(bus_write_data);

        cam_status_read[0]  <= cam_status0;
        cam_status_read[1]  <= cam_status1;
        frames_good_read[0] <= frames_good0;
        frames_good_read[1] <= frames_good1;
        frames_bad_read[0]  <= frames_bad0;
        frames_bad_read[1]  <= frames_bad1;
        loss_events_read[0] <= loss_events0;
        loss_events_read[1] <= loss_events1;
        first_tag_read[0]   <= config_first_tag0;
        first_tag_read[1]   <= config_first_tag1;
        discarded_read[0]   <= bursts_discarded0;
        discarded_read[1]   <= bursts_discarded1;
        ignored_read[0]     <= lines_ignored0;
        ignored_read[1]     <= lines_ignored1;
        unfitted_read[0]    <= frames_unfitted0;
        unfitted_read[1]    <= frames_unfitted1;
        time_read           <= time_us;

        requests_dropped_read <= requests_dropped;
        rx_frame_errors_read  <= rx_frame_errors;
        rx_overruns_read      <= rx_overruns;
    end

    // The port resets are registered, so a command is refused from the clock
    // after a reset reaches its master until the clock after it leaves.
    always @(posedge clk or posedge reset)
        if (reset)
            i2c_port_reset_read <= 3'd0;
        else
            i2c_port_reset_read <= i2c_port_reset;

    assign bus_ready = !reset;

    // =======================================================================
    // Decode
    // =======================================================================

    wire        write_now     = request_valid && request_write;

    wire [1:0]  config_ready;
    wire [1:0]  config_sent;

    // =======================================================================
    // Domain reset pulses
    // =======================================================================
    // A domain reset written through the registers lasts until the next
    // write of the register or 1,024 system clocks, whichever comes first,
    // so a reset of the receive domain can never cut off the register
    // access that would have to end it.

    // The hold bits are registers, not a decode of the timers, because they
    // drive asynchronous resets and a decode can glitch while a timer counts.

    reg [9:0] reset_timer [0:5];
    reg [5:0] hold;
    integer   d;

    always @(posedge clk)
        if (reset) begin
            for (d = 0; d < 6; d = d + 1)
                reset_timer[d] <= 10'd0;
            hold <= 6'd0;
        end else
            for (d = 0; d < 6; d = d + 1)
                if (write_hit[3] && global_space) begin
                    reset_timer[d] <= request_data[d] ? 10'd1023 : 10'd0;
                    hold[d]        <= request_data[d];
                end else if (reset_timer[d] != 10'd0) begin
                    reset_timer[d] <= reset_timer[d] - 10'd1;
                    hold[d]        <= reset_timer[d] != 10'd1;
                end

    assign domain_reset_hold = hold;
    assign status_period     = status_period_register;
    assign local_mac         = {local_mac_high, local_mac_low};
    assign host_mac          = {host_mac_high, host_mac_low};
    assign local_ip          = local_ip_register;
    assign host_ip           = host_ip_register;
    assign host_port         = ports_register[31:16];
    assign register_port     = ports_register[15:0];

    // =======================================================================
    // Channel registers
    // =======================================================================

    reg  [10:0] width       [0:1];
    reg  [10:0] height      [0:1];
    reg  [2:0]  cam_control [0:1];
    reg  [31:0] line_limit  [0:1];
    reg  [31:0] frame_limit [0:1];
    reg  [31:0] clock_limit [0:1];

    reg  [15:0] texture_min          [0:1];
    reg  [4:0]  uniqueness           [0:1];
    reg  [31:0] fit_seed             [0:1];
    reg  [15:0] fit_hypotheses       [0:1];
    reg  [15:0] fit_area_min         [0:1];
    reg  [7:0]  fit_inlier_threshold [0:1];
    reg  [10:0] fit_pairs_min        [0:1];
    reg  [10:0] fit_inliers_min      [0:1];
    reg  [2:0]  seg_distance         [0:1];
    reg  [7:0]  seg_threshold        [0:1];
    reg  [2:0]  median_window        [0:1];
    reg  [5:0]  median_votes         [0:1];
    reg  [3:0]  dilate_window        [0:1];
    reg  [10:0] seg_box_min          [0:1];
    reg  [7:0]  generation           [0:1];
    reg  [1:0]  config_pending;

    reg  [31:0] i2c_command_register [0:2];
    reg  [7:0]  i2c_data_register    [0:2];
    reg  [2:0]  i2c_busy;
    reg  [2:0]  i2c_failed;
    reg  [2:0]  i2c_aborted;
    reg  [31:0] mdio_command_register;
    reg         mdio_busy;
    reg  [15:0] mdio_data;

    // ports 0 and 1 are the channel registers, port 2 the global ones
    wire [2:0]  i2c_command_write = {write_hit[18] && global_space,
                                     write_hit[10] && write_now && in_channel && index,
                                     write_hit[10] && write_now && in_channel && !index};
    wire [2:0]  i2c_data_write    = {write_hit[19] && global_space,
                                     write_hit[11] && write_now && in_channel && index,
                                     write_hit[11] && write_now && in_channel && !index};

    assign i2c_command    = {i2c_command_register[2], i2c_command_register[1], i2c_command_register[0]};
    assign i2c_write_byte = {i2c_data_register[2], i2c_data_register[1], i2c_data_register[0]};
    assign mdio_command   = mdio_command_register;

    assign cam_width0     = width[0];
    assign cam_height0    = height[0];
    assign cam_width1     = width[1];
    assign cam_height1    = height[1];
    assign cam_control0   = cam_control[0];
    assign cam_control1   = cam_control[1];
    assign line_timeout0  = line_limit[0];
    assign frame_timeout0 = frame_limit[0];
    assign clock_timeout0 = clock_limit[0];
    assign line_timeout1  = line_limit[1];
    assign frame_timeout1 = frame_limit[1];
    assign clock_timeout1 = clock_limit[1];

    // =======================================================================
    // Write rules
    // =======================================================================

    function [10:0] clamp_size(input [31:0] value);
        clamp_size = value < 32'd64 ? 11'd64 : value > 32'd2047 ? 11'd2047 : value[10:0];
    endfunction

    function [2:0] window(input [31:0] value);
        window = value <= 32'd3 ? 3'd3 : value <= 32'd5 ? 3'd5 : 3'd7;
    endfunction

    function [3:0] wide_window(input [31:0] value);
        wide_window = value <= 32'd3 ? 4'd3 : value <= 32'd5 ? 4'd5 : value <= 32'd7 ? 4'd7 :
                      value <= 32'd9 ? 4'd9 : 4'd11;
    endfunction

    function [5:0] votes(input [31:0] value);
        votes = value < 32'd1 ? 6'd1 : value > 32'd49 ? 6'd49 : value[5:0];
    endfunction

    function [4:0] clamp16(input [31:0] value);
        clamp16 = value > 32'd16 ? 5'd16 : value[4:0];
    endfunction

    function [15:0] hypotheses(input [31:0] value);
        hypotheses = value < 32'd1024 ? 16'd1024 : value > 32'd4096 ? 16'd4096 : value[15:0];
    endfunction

    function [2:0] distance(input [31:0] value);
        distance = value < 32'd1 ? 3'd1 : value > 32'd4 ? 3'd4 : value[2:0];
    endfunction

    // =======================================================================
    // Register file
    // =======================================================================

    integer c;
    integer p;

    // The reset is synchronous here, because some reset values are input
    // ports, and an asynchronous load of a variable value has no ECP5 cell.
    always @(posedge clk)
        if (reset) begin
            control_register       <= 3'b111;
            status_period_register <= 32'd33333;
            local_mac_high         <= 16'h020A;
            local_mac_low          <= 32'h4E4D0001;
            local_ip_register      <= 32'hC0A80A02;
            host_mac_high          <= 16'hFFFF;
            host_mac_low           <= 32'hFFFFFFFF;
            host_ip_register       <= 32'hC0A80A01;
            ports_register         <= 32'h13881389;
            scratch                <= 32'd0;
            events                 <= 3'd0;
            sys_reset_request      <= 1'b0;
            geometry_valid0        <= 1'b0;
            geometry_valid1        <= 1'b0;
            config_pending         <= 2'b11;
            video_channel_register <= 1'b0;
            i2c_start              <= 3'd0;
            i2c_busy               <= 3'd0;
            i2c_failed             <= 3'd0;
            i2c_aborted            <= 3'd0;
            mdio_command_register  <= 32'd0;
            mdio_start             <= 1'b0;
            mdio_busy              <= 1'b0;
            mdio_data              <= 16'd0;
            for (p = 0; p < 3; p = p + 1) begin
                i2c_command_register[p] <= 32'd0;
                i2c_data_register[p]    <= 8'd0;
            end
            for (c = 0; c < 2; c = c + 1) begin
                width[c]                <= default_width;
                height[c]               <= default_height;
                cam_control[c]          <= 3'b001;
                line_limit[c]           <= default_line_timeout;
                frame_limit[c]          <= 32'd41667;
                clock_limit[c]          <= 32'd1000;
                texture_min[c]          <= 16'd800;
                uniqueness[c]           <= 5'd13;
                fit_seed[c]             <= 32'h5EED1234;
                fit_hypotheses[c]       <= 16'd1024;
                fit_area_min[c]         <= 16'd40;
                fit_inlier_threshold[c] <= 8'd16;
                fit_pairs_min[c]        <= 11'd16;
                fit_inliers_min[c]      <= 11'd12;
                seg_distance[c]         <= 3'd3;
                seg_threshold[c]        <= 8'd18;
                median_window[c]        <= 3'd3;
                median_votes[c]         <= 6'd5;
                dilate_window[c]        <= 4'd11;
                seg_box_min[c]          <= 11'd10;
                generation[c]           <= 8'd0;
            end
        end else begin
            geometry_valid0   <= 1'b0;
            geometry_valid1   <= 1'b0;

            // hardware events win over a clear in the same clock
            events <= events | event_set_registered;

            if (config_sent[0])
                config_pending[0] <= 1'b0;
            if (config_sent[1])
                config_pending[1] <= 1'b0;

            // a reset of the crossing loses the block on the pixel side
            if (crossing_reset)
                config_pending <= 2'b11;

            if (global_space) begin
                if (write_hit[2])  control_register       <= request_data[2:0];
                // The request stays set until the reset it asks for clears
                // it, because the clock that stretches it runs at a fifth of
                // this one.
                if (write_hit[3] && request_data[8]) sys_reset_request <= 1'b1;
                if (write_hit[4])  status_period_register <= request_data;
                if (write_hit[5])  local_mac_high         <= request_data[15:0];
                if (write_hit[6])  local_mac_low          <= request_data;
                if (write_hit[7])  local_ip_register      <= request_data;
                if (write_hit[8])  host_mac_high          <= request_data[15:0];
                if (write_hit[9])  host_mac_low           <= request_data;
                if (write_hit[10]) host_ip_register       <= request_data;
                if (write_hit[11]) ports_register         <= request_data;
                if (write_hit[13]) scratch                <= request_data;
                if (write_hit[14]) events                 <= (events & ~request_data[2:0]) | event_set_registered;
                if (write_hit[15]) video_channel_register <= request_data[0];
            end

            // I2C transactions
            // A command is taken only while its port is idle. A command to
            // a camera port whose domain is in reset starts nothing and
            // reports the abort at once.
            i2c_start <= 3'd0;
            for (p = 0; p < 3; p = p + 1) begin
                if (i2c_done[p]) begin
                    i2c_busy[p]   <= 1'b0;
                    i2c_failed[p] <= i2c_no_acknowledge[p];
                    if (i2c_command_register[p][31] && !i2c_no_acknowledge[p])
                        i2c_data_register[p] <= i2c_read_byte[p*8 +: 8];
                end

                if (i2c_port_reset_read[p] && i2c_busy[p]) begin
                    i2c_busy[p]    <= 1'b0;
                    i2c_aborted[p] <= 1'b1;
                end

                if (i2c_command_write[p] && !i2c_busy[p]) begin
                    i2c_command_register[p] <= request_data & 32'hC07FFFFF;
                    i2c_failed[p]           <= 1'b0;
                    i2c_aborted[p]          <= i2c_port_reset_read[p];
                    i2c_busy[p]             <= !i2c_port_reset_read[p];
                    i2c_start[p]            <= !i2c_port_reset_read[p];
                end

                if (i2c_data_write[p] && !i2c_busy[p])
                    i2c_data_register[p] <= request_data[7:0];
            end

            // MDIO frames
            mdio_start <= 1'b0;
            if (mdio_done) begin
                mdio_busy <= 1'b0;
                if (mdio_command_register[28])
                    mdio_data <= mdio_read_data;
            end
            if (write_hit[16] && global_space && !mdio_busy) begin
                mdio_command_register <= request_data & 32'h13FFFFFF;
                mdio_busy             <= 1'b1;
                mdio_start            <= 1'b1;
            end

            if (write_now && in_channel) begin
                if (write_hit[0])  width[index]                <= write_size;
                if (write_hit[1])  height[index]               <= write_size;
                if (write_hit[2])  cam_control[index]          <= request_data[2:0];
                if (write_hit[4])  line_limit[index]           <= request_data;
                if (write_hit[5])  frame_limit[index]          <= request_data;
                if (write_hit[6])  clock_limit[index]          <= request_data;
                if (write_hit[16]) texture_min[index]          <= request_data[15:0];
                if (write_hit[17]) uniqueness[index]           <= write_unique;
                if (write_hit[18]) fit_seed[index]             <= request_data;
                if (write_hit[19]) fit_hypotheses[index]       <= write_hypotheses;
                if (write_hit[20]) fit_area_min[index]         <= request_data[15:0];
                if (write_hit[21]) fit_inlier_threshold[index] <= request_data[7:0];
                if (write_hit[22]) fit_pairs_min[index]        <= request_data[10:0];
                if (write_hit[23]) fit_inliers_min[index]      <= request_data[10:0];
                if (write_hit[24]) seg_distance[index]         <= write_distance;
                if (write_hit[25]) seg_threshold[index]        <= request_data[7:0];
                if (write_hit[26]) median_window[index]        <= write_window;
                if (write_hit[27]) median_votes[index]         <= write_votes;
                if (write_hit[28]) dilate_window[index]        <= write_wide;
                if (write_hit[29]) seg_box_min[index]          <= request_data[10:0];

                if (core_hit) begin
                    generation[index]     <= generation[index] + 8'd1;
                    config_pending[index] <= 1'b1;
                end
                if (write_hit[0] || write_hit[1]) begin
                    if (index) geometry_valid1 <= 1'b1;
                    else       geometry_valid0 <= 1'b1;
                end
            end
        end

    // =======================================================================
    // Read path
    // =======================================================================
    // The word hits of the first stage select the read value as an AND-OR,
    // in the clock in which a write of the same access takes effect, so a
    // read returns the value from before that write. The global words and
    // the two halves of the channel space are registered apart and joined
    // by an OR in the last stage.

    genvar g;

    wire [767:0] global_words = {
        {16'd0, rx_overruns_read},                                  // 0x5C
        {16'd0, rx_frame_errors_read},                              // 0x58
        {16'd0, requests_dropped_read},                             // 0x54
        {29'd0, i2c_aborted[2], i2c_failed[2], i2c_busy[2]},        // 0x50
        {24'd0, i2c_data_register[2]},                              // 0x4C
        i2c_command_register[2],                                    // 0x48
        {mdio_busy, 15'd0, mdio_data},                              // 0x44
        mdio_command_register,                                      // 0x40
        {31'd0, video_channel_register},                            // 0x3C
        {29'd0, events},                                            // 0x38
        scratch,                                                    // 0x34
        time_read,                                                  // 0x30
        ports_register,                                             // 0x2C
        host_ip_register,                                           // 0x28
        host_mac_low,                                               // 0x24
        {16'd0, host_mac_high},                                     // 0x20
        local_ip_register,                                          // 0x1C
        local_mac_low,                                              // 0x18
        {16'd0, local_mac_high},                                    // 0x14
        status_period_register,                                     // 0x10
        {26'd0, domain_reset_hold},                                 // 0x0C
        {29'd0, control_register},                                  // 0x08
        {variant_id, channel_count, 16'h0001},                      // 0x04
        32'h4E4D5444                                                // 0x00
    };

    reg  [31:0] global_value;
    integer     k;

    always @(*) begin
        global_value = 32'd0;
        for (k = 0; k < 24; k = k + 1)
            global_value = global_value | (global_words[k*32 +: 32] & {32{global_hit[k]}});
    end

    wire [31:0] low_part  [0:1];
    wire [31:0] high_part [0:1];

    generate
        for (g = 0; g < 2; g = g + 1) begin : read_channel
            wire [1023:0] words = {
                {16'd0, first_tag_read[g]},                                 // 0x7C
                {24'd0, generation[g]},                                     // 0x78
                {21'd0, seg_box_min[g]},                                    // 0x74
                {28'd0, dilate_window[g]},                                  // 0x70
                {26'd0, median_votes[g]},                                   // 0x6C
                {29'd0, median_window[g]},                                  // 0x68
                {24'd0, seg_threshold[g]},                                  // 0x64
                {29'd0, seg_distance[g]},                                   // 0x60
                {21'd0, fit_inliers_min[g]},                                // 0x5C
                {21'd0, fit_pairs_min[g]},                                  // 0x58
                {24'd0, fit_inlier_threshold[g]},                           // 0x54
                {16'd0, fit_area_min[g]},                                   // 0x50
                {16'd0, fit_hypotheses[g]},                                 // 0x4C
                fit_seed[g],                                                // 0x48
                {27'd0, uniqueness[g]},                                     // 0x44
                {16'd0, texture_min[g]},                                    // 0x40
                {16'd0, unfitted_read[g]},                                  // 0x3C
                {16'd0, ignored_read[g]},                                   // 0x38
                {16'd0, discarded_read[g]},                                 // 0x34
                {29'd0, i2c_aborted[g], i2c_failed[g], i2c_busy[g]},        // 0x30
                {24'd0, i2c_data_register[g]},                              // 0x2C
                i2c_command_register[g],                                    // 0x28
                {16'd0, loss_events_read[g]},                               // 0x24
                {16'd0, frames_bad_read[g]},                                // 0x20
                {16'd0, frames_good_read[g]},                               // 0x1C
                clock_limit[g],                                             // 0x18
                frame_limit[g],                                             // 0x14
                line_limit[g],                                              // 0x10
                {23'd0, cam_status_read[g]},                                // 0x0C
                {29'd0, cam_control[g]},                                    // 0x08
                {21'd0, height[g]},                                         // 0x04
                {21'd0, width[g]}                                           // 0x00
            };

            reg [31:0] low;
            reg [31:0] high;
            integer    j;

            always @(*) begin
                low  = 32'd0;
                high = 32'd0;
                for (j = 0; j < 16; j = j + 1) begin
                    low  = low  | (words[j*32 +: 32]        & {32{channel_hit[g*32 + j]}});
                    high = high | (words[(j + 16)*32 +: 32] & {32{channel_hit[g*32 + j + 16]}});
                end
            end

            assign low_part[g]  = low;
            assign high_part[g] = high;
        end
    endgenerate

    reg         read_pending;
    reg         read_found;
    reg  [31:0] global_word;
    reg  [31:0] low_word;
    reg  [31:0] high_word;

    always @(posedge clk)
        if (reset) begin
            read_pending <= 1'b0;
            read_found   <= 1'b0;
        end else begin
            read_pending <= request_valid;
            read_found   <= read_known;
        end

    always @(posedge clk) begin
        global_word <= global_value;
        low_word    <= low_part[0] | low_part[1];
        high_word   <= high_part[0] | high_part[1];
    end

    always @(posedge clk)
        if (reset) begin
            bus_done      <= 1'b0;
            bus_read_data <= 32'd0;
            bus_status    <= 2'd0;
        end else begin
            bus_done <= read_pending;
            if (read_pending) begin
                bus_status    <= read_found ? 2'd0 : 2'd2;
                bus_read_data <= global_word | low_word | high_word;
            end
        end

    // =======================================================================
    // Configuration blocks to the pixel clock
    // =======================================================================
    // A block is sent whole whenever its channel has a pending write and the
    // previous block has been taken. A write in the clock of a send leaves
    // the write pending, so the block sent then carries the registers as
    // they stood before it, and the next block carries the new value. The
    // send is not held back in that clock, because the decode of the write
    // would then gate the load of all 160 held bits.

    wire [`CFG_WIDTH-1:0] config_block [0:1];
    wire [1:0]            config_arrived;
    wire [`CFG_WIDTH-1:0] config_data  [0:1];
    reg  [`CFG_WIDTH-1:0] config_held  [0:1];

    assign config_sent = config_pending & config_ready;

    generate
        for (g = 0; g < 2; g = g + 1) begin : crossing
            assign config_block[g] = {
                2'd0,
                generation[g],
                seg_box_min[g],
                dilate_window[g],
                median_votes[g],
                median_window[g],
                seg_threshold[g],
                seg_distance[g],
                fit_inliers_min[g],
                fit_pairs_min[g],
                fit_inlier_threshold[g],
                fit_area_min[g],
                fit_hypotheses[g],
                fit_seed[g],
                uniqueness[g],
                texture_min[g]
            };

            mtd_handshake #(.WIDTH(`CFG_WIDTH)) handshake (
                .src_clk   (clk),
                .src_reset (crossing_reset),
                .src_valid (config_pending[g]),
                .src_ready (config_ready[g]),
                .src_data  (config_block[g]),
                .dst_clk   (pix_clk),
                .dst_reset (pix_reset),
                .dst_valid (config_arrived[g]),
                .dst_data  (config_data[g])
            );

            always @(posedge pix_clk or posedge pix_reset)
                if (pix_reset)
                    config_held[g] <= {`CFG_WIDTH{1'b0}};
                else if (config_arrived[g])
                    config_held[g] <= config_data[g];
        end
    endgenerate

    assign config0 = config_held[0];
    assign config1 = config_held[1];


endmodule

`default_nettype wire
