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
    input  wire [15:0]            rx_overruns,
    input  wire [15:0]            video_underflows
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
    // Request pipeline
    // =======================================================================
    // An access passes four stages: capture, decode, clamp and write. Each
    // stage starts from registers of the file, so the request stage of the
    // shell and every register it reaches may lie far apart. A write takes
    // effect four clocks after the access is taken, and the read data and
    // status are done one clock after that. A new access can be taken every
    // clock. The hardware events pass the same stages, so an event and a
    // clear taken in the same clock meet in the same write.

    // capture
    reg         capture_valid;
    reg         capture_write;
    reg  [15:0] capture_address;
    reg  [31:0] capture_data;
    reg  [2:0]  capture_events;

    always @(posedge clk or posedge reset)
        if (reset) begin
            capture_valid  <= 1'b0;
            capture_events <= 3'd0;
        end else begin
            capture_valid  <= bus_valid;
            capture_events <= event_set;
        end

    always @(posedge clk) begin
        capture_write   <= bus_write;
        capture_address <= bus_address;
        capture_data    <= bus_write_data;
    end

    // decode
    // The decode stage registers one-hot predecodes of the word for each
    // page, the high word bits apart for reads and writes, and the clamp
    // stage joins a low and a high predecode into one hit a word. Each
    // predecode feeds at most eight hits, so the hits can lie beside the
    // registers that they select.
    wire       aligned      = capture_address[1:0] == 2'b00;
    wire       write_access = capture_valid && capture_write && aligned;
    wire [2:0] page         = {capture_address[15:8] == 8'd2, capture_address[15:8] == 8'd1,
                               capture_address[15:8] == 8'd0};

    reg         decode_valid;
    reg  [2:0]  decode_events;
    reg  [1:0]  core_page;
    reg  [7:0]  word_low   [0:2];
    reg  [3:0]  write_high [0:2];
    reg  [3:0]  read_high  [0:2];
    reg         core_word;
    reg  [31:0] decode_data;
    integer     n;
    integer     r;
    integer     k;
    integer     t;

    always @(posedge clk or posedge reset)
        if (reset) begin
            decode_valid  <= 1'b0;
            decode_events <= 3'd0;
            core_page     <= 2'b00;
            for (r = 0; r < 3; r = r + 1)
                write_high[r] <= 4'd0;
        end else begin
            decode_valid  <= capture_valid;
            decode_events <= capture_events;
            core_page     <= {2{write_access}} & page[2:1];
            for (r = 0; r < 3; r = r + 1)
                for (n = 0; n < 4; n = n + 1)
                    write_high[r][n] <= write_access && page[r] && capture_address[7:5] == n[2:0];
        end

    always @(posedge clk) begin
        for (t = 0; t < 3; t = t + 1) begin
            for (k = 0; k < 8; k = k + 1)
                word_low[t][k] <= page[t] && capture_address[4:2] == k[2:0];
            for (k = 0; k < 4; k = k + 1)
                read_high[t][k] <= aligned && page[t] && capture_address[7:5] == k[2:0];
        end
        core_word   <= capture_address[7:6] == 2'b01 && capture_address[5:2] < 4'd14;
        decode_data <= capture_data;
    end

    // Ranges of the write data, tested on the high bits so that no clamp
    // needs a carry chain. The decode stage registers whether bits 31 to 13
    // are clear and, for each clamped field, where bits 12 to 0 lie in its
    // range, so each clamped bit is one LUT of these flags and its own bit.
    reg         high_clear;
    reg         size_over;
    reg         size_under;
    reg         unique_over;
    reg         hypotheses_over;
    reg         hypotheses_under;
    reg         distance_over;
    reg         distance_under;
    reg         votes_over;
    reg         votes_under;
    reg         below_4;
    reg         below_8;
    reg         pair_2;
    reg         pair_4;
    reg         quad_1;

    always @(posedge clk) begin
        high_clear       <= capture_data[31:13] == 19'd0;
        size_over        <= capture_data[12:11] != 2'd0;
        size_under       <= capture_data[10:6]  == 5'd0;
        unique_over      <= capture_data[12:5] != 8'd0 || (capture_data[4] && capture_data[3:0] != 4'd0);
        hypotheses_over  <= capture_data[12] && capture_data[11:0] != 12'd0;
        hypotheses_under <= capture_data[12:10] == 3'd0;
        distance_over    <= capture_data[12:3] != 10'd0 || (capture_data[2] && capture_data[1:0] != 2'd0);
        distance_under   <= capture_data[2:0]  == 3'd0;
        votes_over       <= capture_data[12:6] != 7'd0 || capture_data[5:0] > 6'd49;
        votes_under      <= capture_data[5:0]  == 6'd0;
        below_4          <= capture_data[12:2] == 11'd0;
        below_8          <= capture_data[12:3] == 10'd0;
        pair_2           <= capture_data[12:1] == 12'd2;
        pair_4           <= capture_data[12:1] == 12'd4;
        quad_1           <= capture_data[12:2] == 11'd1;
    end

    // clamp
    // Global words 0, 1, 12, 17 and above 19 are read-only, and channel
    // words 3, 7 to 9 and 12 to 15 as well, so their enables are never used.
    /* verilator lint_off UNUSEDSIGNAL */
    reg  [19:0] global_write;
    reg  [29:0] channel_write [0:1];
    /* verilator lint_on UNUSEDSIGNAL */
    reg  [1:0]  core_write;
    reg  [2:0]  write_events;
    reg  [31:0] write_data;
    reg         hold_set;
    reg  [10:0] write_size;
    reg  [4:0]  write_unique;
    reg  [15:0] write_hypotheses;
    reg  [2:0]  write_distance;
    reg  [2:0]  write_window;
    reg  [5:0]  write_votes;
    reg  [3:0]  write_wide;
    integer     w;

    always @(posedge clk or posedge reset)
        if (reset) begin
            global_write     <= 20'd0;
            channel_write[0] <= 30'd0;
            channel_write[1] <= 30'd0;
            core_write       <= 2'b00;
            write_events     <= 3'd0;
        end else begin
            for (w = 0; w < 20; w = w + 1)
                global_write[w] <= write_high[0][w / 8] && word_low[0][w % 8];
            for (w = 0; w < 30; w = w + 1) begin
                channel_write[0][w] <= write_high[1][w / 8] && word_low[1][w % 8];
                channel_write[1][w] <= write_high[2][w / 8] && word_low[2][w % 8];
            end
            core_write   <= core_page & {2{core_word}};
            write_events <= decode_events;
        end

    always @(posedge clk) begin
        write_data       <= decode_data;
        hold_set         <= decode_data[5:0] != 6'd0;

        write_size       <= (!high_clear || size_over) ? 11'd2047 : size_under ? 11'd64 : decode_data[10:0];
        write_unique     <= (!high_clear || unique_over) ? 5'd16 : decode_data[4:0];
        write_hypotheses <= (!high_clear || hypotheses_over) ? 16'd4096
                          : hypotheses_under ? 16'd1024 : {3'd0, decode_data[12:0]};
        write_distance   <= (!high_clear || distance_over) ? 3'd4 : distance_under ? 3'd1 : decode_data[2:0];
        write_votes      <= (!high_clear || votes_over) ? 6'd49 : votes_under ? 6'd1 : decode_data[5:0];

        // median window 3, 5 or 7 and dilation window 3 to 11, odd, rounded up
        write_window     <= {!(high_clear && below_4), !(high_clear && pair_2), 1'b1};
        write_wide       <= {!(high_clear && below_8), high_clear && quad_1,
                             !(high_clear && (pair_2 || pair_4)), 1'b1};
    end

    // read decode
    // Reads take one hit a word in the clamp stage as well, so the read
    // multiplexer is an AND-OR of register values taken at the write edge.
    // Global words above 24 do not exist and read zero.
    reg  [31:0] global_read;
    reg  [63:0] channel_read;
    reg         read_valid;
    reg         read_known;
    integer     h;

    always @(posedge clk or posedge reset)
        if (reset)
            read_valid <= 1'b0;
        else
            read_valid <= decode_valid;

    always @(posedge clk) begin
        for (h = 0; h < 32; h = h + 1)
            global_read[h] <= read_high[0][h / 8] && word_low[0][h % 8];
        for (h = 0; h < 64; h = h + 1)
            channel_read[h] <= read_high[1 + h / 32][(h / 8) % 4] && word_low[1 + h / 32][h % 8];
        read_known <= read_high[0][2:0] != 3'd0 || (read_high[0][3] && word_low[0][0])
                   || read_high[1] != 4'd0 || read_high[2] != 4'd0;
    end

    // Inputs read from other units
    // Every value read from another unit is registered on arrival, so the
    // read multiplexer starts from local registers.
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
    reg  [15:0] video_underflows_read;
    reg  [2:0]  i2c_port_reset_read;

    always @(posedge clk) begin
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
        video_underflows_read <= video_underflows;
    end

    // The port resets are registered, so a command is refused from the clock
    // after a reset reaches its master until the clock after it leaves. The
    // register has no reset of its own, because the port resets assert
    // between clock edges and it is the one register that samples them.
    initial
        i2c_port_reset_read = 3'b111;

    always @(posedge clk)
        i2c_port_reset_read <= i2c_port_reset;

    // I2C results
    // A port reset clears its master between clock edges, so a result can
    // tear in the register that first takes it. The results are therefore
    // registered twice and taken only while i2c_port_reset_read is clear. A
    // reset that asserts before the first register takes a result has set
    // i2c_port_reset_read by the time the second one hands it on, so the
    // result is dropped and the command reports the abort.
    reg  [2:0]  i2c_done_sample;
    reg  [2:0]  i2c_no_acknowledge_sample;
    reg  [23:0] i2c_read_sample;
    reg  [2:0]  i2c_done_delayed;
    reg  [2:0]  i2c_no_acknowledge_delayed;
    reg  [23:0] i2c_read_delayed;

    initial begin
        i2c_done_sample  = 3'd0;
        i2c_done_delayed = 3'd0;
    end

    always @(posedge clk) begin
        i2c_done_sample            <= i2c_done;
        i2c_no_acknowledge_sample  <= i2c_no_acknowledge;
        i2c_read_sample            <= i2c_read_byte;
        i2c_done_delayed           <= i2c_done_sample;
        i2c_no_acknowledge_delayed <= i2c_no_acknowledge_sample;
        i2c_read_delayed           <= i2c_read_sample;
    end

    wire [2:0] i2c_result = i2c_done_delayed & ~i2c_port_reset_read;

    assign bus_ready = !reset;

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
    // Every write of the register restarts the time of all six bits, so they
    // share one timer.
    reg [9:0] reset_timer;
    reg [5:0] hold;

    always @(posedge clk)
        if (reset) begin
            reset_timer <= 10'd0;
            hold        <= 6'd0;
        end else if (global_write[3]) begin
            reset_timer <= hold_set ? 10'd1023 : 10'd0;
            hold        <= write_data[5:0];
        end else if (reset_timer != 10'd0) begin
            reset_timer <= reset_timer - 10'd1;
            if (reset_timer == 10'd1)
                hold <= 6'd0;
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
    wire [2:0]  i2c_command_write = {global_write[18], channel_write[1][10], channel_write[0][10]};
    wire [2:0]  i2c_data_write    = {global_write[19], channel_write[1][11], channel_write[0][11]};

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
            events <= events | write_events;

            if (config_sent[0])
                config_pending[0] <= 1'b0;
            if (config_sent[1])
                config_pending[1] <= 1'b0;

            // a reset of the crossing loses the block on the pixel side
            if (crossing_reset)
                config_pending <= 2'b11;

            if (global_write[2])  control_register       <= write_data[2:0];
            // The request stays set until the reset it asks for clears it,
            // because the clock that stretches it runs at a fifth of this one.
            if (global_write[3] && write_data[8]) sys_reset_request <= 1'b1;
            if (global_write[4])  status_period_register <= write_data;
            if (global_write[5])  local_mac_high         <= write_data[15:0];
            if (global_write[6])  local_mac_low          <= write_data;
            if (global_write[7])  local_ip_register      <= write_data;
            if (global_write[8])  host_mac_high          <= write_data[15:0];
            if (global_write[9])  host_mac_low           <= write_data;
            if (global_write[10]) host_ip_register       <= write_data;
            if (global_write[11]) ports_register         <= write_data;
            if (global_write[13]) scratch                <= write_data;
            if (global_write[14]) events                 <= (events & ~write_data[2:0]) | write_events;
            if (global_write[15]) video_channel_register <= write_data[0];

            // I2C transactions
            // A command is taken only while its port is idle. A command to
            // a camera port whose domain is in reset starts nothing and
            // reports the abort at once.
            i2c_start <= 3'd0;
            for (p = 0; p < 3; p = p + 1) begin
                if (i2c_result[p]) begin
                    i2c_busy[p]   <= 1'b0;
                    i2c_failed[p] <= i2c_no_acknowledge_delayed[p];
                    if (i2c_command_register[p][31] && !i2c_no_acknowledge_delayed[p])
                        i2c_data_register[p] <= i2c_read_delayed[p*8 +: 8];
                end

                if (i2c_port_reset_read[p] && i2c_busy[p]) begin
                    i2c_busy[p]    <= 1'b0;
                    i2c_aborted[p] <= 1'b1;
                end

                if (i2c_command_write[p] && !i2c_busy[p]) begin
                    i2c_command_register[p] <= write_data & 32'hC07FFFFF;
                    i2c_failed[p]           <= 1'b0;
                    i2c_aborted[p]          <= i2c_port_reset_read[p];
                    i2c_busy[p]             <= !i2c_port_reset_read[p];
                    i2c_start[p]            <= !i2c_port_reset_read[p];
                end

                if (i2c_data_write[p] && !i2c_busy[p])
                    i2c_data_register[p] <= write_data[7:0];
            end

            // MDIO frames
            // The busy flag decodes its own next value, so it does not
            // share a LUT with the enable of the command register.
            if (mdio_done && mdio_command_register[28])
                mdio_data <= mdio_read_data;
            if (global_write[16] && !mdio_busy)
                mdio_command_register <= write_data & 32'h13FFFFFF;
            mdio_start <= global_write[16] && !mdio_busy;
            mdio_busy  <= mdio_busy ? !mdio_done : global_write[16];

            for (c = 0; c < 2; c = c + 1) begin
                if (channel_write[c][0])  width[c]                <= write_size;
                if (channel_write[c][1])  height[c]               <= write_size;
                if (channel_write[c][2])  cam_control[c]          <= write_data[2:0];
                if (channel_write[c][4])  line_limit[c]           <= write_data;
                if (channel_write[c][5])  frame_limit[c]          <= write_data;
                if (channel_write[c][6])  clock_limit[c]          <= write_data;
                if (channel_write[c][16]) texture_min[c]          <= write_data[15:0];
                if (channel_write[c][17]) uniqueness[c]           <= write_unique;
                if (channel_write[c][18]) fit_seed[c]             <= write_data;
                if (channel_write[c][19]) fit_hypotheses[c]       <= write_hypotheses;
                if (channel_write[c][20]) fit_area_min[c]         <= write_data[15:0];
                if (channel_write[c][21]) fit_inlier_threshold[c] <= write_data[7:0];
                if (channel_write[c][22]) fit_pairs_min[c]        <= write_data[10:0];
                if (channel_write[c][23]) fit_inliers_min[c]      <= write_data[10:0];
                if (channel_write[c][24]) seg_distance[c]         <= write_distance;
                if (channel_write[c][25]) seg_threshold[c]        <= write_data[7:0];
                if (channel_write[c][26]) median_window[c]        <= write_window;
                if (channel_write[c][27]) median_votes[c]         <= write_votes;
                if (channel_write[c][28]) dilate_window[c]        <= write_wide;
                if (channel_write[c][29]) seg_box_min[c]          <= write_data[10:0];

                if (core_write[c]) begin
                    generation[c]     <= generation[c] + 8'd1;
                    config_pending[c] <= 1'b1;
                end
            end

            if (channel_write[0][0] || channel_write[0][1])
                geometry_valid0 <= 1'b1;
            if (channel_write[1][0] || channel_write[1][1])
                geometry_valid1 <= 1'b1;
        end

    // =======================================================================
    // Read path
    // =======================================================================
    // The read hits select the value as an AND-OR of eight words a group,
    // taken at the edge at which a write of the same access would take
    // effect, so a read returns every write of the accesses before it. The
    // twelve groups are registered and joined by an OR in the output stage.

    genvar g;

    wire [1023:0] global_words = {
        224'd0,                                                     // 0x7C to 0x64
        {16'd0, video_underflows_read},                             // 0x60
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

    wire [1023:0] channel_words [0:1];

    generate
        for (g = 0; g < 2; g = g + 1) begin : read_channel
            assign channel_words[g] = {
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
        end
    endgenerate

    // groups
    // Group g holds words 8 g to 8 g + 7 of the global words, then of
    // channel 0 and of channel 1.
    wire [3071:0] all_words = {channel_words[1], channel_words[0], global_words};
    wire [95:0]   read_hit  = {channel_read, global_read};

    reg  [383:0] group_word;

    generate
        for (g = 0; g < 12; g = g + 1) begin : group
            reg [31:0] value;
            integer    j;

            always @(*) begin
                value = 32'd0;
                for (j = 0; j < 8; j = j + 1)
                    value = value | (all_words[(8*g + j)*32 +: 32] & {32{read_hit[8*g + j]}});
            end

            always @(posedge clk)
                group_word[g*32 +: 32] <= value;
        end
    endgenerate

    // output
    reg         read_pending;
    reg         read_found;
    reg  [31:0] read_word;
    integer     q;

    always @(*) begin
        read_word = 32'd0;
        for (q = 0; q < 12; q = q + 1)
            read_word = read_word | group_word[q*32 +: 32];
    end

    always @(posedge clk)
        if (reset) begin
            read_pending <= 1'b0;
            read_found   <= 1'b0;
        end else begin
            read_pending <= read_valid;
            read_found   <= read_known;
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
                bus_read_data <= read_word;
            end
        end

    // =======================================================================
    // Configuration blocks to the pixel clock
    // =======================================================================
    // A block is sent whole whenever its channel has a pending write and the
    // previous block has been taken. The handshake loads the block in the
    // clock after the send is decided, from a registered enable, so the
    // block holds every write that took effect up to that clock. A write
    // that takes effect in the clock of the decision or later leaves the
    // write pending, so the next block carries it as well.

    // The handshake's own destination register holds the block, since it
    // loads only when a block arrives and clears in a pixel reset.
    wire [`CFG_WIDTH-1:0] config_block [0:1];
    wire [`CFG_WIDTH-1:0] config_data  [0:1];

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

            /* verilator lint_off PINCONNECTEMPTY */
            mtd_handshake #(.WIDTH(`CFG_WIDTH), .LOAD_STAGE(1)) handshake (
                .src_clk   (clk),
                .src_reset (crossing_reset),
                .src_valid (config_pending[g]),
                .src_ready (config_ready[g]),
                .src_data  (config_block[g]),
                .dst_clk   (pix_clk),
                .dst_reset (pix_reset),
                .dst_valid (),
                .dst_data  (config_data[g])
            );
            /* verilator lint_on PINCONNECTEMPTY */
        end
    endgenerate

    assign config0 = config_data[0];
    assign config1 = config_data[1];


endmodule

`default_nettype wire
