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
    integer j;
    integer k;

    // ========================================================================
    // Round-robin state
    // ========================================================================
    // A port is after the last served one of its group when its index is
    // higher. The flags are kept per port, so no compare of the last index
    // lies in the choice. Read port 0 has the fixed priority and never
    // becomes the last served one.
    localparam integer         READ_BASE_VALUE = NUM_WRITE;
    localparam [TAG_WIDTH-1:0] READ_BASE       = READ_BASE_VALUE[TAG_WIDTH-1:0];

    reg  [NUM_WRITE-1:0] write_after;
    reg  [NUM_READ-1:0]  read_after;

    // ========================================================================
    // Port choice
    // ========================================================================
    // Writes go first in round robin, then read port 0, then the other read
    // ports in round robin. A new choice is made only while the command
    // register is empty, so the registered valids of the ports have already
    // dropped for a port popped by the previous choice.
    wire [NUM_WRITE-1:0] write_later  = write_burst_valid & write_after;
    wire [NUM_READ-1:0]  read_others  = read_request_valid & ~{{(NUM_READ-1){1'b0}}, 1'b1};
    wire [NUM_READ-1:0]  read_later   = read_others & read_after;

    wire                 choice_write = (write_burst_valid != 0);
    wire                 choice_valid = choice_write || (read_request_valid != 0);

    // One-hot grants, the lowest port of the later ones or else of all
    reg  [NUM_WRITE-1:0] write_grant;
    reg  [NUM_READ-1:0]  read_grant;
    reg  [NUM_WRITE-1:0] write_below;
    reg  [NUM_READ-1:0]  read_below;
    reg  [NUM_WRITE-1:0] write_granted_below;
    reg  [NUM_READ-1:0]  read_granted_below;

    always @(*) begin
        write_below[0] = 1'b0;
        for (i = 1; i < NUM_WRITE; i = i + 1)
            write_below[i] = write_below[i-1] || write_burst_valid[i-1];
        for (i = 0; i < NUM_WRITE; i = i + 1)
            write_grant[i] = write_burst_valid[i]
                          && ((write_later != 0) ? (write_after[i] && !(|(write_later & ((1 << i) - 1))))
                                                 : !write_below[i]);

        read_below[0] = 1'b0;
        read_grant[0] = read_request_valid[0];
        for (i = 1; i < NUM_READ; i = i + 1) begin
            read_below[i] = read_below[i-1] || (i > 1 && read_request_valid[i-1]);
            read_grant[i] = read_request_valid[i] && !read_request_valid[0]
                         && ((read_later != 0) ? (read_after[i] && !(|(read_later & ((1 << i) - 1))))
                                               : !read_below[i]);
        end

        for (i = 0; i < NUM_WRITE; i = i + 1)
            write_granted_below[i] = |(write_grant & ((1 << i) - 1));
        for (i = 0; i < NUM_READ; i = i + 1)
            read_granted_below[i] = |(read_grant & ((1 << i) - 1));
    end

    // Both groups have a command address register of their own, loaded
    // from an AND-OR of the grants, and the command flag picks one. This
    // leaves the choice of the group out of the address registers.
    reg  [18:0]          write_choice_address;
    reg  [18:0]          read_choice_address;
    reg  [TAG_WIDTH-1:0] choice_tag;

    always @(*) begin
        write_choice_address = 19'd0;
        read_choice_address  = 19'd0;
        choice_tag           = {TAG_WIDTH{1'b0}};
        for (j = 0; j < NUM_WRITE; j = j + 1)
            if (write_grant[j]) begin
                write_choice_address = write_choice_address | write_burst_address[j*19 +: 19];
                choice_tag           = choice_tag | j[TAG_WIDTH-1:0];
            end
        for (j = 0; j < NUM_READ; j = j + 1)
            if (read_grant[j]) begin
                read_choice_address = read_choice_address | read_request_address[j*19 +: 19];
                if (!choice_write)
                    choice_tag = choice_tag | (j[TAG_WIDTH-1:0] + READ_BASE);
            end
    end

    // ========================================================================
    // Command register
    // ========================================================================
    reg  [18:0] write_address_held;
    reg  [18:0] read_address_held;

    wire        choose = !cmd_valid && choice_valid;

    always @(*)
        cmd_address = cmd_write ? write_address_held : read_address_held;

    always @(posedge clk or posedge reset)
        if (reset) begin
            cmd_valid          <= 1'b0;
            cmd_write          <= 1'b0;
            write_address_held <= 19'd0;
            read_address_held  <= 19'd0;
            cmd_tag            <= {TAG_WIDTH{1'b0}};
            write_after        <= {NUM_WRITE{1'b0}};
            read_after         <= {NUM_READ{1'b0}};
            write_burst_pop    <= {NUM_WRITE{1'b0}};
            read_request_pop   <= {NUM_READ{1'b0}};
        end else begin
            write_burst_pop  <= {NUM_WRITE{1'b0}};
            read_request_pop <= {NUM_READ{1'b0}};

            if (cmd_valid && cmd_ready)
                cmd_valid <= 1'b0;

            if (choose) begin
                cmd_valid <= 1'b1;
                cmd_write <= choice_write;
                cmd_tag   <= choice_tag;
                if (choice_write) begin
                    write_address_held <= write_choice_address;
                    write_burst_pop    <= write_grant;
                    write_after        <= write_granted_below;
                end else begin
                    read_address_held  <= read_choice_address;
                    read_request_pop   <= read_grant;
                    if (!read_grant[0])
                        read_after     <= read_granted_below;
                end
            end
        end

    // ========================================================================
    // Read tags
    // ========================================================================
    wire [NUM_READ-1:0] read_hit;

    genvar g;
    generate
        for (g = 0; g < NUM_READ; g = g + 1) begin : read_decode
            localparam integer         TAG_VALUE = g + NUM_WRITE;
            localparam [TAG_WIDTH-1:0] PORT_TAG  = TAG_VALUE[TAG_WIDTH-1:0];
            assign read_hit[g] = (read_tag == PORT_TAG);
        end
    endgenerate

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
    // the pop does not wait for the FIFO flag. Each port shows the word
    // popped in the clock before from the output register of its block RAM,
    // so the select of the pull is registered to meet it and no register
    // lies between the RAM and the PHY output register.
    reg  [NUM_WRITE-1:0]    write_select_held;
    reg                     write_mask_held;

    wire [NUM_WRITE-1:0]    write_select = write_pull_select;

    always @(*)
        write_word_pop = write_select;

    always @(posedge clk or posedge reset)
        if (reset) begin
            write_select_held <= {NUM_WRITE{1'b0}};
            write_mask_held   <= 1'b1;
        end else begin
            write_select_held <= write_select;
            write_mask_held   <= !(|(write_select & write_word_valid));
        end

    always @(*) begin
        write_data = 32'd0;
        for (k = 0; k < NUM_WRITE; k = k + 1)
            if (write_select_held[k])
                write_data = write_data | write_word_data[k*32 +: 32];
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
