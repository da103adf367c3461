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
    output reg         sys_burst_valid,
    output wire [18:0] sys_burst_address,
    input  wire        sys_burst_pop,
    output wire        sys_word_valid,
    output wire [31:0] sys_word_data,
    input  wire        sys_word_pop,
    output wire        sys_port_reset
);

    localparam LEVEL_BITS = DATA_DEPTH_LOG2 + 1;
    localparam [LEVEL_BITS-1:0] BURST_WORDS = 16;

    // ========================================================================
    // User side
    // ========================================================================
    // A burst request is taken only once its 16 words are in the FIFO, so
    // every request in the sys domain has its own 16 words ahead of it.
    wire                  data_full;
    wire                  request_full;
    reg  [LEVEL_BITS-1:0] words_pending;

    wire word_take  = word_valid && word_ready;
    wire burst_take = burst_valid && burst_ready;

    assign word_ready  = !data_full;
    assign burst_ready = !request_full && !user_reset && (words_pending >= BURST_WORDS);

    always @(posedge user_clk or posedge user_reset)
        if (user_reset)
            words_pending <= {LEVEL_BITS{1'b0}};
        else
            words_pending <= words_pending + {{(LEVEL_BITS-1){1'b0}}, word_take}
                                           - (burst_take ? BURST_WORDS : {LEVEL_BITS{1'b0}});

    // ========================================================================
    // Crossings
    // ========================================================================
    wire                  data_empty;
    wire [LEVEL_BITS-1:0] data_level;
    wire                  request_empty;

    /* verilator lint_off PINCONNECTEMPTY */
    mtd_async_fifo #(
        .WIDTH      (32),
        .DEPTH_LOG2 (DATA_DEPTH_LOG2)
    ) data_fifo (
        .write_clk    (user_clk),
        .write_reset  (user_reset),
        .write_enable (word_take),
        .write_data   (word_data),
        .write_full   (data_full),
        .write_level  (),
        .read_clk     (sys_clk),
        .read_reset   (sys_reset),
        .read_enable  (sys_word_pop),
        .read_data    (sys_word_data),
        .read_empty   (data_empty),
        .read_level   (data_level)
    );

    mtd_async_fifo #(
        .WIDTH      (19),
        .DEPTH_LOG2 (REQUEST_DEPTH_LOG2)
    ) request_fifo (
        .write_clk    (user_clk),
        .write_reset  (user_reset),
        .write_enable (burst_take),
        .write_data   (burst_address),
        .write_full   (request_full),
        .write_level  (),
        .read_clk     (sys_clk),
        .read_reset   (sys_reset),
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
    reg  [LEVEL_BITS-1:0] words_owed;

    always @(posedge sys_clk or posedge sys_reset)
        if (sys_reset) begin
            words_owed      <= {LEVEL_BITS{1'b0}};
            sys_burst_valid <= 1'b0;
        end else begin
            words_owed <= words_owed + (sys_burst_pop ? BURST_WORDS : {LEVEL_BITS{1'b0}})
                                     - {{(LEVEL_BITS-1){1'b0}}, sys_word_pop};
            sys_burst_valid <= !request_empty && !sys_burst_pop
                            && ({1'b0, data_level} >= {1'b0, words_owed} + {1'b0, BURST_WORDS});
        end

    assign sys_word_valid = !data_empty;
    assign sys_port_reset = sys_reset;

endmodule

`default_nettype wire
