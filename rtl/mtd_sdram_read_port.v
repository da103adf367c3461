// ---------------------------------------------------------------------------
// mtd_sdram_read_port.v   SDRAM read port crossing from sys_clk
// ---------------------------------------------------------------------------
`default_nettype none
`include "mtd_defs.vh"

module mtd_sdram_read_port #(
    parameter DATA_DEPTH_LOG2    = 9,
    parameter REQUEST_DEPTH_LOG2 = 4
) (
    // user side
    input  wire        user_clk,
    input  wire        user_reset,
    input  wire        request_valid,
    output wire        request_ready,
    input  wire [18:0] request_address,
    output reg         data_valid,
    output reg  [31:0] data,

    // sys side
    input  wire        sys_clk,
    /* verilator lint_off SYNCASYNCNET */ // also sampled for the arbiter
    input  wire        sys_reset,
    /* verilator lint_on SYNCASYNCNET */
    output reg         sys_request_valid,
    output wire [18:0] sys_request_address,
    input  wire        sys_request_pop,
    input  wire        sys_data_push,
    input  wire [31:0] sys_data,
    output reg         sys_port_reset
);

    localparam LEVEL_BITS = DATA_DEPTH_LOG2 + 1;
    localparam [LEVEL_BITS-1:0] BURST_WORDS = 16;
    localparam [LEVEL_BITS-1:0] CREDIT_TOP  = (1 << DATA_DEPTH_LOG2) - 16;

    // ========================================================================
    // User side
    // ========================================================================
    // Outstanding words are requested and not yet delivered, so the read
    // FIFO can never hold more than that and read data is never refused.
    // The request FIFO refuses requests while the port is in reset.
    wire                  request_full;
    wire                  data_empty;
    wire [31:0]           data_head;
    reg  [LEVEL_BITS-1:0] outstanding;

    wire request_take = request_valid && request_ready;
    wire deliver      = !data_empty;

    assign request_ready = !request_full && (outstanding <= CREDIT_TOP);

    always @(posedge user_clk or posedge user_reset)
        if (user_reset) begin
            outstanding <= {LEVEL_BITS{1'b0}};
            data_valid  <= 1'b0;
        end else begin
            outstanding <= outstanding + (request_take ? BURST_WORDS : {LEVEL_BITS{1'b0}})
                                       - {{(LEVEL_BITS-1){1'b0}}, deliver};
            data_valid  <= deliver;
        end

    // the word is read only with data_valid
    always @(posedge user_clk)
        data <= data_head;

    // ========================================================================
    // Crossings
    // ========================================================================
    wire request_empty;

    /* verilator lint_off PINCONNECTEMPTY */
    // The request FIFO's read side faces the arbiter, which runs on through
    // a reset of the port, so it is cleared synchronously from the sampled
    // reset.
    mtd_async_fifo #(
        .WIDTH      (19),
        .DEPTH_LOG2 (REQUEST_DEPTH_LOG2),
        .READ_CLEAR (1)
    ) request_fifo (
        .write_clk    (user_clk),
        .write_reset  (user_reset),
        .write_enable (request_take),
        .write_data   (request_address),
        .write_full   (request_full),
        .write_level  (),
        .read_clk     (sys_clk),
        .read_reset   (sys_port_reset),
        .read_enable  (sys_request_pop),
        .read_data    (sys_request_address),
        .read_empty   (request_empty),
        .read_level   ()
    );

    mtd_async_fifo #(
        .WIDTH      (32),
        .DEPTH_LOG2 (DATA_DEPTH_LOG2)
    ) data_fifo (
        .write_clk    (sys_clk),
        .write_reset  (sys_reset),
        .write_enable (sys_data_push),
        .write_data   (sys_data),
        .write_full   (),
        .write_level  (),
        .read_clk     (user_clk),
        .read_reset   (user_reset),
        .read_enable  (deliver),
        .read_data    (data_head),
        .read_empty   (data_empty),
        .read_level   ()
    );
    /* verilator lint_on PINCONNECTEMPTY */

    // ========================================================================
    // Sys side
    // ========================================================================
    // The arbiter runs on through a reset of the port, so its inputs are
    // registers without the port reset. The port reset is sampled in one
    // flip-flop, which clears the request side synchronously, and the
    // arbiter's decode never sees a reset net change between clock edges.
    // The flag asserts a clock after the reset and holds one clock beyond
    // it. A valid registered in the clock in which the flag asserts can
    // still win a grant, whose burst the flag then marks as stale.
    initial begin
        sys_request_valid = 1'b0;
        sys_port_reset    = 1'b1;
    end

    always @(posedge sys_clk) begin
        sys_request_valid <= !request_empty && !sys_request_pop && !sys_port_reset;
        sys_port_reset    <= sys_reset;
    end

endmodule

`default_nettype wire
