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
    input  wire [7:0]             cam_status0,
    input  wire [7:0]             cam_status1,
    input  wire [15:0]            frames_good0,
    input  wire [15:0]            frames_bad0,
    input  wire [15:0]            loss_events0,
    input  wire [15:0]            frames_good1,
    input  wire [15:0]            frames_bad1,
    input  wire [15:0]            loss_events1,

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
    input  wire [2:0]             event_set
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

    assign control           = control_register;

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
    reg  [7:0]  request_address;
    reg  [31:0] request_data;
    reg  [2:0]  event_set_registered;

    reg  [7:0]  cam_status_read  [0:1];
    reg  [15:0] frames_good_read [0:1];
    reg  [15:0] frames_bad_read  [0:1];
    reg  [15:0] loss_events_read [0:1];
    reg  [15:0] first_tag_read   [0:1];
    reg  [31:0] time_read;

    // The write decode and the clamps of the write rules are also taken in
    // this stage, so a register write is one enable and one value.
    // Words 12 and 15 of the global space take no write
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
    integer     w;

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
        request_write       <= bus_write;
        request_address     <= bus_address[7:0];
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
        time_read           <= time_us;
    end

    assign bus_ready = !reset;

    // =======================================================================
    // Decode
    // =======================================================================

    wire [7:0]  offset        = request_address[7:0];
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

                if (|write_hit[29:16]) begin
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
    // The read value is chosen in two registered steps. The first picks a
    // word within the global space and within each half of the channel
    // space, in the clock in which a write of the same access takes effect,
    // so a read returns the value from before that write. The second step
    // picks among the three words. No step has more than a 32-way choice.

    reg  [31:0] global_value;
    reg  [31:0] low_value;
    reg  [31:0] high_value;
    reg         global_known;
    reg         low_known;
    reg         high_known;

    always @(*) begin
        global_known = 1'b1;
        case (offset)
            8'h00:   global_value = 32'h4E4D5444;
            8'h04:   global_value = {variant_id, channel_count, 16'h0001};
            8'h08:   global_value = {29'd0, control_register};
            8'h0C:   global_value = {26'd0, domain_reset_hold};
            8'h10:   global_value = status_period_register;
            8'h14:   global_value = {16'd0, local_mac_high};
            8'h18:   global_value = local_mac_low;
            8'h1C:   global_value = local_ip_register;
            8'h20:   global_value = {16'd0, host_mac_high};
            8'h24:   global_value = host_mac_low;
            8'h28:   global_value = host_ip_register;
            8'h2C:   global_value = ports_register;
            8'h30:   global_value = time_read;
            8'h34:   global_value = scratch;
            8'h38:   global_value = {29'd0, events};
            default: begin
                global_value = 32'd0;
                global_known = 1'b0;
            end
        endcase

        low_known = 1'b1;
        case (offset)
            8'h00:   low_value = {21'd0, width[index]};
            8'h04:   low_value = {21'd0, height[index]};
            8'h08:   low_value = {29'd0, cam_control[index]};
            8'h0C:   low_value = {24'd0, cam_status_read[index]};
            8'h10:   low_value = line_limit[index];
            8'h14:   low_value = frame_limit[index];
            8'h18:   low_value = clock_limit[index];
            8'h1C:   low_value = {16'd0, frames_good_read[index]};
            8'h20:   low_value = {16'd0, frames_bad_read[index]};
            8'h24:   low_value = {16'd0, loss_events_read[index]};
            default: begin
                low_value = 32'd0;
                low_known = 1'b0;
            end
        endcase

        high_known = 1'b1;
        case (offset)
            8'h40:   high_value = {16'd0, texture_min[index]};
            8'h44:   high_value = {27'd0, uniqueness[index]};
            8'h48:   high_value = fit_seed[index];
            8'h4C:   high_value = {16'd0, fit_hypotheses[index]};
            8'h50:   high_value = {16'd0, fit_area_min[index]};
            8'h54:   high_value = {24'd0, fit_inlier_threshold[index]};
            8'h58:   high_value = {21'd0, fit_pairs_min[index]};
            8'h5C:   high_value = {21'd0, fit_inliers_min[index]};
            8'h60:   high_value = {29'd0, seg_distance[index]};
            8'h64:   high_value = {24'd0, seg_threshold[index]};
            8'h68:   high_value = {29'd0, median_window[index]};
            8'h6C:   high_value = {26'd0, median_votes[index]};
            8'h70:   high_value = {28'd0, dilate_window[index]};
            8'h74:   high_value = {21'd0, seg_box_min[index]};
            8'h78:   high_value = {24'd0, generation[index]};
            8'h7C:   high_value = {16'd0, first_tag_read[index]};
            default: begin
                high_value = 32'd0;
                high_known = 1'b0;
            end
        endcase
    end

    localparam [1:0] READ_GLOBAL = 2'd0;
    localparam [1:0] READ_LOW    = 2'd1;
    localparam [1:0] READ_HIGH   = 2'd2;
    localparam [1:0] READ_NONE   = 2'd3;

    reg         read_pending;
    reg  [1:0]  read_select;
    reg  [31:0] global_word;
    reg  [31:0] low_word;
    reg  [31:0] high_word;

    always @(posedge clk)
        if (reset) begin
            read_pending <= 1'b0;
            read_select  <= READ_NONE;
        end else begin
            read_pending <= request_valid;
            if (global_space && global_known)
                read_select <= READ_GLOBAL;
            else if (in_channel && low_known)
                read_select <= READ_LOW;
            else if (in_channel && high_known)
                read_select <= READ_HIGH;
            else
                read_select <= READ_NONE;
        end

    always @(posedge clk) begin
        global_word <= global_value;
        low_word    <= low_value;
        high_word   <= high_value;
    end

    always @(posedge clk)
        if (reset) begin
            bus_done      <= 1'b0;
            bus_read_data <= 32'd0;
            bus_status    <= 2'd0;
        end else begin
            bus_done <= read_pending;
            if (read_pending) begin
                bus_status <= (read_select == READ_NONE) ? 2'd2 : 2'd0;
                case (read_select)
                    READ_GLOBAL: bus_read_data <= global_word;
                    READ_LOW:    bus_read_data <= low_word;
                    READ_HIGH:   bus_read_data <= high_word;
                    default:     bus_read_data <= 32'd0;
                endcase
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

    genvar g;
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
