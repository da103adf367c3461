// ---------------------------------------------------------------------------
// mtd_seg_front_cache.v   strip cache of one reference frame
// ---------------------------------------------------------------------------
`default_nettype none

module mtd_seg_front_cache (
    input  wire        clk,

    // Fill, one word of a 64-pixel strip row a clock
    input  wire        write_valid,
    input  wire [4:0]  write_strip,
    input  wire [10:0] write_row,
    input  wire [3:0]  write_word,
    input  wire [31:0] write_data,

    // Ring slot allocations, seen by the eviction check only
    input  wire        allocate_valid,
    input  wire [4:0]  allocate_strip,
    input  wire [10:0] allocate_row,

    // Read of the 2 x 2 source pixels at (column, row), inputs registered
    input  wire        read_valid,
    input  wire [10:0] read_column,
    input  wire [10:0] read_row,

    output reg  [7:0]  pixel_a,
    output reg  [7:0]  pixel_b,
    output reg  [7:0]  pixel_c,
    output reg  [7:0]  pixel_d
);
    // ======================================================================
    // Bank layout
    // ======================================================================
    // Four banks by source row parity and word parity, so (u0, v0) to
    // (u0 + 1, v0 + 1) are read in one clock. A bank address is the ring
    // slot's upper two bits and the word index of the row halved.
    wire [8:0] write_index   = {write_strip, write_word};
    wire [9:0] write_address = {write_row[2:1], write_index[8:1]};
    wire [1:0] write_bank    = {write_row[0], write_index[0]};

    wire [8:0] word          = read_column[10:2];

    wire [1:0] even_row_slot = read_row[2:1] + {1'b0, read_row[0]};
    wire [1:0] odd_row_slot  = read_row[2:1];
    wire [7:0] even_word     = word[8:1] + {7'd0, word[0]};
    wire [7:0] odd_word      = word[8:1];

    // ======================================================================
    // Banks
    // ======================================================================
    wire [31:0] bank_data [0:3];

    genvar bank;
    generate
        for (bank = 0; bank < 4; bank = bank + 1) begin : banks
            (* no_rw_check *)
            reg  [31:0] memory [0:1023];
            reg  [31:0] read_data;
            wire [9:0]  read_address = {bank[1] ? odd_row_slot : even_row_slot,
                                        bank[0] ? odd_word     : even_word};

            always @(posedge clk) begin
                if (write_valid && write_bank == bank)
                    memory[write_address] <= write_data;
                read_data <= memory[read_address];
            end

            assign bank_data[bank] = read_data;
        end
    endgenerate

    // ======================================================================
    // Byte selection
    // ======================================================================
    reg        row_odd_1, row_odd_2;
    reg        word_odd_1, word_odd_2;
    reg [1:0]  byte_1, byte_2;
    reg [31:0] even_even_2, even_odd_2, odd_even_2, odd_odd_2;

    always @(posedge clk) begin
        row_odd_1   <= read_row[0];
        word_odd_1  <= word[0];
        byte_1      <= read_column[1:0];

        row_odd_2   <= row_odd_1;
        word_odd_2  <= word_odd_1;
        byte_2      <= byte_1;
        even_even_2 <= bank_data[0];
        even_odd_2  <= bank_data[1];
        odd_even_2  <= bank_data[2];
        odd_odd_2   <= bank_data[3];
    end

    wire [31:0] top_even    = row_odd_2 ? odd_even_2  : even_even_2;
    wire [31:0] top_odd     = row_odd_2 ? odd_odd_2   : even_odd_2;
    wire [31:0] bottom_even = row_odd_2 ? even_even_2 : odd_even_2;
    wire [31:0] bottom_odd  = row_odd_2 ? even_odd_2  : odd_odd_2;

    // pixel u0 and u0 + 1 as two words in column order
    wire [63:0] top_pair    = word_odd_2 ? {top_even, top_odd}       : {top_odd, top_even};
    wire [63:0] bottom_pair = word_odd_2 ? {bottom_even, bottom_odd} : {bottom_odd, bottom_even};

    always @(posedge clk) begin
        pixel_a <= top_pair[8 * byte_2 +: 8];
        pixel_b <= top_pair[8 * byte_2 + 8 +: 8];
        pixel_c <= bottom_pair[8 * byte_2 +: 8];
        pixel_d <= bottom_pair[8 * byte_2 + 8 +: 8];
    end

`ifndef SYNTHESIS
    // ======================================================================
    // Eviction check
    // ======================================================================
    // Fires when a pixel is read from a ring slot that was reallocated or
    // whose burst has not fully arrived.
    reg [11:0] allocated [0:255];
    reg [11:0] filled    [0:255];
    integer    slot;

    initial
        for (slot = 0; slot < 256; slot = slot + 1) begin
            allocated[slot] = 12'hFFF;
            filled[slot]    = 12'hFFF;
        end

    task check_slot(input [4:0] strip, input [10:0] source_row);
        begin
            if (allocated[{strip, source_row[2:0]}] != {1'b0, source_row} || filled[{strip, source_row[2:0]}] != {1'b0, source_row})
                $display("ERROR %m: read of strip %0d row %0d, slot holds %0d, filled %0d, at %0t",
                         strip, source_row, allocated[{strip, source_row[2:0]}], filled[{strip, source_row[2:0]}], $time);
        end
    endtask

    wire [4:0]  right_strip  = read_column[10:6] + {4'd0, &read_column[5:0]};
    wire [10:0] lower_row    = read_row + 11'd1;

    always @(posedge clk) begin
        if (allocate_valid)
            allocated[{allocate_strip, allocate_row[2:0]}] <= {1'b0, allocate_row};
        if (write_valid && write_word == 4'd15)
            filled[{write_strip, write_row[2:0]}] <= {1'b0, write_row};
        if (read_valid) begin
            check_slot(read_column[10:6],  read_row);
            check_slot(right_strip,        read_row);
            check_slot(read_column[10:6],  lower_row);
            check_slot(right_strip,        lower_row);
        end
    end
`endif
endmodule

`default_nettype wire
