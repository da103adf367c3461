// ---------------------------------------------------------------------------
// mtd_seg_front_router.v   read requests of three streams on one port
// ---------------------------------------------------------------------------
`default_nettype none

module mtd_seg_front_router (
    input  wire        clk,
    input  wire        reset,

    // Slot bases, burst address
    input  wire [18:0] frame_base,
    input  wire [18:0] reference1_base,
    input  wire [18:0] reference2_base,

    // Requesters
    input  wire        frame_valid,
    output wire        frame_ready,
    input  wire [15:0] frame_offset,

    input  wire        fetch1_valid,
    output wire        fetch1_ready,
    input  wire [15:0] fetch1_offset,
    input  wire [4:0]  fetch1_strip,
    input  wire [10:0] fetch1_row,

    input  wire        fetch2_valid,
    output wire        fetch2_ready,
    input  wire [15:0] fetch2_offset,
    input  wire [4:0]  fetch2_strip,
    input  wire [10:0] fetch2_row,

    // SDRAM read port
    output reg         read_request_valid,
    input  wire        read_request_ready,
    output reg  [18:0] read_request_address,
    input  wire        read_data_valid,
    input  wire [31:0] read_data,

    // Returned words
    output reg         frame_word_valid,
    output reg  [31:0] word_data,
    output reg         cache1_write,
    output reg         cache2_write,
    output reg  [4:0]  cache_strip,
    output reg  [10:0] cache_row,
    output reg  [3:0]  cache_word,
    output wire        fetch1_done,
    output wire        fetch2_done
);
    localparam KINDS_LOG2 = 5;
    localparam FRAME      = 2'd0;
    localparam REFERENCE1 = 2'd1;
    localparam REFERENCE2 = 2'd2;

    // ======================================================================
    // Request selection
    // ======================================================================
    // Round robin over the three streams. A kind entry is written for every
    // request when it is loaded, so the entry count bounds the bursts that
    // can still return.
    wire                kinds_room;
    reg  [1:0]          turn;

    wire slot_free = (!read_request_valid || read_request_ready) && kinds_room;

    wire frame_first = frame_valid  && (turn == FRAME      || (turn == REFERENCE1 && !fetch1_valid && !fetch2_valid) ||
                                                              (turn == REFERENCE2 && !fetch2_valid));
    wire fetch1_first = fetch1_valid && (turn == REFERENCE1 || (turn == REFERENCE2 && !fetch2_valid && !frame_valid) ||
                                                              (turn == FRAME      && !frame_valid));
    wire fetch2_first = fetch2_valid && !frame_first && !fetch1_first;

    assign frame_ready  = slot_free && frame_first;
    assign fetch1_ready = slot_free && fetch1_first;
    assign fetch2_ready = slot_free && fetch2_first;

    // Round robin always picks one of the requesters that are valid, so the
    // grant needs only their valid bits and not the choice.
    wire grant = slot_free && (frame_valid || fetch1_valid || fetch2_valid);

    reg  [17:0] kind_entry;

    always @(*)
        if (frame_first)
            kind_entry = {FRAME, 5'd0, 11'd0};
        else if (fetch1_first)
            kind_entry = {REFERENCE1, fetch1_strip, fetch1_row};
        else
            kind_entry = {REFERENCE2, fetch2_strip, fetch2_row};

    always @(posedge clk or posedge reset)
        if (reset) begin
            read_request_valid   <= 1'b0;
            read_request_address <= 19'd0;
            turn                 <= FRAME;
        end else begin
            if (read_request_valid && read_request_ready)
                read_request_valid <= 1'b0;
            if (grant) begin
                read_request_valid <= 1'b1;
                if (frame_first) begin
                    read_request_address <= frame_base | {3'd0, frame_offset};
                    turn                 <= REFERENCE1;
                end else if (fetch1_first) begin
                    read_request_address <= reference1_base | {3'd0, fetch1_offset};
                    turn                 <= REFERENCE2;
                end else begin
                    read_request_address <= reference2_base | {3'd0, fetch2_offset};
                    turn                 <= FRAME;
                end
            end
        end

    // ======================================================================
    // Request kinds, in port order
    // ======================================================================
    wire        kinds_valid;
    wire [17:0] kinds_data;
    reg  [3:0]  word;

    /* verilator lint_off PINCONNECTEMPTY */ // the registered room flag replaces the level
    mtd_seg_front_fifo #(.WIDTH(18), .DEPTH_LOG2(KINDS_LOG2), .SPARE(1)) kinds (
        .clk       (clk),
        .reset     (reset),
        .push      (grant),
        .push_data (kind_entry),
        .pop       (read_data_valid && word == 4'd15),
        .out_valid (kinds_valid),
        .out_data  (kinds_data),
        .level     (),
        .room      (kinds_room)
    );
    /* verilator lint_on PINCONNECTEMPTY */

    // ======================================================================
    // Returned words
    // ======================================================================
    wire [1:0] kind = kinds_data[17:16];
    reg  [1:0] kind_held;

    // A fetch is done in the clock that its last word arrives here, one
    // clock before that word is written to the cache. Its kind is taken from
    // a copy of the queue head one clock behind, which keeps the queue's RAM
    // off the done path. The head only moves after a last word, and the next
    // last word comes fifteen words later, when the copy has caught up.
    always @(posedge clk)
        kind_held <= kind;

    assign fetch1_done = read_data_valid && kind_held == REFERENCE1 && word == 4'd15;
    assign fetch2_done = read_data_valid && kind_held == REFERENCE2 && word == 4'd15;

    always @(posedge clk or posedge reset)
        if (reset) begin
            word             <= 4'd0;
            frame_word_valid <= 1'b0;
            cache1_write     <= 1'b0;
            cache2_write     <= 1'b0;
        end else begin
            if (read_data_valid)
                word <= word + 4'd1;
            frame_word_valid <= read_data_valid && kind == FRAME;
            cache1_write     <= read_data_valid && kind == REFERENCE1;
            cache2_write     <= read_data_valid && kind == REFERENCE2;
        end

    always @(posedge clk) begin
        word_data   <= read_data;
        cache_strip <= kinds_data[15:11];
        cache_row   <= kinds_data[10:0];
        cache_word  <= word;
    end

`ifndef SYNTHESIS
    // The read data delay of the channel clears its valid bits at the first
    // clock of a reset, while the router clears at once. A word in that
    // clock meets the router in reset and is dropped, so it is not checked.
    always @(posedge clk)
        if (!reset && read_data_valid && !kinds_valid)
            $display("ERROR %m: read data with no request outstanding at %0t", $time);
`endif
endmodule

`default_nettype wire
