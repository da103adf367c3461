// ---------------------------------------------------------------------------
// mtd_cdc.v   clock-domain crossing primitives
// ---------------------------------------------------------------------------
`default_nettype none

// ===========================================================================
// Reset synchronizer
// ===========================================================================
// Asserts asynchronously and releases after two clocks of the domain. A
// crossing resets each of its sides from the OR of both raw resets, so both
// sides enter reset together and neither leaves it while the other is held.

module mtd_reset_sync (
    input  wire clk,
    input  wire async_reset,
    output wire reset
);
    // The stages power up set, so every domain starts in reset even when
    // its raw reset is already high at configuration and has no edge.
    (* keep *) reg [1:0] stages = 2'b11;

    always @(posedge clk or posedge async_reset)
        if (async_reset)
            stages <= 2'b11;
        else
            stages <= {stages[0], 1'b0};

    assign reset = stages[1];
endmodule

// ===========================================================================
// Level synchronizer
// ===========================================================================

module mtd_sync #(
    parameter WIDTH = 1
) (
    input  wire             clk,
    input  wire             reset,
    input  wire [WIDTH-1:0] in,
    output wire [WIDTH-1:0] out
);
    (* keep *) reg [WIDTH-1:0] stage1;
    (* keep *) reg [WIDTH-1:0] stage2;

    always @(posedge clk or posedge reset)
        if (reset) begin
            stage1 <= {WIDTH{1'b0}};
            stage2 <= {WIDTH{1'b0}};
        end else begin
            stage1 <= in;
            stage2 <= stage1;
        end

    assign out = stage2;
endmodule

// ===========================================================================
// Pulse crossing by toggle
// ===========================================================================
// Pulses closer together than three destination clocks plus three source
// clocks merge. Users space their events wider than that.

module mtd_pulse_cross (
    input  wire src_clk,
    input  wire src_reset,
    input  wire src_pulse,
    input  wire dst_clk,
    input  wire dst_reset,
    output wire dst_pulse
);
    reg  src_toggle;
    reg  dst_last;
    wire dst_toggle;

    always @(posedge src_clk or posedge src_reset)
        if (src_reset)
            src_toggle <= 1'b0;
        else if (src_pulse)
            src_toggle <= ~src_toggle;

    mtd_sync sync_toggle (
        .clk   (dst_clk),
        .reset (dst_reset),
        .in    (src_toggle),
        .out   (dst_toggle)
    );

    always @(posedge dst_clk or posedge dst_reset)
        if (dst_reset)
            dst_last <= 1'b0;
        else
            dst_last <= dst_toggle;

    assign dst_pulse = dst_toggle ^ dst_last;
endmodule

// ===========================================================================
// Held-data handshake
// ===========================================================================
// The source holds data from src_valid until src_ready returns. The data
// register is loaded before the request toggles and stays stable until the
// acknowledge comes back, so the destination samples settled data.

module mtd_handshake #(
    parameter WIDTH = 32
) (
    input  wire             src_clk,
    input  wire             src_reset,
    input  wire             src_valid,
    output wire             src_ready,
    input  wire [WIDTH-1:0] src_data,

    input  wire             dst_clk,
    input  wire             dst_reset,
    output reg              dst_valid,
    output reg  [WIDTH-1:0] dst_data
);
    reg              request;
    reg  [WIDTH-1:0] held;
    reg              acknowledge;
    wire             request_dst;
    wire             acknowledge_src;

    // source side
    assign src_ready = (request == acknowledge_src) && !src_reset;

    always @(posedge src_clk or posedge src_reset)
        if (src_reset) begin
            request <= 1'b0;
            held    <= {WIDTH{1'b0}};
        end else if (src_valid && src_ready) begin
            held    <= src_data;
            request <= ~request;
        end

    mtd_sync sync_acknowledge (
        .clk   (src_clk),
        .reset (src_reset),
        .in    (acknowledge),
        .out   (acknowledge_src)
    );

    // destination side
    mtd_sync sync_request (
        .clk   (dst_clk),
        .reset (dst_reset),
        .in    (request),
        .out   (request_dst)
    );

    always @(posedge dst_clk or posedge dst_reset)
        if (dst_reset) begin
            acknowledge <= 1'b0;
            dst_valid   <= 1'b0;
            dst_data    <= {WIDTH{1'b0}};
        end else begin
            dst_valid <= 1'b0;
            if (request_dst != acknowledge) begin
                dst_data    <= held;
                dst_valid   <= 1'b1;
                acknowledge <= request_dst;
            end
        end
endmodule

// ===========================================================================
// Dual-clock FIFO with gray pointers
// ===========================================================================
// Both sides must be reset from the OR of the two raw domain resets through
// their own mtd_reset_sync. The routed skew between the bits of each gray
// pointer must stay below one source clock period.

module mtd_async_fifo #(
    parameter WIDTH      = 32,
    parameter DEPTH_LOG2 = 9
) (
    input  wire                  write_clk,
    input  wire                  write_reset,
    input  wire                  write_enable,
    input  wire [WIDTH-1:0]      write_data,
    output wire                  write_full,
    output wire [DEPTH_LOG2:0]   write_level,

    input  wire                  read_clk,
    input  wire                  read_reset,
    input  wire                  read_enable,
    output wire [WIDTH-1:0]      read_data,
    output wire                  read_empty,
    output wire [DEPTH_LOG2:0]   read_level
);
    localparam DEPTH = 1 << DEPTH_LOG2;

    reg  [WIDTH-1:0]      memory [0:DEPTH-1];
    reg  [DEPTH_LOG2:0]   write_binary;
    reg  [DEPTH_LOG2:0]   write_gray;
    reg  [DEPTH_LOG2:0]   read_binary;
    reg  [DEPTH_LOG2:0]   read_gray;
    reg  [WIDTH-1:0]      read_word;
    wire [DEPTH_LOG2:0]   read_gray_w;
    wire [DEPTH_LOG2:0]   write_gray_r;

    function [DEPTH_LOG2:0] to_binary(input [DEPTH_LOG2:0] gray);
        integer i;
        begin
            to_binary[DEPTH_LOG2] = gray[DEPTH_LOG2];
            for (i = DEPTH_LOG2 - 1; i >= 0; i = i - 1)
                to_binary[i] = to_binary[i + 1] ^ gray[i];
        end
    endfunction

    // write side
    wire [DEPTH_LOG2:0] write_next  = write_binary + 1'b1;
    reg  [DEPTH_LOG2:0] read_seen_w;

    // The converted pointer is registered, which keeps the gray decode out
    // of the path into the RAM enables. The flag is then one clock late,
    // which only makes it conservative.
    always @(posedge write_clk or posedge write_reset)
        if (write_reset)
            read_seen_w <= 0;
        else
            read_seen_w <= to_binary(read_gray_w);

    assign write_level = write_binary - read_seen_w;
    assign write_full  = write_reset
                      || (write_binary == {~read_seen_w[DEPTH_LOG2], read_seen_w[DEPTH_LOG2-1:0]});

    always @(posedge write_clk)
        if (write_enable && !write_full)
            memory[write_binary[DEPTH_LOG2-1:0]] <= write_data;

    always @(posedge write_clk or posedge write_reset)
        if (write_reset) begin
            write_binary <= 0;
            write_gray   <= 0;
        end else if (write_enable && !write_full) begin
            write_binary <= write_next;
            write_gray   <= write_next ^ (write_next >> 1);
        end

    mtd_sync #(.WIDTH(DEPTH_LOG2 + 1)) sync_read_pointer (
        .clk   (write_clk),
        .reset (write_reset),
        .in    (read_gray),
        .out   (read_gray_w)
    );

    // read side
    wire [DEPTH_LOG2:0] read_next    = read_binary + 1'b1;
    reg  [DEPTH_LOG2:0] write_seen_r;

    always @(posedge read_clk or posedge read_reset)
        if (read_reset)
            write_seen_r <= 0;
        else
            write_seen_r <= to_binary(write_gray_r);

    wire [DEPTH_LOG2:0] read_address = (read_enable && !read_empty) ? read_next : read_binary;

    assign read_level = write_seen_r - read_binary;
    assign read_empty = read_reset || (write_seen_r == read_binary);
    assign read_data  = read_word;

    // The memory is read every clock at the address that will be current
    // next, so the registered output always shows the head word and the
    // FIFO maps to block RAM while it behaves as first-word-fall-through.
    always @(posedge read_clk)
        read_word <= memory[read_address[DEPTH_LOG2-1:0]];

    wire unused_address = read_address[DEPTH_LOG2];

    always @(posedge read_clk or posedge read_reset)
        if (read_reset) begin
            read_binary <= 0;
            read_gray   <= 0;
        end else if (read_enable && !read_empty) begin
            read_binary <= read_next;
            read_gray   <= read_next ^ (read_next >> 1);
        end

    mtd_sync #(.WIDTH(DEPTH_LOG2 + 1)) sync_write_pointer (
        .clk   (read_clk),
        .reset (read_reset),
        .in    (write_gray),
        .out   (write_gray_r)
    );
endmodule

`default_nettype wire
