// ---------------------------------------------------------------------------
// mtd_sdram_arbiter.v   burst arbitration over the SDRAM ports
// ---------------------------------------------------------------------------
`default_nettype none
`include "mtd_defs.vh"

module mtd_sdram_arbiter #(
    parameter NUM_WRITE = 2,
    parameter NUM_READ  = 3,
    parameter TAG_WIDTH = 3
) (
    input  wire                    clk,
    input  wire                    reset,

    // write ports, sys side
    input  wire [NUM_WRITE-1:0]    write_burst_valid,
    input  wire [NUM_WRITE*19-1:0] write_burst_address,
    output reg  [NUM_WRITE-1:0]    write_burst_pop,
    input  wire [NUM_WRITE-1:0]    write_word_valid,
    input  wire [NUM_WRITE*32-1:0] write_word_data,
    output reg  [NUM_WRITE-1:0]    write_word_pop,

    // read ports, sys side
    input  wire [NUM_READ-1:0]     read_request_valid,
    input  wire [NUM_READ*19-1:0]  read_request_address,
    output reg  [NUM_READ-1:0]     read_request_pop,
    output reg  [NUM_READ-1:0]     read_data_push,
    output reg  [31:0]             read_data,
    input  wire [NUM_READ-1:0]     read_port_reset,

    // controller
    output reg                     cmd_valid,
    input  wire                    cmd_ready,
    output reg                     cmd_write,
    output reg  [18:0]             cmd_address,
    output reg  [TAG_WIDTH-1:0]    cmd_tag,

    input  wire                    write_pull_last,
    input  wire [NUM_WRITE-1:0]    write_pull_select,
    output reg  [31:0]             write_data,
    output reg                     write_mask,

    input  wire                    read_valid,
    input  wire                    read_last,
    input  wire [TAG_WIDTH-1:0]    read_tag,
    input  wire [31:0]             ctrl_read_data
);

    integer i;

    function [TAG_WIDTH-1:0] lowest_set;
        input [7:0] bits;
        integer n;
        begin
            lowest_set = {TAG_WIDTH{1'b0}};
            for (n = 7; n >= 0; n = n - 1)
                if (bits[n])
                    lowest_set = n[TAG_WIDTH-1:0];
        end
    endfunction

    // ========================================================================
    // Per-port decode
    // ========================================================================
    localparam integer         WRITE_TOP  = NUM_WRITE - 1;
    localparam integer         READ_TOP   = NUM_READ - 1;
    localparam [TAG_WIDTH-1:0] LAST_WRITE = WRITE_TOP[TAG_WIDTH-1:0];
    localparam [TAG_WIDTH-1:0] LAST_READ  = READ_TOP[TAG_WIDTH-1:0];
    localparam [TAG_WIDTH-1:0] READ_BASE  = NUM_WRITE[TAG_WIDTH-1:0];

    // write_last is not read when there is a single write port
    /* verilator lint_off UNUSEDSIGNAL */
    reg  [TAG_WIDTH-1:0] write_last;
    /* verilator lint_on UNUSEDSIGNAL */
    reg  [TAG_WIDTH-1:0] read_last_served;

    wire [NUM_WRITE-1:0] write_after;
    wire [NUM_READ-1:0]  read_after;
    wire [NUM_READ-1:0]  read_hit;

    genvar g;
    generate
        for (g = 0; g < NUM_WRITE; g = g + 1) begin : write_decode
            localparam integer         TAG_VALUE = g;
            localparam [TAG_WIDTH-1:0] PORT_TAG  = TAG_VALUE[TAG_WIDTH-1:0];
            if (g == 0) begin : first
                assign write_after[g] = 1'b0;
            end else begin : later
                assign write_after[g] = (write_last < PORT_TAG);
            end
        end
        for (g = 0; g < NUM_READ; g = g + 1) begin : read_decode
            localparam integer         INDEX_VALUE = g;
            localparam integer         TAG_VALUE   = g + NUM_WRITE;
            localparam [TAG_WIDTH-1:0] PORT_INDEX  = INDEX_VALUE[TAG_WIDTH-1:0];
            localparam [TAG_WIDTH-1:0] PORT_TAG    = TAG_VALUE[TAG_WIDTH-1:0];
            if (g == 0) begin : first
                assign read_after[g] = 1'b0;
            end else begin : later
                assign read_after[g] = (read_last_served < PORT_INDEX);
            end
            assign read_hit[g] = (read_tag == PORT_TAG);
        end
    endgenerate

    // ========================================================================
    // Port choice
    // ========================================================================
    // Writes go first in round robin, then read port 0, then the other read
    // ports in round robin. A new choice is made only while the command
    // register is empty, so the registered valids of the ports have already
    // dropped for a port popped by the previous choice.
    wire [NUM_WRITE-1:0] write_later  = write_burst_valid & write_after;
    wire [NUM_WRITE-1:0] write_pick   = (write_later != 0) ? write_later : write_burst_valid;
    wire [NUM_READ-1:0]  read_others  = read_request_valid & ~{{(NUM_READ-1){1'b0}}, 1'b1};
    wire [NUM_READ-1:0]  read_later   = read_others & read_after;
    wire [NUM_READ-1:0]  read_pick    = (read_later != 0) ? read_later : read_others;

    wire                 choice_write = (write_burst_valid != 0);
    wire                 choice_valid = choice_write || (read_request_valid != 0);
    wire [NUM_WRITE-1:0] write_grant  = write_pick & (~write_pick + 1'b1);
    wire [NUM_READ-1:0]  read_grant   = read_request_valid[0] ? {{(NUM_READ-1){1'b0}}, 1'b1}
                                                              : read_pick & (~read_pick + 1'b1);
    wire [TAG_WIDTH-1:0] choice_port  = choice_write          ? lowest_set({{(8-NUM_WRITE){1'b0}}, write_pick})
                                      : read_request_valid[0] ? {TAG_WIDTH{1'b0}}
                                      :                         lowest_set({{(8-NUM_READ){1'b0}}, read_pick});

    // ========================================================================
    // Command register
    // ========================================================================
    always @(posedge clk or posedge reset)
        if (reset) begin
            cmd_valid        <= 1'b0;
            cmd_write        <= 1'b0;
            cmd_address      <= 19'd0;
            cmd_tag          <= {TAG_WIDTH{1'b0}};
            write_last       <= LAST_WRITE;
            read_last_served <= LAST_READ;
            write_burst_pop  <= {NUM_WRITE{1'b0}};
            read_request_pop <= {NUM_READ{1'b0}};
        end else begin
            write_burst_pop  <= {NUM_WRITE{1'b0}};
            read_request_pop <= {NUM_READ{1'b0}};

            if (cmd_valid && cmd_ready)
                cmd_valid <= 1'b0;

            if (!cmd_valid && choice_valid) begin
                cmd_valid <= 1'b1;
                cmd_write <= choice_write;
                if (choice_write) begin
                    cmd_address                  <= write_burst_address[choice_port*19 +: 19];
                    cmd_tag                      <= choice_port;
                    write_last                   <= choice_port;
                    write_burst_pop              <= write_grant;
                end else begin
                    cmd_address                   <= read_request_address[choice_port*19 +: 19];
                    cmd_tag                       <= choice_port + READ_BASE;
                    read_request_pop              <= read_grant;
                    if (choice_port != {TAG_WIDTH{1'b0}})
                        read_last_served <= choice_port;
                end
            end
        end

    // ========================================================================
    // Read bursts in flight
    // ========================================================================
    // A read burst granted before its port was reset is still executed by
    // the controller, and its words are dropped, so a port never sees data
    // that belongs to the time before its reset. A granted write burst is
    // always written whole, because its port keeps the words until they are
    // pulled.
    wire [NUM_READ-1:0] read_stale;

    generate
        for (g = 0; g < NUM_READ; g = g + 1) begin : read_flight
            reg  [2:0] in_flight;
            reg  [2:0] stale;
            wire       done = read_valid && read_last && read_hit[g];
            wire [2:0] next = in_flight + {2'b00, read_request_pop[g]} - {2'b00, done};

            always @(posedge clk or posedge reset)
                if (reset) begin
                    in_flight <= 3'd0;
                    stale     <= 3'd0;
                end else begin
                    in_flight <= next;
                    if (read_port_reset[g])
                        stale <= next;
                    else if (done && stale != 3'd0)
                        stale <= stale - 1'b1;
                end

            assign read_stale[g] = (stale != 3'd0);
        end
    endgenerate

    // ========================================================================
    // Write data
    // ========================================================================
    // The 16 words of a granted burst are in the FIFO from its grant on, so
    // the pop does not wait for the FIFO flag. The head words leave the
    // block RAMs straight into registers and are selected one cycle after
    // the pull, so no logic follows the RAM outputs.
    reg  [NUM_WRITE*32-1:0] write_word_held;
    reg  [NUM_WRITE-1:0]    write_select_held;
    reg                     write_mask_held;

    wire [NUM_WRITE-1:0]    write_select = write_pull_select;

    always @(*)
        write_word_pop = write_select;

    always @(posedge clk or posedge reset)
        if (reset) begin
            write_word_held   <= {(NUM_WRITE*32){1'b0}};
            write_select_held <= {NUM_WRITE{1'b0}};
            write_mask_held   <= 1'b1;
        end else begin
            write_word_held   <= write_word_data;
            write_select_held <= write_select;
            write_mask_held   <= !(|(write_select & write_word_valid));
        end

    always @(*) begin
        write_data = 32'd0;
        for (i = 0; i < NUM_WRITE; i = i + 1)
            if (write_select_held[i])
                write_data = write_data | write_word_held[i*32 +: 32];
        write_mask = write_mask_held;
    end

    // ========================================================================
    // Read data
    // ========================================================================
    always @(posedge clk or posedge reset)
        if (reset) begin
            read_data_push <= {NUM_READ{1'b0}};
            read_data      <= 32'd0;
        end else begin
            read_data      <= ctrl_read_data;
            read_data_push <= {NUM_READ{read_valid}} & read_hit & ~read_stale & ~read_port_reset;
        end

    wire unused = &{1'b0, write_pull_last};

endmodule

`default_nettype wire
