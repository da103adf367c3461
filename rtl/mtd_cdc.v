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
// Reset stage
// ===========================================================================
// One register beside the logic that it resets, fed by a synchronized
// domain reset of the same clock. It asserts with that reset and releases
// one clock after it, so every stage of a domain releases in the same clock
// and the domain reset net reaches only the stages. The hierarchy is kept
// because synthesis would otherwise merge the stages of a domain into one
// register with loads all over the device.

(* keep_hierarchy *)
module mtd_reset_stage (
    input  wire clk,
    input  wire domain_reset,
    output wire reset
);
    (* keep *) reg tree_stage = 1'b1;

    always @(posedge clk or posedge domain_reset)
        if (domain_reset)
            tree_stage <= 1'b1;
        else
            tree_stage <= 1'b0;

    assign reset = tree_stage;
endmodule

// ===========================================================================
// Reset branch
// ===========================================================================
// The register of a reset stage under its own name, placed in one region
// between a domain synchronizer and the stages of that region. Every stage
// of a branched domain sits under a branch, so all of them still release in
// the same clock, two after the synchronizer.

(* keep_hierarchy *)
module mtd_reset_branch (
    input  wire clk,
    input  wire domain_reset,
    output wire reset
);
    (* keep *) reg branch_stage = 1'b1;

    always @(posedge clk or posedge domain_reset)
        if (domain_reset)
            branch_stage <= 1'b1;
        else
            branch_stage <= 1'b0;

    assign reset = branch_stage;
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
    parameter WIDTH      = 32,
    parameter LOAD_STAGE = 0,
    parameter DATA_RESET = 1,
    parameter DST_CLEAR  = 0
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
    reg              source_open;
    wire             request_dst;
    wire             acknowledge_src;
    wire             load;

    // source side
    // The ready flag is taken from a register that the reset clears, so the
    // reset net itself drives no logic.
    wire idle = (request == acknowledge_src) && source_open;

    always @(posedge src_clk or posedge src_reset)
        if (src_reset)
            source_open <= 1'b0;
        else
            source_open <= 1'b1;

    // With LOAD_STAGE set, a transfer is taken in the clock after valid and
    // ready meet, from the data of that clock, so the load enable of a wide
    // block is a register and not a decode of valid and ready.
    generate
        if (LOAD_STAGE) begin : staged
            reg accepted;

            assign src_ready = idle && !accepted;
            assign load      = accepted;

            always @(posedge src_clk or posedge src_reset)
                if (src_reset)
                    accepted <= 1'b0;
                else
                    accepted <= src_valid && src_ready;
        end else begin : direct
            assign src_ready = idle;
            assign load      = src_valid && idle;
        end
    endgenerate

    always @(posedge src_clk or posedge src_reset)
        if (src_reset) begin
            request <= 1'b0;
            held    <= {WIDTH{1'b0}};
        end else if (load) begin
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
    // With DST_CLEAR the destination reset is a synchronous clear from a
    // register of the destination clock, and the request synchronizer has
    // no reset. The clear must come from the same reset as the source side
    // and outlast the source clear by more than two destination clocks, so
    // that the synchronizer holds the cleared request when the clear ends.
    wire dst_async = DST_CLEAR ? 1'b0 : dst_reset;
    wire dst_clear = DST_CLEAR ? dst_reset : 1'b0;

    mtd_sync sync_request (
        .clk   (dst_clk),
        .reset (dst_async),
        .in    (request),
        .out   (request_dst)
    );

    // The new request is registered before the load, so the load enable of
    // the wide data register is a flip-flop that the placer keeps beside it
    // and not a decode of the synchronizer and the acknowledge, which lie
    // toward the source. The held data is still stable at the load, because
    // the acknowledge changes with it.
    reg dst_load;

    always @(posedge dst_clk or posedge dst_async)
        if (dst_async) begin
            acknowledge <= 1'b0;
            dst_load    <= 1'b0;
            dst_valid   <= 1'b0;
        end else if (dst_clear) begin
            acknowledge <= 1'b0;
            dst_load    <= 1'b0;
            dst_valid   <= 1'b0;
        end else begin
            dst_load  <= (request_dst != acknowledge) && !dst_load;
            dst_valid <= dst_load;
            if (dst_load)
                acknowledge <= request_dst;
        end

    // Without DATA_RESET the data is kept through a destination reset, for
    // a consumer that runs on through that reset and samples dst_valid a
    // clock late.
    generate
        if (DATA_RESET) begin : data_reset
            always @(posedge dst_clk or posedge dst_async)
                if (dst_async)
                    dst_data <= {WIDTH{1'b0}};
                else if (dst_clear)
                    dst_data <= {WIDTH{1'b0}};
                else if (dst_load)
                    dst_data <= held;
        end else begin : data_kept
            initial
                dst_data = {WIDTH{1'b0}};

            always @(posedge dst_clk)
                if (dst_load)
                    dst_data <= held;
        end
    endgenerate
endmodule

// ===========================================================================
// Gray decode
// ===========================================================================
// Each binary bit is the parity of the gray bits from its own up, taken in a
// parity module of its own. Synthesis shares the nested parities of one
// block into a chain of one LUT a bit, which set the worst system paths of
// three routed runs, and it cannot share them across the kept modules.

(* keep_hierarchy *)
module mtd_parity #(
    parameter WIDTH = 2
) (
    input  wire [WIDTH-1:0] in,
    output wire             out
);
    assign out = ^in;
endmodule

module mtd_gray_decode #(
    parameter WIDTH = 4
) (
    input  wire [WIDTH-1:0] gray,
    output wire [WIDTH-1:0] binary
);
    assign binary[WIDTH-1] = gray[WIDTH-1];

    genvar i;
    generate
        for (i = 0; i < WIDTH - 1; i = i + 1) begin : bit_parity
            mtd_parity #(.WIDTH(WIDTH - i)) parity (.in(gray[WIDTH-1:i]), .out(binary[i]));
        end
    endgenerate
endmodule

// ===========================================================================
// Dual-clock FIFO with gray pointers
// ===========================================================================
// Both sides must be reset from the OR of the two raw domain resets through
// their own mtd_reset_sync. The routed skew between the bits of each gray
// pointer must stay below one source clock period.
//
// The resets clear registers only. The full and empty flags are registers
// that the reset sets, so no reset net reaches the pointer arithmetic or the
// RAM address, and a side accepts no transfer in the first clock after its
// reset. Each flag is computed a clock ahead for both outcomes of the
// transfer in progress. The compare is made on gray codes, the synchronized
// far pointer against the own pointer and its successor held in gray, so the
// flags equal those of a compare of the converted pointers and no gray
// decode lies in their path. Both outcomes are kept nets, so the transfer
// enable meets them only in the last LUT of the flag.
//
// Each pointer is held with its successor, so a transfer loads registers
// without an adder in between, and the RAM address is one LUT from the
// read enable.

module mtd_async_fifo #(
    parameter WIDTH           = 32,
    parameter DEPTH_LOG2      = 9,
    parameter OUTPUT_REGISTER = 0,
    parameter WRITE_CLEAR     = 0,
    parameter READ_CLEAR      = 0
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
    localparam [DEPTH_LOG2:0] WRAP_GRAY = {2'b11, {(DEPTH_LOG2-1){1'b0}}};
    localparam [DEPTH_LOG2:0] ONE_GRAY  = 1;

    reg  [DEPTH_LOG2:0]   write_binary;
    reg  [DEPTH_LOG2:0]   write_gray;
    reg  [DEPTH_LOG2:0]   write_gray_after;
    reg  [DEPTH_LOG2:0]   read_binary;
    reg  [DEPTH_LOG2:0]   read_gray;
    reg  [DEPTH_LOG2:0]   read_gray_after;
    reg                   full;
    reg                   empty;
    wire [DEPTH_LOG2:0]   read_gray_w;
    wire [DEPTH_LOG2:0]   write_gray_r;

    // pointer decode
    wire [DEPTH_LOG2:0] read_decoded_w;
    wire [DEPTH_LOG2:0] write_decoded_r;

    mtd_gray_decode #(.WIDTH(DEPTH_LOG2 + 1)) decode_read_w  (.gray(read_gray_w),  .binary(read_decoded_w));
    mtd_gray_decode #(.WIDTH(DEPTH_LOG2 + 1)) decode_write_r (.gray(write_gray_r), .binary(write_decoded_r));

    // side resets
    // With WRITE_CLEAR or READ_CLEAR the reset of that side is a synchronous
    // clear from a register of its clock, and the pointer synchronizer of the
    // side has no reset. The clear must come from the same reset as the
    // other side, whose pointer is then cleared more than two clocks before
    // the clear ends, so that the synchronizer holds it when the clear ends.
    wire write_async = WRITE_CLEAR ? 1'b0 : write_reset;
    wire write_clear = WRITE_CLEAR ? write_reset : 1'b0;
    wire read_async  = READ_CLEAR  ? 1'b0 : read_reset;
    wire read_clear  = READ_CLEAR  ? read_reset  : 1'b0;

    // write side
    // Full is the write pointer one lap ahead of the read pointer, which in
    // gray code differs in the two top bits.
    reg  [DEPTH_LOG2:0] write_next;
    wire [DEPTH_LOG2:0] write_after  = write_next + 1'b1;
    reg  [DEPTH_LOG2:0] read_seen_w;

    wire [DEPTH_LOG2:0] read_wrapped = read_gray_w ^ WRAP_GRAY;
    wire                write_take   = write_enable && !full;

    (* keep *) wire     full_if_take = (write_gray_after == read_wrapped);
    (* keep *) wire     full_if_hold = (write_gray == read_wrapped);

    always @(posedge write_clk or posedge write_async)
        if (write_async) begin
            read_seen_w <= 0;
            full        <= 1'b1;
        end else if (write_clear) begin
            read_seen_w <= 0;
            full        <= 1'b1;
        end else begin
            read_seen_w <= read_decoded_w;
            full        <= write_take ? full_if_take : full_if_hold;
        end

    assign write_level = write_binary - read_seen_w;
    assign write_full  = full;

    always @(posedge write_clk or posedge write_async)
        if (write_async) begin
            write_binary     <= 0;
            write_next       <= 1;
            write_gray       <= 0;
            write_gray_after <= ONE_GRAY;
        end else if (write_clear) begin
            write_binary     <= 0;
            write_next       <= 1;
            write_gray       <= 0;
            write_gray_after <= ONE_GRAY;
        end else if (write_take) begin
            write_binary     <= write_next;
            write_next       <= write_after;
            write_gray       <= write_gray_after;
            write_gray_after <= write_after ^ (write_after >> 1);
        end

    mtd_sync #(.WIDTH(DEPTH_LOG2 + 1)) sync_read_pointer (
        .clk   (write_clk),
        .reset (write_async),
        .in    (read_gray),
        .out   (read_gray_w)
    );

    // read side
    reg  [DEPTH_LOG2:0] read_next;
    wire [DEPTH_LOG2:0] read_after   = read_next + 1'b1;
    reg  [DEPTH_LOG2:0] write_seen_r;

    wire                read_take     = read_enable && !empty;
    wire [DEPTH_LOG2:0] read_address  = read_take ? read_next : read_binary;

    (* keep *) wire     empty_if_take = (write_gray_r == read_gray_after);
    (* keep *) wire     empty_if_hold = (write_gray_r == read_gray);

    always @(posedge read_clk or posedge read_async)
        if (read_async) begin
            write_seen_r <= 0;
            empty        <= 1'b1;
        end else if (read_clear) begin
            write_seen_r <= 0;
            empty        <= 1'b1;
        end else begin
            write_seen_r <= write_decoded_r;
            empty        <= read_take ? empty_if_take : empty_if_hold;
        end

    assign read_level = write_seen_r - read_binary;
    assign read_empty = empty;

    wire unused_address = read_address[DEPTH_LOG2];

    always @(posedge read_clk or posedge read_async)
        if (read_async) begin
            read_binary     <= 0;
            read_next       <= 1;
            read_gray       <= 0;
            read_gray_after <= ONE_GRAY;
        end else if (read_clear) begin
            read_binary     <= 0;
            read_next       <= 1;
            read_gray       <= 0;
            read_gray_after <= ONE_GRAY;
        end else if (read_take) begin
            read_binary     <= read_next;
            read_next       <= read_after;
            read_gray       <= read_gray_after;
            read_gray_after <= read_after ^ (read_after >> 1);
        end

    mtd_sync #(.WIDTH(DEPTH_LOG2 + 1)) sync_write_pointer (
        .clk   (read_clk),
        .reset (read_async),
        .in    (write_gray),
        .out   (write_gray_r)
    );

    // memory
    // The memory is read every clock at the address that will be current
    // next, so the registered output always shows the head word and the
    // FIFO maps to block RAM while it behaves as first-word-fall-through.
    // With OUTPUT_REGISTER the word passes one more register and read_data
    // shows the head word of the clock before.
    reg  [WIDTH-1:0] memory [0:(1 << DEPTH_LOG2)-1];
    reg  [WIDTH-1:0] read_word;

    always @(posedge write_clk)
        if (write_take)
            memory[write_binary[DEPTH_LOG2-1:0]] <= write_data;

    always @(posedge read_clk)
        read_word <= memory[read_address[DEPTH_LOG2-1:0]];

    // Words of up to 36 bits in 512 take one block RAM in its 36-bit mode,
    // written on port A and read on port B, with the pins used as Yosys maps
    // an inferred memory of that shape. Both REGMODE values are set, as for
    // the pseudo dual-port primitive, because the output register of the
    // 36-bit read spans both halves. The block and the cell are named so
    // that the cell takes the name of the inferred memory, memory.0.0, and
    // keeps its entry in the placement lock of the shell.
`ifdef SYNTHESIS
    localparam WIDE_BLOCK = (OUTPUT_REGISTER != 0) && (DEPTH_LOG2 == 9) && (WIDTH <= 36);

    wire [35:0] wide_data;

`endif

    generate
        if (OUTPUT_REGISTER == 0) begin : direct
            assign read_data = read_word;
`ifdef SYNTHESIS
        end else if (DEPTH_LOG2 == 10) begin : block
            mtd_block_ram_outreg #(.WIDTH(WIDTH)) ram (
                .write_clk     (write_clk),
                .write_enable  (write_take),
                .write_address (write_binary[9:0]),
                .write_data    (write_data),
                .read_clk      (read_clk),
                .read_address  (read_address[9:0]),
                .read_data     (read_data)
            );

        end else if (WIDE_BLOCK) begin : block_wide
            assign read_data = wide_data[WIDTH-1:0];
`endif
        end else begin : output_stage
            reg [WIDTH-1:0] read_held;

            always @(posedge read_clk)
                read_held <= read_word;

            assign read_data = read_held;
        end
    endgenerate

    // The block RAM's generate comes after the read data's, so that the
    // unnamed block of the latter keeps the name genblk1 in the netlist, and
    // the list port FIFOs keep their entries in the placement lock.
`ifdef SYNTHESIS
    generate
        if (WIDE_BLOCK) begin : \memory.0
            wire [35:0] data_in = {{(36-WIDTH){1'b0}}, write_data};
            wire [13:0] address_a = {write_binary[8:0], 1'b0, {4{write_take}}};
            wire [13:0] address_b = {read_address[8:0], 5'b00000};

            DP16KD #(
                .DATA_WIDTH_A        (36),
                .DATA_WIDTH_B        (36),
                .REGMODE_A           ("OUTREG"),
                .REGMODE_B           ("OUTREG"),
                .RESETMODE           ("SYNC"),
                .ASYNC_RESET_RELEASE ("SYNC"),
                .CSDECODE_A          ("0b000"),
                .CSDECODE_B          ("0b000"),
                .WRITEMODE_A         ("NORMAL"),
                .WRITEMODE_B         ("NORMAL"),
                .GSR                 ("DISABLED")
            ) \0 (
                .CLKA  (write_clk),  .CEA   (1'b1),          .OCEA  (1'b1),
                .WEA   (1'b1),       .RSTA  (1'b0),
                .CSA0  (1'b0),       .CSA1  (1'b0),          .CSA2  (1'b0),
                .ADA0  (address_a[0]),  .ADA1  (address_a[1]),  .ADA2  (address_a[2]),
                .ADA3  (address_a[3]),  .ADA4  (address_a[4]),  .ADA5  (address_a[5]),
                .ADA6  (address_a[6]),  .ADA7  (address_a[7]),  .ADA8  (address_a[8]),
                .ADA9  (address_a[9]),  .ADA10 (address_a[10]), .ADA11 (address_a[11]),
                .ADA12 (address_a[12]), .ADA13 (address_a[13]),
                .DIA0  (data_in[0]),  .DIA1  (data_in[1]),  .DIA2  (data_in[2]),  .DIA3  (data_in[3]),
                .DIA4  (data_in[4]),  .DIA5  (data_in[5]),  .DIA6  (data_in[6]),  .DIA7  (data_in[7]),
                .DIA8  (data_in[8]),  .DIA9  (data_in[9]),  .DIA10 (data_in[10]), .DIA11 (data_in[11]),
                .DIA12 (data_in[12]), .DIA13 (data_in[13]), .DIA14 (data_in[14]), .DIA15 (data_in[15]),
                .DIA16 (data_in[16]), .DIA17 (data_in[17]),
                .DOA0  (wide_data[0]),  .DOA1  (wide_data[1]),  .DOA2  (wide_data[2]),  .DOA3  (wide_data[3]),
                .DOA4  (wide_data[4]),  .DOA5  (wide_data[5]),  .DOA6  (wide_data[6]),  .DOA7  (wide_data[7]),
                .DOA8  (wide_data[8]),  .DOA9  (wide_data[9]),  .DOA10 (wide_data[10]), .DOA11 (wide_data[11]),
                .DOA12 (wide_data[12]), .DOA13 (wide_data[13]), .DOA14 (wide_data[14]), .DOA15 (wide_data[15]),
                .DOA16 (wide_data[16]), .DOA17 (wide_data[17]),

                .CLKB  (read_clk),   .CEB   (1'b1),          .OCEB  (1'b1),
                .WEB   (1'b0),       .RSTB  (1'b0),
                .CSB0  (1'b0),       .CSB1  (1'b0),          .CSB2  (1'b0),
                .ADB0  (address_b[0]),  .ADB1  (address_b[1]),  .ADB2  (address_b[2]),
                .ADB3  (address_b[3]),  .ADB4  (address_b[4]),  .ADB5  (address_b[5]),
                .ADB6  (address_b[6]),  .ADB7  (address_b[7]),  .ADB8  (address_b[8]),
                .ADB9  (address_b[9]),  .ADB10 (address_b[10]), .ADB11 (address_b[11]),
                .ADB12 (address_b[12]), .ADB13 (address_b[13]),
                .DIB0  (data_in[18]), .DIB1  (data_in[19]), .DIB2  (data_in[20]), .DIB3  (data_in[21]),
                .DIB4  (data_in[22]), .DIB5  (data_in[23]), .DIB6  (data_in[24]), .DIB7  (data_in[25]),
                .DIB8  (data_in[26]), .DIB9  (data_in[27]), .DIB10 (data_in[28]), .DIB11 (data_in[29]),
                .DIB12 (data_in[30]), .DIB13 (data_in[31]), .DIB14 (data_in[32]), .DIB15 (data_in[33]),
                .DIB16 (data_in[34]), .DIB17 (data_in[35]),
                .DOB0  (wide_data[18]), .DOB1  (wide_data[19]), .DOB2  (wide_data[20]), .DOB3  (wide_data[21]),
                .DOB4  (wide_data[22]), .DOB5  (wide_data[23]), .DOB6  (wide_data[24]), .DOB7  (wide_data[25]),
                .DOB8  (wide_data[26]), .DOB9  (wide_data[27]), .DOB10 (wide_data[28]), .DOB11 (wide_data[29]),
                .DOB12 (wide_data[30]), .DOB13 (wide_data[31]), .DOB14 (wide_data[32]), .DOB15 (wide_data[33]),
                .DOB16 (wide_data[34]), .DOB17 (wide_data[35])
            );
        end
    endgenerate
`endif
endmodule

// ===========================================================================
// Block RAM with output register
// ===========================================================================
// Yosys maps a registered read to a DP16KD without its output register. A
// memory that needs the output register, such as a FIFO of 1,024 words with
// OUTPUT_REGISTER, therefore takes DP16KD cells in the 18-bit mode with
// REGMODE_B set to OUTREG, which takes the block RAM clock-to-output time
// off the path that follows. The simulations use the inferred memories of
// the users instead, because the DP16KD has no model here.

`ifdef SYNTHESIS
module mtd_block_ram_outreg #(
    parameter WIDTH = 33
) (
    input  wire             write_clk,
    input  wire             write_enable,
    input  wire [9:0]       write_address,
    input  wire [WIDTH-1:0] write_data,

    input  wire             read_clk,
    input  wire [9:0]       read_address,
    output wire [WIDTH-1:0] read_data
);
    localparam TILES = (WIDTH + 17) / 18;

    // In the 18-bit mode the word address is bits 13 to 4, and bits 1 and 0
    // of port A are the byte write enables.
    wire [TILES*18-1:0] data_in   = {{(TILES*18-WIDTH){1'b0}}, write_data};
    wire [TILES*18-1:0] data_out;
    wire [13:0]         address_a = {write_address, 4'b0011};
    wire [13:0]         address_b = {read_address, 4'b0000};

    genvar t;
    generate
        for (t = 0; t < TILES; t = t + 1) begin : tile
            wire [17:0] din  = data_in[t*18 +: 18];
            wire [17:0] dout;

            assign data_out[t*18 +: 18] = dout;

            DP16KD #(
                .DATA_WIDTH_A        (18),
                .DATA_WIDTH_B        (18),
                .REGMODE_A           ("NOREG"),
                .REGMODE_B           ("OUTREG"),
                .RESETMODE           ("SYNC"),
                .ASYNC_RESET_RELEASE ("SYNC"),
                .CSDECODE_A          ("0b000"),
                .CSDECODE_B          ("0b000"),
                .WRITEMODE_A         ("NORMAL"),
                .WRITEMODE_B         ("NORMAL"),
                .GSR                 ("DISABLED")
            ) ram (
                .CLKA  (write_clk),  .CEA   (1'b1),          .OCEA  (1'b1),
                .WEA   (write_enable), .RSTA (1'b0),
                .CSA0  (1'b0),       .CSA1  (1'b0),          .CSA2  (1'b0),
                .ADA0  (address_a[0]),  .ADA1  (address_a[1]),  .ADA2  (address_a[2]),
                .ADA3  (address_a[3]),  .ADA4  (address_a[4]),  .ADA5  (address_a[5]),
                .ADA6  (address_a[6]),  .ADA7  (address_a[7]),  .ADA8  (address_a[8]),
                .ADA9  (address_a[9]),  .ADA10 (address_a[10]), .ADA11 (address_a[11]),
                .ADA12 (address_a[12]), .ADA13 (address_a[13]),
                .DIA0  (din[0]),  .DIA1  (din[1]),  .DIA2  (din[2]),  .DIA3  (din[3]),
                .DIA4  (din[4]),  .DIA5  (din[5]),  .DIA6  (din[6]),  .DIA7  (din[7]),
                .DIA8  (din[8]),  .DIA9  (din[9]),  .DIA10 (din[10]), .DIA11 (din[11]),
                .DIA12 (din[12]), .DIA13 (din[13]), .DIA14 (din[14]), .DIA15 (din[15]),
                .DIA16 (din[16]), .DIA17 (din[17]),
                .DOA0  (), .DOA1  (), .DOA2  (), .DOA3  (), .DOA4  (), .DOA5  (),
                .DOA6  (), .DOA7  (), .DOA8  (), .DOA9  (), .DOA10 (), .DOA11 (),
                .DOA12 (), .DOA13 (), .DOA14 (), .DOA15 (), .DOA16 (), .DOA17 (),

                .CLKB  (read_clk),   .CEB   (1'b1),          .OCEB  (1'b1),
                .WEB   (1'b0),       .RSTB  (1'b0),
                .CSB0  (1'b0),       .CSB1  (1'b0),          .CSB2  (1'b0),
                .ADB0  (address_b[0]),  .ADB1  (address_b[1]),  .ADB2  (address_b[2]),
                .ADB3  (address_b[3]),  .ADB4  (address_b[4]),  .ADB5  (address_b[5]),
                .ADB6  (address_b[6]),  .ADB7  (address_b[7]),  .ADB8  (address_b[8]),
                .ADB9  (address_b[9]),  .ADB10 (address_b[10]), .ADB11 (address_b[11]),
                .ADB12 (address_b[12]), .ADB13 (address_b[13]),
                .DIB0  (1'b0), .DIB1  (1'b0), .DIB2  (1'b0), .DIB3  (1'b0), .DIB4  (1'b0),
                .DIB5  (1'b0), .DIB6  (1'b0), .DIB7  (1'b0), .DIB8  (1'b0), .DIB9  (1'b0),
                .DIB10 (1'b0), .DIB11 (1'b0), .DIB12 (1'b0), .DIB13 (1'b0), .DIB14 (1'b0),
                .DIB15 (1'b0), .DIB16 (1'b0), .DIB17 (1'b0),
                .DOB0  (dout[0]),  .DOB1  (dout[1]),  .DOB2  (dout[2]),  .DOB3  (dout[3]),
                .DOB4  (dout[4]),  .DOB5  (dout[5]),  .DOB6  (dout[6]),  .DOB7  (dout[7]),
                .DOB8  (dout[8]),  .DOB9  (dout[9]),  .DOB10 (dout[10]), .DOB11 (dout[11]),
                .DOB12 (dout[12]), .DOB13 (dout[13]), .DOB14 (dout[14]), .DOB15 (dout[15]),
                .DOB16 (dout[16]), .DOB17 (dout[17])
            );
        end
    endgenerate

    assign read_data = data_out[WIDTH-1:0];
endmodule
`endif

`default_nettype wire
