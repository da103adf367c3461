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
    // Domain reset pulses
    // =======================================================================
    // A domain reset written through the registers lasts until the next
    // write of the register or 1,024 system clocks, whichever comes first,
    // so a reset of the receive domain can never cut off the register
    // access that would have to end it.

    reg [9:0] reset_timer [0:5];
    integer   d;

    always @(posedge clk)
        if (reset)
            for (d = 0; d < 6; d = d + 1)
                reset_timer[d] <= 10'd0;
        else
            for (d = 0; d < 6; d = d + 1)
                if (bus_valid && bus_write && bus_address == 16'h000C)
                    reset_timer[d] <= bus_write_data[d] ? 10'd1023 : 10'd0;
                else if (reset_timer[d] != 10'd0)
                    reset_timer[d] <= reset_timer[d] - 10'd1;

    genvar r;
    generate
        for (r = 0; r < 6; r = r + 1) begin : hold
            assign domain_reset_hold[r] = (reset_timer[r] != 10'd0);
        end
    endgenerate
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
        hypotheses = value < 32'd1024 ? 16'd1024 : value > 32'd65535 ? 16'hFFFF : value[15:0];
    endfunction

    function [2:0] distance(input [31:0] value);
        distance = value < 32'd1 ? 3'd1 : value > 32'd4 ? 3'd4 : value[2:0];
    endfunction

    // =======================================================================
    // Decode
    // =======================================================================

    wire [7:0]  offset        = bus_address[7:0];
    wire        global_space  = (bus_address[15:8] == 8'd0);
    wire        in_channel    = (bus_address[15:10] == 6'd0) && (bus_address[9:8] != 2'b00) && (bus_address[9:8] != 2'b11);
    wire        index         = (bus_address[9:8] == 2'b10);

    assign bus_ready = !reset;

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
            bus_done               <= 1'b0;
            bus_read_data          <= 32'd0;
            bus_status             <= 2'd0;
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
            bus_done          <= 1'b0;
            geometry_valid0   <= 1'b0;
            geometry_valid1   <= 1'b0;

            // hardware events win over a clear in the same clock
            events <= events | event_set;

            if (config_sent[0])
                config_pending[0] <= 1'b0;
            if (config_sent[1])
                config_pending[1] <= 1'b0;

            // a reset of the crossing loses the block on the pixel side
            if (crossing_reset)
                config_pending <= 2'b11;

            if (bus_valid) begin
                bus_done      <= 1'b1;
                bus_status    <= 2'd0;
                bus_read_data <= 32'd0;

                if (global_space) begin
                    case (offset)
                        8'h00: bus_read_data <= 32'h4E4D5444;
                        8'h04: bus_read_data <= {variant_id, channel_count, 16'h0001};
                        8'h08: begin
                            bus_read_data <= {29'd0, control_register};
                            if (bus_write) control_register <= bus_write_data[2:0];
                        end
                        8'h0C: begin
                            bus_read_data <= {26'd0, domain_reset_hold};
                            // The request stays set until the reset it asks
                            // for clears it, because the clock that stretches
                            // it runs at a fifth of this one.
                            if (bus_write && bus_write_data[8])
                                sys_reset_request <= 1'b1;
                        end
                        8'h10: begin
                            bus_read_data <= status_period_register;
                            if (bus_write) status_period_register <= bus_write_data;
                        end
                        8'h14: begin
                            bus_read_data <= {16'd0, local_mac_high};
                            if (bus_write) local_mac_high <= bus_write_data[15:0];
                        end
                        8'h18: begin
                            bus_read_data <= local_mac_low;
                            if (bus_write) local_mac_low <= bus_write_data;
                        end
                        8'h1C: begin
                            bus_read_data <= local_ip_register;
                            if (bus_write) local_ip_register <= bus_write_data;
                        end
                        8'h20: begin
                            bus_read_data <= {16'd0, host_mac_high};
                            if (bus_write) host_mac_high <= bus_write_data[15:0];
                        end
                        8'h24: begin
                            bus_read_data <= host_mac_low;
                            if (bus_write) host_mac_low <= bus_write_data;
                        end
                        8'h28: begin
                            bus_read_data <= host_ip_register;
                            if (bus_write) host_ip_register <= bus_write_data;
                        end
                        8'h2C: begin
                            bus_read_data <= ports_register;
                            if (bus_write) ports_register <= bus_write_data;
                        end
                        8'h30: bus_read_data <= time_us;
                        8'h34: begin
                            bus_read_data <= scratch;
                            if (bus_write) scratch <= bus_write_data;
                        end
                        8'h38: begin
                            bus_read_data <= {29'd0, events};
                            if (bus_write) events <= (events & ~bus_write_data[2:0]) | event_set;
                        end
                        default: bus_status <= 2'd2;
                    endcase
                end else if (in_channel) begin
                    case (offset)
                        8'h00: begin
                            bus_read_data <= {21'd0, width[index]};
                            if (bus_write) width[index] <= clamp_size(bus_write_data);
                        end
                        8'h04: begin
                            bus_read_data <= {21'd0, height[index]};
                            if (bus_write) height[index] <= clamp_size(bus_write_data);
                        end
                        8'h08: begin
                            bus_read_data <= {29'd0, cam_control[index]};
                            if (bus_write) cam_control[index] <= bus_write_data[2:0];
                        end
                        8'h0C: bus_read_data <= {24'd0, index ? cam_status1 : cam_status0};
                        8'h10: begin
                            bus_read_data <= line_limit[index];
                            if (bus_write) line_limit[index] <= bus_write_data;
                        end
                        8'h14: begin
                            bus_read_data <= frame_limit[index];
                            if (bus_write) frame_limit[index] <= bus_write_data;
                        end
                        8'h18: begin
                            bus_read_data <= clock_limit[index];
                            if (bus_write) clock_limit[index] <= bus_write_data;
                        end
                        8'h1C: bus_read_data <= {16'd0, index ? frames_good1 : frames_good0};
                        8'h20: bus_read_data <= {16'd0, index ? frames_bad1 : frames_bad0};
                        8'h24: bus_read_data <= {16'd0, index ? loss_events1 : loss_events0};
                        8'h40: begin
                            bus_read_data <= {16'd0, texture_min[index]};
                            if (bus_write) texture_min[index] <= bus_write_data[15:0];
                        end
                        8'h44: begin
                            bus_read_data <= {27'd0, uniqueness[index]};
                            if (bus_write) uniqueness[index] <= clamp16(bus_write_data);
                        end
                        8'h48: begin
                            bus_read_data <= fit_seed[index];
                            if (bus_write) fit_seed[index] <= bus_write_data;
                        end
                        8'h4C: begin
                            bus_read_data <= {16'd0, fit_hypotheses[index]};
                            if (bus_write) fit_hypotheses[index] <= hypotheses(bus_write_data);
                        end
                        8'h50: begin
                            bus_read_data <= {16'd0, fit_area_min[index]};
                            if (bus_write) fit_area_min[index] <= bus_write_data[15:0];
                        end
                        8'h54: begin
                            bus_read_data <= {24'd0, fit_inlier_threshold[index]};
                            if (bus_write) fit_inlier_threshold[index] <= bus_write_data[7:0];
                        end
                        8'h58: begin
                            bus_read_data <= {21'd0, fit_pairs_min[index]};
                            if (bus_write) fit_pairs_min[index] <= bus_write_data[10:0];
                        end
                        8'h5C: begin
                            bus_read_data <= {21'd0, fit_inliers_min[index]};
                            if (bus_write) fit_inliers_min[index] <= bus_write_data[10:0];
                        end
                        8'h60: begin
                            bus_read_data <= {29'd0, seg_distance[index]};
                            if (bus_write) seg_distance[index] <= distance(bus_write_data);
                        end
                        8'h64: begin
                            bus_read_data <= {24'd0, seg_threshold[index]};
                            if (bus_write) seg_threshold[index] <= bus_write_data[7:0];
                        end
                        8'h68: begin
                            bus_read_data <= {29'd0, median_window[index]};
                            if (bus_write) median_window[index] <= window(bus_write_data);
                        end
                        8'h6C: begin
                            bus_read_data <= {26'd0, median_votes[index]};
                            if (bus_write) median_votes[index] <= votes(bus_write_data);
                        end
                        8'h70: begin
                            bus_read_data <= {28'd0, dilate_window[index]};
                            if (bus_write) dilate_window[index] <= wide_window(bus_write_data);
                        end
                        8'h74: begin
                            bus_read_data <= {21'd0, seg_box_min[index]};
                            if (bus_write) seg_box_min[index] <= bus_write_data[10:0];
                        end
                        8'h78: bus_read_data <= {24'd0, generation[index]};
                        8'h7C: bus_read_data <= {16'd0, index ? config_first_tag1 : config_first_tag0};
                        default: bus_status <= 2'd2;
                    endcase

                    if (bus_write && offset >= 8'h40 && offset <= 8'h74) begin
                        generation[index]     <= generation[index] + 8'd1;
                        config_pending[index] <= 1'b1;
                    end
                    if (bus_write && (offset == 8'h00 || offset == 8'h04)) begin
                        if (index) geometry_valid1 <= 1'b1;
                        else       geometry_valid0 <= 1'b1;
                    end
                end else begin
                    bus_status <= 2'd2;
                end
            end
        end

    // =======================================================================
    // Configuration blocks to the pixel clock
    // =======================================================================
    // A block is sent whole whenever its channel has a pending write and the
    // previous block has been taken. A write in the same clock holds the
    // send back by one clock, so the block always carries the new value.

    wire [1:0]            config_ready;
    wire [1:0]            config_sent = config_pending & config_ready & ~config_write_now;
    wire [1:0]            config_write_now;
    wire [`CFG_WIDTH-1:0] config_block [0:1];
    wire [1:0]            config_arrived;
    wire [`CFG_WIDTH-1:0] config_data  [0:1];
    reg  [`CFG_WIDTH-1:0] config_held  [0:1];

    assign config_write_now[0] = bus_valid && bus_write && in_channel && !index && offset >= 8'h40 && offset <= 8'h74;
    assign config_write_now[1] = bus_valid && bus_write && in_channel &&  index && offset >= 8'h40 && offset <= 8'h74;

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
                .src_valid (config_pending[g] && !config_write_now[g]),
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
