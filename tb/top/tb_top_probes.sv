// ---------------------------------------------------------------------------
// tb_top_probes.sv   FIFO fill, SDRAM traffic and fetch probes
// ---------------------------------------------------------------------------
`timescale 1ps / 1ps
`default_nettype none

// Counters are updated in order inside each edge, and the file holds
// every probe module.
/* verilator lint_off BLKSEQ */
/* verilator lint_off DECLFILENAME */

// Each probe reports to the statistics of the testbench through DPI calls.
// Calls are made only when a peak grows, a word is lost, a fetch is granted
// or a traffic bin closes, so the probes cost little simulation time.

// ===========================================================================
// FIFO fill and overrun
// ===========================================================================
// level is the true fill, taken from both pointers, which is exact in
// simulation even across clock domains. A write while full is a lost word
// for every FIFO probed here, because no writer waits on the full flag.

module tb_probe_fifo #(
    parameter integer LEVEL_BITS = 5,
    parameter integer DEPTH      = 16
) (
    input  wire                  clk,
    input  wire                  reset,
    input  wire                  write,
    input  wire                  full,
    input  wire [LEVEL_BITS-1:0] level
);
    import "DPI-C" function int  tb_stats_fifo(input string name, input int depth);
    import "DPI-C" function void tb_stats_fifo_peak(input int id, input int level, input longint at);
    import "DPI-C" function void tb_stats_fifo_overrun(input int id, input longint at);

    integer id;
    integer peak;

    initial begin
        id   = tb_stats_fifo($sformatf("%m"), DEPTH);
        peak = 0;
    end

    always @(posedge clk)
        if (!reset) begin
            if ({{(32 - LEVEL_BITS){1'b0}}, level} > peak) begin
                peak = {{(32 - LEVEL_BITS){1'b0}}, level};
                tb_stats_fifo_peak(id, peak, $time);
            end
            if (write && full)
                tb_stats_fifo_overrun(id, $time);
        end
endmodule

// ===========================================================================
// SDRAM traffic at the arbiter
// ===========================================================================
// Counts are summed over bins of 1,024 system clocks. A clock is busy when
// the arbiter holds a command for the controller or a data word moves.

module tb_probe_traffic (
    input  wire       clk,
    input  wire       reset,
    input  wire [1:0] write_burst_pop,
    input  wire [2:0] read_request_pop,
    input  wire [1:0] write_word_pop,
    input  wire [2:0] read_data_push,
    input  wire       command_waiting
);
    import "DPI-C" function void tb_stats_traffic(input longint at, input int cycles, input int busy,
                                                  input int waiting, input int write_words, input int read_words,
                                                  input int camera0, input int camera1, input int video,
                                                  input int segment0, input int segment1);

    integer cycles, busy, waiting, write_words, read_words;
    integer camera0, camera1, video, segment0, segment1;

    initial begin
        cycles      = 0;
        busy        = 0;
        waiting     = 0;
        write_words = 0;
        read_words  = 0;
        camera0     = 0;
        camera1     = 0;
        video       = 0;
        segment0    = 0;
        segment1    = 0;
    end

    wire word_moves = (|write_word_pop) || (|read_data_push);

    always @(posedge clk) begin
        if (!reset) begin
            cycles      = cycles + 1;
            busy        = busy + ((command_waiting || word_moves) ? 1 : 0);
            waiting     = waiting + (command_waiting ? 1 : 0);
            write_words = write_words + (|write_word_pop ? 1 : 0);
            read_words  = read_words + (|read_data_push ? 1 : 0);
            camera0     = camera0 + (write_burst_pop[0] ? 1 : 0);
            camera1     = camera1 + (write_burst_pop[1] ? 1 : 0);
            video       = video + (read_request_pop[0] ? 1 : 0);
            segment0    = segment0 + (read_request_pop[1] ? 1 : 0);
            segment1    = segment1 + (read_request_pop[2] ? 1 : 0);
        end
        if (cycles == 1024 || (reset && cycles != 0)) begin
            tb_stats_traffic($time, cycles, busy, waiting, write_words, read_words, camera0, camera1, video,
                             segment0, segment1);
            cycles      = 0;
            busy        = 0;
            waiting     = 0;
            write_words = 0;
            read_words  = 0;
            camera0     = 0;
            camera1     = 0;
            video       = 0;
            segment0    = 0;
            segment1    = 0;
        end
    end
endmodule

// ===========================================================================
// SDRAM commands and data at the pins
// ===========================================================================

module tb_probe_sdram (
    input  wire    clk,
    input  integer activates,
    input  integer reads,
    input  integer writes,
    input  integer refreshes,
    input  integer read_beats,
    input  integer write_beats
);
    import "DPI-C" function void tb_stats_sdram(input longint at, input int activates, input int reads,
                                                input int writes, input int refreshes, input int read_beats,
                                                input int write_beats);

    integer edges;

    initial edges = 0;

    always @(posedge clk) begin
        edges = edges + 1;
        if (edges == 1024) begin
            edges = 0;
            tb_stats_sdram($time, activates, reads, writes, refreshes, read_beats, write_beats);
        end
    end
endmodule

// ===========================================================================
// Segmenter fetches by stream
// ===========================================================================
// kind 0 is frame i, kinds 1 and 2 the two references.

module tb_probe_fetch (
    input  wire clk,
    input  wire reset,
    input  wire grant,
    input  wire frame_first,
    input  wire fetch1_first
);
    import "DPI-C" function int  tb_stats_fetcher(input string name);
    import "DPI-C" function void tb_stats_fetch(input int id, input int kind, input longint at);

    integer id;

    initial id = tb_stats_fetcher($sformatf("%m"));

    always @(posedge clk)
        if (!reset && grant)
            tb_stats_fetch(id, frame_first ? 0 : fetch1_first ? 1 : 2, $time);
endmodule

// ===========================================================================
// Video underflow and shown frames
// ===========================================================================

module tb_probe_video (
    input  wire        clk,
    input  wire        reset,
    input  wire        frame_end,
    input  wire        showing,
    input  wire [15:0] underflow_count
);
    import "DPI-C" function void tb_stats_video(input longint at, input int shown, input int underflows);

    reg [15:0] seen;

    initial seen = 16'd0;

    // A frame is reported at the end of its last active line, when the
    // reader takes the next one.
    always @(posedge clk)
        if (reset) begin
            seen <= 16'd0;
        end else if (frame_end) begin
            tb_stats_video($time, showing ? 1 : 0, {16'd0, underflow_count - seen});
            seen <= underflow_count;
        end
endmodule

// ===========================================================================
// First clock after a reset
// ===========================================================================
// Reports what a port is offered and what it takes at the first clock edge
// after its reset ends. A port of kind 0 must take nothing in that clock,
// and a port of kind 1 is only recorded.

module tb_probe_first_cycle #(
    parameter integer KIND = 0
) (
    input  wire clk,
    input  wire reset,
    input  wire offered,
    input  wire taken
);
    import "DPI-C" function int  tb_port_register(input string name, input int kind);
    import "DPI-C" function void tb_port_first(input int id, input longint at, input int offered, input int taken);

    integer id;
    reg     held;

    initial begin
        id   = tb_port_register($sformatf("%m"), KIND);
        held = 1'b1;
    end

    always @(posedge clk) begin
        if (held && !reset)
            tb_port_first(id, $time, offered ? 1 : 0, taken ? 1 : 0);
        held <= reset;
    end
endmodule

// Both sides of a crossing in one probe with one block, because Verilator
// 5.046 stops with an internal error when two probes that call the
// testbench are bound into one FIFO.
module tb_probe_first_sides (
    input  wire clk_a,
    input  wire reset_a,
    input  wire offered_a,
    input  wire taken_a,
    input  wire clk_b,
    input  wire reset_b,
    input  wire offered_b,
    input  wire taken_b
);
    import "DPI-C" function int  tb_port_register(input string name, input int kind);
    import "DPI-C" function void tb_port_first(input int id, input longint at, input int offered, input int taken);

    integer id_a;
    integer id_b;
    reg     held_a;
    reg     held_b;
    reg     level_a;
    reg     level_b;

    initial begin
        id_a    = tb_port_register($sformatf("%m.a"), 0);
        id_b    = tb_port_register($sformatf("%m.b"), 0);
        held_a  = 1'b1;
        held_b  = 1'b1;
        level_a = 1'b0;
        level_b = 1'b0;
    end

    always @(posedge clk_a or posedge clk_b) begin
        if (clk_a && !level_a) begin
            if (held_a && !reset_a)
                tb_port_first(id_a, $time, offered_a ? 1 : 0, taken_a ? 1 : 0);
            held_a = reset_a;
        end
        if (clk_b && !level_b) begin
            if (held_b && !reset_b)
                tb_port_first(id_b, $time, offered_b ? 1 : 0, taken_b ? 1 : 0);
            held_b = reset_b;
        end
        level_a = clk_a;
        level_b = clk_b;
    end

    always @(negedge clk_a)
        level_a = 1'b0;

    always @(negedge clk_b)
        level_b = 1'b0;
endmodule

// ===========================================================================
// Bindings
// ===========================================================================
// The synthesized netlist keeps none of these modules, so its runs bind no
// probe and have no statistics.
`ifndef TB_NETLIST

bind mtd_async_fifo tb_probe_fifo #(
    .LEVEL_BITS (DEPTH_LOG2 + 1),
    .DEPTH      (1 << DEPTH_LOG2)
) probe (
    .clk   (write_clk),
    .reset (write_reset || read_reset),
    .write (write_enable),
    .full  (write_full),
    .level (write_binary - read_binary)
);

bind mtd_video_fifo tb_probe_fifo #(
    .LEVEL_BITS (LOG2 + 1),
    .DEPTH      (1 << LOG2)
) probe (
    .clk   (clk),
    .reset (reset),
    .write (write),
    .full  (level[LOG2]),
    .level (level)
);

bind mtd_seg_front_fifo tb_probe_fifo #(
    .LEVEL_BITS (DEPTH_LOG2 + 1),
    .DEPTH      (1 << DEPTH_LOG2)
) probe (
    .clk   (clk),
    .reset (reset),
    .write (push),
    .full  (level[DEPTH_LOG2]),
    .level (level)
);

bind mtd_frame_writer tb_probe_fifo #(
    .LEVEL_BITS (2),
    .DEPTH      (int'(QUEUE_LIMIT))
) probe (
    .clk   (clk),
    .reset (reset),
    .write (burst_done),
    .full  (queue_full),
    .level (queued)
);

bind mtd_eth_tx tb_probe_fifo #(
    .LEVEL_BITS (8),
    .DEPTH      (int'(MAX_WORDS))
) probe (
    .clk   (clk),
    .reset (reset),
    .write (take),
    .full  (word_count == MAX_WORDS),
    .level (word_count)
);

bind mtd_shell tb_probe_traffic traffic_probe (
    .clk              (sys_clk),
    .reset            (reset_sys),
    .write_burst_pop  (sys_write_burst_pop),
    .read_request_pop (sys_read_request_pop),
    .write_word_pop   (sys_write_word_pop),
    .read_data_push   (sys_read_data_push),
    .command_waiting  (cmd_valid)
);

bind sdram_model tb_probe_sdram probe (
    .clk         (clk),
    .activates   (activate_count),
    .reads       (read_count),
    .writes      (write_count),
    .refreshes   (refresh_total),
    .read_beats  (read_beat_count),
    .write_beats (write_beat_count)
);

bind mtd_seg_front_router tb_probe_fetch probe (
    .clk          (clk),
    .reset        (reset),
    .grant        (grant),
    .frame_first  (frame_first),
    .fetch1_first (fetch1_first)
);

bind mtd_video tb_probe_video probe (
    .clk             (clk),
    .reset           (reset),
    .frame_end       (frame_end),
    .showing         (showing),
    .underflow_count (underflow_count)
);

// first clock after a reset, every crossing side and the ports beside them
// side a is the write or source side, side b the read or destination side
bind mtd_async_fifo tb_probe_first_sides first (
    .clk_a (write_clk), .reset_a (write_reset), .offered_a (write_enable), .taken_a (write_enable && !write_full),
    .clk_b (read_clk),  .reset_b (read_reset),  .offered_b (read_enable),  .taken_b (read_enable && !read_empty)
);

bind mtd_handshake tb_probe_first_sides first (
    .clk_a (src_clk), .reset_a (src_reset), .offered_a (src_valid), .taken_a (load),
    .clk_b (dst_clk), .reset_b (dst_reset),
    .offered_b (request_dst != acknowledge), .taken_b (request_dst != acknowledge)
);

bind mtd_pulse_cross tb_probe_first_cycle #(.KIND(0)) first_destination (
    .clk (dst_clk), .reset (dst_reset), .offered (dst_pulse), .taken (dst_pulse)
);

bind mtd_cam_capture tb_probe_first_cycle #(.KIND(0)) first_pins (
    .clk (cam_clk), .reset (cam_pix_reset_cam), .offered (cam_hsync || cam_vsync), .taken (frame_start || line_pixel)
);

bind mtd_eth_rx tb_probe_first_cycle #(.KIND(1)) first_pins (
    .clk (eth_rx_clk), .reset (rx_reset), .offered (eth_rx_ctl), .taken (1'b0)
);

bind mtd_pair_buffer tb_probe_first_cycle #(.KIND(0)) first_pairs (
    .clk (pix_clk), .reset (pix_reset), .offered (pair_valid || frame_end || frame_start), .taken (accept_pair || closing)
);

bind mtd_sdram_write_port tb_probe_first_cycle #(.KIND(0)) first_user (
    .clk (user_clk), .reset (user_side_reset), .offered (word_valid || burst_valid), .taken (word_take || burst_take)
);

bind mtd_sdram_read_port tb_probe_first_cycle #(.KIND(0)) first_user (
    .clk (user_clk), .reset (user_reset), .offered (request_valid), .taken (request_take)
);

bind mtd_list_port tb_probe_first_sides first (
    .clk_a (pix_clk), .reset_a (pix_side_reset), .offered_a (list_valid),    .taken_a (take),
    .clk_b (sys_clk), .reset_b (sys_side_reset), .offered_b (payload_ready), .taken_b (handed)
);

// read data at the arbiter in the first clock of each read port, port 0
// being video out and ports 1 and 2 the segmenters
bind mtd_sdram_arbiter tb_probe_first_cycle #(.KIND(0)) first_read_0 (
    .clk (clk), .reset (read_port_reset[0]), .offered (read_valid && read_hit[0]),
    .taken (read_valid && read_hit[0] && !read_stale[0])
);

bind mtd_sdram_arbiter tb_probe_first_cycle #(.KIND(0)) first_read_1 (
    .clk (clk), .reset (read_port_reset[1]), .offered (read_valid && read_hit[1]),
    .taken (read_valid && read_hit[1] && !read_stale[1])
);

bind mtd_sdram_arbiter tb_probe_first_cycle #(.KIND(0)) first_read_2 (
    .clk (clk), .reset (read_port_reset[2]), .offered (read_valid && read_hit[2]),
    .taken (read_valid && read_hit[2] && !read_stale[2])
);

bind mtd_regbus tb_probe_first_cycle #(.KIND(1)) first_access (
    .clk (clk), .reset (reset), .offered (bus_valid), .taken (bus_valid && bus_ready)
);

bind mtd_sdram_ctrl tb_probe_first_cycle #(.KIND(1)) first_command (
    .clk (clk), .reset (reset), .offered (cmd_valid), .taken (cmd_valid && cmd_ready)
);

`endif

/* verilator lint_on DECLFILENAME */
/* verilator lint_on BLKSEQ */
`default_nettype wire
