// ---------------------------------------------------------------------------
// mtd_sdram_write_port.v   SDRAM write port crossing into sys_clk
// ---------------------------------------------------------------------------
`default_nettype none
`include "mtd_defs.vh"

module mtd_sdram_write_port #(
    parameter DATA_DEPTH_LOG2    = 9,
    parameter REQUEST_DEPTH_LOG2 = 4
) (
    // user side
    input  wire        user_clk,
    input  wire        user_reset,
    input  wire        word_valid,
    output wire        word_ready,
    input  wire [31:0] word_data,
    input  wire        burst_valid,
    output wire        burst_ready,
    input  wire [18:0] burst_address,

    // sys side
    input  wire        sys_clk,
    input  wire        sys_reset,
    input  wire        sys_memory_reset,
    output wire        sys_burst_valid,
    output wire [18:0] sys_burst_address,
    input  wire        sys_burst_pop,
    output reg         sys_word_valid,
    output wire [31:0] sys_word_data,
    input  wire        sys_word_pop,
    output reg  [15:0] sys_bursts_discarded
);

    localparam LEVEL_BITS = DATA_DEPTH_LOG2 + 1;
    localparam [LEVEL_BITS-1:0] BURST_WORDS = 16;

    // ========================================================================
    // Crossing reset
    // ========================================================================
    // A reset of either side first drains the bursts that the arbiter has
    // already granted, so every granted burst reaches the SDRAM whole. The
    // sys side then clears both FIFOs together and counts the bursts that
    // were still in them. The user side refuses transfers from the start of
    // the reset until the clear is over, so nothing it takes is lost to the
    // clear. A reset of the SDRAM (sys_memory_reset) drops the granted
    // bursts too, and its clear is not counted. As at every crossing, both
    // sides must be reset from the OR of the raw resets of both domains.
    //
    // The clear lasts eight clocks. The user side clears its FIFO pointers
    // synchronously, up to two user clocks after clear_sys rises, and the
    // cleared pointer must then pass the two synchronizer stages of the sys
    // side before its clear ends.
    localparam [3:0] SETTLE_LAST = 4'd3;
    localparam [3:0] CLEAR_FIRST = 4'd4;
    localparam [3:0] CLEAR_LAST  = 4'd11;
    localparam [3:0] OPEN        = 4'd13;

    reg  [LEVEL_BITS-1:0] words_owed;
    reg  [3:0]            phase;
    /* verilator lint_off SYNCASYNCNET */ // also the FIFOs' synchronous read clear
    reg                   clear_sys;
    /* verilator lint_on SYNCASYNCNET */
    reg                   hold_sys;
    reg                   open_sys;
    reg                   memory_was_reset;
    wire [LEVEL_BITS-1:0] data_level;

    wire       drained    = (words_owed == {LEVEL_BITS{1'b0}}) && !sys_burst_pop;
    wire [3:0] phase_next = (phase == OPEN)                   ? OPEN
                          : (phase <= SETTLE_LAST && !drained) ? 4'd0
                          :                                      phase + 4'd1;
    wire       clear_new  = (phase == SETTLE_LAST) && drained;

    // The flags of the next phase are decoded from the phase alone where
    // the drain cannot change them, which keeps the FIFO levels out of the
    // reset of the user side.
    wire       open_next  = (phase == OPEN) || (phase == OPEN - 4'd1);
    wire       clear_next = clear_new || ((phase >= CLEAR_FIRST) && (phase < CLEAR_LAST));

    // started bursts in the FIFO, rounding up
    // The count is registered every clock and taken at the start of the
    // clear, when the FIFOs have been still for four clocks.
    wire [LEVEL_BITS-1:0] level_round  = data_level + (BURST_WORDS - 1'b1);
    wire                  unused_round = &{1'b0, level_round[3:0]};
    reg  [LEVEL_BITS-5:0] bursts_left;

    always @(posedge sys_clk)
        bursts_left <= level_round[LEVEL_BITS-1:4];

    // The phases take the crossing reset from one sampling register and
    // clear synchronously, so the clear and the discarded count, which
    // keep the SDRAM reset, and the arbiter's valid flag see them change
    // only at clock edges.
    reg reset_seen;

    initial begin
        reset_seen = 1'b1;
        phase      = 4'd0;
        hold_sys   = 1'b1;
        open_sys   = 1'b0;
    end

    always @(posedge sys_clk)
        reset_seen <= sys_reset;

    always @(posedge sys_clk)
        if (reset_seen) begin
            phase    <= 4'd0;
            hold_sys <= 1'b1;
            open_sys <= 1'b0;
        end else begin
            phase    <= phase_next;
            hold_sys <= !open_next;
            open_sys <= open_next;
        end

    always @(posedge sys_clk or posedge sys_memory_reset)
        if (sys_memory_reset) begin
            clear_sys            <= 1'b1;
            memory_was_reset     <= 1'b1;
            sys_bursts_discarded <= 16'd0;
        end else begin
            clear_sys <= clear_next;
            if (clear_new && !memory_was_reset)
                sys_bursts_discarded <= sys_bursts_discarded
                                      + {{(16-LEVEL_BITS+4){1'b0}}, bursts_left};
            if (clear_new || phase == OPEN)
                memory_was_reset <= 1'b0;
        end

    wire user_side_reset;
    wire user_clear;

    // clear_sys lies within hold_sys, and is in the reset as well so that
    // the user side is cleared by every reset of the FIFOs' write side.
    // sys_memory_reset sets clear_sys between clock edges, so the read
    // sides of the FIFOs, which take it as a synchronous clear, can take it
    // a clock apart. The SDRAM reset holds the arbiter in that clock, and
    // the arbiter ignores their flags.
    mtd_reset_sync user_side_reset_sync (
        .clk         (user_clk),
        .async_reset (user_reset || hold_sys || clear_sys),
        .reset       (user_side_reset)
    );

    mtd_reset_sync user_clear_sync (
        .clk         (user_clk),
        .async_reset (clear_sys),
        .reset       (user_clear)
    );

    // ========================================================================
    // User side
    // ========================================================================
    // A burst request is taken only once its 16 words are in the FIFO, so
    // every request in the sys domain has its own 16 words ahead of it.
    //
    // The FIFOs' write side runs on through a reset of the user side, and
    // its pointers are cleared synchronously from a sampling register of
    // the FIFO clear. The user reset clears the readies at once, so a reset
    // of the user domain refuses transfers from its start. The hold and
    // clear of the sys side reach the readies only through the sampling
    // register of the side's reset, because the writer ahead of the port
    // does not take them. Every word and request taken is registered before
    // it is written, so the FIFO pointers see the take from one flip-flop.
    // The readies keep room for the word in that register. The room flags
    // are registered from the FIFO levels, so a level is seen a clock late,
    // and the flags leave three words free: the word written in that clock,
    // the registered one and the new one.
    localparam [LEVEL_BITS-1:0]       DATA_ROOM    = (1 << DATA_DEPTH_LOG2) - 3;
    localparam [REQUEST_DEPTH_LOG2:0] REQUEST_ROOM = (1 << REQUEST_DEPTH_LOG2) - 3;

    wire [LEVEL_BITS-1:0]         data_write_level;
    wire [REQUEST_DEPTH_LOG2:0]   request_write_level;
    reg  [LEVEL_BITS-1:0]         words_pending;
    reg                           user_open;
    reg                           data_room;
    reg                           request_room;

    reg user_reset_seen;
    reg user_clear_seen;

    initial begin
        user_reset_seen = 1'b1;
        user_clear_seen = 1'b1;
    end

    always @(posedge user_clk) begin
        user_reset_seen <= user_side_reset;
        user_clear_seen <= user_clear;
    end

    wire word_take  = word_valid && word_ready;
    wire burst_take = burst_valid && burst_ready;

    assign word_ready  = user_open && !user_reset_seen && data_room;
    assign burst_ready = user_open && !user_reset_seen && request_room && (words_pending >= BURST_WORDS);

    reg        word_write;
    reg [31:0] word_written;
    reg        burst_write;
    reg [18:0] burst_written;

    initial begin
        word_write  = 1'b0;
        burst_write = 1'b0;
    end

    always @(posedge user_clk) begin
        word_write    <= word_take;
        word_written  <= word_data;
        burst_write   <= burst_take;
        burst_written <= burst_address;
    end

    always @(posedge user_clk or posedge user_reset)
        if (user_reset) begin
            user_open     <= 1'b0;
            data_room     <= 1'b0;
            request_room  <= 1'b0;
            words_pending <= {LEVEL_BITS{1'b0}};
        end else if (user_reset_seen) begin
            user_open     <= 1'b0;
            data_room     <= 1'b0;
            request_room  <= 1'b0;
            words_pending <= {LEVEL_BITS{1'b0}};
        end else begin
            user_open     <= 1'b1;
            data_room     <= data_write_level <= DATA_ROOM;
            request_room  <= request_write_level <= REQUEST_ROOM;
            words_pending <= words_pending + {{(LEVEL_BITS-1){1'b0}}, word_take}
                                           - (burst_take ? BURST_WORDS : {LEVEL_BITS{1'b0}});
        end

    // ========================================================================
    // Crossings
    // ========================================================================
    wire data_empty;
    wire request_empty;

    /* verilator lint_off PINCONNECTEMPTY */
    mtd_async_fifo #(
        .WIDTH           (32),
        .DEPTH_LOG2      (DATA_DEPTH_LOG2),
        .OUTPUT_REGISTER (1),
        .WRITE_CLEAR     (1),
        .READ_CLEAR      (1)
    ) data_fifo (
        .write_clk    (user_clk),
        .write_reset  (user_clear_seen),
        .write_enable (word_write),
        .write_data   (word_written),
        .write_full   (),
        .write_level  (data_write_level),
        .read_clk     (sys_clk),
        .read_reset   (clear_sys),
        .read_enable  (sys_word_pop),
        .read_data    (sys_word_data),
        .read_empty   (data_empty),
        .read_level   (data_level)
    );

    mtd_async_fifo #(
        .WIDTH       (19),
        .DEPTH_LOG2  (REQUEST_DEPTH_LOG2),
        .WRITE_CLEAR (1),
        .READ_CLEAR  (1)
    ) request_fifo (
        .write_clk    (user_clk),
        .write_reset  (user_clear_seen),
        .write_enable (burst_write),
        .write_data   (burst_written),
        .write_full   (),
        .write_level  (request_write_level),
        .read_clk     (sys_clk),
        .read_reset   (clear_sys),
        .read_enable  (sys_burst_pop),
        .read_data    (sys_burst_address),
        .read_empty   (request_empty),
        .read_level   ()
    );
    /* verilator lint_on PINCONNECTEMPTY */

    // ========================================================================
    // Sys side
    // ========================================================================
    // Words owed are those of granted bursts not yet pulled. A word pop is
    // counted without looking at the FIFO flag, because the arbiter pops
    // only words of a granted burst, which are in the FIFO from the grant
    // on. The valid flag is registered and drops for the cycle after a pop,
    // so the arbiter never sees a popped request twice.
    //
    // The words beyond those owed are registered, which keeps the level
    // arithmetic out of the valid flag. A pop changes them only after two
    // clocks, so the flag stays low for the two clocks after a pop.
    //
    // The word data passes the output register of the block RAM, so it
    // shows the word that was popped in the clock before.
    reg  [LEVEL_BITS-1:0] words_spare;
    reg                   popped;

    always @(posedge sys_clk or posedge sys_memory_reset)
        if (sys_memory_reset)
            words_owed <= {LEVEL_BITS{1'b0}};
        else
            words_owed <= words_owed + (sys_burst_pop ? BURST_WORDS : {LEVEL_BITS{1'b0}})
                                     - {{(LEVEL_BITS-1){1'b0}}, sys_word_pop};

    always @(posedge sys_clk)
        words_spare <= data_level - words_owed;

    initial
        popped = 1'b0;

    always @(posedge sys_clk)
        popped <= sys_burst_pop;

    // The arbiter runs on through a reset of the port, so the offer has no
    // port reset and is masked from the clock in which the sampled reset
    // is seen. Only a burst granted in the clock of the assertion is then
    // owed and drained like any other.
    reg burst_offer;

    initial
        burst_offer = 1'b0;

    always @(posedge sys_clk)
        burst_offer <= open_sys && !reset_seen && !request_empty && !sys_burst_pop && !popped
                    && (words_spare >= BURST_WORDS);

    assign sys_burst_valid = burst_offer && !reset_seen;

    // The word flag reaches the arbiter from a register, because a clear
    // of the FIFOs sets the empty flag between clock edges. The arbiter
    // pulls only words of granted bursts, which are in the FIFO a clock
    // before the first pull, and a clear starts only after they have all
    // been pulled.
    initial
        sys_word_valid = 1'b0;

    always @(posedge sys_clk)
        sys_word_valid <= !data_empty;

endmodule

`default_nettype wire
