// ---------------------------------------------------------------------------
// mtd_pair_buffer.v   two point-pair banks between matcher and fitter
// ---------------------------------------------------------------------------
`default_nettype none
`include "mtd_defs.vh"

module mtd_pair_buffer #(
    parameter WIDTH  = 1920,
    parameter HEIGHT = 1080,
    parameter RANGE  = 16
) (
    input  wire                   pix_clk,
    /* verilator lint_off SYNCASYNCNET */ // also sampled for the drop count
    input  wire                   pix_reset,
    /* verilator lint_on SYNCASYNCNET */
    input  wire                   frame_start,
    input  wire [3:0]             frame_tag,
    input  wire                   pair_valid,
    input  wire [31:0]            pair_data,
    input  wire                   frame_end,
    input  wire [`BANK_WIDTH-1:0] frame_descriptor,

    input  wire                   fit_clk,
    input  wire                   fit_reset,
    output wire                   bank_valid,
    output wire [`BANK_WIDTH-1:0] bank_descriptor,
    input  wire [10:0]            read_address,
    output reg  [31:0]            read_data,
    input  wire                   bank_release,

    output reg  [15:0]            dropped_frames
);
    localparam PITCH         = 2 * RANGE + 11;
    localparam TILES_X       = WIDTH / PITCH;
    localparam TILES_Y       = HEIGHT / PITCH;
    localparam CAPACITY      = TILES_X * TILES_Y;
    localparam DEPTH         = 2 * CAPACITY;
    localparam ADDRESS_BITS  = $clog2(DEPTH);
    localparam HANDOVER_BITS = `BANK_WIDTH + 1;
    localparam RELEASE_GAP   = 4'd15;

    localparam [ADDRESS_BITS-1:0] BANK1_BASE = CAPACITY[ADDRESS_BITS-1:0];
    localparam [10:0]             FULL       = CAPACITY[10:0];


    // =======================================================================
    // Input stage
    // =======================================================================
    // Every input from the core passes one register before the handover
    // decision, so the end tag compare, the bank choice and the fill pointer
    // start at flip-flops beside the buffer and not at the matcher. All
    // inputs are delayed alike, which keeps their order.
    reg                    start_in;
    reg  [3:0]             tag_in;
    reg                    pair_in;
    reg  [31:0]            pair_word_in;
    reg                    end_in;
    reg  [`BANK_WIDTH-1:0] descriptor_in;

    always @(posedge pix_clk or posedge pix_reset)
        if (pix_reset) begin
            start_in <= 1'b0;
            pair_in  <= 1'b0;
            end_in   <= 1'b0;
        end else begin
            start_in <= frame_start;
            pair_in  <= pair_valid;
            end_in   <= frame_end;
        end

    always @(posedge pix_clk) begin
        tag_in        <= frame_tag;
        pair_word_in  <= pair_data;
        descriptor_in <= frame_descriptor;
    end

    // =======================================================================
    // Pair memory, written in pix_clk and read in fit_clk
    // =======================================================================
    reg [31:0]             memory [0:DEPTH-1];
    reg                    write_enable;
    reg [ADDRESS_BITS-1:0] write_address;
    reg [31:0]             write_data;
    wire [ADDRESS_BITS-1:0] read_base;

    always @(posedge pix_clk)
        if (write_enable)
            memory[write_address] <= write_data;

    // The offset is below CAPACITY, so at small geometries its top bits are
    // always zero and are dropped.
    wire [ADDRESS_BITS-1:0] read_offset;

    generate
        if (ADDRESS_BITS > 11) begin : wide_offset
            assign read_offset = {{(ADDRESS_BITS-11){1'b0}}, read_address};
        end else begin : narrow_offset
            wire unused_address = ^read_address;
            assign read_offset = read_address[ADDRESS_BITS-1:0];
        end
    endgenerate

    always @(posedge fit_clk)
        read_data <= memory[read_base + read_offset];

    // =======================================================================
    // Pixel side
    // =======================================================================
    reg  [1:0]              bank_held;
    reg                     fill_bank;
    reg                     release_bank;
    reg  [10:0]             fill_count;
    reg  [ADDRESS_BITS-1:0] fill_pointer;
    reg                     fill_lost;
    reg                     fill_overflow;
    reg  [1:0]              open_frames;
    reg                     mark_bad;
    reg                     handover_valid;
    reg  [HANDOVER_BITS-1:0] handover_data;
    wire                    handover_ready;
    wire                    release_pix;

    // Pairs and a frame_end count only for a frame whose start was seen
    // since the reset, so the rest of a frame in flight at the reset is
    // discarded. The next frame can start before the previous one ends,
    // so the frames open are counted, and a frame_end closes the oldest.
    // The start and its tag are registered before use, because they come
    // straight from the core stream and would otherwise lead into the
    // handover decision. A frame's first pair and its frame_end come many
    // clocks after it.
    //
    // A frame in flight at the reset ends up to 50 clocks after its eof,
    // which can be after the next frame's start, so until a frame_end is
    // taken, one whose tag is older than the first tag seen since the reset
    // closes nothing. Those frames are at most a few tags older, so the low
    // four bits of the tags decide.
    reg        start_seen;
    reg  [3:0] start_tag;
    reg        first_seen;
    reg        first_closed;
    reg  [3:0] first_tag;
    wire [3:0] end_tag    = descriptor_in[3:0];
    wire [3:0] oldest_tag = first_seen ? first_tag : start_tag;
    wire [3:0] tag_age    = end_tag - oldest_tag;
    wire       end_older  = tag_age[3];
    wire       unused_age = &{1'b0, tag_age[2:0]};
    wire       stale_end  = !(first_seen || start_seen) || (!first_closed && end_older);
    wire       frame_open = start_seen || (open_frames != 2'd0);
    wire       closing    = end_in && frame_open && !stale_end;

    always @(posedge pix_clk or posedge pix_reset)
        if (pix_reset) begin
            start_seen   <= 1'b0;
            start_tag    <= 4'd0;
            first_seen   <= 1'b0;
            first_closed <= 1'b0;
            first_tag    <= 4'd0;
        end else begin
            start_seen <= start_in;
            start_tag  <= tag_in;
            if (start_seen && !first_seen) begin
                first_seen <= 1'b1;
                first_tag  <= start_tag;
            end
            if (closing)
                first_closed <= 1'b1;
        end
    wire fill_free   = !bank_held[fill_bank];
    wire accept_pair = pair_in && frame_open && fill_free && (fill_count != FULL);
    wire [10:0] final_count = fill_count + {10'd0, accept_pair};

    // The bank goes over only when the handshake is idle; otherwise the
    // frame is counted as dropped like one that found no free bank.
    wire hand_over = closing && fill_free && !fill_lost
                     && handover_ready && !handover_valid;

    // pair writes
    always @(posedge pix_clk or posedge pix_reset)
        if (pix_reset)
            write_enable <= 1'b0;
        else
            write_enable <= accept_pair;

    always @(posedge pix_clk) begin
        write_address <= fill_pointer;
        write_data    <= pair_word_in;
    end

    // fill state
    always @(posedge pix_clk or posedge pix_reset)
        if (pix_reset) begin
            fill_bank     <= 1'b0;
            fill_count    <= 11'd0;
            fill_pointer  <= {ADDRESS_BITS{1'b0}};
            fill_lost     <= 1'b0;
            fill_overflow <= 1'b0;
            mark_bad      <= 1'b0;
        end else if (end_in) begin
            fill_count    <= 11'd0;
            fill_lost     <= 1'b0;
            fill_overflow <= 1'b0;
            if (hand_over) begin
                fill_bank    <= !fill_bank;
                fill_pointer <= fill_bank ? {ADDRESS_BITS{1'b0}} : BANK1_BASE;
                mark_bad     <= 1'b0;
            end else begin
                fill_pointer <= fill_bank ? BANK1_BASE : {ADDRESS_BITS{1'b0}};
                if (closing)
                    mark_bad <= 1'b1;
            end
        end else if (pair_in && frame_open) begin
            if (!fill_free)
                fill_lost <= 1'b1;
            else if (fill_count == FULL)
                fill_overflow <= 1'b1;
            else begin
                fill_count   <= fill_count + 11'd1;
                fill_pointer <= fill_pointer + 1'b1;
            end
        end

    // frames open
    always @(posedge pix_clk or posedge pix_reset)
        if (pix_reset)
            open_frames <= 2'd0;
        else if (start_seen && !closing && open_frames != 2'd3)
            open_frames <= open_frames + 2'd1;
        else if (closing && !start_seen)
            open_frames <= open_frames - 2'd1;

    // A frame that lost pairs, or follows a dropped one, goes over with its
    // good mark cleared so the fit chain restarts instead of composing
    // across a missing frame.
    // The data are loaded at every frame_end and only the valid follows the
    // handover decision, so the wide enable comes from a register. The
    // handshake takes the data together with the valid.
    always @(posedge pix_clk or posedge pix_reset)
        if (pix_reset) begin
            handover_valid <= 1'b0;
            handover_data  <= {HANDOVER_BITS{1'b0}};
        end else begin
            handover_valid <= hand_over;
            if (end_in) begin
                handover_data                  <= {fill_bank, descriptor_in};
                handover_data[`BANK_COUNT]     <= final_count;
                handover_data[`BANK_GOOD]      <= descriptor_in[`BANK_GOOD]
                                                  && !fill_overflow && !mark_bad
                                                  && !(pair_in && fill_count == FULL);
            end
        end

    // bank ownership
    always @(posedge pix_clk or posedge pix_reset)
        if (pix_reset) begin
            bank_held    <= 2'b00;
            release_bank <= 1'b0;
        end else begin
            if (release_pix) begin
                bank_held[release_bank] <= 1'b0;
                release_bank            <= !release_bank;
            end
            if (hand_over)
                bank_held[fill_bank] <= 1'b1;
        end

    // dropped frames
    // The drop is registered before the count, because the counter sits by
    // the register file and the handover decision by the buffer.
    //
    // The count crosses to the system clock from the shell, whose register
    // runs on through a fit reset. The count therefore takes that reset
    // from one sampling register and clears synchronously, so it changes
    // only at clock edges.
    //
    // The drop flag samples frame_end and the handover decision, which the
    // matcher and pair resets clear between clock edges, so the flag taken
    // in the clock in which a reset asserts can be wrong or metastable. It
    // passes a second register before the count, and count_clear, which
    // takes the assertion in that clock or the next, has cleared the count
    // before that flag reaches it. A drop is counted only when count_clear
    // was low as it was taken, as with one register, and the count lags the
    // frame_end by three clocks. Neither drop flag needs a reset.
    reg dropped;
    reg dropped_delayed;
    reg count_clear;

    initial begin
        count_clear     = 1'b1;
        dropped         = 1'b0;
        dropped_delayed = 1'b0;
        dropped_frames  = 16'd0;
    end

    always @(posedge pix_clk) begin
        count_clear     <= pix_reset;
        dropped         <= end_in && !hand_over;
        dropped_delayed <= dropped && !count_clear;
    end

    always @(posedge pix_clk)
        if (count_clear)
            dropped_frames <= 16'd0;
        else if (dropped_delayed && dropped_frames != 16'hFFFF)
            dropped_frames <= dropped_frames + 16'd1;

    // =======================================================================
    // Crossings
    // =======================================================================
    wire                     arrival_valid;
    wire [HANDOVER_BITS-1:0] arrival_data;
    reg                      release_pulse;

    mtd_handshake #(.WIDTH(HANDOVER_BITS)) handover (
        .src_clk   (pix_clk),
        .src_reset (pix_reset),
        .src_valid (handover_valid),
        .src_ready (handover_ready),
        .src_data  (handover_data),
        .dst_clk   (fit_clk),
        .dst_reset (fit_reset),
        .dst_valid (arrival_valid),
        .dst_data  (arrival_data)
    );

    mtd_pulse_cross release_cross (
        .src_clk   (fit_clk),
        .src_reset (fit_reset),
        .src_pulse (release_pulse),
        .dst_clk   (pix_clk),
        .dst_reset (pix_reset),
        .dst_pulse (release_pix)
    );

    // =======================================================================
    // Fit side
    // =======================================================================
    reg  [HANDOVER_BITS-1:0] queue [0:1];
    reg                      queue_head;
    reg                      queue_tail;
    reg  [1:0]               queue_count;
    reg  [1:0]               release_pending;
    reg  [3:0]               release_gap;

    wire [HANDOVER_BITS-1:0] head = queue[queue_head];
    wire                     pop  = bank_release && (queue_count != 2'd0);

    assign bank_valid      = (queue_count != 2'd0);
    assign bank_descriptor = head[`BANK_WIDTH-1:0];
    assign read_base       = head[`BANK_WIDTH] ? BANK1_BASE : {ADDRESS_BITS{1'b0}};

    always @(posedge fit_clk)
        if (arrival_valid)
            queue[queue_tail] <= arrival_data;

    always @(posedge fit_clk or posedge fit_reset)
        if (fit_reset) begin
            queue_head  <= 1'b0;
            queue_tail  <= 1'b0;
            queue_count <= 2'd0;
        end else begin
            if (arrival_valid)
                queue_tail <= !queue_tail;
            if (pop)
                queue_head <= !queue_head;
            queue_count <= queue_count + {1'b0, arrival_valid} - {1'b0, pop};
        end

    // Releases are spaced by RELEASE_GAP fit clocks so that two in quick
    // succession never merge in the toggle crossing.
    always @(posedge fit_clk or posedge fit_reset)
        if (fit_reset) begin
            release_pending <= 2'd0;
            release_gap     <= 4'd0;
            release_pulse   <= 1'b0;
        end else begin
            release_pulse <= 1'b0;
            if (release_gap != 4'd0)
                release_gap <= release_gap - 4'd1;
            if (release_pending != 2'd0 && release_gap == 4'd0) begin
                release_pulse   <= 1'b1;
                release_gap     <= RELEASE_GAP;
                release_pending <= release_pending - 2'd1 + {1'b0, pop};
            end else
                release_pending <= release_pending + {1'b0, pop};
        end
endmodule

`default_nettype wire
